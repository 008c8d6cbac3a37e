import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings

settings = read_settings(os.environ['SETTINGS'])
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
area = block.getCoreArea() if os.environ['LEVEL'] != 'dse_top' else block.getDieArea()
grid_x, grid_y = (round(float(step) * dbu) for step in settings['macro_grid'])

# LEGALITY
# Partitions lie in the die at the top, where the core rows only fill the channels.
problems = []
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if not inst.isFixed() and inst.getPlacementStatus() != 'FIRM':
        problems.append('%s is not placed and fixed' % name)
    if box.xMin() < area.xMin() or box.yMin() < area.yMin() or box.xMax() > area.xMax() or box.yMax() > area.yMax():
        problems.append('%s lies outside the %s' % (name, 'die' if os.environ['LEVEL'] == 'dse_top' else 'core'))
    if box.xMin() % grid_x or box.yMin() % grid_y:
        problems.append('%s at (%.3f, %.3f) is off the macro grid' % (name, box.xMin() / dbu, box.yMin() / dbu))
    if inst.getOrient() not in settings['macro_orientations']:
        problems.append('%s has orientation %s' % (name, inst.getOrient()))
for number, first in enumerate(macros):
    for second in macros[number + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append('%s overlaps %s' % (first.getName(), second.getName()))

for problem in problems:
    print('macro check: ' + problem)
print('macro check: %d macros, %d problems' % (len(macros), len(problems)))
sys.exit(1 if problems else 0)
