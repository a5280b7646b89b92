#!/usr/bin/env python3
"""Functional patch of a routed level: the changed registers' input cones from the new netlist."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def fail(message):
    sys.exit(f"eco_patch: {message}")


def base_name(name):
    return SUFFIX.sub("", name)


# Liberty: output pins and sequential cells of the standard cells

def read_liberty(path):
    outputs = defaultdict(set)
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text(errors="replace").splitlines():
        text = line.split("/*")[0].strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if match:
            cell, cell_depth = match.group(1), depth
        match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
        if match and cell:
            pin, pin_depth = match.group(1), depth
        if cell and re.match(r"(ff|latch)\s*\(", text):
            sequential.add(cell)
        match = re.match(r"direction\s*:\s*\"?(\w+)", text)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not outputs:
        fail(f"no cells read from {path}")
    return outputs, sequential


# Netlist: one flat module, instances with named pins

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+|[{}(),.;\[\]:]")


def split_bits(tokens):
    """Nets of a connection: a net, a bit, a constant or a concatenation, MSB first."""
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if token.startswith("\\"):
            bits.append(token[1:])
        else:
            bits.append(token)
    return bits


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
                if statement.startswith("assign"):
                    fail(f"{path}: assign statements are not read: {statement[:60]}")
                if statement.startswith("endmodule") and len(statement.split()) > 1:
                    fail(f"{path}: more than one module")
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                for name in match.group(5).replace(",", " ").split():
                    self.ports[name] = match.group(1)
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                continue
            self.read_instance(path, statement)
        self.drivers = {}
        self.loads = defaultdict(list)

    def read_instance(self, path, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = split_bits(tokens[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def connect(self, outputs, sequential):
        """Drivers and loads of every net; a port bit drives or loads as (None, port)."""
        self.outputs = outputs
        self.sequential = sequential
        self.macro_pins = {}
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if cell in outputs and pin in outputs[cell]:
                        if net in self.drivers:
                            fail(f"net {net} has two drivers")
                        self.drivers[net] = key
                    else:
                        self.loads[net].append(key)
                    if cell not in outputs:
                        # a macro's or pad's pin, whose direction is not read here
                        self.macro_pins.setdefault(net, key)

    def is_logic(self, name):
        cell = self.cells.get(name)
        return cell in self.outputs and cell not in self.sequential

    def is_register(self, name):
        return self.cells.get(name) in self.sequential

    def driver(self, net):
        """(instance, pin) of a standard cell's output, or None."""
        return self.drivers.get(net)

    def registers(self):
        return {name for name in self.cells if self.is_register(name)}


