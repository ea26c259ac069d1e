.. ===========================================================================
.. eco_metal_1.rst    Metal-only ECO stage on a development start
.. ===========================================================================

==================
Run eco_metal_1
==================

This run developed the release 1.2.1 ECO stage (``lane-eco-metal``) ahead
of the release 1.2 build. The routed 1.1 lane (commit f7fb33d) has no
spare cells, so the start was a copy of it in the development build with
20 ``spare_*`` ``sg13g2_and2_1`` and 4 ``sg13g2_antennanp`` placed in
freed filler sites between the ``defect_data`` and ``out_dm_data``
registers, their inputs on one tie-low net, routed and filled again. That
start is not part of the repository. The stage ran through make with
``ECO_START`` set to it and ``NUM_CORES=3``, followed by the views, the
lane's GDS and the top step on the 1.1 top. The sign-off checks were run
with the frozen start set to the same copy.

The first version connected each pixel's flag straight to its seven and2
gates. Sign-off's electrical check then failed at every corner in both
modes::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_comparator.defect_data[15]$_SDFF_PN0_/Q 11 (at most 8), u_comparator.defect_data[7]$_SDFF_PN0_/Q 11 (at most 8)

The flag registers already drive four pins each. The stage now takes each
pixel's flag through a free spare buffer, or through a spare and2 with
both inputs on the flag where no buffer is free, as on this start. The
flag registers then drive five pins and each flag net seven. The same
sign-off run also failed the grid check on the 48 supply pins of the
development spares, which the start had left on no net. That is a fault
of the development start, and the spares of release 1.2 must have their
supply pins connected.

The antenna branch was exercised once in the development build, with a
violation report written in place of the first check. A spare diode was
connected 22.74 um from the named register pin, the second route in the
same session ended with no violation, and the comparison passed.

The figures of the final stage (commit c37970b) are compared below with
those of the start, which are release 1.1's.

================================== ================ ================
Figure                             Start (1.1)      After the ECO
================================== ================ ================
Stage time, 3 threads              n/a              396 s
Spares used                        n/a              16 ``sg13g2_and2_1``
Cells added or removed             n/a              0 and 0
Cells moved or resized             n/a              0 and 0
Signal nets rerouted               n/a              52 (33 touched)
Layers with changed wires          n/a              Metal1 to Metal5
Setup WNS, slow, sign-off          +0.175 ns        +0.176 ns
Hold WNS, fast, sign-off           +0.050 ns        +0.050 ns
Setup slack into out_dm_data, slow n/a              +7.873 ns
Hold slack into out_dm_data, fast  n/a              +0.171 ns
================================== ================ ================

Of the 52 rerouted nets, 33 were touched by the change (16 ``defect_data``
nets, 14 magnitude nets, 2 flag nets and the tie net). The detailed
router moved the other 19, among them ``clknet_0_clk_regs`` and
``ring_clk_regs``. No wire on TopVia1 or TopMetal1 changed, and no supply
net was rerouted.

The lane's sign-off checks equiv, frozen (7 items, ``nets_rerouted`` 52),
electrical, antenna, routing and slack passed, as did the top's frozen
check (22 items) on the 1.1 top. The release 1.1 start figures come from
run lane_signoff_7. Not run: bench, gatesim, coverage and mutants, which
need the patched testbench and the regenerated cases, and rtl, power, ir,
drc and lvs. ``eco-compare-check-bad`` failed the bad start as intended
(a resized filler, a moved cell and TopMetal1 changed).
