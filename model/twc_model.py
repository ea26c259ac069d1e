# =============================================================================
# twc_model.py    Reference model of the Hebei-TWC top level
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

PIXELS = 4096
LANES = 4
TAP_PIXELS = 1024
BEATS = 512
BINS = 64
BIN_PIXELS = 16

LINE_PERIOD = 625
COST_MAX = 262143
CUMULATIVE_MAX = 2097151
FIRST_INVALID = 8
REFERENCE_MARGIN = 64
PREFETCH_LEAD = 24
TRACEBACK_DELAY = 40
SUMMARY_DELAY = 516
REJECTED_MAX = 255

THRESHOLD_DEFAULT = 0x20
PENALTY_DEFAULT = 0x04

# Release to first sampled beat, counted in edges after the release cycle
RESET_IGNORE = 3

# Cycles after a main reset release by which the line timer is assumed to run
READY_CYCLES = 400


@dataclass(frozen=True)
class Geometry:
    window: int
    half: int
    lag: int
    depth: int
    compare_delay: int
    latency: int


def geometry(window):
    if window == 5:
        return Geometry(5, 2, 0, 8, 5000, 5012)
    if window == 7:
        return Geometry(7, 3, 0, 8, 5000, 5012)
    if window == 9:
        return Geometry(9, 4, 1, 6, 4375, 4387)
    raise ValueError(f"WINDOW {window} is not 5, 7 or 9")


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

@dataclass
class Burst:
    start: int
    beats: int
    pixels: np.ndarray
    sol: bool = True


@dataclass
class Reset:
    kind: str
    start: int
    length: int = 16

    @property
    def release(self):
        return self.start + self.length


@dataclass
class RegisterWrite:
    time: int
    lane: int
    name: str
    value: int


@dataclass
class Commit:
    earliest: int
    latest: int
    tag: int = 0


@dataclass
class Stimulus:
    window: int = 7
    capture: list = field(default_factory=list)
    reference: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    ready_cycles: int = READY_CYCLES


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

@dataclass
class LaneResult:
    valid: bool
    offset: int
    count: int
    threshold: int
    reason: str = ""


@dataclass
class LineResult:
    epoch: int
    number: int
    start: int
    short: bool
    dm_start: int
    summary_start: int
    defect_map: np.ndarray
    lanes: list
    words: list
    cut: str = "none"

    def beat_bytes(self):
        # Beat-major order, byte i of a beat at dm_data[8i+7:8i]
        beat = np.arange(BEATS)
        order = np.empty((BEATS, 8), dtype=np.int64)
        for i in range(8):
            order[:, i] = TAP_PIXELS * (i >> 1) + 2 * beat + (i & 1)
        return self.defect_map[order.reshape(-1)]


@dataclass
class Outcome:
    geometry: Geometry
    lines: list
    rejected: list
    line_numbers: list
    lane_status: list
    applies: list
    tracebacks: list


# -----------------------------------------------------------------------------
# Lane arithmetic
# -----------------------------------------------------------------------------

def bins(pixels):
    return pixels.astype(np.int64).reshape(LANES, BINS, BIN_PIXELS).sum(axis=2)


def lattice_update(cumulative, costs, penalty):
    width = len(cumulative)
    step = 64 * penalty
    pointers = []
    total = []
    for i in range(width):
        best = cumulative[i]
        pointer = i
        if i > 0 and cumulative[i - 1] + step < best:
            best = cumulative[i - 1] + step
            pointer = i - 1
        if i + 1 < width and cumulative[i + 1] + step < best:
            best = cumulative[i + 1] + step
            pointer = i + 1
        pointers.append(pointer)
        total.append(costs[i] + best)
    least = min(total)
    updated = [min(value - least, CUMULATIVE_MAX) for value in total]
    return updated, pointers


def traceback_start(cumulative):
    half = len(cumulative) // 2
    return min(range(len(cumulative)),
               key=lambda i: (cumulative[i], abs(i - half), i))


