{
  "top": "ppb_top",
  "files": [
    "rtl/ppb_pkg.sv",
    "rtl/lib/ppb_clamp.sv",
    "rtl/lib/ppb_clock_gate.sv",
    "rtl/lib/ppb_late_select.sv",
    "rtl/lib/ppb_regfile_128x64.sv",
    "rtl/lib/ppb_reset_sync.sv",
    "rtl/lib/ppb_sram_256x32.sv",
    "rtl/lib/ppb_sram_256x64.sv",
    "rtl/lib/ppb_sram_64x256.sv",
    "rtl/lib/ppb_sync.sv",
    "rtl/slice/ppb_slice.sv",
    "rtl/slice/ppb_slice_action_store.sv",
    "rtl/slice/ppb_slice_free_list.sv",
    "rtl/slice/ppb_slice_header_bank.sv",
    "rtl/slice/ppb_slice_offset_store.sv",
    "rtl/slice/ppb_slice_rewrite.sv",
    "rtl/top/ppb_dispatch_out.sv",
    "rtl/top/ppb_ingress.sv",
    "rtl/top/ppb_order.sv",
    "rtl/top/ppb_order_advance.sv",
    "rtl/top/ppb_order_context.sv",
    "rtl/top/ppb_order_enqueue.sv",
    "rtl/top/ppb_order_flows.sv",
    "rtl/top/ppb_order_link_queue.sv",
    "rtl/top/ppb_order_ready_fifo.sv",
    "rtl/top/ppb_order_tags.sv",
    "rtl/top/ppb_ring_counters.sv",
    "rtl/top/ppb_ring_station.sv",
    "rtl/top/ppb_search_req.sv",
    "rtl/top/ppb_search_rsp.sv",
    "rtl/top/ppb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppb_tb",
    "files": [
      "tb/ppb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rewrite_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=random",
      "+test=half",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=headers",
      "+test=wakeup",
      "+test=collide",
      "+test=drain_refill",
      "+test=disable_busy",
      "+test=late_engine"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppb_model.py",
  "macros": [
    "ppb_slice",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppb_top/config.mk",
    "sdc": [
      "constraints/ppb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}