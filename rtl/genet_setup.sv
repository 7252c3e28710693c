// ============================================================
// genet_setup.sv  Setup partition: input queue and triangle setup
// ============================================================

module genet_setup
  import genet_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,

  input  logic                    tri_valid,
  input  logic [TRI_WIDTH-1:0]    tri_data,
  output logic                    tri_ready,

  input  logic                    cfg_run,
  input  logic                    cfg_cull_enable,
  input  logic                    cfg_clear,
  input  logic [5:0]              cfg_frame_width,
  input  logic [5:0]              cfg_frame_height,

  output logic                    rec_valid,
  output logic [RECORD_WIDTH-1:0] rec_data,
  input  logic                    rec_ready,

  output logic                    evt_triangle,
  output logic                    evt_dropped,
  output logic                    evt_clear,

  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // ------------------------------------------------------------
  // Input queue and control
  // ------------------------------------------------------------
  logic         advance;
  logic         early_read;
  logic         late_read;
  logic         entry_available;
  logic [191:0] entry;
  logic [23:1]  in_flight;

  genet_setup_queue u_queue (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tri_valid        (tri_valid),
    .tri_data         (tri_data),
    .tri_ready        (tri_ready),
    .cfg_run          (cfg_run),
    .cfg_cull_enable  (cfg_cull_enable),
    .cfg_clear        (cfg_clear),
    .cfg_frame_width  (cfg_frame_width),
    .cfg_frame_height (cfg_frame_height),
    .early_read       (early_read),
    .late_read        (late_read),
    .entry_available  (entry_available),
    .entry            (entry),
    .evt_triangle     (evt_triangle),
    .evt_clear        (evt_clear)
  );

  genet_setup_control u_control (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .entry_available (entry_available),
    .advance         (advance),
    .early_read      (early_read),
    .late_read       (late_read),
    .in_flight       (in_flight)
  );

  // ------------------------------------------------------------
  // Area, normals and divider operands
  // ------------------------------------------------------------
  logic [32:0] remainder;
  logic [13:0] dividend_low;
  logic [32:0] divisor;
  logic [5:0]  divisor_shift;
  logic        quotient_negative;
  logic        steep;
  logic        area_negative;
  logic        area_zero;

  genet_setup_front u_front (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_flight         (in_flight[8:1]),
    .entry             (entry[167:0]),
    .remainder         (remainder),
    .dividend_low      (dividend_low),
    .divisor           (divisor),
    .divisor_shift     (divisor_shift),
    .quotient_negative (quotient_negative),
    .steep             (steep),
    .area_negative     (area_negative),
    .area_zero         (area_zero)
  );

  // ------------------------------------------------------------
  // Gradients
  // ------------------------------------------------------------
  logic               early_area_negative;
  logic signed [32:0] gradient;
  logic [32:0]        area_magnitude;
  logic               gradient_steep;
  logic               gradient_area_zero;

  genet_setup_divider u_divider (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .in_flight           (in_flight[21:8]),
    .remainder           (remainder),
    .dividend_low        (dividend_low),
    .divisor             (divisor),
    .divisor_shift       (divisor_shift),
    .quotient_negative   (quotient_negative),
    .steep               (steep),
    .area_negative       (area_negative),
    .area_zero           (area_zero),
    .early_area_negative (early_area_negative),
    .gradient            (gradient),
    .area_magnitude      (area_magnitude),
    .gradient_steep      (gradient_steep),
    .gradient_area_zero  (gradient_area_zero)
  );

  // ------------------------------------------------------------
  // Box, edges and depth start from the second read
  // ------------------------------------------------------------
  logic               kind;
  logic [15:0]        id;
  logic               no_store;
  logic               no_cull;
  logic               cull_enable;
  logic               empty;
  logic [5:0]         column_first;
  logic [5:0]         column_last;
  logic [5:0]         row_first;
  logic [5:0]         row_last;
  logic signed [16:0] edge_a [0:2];
  logic signed [16:0] edge_b [0:2];
  logic signed [32:0] gradient_x;
  logic signed [35:0] edge_sum;
  logic signed [35:0] edge_third;
  logic signed [43:0] depth_start;
  logic signed [35:0] record_edge_first;

  genet_setup_late u_late (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_flight         (in_flight[22:20]),
    .entry             (entry),
    .area_negative     (early_area_negative),
    .gradient          (gradient),
    .area_magnitude    (area_magnitude),
    .record_edge_first (record_edge_first),
    .kind              (kind),
    .id                (id),
    .no_store          (no_store),
    .no_cull           (no_cull),
    .cull_enable       (cull_enable),
    .empty             (empty),
    .column_first      (column_first),
    .column_last       (column_last),
    .row_first         (row_first),
    .row_last          (row_last),
    .edge_a            (edge_a),
    .edge_b            (edge_b),
    .gradient_x        (gradient_x),
    .edge_sum          (edge_sum),
    .edge_third        (edge_third),
    .depth_start       (depth_start)
  );

  // ------------------------------------------------------------
  // Record output
  // ------------------------------------------------------------
  genet_setup_record u_record (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_flight         (in_flight[23:22]),
    .kind              (kind),
    .id                (id),
    .no_store          (no_store),
    .no_cull           (no_cull),
    .cull_enable       (cull_enable),
    .empty             (empty),
    .column_first      (column_first),
    .column_last       (column_last),
    .row_first         (row_first),
    .row_last          (row_last),
    .edge_a            (edge_a),
    .edge_b            (edge_b),
    .gradient_x        (gradient_x),
    .gradient          (gradient),
    .steep             (gradient_steep),
    .area_zero         (gradient_area_zero),
    .edge_sum          (edge_sum),
    .edge_third        (edge_third),
    .depth_start       (depth_start),
    .record_edge_first (record_edge_first),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .evt_dropped       (evt_dropped)
  );

endmodule
