#!/usr/bin/env python3
"""Whether one LEF abstract of the macro is a drop-in for another.

usage: abstract_compare.py REFERENCE.lef CANDIDATE.lef [--macro NAME]

Passes when the candidate's macro has the reference's CLASS, FOREIGN, ORIGIN, SYMMETRY and SIZE, the
same pins in the same order with the same direction, use and port shapes, and the same obstruction
on the OVERLAP layer, which gives the footprint. The antenna figures of each pin, which describe the
wiring inside the block, and the obstructions on routing layers, which are that wiring, are counted
and reported but not compared. A file without the macro, a macro without SIZE, pins or an OVERLAP
obstruction, or any difference fails.
"""
import argparse
import re
import sys


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$' % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        sys.exit(f'abstract_compare: no macro {name} in {path}')
    body = match.group(1)
    macro = {'header': {}, 'pins': [], 'antenna': 0, 'overlap': None, 'obstructions': {}}
    pins = list(re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S))
    for pin in pins:
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        antenna = [line for line in lines if line.startswith('ANTENNA')]
        macro['antenna'] += len(antenna)
        kept = [re.sub(r'\s+', ' ', line) for line in lines if not line.startswith('ANTENNA')]
        macro['pins'].append((pin.group(1), kept))
    head = body[:pins[0].start()] if pins else body
    for key in ('CLASS', 'FOREIGN', 'ORIGIN', 'SYMMETRY', 'SIZE'):
        found = re.search(r'^\s*%s\s+([^;]*);' % key, head, re.M)
        macro['header'][key] = re.sub(r'\s+', ' ', found.group(1).strip()) if found else None
    obs = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            start = re.match(r'LAYER\s+(\S+)', line)
            if start:
                layer = start.group(1)
                macro['obstructions'].setdefault(layer, [])
                continue
            if line and layer:
                macro['obstructions'][layer].append(re.sub(r'\s+', ' ', line))
        macro['overlap'] = macro['obstructions'].pop('OVERLAP', None)
    if not macro['header']['SIZE'] or not macro['pins'] or not macro['overlap']:
        sys.exit(f'abstract_compare: {name} in {path} lacks SIZE, pins or an OVERLAP obstruction')
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--macro', default='slc')
    args = parser.parse_args()
    reference = read_macro(args.reference, args.macro)
    candidate = read_macro(args.candidate, args.macro)
    faults = []
    for key, value in reference['header'].items():
        if candidate['header'][key] != value:
            faults.append(f'{key}: {candidate["header"][key]} against {value}')
    names = [name for name, _ in reference['pins']]
    other = [name for name, _ in candidate['pins']]
    if names != other:
        missing = sorted(set(names) - set(other))
        extra = sorted(set(other) - set(names))
        faults.append(f'pins differ: missing {missing[:5]}, extra {extra[:5]}'
                      + ('' if missing or extra else ', or in another order'))
    else:
        for (name, lines), (_, others) in zip(reference['pins'], candidate['pins']):
            if lines != others:
                faults.append(f'pin {name}: direction, use or shapes differ')
    if candidate['overlap'] != reference['overlap']:
        faults.append('OVERLAP footprint differs')
    print(f'abstract: SIZE {reference["header"]["SIZE"]}, {len(names)} pins, OVERLAP footprint of '
          f'{len(reference["overlap"])} shape(s)')
    print(f'abstract: antenna lines {reference["antenna"]} and {candidate["antenna"]}, routing-layer '
          f'obstructions {sum(map(len, reference["obstructions"].values()))} and '
          f'{sum(map(len, candidate["obstructions"].values()))} shapes, not compared')
    for fault in faults[:20]:
        print(f'abstract: FAIL {fault}')
    if faults:
        print(f'abstract: FAIL {len(faults)} difference(s) between {args.reference} and {args.candidate}')
        return 1
    print(f'abstract: PASS {args.candidate} is a drop-in for {args.reference}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
