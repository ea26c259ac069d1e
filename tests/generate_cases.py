#!/usr/bin/env python3
# =============================================================================
# generate_cases.py    Writes the testbench cases from the model
# =============================================================================

import argparse
import random
import re
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from twc_image import Print  # noqa: E402
from twc_model import (BEATS, BIN_PIXELS, BINS, FIRST_INVALID, LANES, LINE_PERIOD,  # noqa: E402
                       PIXELS, PREFETCH_LEAD, READY_CYCLES, REFERENCE_MARGIN, TAP_PIXELS,
                       TRACEBACK_DELAY, Registers, bins, compare, geometry, simulate)
from twc_traffic import Traffic  # noqa: E402

PACKAGE = ROOT / "rtl" / "twc_pkg.sv"


def design_window(path=PACKAGE):
    found = re.findall(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", path.read_text())
    if len(found) != 1:
        raise ValueError(f"{path}: expected one WINDOW localparam, found {len(found)}")
    return int(found[0])


WINDOW = design_window()

# -----------------------------------------------------------------------------
# Record codes
# -----------------------------------------------------------------------------

CODE_HEADER = 0x01
CODE_PRINT = 0x02
CODE_RECIPE = 0x03
CODE_CAPTURE = 0x10
CODE_REFERENCE = 0x11
CODE_RESET = 0x20
CODE_RING = 0x30
CODE_LINE = 0x40
CODE_END = 0x7F

RESET_CODES = {"main": 1, "ring": 2, "both": 3}
RING_CHECK, RING_DROPPED, RING_UNCHECKED = 0, 1, 2
NO_MARK = 0xFFFF

# Ring posedge j falls in clk cycle 4j+1 (ring_clk is 4 clk periods, phase 1.75)
RING_RATIO = 4

# Status sampling and crossing margins, in clk cycles
STATUS_AGE = 16 * RING_RATIO + 8
STATUS_UPDATE = 12
LOADED_SETTLE = 200
COMMIT_EARLY = 24
COMMIT_LATE = 56

LANE_THRESHOLD, LANE_PENALTY, LANE_RESULT, LANE_COUNT_LOW, LANE_COUNT_HIGH = range(5)
TOP_CONTROL, TOP_LINE_LOW, TOP_LINE_HIGH, TOP_REJECTED = range(4)
TOP_NODE = 4


def ring_to_clk(edge):
    return RING_RATIO * edge + 1


def first_ring_cycle_after(clk_cycle):
    """Ring cycle whose inputs are sampled by the first ring edge after a release."""
    edge = 0
    while RING_RATIO * edge + 1.75 <= clk_cycle + 1:
        edge += 1
    return edge - 1


def signed32(value):
    return value & 0xFFFFFFFF


class Frame:
    def __init__(self, cycle, node, address, write, value, status, mode):
        self.cycle = cycle
        self.node = node
        self.address = address
        self.write = write
        self.value = value
        self.status = status
        self.mode = mode
        self.ring_reset = None

    @property
    def header(self):
        return (self.write << 7) | (self.node << 4) | self.address

    @property
    def return_header(self):
        return (self.write << 7) | (((self.node - 5) & 7) << 4) | self.address

    def reach(self):
        # clk cycle in which the data byte is at the addressed stop
        position = self.node + 3 if self.node <= TOP_NODE else 8
        return ring_to_clk(self.cycle + position)


# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, image=None, window=WINDOW):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.traffic = Traffic(window, image or Print(seed=seed))
        self.frames = []
        self.marks = {}
        self.figures = False
        self.end = 0
        self.tags = 0
        self.purpose = None
        self.coverage = ""

    # Resets
    def reset(self, kind, start, length=16):
        self.traffic.reset(kind, start, length)
        return start + length

    # Ring frames
    def frame(self, cycle, node, address, write, value=None, mode=RING_CHECK):
        for other in self.frames:
            if abs(other.cycle - cycle) < 3:
                raise ValueError(f"{self.name}: ring frames at {other.cycle} and {cycle} overlap")
        if value is None:
            value = self.random.randrange(256)
        status = self.random.randrange(128) << 1
        frame = Frame(cycle, node, address, write, value, status, mode)
        self.frames.append(frame)
        return frame

    def write(self, cycle, node, address, value, mode=RING_CHECK, lands=True):
        frame = self.frame(cycle, node, address, 1, value, mode)
        if lands and node < LANES and address in (LANE_THRESHOLD, LANE_PENALTY):
            name = "threshold" if address == LANE_THRESHOLD else "penalty"
            self.traffic.write(frame.reach(), node, name, value)
        return frame

    def read(self, cycle, node, address, mode=RING_CHECK):
        return self.frame(cycle, node, address, 0, None, mode)

    def commit(self, cycle, tag=None, mode=RING_CHECK):
        frame = self.write(cycle, TOP_NODE, TOP_CONTROL, 0x01, mode)
        if tag is True:
            self.tags += 1
            tag = self.tags
        self.traffic.commit(ring_to_clk(cycle) + COMMIT_EARLY, ring_to_clk(cycle) + COMMIT_LATE,
                            tag or 0)
        frame.commit_tag = tag or 0
        return frame

    def settings(self, cycle, thresholds=None, penalties=None, commit=True, tag=None):
        """Writes lanes 0 to 3 in order, then the commit; returns the next free ring cycle."""
        for lane in range(LANES):
            if thresholds is not None:
                self.write(cycle, lane, LANE_THRESHOLD, thresholds[lane])
                cycle += 3
            if penalties is not None:
                self.write(cycle, lane, LANE_PENALTY, penalties[lane])
                cycle += 3
        if commit:
            self.commit(cycle, tag)
            cycle += 3
        return cycle

    # -------------------------------------------------------------------------
    # Expected values
    # -------------------------------------------------------------------------

    def outcomes(self):
        base = simulate(self.traffic.stimulus)
        variants = {}
        for tag in range(1, self.tags + 1):
            variants[tag] = simulate(self.traffic.stimulus, {tag: 1})
        if self.tags:
            combined = simulate(self.traffic.stimulus, {tag: 1 for tag in variants})
            for index, line in enumerate(combined.lines):
                options = [base.lines[index]] + [variant.lines[index] for variant in variants.values()]
                if not any(same_line(line, option) for option in options):
                    raise ValueError(f"{self.name}: tags interact on line {line.number}")
        return base, variants

    def status_values(self, outcomes, frame):
        node, address = frame.node, frame.address
        when = frame.reach()
        earliest = when - STATUS_AGE
        latest = when + STATUS_UPDATE
        values = set()
        for outcome in outcomes:
            values |= self.status_of(outcome, node, address, earliest, latest, when)
        if frame.ring_reset is not None:
            values |= self.after_ring_reset(outcomes, frame)
        return sorted(values)

    def after_ring_reset(self, outcomes, frame):
        """Reset value of a lane status register read just after a ring reset.

        The value sampled when the reset began must not be among the allowed
        values, so that a status sample left over from before the reset is
        caught.
        """
        start = frame.ring_reset
        values = {0}
        for outcome in outcomes:
            stale = self.status_of(outcome, frame.node, frame.address, start, start, start)
            later = self.status_of(outcome, frame.node, frame.address, frame.reach() - STATUS_AGE,
                                   frame.reach() + STATUS_UPDATE, frame.reach())
            if stale & (later | values):
                raise ValueError(f"{self.name}: read at {frame.cycle} cannot tell the status at "
                                 f"the ring reset {start} from a fresh one")
        return values

    def status_of(self, outcome, node, address, earliest, latest, when):
        resets = self.traffic.stimulus.resets
        if node < LANES:
            if address in (LANE_THRESHOLD, LANE_PENALTY):
                return {self.register(node, address, when)}
            if address > LANE_COUNT_HIGH:
                return {0}
            timeline = [(time, value) for time, value, _ in outcome.lane_status[node]]
            for reset in resets:
                if reset.kind in ("main", "both"):
                    timeline.append((reset.start, (0, 0)))
            results = window(timeline, earliest, latest, (0, 0))
            loaded = self.loaded(earliest, latest)
            values = set()
            for result, count in results:
                if address == LANE_RESULT:
                    values.add(result)
                elif address == LANE_COUNT_LOW:
                    values.add(count & 0xFF)
                else:
                    for bit in loaded:
                        values.add((bit << 7) | (count >> 8))
            return values
        if address == TOP_CONTROL:
            values = set()
            running = self.running(earliest, latest)
            pending = self.pending(outcome, earliest, latest)
            for loaded in self.loaded(earliest, latest):
                for run in running:
                    for waiting in pending:
                        values.add(waiting | (loaded << 1) | (run << 2))
            return values
        if address in (TOP_LINE_LOW, TOP_LINE_HIGH):
            numbers = window(outcome.line_numbers, earliest, latest, 0)
            shift = 0 if address == TOP_LINE_LOW else 8
            return {(number >> shift) & 0xFF for number in numbers}
        if address == TOP_REJECTED:
            return set(window(outcome.rejected, earliest, latest, 0))
        return {0}

    def register(self, lane, address, when):
        name = "threshold" if address == LANE_THRESHOLD else "penalty"
        registers = Registers(self.traffic.stimulus.writes, self.traffic.stimulus.resets)
        return registers.value(lane, name, when)

    def unsettled(self, earliest, latest, kinds):
        for reset in self.traffic.stimulus.resets:
            if reset.kind not in kinds:
                continue
            if reset.start <= latest and earliest <= reset.release + LOADED_SETTLE:
                return True
        return False

    def loaded(self, earliest, latest):
        if self.unsettled(earliest, latest, ("main", "ring", "both")):
            return {0, 1}
        return {1}

    def running(self, earliest, latest):
        resets = self.traffic.stimulus.resets
        for reset in resets:
            if reset.kind in ("main", "both") and reset.start <= latest and \
                    earliest <= reset.release + READY_CYCLES:
                return {0, 1}
        return {1}

    def pending(self, outcome, earliest, latest):
        applies = [time for time, _ in outcome.applies]
        for frame in self.frames:
            if not hasattr(frame, "commit_tag"):
                continue
            begin = ring_to_clk(frame.cycle)
            later = [time for time in applies if time >= begin]
            finish = (later[0] if later else begin + 10 * LINE_PERIOD) + STATUS_AGE
            if begin <= latest and earliest <= finish:
                return {0, 1}
        return {0}

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def words(self):
        base, variants = self.outcomes()
        if self.purpose is not None:
            self.coverage = self.purpose(self, base, variants)
        outcomes = [base] + list(variants.values())
        stimulus = self.traffic.stimulus
        records = []

        # Header and image
        records.append([CODE_HEADER, stimulus.window, base.geometry.latency, self.end,
                        1 if self.figures else 0, self.seed])
        image = self.traffic.image
        record = [CODE_PRINT, image.seed, image.base, image.column_mask, image.row_mask,
                  len(image.edges)]
        for column, step in image.edges:
            record += [column, signed32(step)]
        records.append(record)
        for index, recipe in enumerate(self.traffic.recipes):
            record = [CODE_RECIPE, index, signed32(recipe.row), signed32(recipe.shift),
                      recipe.noise, recipe.noise_seed & 0xFFFFFFFF, len(recipe.defects)]
            for start, length, delta in recipe.defects:
                record += [start, length, signed32(delta)]
            records.append(record)

        # Stimulus
        for burst in sorted(stimulus.capture, key=lambda burst: burst.start):
            records.append([CODE_CAPTURE, burst.start, burst.beats, int(burst.sol), burst.recipe])
        for burst in sorted(stimulus.reference, key=lambda burst: burst.start):
            records.append([CODE_REFERENCE, burst.start, burst.beats, int(burst.sol), burst.recipe])
        for reset in sorted(stimulus.resets, key=lambda reset: reset.start):
            records.append([CODE_RESET, RESET_CODES[reset.kind], reset.start, reset.length])
        for frame in sorted(self.frames, key=lambda frame: frame.cycle):
            records.append(self.frame_record(frame, outcomes))

        # Expected lines
        lines = 0
        for index, line in enumerate(base.lines):
            alternatives = [(0, 0, line)]
            for tag, variant in variants.items():
                other = variant.lines[index]
                if not same_line(other, line):
                    alternatives = [(tag, 0, line), (tag, 1, other)]
            for tag, choice, option in alternatives:
                records.append(self.line_record(option, tag, choice))
            lines += 1
        self.check_frames(base)
        records.append([CODE_END, lines])

        flat = []
        for record in records:
            flat.append((record[0] << 24) | (len(record) - 1))
            flat += [value & 0xFFFFFFFF for value in record[1:]]
        return flat, base

    def frame_record(self, frame, outcomes):
        if frame.write or frame.node > TOP_NODE:
            data = [frame.value]
        elif frame.mode == RING_CHECK:
            data = self.status_values(outcomes, frame)
        else:
            data = [0]
        acknowledge = 1 if frame.node <= TOP_NODE else 0
        return [CODE_RING, frame.cycle, frame.header, frame.value, frame.status, frame.mode,
                frame.return_header, frame.status | acknowledge, len(data)] + data

    def line_record(self, line, tag, choice):
        stream = line.beat_bytes()
        crc = zlib.crc32(bytes(int(value) for value in stream)) & 0xFFFFFFFF
        flags = [(position << 8) | int(value) for position, value in enumerate(stream)
                 if value & 0x80]
        marks = self.marks.get(line.start)
        mark_words = []
        for lane in range(LANES):
            beat = NO_MARK
            if marks and line.lanes[lane].valid:
                beat = marks[lane]
                first = first_double_flag(stream, lane)
                if first != beat:
                    raise ValueError(f"{self.name}: mark of lane {lane} in line {line.number} "
                                     f"is found at beat {first}, not {beat}")
            mark_words.append(beat)
        return [CODE_LINE, line.number, line.start, line.dm_start, tag, choice] + \
            line.words + [crc] + mark_words + [len(flags)] + flags

    def check_frames(self, outcome):
        for frame in self.frames:
            if frame.ring_reset is not None:
                continue
            for reset in self.traffic.stimulus.resets:
                begin = ring_to_clk(frame.cycle) - RING_RATIO
                finish = ring_to_clk(frame.cycle + 9)
                if frame.mode == RING_CHECK and reset.start <= finish and begin <= reset.release + 16:
                    raise ValueError(f"{self.name}: ring frame at {frame.cycle} meets a reset "
                                     f"at {reset.start}")

    def write_file(self, directory):
        flat, base = self.words()
        path = Path(directory) / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// {self.name}.hex: generated by tests/generate_cases.py from the "
                         f"reference model, seed {self.seed}. Do not edit.\n")
            for value in flat:
                handle.write(f"{value:08x}\n")
        return path, base


