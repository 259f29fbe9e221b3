// Control and status registers in the clk domain. A register request arrives
// as a change of req_toggle; its fields are captured on the first cycle that
// the synchronized toggle differs from ack_toggle, the access is made on the
// next, and ack_toggle then follows with the read data and error flag held.
// While either domain is in reset, and for two cycles after, a request is
// dropped instead: ack_toggle follows the request with the error flag set.
module mxq_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_reset_c,

  input  logic        hs_ready,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // counter events
  input  logic        ev_dispatch,
  input  logic        ev_l2_read,
  input  logic        ev_l2_write,
  input  logic [2:0]  ev_eng_rows,
  input  logic        ev_eng_done,

  // errors
  input  logic [4:0]  err_set,
  input  logic [1:0]  err_core,
  input  logic [11:0] err_code,

  // status
  input  logic [3:0]  core_busy,
  input  logic [5:0]  l2_credits,
  input  logic [5:0]  l2_outstanding,
  input  logic [3:0]  eng_outstanding,

  output logic        irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4D58_0100;

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_ERROR_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_ERROR_INFO    = 10'h004;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] ADDR_COUNTER_LAST  = 10'h013;

  localparam int COUNTERS = 6;

  // handshake
  logic hs_ready_seen;
  logic request_seen;
  logic handshake_reset_n;
  logic [1:0] settle;
  logic drop;
  logic capturing;
  logic access;
  logic perform;
  logic write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;

  mxq_sync u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hs_ready),
    .q     (hs_ready_seen)
  );

  mxq_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (request_seen)
  );

  assign handshake_reset_n = rst_n & ~ahb_reset_c & hs_ready_seen;

  // A toggle flipped by the hclk side as a short reset of its own ends can
  // still be in the synchronizer, so dropping goes on for two more cycles.
  always_ff @(posedge clk) begin
    settle <= handshake_reset_n ? {settle[0], 1'b1} : 2'b00;
  end

  assign drop      = !handshake_reset_n || !settle[1];
  assign capturing = request_seen != ack_toggle && !access;
  assign perform   = access && !drop;

  always_ff @(posedge clk) begin
    if (drop) begin
      access     <= 1'b0;
      ack_toggle <= request_seen;
    end else begin
      access     <= capturing;
      ack_toggle <= ack_toggle ^ access;
    end
  end

  always_ff @(posedge clk) begin
    if (capturing) begin
      write_q   <= req_write;
      address_q <= req_addr;
      wdata_q   <= req_wdata;
    end
  end

  // decode
  logic mapped;
  logic write_control;
  logic write_clear;
  logic [2*COUNTERS-1:0] write_half;

  assign mapped = address_q <= ADDR_ERROR_INFO ||
                  (address_q >= ADDR_COUNTER_FIRST && address_q <= ADDR_COUNTER_LAST);

  assign write_control = perform && write_q && address_q == ADDR_CONTROL;
  assign write_clear   = perform && write_q && address_q == ADDR_ERROR_STATUS;

  always_comb begin
    for (int h = 0; h < 2 * COUNTERS; h++)
      write_half[h] = perform && write_q && address_q == ADDR_COUNTER_FIRST + 10'(h);
  end

  // control
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_enable <= 1'b1;
    else if (write_control)
      irq_enable <= wdata_q[0];
  end

  // error capture
  // A clear and new errors in one cycle: the clear acts on the old bits, and
  // the information is taken when nothing is left set after the clear.
  logic [4:0]  error_status;
  logic [4:0]  error_kept;
  logic [4:0]  error_next;
  logic [2:0]  error_bit;
  logic [19:0] error_info;

  assign error_kept = write_clear ? error_status & ~wdata_q[4:0] : error_status;
  assign error_next = error_kept | err_set;

  always_comb begin
    error_bit = 3'd0;
    for (int b = 4; b >= 0; b--)
      if (err_set[b])
        error_bit = 3'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
      error_info   <= '0;
      irq          <= 1'b0;
    end else begin
      error_status <= error_next;
      if (error_kept == '0 && err_set != '0)
        error_info <= {err_code, 2'b00, err_core, 1'b0, error_bit};
      irq <= (error_next != '0) && (write_control ? wdata_q[0] : irq_enable);
    end
  end

  // performance counters
  // A write to either half keeps the written value and drops that cycle's
  // increment for the whole counter.
  logic [63:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS];

  assign increment[0] = 3'd1;
  assign increment[1] = {2'b00, ev_dispatch};
  assign increment[2] = {2'b00, ev_l2_read};
  assign increment[3] = {2'b00, ev_l2_write};
  assign increment[4] = ev_eng_rows;
  assign increment[5] = {2'b00, ev_eng_done};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n)
        counter[c] <= '0;
      else if (write_half[2*c])
        counter[c][31:0] <= wdata_q;
      else if (write_half[2*c+1])
        counter[c][63:32] <= wdata_q;
      else
        counter[c] <= counter[c] + 64'(increment[c]);
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address_q)
      ADDR_ID:           read_data = BLOCK_ID;
      ADDR_CONTROL:      read_data[0] = irq_enable;
      ADDR_STATUS:       read_data = {4'b0, eng_outstanding, 2'b0, l2_outstanding, 2'b0, l2_credits, 4'b0, core_busy};
      ADDR_ERROR_STATUS: read_data[4:0] = error_status;
      ADDR_ERROR_INFO:   read_data[19:0] = error_info;
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (address_q == ADDR_COUNTER_FIRST + 10'(2*c))
            read_data = counter[c][31:0];
          if (address_q == ADDR_COUNTER_FIRST + 10'(2*c+1))
            read_data = counter[c][63:32];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      if (request_seen != ack_toggle)
        ack_error <= 1'b1;
    end else if (access) begin
      ack_rdata <= read_data;
      ack_error <= !mapped;
    end
  end

endmodule
