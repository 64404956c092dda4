#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, layer and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, outline, read_def, read_lefs

NAME = "floorplan"

# Targets
UTILISATION     = 53.0
UTILISATION_TOL = 1.0
ASPECT          = 1.5
ASPECT_TOL      = 0.01
CHAINS          = 16
GROUPS          = 4
BALANCE_PCT     = 2.0
TOP_SIGNAL      = 7

MACROS = {"fakeram_256x128": 8,
          "fakeram7_256x34": 1,
          "fakeram_256x64":  1}
DATA_MACRO = "fakeram_256x128"

PIN_SIDES = [("lsu_",      "west"),
             ("l2_",       "east"),
             ("cfg_",      "south"),
             ("bist_",     "south"),
             ("scan_",     "south"),
             ("test_mode", "south"),
             ("clk",       "south"),
             ("rst_n",     "south")]

# Macro pins sit on the west edge in orientation N
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}

# Physical-only cells stay out of the utilisation
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
SCAN_FLOP    = "SDF*"
FLOP         = ("DFF*", "SDF*", "DHL*", "DLL*")


class Report:
    def __init__(self):
        self.failures = []
        self.figures  = []

    def check(self, item, passed, figure, reason=""):
        state = "ok  " if passed else "FAIL"
        print(f"{state} {item:<14} {figure}{'' if passed else '  ' + reason}")
        self.figures.append(f"{item} {figure}")
        if not passed:
            self.failures.append(f"{item}: {reason}")


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_physical(master):
    return any(master.kind.startswith(kind) or kind in master.kind for kind in PHYSICAL)


def core_box(design, macro_boxes):
    boxes = [(x1, y1, x2, y2) for _, x1, y1, x2, y2 in design.rows] + macro_boxes
    if not boxes:
        raise ReadError("no ROW and no macro: the core can't be found")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def row_boxes(design):
    # ASAP7 site, 0.054 x 0.27 um
    return [(x1, y1, x2 + 0.054, y2 + 0.27) for _, x1, y1, x2, y2 in design.rows]


# -----------------------------------------------------------------------------
# Utilisation at the first floorplan
# -----------------------------------------------------------------------------

def check_utilisation(report, design, masters, target=UTILISATION):
    cells  = 0.0
    macros = []
    scan   = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise ReadError(f"floorplan DEF: master {component.master} is in no LEF")
        if master.kind.startswith("BLOCK"):
            if component.x is None:
                raise ReadError(f"floorplan DEF: macro {component.name} is not placed")
            macros.append(outline(component, master))
        elif not is_physical(master):
            cells += master.width * master.height
            if fnmatch.fnmatch(component.master, SCAN_FLOP):
                scan += 1
    core = core_box(design, macros)
    utilisation = 100.0 * (cells + sum(area_of(box) for box in macros)) / area_of(core)
    figure = (f"{utilisation:.2f}% ({cells:.0f} um2 cells, {sum(area_of(b) for b in macros):.0f} um2 macros, "
              f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um)")
    report.check("utilisation", abs(utilisation - target) <= UTILISATION_TOL, figure,
                 f"outside {target:g} +/- {UTILISATION_TOL:g}%")
    report.check("scan_swapped", scan > 0, f"{scan} scan flops at the first floorplan",
                 "the first floorplan holds no scan flop")


# -----------------------------------------------------------------------------
# Outline and macros
# -----------------------------------------------------------------------------

def check_outline(report, design, masters):
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    macros = [outline(component, masters[component.master]) for component in design.components.values()
              if component.master in masters and masters[component.master].kind.startswith("BLOCK")
              and component.x is not None]
    core = core_box(design, macros)
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOL,
                 f"{aspect:.3f} ({x2 - x1:.2f} x {y2 - y1:.2f} um die; core "
                 f"{(core[2] - core[0]) / (core[3] - core[1]):.3f})", f"outline not {ASPECT}:1 within 1%")


