"""Top pin placement, second step: the west lanes' scan ports move to the mouth of the channel between the lanes.

flow/pins.py places every scan port at the mouth of the channel between the east lanes and the scan column. The
lanes' scan pins face the central channel about 60 um from their east edge, so from the west lanes (u_lane0 north,
u_lane2 south) a chain end ran east along the central channel, down a channel and along the south edge: in run top-f
u_lane0/scan_out[3] reached scan_out[3] through about 600 um of wire and missed its functional output budget by
73.3 ps at SS (u_lane2's scan_out[13] by 30.4 ps). From the mouth of the channel between the west and east lanes the
wire is about 230 um, down that channel.

The ports keep their layer and shape and take free tracks of their edge, spread over the channel's width less a
margin at each side. Which ports move follows from the netlist: the chain ports (scan_in and scan_out) whose net
reaches a chain pin of a lane in the west column; scan_en stays. Run on the pins stage's database in place (INPUT and OUTPUT).
"""
import bisect
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
margin = int(1.0 * dbu)  # um kept free at each side of the channel's mouth


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


# THE WEST LANE COLUMN AND ITS CHANNEL
lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == 'dse_lane']
if not lanes:
    sys.exit('top pins: no dse_lane instance')
west_edge = min(inst.getBBox().xMin() for inst in lanes)
west = [inst for inst in lanes if inst.getBBox().xMin() == west_edge]
channel_low = max(inst.getBBox().xMax() for inst in west)
east_of = [inst.getBBox().xMin() for inst in block.getInsts()
           if inst.getMaster().isBlock() and inst.getBBox().xMin() >= channel_low]
if not east_of:
    sys.exit('top pins: no partition east of the west lane column')
channel_high = min(east_of)
if channel_high - channel_low <= 2 * margin:
    sys.exit('top pins: channel east of the west lanes is %.3f um wide' % ((channel_high - channel_low) / dbu))

# THE PORTS TO MOVE
moving = []
for bterm in block.getBTerms():
    if not re.match(r'^scan_(in|out)\[\d+\]$', bterm.getName()) or bterm.getNet() is None:
        continue
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst() in west and re.match(r'^scan_(in|out)\[', iterm.getMTerm().getName()):
            moving.append(bterm)
            break
if not moving:
    sys.exit('top pins: no scan port reaches a west lane')
moving.sort(key=lambda bterm: natural(bterm.getName()))

boxes = {}
for bterm in moving:
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(shapes) != 1 or shapes[0].yMin() != die.yMin():
        sys.exit('top pins: %s is not one shape on the south edge' % bterm.getName())
    boxes[bterm.getName()] = shapes[0]
layer = boxes[moving[0].getName()].getTechLayer()

# FREE TRACKS ON THE SOUTH EDGE
grid = block.findTrackGrid(layer)
positions = sorted(p for p in grid.getGridX() if channel_low + margin <= p <= channel_high - margin)
moved_names = set(boxes)
used = set()
for bterm in block.getBTerms():
    if bterm.getName() in moved_names:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() == layer and box.yMin() == die.yMin():
                used.add((box.xMin() + box.xMax()) // 2)


def free_track(target):
    index = bisect.bisect_left(positions, target)
    for step in range(len(positions)):
        for candidate in (index + step, index - step - 1):
            if 0 <= candidate < len(positions) and positions[candidate] not in used:
                used.add(positions[candidate])
                return positions[candidate]
    sys.exit('top pins: no free track in the channel between %.3f and %.3f um' % (channel_low / dbu, channel_high / dbu))


first = channel_low + margin
last = channel_high - margin
for number, bterm in enumerate(moving):
    target = round(first + number * (last - first) / max(1, len(moving) - 1))
    position = free_track(target)
    box = boxes[bterm.getName()]
    half = (box.xMax() - box.xMin()) // 2
    low, high = box.yMin(), box.yMax()
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, position - half, low, position + half, high)
    bpin.setPlacementStatus('FIRM')
print('top pins: %d scan ports of %s to the south edge between %.3f and %.3f um (%s)' % (
    len(moving), ' '.join(sorted(inst.getName() for inst in west)), first / dbu, last / dbu, layer.getName()))
design.writeDb(os.environ['OUTPUT'])
