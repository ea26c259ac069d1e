.. ===========================================================================
.. lane_place.rst    First placement of the full lane
.. ===========================================================================

================
Run lane_place_1
================

The lane at WINDOW 5 (RTL of commit 53bb7ba, flow of commit d80aebd) was
taken through synthesis, floorplan, pins, scan replacement, power grid,
global placement with chain stitching, and placement with repair. Sign-off's
size check counted 15,726 logic cells (17,003 in all, 4,536 registers)
in the synthesized netlist. Timing is at the slow corner with scan flops,
clock gates, 5% OCV and 0.3 ns setup uncertainty, ideal clocks and
placement parasitics.

============================ ========= ======== =============================
SDC                          WNS ns    TNS ns   Worst hold ns (ideal clocks)
============================ ========= ======== =============================
flow (scan_en free)          +0.053    0        -0.738
sign-off func                +0.064    0        -0.738
sign-off shift               +5.66     0        +0.102
============================ ========= ======== =============================

The worst functional path runs from ``u_ingress.line_start`` to
``u_scorer.scored_line[7]``, about 37 cells, with 0.064 ns left. It is the
scoring event's enable and the tag compare of the candidate flags, and it
has no margin for the clock tree. Hold is repaired after the clock tree,
not here.

The floorplan check passed (4 chains of 1,487, 1,487 and 1,487 flops on
``clk`` and 75 on ``ring_clk``, no cell in a macro keep-out, pin sides and
the pass-pin x alignment correct). ``make lane-check-bad`` saw it fail a
planted database with 5 failures. The early sign-off run gave SIGNOFF
PARTIAL with lock, sdc (21 of 21), constrained (19 of 19) and exceptions
(3 of 3) passing.

Not done here: the clock tree, hold repair, routing and everything after.
The power grid differs from the plan: Metal5 straps stop PDN-0179 over the
logic, so Metal5 carries power over the SRAMs only and the Metal1 rails
join the TopMetal1 stripes directly elsewhere. The netlist carries 4,624
tie cells on the reset pins of flops that have no reset, because the kit
has no flop without a reset pin.
