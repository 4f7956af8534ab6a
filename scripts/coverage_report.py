#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

BRANCH_KINDS = {'if', 'else', 'elsif', 'case', 'cond_then', 'cond_else'}
LINE_KINDS = {'block'}
POINT_LINE = re.compile(r"^C '(.*)' (\d+)$")


class DataError(Exception):
    pass


def parse_lines(text):
    lines = set()
    for part in text.split(','):
        if not part:
            continue
        if '-' in part:
            first, last = part.split('-', 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


def read_points(path):
    points = []
    with open(path, errors='replace') as data:
        header = data.readline()
        if not header.startswith('# SystemC::Coverage'):
            raise DataError(f'{path}: no coverage header')
        for number, line in enumerate(data, start=2):
            line = line.rstrip('\n')
            if not line:
                continue
            match = POINT_LINE.match(line)
            if not match:
                raise DataError(f'{path}:{number}: not a coverage point')
            fields = {}
            for item in match.group(1).split('\x01')[1:]:
                if '\x02' not in item:
                    raise DataError(f'{path}:{number}: key without a value')
                key, value = item.split('\x02', 1)
                fields[key] = value
            for key in ('f', 'l', 'n', 't', 'page', 'o'):
                if key not in fields:
                    raise DataError(f'{path}:{number}: point without {key}')
            try:
                line_number = int(fields['l'])
                column = int(fields['n'])
                lines = parse_lines(fields.get('S', ''))
            except ValueError:
                raise DataError(f'{path}:{number}: line or column is not a number')
            points.append({
                'file': fields['f'],
                'line': line_number,
                'column': column,
                'kind': fields['o'],
                'module': fields['page'].split('/', 1)[-1].split('__', 1)[0],
                'lines': lines,
                'count': int(match.group(2)),
            })
    if not points:
        raise DataError(f'{path}: no coverage points')
    return points


def rtl_files(design_path):
    with open(design_path) as design:
        files = json.load(design)['files']
    for path in files:
        if not os.path.isfile(path):
            raise DataError(f'{design_path}: {path} does not exist')
    return [os.path.normpath(path) for path in files]


def source_text(path, line, cache):
    if path not in cache:
        with open(path, errors='replace') as source:
            cache[path] = source.read().splitlines()
    text = cache[path]
    return text[line - 1].strip() if 0 < line <= len(text) else ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('data', help='merged coverage data')
    parser.add_argument('--design', required=True)
    parser.add_argument('--min', type=float, default=90.0)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        counted = rtl_files(args.design)
        points = read_points(args.data)
    except (DataError, OSError, ValueError, KeyError) as error:
        print(f'coverage: {error}')
        return 2

    # instances of a module count as one, so points are keyed by place and summed
    branches = defaultdict(int)
    lines = defaultdict(int)
    modules = {}
    for point in points:
        path = os.path.normpath(point['file'])
        if path not in counted:
            continue
        kind = point['kind']
        if kind not in BRANCH_KINDS | LINE_KINDS:
            print(f'coverage: {path}:{point["line"]}: unknown point kind {kind}')
            return 2
        modules[path] = point['module']
        if kind in BRANCH_KINDS:
            branches[(path, point['line'], point['column'], kind)] += point['count']
        for line in point['lines'] | {point['line']}:
            lines[(path, line)] = max(lines[(path, line)], point['count'])

    if not lines:
        print(f'coverage: {args.data}: no point in the design files')
        return 2

    # per module
    table = defaultdict(lambda: [0, 0, 0, 0])
    for (path, _), count in lines.items():
        table[modules[path]][1] += 1
        table[modules[path]][0] += count > 0
    for (path, *_), count in branches.items():
        table[modules[path]][3] += 1
        table[modules[path]][2] += count > 0

    # shares are cut, not rounded, so that a printed 90.0% never fails
    def share(hit, total):
        return 100.0 * hit / total if total else 100.0

    def cut(value):
        return math.floor(value * 10) / 10

    def row(name, hit_lines, all_lines, hit_branches, all_branches):
        return (f'{name:<20} {hit_lines:>6} / {all_lines:<6} {cut(share(hit_lines, all_lines)):6.1f}%'
                f'   {hit_branches:>6} / {all_branches:<6} {cut(share(hit_branches, all_branches)):6.1f}%')

    total = [sum(values[i] for values in table.values()) for i in range(4)]
    report = [f'{"module":<20} {"lines":>24}   {"branches":>24}']
    for name in sorted(table):
        report.append(row(name, *table[name]))
    report.append(row('total', *total))
    silent = sorted(set(counted) - set(modules))
    if silent:
        report.append('')
        report.append('files without line or branch points: ' + ' '.join(silent))

    # what was not reached
    cache = {}
    uncovered = []
    for (path, line), count in sorted(lines.items()):
        if count == 0:
            uncovered.append(f'{path}:{line}  {modules[path]}  line  {source_text(path, line, cache)}')
    for (path, line, column, kind), count in sorted(branches.items()):
        if count == 0:
            uncovered.append(f'{path}:{line}:{column}  {modules[path]}  {kind}  {source_text(path, line, cache)}')

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'report.txt'), 'w') as out:
        out.write('\n'.join(report) + '\n')
    with open(os.path.join(args.out, 'uncovered.txt'), 'w') as out:
        out.write('\n'.join(uncovered) + ('\n' if uncovered else ''))
    print('\n'.join(report))

    line_share = share(total[0], total[1])
    branch_share = share(total[2], total[3])
    if line_share < args.min or branch_share < args.min:
        print(f'coverage FAIL: lines {cut(line_share):.1f}%, branches {cut(branch_share):.1f}%, '
              f'each must reach {args.min:g}%; see {os.path.join(args.out, "uncovered.txt")}')
        return 1
    print(f'coverage PASS: lines {cut(line_share):.1f}%, branches {cut(branch_share):.1f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
