#!/usr/bin/env python3
# ===========================================================================
# latency.py    Workload run on the netlists and its latency
# ===========================================================================

import argparse
import json
import re
import shutil
import time
from pathlib import Path

from gate_tools import ROOT, GateFailure, cell_models, run, sram_models, verdict, write_netlist

LANES        = 4
LINE_CYCLES  = 625
LINE_PERIODS = 8
BOUND        = LINE_PERIODS * LINE_CYCLES + 12
MIN_LINES    = 4
BUILD_JOBS   = 3
BENCH        = "tb/twc_tb.sv"
CASES        = "tests/cases"
DESIGN       = "designs/twc_top.json"


# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------
# One lane gets its own copy of the lane module, in which every flop whose
# name starts with PREFIX is bypassed. The flop stays with its Q pin left
# open, and its output net is driven from its D net.

def bypass_registers(top_netlist, lane_netlist, lane, prefix, folder):
    text = lane_netlist.read_text()
    header = re.search(r"^module twc_lane\s*\(", text, re.MULTILINE)
    if not header:
        raise GateFailure(f"{lane_netlist} has no module twc_lane")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    flop = re.compile(r"(sg13g2_s?df\w+)\s+\\(" + re.escape(prefix) + r"\S*)\s+\((.*?)\);",
                      re.DOTALL)
    assigns = []
    pieces = []
    position = 0
    for match in flop.finditer(body):
        pins = match[3]
        data   = re.search(r"\.D\((.*?)\)", pins)
        output = re.search(r"\.Q\((.*?)\)", pins)
        if not data or not output or not output[1].strip():
            raise GateFailure(f"flop {match[2]} has no D or Q connection")
        assigns.append(f"  assign {output[1]} = {data[1]};\n")
        start = match.start(3) + output.start(1)
        pieces += [body[position:start]]
        position = match.start(3) + output.end(1)
    if not assigns:
        raise GateFailure(f"no flop of twc_lane starts with {prefix}")
    pieces.append(body[position:])

    copy = folder / "twc_lane_bypassed.v"
    copy.write_text(f"module twc_lane_bypassed ({''.join(pieces)}{''.join(assigns)}endmodule\n")

    top = top_netlist.read_text()
    instance = re.compile(r"^(\s*)twc_lane(\s+\\?u_lane" + str(lane) + r"\s)", re.MULTILINE)
    top, count = instance.subn(r"\1twc_lane_bypassed\2", top)
    if count != 1:
        raise GateFailure(f"{top_netlist} has {count} instances u_lane{lane} of twc_lane")
    top_netlist.write_text(top)
    return copy, len(assigns)


# ---------------------------------------------------------------------------
# Bench, cases and package
# ---------------------------------------------------------------------------
# The bench names its case folder itself, relative to the project root. A
# bench that reads another folder than the one given would judge the
# netlists against another release's expected results, so it fails here.

def bench_sources(bench, cases, design):
    bench_path = ROOT / bench
    if not bench_path.exists():
        raise GateFailure(f"{bench} is missing")
    folder = cases.rstrip("/")
    if not (ROOT / folder / "workload.hex").exists():
        raise GateFailure(f"{folder}/workload.hex is missing")
    if f'"{folder}/"' not in bench_path.read_text():
        raise GateFailure(f"{bench} does not read its cases from {folder}/")

    design_path = ROOT / design
    if not design_path.exists():
        raise GateFailure(f"{design} is missing")
    packages = [name for name in json.loads(design_path.read_text())["files"]
                if Path(name).name == "twc_pkg.sv"]
    if len(packages) != 1 or not (ROOT / packages[0]).exists():
        raise GateFailure(f"{design} names no existing twc_pkg.sv, or more than one")
    return [ROOT / packages[0], bench_path]


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def build(folder, bench, netlists):
    sources = [*bench, *netlists, *cell_models(folder / "models"), *sram_models()]
    objects = folder / "verilator"
    shutil.rmtree(objects, ignore_errors=True)
    seconds = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   "--top-module", "twc_tb", "--threads", "1", "-j", str(BUILD_JOBS),
                   "--Mdir", objects, "-o", "twc_tb", *sources],
                  folder / "build.log", 1800)
    return objects / "twc_tb", seconds


