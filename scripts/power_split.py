#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power at TT by part
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_duty import DutyError, read_netlist
from layout_reader import ReadError

NAME = "power_split"

FLOP     = re.compile(r"^(SDFH|DFF)")
GATE     = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
MACRO    = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class SplitError(Exception):
    pass


def verdict(passed, figure, reason=""):
    if passed:
        print(f"PASS {NAME} {figure}")
        sys.exit(0)
    print(f"FAIL {NAME} {figure} {reason}".rstrip())
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def signoff_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SplitError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise SplitError(f"{path}: no passed power check")
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            raise SplitError(f"{path}: the power check has no {name}")
    return figures


def liberty_unit(text, key, units):
    match = re.search(rf'{key}\s*:\s*"?\s*1\s*(\w+)"?', text)
    if not match or match.group(1) not in units:
        raise SplitError(f"no {key} that can be read")
    return units[match.group(1)]


def block(text, head):
    """Body of the first group that follows a head, braces matched"""
    match = re.search(head + r"\s*\{", text)
    if not match:
        return None
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    return None


def macro_liberty(path):
    """Energy of one clock edge in pJ (rise, fall) and leakage in mW"""
    try:
        text = open(path).read()
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    picofarads  = {"ff": 1e-3, "pf": 1.0}.get(capacitance.group(1).lower()) if capacitance else None
    volts       = liberty_unit(text, "voltage_unit", {"V": 1.0, "mV": 1e-3})
    milliwatts  = liberty_unit(text, "leakage_power_unit", {"W": 1e3, "mW": 1.0, "uW": 1e-3, "nW": 1e-6, "pW": 1e-9})
    if picofarads is None:
        raise SplitError(f"{path}: no capacitive_load_unit that can be read")
    energy_unit = picofarads * volts * volts
    clock = block(text, r"pin\s*\(\s*clk\s*\)")
    if clock is None:
        raise SplitError(f"{path}: no clk pin")
    edges = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(rf"{edge}\s*\([^)]*\)\s*\{{.*?values\s*\(\s*\"([^\"]*)\"", clock, re.S)
        if not table:
            raise SplitError(f"{path}: clk has no {edge}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            raise SplitError(f"{path}: clk {edge} depends on the slew ({sorted(values)})")
        edges[edge] = values.pop() * energy_unit
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not leakage:
        raise SplitError(f"{path}: no cell_leakage_power")
    return edges["rise_power"], edges["fall_power"], float(leakage.group(1)) * milliwatts


def instance_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    for column in ("instance", "cell", "leakage_w", "total_w"):
        if column not in header:
            raise SplitError(f"{path}: no {column} column")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[header.index("instance")]] = (fields[header.index("cell")],
                                                      float(fields[header.index("leakage_w")]) * 1e3,
                                                      float(fields[header.index("total_w")]) * 1e3)
        except (IndexError, ValueError):
            raise SplitError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


def clock_network(cells, port):
    """Repeaters and gates between the clock port and the clock pins"""
    loads = {}
    for instance, (master, pins) in cells.items():
        for name, net in pins.items():
            loads.setdefault(net, []).append((instance, name))
    network = set()
    queue   = [port]
    seen    = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if (REPEATER.match(master) and pin == "A") or (GATE.match(master) and pin == "CLK"):
                network.add(instance)
                queue.extend(net for name, net in pins.items() if name in ("Y", "GCLK"))
    return network


