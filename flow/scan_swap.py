import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import TWIN, is_scan_flop, is_sequential, left_out_reason
from settings import read_settings

settings = read_settings(os.environ['SETTINGS'])
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
db = block.getDb()

# SCAN NETS
scan_enable = block.findNet('scan_en')
if scan_enable is None:
    sys.exit('scan swap: the level has no scan_en net')
tie_master = db.findMaster('TIELOx1_ASAP7_75t_R')
tie = block.findInst('scan_tie_low')
if tie is None:
    tie = odb.dbInst_create(block, tie_master, 'scan_tie_low')
tie_net = block.findNet('scan_tie_low')
if tie_net is None:
    tie_net = odb.dbNet_create(block, 'scan_tie_low')
tie.findITerm('L').connect(tie_net)

# SWAP
swapped = 0
left_out = []
errors = []
for inst in list(block.getInsts()):
    if not is_sequential(inst) or is_scan_flop(inst):
        continue
    master = inst.getMaster().getName()
    name = inst.getName()
    reason = left_out_reason(inst, settings['scan_exclude'])
    if reason:
        left_out.append((name, reason))
        continue
    match = TWIN.match(master)
    if not match:
        errors.append('%s (%s) has no scan twin' % (name, master))
        continue
    edge, drive, vt = match.groups()
    twin = db.findMaster('SDF%sx%s_ASAP7_75t_%s' % (edge, drive, vt))
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    new = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        new.findITerm(pin).connect(net)
    new.findITerm('SE').connect(scan_enable)
    new.findITerm('SI').connect(tie_net)
    swapped += 1

for name, reason in left_out:
    print('scan swap: left out %s (%s)' % (name, reason))
print('scan swap: %d flops swapped, %d left out' % (swapped, len(left_out)))
if errors:
    for line in errors:
        print('scan swap: error: ' + line)
    sys.exit(1)

design.writeDb(os.environ['OUTPUT'])