def window(timeline, earliest, latest, initial):
    ordered = sorted(timeline, key=lambda item: item[0])
    current = initial
    values = []
    for time, value in ordered:
        if time <= earliest:
            current = value
        elif time <= latest:
            values.append(value)
    return [current] + values


def same_line(first, second):
    return first.words == second.words and bytes(first.defect_map) == bytes(second.defect_map)


def first_double_flag(stream, lane):
    for beat in range(BEATS):
        low = stream[beat * 8 + 2 * lane]
        high = stream[beat * 8 + 2 * lane + 1]
        if low & 0x80 and high & 0x80:
            return beat
    return None


# -----------------------------------------------------------------------------
# Scenario helpers
# -----------------------------------------------------------------------------

FIRST_LINE = 1000
REFERENCE_DELAY = 20
LATENCY = geometry(WINDOW).latency
SUMMARY_GAP = 516

# Scoring case: first row of the second pass, and its level per pixel
SCORING_SECOND = FIRST_INVALID + BINS + 2
SCORING_LEVEL = 8

# Scoring case, tie lines: first row, lines before each tie, and the pause
# after a tie that lets its own traceback set its offset
TIE_FIRST_ROW = 24
TIE_LEAD = (8, 4)
TIE_PAUSE = 5100

# Reference case: last full-rate lines, then slow lines as (offset, late reference)
RUN_END_FIRST = 32
SLOW_FIRST = RUN_END_FIRST + 4
SLOW_SPACING = 5100
SLOW_LINES = ((3, True), (1, True), (0, True), (3, False))
FAST_LINES = 12

