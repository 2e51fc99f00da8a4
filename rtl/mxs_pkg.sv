// Erinome-MXS shared definitions

package mxs_pkg;

  // flit
  localparam int FLIT_BITS   = 320;
  localparam int HEADER_BITS = 64;
  localparam int DATA_BITS   = 256;

  // header fields
  localparam int OPCODE_LSB     = 0;
  localparam int OPCODE_BITS    = 3;
  localparam int CLASS_LSB      = 3;
  localparam int CLASS_BITS     = 2;
  localparam int FLIT_INDEX_BIT = 5;
  localparam int LAST_BIT       = 6;
  localparam int POISON_BIT     = 7;
  localparam int TAG_LSB        = 8;
  localparam int TAG_BITS       = 8;
  localparam int HOPS_LSB       = 16;
  localparam int HOPS_BITS      = 4;
  localparam int PATH_LSB       = 20;
  localparam int PATH_BITS      = 24;
  localparam int FIELD_BITS     = 3;
  localparam int ATTR_LSB       = 44;
  localparam int ATTR_BITS      = 20;

  // configuration access
  localparam int REG_ADDRESS_LSB  = 44;
  localparam int REG_ADDRESS_BITS = 8;
  localparam int REG_DATA_LSB     = 64;
  localparam int REG_DATA_BITS    = 32;

  // error code in an error response
  localparam int ERROR_CODE_LSB  = 44;
  localparam int ERROR_CODE_BITS = 4;

  // opcodes
  localparam logic [2:0] OP_READ           = 3'd0;
  localparam logic [2:0] OP_WRITE          = 3'd1;
  localparam logic [2:0] OP_CONFIG_READ    = 3'd2;
  localparam logic [2:0] OP_CONFIG_WRITE   = 3'd3;
  localparam logic [2:0] OP_READ_RESPONSE  = 3'd4;
  localparam logic [2:0] OP_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] OP_ERROR_RESPONSE = 3'd6;

  // error codes
  localparam logic [3:0] ERROR_PORT_DISABLED     = 4'd1;
  localparam logic [3:0] ERROR_ADMISSION_TIMEOUT = 4'd2;
  localparam logic [3:0] ERROR_UNKNOWN_OPCODE    = 4'd3;
  localparam logic [3:0] ERROR_TAG_TIMEOUT       = 4'd4;
  localparam logic [3:0] ERROR_CONFIG_REFUSED    = 4'd5;

  // switch-side tag
  localparam int TAG_INDEX_BITS = 6;
  localparam int GENERATION_BITS = 2;

  // sizes
  localparam int PORTS            = 8;
  localparam int LANES            = 2;
  localparam int CLASSES          = 4;
  localparam int LANE_BUFFER_DEPTH = 8;
  localparam int EGRESS_ENTRIES   = 64;
  localparam int STAGING_DEPTH    = 8;
  localparam int SKID_DEPTH       = 6;
  localparam int LINK_RESPONSE_CREDITS = 8;
  localparam int CREDIT_COUNT_BITS = 5;

  // SEC-DED words
  localparam int WORD_BITS     = 64;
  localparam int WORD_DATA_BITS = 57;
  localparam int WORDS         = 6;
  localparam int PAYLOAD_BITS  = WORDS * WORD_DATA_BITS;
  localparam int SIDE_BITS     = PAYLOAD_BITS - FLIT_BITS;

endpackage
