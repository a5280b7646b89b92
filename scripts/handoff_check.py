#!/usr/bin/env python3
"""Checks every view of the hand-off folder against the sign-off run that it
comes from, and writes the folder's manifest."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_PORTS = {"VDD", "VSS", "IOVDD", "IOVSS"}


class Unreadable(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def expand(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# Sign-off configuration and run

def read_config(root, path):
    """A level's sign-off configuration with its included limits"""
    config = tomllib.loads((root / path).read_text())
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in tomllib.loads((root / include).read_text()).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    corners = {}
    for corner in config.get("corner", []):
        corners.setdefault(corner["name"], {}).update(corner)
    config["corners"] = corners
    return config


def corner_conditions(name):
    """Supply in volts and temperature in C from a corner name such as
    fast_1p32V_m40C"""
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", name)
    if not match:
        raise Unreadable(f"corner {name} gives no supply and temperature")
    volts = float(f"{match[1]}.{match[2]}")
    temperature = -float(match[4]) if match[3] else float(match[4])
    return volts, temperature


# Readers of the views

def def_outline(path):
    """Die size, pins with directions, and components with masters, of a DEF"""
    units = die = None
    pins = {}
    components = {}
    section = None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                pins[words[1].replace("\\", "")] = direction[1].lower() if direction else None
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return (die[0] / units, die[1] / units), pins, components


def lef_macro(path):
    """Name, size and pins with directions of the one macro of a LEF"""
    macros = []
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macros.append({"name": words[1], "size": None, "pins": {}})
        elif words[:1] == ["SIZE"] and macros:
            macros[-1]["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and macros:
            pin = words[1]
            macros[-1]["pins"][pin] = None
        elif words[:1] == ["DIRECTION"] and pin:
            macros[-1]["pins"][pin] = words[1].lower()
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def liberty_cell(path):
    """Library conditions, and cell names with their pins and directions"""
    text = Path(path).read_text(errors="replace")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not voltage or not temperature:
        raise Unreadable(f"{path} gives no nom_voltage or nom_temperature")
    cells = {}
    cell = None
    pin = None
    for line in text.splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match[1]
            cells[cell] = {}
            continue
        if re.match(r"\s*bus\s*\(", line):
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match and cell:
            pin = match[1]
            cells[cell][pin] = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            cells[cell][pin] = match[1].lower()
    return float(voltage[1]), float(temperature[1]), cells


def verilog_module(path, top):
    """Ports with directions and instances with cells of one module of a
    netlist"""
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path} defines no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\"), high or None, low or None):
                ports[bit] = direction
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in keywords:
            instances[name.lstrip("\\")] = cell
    return ports, instances


