#!/usr/bin/env python3
"""Loop turnaround and worst channel-block of the routed netlists, from the
testbench's workload run, held to the bus plan's loop and to the RTL's
figures."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ["tb/aenc_tb_pkg.sv", "tb/aenc_tb_tdm.sv", "tb/aenc_tb_spi.sv", "tb/aenc_tb_outport.sv", "tb/aenc_tb.sv"]
TOP = "aenc_tb"
CLK_PERIOD_NS = 11.764
FIGURES = ("turnaround_cycles", "block_cycles")


def fail(message):
    print(f"turnaround: FAIL: {message}")
    sys.exit(1)


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+\\?(\w+)", path.read_text(errors="replace"), re.M))


def lanes(sources):
    text = (sources / "rtl/aenc_cfg_pkg.sv").read_text()
    match = re.search(r"`define\s+AENC_LANES\s+(\d+)", text)
    if not match:
        fail("rtl/aenc_cfg_pkg.sv defines no AENC_LANES")
    return int(match[1])


def read_figures(log):
    """FIGURE lines and the verdict of one bench log"""
    figures = {}
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match[1]] = float(match[2])
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    return figures, verdict


def plan_stations(path):
    """Cycles of the loop stations in the bus plan, cycle 0 aside"""
    parts = path.read_text().split("Quantize-and-count loop\n", 1)
    if len(parts) != 2:
        fail(f"{path} has no quantize-and-count loop")
    cycles = [int(cycle) for cycle in re.findall(r"^   \* - (\d+)\n", parts[1], re.M)]
    if not cycles or cycles != list(range(1, len(cycles) + 1)):
        fail(f"{path}: the loop's cycles read {cycles}, not 1, 2, ... in turn")
    return len(cycles)


def signoff_bench(report, run):
    """The RTL bench's figures of a sign-off run"""
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as problem:
        fail(f"cannot read sign-off run {run}: {problem}")
    found = {name: figures.get(f"bench_{name}") for name in FIGURES}
    if None in found.values():
        fail(f"sign-off run {run} has no bench figures")
    return found


def signoff_gatesim(folder, run):
    """Figures of the workload logs of a sign-off run's final netlist, which
    must agree across its seeds"""
    logs = sorted(folder.glob("run.test=workload,*.log"))
    if not logs:
        fail(f"no workload log of sign-off run {run} in {folder}")
    seen = {}
    for log in logs:
        figures, verdict = read_figures(log)
        if verdict != "BENCH PASS" or any(name not in figures for name in FIGURES):
            fail(f"{log} has no passing workload figures")
        for name in FIGURES:
            seen.setdefault(name, set()).add(figures[name])
    if any(len(values) != 1 for values in seen.values()):
        fail(f"the workload logs of sign-off run {run} differ: {seen}")
    return {name: values.pop() for name, values in seen.items()}, len(logs)


