{
  "top": "metadata_unit",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/round_robin.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/secded_encode.v",
    "rtl/secded_decode.v",
    "rtl/bank_control.v",
    "rtl/bank.v",
    "rtl/crc32_term.v",
    "rtl/crc32_fold.v",
    "rtl/sector_skid.v",
    "rtl/crc_stream.v",
    "rtl/record_queue.v",
    "rtl/verify_queue.v",
    "rtl/retry_controller.v",
    "rtl/work_router.v",
    "rtl/client_crossbar.v",
    "rtl/return_queue.v",
    "rtl/response_router.v",
    "rtl/l2_port.v",
    "rtl/apb_bridge.v",
    "rtl/event_counter.v",
    "rtl/core_registers.v",
    "rtl/metadata_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "metadata_unit_tb",
    "files": [
      "model/metadata_model.sv",
      "tb/metadata_bench_pkg.sv",
      "tb/metadata_tests.sv",
      "tb/metadata_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bank",
      "+test=misses",
      "+test=fills_under_hits",
      "+test=retry",
      "+test=lockstep",
      "+test=errors +tag_upset=ABCDE",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets_together +verilator+rand+reset+2",
      "+test=ordering",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/metadata_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/metadata_unit.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
