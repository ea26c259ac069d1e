.. ===========================================================================
.. signoff_run_6.rst    Sign-off with antenna repair at 80% of the ratio and
..                      the signature store's 0.7 ns flow margin
.. ===========================================================================

===================
Run signoff_run_6
===================

``make signoff`` was run in one piece on a fresh clone of commit 2ed24b0,
with ``build/`` a link to an empty folder, on this machine (15 cores, 47
GB). Against commit a936dc5 (run signoff_run_5) the commit changes three
things in the flow and nothing in the RTL:

* the last antenna rounds of each level (the lane's after its ECO round,
  the top's after detailed routing) read every ratio of the technology
  LEF at 80% of its value, and the stage stops if a net is over 90% of it
  afterwards (specification, section 8.3);
* the lane's global-route stage ends with a closing setup repair after
  its diodes, legalization and antenna repair (section 7.5);
* the flow holds the signature store's pins 0.7 ns inside sign-off's setup
  uncertainty, not 0.6 ns (``constraints/twc_lane.flow.sdc``).

Both levels ended SIGNOFF PASS in their recorded runs (28 checks at the
lane, 29 at the top), and every step of the project's own passed, the
signature store's enable-path target and the layout antenna check among
them. The whole run took 6,159 s (1 h 43 min). The steps' lines are kept
in ``signoff_run_6.txt``, and the routed levels are pictured in
``signoff_run_6_lane.png`` and ``signoff_run_6_top.png``, written by
``flow/common/save_picture.tcl`` at 2 and 5 um per pixel (the top's
TopMetal2 and TopVia2 hidden).

A first start of commit 33e8640, which also gave each gate on an input
port's net a diode of its own within 30 um, stopped at the lane's global
route after 4 min: the legalizer pushed 142 of its 154 new diodes over 30
um from their gates, among the hold buffers at the lane's south edge
(worst 135 um). Commit 2ed24b0 withdrew that rule; its reason is given in
section 2.

1. Steps
========

===== ==================== ======= ======== ===================================
Phase Step                 Threads Wall s   Result
===== ==================== ======= ======== ===================================
1     lane-build           12      2,497    GDS and views
2     lane-utilization     1       16       49.6% on the plan's basis (72.8%
                                            on sign-off's), spare cells pass
2     lane-rc-compare      2       415      pass: ``A_MEN`` +0.629 ns
                                            estimated, +0.997 ns extracted
2     top-build            8       598      GDS and views
2     lane-signoff         4       2,079    SIGNOFF PASS
3     top-check            1       3        pass
3     gate-signoff-final   4       973      pass
3     top-antenna-gds      6       1,005    pass: no marker
3     top-signoff          4       1,230    SIGNOFF PASS
4     top-wide-space       1       5        pass; its bad input failed
4     flat-timing          4       351      pass in both modes at both corners
===== ==================== ======= ======== ===================================

2. Antenna diodes
=================

The router's check reads each wire from the LEF's widths and lengths and
the kit's deck the drawn shapes. On the layout of signoff_run_5 the
router's check read 199.7 on ``hold8671`` (``capture_pixels[4]``), 199.1
on ``hold9099`` (``in_cap_data[2]``) and 198.3 on ``hold9100``
(``in_ref_data[7]``) in the lane, and 198.4 on the top's ``hold2717``
(``net2321``), each at the layer where the deck read 203.5, 203.0, 202.1
and 202.3: the deck reads about 2% more, and the antenna rounds, whose
``-ratio_margin`` of 20 was meant to cover that, had added no diode on a
net under the ratio. Read at 90% of the ratio, the routed lane and top of
signoff_run_5 hold 23 and 12 nets; read at 80%, 46 and 26. The two port
nets read within 2% of the deck's figure on the lane alone, so the top's
wire did not reach those gates below the layer where the port's diode
joins the net, and a diode beside each gate on a port's net is not what
they lacked.

In this run the lane placed 197 port diodes and 290 SRAM-input diodes at
placement and 2 at global routing after the tree; its router repair at
global routing added 221 (and 140 jumpers), the closing setup repair
none, the ECO round 9 for pins whose nets it split, and the antenna
rounds after the ECO 169 at 80% of the ratio (94, 8, 2 and 1 nets in the
first four rounds, none in the fifth). No net was left over 90% of the
ratio. The lane holds 888 diodes besides its 164 spare antenna cells
(743 in signoff_run_5). The top placed
149 port diodes, 941 beside the lane pins and lane-driven gates before
global routing and 13 after its timing repair, and its route rounds 35
(33 and 2) at 80%; no net was left over 90%. The top holds 1,138 diodes
besides its 144 spare antenna cells (1,108). Every listed pin kept a diode within its distance at the last
stage: 30 um in the lane (22.1 um at most) and 40 um at the top (33.3 um
at most).

3. Signature store enable path
==============================

At the end of the lane's global route the stage's own estimate read the
enable path at +0.044 ns against the flow's margin of 0.7 ns, the worst
setup slack of the lane; the closing setup repair found no violation.
``make lane-rc-compare`` read the path at +0.629 ns estimated and +0.997
ns extracted against sign-off's uncertainty, and the read strobe at
+1.066 and +1.447 ns. The ECO round changed 208 cells (13 repeaters) and
routed 394 nets again, and the lane's sign-off setup slack is +0.664 ns.

4. Layout checks
================

The antenna check read the streamed top, lanes and SRAMs included, in
984 s on 6 threads, and its report holds no marker; the same check run
on the GDS before phase 3, on 4 threads, also found none. On
signoff_run_5's layout it found 82 markers on 13 gates. The TopMetal2
check found no marker on the top, and its bad input (two 6 um lines 4 um
apart) failed as it must.

5. Figures
==========

=================================== ================ ================
Figure                              signoff_run_5    signoff_run_6
=================================== ================ ================
Lane setup, func, slow              +0.302 ns        +0.664 ns
Lane setup, shift, slow             +2.296 ns        +2.834 ns
Lane hold, fast                     +0.046 ns        +0.023 ns
Lane power at the workload          18.47 mW         18.48 mW
Lane clock network power            4.99 mW          4.98 mW
Lane static IR drop                 0.105%           0.110%
Lane cell area                      497,639 um2      498,878 um2
Lane utilization, plan basis        49.5%            49.6%
Lane port skew, clk, slow           0.253 ns         0.231 ns
Lane clock skew, slow               1.396 ns         1.405 ns
Lane mutants, all and control       27/30, 18/20     27/30, 18/20
Top setup, func, slow               +0.891 ns        +0.880 ns
Top setup, shift, slow              +7.688 ns        +7.490 ns
Top hold, fast                      +0.170 ns        +0.159 ns
Block power at the workload         82.85 mW         82.84 mW
Top static IR drop                  0.132%           0.131%
Top logic cells                     2,066            2,066
Top mutants, all and control        28/30, 15/20     28/30, 15/20
Flat setup, func, slow              +0.320 ns        +0.672 ns
Flat hold, fast                     +0.046 ns        +0.028 ns
Signature enable path, extracted    +0.477 ns        +0.997 ns
Antenna markers, streamed top       82 on 13 gates   0
Latency, final netlists             5,012, spread 0  5,012, spread 0
=================================== ================ ================

The scan chains return their patterns after 1,503, 1,504, 1,504 and 77
shifts in the lane and 6,317, 6,321, 6,327 and 373 at the top, and the
four-state run saw no control output unknown in 5,000 samples. Flat
timing found every lane pin group inside its budget in both modes.
``runs/signoff.csv`` holds the figures that both sign-off runs recorded.
