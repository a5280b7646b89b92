#!/usr/bin/env python3
"""Bond list of the routed chip, read from its DEF and held to the pad plan."""

import argparse
import csv
import re
import sys
from pathlib import Path

SIDES = ("west", "south", "east", "north")
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_USE = {"VDD": "core supply, 1.2 V", "VSS": "core ground",
              "IOVDD": "pad ring supply, 3.3 V", "IOVSS": "pad ring ground"}
SWAPPED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def macro_sizes(paths):
    """{macro: (width, height, class)} of the LEF files"""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                kind = None
            elif words[:1] == ["CLASS"] and name:
                kind = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]), kind)
    return sizes


def read_def(path):
    """Die, components, and the pins' ports, from a DEF"""
    units = None
    die = None
    components = {}
    ports = []
    rows = []
    section = None
    pin = None
    port_layer = None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step if int(words[9]) == 1 else x + step, y))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1]] = (words[2], float(match[1]), float(match[2]), match[3])
            elif section == "PINS":
                if words[0] == "-":
                    net = re.search(r"\+ NET (\S+)", line)
                    pin = net[1] if net else words[1]
                elif "LAYER" in words:
                    box = [float(word) for word in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                    port_layer = (words[words.index("LAYER") + 1], box)
                elif ("FIXED" in words or "PLACED" in words) and port_layer:
                    x, y = (float(word) for word in re.findall(r"-?\d+", line)[:2])
                    layer, box = port_layer
                    ports.append((pin, layer, x, y))
                    port_layer = None
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return units, [value / units for value in die], components, ports, rows


def outline(component, sizes, units):
    master, x, y, orient = component
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master}")
    width, height, _ = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def free_corner(rows, blocks, units):
    """The largest south-east corner of the core that no row and no macro
    reaches"""
    if len(rows) < 2:
        raise Unreadable("the layout has no rows")
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    taken = [(x0 / units, y0 / units, x1 / units, (y1 + height) / units) for x0, y0, x1, y1 in rows] + blocks
    east = max(box[2] for box in taken)
    south = min(box[1] for box in taken)
    best = None
    for north in sorted({box[1] for box in taken} | {max(box[3] for box in taken)}):
        below = [box[2] for box in taken if box[1] < north]
        west = max(below) if below else None
        if west is None or west >= east or north <= south:
            continue
        if best is None or (east - west) * (north - south) > (best[2] - best[0]) * (best[3] - best[1]):
            best = (west, south, east, north)
    if best is None:
        raise Unreadable("the core has no free south-east corner")
    return best


def read_bond_order(path):
    """(side, site) -> pad name, from the bond order list of the pad script"""
    text = Path(path).read_text()
    match = re.search(r"set bond_order \{(.*?)\n\}", text, re.S)
    if not match:
        raise Unreadable(f"{path} has no bond_order list")
    order = {}
    for line in match[1].splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in SIDES or not words[1].isdigit():
            raise Unreadable(f"{path}: unparsed bond order line '{line.strip()}'")
        order[(words[0], int(words[1]))] = words[2]
    return order


def read_pin_sides(path):
    """{pin: side} from the signal pin table of the interface document"""
    sides = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.strip() == ".. table:: Signal pins":
            inside = True
            continue
        if inside and line.strip() == "" and sides:
            break
        match = re.match(r"\s+``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(\w+)", line)
        if inside and match:
            name, high, low, _, side = match.groups()
            if high is None:
                sides[name] = side
            else:
                for bit in range(int(low), int(high) + 1):
                    sides[f"{name}[{bit}]"] = side
    if not sides:
        raise Unreadable(f"{path} has no signal pin table")
    return sides


def lead_number(side, site, per_side):
    """Lead 1 is the north end of the west side, and leads count anticlockwise
    seen from above. Sites count from the south end of the west and east
    sides and from the west end of the north and south sides."""
    if side == "west":
        return per_side + 1 - site
    if side == "south":
        return per_side + site
    if side == "east":
        return 2 * per_side + site
    return 4 * per_side + 1 - site


