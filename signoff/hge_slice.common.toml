# Slice sign-off settings shared by both parts

[[mode]]
name = "func"
sdc = ["constraints/hge_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hge_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hge_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hge_slice/mbist.sdc"]

# Scan ports in shift, at 40% of the 10 ns period. The first entry that matches a port binds, so this one
# stands ahead of the others.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode", "scan_ram_bypass"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Registered ports in every other case, 545 ps outside and 364 ps inside the 909 ps period. The scan ports take
# their drive and load from here.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Power over the workload's full-rate phase, because the IR limit is set at peak power
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a DLLx1 lockup latch beside its scan_out pin"
