include = ["signoff/hge_slice_large.limits.toml", "signoff/hge_slice.common.toml"]
design = "designs/hge_slice_large.json"

[files]
synth = "build/hge_slice_large/synth/hge_slice_large.v"
def = "build/hge_slice_large/final/hge_slice_large.def"
gds = "build/hge_slice_large/final/hge_slice_large.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/large/fakeram_256x128.sv"]

# The kit gives fakeram_256x128 the clock energy of the 256x64 macro, about 3.1 mW a bank at the full rate with
# leakage, where the drop analysis must count 5.5 mW at 1.1 GHz. The 2.5 mW added to each bank covers that with room
# for a phase that reads a bank slightly less, and it enters sign-off's power figure as well as the drop.
[power.macro_mw]
fakeram_256x128 = 2.5

# Outline frozen with the large part's RTL: 115.83 x 229.77 um die, the core at 54% utilization and 2:1
[[goal]]
figure = "die_area_um2"
max = 26615.0

# Peak power over the full-rate phase, banks counted at their 5.5 mW floor, 2% above the first full pass's 55.851 mW
[[goal]]
figure = "power_mw"
max = 56.97
