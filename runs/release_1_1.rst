.. ===========================================================================
.. release_1_1.rst    Release 1.1 builds from clean checkouts
.. ===========================================================================

=====================================
Release 1.1: Runs release_1_1 to _3
=====================================

Release 1.1 is the lane's first power and area recovery. The function and
the RTL do not change; the lane's clock trees, tie cells and scan order,
the constraints of ``scan_en``, the flat run's budget table and the top's
hop to the near lanes do (Hebei-TWC Specification, sections 8.1 and 8.2;
Hebei-TWC Bus Plan, section 5). Three builds were made, each one
``make release`` in one piece on a fresh clone with ``build/`` a link to
an empty folder, on this machine (15 cores, 47 GB).

============== ======== ================================================
Run            Commit   Result
============== ======== ================================================
release_1_1    f24b71a  seven steps failed; causes in section 1
release_1_1_2  9eaacb2  every step passed but the hand-off and its
                        bad-input checks; cause in section 1
release_1_1_3  f7fb33d  every step passed; the release of record
============== ======== ================================================

Release 1.1 is built from commit f7fb33d (run release_1_1_3). The figures
below are those of release_1_1_3 unless a line names another run; the
lane, top and flat figures of release_1_1_2 and release_1_1_3 are equal,
since the two commits differ only in the hand-off's view check, and the
builds repeat exactly at their pinned thread counts. Excerpts are kept in
``release_1_1.txt`` (first build), ``release_1_1_2.txt``,
``release_1_1_3.txt``, ``lane_signoff_7.txt``, ``top_signoff_9.txt``,
``lane_release_4.txt``, ``top_release_4.txt``, ``gate_final_8.txt``,
``flat_routed_13.txt``, ``flat_typical_3.txt`` and
``lane_classes_1_1.txt``, with the routed lane and top pictured in
``release_1_1_lane.png`` and ``release_1_1_top.png``.

1. Builds that failed, and the fixes
====================================

The first build (release_1_1, commit f24b71a, 5,620 s) failed these steps,
each for its own cause.

===================== ============================================ ===========================================
Step                  Failure                                      Cause and fix
===================== ============================================ ===========================================
lane-signoff,         setup -0.00553 ns at slow, one endpoint:     The second ECO round repaired a 1 mm net
lane-release          ``u_ingress.period_line[1]`` to the          that its diodes had slowed (-0.927 ns) to
                      signature SRAM's ``A_MEN``                   +0.205 ns by estimate; routed it read
                                                                   -0.006 ns. A third ECO round on the routed
                                                                   lane (commit b5516ef) resizes three cells
                                                                   and adds five hold buffers: +0.200 ns by
                                                                   estimate, +0.175 ns at sign-off
top-signoff,          clock slew 2.919 ns at two antenna diodes    The top's flow SDC held ``test_mode`` at 0,
top-release           on ``test_mode`` (limit 2.507 ns)            so repair left its net from the pin to four
                                                                   lanes unbuffered. It is free again in the
                                                                   flow (d7f5030)
gate-signoff-final    ``scan-shift-lane``: chain 1's first flop    The tree stage orders the chains by clock
                      differs from the flow's record               leaf after the stitch record is written.
                                                                   The order is recorded in
                                                                   ``scan_chains_ordered.txt``, which the
                                                                   routed lane is compared with (6dbb969)
flat-timing           ``thru_ret_out*`` early figure -0.869 ns     The top balanced its hop flops to the
                      against -0.8 ns                              lane view's latest register (3.235 ns at
                                                                   slow), 0.507 ns after the lane's mean
                                                                   from which the budgets count. It now uses
                                                                   the mean that the lane writes beside each
                                                                   view (00f723b): offset +0.682 to +0.176 ns
handoff               ``port_budgets.py``: ``scan_en`` has a       The script ignored an entry's ``modes``;
                      budget but no input delay in func mode       it now applies each entry only in its
                                                                   modes (1154d58)
===================== ============================================ ===========================================

``make release`` stopped its last phase after the first failure, so the
cell classes and flat timing at the typical corner did not run; it now
runs every step (9eaacb2). Before the second build the third ECO round
was run by hand on the first build's ``15_antennas.odb`` (three cells
resized, five hold buffers, +0.200 ns by estimate), the new chain record
was checked against the first build's routed lane (scan shift passed,
1,487, 1,487, 1,487 and 75 shifts), and the top was rebuilt at 9eaacb2 on
the first build's lane views with the mean insertion (run top_route_10)
and timed flat on flow parasitics (run flat_routed_11, every group inside
its budget, ``thru_ret_out*`` at -0.231 ns).

