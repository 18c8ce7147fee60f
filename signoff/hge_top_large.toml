include = ["signoff/hge_top_large.limits.toml", "signoff/hge_top_large.power.toml", "signoff/hge_top.common.toml"]
design = "designs/hge_top_large.json"
patience = 2

[files]
synth = "build/hge_top_large/synth/hge_top_large.v"
def = "build/hge_top_large/final/hge_top_large.def"
gds = "build/hge_top_large/final/hge_top_large.gds"

[vars]
slice_views = "build/hge_slice_large/views"

[[macro]]
name = "hge_slice_large"
lef = "$slice_views/hge_slice_large.lef"
gds = "build/hge_slice_large/final/hge_slice_large.gds"
lib = { slow = "$slice_views/hge_slice_large_ss.lib", typical = "$slice_views/hge_slice_large_tt.lib", fast = "$slice_views/hge_slice_large_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/large/fakeram_256x128.sv"]
