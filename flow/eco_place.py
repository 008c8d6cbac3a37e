import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import TRANSPARENT, Change, chain_links, family

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
design.evalTclString('remove_fillers')
touched = set()


def connect(iterm, net):
    before = iterm.getNet()
    if before is not None:
        if before.getId() == net.getId():
            return
        touched.add(before.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_flop(inst):
    return inst.getMaster().getName().startswith(('SDF', 'DFF'))


# NEW CELLS
# The cells that the cone stage added have no place yet. Every other cell is locked where it is.
new_cells = [inst for inst in block.getInsts() if not inst.isPlaced()]
placed = {inst.getName() for inst in block.getInsts() if inst.isPlaced()}
print('eco place: %d new cells' % len(new_cells))

# FIRST POSITIONS
# Each new cell starts at the mean of the cells that share its functional nets, in passes until every cell that
# reaches a placed one has a position, then a few passes more with all of them.
positions = {}
skip_pins = {'CLK', 'SE', 'SI', 'clk'}


def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getMTerm().getName() in skip_pins:
            continue
        if net.getITermCount() + net.getBTermCount() > 40:
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            name = other_inst.getName()
            if name == inst.getName():
                continue
            if name in placed:
                points.append(center(other_inst))
            elif name in positions:
                points.append(positions[name])
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


for sweep in range(len(new_cells) + 3):
    progress = False
    for inst in new_cells:
        points = neighbours(inst)
        if points:
            point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            if inst.getName() not in positions:
                progress = True
            positions[inst.getName()] = point
    if not progress and sweep >= 3:
        break
core = block.getCoreArea()
lonely = [inst.getName() for inst in new_cells if inst.getName() not in positions]
for name in lonely:
    positions[name] = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
if lonely:
    print('eco place: %d cells reach no placed cell and start at the core centre' % len(lonely))
for inst in new_cells:
    x, y = positions[inst.getName()]
    master = inst.getMaster()
    inst.setLocation(int(x - master.getWidth() / 2), int(y - master.getHeight() / 2))
    inst.setPlacementStatus('PLACED')


# CLOCK SOURCES
def clock_source(net, hops=64):
    """The clock gate output or port behind a clock net, through the tree's buffers."""
    for _ in range(hops):
        if net.getBTerms():
            return 'port ' + net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if family(inst.getMaster().getName()) not in TRANSPARENT:
            return 'pin %s/%s' % (inst.getName(), drivers[0].getMTerm().getName())
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


frozen_flops = {}
for inst in block.getInsts():
    if inst.getName() in placed and is_flop(inst):
        source = clock_source(inst.findITerm('CLK').getNet())
        frozen_flops.setdefault(source, []).append(inst)


def nearest(inst, candidates):
    x, y = center(inst)
    return min(candidates, key=lambda other: math.hypot(center(other)[0] - x, center(other)[1] - y))


# CLOCK AND SCAN
# A new flop takes the clock net of the nearest unchanged flop behind the same clock gate or port, and follows that
# flop in its scan chain with its scan enable net.
stitched = 0
for inst in sorted(new_cells, key=lambda item: item.getName()):
    if not is_flop(inst):
        continue
    clock = inst.findITerm('CLK')
    source = clock_source(clock.getNet()) if clock.getNet() is not None else None
    candidates = frozen_flops.get(source)
    if not candidates:
        sys.exit('eco place: no unchanged flop shares the clock of %s (%s)' % (inst.getName(), source))
    donor = nearest(inst, candidates)
    connect(clock, donor.findITerm('CLK').getNet())
    shift_in = inst.findITerm('SI')
    if shift_in is None:
        continue
    chained = [other for other in candidates if other.findITerm('SI') is not None]
    before = nearest(inst, chained) if chained else None
    if before is None:
        sys.exit('eco place: no scan flop shares the clock of %s' % inst.getName())
    links = chain_links(before.findITerm('QN').getNet())
    if not links:
        sys.exit('eco place: the chain stops at %s' % before.getName())
    output = inst.findITerm('QN').getNet()
    for link in links:
        connect(link, output)
    connect(shift_in, before.findITerm('QN').getNet())
    connect(inst.findITerm('SE'), before.findITerm('SE').getNet())
    stitched += 1
print('eco place: %d new flops stitched into the chains' % stitched)

tie_net = block.findNet('scan_tie_low')
if tie_net is not None:
    loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
    if loads:
        sys.exit('eco place: %d scan inputs are still tied low' % len(loads))
    ties = {iterm.getInst().getName() for iterm in tie_net.getITerms()}
    new_cells = [inst for inst in new_cells if inst.getName() not in ties]
    for name in ties:
        odb.dbInst_destroy(block.findInst(name))
    odb.dbNet_destroy(tie_net)
    touched.discard('scan_tie_low')

# LEGALISATION
# The new cells are legalised around the locked ones, and the locked cells stay locked in the database.
for inst in block.getInsts():
    if inst.getName() in placed and inst.getPlacementStatus() == 'PLACED':
        inst.setPlacementStatus('LOCKED')
design.evalTclString('detailed_placement')
design.evalTclString('check_placement -verbose')
moved = 0
for inst in new_cells:
    x, y = positions[inst.getName()]
    cx, cy = center(inst)
    moved = max(moved, abs(cx - x) + abs(cy - y))
print('eco place: largest legalisation move %.2f um' % (moved / block.getDbUnitsPerMicron()))

# WIRES
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and not net.isSpecial():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
print('eco place: %d more nets to route again' % len(touched))

# SELF CHECK
# Every register, clock gate and macro input and every output port of the placed database must read the values that
# the ECO's synthesized netlist gives it on one random run, and not only the sinks that the cone stage changed: the
# stitching above moves pins of nets that functional logic reads too. The netlist has no scan pins, and its scan
# outputs are tied low, so the scan outputs, which the chains now end at, are left out.
change = Change(block.getDb(), os.environ['PLATFORM_DIR'], os.environ['START_NETLIST'], os.environ['NETLIST'])
sinks = [sink for sink in change.new.sinks() if not (sink[0] == 'port' and sink[1].startswith('scan_out'))]
wrong = change.wrong_sinks(block, sinks)
with open(os.path.join(os.environ['REPORTS'], 'eco_place.rpt'), 'w') as handle:
    for name in wrong:
        handle.write('WRONG    %s\n' % name)
print('eco place: %d of %d sinks read other values than the ECO netlist gives' % (len(wrong), len(sinks)))
if wrong:
    sys.exit('eco place: %d sinks read other values than the ECO netlist gives, first %s' % (len(wrong), wrong[0]))
design.writeDb(os.environ['OUTPUT'])
