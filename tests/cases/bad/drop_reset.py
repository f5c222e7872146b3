#!/usr/bin/env python3
"""Writes a copy of a netlist in which the flop of REGISTER has its reset pin tied high, so it never resets."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--register", required=True, help="RTL name of a one-bit register, such as u_axi_slave.caught")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()

    # Synthesis keeps the RTL name and appends the flop's kind after '$'. A
    # wrapper may put the block one level down.
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S+)\s+\(", re.MULTILINE)
    found = []
    for match in instance.finditer(text):
        name = match.group(2).split("$")[0]
        if name == args.register or name.endswith("." + args.register):
            found.append(match)
    if len(found) != 1:
        sys.exit(f"{args.netlist}: {len(found)} flops of {args.register}, expected exactly one")
    match = found[0]

    end = text.index(");", match.end())
    pins = text[match.end():end]
    tied, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
    if count != 1:
        sys.exit(f"{args.netlist}: {match.group(2)} ({match.group(1)}) has no RESET_B pin")

    args.out.write_text(text[:match.end()] + tied + text[end:])
    print(f"{match.group(2)} ({match.group(1)}): RESET_B tied high")


if __name__ == "__main__":
    main()
