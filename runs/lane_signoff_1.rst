.. ===========================================================================
.. lane_signoff_1.rst    First whole sign-off run of the routed lane
.. ===========================================================================

=================
Run lane_signoff_1
=================

``signoff run signoff/twc_lane.toml`` ran whole on the routed lane of
lane_route_2, both modes, at the slow, typical and fast corners, with the
sources of commit 1e4b63a. An earlier run on the same layout, started
before that commit, reported 7,701 Metal2, 1,642 Metal3 and 385 Metal4
minimum-area markers. The finish stage had saved the database and the DEF
after extraction, which drops the router's patches. It was stopped, the
stage was fixed to write them first, and the run was started again. That
earlier run also listed ``in_cap_sol`` as an unread input, which is now
allowed with its reason.

The result lines of the run are given below.

.. code-block:: text

   PASS  lock design size structure placement bench grid crossings equiv
         parasitics corners coverage macros constrained clocks exceptions
         sdc gatesim routing power rtl ir lvs
   FAIL  antenna      2 nets: _04051_ on Metal4 at split_north_12/A (ratio 272.55),
                      reference_index[6] on Metal3 (ratio 471.88), limit 200
   FAIL  electrical   fanout 16 at 5 clock-tree buffers (limit 8), slew 2.665 ns
                      (limit 2.507), capacitance 326.9 fF (limit 300)
   FAIL  slack        setup/func/slow -0.792 ns, u_ingress.period_line[0] to
                      u_memory.u_signature.u_macro/A_MEN, 14 of 9,509 endpoints
                      hold/func/fast -0.055 ns, queue tail to u_scorer.pending/SCD,
                      5 of 9,487 endpoints
   FAIL  mutants      24 of 30 caught (80%, at least 85%)
   PASS  ir           VDD and VSS fed over their TopMetal1 pin shapes
   PASS  lvs          the SRAMs are the kit's black boxes

DRC passed with no marker after 2,858 s (density not checked, SRAMs as
the kit's black boxes). The static IR drop was 0.093% (1.1 mV) at 24.4 mW,
with the lane fed over its TopMetal1 pin shapes. The verdict was SIGNOFF
FAIL: mutants, antenna, slack and electrical, and record, because the run
was made without --record and runs/signoff.csv has no row for the lane.

The setup miss is the signature macro's enable, a path from the ingress in
the inner column to the north channel. The flow, with nominal extraction,
saw -0.326 ns on the same path, and sign-off's maximum RC (1.12 times the
nominal capacitance) adds the rest. The hold misses are scan paths between
neighbouring flops of the north channel. Both, the fanout of the tree's
upper levels and the two antenna nets are the work of an ECO on the routed
database, which has not been written yet. The mutant score is the lane's
own draw, which CI does not run; its survivors need better tests.
