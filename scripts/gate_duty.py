#!/usr/bin/env python3
# ============================================================================
# gate_duty.py : enable duty of clock gates in a workload run
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, open_text

NAME = "gate_duty"

GATE       = re.compile(r"^ICG")
FLOP       = re.compile(r"^(DFF|SDF)")
MACRO      = re.compile(r"^fakeram")
REPEATER   = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
FUNCTIONAL = re.compile(r"^clockgate\$_(\d+)(_group\d+)?$")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
              "supply0", "supply1", "tri"}


class DutyError(Exception):
    pass


def verdict(passed, figure, reason=""):
    if passed:
        print(f"PASS {NAME} {figure}")
        sys.exit(0)
    print(f"FAIL {NAME} {figure} {reason}".rstrip())
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    """Cells of one flat module as {instance: (master, {pin: net})}"""
    text = re.sub(r"/\*.*?\*/", "", open_text(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise DutyError(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", re.search(r"^\s*module\s", text, re.M).end()) + 1:]

    cells   = {}
    aliases = {}
    head    = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", re.S)
    pin     = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            if words and words[0] == "assign":
                match = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*$", statement)
                if match:
                    aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = head.match(statement)
        if not match:
            raise DutyError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        pins = {name: plain(net) for name, net in pin.findall(match.group(3)) if net.strip()}
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise DutyError(f"{path}: no cells")

    # An assign joins two names of one net
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    for master, pins in cells.values():
        for name, net in pins.items():
            pins[name] = root(net)
    return cells


def clock_loads(cells):
    loads = {}
    for instance, (master, pins) in cells.items():
        for name, net in pins.items():
            if name in ("CLK", "clk", "A"):
                loads.setdefault(net, []).append((instance, name))
    return loads


def gate_sinks(cells, loads, gate):
    """Flops and macros clocked by a gate's output, through repeaters, not through another gate"""
    flops, macros = [], []
    queue = [cells[gate][1]["GCLK"]]
    seen  = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if FLOP.match(master) and pin == "CLK":
                flops.append(instance)
            elif MACRO.match(master) and pin == "clk":
                macros.append(instance)
            elif REPEATER.match(master) and pin == "A":
                queue.extend(net for name, net in pins.items() if name == "Y")
    return flops, macros


def gate_kind(name, macros):
    if FUNCTIONAL.match(name):
        return "functional"
    if macros:
        return "macro"
    if "divider_gate" in name:
        return "divider"
    if "group_gate" in name:
        return "group"
    return "other"


# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------

def vcd_bits(path, scope, nets):
    """VCD codes of the given nets of one scope, as {net: (code, width, offset from the right)}"""
    wanted = set(nets)
    found  = {}
    stack  = []
    target = scope.replace("/", ".").split(".")
    header = []
    declaration = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(.+?)\s*\$end")
    handle = open_text(path)
    for line in handle:
        line = line.strip()
        if len(header) < 20:
            header.append(line)
        if line.startswith("$scope"):
            stack.append(line.split()[2])
        elif line.startswith("$upscope"):
            stack.pop()
        elif line.startswith("$var") and stack == target:
            match = declaration.match(line)
            if not match:
                raise DutyError(f"{path}: cannot read '{line[:80]}'")
            width, code = int(match.group(1)), match.group(2)
            parts = plain(match.group(3)).split()
            span  = re.match(r"\[(\d+)(?::(\d+))?\]$", parts[1]) if len(parts) > 1 else None
            if width == 1:
                net = parts[0] + (f"[{span.group(1)}]" if span and span.group(2) is None else "")
                if net in wanted:
                    found[net] = (code, 1, 0)
                continue
            if not span or span.group(2) is None:
                raise DutyError(f"{path}: vector {' '.join(parts)} without a range")
            left, right = int(span.group(1)), int(span.group(2))
            for bit in range(min(left, right), max(left, right) + 1):
                net = f"{parts[0]}[{bit}]"
                if net in wanted:
                    found[net] = (code, width, abs(bit - right))
        elif line.startswith("$enddefinitions"):
            break
    scale = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", " ".join(header))
    if not scale:
        raise DutyError(f"{path}: no timescale")
    unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return handle, found, unit_ns


def count_edges(path, scope, clock, gates):
    """Core clock rises, and for each gate its input clock rises, output rises and
    enable sampled high at each input rise, values taken as they stood at the end
    of each time step so that zero-delay updates in the step of an edge are
    seen after it"""
    nets = {clock}
    for pins in gates.values():
        nets.update(pins[name] for name in ("CLK", "GCLK", "ENA", "SE") if name in pins)
    handle, codes, unit_ns = vcd_bits(path, scope, nets)
    missing = sorted(net for net in nets if net not in codes)
    if missing:
        raise DutyError(f"{path}: {len(missing)} nets not in scope {scope}, first {missing[0]}")

    # Each VCD code feeds one or more slots, a slot a net
    slots   = {net: index for index, net in enumerate(sorted(nets))}
    by_code = {}
    for net, (code, width, offset) in codes.items():
        by_code.setdefault(code, (width, []))[1].append((offset, slots[net]))
    value   = ["x"] * len(slots)
    pending = {}

    clock_slot = slots[clock]
    gate_slots = {name: (slots[pins["CLK"]], slots[pins["GCLK"]], slots[pins["ENA"]],
                         slots[pins["SE"]] if "SE" in pins else None)
                  for name, pins in gates.items()}
    inputs, outputs = {}, {}
    for name, (clock_in, output, _, _) in gate_slots.items():
        inputs.setdefault(clock_in, []).append(name)
        outputs.setdefault(output, []).append(name)
    counts = {name: [0, 0, 0] for name in gates}
    core_rises = 0
    first_time = last_time = None

    def commit():
        nonlocal core_rises
        rising = {slot for slot, new in pending.items() if value[slot] == "0" and new == "1"}
        if clock_slot in rising:
            core_rises += 1
        for slot in rising:
            for name in inputs.get(slot, ()):
                _, _, enable, scan = gate_slots[name]
                counts[name][0] += 1
                if value[enable] == "1" or (scan is not None and value[scan] == "1"):
                    counts[name][2] += 1
            for name in outputs.get(slot, ()):
                counts[name][1] += 1
        for slot, new in pending.items():
            value[slot] = new
        pending.clear()

    for line in handle:
        if not line or line[0] in "$\n ":
            continue
        first = line[0]
        if first == "#":
            commit()
            last_time = int(line[1:])
            if first_time is None:
                first_time = last_time
            continue
        if first in "01xXzZ":
            entry = by_code.get(line[1:].rstrip())
            if entry:
                for _, slot in entry[1]:
                    pending[slot] = first.lower()
            continue
        if first in "bB":
            bits, code = line[1:].split()
            entry = by_code.get(code)
            if entry:
                width, targets = entry
                bits = bits.lower().rjust(width, bits[0].lower() if bits[0] in "xXzZ" else "0")
                for offset, slot in targets:
                    pending[slot] = bits[-1 - offset]
    commit()
    handle.close()
    if not core_rises:
        raise DutyError(f"{path}: the clock {clock} never rises")
    return core_rises, counts, first_time * unit_ns, last_time * unit_ns


# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def banks(instances):
    """Register bits folded into banks, as name[high:low] or name[a,b]"""
    grouped = {}
    for instance in instances:
        name = register_name(instance)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            grouped.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            grouped.setdefault(name, [])
    words = []
    for name in sorted(grouped):
        bits = sorted(grouped[name])
        if not bits:
            words.append(name)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            words.append(f"{name}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{name}[{bits[0]}]")
        else:
            words.append(f"{name}[{','.join(str(bit) for bit in bits)}]")
    return words


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of clock edges at which each clock gate opens in a VCD")
    parser.add_argument("--netlist", required=True, help="flat netlist of the run")
    parser.add_argument("--vcd",     required=True, help="VCD of the workload run on that netlist")
    parser.add_argument("--scope",   default="workload_vcd.bench.dut", help="scope of the design in the VCD")
    parser.add_argument("--clock",   default="clk", help="core clock port")
    parser.add_argument("--high",    type=float, default=90.0, help="duty in percent from which gates are listed")
    parser.add_argument("--out",     help="table of every gate (TSV)")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
        gates = {name: pins for name, (master, pins) in cells.items() if GATE.match(master)}
        if not gates:
            raise DutyError(f"{args.netlist}: no clock gate cell")
        for name, pins in gates.items():
            if "CLK" not in pins or "GCLK" not in pins or "ENA" not in pins:
                raise DutyError(f"{args.netlist}: gate {name} lacks CLK, ENA or GCLK")
        loads  = clock_loads(cells)
        sinks  = {name: gate_sinks(cells, loads, name) for name in gates}
        flops  = [name for name, (master, _) in cells.items() if FLOP.match(master)]
        core_rises, counts, first_time, last_time = count_edges(args.vcd, args.scope, args.clock, gates)
    except (DutyError, ReadError, OSError) as error:
        verdict(False, "-", str(error))

    # Table of every gate
    rows = []
    for name in sorted(gates, key=lambda name: (gate_kind(name, sinks[name][1]),
                                                int(FUNCTIONAL.match(name).group(1)) if FUNCTIONAL.match(name) else 0,
                                                name)):
        input_rises, pulses, sampled = counts[name]
        kind = gate_kind(name, sinks[name][1])
        rows.append({"gate": name, "kind": kind, "flops": len(sinks[name][0]), "macros": len(sinks[name][1]),
                     "input_rises": input_rises, "pulses": pulses, "enable_high": sampled,
                     "duty": 100.0 * pulses / core_rises,
                     "duty_input": 100.0 * pulses / input_rises if input_rises else 0.0})
    if args.out:
        columns = ["gate", "kind", "flops", "macros", "input_rises", "pulses", "enable_high", "duty", "duty_input"]
        with open(args.out, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in rows:
                handle.write("\t".join(f"{row[column]:.3f}" if isinstance(row[column], float) else str(row[column])
                                       for column in columns) + "\n")

    # Pulses and sampled enables must agree
    disagree = [row["gate"] for row in rows if abs(row["pulses"] - row["enable_high"]) > 1]

    # Summary
    functional = [row for row in rows if row["kind"] == "functional"]
    gated_bits = sum(row["flops"] for row in functional)
    mean = sum(row["duty"] * row["flops"] for row in functional) / gated_bits if gated_bits else 0.0
    print(f"run {first_time:.1f} ns to {last_time:.1f} ns, {core_rises} rising edges of {args.clock}")
    print(f"registers {len(flops)}, behind a functional gate {gated_bits} "
          f"({100.0 * gated_bits / len(flops):.1f}%), {len(functional)} functional gates")
    print(f"bit-weighted mean duty of the functional gates {mean:.1f}% of {args.clock} edges")
    print()
    units = {}
    for row in functional:
        for flop in sinks[row["gate"]][0]:
            unit = flop.split(".")[0] if flop.startswith("u_") else "(top)"
            units.setdefault(unit, []).append(row["duty"])
    print(f"{'unit':<16} {'gated':>6} {'mean_duty_%':>11}")
    for unit, duties in sorted(units.items()):
        print(f"{unit:<16} {len(duties):6d} {sum(duties) / len(duties):11.1f}")
    print()
    print(f"{'gate':<52} {'kind':<10} {'flops':>6} {'macros':>6} {'duty_%':>7} {'of_input_%':>10}")
    for row in rows:
        if row["kind"] != "functional":
            print(f"{row['gate']:<52} {row['kind']:<10} {row['flops']:6d} {row['macros']:6d} "
                  f"{row['duty']:7.1f} {row['duty_input']:10.1f}")
    print()
    high = [row for row in functional if row["duty"] >= args.high]
    print(f"functional gates at or above {args.high:g}%: {len(high)}, {sum(row['flops'] for row in high)} registers")
    for row in sorted(high, key=lambda row: -row["duty"]):
        print(f"  {row['gate']:<20} {row['duty']:6.1f}% {row['flops']:5d}  {' '.join(banks(sinks[row['gate']][0]))}")

    figure = (f"{len(gates)} gates, {gated_bits} of {len(flops)} registers behind functional gates, "
              f"mean duty {mean:.1f}%, {len(high)} at or above {args.high:g}%")
    if disagree:
        verdict(False, figure, f"output pulses and sampled enables differ at {len(disagree)} gates, first {disagree[0]}")
    verdict(True, figure)


if __name__ == "__main__":
    main()
