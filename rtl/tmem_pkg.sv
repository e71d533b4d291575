// Shared sizes and encodings of the tile memory.
package tmem_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int ADDR_WIDTH = 11;
  localparam int WORD_WIDTH = 8;
  localparam int DATA_WIDTH = 128;
  localparam int MASK_WIDTH = 16;
  localparam int TAG_WIDTH = 8;
  localparam int FIELDS = 8;
  localparam int SPLIT_WIDTH = 12;
  localparam int SPLIT_MAX = 2048;

  // ORDERING
  // The depth is 40, the accepted depth nearest the planned size. Benches of the other accepted
  // depths set TMEM_SB_DEPTH.
`ifdef TMEM_SB_DEPTH
  localparam int SB_DEPTH = `TMEM_SB_DEPTH;
`else
  localparam int SB_DEPTH = 40;
`endif
  localparam int ORDER_LANES = 2;
  localparam int POSITION_WIDTH = 12;
  localparam int SEQUENCE_WIDTH = 16;
  localparam int GROUP_WIDTH = 2;
  localparam int ENTRY_WIDTH = 6;

  // OPERATIONS
  localparam logic [3:0] OP_LOAD = 4'h0;
  localparam logic [3:0] OP_STORE = 4'h1;
  localparam logic [3:0] OP_CONFIG = 4'h2;
  localparam logic [3:0] OP_EXCHANGE = 4'h3;
  localparam logic [3:0] OP_ADD = 4'h8;
  localparam logic [3:0] OP_SMIN = 4'h9;
  localparam logic [3:0] OP_SMAX = 4'hA;
  localparam logic [3:0] OP_UMIN = 4'hB;
  localparam logic [3:0] OP_UMAX = 4'hC;
  localparam logic [3:0] OP_AND = 4'hD;
  localparam logic [3:0] OP_OR = 4'hE;
  localparam logic [3:0] OP_XOR = 4'hF;

  // BANK FORMATS
  localparam logic [1:0] FORMAT_RAW = 2'd0;
  localparam logic [1:0] FORMAT_FP16X2 = 2'd1;
  localparam logic [1:0] FORMAT_UNORM8X4 = 2'd2;

  // FIELD FORMATS
  localparam logic [1:0] FIELD_FP32 = 2'd0;
  localparam logic [1:0] FIELD_FP16X2 = 2'd1;
  localparam logic [1:0] FIELD_UNORM8X4 = 2'd2;

  function automatic logic is_atomic(input logic [3:0] op);
    return op[3] | (op == OP_EXCHANGE);
  endfunction

endpackage
