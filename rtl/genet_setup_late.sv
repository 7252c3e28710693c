// ============================================================
// genet_setup_late.sv  Bounding box, edge functions and depth start
// ============================================================

module genet_setup_late
  import genet_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic [22:20]        in_flight,
  input  logic [191:0]        entry,
  input  logic                area_negative,
  input  logic signed [32:0]  gradient,
  input  logic [32:0]         area_magnitude,
  input  logic signed [35:0]  record_edge_first,

  output logic                kind,
  output logic [15:0]         id,
  output logic                no_store,
  output logic                no_cull,
  output logic                cull_enable,
  output logic                empty,
  output logic [5:0]          column_first,
  output logic [5:0]          column_last,
  output logic [5:0]          row_first,
  output logic [5:0]          row_last,
  output logic signed [16:0]  edge_a [0:2],
  output logic signed [16:0]  edge_b [0:2],
  output logic signed [32:0]  gradient_x,
  output logic signed [35:0]  edge_sum,
  output logic signed [35:0]  edge_third,
  output logic signed [43:0]  depth_start
);

  localparam int ENTRY_CULL  = 186;
  localparam int ENTRY_CLEAR = 187;

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------
  logic clk_entry;
  logic clk_product;
  logic clk_gradient_x;
  logic clk_accumulate;

  genet_clock_gate u_gate_entry      (.clk(clk_core), .rst_n, .enable(advance & in_flight[20]),                   .scan_en, .gated_clk(clk_entry));
  genet_clock_gate u_gate_product    (.clk(clk_core), .rst_n, .enable(advance & (in_flight[21] | in_flight[22])), .scan_en, .gated_clk(clk_product));
  genet_clock_gate u_gate_gradient_x (.clk(clk_core), .rst_n, .enable(advance & in_flight[21]),                   .scan_en, .gated_clk(clk_gradient_x));
  genet_clock_gate u_gate_accumulate (.clk(clk_core), .rst_n, .enable(advance & in_flight[22]),                   .scan_en, .gated_clk(clk_accumulate));

  // ------------------------------------------------------------
  // Entry fields
  // ------------------------------------------------------------
  logic [15:0] x [0:2];
  logic [15:0] y [0:2];
  logic [23:0] z0;
  logic        entry_clear;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_vertex
    assign x[vertex] = entry[vertex*TRI_VERTEX + TRI_X +: 16];
    assign y[vertex] = entry[vertex*TRI_VERTEX + TRI_Y +: 16];
  end
  assign z0          = entry[TRI_Z +: 24];
  assign entry_clear = entry[ENTRY_CLEAR];

  // ------------------------------------------------------------
  // Frame size, set by clear entries
  // ------------------------------------------------------------
  logic [5:0] frame_width;
  logic [5:0] frame_height;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_width  <= 6'(MAX_WIDTH);
      frame_height <= 6'(MAX_HEIGHT);
    end else if (advance & in_flight[20] & entry_clear) begin
      frame_width  <= entry[5:0];
      frame_height <= entry[13:8];
    end
  end

  // ------------------------------------------------------------
  // Bounding box
  // ------------------------------------------------------------
  logic [5:0] column_low;
  logic [5:0] column_high;
  logic [5:0] row_low;
  logic [5:0] row_high;
  logic [5:0] column_clipped;
  logic [5:0] row_clipped;

  genet_setup_range u_column_range (
    .value0 (x[0][15:10]),
    .value1 (x[1][15:10]),
    .value2 (x[2][15:10]),
    .low    (column_low),
    .high   (column_high)
  );

  genet_setup_range u_row_range (
    .value0 (y[0][15:10]),
    .value1 (y[1][15:10]),
    .value2 (y[2][15:10]),
    .low    (row_low),
    .high   (row_high)
  );

  assign column_clipped = (column_high < frame_width)  ? column_high : frame_width - 6'd1;
  assign row_clipped    = (row_high    < frame_height) ? row_high    : frame_height - 6'd1;

  // ------------------------------------------------------------
  // Edge coefficients, oriented by the sign of the area
  // ------------------------------------------------------------
  logic signed [16:0] edge_a_next [0:2];
  logic signed [16:0] edge_b_next [0:2];
  logic signed [16:0] offset_x_next [0:1];
  logic signed [16:0] offset_y_next [0:1];
  logic signed [16:0] offset_x [0:1];
  logic signed [16:0] offset_y [0:1];
  logic [23:0]        depth_vertex;
  logic [32:0]        area_held;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    localparam int NEXT = (edge_index + 1) % 3;
    assign edge_a_next[edge_index] = area_negative ? {1'b0, y[NEXT]} - {1'b0, y[edge_index]}
                                                   : {1'b0, y[edge_index]} - {1'b0, y[NEXT]};
    assign edge_b_next[edge_index] = area_negative ? {1'b0, x[edge_index]} - {1'b0, x[NEXT]}
                                                   : {1'b0, x[NEXT]} - {1'b0, x[edge_index]};
  end

  // Offsets of the box corner from vertices 0 and 1
  for (genvar vertex = 0; vertex < 2; vertex++) begin : g_offset
    assign offset_x_next[vertex] = {1'b0, column_low, 10'd0} - {1'b0, x[vertex]};
    assign offset_y_next[vertex] = {1'b0, row_low, 10'd0} - {1'b0, y[vertex]};
  end

  always_ff @(posedge clk_entry) begin
    kind         <= entry_clear;
    id           <= entry[TRI_ID +: 16];
    no_store     <= entry[TRI_NO_STORE];
    no_cull      <= entry[TRI_NO_CULL];
    cull_enable  <= entry[ENTRY_CULL];
    empty        <= (column_low >= frame_width) | (row_low >= frame_height);
    column_first <= column_low;
    column_last  <= column_clipped;
    row_first    <= row_low;
    row_last     <= row_clipped;
    edge_a       <= edge_a_next;
    edge_b       <= edge_b_next;
    offset_x     <= offset_x_next;
    offset_y     <= offset_y_next;
    depth_vertex <= z0;
  end

  // ------------------------------------------------------------
  // Products: edge 0 and Gx first, edge 1 and Gy second
  // ------------------------------------------------------------
  logic               second_product;
  logic signed [25:0] a_high;
  logic signed [24:0] a_low;
  logic signed [25:0] b_high;
  logic signed [24:0] b_low;
  logic signed [41:0] depth_high;
  logic signed [40:0] depth_low;

  assign second_product = in_flight[22];

  genet_setup_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_a_multiplier (
    .clk          (clk_product),
    .a            (second_product ? edge_a[1] : edge_a[0]),
    .b            (second_product ? offset_x[1] : offset_x[0]),
    .product_high (a_high),
    .product_low  (a_low)
  );

  genet_setup_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_b_multiplier (
    .clk          (clk_product),
    .a            (second_product ? edge_b[1] : edge_b[0]),
    .b            (second_product ? offset_y[1] : offset_y[0]),
    .product_high (b_high),
    .product_low  (b_low)
  );

  genet_setup_multiplier #(.A_WIDTH(33), .B_WIDTH(17)) u_depth_multiplier (
    .clk          (clk_product),
    .a            (gradient),
    .b            (second_product ? offset_y[0] : offset_x[0]),
    .product_high (depth_high),
    .product_low  (depth_low)
  );

  always_ff @(posedge clk_gradient_x) begin
    gradient_x <= gradient;
  end

  // ------------------------------------------------------------
  // Edge values, e0 first and e1 second
  // ------------------------------------------------------------
  logic [3:0][35:0] edge_rows;
  logic [6:0][35:0] third_rows;
  logic [35:0]      edge_row_sum;
  logic [35:0]      edge_row_carry;
  logic [35:0]      third_row_sum;
  logic [35:0]      third_row_carry;

  // Both sums are added as carry-save rows and one last adder because the sign-off
  // proof against the RTL needs that form; synthesis would otherwise build each as
  // one tree that the proof cannot match
  assign edge_rows[0] = 36'(a_high) <<< 8;
  assign edge_rows[1] = 36'(a_low);
  assign edge_rows[2] = 36'(b_high) <<< 8;
  assign edge_rows[3] = 36'(b_low);

  genet_setup_carry_save #(.WIDTH(36), .ROWS(4)) u_edge_sum (
    .rows  (edge_rows),
    .sum   (edge_row_sum),
    .carry (edge_row_carry)
  );

  assign edge_sum = edge_row_sum + edge_row_carry;

  // The three edge values at one point add up to |A2|. The five subtrahends are
  // complemented, and their five +1s form the first row.
  assign third_rows[0] = 36'd5;
  assign third_rows[1] = 36'(area_held);
  assign third_rows[2] = ~record_edge_first;
  assign third_rows[3] = ~(36'(a_high) <<< 8);
  assign third_rows[4] = ~36'(a_low);
  assign third_rows[5] = ~(36'(b_high) <<< 8);
  assign third_rows[6] = ~36'(b_low);

  genet_setup_carry_save #(.WIDTH(36), .ROWS(7)) u_third_sum (
    .rows  (third_rows),
    .sum   (third_row_sum),
    .carry (third_row_carry)
  );

  assign edge_third = third_row_sum + third_row_carry;

  // ------------------------------------------------------------
  // Depth start: 256 z0 + floor((Gx dx + Gy dy) / 1024) as one sum
  // ------------------------------------------------------------
  logic signed [53:0] depth_accumulator;
  logic signed [53:0] depth_product;

  assign depth_product = (54'(depth_high) <<< 8) + 54'(depth_low);

  always_ff @(posedge clk_accumulate) begin
    depth_accumulator <= depth_product + {12'd0, depth_vertex, 18'd0};
    area_held         <= area_magnitude;
  end

  assign depth_start = 44'((depth_product + depth_accumulator) >>> 10);

endmodule
