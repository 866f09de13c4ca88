{
  "top": "ring_fetcher",
  "files": [
    "build/read_error/rtl/clock_gate.v",
    "build/read_error/rtl/sync_cell.v",
    "build/read_error/rtl/reset_sync.v",
    "build/read_error/rtl/sram_64x256.v",
    "build/read_error/rtl/sram_128x64.v",
    "build/read_error/rtl/host_fifo.v",
    "build/read_error/rtl/host_link.v",
    "build/read_error/rtl/doorbell_config.v",
    "build/read_error/rtl/queue_scheduler.v",
    "build/read_error/rtl/queue_context.v",
    "build/read_error/rtl/translation_cache.v",
    "build/read_error/rtl/fetch_engine.v",
    "build/read_error/rtl/reorder_buffer.v",
    "build/read_error/rtl/packet_parser.v",
    "build/read_error/rtl/fault_unit.v",
    "build/read_error/rtl/ring_fetcher.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.142,
      "target_ns": 1.142
    },
    {
      "port": "clk_host",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_fetcher_tb",
    "files": [
      "models/fakeram7_64x256.v",
      "models/fakeram7_128x64.v",
      "build/read_error/tb/ring_fetcher_tb.sv"
    ],
    "inc": [
      "build/read_error/tb"
    ],
    "data": [
      "build/read_error/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/read_error/tests/cases",
      "+test=one_queue+line_refill+restart_order +cases=build/read_error/tests/cases",
      "+test=ib+ib_fault+asid+inval_hold+inval_after_xlate +cases=build/read_error/tests/cases",
      "+test=faults+split_fault +cases=build/read_error/tests/cases",
      "+test=records+fault_storm +cases=build/read_error/tests/cases",
      "+test=disable+inval+shared_set+wrap_held_call+wrap_aligned_call+wrap_plain +cases=build/read_error/tests/cases",
      "+test=reset_core+reset_remap+lookup_stall +cases=build/read_error/tests/cases",
      "+test=reset_host +cases=build/read_error/tests/cases",
      "+test=random +seed=1 +cases=build/read_error/tests/cases",
      "+test=random +seed=2 +cases=build/read_error/tests/cases",
      "+test=error_workload +cases=build/read_error/tests/cases",
      "+test=late_error+error_codes+held_error+stale_error+stop_doorbell+stop_fault+stop_jump+stop_replay+notice_enable+stop_disable +cases=build/read_error/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/read_error/model/ring_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beat_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
