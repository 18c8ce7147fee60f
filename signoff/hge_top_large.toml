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

# Outline frozen with the large part's RTL: 293.976 x 469.26 um die, from the slices, the channel and the spine
[[goal]]
figure = "die_area_um2"
max = 137952.0

# Peak power over the full-rate phase with the four slices, 2% above the first full pass's 241.69 mW
[[goal]]
figure = "power_mw"
max = 246.5
