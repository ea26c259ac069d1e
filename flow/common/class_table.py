#!/usr/bin/env python3
# ===========================================================================
# class_table.py    Table of cell classes from several databases
# ===========================================================================
"""Usage: class_table.py LABEL=TSV ... (each TSV written by cell_classes.tcl)"""

import sys


def read(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"class_table: unparsed line in {path}: {line!r}")
            name, count, area = fields
            rows[name] = (count, float(area))
    for name in ("cells", "utilization_pct"):
        if name not in rows:
            raise SystemExit(f"class_table: {path} has no {name} row")
    return rows


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    columns = []
    for argument in arguments:
        label, _, path = argument.partition("=")
        columns.append((label, read(path)))
    # Classes in order of first appearance, so that a class that an older
    # database lacks (spare) still gets its row.
    names = []
    for _, rows in columns:
        names += [name for name in rows if name not in names]
    names = [name for name in names if name not in ("cells", "utilization_pct")] + ["cells", "utilization_pct"]
    print(f"{'class':<16}" + "".join(f"{label:>18}{'um2':>12}" for label, _ in columns))
    for name in names:
        line = f"{name:<16}"
        for _, rows in columns:
            count, area = rows.get(name, ("-", 0.0))
            if name == "utilization_pct":
                line += f"{'':>18}{area:>11.1f}%"
            else:
                line += f"{count:>18}{area:>12.0f}"
        print(line)


if __name__ == "__main__":
    main(sys.argv[1:])
