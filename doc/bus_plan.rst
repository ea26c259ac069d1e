.. ===========================================================================
.. bus_plan.rst    Routes, repeaters, slack and lane budgets of the buses
.. ===========================================================================

==================
Hebei-TWC Bus Plan
==================

1. Design
=========

The long buses of Hebei-TWC join the south edge of ``twc_top`` to its four
lanes, and the ring, clocks, resets and scan chains join the west edge to
the lanes' inner sides. Every stream bit crosses three registers between a
south pin and a lane input register, and two on the way back (Hebei-TWC
Specification, section 9, and Hebei-TWC Interface Manual, section 8.2). The
near lanes take their streams from a ``top_station`` below them. The far
lanes take theirs from the pass registers of the near lane below, through
the pass corridor of that lane and a straight hop across the row channel.

This document gives each bus's route, layers, stations and repeaters, its
slack in the flat timing run of the top with the four lane netlists, and
the lane port budgets that follow from those paths. Both levels are
routed, and the parasitics are those of sign-off's own extraction
(section 4.2).

2. Floorplan of the buses
=========================

The positions below are those of the top's routed database. Lane 1
and lane 3 are mirrored, so their pin columns mirror those of lanes 0 and
2 about the central channel.

=============================== ===================================================
Item                            Position
=============================== ===================================================
Die                             2,420.16 x 3,630.24 um
Lane                            1,170.24 x 1,610.28 um
South band                      y = 0 to 351.54 um
Near row                        ``u_lane0`` (R0) and ``u_lane1`` (MY), y = 351.54 to
                                1,961.82 um
Row channel                     26.46 um, y = 1,961.82 to 1,988.28 um
Far row                         ``u_lane2`` (R0) and ``u_lane3`` (MY), y = 1,988.28
                                to 3,598.56 um
Central channel                 29.76 um, x = 1,195.20 to 1,224.96 um
Capture pins                    x = 243 to 773 um, Metal2
Reference pins                  x = 798 to 1,328 um, Metal2
Defect map pins                 x = 1,353 to 1,883 um, Metal2
Summary pins                    x = 1,907 to 2,177 um, Metal2
West pins                       y = 40 to 275 um, Metal3 (ring, clocks, resets,
                                test)
Lane south and north pins       x = 610 to 1,109 um in lanes 0 and 2 and 1,311 to
                                1,810 um in lanes 1 and 3, alternately Metal2 and
                                Metal4
Lane inner-side pins            on the central channel, Metal3, y = 1,103 to
                                1,207 um (near row) and 2,740 to 2,844 um (far row)
=============================== ===================================================

The south pins follow the upstream hub's order, so each lane's bits are
spread over the whole width of a group while all the pins on the lane's
south edge lie within 500 um. The band wiring therefore runs mostly east-west in the
south band and turns north only under the lane pin columns.

3. Routes
=========

3.1 Stations
------------

The route of each bus is listed below. The top routes signals on Metal2 to
TopMetal1, and the lanes stop at Metal5.

=============== ============================================= ===============================
Bus             Route                                         Stations
=============== ============================================= ===============================
Capture in      South pins, input buffer and hold delay       edge register, then
                cell, edge register, band wiring to the       ``u_station0`` or
                lane pin column, lane south pins. For far     ``u_station1`` (near lanes),
                lanes the near lane's ``thru_fwd_in``,        or the pass register of
                pass corridor, ``thru_fwd_out`` at the        ``u_lane0`` or ``u_lane1``
                same x, straight hop of 26.46 um              (far lanes)
Reference in    As capture in, with ``in_ref_prev`` and       as capture in
                ``in_ref_next`` formed at the edge
Line timing     ``u_line_timer`` in the band, to the          station or pass register
                stations and to ``thru_fwd_in`` bits 52
                to 71, lane ``in_line_*`` pins
Defect map out  Lane ``out_dm_*`` pins, station (near) or     station or pass register,
                straight hop to the near lane's               then edge register
                ``thru_ret_in`` (far), merge wiring, edge
                register, output buffer, south pins
Results out     Lane ``out_res_*`` pins, station or pass      station or pass register,
                register, ``u_summary``, edge register,       summary, edge register
                south pins
