#!/usr/bin/env python3
"""Write a level's rows of runs/signoff.csv from a sign-off run's report.json.

The rows that the file already names for the level are replaced with the
run's figures; a figure that the run does not give fails.
"""
import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report", type=Path)
    parser.add_argument("--csv", type=Path, default=Path(__file__).resolve().parent.parent / "runs" / "signoff.csv")
    arguments = parser.parse_args()

    figures = json.loads(arguments.report.read_text())["figures"]
    with arguments.csv.open() as handle:
        rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]
    if header != ["name", "figure", "value"]:
        sys.exit(f"{arguments.csv}: unexpected header {header}")

    missing = []
    written = 0
    for row in body:
        if row[0] != arguments.level:
            continue
        if row[1] not in figures:
            missing.append(row[1])
            continue
        row[2] = f"{figures[row[1]]:.6g}"
        written += 1
    if missing:
        sys.exit(f"{arguments.report} gives no {', '.join(missing)}")
    if not written:
        sys.exit(f"{arguments.csv} has no rows for {arguments.level}")

    with arguments.csv.open("w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows([header] + body)
    print(f"{written} figures of {arguments.level} from {arguments.report}")


if __name__ == "__main__":
    main()
