import os
import re
import subprocess
import sys

import odb

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
check_script = os.path.join(root, 'tests', 'flow', 'kept_instances.py')
start = os.environ['START']
good_input = os.environ['INPUT']
work = os.environ['WORK']
os.makedirs(work, exist_ok=True)
results = []


def run_check(database):
    env = dict(os.environ, START=start, INPUT=database)
    run = subprocess.run(['openroad', '-python', '-no_splash', '-exit', check_script], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith('kept instances:')]
    return run.returncode, lines


def copy_with(change, name):
    db = odb.dbDatabase.create()
    odb.read_db(db, good_input)
    change(db.getChip().getBlock())
    path = os.path.join(work, name + '.odb')
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    return path


def expect(name, database, passing):
    code, lines = run_check(database)
    verdict = lines[-1] if lines else 'no verdict'
    caught = (code == 0) == passing and verdict.endswith('PASS' if passing else 'FAIL')
    results.append(caught)
    print('%s %s: exit %d, %s' % ('pass' if caught else 'FAIL', name, code, verdict))
    for line in lines[:-1]:
        print('  ' + line)


def standard_cells(block):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getType() == 'CORE' and not inst.getMaster().getName().startswith('FILLER')),
                  key=lambda inst: inst.getName())


# GOOD INPUT
expect('the ECO database as built', good_input, True)


# MOVED CELLS
# Every 25th standard cell is shifted by one site, which leaves 96% in place.
def shift_cells(block):
    site = block.getRows()[0].getSite().getWidth()
    for inst in standard_cells(block)[::25]:
        x, y = inst.getLocation()
        inst.setPlacementStatus('PLACED')
        inst.setLocation(x + site, y)


expect('every 25th cell moved by a site', copy_with(shift_cells, 'shifted'), False)


# SWAPPED MASTERS
def swap_masters(block):
    db = block.getDb()
    for inst in standard_cells(block)[::20]:
        match = re.match(r'^(.*_ASAP7_75t_)(R|L|SL)$', inst.getMaster().getName())
        if match:
            other = db.findMaster(match.group(1) + ('L' if match.group(2) != 'L' else 'R'))
            if other is not None:
                inst.swapMaster(other)


expect('every 20th cell given another threshold voltage', copy_with(swap_masters, 'swapped'), False)

# MISSING DATABASE
expect('a missing database', os.path.join(work, 'missing.odb'), False)

print('kept bad inputs: %d passed, %d failed' % (results.count(True), results.count(False)))
sys.exit(0 if all(results) else 1)