# Every flop, memory word and bench variable starts from the seed's random
# values, or from all ones, as in sign-off's own gate-level runs.
def simulate(folder, binary, start):
    if start == "ones":
        state = ["+seed=1", "+verilator+rand+reset+1"]
    else:
        state = [f"+seed={start}", "+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    log = folder / f"simulation_{start}.log"
    seconds = run([binary, "+test=workload", *state, "+period_ns=10"], log, 1800)
    return log, seconds


# ---------------------------------------------------------------------------
# Bench output
# ---------------------------------------------------------------------------
# Every line must be one the bench or Verilator is known to print, so that
# a changed message fails here instead of going unread.

KNOWN_LINES = [
    r"case \S+ \(seed \d+\): .*",
    r"\d+ lines, \d+ ring frames checked",
    r"commits near a line start: .*",
    r"- .*",
]


def read_bench(log):
    lanes = {}
    figures = {}
    last = None
    for line in log.read_text().splitlines():
        line = line.rstrip()
        if not line:
            continue
        if line.startswith("BENCH FAIL") or line.startswith("%Error"):
            raise GateFailure(f"the bench failed: {line}")
        if not line.startswith("- "):
            last = line
        lane = re.fullmatch(r"lane (\d+) latency (-?\d+) to (-?\d+) cycles over (\d+) lines", line)
        figure = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if lane:
            number = int(lane[1])
            if number in lanes:
                raise GateFailure(f"lane {number} is reported twice")
            lanes[number] = (int(lane[2]), int(lane[3]), int(lane[4]))
        elif figure:
            figures[figure[1]] = int(figure[2])
        elif line != "BENCH PASS" and not any(re.fullmatch(known, line) for known in KNOWN_LINES):
            raise GateFailure(f"unparsed line in {log}: {line}")
    if last != "BENCH PASS":
        raise GateFailure(f"the run does not end with BENCH PASS (last line: {last}), see {log}")
    return lanes, figures


def judge(lanes, figures, bound):
    if sorted(lanes) != list(range(LANES)):
        raise GateFailure(f"latency reported for lanes {sorted(lanes)}, expected 0 to {LANES - 1}")
    for name in ("latency_cycles", "latency_spread_cycles", "cycles_per_line"):
        if name not in figures:
            raise GateFailure(f"the bench printed no FIGURE {name}")

    problems = []
    values = set()
    for lane, (best, worst, lines) in sorted(lanes.items()):
        values |= {best, worst}
        if lines < MIN_LINES:
            problems.append(f"lane {lane} is measured over {lines} lines, fewer than {MIN_LINES}")
        if best != worst:
            problems.append(f"lane {lane} varies from {best} to {worst} cycles")
        if worst > bound:
            problems.append(f"lane {lane} takes {worst} cycles, over the bound of {bound}")
    if len(values) > 1:
        listed = ", ".join(f"{lanes[lane][0]} to {lanes[lane][1]}" for lane in range(LANES))
        problems.append(f"the lanes differ ({listed} cycles)")
    worst = max(entry[1] for entry in lanes.values())
    if figures["latency_cycles"] != worst:
        problems.append(f"FIGURE latency_cycles {figures['latency_cycles']} disagrees with the "
                        f"lanes' worst of {worst}")
    if figures["latency_spread_cycles"] != 0:
        problems.append(f"FIGURE latency_spread_cycles is {figures['latency_spread_cycles']}")
    if problems:
        raise GateFailure("; ".join(problems))
    return worst


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload run on the netlists")
    parser.add_argument("--lane-database", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--bound", type=int, default=BOUND,
                        help=f"highest latency accepted, in cycles (default {BOUND})")
    parser.add_argument("--starts", default="1,2,3,ones",
                        help="start states, a seed of random values or ones (default 1,2,3,ones)")
    parser.add_argument("--bench", default=BENCH,
                        help=f"top-level testbench (default {BENCH})")
    parser.add_argument("--cases", default=CASES,
                        help=f"case folder that the bench reads (default {CASES})")
    parser.add_argument("--design", default=DESIGN,
                        help=f"design file whose twc_pkg.sv the bench needs (default {DESIGN})")
    parser.add_argument("--bypass", metavar="LANE:PREFIX",
                        help="bypass the flops named PREFIX* in one lane's copy of the netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    def body():
        start = time.time()
        folder = ROOT / options.out
        folder.mkdir(parents=True, exist_ok=True)
        bench = bench_sources(options.bench, options.cases, options.design)
        top  = write_netlist(options.top_database, folder, "twc_top")
        lane = write_netlist(options.lane_database, folder, "twc_lane")
        netlists = [top, lane]

        bypassed = ""
        if options.bypass:
            number, prefix = options.bypass.split(":", 1)
            copy, count = bypass_registers(top, lane, int(number), prefix, folder)
            netlists.append(copy)
            bypassed = f", {count} flops {prefix}* bypassed in lane {number}"

        starts = options.starts.split(",")
        for state in starts:
            if state != "ones" and not (state.isdigit() and int(state) > 0):
                raise GateFailure(f"start {state} is neither a seed above 0 nor ones")
        binary, built = build(folder, bench, netlists)
        results = {}
        seconds = 0.0
        for state in starts:
            log, taken = simulate(folder, binary, state)
            seconds += taken
            try:
                lanes, figures = read_bench(log)
                results[state] = (judge(lanes, figures, options.bound), lanes, figures)
            except GateFailure as failure:
                raise GateFailure(f"start {state}: {failure}")

        latency, lanes, figures = results[starts[0]]
        if any(result[0] != latency for result in results.values()):
            found = ", ".join(f"{state} {result[0]}" for state, result in results.items())
            raise GateFailure(f"the latency depends on the start state ({found})")
        lines = ", ".join(str(lanes[lane][2]) for lane in range(LANES))
        return (f"netlists of {options.top_database} and {options.lane_database}{bypassed}, "
                f"bench {options.bench} with {options.cases.rstrip('/')}: "
                f"every lane {latency} cycles (bound {options.bound}) over {lines} lines, "
                f"spread {figures['latency_spread_cycles']}, "
                f"{figures['cycles_per_line']} cycles per line, BENCH PASS from starts "
                f"{', '.join(starts)} (verilator, build {built:.0f} s, runs {seconds:.0f} s, "
                f"total {time.time() - start:.0f} s)")

    verdict("LATENCY", body)


if __name__ == "__main__":
    main()
