// Engine operation issue. The execute-queue heads of the four cores are offered to the engine
// round-robin once every source they read, other than their own dst, has no writer, and no earlier
// operation on their dst is still with the engine. Each offered operation takes a free id from 0
// to 7 and is tracked until its eng_done, which releases the dst and the source readers in the
// scoreboard.
module mxq_execute (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // execute queue heads
  input  logic [3:0]       exec_valid,
  input  logic [3:0][15:0] exec_op,
  input  logic [3:0][4:0]  exec_dst,
  input  logic [3:0][4:0]  exec_src_a,
  input  logic [3:0][4:0]  exec_src_b,
  input  logic [3:0]       exec_need_a,
  input  logic [3:0]       exec_need_b,
  input  logic [3:0][63:0] exec_scalar,
  output logic [3:0]       exec_pop,

  input  logic [31:0]      writer,

  // engine commands
  output logic             eng_active,
  output logic             eng_cmd_valid,
  input  logic             eng_cmd_ready,
  output logic [15:0]      eng_cmd_op,
  output logic [4:0]       eng_cmd_dst,
  output logic [4:0]       eng_cmd_src_a,
  output logic [4:0]       eng_cmd_src_b,
  output logic [2:0]       eng_cmd_id,
  output logic [63:0]      eng_cmd_scalar,
  input  logic             eng_done_valid,
  input  logic [2:0]       eng_done_id,

  // scoreboard release
  output logic             done_valid,
  output logic [4:0]       done_dst,
  output logic             done_release_a,
  output logic [4:0]       done_src_a,
  output logic             done_release_b,
  output logic [4:0]       done_src_b,

  // slots of the operations that the engine holds, for the lane check in the top
  output logic [31:0]      held_slots,

  // status, events and errors
  output logic [3:0]       core_busy,
  output logic [3:0]       outstanding,
  output logic             ev_done,
  output logic             err_unexpected,
  output logic [2:0]       err_id
);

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

  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_active <= 1'b0;
    else
      eng_active <= 1'b1;
  end

  // operation table
  logic [7:0]      id_valid_q;
  logic [7:0][1:0] id_core_q;
  logic [7:0][4:0] id_dst_q;
  logic [7:0]      id_need_a_q;
  logic [7:0][4:0] id_src_a_q;
  logic [7:0]      id_need_b_q;
  logic [7:0][4:0] id_src_b_q;

  // free id
  logic [2:0] free_id;
  logic       id_available;

  always_comb begin
    free_id = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!id_valid_q[i])
        free_id = 3'(i);
    end
  end

  assign id_available = id_valid_q != 8'hff;

  // dst of each operation with an id
  // Operations of one core on one dst reach the engine one at a time, in order.
  logic [31:0] dst_held_q;

  // issue
  // The source check is registered. It cannot go stale while the head waits, because the head
  // holds a reader on each source and so no new writer can appear there, and a head that leaves
  // drops its bit. A held dst can only be released meanwhile, since later operations on it are
  // behind the head or wait at dispatch.
  logic [3:0] sources_ready_q;
  logic [3:0] pick;
  logic [1:0] pick_core;
  logic [1:0] last_q;
  logic       take_offer;
  logic       allocate;

  for (genvar c = 0; c < 4; c++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n)
        sources_ready_q[c] <= 1'b0;
      else
        sources_ready_q[c] <= exec_valid[c] & ~exec_pop[c]
                            & ~(exec_need_a[c] & writer[exec_src_a[c]])
                            & ~(exec_need_b[c] & writer[exec_src_b[c]])
                            & ~dst_held_q[exec_dst[c]];
    end
  end

  assign pick       = round_robin(sources_ready_q & {4{id_available}}, last_q);
  assign pick_core  = index_of(pick);
  assign take_offer = ~eng_cmd_valid | eng_cmd_ready;
  assign exec_pop   = take_offer ? pick : 4'd0;
  assign allocate   = take_offer & (|pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_cmd_valid <= 1'b0;
      last_q        <= '0;
    end else if (take_offer) begin
      eng_cmd_valid <= |pick;
      if (|pick)
        last_q <= pick_core;
    end
  end

  // offer fields
  logic offer_clk;

  mxq_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    eng_cmd_op     <= exec_op[pick_core];
    eng_cmd_dst    <= exec_dst[pick_core];
    eng_cmd_src_a  <= exec_src_a[pick_core];
    eng_cmd_src_b  <= exec_src_b[pick_core];
    eng_cmd_id     <= free_id;
    eng_cmd_scalar <= exec_scalar[pick_core];
  end

  // completions
  logic       done_pin_q;
  logic [2:0] done_id_q;
  logic       done_hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_pin_q <= 1'b0;
    else
      done_pin_q <= eng_done_valid & eng_active;
  end

  always_ff @(posedge clk) begin
    done_id_q <= eng_done_id;
  end

  assign done_hit       = done_pin_q & id_valid_q[done_id_q];
  assign done_valid     = done_hit;
  assign done_dst       = id_dst_q[done_id_q];
  assign done_release_a = done_hit & id_need_a_q[done_id_q];
  assign done_src_a     = id_src_a_q[done_id_q];
  assign done_release_b = done_hit & id_need_b_q[done_id_q];
  assign done_src_b     = id_src_b_q[done_id_q];

  // table update

  for (genvar i = 0; i < 8; i++) begin : g_id
    always_ff @(posedge clk) begin
      if (!rst_n)
        id_valid_q[i] <= 1'b0;
      else if (allocate && free_id == 3'(i))
        id_valid_q[i] <= 1'b1;
      else if (done_hit && done_id_q == 3'(i))
        id_valid_q[i] <= 1'b0;
    end

    logic        entry_clk;
    logic [18:0] entry_q;

    mxq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate && free_id == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {pick_core,
                  exec_dst[pick_core],
                  exec_need_a[pick_core],
                  exec_src_a[pick_core],
                  exec_need_b[pick_core],
                  exec_src_b[pick_core]};
    end

    assign {id_core_q[i], id_dst_q[i], id_need_a_q[i], id_src_a_q[i], id_need_b_q[i], id_src_b_q[i]} = entry_q;
  end

  for (genvar i = 0; i < 32; i++) begin : g_dst
    always_ff @(posedge clk) begin
      if (!rst_n)
        dst_held_q[i] <= 1'b0;
      else if (allocate && exec_dst[pick_core] == 5'(i))
        dst_held_q[i] <= 1'b1;
      else if (done_hit && done_dst == 5'(i))
        dst_held_q[i] <= 1'b0;
    end
  end

  // operations handed over and not completed at the pins
  logic [7:0] handed_q;

  for (genvar i = 0; i < 8; i++) begin : g_handed
    always_ff @(posedge clk) begin
      if (!rst_n)
        handed_q[i] <= 1'b0;
      else if (eng_cmd_valid && eng_cmd_ready && eng_cmd_id == 3'(i))
        handed_q[i] <= 1'b1;
      else if (eng_done_valid && eng_active && eng_done_id == 3'(i))
        handed_q[i] <= 1'b0;
    end
  end

  always_comb begin
    held_slots = '0;
    for (int i = 0; i < 8; i++) begin
      held_slots = held_slots | ({32{handed_q[i]}} & ((32'd1 << id_dst_q[i])
                                                     | ({32{id_need_a_q[i]}} & (32'd1 << id_src_a_q[i]))
                                                     | ({32{id_need_b_q[i]}} & (32'd1 << id_src_b_q[i]))));
    end
  end

  // status
  always_comb begin
    core_busy   = '0;
    outstanding = '0;
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (id_valid_q[i] && id_core_q[i] == 2'(c))
          core_busy[c] = 1'b1;
      end
      outstanding = outstanding + 4'(id_valid_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_done        <= 1'b0;
      err_unexpected <= 1'b0;
    end else begin
      ev_done        <= done_hit;
      err_unexpected <= done_pin_q & ~id_valid_q[done_id_q];
    end
  end

  always_ff @(posedge clk) begin
    err_id <= done_id_q;
  end

endmodule
