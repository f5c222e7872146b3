#!/usr/bin/env python3
"""Reads the hand-off views back: the abstract against the routed DEF, the Liberty views, and their port arcs."""

import argparse
import re
import sys
from pathlib import Path

# An input arc is read at the first point of the view's slew tables, which
# the flat timing meets exactly. An output arc is read between two points of
# its load table, whose straight line is up to about 8 ps off.
INPUT_TOLERANCE_NS = 0.010
OUTPUT_TOLERANCE_NS = 0.020
SHAPE_TOLERANCE_UM = 0.001


class CannotRun(Exception):
    pass


def pairs(items, option):
    """{corner: path} from CORNER=PATH arguments."""
    found = {}
    for item in items or []:
        corner, _, path = item.partition("=")
        if not path:
            raise CannotRun(f"{option} wants CORNER=PATH, not '{item}'")
        found[corner] = Path(path)
    return found


# Routed DEF

def read_def(path):
    """Die size in um, {pin: {direction, use, shapes}} and the metal layers that the layout uses."""
    data = Path(path).read_bytes()
    text = data[:data.find(b"\nEND PINS")].decode()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*)", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path} has no UNITS, DIEAREA or PINS")
    scale = float(units[1])
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    if (x0, y0) != (0, 0):
        raise CannotRun(f"{path}: the die does not start at the origin")

    pins = {}
    for block in re.split(r"^\s*-\s+", section[1], flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise CannotRun(f"{path}: pin {name} is not placed")
            if place[3] != "N":
                raise CannotRun(f"{path}: pin {name} has orientation {place[3]}, which this check does not turn")
            px, py = int(place[1]), int(place[2])
            for layer, a, b, c, d in layers:
                shapes.append((layer, (px + int(a)) / scale, (py + int(b)) / scale,
                               (px + int(c)) / scale, (py + int(d)) / scale))
        pins[name] = {"direction": direction[1] if direction else "INPUT",
                      "use": use[1] if use else "SIGNAL", "shapes": sorted(shapes)}

    layers = {layer.decode() for layer in re.findall(rb"(?:ROUTED|NEW) +(\S+)", data)}
    layers |= {shape[0] for pin in pins.values() for shape in pin["shapes"]}
    return (x1, y1), pins, layers


# LEF abstract

def read_lef(path):
    """Macro name, size, {pin: {direction, use, shapes}} and {layer: [rect]} of its obstructions."""
    text = Path(path).read_text()
    macro = re.search(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} has no MACRO")
    body = macro[2]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
    if not size:
        raise CannotRun(f"{path}: {macro[1]} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+)", pin, re.M)
        use = re.search(r"^\s*USE (\w+)", pin, re.M)
        pins[name] = {"direction": direction[1] if direction else "INPUT",
                      "use": use[1] if use else "SIGNAL", "shapes": sorted(layer_rects(pin))}
    obstructions = {}
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, *rect in layer_rects(block):
            obstructions.setdefault(layer, []).append(tuple(rect))
    return macro[1], (float(size[1]), float(size[2])), pins, obstructions


# Pin table of an earlier release

def read_pin_table(path):
    """Die size (or None) and {pin: {use, shapes}} of a table that scripts/pin_reference.py wrote."""
    size, pins = None, {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 8:
            name, use, layer = fields[1:4]
            pin = pins.setdefault(name, {"use": use, "shapes": []})
            pin["shapes"].append((layer, *(float(value) for value in fields[4:])))
        else:
            raise CannotRun(f"{path}: cannot read the line '{line}'")
    if not pins:
        raise CannotRun(f"{path} lists no pin")
    return size, pins


def pin_kind(pin):
    return "supply" if pin["use"] in ("POWER", "GROUND") else "signal"


def rounded(shapes):
    return sorted((layer, *(round(value, 3) for value in rect)) for layer, *rect in shapes)


def layer_rects(text):
    found, layer = [], None
    for keyword, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", text, re.M):
        if keyword == "LAYER":
            layer = rest.split()[0]
        else:
            found.append((layer, *(float(value) for value in rest.split()[-4:])))
    return found


def side(shape, size):
    """Edge of the outline that a pin shape touches."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    for name, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
        if touches:
            return name
    return "inside"


# Liberty

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*([{;])|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token[3] == "{":
            group = (token[1], token[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token[3] == ";":
            stack[-1][2].setdefault(token[1], token[2])
        elif token[4]:
            if len(stack) == 1:
                raise CannotRun("unbalanced braces")
            stack.pop()
        else:
            stack[-1][2].setdefault(token[5], token[6].strip('"'))
    if len(stack) != 1:
        raise CannotRun("unclosed group")
    return root


def read_liberty(path):
    """Cell name and {pin: {direction, clock, timing types}} of the one cell of a Liberty view."""
    root = liberty_groups(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    cells = [group for library in libraries for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = {}
                for timing in child[3]:
                    if timing[0] == "timing":
                        kind = timing[2].get("timing_type", "combinational")
                        arcs.setdefault(kind, []).append(timing)
                pins[child[1]] = {"direction": child[2].get("direction", ""),
                                  "clock": child[2].get("clock", "false") == "true", "arcs": arcs}
            elif child[0] == "bus":
                visit(child)

    visit(cell)
    return cell[1], pins


def first_value(timing, table):
    """First entry of a table of a timing group: the value at the smallest slew."""
    for group in timing[3]:
        if group[0] == table:
            values = re.search(r"-?[\d.]+(?:[eE][-+]?\d+)?", group[2].get("values", ""))
            if values:
                return float(values[0])
    raise CannotRun(f"no {table} table")


# Timer output

def read_timing(path):
    """{port: (kind, clock, late, early)} from the timer script."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        view, corner, port, kind, clock, late, early = line.split("\t")
        rows[port] = (kind, clock, None if late == "-" else float(late), None if early == "-" else float(early))
    if not rows:
        raise CannotRun(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the block")
    parser.add_argument("--lef", type=Path, required=True, help="LEF abstract")
    parser.add_argument("--top", required=True, help="top module, the name of the abstract's macro and Liberty cell")
    parser.add_argument("--liberty", action="append", help="CORNER=Liberty view")
    parser.add_argument("--view", action="append", help="CORNER=timer output through that view")
    parser.add_argument("--flat", action="append", help="CORNER=timer output of the flat netlist")
    parser.add_argument("--same-pins", type=Path, help="abstract (.lef) or pin table of an earlier release whose pins must not change")
    args = parser.parse_args()

    problems = []

    def fail(text):
        print(f"FAIL {text}")
        problems.append(text)

    try:
        libraries = pairs(args.liberty, "--liberty")
        views = pairs(args.view, "--view")
        flats = pairs(args.flat, "--flat")
        if set(views) != set(libraries) or not set(flats) <= set(views):
            raise CannotRun("every Liberty view needs its timer output, and every flat corner a view")

        # Abstract against the layout
        size, def_pins, used_layers = read_def(args.def_path)
        macro, lef_size, lef_pins, obstructions = read_lef(args.lef)
        if macro != args.top:
            fail(f"LEF: the macro is {macro}")
        if any(abs(a - b) > SHAPE_TOLERANCE_UM for a, b in zip(size, lef_size)):
            fail(f"LEF: size {lef_size[0]} x {lef_size[1]} um, the DEF's die is {size[0]} x {size[1]} um")
        for name, pin in sorted(def_pins.items()):
            lef_pin = lef_pins.get(name)
            if lef_pin is None:
                fail(f"LEF: {name} is missing")
                continue
            for key in ("direction", "use"):
                if lef_pin[key] != pin[key]:
                    fail(f"LEF: {name} is {lef_pin[key]}, the DEF has {pin[key]}")
            if len(lef_pin["shapes"]) != len(pin["shapes"]) or any(
                    a[0] != b[0] or any(abs(p - q) > SHAPE_TOLERANCE_UM for p, q in zip(a[1:], b[1:]))
                    for a, b in zip(lef_pin["shapes"], pin["shapes"])):
                fail(f"LEF: {name} has shapes {lef_pin['shapes']}, the DEF {pin['shapes']}")
        for name in sorted(set(lef_pins) - set(def_pins)):
            fail(f"LEF: {name} is not a pin of the DEF")
        for layer in sorted(used_layers):
            covered = any(x0 <= 0 and y0 <= 0 and x1 >= lef_size[0] and y1 >= lef_size[1]
                          for x0, y0, x1, y1 in obstructions.get(layer, []))
            if not covered:
                fail(f"LEF: {layer} is used by the layout and not blocked over the whole outline")
        sides = {}
        for pin in def_pins.values():
            for shape in pin["shapes"]:
                edge = side(shape, size)
                sides[edge] = sides.get(edge, 0) + 1
        # Pins against an earlier release
        if args.same_pins and args.same_pins.suffix == ".lef":
            _, old_size, old_pins, _ = read_lef(args.same_pins)
            if old_size != lef_size:
                fail(f"LEF: size {lef_size[0]} x {lef_size[1]} um, {args.same_pins} has {old_size[0]} x {old_size[1]} um")
            for name in sorted(set(old_pins) | set(lef_pins)):
                if old_pins.get(name) != lef_pins.get(name):
                    fail(f"LEF: {name} differs from {args.same_pins}: {lef_pins.get(name)} against {old_pins.get(name)}")
            print(f"LEF: {len(old_pins)} pins of {args.same_pins} compared, "
                  f"{sum(len(pin['shapes']) for pin in old_pins.values())} shapes")
        elif args.same_pins:
            # A table may hold the signal pins alone, and then the supply pins are not compared.
            old_size, old_pins = read_pin_table(args.same_pins)
            if old_size and any(abs(a - b) > SHAPE_TOLERANCE_UM for a, b in zip(old_size, lef_size)):
                fail(f"LEF: size {lef_size[0]} x {lef_size[1]} um, {args.same_pins} has {old_size[0]} x {old_size[1]} um")
            kinds = {pin_kind(pin) for pin in old_pins.values()}
            compared = set(old_pins) | {name for name, pin in lef_pins.items() if pin_kind(pin) in kinds}
            for name in sorted(compared):
                old_shapes = rounded(old_pins[name]["shapes"]) if name in old_pins else None
                new_shapes = rounded(lef_pins[name]["shapes"]) if name in lef_pins else None
                if old_shapes != new_shapes:
                    fail(f"LEF: {name} differs from {args.same_pins}: {new_shapes} against {old_shapes}")
            print(f"LEF: {len(compared)} {' and '.join(sorted(kinds))} pins compared with {args.same_pins}, "
                  f"{sum(len(pin['shapes']) for pin in old_pins.values())} shapes")
        print(f"LEF: {len(lef_pins)} pins, {lef_size[0]} x {lef_size[1]} um, shapes by edge "
              + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items()))
              + f", obstructions on {len(obstructions)} layers")

        # Liberty views
        signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for corner, path in sorted(libraries.items()):
            cell, lib_pins = read_liberty(path)
            timing = read_timing(views[corner])
            clocks = {port for port, row in timing.items() if row[0] == "clock"}
            if cell != args.top:
                fail(f"{corner}: the Liberty cell is {cell}")
            for name, pin in sorted(signals.items()):
                lib_pin = lib_pins.get(name)
                if lib_pin is None:
                    fail(f"{corner}: {name} is not in the Liberty view")
                elif lib_pin["direction"] != pin["direction"].lower():
                    fail(f"{corner}: {name} is {lib_pin['direction']} in the Liberty view, "
                         f"{pin['direction']} in the DEF")
            for name in sorted(set(lib_pins) - set(signals)):
                fail(f"{corner}: {name} of the Liberty view is not a pin of the DEF")
            for clock in sorted(clocks):
                lib_pin = lib_pins.get(clock, {"clock": False, "arcs": {}})
                if not lib_pin["clock"]:
                    fail(f"{corner}: {clock} is no clock pin in the Liberty view")
                if timing[clock][2] != 1.0:
                    fail(f"{corner}: the clock {clock} does not reach the block's pin in the timer")
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if kind not in lib_pin["arcs"]:
                        fail(f"{corner}: {clock} has no {kind}, the insertion delay")
                if lib_pin["arcs"].get("max_clock_tree_path"):
                    arc = lib_pin["arcs"]["max_clock_tree_path"][0]
                    print(f"{corner}: {clock} insertion {first_value(arc, 'cell_rise'):.3f} ns (latest, rising)")
            timed = sum(1 for row in timing.values() if row[0] != "clock" and row[2] is not None)
            print(f"{corner}: {len(lib_pins)} pins, {len(clocks)} clocks, {timed} ports timed through the view")

        # Arcs against flat timing
        for corner, path in sorted(flats.items()):
            flat = read_timing(path)
            view = read_timing(views[corner])
            worst = {"input": (0.0, ""), "output": (0.0, "")}
            for port, row in sorted(flat.items()):
                if row[0] == "clock":
                    continue
                other = view.get(port)
                if other is None:
                    fail(f"{corner}: {port} is not timed through the view")
                    continue
                if row[0] == "input":
                    names, tolerance = ("setup", "hold"), INPUT_TOLERANCE_NS
                else:
                    names, tolerance = ("clock-to-output late", "clock-to-output early"), OUTPUT_TOLERANCE_NS
                for name, a, b in zip(names, row[2:], other[2:]):
                    if (a is None) != (b is None):
                        fail(f"{corner} {name} of {port}: flat {a}, view {b}")
                    elif a is not None:
                        difference = b - a
                        if abs(difference) > abs(worst[row[0]][0]):
                            worst[row[0]] = (difference, f"{name} of {port}")
                        if abs(difference) > tolerance:
                            fail(f"{corner} {name} of {port}: view {b:.4f} ns, flat {a:.4f} ns, "
                                 f"{1000 * difference:+.1f} ps, more than {1000 * tolerance:.0f}")
            for kind, tolerance in (("input", INPUT_TOLERANCE_NS), ("output", OUTPUT_TOLERANCE_NS)):
                difference, where = worst[kind]
                print(f"{corner}: {kind} arcs against flat timing, largest difference {1000 * difference:+.1f} ps "
                      f"({where or 'none'}), tolerance {1000 * tolerance:.0f} ps")
    except (CannotRun, OSError, ValueError) as error:
        print(f"HANDOFF FAIL: cannot check: {error}")
        return 1

    if problems:
        print(f"HANDOFF FAIL: {len(problems)} problems")
        return 1
    print("HANDOFF PASS: abstract, Liberty views and port arcs agree with the routed block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
