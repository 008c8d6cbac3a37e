import hashlib
import json
import os
import re
import subprocess
import sys

import odb

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, 'flow'))
from settings import read_settings

build = os.environ.get('BUILD', 'build')
top = os.environ.get('TOP', 'dse_top')
top_settings = read_settings(os.path.join(root, 'flow', 'levels', top + '.tcl'))
partitions = top_settings['partitions']
levels = partitions + [top]
database_paths = {level: os.path.join(build, level, 'repair.odb') for level in partitions}
database_paths[top] = os.environ.get('TOP_DATABASE', os.path.join(build, top, 'repair.odb'))
report_paths = {level: os.path.join(build, level, 'signoff', 'report.json') for level in levels}
for item in os.environ.get('REPORTS', '').split():
    level, path = item.split('=', 1)
    report_paths[level] = path

# LIMITS
# Channels, the SLVT share and the summed drop are targets of the requirements. The specification sets no bound on a
# level's clock skew or insertion delay, so these are reported as figures and fail only when they can't be read.
channel_limit_um = 12.0
slvt_limit_pct = 32.0
ir_sum_limit_pct = 3.0

failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    print('%s %s' % ('pass' if condition else 'FAIL', message))
    if not condition:
        failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b''):
            digest.update(chunk)
    return digest.hexdigest()


def load_report(level):
    """A level's sign-off report, or the reason it can't be used."""
    path = report_paths[level]
    if not os.path.isfile(path):
        return None, 'no report at %s' % path
    try:
        report = json.load(open(path))
    except ValueError as error:
        return None, 'unreadable report %s (%s)' % (path, error)
    if report.get('top') != level:
        return None, 'report %s is of %s' % (path, report.get('top'))
    layouts = {name: digest for name, digest in report.get('inputs', {}).items() if name.endswith(('.odb', '.gds'))}
    if not layouts:
        return None, 'report %s names no database or GDS' % path
    # A report of an older layout describes another block.
    for name, digest in layouts.items():
        current = os.path.join(root, name)
        if not os.path.isfile(current) or sha256(current) != digest:
            return None, 'report %s is of another %s' % (path, name)
    return report, ''


def load_database(level):
    """A level's block, or the reason it can't be used."""
    path = database_paths[level]
    if not os.path.isfile(path):
        return None, 'no database at %s' % path
    # OpenDB ends the whole session on a damaged file, so a session of its own reads it first.
    trial = subprocess.run(['openroad', '-python', '-no_splash', '-threads', '1', '-exit', '/dev/stdin'],
                           input='import odb, os\nodb.read_db(odb.dbDatabase.create(), os.environ["DATABASE"])\n',
                           env=dict(os.environ, DATABASE=path), capture_output=True, text=True)
    if trial.returncode != 0:
        error = re.search(r'what\(\): +(.*)', trial.stderr)
        return None, 'unreadable database %s (%s)' % (path, error.group(1) if error else 'exit %d' % trial.returncode)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        return None, 'no block in %s' % path
    return db.getChip().getBlock(), ''


def figure(report, check_name, name):
    value = report.get('checks', {}).get(check_name, {}).get('figures', {}).get(name, {}).get('value')
    return value if isinstance(value, (int, float)) else None


reports = {level: load_report(level) for level in levels}
blocks = {level: load_database(level) for level in levels}

# UTILIZATION
# Cells with taps, and macros, over the core, as the plan counts utilization when it derives the outlines (section
# "Floorplan"), since the 52% and 54% were set on that count. Fill and decap stay out. The cells' share of the row area
# left free by the macros is printed beside it.
physical_only = ('FILLER', 'TAPCELL', 'DECAP')
for level in partitions:
    block, reason = blocks[level]
    if block is None:
        check(False, '%s utilization: %s' % (level, reason))
        continue
    settings = read_settings(os.path.join(root, 'flow', 'levels', level + '.tcl'))
    target = float(settings['utilization_target'])
    tolerance = float(settings['utilization_tolerance'])
    square = block.getDbUnitsPerMicron() ** 2
    masters = [inst.getMaster() for inst in block.getInsts()]
    macro_area = sum(master.getWidth() * master.getHeight() for master in masters if master.isBlock()) / square
    tap_area = sum(master.getWidth() * master.getHeight() for master in masters
                   if master.getType() == 'CORE_WELLTAP') / square
    cell_area = sum(master.getWidth() * master.getHeight() for master in masters if not master.isBlock()
                    and not master.getName().startswith(physical_only)) / square
    core_area = block.getCoreArea().area() / square
    row_area = sum(row.getBBox().area() for row in block.getRows()) / square
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area if core_area else 0.0
    check(core_area > 0 and abs(utilization - target) <= tolerance,
          '%s utilization %.1f%% within %.0f +- %.0f points (cells %.1f, taps %.1f, macros %.1f um2 over a core '
          'of %.1f um2); cells and taps fill %.1f%% of the %.1f um2 of rows' % (
              level, utilization, target, tolerance, cell_area, tap_area, macro_area, core_area,
              100.0 * (cell_area + tap_area) / row_area if row_area else 0.0, row_area))

