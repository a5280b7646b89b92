#!/usr/bin/env python3
"""Hold cells to take out of paths that miss setup, within every hold slack."""

import argparse
import collections
import sys


def read_setup(path):
    paths = collections.defaultdict(list)
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"eco: {path}:{number}: unparsed line")
            endpoint, endpoint_slack, cell, delay = fields
            slack[endpoint] = float(endpoint_slack)
            paths[endpoint].append((cell, float(delay)))
    return paths, slack


def read_hold(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"eco: {path}:{number}: unparsed line")
            cell, slack, delay = fields
            cells[cell] = (None if slack == "none" else float(slack), float(delay))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", nargs="+", required=True, help="one file per mode and corner")
    parser.add_argument("--setup-margin", type=float, default=0.3)
    parser.add_argument("--hold-margin", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths, slack = read_setup(args.setup)
    holds = {path: read_hold(path) for path in args.hold}
    cells = {cell for members in paths.values() for cell, _ in members}
    for path, table in holds.items():
        missing = cells - set(table)
        if missing:
            sys.exit(f"eco: {path} lacks {len(missing)} cells, such as {sorted(missing)[0]}")

    # Cells on the paths of more endpoints go first, then those that give the
    # most setup for the hold that they take. A cell may go while every cell
    # that shares a failing path with it keeps its hold margin in every view;
    # a cell that no hold path reaches limits nothing.
    members = {endpoint: {cell for cell, _ in cells_of} for endpoint, cells_of in paths.items()}
    slow_delay = {cell: delay for cells_of in paths.values() for cell, delay in cells_of}
    sharing = {cell: {other for group in members.values() if cell in group for other in group} for cell in cells}
    need = {endpoint: -slack[endpoint] + args.setup_margin for endpoint in paths}
    gained = {endpoint: 0.0 for endpoint in paths}
    left = {cell: {path: table[cell][0] for path, table in holds.items()} for cell in cells}

    def order(cell):
        count = sum(cell in group for group in members.values())
        worst = max(holds[path][cell][1] for path in holds)
        return (count, slow_delay[cell] / max(worst, 1e-3))

    chosen = []
    for cell in sorted(cells, key=order, reverse=True):
        if not any(cell in members[endpoint] and gained[endpoint] < need[endpoint] for endpoint in paths):
            continue
        fits = all(left[other][path] is None or left[other][path] - holds[path][cell][1] >= args.hold_margin
                   for other in sharing[cell] for path in holds)
        if not fits:
            continue
        chosen.append(cell)
        for other in sharing[cell]:
            for path in holds:
                if left[other][path] is not None:
                    left[other][path] -= holds[path][cell][1]
        for endpoint in paths:
            if cell in members[endpoint]:
                gained[endpoint] += slow_delay[cell]

    lines = []
    for endpoint in sorted(paths, key=lambda name: slack[name]):
        state = "met" if gained[endpoint] >= need[endpoint] else "short"
        lines.append(f"{endpoint} slack {slack[endpoint]:+.3f} ns, cells out {gained[endpoint]:.3f} ns, {state}")

    with open(args.out, "w") as handle:
        handle.writelines(f"{cell}\n" for cell in chosen)
    with open(args.report, "w") as handle:
        handle.write(f"{len(paths)} endpoints miss setup, {len(chosen)} hold cells taken out\n")
        handle.writelines(line + "\n" for line in lines)
    print(f"eco: {len(paths)} endpoints miss setup, {len(chosen)} hold cells taken out")


if __name__ == "__main__":
    main()
