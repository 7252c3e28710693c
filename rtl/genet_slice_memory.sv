// ============================================================
// genet_slice_memory.sv  Two occluder banks of three macros
// ============================================================

module genet_slice_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   depth_a_enable,
  input  logic [1:0]   depth_a_write,
  input  logic [1:0]   depth_c_enable,
  input  logic [1:0]   depth_c_write,
  input  logic [1:0]   score_enable,
  input  logic [1:0]   score_write,
  input  logic [15:0]  bank_address,
  input  logic [319:0] write_data,

  output logic [127:0] bank0_depth_a,
  output logic [127:0] bank0_depth_c,
  output logic [63:0]  bank0_score,
  output logic [127:0] bank1_depth_a,
  output logic [127:0] bank1_depth_c,
  output logic [63:0]  bank1_score
);

  // ------------------------------------------------------------
  // Bank 0
  // ------------------------------------------------------------
  genet_sram_256x128 u_depth_a_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (depth_a_enable[0]),
    .write      (depth_a_write[0]),
    .address    (bank_address[7:0]),
    .write_data (write_data[127:0]),
    .read_data  (bank0_depth_a)
  );

  genet_sram_256x128 u_depth_c_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (depth_c_enable[0]),
    .write      (depth_c_write[0]),
    .address    (bank_address[7:0]),
    .write_data (write_data[255:128]),
    .read_data  (bank0_depth_c)
  );

  genet_sram_256x64 u_score_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (score_enable[0]),
    .write      (score_write[0]),
    .address    (bank_address[7:0]),
    .write_data (write_data[319:256]),
    .read_data  (bank0_score)
  );

  // ------------------------------------------------------------
  // Bank 1
  // ------------------------------------------------------------
  genet_sram_256x128 u_depth_a_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (depth_a_enable[1]),
    .write      (depth_a_write[1]),
    .address    (bank_address[15:8]),
    .write_data (write_data[127:0]),
    .read_data  (bank1_depth_a)
  );

  genet_sram_256x128 u_depth_c_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (depth_c_enable[1]),
    .write      (depth_c_write[1]),
    .address    (bank_address[15:8]),
    .write_data (write_data[255:128]),
    .read_data  (bank1_depth_c)
  );

  genet_sram_256x64 u_score_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (score_enable[1]),
    .write      (score_write[1]),
    .address    (bank_address[15:8]),
    .write_data (write_data[319:256]),
    .read_data  (bank1_score)
  );

endmodule
