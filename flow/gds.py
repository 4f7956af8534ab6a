import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description='stream a routed DEF to GDS with the cells\' and macros\' layouts merged in')
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--tech', required=True, help='KLayout technology file of the platform')
parser.add_argument('--map', required=True, help='DEF to GDS layer map')
parser.add_argument('--lef', action='append', default=[], help='technology LEF first, then cell and macro LEFs')
parser.add_argument('--gds', action='append', default=[], help='layouts of the cells and macros')
parser.add_argument('--out', required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# the technology file names its LEFs relative to the DEF's folder, so they are given here in full
# and the map file too; a LEF that is not found only warns, and the GDS then loses its vias
config = options.lefdef_config
config.lef_files = args.lef
config.map_file = args.map
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)

# every cell that the DEF places must have come with a drawn layout
top = layout.cell(args.top)
if top is None:
    sys.exit('no cell %s in %s' % (args.top, args.def_file))
drawn = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
# the reader makes the via cells itself, from the LEF's via definitions
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith(config.via_cellname_prefix)}
missing = sorted(placed - drawn)
if missing:
    sys.exit('cells without a drawn layout: %s' % ' '.join(missing))

layout.write(args.out)
print('wrote %s: top %s, %d cells' % (args.out, args.top, layout.cells()))