def cone(netlist, net):
    """Logic cells behind a net, up to registers, macros, pads and ports."""
    cells = set()
    leaves = set()
    queue = deque([net])
    seen = {net}
    while queue:
        current = queue.popleft()
        found = netlist.driver(current)
        if found is None or not netlist.is_logic(found[0]):
            leaves.add(current)
            continue
        inst = found[0]
        if inst in cells:
            continue
        cells.add(inst)
        for pin, bits in netlist.pins[inst].items():
            if pin in netlist.outputs[netlist.cells[inst]]:
                continue
            for bit in bits:
                if bit not in seen:
                    seen.add(bit)
                    queue.append(bit)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True, nargs="+",
                        help="base names of the registers whose next state changes (regular expressions)")
    parser.add_argument("--twin", action="append", default=[],
                        help="NEW=OLD: a new register takes clock, reset, scan enable and chain place from OLD")
    parser.add_argument("--scan-cells", required=True, nargs="+", help="PLAIN=SCAN cell pairs")
    parser.add_argument("--reuse", choices=("on", "off"), default="on",
                        help="take gates of the new cones that the database already has")
    parser.add_argument("--commands", required=True, help="Tcl commands of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.liberty)
    base = Netlist(args.base)
    new = Netlist(args.new)
    base.connect(outputs, sequential)
    new.connect(outputs, sequential)
    scan_cells = dict(pair.split("=") for pair in args.scan_cells)
    twins = dict(pair.split("=") for pair in args.twin)

    base_registers = defaultdict(list)
    for name in base.registers():
        base_registers[base_name(name)].append(name)
    new_registers = {base_name(name): name for name in new.registers()}

    # Registers of the patch, each pattern matching at least one
    chosen = {}
    for pattern in args.registers:
        matches = [key for key in new_registers if re.fullmatch(pattern, key)]
        if not matches:
            fail(f"no register of the new netlist matches {pattern}")
        for key in matches:
            chosen[key] = new_registers[key]
    added_registers = sorted(key for key in chosen if key not in base_registers)
    for key in added_registers:
        if key not in twins:
            fail(f"register {key} is new and has no --twin")
    for key in chosen:
        if key in base_registers and len(base_registers[key]) != 1:
            fail(f"register {key} is {len(base_registers[key])} cells in the base netlist")

    # Cones of the new netlist
    new_cells = set()
    leaves = set()
    for key, inst in chosen.items():
        data = new.pins[inst].get("D")
        if not data or len(data) != 1:
            fail(f"register {inst} has no single D pin in the new netlist")
        cells, ends = cone(new, data[0])
        new_cells |= cells
        leaves |= ends

    # Leaves: the base database's net of the same driver
    leaf_map = {}
    added_names = {chosen[key]: key for key in added_registers}
    for net in sorted(leaves):
        found = new.driver(net)
        if found is not None:
            inst, pin, bit = found
            if inst in added_names:
                leaf_map[net] = ("added", added_names[inst])
                continue
            key = base_name(inst)
            if key not in base_registers or len(base_registers[key]) != 1:
                fail(f"leaf {net}: driver {inst} has no single twin in the base netlist")
            target = base_registers[key][0]
            bits = base.pins[target].get(pin)
            if not bits or len(bits) != 1:
                fail(f"leaf {net}: {target} has no pin {pin}")
            leaf_map[net] = ("net", bits[0])
            continue
        if re.fullmatch(r"1'b[01]", net):
            leaf_map[net] = ("tie", net[-1])
            continue
        other = new.macro_pins.get(net)
        if other is not None:
            inst, pin, bit = other
            bits = base.pins.get(inst, {}).get(pin)
            if not bits:
                fail(f"leaf {net}: macro or pad {inst} pin {pin} not in the base netlist")
            index = 0 if bit is None else len(bits) - 1 - bit
            leaf_map[net] = ("net", bits[index])
            continue
        if net in new.ports and new.ports[net] == "input":
            leaf_map[net] = ("net", net)
            continue
        fail(f"leaf {net} has no driver that the patch can find")

    # Cells of the new cones that the database already has: same cell family on
    # the same nets, seen through the database's buffers and hold cells
    def family(master):
        return re.sub(r"_\d+$", "", master)

    def is_buffer(master):
        return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))

    def root(net):
        while True:
            found = base.driver(net)
            if found is None or not is_buffer(base.cells[found[0]]):
                return net
            net = base.pins[found[0]]["A"][0]

    index = {}
    for inst in base.cells:
        if not base.is_logic(inst) or is_buffer(base.cells[inst]):
            continue
        cell = base.cells[inst]
        inputs = tuple(sorted((pin, root(bits[0])) for pin, bits in base.pins[inst].items()
                              if pin not in outputs[cell]))
        for pin in outputs[cell]:
            if pin in base.pins[inst]:
                index[(family(cell), pin, inputs)] = (inst, base.pins[inst][pin][0])

    matched = {}
    reused = set()
    for net, (kind, value) in leaf_map.items():
        if kind == "net":
            matched[net] = root(value)

    def resolve(net, trail=()):
        if net in matched:
            return matched[net]
        found = new.driver(net)
        if found is None or found[0] not in new_cells or net in trail:
            return None
        inst = found[0]
        cell = new.cells[inst]
        inputs = []
        for pin, bits in new.pins[inst].items():
            if pin in outputs[cell]:
                continue
            value = resolve(bits[0], trail + (net,))
            if value is None:
                return None
            inputs.append((pin, value))
        if is_buffer(cell):
            matched[net] = inputs[0][1]
            return matched[net]
        hit = index.get((family(cell), found[1], tuple(sorted(inputs))))
        if hit is None:
            return None
        reused.add(hit[0])
        matched[net] = hit[1]
        return hit[1]

    for inst in sorted(new_cells) if args.reuse == "on" else []:
        for pin in outputs[new.cells[inst]]:
            if pin in new.pins[inst]:
                resolve(new.pins[inst][pin][0])
    kept_cells = {inst for inst in new_cells
                  if any(new.pins[inst][pin][0] not in matched
                         for pin in outputs[new.cells[inst]] if pin in new.pins[inst])}
    # only cells that something new still reads
    needed = set()
    queue = deque()
    for key, inst in chosen.items():
        queue.append(new.pins[inst]["D"][0])
    while queue:
        net = queue.popleft()
        if net in matched:
            continue
        found = new.driver(net)
        if found is None or found[0] not in kept_cells or found[0] in needed:
            continue
        needed.add(found[0])
        for pin, bits in new.pins[found[0]].items():
            if pin not in outputs[new.cells[found[0]]]:
                queue.append(bits[0])
    reused_in_cone = len(new_cells) - len(needed)
    new_cells = needed

    # Cones of the base database and the cells that only they use
    base_cone = set()
    rewired = set()
    for key in chosen:
        if key not in base_registers:
            continue
        inst = base_registers[key][0]
        rewired.add((inst, "D"))
        data = base.pins[inst]["D"][0]
        cells, _ = cone(base, data)
        base_cone |= cells
    removable = set(base_cone)
    changed = True
    while changed:
        changed = False
        for inst in sorted(removable):
            cell = base.cells[inst]
            for pin, bits in base.pins[inst].items():
                if pin not in outputs[cell]:
                    continue
                for net in bits:
                    users = base.loads.get(net, [])
                    if inst in reused or net in base.ports or any(
                            load[0] not in removable and (load[0], load[1]) not in rewired for load in users):
                        removable.discard(inst)
                        changed = True
                        break
                if inst not in removable:
                    break

    # Commands
    lines = []
    names = {}
    counter = 0
    for inst in sorted(new_cells):
        names[inst] = f"eco_patch_{counter}"
        counter += 1
    nets = {}

    def net_of(net):
        if net in matched:
            return f"old {{{matched[net]}}}"
        if net in leaf_map:
            kind, value = leaf_map[net]
            if kind == "net":
                return f"old {{{value}}}"
            if kind == "added":
                return f"new {{{value}}}"
            return f"tie {value}"
        if net not in nets:
            nets[net] = f"eco_patch_net_{len(nets)}"
            lines.append(f"patch_net {nets[net]}")
        return f"new {nets[net]}"

    for key in added_registers:
        inst = chosen[key]
        master = new.cells[inst]
        if master not in scan_cells:
            fail(f"new register {inst} is a {master}, which has no scan twin")
        twin = twins[key]
        if twin not in base_registers:
            fail(f"twin {twin} of {key} is not a register of the base netlist")
        twin_new = new_registers.get(twin)
        if twin_new is None:
            fail(f"twin {twin} is not a register of the new netlist")
        for pin in ("CLK", "RESET_B"):
            if new.pins[inst].get(pin) != new.pins[twin_new].get(pin):
                fail(f"new register {inst} and its twin {twin} differ at {pin} in the new netlist")
        lines.append(f"patch_net {{{key}}}")
        lines.append(f"patch_register {{{inst}}} {scan_cells[master]} {{{key}}} {{{base_registers[twin][0]}}}")

    for inst in sorted(new_cells):
        lines.append(f"patch_cell {names[inst]} {new.cells[inst]}")
    for inst in sorted(new_cells):
        for pin, bits in sorted(new.pins[inst].items()):
            lines.append(f"patch_connect {names[inst]} {pin} {net_of(bits[0])}")
    for key, inst in sorted(chosen.items()):
        data = new.pins[inst]["D"][0]
        target = base_registers[key][0] if key in base_registers else inst
        lines.append(f"patch_connect {{{target}}} D {net_of(data)}")
    for inst in sorted(removable):
        lines.append(f"patch_remove {{{inst}}}")

    Path(args.commands).write_text("\n".join(lines) + "\n")
    with open(args.report, "w") as report:
        report.write(f"registers {len(chosen)} ({len(added_registers)} new)\n")
        report.write(f"cells added {len(new_cells)}, {reused_in_cone} of the new cones found in the database\n")
        report.write(f"cells removed {len(removable)} of {len(base_cone)} in the old cones\n")
        report.write(f"leaves {len(leaves)}\n")
        for key in sorted(chosen):
            report.write(f"register {key}\n")
        for key in added_registers:
            report.write(f"new register {key} beside {twins[key]}\n")
    print(f"eco_patch: {len(chosen)} registers, {len(new_cells)} cells in, {len(removable)} out")


if __name__ == "__main__":
    main()
