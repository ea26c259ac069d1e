#!/usr/bin/env python3
# ===========================================================================
# four_state.py    Four-state reset simulation of twc_top
# ===========================================================================

import argparse
import json
import re
from pathlib import Path

from gate_tools import ROOT, GateFailure, run, sram_models, verdict, write_clock_gate_model

GATE   = Path(__file__).resolve().parent
DESIGN = "designs/twc_top.json"


def design_files(design, replacements):
    if not (ROOT / design).exists():
        raise GateFailure(f"{design} is missing")
    files = json.loads((ROOT / design).read_text())["files"]
    for original, copy in replacements.items():
        if original not in files:
            raise GateFailure(f"{original} is not a source of twc_top in {design}")
        files[files.index(original)] = copy
    for name in files:
        if not (ROOT / name).exists():
            raise GateFailure(f"{name} is missing")
    return files


def read_result(log):
    unknown = []
    summary = None
    for line in log.read_text().splitlines():
        if line.startswith("UNKNOWN "):
            unknown.append(line[len("UNKNOWN "):])
        match = re.match(r"FOUR-STATE DONE samples (\d+) unknown (\d+) released ([\d.]+) ns"
                         r" end ([\d.]+) ns$", line)
        if match:
            summary = match
    if summary is None:
        raise GateFailure(f"the testbench did not finish, see {log}")
    samples, count = int(summary[1]), int(summary[2])
    if samples == 0:
        raise GateFailure("no output was sampled")
    if count or unknown:
        raise GateFailure(f"{'; '.join(unknown)} ({count} unknown values in {samples} samples)")
    return samples, float(summary[3]), float(summary[4])


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--design", default=DESIGN,
                        help=f"design file that lists the RTL of twc_top (default {DESIGN})")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    def body():
        folder = ROOT / options.out
        folder.mkdir(parents=True, exist_ok=True)
        replacements = dict(item.split("=", 1) for item in options.replace)
        sources = [GATE / "four_state_tb.sv", *design_files(options.design, replacements),
                   write_clock_gate_model(folder), *sram_models()]

        # Icarus has no concurrent assertions. They are left out here, and
        # the Verilator bench checks them.
        image = folder / "four_state.vvp"
        run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
             "-o", image, *sources], folder / "build.log", 600)
        log = folder / "simulation.log"
        seconds = run(["vvp", "-n", image], log, 1800)

        samples, released, end = read_result(log)
        replaced = f", with {', '.join(replacements.values())}" if replacements else ""
        return (f"twc_top RTL of {options.design}{replaced}: no control output X or Z in "
                f"{samples} clk samples "
                f"from the reset release at {released:.0f} ns to {end:.0f} ns "
                f"(icarus, run {seconds:.0f} s)")

    verdict("FOUR-STATE", body)


if __name__ == "__main__":
    main()
