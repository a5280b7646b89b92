#!/usr/bin/env python3
"""Faulty copies of a stitched chip netlist, each of which make scan-reset must fail."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# What each run must print; the clean copy must pass
EXPECTED = {
    "clean": r"scan-reset: pass, ",
    "bypass_tied": r"after the reset: chain \d+ bit \d+ u_core\.u_resets\.u_\w+\.u_flop: expected 0, read 1",
    "bit_skipped": r"scan-reset: 1 flip-flop in no chain",
    "chain_cut": r"scan-reset: chain \d+ is tied to 0 at the scan input of ",
    "set_loose": r"scan-reset: u_core\.u_spi\.u_armed\.u_flop: clear and preset may both act",
}


def instance(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"reset_faults.py: no instance {name}")
    return match


def rewire(text, name, pin, net):
    match = instance(text, name)
    # An escaped name ends at white space, so one always follows the net
    body, count = re.subn(r"\." + pin + r"\(\s*[^)]*?\s*\)", lambda _: f".{pin}({net} )", match.group(1))
    if count != 1:
        sys.exit(f"reset_faults.py: {name} has {count} pins {pin}")
    return text[:match.start(1)] + body + text[match.end(1):]


def flop_links(text):
    """(flip-flop, its scan input net, the flip-flop driving that net) where one Q drives another's SCD."""
    flops = {}
    for match in re.finditer(r"^\s*sg13g2_sdfrbpq_\d+\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", match.group(2)))
        flops[match.group(1).strip()] = pins
    owner = {pins["Q"]: name for name, pins in flops.items() if "Q" in pins}
    return [(name, pins["SCD"], owner[pins["SCD"]]) for name, pins in flops.items()
            if pins.get("SCD") in owner]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist of aenc_chip")
    parser.add_argument("partition", type=Path, help="the partition's netlist of the same stage")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_faults")
    args = parser.parse_args()

    text = args.netlist.read_text()
    links = flop_links(text)
    if not links:
        sys.exit("reset_faults.py: no flip-flop drives another's scan input directly")
    victim, lost_net, lost = links[len(links) // 2]
    lost_scan_in = re.search(r"\.SCD\(\s*(.*?)\s*\)", instance(text, lost).group(1)).group(1)

    spi_csn = re.search(r"\.p2c\(\s*(.*?)\s*\)", instance(text, "u_pad_spi_csn").group(1)).group(1)

    # Mutant 29: rst_n held high at the test-mode input of the synchronizer's bypass.
    # set_loose: the armed flag's set straight from spi_csn, no longer held off by rst_n.
    copies = {
        "clean": text,
        "bypass_tied": rewire(text, r"\u_core.u_rst_clk.u_bypass", "A1", "1'b1"),
        "bit_skipped": rewire(text, victim, "SCD", lost_scan_in),
        "chain_cut": rewire(text, victim, "SCD", "1'b0"),
        "set_loose": rewire(text, r"\u_core.u_spi.u_armed.u_flop", "SET_B", spi_csn),
    }
    print(f"reset_faults.py: bit_skipped and chain_cut rewire the scan input of {victim} "
          f"(from {lost})")

    failures = 0
    for fault, faulty in copies.items():
        path = args.out / fault / args.netlist.name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(faulty)
        result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "scan-reset",
                                 f"NETLIST={path}", f"PARTITION={args.partition}"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        (path.parent / "scan_reset.out").write_text(output)
        should_pass = fault == "clean"
        seen = re.search(EXPECTED[fault], output) is not None
        if (result.returncode == 0) == should_pass and seen:
            outcome = "passes" if should_pass else "fails as it should"
        else:
            outcome = f"WRONG (exit {result.returncode}, expected message {'seen' if seen else 'missing'})"
            failures += 1
        print(f"reset_faults.py: {fault}: {outcome}, see {path.parent / 'scan_reset.out'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
