// ============================================================
// formal_sources.v  Clock and free values of the proofs
// ============================================================

module formal_clock (
  output reg clk,
  output reg first_step
);

  initial begin
    clk        = 1'b0;
    first_step = 1'b1;
  end

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

endmodule

module formal_address (
  output [7:0] value
);

  assign value = $anyconst;

endmodule

module formal_word (
  output [127:0] value
);

  assign value = $anyseq;

endmodule
