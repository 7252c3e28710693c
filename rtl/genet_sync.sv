// ============================================================
// genet_sync.sv  Two-flop synchronizer
// ============================================================

module genet_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so the output follows the other domain also just after a local reset
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
