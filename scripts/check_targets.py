#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = {(0, 1): "north", (1, 0): "east", (0, -1): "south", (-1, 0): "west"}

# DEF orientations as maps of a direction in the master's frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


# Flow settings, as make reads them

def flow_settings(config, names):
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set, so the flow settings cannot be read")
    script = "".join(f"$(info {name}=$({name}))\n" for name in names) + "show: ;\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-", "show"],
                            input=script, capture_output=True, text=True, cwd=ROOT, timeout=120)
    if result.returncode != 0:
        raise Unreadable(f"make could not read {config}: {result.stderr.strip()[:300]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            settings[name] = " ".join(value.split())
    missing = [name for name in names if name not in settings]
    if missing:
        raise Unreadable(f"make printed no value for {', '.join(missing)}")
    return settings


# LEF

class Library:
    def __init__(self):
        self.layers = []
        self.masters = {}
        self.sites = {}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"no LEF {path}")
        text = re.sub(r"#.*", "", path.read_text(errors="replace"))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and name not in self.layers:
                self.layers.append(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                self.sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise Unreadable(f"macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
                pins[pin] = {"direction": direction[1] if direction else "INPUT",
                             "use": use[1] if use else "SIGNAL", "rects": rects}
            self.masters[name] = {"class": " ".join(kind[1].split()), "width": float(size[1]),
                                  "height": float(size[2]), "pins": pins}

    def master(self, name):
        if name not in self.masters:
            raise Unreadable(f"no LEF gives the cell {name}")
        return self.masters[name]

    def rank(self, layer):
        if layer not in self.layers:
            raise Unreadable(f"layer {layer} is not a routing layer of the technology LEF")
        return self.layers.index(layer)


# DEF

def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        elif token.endswith(";"):
            statement.append(token[:-1])
            yield statement
            statement = []
        else:
            statement.append(token)


class Layout:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"no DEF {path}")
        text = path.read_text(errors="replace")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path} has no UNITS or DIEAREA")
        self.path = path
        self.dbu = int(units[1])
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        self.die = tuple(value / self.dbu for value in (min(xs), min(ys), max(xs), max(ys)))
        self.rows = [(site, int(count_x), int(count_y), int(step_x), int(step_y)) for site, count_x, count_y, step_x, step_y in
                     re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                text, re.M)]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.blockages = []
        sections = dict(re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;\s*\n(.*?)^END\s+\1\s*$",
                                   text, re.M | re.S))
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in sections:
                raise Unreadable(f"{path} has no {needed} section")
        for statement in statements(sections["COMPONENTS"].split()):
            self._component(statement)
        for statement in statements(sections["PINS"].split()):
            self._pin(statement)
        for statement in statements(sections["NETS"].split()):
            self._net(statement)
        for statement in statements(sections.get("SPECIALNETS", "").split()):
            self._special(statement)
        for statement in statements(sections.get("BLOCKAGES", "").split()):
            self._blockage(statement)

    def _point(self, tokens, at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise Unreadable(f"{self.path}: unparsed point in {' '.join(tokens[:8])}")
        return int(tokens[at + 1]) / self.dbu, int(tokens[at + 2]) / self.dbu

    def _component(self, tokens):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"{self.path}: unparsed component {' '.join(tokens[:6])}")
        entry = {"master": tokens[2], "status": None, "at": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                entry["status"] = token
                entry["at"] = self._point(tokens, index + 1)
                entry["orient"] = tokens[index + 5]
            elif token == "UNPLACED" and tokens[index - 1] == "+":
                entry["status"] = token
        self.components[tokens[1]] = entry

    def _pin(self, tokens):
        if tokens[0] != "-":
            raise Unreadable(f"{self.path}: unparsed pin {' '.join(tokens[:6])}")
        entry = {"use": "SIGNAL", "direction": None, "ports": [], "net": tokens[1]}
        shapes = []
        for index, token in enumerate(tokens):
            if tokens[index - 1] != "+":
                continue
            if token == "USE":
                entry["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                entry["direction"] = tokens[index + 1]
            elif token == "NET":
                entry["net"] = tokens[index + 1]
            elif token == "LAYER":
                lower = self._point(tokens, index + 2)
                upper = self._point(tokens, index + 6)
                shapes.append((tokens[index + 1], lower, upper))
            elif token in ("PLACED", "FIXED", "COVER"):
                entry["ports"].append({"at": self._point(tokens, index + 1), "orient": tokens[index + 5],
                                       "shapes": shapes})
                shapes = []
        self.pins[tokens[1]] = entry

    def _net(self, tokens):
        if tokens[0] != "-":
            raise Unreadable(f"{self.path}: unparsed net {' '.join(tokens[:6])}")
        connections = []
        layers = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise Unreadable(f"{self.path}: unparsed connection in net {tokens[1]}")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and position + 1 < len(tokens):
                layers.add(tokens[position + 1])
        use = next((tokens[position + 1] for position, token in enumerate(tokens)
                    if token == "USE" and tokens[position - 1] == "+"), "SIGNAL")
        self.nets[tokens[1]] = {"connections": connections, "layers": layers, "use": use}

    def _special(self, tokens):
        # A pad's signal net can be special too; its connections count for the chains
        connections = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        if tokens[1] not in self.nets:
            self.nets[tokens[1]] = {"connections": connections, "layers": set(), "use": "SPECIAL"}
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON") and position + 1 < len(tokens):
                layer = tokens[position + 1]
                if token == "SHIELD":
                    layer = tokens[position + 2]
                self.special_layers[tokens[1]].add(layer)

    def _blockage(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable(f"{self.path}: unparsed blockage {' '.join(tokens[:6])}")
        if tokens[1] != "PLACEMENT":
            return
        density = 0.0
        if "PARTIAL" in tokens:
            density = float(tokens[tokens.index("PARTIAL") + 1])
        elif "SOFT" in tokens:
            density = 100.0
        for index, token in enumerate(tokens):
            if token == "RECT":
                lower = self._point(tokens, index + 1)
                upper = self._point(tokens, index + 5)
                self.blockages.append({"box": lower + upper, "density": density})


def box_of(component, master):
    x, y = component["at"]
    if component["orient"] in ("N", "S", "FN", "FS"):
        return (x, y, x + master["width"], y + master["height"])
    return (x, y, x + master["height"], y + master["width"])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def side_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def is_standard(master):
    kind = master["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


def listing(names, most=4):
    names = [plain(name) for name in names]
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


# Layout database. The DEF carries neither the core area nor the notch's
# obstructions after routing, so these come from the database that the DEF
# was written from, with the macros to show that the two are one layout.

QUERY = """read_db {odb}
set block [ord::get_db_block]
puts "query dbu [$block getDbUnitsPerMicron]"
foreach {{name box}} [list die [$block getDieArea] core [$block getCoreArea]] {{
  puts "query $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach obstruction [$block getObstructions] {{
  set box [$obstruction getBBox]
  puts "query obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
set count 0
foreach inst [$block getInsts] {{
  incr count
  if {{![[$inst getMaster] isBlock]}} continue
  set box [$inst getBBox]
  puts "query macro [list [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "query instances $count"
puts "query end"
"""


def database_outlines(odb, layout, library, run):
    """Die, core, obstructions and macro outlines in um, from the layout database."""
    if not odb.is_file():
        raise Unreadable(f"no layout database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "outlines.tcl"
        script.write_text(QUERY.format(odb=odb.resolve()))
        try:
            result = subprocess.run(shlex.split(run) + [str(script)], capture_output=True, text=True,
                                    cwd=folder, timeout=600)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the query of {odb} timed out")
    lines = [line.split(maxsplit=1) for line in result.stdout.splitlines() if line.startswith("query ")]
    if result.returncode != 0 or not lines or lines[-1] != ["query", "end"]:
        raise Unreadable(f"the query of {odb} ended early: {(result.stdout + result.stderr).strip()[-300:]}")
    found = {"obstructions": [], "macros": {}}
    dbu = None
    for _, text in lines[:-1]:
        key, _, rest = text.partition(" ")
        fields = rest.split()
        try:
            if key == "dbu":
                dbu = int(fields[0])
            elif key in ("die", "core"):
                found[key] = tuple(int(value) / dbu for value in fields)
            elif key == "obstruction":
                found["obstructions"].append((fields[0], tuple(int(value) / dbu for value in fields[1:])))
            elif key == "macro":
                name, *box = rest.rsplit(maxsplit=4)
                found["macros"][name.strip("{}")] = tuple(int(value) / dbu for value in box)
            elif key == "instances":
                found["instances"] = int(fields[0])
            else:
                raise ValueError(key)
        except (ValueError, TypeError, IndexError):
            raise Unreadable(f"the query of {odb} gave an unparsed line: {text}")
    if "die" not in found or "core" not in found or "instances" not in found:
        raise Unreadable(f"the query of {odb} gave no die, core or instance count")

    # The same layout as the DEF
    macros = {plain(name): box_of(component, library.master(component["master"]))
              for name, component in layout.components.items()
              if component["at"] and library.master(component["master"])["class"].startswith("BLOCK")}
    queried = {plain(name): box for name, box in found["macros"].items()}
    differences = []
    if not same_box(found["die"], layout.die):
        differences.append(f"die {shown_box(layout.die)} against {shown_box(found['die'])}")
    if found["instances"] != len(layout.components):
        differences.append(f"{len(layout.components)} instances against {found['instances']}")
    for name in sorted(set(macros) | set(queried)):
        if not same_box(macros.get(name), queried.get(name)):
            differences.append(f"{name} at {shown_box(macros.get(name))} against {shown_box(queried.get(name))}")
    if differences:
        raise Unreadable(f"{odb} holds another layout than {layout.path} with the LEF views read: "
                         + "; ".join(differences[:4]))
    return found


def same_box(first, second):
    return first is not None and second is not None and all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def shown_box(box):
    return "none" if box is None else "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*box)


def union_area(rects):
    """Area of a union of boxes, on the grid of their own edges."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def on_grid(value, origin, step, rounding):
    steps = (value - origin) / step
    if abs(steps - round(steps)) < 1e-6:
        steps = round(steps)
    return origin + rounding(steps) * step


def clipped(box, frame):
    box = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


# Judgement

class Report:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, name, passed, text):
        self.items.append((f"targets/{self.level}/{name}", passed, text))


def judge_settings(report, targets, settings):
    for name, wanted in targets.get("settings", {}).items():
        have = settings[name]
        report.item(f"settings/{name}", have == " ".join(str(wanted).split()),
                    f"{name} is '{have}', planned '{wanted}'")


def judge_layers(report, targets, settings, library, layout):
    signal_max = targets["layers"]["signal_max"]
    supply_max = targets["layers"]["supply_max"]
    top_rank = library.rank(signal_max)
    report.item("layers/setting", library.rank(settings["MAX_ROUTING_LAYER"]) <= top_rank,
                f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, at most {signal_max}")

    # Pins on a pad or bond pad are the pad's metal, not routing
    pads = [box_of(component, library.master(component["master"])) for component in layout.components.values()
            if component["at"] and library.master(component["master"])["class"].split()[0] in ("PAD", "COVER")]
    high_pins, high_supply, on_pads = [], [], 0
    for name, pin in layout.pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        for port in pin["ports"]:
            for layer, lower, upper in port["shapes"]:
                centre = (port["at"][0] + (lower[0] + upper[0]) / 2, port["at"][1] + (lower[1] + upper[1]) / 2)
                if supply:
                    if library.rank(layer) > library.rank(supply_max):
                        high_supply.append(name)
                elif any(pad[0] <= centre[0] <= pad[2] and pad[1] <= centre[1] <= pad[3] for pad in pads):
                    on_pads += 1
                elif library.rank(layer) > top_rank:
                    high_pins.append(f"{name} on {layer}")
    report.item("layers/pins", not high_pins, f"signal pins above {signal_max}: {listing(high_pins) or 'none'}"
                + (f" ({on_pads} shapes on pads left out)" if on_pads else ""))

    high_wires = [f"{name} on {layer}" for name, net in layout.nets.items()
                  for layer in net["layers"] if library.rank(layer) > top_rank]
    routed = sum(1 for net in layout.nets.values() if net["layers"])
    report.item("layers/signal_wires", not high_wires,
                f"{routed} routed signal nets, above {signal_max}: {listing(high_wires) or 'none'}")
    for name, layers in layout.special_layers.items():
        high_supply += [f"{name} on {layer}" for layer in layers if library.rank(layer) > library.rank(supply_max)]
    report.item("layers/supplies", not high_supply, f"supply shapes above {supply_max}: {listing(high_supply) or 'none'}")


def judge_utilization(report, targets, library, layout, twins, settings, database):
    """Cells over the core less the notch and every macro with its halo, at the
    first synthesis and as placed."""
    planned = targets["utilization"]
    core = database["core"]
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    unknown = {site for site, *_ in layout.rows if site not in library.sites}
    if unknown:
        raise Unreadable(f"no LEF gives the site {', '.join(sorted(unknown))}")
    sites = {library.sites[site] for site, *_ in layout.rows}
    if len(sites) != 1:
        raise Unreadable(f"{layout.path} has rows of {len(sites)} sites, where one is needed")
    site_width, row_height = sites.pop()

    # The notch is what every routing layer obstructs. Its obstructions stop
    # half a row short of the rows above it, so its edges go out to the site
    # and row grid of the core.
    layers = defaultdict(set)
    for layer, box in database["obstructions"]:
        layers[box].add(layer)
    notches = []
    for box, covered in layers.items():
        if covered != set(library.layers):
            continue
        box = clipped(box, core)
        if box is None:
            continue
        notches.append((on_grid(box[0], core[0], site_width, math.floor),
                        on_grid(box[1], core[1], row_height, math.floor),
                        on_grid(box[2], core[0], site_width, math.ceil),
                        on_grid(box[3], core[1], row_height, math.ceil)))
    if len(notches) != planned.get("notches", 0):
        raise Unreadable(f"the layout has {len(notches)} regions that every layer obstructs, "
                         f"planned {planned.get('notches', 0)}")

    halos = [clipped((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y), core)
             for box in database["macros"].values()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(notches + [halo for halo in halos if halo])
    if free_area <= 0:
        raise Unreadable("the macros and the notch leave the core no area")

    first_area = float(settings[planned["first_area"]])
    placed_area = scan_growth = 0.0
    for component in layout.components.values():
        master = library.master(component["master"])
        if not is_standard(master):
            continue
        area = master["width"] * master["height"]
        placed_area += area
        if component["master"] in twins:
            twin = library.master(twins[component["master"]])
            scan_growth += area - twin["width"] * twin["height"]
    first = 100.0 * first_area / free_area
    placed = 100.0 * placed_area / free_area
    synthesized = 100.0 * (placed_area - scan_growth) / free_area
    # A routed layout carries the clock tree and the repairs of every stage
    routed = any(net["layers"] for net in layout.nets.values())
    limit = planned["start_pct"] + planned["routed_tolerance_pct" if routed else "tolerance_pct"]

    outline = (f"{free_area:.0f} um2: the core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"
               + "".join(f", less a notch of {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um" for box in notches)
               + f", less {len(halos)} macros with halos of {halo_x:g} x {halo_y:g} um")
    start, band = planned["start_pct"], planned["start_tolerance_pct"]
    report.item("utilization/first", abs(first - start) <= band + 1e-9,
                f"{first:.1f}% at the first synthesis ({planned['first_area']} {first_area:.0f} um2) over {outline}; "
                f"target {start:g}% within {band:g} points")
    report.item("utilization/placed", synthesized <= limit,
                f"{placed:.1f}% as placed ({placed_area:.0f} um2) over the same {free_area:.0f} um2, "
                f"{synthesized:.1f}% with the scan flip-flops counted as the plain ones that synthesis gave "
                f"({scan_growth:.0f} um2 less); at most {limit:g}%{' once routed' if routed else ''}")


def judge_keepouts(report, targets, library, layout, settings):
    rules = targets["keepouts"]
    cells, blocks = [], []
    for name, component in layout.components.items():
        master = library.master(component["master"])
        if component["at"] is None:
            continue
        if is_standard(master):
            cells.append((name, box_of(component, master)))
        elif master["class"].startswith("BLOCK"):
            blocks.append((name, box_of(component, master)))
    unplaced = [name for name, component in layout.components.items() if component["at"] is None]
    report.item("keepouts/placed", not unplaced, f"unplaced instances: {listing(unplaced) or 'none'}")

    # Cells in a halo, checked over a grid of buckets to keep it quick
    bucket = 50.0
    grid = defaultdict(list)
    for name, box in cells:
        for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
            for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                grid[column, row].append((name, box))

    def inside(region):
        found = {}
        for column in range(int(region[0] // bucket), int(region[2] // bucket) + 1):
            for row in range(int(region[1] // bucket), int(region[3] // bucket) + 1):
                for name, box in grid.get((column, row), []):
                    area = overlap(box, region)
                    if area:
                        found[name] = area
        return found

    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    for name, box in blocks:
        intruders = inside((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
        report.item(f"keepouts/halo/{plain(name)}", not intruders,
                    f"cells within the {halo_x:g} x {halo_y:g} um halo of {plain(name)}: "
                    f"{listing(sorted(intruders)) or 'none'}")

    if "notch" in rules:
        left, bottom, right, top = layout.die
        notch = (right - rules["notch"] * (right - left), bottom, right, bottom + rules["notch"] * (top - bottom))
        intruders = sorted(inside(notch)) + [name for name, box in blocks if overlap(box, notch)]
        report.item("keepouts/notch", not intruders,
                    f"cells or macros in the notch {notch[0]:.0f},{notch[1]:.0f} to {notch[2]:.0f},{notch[3]:.0f}: "
                    f"{listing(intruders) or 'none'}")

    for index, blockage in enumerate(layout.blockages):
        region = blockage["box"]
        found = inside(region)
        area = (region[2] - region[0]) * (region[3] - region[1])
        density = 100.0 * sum(found.values()) / area
        where = f"{region[0]:.0f},{region[1]:.0f} to {region[2]:.0f},{region[3]:.0f}"
        report.item(f"keepouts/blockage{index}", density <= blockage["density"] + 1e-6,
                    f"blockage {where} holds {density:.1f}% cells, at most {blockage['density']:g}%")

    # Corridors are the partial blockages beside the partition
    if "corridors" in rules:
        corridors = [blockage["box"] for blockage in layout.blockages if 0 < blockage["density"] < 100]
        widths = [box[2] - box[0] for box in corridors]
        report.item("keepouts/corridors", len(widths) == rules["corridors"]
                    and all(width >= rules["corridor_um"] - 1e-3 for width in widths),
                    f"{len(widths)} corridors, {', '.join(f'{width:.2f}' for width in widths) or 'none'} um wide; "
                    f"planned {rules['corridors']} of at least {rules['corridor_um']:g} um")


def judge_pins(report, targets, layout):
    rules = targets["pins"]
    wrong, unplanned, sides = [], [], defaultdict(int)
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        raise Unreadable(f"{layout.path} has no signal pins")
    for name, pin in signal_pins.items():
        rule = next((rule for rule in rules if matches(name, rule["names"])), None)
        if rule is None:
            unplanned.append(name)
            continue
        if not pin["ports"]:
            wrong.append(f"{name} unplaced")
            continue
        for port in pin["ports"]:
            side = side_of(port["at"], layout.die)
            sides[side] += 1
            if side not in rule["sides"]:
                wrong.append(f"{plain(name)} on the {side}")
    report.item("pins/planned", not unplanned, f"pins with no planned side: {listing(unplanned) or 'none'}")
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.item("pins/sides", not wrong, f"{len(signal_pins)} signal pins ({counts}), off their sides: "
                f"{listing(wrong) or 'none'}")


def facing(master, orient):
    """The die side that a macro's signal pins face, or why it has none."""
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            if rect[1] <= 1e-3:
                edges.add((0, -1))
            elif rect[3] >= master["height"] - 1e-3:
                edges.add((0, 1))
            elif rect[0] <= 1e-3:
                edges.add((-1, 0))
            elif rect[2] >= master["width"] - 1e-3:
                edges.add((1, 0))
            else:
                edges.add(None)
    if len(edges) != 1 or None in edges:
        return None
    if orient not in ORIENTATIONS:
        raise Unreadable(f"unknown orientation {orient}")
    return SIDES[ORIENTATIONS[orient](*edges.pop())]


def judge_macros(report, targets, library, layout):
    for rule in targets["macros"]:
        found = {name: component for name, component in layout.components.items()
                 if fnmatch.fnmatchcase(plain(name), rule["instance"])}
        if not found:
            report.item(f"macros/{rule['instance']}", False, f"no instance matches {rule['instance']}")
            continue
        for name, component in sorted(found.items()):
            item = f"macros/{plain(name)}"
            if "orientation" in rule:
                report.item(item, component["orient"] == rule["orientation"],
                            f"{plain(name)} is {component['orient']}, planned {rule['orientation']}")
                continue
            side = facing(library.master(component["master"]), component["orient"])
            report.item(item, side == rule["facing"],
                        f"{plain(name)} is {component['orient']} with its pins facing {side or 'several sides'}, "
                        f"planned {rule['facing']}")


class Chains:
    """Scan chains traced through the DEF's nets, across buffers, pads and partitions."""

    def __init__(self, library, layout, partitions, gates=()):
        self.library = library
        self.layout = layout
        self.partitions = partitions
        self.net_of = {}
        for net_name, net in layout.nets.items():
            for owner, pin in net["connections"]:
                self.net_of[owner, pin] = net_name
        self.gating = self.fanout_nets(gates)

    def fanout_nets(self, ports):
        """Nets that carry a port's value through pads and one-input cells."""
        found = set()
        queue = [self.layout.pins[port]["net"] for port in ports if port in self.layout.pins]
        while queue:
            net_name = queue.pop()
            if net_name in found or net_name not in self.layout.nets:
                continue
            found.add(net_name)
            for owner, pin in self.layout.nets[net_name]["connections"]:
                if owner == "PIN":
                    continue
                master = self.master(owner)
                signal = {name: entry for name, entry in master["pins"].items() if entry["use"] == "SIGNAL"}
                inputs = [name for name, entry in signal.items() if entry["direction"] == "INPUT"]
                if master["class"].startswith("PAD") or inputs == [pin]:
                    queue += [self.net_of[owner, name] for name, entry in signal.items()
                              if name != pin and entry["direction"] in ("OUTPUT", "INOUT") and (owner, name) in self.net_of]
        return found

    def master(self, owner):
        return self.library.master(self.layout.components[owner]["master"])

    def next_links(self, net_name, entered):
        """Chain sinks reachable from a net through buffers and pads."""
        links, queue, seen = [], [net_name], {net_name}
        while queue:
            net = self.layout.nets.get(queue.pop())
            if net is None:
                continue
            for owner, pin in net["connections"]:
                if owner == "PIN":
                    links.append(("port", pin, None))
                    continue
                if (owner, pin) == entered:
                    continue
                master = self.master(owner)
                signal = {name: entry for name, entry in master["pins"].items() if entry["use"] == "SIGNAL"}
                inputs = [name for name, entry in signal.items() if entry["direction"] == "INPUT"]
                if pin == "SCD" and "SCD" in signal:
                    links.append(("flop", owner, pin))
                elif owner in self.partitions and pin.startswith("scan_in"):
                    links.append(("partition", owner, pin))
                outputs = []
                if master["class"].startswith("PAD"):
                    outputs = [name for name, entry in signal.items()
                               if name != pin and entry["direction"] in ("OUTPUT", "INOUT")]
                elif len(inputs) == 1 and pin == inputs[0]:
                    outputs = [name for name, entry in signal.items() if entry["direction"] == "OUTPUT"]
                elif pin in inputs and all(self.net_of.get((owner, other)) in self.gating
                                           for other in inputs if other != pin):
                    # a gate whose other inputs are the test mode only passes the chain on
                    outputs = [name for name, entry in signal.items() if entry["direction"] == "OUTPUT"]
                for output in outputs:
                    following = self.net_of.get((owner, output))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return links

    def trace(self, start, end):
        """Flip-flops from the port start to the port end, and the last of them."""
        port = self.layout.pins.get(start)
        if port is None:
            return None, None, [], f"no port {start}"
        net = port["net"]
        entered = ("PIN", start)
        flops, length, tail = [], 0, None
        while True:
            links = [link for link in self.next_links(net, entered) if not (link[0] == "port" and link[1] == start)]
            chain_links = [link for link in links if link[0] in ("flop", "partition") or link[1] == end]
            if len(chain_links) != 1:
                shown = ", ".join(plain(f"{kind} {name}") for kind, name, _ in chain_links) or "nothing"
                return length, tail, flops, f"after {length} flip-flops, the last {plain(str(tail))}, the chain reaches {shown}"
            kind, owner, pin = chain_links[0]
            if kind == "port":
                return length, tail, flops, None
            if kind == "flop":
                if owner in flops:
                    return length, tail, flops, f"the chain loops at {plain(owner)}"
                flops.append(owner)
                length += 1
                tail = owner
                entered = (owner, "Q")
                net = self.net_of.get((owner, "Q"))
            else:
                index = re.search(r"\[(\d+)\]", pin)
                lengths, tails = self.partitions[owner]
                chain = int(index[1]) if index else 0
                length += lengths[chain]
                tail = f"{owner}.{tails[chain]}"
                out_pin = pin.replace("scan_in", "scan_out")
                entered = (owner, out_pin)
                net = self.net_of.get((owner, out_pin))
            if net is None:
                return length, tail, flops, f"{plain(str(tail))} drives no net"


def trace_level(library, layout, scan, partitions):
    chains = Chains(library, layout, partitions, scan.get("gated_by", []))
    results = []
    for chain in range(scan["chains"]):
        start = scan["inputs"].format(chain=chain)
        end = scan["outputs"].format(chain=chain)
        results.append((start, end) + chains.trace(start, end))
    return results


def judge_scan(report, targets, library, layout, twins, kept, partition_chains):
    scan = targets["scan"]
    results = trace_level(library, layout, scan, partition_chains)
    lengths = []
    for start, end, length, tail, flops, fault in results:
        report.item(f"scan/{start}", fault is None,
                    f"{start} to {end}: {length} flip-flops" + (f", {fault}" if fault else f", ending on {plain(str(tail))}"))
        if fault is None:
            lengths.append(length)
            report.item(f"scan/{start}/tail", not matches(tail, scan["no_tail"]),
                        f"{start} ends on {plain(tail)}, which must match none of {', '.join(scan['no_tail'])}")
    if len(lengths) == scan["chains"]:
        report.item("scan/balance", max(lengths) - min(lengths) <= scan["spread"],
                    f"chain lengths {', '.join(map(str, lengths))}, at most {scan['spread']} apart")

    stitched = {flop for *_, flops, _ in results for flop in flops}
    scan_flops = [name for name, component in layout.components.items()
                  if component["master"] in twins or component["master"] in kept]
    plain_flops = [name for name, component in layout.components.items() if component["master"] in twins.values()]
    loose = [name for name in scan_flops if name not in stitched]
    report.item("scan/stitched", not loose and not plain_flops,
                f"{len(stitched)} of {len(scan_flops)} scan flip-flops on the chains; off them: {listing(loose) or 'none'}; "
                f"flip-flops without scan: {listing(plain_flops) or 'none'}")


def partition_chains(targets, all_targets, library, given):
    """Each partition's chain lengths and tails, from its own placed DEF."""
    found = {}
    for instance, partition in targets.get("scan", {}).get("partitions", {}).items():
        path = ROOT / given.get(partition, all_targets[partition]["def"])
        layout = Layout(path)
        results = trace_level(library, layout, all_targets[partition]["scan"], {})
        faults = [fault for *_, fault in results if fault]
        if faults:
            raise Unreadable(f"the chains of {partition} in {path} cannot be traced: {faults[0]}")
        found[instance] = ([length for _, _, length, *_ in results], [plain(tail) for _, _, _, tail, *_ in results])
    return found


# Open items of this script in the pending list: keys without a colon

def pending_rows(path):
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key and key.startswith("targets/"):
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", help="placed DEF, by default the one that the targets name")
    parser.add_argument("--odb", help="layout database that the DEF was written from, by default the one beside it")
    parser.add_argument("--partition-def", action="append", default=[], metavar="LEVEL=DEF",
                        help="placed DEF of a partition whose chains the level's include")
    parser.add_argument("--targets", default=str(ROOT / "scripts/targets.toml"))
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    options = parser.parse_args()

    report = Report(options.level)
    try:
        with open(options.targets, "rb") as handle:
            all_targets = tomllib.load(handle)
        if options.level not in all_targets:
            raise Unreadable(f"{options.targets} has no targets for {options.level}")
        targets = all_targets[options.level]
        # An ECO's level holds the frozen design's targets (same_as), with its
        # own layout, configuration and misses
        if "same_as" in targets:
            base = targets["same_as"]
            if base not in all_targets or "same_as" in all_targets[base]:
                raise Unreadable(f"{options.level} takes the targets of {base}, which has none of its own")
            own = {key: value for key, value in targets.items() if key != "same_as"}
            targets = {key: value for key, value in all_targets[base].items() if key != "misses"} | own
        twins = all_targets["scan_twins"]

        names = ["TECH_LEF_FILE", "CELL_LEF_FILE", "ADDITIONAL_LEFS", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO",
                 targets["utilization"]["first_area"]] + list(targets.get("settings", {}))
        settings = flow_settings(ROOT / targets["config"], names)
        layout_run = flow_settings(ROOT / "tools/tools.mk", ["PNR_RUN"])["PNR_RUN"]
        library = Library()
        for path in [settings["TECH_LEF_FILE"], settings["CELL_LEF_FILE"]] + settings["ADDITIONAL_LEFS"].split():
            library.read(path)

        def_path = ROOT / (options.def_path or targets["def"])
        layout = Layout(def_path)
        database = database_outlines(Path(options.odb) if options.odb else def_path.with_suffix(".odb"),
                                     layout, library, layout_run)
        given = dict(entry.split("=", 1) for entry in options.partition_def)
        judge_settings(report, targets, settings)
        judge_utilization(report, targets, library, layout, twins, settings, database)
        judge_keepouts(report, targets, library, layout, settings)
        judge_pins(report, targets, layout)
        judge_macros(report, targets, library, layout)
        judge_scan(report, targets, library, layout, twins, set(all_targets["scan_kept"]["masters"]),
                   partition_chains(targets, all_targets, library, given))
        judge_layers(report, targets, settings, library, layout)
    except Unreadable as error:
        print(f"ERROR {options.level}: cannot judge the targets: {error}")
        print(f"TARGETS FAIL {options.level}")
        return 2
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {options.level}: cannot judge the targets: {type(error).__name__} {error}")
        print(f"TARGETS FAIL {options.level}")
        return 2

    rows = pending_rows(Path(options.pending))
    misses = {f"targets/{options.level}/{key}": reason for key, reason in targets.get("misses", {}).items()}
    failed = open_items = missed = 0
    for item, passed, text in report.items:
        row = next((key for key in rows if fnmatch.fnmatchcase(item, key)), None)
        if item in misses:
            if passed:
                verdict = "FAIL"
                failed += 1
                text += "; listed as a miss, so the listing must be removed"
            else:
                verdict = "MISS"
                missed += 1
                text += f"; listed miss: {misses[item]}"
        elif passed:
            verdict = "PASS"
        elif row:
            verdict = "OPEN"
            open_items += 1
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {item}: {text}")
    for item in misses:
        if not any(name == item for name, _, _ in report.items):
            print(f"FAIL  {item}: listed as a miss, but the check has no such item")
            failed += 1
    level_rows = [key for key in rows if key.startswith(f"targets/{options.level}/")]
    for key in level_rows:
        if not any(not passed and fnmatch.fnmatchcase(item, key) for item, passed, _ in report.items):
            print(f"FAIL  {key}: a pending row under which nothing fails must be removed")
            failed += 1
    passed = sum(1 for name, ok, _ in report.items if ok and name not in misses)
    verdict = "FAIL" if failed else "OPEN" if open_items or missed else "PASS"
    print(f"{passed} passed, {failed} failed" + (f", {open_items} open" if open_items else "")
          + (f", {missed} listed misses" if missed else ""))
    print(f"TARGETS {verdict} {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
