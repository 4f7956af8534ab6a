#!/usr/bin/env python3
"""Where the placer put each unit of the macro, and each clock gate against the registers it clocks.

usage: unit_places.py DEF [DEF ...]

For each DEF, every placed standard cell whose instance name starts with a unit's path is given to
that unit; cells that synthesis named without a path, memories and fill are left out. A unit's line
gives its cell count, the mean place of its cells and the span from the 10th to the 90th percentile
in x and y, in um. Each clock gate's line gives its place, the mean place of the registers of its
group and the median and largest Manhattan distance from the gate to them. A DEF without
components, or a gate without registers, is an error.
"""
import re
import statistics
import sys

UNITS = [
    ('u_engine.u_row_engine', 'row engine'),
    ('u_engine.g_lane', 'column lanes'),
    ('u_engine.u_sequencer', 'sequencer'),
    ('u_engine.u_line_buffer', 'line buffer'),
    ('u_correction', 'correction'),
    ('u_binning', 'binning'),
    ('u_scale', 'scale'),
    ('u_fit', 'fit'),
    ('u_regs', 'APB and registers'),
    ('u_apb', 'APB and registers'),
    ('u_intake', 'intake'),
    ('u_lead', 'intake'),
    ('u_lag', 'intake'),
]

# gate instance and the pattern of the registers behind it
GATES = [
    ('u_engine.u_lane_gate.u_cell', r'u_engine\.g_lane\[\d+\]\.'),
    ('u_engine.u_row_engine.u_window_gate.u_cell', r'u_engine\.u_row_engine\.g_rank\[\d+\]\.window\['),
    ('u_engine.u_sequencer.u_taps_gate.u_cell', r'u_engine\.u_sequencer\.active_taps\['),
    ('u_regs.u_pending_gate.u_cell', r'u_regs\.tap_q\['),
]


def load(path):
    cells = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            start = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if start:
                name = (start.group(1).replace('\\', ''), start.group(2))
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if place and name:
                cells[name[0]] = (name[1], int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0)
                name = None
    if not cells:
        sys.exit(f'unit_places: no placed components in {path}')
    return cells


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def percentile(values, fraction):
    return values[int(fraction * (len(values) - 1))]


def report(path):
    cells = load(path)
    print(f'{path}: {len(cells)} components')
    units = {}
    for name, (master, x, y) in cells.items():
        unit = unit_of(name)
        if unit and not master.startswith('RM_') and 'fill' not in master.lower():
            units.setdefault(unit, []).append((x, y))
    for unit, places in sorted(units.items(), key=lambda item: -len(item[1])):
        xs = sorted(x for x, _ in places)
        ys = sorted(y for _, y in places)
        print(f'  unit {unit:18s} {len(places):6d} cells, mean {statistics.mean(xs):5.0f},{statistics.mean(ys):5.0f}'
              f'  x {percentile(xs, 0.1):5.0f}..{percentile(xs, 0.9):5.0f}'
              f'  y {percentile(ys, 0.1):5.0f}..{percentile(ys, 0.9):5.0f}')
    for gate, pattern in GATES:
        if gate not in cells:
            continue
        _, gx, gy = cells[gate]
        registers = [(x, y) for name, (master, x, y) in cells.items()
                     if re.match(pattern, name) and re.search(r'_s?df', master)]
        if not registers:
            sys.exit(f'unit_places: no registers behind {gate} in {path}')
        distances = sorted(abs(x - gx) + abs(y - gy) for x, y in registers)
        mx = statistics.mean(x for x, _ in registers)
        my = statistics.mean(y for _, y in registers)
        print(f'  gate {gate} at {gx:.0f},{gy:.0f}: {len(registers)} registers, mean {mx:.0f},{my:.0f},'
              f' median {statistics.median(distances):.0f} um, largest {distances[-1]:.0f} um away')


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for argument in sys.argv[1:]:
        report(argument)
