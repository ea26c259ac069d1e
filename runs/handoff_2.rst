.. ===========================================================================
.. handoff_2.rst    Hand-off set from the first clean make signoff build
.. ===========================================================================

==============
Run handoff_2
==============

``make handoff`` ran at commit 8be5470 on the build of run signoff_run_1
(sources 35c2ca9), with ``HANDOFF_THREADS=4`` and the runs named
``lane_route_4`` and ``top_route_5``. It wrote the 23 files of the
hand-off set and ``MANIFEST.csv`` into ``build/handoff/`` in about two
minutes of stage time. The hand-off scripts came after the build, so the
manifest's commit column gives 8be5470 and its run column names the
build's sources. ``make handoff-check-bad`` then ran on the same build.

1. Checks
=========

The checks of the run and their results are listed below.

=============================== ============================================
Check                           Result
=============================== ============================================
Lane views against the routed   pass
lane
Top abstract LEF against the    pass: outline, pins, sides, supply on
routed top                      TopMetal2 only
Top Liberty views               pass: operating points, pins against the
                                LEF, insertion slow > typ > fast, arcs for
                                every constrained port
SDC read-back on the netlists   pass for func and shift at both levels
SPEF scale                      lane 381.733, 427.540 and 335.925 pF at
                                typ, slow and fast (1.00, 1.12, 0.88); top
                                83.089 pF at typ, 1.12 and 0.88 likewise
Manifest                        23 files with run, commit and SHA-256
Bad inputs                      all four checks failed as expected
=============================== ============================================

The lane's three SPEF totals equal the wire capacitance that sign-off
reported for each corner in lane_signoff_3 (381.73, 427.54 and 335.92
pF).

2. Not covered
==============

The lane's fast Liberty view in the set is the one that the build wrote,
from a flow whose fast-corner SPEF held 0.786 of the nominal capacitance
(fixed after the build). The Liberty checks compare presence, pins and
corner order, not arc values.
