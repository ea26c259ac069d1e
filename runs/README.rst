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
figure. Hold after the clock tree is repaired at both corners. Rows of routed
runs give hold at the fast corner after extraction, and sign-off rows
give sign-off's own figures; n/a marks a figure the run does not make.

=============== ========= ======= ============== ======== ======= ======== ========= ===== =================================
Run             Level     Commit  Stage reached  WNS ns   TNS ns  Hold ns  Overflow  DRC   Cell area um2
=============== ========= ======= ============== ======== ======= ======== ========= ===== =================================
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
lane_route_3    twc_lane  6e255d6 GDS            -0.023   -0.023  +0.034   0         0     533,847; 53.0%; flow SDC
lane_signoff_2  twc_lane  6e255d6 sign-off       +0.226   0       +0.044   0         0     SIGNOFF PASS
top_route_3     twc_top   6e255d6 GDS            +2.427   0       +0.071   0         0     5,581 cells, rebuilt lane
top_signoff_2   twc_top   9dc9672 sign-off       +2.404   0       +0.059   0         0     SIGNOFF PASS
flat_routed_2   both      9dc9672 flat timing    +0.250   n/a     -0.099   n/a       n/a   sign-off SPEFs, ring inputs
top_route_4     twc_top   85de530 GDS            +2.433   0       +0.108   0         0     ring-input hold margin
flat_routed_3   both      85de530 flat timing    +0.250   n/a     +0.044   n/a       n/a   sign-off SPEFs, all pass
top_signoff_3   twc_top   85de530 sign-off       +2.411   0       +0.093   0         0     SIGNOFF PASS
handoff_1       twc_top   29ac02b hand-off       +2.496   0       +0.168   n/a       0     placed-lane views, test
lane_route_4    twc_lane  35c2ca9 GDS            +0.265   0       +0.050   0         0     536,895; 53.3%; clk group
lane_signoff_3  twc_lane  35c2ca9 sign-off       +0.332   0       +0.048   0         0     SIGNOFF PASS, make signoff
top_route_5     twc_top   35c2ca9 GDS            +2.387   0       +0.171   0         0     on lane_route_4, sign-off
top_signoff_4   twc_top   35c2ca9 sign-off       +2.387   0       +0.171   0         0     SIGNOFF PASS, make signoff
flat_routed_4   both      35c2ca9 flat timing    +0.355   n/a     +0.048   n/a       n/a   every pin group covered
gate_final_4    both      35c2ca9 netlist runs   n/a      n/a     n/a      n/a       n/a   scan, four-state, 5,012
signoff_run_1   both      35c2ca9 make signoff   +0.332   0       +0.048   0         0     3 h 10 min, all steps pass
lane_route_5    twc_lane  148acf7 extraction     +0.021   0       -0.082   0         0     flow fixes, before ECO
handoff_2       both      8be5470 hand-off       n/a      n/a     n/a      n/a       n/a   signoff_run_1 build
lane_route_6    twc_lane  0e03028 GDS            +0.140   0       +0.050   0         0     536,402; 53.3%; clk group
lane_signoff_4  twc_lane  0e03028 sign-off       +0.303   0       +0.050   0         0     SIGNOFF PASS, make release
top_route_6     twc_top   0e03028 GDS            +2.411   0       +0.173   0         0     on lane_route_6
top_signoff_5   twc_top   0e03028 sign-off       +2.386   0       +0.169   0         0     SIGNOFF PASS, make release
flat_routed_5   both      0e03028 flat timing    +0.325   n/a     +0.050   n/a       n/a   every pin group covered
gate_final_5    both      0e03028 netlist runs   n/a      n/a     n/a      n/a       n/a   scan, four-state, 5,012
handoff_3       both      0e03028 hand-off       n/a      n/a     n/a      n/a       n/a   23 files, release_1 build
lane_release_1  twc_lane  0e03028 release check  +0.303   0       +0.050   0         0     SIGNOFF PASS, --release
top_release_1   twc_top   0e03028 release check  +2.386   0       +0.169   0         0     SIGNOFF PASS, --release
release_1       both      0e03028 make release   +0.303   0       +0.050   0         0     2 h 2 min, all steps pass
top_route_7     twc_top   fc39308 GDS            +0.115   0       +0.192   0         0     3.0 ns hop; GR figures
flat_routed_6   both      fc39308 flat timing    +0.325   n/a     -0.221   n/a       n/a   flow SPEFs, edge-register hold
top_route_8     twc_top   7dcfafb GDS            +0.115   0       +0.196   0         0     hold margin; GR figures
flat_routed_7   both      7dcfafb flat timing    +0.325   n/a     +0.050   n/a       n/a   flow SPEFs, thru_fwd_in 3.285
top_signoff_6   twc_top   7dcfafb timing only    +1.139   0       +0.169   n/a       n/a   SIGNOFF PARTIAL, timing passed
flat_routed_8   both      7dcfafb flat timing    +0.325   n/a     +0.050   n/a       n/a   sign-off SPEFs, thru_fwd_in 3.376
flat_routed_9   both      a6c0d7e flat timing    +0.325   n/a     +0.050   n/a       n/a   shift budgets, scan_en timed
lane_cts_2      twc_lane  306f4fd clock tree     -0.200   n/a     n/a      n/a       n/a   nine trees; tree C, 26,218
lane_route_7    twc_lane  f24b71a GDS            -0.006   -0.006  +0.044   0         0     465,495; 46.2%; first 1.1
lane_signoff_5  twc_lane  f24b71a sign-off       -0.006   -0.006  +0.046   0         0     SIGNOFF FAIL, slack
top_route_9     twc_top   f24b71a GDS            +0.947   0       +0.063   0         0     on lane_route_7
top_signoff_7   twc_top   f24b71a sign-off       +0.921   0       +0.162   0         0     SIGNOFF FAIL, slew
gate_final_6    both      f24b71a netlist runs   n/a      n/a     n/a      n/a       n/a   lane chain record FAIL
flat_routed_10  both      f24b71a flat timing    +0.017   n/a     +0.049   n/a       n/a   thru_ret_out* early FAIL
handoff_4       both      f24b71a hand-off       n/a      n/a     n/a      n/a       n/a   FAIL, scan_en modes
lane_release_2  twc_lane  f24b71a release check  -0.006   -0.006  +0.046   0         0     SIGNOFF FAIL, slack
top_release_2   twc_top   f24b71a release check  +0.921   0       +0.162   0         0     SIGNOFF FAIL, slew
release_1_1     both      f24b71a make release   -0.006   -0.006  +0.046   0         0     1 h 34 min, 7 steps fail
top_route_10    twc_top   9eaacb2 GDS            +0.755   0       +0.064   0         0     mean insertion, test
flat_routed_11  both      9eaacb2 flat timing    +0.017   n/a     +0.049   n/a       n/a   flow SPEFs, all pass
lane_route_8    twc_lane  9eaacb2 GDS            +0.175   0       +0.050   0         0     465,586; 46.2%; ECO 3
lane_signoff_6  twc_lane  9eaacb2 sign-off       +0.175   0       +0.050   0         0     SIGNOFF PASS, 18.03 mW
top_route_11    twc_top   9eaacb2 GDS            +0.639   0       +0.061   0         0     on lane_route_8
top_signoff_8   twc_top   9eaacb2 sign-off       +0.939   0       +0.142   0         0     SIGNOFF PASS, 80.53 mW
gate_final_7    both      9eaacb2 netlist runs   n/a      n/a     n/a      n/a       n/a   scan, four-state, 5,012
flat_routed_12  both      9eaacb2 flat timing    +0.198   n/a     +0.050   n/a       n/a   every pin group covered
handoff_5       both      9eaacb2 hand-off       n/a      n/a     n/a      n/a       n/a   FAIL, top view check
lane_release_3  twc_lane  9eaacb2 release check  +0.175   0       +0.050   0         0     SIGNOFF PASS, --release
top_release_3   twc_top   9eaacb2 release check  +0.939   0       +0.142   0         0     SIGNOFF PASS, --release
flat_typical_2  both      9eaacb2 flat timing    +2.492   n/a     +0.105   n/a       n/a   typical corner
release_1_1_2   both      9eaacb2 make release   +0.175   0       +0.050   0         0     hand-off steps fail
handoff_6       both      f7fb33d hand-off       n/a      n/a     n/a      n/a       n/a   release_1_1_2 build, pass
lane_route_9    twc_lane  f7fb33d GDS            +0.175   0       +0.050   0         0     465,586; 46.2%; ECO 3
lane_signoff_7  twc_lane  f7fb33d sign-off       +0.175   0       +0.050   0         0     SIGNOFF PASS, 18.03 mW
top_route_12    twc_top   f7fb33d GDS            +0.639   0       +0.061   0         0     on lane_route_9
top_signoff_9   twc_top   f7fb33d sign-off       +0.939   0       +0.142   0         0     SIGNOFF PASS, 80.53 mW
gate_final_8    both      f7fb33d netlist runs   n/a      n/a     n/a      n/a       n/a   scan, four-state, 5,012
flat_routed_13  both      f7fb33d flat timing    +0.198   n/a     +0.050   n/a       n/a   every pin group covered
handoff_7       both      f7fb33d hand-off       n/a      n/a     n/a      n/a       n/a   23 files, bad inputs fail
lane_release_4  twc_lane  f7fb33d release check  +0.175   0       +0.050   0         0     SIGNOFF PASS, --release
top_release_4   twc_top   f7fb33d release check  +0.939   0       +0.142   0         0     SIGNOFF PASS, --release
flat_typical_3  both      f7fb33d flat timing    +2.492   n/a     +0.105   n/a       n/a   typical corner
release_1_1_3   both      f7fb33d make release   +0.175   0       +0.050   0         0     2 h 0 min, all steps pass
lane_route_10   twc_lane  1caa4ae global route   -0.064   -0.064  +0.047   0         n/a   1,326,957 design; SRAM clock lead
eco_metal_1     twc_lane  d0a4551 ECO stage      +0.176   0       +0.050   0         0     1.1 lane with hand-placed spares
lane_route_11   twc_lane  7aa2e3d detail route   +0.717   0       n/a      0         0     extracted, before repair; A_MEN +0.745
rehearsal_1_2_a both      baebd14 lane sign-off  -0.586   -0.586  +0.049   0         0     484,830 lane cells; stopped
rehearsal_1_2_b both      4e31175 ECO sign-off   +0.557   0       +0.049   0         0     484,877 lane cells; 1.2 and 1.2.1
mend_1          both      94d6c89 bench runs     n/a      n/a     n/a      n/a       n/a   defects fail before, pass after
signoff_run_2   both      382ce46 make signoff   +0.472   0       +0.038   0         0     495,387; lane port skew FAIL
signoff_run_3   both      f9ad792 make signoff   +0.595   0       +0.045   0         0     495,616; 49.2%; SIGNOFF PASS
antenna_1       both      4475e66 layout checks  n/a      n/a     n/a      n/a       n/a   5 nets over 200; 61 TM2.bR
signoff_run_4   both      f060066 make signoff   +0.535   0       +0.037   0         0     A_MEN +0.294 FAIL; stopped
signoff_run_5   both      a936dc5 make signoff   +0.302   0       +0.046   0         0     497,639; 49.5%; 2 own checks FAIL
signoff_run_6   both      2ed24b0 make signoff   +0.664   0       +0.023   0         0     498,878; 49.6%; every step passes
=============== ========= ======= ============== ======== ======= ======== ========= ===== =================================

Each run has a record of its own in this folder, titled with the run's
name, and the placed layouts of the two placement runs are kept beside
them as scaled-down pictures. The report lines of a clean rebuild of both
levels are kept with them too. The steps of the release build are
recorded together in ``release_1.rst``, with an excerpt of each, and
those of the three builds of release 1.1 in ``release_1_1.rst``. The
whole sign-off of the mended RTL is recorded in ``signoff_run_3.rst``,
with its excerpts in ``signoff_run_3.txt``. The layout checks of the
antenna diodes and TopMetal2 straps are recorded in ``antenna_1.rst`` (on
the rebuilt commit 4475e66, before the diodes), ``signoff_run_4.rst`` and
``signoff_run_5.rst``, and the sign-off that passes both of the
project's checks that failed there in ``signoff_run_6.rst``, with its
excerpts in ``signoff_run_6.txt``.
