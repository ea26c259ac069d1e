.. ===========================================================================
.. specification.rst    Hebei-TWC architecture, floorplan and clocking
.. ===========================================================================

=======================
Hebei-TWC Specification
=======================

1. Design
=========

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, built in IHP SG13G2 for a 100 MHz clock. It compares
each line of a 4,096-pixel, 8-bit line-scan camera with a stored reference
image and returns a defect map and a per-line summary. The camera delivers
four taps of 1,024 pixels at two pixels per tap per cycle. A line period is
625 cycles at the 160 kHz line rate, and 512 of them carry pixels.

The design has two levels. ``twc_lane`` processes one tap. It is hardened
once and placed four times as ``u_lane0`` to ``u_lane3``, and lane n serves
tap n. ``twc_top`` holds the four lanes, the south-edge port registers, the
pipeline stations, the line timer, the result merge, the summary builder,
the top's ring stop and the reset synchronizers.

Each lane bins every captured line into 64 sums of 16 pixels and scores it
against W candidate reference lines by the sum of absolute differences
(SAD). A dynamic-programming lattice over the candidates absorbs web
stretch and encoder slip, and a traceback D lines deep fixes the reference
offset of each line. The design is built with W = 5 and D = 8 (section
4). Eight line periods after capture the line is read back from the capture
buffer and compared pixel by pixel against the minimum and maximum of a
3x3 window of the chosen reference line, then thresholded into a flag and
a 7-bit magnitude.

Everything seen at the ports is defined in the Hebei-TWC Interface Manual:
the ports and streams, the registers and ring protocol, the line timing,
the resets and the lane function. This document gives the design behind
those rules and cites the manual instead of repeating them.

1.1 Units
---------

The lane is divided into the units below, one module per file.

=================== ============================================== ===========================
Unit                Function                                       State
=================== ============================================== ===========================
``lane_ingress``    input registers, 16-to-64 bit packers          flops
``lane_binner``     capture and reference bin sums                 capture bins in flops
``lane_scorer``     W SAD accumulators of 18 bits                  flops
``lane_lattice``    cumulative costs, pointers, traceback          flops only
``lane_comparator`` prefetch, 3x3 min and max, threshold, count    window flops, edge pixels
``lane_egress``     output registers, per-line result              flops
``lane_memory``     SRAM wrappers and fixed access frames          written flags and tags
``lane_pass``       forward and return pass registers              flops
``lane_ring_stop``  ring node, lane registers, crossing to ``clk`` ring flops, shadows
=================== ============================================== ===========================

The top and the shared wrappers are listed below.

==================== =========================================================
Module               Function
==================== =========================================================
``top_edge``         port registers along the south edge
``top_station``      pipeline stations below the near lanes
``top_line_timer``   line acceptance, numbering, compare starts, apply bit
``top_merge``        defect map merge from the four lanes
``top_summary``      per-line summary record
``top_ring_stop``    top registers, commit, crossing to ``clk``
``top_reset``        four reset synchronizers of the top
``twc_sram_1024x64`` wrapper of RM_IHPSG13_1P_1024x64_c2_bm_bist
``twc_sram_256x48``  wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``twc_clock_gate``   sg13g2_slgcp_1 with SCE on ``scan_en``
``twc_sync``         two-stage synchronizer
``twc_reset_sync``   reset synchronizer, bypassed when ``test_mode`` = 1
==================== =========================================================

2. Line schedule
================

Each lane repeats the same schedule in every line period. The table below
gives the work done in the period of capture line n for the built window
W = 5 with D = 8. Cycle 0 is the line start at the lane's input register,
and S is the compare start of line n-8, which is cycle 0 at the full line
rate.

==================================================== ======================== ==================
Work                                                 Cycles                   Memory
==================================================== ======================== ==================
Pack capture line n into slot n mod 8                with the capture beats   capture buffer
Pack reference line n+3 into ring slot (n+3) mod 16  with the reference beats reference ring
Bin capture line n and reference line n+3            with the beats           signature store
SAD of line n against candidates n-2 to n+2          32 to 543, frames 1 to   signature store
                                                     16 of 32 cycles
Scoring event of line n                              512th reference beat     none
Lattice update and traceback of line n               the 40 cycles after the  lattice flops
                                                     scoring event
Set the written flag of line n+3                     64 cycles after the      none
                                                     512th reference beat
Look up the offset of line n-8 and prefetch          S-24 to S                capture buffer,
                                                                              reference ring
Compare line n-8 against rows r-1, r and r+1         S to S+511, then the     capture buffer,
                                                     lane pipeline            reference ring
==================================================== ======================== ==================

All five candidates were binned in earlier periods, so the signature store
is read W times per word. The pass over the store runs on a fixed frame of
32 cycles that restarts at every line start. In frame f (1 to 16) the four
capture bins of word f-1, which are complete by the end of frame f-1, are
latched in phase 1, and each candidate is read in turn from phase 2. The
held signature word of the reference line is written in phase 16, so reads
and writes never meet. The frame does not follow the capture beats. Gaps
inside a capture line, which the stream contract excludes, make the pass
latch bins that are not yet complete, and the costs are then wrong.

The scoring event is the 512th reference beat, or the next accepted line
start if the reference line is incomplete. At W = 5 and 7 the captured line
counts as short if its 512th beat has not arrived by the scoring event. The
lattice latches PENALTY one cycle after the event, so that an apply bit
that comes with a line-start event counts for it. Its pass starts 16 cycles
after the event, when the last reads of the store have been accumulated,
and its result is loaded at a fixed step. The published traceback holds
from 40 cycles after the event until the next one.

The lane takes line starts only from ``in_line_start`` and ignores
``in_cap_sol``. A ``cap_sol`` beat that the line timer rejected inside an
accepted line is therefore an ordinary beat. An accepted line start ends
the reference line in flight, and a beat in the same cycle is not taken,
so a 512th reference beat that coincides with a line start leaves its line
incomplete. A ``ref_sol`` beat in that cycle begins the reference line of
the new period. Reference beats before the first line start after a reset
are ignored, because no period is open to hold them.

At W = 7 the lane scores line n against candidates n-3 to n+3. Candidate
n+3 is the reference line arriving in the same period. It is scored
straight from the binner as its bins complete, so the store is read W-1
times per word and the scoring of line n ends with the 512th reference
beat. Its sum is copied into a register of its own when bin 63 is added,
and the cost is read from that copy. The next reference line restarts the
running sum 12 cycles after its first beat, which can come before the
lattice has read the cost, and the copy changes only with the next bin 63,
at least 512 cycles later.

At W = 9 the newest candidate of line n, line n+4, arrives only in period
n+1. Scoring therefore runs one line late. In period p the lane scores line
p-1 against candidates p-5 to p+3, and the capture bins of line p-1 are
held through period p in a second set of bin flops. The set is copied one
cycle after the line start, so that a reference line that completes in the
cycle before it still has its bin 63 compared with the old set. The next
reference line's first bin needs the new set 9 cycles after the line start
at the earliest, and the store pass 33 cycles after it. The compare moves one
period earlier and D drops to 6 (section 4). The first period after a reset
has no line to score and scores nothing. The last line of a run is never
scored, and the line before a pause longer than 4,375 cycles is not scored
before its compare, so both are reported invalid. More generally, line m is
scored at the earliest 511 cycles after line start m+1, and its traceback
must be published 64 cycles before its compare start. Line m therefore has
no offset when line m+1 starts more than 4,375 - 64 - 511 = 3,800 cycles
after it.

2.1 Line timer
--------------

Once it is running, the line timer in the top accepts a line start on its
spacing alone, and it numbers the lines (Hebei-TWC Interface Manual,
sections 2.3 and 6). Each of its eight start-time slots is loaded at an
accepted line start with the start time plus 4,966 (4,341 at W = 9) and
compared with a free-running 13-bit timestamp. The match and the
announcement are each registered, so the announcement leaves the timer
4,968 cycles after the line start (4,343 at W = 9). Accepted line starts
are at least 625 cycles apart, so at most eight announcements are
outstanding and the slots fire in order.

The announcement reaches every lane through the stations, with the line
number and the line-valid bit, in the same cycle. The lane takes its
compare start S exactly 32 cycles after ``in_line_compare`` and keeps no
compare timer of its own. The timer holds the announced line number and
line-valid bit until its next announcement, at least 625 cycles later.

2.2 Results at the top
----------------------

The merged defect map takes ``dm_valid`` and ``dm_sol`` from lane 0. All
lanes act on the same line timing and frame their lines in the same cycle,
so the framing bits of lanes 1 to 3 are identical and left unused.

The summary record counts its 516 cycles from the merged ``dm_sol``. Its
line number and line-valid bit come from the timer's last announcement,
which is still held when the record leaves. Each lane's result is latched
when its ``out_res_valid`` arrives. The offsets and counts are passed on
without masking, because a lane that is not valid for a line reports
offset 0 and count 0. The total count is summed over two register stages
and is ready before word 3 is sent.

3. Memories
===========

Each lane has four single-port macros of the PDK, listed below. Every
access follows a fixed frame per macro, so there is no arbitration.

================ ================================ ======== ======================== ==================================
Instance         Macro                            Placed   Contents                 Accesses
================ ================================ ======== ======================== ==================================
capture buffer   RM_IHPSG13_1P_1024x64_c2_bm_bist MX       8 lines x 128 words      1 read, 1 write per 4 cycles,
                                                                                    read first
