// ============================================================
// genet_bin_reset_pipe.sv  Two-stage core reset pipeline copy
// ============================================================

module genet_bin_reset_pipe (
  input  logic clk_core,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk_core) begin
    stage     <= rst_in_n;
    rst_out_n <= stage;
  end

endmodule