# CHANNELS
# The gap from each partition to the next partition that faces it, or else to the die edge.
def channel_widths(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    insts = [inst for inst in block.getInsts() if inst.getMaster().getName() in partitions]
    boxes = [(inst.getName(), inst.getBBox()) for inst in insts if inst.isPlaced()]
    masters = {inst.getMaster().getName() for inst in insts if inst.isPlaced()}
    widths = []
    for name, box in boxes:
        others = [other for other_name, other in boxes if other_name != name]
        rows = [other for other in others if other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        columns = [other for other in others if other.xMin() < box.xMax() and box.xMin() < other.xMax()]
        west = max([other.xMax() for other in rows if other.xMax() <= box.xMin()] + [die.xMin()])
        east = min([other.xMin() for other in rows if other.xMin() >= box.xMax()] + [die.xMax()])
        south = max([other.yMax() for other in columns if other.yMax() <= box.yMin()] + [die.yMin()])
        north = min([other.yMin() for other in columns if other.yMin() >= box.yMax()] + [die.yMax()])
        for side, gap in (('west', box.xMin() - west), ('east', east - box.xMax()),
                          ('south', box.yMin() - south), ('north', north - box.yMax())):
            widths.append((gap / dbu, '%s %s' % (name, side)))
    return len(insts), len(boxes), masters, widths


block, reason = blocks[top]
if block is None:
    check(False, 'top channels: %s' % reason)
else:
    count, placed, masters, widths = channel_widths(block)
    if placed == count and masters == set(partitions):
        widest, where = max(widths)
        narrowest, narrow_where = min(widths)
        check(widest <= channel_limit_um + 1e-6,
              'top channels: widest %.3f um (%s), at most %.1f um; narrowest %.3f um (%s); %d partitions in %s' % (
                  widest, where, channel_limit_um, narrowest, narrow_where, placed, database_paths[top]))
    else:
        check(False, 'top channels: %d of %d partition instances placed in %s, of %s (expected %s)' % (
            placed, count, database_paths[top], ' '.join(sorted(masters)) or 'no partition', ' '.join(partitions)))

# THRESHOLD VOLTAGES
# Fill and taps carry no logic, and the filler placer puts down tens of thousands of them in all three threshold
# voltages, so they stay out of the share. The share with them is printed beside it.
for level in levels:
    block, reason = blocks[level]
    if block is None:
        check(False, '%s SLVT share: %s' % (level, reason))
        continue
    names = [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cells = [name for name in names if not name.startswith(physical_only)]
    slvt = len([name for name in cells if name.endswith('_SL')])
    all_slvt = len([name for name in names if name.endswith('_SL')])
    check(cells and 100.0 * slvt / len(cells) <= slvt_limit_pct,
          '%s SLVT share %.1f%% of %d cells, at most %.0f%%; %.1f%% of %d with fill and taps (%s)' % (
              level, 100.0 * slvt / max(1, len(cells)), len(cells), slvt_limit_pct,
              100.0 * all_slvt / max(1, len(names)), len(names), database_paths[level]))

# CLOCK TREES
# Sign-off's figures at SS in the functional mode, on extracted parasitics: clock_latency_ns is the mean clock arrival
# at the flops, clock_skew_ns the latest arrival less the earliest. SRAM clock pins are not among them, and a top's
# figures count only its own flops.
for level in levels:
    report, reason = reports[level]
    if report is None:
        check(False, '%s clock skew: %s' % (level, reason))
        check(False, '%s clock insertion delay: %s' % (level, reason))
        continue
    skew = figure(report, 'clocks', 'clock_skew_ns')
    latency = figure(report, 'clocks', 'clock_latency_ns')
    check(skew is not None, '%s clock skew: %s (no limit in the specification)' % (
        level, 'no figure clock_skew_ns' if skew is None else '%.1f ps' % (skew * 1000)))
    check(latency is not None, '%s clock insertion delay (mean arrival): %s (no limit in the specification)' % (
        level, 'no figure clock_latency_ns' if latency is None else '%.1f ps' % (latency * 1000)))


# STATIC IR DROP
# The levels' drops add: the top's worst drop on a rail plus the worst partition's on the same rail.
def rail_drops(report):
    drops = {}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        rail = re.match(r'^drop/(\S+)$', item.get('name', ''))
        value = re.match(r'^([0-9.eE+-]+) %', item.get('text', ''))
        if rail and value:
            drops[rail.group(1)] = float(value.group(1))
        elif rail:
            drops[rail.group(1)] = None
    return drops


drops = {}
missing = []
for level in levels:
    report, reason = reports[level]
    if report is None:
        missing.append('%s: %s' % (level, reason))
        continue
    drops[level] = rail_drops(report)
    if not drops[level] or None in drops[level].values():
        missing.append('%s: no readable drop/RAIL item in its ir check' % level)

top_rails = sorted(drops.get(top, {})) or ['VDD', 'VSS']
for rail in top_rails:
    parts = []
    complete = not missing
    for level in levels:
        value = drops.get(level, {}).get(rail)
        if value is None:
            complete = False
            parts.append('%s none' % level)
        else:
            parts.append('%s %.3f%%' % (level, value))
    if complete:
        worst_partition = max(partitions, key=lambda level: drops[level][rail])
        total = drops[top][rail] + drops[worst_partition][rail]
        check(total <= ir_sum_limit_pct, 'IR drop on %s: %.3f%% (top %.3f%% + %s %.3f%%), at most %.1f%%' % (
            rail, total, drops[top][rail], worst_partition, drops[worst_partition][rail], ir_sum_limit_pct))
    else:
        check(False, 'IR drop on %s: not summed (%s)%s' % (
            rail, ', '.join(parts), ''.join('; ' + reason for reason in missing)))

print('%s levels: %d passed, %d failed' % (top, checks[0] - len(failures), len(failures)))
sys.exit(1 if failures else 0)
