import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings

settings = read_settings(os.environ['SETTINGS'])
level = os.environ['LEVEL']
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
grid_x, grid_y = (round(float(step) * dbu) for step in settings['macro_grid'])
halo = round(float(settings['macro_halo']) * dbu)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def find_macros(master, pattern='*'):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and fnmatch.fnmatchcase(inst.getName().replace('\\', ''), pattern)]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def expect(macros, count, what):
    if len(macros) != count:
        sys.exit('macro placement: expected %d %s, found %d' % (count, what, len(macros)))
    return macros


def size(inst):
    master = inst.getMaster()
    return master.getWidth(), master.getHeight()


def snap_down(value, step, origin=0):
    return origin + (value - origin) // step * step


def snap_up(value, step, origin=0):
    return origin - (origin - value) // step * step


def place(inst, x, y, orient):
    width, height = size(inst)
    x = snap_up(x, grid_x)
    if x + width > core.xMax():
        x -= grid_x
    y = snap_down(y, grid_y)
    if y < core.yMin():
        y += grid_y
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus('FIRM')
    box = inst.getBBox()
    # The keep-out is a placement blockage, because the global placer stalls on instance halos.
    odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
    print('macro placement: %-48s %-4s at (%.3f, %.3f)' % (inst.getName(), orient, box.xMin() / dbu, box.yMin() / dbu))
    return box.xMax()


def group_by_prefix(macros, groups):
    """Split macros into the given number of equal groups by the shortest common hierarchy prefix."""
    paths = [inst.getName().replace('\\', '').split('.') for inst in macros]
    for depth in range(1, max(len(path) for path in paths)):
        keys = {}
        for inst, path in zip(macros, paths):
            keys.setdefault('.'.join(path[:depth]), []).append(inst)
        if len(keys) == groups and len({len(members) for members in keys.values()}) == 1:
            return [keys[key] for key in sorted(keys, key=natural_key)]
    sys.exit('macro placement: cannot split %d macros into %d equal groups' % (len(macros), groups))


# LANE
# Macros run along the north edge. From the west: the first-level tables stacked (MY), the
# decoder channel, the second-level table (R0), then the eight history banks in facing pairs.
def place_lane():
    small = find_macros('fakeram_256x64')
    expect(small, 3, 'fakeram_256x64')
    first = [inst for inst in small if 'first' in inst.getName()]
    if len(first) != 2:
        parents = {}
        for inst in small:
            parents.setdefault(inst.getName().rpartition('.')[0].rpartition('.')[0], []).append(inst)
        first = next((members for members in parents.values() if len(members) == 2), [])
    expect(first, 2, 'first-level table macros')
    second = [inst for inst in small if inst not in first][0]
    banks = expect(find_macros('fakeram_256x128'), 8, 'history banks')

    width, height = size(banks[0])
    channel = (core.dx() - 10 * width) // 5
    top = core.yMax()

    # The lower table keeps two keep-outs below the upper one: stacked flush, the wire to the upper table's lowest
    # output pin broke M4 spacing to the lower one's obstruction (route-c).
    place(first[0], core.xMin(), top - size(first[0])[1], 'MY')
    place(first[1], core.xMin(), snap_down(top - size(first[0])[1] - 2 * halo - size(first[1])[1], grid_y), 'MY')
    x = place(second, first[0].getBBox().xMax() + channel, top - size(second)[1], 'R0')
    for pair in range(4):
        x = place(banks[2 * pair], x, top - height, 'MY')
        east = core.xMax() - width if pair == 3 else x + channel
        x = place(banks[2 * pair + 1], east, top - height, 'R0')


# SCAN PARTITION
# Automata 0 and 1 take the north half and 2 and 3 the south half. Each automaton's two
# transition macros face its state-loop channel from both sides, flush with the outer edge,
# and its three class maps sit at the partition edge next to them.
def place_scan():
    macros = find_macros('fakeram_256x128') + find_macros('fakeram7_64x28')
    expect(macros, 20, 'scan partition macros')
    automata = group_by_prefix(macros, 4)
    width, height = size(find_macros('fakeram_256x128')[0])
    channel = (core.dx() - 4 * width) // 2
    columns = [core.xMin(), snap_up(core.xMin() + width + channel, grid_x)]
    columns.append(snap_up(columns[1] + width, grid_x))
    columns.append(snap_down(core.xMax() - width, grid_x))
    for index, members in enumerate(automata):
        transition = sorted([m for m in members if m.getMaster().getName() == 'fakeram_256x128'], key=lambda m: natural_key(m.getName()))
        maps = sorted([m for m in members if m.getMaster().getName() == 'fakeram7_64x28'], key=lambda m: natural_key(m.getName()))
        expect(transition, 2, 'transition macros in automaton %d' % index)
        expect(maps, 3, 'class maps in automaton %d' % index)
        north = index < 2
        west = index % 2 == 0
        y = snap_down(core.yMax() - height, grid_y) if north else snap_up(core.yMin(), grid_y)
        first, second = (columns[0], columns[1]) if west else (columns[2], columns[3])
        place(transition[0], first, y, 'MY')
        place(transition[1], second, y, 'R0')

        # The maps' lowest output pin lies 48 nm above their bottom edge, so stacked flush its wire breaks M4
        # spacing to the map below. They keep two keep-outs apart, as from the transition macro.
        map_width, map_height = size(maps[0])
        map_pitch = map_height + 2 * halo
        map_x = core.xMin() if west else snap_down(core.xMax() - map_width, grid_x)
        orient = 'MY' if west else 'R0'
        for step, inst in enumerate(maps):
            if north:
                map_y = y - 2 * halo - map_height - step * map_pitch
            else:
                map_y = y + height + 2 * halo + step * map_pitch
            place(inst, map_x, snap_down(map_y, grid_y), orient)


# TOP
# Lanes form a 2 x 2 array on the west, north row R0 and south row MX so that every lane's
# port edge faces the central channel. The scan partition is a full-height column on the east.
def place_top():
    lanes = expect(find_macros('dse_lane'), 4, 'lanes')
    scan = expect(find_macros('dse_scan'), 1, 'scan partition')[0]
    channel = round(float(settings['partition_channel']) * dbu)
    lane_width, lane_height = size(lanes[0])
    west = die.xMin() + channel
    east = west + lane_width + channel
    south = die.yMin() + channel
    north = south + lane_height + channel
    place(lanes[0], west, north, 'R0')
    place(lanes[1], east, north, 'R0')
    place(lanes[2], west, south, 'MX')
    place(lanes[3], east, south, 'MX')
    place(scan, east + lane_width + channel, south, 'R0')


{'dse_lane': place_lane, 'dse_scan': place_scan, 'dse_top': place_top}[level]()

design.writeDb(os.environ['OUTPUT'])
