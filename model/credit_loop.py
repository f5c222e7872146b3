#!/usr/bin/env python3
"""Cycle model of the lane queues, the arbiter's credits and the cluster queue."""

import argparse
import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tcf_pkg.sv"
TOP = PACKAGE.with_name("tcf_top.sv")
LANES = 4


def package_figures(path=PACKAGE):
    """Integer localparams of the RTL package, where it exists."""
    figures = {}
    if not path.exists():
        return figures
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if not re.fullmatch(r"[\w\s+\-*()]+", expression):
            continue
        try:
            figures[name] = int(eval(expression, {"__builtins__": {}}, dict(figures)))
        except (NameError, SyntaxError):
            continue
    return figures


def default_pads(path=TOP):
    """PADS_PER_LANE as the top level sets it, else the planned 28."""
    if path.exists():
        found = re.search(r"parameter\s+int\s+PADS_PER_LANE\s*=\s*(\d+)", path.read_text())
        if found:
            return int(found.group(1))
    return 28


def lane_queue_depth(pads):
    return -(-(pads + 2) // 4) + 1


def peak_pushes(pads, bins, push_stages):
    """Push cycles of every lane for maxima on odd pads in odd bins."""
    pushes = {}
    for maxima_bin in range(1, bins, 2):
        next_bin = (maxima_bin + 1) * pads
        for centre in range(1, pads, 2):
            cycle = next_bin + centre + 1 + push_stages
            pushes[cycle] = pushes.get(cycle, []) + list(range(LANES))
    return pushes


def simulate(pushes, pads, stages, returns, depth, ready=lambda cycle: True):
    """Run the loop until every window has left."""
    queue_depth = lane_queue_depth(pads)
    queues = [deque() for _ in range(LANES)]
    overflows = [0] * LANES
    credits = depth
    writes = {}
    returning = {}
    stored = 0
    last = LANES - 1
    grants = []
    pops = []
    horizon = max(pushes) + 10 * (depth + queue_depth * LANES) + 100

    for cycle in range(horizon):
        credits += returning.pop(cycle, 0)

        # Round-robin grant on true occupancy
        if credits:
            for step in range(1, LANES + 1):
                lane = (last + step) % LANES
                if queues[lane]:
                    queues[lane].popleft()
                    grants.append((cycle, lane))
                    last = lane
                    credits -= 1
                    writes[cycle + stages] = writes.get(cycle + stages, 0) + 1
                    break

        # Cluster queue
        if stored and ready(cycle):
            stored -= 1
            pops.append(cycle)
            returning[cycle + returns] = returning.get(cycle + returns, 0) + 1
        stored += writes.pop(cycle, 0)
        if stored > depth:
            raise AssertionError(f"cluster queue written while full at cycle {cycle}")

        # Lane queues take pushes after the pop of the same cycle.
        for lane in pushes.get(cycle, []):
            if len(queues[lane]) < queue_depth:
                queues[lane].append(cycle)
            else:
                overflows[lane] += 1

    rate = len(pops) / (pops[-1] - pops[0] + 1) if pops else 0.0
    return {"clusters": len(pops), "rate": rate, "overflows": overflows, "grants": grants}


def main():
    figures = package_figures()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pads", type=int, default=default_pads())
    parser.add_argument("--stages", type=int, default=figures.get("GRANT_TO_QUEUE", 17),
                        help="N, cycles from a grant to the cluster queue write")
    parser.add_argument("--returns", type=int, default=figures.get("CREDIT_RETURN_STAGES", 2),
                        help="L, cycles from a pop to its credit at the arbiter")
    parser.add_argument("--bins", type=int, default=25)
    arguments = parser.parse_args()

    pads, stages, returns = arguments.pads, arguments.stages, arguments.returns
    pushes = peak_pushes(pads, arguments.bins, figures.get("PUSH_STAGES", 3))
    offered = sum(len(lanes) for lanes in pushes.values())
    print(f"P = {pads}, N = {stages}, L = {returns}, lane queue depth {lane_queue_depth(pads)}, "
          f"{arguments.bins} bins, {offered} windows offered")
    for depth, label in ((stages + returns + 1, "N + L + 1"), (stages + returns, "N + L")):
        result = simulate(pushes, pads, stages, returns, depth)
        print(f"cluster queue depth {depth:2d} ({label}): {result['clusters']} clusters, "
              f"{result['rate']:.3f} per cycle, overflow {sum(result['overflows'])} "
              f"{result['overflows']}")


if __name__ == "__main__":
    main()
