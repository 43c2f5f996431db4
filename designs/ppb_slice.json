{
  "top": "ppb_slice",
  "files": [
    "rtl/ppb_pkg.sv",
    "rtl/lib/ppb_clock_gate.sv",
    "rtl/lib/ppb_sram_256x64.sv",
    "rtl/lib/ppb_sram_64x256.sv",
    "rtl/slice/ppb_slice.sv",
    "rtl/slice/ppb_slice_action_store.sv",
    "rtl/slice/ppb_slice_free_list.sv",
    "rtl/slice/ppb_slice_header_bank.sv",
    "rtl/slice/ppb_slice_offset_store.sv",
    "rtl/slice/ppb_slice_rewrite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppb_tb",
    "files": [
      "rtl/lib/ppb_clamp.sv",
      "rtl/lib/ppb_regfile_128x64.sv",
      "rtl/lib/ppb_reset_sync.sv",
      "rtl/lib/ppb_sram_256x32.sv",
      "rtl/lib/ppb_sync.sv",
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
      "rtl/top/ppb_top.sv",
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ppb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppb_slice/config.mk",
    "sdc": [
      "constraints/ppb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}