include = ["signoff/hge_top.limits.toml", "signoff/hge_top.power.toml", "signoff/hge_top.common.toml"]
design = "eco/design.json"
patience = 2

# Revision 2: the resynthesized patched RTL, and the 1.1 layout with its spares rewired
[files]
synth = "build/hge_top_eco/synth/hge_top.v"
def = "build/hge_top_eco/final/hge_top.def"
gds = "build/hge_top_eco/final/hge_top.gds"

# Only the signal metal and vias of the rewired nets may change, so that the base masks of 1.1 serve. The check
# holds the layers that it lists unchanged, so the list names those above the rewired nets' reach, M1 to M6 and
# V1 to V5, which the router may take.
[frozen]
start = "build/hge_top/final/hge_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 2 is a metal-only change of the 1.1 top, built from its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets of eco/rev2_gates.txt whose pins change, as the patch report lists them
[[goal]]
figure = "nets_rerouted"
max = 26
