{
  "top": "ring_fetcher",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_128x64.v",
    "rtl/host_fifo.v",
    "rtl/host_link.v",
    "rtl/doorbell_config.v",
    "rtl/queue_scheduler.v",
    "rtl/queue_context.v",
    "rtl/translation_cache.v",
    "rtl/fetch_engine.v",
    "rtl/reorder_buffer.v",
    "rtl/packet_parser.v",
    "rtl/fault_unit.v",
    "rtl/ring_fetcher.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.142, "target_ns": 1.142},
    {"port": "clk_host", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_host_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ring_fetcher_tb",
    "files": ["models/fakeram7_64x256.v", "models/fakeram7_128x64.v", "tb/ring_fetcher_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=one_queue+line_refill+restart_order", "+test=ib+ib_fault",
                 "+test=asid+inval_hold+inval_after_xlate", "+test=faults+split_fault+keep_hold",
                 "+test=records+fault_storm", "+test=disable+wrap_held_call+wrap_aligned_call+wrap_plain",
                 "+test=inval+shared_set", "+test=reset_core+reset_remap+lookup_stall", "+test=reset_host",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ring_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_read_beat_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
