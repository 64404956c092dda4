#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off abstract, timing models and chain order
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, open_text, read_def

# Pin sides and layers
PIN_SIDES      = [("lsu_", "west",  "M4"),
                  ("l2_",  "east",  "M4"),
                  ("",     "south", "M5")]
SUPPLY_LAYER   = "M9"
EDGE_TOLERANCE = 0.001

# Bump array, centred on the die
BUMP_PITCH     = 50.0
BUMP_PAD       = 16.0

# Chains
CHAINS         = 16
GROUP_CHAINS   = 4

# Models
CORNER_ORDER   = ["FF", "TT", "SS"]


class Report:
    def __init__(self, name):
        self.name     = name
        self.failures = []
        self.items    = 0

    def check(self, item, passed, figure, reason=""):
        self.items += 1
        state = "ok  " if passed else "FAIL"
        print(f"{state} {item}: {figure}" + (f" ({reason})" if reason and not passed else ""))
        if not passed:
            self.failures.append(f"{item}: {reason or figure}")

    def note(self, text):
        print(f"note {text}")

    def verdict(self, figure):
        if self.failures:
            print(f"FAIL {self.name} {len(self.failures)} of {self.items} items: " + " | ".join(self.failures[:4]))
            sys.exit(1)
        print(f"PASS {self.name} {self.items} items, {figure}")
        sys.exit(0)


def fail(name, reason):
    print(f"FAIL {name} - {reason}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------

def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_ports(path, top):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            for name in match.group(4).split(","):
                for bit in bits(name.strip(), width):
                    ports[bit] = direction
    if not ports:
        raise ReadError(f"{path}: no ports of module {top}")
    return ports


def compare_ports(report, item, found, expected):
    missing = sorted(set(expected) - set(found))
    extra   = sorted(set(found) - set(expected))
    turned  = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    counts  = defaultdict(int)
    for direction in found.values():
        counts[direction] += 1
    figure  = f"{len(found)} signal pins, " + ", ".join(f"{counts[key]} {key}" for key in sorted(counts))
    reasons = []
    if missing:
        reasons.append(f"{len(missing)} netlist ports missing, first {missing[0]}")
    if extra:
        reasons.append(f"{len(extra)} pins not in the netlist, first {extra[0]}")
    if turned:
        reasons.append(f"{len(turned)} directions differ, first {turned[0]} {found[turned[0]]} "
                       f"against {expected[turned[0]]}")
    report.check(item, not reasons, figure + " against the netlist", "; ".join(reasons))


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.name   = None
        self.width  = None
        self.height = None
        self.pins   = {}
        self.obs    = defaultdict(list)


class AbstractPin:
    def __init__(self, name):
        self.name      = name
        self.direction = None
        self.use       = "SIGNAL"
        self.shapes    = []


def read_abstract(path):
    abstract = Abstract()
    pin   = None
    layer = None
    in_obs = False
    with open_text(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                abstract.name = words[1]
            elif key == "SIZE" and pin is None:
                abstract.width, abstract.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = AbstractPin(words[1])
                abstract.pins[pin.name] = pin
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1].lower()
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obs:
                    abstract.obs[layer].append(box)
                elif pin is not None:
                    pin.shapes.append((layer, box))
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if abstract.name is None or abstract.width is None:
        raise ReadError(f"{path}: no MACRO with a SIZE")
    return abstract


def side_of(abstract, box):
    x1, y1, x2, y2 = box
    sides = []
    if x1 <= EDGE_TOLERANCE:
        sides.append("west")
    if x2 >= abstract.width - EDGE_TOLERANCE:
        sides.append("east")
    if y1 <= EDGE_TOLERANCE:
        sides.append("south")
    if y2 >= abstract.height - EDGE_TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def coverage(boxes, width, height, step=0.5):
    points = 0
    covered = 0
    y = step / 2
    while y < height:
        x = step / 2
        while x < width:
            points += 1
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes):
                covered += 1
            x += step
        y += step
    return 100.0 * covered / points


def read_sources(path):
    sources = defaultdict(list)
    net = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"^\s*sources\.(\w+)\s*=", line)
            if match:
                net = match.group(1)
            for layer, x, y in re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', line):
                sources[net].append((layer, float(x), float(y)))
    if not sources:
        raise ReadError(f"{path}: no sources.NET lists")
    return sources


