import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
check_script = os.path.join(root, 'tests', 'flow', 'check_levels.py')
work = os.environ['WORK']
levels = ('dse_lane', 'dse_scan', 'dse_top')
results = []


def sha256(path):
    return hashlib.sha256(open(path, 'rb').read()).hexdigest()


# STAND-IN BUILD
# Each level has a small file for its GDS and a report that names it under another build folder, with clock figures
# and a drop per rail. No database is there, so the checks on databases fail, and only the keys named are read.
def make_build(name, drops):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    for level in levels:
        os.makedirs(os.path.join(folder, level, 'signoff'))
        gds = os.path.join(folder, level, 'final.gds')
        with open(gds, 'w') as handle:
            handle.write('stand-in layout of %s\n' % level)
        items = [{'name': 'drop/' + rail, 'text': text if isinstance(text, str) else '%.3f %% (at most 2.5)' % text}
                 for rail, text in drops[level].items()]
        notes = ['each %s counts with the 50.00 mW of its own run' % partition for partition in levels[:2]]
        report = {'top': level,
                  'inputs': {'elsewhere/build/%s/final.gds' % level: sha256(gds)},
                  'checks': {'clocks': {'figures': {'clock_skew_ns': {'value': 0.1},
                                                    'clock_latency_ns': {'value': 0.4}}},
                             'ir': {'items': items},
                             'power': {'notes': notes if level == 'dse_top' else []}}}
        write_report(folder, level, report)
    return folder


def report_path(folder, level):
    return os.path.join(folder, level, 'signoff', 'report.json')


def write_report(folder, level, report):
    with open(report_path(folder, level), 'w') as handle:
        json.dump(report, handle)


def read_report(folder, level):
    return json.load(open(report_path(folder, level)))


def run_check(folder):
    run = subprocess.run(['openroad', '-python', '-no_splash', '-threads', '1', '-exit', check_script],
                         env=dict(os.environ, BUILD=folder), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True)
    return run.returncode, [line for line in run.stdout.splitlines() if re.match(r'^(pass|FAIL) ', line)]


def expect(case, folder, verdicts):
    code, lines = run_check(folder)
    for key, verdict in verdicts:
        line = next((line for line in lines if line.split()[1] == key), None)
        caught = line is not None and line.startswith(verdict + ' ') and (verdict == 'pass' or code != 0)
        results.append(caught)
        print('%s %s: %s' % ('pass' if caught else 'FAIL', case, line or 'no line for %s' % key))


good = {'dse_top': {'VDD': 2.4, 'VSS': 2.4}, 'dse_lane': {'VDD': 0.5, 'VSS': 0.5}, 'dse_scan': {'VDD': 0.5, 'VSS': 0.5}}

# GOOD INPUT
# Each path is at 2.9%. The three levels together would be 3.4%, over the limit.
folder = make_build('good', good)
expect('good input', folder, [('ir_sum/dse_lane/VDD', 'pass'), ('ir_sum/dse_lane/VSS', 'pass'),
                              ('ir_sum/dse_scan/VDD', 'pass'), ('ir_sum/dse_scan/VSS', 'pass'),
                              ('clock_skew/dse_lane', 'pass'), ('insertion_delay/dse_top', 'pass')])
if not all(results):
    print('bad_levels: 0 passed, 1 failed (the good input does not pass)')
    sys.exit(1)

# DROP OVER THE LIMIT
drops = dict(good, dse_scan={'VDD': 0.7, 'VSS': 0.5})
folder = make_build('scan_drop', drops)
expect('scan partition drop 0.7%', folder, [('ir_sum/dse_scan/VDD', 'FAIL'), ('ir_sum/dse_lane/VDD', 'pass')])

# MISSING REPORTS
folder = make_build('no_scan_report', good)
os.remove(report_path(folder, 'dse_scan'))
expect('no scan partition report', folder, [('ir_sum/dse_scan/VDD', 'FAIL'), ('ir_sum/dse_scan/VSS', 'FAIL'),
                                            ('clock_skew/dse_scan', 'FAIL'), ('ir_sum/dse_lane/VDD', 'pass')])
folder = make_build('no_top_report', good)
os.remove(report_path(folder, 'dse_top'))
expect('no top report', folder, [('ir_sum/dse_lane/VDD', 'FAIL'), ('ir_sum/dse_scan/VSS', 'FAIL')])

# UNREAD DROP
drops = dict(good, dse_top={'VDD': 2.4, 'VSS': 'n/a'})
folder = make_build('unread_drop', drops)
expect('top VSS drop not a number', folder, [('ir_sum/dse_lane/VSS', 'FAIL'), ('ir_sum/dse_lane/VDD', 'pass')])
folder = make_build('no_rail', dict(good, dse_lane={'VDD': 0.5}))
expect('lane without a VSS item', folder, [('ir_sum/dse_lane/VSS', 'FAIL')])

# PARTITION CURRENT ESTIMATED AT THE TOP
folder = make_build('lane_power_estimated', good)
report = read_report(folder, 'dse_top')
report['checks']['power']['notes'] = ['each dse_scan counts with the 50.00 mW of its own run',
                                      'the power of dse_lane is only what Liberty states, so power and IR drop are '
                                      'estimates']
write_report(folder, 'dse_top', report)
expect('lane current estimated in the top\'s run', folder, [('ir_sum/dse_lane/VDD', 'FAIL'),
                                                            ('ir_sum/dse_scan/VDD', 'pass')])

# ANOTHER LAYOUT
folder = make_build('changed_layout', good)
with open(os.path.join(folder, 'dse_lane', 'final.gds'), 'a') as handle:
    handle.write('changed\n')
expect('lane GDS changed after its run', folder, [('ir_sum/dse_lane/VDD', 'FAIL'), ('clock_skew/dse_lane', 'FAIL')])

# RUN FROM A FOLDER OUTSIDE THE CHECKOUT
# Its report names no layout, and the run's copy of the database must match the build's.
folder = make_build('outside_run', good)
report = read_report(folder, 'dse_lane')
report['inputs'] = {}
write_report(folder, 'dse_lane', report)
os.makedirs(os.path.join(folder, 'dse_lane', 'signoff', 'layout'))
for path in ('repair.odb', 'signoff/layout/final.odb'):
    with open(os.path.join(folder, 'dse_lane', path), 'w') as handle:
        handle.write('stand-in database\n')
expect('lane run outside the checkout', folder, [('ir_sum/dse_lane/VDD', 'pass')])
with open(os.path.join(folder, 'dse_lane', 'repair.odb'), 'a') as handle:
    handle.write('changed\n')
expect('lane database changed after that run', folder, [('ir_sum/dse_lane/VDD', 'FAIL')])

print('bad_levels: %d passed, %d failed' % (results.count(True), results.count(False)))
sys.exit(0 if all(results) else 1)