ring bank 0      RM_IHPSG13_1P_1024x64_c2_bm_bist R0       even ring slots,         at most 2 reads and 1 write
                                                           8 x 128 words            per 4 cycles
ring bank 1      RM_IHPSG13_1P_1024x64_c2_bm_bist MX       odd ring slots,          at most 2 reads and 1 write
                                                           8 x 128 words            per 4 cycles
signature store  RM_IHPSG13_1P_256x48_c2_bm_bist  R0       16 lines x 16 words      W reads at W = 5, W-1 reads
                                                           of 4 bins                otherwise, and 1 write per 32
                                                                                    cycles
================ ================================ ======== ======================== ==================================

A capture or reference word holds 8 pixels, which arrive in 4 beats, so
each line writes one word every 4 cycles. The compare reads one word of the
capture line and one word of each of the three reference rows every 4
cycles. Rows r-1, r and r+1 lie in alternate ring slots, so one bank sees
two of the reads and the other bank one. A signature word holds 4 bins of
16 pixels, which take 32 cycles to arrive.

3.1 Access frames
-----------------

The capture buffer and both ring banks have a frame of four cycles.
Phases 0 and 1 carry the comparator reads and phase 2 the queued write, so
reads come first. The frames restart at the prefetch point S - 24, which is
a multiple of four cycles before the compare start, so S always falls on
phase 0 and the first reads of a compare are never delayed by the frame. A
free-running frame would drift against the compare start, because 625 is
not a multiple of 4, and would delay the first reads of a compare by up to
three cycles (section 11). Line m and line m+8 share a capture slot, and
the comparator must read each word of line m before the packer overwrites
it.

A restart can fall on a write slot, which is then lost. The gap between two
write slots then grows to at most 7 cycles, in which two packed words can
arrive. Writes therefore wait in a two-word queue per macro. Compare starts
are at least 625 cycles apart and a line's words span 516 cycles, so at
most one restart falls inside a line and the queue drains before the next
line begins.

The signature store has its own frame of 32 cycles from the line start
(section 2), with its reads from phase 2 and its write in phase 16.

3.2 Written flags
-----------------

Every capture slot has a written flag. Every ring slot has one flag that
covers both the ring slot and the signature slot of the same index,
because both memories hold the same reference line there. Every flag
carries the number of the line written into it as a tag, and a slot counts
as written for a line only when its flag is set and its tag equals that
line. A flag is cleared at the line start of the period that writes its
slot, and a main reset clears every flag.

A capture flag is set when the queue has written the last word of a
complete line. A ring flag is set 64 cycles after the 512th reference beat,
unless an accepted line start comes in between. By then the last signature
word has been written, and the line is known to be in the window
(Hebei-TWC Interface Manual, sections 2.3 and 3.5). At W = 7 and 9 the
newest candidate is scored from the binner and counts as written at its
scoring event if its line is complete.

The tag is needed because a slot is only cleared when the period that
reuses it begins. At the end of a run, or when line starts are more than
5,000 cycles apart, a compare can reach a slot that still holds the line 16
before the one it wants, with its flag set.

Macro contents power up random. A candidate whose slot is not written is
scored as the maximum cost without reading the store, and a capture line
or compare row that is not written is not read. No word is therefore read
before it is written.

3.3 Macro pins
--------------

The 1024x64 macro's clock-to-output is about 7.3 ns at the slow corner
(1.08 V, 125 C) in the PDK's timing view, which leaves no room for logic in
a 10 ns cycle. Every read data bit therefore goes straight into a register
placed at the macro pins. The macro's data input hold is about 1 ns at the
slow corner, so its input paths get hold delay cells at the pins, or the
macro clock is made to lead its registers.

Every read register loads only in the cycle after a read, through a clock
gate, and holds its word until the next read of that macro. In scan shift
the macros are held idle.

The BIST pins are tied off, the bit masks are tied to all ones, and A_DLY
is tied high. The tie cells are placed in the pair channels next to the
pins (section 7.2).

4. Sizing parameter
===================

The candidate window W is the RTL parameter ``WINDOW`` (5, 7 or 9). Its
effect on the schedule is given below. H, LAG, D and the compare start are
defined for verification in the Hebei-TWC Interface Manual, section 3.

===== ===== ============ ================ ======= ===============
W     H     Scoring lag  Compare period   Depth D Compare start
===== ===== ============ ================ ======= ===============
5     2     0            m+8              8       5,000 cycles
7     3     0            m+8              8       5,000 cycles
9     4     1 line       m+7              6       4,375 cycles
===== ===== ============ ================ ======= ===============

The compare period c is the period, counted at the full line rate, in which
the compare of line m runs. The comparator reads reference lines m-h-1 to
m+h+1, with h = H, while the ring writes line c+3 into the slot of line
c-13. That slot must not be one that the compare reads, so c must not
exceed m+11-h. Latency allows c = m+8 at most, and the traceback of line m
must be complete before c. W = 5 and 7 therefore compare in period m+8 with
a full traceback of 8 lines. At W = 9 the rule gives c = m+7, and with the
one-line scoring lag the last traceback before the compare covers lines m
to m+5, so D = 6.

The state that grows with W is listed below. It is counted from the widths
of section 11 and does not include the logic around it.

======================================== ========== ========== ==========
State                                    W = 5      W = 7      W = 9
======================================== ========== ========== ==========
SAD accumulator bits, 18 per candidate   90         126        162
Finished sum of the newest candidate     0          18         18
Cumulative cost bits, 21 per offset      105        147        189
Pointer bits, 2 per offset for D lines   80         112        108
Capture bin sets of 768 bits             1          1          2
======================================== ========== ========== ==========

The first estimates were about 13,000 cells per lane and 9,000 at the top,
about 61,000 cells in all with the 16 SRAMs. The rule was to count the
cells of the first synthesis as sign-off's logic-cell figure counts them,
with buffers and ties aside, and to set W to the value whose lane comes
nearest 13,000 logic cells. The counts are listed below. The quick count
is a yosys synthesis against the slow library without layout, and the top
is counted without its lanes.

=================== ====== ====== =================================================
Synthesis           Level  W      Logic cells
=================== ====== ====== =================================================
quick count         lane   5      12,645
quick count         lane   7      14,083
quick count         lane   9      15,575
ORFS synthesis      lane   7      18,267 (19,770 cells with buffers)
ORFS synthesis      lane   5      15,726 (17,003 cells with buffers and ties)
quick count         top    5      1,724 (877 flip-flops, 13 clock gates)
ORFS synthesis      top    5      1,963 (901 registers)
=================== ====== ====== =================================================

W = 5 comes nearest 13,000 logic cells, so ``twc_pkg::WINDOW`` is 5. By the
quick count the four lanes and the top come to about 52,300 logic cells
with the 16 SRAMs.

The ORFS counts are sign-off's own figures for the synthesized netlists
of the lane placement and the top placement in the run table. With W set,
the lane still comes out 21% above the estimate, because its bins, window
rows, edge-pixel store and write queues hold about 4,500 registers and the
kit has no flop without a reset pin. The planned size of the lane is
therefore corrected to about 15,700 logic cells. The first estimate for
the top assumed more station and timer logic than the design needs, and
its planned size is corrected to about 2,000 logic cells. Neither level
has been padded or cut to meet the first estimates.

The locked cell figures of the sign-off limits (26,000 per lane and 18,000
at the top) are planned sizes, set at twice the first estimates, and
sign-off's size check allows 1.5 times them in logic cells. Synthesis
removes the assertions of the RTL before mapping (``chformal -remove`` in
yosys), since they have no standard-cell equivalent.

5. Clocks, modes and crossings
==============================

The design has the three clocks listed below.

============ ============ ========= ============= ==================================
Clock        Port         Period    Modes         Relation
============ ============ ========= ============= ==================================
``clk``      ``clk``      10 ns     func          main clock
``ring_clk`` ``ring_clk`` 40 ns     func, shift   asynchronous to ``clk``
``scan_clk`` ``clk``      40 ns     shift         shift clock on the ``clk`` port
============ ============ ========= ============= ==================================

The clock root is placed in the south band, and the clocks reach the lanes
through the central channel. Clock gating is done only through
``twc_clock_gate``. The top has 13 clock gates, eight on the start-time
slots of the line timer, four on the result latches of the summary and one
on the held edge pixels.

The timing targets are listed below. Setup and hold are closed in every
mode at both corners, with extracted parasitics.

================================ ====================================
Item                             Target
================================ ====================================
Slow corner                      1.08 V, 125 C, 5% OCV
Fast corner                      1.32 V, -40 C, 5% OCV
Setup uncertainty                300 ps
Hold uncertainty                 50 ps
``cap_*`` input delay            4.0 ns
``ref_*`` input delay            5.0 ns
``dm_*``, ``sum_*`` output delay 4.5 ns into 20 fF
``ring_in_*`` input delay        16 ns of the 40 ns period
``ring_out_*`` output delay      16 ns of the 40 ns period
================================ ====================================

The modes are set by the case values below.

======= ============= =========== ==========================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== ==========================================
func    0             0           ``clk``, ``ring_clk``
shift   1             1           ``scan_clk`` on ``clk``, ``ring_clk``
======= ============= =========== ==========================================

Scan chains do not mix clock domains (section 5.2).

5.1 Crossings and settings
--------------------------

