// ============================================================
// genet_slice_evaluator.sv  Corner edge values and depths
// ============================================================

module genet_slice_evaluator
  import genet_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Record queue head and walker
  input  logic [RECORD_WIDTH-1:0] head_data,
  input  logic                    pop,
  input  logic                    issue,
  input  logic                    issue_start,
  input  logic                    step_vertical,
  input  logic                    step_west,

  // Tile in EV
  input  logic                    ev_valid,
  input  logic                    stall,
  input  logic [5:0]              ev_x,
  input  logic [5:0]              ev_y,
  input  logic                    ev_bank,
  input  logic [7:0]              ev_address,
  input  logic [15:0]             record_id,
  input  logic                    record_no_store,
  input  logic                    record_no_cull,
  input  logic                    record_cull_ok,

  // Tile in RD
  output logic                    rd_valid,
  output logic [8:0]              rd_key,
  output logic [10:0]             rd_tile,
  output logic [15:0]             rd_id,
  output logic                    rd_no_store,
  output logic                    rd_no_cull,
  output logic                    rd_cull_ok,
  output logic                    rd_touched,
  output logic                    rd_full,
  output logic [63:0]             rd_near,
  output logic [63:0]             rd_far
);

  localparam int EW = EDGE_E_WIDTH;
  localparam int CW = EDGE_AB_WIDTH;
  localparam int ZW = ZS_WIDTH;
  localparam int GW = GRAD_WIDTH;

  // Near rounds down after subtracting the bound, far rounds up after adding it
  localparam logic [ZW-1:0] NEAR_BIAS = -ZW'(ERROR_BOUND);
  localparam logic [ZW-1:0] FAR_BIAS  = ZW'(ERROR_BOUND + 65535);

  logic [CW-1:0]   head_a [3];
  logic [CW-1:0]   head_b [3];
  logic [EW-1:0]   head_e [3];
  logic [ZW-1:0]   head_z;
  logic [GW-1:0]   head_gx;
  logic [GW-1:0]   head_gy;

  logic [CW-1:0]   step_a [3];
  logic [CW-1:0]   step_b [3];
  logic [CW:0]     step_ab [3];
  logic [GW-1:0]   grad_x;
  logic [GW-1:0]   grad_y;
  logic [GW:0]     grad_xy;

  logic [EW-1:0]   edge_value [3];
  logic [ZW-1:0]   depth_near;
  logic [ZW-1:0]   depth_far;
  logic [EW-1:0]   next_edge [3];
  logic [ZW-1:0]   next_near;
  logic [ZW-1:0]   next_far;

  logic [ZW-1:0]   depth_step;
  logic            step_negate;

  logic [EW-1:0]   corner_edge [3][4];
  logic [3:0]      corner_inside [3];
  logic [2:0]      edge_touched;
  logic            touched;
  logic            full;
  logic [ZW-1:0]   corner_offset [4];
  logic [63:0]     near;
  logic [63:0]     far;
  logic [10:0]     tile_index;
  logic            advance;

  logic            record_clk;
  logic            accumulator_clk;
  logic            stage_clk;

  function automatic logic [15:0] clamp_depth(input logic [ZW-1:0] value);
    if (value[ZW-1])
      clamp_depth = 16'h0000;
    else if (|value[ZW-2:32])
      clamp_depth = EMPTY_DEPTH;
    else
      clamp_depth = value[31:16];
  endfunction

  // ------------------------------------------------------------
  // Head record fields
  // ------------------------------------------------------------
  for (genvar k = 0; k < 3; k++) begin : g_head_edge
    assign head_e[k] = head_data[REC_EDGE + k * REC_EDGE_SIZE + EDGE_E +: EW];
    assign head_a[k] = head_data[REC_EDGE + k * REC_EDGE_SIZE + EDGE_A +: CW];
    assign head_b[k] = head_data[REC_EDGE + k * REC_EDGE_SIZE + EDGE_B +: CW];
  end

  assign head_z  = head_data[REC_ZS +: ZW];
  assign head_gx = head_data[REC_GX +: GW];
  assign head_gy = head_data[REC_GY +: GW];

  // ------------------------------------------------------------
  // Record steps
  // ------------------------------------------------------------
  genet_clock_gate u_record_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int k = 0; k < 3; k++) begin
      step_a[k]  <= head_a[k];
      step_b[k]  <= head_b[k];
      step_ab[k] <= {head_a[k][CW-1], head_a[k]} + {head_b[k][CW-1], head_b[k]};
    end
    grad_x  <= head_gx;
    grad_y  <= head_gy;
    grad_xy <= {head_gx[GW-1], head_gx} + {head_gy[GW-1], head_gy};
  end

  // ------------------------------------------------------------
  // Accumulators at the tile's first corner
  // ------------------------------------------------------------
  // The queue holds each record with its origin already at the slice's first own tile
  assign step_negate = ~step_vertical & step_west;
  assign depth_step  = step_vertical ? {{(ZW-GW-1){grad_y[GW-1]}}, grad_y, 1'b0}
                                     : {{(ZW-GW-1){grad_x[GW-1]}}, grad_x, 1'b0};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (issue_start)
        next_edge[k] = head_e[k];
      else
        next_edge[k] = edge_value[k]
                     + ((step_vertical ? {{(EW-CW-11){step_b[k][CW-1]}}, step_b[k], 11'd0}
                                       : {{(EW-CW-11){step_a[k][CW-1]}}, step_a[k], 11'd0})
                        ^ {EW{step_negate}})
                     + EW'(step_negate);
    end

    if (issue_start) begin
      next_near = head_z + NEAR_BIAS;
      next_far  = head_z + FAR_BIAS;
    end else begin
      next_near = depth_near + (depth_step ^ {ZW{step_negate}}) + ZW'(step_negate);
      next_far  = depth_far + (depth_step ^ {ZW{step_negate}}) + ZW'(step_negate);
    end
  end

  genet_clock_gate u_accumulator_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    edge_value <= next_edge;
    depth_near <= next_near;
    depth_far  <= next_far;
  end

  // ------------------------------------------------------------
  // Touch and full cover
  // ------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      corner_edge[k][0] = edge_value[k];
      corner_edge[k][1] = edge_value[k] + {{(EW-CW-10){step_a[k][CW-1]}}, step_a[k], 10'd0};
      corner_edge[k][2] = edge_value[k] + {{(EW-CW-10){step_b[k][CW-1]}}, step_b[k], 10'd0};
      corner_edge[k][3] = edge_value[k] + {{(EW-CW-11){step_ab[k][CW]}}, step_ab[k], 10'd0};
      for (int c = 0; c < 4; c++)
        corner_inside[k][c] = ~corner_edge[k][c][EW-1];
      edge_touched[k] = |corner_inside[k];
    end
  end

  assign touched = &edge_touched;
  assign full    = &corner_inside[0] & &corner_inside[1] & &corner_inside[2];

  // ------------------------------------------------------------
  // Near and far corner depths
  // ------------------------------------------------------------
  assign corner_offset[0] = '0;
  assign corner_offset[1] = {{(ZW-GW){grad_x[GW-1]}}, grad_x};
  assign corner_offset[2] = {{(ZW-GW){grad_y[GW-1]}}, grad_y};
  assign corner_offset[3] = {{(ZW-GW-1){grad_xy[GW]}}, grad_xy};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      near[16*c +: 16] = clamp_depth(depth_near + corner_offset[c]);
      far[16*c +: 16]  = clamp_depth(depth_far + corner_offset[c]);
    end
  end

  // Tile index 60 ty + tx
  assign tile_index = {ev_y[4:0], 6'd0} - {3'd0, ev_y, 2'd0} + {5'd0, ev_x};

  // ------------------------------------------------------------
  // RD stage register
  // ------------------------------------------------------------
  assign advance = ev_valid & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= advance;
  end

  genet_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    rd_key      <= {ev_bank, ev_address};
    rd_tile     <= tile_index;
    rd_id       <= record_id;
    rd_no_store <= record_no_store;
    rd_no_cull  <= record_no_cull;
    rd_cull_ok  <= record_cull_ok;
    rd_touched  <= touched;
    rd_full     <= full;
    rd_near     <= near;
    rd_far      <= far;
  end

endmodule
