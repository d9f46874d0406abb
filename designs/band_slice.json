{
  "top": "band_slice",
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
    "rtl/band_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nyssa_bmu_tb",
    "files": [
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
      "rtl/nyssa_bmu.sv",
      "tb/nyssa_bmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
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
      "+test=report_reset_idle_odd",
      "+test=report_reset_idle_even",
      "+test=report_reset_waiting_odd",
      "+test=report_reset_waiting_even"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/band_slice/config.mk",
    "sdc": [
      "constraints/band_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
