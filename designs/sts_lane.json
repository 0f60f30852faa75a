{
  "top": "sts_lane",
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
    "rtl/sts_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sts_lane_tb",
    "files": ["tb/sts_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=r1_scrub",
      "+test=r2_r3",
      "+test=r4_r5",
      "+test=r7_sequence",
      "+test=reset",
      "+test=scrub_race",
      "+test=watermark_band",
      "+test=band_wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sts_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/sts_lane.tcl", "sdc": ["constraints/sts_lane_func.sdc"]},
  "goal": {"figure": "bench_side_mops", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
