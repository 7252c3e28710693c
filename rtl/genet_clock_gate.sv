// ============================================================
// genet_clock_gate.sv  Clock gate wrapper on the kit's ICG
// ============================================================

module genet_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  // Open while in reset, so every register behind the gate sees the synchronous reset
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
