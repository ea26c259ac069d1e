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
R1  Lane 0 needs reference column 1024 for its   serious  The top sends each lane the reference pixels ``seams``, passes
    pixel 1023, but only lane 1 holds it. An              just outside its tap (``in_ref_prev``,
    edge printed at column 1024 and captured one          ``in_ref_next``), which are kept per ring
    pixel off is flagged at full scale in a               slot. The window is clamped only at the two
    clamped window, although the full window              ends of the camera.
    passes it. Columns 1024, 2047, 2048, 3071
    and 3072 fail alike.
R2  625 = 4 x 156 + 1, so a free-running         serious  Every frame restarts at the prefetch point,  ``workload``, latency of
    four-cycle frame drifts one phase per line.           24 cycles before the compare start, and      every lane over 18
    In the worst phase the first window                   writes wait in a queue (see C2). The         consecutive lines, 5,012
    completes three cycles late, c = 8 and the            traceback is published at least 24 cycles    and spread 0, passes
    latency is 5,013 cycles against 5,012.                before the compare start, and words 0 and 1
                                                          of all four rows are prefetched.
R3  Reference line 103 never arrives. Slot 7     serious  A slot's flag is cleared at the start of the ``reference``, missing,
    still holds line 87 with its flag set, so             period that writes it and set only after 512 short, late and cut
    candidate 103 is scored on line 87 and lines          beats inside the window. An unwritten        lines in mid-traffic,
    102 to 104 are compared against it and                candidate scores the maximum cost, its row   passes
    marked valid.                                         is not read and the line is marked invalid.
                                                          C1 adds the tag.
R4  A run that ends with line start 999 never    serious  The compare of line m starts a fixed 5,000   ``drain`` and
    opens periods 1,000 to 1,007, so lines 992            cycles after its own line start (4,375 at W  ``reference``, the end
    to 999 never leave. A pause of 10,000 cycles          = 9), timed by the line timer. The traceback of a run and a pause of
    after line 500 makes line 493 leave 14,375 +          covers the lines scored by then.             10,000 cycles, passes
    L cycles after capture.
R5  After two threshold writes the request       serious  Either reset clears the handshake flops on   ``reset``,
    toggle is back at 0. A ring reset alone               both sides, and after either reset the       ``reset_ring`` and
    restores the register default but leaves the          ``clk`` side reloads every shadow before it  ``reset_sweep``, each
    toggle as it is, so the lanes keep the old            acts on a line start. The outcome of each    alone and both at 160
    value while the ring reads back the default.          reset alone is given in the Hebei-TWC        ns, pass. ``rst_n``
    A main reset during a transfer loses it in            Interface Manual, section 5.                 alone and both at every
    the same way.                                                                                      ``clk`` cycle of a
                                                                                                       settings and a status
                                                                                                       transfer, ``ring_rst_n``
                                                                                                       at every ``ring_clk``
                                                                                                       cycle of both
R6  A write reaches the stop of lane 0 three     minor    Settings are staged and applied with an      ``commit``, 28 offsets
    ring cycles (12 ``clk`` cycles) before that           apply bit that the line timer sends to every around a line start,
    of lane 3. A line start in between switches           lane with a line start. C4 and C6 complete   passes
    lanes 0 and 1 on line N and lanes 2 and 3 on          the rule.
    line N+1.
R7  Every signal pin is on Metal2 along one long serious  Pair channels of about 100 um (476 tracks).  lane global route,
    edge, and no layer runs north-south over a            The packers, read registers, hold cells and  no overflow since
    macro. A pair needs 284 nets out of a 40 um           ties of each pair are placed in its channel. ``lane_route_2``,
    channel that has 190 tracks on Metal3 and                                                          passes
    Metal5.
R8  The planned lane reads 52% on the plan's     minor    The specification states the basis, and      floorplan check script,
    basis and about 82% on sign-off's, which              reports give both figures.                   passes at 50.7%
    counts the macros.
