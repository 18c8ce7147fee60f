{
  "top": "hge_top",
  "files": ["rtl/pkg/hge_pkg.sv"],
  "bench": {"top": "lanes_slow_tb", "files": ["tests/cases/checks/lanes/lanes_slow_tb.sv"]}
}