def window_limits(rows):
    # rows: three full camera lines r-1, r, r+1; ends are clamped, seams are not
    padded = np.pad(rows.astype(np.int64), ((0, 0), (1, 1)), mode="edge")
    stack = np.stack([padded[:, :-2], padded[:, 1:-1], padded[:, 2:]])
    return stack.min(axis=(0, 1)), stack.max(axis=(0, 1))


def compare(captured, rows, thresholds):
    low, high = window_limits(rows)
    value = captured.astype(np.int64)
    distance = np.where(value > high, value - high, np.where(value < low, low - value, 0))
    limit = np.repeat(np.asarray(thresholds, dtype=np.int64), TAP_PIXELS)
    flag = distance > limit
    magnitude = np.minimum(distance, 127)
    return (flag.astype(np.int64) * 128 + magnitude).astype(np.uint8)


def summary_words(number, lanes):
    offsets = 0
    for lane, result in enumerate(lanes):
        offsets |= (result.offset & 0xF) << (4 * lane)
    counts = [result.count for result in lanes]
    valid_bits = sum(1 << lane for lane, result in enumerate(lanes) if result.valid)
    line_valid = 1 if number >= FIRST_INVALID else 0
    return [
        ((number & 0xFFFF) << 16) | offsets,
        (counts[1] << 16) | counts[0],
        (counts[3] << 16) | counts[2],
        ((sum(counts) & 0xFFFF) << 16) | (line_valid << 4) | valid_bits,
    ]


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