The second build (release_1_1_2, commit 9eaacb2) passed every step but
``handoff`` and ``handoff-check-bad``. The hand-off's view check
(``flow/handoff/check_top_views.tcl``) failed 139 items on the top's
Liberty views: it held the views' ``max_clock_tree_path`` to the corners'
order and added it back to each input's setup arc, taking it for the
tree's delay to the top's registers. ``write_timing_model`` gives instead
the point from which it counts the arcs: 1.829 ns for ``clk`` at slow and
2.103 ns at fast on this top, whose registers sit up to 5.202 and 2.208 ns
behind the pin (on the 1.0 top it happened to give 4.332 ns at slow).
Setting the paths to the registers' latency in a copy of the views moved
every clock-to-output arc by the difference in ``sta``, so the views'
arcs and paths belong together and were left as written. The check no
longer orders the paths or adds them back; it fails a view whose input
arcs equal another corner's, besides the clock-to-output order, and the
bad views (a fast view holding the slow tables) fail 258 items
(f7fb33d). The hand-off and its bad-input checks then passed on the
second build's outputs (run handoff_6).

2. Steps of release_1_1_3
=========================

The steps ran in phases, side by side within a phase, with the thread
counts pinned as listed below (``release_1_1_3.txt``). Make signoff's
steps took 5,796 s, and the whole release 7,259 s (2 h 0 min).

==================== ======= ======== ============================================
Step                 Threads Wall s   Result
==================== ======= ======== ============================================
lane-build           12      2,309    ``lane_route_9``, GDS and views
lane-utilization     1       14       46.2% on the plan's basis
top-build            8       661      ``top_route_12``, GDS and views
lane-signoff         4       1,937    ``lane_signoff_7``, SIGNOFF PASS
top-check            1       2        floorplan and scan targets
gate-signoff-final   4       852      ``gate_final_8``, pass
top-signoff          4       1,270    ``top_signoff_9``, SIGNOFF PASS
flat-timing          4       278      ``flat_routed_13``, pass
handoff              2       82       ``handoff_7``, 23 files and manifest
handoff-check-bad    2       33       every bad input failed as expected
lane-release         4       698      ``lane_release_4``, SIGNOFF PASS
lane-classes         1       6        ``runs/lane_classes_1_1.txt``
flat-typical         2       152      ``flat_typical_3``, pass
top-release          4       1,347    ``top_release_4``, SIGNOFF PASS
==================== ======= ======== ============================================

The lane's stages, from its stage log (wall seconds at 12 threads):

===================================== ======
Stage                                 Wall s
===================================== ======
global placement                      37
placement and repair                  55
clock trees, ties, scan order         69
global route (no overflow)            142
detailed route (0 markers, 5 passes)  905
first ECO round                       218
first antenna stage                   175
second ECO round                      257
second antenna stage                  35
third ECO round                       198
third antenna stage                   35
extraction and hand-off files         31
===================================== ======

3. Power
========

Power at the workload, from sign-off's own run (typical corner, the
workload bench's activity), in mW.

============================= =============== =============== ========
Group                         1.0             1.1             Change
                              lane_signoff_4  lane_signoff_7
============================= =============== =============== ========
Clock network                 11.53           4.84            -58%
Sequential                    9.16            9.13            0%
Combinational                 2.47            2.29            -7%
SRAMs                         1.79            1.79            0%
Lane, total                   24.94           18.03           -28%
Block, total                  108.0           80.53           -25%
                              (top_signoff_5) (top_signoff_9)
============================= =============== =============== ========

The lane's total meets the 20.0 mW goal of its sign-off configuration,
and its clock network spends 4.84 mW against the 11.5 mW of 1.0. In the
block the four lanes account for 72.14 mW (99.77 in 1.0); the top's own
clock network, flops and logic spend 4.20, 3.45 and 0.74 mW (4.09, 3.44
and 0.70 in 1.0).

4. Cells by class
=================