def macro_duties(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SplitError(f"cannot open {path}: {error.strerror}")
    found = re.findall(r"^IR_MACRO (\S+) ce_in duty (\S+) \((\w+)\)", text, re.M)
    if not found:
        raise SplitError(f"{path}: no IR_MACRO line")
    return [(name, float(duty), origin) for name, duty, origin in found]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload power at TT by part, summing to the sign-off figure")
    parser.add_argument("--signoff",   required=True, help="report.json of a sign-off run with the power check")
    parser.add_argument("--instances", required=True, help="instance power of the drop check (hit_fill.power.tsv)")
    parser.add_argument("--drop-log",  required=True, help="log of that power session, with the IR_MACRO lines")
    parser.add_argument("--netlist",   required=True, help="final netlist, for the clock network")
    parser.add_argument("--liberty",   default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lib/NLDM"),
                        help="folder of the macros' Liberty")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the workload")
    parser.add_argument("--clock",     default="clk", help="core clock port")
    parser.add_argument("--macro-edges", choices=["every", "enabled"], default="every",
                        help="edges at the macros' clock pins: every core edge (ungated macros), or only "
                             "those where the chip enable is high (a clock gate at each macro)")
    args = parser.parse_args()

    try:
        figures = signoff_figures(args.signoff)
        cells   = read_netlist(args.netlist)
        table   = instance_power(args.instances)
        duties  = macro_duties(args.drop_log)
        network = clock_network(cells, args.clock)

        # Macros from their Liberty. Each clock pin sees every core edge where
        # no gate drives it, as in the grade. Behind a macro gate it sees only
        # the edges of its chip enable, whose duty the drop check prints.
        duty_of = {name.replace("\\", ""): duty for name, duty, _ in duties}
        masters = {}
        for instance, (master, _) in cells.items():
            if MACRO.match(master):
                masters.setdefault(master, []).append(instance)
        if not masters:
            raise SplitError(f"{args.netlist}: no macro")
        clock_pins = 0.0
        macro_leakage = 0.0
        print(f"{'macro':<18} {'count':>5} {'rise_pj':>8} {'fall_pj':>8} {'clk_mw':>8} {'leak_mw':>8}")
        for master in sorted(masters):
            rise, fall, leakage = macro_liberty(os.path.join(args.liberty, f"{master}.lib"))
            count = len(masters[master])
            if args.macro_edges == "every":
                edges = count
            else:
                missing = [name for name in masters[master] if name.replace("\\", "") not in duty_of]
                if missing:
                    raise SplitError(f"{args.drop_log}: no IR_MACRO duty for {missing[0]}")
                edges = sum(duty_of[name.replace("\\", "")] for name in masters[master])
            power = edges * (rise + fall) / args.period_ns
            clock_pins    += power
            macro_leakage += count * leakage
            print(f"{master:<18} {count:5d} {rise:8.3f} {fall:8.3f} {power:8.3f} {count * leakage:8.3f}")
    except (SplitError, DutyError, ReadError) as error:
        verdict(False, "-", str(error))

    # Drop check's cells by kind
    kinds = {"flip-flops": [0.0, 0.0], "clock tree": [0.0, 0.0], "logic and buffers": [0.0, 0.0]}
    unplaced = [name for name in table if name not in cells]
    for instance, (master, leakage, total) in table.items():
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        if instance in network:
            kind = "clock tree"
        elif FLOP.match(master):
            kind = "flip-flops"
        else:
            kind = "logic and buffers"
        kinds[kind][0] += total - leakage
        kinds[kind][1] += leakage
    print()
    print(f"drop check, {len(table)} instances, {len(network)} on the clock network")
    print(f"{'kind':<20} {'dynamic_mw':>10} {'leakage_mw':>10}")
    for kind, (dynamic, leakage) in kinds.items():
        print(f"{kind:<20} {dynamic:10.3f} {leakage:10.4f}")

    # Rows. The sign-off figures give the macros, the tree and the leakage,
    # and the drop check shares out what is left between flops and logic.
    # Every cell's leakage goes to its own row, so the tree's comes off the
    # sign-off's clock group.
    total      = figures["power_mw"]
    macros     = figures["macro_power_mw"]
    tree       = figures["clock_power_mw"] - kinds["clock tree"][1]
    cell_leak  = figures["leakage_power_mw"] - macro_leakage
    remainder  = total - macros - tree - cell_leak
    flop_share = kinds["flip-flops"][0] / (kinds["flip-flops"][0] + kinds["logic and buffers"][0])
    rows = [("macros, clock pins",             clock_pins),
            ("macros, leakage and other pins", macros - clock_pins),
            ("flip-flops",                     remainder * flop_share),
            ("clock tree",                     tree),
            ("logic and buffers",              remainder * (1.0 - flop_share)),
            ("cell leakage",                   cell_leak)]
    drop_leak = sum(leakage for _, leakage in kinds.values())
    print()
    print(f"{'part':<32} {'mW':>8}")
    for name, power in rows:
        print(f"{name:<32} {power:8.3f}")
    print(f"{'sum':<32} {sum(power for _, power in rows):8.3f}")
    print(f"{'sign-off':<32} {total:8.3f}")
    print()
    print(f"macro leakage {macro_leakage:.3f} mW by Liberty, other macro pins "
          f"{macros - clock_pins - macro_leakage:.3f} mW")
    print(f"cell leakage {cell_leak:.4f} mW by sign-off, {drop_leak:.4f} mW in the drop check's table")
    print(f"flop share of the dynamic power of flops and logic {100 * flop_share:.1f}%, "
          f"which shares out {remainder:.3f} mW")
    for name in ("sequential_power_mw", "combinational_power_mw"):
        if name in figures:
            print(f"sign-off's own {name.split('_')[0]} group {figures[name]:.3f} mW, leakage included")

    # Enables of the macros
    print()
    print(f"{'macro instance':<40} {'ce_in duty':>10}")
    for name, duty, origin in duties:
        print(f"{name:<40} {duty:10.3f}  ({origin})")
    group = [duty for name, duty, _ in duties if "u_group_cache" in name]
    if group:
        print(f"group-cache macros, mean {sum(group) / len(group):.3f} of {len(group)}")

    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} instances of the power table are not in the netlist, first {unplaced[0]}")
    if clock_pins > macros or macro_leakage > macros - clock_pins:
        problems.append(f"the macros' Liberty gives more than the sign-off's {macros:.2f} mW in macros")
    if cell_leak < 0:
        problems.append("the sign-off leakage is less than the macros'")
    if remainder < 0:
        problems.append("the macros, the tree and the leakage exceed the sign-off total")
    if abs(drop_leak - cell_leak) > 0.05 * cell_leak:
        problems.append(f"the drop check's cells leak {drop_leak:.4f} mW, the sign-off's {cell_leak:.4f} mW")
    if len(duties) != sum(len(instances) for instances in masters.values()):
        problems.append(f"{len(duties)} IR_MACRO lines for {sum(len(i) for i in masters.values())} macros")
    figure = f"{total:.2f} mW in {len(rows)} parts, flip-flops {remainder * flop_share:.2f} mW"
    verdict(not problems, figure, "; ".join(problems))


if __name__ == "__main__":
    main()