Ring            West pins, top ring stop, lanes 0, 1, 2       one register in each stop
                and 3 on their inner sides, top ring stop,
                west pins
Clocks          West pins, clock root and delay chain in      none
                the band, central channel, lane ``clk``
                and ``ring_clk`` pins
Resets          West pins straight to every lane, and to      synchronizers in each level
                the top's own ``top_reset``
Scan            West pins, lanes 0 to 3 on their inner        none, shift at 25 MHz
                sides, the top's segment, west pins
=============== ============================================= ===============================

3.2 Repeaters and lengths
-------------------------

The repeaters and delay cells on each hop were counted in the top's routed
database of run top_route_3 by ``flow/flat/bus_survey.tcl`` (``make flat-survey``), which
follows every hop from its register, lane pin or port through buffers,
inverters and delay cells to the next. The span is the largest Manhattan
distance between the two ends of a hop. Delay cells are hold repair, and
the clock hop counts the delay chain that holds the top's tree back to the
lanes' insertion delay.

========== ==================== ===== ========== =========== ========== =========
Bus        Hop                  Ends  Repeaters  Delay cells Max in row Span um
========== ==================== ===== ========== =========== ========== =========
capture    pins to edge         66    66         124         3          631
capture    edge to station      177   23         2           1          953
capture    into lane            72    0          0           0          543
reference  pins to edge         66    66         132         3          264
reference  edge to station      342   32         41          2          1,110
reference  into lane            136   0          0           0          294
line       timer to station     40    28         0           4          599
line       timer to pass        40    29         0           4          572
line       into lane            80    1          0           1          342
map        out of lane          180   0          5           1          413
map        station to edge      81    2          3           1          499
map        pass to edge         136   13         0           1          841
map        edge to pins         66    77         0           2          478
results    out of lane          180   0          22          1          183
results    station to summary   72    0          7           1          1,162
results    summary to pins      34    39         0           2          497
pass       band to pass         144   82         0           4          953
pass       straight hop         288   0          0           0          29
pass       return hop           72    0          0           0          27
ring       pins in              9     9          0           1          859
ring       stop to stop         36    35         0           2          1,637
ring       lane 3 to top        53    36         0           6          3,225
ring       pins out             9     19         0           3          810
resets     pins to lanes        8     8          0           4          3,817
scan       chains               16    12         0           2          2,075
scan       pins out             4     5          0           2          1,161
clocks     to lanes             8     39         0           14         3,827
========== ==================== ===== ========== =========== ========== =========

The pins-to-edge and edge-to-pins repeaters are mostly the port buffers,
one for each pin; the delay cells on the pins-to-edge hops are hold
repair against the fast corner's port budgets. The band hop to the pass
registers of the far lanes is the longest stream hop, at 953 um with up to
four cells in a row. The straight hops across the row channel need no
repeater. The longest ring hop is not lane 1 to lane 2 but lane 3 back to
the top's stop, at 3,225 um with up to six cells in a row.

3.3 Layers
----------

The routed length of each bus on each layer is listed below in um, from
the same survey of run top_route_3. It is measured on the wires of each
hop's nets, and a net shared by two hops counts in both.

=============== ======== ======== ======== ======== ========== =========
Bus             Metal2   Metal3   Metal4   Metal5   TopMetal1  Total
=============== ======== ======== ======== ======== ========== =========
Capture in      20,486   40,869   5,634    8,146    0          75,135
Reference in    26,122   26,336   7,483    3,727    0          63,668
Line timing     7,950    20,316   2,159    1,280    0          31,705
Defect map out  21,476   28,292   6,023    6,918    0          62,709
Results out     5,791    13,987   1,267    2,173    0          23,218
Pass registers  22,100   32,529   8,774    5,243    0          68,646
Ring            31,255   16,502   17,961   5,585    436        71,739
Resets          4,895    1,819    447      788      0          7,949
Scan            6,603    6,776    4,057    2,164    0          19,600
Clocks          6,793    2,036    76       661      0          9,566
=============== ======== ======== ======== ======== ========== =========

The band buses run east-west mostly on Metal3 and Metal5 and turn north on
Metal2 and Metal4. The straight hops across the row channel stay on the
pass pins' Metal2 and Metal4. The ring, resets, scan and clocks climb the
central channel on Metal2 and Metal4. TopMetal1 carries almost no signal,
because over the lanes it holds their supply stripes.

