#!/usr/bin/env python3
# Functional patch of a routed layout from two synthesized netlists

import argparse
import collections
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# Cells whose outputs end a cone: registers, latches, clock gates, macros, pads
LEAF_PATTERN = re.compile(r"^(sg13g2_(s?dfrbp|dlhrq|dllrq|slgcp|lgcp|IOPad)|RM_IHPSG13|bondpad)")
BUFFER_PATTERN = re.compile(r"^sg13g2_buf_[0-9]+$")

# Instances taken as free leaves, such as the ties of a revision cell, whose
# value a metal change may set
FREE_PATTERNS = []


def is_leaf(netlist, name):
    return bool(LEAF_PATTERN.match(netlist.cells[name][0])) or any(
        fnmatch.fnmatchcase(name, pattern) for pattern in FREE_PATTERNS)


def read_directions(liberty_files):
    """Pin directions of every cell in the Liberty files."""
    directions = collections.defaultdict(dict)
    cell = None
    pin = None
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def read_functions(liberty_files):
    """Boolean function of each single-output combinational cell, as Python."""
    functions = {}
    cell = None
    pin = None
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "0", text)
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in "(),;{}.":
            yield char
            position += 1
        else:
            end = position
            while end < length and not text[end].isspace() and text[end] not in "(),;{}":
                end += 1
            yield text[position:end]
            position = end


