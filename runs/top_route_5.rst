.. ===========================================================================
.. top_route_5.rst    Top of the first whole make signoff run
.. ===========================================================================

=================
Run top_route_5
=================

The top was built by ``make top-all TOP_THREADS=8`` inside ``make signoff``
(step ``top-build``, 480 s) on the lane views and GDS of lane_route_4, at
commit 35c2ca9. Its sources are those of top_route_4. The lane views
carry the new early output budgets only through the lane's timing arcs,
so the top's own constraints did not change.

Global routing ended without overflow. Detailed routing passed 1,552,
338, 348, 5 and 0 markers, and after one antenna round 17 and 0, with no
antenna net left. The die is 2,420.16 x 3,630.24 um with a south band of
351.54 um, and the floorplan check passed. The top's whole sign-off run
(top_signoff_4) ended SIGNOFF PASS with setup +2.387 ns at slow and hold
+0.171 ns at fast. The layout picture is ``top_route_5.png`` in this
folder.
