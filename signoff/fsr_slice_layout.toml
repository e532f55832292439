# Slice layout for sign-off

# Feed points of the IR run, where the top lands its via stacks on the M6 straps
# make landing-slice writes this file from the routed slice.
include = ["flow/slice/landing.toml"]

[[mode]]
name = "func"
sdc = ["constraints/fsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsr_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsr_slice_mbist.sdc"]

# Port budgets: the top keeps 60% of the clk period, and 40% at the scan ports and the wrapper serial port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["selectwir", "shiftwr", "capturewr", "updatewr", "wsi", "wso"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossings between clk and wrck
[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_wrapper.mbist_select", "u_test.u_wrapper.start_toggle", "u_test.u_mbist.done", "u_test.u_mbist.fail", "u_test.u_mbist.running"]
reason = "the WS_MBIST select and the start toggle enter clk, and done, fail and running return to wrck, each through fsr_sync"

[[crossing]]
scheme = "other"
from = ["lane0_data", "lane0_valid", "lane1_data", "lane1_valid", "out_ready", "u_drain.entry_last[0]", "u_drain.g_entry[*].stored", "u_drain.out_valid", "u_queue.lane0_credit", "u_queue.lane1_credit"]
to = ["u_test.u_wrapper.wbr"]
reason = "the WBR captures the slice's port values on wrck as a test-only observation, made while traffic is quiet"

[[crossing]]
scheme = "other"
from = ["wrstn"]
reason = "wrstn leaves a TAP flop just after a rising edge of tck, which is wrck, and clears the wrapper at once; its release is bounded to 40% of the period by set_max_delay, ahead of the falling edge that the wrapper uses next"

# Scan chains and lock-up latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, so scan_in feeds SI pins and scan_out leaves a lock-up latch only in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends on a lock-up latch that holds the last flop's data for half a cycle"

[[allow]]
what = "constant_output"
names = ["out_data[158]", "out_data[159]"]
reason = "a slice record's type field out_data[159:156] holds 1, 2 or 3, so its two upper bits are always 0"
