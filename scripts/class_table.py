#!/usr/bin/env python3
# ============================================================================
# class_table.py : worst slack of each path class, side by side, as RST
# ============================================================================

# Reads the path_classes.tsv files that make path-classes writes (mode,
# corner, class, "setup", slack, start, end, "hold", slack, start, end) and
# prints one RST table with the worst setup and hold slack of each class,
# mode and corner for every file given, in the order given. Every file must
# hold the same rows; a missing or unreadable row fails.
#
#   python3 scripts/class_table.py LABEL=FILE [LABEL=FILE ...]

import sys

NAME = "class_table"


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 11 or fields[3] != "setup" or fields[7] != "hold":
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        for slack in (fields[4], fields[8]):
            if slack != "none":
                try:
                    float(slack)
                except ValueError:
                    fail(f"{path}:{number}: slack '{slack}' is not a number")
        rows[tuple(fields[0:3])] = (fields[4], fields[8])
    if not rows:
        fail(f"{path}: no row")
    return rows


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        fail("usage: class_table.py LABEL=FILE [LABEL=FILE ...]")
    labels, tables = [], []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        labels.append(label)
        tables.append(read(path))
    keys = list(tables[0])
    for label, table in zip(labels, tables):
        if set(table) != set(keys):
            fail(f"{label} holds other rows than {labels[0]}")

    # One row a mode and class, one column a check and corner, each cell
    # the files' slacks in ps joined by " / "; a class with no constrained
    # path in any file and corner is left out and named below the table.
    def cell(value):
        return value if value == "none" else f"{float(value):+.1f}"

    corners = []
    for key in keys:
        if key[1] not in corners:
            corners.append(key[1])
    lines, empty = [], []
    for mode, klass in dict.fromkeys((key[0], key[2]) for key in keys):
        values = [[table[(mode, corner, klass)][side] for table in tables]
                  for side in (0, 1) for corner in corners]
        if all(value == "none" for group in values for value in group):
            empty.append(f"{mode} {klass}")
            continue
        lines.append([mode, klass] + [" / ".join(cell(value) for value in group) for group in values])
    head  = ["Mode", "Class"] + [f"{side} {corner}" for side in ("Setup", "Hold") for corner in corners]
    width = [max(len(row[column]) for row in [head] + lines) for column in range(len(head))]
    rule  = "  ".join("=" * size for size in width)
    print(rule)
    print("  ".join(text.ljust(size) for text, size in zip(head, width)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip())
    print(rule)
    print()
    print(f"Cells: {' / '.join(labels)}, slack in ps.")
    if empty:
        print(f"No constrained path in any: {', '.join(empty)}.")
    print(f"PASS {NAME} {len(keys)} rows of {len(labels)} files")


if __name__ == "__main__":
    main()
