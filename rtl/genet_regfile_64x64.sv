// ============================================================
// genet_regfile_64x64.sv  Register file macro wrapper, 64 x 64
// ============================================================

module genet_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock pin draws its energy on every edge, enabled or not
  genet_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  genet_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