Only two crossings exist. Ring-domain settings reach ``clk`` through a
two-phase toggle handshake in each lane and in the top, and status returns
to ``ring_clk`` through the same kind of handshake in the other direction.
Both are qualified crossings. The transferred data is held stable for at
least the two synchronizer stages of the receiving side, so its path is
bounded by a ``set_max_delay`` of one ``clk`` period (10 ns).

Lane settings are staged when they cross and applied together. A lane's
ring stop starts a transfer one ring cycle after a write, and every
transfer carries both registers. A write that comes during a transfer is
sent in the next one. A commit written to the top raises an apply bit that
the line timer sends to every lane with a line start through the stations,
so all lanes change on the same line. The top's stop is the last on the
ring, so a commit frame passes all four lanes before it reaches the top.
Each lane finishes its transfer into ``clk`` within a bound that is shorter
than the commit's ring delay (Hebei-TWC Interface Manual, section 4).

THRESHOLD is latched by the comparator at the compare start. PENALTY is
latched by the lattice one cycle after the scoring event, so that an apply
bit that comes with a line-start event counts for it. Neither changes in
the middle of a line at any line rate.

The commit-pending bit of CONTROL is set while a commit waits or crosses in
the ring domain, or while the status copy shows the apply bit held on the
``clk`` side. That copy can be up to 16 ring cycles old, so the bit can
read 0 for a short time after the crossing while the apply bit is still
held. The apply bit is set within three ring cycles of the commit's data
byte at node 4, even behind an earlier commit. A read 20 ring cycles after
the commit therefore sees it, with one cycle to spare for synchronizer
uncertainty (Hebei-TWC Interface Manual, section 7.3).

5.2 Scan chains
---------------

Each level has four scan chains. Chains 0 to 2 hold ``clk`` registers and
shift on ``scan_clk``. Chain 3 holds ``ring_clk`` registers and shifts on
``ring_clk``. A lane's chain i runs from its ``scan_in[i]`` to its
``scan_out[i]`` through the lane's own flops.

The RTL of ``twc_top`` joins ``scan_in[i]`` to ``u_lane0`` and each lane to
the next. The top's own flops become scan flops only during layout, and
their segment of each chain is stitched behind ``u_lane3``, so that every
lane pin keeps the connection that the RTL gives it. The links of chain i
are listed below in shift order.

===== ===============================================================
Link  Connection
===== ===============================================================
1     ``scan_in[i]`` to ``u_lane0/scan_in[i]``, through buffers only
2     ``u_lane0/scan_out[i]`` to ``u_lane1/scan_in[i]``, and so on to
      ``u_lane3/scan_in[i]``
3     ``u_lane3/scan_out[i]`` to the scan input of the segment's first
      top flop
4     the top flops of the segment, each Q to the next scan input
5     the last top flop through the output buffer of ``scan_out[i]``
===== ===============================================================

With ``scan_en`` low every lane input of the netlist therefore equals the
RTL. Only ``scan_out`` differs, because in the RTL it is lane 3's
``scan_out``.

The top's flops are ordered by their placed positions, in 40 um bands of
the south band that alternate direction. The ``clk`` flops are dealt into
chains 0 to 2 in thirds of nearly equal length, and each segment is turned
to end at its west end, next to the ``scan_out`` pins. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on
a first stage.

The top is stitched twice. The first stitch, in name order before
placement, leaves each segment hanging from lane 3's output net, because
``scan_out[i]`` has no port buffer yet. The second, after global placement
and the port buffers, orders the flops by position and closes each chain
through the port buffer. Buffers that placement put on nets which then
lose their last load are removed. The chain lengths are recorded with the
scan shift results (Hebei-TWC Gate-Level Checks, section 1.2).

A lane's chains are stitched by position after global placement and
ordered again by clock leaf once its tree is built (section 8.1). Each
stage records the chains' lengths and first and last flops, and the scan
shift run of a lane compares its own trace with the record of the last
stage that changed the order: the stitch for a placed lane, the order by
leaf for a lane after its tree.

6. Resets
=========

Each level synchronizes ``rst_n`` and ``ring_rst_n`` itself with six
``twc_reset_sync`` instances, all released through two stages and bypassed
when ``test_mode`` = 1. In its own domain each reset is asserted
asynchronously (``clk_rst_n``, ``ring_domain_rst_n``). In the other domain
it is asserted and released in step with that domain's clock
(``ring_in_clk_rst_n``, ``main_in_ring_rst_n``), so a register that either
reset clears changes only just after an edge of its own clock wherever its
value is sampled outside its own reset. The handshake reset of each domain
is the AND of the two (``clk_link_rst_n``, ``ring_link_rst_n``).

Two further stages order the handshakes at a reset. The sending side of
the settings and commit handshakes takes the ring reset in step with
``ring_clk`` as well (``ring_send_rst_n``). It changes its toggle and data
two ``ring_clk`` edges after ``ring_rst_n`` falls, by which time the
receiving ``clk`` side, cleared two ``clk`` edges after the fall, has
stopped. The ``clk`` side of each status handshake is cleared by the ring
reset only. A main reset stops new status samples through ``clk_step_rst_n``
and leaves a transfer in progress to finish, so the ring side never loads
a word that changes under it. The sampled values pass three delay stages
first, so a sample taken while the main reset clears its sources is
overtaken by the stop, which follows the reset by at most three edges.
Lanes act only on line starts from the top's line timer, so a difference
of one cycle in reset release between lanes cannot change the outputs.

The action of each reset is given below. The outcome seen at the ports is
specified in the Hebei-TWC Interface Manual, section 5.

===================== =============================== ===============================
Reset                 Cleared                         Afterwards
===================== =============================== ===============================
``rst_n`` alone       all ``clk`` logic with a reset  The ``clk`` side of every lane
                      (line timer, lattice, written   reloads both staged and applied
                      flags, lane results), the ring  settings from the ring
                      input frame bit, the commit     registers. The line timer
                      request, the settings and       accepts no line start until
                      commit handshakes; status       every lane has reloaded.
                      samples stop
``ring_rst_n`` alone  ring registers, frame state of  Lines go on with the applied
                      every stop, ``ring_out_frame``  settings. Every lane reloads
                      of every stop and               its staged values (the
                      ``ring_out_data`` of node 4,    defaults), and the apply is
                      the ring input frame bit, the   withheld until every lane has
                      commit request, all             reloaded.
                      handshakes
both                  all of the above                As ``rst_n`` alone, with the
                                                      defaults loaded.
===================== =============================== ===============================

No port accepts a transfer while the logic behind it is in reset. The edge
registers drop capture and reference beats until the ``clk`` side is
released, the line timer rejects line starts until it runs, and the ring
input register drops frames until both resets are released in the ring
domain. The exact edge counts are in the Hebei-TWC Interface Manual,
section 5.

A main reset alone does not drop frames that are already past the ring
input register, because the lane stops and the frame state of node 4 are
cleared only by a ring reset. Such frames are handled as usual, except
that a commit which reaches node 4 while the commit request is held in
reset is lost. The top's copies of LINE_LOW, LINE_HIGH and REJECTED are
never reset. After a ring reset the first status transfer completes before
any frame can reach node 4, so a read never sees them uninitialized. A
main reset alone leaves them as they were until the first transfer after
it. In a lane
stop only the frame position and ``ring_out_frame`` are reset, and
``ring_out_data`` is not, because no stop acts on a byte until a frame bit
has marked its frame.

6.1 Minimum reset length
------------------------

Each reset must be held low for at least 160 ns with both clocks running.
Some registers carry no reset and are flushed by their clocks while the
reset holds the registers that feed them. These are the synchronizer stages
inside the handshakes, the lane's pass registers and the data bits of the
stations and datapaths. The stations reset their valid and start bits. The
pass registers need no reset, because their inputs are reset and they
clear one cycle later. The reset must last long enough for each item below.

====================================== ================================ =========
Item                                   Edges                            Time
====================================== ================================ =========
Handshake synchronizer in ``ring_clk`` 3 ``ring_clk`` (two stages and   120 ns
                                       one edge of uncertainty)
Handshake round trip                   3 ``clk`` for the request and    150 ns
                                       3 ``ring_clk`` for the
                                       acknowledge
Longest pipeline without reset         12 ``clk`` (port to port, the L  120 ns
                                       of section 10)
Minimum reset length                   16 ``clk`` or 4 ``ring_clk``     160 ns
====================================== ================================ =========

The round trip is the longest item. A reset of 4 ``ring_clk`` periods
covers it with one ``clk`` period to spare. A pipeline without reset must
not be longer than 16 ``clk`` stages.

7. Floorplan
============

The die is a rectangle 1.5 times as tall as wide, 2,420.16 by 3,630.24 um
(8.786 mm2), fixed at RTL freeze from the lane outline of section 7.1. Its
regions are listed below from south to north.

============== ============== =================================================
Region         Height         Contents
============== ============== =================================================
South band     351.54 um      edge registers at the south pins, near-lane
                              stations, line timer, merge, summary, ring stop,
                              reset, clock root
Near row       1,610.28 um    ``u_lane0`` (west, R0) and ``u_lane1`` (east, MY)
Row channel    26.46 um       top-level wiring, power straps, ties for the far
                              lanes' unused pass inputs
Far row        1,610.28 um    ``u_lane2`` (R0, above ``u_lane0``) and
                              ``u_lane3`` (MY, above ``u_lane1``)
