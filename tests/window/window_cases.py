#!/usr/bin/env python3
# =============================================================================
# window_cases.py    Late reference cases for WINDOW 5, 7 and 9
# =============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import generate_cases as cases  # noqa: E402
import twc_model  # noqa: E402
from twc_image import Print  # noqa: E402
from twc_model import (BEATS, BIN_PIXELS, BINS, LANES, LINE_PERIOD, REFERENCE_MARGIN,  # noqa: E402
                       TAP_PIXELS, Model, bins)

# -----------------------------------------------------------------------------
# Late reference lines
# -----------------------------------------------------------------------------

# A late reference line every LATE_SPACING periods, from period LATE_FIRST on.
# Its 512th beat is d cycles before the next line start, so it is complete
# but not in the window.
LATE_FIRST = 14
LATE_SPACING = 13
LATE_TAIL = 13
LATE_NEXT_DELAY = 50
NORMAL_DELAY = LINE_PERIOD - REFERENCE_MARGIN - (BEATS - 1)

# Each tap of a capture line matches one offset with its lower half and
# offset H-1, next to the newest candidate, with its upper half. The costs
# of the two are then close, so an error in the newest candidate's cost
# moves the traceback. The line's row is that of the upper half.
LOWER_OFFSETS = (-2, -1, 0, -1)
HALF_BINS = BINS // 2

# Last-bin case at WINDOW 9: line LAST_BIN_LINE - 1 matches only candidate +4
# by its bin 63, the reference line of its scoring event ends one cycle before
# the next line start, and that line is the last.
LAST_BIN_LINE = 20
LAST_BIN_DELTA = 5
LAST_BIN_NEXT_DELAY = 20


def late_delay(distance):
    return LINE_PERIOD - distance - (BEATS - 1)


def row_step(image, row, other):
    """Per-pixel change of each bin that turns row into other."""
    difference = image.row(other) - image.row(row)
    steps = difference.reshape(LANES * BINS, BIN_PIXELS)
    if np.any(steps != steps[:, :1]):
        raise ValueError(f"rows {row} and {other} differ inside a bin")
    return steps[:, 0]


def split_defects(image, row, half):
    """Defects that give the lower half of each tap the row of its own offset."""
    defects = []
    for lane, offset in enumerate(LOWER_OFFSETS):
        steps = row_step(image, row, row + offset - (half - 1))
        for index in range(HALF_BINS):
            delta = int(steps[lane * BINS + index])
            if delta:
                defects.append((lane * TAP_PIXELS + index * BIN_PIXELS, BIN_PIXELS, delta))
    return defects


# -----------------------------------------------------------------------------
# Model probe
# -----------------------------------------------------------------------------

class ScoringProbe(Model):
    """Model that records every cost it scores, and can replace the newest one."""

    def __init__(self, stimulus, replaced=None):
        super().__init__(stimulus)
        self.replaced = replaced or {}
        self.costs = {}
        self.event = None

    # The scoring loop asks for the penalty at its event, once for each lane
    def setting_at(self, applies, name, lane, time, strict):
        if name == "penalty":
            self.event = time
        return Model.setting_at(applies, name, lane, time, strict)

    def run(self):
        original = twc_model.lattice_update

        def update(cumulative, costs, penalty):
            self.costs.setdefault(self.event, []).append(list(costs))
            if self.event in self.replaced:
                costs = list(costs[:-1]) + [self.replaced[self.event]]
            return original(cumulative, costs, penalty)

        twc_model.lattice_update = update
        try:
            return super().run()
        finally:
            twc_model.lattice_update = original


def lines_differ(first, second):
    return [line.number for line, other in zip(first.lines, second.lines)
            if not cases.same_line(line, other)]


# -----------------------------------------------------------------------------
# Purpose checks
# -----------------------------------------------------------------------------