4. Flat timing
==============

4.1 Method
----------

``flow/flat/flat_timing.tcl`` runs in ``sta`` in one session for each
mode and corner. It reads the kit's standard-cell Liberty and the two SRAM
views of the corner, links ``twc_top`` with the four lanes as netlists,
reads the top's SPEF and each lane's with ``-path u_laneN``, reads the
top's SDC for the mode with propagated clocks and 5% OCV, and reads the
parasitics again so that the SDC's loads count. It fails on a missing
input, an unlinked instance, any warning of the SPEF reader, any driven net
that is not fully annotated, a bus hop that matches nothing or finds no
path, an empty group, a lane pin group that its own mode's budget does
not cover, and a negative worst setup or hold slack anywhere in the
design. ``make flat-timing`` runs the four sessions on
the sign-off runs' netlists and parasitics and prints the table.
``FLAT_SOURCE=flow`` takes the netlists and parasitics that the flow writes
beside each level's final database instead, as run flat_routed_1 did, and
``FLAT_SOURCE=database`` writes them first from any database of each level
(``make flat-views``). ``make flat-timing-bad`` shows that the script fails
on a lane SPEF with every tenth net taken out, which reads without a
warning, and on a missing netlist.

Each path is put in a group by the ports and lane pins that it passes. A
hop is one such query, and the group's slack is the worst of its hops.

4.2 Run
-------

The figures below come from run flat_routed_13, the ``flat-timing`` step
of the release 1.1 build, one clean ``make release`` at commit f7fb33d
(run release_1_1_3). Release 1.0's run was flat_routed_5 (run release_1,
commit 0e03028). Its inputs are listed below.

================= ===========================================================
Input             Source
================= ===========================================================
Lane              the netlist and the per-corner SPEFs that the whole
                  sign-off run lane_signoff_7 wrote from run lane_route_9
Top               the netlist and the per-corner SPEFs that the whole
                  sign-off run top_signoff_9 wrote from run top_route_12
Parasitics        sign-off's own extraction, with the capacitance scaled
                  1.12 at the slow corner and 0.88 at the fast one
Reports           ``build/flat/signoff/``, one per mode and corner; the
                  table is kept as ``runs/flat_routed_13.txt``
================= ===========================================================

All 16 SRAMs and four lanes were linked, and every driven net was fully
annotated. All four sessions passed. In flat_routed_10, the first 1.1
build, ``thru_ret_out*`` read -0.869 ns against its -0.8 ns early budget,
because the top then balanced its tree to the lane's latest register and
not to its mean (section 4.4). The
earlier run flat_routed_2 passed everywhere except on the nine ring inputs,
which missed hold by 0.099 ns at the fast corner (section 4.3), and
flat_routed_3 passed with two lane output budgets uncovered (section 5.2).
flat_routed_4, on the signed-off build of commit 35c2ca9, passed with
every budget covered (setup +0.355 ns, hold +0.048 ns).

4.3 Slack by bus
----------------

The worst slack of each bus is listed below in ns. Setup in shift mode is
against the 40 ns shift period and is not listed, since it is above 10 ns
for every bus.

=============== ========== ========= ========== ========= =========== ===========
Bus             func slow  func slow func fast  func fast shift slow  shift fast
                setup      hold      setup      hold      hold        hold
=============== ========== ========= ========== ========= =========== ===========
Capture in      +2.075     +0.435    +4.265     +0.142    +0.435      +0.142
Reference in    +1.124     +0.519    +3.279     +0.186    +0.519      +0.186
Line timing     +4.408     +0.600    +7.676     +0.207    +0.600      +0.207
Defect map out  +3.419     +0.579    +4.524     +0.192    +0.579      +0.192
Results out     +3.673     +0.505    +4.616     +0.182    +0.505      +0.182
Pass registers  +3.611     +1.889    +7.297     +0.734    +1.889      +0.734
Ring            +21.541    +0.732    +22.837    +0.238    +0.732      +0.238
Resets          +5.326     +0.541    +8.063     +0.187    +0.541      +0.187
Scan            +3.367     +0.987    +6.309     +0.333    +0.523      +0.333
Clocks          +3.611     +1.866    +7.297     +0.636    +1.866      +0.636
=============== ========== ========= ========== ========= =========== ===========

