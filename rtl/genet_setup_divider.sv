// ============================================================
// genet_setup_divider.sv  Pipelined divider for the depth gradients
// ============================================================

module genet_setup_divider (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [21:8]        in_flight,

  input  logic [32:0]        remainder,
  input  logic [13:0]        dividend_low,
  input  logic [32:0]        divisor,
  input  logic [5:0]         divisor_shift,
  input  logic               quotient_negative,
  input  logic               steep,
  input  logic               area_negative,
  input  logic               area_zero,

  output logic               early_area_negative,
  output logic signed [32:0] gradient,
  output logic [32:0]        area_magnitude,
  output logic               gradient_steep,
  output logic               gradient_area_zero
);

  localparam int STAGES    = 11;
  localparam int TAG_WIDTH = 10;

  // ------------------------------------------------------------
  // SRT stages, two steps in the first and three in each other
  // ------------------------------------------------------------
  logic [34:0]          sum_stage     [0:STAGES];
  logic [34:0]          carry_stage   [0:STAGES];
  logic [32:0]          divisor_stage [0:STAGES];
  logic [31:0]          plus_stage    [0:STAGES];
  logic [31:0]          minus_stage   [0:STAGES];
  logic [TAG_WIDTH-1:0] tag_stage     [0:STAGES];

  assign sum_stage[0]     = {2'b00, remainder};
  assign carry_stage[0]   = '0;
  assign divisor_stage[0] = divisor;
  assign plus_stage[0]    = {18'd0, dividend_low};
  assign minus_stage[0]   = '0;
  assign tag_stage[0]     = {area_zero, area_negative, steep, quotient_negative, divisor_shift};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int STEPS        = (stage == 1) ? 2 : 3;
    localparam int STEPS_BEFORE = (stage == 1) ? 0 : 3 * stage - 4;
    localparam int PLUS_IN      = (STEPS_BEFORE == 0) ? 14 : (STEPS_BEFORE > 14) ? STEPS_BEFORE - 1 : 13;
    localparam int PLUS_OUT     = (STEPS_BEFORE + STEPS > 14) ? STEPS_BEFORE + STEPS - 1 : 13;
    localparam int MINUS_IN     = (STEPS_BEFORE > 1) ? STEPS_BEFORE - 1 : 1;
    localparam int MINUS_OUT    = STEPS_BEFORE + STEPS - 1;

    logic clk_stage;

    genet_clock_gate u_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (advance & (in_flight[7+stage] | in_flight[8+stage])),
      .scan_en   (scan_en),
      .gated_clk (clk_stage)
    );

    genet_setup_divider_stage #(
      .STEPS_BEFORE (STEPS_BEFORE),
      .STEPS        (STEPS),
      .TAG_WIDTH    (TAG_WIDTH)
    ) u_stage (
      .clk         (clk_stage),
      .sum_in      (sum_stage[stage-1]),
      .carry_in    (carry_stage[stage-1]),
      .divisor_in  (divisor_stage[stage-1]),
      .plus_in     (plus_stage[stage-1][PLUS_IN-1:0]),
      .minus_in    (minus_stage[stage-1][MINUS_IN-1:0]),
      .tag_in      (tag_stage[stage-1]),
      .sum_out     (sum_stage[stage]),
      .carry_out   (carry_stage[stage]),
      .divisor_out (divisor_stage[stage]),
      .plus_out    (plus_stage[stage][PLUS_OUT-1:0]),
      .minus_out   (minus_stage[stage][MINUS_OUT-1:0]),
      .tag_out     (tag_stage[stage])
    );

    if (PLUS_OUT < 32) begin : g_plus_fill
      assign plus_stage[stage][31:PLUS_OUT] = '0;
    end
    if (MINUS_OUT < 32) begin : g_minus_fill
      assign minus_stage[stage][31:MINUS_OUT] = '0;
    end
  end

  // ------------------------------------------------------------
  // Remainder sign, digit sum and area magnitude
  // The remainder lies in [-2^33, 2^33), so bit 34 of its sum is its sign, and the
  // digit sum lies in [1, 2^32) as the first digit is +1
  // ------------------------------------------------------------
  logic        clk_resolve;
  logic        clk_gradient;
  logic        remainder_sign;
  logic        remainder_negative;
  logic [31:0] quotient;
  logic [32:0] area_resolved;
  logic        quotient_negative_r;
  logic        steep_r;
  logic        area_zero_r;

  genet_clock_gate u_gate_resolve  (.clk(clk_core), .rst_n, .enable(advance & (in_flight[19] | in_flight[20])), .scan_en, .gated_clk(clk_resolve));
  genet_clock_gate u_gate_gradient (.clk(clk_core), .rst_n, .enable(advance & (in_flight[20] | in_flight[21])), .scan_en, .gated_clk(clk_gradient));

  assign remainder_sign = 1'((sum_stage[STAGES] + carry_stage[STAGES]) >> 34);

  always_ff @(posedge clk_resolve) begin
    remainder_negative  <= remainder_sign;
    quotient            <= {1'b1, plus_stage[STAGES][30:0]} - {1'b0, minus_stage[STAGES][30:0]};
    area_resolved       <= divisor_stage[STAGES] >> tag_stage[STAGES][5:0];
    quotient_negative_r <= tag_stage[STAGES][6];
    steep_r             <= tag_stage[STAGES][7];
    early_area_negative <= tag_stage[STAGES][8];
    area_zero_r         <= tag_stage[STAGES][9];
  end

  // ------------------------------------------------------------
  // Gradient: one less for a negative remainder, then the sign
  // ------------------------------------------------------------
  logic [33:0] quotient_corrected;

  // Negation as the complement of the value less one, so the two corrections share one adder
  assign quotient_corrected = {2'b00, quotient} - {33'd0, remainder_negative} - {33'd0, quotient_negative_r};

  always_ff @(posedge clk_gradient) begin
    gradient           <= steep_r ? 33'd0 : 33'(quotient_corrected ^ {34{quotient_negative_r}});
    area_magnitude     <= area_resolved;
    gradient_steep     <= steep_r;
    gradient_area_zero <= area_zero_r;
  end

endmodule
