include = ["signoff/hge_top.limits.toml", "signoff/hge_top.power.toml", "signoff/hge_top.common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/hge_top/synth/hge_top.v"
def = "build/hge_top/final/hge_top.def"
gds = "build/hge_top/final/hge_top.gds"

[vars]
slice_views = "build/hge_slice/views"

[[macro]]
name = "hge_slice"
lef = "$slice_views/hge_slice.lef"
gds = "build/hge_slice/final/hge_slice.gds"
lib = { slow = "$slice_views/hge_slice_ss.lib", typical = "$slice_views/hge_slice_tt.lib", fast = "$slice_views/hge_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
