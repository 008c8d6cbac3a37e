import os
import sys

import odb

START = os.environ['START']
INPUT = os.environ['INPUT']
BAR = float(os.environ.get('KEPT_PERCENT', '97'))


def fail(message):
    print('kept instances: %s' % message)
    print('kept instances: FAIL')
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail('missing %s' % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail('no block in %s' % path)
    return block


def placements(block):
    """Master, origin and orientation of every instance but fill, which the flow places again."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == 'CORE_SPACER':
            continue
        x, y = inst.getLocation()
        found[inst.getName()] = (master.getName(), x, y, inst.getOrient(), inst.isPlaced())
    return found


start = placements(read(START))
final = placements(read(INPUT))
if not start:
    fail('no instances in %s' % START)

kept = moved = resized = removed = 0
for name, (master, x, y, orient, placed) in start.items():
    if name not in final:
        removed += 1
        continue
    other_master, other_x, other_y, other_orient, other_placed = final[name]
    if other_master != master:
        resized += 1
    elif (other_x, other_y, other_orient) != (x, y, orient) or not other_placed:
        moved += 1
    else:
        kept += 1
added = sum(1 for name in final if name not in start)
share = 100.0 * kept / len(start)
print('kept instances: %d of %d frozen instances keep master and place (%.2f%%, bar %.0f%%)' % (
    kept, len(start), share, BAR))
print('kept instances: %d moved, %d resized, %d removed, %d added' % (moved, resized, removed, added))
verdict = 'PASS' if share >= BAR else 'FAIL'
print('kept instances: %s' % verdict)
sys.exit(0 if verdict == 'PASS' else 1)
