// ============================================================
// genet_setup_divider_stage.sv  Radix-2 SRT steps, carry-save remainder
// ============================================================

module genet_setup_divider_stage #(
  parameter int STEPS_BEFORE = 0,
  parameter int STEPS        = 3,
  parameter int TAG_WIDTH    = 10,
  localparam int DIVIDEND_BITS = 14,
  localparam int PLUS_IN     = (STEPS_BEFORE == 0) ? DIVIDEND_BITS :
                               (STEPS_BEFORE > DIVIDEND_BITS) ? STEPS_BEFORE - 1 : DIVIDEND_BITS - 1,
  localparam int PLUS_OUT    = (STEPS_BEFORE + STEPS > DIVIDEND_BITS) ? STEPS_BEFORE + STEPS - 1 : DIVIDEND_BITS - 1,
  localparam int MINUS_IN    = (STEPS_BEFORE > 1) ? STEPS_BEFORE - 1 : 1,
  localparam int MINUS_OUT   = STEPS_BEFORE + STEPS - 1,
  localparam int OWN_DIGITS  = (STEPS_BEFORE == 0) ? STEPS - 1 : STEPS
) (
  input  logic                 clk,
  input  logic [34:0]          sum_in,
  input  logic [34:0]          carry_in,
  input  logic [32:0]          divisor_in,
  input  logic [PLUS_IN-1:0]   plus_in,
  // The first stage has no digits to take in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MINUS_IN-1:0]  minus_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [34:0]          sum_out,
  output logic [34:0]          carry_out,
  output logic [32:0]          divisor_out,
  output logic [PLUS_OUT-1:0]  plus_out,
  output logic [MINUS_OUT-1:0] minus_out,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // The plus vector holds the dividend bits still to come above the plus digits already made.
  // The first digit is always +1, as the first remainder is not negative, so it is not stored.
  logic [STEPS:0][35:0]  sum_chain;
  logic [STEPS:0][35:0]  carry_chain;
  logic [STEPS:0][31:0]  plus_chain;
  logic [OWN_DIGITS-1:0] minus_digits;

  // The top bit of each remainder vector leaves on the next doubling and is not stored
  assign sum_chain[0]   = {1'b0, sum_in};
  assign carry_chain[0] = {1'b0, carry_in};
  assign plus_chain[0]  = 32'(plus_in);

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic        dividend_bit;
    logic [35:0] shifted_sum;
    logic [35:0] shifted_carry;
    logic [35:0] addend;
    logic [3:0]  estimate;
    logic        digit_plus;
    logic        digit_minus;

    if (STEPS_BEFORE + step == 0) begin : g_first_bit
      assign dividend_bit = plus_chain[step][DIVIDEND_BITS-1];
    end else if (STEPS_BEFORE + step < DIVIDEND_BITS) begin : g_dividend
      assign dividend_bit = plus_chain[step][DIVIDEND_BITS-2];
    end else begin : g_zero
      assign dividend_bit = 1'b0;
    end

    // Remainder doubled, next dividend bit in the free sum position
    assign shifted_sum   = {sum_chain[step][34:0], dividend_bit};
    assign shifted_carry = {carry_chain[step][34:0], 1'b0};

    // Digit from the top four bits: +1 at 0 or above, 0 at -1/2, -1 below
    assign estimate    = shifted_sum[35:32] + shifted_carry[35:32];
    assign digit_plus  = ~estimate[3];
    assign digit_minus = estimate[3] & ~(&estimate[2:0]);

    // Subtracting the divisor adds its complement, with the one in the free carry position
    assign addend = digit_plus  ? ~{3'b000, divisor_in} :
                    digit_minus ?  {3'b000, divisor_in} : 36'd0;

    assign sum_chain[step+1]   = shifted_sum ^ shifted_carry ^ addend;
    assign carry_chain[step+1] = {(shifted_sum[34:0] & shifted_carry[34:0]) |
                                  (shifted_sum[34:0] & addend[34:0]) |
                                  (shifted_carry[34:0] & addend[34:0]), digit_plus};
    if (STEPS_BEFORE + step == 0) begin : g_first_digit
      assign plus_chain[step+1] = plus_chain[step];
    end else begin : g_digit
      assign plus_chain[step+1] = {plus_chain[step][30:0], digit_plus};
      assign minus_digits[STEPS-1-step] = digit_minus;
    end
  end

  // Without a dividend bit in the last step, carry bit 1 is always zero and is not stored
  if (STEPS_BEFORE + STEPS > DIVIDEND_BITS) begin : g_carry_zero
    logic [34:2] carry_high;
    logic        carry_low;
    always_ff @(posedge clk) begin
      carry_high <= carry_chain[STEPS][34:2];
      carry_low  <= carry_chain[STEPS][0];
    end
    assign carry_out = {carry_high, 1'b0, carry_low};
  end else begin : g_carry
    always_ff @(posedge clk) begin
      carry_out <= carry_chain[STEPS][34:0];
    end
  end

  always_ff @(posedge clk) begin
    sum_out     <= sum_chain[STEPS][34:0];
    divisor_out <= divisor_in;
    plus_out    <= plus_chain[STEPS][PLUS_OUT-1:0];
    tag_out     <= tag_in;
  end

  if (STEPS_BEFORE == 0) begin : g_first
    always_ff @(posedge clk) begin
      minus_out <= minus_digits;
    end
  end else begin : g_next
    always_ff @(posedge clk) begin
      minus_out <= {minus_in, minus_digits};
    end
  end

endmodule
