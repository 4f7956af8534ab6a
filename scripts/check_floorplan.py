#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# which way each memory's pins face (R0 pins down, MX pins up) in each topology: to the lanes, the
# binning and the correction
CORRECTION = {'CB0': 'FS', 'CB1': 'N', 'CB2': 'FS', 'CB3': 'N'}
ORIENTATIONS = {
    'row': {'LB0': 'N', 'LB1': 'N', 'LB2': 'N', 'LB3': 'FS', 'LB4': 'FS', 'BIN_I': 'FS', 'BIN_Q': 'FS', **CORRECTION},
    'column': {'LB0': 'N', 'LB1': 'FS', 'LB2': 'N', 'LB3': 'FS', 'LB4': 'N', 'BIN_I': 'FS', 'BIN_Q': 'FS', **CORRECTION},
    'rows': {'LB0': 'N', 'LB1': 'N', 'LB2': 'FS', 'LB3': 'FS', 'LB4': 'FS', 'BIN_I': 'FS', 'BIN_Q': 'FS', **CORRECTION},
}
# the outline's goals: the bounding box's aspect ratio and the notch's shares of it
ASPECT_TOLERANCE = 0.05
NOTCH_TOLERANCE = 0.03
ORIENT_NAMES = {'N': 'R0', 'FS': 'MX'}
LAYER_ORDER = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
PASS_THROUGH = {'A': 'X', 'CLK': 'GCLK'}

failures = []


def fail(message):
    failures.append(message)
    print('FAIL ' + message)


def settings():
    script = ('source flow/settings.tcl\n'
              'foreach name {utilization aspect_ratio notch_width_share notch_height_share edge_margin halo_x halo_y '
              'utilization_limit scan_enable_fanout tech_lef cell_lef channel_min lb_master scan_sync_first_stage notch_pin_inset clean_band_width '
              'floorplan_topology} '
              '{ puts "$name\\t[set $name]" }\n'
              'dict for {role pattern} $macro_roles { puts "role_$role\\t$pattern" }\n'
              'puts "macro_lefs\\t[join $macro_lefs { }]"\n'
              'dict for {clock chains} $scan_chains { puts "chains_$clock\\t[join $chains { }]" }\n')
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split('\t', 1)
        values[name] = value
    return values


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE' and name is None:
                    site = words[1]
                elif site and words[0] == 'SIZE':
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif line.startswith('MACRO'):
                    name = words[1]
                    masters[name] = {'class': '', 'size': (0.0, 0.0), 'supplies': set()}
                elif name and words[0] == 'CLASS' and not masters[name]['class']:
                    masters[name]['class'] = words[1]
                    masters[name]['spacer'] = len(words) > 2 and words[2].rstrip(';') == 'SPACER'
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'PIN':
                    pin = words[1]
                elif name and words[0] == 'USE' and words[1] in ('POWER', 'GROUND', 'POWER;', 'GROUND;'):
                    masters[name]['supplies'].add(pin)
    return masters, sites


