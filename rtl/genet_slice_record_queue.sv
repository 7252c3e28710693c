// ============================================================
// genet_slice_record_queue.sv  Record queue in gated flip-flops
// ============================================================

module genet_slice_record_queue
  import genet_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [RECORD_WIDTH-1:0] push_data,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head_data,
  output logic                    credit
);

  localparam int COUNT_WIDTH = 3;

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_WIDTH-1:0]  count;
  logic [RECORD_WIDTH-1:0] masked [DEPTH];

  // ------------------------------------------------------------
  // Pointers and credit
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      credit       <= 1'b0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count  <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      credit <= pop;
    end
  end

  assign head_valid = (count != '0);

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] entry;

    genet_clock_gate u_clock_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_data;

    assign masked[i] = entry & {RECORD_WIDTH{read_select[i]}};
  end

  // ------------------------------------------------------------
  // Head
  // ------------------------------------------------------------
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | masked[i];
  end

endmodule
