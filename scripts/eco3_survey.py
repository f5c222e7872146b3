#!/usr/bin/env python3
"""Release 1.2's layout around the run control, read for the plan of ECO 3."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Clock gates and SRAMs end a cone like registers do.
BOUNDARY_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_", "RM_IHPSG13_")
BUFFER_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELLS = re.compile(r"^sg13g2_inv_\d+$")
EXHAUSTIVE_LEAVES = 20
RANDOM_BITS = 4096


# Cell library
def read_liberty(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        functions = {}
        for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            pins[pin.group(1)] = re.search(r'direction : "?(\w+)', pin.group(2)).group(1)
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if function:
                functions[pin.group(1)] = function.group(1)
        sequential = bool(re.search(r"\n    (ff|latch) \(", body)) or match.group(1).startswith(BOUNDARY_CELLS)
        cells[match.group(1)] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def read_widths(paths):
    widths = {}
    for path in paths:
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", path.read_text(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                widths[match.group(1)] = float(size.group(1))
    return widths


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(expression.strip(), function, "eval")


# Netlists
def verilog_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path):
    text = path.read_text()
    body = text[text.find(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins + ",", re.S):
            if pin.group(2):
                connections[pin.group(1)] = verilog_name(pin.group(2))
        cells[verilog_name(name)] = (master, connections)
    return cells


class Netlist:
    def __init__(self, cells, library):
        self.cells = cells
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            directions = library[master]["pins"] if master in library else {}
            for pin, net in pins.items():
                if directions.get(pin, "input") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        master = self.cells[name][0]
        return master not in self.library or self.library[master]["sequential"]

    def registers(self, prefix):
        return sorted(name for name, (master, _) in self.cells.items()
                      if name.startswith(prefix) and master in self.library and self.library[master]["sequential"]
                      and "Q" in self.library[master]["pins"])

    # Combinational cone behind a net: gates in order from the leaves, and the leaves
    def cone(self, net):
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            source = self.driver.get(current)
            if source is None or self.sequential(source[0]):
                leaves.add(self.leaf(current))
                continue
            name = source[0]
            if expanded:
                order.append(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((current, True))
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.library[master]["pins"].get(pin) == "input":
                    stack.append((input_net, False))
        return order, leaves

    # A leaf is named by its register, so that two netlists agree on it
    def leaf(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        source = self.driver.get(net)
        return f"{source[0]}/{source[1]}" if source else net

    def evaluate(self, net, values):
        known = {}
        order, leaves = self.cone(net)
        for gate in order:
            master, pins = self.cells[gate]
            inputs = {pin: self.value(pins[pin], values, known)
                      for pin, direction in self.library[master]["pins"].items() if direction == "input" and pin in pins}
            for pin, function in self.library[master]["functions"].items():
                if pin in pins:
                    known[pins[pin]] = values.mask if function == "1" else eval(COMPILED[function], {}, inputs) & values.mask
        return self.value(net, values, known)

    # Gates on the longest way from a leaf
    def depth(self, net):
        levels = {}
        for gate in self.cone(net)[0]:
            master, pins = self.cells[gate]
            level = 1 + max((levels.get(pins[pin], 0) for pin, direction in self.library[master]["pins"].items()
                             if direction == "input" and pin in pins), default=0)
            for pin in self.library[master]["functions"]:
                if pin in pins:
                    levels[pins[pin]] = level
        return levels.get(net, 0)

    def value(self, net, values, known):
        if net in known:
            return known[net]
        leaf = self.leaf(net)
        if leaf == "1'b0":
            return 0
        if leaf == "1'b1":
            return values.mask
        return values[leaf]


COMPILED = {}


class Patterns(dict):
    """Values of the named leaves as bit vectors: every assignment where there are few, else random ones"""

    def __init__(self, leaves):
        super().__init__()
        leaves = sorted(leaf for leaf in leaves if not leaf.startswith("1'b"))
        self.exhaustive = len(leaves) <= EXHAUSTIVE_LEAVES
        self.width = 1 << len(leaves) if self.exhaustive else RANDOM_BITS
        self.mask = (1 << self.width) - 1
        for index, leaf in enumerate(leaves):
            if self.exhaustive:
                half = 1 << index
                pattern = ((1 << half) - 1) << half
                length = 2 * half
                while length < self.width:
                    pattern |= pattern << length
                    length *= 2
                self[leaf] = pattern & self.mask
            else:
                self[leaf] = random.getrandbits(self.width)


# Layout
def read_def(path):
    components = {}
    nets = {}
    ports = {}
    clock_shapes = []
    section = None
    current = None
    with path.open() as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                fields = line.split()
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                components[fields[1].replace("\\", "")] = {
                    "master": fields[2], "x": int(place.group(2)) / 1000, "y": int(place.group(3)) / 1000}
            elif section == "pins" and line.startswith("    - "):
                fields = line.split()
                ports[fields[1].replace("\\", "")] = fields[4].replace("\\", "")
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1].replace("\\", "")
                    current = {"pins": [], "use": None, "routing": False}
                    nets[name] = current
                if current is None:
                    continue
                if not current["routing"]:
                    head = line.split("+")[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        current["pins"].append((inst.replace("\\", ""), pin))
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    current["use"] = use.group(1)
                if "ROUTED" in line or line.lstrip().startswith("NEW"):
                    current["routing"] = True
                    if current["use"] == "CLOCK":
                        clock_shapes.append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets, ports, clock_shapes


# Metal1 and Metal2 of clock nets as boxes in um, which a new cell must not sit under
def clock_boxes(lines):
    boxes = []
    for line in lines:
        match = re.search(r"(Metal1|Metal2) \( (-?\d+) (-?\d+) \)(?: \( (\*|-?\d+) (\*|-?\d+) \))?\s*(\S+)?", line)
        if not match:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        if match.group(4) is not None:
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
        else:
            x1, y1 = x0, y0
        half = 300
        boxes.append(((min(x0, x1) - half) / 1000, (min(y0, y1) - half) / 1000,
                      (max(x0, x1) + half) / 1000, (max(y0, y1) + half) / 1000))
    return boxes


def centre(component, widths):
    return component["x"] + widths.get(component["master"], 0) / 2, component["y"] + 1.89


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", type=Path, required=True)
    parser.add_argument("--new-synth", type=Path, required=True)
    parser.add_argument("--layout-netlist", type=Path, required=True)
    parser.add_argument("--layout-def", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--module", default="u_run_control.")
    parser.add_argument("--window", type=float, default=60.0)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    random.seed(1)

    library = read_liberty(args.liberty)
    for cell in library.values():
        for function in cell["functions"].values():
            if function not in COMPILED and not function.startswith("I") and "int_" not in function:
                COMPILED[function] = python_function(function)
    widths = read_widths(args.lef)
    old = Netlist(read_netlist(args.old_synth), library)
    new = Netlist(read_netlist(args.new_synth), library)
    layout = Netlist(read_netlist(args.layout_netlist), library)
    components, nets, ports, clock_lines = read_def(args.layout_def)
    out = []

    def say(line=""):
        out.append(line)

    # Registers
    old_registers = old.registers(args.module)
    new_registers = new.registers(args.module)
    layout_registers = layout.registers(args.module)
    added_registers = [name for name in new_registers if name not in old_registers]
    say(f"synthesis: {len(old.cells)} cells in release 1.2's copy, {len(new.cells)} in release 1.3's")
    say(f"registers of {args.module.rstrip('.')}: {len(old_registers)} in release 1.2's synthesis, "
        f"{len(new_registers)} in release 1.3's, {len(layout_registers)} in the layout")
    all_old = set(old.registers(""))
    all_new = set(new.registers(""))
    say(f"registers of the block: {len(all_old)} and {len(all_new)}; only in release 1.3's: "
        f"{len(all_new - all_old)}, only in release 1.2's: {len(all_old - all_new)}")
    say()
    say("new registers (release 1.3's synthesis)")
    for name in added_registers:
        master, pins = new.cells[name]
        say(f"  {name:45s} {master:18s} RESET_B {pins.get('RESET_B')}")
    for name in layout_registers:
        say(f"  present {name:37s} {layout.cells[name][0]}")
    say()

    # Register inputs compared on their leaves, which are named by register
    data_pin = "D"

    def compare(name):
        new_net = new.cells[name][1][data_pin]
        if name not in layout.cells:
            return "new"
        layout_net_of_input = layout.cells[name][1][data_pin]
        patterns = Patterns(new.cone(new_net)[1] | layout.cone(layout_net_of_input)[1])
        same = new.evaluate(new_net, patterns) == layout.evaluate(layout_net_of_input, patterns)
        return ("same" if same else "changed") + ("" if patterns.exhaustive else " (random patterns)")

    say("register inputs of the run control, release 1.3's synthesis against the layout")
    changed = []
    for name in new_registers:
        state = compare(name)
        gates, leaves = new.cone(new.cells[name][1][data_pin])
        say(f"  {state:8s} {name:45s} {len(gates):4d} gates, {len(leaves)} leaves, "
            f"{new.depth(new.cells[name][1][data_pin])} deep")
        if not state.startswith("same"):
            changed.append(name)
    say()

    # Fan-out: registers that read the run control's registers
    readers = set()
    for register in new_registers:
        for load, _ in new.loads[new.cells[register][1]["Q"]]:
            frontier = [load]
            seen = set()
            while frontier:
                cell = frontier.pop()
                if cell in seen:
                    continue
                seen.add(cell)
                if new.sequential(cell):
                    readers.add(cell)
                    continue
                master, pins = new.cells[cell]
                for pin, net in pins.items():
                    if library[master]["pins"].get(pin) == "output":
                        frontier.extend(load for load, _ in new.loads[net])
    outside = sorted(reader for reader in readers if not reader.startswith(args.module))
    states = {reader: compare(reader) for reader in outside}
    say(f"registers outside the run control that read it: {len(outside)}, {dict(Counter(states.values()))}")
    for reader in outside:
        say(f"  {states[reader]:8s} {reader}")
    say()

    # Logic of the changed inputs
    new_gates = []
    for name in changed:
        for gate in new.cone(new.cells[name][1][data_pin])[0]:
            if gate not in new_gates:
                new_gates.append(gate)
    layout_gates = []
    targets = [name for name in changed if name in layout.cells]
    for name in targets:
        for gate in layout.cone(layout.cells[name][1][data_pin])[0]:
            if gate not in layout_gates:
                layout_gates.append(gate)

    # A new gate whose function some layout net already has is not built again.
    # Buffers straight ahead of a changed register input stay and take the new
    # logic, since they carry that input's hold repair.
    kept_buffers = []
    for name in targets:
        net = layout.cells[name][1][data_pin]
        while layout.driver.get(net) and BUFFER_CELLS.match(layout.cells[layout.driver[net][0]][0]):
            kept_buffers.append(layout.driver[net][0])
            net = layout.cells[layout.driver[net][0]][1]["A"]
    leaves = set()
    for gate in new_gates:
        leaves |= new.cone(next(net for pin, net in new.cells[gate][1].items()
                                if library[new.cells[gate][0]]["pins"].get(pin) == "output"))[1]
    for gate in layout_gates:
        leaves |= layout.cone(next(net for pin, net in layout.cells[gate][1].items()
                                   if library[layout.cells[gate][0]]["pins"].get(pin) == "output"))[1]
    leaves |= {layout.leaf(layout.cells[register][1]["Q"]) for register in layout_registers}
    patterns = Patterns(leaves)
    say(f"gate functions compared on {len(patterns)} leaves, {'every assignment' if patterns.exhaustive else 'random patterns'}")
    layout_functions = {}
    for gate in layout_gates:
        if gate in kept_buffers:
            continue
        master, pins = layout.cells[gate]
        for pin in library[master]["functions"]:
            if pin in pins:
                layout_functions.setdefault(layout.evaluate(pins[pin], patterns), (gate, pins[pin]))
    for register in layout_registers:
        net = layout.cells[register][1]["Q"]
        layout_functions.setdefault(layout.evaluate(net, patterns), (register, net))

    say("gates of the changed register inputs in release 1.3's synthesis")
    kept_layout = set()
    added = Counter()
    added_gates = []
    layout_net = {}
    for gate in new_gates:
        master, pins = new.cells[gate]
        output = next(pins[pin] for pin in library[master]["functions"] if pin in pins)
        match = layout_functions.get(new.evaluate(output, patterns))
        if match:
            kept_layout.add(match[0])
            layout_net[output] = match[1]
        else:
            added[master] += 1
            added_gates.append(gate)
        inputs = " ".join(f"{pin}={new.leaf(net) if new.driver.get(net, (None,))[0] not in new_gates else net}"
                          for pin, net in pins.items() if library[master]["pins"].get(pin) == "input")
        say(f"  {gate:10s} {master:18s} -> {output:10s} {'in the layout as ' + match[0] if match else 'new'}   {inputs}")
    say()

    # Layout gates that only the changed inputs read become dead
    dead = set()
    for gate in reversed(layout_gates):
        master, pins = layout.cells[gate]
        readers_of_gate = [load for pin, net in pins.items() if library[master]["pins"].get(pin) == "output"
                           for load in layout.loads[net]]
        if gate in kept_layout or gate in kept_buffers:
            continue
        if all(load[0] in dead or load[0] in kept_buffers or (load[0] in targets and load[1] == data_pin)
               for load in readers_of_gate):
            dead.add(gate)
    say("gates of the changed register inputs in the layout")
    removed = Counter()
    for gate in layout_gates:
        master, pins = layout.cells[gate]
        where = components.get(gate, {})
        if gate in dead:
            state = "removed"
            removed[master] += 1
        elif gate in kept_buffers:
            state = "kept, fed by the new logic"
        elif gate in kept_layout:
            state = "kept, read by the new logic"
        else:
            state = "kept, read elsewhere"
        inputs = " ".join(f"{pin}={layout.leaf(net)}" for pin, net in pins.items()
                          if library[master]["pins"].get(pin) == "input")
        say(f"  {gate:14s} {master:18s} at ({where.get('x', 0):.2f}, {where.get('y', 0):.2f}) {state}   {inputs}")
    say()
    say(f"gates added: {sum(added.values())} {dict(sorted(added.items()))}")
    say(f"cells removed: {sum(removed.values())} {dict(sorted(removed.items()))}")
    say()

    # Present flops in the layout
    places = {name: centre(components[name], widths) for name in layout_registers}
    xs = [point[0] for point in places.values()]
    ys = [point[1] for point in places.values()]
    core = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    say(f"present flops (cell centres, um); median ({core[0]:.2f}, {core[1]:.2f}), "
        f"box x {min(xs):.2f} to {max(xs):.2f}, y {min(ys):.2f} to {max(ys):.2f}")

    def net_of(inst, pin):
        return layout.cells[inst][1].get(pin)

    def fanout(net):
        return len(nets[net]["pins"]) - 1 + sum(1 for port, port_net in ports.items() if port_net == net)

    def output_net(inst):
        master, pins = layout.cells[inst]
        return next(net for pin, net in pins.items() if library[master]["pins"].get(pin) == "output")

    def driver_of(net):
        source = layout.driver.get(net)
        return source[0] if source else None

    for name in layout_registers:
        component = components[name]
        say(f"  {name:45s} {component['master']:16s} ({places[name][0]:8.2f}, {places[name][1]:7.2f}) "
            f"CLK {net_of(name, 'CLK')}, RESET_B {net_of(name, 'RESET_B')}, SCE {net_of(name, 'SCE')}")
    say()

    # Clock leaves and their parents
    say("clock leaves of the present flops, and their parents")
    parents = {}
    for name in layout_registers:
        leaf_net = net_of(name, "CLK")
        leaf = driver_of(leaf_net)
        parent_net = layout.cells[leaf][1]["A"]
        parent = driver_of(parent_net)
        parents[parent] = parent_net
        run_control_sinks = sum(1 for inst, pin in nets[leaf_net]["pins"] if inst.startswith(args.module) and pin == "CLK")
        say(f"  {name:45s} leaf {leaf} ({components[leaf]['master']}, fanout {fanout(leaf_net)}, "
            f"{run_control_sinks} of the run control) <- {parent} ({components[parent]['master']}, fanout {fanout(parent_net)})")
    for parent, parent_net in sorted(parents.items()):
        where = centre(components[parent], widths)
        leaves = [inst for inst, pin in nets[parent_net]["pins"] if inst != parent]
        say(f"  parent {parent} {components[parent]['master']} at ({where[0]:.2f}, {where[1]:.2f}), "
            f"{distance(where, core):.1f} um from the median, fanout {fanout(parent_net)}: {' '.join(leaves)}")
        grand_net = layout.cells[parent][1]["A"]
        grand = driver_of(grand_net)
        say(f"    <- {grand} ({components[grand]['master']}, fanout {fanout(grand_net)})")
    say()
    say(f"clock buffers within {args.window:.0f} um of the median that drive other clock buffers, and their fanout")
    for name, component in sorted(components.items()):
        if not name.startswith("clkbuf_") or distance(centre(component, widths), core) > args.window:
            continue
        output = output_net(name)
        sinks = [inst for inst, pin in nets[output]["pins"] if inst != name]
        if any(sink.startswith("clkbuf_") for sink in sinks):
            say(f"  {name} {component['master']} at ({centre(component, widths)[0]:.2f}, {centre(component, widths)[1]:.2f}), "
                f"fanout {fanout(output)}")
    say()

    # Scan chains, traced backwards from each scan data pin
    def scan_source(net):
        while True:
            source = layout.driver.get(net)
            if source is None:
                return next((port for port, port_net in ports.items() if port_net == net), net)
            master = layout.cells[source[0]][0]
            if not (BUFFER_CELLS.match(master) or INVERTER_CELLS.match(master)):
                return source[0]
            net = layout.cells[source[0]][1]["A"]

    previous = {}
    for name, (master, pins) in layout.cells.items():
        if master.startswith("sg13g2_sdf"):
            previous[name] = scan_source(pins["SCD"])
        elif master.startswith("sg13g2_dllrq"):
            previous[name] = scan_source(pins["D"])
    following = {source: name for name, source in previous.items()}
    chains = {}
    for port in sorted(ports):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        order = []
        cell = following.get(port)
        while cell:
            order.append(cell)
            cell = following.get(cell)
        chains[int(match.group(1))] = order
    lengths = {chain: sum(1 for cell in order if layout.cells[cell][0].startswith("sg13g2_sdf"))
               for chain, order in chains.items()}
    say(f"scan chains, flops: {[lengths[chain] for chain in sorted(lengths)]}")
    for name in layout_registers:
        for chain, order in chains.items():
            if name in order:
                place = order.index(name)
                say(f"  {name:45s} chain {chain}, place {place + 1} of {len(order)}, after {order[place - 1] if place else 'scan_in'}")
    say()

    # Nets of the layout that the new logic and flops read
    say(f"layout nets that the new gates read (fanout limit {args.max_fanout}, reach {args.reach:.0f} um from the median)")
    gained = defaultdict(int)
    for gate in added_gates:
        master, pins = new.cells[gate]
        for pin, net in pins.items():
            if library[master]["pins"].get(pin) != "input":
                continue
            if net in layout_net:
                gained[layout_net[net]] += 1
            elif new.driver.get(net, (None,))[0] not in new_gates:
                register = new.leaf(net).split("/")[0]
                if register in layout.cells:
                    gained[layout.cells[register][1]["Q"]] += 1
    for net, count in sorted(gained.items()):
        points = [centre(components[inst], widths) for inst, pin in nets[net]["pins"] if inst in components]
        nearest = min(distance(point, core) for point in points)
        total = fanout(net) + count
        verdict = "buffer (reach)" if nearest > args.reach else ("buffer (fanout)" if total > args.max_fanout else "as it is")
        say(f"  {net:40s} driver {driver_of(net)}, fanout {fanout(net)} + {count} = {total}, "
            f"nearest pin {nearest:.1f} um: {verdict}")
    say()

    # Reset and scan-enable nets of the present flops, each traced to its source
    def source_of(net):
        path = []
        while layout.driver.get(net) and (BUFFER_CELLS.match(layout.cells[layout.driver[net][0]][0])
                                           or INVERTER_CELLS.match(layout.cells[layout.driver[net][0]][0])):
            path.append(layout.driver[net][0])
            net = layout.cells[layout.driver[net][0]][1]["A"]
        source = layout.driver.get(net)
        return (source[0] if source else next((port for port, port_net in ports.items() if port_net == net), net)), path

    for pin in ("RESET_B", "SCE"):
        say(f"{pin} nets of the present flops; each of the {len(added_registers)} new flops needs one more load")
        for net in sorted({net_of(name, pin) for name in layout_registers}):
            driver = driver_of(net)
            where = centre(components[driver], widths) if driver in components else (0, 0)
            root, path = source_of(net)
            users = [name.removeprefix(args.module) for name in layout_registers if net_of(name, pin) == net]
            say(f"  {net:12s} driver {driver} ({components.get(driver, {}).get('master')}) at ({where[0]:.2f}, {where[1]:.2f}), "
                f"{distance(where, core):.1f} um from the median, fanout {fanout(net)}, room {args.max_fanout - fanout(net)}; "
                f"source {root} through {len(path)} buffers; run control: {' '.join(users)}")
        if pin == "RESET_B":
            synthesized = sorted({new.cells[name][1][pin] for name in new_registers})
            sources = [f"{net} from {new.driver[net][0]} ({new.cells[new.driver[net][0]][0]})" for net in synthesized]
            say(f"  in release 1.3's synthesis every register of the run control has its reset on {', '.join(sources)}")
    say()

    # The arm register and its nets to the lanes
    say("arm and its loads")
    arm = next(name for name in layout_registers if ".arm" in name)

    def spread(net, depth=0):
        for inst, pin in nets[net]["pins"]:
            if inst == driver_of(net) or inst not in components:
                continue
            where = centre(components[inst], widths)
            say(f"  {'  ' * depth}{net} -> {inst}/{pin} {components[inst]['master']} at ({where[0]:.2f}, {where[1]:.2f}), "
                f"{distance(where, places[arm]):.1f} um from arm")
            if BUFFER_CELLS.match(components[inst]["master"]) and depth < 3:
                spread(output_net(inst), depth + 1)
    spread(net_of(arm, "Q"))
    say(f"  arm D {net_of(arm, 'D')} from {driver_of(net_of(arm, 'D'))}")
    for reader in outside:
        where = centre(components[reader], widths)
        say(f"  reader {reader} at ({where[0]:.2f}, {where[1]:.2f}), {distance(where, places[arm]):.1f} um from arm")
    say()

    # Filler sites around the run control
    boxes = [box for box in clock_boxes(clock_lines)
             if abs((box[0] + box[2]) / 2 - core[0]) < args.window + 20 and abs((box[1] + box[3]) / 2 - core[1]) < args.window + 20]
    rows = defaultdict(list)
    for name, component in components.items():
        if component["master"].startswith("sg13g2_fill_"):
            x0 = component["x"]
            x1 = x0 + widths[component["master"]]
            if abs((x0 + x1) / 2 - core[0]) <= args.window and abs(component["y"] + 1.89 - core[1]) <= args.window:
                rows[component["y"]].append((x0, x1))
    runs = []
    for y, pieces in rows.items():
        pieces.sort()
        start, end = pieces[0]
        for x0, x1 in pieces[1:]:
            if abs(x0 - end) < 1e-6:
                end = x1
            else:
                runs.append((y, start, end))
                start, end = x0, x1
        runs.append((y, start, end))

    def under_clock(y, x0, x1):
        return any(box[0] < x1 and box[2] > x0 and box[1] < y + 3.78 and box[3] > y for box in boxes)

    reference = layout_registers[0]
    flop_width = widths[components[reference]["master"]]
    sites = sum(round((end - start) / 0.48) for _, start, end in runs)
    wide = [run for run in runs if run[2] - run[1] >= flop_width - 1e-6]
    clear = [run for run in wide if not under_clock(*run)]
    say(f"filler sites within {args.window:.0f} um of the median (x and y): {sites} sites ({sites * 0.48:.1f} um of row) "
        f"in {len(runs)} runs; {len(wide)} runs at least {flop_width:.2f} um wide ({components[reference]['master']}), "
        f"{len(clear)} of them without clock Metal1 or Metal2 over them")
    for y, start, end in sorted(clear, key=lambda run: distance(((run[1] + run[2]) / 2, run[0] + 1.89), core))[:20]:
        say(f"  row y {y:.2f}, x {start:.2f} to {end:.2f} ({round((end - start) / 0.48)} sites), "
            f"{distance(((start + end) / 2, y + 1.89), core):.1f} um from the median")
    say()

    # Plan: the new flops in the most compact group of free places, their leaf
    # on the nearest parent with room, and their reset and scan enable through
    # one buffer each on a net of the run control with room for it
    slots = []
    for y, start, end in clear:
        for place in range(int((end - start + 1e-6) // flop_width)):
            slots.append((start + (place + 0.5) * flop_width, y + 1.89))
    best = None
    for seed in slots:
        group = sorted(slots, key=lambda slot: (distance(slot, seed), slot))[:len(added_registers)]
        span = max(p[0] for p in group) - min(p[0] for p in group) + max(p[1] for p in group) - min(p[1] for p in group)
        middle = (sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
        if best is None or (span, distance(middle, core)) < best[0]:
            best = ((span, distance(middle, core)), group, middle)
    _, group, middle = best
    say(f"plan: places of the {len(group)} new flops (centres), spread {best[0][0]:.1f} um (x plus y), "
        f"middle ({middle[0]:.2f}, {middle[1]:.2f}), {distance(middle, core):.1f} um from the median")
    for slot in sorted(group):
        say(f"  ({slot[0]:.2f}, {slot[1]:.2f})")

    roomy = [(distance(centre(components[parent], widths), middle), parent) for parent, net in parents.items()
             if fanout(net) < args.max_fanout]
    parent = min(roomy)[1]
    leaf_cells = Counter(components[driver_of(net_of(name, "CLK"))]["master"] for name in layout_registers)
    leaf_master = leaf_cells.most_common(1)[0][0]
    say(f"plan: new leaf {leaf_master} (the run control's leaves: {dict(leaf_cells)}) on {parent} "
        f"({components[parent]['master']}, fanout {fanout(parents[parent])} + 1), "
        f"{min(roomy)[0]:.1f} um from the flops' middle")

    chosen = {}
    for pin in ("RESET_B", "SCE"):
        candidates = [(distance(centre(components[driver_of(net)], widths), middle), net)
                      for net in {net_of(name, pin) for name in layout_registers} if fanout(net) < args.max_fanout]
        chosen[pin] = min(candidates)[1]
        say(f"plan: {pin} of the new flops through one buffer on {chosen[pin]} (fanout {fanout(chosen[pin])} + 1)")

    chain = next(chain for chain, order in chains.items() if reference in order)
    order = chains[chain]
    members = [name for name in layout_registers if name in order]
    after = min(members, key=lambda name: (distance(places[name], middle), name))
    successor = following.get(after)
    say(f"plan: chain {chain} takes the new flops after {after}, ahead of {successor}; "
        f"{lengths[chain]} + {len(added_registers)} = {lengths[chain] + len(added_registers)} flops, "
        f"the others {sorted(set(length for index, length in lengths.items() if index != chain))}")
    shortest = min(length for index, length in lengths.items() if index != chain)
    say(f"  balance: {lengths[chain] + len(added_registers)} against {shortest}, "
        f"{100 * (lengths[chain] + len(added_registers) - shortest) / shortest:.2f}% apart")

    say(f"plan: layout nets that take new loads, nearest pin to the flops' middle (reach {args.reach:.0f} um)")
    taken = dict(gained)
    for net in (parents[parent], chosen["RESET_B"], chosen["SCE"]):
        taken[net] = taken.get(net, 0) + 1
    for net, count in sorted(taken.items()):
        nearest = min(distance(centre(components[inst], widths), middle) for inst, pin in nets[net]["pins"] if inst in components)
        say(f"  {net:40s} fanout {fanout(net)} + {count} = {fanout(net) + count}, nearest pin {nearest:.1f} um")

    new_loads = Counter()
    for gate in added_gates:
        master, pins = new.cells[gate]
        for pin, net in pins.items():
            if library[master]["pins"].get(pin) == "input":
                new_loads[net] += 1
    for name in added_registers:
        new_loads[new.cells[name][1]["Q"]] += 0
    busiest = new_loads.most_common(3)
    say(f"plan: new nets with the most loads in release 1.3's synthesis: "
        f"{', '.join(f'{net} {count}' for net, count in busiest)} (a new flop's Q adds one scan load)")

    changed_nets = set(gained) | {parents[parent], chosen["RESET_B"], chosen["SCE"], net_of(after, "Q")}
    for gate in dead:
        master, pins = layout.cells[gate]
        for pin, net in pins.items():
            if library[master]["pins"].get(pin) == "input" and driver_of(net) not in dead:
                changed_nets.add(net)
    buffers = 2
    new_nets = len(added_gates) + len(added_registers) + 1 + buffers
    cells_added = len(added_gates) + len(added_registers) + 1 + buffers
    say(f"plan: cells added {cells_added} ({len(added_gates)} gates, {len(added_registers)} flops, one leaf, "
        f"{buffers} buffers), removed {len(dead)}, moved 0")
    say(f"plan: nets routed again {len(changed_nets) + new_nets}: {new_nets} new, {len(changed_nets)} of the layout "
        f"({' '.join(sorted(changed_nets))}), {len(dead)} removed with their drivers")
    area = sum(widths[new.cells[gate][0]] for gate in added_gates) + len(added_registers) * flop_width \
        + widths[leaf_master] + buffers * widths["sg13g2_buf_2"]
    say(f"plan: row length of the new cells {area:.2f} um ({round(area / 0.48)} sites), "
        f"{sum(widths[layout.cells[gate][0]] for gate in dead):.2f} um freed by the removed ones")
    say()
    say("widths (um): " + ", ".join(f"{master} {widths[master]:.2f}" for master in
                                     sorted(set(list(added) + [components[reference]["master"], leaf_master, "sg13g2_buf_2"]))
                                     if master in widths))

    args.out.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    sys.exit(main())
