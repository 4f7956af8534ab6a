#!/usr/bin/env python3
"""Raise the setup checks of a Liberty cell, pin by pin and clock by clock.

Each line of the offsets file reads 'PIN CLOCK setup NS [ENDPOINT]'. Every value of the
rise_constraint and fall_constraint tables of the setup or recovery arcs of PIN to CLOCK is raised
by NS. A line that matches no arc is an error.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CHECKS = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")}


def read_offsets(path):
    offsets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or words[2] not in CHECKS:
                sys.exit(f"{path}:{number}: expected 'PIN CLOCK setup NS', got: {line.strip()}")
            offsets[(words[0], words[1], words[2])] = float(words[3])
    return offsets


def raise_values(line, amount):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    return head + quote + NUMBER.sub(lambda match: f"{float(match.group()) + amount:.5f}", rest)


def raise_group(lines, pin, offsets, used):
    text = "".join(lines)
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    if not related or not kind:
        return lines
    for (name, clock, check), amount in offsets.items():
        if name == pin and clock == related.group(1) and kind.group(1) in CHECKS[check]:
            used.add((name, clock, check))
            changed = []
            in_table = in_values = False
            for line in lines:
                if re.match(r"\s*(rise|fall)_constraint\s*\(", line):
                    in_table = True
                if in_table and re.match(r"\s*values\s*\(", line):
                    in_values = True
                if in_values:
                    changed.append(raise_values(line, amount))
                    if ");" in line:
                        in_values = in_table = False
                else:
                    changed.append(line)
            return changed
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty")
    args = parser.parse_args()

    offsets = read_offsets(args.offsets)
    used = set()
    out = []
    pin = None
    group = None
    depth = 0
    with open(args.liberty) as lines:
        for line in lines:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
            if group is None and pin is not None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = []
                depth = 0
            if group is not None:
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    out.extend(raise_group(group, pin, offsets, used))
                    group = None
            else:
                out.append(line)
    if group is not None:
        sys.exit(f"{args.liberty}: a timing group is not closed")

    missing = set(offsets) - used
    if missing:
        sys.exit("no arc for " + ", ".join(" ".join(key) for key in sorted(missing)))
    with open(args.out, "w") as result:
        result.writelines(out)
    for key in sorted(used):
        print(f"raised {' '.join(key)} by {offsets[key]:.4f} ns")


if __name__ == "__main__":
    main()
