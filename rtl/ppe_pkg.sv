package ppe_pkg;

  // sizing
  localparam int NUM_ENGINES = 8;
  localparam int NUM_CONTEXTS = 5;
  localparam int NUM_SLOTS = 32;
  localparam int CREDIT_WIDTH = 6;

  // engine storage
  localparam int SLOT_BITS = 5;
  localparam int BANK_ADDR_BITS = 6;
  localparam int NUM_REGS = 8;
  localparam int REG_BITS = 16;
  localparam int STEP_BITS = 8;
  localparam int BASE_WORD_BITS = 5;

  // header and result
  localparam int BEAT_BITS = 512;
  localparam int SIDE_BITS = 32;
  localparam int CHUNK_BITS = 256;
  localparam int RESULT_BITS = 256;
  localparam int WINDOW_BYTES = 64;
  localparam int HEADER_BYTES = 128;
  localparam int MAX_BASE = 124;

  // lookup
  localparam int KEY_BITS = 128;
  localparam int RSP_BITS = 64;
  localparam int CTX_BITS = 3;
  localparam int TAG_BITS = 6;
  localparam int TABLE_DEPTH = 32;

  // instruction word fields
  localparam int INSN_BITS = 128;
  localparam int PC_BITS = 8;
  localparam int F_OFF_LO = 0;
  localparam int F_MASK_LO = 6;
  localparam int F_VALUE_LO = 22;
  localparam int F_COND_LO = 38;
  localparam int F_TARGET_LO = 40;
  localparam int F_OP_LO = 48;
  localparam int F_RD_LO = 52;
  localparam int F_SRC_LO = 55;
  localparam int F_IMM_LO = 59;
  localparam int F_COPY_LO = 75;
  localparam int OFFSET_COPIES = 7;

  // conditions
  localparam logic [1:0] COND_NEVER = 2'd0;
  localparam logic [1:0] COND_ALWAYS = 2'd1;
  localparam logic [1:0] COND_EQ = 2'd2;
  localparam logic [1:0] COND_NE = 2'd3;

  // operations
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_AND = 4'd2;
  localparam logic [3:0] OP_SHL = 4'd3;
  localparam logic [3:0] OP_SHR = 4'd4;
  localparam logic [3:0] OP_KEY = 4'd5;
  localparam logic [3:0] OP_LOOKUP = 4'd6;
  localparam logic [3:0] OP_WIN = 4'd7;
  localparam logic [3:0] OP_END = 4'd8;

  // source operands
  localparam logic [3:0] SRC_LR0 = 4'd8;
  localparam logic [3:0] SRC_FIELD = 4'd12;
  localparam logic [3:0] SRC_BASE = 4'd13;

  // result fields
  localparam int R_REGS_LO = 0;
  localparam int R_LR_LO = 128;
  localparam int R_SIDE_LO = 192;
  localparam int R_CODE_LO = 224;
  localparam int R_PC_LO = 232;
  localparam int R_LOOKUP_BIT = 240;
  localparam int R_LIMIT_BIT = 241;
  localparam int STEP_LIMIT = 255;
  localparam logic [7:0] LIMIT_CODE = 8'hFF;

  // program word on the header bus
  localparam int PROG_ADDR_LO = 128;

  // ring messages
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_REPLY = 2'd2;
  localparam logic [1:0] RING_OTHER = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_NO_REG = 2'd3;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ENGINE_ENABLE = 16'h0001;
  localparam logic [15:0] REG_IMEM_ADDR = 16'h0002;
  localparam logic [15:0] REG_IMEM_MASK = 16'h0003;
  localparam logic [15:0] REG_IMEM_DATA0 = 16'h0004;
  localparam logic [15:0] REG_IMEM_DATA3 = 16'h0007;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_HEADER_COUNT = 16'h0009;
  localparam logic [15:0] REG_RESULT_COUNT = 16'h000A;
  localparam logic [15:0] REG_DROP_COUNT = 16'h000B;
  localparam logic [15:0] REG_DISPATCH_LIMIT = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5050_4501;

  // scan
  localparam int ENGINE_CHAINS = 10;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_PORTS = TOP_CHAINS + NUM_ENGINES * ENGINE_CHAINS;

  // cluster top
  localparam int ENGINE_BITS = 3;
  localparam int RING_BITS = 64;
  localparam int REG_ADDR_BITS = 16;
  localparam int REG_DATA_BITS = 32;
  localparam logic [15:0] REG_LAST = 16'h000C;
  localparam int ORDER_DEPTH = NUM_ENGINES * NUM_SLOTS;
  localparam int RESULT_DELAY = 2;
  localparam int RESULT_BUFFER_DEPTH = 6;
  localparam int PKT_SYNC_STAGES = 3;
  localparam int RING_SYNC_STAGES = 2;

endpackage
