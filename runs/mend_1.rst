.. ===========================================================================
.. mend_1.rst    Scoring hold and reset defects, before and after the mend
.. ===========================================================================

============
Run mend_1
============

Three defects were found by reading the RTL and by bench runs outside the
locked bench: the newest candidate's cost at WINDOW 7 and 9, the main reset
clearing the top's input frame bit under lane 0's ring stop, and the ring
reset clearing ``apply_ready`` while four registers sample ``line_apply``.
Each has a test of the project's own that fails on the RTL before the mend
and passes after it. The RTL before the mend is that of commit 445f30d. The
mend is in commits adf783c (resets) and 382ce46 (scorer and binner), and
the tests were run at commit 94d6c89.

1. Causes and mends
===================

The newest candidate's cost was read from its running sum, and the lattice
reads a cost 16 to 16 + W - 1 cycles after the scoring event. The first bin
of the next reference line restarts that sum about 12 cycles after its
first beat, so a reference line that completed just before the next line
start was scored with part of the next line's sum. At WINDOW 9 the held
capture bins were also copied from the current line at the line start,
while the newest candidate's last bin was still in the scorer's pipeline.
The sum is now copied when bin 63 is added, and the cost reads the copy.
The held bins are copied one cycle after the line start. WINDOW 5 builds
neither block, and its lane netlist is unchanged.

Both reset defects share one cause. Each level brought the other domain's
reset into each clock domain with asynchronous assertion, so the handshake
flops that either reset clears changed at any point of the cycle under
registers that only one reset holds. The other domain's reset now asserts
in step with the receiving clock, at both levels. The check of every path
between the two resets (``make reset-paths``) found five more groups of the
same kind, listed in section 4. Two of them also needed an order between
the two sides of a handshake, which the mend gives as follows. The sending
side of the settings and commit handshakes takes the ring reset in step
with ``ring_clk``, after the ``clk`` side is held. The ``clk`` side of each
status handshake is no longer cleared by the main reset, which only stops
new samples, and the sampled values pass three delay stages first
(Hebei-TWC Specification, section 6).

2. Runs at WINDOW 7 and 9
=========================

``make window-tests`` and ``make window-tests-bad`` (``tests/README.rst``,
section 9). Before the mend every run failed in the bench
(``window_tests_1.txt``).

========== ====== ============================================ ==============
Run        Window Before the mend                              After
========== ====== ============================================ ==============
late_1     7      defect map of line 8 differs                 pass, 4.1 s
late_2_12  7      defect map of line 21 differs                pass, 7.4 s
late_1     9      defect map of line 22 differs                pass, 3.7 s
late_2_12  9      defect map of line 87 differs                pass, 7.7 s
last_bin   9      summary of line 15 reads 000f0000, expected  pass, 0.7 s
                  000f4444
========== ====== ============================================ ==============

3. Reset split benches
======================

``make reset-split`` and ``make reset-split-bad`` (``tests/split/README.rst``).
Receivers clocked up to 1 ns early take the bit while the other reset falls
in steps of 0.25 ns over the cycle. Lines from the run before the mend:

::

   SPLIT frame order 1: rst_n fell 0.125 ns before the edge that takes the header,
     data_phase 1 addressed 1 write_frame 1 ring_out_frame 1 ring_out_data 0,
     lane 0 forwards frame 1 byte 0x90
   SPLIT apply order 1: ring_rst_n fell 0.125 ns before the edge that takes the
     line start, station0 1 station1 1 lane0_pass 1 lane1_pass 0, lanes applying: 0 1 2
   RESET-SPLIT FAIL frame: split at 8 of 1280 falls (order 0 4, order 1 4), handled whole 320, dropped whole 952
   RESET-SPLIT FAIL apply: split at 8 of 320 falls (order 0 4, order 1 4), applied by every lane 80, by none 232

After the mend:

::

   RESET-SPLIT PASS frame: 640 falls in each of 2 orders, none split, handled whole at 480 and 480, dropped whole at 160 and 160
   RESET-SPLIT PASS apply: 160 falls in each of 2 orders, none split, applied by every lane at 120 and 120, by none at 40 and 40

The first line before the mend is the harmful case of the frame: lane 0
passes the header on with its hop count still 1, so lane 2 takes the write
meant for lane 1.

4. Paths between the two resets
===============================

``make reset-paths`` (``tests/resets/README.rst``) on the RTL before the mend
found the groups below, with the report rows at each level. The reading of
each is that of the RTL, not of a simulation.

== ========================================== ========== ==== === =========================
No Path                                       Reset      Lane Top Reading
== ========================================== ========== ==== === =========================
1  ``chain_out_frame`` into lane 0's ring     rst_n      0    43  lane 0 can split a frame
   node and, through its unreset registers,
   into lanes 1 to 3 and node 4
2  ``apply_ready`` into the stations and the  ring_rst_n 0    4   the lanes can split an
   pass registers of lanes 0 and 1                                apply
3  ``status_seen``, ``status_acknowledge``    rst_n      8    32  a RESULT or COUNT read can
   into the lane's status copies                                  return an unsampled value
4  status sources and the enable of           rst_n      12   48  safe on its own
   ``status_hold`` into the same copies
5  ``settings_loaded`` into                   ring_rst_n 1    4   safe, one bit falling to
   ``out_res_ready``                                              not ready
6  ``acknowledge_toggle``, ``request_seen``   ring_rst_n 2    8   a ring reset in the cycle
   through ``receive`` into                                       of the first transfer after
   ``load_applied``                                               a main reset can leave the
                                                                  applied values unloaded
7  commit and status bits of node 4 into its  rst_n      0    6   a CONTROL read during a
   ``ring_out_data``                                              main reset
8  node 4's status handshake into its copies  rst_n      0    6   as group 3, for LINE_LOW,
   of LINE_LOW, LINE_HIGH and REJECTED                            LINE_HIGH and REJECTED
== ========================================== ========== ==== === =========================

After the mend both levels pass with two waivers, which cover 2 rows at the
lane and 57 at the top, every one from the ring node's frame state into the
sender of a handshake that takes the ring reset two ``ring_clk`` edges late:

::

   RESET-PATHS PASS twc_lane: 0 violations, 2 waived, 4 accepted crossings, 0 unused waivers
   RESET-PATHS PASS twc_top: 0 violations, 57 waived, 20 accepted crossings, 0 unused waivers

5. Not checked
==============

The split benches use bench registers as receivers, not the real lane
stops, stations and pass registers, and model clock skew only. The status
handshake under a main reset has no simulation, because a delay-free
simulation cannot show two registers on one reset net clearing at
different instants; it rests on the path check and on the order argued in
the specification. The ordering of the settings and commit handshakes at a
ring reset rests on ``ring_clk`` (40 ns) being longer than three ``clk``
periods (30 ns). The locked bench passed on the mended RTL at both levels
(sign-off's design and bench checks); the layout of the mend is recorded in
``signoff_run_2.rst``.