def check_macros(report, design, masters, channel_min, channel_max, north_gap, halo_min):
    placed = defaultdict(list)
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise ReadError(f"placed DEF: master {component.master} is in no LEF")
        if master.kind.startswith("BLOCK"):
            if component.x is None:
                raise ReadError(f"placed DEF: macro {component.name} is not placed")
            placed[component.master].append((component, outline(component, master)))

    counts = {name: len(placed.get(name, [])) for name in MACROS}
    report.check("macro_count", counts == MACROS and len(placed) == len(MACROS),
                 " ".join(f"{name} {count}" for name, count in counts.items()),
                 f"expected {' '.join(f'{n} {c}' for n, c in MACROS.items())}")
    every = [item for items in placed.values() for item in items]
    if not every:
        return

    # North row
    # A macro stacked under another counts with the one above it
    boxes = [box for _, box in every]
    core  = core_box(design, boxes)
    tops  = []
    for box in boxes:
        above = [other for other in boxes
                 if other is not box and other[0] < box[2] and box[0] < other[2] and other[1] >= box[3] - 1e-6]
        tops.append(max([box[3]] + [other[3] for other in above]))
    lowest_top = min(tops)
    report.check("macro_row", core[3] - lowest_top <= north_gap,
                 f"row tops {core[3] - lowest_top:.2f} um or less below the core's north edge",
                 f"a macro stands more than {north_gap:g} um below the north edge")
    unfixed = [component.name for component, _ in every if component.status != "FIXED"]
    report.check("macro_fixed", not unfixed, f"{len(every) - len(unfixed)} of {len(every)} FIXED",
                 f"not FIXED: {' '.join(unfixed[:4])}")

    # Mirrored pairs facing a channel
    data  = sorted(placed.get(DATA_MACRO, []), key=lambda item: item[1][0])
    wrong = []
    widths = []
    for index in range(0, len(data) - 1, 2):
        (left, left_box), (right, right_box) = data[index], data[index + 1]
        channel = right_box[0] - left_box[2]
        widths.append(channel)
        if left.orient not in PINS_EAST or right.orient not in PINS_WEST:
            wrong.append(f"{left.name} {left.orient}/{right.name} {right.orient}")
        elif not channel_min <= channel <= channel_max:
            wrong.append(f"{left.name}/{right.name} channel {channel:.2f} um")
        for other, other_box in every:
            channel_box = (left_box[2], max(left_box[1], right_box[1]), right_box[0], min(left_box[3], right_box[3]))
            if other not in (left, right) and overlaps(other_box, channel_box):
                wrong.append(f"{other.name} inside the channel of {left.name}")
    if len(data) % 2:
        wrong.append("odd number of data macros")
    figure = "channels " + " ".join(f"{width:.2f}" for width in widths) + " um"
    report.check("macro_pairs", not wrong and widths, figure,
                 "pairs must face each other (pins east, then pins west) across "
                 f"{channel_min:g} to {channel_max:g} um: " + "; ".join(wrong[:3]))

    # Tag and host column near the middle
    column = placed.get("fakeram7_256x34", []) + placed.get("fakeram_256x64", [])
    if len(column) == 2:
        first, second = column[0][1], column[1][1]
        stacked  = first[0] < second[2] and second[0] < first[2] and not overlaps(first, second)
        centre   = (min(first[0], second[0]) + max(first[2], second[2])) / 2.0
        middle   = (design.die[0] + design.die[2]) / 2.0
        offset   = abs(centre - middle)
        allowed  = 0.15 * (design.die[2] - design.die[0])
        report.check("macro_column", stacked and offset <= allowed,
                     f"stacked {'yes' if stacked else 'no'}, {offset:.1f} um from the middle",
                     f"tag and host macros must stack within {allowed:.0f} um of the middle")

    # Keep-outs: declared, and no cell inside
    cells = []
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("BLOCK") and component.x is not None:
            cells.append((component, outline(component, master)))
    rows = row_boxes(design)
    undeclared = []
    nearest    = float("inf")
    nearest_at = ""
    for macro, box in every:
        ring = (box[0] - halo_min, box[1] - halo_min, box[2] + halo_min, box[3] + halo_min)
        halo = macro.halo and min(macro.halo) >= halo_min
        blocked = any(kind == "PLACEMENT" and overlaps(tuple(blockage), ring) for kind, *blockage in design.blockages)
        rows_cut = not any(overlaps(row, ring) for row in rows)
        if not (halo or blocked or rows_cut):
            undeclared.append(macro.name)
        for component, cell_box in cells:
            distance = gap(box, cell_box)
            if distance < nearest:
                nearest, nearest_at = distance, f"{component.name} by {macro.name}"
    report.check("keep_out", not undeclared and nearest >= halo_min - 1e-6,
                 f"nearest cell {nearest:.2f} um from a macro ({nearest_at})",
                 (f"no halo, blockage or cut rows at {' '.join(undeclared[:3])}" if undeclared
                  else f"a cell lies within {halo_min:g} um of a macro"))


# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------

def side_of(design, pin, tolerance):
    x1, y1, x2, y2 = design.die
    distances = {"west": pin.x - x1, "east": x2 - pin.x, "south": pin.y - y1, "north": y2 - pin.y}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance <= tolerance else None


def check_pins(report, design, tolerance):
    wrong = []
    count = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        count += 1
        base = pin.name.split("[")[0]
        want = next((side for prefix, side in PIN_SIDES if base.startswith(prefix)), None)
        if pin.x is None:
            wrong.append(f"{pin.name} not placed")
            continue
        side = side_of(design, pin, tolerance)
        if want is None:
            wrong.append(f"{pin.name} has no known prefix")
        elif side != want:
            wrong.append(f"{pin.name} on {side or 'no edge'}, wants {want}")
    report.check("pin_sides", count > 0 and not wrong, f"{count - len(wrong)} of {count} signal pins on their side",
                 "; ".join(wrong[:4]) if wrong else "no signal pin")


def settings_top_layer(paths):
    found = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot open {path}: {error.strerror}")
        for match in re.finditer(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M):
            found.append((path, match.group(1)))
        for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+\{?\s*(\S+?)-(\S+?)[\s}]", text):
            found.append((path, match.group(2)))
    return found


def check_layers(report, design, settings):
    problems = []

    # Flow settings
    found = settings_top_layer(settings) if settings else []
    if not found:
        problems.append("no MAX_ROUTING_LAYER or set_routing_layers -signal in the settings")
    for path, layer in found:
        level = layer_level(layer)
        if level is None or level > TOP_SIGNAL:
            problems.append(f"{os.path.basename(path)} routes signals up to {layer}")

    # Pins
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        level = layer_level(pin.layer)
        if level is None or level > TOP_SIGNAL:
            problems.append(f"pin {pin.name} on {pin.layer}")

    # Signal wiring
    routed = 0
    for net in design.nets.values():
        if net.layers:
            routed += 1
        high = [layer for layer in net.layers if (layer_level(layer) or 0) > TOP_SIGNAL]
        if high:
            problems.append(f"net {net.name} on {' '.join(sorted(high))}")

    # M8 and M9
    for net in design.specialnets.values():
        high = [layer for layer in net.layers if (layer_level(layer) or 0) > TOP_SIGNAL]
        if high and net.use not in ("POWER", "GROUND"):
            problems.append(f"special net {net.name} ({net.use}) on {' '.join(sorted(high))}")
    supply_high = sorted({layer for net in design.specialnets.values() for layer in net.layers
                          if (layer_level(layer) or 0) > TOP_SIGNAL})

    figure = (f"signals up to {', '.join(sorted({layer for _, layer in found})) or 'unset'}, "
              f"{routed} routed nets, supply on {' '.join(supply_high) or 'nothing above M7'}")
    report.check("layers", not problems, figure, "; ".join(problems[:4]))


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}")
    if re.search(r"^\s*SCANCHAINS\s+\d+\s*;", text, re.M):
        return read_scandef(path, text)
    lines = text.splitlines()
    header = re.compile(r"^chain\s+(\d+)\s+group\s+(\d+)\s+length\s+(\d+)$")
    entry  = re.compile(r"^(\d+)\s+(\S+)$")
    by_number = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = header.match(line)
        flow_entry = entry.match(line)
        if flow_entry and not chains:
            # Flow's form: one 'CHAIN INSTANCE' line a flop, chains 4G to 4G+3 in group G
            chain = int(flow_entry.group(1))
            if chain not in by_number:
                by_number[chain] = {"chain": chain, "group": chain // (CHAINS // GROUPS),
                                    "length": 0, "flops": []}
            by_number[chain]["flops"].append(flow_entry.group(2))
            by_number[chain]["length"] += 1
        elif by_number:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        elif match:
            chains.append({"chain": int(match.group(1)), "group": int(match.group(2)),
                           "length": int(match.group(3)), "flops": []})
        elif chains and re.fullmatch(r"\S+", line):
            chains[-1]["flops"].append(line)
        else:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
    if by_number:
        chains = [by_number[chain] for chain in sorted(by_number)]
    if not chains:
        raise ReadError(f"{path}: no chain")
    return chains


