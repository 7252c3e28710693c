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

  logic signed [B_WIDTH-9:0] b_high;
  logic signed [8:0]         b_low;

  // Split b at bit 8; the product is product_high * 256 + product_low
  assign b_high = b[B_WIDTH-1:8];
  assign b_low  = {1'b0, b[7:0]};

  always_ff @(posedge clk) begin
    product_high <= a * b_high;
    product_low  <= a * b_low;
  end

endmodule
