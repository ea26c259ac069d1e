.. ===========================================================================
.. lane_route_5.rst    Lane flow fixes tried up to extraction
.. ===========================================================================

=================
Run lane_route_5
=================

This run tried the flow fixes that lane_route_4 pointed to, on the lane
from synthesis to detailed route and extraction, outside ``make signoff``.
It was made in two steps, each from the floorplan in a build of its own
with ``NUM_CORES=3`` up to global route. No ECO round, GDS or sign-off run
was made, so its figures are the flow's.

============ ======== ==========================================================
Step         Commit   Changes against lane_route_4
============ ======== ==========================================================
A            d5f06f4  the non-default rule kept on the clock ports' trees only
                      (322 gated clock nets cleared); a sg13g2_buf_8 after each
                      cell output above 0.8 ns of slew on a path within 1.0 ns
                      of failing, at global route (18 repeaters)
B            148acf7  as A, and Metal5 estimated at 0.214 fF/um in place of
                      0.086 (16 repeaters)
============ ======== ==========================================================

A blanket 0.8 ns slew limit for every data net was tried first, at
placement. It added 1,088 buffers and 659 upsizings there, and global
route then stopped on congestion (GRT-0232), so it was dropped for the
targeted repeaters.

1. Detailed routing
===================

Without the double-spacing rule on the gated trees' roots, step A routed
in 7 passes against 22 for lane_route_4, with 1 h 37 min of CPU against
5 h 20 min:

.. code-block:: text

   lane_route_4 (12 threads, 52 min)   18,706  8,944  8,517  923  289  155
                                       150  51  47  47  29  29  11  11  5  4  4
                                       5  3  3  3  0
   lane_route_5 A (3 threads, 34 min)  16,178  7,814  7,052  438  30  24  0

2. Estimate against extraction
==============================

Step A's extracted slack was compared with its global-route estimate by
``flow/lane/rc_compare.py`` (``lane_route_5_rc_compare_a.txt``). Of 322
common ``clk`` endpoints 16 read more than 0.1 ns worse once extracted,
against 32 in lane_route_4, and the capture tag paths that led
lane_route_4 were no longer among them. Fourteen of the 16 are output
ports that keep more than 0.7 ns of slack. The other two, off by 0.45 ns,
are the enable and read pins of the signature SRAM, reached
through an and2_2 that drives a net of 1,030 um (652 um of it on Metal5),
estimated at 134 fF and extracted at 276 fF.

A least-squares fit of the extracted wire capacitance of 10,297 nets of
20 um and more against their routed length per layer gave the figures
below (fF/um, nominal).

======= ========== =========== ============================
Layer   Platform   Fitted      Nets with 80% on the layer
======= ========== =========== ============================
Metal2  0.169      0.163       0.173 (1,499 nets)
Metal3  0.183      0.193       0.194 (626 nets)
Metal4  0.166      0.169       0.168 (551 nets)
Metal5  0.086      0.214       0.203 (141 nets)
======= ========== =========== ============================

Metal2 to Metal4 agree with the platform within 6%. Metal5 is off by a
factor of 2.5, and the lane sends its long nets east out of the pair
channels on Metal5, so step B estimates Metal5 at the fitted value.

3. Step B
=========

With Metal5 estimated at the fitted value, global route saw the long
nets' delay before the router did. Its repair left the ``clk`` group at
-0.016 ns and the cell area grew by 704 um2 against lane_route_4 (design
area 1,397,229 against 1,396,525 um2). Detailed routing took 7 passes in
19 min on 8 threads (2 h 6 min of CPU), ending with 0 markers:

.. code-block:: text

   16,487  7,901  7,126  262  11  11  0

The extraction after detailed routing agrees with the estimate
(``lane_route_5_rc_compare_b.txt``).

=================================== ============== ============== ==============
Figure, slow corner                 lane_route_4   Step A         Step B
=================================== ============== ============== ==============
Worst ``clk`` slack, estimate       -0.015 ns      +0.020 ns      +0.017 ns
Worst ``clk`` slack, extracted      -0.460 ns      -0.429 ns      +0.074 ns
Setup WNS extracted, all groups     -0.460 ns      -0.429 ns      +0.021 ns
Endpoints more than 0.1 ns worse    32 of 317      16 of 322      11 of 324, all
once extracted                                                    output ports
Wire of nets of 50 fF and more,     1.17           1.16           0.97
extracted over estimate
Detailed-route passes               22             7              7
=================================== ============== ============== ==============

Every register and macro endpoint of step B lies within 0.1 ns of its
estimate or better. The 11 output ports that read worse keep at least
0.75 ns of slack. Before any ECO the extracted lane meets setup at the
slow corner, and its hold at the fast corner reads -0.082 ns (TNS -0.354
ns, with the fast SPEF now at 0.88 of nominal), which an ECO round
repairs with hold buffers.

4. ECO rounds on step B
=======================

Step B was then routed again on 12 threads (16 min, the same 7 passes
and the same extracted figures) and taken through both ECO rounds, their
antenna stages and the finish stage by the flow's scripts, run by hand
outside make. The rounds changed about half as much as in lane_route_4.

=================================== ==================== ====================
Figure                              lane_route_4         lane_route_5 B
=================================== ==================== ====================
First round: repeaters, hold        33, 80               12, 62
buffers
First round: cells, nets routed     159, 320             86, 172
again
First round: stage time             3,531 s (44 router   248 s (5 router
                                    passes)              passes)
Antenna nets after the first round  65                   51
Second round: cells, nets           26, 52               14, 24
Final setup WNS slow, ``clk``       +0.265 ns            +0.140 ns
Final hold WNS fast                 +0.050 ns            +0.050 ns
Final setup WNS slow, flow-only     -0.069 ns            -0.657 ns
``scan_en`` group
=================================== ==================== ====================

The flow-only group times ``scan_en`` into the ring stop's registers
against a 10 ns bound that the sign-off modes do not use (``scan_en`` is
held at 0 in ``func``). It read -0.584 ns after the first antenna stage
and -0.657 ns at the end, so the antenna diodes there cost it, as in
lane_route_4 (-0.902 ns before its second round). It is not a sign-off
figure, but the release run must show whether sign-off's shift mode keeps
its margin on those paths.

5. Not run
==========

No GDS, view or sign-off run was made from step B, so its figures are
the flow's own. The changes enter the next whole ``make signoff``.
