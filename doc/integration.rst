.. ===========================================================================
.. integration.rst    Placing twc_top in a chip
.. ===========================================================================

===========================
Hebei-TWC Integration Notes
===========================

1. Design
=========

``twc_top`` is a hard block in IHP SG13G2 that holds all of Hebei-TWC. It
contains four hardened lanes (``u_lane0`` to ``u_lane3``), the south-edge
port registers, the pipeline stations, the line timer, the result merge,
the summary builder and the top's ring stop. The pixel streams enter and
leave on the south edge, and the register ring, clocks, resets and test
controls are on the west edge. The block has one supply domain (``VDD``,
``VSS``), which the chip reaches on TopMetal2. It is handed over as its
merged GDS, its netlist, its parasitics at the slow and fast corners and
its SDC for the functional and scan shift modes.

The behaviour at the ports is specified in the Hebei-TWC Interface Manual.
Each measured figure below names the run that made it, as listed in the
Hebei-TWC Run Table, and each value set by a flow script names the script.
The figures are those of release 1.1. The runs lane_route_9,
lane_signoff_7, lane_release_4, top_route_12, top_signoff_9,
top_release_4, flat_routed_13, flat_typical_3, gate_final_8 and handoff_7
are the steps of its release build, run release_1_1_3 from commit f7fb33d;
release 1.0's build was run release_1 from commit 0e03028 (lane_signoff_4,
top_signoff_5, flat_routed_5). Other runs are named where a comparison
needs them.

2. Outline and keep-outs
========================

The block is a rectangle 1.5 times as tall as wide. Its main sizes are
listed below as the floorplan checks measured them.

=================== ============================================ ============
Item                Value                                        Run
=================== ============================================ ============
Die                 2,420.16 x 3,630.24 um, 8.786 mm2, ratio     top_route_12
                    1.5000
Lane outline        1,170.24 x 1,610.28 um, 1.884 mm2            lane_route_9
South band          351.54 um                                    top_route_12
Central channel     29.76 um                                     top_route_12
Row channel         26.46 um                                     top_route_12
=================== ============================================ ============

The lanes stand in two rows above the south band, at the positions given
below (Hebei-TWC Bus Plan, section 2, and Hebei-TWC Specification,
section 7).

=========== =========== ===================== ===================== ============
Instance    Orientation x, um                 y, um                 Run
=========== =========== ===================== ===================== ============
``u_lane0`` R0          24.96 to 1,195.20     351.54 to 1,961.82    top_route_12
``u_lane1`` MY          1,224.96 to 2,395.20  351.54 to 1,961.82    top_route_12
``u_lane2`` R0          24.96 to 1,195.20     1,988.28 to 3,598.56  top_route_12
``u_lane3`` MY          1,224.96 to 2,395.20  1,988.28 to 3,598.56  top_route_12
=========== =========== ===================== ===================== ============

Each lane's SRAM column stands against the block's west or east edge, and
the lanes' inner sides face the central channel. The block must be placed
as drawn (R0), with its south edge facing the upstream hub. Any other
orientation reverses the order of the south pins or moves them to another
edge.

The block uses every metal layer of the kit over its whole outline
(section 4). The lanes close Metal1 to Metal5, the top routes signals
through TopMetal1, and the TopMetal2 supply straps cross the full width.
The chip therefore places nothing inside the outline and routes nothing
over it. Every pin lies on the die edge and is reached from outside.

3. Pins
=======

The block has 232 pins on its south edge, 32 on its west edge and none on
the other two (floorplan check of run top_route_12). They are placed by
``flow/top/pins.tcl`` at the positions below, given as pin centres.

3.1 South edge
--------------

South pins are on Metal2, 0.26 um wide and 1.20 um deep, at a pitch of
8.16 um (17 Metal2 tracks), with two empty slots between groups. The groups
run from west to east as listed below.

