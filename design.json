{
  "top": "gunnlod",
  "files": [
    "rtl/gl_sync2.v",
    "rtl/gl_rstsync.v",
    "rtl/gl_ckmux.v",
    "rtl/gl_ckgate.v",
    "rtl/gl_afifo.v",
    "rtl/gl_sram256x48.v",
    "rtl/gl_sram512x64.v",
    "rtl/gl_clkrst.v",
    "rtl/gl_lrx.v",
    "rtl/gl_merge.v",
    "rtl/gl_banks.v",
    "rtl/gl_hist.v",
    "rtl/gl_sort.v",
    "rtl/gl_slicebuf.v",
    "rtl/gl_coinc.v",
    "rtl/gl_framer.v",
    "rtl/gl_ring.v",
    "rtl/gunnlod_core.v",
    "rtl/gunnlod.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "lk0_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "lk1_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gunnlod_tb",
    "files": ["tb/gunnlod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate +link_period_ns=9.709",
      "+test=drops",
      "+test=links",
      "+test=jumps",
      "+test=idle",
      "+test=reset",
      "+test=domain_resets",
      "+test=ring",
      "+test=backpressure",
      "+test=scanner",
      "+test=capacity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gunnlod_model.py",
  "macros": ["gunnlod_core", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/gunnlod.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
