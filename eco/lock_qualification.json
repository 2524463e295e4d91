{
  "top": "bcdr",
  "files": [
    "build/lock_qualification/rtl/sram_256x64.sv",
    "build/lock_qualification/rtl/clock_gate.sv",
    "build/lock_qualification/rtl/sync_2ff.sv",
    "build/lock_qualification/rtl/reset_sync.sv",
    "build/lock_qualification/rtl/coefficient_rom.sv",
    "build/lock_qualification/rtl/interpolator_lane.sv",
    "build/lock_qualification/rtl/interpolator.sv",
    "build/lock_qualification/rtl/nco.sv",
    "build/lock_qualification/rtl/loop_filter.sv",
    "build/lock_qualification/rtl/preamble_generator.sv",
    "build/lock_qualification/rtl/timing_detector.sv",
    "build/lock_qualification/rtl/burst_timer.sv",
    "build/lock_qualification/rtl/grant_queue.sv",
    "build/lock_qualification/rtl/state_manager.sv",
    "build/lock_qualification/rtl/burst_report.sv",
    "build/lock_qualification/rtl/register_file.sv",
    "build/lock_qualification/rtl/ring_node.sv",
    "build/lock_qualification/rtl/bcdr.sv"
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
      "build/lock_qualification/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+case=workload +case_dir=build/lock_qualification/tests/cases/workload +figure=symbols_per_kcycle",
      "+case=back_to_back +case_dir=build/lock_qualification/tests/cases/back_to_back +figure=turnaround_cycles",
      "+case=gaps_and_short_bursts +case_dir=build/lock_qualification/tests/cases/gaps_and_short_bursts",
      "+case=lane_shift_wrap +case_dir=build/lock_qualification/tests/cases/lane_shift_wrap",
      "+case=frame_parity +case_dir=build/lock_qualification/tests/cases/frame_parity",
      "+case=frame_pulse_errors +case_dir=build/lock_qualification/tests/cases/frame_pulse_errors",
      "+case=acquisition +case_dir=build/lock_qualification/tests/cases/acquisition",
      "+case=core_reset +case_dir=build/lock_qualification/tests/cases/core_reset",
      "+case=ring_reset +case_dir=build/lock_qualification/tests/cases/ring_reset",
      "+case=both_resets +case_dir=build/lock_qualification/tests/cases/both_resets",
      "+case=arbitration +case_dir=build/lock_qualification/tests/cases/arbitration",
      "+case=lock_qualification +case_dir=build/lock_qualification/tests/cases/lock_qualification"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lock_qualification/model/bcdr_model.py",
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