R9  With about one buffer per logic cell after   minor    Logic cells are counted against 13,000,      first synthesis counts
    synthesis, a lane of 13,000 logic cells               buffers and ties aside.                      in the specification,
    counts about 26,000 cells, and the sizing                                                          section 4
    rule would move W to 5 for no reason.
R10 With the one-line scoring lag at W = 9, the  minor    Two sets of capture bins at W = 9, counted   model self-test at W = 9
    capture bins of line n+1 overwrite those of           before W is chosen.                          (W = 5 is built)
    line n before candidate n+4 is scored.
=== ============================================ ======== ============================================ ========================

2. Further cases
================

The cases below were found afterwards by reading the fixed plan in the same
way. Their fixes are part of the Hebei-TWC Specification and the Hebei-TWC
Interface Manual.

=== ============================================ ======== ============================================ ========================
ID  Failing case                                 Severity Fix                                          Covered by
=== ============================================ ======== ============================================ ========================
C1  At the end of a run, or for a line with      serious  Each flag carries the number of the line     ``reference``, a row not
    offset +3 when line starts are more than              written as a tag, and a row counts as        written at the prefetch
    5,000 cycles apart, a compare can reach a             written only when its tag equals the line    point with starts 5,100
    ring slot that still holds the line 16                wanted.                                      cycles apart, passes;
    before the one it wants, with its flag set.                                                        the stale slot itself
                                                                                                       cannot be reached at W =
                                                                                                       5
C2  With line starts 702 cycles apart the frame  serious  A two-word write queue per macro. The flag   ``reference``, 12 lines
    restart falls on a write slot while a word            is set only after the last word is written.  702 cycles apart, passes
    waits in the one-word holding register. The
    next word replaces it, so eight pixels are
    lost while the slot is flagged written.
C3  After a ring reset alone the lanes skip line serious  After a ring reset alone lines go on with    ``reset_ring``,
    starts while they reload their settings,              the applied settings, and only the apply is  ``ring_rst_n`` held
    each through its own synchronizers, so                withheld until every lane has reloaded.      1,000 cycles while lines
    different lanes can skip different lines.             After a main reset only the top's line timer run, passes
                                                          withholds line starts, until every lane has
                                                          reloaded.
C4  With the top's stop first on the ring, a     minor    The top's stop is the last on the ring, so a ``settings`` and
    commit written just after the last lane's             commit passes all four lanes first. Each     ``commit``, a commit
    setting can reach ``clk`` before that                 lane's transfer into ``clk`` completes       right after the last
    setting reaches lane 3, so the lanes apply            within a bound that is shorter than the      lane's setting, passes
    it on different lines.                                commit's ring delay.
C5  Below the full line rate a traceback can     serious  The offset is latched at the prefetch point, ``settings`` and
    finish after the prefetch has started and             24 cycles before the compare start, from the ``reference``, offsets
    change the offset of a line part way through          last traceback published by then, and held   revised during a compare
    it.                                                   for the whole line. A traceback is published at 890 cycles, passes
                                                          exactly 40 cycles after its scoring event.
C6  Below the full line rate an apply carried by minor    The comparator takes a new threshold only at ``settings``, an apply
    a line start can change the threshold in the          the next compare start. PENALTY takes effect during a compare at 900
    middle of a compared line.                            from the first scoring event at or after the cycles, passes
                                                          apply.
=== ============================================ ======== ============================================ ========================

3. Spare cells and the metal-only change
========================================

Releases 1.2 and 1.2.1 change the implementation, not the plan's
architecture: release 1.2 adds spare cells and moves the signature store's
enable path, and release 1.2.1 changes the defect-map magnitude by a
metal-only change on the routed 1.2 lane. Their work plan was reviewed in
the same way against the requirements and the repository at release 1.1.
The faults found are listed below with their fixes.

