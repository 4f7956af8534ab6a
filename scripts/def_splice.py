#!/usr/bin/env python3
"""Write routed nets' wiring into a placed DEF.

The placed DEF holds every kept net with its wiring and the nets of the route list without. The
routed DEF, written by the session that routed those nets with every other net held, holds their
new wiring. The output is the placed DEF with the route list's net entries taken from the routed
DEF; every other line is copied unchanged. Exits 1 if a listed net is missing from either file, has
wiring in the placed DEF without being on the --released list, has none in the routed one while it has two or more pins, or if the two
files list different connections for it.

With --entries, the listed nets' entries are also written alone to a file, for a session that
encodes their wiring into the placed database.

Usage: def_splice.py --placed P.def --routed R.def --nets LIST [--released LIST] --out OUT.def
                     [--entries NETS.txt]
"""
import argparse
import os
import re
import sys


def net_entries(path):
    """Name -> list of lines of each net entry in the NETS section."""
    entries = {}
    with open(path) as f:
        inside = False
        entry = []
        for line in f:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                m = re.match(r"\s*- (\S+)", entry[0])
                if not m:
                    sys.exit(f"def_splice: {path}: unreadable net entry {entry[0][:100]!r}")
                entries[m.group(1)] = entry
                entry = []
    if not inside:
        sys.exit(f"def_splice: {path}: no NETS section")
    return entries


def connections(lines):
    head = "".join(lines).split("+")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--released", help="kept nets that the routing session routed again, which "
                        "have wiring in the placed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--entries", help="also write the listed nets' entries alone to this file")
    args = parser.parse_args()

    with open(args.nets) as f:
        names = [line.strip() for line in f if line.strip()]
    released = set()
    if args.released:
        with open(args.released) as f:
            released = {line.strip() for line in f if line.strip()}
    routed = net_entries(args.routed)
    placed = net_entries(args.placed)
    faults = []
    for name in names:
        if name not in placed or name not in routed:
            faults.append(f"{name}: not in both files")
            continue
        if name not in released and "+ ROUTED" in "".join(placed[name]):
            faults.append(f"{name}: has wiring in the placed DEF")
        pins = connections(routed[name])
        if pins != connections(placed[name]):
            faults.append(f"{name}: its connections differ between the files")
        if len(pins) > 1 and "+ ROUTED" not in "".join(routed[name]):
            faults.append(f"{name}: no wiring in the routed DEF")
    if faults:
        for fault in faults[:20]:
            print(f"def_splice: {fault}")
        print(f"def_splice: FAIL, {len(faults)} faults")
        return 1

    wanted = set(names)
    spliced = 0
    with open(args.placed) as f, open(args.out + ".part", "w") as out:
        inside = False
        skipping = False
        for line in f:
            if not inside:
                out.write(line)
                inside = line.startswith("NETS ")
                continue
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            m = re.match(r"\s*- (\S+)", line)
            if m and m.group(1) in wanted:
                out.writelines(routed[m.group(1)])
                spliced += 1
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if spliced != len(wanted):
        print(f"def_splice: FAIL, {spliced} entries written for {len(wanted)} listed nets")
        return 1
    os.replace(args.out + ".part", args.out)
    if args.entries:
        with open(args.entries, "w") as out:
            for name in names:
                out.writelines(routed[name])
    print(f"def_splice: {spliced} nets' wiring written into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
