.. ===========================================================================
.. signoff_run_5.rst    Sign-off of the antenna-diode flow from a clean checkout
.. ===========================================================================

===================
Run signoff_run_5
===================

``make signoff`` was run in one piece on a fresh clone of commit a936dc5,
with ``build/`` a link to an empty folder, on this machine (15 cores, 47
GB). The commit gives every input port of both levels, every SRAM input
that a logic cell drives, every lane input and every gate that a lane
drives a diode beside it, repairs every lane net within 20% of the
antenna ratio after the ECO round, and stands the top's TopMetal2 straps
5 um apart (specification, sections 8 and 8.3). Before its phase 3 the
clone was moved to commit 07f560f, which changes only the antenna check's
paths (``signoff_run_4.rst``); no stage of either level reads that
script. Both levels ended SIGNOFF PASS in their recorded runs (28 checks
at the lane, 29 at the top), and two of the project's own checks failed:
the signature store's enable-path target and the layout antenna check.
The whole run took 5,188 s (1 h 26 min). The steps' lines are kept in
``signoff_run_5.txt``, and the routed levels are pictured in
``signoff_run_5_lane.png`` and ``signoff_run_5_top.png``, written by
``flow/common/save_picture.tcl`` at 2 and 5 um per pixel (the top's
TopMetal2 and TopVia2 hidden).

1. Steps
========

===== ==================== ======= ======== ===================================
Phase Step                 Threads Wall s   Result
===== ==================== ======= ======== ===================================
1     lane-build           12      2,071    GDS and views
2     lane-utilization     1       12       49.5% on the plan's basis (72.8%
                                            on sign-off's), spare cells pass
2     lane-rc-compare      2       336      FAIL: ``A_MEN`` +0.201 ns
                                            estimated, +0.477 ns extracted,
                                            under +0.5 ns
2     top-build            8       584      GDS and views
2     lane-signoff         4       1,744    SIGNOFF PASS
3     top-check            1       2        pass
3     gate-signoff-final   4       739      pass
3     top-antenna-gds      6       759      FAIL: 82 markers on 13 gates,
                                            ratios 202.1 to 203.5
3     top-signoff          4       1,048    SIGNOFF PASS
4     top-wide-space       1       5        pass; its bad input failed
4     flat-timing          4       323      pass in both modes at both corners
===== ==================== ======= ======== ===================================

2. Antenna diodes
=================

The lane placed 197 port diodes and 290 SRAM-input diodes after global
placement, 2 more at global routing (the clock ports and SRAM clock
pins, after the tree), 7 in the ECO round for pins whose nets it split,
and its router repair added 204 at global routing and 43 in the antenna
rounds after the ECO (35 and 4 nets over the ratio in the first two
rounds, none left). The top placed 149 port diodes at placement, 941
beside the lane pins and lane-driven gates before global routing and 10
after its timing repair. Every pin kept a diode within its distance at
the last stage: 30 um in the lane (19.7 um at most) and 40 um at the top
(33.3 um at most).

3. Layout checks
================

The antenna check read the streamed top, lanes and SRAMs included, in
759 s on 6 threads. Its report holds 82 markers on 13 gates (two poly
fingers each, at every layer from the first one over the ratio up):
three gates in each lane and one at the top, listed below with the
ratio at that first layer. The deck reports a
marker that every lane shows alike once, in the lane's cell; the names
below come from reading the report again with commit 0b87638, which
looks such a marker up in the lane's own coordinates (the step named
that one after the SRAM at the same point of the top).

============================== ============================== ============ ======= =========
Gate                           Net                            Lanes        First   Ratio
                                                                           layer
============================== ============================== ============ ======= =========
``hold8671``, lane             ``capture_pixels[4]``          every lane   Metal4  203.5
``hold9099``, lane             ``in_cap_data[2]`` (port)      every lane   Metal4  203.0
``hold2717``, top              ``net2321``                    top          Metal3  202.3
``hold9100``, lane             ``in_ref_data[7]`` (port)      every lane   Metal4  202.1
============================== ============================== ============ ======= =========

Each of the two port nets reads the same ratio in all four lanes, whose
top-level nets differ, so the excess lies inside the lane. The lane's
antenna rounds, which repair every net within 20% of the ratio by the
router's own figure, did not give these nets a diode. On the rebuilt
commit 4475e66 the same check found five nets at 210.6 to 264.3
(``antenna_1.rst``).

The TopMetal2 check found no marker on the top, and its bad input (two
6 um lines 4 um apart) failed as it must.

4. Figures
==========

=================================== ================ ================
Figure                              signoff_run_3    signoff_run_5
=================================== ================ ================
Lane setup, func, slow              +0.595 ns        +0.302 ns
Lane setup, shift, slow             +2.722 ns        +2.296 ns
Lane hold, fast                     +0.045 ns        +0.046 ns
Lane power at the workload          18.52 mW         18.47 mW
Lane clock network power            5.01 mW          4.99 mW
Lane static IR drop                 0.104%           0.105%
Lane cell area                      495,616 um2      497,639 um2
Lane utilization, plan basis        49.2%            49.5%
Lane port skew, clk, slow           0.319 ns         0.253 ns
Lane mutants, all and control       27/30, 18/20     27/30, 18/20
Top setup, func, slow               +0.919 ns        +0.891 ns
Top setup, shift, slow              +7.781 ns        +7.688 ns
Top hold, fast                      +0.157 ns        +0.170 ns
Block power at the workload         83.05 mW         82.85 mW
Top static IR drop                  0.130%           0.132%
Top logic cells                     2,066            2,066
Top mutants, all and control        28/30, 15/20     28/30, 15/20
Flat setup, func, slow              +0.613 ns        +0.320 ns
Flat hold, fast                     +0.049 ns        +0.046 ns
Latency on the final netlists       5,012, spread 0  5,012, spread 0
=================================== ================ ================

The lane's scan chains hold 1,503, 1,504, 1,504 and 77 flops and the
top's 6,317, 6,321, 6,327 and 373, as in signoff_run_3. Every lane pin
group stays inside its own mode's budget in the flat run. The lane's and
the top's mutant survivors are those of signoff_run_3.

5. Not run
==========

``make signoff`` does not run the hand-off set, ``signoff run --release``,
the lane's cell classes or flat timing at the typical corner, which only
``make release`` adds. The lock check reads N/A in the clone, which has no
locked copy beside it, and ``signoff lock`` in the working checkout
passed.