# A late reference line is written after the prefetch point of its own period's
# compare, while the traceback of that period is already published. The delay
# sits midway between the two limits, 12 cycles from each.
SLOW_LATE_DELAY = (geometry(WINDOW).compare_delay - PREFETCH_LEAD - (BEATS - 1)
                   - (REFERENCE_MARGIN + TRACEBACK_DELAY) // 2)

# Reference case, slow lines whose top row is written exactly at the prefetch
# point and one cycle after it. The slot's flag from 16 lines earlier must be
# clear by then, or the later line reads as written once its tag arrives.
# Full-rate lines lead up to them, and the last of these move the offset up.
# The late row falls in ring slot 1.
EDGE_LEAD = 9
EDGE_RAISED = 3
EDGE_FIRST = SLOW_FIRST + len(SLOW_LINES) + FAST_LINES + EDGE_LEAD
EDGE_LINES = (0, 1)
EDGE_DELAY = (geometry(WINDOW).compare_delay - PREFETCH_LEAD - REFERENCE_MARGIN
              - (BEATS - 1))

# Reference case, a full-rate run in which a traceback made at a line start
# is the one that a compare takes. Period STALL has no reference line and
# the next one is late, so the compare of line STALL - 6 takes the traceback
# of period STALL. Its offset steps up from that of the line before.
STALL_FIRST = EDGE_FIRST + len(EDGE_LINES)
STALL = STALL_FIRST + 9
STALL_LATE_GAP = 40


def ring_at(clk_cycle):
    edge = max(0, (clk_cycle - 1 + RING_RATIO - 1) // RING_RATIO)
    return edge


def random_defects(rng, lanes=range(LANES), low=128, count=(1, 3), strength=(36, 90)):
    defects = []
    for lane in lanes:
        for _ in range(rng.randint(*count)):
            start = tap_start(lane) + rng.randrange(low, 1016)
            delta = rng.choice((-1, 1)) * rng.randint(*strength)
            defects.append((start, rng.randint(1, 3), delta))
    return defects


def tap_start(lane):
    return 1024 * lane


def mark_defects(beats):
    return [(tap_start(lane) + 2 * beat, 2, 110) for lane, beat in enumerate(beats)]


class Drift:
    """Bounded random walk of the registration offset."""

    def __init__(self, rng, limit=2, hold=(3, 6)):
        self.rng = rng
        self.limit = limit
        self.hold = hold
        self.values = []

    def __call__(self, number):
        while len(self.values) <= number:
            last = self.values[-1] if self.values else 0
            step = self.rng.choice((-1, 1)) if self.values else 0
            value = max(-self.limit, min(self.limit, last + step))
            self.values += [value] * self.rng.randint(*self.hold)
        return self.values[number]


class Lines:
    """Capture lines numbered within an epoch, each carrying reference line n+3."""

    def __init__(self, case, row_base=0, drift=None, noise=2, row_defects=None):
        self.case = case
        self.row_base = row_base
        self.drift = drift or (lambda number: 0)
        self.noise = noise
        self.row_defects = row_defects or (lambda row: [])
        self.starts = {}

    def add(self, number, start, shift=0, defects=(), beats=BEATS, reference_delay=REFERENCE_DELAY,
            reference_beats=BEATS, reference=True, offset=None):
        traffic = self.case.traffic
        drift = self.drift(number) if offset is None else offset
        row = self.row_base + number + drift
        traffic.capture(start, row, shift, self.noise, self.row_defects(row) + list(defects), beats)
        if reference:
            row = self.row_base + number + 3
            traffic.reference(start + reference_delay, row, reference_beats,
                              self.row_defects(row))
        self.starts[number] = start
        return start


def cut_streams(case, start, release):
    """Ends every burst that would still run when the stream restarts after a reset."""
    for bursts in (case.traffic.stimulus.capture, case.traffic.stimulus.reference):
        for burst in bursts:
            if burst.start < start and burst.start + burst.beats > release:
                burst.beats = release - burst.start


def first_cycle_access(case, release):
    """Line start and reference beat on the first cycle after a main reset ends."""
    case.traffic.capture(release, 0, beats=200)
    case.traffic.reference(release, 3, beats=100)


def quiet_commit(case, ring_cycle, margin=8):
    """First ring cycle from ring_cycle whose commit cannot meet a capture line start."""
    starts = sorted(burst.start for burst in case.traffic.stimulus.capture if burst.sol)
    while True:
        earliest = ring_to_clk(ring_cycle) + COMMIT_EARLY - margin
        latest = ring_to_clk(ring_cycle) + COMMIT_LATE + margin
        if not any(earliest - 3 <= start <= latest + 3 for start in starts):
            return ring_cycle
        ring_cycle += 1


# -----------------------------------------------------------------------------
# Purpose checks, so that a case cannot lose what it was written for
# -----------------------------------------------------------------------------

SEAM_COLUMNS = (1024, 2048, 3072)


def purpose_seams(case, base, variants):
    references = {burst.start: burst for burst in case.traffic.stimulus.reference}
    captures = {burst.start: burst for burst in case.traffic.stimulus.capture}
    ordered = sorted(references)
    sensitive = 0
    for line in base.lines:
        if not all(lane.valid for lane in line.lanes):
            continue
        for column in SEAM_COLUMNS:
            if np.any(line.defect_map[column - 2:column + 2] & 0x80):
                raise ValueError(f"seams: line {line.number} is flagged at seam {column}")
        rows = []
        for offset in (-1, 0, 1):
            row = line.number + line.lanes[0].offset + offset
            rows.append(references[ordered[row - 3]].pixels)
        rows = np.stack(rows)
        clamped = np.concatenate([
            compare(captures[line.start].pixels[lane * TAP_PIXELS:(lane + 1) * TAP_PIXELS],
                    rows[:, lane * TAP_PIXELS:(lane + 1) * TAP_PIXELS],
                    [line.lanes[lane].threshold])
            for lane in range(LANES)])
        if any(np.any(clamped[column - 1:column + 1] & 0x80) for column in SEAM_COLUMNS):
            sensitive += 1
    if sensitive < 4:
        raise ValueError(f"seams: only {sensitive} lines would fail with seams clamped")
    return f"{sensitive} lines flagged if seams were clamped"


def purpose_reference(case, base, variants):
    half = (case.traffic.stimulus.window - 1) // 2
    lines = {line.number: line for line in base.lines}
    reasons = {number: line.lanes[0].reason for number, line in lines.items()}

    # Each faulty row alone among the candidates of one line
    wanted = {12: "missing", 17: "short", 21: "late", 30 + half: "missing after a cut"}
    for number, fault in wanted.items():
        if reasons[number] != "not fully scored":
            raise ValueError(f"reference: line {number} with a {fault} row is '{reasons[number]}'")
    if reasons[25] == "not fully scored":
        raise ValueError("reference: line 25 with a just-in-time row is not fully scored")

    # Last line before the stop, offset +H: its top row arrives in its own
    # period only when H + 1 <= 3
    last = RUN_END_FIRST + 3
    top = last + half + 1
    if any(lane.offset != half for lane in lines[last].lanes if lane.valid):
        raise ValueError(f"reference: line {last} does not take offset {half}")
    if top <= last + 3 and reasons[last] != "":
        raise ValueError(f"reference: line {last} is '{reasons[last]}', not valid")
    if top > last + 3 and reasons[last] != f"row {top} unwritten":
        raise ValueError(f"reference: line {last} is '{reasons[last]}', not 'row {top} unwritten'")

    # Slow lines: a late reference row is missing from the compare that needs it
    slow = range(SLOW_FIRST, SLOW_FIRST + len(SLOW_LINES))
    stale = [number for number in slow if reasons[number].startswith("row")]
    late_valid = [number for number in slow
                  if SLOW_LINES[number - SLOW_FIRST][1] and reasons[number] == ""]
    for number in stale:
        row = int(reasons[number].split()[1])
        late = SLOW_LINES[number - SLOW_FIRST][1]
        if row != number + half + 1 and not (late and row == number + 3):
            raise ValueError(f"reference: line {number} misses row {row}")
    fast = range(slow.stop + 2, slow.stop + FAST_LINES)
    fast_valid = [number for number in fast if reasons.get(number) == ""]
    if not stale or not late_valid or len(fast_valid) < 8:
        raise ValueError(f"reference: stale {stale}, late and valid {late_valid}, "
                         f"702 {fast_valid}")

    # Top row at the prefetch point is written, one cycle later it is not,
    # and the slot held a written line 16 earlier
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    starts = sorted(burst.start for burst in case.traffic.stimulus.capture if burst.sol)
    for index, delay in enumerate(EDGE_LINES):
        number = EDGE_FIRST + index
        top = number + half + 1
        expected = f"row {top} unwritten" if delay else ""
        offsets = {lane.offset for lane in lines[number].lanes}
        if reasons[number] != expected or (not delay and offsets != {half}):
            raise ValueError(f"reference: line {number} is '{reasons[number]}' at offsets "
                             f"{sorted(offsets)}, not '{expected or 'valid'}'")
        period = top - 16 - 3
        earlier = [burst for burst in references
                   if starts[period] <= burst.start < starts[period + 1]]
        if len(earlier) != 1 or \
                earlier[0].start + BEATS - 1 + REFERENCE_MARGIN > starts[period + 1]:
            raise ValueError(f"reference: row {top - 16} of slot {top % 16} is not written")

    # The line after the stall takes the traceback of the stall period, and
    # its offset differs from the line before it
    taken, before = lines[STALL - 6], lines[STALL - 7]
    if reasons[STALL - 6] != "" or reasons[STALL - 7] != "" or \
            any(a.offset == b.offset for a, b in zip(taken.lanes, before.lanes)):
        raise ValueError(f"reference: lines {STALL - 7} and {STALL - 6} are "
                         f"'{reasons[STALL - 7]}' and '{reasons[STALL - 6]}' with offsets "
                         f"{[lane.offset for lane in before.lanes]} and "
                         f"{[lane.offset for lane in taken.lanes]}")
    compare = taken.start + base.geometry.compare_delay - PREFETCH_LEAD
    used = [event for _, event, _, _ in base.tracebacks if event + TRACEBACK_DELAY <= compare]
    if used[-1] != starts[STALL + 1]:
        raise ValueError(f"reference: line {STALL - 6} takes the traceback of cycle "
                         f"{used[-1]}, not of the line start at {starts[STALL + 1]}")
    return (f"line {last} '{reasons[last] or 'valid'}', unwritten rows in lines {stale}, "
            f"{len(fast_valid)} valid at 702 cycles, top row at the prefetch point "
            f"in line {EDGE_FIRST}, one cycle late in line {EDGE_FIRST + 1}, "
            f"line-start traceback in line {STALL - 6}")


def line_map(case, line, offsets, thresholds):
    """Defect map of one line of a single-epoch case, for given offsets and thresholds."""
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    captures = {burst.start: burst for burst in case.traffic.stimulus.capture}
    result = np.zeros(LANES * TAP_PIXELS, dtype=np.uint8)
    for lane in range(LANES):
        row = line.number + offsets[lane]
        rows = np.stack([references[number - 3].pixels for number in (row - 1, row, row + 1)])
        part = slice(lane * TAP_PIXELS, (lane + 1) * TAP_PIXELS)
        result[part] = compare(captures[line.start].pixels, rows, thresholds)[part]
    return result


def purpose_settings(case, base, variants):
    # A revised offset or a mid-line apply counts only if using it would change the map
    revised = []
    for line in base.lines:
        if line.number < 14 or line.number >= 31 or not line.lanes[0].valid:
            continue
        compare_start = line.start + base.geometry.compare_delay
        held = [lane.offset for lane in line.lanes]
        thresholds = [lane.threshold for lane in line.lanes]
        for epoch, event, scored, offsets in base.tracebacks:
            available = event + TRACEBACK_DELAY
            if not compare_start - PREFETCH_LEAD < available <= compare_start + BEATS:
                continue
            later = [offsets[lane].get(line.number, held[lane]) for lane in range(LANES)]
            if later != held and np.any(line_map(case, line, later, thresholds) !=
                                        line_map(case, line, held, thresholds)):
                revised.append(line.number)
    applied = []
    registers = Registers(case.traffic.stimulus.writes, case.traffic.stimulus.resets)
    for time, tag in base.applies:
        thresholds = registers.snapshot(time)["threshold"]
        for line in base.lines:
            compare_start = line.start + base.geometry.compare_delay
            if not (compare_start < time < compare_start + BEATS and line.lanes[0].valid):
                continue
            offsets = [lane.offset for lane in line.lanes]
            held = line_map(case, line, offsets, [lane.threshold for lane in line.lanes])
            changed = np.nonzero(line_map(case, line, offsets, thresholds) != held)[0]
            beats = (changed % TAP_PIXELS) // 2
            if np.any(beats > time - compare_start):
                applied.append(line.number)
    if not revised or not applied:
        raise ValueError(f"settings: offsets revised in {revised}, applies during {applied}")
    return f"offset revised during lines {revised}, apply during line {applied}"


def purpose_scoring(case, base, variants):
    # Every bin of every tap is the only difference to a neighbour row, once
    # above and once below, at both levels, in a valid line at offset 0
    def raised(row):
        return sum(length for start, length, delta in raised_bins(row) if length < PIXELS)

    covered = set()
    for line in base.lines:
        if line.number >= SCORING_SECOND + BINS + 2:
            continue
        if not all(lane.valid and lane.offset == 0 for lane in line.lanes):
            continue
        second = line.number >= SCORING_SECOND
        for side in (-1, 1):
            if (line.number + side >= SCORING_SECOND) != second:
                continue
            low, high = sorted((raised(line.number), raised(line.number + side)))
            if high - low == LANES * BIN_PIXELS:
                covered.add((low // (LANES * BIN_PIXELS), side, second))
    if len(covered) != 4 * BINS:
        raise ValueError(f"scoring: {len(covered)} of {4 * BINS} bin sides covered")

    # Each tie line costs the same at -1 and +1, less at both than at 0, and
    # takes -1 in every lane
    captures = {burst.start: burst for burst in case.traffic.stimulus.capture}
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    lines = {line.number: line for line in base.lines}
    for number in case.ties:
        line = lines[number]
        capture = bins(captures[line.start].pixels)
        costs = [np.abs(capture - bins(references[number + k - 3].pixels)).sum(axis=1)
                 for k in (-1, 0, 1)]
        if np.any(costs[0] != costs[2]) or np.any(costs[0] >= costs[1]):
            raise ValueError(f"scoring: tie line {number} costs {costs}")
        if not all(lane.valid and lane.offset == -1 for lane in line.lanes):
            raise ValueError(f"scoring: tie line {number} is not valid at offset -1")
    return f"{len(covered)} bin sides, every line at offset 0, ties at lines {case.ties}"


def purpose_commit(case, base, variants):
    split = 0
    for tag, variant in variants.items():
        if any(not same_line(first, second) for first, second in zip(base.lines, variant.lines)):
            split += 1
    if split < len(variants) // 2:
        raise ValueError(f"commit: only {split} of {len(variants)} commits have two outcomes")
    return f"{split} of {len(variants)} commits may go with either line"


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def startup(case):
    release = case.reset("both", 0)
    return release


def finish(case, last_start, extra=0):
    latency = 5012 if case.traffic.stimulus.window != 9 else 4387
    case.end = last_start + latency + BEATS + 600 + extra


def case_workload(seed):
    case = Case("workload", seed)
    rng = case.random
    case.figures = True
    startup(case)
    cycle = case.settings(40, thresholds=[0x20, 0x24, 0x1C, 0x28], penalties=[4, 4, 6, 4])
    lines = Lines(case, row_base=100, drift=Drift(rng))
    count = 26
    marks = [10 + 6 * lane for lane in range(LANES)]
    for number in range(count):
        start = FIRST_LINE + number * LINE_PERIOD
        defects = random_defects(rng, low=96)
        shift = rng.choice((0, 0, 0, 1, -1))
        if number >= 8:
            defects = mark_defects(marks) + defects
            case.marks[start] = marks
        lines.add(number, start, shift, defects, reference_delay=rng.randint(0, 40))
    for lane in range(LANES):
        case.read(ring_at(FIRST_LINE + 20 * LINE_PERIOD) + 3 * lane, lane, LANE_RESULT)
    case.read(ring_at(FIRST_LINE + 21 * LINE_PERIOD), TOP_NODE, TOP_LINE_LOW)
    finish(case, FIRST_LINE + (count - 1) * LINE_PERIOD)
    return case


def case_seams(seed):
    # Tap levels of about 45, 150, 235 and 45 put the pixels next to a seam
    # on both sides of 128, so a wrong top bit of an edge pixel moves a window.
    image = Print(seed=seed, base=30, column_mask=15, row_mask=15,
                  edges=[(1024, 105), (2048, 85), (3072, -190)])
    case = Case("seams", seed, image)
    case.purpose = purpose_seams
    rng = case.random
    startup(case)
    lines = Lines(case, row_base=40, drift=Drift(rng, limit=1))
    count = 18
    for number in range(count):
        start = FIRST_LINE + number * LINE_PERIOD
        shift = (1, -1)[number % 2]
        ends = [(0, 1, rng.randint(-40, 40)), (1, 1, rng.randint(-40, 40)),
                (4094, 1, rng.randint(-40, 40)), (4095, 1, rng.randint(-40, 40))]
        lines.add(number, start, shift, ends + random_defects(rng, count=(0, 1)))
    for burst in case.traffic.stimulus.reference:
        recipe = case.traffic.recipes[burst.recipe]
        recipe.defects = [(0, 1, 60), (1, 1, -20), (4095, 1, -50), (4094, 1, 30)]
        burst.pixels = recipe.pixels(image)
    finish(case, FIRST_LINE + (count - 1) * LINE_PERIOD)
    return case


def case_reference(seed):
    case = Case("reference", seed)
    case.purpose = purpose_reference
    rng = case.random
    startup(case)
    half = (case.traffic.stimulus.window - 1) // 2
    values = {}
    walk = Drift(rng)

    def drift(number):
        return values.get(number, walk(number))

    lines = Lines(case, row_base=200, drift=drift)
    start = FIRST_LINE
    number = 0

    # Missing, short, late, just-in-time and cut reference lines at the full rate
    for number in range(RUN_END_FIRST + 4):
        start = FIRST_LINE + number * LINE_PERIOD
        options = {}
        if number == 10:
            options["reference"] = False
        if number == 14:
            options["reference_beats"] = 300
        if number == 18:
            options["reference_delay"] = LINE_PERIOD - 63 - (BEATS - 1)
        if number == 22:
            options["reference_delay"] = LINE_PERIOD - 64 - (BEATS - 1)
        if number == 26:
            options["reference_delay"] = LINE_PERIOD - 200
            options["reference_beats"] = BEATS + 100
        if number == 27:
            options["reference"] = False
        if number >= RUN_END_FIRST:
            values[number] = half
        lines.add(number, start, defects=random_defects(rng), **options)

    # Run stops, then lines 5,100 cycles apart
    for index, (offset, late) in enumerate(SLOW_LINES):
        number = SLOW_FIRST + index
        values[number] = min(offset, half)
        start += SLOW_SPACING
        delay = SLOW_LATE_DELAY if late else REFERENCE_DELAY
        lines.add(number, start, defects=random_defects(rng), reference_delay=delay)

    # Lines 702 cycles apart, compare start during reference writes
    for index in range(FAST_LINES):
        number = SLOW_FIRST + len(SLOW_LINES) + index
        values[number] = 0
        start += 702 if index else SLOW_SPACING
        lines.add(number, start, defects=random_defects(rng), reference_delay=rng.randint(0, 60))

    # Top row written at the prefetch point, then one cycle after it
    for number in range(EDGE_FIRST - EDGE_LEAD, EDGE_FIRST):
        values[number] = half if number >= EDGE_FIRST - EDGE_RAISED else 0
        start += LINE_PERIOD
        lines.add(number, start, defects=random_defects(rng))
    for index, delay in enumerate(EDGE_LINES):
        number = EDGE_FIRST + index
        values[number] = half
        start += SLOW_SPACING
        lines.add(number, start, defects=random_defects(rng), reference_delay=EDGE_DELAY + delay)

    # Traceback of a line-start event taken by a compare
    for number in range(STALL_FIRST, STALL + 3):
        values[number] = 0 if number < STALL - 6 else 1
        start += SLOW_SPACING if number == STALL_FIRST else LINE_PERIOD
        options = {}
        if number == STALL:
            options["reference"] = False
        if number == STALL + 1:
            options["reference_delay"] = LINE_PERIOD - STALL_LATE_GAP - (BEATS - 1)
        lines.add(number, start, defects=random_defects(rng), **options)
    finish(case, start)
    return case


def case_drain(seed):
    case = Case("drain", seed)
    rng = case.random
    startup(case)
    lines = Lines(case, row_base=300, drift=Drift(rng))
    start = FIRST_LINE
    for number in range(32):
        if number:
            start += 10000 if number == 20 else LINE_PERIOD
        lines.add(number, start, defects=random_defects(rng))
    for lane in range(LANES):
        case.read(ring_at(start + 5012 + BEATS + 100) + 3 * lane, lane, LANE_COUNT_LOW)
    finish(case, start)
    return case


# Lines whose results are current at the start of a held ring reset, and the
# lines between two held resets
HELD_RESULT_LAG = 9
HELD_SPACING = 3


def held_defects(index):
    """Flagged runs of a different length in each line around a held ring reset."""
    return [(tap_start(lane) + 600, 4 + 8 * (index % HELD_SPACING), 120) for lane in range(LANES)]


def held_status_reads(case, start, release, lane):
    """COUNT_LOW of one lane in the first two frames that a ring reset lets through."""
    first = first_ring_cycle_after(release)
    for cycle in (first + 3, first + 6):
        frame = case.read(cycle, lane, LANE_COUNT_LOW)
        frame.ring_reset = start


def case_reset_ring(seed):
    case = Case("reset_ring", seed)
    rng = case.random
    startup(case)
    lines = Lines(case, row_base=400, drift=Drift(rng))
    trials = 36
    count = 12 + 2 * trials + 6 + 8
    held_first = 12 + 2 * trials
    for number in range(count):
        defects = random_defects(rng, strength=(24, 70), count=(2, 4))
        if held_first - HELD_RESULT_LAG <= number < held_first - HELD_RESULT_LAG + HELD_SPACING * LANES:
            defects += held_defects(number - held_first + HELD_RESULT_LAG)
        lines.add(number, FIRST_LINE + number * LINE_PERIOD, defects=defects)
    cycle = case.settings(40, thresholds=[0x40, 0x18, 0x40, 0x18])

    # Reset swept over the transfer of one lane write
    for trial in range(trials):
        base = FIRST_LINE + (10 + 2 * trial) * LINE_PERIOD + 40
        lane = 3
        write_cycle = ring_at(base)
        reach = ring_to_clk(write_cycle + 2 + lane)
        reset_start = reach + trial - 4
        frame_reach = ring_to_clk(write_cycle + 3 + lane)
        case.write(write_cycle, lane, LANE_THRESHOLD, 0x30 + trial, mode=RING_UNCHECKED,
                   lands=frame_reach < reset_start)
        release = case.reset("ring", reset_start)
        dropped = first_ring_cycle_after(release)
        case.write(dropped, 0, LANE_THRESHOLD, 0x5A, mode=RING_DROPPED, lands=False)
        cycle = ring_at(release + 2 * LOADED_SETTLE)
        case.read(cycle, lane, LANE_THRESHOLD)
        case.read(cycle + 3, lane, LANE_PENALTY)
        case.read(cycle + 6, 0, LANE_THRESHOLD)
        case.read(cycle + 9, lane, LANE_COUNT_HIGH)
        cycle = quiet_commit(case, cycle + 12)
        case.commit(cycle)
        values = [rng.choice((0x10, 0x18, 0x40, 0x48)) for _ in range(LANES)]
        after = ring_at(base + LINE_PERIOD + 60)
        case.settings(after, thresholds=values, commit=False)
        case.commit(quiet_commit(case, after + 12))

    # Ring reset held for 1,000 cycles while lines run
    held = FIRST_LINE + held_first * LINE_PERIOD + 100
    release = case.reset("ring", held, 1000)
    held_status_reads(case, held, release, 1)
    cycle = ring_at(release + 2 * LOADED_SETTLE)
    for lane in range(LANES):
        case.read(cycle + 3 * lane, lane, LANE_THRESHOLD)
    case.commit(quiet_commit(case, cycle + 12))

    # The other lanes' status in the first frames after a held ring reset.
    # These releases come two cycles later in the ring_clk period, which
    # brings the first frame to lane 3 while the first status transfer after
    # the reset is still shown there.
    for index, lane in enumerate((0, 2, 3)):
        held = FIRST_LINE + (held_first + HELD_SPACING * (index + 1)) * LINE_PERIOD + 102
        release = case.reset("ring", held, 1000)
        held_status_reads(case, held, release, lane)
    finish(case, FIRST_LINE + (count - 1) * LINE_PERIOD)
    return case


def case_reset(seed):
    case = Case("reset", seed)
    rng = case.random
    release = startup(case)
    case.settings(40, thresholds=[0x40, 0x18, 0x30, 0x24], penalties=[4, 8, 2, 4], commit=False)
    trials = 8
    start = FIRST_LINE
    epoch = 0
    lines = Lines(case, row_base=500, drift=Drift(rng))
    number = 0
    for trial in range(trials + 1):
        stop = start + 8 * LINE_PERIOD + 5012 + BEATS + 520 + rng.randint(0, 600)
        if trial == trials:
            while start < stop:
                lines.add(number, start, defects=random_defects(rng, strength=(24, 70)))
                number += 1
                start += LINE_PERIOD
            break

        # Write swept against the reset, lines running. The first two resets
        # fall on the dm_sol and the sum_sol cycle of a line.
        lane = trial % LANES
        write_cycle = ring_at(stop)
        if trial < 2:
            gap = 4 + 5 * trial + RING_RATIO * (lane + 3) + 1
            target = start + LATENCY + SUMMARY_GAP * trial
            while target < stop or (target - gap) % RING_RATIO:
                target += LINE_PERIOD
            write_cycle = (target - gap) // RING_RATIO
        value = 0x18 + 5 * trial
        frame = case.write(write_cycle, lane, LANE_THRESHOLD, value, mode=RING_UNCHECKED)
        reset_start = frame.reach() + 4 + 5 * trial
        kind = ("main", "both")[trial % 2]
        while start < reset_start:
            lines.add(number, start, defects=random_defects(rng, strength=(24, 70)))
            number += 1
            start += LINE_PERIOD
        cut_streams(case, reset_start, reset_start + 16)
        release = case.reset(kind, reset_start)
        first_cycle_access(case, release)
        dropped = first_ring_cycle_after(release)
        case.write(dropped, (lane + 1) % LANES, LANE_THRESHOLD, 0x77, mode=RING_DROPPED,
                   lands=False)

        # Outcome read back before traffic resumes
        cycle = ring_at(release + READY_CYCLES + 40)
        case.read(cycle, lane, LANE_THRESHOLD)
        case.read(cycle + 3, (lane + 1) % LANES, LANE_THRESHOLD)
        case.read(cycle + 6, TOP_NODE, TOP_REJECTED)
        case.read(cycle + 9, TOP_NODE, TOP_CONTROL)
        case.read(cycle + 12, lane, LANE_COUNT_HIGH)
        start = ring_to_clk(cycle + 20)
        epoch += 1
        lines = Lines(case, row_base=500 + 100 * epoch, drift=Drift(rng))
        number = 0
        case.read(ring_at(start + 30), TOP_NODE, TOP_LINE_LOW)
    finish(case, start - LINE_PERIOD)
    return case


def case_commit(seed):
    case = Case("commit", seed)
    case.purpose = purpose_commit
    rng = case.random
    startup(case)
    lines = Lines(case, row_base=700, drift=Drift(rng))
    offsets = list(range(-52, -24))
    total = 12 + sum(2 + index % 2 for index in range(len(offsets))) + 10
    for number in range(total):
        lines.add(number, FIRST_LINE + number * LINE_PERIOD,
                  defects=random_defects(rng, strength=(20, 80), count=(2, 4)))
    line = 10
    for index, offset in enumerate(offsets):
        target = FIRST_LINE + line * LINE_PERIOD
        values = [rng.choice((0x14, 0x20, 0x2C, 0x38, 0x44)) for _ in range(LANES)]
        commit_cycle = ring_at(target + offset)
        case.settings(commit_cycle - 12, thresholds=values, commit=False)
        case.commit(commit_cycle, tag=True)
        line += 2 + index % 2
    finish(case, FIRST_LINE + (total - 1) * LINE_PERIOD)
    return case


def case_settings(seed):
    # The penalty that makes a traceback revise a line five periods back
    # depends on the image, so the first set that does it is taken.
    for step in range(0, 120, 8):
        penalties = [max(1, 255 - step - 24 * lane) for lane in range(LANES)]
        case = settings_with(seed, penalties)
        try:
            case.coverage = purpose_settings(case, *case.outcomes())
        except ValueError:
            continue
        return case
    raise ValueError("settings: no penalty revises an offset during its compare")


def settings_with(seed, penalties):
    case = Case("settings", seed, Print(seed=seed, row_mask=7))
    case.purpose = purpose_settings
    rng = case.random
    startup(case)
    start = FIRST_LINE
    values = {}
    lines = Lines(case, row_base=800, drift=lambda number: values.get(number, 0))

    # Thresholds staged lane 3 last, commit at once, full rate
    for number in range(14):
        lines.add(number, start, defects=random_defects(rng, strength=(20, 80), count=(2, 4)))
        start += LINE_PERIOD
    case.settings(ring_at(FIRST_LINE + 9 * LINE_PERIOD + 100),
                  thresholds=[0x30, 0x2C, 0x28, 0x24])

    # Lines 890 apart, offsets revised during a compare
    case.settings(ring_at(start - 300), penalties=penalties)
    pattern = [0, 0] + [1] * 9 + [0] * 6
    for index, offset in enumerate(pattern):
        number = 14 + index
        values[number] = offset
        lines.add(number, start, defects=random_defects(rng))
        start += 890

    # Lines 900 apart, threshold applied in the middle of a compare
    for index in range(12):
        number = 14 + len(pattern) + index
        lines.add(number, start, defects=random_defects(rng, strength=(20, 80), count=(2, 4)))
        if index == 7:
            case.settings(ring_at(start - 400), thresholds=[0x18, 0x40, 0x1C, 0x3C])
        start += 900
    finish(case, start - 900)
    return case


def raised_bins(row):
    """Defects of row r in the scoring case: a level, and a run of raised bins."""
    second = row >= SCORING_SECOND
    count = row - (SCORING_SECOND + 1 if second else FIRST_INVALID)
    count = min(max(count, 0), BINS)
    defects = [(0, PIXELS, SCORING_LEVEL)] if second else []
    if count:
        defects += [(tap_start(lane), count * BIN_PIXELS, 1) for lane in range(LANES)]
    return defects


def tie_defects(row):
    """The bin that row r+1 raises and row r does not, in every tap."""
    count = row - FIRST_INVALID
    return [(tap_start(lane) + count * BIN_PIXELS, BIN_PIXELS, 1) for lane in range(LANES)]


def case_scoring(seed):
    # Rows that differ from their neighbours in a single bin by 16, with a
    # penalty of 0, so that any capture bin read 16 or more off moves an
    # offset. The second pass raises every bin by 128 to invert bit 7.
    image = Print(seed=seed, base=64, column_mask=63, row_mask=0)
    case = Case("scoring", seed, image)
    case.purpose = purpose_scoring
    startup(case)
    case.settings(40, penalties=[0] * LANES)
    lines = Lines(case, noise=0, row_defects=raised_bins)
    count = SCORING_SECOND + BINS + 2
    for number in range(count):
        start = FIRST_LINE + number * LINE_PERIOD
        lines.add(number, start)

    # Tie lines. Offsets -1 and +1 cost the same and the lattice is even
    # about offset 0, so the tie rule gives -1. An upper neighbour read even
    # one too high gives +1. Every tie is followed by a pause or ends the
    # run, so it takes its offset from its own traceback. A pause also keeps
    # the passes above apart from the lines that follow.
    ties = Lines(case, row_base=TIE_FIRST_ROW - count, noise=0, row_defects=raised_bins)
    number = count
    case.ties = []
    start += TIE_PAUSE - LINE_PERIOD
    for lead in TIE_LEAD:
        for _ in range(lead):
            start += LINE_PERIOD
            ties.add(number, start)
            number += 1
        start += LINE_PERIOD
        ties.add(number, start, offset=-1, defects=tie_defects(ties.row_base + number))
        case.ties.append(number)
        number += 1
        if len(case.ties) < len(TIE_LEAD):
            start += TIE_PAUSE - LINE_PERIOD
    finish(case, start)
    return case


def case_ring(seed):
    case = Case("ring", seed)
    rng = case.random
    startup(case)
    lines = Lines(case, row_base=900, drift=Drift(rng))
    count = 20
    for number in range(count):
        start = FIRST_LINE + number * LINE_PERIOD
        lines.add(number, start, defects=random_defects(rng))

    # Rejected line starts between lines, 260 of them saturate REJECTED
    rejected = 0
    for number in range(2, 6):
        base = FIRST_LINE + number * LINE_PERIOD + BEATS + 5
        for index in range(0, 105):
            if rejected == 260:
                break
            case.traffic.capture(base + index, 0, beats=1)
            rejected += 1
    case.traffic.capture(FIRST_LINE + 8 * LINE_PERIOD + 600, 0, beats=20)

    # Every node and address, read
    cycle = 40
    for node in range(8):
        for address in range(16):
            case.read(cycle, node, address)
            cycle += 3

    # Writes, then reads straight after
    for node in range(8):
        for address in (0, 1, 5, 9, 15) if node < LANES else (4, 7, 15):
            case.write(cycle, node, address, rng.randrange(256))
            case.read(cycle + 3, node, address)
            cycle += 6
    case.settings(cycle, thresholds=[0x20] * 4, penalties=[4] * 4, commit=False)
    cycle = quiet_commit(case, cycle + 24)
    case.commit(cycle)

    # Status while lines run
    cycle = ring_at(FIRST_LINE + 3 * LINE_PERIOD)
    for repeat in range(6):
        cycle = ring_at(FIRST_LINE + (3 + 3 * repeat) * LINE_PERIOD + 300)
        for node in range(5):
            for address in range(5):
                case.read(cycle, node, address)
                cycle += 3
    finish(case, FIRST_LINE + (count - 1) * LINE_PERIOD)
    return case


# -----------------------------------------------------------------------------
# Reset sweeps
# -----------------------------------------------------------------------------

from twc_model import PENALTY_DEFAULT, THRESHOLD_DEFAULT  # noqa: E402

# A lane starts a settings transfer at most two ring cycles after the data
# byte of a write reaches its stop, the clk side holds it four cycles later,
# and the acknowledge takes three ring edges back. The sweep covers that
# bound from the ring cycle before the data byte, 29 clk cycles.
SETTINGS_SWEEP = range(-RING_RATIO, 2 * RING_RATIO + 4 + 3 * RING_RATIO + 1)

# Status is sent continuously, and one transfer is three ring edges out and
# three clk edges back, so its period is a whole number of ring cycles up to
# four. The handshake starts again from the first ring edge after a release,
# so points are counted from there, and 16 consecutive clk cycles or four
# ring cycles meet every phase. A ring point that must wait for its line
# start moves by 48 cycles, a multiple of every such period.
STATUS_SWEEP = range(16)
STATUS_LEAD = 1120
RING_STATUS_SWEEP = range(4)
STATUS_COMMON_PERIOD = 48

# Final epoch: ring resets start once lines of the epoch have been compared
RING_POINT_FIRST_LINE = 17
RING_POINT_LINES = 3


class SweepCase(Case):
    """A frame whose header passed the ring input before a main reset alone is checked."""

    def check_frames(self, outcome):
        for frame in self.frames:
            if frame.mode != RING_CHECK:
                continue
            begin = ring_to_clk(frame.cycle) - RING_RATIO
            finish = ring_to_clk(frame.cycle + 9)
            for reset in self.traffic.stimulus.resets:
                if reset is getattr(frame, "through", None):
                    continue
                if reset.start <= finish and begin <= reset.release + 16:
                    raise ValueError(f"{self.name}: ring frame at {frame.cycle} meets a reset "
                                     f"at {reset.start}")


def first_ring_edge(clk_cycle):
    """clk cycle in which the first ring edge after a release at clk_cycle falls."""
    edge = 0
    while RING_RATIO * edge + 1.75 <= clk_cycle:
        edge += 1
    return ring_to_clk(edge)


def other_value(rng, *taken):
    while True:
        value = rng.randrange(256)
        if value not in taken:
            return value


def lane_register(rng, lanes=range(LANES)):
    return rng.choice(list(lanes)), rng.choice((LANE_THRESHOLD, LANE_PENALTY))


def main_recovery(case, release, rng, reads, start=None):
    """First-cycle accesses after a main reset, read-back, and a line start.

    A line and a reference line start on the first clk cycle and a ring write
    on the first ring cycle, and all three must be ignored. Returns the first
    clk cycle that the next reset may take and the next free ring cycle.
    """
    first_cycle_access(case, release)
    lane, address = lane_register(rng)
    current = case.register(lane, address, release)
    case.write(first_ring_cycle_after(release), lane, address,
               other_value(rng, current, THRESHOLD_DEFAULT, PENALTY_DEFAULT),
               mode=RING_DROPPED, lands=False)

    # Outcome read back once the line timer runs
    if start is None:
        start = release + READY_CYCLES
        case.traffic.capture(start, rng.randrange(1000), beats=16)
    cycle = ring_at(start + STATUS_AGE + 8)
    checks = reads + [(lane, address), (TOP_NODE, TOP_CONTROL), (TOP_NODE, TOP_REJECTED)]
    checks += [(node, LANE_COUNT_HIGH) for node in range(LANES)]
    for node, register in checks:
        case.read(cycle, node, register)
        cycle += 3

    # New settings for the next point
    for _ in range(rng.randint(1, 3)):
        lane, address = lane_register(rng)
        case.write(cycle, lane, address, rng.randrange(256))
        cycle += 3

    # Rejected line starts, so that REJECTED is not zero when the next reset comes
    rejected = rng.randint(1, 3)
    for index in range(rejected):
        case.traffic.capture(start + BEATS + 1 + 2 * index, 0, beats=1)
    cycle = max(cycle, ring_at(start + BEATS + 2 * rejected + STATUS_AGE + 8))
    case.read(cycle, TOP_NODE, TOP_REJECTED)
    case.read(cycle + 3, TOP_NODE, TOP_LINE_LOW)
    return ring_to_clk(cycle + 3 + 9) + 1, cycle + 6


def settings_point(case, rng, kind, offset, earliest, free):
    """Main or combined reset at one clk cycle of a lane's settings transfer.

    The lane is 1 to 3, so the write's header has left the ring input
    register at the earliest point, and a main reset alone must pass it.
    """
    lane, address = lane_register(rng, range(1, LANES))
    write_cycle = max(ring_at(earliest - offset) - 3 - lane, free)
    reach = ring_to_clk(write_cycle + 3 + lane)
    value = other_value(rng, case.register(lane, address, reach), THRESHOLD_DEFAULT,
                        PENALTY_DEFAULT)
    main = kind == "main"
    frame = case.write(write_cycle, lane, address, value,
                       mode=RING_CHECK if main else RING_UNCHECKED, lands=main)
    release = case.reset(kind, reach + offset)
    if main:
        frame.through = case.traffic.stimulus.resets[-1]
    return release, [(lane, address)]


def status_point(case, rng, kind, offset, anchor, earliest):
    """Main or combined reset at one clk cycle of the continuous status transfer."""
    start = anchor + STATUS_LEAD + offset
    if start < earliest:
        raise ValueError(f"{case.name}: status point {offset} at {start} comes before {earliest}")
    release = case.reset(kind, start)
    return release, [lane_register(rng)]


def ring_status_point(case, rng, lines, number, step, previous, last_start):
    """ring_rst_n at one ring cycle of the status transfer, released on a line start.

    The line start in the first clk cycle after the release is accepted, and a
    ring write in the first ring cycle is dropped. Lines go on with the
    applied settings, the defaults are committed, then new random settings.
    """
    anchor = first_ring_edge(previous)
    start = anchor + RING_RATIO * step + 1 + rng.randrange(RING_RATIO)
    while start + 16 < last_start + LINE_PERIOD:
        start += STATUS_COMMON_PERIOD
    release = case.reset("ring", start)
    lines.add(number, release, defects=random_defects(rng, strength=(24, 70), count=(2, 4)))

    lane, address = lane_register(rng)
    case.write(first_ring_cycle_after(release), lane, address,
               other_value(rng, THRESHOLD_DEFAULT, PENALTY_DEFAULT), mode=RING_DROPPED,
               lands=False)
    cycle = ring_at(release + LOADED_SETTLE + STATUS_AGE + 8)
    status = rng.randrange(LANES)
    checks = [(node, LANE_COUNT_HIGH) for node in range(LANES)]
    checks += [(status, LANE_RESULT), (status, LANE_COUNT_LOW), (lane, address),
               (rng.randrange(LANES), LANE_THRESHOLD), (rng.randrange(LANES), LANE_PENALTY),
               (TOP_NODE, TOP_CONTROL), (TOP_NODE, TOP_LINE_LOW), (TOP_NODE, TOP_REJECTED)]
    for node, register in checks:
        case.read(cycle, node, register)
        cycle += 3
    case.commit(quiet_commit(case, cycle))

    # Random settings for the next point, applied with the line after next
    lines.add(number + 1, release + LINE_PERIOD, defects=random_defects(rng))
    lines.add(number + 2, release + 2 * LINE_PERIOD, defects=random_defects(rng))
    cycle = ring_at(release + LINE_PERIOD + 60)
    thresholds = [rng.choice((0x10, 0x18, 0x28, 0x40, 0x48)) for _ in range(LANES)]
    penalties = [rng.randint(1, 12) for _ in range(LANES)]
    cycle = case.settings(cycle, thresholds=thresholds, penalties=penalties, commit=False)
    case.commit(quiet_commit(case, cycle))
    return release


def purpose_reset_sweep(case, base, variants):
    counts = {}
    for kind, transfer, _, _ in case.points:
        counts[(kind, transfer)] = counts.get((kind, transfer), 0) + 1
    wanted = {("both", "settings"): len(SETTINGS_SWEEP), ("main", "settings"): len(SETTINGS_SWEEP),
              ("both", "status"): len(STATUS_SWEEP), ("main", "status"): len(STATUS_SWEEP),
              ("ring", "status"): len(RING_STATUS_SWEEP)}
    if counts != wanted:
        raise ValueError(f"reset_sweep: points {counts}, expected {wanted}")

    # Settings reloaded by the last main reset, seen in compared lines
    registers = Registers(case.traffic.stimulus.writes, case.traffic.stimulus.resets)
    reloaded = registers.snapshot(case.last_main)["threshold"]
    first_ring = min(release for kind, _, _, release in case.points if kind == "ring")
    kept = [line.number for line in base.lines
            if line.start + base.geometry.compare_delay <= first_ring
            and all(lane.valid for lane in line.lanes)
            and [lane.threshold for lane in line.lanes] == reloaded]
    if not kept or all(value == THRESHOLD_DEFAULT for value in reloaded):
        raise ValueError(f"reset_sweep: reloaded thresholds {reloaded} seen in lines {kept}")

    # Every ring reset followed by a compared line at the defaults
    defaults = 0
    for kind, _, _, release in case.points:
        if kind != "ring":
            continue
        if not any(line.start + base.geometry.compare_delay > release and line.lanes[0].valid
                   and all(lane.threshold == THRESHOLD_DEFAULT for lane in line.lanes)
                   for line in base.lines):
            raise ValueError(f"reset_sweep: no line at the defaults after the ring reset "
                             f"released at {release}")
        defaults += 1

    # Resets of the ring domain that fall while a frame mark is on ring_out
    marked = 0
    for reset in case.traffic.stimulus.resets:
        if reset.kind == "main":
            continue
        if any(4 * frame.cycle + 22 <= reset.start <= 4 * frame.cycle + 25
               for frame in case.frames):
            marked += 1
    if not marked:
        raise ValueError("reset_sweep: no ring reset falls on a frame mark at ring_out")
    return (f"{sum(counts.values())} points, reloaded thresholds in lines {kept}, "
            f"{defaults} ring resets then defaults, {marked} on a frame mark")


def case_reset_sweep(seed):
    case = SweepCase("reset_sweep", seed)
    case.purpose = purpose_reset_sweep
    case.points = []
    rng = case.random
    release = startup(case)
    earliest, free = main_recovery(case, release, rng, [])

    # rst_n alone and both resets over every clk cycle of both transfers
    sweeps = [("both", "settings"), ("both", "status"), ("main", "status"), ("main", "settings")]
    for index, (kind, transfer) in enumerate(sweeps):
        offsets = SETTINGS_SWEEP if transfer == "settings" else STATUS_SWEEP
        for offset in offsets:
            anchor = first_ring_edge(release)
            if transfer == "settings":
                release, reads = settings_point(case, rng, kind, offset, earliest, free)
            else:
                release, reads = status_point(case, rng, kind, offset, anchor, earliest)
            case.points.append((kind, transfer, offset, release))
            if index < len(sweeps) - 1 or offset != offsets[-1]:
                earliest, free = main_recovery(case, release, rng, reads)
    case.last_main = release

    # Last epoch: lines run on the reloaded settings, checked in full
    lines = Lines(case, row_base=600, drift=Drift(rng))
    start = release + READY_CYCLES
    lines.add(0, start, defects=random_defects(rng, strength=(24, 70), count=(2, 4)))
    main_recovery(case, release, rng, reads, start=start)
    number = 1
    previous = release

    # ring_rst_n alone over every ring cycle of the status transfer
    for step in RING_STATUS_SWEEP:
        last = RING_POINT_FIRST_LINE if step == 0 else number
        while number < last:
            start += LINE_PERIOD
            lines.add(number, start, defects=random_defects(rng, strength=(24, 70), count=(2, 4)))
            number += 1
        previous = ring_status_point(case, rng, lines, number, step, previous, start)
        case.points.append(("ring", "status", step, previous))
        start = previous + (RING_POINT_LINES - 1) * LINE_PERIOD
        number += RING_POINT_LINES
    finish(case, start)
    return case


CASES = {
    "workload": lambda: case_workload(1),
    "seams": lambda: case_seams(2),
    "reference": lambda: case_reference(3),
    "drain": lambda: case_drain(4),
    "reset_ring": lambda: case_reset_ring(5),
    "reset": lambda: case_reset(6),
    "reset_sweep": lambda: case_reset_sweep(7),
    "commit": lambda: case_commit(8),
    "settings": lambda: case_settings(9),
    "ring": lambda: case_ring(10),
    "scoring": lambda: case_scoring(11),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    arguments = parser.parse_args()
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        directory = scratch if arguments.check else arguments.out
        Path(directory).mkdir(parents=True, exist_ok=True)
        for name in arguments.names:
            case = CASES[name]()
            path, outcome = case.write_file(directory)
            valid = sum(1 for line in outcome.lines if any(lane.valid for lane in line.lanes))
            print(f"{name:12s} {len(outcome.lines):4d} lines {valid:4d} valid "
                  f"{case.end:8d} cycles {path.stat().st_size:8d} bytes  {case.coverage}")
            committed = Path(arguments.out) / path.name
            if arguments.check and (not committed.exists() or
                                    committed.read_bytes() != path.read_bytes()):
                stale.append(path.name)
    if stale:
        print(f"out of date: {' '.join(stale)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
