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
# Channels, the SLVT share and the drop along a supply path are targets of the requirements. The specification sets
# no bound on a level's clock skew or insertion delay, so these are reported as figures and fail only when they can't
# be read.
channel_limit_um = 12.0
slvt_limit_pct = 32.0
ir_path_limit_pct = 3.0

failures = []
checks = [0]


def check(condition, key, message):
    checks[0] += 1
    print('%s %s %s' % ('pass' if condition else 'FAIL', key, message))
    if not condition:
        failures.append(key)


digests = {}


def sha256(path):
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, 'rb') as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b''):
                digest.update(chunk)
        digests[path] = digest.hexdigest()
    return digests[path]


# REPORTS
# A report names its layout files by the path that its run was given, which depends on the build folder of that run.
# Each is matched to this build folder by its path below the level's folder, and by content. A run from a build
# folder outside the checkout names no layout at all, and then its own copy of the database it judged stands in.
def counterpart(name, level):
    parts = name.split('/')
    for index in range(len(parts) - 1, -1, -1):
        if parts[index] in levels:
            return os.path.join(build, *parts[index:])
    return database_paths[level] if name.endswith('.odb') else os.path.join(build, level, 'final.gds')


def load_report(level):
    """A level's sign-off report and how it was matched, or None and the reason it can't be used."""
    path = report_paths[level]
    if not os.path.isfile(path):
        return None, 'no report at %s' % path
    try:
        report = json.load(open(path))
    except ValueError as error:
        return None, 'unreadable report %s (%s)' % (path, error)
    if report.get('top') != level:
        return None, 'report %s is of %s' % (path, report.get('top'))
    inputs = report.get('inputs', {})
    layouts = sorted(name for name in inputs if name.endswith(('.odb', '.gds')))
    for name in layouts:
        current = counterpart(name, level)
        if not os.path.isfile(current):
            return None, 'report %s names %s, and %s is missing' % (path, name, current)
        if sha256(current) != inputs[name]:
            return None, 'report %s is of another %s than %s' % (path, name, current)
    if layouts:
        return report, '%s: %d layout files matched by path below the build folder and content' % (path, len(layouts))
    copy = os.path.join(os.path.dirname(path), 'layout', 'final.odb')
    if not os.path.isfile(copy):
        return None, 'report %s names no database or GDS, and its run kept no layout/final.odb' % path
    if not os.path.isfile(database_paths[level]) or sha256(copy) != sha256(database_paths[level]):
        return None, 'report %s judged another database than %s' % (path, database_paths[level])
    return report, '%s: names no layout; its run\'s copy of the database matches %s' % (path, database_paths[level])


def load_database(level):
    """A level's block, or None and the reason it can't be used."""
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
for level in levels:
    report, how = reports[level]
    if report is not None:
        print('note %s report %s' % (level, how))
blocks = {level: load_database(level) for level in levels}

# UTILIZATION
# Cells with taps, and macros, over the core, as the plan counts utilization when it derives the outlines (section
# "Floorplan"), since the 52% and 54% were set on that count. Fill and decap stay out. The cells' share of the row area
# left free by the macros is printed beside it.
physical_only = ('FILLER', 'TAPCELL', 'DECAP')
for level in partitions:
    key = 'utilization/%s' % level
    block, reason = blocks[level]
    if block is None:
        check(False, key, reason)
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
    check(core_area > 0 and abs(utilization - target) <= tolerance, key,
          '%.1f%%, target %.0f +- %.0f points (cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2); '
          'cells and taps fill %.1f%% of the %.1f um2 of rows' % (
              utilization, target, tolerance, cell_area, tap_area, macro_area, core_area,
              100.0 * (cell_area + tap_area) / row_area if row_area else 0.0, row_area))


# CHANNELS
# Every gap between a partition and the partition that faces it, or else the die edge. A gap between two partitions
# is one channel, seen from both sides.
def channels(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    boxes = {inst.getName(): inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().getName() in partitions and inst.isPlaced()}
    found = {}
    for name, box in sorted(boxes.items()):
        rows = {o: b for o, b in boxes.items() if o != name and b.yMin() < box.yMax() and box.yMin() < b.yMax()}
        columns = {o: b for o, b in boxes.items() if o != name and b.xMin() < box.xMax() and box.xMin() < b.xMax()}
        west = {o: b.xMax() for o, b in rows.items() if b.xMax() <= box.xMin()}
        east = {o: b.xMin() for o, b in rows.items() if b.xMin() >= box.xMax()}
        south = {o: b.yMax() for o, b in columns.items() if b.yMax() <= box.yMin()}
        north = {o: b.yMin() for o, b in columns.items() if b.yMin() >= box.yMax()}
        sides = (('west', 'x', box.xMin(), die.xMin(), west), ('east', 'x', box.xMax(), die.xMax(), east),
                 ('south', 'y', box.yMin(), die.yMin(), south), ('north', 'y', box.yMax(), die.yMax(), north))
        for side, axis, own, edge, facing in sides:
            gaps = {other: abs(own - at) for other, at in facing.items()}
            if gaps:
                width = min(gaps.values())
                keys = ['-'.join(sorted((name, other))) for other, gap in gaps.items() if gap == width]
            else:
                width = abs(own - edge)
                keys = ['%s-%s' % (name, side)]
            far = own - width if side in ('west', 'south') else own + width
            for key in keys:
                found[key] = (width / dbu, '%s %.3f to %.3f um' % (axis, min(own, far) / dbu, max(own, far) / dbu))
    return len(boxes), found


block, reason = blocks[top]
if block is None:
    check(False, 'channel/%s' % top, reason)
else:
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() in partitions]
    masters = {inst.getMaster().getName() for inst in instances}
    placed, found = channels(block)
    if instances and placed == len(instances) and masters == set(partitions):
        for key, (width, span) in sorted(found.items()):
            check(width <= channel_limit_um + 1e-6, 'channel/%s' % key, '%.3f um (%s), at most %.1f um' % (
                width, span, channel_limit_um))
    else:
        check(False, 'channel/%s' % top, '%d of %d partition instances placed in %s, of %s (expected %s)' % (
            placed, len(instances), database_paths[top], ' '.join(sorted(masters)) or 'no partition',
            ' '.join(partitions)))

