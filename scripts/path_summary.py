#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode, corner and capture clock."""
import argparse
import pathlib
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v]?)\s*(\S+)(?:\s+\((\S+)\))?\s*$")


def parse(path):
    paths = []
    for block in path.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next(i for i, line in enumerate(lines) if line.startswith("Endpoint: "))
        end = lines[end_line].split()[1]
        end_clock = re.search(r"(?:clocked by|clock) (\w+)\)", lines[end_line + 1])
        check = re.search(r"\((\w+) check", lines[end_line + 1])
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        if not (slack and arrival):
            raise SystemExit(f"{path}: a path from {start} has no slack or arrival line")

        # Launch clock at the start register, data stages after it
        launch = None
        stages = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = POINT.match(line)
            if not match or match.group(5) in ("clock", "latency"):
                continue
            pin = match.group(5)
            delay, time = float(match.group(2)), float(match.group(3))
            if launch is None and (pin == start or pin.startswith(start + "/") and pin.rsplit("/", 1)[-1] in (
                    "CLK", "GATE", "A_CLK", "B_CLK")):
                launch = time
            elif launch is not None:
                stages.append((delay, pin, match.group(6) or ""))
        capture = None
        after = block.split("data arrival time", 1)[1]
        for line in after.splitlines():
            match = POINT.match(line)
            if match and match.group(5).startswith(end) and match.group(5).rsplit("/", 1)[-1] in (
                    "CLK", "GATE", "A_CLK", "B_CLK"):
                capture = float(match.group(3))
        paths.append({
            "start": start, "end": end, "clock": end_clock.group(1) if end_clock else "-",
            "check": check.group(1) if check else path.stem, "slack": float(slack.group(1)),
            "arrival": float(arrival.group(1)), "launch": launch, "capture": capture,
            "stages": sorted(stages, reverse=True)[:3],
        })
    if not paths:
        raise SystemExit(f"{path}: no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="timing folder of a sign-off run")
    args = parser.parse_args()
    rows = []
    for mode in sorted(p.name for p in args.timing.iterdir() if p.is_dir()):
        for corner in sorted(p.name for p in (args.timing / mode).iterdir() if p.is_dir()):
            for kind in ("setup", "hold"):
                report = args.timing / mode / corner / f"{kind}.rpt"
                if not report.exists():
                    raise SystemExit(f"{report} is missing")
                worst = {}
                for path in parse(report):
                    key = path["clock"]
                    if key not in worst or path["slack"] < worst[key]["slack"]:
                        worst[key] = path
                for clock, path in sorted(worst.items()):
                    rows.append((mode, corner, kind, clock, path))
    for mode, corner, kind, clock, path in rows:
        launch = "-" if path["launch"] is None else f"{path['launch']:.3f}"
        capture = "-" if path["capture"] is None else f"{path['capture']:.3f}"
        stages = ", ".join(f"{cell or pin} {delay:.3f}" for delay, pin, cell in path["stages"])
        print(f"{mode:5} {corner:16} {kind:5} {clock:8} {path['slack']:+.3f} ns ({path['check']})")
        print(f"      from {path['start']}")
        print(f"      to   {path['end']}")
        print(f"      launch clock {launch}, arrival {path['arrival']:.3f}, capture clock {capture}; "
              f"largest stages: {stages}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
