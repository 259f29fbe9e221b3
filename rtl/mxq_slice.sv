// One 16-byte column band of the tile store: two banks, transpose stages,
// the access-side datapath from the L2 beat and the engine lane below it.
// Every input is registered at edge E and the bank operation reaches the macros
// at E+1, so reads come back after E+1 and are registered again at E+2. The top
// keeps the access side and an accepted engine access off the same bank.
module mxq_slice #(
  parameter int TRANSPOSE_STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_index,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // access side, north face
  input  logic [2:0]   acc_bank_op,
  input  logic         acc_bank,
  input  logic [7:0]   acc_addr,
  input  logic         acc_bank_stage,
  input  logic [1:0]   acc_stage_op,
  input  logic         acc_stage,
  input  logic [1:0]   acc_column,
  input  logic [511:0] acc_wdata,
  output logic [511:0] acc_rdata,

  // engine lane, south face
  input  logic [1:0]   eng_row_ready,
  input  logic         eng_row_valid,
  input  logic         eng_row_write,
  input  logic [4:0]   eng_row_slot,
  input  logic [3:0]   eng_row_index,
  input  logic [127:0] eng_wdata,
  output logic [127:0] eng_rdata,
  output logic         eng_rdata_valid
);

  localparam logic [2:0] BANK_FILL       = 3'd1;
  localparam logic [2:0] BANK_ZERO       = 3'd2;
  localparam logic [2:0] BANK_DRAIN      = 3'd3;
  localparam logic [2:0] BANK_READ       = 3'd4;
  localparam logic [2:0] BANK_READ_STAGE = 3'd5;
  localparam logic [1:0] STAGE_LOAD      = 2'd1;
  localparam logic [1:0] STAGE_PUT       = 2'd2;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // reset
  // The top's synchronized reset is retimed once here so that it leaves the
  // slice pin through a register. The retiming flop is a reset flop and stays
  // off the scan chains, so scan_mode bypasses it.
  logic reset_retime_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_retime_n <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_retime_n;

  // boundary registers
  logic [1:0]   index_q;
  logic [2:0]   bank_op_q;
  logic         bank_select_q;
  logic [7:0]   bank_address_q;
  logic         bank_stage_q;
  logic [1:0]   stage_op_q;
  logic         stage_select_q;
  logic [1:0]   column_q;
  logic [511:0] beat_q;
  logic [1:0]   lane_ready_q;
  logic         lane_valid_q;
  logic         lane_write_q;
  logic [4:0]   lane_slot_q;
  logic [3:0]   lane_row_q;
  logic [127:0] lane_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_op_q    <= '0;
      stage_op_q   <= '0;
      lane_valid_q <= 1'b0;
    end else begin
      bank_op_q    <= acc_bank_op;
      stage_op_q   <= acc_stage_op;
      lane_valid_q <= eng_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_q        <= slice_index;
    bank_select_q  <= acc_bank;
    bank_address_q <= acc_addr;
    bank_stage_q   <= acc_bank_stage;
    stage_select_q <= acc_stage;
    column_q       <= acc_column;
    beat_q         <= acc_wdata;
    lane_ready_q   <= eng_row_ready;
    lane_write_q   <= eng_row_write;
    lane_slot_q    <= eng_row_slot;
    lane_row_q     <= eng_row_index;
    lane_wdata_q   <= eng_wdata;
  end

  // decode
  logic access_on;
  logic access_write;
  logic lane_accept;

  assign access_on    = bank_op_q == BANK_FILL || bank_op_q == BANK_ZERO || bank_op_q == BANK_DRAIN ||
                        bank_op_q == BANK_READ || bank_op_q == BANK_READ_STAGE;
  assign access_write = bank_op_q == BANK_FILL || bank_op_q == BANK_ZERO || bank_op_q == BANK_DRAIN;
  assign lane_accept  = lane_valid_q & lane_ready_q[lane_slot_q[0]];

  // transpose stages
  logic [127:0] stage_row_data    [TRANSPOSE_STAGES];
  logic [511:0] stage_column_data [TRANSPOSE_STAGES];
  logic [127:0] drain_data;
  logic         fill_stage_p;
  logic         fill_stage_select_p;
  logic [3:0]   fill_row_p;
  logic [127:0] access_rdata;
  logic         column_write [TRANSPOSE_STAGES];
  logic         row_write    [TRANSPOSE_STAGES];
  logic         put_p;
  logic         put_select_p;
  logic [1:0]   put_column_p;

  for (genvar s = 0; s < TRANSPOSE_STAGES; s++) begin : g_stage
    logic picked_now;
    logic picked_later;

    if (TRANSPOSE_STAGES == 1) begin : g_only
      assign picked_now   = 1'b1;
      assign picked_later = 1'b1;
    end else begin : g_one_of
      assign picked_now   = stage_select_q == 1'(s);
      assign picked_later = fill_stage_select_p == 1'(s);
    end

    assign column_write[s] = stage_op_q == STAGE_LOAD && picked_now;
    assign row_write[s]    = fill_stage_p && picked_later;

    mxq_transpose_stage u_stage (
      .clk              (clk),
      .column_write     (column_write[s]),
      .column           (column_q),
      .column_wdata     (beat_q),
      .row_write        (row_write[s]),
      .row              (fill_row_p),
      .row_wdata        (access_rdata),
      .read_row         (bank_address_q[3:0]),
      .read_row_data    (stage_row_data[s]),
      .read_column      (put_column_p),
      .read_column_data (stage_column_data[s])
    );
  end

  logic [511:0] put_data;

  if (TRANSPOSE_STAGES == 1) begin : g_select_one
    assign drain_data = stage_row_data[0];
    assign put_data   = stage_column_data[0];
  end else begin : g_select_two
    assign drain_data = bank_stage_q ? stage_row_data[1] : stage_row_data[0];
    assign put_data   = put_select_p ? stage_column_data[1] : stage_column_data[0];
  end

  // access-side write data
  logic [127:0] access_wdata;

  always_comb begin
    case (bank_op_q)
      BANK_FILL:  access_wdata = beat_q[128*index_q +: 128];
      BANK_DRAIN: access_wdata = drain_data;
      default:    access_wdata = '0;
    endcase
  end

  // banks
  logic [127:0] bank_rdata [2];
  logic         access_bank [2];
  logic         lane_bank   [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] wdata;

    assign access_bank[b] = access_on && bank_select_q == 1'(b);
    assign lane_bank[b]   = lane_accept && lane_slot_q[0] == 1'(b);

    assign enable  = access_bank[b] | lane_bank[b];
    assign write   = access_bank[b] ? access_write : lane_write_q;
    assign address = access_bank[b] ? bank_address_q : {lane_slot_q[4:1], lane_row_q};
    assign wdata   = access_bank[b] ? access_wdata : lane_wdata_q;

    mxq_slice_bank u_bank (
      .clk     (clk),
      .enable  (enable),
      .write   (write),
      .address (address),
      .wdata   (wdata),
      .rdata   (bank_rdata[b])
    );
  end

  // read return, one edge after the macro
  logic read_p;
  logic read_bank_p;
  logic lane_read_p;
  logic lane_bank_p;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_p       <= 1'b0;
      fill_stage_p <= 1'b0;
      put_p        <= 1'b0;
      lane_read_p  <= 1'b0;
    end else begin
      read_p       <= bank_op_q == BANK_READ;
      fill_stage_p <= bank_op_q == BANK_READ_STAGE;
      put_p        <= stage_op_q == STAGE_PUT;
      lane_read_p  <= lane_accept & ~lane_write_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_p         <= bank_select_q;
    fill_stage_select_p <= bank_stage_q;
    fill_row_p          <= bank_address_q[3:0];
    put_select_p        <= stage_select_q;
    put_column_p        <= column_q;
    lane_bank_p         <= lane_slot_q[0];
  end

  assign access_rdata = read_bank_p ? bank_rdata[1] : bank_rdata[0];

  // outputs
  always_ff @(posedge clk) begin
    if (read_p)
      acc_rdata <= {4{access_rdata}};
    else if (put_p)
      acc_rdata <= put_data;
  end

  always_ff @(posedge clk) begin
    if (lane_read_p)
      eng_rdata <= lane_bank_p ? bank_rdata[1] : bank_rdata[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      eng_rdata_valid <= 1'b0;
    else
      eng_rdata_valid <= lane_read_p;
  end

  // The state before the first reset is arbitrary, so the checks below start only after an edge
  // at which the slice and the top's clk domain were both in reset. Nothing but the checks reads
  // this flop, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n && !rst_n)
      checks_on <= 1'b1;
  end

  // The top schedules the access side around accepted lane accesses and
  // never asks for a bank read and a column put that meet on acc_rdata.
  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    one_user: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(access_bank[b] && lane_bank[b]));
  end

  for (genvar s = 0; s < TRANSPOSE_STAGES; s++) begin : g_stage_check
    one_writer: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(column_write[s] && row_write[s]));
  end

  one_output: assert property (@(posedge clk) disable iff (!reset_n || !checks_on) !(read_p && put_p));

endmodule
