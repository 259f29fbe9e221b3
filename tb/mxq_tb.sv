`timescale 1ns/1ps
// Self-checking top-level testbench of mxq; the run is chosen by +test=NAME and +seed=N
module mxq_tb;
  import mxq_tb_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERROR_STATUS  = 12'h00C;
  localparam logic [11:0] REG_ERROR_INFO    = 12'h010;
  localparam logic [11:0] REG_CYCLES        = 12'h020;
  localparam logic [11:0] REG_DISPATCHED    = 12'h028;
  localparam logic [11:0] REG_L2_READS      = 12'h030;
  localparam logic [11:0] REG_L2_WRITES     = 12'h038;
  localparam logic [11:0] REG_ENG_ROWS      = 12'h040;
  localparam logic [11:0] REG_ENG_OPS       = 12'h048;
  localparam logic [31:0] STATUS_IDLE       = 32'h0000_2000;
  localparam logic [31:0] STATUS_MASK       = 32'h0F3F_3F0F;
  localparam int MAX_CYCLES = 60000;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real clk_half;

  // core queues
  logic         cq_active;
  logic         cq_cmd_valid;
  logic [1:0]   cq_cmd_core;
  logic [127:0] cq_cmd_data;
  logic [3:0]   cq_cmd_credit;
  logic         cq_scalar_valid;
  logic [1:0]   cq_scalar_core;
  logic [63:0]  cq_scalar_data;
  logic [3:0]   cq_scalar_credit;
  logic [3:0]   cq_sync_done;
  logic         cq_irq;

  // L2
  logic         l2_active;
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [47:6]  l2_req_addr;
  logic [10:0]  l2_req_id;
  logic [511:0] l2_req_wdata;
  logic         l2_req_credit;
  logic         l2_rsp_valid;
  logic         l2_rsp_write;
  logic [10:0]  l2_rsp_id;
  logic         l2_rsp_error;
  logic [511:0] l2_rsp_rdata;

  // engine
  logic         eng_active;
  logic         eng_cmd_valid;
  logic         eng_cmd_ready;
  logic [15:0]  eng_cmd_op;
  logic [4:0]   eng_cmd_dst;
  logic [4:0]   eng_cmd_src_a;
  logic [4:0]   eng_cmd_src_b;
  logic [2:0]   eng_cmd_id;
  logic [63:0]  eng_cmd_scalar;
  logic         eng_done_valid;
  logic [2:0]   eng_done_id;
  logic [3:0]   eng_row_valid;
  logic [3:0]   eng_row_write;
  logic [19:0]  eng_row_slot;
  logic [15:0]  eng_row_index;
  logic [7:0]   eng_row_ready;
  logic [511:0] eng_wdata;
  logic [511:0] eng_rdata;
  logic [3:0]   eng_rdata_valid;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // test
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // between the bench parts
  logic         in_reset;
  logic         go;
  logic         barrier_go;
  logic         eng_hold;
  logic         l2_hold;
  logic         l2_quick;
  logic         l2_dup;
  logic         touch_clear;
  logic         l2_inject;
  logic [11:0]  l2_inject_arg;
  logic         eng_inject;
  logic [2:0]   eng_inject_id;
  logic         eng_first_arm;
  logic [8:0]   eng_first_row;
  logic         l2_late;
  logic [23:0]  l2_late_arg;
  logic [3:0]   at_barrier;
  logic [3:0]   finished;
  logic         reset_request;
  int           reset_cycles;
  logic         ahb_reset_request;
  logic         twindow_start;
  logic         twindow_end;
  logic         swindow_arm;
  int           swindow_skip;
  int           swindow_count;
  logic         push_marked;
  logic         store_check;
  int           store_check_arg;
  int           row_window_start;
  int           row_window_end;
  int           eng_held;
  int           l2_outstanding;
  logic         top_eng_inject;
  logic [2:0]   top_eng_inject_id;
  logic [11:0]  unmapped_offsets [0:3];
  logic [63:0]  counter_written [0:4];

  mxq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cq_active        (cq_active),
    .cq_cmd_valid     (cq_cmd_valid),
    .cq_cmd_core      (cq_cmd_core),
    .cq_cmd_data      (cq_cmd_data),
    .cq_cmd_credit    (cq_cmd_credit),
    .cq_scalar_valid  (cq_scalar_valid),
    .cq_scalar_core   (cq_scalar_core),
    .cq_scalar_data   (cq_scalar_data),
    .cq_scalar_credit (cq_scalar_credit),
    .cq_sync_done     (cq_sync_done),
    .cq_irq           (cq_irq),
    .l2_active        (l2_active),
    .l2_req_valid     (l2_req_valid),
    .l2_req_write     (l2_req_write),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_wdata     (l2_req_wdata),
    .l2_req_credit    (l2_req_credit),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_write     (l2_rsp_write),
    .l2_rsp_id        (l2_rsp_id),
    .l2_rsp_error     (l2_rsp_error),
    .l2_rsp_rdata     (l2_rsp_rdata),
    .eng_active       (eng_active),
    .eng_cmd_valid    (eng_cmd_valid),
    .eng_cmd_ready    (eng_cmd_ready),
    .eng_cmd_op       (eng_cmd_op),
    .eng_cmd_dst      (eng_cmd_dst),
    .eng_cmd_src_a    (eng_cmd_src_a),
    .eng_cmd_src_b    (eng_cmd_src_b),
    .eng_cmd_id       (eng_cmd_id),
    .eng_cmd_scalar   (eng_cmd_scalar),
    .eng_done_valid   (eng_done_valid),
    .eng_done_id      (eng_done_id),
    .eng_row_valid    (eng_row_valid),
    .eng_row_write    (eng_row_write),
    .eng_row_slot     (eng_row_slot),
    .eng_row_index    (eng_row_index),
    .eng_row_ready    (eng_row_ready),
    .eng_wdata        (eng_wdata),
    .eng_rdata        (eng_rdata),
    .eng_rdata_valid  (eng_rdata_valid),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp)
  );

  mxq_tb_core cores (
    .clk               (clk),
    .in_reset          (in_reset),
    .go                (go),
    .cq_active         (cq_active),
    .cq_cmd_valid      (cq_cmd_valid),
    .cq_cmd_core       (cq_cmd_core),
    .cq_cmd_data       (cq_cmd_data),
    .cq_cmd_credit     (cq_cmd_credit),
    .cq_scalar_valid   (cq_scalar_valid),
    .cq_scalar_core    (cq_scalar_core),
    .cq_scalar_data    (cq_scalar_data),
    .cq_scalar_credit  (cq_scalar_credit),
    .cq_sync_done      (cq_sync_done),
    .eng_held          (eng_held),
    .l2_outstanding    (l2_outstanding),
    .line_touched      (l2.touched),
    .line_first_read   (l2.first_read),
    .line_last_write   (l2.last_write),
    .slot_read_request (l2.slot_read_request),
    .tag_done          (engine.tag_done),
    .slot_last_answer  (l2.slot_last_answer),
    .tag_received      (engine.tag_received),
    .eng_hold          (eng_hold),
    .l2_hold           (l2_hold),
    .l2_quick          (l2_quick),
    .l2_dup            (l2_dup),
    .touch_clear       (touch_clear),
    .l2_inject         (l2_inject),
    .l2_inject_arg     (l2_inject_arg),
    .eng_inject        (eng_inject),
    .eng_inject_id     (eng_inject_id),
    .eng_first_arm     (eng_first_arm),
    .eng_first_row     (eng_first_row),
    .l2_late           (l2_late),
    .l2_late_arg       (l2_late_arg),
    .at_barrier        (at_barrier),
    .finished          (finished),
    .barrier_go        (barrier_go),
    .reset_request     (reset_request),
    .reset_cycles      (reset_cycles),
    .ahb_reset_request (ahb_reset_request),
    .twindow_start     (twindow_start),
    .twindow_end       (twindow_end),
    .swindow_arm       (swindow_arm),
    .swindow_skip      (swindow_skip),
    .swindow_count     (swindow_count),
    .push_marked       (push_marked),
    .store_check       (store_check),
    .store_check_arg   (store_check_arg),
    .row_window_start  (row_window_start),
    .row_window_end    (row_window_end)
  );

  mxq_tb_l2 l2 (
    .clk           (clk),
    .in_reset      (in_reset),
    .l2_active     (l2_active),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_credit (l2_req_credit),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_write  (l2_rsp_write),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_error  (l2_rsp_error),
    .l2_rsp_rdata  (l2_rsp_rdata),
    .eng_row_ready (eng_row_ready),
    .cq_sync_done  (cq_sync_done),
    .hold          (l2_hold),
    .quick_arm     (l2_quick),
    .dup_arm       (l2_dup),
    .touch_clear   (touch_clear),
    .inject        (l2_inject),
    .inject_arg    (l2_inject_arg),
    .late_arm      (l2_late),
    .late_arg      (l2_late_arg)
  );

  mxq_tb_engine engine (
    .clk             (clk),
    .in_reset        (in_reset),
    .eng_active      (eng_active),
    .eng_cmd_valid   (eng_cmd_valid),
    .eng_cmd_ready   (eng_cmd_ready),
    .eng_cmd_op      (eng_cmd_op),
    .eng_cmd_dst     (eng_cmd_dst),
    .eng_cmd_src_a   (eng_cmd_src_a),
    .eng_cmd_src_b   (eng_cmd_src_b),
    .eng_cmd_id      (eng_cmd_id),
    .eng_cmd_scalar  (eng_cmd_scalar),
    .eng_done_valid  (eng_done_valid),
    .eng_done_id     (eng_done_id),
    .eng_row_valid   (eng_row_valid),
    .eng_row_write   (eng_row_write),
    .eng_row_slot    (eng_row_slot),
    .eng_row_index   (eng_row_index),
    .eng_row_ready   (eng_row_ready),
    .eng_wdata       (eng_wdata),
    .eng_rdata       (eng_rdata),
    .eng_rdata_valid (eng_rdata_valid),
    .hold            (eng_hold),
    .inject          (eng_inject || top_eng_inject),
    .inject_id       (top_eng_inject ? top_eng_inject_id : eng_inject_id),
    .first_read_arm  (eng_first_arm),
    .first_read_row  (eng_first_row),
    .started         (go)
  );

  mxq_tb_ahb ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  assign eng_held = engine.held;
  assign l2_outstanding = l2.outstanding;
  assign in_reset = !rst_n;

  string test;
  string folder;
  int seed;
  real period_ns;
  int cycles;
  int errors;
  int reset_edges;
  logic [143:0] checks [0:CHECK_ENTRIES-1];
  logic [63:0] finals [0:5];

  // figures
  int row_start_cycle;
  int row_end_cycle;
  int row_start_beats;
  int row_start_writes;
  int row_start_accesses;
  int row_end_beats;
  int row_end_writes;
  int row_end_accesses;
  logic twindow_armed;
  int twindow_start_cycle;
  int twindow_end_cycle;
  int twindow_start_count;
  int twindow_end_count;
  logic swindow_armed;
  int swindow_base;
  int swindow_start_cycle;
  int swindow_end_cycle;
  int swindow_start_count;
  int swindow_end_count;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR bench cycle %0d: %s", cycles, message);
  endtask

  // clocks
  // In reset_ahb hclk stands still at power-up until the bench sets hclk_start.
  logic hclk_start;
  string clock_test;

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    hclk_start = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_half = period_ns / 2.0;
    if (!$value$plusargs("test=%s", clock_test))
      clock_test = "";
    fork
      forever #(clk_half) clk = !clk;
      begin
        if (clock_test == "reset_ahb")
          wait (hclk_start);
        forever #1.25 hclk = !hclk;
      end
    join
  end

  // last clk rising edge and the period seen, to place reset pulses between the edges
  realtime clk_rise;
  realtime clk_period_seen;

  initial begin
    clk_rise = 0.0;
    clk_period_seen = 0.0;
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // watchdog and the checks that hold in every cycle
  initial begin
    cycles = 0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR bench: watchdog after %0d cycles", cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      // in reset every partner sees an inactive block
      if (reset_edges >= 2) begin
        if (cq_active || l2_active || eng_active)
          fail("an active output is high in reset");
        if (eng_row_ready != 0 || eng_cmd_valid || l2_req_valid)
          fail("a request or ready is high in reset");
        if (cq_cmd_credit != 0 || cq_scalar_credit != 0 || cq_sync_done != 0)
          fail("a credit or TSYNC pulse in reset");
      end
      reset_edges++;
    end else
      reset_edges = 0;
  end

  // workload windows
  always @(posedge clk) begin
    if (row_window_start >= 0 && engine.received == row_window_start && row_start_cycle < 0) begin
      row_start_cycle = cycles;
      row_start_beats = l2.read_beats;
      row_start_writes = l2.write_requests;
      row_start_accesses = engine.accesses;
    end
    if (row_window_end >= 0 && engine.received == row_window_end && row_end_cycle < 0) begin
      row_end_cycle = cycles;
      row_end_beats = l2.read_beats;
      row_end_writes = l2.write_requests;
      row_end_accesses = engine.accesses;
    end
    if (twindow_start)
      twindow_armed = 1'b1;
    if (twindow_armed && l2_req_valid && twindow_start_cycle < 0) begin
      twindow_start_cycle = cycles - 1;
      twindow_start_count = l2.transposed_beats + l2.write_requests;
    end
    if (twindow_end) begin
      twindow_end_cycle = cycles;
      twindow_end_count = l2.transposed_beats + l2.write_requests;
    end
    // transposed stream: a window of a fixed number of 64-byte units, after the first ones
    if (swindow_arm) begin
      swindow_armed = 1'b1;
      swindow_base = l2.transposed_beats + l2.write_requests;
    end
    if (swindow_armed && swindow_start_cycle < 0 &&
        l2.transposed_beats + l2.write_requests - swindow_base >= swindow_skip) begin
      swindow_start_cycle = cycles;
      swindow_start_count = l2.transposed_beats + l2.write_requests;
    end
    if (swindow_armed && swindow_end_cycle < 0 &&
        l2.transposed_beats + l2.write_requests - swindow_base >= swindow_skip + swindow_count) begin
      swindow_end_cycle = cycles;
      swindow_end_count = l2.transposed_beats + l2.write_requests;
    end
  end

  // Credits and tags seen from the L2 pins, for the bound on a TSTORE's wait. In cycle n MXQ holds
  // an unclaimed credit when more credits were pulsed before n than were claimed before n, a read
  // claiming its credit in its own cycle and a write four cycles before it is at the pins. It has a
  // free tag unless 32 claimed writes have no acknowledgement that is at least three cycles old.
  // Writes are known four cycles late, so cycle n is judged at the edge after cycle n+4.
  int pin_cycle;
  int credits_held;
  int tags_busy;
  logic [3:0] pin_pulse;
  logic [3:0] pin_read;
  logic [7:0] pin_ack;
  int counted_before [0:MAX_CYCLES+8];
  int line_last_write [0:1023];
  int marked_push;

  initial begin
    pin_cycle = 0;
    credits_held = 0;
    tags_busy = 0;
    pin_pulse = '0;
    pin_read = '0;
    pin_ack = '0;
    counted_before[0] = 0;
    marked_push = -1;
    for (int i = 0; i < 1024; i++)
      line_last_write[i] = -1;
  end

  always @(posedge clk) begin
    logic write_now;
    int judged;
    write_now = l2_req_valid && l2_req_write;
    judged = pin_cycle - 4;
    if (judged >= 0) begin
      counted_before[judged + 1] = counted_before[judged] + int'(credits_held >= 1 && tags_busy < 32);
      credits_held += int'(pin_pulse[3]) - int'(pin_read[3]);
    end
    credits_held -= int'(write_now);
    tags_busy += int'(write_now) - int'(pin_ack[5]);
    if (!rst_n || !l2_active) begin
      credits_held = 0;
      tags_busy = 0;
    end
    pin_pulse = {pin_pulse[2:0], l2_req_credit};
    pin_read = {pin_read[2:0], l2_req_valid && !l2_req_write};
    pin_ack = {pin_ack[6:0], l2_rsp_valid && l2_rsp_write};
    if (write_now)
      line_last_write[l2_req_addr[15:6]] = pin_cycle;
    if (push_marked)
      marked_push = pin_cycle;
    if (pin_cycle < MAX_CYCLES)
      pin_cycle++;
  end

  // A row-major TSTORE's last row is taken five cycles before its last write is at the pins. The
  // cycles from its push to that one, leaving out those with no unclaimed credit or no free tag,
  // must not exceed the limit.
  always @(posedge clk) begin
    if (store_check) begin
      int first_line;
      int limit;
      int last_taken;
      int waited;
      first_line = store_check_arg & 1023;
      limit = store_check_arg >> 10;
      last_taken = -1;
      for (int k = 0; k < 16; k++)
        if (line_last_write[(first_line + k) & 1023] > last_taken)
          last_taken = line_last_write[(first_line + k) & 1023];
      last_taken -= 5;
      if (marked_push < 0 || last_taken <= marked_push || last_taken + 1 > pin_cycle - 4)
        fail($sformatf("TSTORE of line %03x: push or last write not seen", first_line));
      else begin
        waited = counted_before[last_taken + 1] - counted_before[marked_push + 1];
        $display("CHECK store: line %03x last row taken %0d cycles after the push, %0d of them with a credit and a tag, limit %0d",
                 first_line, last_taken - marked_push, waited, limit);
        if (waited > limit)
          fail($sformatf("TSTORE of line %03x took its last row %0d counted cycles after its push, limit %0d",
                         first_line, waited, limit));
      end
    end
  end

  // register helpers
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb.read(address, data, error);
    if (error)
      fail($sformatf("register %03x: ERROR response", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb.write(address, data, error);
    if (error)
      fail($sformatf("register %03x write: ERROR response", address));
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [63:0] value);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] again;
    read_register(address + 12'h4, high);
    read_register(address, low);
    read_register(address + 12'h4, again);
    if (again != high)
      read_register(address, low);
    value = {again, low};
  endtask

  function automatic logic credits_settled();
    for (int c = 0; c < 4; c++)
      if (cores.command_quiet[c] < 20 || cores.scalar_quiet[c] < 20)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  // register state at a barrier, against the model
  task automatic checkpoint(input int number);
    logic [143:0] entry;
    logic [31:0] status;
    logic [31:0] info;
    logic [31:0] expected_info;
    logic [31:0] value;
    entry = checks[number];
    if (!entry[136])
      return;
    read_register(REG_ERROR_STATUS, status);
    if (status[4:0] != entry[132:128])
      fail($sformatf("checkpoint %0d: ERROR_STATUS %02x, model %02x", number, status, entry[135:128]));
    read_register(REG_ERROR_INFO, info);
    expected_info = entry[95:64];
    if (entry[137])
      expected_info[19:8] = {1'b0, l2.last_special_id};
    if ((info & entry[127:96]) != (expected_info & entry[127:96]))
      fail($sformatf("checkpoint %0d: ERROR_INFO %05x, model %05x under %05x", number, info, expected_info,
                     entry[127:96]));
    wait_clk(4);
    if (cq_irq != entry[138])
      fail($sformatf("checkpoint %0d: cq_irq %0d, model %0d", number, cq_irq, entry[138]));
    if (entry[63:32] != 0) begin
      read_register(REG_STATUS, value);
      if ((value & entry[63:32]) != (entry[31:0] & entry[63:32]))
        fail($sformatf("checkpoint %0d: STATUS %08x, expected %08x under %08x", number, value, entry[31:0],
                       entry[63:32]));
    end
    if (!entry[139] && status != 0) begin
      write_register(REG_ERROR_STATUS, status);
      read_register(REG_ERROR_STATUS, value);
      if (value != 0)
        fail($sformatf("checkpoint %0d: ERROR_STATUS %02x after clearing %02x", number, value, status));
      wait_clk(4);
      if (cq_irq)
        fail($sformatf("checkpoint %0d: cq_irq high after clearing", number));
    end
  endtask

  // rst_n alone, on request of a stream, with a register access while the clk domain is in reset
  initial begin
    forever begin
      @(posedge clk);
      if (reset_request) begin
        #(clk_half * 0.6);
        if (engine.held == 0 || l2.outstanding == 0 || cores.command_credits[0] + cores.command_credits[1] +
            cores.command_credits[2] + cores.command_credits[3] == 0)
          fail($sformatf("rst_n not in mid-traffic: %0d operations, %0d L2 requests, credits %0d %0d %0d %0d",
                         engine.held, l2.outstanding, cores.command_credits[0], cores.command_credits[1],
                         cores.command_credits[2], cores.command_credits[3]));
        $display("CHECK reset_clk: rst_n at cycle %0d with %0d operations and %0d L2 requests in flight",
                 cycles, engine.held, l2.outstanding);
        rst_n = 1'b0;
        fork
          begin
            logic [31:0] data;
            logic error;
            // a reset shorter than the register read's start is not long enough to test it
            if (reset_cycles >= 8) begin
              repeat (3) @(posedge hclk);
              ahb.read(REG_ERROR_STATUS, data, error);
              if (!error)
                fail("register read while the clk domain is in reset: no ERROR response");
            end
          end
          begin
            repeat (reset_cycles) @(posedge clk);
            #(clk_half * 0.6);
            rst_n = 1'b1;
          end
        join
        $display("CHECK reset_clk: rst_n released at cycle %0d", cycles);
      end
    end
  end

  // hresetn alone, on request of a stream, during register handshakes
  initial begin
    forever begin
      @(posedge clk);
      if (ahb_reset_request)
        ahb_reset_sequence();
    end
  end

  task automatic ahb_reset_sequence();
    logic [31:0] data;
    logic error;
    logic aborted;
    for (int round = 0; round < 2; round++) begin
      ahb.acquire();
      fork
        begin
          if (round == 0)
            ahb.transfer(1'b0, REG_DISPATCHED, 3'd2, 32'd0, data, error, aborted);
          else
            ahb.transfer(1'b1, REG_CONTROL, 3'd2, 32'd0, data, error, aborted);
        end
        begin
          repeat (2 + round) @(posedge hclk);
          #0.7;
          hresetn = 1'b0;
          ahb.abort = 1'b1;
        end
      join
      ahb.abort = 1'b0;
      ahb.idle_bus();
      repeat (4) @(posedge hclk);
      #0.9;
      hresetn = 1'b1;
      #0.1;
      // a transfer in the first cycle after the release
      ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, data, error, aborted);
      if (error || data != 32'h4D58_0100)
        fail($sformatf("first register read after hresetn: %08x, error %0d", data, error));
      ahb.release_bus();
    end
    // the write cut by the second reset may or may not have landed
    write_register(REG_CONTROL, 32'd1);
    $display("CHECK reset_ahb: two hresetn pulses during register handshakes");
  endtask

  // every register of the map, on the ahb run
  task automatic register_checks_start();
    logic [31:0] value;
    logic error;
    logic [63:0] counter;
    ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID");
    ahb.expect_read(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL reset");
    ahb.expect_read(REG_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS reset");
    ahb.expect_read(REG_ERROR_STATUS, 32'd0, 32'hFFFF_FFFF, "ERROR_STATUS reset");
    ahb.expect_read(REG_ERROR_INFO, 32'd0, 32'hFFFF_FFFF, "ERROR_INFO reset");
    for (logic [11:0] a = REG_DISPATCHED; a <= REG_ENG_OPS + 12'h4; a += 12'h4)
      ahb.expect_read(a, 32'd0, 32'hFFFF_FFFF, $sformatf("counter %03x reset", a));
    read_counter(REG_CYCLES, counter);
    if (counter == 0 || counter > 64'(cycles))
      fail($sformatf("CYCLES %0d after %0d cycles", counter, cycles));

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ERROR_INFO, 32'hFFFF_FFFF);
    ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID after a write");
    ahb.expect_read(REG_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after a write");
    ahb.expect_read(REG_ERROR_INFO, 32'd0, 32'hFFFF_FFFF, "ERROR_INFO after a write");

    // CONTROL
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    ahb.expect_read(REG_CONTROL, 32'd0, 32'd1, "CONTROL written 0");
    write_register(REG_CONTROL, 32'd1);
    ahb.expect_read(REG_CONTROL, 32'd1, 32'd1, "CONTROL written 1");

    // Every counter half takes its own value, and each value differs from the others, so a write
    // that lands on another half or counter is seen. DISPATCHED and L2_READS carry into HI during
    // the run, and CYCLES goes on from the value written.
    write_register(REG_DISPATCHED, 32'hFFFF_FFFE);
    write_register(REG_DISPATCHED + 12'h4, 32'h0000_0012);
    write_register(REG_L2_READS, 32'hFFFF_FFF0);
    write_register(REG_L2_READS + 12'h4, 32'h0000_0120);
    write_register(REG_L2_WRITES, 32'h0000_7000);
    write_register(REG_L2_WRITES + 12'h4, 32'h0000_0003);
    write_register(REG_ENG_ROWS, 32'h0000_1000);
    write_register(REG_ENG_ROWS + 12'h4, 32'h0000_0044);
    write_register(REG_ENG_OPS, 32'h0000_0A00);
    write_register(REG_ENG_OPS + 12'h4, 32'hFFFF_FFFF);
    write_register(REG_CYCLES + 12'h4, 32'h0000_0005);
    write_register(REG_CYCLES, 32'h0000_0100);
    // CYCLES is read only after 200 idle cycles, so that a write repeated in any of them is seen
    begin
      int cycles_before;
      cycles_before = cycles;
      wait_clk(200);
      read_counter(REG_CYCLES, counter);
      if (counter[63:32] != 32'd5 || counter[31:0] < 32'h100 + 32'd200 ||
          counter[31:0] > 32'h100 + 32'(cycles - cycles_before) + 32)
        fail($sformatf("CYCLES %0d cycles after writing 5:00000100 reads %016x", cycles - cycles_before, counter));
    end
    for (int k = 0; k < 5; k++) begin
      read_counter(REG_DISPATCHED + 12'(8 * k), counter);
      if (counter != counter_written[k])
        fail($sformatf("counter %03x after writes: %016x, written %016x", REG_DISPATCHED + 12'(8 * k), counter,
                       counter_written[k]));
    end

    // ERROR responses: unmapped offsets and sizes other than 32 bits
    foreach (unmapped_offsets[i]) begin
      ahb.read(unmapped_offsets[i], value, error);
      if (!error)
        fail($sformatf("read of unmapped %03x: OKAY", unmapped_offsets[i]));
    end
    ahb.write(12'h018, 32'h1, error);
    if (!error)
      fail("write of unmapped 018: OKAY");
    ahb.sized(1'b0, REG_ID, 3'd0, 32'd0, error);
    if (!error)
      fail("byte read of ID: OKAY");
    ahb.sized(1'b1, REG_CONTROL, 3'd1, 32'd0, error);
    if (!error)
      fail("halfword write of CONTROL: OKAY");
    ahb.expect_read(REG_CONTROL, 32'd1, 32'd1, "CONTROL after a halfword write");
    $display("CHECK registers: reset values, read-only, CONTROL, counter writes, ERROR responses");
  endtask

  task automatic register_checks_end();
    logic [31:0] value;
    logic error;
    // two errors set by the streams: W1C clears only the bits written
    ahb.expect_read(REG_ERROR_STATUS, 32'h3, 32'h1F, "ERROR_STATUS with two errors");
    write_register(REG_ERROR_STATUS, 32'h1);
    ahb.expect_read(REG_ERROR_STATUS, 32'h2, 32'h1F, "ERROR_STATUS after clearing bit 0");
    wait_clk(4);
    if (!cq_irq)
      fail("cq_irq low with an error set and IRQ_ENABLE 1");
    write_register(REG_CONTROL, 32'd0);
    wait_clk(4);
    if (cq_irq)
      fail("cq_irq high with IRQ_ENABLE 0");
    write_register(REG_CONTROL, 32'd1);
    wait_clk(4);
    if (!cq_irq)
      fail("cq_irq low after IRQ_ENABLE returns to 1");
    write_register(REG_ERROR_STATUS, 32'h2);
    ahb.expect_read(REG_ERROR_STATUS, 32'h0, 32'h1F, "ERROR_STATUS after clearing bit 1");
    wait_clk(4);
    if (cq_irq)
      fail("cq_irq high with no error set");
    // ERROR_INFO takes the next error once the status is clear
    @(posedge clk);
    force_engine_inject(3'd6);
    wait_clk(8);
    ahb.expect_read(REG_ERROR_STATUS, 32'h8, 32'h1F, "ERROR_STATUS after an unexpected eng_done");
    ahb.expect_read(REG_ERROR_INFO, 32'h603, 32'hFFF07, "ERROR_INFO of an unexpected eng_done");
    write_register(REG_ERROR_STATUS, 32'h1F);
    $display("CHECK registers: W1C, IRQ_ENABLE, ERROR_INFO capture");
  endtask

  task automatic force_engine_inject(input logic [2:0] id);
    #0.1;
    top_eng_inject = 1'b1;
    top_eng_inject_id = id;
    @(posedge clk);
    #0.1;
    top_eng_inject = 1'b0;
  endtask

  // register access while the clk domain is in reset, then after it
  task automatic register_checks_clk_reset();
    logic [31:0] value;
    logic [63:0] counter;
    logic error;
    int released;
    @(posedge clk);
    #(clk_half * 0.6);
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    ahb.read(REG_ID, value, error);
    if (!error)
      fail("read of ID while the clk domain is in reset: OKAY");
    ahb.write(REG_CONTROL, 32'd0, error);
    if (!error)
      fail("write of CONTROL while the clk domain is in reset: OKAY");
    wait_clk(4);
    #(clk_half * 0.6);
    rst_n = 1'b1;
    released = cycles;
    begin
      int tries;
      tries = 0;
      do begin
        ahb.read(REG_ID, value, error);
        tries++;
      end while (error && tries < 20);
      if (error || value != 32'h4D58_0100)
        fail("registers do not answer after rst_n");
    end
    ahb.expect_read(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after rst_n");
    // every counter starts again from 0, and the queues are idle, so only CYCLES moves
    for (int k = 0; k < 5; k++) begin
      read_counter(REG_DISPATCHED + 12'(8 * k), counter);
      if (counter != 0)
        fail($sformatf("counter %03x after rst_n: %016x", REG_DISPATCHED + 12'(8 * k), counter));
    end
    read_counter(REG_CYCLES, counter);
    if (counter == 0 || counter > 64'(cycles - released))
      fail($sformatf("CYCLES %0d, %0d cycles after the release of rst_n", counter, cycles - released));
    wait (cq_active);
    $display("CHECK registers: ERROR while the clk domain is in reset");
  endtask

  // cycles from the release of rst_n to cq_active, with scan_mode as given
  task automatic clk_reset_latency(input logic mode, output int latency);
    @(posedge clk);
    #(clk_half * 0.6);
    scan_mode = mode;
    rst_n = 1'b0;
    wait_clk(4);
    #(clk_half * 0.6);
    rst_n = 1'b1;
    latency = 0;
    while (!cq_active && latency < 200) begin
      @(posedge clk);
      latency++;
    end
    if (!cq_active)
      fail($sformatf("cq_active not high 200 cycles after rst_n (scan_mode %0d)", mode));
    @(posedge clk);
    #(clk_half * 0.6);
    scan_mode = 1'b0;
  endtask

  // In scan_mode the clk domain's reset follows rst_n directly, without the synchronizer's edges.
  task automatic scan_mode_reset_check();
    int normal;
    int direct;
    clk_reset_latency(1'b0, normal);
    clk_reset_latency(1'b1, direct);
    if (direct >= normal)
      fail($sformatf("cq_active %0d cycles after rst_n in scan_mode, %0d without it", direct, normal));
    $display("CHECK scan_mode: cq_active %0d cycles after rst_n, %0d in scan_mode", normal, direct);
  endtask

  // Power-up with hclk stopped. The clk domain leaves reset first, then hclk runs 12 edges with
  // hresetn low, and the master reads CONTROL in the first cycle after the release.
  task automatic power_up_hclk_late();
    logic [31:0] value;
    logic error;
    logic aborted;
    repeat (12) @(posedge clk);
    #(clk_half * 0.6);
    rst_n = 1'b1;
    wait (cq_active);
    repeat (8) @(posedge clk);
    hclk_start = 1'b1;
    repeat (12) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    #0.1;
    ahb.hold_bus();
    ahb.transfer(1'b0, REG_CONTROL, 3'd2, 32'd0, value, error, aborted);
    ahb.release_bus();
    if (error || value != 32'd1)
      fail($sformatf("power-up: first read of CONTROL after hresetn gives %08x, error %0d; expected OKAY and 1",
                     value, error));
    // a request made up from power-up contents would land within these cycles
    wait_clk(40);
    ahb.expect_read(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "power-up: CONTROL 40 cycles after hresetn");
    ahb.expect_read(REG_ERROR_STATUS, 32'd0, 32'hFFFF_FFFF, "power-up: ERROR_STATUS");
    $display("CHECK power-up: hclk started after the clk domain left reset, first read of CONTROL after hresetn");
  endtask

  realtime pulse_fall;

  // A reset pulse placed against both clocks. It falls offset ns after an hclk rising edge and lasts
  // width ns. The first clk rising edge after the fall lies in quarter `phase` (0 to 3) of the clk
  // period, and no edge of either clock is within 10 ps of the fall or the rise. A pulse that would
  // span no rising edge of its own clock is not applied, since the pins need at least one.
  task automatic reset_pulse(input logic ahb_reset, input real offset, input real width, input int phase,
                             output logic applied);
    realtime fall;
    realtime rise;
    realtime edge_time;
    realtime first;
    int clk_edges;
    int hclk_edges;
    logic clear;
    int tries;
    applied = 1'b0;
    for (tries = 0; tries < 24; tries++) begin
      @(posedge hclk);
      fall = $realtime + offset;
      rise = fall + width;
      clk_edges = 0;
      first = 0.0;
      clear = clk_period_seen > 0.1;
      for (edge_time = clk_rise; clear && (edge_time < rise + 0.1 || first == 0.0); edge_time += clk_period_seen) begin
        if (edge_time > fall && edge_time < rise)
          clk_edges++;
        if (edge_time > fall && first == 0.0)
          first = edge_time - fall;
        if ((edge_time > fall - 0.01 && edge_time < fall + 0.01) || (edge_time > rise - 0.01 && edge_time < rise + 0.01))
          clear = 1'b0;
      end
      hclk_edges = 0;
      for (edge_time = $realtime + 2.5; edge_time < rise + 0.1; edge_time += 2.5) begin
        if (edge_time > fall && edge_time < rise)
          hclk_edges++;
        if (edge_time > rise - 0.01 && edge_time < rise + 0.01)
          clear = 1'b0;
      end
      if (clear && int'($floor(4.0 * first / clk_period_seen)) == phase)
        break;
    end
    if (tries == 24) begin
      fail($sformatf("no hclk edge gives a pulse of %0.2f ns at %0.2f ns in clk phase %0d", width, offset, phase));
      return;
    end
    if ((ahb_reset ? hclk_edges : clk_edges) == 0)
      return;
    applied = 1'b1;
    #(offset);
    pulse_fall = $realtime;
    if (ahb_reset) begin
      hresetn = 1'b0;
      ahb.abort = 1'b1;
    end else
      rst_n = 1'b0;
    #(width);
    if (ahb_reset)
      hresetn = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  // hresetn for four hclk edges with the bus idle, so that both sides of the handshake start again
  task automatic ahb_quiet_reset();
    ahb.acquire();
    #0.1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    ahb.release_bus();
  endtask

  // a read that may meet the clk domain in reset, retried while it ends with ERROR
  task automatic read_when_ready(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int tries;
    tries = 0;
    do begin
      ahb.read(address, data, error);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail($sformatf("register %03x still answers ERROR 20 reads after rst_n", address));
  endtask

  // cq_irq must keep its level while irq_watch is set
  logic irq_watch;
  logic irq_level;
  string reset_case;

  initial
    irq_watch = 1'b0;

  always @(posedge clk)
    if (irq_watch && cq_irq != irq_level) begin
      fail($sformatf("%s: cq_irq went from %0d to %0d with no register write by the master", reset_case, irq_level,
                     cq_irq));
      irq_watch = 1'b0;
    end

  // pulse shapes: offset after an hclk edge and width, in ns
  localparam int CLK_RESET_SHAPES = 9;
  localparam int AHB_RESET_SHAPES = 8;
  localparam real CLK_RESET_OFFSET [0:CLK_RESET_SHAPES-1] = '{0.05, 0.05, 1.20, 0.05, 1.20, 2.20, 0.30, 0.30, 1.20};
  localparam real CLK_RESET_WIDTH [0:CLK_RESET_SHAPES-1] = '{1.78, 1.00, 1.00, 2.50, 2.50, 2.50, 4.00, 5.50, 8.00};
  localparam real AHB_RESET_OFFSET [0:AHB_RESET_SHAPES-1] = '{2.46, 2.30, 2.00, 0.05, 1.25, 2.20, 0.30, 0.30};
  localparam real AHB_RESET_WIDTH [0:AHB_RESET_SHAPES-1] = '{0.10, 0.40, 1.00, 2.50, 2.50, 2.50, 4.00, 5.50};
  localparam int CLK_RESET_NARROW = 0;
  localparam int CLK_RESET_WIDE = 3;
  localparam int AHB_RESET_NARROW = 0;
  localparam int AHB_RESET_WIDE = 3;

  // rst_n pulses after a register write that is the first or second access after hresetn, and
  // during a register write
  task automatic clk_reset_replay_checks();
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic applied;
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] reset_mask;
    real offset;
    real width;
    int pulses;
    pulses = 0;

    // after the write
    for (int shape = 0; shape < CLK_RESET_SHAPES; shape++)
      for (int phase = 0; phase < 4; phase++)
        for (int accesses = 1; accesses <= 2; accesses++) begin
          offset = CLK_RESET_OFFSET[shape];
          width = CLK_RESET_WIDTH[shape];
          address = phase[0] ? REG_DISPATCHED + 12'h4 : REG_CONTROL;
          written = phase[0] ? 32'h1234 : 32'd0;
          reset_value = phase[0] ? 32'd0 : 32'd1;
          reset_case = $sformatf("rst_n of %0.2f ns at %0.2f ns after an hclk edge, clk phase %0d, after a write of %03x as access %0d",
                                 width, offset, phase, address, accesses);
          ahb_quiet_reset();
          if (accesses == 2)
            ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID before rst_n");
          write_register(address, written);
          wait_clk(6);
          reset_pulse(1'b0, offset, width, phase, applied);
          if (!applied)
            continue;
          wait_clk(12);
          read_when_ready(address, value);
          if (value != reset_value)
            fail($sformatf("%s: reads %08x 12 cycles later, reset value %08x", reset_case, value, reset_value));
          wait_clk(40);
          read_when_ready(address, value);
          if (value != reset_value)
            fail($sformatf("%s: reads %08x 52 cycles later, reset value %08x", reset_case, value, reset_value));
          wait (cq_active);
          pulses++;
        end

    // Around the write. A write that ended before the pulse, or ended with ERROR, must leave the reset
    // value. One that ended with OKAY after the pulse fell may have landed on either side of the reset,
    // because its request can reach the clk domain after a pulse that the hclk domain never saw.
    for (int shape = 0; shape < 2; shape++)
      for (int delay = 0; delay < 8; delay++)
        for (int accesses = 1; accesses <= 2; accesses++) begin
          realtime ended;
          logic [31:0] first_value;
          offset = CLK_RESET_OFFSET[shape == 0 ? CLK_RESET_NARROW : CLK_RESET_WIDE];
          width = CLK_RESET_WIDTH[shape == 0 ? CLK_RESET_NARROW : CLK_RESET_WIDE];
          address = delay[0] ? REG_DISPATCHED + 12'h4 : REG_CONTROL;
          reset_value = delay[0] ? 32'd0 : 32'd1;
          written = reset_value ^ 32'h5A5A_0001;
          reset_mask = delay[0] ? 32'hFFFF_FFFF : 32'd1;
          ahb_quiet_reset();
          if (accesses == 2)
            ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID before rst_n");
          ahb.acquire();
          fork
            begin
              ahb.transfer(1'b1, address, 3'd2, written, data, error, aborted);
              ended = $realtime - 0.2;
            end
            begin
              repeat (delay) @(posedge hclk);
              reset_pulse(1'b0, offset, width, delay % 4, applied);
            end
          join
          ahb.release_bus();
          reset_case = $sformatf("rst_n of %0.2f ns %0d hclk edges after the address phase of a write of %03x as access %0d",
                                 width, delay, address, accesses);
          if (error)
            reset_case = {reset_case, ", ended with ERROR"};
          else if (ended < pulse_fall)
            reset_case = {reset_case, ", ended before the pulse"};
          else
            reset_case = {reset_case, ", ended with OKAY after the pulse fell"};
          wait_clk(12);
          read_when_ready(address, first_value);
          if (first_value != reset_value && (error || ended < pulse_fall || first_value != (written & reset_mask)))
            fail($sformatf("%s: reads %08x, reset value %08x", reset_case, first_value, reset_value));
          wait_clk(40);
          read_when_ready(address, value);
          if (value != first_value)
            fail($sformatf("%s: reads %08x 52 cycles later, %08x 40 cycles before", reset_case, value, first_value));
          write_register(address, reset_value);
          wait (cq_active);
          pulses++;
        end
    $display("CHECK reset_clk: %0d short rst_n pulses after and during register writes", pulses);
  endtask

  // hresetn pulses after a W1C of ERROR_STATUS that is the first or second access after the last
  // hresetn, with the error set again. The first read comes in the first cycle after the release or
  // 24 cycles later, when a repeated W1C would have landed.
  task automatic ahb_reset_replay_checks();
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic applied;
    real offset;
    real width;
    int pulses;
    int cut_short;
    pulses = 0;
    cut_short = 0;

    for (int shape = 0; shape < AHB_RESET_SHAPES; shape++)
      for (int phase = 0; phase < 4; phase++)
        for (int accesses = 1; accesses <= 2; accesses++)
          for (int at_once = 0; at_once < 2; at_once++) begin
            offset = AHB_RESET_OFFSET[shape];
            width = AHB_RESET_WIDTH[shape];
            reset_case = $sformatf("hresetn of %0.2f ns at %0.2f ns after an hclk edge, clk phase %0d, W1C as access %0d",
                                   width, offset, phase, accesses);
            if (at_once)
              reset_case = {reset_case, ", first read at once"};
            else
              reset_case = {reset_case, ", first read 24 cycles later"};
            @(posedge clk);
            force_engine_inject(3'd6);
            wait_clk(8);
            ahb_quiet_reset();
            if (accesses == 2)
              ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID before hresetn");
            write_register(REG_ERROR_STATUS, 32'h8);
            @(posedge clk);
            force_engine_inject(3'd6);
            wait_clk(8);
            if (!cq_irq)
              fail($sformatf("%s: cq_irq low with UNEXPECTED_ID set and IRQ_ENABLE 1", reset_case));
            irq_level = 1'b1;
            irq_watch = 1'b1;
            ahb.acquire();
            reset_pulse(1'b1, offset, width, phase, applied);
            ahb.abort = 1'b0;
            if (!at_once)
              wait_clk(24);
            ahb.transfer(1'b0, REG_ERROR_STATUS, 3'd2, 32'd0, value, error, aborted);
            ahb.release_bus();
            if (error || value[4:0] != 5'h8)
              fail($sformatf("%s: first read of ERROR_STATUS gives %08x, error %0d; expected OKAY and 8", reset_case,
                             value, error));
            wait_clk(30);
            read_register(REG_ERROR_STATUS, value);
            if (value[4:0] != 5'h8)
              fail($sformatf("%s: ERROR_STATUS %08x 30 cycles after the first read, expected 8", reset_case, value));
            irq_watch = 1'b0;
            write_register(REG_ERROR_STATUS, 32'h1F);
            pulses += int'(applied);
          end

    // during a counter write: the first write after the release is the one that stays
    for (int shape = 0; shape < 2; shape++)
      for (int delay = 0; delay < 8; delay++)
        for (int accesses = 2; accesses <= 3; accesses++) begin
          offset = AHB_RESET_OFFSET[shape == 0 ? AHB_RESET_NARROW : AHB_RESET_WIDE];
          width = AHB_RESET_WIDTH[shape == 0 ? AHB_RESET_NARROW : AHB_RESET_WIDE];
          reset_case = $sformatf("hresetn of %0.2f ns %0d hclk edges after the address phase of a write of 2222 as access %0d",
                                 width, delay, accesses);
          ahb_quiet_reset();
          if (accesses == 3)
            ahb.expect_read(REG_ID, 32'h4D58_0100, 32'hFFFF_FFFF, "ID before hresetn");
          write_register(REG_DISPATCHED + 12'h4, 32'h1111);
          ahb.acquire();
          fork
            ahb.transfer(1'b1, REG_DISPATCHED + 12'h4, 3'd2, 32'h2222, data, error, aborted);
            begin
              repeat (delay) @(posedge hclk);
              reset_pulse(1'b1, offset, width, delay % 4, applied);
            end
          join
          cut_short += int'(aborted);
          ahb.abort = 1'b0;
          ahb.idle_bus();
          ahb.hold_address = 1'b1;
          ahb.transfer(1'b1, REG_DISPATCHED + 12'h4, 3'd2, 32'h3333, data, error, aborted);
          ahb.hold_address = 1'b0;
          ahb.release_bus();
          if (error)
            fail($sformatf("%s: the first write after the release, of 3333, ends with ERROR", reset_case));
          wait_clk(40);
          read_register(REG_DISPATCHED + 12'h4, value);
          if (value != 32'h3333)
            fail($sformatf("%s: DISPATCHED_HI reads %08x after a write of 3333", reset_case, value));
          pulses++;
        end
    write_register(REG_DISPATCHED + 12'h4, 32'd0);
    if (cut_short == 0)
      fail("no hresetn pulse met the data phase of a counter write");
    $display("CHECK reset_ahb: %0d short hresetn pulses after a W1C and during counter writes, %0d of them in a data phase, %0d address phases held after them",
             pulses, cut_short, ahb.held_address_phases);
  endtask

  // hresetn falls again while a transfer taken in the first cycle after its release waits for the
  // synchronized release, with rst_n high or falling just before that transfer is taken
  task automatic ahb_reset_retaken_checks();
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] expected;
    logic error;
    logic aborted;
    real offset;
    for (int clk_too = 0; clk_too < 2; clk_too++)
      for (int write_access = 0; write_access < 2; write_access++)
        for (int late = 0; late < 3; late++) begin
          offset = late == 0 ? 0.3 : late == 1 ? 1.2 : 2.2;
          if (write_access)
            reset_case = $sformatf("write of CONTROL = 0 taken in reset, hresetn again %0.1f ns later", offset);
          else
            reset_case = $sformatf("read of ID taken in reset, hresetn again %0.1f ns later", offset);
          if (clk_too)
            reset_case = {reset_case, ", rst_n falling before it was taken"};
          write_register(REG_CONTROL, 32'd1);
          @(posedge clk);
          force_engine_inject(3'd6);
          wait_clk(8);
          if (!cq_irq)
            fail($sformatf("%s: cq_irq low with UNEXPECTED_ID set and IRQ_ENABLE 1", reset_case));
          ahb.acquire();
          #0.1;
          hresetn = 1'b0;
          repeat (4) @(posedge hclk);
          #0.3;
          hresetn = 1'b1;
          #0.1;
          fork
            begin
              ahb.transfer(write_access[0], write_access ? REG_CONTROL : REG_ID, 3'd2, 32'd0, value, error, aborted);
              ahb.abort = 1'b0;
              ahb.idle_bus();
            end
            begin
              #1.9;
              if (clk_too)
                rst_n = 1'b0;
              #(0.2 + offset);
              hresetn = 1'b0;
              ahb.abort = 1'b1;
              // idle from the second hclk edge of the reset
              repeat (2) @(posedge hclk);
              for (int edges = 2; edges < 12; edges++) begin
                #0.1;
                if (!ahb_hreadyout || ahb_hresp) begin
                  fail($sformatf("%s: hreadyout %0d and hresp %0d after hclk edge %0d of hresetn", reset_case,
                                 ahb_hreadyout, ahb_hresp, edges));
                  break;
                end
                @(posedge hclk);
              end
            end
            if (clk_too) begin
              #6.0;
              @(posedge clk);
              #(clk_half * 0.6);
              rst_n = 1'b1;
              wait (cq_active);
              repeat (3) @(posedge hclk);
            end
          join
          irq_level = cq_irq;
          expected = clk_too || !write_access ? 32'd1 : 32'(irq_level);
          if (expected == 32'd1 && !irq_level && !clk_too)
            fail($sformatf("%s: cq_irq fell in reset", reset_case));
          irq_watch = !clk_too;
          @(posedge hclk);
          #0.3;
          hresetn = 1'b1;
          #0.1;
          ahb.transfer(1'b0, REG_CONTROL, 3'd2, 32'd0, value, error, aborted);
          ahb.release_bus();
          if (error || value != expected)
            fail($sformatf("%s: first read of CONTROL after the release gives %08x, error %0d; expected OKAY and %0d",
                           reset_case, value, error, expected));
          wait_clk(40);
          read_register(REG_CONTROL, again);
          if (again != expected)
            fail($sformatf("%s: CONTROL %08x 40 cycles after the release, expected %0d", reset_case, again, expected));
          irq_watch = 1'b0;
          write_register(REG_ERROR_STATUS, 32'h1F);
        end
    write_register(REG_CONTROL, 32'd1);
    $display("CHECK reset_ahb: hresetn again while a transfer taken in reset waits, with and without rst_n");
  endtask

  // run
  initial begin
    logic [31:0] value;
    logic [63:0] counter;
    int checked;
    int mismatches;
    int idle;
    logic random_timing;

    errors = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    go = 1'b0;
    barrier_go = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    top_eng_inject = 1'b0;
    top_eng_inject_id = '0;
    unmapped_offsets = '{12'h014, 12'h01C, 12'h050, 12'hFFC};
    counter_written = '{64'h12_FFFF_FFFE, 64'h120_FFFF_FFF0, 64'h3_0000_7000, 64'h44_0000_1000,
                        64'hFFFF_FFFF_0000_0A00};
    row_start_cycle = -1;
    row_end_cycle = -1;
    row_start_beats = 0;
    row_start_writes = 0;
    row_start_accesses = 0;
    row_end_beats = 0;
    row_end_writes = 0;
    row_end_accesses = 0;
    twindow_armed = 1'b0;
    twindow_start_cycle = -1;
    twindow_end_cycle = -1;
    twindow_start_count = 0;
    twindow_end_count = 0;
    swindow_armed = 1'b0;
    swindow_base = 0;
    swindow_start_cycle = -1;
    swindow_end_cycle = -1;
    swindow_start_count = 0;
    swindow_end_count = 0;

    if (!$value$plusargs("test=%s", test))
      test = "mix";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    folder = {"tests/cases/", test};
    random_timing = test == "mix" || test == "hazards" || test == "stores" || test == "transpose" || test == "errors";
    for (int i = 0; i < CHECK_ENTRIES; i++)
      checks[i] = '0;
    for (int i = 0; i < 6; i++)
      finals[i] = '0;
    $readmemh({folder, "/checks.hex"}, checks);
    $readmemh({folder, "/final.hex"}, finals);
    // The partner models clear their state in initial blocks of their own, whose order at time 0
    // is the simulator's choice, so the scenario is loaded 1 ps later.
    #0.001;
    cores.load(folder, 32'(seed), random_timing);
    l2.load(folder, 32'(seed));
    engine.load(folder, 32'(seed), random_timing);
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    // both resets, released apart from the clock edges
    if (test == "reset_ahb")
      power_up_hclk_late();
    else begin
      repeat (12) @(posedge clk);
      #0.4;
      hresetn = 1'b1;
      repeat (3) @(posedge clk);
      #(clk_half * 0.6);
      rst_n = 1'b1;
      wait (cq_active);
    end
    repeat (40) @(posedge clk);

    if (test == "ahb")
      register_checks_start();

    @(posedge clk);
    #0.1;
    go = 1'b1;

    // streams, with the model's register checks at every barrier
    forever begin
      @(posedge clk);
      if (finished == 4'hF)
        break;
      if (at_barrier == 4'hF) begin
        checkpoint(cores.barrier_number[0]);
        @(posedge clk);
        #0.1;
        barrier_go = 1'b1;
        @(posedge clk);
        #0.1;
        barrier_go = 1'b0;
        @(posedge clk);
      end
    end
    $display("CHECK streams: %0d commands pushed, %0d L2 requests, %0d engine operations, cycle %0d",
             cores.pushes, l2.requests, engine.completed, cycles);

    // quiet
    idle = 0;
    while (idle < 30) begin
      @(posedge clk);
      if (l2.outstanding == 0 && engine.count == 0 && !l2_req_valid && !eng_cmd_valid)
        idle++;
      else
        idle = 0;
    end

    // every entry taken from a queue has returned its credit, and no more than that
    begin
      int settle;
      settle = 0;
      while (settle < 200 && !credits_settled()) begin
        @(posedge clk);
        settle++;
      end
      for (int c = 0; c < 4; c++)
        if (cores.command_credits[c] != 16 || cores.scalar_credits[c] != 16)
          fail($sformatf("core %0d holds %0d command and %0d scalar credits at the end, expected 16 of each", c,
                         cores.command_credits[c], cores.scalar_credits[c]));
    end

    if (test == "ahb")
      register_checks_end();

    // counters against the model
    read_counter(REG_DISPATCHED, counter);
    if (finals[0][0] && counter != finals[1] + (test == "ahb" ? counter_written[0] : 64'd0))
      fail($sformatf("DISPATCHED %0d, model %0d", counter, finals[1]));
    read_counter(REG_L2_READS, counter);
    if (finals[0][1] && counter != finals[2] + (test == "ahb" ? counter_written[1] : 64'd0))
      fail($sformatf("L2_READS %0d, model %0d", counter, finals[2]));
    read_counter(REG_L2_WRITES, counter);
    if (finals[0][2] && counter != finals[3] + (test == "ahb" ? counter_written[2] : 64'd0))
      fail($sformatf("L2_WRITES %0d, model %0d", counter, finals[3]));
    read_counter(REG_ENG_OPS, counter);
    if (finals[0][3] && counter != finals[4] + (test == "ahb" ? counter_written[4] : 64'd0))
      fail($sformatf("ENG_OPS %0d, model %0d", counter, finals[4]));
    read_counter(REG_ENG_ROWS, counter);
    // the bench's own reads after writes come on top of the model's accesses
    if (finals[0][4] && counter != finals[5] + 64'(engine.verified) + (test == "ahb" ? counter_written[3] : 64'd0))
      fail($sformatf("ENG_ROWS %0d, model %0d and %0d bench reads", counter, finals[5], engine.verified));
    ahb.expect_read(REG_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS at the end");
    ahb.expect_read(REG_ERROR_STATUS, 32'd0, 32'h1F, "ERROR_STATUS at the end");
    $display("CHECK registers: counters and STATUS against the model");

    // every lane ready on both banks while the access side is idle
    for (int i = 0; i < 16; i++) begin
      @(posedge clk);
      if (eng_row_ready != 8'hFF)
        fail($sformatf("eng_row_ready %02x while idle", eng_row_ready));
      if (cq_irq)
        fail("cq_irq high with no error set");
    end

    // tile store read back through the lanes, and the L2 image
    engine.start_readback();
    while (!engine.readback_finished())
      @(posedge clk);
    engine.readback = 1'b0;
    engine.check_tile(checked, mismatches);
    if (mismatches != 0)
      errors += mismatches;
    $display("CHECK tile: %0d rows read through the lanes, %0d differ from the model", checked, mismatches);
    l2.check_final(checked, mismatches);
    if (mismatches != 0)
      errors += mismatches;
    $display("CHECK l2: %0d lines, %0d differ from the model", checked, mismatches);
    engine.check_ops_sent(mismatches);
    errors += mismatches;
    $display("CHECK engine: %0d operations taken, %0d of the model's never taken", engine.received, mismatches);

    if (test == "ahb") begin
      register_checks_clk_reset();
      scan_mode_reset_check();
    end
    if (test == "reset_clk")
      clk_reset_replay_checks();
    if (test == "reset_ahb") begin
      ahb_reset_replay_checks();
      ahb_reset_retaken_checks();
    end

    // The L2 model answers no sooner than 16 cycles, so one stage moves at most 1024 / (16 + 32) bytes
    // per cycle; the transposed loads at the start of this run must beat that with both stages.
    if (test == "transpose") begin
      real rate;
      if (twindow_start_cycle < 0 || twindow_end_cycle <= twindow_start_cycle)
        fail("transposed load window not seen");
      else begin
        rate = 64.0 * real'(twindow_end_count - twindow_start_count) / real'(twindow_end_cycle - twindow_start_cycle);
        $display("CHECK transpose: %0.2f bytes per cycle over %0d cycles of transposed loads", rate,
                 twindow_end_cycle - twindow_start_cycle);
        if (rate <= 1024.0 / 48.0)
          fail($sformatf("transposed loads at %0.2f bytes per cycle, no more than one stage gives", rate));
      end
    end

    if (test == "workload") begin
      real window;
      if (row_start_cycle < 0 || row_end_cycle < 0 || twindow_start_cycle < 0 || twindow_end_cycle < 0 ||
          swindow_start_cycle < 0 || swindow_end_cycle <= swindow_start_cycle)
        fail("workload windows not seen");
      else begin
        window = real'(row_end_cycle - row_start_cycle);
        $display("FIGURE row_bytes_per_cycle %0.2f",
                 64.0 * real'(row_end_beats - row_start_beats + row_end_writes - row_start_writes) / window);
        $display("FIGURE engine_bytes_per_cycle %0.2f", 16.0 * real'(row_end_accesses - row_start_accesses) / window);
        $display("FIGURE transposed_bytes_per_cycle %0.2f",
                 64.0 * real'(swindow_end_count - swindow_start_count) / real'(swindow_end_cycle - swindow_start_cycle));
        $display("FIGURE mixed_transposed_bytes_per_cycle %0.2f",
                 64.0 * real'(twindow_end_count - twindow_start_count) / real'(twindow_end_cycle - twindow_start_cycle));
        $display("CHECK workload: row window cycles %0d to %0d, transposed stream cycles %0d to %0d, mixed transposed window cycles %0d to %0d",
                 row_start_cycle, row_end_cycle, swindow_start_cycle, swindow_end_cycle, twindow_start_cycle,
                 twindow_end_cycle);
      end
    end

    // accumulation chain: how much of the time from its first operation to its last the engine works
    if (test == "workload") begin
      if (engine.chain_first < 0 || engine.chain_last <= engine.chain_first)
        fail("accumulation chain not seen");
      else
        $display("CHECK chain: engine holds an operation in %0.1f%% and its lanes are busy in %0.1f%% of %0d cycles",
                 100.0 * real'(engine.chain_busy_at_last) / real'(engine.chain_last - engine.chain_first),
                 100.0 * real'(engine.chain_accesses_at_last - engine.chain_accesses_at_first) /
                 real'(4 * (engine.chain_last - engine.chain_first)), engine.chain_last - engine.chain_first);
    end
    if (engine.stale_writes)
      $display("CHECK engine: %0d lane writes of operations held before the reset accepted", engine.stale_accepted);

    errors += cores.errors + l2.errors + engine.errors + ahb.errors;
    $display("CHECK protocol: core %0d, l2 %0d, engine %0d, ahb %0d errors; %0d lane reads right after a write",
             cores.errors, l2.errors, engine.errors, ahb.errors, engine.verified);
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
