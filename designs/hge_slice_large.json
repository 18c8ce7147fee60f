{
  "top": "hge_slice_large",
  "files": [
    "rtl/pkg/hge_pkg_large.sv",
    "rtl/common/*.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/large/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": {
    "top": "hge_tb",
    "files": ["rtl/top/*.sv", "tb/hge_tb_pkg.sv", "tb/hge_tb_chain_tap.sv", "tb/hge_tb_exceptions.sv", "tb/hge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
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
    {"name": "fakeram_256x128", "model": "rtl/models/large/fakeram_256x128.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/hge_slice_large/config.mk", "sdc": ["constraints/hge_slice/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
