// AHB-Lite slave for the control and status registers. Every transfer spends
// at least one cycle in DATA, where a write's data is taken, is then handed to
// the clk domain by flipping req_toggle, and completes when the synchronized
// ack_toggle comes back equal to it. Size, alignment and a clk domain in reset
// are refused here with the two-cycle ERROR response. The clk side answers
// every request, by making the access or by dropping it with an error, so a
// reset never rewinds the toggles and leaves no request behind it.
module mxq_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk_reset_h,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        hs_ready,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // state bits are {hreadyout, hresp, waiting}
  typedef enum logic [2:0] {
    IDLE        = 3'b100,
    DATA        = 3'b000,
    WAIT        = 3'b001,
    ERROR_FIRST = 3'b010,
    ERROR_LAST  = 3'b110
  } state_t;

  state_t state;
  state_t ready_next;
  state_t state_next;

  // handshake hold
  // While either domain is in reset the clk side is told to drop requests
  // (hs_ready low). hs_ready falls two edges before req_toggle may be cleared
  // and rises three edges after the last clear, so the clk side is always
  // dropping when a cleared toggle reaches it. A short reset clears nothing.
  // The first request after a hold waits two more edges, until the clk side
  // has seen hs_ready and ended its own two cycles of dropping.
  logic       hold;
  logic [1:0] hold_age;
  logic [4:0] ready_pipe;
  logic       clear_toggle;

  assign hold = !hrst_n || clk_reset_h;

  always_ff @(posedge hclk) begin
    hold_age   <= hold ? {hold_age[0], 1'b1} : 2'b00;
    ready_pipe <= hold ? 5'b00000 : {ready_pipe[3:0], 1'b1};
  end

  assign hs_ready     = ready_pipe[2];
  assign clear_toggle = hold && hold_age[1];

  // acknowledge
  logic ack_seen;
  logic acked;

  mxq_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign acked = ack_seen == req_toggle;

  // address phase
  logic accept;
  logic refuse;
  logic start;

  assign accept = state[2] & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign refuse = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || clk_reset_h;

  always_comb begin
    if (!accept)
      ready_next = IDLE;
    else if (refuse)
      ready_next = ERROR_FIRST;
    else
      ready_next = DATA;
  end

  // The synchronized hrst_n can stay low for one edge after the master's
  // first address phase (two with a late synchronizer), so a transfer taken
  // while in reset is held in DATA for one more reset edge. Any other reset
  // edge returns the slave to idle, whatever state it powered up in.
  logic taken_in_reset;
  logic abort;

  always_ff @(posedge hclk) begin
    taken_in_reset <= !hrst_n && accept;
  end

  assign abort = !hrst_n && !taken_in_reset;

  // A request waits in DATA until the one before it has been answered, which
  // after a reset of the hclk domain alone can take a few cycles.
  assign start = state == DATA && !hold && ready_pipe[4] && acked;

  always_comb begin
    case (state)
      DATA: begin
        if (clk_reset_h)
          state_next = ERROR_FIRST;
        else if (start)
          state_next = WAIT;
        else
          state_next = DATA;
      end
      WAIT: begin
        if (!acked)
          state_next = WAIT;
        else if (ack_error)
          state_next = ERROR_FIRST;
        else
          state_next = IDLE;
      end
      ERROR_FIRST: state_next = ERROR_LAST;
      default:     state_next = ready_next;
    endcase
    if (abort)
      state_next = ready_next;
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
  end

  always_ff @(posedge hclk) begin
    if (clear_toggle)
      req_toggle <= 1'b0;
    else
      req_toggle <= req_toggle ^ start;
  end

  // request fields
  // The address phase is kept apart from the request, whose fields must not
  // move while an earlier request is still unanswered.
  logic       write_held;
  logic [9:0] addr_held;

  always_ff @(posedge hclk) begin
    if (accept) begin
      write_held <= ahb_hwrite;
      addr_held  <= ahb_haddr[11:2];
    end
    if (start) begin
      req_write <= write_held;
      req_addr  <= addr_held;
      req_wdata <= ahb_hwdata;
    end
    if (state == WAIT && acked)
      ahb_hrdata <= ack_rdata;
  end

  assign ahb_hreadyout = state[2];
  assign ahb_hresp     = state[1];

endmodule
