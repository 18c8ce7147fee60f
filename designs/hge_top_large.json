{
  "top": "hge_top_large",
  "files": [
    "rtl/pkg/hge_pkg_large.sv",
    "rtl/common/*.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/large/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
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
    "files": ["tb/hge_tb_pkg.sv", "tb/hge_tb_chain_tap.sv", "tb/hge_tb_exceptions.sv", "tb/hge_tb.sv"],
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
  "model": "model/hge_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": "rtl/models/large/fakeram_256x128.sv"},
    {"name": "fakeregfile_64x64", "model": "rtl/models/fakeregfile_64x64.sv"},
    {"name": "hge_slice_large", "design": "designs/hge_slice_large.json"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/hge_top/config.mk", "sdc": ["constraints/hge_top/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
