#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description='Fails on any drawn shape inside the notch of the L-shaped macro.')
parser.add_argument('gds')
parser.add_argument('--def', dest='def_file', required=True, help='DEF whose DIEAREA gives the L and its notch')
parser.add_argument('--draw', help='a box X0,Y0,X1,Y1 in um added on Metal1 before the check, to see it fail')
parser.add_argument('--pins', help='pins, by a name pattern such as out_*, that must end on a notch edge, drawn in the GDS')
parser.add_argument('--map', help='DEF to GDS layer map, for the drawn layer of each pin')
arguments = parser.parse_args()

corner = None
pins = {}
with open(arguments.def_file) as stream:
    section = None
    for line in stream:
        words = line.split()
        if line.startswith('UNITS'):
            units = int(words[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(word) for word in words if word.isdigit()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
            corner = inner[0] if len(points) == 6 and len(inner) == 1 else None
        elif words[:1] == ['PINS']:
            section = 'pins'
        elif words[:2] == ['END', 'PINS']:
            break
        elif section == 'pins' and words[:1] == ['-']:
            name = words[1]
            pins[name] = {}
        elif section == 'pins' and words[:2] == ['+', 'LAYER']:
            pins[name]['layer'] = words[2]
            pins[name]['box'] = [int(words[4]), int(words[5]), int(words[8]), int(words[9])]
        elif section == 'pins' and words[:1] == ['+'] and words[1] in ('FIXED', 'PLACED', 'COVER'):
            pins[name]['at'] = (int(words[3]), int(words[4]))
            pins[name]['orient'] = words[6]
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

# each named pin touches the notch edge that it faces, and the GDS draws its metal up to that edge
failed_pins = 0
if arguments.pins:
    if not arguments.map:
        sys.exit('--pins needs --map')
    drawn_layers = {}
    for line in open(arguments.map):
        words = line.split()
        if len(words) == 4 and 'NET' in words[1].split(','):
            drawn_layers[words[0]] = (int(words[2]), int(words[3]))
    chosen = sorted(name for name in pins if fnmatch.fnmatchcase(name, arguments.pins))
    if not chosen:
        sys.exit('no pin matches %s in %s' % (arguments.pins, arguments.def_file))
    for name in chosen:
        pin = pins[name]
        if 'at' not in pin or 'box' not in pin or pin['orient'] != 'N':
            print('FAIL pin %s: no placed shape with orientation N in the DEF' % name)
            failed_pins += 1
            continue
        x, y = pin['at']
        x0, y0, x1, y1 = (value / units for value in (pin['box'][0] + x, pin['box'][1] + y, pin['box'][2] + x, pin['box'][3] + y))
        if x1 <= notch_x and abs(y0 - notch_y) < 1e-6:
            edge = 'upper'
        elif y1 <= notch_y and abs(x0 - notch_x) < 1e-6:
            edge = 'side'
        else:
            print('FAIL pin %s: %s (%.3f, %.3f) to (%.3f, %.3f) um ends on no notch edge' % (name, pin['layer'], x0, y0, x1, y1))
            failed_pins += 1
            continue
        if pin['layer'] not in drawn_layers:
            print('FAIL pin %s: layer %s is not in the map' % (name, pin['layer']))
            failed_pins += 1
            continue
        box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
        drawn = db.Region(top.begin_shapes_rec_touching(layout.layer(*drawn_layers[pin['layer']]), box))
        shape = db.Region(box)
        if not (shape - drawn).is_empty():
            print('FAIL pin %s: the GDS does not draw %s over the pin up to the %s edge' % (name, pin['layer'], edge))
            failed_pins += 1
    print('pins %s: %d of %d end on a notch edge, drawn' % (arguments.pins, len(chosen) - failed_pins, len(chosen)))
sys.exit(1 if total or failed_pins else 0)