# THRESHOLD VOLTAGES
# Fill and taps carry no logic, and the filler placer puts down tens of thousands of them in all three threshold
# voltages, so they stay out of the share. The share with them is printed beside it.
for level in levels:
    key = 'slvt/%s' % level
    block, reason = blocks[level]
    if block is None:
        check(False, key, reason)
        continue
    names = [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cells = [name for name in names if not name.startswith(physical_only)]
    slvt = len([name for name in cells if name.endswith('_SL')])
    all_slvt = len([name for name in names if name.endswith('_SL')])
    check(cells and 100.0 * slvt / len(cells) <= slvt_limit_pct, key,
          '%.1f%% of %d cells, at most %.0f%%; %.1f%% of %d with fill and taps (%s)' % (
              100.0 * slvt / max(1, len(cells)), len(cells), slvt_limit_pct,
              100.0 * all_slvt / max(1, len(names)), len(names), database_paths[level]))

# CLOCK TREES
# Sign-off's figures at SS in the functional mode, on extracted parasitics: clock_latency_ns is the mean clock arrival
# at the flops, clock_skew_ns the latest arrival less the earliest. SRAM clock pins are not among them, and a top's
# figures count only its own flops.
for level in levels:
    report, reason = reports[level]
    for key, name, label in (('clock_skew/%s' % level, 'clock_skew_ns', 'skew'),
                             ('insertion_delay/%s' % level, 'clock_latency_ns', 'mean arrival')):
        if report is None:
            check(False, key, reason)
            continue
        value = figure(report, 'clocks', name)
        check(value is not None, key, 'no figure %s in the clocks check' % name if value is None else
              '%.1f ps %s at SS (no limit in the specification)' % (value * 1000, label))


# STATIC IR DROP
# Supply current flows from the bumps through the top's grid into one partition, so the drops of the top and of that
# partition add, and each partition is its own path. The worst node of each level is taken, which bounds the path
# from above even where the two worst nodes do not lie on one path. The top's drop holds a partition's current only
# when its power check counted that partition with the power of the partition's own run, and it says so in a note.
def rail_drops(report):
    drops = {}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        rail = re.match(r'^drop/(\S+)$', item.get('name', ''))
        value = re.match(r'^([0-9.eE+-]+) %', item.get('text', ''))
        if rail:
            drops[rail.group(1)] = float(value.group(1)) if value else None
    return drops


def counted_partitions(report):
    notes = report.get('checks', {}).get('power', {}).get('notes', [])
    pattern = r'each (\S+) counts with the [0-9.]+ mW of its own run'
    return {match.group(1) for note in notes for match in re.finditer(pattern, note)}


drops = {}
for level in levels:
    report, reason = reports[level]
    drops[level] = rail_drops(report) if report is not None else {}
counted = counted_partitions(reports[top][0]) if reports[top][0] is not None else set()

for partition in partitions:
    rails = sorted(set(drops[top]) | set(drops[partition])) or ['VDD', 'VSS']
    for rail in rails:
        key = 'ir_sum/%s/%s' % (partition, rail)
        problems = []
        for level in (top, partition):
            report, reason = reports[level]
            if report is None:
                problems.append(reason)
            elif drops[level].get(rail) is None:
                problems.append('%s: no readable drop/%s item in the ir check of %s' % (level, rail,
                                                                                        report_paths[level]))
        if problems:
            check(False, key, 'not summed (%s)' % '; '.join(problems))
            continue
        total = drops[top][rail] + drops[partition][rail]
        figures = '%.3f%% (top %.3f%% + %s %.3f%%), at most %.1f%%' % (
            total, drops[top][rail], partition, drops[partition][rail], ir_path_limit_pct)
        if partition not in counted:
            check(False, key, '%s; the power check of %s does not count %s with the power of its own run, so the '
                  'top\'s drop holds only an estimate of its current' % (figures, report_paths[top], partition))
        else:
            check(total <= ir_path_limit_pct, key, figures)

print('measure: %d passed, %d failed' % (checks[0] - len(failures), len(failures)))
sys.exit(1 if failures else 0)
