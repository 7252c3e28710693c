// ============================================================
// genet_bin.sv  Genet-BIN top level
// ============================================================

module genet_bin
  import genet_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fabric,
  input  logic                  rst_core_n,
  input  logic                  rst_fabric_n,

  // Triangle link
  input  logic                  tri_valid,
  input  logic [TRI_WIDTH-1:0]  tri_data,
  output logic                  tri_ready,

  // Bin link
  output logic                  bin_valid,
  output logic [BIN_WIDTH-1:0]  bin_data,
  input  logic                  bin_ready,

  // AHB-Lite
  input  logic                  ahb_hsel,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [11:0]           ahb_haddr,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // Scan
  input  logic                  scan_en,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out
);

  // ------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------
  logic                         core_sync_rst_n;
  logic                         setup_rst_n;
  logic [3:0]                   slice_rst_n;
  logic                         core_rst_n;
  logic                         bin_rst_n;
  logic                         regs_rst_n;

  logic                         cfg_run;
  logic                         cfg_cull_enable;
  logic                         cfg_clear;
  logic [5:0]                   cfg_frame_width;
  logic [5:0]                   cfg_frame_height;

  logic                         rec_valid;
  logic [RECORD_WIDTH-1:0]      rec_data;
  logic                         rec_ready;
  logic                         broadcast_valid;
  logic [RECORD_WIDTH-1:0]      broadcast_data;
  logic                         repeater_valid;
  logic [RECORD_WIDTH-1:0]      repeater_data;
  logic [3:0]                   rec_credit;

  logic [3:0]                   res_valid;
  logic [3:0][RESULT_WIDTH-1:0] res_data;
  logic [3:0]                   res_credit;
  logic [3:0]                   lane_push;
  logic [3:0][RESULT_WIDTH-1:0] lane_push_data;
  logic [3:0]                   lane_pop;
  logic [3:0]                   lane_empty;
  logic [3:0][RESULT_WIDTH-1:0] lane_head;

  logic                         evt_triangle;
  logic                         evt_dropped;
  logic                         evt_clear;
  logic [3:0]                   evt_tile;
  logic [3:0]                   evt_pair;
  logic [3:0]                   evt_culled;
  logic [3:0]                   evt_replace;
  logic [3:0]                   evt_stall;
  logic [7:0][31:0]             counters;
  logic [7:0][31:0]             snapshot;

  logic                         access;
  logic                         access_write;
  logic [9:0]                   access_index;
  logic [9:0]                   check_index;
  logic [31:0]                  write_data;
  logic                         access_error;
  logic [31:0]                  read_data;
  logic                         control_send;
  logic                         control_cull_enable;
  logic [5:0]                   control_width;
  logic [5:0]                   control_height;
  logic                         control_clear;
  logic                         control_busy;
  logic                         control_waiting;
  logic                         config_needed;
  logic                         core_in_reset;
  logic                         snapshot_start;
  logic                         snapshot_link_busy;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  genet_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_sync_rst_n)
  );

  // One copy of the pipeline per destination, all of equal depth
  genet_bin_reset_pipe u_reset_pipe_setup (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (setup_rst_n)
  );

  genet_bin_reset_pipe u_reset_pipe_slice0 (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (slice_rst_n[0])
  );

  genet_bin_reset_pipe u_reset_pipe_slice1 (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (slice_rst_n[1])
  );

  genet_bin_reset_pipe u_reset_pipe_slice2 (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (slice_rst_n[2])
  );

  genet_bin_reset_pipe u_reset_pipe_slice3 (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (slice_rst_n[3])
  );

  genet_bin_reset_pipe u_reset_pipe_core (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (core_rst_n)
  );

  genet_bin_reset_pipe u_reset_pipe_bin (
    .clk_core  (clk_core),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (bin_rst_n)
  );

  genet_reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .rst_async_n (rst_fabric_n),
    .rst_sync_n  (regs_rst_n)
  );

  // ------------------------------------------------------------
  // Setup partition
  // ------------------------------------------------------------
  genet_setup u_setup (
    .clk_core         (clk_core),
    .rst_n            (setup_rst_n),
    .tri_valid        (tri_valid),
    .tri_data         (tri_data),
    .tri_ready        (tri_ready),
    .cfg_run          (cfg_run),
    .cfg_cull_enable  (cfg_cull_enable),
    .cfg_clear        (cfg_clear),
    .cfg_frame_width  (cfg_frame_width),
    .cfg_frame_height (cfg_frame_height),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .evt_triangle     (evt_triangle),
    .evt_dropped      (evt_dropped),
    .evt_clear        (evt_clear),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  // ------------------------------------------------------------
  // Broadcast
  // ------------------------------------------------------------
  genet_bin_broadcast #(
    .CREDITS (RECORD_QUEUE_DEPTH)
  ) u_broadcast (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .broadcast_valid (broadcast_valid),
    .broadcast_data  (broadcast_data),
    .repeater_valid  (repeater_valid),
    .repeater_data   (repeater_data),
    .rec_credit      (rec_credit)
  );

  // ------------------------------------------------------------
  // Slice partitions
  // ------------------------------------------------------------
  genet_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[0]),
    .slice_index (2'd0),
    .rec_valid   (broadcast_valid),
    .rec_data    (broadcast_data),
    .rec_credit  (rec_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_credit  (res_credit[0]),
    .evt_tile    (evt_tile[0]),
    .evt_pair    (evt_pair[0]),
    .evt_culled  (evt_culled[0]),
    .evt_replace (evt_replace[0]),
    .evt_stall   (evt_stall[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  genet_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[1]),
    .slice_index (2'd1),
    .rec_valid   (broadcast_valid),
    .rec_data    (broadcast_data),
    .rec_credit  (rec_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_credit  (res_credit[1]),
    .evt_tile    (evt_tile[1]),
    .evt_pair    (evt_pair[1]),
    .evt_culled  (evt_culled[1]),
    .evt_replace (evt_replace[1]),
    .evt_stall   (evt_stall[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  genet_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[2]),
    .slice_index (2'd2),
    .rec_valid   (repeater_valid),
    .rec_data    (repeater_data),
    .rec_credit  (rec_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_credit  (res_credit[2]),
    .evt_tile    (evt_tile[2]),
    .evt_pair    (evt_pair[2]),
    .evt_culled  (evt_culled[2]),
    .evt_replace (evt_replace[2]),
    .evt_stall   (evt_stall[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  genet_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_n       (slice_rst_n[3]),
    .slice_index (2'd3),
    .rec_valid   (repeater_valid),
    .rec_data    (repeater_data),
    .rec_credit  (rec_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_credit  (res_credit[3]),
    .evt_tile    (evt_tile[3]),
    .evt_pair    (evt_pair[3]),
    .evt_culled  (evt_culled[3]),
    .evt_replace (evt_replace[3]),
    .evt_stall   (evt_stall[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  // Top chains are stitched in the layout
  assign scan_out[11:10] = 2'b00;

  // ------------------------------------------------------------
  // Result lanes
  // ------------------------------------------------------------
  genet_bin_result_pipe u_result_pipe0 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_credit (res_credit[0]),
    .push       (lane_push[0]),
    .push_data  (lane_push_data[0]),
    .pop        (lane_pop[0])
  );

  genet_bin_result_pipe u_result_pipe1 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_credit (res_credit[1]),
    .push       (lane_push[1]),
    .push_data  (lane_push_data[1]),
    .pop        (lane_pop[1])
  );

  genet_bin_result_pipe u_result_pipe2 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_credit (res_credit[2]),
    .push       (lane_push[2]),
    .push_data  (lane_push_data[2]),
    .pop        (lane_pop[2])
  );

  genet_bin_result_pipe u_result_pipe3 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_credit (res_credit[3]),
    .push       (lane_push[3]),
    .push_data  (lane_push_data[3]),
    .pop        (lane_pop[3])
  );

  genet_bin_lane_fifo u_lane_fifo0 (
    .clk_core  (clk_core),
    .rst_n     (bin_rst_n),
    .scan_en   (scan_en),
    .push      (lane_push[0]),
    .push_data (lane_push_data[0]),
    .pop       (lane_pop[0]),
    .empty     (lane_empty[0]),
    .head_data (lane_head[0])
  );

  genet_bin_lane_fifo u_lane_fifo1 (
    .clk_core  (clk_core),
    .rst_n     (bin_rst_n),
    .scan_en   (scan_en),
    .push      (lane_push[1]),
    .push_data (lane_push_data[1]),
    .pop       (lane_pop[1]),
    .empty     (lane_empty[1]),
    .head_data (lane_head[1])
  );

  genet_bin_lane_fifo u_lane_fifo2 (
    .clk_core  (clk_core),
    .rst_n     (bin_rst_n),
    .scan_en   (scan_en),
    .push      (lane_push[2]),
    .push_data (lane_push_data[2]),
    .pop       (lane_pop[2]),
    .empty     (lane_empty[2]),
    .head_data (lane_head[2])
  );

  genet_bin_lane_fifo u_lane_fifo3 (
    .clk_core  (clk_core),
    .rst_n     (bin_rst_n),
    .scan_en   (scan_en),
    .push      (lane_push[3]),
    .push_data (lane_push_data[3]),
    .pop       (lane_pop[3]),
    .empty     (lane_empty[3]),
    .head_data (lane_head[3])
  );

  genet_bin_output u_output (
    .clk_core   (clk_core),
    .rst_n      (bin_rst_n),
    .scan_en    (scan_en),
    .lane_empty (lane_empty),
    .lane_head  (lane_head),
    .lane_pop   (lane_pop),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bin_ready  (bin_ready)
  );

  // ------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------
  genet_bin_counters u_counters (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .evt_triangle (evt_triangle),
    .evt_dropped  (evt_dropped),
    .evt_clear    (evt_clear),
    .evt_tile     (evt_tile),
    .evt_pair     (evt_pair),
    .evt_culled   (evt_culled),
    .evt_replace  (evt_replace),
    .evt_stall    (evt_stall),
    .counters     (counters)
  );

  // ------------------------------------------------------------
  // AHB-Lite slave and register file
  // ------------------------------------------------------------
  genet_bin_ahb_slave u_ahb_slave (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .regs_rst_n    (regs_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .access        (access),
    .access_write  (access_write),
    .access_index  (access_index),
    .check_index   (check_index),
    .write_data    (write_data),
    .access_error  (access_error),
    .read_data     (read_data)
  );

  genet_bin_regfile u_regfile (
    .clk_fabric          (clk_fabric),
    .rst_n               (regs_rst_n),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_index        (access_index),
    .check_index         (check_index),
    .write_data          (write_data),
    .access_error        (access_error),
    .read_data           (read_data),
    .control_busy        (control_busy),
    .control_waiting     (control_waiting),
    .config_needed       (config_needed),
    .control_send        (control_send),
    .control_cull_enable (control_cull_enable),
    .control_width       (control_width),
    .control_height      (control_height),
    .control_clear       (control_clear),
    .core_in_reset       (core_in_reset),
    .snapshot_link_busy  (snapshot_link_busy),
    .snapshot_start      (snapshot_start),
    .snapshot            (snapshot)
  );

  // ------------------------------------------------------------
  // Clock domain crossings
  // ------------------------------------------------------------
  genet_bin_control_crossing u_control_crossing (
    .scan_en              (scan_en),
    .clk_fabric           (clk_fabric),
    .fabric_rst_n         (regs_rst_n),
    .send                 (control_send),
    .send_cull_enable     (control_cull_enable),
    .send_width           (control_width),
    .send_height          (control_height),
    .send_clear           (control_clear),
    .busy                 (control_busy),
    .waiting              (control_waiting),
    .config_needed_fabric (config_needed),
    .core_in_reset_fabric (core_in_reset),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .evt_clear            (evt_clear),
    .cfg_run              (cfg_run),
    .cfg_cull_enable      (cfg_cull_enable),
    .cfg_clear            (cfg_clear),
    .cfg_frame_width      (cfg_frame_width),
    .cfg_frame_height     (cfg_frame_height)
  );

  genet_bin_snapshot_crossing u_snapshot_crossing (
    .scan_en      (scan_en),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (regs_rst_n),
    .start        (snapshot_start),
    .busy         (snapshot_link_busy),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .counters     (counters),
    .snapshot     (snapshot)
  );

endmodule
