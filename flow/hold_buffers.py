import collections
import os

import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

def is_hold(inst):
    return inst.getName().startswith("hold")

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None

# PORT INPUTS
# A chain of hold buffers that starts at an input port counts as a port input, whatever it feeds.
def origin(inst):
    seen = 0
    while True:
        net = inst.findITerm("A").getNet()
        source = driver(net)
        if source is None:
            return "none"
        if isinstance(source, odb.dbBTerm):
            return "port"
        upstream = source.getInst()
        if not is_hold(upstream) or seen > 64:
            return "cell"
        inst = upstream
        seen += 1

def sinks(inst, depth=0):
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if not load.isInputSignal():
                continue
            target = load.getInst()
            if is_hold(target) and depth < 64:
                found += sinks(target, depth + 1)
            else:
                found.append(load)
        for bterm in iterm.getNet().getBTerms():
            found.append(bterm)
    return found

# ENDPOINTS
counts = collections.Counter()
for inst in block.getInsts():
    if not is_hold(inst):
        continue
    kind = None
    if origin(inst) == "port":
        kind = "port input"
    else:
        loads = sinks(inst)
        masters = [l.getInst().getMaster().getName() for l in loads if isinstance(l, odb.dbITerm)]
        pins = [l.getMTerm().getName() for l in loads if isinstance(l, odb.dbITerm)]
        if any(m.startswith("fakeram") for m in masters):
            kind = "sram input"
        elif any(p == "SI" for p in pins):
            kind = "scan input"
        elif any(isinstance(l, odb.dbBTerm) for l in loads):
            kind = "port output"
        else:
            kind = "functional"
    counts[kind] += 1
total = sum(counts.values())
print("hold buffers %d: %s" % (total, ", ".join("%s %d" % (k, v) for k, v in counts.most_common())))
