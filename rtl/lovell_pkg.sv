// Lovell-TOE shared sizes, field positions and codes
package lovell_pkg;

  // Slot count (3 to 6)
  localparam int NUM_SLOTS = 6;
  localparam int SLOT_BITS = 3;

  // Table and pool
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int INDEX_BITS = 9;
  localparam int POOL_ENTRIES = 128;
  localparam int LINK_BITS = 7;
  localparam int CSTORE_WORDS = 256;

  // Header beat
  localparam int HDR_ID_LO = 0;
  localparam int HDR_SEQ_LO = 96;
  localparam int HDR_ACK_LO = 128;
  localparam int HDR_LEN_LO = 160;
  localparam int HDR_WINDOW_LO = 176;
  localparam int HDR_FLAGS_LO = 192;
  localparam int HDR_HANDLE_LO = 200;

  // Header flags
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;

  // Context words
  localparam int CTX_RCV_NXT = 0;
  localparam int CTX_SND_UNA = 1;
  localparam int CTX_WINDOWS = 2;
  localparam int CTX_CONTROL = 3;
  localparam int CTX_HOLD_START = 4;
  localparam int CTX_HOLD_LINK = 5;
  localparam int CTX_SEG_COUNT = 6;
  localparam int CTX_LAST_TIME = 7;

  // Connection states
  localparam logic [3:0] STATE_CLOSED = 4'd0;
  localparam logic [3:0] STATE_ESTABLISHED = 4'd1;
  localparam logic [3:0] STATE_CLOSE_WAIT = 4'd2;

  // Descriptor
  localparam int RES_ID_LO = 0;
  localparam int RES_SEQ_LO = 96;
  localparam int RES_RCV_NXT_LO = 128;
  localparam int RES_LEN_LO = 160;
  localparam int RES_HANDLE_LO = 176;
  localparam int RES_TIME_HDR_LO = 192;
  localparam int RES_TIME_CTX_LO = 208;
  localparam int RES_ACTION_LO = 224;
  localparam int RES_STATE_LO = 228;
  localparam int RES_INDEX_LO = 232;
  localparam int RES_HIT = 241;
  localparam int RES_SLOT_LO = 242;
  localparam int RES_FLAGS_LO = 245;

  // Descriptor actions
  localparam logic [3:0] ACT_DELIVER = 4'd0;
  localparam logic [3:0] ACT_STORED = 4'd1;
  localparam logic [3:0] ACT_DUPLICATE = 4'd2;
  localparam logic [3:0] ACT_ACK_ONLY = 4'd3;
  localparam logic [3:0] ACT_FIN = 4'd4;
  localparam logic [3:0] ACT_RESET = 4'd5;
  localparam logic [3:0] ACT_DROP_WINDOW = 4'd6;
  localparam logic [3:0] ACT_DROP_POOL = 4'd7;
  localparam logic [3:0] ACT_DROP_STATE = 4'd8;
  localparam logic [3:0] ACT_MISS = 4'd9;
  localparam logic [3:0] ACT_PARITY = 4'd10;

  // Tag word: ID, valid, byte parity, valid parity
  localparam int TAG_VALID = 96;
  localparam int TAG_PARITY_LO = 97;
  localparam int TAG_VALID_PARITY = 109;

  // Miss/install first beat
  localparam int MSG_SET_LO = 96;
  localparam int MSG_WAY = 104;
  localparam int MSG_TYPE_LO = 108;
  localparam int MSG_PARITY = 112;
  localparam logic [3:0] MSG_MISS = 4'd1;
  localparam logic [3:0] MSG_EVICT = 4'd2;
  localparam logic [3:0] MSG_INSTALL = 4'd1;
  localparam logic [3:0] MSG_REMOVE = 4'd2;

  // Ring beat
  localparam int RING_DATA_LO = 0;
  localparam int RING_STATUS_LO = 32;
  localparam int RING_ADDRESS_LO = 40;
  localparam int RING_HOP_LO = 56;
  localparam int RING_OP_LO = 62;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_DONE = 2'd2;
  localparam logic [1:0] RING_WRITE_DONE = 2'd3;
  localparam logic [7:0] RING_OK = 8'd0;
  localparam logic [7:0] RING_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] RING_BUSY = 8'd2;

  // Ring registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CTRL = 16'h0002;
  localparam logic [15:0] REG_CS_ADDR = 16'h0003;
  localparam logic [15:0] REG_CS_DATA_LO = 16'h0004;
  localparam logic [15:0] REG_CS_DATA_HI = 16'h0005;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0006;
  localparam logic [15:0] REG_SEGMENTS = 16'h0010;
  localparam logic [15:0] REG_MISSES = 16'h0011;
  localparam logic [15:0] REG_DROPS = 16'h0012;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0013;
  localparam logic [15:0] REG_INSTALLS = 16'h0014;
  localparam logic [15:0] REG_EVICTIONS = 16'h0015;
  localparam logic [15:0] REG_POOL_FREE = 16'h0016;
  localparam logic [15:0] REG_TIME = 16'h0017;
  localparam logic [31:0] SLICE_ID = 32'h4C544F45;

  // Core-side commands from the ring
  localparam logic [1:0] CMD_CTRL = 2'd0;
  localparam logic [1:0] CMD_CSTORE = 2'd1;
  localparam logic [1:0] CMD_SNAPSHOT = 2'd2;

  localparam int RESET_SWEEP_CYCLES = 256;

endpackage
