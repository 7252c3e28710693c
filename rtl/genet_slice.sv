// ============================================================
// genet_slice.sv  Slice partition, one tile test per cycle
// ============================================================

module genet_slice
  import genet_pkg::RECORD_WIDTH, genet_pkg::RESULT_WIDTH;
#(
  parameter int RECORD_QUEUE_DEPTH = genet_pkg::RECORD_QUEUE_DEPTH
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic [1:0]              slice_index,

  input  logic                    rec_valid,
  input  logic [RECORD_WIDTH-1:0] rec_data,
  output logic                    rec_credit,

  output logic                    res_valid,
  output logic [RESULT_WIDTH-1:0] res_data,
  input  logic                    res_credit,

  output logic                    evt_tile,
  output logic                    evt_pair,
  output logic                    evt_culled,
  output logic                    evt_replace,
  output logic                    evt_stall,

  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  // Record queue and walker
  logic                    head_valid;
  logic [RECORD_WIDTH-1:0] head_data;
  logic                    pop;
  logic                    issue;
  logic                    issue_start;
  logic                    step_vertical;
  logic                    step_west;
  logic [RECORD_WIDTH-1:0] origin_record;
  logic [15:0]             record_id;
  logic                    record_no_store;
  logic                    record_no_cull;
  logic                    record_cull_ok;
  logic                    clear_active;
  logic [7:0]              clear_address;
  logic [3:0]              free_count;

  // Tile in EV
  logic                    ev_valid;
  logic                    ev_first;
  logic [5:0]              ev_x;
  logic [5:0]              ev_y;
  logic                    ev_bank;
  logic [7:0]              ev_address;
  logic                    stall;

  // Tile in RD
  logic                    rd_valid;
  logic [8:0]              rd_key;
  logic [10:0]             rd_tile;
  logic [15:0]             rd_id;
  logic                    rd_no_store;
  logic                    rd_no_cull;
  logic                    rd_cull_ok;
  logic                    rd_touched;
  logic                    rd_full;
  logic [63:0]             rd_near;
  logic [63:0]             rd_far;

  // Tile in TS
  logic                    ts_valid;
  logic [8:0]              ts_key;
  logic [10:0]             ts_tile;
  logic [15:0]             ts_id;
  logic                    ts_no_store;
  logic                    ts_no_cull;
  logic                    ts_cull_ok;
  logic                    ts_touched;
  logic                    ts_full;
  logic [63:0]             ts_near;
  logic [63:0]             ts_far;
  logic [15:0]             ts_score;
  logic [319:0]            ts_set;
  logic [5:0]              ts_ranks;
  logic                    ts_from_wb;
  logic                    ts_from_retired;

  // Tile in WB and retired
  logic                    wb_valid;
  logic                    wb_replace;
  logic                    wb_push;
  logic                    wb_culled;
  logic                    wb_upper_pair;
  logic [8:0]              wb_key;
  logic [10:0]             wb_tile;
  logic [15:0]             wb_id;
  logic [319:0]            wb_set;
  logic [5:0]              wb_ranks;
  logic [319:0]            retired_set;
  logic [5:0]              retired_ranks;

  // Bank ports
  logic [1:0]              depth_a_enable;
  logic [1:0]              depth_a_write;
  logic [1:0]              depth_c_enable;
  logic [1:0]              depth_c_write;
  logic [1:0]              score_enable;
  logic [1:0]              score_write;
  logic [15:0]             bank_address;
  logic [319:0]            write_data;
  logic [127:0]            bank0_depth_a;
  logic [127:0]            bank0_depth_c;
  logic [63:0]             bank0_score;
  logic [127:0]            bank1_depth_a;
  logic [127:0]            bank1_depth_c;
  logic [63:0]             bank1_score;

  // ------------------------------------------------------------
  // RQ
  // ------------------------------------------------------------
  genet_slice_record_origin u_record_origin (
    .slice_index   (slice_index),
    .record        (rec_data),
    .origin_record (origin_record)
  );

  genet_slice_record_queue #(
    .DEPTH (RECORD_QUEUE_DEPTH)
  ) u_record_queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (rec_valid),
    .push_data  (origin_record),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (rec_credit)
  );

  // ------------------------------------------------------------
  // WK
  // ------------------------------------------------------------
  genet_slice_walker u_walker (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_index     (slice_index),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .stall           (stall),
    .rd_valid        (rd_valid),
    .ts_valid        (ts_valid),
    .wb_valid        (wb_valid),
    .free_count      (free_count),
    .issue           (issue),
    .issue_start     (issue_start),
    .step_vertical   (step_vertical),
    .step_west       (step_west),
    .ev_valid        (ev_valid),
    .ev_first        (ev_first),
    .ev_x            (ev_x),
    .ev_y            (ev_y),
    .ev_bank         (ev_bank),
    .ev_address      (ev_address),
    .record_id       (record_id),
    .record_no_store (record_no_store),
    .record_no_cull  (record_no_cull),
    .record_cull_ok  (record_cull_ok),
    .clear_active    (clear_active),
    .clear_address   (clear_address)
  );

  // ------------------------------------------------------------
  // EV
  // ------------------------------------------------------------
  genet_slice_evaluator u_evaluator (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_data       (head_data),
    .pop             (pop),
    .issue           (issue),
    .issue_start     (issue_start),
    .step_vertical   (step_vertical),
    .step_west       (step_west),
    .ev_valid        (ev_valid),
    .stall           (stall),
    .ev_x            (ev_x),
    .ev_y            (ev_y),
    .ev_bank         (ev_bank),
    .ev_address      (ev_address),
    .record_id       (record_id),
    .record_no_store (record_no_store),
    .record_no_cull  (record_no_cull),
    .record_cull_ok  (record_cull_ok),
    .rd_valid        (rd_valid),
    .rd_key          (rd_key),
    .rd_tile         (rd_tile),
    .rd_id           (rd_id),
    .rd_no_store     (rd_no_store),
    .rd_no_cull      (rd_no_cull),
    .rd_cull_ok      (rd_cull_ok),
    .rd_touched      (rd_touched),
    .rd_full         (rd_full),
    .rd_near         (rd_near),
    .rd_far          (rd_far)
  );

  // ------------------------------------------------------------
  // RD
  // ------------------------------------------------------------
  genet_slice_memory u_memory (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .depth_a_enable (depth_a_enable),
    .depth_a_write  (depth_a_write),
    .depth_c_enable (depth_c_enable),
    .depth_c_write  (depth_c_write),
    .score_enable   (score_enable),
    .score_write    (score_write),
    .bank_address   (bank_address),
    .write_data     (write_data),
    .bank0_depth_a  (bank0_depth_a),
    .bank0_depth_c  (bank0_depth_c),
    .bank0_score    (bank0_score),
    .bank1_depth_a  (bank1_depth_a),
    .bank1_depth_c  (bank1_depth_c),
    .bank1_score    (bank1_score)
  );

  genet_slice_read_stage u_read_stage (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_key          (rd_key),
    .rd_tile         (rd_tile),
    .rd_id           (rd_id),
    .rd_no_store     (rd_no_store),
    .rd_no_cull      (rd_no_cull),
    .rd_cull_ok      (rd_cull_ok),
    .rd_touched      (rd_touched),
    .rd_full         (rd_full),
    .rd_near         (rd_near),
    .rd_far          (rd_far),
    .bank0_depth_a   (bank0_depth_a),
    .bank0_depth_c   (bank0_depth_c),
    .bank0_score     (bank0_score),
    .bank1_depth_a   (bank1_depth_a),
    .bank1_depth_c   (bank1_depth_c),
    .bank1_score     (bank1_score),
    .wb_valid        (wb_valid),
    .wb_key          (wb_key),
    .ts_valid        (ts_valid),
    .ts_key          (ts_key),
    .ts_tile         (ts_tile),
    .ts_id           (ts_id),
    .ts_no_store     (ts_no_store),
    .ts_no_cull      (ts_no_cull),
    .ts_cull_ok      (ts_cull_ok),
    .ts_touched      (ts_touched),
    .ts_full         (ts_full),
    .ts_near         (ts_near),
    .ts_far          (ts_far),
    .ts_score        (ts_score),
    .ts_set          (ts_set),
    .ts_ranks        (ts_ranks),
    .ts_from_wb      (ts_from_wb),
    .ts_from_retired (ts_from_retired)
  );

  // ------------------------------------------------------------
  // TS
  // ------------------------------------------------------------
  genet_slice_occluder_test u_occluder_test (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_valid        (ts_valid),
    .ts_key          (ts_key),
    .ts_tile         (ts_tile),
    .ts_id           (ts_id),
    .ts_no_store     (ts_no_store),
    .ts_no_cull      (ts_no_cull),
    .ts_cull_ok      (ts_cull_ok),
    .ts_touched      (ts_touched),
    .ts_full         (ts_full),
    .ts_near         (ts_near),
    .ts_far          (ts_far),
    .ts_score        (ts_score),
    .ts_set          (ts_set),
    .ts_ranks        (ts_ranks),
    .ts_from_wb      (ts_from_wb),
    .ts_from_retired (ts_from_retired),
    .retired_set     (retired_set),
    .retired_ranks   (retired_ranks),
    .wb_valid        (wb_valid),
    .wb_replace      (wb_replace),
    .wb_push         (wb_push),
    .wb_culled       (wb_culled),
    .wb_upper_pair   (wb_upper_pair),
    .wb_key          (wb_key),
    .wb_tile         (wb_tile),
    .wb_id           (wb_id),
    .wb_set          (wb_set),
    .wb_ranks        (wb_ranks)
  );

  // ------------------------------------------------------------
  // WB
  // ------------------------------------------------------------
  genet_slice_write_back u_write_back (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_first       (ev_first),
    .ev_bank        (ev_bank),
    .ev_address     (ev_address),
    .rd_valid       (rd_valid),
    .ts_valid       (ts_valid),
    .wb_valid       (wb_valid),
    .wb_replace     (wb_replace),
    .wb_upper_pair  (wb_upper_pair),
    .wb_key         (wb_key),
    .wb_set         (wb_set),
    .wb_ranks       (wb_ranks),
    .clear_active   (clear_active),
    .clear_address  (clear_address),
    .depth_a_enable (depth_a_enable),
    .depth_a_write  (depth_a_write),
    .depth_c_enable (depth_c_enable),
    .depth_c_write  (depth_c_write),
    .score_enable   (score_enable),
    .score_write    (score_write),
    .bank_address   (bank_address),
    .write_data     (write_data),
    .stall          (stall),
    .retired_set    (retired_set),
    .retired_ranks  (retired_ranks),
    .evt_stall      (evt_stall)
  );

  genet_slice_output_fifo u_output_fifo (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (wb_push),
    .push_data  ({wb_tile, wb_id}),
    .free_count (free_count),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit)
  );

  // ------------------------------------------------------------
  // Events and scan
  // ------------------------------------------------------------
  assign evt_tile    = wb_valid;
  assign evt_pair    = wb_push;
  assign evt_culled  = wb_culled;
  assign evt_replace = wb_replace;

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
