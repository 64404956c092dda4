#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py : netlist difference and cone copy for ECO 1
# ============================================================================

import argparse
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        direction = function = None
        with open_text(path) as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                        direction = function = None
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) \
                            or "clock_gating_integrated_cell" in stripped:
                        cell.sequential = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            direction = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match and depth == pin_depth + 1:
                            function = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# ----------------------------------------------------------------------------
# Gate-level Verilog of one flat module
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            if master not in cells:
                sys.exit(f"patch_netlist: no Liberty cell {master}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = net.strip().lstrip("\\")
            self.instances[name.lstrip("\\")] = (master, connections)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin in cells[master].outputs:
                if pin in connections:
                    self.driver[connections[pin]] = (name, pin)
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            for pin in cells[master].inputs:
                if pin in connections:
                    self.loads.setdefault(connections[pin], []).append((name, pin))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if master.startswith(("DFF", "SDF")):
                self.registers[register_key(name)] = name


def register_key(name):
    # The suffix names the flop type that synthesis inferred, which an
    # enable added or lost can change.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Random simulation of the combinational logic
# ----------------------------------------------------------------------------

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


class Simulator:
    def __init__(self, netlist, cells, seed_of):
        self.netlist = netlist
        self.cells = cells
        self.seed_of = seed_of
        self.values = {}
        self.functions = {}

    def boundary(self, net):
        """Key of a cone input: register output, port, macro or clock gate pin."""
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        cell = self.cells[master]
        if master.startswith(("DFF", "SDF")):
            return ("register", register_key(instance), pin)
        if cell.sequential or cell.outputs.get(pin) is None:
            return ("cell", instance, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.boundary(current)
            if key is not None:
                self.values[current] = self.seed_of(key)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[instance]
            missing = [connections[name] for name in self.cells[master].inputs
                       if name in connections and connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(self.cells[master].outputs[pin])
                self.functions[(master, pin)] = function
            inputs = {name: self.values[connections[name]] for name in self.cells[master].inputs
                      if name in connections}
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]


def make_seeds(seed):
    table = {}

    def seed_of(key):
        if key not in table:
            table[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return table[key]
    return seed_of


# ----------------------------------------------------------------------------
# Points compared: register data and clock pins, outputs, macro inputs
# ----------------------------------------------------------------------------


def points(netlist, cells):
    found = {}
    for key, name in netlist.registers.items():
        master, connections = netlist.instances[name]
        found[("register", key)] = connections.get("D")
    for port in netlist.outputs:
        found[("output", port)] = port
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        if master.startswith(("DFF", "SDF")) or not (cell.sequential or master.startswith("fakeram")):
            continue
        for pin in cell.inputs:
            if pin in connections:
                found[("pin", name, pin)] = connections[pin]
    return found


def clock_root(netlist, net):
    """The clock gate or port in front of a register's clock pin."""
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        master, connections = netlist.instances[instance]
        if master.startswith("ICG") or "A" not in connections:
            return instance
        net = connections["A"]
    return net


def compare(base, new, cells, rounds):
    base_points = points(base, cells)
    new_points = points(new, cells)
    changed = set()
    for seed in range(rounds):
        seed_of = make_seeds(seed)
        base_simulator = Simulator(base, cells, seed_of)
        new_simulator = Simulator(new, cells, seed_of)
        for key, net in new_points.items():
            if key not in base_points or key in changed:
                continue
            if (net is None) != (base_points[key] is None):
                changed.add(key)
                continue
            if net is None:
                continue
            if new_simulator.value(net) != base_simulator.value(base_points[key]):
                changed.add(key)
    for key in new.registers:
        if ("register", key) in changed or key not in base.registers:
            continue
        base_clock = clock_root(base, base.instances[base.registers[key]][1]["CLK"])
        new_clock = clock_root(new, new.instances[new.registers[key]][1]["CLK"])
        if base_clock != new_clock:
            changed.add(("register", key))
    added = sorted(key for key in new_points if key not in base_points)
    removed = sorted(key for key in base_points if key not in new_points)
    return sorted(changed), added, removed


# ----------------------------------------------------------------------------
# Cones of the changed points in the new netlist
# ----------------------------------------------------------------------------


def cone(new, cells, nets):
    gates = set()
    boundary = set()
    stack = list(nets)
    seen = set()
    simulator = Simulator(new, cells, None)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if simulator.boundary(net) is not None:
            boundary.add(net)
            continue
        instance, _ = new.driver[net]
        gates.add(instance)
        master, connections = new.instances[instance]
        for pin in cells[master].inputs:
            if pin in connections:
                stack.append(connections[pin])
    return gates, boundary


# ----------------------------------------------------------------------------
# Edits for the layout database
# ----------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def new_name(prefix, name):
    return prefix + re.sub(r"[^\w\[\]]", "_", name).strip("_")


def write_edits(path, new, cells, gates, sinks, new_registers, removed_registers, base):
    simulator = Simulator(new, cells, None)
    created = [new.registers[key] for key in sorted(new_registers)]
    internal = {}
    for name in sorted(gates) + created:
        master, connections = new.instances[name]
        for pin in cells[master].outputs:
            if pin in connections:
                internal[connections[pin]] = new_name("eco1_net_", connections[pin])

    def mapped(net):
        if net in internal:
            return f"$eco_net({internal[net]})"
        key = simulator.boundary(net)
        if key is None or key[0] == "undriven":
            sys.exit(f"patch_netlist: cone input {net} has no driver outside the cone")
        if key[0] == "port":
            return f"[eco_port_net {tcl_word(key[1])}]"
        if key[0] == "register":
            return f"[eco_pin_net {tcl_word(base.registers[key[1]])} {key[2]}]"
        return f"[eco_pin_net {tcl_word(key[1])} {key[2]}]"

    lines = [f"eco_new_net {internal[net]}" for net in sorted(internal)]

    for name in sorted(gates):
        master, connections = new.instances[name]
        instance = new_name("eco1_", name)
        lines.append(f"eco_new_cell {master} {instance}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {instance} {pin} {mapped(net)}")

    for name in created:
        master, connections = new.instances[name]
        lines.append(f"eco_new_register {master} {tcl_word(name)}")
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                root = clock_root(new, net)
                lines.append(f"eco_connect {tcl_word(name)} CLK [eco_pin_net {tcl_word(root)} GCLK]")
            else:
                lines.append(f"eco_connect {tcl_word(name)} {pin} {mapped(net)}")

    for key, net in sinks:
        if key[0] == "register" and key[1] in new_registers:
            continue
        if key[0] == "register":
            lines.append(f"eco_reconnect {tcl_word(base.registers[key[1]])} D {mapped(net)}")
        elif key[0] == "output":
            lines.append(f"eco_reconnect_output {tcl_word(key[1])} {mapped(net)}")
        else:
            lines.append(f"eco_reconnect {tcl_word(key[1])} {key[2]} {mapped(net)}")

    for key in removed_registers:
        lines.append(f"eco_remove_register {tcl_word(base.registers[key])}")

    with open(path, "w") as file:
        file.write("# Generated by eco/flow/patch_netlist.py from the two synthesized netlists\n")
        file.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    changed, added, removed = compare(base, new, cells, arguments.rounds)

    new_points = points(new, cells)
    new_registers = [key[1] for key in added if key[0] == "register"]
    removed_registers = [key[1] for key in removed if key[0] == "register"]
    other_added = [key for key in added if key[0] != "register"]
    other_removed = [key for key in removed if key[0] != "register"]
    if other_added or other_removed:
        sys.exit(f"patch_netlist: ports or macro pins differ: {other_added} {other_removed}")

    sinks = [(key, new_points[key]) for key in changed] \
          + [(("register", key), new_points[("register", key)]) for key in new_registers]
    gates, boundary = cone(new, cells, [net for _, net in sinks if net is not None])
    write_edits(arguments.edits, new, cells, gates, sinks, set(new_registers), removed_registers, base)

    with open(arguments.report, "w") as file:
        file.write(f"base registers        {len(base.registers)}\n")
        file.write(f"patched registers     {len(new.registers)}\n")
        file.write(f"new registers         {len(new_registers)}\n")
        file.write(f"removed registers     {len(removed_registers)}\n")
        file.write(f"changed points        {len(changed)}\n")
        file.write(f"cone gates            {len(gates)}\n")
        file.write(f"cone inputs           {len(boundary)}\n")
        for key in changed:
            file.write("changed " + " ".join(key) + "\n")
        for key in new_registers:
            file.write("new " + key + "\n")
        for key in removed_registers:
            file.write("removed " + key + "\n")
    print(open(arguments.report).read().split("\nchanged ", 1)[0].rstrip())


if __name__ == "__main__":
    main()
