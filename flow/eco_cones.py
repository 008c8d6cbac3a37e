import collections
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (BOUNDARY, FAMILY, TRANSPARENT, Change, Cones, Simulation, chain_links, escaped, family, plain,
                         prove)

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
db = block.getDb()
reports = os.environ['REPORTS']
work = os.path.join(os.path.dirname(os.environ['OUTPUT']), 'cones')
os.makedirs(reports, exist_ok=True)
os.makedirs(work, exist_ok=True)

# NETLISTS
change = Change(db, os.environ['PLATFORM_DIR'], os.environ['START_NETLIST'], os.environ['NETLIST'])
old, new, functions = change.old, change.new, change.functions
pairs, old_labels, new_labels = change.pairs, change.old_labels, change.new_labels
print('eco cones: %d unnamed registers paired by function' % len(pairs))

old_cones, new_cones = Cones(old, old_labels), Cones(new, new_labels)
old_run = Simulation(old, functions, old_labels, 'eco')
new_run = change.new_run


def old_name(cell):
    return pairs.get(cell, cell)


database_name = change.database_name


# SINKS
# A sink is kept when its cone has the same structure in both netlists, or the same values and a proof.
changed = []
added = []
proofs = {}
for sink in new.sinks():
    cell, pin = sink
    if cell != 'port' and old_name(cell) not in old.cells:
        added.append(sink)
        continue
    old_sink = sink if cell == 'port' else (old_name(cell), pin)
    if cell != 'port' and pin not in old.inputs(old_sink[0]):
        changed.append(sink)
        continue
    old_net, new_net = old.sink_net(old_sink), new.sink_net(sink)
    if old_cones.digest(old_net) == new_cones.digest(new_net):
        continue
    if old_run.value(old_net) != new_run.value(new_net):
        changed.append(sink)
        continue
    proofs['sink %s/%s' % sink] = (old_net, new_net)
removed = sorted(name for name in old.cells
                 if old.is_boundary(name) and name not in set(pairs.values()) and name not in new.cells)

# REUSE
# Nets of the new cones that the old netlist already computes, by structure or by proved value, are taken from the
# database. Values that are constant over the run prove nothing and are left out. Each net gets at most four
# candidates, and the sinks still to prove are searched too, in case their proof fails.
old_by_digest = collections.defaultdict(list)
old_by_value = collections.defaultdict(list)
for net in old.driver:
    old_by_digest[old_cones.digest(net)].append(net)
    value = old_run.value(net)
    if value not in (0, old_run.mask):
        old_by_value[value].append(net)

cone_nets = set()
stack = [new.sink_net(sink) for sink in added + changed]
stack.extend(nets[1] for name, nets in proofs.items())
while stack:
    net = stack.pop()
    if net in cone_nets:
        continue
    cone_nets.add(net)
    if new_cones.digest(net) in old_by_digest:
        continue
    for old_net in old_by_value.get(new_run.value(net), [])[:4]:
        proofs['net %s %s' % (net, old_net)] = (old_net, net)
    stack.extend(new_cones.children(net))

proved = prove(old, new, functions, old_labels, new_labels, proofs, work) if proofs else set()
for name in proofs:
    if name.startswith('sink ') and name not in proved:
        cell, pin = name[5:].rsplit('/', 1)
        changed.append((cell, pin))
same_value = {}
for name in sorted(proved):
    if name.startswith('net '):
        _, net, old_net = name.split(' ')
        same_value.setdefault(net, old_net)
print('eco cones: %d sinks kept by proof, %d by structure' % (
    sum(1 for name in proved if name.startswith('sink ')),
    len(new.sinks()) - len(changed) - len(added) - sum(1 for name in proofs if name.startswith('sink '))))
print('eco cones: %d sinks changed, %d sinks of %d new cells, %d cells removed' % (
    len(changed), len(added), len({cell for cell, _ in added}), len(removed)))

# DATABASE NAMES
instances = {}
for inst in block.getInsts():
    instances[plain(inst.getName())] = inst
touched = set()
created = []
counter = collections.Counter()


def new_net():
    counter['nets'] += 1
    name = 'eco_net_%d' % counter['nets']
    while block.findNet(name) is not None:
        counter['nets'] += 1
        name = 'eco_net_%d' % counter['nets']
    return odb.dbNet_create(block, name)


def new_inst(master, name):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    if inst is None:
        sys.exit('eco cones: cannot create %s (%s)' % (name, master))
    created.append(inst)
    instances[plain(name)] = inst
    return inst


