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
routed, but the parasitics come from the flow's nominal extraction rather
than from sign-off's own (section 4.5).

2. Floorplan of the buses
=========================

The positions below are those of the top's routed database. Lane 1
and lane 3 are mirrored, so their pin columns mirror those of lanes 0 and
2 about the central channel.

=============================== ===================================================
Item                            Position
=============================== ===================================================
Die                             2,420.16 x 3,630.24 um
Lane                            1,170.24 x 1,629.18 um
South band                      y = 0 to 313.74 um
Near row                        ``u_lane0`` (R0) and ``u_lane1`` (MY), y = 313.74 to
                                1,942.92 um
Row channel                     26.46 um, y = 1,942.92 to 1,969.38 um
Far row                         ``u_lane2`` (R0) and ``u_lane3`` (MY), y = 1,969.38
                                to 3,598.56 um
Central channel                 29.76 um, x = 1,195.20 to 1,224.96 um
Capture pins                    x = 243 to 773 um, Metal2
Reference pins                  x = 798 to 1,328 um, Metal2
Defect map pins                 x = 1,353 to 1,883 um, Metal2
Summary pins                    x = 1,907 to 2,177 um, Metal2
West pins                       y = 40 to 275 um, Metal3 (ring, clocks, resets,
                                test)
Lane south and north pins       x = 937 to 1,109 um in lanes 0 and 2 and 1,311 to
                                1,483 um in lanes 1 and 3, alternately Metal2 and
                                Metal4
Lane inner-side pins            on the central channel, Metal3, y = 1,112 to
                                1,150 um (near row) and 2,767 to 2,804 um (far row)
=============================== ===================================================

The south pins follow the upstream hub's order, so each lane's bits are
spread over the whole width of a group while its pins on the lane take
less than 175 um. The band wiring therefore runs mostly east-west in the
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
database by ``flow/flat/bus_survey.tcl`` (``make flat-survey``), which
follows every hop from its register, lane pin or port through buffers,
inverters and delay cells to the next. The span is the largest Manhattan
distance between the two ends of a hop. Delay cells are hold repair, and
the clock hop counts the delay chain that holds the top's tree back to the
lanes' insertion delay.

========== ==================== ===== ========== =========== ========== =========
Bus        Hop                  Ends  Repeaters  Delay cells Max in row Span um
========== ==================== ===== ========== =========== ========== =========
capture    pins to edge         66    66         56          2          608
capture    edge to station      178   17         12          2          1,195
capture    into lane            72    0          0           0          492
reference  pins to edge         66    66         66          2          358
reference  edge to station      337   3          37          1          578
reference  into lane            136   0          24          1          326
line       timer to station     40    25         2           5          624
line       timer to pass        40    24         4           5          638
line       into lane            80    0          0           0          326
map        out of lane          180   0          0           0          331
map        station to edge      81    2          0           2          421
map        pass to edge         136   0          0           0          620
map        edge to pins         66    77         0           2          679
results    out of lane          180   0          0           0          200
results    station to summary   72    0          0           0          253
results    summary to pins      34    38         0           2          646
pass       band to pass         144   44         53          5          906
pass       straight hop         288   0          0           0          29
pass       return hop           72    0          0           0          27
ring       pins in              9     9          0           1          863
ring       stop to stop         36    35         0           2          1,656
ring       lane 3 to top        57    37         0           6          3,128
ring       pins out             9     18         0           2          975
resets     pins to lanes        8     8          0           4          3,807
scan       chains               16    9          0           2          1,673
scan       pins out             4     24         0           6          3,720
clocks     to lanes             8     38         0           13         3,818
========== ==================== ===== ========== =========== ========== =========

The pins-to-edge and edge-to-pins repeaters are mostly the port buffers,
one for each pin. The band hop to the pass registers of the far lanes is
the longest stream hop, at 906 um with up to five cells in a row. The
straight hops across the row channel need no repeater. The longest ring
hop is not lane 1 to lane 2 but lane 3 back to the top's stop, at 3,128 um
with up to six cells in a row.

