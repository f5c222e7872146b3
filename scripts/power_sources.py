#!/usr/bin/env python3
"""Holds the supply sources of the sign-off configuration to the TopMetal2 taps of the layout."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_UM = 1.0


def read_taps(path):
    """{net: [(layer, x, y)]}, the centre of each port of the supply pins in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS\b.*?;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"{path} has no UNITS or PINS section")
    scale = float(units[1])
    taps = {}
    for block in re.split(r"^\s*-\s+", pins[1], flags=re.M)[1:]:
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            continue
        net = block.split()[0]
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            centre_x = (int(x) + (int(x0) + int(x1)) / 2) / scale
            centre_y = (int(y) + (int(y0) + int(y1)) / 2) / scale
            taps.setdefault(net, []).append((layer, round(centre_x, 3), round(centre_y, 3)))
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    taps = read_taps(args.def_file)
    sources = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
    problems = []
    for net in sorted(taps):
        wanted = sorted(taps[net], key=lambda tap: (tap[1], tap[2]))
        given = sorted((layer, float(x), float(y)) for layer, x, y in sources.get(net, []))
        given = sorted(given, key=lambda tap: (tap[1], tap[2]))
        matched = len(wanted) == len(given) and all(
            a[0] == b[0] and abs(a[1] - b[1]) <= TOLERANCE_UM and abs(a[2] - b[2]) <= TOLERANCE_UM
            for a, b in zip(wanted, given))
        if not matched:
            problems.append(net)
    if problems:
        print(f"{args.config}: the sources of {', '.join(problems)} are not the taps of {args.def_file}. They should read:")
        for net in sorted(taps):
            points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sorted(taps[net], key=lambda tap: (tap[1], tap[2])))
            print(f"sources.{net} = [{points}]")
        sys.exit(1)
    print(f"power sources: {sum(len(points) for points in taps.values())} taps, as in the layout")


if __name__ == "__main__":
    main()
