#!/usr/bin/env python3
"""Current density on the supply grid and per-tap currents, from the sign-off IR run."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 20.0
VIA_REACH_UM = 10.0


class CannotRun(Exception):
    pass


# Technology LEF

def read_technology(path):
    """Layers in stack order {name: {type, limit}}, and the LEF's fixed vias."""
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        layer = {"type": kind[1], "limit": None}
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b[^;]*;", body, re.M):
            value = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)
            if not value:
                raise CannotRun(f"{path}: {name} has a DCCURRENTDENSITY form this check does not read: {line.strip()}")
            layer["limit"] = float(value[1])
        layers[name] = layer
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[name] = lef_via(body)
    return layers, vias


def lef_via(body):
    """{layer: [(x0, y0, x1, y1)]} of a fixed via, in um."""
    shapes, layer = defaultdict(list), None
    for keyword, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", body, re.M):
        if keyword == "LAYER":
            layer = rest.split()[0]
        else:
            x0, y0, x1, y1 = (float(value) for value in rest.split()[-4:])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return dict(shapes)


def read_macro_pins(path):
    """Macro name: (width, height, origin, {pin: [(layer, rect)]}) for the supply pins of a macro LEF."""
    text = Path(path).read_text()
    macros = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
        if not size:
            raise CannotRun(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
                pins[pin] = [(layer, rect) for layer, rects in lef_via(pin_body).items() for rect in rects]
        macros[name] = (float(size[1]), float(size[2]),
                        (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0), pins)
    return macros


# DEF

def def_sections(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")

    def section(name):
        found = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
        return found[1] if found else ""

    return float(units[1]), section("VIAS"), section("SPECIALNETS"), section("PINS"), section("COMPONENTS")


def def_vias(body, scale, lef_vias):
    """Via name: ({layer: [rect]} in um relative to its origin, cut layer, cuts)."""
    vias = {}
    for statement in body.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name, fields = tokens[1], {}
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise CannotRun(f"DEF via {name}: cannot read '{' '.join(tokens[position:position + 4])}'")
            key = tokens[position + 1]
            end = position + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields.setdefault(key, []).append(tokens[position + 2:end])
            position = end
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise CannotRun(f"DEF via {name}: PATTERN is not read by this check")
            cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"][0])
            enclosure = [float(value) / scale for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            origin = [float(value) / scale for value in fields.get("ORIGIN", [["0", "0"]])[0]]
            offset = [float(value) / scale for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y

            def box(dx, dy, grow_x, grow_y):
                x, y = origin[0] + dx, origin[1] + dy
                return (x - width / 2 - grow_x, y - height / 2 - grow_y, x + width / 2 + grow_x, y + height / 2 + grow_y)

            shapes = {bottom: [box(offset[0], offset[1], enclosure[0], enclosure[1])],
                      cut: [box(0, 0, 0, 0)],
                      top: [box(offset[2], offset[3], enclosure[2], enclosure[3])]}
            vias[name] = (shapes, cut, rows * columns, cut_x * cut_y)
        elif "RECT" in fields:
            shapes = defaultdict(list)
            for layer, *values in fields["RECT"]:
                x0, y0, x1, y1 = (float(value) / scale for value in values[:4])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            vias[name] = (dict(shapes), None, None, None)
        else:
            raise CannotRun(f"DEF via {name}: neither VIARULE nor RECT")
    for name, shapes in lef_vias.items():
        vias.setdefault(name, (shapes, None, None, None))
    return vias


def supply_shapes(special, pins, components, scale, vias, layers, macros):
    """Per net: wire rectangles {layer: [rect]} and placed vias [(cut layer, box, cuts, x, y)], in um."""
    wires = defaultdict(lambda: defaultdict(list))
    placed = defaultdict(list)

    def place_via(net, name, x, y):
        if name not in vias:
            raise CannotRun(f"SPECIALNETS {net}: via {name} is defined neither in the DEF nor in the LEF")
        shapes, cut, cuts, cut_area = vias[name]
        if cut is None:
            cut_layers = [layer for layer in shapes if layers.get(layer, {}).get("type") == "CUT"]
            if len(cut_layers) != 1:
                raise CannotRun(f"via {name}: {len(cut_layers)} cut layers")
            cut, cuts = cut_layers[0], len(shapes[cut_layers[0]])
            cut_area = min((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in shapes[cut])
        metal = []
        for layer, rects in shapes.items():
            for x0, y0, x1, y1 in rects:
                if layer != cut:
                    wires[net][layer].append((x + x0, y + y0, x + x1, y + y1))
                    metal.append((x + x0, y + y0, x + x1, y + y1))
        box = (min(r[0] for r in metal), min(r[1] for r in metal), max(r[2] for r in metal), max(r[3] for r in metal))
        placed[net].append((cut, box, cuts, cut_area, x, y))

    for statement in special.split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        position = tokens.index("+") if "+" in tokens else len(tokens)
        connected = {tokens[index + 2] for index in range(2, position - 2)
                     if tokens[index] == "(" and tokens[index + 1] == "*"}
        for instance in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                    components, re.M):
            if instance[2] not in macros:
                continue
            width, height, origin, macro_pins = macros[instance[2]]
            x, y, orientation = int(instance[3]) / scale, int(instance[4]) / scale, instance[5]
            if orientation not in ("N", "S", "FN", "FS"):
                raise CannotRun(f"COMPONENTS {instance[1]}: orientation {orientation} is not read by this check")
            flip_x, flip_y = orientation in ("S", "FN"), orientation in ("S", "FS")
            for pin in connected & macro_pins.keys():
                for layer, (x0, y0, x1, y1) in macro_pins[pin]:
                    x0, x1 = x0 + origin[0], x1 + origin[0]
                    y0, y1 = y0 + origin[1], y1 + origin[1]
                    if flip_x:
                        x0, x1 = width - x1, width - x0
                    if flip_y:
                        y0, y1 = height - y1, height - y0
                    wires[net][layer].append((x + x0, y + y0, x + x1, y + y1))
        layer = width = None
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                key = tokens[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 2 if key != "SHIELD" else 3
                    layer, width, last = tokens[position], float(tokens[position + 1]) / scale, None
                    position += 2
                elif key == "RECT":
                    rect_layer = tokens[position + 2]
                    numbers = [float(value) / scale for value in tokens[position + 3:position + 11]
                               if value not in "()"]
                    x0, y0, x1, y1 = numbers[:4]
                    wires[net][rect_layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    position += 11
                elif key in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                    position += 3
                elif key in ("STYLE", "POLYGON", "VIA"):
                    raise CannotRun(f"SPECIALNETS {net}: + {key} is not read by this check")
                else:
                    raise CannotRun(f"SPECIALNETS {net}: unknown keyword + {key}")
            elif token == "NEW":
                layer, width, last = tokens[position + 1], float(tokens[position + 2]) / scale, None
                position += 3
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                if last is not None and width:
                    half = width / 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1:
                        wires[net][layer].append((x0, y0 - half, x1, y1 + half))
                    elif x0 == x1:
                        wires[net][layer].append((x0 - half, y0, x1 + half, y1))
                    else:
                        raise CannotRun(f"SPECIALNETS {net}: diagonal wire on {layer}")
                last = (x, y)
                position = close + 1
            elif layer is not None and last is not None:
                if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                    count_x, count_y = int(tokens[position + 2]), int(tokens[position + 4])
                    step_x, step_y = float(tokens[position + 6]) / scale, float(tokens[position + 7]) / scale
                    for column in range(count_x):
                        for row in range(count_y):
                            place_via(net, token, last[0] + column * step_x, last[1] + row * step_y)
                    position += 8
                else:
                    place_via(net, token, last[0], last[1])
                    position += 1
            else:
                raise CannotRun(f"SPECIALNETS {net}: cannot read '{' '.join(tokens[position:position + 6])}'")

    for block in re.split(r"^\s*-\s+", pins, flags=re.M)[1:]:
        net = re.search(r"\+\s+NET\s+(\S+)", block)
        if not net or not re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            continue
        for layer, x0, y0, x1, y1, x, y, orientation in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block):
            if orientation not in ("N", "S", "FN", "FS"):
                raise CannotRun(f"PINS {net[1]}: orientation {orientation} is not read by this check")
            x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
            x0, y0, x1, y1 = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
                              "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0)}[orientation]
            wires[net[1]][layer].append(((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
    return wires, placed


# Geometry

class Grid:
    """Rectangles binned for point queries."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, item):
        for bin_x in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
            for bin_y in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                self.bins[bin_x, bin_y].append((rect, item))

    def near(self, x, y, reach=0.0):
        seen = set()
        for bin_x in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
            for bin_y in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                for rect, item in self.bins.get((bin_x, bin_y), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield rect, item


def inside(rect, x, y, slack=1e-3):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))


# Sign-off files

def read_currents(path, layers):
    if not path.is_file():
        raise CannotRun(f"{path}: missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != CURRENT_HEADER:
            raise CannotRun(f"{path}: columns {header}, expected {CURRENT_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                first, second = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'") from None
            if len(row) != 7 or not math.isfinite(current):
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'")
            for layer in (first, second):
                if layers.get(layer, {}).get("type") != "ROUTING":
                    raise CannotRun(f"{path}:{number}: {layer} is no routing layer of the technology LEF")
            rows.append((first, x0, y0, second, x1, y1, current))
    if not rows:
        raise CannotRun(f"{path}: no segments")
    return rows


def read_voltages(path):
    if not path.is_file():
        raise CannotRun(f"{path}: missing")
    voltages = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != VOLTAGE_HEADER:
            raise CannotRun(f"{path}: columns {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                voltages.append((float(row[5]), row[0], float(row[3]), float(row[4])))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not voltages:
        raise CannotRun(f"{path}: no voltages")
    return voltages


def source_boxes(points, rects, net):
    """Each feed point becomes a square as wide as its strap, as the IR check places it."""
    boxes = []
    for layer, x, y in points:
        under = [rect for rect in rects.get(layer, []) if inside(rect, x, y, 0.0)]
        if not under:
            raise CannotRun(f"source {net} ({layer}, {x}, {y}) lies on no wire of {net}")
        left, bottom, right, top = under[0]
        side = min(right - left, top - bottom)
        x0 = min(max(x - side / 2, left), right - side)
        y0 = min(max(y - side / 2, bottom), top - side)
        boxes.append((layer, x, y, (x0, y0, x0 + side, y0 + side)))
    return boxes


# Check

def section_current(links, along_x):
    """Largest current through one cross-section of a shape, and where it is."""
    events = []
    for x0, y0, x1, y1, current in links:
        low, high = sorted((x0, x1) if along_x else (y0, y1))
        if high > low:
            events.append((low, current))
            events.append((high, -current))
    events.sort(key=lambda event: (event[0], event[1] > 0))
    worst, place, total = 0.0, None, 0.0
    for position, change in events:
        total += change
        if total > worst:
            worst, place = total, position
    return worst, place


def analyse(net, rows, wires, vias, layers, scale, cell_layer):
    """Worst ratio per layer as {layer: (ratio, text, limit)}, and the links into cells."""
    wire_grid = defaultdict(Grid)
    for layer, rects in wires.items():
        for rect in rects:
            wire_grid[layer].add(rect, (layer, rect))
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    cut_between = {}
    names = list(layers)
    for lower, upper in zip(routing, routing[1:]):
        between = names[names.index(lower) + 1:names.index(upper)]
        if len(between) == 1 and layers[between[0]]["type"] == "CUT":
            cut_between[lower, upper] = cut_between[upper, lower] = between[0]
    via_grid = defaultdict(Grid)
    for via in vias:
        via_grid[via[0]].add(via[1], via)

    # Each link goes to the widest shape that holds both its ends.
    shape_links = defaultdict(list)
    via_current = defaultdict(float)
    unplaced = []
    into_instances = [0, 0.0]
    for first, x0, y0, second, x1, y1, current in rows:
        current *= scale
        if first == second:
            holders = [item for rect, item in wire_grid[first].near(x0, y0)
                       if inside(rect, x0, y0) and inside(rect, x1, y1)]
            if holders:
                shape = max(holders, key=lambda item: min(item[1][2] - item[1][0], item[1][3] - item[1][1]))
                shape_links[shape].append((x0, y0, x1, y1, current))
            elif first == cell_layer:
                into_instances[0] += 1
                into_instances[1] = max(into_instances[1], current)
            else:
                unplaced.append(f"{net} {first} ({x0}, {y0})-({x1}, {y1})")
        else:
            cut = cut_between.get((first, second))
            if cut is None:
                raise CannotRun(f"{net}: a segment joins {first} and {second}, which are not adjacent")
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            near = [(distance(box, middle_x, middle_y), via)
                    for box, via in via_grid[cut].near(middle_x, middle_y, VIA_REACH_UM)]
            near = [entry for entry in near if entry[0] <= VIA_REACH_UM]
            if not near:
                unplaced.append(f"{net} {cut} ({x0}, {y0})-({x1}, {y1})")
                continue
            via_current[id(min(near, key=lambda entry: entry[0])[1])] += current
    if unplaced:
        raise CannotRun(f"{len(unplaced)} segments of {net} lie on no wire or via of the DEF, first {unplaced[0]}")

    worst = {}

    def keep(layer, ratio, text, limit):
        if ratio > worst.get(layer, (-1.0,))[0]:
            worst[layer] = (ratio, text, limit)

    for (layer, rect), links in shape_links.items():
        limit = layers[layer]["limit"]
        if limit is None:
            raise CannotRun(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        along_x = rect[2] - rect[0] >= rect[3] - rect[1]
        width = rect[3] - rect[1] if along_x else rect[2] - rect[0]
        current, place = section_current(links, along_x)
        if place is None:
            continue
        where = f"x = {place:g}, y {rect[1]:g} to {rect[3]:g}" if along_x else f"y = {place:g}, x {rect[0]:g} to {rect[2]:g}"
        keep(layer, current * 1e3 / (limit * width), f"{current * 1e3:.4g} mA across {width:g} um at {where}",
             limit * width)

    for via in vias:
        cut, box, cuts, cut_area, x, y = via
        density = layers[cut]["limit"]
        if density is None:
            raise CannotRun(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        # A cut layer's DCCURRENTDENSITY is in mA per square micron of cut area (the LEF's unit
        # for cut layers), so each cut carries the density times its own area.
        limit = density * cut_area
        current = via_current.get(id(via), 0.0)
        keep(cut, current * 1e3 / cuts / limit,
             f"{current * 1e3 / cuts:.4g} mA a cut of {cut_area:.4g} um2, {cuts} cuts at ({x:g}, {y:g})", limit)
    return worst, into_instances


def tap_currents(rows, boxes, scale):
    """Current through the edge of each source square, as (layer, x, y, amperes)."""
    taps = []
    for layer, x, y, box in boxes:
        total, nodes = 0.0, 0
        for first, x0, y0, second, x1, y1, current in rows:
            in_first = first == layer and inside(box, x0, y0, 0.0)
            in_second = second == layer and inside(box, x1, y1, 0.0)
            nodes += in_first or in_second
            if in_first != in_second:
                total += current * scale
        if not nodes:
            raise CannotRun(f"no node of the grid lies under the source at ({layer}, {x}, {y})")
        taps.append((layer, x, y, total))
    return taps


def read_config(path):
    """A sign-off configuration with the files that it includes, whose tables and lists add up."""
    config = tomllib.loads(Path(path).read_text())
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(name).items():
            if key not in config:
                config[key] = value
            elif isinstance(value, list) and isinstance(config[key], list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config[key], dict):
                config[key] = {**value, **config[key]}
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off output folder holding ir/")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with [files] and [power]")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's own")
    parser.add_argument("--limit", type=float, default=0.70, help="allowed share of the LEF limit")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the IR run's corner, in V")
    parser.add_argument("--drop-limit-pct", type=float, default=2.0, help="static drop allowed at the scaled load")
    parser.add_argument("--cell-layer", default="Metal1", help="layer of the cells' supply pins, not judged")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        config = read_config(args.config)
        def_path = Path(config.get("files", {}).get("def", ""))
        sources = config.get("power", {}).get("sources", {})
        if not def_path.is_file():
            raise CannotRun(f"{args.config}: [files] def '{def_path}' does not exist")
        if not sources:
            raise CannotRun(f"{args.config}: no [power] sources")
        # The run must have judged this very DEF.
        run_report = json.loads((args.run / "report.json").read_text())
        digest = run_report.get("inputs", {}).get(str(def_path))
        if digest is None:
            raise CannotRun(f"{args.run}/report.json lists no {def_path} among its inputs")
        if hashlib.sha256(def_path.read_bytes()).hexdigest() != digest:
            raise CannotRun(f"{def_path} has changed since the run in {args.run}")
        power_mw = run_report.get("figures", {}).get("power_mw")
        layers, lef_vias = read_technology(args.lef)
        macros = {}
        for macro in config.get("macro", []):
            macros.update(read_macro_pins(Path(os.path.expandvars(macro["lef"]))))
        scale, via_text, special, pins, components = def_sections(def_path)
        vias = def_vias(via_text, scale, lef_vias)
        wires, placed = supply_shapes(special, pins, components, scale, vias, layers, macros)

        worst_all = defaultdict(lambda: (-1.0, "", 0.0))
        taps, drops, into_instances = {}, {}, {}
        for net in sorted(sources):
            stem = args.run / "ir" / net
            rows = read_currents(Path(f"{stem}.current.csv"), layers)
            voltages = read_voltages(Path(f"{stem}.voltage.csv"))
            if net not in wires:
                raise CannotRun(f"{def_path}: no special wiring of {net}")
            worst, into_instances[net] = analyse(net, rows, wires[net], placed[net], layers, args.scale,
                                                 args.cell_layer)
            for layer, result in worst.items():
                if result[0] > worst_all[layer][0]:
                    worst_all[layer] = (result[0], f"{net}: {result[1]}", result[2])
            boxes = source_boxes(sources[net], wires[net], net)
            taps[net] = tap_currents(rows, boxes, args.scale)
            middle = sorted(value for value, *_ in voltages)[len(voltages) // 2]
            power = middle > args.supply / 2
            drops[net] = max(((args.supply - value) if power else value, *rest) for value, *rest in voltages)
        if not worst_all:
            raise CannotRun("no supply wire or via carried current")
    except (CannotRun, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"check_em: cannot run: {error}")
        sys.exit(2)

    workload = config.get("power", {}).get("workload", "the first run")
    power = f", {power_mw:.1f} mW" if isinstance(power_mw, (int, float)) else ""
    say(f"Supply grid at {args.scale:g} times the current of the workload ({workload}{power}) in {args.run}")
    say()
    say(f"Current density, worst segment per layer (fails above {args.limit:.2f} of the LEF limit)")
    say(f"{'layer':<10} {'ratio':>7}  {'limit':>10}  worst")
    failed = []
    for layer in [name for name in layers if name in worst_all]:
        ratio, text, limit = worst_all[layer]
        unit = "mA a cut" if layers[layer]["type"] == "CUT" else "mA"
        say(f"{layer:<10} {ratio:7.3f}  {limit:7.3g} {unit:<8}  {text}")
        if ratio > args.limit:
            failed.append(layer)
    for net in sorted(into_instances):
        count, largest = into_instances[net]
        say(f"{net}: {count} links from the rails into cell pins left out, the largest {largest * 1e3:.4g} mA")
    say()
    say("TopMetal2 taps")
    say(f"{'net':<5} {'x um':>9} {'y um':>9} {'mA':>9}")
    for net in sorted(taps):
        for layer, x, y, current in taps[net]:
            say(f"{net:<5} {x:9.2f} {y:9.2f} {current * 1e3:9.3f}")
        say(f"{net:<5} {'total':>19} {sum(tap[3] for tap in taps[net]) * 1e3:9.3f}")
    say()
    say(f"Static drop (supply {args.supply:g} V, limit {args.drop_limit_pct:g}% at {args.scale:g} times)")
    for net in sorted(drops):
        value, instance, x, y = drops[net]
        scaled = value * args.scale
        say(f"{net:<5} {value * 1e3:7.2f} mV at the workload, {scaled * 1e3:7.2f} mV "
            f"({100 * scaled / args.supply:.2f}%) at {args.scale:g} times, worst at {instance} ({x:g}, {y:g})")
    say()
    if failed:
        say(f"EM FAIL: {', '.join(failed)} above {args.limit:.2f} of the LEF limit")
    else:
        say(f"EM PASS: every supply wire and via at or below {args.limit:.2f} of the LEF limit")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