def simulate(args, log, case, bench):
    """The workload run in the four-state simulator; exit code and seconds"""
    log.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + ["--top", TOP, "--log", str(log), "--limit", str(args.limit)]
    for library in args.library:
        command += ["--library", str(library)]
    for define in args.define:
        command += ["--define", define]
    for plusarg in ("+test=workload", f"+case={case}", f"+period_ns={CLK_PERIOD_NS}"):
        command += ["--plusarg", plusarg]
    command += [str(path) for path in [args.netlist, args.partition] + args.source + bench]
    print(f"turnaround: workload run ({case}) on {args.netlist} + {args.partition}")
    start = time.monotonic()
    try:
        code = subprocess.run(command, cwd=args.sources).returncode
    except OSError as problem:
        fail(f"cannot start the simulation: {problem}")
    return code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulation command")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of aenc_chip")
    parser.add_argument("--partition", type=Path, required=True, help="routed netlist of aenc_quant")
    parser.add_argument("--source", type=Path, action="append", default=[], help="model source")
    parser.add_argument("--library", type=Path, action="append", default=[],
                        help="model library, used for modules that no source defines")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--limit", type=float, default=7200, help="seconds")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder of the bench, its cases and the RTL's settings, such as an ECO's patched copy")
    parser.add_argument("--plan", type=Path, required=True, help="the bus plan with the loop's stations")
    parser.add_argument("--rtl-run", required=True, help="REPORT_JSON,RUN: sign-off run of the RTL bench")
    parser.add_argument("--gatesim", action="append", default=[],
                        help="LABEL=FOLDER,RUN: a sign-off run's gate simulation of the workload")
    parser.add_argument("--from-log", type=Path, help="judge this finished workload log instead of running one")
    parser.add_argument("--out", type=Path, required=True, help="folder of the run and its report")
    args = parser.parse_args()

    # Design, models and bench
    if "aenc_chip" not in defined_modules(args.netlist):
        fail(f"{args.netlist} defines no aenc_chip")
    if "aenc_quant" in defined_modules(args.netlist):
        fail(f"{args.netlist} holds the partition's logic; give the chip's own netlist")
    if "aenc_quant" not in defined_modules(args.partition):
        fail(f"{args.partition} defines no aenc_quant")
    bench = [args.sources / name for name in BENCH]
    for path in [args.netlist, args.partition] + args.source + args.library + bench:
        if not path.is_file():
            fail(f"missing {path}")
    stations = plan_stations(args.plan)
    report, rtl_run = args.rtl_run.split(",")
    rtl = signoff_bench(Path(report), rtl_run)
    others = []
    for text in args.gatesim:
        label, rest = text.split("=", 1)
        folder, run = rest.split(",")
        figures, count = signoff_gatesim(Path(folder), run)
        others.append((label, run, figures, count))

    # The workload run of the sign-off list, at this build's LANES
    count = lanes(args.sources)
    case = "workload" if count == 4 else f"workload_l{count}"
    args.out.mkdir(parents=True, exist_ok=True)
    if args.from_log:
        log = args.from_log
        code = 0
        seconds = 0.0
        print(f"turnaround: judging {log} again")
    else:
        log = args.out / "workload.log"
        code, seconds = simulate(args, log, case, bench)
    if not log.is_file():
        fail(f"the simulation did not run (exit code {code})")
    measured, verdict = read_figures(log)
    if code != 0 or verdict != "BENCH PASS":
        fail(f"the workload run ended with exit code {code} and {verdict or 'no verdict'}, see {log}")
    missing = [name for name in FIGURES if name not in measured]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}, see {log}")

    # Figures side by side
    columns = [("loop stations in the bus plan", {"turnaround_cycles": stations, "block_cycles": None}),
               (f"RTL, bench of run {rtl_run}", rtl)]
    columns += [(f"{label}, run {run} ({count} seeds)", figures) for label, run, figures, count in others]
    columns.append(("both routed netlists, this run", measured))
    width = max(len(title) for title, _ in columns)
    where = f"judged again from {log}" if args.from_log else f"{seconds:.0f} s"
    lines = [f"Workload run ({case}) on {args.netlist} with {args.partition}, {where}", ""]
    lines.append(f"{'':<{width}}  " + "  ".join(f"{name:>17}" for name in FIGURES))
    for title, figures in columns:
        cells = ["-" if figures.get(name) is None else f"{figures[name]:g}" for name in FIGURES]
        lines.append(f"{title:<{width}}  " + "  ".join(f"{cell:>17}" for cell in cells))
    failures = []
    if measured["turnaround_cycles"] != stations:
        failures.append(f"turnaround {measured['turnaround_cycles']:g} cycles on the netlists, {stations} loop "
                        "stations in the bus plan")
    for title, figures in columns[1:-1]:
        for name in FIGURES:
            if figures[name] != measured[name]:
                failures.append(f"{name} {measured[name]:g} on the netlists, {figures[name]:g} in {title}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    (args.out / "turnaround.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"turnaround: {line}" for line in lines if line))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
