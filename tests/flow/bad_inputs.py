import os
import re
import subprocess
import sys

import odb

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
check_script = os.path.join(root, 'tests', 'flow', 'check_targets.py')
settings_path = os.environ['SETTINGS']
good_input = os.environ['INPUT']
work = os.environ['WORK']
os.makedirs(work, exist_ok=True)
results = []


def run_check(database, settings):
    env = dict(os.environ, INPUT=database, SETTINGS=settings)
    run = subprocess.run(['openroad', '-python', '-no_splash', '-exit', check_script], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in run.stdout.splitlines() if re.match(r'^(pass|FAIL|note) ', line)]
    return run.returncode, lines


def copy_with(change, name):
    db = odb.dbDatabase.create()
    odb.read_db(db, good_input)
    change(db.getChip().getBlock())
    path = os.path.join(work, name + '.odb')
    odb.write_db(db, path)
    odb.dbDatabase.destroy(db)
    return path


def settings_with(pattern, replacement, name):
    text = open(settings_path).read()
    changed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit('bad inputs: %s matches %d lines of the settings' % (pattern, count))
    path = os.path.join(work, name + '.tcl')
    open(path, 'w').write(changed)
    return path


def expect_failure(name, database, settings, check_text):
    code, lines = run_check(database, settings)
    failed = [line for line in lines if line.startswith('FAIL ') and check_text in line]
    caught = code != 0 and bool(failed)
    results.append(caught)
    print('%s %s: exit %d, %s' % ('pass' if caught else 'FAIL', name, code,
                                  failed[0] if failed else 'no failure that names "%s"' % check_text))


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


# GOOD INPUT
# Every check that a bad input must trip passes on the placed database as it is.
code, lines = run_check(good_input, settings_path)
for line in lines:
    print('  good input: ' + line)
expected = ['macros are', 'keep-out of at least', 'every signal pin lies', 'no plain functional flop', 'chains run from scan_in',
            'signal layers']
missing = [text for text in expected if not any(line.startswith('pass ') and text in line for line in lines)]
if missing:
    print('FAIL the good input does not pass: %s' % ', '.join(missing))
    print('bad_inputs: 0 passed, 1 failed')
    sys.exit(1)


# MACRO ORIENTATION
def flip_macro(block):
    inst = macros(block)[0]
    inst.setPlacementStatus('PLACED')
    inst.setOrient('MX')
    inst.setPlacementStatus('FIRM')


expect_failure('a macro turned to MX', copy_with(flip_macro, 'flipped_macro'), settings_path, 'macros are')


# KEEP-OUT
def drop_keep_outs(block):
    for blockage in list(block.getBlockages()):
        odb.dbBlockage_destroy(blockage)


expect_failure('keep-outs removed', copy_with(drop_keep_outs, 'no_keep_out'), settings_path, 'keep-out of at least')


# PIN SIDE
def move_pin(block):
    die = block.getDieArea()
    bterm = next(b for b in block.getBTerms() if b.getSigType() not in ('POWER', 'GROUND') and b.getBPins())
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    depth = box.yMax() - box.yMin()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    middle = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(bpin, layer, middle, die.yMax() - depth, middle + width, die.yMax())
    bpin.setPlacementStatus('FIRM')


expect_failure('a pin moved to the far edge', copy_with(move_pin, 'moved_pin'), settings_path, 'every signal pin lies')


# SCAN SWAP
def add_plain_flop(block):
    odb.dbInst_create(block, block.getDb().findMaster('DFFHQNx1_ASAP7_75t_R'), 'plain_flop_reg')


expect_failure('a plain flop added', copy_with(add_plain_flop, 'plain_flop'), settings_path,
               'no plain functional flop')


# SCAN CHAIN
def break_chain(block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH'))
    inst.findITerm('SI').disconnect()


expect_failure('a scan input cut', copy_with(break_chain, 'broken_chain'), settings_path, 'chains run from scan_in')

# ROUTING LAYERS
wrong_layers = settings_with(r'^set signal_layers .*$', 'set signal_layers M2-M5', 'wrong_layer')
expect_failure('settings ending the signal layers on M5', good_input, wrong_layers, 'signal layers')

print('bad_inputs: %d passed, %d failed' % (results.count(True), results.count(False)))
sys.exit(0 if all(results) else 1)
