// Instruction dispatch for the four cores. Each core's next command and scalar are prefetched from
// the queue macros into head registers and decoded there. Each cycle one head that passes the
// scoreboard and has room in its unit queue is granted round-robin, dropped with an error, or, for
// TSYNC, completed once its core is idle. Granted loads, stores and engine operations go into
// per-core queues of four entries, and a short pipeline works out each load and store's address
// range so that a load only waits for the older stores of its core that it overlaps. A store leaves
// its queue when the bank walker takes it, and its range moves to one of two in-flight records
// until its last write is sent, so loads keep waiting on it there. Queue entries and head
// registers are written through their own clock gates, since each is loaded once and then held.
module mxq_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,
  input  logic             scan_en,

  // queue macros
  input  logic [3:0]       cmd_pending,
  output logic             cmd_read,
  output logic [1:0]       cmd_read_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]      cmd_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       scalar_pending,
  output logic             scalar_read,
  output logic [1:0]       scalar_read_core,
  input  logic [63:0]      scalar_rdata,

  // scoreboard
  output logic [3:0]       head_dst_free,
  output logic [3:0]       head_top,
  output logic [3:0]       head_chain,
  output logic [3:0]       head_store,
  output logic [3:0]       head_add_a,
  output logic [3:0]       head_add_b,
  output logic [3:0]       head_same,
  output logic [3:0][31:0] head_slot,
  output logic [3:0][31:0] head_src_a,
  output logic [3:0][31:0] head_src_b,
  output logic [3:0]       head_loading,
  input  logic [3:0]       head_pass,
  output logic [3:0]       sb_grant,

  // completion
  input  logic [3:0]       access_busy,
  input  logic [3:0]       engine_busy,
  output logic [3:0]       core_busy,
  output logic [3:0]       sync_done,

  // load queue heads
  output logic [3:0]       load_valid,
  output logic [3:0]       load_ready,
  output logic [3:0]       load_zero,
  output logic [3:0]       load_transpose,
  output logic [3:0][4:0]  load_slot,
  output logic [3:0][41:0] load_base,
  output logic [3:0][25:0] load_stride,
  output logic [3:0][1:0]  load_entry,
  input  logic [3:0]       load_pop,
  input  logic             load_sent,
  input  logic [1:0]       load_sent_core,
  input  logic [1:0]       load_sent_entry,

  // store queue heads
  output logic [3:0]       store_valid,
  output logic [3:0]       store_ready,
  output logic [3:0]       store_transpose,
  output logic [3:0][4:0]  store_slot,
  output logic [3:0][41:0] store_base,
  output logic [3:0][25:0] store_stride,
  input  logic [3:0]       store_next,
  input  logic [3:0]       store_pop,
  input  logic [3:0]       store_done,

  // execute queue heads
  output logic [3:0]       exec_valid,
  output logic [3:0][15:0] exec_op,
  output logic [3:0][4:0]  exec_dst,
  output logic [3:0][4:0]  exec_src_a,
  output logic [3:0][4:0]  exec_src_b,
  output logic [3:0]       exec_need_a,
  output logic [3:0]       exec_need_b,
  output logic [3:0][63:0] exec_scalar,
  input  logic [3:0]       exec_pop,

  // events and errors
  output logic             dispatched,
  output logic             err_bad_encoding,
  output logic             err_misaligned,
  output logic [1:0]       err_core,
  output logic [3:0]       err_opcode
);

  localparam logic [3:0] OP_TLOAD  = 4'd1;
  localparam logic [3:0] OP_TSTORE = 4'd2;
  localparam logic [3:0] OP_TZERO  = 4'd3;
  localparam logic [3:0] OP_TOP    = 4'd4;
  localparam logic [3:0] OP_TSYNC  = 4'd5;

  // Request c loses to every request nearer after last, so a grant is one AND-NOR deep in the
  // requests and the order comes from last alone.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [3:0] ahead;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++)
        ahead[k] = 2'(k - int'(last) - 1) < 2'(c - int'(last) - 1);
      grant[c] = request[c] & ~|(request & ahead);
    end
    return grant;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // command prefetch
  logic [3:0] cmd_inflight_q;
  logic [3:0] scalar_inflight_q;
  logic [1:0] cmd_last_q;
  logic [1:0] scalar_last_q;
  logic [3:0] head_valid_q;
  logic [3:0] scalar_valid_q;
  logic [3:0] cmd_pick;
  logic [3:0] scalar_pick;

  assign cmd_pick    = round_robin(~head_valid_q & ~cmd_inflight_q & cmd_pending, cmd_last_q);
  assign scalar_pick = round_robin(~scalar_valid_q & ~scalar_inflight_q & scalar_pending, scalar_last_q);

  assign cmd_read         = |cmd_pick;
  assign cmd_read_core    = index_of(cmd_pick);
  assign scalar_read      = |scalar_pick;
  assign scalar_read_core = index_of(scalar_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_inflight_q    <= '0;
      scalar_inflight_q <= '0;
      cmd_last_q        <= '0;
      scalar_last_q     <= '0;
    end else begin
      cmd_inflight_q    <= cmd_pick;
      scalar_inflight_q <= scalar_pick;
      if (cmd_read)
        cmd_last_q <= cmd_read_core;
      if (scalar_read)
        scalar_last_q <= scalar_read_core;
    end
  end

  // decode of the arriving command
  logic [3:0] arriving_opcode;
  logic       arriving_size_bad;
  logic       arriving_load;
  logic       arriving_store;
  logic       arriving_zero;
  logic       arriving_top;
  logic       arriving_sync;

  assign arriving_opcode   = cmd_rdata[3:0];
  assign arriving_size_bad = cmd_rdata[18:17] == 2'd3;
  assign arriving_load     = arriving_opcode == OP_TLOAD && !arriving_size_bad;
  assign arriving_store    = arriving_opcode == OP_TSTORE && !arriving_size_bad;
  assign arriving_zero     = arriving_opcode == OP_TZERO;
  assign arriving_top      = arriving_opcode == OP_TOP;
  assign arriving_sync     = arriving_opcode == OP_TSYNC;

  // head registers
  logic [3:0]       kind_load_q;
  logic [3:0]       kind_store_q;
  logic [3:0]       kind_zero_q;
  logic [3:0]       kind_top_q;
  logic [3:0]       kind_sync_q;
  logic [3:0]       kind_bad_q;
  logic [3:0][3:0]  opcode_q;
  logic [3:0][4:0]  slot_q;
  logic [3:0][4:0]  src_a_q;
  logic [3:0][4:0]  src_b_q;
  logic [3:0]       use_a_q;
  logic [3:0]       use_b_q;
  logic [3:0]       use_scalar_q;
  logic [3:0]       transpose_q;
  logic [3:0]       stride_misaligned_q;
  logic [3:0]       add_a_q;
  logic [3:0]       add_b_q;
  logic [3:0][25:0] stride_q;
  logic [3:0][15:0] op_q;
  logic [3:0]       same_q;
  logic [3:0][31:0] slot_hot_q;
  logic [3:0][31:0] src_a_hot_q;
  logic [3:0][31:0] src_b_hot_q;
  logic [3:0][63:0] scalar_q;
  logic [3:0]       base_misaligned_q;
  logic [3:0]       head_pop;
  logic [3:0]       scalar_pop;

  for (genvar c = 0; c < 4; c++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[c]   <= 1'b0;
        scalar_valid_q[c] <= 1'b0;
      end else begin
        if (cmd_inflight_q[c])
          head_valid_q[c] <= 1'b1;
        else if (head_pop[c])
          head_valid_q[c] <= 1'b0;
        if (scalar_inflight_q[c])
          scalar_valid_q[c] <= 1'b1;
        else if (scalar_pop[c])
          scalar_valid_q[c] <= 1'b0;
      end
    end

    logic head_clk;
    logic scalar_clk;

    mxq_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (cmd_inflight_q[c]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    mxq_clock_gate u_scalar_gate (
      .clk         (clk),
      .enable      (scalar_inflight_q[c]),
      .test_enable (scan_en),
      .gated_clk   (scalar_clk)
    );

    logic [170:0] head_q;
    logic [64:0] scalar_head_q;

    always_ff @(posedge head_clk) begin
      head_q <= {arriving_load,
                 arriving_store,
                 arriving_zero,
                 arriving_top,
                 arriving_sync,
                 !(arriving_load | arriving_store | arriving_zero | arriving_top | arriving_sync),
                 arriving_opcode,
                 cmd_rdata[8:4],
                 cmd_rdata[13:9],
                 cmd_rdata[18:14],
                 cmd_rdata[16],
                 cmd_rdata[19],
                 cmd_rdata[20],
                 cmd_rdata[21],
                 cmd_rdata[37:32] != 6'd0,
                 arriving_top & cmd_rdata[19] & (cmd_rdata[13:9] != cmd_rdata[8:4]),
                 arriving_top & cmd_rdata[20] & (cmd_rdata[18:14] != cmd_rdata[8:4]),
                 cmd_rdata[63:38],
                 cmd_rdata[79:64],
                 arriving_top & cmd_rdata[19] & cmd_rdata[20] & (cmd_rdata[13:9] == cmd_rdata[18:14]),
                 32'd1 << cmd_rdata[8:4],
                 32'd1 << cmd_rdata[13:9],
                 32'd1 << cmd_rdata[18:14]};
    end

    assign {kind_load_q[c],
            kind_store_q[c],
            kind_zero_q[c],
            kind_top_q[c],
            kind_sync_q[c],
            kind_bad_q[c],
            opcode_q[c],
            slot_q[c],
            src_a_q[c],
            src_b_q[c],
            transpose_q[c],
            use_a_q[c],
            use_b_q[c],
            use_scalar_q[c],
            stride_misaligned_q[c],
            add_a_q[c],
            add_b_q[c],
            stride_q[c],
            op_q[c],
            same_q[c],
            slot_hot_q[c],
            src_a_hot_q[c],
            src_b_hot_q[c]} = head_q;

    always_ff @(posedge scalar_clk) begin
      scalar_head_q <= {scalar_rdata[5:0] != 6'd0, scalar_rdata};
    end

    assign {base_misaligned_q[c], scalar_q[c]} = scalar_head_q;
  end

  // unit queue state
  logic [3:0][3:0] load_entry_valid_q;
  logic [3:0][3:0] load_started_q;
  logic [3:0][3:0] load_entry_is_load_q;
  logic [3:0][1:0] load_write_q;
  logic [3:0][1:0] load_read_q;
  logic [3:0][3:0] store_entry_valid_q;
  logic [3:0][1:0] store_write_q;
  logic [3:0][1:0] store_read_q;
  logic [3:0][3:0] exec_entry_valid_q;
  logic [3:0][1:0] exec_write_q;
  logic [3:0][1:0] exec_read_q;

  // stores in flight
  logic [1:0]      flight_valid_q;
  logic [1:0][1:0] flight_core_q;
  logic            flight_next_q;
  logic            flight_oldest_q;
  logic            flight_room;
  logic            flight_take;
  logic            flight_done;
  logic [1:0]      flight_taking;
  logic [1:0]      flight_leaving;
  logic [3:0][1:0] flight_mine;

  // dispatch checks
  logic [3:0] needs_scalar;
  logic [3:0] misaligned;
  logic [3:0] room;
  logic [3:0] idle;
  logic [3:0] idle_q;
  logic [3:0] granted_q;
  logic [3:0] drop;
  logic [3:0] go;
  logic [3:0] sync_go;
  logic [3:0] grant;
  logic [1:0] grant_core;
  logic [1:0] last_q;

  for (genvar c = 0; c < 4; c++) begin : g_check
    assign needs_scalar[c] = kind_load_q[c] | kind_store_q[c] | (kind_top_q[c] & use_scalar_q[c]);
    assign misaligned[c]   = (kind_load_q[c] | kind_store_q[c]) & (stride_misaligned_q[c] | base_misaligned_q[c]);

    always_comb begin
      if (kind_load_q[c] | kind_zero_q[c])
        room[c] = !load_entry_valid_q[c][load_write_q[c]];
      else if (kind_store_q[c])
        room[c] = !store_entry_valid_q[c][store_write_q[c]];
      else
        room[c] = !exec_entry_valid_q[c][exec_write_q[c]];
    end

    assign idle[c] = !access_busy[c] && !engine_busy[c] && flight_mine[c] == 2'd0
                  && load_entry_valid_q[c] == 4'd0 && store_entry_valid_q[c] == 4'd0 && exec_entry_valid_q[c] == 4'd0;

    // Idle is taken a cycle late. A core only turns busy through its own dispatch, so a grant in
    // the cycle before covers the gap.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        idle_q[c]    <= 1'b0;
        granted_q[c] <= 1'b0;
      end else begin
        idle_q[c]    <= idle[c];
        granted_q[c] <= grant[c];
      end
    end

    assign drop[c]    = head_valid_q[c] & (kind_bad_q[c] | (misaligned[c] & scalar_valid_q[c]));
    assign go[c]      = head_valid_q[c] & (kind_load_q[c] | kind_store_q[c] | kind_zero_q[c] | kind_top_q[c])
                      & ~misaligned[c] & (~needs_scalar[c] | scalar_valid_q[c]) & room[c] & head_pass[c];
    assign sync_go[c] = head_valid_q[c] & kind_sync_q[c] & idle_q[c] & ~granted_q[c];

    assign head_dst_free[c] = head_valid_q[c] & (kind_load_q[c] | kind_zero_q[c] | kind_top_q[c]);
    assign head_top[c]      = head_valid_q[c] & kind_top_q[c];

    // An engine operation that reads its own dst as a source does not join a chain on it.
    assign head_chain[c]    = head_valid_q[c] & kind_top_q[c] & ~(use_a_q[c] & ~add_a_q[c]) & ~(use_b_q[c] & ~add_b_q[c]);
    assign head_store[c]    = head_valid_q[c] & kind_store_q[c];
    assign head_add_a[c]    = head_valid_q[c] & add_a_q[c];
    assign head_add_b[c]    = head_valid_q[c] & add_b_q[c];
    assign head_same[c]     = same_q[c];
    assign head_slot[c]     = slot_hot_q[c];
    assign head_src_a[c]    = src_a_hot_q[c];
    assign head_src_b[c]    = src_b_hot_q[c];
    assign head_loading[c]  = cmd_inflight_q[c];
  end

  assign grant      = round_robin(drop | go | sync_go, last_q);
  assign grant_core = index_of(grant);
  assign sb_grant   = grant & go;
  assign head_pop   = grant;
  assign scalar_pop = grant & ((go & needs_scalar) | (drop & misaligned));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q           <= '0;
      dispatched       <= 1'b0;
      err_bad_encoding <= 1'b0;
      err_misaligned   <= 1'b0;
      sync_done        <= '0;
      core_busy        <= '0;
    end else begin
      if (|grant)
        last_q <= grant_core;
      dispatched       <= |(grant & ~drop);
      err_bad_encoding <= |(grant & drop & kind_bad_q);
      err_misaligned   <= |(grant & drop & ~kind_bad_q);
      sync_done        <= grant & sync_go;
      core_busy        <= ~idle | head_valid_q | cmd_inflight_q | cmd_pending;
    end
  end

  always_ff @(posedge clk) begin
    err_core   <= grant_core;
    err_opcode <= opcode_q[grant_core];
  end

  // writes into the unit queues
  logic [3:0] load_push;
  logic [3:0] store_push;
  logic [3:0] exec_push;

  assign load_push  = grant & go & (kind_load_q | kind_zero_q);
  assign store_push = grant & go & kind_store_q;
  assign exec_push  = grant & go & kind_top_q;

  // range pipeline
  // base + 15 * stride is formed as base + ((stride << 4) - stride) over two cycles, and the load's
  // overlap with the older stores of its core is taken in two more, the 42-bit compares split into
  // halves at the register between them.
  logic        range1_valid_q;
  logic        range1_load_q;
  logic [1:0]  range1_core_q;
  logic [1:0]  range1_entry_q;
  logic        range2_valid_q;
  logic        range2_load_q;
  logic [1:0]  range2_core_q;
  logic [1:0]  range2_entry_q;
  logic [41:0] range2_base_q;
  logic [29:0] range2_span_q;
  logic        range3_valid_q;
  logic        range3_load_q;
  logic [1:0]  range3_core_q;
  logic [1:0]  range3_entry_q;
  logic [41:0] range3_base_q;
  logic [41:0] range3_end_q;
  logic        range3_down_q;
  logic        range3_wrap_q;
  logic [29:0] span;
  logic [43:0] range_sum;

  // The granted core's head registers are only reloaded two edges after the grant, so the first
  // stage reads base and stride from them rather than registering a copy at the grant.
  logic [3:0][41:0] head_base;
  logic [3:0][25:0] head_stride;
  logic [41:0]      ranged_base;
  logic [25:0]      ranged_stride;

  for (genvar c = 0; c < 4; c++) begin : g_range_source
    assign head_base[c]   = scalar_q[c][47:6];
    assign head_stride[c] = stride_q[c];
  end

  assign ranged_base   = head_base[range1_core_q];
  assign ranged_stride = head_stride[range1_core_q];

  assign span      = {ranged_stride, 4'd0} - 30'(signed'(ranged_stride));
  assign range_sum = {2'b00, range2_base_q} + 44'(signed'(range2_span_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range1_valid_q <= 1'b0;
      range2_valid_q <= 1'b0;
      range3_valid_q <= 1'b0;
    end else begin
      range1_valid_q <= |(load_push & kind_load_q) | (|store_push);
      range2_valid_q <= range1_valid_q;
      range3_valid_q <= range2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    range1_load_q   <= |(load_push & kind_load_q);
    range1_core_q   <= grant_core;
    range1_entry_q  <= kind_store_q[grant_core] ? store_write_q[grant_core] : load_write_q[grant_core];
    range2_load_q   <= range1_load_q;
    range2_core_q   <= range1_core_q;
    range2_entry_q  <= range1_entry_q;
    range2_base_q   <= ranged_base;
    range2_span_q   <= span;
    range3_load_q   <= range2_load_q;
    range3_core_q   <= range2_core_q;
    range3_entry_q  <= range2_entry_q;
    range3_base_q   <= range2_base_q;
    range3_end_q    <= range_sum[41:0];
    range3_down_q   <= range2_span_q[29];
    range3_wrap_q   <= range_sum[43:42] != 2'b00;
  end

  // store queues
  logic [3:0][3:0]       store_transpose_q;
  logic [3:0][3:0][4:0]  store_slot_q;
  logic [3:0][3:0][41:0] store_base_q;
  logic [3:0][3:0][25:0] store_stride_q;
  logic [3:0][3:0][41:0] store_end_q;
  logic [3:0][3:0]       store_down_q;
  logic [3:0][3:0]       store_wrap_q;
  logic [3:0][3:0][3:0]  store_older_loads_q;
  logic [3:0][3:0]       store_ranged_q;
  logic [3:0][3:0]       load_sent_here;
  logic [3:0][3:0]       store_taking;

  for (genvar c = 0; c < 4; c++) begin : g_taking
    assign load_sent_here[c] = (load_sent && load_sent_core == 2'(c)) ? 4'd1 << load_sent_entry : 4'd0;
    assign store_taking[c]   = store_pop[c] ? 4'd1 << store_read_q[c] : 4'd0;
  end

  for (genvar c = 0; c < 4; c++) begin : g_store_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_entry_valid_q[c] <= '0;
        store_write_q[c]       <= '0;
        store_read_q[c]        <= '0;
      end else begin
        if (store_push[c]) begin
          store_entry_valid_q[c][store_write_q[c]] <= 1'b1;
          store_write_q[c]                         <= store_write_q[c] + 2'd1;
        end
        if (store_pop[c]) begin
          store_entry_valid_q[c][store_read_q[c]] <= 1'b0;
          store_read_q[c]                         <= store_read_q[c] + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic written;
      logic ranged;

      assign written = store_push[c] && store_write_q[c] == 2'(e);
      assign ranged  = range3_valid_q && !range3_load_q && range3_core_q == 2'(c) && range3_entry_q == 2'(e);

      logic entry_clk;
      logic range_clk;

      mxq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      mxq_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (ranged),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
      );

      logic [73:0] entry_q;
      logic [43:0] range_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= {transpose_q[c], slot_q[c], scalar_q[c][47:6], stride_q[c]};
      end

      always_ff @(posedge range_clk) begin
        range_q <= {range3_down_q, range3_wrap_q, range3_end_q};
      end

      assign {store_transpose_q[c][e], store_slot_q[c][e], store_base_q[c][e], store_stride_q[c][e]} = entry_q;
      assign {store_down_q[c][e], store_wrap_q[c][e], store_end_q[c][e]} = range_q;

      always_ff @(posedge clk) begin
        if (!rst_n)
          store_older_loads_q[c][e] <= '0;
        else if (written)
          store_older_loads_q[c][e] <= load_entry_valid_q[c] & load_entry_is_load_q[c] & ~load_sent_here[c];
        else
          store_older_loads_q[c][e] <= store_older_loads_q[c][e] & ~load_sent_here[c];
      end

      // A store is taken only once its range is known, since the range moves with it.
      always_ff @(posedge clk) begin
        if (!rst_n)
          store_ranged_q[c][e] <= 1'b0;
        else if (written)
          store_ranged_q[c][e] <= 1'b0;
        else if (ranged)
          store_ranged_q[c][e] <= 1'b1;
      end
    end

    assign store_valid[c]     = store_entry_valid_q[c][store_read_q[c]];
    assign store_ready[c]     = store_older_loads_q[c][store_read_q[c]] == 4'd0 && store_ranged_q[c][store_read_q[c]]
                              && flight_room;
    assign store_transpose[c] = store_transpose_q[c][store_read_q[c]];
    assign store_slot[c]      = store_slot_q[c][store_read_q[c]];
    assign store_base[c]      = store_base_q[c][store_read_q[c]];
    assign store_stride[c]    = store_stride_q[c][store_read_q[c]];
  end

  // in-flight records
  // The bank walker takes one store at a time and its writes leave in order, so records are
  // taken and freed in turn. At most two are busy, one still sending while the next is read.
  // A record is loaded from the store that the walker holds as its next choice, so only the
  // record's clock enable waits for the take-over.
  logic [3:0][41:0] head_low;
  logic [3:0][41:0] head_high;
  logic [3:0]       head_wrap;
  logic [41:0]      chosen_low;
  logic [41:0]      chosen_high;
  logic             chosen_wrap;
  logic [1:0]       flight_take_core;

  for (genvar c = 0; c < 4; c++) begin : g_head_range
    logic        down;
    logic [41:0] range_end;

    assign down         = store_down_q[c][store_read_q[c]];
    assign range_end    = store_end_q[c][store_read_q[c]];
    assign head_low[c]  = down ? range_end : store_base[c];
    assign head_high[c] = down ? store_base[c] : range_end;
    assign head_wrap[c] = store_wrap_q[c][store_read_q[c]];
  end

  always_comb begin
    chosen_low  = '0;
    chosen_high = '0;
    chosen_wrap = 1'b0;
    for (int c = 0; c < 4; c++) begin
      chosen_low  = chosen_low | ({42{store_next[c]}} & head_low[c]);
      chosen_high = chosen_high | ({42{store_next[c]}} & head_high[c]);
      chosen_wrap = chosen_wrap | (store_next[c] & head_wrap[c]);
    end
  end

  assign flight_take      = |store_pop;
  assign flight_take_core = index_of(store_pop);
  assign flight_done      = |store_done;
  assign flight_room      = flight_valid_q != 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_next_q   <= 1'b0;
      flight_oldest_q <= 1'b0;
    end else begin
      if (flight_take)
        flight_next_q <= ~flight_next_q;
      if (flight_done)
        flight_oldest_q <= ~flight_oldest_q;
    end
  end

  logic [1:0][41:0] flight_low_q;
  logic [1:0][41:0] flight_high_q;
  logic [1:0]       flight_wrap_q;

  for (genvar r = 0; r < 2; r++) begin : g_flight
    assign flight_taking[r]  = flight_take && flight_next_q == 1'(r);
    assign flight_leaving[r] = flight_done && flight_oldest_q == 1'(r);

    always_ff @(posedge clk) begin
      if (!rst_n)
        flight_valid_q[r] <= 1'b0;
      else if (flight_taking[r])
        flight_valid_q[r] <= 1'b1;
      else if (flight_leaving[r])
        flight_valid_q[r] <= 1'b0;
    end

    logic record_clk;

    mxq_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (flight_taking[r]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [86:0] record_q;

    always_ff @(posedge record_clk) begin
      record_q <= {flight_take_core, chosen_low, chosen_high, chosen_wrap};
    end

    assign {flight_core_q[r], flight_low_q[r], flight_high_q[r], flight_wrap_q[r]} = record_q;
  end

  for (genvar c = 0; c < 4; c++) begin : g_mine
    for (genvar r = 0; r < 2; r++) begin : g_record
      assign flight_mine[c][r] = flight_valid_q[r] && flight_core_q[r] == 2'(c);
    end
  end

  // Stores are taken over in queue order and write in that order.
  logic oldest_core_done;

  assign oldest_core_done = |(store_done & (4'd1 << flight_core_q[flight_oldest_q]));

  flight_free: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !flight_take || !flight_valid_q[flight_next_q]);
  flight_order: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !flight_done || (flight_valid_q[flight_oldest_q] && oldest_core_done));

  // overlap of the ranged load with the older stores of its core
  // Each bound is compared as upper and lower 21-bit halves in the first cycle and the halves are
  // joined in the second.
  logic [41:0] load_low;
  logic [41:0] load_high;
  logic        range4_valid_q;
  logic        range4_load_q;
  logic [1:0]  range4_core_q;
  logic [1:0]  range4_entry_q;
  logic [3:0]  below_upper_q;
  logic [3:0]  equal_upper_q;
  logic [3:0]  below_lower_q;
  logic [3:0]  above_upper_q;
  logic [3:0]  same_upper_q;
  logic [3:0]  above_lower_q;
  logic [3:0]  any_wrap_q;
  logic [3:0]  overlap;

  assign load_low  = range3_down_q ? range3_end_q : range3_base_q;
  assign load_high = range3_down_q ? range3_base_q : range3_end_q;

  // the stores of the ranged load's core
  // The core select is held one-hot, once per store entry, since each copy steers 86 bits.
  logic [3:0][3:0]  range3_pick_q;
  logic [3:0][41:0] core_store_base;
  logic [3:0][41:0] core_store_end;
  logic [3:0]       core_store_down;
  logic [3:0]       core_store_wrap;

  for (genvar e = 0; e < 4; e++) begin : g_core_store
    logic [3:0][41:0] base_term;
    logic [3:0][41:0] end_term;
    logic [3:0]       down_term;
    logic [3:0]       wrap_term;

    always_ff @(posedge clk) begin
      range3_pick_q[e] <= 4'd1 << range2_core_q;
    end

    for (genvar c = 0; c < 4; c++) begin : g_term
      assign base_term[c] = {42{range3_pick_q[e][c]}} & store_base_q[c][e];
      assign end_term[c]  = {42{range3_pick_q[e][c]}} & store_end_q[c][e];
      assign down_term[c] = range3_pick_q[e][c] & store_down_q[c][e];
      assign wrap_term[c] = range3_pick_q[e][c] & store_wrap_q[c][e];
    end

    assign core_store_base[e] = base_term[0] | base_term[1] | base_term[2] | base_term[3];
    assign core_store_end[e]  = end_term[0] | end_term[1] | end_term[2] | end_term[3];
    assign core_store_down[e] = |down_term;
    assign core_store_wrap[e] = |wrap_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      range4_valid_q <= 1'b0;
    else
      range4_valid_q <= range3_valid_q;
  end

  always_ff @(posedge clk) begin
    range4_load_q  <= range3_load_q;
    range4_core_q  <= range3_core_q;
    range4_entry_q <= range3_entry_q;
  end

  for (genvar e = 0; e < 4; e++) begin : g_overlap
    logic [41:0] store_low;
    logic [41:0] store_high;

    assign store_low  = core_store_down[e] ? core_store_end[e] : core_store_base[e];
    assign store_high = core_store_down[e] ? core_store_base[e] : core_store_end[e];

    // load_low <= store_high and store_low <= load_high
    always_ff @(posedge clk) begin
      below_upper_q[e] <= load_low[41:21] < store_high[41:21];
      equal_upper_q[e] <= load_low[41:21] == store_high[41:21];
      below_lower_q[e] <= load_low[20:0] <= store_high[20:0];
      above_upper_q[e] <= store_low[41:21] < load_high[41:21];
      same_upper_q[e]  <= store_low[41:21] == load_high[41:21];
      above_lower_q[e] <= store_low[20:0] <= load_high[20:0];
      any_wrap_q[e]    <= range3_wrap_q | core_store_wrap[e];
    end

    assign overlap[e] = any_wrap_q[e]
                      | ((below_upper_q[e] | (equal_upper_q[e] & below_lower_q[e]))
                       & (above_upper_q[e] | (same_upper_q[e] & above_lower_q[e])));
  end

  // overlap with the stores in flight
  logic [1:0] flight_overlap;

  for (genvar r = 0; r < 2; r++) begin : g_flight_overlap
    logic record_below_upper_q;
    logic record_equal_upper_q;
    logic record_below_lower_q;
    logic record_above_upper_q;
    logic record_same_upper_q;
    logic record_above_lower_q;
    logic record_any_wrap_q;

    always_ff @(posedge clk) begin
      record_below_upper_q <= load_low[41:21] < flight_high_q[r][41:21];
      record_equal_upper_q <= load_low[41:21] == flight_high_q[r][41:21];
      record_below_lower_q <= load_low[20:0] <= flight_high_q[r][20:0];
      record_above_upper_q <= flight_low_q[r][41:21] < load_high[41:21];
      record_same_upper_q  <= flight_low_q[r][41:21] == load_high[41:21];
      record_above_lower_q <= flight_low_q[r][20:0] <= load_high[20:0];
      record_any_wrap_q    <= range3_wrap_q | flight_wrap_q[r];
    end

    assign flight_overlap[r] = record_any_wrap_q
                             | ((record_below_upper_q | (record_equal_upper_q & record_below_lower_q))
                              & (record_above_upper_q | (record_same_upper_q & record_above_lower_q)));
  end

  // load queues
  logic [3:0][3:0]       load_zero_q;
  logic [3:0][3:0]       load_transpose_q;
  logic [3:0][3:0][4:0]  load_slot_q;
  logic [3:0][3:0][41:0] load_base_q;
  logic [3:0][3:0][25:0] load_stride_q;
  logic [3:0][3:0][3:0]  load_older_stores_q;
  logic [3:0][3:0][1:0]  load_older_flight_q;
  logic [3:0][3:0]       load_ranged_q;
  logic [3:0][3:0]       store_taken_q;
  logic [1:0]            flight_taken_q;

  // A load's wait on a store moves to the store's record one edge after the take-over, which keeps
  // the take-over off these paths. In between the store's entry still holds its range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_taken_q  <= '0;
      flight_taken_q <= '0;
    end else begin
      store_taken_q  <= store_taking;
      flight_taken_q <= flight_taking;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_load_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_entry_valid_q[c] <= '0;
        load_started_q[c]     <= '0;
        load_write_q[c]       <= '0;
        load_read_q[c]        <= '0;
      end else begin
        if (load_push[c]) begin
          load_entry_valid_q[c][load_write_q[c]] <= 1'b1;
          load_started_q[c][load_write_q[c]]     <= 1'b0;
          load_write_q[c]                        <= load_write_q[c] + 2'd1;
        end
        if (load_pop[c]) begin
          load_started_q[c][load_read_q[c]] <= 1'b1;
          load_read_q[c]                    <= load_read_q[c] + 2'd1;
          if (load_zero_q[c][load_read_q[c]])
            load_entry_valid_q[c][load_read_q[c]] <= 1'b0;
        end
        for (int e = 0; e < 4; e++) begin
          if (load_sent_here[c][e])
            load_entry_valid_q[c][e] <= 1'b0;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic written;
      logic ranged;

      assign written = load_push[c] && load_write_q[c] == 2'(e);
      assign ranged  = range4_valid_q && range4_load_q && range4_core_q == 2'(c) && range4_entry_q == 2'(e);

      logic entry_clk;

      mxq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [75:0] entry_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= {kind_zero_q[c], kind_load_q[c], transpose_q[c] & kind_load_q[c], slot_q[c], scalar_q[c][47:6], stride_q[c]};
      end

      assign {load_zero_q[c][e],
              load_entry_is_load_q[c][e],
              load_transpose_q[c][e],
              load_slot_q[c][e],
              load_base_q[c][e],
              load_stride_q[c][e]} = entry_q;

      logic [3:0] stores_masked;
      logic [1:0] flight_masked;
      logic       moving;

      assign stores_masked = ranged ? load_older_stores_q[c][e] & overlap : load_older_stores_q[c][e];
      assign flight_masked = ranged ? load_older_flight_q[c][e] & flight_overlap : load_older_flight_q[c][e];
      assign moving        = |(stores_masked & store_taken_q[c]);

      // A TZERO needs no range, so it is ready as soon as it is written.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_older_stores_q[c][e] <= '0;
          load_older_flight_q[c][e] <= '0;
          load_ranged_q[c][e]       <= 1'b0;
        end else if (written) begin
          load_older_stores_q[c][e] <= kind_zero_q[c] ? 4'd0 : store_entry_valid_q[c];
          load_older_flight_q[c][e] <= kind_zero_q[c] ? 2'd0 : flight_mine[c] & ~flight_leaving;
          load_ranged_q[c][e]       <= kind_zero_q[c];
        end else begin
          load_older_stores_q[c][e] <= stores_masked & ~store_taken_q[c];
          load_older_flight_q[c][e] <= (flight_masked | (moving ? flight_taken_q : 2'd0)) & ~flight_leaving;
          if (ranged)
            load_ranged_q[c][e] <= 1'b1;
        end
      end
    end

    assign load_valid[c]     = load_entry_valid_q[c][load_read_q[c]] & ~load_started_q[c][load_read_q[c]];
    assign load_entry[c]     = load_read_q[c];
    assign load_ready[c]     = load_ranged_q[c][load_read_q[c]] && load_older_stores_q[c][load_read_q[c]] == 4'd0
                            && load_older_flight_q[c][load_read_q[c]] == 2'd0;
    assign load_zero[c]      = load_zero_q[c][load_read_q[c]];
    assign load_transpose[c] = load_transpose_q[c][load_read_q[c]];
    assign load_slot[c]      = load_slot_q[c][load_read_q[c]];
    assign load_base[c]      = load_base_q[c][load_read_q[c]];
    assign load_stride[c]    = load_stride_q[c][load_read_q[c]];
  end

  // execute queues
  logic [3:0][3:0][15:0] exec_op_q;
  logic [3:0][3:0][4:0]  exec_dst_q;
  logic [3:0][3:0][4:0]  exec_src_a_q;
  logic [3:0][3:0][4:0]  exec_src_b_q;
  logic [3:0][3:0]       exec_need_a_q;
  logic [3:0][3:0]       exec_need_b_q;
  logic [3:0][3:0][63:0] exec_scalar_q;

  for (genvar c = 0; c < 4; c++) begin : g_exec_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        exec_entry_valid_q[c] <= '0;
        exec_write_q[c]       <= '0;
        exec_read_q[c]        <= '0;
      end else begin
        if (exec_push[c]) begin
          exec_entry_valid_q[c][exec_write_q[c]] <= 1'b1;
          exec_write_q[c]                        <= exec_write_q[c] + 2'd1;
        end
        if (exec_pop[c]) begin
          exec_entry_valid_q[c][exec_read_q[c]] <= 1'b0;
          exec_read_q[c]                        <= exec_read_q[c] + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic entry_clk;

      mxq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (exec_push[c] && exec_write_q[c] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [96:0] entry_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= {op_q[c],
                    slot_q[c],
                    use_a_q[c] ? src_a_q[c] : 5'd0,
                    use_b_q[c] ? src_b_q[c] : 5'd0,
                    add_a_q[c],
                    add_b_q[c],
                    use_scalar_q[c] ? scalar_q[c] : 64'd0};
      end

      assign {exec_op_q[c][e],
              exec_dst_q[c][e],
              exec_src_a_q[c][e],
              exec_src_b_q[c][e],
              exec_need_a_q[c][e],
              exec_need_b_q[c][e],
              exec_scalar_q[c][e]} = entry_q;
    end

    assign exec_valid[c]  = exec_entry_valid_q[c][exec_read_q[c]];
    assign exec_op[c]     = exec_op_q[c][exec_read_q[c]];
    assign exec_dst[c]    = exec_dst_q[c][exec_read_q[c]];
    assign exec_src_a[c]  = exec_src_a_q[c][exec_read_q[c]];
    assign exec_src_b[c]  = exec_src_b_q[c][exec_read_q[c]];
    assign exec_need_a[c] = exec_need_a_q[c][exec_read_q[c]];
    assign exec_need_b[c] = exec_need_b_q[c][exec_read_q[c]];
    assign exec_scalar[c] = exec_scalar_q[c][exec_read_q[c]];
  end

endmodule
