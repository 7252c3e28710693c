// ============================================================
// genet_setup_front.sv  Area, depth normals and divider operands
// ============================================================

module genet_setup_front
  import genet_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic [8:1]          in_flight,
  input  logic [167:0]        entry,

  output logic [32:0]         remainder,
  output logic [13:0]         dividend_low,
  output logic [32:0]         divisor,
  output logic [5:0]          divisor_shift,
  output logic                quotient_negative,
  output logic                steep,
  output logic                area_negative,
  output logic                area_zero
);

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------
  logic clk_difference;
  logic clk_product;
  logic clk_first_sum;
  logic clk_second_sum;
  logic clk_magnitude;
  logic clk_area;
  logic clk_range;
  logic clk_normal;
  logic clk_operand;

  genet_clock_gate u_gate_difference (.clk(clk_core), .rst_n, .enable(advance & (in_flight[1] | in_flight[2])), .scan_en, .gated_clk(clk_difference));
  genet_clock_gate u_gate_product    (.clk(clk_core), .rst_n, .enable(advance & (in_flight[2] | in_flight[3])), .scan_en, .gated_clk(clk_product));
  genet_clock_gate u_gate_first_sum  (.clk(clk_core), .rst_n, .enable(advance & in_flight[3]),                  .scan_en, .gated_clk(clk_first_sum));
  genet_clock_gate u_gate_second_sum (.clk(clk_core), .rst_n, .enable(advance & in_flight[4]),                  .scan_en, .gated_clk(clk_second_sum));
  genet_clock_gate u_gate_magnitude  (.clk(clk_core), .rst_n, .enable(advance & (in_flight[5] | in_flight[6])), .scan_en, .gated_clk(clk_magnitude));
  genet_clock_gate u_gate_area       (.clk(clk_core), .rst_n, .enable(advance & in_flight[5]),                  .scan_en, .gated_clk(clk_area));
  genet_clock_gate u_gate_range      (.clk(clk_core), .rst_n, .enable(advance & (in_flight[6] | in_flight[7])), .scan_en, .gated_clk(clk_range));
  genet_clock_gate u_gate_normal     (.clk(clk_core), .rst_n, .enable(advance & in_flight[6]),                  .scan_en, .gated_clk(clk_normal));
  genet_clock_gate u_gate_operand    (.clk(clk_core), .rst_n, .enable(advance & (in_flight[7] | in_flight[8])), .scan_en, .gated_clk(clk_operand));

  // ------------------------------------------------------------
  // Multiplier operands: vertex differences, then their second pairing
  // ------------------------------------------------------------
  logic [15:0]        x0, y0, x1, y1, x2, y2;
  logic [23:0]        z0, z1, z2;
  logic signed [16:0] area_a, area_b;
  logic signed [24:0] first_a, second_a;
  logic signed [16:0] first_b, second_b;
  logic signed [16:0] spare_dx2;

  assign x0 = entry[TRI_X +: 16];
  assign y0 = entry[TRI_Y +: 16];
  assign z0 = entry[TRI_Z +: 24];
  assign x1 = entry[TRI_VERTEX + TRI_X +: 16];
  assign y1 = entry[TRI_VERTEX + TRI_Y +: 16];
  assign z1 = entry[TRI_VERTEX + TRI_Z +: 24];
  assign x2 = entry[2*TRI_VERTEX + TRI_X +: 16];
  assign y2 = entry[2*TRI_VERTEX + TRI_Y +: 16];
  assign z2 = entry[2*TRI_VERTEX + TRI_Z +: 24];

  // First beat: dx1 dy2, dz1 dy2 and dz2 dy1. Second beat: dx2 dy1, dz2 dx1 and dz1 dx2.
  always_ff @(posedge clk_difference) begin
    if (in_flight[1]) begin
      area_a    <= {1'b0, x1} - {1'b0, x0};
      area_b    <= {1'b0, y2} - {1'b0, y0};
      first_a   <= {1'b0, z1} - {1'b0, z0};
      first_b   <= {1'b0, y2} - {1'b0, y0};
      second_a  <= {1'b0, z2} - {1'b0, z0};
      second_b  <= {1'b0, y1} - {1'b0, y0};
      spare_dx2 <= {1'b0, x2} - {1'b0, x0};
    end else begin
      area_a    <= spare_dx2;
      area_b    <= second_b;
      first_a   <= second_a;
      first_b   <= area_a;
      second_a  <= first_a;
      second_b  <= spare_dx2;
    end
  end

  // ------------------------------------------------------------
  // Products, first beat for Nx, second beat for Ny
  // ------------------------------------------------------------
  logic signed [25:0] area_high;
  logic signed [24:0] area_low;
  logic signed [33:0] first_high, second_high;
  logic signed [32:0] first_low, second_low;

  genet_setup_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_area_multiplier (
    .clk          (clk_product),
    .a            (area_a),
    .b            (area_b),
    .product_high (area_high),
    .product_low  (area_low)
  );

  genet_setup_multiplier #(.A_WIDTH(25), .B_WIDTH(17)) u_first_multiplier (
    .clk          (clk_product),
    .a            (first_a),
    .b            (first_b),
    .product_high (first_high),
    .product_low  (first_low)
  );

  genet_setup_multiplier #(.A_WIDTH(25), .B_WIDTH(17)) u_second_multiplier (
    .clk          (clk_product),
    .a            (second_a),
    .b            (second_b),
    .product_high (second_high),
    .product_low  (second_low)
  );

  // ------------------------------------------------------------
  // Sums: Nx and the first area product, then Ny and A2
  // ------------------------------------------------------------
  logic signed [41:0] normal_sum;
  logic [4:0][41:0]   normal_rows;
  logic [41:0]        normal_row_sum;
  logic [41:0]        normal_row_carry;
  logic signed [33:0] area_product;
  logic signed [33:0] area_first;
  logic signed [33:0] area;
  logic signed [41:0] normal_x;
  logic signed [41:0] normal_y;

  // The normal is added as carry-save rows and one last adder because the sign-off
  // proof against the RTL needs that form; synthesis would otherwise build the
  // four products' sum as one tree that the proof cannot match. The two
  // subtrahends are complemented, and their two +1s form the first row.
  assign normal_rows[0] = 42'd2;
  assign normal_rows[1] = 42'(first_high) <<< 8;
  assign normal_rows[2] = 42'(first_low);
  assign normal_rows[3] = ~(42'(second_high) <<< 8);
  assign normal_rows[4] = ~42'(second_low);

  genet_setup_carry_save #(.WIDTH(42), .ROWS(5)) u_normal_sum (
    .rows  (normal_rows),
    .sum   (normal_row_sum),
    .carry (normal_row_carry)
  );

  assign normal_sum   = normal_row_sum + normal_row_carry;
  assign area_product = (34'(area_high) <<< 8) + 34'(area_low);

  always_ff @(posedge clk_first_sum) begin
    normal_x   <= normal_sum;
    area_first <= area_product;
  end

  always_ff @(posedge clk_second_sum) begin
    normal_y <= normal_sum;
    area     <= area_first - area_product;
  end

  // ------------------------------------------------------------
  // Magnitudes
  // ------------------------------------------------------------
  logic signed [41:0] normal_now;
  logic [40:0]        magnitude_a;
  logic               negative_a;
  logic [32:0]        area_magnitude;
  logic               area_negative_a;
  logic               area_zero_a;

  assign normal_now = in_flight[6] ? normal_y : normal_x;

  always_ff @(posedge clk_magnitude) begin
    magnitude_a <= normal_now[41] ? 41'(-normal_now) : normal_now[40:0];
    negative_a  <= normal_now[41];
  end

  always_ff @(posedge clk_area) begin
    area_magnitude  <= area[33] ? 33'(-area) : area[32:0];
    area_negative_a <= area[33];
    area_zero_a     <= area == '0;
  end

  // ------------------------------------------------------------
  // Steep test and divisor normalization
  // ------------------------------------------------------------
  logic        steep_now;
  logic [40:0] magnitude_b;
  logic        quotient_negative_b;
  logic        steep_b;
  logic [5:0]  leading_zeros;
  logic [32:0] divisor_b;
  logic [5:0]  shift_b;
  logic        area_negative_b;
  logic        area_zero_b;

  // |N| >= 2^14 |A2| exactly when floor(|N| / 2^14) >= |A2|
  assign steep_now = {6'd0, magnitude_a[40:14]} >= area_magnitude;

  always_ff @(posedge clk_range) begin
    magnitude_b         <= magnitude_a;
    quotient_negative_b <= negative_a ^ area_negative_a;
    steep_b             <= steep_now;
  end

  always_comb begin
    leading_zeros = 6'd33;
    for (int position = 0; position < 33; position++) begin
      if (area_magnitude[position])
        leading_zeros = 6'(32 - position);
    end
  end

  always_ff @(posedge clk_normal) begin
    divisor_b       <= area_magnitude << leading_zeros;
    shift_b         <= leading_zeros;
    area_negative_b <= area_negative_a;
    area_zero_b     <= area_zero_a;
  end

  // ------------------------------------------------------------
  // Divider operand, scaled with the divisor
  // ------------------------------------------------------------
  logic [46:0] scaled;

  // Bits above 46 are lost only for a steep triangle, whose quotient is discarded
  assign scaled = 47'(magnitude_b) << shift_b;

  always_ff @(posedge clk_operand) begin
    remainder         <= scaled[46:14];
    dividend_low      <= scaled[13:0];
    divisor           <= divisor_b;
    divisor_shift     <= shift_b;
    quotient_negative <= quotient_negative_b;
    area_negative     <= area_negative_b;
    area_zero         <= area_zero_b;
    // The steep flag covers both divisions: the Nx beat takes the Ny test in flight, the Ny beat the Nx result
    steep             <= steep_b | (in_flight[7] ? steep_now : steep);
  end

endmodule
