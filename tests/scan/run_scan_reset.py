#!/usr/bin/env python3
"""Reset of every scan flip-flop by rst_n in test mode, set up and read back through the chains."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/scan/aenc_scan_reset_tb.sv"
TOP = "aenc_scan_reset_tb"
CHAINS = 4
LAYOUT_STAGES = ["place", "cts", "grt", "route", "final"]
SHIFT, HOLD, PULSE = 0, 1, 2
LISTED = 20


def fail(message):
    print(f"scan-reset: FAIL: {message}")
    sys.exit(1)


def run_name(path):
    """A folder name for the runs on one netlist, such as aenc_place."""
    path = path.resolve()
    build = (ROOT / "build").resolve()
    if path.is_relative_to(build):
        path = path.relative_to(build)
    return "_".join(path.with_suffix("").parts[-3:])


def newest_netlist(level):
    candidates = [ROOT / "build" / level / f"{stage}.v" for stage in LAYOUT_STAGES]
    present = [path for path in candidates if path.is_file()]
    if not present:
        fail(f"no layout netlist of {level} in build/{level} (make LEVEL={level} place)")
    return max(present, key=lambda path: path.stat().st_mtime)


# Boolean functions of Liberty, in three values: 0, 1 and None for unknown

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    # Liberty also reads two operands side by side as an AND
    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"function {text!r}")
        return ("var", token)

    node = either()
    if peek() is not None:
        raise ValueError(f"function {text!r}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def liberty_groups(path):
    """The file as nested groups: {kind, args, attributes, groups}."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            index += 1
    return root


