#!/usr/bin/env python3
"""XOR of two layouts, layer by layer, flattened from the top cell.

Every layer and datatype found in either file is compared, drawn shapes by XOR and texts by string
and place. The exit status is 0 only when both layouts read and nothing differs.
"""
import argparse
import collections
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument('first')
parser.add_argument('second')
parser.add_argument('--top', help='top cell of both layouts (default: the single top cell of each)')
parser.add_argument('--threads', type=int, default=1)
parser.add_argument('--examples', type=int, default=5, help='differing shapes printed for each layer')
args = parser.parse_args()
started = time.time()


def fail(message):
    print('gds_xor: %s' % message)
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail('%s: no such file' % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail('%s: %s' % (path, str(error).strip()))
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail('%s: no cell %s' % (path, args.top))
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            fail('%s: %d top cells, name one with --top' % (path, len(tops)))
        top = layout.cell(tops[0])
    return layout, top


first, first_top = load(args.first)
second, second_top = load(args.second)
if first_top.name != second_top.name:
    fail('top cells differ: %s against %s' % (first_top.name, second_top.name))
if abs(first.dbu - second.dbu) > 1e-9:
    fail('database units differ: %g against %g um' % (first.dbu, second.dbu))
print('gds_xor: %s against %s, top %s, read in %.1f s' % (args.first, args.second, first_top.name,
                                                          time.time() - started))


infos = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)


def layer_index(layout, key):
    index = layout.find_layer(infos[key])
    if index is None:
        index = layout.insert_layer(infos[key])
    return index


def texts(top, index):
    found = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


# the XOR runs on the hierarchy, which both layouts share, and gives the flat result; each layer
# costs a few seconds of set-up however few shapes it holds
store = db.DeepShapeStore()
store.threads = args.threads
differing = 0
for key in sorted(infos):
    layer_started = time.time()
    first_index = layer_index(first, key)
    second_index = layer_index(second, key)
    first_region = db.Region(first_top.begin_shapes_rec(first_index), store)
    second_region = db.Region(second_top.begin_shapes_rec(second_index), store)
    region = first_region ^ second_region
    region.flatten()
    first_texts = texts(first_top, first_index)
    second_texts = texts(second_top, second_index)
    text_changes = (first_texts - second_texts) + (second_texts - first_texts)
    status = 'same'
    if not region.is_empty() or text_changes:
        status = 'DIFFERS'
        differing += 1
    print('%5d/%-3d %-7s %9d and %9d shapes, %d differ (%.4f um2); %d and %d texts, %d differ; %.1f s' % (
        key[0], key[1], status, first_region.count(), second_region.count(), region.count(),
        region.area() * first.dbu * first.dbu, sum(first_texts.values()), sum(second_texts.values()),
        sum(text_changes.values()), time.time() - layer_started), flush=True)
    for polygon in list(region.each())[:args.examples]:
        box = polygon.bbox().to_dtype(first.dbu)
        print('      shape (%.3f, %.3f) (%.3f, %.3f)' % (box.left, box.bottom, box.right, box.top))
    for (string, x, y), count in list(text_changes.items())[:args.examples]:
        print('      text %s at (%.3f, %.3f)' % (string, x * first.dbu, y * first.dbu))

print('gds_xor: %d of %d layers differ, %.1f s on %d threads' % (
    differing, len(infos), time.time() - started, args.threads))
sys.exit(1 if differing else 0)
