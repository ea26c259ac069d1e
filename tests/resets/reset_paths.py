#!/usr/bin/env python3
# ===========================================================================
# reset_paths.py    Register paths between the two resets
# ===========================================================================

import argparse
import fnmatch
import json
import os
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RESET_PORTS = ("rst_n", "ring_rst_n")
TIED_PORTS  = ("test_mode", "scan_en")

LIBERTY = ("libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib",
           "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib")

CLOCK_GATE = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"


class AnalysisError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def design_files(design, replacements):
    path = ROOT / design
    if not path.exists():
        raise AnalysisError(f"{design} is missing")
    try:
        description = json.loads(path.read_text())
        top, files = description["top"], list(description["files"])
    except (ValueError, KeyError) as error:
        raise AnalysisError(f"{design} cannot be read: {error}")
    for original, copy in replacements.items():
        if original not in files:
            raise AnalysisError(f"{original} is not a source of {top} in {design}")
        files[files.index(original)] = copy
    for name in files:
        if not (ROOT / name).exists():
            raise AnalysisError(f"{name} is missing")
    return top, [str(ROOT / name) for name in files]


def liberty_files():
    if "PDK_ROOT" not in os.environ:
        raise AnalysisError("PDK_ROOT is not set")
    paths = [Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / name for name in LIBERTY]
    for path in paths:
        if not path.exists():
            raise AnalysisError(f"{path} is missing")
    return paths


def elaborate(top, files, folder):
    """Flat word-level netlist of the RTL in functional mode, as JSON."""
    netlist = folder / f"{top}.json"
    log     = folder / f"{top}_yosys.log"
    netlist.unlink(missing_ok=True)

    # The kit's cells stay black boxes with their pin directions
    script = [f"read_liberty -lib {path}" for path in liberty_files()]
    script += [f"read_slang {' '.join(files)} --top {top}",
               f"hierarchy -top {top}",
               "proc",
               "flatten",
               f"cd {top}"]
    for port in TIED_PORTS:
        script += [f"delete -port w:{port}", f"connect -set {port} 1'b0"]
    # Constants reach the cell pins only after opt_clean
    script += ["cd", "opt_clean", "opt_expr", "opt_clean", "opt_expr", "opt_clean", f"write_json {netlist}"]

    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
    except FileNotFoundError:
        raise AnalysisError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise AnalysisError(f"yosys ran past 1200 s, see {log}")
    if result.returncode != 0:
        text = log.read_text(errors="replace") if log.exists() else result.stdout
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        raise AnalysisError(f"yosys failed ({result.returncode}), see {log}\n" + "\n".join(errors[:5]))
    try:
        module = json.loads(netlist.read_text())["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        raise AnalysisError(f"{netlist} cannot be read: {error}")
    for port in TIED_PORTS:
        if module["netnames"].get(port, {}).get("bits") != ["0"]:
            raise AnalysisError(f"{port} of {top} was not tied to 0")
    return module


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor", "$bweqx"}
BITWISE_UNARY  = {"$not", "$pos", "$buf"}
PREFIX         = {"$add", "$sub", "$neg"}
WHOLE          = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
                  "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
                  "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
                  "$logic_and", "$logic_or", "$logic_not",
                  "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
                  "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa"}
FLOPS          = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
IGNORED        = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print",
                   "$scopeinfo"}


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return value


def extended(bits, signed, index):
    if index < len(bits):
        return bits[index]
    if signed and bits:
        return bits[-1]
    return "0"


