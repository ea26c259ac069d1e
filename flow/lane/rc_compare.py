#!/usr/bin/env python3
# ===========================================================================
# rc_compare.py    Estimated against extracted wires and paths
# ===========================================================================
"""Compare two rc_compare.tcl output folders, the estimate first.

Usage: rc_compare.py ESTIMATE_DIR EXTRACTED_DIR [--drop-max NS] [--slack-min NS] > table.txt

With the bounds, every target endpoint must be in both folders, its
extracted slack at least its estimate less --drop-max and at least
--slack-min; the exit status is 1 otherwise.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:(\d+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)")


def fail(message):
    sys.exit(f"rc_compare: {message}")


def read_nets(folder):
    nets = {}
    path = folder / "nets.tsv"
    if not path.exists():
        fail(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line")
        name, driver, pins, wire, pin = fields
        nets[name] = (driver, int(pins), float(wire), float(pin))
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def read_endpoints(folder):
    endpoints = {}
    group = None
    path = folder / "endpoints.rpt"
    if not path.exists():
        fail(f"missing {path}")
    for line in path.read_text().splitlines():
        if line.startswith("max_delay/setup group"):
            group = line.split()[-1]
            continue
        match = ENDPOINT.match(line)
        if match and group:
            endpoints[(group, match.group(1))] = float(match.group(4))
    if not endpoints:
        fail(f"{path} holds no endpoints")
    return endpoints


def read_paths(folder):
    paths = {}
    path = folder / "paths.rpt"
    if not path.exists():
        fail(f"missing {path}")
    pair = None
    stages = []
    last_pin = None
    for line in path.read_text().splitlines():
        if line.startswith("PAIR "):
            pair = tuple(line.split()[1:3])
            stages = []
            paths[pair] = {"stages": stages, "slack": None}
            continue
        if pair is None:
            continue
        match = SLACK.match(line)
        if match:
            paths[pair]["slack"] = float(match.group(1))
            continue
        match = NET.match(line)
        if match and last_pin is not None:
            last_pin["net"] = match.group(1)
            continue
        match = STAGE.match(line)
        if match and paths[pair]["slack"] is None:
            cap, slew, delay, time, pin, cell = match.group(2, 3, 4, 5, 6, 7)
            last_pin = {"pin": pin, "cell": cell, "cap": float(cap) if cap else None,
                        "slew": float(slew), "delay": float(delay), "time": float(time), "net": None}
            stages.append(last_pin)
    for pair, entry in paths.items():
        if entry["slack"] is None:
            fail(f"{path}: no slack for the path {pair[0]} to {pair[1]}")
    return paths


def read_targets(folder):
    targets = {}
    path = folder / "targets.txt"
    if not path.exists():
        fail(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line")
        targets[fields[0]] = (fields[1], float(fields[2]))
    return targets


def check_targets(estimate_dir, extracted_dir, drop_max, slack_min):
    estimated = read_targets(estimate_dir)
    extracted = read_targets(extracted_dir)
    if not estimated and not extracted:
        fail("no target endpoint in either folder")
    print("Target endpoints, worst path at the slow corner (ns)")
    print(f"bounds: extracted at least the estimate less {drop_max:.3f}, and at least {slack_min:+.3f}")
    print(f"{'endpoint':40s} {'startpoint':40s} {'estimate':>9s} {'extracted':>9s} {'change':>8s}  result")
    failures = 0
    for name in sorted(set(estimated) | set(extracted)):
        if name not in estimated or name not in extracted:
            print(f"{name:40s} missing from the {'estimate' if name not in estimated else 'extraction'}  FAIL")
            failures += 1
            continue
        start, estimate = estimated[name]
        _, slack = extracted[name]
        misses = []
        if slack < estimate - drop_max - 1e-4:
            misses.append(f"{slack - estimate:+.3f} below the estimate")
        if slack < slack_min - 1e-4:
            misses.append(f"under {slack_min:+.3f}")
        result = "FAIL " + ", ".join(misses) if misses else "PASS"
        failures += bool(misses)
        print(f"{name[-40:]:40s} {start[-40:]:40s} {estimate:+9.3f} {slack:+9.3f} {slack - estimate:+8.3f}  {result}")
    print(f"TARGETS {'FAIL' if failures else 'PASS'}: {failures} of {len(set(estimated) | set(extracted))} endpoints miss")
    print()
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Estimated against extracted wires and paths")
    parser.add_argument("estimate_dir", type=Path)
    parser.add_argument("extracted_dir", type=Path)
    parser.add_argument("--drop-max", type=float)
    parser.add_argument("--slack-min", type=float)
    arguments = parser.parse_args()
    estimate_dir, extracted_dir = arguments.estimate_dir, arguments.extracted_dir

    # Targets
    passed = True
    if arguments.drop_max is not None or arguments.slack_min is not None:
        if arguments.drop_max is None or arguments.slack_min is None:
            fail("give both --drop-max and --slack-min")
        passed = check_targets(estimate_dir, extracted_dir, arguments.drop_max, arguments.slack_min)

    # Endpoint slack
    estimated = read_endpoints(estimate_dir)
    extracted = read_endpoints(extracted_dir)
    common = [key for key in extracted if key in estimated and key[0] == "clk"]
    if not common:
        fail("no clk endpoint in both reports")
    differences = [extracted[key] - estimated[key] for key in common]
    worst = sorted(common, key=lambda key: extracted[key])[:15]
    print("Endpoint slack, clk group, slow corner (ns)")
    print(f"endpoints in both: {len(common)}, extracted less estimated: median {statistics.median(differences):+.3f}, "
          f"worst {min(differences):+.3f}, best {max(differences):+.3f}")
    print(f"worst estimated {min(estimated[key] for key in common):+.3f}, "
          f"worst extracted {min(extracted[key] for key in common):+.3f}")
    print(f"{'endpoint':70s} {'estimate':>9s} {'extracted':>9s} {'change':>8s}")
    for key in worst:
        print(f"{key[1][:70]:70s} {estimated[key]:+9.3f} {extracted[key]:+9.3f} {extracted[key] - estimated[key]:+8.3f}")

    # Wire capacitance
    estimated_nets = read_nets(estimate_dir)
    extracted_nets = read_nets(extracted_dir)
    names = [name for name in extracted_nets if name in estimated_nets]
    buckets = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)]
    print()
    print("Wire capacitance at the slow corner by estimated size (fF)")
    print(f"{'estimate':>12s} {'nets':>7s} {'sum estimate':>13s} {'sum extracted':>14s} {'ratio':>6s}")
    for low, high in buckets:
        chosen = [name for name in names if low <= estimated_nets[name][2] < high]
        total_estimate = sum(estimated_nets[name][2] for name in chosen)
        total_extracted = sum(extracted_nets[name][2] for name in chosen)
        ratio = total_extracted / total_estimate if total_estimate else float("nan")
        label = f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}"
        print(f"{label:>12s} {len(chosen):7d} {total_estimate:13.1f} {total_extracted:14.1f} {ratio:6.2f}")

    # Stage delays by estimated slew
    estimated_paths = read_paths(estimate_dir)
    extracted_paths = read_paths(extracted_dir)
    changes = {}
    for pair, entry in extracted_paths.items():
        if pair not in estimated_paths:
            continue
        estimate_stages = {stage["pin"]: stage for stage in estimated_paths[pair]["stages"]}
        for stage in entry["stages"]:
            other = estimate_stages.get(stage["pin"])
            if other is None or other["cap"] is None:
                continue
            changes.setdefault(min(int(other["slew"] / 0.2), 8), []).append(stage["delay"] - other["delay"])
    print()
    print("Stage delay change, extracted less estimated, by estimated slew (ns)")
    print(f"{'slew':>9s} {'stages':>7s} {'mean':>7s} {'90%':>7s} {'max':>7s}")
    for index in sorted(changes):
        values = sorted(changes[index])
        label = f"{index * 0.2:.1f}-{index * 0.2 + 0.2:.1f}" if index < 8 else ">1.6"
        print(f"{label:>9s} {len(values):7d} {sum(values) / len(values):+7.3f} "
              f"{values[int(0.9 * (len(values) - 1))]:+7.3f} {values[-1]:+7.3f}")

    # Paths, stage by stage
    print()
    print("Worst extracted paths, stage delays (ns): estimate / extracted")
    rows = []
    for pair, entry in sorted(extracted_paths.items(), key=lambda item: item[1]["slack"])[:10]:
        if pair not in estimated_paths:
            continue
        estimate_entry = estimated_paths[pair]
        print(f"path {pair[0]} -> {pair[1]}: slack {estimate_entry['slack']:+.3f} / {entry['slack']:+.3f}")
        estimate_stages = {stage["pin"]: stage for stage in estimate_entry["stages"]}
        for stage in entry["stages"]:
            other = estimate_stages.get(stage["pin"])
            if other is None:
                continue
            change = stage["delay"] - other["delay"]
            if abs(change) >= 0.03:
                net = stage["net"] or ""
                wire = extracted_nets.get(net, (None, 0, 0.0, 0.0))[2]
                wire_estimate = estimated_nets.get(net, (None, 0, 0.0, 0.0))[2]
                rows.append((change, stage["pin"], stage["cell"], net, wire_estimate, wire))
                print(f"    {stage['pin'][:60]:60s} {stage['cell']:22s} {other['delay']:6.3f} / {stage['delay']:6.3f}"
                      f"  slew {other['slew']:5.3f} / {stage['slew']:5.3f}  wire {wire_estimate:6.1f} / {wire:6.1f} fF")

    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
