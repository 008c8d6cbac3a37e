import os
import re
import sys

import klayout.db as kdb
import odb
from openroad import Design, Tech

platform = os.environ['PLATFORM_DIR']
level = os.environ['LEVEL']
output = os.environ['OUTPUT']

# DEF
tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
def_file = os.path.splitext(output)[0] + '.def'
odb.write_def(block, def_file)

# LAYOUT OPTIONS
# The platform's .lyt names its LEF relative to the DEF's folder, so a DEF written anywhere else would lose its
# vias with only a warning. The LEFs are given here by absolute path instead.
technology = kdb.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
lef_dir = os.path.join(platform, 'lef')
masters = {inst.getMaster().getName() for inst in block.getInsts()}
macros = sorted(name for name in masters if name.startswith('fakeram'))
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')]
    + [os.path.join(lef_dir, 'asap7sc7p5t_28_%s_1x_220121a.lef' % vt) for vt in ('R', 'L', 'SL')]
    + [os.path.join(lef_dir, name + '.lef') for name in macros]
    + [os.path.abspath(view + '.lef') for view in os.environ.get('BLOCK_VIEWS', '').split()])

# MERGE
layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
        cell.clear()
for vt in ('R', 'L', 'SL'):
    layout.read(os.path.join(platform, 'gds', 'asap7sc7p5t_28_%s_220121a.gds' % vt))

# HARDENED BLOCKS
# A block's GDS brings its own copies of the standard cells, which replace the kit's identical ones rather than
# adding their shapes a second time.
block_options = kdb.LoadLayoutOptions()
block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
for block_gds in os.environ.get('BLOCK_GDS', '').split():
    layout.read(block_gds, block_options)
    print('gds: merged %s' % block_gds)

merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)

# EMPTY CELLS
# The fakeram macros have no layout and stay black boxes. Any other empty cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != level:
        if re.match(r'^fakeram', cell.name):
            print('gds: %s has no layout and stays a black box' % cell.name)
        else:
            print('gds: ERROR %s has no layout' % cell.name)
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print('gds: ERROR orphan cell %s' % cell.name)
        errors += 1
if errors:
    sys.exit(1)

merged.write(output)
print('gds: %s, %d cells' % (output, merged.cells()))
