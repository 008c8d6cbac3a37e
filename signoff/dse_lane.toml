include = "signoff/dse_lane.limits.toml"
design = "designs/dse_lane.json"

# The build folder can be moved by -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/dse_lane/synth/synth.v"
odb = "$build/dse_lane/repair.odb"
gds = "$build/dse_lane/final.gds"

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
# The lane's write data port is a full word, so that registers added to the lane window later (the
# decompression-bomb guard's limit among them) need no new pins. Today only LANE_CTRL's clear bit is written.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the lane window's write data is a full 32-bit word kept for registers added later; only bit 0 (LANE_CTRL clear) is written today"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, after synthesis"
