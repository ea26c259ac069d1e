.. ===========================================================================
.. signoff_run_2.rst    Sign-off of the mended RTL, lane port skew miss
.. ===========================================================================

===================
Run signoff_run_2
===================

``make signoff`` was run in one piece on a fresh clone of commit 382ce46,
the first with the scoring and reset mends (``mend_1.rst``), with
``build/`` a link to an empty folder. Every step passed but the two
sign-off runs. The lane failed one check, and the top failed only
``levels``, because the lane's report failed. The whole run took 4,947 s.

===================== ======= ======== ====================================
Step                  Threads Wall s   Result
===================== ======= ======== ====================================
lane-build            12      1,877    GDS and views
lane-utilization      1       15       49.2% on the plan's basis
lane-rc-compare       2       370      A_MEN +0.653 estimated, +0.848
                                       extracted, before repair
top-build             8       630      GDS and views
lane-signoff          4       1,607    FAIL, clocks
top-check             1       3        pass
gate-signoff-final    4       845      pass, 5,012 cycles on every lane
top-signoff           4       1,159    FAIL, levels
flat-timing           4       304      pass, setup +0.472 ns, hold
                                       +0.043 ns
===================== ======= ======== ====================================

The lane's clock check failed on one port register:

::

   fail port_skew/func/slow_1p08V_125C/clk: 0.89036 ns (at most 0.5),
     u_memory.u_capture.read_data[60]$_DFF_P_/CLK at 3.869, mean 2.978; 1 of 219 port registers over
   fail port_skew/func/typ_1p20V_25C/clk: 0.53093 ns (at most 0.5), ...

The register drives ``scan_out[0]``, so it is a port register. The stitch
ends each chain on the last flop of its serpentine order that is not a
synchronizer's first stage, and with the added flops of the mend that flop
became a read register of the capture store, which hangs behind the
store's read clock gate and its own branch of the tree, 0.89 ns after the
register tree's mean. In release 1.1 and in the rehearsal of 1.2 every
chain happened to end on the register tree. The stitch now ends a chain
on a flop whose clock comes straight from the clock port, where the chain
has one (commit f9ad792), and the sign-off was run again as
``signoff_run_3``.

Every other figure of the lane was within its limit: setup +0.472 ns and
hold +0.038 ns, 18.50 mW at the workload (clock 5.00 mW), IR drop 0.102%,
cell area 495,387 um2, mutants 27 of 30 and 18 of 20, DRC and LVS clean.
The top passed its other 28 checks with setup +1.066 ns, hold +0.167 ns
and 82.93 mW.
