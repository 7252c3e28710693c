// ============================================================
// genet_slice_output_fifo.sv  Pair FIFO with credit return
// ============================================================

module genet_slice_output_fifo
  import genet_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [RESULT_WIDTH-1:0] push_data,
  output logic [3:0]              free_count,

  output logic                    res_valid,
  output logic [RESULT_WIDTH-1:0] res_data,
  input  logic                    res_credit
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [3:0]              count;
  logic [3:0]              credits;
  logic [RESULT_WIDTH-1:0] masked [DEPTH];
  logic [RESULT_WIDTH-1:0] head;
  logic                    pop;
  logic                    output_clk;

  assign pop = (count != 4'd0) & (credits != 4'd0);

  // ------------------------------------------------------------
  // Pointers, count and credits
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 4'd0;
      free_count   <= 4'(DEPTH);
      credits      <= 4'(DEPTH);
      res_valid    <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count      <= count + 4'(push) - 4'(pop);
      free_count <= 4'(DEPTH) - count;
      credits    <= credits - 4'(pop) + 4'(res_credit);
      res_valid  <= pop;
    end
  end

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [RESULT_WIDTH-1:0] entry;

    genet_clock_gate u_clock_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_data;

    assign masked[i] = entry & {RESULT_WIDTH{read_select[i]}};
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head = head | masked[i];
  end

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------
  genet_clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk)
    res_data <= head;

endmodule
