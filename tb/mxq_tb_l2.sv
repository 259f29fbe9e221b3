`timescale 1ns/1ps
// L2 model: answers 16 to 32 cycles after each request, keeps per-line order, returns credits
module mxq_tb_l2
  import mxq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         in_reset,
  input  logic         l2_active,
  input  logic         l2_req_valid,
  input  logic         l2_req_write,
  input  logic [47:6]  l2_req_addr,
  input  logic [10:0]  l2_req_id,
  input  logic [511:0] l2_req_wdata,
  output logic         l2_req_credit,
  output logic         l2_rsp_valid,
  output logic         l2_rsp_write,
  output logic [10:0]  l2_rsp_id,
  output logic         l2_rsp_error,
  output logic [511:0] l2_rsp_rdata,
  input  logic [7:0]   eng_row_ready,
  input  logic [3:0]   cq_sync_done,
  input  logic         hold,
  input  logic         quick_arm,
  input  logic         dup_arm,
  input  logic         touch_clear,
  input  logic         inject,
  input  logic [11:0]  inject_arg,
  input  logic         late_arm,
  input  logic [23:0]  late_arg
);

  localparam int PENDING = 64;

  // image
  logic [79:0]  image [0:1023];
  logic [511:0] memory [0:1023];
  logic         written [0:1023];
  logic         touched [0:1023];
  int           first_read [0:1023];
  int           last_write [0:1023];
  int           last_time [0:1023];
  int           slot_read_request [0:31];
  int           slot_last_answer [0:31];

  // requests waiting for their answer
  logic         pending_valid [0:PENDING-1];
  int           pending_time [0:PENDING-1];
  logic [10:0]  pending_id [0:PENDING-1];
  logic         pending_write [0:PENDING-1];
  logic         pending_error [0:PENDING-1];
  logic         pending_stale [0:PENDING-1];
  logic [3:0]   pending_owner [0:PENDING-1];
  logic [511:0] pending_data [0:PENDING-1];

  logic [31:0] random_state;
  int now;
  int reset_edges;
  int errors;
  int outstanding;
  int stale_count;
  int mxq_credits;
  int read_beats;
  int transposed_beats;
  int write_requests;
  int requests;
  int owned_reads [0:3];
  int owned_acks [0:3];
  logic [35:0] sync_expect [0:4*SYNC_ENTRIES-1];
  int sync_index [0:3];
  logic [10:0] last_special_id;
  logic quick;
  logic duplicate_armed;
  logic duplicate_pending;
  logic [10:0] duplicate_id;
  logic [511:0] duplicate_data;
  logic inject_pending;
  logic [11:0] inject_value;
  logic fill_check1_valid;
  logic fill_check1_bank;
  logic fill_check2_valid;
  logic fill_check2_bank;
  logic trace;

  // answers to requests from before a reset, held until l2_active has been high for late_delay
  // cycles and then sent one per late_gap cycles
  logic late;
  int late_delay;
  int late_gap;
  int active_cycles;
  int since_stale;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR l2 cycle %0d: %s", now, message);
  endtask

  task automatic load(input string folder, input logic [31:0] seed);
    for (int i = 0; i < 1024; i++) begin
      image[i] = '0;
      memory[i] = '0;
      written[i] = 1'b0;
      touched[i] = 1'b0;
      first_read[i] = 0;
      last_write[i] = 0;
      last_time[i] = 0;
    end
    $readmemh({folder, "/l2.hex"}, image);
    for (int i = 0; i < 4 * SYNC_ENTRIES; i++)
      sync_expect[i] = '0;
    $readmemh({folder, "/sync.hex"}, sync_expect);
    trace = $test$plusargs("trace");
    random_state = seed ^ 32'h5bd1e995;
    if (random_state == 0)
      random_state = 1;
  endtask

  function automatic int count_owned_reads(input int core);
    return owned_reads[core];
  endfunction

  // every line the scenario checks must hold the model's final data
  task automatic check_final(output int checked, output int mismatches);
    logic [511:0] data;
    checked = 0;
    mismatches = 0;
    for (int i = 0; i < 1024; i++) begin
      if ((image[i][79:64] & 16'(LINE_VALID | LINE_CHECK)) == 16'(LINE_VALID | LINE_CHECK)) begin
        data = written[i] ? memory[i] : line_data({image[i][63:32], 10'(i)});
        checked++;
        if (signature(data) != image[i][31:0]) begin
          mismatches++;
          if (mismatches <= 8)
            $display("ERROR l2 final line %03x: signature %08x, model %08x", i, signature(data), image[i][31:0]);
        end
      end
    end
  endtask

  task automatic clear_owned();
    for (int c = 0; c < 4; c++) begin
      owned_reads[c] = 0;
      owned_acks[c] = 0;
    end
  endtask

  initial begin
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_write = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_error = 1'b0;
    l2_rsp_rdata = '0;
    now = 0;
    reset_edges = 0;
    errors = 0;
    outstanding = 0;
    stale_count = 0;
    mxq_credits = 0;
    read_beats = 0;
    transposed_beats = 0;
    write_requests = 0;
    requests = 0;
    last_special_id = '0;
    quick = 1'b0;
    duplicate_armed = 1'b0;
    duplicate_pending = 1'b0;
    duplicate_id = '0;
    duplicate_data = '0;
    inject_pending = 1'b0;
    inject_value = '0;
    fill_check1_valid = 1'b0;
    fill_check1_bank = 1'b0;
    fill_check2_valid = 1'b0;
    fill_check2_bank = 1'b0;
    trace = 1'b0;
    late = 1'b0;
    late_delay = 0;
    late_gap = 0;
    active_cycles = 0;
    since_stale = 0;
    for (int s = 0; s < 32; s++) begin
      slot_read_request[s] = 0;
      slot_last_answer[s] = 0;
    end
    random_state = 32'h1;
    clear_owned();
    for (int c = 0; c < 4; c++)
      sync_index[c] = 0;
    for (int p = 0; p < PENDING; p++) begin
      pending_valid[p] = 1'b0;
      pending_time[p] = 0;
      pending_id[p] = '0;
      pending_write[p] = 1'b0;
      pending_error[p] = 1'b0;
      pending_stale[p] = 1'b0;
      pending_owner[p] = '0;
      pending_data[p] = '0;
    end
  end

  task automatic cycle();
    int index;
    int latency;
    int when;
    int free;
    int pick;
    logic [15:0] flags;
    logic [511:0] data;
    logic sent_read;
    logic sent_stale;
    int owner;

    now++;

    // a fill at the pins in cycle t takes its bank from the lanes in cycle t+1
    if (fill_check2_valid && !in_reset) begin
      for (int k = 0; k < 4; k++)
        if (eng_row_ready[2*k + int'(fill_check2_bank)])
          fail($sformatf("lane %0d ready for bank %0d in the cycle after a row-major fill", k, fill_check2_bank));
    end
    fill_check2_valid = fill_check1_valid;
    fill_check2_bank = fill_check1_bank;
    fill_check1_valid = 1'b0;

    // a TSYNC completes only after every answer to its core's earlier requests
    if (in_reset)
      clear_owned();
    for (int c = 0; c < 4; c++) begin
      if (cq_sync_done[c] && !in_reset) begin
        if (sync_index[c] >= SYNC_ENTRIES || !sync_expect[c*SYNC_ENTRIES + sync_index[c]][32])
          fail($sformatf("core %0d: TSYNC completion the model does not have", c));
        else if (owned_reads[c] != int'(sync_expect[c*SYNC_ENTRIES + sync_index[c]][31:16]) ||
                 owned_acks[c] != int'(sync_expect[c*SYNC_ENTRIES + sync_index[c]][15:0]))
          fail($sformatf("core %0d TSYNC %0d done after %0d reads and %0d write acks of its own lines, model %0d and %0d",
                         c, sync_index[c], owned_reads[c], owned_acks[c],
                         sync_expect[c*SYNC_ENTRIES + sync_index[c]][31:16],
                         sync_expect[c*SYNC_ENTRIES + sync_index[c]][15:0]));
        sync_index[c]++;
      end
    end

    if (touch_clear)
      for (int i = 0; i < 1024; i++) begin
        touched[i] = 1'b0;
        first_read[i] = 0;
        last_write[i] = 0;
      end
    if (quick_arm)
      quick = 1'b1;
    if (dup_arm)
      duplicate_armed = 1'b1;
    if (inject) begin
      inject_pending = 1'b1;
      inject_value = inject_arg;
    end
    if (late_arm) begin
      late = 1'b1;
      late_delay = int'(late_arg[11:0]);
      late_gap = int'(late_arg[23:12]);
    end
    active_cycles = l2_active ? active_cycles + 1 : 0;
    since_stale++;

    // the partner clears its credits and ids while l2_active is low
    if (!l2_active) begin
      mxq_credits = 0;
      for (int p = 0; p < PENDING; p++)
        if (pending_valid[p] && !pending_stale[p]) begin
          pending_stale[p] = 1'b1;
          stale_count++;
          outstanding--;
        end
    end

    // request
    if (l2_req_valid) begin
      requests++;
      if (trace)
        $display("trace %0d request %s id %03x line %03x credits %0d outstanding %0d", now - 1,
                 l2_req_write ? "write" : "read", l2_req_id, l2_req_addr[15:6], mxq_credits, outstanding);
      if (!l2_active)
        fail("request while l2_active is low");
      if (mxq_credits == 0)
        fail($sformatf("request id %03x without a credit", l2_req_id));
      else
        mxq_credits--;
      index = int'(l2_req_addr[15:6]);
      flags = image[index][79:64];
      touched[index] = 1'b1;
      if (!flags[0] || image[index][63:32] != l2_req_addr[47:16])
        fail($sformatf("request to line %011x outside the scenario's image", l2_req_addr));
      if (l2_req_write)
        last_write[index] = now;
      else if (first_read[index] == 0)
        first_read[index] = now;
      if (l2_req_write) begin
        write_requests++;
        if (!l2_req_id[10] || l2_req_id[9:5] != 0)
          fail($sformatf("write request with id %03x", l2_req_id));
        if (!flags[1]) begin
          memory[index] = l2_req_wdata;
          written[index] = 1'b1;
        end
        data = '0;
      end else begin
        if (l2_req_id[10])
          fail($sformatf("read request with id %03x", l2_req_id));
        if (l2_req_id[3:0] == 0)
          slot_read_request[l2_req_id[8:4]] = now;
        data = written[index] ? memory[index] : line_data(l2_req_addr);
      end
      for (int p = 0; p < PENDING; p++)
        if (pending_valid[p] && !pending_stale[p] && pending_write[p] == l2_req_write && pending_id[p] == l2_req_id)
          fail($sformatf("id %03x reused while outstanding", l2_req_id));
      latency = 16 + int'(next_random(random_state) % 17);
      if (flags[3])
        latency = 32;
      if (flags[4])
        latency = 16;
      if (flags[6])
        latency = 20;
      if (quick) begin
        latency = 1;
        quick = 1'b0;
      end
      when = now - 1 + latency;
      if (when <= last_time[index])
        when = last_time[index] + 1;
      last_time[index] = when;
      free = -1;
      for (int p = PENDING - 1; p >= 0; p--)
        if (!pending_valid[p])
          free = p;
      if (free < 0)
        fail("pending table full");
      else begin
        pending_valid[free] = 1'b1;
        pending_time[free] = when;
        pending_id[free] = l2_req_id;
        pending_write[free] = l2_req_write;
        pending_error[free] = l2_req_write ? flags[1] : flags[2];
        pending_stale[free] = 1'b0;
        pending_owner[free] = flags[11:8];
        pending_data[free] = data;
        outstanding++;
      end
    end

    // response: the oldest due answer, else an injected one
    pick = -1;
    if (!hold) begin
      for (int p = 0; p < PENDING; p++)
        if (pending_valid[p] && pending_time[p] <= now && (pick < 0 || pending_time[p] < pending_time[pick]) &&
            !(late && pending_stale[p] && (!l2_active || active_cycles < late_delay || since_stale < late_gap)))
          pick = p;
    end
    sent_read = 1'b0;
    sent_stale = 1'b0;
    if (pick >= 0) begin
      l2_rsp_valid <= 1'b1;
      l2_rsp_write <= pending_write[pick];
      l2_rsp_id <= pending_id[pick];
      l2_rsp_error <= pending_error[pick];
      l2_rsp_rdata <= pending_data[pick];
      pending_valid[pick] = 1'b0;
      if (pending_error[pick])
        last_special_id = pending_id[pick];
      if (pending_stale[pick]) begin
        stale_count--;
        since_stale = 0;
        sent_stale = 1'b1;
        if (trace)
          $display("trace %0d stale answer id %03x, l2_active %0d", now, pending_id[pick], l2_active);
      end else begin
        outstanding--;
        owner = int'(pending_owner[pick]);
        if (!pending_write[pick]) begin
          read_beats++;
          slot_last_answer[pending_id[pick][8:4]] = now;
          if (pending_id[pick][9])
            transposed_beats++;
          else begin
            fill_check1_valid = 1'b1;
            fill_check1_bank = pending_id[pick][4];
          end
          if (owner != 0)
            owned_reads[owner-1]++;
          sent_read = 1'b1;
        end else if (owner != 0)
          owned_acks[owner-1]++;
      end
      if (sent_read && duplicate_armed) begin
        duplicate_armed = 1'b0;
        duplicate_pending = 1'b1;
        duplicate_id = pending_id[pick];
        duplicate_data = pending_data[pick];
        last_special_id = pending_id[pick];
      end
    end else if (duplicate_pending) begin
      l2_rsp_valid <= 1'b1;
      l2_rsp_write <= 1'b0;
      l2_rsp_id <= duplicate_id;
      l2_rsp_error <= 1'b0;
      l2_rsp_rdata <= duplicate_data;
      duplicate_pending = 1'b0;
    end else if (inject_pending) begin
      l2_rsp_valid <= 1'b1;
      l2_rsp_write <= inject_value[11];
      l2_rsp_id <= inject_value[10:0];
      l2_rsp_error <= 1'b0;
      l2_rsp_rdata <= '0;
      last_special_id = inject_value[10:0];
      inject_pending = 1'b0;
    end else begin
      l2_rsp_valid <= 1'b0;
      l2_rsp_write <= 1'b0;
      l2_rsp_id <= '0;
      l2_rsp_error <= 1'b0;
    end

    // Credits: only while active, not held, and with no answer to a request from before a reset
    // outstanding. The last such answer and the first credit never share a cycle at the pins.
    if (l2_active && !in_reset && !hold && stale_count == 0 && !sent_stale && mxq_credits + outstanding < 32) begin
      l2_req_credit <= 1'b1;
      mxq_credits++;
    end else
      l2_req_credit <= 1'b0;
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