def build(arguments):
    sizes = macro_sizes(arguments.lef)
    units, die, components, ports, rows = read_def(arguments.defn)
    x0, y0, x1, y1 = die
    failures = []

    pads = {name: item for name, item in components.items() if item[0].startswith("sg13g2_IOPad")}
    corners = [outline(item, sizes, units) for item in components.values() if item[0] == "sg13g2_Corner"]
    bonds = {name: outline(item, sizes, units) for name, item in components.items()
             if item[0].startswith("bondpad")}
    if len(corners) != 4:
        raise Unreadable(f"{len(corners)} corner cells in the layout, not 4")
    if not pads:
        raise Unreadable("no pad cells in the layout")

    # Sites: the pad rows run between the corner cells, each cut into equal
    # sites
    # each side on its own length, since the die may be a rectangle
    per_side = arguments.leads // 4
    row_start = max(min(box[2] for box in corners) - x0, min(box[3] for box in corners) - y0)
    pitches = {"west": ((y1 - y0) - 2 * row_start) / per_side, "east": ((y1 - y0) - 2 * row_start) / per_side,
               "south": ((x1 - x0) - 2 * row_start) / per_side, "north": ((x1 - x0) - 2 * row_start) / per_side}

    entries = {}
    for name, item in sorted(pads.items()):
        box = outline(item, sizes, units)
        cx, cy = centre(box)
        distance = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
        side = min(distance, key=distance.get)
        along = (cy - y0) if side in ("west", "east") else (cx - x0)
        place = (along - row_start) / pitches[side] + 0.5
        site = round(place)
        if abs(place - site) > 0.25 or not 1 <= site <= per_side:
            failures.append(f"{name} at ({cx:.1f}, {cy:.1f}) is off the sites of the {side} side")
            continue
        if (side, site) in entries:
            failures.append(f"{name} and {entries[(side, site)]['instance']} share {side} site {site}")
            continue

        # The bond pad that abuts the pad cell, and the chip pin on the bond pad
        reach = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)
        over = [bond for bond, area in bonds.items()
                if area[0] < reach[2] and reach[0] < area[2] and area[1] < reach[3] and reach[1] < area[3]]
        if len(over) != 1:
            failures.append(f"{name}: {len(over)} bond pads on the pad cell")
            continue
        bond = bonds[over[0]]
        bx, by = centre(bond)
        pins = sorted({pin for pin, _, px, py in ports
                       if bond[0] <= px / units <= bond[2] and bond[1] <= py / units <= bond[3]})
        if len(pins) != 1:
            failures.append(f"{name}: the bond pad carries {len(pins)} chip pins ({', '.join(pins)})")
            continue
        signal = pins[0]
        supply = SUPPLIES.get(item[0])
        if supply is not None and signal != supply:
            failures.append(f"{name}: a {item[0]} on net {signal}")
        if supply is None and signal in SUPPLIES.values():
            failures.append(f"{name}: a signal pad on supply net {signal}")
        if supply is None and name != "u_pad_" + re.sub(r"\[(\d+)\]$", r"_\1", signal):
            failures.append(f"{name} carries {signal}")
        entries[(side, site)] = {"instance": name, "master": item[0], "side": side, "site": site,
                                 "lead": lead_number(side, site, per_side), "signal": signal,
                                 "supply": supply is not None, "bond_x": bx - x0, "bond_y": by - y0}

    # The plan's pad order, and the sides of the interface document
    order = read_bond_order(arguments.pads)
    sides = read_pin_sides(arguments.interface)
    for key in sorted(set(order) | set(entries), key=lambda key: (SIDES.index(key[0]), key[1])):
        planned = order.get(key)
        found = entries.get(key)
        where = f"{key[0]} site {key[1]}"
        if planned is None:
            failures.append(f"{where}: {found['instance']} in the layout, empty in the plan")
        elif found is None:
            failures.append(f"{where}: u_pad_{planned} in the plan, empty in the layout")
        elif found["instance"] != f"u_pad_{planned}":
            failures.append(f"{where}: {found['instance']} in the layout, u_pad_{planned} in the plan")
    for entry in entries.values():
        if not entry["supply"]:
            wanted = sides.get(entry["signal"])
            if wanted is None:
                failures.append(f"{entry['signal']} is not in the interface document's pin table")
            elif wanted != entry["side"]:
                failures.append(f"{entry['signal']} on the {entry['side']} side, {wanted} in the interface document")
    placed = {entry["signal"] for entry in entries.values()}
    for pin in sorted(set(sides) - placed):
        failures.append(f"{pin} of the interface document has no pad")

    # The empty sites must be the quarter of the south and east sides that
    # faces the notch
    quarter = per_side // 4
    notch = {("south", site) for site in range(per_side - quarter + 1, per_side + 1)} | \
            {("east", site) for site in range(1, quarter + 1)}
    empty = {(side, site) for side in SIDES for site in range(1, per_side + 1)} - set(entries)
    if empty != notch:
        failures.append("empty sites " + ", ".join(f"{side} {site}" for side, site in sorted(empty - notch)) +
                        " away from the notch; pads beside it: " +
                        ", ".join(f"{side} {site}" for side, site in sorted(notch - empty)))
    blocks = [outline(item, sizes, units) for item in components.values()
              if item[0] in sizes and sizes[item[0]][2] == "BLOCK"]
    corner = free_corner(rows, blocks, units)
    for side, site in sorted(notch & empty):
        pitch = pitches[side]
        low = row_start + pitch * (site - 1)
        span = (x0 + low, x0 + low + pitch) if side == "south" else (y0 + low, y0 + low + pitch)
        reach = (corner[0], corner[2]) if side == "south" else (corner[1], corner[3])
        if span[1] <= reach[0] - pitch or span[0] >= reach[1] + pitch:
            failures.append(f"empty {side} site {site} does not face the free corner of the core")
    for side, site in notch & empty:
        entries[(side, site)] = {"instance": None, "master": None, "side": side, "site": site,
                                 "lead": lead_number(side, site, per_side), "signal": None, "supply": False,
                                 "bond_x": None, "bond_y": None}
    ring = {"corner": corner, "row_start": row_start}
    return sorted(entries.values(), key=lambda entry: entry["lead"]), die, pitches, ring, failures