Setup is met on every bus with at least 1.1 ns, and hold with at least
0.142 ns. The worst setup slack of the whole design is +0.198 ns at the
slow corner, inside lane 0 on no bus (the signature SRAM's ``A_MEN``), and
the worst hold slack +0.050 ns at the fast corner, also inside lane 0
(a scan input of ``u_memory.u_ring_bank0``). The worst bus setup,
+1.124 ns, lies on the reference inputs' hop from the pins to the edge
registers, of which the top's flow SDC has asked 0.5 ns more hold since
run flat_routed_6; the delay cells for it cost that hop about 1.2 ns of
setup (+2.831 ns in flat_routed_5). The worst bus hold,
+0.142 ns, is on the capture bus's hop from the pins to the edge
registers at the fast corner (+0.050 ns in flat_routed_5).

In flat_routed_2 the ring inputs missed hold by 0.099 ns at the fast
corner, at ``u_ring_stop.chain_out_data[0]``. The SDC times those ports
against the ring clock's mean register arrival. In the top's own runs that
mean lies on the top's registers; in the flat session it lies on a lane
register, whose early arrival at the fast corner is 0.28 ns ahead of the
top's ring stop. The top's flow SDC now asks 0.25 ns more hold on the ring
inputs, and the ring's worst hold is +0.121 ns at the fast corner.

4.4 Clock arrival and skew
--------------------------

The mean clock arrival at the flip-flops of each level is listed below in
ns, as the mean of the early and late arrival, from flat_routed_13. The
four lanes agree within 0.03 ns. Each lane's registers spread over about
1.0 ns at the slow corner (4.15 to 5.15 ns) with the trees of release 1.1.

============ ============= ============= ============= =============
Clock        Top, slow     Lanes, slow   Top, fast     Lanes, fast
============ ============= ============= ============= =============
``clk``      4.814         4.62 to 4.64  2.046         1.94 to 1.95
``ring_clk`` 2.834         2.55 to 2.56  1.200         1.13 to 1.14
============ ============= ============= ============= =============

The clock skew between registers that exchange data is listed below, as
the capture register's arrival less the launch register's, in ns.

================ ============== ==============
Hop              Slow           Fast
================ ============== ==============
Top to lane      +0.81 to +1.21 +0.57 to +0.70
Lane to top      +0.49 to +1.02 +0.34 to +0.59
Lane to lane     +0.44 to +0.78 +0.38 to +0.49
Ring stops       +0.23 to +0.86 +0.33 to +0.49
================ ============== ==============

The top's tree waits for the lanes' insertion delay. Since release 1.1 it
is balanced to the lanes' mean register insertion, which each lane writes
beside its views, and no longer to the latest register that the views
give as the clock pin's max_clock_tree_path: with the 1.1 lane trees the
two lie 0.507 ns apart at the slow corner. The top's registers now sit
0.18 ns behind the lanes' mean at the slow corner and 0.10 ns at the fast
one (0.71 ns at slow in flat_routed_10, balanced to the latest register).

4.5 Not run or not checked
--------------------------

The typical corner is run by ``make flat-timing-typical`` on sign-off's
typical parasitics, and passes in flat_typical_3 (func +2.492 / +0.105
ns, shift +7.885 / +0.105 ns). The bus survey of sections 2 and 3
(positions, lengths, repeaters and layers) was taken from the builds of
flat_routed_3; the floorplan, pins and bus routes of the top did not
change since, and the survey was not taken again on flat_routed_4,
flat_routed_5 or flat_routed_13.

5. Lane port budgets
====================

5.1 Derivation
--------------

A lane budget counts from the lane's own mean register clock arrival L.
For a lane input the outside delay is the arrival at the first cell inside
the lane less L. For a lane output it is T + L - u - R, where T is the
period, u the setup uncertainty of 0.3 ns that the lane's SDC adds again,
and R the required time at the lane's output driver. The early figures
use the early arrival and the hold requirement in the same way, with 0.05
ns of hold uncertainty. Each figure is the worst over all lanes, all pins
of the group and all four runs. Shift mode gives the same outside delays
as functional mode, because its clocks reach the same pins.

The budget that verification holds the lane to must cover each figure
with a margin, because sign-off's extraction and later changes to either
level will move them. The margin is 1.0 ns for the late figure and 0.3 ns
for the early one. A late figure is rounded up to 0.5 ns and an early one
down to 0.1 ns, and a present budget that already covers its figure with
the margin is kept.

5.2 Measured delays and proposed budgets
----------------------------------------

The outside delays of flat_routed_1, the run from which the present
budgets were derived, are compared below with the budgets that stood
before it and with those derived and since applied in
``signoff/twc_lane.toml`` and ``constraints/twc_lane.common.sdc`` (input
and output delays as -min, -max in ns).

In flat_routed_3 every input group and ``thru_fwd_out*``, ``ring_out_*``
and the scan outputs are covered by the applied budgets. The early figure
of ``out_*`` is -0.455 ns at the slow corner and -0.147 ns at the fast
one, against a -min of -0.1 ns, and that of ``thru_ret_out*`` is -0.453 ns
at the slow corner against -0.2 ns. The top's registers that capture
these outputs sit up to 0.5 ns behind the lanes' at the slow corner
(section 4.4), so the outputs must hold that much longer. Those two
budgets were derived again by the rule above and applied to the lane's
SDC and sign-off configuration together, as the table below gives. In
flat_routed_4, on the lane rebuilt with them, every lane pin group lies
inside its budget, early and late, in both modes at both corners. The
early figures are -0.403 ns for ``out_*`` and -0.414 ns for
``thru_ret_out*`` against -0.8 ns, and the late figure nearest its budget
is 4.133 ns for ``thru_fwd_in*`` against 5.0 ns. In flat_routed_5, the
release build, every group again lies inside its budget: -0.360 ns for
``out_*`` and -0.388 ns for ``thru_ret_out*`` against -0.8 ns. The late
figure of ``thru_fwd_in*`` is 4.585 ns against 5.0 ns, so its budget
still covers it, but with 0.415 ns and not the 1.0 ns margin of the rule
above (flat_routed_4: 4.133 ns).

Release 1.1 holds the band hop to the near lanes' pass inputs to 3.0 ns
in the top's flow SDC (run top_forward_1), which took the late figure of
``thru_fwd_in*`` to 2.862 ns in flat_routed_13, inside the 5.0 ns budget
with the 1.0 ns margin. In the same run every group of both modes lies
inside its own mode's budget at both corners. The figures nearest their
budgets are listed below; every budget covers its figure with the margin
of the rule above, so none was derived again.

======================== ===== ======= ======= ========== ======= =======
Lane pins                Mode  Late    Early   Budget     Late    Early
                                                          margin  margin
======================== ===== ======= ======= ========== ======= =======
``thru_ret_in*``         both  3.926   0.909   -0.2, 5.0  1.074   1.109
``thru_fwd_out*``        both  3.359   0.724   -0.1, 5.0  1.641   0.824
``thru_fwd_in*``         both  2.862   0.177   -0.4, 5.0  2.138   0.577
``out_*``                both  2.363   -0.137  -0.8, 5.0  2.637   0.663
``thru_ret_out*``        both  1.060   -0.134  -0.8, 5.0  3.940   0.666
``scan_in[0..2]``        shift 8.808   0.088   -0.4, 10.0 1.192   0.488
``scan_en``              shift 8.646   1.877   1.3, 10.0  1.354   0.577
======================== ===== ======= ======= ========== ======= =======

Late is the largest figure and early the smallest over both corners, in
ns. Every margin is at least the rule's 1.0 ns late and 0.3 ns early.

======================== ========= ========= ========= ================ ================
Lane pins                Clock     Late      Early     Present          Proposed
======================== ========= ========= ========= ================ ================
``in_*``                 clk       2.181     -0.124    0.1, 5.0         -0.5, 5.0
``thru_fwd_in*``         clk       3.949     -0.080    0.1, 5.0         -0.4, 5.0
``thru_ret_in*``         clk       1.278     0.158     0.1, 5.0         -0.2, 5.0
``out_*``                clk       1.876     0.231     0.0, 5.0         -0.1, 5.0
``thru_fwd_out*``        clk       1.957     0.227     0.0, 5.0         -0.1, 5.0
``thru_ret_out*``        clk       1.355     0.195     0.0, 5.0         -0.2, 5.0
``ring_in_*``            ring_clk  2.750     0.145     0.1, 24.0        -0.2, 24.0
``ring_out_*``           ring_clk  6.589     0.427     0.0, 24.0        0.0, 24.0
``scan_in[0..2]``        clk       3.371     -0.035    0.1, 5.0         -0.4, 5.0
``scan_in[3]``           ring_clk  2.591     0.048     0.1, 5.0 (20.0   -0.3, 5.0 (20.0
                                                       in the SDC)      in the SDC)
``scan_out[0..2]``       clk       2.879     0.250     0.0, 5.0         -0.1, 5.0
``scan_out[3]``          ring_clk  2.414     0.447     0.0, 5.0 (20.0   0.0, 5.0 (20.0
                                                       in the SDC)      in the SDC)
======================== ========= ========= ========= ================ ================

The early output budgets derived again from flat_routed_3 are these
(-min in ns, worst of both corners, margin 0.3 ns, rounded down to 0.1 ns).

======================== ============ ========== ==========
Lane pins                Early figure Old -min   New -min
======================== ============ ========== ==========
``out_*``                -0.455       -0.1       -0.8
``thru_ret_out*``        -0.453       -0.2       -0.8
======================== ============ ========== ==========

Every present late budget covers its figure with the margin, so every -max
is kept. The band hop to the pass registers of the near lanes comes
nearest, at 3.949 ns of the 5.0 ns. The 24 ns of the ring is far more
than the 6.589 ns measured on its longest hop.

The early budgets are the ones that must change. Even without the margin,
the present -min of 0.1 ns does not cover ``in_*`` (-0.124 ns),
``thru_fwd_in*`` (-0.080), ``scan_in[0..2]`` (-0.035) or ``scan_in[3]``
(0.048). Data then reaches those lane inputs earlier than the lane's own
hold repair assumed, and the lane's sign-off passes hold that the flat run
can miss. The proposed -min values hold the lane to the measured figures
with the margin. The outputs are covered without the margin, because the
top captures them late (section 4.4), and only need the margin.

``scan_in*`` and ``scan_out*`` have one entry for each mode in the
sign-off configuration, and the worse of the two chains' figures sets the
entry for all four bits.

The statement above that every group lies inside its budget in
flat_routed_4 and flat_routed_5 is not true of shift mode. Both runs held
the scan inputs to the functional 5.0 ns in both modes, and their reports
show ``scan_in[0..2]`` at 8.875 ns and ``scan_in[3]`` at 8.872 ns at the
slow corner in shift mode, marked not covered. The top's 8.0 ns scan input
delay reaches the lane pins there. The script then passed because it did
not fail on an uncovered group. It now compares each mode with that
mode's budgets and fails on any group that is not covered. The shift
budgets derived from flat_routed_5 by the rule of section 5.1 are listed
below, with ``scan_en``, which shift mode now times, from flat_routed_9.

======================== ========= ============== ============== ==============
Lane pins                Mode      Late, early    Func budget    Shift budget
======================== ========= ============== ============== ==============
``scan_in*``             shift     8.875, 0.107   -0.4, 5.0      -0.4, 10.0
``scan_out*``            shift     3.912, 0.211   -0.1, 5.0      -0.1, 5.0
``scan_en``              shift     7.596, 1.681   held at 0      1.3, 10.0
======================== ========= ============== ============== ==============

``scan_en`` is given 4.0 ns (10% of the shift period) at the top, less
than the scan data's 8.0 ns, because it also reaches the ring-domain scan
flops of the top and the lanes through the crossing bound of half a shift
period (+4.876 ns at slow in flat_routed_9). The lane's 10.0 ns (25%) covers
the 7.596 ns measured at its pin with more than the margin. In
flat_routed_9 every group lies inside its own mode's budget at both
corners, and the four sessions pass (shift setup +4.876 ns, hold +0.129 ns
at slow).

The SDC's -max and -min of each group must move together with the sign-off
configuration, since the SDC's -min must be at most the first figure and
its -max at least the second.
