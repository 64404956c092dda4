#!/usr/bin/env python3
# ============================================================================
# strip_spares.py : layout netlist without its unused spare cells
# ============================================================================

import argparse
import re
import sys

PREFIX = "spare_"

# Output pins of the spare kinds: tie cells, the scan flop and the gates
TIE_VALUES  = {"H": "1'b1", "L": "1'b0"}
FLOP_OUTPUT = "QN"
GATE_OUTPUT = "Y"
CONNECTION  = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# An instance statement of a flat netlist starts with its master and name.
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS  = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"FAIL strip_spares {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist without its unused spare instances")
    parser.add_argument("--netlist", required=True, help="layout netlist")
    parser.add_argument("--out",     required=True, help="netlist to write")
    parser.add_argument("--used",    nargs="*", default=[], metavar="NAME", help="spare instances to keep")
    parser.add_argument("--rename",  nargs="*", default=[], metavar="OLD=NEW", help="instances to rename")
    args = parser.parse_args()

    renames = {}
    for item in args.rename:
        old, separator, new = item.partition("=")
        if not separator or not old or not new:
            fail(f"bad --rename '{item}', expected OLD=NEW")
        renames[old] = new
    used = set(args.used)

    try:
        with open(args.netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    # Statements end at ');', so a deleted instance takes all its lines.
    kept       = []
    deleted    = {}
    seen       = set()
    current    = None
    for line in lines:
        if current is not None:
            deleted[current].append(line)
            if line.rstrip().endswith(");"):
                current = None
            continue
        match = STATEMENT.match(line)
        if match and match.group(1) not in KEYWORDS:
            name = plain(match.group(2))
            seen.add(name)
            if name.startswith(PREFIX) and name not in used:
                deleted[name] = [line]
                current = None if line.rstrip().endswith(");") else name
                continue
            if name in renames:
                new = renames[name]
                escaped = new if re.fullmatch(r"[A-Za-z_][\w$]*", new) else "\\" + new
                start, end = match.span(2)
                line = line[:start] + escaped + line[end:]
                if escaped.startswith("\\") and not line[start + len(escaped)].isspace():
                    line = line[:start + len(escaped)] + " " + line[start + len(escaped):]
        kept.append(line)
    if current is not None:
        fail(f"{args.netlist} ends inside an instance statement")

    # An output of a deleted spare that something kept still reads gets a
    # driver: a tie's value, or for a spare flop its scan input, which
    # closes its chain around it. A used spare still on a tie net and the
    # chain neighbours of an unused flop need this.
    read = set()
    for line in kept:
        for _, net in CONNECTION.findall(line):
            read.add(net.strip())
    scan_input = {}
    for name, statement in deleted.items():
        pins = {pin: net.strip() for pin, net in CONNECTION.findall("".join(statement))}
        if FLOP_OUTPUT in pins and "SI" in pins:
            scan_input[pins[FLOP_OUTPUT]] = pins["SI"]
    assigns = []
    for name, statement in deleted.items():
        pins = {pin: net.strip() for pin, net in CONNECTION.findall("".join(statement))}
        for pin, net in pins.items():
            if net not in read:
                continue
            if pin in TIE_VALUES:
                source = TIE_VALUES[pin]
            elif pin == FLOP_OUTPUT and net in scan_input:
                source = scan_input[net]
                while source in scan_input:
                    source = scan_input[source]
            elif pin in (FLOP_OUTPUT, GATE_OUTPUT):
                fail(f"unused spare {name} drives {net}, which a kept instance reads")
            else:
                continue
            # An escaped name ends at white space.
            assigns.append(f" assign {net} = {source}{' ' if source.startswith(chr(92)) else ''};\n")

    if assigns:
        end = max(index for index, line in enumerate(kept) if line.strip() == "endmodule")
        kept[end:end] = assigns

    missing = sorted((used | set(renames)) - seen)
    if missing:
        fail(f"not found in {args.netlist}: {' '.join(missing)}")
    unused_names = sorted(name for name in used if not name.startswith(PREFIX))
    if unused_names:
        fail(f"--used names no spare instance: {' '.join(unused_names)}")
    if not deleted:
        fail(f"no spare instance in {args.netlist}")

    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print(f"strip_spares: {len(deleted)} unused spare instances deleted, {len(used)} kept, "
          f"{len(renames)} renamed, {len(assigns)} nets of deleted spares driven, written to {args.out}")


if __name__ == "__main__":
    main()
