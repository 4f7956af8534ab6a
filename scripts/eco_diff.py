#!/usr/bin/env python3
"""Functional difference of two flat netlists, and the smallest patch that turns the first into the second."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64

# sequential pins that the comparison leaves out: clocks, and the scan path that the layout adds
CLOCK_PINS = {"CLK", "CLK_N"}
SCAN_PINS = {"SCD", "SCE"}
SKIP_INSTANCES = re.compile(r"u_lockup")
SKIP_PORTS = re.compile(r"^scan_out_e")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, position)
                    depth += 1 if brace.group() == "{" else -1
                    position = brace.end()
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    python = expression.replace("*", " & ").replace("+", " | ").replace("!", " ~ ")
    python = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", python))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"ONES", "ZEROS"})
    code = compile(python.strip(), expression, "eval")
    return names, code


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    instances = {}
    assigns = []
    statements = re.split(r";", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if head:
            for name in re.split(r"\s*,\s*", head.group(5).strip()):
                if not name:
                    continue
                name = name.strip()
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            lhs, rhs = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(lhs), net_name(rhs)))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        instances[unescape(cell.group(2))] = (cell.group(1), read_connections(cell.group(3)))
    return ports, instances, assigns


def read_connections(text):
    """Named pin connections; a concatenation gives one entry a bit, PIN[width-1] first."""
    connections = {}
    position = 0
    while True:
        dot = text.find(".", position)
        if dot < 0:
            break
        pin = re.match(r"\.(\w+)\s*\(", text[dot:])
        if not pin:
            position = dot + 1
            continue
        start = dot + pin.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            if character == "\\":
                index = text.index(" ", index)
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        value = text[start:index - 1].strip()
        position = index
        if not value:
            continue
        if value.startswith("{"):
            parts = [part for part in split_concatenation(value[1:-1])]
            for bit, part in enumerate(reversed(parts)):
                connections[f"{pin.group(1)}[{bit}]"] = net_name(part)
        else:
            connections[pin.group(1)] = net_name(value)
    return connections


def split_concatenation(text):
    parts = []
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = text.index(" ", index)
            current += text[index:end + 1]
            index = end + 1
            continue
        if character == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current.strip())
    return parts


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def net_name(text):
    text = unescape(text.strip())
    bit = re.match(r"^(\S+?)\s*\[\s*(\d+)\s*\]$", text)
    if bit and not text.startswith("\\"):
        text = f"{bit.group(1)}[{bit.group(2)}]"
    if re.match(r"^1'b0$|^1'h0$", text):
        return "CONST0"
    if re.match(r"^1'b1$|^1'h1$", text):
        return "CONST1"
    return text


class Netlist:
    def __init__(self, path, cells, parsed=None):
        self.path = path
        self.ports, self.instances, self.assigns = parsed if parsed else read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = set()
        self.endpoints = {}
        for name, (master, connections) in self.instances.items():
            info = cells.get(master)
            macro = info is None
            sequential = macro or info["sequential"]
            for pin, net in connections.items():
                direction = "input"
                if info and pin in info["pins"]:
                    direction = info["pins"][pin][0]
                elif macro:
                    direction = "output" if re.match(r"^[AB]_DOUT|^Q|^DOUT", pin) else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if sequential:
                        self.sources.add(net)
                else:
                    self.loads[net].append((name, pin))
                    if sequential and pin not in CLOCK_PINS and pin not in SCAN_PINS \
                            and not SKIP_INSTANCES.search(name) and pin not in ("A_CLK", "B_CLK", "GCLK"):
                        if info is not None and info["pins"].get(pin, ("", None))[0] == "input" \
                                and master.startswith("sg13g2_lgcp") and pin == "CLK":
                            continue
                        self.endpoints[f"{name}/{pin}"] = net
        for lhs, rhs in self.assigns:
            self.driver[lhs] = ("assign", rhs)
            self.loads[rhs].append(("assign", lhs))
        for port, direction in self.ports.items():
            if direction == "input":
                self.sources.add(port)
            elif not SKIP_PORTS.search(port):
                self.endpoints[f"port/{port}"] = port

    def source_key(self, net):
        """Name of a cone input that both netlists share: a port, or a sequential cell's output pin."""
        if net in self.ports and self.ports[net] == "input":
            return f"port/{net}"
        instance, pin = self.driver[net]
        return f"{instance}/{pin}"

    def order(self, targets=None):
        """Combinational nets in evaluation order, back from the targets (all nets when None)."""
        seen = set()
        order = []
        stack = list(targets) if targets is not None else list(self.driver)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            if net in self.sources or net in ("CONST0", "CONST1") or net not in self.driver:
                seen.add(net)
                continue
            inputs = self.fanin(net)
            pending = [n for n in inputs if n not in seen]
            if pending:
                stack.append(net)
                stack.extend(pending)
                continue
            seen.add(net)
            order.append(net)
        return order

    def fanin(self, net):
        instance, pin = self.driver[net]
        if instance == "assign":
            return [pin]
        master, connections = self.instances[instance]
        names, _ = self.function(master, pin)
        return [connections[name] for name in names if name in connections]

    _compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in Netlist._compiled:
            expression = self.cells[master]["pins"][pin][1]
            if expression is None:
                raise ValueError(f"{master}/{pin} has no function")
            Netlist._compiled[key] = compile_function(expression)
        return Netlist._compiled[key]

    def simulate(self, inputs, order, override=None, words=WORDS):
        values = {"CONST0": np.zeros(words, np.uint64), "CONST1": np.full(words, ~np.uint64(0), np.uint64)}
        override = override or {}
        for net in order:
            if net in override:
                values[net] = override[net]
                continue
            instance, pin = self.driver[net]
            if instance == "assign":
                values[net] = self.value(pin, values, inputs)
                continue
            master, connections = self.instances[instance]
            names, code = self.function(master, pin)
            scope = {"ONES": values["CONST1"], "ZEROS": values["CONST0"]}
            for name in names:
                scope[name] = self.value(connections.get(name, "CONST0"), values, inputs)
            values[net] = eval(code, {}, scope)
        return values

    def value(self, net, values, inputs):
        if net in values:
            return values[net]
        if net in self.sources:
            return inputs(self.source_key(net))
        if net not in self.driver:
            return values["CONST0"]
        raise KeyError(net)


