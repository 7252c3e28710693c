// ============================================================
// genet_bin_result_pipe.sv  Strip registers for one result lane
// ============================================================

module genet_bin_result_pipe
  import genet_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,

  // Slice side
  input  logic                    res_valid,
  input  logic [RESULT_WIDTH-1:0] res_data,
  output logic                    res_credit,

  // Lane FIFO side
  output logic                    push,
  output logic [RESULT_WIDTH-1:0] push_data,
  input  logic                    pop
);

  logic                    stage_valid;
  logic [RESULT_WIDTH-1:0] stage_data;
  logic                    stage_credit;

  // ------------------------------------------------------------
  // Results, two registers
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      push        <= 1'b0;
    end else begin
      stage_valid <= res_valid;
      push        <= stage_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_data <= res_data;
    push_data  <= stage_data;
  end

  // ------------------------------------------------------------
  // Credits, two registers
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_credit <= 1'b0;
      res_credit   <= 1'b0;
    end else begin
      stage_credit <= pop;
      res_credit   <= stage_credit;
    end
  end

endmodule
