#!/usr/bin/env python3
# ===========================================================================
# check_spef.py    Corner scaling of one level's SPEF files
# ===========================================================================
# Usage: check_spef.py TYP.spef SLOW.spef FAST.spef

import re
import sys

FACTORS_SOURCE = "flow/lane/lane.tcl"


def fail(message):
    print(f"check_spef: FAIL {message}")
    sys.exit(1)


def corner_factors():
    with open(FACTORS_SOURCE) as source:
        found = re.search(r"^set corner_cap_factors \{([^}]*)\}", source.read(), re.M)
    if not found:
        fail(f"{FACTORS_SOURCE} sets no corner_cap_factors")
    words = found.group(1).split()
    return {"typ": 1.0, **{corner: float(factor) for corner, factor in zip(words[0::2], words[1::2])}}


def total_capacitance(path):
    nets, total = 0, 0.0
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET "):
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"{path}: cannot read {line.strip()}")
                    total += float(fields[2])
                    nets += 1
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    if nets == 0:
        fail(f"{path} holds no net")
    return nets, total


def main():
    if len(sys.argv) != 4:
        fail("usage: check_spef.py TYP.spef SLOW.spef FAST.spef")
    factors = corner_factors()
    totals = {corner: total_capacitance(path) for corner, path in zip(("typ", "slow", "fast"), sys.argv[1:])}

    # Each file's total net capacitance must stand to the typical file's
    # as its factor does.
    typical_nets, typical_total = totals["typ"]
    failed = False
    for corner, (nets, total) in totals.items():
        ratio = total / typical_total
        print(f"{corner:5} {nets:7d} nets {total:12.3f} pF  ratio {ratio:.4f}  factor {factors[corner]:.4f}")
        if nets != typical_nets or abs(ratio - factors[corner]) > 0.001 * factors[corner]:
            print(f"check_spef: FAIL the {corner} file is not the typical one scaled by {factors[corner]}")
            failed = True
    if failed:
        sys.exit(1)
    print("check_spef: pass")


if __name__ == "__main__":
    main()
