#!/usr/bin/env python3
"""Worst paths of a sign-off run's timing reports, as kept in runs/."""

import argparse
import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def paths(report):
    if not report.is_file():
        sys.exit(f"path_excerpt: no {report}")
    found = []
    for text in re.split(r"(?m)^(?=Startpoint: )", report.read_text())[1:]:
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        group = re.search(r"^Path Group: (\S+)", text, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        if not (start and end and group and slack):
            sys.exit(f"path_excerpt: unparsed path in {report}")
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), text.rstrip()))
    if not found:
        sys.exit(f"path_excerpt: no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, such as build/signoff/aenc")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"

    lines = [args.title, ""]
    setup = paths(timing / "func" / CORNERS[0] / "setup.rpt")
    worst = min(setup)
    lines += [f"Worst setup of {worst[1]}, func mode, slow corner with maximum RC", "", worst[4], ""]
    lines += ["Worst setup of each path group, func mode, slow corner", ""]
    groups = {}
    for path in setup:
        if path[1] not in groups or path[0] < groups[path[1]][0]:
            groups[path[1]] = path
    for group, path in sorted(groups.items(), key=lambda item: item[1][0]):
        lines.append(f"    {path[0]:7.3f}  {group:<13}  {path[2]} -> {path[3]}")
    for mode in ["func", "shift"]:
        lines += ["", f"Worst hold, {mode} mode, per corner", ""]
        for corner in CORNERS:
            path = min(paths(timing / mode / corner / "hold.rpt"))
            lines.append(f"    {path[0]:7.3f}  {corner:<16} {path[2]} -> {path[3]}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
