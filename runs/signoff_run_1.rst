.. ===========================================================================
.. signoff_run_1.rst    First whole make signoff from a clean checkout
.. ===========================================================================

===================
Run signoff_run_1
===================

``make signoff`` was run in one piece on a fresh clone of commit 35c2ca9,
with ``build/`` a link to an empty folder, on this machine (15 cores, 47
GB). It rebuilt both levels to GDS with the lane's ECO rounds, ran
``signoff run --record`` on both, and ran the project's own floorplan,
scan, four-state, netlist latency and flat timing checks. Every step
passed and both levels ended SIGNOFF PASS. The whole run took 11,426 s
(3 h 10 min).

1. Steps
========

The steps ran in four phases, side by side within a phase, with the
thread counts pinned as listed below (``runs/signoff_run_1.txt``).

===== ==================== ======= ======== ===============================
Phase Step                 Threads Wall s   Result
===== ==================== ======= ======== ===============================
1     lane-build           12      8,515    lane_route_4, GDS and views
2     lane-signoff         4       1,582    lane_signoff_3, SIGNOFF PASS
2     top-build            8       480      top_route_5, GDS and views
2     lane-utilization     1       11       53.3% on the plan's basis
3     top-signoff          4       1,103    top_signoff_4, SIGNOFF PASS
3     gate-signoff-final   4       640      gate_final_4, pass
3     top-check            1       1        floorplan and scan targets
4     flat-timing          4       226      flat_routed_4, pass
===== ==================== ======= ======== ===============================

Flat timing reads the netlists and SPEFs that both sign-off runs write,
so it runs after the top's sign-off rather than beside it. The lane's
detailed route (52 min) and its first ECO round (59 min, 44 router passes)
are most of phase 1 (``lane_route_4.rst``).

2. Figures
==========

The main figures of the run are listed below.

=============================== ===================== =====================
Figure                          Lane (lane_signoff_3) Top (top_signoff_4)
=============================== ===================== =====================
Setup WNS, func, slow           +0.332 ns             +2.387 ns
Setup WNS, shift, slow          +4.011 ns             +15.995 ns
Hold WNS, func and shift, fast  +0.048 ns             +0.171 ns
DRC, LVS, antennas, routing     pass, 0 DRC           pass, 0 DRC
Static IR drop                  0.098% (1.17 mV)      0.141% (1.69 mV)
Power at the workload           24.9 mW               108.0 mW
Die area, goal                  1,884,414 um2         8,785,762 um2
Mutants, all and control        27 of 30, 90%         26 of 30, 75%
Lines and branches covered      100%, 99.2%           100%, 99.4%
=============================== ===================== =====================

Flat timing on both levels' sign-off outputs (``flat_routed_4.txt``)
passes in both modes at both corners: setup +0.355 ns at slow, hold
+0.048 ns at fast. Every lane pin group lies inside its budget, early and
late, and the early outputs that flat_routed_3 left uncovered now read
-0.403 ns (``out_*``) and -0.414 ns (``thru_ret_out*``) against -0.8 ns.
The netlist runs (``gate_final_4.txt``) shift every chain of both levels,
find no unknown control output in the four-state run, and measure 5,012
cycles on every lane with a spread of 0.

3. Not covered by this run
==========================

The mutant and coverage figures are those of the testbench at 35c2ca9.
The reset sweeps and the sharper mutant checks landed after it and were
run on their own (lane 28 of 30, top 27 of 30). The flow changes that
followed this run (the fast-corner SPEF scale, the Metal5 capacitance, the
repeaters at global route and the gated clock trees without a
non-default rule) are not part of it. ``make handoff`` was not part of
this commit and ran afterwards on the same build (``handoff_2``).
