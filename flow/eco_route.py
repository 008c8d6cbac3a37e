import os
import sys
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
tcl = design.evalTclString
reports = os.environ['REPORTS']
stage = os.environ['STAGE']
tcl('source $::env(SETTINGS)')
tcl('set_thread_count $::env(THREADS)')
tcl('set corners SS')
tcl('source $::env(FLOW_DIR)/liberty.tcl')
tcl('set ::clock_tree_built 1')
tcl('read_sdc $::env(SDC)')
tcl('set_routing_layers -signal $signal_layers -clock $clock_layers')

# NETS TO ROUTE
# Signal nets without wires are the ones that the earlier stages changed. Each routed net is held as a special net
# for the length of a route, with its wires copied as special wires: both routers then treat it as a fixed
# obstruction and route only the changed nets. The router's patches are copied too. The detailed router removes a
# special net's wires when it writes its routes back, so each held net's wire is detached for the route and attached
# again after it. The held nets' guides from the frozen global route are dropped, since the detailed router reads
# them for special nets too.
# The router does not report every conflict with a held wire: it can put a pin's via on a held wire over a new cell,
# and leave corner and end-of-line spacing to held wires short, with no marker. Sign-off's routing check finds them.
def signal_nets():
    return [net for net in block.getNets() if not net.isSpecial() and net.getSigType() not in ('POWER', 'GROUND')]


def patches(path):
    """The router's patch rectangles of every net, read from a DEF of the block, since the wire path iterator leaves
    them out and the wire decoder's rectangle cannot be read from Python."""
    found = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == '-':
            name = words[1]
        if 'RECT' not in words:
            continue
        at = words.index('RECT')
        start = max(index for index in range(at) if words[index] in ('NEW', 'ROUTED', 'FIXED', 'COVER'))
        layer = words[start + 1]
        x, y = int(words[at - 3]), int(words[at - 2])
        dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
        found.setdefault(name, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return found


def hold(nets):
    wires = {}
    shapes = 0
    scratch = os.path.splitext(os.environ['OUTPUT'])[0] + '_held.def'
    odb.write_def(block, scratch)
    rectangles = patches(scratch)
    os.remove(scratch)
    layers = block.getDb().getTech()
    for net in nets:
        wire = net.getWire()
        swire = odb.dbSWire_create(net, 'ROUTED')
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    odb.dbSBox_create(swire, via if via is not None else shape.getVia(), x, y, 'NONE')
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), 'NONE')
                shapes += 1
        for layer, x1, y1, x2, y2 in rectangles.get(net.getName(), []):
            if layers.findLayer(layer) is None:
                sys.exit('eco route: patch of %s on unknown layer %s' % (net.getName(), layer))
            odb.dbSBox_create(swire, layers.findLayer(layer), x1, y1, x2, y2, 'NONE')
            shapes += 1
        wire.detach()
        wires[net.getName()] = wire
        net.clearGuides()
        net.setSpecial()
    return wires, shapes


def release(wires):
    for name, wire in wires.items():
        net = block.findNet(name)
        net.destroySWires()
        net.clearSpecial()
        if net.getWire() is not None:
            sys.exit('eco route: held net %s was routed' % name)
        wire.attach(net)


def clear_access_points():
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getPrefAccessPoints():
                iterm.clearPrefAccessPoints()


def violations(path):
    """Markers of a router report, each with the nets that it names."""
    found = []
    for line in open(path):
        if line.startswith('violation type:'):
            found.append([line.split(':', 1)[1].strip(), set()])
        elif line.strip().startswith('srcs:') and found:
            found[-1][1].update(item[4:] for item in line.split()[1:] if item.startswith('net:'))
    return found


def unrouted_nets():
    return [net for net in signal_nets() if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]



# ROUNDS
# The level's router passes are shared over four rounds. A marker left after a round is often a held wire in the
# way of a changed net, so the nets that a marker names lose their wires and are routed again in the next round.
# The held wires take their tracks out of the global router's capacity, so the level's own adjustments are not added
# on top of them. The pins' access points are cleared before each round and found again: kept, they make the
# detailed router stop with a segmentation fault when it writes them back with held nets in the block
# (updateDbAccessPoints). A stage that finds a tenth of the nets without wires stops, since it routes changes only.
rounds = 4
passes = max(1, int(tcl('set route_iterations')) // rounds)
drc = os.path.join(reports, 'eco_%s_drc.rpt' % stage)
open(drc, 'w').close()
markers = []
for round_number in range(1, rounds + 1):
    to_route = unrouted_nets()
    if not to_route:
        break
    held = [net for net in signal_nets() if net.getWire() is not None]
    if len(to_route) * 10 > len(held) + len(to_route):
        sys.exit('eco route %s: %d nets without wires, more than a tenth' % (stage, len(to_route)))
    clear_access_points()
    started = time.time()
    wires, shapes = hold(held)
    print('eco route %s: round %d, %d nets to route, %d held with %d shapes' % (
        stage, round_number, len(to_route), len(held), shapes))
    tcl('pin_access')
    tcl('global_route -allow_congestion -congestion_iterations $congestion_iterations '
        '-congestion_report_file %s/eco_%s_congestion.rpt' % (reports, stage))
    tcl('detailed_route -output_drc %s -droute_end_iter %d -verbose 1' % (drc, passes))
    release(wires)
    markers = violations(drc)
    print('eco route %s: round %d, %d markers in %.0f s' % (stage, round_number, len(markers), time.time() - started))
    if not markers or round_number == rounds:
        break
    again = set()
    for _, names in markers:
        for name in names:
            net = block.findNet(name)
            if net is not None and not net.isSpecial() and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                again.add(name)
    if not again:
        break

unrouted = unrouted_nets()
if unrouted:
    sys.exit('eco route %s: %d nets still without wires, first %s' % (stage, len(unrouted), unrouted[0].getName()))
print('eco route %s: drc violations %d' % (stage, len(markers)))
for kind, names in markers:
    print('eco route %s: marker %s, %s' % (stage, kind, ' '.join(sorted(names)) or 'no net'))
tcl('check_antennas -report_file %s/eco_%s_antennas.rpt' % (reports, stage))
design.writeDb(os.environ['OUTPUT'])

# EXTRACTED PARASITICS
# Extraction drops the router's patches, so it comes after the database is written.
if os.environ.get('SPEF'):
    tcl('extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules')
    tcl('write_spef $::env(SPEF)')
