import argparse
import re
import sys

parser = argparse.ArgumentParser(description='fail on router markers or negative slack of a routed level that the pending list does not name')
parser.add_argument('--level', required=True)
parser.add_argument('--drc', required=True, action='append',
                    help='the router\'s report of the markers left, one for each routing session')
parser.add_argument('--slack', help='the route stage\'s corner table on extracted wires')
parser.add_argument('--timing', action='append', default=[],
                    help='a timing log with lines "timing NAME CORNER: setup X ns, hold Y ns"')
parser.add_argument('--pending', required=True)
args = parser.parse_args()

pending = {}
for line in open(args.pending):
    words = line.split(None, 1)
    if words and not line.startswith('#'):
        pending[words[0]] = words[1].strip() if len(words) > 1 else ''

failures = []

markers = sum(open(report).read().count('violation type') for report in args.drc)
key = 'flow:%s:router_markers' % args.level
print('%s: %d router markers' % (args.level, markers))
if markers and key not in pending:
    failures.append('%d router markers, and no pending row %s' % (markers, key))
elif not markers and key in pending:
    failures.append('no router markers, but the pending row %s stands' % key)

corners = {}
sources = ([args.slack] if args.slack else []) + args.timing
for source in sources:
    found = 0
    for line in open(source):
        match = re.match(r'^(\w+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$', line) or \
            re.match(r'^timing (\S+ \w+): setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns\s*$', line)
        if match:
            corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            found += 1
    if not found:
        failures.append('no corner rows in %s' % source)
if not sources:
    failures.append('no slack report given')
negative = []
for corner, (setup, hold) in sorted(corners.items()):
    print('%s: %s setup %+.3f hold %+.3f ns' % (args.level, corner, setup, hold))
    for kind, slack in (('setup', setup), ('hold', hold)):
        if slack < 0:
            negative.append('%s %s %+.3f' % (corner, kind, slack))
key = 'flow:%s:slack' % args.level
if negative and key not in pending:
    failures.append('negative slack (%s), and no pending row %s' % (', '.join(negative), key))
elif corners and not negative and key in pending:
    failures.append('no negative slack, but the pending row %s stands' % key)

for failure in failures:
    print('FAIL %s: %s' % (args.level, failure))
sys.exit(1 if failures else 0)
