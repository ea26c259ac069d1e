#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py    Scan shift simulation through every chain
# ===========================================================================

import argparse
import os
import re
import shutil
from pathlib import Path

from gate_tools import ROOT, GateFailure, cell_models, run, sram_models, verdict

CHAINS     = 4
RING_CHAIN = 3
MARGIN     = 16
GATE       = Path(__file__).resolve().parent


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

def trace(database, folder, level, lane_chains=None):
    """Copy a placed database, trace its chains and write its netlist."""
    folder.mkdir(parents=True, exist_ok=True)
    database = ROOT / database
    copy    = folder / f"{level}.odb"
    chains  = folder / "chains.txt"
    netlist = folder / f"{level}.v"
    if not database.exists():
        raise GateFailure(f"{database} is missing")
    shutil.copyfile(database, copy)
    chains.unlink(missing_ok=True)
    netlist.unlink(missing_ok=True)

    env = dict(os.environ, GATE_DB=str(copy), GATE_CHAINS=str(chains),
               GATE_NETLIST=str(netlist))
    if lane_chains:
        env["GATE_LANE_CHAINS"] = str(lane_chains)
    log = folder / "trace.log"
    try:
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
             GATE / "scan_chains.tcl"], log, 600, env)
    except GateFailure as failure:
        reasons = [line[len("TRACE FAIL "):] for line in log.read_text().splitlines()
                   if line.startswith("TRACE FAIL ")]
        raise GateFailure(f"{level} trace: {reasons[0]}" if reasons else str(failure))
    return read_chains(chains), netlist


def read_chains(path):
    """Chains with their flops and, in chain order, their segments."""
    chains = {}
    unchained = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"] and len(fields) == 8:
            chains[int(fields[1])] = {"length": int(fields[3]), "inverted": int(fields[5]),
                                      "own": int(fields[7]), "flops": [], "segments": []}
        elif fields[:1] == ["member"] and fields[2] == "flop":
            chain = chains[int(fields[1])]
            chain["flops"].append(fields[3])
            if chain["segments"] and chain["segments"][-1][0] == "top":
                chain["segments"][-1][1] += 1
            else:
                chain["segments"].append(["top", 1])
        elif fields[:1] == ["member"] and fields[2] == "macro" and len(fields) == 5:
            chains[int(fields[1])]["segments"].append([fields[3], int(fields[4])])
        elif fields[:1] == ["scan_flops"]:
            unchained = int(fields[3])
        else:
            raise GateFailure(f"unparsed line in {path}: {line}")
    if sorted(chains) != list(range(CHAINS)) or unchained is None:
        raise GateFailure(f"{path} is incomplete")
    if unchained:
        raise GateFailure(f"{unchained} scan flops are on no chain")
    return chains


def compare_with_flow(chains, report):
    """The flow's own record of the stitch must agree with the trace."""
    pattern = re.compile(r"chain (\d+) +(\S+) +(\d+) flops +first (\S+) +last (\S+)$")
    listed = {}
    if not (ROOT / report).exists():
        raise GateFailure(f"{report} is missing")
    for line in (ROOT / report).read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            raise GateFailure(f"unparsed line in {report}: {line}")
        listed[int(match[1])] = (int(match[3]), match[4], match[5])
    for chain, traced in chains.items():
        if chain not in listed:
            raise GateFailure(f"the flow's report has no chain {chain}")
        length, first, last = listed[chain]
        found = (traced["length"], traced["flops"][0], traced["flops"][-1])
        if found != (length, first, last):
            raise GateFailure(f"chain {chain} traces as {found}, the flow's report gives "
                              f"{(length, first, last)}")


# The RTL joins scan_in[i] to lane 0 and each lane to the next, and the
# top's own flops follow lane 3.
TOP_ORDER = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "top"]


def check_top_order(chains):
    for chain, traced in chains.items():
        order = [name for name, _ in traced["segments"]]
        if order != TOP_ORDER:
            raise GateFailure(f"chain {chain} runs through {', '.join(order)}, "
                              f"expected {', '.join(TOP_ORDER)}")


# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------

