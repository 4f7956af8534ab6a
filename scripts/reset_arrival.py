#!/usr/bin/env python3
import argparse
import re
import sys


class Refused(Exception):
    pass


def parse_register(text):
    name, equals, value = text.partition("=")
    if not equals or value not in ("0", "1") or not re.fullmatch(r"[A-Za-z_]\w*(\.[A-Za-z_]\w*)+", name):
        raise Refused(f"register '{text}' is not NAME=0 or NAME=1 with a hierarchical name")
    return name, int(value)


# liberty

def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Refused("liberty: unbalanced braces")


def without_groups(text, keyword):
    while True:
        match = re.search(rf"\b{keyword}\s*\([^)]*\)\s*\{{", text)
        if not match:
            return text
        text = text[:match.start()] + text[group_end(text, match.start()) + 1:]


def flop_cell(liberty, cell):
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", liberty)
    if not match:
        raise Refused(f"liberty: no cell {cell}")
    body = without_groups(liberty[match.end():group_end(liberty, match.start())], "test_cell")
    state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
    if not state:
        raise Refused(f"liberty: cell {cell} is not a flip-flop")
    flop = body[state.end():group_end(body, state.start())]
    pins = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():group_end(body, pin.start())])
        if function:
            pins[pin.group(1)] = function.group(1).strip()
    controls = {}
    for kind in ("clear", "preset"):
        found = re.search(rf"\b{kind}\s*:\s*\"([^\"]*)\"", flop)
        if found:
            controls[kind] = found.group(1).strip()
    return state.group(1), state.group(2), pins, controls


# netlist

def statements(netlist):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist, flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            yield match.group(1), match.group(2).lstrip("\\"), match.group(3)


def connections(text):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", text)}


def reference(net):
    return f"{net} " if net.startswith("\\") else net


