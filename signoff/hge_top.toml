include = ["signoff/hge_top.limits.toml", "signoff/hge_top.power.toml"]
design = "design.json"
patience = 2

[vars]
slice_views = "build/hge_slice/views"

[files]
synth = "build/hge_top/synth/hge_top.v"
def = "build/hge_top/final/hge_top.def"
gds = "build/hge_top/final/hge_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hge_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hge_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hge_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hge_top/mbist.sdc"]

# Scan data move only in shift. The SDCs of the 1 GHz modes give them the shift window of ten core_clk cycles,
# 4 ns outside, because the chains end in lockup latches that change after the falling edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift and capture the resets are synchronous inputs from the tester, budgeted like the scan ports.
[[timing.port]]
name = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[macro]]
name = "hge_slice"
lef = "$slice_views/hge_slice.lef"
gds = "build/hge_slice/final/hge_slice.gds"
lib = { slow = "$slice_views/hge_slice_ss.lib", typical = "$slice_views/hge_slice_tt.lib", fast = "$slice_views/hge_slice_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# Resets in the functional modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "each reaches only its domain's hge_reset_sync"

# In scan_mode the reset ports feed the synchronizers' last stages as synchronous inputs from the tester.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "the tester drives the resets as synchronous inputs, timed by the shift and capture SDCs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset with no release synchronizer; the TAP moves only on tck edges after trst_n rises"
