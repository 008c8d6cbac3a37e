import fnmatch
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, 'flow'))
from netlist import is_scan_flop, is_sequential, left_out_reason
from settings import read_settings

level = os.environ['LEVEL']
settings = read_settings(os.environ['SETTINGS'])
limits = tomllib.load(open(os.path.join(root, 'signoff', level + '.limits.toml'), 'rb'))
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
layers = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    print('%s %s' % ('pass' if condition else 'FAIL', message))
    if not condition:
        failures.append(message)


sources = {}


def source_net(net, hops=64):
    """The net behind a chain of buffers that repair added."""
    name = net.getName()
    if name not in sources:
        sources[name] = trace_buffers(net, hops)
    return sources[name]


def trace_buffers(net, hops):
    for _ in range(hops):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith('BUF'):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return net


def layer_number(name):
    return int(re.match(r'^M(\d+)$', name).group(1))


# UTILIZATION
# Standard cells with taps, and macros, over the core, as OpenROAD reports it.
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts())
utilization = 100.0 * cell_area / core.area()
target = float(settings['utilization_target'])
tolerance = float(settings['utilization_tolerance'])
if target:
    check(abs(utilization - target) <= tolerance,
          'utilization %.1f%% within %.0f +- %.0f points' % (utilization, target, tolerance))
else:
    print('note utilization %.1f%% (no target at this level)' % utilization)

# MACROS AND KEEP-OUTS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = round(float(settings['macro_halo']) * dbu)
rows = [row.getBBox() for row in block.getRows()]
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
wrong_orientation = []
missing_keep_out = []
rows_in_keep_out = []
for inst in macros:
    name = inst.getName()
    if inst.getOrient() not in settings['macro_orientations']:
        wrong_orientation.append('%s %s' % (name, inst.getOrient()))
    box = inst.getBBox()
    x0, y0 = max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo)
    x1, y1 = min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo)
    if not any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages):
        missing_keep_out.append(name)
    if any(row.xMin() < x1 and x0 < row.xMax() and row.yMin() < y1 and y0 < row.yMax() for row in rows):
        rows_in_keep_out.append(name)
check(not wrong_orientation, 'macros are %s (%d of %d not: %s)' % (
    ' or '.join(settings['macro_orientations']), len(wrong_orientation), len(macros), ', '.join(wrong_orientation[:4])))
check(not missing_keep_out, 'every macro has a keep-out of at least %s um (%d without)' % (
    settings['macro_halo'], len(missing_keep_out)))
check(not rows_in_keep_out, 'no placement row enters a keep-out (%d macros with one)' % len(rows_in_keep_out))

if level == 'dse_top':
    middle = (die.yMin() + die.yMax()) // 2
    for inst in macros:
        if inst.getMaster().getName() == 'dse_lane':
            expected = 'R0' if inst.getBBox().yMin() > middle else 'MX'
            check(inst.getOrient() == expected, '%s in the %s row is %s' % (
                inst.getName(), 'north' if expected == 'R0' else 'south', expected))

# PIN SIDES
edges = {'west': lambda box: box.xMin() == die.xMin(), 'east': lambda box: box.xMax() == die.xMax(),
         'south': lambda box: box.yMin() == die.yMin(), 'north': lambda box: box.yMax() == die.yMax()}
wrong_side = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ('POWER', 'GROUND'):
        continue
    base = re.sub(r'\[\d+\]$', '', bterm.getName())
    edge = next((group[1] for group in settings['pin_groups'] if fnmatch.fnmatchcase(base, group[0])), None)
    layer = settings['pin_layer_vertical'] if edge in ('south', 'north') else settings['pin_layer_horizontal']
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes or edge is None or not all(edges[edge](box) and box.getTechLayer().getName() == layer for box in boxes):
        wrong_side.append(bterm.getName())
check(not wrong_side, 'every signal pin lies on its edge and layer (%d wrong: %s)' % (
    len(wrong_side), ' '.join(wrong_side[:5])))

# SCAN
plain = []
left_out = 0
scan_flops = 0
unconnected = 0
for inst in block.getInsts():
    if not is_sequential(inst):
        continue
    if is_scan_flop(inst):
        scan_flops += 1
        enable = inst.findITerm('SE').getNet()
        scan_input = inst.findITerm('SI').getNet()
        if enable is None or source_net(enable).getName() != 'scan_en' or scan_input is None:
            unconnected += 1
    elif left_out_reason(inst, settings['scan_exclude']):
        left_out += 1
    else:
        plain.append(inst.getName())