=== ============================================ ======== ============================================ ========================
ID  Failing case                                 Severity Fix                                          Covered by
=== ============================================ ======== ============================================ ========================
E1  The plan named the layers that change in the serious  ``layers`` names TopVia1 and TopMetal1, the  1.2.1 lane sign-off,
    ``[frozen]`` table, but the sign-off                  layers that must not change. The table keeps ``frozen`` and goals
    command's ``layers`` lists layers that must           base layers, placement, pins, pin order and
    stay unchanged. Naming Metal1 to Metal5               outline, with goals of no cell added,
    fails every rerouted net and leaves the               removed, moved or resized. The ECO stage
    TopMetal1 grid uncompared. The lane's own             runs no repair that adds cells, and the
    timing and antenna repair stages add hold             spare mix holds diodes and delay cells.
    buffers and diodes, which a metal-only
    change cannot.
E2  With 1.2's top database as both the final    serious  A 1.2.1 top step keeps 1.2's top database    1.2.1 top sign-off
    layout and the ``[frozen]`` start, the check          and merges the 1.2.1 lane GDS. The start is
    stops on the final layout itself. Rebuilt by          1.2's top DEF, with every physical item
    make on the 1.2.1 lane views, the top's               kept.
    stage stamps change from synthesis on and
    the top is placed and routed anew.
E3  The locked bench reads ``tests/cases``       serious  The patch points the patched bench at cases  1.2.1 bench, seen to
    relative to where it runs, and the netlist            regenerated from the patched model in the    fail on 1.2's netlist
    runs compile ``tb`` from the project root,            build folder. Both 1.2.1 configurations run  and to pass on 1.2.1's
    so 1.2.1's runs read 1.2's expected results.          from the project root with the lock check
    A patched copy beside the lock breaks the             passing, and the netlist runs take bench and
    lock check.                                           cases as variables.
E4  A two-sided bound of 0.1 ns on the signature medium   A one-sided bound (extracted slack at least  lane RC comparison
    enable path measures the flow's RC bias               the global-route estimate less 0.1 ns) and a between global and
    (median extracted less estimated slack +0.12          positive margin after detailed routing,      detailed route
    to +0.23 ns), and a copied register is                before any repair round. A copied register
    merged back by synthesis unless kept.                 is kept apart in synthesis.
E5  The 1.2 build followed by the 1.2.1 chain    medium   The ECO stage and both 1.2.1 sign-offs are   release record, step
    takes about 4.5 h in one piece, with no room          rehearsed on a kept 1.2 build first, and the times
    for a failed step.                                    clean run starts at the beginning of a
                                                          working window.
=== ============================================ ======== ============================================ ========================

4. Status
=========

The covering tests are the runs of the top-level testbench, which pass on
the RTL at WINDOW 5, and the flow's checks. The testbench's case notes list
what each run checks. The lane's global route has run without overflow
since ``lane_route_2``, which closes R7. Two covers are weaker than the
case asks. At W = 5 the stale slot of C1 with its flag
still set cannot be reached from the ports, so the nearest reachable case
is tested. The resets of R5 are swept over every cycle of a settings and a
status transfer, but the settings that a main reset reloads into the lanes
are compared in output lines only after the last ``rst_n`` point of
``reset_sweep`` and after the eight resets of ``reset``. At the other points
they are checked at the ring registers, the loaded bits and the line timer.

The faults of section 3 are covered as far as the rehearsal of releases
1.2 and 1.2.1 went (run rehearsal_1_2_b, not a release build). The 1.2.1
lane's sign-off passed with ``frozen`` keeping base layers, placement,
pins, pin order and outline, TopVia1 and TopMetal1 unchanged, and no cell
added, removed, moved or resized (E1). The patched testbench failed on
the 1.2 netlists (``latency-eco-bad``) and passed in the 1.2.1 lane's
sign-off (E3). The signature path met both targets of E4 after detailed
routing (+0.745 ns extracted against +0.512 ns estimated). The 1.2.1 top
step kept 1.2's top database, and its sign-off passed with ``frozen``
keeping every physical item against 1.2's top DEF (E2). E5 rests on the
step times of the clean release run, which has not been made.
