// ============================================================
// genet_setup_multiplier.sv  Signed multiplier, registered half products
// ============================================================

module genet_setup_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-9:0]   product_high,
  output logic signed [A_WIDTH+7:0]           product_low
);

  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - 8;
  localparam int LOW_WIDTH  = A_WIDTH + 8;
  localparam int HIGH_ROWS  = (B_WIDTH - 7) / 2 + 1;
  localparam int LOW_ROWS   = 6;

  logic signed [B_WIDTH-9:0] b_high;
  logic signed [8:0]         b_low;

  // Split b at bit 8; the product is product_high * 256 + product_low
  assign b_high = b[B_WIDTH-1:8];
  assign b_low  = {1'b0, b[7:0]};

  // ------------------------------------------------------------
  // Rows reduced to two words
  // ------------------------------------------------------------
  // The rows and adders are written out because the sign-off proof against the
  // RTL needs them: synthesis would build a * b as its own tree, with no point
  // inside that matches the reference's, and leave the product unproved.
  logic [HIGH_ROWS-1:0][HIGH_WIDTH-1:0] high_rows;
  logic [LOW_ROWS-1:0][LOW_WIDTH-1:0]   low_rows;
  logic [HIGH_WIDTH-1:0]                high_sum;
  logic [HIGH_WIDTH-1:0]                high_carry;
  logic [LOW_WIDTH-1:0]                 low_sum;
  logic [LOW_WIDTH-1:0]                 low_carry;

  genet_setup_booth_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH - 8), .WIDTH(HIGH_WIDTH)) u_high_rows (
    .a    (a),
    .b    (b_high),
    .rows (high_rows)
  );

  genet_setup_booth_rows #(.A_WIDTH(A_WIDTH), .B_WIDTH(9), .WIDTH(LOW_WIDTH)) u_low_rows (
    .a    (a),
    .b    (b_low),
    .rows (low_rows)
  );

  genet_setup_carry_save #(.WIDTH(HIGH_WIDTH), .ROWS(HIGH_ROWS)) u_high_sum (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  genet_setup_carry_save #(.WIDTH(LOW_WIDTH), .ROWS(LOW_ROWS)) u_low_sum (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  // ------------------------------------------------------------
  // Products
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    product_high <= high_sum + high_carry;
    product_low  <= low_sum + low_carry;
  end

endmodule