class Registers:
    """Ring register values over time, in clk cycles."""

    def __init__(self, writes, resets):
        self.events = []
        for write in writes:
            self.events.append((write.time, 1, write.lane, write.name, write.value))
        for reset in resets:
            if reset.kind in ("ring", "both"):
                self.events.append((reset.start, 0, None, None, None))
        self.events.sort(key=lambda event: (event[0], event[1]))

    def value(self, lane, name, time):
        result = THRESHOLD_DEFAULT if name == "threshold" else PENALTY_DEFAULT
        for when, kind, write_lane, write_name, value in self.events:
            if when > time:
                break
            if kind == 0:
                result = THRESHOLD_DEFAULT if name == "threshold" else PENALTY_DEFAULT
            elif write_lane == lane and write_name == name:
                result = value
        return result

    def snapshot(self, time):
        return {name: [self.value(lane, name, time) for lane in range(LANES)]
                for name in ("threshold", "penalty")}


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class Model:
    def __init__(self, stimulus, choices=None):
        self.stimulus = stimulus
        self.geometry = geometry(stimulus.window)
        self.choices = choices or {}
        self.registers = Registers(stimulus.writes, stimulus.resets)
        self.main_resets = sorted((reset for reset in stimulus.resets
                                   if reset.kind in ("main", "both")),
                                  key=lambda reset: reset.start)
        self.ring_resets = sorted((reset for reset in stimulus.resets
                                   if reset.kind in ("ring", "both")),
                                  key=lambda reset: reset.start)
        if not self.main_resets or self.main_resets[0].start > 0:
            raise ValueError("the stimulus must begin with a main reset")

    # Epochs run from one main reset release to the next assertion
    def epochs(self):
        result = []
        for index, reset in enumerate(self.main_resets):
            end = (self.main_resets[index + 1].start
                   if index + 1 < len(self.main_resets) else None)
            result.append((reset, end))
        return result

    def run(self):
        outcome = Outcome(self.geometry, [], [], [], [[] for _ in range(LANES)], [], [])
        for index, (reset, end) in enumerate(self.epochs()):
            self.run_epoch(index, reset, end, outcome)
        return outcome

    # -------------------------------------------------------------------------
    # Line acceptance
    # -------------------------------------------------------------------------

    def accept_lines(self, reset, end, outcome):
        release = reset.release
        running = release + self.stimulus.ready_cycles
        starts = []
        rejected = 0
        outcome.rejected.append((reset.start, 0))
        outcome.line_numbers.append((reset.start, 0))
        for burst in sorted(self.stimulus.capture, key=lambda burst: burst.start):
            if not burst.sol or burst.start < reset.start:
                continue
            if end is not None and burst.start >= end:
                break
            if burst.start < release + RESET_IGNORE:
                continue
            if burst.start < running:
                raise ValueError(f"line start at {burst.start} falls before the line "
                                 f"timer is known to run ({running})")
            if starts and burst.start - starts[-1].start < LINE_PERIOD:
                rejected = min(rejected + 1, REJECTED_MAX)
                outcome.rejected.append((burst.start, rejected))
                continue
            starts.append(burst)
            outcome.line_numbers.append((burst.start, (len(starts) - 1) & 0xFFFF))
        # Beats that a line takes from another burst are not modelled
        for burst in self.stimulus.capture:
            if burst.start < reset.start:
                continue
            if end is not None and burst.start >= end:
                continue
            for line in starts:
                if line.start < burst.start < line.start + BEATS:
                    raise ValueError(f"capture beats at {burst.start} fall inside line "
                                     f"{line.start}")
        return starts

    def reference_of_periods(self, starts, reset, end):
        references = []
        for period, line in enumerate(starts):
            limit = starts[period + 1].start if period + 1 < len(starts) else end
            chosen = None
            for burst in sorted(self.stimulus.reference, key=lambda burst: burst.start):
                if not burst.sol or burst.start < line.start:
                    continue
                if limit is not None and burst.start >= limit:
                    break
                chosen = burst
            record = {"burst": chosen, "complete": False, "in_window": False,
                      "last_beat": None}
            if chosen is not None and chosen.beats >= BEATS:
                last = chosen.start + BEATS - 1
                if limit is None or last < limit:
                    record["complete"] = True
                    record["last_beat"] = last
                    record["in_window"] = limit is None or limit >= last + REFERENCE_MARGIN
            references.append(record)
        return references

    # -------------------------------------------------------------------------
    # Settings timeline
    # -------------------------------------------------------------------------

    def apply_points(self, starts, reset, end, outcome):
        applies = [(None, self.registers.snapshot(reset.release))]
        line_times = [line.start for line in starts]
        for commit in self.stimulus.commits:
            if commit.earliest < reset.release or (end is not None and commit.earliest >= end):
                continue
            following = [time for time in line_times if time >= commit.earliest]
            if not following:
                continue
            chosen = following[0]
            if chosen < commit.latest + 3:
                if commit.tag == 0:
                    raise ValueError(f"commit at {commit.earliest}..{commit.latest} meets "
                                     f"the line start at {chosen} without a tag")
                if self.choices.get(commit.tag, 0) == 1:
                    if len(following) < 2:
                        continue
                    chosen = following[1]
            cancelled = any(commit.earliest <= ring.start <= chosen for ring in self.ring_resets)
            if cancelled:
                continue
            applies.append((chosen, self.registers.snapshot(chosen)))
            outcome.applies.append((chosen, commit.tag))
        applies.sort(key=lambda item: -1 if item[0] is None else item[0])
        return applies

    @staticmethod
    def setting_at(applies, name, lane, time, strict):
        value = None
        for when, values in applies:
            if when is None or (when < time if strict else when <= time):
                value = values[name][lane]
        return value

    # -------------------------------------------------------------------------
    # One epoch
    # -------------------------------------------------------------------------

    def run_epoch(self, index, reset, end, outcome):
        geo = self.geometry
        starts = self.accept_lines(reset, end, outcome)
        references = self.reference_of_periods(starts, reset, end)
        applies = self.apply_points(starts, reset, end, outcome)
        count = len(starts)

        def period_start(period):
            return starts[period].start if 0 <= period < count else None

        def written(line, time):
            period = line - 3
            if period < 0 or period >= count:
                return False
            record = references[period]
            if not record["in_window"] or time < record["last_beat"] + REFERENCE_MARGIN:
                return False
            reuse = period_start(period + 16)
            return reuse is None or time < reuse

        # Scoring events and tracebacks
        cumulative = [[0] * geo.window for _ in range(LANES)]
        pointers = [dict() for _ in range(LANES)]
        fully_scored = {}
        tracebacks = []
        capture_bins = {}
        for period in range(count):
            record = references[period]
            if record["complete"]:
                event = record["last_beat"]
            else:
                event = period_start(period + 1)
            if event is None or (end is not None and event >= end):
                continue
            line = period - geo.lag
            if line < 0:
                continue
            capture = starts[line]
            short = capture.beats < BEATS
            if not short and line not in capture_bins:
                capture_bins[line] = bins(capture.pixels)
            newest = period + 3
            candidate_bins = []
            complete = not short
            for k in range(-geo.half, geo.half + 1):
                candidate = line + k
                if candidate == newest and geo.half - geo.lag == 3:
                    present = record["complete"]
                else:
                    present = written(candidate, event)
                if present:
                    candidate_bins.append(bins(references[candidate - 3]["burst"].pixels))
                else:
                    candidate_bins.append(None)
                    complete = False
            fully_scored[line] = complete
            offsets = []
            for lane in range(LANES):
                penalty = self.setting_at(applies, "penalty", lane, event, strict=False)
                costs = []
                for found in candidate_bins:
                    if short or found is None:
                        costs.append(COST_MAX)
                    else:
                        costs.append(int(np.abs(capture_bins[line][lane] - found[lane]).sum()))
                cumulative[lane], pointers[lane][line] = lattice_update(
                    cumulative[lane], costs, penalty)
                position = traceback_start(cumulative[lane])
                lane_offsets = {}
                for back in range(line, max(line - geo.depth, -1), -1):
                    lane_offsets[back] = position - geo.half
                    position = pointers[lane][back][position]
                offsets.append(lane_offsets)
            tracebacks.append((event + TRACEBACK_DELAY, line, offsets))
            outcome.tracebacks.append((index, event, line, offsets))

        # Compares
        for line_index, capture in enumerate(starts):
            compare_start = capture.start + geo.compare_delay
            prefetch = compare_start - PREFETCH_LEAD
            dm_start = capture.start + geo.latency
            summary_start = dm_start + SUMMARY_DELAY
            cut = "none"
            if end is not None:
                if dm_start > end:
                    continue
                if summary_start + 3 > end:
                    cut = "partial"
            short = capture.beats < BEATS
            available = [item for item in tracebacks if item[0] <= prefetch]
            latest = available[-1] if available else None
            lanes = []
            defect_map = np.zeros(PIXELS, dtype=np.uint8)
            lane_rows = []
            for lane in range(LANES):
                threshold = self.setting_at(applies, "threshold", lane, compare_start, strict=True)
                reason = ""
                offset = None
                if latest is not None and line_index in latest[2][lane]:
                    offset = latest[2][lane][line_index]
                if line_index < FIRST_INVALID:
                    reason = "first eight"
                elif short:
                    reason = "short capture"
                elif not fully_scored.get(line_index, False):
                    reason = "not fully scored"
                elif offset is None:
                    reason = "no offset"
                else:
                    row = line_index + offset
                    missing = [r for r in (row - 1, row, row + 1) if not written(r, prefetch)]
                    if missing:
                        reason = f"row {missing[0]} unwritten"
                lanes.append(LaneResult(reason == "", offset if reason == "" else 0, 0,
                                        threshold, reason))
                lane_rows.append(line_index + offset if reason == "" else None)
            if any(result.valid for result in lanes):
                thresholds = [result.threshold for result in lanes]
                for lane in range(LANES):
                    if not lanes[lane].valid:
                        continue
                    row = lane_rows[lane]
                    rows = np.stack([references[r - 3]["burst"].pixels for r in
                                     (row - 1, row, row + 1)])
                    full = compare(capture.pixels, rows, thresholds)
                    part = slice(lane * TAP_PIXELS, (lane + 1) * TAP_PIXELS)
                    defect_map[part] = full[part]
                    lanes[lane].count = int(np.count_nonzero(full[part] & 0x80))
            number = line_index & 0xFFFF
            result = LineResult(index, number, capture.start, short, dm_start, summary_start,
                                defect_map, lanes, summary_words(number, lanes), cut)
            outcome.lines.append(result)
            for lane in range(LANES):
                status = ((0x80 if lanes[lane].valid else 0) | (lanes[lane].offset & 0xF),
                          lanes[lane].count)
                outcome.lane_status[lane].append((dm_start + BEATS, status, index))


def simulate(stimulus, choices=None):
    return Model(stimulus, choices).run()