class Inputs:
    """Random cone inputs. Each word has a bias of its own for each bus, so that rare values of a bus
    (all ones, one bit low) and of a single bit both occur."""

    BIASES = (0.5, 0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.998, 0.002)

    def __init__(self, seed):
        self.seed = seed
        self.table = {}

    def __call__(self, key):
        if key not in self.table:
            bus = re.sub(r"\[\d+\]", "[]", key)
            generator = np.random.default_rng(stable_seed(self.seed, key))
            choice = np.random.default_rng(stable_seed(self.seed, bus))
            biases = np.array(self.BIASES)[choice.integers(0, len(self.BIASES), WORDS)]
            bits = generator.random((WORDS, 64)) < biases[:, None]
            self.table[key] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return self.table[key]


def stable_seed(seed, text):
    return int.from_bytes(hashlib.sha256(f"{seed}/{text}".encode()).digest()[:4], "little")


def signature(vector):
    return vector.tobytes()


def inverted(vector):
    return (~vector).tobytes()


def structure(netlist, nets):
    """A key for each net's cone by structure: the cell function and its inputs' keys, down to the shared
    cone inputs, with buffers passed through. Equal keys mean equal functions whatever the drive strength
    or names of the cells."""
    keys = {"CONST0": b"0", "CONST1": b"1"}

    def key(net):
        if net not in keys:
            if net in netlist.sources:
                keys[net] = hashlib.sha1(netlist.source_key(net).encode()).digest()
            else:
                keys[net] = hashlib.sha1(f"free {net}".encode()).digest()
        return keys[net]

    for net in netlist.order(nets):
        instance, pin = netlist.driver[net]
        if instance == "assign":
            keys[net] = key(pin)
            continue
        master, connections = netlist.instances[instance]
        expression = netlist.cells[master]["pins"][pin][1]
        names, _ = netlist.function(master, pin)
        if expression.strip() == "A":
            keys[net] = key(connections.get("A", "CONST0"))
            continue
        digest = hashlib.sha1(expression.replace(" ", "").encode())
        for name in names:
            digest.update(name.encode() + key(connections.get(name, "CONST0")))
        keys[net] = digest.digest()
    return keys


