#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
STRAP_LENGTH = 20.0
BANK = re.compile(r"g_bank\\?\[(\d+)\\?\]")
BUFFER = re.compile(r"g_row\\?\[(\d+)\\?\]")


class Unreadable(Exception):
    pass


def read_settings(path):
    """The scalar and list settings of flow/settings.tcl."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)(\(\w+\))?\s+(.+?)\s*$", line)
        if not found or found[2]:
            continue
        value = found[3].strip("{}").split()
        try:
            numbers = [float(word) for word in value]
            settings[found[1]] = numbers[0] if len(numbers) == 1 else numbers
        except ValueError:
            settings[found[1]] = value[0] if len(value) == 1 else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise Unreadable(f"the DEF has no {name} section")
    return found[1]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("the DEF has no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "components": [], "pins": [], "straps": [], "routes": []}
    components = section(text, "COMPONENTS")
    layout["unplaced"] = len(re.findall(r"^\s*-\s", components, re.M))
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components, re.M):
        layout["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
    layout["unplaced"] -= len(layout["components"])
    for block in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        for layer, x, y in re.findall(r"LAYER\s+(\S+).*?(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block, re.S):
            layout["pins"].append((name, use[1] if use else "SIGNAL", layer, int(x) / scale, int(y) / scale))
    for layer, width, shape, points in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2})",
            section(text, "SPECIALNETS")):
        ends = [[int(value) / scale for value in pair] for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(ends) == 2:
            layout["straps"].append((layer, int(width) / scale, shape, ends))
    nets = re.search(r"^NETS\b.*?;(.*?)^END NETS", text, re.S | re.M)
    layout["nets"] = {}
    if nets:
        layout["routes"] = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets[1])
        for block in re.split(r"^\s*-\s+", nets[1], flags=re.M)[1:]:
            name, _, rest = block.partition(" ")
            connections = rest.split("+", 1)[0]
            layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return layout


def trace_chains(layout, count):
    """Follows each chain from scan_in[k] through scan data pins, lockup latches, buffers and delay cells to scan_out[k]."""
    masters = {name: master for name, master, *_ in layout["components"]}
    pin_net = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    # Cells that pass the scan data on: buffers and inverters of the repair, and
    # the delay cells of hold repair on the routed layout.
    passing = {"buf": "X", "inv": "Y", "dlygate": "X"}

    def next_links(net):
        found, seen, queue = [], {net}, [net]
        while queue:
            for inst, pin in layout["nets"].get(queue.pop(), []):
                master = masters.get(inst, "")
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", inst))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    found.append(("lockup", inst))
                elif (kind := re.match(r"sg13g2_(buf|inv|dlygate)[a-z0-9]*_\d+$", master)) and pin == "A":
                    out = pin_net.get((inst, passing[kind[1]]))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    chains, problems = [], []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = next((name for name, pins in layout["nets"].items() if ("PIN", port) in pins
                    or ("PIN", port.replace("[", "\\[").replace("]", "\\]")) in pins), None)
        flops, lockups, end = [], 0, None
        while net and end is None and len(flops) < 10 * len(masters):
            links = next_links(net)
            if len(links) != 1:
                problems.append(f"chain {chain} forks or stops after {len(flops)} flops ({len(links)} ways on)")
                break
            kind, name = links[0]
            if kind == "port":
                end = name
            else:
                if kind == "flop":
                    flops.append(name)
                else:
                    lockups += 1
                net = pin_net.get((name, "Q"))
        if end is None and not problems:
            problems.append(f"chain {chain} never reaches a scan output")
        elif end is not None and end.replace("\\", "") != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        chains.append((flops, lockups))
    return chains, problems


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, problems):
        problems = list(problems)
        print(f"{'FAIL' if problems else 'PASS'}  {name}")
        for problem in problems[:12]:
            print(f"        {problem}")
        if len(problems) > 12:
            print(f"        and {len(problems) - 12} more")
        self.failed += bool(problems)


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow/settings.tcl, then a block's own settings, each overriding the ones before")
    parser.add_argument("--max-utilization", type=float, help="ceiling of the placed utilization (default: target + 5%%)")
    options = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    try:
        settings = {}
        for path in options.settings:
            settings.update(read_settings(path))
        for key in ("core_utilization", "outline_aspect", "core_margin_x", "core_margin_y", "bank_master", "buffer_master",
                    "bank_gap", "buffer_gap", "macro_halo", "stream_pin_span", "signal_layers"):
            if key not in settings:
                raise Unreadable(f"{' '.join(options.settings)} has no setting {key}")
        lefs = [platform / "sg13g2_stdcell.lef"]
        for master in (settings["bank_master"], settings["buffer_master"]):
            lefs.append(sram / f"{master}.lef")
        sizes = read_lef_sizes(lefs)
        layout = read_def(options.layout)
        unknown = {master for _, master, *_ in layout["components"] if master not in sizes}
        if unknown:
            raise Unreadable(f"no LEF size for {', '.join(sorted(unknown))}")
        if not layout["components"] or not layout["pins"]:
            raise Unreadable("the DEF has no placed components or pins")
    except (OSError, KeyError, Unreadable) as error:
        print(f"ERROR {error}")
        return 2

    report = Report()
    x0, y0, x1, y1 = layout["die"]
    core = (x0 + settings["core_margin_x"], y0 + settings["core_margin_y"],
            x1 - settings["core_margin_x"], y1 - settings["core_margin_y"])
    spine = (core[0] + core[2]) / 2
    macros = [one for one in layout["components"] if one[1] in (settings["bank_master"], settings["buffer_master"])]
    cells = [one for one in layout["components"] if one not in macros and not one[1].startswith(("sg13g2_fill", "sg13g2_decap"))]

    report.check(f"placement of {len(layout['components'])} components", [
        f"{layout['unplaced']} components are not placed"] if layout["unplaced"] else [])

    # Outline
    aspect = (x1 - x0) / (y1 - y0)
    report.check(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1", [
        f"the die is {aspect:.3f}:1, not {settings['outline_aspect']:g}:1"] if abs(aspect - settings["outline_aspect"]) > 0.01 else [])

    # Utilization
    cell_area = sum(sizes[one[1]][0] * sizes[one[1]][1] for one in cells)
    macro_area = sum(sizes[one[1]][0] * sizes[one[1]][1] for one in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    # The outline stays at its frozen size, so later RTL raises the utilization up to a ceiling.
    target = settings["core_utilization"]
    ceiling = options.max_utilization or target + 0.05
    report.check(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)", [
        f"{100 * utilization:.1f}% lies outside {100 * target - 1:.0f}% to {100 * ceiling:.0f}%"
    ] if not target - 0.01 <= utilization <= ceiling else [])

    # Macros
    banks = {int(BANK.search(one[0])[1]): one for one in macros if one[1] == settings["bank_master"] and BANK.search(one[0])}
    buffers = {int(BUFFER.search(one[0])[1]): one for one in macros if one[1] == settings["buffer_master"] and BUFFER.search(one[0])}
    problems = []
    if sorted(banks) != list(range(8)) or sorted(buffers) != list(range(4)) or len(macros) != 12:
        problems.append(f"found banks {sorted(banks)} and point buffers {sorted(buffers)} among {len(macros)} macros")
    for index, bank in banks.items():
        wanted = "N" if index & 1 else "FS"
        if bank[4] != wanted:
            problems.append(f"bank {index} ({bank[0]}) has orientation {bank[4]}, wanted {wanted} ({'north row, R0' if index & 1 else 'south row, MX'})")
    for index, buffer in buffers.items():
        if buffer[4] != "N":
            problems.append(f"point buffer {index} ({buffer[0]}) has orientation {buffer[4]}, wanted N (R0)")
    if not problems:
        boxes = {index: box_of(one, sizes) for index, one in banks.items()}
        for index in range(8):
            column, odd = index >> 1, index & 1
            if odd and boxes[index][1] <= boxes[index - 1][3]:
                problems.append(f"bank {index} is not in the north row above bank {index - 1}")
            if odd and abs(boxes[index][0] - boxes[index - 1][0]) > 0.01:
                problems.append(f"bank {index} is not above its partner bank {index - 1}")
            if column and boxes[index][0] < boxes[index - 2][2]:
                problems.append(f"bank {index} is not east of bank {index - 2}")
        for index in (0, 1):
            gap = boxes[4 + index][0] - boxes[2 + index][2]
            middle = (boxes[4 + index][0] + boxes[2 + index][2]) / 2
            if gap < settings["bank_gap"] - 1 or abs(middle - spine) > 1:
                problems.append(f"the {'north' if index else 'south'} bank row leaves {gap:.1f} um at {middle:.1f} um, wanted {settings['bank_gap']:g} um at the spine ({spine:.1f} um)")
        boxes = {index: box_of(one, sizes) for index, one in buffers.items()}
        for index in (1, 2, 3):
            if boxes[index][0] < boxes[index - 1][2]:
                problems.append(f"point buffer {index} is not east of point buffer {index - 1}")
        gap, middle = boxes[2][0] - boxes[1][2], (boxes[2][0] + boxes[1][2]) / 2
        if gap < settings["buffer_gap"] - 1 or abs(middle - spine) > 1:
            problems.append(f"the point buffer row leaves {gap:.1f} um at {middle:.1f} um, wanted {settings['buffer_gap']:g} um at the spine")
        if min(box[1] for box in boxes.values()) < max(box_of(one, sizes)[3] for one in banks.values()):
            problems.append("the point buffer row is not above the bank rows")
    for macro in macros:
        box = box_of(macro, sizes)
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            problems.append(f"{macro[0]} lies outside the core")
    report.check("macro rows and orientation", problems)

    # Keep-outs
    halo = settings["macro_halo"]
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in (box_of(one, sizes) for one in macros)]
    intruders = [one[0] for one in cells if any(overlaps(box_of(one, sizes), zone) for zone in zones)]
    report.check(f"keep-outs of {halo:g} um round the macros", [f"{name} lies in a keep-out" for name in intruders])

    # Pins
    problems = []
    quarter = (core[2] - core[0]) / 4
    supply = {"VDD": {"west": 0, "east": 0}, "VSS": {"west": 0, "east": 0}}
    for name, use, layer, x, y in layout["pins"]:
        edge = "west" if abs(x - x0) < 11 else "east" if abs(x - x1) < 11 else "south" if abs(y - y0) < 11 else "north" if abs(y - y1) < 11 else "inside"
        if use in ("POWER", "GROUND"):
            if layer != "TopMetal2" or edge not in ("west", "east") or name not in supply:
                problems.append(f"supply pin {name} on {layer} at the {edge} edge, wanted TopMetal2 at the west or east edge")
            else:
                supply[name][edge] += 1
            continue
        lane = re.match(r"fe(\d)_", name)
        if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            problems.append(f"{name} is on {layer}, above {TOP_SIGNAL_LAYER}")
        if lane:
            low = core[0] + int(lane[1]) * quarter
            if edge != "south" or not low <= x <= low + quarter:
                problems.append(f"{name} is at the {edge} edge at x = {x:.1f} um, wanted the south edge under lane {lane[1]}'s quarter")
        elif name.startswith(("cluster_", "tracklet_")):
            if edge != "north" or abs(x - spine) > settings["stream_pin_span"] / 2 + 1:
                problems.append(f"{name} is at the {edge} edge at x = {x:.1f} um, wanted the north edge at the spine")
        elif edge != "west":
            problems.append(f"{name} is at the {edge} edge, wanted the west edge")
    for net, ends in supply.items():
        if ends != {"west": 3, "east": 3}:
            problems.append(f"{net} has {ends['west']} taps at the west edge and {ends['east']} at the east edge, wanted 3 and 3")
    report.check("pin edges", problems)

    # Layers
    problems = []
    low, high = settings["signal_layers"].split("-") if isinstance(settings["signal_layers"], str) else ("", "")
    if low not in LAYERS or high not in LAYERS or LAYERS.index(high) > LAYERS.index(TOP_SIGNAL_LAYER):
        problems.append(f"signal_layers is {settings['signal_layers']}, wanted a range within Metal1 to {TOP_SIGNAL_LAYER}")
    for layer in sorted(set(layout["routes"]) - set(LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1])):
        problems.append(f"signal wires on {layer}")
    sram_boxes = [box_of(one, sizes) for one in macros]
    for layer, width, shape, ((ax, ay), (bx, by)) in layout["straps"]:
        length = max(abs(bx - ax), abs(by - ay))
        if width == 0 or length < STRAP_LENGTH:
            continue
        if layer in ("Metal2", "Metal3", "Metal4"):
            problems.append(f"a {length:.0f} um supply strap on {layer}")
        elif layer == "Metal5":
            # Special wires end flush with their points.
            half = width / 2
            strap = (min(ax, bx) - (half if ax == bx else 0), min(ay, by) - (half if ay == by else 0),
                     max(ax, bx) + (half if ax == bx else 0), max(ay, by) + (half if ay == by else 0))
            if not any(strap[0] >= box[0] - 0.001 and strap[1] >= box[1] - 0.001 and strap[2] <= box[2] + 0.001 and strap[3] <= box[3] + 0.001
                       for box in sram_boxes):
                problems.append(f"a Metal5 supply strap from ({ax:.1f}, {ay:.1f}) to ({bx:.1f}, {by:.1f}) um leaves the SRAMs")
    report.check(f"layers: signals up to {TOP_SIGNAL_LAYER}, supply straps on Metal1, Metal5 over SRAMs and the top metals", problems)

    # Scan
    flops = [one for one in cells if re.match(r"sg13g2_s?df", one[1])]
    plain = [one[0] for one in flops if not one[1].startswith("sg13g2_sdf")]
    report.check(f"scan flops: {len(flops) - len(plain)} of {len(flops)}", [f"{name} is no scan flop" for name in plain] or (
        ["the layout has no flops"] if not flops else []))

    # Scan chains, once stitched
    chains, problems = trace_chains(layout, int(settings.get("scan_chains", 8)))
    lengths = [len(flops) for flops, _ in chains]
    members = [flop for flops, _ in chains for flop in flops]
    scan_flops = {one[0] for one in flops if one[1].startswith("sg13g2_sdf")}
    if lengths and min(lengths) > 0:
        if max(lengths) > (1 + float(settings.get("scan_balance", 0.1))) * min(lengths):
            problems.append(f"chains range from {min(lengths)} to {max(lengths)} flops")
        if len(members) != len(set(members)) or set(members) != scan_flops:
            problems.append(f"the chains hold {len(set(members))} of {len(scan_flops)} scan flops, {len(members) - len(set(members))} twice")
        for index, (chain_flops, _) in enumerate(chains):
            if chain_flops and re.search(r"reset_sync\.stages\\?\[0\\?\]", chain_flops[-1]):
                problems.append(f"chain {index} ends on the synchronizer stage {chain_flops[-1]}")
    report.check(f"scan chains: {lengths} flops, {sum(lockups for _, lockups in chains)} lockup latches", problems)

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} of 9 checks failed on {options.layout}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
