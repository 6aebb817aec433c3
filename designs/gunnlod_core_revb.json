{
  "top": "gunnlod_core",
  "files": [
    "build/revb/src/rtl/gl_sync2.v",
    "build/revb/src/rtl/gl_rstsync.v",
    "build/revb/src/rtl/gl_ckmux.v",
    "build/revb/src/rtl/gl_ckgate.v",
    "build/revb/src/rtl/gl_afifo.v",
    "build/revb/src/rtl/gl_sram256x48.v",
    "build/revb/src/rtl/gl_sram512x64.v",
    "build/revb/src/rtl/gl_clkrst.v",
    "build/revb/src/rtl/gl_lrx.v",
    "build/revb/src/rtl/gl_merge.v",
    "build/revb/src/rtl/gl_banks.v",
    "build/revb/src/rtl/gl_hist.v",
    "build/revb/src/rtl/gl_sort.v",
    "build/revb/src/rtl/gl_slicebuf.v",
    "build/revb/src/rtl/gl_coinc.v",
    "build/revb/src/rtl/gl_framer.v",
    "build/revb/src/rtl/gl_ring.v",
    "build/revb/src/rtl/gunnlod_core.v"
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
    "files": ["build/revb/src/rtl/gunnlod.v", "build/revb/src/tb/gunnlod_tb.sv"],
    "instance": "dut.u_core",
    "inc": [],
    "data": ["build/revb/src/tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/revb/src/tests/cases",
      "+test=rate +link_period_ns=9.709 +cases=build/revb/src/tests/cases",
      "+test=drops +cases=build/revb/src/tests/cases",
      "+test=links +cases=build/revb/src/tests/cases",
      "+test=jumps +cases=build/revb/src/tests/cases",
      "+test=idle +cases=build/revb/src/tests/cases",
      "+test=reset +cases=build/revb/src/tests/cases",
      "+test=domain_resets +cases=build/revb/src/tests/cases",
      "+test=ring +cases=build/revb/src/tests/cases",
      "+test=backpressure +cases=build/revb/src/tests/cases",
      "+test=pileup +cases=build/revb/src/tests/cases",
      "+test=capacity +cases=build/revb/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revb/src/model/gunnlod_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/gunnlod_core.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