North margin   31.68 um       die edge
============== ============== =================================================

West lanes are R0 and east lanes MY, so each lane's inner side faces the
central channel of 29.76 um. Channels hold only top-level wiring, power
straps and tie cells. The width is two lanes and the central channel
(2,370.24 um) with margins of 24.96 um. The height follows from the ratio
of 1.5, and the south band takes what the two rows, the row channel and
the north margin leave.

7.1 Lane
--------

The lane outline is 1,170.24 x 1,610.28 um (1.884 mm2). Its four SRAMs stand in a
column against the outer edge, and the rest of the logic is placed in an
inner column about 372 um wide. The column is listed below from south to
north.

==================== ==================== ===============================
Row                  Height               Contents
==================== ==================== ===============================
south band           132.30 um            kept free of logic
capture buffer       336.46 um            macro, MX, pins north
pair channel A       102.02 um            its queues, read registers,
                                          address muxes and ties
ring bank 0          336.46 um            macro, R0, pins south
gap                  11.30 um             between the two banks' backs
ring bank 1          336.46 um            macro, MX, pins north
pair channel B       102.02 um            as channel A
signature store      118.78 um            macro, R0, pins south
north band           134.48 um            kept free of logic
==================== ==================== ===============================

The column is 784.48 um wide and 1,343.50 um tall and is centred in height
(positions from the routed lane database).
Macros are placed in R0 or MX only. The bands south and north of the
column, west of the channel mouths, are dead ends, because a wire from
them reaches the rest of the lane only round the macros. They are kept
free while the lane is placed, and only repair and legalization may use
them.

7.2 Pair channels
-----------------

Every signal pin of these macros is on Metal2 along one long edge, and no
layer runs north-south over a macro. Each pair's nets therefore leave only
along its channel on the horizontal layers Metal3 and Metal5. At a pitch of
0.42 um a 100 um channel offers 238 tracks on each, 476 in all. Pair A
needs 284 nets (64 data in, 64 data out, 10 address and 4 control per
macro) and pair B needs 250. The logic that serves a pair is placed in its
channel, so that only packed words cross to the inner column.

A pair's logic is found from the netlist. Its registers (write queues,
read registers and signature staging) are named by the memory unit, and
every cell whose loads are all such registers or the pair's macros joins
them. These cells are packed into the channel's rows beside the macro
pins that they serve, before the rest of the lane is placed. A net that
has loads in a channel that its driver is not in gets a buffer for those
loads at that channel's mouth, and so does a clock branch that feeds both
channels. No net then needs a path over the column from north to south.

The inner column holds the rest of the lane logic and the north-south pass
corridor on Metal2 and Metal4. The 108 pass wires (72 forward, 36 return)
take about 26 um of it at a pitch of 0.48 um on both layers. The SRAMs
block Metal1 to Metal4 and Metal5 runs east-west, so nothing crosses the
SRAM column north-south.

7.3 Utilization
---------------

Lane utilization is the standard-cell area over the core area less the
macro area, with a target of 52%. Sign-off's own utilization figure counts
the macros with the cells over the whole core. The planned lane, the lane
at RTL freeze and the lane rebuilt on the outline computed from it are
compared below.

===================================================== ========== ========== ========== ==========
Item                                                  Planned    Frozen     Rebuilt    Release
                                                                            (1.0)      1.1
===================================================== ========== ========== ========== ==========
Lane outline, um                                      n/a        1,170.24 x 1,170.24 x as 1.0
                                                                 1,629.18   1,610.28
Lane core                                             1.380 mm2  1.891 mm2  1.869 mm2  1.869 mm2
Macros, 3 x 784.48 x 336.46 um + 596.48 x 118.78 um   0.863 mm2  0.863 mm2  0.863 mm2  0.863 mm2
Free area, core less macros                           0.517 mm2  1.029 mm2  1.007 mm2  1.007 mm2
Placed cells                                          0.27 mm2   0.522 mm2  0.537 mm2  0.466 mm2
Utilization, cells over free area                     52%        50.8%      53.3%      46.2%
Sign-off's figure, cells and macros over core         82%        73%        74.9%      71.1%
===================================================== ========== ========== ========== ==========

The outline is fixed at RTL freeze from the measured cell area A, as a core
of 0.863 mm2 + A / 0.52. The frozen outline was sized from the cell area
after the clock tree, 0.525 mm2, and its routed lane had 0.522 mm2 of
standard cells (50.8%). The outline was then computed again from that
routed area: five rows fewer, 1,170.24 x 1,610.28 um (1.884 mm2). The
rebuilt lane has 0.537 mm2 of cells after its two ECO rounds, 53.3% on
the plan's basis (runs lane_route_4 and lane_route_6; lane_route_3 read
53.0%). The hold
buffers of the port budgets and the ECO's repeaters make the difference
from 52%. The die keeps its width and its ratio
of 1.5, so the south band grows from 313.74 to 351.54 um.

Release 1.1 keeps the frozen outline. Its routed lane has 0.466 mm2 of
standard cells, 46.2% on the plan's basis (run lane_route_9 of release
build release_1_1_3): the clock trees of section 8.1 take 26,285 um2
against 61,196, the shared tie cells of section 8.2 take 7,620 um2 against
36,317, and the hold buffers 13,145 um2 against 17,244. The floorplan check
of the final lane now fails above 52.0% on this basis.

Release 1.2 adds 1,302 spare cells (16,598 um2, 1.65 points on the plan's
basis, section 7.4) and the tie cells that they share. Its rehearsal
build has 0.485 mm2 of standard cells, 48.2% on the plan's basis and
72.1% on sign-off's (run rehearsal_1_2_b, not a release build).

7.4 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a late
functional or timing fix can be made in Metal1 to Metal5 alone. The spares
are placed in groups after global placement, on free sites found from the
rows and the placed instances, and are fixed there at once. Every instance
is named ``spare_<group>_<cell>_<n>`` (for example
``spare_inner_12_nand2_1_0``), and the flow, the ECO scripts and the
sign-off frozen table find the spares by that prefix.

The mix of a group follows from what a late fix in this design takes. A
changed condition gates or forces a term, a polarity may flip, a value may
be selected or compared, and a missed pipeline stage or reset needs a
register of the design's own scan type, which can later join a chain. A
changed net may be long or may meet a hold miss, and its new wire may break
the antenna rule, which a metal-only change cannot mend with a new diode.
One group holds the cells listed below.

======================== ===== =========== ======================================
Cell                     Count Area, um2   Use in a fix
======================== ===== =========== ======================================
``sg13g2_sdfrbpq_1``     1     63.50       added or moved register stage, reset
``sg13g2_mux2_1``        1     18.14       select between old and new value
``sg13g2_dlygate4sd3_1`` 1     16.33       hold repair on a changed path
``sg13g2_xor2_1``        1     14.52       compare, parity, toggle
``sg13g2_buf_4``         1     14.52       long or heavily loaded ECO net
``sg13g2_and2_1``        2     18.14       gate a term
``sg13g2_or2_1``         1     9.07        force a term
``sg13g2_nand2_1``       2     14.52       gate with inversion
``sg13g2_nor2_1``        2     14.52       force with inversion
``sg13g2_inv_1``         2     10.89       polarity
``sg13g2_antennanp``     2     10.89       diode on a rerouted net
Group                    16    205.03
======================== ===== =========== ======================================

The lane also carries one group beside the defect-map output registers
(``u_comparator.defect_data*`` and ``u_egress.out_dm_data*``, centred on
their mean position). Release 1.2.1 clears the magnitude of every pixel
whose flag is clear, which takes one two-input AND in front of each of the
14 magnitude registers. This group holds 16 ``sg13g2_and2_1``, two
``sg13g2_buf_4`` and four ``sg13g2_antennanp`` (195.95 um2).

Groups stand on a grid with a pitch of about 100 um, which divides each
region into whole steps. A group's cells are placed on the free sites
nearest to its grid point, so that every point of a region lies within
half a step of a group in x and in y. That is at most about 100 um of
Manhattan distance (107 um in the top's band, whose height takes three
steps of 113.4 um). A fix then adds at most about 200 um of wire to a net,
out to the spare and back, or about 40 fF at 0.17 to 0.18 fF/um on Metal2
to Metal4 with the slow corner's factor of 1.12. Half the pitch would take
four times the area for half the reach. The lane's groups
cover the inner logic column, from the pair channels' mouths to the core's
east edge over the full core height, and the two pair channels of
section 7.2. The top's groups cover the south band over the full die
width, including its ends that hold few cells today.

The regions are found from the macros and the core, and the top's band
from the lanes' outlines. The groups of the trial build are listed below.

===== ================ ====== ================== ===== ============ ==========
Level Region           Groups Spacing, um        Cells Area, um2    Tie cells
===== ================ ====== ================== ===== ============ ==========
Lane  inner column     64     94.2 x 100.2       1,024 13,122       320
Lane  pair channel A   8      98.7 x 94.5        128   1,640        40
Lane  pair channel B   8      98.7 x 94.5        128   1,640        40
Lane  defect-map group 1      at 1,068.1, 155.9  22    196          5
Lane  all              81                        1,302 16,598       405
Top   south band       72     100.0 x 113.4      1,152 14,762       360
===== ================ ====== ================== ===== ============ ==========

