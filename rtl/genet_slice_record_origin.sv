// ============================================================
// genet_slice_record_origin.sv  Record origin moved to first own tile
// ============================================================

module genet_slice_record_origin
  import genet_pkg::*;
(
  input  logic [1:0]              slice_index,
  input  logic [RECORD_WIDTH-1:0] record,
  output logic [RECORD_WIDTH-1:0] origin_record
);

  localparam int EW = EDGE_E_WIDTH;
  localparam int CW = EDGE_AB_WIDTH;
  localparam int ZW = ZS_WIDTH;
  localparam int GW = GRAD_WIDTH;

  logic          offset_x;
  logic          offset_y;
  logic [EW-1:0] edge_origin [3];
  logic [CW-1:0] edge_a [3];
  logic [CW-1:0] edge_b [3];
  logic [GW-1:0] grad_x;
  logic [GW-1:0] grad_y;
  logic [ZW-1:0] depth_origin;

  // The first own tile lies one tile east or south of the box corner when the parity differs
  assign offset_x = record[REC_TX0] ^ slice_index[0];
  assign offset_y = record[REC_TY0] ^ slice_index[1];

  // ------------------------------------------------------------
  // Edge values
  // ------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      edge_a[k]      = record[REC_EDGE + k * REC_EDGE_SIZE + EDGE_A +: CW];
      edge_b[k]      = record[REC_EDGE + k * REC_EDGE_SIZE + EDGE_B +: CW];
      edge_origin[k] = record[REC_EDGE + k * REC_EDGE_SIZE + EDGE_E +: EW]
                     + (offset_x ? {{(EW-CW-10){edge_a[k][CW-1]}}, edge_a[k], 10'd0} : '0)
                     + (offset_y ? {{(EW-CW-10){edge_b[k][CW-1]}}, edge_b[k], 10'd0} : '0);
    end
  end

  // ------------------------------------------------------------
  // Depth plane
  // ------------------------------------------------------------
  assign grad_x = record[REC_GX +: GW];
  assign grad_y = record[REC_GY +: GW];

  assign depth_origin = record[REC_ZS +: ZW]
                      + (offset_x ? {{(ZW-GW){grad_x[GW-1]}}, grad_x} : '0)
                      + (offset_y ? {{(ZW-GW){grad_y[GW-1]}}, grad_y} : '0);

  // ------------------------------------------------------------
  // Record with the moved origin
  // ------------------------------------------------------------
  always_comb begin
    origin_record = record;
    for (int k = 0; k < 3; k++)
      origin_record[REC_EDGE + k * REC_EDGE_SIZE + EDGE_E +: EW] = edge_origin[k];
    origin_record[REC_ZS +: ZW] = depth_origin;
  end

endmodule
