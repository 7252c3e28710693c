// ============================================================
// genet_slice_occluder_test.sv  Occluder test, cull and replace
// ============================================================

module genet_slice_occluder_test (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile in TS
  input  logic         ts_valid,
  input  logic [8:0]   ts_key,
  input  logic [10:0]  ts_tile,
  input  logic [15:0]  ts_id,
  input  logic         ts_no_store,
  input  logic         ts_no_cull,
  input  logic         ts_cull_ok,
  input  logic         ts_touched,
  input  logic         ts_full,
  input  logic [63:0]  ts_near,
  input  logic [63:0]  ts_far,
  input  logic [15:0]  ts_score,
  input  logic [319:0] ts_set,
  input  logic [5:0]   ts_ranks,
  input  logic         ts_from_wb,
  input  logic         ts_from_retired,

  // Set retired from WB in the cycle before
  input  logic [319:0] retired_set,
  input  logic [5:0]   retired_ranks,

  // Tile in WB
  output logic         wb_valid,
  output logic         wb_replace,
  output logic         wb_push,
  output logic         wb_culled,
  output logic         wb_upper_pair,
  output logic [8:0]   wb_key,
  output logic [10:0]  wb_tile,
  output logic [15:0]  wb_id,
  output logic [319:0] wb_set,
  output logic [5:0]   wb_ranks
);

  localparam int LOWER [6] = '{0, 0, 0, 1, 1, 2};
  localparam int UPPER [6] = '{1, 2, 3, 2, 3, 3};

  logic [319:0] set;
  logic [5:0]   ranks;
  logic [3:0]   below [4];
  logic [3:0]   hidden;
  logic         culled;
  logic [3:0]   victim;
  logic [3:0]   score_below;
  logic [3:0]   score_above;
  logic         cheaper;
  logic         replace;
  logic [5:0]   replaced_ranks;
  logic [5:0]   next_ranks;
  logic [319:0] next_set;
  logic         stage_clk;

  // ------------------------------------------------------------
  // Bypass
  // ------------------------------------------------------------
  always_comb begin
    if (ts_from_wb) begin
      set   = wb_set;
      ranks = wb_ranks;
    end else if (ts_from_retired) begin
      set   = retired_set;
      ranks = retired_ranks;
    end else begin
      set   = ts_set;
      ranks = ts_ranks;
    end
  end

  // ------------------------------------------------------------
  // Corner compares and cull
  // ------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++)
        below[s][c] = (set[64*s + 16*c +: 16] < ts_near[16*c +: 16]);
      hidden[s] = &below[s];
    end
  end

  assign culled = ts_cull_ok & ts_touched & |hidden;

  // ------------------------------------------------------------
  // Victim, the highest score and the lowest slot on a tie
  // ------------------------------------------------------------
  assign victim[0] = ranks[0] & ranks[1] & ranks[2];
  assign victim[1] = ~ranks[0] & ranks[3] & ranks[4];
  assign victim[2] = ~ranks[1] & ~ranks[3] & ranks[5];
  assign victim[3] = ~ranks[2] & ~ranks[4] & ~ranks[5];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      score_below[s] = (ts_score < set[256 + 16*s +: 16]);
      score_above[s] = (ts_score > set[256 + 16*s +: 16]);
    end
  end

  assign cheaper = |(victim & score_below);
  assign replace = ts_cull_ok & ts_full & ~|hidden & cheaper;

  // Ranks after the victim takes the triangle's score
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (victim[LOWER[i]])
        replaced_ranks[i] = ~score_below[UPPER[i]];
      else if (victim[UPPER[i]])
        replaced_ranks[i] = ~score_above[LOWER[i]];
      else
        replaced_ranks[i] = ranks[i];
    end
  end

  assign next_ranks = replace ? replaced_ranks : ranks;

  // ------------------------------------------------------------
  // Replace
  // ------------------------------------------------------------
  always_comb begin
    next_set = set;
    for (int s = 0; s < 4; s++) begin
      if (replace & victim[s]) begin
        next_set[64*s +: 64]       = ts_far;
        next_set[256 + 16*s +: 16] = ts_score;
      end
    end
  end

  // ------------------------------------------------------------
  // WB stage register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid   <= 1'b0;
      wb_replace <= 1'b0;
      wb_push    <= 1'b0;
      wb_culled  <= 1'b0;
    end else begin
      wb_valid   <= ts_valid;
      wb_replace <= ts_valid & replace;
      wb_push    <= ts_valid & ts_touched & ~culled;
      wb_culled  <= ts_valid & culled;
    end
  end

  genet_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ts_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    wb_upper_pair <= victim[2] | victim[3];
    wb_key        <= ts_key;
    wb_tile       <= ts_tile;
    wb_id         <= ts_id;
    wb_set        <= next_set;
    wb_ranks      <= next_ranks;
  end

endmodule