def netlist_targets(registers, netlist_path, liberty_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    with open(liberty_path) as handle:
        liberty = handle.read()
    wanted = {name: [] for name, _ in registers}
    for cell, instance, pins in statements(netlist):
        stem = re.split(r"\$", instance, maxsplit=1)[0]
        if stem in wanted:
            wanted[stem].append((cell, instance, pins))
    targets = []
    cells = {}
    for name, value in registers:
        found = wanted[name]
        if len(found) != 1:
            listed = ", ".join(instance for _, instance, _ in found) or "none"
            raise Refused(f"{netlist_path}: {len(found)} flip-flops named {name} or {name}$..., expected 1 ({listed})")
        cell, instance, text = found[0]
        if cell not in cells:
            cells[cell] = flop_cell(liberty, cell)
        state, inverse, functions, controls = cells[cell]
        pins = connections(text)
        active = {}
        for kind, expression in controls.items():
            control = re.fullmatch(r"!?\s*(\w+)|\(\s*!\s*(\w+)\s*\)", expression)
            if not control:
                raise Refused(f"liberty: {cell} {kind} '{expression}' is not one pin")
            pin = control.group(1) or control.group(2)
            level = "1'b0" if expression.lstrip("(").lstrip().startswith("!") else "1'b1"
            tied = pins.get(pin, "")
            if re.fullmatch(r"1'b[01]", tied) and tied != level:
                continue
            active[kind] = pin
        if len(active) != 1:
            raise Refused(f"{netlist_path}: {instance} ({cell}) has {len(active)} asynchronous controls in use, expected 1")
        held = 0 if "clear" in active else 1
        outputs = [(pin, pins[pin]) for pin, function in functions.items()
                   if function in (state, inverse) and pins.get(pin)]
        if not outputs:
            raise Refused(f"{netlist_path}: {instance} ({cell}) has no connected output")
        pin, net = sorted(outputs)[0]
        if functions[pin] == inverse:
            held = 1 - held
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            raise Refused(f"{netlist_path}: {instance} drives a constant on {pin}")
        targets.append((name, value, reference(net), held != value, f"{instance} {pin}"))
    return targets


def rtl_targets(registers):
    return [(name, value, name, False, name) for name, value in registers]


def include(targets, scope, source):
    count = len(targets) - 1
    lines = [f"  localparam int ARRIVAL_COUNT = {count};"]
    lines.append(f"  localparam int ARRIVAL_RESET = {count};")
    names = ", ".join(f'"{name}"' for name, _, _, _, _ in targets)
    values = ", ".join(f"1'b{value}" for _, value, _, _, _ in targets)
    lines.append(f"  string arrival_names [ARRIVAL_COUNT + 1] = '{{{names}}};")
    lines.append(f"  logic arrival_reset_values [ARRIVAL_COUNT + 1] = '{{{values}}};")
    lines.append(f'  string arrival_source = "{source}";')
    for index in range(len(targets)):
        lines.append(f"  logic arrival_value_{index};")
    lines.append("")

    # a net that holds the register's complement is forced to the complement, so that callers see the register
    lines.append("  task automatic arrival_set(int index, logic value);")
    lines.append("    case (index)")
    for index, (_, _, net, complement, place) in enumerate(targets):
        lines.append(f"      {index}: begin  // {place}{', complement' if complement else ''}")
        lines.append(f"        arrival_value_{index} = {'~' if complement else ''}value;")
        lines.append(f"        force {scope}.{net} = arrival_value_{index};")
        lines.append("      end")
    lines.append('      default: fail($sformatf("bench: register %0d is not in the reset arrival model", index));')
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic arrival_release(int index);")
    lines.append("    case (index)")
    for index, (_, _, net, _, _) in enumerate(targets):
        lines.append(f"      {index}: release {scope}.{net};")
    lines.append('      default: fail($sformatf("bench: register %0d is not in the reset arrival model", index));')
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic logic arrival_get(int index);")
    lines.append("    case (index)")
    for index, (_, _, net, complement, _) in enumerate(targets):
        lines.append(f"      {index}: return {'~' if complement else ''}{scope}.{net};")
    lines.append('      default: fail($sformatf("bench: register %0d is not in the reset arrival model", index));')
    lines.append("    endcase")
    lines.append("    return 1'bx;")
    lines.append("  endfunction")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="forces for the bench's order of arrival of the APB reset")
    parser.add_argument("--kind", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--netlist", help="flat netlist, for --kind netlist")
    parser.add_argument("--liberty", help="cell library of the netlist, for its flip-flops' reset states")
    parser.add_argument("--reset", required=True, help="register that gives the synchronized reset, asserted at 0")
    parser.add_argument("--scope", default="dut", help="the design's instance in the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("registers", nargs="+", help="reset-cleared registers as NAME=VALUE, VALUE the reset value")
    arguments = parser.parse_args()
    try:
        registers = [parse_register(text) for text in arguments.registers]
        registers.append(parse_register(f"{arguments.reset}=0"))
        duplicates = sorted({name for name, _ in registers if [other for other, _ in registers].count(name) > 1})
        if duplicates:
            raise Refused(f"registers given twice: {', '.join(duplicates)}")
        if arguments.kind == "netlist":
            if not arguments.netlist or not arguments.liberty:
                raise Refused("--kind netlist needs --netlist and --liberty")
            targets = netlist_targets(registers, arguments.netlist, arguments.liberty)
            source = f"netlist {arguments.netlist}"
        else:
            if arguments.netlist:
                raise Refused("--netlist is for --kind netlist")
            targets = rtl_targets(registers)
            source = "RTL"
    except (Refused, OSError) as error:
        print(f"reset_arrival: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(include(targets, arguments.scope, source))
    inverted = [name for name, _, _, complement, _ in targets if complement]
    print(f"reset_arrival: {len(targets) - 1} registers and {arguments.reset} ({source})"
          + (f", held as complements: {', '.join(inverted)}" if inverted else "") + f", wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