def write_rst(entries, die, pitches, ring, arguments):
    width = die[2] - die[0]
    height = die[3] - die[1]
    pads = [entry for entry in entries if entry["instance"]]
    empty = [entry for entry in entries if entry["instance"] is None]
    supplies = {}
    for entry in pads:
        if entry["supply"]:
            supplies[entry["signal"]] = supplies.get(entry["signal"], 0) + 1
    west, south, east, north = (value - offset for value, offset in zip(ring["corner"], die[:2] * 2))
    inner = ring["row_start"]
    leads = ", ".join(str(entry["lead"]) for entry in empty)
    lines = [f".. Generated by 'make bond_list' (scripts/bond_list.py) from {arguments.defn.name} of the routed "
             "chip. Edit the script or the pad plan, not this file.", "",
             "=========", "Bond list", "=========", "",
             f"The die is {width:,.1f} x {height:,.1f} um and goes into a {arguments.leads}-lead QFN. Lead 1 is "
             "at the north end of the west side, and the leads count anticlockwise seen from above: down the "
             "west side, east along the south side, up the east side and west along the north side. Each side "
             f"has {arguments.leads // 4} pad sites, {pitches['north']:.3f} um apart on the north and south "
             f"sides and {pitches['west']:.3f} um on the west and east, numbered from the south end of the west "
             "and east sides and from the west end of the north and south sides, as in the pad plan.", "",
             f"{len(pads)} sites hold a pad: {len(pads) - sum(supplies.values())} signals and " +
             ", ".join(f"{count} {name}" for name, count in sorted(supplies.items())) + ". The "
             f"{len(empty)} sites beside the notch in the south-east corner stay empty, so leads {leads} have no "
             "bond wire. Bond pad centres are given from the die's south-west corner.", "",
             ".. list-table:: Leads",
             "   :header-rows: 1", "",
             "   * - Lead", "     - Side", "     - Site", "     - Pad cell", "     - Signal or supply",
             "     - Bond pad x (um)", "     - Bond pad y (um)"]
    for entry in entries:
        if entry["instance"] is None:
            cells = ["empty, beside the notch", "none", "-", "-"]
        else:
            use = SUPPLY_USE[entry["signal"]] if entry["supply"] else "signal"
            cells = [f"``{entry['instance']}`` ({entry['master']})", f"``{entry['signal']}`` ({use})",
                     f"{entry['bond_x']:.1f}", f"{entry['bond_y']:.1f}"]
        lines += [f"   * - {entry['lead']}", f"     - {entry['side']}", f"     - {entry['site']}"]
        lines += [f"     - {cell}" for cell in cells]
    lines += ["", "Notch", "=====", "",
              f"No row and no macro of the core reaches its south-east corner from x = {west:,.2f} to "
              f"{east:,.2f} um and from y = {south:,.2f} to {north:,.2f} um, a free area of "
              f"{east - west:,.2f} x {north - south:,.2f} um. Together with the strip between the core and the "
              f"pad ring, whose pad cells begin {inner:,.1f} um inside the die edge, the free area reaches "
              f"x = {width - inner:,.1f} um on the east and y = {inner:,.1f} um on the south. The empty pad "
              "sites face it.", ""]
    arguments.out.write_text("\n".join(lines))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["lead", "side", "site", "pad", "cell", "net", "kind", "bond_x_um", "bond_y_um"])
            for entry in entries:
                if entry["instance"] is None:
                    table.writerow([entry["lead"], entry["side"], entry["site"], "", "", "", "empty", "", ""])
                else:
                    table.writerow([entry["lead"], entry["side"], entry["site"], entry["instance"],
                                    entry["master"], entry["signal"], "supply" if entry["supply"] else "signal",
                                    f"{entry['bond_x']:.3f}", f"{entry['bond_y']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defn", type=Path, required=True, help="routed DEF of the chip")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="LEF of the pad and bond pad cells")
    parser.add_argument("--pads", type=Path, required=True, help="pad script with the bond order")
    parser.add_argument("--interface", type=Path, required=True, help="interface document")
    parser.add_argument("--leads", type=int, default=64)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--csv", type=Path)
    arguments = parser.parse_args()
    try:
        entries, die, pitches, ring, failures = build(arguments)
    except (OSError, Unreadable) as problem:
        print(f"bond list: cannot read the layout or the plan: {problem}")
        return 1
    for failure in failures:
        print(f"bond list: {failure}")
    if failures:
        print(f"bond list: FAIL, {len(failures)} differences between the layout and the plan")
        return 1
    write_rst(entries, die, pitches, ring, arguments)
    pads = sum(1 for entry in entries if entry["instance"])
    print(f"bond list: {len(entries)} leads, {pads} pads, {len(entries) - pads} empty beside the notch, "
          f"site pitch {pitches['north']:.3f} um north and south, {pitches['west']:.3f} um west and east, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
