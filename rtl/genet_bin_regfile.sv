// ============================================================
// genet_bin_regfile.sv  Control and status registers
// ============================================================

module genet_bin_regfile
  import genet_pkg::*;
(
  input  logic             clk_fabric,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register access
  input  logic             access,
  input  logic             access_write,
  input  logic [9:0]       access_index,
  input  logic [9:0]       check_index,
  input  logic [31:0]      write_data,
  output logic             access_error,
  output logic [31:0]      read_data,

  // Control transfer
  input  logic             control_busy,
  input  logic             control_waiting,
  input  logic             config_needed,
  output logic             control_send,
  output logic             control_cull_enable,
  output logic [5:0]       control_width,
  output logic [5:0]       control_height,
  output logic             control_clear,

  // Counter snapshot
  input  logic             core_in_reset,
  input  logic             snapshot_link_busy,
  output logic             snapshot_start,
  input  logic [7:0][31:0] snapshot
);

  // ------------------------------------------------------------
  // Register map, word index
  // ------------------------------------------------------------
  localparam logic [9:0] INDEX_CTRL     = 10'h000;
  localparam logic [9:0] INDEX_FRAME    = 10'h001;
  localparam logic [9:0] INDEX_CLEAR    = 10'h002;
  localparam logic [9:0] INDEX_STATUS   = 10'h003;
  localparam logic [9:0] INDEX_SNAPSHOT = 10'h004;
  localparam logic [6:0] INDEX_COUNTERS = 7'h01;

  logic       select_ctrl;
  logic       select_frame;
  logic       select_clear;
  logic       select_status;
  logic       select_snapshot;
  logic       select_counter;
  logic       write_ctrl;
  logic       write_frame;
  logic       write_clear;
  logic       write_snapshot;
  logic       check_snapshot;
  logic       check_counter;

  logic       cull_enable;
  logic [5:0] frame_width;
  logic [5:0] frame_height;
  logic       send_pending;
  logic       clear_pending;
  logic       snapshot_pending;
  logic       snapshot_busy;
  logic       pending;
  logic       frame_clk;

  function automatic logic [5:0] saturate(input logic [5:0] value, input logic [5:0] limit);
    if (value == 6'd0) begin
      return 6'd1;
    end
    if (value > limit) begin
      return limit;
    end
    return value;
  endfunction

  // ------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------
  assign select_ctrl     = access_index == INDEX_CTRL;
  assign select_frame    = access_index == INDEX_FRAME;
  assign select_clear    = access_index == INDEX_CLEAR;
  assign select_status   = access_index == INDEX_STATUS;
  assign select_snapshot = access_index == INDEX_SNAPSHOT;
  assign select_counter  = access_index[9:3] == INDEX_COUNTERS;

  assign write_ctrl     = access & access_write & select_ctrl;
  assign write_frame    = access & access_write & select_frame;
  assign write_clear    = access & access_write & select_clear & write_data[0];
  assign write_snapshot = access & access_write & select_snapshot & write_data[0];

  // Core-side registers refuse access in core reset, counters also during a snapshot
  assign check_snapshot = check_index == INDEX_SNAPSHOT;
  assign check_counter  = check_index[9:3] == INDEX_COUNTERS;
  assign snapshot_busy  = snapshot_pending | snapshot_link_busy;
  assign access_error   = (core_in_reset & (check_snapshot | check_counter))
                        | (snapshot_busy & check_counter);

  // ------------------------------------------------------------
  // Control and commands
  // ------------------------------------------------------------
  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      cull_enable      <= 1'b1;
      send_pending     <= 1'b0;
      clear_pending    <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cull_enable <= write_data[0];
      end
      send_pending     <= (send_pending & ~control_send) | write_ctrl | write_clear;
      clear_pending    <= (clear_pending & ~control_send) | write_clear;
      snapshot_pending <= (snapshot_pending & ~snapshot_start) | write_snapshot;
    end
  end

  // Frame size
  genet_clock_gate u_frame_gate (
    .clk       (clk_fabric),
    .rst_n     (rst_n),
    .enable    (write_frame),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_width  <= 6'(MAX_WIDTH);
      frame_height <= 6'(MAX_HEIGHT);
    end else begin
      frame_width  <= saturate(write_data[5:0], 6'(MAX_WIDTH));
      frame_height <= saturate(write_data[21:16], 6'(MAX_HEIGHT));
    end
  end

  // ------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------
  // A core that needs its configuration gets the control word with clear set
  assign control_send        = (send_pending | config_needed) & ~control_busy;
  assign control_cull_enable = cull_enable;
  assign control_width       = frame_width;
  assign control_height      = frame_height;
  assign control_clear       = clear_pending | config_needed;

  assign snapshot_start = snapshot_pending & ~snapshot_link_busy;

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------
  assign pending = send_pending | control_waiting;

  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[0] = cull_enable;
    end
    if (select_frame) begin
      read_data[5:0]   = frame_width;
      read_data[21:16] = frame_height;
    end
    if (select_status) begin
      read_data[0] = pending;
      read_data[1] = core_in_reset;
      read_data[2] = snapshot_busy;
    end
    if (select_counter) begin
      read_data = snapshot[access_index[2:0]];
    end
  end

endmodule