Every input is tied: ``RESET_B`` high, and every other input low, the
scan flop's clock, data, scan data and scan enable among them. A tie cell
serves at most 8 pins. The tied clock keeps the spare flops out of the
clock trees, and sign-off's crossing check reads their clocks as constant.
Outputs stay open. The diodes' pins stay open too, since a fix connects a
diode straight to the net whose gate needs it. In the lane the spares' tie
cells join the shared tie cells of section 8.2, and 1,456 tie cells remain
in place of 1,050 (2,947 um2 more). The top keeps one tie cell per run of
8 spare pins beside each group, because its own ties are not shared.

The spares count with the standard cells. On the placed lane of the trial
build the cells take 43.9% of the free area on the plan's basis, 1.65
points of it spare cells, and 0.29 points the spares' tie cells. After
the first ECO round and its diodes the trial lane reads 48.1% (484,570
um2 of cells), against 46.2% for the final lane of release 1.1. The
difference is the spares (16,598 um2) and the ties (10,567 um2 against
7,620), while the hold cells (12,851 um2 against 13,145), repeaters
(24,260 against 24,440) and diodes (1,671 against 1,753) stay close to
that release's final figures.

Spare cells keep their names, masters, places and open outputs through
repair, the clock tree, routing, the lane's ECO rounds and the finish:

- They are fixed when placed, so no legalization moves them.
- Every spare but the flops is marked dont-touch once the tie cells are
  shared, so repair never resizes, buffers or removes one. A dont-touch
  flop would stop the tree builder, so the flops rely on their fixed place
  and tied clock.
- The scan stitch and reorder skip every ``spare_`` instance, and so does
  the removal of buffers left without loads.
- The flow's check of unclocked registers accepts exactly the spare flops.

The project check of spare cells compares a later database with the placed
one and fails on a spare that is missing, added, resized, moved, turned,
no longer fixed or dont-touch, that has a connected output, or whose input
is driven by anything but the tie master it had at placement. It runs on
the final lane with the floorplan check and on the routed top, and it must
fail on a copy of the placed lane with one spare inverter moved, one
resized and one connected. In the trial build it passed on the lane after
the clock tree, global routing, detailed routing and each of the three
ECO rounds, and on the routed top. The trial lane's last diode round and
finish were not checked.

Sign-off reads the open outputs and the tied inputs as no fault. On the
trial build its structure, equivalence, crossing, placement, size,
gate-level simulation and early constraint checks passed on the placed
lane with its spares, and its structure, equivalence, crossing, placement,
routing, antenna, electrical, slack, clock, constraint and grid checks on
the routed top (built on the lane views of release 1.1). Neither
configuration therefore lists an allowance for the spares. The equivalence
check compares the 4,536 registers of synthesis and ignores the spare
flops, which drive nothing.

An ECO takes the spares nearest to the logic it changes. It clears the
dont-touch mark of each spare it uses, moves the spare's inputs from their
tie nets to the new nets, connects the output, removes the wires of every
net it touched and routes them again incrementally. No cell is added,
moved or resized, so only Metal1 to Metal5 change.

7.5 Signature store control
---------------------------

The signature store's enable and read pins (``A_MEN``, ``A_REN``) are
decided from the candidate lines of the scorer, which compare
``period_line`` with the sixteen ring tags. That cone holds about 1,040
cells and stays in the inner column beside the ingress and scorer
registers that feed it. Only its last three levels (the read and write
merge and the scan-shift block) are pair B members at the macro pins, so
that one enable bit and one read bit cross from the inner column to
pair B, about 1 mm from the cone's exit to the pins, on Metal2 north in
the inner column and on Metal3 west along the channel.

In release 1.1 the macro clocks were all fed ahead of the register tree
(section 8.1), so the signature store's clock led the ``period_line``
registers by about 2.5 ns, of which 1.0 ns is the delay chain that the
tree builder puts at the root of the register tree. Repair then left the
path at about 0 ns, and only repair rounds on the routed lane closed it
(run lane_route_10). Moving the cone north made it worse, because the
ring-tag and fanout nets grew more than the crossing shrank.

From release 1.2 the signature store takes its clock from the end of that
delay chain, through its own ``sg13g2_buf_8`` placed beside the tap, which
leaves a lead of about 1.5 ns over its registers. This is still above the
macro's input hold of about 1 ns at the slow corner, and hold repair
mends the rest. The buffer drives the long wire itself, because a buffer
at the macro hung the wire on the tap, and its delay read 0.484 ns at
global route against 0.216 ns extracted. The flow's constraints also hold
the macro's pins 0.7 ns inside sign-off's setup uncertainty, so that
repair leaves the path a margin and not 0 ns. The other three macros keep
their lead.

The margin covers what the estimate at global route misses: the stage's
own estimate has read the enable path at its margin while the saved
routes, estimated again, read it 0.14 ns lower and extraction agreed with
the saved routes (run signoff_run_5). The diodes, their legalization and
the antenna repair (jumpers on long nets, diodes beside gates) follow the
stage's setup repair, so the stage ends with a closing setup repair on
the routes as they then stand (``flow/lane/global_route.tcl``), and
writes the two pins' paths to ``global_route_signature.rpt``.

The path's extracted slack after detailed routing, before any repair
round, must be at least its global-route estimate less 0.1 ns and at
least +0.5 ns, with sign-off's functional constraints.
``make lane-rc-compare`` measures both figures from ``9_global_route`` and
``10_detail_route`` and fails when either is missed. The figures are
listed below (runs lane_route_10 and lane_route_11).

=================================== =========== =========== =========== ===========
Lane                                ``A_MEN``   ``A_MEN``   ``A_REN``   ``A_REN``
                                    estimate    extracted   estimate    extracted
=================================== =========== =========== =========== ===========
Release 1.1                         +0.059      +0.038      +0.561      +0.572
Clock from the chain, buffer at     +0.017      -0.093      +0.329      +0.055
the macro, no flow margin
Clock from the chain, buffer at     +0.512      +0.745      +1.177      +1.317
the tap, 0.6 ns flow margin
Run signoff_run_3 (commit f9ad792)  +0.570      +0.711      +1.022      +1.089
Run signoff_run_4, SRAM diodes      +0.218      +0.294      n/a         n/a
after the global-route repair
Run signoff_run_5 (commit a936dc5), +0.201      +0.477      +0.828      +1.064
SRAM diodes fixed at placement,
0.6 ns flow margin
Run signoff_run_6 (commit 2ed24b0), +0.629      +0.997      +1.066      +1.447
0.7 ns flow margin, closing repair
=================================== =========== =========== =========== ===========

With the path fixed, the lane flow runs one repair round after detailed
routing instead of three. It mends the hold misses, SRAM input slews and
fanout that show only with extracted parasitics. On the trial lane the
second and third rounds changed 22 and 4 cells after the first had met
setup and hold (run lane_route_11).

8. Power
========

Lanes have Metal1 rails under the logic, joined to TopMetal1 stripes by
stacked vias, and Metal5 straps over the macros only. Over the macros the
Metal5 straps cross the macros' Metal4 supply pins and connect to them.
Straps on Metal5 over the logic would take tracks from the SRAM channels,
and with them the grid generator left Metal1 channels it could not repair.
The lane's supply pins are the TopMetal1 stripes, which run its full
height. Lane signals stay on Metal1 to Metal5.

The top routes signals up to TopMetal1 and powers the die with TopMetal2
straps, which join the lanes' TopMetal1 stripes. The static IR-drop target
of 3% per rail is shared as 2.0% in the lane and 1.0% at the top, because
a lane cell sees the top's drop to the lane pins and the lane's own drop
beyond them.

The TopMetal2 straps are 6 um wide and run the die's full width, in
``VDD``/``VSS`` pairs 5 um apart at a pitch of 60 um. Beside a TopMetal2
line wider than 5 um, over a parallel run of more than 50 um, the kit's
recommended rule TM2.bR asks for 5 um. The sign-off deck leaves the kit's
recommended rules out, and the kit's own coding of TM2.bR reports nothing
on two 6 um lines 4 um apart over 200 um, so ``make top-wide-space``
checks the rule (``flow/common/wide_space.py``), and
``make top-wide-space-bad`` shows it failing on two such lines 4 um apart
and passing at 5 um. On a top whose pairs stand 4 um apart it fails with
61 markers, one a pair (run antenna_1).

8.1 Clock trees
---------------

The lane's clock network spent 11.53 of its 24.94 mW at the workload in
release 1.0 (lane_signoff_4), because the tree builder, given no buffer
list, built every level from ``sg13g2_buf_16``. The lane's trees are now
built as listed below. The choice was made from nine trees built on the
placed lane and judged by their power at the workload (run lane_cts_2).

======================== ================== ==============================================
Item                     Value              Reason
======================== ================== ==============================================
Leaf cluster             8 sinks, 80 um     the kit's fanout limit of 8. In the logic
                         at most            column 8 flops take about 32 x 32 um, so 80 um
                                            leaves room for the sparser channel rows
Leaf buffer              ``sg13g2_buf_4``   8 clock pins and up to 80 um of wire stay
                                            under the 150 ps clock-pin slew at typical
Trunk and gated-branch   ``sg13g2_buf_8``   weaker trunks added 0.2 ns of insertion delay
buffer                                      and 0.2 ns of setup loss after repair
Dummy loads              none               they balanced gated against free branches
                                            with 164 cells of load and no function
