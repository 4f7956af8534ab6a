#!/usr/bin/env python3
"""Workload power of the macro by unit and by kind, from a sign-off run's per-instance power and
the layout's net list (scripts/net_lengths.tcl)."""

import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = [
    ("intake", r"u_(lead|lag)_intake\."),
    ("binning", r"u_binning\."),
    ("line buffer", r"u_engine\.u_line_buffer\."),
    ("column lanes", r"u_engine\.(g_lane\[|u_lane_gate\.)"),
    ("row engine", r"u_engine\.u_row_engine\."),
    ("sequencer", r"u_engine\.u_sequencer\."),
    ("fit", r"u_fit\."),
    ("scale", r"u_scale\."),
    ("correction", r"u_correction\."),
    ("APB and registers", r"u_(apb|regs|readback|ctrl_sync|commit_|readback_|pix_|apb_)"),
]
CLOCK_TREE = "clock tree"
OTHER = "ports, scan and top level"
KINDS = ["clock tree", "registers, held through a feedback multiplexer", "registers, loaded every cycle",
         "SRAMs", "combinational, long nets", "combinational, other"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK"}
LOCKED_REGISTER = re.compile(r"\$_S?DFFE_")
REGISTER_CELL = re.compile(r"sg13g2_s?dfrbp")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power: unexpected columns in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power: {path}:{number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            power[name] = (cell, internal, switching, leakage, total)
    return power


def read_nets(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "type", "driver", "length_um", "fanout", "loads"]:
            sys.exit(f"power: unexpected columns in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power: {path}:{number} has {len(fields)} fields")
            name, kind, driver, length, _, loads = fields
            nets[name.replace("\\", "")] = (kind, driver.replace("\\", ""), float(length),
                                            [load.replace("\\", "") for load in loads.split()])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--nets", required=True, help="net list of the same layout")
    parser.add_argument("--report", help="report.json of the same run, for its figures")
    parser.add_argument("--long-um", type=float, default=500.0, help="a long net, in um of routed wire")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="power of a named group of instances, given by a pattern on their names")
    parser.add_argument("--nets-of", action="append", default=[], metavar="NAME=REGEX",
                        help="switching power and wire of the nets whose names match a pattern")
    parser.add_argument("--fanout-of", action="append", default=[], metavar="NAME=REGEX",
                        help="wire and switching power of the nets driven by instances that match a pattern,"
                             " followed through buffers and inverters to the loads that use them")
    parser.add_argument("--json", help="write the tables as JSON too")
    args = parser.parse_args()

    power = read_instances(args.instances)
    nets = read_nets(args.nets)

    # each instance's output net, and its inputs
    output_net = {}
    inputs = defaultdict(set)
    for net, (kind, driver, length, loads) in nets.items():
        if driver:
            output_net[driver] = net
        for load in loads:
            inst, _, pin = load.rpartition("/")
            inputs[inst].add(net)
    clock_cells = {driver for net, (kind, driver, _, _) in nets.items() if kind == "clock" and driver}

    # unit of each instance: by name, else that of the first named loads behind buffers and repair
    unit = {}
    for name in power:
        unit[name] = CLOCK_TREE if name in clock_cells else unit_of(name)

    def loads_unit(name, depth=0):
        net = output_net.get(name)
        if net is None or depth > 8:
            return None
        for load in nets[net][3]:
            inst = load.rpartition("/")[0]
            if not inst:
                continue
            found = unit.get(inst) or (loads_unit(inst, depth + 1) if inst in power else None)
            if found and found != CLOCK_TREE:
                return found
        return None

    for name in power:
        if unit[name] is None:
            unit[name] = loads_unit(name) or OTHER

    # registers that hold through a feedback multiplexer, and the multiplexer that holds them
    held = set()
    for name, (cell, *_rest) in power.items():
        if REGISTER_CELL.match(cell) and LOCKED_REGISTER.search(name):
            held.add(name)
            q_net = output_net.get(name)
            for net in inputs.get(name, ()):
                driver = nets[net][1]
                if driver in power and q_net in inputs.get(driver, ()):
                    held.add(driver)

    def kind_of(name, cell, switching):
        if unit[name] == CLOCK_TREE:
            return "clock tree"
        if cell.startswith("RM_IHPSG13"):
            return "SRAMs"
        if name in held:
            return "registers, held through a feedback multiplexer"
        if REGISTER_CELL.match(cell):
            return "registers, loaded every cycle"
        net = output_net.get(name)
        if net is not None and nets[net][2] >= args.long_um:
            return "combinational, long nets"
        return "combinational, other"

    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    total = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, whole) in power.items():
        kind = kind_of(name, cell, switching)
        for table, key in ((by_unit, unit[name]), (by_kind, kind)):
            row = table[key]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += whole
            row[4] += 1
        total = [total[0] + internal, total[1] + switching, total[2] + leakage, total[3] + whole]

    def mw(value):
        return value * 1e3

    def print_table(title, rows, order):
        print(f"{title:<48} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
        for key in order:
            if key not in rows:
                continue
            internal, switching, leakage, whole, count = rows[key]
            print(f"{key:<48} {count:>7} {mw(internal):>9.2f} {mw(switching):>9.2f} {mw(leakage):>8.3f} "
                  f"{mw(whole):>9.2f} {100 * whole / total[3]:>5.1f}%")
        print(f"{'total':<48} {len(power):>7} {mw(total[0]):>9.2f} {mw(total[1]):>9.2f} {mw(total[2]):>8.3f} "
              f"{mw(total[3]):>9.2f}")
        print()

    unit_order = [name for name, _ in UNITS] + [CLOCK_TREE, OTHER]
    print_table("unit", by_unit, unit_order)
    print_table("kind", by_kind, KINDS)

    # named groups of instances
    groups = {}
    for spec in args.group:
        label, _, pattern = spec.partition("=")
        regex = re.compile(pattern)
        members = [name for name in power if regex.search(name)]
        if not members:
            sys.exit(f"power: group {label} matches no instance")
        whole = sum(power[name][4] for name in members)
        registers = sum(1 for name in members if REGISTER_CELL.match(power[name][0]))
        groups[label] = {"instances": len(members), "registers": registers, "total_mw": mw(whole)}
        print(f"group {label}: {len(members)} instances, {registers} registers, {mw(whole):.2f} mW")

    # switching power and wire of named nets, charged to their drivers
    net_groups = {}
    for spec in args.nets_of:
        label, _, pattern = spec.partition("=")
        regex = re.compile(pattern)
        members = [net for net in nets if regex.search(net)]
        if not members:
            sys.exit(f"power: net group {label} matches no net")
        wire = sum(nets[net][2] for net in members)
        switching = sum(power[nets[net][1]][2] for net in members if nets[net][1] in power)
        net_groups[label] = {"nets": len(members), "wire_um": wire, "switching_mw": mw(switching)}
        print(f"nets {label}: {len(members)} nets, {wire / 1e3:.1f} mm of wire, {mw(switching):.3f} mW switching")

    # transport nets: from named drivers through buffers and inverters
    for spec in args.fanout_of:
        label, _, pattern = spec.partition("=")
        regex = re.compile(pattern)
        start = [name for name in power if regex.search(name) and name in output_net]
        if not start:
            sys.exit(f"power: fanout group {label} matches no driver")
        seen = set()
        wire = 0.0
        switching = 0.0
        repeaters = 0
        frontier = list(start)
        while frontier:
            driver = frontier.pop()
            net = output_net.get(driver)
            if net is None or net in seen:
                continue
            seen.add(net)
            wire += nets[net][2]
            switching += power[driver][2] if driver in power else 0.0
            for load in nets[net][3]:
                inst = load.rpartition("/")[0]
                if inst in power and re.match(r"sg13g2_(buf|inv)_", power[inst][0]):
                    repeaters += 1
                    frontier.append(inst)
        net_groups[label] = {"drivers": len(start), "nets": len(seen), "repeaters": repeaters,
                             "wire_um": wire, "switching_mw": mw(switching)}
        print(f"fanout {label}: {len(start)} drivers, {len(seen)} nets, {repeaters} buffers and inverters, "
              f"{wire / 1e3:.1f} mm of wire, {mw(switching):.3f} mW switching")

    all_wire = sum(length for _, _, length, _ in nets.values())
    long_nets = [net for net, (_, _, length, _) in nets.items() if length >= args.long_um]
    print(f"wire: {all_wire / 1e6:.3f} m in {len(nets)} nets; {len(long_nets)} nets of {args.long_um:.0f} um or more "
          f"hold {sum(nets[net][2] for net in long_nets) / 1e6:.3f} m")

    figures = {}
    if args.report:
        with open(args.report) as report:
            data = json.load(report)
        figures = {key: value for key, value in data.get("figures", {}).items()
                   if key.endswith("power_mw") or key.startswith("workload")}
        if "power_mw" not in figures:
            sys.exit(f"power: no power_mw among the figures of {args.report}")
        for key in sorted(figures):
            print(f"figure {key} = {figures[key]}")
        if abs(figures["power_mw"] - mw(total[3])) > 0.05 * figures["power_mw"]:
            sys.exit(f"power: the instances add up to {mw(total[3]):.2f} mW, the run gives {figures['power_mw']}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"units": {key: dict(zip(["internal_mw", "switching_mw", "leakage_mw", "total_mw", "cells"],
                                               [mw(v) for v in row[:4]] + [row[4]])) for key, row in by_unit.items()},
                       "kinds": {key: dict(zip(["internal_mw", "switching_mw", "leakage_mw", "total_mw", "cells"],
                                               [mw(v) for v in row[:4]] + [row[4]])) for key, row in by_kind.items()},
                       "groups": groups, "nets": net_groups, "figures": figures}, out, indent=1)


if __name__ == "__main__":
    main()
