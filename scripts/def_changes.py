#!/usr/bin/env python3
"""What a layout change touched: cells and nets of two DEFs of one design, side by side."""

import argparse
import re
import sys
from pathlib import Path


def sections(path):
    """Statements of each DEF section, and the lines outside sections."""
    text = Path(path).read_text(errors="replace")
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"def_changes: no {name} section in {path}")
        statements = {}
        for statement in re.split(r";\s*\n", match.group(1)):
            statement = " ".join(statement.split())
            if not statement.startswith("- "):
                continue
            key = statement.split()[1]
            statements[key] = statement
        found[name] = statements
    header = re.search(r"^DIEAREA .*$", text, re.M)
    found["DIEAREA"] = header.group(0) if header else None
    return found


def place(statement):
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    return match.groups() if match else None


def wiring(statement):
    """A special net's shapes; its connection list may name cells one by one or by wildcard."""
    start = statement.find(" + ROUTED")
    return statement[start:] if start >= 0 else None


def connections(statement):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--nets", type=Path, help="also list the rerouted nets here")
    args = parser.parse_args()
    old = sections(args.before)
    new = sections(args.after)

    def filler(name, statement):
        return name.startswith("FILLER_")

    rows = []
    cells_old, cells_new = old["COMPONENTS"], new["COMPONENTS"]
    for kind in ("cells", "fillers"):
        pick = (lambda n, s: not filler(n, s)) if kind == "cells" else filler
        before = {n: s for n, s in cells_old.items() if pick(n, s)}
        after = {n: s for n, s in cells_new.items() if pick(n, s)}
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        kept = set(before) & set(after)
        moved = sorted(n for n in kept if place(before[n]) != place(after[n]))
        resized = sorted(n for n in kept if before[n].split()[2] != after[n].split()[2])
        rows.append((kind, len(before), len(after), len(added), len(removed), len(moved), len(resized)))
        if kind == "cells":
            moved_cells = moved
            resized_cells = resized

    nets_old, nets_new = old["NETS"], new["NETS"]
    added_nets = set(nets_new) - set(nets_old)
    removed_nets = set(nets_old) - set(nets_new)
    kept_nets = set(nets_old) & set(nets_new)
    repinned = sorted(n for n in kept_nets if connections(nets_old[n]) != connections(nets_new[n]))
    rewired = sorted(n for n in kept_nets if n not in repinned and nets_old[n] != nets_new[n])

    print(f"{'kind':8} {'before':>8} {'after':>8} {'added':>7} {'removed':>8} {'moved':>6} {'resized':>8}")
    for row in rows:
        print(f"{row[0]:8} {row[1]:8} {row[2]:8} {row[3]:7} {row[4]:8} {row[5]:6} {row[6]:8}")
    print(f"nets: {len(nets_old)} before, {len(nets_new)} after, {len(added_nets)} added, "
          f"{len(removed_nets)} removed, {len(repinned)} with changed pins, "
          f"{len(rewired)} rerouted with the same pins, {len(kept_nets) - len(repinned) - len(rewired)} unchanged")
    same = {
        "die area": old["DIEAREA"] == new["DIEAREA"],
        "pins": old["PINS"] == new["PINS"],
        "supply wiring": all(wiring(old["SPECIALNETS"][n]) == wiring(new["SPECIALNETS"].get(n, ""))
                             for n in old["SPECIALNETS"]),
        "macros and pads": all(cells_old[n] == cells_new.get(n) for n in cells_old if "FIXED" in cells_old[n]),
    }
    for name, equal in same.items():
        print(f"{name}: {'unchanged' if equal else 'CHANGED'}")
    if moved_cells:
        print("moved cells: " + " ".join(moved_cells[:20]))
    if resized_cells:
        print("resized cells: " + " ".join(resized_cells[:20]))
    if args.nets:
        args.nets.write_text("".join(f"pins {n}\n" for n in repinned) + "".join(f"wires {n}\n" for n in rewired))
    if not all(same.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
