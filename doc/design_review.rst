.. ===========================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ===========================================================================

=======================
Hebei-TWC Design Review
=======================

1. Plan review
==============

Before design work the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault was shown with a
failing case, which describes the plan before its fix, and the plan was
then changed as stated. A fault is rated serious when it corrupts or loses
output in normal use or misses a target, and minor otherwise.

The faults of the plan review are listed below.

=== ============================================ ======== ============================================ ========================
ID  Failing case                                 Severity Fix                                          Covered by
=== ============================================ ======== ============================================ ========================
R1  Lane 0 needs reference column 1024 for its   serious  The top sends each lane the reference pixels ``seams`` (planned)
    pixel 1023, but only lane 1 holds it. An              just outside its tap (``in_ref_prev``,
    edge printed at column 1024 and captured one          ``in_ref_next``), which are kept per ring
    pixel off is flagged at full scale in a               slot. The window is clamped only at the two
    clamped window, although the full window              ends of the camera.
    passes it. Columns 1024, 2047, 2048, 3071
    and 3072 fail alike.
R2  625 = 4 x 156 + 1, so a free-running         serious  Every frame restarts on the compare start,   ``workload``, latency on
    four-cycle frame drifts one phase per line.           and writes wait in a queue (see C2). The     every lane over four or
    In the worst phase the first window                   traceback is published at least 24 cycles    more consecutive lines
    completes three cycles late, c = 8 and the            before the compare start, and words 0 and 1  (planned)
    latency is 5,013 cycles against 5,012.                of all four rows are prefetched.
R3  Reference line 103 never arrives. Slot 7     serious  A slot's flag is cleared at the start of the ``reference_faults``, a
    still holds line 87 with its flag set, so             period that writes it and set only after 512 missing, a short and a
    candidate 103 is scored on line 87 and lines          beats inside the window. An unwritten        late line in mid-traffic
    102 to 104 are compared against it and                candidate scores the maximum cost, its row   (planned)
    marked valid.                                         is not read and the line is marked invalid.
                                                          C1 adds the tag.
R4  A run that ends with line start 999 never    serious  The compare of line m starts a fixed 5,000   ``run_end``, the end of
    opens periods 1,000 to 1,007, so lines 992            cycles after its own line start (4,375 at W  a run and a pause
    to 999 never leave. A pause of 10,000 cycles          = 9), timed by the line timer. The traceback (planned)
    after line 500 makes line 493 leave 14,375 +          covers the lines scored by then.
    L cycles after capture.
R5  After two threshold writes the request       serious  Either reset clears the handshake flops on   ``resets``, each alone
    toggle is back at 0. A ring reset alone               both sides, and after either reset the       and both, in mid-traffic
    restores the register default but leaves the          ``clk`` side reloads every shadow before it  and in each cycle of a
    toggle as it is, so the lanes keep the old            acts on a line start. The outcome of each    transfer, at 160 ns
    value while the ring reads back the default.          reset alone is given in the Hebei-TWC        (planned)
    A main reset during a transfer loses it in            Interface Manual, section 5.
    the same way.
R6  A write reaches the stop of lane 0 three     minor    Settings are staged and applied with an      ``commit``, a commit at
    ring cycles (12 ``clk`` cycles) before that           apply bit that the line timer sends to every every cycle offset
    of lane 3. A line start in between switches           lane with a line start. C4 and C6 complete   around a line start
    lanes 0 and 1 on line N and lanes 2 and 3 on          the rule.                                    (planned)
    line N+1.
R7  Every signal pin is on Metal2 along one long serious  Pair channels of about 100 um (476 tracks).  lane global route with
    edge, and no layer runs north-south over a            The packers, read registers, hold cells and  no overflow, congestion
    macro. A pair needs 284 nets out of a 40 um           ties of each pair are placed in its channel. map under runs/
    channel that has 190 tracks on Metal3 and                                                          (planned)
    Metal5.
R8  The planned lane reads 52% on the plan's     minor    The specification states the basis, and      floorplan check script
    basis and about 82% on sign-off's, which              reports give both figures.                   (planned)
    counts the macros.
R9  With about one buffer per logic cell after   minor    Logic cells are counted against 13,000,      first synthesis report,
    synthesis, a lane of 13,000 logic cells               buffers and ties aside.                      committed with the count
    counts about 26,000 cells, and the sizing                                                          (planned)
    rule would move W to 5 for no reason.
R10 With the one-line scoring lag at W = 9, the  minor    Two sets of capture bins at W = 9, counted   reference model at W =
    capture bins of line n+1 overwrite those of           before W is chosen.                          9, and the testbench if
    line n before candidate n+4 is scored.                                                             W = 9 is chosen
                                                                                                       (planned)
=== ============================================ ======== ============================================ ========================

2. Further cases
================

The cases below were found afterwards by reading the fixed plan in the same
way. Their fixes are part of the Hebei-TWC Specification and the Hebei-TWC
Interface Manual.

=== ============================================ ======== ============================================ ========================
ID  Failing case                                 Severity Fix                                          Covered by
=== ============================================ ======== ============================================ ========================
C1  At the end of a run, or for a line with      serious  Each flag carries the number of the line     ``run_end`` and
    offset +3 when line starts are more than              written as a tag, and a row counts as        ``slow_web`` (planned)
    5,000 cycles apart, a compare can reach a             written only when its tag equals the line
    ring slot that still holds the line 16                wanted.
    before the one it wants, with its flag set.
C2  With line starts 702 cycles apart the frame  serious  A two-word write queue per macro. The flag   ``slow_web``, line
    restart falls on a write slot while a word            is set only after the last word is written.  starts 702 cycles apart
    waits in the one-word holding register. The                                                        (planned)
    next word replaces it, so eight pixels are
    lost while the slot is flagged written.
C3  After a ring reset alone the lanes skip line serious  After a ring reset alone lines go on with    ``resets``, a ring reset
    starts while they reload their settings,              the applied settings, and only the apply is  alone in mid-traffic
    each through its own synchronizers, so                withheld until every lane has reloaded.      (planned)
    different lanes can skip different lines.             After a main reset only the top's line timer
                                                          withholds line starts, until every lane has
                                                          reloaded.
C4  With the top's stop first on the ring, a     minor    The top's stop is the last on the ring, so a ``ring`` and ``commit``,
    commit written just after the last lane's             commit passes all four lanes first. Each     a commit right after the
    setting can reach ``clk`` before that                 lane's transfer into ``clk`` completes       last lane's setting
    setting reaches lane 3, so the lanes apply            within a bound that is shorter than the      (planned)
    it on different lines.                                commit's ring delay.
C5  Below the full line rate a traceback can     serious  The offset is latched at the prefetch point, ``slow_web``, a
    finish after the prefetch has started and             24 cycles before the compare start, from the traceback that ends near
    change the offset of a line part way through          last traceback published by then, and held   the prefetch point
    it.                                                   for the whole line. A traceback is published (planned)
                                                          exactly 40 cycles after its scoring event.
C6  Below the full line rate an apply carried by minor    The comparator takes a new threshold only at ``commit``, at a reduced
    a line start can change the threshold in the          the next compare start. PENALTY takes effect line rate (planned)
    middle of a compared line.                            from the first scoring event at or after the
                                                          apply.
=== ============================================ ======== ============================================ ========================

3. Status
=========

The covering tests and runs are named by the testbench run or flow step
that will hold them. None of them has been written or run yet, so every
entry is planned until it is confirmed.
