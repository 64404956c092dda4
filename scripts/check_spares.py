#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cells tied, open and in their chains
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, open_text, read_def, read_lefs

NAME = "spare_cells"

# Cells that pass a signal on: buffers of the tree, of repair and of hold
# fixing, and inverters, which repair puts on a shift path in pairs
BUFFER   = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

TIE_PINS = {"tiehi": "H", "tielo": "L"}


def verdict(passed, figure, reason=""):
    if passed:
        print(f"PASS {NAME} {figure}")
        sys.exit(0)
    print(f"FAIL {NAME} {figure} {reason}".rstrip())
    sys.exit(1)


def read_cells(path):
    cells = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise ReadError(f"{path}: cannot read line {number}")
            name, master, _, _, cluster = words
            prefix = f"spare_{cluster}_"
            if not name.startswith(prefix):
                raise ReadError(f"{path}: {name} is not named after its cluster {cluster}")
            kind = re.sub(r"_\d+$", "", name[len(prefix):])
            cells[name] = (master, cluster, kind)
    if not cells:
        raise ReadError(f"{path}: no spare cells")
    return cells


def read_scandef(path):
    chains = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and len(words) >= 2:
                current = {"start": None, "stop": None, "registers": []}
                chains[words[1]] = current
            elif current is not None and words[:3] == ["+", "START", "PIN"]:
                current["start"] = words[3]
            elif current is not None and words[:3] == ["+", "STOP", "PIN"]:
                current["stop"] = words[3]
            elif current is not None and len(words) >= 3 and words[1] == "(" and words[2] == "IN":
                current["registers"].append(words[0])
    if not chains:
        raise ReadError(f"{path}: no chains")
    return chains