def check_lef(args):
    report = Report("view_lef")
    try:
        abstract = read_abstract(args.lef)
        ports    = read_ports(args.netlist, abstract.name)
        design   = read_def(args.layout)
        sources  = read_sources(args.sources)
    except ReadError as error:
        fail(report.name, error)

    signal = {name: pin for name, pin in abstract.pins.items() if pin.use not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in abstract.pins.items() if pin.use in ("POWER", "GROUND")}
    report.check("outline", abs(abstract.width - (design.die[2] - design.die[0])) < EDGE_TOLERANCE
                 and abs(abstract.height - (design.die[3] - design.die[1])) < EDGE_TOLERANCE,
                 f"{abstract.name} {abstract.width:.3f} x {abstract.height:.3f} um, "
                 f"{len(signal)} signal and {len(supply)} supply pins",
                 "SIZE differs from the layout's die")

    # Ports
    compare_ports(report, "ports", {name: pin.direction for name, pin in signal.items()}, ports)

    # Sides and layers
    placed = defaultdict(list)
    wrong  = defaultdict(list)
    for name, pin in sorted(signal.items()):
        prefix, side, layer = next(rule for rule in PIN_SIDES if name.startswith(rule[0]))
        found = [(side_of(abstract, box), shape_layer) for shape_layer, box in pin.shapes]
        if not found:
            wrong[prefix].append(f"{name} has no shape")
        elif any(place != (side, layer) for place in found):
            edge, shape_layer = next(place for place in found if place != (side, layer))
            wrong[prefix].append(f"{name} on the {edge} edge on {shape_layer}")
        else:
            placed[prefix].append(pin)
    for prefix, side, layer in PIN_SIDES:
        along = [(box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
                 for pin in placed[prefix] for _, box in pin.shapes]
        span  = f", {min(along):.2f} to {max(along):.2f} um along it" if along else ""
        label = f"{prefix}*" if prefix else "the rest"
        report.check(f"side {label}", not wrong[prefix],
                     f"{len(placed[prefix])} pins on the {side} edge on {layer}{span}",
                     f"{len(wrong[prefix])} pins elsewhere, first " + "; ".join(wrong[prefix][:2]))

    # Obstructions over every layer that the layout uses
    used = set()
    for net in list(design.nets.values()) + list(design.specialnets.values()):
        used |= {layer for layer in net.layers if re.match(r"^M\d+$", layer)}
    for pin in design.pins.values():
        if pin.layer:
            used.add(pin.layer)
    short = []
    for layer in sorted(used):
        percent = coverage(abstract.obs.get(layer, []), abstract.width, abstract.height)
        if percent < 100.0:
            short.append(f"{layer} {percent:.1f}%")
    report.check("obstructions", not short and used,
                 f"layers used by the layout {' '.join(sorted(used))}, each covered over the whole die",
                 "covered only " + ", ".join(short) if short else "no layer found in the layout")

    # Supply pins and bumps
    straps = {}
    problems = []
    for net in ("VDD", "VSS"):
        if net not in supply:
            problems.append(f"no {net} pin")
            continue
        layers = {layer for layer, _ in supply[net].shapes}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{net} on {' '.join(sorted(layers)) or 'nothing'}")
        straps[net] = [box for layer, box in supply[net].shapes if layer == SUPPLY_LAYER]
    columns = int(abstract.width / BUMP_PITCH) + 1
    rows    = int(abstract.height / BUMP_PITCH) + 1
    x0 = (abstract.width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (abstract.height - (rows - 1) * BUMP_PITCH) / 2
    half = BUMP_PAD / 2
    rails = {}
    for column in range(columns):
        for row in range(rows):
            x, y = x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH
            nets = {net for net, points in sources.items()
                    for _, px, py in points if abs(px - x) <= half and abs(py - y) <= half}
            if len(nets) != 1:
                problems.append(f"bump at {x:.1f} {y:.1f} is fed from {' '.join(sorted(nets)) or 'no rail'}")
                continue
            net = nets.pop()
            rails[(column, row)] = net
            under = [box for box in straps.get(net, [])
                     if box[0] < x + half and box[2] > x - half and box[1] < y + half and box[3] > y - half]
            if not under:
                problems.append(f"{net} bump at {x:.1f} {y:.1f} lands on no {net} pin")
    for (column, row), net in rails.items():
        for other in ((column + 1, row), (column, row + 1)):
            if other in rails and rails[other] == net:
                problems.append(f"bumps {column},{row} and {other[0]},{other[1]} are both {net}")
    off = 0
    points = 0
    for net, feeds in sources.items():
        for layer, x, y in feeds:
            points += 1
            if layer != SUPPLY_LAYER or not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in straps.get(net, [])):
                off += 1
    if off:
        problems.append(f"{off} of {points} feed points lie on no {SUPPLY_LAYER} pin of their rail")
    per_rail = {net: sum(1 for value in rails.values() if value == net) for net in ("VDD", "VSS")}
    report.check("supply", not problems,
                 f"VDD {len(straps.get('VDD', []))} and VSS {len(straps.get('VSS', []))} straps on {SUPPLY_LAYER}; "
                 f"{len(rails)} bumps at {BUMP_PITCH:.0f} um ({per_rail['VDD']} VDD, {per_rail['VSS']} VSS), "
                 f"each pad on a pin of its rail; {points - off} of {points} feed points on their rail's pins",
                 "; ".join(problems[:4]))

    # Another release's abstract that this one must match in its slot
    if args.reference:
        try:
            base = read_abstract(args.reference)
        except ReadError as error:
            fail(report.name, error)
        differences = []
        if (abstract.width, abstract.height) != (base.width, base.height):
            differences.append(f"size {abstract.width:.3f} x {abstract.height:.3f} against "
                               f"{base.width:.3f} x {base.height:.3f} um")
        for name in sorted(set(base.pins) - set(abstract.pins)):
            differences.append(f"{name} missing")
        for name in sorted(set(abstract.pins) - set(base.pins)):
            differences.append(f"{name} added")
        for name in sorted(set(abstract.pins) & set(base.pins)):
            pin, other = abstract.pins[name], base.pins[name]
            if (pin.direction, pin.use) != (other.direction, other.use):
                differences.append(f"{name} is {pin.direction} {pin.use}, was {other.direction} {other.use}")
            elif sorted(pin.shapes) != sorted(other.shapes):
                moved = sorted(set(pin.shapes) - set(other.shapes))
                layer, box = moved[0] if moved else pin.shapes[0]
                differences.append(f"{name} moved ({layer} {' '.join(f'{value:.3f}' for value in box)})")
        report.check("reference", not differences,
                     f"outline, {len(base.pins)} pin names, directions, layers and places equal to {args.reference}",
                     f"{len(differences)} differences from {args.reference}, first " + "; ".join(differences[:3]))

    report.verdict(f"{len(signal)} pins on their sides, {len(used)} layers covered, "
                   f"{len(rails)} bumps on their rails' {SUPPLY_LAYER} pins")


# -----------------------------------------------------------------------------
# Liberty timing models
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind       = kind
        self.args       = args
        self.attributes = {}
        self.groups     = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def read_liberty(path):
    with open_text(path) as handle:
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement_list(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statement_list(child)
                    position += 1
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ReadError(f"{path}: cannot read near '{name} {tokens[position]}'")

    root = Group("file", [])
    try:
        statement_list(root)
    except IndexError:
        raise ReadError(f"{path}: ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ReadError(f"{path}: holds {len(libraries)} library groups")
    return libraries[0]


def model_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pin.attributes.setdefault("direction", group.attributes.get("direction"))
                pins[pin.args[0]] = pin
    return pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def arc_value(library, table, transition, load):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    rows = [[float(number) for number in row.split(",")] for row in table.attributes["values"]]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        return rows[0][0]
    axes = {}
    for index in ("1", "2"):
        if f"index_{index}" in template.attributes:
            axes[template.attributes[f"variable_{index}"]] = \
                [float(number) for number in template.attributes[f"index_{index}"][0].split(",")]
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    points = {"input_net_transition": transition, "related_pin_transition": transition,
              "total_output_net_capacitance": load}
    if variables[1] is None:
        return interpolate(axes[variables[0]], rows[0], points[variables[0]])
    across = [interpolate(axes[variables[1]], row, points[variables[1]]) for row in rows]
    return interpolate(axes[variables[0]], across, points[variables[0]])


def sdc_ports(path):
    held, bounded = set(), set()
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        names = [braced or bare for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)]
        if line.startswith("set_case_analysis"):
            held.update(names)
        elif line.startswith("set_max_delay") and "-from" in line:
            bounded.update(names)
    return held, bounded


def allowed_ports(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    allowed = defaultdict(set)
    for entry in config.get("allow", []):
        allowed[entry.get("what")].update(entry.get("names", []))
    return allowed["unread_input"], allowed["constant_output"]


def check_liberty(args):
    report = Report("view_liberty")
    top = args.top
    try:
        ports  = read_ports(args.netlist, top)
        unread, constant = allowed_ports(args.allow)
        models = {}
        for path in args.lib:
            match = re.search(rf"{re.escape(top)}_(\w+)_(SS|TT|FF)\.lib$", os.path.basename(path))
            if not match:
                raise ReadError(f"{path}: name is not {top}_MODE_CORNER.lib")
            models[(match.group(1), match.group(2))] = read_liberty(path)
        constraints = {mode: sdc_ports(os.path.join(args.sdc_dir, f"{top}_{mode}.sdc")) for mode in args.modes}
    except (ReadError, OSError) as error:
        fail(report.name, error)

    wanted  = [(mode, corner) for mode in args.modes for corner in CORNER_ORDER]
    missing = [f"{mode} {corner}" for mode, corner in wanted if (mode, corner) not in models]
    report.check("models", not missing,
                 f"{len(models)} models: " + ", ".join(f"{mode} {corner}" for mode, corner in sorted(models)),
                 "missing " + ", ".join(missing))

    clock_to_phase = {}
    for mode, corner in [key for key in wanted if key in models]:
        library = models[(mode, corner)]
        label   = f"{mode} {corner}"
        cells   = library.find("cell")
        if len(cells) != 1 or cells[0].args[0] != top:
            report.check(f"{label} cell", False, f"{len(cells)} cells", f"no single cell {top}")
            continue
        pins = model_pins(cells[0])
        compare_ports(report, f"{label} ports",
                      {name: pin.attributes.get("direction") for name, pin in pins.items()}, ports)

        # Arcs of the port registers. A port held by case analysis, an input
        # that only set_max_delay bounds, an unread input and a constant
        # output have none.
        held, bounded = constraints[mode]
        quiet = [name for name in pins if name.startswith(tuple(args.quiet.get(mode, ())))]
        clocks = [name for name, pin in pins.items() if pin.attributes.get("clock") == "true"]
        timed = {"input": 0, "output": 0}
        without = []
        problems = []
        for name, pin in sorted(pins.items()):
            if name in clocks:
                continue
            kinds = set()
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") in clocks:
                    kinds.add(timing.attributes.get("timing_type", "combinational"))
            direction = pin.attributes.get("direction")
            needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            exempt = name in held or name in bounded or name in unread or name in constant or name in quiet
            if exempt:
                without.append(name)
                if kinds & needed and name not in bounded:
                    problems.append(f"{name} has {' and '.join(sorted(kinds & needed))}, though it stays constant")
            elif needed <= kinds:
                timed[direction] += 1
            else:
                problems.append(f"{direction} {name} lacks {' and '.join(sorted(needed - kinds))}")
        report.check(f"{label} arcs", not problems and len(clocks) == 1,
                     f"clock pin {' '.join(clocks) or 'none'}; setup and hold at {timed['input']} inputs, "
                     f"clock to output at {timed['output']} outputs; none at {len(without)} "
                     f"({summarise(without)})",
                     "; ".join(problems[:3]) if problems else f"{len(clocks)} clock pins")

        # cfg_phase, which the chip times from the model
        if "cfg_phase" in ports and mode == args.modes[0]:
            arcs  = [timing for timing in pins.get("cfg_phase", Group("pin", [])).find("timing")
                     if timing.attributes.get("timing_type") == "rising_edge"]
            early = [timing for timing in arcs if "sdf_cond" in timing.attributes]
            late  = [timing for timing in arcs if "sdf_cond" not in timing.attributes]
            if not early or not late:
                report.check(f"{label} cfg_phase", False, "clock to output", "no early and late rising_edge arcs")
                continue
            figures = {}
            for side, groups in (("early", early), ("late", late)):
                values = [arc_value(library, table, args.transition, args.load)
                          for group in groups for table in group.groups if table.kind in ("cell_rise", "cell_fall")]
                figures[side] = (min(values), max(values))
            clock_to_phase[corner] = figures
            report.check(f"{label} cfg_phase", 0 < figures["early"][0] <= figures["late"][1],
                         f"clock to output {figures['early'][0]:.1f} ps early, {figures['late'][1]:.1f} ps late, "
                         f"at {args.transition:g} ps on clk and {args.load:g} fF",
                         "early above late")

    if "cfg_phase" in ports:
        order = [clock_to_phase[corner]["late"][1] for corner in CORNER_ORDER if corner in clock_to_phase]
        report.check("cfg_phase corners", len(order) == 3 and order == sorted(order),
                     "late clock to output " + ", ".join(f"{corner} {clock_to_phase[corner]['late'][1]:.1f} ps"
                                                         for corner in CORNER_ORDER if corner in clock_to_phase),
                     "not rising from FF to TT to SS")
    report.verdict(f"{len(models)} models, every port with its direction and arcs")


def summarise(names):
    groups = defaultdict(int)
    for name in names:
        groups[re.sub(r"\[\d+\]$", "", name)] += 1
    return ", ".join(f"{name}" + (f" x{count}" if count > 1 else "") for name, count in sorted(groups.items())) or "none"


# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

def read_scandef(path):
    chains = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and len(words) >= 2:
                current = {"name": words[1], "start": None, "stop": None, "registers": []}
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


def read_flow_chains(path):
    chains = defaultdict(list)
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ReadError(f"{path}: cannot read line {number}")
            chains[int(words[0])].append(words[1])
    return chains


def read_shift_record(log):
    lengths, groups, verdict = {}, {}, "no verdict"
    with open_text(log) as handle:
        for line in handle:
            match = re.match(r"^SCAN_SHIFT chain\s+(\d+) group (\d+) length\s+(\d+):", line)
            if match:
                chain = int(match.group(1))
                groups[chain], lengths[chain] = int(match.group(2)), int(match.group(3))
            elif re.match(r"^SCAN_SHIFT (PASS|FAIL) ", line):
                verdict = line.strip()
    return lengths, groups, verdict


def read_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open_text(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                name = match.group(2)
                instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    return instances


def check_chains(args):
    report = Report("view_chains")
    try:
        chains    = read_scandef(args.scandef)
        flow      = read_flow_chains(args.flow_chains)
        lengths, groups, shift_verdict = read_shift_record(args.shift_log)
        instances = read_instances(args.netlist)
    except (ReadError, OSError) as error:
        fail(report.name, error)

    # Pins
    found    = {}
    problems = []
    for index in range(CHAINS):
        chain = chains.get(f"chain_{index}")
        if chain is None:
            problems.append(f"chain_{index} missing")
            continue
        found[index] = chain
        if chain["start"] != f"scan_in[{index}]" or chain["stop"] != f"scan_out[{index}]":
            problems.append(f"chain_{index} runs from {chain['start']} to {chain['stop']}")
    extra = sorted(set(chains) - {f"chain_{index}" for index in range(CHAINS)})
    if extra:
        problems.append(f"{len(extra)} more chains, first {extra[0]}")
    sizes = {index: len(chain["registers"]) for index, chain in found.items()}
    report.check("pins", not problems,
                 f"{len(chains)} chains, chain_N from scan_in[N] to scan_out[N], {sum(sizes.values())} registers, "
                 f"{min(sizes.values(), default=0)} to {max(sizes.values(), default=0)} a chain",
                 "; ".join(problems[:3]))

    # Registers in the netlist
    seen = defaultdict(int)
    for chain in found.values():
        for name in chain["registers"]:
            seen[name] += 1
    unknown = [name for name in seen if not instances.get(name.replace("\\", ""), "").startswith("SDF")]
    twice   = [name for name, count in seen.items() if count > 1]
    reasons = []
    if unknown:
        reasons.append(f"{len(unknown)} not scan flops of the netlist, first {unknown[0]}")
    if twice:
        reasons.append(f"{len(twice)} in two places, first {twice[0]}")
    report.check("registers", not reasons, f"{len(seen)} scan flops of the final netlist, each in one chain",
                 "; ".join(reasons))

    # Order against the flow's stitching
    differ = []
    for index, chain in found.items():
        stitched = flow.get(index, [])
        if chain["registers"] != stitched:
            first = next((position for position, (a, b) in enumerate(zip(chain["registers"], stitched)) if a != b),
                         min(len(chain["registers"]), len(stitched)))
            differ.append(f"chain_{index} differs from position {first} ({len(chain['registers'])} registers "
                          f"against {len(stitched)})")
    report.check("order", not differ and len(flow) == CHAINS,
                 f"each chain in the order of the flow's stitching ({os.path.basename(args.flow_chains)})",
                 "; ".join(differ[:3]) or f"{len(flow)} chains stitched")

    # Against the shift simulation
    mismatch = []
    for index in range(CHAINS):
        if lengths.get(index) != sizes.get(index) or groups.get(index) != index // GROUP_CHAINS:
            mismatch.append(f"chain {index}: simulated {lengths.get(index, '-')} in group {groups.get(index, '-')}, "
                            f"handed off {sizes.get(index, '-')} in group {index // GROUP_CHAINS}")
    extra = sorted(set(lengths) - set(range(CHAINS)))
    if extra:
        mismatch.append(f"the simulation ran {len(extra)} more chains, first {extra[0]}")
    if not shift_verdict.startswith("SCAN_SHIFT PASS"):
        mismatch.append(f"the simulation did not pass: {shift_verdict}")
    report.check("shift", not mismatch,
                 f"lengths and groups as the shift simulation ran them, {shift_verdict.replace('SCAN_SHIFT ', '')}",
                 "; ".join(mismatch[:3]))

    for group in range(CHAINS // GROUP_CHAINS):
        members = range(group * GROUP_CHAINS, (group + 1) * GROUP_CHAINS)
        report.note(f"group {group}: " + ", ".join(
            f"scan_in[{index}] to scan_out[{index}] {sizes.get(index, '-')}" for index in members))
    report.verdict(f"{len(found)} chains, {sum(sizes.values())} registers, as simulated")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views as their users read them")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef", help="LEF abstract")
    lef.add_argument("--lef",     required=True, help="abstract of the block")
    lef.add_argument("--netlist", required=True, help="final netlist, for the ports")
    lef.add_argument("--layout",  required=True, help="final DEF, for the outline and the layers in use")
    lef.add_argument("--sources", required=True, help="bump feed points of the supply (TOML)")
    lef.add_argument("--reference", help="abstract of an earlier release that takes the same slot")

    liberty = views.add_parser("liberty", help="Liberty timing models")
    liberty.add_argument("--lib",        required=True, nargs="+", help="TOP_MODE_CORNER.lib files")
    liberty.add_argument("--netlist",    required=True, help="final netlist, for the ports")
    liberty.add_argument("--sdc-dir",    required=True, help="folder of the handed-off TOP_MODE.sdc")
    liberty.add_argument("--top",        default="diver_mmu")
    liberty.add_argument("--modes",      nargs="+", default=["func", "shift"])
    liberty.add_argument("--allow",      required=True, help="sign-off configuration with the unread inputs "
                                                               "and constant outputs")
    liberty.add_argument("--quiet",      nargs=2, action="append", default=[], metavar=("MODE", "PREFIX"),
                         help="ports that a mode holds constant")
    liberty.add_argument("--transition", type=float, default=20.0, help="clk transition in ps for cfg_phase")
    liberty.add_argument("--load",       type=float, default=10.0, help="load in fF for cfg_phase")

    chains = views.add_parser("chains", help="chain order as a scan DEF")
    chains.add_argument("--scandef",     required=True)
    chains.add_argument("--flow-chains", required=True, help="the flow's stitching order")
    chains.add_argument("--shift-log",   required=True, help="log of the shift simulation's run")
    chains.add_argument("--netlist",     required=True)

    args = parser.parse_args()
    if args.view == "lef":
        check_lef(args)
    elif args.view == "liberty":
        quiet = defaultdict(list)
        for mode, prefix in args.quiet:
            quiet[mode].append(prefix)
        args.quiet = quiet
        check_liberty(args)
    else:
        check_chains(args)


if __name__ == "__main__":
    main()