class Netlist:
    """A flat gate netlist: cells with their pin nets, and the ports."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        stream = list(tokens(open(path).read()))
        index = 0
        while index < len(stream):
            word = stream[index]
            if word in ("module", "wire", "input", "output", "inout"):
                end = stream.index(";", index)
                if word in ("input", "output"):
                    self.read_ports(word, stream[index + 1:end])
                index = end + 1
            elif word == "endmodule":
                index += 1
            elif index + 2 < len(stream) and stream[index + 2] == "(":
                cell_type, name = word, stream[index + 1]
                end = stream.index(";", index)
                self.cells[name] = (cell_type, self.read_pins(stream[index + 3:end - 1]))
                index = end + 1
            else:
                raise SystemExit(f"eco: unparsed netlist text near '{' '.join(stream[index:index + 8])}' in {path}")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = self.direction(cell_type, pin)
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))

    def read_ports(self, kind, words):
        names = [word for word in words if word not in (",",) and not word.startswith("[")]
        width = None
        for word in words:
            if word.startswith("["):
                high, low = word[1:-1].split(":")
                width = (int(high), int(low))
        for name in names:
            if width:
                high, low = width
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def read_pins(self, words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"eco: unparsed pin list near '{' '.join(words[index:index + 6])}'")
            pin = words[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                word = words[index]
                index += 1
                if word == "(":
                    depth += 1
                    if depth == 1:
                        continue
                if word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
            nets = [word for word in expression if word not in ("{", "}", ",")]
            # Concatenations list the most significant bit first
            pins[pin] = list(reversed(nets)) if nets else [None]
        return pins

    def direction(self, cell_type, pin):
        pins = self.directions.get(cell_type)
        if pins is None:
            raise SystemExit(f"eco: no Liberty view of {cell_type}")
        if pin not in pins:
            raise SystemExit(f"eco: no pin {pin} on {cell_type}")
        return pins[pin]

    def input_pins(self, name):
        cell_type, pins = self.cells[name]
        return [pin for pin in pins if self.direction(cell_type, pin) != "output"]


PATTERNS = 256
MASK = (1 << PATTERNS) - 1

# Leaf outputs held constant in functional mode, as (cell, pin, bit): value
HELD = {}


class Simulation:
    """Random simulation of each net, with the same values on leaves of one name."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def random(key):
        if key[1:] in HELD:
            return MASK if HELD[key[1:]] else 0
        seed = hashlib.sha256(repr(key).encode()).digest()
        value = int.from_bytes(seed, "big")
        return value & MASK

    def of(self, net):
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.random(("port", current))
                stack.pop()
                continue
            name, pin, bit = driver
            cell_type, pins = self.netlist.cells[name]
            function = self.functions.get(cell_type, {}).get(pin)
            if is_leaf(self.netlist, name) or function is None:
                self.memo[current] = self.random(("leaf", name, pin, bit))
                stack.pop()
                continue
            inputs = {input_pin: pins[input_pin][0] for input_pin in self.netlist.input_pins(name)}
            waiting = [input_net for input_net in inputs.values() if input_net is not None and input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {input_pin: self.memo.get(input_net, 0) for input_pin, input_net in inputs.items()}
            scope["MASK"] = MASK
            self.memo[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.memo[net]


def prove_equal(base, patched, pairs, work, liberty):
    """Keys of the net pairs that have the same function, by SAT sweeping."""
    os.makedirs(work, exist_ok=True)
    names = {}

    def port(kind, key):
        if key not in names:
            names[key] = f"{kind}{len(names)}"
        return names[key]

    def cone_cells(netlist, nets):
        cells = set()
        stack = [net for net in nets if net is not None]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or is_leaf(netlist, driver[0]):
                continue
            cells.add(driver[0])
            for pin in netlist.input_pins(driver[0]):
                stack.append(netlist.cells[driver[0]][1][pin][0])
        return cells

    def leaf_name(netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return port("i", ("port", net))
        name, pin, bit = driver
        if (name, pin, bit) in HELD:
            return "1'b1" if HELD[(name, pin, bit)] else "1'b0"
        if is_leaf(netlist, name):
            return port("i", (name, pin, bit))
        return None

    modules = {}
    inputs = set()
    for module, netlist, prefix, side in (("gold", base, "g", 1), ("gate", patched, "p", 2)):
        ends = [(port("o", item[0]), item[side]) for item in pairs]
        cells = cone_cells(netlist, [net for _, net in ends])
        local = {}

        def wire(net):
            if net is None:
                return "1'bx"
            name = leaf_name(netlist, net)
            if name is not None:
                if not name.startswith("1'b"):
                    inputs.add(name)
                return name
            if net not in local:
                local[net] = f"{prefix}n{len(local)}"
            return local[net]

        lines = []
        for index, name in enumerate(sorted(cells)):
            cell_type, pins = netlist.cells[name]
            connections = ", ".join(f".{pin}({wire(nets[0])})" for pin, nets in pins.items())
            lines.append(f"  {cell_type} {prefix}c{index} ({connections});")
        for output, net in ends:
            lines.append(f"  assign {output} = {wire(net)};")
        modules[module] = (lines, [output for output, _ in ends], sorted(local.values()))

    with open(f"{work}/cones.v", "w") as handle:
        for module, (lines, outputs, wires) in modules.items():
            handle.write(f"module {module}({', '.join(sorted(inputs) + outputs)});\n")
            for name in sorted(inputs):
                handle.write(f"  input {name};\n")
            for name in outputs:
                handle.write(f"  output {name};\n")
            for name in wires:
                handle.write(f"  wire {name};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
    # Miter of every endpoint, swept by simulation and SAT: an output that the
    # sweep leaves constant 0 keeps its function
    outputs = modules["gold"][1]
    with open(f"{work}/miter.v", "w") as handle:
        ports = sorted(inputs)
        handle.write(f"module miter({', '.join(ports + ['d' + name for name in outputs])});\n")
        for name in ports:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output d{name};\n  wire g{name};\n  wire p{name};\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        handle.write(f"  gold gold_cone ({connections}, {', '.join(f'.{name}(g{name})' for name in outputs)});\n")
        handle.write(f"  gate gate_cone ({connections}, {', '.join(f'.{name}(p{name})' for name in outputs)});\n")
        for name in outputs:
            handle.write(f"  assign d{name} = g{name} ^ p{name};\n")
        handle.write("endmodule\n")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {work}/cones.v {work}/miter.v; "
              "hierarchy -top miter; flatten; techmap; opt -fast; setundef -zero; aigmap; opt_clean; "
              f"write_aiger -symbols {work}/miter.aig")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(f"{work}/miter.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"eco: the miter was not written, see {work}/miter.log")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {work}/miter.aig; strash; fraig -C 100000; "
                             f"print_stats; write_blif {work}/swept.blif"], capture_output=True, text=True)
    with open(f"{work}/sweep.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f"{work}/swept.blif"):
        raise SystemExit(f"eco: the sweep did not run, see {work}/sweep.log")

    # Outputs of the swept miter, by name
    blif = open(f"{work}/swept.blif").read().replace("\\\n", " ")
    po_names = re.search(r"^\.outputs (.*)$", blif, re.M).group(1).split()
    if sorted(po_names) != sorted("d" + name for name in outputs):
        raise SystemExit(f"eco: the swept outputs are not the {len(outputs)} endpoints, see {work}")
    constant = set()
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]* ?[01]\n)*)", blif, re.M):
        signals = match.group(1).split()
        cover = match.group(2).split()
        if len(signals) == 1 and all(line == "0" for line in cover):
            constant.add(signals[0])
    unproven = {name[1:] for name in po_names if name not in constant}
    return {item[0] for item in pairs if names[item[0]] not in unproven}


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_name(pins, pin, bit):
    """The layout's name of one bit of a pin."""
    return pin if len(pins[pin]) == 1 else f"{pin}[{bit}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="change list for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held in functional mode, as PORT=VALUE")
    parser.add_argument("--free", nargs="*", default=[], help="instances of the patched netlist taken as free leaves")
    parser.add_argument("--names", default="eco", help="prefix of the new cells and nets")
    args = parser.parse_args()
    FREE_PATTERNS.extend(args.free)

    directions = read_directions(args.liberty)
    functions = read_functions(args.liberty)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    print(f"eco: patched netlist {len(patched.cells)} cells, layout {len(layout.cells)}")

    # Hold the pads of the test inputs, as the functional mode does
    for item in args.hold:
        port_name, value = item.split("=")
        pads = [name for name, (cell_type, pins) in layout.cells.items()
                if cell_type.startswith("sg13g2_IOPad") and pins.get("pad", [None])[0] == port_name]
        if len(pads) != 1 or patched.cells.get(pads[0], (None, {}))[1].get("pad", [None])[0] != port_name:
            raise SystemExit(f"eco: no single pad of port {port_name} in both netlists")
        HELD[(pads[0], "p2c", 0)] = int(value)
    print(f"eco: {len(HELD)} test inputs held: {' '.join(args.hold)}")
    patched_simulation = Simulation(patched, functions)
    layout_simulation = Simulation(layout, functions)

    # Compare every input bit of every leaf cell of the patched netlist with
    # the same pin of the layout: by simulation first, then by SAT
    new_leaves = []
    changed = []
    to_prove = []
    for name, (cell_type, pins) in sorted(patched.cells.items()):
        if not is_leaf(patched, name):
            continue
        if name not in layout.cells:
            new_leaves.append(name)
            changed.extend((name, pin, bit) for pin in patched.input_pins(name) for bit in range(len(pins[pin])))
            continue
        layout_pins = layout.cells[name][1]
        for pin in patched.input_pins(name):
            for bit, net in enumerate(pins[pin]):
                layout_nets = layout_pins.get(pin, [])
                layout_net = layout_nets[bit] if bit < len(layout_nets) else None
                if patched_simulation.of(net) != layout_simulation.of(layout_net):
                    changed.append((name, pin, bit))
                else:
                    to_prove.append(((name, pin, bit), layout_net, net))
    print(f"eco: {len(new_leaves)} new leaf cells, {len(changed)} leaf input bits differ in simulation, "
          f"{len(to_prove)} to prove")
    proven = prove_equal(layout, patched, to_prove, os.path.join(args.work, "endpoints"), args.liberty[0])
    changed += sorted(item[0] for item in to_prove if item[0] not in proven)
    print(f"eco: {len(proven)} proved to keep their function, {len(changed)} leaf input bits to rewire")

    # Find, for each net of the new cones, a layout net with the same
    # function: candidates by simulation, each proved by SAT before reuse
    by_value = collections.defaultdict(list)
    for net in layout.drivers:
        by_value[layout_simulation.of(net)].append(net)
    equivalent = {}
    cone_nets = set()
    tried = set()
    stack = [patched.cells[name][1][pin][bit] for name, pin, bit in changed]
    for round_index in range(8):
        while stack:
            net = stack.pop()
            if net is None or net in cone_nets:
                continue
            cone_nets.add(net)
            if by_value.get(patched_simulation.of(net)) and net not in tried:
                continue
            driver = patched.drivers.get(net)
            if driver is None or is_leaf(patched, driver[0]):
                continue
            for pin in patched.input_pins(driver[0]):
                stack.append(patched.cells[driver[0]][1][pin][0])
        candidates = []
        for net in sorted(cone_nets - tried):
            for layout_net in by_value.get(patched_simulation.of(net), [])[:4]:
                candidates.append(((net, layout_net), layout_net, net))
        if not candidates:
            break
        tried |= {item[0][0] for item in candidates}
        work = os.path.join(args.work, f"reuse{round_index}")
        for net, layout_net in sorted(prove_equal(layout, patched, candidates, work, args.liberty[0])):
            equivalent.setdefault(net, layout_net)

        # Look below the nets whose candidates all failed
        for net in sorted({item[0][0] for item in candidates} - set(equivalent)):
            cone_nets.discard(net)
            stack.append(net)
        print(f"eco: reuse round {round_index + 1}: {len(candidates)} candidates by simulation, "
              f"{len(equivalent)} nets proved equal to a layout net so far")

    # Build each new cone, reusing the layout's nets where the function exists
    commands = []
    new_cells = {}
    net_names = {}
    counter = [0]

    def source_of(net):
        """The layout net that carries the patched net's function."""
        if net in equivalent:
            name, pin, bit = layout.drivers[equivalent[net]]
            return ("existing", name, pin_name(layout.cells[name][1], pin, bit))
        driver = patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco: patched net {net} has no driver and no match in the layout")
        name, pin, bit = driver
        cell_type, pins = patched.cells[name]
        if is_leaf(patched, name):
            if name in layout.cells:
                return ("existing", name, pin_name(pins, pin, bit))
            return ("new", name, pin_name(pins, pin, bit))
        if name not in new_cells:
            counter[0] += 1
            new_name = f"{args.names}_cell_{counter[0]}"
            new_cells[name] = new_name
            commands.append(f"eco_cell {new_name} {cell_type} ;# {name}")
            for input_pin in patched.input_pins(name):
                connect(new_name, input_pin, source_of(pins[input_pin][0]))
        return ("new", name, pin)

    def net_for(source):
        kind, name, pin = source
        key = (name, pin)
        if key not in net_names:
            counter[0] += 1
            net_names[key] = f"{args.names}_net_{counter[0]}"
            cell = new_cells.get(name, odb_name(name))
            commands.append(f"eco_net {net_names[key]} {{{cell}}} {pin}")
        return net_names[key]

    reused = set()

    def connect(cell, pin, source):
        kind, name, driver_pin = source
        if kind == "existing":
            reused.add(name)
            commands.append(f"eco_load {{{cell}}} {pin} {{{odb_name(name)}}} {driver_pin}")
        else:
            commands.append(f"eco_connect {{{cell}}} {pin} {net_for(source)}")

    for name in new_leaves:
        cell_type = patched.cells[name][0]
        if LEAF_PATTERN.match(cell_type):
            commands.append(f"eco_register {{{odb_name(name)}}} {cell_type}")
        else:
            commands.append(f"eco_cell {{{odb_name(name)}}} {cell_type}")
    for name, pin, bit in changed:
        pins = patched.cells[name][1]
        net = pins[pin][bit]
        cell = odb_name(name)
        pin_bit = pin_name(pins, pin, bit)
        if name in layout.cells:
            commands.append(f"eco_disconnect {{{cell}}} {pin_bit}")
        if pin == "CLK":
            kind, driver, driver_pin = source_of(net)
            if kind != "existing":
                raise SystemExit(f"eco: clock of {name} is not an existing net")
            commands.append(f"eco_clock {{{cell}}} {pin_bit} {{{odb_name(driver)}}} {driver_pin}")
        else:
            connect(cell, pin_bit, source_of(net))

    # Sweep the layout's cells that the rewired inputs leave without a load
    removed = []
    rewired = [(name, pin, bit) for name, pin, bit in changed if name in layout.cells]
    released = {}
    for name, pin, bit in rewired:
        nets = layout.cells[name][1].get(pin, [])
        if bit < len(nets) and nets[bit] is not None:
            released.setdefault(nets[bit], set()).add((name, pin, bit))
    remaining = {net: [load for load in layout.loads[net] if load not in loads]
                 for net, loads in sorted(released.items())}
    queue = [net for net in remaining if not remaining[net]]
    dead = set()
    while queue:
        net = queue.pop()
        driver = layout.drivers.get(net)
        if driver is None or net in layout.outputs:
            continue
        name = driver[0]
        cell_type, pins = layout.cells[name]
        if is_leaf(layout, name) or name in dead or name in reused:
            continue
        outputs = [pin_net for pin, nets in pins.items() if layout.direction(cell_type, pin) == "output" for pin_net in nets]
        if any(layout.loads.get(output) for output in outputs if output != net):
            continue
        dead.add(name)
        removed.append(name)
        for input_pin in layout.input_pins(name):
            input_net = pins[input_pin][0]
            if input_net is None:
                continue
            loads = remaining.setdefault(input_net, list(layout.loads[input_net]))
            remaining[input_net] = [load for load in loads if load[0] != name]
            if not remaining[input_net]:
                queue.append(input_net)
    for name in removed:
        commands.append(f"eco_remove {{{odb_name(name)}}}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from the patched and layout netlists\n")
        handle.write("\n".join(commands) + "\n")

    # Summary by scope of the patched netlist
    by_type = collections.Counter(patched.cells[name][0] for name in new_cells)
    with open(args.report, "w") as handle:
        handle.write(f"new leaf cells {len(new_leaves)}\n")
        for name in new_leaves:
            handle.write(f"  {patched.cells[name][0]} {name}\n")
        handle.write(f"leaf input bits with a new cone {len(changed)}\n")
        for name, pin, bit in changed:
            handle.write(f"  {name}/{pin_name(patched.cells[name][1], pin, bit)}\n")
        handle.write(f"new logic cells {len(new_cells)}\n")
        for cell_type, count in by_type.most_common():
            handle.write(f"  {cell_type} {count}\n")
        handle.write(f"layout cells left without a load and removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  {layout.cells[name][0]} {name}\n")
    registers = sum(1 for name in new_leaves if LEAF_PATTERN.match(patched.cells[name][0]))
    print(f"eco: {registers} registers and {len(new_leaves) - registers} free leaf cells added, "
          f"{len(new_cells)} logic cells added, "
          f"{len(removed)} layout cells removed, {len(changed)} leaf inputs rewired")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
