// ============================================================
// genet_bin_counters.sv  Event counters, summed over the slices
// ============================================================

module genet_bin_counters (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  // Events
  input  logic             evt_triangle,
  input  logic             evt_dropped,
  input  logic             evt_clear,
  input  logic [3:0]       evt_tile,
  input  logic [3:0]       evt_pair,
  input  logic [3:0]       evt_culled,
  input  logic [3:0]       evt_replace,
  input  logic [3:0]       evt_stall,

  output logic [7:0][31:0] counters
);

  // ------------------------------------------------------------
  // Counter order, as in the register map
  // ------------------------------------------------------------
  localparam int TRIANGLES = 0;
  localparam int DROPPED   = 1;
  localparam int TILES     = 2;
  localparam int PAIRS     = 3;
  localparam int CULLED    = 4;
  localparam int REPLACED  = 5;
  localparam int STALLS    = 6;
  localparam int CLEARS    = 7;

  logic            triangle_q;
  logic            dropped_q;
  logic            clear_q;
  logic [3:0]      tile_q;
  logic [3:0]      pair_q;
  logic [3:0]      culled_q;
  logic [3:0]      replace_q;
  logic [3:0]      stall_q;
  logic [2:0]      tile_sum;
  logic [2:0]      pair_sum;
  logic [2:0]      culled_sum;
  logic [2:0]      replace_sum;
  logic [2:0]      stall_sum;
  logic [7:0][2:0] increment;

  function automatic logic [2:0] count_ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  // ------------------------------------------------------------
  // Event registers
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      triangle_q <= 1'b0;
      dropped_q  <= 1'b0;
      clear_q    <= 1'b0;
      tile_q     <= '0;
      pair_q     <= '0;
      culled_q   <= '0;
      replace_q  <= '0;
      stall_q    <= '0;
    end else begin
      triangle_q <= evt_triangle;
      dropped_q  <= evt_dropped;
      clear_q    <= evt_clear;
      tile_q     <= evt_tile;
      pair_q     <= evt_pair;
      culled_q   <= evt_culled;
      replace_q  <= evt_replace;
      stall_q    <= evt_stall;
    end
  end

  // Slice sums, registered to keep the adders apart
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tile_sum    <= '0;
      pair_sum    <= '0;
      culled_sum  <= '0;
      replace_sum <= '0;
      stall_sum   <= '0;
    end else begin
      tile_sum    <= count_ones(tile_q);
      pair_sum    <= count_ones(pair_q);
      culled_sum  <= count_ones(culled_q);
      replace_sum <= count_ones(replace_q);
      stall_sum   <= count_ones(stall_q);
    end
  end

  assign increment[TRIANGLES] = {2'b00, triangle_q};
  assign increment[DROPPED]   = {2'b00, dropped_q};
  assign increment[TILES]     = tile_sum;
  assign increment[PAIRS]     = pair_sum;
  assign increment[CULLED]    = culled_sum;
  assign increment[REPLACED]  = replace_sum;
  assign increment[STALLS]    = stall_sum;
  assign increment[CLEARS]    = {2'b00, clear_q};

  // ------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------
  for (genvar index = 0; index < 8; index++) begin : gen_counter
    logic        count_clk;
    logic [31:0] count;

    genet_clock_gate u_count_gate (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .enable    (increment[index] != 3'd0),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counters[index] = count;
  end

endmodule