def read_def(path):
    layout = {'components': {}, 'pins': {}, 'rows': [], 'nets': {}, 'special': {}, 'shapes': [], 'die': []}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    layout['dbu'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                    layout['die'] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == 'ROW':
                    layout['rows'].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ';' or (section in ('PINS', 'NETS', 'SPECIALNETS') and statement[0] != '-'):
                continue
            record(layout, section, statement)
            statement = []
    return layout


def record(layout, section, words):
    name = words[1]
    if section == 'COMPONENTS':
        entry = {'master': words[2], 'status': None}
        for status in ('PLACED', 'FIXED', 'FIRM'):
            if status in words:
                index = words.index(status)
                entry.update(status=status, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        layout['components'][name] = entry
    elif section == 'PINS':
        layers = []
        for index, word in enumerate(words):
            if word == 'LAYER':
                numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
                layers.append((words[index + 1], numbers))
        location = None
        for status in ('PLACED', 'FIXED'):
            if status in words:
                index = words.index(status)
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        boxes = []
        for layer, (x0, y0, x1, y1) in layers:
            if location and location[2] == 'N':
                boxes.append((layer, (location[0] + x0, location[1] + y0, location[0] + x1, location[1] + y1)))
        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INOUT'
        layout['pins'][name] = {'net': words[words.index('NET') + 1], 'boxes': boxes, 'special': 'SPECIAL' in words,
                                'direction': direction}
    elif section in ('NETS', 'SPECIALNETS'):
        connections = []
        index = 2
        while index < len(words) and words[index] == '(':
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        target = 'nets' if section == 'NETS' else 'special'
        layout[target][name] = connections
        routed = [k for k, word in enumerate(words) if word in ('ROUTED', 'NEW', 'FIXED', 'COVER')]
        for k in routed:
            if k + 1 < len(words) and words[k + 1] in LAYER_ORDER:
                layout['shapes'].append((name, words[k + 1], section, words[k + 2:k + 16]))


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description='Holds a placed layout of slc to its floorplan and scan targets.')
    parser.add_argument('placed', help='DEF of the placed design')
    parser.add_argument('--floorplan', help='DEF of the floorplan, for the starting utilization')
    parser.add_argument('--utilization', help='planned starting utilization, where an outline was kept from an earlier layout')
    arguments = parser.parse_args()

    values = settings()
    if arguments.utilization:
        values['utilization'] = arguments.utilization
    masters, sites = read_lef([values['tech_lef'], values['cell_lef']] + values['macro_lefs'].split())
    row_height = round(sites['CoreSite'][1] * 1000)
    layout = read_def(arguments.placed)
    dbu = layout['dbu']
    die = layout['die']
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    margin = float(values['edge_margin']) * dbu

    # outline: an L with the notch at the south-west corner
    if len(die) != 6:
        fail('die is not an L: %d corners' % len(die))
        notch = (0, 0)
    else:
        inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
        notch = inner[0] if inner else (0, 0)
        if not inner or inside_polygon(notch[0] / 2, notch[1] / 2, die):
            fail('die has no south-west notch')
    aspect = width / height
    print('die %.2f x %.2f um (%.2f:1), notch %.2f x %.2f um' % (width / dbu, height / dbu, aspect, notch[0] / dbu, notch[1] / dbu))
    if abs(aspect - float(values['aspect_ratio'])) > ASPECT_TOLERANCE:
        fail('aspect ratio %.2f, planned %s within %.2f' % (aspect, values['aspect_ratio'], ASPECT_TOLERANCE))
    if abs(notch[0] / width - float(values['notch_width_share'])) > NOTCH_TOLERANCE or \
            abs(notch[1] / height - float(values['notch_height_share'])) > NOTCH_TOLERANCE:
        fail('notch %.1f%% x %.1f%% of the bounding box, planned %.0f%% x %.0f%% within %.0f points' % (
            100 * notch[0] / width, 100 * notch[1] / height, 100 * float(values['notch_width_share']),
            100 * float(values['notch_height_share']), 100 * NOTCH_TOLERANCE))
    core = [(max(margin, min(x, width - margin)), max(margin, min(y, height - margin))) for x, y in die]
    core = [(notch[0] + margin if x == notch[0] else x, notch[1] + margin if y == notch[1] else y) for x, y in core]

    # macros: legal, facing their logic, apart by their halos
    halo_x = float(values['halo_x']) * dbu
    halo_y = float(values['halo_y']) * dbu
    facing = ORIENTATIONS.get(values['floorplan_topology'])
    if facing is None:
        fail('floorplan topology %s is unknown' % values['floorplan_topology'])
        facing = {}
    macros = {}
    for name, component in layout['components'].items():
        master = masters.get(component['master'])
        if master is None:
            fail('%s: master %s not in the LEF' % (name, component['master']))
            continue
        if master['class'] != 'BLOCK':
            continue
        w, h = (round(size * dbu) for size in master['size'])
        if component['status'] not in ('FIXED', 'FIRM'):
            fail('macro %s is not fixed' % name)
            continue
        box = (component['x'], component['y'], component['x'] + w, component['y'] + h)
        macros[name] = box
        orient = component['orient']
        roles = []
        for key, pattern in values.items():
            match = re.search(pattern.replace('\\M', '\\b'), name) if key.startswith('role_') else None
            if match:
                roles.append(key[len('role_'):] + [group for group in match.groups() if group][0].upper())
        if orient not in ORIENT_NAMES:
            fail('macro %s in orientation %s, only R0 and MX are allowed' % (name, orient))
        elif len(roles) != 1 or roles[0] not in facing:
            fail('macro %s has no role in the floorplan' % name)
        elif orient != facing[roles[0]]:
            fail('macro %s in %s, its pins must face its logic in %s' % (name, ORIENT_NAMES[orient], ORIENT_NAMES[facing[roles[0]]]))
        if box[0] % 5 or box[1] % 5:
            fail('macro %s off the manufacturing grid' % name)
        if box[0] % 480 or box[1] % 3780:
            fail('macro %s off the site and row grid' % name)
        corners = [(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])]
        if not all(inside_polygon(x + (1 if x == box[0] else -1), y + (1 if y == box[1] else -1), core) for x, y in corners):
            fail('macro %s reaches into the edge margin or the notch' % name)
    if len(macros) != 11:
        fail('%d macros, expected 11' % len(macros))
    halos = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for name, b in macros.items()}
    for name, box in macros.items():
        for other, halo in halos.items():
            if other != name and overlaps(box, halo):
                fail('macro %s lies in the halo of %s' % (name, other))

    # cells: inside the core polygon, out of the halos, and the utilization
    cell_area = 0.0
    kept_out = 0
    outside = 0
    unplaced = 0
    for name, component in layout['components'].items():
        master = masters.get(component['master'])
        if master is None or master['class'] == 'BLOCK':
            continue
        w, h = (round(size * dbu) for size in master['size'])
        # filler and decap cells (CORE SPACER) fill the rows of a routed layout, which an ECO's check
        # reads; they are no logic and count in no utilization, but are held to the core and halos
        if not master.get('spacer'):
            cell_area += w * h
        if component['status'] is None:
            unplaced += 1
            continue
        box = (component['x'], component['y'], component['x'] + w, component['y'] + h)
        if not inside_polygon((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, core):
            outside += 1
        if any(overlaps(box, halo) for halo in halos.values()):
            kept_out += 1
    if unplaced:
        fail('%d cells are not placed' % unplaced)
    if outside:
        fail('%d cells outside the core, in the margins or the notch' % outside)
    if kept_out:
        fail('%d cells in the halos of the macros' % kept_out)
    row_area = 0
    for x, y, length in layout['rows']:
        row_box = (x, y, x + length, y + row_height)
        row_area += length * row_height
        if any(overlaps(row_box, halo) for halo in halos.values()):
            fail('a row at (%.2f, %.2f) runs into a halo' % (x / dbu, y / dbu))
            break
    utilization = cell_area / row_area if row_area else 0
    print('placed utilization %.3f (cells %.0f um2 over %.0f um2 of rows)' % (utilization, cell_area / dbu / dbu, row_area / dbu / dbu))
    if utilization > float(values['utilization_limit']):
        fail('placed utilization %.3f over the limit %s' % (utilization, values['utilization_limit']))
    if arguments.floorplan:
        start = read_def(arguments.floorplan)
        start_area = sum(masters[c['master']]['size'][0] * masters[c['master']]['size'][1]
                         for c in start['components'].values() if masters[c['master']]['class'] != 'BLOCK')
        start_rows = sum(length * row_height for _, _, length in start['rows']) / dbu / dbu
        start_utilization = start_area / start_rows
        print('starting utilization %.3f (synthesized cells %.0f um2)' % (start_utilization, start_area))
        if abs(start_utilization - float(values['utilization'])) > 0.01:
            fail('starting utilization %.3f, planned %s' % (start_utilization, values['utilization']))

    # pins on their edges, west and east partners level
    pin_edges = {}
    inset = round(float(values['notch_pin_inset']) * dbu)
    for name, pin in layout['pins'].items():
        if pin['special']:
            continue
        if not pin['boxes']:
            fail('pin %s is not placed' % name)
            continue
        layer, (x0, y0, x1, y1) = pin['boxes'][0]
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index('TopMetal1'):
            fail('pin %s on %s, above TopMetal1' % (name, layer))
        if x0 == 0:
            edge = 'west'
        elif x1 == width:
            edge = 'east'
        elif y1 == height:
            edge = 'north'
        elif 0 <= y0 - notch[1] <= inset and x1 <= notch[0] or 0 <= x0 - notch[0] <= inset and y1 <= notch[1]:
            edge = 'notch'
        else:
            edge = 'inside'
        pin_edges[name] = (edge, layer, y0, y1)
    for name, (edge, layer, y0, y1) in pin_edges.items():
        base = re.sub(r'\[\d+\]$', '', name)
        if base.startswith(('lead_', 'lag_')) or base in ('pix_clk', 'apb_clk', 'pix_rst_n', 'apb_rst_n', 'inst_id'):
            wanted = 'north'
        elif base.startswith('out_'):
            wanted = 'notch'
        elif base.startswith('apbw_') or base.endswith('_w'):
            wanted = 'west'
        elif base.startswith('apbe_') or base.endswith('_e'):
            wanted = 'east'
        else:
            wanted = None
        if wanted and edge != wanted:
            fail('pin %s on the %s edge, planned %s' % (name, edge, wanted))
        if wanted == 'west':
            partner = name.replace('apbw_', 'apbe_').replace('scan_in_w', 'scan_out_e').replace('_w', '_e')
            if partner not in pin_edges:
                fail('pin %s has no east partner %s' % (name, partner))
            elif pin_edges[partner][1:] != (layer, y0, y1):
                fail('pins %s and %s are not level on one layer' % (name, partner))

    # supplies: every instance on VDD and VSS, and the grid over each memory
    for net, pins in (('VDD', {'VDD', 'VDD!', 'VDDARRAY!'}), ('VSS', {'VSS', 'VSS!'})):
        connections = layout['special'].get(net)
        if connections is None:
            fail('no supply net %s' % net)
            continue
        wildcard = {pin for inst, pin in connections if inst == '*'}
        explicit = {(inst, pin) for inst, pin in connections if inst not in ('*', 'PIN')}
        for name, component in layout['components'].items():
            master = masters.get(component['master'])
            if master is None:
                continue
            for pin in master['supplies'] & pins:
                if pin not in wildcard and (name, pin) not in explicit:
                    fail('supply pin %s/%s is not on %s' % (name, pin, net))
        if not any(pin.get('special') and pin['net'] == net for pin in layout['pins'].values()):
            fail('supply net %s has no block pin' % net)
    grid = defaultdict(list)
    band = float(values['clean_band_width']) * dbu
    margin_boxes = [(0, notch[1], band, height), (0, notch[1], notch[0] + band, notch[1] + band),
                    (notch[0], 0, notch[0] + band, notch[1] + band), (width - band, 0, width, height)]
    for net, layer, section, words in layout['shapes']:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index('TopMetal1'):
            fail('net %s has wiring on %s, above TopMetal1' % (net, layer))
        numbers = [int(word) for word in words[:12] if word.lstrip('-').isdigit()]
        if section == 'SPECIALNETS' and len(numbers) >= 5:
            half = numbers[0] / 2
            x0, y0, x1, y1 = numbers[1], numbers[2], numbers[3], numbers[4]
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            grid[(net, layer)].append(box)
            if any(overlaps(box, margin_box) for margin_box in margin_boxes) or \
                    not inside_polygon((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, die):
                fail('%s wiring on %s in a clean band or the notch' % (net, layer))
    for name, box in macros.items():
        for net in ('VDD', 'VSS'):
            if not any(overlaps(box, strap) for strap in grid[(net, 'Metal5')]):
                fail('no Metal5 %s strap crosses memory %s' % (net, name))

    # scan: eight chains from scan_in_w[i] to the lockup latch before scan_out_e[i], each on one clock
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in layout['nets'].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == 'PIN':
                if layout['pins'].get(pin, {}).get('direction') == 'INPUT':
                    drivers[net] = ('PIN', pin)
                else:
                    loads[net].append((inst, pin))
            elif pin in ('Q', 'X', 'GCLK', 'Y', 'Q_N'):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def through_buffers(net):
        found = []
        frontier = [net]
        while frontier:
            for inst, pin in loads.get(frontier.pop(), []):
                master = layout['components'].get(inst, {}).get('master', '')
                if pin == 'A' and master.startswith(('sg13g2_buf', 'sg13g2_dlygate')):
                    frontier.append(pin_net.get((inst, 'X')))
                elif pin == 'A' and master.startswith('sg13g2_inv'):
                    frontier.append(pin_net.get((inst, 'Y')))
                else:
                    found.append((inst, pin))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, 'CLK'))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == 'PIN':
                return pin
            inputs = [k for k, v in PASS_THROUGH.items() if v == pin]
            net = pin_net.get((source, inputs[0])) if inputs else None
        return None

    scan_flops = {name for name, component in layout['components'].items() if component['master'].startswith('sg13g2_sdf')}
    chained = set()
    chain_clocks = {}
    for key, value in values.items():
        if key.startswith('chains_'):
            for chain in value.split():
                chain_clocks[int(chain)] = key[len('chains_'):]
    if sorted(chain_clocks) != list(range(8)):
        fail('the settings name chains %s, not eight' % sorted(chain_clocks))
    for chain, clock in sorted(chain_clocks.items()):
        net = layout['pins'].get('scan_in_w[%d]' % chain, {}).get('net')
        order = []
        last = None
        while net is not None:
            next_net = None
            for inst, pin in through_buffers(net):
                if pin == 'SCD' and inst not in chained:
                    order.append(inst)
                    chained.add(inst)
                    next_net = pin_net.get((inst, 'Q'))
                    break
                if pin == 'D' and re.search(r'u_lockup%d\b' % chain, inst):
                    last = inst
            if next_net is None:
                break
            net = next_net
        if last is None or not order:
            fail('chain %d does not run from scan_in_w[%d] through scan flops to u_lockup%d' % (chain, chain, chain))
            continue
        if ('PIN', 'scan_out_e[%d]' % chain) not in through_buffers(pin_net.get((last, 'Q'))):
            fail('the lockup latch of chain %d does not drive scan_out_e[%d]' % (chain, chain))
        clocks = {clock_of(inst) for inst in order}
        if clocks != {clock}:
            fail('chain %d is clocked by %s, planned %s' % (chain, sorted(c or 'nothing' for c in clocks), clock))
        if re.search(values['scan_sync_first_stage'], order[-1]):
            fail('chain %d ends on the first stage of a synchronizer, %s' % (chain, order[-1]))
        print('chain %d: %d flops on %s' % (chain, len(order), clock))
    missing = scan_flops - chained
    if missing:
        fail('%d scan flops on no chain, such as %s' % (len(missing), sorted(missing)[0]))

    # scan enable: a buffer tree from scan_en_w to every scan flop, within the fanout limit
    fanout = int(values['scan_enable_fanout'])
    root = layout['pins'].get('scan_en_w', {}).get('net')
    reached = set()
    frontier = [root] if root else []
    while frontier:
        net = frontier.pop()
        if len(loads.get(net, [])) > fanout and any(pin == 'SCE' for _, pin in loads[net]):
            fail('scan enable net %s drives %d pins, over %d' % (net, len(loads[net]), fanout))
        for inst, pin in loads.get(net, []):
            master = layout['components'].get(inst, {}).get('master', '')
            if pin == 'SCE':
                reached.add(inst)
            elif pin == 'A' and master.startswith('sg13g2_buf'):
                frontier.append(pin_net.get((inst, 'X')))
            elif pin == 'A' and master.startswith('sg13g2_inv'):
                frontier.append(pin_net.get((inst, 'Y')))
    if scan_flops - reached:
        fail('%d scan flops have no enable from scan_en_w' % len(scan_flops - reached))

    print('%d passed, %d failed' % (0 if failures else 1, len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
