{
  "top": "sts_top",
  "files": [
    "rtl/sts_sram_64x256.sv",
    "rtl/sts_sram_256x128.sv",
    "rtl/sts_sram_256x32.sv",
    "rtl/sts_clock_gate.sv",
    "rtl/sts_level.sv",
    "rtl/sts_heap.sv",
    "rtl/sts_gen_table.sv",
    "rtl/sts_release_queue.sv",
    "rtl/sts_ingress_side.sv",
    "rtl/sts_ingress.sv",
    "rtl/sts_lane_regs.sv",
    "rtl/sts_lane.sv",
    "rtl/sts_sync.sv",
    "rtl/sts_reset_sync.sv",
    "rtl/sts_cmd_router.sv",
    "rtl/sts_evt_broadcast.sv",
    "rtl/sts_rel_node.sv",
    "rtl/sts_rel_merge.sv",
    "rtl/sts_ring_port.sv",
    "rtl/sts_chain_master.sv",
    "rtl/sts_ring_ctrl.sv",
    "rtl/sts_feed_slice.sv",
    "rtl/sts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "feed_clk",
      "period_ns": 1.241,
      "target_ns": 1.241
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "feed_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sts_top_tb",
    "files": [
      "tb/sts_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=routing +seed=2",
      "+test=order +seed=3",
      "+test=discard +seed=4",
      "+test=backpressure +seed=5",
      "+test=stream +seed=6",
      "+test=ring +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_both +seed=10",
      "+test=sweep_core +seed=11",
      "+test=sweep_ring +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sts_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "sts_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sts_top.tcl",
    "sdc": [
      "constraints/sts_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_side_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