========== ===== ======================================================= ====================
Group      Pins  Order from west to east                                 x, um
========== ===== ======================================================= ====================
Capture    66    ``cap_valid``, ``cap_sol``, ``cap_data`` in hub order   242.88 to 773.28
Reference  66    ``ref_valid``, ``ref_sol``, ``ref_data`` in hub order   797.76 to 1,328.16
Defect map 66    ``dm_valid``, ``dm_sol``, ``dm_data`` in hub order      1,352.64 to 1,883.04
Summary    34    ``sum_valid``, ``sum_sol``, ``sum_data[0]`` to ``[31]`` 1,907.52 to 2,176.80
========== ===== ======================================================= ====================

In hub order, pin k of a 64-bit data group (k = 0 at the west end) carries
bit 16(k mod 4) + (k div 4). The data pins therefore begin with bits 0, 16,
32, 48, 1 and 17, which interleaves the four taps bit by bit (Hebei-TWC
Interface Manual, section 1.1).

3.2 West edge
-------------

West pins are on Metal3, 1.20 um deep and 0.26 um wide, at a pitch of
6.72 um, with two empty slots between groups. They lie beside the south
band, where the ring stop, the reset synchronizers and the clock root are
placed. The groups are listed below from south to north.

================= ==================================================== ================
Group             Pins from south to north                             y, um
================= ==================================================== ================
Ring              ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``,   40.32 to 154.56
                  ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``
Clocks and resets ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``     174.72 to 194.88
Test              ``test_mode``, ``scan_en``, ``scan_in[0]`` to        215.04 to 275.52
                  ``[3]``, ``scan_out[0]`` to ``[3]``
================= ==================================================== ================

3.3 Antenna diodes at the inputs
--------------------------------

Each input pin has an ``sg13g2_antennanp`` diode of its own inside the
block, on the pin's net beside the pin: fixed on the nearest free site
after the port buffers for every input but ``clk`` and ``ring_clk``,
whose diodes go in after the clock tree (Hebei-TWC Specification,
section 8.3). The block's abstract carries no antenna figures, so the
chip's router sees neither these diodes nor the gates behind the pins. A
diode counts for the chip's wire only from the layer at which the
block's own wiring joins it to the pin, and the block's check of its
streamed layout covers the block's wires alone, so the chip's check of
its GDS, with the block's layout merged, decides the chip's wires.

4. Metal layers
===============

The layers used by each level are listed below. Sign-off holds the lane to
no signal above Metal5 with its supply on TopMetal1, and the top to no
signal above TopMetal1 with its supply on TopMetal2. Both levels passed
that check (runs lane_signoff_7 and top_signoff_9).

================ ============================== ============================== =====
Layer            Lane                           Top level                      Chip
================ ============================== ============================== =====
Metal1           cell wiring, supply rails      cell wiring, supply rails      none
Metal2 to Metal4 signals, closed over the SRAMs signals in the band and        none
                                                channels
Metal5           signals, supply straps over    signals in the band and        none
                 the SRAMs only                 channels
TopMetal1        supply stripes (2.20 um every  signals between the lanes'     none
                 75.6 um), the lane's pins      stripes, supply stripe pairs
TopMetal2        not used                       supply straps, the block's     none
                                                supply pins
================ ============================== ============================== =====

5. Power hookup
===============

5.1 Supply straps
-----------------

The top's grid joins its TopMetal2 straps to its own TopMetal1 stripe pairs
and to the lanes' TopMetal1 stripes, and TopMetal1 to the Metal1 rails
through via stacks. The TopMetal2 straps are the block's supply pins. They
are set by ``flow/top/grid.tcl`` as listed below and were built so in run
signoff_run_6.

=========== ==============================================================
Item        Value
=========== ==============================================================
Direction   east-west, extended to the west and east die edges
Width       6.00 um
Pair        one ``VDD`` and one ``VSS`` strap, 5.00 um apart (the kit's
            TM2.bR beside lines wider than 5 um)
Pitch       60.00 um
First pair  10.00 um above the core's south edge, which lies 11.34 um
            above the die's
Extra pair  1.0 um above the far lanes, for the rows north of them
=========== ==============================================================

The chip's supply must land on these straps. They end on the west and east
die edges, where the chip's TopMetal2 can join them.

