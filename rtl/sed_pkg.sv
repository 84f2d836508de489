// Shared types and constants
package sed_pkg;

  // Sizing
  localparam int STREAMS_PER_LANE = 4;
  localparam int MAX_LANES = 10;
  localparam int MB_BITS = 13;
  localparam int MB_LIMIT = 8192;
  localparam int STATE_BITS = 256;
  localparam int STATE_WORD_BITS = 64;
  localparam int ENGINE_CTX_BITS = 216;

  // Standards
  localparam logic STD_MPEG2 = 1'b0;
  localparam logic STD_VC1 = 1'b1;

  // Slice FIFO descriptor word
  typedef struct packed {
    logic [4:0] stream;
    logic [7:0] start_code;
    logic       unit_start;
    logic       unit_end;
    logic       discontinuity;
    logic       outstanding;
    logic       standard;
    logic       emulation_fault;
    logic [2:0] reserved;
    logic [8:0] byte_count;
  } descriptor_t;

  // Error codes
  typedef enum logic [5:0] {
    ERR_NONE           = 6'd0,
    ERR_UNEXPECTED     = 6'd1,
    ERR_HEADER_VALUE   = 6'd2,
    ERR_MARKER         = 6'd3,
    ERR_SLICE_ORDER    = 6'd4,
    ERR_MB_ADDRESS     = 6'd5,
    ERR_VLC            = 6'd6,
    ERR_RUN            = 6'd7,
    ERR_LEVEL          = 6'd8,
    ERR_MOTION_VECTOR  = 6'd9,
    ERR_TRUNCATED      = 6'd10,
    ERR_OVERSIZE       = 6'd11,
    ERR_EMULATION      = 6'd12,
    ERR_BITPLANE       = 6'd13,
    ERR_ESCAPE_MODE    = 6'd14,
    ERR_NO_EXTENSION   = 6'd15,
    ERR_QUANT          = 6'd16,
    ERR_DC_SIZE        = 6'd17,
    ERR_CBP            = 6'd18,
    ERR_TRAILING       = 6'd19,
    ERR_NO_SEQUENCE    = 6'd20
  } error_code_t;

  // Error record, as queued
  typedef struct packed {
    logic [4:0]  stream;
    logic [5:0]  code;
    logic [12:0] mb_address;
    logic [7:0]  picture;
  } error_record_t;

  // Engine error output, before the lane adds its stream
  typedef struct packed {
    logic [5:0]  code;
    logic [12:0] mb_address;
    logic [7:0]  picture;
  } engine_error_t;

  // Map requests
  typedef enum logic [1:0] {
    MAP_OPEN  = 2'd0,
    MAP_CLEAR = 2'd1,
    MAP_CLOSE = 2'd2,
    MAP_FLAG  = 2'd3
  } map_op_t;

  localparam int FLAG_END_NOT_SEEN = 0;
  localparam int FLAG_PARTLY_PARSED = 1;
  localparam int FLAG_DISCONTINUITY = 2;

  // OPEN: first = width in macroblocks, last = height in macroblocks
  typedef struct packed {
    logic [1:0]  op;
    logic [12:0] first;
    logic [12:0] last;
    logic [2:0]  flags;
  } engine_map_t;

  typedef struct packed {
    logic [4:0]  stream;
    logic [1:0]  op;
    logic [12:0] first;
    logic [12:0] last;
    logic [2:0]  flags;
  } map_request_t;

  // Memory BIST command bus, broadcast to every wrapper
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       port_b;
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       data;
  } bist_bus_t;

  // Report record types
  localparam logic [7:0] RECORD_ERROR = 8'h01;
  localparam logic [7:0] RECORD_MAP = 8'h02;

endpackage
