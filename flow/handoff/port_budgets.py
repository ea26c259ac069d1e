#!/usr/bin/env python3
# ===========================================================================
# port_budgets.py    Lane port budgets as a CSV table
# ===========================================================================
# Usage: port_budgets.py CONFIG LEF OUT.csv MODE=SDC [MODE=SDC ...]

import csv
import fnmatch
import re
import sys
import tomllib

COLUMNS = ["pattern", "direction", "mode", "clock", "early_ns", "late_ns", "against",
           "driver", "load_ff", "port_count", "ports"]

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
CREATE_CLOCK = re.compile(r"^create_clock\s.*-name (\S+)\s.*\[get_ports \{([^}]+)\}\]$")
PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]")


def fail(message):
    print(f"port_budgets: FAIL {message}")
    sys.exit(1)


def lef_pins(path):
    pins = []
    with open(path) as lef:
        for line in lef:
            found = re.match(r"^\s*PIN (\S+)\s*$", line)
            if found and found.group(1) not in ("VDD", "VSS"):
                pins.append(found.group(1))
    if not pins:
        fail(f"{path} holds no signal pins")
    return pins


def sdc_clocks(path):
    """Port to clock for input and output delays, and for clock sources."""
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    delays = {"input": {}, "output": {}}
    sources = {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            found = CREATE_CLOCK.match(line)
            if not found:
                fail(f"{path}: cannot read {line}")
            for port in found.group(2).split():
                sources[port] = found.group(1)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = DELAY.match(line)
            clock = CLOCK.search(line)
            ports = PORTS.findall(line)
            if not found or not clock or not ports:
                fail(f"{path}: cannot read {line}")
            for group in ports:
                for port in group.split():
                    delays[found.group(1)].setdefault(port, set()).add(clock.group(1))
    if not sources:
        fail(f"{path} creates no clock")
    return delays, sources


def main():
    if len(sys.argv) < 5:
        fail("usage: port_budgets.py CONFIG LEF OUT.csv MODE=SDC [MODE=SDC ...]")
    config_path, lef_path, out_path = sys.argv[1:4]
    modes = dict(argument.split("=", 1) for argument in sys.argv[4:])

    with open(config_path, "rb") as config:
        entries = tomllib.load(config).get("timing", {}).get("port", [])
    if not entries:
        fail(f"{config_path} has no [[timing.port]] entries")
    pins = lef_pins(lef_path)
    mode_clocks = {mode: sdc_clocks(path) for mode, path in modes.items()}

    rows = []
    for entry in entries:
        pattern = entry["name"]
        matched = [pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)]
        if not matched:
            fail(f"{pattern} matches no pin of {lef_path}")
        if "input_ns" in entry or "driver" in entry:
            direction, budget = "input", entry.get("input_ns")
        elif "output_ns" in entry or "load_ff" in entry:
            direction, budget = "output", entry.get("output_ns")
        else:
            fail(f"{pattern} gives neither a driver, a load nor a budget")
        early, late = budget if budget else ("", "")

        # An entry with modes holds only in those; the others come from
        # another entry of the same name.
        entry_modes = entry.get("modes", list(mode_clocks))
        unknown = [mode for mode in entry_modes if mode not in mode_clocks]
        if unknown:
            fail(f"{pattern} names modes {unknown} that no SDC was given for")
        for mode, (delays, sources) in mode_clocks.items():
            if mode not in entry_modes:
                continue
            by_clock = {}
            for pin in matched:
                clocks = delays[direction].get(pin) or ({sources[pin]} if pin in sources else set())
                if budget and not clocks:
                    fail(f"{pin} has a budget but no {direction} delay in the {mode} SDC")
                for clock in sorted(clocks) or [""]:
                    by_clock.setdefault(clock, []).append(pin)
            for clock, ports in sorted(by_clock.items()):
                rows.append({
                    "pattern": pattern, "direction": direction, "mode": mode, "clock": clock,
                    "early_ns": early, "late_ns": late,
                    "against": entry.get("against", "mean") if budget else "",
                    "driver": entry.get("driver", ""), "load_ff": entry.get("load_ff", ""),
                    "port_count": len(ports), "ports": " ".join(ports),
                })

    with open(out_path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"port_budgets: {len(rows)} rows from {len(entries)} entries in {out_path}")


if __name__ == "__main__":
    main()
