// Kaolin-SMU shared widths, program word fields and codes
package smu_pkg;

  // unit sizes
  localparam int PIPES = 4;
  localparam int BANKS = 8;
  localparam int INDEX_WIDTH = 13;
  localparam int ENTRY_WIDTH = 10;
  localparam int PROG_WIDTH = 4;
  localparam int PROGRAMS = 16;
  localparam int WORD_WIDTH = 32;
  localparam int TAG_WIDTH = 8;

  // flow-control depths
  localparam int QUEUE_DEPTH = 4;
  localparam int INGRESS_DEPTH = 6;
  localparam int RSP_QUEUE_DEPTH = 5;
  localparam int RSP_BUFFER_DEPTH = 2;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // reset sequencing, in clk_core cycles after the synchronized core reset is released
  localparam int LINK_START_CYCLES = 16;

  // configuration operations on the bank bus
  localparam logic [1:0] CFG_PROG_WRITE = 2'd0;
  localparam logic [1:0] CFG_READ = 2'd1;
  localparam logic [1:0] CFG_WRITE_LO = 2'd2;
  localparam logic [1:0] CFG_WRITE_HI = 2'd3;

  // program conditions
  localparam logic [2:0] COND_ALWAYS = 3'd0;
  localparam logic [2:0] COND_NEVER = 3'd1;
  localparam logic [2:0] COND_EQ = 3'd2;
  localparam logic [2:0] COND_NE = 3'd3;
  localparam logic [2:0] COND_ULT = 3'd4;
  localparam logic [2:0] COND_UGE = 3'd5;
  localparam logic [2:0] COND_SLT = 3'd6;
  localparam logic [2:0] COND_SGE = 3'd7;

  // half updates
  localparam logic [3:0] UPD_KEEP = 4'd0;
  localparam logic [3:0] UPD_SET = 4'd1;
  localparam logic [3:0] UPD_ADD = 4'd2;
  localparam logic [3:0] UPD_SUB = 4'd3;
  localparam logic [3:0] UPD_UMIN = 4'd4;
  localparam logic [3:0] UPD_UMAX = 4'd5;
  localparam logic [3:0] UPD_OR = 4'd6;
  localparam logic [3:0] UPD_AND = 4'd7;
  localparam logic [3:0] UPD_XOR = 4'd8;
  localparam logic [3:0] UPD_CLEAR = 4'd9;

  // returned value
  localparam logic [2:0] RET_OLD_LO = 3'd0;
  localparam logic [2:0] RET_OLD_HI = 3'd1;
  localparam logic [2:0] RET_NEW_LO = 3'd2;
  localparam logic [2:0] RET_NEW_HI = 3'd3;
  localparam logic [2:0] RET_COND = 3'd4;

  // program word fields
  localparam int PW_COND_LSB = 0;
  localparam int PW_COND_HALF = 3;
  localparam int PW_COND_OPERAND = 4;
  localparam int PW_LO_TRUE_LSB = 5;
  localparam int PW_LO_FALSE_LSB = 9;
  localparam int PW_HI_TRUE_LSB = 13;
  localparam int PW_HI_FALSE_LSB = 17;
  localparam int PW_LO_OPERAND = 21;
  localparam int PW_HI_OPERAND = 22;
  localparam int PW_RET_LSB = 23;

  // what an unloaded program does: never, keep both halves, return old lo
  localparam logic [31:0] PROG_UNLOADED = {6'd0, RET_OLD_LO, 2'b00, UPD_KEEP, UPD_KEEP, UPD_KEEP, UPD_KEEP, 2'b00, COND_NEVER};

endpackage
