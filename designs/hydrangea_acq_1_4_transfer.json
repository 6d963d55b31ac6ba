{
  "top": "hydrangea_acq",
  "files": [
    "build/metal/rtl/acq_pkg.sv",
    "build/metal/rtl/acq_clock_gate.sv",
    "build/metal/rtl/acq_sram_512x32.sv",
    "build/metal/rtl/acq_sine_rom.sv",
    "build/metal/rtl/acq_cmac.sv",
    "build/metal/rtl/acq_delay_line.sv",
    "build/metal/rtl/acq_error.sv",
    "build/metal/rtl/acq_nco.sv",
    "build/metal/rtl/acq_stats.sv",
    "build/metal/rtl/acq_taps.sv",
    "build/metal/rtl/acq_lane_buffer.sv",
    "build/metal/rtl/acq_lane_context.sv",
    "build/metal/rtl/acq_lane_sequencer.sv",
    "build/metal/rtl/acq_lane.sv",
    "build/metal/rtl/acq_partition.sv",
    "build/metal/rtl/acq_sync.sv",
    "build/metal/rtl/acq_reset_sync.sv",
    "build/metal/rtl/acq_sram_256x64.sv",
    "build/metal/rtl/acq_ahb_regs.sv",
    "build/metal/rtl/acq_config_cdc.sv",
    "build/metal/rtl/acq_status_cdc.sv",
    "build/metal/rtl/acq_capture.sv",
    "build/metal/rtl/acq_scheduler.sv",
    "build/metal/rtl/acq_context.sv",
    "build/metal/rtl/acq_converge.sv",
    "build/metal/rtl/hydrangea_acq.sv"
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
      "build/metal/tb/acq_reference_pkg.sv",
      "build/metal/tb/acq_stimulus_pkg.sv",
      "build/metal/tb/hydrangea_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=transfer_rule"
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
