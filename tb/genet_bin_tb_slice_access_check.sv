// ============================================================
// genet_bin_tb_slice_access_check.sv  Slice macro access rule
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb_slice_access_check #(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // Stages
  input  logic             ev_valid,
  input  logic             stall,
  input  logic             ev_bank,
  input  logic [7:0]       ev_address,
  input  logic             wb_replace,
  input  logic [8:0]       wb_key,
  input  logic             wb_upper_pair,
  input  logic             clear_active,
  input  logic [7:0]       clear_address,

  // Macro pins by kind (depth A, depth C, score) and bank
  input  logic [2:0][1:0]  enable,
  input  logic [2:0][1:0]  write,
  input  logic [2:0][1:0][7:0] address,

  output int               errors,
  output int unsigned      reads  [3],
  output int unsigned      writes [3]
);

  localparam string KIND_NAME [3] = '{"depth A", "depth C", "score"};

  int reset_edges = 0;
  int printed     = 0;

  initial begin
    errors = 0;
    foreach (reads[k]) begin
      reads[k]  = 0;
      writes[k] = 0;
    end
  end

  task automatic report(input string message);
    errors++;
    printed++;
    if (printed <= 10)
      $display("ERROR %0.3f ns: slice %0d %s", $realtime, SLICE, message);
  endtask

  // Sampled at every rising edge once the stage registers have been reset
  always @(posedge clk) begin
    bit         bank_write;
    bit         bank_read;
    bit         want_write;
    bit         want_enable;
    logic [7:0] want_address;

    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : reset_edges;
    if (reset_edges >= 2) begin
      for (int b = 0; b < 2; b++) begin
        bank_write = !clear_active && wb_replace === 1'b1 && wb_key[8] === b[0];
        bank_read  = !clear_active && ev_valid === 1'b1 && stall === 1'b0 && ev_bank === b[0];
        for (int k = 0; k < 3; k++) begin
          want_write   = clear_active === 1'b1 ||
                         (bank_write && (k == 2 || (k == 1) == (wb_upper_pair === 1'b1)));
          want_enable  = want_write || bank_read;
          want_address = clear_active === 1'b1 ? clear_address : bank_write ? wb_key[7:0] : ev_address;
          if (enable[k][b] !== want_enable || (want_enable && write[k][b] !== want_write))
            report($sformatf("%s bank %0d enable %b write %b, the rule gives %b %b", KIND_NAME[k], b, enable[k][b],
                             write[k][b], want_enable, want_write));
          else if (want_enable && address[k][b] !== want_address)
            report($sformatf("%s bank %0d address %0d, the rule gives %0d", KIND_NAME[k], b, address[k][b],
                             want_address));

          // totals since the last core reset
          if (rst_n !== 1'b1) begin
            reads[k]  = 0;
            writes[k] = 0;
          end else if (enable[k][b] === 1'b1) begin
            if (write[k][b] === 1'b1)
              writes[k]++;
            else
              reads[k]++;
          end
        end
      end
    end
  end

endmodule
