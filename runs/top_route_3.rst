.. ===========================================================================
.. top_route_3.rst    Top on the views of the rebuilt lane
.. ===========================================================================

================
Run top_route_3
================

The top was rebuilt from synthesis to GDS with ``make top-all
TOP_THREADS=4`` on the views and the GDS of lane_route_3 (lane outline
1,170.24 x 1,610.28 um), with the scan order scan_in, lanes 0 to 3, the
top's own flops, scan_out. The sources are those of commit 6e255d6 and
the finish-stage rename after it; the lane's views were byte-identical
before and after that rename, and the top's GDS was merged again with the
renamed lane GDS.

Floorplan
=========

The floorplan check (``make top-check``) passed:

.. code-block:: text

   outline         2420.16 x 3630.24 um, ratio 1.5000
   channel         central, near row  29.76 um
   channel         central, far row   29.76 um
   channel         rows, west         26.46 um
   channel         rows, east         26.46 um
   south band      351.54 um
   south pins      232, west pins 32
   pass alignment  u_lane2 over u_lane0, 108 pins, worst x offset 0.000 um
   pass alignment  u_lane3 over u_lane1, 108 pins, worst x offset 0.000 um

Clock tree
==========

The tree allows for the lane's insertion delay read from its views:

.. code-block:: text

   clk: lane registers (pin plus insertion) late 4.417 to 4.418 ns, early 2.052 to 2.053 ns
   ring_clk: lane registers (pin plus insertion) late 2.985 to 2.988 ns, early 1.436 to 1.439 ns
   clk: 382 top flops at lane hops, late 4.576 to 4.786 ns, early 1.819 to 1.967 ns
   ring_clk: 11 top flops at lane hops, late 3.255 to 3.276 ns, early 1.296 to 1.308 ns

Results
=======

Figures after the tree are with the flow constraints and estimated
wires. Routed figures come from the views stage, with the flow's
extraction, in the flow constraints (``scan_en`` free) and in functional
mode.

================================ ======================================
Figure                           top_route_3
================================ ======================================
Setup WNS after the tree, slow   -0.209 ns before repair, +0.206 after
Hold WNS after the tree, fast    -0.164 ns before repair, +0.050 after
Routed, flow constraints         setup +1.011 ns slow, hold +0.066 ns
                                 fast
Routed, functional mode          setup +2.427 ns slow, hold +0.071 ns
                                 fast
Router DRC markers, antenna nets 0, 0 (three antenna rounds)
Standard cells (no fill)         5,581, of them 1,047 diodes
Wire length, vias                541,374 um, 32,759
================================ ======================================

The layout picture is ``top_route_3.png`` in this folder.
