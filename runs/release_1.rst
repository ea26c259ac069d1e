.. ===========================================================================
.. release_1.rst    Release 1.0 build from a clean checkout
.. ===========================================================================

===============
Run release_1
===============

``make release RELEASE_RUN=release_1`` was run in one piece on a fresh
clone of commit 0e03028, with ``build/`` a link to an empty folder, on
this machine (15 cores, 47 GB). It ran ``make signoff`` (both levels from
their sources to GDS with the lane's two ECO rounds, ``signoff run
--record`` on both, and the project's own floorplan, scan, four-state,
netlist latency and flat timing checks), then ``make handoff`` on that
build, then ``signoff run --release`` on both levels. Every step passed,
both recorded runs and both release runs ended SIGNOFF PASS, and
``signoff/pending`` was empty. The whole run took 7,321 s (2 h 2 min);
``make signoff`` alone took 5,666 s. ``/usr/bin/time`` gave a peak
resident set of 6.1 GB for one process.

The steps of this run have names of their own in the run table:
lane_route_6 (the lane's flow), lane_signoff_4, top_route_6,
top_signoff_5, gate_final_5, flat_routed_5, handoff_3, lane_release_1 and
top_release_1. Their excerpts are kept beside this record, with the
routed lane and top pictured in ``release_1_lane.png`` and
``release_1_top.png``.

1. Steps
========

The steps ran in phases, side by side within a phase, with the thread
counts pinned as listed below (``release_1.txt``).

===== ==================== ======= ======== =====================================
Phase Step                 Threads Wall s   Result
===== ==================== ======= ======== =====================================
1     lane-build           12      2,507    lane_route_6, GDS and views
2     lane-signoff         4       1,708    lane_signoff_4, SIGNOFF PASS
2     top-build            8       462      top_route_6, GDS and views
2     lane-utilization     1       7        53.3% on the plan's basis
3     top-signoff          4       1,183    top_signoff_5, SIGNOFF PASS
3     gate-signoff-final   4       766      gate_final_5, pass
3     top-check            1       1        floorplan and scan targets
4     flat-timing          4       265      flat_routed_5, pass
5     handoff              2       71       handoff_3, 23 files and manifest
6     lane-release         4       773      lane_release_1, SIGNOFF PASS
6     top-release          4       1,581    top_release_1, SIGNOFF PASS
===== ==================== ======= ======== =====================================

The lane build took 42 minutes against 2 h 22 min in signoff_run_1 (commit
35c2ca9, run lane_route_4), with the flow changes that lane_route_5 tried by hand: the
Metal5 capacitance fitted from the lane's own extraction, repeaters for
near-critical weak drivers at global route, no double-spacing rule on the
gated clock trees, and the fast-corner SPEF scale. Its stages, from the
stage log:

==================== ======= =============================================
Stage                Wall s  Result
==================== ======= =============================================
global route         118     no overflow
detailed route       779     0 markers after 6 passes
                             (``lane_route_6_drc_tail.txt``)
first ECO round      202     86 cells new or changed; extracted before it:
                             setup +0.021 ns at slow, hold -0.082 ns at fast
first antenna stage  515     diodes and their routes
second ECO round     213     14 cells; before it setup +0.202 ns at slow
second antenna stage 444     diodes and their routes
finish               30      setup +0.140 ns in the clk group at slow,
                             hold +0.050 ns at fast (flow constraints)
==================== ======= =============================================

The same ECO figures were reached by hand in lane_route_5 at commit
148acf7. Against lane_route_4 (``lane_route_4.rst``) the time went mostly
out of routing: detailed route 779 s in 6 passes against 3,297 s in 22,
and the first ECO round's route, which took 59 minutes there. Synthesis to
placement took about a minute against 99 s.

The flow's own report of the finished lane shows the ``scan_en`` path
group into the ring stop's scan flops at -0.657 ns against the flow's 10
ns limit, with a 5 ns input delay; the path from the pin to the scan-enable
pins is 3.02 ns. Neither sign-off mode times ``scan_en``, because each
holds it constant, and the shift mode passed with +3.261 ns of setup. The
integration notes list what the chip must give ``scan_en``.

2. Figures
==========

The main figures of the run are listed below.

=============================== ===================== =====================
Figure                          Lane (lane_signoff_4) Top (top_signoff_5)
=============================== ===================== =====================
Setup WNS, func, slow           +0.303 ns             +2.386 ns
Setup WNS, shift, slow          +3.261 ns             +16.351 ns
Hold WNS, func and shift, fast  +0.050 ns             +0.169 ns
DRC, LVS, antennas, routing     pass, 0 DRC           pass, 0 DRC
Static IR drop                  0.096% (1.15 mV)      0.140% (1.68 mV)
Power at the workload           24.9 mW               108.0 mW
Die area, goal                  1,884,414 um2         8,785,762 um2
Mutants, all and control        28 of 30, 18 of 20    27 of 30, 15 of 20
Lines and branches covered      100%, 99.2%           100%, 99.4%
=============================== ===================== =====================

The release runs (``lane_release_1.txt``, ``top_release_1.txt``) read the
same timing, power and IR figures. A release runs no extra bench, so the
lane's mutant check there caught 27 of 30 and 18 of 20 without the lane
port bench, above both bars. At a release of over 10,000 cells sign-off
leaves out the kit's extra DRC rules; the recorded run lane_signoff_4 ran
them and passed. Both release runs' record checks compared the figures
with the ``runs/signoff.csv`` that the recorded runs had just written.

Flat timing on both levels' sign-off outputs (``flat_routed_5.txt``)
passes in both modes at both corners: setup +0.325 ns at slow, hold
+0.050 ns at fast. In func mode every lane pin group lies inside its
budget, early and late. In shift mode the scan inputs do not: the run
held them to the functional 5.0 ns, and the report gives 8.875 ns for
``scan_in[0..2]`` and 8.872 ns for ``scan_in[3]``, marked not covered, while
the script passed. flat_routed_9 uses the shift budgets and fails on any
uncovered group. In both modes, ``out_*`` -0.360 ns and ``thru_ret_out*`` -0.388 ns against -0.8 ns,
and the late figure nearest its budget is ``thru_fwd_in*`` at 4.585 ns
against 5.0 ns. The reports' header reads "sources at commit 0.0": the
script read the hash 0e03028 as a number, and was fixed afterwards. The
netlist runs (``gate_final_5.txt``) shift every chain of both levels
(top chains 6,226, 6,228, 6,228 and 363), find no unknown control output
in the four-state run, and measure 5,012 cycles on every lane with a
spread of 0.

``make handoff`` wrote the 23 files of the hand-off set with its manifest
(``handoff_3_manifest.csv``), each with run release_1, commit 0e03028 and
its SHA-256; its LEF, Liberty, SDC and SPEF checks passed. The bad-input
checks of the hand-off (``make handoff-check-bad``) are not part of
``make release`` and were not run on this build; they ran on handoff_2.

3. Not covered by this run
==========================

The lock check of both levels reads N/A in the clean clone, which has no
locked copy beside it; ``signoff lock`` in the working checkout passed
(both locked files unchanged). ``make ci`` is not part of the release and
runs in CI.
