// ============================================================
// genet_bin_broadcast.sv  Record broadcast with per-slice credits
// ============================================================

module genet_bin_broadcast
  import genet_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Records from setup
  input  logic                    rec_valid,
  input  logic [RECORD_WIDTH-1:0] rec_data,
  output logic                    rec_ready,

  // Slices 0 and 1
  output logic                    broadcast_valid,
  output logic [RECORD_WIDTH-1:0] broadcast_data,

  // Slices 2 and 3
  output logic                    repeater_valid,
  output logic [RECORD_WIDTH-1:0] repeater_data,

  // Credit pulses, one per slice
  input  logic [3:0]              rec_credit
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                         issue;
  logic [1:0]                   far_credit;
  logic [3:0]                   credit_return;
  logic [3:0][CREDIT_WIDTH-1:0] credit;
  logic [3:0][CREDIT_WIDTH-1:0] credit_next;
  logic                         ready_next;
  logic                         broadcast_clk;
  logic                         repeater_clk;

  assign issue = rec_valid & rec_ready;

  // ------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------
  assign credit_return = {far_credit, rec_credit[1:0]};

  always_comb begin
    ready_next = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      credit_next[slice] = credit[slice] - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return[slice]);
      ready_next         = ready_next & (credit_next[slice] != '0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit     <= {4{CREDIT_WIDTH'(CREDITS)}};
      rec_ready  <= 1'b0;
      far_credit <= 2'b00;
    end else begin
      credit     <= credit_next;
      rec_ready  <= ready_next;
      far_credit <= rec_credit[3:2];
    end
  end

  // ------------------------------------------------------------
  // Broadcast and repeater registers
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      repeater_valid  <= 1'b0;
    end else begin
      broadcast_valid <= issue;
      repeater_valid  <= broadcast_valid;
    end
  end

  genet_clock_gate u_broadcast_gate (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_data <= rec_data;
  end

  genet_clock_gate u_repeater_gate (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (broadcast_valid),
    .scan_en   (scan_en),
    .gated_clk (repeater_clk)
  );

  always_ff @(posedge repeater_clk) begin
    repeater_data <= broadcast_data;
  end

endmodule