def spef_totals(path):
    """Design name, wire capacitance in pF, and net count of a SPEF"""
    design = None
    scale = None
    total = 0.0
    nets = 0
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                factor = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if factor is None:
                    raise Unreadable(f"{path}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * factor
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if design is None or scale is None or not nets:
        raise Unreadable(f"{path} has no *DESIGN, *C_UNIT or *D_NET")
    return design, total * scale, nets


def kit_layers(path):
    """(layer, purpose) -> (GDS layer, datatype) from the kit's layer properties"""
    text = Path(path).read_text()
    layers = {}
    for name, source in re.findall(r"<name>([\w.]+)</name>\s*<source>(\d+/\d+)", text):
        layer, _, purpose = name.partition(".")
        number, datatype = source.split("/")
        layers[(layer, purpose)] = (int(number), int(datatype))
    if not layers:
        raise Unreadable(f"{path} names no layers")
    return layers


def gds_outline(path, layers):
    """Top cell, extent in um, and the shape count on each wanted layer"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    counts = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        count = 0
        extent = None
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                if name[1] == "drawing":
                    area = shapes.shape().dbbox().transformed(shapes.dtrans())
                    extent = area if extent is None else extent + area
                elif count >= 1:
                    break
                shapes.next()
        counts[name] = (count, extent)
    cells = [cell.name for cell in layout.each_cell()]
    return top.name, (box.left, box.bottom, box.right, box.top), counts, cells


# The checks

class Checker:
    def __init__(self, arguments):
        self.args = arguments
        self.rows = []
        self.failures = []

    def record(self, view, path, source, run, problems):
        name = str(path.relative_to(self.args.handoff)) if path.is_relative_to(self.args.handoff) else str(path)
        if not path.is_file():
            problems = [f"missing {name}"] + problems
        self.rows.append((name, view, source, run, "fail" if problems else "pass",
                          digest(path) if path.is_file() else "-"))
        self.failures += [f"{name}: {problem}" for problem in problems]

    def judged(self, report, key, path, run):
        """The run's own hash of an input against the hand-off copy"""
        wanted = report["inputs"].get(key)
        if wanted is None:
            return [f"run {run} did not read {key}"]
        if path.is_file() and digest(path) != wanted:
            return [f"differs from the {key} that run {run} read"]
        return []

    def level(self, level, config_path, out, run):
        args = self.args
        config = read_config(args.root, config_path)
        report = json.loads((out / "report.json").read_text())
        top = report["top"]
        figures = report["figures"]
        if report["verdict"] != "PASS":
            self.failures.append(f"{level}: run {run} ended SIGNOFF {report['verdict']}, not PASS")
        layout = args.source / config["files"]["def"]
        die, def_pins, components = def_outline(layout)
        problems = self.judged(report, config["files"]["def"], layout, run)
        if problems:
            self.failures += [f"{level}: the layout {layout} {problem}" for problem in problems]
        signal_pins = {pin: direction for pin, direction in def_pins.items() if pin not in SUPPLY_PORTS}
        folder = args.handoff

        # GDS
        gds = folder / "gds" / f"{top}.gds"
        problems = []
        if gds.is_file():
            problems += self.judged(report, config["files"]["gds"], gds, run)
            wanted = {("EdgeSeal", "drawing")} if level in args.seal else set()
            wanted |= {(layer, "filler") for layer in args.fill.get(level, [])}
            missing = [name for name in wanted if name not in args.layers]
            if missing:
                raise Unreadable(f"the kit's layer properties lack {missing}")
            name, box, counts, cells = gds_outline(gds, {name: args.layers[name] for name in wanted})
            if name != top:
                problems.append(f"top cell {name}, not {top}")
            size = (box[2] - box[0], box[3] - box[1])
            if any(abs(a - b) > 0.01 for a, b in zip(size, die)):
                problems.append(f"extent {size[0]:.2f} x {size[1]:.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")
            for layer in sorted(args.fill.get(level, [])):
                if not counts[(layer, "filler")][0]:
                    problems.append(f"no {layer} fill")
            if level in args.seal:
                count, extent = counts[("EdgeSeal", "drawing")]
                if not count or not any("sealring" in cell.lower() for cell in cells):
                    problems.append("no seal ring")
                else:
                    gaps = [extent.left - box[0], extent.bottom - box[1], box[2] - extent.right, box[3] - extent.top]
                    if min(gaps) < 0 or max(gaps) > args.seal_gap or max(gaps) - min(gaps) > 1:
                        problems.append("seal ring " + ", ".join(f"{gap:.1f}" for gap in gaps) +
                                        f" um inside the west, south, east and north edges, not within "
                                        f"{args.seal_gap:g} um all round")
        self.record("GDS", gds, config["files"]["gds"], run, problems)

        # Netlists, written by the run from its layout
        netlist = folder / "verilog" / f"{top}.v"
        powered = folder / "verilog" / f"{top}_pg.v"
        problems = []
        ports = instances = None
        if netlist.is_file():
            ports, instances = verilog_module(netlist, top)
            plain = {port: direction for port, direction in ports.items() if port not in SUPPLY_PORTS}
            if set(plain) != set(signal_pins):
                problems.append(f"{len(plain)} ports against {len(signal_pins)} signal pins of the layout, "
                                f"differing in {sorted(set(plain) ^ set(signal_pins))[:4]}")
            strangers = [name for name, cell in instances.items() if components.get(name) != cell]
            if strangers:
                problems.append(f"{len(strangers)} instances that the layout lacks, first {strangers[0]}")
        self.record("netlist", netlist, f"{out.name}/layout/final.v", run, problems)
        problems = []
        if powered.is_file() and ports is not None:
            supplied, others = verilog_module(powered, top)
            if set(supplied) - set(ports) - SUPPLY_PORTS or set(ports) - set(supplied):
                problems.append("its signal ports differ from the netlist's")
            if not SUPPLY_PORTS & set(supplied):
                problems.append("no supply ports")
            if set(others) != set(instances):
                problems.append(f"{len(others)} instances against {len(instances)} in the netlist")
        self.record("netlist with supplies", powered, f"{out.name}/layout/final.pg.v", run, problems)

        # Parasitics of each corner of the run
        for corner in config["corners"]:
            spef = folder / "spef" / f"{top}_{corner}.spef"
            problems = []
            if spef.is_file():
                design, capacitance, nets = spef_totals(spef)
                wanted = figures.get(f"wire_capacitance_{corner}_pf")
                if design != top:
                    problems.append(f"design {design}, not {top}")
                if wanted is None:
                    problems.append(f"run {run} gives no wire capacitance at {corner}")
                elif abs(capacitance - wanted) > 1e-4 * wanted:
                    problems.append(f"{capacitance:.3f} pF of wire, run {run} extracted {wanted:.3f} pF at {corner}")
            self.record(f"SPEF, {corner}", spef, f"{out.name}/parasitics/{corner}.spef", run, problems)

        # Constraints of each mode
        for mode in config["mode"]:
            sdc = folder / "sdc" / f"{top}_{mode['name']}.sdc"
            if len(mode["sdc"]) != 1:
                raise Unreadable(f"{level}: mode {mode['name']} reads {len(mode['sdc'])} SDC files")
            problems = self.judged(report, mode["sdc"][0], sdc, run) if sdc.is_file() else []
            self.record(f"SDC, {mode['name']} mode", sdc, mode["sdc"][0], run, problems)

        # The level's own LEF
        lef = folder / "lef" / f"{top}.lef"
        problems = []
        if lef.is_file():
            macro = lef_macro(lef)
            problems += self.macro_problems(macro, top, die, signal_pins, def_pins)
        self.record("LEF", lef, config["files"]["def"], run, problems)
        return {"top": top, "die": die, "pins": signal_pins, "report": report, "config": config, "run": run}

    def macro_problems(self, macro, top, die, signal_pins, all_pins):
        problems = []
        if macro["name"] != top:
            problems.append(f"macro {macro['name']}, not {top}")
        if macro["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(macro["size"], die)):
            problems.append(f"size {macro['size']}, die {die[0]:.3f} x {die[1]:.3f} um")
        lef_signals = {pin: direction for pin, direction in macro["pins"].items() if pin not in SUPPLY_PORTS}
        if set(lef_signals) != set(signal_pins):
            problems.append(f"{len(lef_signals)} signal pins against {len(signal_pins)} of the layout, "
                            f"differing in {sorted(set(lef_signals) ^ set(signal_pins))[:4]}")
        else:
            turned = [pin for pin, direction in lef_signals.items()
                      if signal_pins[pin] and direction != signal_pins[pin]]
            if turned:
                problems.append(f"{len(turned)} pins of another direction, first {turned[0]}")
        for supply in SUPPLY_PORTS & set(all_pins):
            if supply not in macro["pins"]:
                problems.append(f"no {supply} pin")
        return problems

    def block(self, chip, block):
        """The partition's views that the chip's run read"""
        config = chip["config"]
        report = chip["report"]
        run = chip["run"]
        macro = next((entry for entry in config.get("macro", []) if entry["name"] == block["top"]), None)
        if macro is None or "lib" not in macro or "lef" not in macro:
            raise Unreadable(f"the chip's configuration has no LEF and Liberty for {block['top']}")
        lef = self.args.handoff / "lef" / f"{block['top']}.lef"
        for row in self.rows:
            if row[0] == str(lef.relative_to(self.args.handoff)):
                self.rows.remove(row)
                self.failures = [failure for failure in self.failures if not failure.startswith(row[0] + ":")]
                break
        problems = self.judged(report, macro["lef"], lef, run) if lef.is_file() else []
        if lef.is_file():
            problems += self.macro_problems(lef_macro(lef), block["top"], block["die"], block["pins"], {})
        self.record("LEF", lef, macro["lef"], f"{run}, {block['run']}", problems)
        lef_pins = lef_macro(lef)["pins"] if lef.is_file() else {}
        roles = {corner["role"]: name for name, corner in config["corners"].items() if "role" in corner}
        for role, path in macro["lib"].items():
            corner = roles.get(role, role)
            lib = self.args.handoff / "lib" / f"{block['top']}_{corner}.lib"
            problems = self.judged(report, path, lib, run) if lib.is_file() else []
            if lib.is_file():
                volts, temperature, cells = liberty_cell(lib)
                wanted_volts, wanted_temperature = corner_conditions(corner)
                if abs(volts - wanted_volts) > 1e-6 or abs(temperature - wanted_temperature) > 1e-6:
                    problems.append(f"{volts} V and {temperature} C, not the {corner} corner")
                pins = cells.get(block["top"])
                if pins is None:
                    problems.append(f"no cell {block['top']}")
                else:
                    signals = {pin: direction for pin, direction in lef_pins.items() if pin not in SUPPLY_PORTS}
                    if set(pins) - SUPPLY_PORTS != set(signals):
                        problems.append(f"{len(set(pins) - SUPPLY_PORTS)} pins against {len(signals)} of the LEF")
                    turned = [pin for pin in signals if pins.get(pin) and pins[pin] != signals[pin]]
                    if turned:
                        problems.append(f"{len(turned)} pins of another direction than in the LEF, first {turned[0]}")
            self.record(f"Liberty, {corner}", lib, path, run, problems)

    def documents(self):
        folder = self.args.handoff / "doc"
        for name in self.args.document:
            copy = folder / Path(name).name
            source = self.args.root / name
            problems = []
            if copy.is_file() and (not source.is_file() or copy.read_bytes() != source.read_bytes()):
                problems.append(f"differs from {name}")
            self.record("document", copy, name, "-", problems)
        for name in self.args.copy:
            copy = folder / Path(name).name
            problems = []
            if copy.is_file() and (not Path(name).is_file() or copy.read_bytes() != Path(name).read_bytes()):
                problems.append(f"differs from {name}")
            self.record("generated list", copy, Path(name).name, "-", problems)
        for name in self.args.result:
            copy = folder / Path(name).name
            problems = []
            if copy.is_file() and not re.search(r"^PASS$", copy.read_text(), re.M):
                problems.append("does not end in PASS")
            self.record("result", copy, Path(name).name, "-", problems)

    def strangers(self):
        listed = {row[0] for row in self.rows} | {self.args.out.name}
        for path in sorted(self.args.handoff.rglob("*")):
            name = str(path.relative_to(self.args.handoff))
            if path.is_file() and name not in listed:
                self.failures.append(f"{name}: not a view of the hand-off, so unchecked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--root", type=Path, required=True, help="the project, with signoff/ and constraints/")
    parser.add_argument("--source", type=Path, required=True,
                        help="the folder below which the configurations' build paths lie")
    parser.add_argument("--chip", required=True, help="LEVEL=CONFIG,OUT,RUN of the chip's sign-off")
    parser.add_argument("--block", required=True, help="LEVEL=CONFIG,OUT,RUN of the partition's sign-off")
    parser.add_argument("--kit-layers", type=Path, required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--fill", action="append", default=[], help="LEVEL=LAYER,...: layers that must hold fill")
    parser.add_argument("--seal", action="append", default=[], help="a level whose GDS has the seal ring")
    parser.add_argument("--seal-gap", type=float, default=70.0,
                        help="the die edge's allowance for the seal ring, in um")
    parser.add_argument("--document", action="append", default=[], help="a document copied as it stands")
    parser.add_argument("--copy", action="append", default=[], help="a generated file copied as it stands")
    parser.add_argument("--result", action="append", default=[], help="a check's report that must pass")
    parser.add_argument("--out", type=Path, required=True, help="the manifest")
    args = parser.parse_args()
    args.fill = {level: layers.split(",") for level, layers in (text.split("=", 1) for text in args.fill)}
    checker = Checker(args)
    try:
        args.layers = kit_layers(args.kit_layers)
        levels = []
        for text in (args.chip, args.block):
            level, rest = text.split("=", 1)
            config, out, run = rest.split(",")
            levels.append(checker.level(level, config, Path(out), run))
        checker.block(levels[0], levels[1])
        checker.documents()
    except (OSError, ValueError, KeyError, Unreadable) as problem:
        print(f"handoff: cannot check: {problem}")
        return 1
    checker.strangers()

    width = max(len(row[0]) for row in checker.rows)
    lines = [f"{'file':<{width}}  {'check':<5}  {'run':<7}  {'view':<25}  source, sha256"]
    for name, view, source, run, status, sha in sorted(checker.rows):
        lines.append(f"{name:<{width}}  {status:<5}  {run:<7}  {view:<25}  {source}, {sha}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in checker.failures] or ["PASS"]
    args.out.write_text("\n".join(lines) + "\n")
    for failure in checker.failures:
        print(f"handoff: {failure}")
    print(f"handoff: {len(checker.rows)} files, {len(checker.failures)} failures, see {args.out}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