Non-default rule         trunks only        26 nets from the ports to the first
                                            branches. Leaf and gated nets keep the
                                            default rule
Clock gates              149, 3,090 flops   each gate stands at a median of 19 um from
                                            the centre of its registers (90% within 35 um)
======================== ================== ==============================================

Once the tree is built, each scan chain is ordered again leaf by leaf, so
that neighbours in a chain share a leaf. This removed about 330 hold
cells on scan paths. The SRAM clocks stay on their own buffers ahead of
the register tree (section 3.3).

With these trees the lane's register arrivals spread over about 1.0 ns
at the slow corner: 4.14 to 5.12 ns in the flat run of the first 1.1
build, and a clock skew of 0.98 ns in its lane sign-off run, against 0.50
ns with the ``sg13g2_buf_16`` trees of release 1.0 (lane_signoff_4). The lane's port
budgets count from the mean arrival at its registers, so the top must
clock its flops at the lane hops with that mean and not with the latest
register, which the Liberty view gives as the clock pin's
max_clock_tree_path. The lane therefore writes its mean register insertion
from the clock pin beside each view (``twc_lane_slow.clocks`` and
``twc_lane_fast.clocks``, written by ``flow/lane/timing_view.tcl`` in the
same session as the view), and the top's tree is balanced to it. On the
first 1.1 build the mean lay 0.507 ns before the latest register at the
slow corner and 0.172 ns at the fast one; balanced to the latest
register, the top captured ``thru_ret_out*`` 0.869 ns after the lane's
mean, outside its -0.8 ns early budget.

8.2 Tie cells
-------------

Every flop of the kit has a reset pin, so each flop without a reset in the
RTL has its reset pin tied high, and the SRAMs' bit masks and delay pins
are tied too. The tied pins of each constant are shared out after global
placement in squares of 30 um, in runs of at most 8 pins along x, and each
run takes one tie cell placed at its centre.

The fanout of 8 is the kit's limit. A tie output is static, so its wire
adds no delay and no switching power, and its limit is the cell's 0.3 pF.
Eight pins within a 30 um square need at most about 240 um of wire, which
is under 0.06 pF with the pins. A 40 um square would save only a further
190 cells (0.1% of utilization) and double the longest wire, so 30 um is
used. Pins of a net that reaches a port keep their own cell. The lane then
has 1,050 tie cells in place of 5,004.

8.3 Antenna diodes
------------------

The kit's antenna rule is cumulative: at each metal layer the area of the
net's metal up to that layer, over the area of the gates it joins, stays
under 200, and a diode or a driver counts at a layer only where a wire at
or below that layer joins it. The router's check reads the LEF views,
which hold neither the gates behind a lane's pins nor more than part of
an SRAM's own wire, so the nets that cross a macro's edge are given
diodes (``sg13g2_antennanp``) beside the pins, by
``flow/common/pin_diodes.tcl``, as listed below.

================== ============================================ =====================================
Level              Diode beside                                 When
================== ============================================ =====================================
Lane               each input port but ``clk`` and ``ring_clk`` after the port buffers, fixed on the
                                                                nearest free site within 16 um
Lane               ``clk`` and ``ring_clk``                     after the tree (the tree builder
                                                                stops on a diode on a clock net)
Lane               each SRAM input that a logic cell drives,    with the port diodes, fixed on the
                   but the SRAMs' clock pins                    nearest free site beyond the SRAM's
                                                                halo within 20 um
Lane               the SRAMs' clock pins                        after the tree
Top                each input port but ``clk`` and ``ring_clk`` as in the lane
Top                ``clk`` and ``ring_clk``                     after the tree
Top                each lane input, tied or not, and each gate  before global routing, and again
                   that a lane output drives                    after the timing repair, within 40 um,
                                                                fixed once legal
================== ============================================ =====================================

An SRAM input driven by a tie cell gets no diode, since the tie's own
diffusion joins it within 30 um (section 8.2). Every stage that can split
such a net (the lane's timing repair and ECO round, the top's timing
repair) gives each pin left without a diode a new one, and the last stage
of each level stops if a pin has none within its distance (30 um in the
lane, 40 um at the top).

The router's check reads each wire from the LEF's widths and lengths and
the kit's deck reads the drawn shapes, and the deck reads about 2% more:
202.1 to 203.5 on hold buffers that the router's check had left at 198.3
to 199.7 (run signoff_run_5). The router's ``-ratio_margin`` does not
make it repair a net under the ratio. So the last antenna rounds of each
level, the lane's after its ECO round and the top's after detailed
routing, read every ratio of the technology LEF (each layer's PAR and
CAR) at 80% of its value, which makes the router put a diode beside each
gate within 20% of a ratio; the ratios are then restored, and the stage
stops if a net is over the ratio or over 90% of it
(``antenna_ratio_fraction`` and ``check_antennas_at`` in
``flow/common/pin_diodes.tcl``). Read at 90%, the lane and top of run
signoff_run_5 hold 23 and 12 such nets, and the check would have stopped
both.

``make top-antenna-gds`` checks the streamed top, lanes and SRAMs
included, with a copy of the kit's antenna deck made at run time that
counts a diode or driver only from the metal that joins it
(``flow/common/antenna_gds.sh``); ``make lane-antenna-gds`` does the same
for the lane alone. Each marker is named by the cells under it. Both fail
on any ratio at or over the kit's 200 and on a run that does not finish.
The top's check found five nets at 210.6 to 264.3 on the layout with
diodes beside the lane pins on the top's side only (run antenna_1), 82
markers on 13 hold buffers at 202.1 to 203.5 on the layout whose antenna
rounds read the ratio at 100% (run signoff_run_5), and none on the
layout of run signoff_run_6.

In run signoff_run_6 the lane placed 197 port diodes and 290 SRAM-input
diodes at placement and 2 after the tree, its router repair at global
routing 221, its ECO round 9 and its antenna rounds 169; the top placed
149 port diodes, 954 beside the lane pins and lane-driven gates and 35 in
its route rounds. The farthest diode of a listed pin stood 22.1 um from
it in the lane and 33.3 um at the top.

9. Bus plan
===========

Each bus bit crosses three registers between a south pin and a lane input
register, and two between a lane output register and a south pin. The
requirement of two cycles from the edge register to every lane input
register leaves room for exactly one station between them. The path of
every lane's buses is given below.

=============================== ============================ ====================================
Hop                             Near lanes (0, 1)            Far lanes (2, 3)
=============================== ============================ ====================================
Port to edge register           at the pin                   at the pin
Edge register to station        band wiring to a             band wiring to the near lane's
                                ``top_station`` register     ``thru_fwd`` register
                                below the lane
Station to lane input register  into the lane's south pins   pass corridor, north pins, straight
                                                             hop across the row channel
=============================== ============================ ====================================

The return path is the mirror image through ``thru_ret``. The line timer
drives the ``in_line_*`` signals through the same stations, so every lane
sees a line event and its capture beat in the same cycle.

The upstream hub's pin order interleaves the four taps bit by bit, so each
lane's 48 bus bits (16 capture, 16 reference and 16 defect map) are spread
along the whole south edge. Nearly all of the 192 lane bus bits must run
sideways in the south band to reach their lane, which is why about 190
wires cross over there.

The far lanes sit behind the near lanes' SRAM columns, which block Metal1
to Metal4 and leave Metal5 running east-west. A route over the macros
would need a north-south layer above them and could have no repeater or
register along its 1,400 um run. The far lanes' buses therefore pass
through the near lanes as feedthroughs. The near lane's pass register is
the station that the budget allows in any case, and every lane carries the
same corridor, so one lane layout serves all four placements. Each
``thru_fwd_out`` bit leaves the north edge at the x of its own-input pin,
so a far lane meets its partner in a straight hop.

The full bus plan, with each bus's route, layers, stations, repeaters and
slack, follows from the flat timing run with extracted parasitics and is
given in the Hebei-TWC Bus Plan.

10. Latency
===========

The end-to-end latency is the compare start plus L, where L counts the
cycles from the capture pins to the lane, through the lane's compare
pipeline and back to the defect-map pins. The parts are given below.

=============================================== ============
Part                                            Cycles
=============================================== ============
Compare start after the line start              5,000
Port to lane input register                     3
Lane input register to lane output register, c  7
Lane output register to port                    2
Latency at W = 5 and 7                          5,012
Latency at W = 9 (compare start 4,375)          4,387
=============================================== ============

The bound is eight line periods plus 12 cycles (5,012), so L must not
exceed 12 and c is at most 7. The compare of each line is timed from that
line's own start by the line timer, which keeps the start times of the
last eight lines. Neither a pause nor the end of a run can delay it, so the
latency does not depend on the line spacing. Every lane sees the compare
start in the same cycle, so the latency is the same on every lane.

The offset of a line is looked up at the prefetch point, 24 cycles before
the compare start, in the last traceback published by then. A traceback is
published exactly 40 cycles after its scoring event and holds until the
next one. The line is valid only if that traceback covers it and marks it
fully scored, and the offset is then held for the whole line. At the full
line rate the scoring event of the period before the compare is the 512th
reference beat, which comes at least 64 cycles before the next line start,
and that line start is the compare start. The traceback is therefore
published at least 24 cycles before the compare start, in time for the
prefetch. The 64-cycle reference margin of the stream contract covers the
40 cycles of the traceback and the 24 of the prefetch. Below the full rate
the compare start comes before the next line start, and the offset is
taken from the lines scored by then.

