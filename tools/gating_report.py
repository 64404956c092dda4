#!/usr/bin/env python3
# ============================================================================
# gating_report.py : registers left ungated by synthesis, by reason
# ============================================================================

import argparse
import re
import sys

NAME = "gating_report"

FUNCTIONAL = re.compile(r"behind the clock gate (clockgate\$_\d+)")
OTHER_GATE = re.compile(r"behind the clock gate (\S+)")
FORM       = re.compile(r"\$_(\w+?)_\w*$")
SUMMARY    = re.compile(r"\[SEQ-011\] module (\S+): (\d+) clock gates for (\d+) bits, of which (\d+) keep a "
                        r"multiplexer; no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable")

REASONS = ["no enable", "enable, small set", "enable, late or untimed", "enable, no reason given"]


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


def main():
    parser = argparse.ArgumentParser(description="Registers that synthesis left without a clock gate")
    parser.add_argument("--record", required=True, help="register record of synthesis (synth_registers.tsv)")
    parser.add_argument("--log",    required=True, help="synthesis log with the clock gate summary")
    parser.add_argument("--out",    help="ungated registers, one a line (TSV)")
    args = parser.parse_args()

    try:
        bits    = read_record(args.record)
        summary = read_summary(args.log)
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

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("register\tunit\tform\tclock\treason\n")
            for source, form, _, clock in sorted(ungated):
                reason = "no enable" if "E" not in form else "enable, ungated"
                handle.write(f"{source}\t{unit_of(source)}\t{form}\t{clock}\t{reason}\n")

    verdict(True, f"{len(ungated)} of {len(bits)} registers ungated: {len(no_enable)} without an enable, "
                  f"{len(enabled)} with one ({summary['small']} small sets and {summary['late']} late or "
                  f"untimed by the log, {unexplained} with no reason given)")


if __name__ == "__main__":
    main()
