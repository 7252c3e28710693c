// ============================================================
// genet_bin_tb_memory_gate_check.sv  Memory clock gate rule
// ============================================================

`timescale 1ns/1ps

// Totals over every bound checker, which the probe bench reads
package genet_bin_tb_memory_gate_pkg;
  int          checkers = 0;
  int          errors   = 0;
  int unsigned cycles   = 0;
  int unsigned pulses   = 0;
endpackage

module genet_bin_tb_memory_gate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Macro port pins
  input  logic        enable,
  input  logic        gated_clk,

  input  logic        done
);

  string       name;
  int          errors  = 0;
  int          printed = 0;
  int unsigned cycles  = 0;

  initial begin
    name = $sformatf("%m");
    genet_bin_tb_memory_gate_pkg::checkers++;
  end

  task automatic report(input string message);
    errors++;
    genet_bin_tb_memory_gate_pkg::errors++;
    printed++;
    if (printed <= 10)
      $display("ERROR %0.3f ns: memory clock %s %s", $realtime, name, message);
  endtask

  // Latched as the ICG latches its enable, transparent while clk is low
  logic enable_latched;
  logic rst_n_latched;
  logic scan_en_latched;

  always_latch begin
    if (!clk) begin
      enable_latched  = enable;
      rst_n_latched   = rst_n;
      scan_en_latched = scan_en;
    end
  end

  // Judged once a reset has reached the gate, out of reset and out of scan
  bit   reset_seen  = 1'b0;
  bit   edge_judged = 1'b0;
  logic edge_enable;
  bit   pulsed      = 1'b0;

  always @(posedge clk) begin
    edge_enable = enable_latched;
    edge_judged = reset_seen && rst_n_latched === 1'b1 && scan_en_latched === 1'b0;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  always @(posedge gated_clk)
    pulsed = 1'b1;

  // Judged at the falling edge, when the pulse of the rising edge has come or not
  always @(negedge clk) begin
    if (edge_judged) begin
      cycles++;
      genet_bin_tb_memory_gate_pkg::cycles++;
      if (pulsed)
        genet_bin_tb_memory_gate_pkg::pulses++;
      if (pulsed && edge_enable !== 1'b1)
        report($sformatf("pulses with enable %b", edge_enable));
      else if (!pulsed && edge_enable === 1'b1)
        report("stays low with enable 1");
    end
    pulsed = 1'b0;
  end

  initial begin
    wait (done === 1'b1);
    if (cycles == 0)
      report("judged in no cycle");
  end

endmodule
