// ============================================================
// genet_setup_booth_rows.sv  Radix-4 partial product rows of a x b
// ============================================================

module genet_setup_booth_rows #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 9,
  parameter int WIDTH   = 26
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic [(B_WIDTH+1)/2:0][WIDTH-1:0] rows
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  // Each row holds its sign bit inverted, which adds 2^A_WIDTH at its place;
  // the last row takes these back as one constant, modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      value = value - (WIDTH'(1) << (A_WIDTH + 2*digit));
    return value;
  endfunction

  logic signed [2*DIGITS-1:0] b_wide;
  logic [2*DIGITS:0]          b_window;
  logic [A_WIDTH:0]           a_single;
  logic [A_WIDTH:0]           a_double;
  logic [DIGITS-1:0]          negative;

  assign b_wide   = (2*DIGITS)'(b);
  assign b_window = {b_wide, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // ------------------------------------------------------------
  // Digits of -2 to 2, one row each
  // ------------------------------------------------------------
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic             high;
    logic             middle;
    logic             low;
    logic             single;
    logic             double;
    logic [A_WIDTH:0] multiple;
    logic [WIDTH-1:0] row;

    assign high   = b_window[2*digit + 2];
    assign middle = b_window[2*digit + 1];
    assign low    = b_window[2*digit];
    assign single = middle ^ low;
    assign double = (high & ~middle & ~low) | (~high & middle & low);

    // A negative digit takes the complement here and its +1 in the next row
    assign multiple = (({(A_WIDTH+1){single}} & a_single) | ({(A_WIDTH+1){double}} & a_double))
                    ^ {(A_WIDTH+1){high}};
    assign negative[digit] = high;
    assign row = WIDTH'({~multiple[A_WIDTH], multiple[A_WIDTH-1:0]}) << (2*digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = row;
    end else begin : g_next
      assign rows[digit] = row | (WIDTH'(negative[digit-1]) << (2*digit - 2));
    end
  end

  // ------------------------------------------------------------
  // Last +1 and the sign constant
  // ------------------------------------------------------------
  assign rows[DIGITS] = sign_constant() | (WIDTH'(negative[DIGITS-1]) << (2*DIGITS - 2));

endmodule
