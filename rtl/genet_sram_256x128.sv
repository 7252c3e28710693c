// ============================================================
// genet_sram_256x128.sv  Single-port 256x128 SRAM wrapper
// ============================================================

module genet_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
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

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