5.2 Static IR drop
------------------

The specification's static IR-drop limit is 3% per rail. The drops of the
levels add, because a cell in a lane sees the drop of the chip's supply up
to the block's TopMetal2 pins, then the top's drop from there to the lane's
TopMetal1 pins, then the lane's own drop. The specification's limits give
the lane 2.0% and the top 1.0%, which together take the whole 3%. No share
is left to the chip, so its supply must hold the block's TopMetal2 straps
at the nominal supply. The shares and the measured drops are listed below.

======= ====== ================ ======== ============================ ==============
Level   Share  Measured         At       Fed over, ideal supplies     Run
======= ====== ================ ======== ============================ ==============
Lane    2.0%   0.084% (1.00 mV) 18.0 mW  its TopMetal1 stripes        lane_signoff_7
Top     1.0%   0.131% (1.57 mV) 80.5 mW  its TopMetal2 pin shapes,    top_signoff_9
                                         184 per rail
Chip    none   not measured
Total   3.0%
======= ====== ================ ======== ============================ ==============

The two measured drops come to 0.215% together (0.236% in release 1.0), well inside the 3%, but no
run combines them, and neither contains the drop along the TopMetal2
straps from the points where the chip feeds them. A share for the chip
would need a lower limit for the lane or the top.

6. Power
========

Sign-off measures power on the final netlist with the activity of the
testbench's ``workload`` run, in functional mode at the typical corner,
with ``clk`` at 100 MHz. It counts each lane at the figure of the lane's
own run, so the top's figure is that of the whole block. The figures are
listed below.

======================== ========== ========== ============================
Figure                   Release    Release    Run (1.1)
                         1.1        1.0
======================== ========== ========== ============================
One lane                 18.03 mW   24.94 mW   lane_signoff_7
One lane, clock network  4.84 mW    11.53 mW   lane_signoff_7
One lane, flops          9.13 mW    9.16 mW    lane_signoff_7
One lane, logic          2.29 mW    2.47 mW    lane_signoff_7
One lane, SRAMs          1.79 mW    1.79 mW    lane_signoff_7
Whole block              80.53 mW   108.0 mW   top_signoff_9
======================== ========== ========== ============================

Release 1.1 built the lane's clock trees from ``sg13g2_buf_8`` trunks
and ``sg13g2_buf_4`` leaves instead of ``sg13g2_buf_16`` throughout
(Hebei-TWC Specification, section 8.1); the function and the activity are
those of 1.0.

7. Clocks
=========

The block has the three clocks listed below. ``ring_clk`` is asynchronous
to ``clk``, and the two cross only through the handshakes of the ring
stops.

============ ============ ========= ============= =================================
Clock        Port         Period    Modes         Use
============ ============ ========= ============= =================================
``clk``      ``clk``      10 ns     func          main clock, 100 MHz
``ring_clk`` ``ring_clk`` 40 ns     func, shift   register ring and scan chain 3
``scan_clk`` ``clk``      40 ns     shift         scan chains 0 to 2
============ ============ ========= ============= =================================

The clock root is placed in the south band, and the clocks reach the lanes
through the central channel. Setup uncertainty is 0.30 ns and hold
uncertainty 0.05 ns on every clock.

The SDC sets no source latency. Every port budget of section 10 counts
from the mean clock arrival at the block's own registers, taken at the
register nearest that mean. A budget therefore holds when the chip's
register at the other end of the path is clocked at that same arrival, and
any difference between the two is skew that the chip must take from its
side of the budget. The uncertainties above are on the block's side. The
mean arrival at the top's flip-flops after the clock pin is listed below
in ns.

============ ========== ========== ============== ==================
Clock        Slow       Fast       Run            Release 1.0, slow
                                                  and fast
============ ========== ========== ============== ==================
``clk``      4.814      2.046      flat_routed_13 4.318, 1.839
``ring_clk`` 2.834      1.200      flat_routed_13 3.004, 1.266
============ ========== ========== ============== ==================

