# Top-level sign-off settings shared by both parts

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

# Power over the workload's full-rate phase, as in the slice, because the IR limit is set at peak power
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Each reorder macro's clocks are gated to the cycles that write or read it, so at the full rate its Liberty
# clock energy gave 1.36 mW at 1.0 GHz, about 1.49 mW at 1.1 GHz, and leakage 0.13 mW. That is under the 1.65 mW
# that the specification's 1.5 mW at 1.0 GHz, scaled with frequency, counts for IR. The 0.22 mW added here covers
# that difference with room for a phase that accesses the macro slightly less.
[power.macro_mw]
fakeregfile_64x64 = 0.22

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches end every chain and sit where a chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave reads only htrans[1] and the LEVEL_CFG fields of hwdata; other bits are ignored on writes"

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

# AHB-Lite to core handshake, MBIST start and status, RAM bypass
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb.request", "u_control.u_cfg.acknowledge", "u_control.u_cfg.core_ready", "u_control.u_tap.scan_ram_bypass", "u_control.u_tap.start_request", "u_mbist.running"]
reason = "each passes an hge_sync of two flops in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
gated_by = ["u_control.u_tap.start_request", "u_control.u_tap.state"]
reason = "passes an hge_sync of two flops on tck, which the TAP's start request clears at the edge after Update-DR and Test-Logic-Reset clears at every edge in that state, so that the synchronized done is low after every start whatever tck and trst_n did during the run"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb.request_select", "u_control.u_ahb.request_write", "u_control.u_ahb.request_wdata"]
reason = "held from the request until the acknowledge, and copied by the core once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cfg.core_rdata"]
reason = "held by the core under the acknowledge, and taken by the slave once its synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_control.u_tap.fail_taken"]
reason = "loaded on every tck edge while the synchronized done is low, and held while it is high. The core changes the fail bits on the edge that changes done, so the last load comes a tck period or more after they settle, and Capture-DR passes the register only with the synchronized done. The start request and Test-Logic-Reset clear that synchronizer, so it is low after every start, also where tck stopped or trst_n came during the run"