The lane's cells by class after the tree (``8_cts``), after detailed
routing (``10_detail_route``) and at the end (``final``), from
``make lane-classes`` (``lane_classes_1_1.txt``, with the same scripts
run on release_1's databases for 1.0). Areas are in um2.

============== ============== ============== ============== ==============
Class          1.0 final      1.1 8_cts      1.1 routed     1.1 final
============== ============== ============== ============== ==============
Clock buffers  1,352, 61,196  1,289, 26,285  1,289, 26,285  1,289, 26,285
Tie cells      5,004, 36,317  1,050, 7,620   1,050, 7,620   1,050, 7,620
Hold buffers   1,056, 17,244  685, 11,186    750, 12,247    805, 13,145
Repeaters      2,832, 26,327  2,711, 22,714  2,769, 23,986  2,798, 24,440
Diodes         373, 2,030     0, 0           262, 1,426     322, 1,753
Flops          4,536          4,536          4,536          4,536
Logic          11,170, 97,938 11,041, 96,989 11,041, 97,020 11,041, 97,030
All cells      26,824,        21,813,        22,198,        22,342,
               536,402        460,106        463,897        465,586
Utilization,   53.3%          45.7%          46.1%          46.2%
plan's basis
============== ============== ============== ============== ==============

The global route stage adds 65 hold buffers, 58 repeaters and 262 diodes,
the three ECO rounds 55 hold buffers (49, 1 and 5) and 29 repeaters, and
the first antenna round 60 diodes. After the tree the lane has 685 hold
buffers against 918 in 1.0: the new tree alone had raised them to 1,026
on the placed lane, and the scan order by clock leaf brought them to 695
(run lane_cts_2, which gives the rest by cause: output and input port
budgets, scan paths and flop-to-flop function paths).

5. Clock insertion and skew
===========================

Sign-off's clock figures at the slow corner (mean arrival at the
registers from the clock port, with the port's driver), in ns.

====================== ============== ============== ============== ==============
Figure                 Lane 1.0       Lane 1.1       Top 1.0        Top 1.1
====================== ============== ============== ============== ==============
Mean register arrival  2.119          2.889          4.318          4.814
Clock skew             0.502          0.980          0.191          0.334
Skew at port registers 0.241          0.502          0.027          0.206
Clock-pin slew, typ    77 ps          88 ps          52 ps          57 ps
====================== ============== ============== ============== ==============

The lane's weaker leaves and trunks add 0.77 ns of insertion and spread
its registers over about 1.0 ns; both stay inside sign-off's clock
limits. The lane writes its mean register insertion from the clock pin
beside each view (2.728 ns slow, 1.694 typical, 1.116 fast), and the top
balances its hop flops to it. In the flat run the top's registers sit
+0.176 ns after the lane's reference register at slow (+0.682 ns in the
first build).

6. Flat timing and other checks
===============================

Flat timing on both levels' sign-off outputs (``flat_routed_13.txt``)
passes in both modes at both corners: setup +0.198 ns at slow (inside
lane 0, the signature SRAM's ``A_MEN``), hold +0.050 ns at fast. Every
lane pin group lies inside its own mode's budget. The late figure of
``thru_fwd_in*`` is 2.862 ns against 5.0 ns (4.585 ns in release 1.0),
``scan_in*`` in shift mode 8.808 ns against 10.0 ns, ``scan_en`` 8.646
ns against 10.0 ns, and the early figures of ``out_*`` and
``thru_ret_out*`` -0.137 and -0.134 ns against -0.8 ns. At the typical
corner (``flat_typical_3.txt``) func reads +2.492 / +0.105 ns and shift
+7.885 / +0.105 ns.

The netlist runs (``gate_final_8.txt``) shift every chain of both levels
(lane 1,487, 1,487, 1,487 and 75 against the flow's ordered record; top
6,228, 6,227, 6,227 and 363), find no unknown control output in the
four-state run, and measure 5,012 cycles on every lane with a spread of 0
and 625 cycles per line. ``make handoff`` wrote the 23 files of the
hand-off set with its manifest (``handoff_7_manifest.csv``), each with
run release_1_1_3, commit f7fb33d and its SHA-256, and its abstract,
Liberty, SDC, port budget and SPEF checks passed; ``make
handoff-check-bad`` then saw each of its bad inputs fail.

7. Not covered by this run
==========================

The lock check of both levels reads N/A in the clean clone, which has no
locked copy beside it; ``signoff lock`` in the working checkout passed.
``make ci`` is not part of the release and runs in CI. The bus survey
(Hebei-TWC Bus Plan, sections 2 and 3) was not taken again; the top's
floorplan and bus routes did not change. No clock gate was added to the
RTL, so the lane's register groups are clocked as in 1.0.
