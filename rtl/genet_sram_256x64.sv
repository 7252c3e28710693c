// ============================================================
// genet_sram_256x64.sv  Single-port 256x64 SRAM wrapper
// ============================================================

module genet_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clk;

  // The macro's clock pin draws its energy on every edge, enabled or not
  genet_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