def read_scandef(path, text):
    """Scan DEF: chain_N from scan_in[N] to scan_out[N], chains 4G to 4G+3 in group G"""
    chains = []
    for block in re.split(r"^\s*-\s+", text, flags=re.M)[1:]:
        match = re.match(r"chain_(\d+)\b", block)
        if not match:
            raise ReadError(f"{path}: cannot read chain '{block.split()[0]}'")
        number = int(match.group(1))
        start  = re.search(r"\+\s*START\s+PIN\s+(\S+)", block)
        stop   = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", block)
        if not start or not stop or start.group(1) != f"scan_in[{number}]" or stop.group(1) != f"scan_out[{number}]":
            raise ReadError(f"{path}: chain_{number} does not run from scan_in[{number}] to scan_out[{number}]")
        flops = re.findall(r"^\s*(\S+)\s+\(\s*IN\s+SI\s*\)", block, re.M)
        chains.append({"chain": number, "group": number // (CHAINS // GROUPS), "length": len(flops), "flops": flops})
    if not chains:
        raise ReadError(f"{path}: no chain")
    return chains


class Connectivity:
    def __init__(self, design, masters):
        self.design  = design
        self.masters = masters
        self.driver  = {}
        self.net_of  = {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    continue
                component = design.components.get(instance)
                master = masters.get(component.master) if component else None
                if master and master.directions.get(pin) == "OUTPUT":
                    self.driver[net.name] = (instance, pin)

    def master_of(self, instance):
        component = self.design.components.get(instance)
        return self.masters.get(component.master) if component else None

    def inputs_of(self, instance):
        master = self.master_of(instance)
        return master.signal_pins("INPUT") if master else []

    def is_pass_through(self, instance):
        component = self.design.components.get(instance)
        master = self.master_of(instance)
        return (component is not None and component.master.startswith(PASS_THROUGH)
                and len(master.signal_pins("INPUT")) == 1)

    def source(self, instance, pin, limit=64):
        """Driver of a pin through buffers and inverters, with the inversion count"""
        inversions = 0
        for _ in range(limit):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None, inversions
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_pass_through(driver[0]):
                return driver, inversions
            if self.design.components[driver[0]].master.startswith(("INV", "CKINV")):
                inversions += 1
            instance, pin = driver[0], self.inputs_of(driver[0])[0]
        return None, inversions

    def gates_above(self, instance, pin):
        """Clock gates between a clock pin and the port, outermost first"""
        gates = []
        for _ in range(8):
            driver, _ = self.source(instance, pin)
            if driver is None:
                return gates, None
            if driver[0] == "PIN":
                return gates[::-1], driver[1]
            component = self.design.components[driver[0]]
            if not component.master.startswith("ICG"):
                return gates[::-1], component.name
            gates.append(driver[0])
            instance, pin = driver[0], "CLK"
        return gates[::-1], None

    def flops_behind(self, port, depth=4):
        """Flops that reach an output port through at most depth cells"""
        found = set()
        net = self.net_of.get(("PIN", port))
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            net, level = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            component = self.design.components[driver[0]]
            if component.master.startswith(FLOP_PREFIXES):
                found.add(driver[0])
            elif level < depth:
                for pin in self.inputs_of(driver[0]):
                    queue.append((self.net_of.get((driver[0], pin)), level + 1))
        return found


def describe(driver):
    if driver is None:
        return "nothing"
    return f"port {driver[1]}" if driver[0] == "PIN" else f"{driver[0]}/{driver[1]}"


FLOP_PREFIXES = tuple(pattern.rstrip("*") for pattern in FLOP)


def check_scan(report, design, masters, chains, nonscan_max):
    # Chain files may drop the DEF's escapes
    plain = {name.replace("\\", ""): name for name in design.components}
    for chain in chains:
        chain["flops"] = [flop if flop in design.components else plain.get(flop.replace("\\", ""), flop)
                          for flop in chain["flops"]]

    numbers = [chain["chain"] for chain in chains]
    report.check("chain_count", len(chains) == CHAINS and sorted(numbers) == list(range(CHAINS)),
                 f"{len(chains)} chains", f"expected chains 0 to {CHAINS - 1}")

    groups = defaultdict(list)
    for chain in chains:
        groups[chain["group"]].append(chain["chain"])
    sizes = {group: len(members) for group, members in sorted(groups.items())}
    report.check("chain_groups", sorted(groups) == list(range(GROUPS)) and set(sizes.values()) == {CHAINS // GROUPS},
                 " ".join(f"group {group}: {size}" for group, size in sizes.items()),
                 f"expected {GROUPS} groups of {CHAINS // GROUPS} chains")

    # Lengths
    problems = []
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['chain']} says {chain['length']}, lists {len(chain['flops'])}")
    lengths = [len(chain["flops"]) for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    report.check("chain_balance", not problems and spread <= BALANCE_PCT,
                 f"{shortest} to {longest} flops ({spread:.2f}%)",
                 "; ".join(problems[:2]) or f"spread over {BALANCE_PCT:g}% of the shortest")

    # Flops in the design
    listed = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] += 1
    twice    = [flop for flop, count in listed.items() if count > 1]
    missing  = [flop for flop in listed if flop not in design.components]
    nonscan  = [flop for flop in listed if flop in design.components
                and not fnmatch.fnmatch(design.components[flop].master, SCAN_FLOP)]
    flops    = [component for component in design.components.values()
                if component.master.startswith(FLOP_PREFIXES)]
    unlisted = [component for component in flops if component.name not in listed]
    unlisted_scan = [component.name for component in unlisted if fnmatch.fnmatch(component.master, SCAN_FLOP)]
    problems = []
    if twice:
        problems.append(f"listed twice: {' '.join(twice[:3])}")
    if missing:
        problems.append(f"not in the DEF: {' '.join(missing[:3])}")
    if nonscan:
        problems.append(f"not scan flops: {' '.join(nonscan[:3])}")
    if unlisted_scan:
        problems.append(f"scan flops on no chain: {' '.join(unlisted_scan[:3])}")
    if len(unlisted) - len(unlisted_scan) > nonscan_max:
        problems.append(f"{len(unlisted) - len(unlisted_scan)} non-scan flops, {nonscan_max} allowed")
    report.check("chain_flops", not problems,
                 f"{len(listed)} chained, {len(unlisted)} not ({', '.join(c.name for c in unlisted[:nonscan_max])})",
                 "; ".join(problems))
    if missing or not design.nets:
        if not design.nets:
            report.check("chain_wiring", False, "-", "the placed DEF has no NETS section")
        return

    # Stitching, as wired
    wiring = Connectivity(design, masters)
    problems = []
    for chain in chains:
        number = chain["chain"]
        previous = ("PIN", f"scan_in[{number}]")
        for flop in chain["flops"]:
            driver, _ = wiring.source(flop, "SI")
            expected_pin = previous
            if driver is None or driver[0] != expected_pin[0] or (
                    driver[0] == "PIN" and driver[1] != expected_pin[1]):
                wanted = expected_pin[1] if expected_pin[0] == "PIN" else expected_pin[0]
                problems.append(f"chain {number}: {flop}/SI comes from {describe(driver)}, not {wanted}")
                break
            previous = (flop, None)
        behind = wiring.flops_behind(f"scan_out[{number}]")
        if behind != {chain["flops"][-1]}:
            problems.append(f"chain {number}: scan_out[{number}] comes from {' '.join(sorted(behind)) or 'no flop'}")
    report.check("chain_wiring", not problems, f"{len(chains)} chains traced from scan_in to scan_out",
                 "; ".join(problems[:3]))

    # Group clock gates
    problems = []
    gate_of_group = defaultdict(set)
    for chain in chains:
        for flop in chain["flops"]:
            gates, root = wiring.gates_above(flop, "CLK")
            if root != "clk" or not gates:
                problems.append(f"{flop}/CLK reaches {root or 'nothing'} through {len(gates)} gates")
                continue
            gate_of_group[chain["group"]].add(gates[0])
    shared = [group for group, gates in gate_of_group.items() if len(gates) != 1]
    distinct = len({gate for gates in gate_of_group.values() for gate in gates})
    if shared:
        problems.append(f"groups {shared} span several gates")
    if distinct != len(gate_of_group):
        problems.append("two groups share a gate")
    figure = " ".join(f"group {group}: {' '.join(sorted(gates))}" for group, gates in sorted(gate_of_group.items()))
    report.check("chain_gates", not problems, figure or "-", "; ".join(problems[:3]))

    # Stitch length, for the record
    hops = []
    for chain in chains:
        boxes = [design.components[flop] for flop in chain["flops"]]
        hops += [abs(a.x - b.x) + abs(a.y - b.y) for a, b in zip(boxes, boxes[1:]) if a.x is not None and b.x is not None]
    if hops:
        print(f"note chain_hops mean {sum(hops) / len(hops):.2f} um, longest {max(hops):.2f} um")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, layer and scan targets of the placed design")
    parser.add_argument("--floorplan", required=True, help="DEF of the first floorplan, after the scan swap")
    parser.add_argument("--placed",    required=True, help="placed DEF with stitched chains (or routed)")
    parser.add_argument("--lef",       required=True, nargs="+", help="technology, cell and macro LEFs")
    parser.add_argument("--chains",    required=True, help="chain order file")
    parser.add_argument("--settings",  required=True, nargs="+", help="flow settings (make or Tcl)")
    parser.add_argument("--channel",   nargs=2, type=float, default=[8.0, 16.0], metavar=("MIN", "MAX"),
                        help="width of a macro pair's channel in um")
    parser.add_argument("--north-gap", type=float, default=5.0, help="largest gap from a macro to the north edge")
    parser.add_argument("--halo",      type=float, default=1.0, help="smallest keep-out around a macro in um")
    parser.add_argument("--pin-edge",  type=float, default=1.0, help="largest distance of a pin from its edge")
    parser.add_argument("--utilisation", type=float, default=UTILISATION,
                        help="utilisation at the first floorplan in percent; a fixed outline's own figure")
    parser.add_argument("--nonscan",   type=int,   default=4,   help="most non-scan flops (test control)")
    args = parser.parse_args()

    report = Report()
    try:
        masters   = read_lefs(args.lef)
        first     = read_def(args.floorplan, want_nets=False)
        placed    = read_def(args.placed)
        chains    = read_chains(args.chains)
        check_utilisation(report, first, masters, args.utilisation)
        check_outline(report, placed, masters)
        check_macros(report, placed, masters, args.channel[0], args.channel[1], args.north_gap, args.halo)
        check_pins(report, placed, args.pin_edge)
        check_layers(report, placed, args.settings)
        check_scan(report, placed, masters, chains, args.nonscan)
    except ReadError as error:
        print(f"FAIL {NAME} - {error}")
        sys.exit(1)

    if report.failures:
        print(f"FAIL {NAME} {len(report.failures)} of {len(report.figures)} items "
              + " | ".join(report.failures))
        sys.exit(1)
    print(f"PASS {NAME} {len(report.figures)} items, " + "; ".join(report.figures[:2]))


if __name__ == "__main__":
    main()
