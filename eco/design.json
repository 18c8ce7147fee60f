{
  "top": "hge_top",
  "files": [
    "build/hge_top_eco/src/rtl/pkg/hge_pkg.sv",
    "build/hge_top_eco/src/rtl/common/*.sv",
    "build/hge_top_eco/src/rtl/models/*.sv",
    "build/hge_top_eco/src/rtl/slice/*.sv",
    "build/hge_top_eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hge_tb",
    "files": ["build/hge_top_eco/src/tb/hge_tb_pkg.sv", "build/hge_top_eco/src/tb/hge_tb_chain_tap.sv", "build/hge_top_eco/src/tb/hge_tb_exceptions.sv", "build/hge_top_eco/src/tb/hge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hashed +seed=2",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4",
      "+test=tables +seed=5",
      "+test=config +seed=6",
      "+test=tap +seed=7",
      "+test=mbist +seed=8",
      "+test=resets +seed=9",
      "+test=tables +seed=10",
      "+test=narrow +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/hge_top_eco/src/model/hge_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/models/fakeram_256x64.sv"},
    {"name": "fakeregfile_64x64", "model": "rtl/models/fakeregfile_64x64.sv"},
    {"name": "hge_slice", "design": "designs/hge_slice.json"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/hge_top/config.mk", "sdc": ["constraints/hge_top/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
