{
  "top": "xcm_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8},
    {"port": "ring_clk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low"},
    {"port": "trst_n", "active": "low"}
  ],
  "bench": {
    "top": "xcm_tb",
    "files": ["model/xcm_model_pkg.sv", "tb/xcm_bench_pkg.sv", "tb/xcm_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=backpressure",
      "+test=random",
      "+test=generation",
      "+test=capacity",
      "+test=heap",
      "+test=stall +long_stall +limit_us=3000",
      "+test=ring",
      "+test=bist",
      "+test=race",
      "+test=resets +limit_us=2000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xcm_model_pkg.sv",
  "macros": [
    "xcm_part",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/xcm_top/setup.tcl", "sdc": ["constraints/xcm_top/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