def support(netlist, net):
    """The shared cone inputs (ports, sequential outputs) that a net depends on, by key."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        item = stack.pop()
        if item in seen or item in ("CONST0", "CONST1"):
            continue
        seen.add(item)
        if item in netlist.sources:
            found.add(netlist.source_key(item))
        elif item in netlist.driver:
            stack.extend(netlist.fanin(item))
    return found


def proven_equal(old, new, old_net, new_net, limit):
    """True when the two nets depend on the same cone inputs, at most limit of them, and agree on every
    combination of their values."""
    keys = support(new, new_net)
    if len(keys) > limit or keys != support(old, old_net):
        return False
    count = 1 << len(keys)
    words = max(1, count // 64)
    index = np.arange(words * 64, dtype=np.uint64) % np.uint64(count)
    table = {}
    for bit, key in enumerate(sorted(keys)):
        bits = ((index >> np.uint64(bit)) & np.uint64(1)).astype(bool)
        table[key] = np.packbits(bits.reshape(words, 64), axis=1, bitorder="little").view(np.uint64).reshape(words)

    def inputs(key):
        return table[key]

    old_value = old.simulate(inputs, old.order([old_net]), words=words).get(old_net)
    new_value = new.simulate(inputs, new.order([new_net]), words=words).get(new_net)
    if old_value is None:
        old_value = old.value(old_net, {}, inputs)
    if new_value is None:
        new_value = new.value(new_net, {}, inputs)
    return bool(np.array_equal(old_value, new_value))


def is_buffer(netlist, instance):
    master = netlist.instances[instance][0]
    info = netlist.cells.get(master)
    if not info or info["sequential"]:
        return False
    outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
    return len(outputs) == 1 and info["pins"][outputs[0]][1] == "A"


class Patch:
    """Changes to the layout netlist, kept as operations and applied to a copy for simulation."""

    def __init__(self, old, new, prefix, equal=None, port_buffers=False):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.port_buffers = port_buffers
        self.equal = equal or {}
        self.instances = {name: (master, dict(connections)) for name, (master, connections) in old.instances.items()}
        self.added = []
        self.rewired = []
        self.removed = []
        self.built = {}

    def netlist(self):
        return Netlist(self.old.path, self.old.cells, (self.old.ports, self.instances, self.old.assigns))

    def add_instance(self, name, master, connections, reason):
        self.instances[name] = (master, dict(connections))
        self.added.append({"instance": name, "master": master, "connections": dict(connections), "reason": reason})

    def rewire(self, instance, pin, net, reason):
        before = self.instances[instance][1].get(pin)
        self.instances[instance][1][pin] = net
        self.rewired.append({"instance": instance, "pin": pin, "from": before, "to": net, "reason": reason})

    def port_buffer(self, port):
        """The output of the layout's buffer on an input port, or the port where it has none."""
        for instance, _ in self.old.loads.get(port, ()):
            if instance != "assign" and is_buffer(self.old, instance):
                master, connections = self.old.instances[instance]
                return next(n for p, n in connections.items() if p != "A")
        return port

    def materialize(self, net, reason):
        """An old net that carries the new netlist's net: a port, a register or memory output of the layout,
        or the new netlist's cells copied down to those."""
        if net in ("CONST0", "CONST1"):
            if net not in self.built:
                output = f"{self.prefix}tie_{net[-1]}"
                master, pin = ("sg13g2_tielo", "L_LO") if net == "CONST0" else ("sg13g2_tiehi", "L_HI")
                self.add_instance(f"{self.prefix}tie_{net[-1]}", master, {pin: output}, "constant")
                self.built[net] = output
            return self.built[net]
        if net in self.built:
            return self.built[net]
        if net in self.equal:
            self.built[net] = self.equal[net]
            return self.built[net]
        if net in self.new.sources:
            key = self.new.source_key(net)
            instance, pin = key.split("/", 1)
            if key.startswith("port/"):
                self.built[net] = self.port_buffer(pin) if self.port_buffers else pin
                return self.built[net]
            if instance in self.instances and pin in self.instances[instance][1]:
                self.built[net] = self.instances[instance][1][pin]
                return self.built[net]
            raise ValueError(f"source {key} of the new netlist is not in the patched layout")
        instance, pin = self.new.driver[net]
        if instance == "assign":
            self.built[net] = self.materialize(pin, reason)
            return self.built[net]
        master, connections = self.new.instances[instance]
        output = f"{self.prefix}{net}"
        self.built[net] = output
        inputs = {}
        for name in self.new.function(master, pin)[0]:
            inputs[name] = self.materialize(connections.get(name, "CONST0"), reason)
        inputs[pin] = output
        self.add_instance(f"{self.prefix}{instance}", master, inputs, reason)
        return output


