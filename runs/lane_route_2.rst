.. ===========================================================================
.. lane_route_2.rst    Lane on its frozen outline, channels kept local
.. ===========================================================================

=======================================
Runs lane_place_2 and lane_route_2
=======================================

The lane was rebuilt from the floorplan on the outline of 1,170.24 x
1,629.18 um, sized from the clock-tree cell area of lane_cts_1 for 52% on
the plan's basis, with the placement and clock-tree changes of commit
49c865f. Global routing then finished without overflow, and the lane was
routed to GDS with the stages of commit cae6806.

Cause
=====

In lane_route_1 the 6,643 overflowing grid cells all lay over the SRAM
column. The congestion report of a short trial on this outline named the
nets that ran north to south over a macro, where no layer has a track:

.. code-block:: text

   bank_read_data[84]   bank 0 read register (229, 529) to comparator gates at (288, 110)
   capture_pixels[8]    ingress register at (124, 94), below the capture buffer
   delaynet_8_clk       tree delay buffer at (415, 1270) to clock gates at (417, 571)
   clknet_4_6__leaf_u_memory.g_queue[1].tail_clock
                        leaf buffer in the north channel, sinks in the south channel

Three placements caused them. The placer filled the bands south and north
of the SRAM column, west of the channel mouths, with logic that belongs to
the rest of the lane. Those bands are dead ends: a wire from them reaches
anything else only round the macros, and the router does not search so far
from a net's box. Logic of one pair also stood in the other pair's
channel. The clock-tree builder, finally, clustered clock gates from both
channels under one branch and left some buffers in the wrong channel.

Fix
===

* Channel members. The registers of each pair (write queues, read
  registers, signature staging) are found by name, and every cell whose
  loads are all members or the pair's macros joins them (three rounds).
  They are packed into their channel's rows beside the macro pins they
  serve: 1,506 cells in the south channel and 1,239 in the north one.
* Keep-free areas. The channels and both bands are blocked while the rest
  is placed, and opened again for legalization and repair. Placement
  regions were tried first. The global placer counted all four macros as
  each region's own fixed area and diverged (GPL-0305), and the detailed
  placer kept every other cell out of a region (DPL-0036).
* Split nets. A net with loads in a channel that its driver is not in gets
  a buffer for those loads at that channel's mouth (180 buffers), and a
  clock branch that feeds both channels gets one buffer for each (2
  branches). Clock buffers more than 40 um outside the box of their loads
  are moved to its centre (87 moved).
* Metal5 keeps 95% of its tracks in global routing, because it is the
  widest way east out of the channels and carries little else. The last
  three overflowing cells sat at the south channel's mouth on Metal5.

Results
=======

The table below gives the figures before and after, at the slow corner
for setup and at the fast corner for hold, both with the flow SDC.

================================ =================== ===================
Figure                           lane_route_1        lane_route_2
================================ =================== ===================
Outline, um                      1,126.56 x 1,561.14 1,170.24 x 1,629.18
Setup WNS after the tree, ns     +0.009              -0.024
Hold WNS after the tree, ns      +0.050              +0.050
Global route overflow            6,643               0
Setup WNS at global route, ns    -0.933              -0.136 (1 endpoint)
Hold WNS at global route, ns     -0.439              +0.050
Antenna nets after repair        161                 0 (172 diodes)
Cell area at global route, um2   n/a                 522,244
Utilization, plan's basis        n/a                 50.8%
================================ =================== ===================

The cell area fell short of the clock-tree estimate, so the outline gives
50.8% on the plan's basis instead of 52%. A core 1.2% smaller would meet
52% exactly. The outline was not rebuilt again for that in this pass.

Detailed route, antennas and extraction
=======================================

Detailed routing on Metal2 to Metal5 took 39 minutes on 8 threads and
ended with no violation after the fifth pass:

.. code-block:: text

   pass 0  12,535     pass 1  7,546     pass 2  6,919
   pass 3     314     pass 4     36     pass 5      0
   Metal2 shorts 3,902 and spacing 2,528 of the 6,919 after pass 2

Antenna repair after routing found 33 nets, inserted 40 diodes and 3
jumpers, and routed again without violation, leaving 2 nets over the
ratio. The first attempt placed the diodes with the fillers still in
and stopped (DPL-0036) before saving, so the fillers are now removed
around the repair. The timing of the routed lane with extracted
parasitics and the flow constraints is given below.

======= ================== ==================
Corner  Setup WNS / TNS ns Hold WNS / TNS ns
======= ================== ==================
slow    -0.326 / -0.422    -0.014 / -0.027
fast    +2.715 / 0         -0.047 / -0.197
======= ================== ==================

The routed cell area is 522,462 um2, 50.8% on the plan's basis and 73%
on sign-off's. The wires total 1,952,861 um with 193,391 vias. Five clock
buffers drive 16 sinks against the fanout limit of 8, and one address pin
of the signature macro sees 0.65 ns of slew against 0.60 ns. No ECO was
run on the routed database in this pass, so these misses stand.
