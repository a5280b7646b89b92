#!/usr/bin/env python3
"""Static IR drop of each level and rail against its share of the chip's limit."""

import math
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_drops(folder, layout):
    """Drops per rail from a sign-off run of this very layout, or None and the
    reason why the run cannot serve"""
    report = folder / "report.json"
    if not report.is_file():
        return None, f"no sign-off report at {report}"
    data = json.loads(report.read_text())
    judged = {path: digest for path, digest in data.get("inputs", {}).items() if path.endswith(".def")}
    if sha256(layout) not in judged.values():
        return None, f"{report} judged another layout than {layout}"
    items = {item["name"]: item for check in data.get("checks", {}).values() for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None or item["status"] == "error":
            return None, f"{report} has no drop for {rail}"
        match = re.match(r"^(-?[\d.]+(?:e-?\d+)?) %(?:.*?, (-?[\d.]+(?:e-?\d+)?) mV at (.*))?", item["text"])
        if not match:
            raise Unreadable(f"{report}: unreadable item drop/{rail}: {item['text']}")
        drops[rail] = {"pct": float(match[1]), "mv": float(match[2]) if match[2] else None,
                       "where": match[3] or ""}
    return drops, f"sign-off run {folder}"


def own_drops(report):
    """Drops per rail from scripts/ir_drop.tcl's report and voltage files"""
    if not report.is_file():
        raise Unreadable(f"no report {report}")
    found = {}
    for line in report.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not value:
            raise Unreadable(f"{report}: unreadable line '{line}'")
        found[key] = value
    supply = float(found.get("supply_VDD_v", "nan"))
    if not supply > 0:
        raise Unreadable(f"{report} gives no supply voltage")
    power = watts(found, "power_w", report)
    block = watts(found, "block_power_w", report) if "block_power_w" in found else None
    drops = {}
    for rail in RAILS:
        if f"voltages_{rail}" not in found or f"supply_{rail}_v" not in found:
            raise Unreadable(f"{report} has no voltages for {rail}")
        path = Path(found[f"voltages_{rail}"])
        if not path.is_absolute():
            path = report.parent / path
        if not path.is_file():
            raise Unreadable(f"no voltage file {path}")
        level = float(found[f"supply_{rail}_v"])
        worst = None
        with open(path) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                if not math.isfinite(voltage):
                    raise Unreadable(f"{path}: {row['Instance']} has no finite voltage ({row['Voltage']})")
                drop = abs(voltage - level)
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
        if worst is None:
            raise Unreadable(f"{path} holds no voltages")
        drop, row = worst
        drops[rail] = {"pct": 100 * drop / supply, "mv": 1000 * drop,
                       "where": f"{row['Instance']} ({float(row['X location']):.0f}, {float(row['Y location']):.0f})"}
    return drops, power, block


def watts(found, key, report):
    """A power of the own report in mW, which must be a finite positive number"""
    if key not in found:
        raise Unreadable(f"{report} has no {key}")
    value = float(found[key])
    if not (math.isfinite(value) and value > 0):
        raise Unreadable(f"{report}: {key} is {found[key]}, not a finite power")
    return 1000 * value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=OWN_REPORT,SIGNOFF_FOLDER,LAYOUT_DEF,SHARE_PCT")
    parser.add_argument("--total", type=float, required=True, help="the chip's limit per rail, in percent")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    levels = []
    try:
        for entry in arguments.level:
            name, _, rest = entry.partition("=")
            fields = rest.split(",")
            if len(fields) != 4:
                raise Unreadable(f"--level {entry}: give NAME=OWN_REPORT,SIGNOFF_FOLDER,LAYOUT_DEF,SHARE_PCT")
            own_report, folder, layout, share = Path(fields[0]), Path(fields[1]), Path(fields[2]), float(fields[3])
            if not layout.is_file():
                raise Unreadable(f"no layout {layout}")
            own, power, block = own_drops(own_report)
            signoff, source = signoff_drops(folder, layout)
            levels.append({"name": name, "share": share, "own": own, "signoff": signoff, "source": source,
                           "layout": layout, "digest": sha256(layout), "power": power, "block": block})
    except (Unreadable, ValueError, KeyError, OSError) as problem:
        print(f"ir split: cannot judge: {problem}")
        return 1

    # A sign-off run of the same layout takes the place of the own estimate,
    # which is vectorless and so sits well above it
    for level in levels:
        level["judged"] = level["signoff"] or level["own"]

    def cell(drop):
        if drop is None:
            return f"{'-':>8} {'-':>7}"
        millivolts = f"{drop['mv']:.2f}" if drop["mv"] is not None else "-"
        return f"{millivolts:>8} {drop['pct']:>7.3f}"

    failures = []
    lines = ["Static IR drop per level and rail against the plan's shares (percent of the supply)", "",
             f"{'':11} {'own estimate':>16} {'sign-off':>16}",
             f"{'level':6} {'rail':4} {'mV':>8} {'%':>7} {'mV':>8} {'%':>7} {'judged %':>9} {'share %':>8}  "
             f"worst point judged"]
    for level in levels:
        for rail in RAILS:
            judged = level["judged"][rail]
            signoff = level["signoff"][rail] if level["signoff"] else None
            lines.append(f"{level['name']:6} {rail:4} {cell(level['own'][rail])} {cell(signoff)} "
                         f"{judged['pct']:>9.3f} {level['share']:>8.1f}  {judged['where']}")
            if not math.isfinite(judged["pct"]):
                failures.append(f"{level['name']} {rail}: no finite drop ({judged['pct']})")
            elif judged["pct"] > level["share"]:
                failures.append(f"{level['name']} {rail}: {judged['pct']:.3f}% is over its share of {level['share']}%")
    for rail in RAILS:
        own = sum(level["own"][rail]["pct"] for level in levels)
        signoff = (f"{sum(level['signoff'][rail]['pct'] for level in levels):>7.3f}"
                   if all(level["signoff"] for level in levels) else f"{'-':>7}")
        total = sum(level["judged"][rail]["pct"] for level in levels)
        lines.append(f"{'sum':6} {rail:4} {'':>8} {own:>7.3f} {'':>8} {signoff} {total:>9.3f} {arguments.total:>8.1f}")
        if not math.isfinite(total) or total > arguments.total:
            failures.append(f"{rail}: the levels' drops add to {total:.3f}%, over {arguments.total}%")
    lines.append("")
    for level in levels:
        lines.append(f"{level['name']}: layout {level['layout']} (sha256 {level['digest'][:12]})")
        extra = f", with {level['block']:.1f} mW drawn at the partition" if level["block"] is not None else ""
        lines.append(f"{level['name']}: own estimate draws {level['power']:.1f} mW in its own cells and macros"
                     f"{extra}, at a vectorless input activity")
        worst = ", ".join(f"{rail} at {level['own'][rail]['where']}" for rail in RAILS)
        lines.append(f"{level['name']}: own estimate's worst points {worst}")
        if level["signoff"]:
            lines.append(f"{level['name']}: judged on the {level['source']}")
        else:
            lines.append(f"{level['name']}: judged on the own estimate, since {level['source']}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS every rail within its share and the sum"]
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
