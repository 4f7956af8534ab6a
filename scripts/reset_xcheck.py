#!/usr/bin/env python3
"""Four-state reset check of the macro's control outputs, on the RTL and on netlists."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

CONTROLS = 11
OUTPUT = re.compile(r"^(\w+)\s+(pass|FAIL)\s+(.*)$")
CLOSING = re.compile(r"^reset check: (\d+) passed, (\d+) failed$")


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


# verdict of one run, with the bench's lines for outputs that failed
def judge(log_text, status):
    notes = []
    closing = None
    for line in log_text.splitlines():
        line = line.strip()
        match = OUTPUT.match(line)
        if match and match.group(2) == "FAIL":
            notes.append(line)
        match = CLOSING.match(line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
    if status != 0:
        notes.append(f"simulator: {status if isinstance(status, str) else f'exit status {status}'}")
    if closing is None:
        notes.append("simulator: the log holds no closing line")
    good = status == 0 and closing == (CONTROLS, 0)
    return good, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--rtl", help="file list of the RTL")
    parser.add_argument("--rtl-simulate", help="simulator command for the RTL, {files} for the file list")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--netlist-simulate", help="simulator command for netlists, {files} for the file list")
    parser.add_argument("--out", required=True, help="folder of the file lists, the logs and the report")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = [str(pathlib.Path(path).resolve()) for path in args.models]
    bench = str(pathlib.Path(args.bench).resolve())

    designs = []
    if args.rtl:
        designs.append(("rtl", args.rtl, ["-f", str(pathlib.Path(args.rtl).resolve())], args.rtl_simulate))
    for item in args.netlist:
        name, path = item.split("=", 1)
        designs.append((name, path, [str(pathlib.Path(path).resolve())], args.netlist_simulate))

    rows = []
    details = []
    for name, source, sources, template in designs:
        if not pathlib.Path(source).exists():
            rows.append((name, source, "-", "FAIL"))
            details.append(f"{name}: {source} is missing")
            continue
        files = out / f"{name}.f"
        files.write_text("\n".join(models + sources + [bench]) + "\n")
        log = out / f"{name}.log"
        status, seconds = simulate(template, files, log, args.timeout)
        good, notes = judge(log.read_text(errors="replace"), status)
        rows.append((name, source, f"{seconds:.1f}", "pass" if good else "FAIL"))
        details.extend(f"{name}: {note}" for note in notes)

    header = ("design", "source", "seconds", "result")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    lines = ["control outputs after both resets, inputs known, clocks running", ""]
    for row in [header] + rows:
        lines.append("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.extend(details)
    passed = sum(1 for row in rows if row[-1] == "pass")
    lines.append(f"{passed} passed, {len(rows) - passed} failed")
    text = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 0 if rows and passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
