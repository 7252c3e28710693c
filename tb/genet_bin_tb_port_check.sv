// ============================================================
// genet_bin_tb_port_check.sv  Bin and triangle port rules
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb_port_check (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         tri_ready,
  input  logic         bin_valid,
  input  logic [111:0] bin_data,
  input  logic         bin_ready,
  output int           errors
);

  // The reset reaches the port registers at the third edge after assertion and leaves them after the fourth edge after
  // release. The checks below allow the specification's minimum length of four edges on both sides.
  localparam int RESET_EDGES = 4;

  int           edges_low      = 0;
  int           edges_high     = 0;
  bit           armed          = 1'b0;
  bit           reset_fell     = 1'b0;
  bit           hold_pending   = 1'b0;
  logic [111:0] held_data      = '0;
  logic [3:0]   lane_valid;

  initial errors = 0;

  always @(negedge rst_core_n) reset_fell = 1'b1;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  always_comb begin
    for (int k = 0; k < 4; k++)
      lane_valid[k] = bin_data[28 * k + 27];
  end

  // ------------------------------------------------------------
  // Sampled at every rising edge, before it acts
  // ------------------------------------------------------------
  always @(posedge clk_core) begin
    bit in_reset_window;
    bit quiet;

    if (rst_core_n !== 1'b1) begin
      edges_low++;
      edges_high = 0;
      if (edges_low >= RESET_EDGES + 1)
        armed = 1'b1;
    end else begin
      edges_high++;
      if (edges_high == 1 && edges_low < RESET_EDGES && armed)
        report($sformatf("rst_core_n pulse of %0d edges, shorter than the minimum", edges_low));
      if (edges_high > RESET_EDGES + 1)
        edges_low = 0;
    end

    // Outputs read here were loaded at the previous edge
    in_reset_window = (rst_core_n !== 1'b1 && edges_low > RESET_EDGES) ||
                      (rst_core_n === 1'b1 && edges_low >= RESET_EDGES && edges_high <= RESET_EDGES + 1);
    quiet = rst_core_n === 1'b1 && !reset_fell && edges_high > RESET_EDGES + 1;
    reset_fell = 1'b0;

    if (armed) begin
      // known control outputs
      if ($isunknown(tri_ready))
        report("tri_ready unknown");
      if ($isunknown(bin_valid))
        report("bin_valid unknown");

      // low while the logic behind them is in reset
      if (in_reset_window && tri_ready !== 1'b0)
        report("tri_ready high while the core is in reset");
      if (in_reset_window && bin_valid !== 1'b0)
        report("bin_valid high while the core is in reset");

      // bin_valid is the OR of the lane valid bits
      if (bin_valid === 1'b1 && lane_valid === 4'b0000)
        report("bin_valid high with no lane valid");
      for (int k = 0; k < 4; k++) begin
        if (bin_valid !== 1'b1 && lane_valid[k] === 1'b1)
          report($sformatf("lane %0d valid without bin_valid", k));
        if (bin_valid === 1'b1 && $isunknown(lane_valid[k]))
          report($sformatf("lane %0d valid bit unknown", k));
        if (bin_valid === 1'b1 && lane_valid[k] === 1'b1 && $isunknown(bin_data[28 * k +: 28]))
          report($sformatf("lane %0d valid with unknown data", k));
      end

      // valid and data hold while a transfer waits
      if (hold_pending && quiet) begin
        if (bin_valid !== 1'b1)
          report("bin_valid fell while bin_ready was low");
        else if (bin_data !== held_data)
          report($sformatf("bin_data changed while bin_ready was low: %h -> %h", held_data, bin_data));
      end
    end

    hold_pending = bin_valid === 1'b1 && bin_ready !== 1'b1;
    held_data    = bin_data;
  end

endmodule