def comb_dependencies(name, cell):
    """Each output bit of a combinational cell with the input bits it reads."""
    kind = cell["type"]
    pins = cell["connections"]
    if kind in BITWISE_BINARY:
        a_signed, b_signed = parameter(cell, "A_SIGNED"), parameter(cell, "B_SIGNED")
        result = []
        for i, bit in enumerate(pins["Y"]):
            inputs = [extended(pins["A"], a_signed, i), extended(pins["B"], b_signed, i)]
            if (kind == "$and" and "0" in inputs) or (kind == "$or" and "1" in inputs):
                inputs = []
            result.append((bit, inputs))
        return result
    if kind in BITWISE_UNARY:
        a_signed = parameter(cell, "A_SIGNED")
        return [(bit, [extended(pins["A"], a_signed, i)]) for i, bit in enumerate(pins["Y"])]
    if kind in PREFIX:
        a_signed, b_signed = parameter(cell, "A_SIGNED"), parameter(cell, "B_SIGNED")
        inputs, result = [], []
        for i, bit in enumerate(pins["Y"]):
            inputs.append(extended(pins["A"], a_signed, i))
            if "B" in pins:
                inputs.append(extended(pins["B"], b_signed, i))
            result.append((bit, list(inputs)))
        return result
    if kind == "$mux":
        if pins["S"][0] in ("0", "1"):
            chosen = pins["B"] if pins["S"][0] == "1" else pins["A"]
            return [(bit, [chosen[i]]) for i, bit in enumerate(pins["Y"])]
        return [(bit, [pins["A"][i], pins["B"][i], *pins["S"]]) for i, bit in enumerate(pins["Y"])]
    if kind == "$bwmux":
        return [(bit, [pins["A"][i], pins["B"][i], pins["S"][i]]) for i, bit in enumerate(pins["Y"])]
    if kind == "$pmux":
        width = len(pins["Y"])
        return [(bit, [pins["A"][i], *pins["B"][i::width], *pins["S"]])
                for i, bit in enumerate(pins["Y"])]
    if kind == "$bmux":
        width = len(pins["Y"])
        return [(bit, [*pins["A"][i::width], *pins["S"]]) for i, bit in enumerate(pins["Y"])]
    if kind == "$demux":
        width = len(pins["A"])
        return [(bit, [pins["A"][i % width], *pins["S"]]) for i, bit in enumerate(pins["Y"])]
    if kind in WHOLE:
        inputs = [bit for pin, bits in pins.items() if pin not in ("Y", "X", "CO") for bit in bits]
        outputs = [bit for pin in ("Y", "X", "CO") for bit in pins.get(pin, [])]
        return [(bit, inputs) for bit in outputs]
    raise AnalysisError(f"cell {describe(name, cell)} of type {kind} is not understood")


def describe(name, cell):
    source = cell.get("attributes", {}).get("src", "")
    return f"{clean_name(name)} ({Path(source).name})" if source else clean_name(name)


# ---------------------------------------------------------------------------
# Graph
# ---------------------------------------------------------------------------

def clean_name(name):
    for prefix in ("$driver$", "\\"):
        if name.startswith(prefix):
            name = name[len(prefix):]
    return name


class Node:
    """One bit of state: a flop bit, a memory or a macro."""

    def __init__(self, cell, bit, kind):
        self.cell   = cell
        self.bit    = bit
        self.kind   = kind
        self.data   = []
        self.clocks = []
        self.resets = []
        self.output = None
        self.enable  = []
        self.width   = 1
        self.domain  = frozenset()
        self.cleared = frozenset()
        self.held    = frozenset()


