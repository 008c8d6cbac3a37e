include = "signoff/dse_lane.limits.toml"
design = "designs/dse_lane_eco.json"

# The build folder can be moved by -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/dse_lane_eco/synth/synth.v"
odb = "$build/dse_lane_eco/final.odb"
gds = "$build/dse_lane_eco/final.gds"

# FROZEN LANE
[frozen]
start = "$build/dse_lane/repair.odb"
keep = ["pins", "outline"]
reason = "the decompression-bomb guard changes the lane's function, so its logic is not kept; the four lane places of the frozen top need the same outline and pin shapes"

[[mode]]
name = "func"
sdc = ["constraints/dse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_lane.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["out_credit"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# in the scan partition around the lane, for the bench
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# UNREAD INPUTS
# RATIO_LIMIT takes bits 3 to 0 of the write data, so bits 31 to 4 stay unread.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the lane window's write data is a full 32-bit word, and the bits that no register of the window takes are unread"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, after synthesis, and the ECO's new flops are stitched into the chains beside them"
