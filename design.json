{
  "top": "muskie_sync",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/revision_bit.v",
    "rtl/async_fifo.v",
    "rtl/history_ram.v",
    "rtl/fft_ram.v",
    "rtl/slot_ram.v",
    "rtl/queue_ram.v",
    "rtl/complex_multiplier.v",
    "rtl/correlator_lane.v",
    "rtl/shift_add.v",
    "rtl/peak_search.v",
    "rtl/channel_estimator.v",
    "rtl/equalizer.v",
    "rtl/fft64.v",
    "rtl/output_queue.v",
    "rtl/phase_rotator.v",
    "rtl/fft_engine.v",
    "rtl/host_link.v",
    "rtl/sample_capture.v",
    "rtl/sample_history.v",
    "rtl/coarse_detector.v",
    "rtl/cordic_vectoring.v",
    "rtl/search_control.v",
    "rtl/job_scheduler.v",
    "rtl/slot_tracker.v",
    "rtl/config_decoder.v",
    "rtl/muskie_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muskie_sync_tb",
    "files": [
      "tb/muskie_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=host_reset",
      "+test=reset_race",
      "+test=stall",
      "+test=backpressure",
      "+test=tables",
      "+test=fractional",
      "+test=slotmap",
      "+test=queue_full",
      "+test=threshold_defaults",
      "+test=ageing_pass"
    ],
    "defines": {
      "EXPECTED_REVISION": "8'h60"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/muskie_sync_func.sdc",
      "constraints/muskie_sync_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "MUSKIE_REVISION": "8'h60"
  }
}
