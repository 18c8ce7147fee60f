# Tool commands

# Threads of every step, pinned to those of the released layouts so that they rebuild exactly
THREADS ?= 8

# synthesis, with the script that holds its own commands
SYNTH_RUN = gatesyn tools/synth.tcl

# reference of the RTL for the equivalence check, scan outputs left off
define equiv_reference
gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) --threads $(THREADS) -o $(4) $(5)
endef

# place and route, Tcl on OpenROAD's commands
PNR_RUN = laypnr -threads $(THREADS) -exit

# Skew and slew limits of the tree, as options of the router's own tree builder
CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Hooks of the layout scripts that hold the router's own commands
PNR_HOOK_FILES = tools/hooks/post_detail_route.tcl
PNR_HOOKS = POST_DETAIL_ROUTE_TCL=tools/hooks/post_detail_route.tcl

# Messages by which the router says that an SDC name matched nothing
PNR_UNMATCHED = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471

# equivalence, run from the real folder of the job with its inputs one level down
EQUIV_RUN = eqcheck --config

# simulation
SIM_RUN = poppy sim

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Comparison of two synthesized netlists in the real folder $(1) (inputs in/before.v and in/after.v), register by
# register, with libraries $(3) and clocks $(4). Exit 1 with a full list of differences is the expected outcome.
define netlist_compare
cd $$(realpath $(1)) && status=0; eqcheck in/before.v in/after.v --top $(2) $(addprefix --lib ,$(3)) --paired \
  $(addprefix --clock ,$(4)) --report report.json --log compare.log --threads $(THREADS) --wall 600 > run.log 2>&1 \
  || status=$$?; \
if [ $$status -ne 1 ]; then tail -20 run.log; echo "netlist comparison: exit $$status, not a list of differences"; exit 1; fi
endef