def check_late_lines(case, base):
    """Every late line is complete, out of the window, and scored over all its beats.

    The newest candidate's cost at the late line's event is recomputed here
    from the capture line and the late line, beside the model.
    """
    geo = base.geometry
    starts = {burst.start: burst for burst in case.traffic.stimulus.capture}
    ordered = sorted(starts)
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    lines = {line.number: line for line in base.lines}
    probe = ScoringProbe(case.traffic.stimulus)
    probe.run()
    newest = geo.half - geo.lag == 3
    for period, distance, _ in case.late:
        burst = references[period]
        last = burst.start + BEATS - 1
        if ordered[period + 1] - last != distance or burst.beats != BEATS:
            raise ValueError(f"{case.name}: reference line of period {period} ends "
                             f"{ordered[period + 1] - last} cycles before the next line start")

        # Lines that have the late line among their candidates, except the
        # one scored at its event, where it is the newest candidate
        line = period - geo.lag
        row = period + 3
        for number in range(row - geo.half + (1 if newest else 0), row + geo.half + 1):
            if number in lines and lines[number].lanes[0].reason != "not fully scored":
                raise ValueError(f"{case.name}: line {number} beside late row {period + 3} is "
                                 f"'{lines[number].lanes[0].reason}'")
        if not newest:
            continue

        # The newest candidate's cost is its SAD over the whole late line
        costs = probe.costs.get(last)
        if costs is None or len(costs) != LANES:
            raise ValueError(f"{case.name}: the model scored no event at cycle {last}")
        capture = bins(starts[ordered[line]].pixels)
        expected = np.abs(capture - bins(burst.pixels)).sum(axis=1)
        if [lane[-1] for lane in costs] != [int(value) for value in expected]:
            raise ValueError(f"{case.name}: newest costs {[lane[-1] for lane in costs]} at cycle "
                             f"{last}, expected {list(expected)}")


def purpose_late(case, base, variants):
    """A newest cost read as zero at one late event changes some line.

    This must hold for at least half of the late events, or the costs are
    too far apart for the case to see an error of the newest candidate.
    """
    check_late_lines(case, base)
    geo = base.geometry
    if geo.half - geo.lag != 3:
        return f"{len(case.late)} late lines, no newest candidate at WINDOW {geo.window}"
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    events = [references[period].start + BEATS - 1 for period, _, _ in case.late]
    seen = []
    for event, (period, _, _) in zip(events, case.late):
        mutant = ScoringProbe(case.traffic.stimulus, {event: 0}).run()
        changed = lines_differ(base, mutant)
        if changed:
            seen.append(period)
    if len(seen) < len(events) // 2:
        raise ValueError(f"{case.name}: a zero newest cost changes lines at only {len(seen)} "
                         f"of {len(events)} late events")
    return (f"{len(case.late)} late lines, a zero newest cost changes a line at "
            f"{len(seen)} of them")


