#!/usr/bin/env python3
# ============================================================================
# clock_against_base.py : ECO 2 clock figures beside the base's
# ============================================================================

import argparse
import csv
import os
import statistics
import sys


def fail(message):
    print("FAIL clock_against_base " + message)
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail("cannot read " + path)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# ----------------------------------------------------------------------------
# Clock tree: insertion at every sink, by mode, corner and set
# ----------------------------------------------------------------------------

def sink_tables(folder):
    tables = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tsv"):
            mode, corner = name[:-4].split(".")
            rows = read_rows(os.path.join(folder, name))
            tables[(mode, corner)] = {row["pin"]: (row["set"], float(row["insertion_ps"])) for row in rows}
    if not tables:
        fail("no sink table in " + folder)
    return tables


def compare_tree(base_folder, eco_folder):
    base = sink_tables(base_folder)
    eco = sink_tables(eco_folder)
    if sorted(base) != sorted(eco):
        fail("the two folders hold different modes and corners")
    print("Insertion at the sinks in ps, base against ECO 2 (skew is max - min of the set)")
    print("%-6s %-8s %-8s %6s %17s %17s %17s %15s" % ("mode", "corner", "set", "sinks", "max base/eco",
                                                      "skew base/eco", "mean base/eco", "largest move"))
    for key in sorted(base):
        if sorted(base[key]) != sorted(eco[key]):
            missing = sorted(set(base[key]) ^ set(eco[key]))
            fail("%s %s: the sinks differ, first %s" % (key[0], key[1], missing[0]))
        for kind in sorted({entry[0] for entry in base[key].values()}):
            pins = [pin for pin, entry in base[key].items() if entry[0] == kind]
            before = [base[key][pin][1] for pin in pins]
            after = [eco[key][pin][1] for pin in pins]
            moves = [(abs(b - a), pin, a - b) for pin, b, a in zip(pins, before, after)]
            largest = max(moves)
            print("%-6s %-8s %-8s %6d %8.1f/%-8.1f %8.1f/%-8.1f %8.1f/%-8.1f %+7.1f %s" % (
                key[0], key[1], kind, len(pins), max(before), max(after),
                max(before) - min(before), max(after) - min(after),
                statistics.mean(before), statistics.mean(after), largest[2], largest[1]))


# ----------------------------------------------------------------------------
# Port registers: mean, earliest and latest arrival by interface
# ----------------------------------------------------------------------------

def compare_ports(base_folder, eco_folder):
    base = {(r["mode"], r["corner"], r["interface"]): r for r in read_rows(os.path.join(base_folder, "port_clock.tsv"))}
    eco = {(r["mode"], r["corner"], r["interface"]): r for r in read_rows(os.path.join(eco_folder, "port_clock.tsv"))}
    if sorted(base) != sorted(eco):
        fail("the two port tables hold different rows")
    print("Clock arrival at the port registers in ps, base against ECO 2")
    print("%-6s %-6s %-10s %9s %17s %17s %17s" % ("mode", "corner", "interface", "registers",
                                                  "mean base/eco", "earliest base/eco", "latest base/eco"))
    for key in sorted(base):
        b, e = base[key], eco[key]
        if b["registers"] != e["registers"]:
            fail("%s: %s registers in the base, %s after ECO 2" % (" ".join(key), b["registers"], e["registers"]))
        print("%-6s %-6s %-10s %9s %8.1f/%-8.1f %8.1f/%-8.1f %8.1f/%-8.1f" % (
            key[0], key[1], key[2], b["registers"],
            float(b["mean_ps"]), float(e["mean_ps"]), float(b["earliest_ps"]), float(e["earliest_ps"]),
            float(b["latest_ps"]), float(e["latest_ps"])))


parser = argparse.ArgumentParser(description="ECO 2 clock figures beside the base's")
parser.add_argument("kind", choices=["tree", "ports"])
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
arguments = parser.parse_args()
if arguments.kind == "tree":
    compare_tree(arguments.base, arguments.eco)
else:
    compare_ports(arguments.base, arguments.eco)
