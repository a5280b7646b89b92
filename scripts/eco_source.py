#!/usr/bin/env python3
"""Copies the sources that an ECO changes and applies its patches to the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TREES = ["rtl", "tb", "tests", "model", "sim"]


def fail(text):
    sys.exit(f"eco_source: {text}")


# Paths of design.json, moved into the copy
def moved(path, prefix):
    head = path.split("/", 1)[0]
    return f"{prefix}/{path}" if head in TREES else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy")
    parser.add_argument("--patch", type=Path, action="append", required=True, help="patch for patch -p1")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--design-out", type=Path, required=True, help="design description of the copy")
    parser.add_argument("--flow-config", required=True, help="the ECO level's flow configuration")
    args = parser.parse_args()

    # build/ may be a link, so the path is made absolute without resolving it
    out = Path(os.path.abspath(args.out))
    if not out.is_relative_to(ROOT):
        fail(f"{out} is outside the project, and design.json paths count from its root")
    prefix = out.relative_to(ROOT).as_posix()

    # Copy
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        if not (ROOT / tree).is_dir():
            fail(f"no {tree}/ in the project")
        shutil.copytree(ROOT / tree, out / tree, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    # Patches: exact context, no fuzz, none applied twice
    for patch in args.patch:
        if not patch.is_file():
            fail(f"no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            fail(f"{patch.name} does not apply to the tree's sources")
        files = [line.split(" ", 2)[2] for line in result.stdout.splitlines() if line.startswith("patching file ")]
        if not files:
            fail(f"{patch.name} changes no file")
        print(f"eco_source: {patch.name} applied to {len(files)} files")
    leftovers = [path for path in out.rglob("*") if path.suffix in (".rej", ".orig")]
    if leftovers:
        fail(f"patch left {leftovers[0]}")

    # Design description of the copy. The bench runs from the project's root,
    # so it is told where the copy's cases are.
    design = json.loads(args.design.read_text())
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, prefix) for path in bench["inc"]]
    bench["data"] = [moved(path, prefix) for path in bench["data"]]
    if any("+cases=" in entry for entry in bench["plusargs"]):
        fail("design.json already gives the bench +cases")
    bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"], prefix)
    design["flow"]["config"] = args.flow_config
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not (ROOT / path).exists():
            fail(f"design.json names {path}, which the copy lacks")
    args.design_out.parent.mkdir(parents=True, exist_ok=True)
    args.design_out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