3.3 Layers
----------

The routed length of each bus on each layer is listed below in um. It is
measured on the wires of each hop's nets, and a net shared by two hops
counts in both.

=============== ======== ======== ======== ======== ========== =========
Bus             Metal2   Metal3   Metal4   Metal5   TopMetal1  Total
=============== ======== ======== ======== ======== ========== =========
Capture in      17,709   40,171   6,451    9,395    42         73,768
Reference in    22,869   24,186   8,756    8,290    0          64,101
Line timing     8,427    16,026   3,121    5,655    17         33,246
Defect map out  18,493   25,908   6,236    8,903    0          59,540
Results out     6,075    14,086   1,549    2,339    0          24,049
Pass registers  17,258   26,243   12,243   12,336   42         68,122
Ring            30,928   14,874   20,057   8,925    21         74,805
Resets          3,978    1,821    1,214    723      29         7,765
Scan            15,701   5,682    4,431    769      0          26,583
Clocks          6,809    2,114    47       549      0          9,519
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
path, an empty group, and a negative worst setup or hold slack anywhere in
the design. ``make flat-timing`` runs the four sessions on
the sign-off runs' netlists and parasitics and prints the table.
``FLAT_SOURCE=flow`` takes the netlists and parasitics that the flow writes
beside each level's final database instead, as in this issue, and
``FLAT_SOURCE=database`` writes them first from any database of each level
(``make flat-views``). ``make flat-timing-bad`` shows that the script fails
on a lane SPEF with every tenth net taken out, which reads without a
warning, and on a missing netlist.

Each path is put in a group by the ports and lane pins that it passes. A
hop is one such query, and the group's slack is the worst of its hops.

4.2 Run
-------

The figures below come from run flat_routed_1. Its inputs are listed
below.

================= ===========================================================
Input             Source
================= ===========================================================
Lane              ``build/twc_lane/final.v`` and ``final.spef`` of 04:52,
                  routed, at commit cae6806
Top               ``build/twc_top/final.v`` and ``final_slow.spef`` of 04:45,
                  routed, with its clock-tree and routing stages not yet
                  committed
Parasitics        the flow's extraction with one nominal RC set, used at
                  both corners
Reports           ``build/flat/flow/``, one per mode and corner, and the
                  bus survey
================= ===========================================================

All 16 SRAMs and four lanes were linked, and all 106,981 driven nets were
fully annotated. Four sessions ran to the end. Three of them fail on a
worst slack inside a lane (section 4.3), functional mode at the slow
corner on setup and both modes at the fast corner on hold. Shift mode at
the slow corner passes. Netlists and parasitics extracted afresh from the
two final databases gave the same figures.

4.3 Slack by bus
----------------

The worst slack of each bus is listed below in ns. Setup in shift mode is
against the 40 ns shift period and is not listed, since it is above 10 ns
for every bus.

=============== ========== ========= ========== ========= =========== ===========
Bus             func slow  func slow func fast  func fast shift slow  shift fast
                setup      hold      setup      hold      hold        hold
=============== ========== ========= ========== ========= =========== ===========
Capture in      +3.577     +0.355    +4.718     +0.004    +0.355      +0.004
Reference in    +2.759     +0.392    +3.782     -0.004    +0.392      -0.004
Line timing     +4.880     +0.521    +7.855     +0.042    +0.521      +0.042
Defect map out  +4.047     +0.322    +4.848     -0.002    +0.323      -0.002
Results out     +4.193     +0.344    +4.908     +0.032    +0.344      +0.032
Pass registers  +4.880     +0.357    +7.855     -0.004    +0.357      -0.004
Ring            +22.099    +0.475    +22.954    +0.065    +0.475      +0.065
Resets          +6.061     +0.496    +8.204     +0.174    +0.496      +0.174
Scan            +2.946     +0.380    +5.725     +0.188    +0.380      +0.188
Clocks          +4.880     +0.357    +7.855     -0.004    +0.357      -0.004
=============== ========== ========= ========== ========= =========== ===========

