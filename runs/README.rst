.. ===========================================================================
.. README.rst    Table of implementation runs
.. ===========================================================================

===================
Hebei-TWC Run Table
===================

Each row below is one run of a level's flow that decided something. The
commit is the one whose sources the run used. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty, in functional
mode with the sign-off SDC unless stated. Hold is at placement with ideal
clocks, before any clock tree or hold repair, so it is not a sign-off
figure. Hold after the clock tree is repaired at both corners. No run has
finished global routing, so DRC counts are not available (n/a).

=============== ========= ======= ============== ======== ======= ======== ========= ===== ==========================
Run             Level     Commit  Stage reached  WNS ns   TNS ns  Hold ns  Overflow  DRC   Cell area um2
=============== ========= ======= ============== ======== ======= ======== ========= ===== ==========================
lane_outline    twc_lane  53bb7ba global place   n/a      n/a     n/a      n/a       n/a   stopped, GPL-0301
lane_place_1    twc_lane  d80aebd placement      +0.064   0       -0.738   n/a       n/a   447,088 (core 1,744,235)
top_place_1     twc_top   258cdf8 placement      +2.75    0       +0.11    n/a       n/a   3,581 cells, lanes as macros
lane_cts_1      twc_lane  334d931 clock tree     +0.009   0       +0.050   n/a       n/a   1,418 clock buffers
lane_route_1    twc_lane  334d931 global route   -0.933   n/a     -0.439   6,643     n/a   stopped in antenna repair
lane_route_2    twc_lane  1e4b63a GDS            -0.326   -0.422  -0.047   0         0     522,462, 50.8% plan basis
lane_signoff_1  twc_lane  1e4b63a sign-off       -0.792   -3.053  -0.055   0         see    sign-off run, slow/fast
top_route_2     twc_top   4a5ce97 GDS            +2.369   0       +0.065   0         0     5,596 cells, routed-lane views
top_route_1     twc_top   cae6806 routed         +0.597   0       +0.023   0         0     5,151 cells, placed-lane views
flat_routed_1   both      cae6806 flat timing    -0.310   n/a     -0.044   n/a       n/a   flow SPEFs, one RC model
=============== ========= ======= ============== ======== ======= ======== ========= ===== ==========================

Each run has a record of its own in this folder, titled with the run's
name, and the placed layouts of the two placement runs are kept beside
them as scaled-down pictures. The report lines of a clean rebuild of both
levels are kept with them too.