The ``clk`` arrival is 0.50 ns later at slow than in release 1.0, because
the lanes' trees of release 1.1 have 0.77 ns more insertion delay and the
top's tree waits for the lanes' mean register arrival. Sign-off holds the
registers on port paths close to the mean, and its clock check passed in
run top_signoff_9. The top's Liberty views carry on each clock pin the
clock tree path that ``write_timing_model`` gives. It is the point from
which their arcs count (1.829 ns for ``clk`` at slow), not the delay to
the top's registers given above, so a chip's tree should take the
registers' arrival from the table above.

8. Resets
=========

Both resets are low active and are synchronized inside the block, so the
chip can drive them without synchronizing them. Each is asserted
asynchronously in its own clock domain, takes effect in the other domain
two edges of that domain's clock after it falls, and is released through
two synchronizer stages in each domain. The
Hebei-TWC Interface Manual (section 5) gives the outcome of each reset
alone and of both together, and sets no order between them. The rules at
the ports are listed below.

=============== ==========================================================
Item            Rule
=============== ==========================================================
Minimum length  160 ns low (16 ``clk`` and 4 ``ring_clk`` periods), with
                both clocks running
Stream inputs   beats are ignored until the third rising ``clk`` edge
                after ``rst_n`` rises
Line starts     rejected, and counted in REJECTED, until the line timer
                runs, once every lane reports its settings loaded (CONTROL
                bit 2 reads 1)
Ring frames     dropped if the header reaches ``ring_in`` before the third
                rising ``ring_clk`` edge after ``ring_rst_n`` or ``rst_n``
                rises
Scan shift      synchronizers bypassed (``test_mode`` = 1), both resets
                held high
=============== ==========================================================

One edge of uncertainty applies to each edge count, because the release is
asynchronous. The outcome of each reset is given below.

==================== ============================================================
Reset                Outcome
==================== ============================================================
``rst_n`` alone      All ``clk`` logic is cleared and streams in flight are cut.
                     Line numbers restart at 0 and the first eight lines are
                     invalid. Programmed settings are kept, and a pending commit
                     is cancelled.
``ring_rst_n`` alone Ring registers return to their defaults and frames in
                     flight are lost. Lines go on with the applied settings, and
                     the defaults take effect at the next commit.
both                 As ``rst_n`` alone, with the defaults loaded.
==================== ============================================================

9. Scan
=======

Both levels are full scan, with four chains that do not mix clock domains.
Chain i runs from ``scan_in[i]`` through chain i of lanes 0, 1, 2 and 3
and then through the top's own segment to ``scan_out[i]``. The modes are
set by the test controls as below.

======= ============= =========== ===============================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== ===============================================
func    0             0           ``clk`` at 100 MHz, ``ring_clk`` at 25 MHz
shift   1             1           ``scan_clk`` at 25 MHz on the ``clk`` pin,
                                  ``ring_clk`` at 25 MHz
======= ============= =========== ===============================================

In operation the chip must hold ``test_mode`` and ``scan_en`` low. In
shift, ``test_mode`` bypasses the reset synchronizers, ``scan_en`` opens
every clock gate, and the SRAMs are held idle. The chain lengths, confirmed
by a shift simulation through the final netlists, are listed below.

===== ============ ========= ============ ========= ============
Chain Clock        Per lane  Top segment  Total     Run
===== ============ ========= ============ ========= ============
0     ``scan_clk`` 1,487     280          6,228     gate_final_8
1     ``scan_clk`` 1,487     279          6,227     gate_final_8
2     ``scan_clk`` 1,487     279          6,227     gate_final_8
3     ``ring_clk`` 75        63           363       gate_final_8
===== ============ ========= ============ ========= ============

10. Port timing budgets
=======================

The port budgets are the specification's, set in the SDC of each mode and
held by sign-off. Every input is driven by ``sg13g2_buf_4``, and every
output drives 20 fF. Delays are in ns from the clock's mean register
arrival (section 7).