Setup is met on every bus with at least 2.7 ns. Hold is missed on three
buses at the fast corner, by at most 0.004 ns.

* Reference edge to station and the band hop into the pass registers
  (``thru_fwd_in``) miss hold by 0.004 ns on the same path, from
  ``u_edge.reference_data[36]`` into the pass register of lane 0. Its
  capture clock arrives 0.38 ns after its launch clock. The top's hold
  repair closed this pin against the lane's timing view, not against the
  lane's own register.
* Edge to pins of the defect map misses by 0.002 ns. The SDC measures port
  delays from the register nearest the mean of every register that it
  sees, and in the flat session that mean takes in the lanes. The
  reference sits 0.182 ns after the top's own registers for ``clk`` at the
  fast corner, so against the top's own reference, as the top's sign-off
  counts it, this hop has about +0.18 ns of hold.

The worst setup of the whole design, -0.310 ns at the signature macro's
``A_MEN`` in lane 1, and the worst hold, -0.044 ns at a scan input of
``u_ingress`` in lane 1, lie inside the lane on no bus. They belong to the
lane's own closure, but the flat run sees them with the clock that the
top's tree delivers to the lane pins.

4.4 Clock arrival and skew
--------------------------

The mean clock arrival at the flip-flops of each level is listed below in
ns, as the mean of the early and late arrival. The four lanes agree within
0.04 ns.

============ ============= ============= ============= =============
Clock        Top, slow     Lanes, slow   Top, fast     Lanes, fast
============ ============= ============= ============= =============
``clk``      3.454         3.62 to 3.66  1.499         1.68 to 1.70
``ring_clk`` 2.075         2.47          0.899         1.18
============ ============= ============= ============= =============

The clock skew between registers that exchange data is listed below, as
the capture register's arrival less the launch register's, in ns.

================ ============== ==============
Hop              Slow           Fast
================ ============== ==============
Top to lane      +0.37 to +0.55 +0.21 to +0.31
Lane to top      +0.76 to +1.27 +0.61 to +0.84
Lane to lane     +0.37 to +0.72 +0.33 to +0.50
Ring stops       +0.12 to +0.93 +0.11 to +0.68
================ ============== ==============

The lanes' registers sit 0.2 ns behind the top's on average. Every
lane-to-top hop is captured 0.61 to 1.27 ns late, which costs setup on
that hop and gives its hold margin. Every top-to-lane hop is captured 0.21
to 0.55 ns late, which the hold of the lane inputs must absorb.

4.5 Not run or not checked
--------------------------

Both levels are routed, but their parasitics come from the flow's
extraction rules, which hold one nominal RC set, and not from sign-off's
own extraction, which moves RC with the corner. The fast corner's wires
are therefore no faster than the slow corner's, so the fast hold figures
are optimistic where a path's wire delay matters. No sign-off run of
either level has written its netlist and parasitics yet, so
``make flat-timing`` with its default inputs has not run. The typical
corner was not run.

Earlier runs on databases before routing (flat_estimate_1 to 3) were made
to develop the script. In the top's routed database of 02:29 four nets
shared a name with an instance (``lane_clk_near`` named both a clock
buffer and its output net). The SPEF reader took those nets' inner nodes
for pins of the instance, the top's own extracted files gave 26 reader
warnings, and the flat run failed on them as it should. The top of 04:45
used here has no such name, and its files read without a warning.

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

The outside delays of flat_routed_1 are compared below with the budgets of
``signoff/twc_lane.toml`` and ``constraints/twc_lane.common.sdc`` (input
and output delays as -min, -max in ns).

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

``scan_in*`` and ``scan_out*`` stand as one entry each in the sign-off
configuration, so the worse of the two chains' figures sets the entry for
all four bits (-0.4, 5.0 and -0.1, 5.0). The SDC gives the ring chain
20 ns and the main-clock chains 5.0 ns.

The SDC's -max and -min of each group must move together with the sign-off
configuration, since the SDC's -min must be at most the first figure and
its -max at least the second.
