.. ===========================================================================
.. signoff_run_3.rst    Sign-off of the mended RTL from a clean checkout
.. ===========================================================================

===================
Run signoff_run_3
===================

``make signoff`` was run in one piece on a fresh clone of commit f9ad792,
with ``build/`` a link to an empty folder, on this machine (15 cores, 47
GB). The commit holds the scoring and reset mends (``mend_1.rst``) and
the stitch that ends each scan chain on the register tree
(``signoff_run_2.rst``). Every step passed, and both levels ended SIGNOFF
PASS in their recorded runs (28 checks at the lane, 29 at the top). The
whole run took 5,188 s (1 h 26 min). The steps' lines are kept in
``signoff_run_3.txt``, and the routed levels are pictured in
``signoff_run_3_lane.png`` and ``signoff_run_3_top.png``, written by
``flow/common/save_picture.tcl`` at 2 and 5 um per pixel.

1. Steps
========

===== ==================== ======= ======== ===================================
Phase Step                 Threads Wall s   Result
===== ==================== ======= ======== ===================================
1     lane-build           12      2,117    GDS and views
2     lane-signoff         4       1,665    SIGNOFF PASS
2     top-build            8       513      GDS and views
2     lane-utilization     1       15       49.2% on the plan's basis
2     lane-rc-compare      2       361      A_MEN +0.570 estimated, +0.711
                                            extracted, before repair
3     top-signoff          4       1,078    SIGNOFF PASS
3     gate-signoff-final   4       748      pass
3     top-check            1       2        pass
4     flat-timing          4       326      pass in both modes at both corners
===== ==================== ======= ======== ===================================

2. Figures
==========

The figures of the recorded runs are compared below with release 1.1
(run release_1_1_3) and with the rehearsal of release 1.2 (run
rehearsal_1_2_b), which had the same spare cells and signature store
clock without the mends.

=================================== ================ ================ ================
Figure                              Release 1.1      Rehearsal 1.2    signoff_run_3
=================================== ================ ================ ================
Lane setup, func, slow              +0.175 ns        +0.557 ns        +0.595 ns
Lane setup, shift, slow             +2.998 ns        n/a              +2.722 ns
Lane hold, fast                     +0.050 ns        +0.049 ns        +0.045 ns
Lane power at the workload          18.03 mW         18.08 mW         18.52 mW
Lane clock network power            4.84 mW          4.89 mW          5.01 mW
Lane static IR drop                 0.084%           0.074%           0.104%
Lane cell area                      465,586 um2      484,877 um2      495,616 um2
Lane utilization, plan basis        46.2%            48.2%            49.2%
Lane port skew, clk, slow           0.502 ns         n/a              0.319 ns
Lane mutants, all and control       28/30, 18/20     28/30            27/30, 18/20
Top setup, func, slow               +0.939 ns        +1.082 ns        +0.919 ns
Top setup, shift, slow              +7.181 ns        n/a              +7.781 ns
Top hold, fast                      +0.142 ns        +0.175 ns        +0.157 ns
Block power at the workload         80.53 mW         80.65 mW         83.05 mW
Top static IR drop                  0.131%           0.129%           0.130%
Top logic cells                     1,963            n/a              2,066
Top mutants, all and control        27/30, 15/20     n/a              28/30, 15/20
Flat setup, func, slow              +0.198 ns        +0.557 ns        +0.613 ns
Flat hold, fast                     +0.050 ns        +0.049 ns        +0.049 ns
Latency on the final netlists       5,012, spread 0  5,012, spread 0  5,012, spread 0
=================================== ================ ================ ================

The mends add 51 delay flops of status samples and four synchronizer flops
to each lane and 81 and four to the top. The lane's scan chains hold 1,503,
1,504, 1,504 and 77 flops and end on the register tree, and the top's hold
6,317, 6,321, 6,327 and 373. Every lane pin group stays inside its own
mode's budget in the flat run.

3. Not run
==========

``make signoff`` does not run the hand-off set, ``signoff run --release``,
the lane's cell classes or flat timing at the typical corner, which only
``make release`` adds. The lock check reads N/A in the clone, which has no
locked copy beside it, and ``signoff lock`` in the working checkout
passed.
