.. ===========================================================================
.. interface.rst    Ports, streams, registers and ring protocol
.. ===========================================================================

==========================
Hebei-TWC Interface Manual
==========================

Hebei-TWC takes the four taps of a 4,096-pixel line-scan camera and a
stored reference image on its south edge, and returns a defect map and a
per-line summary record on the same edge. Settings and status are reached
through an 8-bit register ring on the west edge. This manual gives
everything that is seen at the ports, fully enough to verify the design
from it. All cycle counts are ``clk`` cycles (10 ns) unless stated.

1. Top-level ports
==================

The ports of ``twc_top`` are listed below. Every input is sampled on the
rising edge of its clock, and every output changes only after the rising
edge of its clock.

===================== ======= ========= ===== ==========================================
Port                  Width   Direction Side  Function
===================== ======= ========= ===== ==========================================
``clk``               1       in        west  main clock, 100 MHz
``rst_n``             1       in        west  main reset, low active, asynchronous assert
``ring_clk``          1       in        west  ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``        1       in        west  ring reset, low active, asynchronous assert
``ring_in_data``      8       in        west  ring byte in (``ring_clk``)
``ring_in_frame``     1       in        west  marks the header byte of a ring frame
``ring_out_data``     8       out       west  ring byte out (``ring_clk``)
``ring_out_frame``    1       out       west  marks the header byte of a ring frame
``test_mode``         1       in        west  1 in scan test, 0 in operation
``scan_en``           1       in        west  scan shift enable
``scan_in``           4       in        west  scan chain inputs
``scan_out``          4       out       west  scan chain outputs
``cap_data``          64      in        south capture pixels, two per tap
``cap_valid``         1       in        south capture beat valid
``cap_sol``           1       in        south first beat of a capture line
``ref_data``          64      in        south reference pixels, two per tap
``ref_valid``         1       in        south reference beat valid
``ref_sol``           1       in        south first beat of a reference line
``dm_data``           64      out       south defect map, one byte per pixel
``dm_valid``          1       out       south defect map beat valid
``dm_sol``            1       out       south first beat of a defect map line
``sum_data``          32      out       south summary record word
``sum_valid``         1       out       south summary word valid
``sum_sol``           1       out       south first word of a summary record
===================== ======= ========= ===== ==========================================

Scan ports exist in the RTL so that the RTL and the layout agree. The
chains are stitched during layout (section 9). In the RTL ``scan_in`` enters
lane 0, and ``scan_out[i]`` is the end of chain i through the four lanes
(``scan_out[i]`` of lane 3). Every lane drives its ``scan_out`` low in the
RTL, so ``scan_out`` of the top is low as well.

1.1 South-edge pin order
------------------------

The south pins run from west to east in four groups in the order capture,
reference, defect map, summary. Each group starts with its ``valid`` and
then its ``sol`` pin, followed by its data pins. Within a 64-bit data group,
pin k (k = 0 at the west end) carries bit 16(k mod 4) + (k div 4), so the
first pins are bits 0, 16, 32, 48, 1, 17 and so on. This is the upstream
hub's order, which interleaves the four taps bit by bit. Within the 32-bit
summary group pin k carries bit k.

2. Streams
==========

2.1 Pixel packing
-----------------

Tap t (0 to 3) owns bits 16t+15 to 16t of ``cap_data``, ``ref_data`` and
``dm_data``. In beat b (0 to 511) of a line, bits 16t+7 to 16t carry pixel
2b of tap t and bits 16t+15 to 16t+8 carry pixel 2b+1. Pixel p of tap t is
camera pixel 1024t + p. Pixels are unsigned 8-bit values.

2.2 Stream contract
-------------------

All streams are valid-only with no back-pressure. The contract for the
inputs is as follows.

* A capture line is 512 contiguous beats, the first marked by ``cap_sol``.
  Line starts are at least 625 cycles apart and may be further apart.
* Reference line n+3 arrives as 512 contiguous beats, the first marked by
  ``ref_sol``, inside the period of capture line n. Its first beat comes at
  or after the first beat of capture line n, and its last beat comes at
  least 64 cycles before the first beat of capture line n+1.

