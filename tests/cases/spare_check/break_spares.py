#!/usr/bin/env python3
# ============================================================================
# break_spares.py : final DEF with one spare cell miswired
# ============================================================================

import argparse
import re
import sys


def net_statement(text, name):
    match = re.search(r"^\s*- %s \(.*?;" % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit(f"break_spares: no net {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description="copy a final DEF with one spare cell miswired")
    parser.add_argument("--def",     dest="def_file", required=True)
    parser.add_argument("--kind",    required=True, choices=["flop_d", "gate_output"])
    parser.add_argument("--cluster", default="0", help="grid cluster to break")
    parser.add_argument("--out",     required=True)
    args = parser.parse_args()

    text   = open(args.def_file).read()
    prefix = f"spare_{args.cluster}"
    low    = net_statement(text, f"{prefix}_low")
    high   = net_statement(text, f"{prefix}_high")

    if args.kind == "flop_d":
        # The first spare flop's D leaves the TIELO net for the TIEHI net.
        pin = f"( {prefix}_flop_0 D )"
        if pin not in low.group(0):
            sys.exit(f"break_spares: {pin} is not on {prefix}_low")
        new_low  = low.group(0).replace(" " + pin, "", 1)
        new_high = high.group(0).replace(f"( {prefix}_tiehi H )", f"( {prefix}_tiehi H ) {pin}", 1)
        text = text.replace(low.group(0), new_low, 1).replace(high.group(0), new_high, 1)
    else:
        # The first spare inverter's open output joins the TIELO net, which
        # has loads.
        pin = f"( {prefix}_inv_0 Y )"
        new_low = low.group(0).replace(f"( {prefix}_tielo L )", f"( {prefix}_tielo L ) {pin}", 1)
        text = text.replace(low.group(0), new_low, 1)

    open(args.out, "w").write(text)
    print(f"break_spares: {args.out} has {pin} moved ({args.kind})")


if __name__ == "__main__":
    main()
