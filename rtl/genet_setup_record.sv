// ============================================================
// genet_setup_record.sv  Setup record output register
// ============================================================

module genet_setup_record
  import genet_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic [23:22]            in_flight,

  input  logic                    kind,
  input  logic [15:0]             id,
  input  logic                    no_store,
  input  logic                    no_cull,
  input  logic                    cull_enable,
  input  logic                    empty,
  input  logic [5:0]              column_first,
  input  logic [5:0]              column_last,
  input  logic [5:0]              row_first,
  input  logic [5:0]              row_last,
  input  logic signed [16:0]      edge_a [0:2],
  input  logic signed [16:0]      edge_b [0:2],
  input  logic signed [32:0]      gradient_x,
  input  logic signed [32:0]      gradient,
  input  logic                    steep,
  input  logic                    area_zero,
  input  logic signed [35:0]      edge_sum,
  input  logic signed [35:0]      edge_third,
  input  logic signed [43:0]      depth_start,

  output logic signed [35:0]      record_edge_first,
  output logic                    rec_valid,
  output logic [RECORD_WIDTH-1:0] rec_data,
  input  logic                    rec_ready,
  output logic                    evt_dropped
);

  // ------------------------------------------------------------
  // Load strobes and clock gates
  // ------------------------------------------------------------
  logic load_first;
  logic load_second;
  logic clk_first;
  logic clk_second;
  logic drop_second;

  // The record is written over two cycles, the second completing it
  assign load_first  = advance & in_flight[22];
  assign load_second = advance & in_flight[23];

  genet_clock_gate u_gate_first  (.clk(clk_core), .rst_n, .enable(load_first),  .scan_en, .gated_clk(clk_first));
  genet_clock_gate u_gate_second (.clk(clk_core), .rst_n, .enable(load_second), .scan_en, .gated_clk(clk_second));

  // ------------------------------------------------------------
  // First cycle: everything but e1, e2 and zs
  // ------------------------------------------------------------
  logic [REC_EDGE-1:0]        header;
  logic [EDGE_E_WIDTH-1:0]    edge_first;
  logic [EDGE_E_WIDTH-1:0]    edge_second;
  logic [EDGE_E_WIDTH-1:0]    edge_last;
  logic [2*EDGE_AB_WIDTH-1:0] coefficients [0:2];
  logic [ZS_WIDTH-1:0]        depth;
  logic [GRAD_WIDTH-1:0]      gradient_first;
  logic [GRAD_WIDTH-1:0]      gradient_second;
  logic [REC_EDGE-1:0]        header_next;

  // A clear entry holds zeros apart from its frame size in x0, so only the fields
  // that x0 reaches (tx1, b0, b2) and the steep flag of its zero area are cleared here
  always_comb begin
    header_next                                   = '0;
    header_next[REC_KIND]                         = kind;
    header_next[REC_ID +: 16]                     = id;
    header_next[REC_NO_STORE]                     = no_store;
    header_next[REC_NO_CULL]                      = no_cull;
    header_next[REC_CULL_EN]                      = cull_enable;
    header_next[REC_STEEP]                        = steep & ~kind;
    header_next[REC_TX0 +: TILE_WIDTH]            = column_first;
    header_next[REC_TX1 +: TILE_WIDTH]            = kind ? '0 : column_last;
    header_next[REC_TY0 +: TILE_WIDTH]            = row_first;
    header_next[REC_TY1 +: TILE_WIDTH]            = row_last;
  end

  always_ff @(posedge clk_first) begin
    header          <= header_next;
    edge_first      <= edge_sum;
    coefficients[0] <= {kind ? 17'd0 : edge_b[0], edge_a[0]};
    coefficients[1] <= {edge_b[1], edge_a[1]};
    coefficients[2] <= {kind ? 17'd0 : edge_b[2], edge_a[2]};
    gradient_first  <= gradient_x;
    gradient_second <= gradient;
    drop_second     <= ~kind & (area_zero | empty);
  end

  // ------------------------------------------------------------
  // Second cycle: e1, e2 and zs
  // ------------------------------------------------------------
  always_ff @(posedge clk_second) begin
    edge_second <= edge_sum;
    edge_last   <= edge_third;
    depth       <= depth_start;
  end

  always_comb begin
    rec_data                                                    = '0;
    rec_data[REC_EDGE-1:0]                                      = header;
    rec_data[REC_EDGE + EDGE_E +: EDGE_E_WIDTH]                 = edge_first;
    rec_data[REC_EDGE + REC_EDGE_SIZE + EDGE_E +: EDGE_E_WIDTH]   = edge_second;
    rec_data[REC_EDGE + 2*REC_EDGE_SIZE + EDGE_E +: EDGE_E_WIDTH] = edge_last;
    for (int edge_index = 0; edge_index < 3; edge_index++)
      rec_data[REC_EDGE + edge_index*REC_EDGE_SIZE + EDGE_A +: 2*EDGE_AB_WIDTH] = coefficients[edge_index];
    rec_data[REC_ZS +: ZS_WIDTH]                                = depth;
    rec_data[REC_GX +: GRAD_WIDTH]                              = gradient_first;
    rec_data[REC_GY +: GRAD_WIDTH]                              = gradient_second;
  end

  assign record_edge_first = edge_first;

  // ------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      evt_dropped <= 1'b0;
    end else begin
      if (load_second)
        rec_valid <= ~drop_second;
      else if (rec_ready)
        rec_valid <= 1'b0;
      evt_dropped <= load_second & drop_second;
    end
  end

endmodule
