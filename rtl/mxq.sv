// Matrix access-execute queue unit: top level.
module mxq (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out,

  // core queues
  output logic         cq_active,
  input  logic         cq_cmd_valid,
  input  logic [1:0]   cq_cmd_core,
  input  logic [127:0] cq_cmd_data,
  output logic [3:0]   cq_cmd_credit,
  input  logic         cq_scalar_valid,
  input  logic [1:0]   cq_scalar_core,
  input  logic [63:0]  cq_scalar_data,
  output logic [3:0]   cq_scalar_credit,
  output logic [3:0]   cq_sync_done,
  output logic         cq_irq,

  // L2
  output logic         l2_active,
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [47:6]  l2_req_addr,
  output logic [10:0]  l2_req_id,
  output logic [511:0] l2_req_wdata,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic         l2_rsp_write,
  input  logic [10:0]  l2_rsp_id,
  input  logic         l2_rsp_error,
  input  logic [511:0] l2_rsp_rdata,

  // engine commands
  output logic         eng_active,
  output logic         eng_cmd_valid,
  input  logic         eng_cmd_ready,
  output logic [15:0]  eng_cmd_op,
  output logic [4:0]   eng_cmd_dst,
  output logic [4:0]   eng_cmd_src_a,
  output logic [4:0]   eng_cmd_src_b,
  output logic [2:0]   eng_cmd_id,
  output logic [63:0]  eng_cmd_scalar,
  input  logic         eng_done_valid,
  input  logic [2:0]   eng_done_id,

  // engine lanes, lane k under slice k
  input  logic [3:0]   eng_row_valid,
  input  logic [3:0]   eng_row_write,
  input  logic [19:0]  eng_row_slot,
  input  logic [15:0]  eng_row_index,
  output logic [7:0]   eng_row_ready,
  input  logic [511:0] eng_wdata,
  output logic [511:0] eng_rdata,
  output logic [3:0]   eng_rdata_valid,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // resets
  // Each reset is synchronized in its own domain and also into the other one, so that a reset of
  // one domain alone aborts a register access in flight.
  logic reset_n;
  logic clk_reset_h_n;
  logic hreset_n;
  logic ahb_reset_c_n;

  mxq_reset_sync u_reset_clk (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (reset_n)
  );

  mxq_reset_sync u_reset_clk_in_hclk (
    .clk         (hclk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (clk_reset_h_n)
  );

  mxq_reset_sync u_reset_hclk (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (hreset_n)
  );

  mxq_reset_sync u_reset_hclk_in_clk (
    .clk         (clk),
    .rst_n_async (hresetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ahb_reset_c_n)
  );

  // Assertions judge only while rst_n is high at the pin as well. A run that starts from random
  // flop states can read the synchronized reset high before the pin has reached the logic.
  logic check_enable;

  assign check_enable = rst_n;

  // core queues
  logic        cmd_read;
  logic [1:0]  cmd_read_core;
  logic [3:0]  cmd_pending;
  logic [79:0] cmd_rdata;
  logic        scalar_read;
  logic [1:0]  scalar_read_core;
  logic [3:0]  scalar_pending;
  logic [63:0] scalar_rdata;
  logic        queue_overflow;
  logic [1:0]  queue_error_core;
  logic        queue_error_scalar;

  mxq_queue u_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cq_active        (cq_active),
    .cq_cmd_valid     (cq_cmd_valid),
    .cq_cmd_core      (cq_cmd_core),
    .cq_cmd_data      (cq_cmd_data),
    .cq_cmd_credit    (cq_cmd_credit),
    .cq_scalar_valid  (cq_scalar_valid),
    .cq_scalar_core   (cq_scalar_core),
    .cq_scalar_data   (cq_scalar_data),
    .cq_scalar_credit (cq_scalar_credit),
    .cmd_pending      (cmd_pending),
    .cmd_read         (cmd_read),
    .cmd_read_core    (cmd_read_core),
    .cmd_rdata        (cmd_rdata),
    .scalar_pending   (scalar_pending),
    .scalar_read      (scalar_read),
    .scalar_read_core (scalar_read_core),
    .scalar_rdata     (scalar_rdata),
    .err_overflow     (queue_overflow),
    .err_core         (queue_error_core),
    .err_scalar       (queue_error_scalar)
  );

  // dispatch and scoreboard
  logic [3:0]       head_dst_free;
  logic [3:0]       head_top;
  logic [3:0]       head_chain;
  logic [3:0]       head_store;
  logic [3:0]       head_add_a;
  logic [3:0]       head_add_b;
  logic [3:0]       head_same;
  logic [3:0][31:0] head_slot;
  logic [3:0][31:0] head_src_a;
  logic [3:0][31:0] head_src_b;
  logic [3:0]       head_loading;
  logic [3:0]       head_pass;
  logic [3:0]       sb_grant;
  logic [31:0]      writer;
  logic [3:0]       access_busy;
  logic [3:0]       engine_busy;
  logic [3:0]       core_busy;
  logic [3:0]       load_valid;
  logic [3:0]       load_ready;
  logic [3:0]       load_zero;
  logic [3:0]       load_transpose;
  logic [3:0][4:0]  load_slot;
  logic [3:0][41:0] load_base;
  logic [3:0][25:0] load_stride;
  logic [3:0][1:0]  load_entry;
  logic [3:0]       load_pop;
  logic             load_sent;
  logic [1:0]       load_sent_core;
  logic [1:0]       load_sent_entry;
  logic [3:0]       store_valid;
  logic [3:0]       store_ready;
  logic [3:0]       store_transpose;
  logic [3:0][4:0]  store_slot;
  logic [3:0][41:0] store_base;
  logic [3:0][25:0] store_stride;
  logic [3:0]       store_next;
  logic [3:0]       store_pop;
  logic [3:0]       store_done;
  logic [3:0]       exec_valid;
  logic [3:0][15:0] exec_op;
  logic [3:0][4:0]  exec_dst;
  logic [3:0][4:0]  exec_src_a;
  logic [3:0][4:0]  exec_src_b;
  logic [3:0]       exec_need_a;
  logic [3:0]       exec_need_b;
  logic [3:0][63:0] exec_scalar;
  logic [3:0]       exec_pop;
  logic             ev_dispatch;
  logic             dispatch_bad_encoding;
  logic             dispatch_misaligned;
  logic [1:0]       dispatch_error_core;
  logic [3:0]       dispatch_error_opcode;

  mxq_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (reset_n),
    .check_enable     (check_enable),
    .scan_en          (scan_en),
    .cmd_pending      (cmd_pending),
    .cmd_read         (cmd_read),
    .cmd_read_core    (cmd_read_core),
    .cmd_rdata        (cmd_rdata),
    .scalar_pending   (scalar_pending),
    .scalar_read      (scalar_read),
    .scalar_read_core (scalar_read_core),
    .scalar_rdata     (scalar_rdata),
    .head_dst_free    (head_dst_free),
    .head_top         (head_top),
    .head_chain       (head_chain),
    .head_store       (head_store),
    .head_add_a       (head_add_a),
    .head_add_b       (head_add_b),
    .head_same        (head_same),
    .head_slot        (head_slot),
    .head_src_a       (head_src_a),
    .head_src_b       (head_src_b),
    .head_loading     (head_loading),
    .head_pass        (head_pass),
    .sb_grant         (sb_grant),
    .access_busy      (access_busy),
    .engine_busy      (engine_busy),
    .core_busy        (core_busy),
    .sync_done        (cq_sync_done),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_zero        (load_zero),
    .load_transpose   (load_transpose),
    .load_slot        (load_slot),
    .load_base        (load_base),
    .load_stride      (load_stride),
    .load_entry       (load_entry),
    .load_pop         (load_pop),
    .load_sent        (load_sent),
    .load_sent_core   (load_sent_core),
    .load_sent_entry  (load_sent_entry),
    .store_valid      (store_valid),
    .store_ready      (store_ready),
    .store_transpose  (store_transpose),
    .store_slot       (store_slot),
    .store_base       (store_base),
    .store_stride     (store_stride),
    .store_next       (store_next),
    .store_pop        (store_pop),
    .store_done       (store_done),
    .exec_valid       (exec_valid),
    .exec_op          (exec_op),
    .exec_dst         (exec_dst),
    .exec_src_a       (exec_src_a),
    .exec_src_b       (exec_src_b),
    .exec_need_a      (exec_need_a),
    .exec_need_b      (exec_need_b),
    .exec_scalar      (exec_scalar),
    .exec_pop         (exec_pop),
    .dispatched       (ev_dispatch),
    .err_bad_encoding (dispatch_bad_encoding),
    .err_misaligned   (dispatch_misaligned),
    .err_core         (dispatch_error_core),
    .err_opcode       (dispatch_error_opcode)
  );

  logic       row_write_valid;
  logic [4:0] row_write_slot;
  logic [3:0] row_write_row;
  logic       store_release_valid;
  logic [4:0] store_release_slot;
  logic       done_valid;
  logic [4:0] done_dst;
  logic       done_release_a;
  logic [4:0] done_src_a;
  logic       done_release_b;
  logic [4:0] done_src_b;

  mxq_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (reset_n),
    .check_enable        (check_enable),
    .head_dst_free       (head_dst_free),
    .head_top            (head_top),
    .head_chain          (head_chain),
    .head_store          (head_store),
    .head_add_a          (head_add_a),
    .head_add_b          (head_add_b),
    .head_same           (head_same),
    .head_slot           (head_slot),
    .head_src_a          (head_src_a),
    .head_src_b          (head_src_b),
    .head_loading        (head_loading),
    .head_pass           (head_pass),
    .grant               (sb_grant),
    .row_write_valid     (row_write_valid),
    .row_write_slot      (row_write_slot),
    .row_write_row       (row_write_row),
    .store_release_valid (store_release_valid),
    .store_release_slot  (store_release_slot),
    .done_valid          (done_valid),
    .done_dst            (done_dst),
    .done_release_a      (done_release_a),
    .done_src_a          (done_src_a),
    .done_release_b      (done_release_b),
    .done_src_b          (done_src_b),
    .writer              (writer)
  );

  // engine operations
  logic [31:0] held_slots;
  logic [3:0]  eng_outstanding;
  logic        ev_eng_done;
  logic        execute_unexpected;
  logic [2:0]  execute_error_id;

  mxq_execute u_execute (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .exec_valid     (exec_valid),
    .exec_op        (exec_op),
    .exec_dst       (exec_dst),
    .exec_src_a     (exec_src_a),
    .exec_src_b     (exec_src_b),
    .exec_need_a    (exec_need_a),
    .exec_need_b    (exec_need_b),
    .exec_scalar    (exec_scalar),
    .exec_pop       (exec_pop),
    .writer         (writer),
    .eng_active     (eng_active),
    .eng_cmd_valid  (eng_cmd_valid),
    .eng_cmd_ready  (eng_cmd_ready),
    .eng_cmd_op     (eng_cmd_op),
    .eng_cmd_dst    (eng_cmd_dst),
    .eng_cmd_src_a  (eng_cmd_src_a),
    .eng_cmd_src_b  (eng_cmd_src_b),
    .eng_cmd_id     (eng_cmd_id),
    .eng_cmd_scalar (eng_cmd_scalar),
    .eng_done_valid (eng_done_valid),
    .eng_done_id    (eng_done_id),
    .done_valid     (done_valid),
    .done_dst       (done_dst),
    .done_release_a (done_release_a),
    .done_src_a     (done_src_a),
    .done_release_b (done_release_b),
    .done_src_b     (done_src_b),
    .held_slots     (held_slots),
    .core_busy      (engine_busy),
    .outstanding    (eng_outstanding),
    .ev_done        (ev_eng_done),
    .err_unexpected (execute_unexpected),
    .err_id         (execute_error_id)
  );

  // load-store sequencer
  logic             l2_credit_pulse;
  logic             read_valid;
  logic [41:0]      read_addr;
  logic [10:0]      read_id;
  logic             write_valid;
  logic [41:0]      write_addr;
  logic [10:0]      write_id;
  logic             next_write_transpose;
  logic [1:0]       next_write_slice;
  logic [3:0][2:0]  acc_bank_op;
  logic [3:0]       acc_bank;
  logic [3:0][7:0]  acc_addr;
  logic [3:0]       acc_bank_stage;
  logic [3:0][1:0]  acc_stage_op;
  logic [3:0]       acc_stage;
  logic [3:0][1:0]  acc_column;
  logic [5:0]       l2_credits;
  logic [5:0]       l2_outstanding;
  logic             ev_l2_read;
  logic             ev_l2_write;
  logic             sequencer_l2_error;
  logic             sequencer_unexpected;
  logic [1:0]       sequencer_error_core;
  logic [10:0]      sequencer_error_id;

  mxq_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .check_enable        (check_enable),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_zero           (load_zero),
    .load_transpose      (load_transpose),
    .load_slot           (load_slot),
    .load_base           (load_base),
    .load_stride         (load_stride),
    .load_entry          (load_entry),
    .load_pop            (load_pop),
    .load_sent           (load_sent),
    .load_sent_core      (load_sent_core),
    .load_sent_entry     (load_sent_entry),
    .store_valid         (store_valid),
    .store_ready         (store_ready),
    .store_transpose     (store_transpose),
    .store_slot          (store_slot),
    .store_base          (store_base),
    .store_stride        (store_stride),
    .store_next          (store_next),
    .store_pop           (store_pop),
    .store_done          (store_done),
    .writer              (writer),
    .row_write_valid     (row_write_valid),
    .row_write_slot      (row_write_slot),
    .row_write_row       (row_write_row),
    .store_release_valid (store_release_valid),
    .store_release_slot  (store_release_slot),
    .l2_active           (l2_active),
    .credit_pulse        (l2_credit_pulse),
    .rsp_valid           (l2_rsp_valid),
    .rsp_write           (l2_rsp_write),
    .rsp_id              (l2_rsp_id),
    .rsp_error           (l2_rsp_error),
    .read_valid          (read_valid),
    .read_addr           (read_addr),
    .read_id             (read_id),
    .write_valid         (write_valid),
    .write_addr          (write_addr),
    .write_id            (write_id),
    .next_write_transpose (next_write_transpose),
    .next_write_slice     (next_write_slice),
    .acc_bank_op         (acc_bank_op),
    .acc_bank            (acc_bank),
    .acc_addr            (acc_addr),
    .acc_bank_stage      (acc_bank_stage),
    .acc_stage_op        (acc_stage_op),
    .acc_stage           (acc_stage),
    .acc_column          (acc_column),
    .eng_row_ready       (eng_row_ready),
    .core_busy           (access_busy),
    .credits             (l2_credits),
    .outstanding         (l2_outstanding),
    .ev_l2_read          (ev_l2_read),
    .ev_l2_write         (ev_l2_write),
    .err_l2              (sequencer_l2_error),
    .err_unexpected      (sequencer_unexpected),
    .err_core            (sequencer_error_core),
    .err_id              (sequencer_error_id)
  );

  // L2 port
  logic [511:0]      beat;
  logic [3:0][511:0] store_beat;

  mxq_l2_if u_l2_if (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .l2_active       (l2_active),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_req_credit   (l2_req_credit),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_rdata    (l2_rsp_rdata),
    .credit_pulse    (l2_credit_pulse),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_id         (read_id),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_id        (write_id),
    .beat            (beat)
  );

  // store merges, one above each slice
  // Bands move east in store_east and west in store_west. Merge k takes store_east[k] from its west
  // neighbour and store_west[k+1] from its east neighbour, and the chain ends are tied to zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][3:0][127:0] store_east;
  logic [4:0][3:0][127:0] store_west;
  /* verilator lint_on UNUSEDSIGNAL */

  assign store_east[0] = '0;
  assign store_west[4] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_merge
    mxq_store_merge #(
      .SLICE (k)
    ) u_store_merge (
      .clk            (clk),
      .scan_en        (scan_en),
      .next_transpose (next_write_transpose),
      .next_slice     (next_write_slice),
      .write_valid    (write_valid),
      .store_beat     (store_beat[k]),
      .west_in        (store_east[k]),
      .east_in        (store_west[k+1]),
      .west_out       (store_west[k]),
      .east_out       (store_east[k+1]),
      .wdata          (l2_req_wdata[128*k +: 128])
    );
  end

  // slices
  mxq_slice u_slice0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .slice_index     (2'd0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .acc_bank_op     (acc_bank_op[0]),
    .acc_bank        (acc_bank[0]),
    .acc_addr        (acc_addr[0]),
    .acc_bank_stage  (acc_bank_stage[0]),
    .acc_stage_op    (acc_stage_op[0]),
    .acc_stage       (acc_stage[0]),
    .acc_column      (acc_column[0]),
    .acc_wdata       (beat),
    .acc_rdata       (store_beat[0]),
    .eng_row_ready   (eng_row_ready[1:0]),
    .eng_row_valid   (eng_row_valid[0]),
    .eng_row_write   (eng_row_write[0]),
    .eng_row_slot    (eng_row_slot[4:0]),
    .eng_row_index   (eng_row_index[3:0]),
    .eng_wdata       (eng_wdata[127:0]),
    .eng_rdata       (eng_rdata[127:0]),
    .eng_rdata_valid (eng_rdata_valid[0])
  );

  mxq_slice u_slice1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .slice_index     (2'd1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .acc_bank_op     (acc_bank_op[1]),
    .acc_bank        (acc_bank[1]),
    .acc_addr        (acc_addr[1]),
    .acc_bank_stage  (acc_bank_stage[1]),
    .acc_stage_op    (acc_stage_op[1]),
    .acc_stage       (acc_stage[1]),
    .acc_column      (acc_column[1]),
    .acc_wdata       (beat),
    .acc_rdata       (store_beat[1]),
    .eng_row_ready   (eng_row_ready[3:2]),
    .eng_row_valid   (eng_row_valid[1]),
    .eng_row_write   (eng_row_write[1]),
    .eng_row_slot    (eng_row_slot[9:5]),
    .eng_row_index   (eng_row_index[7:4]),
    .eng_wdata       (eng_wdata[255:128]),
    .eng_rdata       (eng_rdata[255:128]),
    .eng_rdata_valid (eng_rdata_valid[1])
  );

  mxq_slice u_slice2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .slice_index     (2'd2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .acc_bank_op     (acc_bank_op[2]),
    .acc_bank        (acc_bank[2]),
    .acc_addr        (acc_addr[2]),
    .acc_bank_stage  (acc_bank_stage[2]),
    .acc_stage_op    (acc_stage_op[2]),
    .acc_stage       (acc_stage[2]),
    .acc_column      (acc_column[2]),
    .acc_wdata       (beat),
    .acc_rdata       (store_beat[2]),
    .eng_row_ready   (eng_row_ready[5:4]),
    .eng_row_valid   (eng_row_valid[2]),
    .eng_row_write   (eng_row_write[2]),
    .eng_row_slot    (eng_row_slot[14:10]),
    .eng_row_index   (eng_row_index[11:8]),
    .eng_wdata       (eng_wdata[383:256]),
    .eng_rdata       (eng_rdata[383:256]),
    .eng_rdata_valid (eng_rdata_valid[2])
  );

  mxq_slice u_slice3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .slice_index     (2'd3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .acc_bank_op     (acc_bank_op[3]),
    .acc_bank        (acc_bank[3]),
    .acc_addr        (acc_addr[3]),
    .acc_bank_stage  (acc_bank_stage[3]),
    .acc_stage_op    (acc_stage_op[3]),
    .acc_stage       (acc_stage[3]),
    .acc_column      (acc_column[3]),
    .acc_wdata       (beat),
    .acc_rdata       (store_beat[3]),
    .eng_row_ready   (eng_row_ready[7:6]),
    .eng_row_valid   (eng_row_valid[3]),
    .eng_row_write   (eng_row_write[3]),
    .eng_row_slot    (eng_row_slot[19:15]),
    .eng_row_index   (eng_row_index[15:12]),
    .eng_wdata       (eng_wdata[511:384]),
    .eng_rdata       (eng_rdata[511:384]),
    .eng_rdata_valid (eng_rdata_valid[3])
  );

  // The top's own chains are stitched in the layout, so their outputs stand tied low here.
  assign scan_out[20:16] = '0;

  // engine row accesses accepted
  logic [3:0] lane_accepted_q;
  logic [2:0] ev_eng_rows;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!reset_n)
        lane_accepted_q[k] <= 1'b0;
      else
        lane_accepted_q[k] <= eng_row_valid[k] & eng_row_ready[2*k + 32'(eng_row_slot[5*k])];
    end
  end

  assign ev_eng_rows = 3'(lane_accepted_q[0]) + 3'(lane_accepted_q[1]) + 3'(lane_accepted_q[2]) + 3'(lane_accepted_q[3]);

  // Every accepted lane write names the dst or a used source of an operation that has been handed
  // to the engine and has not yet completed at the pins. Lane reads are not restricted.
  for (genvar k = 0; k < 4; k++) begin : g_lane_check
    lane_write_held: assert property (@(posedge clk) disable iff (!reset_n || !check_enable)
      !(eng_row_valid[k] && eng_row_write[k] && eng_row_ready[2*k + 32'(eng_row_slot[5*k])])
      || held_slots[eng_row_slot[5*k +: 5]]);
  end

  // errors, with the information of the lowest bit set
  logic [4:0]  err_set;
  logic [1:0]  err_core;
  logic [11:0] err_code;

  assign err_set = {queue_overflow,
                    sequencer_unexpected | execute_unexpected,
                    sequencer_l2_error,
                    dispatch_misaligned,
                    dispatch_bad_encoding};

  always_comb begin
    if (dispatch_bad_encoding | dispatch_misaligned) begin
      err_core = dispatch_error_core;
      err_code = {8'd0, dispatch_error_opcode};
    end else if (sequencer_l2_error | sequencer_unexpected) begin
      err_core = sequencer_error_core;
      err_code = {1'b0, sequencer_error_id};
    end else if (execute_unexpected) begin
      err_core = 2'd0;
      err_code = {9'd0, execute_error_id};
    end else begin
      err_core = queue_error_core;
      err_code = {11'd0, queue_error_scalar};
    end
  end

  // registers
  logic       hs_ready;
  logic       req_toggle;
  logic       req_write;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic       ack_toggle;
  logic [31:0] ack_rdata;
  logic       ack_error;

  mxq_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (hreset_n),
    .clk_reset_h   (~clk_reset_h_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .hs_ready      (hs_ready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  mxq_csr u_csr (
    .clk             (clk),
    .rst_n           (reset_n),
    .ahb_reset_c     (~ahb_reset_c_n),
    .hs_ready        (hs_ready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .ev_dispatch     (ev_dispatch),
    .ev_l2_read      (ev_l2_read),
    .ev_l2_write     (ev_l2_write),
    .ev_eng_rows     (ev_eng_rows),
    .ev_eng_done     (ev_eng_done),
    .err_set         (err_set),
    .err_core        (err_core),
    .err_code        (err_code),
    .core_busy       (core_busy),
    .l2_credits      (l2_credits),
    .l2_outstanding  (l2_outstanding),
    .eng_outstanding (eng_outstanding),
    .irq             (cq_irq)
  );

endmodule