The prefetch reads words 0 and 1 of the capture line and of the three
reference rows. Two words are needed because the window of pixel 7, the
last of word 0, takes pixel 8 from word 1. From the compare start the
restarted frames keep the reads two words ahead.

11. Main sizes and margins
==========================

The main sizes follow from the line format and the schedule, as derived
below.

===================== ========== =============================================
Size                  Value      Derivation
===================== ========== =============================================
Line period           625 cycles 100 MHz over the 160 kHz line rate
Active line           512 cycles 1,024 pixels of a tap at two per cycle
Frame drift           1 cycle    625 = 4 x 156 + 1, so a free-running frame
                      per line   drifts one phase per line. In its worst
                                 phase the first window completes three
                                 cycles late, c = 8 and the latency would be
                                 5,013. Frames restart at the prefetch point
                                 S - 24, a multiple of 4 before S.
Capture slots         8          At the full rate the compare of line m
                                 starts 8 periods after its line start, when
                                 line m+8 is written into the same slot.
                                 Read first lets the two share it, so lines
                                 m to m+7 need 8 slots of 128 words, one
                                 1024x64 macro. At W = 9 the compare is one
                                 period earlier and no slot is shared.
Ring slots            16         The ring holds lines m-h-1 to c+3, that is
                                 c-m+h+5 lines. This is 16 at W = 7 (c = m+8)
                                 and W = 9 (c = m+7), and 15 at W = 5. The 16
                                 slots of 128 words fill two 1024x64 banks.
Signature slots       16         16 words of four 12-bit bins per line,
                                 indexed like the ring. 256 words of 48 bits.
Bin width             12 bits    16 pixels of at most 255 give 4,080.
SAD width             18 bits    64 bins differing by at most 4,080 give
                                 261,120, so the code 262,143 that marks an
                                 unwritten candidate is never a real SAD.
Cumulative cost width 21 bits    After normalization C(k) is at most
                                 (W-1)(262,143 + P), with P at most
                                 64 x 255. At W = 7 this is 1,670,778, below
                                 2,097,151. At W = 5 it is 1,113,852, which
                                 already needs 21 bits. At W = 9 the bound is
                                 2,227,704, so the clamp of the lattice can
                                 act there.
Reference margin      64 cycles  40 cycles of traceback and 24 of prefetch
                                 (section 10).
Timestamp width       13 bits    A slot holds a time at most 4,966 cycles
                                 ahead, and 8,192 is more than that, so the
                                 match is exact when the timestamp wraps.
===================== ========== =============================================

12. Targets and status
======================

The RTL is frozen at commit c889140. Later RTL changes need a reason from
a report, a review or a failing test. The only such changes are the mends
of the scoring hold at W = 7 and 9 and of the reset paths between the two
domains (sections 3 and 6), signed off at commit f9ad792. The die is 2,420.16 x 3,630.24 um
(8.786 mm2) and the lane 1,170.24 x 1,610.28 um (1.884 mm2, section 7).

The targets that verification measures are listed below with their
status and the run that gave each figure. The first three figures are
printed by the top's testbench in its workload run.

=============================== ================= ====================== ==========================
Figure                          Limit             Measured, release 1.1  Run
=============================== ================= ====================== ==========================
``bench_cycles_per_line``       at most 625       625                    bench, RTL
``bench_latency_cycles``        at most 5,012     5,012                  bench, RTL
``bench_latency_spread_cycles`` 0                 0                      bench, RTL
Lane logic cells                at most 39,000    15,726 at W = 5        sign-off size check,
                                                                         lane_signoff_7
Top logic cells                 at most 27,000    1,963                  sign-off count,
                                                                         top_signoff_9
Lane utilization, plan basis    at most 52%       46.2% routed           lane_route_9
                                                  (53.3% in 1.0)
Lane power at the workload      at most 20.0 mW   18.03 mW (24.94 in     lane_signoff_7
                                                  1.0)
Lane clock network power        given             4.84 mW (11.53 in 1.0) lane_signoff_7
Block power at the workload     given             80.53 mW (108.0 in     top_signoff_9
                                                  1.0)
Lane setup WNS, sign-off        0 or better       +0.175 ns              lane_signoff_7
Lane hold WNS, sign-off         0 or better       +0.050 ns              lane_signoff_7
Top setup WNS, sign-off         0 or better       +0.939 ns              top_signoff_9
Top hold WNS, sign-off          0 or better       +0.142 ns              top_signoff_9
Flat setup / hold WNS           0 or better       +0.198 / +0.050 ns     flat_routed_13
Lane static IR drop             2.0%              0.084%                 lane_signoff_7
Top static IR drop              1.0%              0.131%                 top_signoff_9
=============================== ================= ====================== ==========================

Commit f9ad792, with the spare cells and signature store clock of release
1.2 and the mends, was signed off in one ``make signoff`` from a clean
checkout (run signoff_run_3). Commit 2ed24b0, which adds the antenna
diodes and antenna rounds of section 8.3, the TopMetal2 spacing of
section 8 and the signature store's flow margin of section 7.5, is signed
off in another (run signoff_run_6): both levels ended SIGNOFF PASS and
every check of the project's own passed. The two runs measured the
figures below.

=============================== ================= ====================== ======================
Figure                          Limit             signoff_run_3          signoff_run_6
=============================== ================= ====================== ======================
Lane logic cells                at most 39,000    15,997 at W = 5        15,997 at W = 5
Top logic cells                 at most 27,000    2,066                  2,066
Lane utilization, plan basis    at most 52%       49.2% routed           49.6% routed
Lane power at the workload      at most 20.0 mW   18.52 mW               18.48 mW
Lane clock network power        given             5.01 mW                4.98 mW
Block power at the workload     given             83.05 mW               82.84 mW
Lane setup / hold WNS           0 or better       +0.595 / +0.045 ns     +0.664 / +0.023 ns
Top setup / hold WNS            0 or better       +0.919 / +0.157 ns     +0.880 / +0.159 ns
Flat setup / hold WNS           0 or better       +0.613 / +0.049 ns     +0.672 / +0.028 ns
Lane static IR drop             2.0%              0.104%                 0.110%
Top static IR drop              1.0%              0.130%                 0.131%
Latency, final netlists         5,012, spread 0   5,012, spread 0        5,012, spread 0
Antenna ratio, streamed top     under 200         not checked            no marker
TopMetal2 space, TM2.bR         at least 5 um     4 um (not checked)     5 um
Signature enable path, before   at least +0.5 ns  +0.711 ns              +0.997 ns
repair
=============================== ================= ====================== ======================

Releases 1.2 and 1.2.1 have not been built by a clean release run. Their
rehearsal (run rehearsal_1_2_b at commit 4e31175, with the top rebuilt at
a later commit for its antenna stage) measured the figures below.

========================================= ======================== ========================
Figure                                    Release 1.2, rehearsal   Release 1.2.1, rehearsal
========================================= ======================== ========================
Lane setup / hold WNS, sign-off           +0.557 / +0.049 ns       +0.557 / +0.049 ns
Lane power at the workload                18.08 mW                 18.06 mW
Lane utilization, plan basis              48.2%                    48.2%
Lane static IR drop                       0.074%                   0.074%
Top setup / hold WNS, sign-off            +1.082 / +0.175 ns       +1.082 / +0.175 ns
Block power at the workload               80.65 mW                 80.54 mW
Top static IR drop                        0.129%                   0.129%
Latency on the final netlists             5,012, spread 0          5,012, spread 0
Cells added, removed, moved, resized      n/a                      0, 0, 0, 0 (lane)
Sign-off of both levels                   SIGNOFF PASS             SIGNOFF PASS
========================================= ======================== ========================

The cell limits are 1.5 times the locked planned sizes (section 4). The
sign-off figures are those of the whole sign-off runs of each level in
the release build of release 1.1, one clean ``make release`` at commit
f7fb33d (run release_1_1_3), whose ``signoff run --release`` on both
levels also passed; release 1.0's figures are those of run release_1 at
commit 0e03028. Flat
timing links the top with the four lane netlists and reads sign-off's
parasitics of both levels. The runs are recorded in the project's run table. The faults found in
the plan and their fixes are listed in the Hebei-TWC Design Review.

12.1 Known weaknesses
---------------------

The weaknesses that stand at sign-off are listed below with their reason.

* The lane's equivalence check against the RTL rests on random simulation
  for 32 of its 14,957 compare points, which are the bits of the ring tags'
  low nibble that are 0 in the tag's own slot number. A tag is loaded only
  while ``window_slot`` equals its slot, and ``window_slot`` is loaded
  together with ``window_line``, so these bits always take a known value.
  The check's proof leaves them undecided at its conflict limit, and 64
  random runs of 20,000 cycles show no difference. Synthesis merges
  ``window_slot`` with the low nibble of ``window_line``, but a placed lane
  synthesized with both registers kept apart left the same 32 points
  undecided, so the merge is not the cause and the synthesis settings are
  kept.
* Every flop of the kit has a reset pin, so each flop without a reset in
  the RTL has its reset pin tied. The lane's 5,004 tied pins share 1,050
  tie cells (section 8.2).
* The lane's Metal5 straps stand over the SRAMs only, and its logic rows
  reach the TopMetal1 stripes through stacked vias (section 8).
