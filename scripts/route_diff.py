#!/usr/bin/env python3
"""Compare the routed signal nets of two DEF files, net by net.

A net counts as rerouted when its wiring (every ROUTED/NEW statement, in any order) differs between
the two files, or when it exists in only one of them. Nets whose connections changed while their
wiring stayed the same are listed apart. With --touched FILE (lines 'rerouted NAME' or bare names)
each rerouted net is put in a class: routed again by the ECO, or changed by the router although the
ECO left its wiring in place.

It lists and counts; it judges nothing. Usage:
    route_diff.py START.def FINAL.def [--touched CELLS.rpt] [--list OUT]
Stops with an error when a file has no NETS section or a net entry cannot be read.
"""
import argparse
import re
import sys
from collections import Counter


def read_nets(path):
    nets = {}
    with open(path) as f:
        inside = False
        entry = []
        for line in f:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                parse_net(text, nets, path)
    if not inside:
        sys.exit(f"route_diff: {path}: no NETS section")
    if entry:
        sys.exit(f"route_diff: {path}: an unfinished net entry at the end of NETS")
    return nets


def parse_net(text, nets, path):
    m = re.match(r"- (\S+)\s*(.*);$", text)
    if not m:
        sys.exit(f"route_diff: {path}: unreadable net entry: {text[:120]}")
    name, rest = m.group(1), m.group(2)
    head, _, routing = rest.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0])))
    statements = Counter()
    if routing:
        for part in re.split(r"\bNEW\b", routing):
            part = " ".join(part.split())
            if part:
                statements[part] += 1
    nets[name] = (pins, statements)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", help="the ECO's cell report, with its 'rerouted NAME' lines")
    parser.add_argument("--list", help="write every rerouted net with its class to this file")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    touched = set()
    if args.touched:
        with open(args.touched) as f:
            for line in f:
                words = line.split()
                if len(words) == 2 and words[0] == "rerouted":
                    touched.add(words[1])
                elif len(words) == 1:
                    touched.add(words[0])
        if not touched:
            sys.exit(f"route_diff: {args.touched}: no net names")

    classes = {}
    for name in sorted(set(start) | set(final)):
        if name not in final:
            kind = "gone"
        elif name not in start:
            kind = "new"
        elif start[name][1] != final[name][1]:
            kind = "wiring"
        elif start[name][0] != final[name][0]:
            kind = "pins-only"
        else:
            continue
        if kind in ("new", "wiring"):
            if args.touched:
                kind += "/eco" if name in touched else "/router"
        classes[name] = kind

    counts = Counter(classes.values())
    rerouted = sum(n for k, n in counts.items() if not k.startswith("pins-only"))
    print(f"route_diff: {len(start)} nets in {args.start}, {len(final)} in {args.final}")
    for kind in sorted(counts):
        print(f"route_diff: {kind:16s} {counts[kind]}")
    print(f"route_diff: rerouted {rerouted} (wiring changed, gone or new)")
    if args.touched:
        missing = sorted(n for n in touched if n not in classes and n in final)
        print(f"route_diff: {len(missing)} nets the ECO routed again came out with their old wiring")
    if args.list:
        with open(args.list, "w") as out:
            for name, kind in classes.items():
                out.write(f"{kind} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
