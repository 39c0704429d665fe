// Shared sizes and codes of the tile load/store unit.
package tlsu_pkg;

  // SIZING
  localparam int STAGE_ROWS        = 7;   // staging entries per slice and direction, 4 to 7
  localparam int BLEND_QUEUE_DEPTH = 4;   // blend write queue entries per bank
  localparam int SLICES            = 8;
  localparam int SLICE_CHAINS      = 20;  // scan chains per slice
  localparam int TOP_CHAINS        = 40;  // scan chains of the top's own flops
  localparam int SCAN_CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // FORMATS
  localparam logic [1:0] FORMAT_RGBA8   = 2'd0;
  localparam logic [1:0] FORMAT_RGB10A2 = 2'd1;
  localparam logic [1:0] FORMAT_RGB565  = 2'd2;
  localparam logic [1:0] FORMAT_RGBA16F = 2'd3;

  // LOAD BEAT KINDS
  localparam logic [1:0] KIND_LINEAR     = 2'd0;
  localparam logic [1:0] KIND_MORTON     = 2'd1;
  localparam logic [1:0] KIND_COMPRESSED = 2'd2;

  // COMPRESSED BLOCK MODES
  localparam logic [1:0] BLOCK_CONSTANT = 2'd0;
  localparam logic [1:0] BLOCK_DELTA    = 2'd1;
  localparam logic [1:0] BLOCK_RAW      = 2'd2;
  localparam logic [1:0] BLOCK_RESERVED = 2'd3;

  // COMMANDS AND COMPLETIONS
  localparam logic OP_LOAD  = 1'b0;
  localparam logic OP_STORE = 1'b1;

  localparam logic [1:0] STATUS_OKAY    = 2'd0;
  localparam logic [1:0] STATUS_ILLEGAL = 2'd1;
  localparam logic [1:0] STATUS_BUS     = 2'd2;
  localparam logic [1:0] STATUS_SKIPPED = 2'd3;

  // AXI
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [2:0] SIZE_BEAT   = 3'd5;
  localparam logic [3:0] ID_DATA     = 4'd0;
  localparam logic [3:0] ID_HEADER   = 4'd1;

endpackage
