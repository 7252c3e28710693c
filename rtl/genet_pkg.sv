// ============================================================
// genet_pkg.sv  Shared widths and record field positions
// ============================================================

package genet_pkg;

  // ------------------------------------------------------------
  // Links
  // ------------------------------------------------------------
  localparam int TRI_WIDTH      = 186;
  localparam int RECORD_WIDTH   = 365;
  localparam int RESULT_WIDTH   = 27;
  localparam int LANE_WIDTH     = 28;
  localparam int BIN_WIDTH      = 112;

  // ------------------------------------------------------------
  // Queues
  // ------------------------------------------------------------
  localparam int RECORD_QUEUE_DEPTH = 6;
  localparam int LANE_FIFO_DEPTH    = 8;

  // ------------------------------------------------------------
  // Triangle word
  // ------------------------------------------------------------
  localparam int TRI_VERTEX     = 56;
  localparam int TRI_X          = 0;
  localparam int TRI_Y          = 16;
  localparam int TRI_Z          = 32;
  localparam int TRI_ID         = 168;
  localparam int TRI_NO_STORE   = 184;
  localparam int TRI_NO_CULL    = 185;

  // ------------------------------------------------------------
  // Setup record
  // ------------------------------------------------------------
  localparam int REC_KIND       = 0;
  localparam int REC_ID         = 1;
  localparam int REC_NO_STORE   = 17;
  localparam int REC_NO_CULL    = 18;
  localparam int REC_CULL_EN    = 19;
  localparam int REC_STEEP      = 20;
  localparam int REC_TX0        = 21;
  localparam int REC_TX1        = 27;
  localparam int REC_TY0        = 33;
  localparam int REC_TY1        = 39;
  localparam int REC_EDGE       = 45;
  localparam int REC_EDGE_SIZE  = 70;
  localparam int EDGE_E         = 0;
  localparam int EDGE_A         = 36;
  localparam int EDGE_B         = 53;
  localparam int REC_ZS         = 255;
  localparam int REC_GX         = 299;
  localparam int REC_GY         = 332;

  localparam int EDGE_E_WIDTH   = 36;
  localparam int EDGE_AB_WIDTH  = 17;
  localparam int ZS_WIDTH       = 44;
  localparam int GRAD_WIDTH     = 33;
  localparam int TILE_WIDTH     = 6;

  // ------------------------------------------------------------
  // Frame and depth
  // ------------------------------------------------------------
  localparam int MAX_WIDTH      = 60;
  localparam int MAX_HEIGHT     = 34;
  localparam int ERROR_BOUND    = 256;
  localparam logic [15:0] EMPTY_DEPTH = 16'hFFFF;

endpackage
