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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, after synthesis"
