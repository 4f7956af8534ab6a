#!/usr/bin/env python3
"""Scan chains of a layout netlist: trace them, shift a pattern through each in the simulator, judge."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
CHAIN_CLOCKS = ["pix_clk"] * 6 + ["apb_clk"] * 2
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp(q)?_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")


# instances as name to cell and pins, and each net's loads
def read_netlist(path):
    text = pathlib.Path(path).read_text()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


# scan inputs reached through buffers and inverters, with the inversion and the cells passed
def scan_successors(net, loads, instances, chain):
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverted, hops = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, inverted, hops))
            elif LOCKUP_LATCH.match(cell) and pin == "D":
                if re.match(rf"\\?u_lockup{chain}\b", name):
                    found.append((name, inverted, hops))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pins["X"], inverted, hops + 1))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins["Y"], inverted ^ 1, hops + 1))
    return found


# inversion on the way to an output port, or None where the port is not reached
def reaches_port(net, port, loads, instances):
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current == port:
            return inverted
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if BUFFER.match(cell) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pins["Y"], inverted ^ 1))
    return None


# the port behind a clock or enable net, the clock gates passed and the inversion
def clock_root(net, drivers, instances):
    gates = []
    inverted = 0
    while net in drivers:
        name = drivers[net]
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            gates.append(name)
            net = pins["CLK"]
        else:
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"]
    return net, gates, inverted


def trace(netlist):
    instances, loads = read_netlist(netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if BUFFER.match(cell) and "X" in pins:
            drivers[pins["X"]] = name
        elif INVERTER.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = name
        elif CLOCK_GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name

    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in_w[{chain}]"
        inverted = 0
        flops = []
        clocks = {}
        gated = 0
        falling = 0
        stray_enable = 0
        hops = 0
        latch = None
        while latch is None:
            found = scan_successors(net, loads, instances, chain)
            if len(found) != 1:
                problems.append((chain, f"{net} reaches {len(found)} scan inputs after {len(flops)} flops"))
                break
            name, step, more_hops = found[0]
            inverted ^= step
            hops += more_hops
            cell, pins = instances[name]
            if LOCKUP_LATCH.match(cell):
                latch = name
                net = pins["Q"]
                break
            if name in on_chain:
                problems.append((chain, f"{name} is stitched twice"))
                break
            on_chain.add(name)
            flops.append(name)
            root, gates, clock_inverted = clock_root(pins["CLK"], drivers, instances)
            clocks[root] = clocks.get(root, 0) + 1
            falling += clock_inverted
            enable, _, enable_inverted = clock_root(pins["SCE"], drivers, instances)
            stray_enable += enable != "scan_en_w" or enable_inverted
            gated += bool(gates)
            net = pins["Q"]
        if latch is not None:
            tail = reaches_port(net, f"scan_out_e[{chain}]", loads, instances)
            if tail is None:
                problems.append((chain, f"latch {latch} does not reach scan_out_e[{chain}]"))
            else:
                inverted ^= tail
            latch_clock, _, latch_inverted = clock_root(instances[latch][1]["GATE_N"], drivers, instances)
            if latch_clock != CHAIN_CLOCKS[chain] or latch_inverted:
                problems.append((chain, f"latch {latch} opens on {'inverted ' * latch_inverted}{latch_clock}"))
        if falling:
            problems.append((chain, f"{falling} flops on an inverted clock"))
        if stray_enable:
            problems.append((chain, f"{stray_enable} flops whose scan enable is not scan_en_w"))
        if set(clocks) - {CHAIN_CLOCKS[chain]}:
            problems.append((chain, f"flops on {sorted(clocks)}, expected {CHAIN_CLOCKS[chain]} only"))
        chains.append({
            "chain": chain,
            "clock": CHAIN_CLOCKS[chain],
            "length": len(flops),
            "inverted": inverted,
            "gated": gated,
            "hops": hops,
            "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None,
            "latch": latch,
        })

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    off_chain = sorted(scan_flops - on_chain)
    if off_chain and not problems:
        problems.append((None, f"{len(off_chain)} scan flops on no chain, such as {off_chain[:3]}"))
    return {"netlist": str(netlist), "scan_flops": len(scan_flops), "chains": chains, "problems": problems}


# the bench's sources and its chains as plusargs; a forced length stands for a wrong expectation
def write_file_list(result, args, out):
    lengths = [chain["length"] for chain in result["chains"]]
    for item in args.force_length or []:
        chain, length = (int(word) for word in item.split("="))
        lengths[chain] = length
    lines = [str(pathlib.Path(path).resolve()) for path in args.models]
    lines.append(str(pathlib.Path(args.netlist).resolve()))
    lines.append(str(pathlib.Path(args.bench).resolve()))
    for chain in result["chains"]:
        index = chain["chain"]
        lines.append(f"+chain{index}_length={lengths[index]}")
        lines.append(f"+chain{index}_inverted={chain['inverted']}")
    lines.append(f"+extra_bits={args.extra_bits}")
    files = out / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files


# the simulator's exit status, or why it gave none; {files} in the command stands for the file list
def simulate(template, files, log, timeout):
    command = shlex.split(template.replace("{files}", str(files)))
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s", time.monotonic() - started
        except OSError as error:
            return f"did not start: {error}", time.monotonic() - started
    return status, time.monotonic() - started


RESULT = re.compile(r"^chain (\d+) clock (\w+) length (\d+) delay (-?\d+) compared (\d+) mismatches (\d+) "
                    r"unknown (\d+) (pass|FAIL)$")


def report(result, log_text, status, seconds):
    seen = {}
    for line in log_text.splitlines():
        match = RESULT.match(line.strip())
        if match:
            seen[int(match.group(1))] = match.groups()[1:]

    broken = {problem[0] for problem in result["problems"]}
    rows = []
    for chain in result["chains"]:
        index = chain["chain"]
        clock, expected, delay, compared, mismatches, unknown, verdict = seen.get(
            index, (chain["clock"], "-", "-", "0", "-", "-", "FAIL"))
        if index in broken or expected != str(chain["length"]):
            verdict = "FAIL"
        rows.append((index, clock, chain["length"], expected, delay, compared, mismatches, unknown, chain["gated"],
                     chain["hops"], chain["inverted"], verdict))

    header = ("chain", "clock", "traced", "expected", "delay", "compared", "mismatches", "unknown", "gated",
              "buffers", "inverted", "result")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    lines = [f"scan shift of {result['netlist']}", f"{result['scan_flops']} scan flops, simulated in {seconds:.1f} s", ""]
    for row in [header] + rows:
        lines.append("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    lines.append("")
    for chain, problem in result["problems"]:
        lines.append(f"trace: {problem}" if chain is None else f"trace: chain {chain}: {problem}")
    if status != 0:
        lines.append(f"simulator: {status if isinstance(status, str) else f'exit status {status}'}")
    if not seen:
        lines.append("simulator: the log holds no chain result")

    passed = sum(1 for row in rows if row[-1] == "pass")
    failed = len(rows) - passed
    if None in broken:
        failed += 1
    if status != 0 and failed == 0:
        failed += 1
    lines.append(f"{passed} passed, {failed} failed")
    return "\n".join(lines) + "\n", failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--simulate", required=True, help="simulator command, {files} for the file list")
    parser.add_argument("--out", required=True, help="folder of the file list, the log and the report")
    parser.add_argument("--extra-bits", type=int, default=256, help="bits shifted past the longest chain")
    parser.add_argument("--force-length", action="append", metavar="CHAIN=LENGTH",
                        help="expected length in place of the traced one")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    result = trace(args.netlist)
    (out / "chains.json").write_text(json.dumps(result, indent=2) + "\n")
    files = write_file_list(result, args, out)

    log = out / "simulation.log"
    status, seconds = simulate(args.simulate, files, log, args.timeout)
    text, good = report(result, log.read_text(errors="replace"), status, seconds)
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
