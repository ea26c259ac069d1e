.. ===========================================================================
.. top_route.rst    Clock tree, routing and stream-out of the top
.. ===========================================================================

================
Run top_route_1
================

The top was rebuilt from its floorplan on the lane views written from the
placed lane of 1,170.24 x 1,629.18 um, still without the lane's clock tree,
and taken through the clock tree, global and detailed routing, fill and the
hand-off views. The stream-out was not run, because the lane's GDS does not
exist yet. The sources are those of the commit that adds this record.

1. Floorplan
============

The die is 2,420.16 x 3,630.24 um (ratio 1.5000). Both central channels
are 29.76 um and both row channels 26.46 um. The far row now stands one
strip below the north margin, which leaves the south band at 313.74 um.
The floorplan check passed.

2. Clock tree
=============

The tree builder reads the lane's min and max clock tree path arcs as the
insertion delay of a macro sink. On a clock net that holds both macros and
registers it builds one tree for the macros, one for the registers, and
then adds delay buffers at the register tree's root until the mean arrival
inside the macros is met (CTS-0033, CTS-0036). Clock gates are sorted with
the macros. On lane views with a 2.5 ns insertion written for the trial,
that left the gated branches of ``u_summary`` and ``u_line_timer`` at
2.5 ns while the free registers sat at 4.2 ns. A lane branch cut off
before the tree was built did not help either, because the builder then
put delay buffers into the lane branch as well:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 17 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 759 delay buffers
   [ERROR DPL-0036] Detailed placement failed.

The stage now takes the lane clock pins off both port nets, builds the
top's own trees with the gates balanced against the free registers, and
gives the lanes a branch of their own. It runs from the port east along
the south band, up the central channel to a tap halfway between the two
pairs of lane pins, and to one buffer per lane pin. Buffers are then added
ahead of the top's tree root until the top's flops at the lane hops meet
the lanes' registers on average over both corners. A buffer chain speeds
up more from slow to fast than the lane's tree, so the two corners end
about 0.4 ns apart. A first branch ran straight from the port to the tap,
and the long-wire buffers that landed over the lanes were legalized
hundreds of microns away, which cost 1 ns at the fast corner.

The arrivals after repair are listed below, late at the slow corner and
early at the fast corner. The lanes' registers are the pin arrival plus
the view's insertion delay, which is zero in these views.

============================== =============== ===============
Clock pins                     Late ns         Early ns
============================== =============== ===============
``u_lane0..3/clk``             3.528 to 3.546  1.700 to 1.718
top flops at lane hops, clk    3.809 to 3.947  1.563 to 1.615
``u_lane0..3/ring_clk``        2.192 to 2.194  1.089 to 1.091
top flops at lane hops, ring   2.325 to 2.354  0.957 to 0.966
============================== =============== ===============

The clk tree took 17 delay buffers and the ring_clk tree 10. The setup
misses before repair were the flow constraints' ``scan_en`` paths into the
ring stop's scan enables.

3. Routing
==========

A diode is placed beside every lane input pin (788) and beside every gate
that a lane output drives (238). The worst move by the legalizer was
46.5 um. The first try placed them with no rows above the far lanes, and
the 72 diodes of the far lanes' north pins could not be legalized
(DPL-0036). Those rows are kept now, under a TopMetal2 pair of their own,
since without one pdngen stops on them (PDN-0179).

Global routing uses Metal2 to TopMetal1 and ended with no overflow after
four extra rounds. Its antenna repair used 36 jumpers and 6 diodes.
Detailed routing took 1.1 minutes per pass on four threads and ended with
no marker, and three rounds of antenna repair after it left no violation.

The first routed database failed sign-off's routing check with eight
shorts between the Metal1 rails of the rows that touch a lane's south or
north edge and the lane's Metal1 obstruction. Those rows are now cut. The
first SPEF also lost the parasitics of 104 nets, because nets and buffers
of the lane branch and the delay chain shared names, which SPEF cannot
tell apart.

The table below gives the figures of the stages before and after repair.
Timing is in the flow constraints unless marked func.

=========================== ========= ========= ========= =========
Figure                      CTS, pre  CTS       GRT       routed
=========================== ========= ========= ========= =========
Setup WNS slow, ns          -2.876    +0.151    +0.104    +0.597
Setup WNS slow, func, ns                                  +2.868
Hold WNS fast, ns           -0.051    +0.050    +0.038    +0.023
Hold WNS fast, func, ns                                   +0.031
Hold WNS slow, ns           +0.014    +0.169    +0.194    +0.147
Overflow                                        0
Router markers                                            0
Antenna nets                                    0         0
=========================== ========= ========= ========= =========

The routed top holds 5,151 cells besides fill (901 flops, 1,044 diodes,
275 clock buffers and inverters, 912 repair buffers) and the four lanes.
Routed timing is on extracted parasitics from the flow's rules, whose one
nominal model is used for both corners.

4. Not done or unchecked
========================

* The stream-out stops with ``the lane GDS ... is missing``. It was tried
  on a stand-in lane layout and on two bad ones (missing, wrong outline),
  which it rejected.
* These views give the lane's clock pin 4.57 pF and no insertion delay,
  since the lane had no tree. The buffer at each lane pin then drives
  4.9 to 5.3 pF at the typical and fast corners, over the kit's 4.8 pF,
  which sign-off's electrical check reports. All other timing checks of a
  partial sign-off run passed (setup +2.56 ns, hold +0.018 ns).
* The kit's stricter antenna deck was not run, since it needs the merged
  GDS.
