#!/usr/bin/env python3
"""Turns the chain report of the flow into the plusargs of the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+\S.*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"{args.report}: no chain report")
    lines = args.report.read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["chain", "flops"]:
        sys.exit(f"{args.report}: not a chain report (header '{lines[0] if lines else ''}')")

    lengths = {}
    for number, line in enumerate(lines[1:], start=2):
        row = ROW.match(line)
        if row:
            chain, flops = int(row[1]), int(row[2])
            if chain in lengths:
                sys.exit(f"{args.report}:{number}: chain {chain} listed twice")
            lengths[chain] = flops
        elif not line.startswith("scan flops") and line.strip():
            sys.exit(f"{args.report}:{number}: cannot read '{line}'")

    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{args.report}: chains {sorted(lengths)} listed, 0 to {CHAINS - 1} expected")
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
