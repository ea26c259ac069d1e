# ===========================================================================
# gate_tools.py    Shared helpers of the gate-level scripts
# ===========================================================================

import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class GateFailure(Exception):
    pass


# ---------------------------------------------------------------------------
# PDK files, read in place
# ---------------------------------------------------------------------------

def pdk_path(relative):
    if "PDK_ROOT" not in os.environ:
        raise GateFailure("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / relative
    if not path.exists():
        raise GateFailure(f"{path} is missing")
    return path


LIBERTY = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def sram_models():
    folder = "libs.ref/sg13g2_sram/verilog"
    return [pdk_path(f"{folder}/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
            pdk_path(f"{folder}/RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
            pdk_path(f"{folder}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


# ---------------------------------------------------------------------------
# Clock gate model
# ---------------------------------------------------------------------------
# Liberty gives sg13g2_slgcp_1 only as a statetable, which read_liberty
# leaves out, and the PDK's Verilog library does not compile in Icarus
# ("ifnone with an edge-sensitive path"). The latch is open while CLK is
# low.

CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
"""


def write_clock_gate_model(folder):
    path = Path(folder) / "sg13g2_slgcp_1.v"
    path.write_text(CLOCK_GATE_MODEL)
    return path


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def run(command, log, timeout, env=None):
    """Run a command with its output in log; a non-zero exit fails."""
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT,
                                    stdout=stream, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout)
        except FileNotFoundError:
            raise GateFailure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise GateFailure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise GateFailure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.time() - start


def verdict(name, body):
    """Print one verdict line and exit non-zero on failure."""
    try:
        message = body()
    except GateFailure as failure:
        print(f"{name} FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"{name} FAIL the script stopped: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{name} PASS {message}")
    sys.exit(0)


# ---------------------------------------------------------------------------
# Models and netlists
# ---------------------------------------------------------------------------

def cell_models(folder):
    """Functional cell models from the PDK's Liberty, and the clock gate."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {pdk_path(LIBERTY)}; write_verilog -noattr {cells}"],
        folder / "yosys.log", 300)
    return [cells, write_clock_gate_model(folder)]


def write_netlist(database, folder, name):
    """Copy a database and write the netlist of the copy."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    database = ROOT / database
    if not database.exists():
        raise GateFailure(f"{database} is missing")
    copy    = folder / f"{name}.odb"
    netlist = folder / f"{name}.v"
    shutil.copyfile(database, copy)
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, GATE_DB=str(copy), GATE_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
         Path(__file__).resolve().parent / "write_netlist.tcl"], folder / f"{name}_netlist.log",
        600, env)
    if not netlist.exists():
        raise GateFailure(f"no netlist was written from {database}")
    return netlist
