{
  "top": "umq_top",
  "files": [
    "rtl/umq_pkg.sv",
    "rtl/umq_ahb_core.sv",
    "rtl/umq_ahb_slave.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_context_table.sv",
    "rtl/umq_counter.sv",
    "rtl/umq_credit_check.sv",
    "rtl/umq_insert_path.sv",
    "rtl/umq_registers.sv",
    "rtl/umq_reset_mux.sv",
    "rtl/umq_reset_sync.sv",
    "rtl/umq_response_merge.sv",
    "rtl/umq_search_path.sv",
    "rtl/umq_slice.sv",
    "rtl/umq_slice_bitmap_arbiter.sv",
    "rtl/umq_slice_candidates.sv",
    "rtl/umq_slice_control.sv",
    "rtl/umq_slice_decoder.sv",
    "rtl/umq_slice_find_first.sv",
    "rtl/umq_slice_held_rows.sv",
    "rtl/umq_slice_insert_queue.sv",
    "rtl/umq_slice_response.sv",
    "rtl/umq_slice_ring.sv",
    "rtl/umq_slice_search.sv",
    "rtl/umq_slice_search_queue.sv",
    "rtl/umq_slice_update_engine.sv",
    "rtl/umq_sram_256x128.sv",
    "rtl/umq_sram_256x64.sv",
    "rtl/umq_sram_64x256.sv",
    "rtl/umq_sync.sv",
    "rtl/umq_table_match.sv",
    "rtl/umq_top.sv",
    "rtl/umq_unknown_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umq_tb",
    "files": [
      "tb/umq_model_pkg.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collide +seed=2",
      "+test=latency +seed=3",
      "+test=wrap +seed=4",
      "+test=credits +seed=5",
      "+test=pinned +seed=6",
      "+test=walk +seed=7",
      "+test=table +seed=8",
      "+test=unknown +seed=9",
      "+test=ahb_reset +seed=10",
      "+test=reset_traffic +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/umq_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "umq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umq_top/config.mk",
    "sdc": [
      "constraints/umq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
