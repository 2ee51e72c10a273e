package fkh_pkg;

  // sizing
  localparam int NUM_BANKS = 6;
  localparam int BANK_W = 3;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int TABLE_SIZE = 128;

  // link widths
  localparam int DESC_W = 640;
  localparam int RES_W = 448;
  localparam int KEY_W = 320;
  localparam int HASH_W = 32;
  localparam int SECRET_W = 352;
  localparam int TABLE_W = 384;
  localparam int READBACK_W = 384;
  localparam int WINDOW_W = 256;
  localparam int WORD_W = 128;
  localparam int ENTRY_W = 32;

  // descriptor kinds
  localparam logic [3:0] KIND_LOOKUP = 4'd0;
  localparam logic [3:0] KIND_INSERT = 4'd1;
  localparam logic [3:0] KIND_DELETE = 4'd2;
  localparam logic [3:0] KIND_WRITE_SECRET = 4'd3;
  localparam logic [3:0] KIND_WRITE_TABLE = 4'd4;
  localparam logic [3:0] KIND_WRITE_EPOCH = 4'd5;
  localparam logic [3:0] KIND_READ_SECRET = 4'd6;
  localparam logic [3:0] KIND_READ_TABLE = 4'd7;
  localparam logic [3:0] KIND_READ_ENTRY = 4'd8;

  // result status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_FULL = 3'd2;
  localparam logic [2:0] STATUS_COLLISION = 3'd3;
  localparam logic [2:0] STATUS_ERROR = 3'd7;

  // protocols with layer-4 fields
  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP = 8'd6;
  localparam logic [7:0] PROTO_UDP = 8'd17;
  localparam logic [7:0] PROTO_ESP = 8'd50;
  localparam logic [7:0] PROTO_ICMPV6 = 8'd58;
  localparam logic [7:0] PROTO_SCTP = 8'd132;

  // descriptor fields, flow kinds
  localparam int D_KIND = 0;
  localparam int D_VERSION = 4;
  localparam int D_PROTOCOL = 5;
  localparam int D_ZONE = 13;
  localparam int D_OFFSET = 29;
  localparam int D_SRC_ADDR = 34;
  localparam int D_DST_ADDR = 162;
  localparam int D_HANDLE = 290;
  localparam int D_STATE = 303;
  localparam int D_WINDOW = 384;

  // descriptor fields, configuration kinds
  localparam int D_PAYLOAD = 32;
  localparam int D_RB_BANK = 32;
  localparam int D_RB_BUCKET = 40;
  localparam int D_RB_WAY = 48;

  // result fields
  localparam int R_KEY = 0;
  localparam int R_HASH = 320;
  localparam int R_HIT = 384;
  localparam int R_HANDLE = 385;
  localparam int R_STATE = 398;
  localparam int R_AGE = 401;
  localparam int R_KIND = 403;
  localparam int R_STATUS = 407;

  // hash split
  localparam int H_INDEX = 0;
  localparam int H_BUCKET = 7;
  localparam int H_SIGNATURE = 15;

  // bucket entry: {state 3, age 2, handle 13, signature 14}
  localparam int E_SIGNATURE = 0;
  localparam int E_HANDLE = 14;
  localparam int E_AGE = 27;
  localparam int E_STATE = 29;

  // per-descriptor fields that travel with it from IN to D
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [3:0] kind;
    logic [12:0] handle;
    logic [2:0] state;
    logic error;
  } tag_t;

  localparam int TAG_W = $bits(tag_t);

endpackage
