#!/usr/bin/env python3
"""Writes a copy of a netlist whose scan chain CHAIN is cut ahead of its last flop (scan input tied low)."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the flow")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    last = None
    for line in args.chains.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == str(args.chain) and "/" in fields:
            last = fields[fields.index("/") + 1].replace("\\", "")
    if last is None:
        sys.exit(f"{args.chains}: chain {args.chain} not found")

    text = args.netlist.read_text()
    start = re.search(r"\s\\?" + re.escape(last) + r"\s*\(", text)
    if not start:
        sys.exit(f"{args.netlist}: no instance {last}")
    end = text.index(");", start.end())
    pins, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"{args.netlist}: {last} has {count} SCD pins")

    args.out.write_text(text[:start.end()] + pins + text[end:])
    print(f"chain {args.chain} cut at the scan input of {last}")


if __name__ == "__main__":
    main()
