.. ===========================================================================
.. top_place.rst    First placement of the top with four lanes
.. ===========================================================================

===============
Run top_place_1
===============

The top (commit 258cdf8) was synthesized with the lane as a macro and
placed with the four lanes from the lane's abstract and timing views, which
were written from the placed lane (lane_place_1) without a clock tree. The
die is 2,332.80 x 3,499.20 um (ratio 1.5000), with a central channel of
29.76 um, a channel of 26.46 um between the rows and a south band of
328.86 um. Sign-off's count of the top is 1,963 logic cells (901
registers) against the plan's estimate of 9,000.

=================================== =========== ======================
Figure                              Value       Note
=================================== =========== ======================
WNS, func, slow                     +2.75 ns    TNS 0
WNS, flow SDC, slow                 +0.79 ns    scan_en buffer tree
Hold, fast, ideal clocks            +0.11 ns    before the clock tree
Pass pins, lane 2 over lane 0       0.000 um    worst x offset
Pass pins, lane 3 over lane 1       0.000 um    worst x offset
Placed cells                        3,581       679 buffers
=================================== =========== ======================

The worst functional path is ``u_lane3/scan_out[2]`` to its port. The early
sign-off run gave SIGNOFF PARTIAL. The figures rest on lane views from an
unrouted lane with no clock tree (the lane's clock pin reads 4.57 pF and its
insertion delay is set to zero in the views), so they are estimates.
