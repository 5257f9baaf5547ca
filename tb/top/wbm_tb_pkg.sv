`timescale 1ns/1ps

package wbm_tb_pkg;

  // case file, see model/gen_cases.py
  localparam logic [31:0] CASE_MAGIC = 32'h56465742;
  localparam int CASE_WORDS = 1 << 17;

  localparam int OP_END = 8'h00;
  localparam int OP_APB = 8'h01;
  localparam int OP_CMD = 8'h02;
  localparam int OP_START = 8'h03;
  localparam int OP_WAIT_PORTS = 8'h04;
  localparam int OP_WAIT_IDLE = 8'h05;
  localparam int OP_WAIT = 8'h06;
  localparam int OP_PRESSURE = 8'h07;
  localparam int OP_RING = 8'h08;
  localparam int OP_CONN = 8'h09;
  localparam int OP_SESSION = 8'h0A;
  localparam int OP_RING_DRAIN = 8'h0B;
  localparam int OP_RESET = 8'h0C;
  localparam int OP_NO_R2T = 8'h0D;
  localparam int OP_MARK = 8'h0E;
  localparam int OP_RING_HOLD = 8'h0F;
  localparam int OP_WINDOW = 8'h10;
  localparam int OP_WAIT_R2T = 8'h11;
  localparam int OP_RELEASE_HOLD = 8'h12;
  localparam int OP_WAIT_HO = 8'h13;
  localparam int OP_POOL = 8'h14;
  localparam int OP_WAIT_FREE = 8'h15;
  localparam int OP_RESET_APB_PHASE = 8'h16;
  localparam int OP_EXPECT_STALL = 8'h17;
  localparam int OP_EVENTS = 8'h18;
  localparam int OP_CHECK_R2TS = 8'h19;
  localparam int OP_R2T_COUNT = 8'h1A;
  localparam int OP_RELEASE_ONE = 8'h1B;
  localparam int OP_FLOOD = 8'h1C;
  localparam int OP_FLOOD_EVENTS = 8'h1D;
  localparam int OP_PAGES = 8'h1E;
  localparam int OP_WITHDRAW = 8'h1F;
  localparam int OP_HO_OFFERED = 8'h40;

  // live initiator
  localparam int OP_LIVE_CONN = 8'h41;
  localparam int OP_LIVE_SHAPE = 8'h42;
  localparam int OP_LIVE_CMD = 8'h43;
  localparam int OP_LIVE_START = 8'h44;
  localparam int OP_LIVE_END = 8'h45;
  localparam int OP_LIVE_WINDOW = 8'h46;
  localparam int OP_RESET_FULL = 8'h30;

  // connection resets in the middle of a PDU
  localparam int OP_BW_HOLD = 8'h47;
  localparam int OP_CONN_STATE = 8'h48;
  localparam int OP_CONN_RESET_CHECK = 8'h49;
  localparam int OP_STOP_ON_ERROR = 8'h4A;

  localparam int SEG_DATA = 0;
  localparam int SEG_STOP = 1;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;

  // registers
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_POOL_BASE = 16'h0008;
  localparam logic [15:0] REG_FREE_PAGES = 16'h000C;
  localparam logic [15:0] REG_EVENT = 16'h0010;
  localparam logic [15:0] REG_EVENT_LOST = 16'h0014;
  localparam logic [15:0] REG_R2TS = 16'h002C;
  localparam logic [15:0] SESSION_BASE = 16'h0800;
  localparam int RING_BASE_LO = 8'h00;
  localparam int RING_BASE_HI = 8'h01;
  localparam int RING_SIZE = 8'h02;
  localparam int RING_RPTR = 8'h03;
  localparam int RING_WPTR = 8'h04;
  localparam int CONN_CTRL = 8'h40;

  function automatic logic [15:0] slice_reg(int port, int index);
    return 16'(32'h1000 + 32'h400 * port + 4 * index);
  endfunction

  function automatic logic [31:0] crc32c_byte(logic [31:0] state, logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? (next >> 1) ^ 32'h82F63B78 : next >> 1;
    end
    return next;
  endfunction

  // must match pattern_byte in model/wbm_model.py
  function automatic logic [7:0] pattern_byte(logic [31:0] key, logic [31:0] offset);
    logic [31:0] value;
    value = (key * 32'h9E3779B1) ^ (offset * 32'h85EBCA77);
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value[7:0];
  endfunction

endpackage
