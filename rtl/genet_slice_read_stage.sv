// ============================================================
// genet_slice_read_stage.sv  Read data, victim ranks and bypass
// ============================================================

module genet_slice_read_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile in RD
  input  logic         rd_valid,
  input  logic [8:0]   rd_key,
  input  logic [10:0]  rd_tile,
  input  logic [15:0]  rd_id,
  input  logic         rd_no_store,
  input  logic         rd_no_cull,
  input  logic         rd_cull_ok,
  input  logic         rd_touched,
  input  logic         rd_full,
  input  logic [63:0]  rd_near,
  input  logic [63:0]  rd_far,

  // Macro read data
  input  logic [127:0] bank0_depth_a,
  input  logic [127:0] bank0_depth_c,
  input  logic [63:0]  bank0_score,
  input  logic [127:0] bank1_depth_a,
  input  logic [127:0] bank1_depth_c,
  input  logic [63:0]  bank1_score,

  // Tile in WB
  input  logic         wb_valid,
  input  logic [8:0]   wb_key,

  // Tile in TS
  output logic         ts_valid,
  output logic [8:0]   ts_key,
  output logic [10:0]  ts_tile,
  output logic [15:0]  ts_id,
  output logic         ts_no_store,
  output logic         ts_no_cull,
  output logic         ts_cull_ok,
  output logic         ts_touched,
  output logic         ts_full,
  output logic [63:0]  ts_near,
  output logic [63:0]  ts_far,
  output logic [15:0]  ts_score,
  output logic [319:0] ts_set,
  output logic [5:0]   ts_ranks,
  output logic         ts_from_wb,
  output logic         ts_from_retired
);

  localparam int LOWER [6] = '{0, 0, 0, 1, 1, 2};
  localparam int UPPER [6] = '{1, 2, 3, 2, 3, 3};

  logic [319:0] read_set;
  logic [5:0]   ranks;
  logic [5:0]   far_ranks;
  logic [3:0]   farthest;
  logic [15:0]  score;
  logic         from_wb;
  logic         from_retired;
  logic         stage_clk;

  // Kept for the functional ECO, which gates cull and replace with them
  (* keep *) logic ts_no_store_flag;
  (* keep *) logic ts_no_cull_flag;

  // ------------------------------------------------------------
  // Read set of the tile's bank
  // ------------------------------------------------------------
  assign read_set = rd_key[8] ? {bank1_score, bank1_depth_c, bank1_depth_a}
                              : {bank0_score, bank0_depth_c, bank0_depth_a};

  // Rank bit i: score of the lower slot at least that of the upper slot
  always_comb begin
    for (int i = 0; i < 6; i++)
      ranks[i] = (read_set[256 + 16*LOWER[i] +: 16] >= read_set[256 + 16*UPPER[i] +: 16]);
  end

  // ------------------------------------------------------------
  // Triangle score
  // ------------------------------------------------------------
  // Largest far corner, from all six compares in parallel
  always_comb begin
    for (int i = 0; i < 6; i++)
      far_ranks[i] = (rd_far[16*LOWER[i] +: 16] >= rd_far[16*UPPER[i] +: 16]);
  end

  assign farthest[0] = far_ranks[0] & far_ranks[1] & far_ranks[2];
  assign farthest[1] = ~far_ranks[0] & far_ranks[3] & far_ranks[4];
  assign farthest[2] = ~far_ranks[1] & ~far_ranks[3] & far_ranks[5];
  assign farthest[3] = ~far_ranks[2] & ~far_ranks[4] & ~far_ranks[5];

  always_comb begin
    score = '0;
    for (int c = 0; c < 4; c++)
      score = score | (rd_far[16*c +: 16] & {16{farthest[c]}});
  end

  // ------------------------------------------------------------
  // Bypass sources, the younger first
  // ------------------------------------------------------------
  assign from_wb      = ts_valid & (rd_key == ts_key);
  assign from_retired = wb_valid & (rd_key == wb_key) & ~from_wb;

  // ------------------------------------------------------------
  // TS stage register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      ts_valid <= 1'b0;
    else
      ts_valid <= rd_valid;
  end

  genet_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    ts_key           <= rd_key;
    ts_tile          <= rd_tile;
    ts_id            <= rd_id;
    ts_no_store_flag <= rd_no_store;
    ts_no_cull_flag  <= rd_no_cull;
    ts_cull_ok       <= rd_cull_ok;
    ts_touched       <= rd_touched;
    ts_full          <= rd_full;
    ts_near          <= rd_near;
    ts_far           <= rd_far;
    ts_score         <= score;
    ts_set           <= read_set;
    ts_ranks         <= ranks;
    ts_from_wb       <= from_wb;
    ts_from_retired  <= from_retired;
  end

  assign ts_no_store = ts_no_store_flag;
  assign ts_no_cull  = ts_no_cull_flag;

endmodule
