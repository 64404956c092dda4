#!/usr/bin/env python3
# ============================================================================
# gating_report.py : registers left ungated by synthesis, by reason
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys

NAME = "gating_report"

FUNCTIONAL = re.compile(r"behind the clock gate (clockgate\$_\d+)")
OTHER_GATE = re.compile(r"behind the clock gate (\S+)")
FORM       = re.compile(r"\$_(\w+?)_\w*$")
SUMMARY    = re.compile(r"\[SEQ-011\] module (\S+): (\d+) clock gates for (\d+) bits, of which (\d+) keep a "
                        r"multiplexer; no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable")

REASONS = ["no enable", "enable, small set", "enable, late or untimed", "enable, no reason given"]

# Stage netlist of synthesis (stages/cells.v)
ASSIGN   = re.compile(r"^assign (.+?)=(.+);$")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(?:#\((.*?)\)\s+)?(\\?\S+)\s+\((.*)\);$")
PIN      = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
NET      = re.compile(r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?"
                      r"|(\d+)'[bhd][0-9a-fA-FxXzZ_]+")
OPERATOR = re.compile(r"^[\s~&^|(){},]*$")
DECLARE  = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(?:\\(\S+)|([A-Za-z_][\w$]*))\s*;")
REPEAT   = re.compile(r"(?<!')\b(\d+)\s*\{([^{}]*)\}")
INPUT_PINS = {"$fa": ("A", "B", "C"), "$alu": ("A", "B", "CI", "BI")}

CAUSES  = ["listed as an exception", "behind a gate with a generated clock", "enable reads an untimed input",
           "no cause found"]


class ReportError(Exception):
    pass


def verdict(passed, figure, reason=""):
    if passed:
        print(f"PASS {NAME} {figure}")
        sys.exit(0)
    print(f"FAIL {NAME} {figure} {reason}".rstrip())
    sys.exit(1)


def unit_of(source):
    first = source.split(".")[0]
    return first if first.startswith("u_") else "(top)"


def read_record(path):
    """Kept register bits as (source, cell form, gate or None, clock)"""
    bits = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot open {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        source, fate, instance, _, _, detail = fields
        if fate != "kept":
            continue
        form = FORM.search(instance)
        if not form:
            raise ReportError(f"{path}:{number}: no cell form in '{instance}'")
        gate  = FUNCTIONAL.search(detail)
        clock = OTHER_GATE.search(detail)
        bits.append((source, form.group(1), gate.group(1) if gate else None,
                     clock.group(1) if clock and not gate else "-"))
    if not bits:
        raise ReportError(f"{path}: no kept register")
    return bits


def read_summary(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot open {path}: {error.strerror}")
    found = SUMMARY.findall(text)
    if len(found) != 1:
        raise ReportError(f"{path}: expected one clock gate summary line, found {len(found)}")
    module, gates, gated, kept_mux, small, late = found[0]
    return {"gates": int(gates), "gated": int(gated), "kept_mux": int(kept_mux),
            "small": int(small), "late": int(late)}


def declared_widths(lines):
    """Bit range of every declared wire and port, as (most, least)"""
    widths = {}
    for line in lines:
        match = DECLARE.match(line)
        if match:
            most, least, escaped, plain = match.groups()
            widths[escaped or plain] = (int(most), int(least)) if most is not None else None
    return widths


def unroll(text):
    """A replication (n{..}) written out"""
    while True:
        match = REPEAT.search(text)
        if not match:
            return text
        text = text[:match.start()] + ", ".join([match.group(2)] * int(match.group(1))) + text[match.end():]


def expand(text, widths):
    """Bits of a Verilog expression, most significant first; None for a constant bit"""
    text = unroll(text)
    bits = []
    for match in NET.finditer(text):
        escaped, escaped_index, plain, plain_index, constant_width = match.groups()
        if constant_width:
            bits.extend([None] * int(constant_width))
            continue
        name  = escaped or plain
        index = escaped_index or plain_index
        if index and ":" not in index:
            bits.append(name + index)
            continue
        if index:
            most, least = (int(value) for value in index[1:-1].split(":"))
        elif widths.get(name):
            most, least = widths[name]
        else:
            bits.append(name)
            continue
        step = -1 if most >= least else 1
        bits.extend(f"{name}[{bit}]" for bit in range(most, least + step, step))
    return bits


def read_stage(path):
    """Fan-in of every net bit, and each register as ((enable, polarity), clock)"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot open {path}: {error.strerror}")
    widths    = declared_widths(lines)
    fan_in    = {}
    registers = {}
    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        # Logic and wiring
        if stripped.startswith("assign "):
            match = ASSIGN.match(stripped)
            if not match or not OPERATOR.match(NET.sub("", unroll(match.group(2)))):
                raise ReportError(f"{path}:{number}: cannot read '{stripped[:80]}'")
            targets = expand(match.group(1), widths)
            sources = expand(match.group(2), widths)
            if re.search(r"[~&^|]", match.group(2)):
                if len(targets) != 1:
                    raise ReportError(f"{path}:{number}: logic on {len(targets)} bits at once")
                fan_in[targets[0]] = [bit for bit in sources if bit]
            else:
                # A copy or a concatenation, bit to bit from the least significant end
                for target, source in zip(reversed(targets), reversed(sources)):
                    fan_in[target] = [source] if source else []
            continue

        # Cells of synthesis. Kit cells and macros end a cone, as registers do.
        if not stripped.startswith(("\\$", "$")):
            continue
        match = INSTANCE.match(stripped)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{stripped[:80]}'")
        kind = match.group(1).lstrip("\\")
        pins = dict(PIN.findall(match.group(4)))
        if kind in ("$dff", "$dffe"):
            query = expand(pins.get("Q", ""), widths)
            if "WIDTH(32'd1)" not in (match.group(2) or "") or len(query) != 1 or not query[0] or "CLK" not in pins:
                raise ReportError(f"{path}:{number}: register cell of an unknown form")
            enable = None
            if kind == "$dffe":
                bits     = expand(pins.get("EN", ""), widths)
                polarity = re.search(r"EN_POLARITY\(1'h(\d)\)", match.group(2))
                if len(bits) != 1 or not bits[0] or not polarity:
                    raise ReportError(f"{path}:{number}: enable of an unknown form")
                enable = (bits[0], polarity.group(1))
            registers[query[0]] = (enable, " ".join(bit or "0" for bit in expand(pins["CLK"], widths)))
        elif kind in INPUT_PINS:
            sources = [bit for pin in INPUT_PINS[kind] for bit in expand(pins.get(pin, ""), widths) if bit]
            for pin, value in pins.items():
                if pin not in INPUT_PINS[kind]:
                    for target in expand(value, widths):
                        if target:
                            fan_in[target] = sources
        else:
            raise ReportError(f"{path}:{number}: cell {kind} of no known function")
    if not registers:
        raise ReportError(f"{path}: no register cell")
    return fan_in, registers


def reaches(start, targets, fan_in, registers, memo):
    """The inputs of targets that the cone of start reads, back to registers, macros and ports"""
    stack    = [start]
    visiting = set()
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        sources = fan_in.get(net)
        if net in targets or net in registers or sources is None:
            memo[net] = frozenset([net]) & targets
            stack.pop()
            continue
        pending = [source for source in sources if source not in memo]
        if pending:
            if net in visiting:
                raise ReportError(f"a loop of logic through {net}")
            visiting.add(net)
            stack.extend(pending)
            continue
        memo[net] = frozenset().union(*(memo[source] for source in sources))
        visiting.discard(net)
        stack.pop()
    return memo[start]


def read_patterns(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot open {path}: {error.strerror}")
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def sort_by_cause(bits, stage, patterns, min_bits, untimed, generated_gates):
    """Cause and bank width of each ungated register with an enable"""
    fan_in, registers = stage
    banks = collections.Counter()
    for source, form, _, _ in bits:
        if "E" in form:
            if source not in registers or registers[source][0] is None:
                raise ReportError(f"the stage netlist has no register with an enable for {source}")
            banks[registers[source][0] + (registers[source][1],)] += 1

    memo   = {}
    causes = {}
    for source, form, gate, clock in bits:
        if gate or "E" not in form:
            continue
        enable, clock_net = registers[source]
        width = banks[enable + (clock_net,)]
        bank  = 0 if width >= min_bits else (1 if width > 2 else 2)
        plain = re.sub(r"\[\d+\]", "", source)
        if any(fnmatch.fnmatchcase(plain, pattern) or fnmatch.fnmatchcase(source, pattern) for pattern in patterns):
            cause = CAUSES[0]
        elif any(name in clock for name in generated_gates):
            cause = CAUSES[1]
        elif reaches(enable[0], untimed, fan_in, registers, memo):
            cause = CAUSES[2]
        else:
            cause = CAUSES[3]
        causes[source] = (cause, bank)
    return causes


def main():
    parser = argparse.ArgumentParser(description="Registers that synthesis left without a clock gate")
    parser.add_argument("--record", required=True, help="register record of synthesis (synth_registers.tsv)")
    parser.add_argument("--log",    required=True, help="synthesis log with the clock gate summary")
    parser.add_argument("--out",    help="ungated registers, one a line (TSV)")
    parser.add_argument("--stage",  help="stage netlist with the register enables (stages/cells.v); "
                                         "sorts the ungated registers with an enable by cause")
    parser.add_argument("--except-list", help="register patterns that synthesis was told to leave ungated")
    parser.add_argument("--min-bits", type=int, help="least bank width that synthesis was given")
    parser.add_argument("--untimed", default="", help="inputs that the constraints leave untimed, comma separated")
    parser.add_argument("--generated-gate", action="append", default=[],
                        help="clock gate instance whose output carries a generated clock")
    args = parser.parse_args()
    if args.stage and args.min_bits is None:
        verdict(False, "-", "--stage needs --min-bits")

    try:
        bits    = read_record(args.record)
        summary = read_summary(args.log)
        causes  = {}
        if args.stage:
            patterns = read_patterns(args.except_list) if args.except_list else []
            untimed  = frozenset(name for name in args.untimed.split(",") if name)
            causes   = sort_by_cause(bits, read_stage(args.stage), patterns, args.min_bits, untimed,
                                     args.generated_gate)
    except ReportError as error:
        verdict(False, "-", str(error))

    # Gated bits and gates, as the record has them, against the log
    gated = [bit for bit in bits if bit[2]]
    gates = {bit[2] for bit in gated}
    if len(gated) != summary["gated"] or len(gates) != summary["gates"]:
        verdict(False, "-", f"the record has {len(gates)} gates for {len(gated)} bits, "
                            f"the log {summary['gates']} for {summary['gated']}")

    # The record tells whether an ungated register has an enable. Which
    # enables were small sets and which were late it does not say, only the
    # log's totals do, so those two reasons are counted for the whole design.
    ungated  = [bit for bit in bits if not bit[2]]
    no_enable = [bit for bit in ungated if "E" not in bit[1]]
    enabled   = [bit for bit in ungated if "E" in bit[1]]
    unexplained = len(enabled) - summary["small"] - summary["late"]
    if unexplained < 0:
        verdict(False, "-", f"the log names {summary['small'] + summary['late']} ungated enabled bits, "
                            f"the record has {len(enabled)}")

    units = sorted({unit_of(bit[0]) for bit in ungated} | {unit_of(bit[0]) for bit in gated})
    print(f"{'unit':<16} {'kept':>6} {'gated':>6} {'no enable':>10} {'enable, ungated':>16}")
    for unit in units:
        kept = sum(1 for bit in bits if unit_of(bit[0]) == unit)
        print(f"{unit:<16} {kept:6d} {sum(1 for bit in gated if unit_of(bit[0]) == unit):6d} "
              f"{sum(1 for bit in no_enable if unit_of(bit[0]) == unit):10d} "
              f"{sum(1 for bit in enabled if unit_of(bit[0]) == unit):16d}")
    print(f"{'all':<16} {len(bits):6d} {len(gated):6d} {len(no_enable):10d} {len(enabled):16d}")
    print()
    print("ungated registers by reason")
    print(f"  {'no enable':<26} {len(no_enable):6d}   record, cell form without enable")
    print(f"  {'enable, small set':<26} {summary['small']:6d}   log, whole design")
    print(f"  {'enable, late or untimed':<26} {summary['late']:6d}   log, whole design")
    print(f"  {'enable, no reason given':<26} {unexplained:6d}   record less the log's two counts")

    # Causes from the stage netlist. Synthesis names none, so each is read
    # off the enable's cone and the gate before the register.
    if causes:
        table  = collections.Counter(causes.values())
        widths = [f"{args.min_bits} bits or more", f"3 to {args.min_bits - 1} bits", "1 or 2 bits"]
        print()
        print("ungated registers with an enable, by cause and width of the bank that shares the enable")
        print(f"  {'cause':<38} " + " ".join(f"{width:>14}" for width in widths) + f" {'all':>6}")
        for cause in CAUSES:
            row = [table[(cause, bank)] for bank in range(3)]
            print(f"  {cause:<38} " + " ".join(f"{count:14d}" for count in row) + f" {sum(row):6d}")
        small = table[(CAUSES[3], 1)] + table[(CAUSES[3], 2)]
        state = "equal to" if small == summary["small"] else "NOT equal to"
        print(f"  no cause found, narrower than {args.min_bits} bits: {small}, {state} the log's small sets "
              f"({summary['small']})")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("register\tunit\tform\tclock\treason" + ("\tcause\tbank" if causes else "") + "\n")
            for source, form, _, clock in sorted(ungated):
                reason = "no enable" if "E" not in form else "enable, ungated"
                cause, bank = causes.get(source, ("-", None))
                extra  = f"{cause}\t{['wide', 'narrow', 'one or two'][bank] if bank is not None else '-'}"
                handle.write(f"{source}\t{unit_of(source)}\t{form}\t{clock}\t{reason}"
                             + (f"\t{extra}" if causes else "") + "\n")

    figure = (f"{len(ungated)} of {len(bits)} registers ungated: {len(no_enable)} without an enable, "
              f"{len(enabled)} with one ({summary['small']} small sets and {summary['late']} late or "
              f"untimed by the log, {unexplained} with no reason given)")
    if causes:
        found = sum(1 for cause, _ in causes.values() if cause != CAUSES[3])
        figure += f"; {found} of {len(causes)} with an enable have a cause in the stage netlist"
    verdict(True, figure)


if __name__ == "__main__":
    main()
