.. ===========================================================================
.. top_route.rst    Clock tree, routing and stream-out of the top
.. ===========================================================================

=================================
Runs top_route_1 and top_route_2
=================================

Both runs rebuilt the top from its floorplan and took it through the clock
tree, global and detailed routing, fill and the hand-off views. Run
top_route_1 used the lane views written from the placed lane of
1,170.24 x 1,629.18 um, which had no clock tree (clock pin 4.57 pF, no
insertion delay). Run top_route_2 used the views and the GDS of the routed
lane of the same outline, and was streamed out. The sources are those of
the commit that adds this record.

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
the lanes' registers on average over both corners. The lane's registers
are taken at the view's max clock tree path, since its min path is the
early SRAM clock. A buffer chain speeds up more from slow to fast than the
lane's tree, so the two corners end 0.4 to 0.5 ns apart. A first branch
ran straight from the port to the tap, and the long-wire buffers that
landed over the lanes were legalized hundreds of microns away, which cost
1 ns at the fast corner.

The arrivals of top_route_2 after repair are listed below, late at the
slow corner and early at the fast corner. A lane's registers see the pin
arrival plus the view's insertion delay (clk 2.186 and 0.999 ns, ring_clk
0.724 and 0.384 ns).

============================== =============== ===============
Clock pins                     Late ns         Early ns
============================== =============== ===============
``u_lane0..3/clk``             2.204 to 2.205  1.092 to 1.093
lane registers, clk            4.390 to 4.391  2.091
top flops at lane hops, clk    4.597 to 4.787  1.877 to 1.986
``u_lane0..3/ring_clk``        2.179 to 2.180  1.082 to 1.083
lane registers, ring_clk       2.903 to 2.904  1.466 to 1.467
top flops at lane hops, ring   3.264 to 3.291  1.315 to 1.322
============================== =============== ===============

The clk tree took 23 delay buffers and the ring_clk tree 17. The setup
misses before repair were the flow constraints' ``scan_en`` paths into the
ring stop's scan enables.

3. Routing
==========

A diode is placed beside every lane input pin (788) and beside every gate
that a lane output drives (238). The worst move by the legalizer was
37.9 um. The first try placed them with no rows above the far lanes, and
the 72 diodes of the far lanes' north pins could not be legalized
(DPL-0036). Those rows are kept now, under a TopMetal2 pair of their own,
since without one pdngen stops on them (PDN-0179).

Global routing uses Metal2 to TopMetal1 and ended with no overflow after
four extra rounds. Its antenna repair used 42 jumpers and 5 diodes.
Detailed routing ended with no marker, and three rounds of antenna repair
after it left no violation.

Several faults were found on the way, each in a partial sign-off run or
in the routed timing:

* Eight shorts between the Metal1 rails of the rows that touch a lane's
  south or north edge and the lane's Metal1 obstruction. Those rows are
  now cut.
* Lane outputs that drive another lane (scan and ring hops) reached a
  slew of 2.65 ns at a diode pin, because repair ignores the diodes and
  the lane view sets no limit. The flow constraints now set a 1.5 ns limit.
* The SPEF lost the parasitics of 104 nets where a net and a buffer of the
  lane branch or the delay chain shared a name.
* The hold repair left lane input pins short of hold (RSZ-0064), and
  extraction then took up to 0.12 ns more. Remaining pins now get a delay
  cell of their own, and the global-route repair works to 0.2 ns of
  margin. A first version of that loop also put delay cells on the lanes'
  clock pins, which cost 0.2 ns of hold at the fast corner.

The table below gives the figures of top_route_2 by stage. Timing is in the
flow constraints unless marked func, and routed timing is on parasitics
extracted with the flow's rules, whose one nominal model serves both
corners.

=========================== ========= ========= ========= =========
Figure                      CTS, pre  CTS       GRT       routed
=========================== ========= ========= ========= =========
Setup WNS slow, ns          -3.760    +0.127    +0.160    +0.648
Setup WNS slow, func, ns                                  +2.369
Hold WNS fast, ns           -0.118    +0.050    +0.184    +0.065
Hold WNS slow, ns           -0.196    +0.051    +0.032    +0.027
Overflow                                        0
Router markers                                            0
Antenna nets                                    0         0
=========================== ========= ========= ========= =========

The table below compares the two runs after routing.

=========================== ============= =============
Figure                      top_route_1   top_route_2
=========================== ============= =============
Lane views                  placed lane   routed lane
Setup WNS slow, func, ns    +2.868        +2.369
Hold WNS fast, func, ns     +0.031        +0.065
Cells besides fill          5,151         5,596
Repair buffers              912           1,323
Wire length, um             540,640       550,929
=========================== ============= =============

The routed top of top_route_2 holds 901 flops, 1,044 diodes and 309 clock
buffers and inverters, with the four lanes. The stream-out merged the
routed DEF with the kit's cell GDS and the lane's GDS into 277 cells. The
stage times were 40 s to placement, 1 minute for the clock tree, 3 to 7
minutes for global routing and 7 to 10 minutes for detailed routing, on
four threads beside other runs.

4. Sign-off run
===============

A whole sign-off run of top_route_2 on the copied lane views and GDS ended
in SIGNOFF FAIL, with 27 checks passed. Timing, electrical, routing, DRC,
LVS, IR drop and power passed (setup +2.340 ns, hold +0.046 ns, clock skew
0.178 ns, port skew 0.111 ns, 105.7 mW). The failing checks are listed
below.

========= ========================================================================
Check     Figure and cause
========= ========================================================================
equiv     4 of 804 macro inputs differ: ``u_lane0/scan_in[0..3]``, which take the
          ends of the top's scan chains where the RTL has the ``scan_in`` ports
rtl       the same four pins against the RTL
levels    the lane's own sign-off report says FAIL
record    ``runs/signoff.csv`` has no row for twc_top yet
========= ========================================================================

5. Not done or unchecked
========================

* Run top_route_1 could not be streamed out, since no lane GDS existed.
  The stream-out then stopped with ``the lane GDS ... is missing``, and it
  rejects a lane layout whose outline differs from the lane's LEF.
* In top_route_1 the buffer at each lane clock pin drove 4.9 to 5.3 pF at
  the typical and fast corners, over the kit's 4.8 pF. That came from the
  placed lane's 4.57 pF clock pin and is gone with the routed lane.
* The kit's antenna deck, made stricter so that a driver joined only on a
  higher metal does not count, ran on the merged GDS in 16 minutes. It
  found nothing in the top's own wiring. Its only markers lie inside
  ``twc_lane`` at two gates (lane coordinates 290.3, 1350.1 and 807.2,
  1328.9 um), in the cumulative rule from Metal3 or Metal4 up. They are
  the lane's to clear.
