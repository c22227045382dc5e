{
  "top": "bwm",
  "files": [
    "rtl/bwm_sync.v",
    "rtl/bwm_clock_gate.v",
    "rtl/bwm_sram.v",
    "rtl/bwm_clocks.v",
    "rtl/bwm_tdm_rx.v",
    "rtl/bwm_tdm_tx.v",
    "rtl/bwm_xbar.v",
    "rtl/bwm_queue.v",
    "rtl/bwm_bucket.v",
    "rtl/bwm_picker.v",
    "rtl/bwm_port_shaper.v",
    "rtl/bwm_release.v",
    "rtl/bwm_counters.v",
    "rtl/bwm_axi.v",
    "rtl/bwm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwm_tb",
    "files": [
      "model/bwm_ref.sv",
      "tb/bwm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/back_to_back_at_limit.txt",
      "tests/cases/consecutive_picks.txt",
      "tests/cases/fifo_full_ready_low.txt",
      "tests/cases/fresh_head_after_last_pick.txt",
      "tests/cases/head_write_with_fresh_enqueue.txt",
      "tests/cases/last_released_while_enqueued.txt",
      "tests/cases/reset_with_drop_in_flight.txt",
      "tests/cases/stamps_through_links.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=swap",
      "+test=limits",
      "+test=tdm_edges",
      "+test=credits,quarter_credits",
      "+test=sync_phase",
      "+test=stamp",
      "+test=rates",
      "+test=fifo_stall,classes",
      "+test=axi,counter_races",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bwm_ref.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bwm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}