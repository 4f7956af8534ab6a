import argparse
import re
import sys

parser = argparse.ArgumentParser(description='turn output ports of a netlist\'s top module into internal wires')
parser.add_argument('--top', required=True)
parser.add_argument('--port', action='append', required=True)
parser.add_argument('netlist')
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r'\bmodule\s+%s\s*\((.*?)\);' % re.escape(args.top), text, re.S)
if header is None:
    sys.exit('no module %s in %s' % (args.top, args.netlist))
ports = [port.strip() for port in header.group(1).split(',')]
for port in args.port:
    if port not in ports:
        sys.exit('module %s has no port %s' % (args.top, port))
kept = [port for port in ports if port not in args.port]
body_start = header.end()
body_end = text.index('endmodule', body_start)
body = text[body_start:body_end]

for port in args.port:
    declaration = re.compile(r'^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;' % re.escape(port), re.M)
    body, count = declaration.subn(lambda match: '%swire%s %s;' % (match.group(1), match.group(2) or '', port), body)
    if count != 1:
        sys.exit('output %s is declared %d times in %s' % (port, count, args.top))

sys.stdout.write(text[:header.start()] + 'module %s (%s);' % (args.top, ',\n    '.join(kept)) + body + text[body_end:])
