.. ===========================================================================
.. lane_signoff_2.rst    Whole sign-off run of the rebuilt lane
.. ===========================================================================

==================
Run lane_signoff_2
==================

``signoff run signoff/twc_lane.toml --record`` (signoff 1.6d) on the lane
of run lane_route_3, sources of commit 6e255d6 with the finish-stage
rename of the commit after it. Both modes (``func``, ``shift``) at the
slow, typical and fast corners. Verdict:

.. code-block:: text

   SIGNOFF PASS twc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures from the run's report:

================================ =========================================
Figure                           Value
================================ =========================================
Setup WNS, func, slow            +0.226 ns
Hold WNS, func, fast             +0.044 ns
Setup WNS, shift, slow           +3.927 ns
Hold WNS, shift, fast            +0.044 ns
Clock skew, clk                  0.525 ns; port skew 0.250 ns
DRC, router violations           0, 0
LVS                              pass (SRAMs as the kit's black boxes)
Equivalence                      pass with scan_en = 0; 32 of 14,957
                                 compare points rest on 20,000 random
                                 cycles (not a full proof)
Antenna, electrical              pass
Static IR drop                   0.110% (1.32 mV), fed over the lane's
                                 TopMetal1 pins with ideal supplies
Power                            24.8 mW (clock 11.5 mW)
Mutants                          90% (control 90%)
Coverage                         100% lines, 99.2% branches
Cell area                        533,847 um2 (74.7% on sign-off's basis)
Die                              1,170.24 x 1,610.28 um
================================ =========================================

The IR-drop figure feeds the lane over its whole TopMetal1 stripes. At
the top, TopMetal2 straps join them every 60 um, so the lane's figure is
somewhat optimistic, and the top's own run adds its share.
