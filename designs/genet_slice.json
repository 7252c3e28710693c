{
  "top": "genet_slice",
  "files": [
    "rtl/genet_pkg.sv",
    "rtl/genet_slice_record_origin.sv",
    "rtl/genet_clock_gate.sv",
    "rtl/genet_slice_record_queue.sv",
    "rtl/genet_slice_walker.sv",
    "rtl/genet_slice_evaluator.sv",
    "rtl/genet_sram_256x128.sv",
    "rtl/genet_sram_256x64.sv",
    "rtl/genet_slice_memory.sv",
    "rtl/genet_slice_read_stage.sv",
    "rtl/genet_slice_occluder_test.sv",
    "rtl/genet_slice_write_back.sv",
    "rtl/genet_slice_output_fifo.sv",
    "rtl/genet_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "genet_bin_tb",
    "files": [
      "rtl/genet_reset_sync.sv",
      "rtl/genet_bin_reset_pipe.sv",
      "rtl/genet_regfile_64x64.sv",
      "rtl/genet_setup_queue.sv",
      "rtl/genet_setup_control.sv",
      "rtl/genet_setup_booth_rows.sv",
      "rtl/genet_setup_carry_save.sv",
      "rtl/genet_setup_multiplier.sv",
      "rtl/genet_setup_front.sv",
      "rtl/genet_setup_divider_stage.sv",
      "rtl/genet_setup_divider.sv",
      "rtl/genet_setup_range.sv",
      "rtl/genet_setup_late.sv",
      "rtl/genet_setup_record.sv",
      "rtl/genet_setup.sv",
      "rtl/genet_bin_broadcast.sv",
      "rtl/genet_bin_result_pipe.sv",
      "rtl/genet_bin_lane_fifo.sv",
      "rtl/genet_bin_output.sv",
      "rtl/genet_bin_counters.sv",
      "rtl/genet_bin_ahb_slave.sv",
      "rtl/genet_bin_regfile.sv",
      "rtl/genet_sync.sv",
      "rtl/genet_bin_control_crossing.sv",
      "rtl/genet_bin_snapshot_crossing.sv",
      "rtl/genet_bin.sv",
      "tb/genet_bin_tb_port_check.sv",
      "tb/genet_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=same_tile",
      "+test=clear_mid",
      "+test=cull_off",
      "+test=frame",
      "+test=edge_cases",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=ahb_errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/genet_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/genet_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}
