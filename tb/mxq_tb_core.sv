`timescale 1ns/1ps
// Four core models: push commands and scalars against credits and run the scenario's bench controls
module mxq_tb_core
  import mxq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         in_reset,
  input  logic         go,
  input  logic         cq_active,
  output logic         cq_cmd_valid,
  output logic [1:0]   cq_cmd_core,
  output logic [127:0] cq_cmd_data,
  input  logic [3:0]   cq_cmd_credit,
  output logic         cq_scalar_valid,
  output logic [1:0]   cq_scalar_core,
  output logic [63:0]  cq_scalar_data,
  input  logic [3:0]   cq_scalar_credit,
  input  logic [3:0]   cq_sync_done,
  // partners and the bench
  input  int           eng_held,
  input  int           l2_outstanding,
  input  logic         line_touched [0:1023],
  input  int           line_first_read [0:1023],
  input  int           line_last_write [0:1023],
  input  int           slot_read_request [0:31],
  input  int           tag_done [0:255],
  input  int           slot_last_answer [0:31],
  input  int           tag_received [0:255],
  output logic         eng_hold,
  output logic         l2_hold,
  output logic         l2_quick,
  output logic         l2_dup,
  output logic         touch_clear,
  output logic         l2_inject,
  output logic [11:0]  l2_inject_arg,
  output logic         eng_inject,
  output logic [2:0]   eng_inject_id,
  output logic         eng_first_arm,
  output logic [8:0]   eng_first_row,
  output logic         l2_late,
  output logic [23:0]  l2_late_arg,
  output logic [3:0]   at_barrier,
  output logic [3:0]   finished,
  input  logic         barrier_go,
  output logic         reset_request,
  output int           reset_cycles,
  output logic         ahb_reset_request,
  output logic         twindow_start,
  output logic         twindow_end,
  output logic         swindow_arm,
  output int           swindow_skip,
  output int           swindow_count,
  output logic         push_marked,
  output logic         store_check,
  output int           store_check_arg,
  output int           row_window_start,
  output int           row_window_end
);

  localparam int QUIET = 40;

  typedef enum logic [2:0] {FETCH, PUSHING, WAITING, AT_BARRIER, DONE} state_t;

  logic [159:0] commands [0:4*CMD_ENTRIES-1];
  logic [83:0]  scalars [0:4*SCALAR_ENTRIES-1];

  state_t state [0:3];
  int pc [0:3];
  int scalar_pc [0:3];
  int sync_deadline [0:3];
  logic restart_pending [0:3];
  logic mark_pending [0:3];
  logic reset_taken;
  int command_credits [0:3];
  int scalar_credits [0:3];
  int command_quiet [0:3];
  int scalar_quiet [0:3];
  int syncs_pushed [0:3];
  int syncs_done [0:3];
  int idle_left [0:3];
  int fill_count [0:3];
  int drain_left [0:3];
  int barrier_number [0:3];
  logic scalar_filling [0:3];
  logic random_timing;
  logic [31:0] random_state;
  int command_turn;
  int scalar_turn;
  int now;
  int reset_edges;
  int errors;
  int pushes;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR core cycle %0d: %s", now, message);
  endtask

  task automatic load(input string folder, input logic [31:0] seed, input logic random_pushes);
    for (int i = 0; i < 4 * CMD_ENTRIES; i++)
      commands[i] = '0;
    for (int i = 0; i < 4 * SCALAR_ENTRIES; i++)
      scalars[i] = '0;
    $readmemh({folder, "/cmd.hex"}, commands);
    $readmemh({folder, "/scalar.hex"}, scalars);
    random_state = seed ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 1;
    random_timing = random_pushes;
  endtask

  function automatic logic [159:0] entry(input int c);
    return commands[c*CMD_ENTRIES + pc[c]];
  endfunction

  function automatic logic all_at_barrier();
    return at_barrier == 4'hF;
  endfunction

  initial begin
    cq_cmd_valid = 1'b0;
    cq_cmd_core = '0;
    cq_cmd_data = '0;
    cq_scalar_valid = 1'b0;
    cq_scalar_core = '0;
    cq_scalar_data = '0;
    eng_hold = 1'b0;
    l2_hold = 1'b0;
    l2_quick = 1'b0;
    l2_dup = 1'b0;
    touch_clear = 1'b0;
    l2_inject = 1'b0;
    l2_inject_arg = '0;
    eng_inject = 1'b0;
    eng_inject_id = '0;
    eng_first_arm = 1'b0;
    eng_first_row = '0;
    l2_late = 1'b0;
    l2_late_arg = '0;
    at_barrier = '0;
    finished = '0;
    reset_request = 1'b0;
    reset_cycles = 0;
    ahb_reset_request = 1'b0;
    twindow_start = 1'b0;
    twindow_end = 1'b0;
    swindow_arm = 1'b0;
    swindow_skip = 0;
    swindow_count = 0;
    push_marked = 1'b0;
    store_check = 1'b0;
    store_check_arg = 0;
    row_window_start = -1;
    row_window_end = -1;
    reset_taken = 1'b0;
    random_timing = 1'b0;
    random_state = 32'h1;
    command_turn = 0;
    scalar_turn = 0;
    now = 0;
    reset_edges = 0;
    errors = 0;
    pushes = 0;
    for (int c = 0; c < 4; c++) begin
      state[c] = FETCH;
      pc[c] = 0;
      scalar_pc[c] = 0;
      sync_deadline[c] = -1;
      restart_pending[c] = 1'b0;
      mark_pending[c] = 1'b0;
      command_credits[c] = 0;
      scalar_credits[c] = 0;
      command_quiet[c] = 0;
      scalar_quiet[c] = 0;
      syncs_pushed[c] = 0;
      syncs_done[c] = 0;
      idle_left[c] = 0;
      fill_count[c] = 0;
      drain_left[c] = 0;
      barrier_number[c] = 0;
      scalar_filling[c] = 1'b0;
    end
  end

  task automatic cycle();
    logic [159:0] e;
    int ctrl;
    int arg;
    logic want_command [0:3];
    logic force_command [0:3];
    logic [127:0] command_word [0:3];
    logic want_scalar [0:3];
    logic force_scalar [0:3];
    logic [63:0] scalar_word [0:3];
    int pick;
    int steps;
    int read_line;
    int write_line;
    logic [83:0] s;

    now++;
    l2_quick <= 1'b0;
    l2_dup <= 1'b0;
    touch_clear <= 1'b0;
    l2_inject <= 1'b0;
    eng_inject <= 1'b0;
    eng_first_arm <= 1'b0;
    l2_late <= 1'b0;
    reset_request <= 1'b0;
    ahb_reset_request <= 1'b0;
    twindow_start <= 1'b0;
    twindow_end <= 1'b0;
    swindow_arm <= 1'b0;
    push_marked <= 1'b0;
    store_check <= 1'b0;

    // A reset of the clk domain sends every core to its next restart point, the first RESET_MARK at
    // or after its position, with the scalars that follow the matching scalar mark.
    if (in_reset && go && !reset_taken) begin
      for (int c = 0; c < 4; c++) begin
        int mark;
        int scalar_mark;
        mark = -1;
        for (int i = CMD_ENTRIES - 1; i >= pc[c]; i--)
          if (int'(commands[c*CMD_ENTRIES + i][159:152]) == CTRL_RESET_MARK)
            mark = i;
        scalar_mark = -1;
        for (int i = SCALAR_ENTRIES - 1; i >= scalar_pc[c]; i--)
          if (scalars[c*SCALAR_ENTRIES + i][81])
            scalar_mark = i;
        if (mark >= 0) begin
          pc[c] = mark;
          if (scalar_mark >= 0)
            scalar_pc[c] = scalar_mark + 1;
          state[c] = FETCH;
          at_barrier[c] = 1'b0;
          restart_pending[c] = 1'b1;
          sync_deadline[c] = -1;
        end
      end
    end
    reset_taken = in_reset && go;
    if (in_reset && go)
      for (int c = 0; c < 4; c++) begin
        syncs_pushed[c] = syncs_done[c];
        scalar_filling[c] = 1'b0;
      end

    // credits and completions
    for (int c = 0; c < 4; c++) begin
      if (cq_cmd_credit[c]) begin
        if (!cq_active)
          fail($sformatf("command credit to core %0d while cq_active is low", c));
        command_credits[c]++;
        command_quiet[c] = 0;
        if (command_credits[c] > 16)
          fail($sformatf("core %0d holds %0d command credits", c, command_credits[c]));
      end else
        command_quiet[c]++;
      if (cq_scalar_credit[c]) begin
        if (!cq_active)
          fail($sformatf("scalar credit to core %0d while cq_active is low", c));
        scalar_credits[c]++;
        scalar_quiet[c] = 0;
        if (scalar_credits[c] > 16)
          fail($sformatf("core %0d holds %0d scalar credits", c, scalar_credits[c]));
      end else
        scalar_quiet[c]++;
      if (!cq_active) begin
        command_credits[c] = 0;
        scalar_credits[c] = 0;
        command_quiet[c] = 0;
        scalar_quiet[c] = 0;
      end
      if (cq_sync_done[c]) begin
        syncs_done[c]++;
        if (syncs_done[c] > syncs_pushed[c])
          fail($sformatf("cq_sync_done[%0d] with no TSYNC waiting", c));
      end
    end

    // stream controls
    for (int c = 0; c < 4; c++) begin
      want_command[c] = 1'b0;
      force_command[c] = 1'b0;
      command_word[c] = '0;
      steps = 0;
      while (go && !in_reset && steps < 8) begin
        steps++;
        e = entry(c);
        ctrl = int'(e[159:152]);
        arg = int'(e[151:128]);
        if (state[c] == DONE || state[c] == AT_BARRIER)
          break;
        if (ctrl == CTRL_END) begin
          state[c] = DONE;
          break;
        end else if (ctrl == CTRL_PUSH || ctrl == CTRL_CMD_FILL) begin
          want_command[c] = 1'b1;
          command_word[c] = e[127:0];
          if (ctrl == CTRL_CMD_FILL && command_credits[c] == 0 && command_quiet[c] >= QUIET) begin
            // the blocked head holds one entry at most
            if (fill_count[c] < 15)
              fail($sformatf("core %0d took only %0d commands behind a blocked head", c, fill_count[c]));
            fill_count[c] = 0;
            want_command[c] = 1'b0;
            pc[c]++;
            continue;
          end
          break;
        end else if (ctrl == CTRL_CMD_FORCE) begin
          if (command_credits[c] == 0 && command_quiet[c] >= QUIET) begin
            want_command[c] = 1'b1;
            force_command[c] = 1'b1;
            command_word[c] = e[127:0];
          end
          break;
        end else if (ctrl == CTRL_DRAIN_FILL) begin
          if (state[c] != PUSHING) begin
            state[c] = PUSHING;
            drain_left[c] = fill_count[c];
          end
          if (drain_left[c] == 0) begin
            state[c] = FETCH;
            pc[c]++;
            continue;
          end
          want_command[c] = 1'b1;
          command_word[c] = e[127:0];
          break;
        end else if (ctrl == CTRL_SCALAR_FILL) begin
          if (!scalar_filling[c]) begin
            scalar_filling[c] = 1'b1;
            fill_count[c] = 0;
          end
          if (scalar_credits[c] == 0 && scalar_quiet[c] >= QUIET) begin
            scalar_filling[c] = 1'b0;
            if (fill_count[c] < 16)
              fail($sformatf("core %0d took only %0d scalars into a blocked queue", c, fill_count[c]));
            pc[c]++;
            continue;
          end
          break;
        end else if (ctrl == CTRL_SCALAR_FORCE) begin
          break;
        end else if (ctrl == CTRL_WAIT_SYNC) begin
          if (syncs_done[c] != syncs_pushed[c])
            break;
          pc[c]++;
        end else if (ctrl == CTRL_BARRIER) begin
          state[c] = AT_BARRIER;
          at_barrier[c] = 1'b1;
          barrier_number[c] = arg;
          break;
        end else if (ctrl == CTRL_IDLE) begin
          if (state[c] != WAITING) begin
            state[c] = WAITING;
            idle_left[c] = arg;
          end
          if (idle_left[c] > 0) begin
            idle_left[c]--;
            break;
          end
          state[c] = FETCH;
          pc[c]++;
        end else if (ctrl == CTRL_ENG_HOLD) begin
          eng_hold <= arg[0];
          pc[c]++;
        end else if (ctrl == CTRL_L2_HOLD) begin
          l2_hold <= arg[0];
          pc[c]++;
        end else if (ctrl == CTRL_WAIT_ENG_HELD) begin
          if (eng_held < arg)
            break;
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_ENG_HELD) begin
          if (eng_held != arg)
            fail($sformatf("engine holds %0d operations, expected %0d", eng_held, arg));
          pc[c]++;
        end else if (ctrl == CTRL_WAIT_L2_OUT) begin
          if (l2_outstanding < arg)
            break;
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_L2_OUT) begin
          if (l2_outstanding != arg)
            fail($sformatf("%0d L2 requests outstanding, expected %0d", l2_outstanding, arg));
          pc[c]++;
        end else if (ctrl == CTRL_L2_INJECT) begin
          l2_inject <= 1'b1;
          l2_inject_arg <= 12'(arg);
          pc[c]++;
        end else if (ctrl == CTRL_ENG_INJECT) begin
          eng_inject <= 1'b1;
          eng_inject_id <= 3'(arg);
          pc[c]++;
        end else if (ctrl == CTRL_RESET_CLK) begin
          if (state[c] != WAITING) begin
            state[c] = WAITING;
            reset_request <= 1'b1;
            reset_cycles <= arg;
          end
          break;
        end else if (ctrl == CTRL_RESET_MARK) begin
          if (!restart_pending[c])
            break;
          restart_pending[c] = 1'b0;
          state[c] = FETCH;
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_NO_REQ) begin
          if (line_touched[arg])
            fail($sformatf("line %03x requested while its load had to wait", arg));
          pc[c]++;
        end else if (ctrl == CTRL_ROW_WINDOW) begin
          row_window_start <= arg & 12'hFFF;
          row_window_end <= arg >> 12;
          pc[c]++;
        end else if (ctrl == CTRL_TWINDOW_START) begin
          twindow_start <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_TWINDOW_END) begin
          twindow_end <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_STREAM_WINDOW) begin
          // arg: 64-byte transposed units to let pass, then the units the window holds
          swindow_arm <= 1'b1;
          swindow_skip <= arg & 12'hFFF;
          swindow_count <= arg >> 12;
          pc[c]++;
        end else if (ctrl == CTRL_MARK_PUSH) begin
          mark_pending[c] = 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_STORE) begin
          // arg: first line of a row-major TSTORE pushed after MARK_PUSH, and its limit
          store_check <= 1'b1;
          store_check_arg <= arg;
          pc[c]++;
        end else if (ctrl == CTRL_RESET_AHB) begin
          ahb_reset_request <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_L2_QUICK) begin
          l2_quick <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_L2_DUP) begin
          l2_dup <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_REQ) begin
          if (!line_touched[arg])
            fail($sformatf("line %03x not requested: its load overlaps no waiting store and was held back", arg));
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_ORDER) begin
          // arg: load's first line, store's last line, and whether the load had to wait
          read_line = arg & 1023;
          write_line = (arg >> 10) & 1023;
          if (line_first_read[read_line] == 0 || line_last_write[write_line] == 0)
            fail($sformatf("line %03x read or line %03x written not seen", read_line, write_line));
          else if (arg[20] && line_first_read[read_line] < line_last_write[write_line])
            fail($sformatf("line %03x read in cycle %0d, before the last write of an overlapping older store (line %03x, cycle %0d)",
                           read_line, line_first_read[read_line], write_line, line_last_write[write_line]));
          else if (!arg[20] && line_first_read[read_line] > line_last_write[write_line])
            fail($sformatf("line %03x read in cycle %0d, after the last write of an older store it does not overlap (line %03x, cycle %0d)",
                           read_line, line_first_read[read_line], write_line, line_last_write[write_line]));
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_CREDITS) begin
          // once the credit pulses have stopped, the core holds exactly arg of each kind
          if (!cq_active || command_quiet[c] < QUIET || scalar_quiet[c] < QUIET)
            break;
          if (command_credits[c] != arg || scalar_credits[c] != arg)
            fail($sformatf("core %0d holds %0d command and %0d scalar credits, expected %0d of each", c,
                           command_credits[c], scalar_credits[c], arg));
          pc[c]++;
        end else if (ctrl == CTRL_TOUCH_CLEAR) begin
          touch_clear <= 1'b1;
          pc[c]++;
        end else if (ctrl == CTRL_L2_LATE) begin
          l2_late <= 1'b1;
          l2_late_arg <= 24'(arg);
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_AHEAD) begin
          // arg: a slot whose load's row 0 must have been requested before the eng_done of the
          // operation tagged op[15:8]
          read_line = arg & 31;
          write_line = (arg >> 8) & 255;
          if (slot_read_request[read_line] == 0 || tag_done[write_line] == 0)
            fail($sformatf("slot %0d read or operation tag %02x done not seen", read_line, write_line));
          else if (slot_read_request[read_line] >= tag_done[write_line])
            fail($sformatf("load of slot %0d sent row 0 in cycle %0d, not before operation tag %02x was done (cycle %0d)",
                           read_line, slot_read_request[read_line], write_line, tag_done[write_line]));
          pc[c]++;
        end else if (ctrl == CTRL_WAIT_SYNC_BY) begin
          if (sync_deadline[c] < 0)
            sync_deadline[c] = now + arg;
          if (syncs_done[c] == syncs_pushed[c]) begin
            $display("CHECK core %0d: TSYNC done %0d cycles after the wait began, limit %0d", c,
                     now + arg - sync_deadline[c], arg);
            sync_deadline[c] = -1;
            pc[c]++;
            continue;
          end
          if (now == sync_deadline[c])
            fail($sformatf("core %0d: TSYNC not done %0d cycles after the wait began", c, arg));
          break;
        end else if (ctrl == CTRL_CHECK_WITHIN) begin
          // arg: slot, op[15:8] of an operation that reads it, and the most cycles from the slot's
          // last L2 answer to the operation's transfer
          read_line = arg & 31;
          write_line = (arg >> 5) & 255;
          if (slot_last_answer[read_line] == 0 || tag_received[write_line] == 0)
            fail($sformatf("slot %0d answer or operation tag %02x not seen", read_line, write_line));
          else begin
            $display("CHECK core %0d: operation tag %02x taken %0d cycles after the last answer for slot %0d, limit %0d",
                     c, write_line, tag_received[write_line] - 1 - slot_last_answer[read_line], read_line, arg >> 13);
            if (tag_received[write_line] - 1 - slot_last_answer[read_line] > (arg >> 13))
              fail($sformatf("operation tag %02x taken %0d cycles after the last answer for slot %0d, limit %0d",
                             write_line, tag_received[write_line] - 1 - slot_last_answer[read_line], read_line,
                             arg >> 13));
          end
          pc[c]++;
        end else if (ctrl == CTRL_CHECK_L2_BUSY) begin
          if (l2_outstanding < arg)
            fail($sformatf("%0d L2 requests outstanding, expected at least %0d", l2_outstanding, arg));
          pc[c]++;
        end else if (ctrl == CTRL_ENG_FIRST_READ) begin
          eng_first_arm <= 1'b1;
          eng_first_row <= 9'(arg);
          pc[c]++;
        end else begin
          fail($sformatf("core %0d: unknown control %0d", c, ctrl));
          state[c] = DONE;
          break;
        end
      end
      finished[c] = state[c] == DONE;

      // scalars: the next one of the stream once its command is reached, or a fill
      want_scalar[c] = 1'b0;
      force_scalar[c] = 1'b0;
      scalar_word[c] = '0;
      e = entry(c);
      if (go && !in_reset && scalar_filling[c]) begin
        want_scalar[c] = scalar_credits[c] > 0;
        scalar_word[c] = e[63:0];
      end else if (go && !in_reset && int'(e[159:152]) == CTRL_SCALAR_FORCE) begin
        if (scalar_credits[c] == 0 && scalar_quiet[c] >= QUIET) begin
          want_scalar[c] = 1'b1;
          force_scalar[c] = 1'b1;
          scalar_word[c] = e[63:0];
        end
      end else if (go && !in_reset) begin
        s = scalars[c*SCALAR_ENTRIES + scalar_pc[c]];
        if (s[80] && !s[81] && int'(s[79:64]) <= pc[c]) begin
          want_scalar[c] = 1'b1;
          scalar_word[c] = s[63:0];
        end
      end
    end

    // command bus, one push per cycle, round-robin
    pick = -1;
    for (int k = 0; k < 4; k++) begin
      int c;
      c = (command_turn + k) % 4;
      if (pick < 0 && want_command[c] && (force_command[c] || command_credits[c] > 0) && cq_active &&
          !(random_timing && next_random(random_state) % 4 == 0))
        pick = c;
    end
    if (pick >= 0) begin
      cq_cmd_valid <= 1'b1;
      cq_cmd_core <= 2'(pick);
      cq_cmd_data <= command_word[pick];
      command_turn = (pick + 1) % 4;
      pushes++;
      if (mark_pending[pick]) begin
        push_marked <= 1'b1;
        mark_pending[pick] = 1'b0;
      end
      e = entry(pick);
      ctrl = int'(e[159:152]);
      if (!force_command[pick])
        command_credits[pick]--;
      if (command_word[pick][3:0] == 4'd5)
        syncs_pushed[pick]++;
      if (ctrl == CTRL_DRAIN_FILL)
        drain_left[pick]--;
      else if (ctrl == CTRL_CMD_FILL)
        fill_count[pick]++;
      else
        pc[pick]++;
    end else begin
      cq_cmd_valid <= 1'b0;
      cq_cmd_data <= '0;
    end

    // scalar bus
    pick = -1;
    for (int k = 0; k < 4; k++) begin
      int c;
      c = (scalar_turn + k) % 4;
      if (pick < 0 && want_scalar[c] && (force_scalar[c] || scalar_credits[c] > 0) && cq_active &&
          !(random_timing && next_random(random_state) % 4 == 0))
        pick = c;
    end
    if (pick >= 0) begin
      cq_scalar_valid <= 1'b1;
      cq_scalar_core <= 2'(pick);
      cq_scalar_data <= scalar_word[pick];
      scalar_turn = (pick + 1) % 4;
      if (!force_scalar[pick])
        scalar_credits[pick]--;
      if (force_scalar[pick])
        pc[pick]++;
      else if (scalar_filling[pick])
        fill_count[pick]++;
      else
        scalar_pc[pick]++;
    end else begin
      cq_scalar_valid <= 1'b0;
      cq_scalar_data <= '0;
    end

    // barrier release
    if (barrier_go) begin
      for (int c = 0; c < 4; c++)
        if (state[c] == AT_BARRIER) begin
          state[c] = FETCH;
          at_barrier[c] = 1'b0;
          pc[c]++;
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
