{
  "top": "bcdr",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/coefficient_rom.sv",
    "rtl/interpolator_lane.sv",
    "rtl/interpolator.sv",
    "rtl/nco.sv",
    "rtl/loop_filter.sv",
    "rtl/preamble_generator.sv",
    "rtl/timing_detector.sv",
    "rtl/burst_timer.sv",
    "rtl/grant_queue.sv",
    "rtl/state_manager.sv",
    "rtl/burst_report.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/bcdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bcdr_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/bcdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+case=workload +figure=symbols_per_kcycle",
      "+case=back_to_back +figure=turnaround_cycles",
      "+case=gaps_and_short_bursts",
      "+case=lane_shift_wrap",
      "+case=frame_parity",
      "+case=frame_pulse_errors",
      "+case=acquisition",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=both_resets",
      "+case=arbitration",
      "+case=lock_qualification"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcdr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
