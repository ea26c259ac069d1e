#!/usr/bin/env python3
# ===========================================================================
# flat_table.py    Table of the flat timing runs
# ===========================================================================

import os
import sys
from pathlib import Path

RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
if os.environ.get("FLAT_RUNS"):
    RUNS = os.environ["FLAT_RUNS"].split()
GROUPS = ["capture", "reference", "line", "map", "results", "pass", "ring", "resets", "scan", "clocks"]
FIELDS = {"overall": 4, "hop": 11, "group": 4, "arrival": 4, "reference": 5, "budget": 9, "result": 2}


def read_run(path):
    rows = {kind: [] for kind in FIELDS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
        rows[fields[0]].append(fields[1:])
    if len(rows["result"]) != 1:
        raise ValueError(f"{path}: no result line, so the run did not finish")
    return rows


def main(folder):
    folder = Path(folder)
    runs = {}
    problems = []
    for name in RUNS:
        path = folder / f"{name}.tsv"
        if not path.is_file():
            problems.append(f"{path} missing")
            continue
        try:
            runs[name] = read_run(path)
        except ValueError as error:
            problems.append(str(error))

    width = 17
    print(f"Flat timing in {folder} (worst slack in ns, setup / hold)")
    print(f"{'group':<30}" + "".join(f"{name:>{width}}" for name in RUNS))

    def cell(name, pick):
        return pick(runs[name]) if name in runs else "missing"

    def overall(rows):
        found = {side: value for _, side, value in rows["overall"]}
        return f"{found.get('setup', '-')} / {found.get('hold', '-')}"

    print(f"{'overall':<30}" + "".join(f"{cell(name, overall):>{width}}" for name in RUNS))
    for group in GROUPS:
        def pick(rows, group=group):
            for found, setup, hold in rows["group"]:
                if found == group:
                    return f"{setup} / {hold}"
            return "absent"
        print(f"{group:<30}" + "".join(f"{cell(name, pick):>{width}}" for name in RUNS))

    print()
    print("Clock skew between exchanging registers (ns, capture less launch, min / max)")
    hops = [fields[0] for fields in runs[next(iter(runs))]["hop"] if fields[0].startswith("clocks/")] if runs else []
    for hop in hops:
        def pick(rows, hop=hop):
            for fields in rows["hop"]:
                if fields[0] == hop:
                    return f"{fields[8]} / {fields[9]}"
            return "absent"
        print(f"{hop.split('/', 1)[1]:<30}" + "".join(f"{cell(name, pick):>{width}}" for name in RUNS))

    print()
    print("Outside delay at the lane pins (ns, max / min), * where the run's lane budget does not cover it")
    classes = []
    for rows in runs.values():
        for fields in rows["budget"]:
            if fields[0] not in classes:
                classes.append(fields[0])
    for pins in classes:
        def pick(rows, pins=pins):
            for fields in rows["budget"]:
                if fields[0] == pins:
                    return f"{fields[3]} / {fields[4]}" + ("" if fields[7] == "yes" else " *")
            return "-"
        print(f"{pins:<30}" + "".join(f"{cell(name, pick):>{width}}" for name in RUNS))

    print()
    print("Lane budgets of each run (ns, min, max)")
    for pins in classes:
        def pick(rows, pins=pins):
            for fields in rows["budget"]:
                if fields[0] == pins:
                    return f"{fields[6]}, {fields[5]}"
            return "-"
        print(f"{pins:<30}" + "".join(f"{cell(name, pick):>{width}}" for name in RUNS))

    print()
    for name in RUNS:
        result = runs[name]["result"][0][0] if name in runs else "missing"
        print(f"{name:<12} {result}")
        if result != "PASS" and name in runs:
            problems.append(f"{name}: {result}, see {folder / (name + '.rpt')}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
