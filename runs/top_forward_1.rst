.. ===========================================================================
.. top_forward_1.rst    Forward pass hop held by the top's flow SDC
.. ===========================================================================

====================
Run top_forward_1
====================

1. Cause
========

The late outside delay of ``thru_fwd_in*`` moved from 3.949 ns
(flat_routed_1) to 4.877, 4.797, 4.133 and 4.585 ns (flat_routed_2 to
flat_routed_5) with the floorplan unchanged. In the release's flat run the
worst bits are 52 (``line_start``) and 61 (``line_apply``) of the near
lanes. Both are decoded in the band from the edge registers, so the hop is
a register, two gates and a buffer tree. That tree is built by the
placer's electrical repair for a fanout of about fifty, out of unit
buffers, and its depth and sizes change with every build. The worst path
of flat_routed_5 (slow corner, sign-off SPEFs) is shown below.

::

    5.173 ^ u_edge.capture_sol$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    5.517 v _1056_/Y (sg13g2_nand2_1)
    6.011 ^ _1057_/Y (sg13g2_nor3_2)
    6.521 ^ place861/X (sg13g2_buf_1)      fanout 8, slew 0.379
    6.981 ^ place860/X (sg13g2_buf_1)      fanout 8
    7.238 ^ place859/X (sg13g2_buf_2)
    7.767 ^ fanout2667/X (sg13g2_buf_1)    fanout 5, slew 0.607
    8.451 ^ fanout2666/X (sg13g2_buf_1)    fanout 8
    9.528 ^ u_lane0/hold8131/X (sg13g2_dlygate4sd3_1)
                                       2.228   slack (MET)

The hop is short (the NOR gate stands at 994, 231 um and the lane pin at
1091, 352 um), so the delay comes from the weak tree and not from wire.
The top's own timing only sees the lane view's setup check on these pins,
which left 2.2 ns of slack, so neither placement nor timing repair had a
reason to touch the tree (``RSZ-0098 No setup violations found`` at
placement).

2. Fix
======

The top's flow SDC now gives the near lanes' ``thru_fwd_in*`` pins an
output delay of 6.7 ns against the top's mean register arrival, which
holds the hop to 3.0 ns from the top's registers at either corner. No
lane number enters it, so a new lane clock tree changes only the offset
between the top's and the lanes' registers (0.44 to 0.51 ns at the slow
corner in these runs), which the 1.0 ns left to the 4.0 ns target covers.
Sign-off's SDC is unchanged. After the tree the flow found eight
endpoints with setup violations, the worst at -0.190 ns, and repaired
them. The same path then reads as below (flow report after the tree).

::

    5.196 ^ u_edge.capture_sol$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    5.419 v _1056_/Y (sg13g2_nand2_1)
    5.747 ^ _1057_/Y (sg13g2_nor3_2)
    5.886 v _1513_/Y (sg13g2_inv_4)
    6.017 ^ _1680_/Y (sg13g2_nor2_2)
    6.485 ^ place797/X (sg13g2_buf_4)
    6.533 ^ u_lane1/thru_fwd_in[61] (twc_lane)

The first rebuild with this change (top_route_7, flat_routed_6) brought
``thru_fwd_in*`` to 3.290 ns, but its new clock branch put the lanes'
registers 0.51 ns ahead of the top's at the slow corner, and flat timing
failed hold at ``u_edge.capture_data[51]`` by 0.221 ns. That input had
no delay cell. The flow SDC therefore also asks 0.5 ns more hold on the
capture and reference inputs, as it already did on the ring inputs. The
second rebuild (top_route_8) carries both changes.

3. Results
==========

Both tops were built by ``make top-all TOP_THREADS=4`` on the lane views,
netlist, SPEFs and GDS of lane_route_6 (the release's lane). Detailed
routing of top_route_8 ended with no marker and no antenna net. The
outside delays at the lane pins at the slow corner, late and early in ns,
are listed below. Flow basis is ``make flat-timing FLAT_SOURCE=flow``
on the flow SPEFs (release_flow for the release's top, flat_routed_6 and
flat_routed_7 for top_route_7 and top_route_8). Sign-off basis uses
sign-off's extraction of each level (flat_routed_5 for the release and
flat_routed_8 for top_route_8, whose table is kept in this folder).

=============== ============== ============== ============== ==============
Lane pins       Release, flow  top_route_8,   Release,       top_route_8,
                basis          flow basis     sign-off basis sign-off basis
=============== ============== ============== ============== ==============
in_*            2.726 / 0.620  2.716 / 0.676  2.732 / 0.611  2.721 / 0.667
thru_fwd_in*    4.425 / 0.667  3.285 / 0.682  4.585 / 0.664  3.376 / 0.674
thru_ret_in*    3.884 / 2.385  3.887 / 2.394  3.887 / 2.383  3.890 / 2.393
out_*           2.295 / -0.375 2.306 / -0.459 2.294 / -0.360 2.305 / -0.447
thru_fwd_out*   3.765 / 1.817  3.763 / 1.806  3.766 / 1.821  3.764 / 1.809
thru_ret_out*   0.777 / -0.401 0.716 / -0.480 0.847 / -0.388 0.780 / -0.471
ring_in_*       3.201 / 0.919  2.868 / 0.913  3.353 / 0.921  2.987 / 0.914
ring_out_*      6.913 / 1.242  6.862 / 0.995  6.979 / 1.379  6.926 / 1.134
=============== ============== ============== ============== ==============

Every group stays inside its budget. The fast-corner late figure of
``thru_fwd_in*`` fell from 1.667 to 1.222 ns on the sign-off basis. The
worst slacks of the whole flat design are listed below (slow setup, fast
hold, in ns).

================= ============= ============= ============= =============
Figure            flat_routed_5 flat_routed_6 flat_routed_7 flat_routed_8
================= ============= ============= ============= =============
Setup, slow       +0.325        +0.325        +0.325        +0.325
Hold, slow        +0.129        -0.221        +0.185        +0.185
Hold, fast        +0.050        -0.081        +0.050        +0.050
Pass, setup slow  +2.228        +3.301        +3.296        +3.291
Reference, setup  +2.831        +2.991        +1.688        +1.650
Result            PASS          FAIL          PASS          PASS
================= ============= ============= ============= =============

The top's own figures of top_route_8 are these. After the tree the flow
read setup +0.195 ns and hold +0.335 ns at slow, hold +0.050 ns at fast.
After repair at global route it read setup +0.115 ns at slow and hold
+0.196 ns at fast (release: +0.304 and +0.197). ``signoff run
signoff/twc_top.toml --only timing`` on top_route_8 (top_signoff_6) gave
SIGNOFF PARTIAL with every timing check passed, setup +1.139 ns at slow
and hold +0.169 ns at fast. The setup figure was +2.386 ns in
top_signoff_5. Its worst path now starts at ``ref_data[14]``, whose
5.0 ns input delay carries the delay cells of the new hold margin.

4. Not run or not checked
=========================

Only the timing checks of the top's sign-off were run, so DRC, LVS,
antennas, the grid, IR drop and the rest stand unchecked on top_route_8.
The flat runs used the release's lane, and a lane with a new clock tree
was not tried. The typical corner was not run flat. The bus survey and
the layout picture were not taken again. The first ``make top-all`` of
this work started with the lane views as make targets, so make began to
rebuild the lane at six threads. It was stopped in detailed routing, the
copied views were checked unchanged against the release, and the tops
were built from a copy outside ``build/twc_lane`` (``LANE_VIEWS``).
