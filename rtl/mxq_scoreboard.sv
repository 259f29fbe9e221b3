// Tile slot scoreboard: a writer bit, a reader count and 16 row-valid bits for each of the 32 slots.
// Engine operations of one core on one dst may follow each other as writers, counted per slot, and
// the rows become valid with the last one's completion. A cycle's dispatch, row writes, store read
// completions and engine completions are applied at one edge. To keep the dispatch loop short, the
// check of the cores' head operands (held one-hot) is registered against the state after the
// cycle's completions and masked in the next cycle by the slots that the last dispatch touched, so
// an instruction that depends on a completion still dispatches in the next cycle.
module mxq_scoreboard (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            check_enable,

  // head instructions of the four cores
  input  logic [3:0]      head_dst_free,
  input  logic [3:0]      head_top,
  input  logic [3:0]      head_chain,
  input  logic [3:0]      head_store,
  input  logic [3:0]      head_add_a,
  input  logic [3:0]       head_add_b,
  input  logic [3:0]       head_same,
  input  logic [3:0][31:0] head_slot,
  input  logic [3:0][31:0] head_src_a,
  input  logic [3:0][31:0] head_src_b,
  input  logic [3:0]       head_loading,
  output logic [3:0]       head_pass,

  // dispatch
  input  logic [3:0]      grant,

  // row writes
  input  logic            row_write_valid,
  input  logic [4:0]      row_write_slot,
  input  logic [3:0]      row_write_row,

  // store read completion
  input  logic            store_release_valid,
  input  logic [4:0]      store_release_slot,

  // engine completion
  input  logic            done_valid,
  input  logic [4:0]      done_dst,
  input  logic            done_release_a,
  input  logic [4:0]      done_src_a,
  input  logic            done_release_b,
  input  logic [4:0]      done_src_b,

  output logic [31:0]     writer
);

  logic [31:0]       writer_q;
  logic [31:0][2:0]  readers_q;
  logic [31:0][15:0] row_valid_q;
  logic [31:0][2:0]  tops_q;
  logic [31:0]       chain_q;
  logic [31:0][1:0]  chain_core_q;

  // state after this cycle's completions
  logic [31:0]      writer_after;
  logic [31:0][2:0] readers_after;

  // slot conditions
  // A slot whose writers are all engine operations of core c can take one more of them from c.
  logic [31:0]      slot_free;
  logic [31:0]      slot_add_one;
  logic [31:0]      slot_add_two;
  logic [3:0][31:0] slot_chain;

  for (genvar i = 0; i < 32; i++) begin : g_condition
    assign slot_free[i]    = ~writer_after[i] & (readers_after[i] == 3'd0);
    assign slot_add_one[i] = readers_after[i] != 3'd7;
    assign slot_add_two[i] = readers_after[i] < 3'd6;
    for (genvar c = 0; c < 4; c++) begin : g_core
      assign slot_chain[c][i] = chain_q[i] & (chain_core_q[i] == 2'(c)) & (readers_after[i] == 3'd0);
    end
  end

  // head checks
  // A head loaded at the next edge has no check yet and waits one cycle.
  logic [3:0]  base_pass_q;
  logic [31:0] set_last_q;
  logic [31:0] added_last_q;

  for (genvar c = 0; c < 4; c++) begin : g_check
    logic dst_ok;
    logic store_ok;
    logic a_ok;
    logic b_ok;
    logic touched;

    assign dst_ok   = ~head_dst_free[c] | (|(slot_free & head_slot[c])) | (head_chain[c] & (|(slot_chain[c] & head_slot[c])));
    assign store_ok = ~head_store[c] | (|(slot_add_one & head_slot[c]));
    assign a_ok     = ~head_add_a[c] | ((head_add_b[c] & head_same[c]) ? |(slot_add_two & head_src_a[c]) : |(slot_add_one & head_src_a[c]));
    assign b_ok     = ~head_add_b[c] | head_same[c] | (|(slot_add_one & head_src_b[c]));

    always_ff @(posedge clk) begin
      if (!rst_n)
        base_pass_q[c] <= 1'b0;
      else
        base_pass_q[c] <= ~head_loading[c] & dst_ok & store_ok & a_ok & b_ok;
    end

    // A writer set on a slot that the head needs free, or a reader added to any slot it checks,
    // by the last cycle's dispatch. The reader case is taken as a conflict whatever the count.
    assign touched = (head_dst_free[c] & (|((set_last_q | added_last_q) & head_slot[c])))
                   | (head_store[c] & (|(added_last_q & head_slot[c])))
                   | (head_add_a[c] & (|(added_last_q & head_src_a[c])))
                   | (head_add_b[c] & (|(added_last_q & head_src_b[c])));

    assign head_pass[c] = base_pass_q[c] & ~touched;
  end

  // operands of each core as slot vectors
  logic [3:0][31:0] dst_hot;
  logic [3:0][31:0] top_hot;
  logic [3:0][31:0] add_a_hot;
  logic [3:0][31:0] add_b_hot;
  logic [1:0]       grant_core;

  assign grant_core = {grant[3] | grant[2], grant[3] | grant[1]};

  for (genvar c = 0; c < 4; c++) begin : g_decode
    assign dst_hot[c]   = {32{head_dst_free[c]}} & head_slot[c];
    assign top_hot[c]   = {32{head_top[c]}} & head_slot[c];
    assign add_a_hot[c] = ({32{head_store[c]}} & head_slot[c]) | ({32{head_add_a[c]}} & head_src_a[c]);
    assign add_b_hot[c] = {32{head_add_b[c]}} & head_src_b[c];
  end

  // slot update
  for (genvar i = 0; i < 32; i++) begin : g_slot
    logic        set_writer;
    logic        set_top;
    logic        done_last;
    logic        add_a;
    logic        add_b;
    logic [15:0] rows_set;
    logic        done_here;
    logic [15:0] rows_valid;
    logic [1:0]  removed;
    logic [2:0]  remaining;

    assign set_writer = |(grant & {dst_hot[3][i], dst_hot[2][i], dst_hot[1][i], dst_hot[0][i]});
    assign set_top    = |(grant & {top_hot[3][i], top_hot[2][i], top_hot[1][i], top_hot[0][i]});
    assign add_a      = |(grant & {add_a_hot[3][i], add_a_hot[2][i], add_a_hot[1][i], add_a_hot[0][i]});
    assign add_b      = |(grant & {add_b_hot[3][i], add_b_hot[2][i], add_b_hot[1][i], add_b_hot[0][i]});

    assign rows_set   = (row_write_valid && row_write_slot == 5'(i)) ? (16'd1 << row_write_row) : 16'd0;
    assign done_here  = done_valid && done_dst == 5'(i);
    assign done_last  = done_here && tops_q[i] == 3'd1;
    assign rows_valid = row_valid_q[i] | rows_set | {16{done_last}};

    assign removed = 2'(done_release_a && done_src_a == 5'(i))
                   + 2'(done_release_b && done_src_b == 5'(i))
                   + 2'(store_release_valid && store_release_slot == 5'(i));
    assign remaining = readers_q[i] - 3'(removed);

    assign writer_after[i]  = writer_q[i] & ~&rows_valid;
    assign readers_after[i] = remaining;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writer_q[i]     <= 1'b0;
        readers_q[i]    <= 3'd0;
        row_valid_q[i]  <= '1;
        tops_q[i]       <= 3'd0;
        chain_q[i]      <= 1'b0;
        set_last_q[i]   <= 1'b0;
        added_last_q[i] <= 1'b0;
      end else begin
        set_last_q[i]   <= set_writer;
        added_last_q[i] <= add_a | add_b;
        writer_q[i]     <= set_writer | writer_after[i];
        row_valid_q[i] <= set_writer ? 16'd0 : rows_valid;
        tops_q[i]       <= tops_q[i] + 3'(set_top) - 3'(done_here);
        if (set_writer)
          chain_q[i] <= set_top;
        case ({add_a, add_b})
          2'b11:   readers_q[i] <= remaining + 3'd2;
          2'b10,
          2'b01:   readers_q[i] <= remaining + 3'd1;
          default: readers_q[i] <= remaining;
        endcase
      end
    end

    // The chain core needs no reset, since chain_q is cleared.
    always_ff @(posedge clk) begin
      if (set_writer)
        chain_core_q[i] <= grant_core;
    end

    // A chain holds at most one operation past its execute queue and four in it, and every
    // completion belongs to an operation that set the count.
    tops_count: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
      tops_q[i] <= 3'd5 && !(done_here && tops_q[i] == 3'd0));

    // The dispatch check keeps the count at 7 or below, and only dispatched readers are released.
    no_wrap: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
      !((add_a | add_b) && readers_q[i] + 3'(add_a) + 3'(add_b) < readers_q[i]));
  end

  assign writer = writer_q;

endmodule
