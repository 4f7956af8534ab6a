#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description='Fails on any drawn shape inside the notch of the L-shaped macro.')
parser.add_argument('gds')
parser.add_argument('--def', dest='def_file', required=True, help='DEF whose DIEAREA gives the L and its notch')
parser.add_argument('--draw', help='a box X0,Y0,X1,Y1 in um added on Metal1 before the check, to see it fail')
arguments = parser.parse_args()

corner = None
with open(arguments.def_file) as stream:
    for line in stream:
        if line.startswith('UNITS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(word) for word in line.split() if word.isdigit()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
            corner = inner[0] if len(points) == 6 and len(inner) == 1 else None
            break
if corner is None:
    sys.exit('no L-shaped DIEAREA with one inner corner in %s' % arguments.def_file)
notch_x, notch_y = corner[0] / units, corner[1] / units

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
notch = db.DBox(0, 0, notch_x, notch_y).to_itype(layout.dbu).enlarged(-1, -1)

if arguments.draw:
    x0, y0, x1, y1 = (float(value) for value in arguments.draw.split(','))
    top.shapes(layout.layer(8, 0)).insert(db.DBox(x0, y0, x1, y1))

total = 0
for index in layout.layer_indexes():
    shapes = db.Region(top.begin_shapes_rec_touching(index, notch)) & db.Region(notch)
    if not shapes.is_empty():
        box = shapes.bbox().to_dtype(layout.dbu)
        print('FAIL layer %s: %d shapes inside the notch, within %s' % (layout.get_info(index), shapes.count(), box))
        total += shapes.count()
print('notch %.2f x %.2f um: %d shapes inside' % (notch_x, notch_y, total))
sys.exit(1 if total else 0)
