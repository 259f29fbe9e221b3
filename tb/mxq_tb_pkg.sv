`timescale 1ns/1ps
// Shared testbench constants and functions, equal to model/mxq_model.py and model/gen_cases.py
package mxq_tb_pkg;

  // stream control codes
  localparam int CTRL_END            = 0;
  localparam int CTRL_PUSH           = 1;
  localparam int CTRL_WAIT_SYNC      = 2;
  localparam int CTRL_BARRIER        = 3;
  localparam int CTRL_IDLE           = 4;
  localparam int CTRL_ENG_HOLD       = 5;
  localparam int CTRL_WAIT_ENG_HELD  = 6;
  localparam int CTRL_CHECK_ENG_HELD = 7;
  localparam int CTRL_L2_HOLD        = 8;
  localparam int CTRL_WAIT_L2_OUT    = 9;
  localparam int CTRL_CHECK_L2_OUT   = 10;
  localparam int CTRL_L2_INJECT      = 11;
  localparam int CTRL_ENG_INJECT     = 12;
  localparam int CTRL_RESET_CLK      = 13;
  localparam int CTRL_RESET_MARK     = 14;
  localparam int CTRL_CHECK_NO_REQ   = 15;
  localparam int CTRL_CMD_FILL       = 16;
  localparam int CTRL_CMD_FORCE      = 17;
  localparam int CTRL_SCALAR_FILL    = 18;
  localparam int CTRL_SCALAR_FORCE   = 19;
  localparam int CTRL_DRAIN_FILL     = 20;
  localparam int CTRL_ROW_WINDOW     = 21;
  localparam int CTRL_TWINDOW_START  = 22;
  localparam int CTRL_TWINDOW_END    = 23;
  localparam int CTRL_RESET_AHB      = 24;
  localparam int CTRL_L2_QUICK       = 25;
  localparam int CTRL_ENG_FIRST_READ = 26;
  localparam int CTRL_L2_DUP         = 27;
  localparam int CTRL_TOUCH_CLEAR    = 28;
  localparam int CTRL_CHECK_REQ      = 29;
  localparam int CTRL_CHECK_ORDER    = 30;
  localparam int CTRL_CHECK_CREDITS  = 31;
  localparam int CTRL_L2_LATE        = 32;
  localparam int CTRL_CHECK_AHEAD    = 33;
  localparam int CTRL_WAIT_SYNC_BY   = 34;
  localparam int CTRL_CHECK_L2_BUSY  = 35;
  localparam int CTRL_CHECK_WITHIN   = 36;
  localparam int CTRL_STREAM_WINDOW  = 37;
  localparam int CTRL_MARK_PUSH      = 38;
  localparam int CTRL_CHECK_STORE    = 39;

  // L2 line flags
  localparam int LINE_VALID       = 1;
  localparam int LINE_WRITE_ERROR = 2;
  localparam int LINE_READ_ERROR  = 4;
  localparam int LINE_SLOW        = 8;
  localparam int LINE_FAST        = 16;
  localparam int LINE_CHECK       = 32;
  localparam int LINE_STEADY      = 64;

  // file sizes
  localparam int CMD_ENTRIES    = 512;
  localparam int SCALAR_ENTRIES = 512;
  localparam int SYNC_ENTRIES   = 64;
  localparam int CHECK_ENTRIES  = 256;
  localparam int OPS_ENTRIES    = 256;

  // expected engine operation flags
  localparam int OP_VALID      = 1;
  localparam int OP_REPEAT     = 2;
  localparam int OP_RESET      = 4;
  localparam int OP_ANY_SCALAR = 8;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // initial contents of an L2 line, from its 42-bit line address
  function automatic logic [511:0] line_data(input logic [41:0] line);
    logic [31:0] upper;
    logic [31:0] seed;
    logic [511:0] row;
    upper = line[41:10];
    seed = upper * 32'h9E3779B9;
    for (int w = 0; w < 16; w++)
      row[32*w +: 32] = mix32(seed ^ {18'd0, line[9:0], 4'd0} ^ 32'(w));
    return row;
  endfunction

  function automatic logic [31:0] signature(input logic [511:0] row);
    logic [31:0] value;
    value = 32'h811C9DC5;
    for (int w = 0; w < 16; w++)
      value = mix32(value ^ row[32*w +: 32]);
    return value;
  endfunction

  // xorshift generator, one state per bench part
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