========================================= ============ ===== ==== ===== =====
Ports                                     Clock        Mode  Dir  Max   Min
========================================= ============ ===== ==== ===== =====
``cap_*``                                 ``clk``      func  in   4.0   0.0
``ref_*``                                 ``clk``      func  in   5.0   0.0
``dm_*``                                  ``clk``      func  out  4.5   0.0
``sum_*``                                 ``clk``      func  out  4.5   0.0
``ring_in_*``                             ``ring_clk`` both  in   16.0  0.0
``ring_out_*``                            ``ring_clk`` both  out  16.0  0.0
``scan_in[0..2]``, ``scan_out[0..2]``     ``clk``      func  both 2.0   0.0
``scan_in[3]``, ``scan_out[3]``           ``ring_clk`` func  both 2.0   0.0
``scan_in[0..2]``, ``scan_out[0..2]``     ``scan_clk`` shift both 8.0   0.0
``scan_in[3]``, ``scan_out[3]``           ``ring_clk`` shift both 8.0   0.0
``cap_*``, ``ref_*``, ``dm_*``, ``sum_*`` ``scan_clk`` shift both 8.0   0.0
``scan_en``                               ``scan_clk`` shift in   4.0   1.0
========================================= ============ ===== ==== ===== =====

An input's maximum is the time after the reference clock edge by which the
chip's data must be at the pin. An output's maximum is the time that the
chip's path needs from the pin to its capturing register, setup included.
The minimums of 0.0 ns assume that new input data reaches the pin no
earlier than the reference edge, and that the chip's path from an output
pin is at least as long as its capturing register's hold time. The two resets are bounded to
10.0 ns from the pin (20.0 ns in shift) with no hold check, because they
are asynchronous. ``test_mode`` is constant in each mode, and ``scan_en``
is held at 0 in func mode and timed from its pin in shift mode (section
12, item 10).

11. Start of operation and memory contents
==========================================

Lines are numbered from the first capture line accepted after a main
reset. The first eight lines accepted after the line timer starts (lines
0 to 7) are flagged invalid, with the outputs listed below (Hebei-TWC
Interface Manual, sections 2.5, 3.4 and 6). Reference lines 0, 1 and 2 are
never received.

================================== ==========================================
Output                             Lines 0 to 7
================================== ==========================================
Defect map                         one line of 512 beats each, every byte zero
Summary word 3, bit 4 (line valid) 0
Summary word 3, bits 3:0 (lanes)   0
Summary offsets and defect counts  0
================================== ==========================================

Every accepted capture line gives its defect-map line 5,012 cycles later
(WINDOW 5, as built), whatever its validity.

Each lane holds four single-port SRAM macros of the PDK, three
RM_IHPSG13_1P_1024x64_c2_bm_bist and one RM_IHPSG13_1P_256x48_c2_bm_bist,
16 in the block. Their contents power up in an arbitrary pattern. No word
is read before it is written, because every slot carries a written flag
that a main reset clears (Hebei-TWC Specification, section 3.2), so the
chip need not initialize the memories. Their BIST pins are tied off inside
the lane, and the chip has no access to the macros' built-in test.

12. Known weaknesses and open items
===================================

The weaknesses and open items that concern the chip are listed below with
their figures.

=== ========================================== ================================= ===============
No. Item                                       Figure                            Run
=== ========================================== ================================= ===============
1   The lane's supply is fed from Metal1 to    IR drop 0.084%, fed over the      lane_signoff_7
    TopMetal1 through via stacks. Metal5       whole TopMetal1 stripes. The top
    straps stand over the SRAMs only, because  joins them only every 60 um, so
    over the logic they left unrepairable      the figure is somewhat
    Metal1 channels (PDN-0179).                optimistic.
2   No run combines the lane's and the top's   0.084% and 0.131%, each with      lane_signoff_7,
    drops, and neither contains the drop along ideal supplies                    top_signoff_9
    the TopMetal2 straps.
3   No share of the IR-drop limit is left to   2.0% and 1.0% of 3%               n/a
    the chip (section 5.2).
4   The lane's equivalence check rests on      32 of 14,957 compare points,      lane_signoff_7
    random simulation for the ring tags' low   20,000 random cycles
    bits, so it is not a full proof there.
