# Top implementation settings

# Modes, each with its case analysis
[[mode]]
name = "func"
sdc = ["constraints/fsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsr_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsr_top_mbist.sdc"]

# Scan ports, 40% of the clock outside
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains and lock-up latches
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are stitched into the chains after placement, so scan_in feeds SI pins of the top's flops and not the slices' own chains until the layout. Each slice's scan_in pins are rewired then from their ties to the chains; with scan_en at 0 the slice selects no SI input, as its own equivalence run proves, so they are held at their tied value here"

[[allow]]
what = "latch"
names = ["scan_top_lockup_*"]
reason = "each chain leaves the top's flops through a lock-up latch, which holds the last flop's data for half a cycle ahead of the slice's first flop, clocked later by the slice's own tree"

[[allow]]
what = "constant_output"
names = [
  "rpt_tdata[251]", "rpt_tdata[160]", "rpt_tdata[161]", "rpt_tdata[162]", "rpt_tdata[163]", "rpt_tdata[164]",
  "rpt_tdata[165]", "rpt_tdata[166]", "rpt_tdata[167]", "rpt_tdata[168]", "rpt_tdata[169]", "rpt_tdata[170]",
  "rpt_tdata[171]", "rpt_tdata[172]", "rpt_tdata[173]", "rpt_tdata[174]", "rpt_tdata[175]", "rpt_tdata[176]",
  "rpt_tdata[177]", "rpt_tdata[178]", "rpt_tdata[179]", "rpt_tdata[180]", "rpt_tdata[181]", "rpt_tdata[182]",
  "rpt_tdata[183]", "rpt_tdata[184]", "rpt_tdata[185]", "rpt_tdata[186]", "rpt_tdata[187]", "rpt_tdata[188]",
  "rpt_tdata[189]", "rpt_tdata[190]", "rpt_tdata[191]", "rpt_tdata[192]", "rpt_tdata[193]", "rpt_tdata[194]",
  "rpt_tdata[195]", "rpt_tdata[196]", "rpt_tdata[197]", "rpt_tdata[198]", "rpt_tdata[199]", "rpt_tdata[200]",
  "rpt_tdata[201]", "rpt_tdata[202]", "rpt_tdata[203]", "rpt_tdata[204]", "rpt_tdata[205]", "rpt_tdata[206]",
  "rpt_tdata[207]", "rpt_tdata[208]", "rpt_tdata[209]", "rpt_tdata[210]", "rpt_tdata[211]", "rpt_tdata[212]",
  "rpt_tdata[213]", "rpt_tdata[214]", "rpt_tdata[215]", "rpt_tdata[216]", "rpt_tdata[217]", "rpt_tdata[218]",
  "rpt_tdata[219]", "rpt_tdata[220]", "rpt_tdata[221]", "rpt_tdata[222]", "rpt_tdata[223]", "rpt_tdata[224]",
  "rpt_tdata[225]", "rpt_tdata[226]", "rpt_tdata[227]", "rpt_tdata[228]", "rpt_tdata[229]", "rpt_tdata[230]",
  "rpt_tdata[231]", "rpt_tdata[232]", "rpt_tdata[233]", "rpt_tdata[234]", "rpt_tdata[235]", "rpt_tdata[236]",
  "rpt_tdata[237]", "rpt_tdata[238]", "rpt_tdata[239]", "rpt_tdata[240]", "rpt_tdata[241]", "rpt_tdata[242]",
  "rpt_tdata[243]", "rpt_tdata[244]", "rpt_tdata[245]", "rpt_tdata[246]", "rpt_tdata[247]",
]
reason = "report beat bits [251] and [247:160] carry no field in any beat type and are 0 by the interface's report beat format"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.chain", "u_reset.spine", "u_reset.reset_n", "u_reset_left.chain", "u_reset_right.chain"]
reason = "rst_n asserts asynchronously and is released through a synchronizer chain in each reset domain of the top; at the centre the two output stages that follow the chain clear with it too"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released while tck is idle, as IEEE 1149.1 asks of the test controller; its path is bounded by set_max_delay"

[[crossing]]
scheme = "other"
from = ["g_column[*].u_column.slice_out_ready", "g_column[*].u_column.slice_lane0_valid", "g_column[*].u_column.slice_lane1_valid", "g_column[*].u_column.slice_lane0_data", "g_column[*].u_column.slice_lane1_data"]
to = ["u_slice*.out_ready", "u_slice*.lane*_valid", "u_slice*.lane*_data"]
reason = "each slice input is registered on clk on both sides. The slice counts as clocked by clk and tck because its wrapper boundary register also captures the port values on wrck (tck), for test only and while traffic is quiet"

[[crossing]]
scheme = "other"
from = ["u_slice*.out_data"]
to = ["g_column[*].u_column.chain_data_out"]
reason = "out_data leaves a clk register of the slice and enters a clk register of the top. The slice counts as clocked by clk and tck because its wrapper boundary register, clocked by wrck (tck), captures the port; it never drives out_data"

