// Load-store sequencer. A read walker sends the 16 L2 reads of a TLOAD while a bank walker does the
// 16 rows of a TSTORE (bank reads and L2 writes) or a TZERO. Read beats are placed from the pins,
// row-major ones into their bank and transposed ones into a stage that is drained once all 16 are
// in. Every bank operation is decided three edges ahead of its macro edge, fills first, and the bank
// walker learns one edge later whether its row was taken, so its state never waits on the pins.
module mxq_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,
  input  logic             scan_en,

  // load queue heads
  input  logic [3:0]       load_valid,
  input  logic [3:0]       load_ready,
  input  logic [3:0]       load_zero,
  input  logic [3:0]       load_transpose,
  input  logic [3:0][4:0]  load_slot,
  input  logic [3:0][41:0] load_base,
  input  logic [3:0][25:0] load_stride,
  input  logic [3:0][1:0]  load_entry,
  output logic [3:0]       load_pop,
  output logic             load_sent,
  output logic [1:0]       load_sent_core,
  output logic [1:0]       load_sent_entry,

  // store queue heads
  input  logic [3:0]       store_valid,
  input  logic [3:0]       store_ready,
  input  logic [3:0]       store_transpose,
  input  logic [3:0][4:0]  store_slot,
  input  logic [3:0][41:0] store_base,
  input  logic [3:0][25:0] store_stride,
  output logic [3:0]       store_next,
  output logic [3:0]       store_pop,
  output logic [3:0]       store_done,

  input  logic [31:0]      writer,

  // scoreboard
  output logic             row_write_valid,
  output logic [4:0]       row_write_slot,
  output logic [3:0]       row_write_row,
  output logic             store_release_valid,
  output logic [4:0]       store_release_slot,

  // L2
  input  logic             l2_active,
  input  logic             credit_pulse,
  input  logic             rsp_valid,
  input  logic             rsp_write,
  input  logic [10:0]      rsp_id,
  input  logic             rsp_error,
  output logic             read_valid,
  output logic [41:0]      read_addr,
  output logic [10:0]      read_id,
  output logic             write_valid,
  output logic [41:0]      write_addr,
  output logic [10:0]      write_id,
  output logic             next_write_transpose,
  output logic [1:0]       next_write_slice,

  // slices
  output logic [3:0][2:0]  acc_bank_op,
  output logic [3:0]       acc_bank,
  output logic [3:0][7:0]  acc_addr,
  output logic [3:0]       acc_bank_stage,
  output logic [3:0][1:0]  acc_stage_op,
  output logic [3:0]       acc_stage,
  output logic [3:0][1:0]  acc_column,
  output logic [7:0]       eng_row_ready,

  // status, events and errors
  output logic [3:0]       core_busy,
  output logic [5:0]       credits,
  output logic [5:0]       outstanding,
  output logic             ev_l2_read,
  output logic             ev_l2_write,
  output logic             err_l2,
  output logic             err_unexpected,
  output logic [1:0]       err_core,
  output logic [10:0]      err_id
);

  localparam logic [2:0] BANK_NONE       = 3'd0;
  localparam logic [2:0] BANK_FILL       = 3'd1;
  localparam logic [2:0] BANK_ZERO       = 3'd2;
  localparam logic [2:0] BANK_DRAIN      = 3'd3;
  localparam logic [2:0] BANK_READ       = 3'd4;
  localparam logic [2:0] BANK_READ_STAGE = 3'd5;
  localparam logic [1:0] STAGE_NONE      = 2'd0;
  localparam logic [1:0] STAGE_LOAD      = 2'd1;
  localparam logic [1:0] STAGE_PUT       = 2'd2;

  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_WAIT = 2'd1;
  localparam logic [1:0] PHASE_PUT  = 2'd2;

  function automatic logic [3:0] round_robin4(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [3:0] ahead;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++)
        ahead[k] = 2'(k - int'(last) - 1) < 2'(c - int'(last) - 1);
      grant[c] = request[c] & ~|(request & ahead);
    end
    return grant;
  endfunction

  function automatic logic [7:0] round_robin8(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] grant;
    logic [7:0] ahead;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 8; k++)
        ahead[k] = 3'(k - int'(last) - 1) < 3'(c - int'(last) - 1);
      grant[c] = request[c] & ~|(request & ahead);
    end
    return grant;
  endfunction

  // response at the pins
  // Every row-major read beat takes its bank in its own cycle, expected or not, so that the path
  // from l2_rsp_id to eng_row_ready stays a few gates long.
  logic read_response;
  logic fill_now;
  logic stage_now;

  assign read_response = l2_active & rsp_valid & ~rsp_write;
  assign fill_now      = read_response & (rsp_id[10:9] == 2'b00);
  assign stage_now     = read_response & (rsp_id[10:9] == 2'b01);

  // load tracker
  // A read beat is matched at the pins, but the row it answers is cleared from the waiting bits one
  // edge later. Until then the registered match masks the row, so a second beat for it is unexpected.
  logic [3:0]       track_valid_q;
  logic [3:0]       track_transpose_q;
  logic [3:0][4:0]  track_slot_q;
  logic [3:0][1:0]  track_core_q;
  logic [3:0]       track_stage_q;
  logic [3:0][15:0] track_waiting_q;
  logic [3:0][15:0] track_waiting;
  logic [3:0][15:0] track_answered;
  logic [3:0]       track_hit_q;
  logic [3:0]       track_sent_q;
  logic [3:0]       track_draining_q;
  logic [3:0]       track_match;
  logic [3:0]       track_complete;
  logic             read_expected;
  logic [1:0]       match_core;
  logic             match_stage;
  logic             response_read_hit_q;
  logic [10:0]      response_id_q;

  for (genvar e = 0; e < 4; e++) begin : g_match
    assign track_answered[e] = response_read_hit_q && track_hit_q[e] ? 16'd1 << response_id_q[3:0] : 16'd0;
    assign track_waiting[e]  = track_waiting_q[e] & ~track_answered[e];
    assign track_match[e]    = track_valid_q[e]
                             && track_transpose_q[e] == rsp_id[9]
                             && track_slot_q[e] == rsp_id[8:4]
                             && track_waiting[e][rsp_id[3:0]];
    assign track_complete[e] = track_valid_q[e] && track_sent_q[e] && track_waiting[e] == 16'd0;
  end

  always_comb begin
    match_core  = '0;
    match_stage = 1'b0;
    for (int e = 0; e < 4; e++) begin
      match_core  = match_core | (track_match[e] ? track_core_q[e] : 2'd0);
      match_stage = match_stage | (track_match[e] & track_stage_q[e]);
    end
  end

  assign read_expected = read_response & ~rsp_id[10] & (|track_match);

  // free tracker entry and stage
  // A stage whose drain or last column put was taken in the last cycle counts as free already.
  logic [1:0] free_track;
  logic       track_available;
  logic [1:0] stage_busy_q;
  logic [1:0] stage_leaving;
  logic [1:0] stage_busy;
  logic       read_free_stage;
  logic       bank_free_stage;
  logic       stage_available;

  always_comb begin
    free_track = '0;
    for (int e = 3; e >= 0; e--) begin
      if (!track_valid_q[e])
        free_track = 2'(e);
    end
  end

  assign track_available = track_valid_q != 4'hf;
  assign stage_busy      = stage_busy_q & ~stage_leaving;
  assign read_free_stage = stage_busy[0];
  assign bank_free_stage = ~stage_busy[1];
  assign stage_available = stage_busy != 2'b11;

  // write pipeline, one stage per edge until the slices return the store beat
  logic [3:0]       write_stage_valid_q;
  logic [3:0][41:0] write_stage_addr_q;
  logic [3:0][4:0]  write_stage_tag_q;
  logic [3:0][1:0]  write_stage_core_q;
  logic [3:0]       write_stage_last_q;
  logic [2:0]       write_stage_transpose_q;
  logic [2:0][1:0]  write_stage_slice_q;
  logic             write_pending;

  // A write taken in the last cycle is in stage 0 and has not yet been charged its credit and tag.
  assign write_pending = write_stage_valid_q[0];

  // credits
  // The last credit goes to a read while the read walker is busy, so a write then needs two, unless
  // an aged walker instruction holds every read. The check uses registers alone to keep the bank
  // walker's request short.
  logic [5:0] credits_q;
  logic       credit_ok;
  logic       write_credit;
  logic       read_q;
  logic       read_transpose_q;
  logic       read_issue;
  logic       hold_reads_q;
  logic       hold_all_q;

  assign credit_ok    = credits_q > 6'(write_pending);
  assign write_credit = (credits_q > (write_pending ? 6'd2 : 6'd1)) | (credit_ok & (~read_q | hold_all_q));
  assign read_issue   = read_q & ~write_stage_valid_q[3] & credit_ok & ~(hold_reads_q & (~read_transpose_q | hold_all_q));

  // write tags
  // Two tags are offered a cycle ahead, one for a write that is not taken in this cycle and one
  // that is free even if it is.
  logic [31:0]      tag_valid_q;
  logic [31:0][1:0] tag_core_q;
  logic [4:0]       tag_first_q;
  logic             tag_first_valid_q;
  logic [4:0]       tag_second_q;
  logic             tag_second_valid_q;
  logic [4:0]       tag_offer;
  logic             tag_offer_valid;

  assign tag_offer       = write_pending ? tag_second_q : tag_first_q;
  assign tag_offer_valid = write_pending ? tag_second_valid_q : tag_first_valid_q;

  // read walker
  logic [1:0]  read_core_q;
  logic [1:0]  read_entry_q;
  logic [4:0]  read_slot_q;
  logic [1:0]  read_track_q;
  logic [3:0]  read_row_q;
  logic [41:0] read_addr_q;
  logic [25:0] read_stride_q;

  // bank walker
  // The registers hold the row that was offered in the last cycle, and walker_taken_q or
  // put_taken_q says whether the bank or stage slot took it. The row offered now is derived from
  // them, so the pins only reach the choice of the cycle and the registers behind it.
  logic        bank_q;
  logic        bank_zero_q;
  logic        bank_transpose_q;
  logic [1:0]  bank_core_q;
  logic [4:0]  bank_slot_q;
  logic        bank_stage_q;
  logic [3:0]  bank_row_q;
  logic [41:0] bank_addr_q;
  logic [25:0] bank_stride_q;
  logic [1:0]  bank_phase_q;
  logic        walker_taken_q;
  logic        put_taken_q;
  logic [7:0]  takeover_q;
  logic        takeover_valid_q;
  logic        takeover_transpose_q;
  logic        takeover_stage_q;
  logic        bank_final_q;

  logic        bank_advance;
  logic        bank_done;
  logic        bank_open;
  logic        bank_commit;
  logic [2:0]  takeover_index;
  logic        takeover_zero;
  logic [1:0]  takeover_core;
  logic [4:0]  takeover_slot;
  logic [41:0] takeover_base;
  logic [25:0] takeover_stride;
  logic        bank_busy;
  logic        bank_zero;
  logic        bank_transpose;
  logic [1:0]  bank_core;
  logic [4:0]  bank_slot;
  logic        bank_stage;
  logic [3:0]  bank_row;
  logic [41:0] bank_addr;
  logic [1:0]  bank_phase;
  logic        bank_final;

  // The instruction to take over is selected by the one-hot takeover_q, so no encoder stands
  // between it and the row offered in the take-over cycle.
  always_comb begin
    takeover_index  = '0;
    takeover_slot   = '0;
    takeover_base   = '0;
    takeover_stride = '0;
    for (int c = 0; c < 4; c++) begin
      if (takeover_q[2*c])
        takeover_index = 3'(2*c);
      if (takeover_q[2*c+1])
        takeover_index = 3'(2*c+1);
      takeover_slot   = takeover_slot | ({5{takeover_q[2*c]}} & load_slot[c]) | ({5{takeover_q[2*c+1]}} & store_slot[c]);
      takeover_base   = takeover_base | ({42{takeover_q[2*c+1]}} & store_base[c]);
      takeover_stride = takeover_stride | ({26{takeover_q[2*c+1]}} & store_stride[c]);
    end
  end

  assign takeover_zero = |(takeover_q & 8'b0101_0101);
  assign takeover_core = {|takeover_q[7:4], |{takeover_q[7:6], takeover_q[3:2]}};

  // take-over
  // A take-over planned in the last cycle happens now if that cycle's row was the last one and was
  // taken, or if the walker was idle.
  assign bank_advance = walker_taken_q | put_taken_q;
  assign bank_done    = bank_final_q & bank_advance;
  assign bank_open    = bank_done | ~bank_q;
  assign bank_commit  = takeover_valid_q & bank_open;

  // row offered in this cycle
  always_comb begin
    bank_busy = bank_commit | (bank_q & ~bank_done);
    if (bank_commit) begin
      bank_zero      = takeover_zero;
      bank_transpose = takeover_transpose_q;
      bank_core      = takeover_core;
      bank_slot      = takeover_slot;
      bank_stage     = bank_free_stage;
      bank_row       = 4'd0;
      bank_addr      = takeover_base;
      bank_phase     = PHASE_READ;
    end else begin
      bank_zero      = bank_zero_q;
      bank_transpose = bank_transpose_q;
      bank_core      = bank_core_q;
      bank_slot      = bank_slot_q;
      bank_stage     = bank_stage_q;
      bank_row       = bank_row_q + 4'(bank_advance);
      bank_addr      = write_pending ? bank_addr_q + 42'(signed'(bank_stride_q)) : bank_addr_q;
      if (bank_q && walker_taken_q && bank_row_q == 4'd15 && bank_transpose_q && bank_phase_q == PHASE_READ)
        bank_phase = PHASE_WAIT;
      else if (bank_phase_q == PHASE_WAIT)
        bank_phase = PHASE_PUT;
      else
        bank_phase = bank_phase_q;
    end
  end

  // The last row of the instruction is offered (the read phase of a transposed store excepted).
  assign bank_final = bank_busy & bank_row == 4'd15 & (bank_zero | ~bank_transpose | bank_phase == PHASE_PUT);

  // drain of a full stage, held and derived like the bank walker
  logic        drain_q;
  logic        drain_taken_q;
  logic [1:0]  drain_track_q;
  logic [4:0]  drain_slot_q;
  logic [1:0]  drain_core_q;
  logic        drain_stage_q;
  logic [3:0]  drain_row_q;
  logic        drain_done;
  logic        drain_busy;
  logic        drain_start;
  logic [3:0]  drain_row;

  assign drain_done = drain_q & drain_taken_q & drain_row_q == 4'd15;
  assign drain_busy = drain_q & ~drain_done;
  assign drain_row  = drain_row_q + 4'(drain_taken_q);

  // requests of the bank walker
  logic bank_want;
  logic put_want;
  logic write_ok;

  assign write_ok  = write_credit & tag_offer_valid;
  assign bank_want = bank_busy & (bank_zero
                   | (~bank_transpose & write_ok)
                   | (bank_transpose & bank_phase == PHASE_READ));
  assign put_want  = bank_busy & bank_transpose & bank_phase == PHASE_PUT & write_ok;

  // bank candidate, taken when no fill is at the pins
  logic       candidate;
  logic [2:0] candidate_op;
  logic [4:0] candidate_slot;
  logic [3:0] candidate_row;
  logic       candidate_stage;
  logic       bank_take;
  logic       drain_take;
  logic       walker_take;
  logic       put_take;
  logic       write_take;

  // aging
  // A drain or a bank walker instruction counts the cycles in which it asked for the bank and did
  // not get it. Once it has waited 32 it holds back new row-major reads until it has taken its last
  // row, so only the fills already requested still pass it. An aged walker instruction holds
  // transposed reads as well, so that at most the two stages already requested drain before it,
  // and lets its writes have the last credit. The counts are taken from the registered takes, to
  // keep them off the response pins. A row that sends a write also counts the cycles in which the
  // read walker kept the last credit, but not those with no credit or tag at all, which only the
  // L2 can end.
  logic       drain_offered_q;
  logic       bank_offered_q;
  logic [5:0] drain_age_q;
  logic [5:0] bank_age_q;
  logic       bank_writes;
  logic       bank_offered;
  logic       drain_aged;
  logic       bank_aged;

  assign bank_writes  = ~bank_zero & (~bank_transpose | bank_phase == PHASE_PUT);
  assign bank_offered = bank_busy & (bank_writes ? credit_ok & tag_offer_valid
                                                 : bank_zero | bank_phase == PHASE_READ);
  assign drain_aged   = drain_busy & drain_age_q[5];
  assign bank_aged    = bank_busy & ~bank_commit & bank_age_q[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_offered_q <= 1'b0;
      bank_offered_q  <= 1'b0;
      drain_age_q     <= '0;
      bank_age_q      <= '0;
      hold_reads_q    <= 1'b0;
      hold_all_q      <= 1'b0;
    end else begin
      drain_offered_q <= drain_busy;
      bank_offered_q  <= bank_offered;
      if (drain_start)
        drain_age_q <= '0;
      else if (drain_offered_q && !drain_taken_q && !drain_age_q[5])
        drain_age_q <= drain_age_q + 6'd1;
      if (bank_commit)
        bank_age_q <= '0;
      else if (bank_offered_q && !bank_advance && !bank_age_q[5])
        bank_age_q <= bank_age_q + 6'd1;
      hold_reads_q <= drain_aged | bank_aged;
      hold_all_q   <= bank_aged;
    end
  end

  assign candidate = drain_busy | bank_want;

  always_comb begin
    if (drain_busy)
      candidate_op = BANK_DRAIN;
    else if (bank_zero)
      candidate_op = BANK_ZERO;
    else if (bank_transpose)
      candidate_op = BANK_READ_STAGE;
    else
      candidate_op = BANK_READ;
  end

  assign candidate_slot  = drain_busy ? drain_slot_q : bank_slot;
  assign candidate_row   = drain_busy ? drain_row : bank_row;
  assign candidate_stage = drain_busy ? drain_stage_q : bank_stage;

  assign bank_take   = candidate & ~fill_now;
  assign drain_take  = drain_busy & ~fill_now;
  assign walker_take = ~drain_busy & bank_want & ~fill_now;
  assign put_take    = put_want & ~stage_now;
  assign write_take  = (walker_take & ~bank_zero & ~bank_transpose) | put_take;

  // The registers behind the pins have no reset, to keep that path one gate shorter. While the
  // logic is in reset l2_active is low and the walkers and the drain are idle, so from the second
  // edge of a reset on they hold zero.
  always_ff @(posedge clk) begin
    walker_taken_q <= walker_take;
    put_taken_q    <= put_take;
    drain_taken_q  <= drain_take;
  end

  // next instructions
  // Each walker's next instruction is chosen a cycle ahead from registered state and held, so it
  // takes over in the cycle after the last row of the one before with no idle cycle. A held choice
  // stays good because only a take-over pops a queue head or takes a tracker entry, except for a
  // stage, which is checked again when the take-over is planned.
  logic [3:0] read_request;
  logic [7:0] bank_request;
  logic [3:0] read_next_q;
  logic [7:0] bank_next_q;
  logic [3:0] read_choice;
  logic [7:0] bank_choice;
  logic       read_next_transpose_q;
  logic       bank_next_transpose_q;
  logic [1:0] read_last_q;
  logic [2:0] bank_last_q;
  logic [1:0] read_pick;
  logic       read_finishing;
  logic       read_commit;
  logic       bank_plan;

  for (genvar c = 0; c < 4; c++) begin : g_request
    assign read_request[c]     = load_valid[c] & load_ready[c] & ~load_zero[c] & track_available
                               & (~load_transpose[c] | stage_available);
    assign bank_request[2*c]   = load_valid[c] & load_ready[c] & load_zero[c];
    assign bank_request[2*c+1] = store_valid[c] & store_ready[c] & ~writer[store_slot[c]]
                               & (~store_transpose[c] | stage_available);
  end

  always_comb begin
    read_pick = '0;
    for (int c = 0; c < 4; c++) begin
      if (read_next_q[c])
        read_pick = 2'(c);
    end
  end

  // A transposed take-over of the bank walker has its stage kept free for it: the plan waits if
  // the read walker takes the last free one, and the read walker waits in the cycle after the plan.
  logic read_takes_stage;
  logic stage_clash;

  assign read_finishing   = read_issue & read_row_q == 4'd15;
  assign read_commit      = (|read_next_q) & (~read_q | read_finishing)
                          & (~read_next_transpose_q | (stage_available & ~takeover_stage_q));
  assign read_takes_stage = read_commit & read_next_transpose_q;
  assign stage_clash      = bank_next_transpose_q & (~stage_available | (read_takes_stage & stage_busy != 2'b00));
  assign bank_plan        = (|bank_next_q) & (~bank_busy | bank_final) & ~stage_clash;

  // The choice's transposition is held with it, to keep the stage check short.
  assign read_choice = round_robin4(read_request, read_last_q);
  assign bank_choice = round_robin8(bank_request, bank_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next_q      <= '0;
      bank_next_q      <= '0;
      takeover_q       <= '0;
      takeover_valid_q <= 1'b0;
      takeover_stage_q <= 1'b0;
    end else begin
      read_next_q      <= read_commit ? 4'd0 : read_choice;
      bank_next_q      <= bank_commit ? 8'd0 : bank_choice;
      takeover_q       <= bank_plan ? bank_next_q : 8'd0;
      takeover_valid_q <= bank_plan;
      takeover_stage_q <= bank_plan & bank_next_transpose_q;
    end
  end

  always_ff @(posedge clk) begin
    read_next_transpose_q <= |(read_choice & load_transpose);
    bank_next_transpose_q <= |(bank_choice & {store_transpose[3], 1'b0, store_transpose[2], 1'b0,
                                              store_transpose[1], 1'b0, store_transpose[0], 1'b0});
    takeover_transpose_q  <= bank_next_transpose_q;
  end

  // read walker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      read_last_q <= '0;
    end else if (read_commit) begin
      read_q      <= 1'b1;
      read_last_q <= read_pick;
    end else if (read_finishing) begin
      read_q <= 1'b0;
    end
  end

  logic read_fields_clk;

  mxq_clock_gate u_read_fields_gate (
    .clk         (clk),
    .enable      (read_commit),
    .test_enable (scan_en),
    .gated_clk   (read_fields_clk)
  );

  always_ff @(posedge read_fields_clk) begin
    read_transpose_q <= read_next_transpose_q;
    read_core_q      <= read_pick;
    read_entry_q     <= load_entry[read_pick];
    read_slot_q      <= load_slot[read_pick];
    read_track_q     <= free_track;
    read_stride_q    <= load_stride[read_pick];
  end

  always_ff @(posedge clk) begin
    if (read_commit) begin
      read_row_q  <= 4'd0;
      read_addr_q <= load_base[read_pick];
    end else if (read_issue) begin
      read_row_q  <= read_row_q + 4'd1;
      read_addr_q <= read_addr_q + 42'(signed'(read_stride_q));
    end
  end

  // bank walker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q       <= 1'b0;
      bank_final_q <= 1'b0;
      bank_phase_q <= PHASE_READ;
      bank_last_q  <= '0;
    end else begin
      bank_q       <= bank_busy;
      bank_final_q <= bank_final;
      bank_phase_q <= bank_phase;
      if (bank_commit)
        bank_last_q <= takeover_index;
    end
  end

  always_ff @(posedge clk) begin
    bank_row_q  <= bank_row;
    bank_addr_q <= bank_addr;
  end

  // Fields that only change at a take-over sit behind a clock gate.
  logic bank_fields_clk;

  mxq_clock_gate u_bank_fields_gate (
    .clk         (clk),
    .enable      (bank_commit),
    .test_enable (scan_en),
    .gated_clk   (bank_fields_clk)
  );

  always_ff @(posedge bank_fields_clk) begin
    bank_zero_q      <= bank_zero;
    bank_transpose_q <= bank_transpose;
    bank_core_q      <= bank_core;
    bank_slot_q      <= bank_slot;
    bank_stage_q     <= bank_stage;
    bank_stride_q    <= takeover_stride;
  end

  // queue heads
  // A head leaves its queue when a walker takes it. A TLOAD's entry is kept until it has sent its
  // last read, since the stores of its core are ordered against it. A TZERO's entry goes at once,
  // and a TSTORE's range is kept in flight by the dispatch until its last write.
  for (genvar c = 0; c < 4; c++) begin : g_pop
    assign load_pop[c]    = (read_commit && read_pick == 2'(c)) || (takeover_q[2*c] && bank_open);
    assign store_next[c]  = takeover_q[2*c+1];
    assign store_pop[c]   = takeover_q[2*c+1] && bank_open;
    assign store_done[c]  = write_stage_valid_q[3] && write_stage_last_q[3] && write_stage_core_q[3] == 2'(c);
  end

  assign load_sent       = read_finishing;
  assign load_sent_core  = read_core_q;
  assign load_sent_entry = read_entry_q;

  // stages
  logic stage_from_put;

  assign stage_from_put = bank_q & put_taken_q & bank_row_q == 4'd15;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    assign stage_leaving[s] = (drain_done && drain_stage_q == 1'(s)) || (stage_from_put && bank_stage_q == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_busy_q[s] <= 1'b0;
      else if ((read_takes_stage && read_free_stage == 1'(s)) || (bank_commit && takeover_transpose_q && bank_free_stage == 1'(s)))
        stage_busy_q[s] <= 1'b1;
      else if (stage_leaving[s])
        stage_busy_q[s] <= 1'b0;
    end
  end

  // tracker update
  logic [1:0] drain_start_track;
  logic       track_allocate;

  assign track_allocate = read_commit;

  always_comb begin
    drain_start_track = '0;
    for (int e = 3; e >= 0; e--) begin
      if (track_complete[e] && track_transpose_q[e] && !track_draining_q[e])
        drain_start_track = 2'(e);
    end
  end

  assign drain_start = ~drain_busy & (|(track_complete & track_transpose_q & ~track_draining_q));

  for (genvar e = 0; e < 4; e++) begin : g_track
    logic allocated;
    logic issued;

    assign allocated = track_allocate && free_track == 2'(e);
    assign issued    = read_issue && read_track_q == 2'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        track_valid_q[e]    <= 1'b0;
        track_draining_q[e] <= 1'b0;
      end else if (allocated) begin
        track_valid_q[e]    <= 1'b1;
        track_draining_q[e] <= 1'b0;
      end else if (track_complete[e] && !track_transpose_q[e]) begin
        track_valid_q[e] <= 1'b0;
      end else if (drain_start && drain_start_track == 2'(e)) begin
        track_draining_q[e] <= 1'b1;
      end else if (drain_done && drain_track_q == 2'(e)) begin
        track_valid_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      track_hit_q[e] <= track_match[e];
      if (allocated) begin
        track_transpose_q[e] <= read_next_transpose_q;
        track_slot_q[e]      <= load_slot[read_pick];
        track_core_q[e]      <= read_pick;
        track_stage_q[e]     <= read_free_stage;
        track_waiting_q[e]   <= 16'd0;
        track_sent_q[e]      <= 1'b0;
      end else begin
        track_waiting_q[e] <= track_waiting[e] | (issued ? 16'd1 << read_row_q : 16'd0);
        if (issued && read_row_q == 4'd15)
          track_sent_q[e] <= 1'b1;
      end
    end
  end

  // drain
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_q <= 1'b0;
    else
      drain_q <= drain_start | drain_busy;
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_track_q <= drain_start_track;
      drain_slot_q  <= track_slot_q[drain_start_track];
      drain_core_q  <= track_core_q[drain_start_track];
      drain_stage_q <= track_stage_q[drain_start_track];
      drain_row_q   <= 4'd0;
    end else begin
      drain_row_q <= drain_row;
    end
  end

  // slice operations
  logic fill_ok;
  logic stage_ok;

  assign fill_ok  = fill_now & (|track_match);
  assign stage_ok = stage_now & (|track_match);

  // Like the registered takes, the operations, the first row stage and the registered response
  // need no reset.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge clk) begin
      if (fill_ok)
        acc_bank_op[k] <= BANK_FILL;
      else if (bank_take)
        acc_bank_op[k] <= candidate_op;
      else
        acc_bank_op[k] <= BANK_NONE;

      if (stage_ok && rsp_id[3:2] == 2'(k))
        acc_stage_op[k] <= STAGE_LOAD;
      else if (put_take && bank_row[3:2] == 2'(k))
        acc_stage_op[k] <= STAGE_PUT;
      else
        acc_stage_op[k] <= STAGE_NONE;
    end

    always_ff @(posedge clk) begin
      acc_bank[k]       <= fill_now ? rsp_id[4] : candidate_slot[0];
      acc_addr[k]       <= fill_now ? {rsp_id[8:5], rsp_id[3:0]} : {candidate_slot[4:1], candidate_row};
      acc_bank_stage[k] <= candidate_stage;
      acc_stage[k]      <= stage_now ? match_stage : bank_stage;
      acc_column[k]     <= stage_now ? rsp_id[1:0] : bank_row[1:0];
    end
  end

  // engine lane ready
  // A bank op decided now reaches its macro three edges on, which is where an engine request made
  // in the next cycle lands, so that cycle's ready bit for the bank is dropped.
  logic [1:0] bank_used;

  assign bank_used[0] = fill_now ? ~rsp_id[4] : candidate & ~candidate_slot[0];
  assign bank_used[1] = fill_now ? rsp_id[4] : candidate & candidate_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_row_ready <= '0;
    else
      eng_row_ready <= {4{~bank_used}};
  end

  // row writes and store read completion, two edges to the macro edge
  // A store's last bank read is known from the registered take, one edge after the decision, which
  // is where the first stage of the row pipeline stands.
  logic       row1_valid_q;
  logic [4:0] row1_slot_q;
  logic [3:0] row1_row_q;
  logic [1:0] row1_core_q;
  logic [1:0] row2_core_q;
  logic       release_now;

  assign release_now = bank_q & walker_taken_q & ~bank_zero_q & bank_row_q == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_valid     <= 1'b0;
      store_release_valid <= 1'b0;
    end else begin
      row_write_valid     <= row1_valid_q;
      store_release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    row1_valid_q       <= fill_ok | drain_take | (walker_take & bank_zero);
    row1_slot_q        <= fill_now ? rsp_id[8:4] : candidate_slot;
    row1_row_q         <= fill_now ? rsp_id[3:0] : candidate_row;
    row1_core_q        <= fill_now ? match_core : (drain_busy ? drain_core_q : bank_core);
    row_write_slot     <= row1_slot_q;
    row_write_row      <= row1_row_q;
    row2_core_q        <= row1_core_q;
    store_release_slot <= bank_slot_q;
  end

  // read requests
  assign read_valid = read_issue;
  assign read_addr  = read_addr_q;
  assign read_id    = {1'b0, read_transpose_q, read_slot_q, read_row_q};

  // write pipeline
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_stage_valid_q <= '0;
    else
      write_stage_valid_q <= {write_stage_valid_q[2:0], write_take};
  end

  always_ff @(posedge clk) begin
    write_stage_addr_q[0]      <= bank_addr;
    write_stage_tag_q[0]       <= tag_offer;
    write_stage_core_q[0]      <= bank_core;
    write_stage_last_q[0]      <= bank_row == 4'd15;
    write_stage_transpose_q[0] <= bank_transpose;
    write_stage_slice_q[0]     <= bank_row[3:2];
    for (int s = 1; s < 4; s++) begin
      write_stage_addr_q[s]      <= write_stage_addr_q[s-1];
      write_stage_tag_q[s]       <= write_stage_tag_q[s-1];
      write_stage_core_q[s]      <= write_stage_core_q[s-1];
      write_stage_last_q[s]      <= write_stage_last_q[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      write_stage_transpose_q[s] <= write_stage_transpose_q[s-1];
      write_stage_slice_q[s]     <= write_stage_slice_q[s-1];
    end
  end

  assign write_valid     = write_stage_valid_q[3];
  assign write_addr      = write_stage_addr_q[3];
  assign write_id        = {6'b100000, write_stage_tag_q[3]};

  // The store merge registers its band selects from these, an edge ahead of the beat.
  assign next_write_transpose = write_stage_transpose_q[2];
  assign next_write_slice     = write_stage_slice_q[2];

  // responses, one edge after the pins
  logic        response_q;
  logic        response_write_q;
  logic        response_error_q;
  logic        write_hit;
  logic        response_hit;

  always_ff @(posedge clk) begin
    response_q          <= l2_active & rsp_valid;
    response_read_hit_q <= read_expected;
    response_write_q    <= rsp_write;
    response_id_q       <= rsp_id;
    response_error_q    <= rsp_error;
  end

  assign write_hit    = response_q & response_write_q & response_id_q[10] & (response_id_q[9:5] == 5'd0)
                      & tag_valid_q[response_id_q[4:0]];
  assign response_hit = response_read_hit_q | write_hit;

  // tag table
  // The write in stage 0 holds its tag until the table takes it at the next edge.
  logic [31:0] tag_held;
  logic [31:0] tag_free;
  logic [31:0] tag_free_after;
  logic [4:0]  tag_lowest;
  logic [4:0]  tag_lowest_after;

  assign tag_held       = tag_valid_q | (write_pending ? 32'd1 << write_stage_tag_q[0] : 32'd0);
  assign tag_free       = ~tag_held;
  assign tag_free_after = tag_free & ~(tag_offer_valid ? 32'd1 << tag_offer : 32'd0);

  always_comb begin
    tag_lowest       = '0;
    tag_lowest_after = '0;
    for (int t = 31; t >= 0; t--) begin
      if (tag_free[t])
        tag_lowest = 5'(t);
      if (tag_free_after[t])
        tag_lowest_after = 5'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_first_valid_q  <= 1'b0;
      tag_second_valid_q <= 1'b0;
    end else begin
      tag_first_valid_q  <= |tag_free;
      tag_second_valid_q <= |tag_free_after;
    end
  end

  always_ff @(posedge clk) begin
    tag_first_q  <= tag_lowest;
    tag_second_q <= tag_lowest_after;
  end

  for (genvar t = 0; t < 32; t++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_n)
        tag_valid_q[t] <= 1'b0;
      else if (write_pending && write_stage_tag_q[0] == 5'(t))
        tag_valid_q[t] <= 1'b1;
      else if (write_hit && response_id_q[4:0] == 5'(t))
        tag_valid_q[t] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (write_pending && write_stage_tag_q[0] == 5'(t))
        tag_core_q[t] <= write_stage_core_q[0];
    end
  end

  // credits and outstanding requests
  logic request_sent;

  assign request_sent = read_issue | write_stage_valid_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q   <= '0;
      outstanding <= '0;
    end else begin
      credits_q   <= credits_q + 6'(credit_pulse) - 6'(read_issue) - 6'(write_pending);
      outstanding <= outstanding + 6'(request_sent) - 6'(response_hit);
    end
  end

  assign credits = credits_q;

  // busy cores
  always_comb begin
    core_busy = '0;
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 4; e++) begin
        if (track_valid_q[e] && track_core_q[e] == 2'(c))
          core_busy[c] = 1'b1;
      end
      for (int t = 0; t < 32; t++) begin
        if (tag_valid_q[t] && tag_core_q[t] == 2'(c))
          core_busy[c] = 1'b1;
      end
      if ((row1_valid_q && row1_core_q == 2'(c)) || (row_write_valid && row2_core_q == 2'(c)))
        core_busy[c] = 1'b1;
      if ((read_q && read_core_q == 2'(c)) || (bank_q && bank_zero_q && bank_core_q == 2'(c)))
        core_busy[c] = 1'b1;
    end
  end

  // events and errors
  // Nothing can be outstanding before the first credit after reset, so a response until then is
  // an old one that the L2 was still draining. It is dropped without an error.
  logic credit_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_seen_q <= 1'b0;
    else if (credit_pulse)
      credit_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_l2_read     <= 1'b0;
      ev_l2_write    <= 1'b0;
      err_l2         <= 1'b0;
      err_unexpected <= 1'b0;
    end else begin
      ev_l2_read     <= response_read_hit_q;
      ev_l2_write    <= write_stage_valid_q[3];
      err_l2         <= response_hit & response_error_q;
      err_unexpected <= response_q & ~response_hit & credit_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit)
      err_core <= tag_core_q[response_id_q[4:0]];
    else
      err_core <= 2'd0;
    err_id   <= response_id_q;
  end

  // waits of the current drain and bank walker instruction
  // A drain waits at most 32 cycles, 2 more until the hold acts and then 32 for the answers to the
  // reads outstanding. A walker instruction can also lose 32 cycles to the drains of the two stages.
  logic [7:0] drain_waits_q;
  logic [7:0] bank_waits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_waits_q <= '0;
      bank_waits_q  <= '0;
    end else begin
      if (drain_start)
        drain_waits_q <= '0;
      else if (drain_offered_q && !drain_taken_q)
        drain_waits_q <= drain_waits_q + 8'd1;
      if (bank_commit)
        bank_waits_q <= '0;
      else if (bank_offered_q && !bank_advance)
        bank_waits_q <= bank_waits_q + 8'd1;
    end
  end

  drain_bound: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) drain_waits_q <= 8'd66);
  bank_bound: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) bank_waits_q <= 8'd98);

  // A credit pulse beyond the 32 that the L2 may grant would wrap the count.
  credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) credits_q <= 6'd32);

  // A tag taken twice would lose the first write's acknowledgement.
  tag_unique: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
                               !write_pending || !tag_valid_q[write_stage_tag_q[0]]);

endmodule