def connect(iterm, net):
    before = iterm.getNet()
    if before is not None and before.getId() == net.getId():
        return
    if before is not None:
        touched.add(before.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def is_port_buffer(inst, side):
    """An input buffer (side 'A') fed by a port, or an output buffer (side 'Y') that drives one."""
    if family(inst.getMaster().getName()) != 'BUF':
        return False
    iterm = inst.findITerm(side)
    net = iterm.getNet() if iterm else None
    return net is not None and len(net.getBTerms()) > 0


port_buffer_master = collections.Counter(
    inst.getMaster().getName() for inst in block.getInsts()
    if inst.getName().startswith('input') and is_port_buffer(inst, 'A')).most_common(1)
port_buffer_master = port_buffer_master[0][0] if port_buffer_master else 'BUFx2_ASAP7_75t_R'


def port_net(port):
    """The net behind a port's input buffer, which the flow puts on every read input. An input that was unread
    before gets its buffer here."""
    net = block.findBTerm(escaped(port)) or block.findBTerm(port)
    net = net.getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_port_buffer(iterm.getInst(), 'A'):
            return iterm.getInst().findITerm('Y').getNet()
    buffer = new_inst(port_buffer_master, 'eco_input_%s' % port.replace('[', '_').replace(']', ''))
    connect(buffer.findITerm('A'), net)
    output = new_net()
    connect(buffer.findITerm('Y'), output)
    return output


# NEW CELLS
# Registers, clock gates and macros of the new netlist keep their names. Unnamed ones get an eco_ prefix.
for name in sorted({cell for cell, _ in added}):
    master, pins = new.cells[name]
    inst = new_inst(master, escaped(database_name(name)))
    for pin in pins:
        if new.is_output(master, pin):
            connect(inst.findITerm(pin), new_net())


def boundary_net(cell, pin):
    inst = instances.get(database_name(cell))
    if inst is None:
        sys.exit('eco cones: %s is not in the database' % cell)
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        connect(iterm, new_net())
    return iterm.getNet()


def old_net_in_database(net, hops=8):
    """The database net that carries an old netlist's net, or None when its gate is gone."""
    driver = old.driver.get(net)
    if net.startswith("1'b") or driver is None:
        return None
    cell, pin = driver
    if cell == 'port':
        return port_net(pin)
    master = old.cells[cell][0]
    if family(master) in ('TIEHI', 'TIELO'):
        return None
    inst = instances.get(cell)
    if old.is_boundary(cell):
        return inst.findITerm(pin).getNet() if inst else None
    if inst is not None and family(inst.getMaster().getName()) == family(master):
        return inst.findITerm(pin).getNet()
    if family(master) in TRANSPARENT and hops:
        return old_net_in_database(next(iter(old.inputs(cell).values())), hops - 1)
    return None


# CONE COPY
resolved = {}
gates = {}


def constant(net):
    return net.startswith("1'b") or (new.driver.get(net) and new.driver[net][0] != 'port'
                                     and family(new.cells[new.driver[net][0]][0]) in ('TIEHI', 'TIELO'))


def constant_value(net):
    if net.startswith("1'b"):
        return net[3] == '1'
    return family(new.cells[new.driver[net][0]][0]) == 'TIEHI'


def tie(value):
    counter['ties'] += 1
    inst = new_inst('TIEHIx1_ASAP7_75t_R' if value else 'TIELOx1_ASAP7_75t_R', 'eco_tie_%d' % counter['ties'])
    net = new_net()
    connect(inst.findITerm('H' if value else 'L'), net)
    return net


def reuse(net):
    """A database net for a net of the new cones, or None when it must be built."""
    for old_net in old_by_digest.get(new_cones.digest(net), []):
        found = old_net_in_database(old_net)
        if found is not None:
            counter['reused by structure'] += 1
            return found
    if net in same_value:
        found = old_net_in_database(same_value[net])
        if found is not None:
            counter['reused by proof'] += 1
            return found
    return None


def resolve(net):
    """The database net for a net of the new netlist, copying the gates that the database lacks."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in resolved or constant(current):
            stack.pop()
            continue
        driver = new.driver.get(current)
        if driver is None:
            sys.exit('eco cones: %s has no driver in the new netlist' % current)
        cell, pin = driver
        if cell == 'port':
            resolved[current] = port_net(pin)
            stack.pop()
            continue
        if new.is_boundary(cell):
            resolved[current] = boundary_net(cell, pin)
            stack.pop()
            continue
        found = reuse(current)
        if found is not None:
            resolved[current] = found
            stack.pop()
            continue
        inputs = new.inputs(cell)
        pending = [source for source in inputs.values() if source not in resolved and not constant(source)]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        master = new.cells[cell][0]
        if family(master) in TRANSPARENT:
            source = next(iter(inputs.values()))
            resolved[current] = tie(constant_value(source)) if constant(source) else resolved[source]
            continue
        if cell not in gates:
            gates[cell] = new_inst(master, 'eco%s' % cell if cell.startswith('_') else 'eco_' + escaped(cell))
            counter['gates'] += 1
            for input_pin, source in inputs.items():
                connect(gates[cell].findITerm(input_pin),
                        tie(constant_value(source)) if constant(source) else resolved[source])
        iterm = gates[cell].findITerm(pin)
        if iterm.getNet() is None:
            connect(iterm, new_net())
        resolved[current] = iterm.getNet()
    return resolved[net]


def sink_iterm(sink):
    cell, pin = sink
    if cell == 'port':
        bterm = block.findBTerm(escaped(pin)) or block.findBTerm(pin)
        driver = [iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        if len(driver) != 1 or not is_port_buffer(driver[0].getInst(), 'Y'):
            sys.exit('eco cones: output %s has no port buffer' % pin)
        return driver[0].getInst().findITerm('A')
    return instances[database_name(cell)].findITerm(pin)


# CLOCK PINS
# A new register takes the clock net of the unchanged register that shares its clock in the new netlist and the
# longest part of its name. The placement stage moves it to the nearest such register's net.
def clock_donor(cell, pin):
    source = new.sink_net((cell, pin))
    best = None
    for other, other_pin in new.loads.get(source, []):
        if other == 'port' or other_pin != pin or other == cell or (other, other_pin) in added:
            continue
        if not new.is_boundary(other) or database_name(other) not in instances:
            continue
        common = len(os.path.commonprefix([cell, other]))
        if best is None or common > best[0]:
            best = (common, other)
    return instances[database_name(best[1])].findITerm(pin).getNet() if best else None


for sink in sorted(added + changed):
    cell, pin = sink
    net = new.sink_net(sink)
    target = clock_donor(cell, pin) if sink in added and pin in ('CLK', 'clk') else None
    if target is None:
        target = tie(constant_value(net)) if constant(net) else resolve(net)
    connect(sink_iterm(sink), target)

# REMOVED CELLS
# A removed scan flop leaves its chain joined around it: whatever its output fed in the chain takes its scan input.
for name in removed:
    inst = instances.get(name)
    if inst is None:
        continue
    shift_in = inst.findITerm('SI')
    if shift_in is not None and shift_in.getNet() is not None:
        for iterm in chain_links(inst.findITerm('QN').getNet()):
            connect(iterm, shift_in.getNet())
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ('POWER', 'GROUND'):
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)
    counter['cells removed'] += 1

# DEAD LOGIC
# Gates whose outputs no longer reach a load are removed, starting from the nets that lost one. Port buffers stay.
swept = 0
work_list = list(touched)
while work_list:
    net = block.findNet(work_list.pop())
    if net is None or net.isSpecial():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        odb.dbNet_destroy(net)
        continue
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if BOUNDARY.match(master) or not FAMILY.match(master) or is_port_buffer(inst, 'A'):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() is not None and (any(load.isInputSignal() for load in iterm.getNet().getITerms())
                                           or iterm.getNet().getBTerms()) for iterm in outputs):
        continue
    inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    dead_nets = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
    odb.dbInst_destroy(inst)
    for dead in dead_nets:
        odb.dbNet_destroy(dead)
    swept += 1
    work_list.extend(inputs)
    touched.update(inputs)

# WIRES
# Every net whose pins changed loses its wires and guides, so that the route stage routes it again.
unrouted = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    unrouted += 1

# SELF CHECK
# Every changed or new sink of the database must read the values that the new netlist gives it, on the same run.
wrong = change.wrong_sinks(block, added + changed)

with open(os.path.join(reports, 'eco_cones.rpt'), 'w') as handle:
    for title, items in (('changed', changed), ('added', added)):
        for cell, pin in sorted(items):
            handle.write('%-8s %s/%s\n' % (title, cell, pin))
    for name in removed:
        handle.write('removed  %s\n' % name)
    for name in wrong:
        handle.write('WRONG    %s\n' % name)

print('eco cones: %d gates copied, %d nets reused by structure, %d by proof, %d ties, %d gates swept' % (
    counter['gates'], counter['reused by structure'], counter['reused by proof'], counter['ties'], swept))
print('eco cones: %d cells added, %d nets to route again' % (len(created), unrouted))
if wrong:
    sys.exit('eco cones: %d sinks read other values than the new netlist gives, first %s' % (len(wrong), wrong[0]))
design.writeDb(os.environ['OUTPUT'])
