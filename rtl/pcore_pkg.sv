// Microword layout and codes of the protocol core
package pcore_pkg;

  // Microword fields
  localparam int UW_SRC_A_LO = 58;
  localparam int UW_SRC_B_LO = 52;
  localparam int UW_DEST_LO = 46;
  localparam int UW_ALU_LO = 43;
  localparam int UW_INVERT = 42;
  localparam int UW_TEST_LO = 38;
  localparam int UW_FLAG_LO = 36;
  localparam int UW_BRANCH = 35;
  localparam int UW_TARGET_LO = 27;
  localparam int UW_SPECIAL_LO = 24;
  localparam int UW_ACTION_LO = 20;
  localparam int UW_IMMEDIATE_LO = 0;

  // Operand and destination codes
  localparam logic [5:0] OPD_ZERO = 6'd0;
  localparam logic [5:0] OPD_ID0 = 6'd1;
  localparam logic [5:0] OPD_ID1 = 6'd2;
  localparam logic [5:0] OPD_ID2 = 6'd3;
  localparam logic [5:0] OPD_SEQ = 6'd4;
  localparam logic [5:0] OPD_ACK = 6'd5;
  localparam logic [5:0] OPD_LEN = 6'd6;
  localparam logic [5:0] OPD_WINDOW = 6'd7;
  localparam logic [5:0] OPD_FLAGS = 6'd8;
  localparam logic [5:0] OPD_HANDLE = 6'd9;
  localparam logic [5:0] OPD_RCV_NXT = 6'd10;
  localparam logic [5:0] OPD_SND_UNA = 6'd11;
  localparam logic [5:0] OPD_CTX2 = 6'd12;
  localparam logic [5:0] OPD_CTX3 = 6'd13;
  localparam logic [5:0] OPD_HOLD_START = 6'd14;
  localparam logic [5:0] OPD_CTX5 = 6'd15;
  localparam logic [5:0] OPD_SEG_COUNT = 6'd16;
  localparam logic [5:0] OPD_LAST_TIME = 6'd17;
  localparam logic [5:0] OPD_SND_WND = 6'd18;
  localparam logic [5:0] OPD_DROP_COUNT = 6'd19;
  localparam logic [5:0] OPD_RCV_WND = 6'd20;
  localparam logic [5:0] OPD_STATE = 6'd21;
  localparam logic [5:0] OPD_HOLD_VALID = 6'd22;
  localparam logic [5:0] OPD_HOLD_LEN = 6'd23;
  localparam logic [5:0] OPD_HOLD_LINK = 6'd24;
  localparam logic [5:0] OPD_HOLD_LINK_VALID = 6'd25;
  localparam logic [5:0] OPD_CTX_SPARE = 6'd26;
  localparam logic [5:0] OPD_TIME = 6'd27;
  localparam logic [5:0] OPD_IMMEDIATE = 6'd28;
  localparam logic [5:0] OPD_SCRATCH0 = 6'd32;

  // ALU operations
  localparam logic [2:0] ALU_ADD = 3'd0;
  localparam logic [2:0] ALU_SUB = 3'd1;
  localparam logic [2:0] ALU_AND = 3'd2;
  localparam logic [2:0] ALU_OR = 3'd3;
  localparam logic [2:0] ALU_XOR = 3'd4;
  localparam logic [2:0] ALU_ANDN = 3'd5;
  localparam logic [2:0] ALU_PASS_A = 3'd6;
  localparam logic [2:0] ALU_PASS_B = 3'd7;

  // Tests on the slot
  localparam logic [3:0] TEST_ALWAYS = 4'd0;
  localparam logic [3:0] TEST_HIT = 4'd1;
  localparam logic [3:0] TEST_PARITY = 4'd2;
  localparam logic [3:0] TEST_FIN = 4'd3;
  localparam logic [3:0] TEST_SYN = 4'd4;
  localparam logic [3:0] TEST_RST = 4'd5;
  localparam logic [3:0] TEST_ACK = 4'd6;
  localparam logic [3:0] TEST_ESTABLISHED = 4'd7;
  localparam logic [3:0] TEST_CLOSE_WAIT = 4'd8;
  localparam logic [3:0] TEST_OPEN = 4'd9;
  localparam logic [3:0] TEST_LEN_ZERO = 4'd10;
  localparam logic [3:0] TEST_HOLD = 4'd11;
  localparam logic [3:0] TEST_POOL_FAIL = 4'd12;

  // ALU flags
  localparam logic [1:0] FLAG_ALWAYS = 2'd0;
  localparam logic [1:0] FLAG_ZERO = 2'd1;
  localparam logic [1:0] FLAG_POSITIVE = 2'd2;
  localparam logic [1:0] FLAG_BELOW = 2'd3;

  // Special operations
  localparam logic [2:0] SPECIAL_NONE = 3'd0;
  localparam logic [2:0] SPECIAL_ABSORB = 3'd1;
  localparam logic [2:0] SPECIAL_STORE = 3'd2;
  localparam logic [2:0] SPECIAL_RELEASE = 3'd3;
  localparam logic [2:0] SPECIAL_FINISH = 3'd4;

  // Out-of-order engine operations (the low bits of the special code)
  localparam logic [1:0] LIST_ABSORB = 2'd1;
  localparam logic [1:0] LIST_STORE = 2'd2;
  localparam logic [1:0] LIST_RELEASE = 2'd3;

endpackage
