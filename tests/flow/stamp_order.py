"""Check that no stage's stamp can read a file of the build folder before make has made it.

A stage's stamp (flow/stamp.py OUT INPUT ...) digests the files that the stage reads, and fails on one that is
missing. In a parallel make, a build file read by a stamp is there in time only when make orders it before the
stamp, that is when it is a prerequisite of OUT, normal or order-only, directly or through other targets. This check
asks make itself: on an empty build folder it prints make's database (make -p) for the prerequisites, and runs the
goals as a dry run (make -n -B, with MAKE set to ':' so that no sub-make runs) for the stamp commands that they would
run. A build file read by a stamp passes when it is a prerequisite of OUT, directly or not; a file that is no target
in the database passes when a database of its folder whose name is a leading part of its name is (a stage writes its
SPEF and marker reports beside its database, as route.spef beside route.odb). Every other build file is out of order.

Usage: stamp_order.py [--directory DIR] [--set VAR=VALUE ...] GOAL ...
The goals are checked as one make, with {build} in a goal standing for the empty build folder; --set adds a variable
to that make's command line. Build files are printed as $(BUILD)/.... The exit status is 0 when
every stamp is in order, 1 when one is not, and 2 when the check can't run (make fails, or prints no stamp).
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile


# The make that runs this check passes its flags and command-line variables down; the checked makes take none of them.
ENVIRONMENT = {name: value for name, value in os.environ.items()
               if name not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES')}


def fail(message):
    print('stamp order: cannot run: %s' % message)
    sys.exit(2)


def database(directory, variables):
    """Targets of make's database with their prerequisites, normal and order-only."""
    command = ['make', '--no-print-directory', '-p', '-q', '-C', directory] + variables + ['stamp-order-no-such-goal']
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, env=ENVIRONMENT)
    if '# Files' not in result.stdout:
        fail('make -p printed no database: %s' % result.stderr.strip()[-300:])
    files = result.stdout.split('# Files', 1)[1]
    prerequisites = {}
    not_a_target = False
    for line in files.splitlines():
        if line.startswith('# Not a target:'):
            not_a_target = True
            continue
        if not line or line.startswith('#') or line.startswith('\t'):
            continue
        match = re.match(r'^([^\s:#=][^:=]*?):(?![:=])\s*(.*)$', line)
        if not match:
            continue
        if not_a_target:
            not_a_target = False
            continue
        target = match.group(1).strip()
        items = match.group(2).replace('|', ' ').split()
        prerequisites.setdefault(target, set()).update(items)
    if not prerequisites:
        fail('no target in make\'s database')
    return prerequisites


def stamps(directory, variables, goals):
    """Each stamp command of a dry run of the goals, as (output, inputs)."""
    command = ['make', '--no-print-directory', '-n', '-B', '-k', '-C', directory, 'MAKE=:'] + variables + goals
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, env=ENVIRONMENT)
    if result.returncode != 0:
        fail('make -n %s exited with %d: %s' % (' '.join(goals), result.returncode, result.stderr.strip()[-300:]))
    text = result.stdout.replace('\\\n', ' ')
    found = []
    for line in text.splitlines():
        if 'flow/stamp.py ' not in line:
            continue
        words = shlex.split(line)
        position = next(i for i, word in enumerate(words) if word.endswith('flow/stamp.py'))
        found.append((words[position + 1], words[position + 2:]))
    if not found:
        fail('the dry run of %s printed no stamp' % ' '.join(goals))
    return found


def closure(prerequisites, target):
    seen = set()
    stack = [target]
    while stack:
        for item in prerequisites.get(stack.pop(), ()):
            if item not in seen:
                seen.add(item)
                stack.append(item)
    return seen


def check(directory, build, variables, goals):
    """Print each out-of-order read and return their number, for one make of the goals."""
    prerequisites = database(directory, variables)
    found = stamps(directory, variables, goals)
    prefix = build.rstrip('/') + '/'
    problems = 0
    reads = 0
    for output, inputs in found:
        before = closure(prerequisites, output)
        for item in inputs:
            if not item.startswith(prefix):
                continue
            reads += 1
            if item in before:
                continue
            if item not in prerequisites:
                folder, name = os.path.split(item)
                parts = re.split(r'[._]', name)
                owners = [os.path.join(folder, '_'.join(parts[:count]) + '.odb') for count in range(1, len(parts))]
                if any(owner in before for owner in owners):
                    continue
            print(('out of order: %s reads %s, which is not among its prerequisites'
                   % (output, item)).replace(prefix, '$(BUILD)/'))
            problems += 1
    print(('stamp order: make %s: %d stamps, %d reads of the build folder, %d out of order'
           % (' '.join(variables[1:] + goals), len(found), reads, problems)).replace(prefix, '$(BUILD)/'))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--directory', default='.')
    parser.add_argument('--set', action='append', default=[])
    parser.add_argument('goals', nargs='+')
    arguments = parser.parse_args()
    with tempfile.TemporaryDirectory() as build:
        variables = ['BUILD=' + build] + arguments.set
        goals = [goal.replace('{build}', build) for goal in arguments.goals]
        problems = check(os.path.abspath(arguments.directory), build, variables, goals)
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