* With the clock trees of release 1.1 the lane's registers spread over
  about 1.0 ns at the slow corner (sign-off's clock skew 0.980 ns against
  0.502 ns in 1.0), and its port registers lie within 0.502 ns of their
  mean (0.241 ns in 1.0). Sign-off's clock check passes, and the top's
  tree is balanced to the lane's mean (section 8.1).
* The top's Liberty views carry the clock tree path that
  ``write_timing_model`` gives, which is the point from which their arcs
  count and not the delay to the top's registers: 1.829 ns for ``clk`` at
  the slow corner, with the registers up to 5.202 ns behind the pin
  (Hebei-TWC Integration Notes, section 7).
* At W = 5 the stale ring slot of review case C1 with its flag still set
  cannot be reached from the ports, so the nearest reachable case is
  tested.
* After a main reset the settings that the lanes reload are compared in
  output lines only after the last point of the bench's reset sweep and
  the eight resets of its ``reset`` run.
* The 1.2.1 testbench reads its cases from ``build/eco/cases``, which its
  patch writes into it, so a copy of the patched sources kept elsewhere
  needs that hunk changed. It names a wrong unflagged byte only through
  the line's CRC, and the lane port bench does not test the 1.2.1 rule.
* The ECO stage does not mend a detailed-routing stop on a pin without an
  access point (DRT-1231) by itself. It did not occur in the rehearsal.
* The signature store leads its registers by about 1.5 ns instead of
  2.5 ns (section 7.5), so hold at its inputs rests on the lane's hold
  repair, which sign-off checks at both corners.
* The handshakes' order at a ring reset rests on the clock periods. The
  ``clk`` side stops at most three ``clk`` periods (30 ns) after
  ``ring_rst_n`` falls, and the ring side of the settings and commit
  handshakes changes at the second ``ring_clk`` edge (40 ns or more), so a
  ``ring_clk`` faster than the specified 25 MHz by a third or more would
  break it (section 6).
* The status handshake under a main reset has no simulation, because a
  delay-free simulation cannot clear two registers of one reset net at
  different instants. It rests on the check of paths between the two
  resets and on the order given in section 6. The split benches of the
  frame and apply bits use bench registers in place of the real stops,
  stations and pass registers, and model clock skew only.
* The bench's runs at W = 7 and 9 cover late reference lines only. The
  eleven cases of the locked bench are written for W = 5: regenerated at
  W = 9, ``drain`` times its ring reads to the W = 5 latency and fails
  alike with and without the mend, and ``settings`` cannot be generated.

13. Engineering changes
=======================

A change that is made after the lane's layout is frozen is carried out as
an engineering change order (ECO) on the routed database of the release it
starts from. The RTL and the flow scripts of that release stay as they
are, so make rebuilds its database from them unchanged. The change itself
consists of three parts: a patch in ``eco/`` that make applies to a copy
of the sources, a scripted stage that edits the routed database, and a
sign-off configuration for each level with the locked limits, a
``[frozen]`` table and goals of its own.

Release 1.2.1 is the first such change. It is a metal-only ECO on the
routed lane of release 1.2, in which a pixel whose flag is clear reports
magnitude 0. The defect-map byte holds the flag in bit 7 and, only while
the flag is set, min(d, 127) in bits 6 to 0 (Hebei-TWC Interface Manual,
section 3.4). Every other output is unchanged. In the RTL the seven
magnitude bits of each pixel are ANDed with its flag at the lane's output
registers (``out_dm_data``).

13.1 Spare cells
----------------

Release 1.2 places spare cells in the lane (in the logic column and the
pair channels) and in the top's south band. They are named ``spare_*``,
their inputs are on shared tie cells and their outputs are open, and they
are fixed and dont_touch, so no later stage moves, sizes or removes them.
The mix holds inverters, NAND, NOR, AND, OR, XOR, multiplexer and buffer
gates, delay cells, scan flops and diodes (``sg13g2_antennanp``). A group
of at least 16 ``sg13g2_and2_1`` stands near the comparator's
``defect_data`` and the egress ``out_dm_data`` registers.

A metal-only change connects free spares in place of new cells. A spare
gate is free while its output is open, and a spare diode while its pin is
open or tied. A change that needs a cell outside the spare mix, or more
spares of a kind than stand within reach, cannot be made in metal.

13.2 Build procedure
--------------------

The release 1.2 database is rebuilt first, from its unchanged sources,
with the ordinary lane and top targets. The ECO targets then follow in
the order of the table below. Each lane target takes the lane's own
scripts and settings, and ``eco-all`` builds all of them. The targets are
defined in ``eco/eco.mk`` and ``eco/cases.mk``, which the Makefile includes
up to commit 445f30d. The RTL after that commit differs from release 1.2's
in its resets (section 6), so the ECO is made from a checkout of commit
445f30d, where ``make release`` builds release 1.2 and then the change, and
later commits keep its files outside the build and CI.

=========================== ============================================= ==========================
Target                      Result                                        Folder
=========================== ============================================= ==========================
``lane-build``, ``top-all`` release 1.2 lane and top                      ``build/twc_lane``,
                                                                          ``build/twc_top``
``eco-source``              copy of the sources with the patch applied    ``build/eco/src``
``eco-synth``               the patched lane, synthesized as the lane     ``build/eco/twc_lane``
``lane-eco-metal``          the changed lane database, netlists, DEF and  ``build/twc_lane_eco``
                            SPEF
``lane-eco-views``          abstract, Liberty views and clock files       ``build/twc_lane_eco``
``lane-eco-gds``            the changed lane's GDS                        ``build/twc_lane_eco``
``top-eco``                 the top's GDS with the changed lane           ``build/twc_top_eco``
``lane-eco-signoff``        sign-off of the changed lane                  ``build/signoff``
``top-eco-signoff``         sign-off of the top of release 1.2.1          ``build/signoff``
=========================== ============================================= ==========================

``eco-source`` stops when a hunk of the patch does not apply. The
synthesized patched lane is the reference against which the changed lane
is proved. Regenerated cases for the patched testbench are written to
``build/eco/cases``.

13.3 ECO stage
--------------

The stage reads the routed release 1.2 lane and, for each pixel and each
magnitude bit, finds the ``out_dm_data`` register by query, takes the net
on its D pin and the pixel's flag (the D net of the pixel's bit 7), and
connects the nearest free spare ``sg13g2_and2_1``: input A to the old D
net, input B to the flag, and its output on a new net to the register's D
pin. The spare's inputs leave their tie net. The flag has loads of its
own, and seven more would exceed the kit's fanout limit of 8, so
each pixel's seven gates take the flag through a free spare buffer, or
through a spare ``sg13g2_and2_1`` with both inputs on the flag where no
buffer is free. Sixteen spares are used in all.

Only the touched nets lose their wires. They are routed by an incremental
global route and a detailed route, and no repair is run, because repair
adds, moves or resizes cells. Fillers stay where they are. The detailed
router can also move the wires of neighbouring nets, clock nets among
them, and those are rerouted nets too. An antenna violation is mended by
connecting a free spare diode to the net and routing again. The stage
stops if a violation remains.

The stage writes the start and the result as DEF in the same session and
compares them. It stops, before it writes any final file, when a cell is
added, removed, moved or resized, when a pin or the die area changes, or
when a wire or via on TopVia1 or TopMetal1 changes. The lane's grid on
TopMetal1 is therefore never touched. The stage's report lists the spares
used, the rerouted nets and the layers whose wires changed. The final
files are then written as for release 1.2 (database, netlists with and
without supplies, DEF, and the nominal, slow and fast SPEF), and setup
and hold are reported at the slow and fast corners with extracted
parasitics. ``eco-compare-check-bad`` shows the comparison failing on a
start with a resized filler, a moved cell and a widened TopMetal1 stripe.

The changed lane's abstract is made by the lane's own abstract script and
must be identical to release 1.2's, because the top keeps release 1.2's
database. The view target stops otherwise. The top step copies release
1.2's top database and DEF unchanged and merges the changed lane's GDS
into the top's GDS.

13.4 Sign-off
-------------

Each level of release 1.2.1 has its own sign-off configuration
(``twc_lane_eco`` and ``twc_top_eco``). Each includes the same locked
limits and every entry of the level's own configuration that still
applies. Its design file reads the patched RTL and testbench and the
regenerated cases. The lane's synthesized netlist is that of the patched
RTL, and the top's is release 1.2's. The lane is signed off first,
because the top's run reads the lane's.

The frozen items and goals of the two configurations are listed below.

================ ======================================== ============================================
Item             ``twc_lane_eco``                          ``twc_top_eco``
================ ======================================== ============================================
Start            release 1.2 lane database                release 1.2 top DEF
Kept             base layers, placement, pins, pin order, ports, netlist, clock tree, logic,
                 outline                                  placement, base layers, pins, pin order,
                                                          outline
Unchanged layers TopVia1, TopMetal1                       Metal1 to Metal5, Via1 to Via4, TopVia1,
                                                          TopMetal1, TopVia2, TopMetal2
Goals            no cell added, removed, moved or         no cell added, removed, moved or resized,
                 resized, rerouted nets recorded          no net rerouted
================ ======================================== ============================================

Base layers keep every cell in its place, fillers included, so a
metal-only change passes them and nothing else does. The lane's Metal1 to
Metal5 are left out of the unchanged layers, because they carry the
change. The top's layout is release 1.2's, so every layer is held. The
lane's abstract is identical, and its instances are black boxes to the
top's frozen check.