Lines are numbered from the first capture line that the design accepts
after a main reset, which is line 0. Reference line numbers follow from the
rule above (the reference line inside the period of capture line n is line
n+3). Reference lines 0, 1 and 2 are never received.

2.3 Accepted line starts
------------------------

A capture beat with ``cap_valid`` and ``cap_sol`` high starts a line if the
line timer is running (section 6) and the previous accepted line start was
at least 625 cycles earlier. Otherwise the line start is rejected and
counted in the REJECTED register. Only the spacing decides, so a line
start 625 cycles or more after the previous one is accepted even if that
line has not yet received all its beats. An accepted line takes the 512
valid capture beats that follow from its first beat, the first beat
included, and later beats are ignored until the next accepted line start.
A rejected ``cap_sol`` beat is treated as an ordinary beat of the line in
progress. If fewer than 512 valid beats arrive before the next accepted
line start, the line is short. For WINDOW 5 and 7 the line is also short if
its 512th beat comes after the scoring event of its period (section 3.5).
Within the contract this never happens, because the reference line cannot
complete before the capture line does.

A reference line starts with a beat with ``ref_valid`` and ``ref_sol`` high
and takes the next 512 valid reference beats. A new ``ref_sol`` restarts it,
and so does an accepted capture line start. A ``ref_sol`` beat in the same
cycle as an accepted line start begins the reference line of the new
period. Reference beats that come before the first accepted line start
after a main reset are ignored.

The reference line of period n (line n+3) is complete if its 512th beat
comes before the next accepted line start. A 512th beat in the same cycle
as that line start does not count, and the line is then incomplete. The
line is in the window if in addition the next accepted line start, if there
is one, comes at least 64 cycles after the 512th beat. Only a reference
line in the window is written. A missing, short, restarted or late
reference line leaves its slot unwritten.

Gaps inside a capture line (``cap_valid`` low between its first and 512th
beat) are outside the contract. Such a line is still taken and compared as
described, but the costs of its scoring are not defined, and neither are
the offsets that depend on them.

2.4 Defect map stream
---------------------

Every accepted capture line m gives exactly one defect-map line of 512
contiguous beats, the first marked by ``dm_sol``, whatever its validity.
Beat b of defect-map line m carries the results for the pixels that beat b
of capture line m carried, in the same bit positions. Each pixel's byte is
its defect flag (bit 7) and its 7-bit magnitude (bits 6 to 0).

A capture beat that is on the ``cap_data`` pins in cycle k gives its
defect-map beat on the ``dm_data`` pins in cycle k + 5012 for WINDOW 5 and
7, and k + 4387 for WINDOW 9. This latency is the same for every pixel,
every lane and every line spacing. Two defect-map lines never overlap,
because accepted line starts are at least 625 cycles apart.

2.5 Summary record
------------------

Every defect-map line m is followed by one summary record of four
contiguous words on ``sum_data``, the first marked by ``sum_sol``. Word 0 is
on the pins exactly 516 cycles after the ``dm_sol`` beat of line m. The
fields are given below.

