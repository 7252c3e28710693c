// ============================================================
// genet_bin_tb_divider_gate_check.sv  Divider clock gate rule
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb_divider_gate_check #(
  parameter int STAGES = 13
) (
  input  logic              clk,
  input  logic              rst_n,

  // Setup ports
  input  logic              tri_valid,
  input  logic              tri_ready,
  input  logic              evt_clear,
  input  logic              rec_valid,
  input  logic              rec_ready,

  // Read port of the input queue's first macro
  input  logic              read_enable,
  input  logic [5:0]        read_address,

  // Gate enables, stage 1 first, then the resolve and gradient stages
  input  logic [STAGES-1:0] enable,

  output int                errors
);

  localparam int FIRST_AGE = 8;
  localparam int LAST_AGE  = FIRST_AGE + STAGES;

  int reset_edges = 0;
  int printed     = 0;
  int written     = 0;
  int early       = 0;
  int late        = 0;

  // Bit n marks an entry whose early read lies n advancing cycles back
  logic [LAST_AGE:1] age = '0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    printed++;
    if (printed <= 10)
      $display("ERROR %0.3f ns: divider %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    bit push;
    bit advance;
    bit early_read;
    bit wanted;

    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : reset_edges;
    if (rst_n !== 1'b1) begin
      written = 0;
      early   = 0;
      late    = 0;
      age     = '0;
    end else if (reset_edges >= 2) begin
      push       = (tri_valid === 1'b1 && tri_ready === 1'b1) || evt_clear === 1'b1;
      advance    = rec_valid !== 1'b1 || rec_ready === 1'b1;
      early_read = 1'b0;

      // stage k loads the first division in advancing cycle 7 + k and the second in the next
      for (int k = 1; k <= STAGES; k++) begin
        wanted = advance && (age[FIRST_AGE + k - 1] || age[FIRST_AGE + k]);
        if (enable[k-1] !== wanted)
          report($sformatf("stage %0d clock enable %b, the rule gives %b", k, enable[k-1], wanted));
      end

      // early and late reads told apart by the entry each reaches, as the queue takes them in order
      if (read_enable === 1'b1) begin
        if (early < written && read_address === 6'(early)) begin
          early_read = 1'b1;
          early++;
        end else if (late < early && read_address === 6'(late))
          late++;
      end
      if (push)
        written++;
      if (advance)
        age = {age[LAST_AGE-1:1], early_read};
    end
  end

endmodule