class Connectivity:
    def __init__(self, design, masters):
        self.design  = design
        self.masters = masters
        self.net_of  = {}
        for net in design.nets.values():
            for connection in net.connections:
                self.net_of[connection] = net.name

    def direction(self, connection):
        instance, pin = connection
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction if port else None)
        master = self.masters.get(self.design.components[instance].master)
        if master is None:
            raise ReadError(f"no LEF macro {self.design.components[instance].master}")
        return master.directions.get(pin)

    def driver(self, net_name):
        drivers = [connection for connection in self.design.nets[net_name].connections
                   if self.direction(connection) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net_name):
        return [connection for connection in self.design.nets[net_name].connections
                if self.direction(connection) != "OUTPUT"]

    def master(self, instance):
        return self.design.components[instance].master

    def passes(self, instance):
        if instance == "PIN":
            return None
        master = self.master(instance)
        if BUFFER.match(master):
            return 0
        if INVERTER.match(master):
            return 1
        return None

    def source(self, connection):
        """The driver of a pin's net, followed back through buffers and
        inverter pairs; None if it is missing or the bit arrives inverted"""
        inverted = 0
        for _ in range(64):
            net = self.net_of.get(connection)
            if net is None:
                return None
            driver = self.driver(net)
            step = None if driver is None else self.passes(driver[0])
            if step is None:
                return driver if not inverted else None
            inverted ^= step
            connection = (driver[0], "A")
        return None

    def sinks(self, connection):
        """The loads of an output's net, followed forward through buffers
        and inverter pairs"""
        found, todo = [], [(connection, 0)]
        while todo:
            current, inverted = todo.pop()
            net = self.net_of.get(current)
            if net is None:
                continue
            for load in self.loads(net):
                step = self.passes(load[0])
                if step is None:
                    if not inverted:
                        found.append(load)
                else:
                    todo.append(((load[0], "Y"), inverted ^ step))
        return found


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final layout: tied inputs, open outputs, chains")
    parser.add_argument("--def",     dest="def_file", required=True, help="final DEF")
    parser.add_argument("--scandef", required=True, help="chain order handed off")
    parser.add_argument("--cells",   required=True, help="spare list of the placement stage")
    parser.add_argument("--lef",     required=True, nargs="+", help="kit and macro LEFs")
    args = parser.parse_args()

    try:
        cells   = read_cells(args.cells)
        masters = read_lefs(args.lef)
        design  = read_def(args.def_file)
        chains  = read_scandef(args.scandef)
        wiring  = Connectivity(design, masters)
    except ReadError as error:
        verdict(False, "-", str(error))

    faults = []

    # Every listed spare in place, and nothing else named as one
    placed = {name: component for name, component in design.components.items() if name.startswith("spare_")}
    for name in sorted(set(cells) - set(placed)):
        faults.append(f"{name} is missing from the layout")
    for name in sorted(set(placed) - set(cells)):
        faults.append(f"{name} is not in the spare list")
    for name in sorted(set(cells) & set(placed)):
        if placed[name].master != cells[name][0]:
            faults.append(f"{name} is a {placed[name].master}, listed as {cells[name][0]}")

    # Tie nets of each cluster
    ties = defaultdict(dict)
    for name, (master, cluster, kind) in cells.items():
        if kind in TIE_PINS and name in placed:
            net = wiring.net_of.get((name, TIE_PINS[kind]))
            if net is None:
                faults.append(f"{name} drives no net")
            else:
                ties[cluster][kind] = net

    # Gates: inputs on a tie of the cluster, output open. Flops: D on the
    # cluster's TIELO, SE on scan_en, clock behind an always-enabled gate.
    flops = []
    counts = Counter()
    for name, (master, cluster, kind) in sorted(cells.items()):
        if name not in placed:
            continue
        counts[kind] += 1
        if kind in TIE_PINS:
            continue
        lef = masters.get(master)
        if lef is None:
            faults.append(f"{name}: no LEF macro {master}")
            continue
        cluster_ties = set(ties[cluster].values())
        if kind == "flop":
            flops.append(name)
            if wiring.net_of.get((name, "D")) != ties[cluster].get("tielo"):
                faults.append(f"{name} D is not on its cluster's TIELO")
            if wiring.source((name, "SE")) != ("PIN", "scan_en"):
                faults.append(f"{name} SE is not on scan_en")
            clock = wiring.source((name, "CLK"))
            if clock is None or clock[0] == "PIN" or not clock[0].startswith("lp_always_") or clock[1] != "GCLK":
                faults.append(f"{name} CLK is not behind an always-enabled gate ({clock})")
            continue
        for pin in lef.signal_pins("INPUT"):
            if wiring.net_of.get((name, pin)) not in cluster_ties:
                faults.append(f"{name} input {pin} is not on a tie cell of cluster {cluster}")
        for pin in lef.signal_pins("OUTPUT"):
            net = wiring.net_of.get((name, pin))
            if net is not None and len(design.nets[net].connections) > 1:
                faults.append(f"{name} output {pin} drives net {net}")

    # Tie nets load only spares of their cluster
    for cluster, nets in ties.items():
        for kind, net in nets.items():
            for instance, pin in wiring.loads(net):
                if cells.get(instance, (None, None))[1] != cluster:
                    faults.append(f"tie net {net} of cluster {cluster} reaches {instance}/{pin}")

    # Each spare flop once in a chain, between its neighbours there
    position = {}
    for chain_name, chain in chains.items():
        for index, register in enumerate(chain["registers"]):
            position.setdefault(register, []).append((chain_name, index))
    chain_of = Counter()
    for name in flops:
        places = position.get(name, [])
        if len(places) != 1:
            faults.append(f"{name} stands {len(places)} times in the chains")
            continue
        chain_name, index = places[0]
        chain_of[chain_name] += 1
        registers = chains[chain_name]["registers"]
        expected = ("PIN", chains[chain_name]["start"]) if index == 0 else (registers[index - 1], "QN")
        if wiring.source((name, "SI")) != expected:
            faults.append(f"{name} SI is not driven by {expected[0]} {expected[1]} of {chain_name}")
        if index + 1 < len(registers):
            following = registers[index + 1]
            if wiring.source((following, "SI")) != (name, "QN"):
                faults.append(f"{name} QN does not reach {following} SI in {chain_name}")
        else:
            stop = chains[chain_name]["stop"]
            reached = False
            for instance, pin in wiring.sinks((name, "QN")):
                if instance == "PIN":
                    reached |= pin == stop
                    continue
                for output in masters[wiring.master(instance)].signal_pins("OUTPUT"):
                    net = wiring.net_of.get((instance, output))
                    reached |= net is not None and ("PIN", stop) in design.nets[net].connections
            if not reached:
                faults.append(f"{name} ends {chain_name} but does not reach {stop}")

    clusters = sorted({cluster for _, cluster, _ in cells.values()})
    print(f"spare_cells: {len(placed)} spare cells in {len(clusters)} clusters")
    for kind, count in sorted(counts.items()):
        print(f"spare_cells: kind {kind:6s} {count:4d}")
    print(f"spare_cells: {len(flops)} spare flops in {len(chain_of)} of {len(chains)} chains")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT and {len(faults) - 20} more")

    figure = f"{len(placed)} spares, {len(flops)} flops in chains, {len(clusters)} clusters"
    if faults:
        verdict(False, figure, f"{len(faults)} faults, first: {faults[0]}")
    verdict(True, figure)


if __name__ == "__main__":
    main()