====== ======== ===============================================================
Word   Bits     Field
====== ======== ===============================================================
0      31:16    line number m, 16 bits
0      15:12    offset of lane 3 (two's complement, -4 to +4)
0      11:8     offset of lane 2
0      7:4      offset of lane 1
0      3:0      offset of lane 0
1      31:16    defect count of lane 1
1      15:0     defect count of lane 0
2      31:16    defect count of lane 3
2      15:0     defect count of lane 2
3      31:16    total defect count of the four lanes
3      15:5     zero
3      4        line valid: the line is not one of the first eight after the
                start
3      3:0      lane valid bits, bit n for lane n
====== ======== ===============================================================

A lane's defect count is the number of its pixels whose flag is set. A lane
that is not valid for the line reports offset 0 and count 0.

3. Lane function
================

Each lane processes its own tap. Its results depend only on its own tap's
pixels, on the edge reference pixels of its neighbours (section 3.4), on the
line timing and on its settings. All arithmetic below is exact integer
arithmetic. W is the parameter WINDOW (5, 7 or 9, default 5), H = (W-1)/2,
LAG = 1 for W = 9 and 0 otherwise, and the depth D is 6 for W = 9 and 8
otherwise.

3.1 Binning
-----------

Bin j (0 to 63) of a tap line is the sum of its pixels 16j to 16j+15, a
12-bit value. Each capture line and each reference line is binned.

3.2 Scoring
-----------

Capture line n is scored against the W candidate reference lines n+k for
offsets k = -H to +H. The cost of candidate k is the sum of absolute
differences of the 64 bins, an 18-bit value::

  cost(k) = sum over j of | capbin(n, j) - refbin(n+k, j) |

A candidate counts as unwritten, and its cost is then 262,143 (the 18-bit
maximum), if its reference line is not written at the scoring event
(section 3.5). If capture line n is short, every cost is
262,143. Capture line n is fully scored if it is not short and all W
candidates are written.

3.3 Lattice and traceback
-------------------------

The lattice keeps a cumulative cost C(k) for each offset k, 21 bits each,
all zero after a main reset. Scoring line n updates it as follows, with
P = 64 x PENALTY (section 8).

* For each k, best(k) is the least of C(k), C(k-1) + P and C(k+1) + P,
  over the neighbours that exist. Ties go to C(k), then to k-1, then to
  k+1. The chosen neighbour is recorded as the pointer of line n at k.
* S(k) = cost(k) + best(k), M = the least S(k), and the new
  C(k) = min(S(k) - M, 2,097,151).

The traceback then runs from line n back through the pointers of the
lines scored since the main reset, at most D lines (n-D+1 to n). It starts
at the offset with the least new C(k). Ties go to the offset nearest zero,
and the negative one of an equal pair. Each step back follows the pointer of
the line it leaves. The traceback gives one offset for each line it covers,
and a line's offset is taken from the most recent traceback that covers it
under the rule of section 3.5.

3.4 Comparison
--------------

Capture line m is compared against reference rows r-1, r and r+1, where
r = m + o and o is the offset of line m. For pixel p (0 to 1023) the window
is columns p-1, p and p+1 of the three rows. Column -1 of a row is the
reference pixel just west of the tap (camera pixel 1024t-1) and column 1024
the pixel just east of it (camera pixel 1024t+1024), taken from the same
reference line. At the camera's two ends the lane's own edge pixel stands
in (pixel 0 of tap 0 for column -1 of lane 0, pixel 1023 of tap 3 for column
1024 of lane 3), so the window is clamped there and only there.

With lo and hi the least and greatest of the nine window pixels and c the
captured pixel,

  d = c - hi if c > hi, lo - c if c < lo, and 0 otherwise.

The flag is set when d > THRESHOLD. The pixel's output byte is the flag in
bit 7 and the magnitude in bits 6 to 0. The magnitude of a pixel whose flag
is clear depends on the release, as given below.

=========== ============== ===================== =====================
Release     Bit 7          Bits 6 to 0, flag set Bits 6 to 0, flag clear
=========== ============== ===================== =====================
1.0 to 1.2  d > THRESHOLD  min(d, 127)           min(d, 127)
1.2.1       d > THRESHOLD  min(d, 127)           0
=========== ============== ===================== =====================

Release 1.2.1 changes no other output. The defect-map latency of section
2.4, the counts of section 2.5 and the bytes of a line that is not valid
are the same in every release.

The lane is valid for line m when all of the following hold, and otherwise
every output byte of the line is zero, its count is zero and its offset is
reported as 0.

* Line m is not one of the first eight lines after the start.
* Capture line m is not short.
* Line m is fully scored (section 3.2).
* Line m has an offset under the rule of section 3.5.
* Reference rows r-1, r and r+1 are written at the prefetch point of the
  compare (section 3.5).

3.5 Line timing in the lane
---------------------------

Times here are the cycles in which an event is at the lane's input
registers. All lanes see every event in the same cycle.

* Line start of line n: the first capture beat of line n.
* Scoring event of period p: the 512th beat of the reference line of period
  p if it is complete, and otherwise the next accepted line start. At this
  event line n = p - LAG is scored, and its traceback result is available
  from 40 cycles later until the next result. For W = 9 the first period
  after a main reset (p = 0) has no scoring event.
* Compare start S of line m: 5,000 cycles after its line start (4,375 for W
  = 9). The prefetch point is S - 24.
* The offset of line m is taken at the prefetch point from the most recent
  traceback whose result is available then. If that traceback does not
  cover line m, or covers it but marks it as not fully scored, line m has
  no offset. The offset is then held for the whole line.
* For W = 9 this leaves the last line of a run without an offset, because
  it is never scored. A line whose next line start comes more than 3,800
  cycles after its own is never scored in time, and has no offset either.
* A reference line is written from 64 cycles after its 512th beat, if it is
  in the window. It stays written until the line start of the period that
  receives the line 16 later (which reuses its slot). The newest candidate
  of a scoring event (line p+3, when H - LAG = 3) is taken as written if it
  is complete.
* A row is written for a compare if it is written at the prefetch point.

A reference row is never read before it is written, and the captured line
of slot m mod 8 is read before capture line m+8 overwrites it.

4. Settings and their timing
============================

Each lane has two settings, THRESHOLD (comparison) and PENALTY (lattice),
held in its ring registers. A write to a ring register stages the new value
in the lane. Staged values take effect only when a commit is written to the
top (section 7.3), so that all lanes change on the same line. The rules are
as follows.

* After a commit reaches the ``clk`` domain, the line timer sends an apply
  bit with the next accepted line start, once all lanes report their
  settings loaded. Every lane then applies its staged values.
* PENALTY takes effect from the first scoring event at or after the line
  start that carries the apply bit.
* THRESHOLD takes effect from the first compare start strictly after that
  line start, and a compare keeps its threshold for the whole line.
* A commit that reaches the ``clk`` domain less than three cycles before an
  accepted line start may go with that line start or with the next one. It
  goes with the same one in every lane.

Commit frames pass all four lanes before they reach the top (section 7.1).
A lane starts the transfer of a write at most two ``ring_clk`` cycles after
its data byte reaches the lane's stop, and the ``clk`` side holds it four
``clk`` cycles later. Every transfer carries both THRESHOLD and PENALTY as
they are in the ring registers when it starts. A commit frame's data byte
reaches the top's stop at least four ``ring_clk`` cycles after the data
byte of any earlier frame left lane 3. A commit written after the settings
therefore always finds them staged in every lane.

5. Resets and their outcome
===========================

Each level synchronizes ``rst_n`` and ``ring_rst_n`` itself. Each reset is
asserted asynchronously in its own clock domain (``rst_n`` in ``clk``,
``ring_rst_n`` in ``ring_clk``) and takes effect in the other domain at the
second rising edge of that domain's clock after it falls. Both are released
through two synchronizer stages in each clock domain. In scan test
(``test_mode`` = 1) the synchronizers are bypassed. Each reset must be held low for at least 160 ns
(16 ``clk`` and 4 ``ring_clk`` periods) with both clocks running, which is
long enough to clear every pipeline and both handshakes of section 7.4.

===================== ==========================================================
Reset                 Outcome
===================== ==========================================================
``rst_n`` alone       All ``clk`` logic is cleared. ``dm_valid`` and
                      ``sum_valid`` fall when ``rst_n`` falls, so a defect-map
                      line or summary record may end early.
                      Lines in the pipeline give no output. Line numbers
                      restart at 0 and the first eight lines are invalid.
                      Every lane reloads its settings from its ring registers
                      into both staged and applied values, so the programmed
                      settings are kept. A pending commit is cancelled. The
                      line timer accepts no line start until every lane has
                      reloaded.
``ring_rst_n`` alone  Ring registers return to their defaults and frames in
                      flight are lost. Every lane reloads its staged values
                      (the defaults) while lines go on with the applied
                      settings. A pending commit is cancelled, and no apply
                      is sent until every lane has reloaded. The defaults take
                      effect at the next commit.
both                  As ``rst_n`` alone, with the defaults loaded.
===================== ==========================================================

No port accepts a transfer while the logic behind it is in reset. A capture
or reference beat is ignored until the third rising ``clk`` edge after
``rst_n`` rises, and a capture line start is rejected, and counted in
REJECTED, until the line timer runs. A ring frame is dropped if its header
reaches ``ring_in`` before the third rising ``ring_clk`` edge after
``ring_rst_n`` or ``rst_n`` rises. A dropped frame passes the ring as bytes
outside a frame. One edge of uncertainty applies to each of these counts,
because the release is asynchronous.

Every lane reports its settings loaded at most 12 ``ring_clk`` cycles and 8
``clk`` cycles after the later release of ``rst_n`` and ``ring_rst_n``, and
the line timer runs at most 10 ``clk`` cycles after that. A ring reset that
begins before then can leave the defaults applied, as with both resets.

A main reset alone does not drop a frame whose header has already left the
top's ring input register (section 7.1), nor one whose header reaches
``ring_in`` at the first rising ``ring_clk`` edge after ``rst_n`` falls. The frame goes on through every
stop and is handled as usual, except that a commit which it carries is
acknowledged but lost if its data byte reaches node 4 before the third
rising ``ring_clk`` edge after ``rst_n`` rises.

6. Line timer
=============

The line timer in the top accepts line starts (section 2.3), numbers the
lines (16 bits, wrapping), keeps the start times of the last eight accepted
lines, and starts the compare of each line 5,000 cycles after its start
(4,375 for W = 9), whether or not later lines arrive. After a main reset it
is stopped until every lane reports its settings loaded, and is then running
until the next main reset. The first eight lines accepted after it starts are
marked invalid.

7. Register ring
================

7.1 Topology
------------

The ring runs from ``ring_in`` through an input register in the top, then
through the stops of lanes 0, 1, 2 and 3, then through the top's own stop to
``ring_out``. Each of these six registers delays the ring by one
``ring_clk`` cycle, so a frame leaves ``ring_out`` six cycles after it
entered ``ring_in``. The stops are addressed by position: lane n is node n
and the top is node 4.

7.2 Frames
----------

A frame is three bytes on consecutive ``ring_clk`` cycles. The header byte
is marked by ``ring_in_frame``, and the data and status bytes follow with
the frame bit low. Frames may follow each other directly. Bytes outside a
frame pass the ring unchanged.

====== ====== =============================================================
Byte   Bits   Field
====== ====== =============================================================
header 7      1 for a write, 0 for a read
header 6:4    hop count, the node number when sent
header 3:0    register address
data   7:0    write data, or the read data on return
status 0      acknowledge, sent as 0 and set by the addressed node
status 7:1    passed unchanged
====== ====== =============================================================

Every stop decrements the hop count of every header (modulo 8). A stop that
receives a header with hop count 0 is addressed. For a write it copies the
data byte into the register and sets the acknowledge bit. For a read it
replaces the data byte with the register's value and sets the acknowledge
bit. A frame with an unmapped address is acknowledged, reads 0, and its
write is ignored. A write to a read-only register is acknowledged and
ignored. A frame sent to node 5, 6 or 7 returns unacknowledged.

Frames are handled in ring order at every stop, so a read that follows a
write to the same register returns the written value. A status register
shows a value that was sampled in the ``clk`` domain at most 16 ``ring_clk``
cycles before the read.

7.3 Registers
-------------

The lane registers (nodes 0 to 3) are listed below.

======= =========== ====== ======= ===============================================
Address Name        Access Reset   Content
======= =========== ====== ======= ===============================================
0       THRESHOLD   rw     0x20    comparison threshold
1       PENALTY     rw     0x04    lattice penalty, in units of 64
2       RESULT      r      0x00    bit 7 valid, bits 3:0 offset of the last
                                   compared line
3       COUNT_LOW   r      0x00    defect count of the last compared line, 7:0
4       COUNT_HIGH  r      0x00    bits 2:0 count bits 10:8, bit 7 settings
                                   loaded
======= =========== ====== ======= ===============================================

The top registers (node 4) are listed below.

======= =========== ====== ======= ===============================================
Address Name        Access Reset   Content
======= =========== ====== ======= ===============================================
0       CONTROL     rw     0x00    write bit 0 = 1 to commit; read bit 0 commit
                                   pending, bit 1 all lanes loaded, bit 2 running
1       LINE_LOW    r      0x00    number of the last accepted line, 7:0
2       LINE_HIGH   r      0x00    number of the last accepted line, 15:8
3       REJECTED    r      0x00    rejected line starts, saturating at 255
======= =========== ====== ======= ===============================================

Bits that the tables do not list read 0. LINE_LOW and LINE_HIGH are
sampled separately and can come from different lines. REJECTED is cleared
by a main reset.

RESULT, COUNT_LOW and COUNT_HIGH show the values that the lane drives on
``out_res_line_valid``, ``out_res_offset``, ``out_res_count`` and
``out_res_ready`` (section 8.1). For these and the top's status registers
the Reset column gives the value read after a main reset. A main reset
stops the status transfers, so during the reset and up to 16 ``ring_clk``
cycles after ``rst_n`` rises a status register can still show its value
from before the reset. A ring reset alone returns the status registers of a
lane to that value until the first status transfer after it, which a read
in the first frames after the reset can still see. After a ring reset the
top's status registers are refreshed before any frame can reach node 4.

Bit 0 of CONTROL (commit pending) reads 1 while a commit waits for or is in
its transfer to the ``clk`` domain, and while the status sample of section
7.2 shows the apply bit still waiting for a line start. The sample can be
older than the end of the transfer, so bit 0 can read 0 for a few
``ring_clk`` cycles after the transfer although the apply bit has not been
sent. In a read whose data byte reaches node 4 at least 20 ``ring_clk``
cycles after the data byte of the commit, bit 0 reads 0 only if the apply
bit of that commit has been sent.

7.4 Crossings
-------------

Register values reach the ``clk`` domain through a two-phase toggle
handshake in each lane and in the top. A write starts a transfer of the
node's whole register set. The set is held in a transfer register until
the ``clk`` side acknowledges it, and a write that comes during a transfer
is sent in the next one. Status reaches the ring domain through the same
kind of handshake in the other direction, repeated continuously. The
settings and commit handshakes are cleared on both sides by either reset,
and after either reset the ring side sends its registers again. The status
handshake is cleared by a ring reset, and a main reset only stops new
samples, so a status read never returns a value that was not sampled. A lane reports its settings
loaded from the first transfer that its ``clk`` side receives after the
last reset of either domain.

8. Lane ports
=============

A lane has three pin sides. The inner side faces the central channel, and
the south and north sides face the top's south band and the other row. The
lane ports are listed below. All lane inputs are registered at the lane's
edge, and all lane outputs leave from registers.

========================== ===== === ===== ========================================
Port                       Width Dir Side  Function
========================== ===== === ===== ========================================
``clk``                    1     in  inner main clock
``rst_n``                  1     in  inner main reset (raw, synchronized inside)
``ring_clk``               1     in  inner ring clock
``ring_rst_n``             1     in  inner ring reset (raw, synchronized inside)
``test_mode``              1     in  inner scan test
``scan_en``                1     in  inner scan shift enable
``scan_in``                4     in  inner scan chain inputs
``scan_out``               4     out inner scan chain outputs
``ring_in_data``           8     in  inner ring byte in
``ring_in_frame``          1     in  inner ring header mark in
``ring_out_data``          8     out inner ring byte out
``ring_out_frame``         1     out inner ring header mark out
``in_cap_data``            16    in  south own capture pixels
``in_cap_valid``           1     in  south
``in_cap_sol``             1     in  south
``in_ref_data``            16    in  south own reference pixels
``in_ref_valid``           1     in  south
``in_ref_sol``             1     in  south
``in_ref_prev``            8     in  south reference pixel west of the tap
``in_ref_next``            8     in  south reference pixel east of the tap
``in_line_start``          1     in  south accepted line start
``in_line_number``         8     in  south its line number, bits 7:0
``in_line_apply``          1     in  south apply staged settings
``in_line_compare``        1     in  south compare announcement
``in_line_compare_number`` 8     in  south line to compare, bits 7:0
``in_line_compare_valid``  1     in  south that line is not among the first eight
``out_dm_data``            16    out south own defect map
``out_dm_valid``           1     out south
``out_dm_sol``             1     out south
``out_res_valid``          1     out south result of a compared line
``out_res_line_valid``     1     out south lane valid for that line
``out_res_offset``         4     out south offset of that line
``out_res_count``          11    out south defect count of that line
``out_res_ready``          1     out south settings loaded
``thru_fwd_in``            72    in  south forward pass in
``thru_fwd_out``           72    out north forward pass out, one register
``thru_ret_in``            36    in  north return pass in
``thru_ret_out``           36    out south return pass out, one register
========================== ===== === ===== ========================================

The forward pass carries the own-input group of the lane to the north of it
and the return pass carries the own-output group of that lane, packed as
below (bit 0 first). Each ``thru_fwd_out`` bit leaves the north edge at the
same x as the own-input pin that it matches, and each ``thru_ret_in`` bit
sits at the same x as the matching own-output pin.

========================== ==================== ====================
Signal                     ``thru_fwd`` bits    ``thru_ret`` bits
========================== ==================== ====================
``cap_data``               15:0
``cap_valid``              16
``cap_sol``                17
``ref_data``               33:18
``ref_valid``              34
``ref_sol``                35
``ref_prev``               43:36
``ref_next``               51:44
``line_start``             52
``line_number``            60:53
``line_apply``             61
``line_compare``           62
``line_compare_number``    70:63
``line_compare_valid``     71
``dm_data``                                     15:0
``dm_valid``                                    16
``dm_sol``                                      17
``res_valid``                                   18
``res_line_valid``                              19
``res_offset``                                  23:20
``res_count``                                   34:24
``res_ready``                                   35
========================== ==================== ====================

8.1 Lane timing
---------------

Cycle numbers here are the cycles in which a value is in the lane's input
or output registers.

* ``in_line_start`` arrives with the first capture beat of the line
  (``in_cap_sol`` is then high too). The lane takes line starts only from
  ``in_line_start`` and does not use ``in_cap_sol``. A capture beat with
  ``in_cap_sol`` high and ``in_line_start`` low was rejected by the line
  timer, and it counts as an ordinary beat of the line in progress.
* ``in_line_compare`` arrives 32 cycles before the compare start S of line
  ``in_line_compare_number``, that is 4,968 cycles after its line start
  (4,343 for W = 9). The lane keeps no timer of its own for the compare and
  takes S as exactly 32 cycles after ``in_line_compare``.
* Defect-map beat b of line m is in the lane's output registers in cycle
  S + 7 + b.
* ``out_res_valid`` is high for one cycle, the cycle after the last beat of
  the line. ``out_res_line_valid``, ``out_res_offset`` and ``out_res_count``
  take the line's validity, offset and count in the same cycle and hold
  them until the next result. A main reset clears them.
* ``out_res_ready`` is high while the lane's settings are loaded (section 5).
* ``in_ref_prev`` and ``in_ref_next`` are sampled with the 512th reference
  beat. The top drives ``in_ref_prev`` of lane t (t > 0) with the high byte
  of tap t-1 of the same beat, and ``in_ref_next`` of lane t (t < 3) with the
  low byte of tap t+1 held from that line's ``ref_sol`` beat. Lane 0's
  ``in_ref_prev`` is its own low byte held from the ``ref_sol`` beat, and lane
  3's ``in_ref_next`` is its own high byte of the same beat.
* Of the ring outputs only ``ring_out_frame`` is reset. ``ring_out_data``
  passes the ring bytes on from the first ``ring_clk`` edge, in reset as
  well.
* The pass registers have no reset. ``thru_fwd_out`` and ``thru_ret_out``
  follow their inputs one cycle late in reset as well.

8.2 Port-to-lane pipeline
-------------------------

Each bus bit crosses three registers between a south pin and a lane input
register: the edge register at the pin, then a ``top_station`` register
below a near lane or the near lane's ``thru_fwd`` register for a far lane,
then the lane's input register. The return path is the mirror image, so two
registers lie between a lane output register and a south pin. The line
timer drives ``in_line_*`` into the stations in the same cycle as the edge
registers drive the capture beat, so every lane sees both together.

9. Scan
=======

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` is applied on
the ``clk`` pin at 25 MHz and ``ring_clk`` shifts the ring domain. Chains 0
to 2 hold ``clk`` registers and chain 3 holds ``ring_clk`` registers. Each
top chain runs from ``scan_in[i]`` through chain i of lanes 0, 1, 2 and 3 and
then through the top's own segment to ``scan_out[i]``, so every lane's scan
pins keep the connections that the RTL gives them. No chain ends on a
synchronizer's first stage. Clock gates pass the clock while ``scan_en`` is
high.