class Design:

    def __init__(self, module):
        self.module  = module
        self.alias   = {}
        self.driver  = {}
        self.depends = {}
        self.gates   = {}
        self.nodes   = []
        self.loads   = defaultdict(list)
        self.registers = {}
        self.build()

    # Buffers are folded so that every net has one name
    def resolve(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def resolved(self, bits):
        return [self.resolve(bit) for bit in bits]

    def build(self):
        cells = self.module["cells"]
        folded = set()
        for name, cell in cells.items():
            pins = cell["connections"]
            if cell["type"] in ("$buf", "$pos") and len(pins["A"]) == len(pins["Y"]) \
                    and all(isinstance(y, int) for y in pins["Y"]):
                folded.add(name)
                for y, a in zip(pins["Y"], pins["A"]):
                    self.alias[y] = a

        for port, body in self.module["ports"].items():
            if body["direction"] in ("input", "inout"):
                for bit in body["bits"]:
                    self.driver[self.resolve(bit)] = ("port", port)

        memories = {}
        for name, cell in sorted(cells.items()):
            kind = cell["type"]
            pins = {pin: self.resolved(bits) for pin, bits in cell["connections"].items()}
            if name in folded or kind in IGNORED:
                continue
            if kind in FLOPS:
                self.add_flop(name, cell, pins)
            elif kind in ("$memwr_v2", "$memrd_v2"):
                memid = clean_name(parameter(cell, "MEMID"))
                if memid not in memories:
                    memories[memid] = self.add_node(memid, None, "memory")
                    self.driver[("memory", memid)] = ("state", memories[memid])
                self.add_memory_port(name, cell, pins, memories[memid], memid)
            elif kind == CLOCK_GATE:
                self.gates[name] = pins
                self.driver[pins["GCLK"][0]] = ("gate", name)
            elif kind.startswith(MACRO_PREFIX):
                self.add_macro(name, cell, pins)
            elif kind.startswith("$"):
                renamed = dict(cell, connections=pins)
                for out, inputs in comb_dependencies(name, renamed):
                    if isinstance(out, int):
                        self.driver[out] = ("comb", name)
                        self.depends[out] = [bit for bit in inputs if bit not in ("0", "1", "x", "z")]
            else:
                raise AnalysisError(f"cell {describe(name, cell)} of type {kind} is not understood")

        for out, inputs in self.depends.items():
            for bit in inputs:
                self.loads[bit].append(("comb", out))
        for index, node in enumerate(self.nodes):
            for bit in node.data:
                self.loads[bit].append(("data", index))
        for name, pins in self.gates.items():
            self.loads[pins["GATE"][0]].append(("gate", name))
            self.loads[pins["CLK"][0]].append(("clock", name))
        for port, body in self.module["ports"].items():
            if body["direction"] == "output":
                for bit in self.resolved(body["bits"]):
                    self.loads[bit].append(("port", port))

    def add_node(self, cell, bit, kind):
        node = Node(cell, bit, kind)
        self.nodes.append(node)
        self.registers.setdefault(cell, []).append(len(self.nodes) - 1)
        return len(self.nodes) - 1

    def add_flop(self, name, cell, pins):
        kind = cell["type"]
        resets, controls = [], []
        if kind in ("$adff", "$adffe"):
            resets = pins["ARST"]
        elif kind in ("$aldff", "$aldffe"):
            if any(bit not in ("0", "1") for bit in pins["AD"]):
                raise AnalysisError(f"{name} loads a variable value asynchronously, which is not understood")
            resets = pins["ALOAD"]
        elif kind in ("$dffsr", "$dffsre"):
            resets = pins["SET"] + pins["CLR"]
        for pin in ("EN", "SRST"):
            controls += pins.get(pin, [])
        resets = [bit for bit in resets if bit not in ("0", "1", "x", "z")]
        for index, (d, q) in enumerate(zip(pins["D"], pins["Q"])):
            node = self.nodes[self.add_node(clean_name(name), index, "flop")]
            node.data   = [bit for bit in [d, *controls] if bit not in ("0", "1", "x", "z")]
            node.clocks = list(pins["CLK"])
            node.resets = list(resets)
            node.output = q
            node.width  = len(pins["Q"])
            self.driver[q] = ("state", len(self.nodes) - 1)

    def add_memory_port(self, name, cell, pins, index, memid):
        node = self.nodes[index]
        variable = [bit for bit in pins.get("ADDR", []) + pins.get("EN", []) if bit not in ("0", "1", "x", "z")]
        if cell["type"] == "$memwr_v2":
            if not parameter(cell, "CLK_ENABLE"):
                raise AnalysisError(f"{name} writes {memid} without a clock, which is not understood")
            node.data   += variable + [bit for bit in pins["DATA"] if bit not in ("0", "1", "x", "z")]
            node.clocks += pins["CLK"]
            return
        if any(bit not in ("0", "1", "x", "z") for bit in pins.get("ARST", [])):
            raise AnalysisError(f"{name} resets a read port of {memid} asynchronously, which is not understood")
        if not parameter(cell, "CLK_ENABLE"):
            for out in pins["DATA"]:
                self.driver[out] = ("comb", name)
                self.depends[out] = variable + [("memory", memid)]
            return
        for bit_index, out in enumerate(pins["DATA"]):
            read = self.nodes[self.add_node(f"{memid} read", bit_index, "flop")]
            read.data   = variable + [("memory", memid)] + [bit for bit in pins.get("SRST", [])
                                                            if bit not in ("0", "1", "x", "z")]
            read.clocks = list(pins["CLK"])
            read.output = out
            read.width  = len(pins["DATA"])
            self.driver[out] = ("state", len(self.nodes) - 1)

    def add_macro(self, name, cell, pins):
        directions = cell.get("port_directions", {})
        index = self.add_node(clean_name(name), None, "macro")
        node = self.nodes[index]
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise AnalysisError(f"macro {name} pin {pin} has no direction")
            if direction == "output":
                for bit in bits:
                    self.driver[bit] = ("state", index)
            elif pin.endswith("CLK") and "BIST" not in pin:
                node.clocks += bits
            else:
                node.data += [bit for bit in bits if bit not in ("0", "1", "x", "z")]

    # -----------------------------------------------------------------------
    # Backward cones
    # -----------------------------------------------------------------------

    def cone(self, start, memo, leaf):
        """Union of leaf(driver) over the combinational cone of each bit."""
        stack = [bit for bit in start if bit not in memo]
        on_stack = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            source = self.driver.get(bit)
            if source is None or source[0] != "comb":
                memo[bit] = leaf(bit, source)
                stack.pop()
                continue
            pending = [d for d in self.depends[bit] if d not in memo]
            if pending:
                if bit in on_stack:
                    raise AnalysisError(f"combinational loop through {self.net_name(bit)}")
                on_stack.add(bit)
                stack.extend(pending)
                continue
            on_stack.discard(bit)
            result = set()
            for d in self.depends[bit]:
                result |= memo[d]
            memo[bit] = frozenset(result)
            stack.pop()
        result = set()
        for bit in start:
            result |= memo[bit]
        return frozenset(result)

    def net_name(self, bit):
        if not hasattr(self, "names"):
            self.names = {}
            for name, body in self.module["netnames"].items():
                if name.startswith("$"):
                    continue
                for index, raw in enumerate(body["bits"]):
                    b = self.resolve(raw)
                    label = name if len(body["bits"]) == 1 else f"{name}[{index}]"
                    best = self.names.get(b)
                    if best is None or (label.count("."), len(label)) < (best.count("."), len(best)):
                        self.names[b] = label
        return self.names.get(bit, str(bit))


# ---------------------------------------------------------------------------
# Clocks and resets
# ---------------------------------------------------------------------------

def trace_clocks(design):
    """Clock root of every node, and the gate enables on its clock path."""
    memo = {}

    def clock(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = (frozenset(), ())
        source = design.driver.get(bit)
        roots, enables = set(), []
        if source is None:
            pass
        elif source[0] == "port":
            roots.add(source[1])
        elif source[0] == "gate":
            pins = design.gates[source[1]]
            enables += pins["GATE"]
            upstream = clock(pins["CLK"][0])
            roots |= upstream[0]
            enables += upstream[1]
        elif source[0] == "comb":
            for d in design.depends[bit]:
                upstream = clock(d)
                roots |= upstream[0]
                enables += upstream[1]
        else:
            enables.append(bit)
        memo[bit] = (frozenset(roots), tuple(enables))
        return memo[bit]

    for node in design.nodes:
        roots, enables = set(), []
        for bit in node.clocks:
            upstream = clock(bit)
            roots |= upstream[0]
            enables += upstream[1]
        node.domain = frozenset(roots)
        node.enable = [bit for bit in dict.fromkeys(enables) if bit not in ("0", "1", "x", "z")]
    for index, node in enumerate(design.nodes):
        for bit in node.enable:
            design.loads[bit].append(("enable", index))


def trace_resets(design):
    """Resets that clear each node asynchronously, and those that hold it."""
    memo = {}

    def leaf(bit, source):
        if source is None:
            return frozenset()
        if source[0] == "port":
            return frozenset([("port", source[1])])
        if source[0] == "state":
            return frozenset([("node", source[1])])
        raise AnalysisError(f"a gated clock reaches the reset net {design.net_name(bit)}")

    cleared, held, busy = {}, {}, set()
    others = defaultdict(set)

    def ports(sources, index):
        found = set()
        for kind, value in sources:
            if kind == "port":
                if value in RESET_PORTS:
                    found.add(value)
                else:
                    others[value].add(index)
        return found

    def resolve(index):
        if index in cleared:
            return
        if index in busy:
            raise AnalysisError(f"the reset of {design.nodes[index].cell} depends on itself")
        busy.add(index)
        node = design.nodes[index]
        sources = design.cone(node.resets, memo, leaf)
        clear = ports(sources, index)
        hold = set(clear)
        for kind, value in sources:
            if kind == "node":
                resolve(value)
                clear |= cleared[value]
                hold |= held[value]
                hold |= synchronous(value)
        busy.discard(index)
        cleared[index] = frozenset(clear)
        held[index] = frozenset(hold)

    # A flop that drives a reset net holds it also with the resets that
    # reach its own input, which is how a synchronously asserted reset
    # shows in the netlist.
    sync_memo = {}

    def synchronous(index):
        if index in sync_memo:
            return sync_memo[index]
        sync_memo[index] = frozenset()
        node = design.nodes[index]
        found = set()
        if node.kind == "flop":
            sources = design.cone(node.data, memo, leaf)
            found |= ports(sources, index)
            for kind, value in sources:
                if kind == "node" and design.nodes[value].kind == "flop":
                    resolve(value)
                    found |= held[value] | synchronous(value)
        sync_memo[index] = frozenset(found)
        return sync_memo[index]

    for index in range(len(design.nodes)):
        resolve(index)
    for index, node in enumerate(design.nodes):
        node.cleared = cleared[index]
        node.held = held[index]
    return {port: sorted(design.nodes[i].cell for i in found) for port, found in others.items()}


# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------

def find_synchronizers(design):
    """First stage of every synchronizer, with its second stage."""
    state_memo, port_memo = {}, {}

    def state_leaf(bit, source):
        if source is not None and source[0] == "state":
            return frozenset([source[1]])
        return frozenset()

    def port_leaf(bit, source):
        if source is not None and source[0] == "port":
            return frozenset([source[1]])
        return frozenset()

    # The only load is the next stage in the same clock, and the input is a
    # constant or comes from flops of other clocks only.
    first = {}
    for index, node in enumerate(design.nodes):
        if node.kind != "flop" or not node.domain:
            continue
        loads = design.loads.get(node.output, [])
        if len(loads) != 1 or loads[0][0] != "data":
            continue
        follower = design.nodes[loads[0][1]]
        if follower.kind != "flop" or follower.domain != node.domain or follower.data[:1] != [node.output]:
            continue
        sources = design.cone(node.data, state_memo, state_leaf)
        if sources:
            if any(design.nodes[s].domain & node.domain for s in sources):
                continue
        elif design.cone(node.data, port_memo, port_leaf):
            continue
        first[index] = loads[0][1]
    return first


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

def free_running(design, index, memo):
    """A flop that loads in every cycle: no enable, no gate, no hold path."""
    node = design.nodes[index]
    if node.kind != "flop" or node.enable or len(node.data) != 1:
        return False

    def leaf(bit, source):
        if source is not None and source[0] == "state":
            return frozenset([source[1]])
        return frozenset()

    return not any(design.nodes[s].cell == node.cell for s in design.cone(node.data, memo, leaf))


def find_paths(design, first_stages, follow_all):
    """Violations and accepted crossings, one row a register pair."""
    cleared_memo, state_memo = {}, {}

    def cleared_leaf(bit, source):
        if source is not None and source[0] == "state" and design.nodes[source[1]].cleared:
            return frozenset([source[1]])
        return frozenset()

    def state_leaf(bit, source):
        if source is not None and source[0] == "state":
            return frozenset([source[1]])
        return frozenset()

    def sources_of(index, memo, leaf):
        node = design.nodes[index]
        found = {}
        for pin, bits in (("data", node.data), ("gate", node.enable)):
            for source in design.cone(bits, memo, leaf):
                found.setdefault(source, pin)
        return found

    # Gated clocks reach their flops as enables
    gated = defaultdict(list)
    for index, node in enumerate(design.nodes):
        for bit in node.clocks:
            gated[bit].append(index)
    for pins in design.gates.values():
        for index in gated.get(pins["GCLK"][0], []):
            design.loads[pins["GCLK"][0]].append(("enable", index))

    # Registers with a reset that an unreset register reaches, directly or
    # through flops that load in every cycle
    run_memo, reach_memo = {}, {}

    def passes(index):
        node = design.nodes[index]
        if follow_all:
            return not node.held
        return free_running(design, index, run_memo)

    def reach(index):
        if index in reach_memo:
            return reach_memo[index]
        reach_memo[index] = frozenset()
        node = design.nodes[index]
        if node.kind == "flop":
            stack = [node.output]
        elif node.kind == "memory":
            stack = [("memory", node.cell)]
        else:
            stack = [bit for bit, source in design.driver.items() if source == ("state", index)]
        found, seen = set(), set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, target in design.loads.get(bit, []):
                if kind == "comb":
                    stack.append(target)
                elif kind in ("gate", "clock"):
                    stack.append(design.gates[target]["GCLK"][0])
                elif kind in ("data", "enable"):
                    if design.nodes[target].held or target in first_stages:
                        found.add(target)
                    elif target != index and passes(target):
                        found |= reach(target)
        reach_memo[index] = frozenset(found)
        return reach_memo[index]

    violations, accepted = {}, {}

    def accept(reset_gap, origin, sink, end, pin):
        key = (origin.cell, sink.cell, end.cell if end else None)
        entry = accepted.setdefault(key, [pin, set()])
        entry[1] |= reset_gap

    for index, node in enumerate(design.nodes):
        if index in first_stages:
            for source, pin in sources_of(index, state_memo, state_leaf).items():
                origin = design.nodes[source]
                if origin.cell != node.cell:
                    accept(origin.cleared - node.cleared, origin, node, None, pin)
            continue
        for source, pin in sources_of(index, cleared_memo, cleared_leaf).items():
            origin = design.nodes[source]
            if origin.cell == node.cell:
                continue
            for reset in sorted(origin.cleared - node.cleared):
                if node.held:
                    if node.held - {reset}:
                        violations.setdefault((reset, origin.cell, node.cell, None), pin)
                    continue
                for end in reach(index):
                    target = design.nodes[end]
                    if reset in target.cleared:
                        continue
                    if end in first_stages:
                        accept({reset}, origin, node, target, pin)
                    elif target.held - {reset}:
                        violations.setdefault((reset, origin.cell, node.cell, target.cell), pin)
    return violations, accepted


# ---------------------------------------------------------------------------
# Waivers
# ---------------------------------------------------------------------------

def read_waivers(path, top):
    if path is None:
        return []
    try:
        entries = tomllib.loads(Path(path).read_text()).get("waiver", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise AnalysisError(f"{path} cannot be read: {error}")
    waivers = []
    for number, entry in enumerate(entries, 1):
        missing = [key for key in ("from", "to", "reason") if not entry.get(key)]
        if missing:
            raise AnalysisError(f"waiver {number} of {path} has no {', '.join(missing)}")
        if entry.get("top", top) != top:
            continue
        waivers.append(dict(entry, number=number, used=0))
    return waivers


def waiver_for(waivers, reset, origin, sink, end):
    target = end or sink
    for waiver in waivers:
        if not fnmatch.fnmatchcase(origin, waiver["from"]):
            continue
        if not fnmatch.fnmatchcase(target, waiver["to"]):
            continue
        if "through" in waiver and (end is None or not fnmatch.fnmatchcase(sink, waiver["through"])):
            continue
        if waiver.get("reset", reset) != reset:
            continue
        waiver["used"] += 1
        return waiver
    return None


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def reset_label(resets):
    return " ".join(port for port in RESET_PORTS if port in resets) or "-"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def cell_resets(design, cell):
    nodes = [design.nodes[i] for i in design.registers[cell]]
    cleared = frozenset().union(*(n.cleared for n in nodes))
    held = frozenset().union(*(n.held for n in nodes))
    text = reset_label(cleared)
    if held - cleared:
        text += f" (held by {reset_label(held - cleared)})"
    return text


def report(design, top, violations, accepted, waivers, first_stages, others):
    lines = []
    flops = [n for n in design.nodes if n.kind == "flop"]
    groups = defaultdict(int)
    for node in flops:
        groups[(reset_label(node.cleared), reset_label(node.held - node.cleared),
                " ".join(sorted(node.domain)) or "-")] += 1
    lines.append(f"Register bits of {top} by reset and clock")
    lines += table(("Cleared by", "Held also by", "Clock", "Bits"),
                   [(*key, count) for key, count in sorted(groups.items())])
    lines.append("")
    for port, cells in sorted(others.items()):
        lines.append(f"Note: input {port} reaches the reset pins of {len(cells)} register bits,"
                     f" for example {cells[0]}")

    stages = [(design.nodes[i].cell, design.nodes[i].bit, design.nodes[j].cell, design.nodes[j].bit,
               " ".join(sorted(design.nodes[i].domain)), reset_label(design.nodes[i].cleared))
              for i, j in first_stages.items()]
    lines.append(f"Synchronizer first stages of {top}")
    lines += table(("First stage", "Bit", "Second stage", "Bit", "Clock", "Cleared by"), sorted(stages))
    lines.append("")

    open_rows, waived_rows = [], []
    for (reset, origin, sink, end), pin in sorted(violations.items()):
        waiver = waiver_for(waivers, reset, origin, sink, end)
        row = (reset, origin, cell_resets(design, origin), sink if end else "", end or sink,
               cell_resets(design, end or sink), pin)
        if waiver:
            waived_rows.append((*row, waiver["number"]))
        else:
            open_rows.append(row)
    header = ("Reset", "From", "From cleared by", "Through", "To", "To cleared by", "Pin")
    lines.append(f"Violations of {top}")
    lines += table(header, open_rows) if open_rows else ["none"]
    lines.append("")
    lines.append(f"Waived paths of {top}")
    lines += table((*header, "Waiver"), waived_rows) if waived_rows else ["none"]
    lines.append("")
    accepted_rows = []
    for (origin, sink, end), (pin, gap) in sorted(accepted.items()):
        clocks = (" ".join(sorted(design.nodes[design.registers[origin][0]].domain)) + " to "
                  + " ".join(sorted(design.nodes[design.registers[end or sink][0]].domain)))
        accepted_rows.append((origin, cell_resets(design, origin), sink if end else "", end or sink,
                              cell_resets(design, end or sink), clocks, pin, reset_label(gap)))
    lines.append(f"Accepted crossings into synchronizer first stages of {top}")
    lines += table(("From", "From cleared by", "Through", "To", "To cleared by", "Clocks", "Pin",
                    "Reset gap"), accepted_rows) if accepted_rows else ["none"]
    lines.append("")
    unused = [w for w in waivers if not w["used"]]
    for waiver in unused:
        lines.append(f"Unused waiver {waiver['number']}: from {waiver['from']} to {waiver['to']}")
    return lines, open_rows, waived_rows, unused


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register paths between the two resets")
    parser.add_argument("--design", required=True, help="design file that lists the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the RTL file FILE")
    parser.add_argument("--waivers", help="TOML file of waived paths")
    parser.add_argument("--follow-all", action="store_true",
                        help="follow every unreset register, not only those that load in every cycle")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Chains of pass registers are followed by recursion
    sys.setrecursionlimit(20000)

    start = time.time()
    label = options.design
    try:
        folder = ROOT / options.out
        folder.mkdir(parents=True, exist_ok=True)
        replacements = dict(item.split("=", 1) for item in options.replace)
        top, files = design_files(options.design, replacements)
        label = top
        waivers = read_waivers(options.waivers, top)
        module = elaborate(top, files, folder)
        elaborated = time.time() - start

        design = Design(module)
        trace_clocks(design)
        others = trace_resets(design)
        first_stages = find_synchronizers(design)
        violations, accepted = find_paths(design, first_stages, options.follow_all)
        lines, open_rows, waived_rows, unused = report(design, top, violations, accepted, waivers,
                                                       first_stages, others)
    except AnalysisError as error:
        print(f"RESET-PATHS FAIL {label}: the analysis did not run: {error}")
        sys.exit(2)
    except (RecursionError, MemoryError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"RESET-PATHS FAIL {label}: the analysis stopped: {type(error).__name__}: {error}")
        sys.exit(2)

    elapsed = time.time() - start
    lines.append(f"Registers: {len(design.nodes)} bits of state, "
                 f"{sum(1 for n in design.nodes if n.cleared)} cleared asynchronously; "
                 f"{len(first_stages)} synchronizer first stages; "
                 f"yosys {elaborated:.1f} s, total {elapsed:.1f} s")
    (folder / f"{top}_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary = (f"{len(open_rows)} violations, {len(waived_rows)} waived, "
               f"{len(accepted)} accepted crossings, {len(unused)} unused waivers")
    if open_rows or unused:
        print(f"RESET-PATHS FAIL {top}: {summary}")
        sys.exit(1)
    print(f"RESET-PATHS PASS {top}: {summary}")
    sys.exit(0)


if __name__ == "__main__":
    main()
