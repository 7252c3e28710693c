// ============================================================
// genet_bin_lane_fifo.sv  Eight-entry FIFO of one output lane
// ============================================================

module genet_bin_lane_fifo
  import genet_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [RESULT_WIDTH-1:0] push_data,
  input  logic                    pop,
  output logic                    empty,
  output logic [RESULT_WIDTH-1:0] head_data
);

  localparam int DEPTH = 8;

  logic [RESULT_WIDTH-1:0] entry [DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic                    full;

  // ------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign empty = write_pointer == read_pointer;
  assign full  = write_pointer == {~read_pointer[3], read_pointer[2:0]};

  // ------------------------------------------------------------
  // Entries, one clock gate each
  // ------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic                    entry_clk;
    logic [RESULT_WIDTH-1:0] stored;

    genet_clock_gate u_entry_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (push & (write_pointer[2:0] == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head_data = entry[read_pointer[2:0]];

  // The slice sends only against credits, so a push never meets a full FIFO
  no_overflow : assert property (@(posedge clk_core) disable iff (!rst_n) push |-> !full);

endmodule