check(not plain, 'no plain functional flop is left (%d: %s)' % (len(plain), ' '.join(plain[:5])))
check(unconnected == 0, 'every scan flop has SE on scan_en and SI connected (%d not)' % unconnected)



def chain_loads(net, depth=0):
    """Scan inputs of flops and partitions, and scan output ports, that a net reaches through buffers."""
    loads = [bterm for bterm in net.getBTerms() if re.match(r'^scan_out(\[\d+\])?$', bterm.getName())]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if inst.getMaster().isBlock():
            loads.append(iterm)
        elif is_scan_flop(inst) and iterm.getMTerm().getName() == 'SI':
            loads.append(inst)
        elif inst.getMaster().getName().startswith(('BUF', 'HB')) and depth < 64:
            after = next((other.getNet() for other in inst.getITerms() if other.isOutputSignal()), None)
            if after is not None:
                loads += chain_loads(after, depth + 1)
    return loads


# Chains of the level's own flops; a scan input that feeds a partition belongs to that partition's run.
own_chains = 0
chained = 0
broken = []
for bterm in block.getBTerms():
    if not re.match(r'^scan_in(\[\d+\])?$', bterm.getName()) or bterm.getNet() is None:
        continue
    net = bterm.getNet()
    if any(isinstance(load, odb.dbITerm) for load in chain_loads(net)):
        continue
    own_chains += 1
    length = 0
    while True:
        loads = chain_loads(net)
        if len(loads) != 1 or isinstance(loads[0], odb.dbITerm):
            broken.append('%s after %d flops (%d next stages)' % (bterm.getName(), length, len(loads)))
            break
        if isinstance(loads[0], odb.dbBTerm):
            break
        length += 1
        if length > scan_flops:
            broken.append('%s loops' % bterm.getName())
            break
        net = loads[0].findITerm('QN').getNet()
        if net is None:
            broken.append('%s ends on an open QN after %d flops' % (bterm.getName(), length))
            break
    chained += length
check(not broken and chained == scan_flops, '%d chains run from scan_in to scan_out through %d of %d scan flops%s' % (
    own_chains, chained, scan_flops, (' (broken: %s)' % '; '.join(broken[:3])) if broken else ''))

chains = int(settings['scan_chains'])
scan_inputs = len([b for b in block.getBTerms() if re.match(r'^scan_in(\[\d+\])?$', b.getName())])
expected_inputs = chains
if level == 'dse_top':
    for inst in macros:
        partition = read_settings(os.path.join(root, 'flow', 'levels', inst.getMaster().getName() + '.tcl'))
        expected_inputs += int(partition['scan_chains'])
check(scan_inputs == expected_inputs, '%d scan inputs for %d chains of the level and its partitions' % (
    scan_inputs, expected_inputs))
print('note %d scan flops, %d flops left out, %.0f flops per chain' % (
    scan_flops, left_out, scan_flops / chains if chains else 0))

# THRESHOLD VOLTAGES
# Taps are physical only and stay out of the count.
cells = [inst for inst in block.getInsts() if re.search(r'_ASAP7_75t_(R|L|SL)$', inst.getMaster().getName())
         and not inst.getMaster().getName().startswith('TAPCELL')]
slvt = len([inst for inst in cells if inst.getMaster().getName().endswith('_SL')])
check(cells and 100.0 * slvt / len(cells) <= 32.0, 'SLVT cells %.1f%% of %d, at most 32%%' % (
    100.0 * slvt / max(1, len(cells)), len(cells)))

# ROUTING LAYERS
top_layer = limits['routing']['top_layer']
signal_top = settings['signal_layers'].split('-')[1]
clock_top = settings['clock_layers'].split('-')[1]
check(signal_top == top_layer and layer_number(clock_top) <= layer_number(top_layer),
      'signal layers %s and clock layers %s end at %s' % (settings['signal_layers'], settings['clock_layers'], top_layer))
placed_top = layers.findRoutingLayer(block.getMaxRoutingLayer())
check(placed_top is not None and placed_top.getName() == top_layer,
      'the placed database routes up to %s' % (placed_top.getName() if placed_top else 'no layer'))
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ('POWER', 'GROUND')
              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check(all(layer_number(name) <= layer_number(top_layer) for name in pin_layers),
      'signal pins use %s, none above %s' % (' '.join(sorted(pin_layers)), top_layer))
supply_top = limits['routing']['top_supply_layer']
check(layer_number(settings['power_pin_layer']) <= layer_number(supply_top),
      'supply pins on %s, not above %s' % (settings['power_pin_layer'], supply_top))

print('%s: %d passed, %d failed' % (level, checks[0] - len(failures), len(failures)))
sys.exit(1 if failures else 0)
