# Writes the top's power.sources from its M9 straps: INPUT=build/dse_top/power.odb OUTPUT=signoff/dse_top.bumps.toml
import os

from openroad import Design, Tech

BUMP_PITCH = 43.2   # um between bumps of one rail, two M9 strap pitches
PAD_SIZE = 16.0     # um, bump pad edge
POINTS = 5          # feed points along the strap under each pad

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_height = die.yMax() / units

# STRAP CENTRES
# Only the straps of the regular pattern, which span the core. Shorter M9 pieces in the channels would shift the
# choice of every second strap.
centres = {}
for rail in ('VDD', 'VSS'):
    straps = [wire for swire in block.findNet(rail).getSWires() for wire in swire.getWires()
              if not wire.isVia() and wire.getTechLayer().getName() == 'M9']
    longest = max(wire.yMax() - wire.yMin() for wire in straps)
    centres[rail] = sorted({round((wire.xMin() + wire.xMax()) / 2 / units, 3) for wire in straps
                            if wire.yMax() - wire.yMin() == longest})

# BUMP ARRAY
# Each rail's bumps stand on every second strap of that rail, and the VSS rows are offset by half a pitch in x and
# y, so the array is staggered and every pad sits over one strap of its own rail.
lines = ['# Written by flow/bumps.py from the top\'s power grid. Do not edit.', '[power]']
for rail, first_row in (('VDD', BUMP_PITCH / 2), ('VSS', BUMP_PITCH)):
    columns = centres[rail][0 if rail == 'VDD' else 1::2]
    rows = []
    y = first_row
    while y + PAD_SIZE / 2 < die_height:
        rows.append(y)
        y += BUMP_PITCH
    points = []
    for x in columns:
        for y in rows:
            for step in range(POINTS):
                offset = -PAD_SIZE / 2 + step * PAD_SIZE / (POINTS - 1)
                points.append('["M9", %.3f, %.3f]' % (x, y + offset))
    lines.append('# %d bumps on %d columns and %d rows' % (len(columns) * len(rows), len(columns), len(rows)))
    lines.append('sources.%s = [' % rail)
    for start in range(0, len(points), 4):
        lines.append('  ' + ', '.join(points[start:start + 4]) + ',')
    lines.append(']')

with open(os.environ['OUTPUT'], 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print('bumps: %s' % os.environ['OUTPUT'])
