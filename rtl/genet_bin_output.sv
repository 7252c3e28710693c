// ============================================================
// genet_bin_output.sv  Bin port register over the four lanes
// ============================================================

module genet_bin_output
  import genet_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Lane FIFOs
  input  logic [3:0]                   lane_empty,
  input  logic [3:0][RESULT_WIDTH-1:0] lane_head,
  output logic [3:0]                   lane_pop,

  // Bin link
  output logic                         bin_valid,
  output logic [BIN_WIDTH-1:0]         bin_data,
  input  logic                         bin_ready
);

  logic       load;
  logic [3:0] lane_valid;

  // Load only when empty or taken, so a pending word never changes
  assign load     = ~bin_valid | bin_ready;
  assign lane_pop = {4{load}} & ~lane_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bin_valid  <= 1'b0;
      lane_valid <= '0;
    end else if (load) begin
      bin_valid  <= ~&lane_empty;
      lane_valid <= ~lane_empty;
    end
  end

  // ------------------------------------------------------------
  // Lane data
  // ------------------------------------------------------------
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic                    lane_clk;
    logic [RESULT_WIDTH-1:0] lane_data;

    genet_clock_gate u_lane_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (lane_pop[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= lane_head[lane];
    end

    assign bin_data[LANE_WIDTH*lane +: LANE_WIDTH] = {lane_valid[lane], lane_data};
  end

endmodule