def endpoint_values(netlist, inputs, points):
    order = netlist.order([netlist.endpoints[p] for p in points if p in netlist.endpoints])
    values = netlist.simulate(inputs, order)
    return {p: netlist.value(netlist.endpoints[p], values, inputs) for p in points if p in netlist.endpoints}, values


def fanout(netlist, net, limit=200000):
    """The nets that a net reaches through combinational cells, itself first."""
    seen = {net}
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        yield current
        for instance, pin in netlist.loads.get(current, ()):
            if instance == "assign":
                nets = [pin]
            else:
                master = netlist.instances[instance][0]
                info = netlist.cells.get(master)
                if info is None or info["sequential"]:
                    continue
                nets = [n for p, n in netlist.instances[instance][1].items()
                        if info["pins"].get(p, ("input", None))[0] == "output"]
            for output in nets:
                if output not in seen:
                    seen.add(output)
                    stack.append(output)


def reach(netlist, net, endpoints_by_net, limit=200000):
    """Endpoints that a net reaches through combinational cells."""
    found = set()
    for current in fanout(netlist, net, limit):
        found.update(endpoints_by_net.get(current, ()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--prefix", default="eco2_", help="prefix of the new cells and nets")
    parser.add_argument("--json", required=True, help="the patch, in JSON")
    parser.add_argument("--tcl", help="the patch as a change list for the layout's ECO script")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--substitute", action="append", default=[],
                        help="OLD=NEW: a source of the layout (cell/pin) whose loads behind the changed endpoints "
                             "take a source of the new netlist, as the RTL change rewires them")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="a pattern of endpoints (cell/pin) whose next state is rebuilt from the new netlist even "
                             "where the vectors find no difference, for registers that read a changed RTL signal")
    parser.add_argument("--search", action="store_true", help="also search for other single-net substitutions")
    parser.add_argument("--changed", action="append", default=[],
                        help="a pattern of endpoints (cell/pin) taken as changed, for a substitution to fix, where the "
                             "vectors seldom meet the condition that differs; unlike --rebuild, a substitution may fix them")
    parser.add_argument("--strict-rebuild", action="store_true",
                        help="endpoints that --rebuild names take their cones also where a substitution fixes them "
                             "on the vectors, after the substitution")
    parser.add_argument("--pin", action="append", default=[],
                        help="CELL/PIN=NET: an input pin of the layout that takes a net of the layout or of the new "
                             "netlist, where the change moves a condition into an existing cell and the new netlist "
                             "has no net of the whole function; it is applied before the rectification")
    parser.add_argument("--port-buffers", action="store_true",
                        help="a new cell on an input port takes the output of the layout's buffer on that port, "
                             "so that no port meets logic without a buffer")
    parser.add_argument("--reuse", action="store_true",
                        help="a cone net with the structure of a layout net, cell functions and inputs alike down to "
                             "the shared cone inputs, or equal to it on every combination of their shared cone "
                             "inputs, takes that net instead of a copy of its cone")
    parser.add_argument("--reuse-inputs", type=int, default=16,
                        help="the most cone inputs of a net that --reuse compares on every combination")
    options = parser.parse_args()

    cells = liberty_cells(options.liberty)
    old = Netlist(options.old, cells)
    new = Netlist(options.new, cells)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[f"port/{port}"] = np.full(WORDS, ~np.uint64(0) if value == "1" else np.uint64(0), np.uint64)
    base = Inputs(options.seed)

    def inputs(key):
        return held[key] if key in held else base(key)

    old_points = set(old.endpoints)
    new_points = set(new.endpoints)
    added = sorted(new_points - old_points)
    removed = sorted(old_points - new_points)
    shared = sorted(old_points & new_points)
    old_at, old_values = endpoint_values(old, inputs, shared)
    new_at, new_values = endpoint_values(new, inputs, sorted(new_points))
    # a match holds only on a second, independent set of vectors too, and never for a net that is
    # constant on the first, which a rare function of the layout would alias
    base_check = Inputs(options.seed + 1000)

    def inputs_check(key):
        return held[key] if key in held else base_check(key)

    _, old_check = endpoint_values(old, inputs_check, shared)
    _, new_check = endpoint_values(new, inputs_check, sorted(new_points))
    old_check_at = {p: old.value(old.endpoints[p], old_check, inputs_check) for p in shared}
    new_check_at = {p: new.value(new.endpoints[p], new_check, inputs_check) for p in new_points}
    changed = [p for p in shared if signature(old_at[p]) != signature(new_at[p])
               or signature(old_check_at[p]) != signature(new_check_at[p])]
    forced = [p for p in shared if p not in changed
              and (p.endswith("/D") and any(fnmatch.fnmatchcase(p, pattern) for pattern in options.rebuild)
                   or any(fnmatch.fnmatchcase(p, pattern) for pattern in options.changed))]
    if forced:
        print(f"endpoints rebuilt on request although the vectors find them equal: {len(forced)}")
        changed += forced
    print(f"endpoints: {len(shared)} shared, {len(changed)} changed, {len(added)} added, {len(removed)} removed")

    # nets of the new netlist with an equal in the layout
    old_by_signature = {}
    for net, vector in old_values.items():
        if net in ("CONST0", "CONST1"):
            continue
        old_by_signature.setdefault(signature(vector), net)
    for net in old.sources:
        old_by_signature.setdefault(signature(old.value(net, old_values, inputs)), net)
    cone = new.order([new.endpoints[p] for p in changed + added])

    matched = {}
    for net in cone:
        vector = new_values[net]
        if not np.any(vector) or not np.any(~vector):
            continue
        for key, flip in ((signature(vector), False), (inverted(vector), True)):
            if key not in old_by_signature:
                continue
            partner = old_by_signature[key]
            check = old.value(partner, old_check, inputs_check)
            if signature(check if not flip else ~check) == signature(new.value(net, new_check, inputs_check)):
                matched[net] = (partner, flip)
                break
    fresh = [net for net in cone if net not in matched]
    print(f"cone of the changed and added endpoints: {len(cone)} nets, {len(fresh)} without an equal in the layout")

    # with --reuse, a cone net built like a layout net, cell by cell, takes that net
    same = {}
    if options.reuse:
        old_keys = structure(old, None)
        by_key = {}
        for net, digest in old_keys.items():
            if net in old.driver and net not in old.sources and net not in ("CONST0", "CONST1"):
                by_key.setdefault(digest, net)
        for net, digest in structure(new, cone).items():
            if net in cone and digest in by_key:
                same[net] = by_key[digest]
        print(f"cone nets built like a layout net: {len(same)}")
        proven = 0
        for net, (partner, flip) in matched.items():
            if net not in same and not flip and proven_equal(old, new, partner, net, options.reuse_inputs):
                same[net] = partner
                proven += 1
        print(f"cone nets equal to a layout net on every combination of at most {options.reuse_inputs} "
              f"inputs: {proven}")
    # nets behind a named pin may change function, so none of them stands in for a new netlist's net
    if options.pin:
        behind_pins = set()
        for item in options.pin:
            instance = item.split("=")[0].rsplit("/", 1)[0]
            master, connections = old.instances[instance]
            for pin, net in connections.items():
                if cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                    behind_pins.update(fanout(old, net))
        for net in [n for n, partner in same.items() if partner in behind_pins]:
            del same[net]
    patch = Patch(old, new, options.prefix, same, options.port_buffers)

    # new registers: the new netlist's cell under its own name, its inputs built or found
    new_registers = sorted({p.split("/")[0] for p in added})
    reset_nets = {}
    for register in new_registers:
        master, connections = new.instances[register]
        # a register's output keeps the patched netlist's name, which equivalence pairs it by
        outputs = {pin: (net if net not in old.driver and net not in old.loads else f"{options.prefix}{net}")
                   for pin, net in connections.items() if cells[master]["pins"][pin][0] == "output"}
        for pin, net in connections.items():
            if pin in outputs:
                patch.built[net] = outputs[pin]
        patch.add_instance(register, master, outputs, "new register")
    for register in new_registers:
        master, connections = new.instances[register]
        for pin, net in connections.items():
            if cells[master]["pins"][pin][0] == "output" or pin in CLOCK_PINS:
                continue
            if pin == "RESET_B":
                # the layout's own reset net beside the register, chosen by the ECO script among
                # the nets of the same function
                vector = new.value(net, new_values, inputs)
                equal = sorted(n for n in old_values if n not in ("CONST0", "CONST1")
                               and signature(old_values[n]) == signature(vector))
                if not equal:
                    raise ValueError(f"no layout net has the reset function of {register}")
                reset_nets[register] = equal
                patch.instances[register][1][pin] = equal[0]
                continue
            patch.instances[register][1][pin] = patch.materialize(net,
                                                                 f"input {pin} of new register {register}")
        for item in patch.added:
            if item["instance"] == register:
                item["connections"] = dict(patch.instances[register][1])
                item["clock"] = connections.get("CLK")

    # named pins: each takes its net, and the changed endpoints that match the new netlist then are done
    pinned = set()
    for item in options.pin:
        key, net = item.split("=")
        instance, pin = key.rsplit("/", 1)
        if instance not in patch.instances or pin not in patch.instances[instance][1]:
            raise ValueError(f"no pin {key} in the layout")
        patch.rewire(instance, pin, patch.materialize(net, f"pin {key}"), f"named pin takes {net}")
    if options.pin:
        pin_at, _ = endpoint_values(patch.netlist(), inputs, changed)
        pinned = {p for p in changed if signature(pin_at[p]) == signature(new_at[p])}
        print(f"named pins: {len(options.pin)} rewired, {len(pinned)} changed endpoints match the new netlist")

    # changed endpoints: rectify at a net of the layout where a new signal replaces an old one. A net P
    # is a candidate for the new signal r when every input pattern on which an endpoint behind P
    # differs is one on which P and r differ
    remaining = set(changed) - pinned
    mismatch = {}
    for point in changed:
        mismatch[point] = old_at[point] ^ new_at[point]
    old_cone = old.order([old.endpoints[p] for p in changed])
    cone_nets = set(old_cone) | {n for net in old_cone for n in old.fanin(net)}
    behind = {}
    for point in changed:
        net = old.endpoints[point]
        behind[net] = behind.get(net, np.zeros(WORDS, np.uint64)) | mismatch[point]
    for net in reversed(old_cone):
        if net not in behind:
            continue
        for source in old.fanin(net):
            behind[source] = behind.get(source, np.zeros(WORDS, np.uint64)) | behind[net]
    index_of = {point: i for i, point in enumerate(changed)}
    reached_bits = {}
    for point in changed:
        net = old.endpoints[point]
        reached_bits[net] = reached_bits.get(net, 0) | (1 << index_of[point])
    for net in reversed(old_cone):
        if net not in reached_bits:
            continue
        for source in old.fanin(net):
            reached_bits[source] = reached_bits.get(source, 0) | reached_bits[net]
    pool = [net for net in behind if net in cone_nets or net in old.sources]
    pool_values = np.stack([old.value(n, old_values, inputs) for n in pool])
    pool_behind = np.stack([behind[n] for n in pool])

    def popcount(matrix):
        return np.unpackbits(matrix.view(np.uint8), axis=-1).sum(axis=-1)

    new_sources = [net for net in new.sources if new.source_key(net).split("/")[0] in new_registers]
    pairs = []
    for signal in (new_sources + fresh) if options.search else []:
        vector = new.value(signal, new_values, inputs)
        delta = pool_values ^ vector[None, :]
        covers = ~np.any(pool_behind & ~delta, axis=1) & np.any(delta, axis=1)
        for index in np.nonzero(covers)[0]:
            pairs.append((-bin(reached_bits.get(pool[index], 0)).count("1"), int(popcount(delta[index:index + 1])[0]),
                          signal, pool[index]))
    pairs.sort()
    print(f"rectification: {len(pairs)} candidate pairs")
    best_pair = {}
    for pair in pairs:
        best_pair.setdefault(pair[3], pair)
    pairs = sorted(best_pair.values())
    print(f"rectification: {len(pairs)} nets of the layout with a candidate")
    reach_cache = {}

    endpoints_by_net = defaultdict(list)
    for point, net in old.endpoints.items():
        endpoints_by_net[net].append(point)
    simulated = patch.netlist()
    tried = 0
    remaining_bits = sum(1 << index_of[p] for p in remaining)
    hinted = []
    for item in options.substitute:
        old_key, new_key = item.split("=")
        old_instance, old_pin = old_key.rsplit("/", 1)
        new_instance, new_pin = new_key.rsplit("/", 1)
        target = old.instances[old_instance][1][old_pin]
        signal = new.instances[new_instance][1][new_pin]
        hinted.append((0, 0, signal, target))
    if not options.search:
        pairs = []
    for _, _, signal, target in hinted + pairs:
        if not remaining or tried >= 200:
            break
        if not reached_bits.get(target, 0) & remaining_bits:
            continue
        tried += 1
        # the old net and its buffered copies, with the loads behind buffers
        copies = [target]
        loads = []
        index = 0
        while index < len(copies):
            for instance, pin in simulated.loads.get(copies[index], ()):
                if instance != "assign" and is_buffer(simulated, instance):
                    out = [n for p, n in simulated.instances[instance][1].items() if p != "A"]
                    copies.extend(out)
                else:
                    loads.append((instance, pin))
            index += 1
        chosen = []
        reached_all = set()
        for instance, pin in loads:
            if instance == "assign":
                continue
            info = cells.get(simulated.instances[instance][0])
            if info is None or info["sequential"]:
                reached = {f"{instance}/{pin}"} if f"{instance}/{pin}" in old.endpoints else set()
            else:
                outputs = [n for p, n in simulated.instances[instance][1].items()
                           if info["pins"].get(p, ("input", None))[0] == "output"]
                reached = set()
                for output in outputs:
                    if output not in reach_cache:
                        reach_cache[output] = reach(simulated, output, endpoints_by_net)
                    reached |= reach_cache[output]
            if reached & remaining:
                chosen.append((instance, pin))
                reached_all |= reached
        if signal in [h[2] for h in hinted]:
            print(f"  substitution {target} -> {signal}: {len(loads)} loads, {len(chosen)} behind changed endpoints only")
        if not chosen:
            continue
        trial = Patch(old, new, options.prefix, same, options.port_buffers)
        trial.instances = {k: (m, dict(c)) for k, (m, c) in patch.instances.items()}
        trial.built = dict(patch.built)
        replacement = trial.materialize(signal, "rectification")
        for instance, pin in chosen:
            trial.instances[instance][1][pin] = replacement
        judged = sorted(reached_all & set(new_at))
        trial_at, _ = endpoint_values(trial.netlist(), inputs, judged)
        fixed = {p for p in remaining & reached_all if signature(trial_at[p]) == signature(new_at[p])}
        broken = {p for p in judged if signature(trial_at[p]) != signature(new_at[p])}
        if signal in [h[2] for h in hinted]:
            print(f"  substitution {target} -> {signal}: {len(fixed)} fixed, {len(broken)} made different")
        if fixed and not broken:
            before = len(patch.added)
            replacement = patch.materialize(signal, f"replaces {target} on {len(chosen)} loads")
            for instance, pin in chosen:
                patch.rewire(instance, pin, replacement, f"{target} replaced by the new netlist's {signal}")
            if options.strict_rebuild:
                fixed = {p for p in fixed if not any(fnmatch.fnmatchcase(p, pattern) for pattern in options.rebuild)}
            remaining -= fixed
            remaining_bits = sum(1 << index_of[p] for p in remaining)
            reach_cache = {}
            simulated = patch.netlist()
            print(f"  {signal} in place of {target} on {len(chosen)} loads: {len(fixed)} endpoints fixed, "
                  f"{len(patch.added) - before} cells built, {len(remaining)} left")

    # what is left: each endpoint gets the new netlist's net, built where needed
    for point in sorted(remaining, key=lambda point: (point not in forced, point)):
        instance, pin = point.split("/", 1)
        replacement = patch.materialize(new.endpoints[point], f"next state of {point}")
        patch.rewire(instance, pin, replacement, "next state rebuilt")
    if remaining:
        print(f"  {len(remaining)} endpoints rebuilt from their cones")

    # cells left without a load are removed, repeatedly
    simulated = patch.netlist()
    while True:
        dead = []
        for instance, (master, connections) in simulated.instances.items():
            info = cells.get(master)
            if info is None or info["sequential"]:
                continue
            outputs = [n for p, n in connections.items() if info["pins"].get(p, ("input", None))[0] == "output"]
            if outputs and all(not simulated.loads.get(n) and n not in old.ports for n in outputs):
                dead.append(instance)
        if not dead:
            break
        for instance in dead:
            patch.removed.append({"instance": instance, "master": patch.instances[instance][0]})
            del patch.instances[instance]
        simulated = patch.netlist()
    added_names = {item["instance"] for item in patch.added}
    patch.removed = [item for item in patch.removed if item["instance"] not in added_names]
    patch.added = [item for item in patch.added if item["instance"] in patch.instances]
    patch.rewired = [item for item in patch.rewired if item["instance"] in patch.instances]

    # the patched layout netlist against the new netlist, every endpoint
    final_at, _ = endpoint_values(simulated, inputs, sorted(new_points))
    wrong = [p for p in sorted(new_points) if p not in final_at or signature(final_at[p]) != signature(new_at[p])]
    final_check, _ = endpoint_values(simulated, inputs_check, sorted(new_points))
    wrong += [p for p in sorted(new_points) if p not in wrong
              and (p not in final_check or signature(final_check[p]) != signature(new_check_at[p]))]
    print(f"patched layout netlist: {len(patch.added)} cells added, {len(patch.removed)} removed, "
          f"{len(patch.rewired)} pins rewired, {len(wrong)} endpoints differ from the new netlist")
    for point in wrong[:20]:
        print(f"  differs {point}")
    report = {"old": options.old, "new": options.new, "changed": changed, "added_endpoints": added,
              "removed_endpoints": removed, "add": patch.added, "remove": patch.removed, "rewire": patch.rewired,
              "differ": wrong}
    with open(options.json, "w") as handle:
        json.dump(report, handle, indent=1)
    if options.tcl:
        write_change_list(options, report, reset_nets)
    return 1 if wrong else 0


