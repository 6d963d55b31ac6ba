{
  "top": "hydrangea_acq",
  "files": [
    "build/relayout/rtl/acq_pkg.sv",
    "build/relayout/rtl/acq_clock_gate.sv",
    "build/relayout/rtl/acq_sram_512x32.sv",
    "build/relayout/rtl/acq_sine_rom.sv",
    "build/relayout/rtl/acq_cmac.sv",
    "build/relayout/rtl/acq_delay_line.sv",
    "build/relayout/rtl/acq_error.sv",
    "build/relayout/rtl/acq_nco.sv",
    "build/relayout/rtl/acq_stats.sv",
    "build/relayout/rtl/acq_taps.sv",
    "build/relayout/rtl/acq_lane_buffer.sv",
    "build/relayout/rtl/acq_lane_context.sv",
    "build/relayout/rtl/acq_lane_sequencer.sv",
    "build/relayout/rtl/acq_lane.sv",
    "build/relayout/rtl/acq_partition.sv",
    "build/relayout/rtl/acq_sync.sv",
    "build/relayout/rtl/acq_reset_sync.sv",
    "build/relayout/rtl/acq_sram_256x64.sv",
    "build/relayout/rtl/acq_ahb_regs.sv",
    "build/relayout/rtl/acq_config_cdc.sv",
    "build/relayout/rtl/acq_status_cdc.sv",
    "build/relayout/rtl/acq_capture.sv",
    "build/relayout/rtl/acq_scheduler.sv",
    "build/relayout/rtl/acq_context.sv",
    "build/relayout/rtl/acq_converge.sv",
    "build/relayout/rtl/hydrangea_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.773,
      "target_ns": 7.773
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hydrangea_acq_tb",
    "files": [
      "build/relayout/tb/acq_reference_pkg.sv",
      "build/relayout/tb/acq_stimulus_pkg.sv",
      "build/relayout/tb/hydrangea_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=nine",
      "+test=fifteen",
      "+test=reset_engine",
      "+test=reset_ahb",
      "+test=commit_race",
      "+test=stall",
      "+test=phase",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_engine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "acq_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hydrangea_acq/config.mk",
    "sdc": [
      "flow/constraints/hydrangea_acq.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_lane_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