5   The ring inputs' hold depends on which     -0.099 ns before the margin,      flat_routed_2,
    register lies nearest the mean clock       +0.238 ns after it, fast corner   flat_routed_13
    arrival. The flow asks 0.25 ns more hold
    than the SDC, and the chip's skew at these
    pins comes out of that margin.
6   The lane's registers spread over about     clock skew 0.980 ns (0.502 in     lane_signoff_7
    1.0 ns at the slow corner with the trees   1.0); port registers within
    of release 1.1, and its port registers     0.502 ns of the mean (0.241)
    stand further from their mean than in
    1.0. Sign-off's clock check passed.
7   Mutants that survive the testbench, with   lane 2 of 30 (3 at a release,     lane_signoff_7,
    the reasons given in the test notes.       which runs no extra bench), top   lane_release_4,
                                               3 of 30                           top_signoff_9
8   Only the func and shift modes are          2 modes                           n/a
    constrained. No mode with ``test_mode``
    high and ``scan_en`` low is timed.
9   The top's flow SPEFs carry one nominal RC  n/a                               n/a
    model at both corners. ``make handoff``
    extracts both levels again with each
    corner's factor.
10  ``scan_en`` is timed in shift mode from    at the lane pins 8.646 ns late    flat_routed_13
    its pin on ``scan_clk``. The tester must   and 1.877 ns early against the
    change it between 1.0 and 4.0 ns after a   lane's 10.0 and 1.3 ns; flat
    ``scan_clk`` edge (2.5% to 10% of the 40   shift setup +2.638 ns into lane
    ns period). The lane gives the outside     3's ring stop, hold +0.523 ns
    10.0 ns (25%) and 1.3 ns. Ring-domain      (slow)
    scan flops see ``scan_en`` through the
    crossing bound of half a shift period.
11  The top's Liberty views give on each       1.829 ns for ``clk`` at slow      handoff_7
    clock pin the clock tree path of           against registers up to 5.202 ns
    ``write_timing_model``, the point from     behind the pin
    which their arcs count, not the delay to
    the top's registers (section 7).
=== ========================================== ================================= ===============

Release 1.0 listed two more items, which release 1.1 closed: the lane's
utilization above the 52% of its outline (53.3%; now 46.2%, run
lane_route_9), and the late budget of the lanes' forward pass inputs
covered without the bus plan's 1.0 ns margin (4.585 ns against 5.0 ns;
now 2.862 ns, run flat_routed_13).

13. Releases 1.2 and 1.2.1
==========================

Release 1.2 keeps the ports, outline, pins, budgets and function of
release 1.1. It adds spare cells in the base layers, 1,302 in each lane
and 1,152 in the top's south band (Hebei-TWC Specification, section 7.4),
and clocks the lane's signature store from a later point of its tree
(section 7.5 there). The spare cells are named ``spare_*``, have their
inputs tied and their outputs open, and are part of the hand-off netlists
and GDS. A chip-level check that reads unconnected outputs or tied inputs
as faults must pass them.

Release 1.2.1 changes the defect-map magnitude of a pixel whose flag is
clear to 0 (Hebei-TWC Interface Manual, section 3.4). It is a metal-only
change of the lane: the top's netlist, layout, pins and abstract are those
of release 1.2, and the lane's abstract is identical to 1.2's. The lane's
GDS, netlist, Liberty views and SPEF change, and the top's GDS takes the
changed lane's GDS. ``make release`` writes the 1.2.1 hand-off set into
``build/handoff_eco/`` beside 1.2's in ``build/handoff/``, with the same
files and manifest.

Both releases are built from commit 445f30d, whose ``make release`` makes
release 1.2 and then the change. Neither has been built by a clean release
run yet, and the design after that commit is a new base whose RTL differs
in its resets (Hebei-TWC Specification, section 6). The rehearsal
figures are given in the README and in run rehearsal_1_2; the lane of
the rehearsal met its sign-off with setup +0.557 ns, hold +0.049 ns and
18.08 mW at the workload (lane_signoff of rehearsal_1_2_b).