def write_change_list(options, report, reset_nets):
    """The patch as eco_remove, eco_register, eco_add and eco_rewire lines, new registers first."""
    lines = [f"# generated by scripts/eco_diff.py from {options.old} and {options.new}; do not edit",
             f"# {len(report['add'])} cells added, {len(report['remove'])} removed, {len(report['rewire'])} pins rewired"]
    for item in sorted(report["remove"], key=lambda item: item["instance"]):
        lines.append(f"eco_remove {{{item['instance']}}}")
    registers = [item for item in report["add"] if item["reason"] == "new register"]
    gates = [item for item in report["add"] if item["reason"] != "new register"]
    for item in registers:
        equal = reset_nets[item["instance"]]
        clock = "" if item.get("clock", "pix_clk") == "pix_clk" else f" {item['clock']}"
        lines.append(f"eco_register {{{item['instance']}}} {item['master']} {{{item['connections']['D']}}} "
                     f"{{{' '.join('{' + net + '}' for net in equal)}}}{clock}")
    for item in gates:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(item["connections"].items()))
        lines.append(f"eco_add {{{item['instance']}}} {item['master']} {{{pins}}}")
    for item in registers:
        for pin, net in sorted(item["connections"].items()):
            if pin not in ("D", "RESET_B", "Q", "SCD", "SCE", "CLK"):
                lines.append(f"eco_rewire {{{item['instance']}}} {pin} {{{net}}}")
        if "Q" in item["connections"]:
            lines.append(f"eco_rewire {{{item['instance']}}} Q {{{item['connections']['Q']}}}")
    for item in report["rewire"]:
        lines.append(f"eco_rewire {{{item['instance']}}} {item['pin']} {{{item['to']}}}")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