def purpose_last_bin(case, base, variants):
    """Lines P-5 to P-3 take offset +4 only through bin 63 of line P-1."""
    geo = base.geometry
    lines = {line.number: line for line in base.lines}
    wanted = range(LAST_BIN_LINE - 5, LAST_BIN_LINE - 2)
    for number in wanted:
        line = lines[number]
        if not all(lane.valid and lane.offset == geo.half for lane in line.lanes):
            raise ValueError(f"{case.name}: line {number} is not valid at offset {geo.half}")

    # Candidate +4 compared with bin 63 of the next capture line costs one bin
    references = sorted(case.traffic.stimulus.reference, key=lambda burst: burst.start)
    last = references[LAST_BIN_LINE].start + BEATS - 1
    mutant = ScoringProbe(case.traffic.stimulus, {last: LAST_BIN_DELTA * BIN_PIXELS}).run()
    changed = lines_differ(base, mutant)
    if not set(wanted) <= set(changed):
        raise ValueError(f"{case.name}: a newest cost of one bin changes only lines {changed}")
    return (f"lines {wanted.start} to {wanted.stop - 1} at offset +{geo.half}, "
            f"{len(changed)} lines depend on bin 63")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_late(name, seed, window, distances, count):
    """Lines at 625 cycles with a late reference line every LATE_SPACING periods.

    distances gives d for each late line in turn. The reference line of the
    next period starts 0 to LATE_NEXT_DELAY cycles after its line start.
    """
    case = cases.Case(name, seed, window=window)
    case.purpose = purpose_late
    rng = case.random
    cases.startup(case)
    case.settings(40, penalties=[0, 1, 0, 1])
    image = case.traffic.image
    half = (window - 1) // 2
    row_base = 100
    lines = cases.Lines(case, row_base=row_base)
    late = {}
    case.late = []
    for index in range(count):
        period = LATE_FIRST + LATE_SPACING * index
        distance = distances[index % len(distances)]

        # The next reference line starts with its line start, at a random
        # delay or at the latest, in turn
        following = 0
        if index % 3 == 1:
            following = rng.randint(0, LATE_NEXT_DELAY)
        elif index % 3 == 2:
            following = LATE_NEXT_DELAY
        late[period] = late_delay(distance)
        late[period + 1] = following
        case.late.append((period, distance, following))
    total = LATE_FIRST + LATE_SPACING * (count - 1) + LATE_TAIL
    for number in range(total):
        start = cases.FIRST_LINE + number * LINE_PERIOD
        delay = late.get(number, rng.randint(0, NORMAL_DELAY))
        defects = split_defects(image, row_base + number + half - 1, half)
        lines.add(number, start, defects=defects + cases.random_defects(rng),
                  reference_delay=delay, offset=half - 1)
    cases.finish(case, cases.FIRST_LINE + (total - 1) * LINE_PERIOD)
    return case


def case_last_bin(seed):
    """Flat lines, where bin 63 of line P-1 and of reference line P+3 differ from the rest."""
    image = Print(seed=seed, base=64, column_mask=63, row_mask=0)
    case = cases.Case("last_bin", seed, image, window=9)
    case.purpose = purpose_last_bin
    cases.startup(case)
    case.settings(40, penalties=[0] * LANES)
    marked = [(lane * TAP_PIXELS + (BINS - 1) * BIN_PIXELS, BIN_PIXELS, LAST_BIN_DELTA)
              for lane in range(LANES)]
    lines = cases.Lines(case, noise=0,
                        row_defects=lambda row: marked if row == LAST_BIN_LINE + 3 else [])
    final = LAST_BIN_LINE + 1
    for number in range(final + 1):
        start = cases.FIRST_LINE + number * LINE_PERIOD
        delay = cases.REFERENCE_DELAY
        if number == LAST_BIN_LINE:
            delay = late_delay(1)
        if number == final:
            delay = LAST_BIN_NEXT_DELAY
        defects = marked if number == LAST_BIN_LINE - 1 else []
        lines.add(number, start, defects=defects, reference_delay=delay, offset=0)
    cases.finish(case, cases.FIRST_LINE + final * LINE_PERIOD)
    return case


CASES = {
    "late_1": lambda window: case_late("late_1", 21, window, [1], 10),
    "late_2_12": lambda window: case_late("late_2_12", 22, window, list(range(2, 13)), 22),
    "last_bin": lambda window: case_last_bin(23),
}

# The last-bin case needs candidate +4 and the held capture bins of WINDOW 9
WINDOW_CASES = {5: ["late_1", "late_2_12"], 7: ["late_1", "late_2_12"],
                9: ["late_1", "late_2_12", "last_bin"]}


def main():
    parser = argparse.ArgumentParser(description="Write the late reference cases for one window.")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--window", type=int, required=True, choices=sorted(WINDOW_CASES))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    names = arguments.names or WINDOW_CASES[arguments.window]
    for name in names:
        if name not in WINDOW_CASES[arguments.window]:
            parser.error(f"{name} is not a case of WINDOW {arguments.window}")
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for name in names:
        case = CASES[name](arguments.window)
        path, outcome = case.write_file(arguments.out)
        valid = sum(1 for line in outcome.lines if any(lane.valid for lane in line.lanes))
        print(f"{name:12s} {len(outcome.lines):4d} lines {valid:4d} valid "
              f"{case.end:8d} cycles {path.stat().st_size:8d} bytes  {case.coverage}")


if __name__ == "__main__":
    main()
