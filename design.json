{
  "top": "ddc_chip",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_clock_mux.sv",
    "rtl/ddc_sram_fifo.sv",
    "rtl/ddc_sram_window.sv",
    "rtl/ddc_sram_state.sv",
    "rtl/ddc_pads.sv",
    "rtl/ddc_clkrst.sv",
    "rtl/ddc_capture.sv",
    "rtl/ddc_lane_carrier.sv",
    "rtl/ddc_lane_channels.sv",
    "rtl/ddc_lane_code.sv",
    "rtl/ddc_lane_correlator.sv",
    "rtl/ddc_lane_farrow.sv",
    "rtl/ddc_lane_host.sv",
    "rtl/ddc_lane_monitor.sv",
    "rtl/ddc_lane_sequencer.sv",
    "rtl/ddc_lane_state_port.sv",
    "rtl/ddc_lane_window_reader.sv",
    "rtl/ddc_lane.sv",
    "rtl/ddc_loop.sv",
    "rtl/ddc_results.sv",
    "rtl/ddc_spi.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "smp_clk",
      "period_ns": 61.094,
      "target_ns": 61.094
    },
    {
      "port": "res_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_tb",
    "files": [
      "tb/ddc_tb_pkg.sv",
      "tb/ddc_tb_spi.sv",
      "tb/ddc_tb_samples.sv",
      "tb/ddc_tb_results.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_each",
      "+test=reset_all +seed=3",
      "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=commit_phases",
      "+test=backpressure",
      "+test=disabled_load",
      "+test=spi_abort",
      "+test=test_mode",
      "+test=first_round"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ddc_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dumps_drained",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
