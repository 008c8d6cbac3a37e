# The bump array is written by flow/bumps.py.
include = ["signoff/dse_top.limits.toml", "signoff/dse_top.bumps.toml"]
design = "design_eco.json"

# The merged GDS holds the four lanes and the scan partition, so the tools get three times their time-outs.
patience = 3

# The build folder can be moved by -D build=FOLDER.
[vars]
build = "build"

# The top itself is not changed: its netlist is the frozen top's and its database a copy of it, and only its GDS is
# merged again with the ECO lane's.
[files]
synth = "$build/dse_top/synth/synth.v"
odb = "$build/dse_top_eco/final.odb"
gds = "$build/dse_top_eco/final.gds"

# FROZEN TOP
# The start is the DEF that the frozen top's GDS step wrote from its database, since the check takes a byte copy of
# that database for the layout itself.
[frozen]
start = "$build/dse_top/final.def"
keep = ["logic", "placement", "pins", "outline"]
reason = "the ECO changes only inside the lanes, whose outline and pins stay, so the top keeps its own netlist, places and pins"

[[mode]]
name = "func"
sdc = ["constraints/dse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_top.shift.sdc"]

# SCAN PORT BUDGET
# The chain ends are timed in functional mode too, so that hold repair covers them. Their budget leaves the lanes
# room for the wire from the south edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# HARDENED BLOCKS
[[macro]]
name = "dse_lane"
lef = "$build/dse_lane_eco/abstract/dse_lane.lef"
gds = "$build/dse_lane_eco/final.gds"
report = "$build/dse_lane_eco/signoff/report.json"
lib = { slow = "$build/dse_lane_eco/abstract/dse_lane_ss.lib", typical = "$build/dse_lane_eco/abstract/dse_lane_tt.lib", fast = "$build/dse_lane_eco/abstract/dse_lane_ff.lib" }

[[macro]]
name = "dse_scan"
lef = "$build/dse_scan/abstract/dse_scan.lef"
gds = "$build/dse_scan/final.gds"
report = "$build/dse_scan/signoff/report.json"
lib = { slow = "$build/dse_scan/abstract/dse_scan_ss.lib", typical = "$build/dse_scan/abstract/dse_scan_tt.lib", fast = "$build/dse_scan/abstract/dse_scan_ff.lib" }

# MACROS INSIDE THE BLOCKS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# AHB TRANSFER TYPE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer when htrans[1] is high (NONSEQ or SEQ), and IDLE and BUSY both carry no transfer, so the low bit decides nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, after synthesis"

# CLOCK CROSSINGS
# Registers go by their instance names, which synthesis forms from the output net and _reg.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset asserts at once and is released through reset synchronizers in clk and in hclk"

# hresetn is an hclk input elsewhere, so only its way into clk is a crossing.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_tree.u_bridge_sync.stage1_reg", "bridge_hreset_n_reg"]
reason = "the bus reset reaches clk only through the reset synchronizer of the bridge's core half"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_req_reg"]
reason = "request level, held by the bus half until the core half acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["bridge_addr[*]_reg", "bridge_write_reg", "bridge_wdata[*]_reg"]
reason = "request fields, held while the request is high and taken in clk only after its synchronized copy rises"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_ack_reg"]
reason = "acknowledge level, held by the core half until the request falls"

[[crossing]]
scheme = "qualified"
from = ["resp_error_reg", "resp_rdata[*]_reg"]
reason = "answer fields, written before the acknowledge rises and held until the next request, read in hclk after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["irq_core_reg"]
reason = "interrupt level of the core registers, which hclk uses only as a level"

# COVERAGE
[[coverage.exclude]]
module = "dse_dispatch"
text = ["if (checks_armed) begin"]
reason = "checker code under its own guard: the else arm needs the dispatcher's copy of rst_n high at every clk edge before rst_n is first asserted, which the power-up state of the reset tree decides and no input can force"
