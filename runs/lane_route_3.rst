.. ===========================================================================
.. lane_route_3.rst    Lane rebuilt on the 52% outline, with two ECO rounds
.. ===========================================================================

=================
Run lane_route_3
=================

The lane was rebuilt from the floorplan on the outline of 1,170.24 x
1,610.28 um (1.884 mm2), five rows shorter than that of lane_route_2 and
computed from its routed cell area for 52% on the plan's basis. The
sources are those of commit 6e255d6 (flow) and its finish stage of commit
that follows it, which only renames cells (see below). The run was made
with ``make lane-gds lane-views`` at ``NUM_CORES=8``.

Changes against lane_route_2
============================

* The bus plan's port budgets in the lane SDC and in
  ``signoff/twc_lane.toml`` (minimum input delays down to -0.5 ns).
* Wire capacitance scaled per corner as sign-off scales it: 1.12 at the
  slow corner and 0.88 at the fast one, in the estimates and in the
  extracted SPEFs.
* Clock nets with more than eight loads are split, and the channel clock
  split runs after legalization.
* Two scripted ECO rounds on the routed database, each with its own
  extraction session and its own antenna stage: ``extract.tcl``,
  ``eco.tcl`` and ``antennas.tcl``, run once on ``10_detail_route`` and
  once on ``13_antennas``.

Global and detailed route
=========================

Global routing ended with no overflow. Detailed routing on Metal2 to
Metal5 took 2 h 31 min on 8 threads and 29 passes, with a few stubborn
tiles at the end:

.. code-block:: text

   13,811  8,480  7,568  694  260  101  61  60  60  42  32  32  30  30  21
   21  21  56  6  3  3  3  3  3  3  3  2  2  0

ECO rounds
==========

The first ECO round of the previous build resized a driver of a 1 mm net
(an sg13g2_and2_2 with 278 fF) and read +0.105 ns, but the routed and
extracted lane then read -0.278 ns. The resizer re-estimates every net it
touches from wire-load models (EST-0027), which leave the wire out. Each
round now first chooses repeaters from the extracted figures: an
sg13g2_buf_8 after every cell output on a path within 0.3 ns of failing at
the slow corner whose slew exceeds 0.5 ns, and an sg13g2_buf_4 before
every SRAM input whose slew exceeds 0.45 ns (the SRAMs' limit is 0.595
ns). The resizer then repairs with a setup margin of 0.2 ns and a hold
margin of 0.05 ns. Figures are with the flow constraints, in which
``scan_en`` is a free input.

================================ ==================== ====================
Figure                           Round 1 (12_eco)     Round 2 (14_eco)
================================ ==================== ====================
Input, extracted, setup slow     -0.758 / -8.326 ns   +0.183 ns
Input, extracted, hold fast      -0.096 / -0.960 ns   +0.005 ns
Repeaters from extracted slews   34 (20 after, 14     1
                                 before SRAM pins)
repair_design                    15 buffers, 2 sized  6 buffers
repair_timing setup              18 sized, 5 swaps    1 sized
Hold buffers                     101                  6
Cells new or changed             170                  14
Nets routed again                354                  28
ECO detailed route               7 passes, 13.6 min   5 passes, 9.6 min
Antenna nets after the route     53                   1
Diodes, nets left                68, 1                1, 0
================================ ==================== ====================

Final
=====

The finish stage extracts the lane again (one SPEF per corner) and writes
the hand-off files. The ECO names its cells after its stage
(``12_eco_repeater_0``), which ``write_verilog`` leaves unescaped, so the
finish stage puts ``n_`` in front of any name that starts with a digit (70
names); the views did not change.

====================================== ====================================
Figure                                 lane_route_3
====================================== ====================================
Setup WNS slow, flow constraints       -0.023 ns, 1 endpoint, from the free
                                       ``scan_en`` input (a flow-only path)
Hold WNS slow / fast                   +0.130 / +0.034 ns
Detailed-route violations              0
Antenna nets                           0
Standard-cell area                     533,847 um2
Utilization, plan's basis              53.0% (target 52%)
Utilization, sign-off's basis          74.7%
Wire length, vias                      2,018,325 um, 199,875
Scan chains                            1,487 x 3 (``clk``), 75 (``ring_clk``)
====================================== ====================================

The layout picture is ``lane_route_3.png`` in this folder.
