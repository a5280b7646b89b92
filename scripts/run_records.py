#!/usr/bin/env python3
"""Pictures and worst-path excerpts kept in runs/, each from the run it names."""

import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LEVEL_NAMES = {"aenc": "Chip", "quant": "Quantizer partition"}


def refuse(message):
    sys.exit(f"run_records: refused: {message}")


def sha256(path):
    if not path.is_file():
        refuse(f"no {path}")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def load_keys(path, run, level):
    rows = [row for row in csv.DictReader(open(path)) if row["run"] == run]
    if not rows:
        refuse(f"{run} is not in {path}")
    if any(row["level"] != level for row in rows):
        refuse(f"{run} is a run of {rows[0]['level']}, not of {level}")
    commits = {row["commit"] for row in rows}
    if len(commits) != 1:
        refuse(f"{run} names more than one commit in {path}")
    return {row["item"]: row["value"] for row in rows}, commits.pop()


def check_file(keys, run, path):
    want = keys.get(path.name)
    if want is None:
        refuse(f"{path.name} of {run} is not listed")
    got = sha256(path)
    if got != want:
        refuse(f"{path} (sha256 {got[:12]}) is not the {path.name} of {run} ({want[:12]})")


# Timing paths in the report format of report_checks
def paths(report):
    if not report.is_file():
        refuse(f"no {report}")
    found = []
    for text in re.split(r"(?m)^(?=Startpoint: )", report.read_text())[1:]:
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        group = re.search(r"^Path Group: (\S+)", text, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        if not (start and end and group and slack):
            sys.exit(f"run_records: unparsed path in {report}")
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), text.rstrip()))
    if not found:
        sys.exit(f"run_records: no path in {report}")
    return found


def worst_by_group(found):
    groups = {}
    for path in found:
        if path[1] not in groups or path[0] < groups[path[1]][0]:
            groups[path[1]] = path
    return [f"    {path[0]:7.3f}  {group:<13}  {path[2]} -> {path[3]}"
            for group, path in sorted(groups.items(), key=lambda item: item[1][0])]


def signoff_paths(args, keys, commit):
    folder = pathlib.Path(args.signoff)
    report = folder / "report.json"
    if sha256(report) != keys.get("report.json"):
        refuse(f"{report} is not the report of {args.run}")
    layout = keys.get("layout")
    layout_keys, layout_commit = load_keys(args.keys, layout, args.level)
    inputs = json.loads(report.read_text())["inputs"]
    for name in ["final.def", "final.gds"]:
        judged = inputs.get(f"build/{args.level}/{name}")
        if judged is not None and judged != layout_keys[name]:
            refuse(f"{args.run} judged a {name} that is not {layout}'s")
    if f"build/{args.level}/final.gds" not in inputs:
        refuse(f"{report} lists no final.gds")

    timing = folder / "timing"
    title = (f"{LEVEL_NAMES[args.level]}: timing of sign-off run {args.run} on the routed layout {layout} "
             f"of commit {layout_commit}, extracted")
    lines = [title, ""]
    setup = paths(timing / "func" / CORNERS[0] / "setup.rpt")
    worst = min(setup)
    lines += [f"Worst setup of {worst[1]}, func mode, slow corner with maximum RC", "", worst[4], ""]
    lines += ["Worst setup of each path group, func mode, slow corner", ""] + worst_by_group(setup)
    for mode in ["func", "shift"]:
        lines += ["", f"Worst hold, {mode} mode, per corner", ""]
        for corner in CORNERS:
            path = min(paths(timing / mode / corner / "hold.rpt"))
            lines.append(f"    {path[0]:7.3f}  {corner:<16} {path[2]} -> {path[3]}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


# A stage report counts only if the stamp it was made under lists the run's DEF
def stage_paths(args, keys, commit):
    build = pathlib.Path(args.build)
    stage_def = build / f"{args.stage}.def"
    check_file(keys, args.run, stage_def)
    stamp = build / "stamps" / f"{args.stage}_report.sha"
    if not stamp.is_file():
        refuse(f"no {stamp}")
    if keys[stage_def.name] not in stamp.read_text():
        refuse(f"{stamp} was not made from the {stage_def.name} of {args.run}")

    title = (f"{LEVEL_NAMES[args.level]} after placement, run {args.run} of commit {commit}: "
             "estimated wires, functional mode, ideal clocks")
    lines = [title, ""]
    setup = paths(build / f"{args.stage}_slow_paths.rpt")
    worst = min(setup)
    lines += [f"Worst setup of {worst[1]}, slow corner", "", worst[4], ""]
    lines += ["Worst setup of each path group, slow corner", ""] + worst_by_group(setup)
    lines += ["", "Worst hold per corner, before the clock tree", ""]
    for corner in ["slow", "fast"]:
        path = min(paths(build / f"{args.stage}_{corner}_hold_paths.rpt"))
        lines.append(f"    {path[0]:7.3f}  {corner:<5} {path[2]} -> {path[3]}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


# Picture from the run's DEF, with the run and commit in a caption strip and
# in the file's text
def picture(args, keys, commit):
    stage_def = pathlib.Path(args.build) / f"{args.stage}.def"
    check_file(keys, args.run, stage_def)
    stage = {"place": "after placement", "final": "after routing, with fill"}[args.stage]
    caption = f"{LEVEL_NAMES[args.level]} {stage}: run {args.run}, layout of commit {commit}"
    magick = shutil.which("magick")
    if magick is None:
        sys.exit("run_records: no magick (ImageMagick) for the caption")
    with tempfile.TemporaryDirectory() as scratch:
        raw = pathlib.Path(scratch) / "raw.png"
        env = dict(os.environ, QT_QPA_PLATFORM="offscreen", STAGE_DEF=str(stage_def), IMAGE=str(raw),
                   IMAGE_LEFS=args.lefs)
        subprocess.run(["openroad", "-exit", "-no_splash", args.image_script], env=env, check=True,
                       stdout=subprocess.DEVNULL)
        if not raw.is_file():
            sys.exit(f"run_records: the picture of {stage_def} was not written")
        subprocess.run([magick, str(raw), "-background", "white", "-fill", "black", "-font", "DejaVu-Sans",
                        "-pointsize", "12", f"label:{caption}", "-gravity", "center", "-append",
                        "-set", "comment", caption, args.out], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keys", default="runs/run_keys.csv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_NAMES))
    parser.add_argument("--out", required=True)
    sub = parser.add_subparsers(dest="kind", required=True)
    draw = sub.add_parser("picture")
    draw.add_argument("--build", required=True)
    draw.add_argument("--stage", required=True, choices=["place", "final"])
    draw.add_argument("--lefs", required=True)
    draw.add_argument("--image-script", default="flow/common/image.tcl")
    stage = sub.add_parser("stage-paths")
    stage.add_argument("--build", required=True)
    stage.add_argument("--stage", default="place", choices=["place"])
    signoff = sub.add_parser("signoff-paths")
    signoff.add_argument("--signoff", required=True)
    args = parser.parse_args()

    keys, commit = load_keys(args.keys, args.run, args.level)
    {"picture": picture, "stage-paths": stage_paths, "signoff-paths": signoff_paths}[args.kind](args, keys, commit)
    print(f"run_records: {args.out} from {args.run}")


if __name__ == "__main__":
    main()
