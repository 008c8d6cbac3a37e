import bisect
import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings

settings = read_settings(os.environ['SETTINGS'])
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = block.getDb().getTech()
channels = int(settings['pin_channels'])


def base_and_bit(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# PORT GROUPS
widths = {}
for bterm in block.getBTerms():
    base, bit = base_and_bit(bterm.getName())
    widths[base] = max(widths.get(base, 0), bit + 1)

groups = [[] for _ in settings['pin_groups']]
for bterm in block.getBTerms():
    if bterm.getSigType() in ('POWER', 'GROUND'):
        continue
    for index, (pattern, edge, start, end) in enumerate(settings['pin_groups']):
        if fnmatch.fnmatchcase(base_and_bit(bterm.getName())[0], pattern):
            groups[index].append(bterm)
            break
    else:
        sys.exit('pin placement: %s matches no pin group' % bterm.getName())


def order(bterm):
    base, bit = base_and_bit(bterm.getName())
    width = widths[base]
    channel = bit // (width // channels) if channels > 1 and width >= channels and width % channels == 0 else 0
    return (channel, base, bit)


# TRACKS
def tracks(edge):
    name = settings['pin_layer_vertical'] if edge in ('south', 'north') else settings['pin_layer_horizontal']
    layer = layers.findLayer(name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX() if edge in ('south', 'north') else grid.getGridY()
    low, high = (die.xMin(), die.xMax()) if edge in ('south', 'north') else (die.yMin(), die.yMax())
    return layer, [p for p in positions if low + layer.getWidth() <= p <= high - layer.getWidth()]


used = {edge: set() for edge in ('south', 'north', 'west', 'east')}


def free_track(positions, edge, target):
    index = bisect.bisect_left(positions, target)
    for step in range(len(positions)):
        for candidate in (index + step, index - step - 1):
            if 0 <= candidate < len(positions) and positions[candidate] not in used[edge]:
                used[edge].add(positions[candidate])
                return positions[candidate]
    sys.exit('pin placement: no free track on the %s edge' % edge)


def place_pin(bterm, layer, edge, position):
    half = layer.getWidth() // 2
    depth = max(4 * layer.getWidth(), math.ceil(layer.getArea() * dbu * dbu / layer.getWidth()))
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if edge == 'south':
        odb.dbBox_create(bpin, layer, position - half, die.yMin(), position + half, die.yMin() + depth)
    elif edge == 'north':
        odb.dbBox_create(bpin, layer, position - half, die.yMax() - depth, position + half, die.yMax())
    elif edge == 'west':
        odb.dbBox_create(bpin, layer, die.xMin(), position - half, die.xMin() + depth, position + half)
    else:
        odb.dbBox_create(bpin, layer, die.xMax() - depth, position - half, die.xMax(), position + half)
    bpin.setPlacementStatus('FIRM')


# PLACEMENT
# Positions run from the west end of a horizontal edge and from the north end of a vertical one.
for (pattern, edge, start, end), members in zip(settings['pin_groups'], groups):
    if not members:
        continue
    layer, positions = tracks(edge)
    if edge in ('south', 'north'):
        first = die.xMin() + float(start) * die.dx()
        last = die.xMin() + float(end) * die.dx()
    else:
        first = die.yMax() - float(start) * die.dy()
        last = die.yMax() - float(end) * die.dy()
    members.sort(key=order)
    for number, bterm in enumerate(members):
        fraction = number / (len(members) - 1) if len(members) > 1 else 0.0
        target = round(first + fraction * (last - first))
        place_pin(bterm, layer, edge, free_track(positions, edge, target))
    print('pin placement: %-8s %3d pins on the %s edge (%s)' % (pattern, len(members), edge, layer.getName()))

design.writeDb(os.environ['OUTPUT'])
