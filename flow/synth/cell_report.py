"""Cell counts of a synthesized netlist from Yosys's stat -json."""

import json
import re
import sys

level, stat_path, report_path = sys.argv[1:4]

with open(stat_path) as file:
    stat = json.load(file)
module = stat["modules"].get("\\" + level) or next(iter(stat["modules"].values()))
by_type = module["num_cells_by_type"]

# CLASSES
standard = re.compile(r"_ASAP7_75t_(R|L|SL)$")
groups = {
    "buffers": re.compile(r"^(BUF|HB)"),
    "ties": re.compile(r"^TIE(HI|LO)"),
    "flops": re.compile(r"^(DFF|SDF)"),
    "latches": re.compile(r"^(DHL|DLL)"),
    "clock gates": re.compile(r"^ICG"),
}
counts = {name: 0 for name in groups}
flavours = {"R": 0, "L": 0, "SL": 0}
macros = {}
total = 0
for cell, number in by_type.items():
    flavour = standard.search(cell)
    if not flavour:
        macros[cell] = number
        continue
    total += number
    flavours[flavour.group(1)] += number
    for name, pattern in groups.items():
        if pattern.match(cell):
            counts[name] += number

# The size check counts every standard cell but buffers and ties, so inverters stay in.
logic = total - counts["buffers"] - counts["ties"]
slvt_pct = 100.0 * flavours["SL"] / total if total else 0.0
summary = f"CELLS {level} logic={logic} total={total} flops={counts['flops']} slvt_pct={slvt_pct:.1f}"

rows = [
    ("standard cells", total),
    ("logic cells (buffers and ties aside)", logic),
    ("buffers", counts["buffers"]),
    ("ties", counts["ties"]),
    ("flops", counts["flops"]),
    ("latches", counts["latches"]),
    ("clock gates", counts["clock gates"]),
    ("RVT cells", flavours["R"]),
    ("LVT cells", flavours["L"]),
    ("SLVT cells", flavours["SL"]),
    ("SLVT share (%)", f"{slvt_pct:.1f}"),
    ("area with macros (um2)", f"{module.get('area', 0.0):.1f}"),
    ("flop area (um2)", f"{module.get('sequential_area', 0.0):.1f}"),
]
rows += [(f"instances of {name}", number) for name, number in sorted(macros.items())]

with open(report_path, "w") as file:
    for label, value in rows:
        file.write(f"{label:<40} {value}\n")
    file.write(summary + "\n")
print(summary)
if slvt_pct > 32.0:
    sys.exit(f"SLVT share {slvt_pct:.1f}% is above the 32% limit")