class Cell:
    def __init__(self, group):
        self.outputs = {}
        self.state = None
        self.clear = None
        self.preset = None
        self.scan_in = None
        self.sequential = "clock_gating_integrated_cell" in group["attributes"]
        for child in group["groups"]:
            if child["kind"] == "pin":
                direction = child["attributes"].get("direction")
                if direction in ("output", "inout"):
                    function = child["attributes"].get("function")
                    for pin in child["args"]:
                        self.outputs[pin] = parse_function(function) if function else None
            elif child["kind"] in ("latch", "statetable"):
                self.sequential = True
            elif child["kind"] == "ff":
                self.sequential = True
                self.state = child["args"]
                attributes = child["attributes"]
                self.clear = parse_function(attributes["clear"]) if "clear" in attributes else None
                self.preset = parse_function(attributes["preset"]) if "preset" in attributes else None
            elif child["kind"] == "test_cell":
                for pin in child["groups"]:
                    if pin["kind"] == "pin" and pin["attributes"].get("signal_type") == "test_scan_in":
                        self.scan_in = pin["args"][0]

    def polarity(self, pin):
        """0 if the output gives the stored bit, 1 if its inverse, None otherwise."""
        function = self.outputs.get(pin)
        if self.state is None or function is None:
            return None
        if function == ("var", self.state[0]) or function == ("not", ("var", self.state[1])):
            return 0
        if function == ("var", self.state[1]) or function == ("not", ("var", self.state[0])):
            return 1
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing Liberty {path}")
        try:
            root = liberty_groups(path)
        except (ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
        for library in root["groups"]:
            for group in library["groups"]:
                if group["kind"] == "cell":
                    try:
                        cells[group["args"][0]] = Cell(group)
                    except (ValueError, KeyError) as error:
                        fail(f"{path}: cell {group['args'][0]}: {error}")
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        raise ValueError(f"constant {token}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return [f"<{(number >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


def read_verilog(path, modules):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise ValueError(f"{path}: expected {token!r} near {' '.join(tokens[index - 5:index + 5])}")
        index += 1

    def number():
        nonlocal index
        index += 1
        return int(tokens[index - 1])

    def signal(module):
        """The bits of one expression, most significant first."""
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += signal(module)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        index += 1
        if "'" in token:
            return constant_bits(token)
        if token.startswith("\\"):
            return [token]
        if tokens[index] == "[":
            index += 1
            high = number()
            if tokens[index] == ":":
                index += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        if tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    module.ports.append(tokens[index])
                index += 1
            index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                index += 1
                span = None
                if tokens[index] == "[":
                    index += 1
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    span = (high, low)
                while True:
                    name = tokens[index]
                    index += 1
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                index += 1
                target = signal(module)
                expect("=")
                source = signal(module)
                expect(";")
                if len(target) != len(source):
                    raise ValueError(f"{path}: assign of {len(source)} bits to {len(target)}")
                for out_bit, in_bit in zip(target, source):
                    module.instances.append(("=", f"assign {out_bit}", {"A": [in_bit], "X": [out_bit]}))
            else:
                cell = keyword
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    while True:
                        index += 1
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        if depth == 0:
                            index += 1
                            break
                name = tokens[index]
                index += 1
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    pins[pin] = [] if tokens[index] == ")" else signal(module)
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((cell, name, pins))
        index += 1
        modules[module.name] = module


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    """A flattened netlist: leaf instances and the nets that join them."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.top = modules[top]
        self.instances = []
        self.inputs = set()
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                self.inputs.update(self.top.bits(port))
        self.unconnected = 0
        self.flatten(modules, self.top, "", None)
        self.driver = {}
        self.twice = []
        for number, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if self.output_pin(cell, pin):
                    if net in self.driver:
                        self.twice.append(net)
                    self.driver[net] = (number, pin)
        self.memo = {}

    def fresh(self):
        self.unconnected += 1
        return f"<open {self.unconnected}>"

    def flatten(self, modules, module, prefix, port_map):
        def net(bit):
            if bit.startswith("<"):
                return bit
            if port_map is not None and bit in port_map:
                return port_map[bit]
            return prefix + "/" + bit if prefix else bit

        for cell, name, pins in module.instances:
            path = f"{prefix}.{plain(name)}" if prefix else plain(name)
            if cell in modules:
                child = modules[cell]
                inner = {}
                for port in child.ports:
                    bits = child.bits(port)
                    given = pins.get(port, [])
                    given = [None] * (len(bits) - len(given)) + given[-len(bits):]
                    for bit, outer in zip(bits, given):
                        inner[bit] = net(outer) if outer else self.fresh()
                self.flatten(modules, child, path, inner)
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        for number, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{number}]"] = net(bit)
                    else:
                        flat[pin] = net(bits[0]) if bits else self.fresh()
                self.instances.append((cell, path, flat))

    def output_pin(self, cell, pin):
        if cell == "=":
            return pin == "X"
        model = self.cells.get(cell)
        return model is not None and pin in model.outputs

    def value(self, net, conditions):
        """The net's value when the top's inputs are conditions and all else is unknown."""
        key = tuple(sorted(conditions.items()))
        memo = self.memo.setdefault(key, {})
        stack = [net]
        busy = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            needed, result = self.inputs_of(current, conditions)
            waiting = [item for item in needed if item not in memo]
            if waiting and current not in busy:
                busy.add(current)
                stack.extend(waiting)
                continue
            # A loop leaves its nets unknown
            memo[current] = result(memo) if not waiting else None
            stack.pop()
        return memo[net]

    def inputs_of(self, net, conditions):
        if net in ("<0>", "<1>"):
            return [], lambda memo: int(net[1])
        if net in self.inputs:
            return [], lambda memo: conditions.get(net)
        if net not in self.driver:
            return [], lambda memo: None
        number, pin = self.driver[net]
        cell, _, pins = self.instances[number]
        if cell == "=":
            source = pins["A"]
            return [source], lambda memo: memo[source]
        model = self.cells[cell]
        function = model.outputs[pin]
        if model.sequential or function is None:
            return [], lambda memo: None
        sources = {name: pins.get(name) for name in variables(function)}
        needed = [source for source in sources.values() if source]
        return needed, lambda memo: evaluate(function, {name: memo.get(source) if source else None
                                                         for name, source in sources.items()})

    def pin_function(self, number, pin):
        cell = self.instances[number][0]
        if cell == "=":
            return ("var", "A")
        return self.cells[cell].outputs[pin]

    def pass_through(self, number, pin, conditions):
        """The one input that the output follows or inverts, with the inversion."""
        cell, _, pins = self.instances[number]
        function = self.pin_function(number, pin)
        if function is None or (cell != "=" and self.cells[cell].sequential):
            return None
        fixed = {name: self.value(pins[name], conditions) if pins.get(name) else None
                 for name in variables(function)}
        found = []
        for name in variables(function):
            if fixed[name] is not None or not pins.get(name):
                continue
            low = evaluate(function, {**fixed, name: 0})
            high = evaluate(function, {**fixed, name: 1})
            if {low, high} == {0, 1}:
                found.append((pins[name], low))
        return found[0] if len(found) == 1 else None

    def asserted(self, number, expression, conditions):
        """Whether an asynchronous pin's condition holds: 0, 1 or None."""
        pins = self.instances[number][2]
        values = {name: self.value(pins[name], conditions) if pins.get(name) else None
                  for name in variables(expression)}
        return evaluate(expression, values)


def trace_chain(design, chain, conditions):
    """The chain's flip-flops from its output back to its input, or a reason it breaks.

    Each entry is (instance number, inversion from the stored bit to scan_out).
    """
    net = f"scan_out[{chain}]"
    inversion = 0
    flops = []
    seen = set()
    while True:
        if net in seen:
            return flops, None, f"loops back at net {plain(net)}"
        seen.add(net)
        if net in design.inputs:
            if net != f"scan_in[{chain}]":
                return flops, None, f"reaches input {net}"
            return flops, inversion, None
        if net not in design.driver:
            return flops, None, f"net {plain(net)} has no driver"
        number, pin = design.driver[net]
        cell, name, pins = design.instances[number]
        model = design.cells.get(cell)
        if model is not None and model.state is not None:
            polarity = model.polarity(pin)
            if polarity is None:
                return flops, None, f"leaves {name} by pin {pin}"
            if model.scan_in is None or not pins.get(model.scan_in):
                return flops, None, f"reaches {name} ({cell}), which has no scan input"
            if pins[model.scan_in] in ("<0>", "<1>"):
                return flops, None, f"is tied to {pins[model.scan_in][1]} at the scan input of {name}"
            inversion ^= polarity
            flops.append((number, inversion))
            net = pins[model.scan_in]
            continue
        step = design.pass_through(number, pin, conditions)
        if step is None:
            return flops, None, f"stops at {name} ({cell})"
        net, inverts = step
        inversion ^= inverts


def reset_value(design, number, pulse):
    """The value rst_n gives a flip-flop (None without an asynchronous reset), how it is
    found, and a problem if it cannot be found."""
    model = design.cells[design.instances[number][0]]
    state = {}
    for kind, expression in (("clear", model.clear), ("preset", model.preset)):
        if expression is None:
            continue
        tied = design.asserted(number, expression, {})
        if tied == 1:
            return None, None, f"held in {kind} by a tie"
        if tied is None:
            state[kind] = expression
    if not state:
        return None, "without reset", None
    if len(state) == 1:
        return (0, "by clear", None) if "clear" in state else (1, "by preset", None)

    # Clear and preset both on nets: one of them must be held off while rst_n is low
    if design.asserted(number, state["preset"], pulse) == 0:
        return 0, "by clear with preset held off", None
    if design.asserted(number, state["clear"], pulse) == 0:
        return 1, "by preset with clear held off", None
    return None, None, "clear and preset may both act while rst_n is low"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulation command")
    parser.add_argument("--out", required=True, type=Path, help="folder of the runs")
    parser.add_argument("--netlist", type=Path, help="netlist of aenc_quant or aenc_chip")
    parser.add_argument("--level", help="quant or aenc: the level's newest layout netlist")
    parser.add_argument("--partition", type=Path, help="netlist of aenc_quant if the chip's lacks it")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="Liberty of the netlist's cells")
    parser.add_argument("--source", type=Path, action="append", default=[], help="model source")
    parser.add_argument("--library", type=Path, action="append", default=[],
                        help="model library, used for modules that no source defines")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--limit", type=float, default=300, help="seconds")
    args = parser.parse_args()
    start = time.monotonic()

    # Netlists
    if args.netlist:
        netlist = args.netlist
    elif args.level:
        netlist = newest_netlist(args.level)
    else:
        fail("give --netlist or --level")
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    for path in args.source + args.library:
        if not path.is_file():
            fail(f"missing {path}")
    if not args.liberty:
        fail("give the cells' Liberty with --liberty")
    cells = read_cells(args.liberty)

    modules = {}
    design_files = [netlist]
    defines = list(args.define)
    try:
        read_verilog(netlist, modules)
        if "aenc_chip" in modules:
            top = "aenc_chip"
            defines.append("AENC_SCAN_CHIP")
            if "aenc_quant" not in modules:
                partition = args.partition or netlist.parent.parent / "quant" / netlist.name
                if not partition.is_file():
                    fail(f"no partition netlist {partition} (give PARTITION=)")
                read_verilog(partition, modules)
                if "aenc_quant" not in modules:
                    fail(f"{partition} defines no aenc_quant")
                design_files.append(partition)
        elif "aenc_quant" in modules:
            top = "aenc_quant"
        else:
            fail(f"{netlist} defines neither aenc_chip nor aenc_quant")
        design = Design(modules, top, cells)
    except (ValueError, IndexError) as error:
        fail(f"cannot read the netlist: {error}")

    problems = []
    unknown_cells = sorted({cell for cell, _, _ in design.instances
                            if cell != "=" and cell not in cells and not cell.startswith("RM_IHPSG13")})
    if unknown_cells:
        problems.append(f"cells without Liberty: {', '.join(unknown_cells)}")
    if design.twice:
        problems.append(f"{len(design.twice)} nets with two drivers, such as {plain(design.twice[0])}")

    # Chains, traced with the top's inputs as in a shift
    shift = {name: value for name, value in (("test_mode", 1), ("scan_en", 1), ("rst_n", 1))
             if name in design.inputs}
    pulse = {name: value for name, value in (("test_mode", 1), ("rst_n", 0)) if name in design.inputs}
    flops = [number for number, (cell, _, _) in enumerate(design.instances)
             if cell in cells and cells[cell].state is not None]
    chains = []
    place = {}
    for chain in range(CHAINS):
        members, total, reason = trace_chain(design, chain, shift)
        if reason:
            problems.append(f"chain {chain} {reason}, {len(members)} flip-flops from scan_out[{chain}]")
        members.reverse()
        for position, (number, _) in enumerate(members):
            if number in place:
                problems.append(f"{design.instances[number][1]} is in chains {place[number][0]} and {chain}")
            place[number] = (chain, position)
        chains.append((members, total or 0))
    outside = [number for number in flops if number not in place]
    if outside:
        names = "".join(f"\nscan-reset:   {design.instances[number][1]}" for number in outside[:LISTED])
        more = f"\nscan-reset:   and {len(outside) - LISTED} more" if len(outside) > LISTED else ""
        problems.append(f"{len(outside)} flip-flop{'s' if len(outside) > 1 else ''} in no chain:{names}{more}")

    # Reset values from each cell's clear and preset and how they are tied
    expected = {}
    counts = {}
    for number in flops:
        value, found, problem = reset_value(design, number, pulse)
        if problem:
            problems.append(f"{design.instances[number][1]}: {problem}")
        else:
            expected[number] = value
            counts[found] = counts.get(found, 0) + 1
    if not flops:
        problems.append(f"no flip-flops in {netlist}")
    if problems:
        for problem in problems:
            print(f"scan-reset: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in the netlist")

    # A random pattern before the hold places every bit, and the pattern before the
    # pulse holds the opposite of each reset value
    longest = max(len(members) for members, _ in chains)
    generator = random.Random(1)
    held = {number: generator.randrange(2) for number in flops}
    loaded = {}
    for members, _ in chains:
        for position, (number, _) in enumerate(members):
            loaded[number] = 1 - expected[number] if expected[number] is not None else position % 2

    def shifted_in(values):
        words = [0] * longest
        for chain, (members, total) in enumerate(chains):
            for position, (number, outward) in enumerate(members):
                words[longest - 1 - position] |= (values[number] ^ total ^ outward) << chain
        return words

    steps = [(SHIFT << 4) | word for word in shifted_in(held)] + [HOLD << 4]
    steps += [(SHIFT << 4) | word for word in shifted_in(loaded)] + [PULSE << 4]
    steps += [SHIFT << 4] * longest
    shifts = 3 * longest

    run_folder = args.out / run_name(netlist)
    run_folder.mkdir(parents=True, exist_ok=True)
    step_file = run_folder / "scan_reset_steps.txt"
    sample_file = run_folder / "scan_reset_samples.txt"
    log = run_folder / "scan_reset.log"
    step_file.write_text("".join(f"{step:06b}\n" for step in steps))
    for path in (sample_file, log):
        path.unlink(missing_ok=True)

    command = shlex.split(args.simulator) + ["--top", TOP, "--log", str(log), "--limit", str(args.limit)]
    for library in args.library:
        command += ["--library", str(library)]
    for define in defines:
        command += ["--define", define]
    command += ["--plusarg", f"+steps={len(steps)}", "--plusarg", f"+step_file={step_file}",
                "--plusarg", f"+sample_file={sample_file}"]
    command += [str(path) for path in design_files + args.source + [BENCH]]

    print(f"scan-reset: {' + '.join(str(path) for path in design_files)}, {len(flops)} flip-flops "
          f"({', '.join(f'{count} {found}' for found, count in sorted(counts.items()))}), {shifts} shifts")
    simulation_start = time.monotonic()
    try:
        code = subprocess.run(command, cwd=ROOT).returncode
    except OSError as error:
        fail(f"cannot start the simulation: {error}")
    simulation_seconds = time.monotonic() - simulation_start
    if not log.is_file():
        fail(f"the simulation did not run (exit code {code})")

    # The bench's own lines
    done = None
    for line in log.read_text(errors="replace").splitlines():
        if "RESET " not in line:
            continue
        text = line[line.index("RESET "):].strip()
        match = re.match(r"RESET steps (\d+) done$", text)
        if match:
            done = int(match.group(1))
        elif text.startswith("RESET FAIL"):
            print(f"scan-reset: {text}")
        else:
            fail(f"unparsed bench line: {line}")
    if code != 0:
        fail(f"simulation exit code {code}, see {log}")
    if done != len(steps) or not sample_file.is_file():
        fail(f"the run ended early, see {log}")
    samples = sample_file.read_text().split()
    if len(samples) != shifts or any(not re.fullmatch(r"[01xXzZ]{4}", sample) for sample in samples):
        fail(f"{sample_file} holds {len(samples)} samples of {shifts}, or a malformed one")

    # Unloads: before shift u the chain shows the bit at position length - 1 - u
    misses = {"hold": [], "reset": []}
    print("chain  length  hold misses  reset misses")
    for chain, (members, total) in enumerate(chains):
        length = len(members)
        chain_misses = {}
        for phase, first in (("hold", longest), ("reset", 2 * longest)):
            chain_misses[phase] = 0
            for unload in range(length):
                position = length - 1 - unload
                number, outward = members[position]
                if phase == "hold":
                    value = held[number]
                else:
                    value = expected[number] if expected[number] is not None else loaded[number]
                seen = samples[first + unload][CHAINS - 1 - chain].lower()
                if seen != str(value ^ outward):
                    read = seen if seen in "xz" else str(int(seen) ^ outward)
                    chain_misses[phase] += 1
                    misses[phase].append(f"chain {chain} bit {position} {design.instances[number][1]}: "
                                         f"expected {value}, read {read}")
        print(f"{chain:>5}  {length:>6}  {chain_misses['hold']:>11}  {chain_misses['reset']:>12}")

    seconds = time.monotonic() - start
    if misses["hold"] or misses["reset"]:
        for phase, text in (("hold", "without the reset"), ("reset", "after the reset")):
            for line in misses[phase][:LISTED]:
                print(f"scan-reset: {text}: {line}")
            if len(misses[phase]) > LISTED:
                print(f"scan-reset: {text}: {len(misses[phase]) - LISTED} more")
        fail(f"{len(misses['hold'])} flip-flops wrong without the reset and {len(misses['reset'])} after it, "
             f"see {log}")
    print(f"scan-reset: pass, {len(flops)} flip-flops in {CHAINS} chains at their reset values, "
          f"simulation {simulation_seconds:.1f} s, {seconds:.1f} s in all")


if __name__ == "__main__":
    main()
