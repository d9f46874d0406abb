{
  "top": "nyssa_bmu",
  "files": [
    "rtl/bmu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sincos_lut.sv",
    "rtl/steer_lane.sv",
    "rtl/slice_ramp.sv",
    "rtl/slice_capture.sv",
    "rtl/split_accumulator.sv",
    "rtl/beam_combiner.sv",
    "rtl/magnitude_squarer.sv",
    "rtl/power_accumulator.sv",
    "rtl/slice_sequencer.sv",
    "rtl/band_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/stream_ingress.sv",
    "rtl/measure_control.sv",
    "rtl/pilot_derotator.sv",
    "rtl/capture_distributor.sv",
    "rtl/slice_gating.sv",
    "rtl/band_summer.sv",
    "rtl/top_sorter.sv",
    "rtl/report_handover.sv",
    "rtl/report_stream.sv",
    "rtl/nyssa_bmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "report_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "report_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nyssa_bmu_tb",
    "files": [
      "tb/nyssa_bmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=average",
      "+test=fullscale",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=report_reset",
      "+test=report_reset_idle",
      "+test=report_reset_waiting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "band_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nyssa_bmu/config.mk",
    "sdc": [
      "constraints/nyssa_bmu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
