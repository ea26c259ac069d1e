.. ===========================================================================
.. lane_route_4.rst    Lane of the first whole make signoff run
.. ===========================================================================

==================
Run lane_route_4
==================

The lane was built from an empty build folder by ``make signoff`` on a
fresh clone at commit 35c2ca9, with ``NUM_CORES=12`` (step
``lane-build``, 8,515 s). Against lane_route_3 the sources carry the early
output budgets derived again from flat_routed_3 (``out_*`` and
``thru_ret_out*`` at -0.8 ns) and the router's markers written after
every pass. The flow is otherwise that of lane_route_3.

1. Stage times
==============

The stage times below are wall times from ``logs/runtimes.txt``.

============================ ======== ============================================
Stage                        Seconds  Note
============================ ======== ============================================
Synthesis to placement       99
Clock tree                   64
Global route                 124      no overflow
Detailed route               3,297    22 passes, 5 h 20 min of CPU on 12 threads
First ECO round              3,531    44 router passes, 2 markers held for 33
Antennas, first round        566      65 nets, then 1, then 0
Second ECO round             433
Antennas, second round       312      3 nets, then 0
Finish, views and checks     74
============================ ======== ============================================

2. Detailed routing
===================

Detailed routing took 52 minutes on 12 threads, against 2 h 31 min on 8
threads for lane_route_3. The markers per pass were these:

.. code-block:: text

   18,706  8,944  8,517  923  289  155  150  51  47  47  29  29  11  11
   5  4  4  5  3  3  3  0

``flow/lane/drc_tail.tcl`` sorted the markers of every pass by rule, layer
and place (``lane_route_4_drc_tail.txt``). All of the late ones are Metal2
shorts and spacing in the east logic column, in two clusters: the ring and
capture tag clock gates of ``u_memory`` (x 1,000 to 1,100 um, y 750 to
830 um) and the edge clock gates of ``u_comparator`` (x 1,075 to 1,110 um,
y 325 to 380 um). The nets in them are the roots of the gated clock trees
(``clknet_0_u_memory.g_ring_tag[9].u_gate.gclk`` and the like), which the
tree builder gives a double-spacing rule, against a signal net or against
the supply stacks that join the Metal1 rails to the TopMetal1 stripes.
The last three markers held from pass 14 to pass 20. The tree builder gave
349 clock nets the rule, 322 of them in gated trees, each a short net of a
few loads.

3. Estimate against extraction
==============================

After global route and its repair the lane read -0.002 ns in the ``clk``
group at the slow corner (-0.255 ns on a flow-only ``scan_en`` path).
Extracted after detailed routing it read -0.460 ns, and the first ECO round
changed 159 cells and 320 nets. ``flow/lane/rc_compare.tcl`` wrote the
wire capacitance of every net and the worst paths of both, and
``flow/lane/rc_compare.py`` compared them (``lane_route_4_rc_compare.txt``).

=============================== ====================== =====================
Figure                          Global-route estimate  Extracted
=============================== ====================== =====================
Worst ``clk`` slack, slow       -0.015 ns              -0.460 ns
Wire, nets under 5 fF           30,737 fF              19,703 fF (0.64)
Wire, nets of 50 fF and more    165,956 fF             193,485 fF (1.17)
=============================== ====================== =====================

Eight of the ten worst extracted endpoints are the capture tag clock
gates of ``u_memory``, which the estimate gave +0.27 to +0.60 ns. Their extra delay
lies in a few stages of high slew. Stages estimated at up to 0.8 ns of slew
moved by +0.001 to +0.017 ns on average, those above it by +0.10 to +0.61
ns. A nand2_1 on a net estimated at 141 fF and extracted at 203 fF went
from 1.575 to 2.222 ns.

The cause lies in the platform's layer capacitance for estimates. A run
on the next sources (lane_route_5) fitted each layer's capacitance per
micron to its extracted nets. Metal2 to Metal4 lie within 6% of the
platform's figures, but Metal5 reads 0.214 fF/um nominal against the
platform's 0.086. Long nets leave the pair channels on Metal5, so an
and2_2 net of 1,030 um, 652 um of it on Metal5, was estimated at 134 fF
and extracted at 276 fF.

4. Hand-off figures
===================

The figures of the final database, with the flow constraints, are these.

================================ ==========================================
Figure                           lane_route_4
================================ ==========================================
Setup WNS slow, ``clk`` group    +0.265 ns
Setup WNS slow, all              -0.069 ns, on the flow-only ``scan_en``
                                 path group
Hold WNS slow / fast             +0.131 / +0.050 ns
Detailed-route markers           0
Antenna nets                     0
Utilization, plan's basis        53.3% (target 52%)
Utilization, sign-off's basis    74.9%
================================ ==========================================

Not checked here: the fast-corner SPEFs of this flow hold 0.786 of the
nominal capacitance instead of 0.88 (fixed in ``flow/lane/parasitics.tcl``
after this run), so the ECO rounds repaired hold against slightly faster
wires than sign-off extracts. Sign-off extracts its own.
