// ============================================================
// genet_bin_probe_tb.sv  Top-level bench with internal RTL checkers
// ============================================================

`timescale 1ns/1ps

// Runs genet_bin_tb unchanged and adds checkers on the RTL's crossings, macro pins and clock gates. Their paths
// exist only in the RTL, so this bench never runs on a netlist.
module genet_bin_probe_tb;

  localparam string KIND_NAME [4] = '{"DEPTH_A", "DEPTH_C", "SCORE", "QUEUE"};

  genet_bin_tb bench ();

  // ------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------
  int crossing_errors;

  genet_bin_tb_crossing_check u_crossing_check (
    .clk_fabric                  (bench.clk_fabric),
    .clk_core                    (bench.clk_core),
    .core_rst_n                  (bench.dut.u_control_crossing.core_rst_n),
    .rst_fabric_n                (bench.rst_fabric_n),
    .control_request             (bench.dut.u_control_crossing.request),
    .control_acknowledge_fabric  (bench.dut.u_control_crossing.acknowledge_fabric),
    .control_request_core        (bench.dut.u_control_crossing.request_core),
    .control_acknowledge         (bench.dut.u_control_crossing.acknowledge),
    .control_clearing            (bench.dut.u_control_crossing.clearing),
    .control_hold                ({bench.dut.u_control_crossing.hold_cull_enable,
                                   bench.dut.u_control_crossing.hold_width,
                                   bench.dut.u_control_crossing.hold_height}),
    .control_hold_clear          (bench.dut.u_control_crossing.hold_clear),
    .control_word                ({bench.dut.u_control_crossing.cfg_cull_enable,
                                   bench.dut.u_control_crossing.cfg_frame_width,
                                   bench.dut.u_control_crossing.cfg_frame_height}),
    .cfg_clear                   (bench.dut.u_control_crossing.cfg_clear),
    .snapshot_request            (bench.dut.u_snapshot_crossing.request),
    .snapshot_acknowledge_fabric (bench.dut.u_snapshot_crossing.acknowledge_fabric),
    .snapshot_request_core       (bench.dut.u_snapshot_crossing.request_core),
    .snapshot_acknowledge        (bench.dut.u_snapshot_crossing.acknowledge),
    .counters                    (bench.dut.u_snapshot_crossing.counters),
    .snapshot                    (bench.dut.u_snapshot_crossing.snapshot),
    .ahb_hsel                    (bench.ahb_hsel),
    .ahb_htrans                  (bench.ahb_htrans),
    .ahb_hwrite                  (bench.ahb_hwrite),
    .ahb_haddr                   (bench.ahb_haddr),
    .ahb_hready                  (bench.ahb_hready),
    .ahb_hresp                   (bench.ahb_hresp),
    .ahb_hrdata                  (bench.ahb_hrdata),
    .errors                      (crossing_errors)
  );

  // ------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------
  int          slice_errors [4];
  int unsigned slice_reads  [4][3];
  int unsigned slice_writes [4][3];

  `define GENET_SLICE_CHECK(K, PATH) \
    genet_bin_tb_slice_access_check #(.SLICE(K)) u_slice_check``K ( \
      .clk           (bench.clk_core), \
      .rst_n         (PATH.rst_n), \
      .ev_valid      (PATH.ev_valid), \
      .stall         (PATH.stall), \
      .ev_bank       (PATH.ev_bank), \
      .ev_address    (PATH.ev_address), \
      .wb_replace    (PATH.wb_replace), \
      .wb_key        (PATH.wb_key), \
      .wb_upper_pair (PATH.wb_upper_pair), \
      .clear_active  (PATH.clear_active), \
      .clear_address (PATH.clear_address), \
      .enable        ({PATH.u_memory.u_score_bank1.u_macro.ce_in, PATH.u_memory.u_score_bank0.u_macro.ce_in, \
                       PATH.u_memory.u_depth_c_bank1.u_macro.ce_in, PATH.u_memory.u_depth_c_bank0.u_macro.ce_in, \
                       PATH.u_memory.u_depth_a_bank1.u_macro.ce_in, PATH.u_memory.u_depth_a_bank0.u_macro.ce_in}), \
      .write         ({PATH.u_memory.u_score_bank1.u_macro.we_in, PATH.u_memory.u_score_bank0.u_macro.we_in, \
                       PATH.u_memory.u_depth_c_bank1.u_macro.we_in, PATH.u_memory.u_depth_c_bank0.u_macro.we_in, \
                       PATH.u_memory.u_depth_a_bank1.u_macro.we_in, PATH.u_memory.u_depth_a_bank0.u_macro.we_in}), \
      .address       ({PATH.u_memory.u_score_bank1.u_macro.addr_in, PATH.u_memory.u_score_bank0.u_macro.addr_in, \
                       PATH.u_memory.u_depth_c_bank1.u_macro.addr_in, PATH.u_memory.u_depth_c_bank0.u_macro.addr_in, \
                       PATH.u_memory.u_depth_a_bank1.u_macro.addr_in, PATH.u_memory.u_depth_a_bank0.u_macro.addr_in}), \
      .errors        (slice_errors[K]), \
      .reads         (slice_reads[K]), \
      .writes        (slice_writes[K]) \
    );

  `GENET_SLICE_CHECK(0, bench.dut.u_slice0)
  `GENET_SLICE_CHECK(1, bench.dut.u_slice1)
  `GENET_SLICE_CHECK(2, bench.dut.u_slice2)
  `GENET_SLICE_CHECK(3, bench.dut.u_slice3)

  `undef GENET_SLICE_CHECK

  int          queue_errors;
  int unsigned queue_reads;
  int unsigned queue_writes;

  genet_bin_tb_queue_access_check u_queue_check (
    .clk           (bench.clk_core),
    .rst_n         (bench.dut.u_setup.rst_n),
    .tri_valid     (bench.dut.u_setup.tri_valid),
    .tri_ready     (bench.dut.u_setup.tri_ready),
    .evt_clear     (bench.dut.u_setup.evt_clear),
    .rec_valid     (bench.dut.u_setup.rec_valid),
    .rec_ready     (bench.dut.u_setup.rec_ready),
    .read_enable   ({bench.dut.u_setup.u_queue.g_bank[2].u_regfile.u_macro.ren_in,
                     bench.dut.u_setup.u_queue.g_bank[1].u_regfile.u_macro.ren_in,
                     bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.ren_in}),
    .read_address  ({bench.dut.u_setup.u_queue.g_bank[2].u_regfile.u_macro.raddr_in,
                     bench.dut.u_setup.u_queue.g_bank[1].u_regfile.u_macro.raddr_in,
                     bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.raddr_in}),
    .write_enable  ({bench.dut.u_setup.u_queue.g_bank[2].u_regfile.u_macro.wen_in,
                     bench.dut.u_setup.u_queue.g_bank[1].u_regfile.u_macro.wen_in,
                     bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.wen_in}),
    .write_address ({bench.dut.u_setup.u_queue.g_bank[2].u_regfile.u_macro.waddr_in,
                     bench.dut.u_setup.u_queue.g_bank[1].u_regfile.u_macro.waddr_in,
                     bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.waddr_in}),
    .errors        (queue_errors),
    .reads         (queue_reads),
    .writes        (queue_writes)
  );

  // ------------------------------------------------------------
  // Divider clocks
  // ------------------------------------------------------------
  int divider_errors;

  genet_bin_tb_divider_gate_check u_divider_check (
    .clk          (bench.clk_core),
    .rst_n        (bench.dut.u_setup.rst_n),
    .tri_valid    (bench.dut.u_setup.tri_valid),
    .tri_ready    (bench.dut.u_setup.tri_ready),
    .evt_clear    (bench.dut.u_setup.evt_clear),
    .rec_valid    (bench.dut.u_setup.rec_valid),
    .rec_ready    (bench.dut.u_setup.rec_ready),
    .read_enable  (bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.ren_in),
    .read_address (bench.dut.u_setup.u_queue.g_bank[0].u_regfile.u_macro.raddr_in),
    .enable       ({bench.dut.u_setup.u_divider.u_gate_gradient.enable,
                    bench.dut.u_setup.u_divider.u_gate_resolve.enable,
                    bench.dut.u_setup.u_divider.g_stage[11].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[10].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[9].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[8].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[7].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[6].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[5].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[4].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[3].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[2].u_gate.enable,
                    bench.dut.u_setup.u_divider.g_stage[1].u_gate.enable}),
    .errors       (divider_errors)
  );

  // ------------------------------------------------------------
  // Memory clocks
  // ------------------------------------------------------------
  // 24 slice SRAMs and the read and write ports of setup's 3 register files
  localparam int MEMORY_GATES = 30;

  // Bound to the wrapper modules, so every instance is checked
  bind genet_sram_256x128 genet_bin_tb_memory_gate_check u_gate_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (u_macro.ce_in),
    .gated_clk (u_macro.clk),
    .done      (genet_bin_probe_tb.bench.traffic_done)
  );

  bind genet_sram_256x64 genet_bin_tb_memory_gate_check u_gate_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (u_macro.ce_in),
    .gated_clk (u_macro.clk),
    .done      (genet_bin_probe_tb.bench.traffic_done)
  );

  bind genet_regfile_64x64 genet_bin_tb_memory_gate_check u_read_gate_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (u_macro.ren_in),
    .gated_clk (u_macro.rclk),
    .done      (genet_bin_probe_tb.bench.traffic_done)
  );

  bind genet_regfile_64x64 genet_bin_tb_memory_gate_check u_write_gate_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (u_macro.wen_in),
    .gated_clk (u_macro.wclk),
    .done      (genet_bin_probe_tb.bench.traffic_done)
  );

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------
  int total_errors;
  int count_errors = 0;

  always_comb begin
    total_errors = crossing_errors + queue_errors + divider_errors + count_errors +
                   genet_bin_tb_memory_gate_pkg::errors;
    for (int k = 0; k < 4; k++)
      total_errors += slice_errors[k];
  end

  always @(total_errors)
    bench.probe_errors = total_errors;

  // Access totals of the workload against the case's, once its traffic is over
  task automatic compare_count(input int kind, input int index, input string what, input int unsigned count,
                               input int unsigned expected);
    $display("%s %s %0d: %0d, expected %0d", KIND_NAME[kind], what, index, count, expected);
    if (count != expected) begin
      count_errors++;
      $display("ERROR %0.3f ns: %s macros of slice %0d: %0d %s, the model gives %0d", $realtime, KIND_NAME[kind],
               index, count, what, expected);
    end
  endtask

  initial begin
    wait (bench.traffic_done);
    $display("memory clock gates: %0d bound, %0d edges judged, %0d pulses", genet_bin_tb_memory_gate_pkg::checkers,
             genet_bin_tb_memory_gate_pkg::cycles, genet_bin_tb_memory_gate_pkg::pulses);
    if (genet_bin_tb_memory_gate_pkg::checkers != MEMORY_GATES) begin
      count_errors++;
      $display("ERROR %0.3f ns: %0d memory clock gate checkers bound, %0d expected", $realtime,
               genet_bin_tb_memory_gate_pkg::checkers, MEMORY_GATES);
    end
    if (bench.test_name == "workload") begin
      if (!bench.case_access_given) begin
        count_errors++;
        $display("ERROR %0.3f ns: the workload case gives no ACCESS lines", $realtime);
      end else begin
        for (int k = 0; k < 4; k++) begin
          for (int kind = 0; kind < 3; kind++) begin
            compare_count(kind, k, "reads", slice_reads[k][kind], bench.case_reads[kind][k]);
            compare_count(kind, k, "writes", slice_writes[k][kind], bench.case_writes[kind][k]);
          end
        end
        compare_count(3, 0, "reads", queue_reads, bench.case_reads[3][0]);
        compare_count(3, 0, "writes", queue_writes, bench.case_writes[3][0]);
      end
    end
  end

endmodule