def skip_flop(netlist, chains, chain, position):
    """Feed the flop after POSITION from the scan input of the flop at POSITION."""
    flops = chains[chain]["flops"]
    if not 0 <= position < len(flops) - 1:
        raise GateFailure(f"chain {chain} has no flop {position + 1}")
    text = netlist.read_text()

    def scan_input(name):
        plain = name.replace("\\", "")
        start = re.search(r"sg13g2_sdf\w+\s+\\?" + re.escape(plain) + r"\s+\(", text)
        if not start:
            raise GateFailure(f"{plain} is not in {netlist}")
        end = text.index(";", start.end())
        pin = re.compile(r"\.SCD\((.*?)\)").search(text, start.end(), end)
        if not pin:
            raise GateFailure(f"{plain} has no SCD connection")
        return pin

    bypassed = scan_input(flops[position])[1]
    target   = scan_input(flops[position + 1])
    netlist.write_text(text[:target.start(1)] + bypassed + text[target.end(1):])


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(folder, level, simulator, netlists, chains):
    sources = [GATE / "scan_shift_tb.sv", *netlists, *cell_models(folder / "models"),
               *sram_models()]
    defines = ["-DFUNCTIONAL"] + (["-DGATE_TOP"] if level == "twc_top" else [])
    plusargs = [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
    log = folder / "simulation.log"

    if simulator == "icarus":
        image = folder / "scan_shift.vvp"
        build = run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", image,
                     *sources], folder / "build.log", 600)
        seconds = run(["vvp", "-n", image, *plusargs], log, 1800)
    else:
        objects = folder / "verilator"
        shutil.rmtree(objects, ignore_errors=True)
        build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", *defines, "--top-module", "scan_shift_tb", "-j", "2",
                     "--Mdir", objects, "-o", "scan_shift", *sources],
                    folder / "build.log", 1800)
        seconds = run([objects / "scan_shift", *plusargs], log, 1800)
    return log, build, seconds


def read_streams(log):
    streams = {"IN": {}, "OUT": {}}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"(IN|OUT) (\d+) ([01xzXZ]+)$", line)
        if match:
            streams[match[1]][int(match[2])] = match[3].lower()
        elif line.startswith("SHIFT ERROR"):
            raise GateFailure(line[len("SHIFT ERROR "):])
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done or any(len(streams[kind]) != CHAINS for kind in streams):
        raise GateFailure(f"the testbench did not finish, see {log}")
    return streams


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
# OUT[k] is what left the chain after k shifts, so a chain of length L
# gives back IN[k - L] from shift L on, inverted if the trace says so.

def flipped(bits, inverted):
    return bits.translate(str.maketrans("01", "10")) if inverted else bits


def find_pattern(seen, streams, chain):
    """The first chain, polarity and delay whose pattern explains what came out."""
    count = len(seen)
    candidates = ((source, inverted, delay)
                  for source in range(CHAINS)
                  if (source == RING_CHAIN) == (chain == RING_CHAIN)
                  for inverted in (0, 1)
                  for delay in range(1, count - MARGIN + 1)
                  if seen[delay:] == flipped(streams["IN"][source], inverted)[:count - delay])
    return next(candidates, None)


def judge(chains, streams):
    problems = []
    for chain in range(CHAINS):
        length = chains[chain]["length"]
        driven = streams["IN"][chain]
        seen   = streams["OUT"][chain]
        count  = len(driven)
        expect = flipped(driven, chains[chain]["inverted"])
        if len(seen) != count or count < length + MARGIN:
            problems.append(f"chain {chain} was shifted {count} times, too few to judge")
            continue
        if seen[length:] == expect[:count - length]:
            continue

        found = find_pattern(seen, streams, chain)
        if found is None:
            unknown = sum(bit in "xz" for bit in seen[length:])
            problems.append(f"chain {chain} returns no chain's pattern at any length"
                            f" ({unknown} of {count - length} bits X or Z)")
        elif found[0] != chain:
            problems.append(f"chain {chain} returns the pattern of chain {found[0]}"
                            f" after {found[2]} shifts")
        elif found[2] != length:
            problems.append(f"chain {chain} is {found[2]} long, expected {length}")
        else:
            problems.append(f"chain {chain} returns its pattern with the wrong polarity")
    if problems:
        raise GateFailure("; ".join(problems))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--lane-database")
    parser.add_argument("--report")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--skip", metavar="CHAIN:POSITION",
                        help="bypass one flop of a chain in a copy of the netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    def body():
        folder = ROOT / options.out
        level  = f"twc_{options.level}"
        lane_chains = None
        netlists = []
        if options.level == "top":
            if not options.lane_database:
                raise GateFailure("the top needs --lane-database")
            lane_netlist = trace(options.lane_database, folder / "lane", "twc_lane")[1]
            lane_chains = folder / "lane" / "chains.txt"
            netlists.append(lane_netlist)

        chains, netlist = trace(options.database, folder, level, lane_chains)
        netlists.insert(0, netlist)
        if options.level == "top":
            check_top_order(chains)
        if options.report:
            compare_with_flow(chains, options.report)
        if options.skip:
            chain, position = (int(field) for field in options.skip.split(":"))
            skip_flop(netlist, chains, chain, position)

        log, build, seconds = simulate(folder, level, options.simulator, netlists, chains)
        judge(chains, read_streams(log))

        lengths = []
        for chain in range(CHAINS):
            text = str(chains[chain]["length"])
            segments = chains[chain]["segments"]
            if len(segments) > 1:
                text += f" ({' + '.join(str(length) for _, length in segments)})"
            lengths.append(text)
        return (f"{level}: chains 0 to 3 return their patterns after exactly "
                f"{', '.join(lengths)} shifts ({options.simulator}, build {build:.0f} s, "
                f"run {seconds:.0f} s)")

    verdict("SCAN-SHIFT", body)


if __name__ == "__main__":
    main()
