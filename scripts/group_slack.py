#!/usr/bin/env python3
"""Worst slack of each path group in a sign-off run's timing reports."""
import argparse
import re
import sys
from pathlib import Path


def worst(report):
    groups = {}
    group = None
    for line in report.read_text().splitlines():
        found = re.match(r"Path Group: (\S+)", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if group is None:
                sys.exit(f"{report}: a slack before any path group")
            value = float(found.group(1))
            groups[group] = min(value, groups.get(group, value))
            group = None
    if not groups:
        sys.exit(f"{report}: no path group with a slack")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="a sign-off run's folder, such as build/signoff/aenc")
    args = parser.parse_args()
    timing = args.signoff / "timing"
    corners = sorted(timing.glob("*/*"))
    if not corners:
        sys.exit(f"{timing}: no mode and corner folders")
    print("check   mode   corner            group         worst (ns)")
    for corner in corners:
        for check in ("setup", "hold"):
            report = corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"{report}: missing")
            for group, value in sorted(worst(report).items()):
                print(f"{check:<7} {corner.parent.name:<6} {corner.name:<17} {group:<13} {value:+.3f}")


if __name__ == "__main__":
    main()
