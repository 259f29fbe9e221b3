`timescale 1ns/1ps
// Engine model: takes operations, streams their rows through the four lanes, sends eng_done
module mxq_tb_engine
  import mxq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         in_reset,
  input  logic         eng_active,
  input  logic         eng_cmd_valid,
  output logic         eng_cmd_ready,
  input  logic [15:0]  eng_cmd_op,
  input  logic [4:0]   eng_cmd_dst,
  input  logic [4:0]   eng_cmd_src_a,
  input  logic [4:0]   eng_cmd_src_b,
  input  logic [2:0]   eng_cmd_id,
  input  logic [63:0]  eng_cmd_scalar,
  output logic         eng_done_valid,
  output logic [2:0]   eng_done_id,
  output logic [3:0]   eng_row_valid,
  output logic [3:0]   eng_row_write,
  output logic [19:0]  eng_row_slot,
  output logic [15:0]  eng_row_index,
  input  logic [7:0]   eng_row_ready,
  output logic [511:0] eng_wdata,
  input  logic [511:0] eng_rdata,
  input  logic [3:0]   eng_rdata_valid,
  input  logic         hold,
  input  logic         inject,
  input  logic [2:0]   inject_id,
  input  logic         first_read_arm,
  input  logic [8:0]   first_read_row,
  input  logic         started
);

  // access kinds in the read pipeline
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;
  localparam logic [1:0] KIND_VERIFY = 2'd3;

  // operations in the order received
  logic [15:0] queue_op [0:7];
  logic [4:0]  queue_dst [0:7];
  logic [4:0]  queue_src_a [0:7];
  logic [4:0]  queue_src_b [0:7];
  logic [31:0] queue_scalar [0:7];
  logic [2:0]  queue_id [0:7];
  int head;
  int count;
  logic held_id [0:7];

  // lane progress on its current operation
  int          lane_position [0:3];
  int          lane_read_step [0:3];
  int          lane_write_row [0:3];
  logic [15:0] lane_got_a [0:3];
  logic [15:0] lane_got_b [0:3];
  logic [127:0] lane_a [0:3][0:15];
  logic [127:0] lane_b [0:3][0:15];

  // a read of the row just written, on the random runs
  logic         verify_pending [0:3];
  logic         verify_in_flight [0:3];
  logic [4:0]   verify_slot [0:3];
  logic [3:0]   verify_row [0:3];
  logic [127:0] verify_data [0:3];
  logic [127:0] request_data [0:3];
  int           verified;

  // request presented in the current cycle
  logic        request_valid [0:3];
  logic        request_write [0:3];
  logic [4:0]  request_slot [0:3];
  logic [3:0]  request_row [0:3];
  logic [1:0]  request_kind [0:3];
  logic [8:0]  request_check [0:3];

  // reads accepted, by cycles since acceptance
  logic        pipe_valid [0:3][1:3];
  logic [1:0]  pipe_kind [0:3][1:3];
  logic [3:0]  pipe_row [0:3][1:3];
  logic [8:0]  pipe_check [0:3][1:3];

  // read-back of the tile store through the lanes
  logic [35:0]  tile_expect [0:511];
  logic [127:0] check_data [0:3][0:511];
  logic         check_got [0:3][0:511];
  int           check_pointer [0:3];
  logic         readback;
  logic         first_read;
  logic [8:0]   first_read_at;
  logic         first_read_done;
  logic         first_read_lane [0:3];

  logic        done_pending;
  int          done_delay;
  logic        ready_random;
  logic        lane_random;
  logic [31:0] random_state;
  logic        offer_held;
  logic [15:0] offer_op;
  logic [4:0]  offer_dst;
  logic [4:0]  offer_src_a;
  logic [4:0]  offer_src_b;
  logic [2:0]  offer_id;
  logic [63:0] offer_scalar;

  // each core's operations as the model sends them, {flags 4, op 16, dst 8, src_a 8, src_b 8, scalar 64}
  logic [107:0] expected_ops [0:4*OPS_ENTRIES-1];
  int           op_pointer [0:3];
  logic         reset_skipped;

  int now;
  int reset_edges;
  int errors;
  int received;
  int completed;
  int accesses;
  int held;

  // cycles in which the last operation with each value of op[15:8] was completed and taken
  int tag_done [0:255];
  int tag_received [0:255];

  // Accumulation chains carry op[15:14] = 3. From the first of them taken to the last completed, the
  // engine counts the cycles in which it holds an operation and the lane accesses.
  int chain_first;
  int chain_last;
  int chain_busy;
  int chain_busy_at_last;
  int chain_accesses_at_first;
  int chain_accesses_at_last;

  // +engine_stale_writes: after eng_active rises again, every lane writes the rows of the operation
  // it held when eng_active fell, which the engine must never do
  logic        stale_writes;
  logic        stale_armed;
  logic [4:0]  stale_slot;
  int          stale_row [0:3];
  logic        request_stale [0:3];
  int          stale_accepted;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR engine cycle %0d: %s", now, message);
  endtask

  task automatic load(input string folder, input logic [31:0] seed, input logic random_timing);
    for (int i = 0; i < 512; i++)
      tile_expect[i] = '0;
    $readmemh({folder, "/tile.hex"}, tile_expect);
    for (int i = 0; i < 4 * OPS_ENTRIES; i++)
      expected_ops[i] = '0;
    $readmemh({folder, "/ops.hex"}, expected_ops);
    for (int c = 0; c < 4; c++)
      op_pointer[c] = 0;
    random_state = seed ^ 32'h27d4eb2f;
    if (random_state == 0)
      random_state = 1;
    ready_random = random_timing;
    lane_random = random_timing;
    stale_writes = $test$plusargs("engine_stale_writes");
  endtask

  task automatic clear_operations();
    if (stale_writes && count > 0 && !stale_armed) begin
      stale_armed = 1'b1;
      stale_slot = queue_dst[head];
      for (int k = 0; k < 4; k++)
        stale_row[k] = 0;
    end
    head = 0;
    count = 0;
    held = 0;
    for (int i = 0; i < 8; i++)
      held_id[i] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_position[k] = 0;
      clear_lane(k);
      request_valid[k] = 1'b0;
      verify_pending[k] = 1'b0;
      verify_in_flight[k] = 1'b0;
      for (int d = 1; d <= 3; d++)
        pipe_valid[k][d] = 1'b0;
    end
    done_pending = 1'b0;
    offer_held = 1'b0;
  endtask

  task automatic clear_lane(input int k);
    lane_read_step[k] = 0;
    lane_write_row[k] = 0;
    lane_got_a[k] = '0;
    lane_got_b[k] = '0;
  endtask

  function automatic int reads_per_row(input logic [15:0] op);
    return int'(op[0]) + int'(op[1]);
  endfunction

  function automatic logic [127:0] result(input int k, input int slot_position, input int row);
    int q;
    logic [127:0] value;
    logic [31:0] a;
    logic [31:0] b;
    q = (head + slot_position) % 8;
    for (int w = 0; w < 4; w++) begin
      a = queue_op[q][0] ? lane_a[k][row][32*w +: 32] : 32'd0;
      b = queue_op[q][1] ? lane_b[k][row][32*w +: 32] : 32'd0;
      value[32*w +: 32] = a + b + queue_scalar[q] + {16'd0, queue_op[q]};
    end
    return value;
  endfunction

  function automatic logic [107:0] expected_op(input int core, input int position);
    if (position >= OPS_ENTRIES)
      return '0;
    return expected_ops[core*OPS_ENTRIES + position];
  endfunction

  function automatic logic op_fits(input logic [107:0] e, input logic [15:0] op, input logic [4:0] dst,
                                   input logic [4:0] src_a, input logic [4:0] src_b, input logic [63:0] scalar);
    return (e[107:104] & 4'(OP_VALID | OP_RESET)) == 4'(OP_VALID) && e[103:88] == op && e[87:80] == 8'(dst) &&
           e[79:72] == 8'(src_a) && e[71:64] == 8'(src_b) && ((e[107:104] & 4'(OP_ANY_SCALAR)) != 0 || e[63:0] == scalar);
  endfunction

  // Every operation taken must be the next one of some core, with all its fields as the model has them;
  // operations of one core arrive in their order.
  task automatic expect_operation(input logic [15:0] op, input logic [4:0] dst, input logic [4:0] src_a,
                                  input logic [4:0] src_b, input logic [63:0] scalar);
    logic [107:0] e;
    for (int c = 0; c < 4; c++) begin
      e = expected_op(c, op_pointer[c]);
      if (op_fits(e, op, dst, src_a, src_b, scalar)) begin
        if ((e[107:104] & 4'(OP_REPEAT)) == 0)
          op_pointer[c]++;
        return;
      end
      if ((e[107:104] & 4'(OP_REPEAT)) != 0 && op_fits(expected_op(c, op_pointer[c] + 1), op, dst, src_a, src_b, scalar)) begin
        op_pointer[c] += 2;
        return;
      end
    end
    fail($sformatf("operation op %04x dst %0d src_a %0d src_b %0d scalar %016x is no core's next one", op, dst,
                   src_a, src_b, scalar));
  endtask

  // operations that a reset cut short are not sent again
  task automatic skip_to_restart();
    for (int c = 0; c < 4; c++) begin
      while (op_pointer[c] < OPS_ENTRIES && expected_op(c, op_pointer[c])[104] &&
             (expected_op(c, op_pointer[c])[107:104] & 4'(OP_RESET)) == 0)
        op_pointer[c]++;
      if ((expected_op(c, op_pointer[c])[107:104] & 4'(OP_RESET)) != 0)
        op_pointer[c]++;
    end
  endtask

  task automatic check_ops_sent(output int missing);
    int p;
    missing = 0;
    for (int c = 0; c < 4; c++) begin
      p = op_pointer[c];
      while ((expected_op(c, p)[107:104] & 4'(OP_REPEAT)) != 0)
        p++;
      if (expected_op(c, p)[104]) begin
        missing++;
        $display("ERROR engine: core %0d operation %0d (op %04x dst %0d) never taken", c, p,
                 expected_op(c, p)[103:88], expected_op(c, p)[87:80]);
      end
    end
  endtask

  // compare the rows read back with the model's tile store
  task automatic check_tile(output int checked, output int mismatches);
    logic [511:0] row;
    checked = 0;
    mismatches = 0;
    for (int i = 0; i < 512; i++) begin
      if (tile_expect[i][32]) begin
        checked++;
        for (int k = 0; k < 4; k++)
          row[128*k +: 128] = check_data[k][i];
        if (!(check_got[0][i] && check_got[1][i] && check_got[2][i] && check_got[3][i]) ||
            signature(row) != tile_expect[i][31:0]) begin
          mismatches++;
          if (mismatches <= 8)
            $display("ERROR tile slot %0d row %0d: signature %08x, model %08x", i / 16, i % 16,
                     signature(row), tile_expect[i][31:0]);
        end
      end
    end
  endtask

  task automatic start_readback();
    for (int k = 0; k < 4; k++) begin
      check_pointer[k] = 0;
      for (int i = 0; i < 512; i++)
        check_got[k][i] = 1'b0;
    end
    readback = 1'b1;
  endtask

  function automatic logic readback_finished();
    for (int k = 0; k < 4; k++)
      if (check_pointer[k] < 512 || pipe_valid[k][1] || pipe_valid[k][2] || pipe_valid[k][3])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    eng_cmd_ready = 1'b0;
    eng_done_valid = 1'b0;
    eng_done_id = '0;
    eng_row_valid = '0;
    eng_row_write = '0;
    eng_row_slot = '0;
    eng_row_index = '0;
    eng_wdata = '0;
    now = 0;
    reset_edges = 0;
    reset_skipped = 1'b0;
    errors = 0;
    received = 0;
    completed = 0;
    accesses = 0;
    verified = 0;
    for (int i = 0; i < 256; i++) begin
      tag_done[i] = 0;
      tag_received[i] = 0;
    end
    chain_first = -1;
    chain_last = -1;
    chain_busy = 0;
    chain_busy_at_last = 0;
    chain_accesses_at_first = 0;
    chain_accesses_at_last = 0;
    stale_writes = 1'b0;
    stale_armed = 1'b0;
    stale_slot = '0;
    stale_accepted = 0;
    readback = 1'b0;
    first_read = 1'b0;
    first_read_at = '0;
    first_read_done = 1'b1;
    done_delay = 0;
    ready_random = 1'b0;
    lane_random = 1'b0;
    random_state = 32'h1;
    offer_op = '0;
    offer_dst = '0;
    offer_src_a = '0;
    offer_src_b = '0;
    offer_id = '0;
    offer_scalar = '0;
    for (int i = 0; i < 8; i++) begin
      queue_op[i] = '0;
      queue_dst[i] = '0;
      queue_src_a[i] = '0;
      queue_src_b[i] = '0;
      queue_scalar[i] = '0;
      queue_id[i] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      request_write[k] = 1'b0;
      request_slot[k] = '0;
      request_row[k] = '0;
      request_kind[k] = '0;
      request_check[k] = '0;
      request_data[k] = '0;
      request_stale[k] = 1'b0;
      stale_row[k] = 16;
      verify_slot[k] = '0;
      verify_row[k] = '0;
      verify_data[k] = '0;
      check_pointer[k] = 512;
      first_read_lane[k] = 1'b0;
      for (int d = 1; d <= 3; d++) begin
        pipe_kind[k][d] = '0;
        pipe_row[k][d] = '0;
        pipe_check[k][d] = '0;
      end
      for (int r = 0; r < 16; r++) begin
        lane_a[k][r] = '0;
        lane_b[k][r] = '0;
      end
      for (int i = 0; i < 512; i++) begin
        check_data[k][i] = '0;
        check_got[k][i] = 1'b0;
      end
    end
    clear_operations();
  end

  task automatic cycle();
    int q;
    int nreads;
    int bank;
    logic accepted;
    logic [511:0] first_row;

    now++;
    if (chain_first >= 0 && count > 0)
      chain_busy++;

    // nothing is offered or ready while the block is inactive
    if (!eng_active && !in_reset) begin
      if (eng_cmd_valid)
        fail("eng_cmd_valid while eng_active is low");
      if (eng_row_ready != 0)
        fail($sformatf("eng_row_ready %02x while eng_active is low", eng_row_ready));
    end

    if (in_reset && started && !reset_skipped) begin
      skip_to_restart();
      reset_skipped = 1'b1;
    end
    if (!in_reset)
      reset_skipped = 1'b0;

    if (inject) begin
      eng_done_valid <= 1'b1;
      eng_done_id <= inject_id;
    end else
      eng_done_valid <= 1'b0;

    if (!eng_active) begin
      // forget every operation received before eng_active fell
      clear_operations();
      eng_cmd_ready <= 1'b0;
    end else begin
      // operation transfer, and fields held while not taken
      if (offer_held) begin
        if (!eng_cmd_valid)
          fail("eng_cmd_valid withdrawn before it was taken");
        else if (eng_cmd_op != offer_op || eng_cmd_dst != offer_dst || eng_cmd_src_a != offer_src_a ||
                 eng_cmd_src_b != offer_src_b || eng_cmd_id != offer_id || eng_cmd_scalar != offer_scalar)
          fail("eng_cmd fields changed while not taken");
      end
      offer_held = eng_cmd_valid && !eng_cmd_ready;
      offer_op = eng_cmd_op;
      offer_dst = eng_cmd_dst;
      offer_src_a = eng_cmd_src_a;
      offer_src_b = eng_cmd_src_b;
      offer_id = eng_cmd_id;
      offer_scalar = eng_cmd_scalar;
      if (eng_cmd_valid && eng_cmd_ready) begin
        received++;
        if ($test$plusargs("trace"))
          $display("trace %0d operation id %0d dst %0d src %0d", now - 1, eng_cmd_id, eng_cmd_dst, eng_cmd_src_a);
        expect_operation(eng_cmd_op, eng_cmd_dst, eng_cmd_src_a, eng_cmd_src_b, eng_cmd_scalar);
        tag_received[eng_cmd_op[15:8]] = now;
        if (eng_cmd_op[15:14] == 2'b11 && chain_first < 0) begin
          chain_first = now;
          chain_accesses_at_first = accesses;
        end
        // Two operations that the engine holds at once never share a slot that one of them writes:
        // a writer of a slot waits for its readers and for the writer before it, including the
        // operation before it in an accumulation chain.
        for (int i = 0; i < count; i++) begin
          q = (head + i) % 8;
          if (queue_dst[q] == eng_cmd_dst || (eng_cmd_op[0] && queue_dst[q] == eng_cmd_src_a) ||
              (eng_cmd_op[1] && queue_dst[q] == eng_cmd_src_b) || (queue_op[q][0] && queue_src_a[q] == eng_cmd_dst) ||
              (queue_op[q][1] && queue_src_b[q] == eng_cmd_dst))
            fail($sformatf("operation op %04x dst %0d taken while operation op %04x dst %0d, which shares a slot that one of them writes, is held",
                           eng_cmd_op, eng_cmd_dst, queue_op[q], queue_dst[q]));
        end
        if (count == 8)
          fail("a ninth operation taken");
        else if (held_id[eng_cmd_id])
          fail($sformatf("operation id %0d reused before its eng_done", eng_cmd_id));
        else begin
          q = (head + count) % 8;
          queue_op[q] = eng_cmd_op;
          queue_dst[q] = eng_cmd_dst;
          queue_src_a[q] = eng_cmd_src_a;
          queue_src_b[q] = eng_cmd_src_b;
          queue_scalar[q] = eng_cmd_scalar[31:0];
          queue_id[q] = eng_cmd_id;
          held_id[eng_cmd_id] = 1'b1;
          count++;
          held++;
        end
      end
      if (ready_random)
        eng_cmd_ready <= (next_random(random_state) % 4) != 0;
      else
        eng_cmd_ready <= 1'b1;
    end

    if ($test$plusargs("trace") && eng_active && (eng_row_ready != 8'hFF || eng_row_valid != 0))
      $display("trace %0d lanes ready %02x valid %0h write %0h slot0 %0d", now - 1, eng_row_ready, eng_row_valid,
               eng_row_write, eng_row_slot[4:0]);
    if (first_read_arm) begin
      first_read = 1'b1;
      first_read_at = first_read_row;
      first_read_done = 1'b0;
      for (int k = 0; k < 4; k++)
        first_read_lane[k] = 1'b0;
    end

    for (int k = 0; k < 4; k++) begin
      // the access side takes one bank at most, so a lane can always reach the other
      if (eng_active && eng_row_ready[2*k +: 2] == 2'b00)
        fail($sformatf("lane %0d ready for neither bank", k));

      // read data exactly three edges after acceptance
      if (eng_active && eng_rdata_valid[k] != pipe_valid[k][3])
        fail($sformatf("lane %0d eng_rdata_valid %0d, expected %0d", k, eng_rdata_valid[k], pipe_valid[k][3]));
      if (eng_active && eng_rdata_valid[k] && pipe_valid[k][3]) begin
        if (pipe_kind[k][3] == KIND_A) begin
          lane_a[k][pipe_row[k][3]] = eng_rdata[128*k +: 128];
          lane_got_a[k][pipe_row[k][3]] = 1'b1;
        end else if (pipe_kind[k][3] == KIND_B) begin
          lane_b[k][pipe_row[k][3]] = eng_rdata[128*k +: 128];
          lane_got_b[k][pipe_row[k][3]] = 1'b1;
        end else if (pipe_kind[k][3] == KIND_VERIFY) begin
          verified++;
          verify_in_flight[k] = 1'b0;
          if (eng_rdata[128*k +: 128] != verify_data[k])
            fail($sformatf("lane %0d read right after its write of slot %0d row %0d: %032x, written %032x", k,
                           verify_slot[k], verify_row[k], eng_rdata[128*k +: 128], verify_data[k]));
        end else begin
          check_data[k][pipe_check[k][3]] = eng_rdata[128*k +: 128];
          check_got[k][pipe_check[k][3]] = 1'b1;
        end
      end
      pipe_valid[k][3] = pipe_valid[k][2];
      pipe_kind[k][3] = pipe_kind[k][2];
      pipe_row[k][3] = pipe_row[k][2];
      pipe_check[k][3] = pipe_check[k][2];
      pipe_valid[k][2] = pipe_valid[k][1];
      pipe_kind[k][2] = pipe_kind[k][1];
      pipe_row[k][2] = pipe_row[k][1];
      pipe_check[k][2] = pipe_check[k][1];
      pipe_valid[k][1] = 1'b0;

      // acceptance of the request presented in the last cycle
      bank = int'(request_slot[k][0]);
      accepted = request_valid[k] && eng_row_ready[2*k + bank];
      if (accepted && request_stale[k]) begin
        stale_accepted++;
        stale_row[k]++;
      end else if (accepted) begin
        accesses++;
        if (!request_write[k]) begin
          pipe_valid[k][1] = 1'b1;
          pipe_kind[k][1] = request_kind[k];
          pipe_row[k][1] = request_row[k];
          pipe_check[k][1] = request_check[k];
        end
        if (request_kind[k] == KIND_CHECK) begin
          if (readback)
            check_pointer[k]++;
          else
            first_read_lane[k] = 1'b1;
        end else if (request_kind[k] == KIND_VERIFY) begin
          verify_pending[k] = 1'b0;
          verify_in_flight[k] = 1'b1;
        end else if (request_write[k]) begin
          if (lane_random && !verify_in_flight[k] && next_random(random_state) % 4 == 0) begin
            verify_pending[k] = 1'b1;
            verify_slot[k] = request_slot[k];
            verify_row[k] = request_row[k];
            verify_data[k] = request_data[k];
          end
          lane_write_row[k]++;
          if (lane_write_row[k] == 16) begin
            lane_position[k]++;
            clear_lane(k);
          end
        end else
          lane_read_step[k]++;
      end

      // next request: read-back, the first read after a reset, then the lane's operation
      request_valid[k] = 1'b0;
      request_stale[k] = 1'b0;
      if (eng_active && stale_armed && stale_row[k] < 16) begin
        request_valid[k] = 1'b1;
        request_write[k] = 1'b1;
        request_stale[k] = 1'b1;
        request_kind[k] = KIND_A;
        request_slot[k] = stale_slot;
        request_row[k] = 4'(stale_row[k]);
        if (stale_row[k] == 0)
          $display("engine: lane %0d writes slot %0d, the dst of an operation held before the reset", k,
                   stale_slot);
      end else if (readback) begin
        while (check_pointer[k] < 512 && !tile_expect[check_pointer[k]][32])
          check_pointer[k]++;
        if (check_pointer[k] < 512) begin
          request_valid[k] = 1'b1;
          request_write[k] = 1'b0;
          request_kind[k] = KIND_CHECK;
          request_check[k] = 9'(check_pointer[k]);
          request_slot[k] = 5'(check_pointer[k] / 16);
          request_row[k] = 4'(check_pointer[k] % 16);
        end
      end else if (first_read && !first_read_lane[k]) begin
        request_valid[k] = 1'b1;
        request_write[k] = 1'b0;
        request_kind[k] = KIND_CHECK;
        request_check[k] = first_read_at;
        request_slot[k] = first_read_at[8:4];
        request_row[k] = first_read_at[3:0];
      end else if (eng_active && verify_pending[k]) begin
        request_valid[k] = 1'b1;
        request_write[k] = 1'b0;
        request_kind[k] = KIND_VERIFY;
        request_slot[k] = verify_slot[k];
        request_row[k] = verify_row[k];
      end else if (eng_active && !hold && lane_position[k] < count &&
                   !(lane_random && next_random(random_state) % 8 == 0)) begin
        q = (head + lane_position[k]) % 8;
        nreads = reads_per_row(queue_op[q]);
        if (lane_write_row[k] < 16 &&
            (!queue_op[q][0] || lane_got_a[k][lane_write_row[k]]) &&
            (!queue_op[q][1] || lane_got_b[k][lane_write_row[k]])) begin
          request_valid[k] = 1'b1;
          request_write[k] = 1'b1;
          request_kind[k] = KIND_A;
          request_slot[k] = queue_dst[q];
          request_row[k] = 4'(lane_write_row[k]);
        end else if (lane_read_step[k] < 16 * nreads) begin
          request_valid[k] = 1'b1;
          request_write[k] = 1'b0;
          request_row[k] = 4'(lane_read_step[k] / nreads);
          if ((nreads == 2 && lane_read_step[k] % 2 == 1) || !queue_op[q][0]) begin
            request_kind[k] = KIND_B;
            request_slot[k] = queue_src_b[q];
          end else begin
            request_kind[k] = KIND_A;
            request_slot[k] = queue_src_a[q];
          end
        end
      end
      eng_row_valid[k] <= request_valid[k];
      eng_row_write[k] <= request_write[k];
      eng_row_slot[5*k +: 5] <= request_slot[k];
      eng_row_index[4*k +: 4] <= request_row[k];
      request_data[k] = request_stale[k] ? {4{32'hDEAD_0000 | 32'(now)}} :
                        request_valid[k] && request_write[k] ? result(k, lane_position[k], int'(request_row[k])) :
                                                               128'd0;
      eng_wdata[128*k +: 128] <= request_data[k];
    end
    if (first_read && first_read_lane[0] && first_read_lane[1] && first_read_lane[2] && first_read_lane[3])
      first_read = 1'b0;

    // the first read after a reset, once all four lanes have their data
    if (!first_read && !first_read_done && first_read_lane[0] && check_got[0][first_read_at] &&
        check_got[1][first_read_at] && check_got[2][first_read_at] && check_got[3][first_read_at]) begin
      for (int k = 0; k < 4; k++)
        first_row[128*k +: 128] = check_data[k][first_read_at];
      if (signature(first_row) != tile_expect[first_read_at][31:0])
        fail($sformatf("first lane read after reset, slot %0d row %0d: signature %08x, model %08x",
                       first_read_at[8:4], first_read_at[3:0], signature(first_row),
                       tile_expect[first_read_at][31:0]));
      first_read_done = 1'b1;
    end

    // completion of the oldest operation once every lane has moved past it
    if (eng_active && !inject && count > 0 && lane_position[0] > 0 && lane_position[1] > 0 &&
        lane_position[2] > 0 && lane_position[3] > 0 && !verify_pending[0] && !verify_pending[1] &&
        !verify_pending[2] && !verify_pending[3]) begin
      if (done_delay > 0)
        done_delay--;
      else begin
        eng_done_valid <= 1'b1;
        eng_done_id <= queue_id[head];
        tag_done[queue_op[head][15:8]] = now;
        if (queue_op[head][15:14] == 2'b11) begin
          chain_last = now;
          chain_busy_at_last = chain_busy;
          chain_accesses_at_last = accesses;
        end
        if ($test$plusargs("trace"))
          $display("trace %0d done id %0d", now, queue_id[head]);
        held_id[queue_id[head]] = 1'b0;
        head = (head + 1) % 8;
        count--;
        held--;
        completed++;
        for (int k = 0; k < 4; k++)
          lane_position[k]--;
        done_delay = lane_random ? int'(next_random(random_state) % 3) : 0;
      end
    end
  endtask

  // The DUT is watched only once the first reset has acted, because a four-state or randomized
  // start leaves its outputs unknown until then. The slices take the reset one edge after the top,
  // so their outputs are known only from the fourth edge with rst_n low.
  always @(posedge clk) begin
    if (in_reset && reset_edges < 4)
      reset_edges++;
    if (reset_edges >= 4)
      cycle();
  end

endmodule
