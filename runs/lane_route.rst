.. ===========================================================================
.. lane_route.rst    Lane clock tree and a stopped global route
.. ===========================================================================

===============================
Runs lane_cts_1 and lane_route_1
===============================

The placed lane of lane_place_1 was taken through a clock tree and into
global routing with the clock-tree and global-route stages of commit
334d931. The clock
tree met setup and hold at both corners. Global routing overflowed in the
SRAM column and was stopped after 48 minutes, so no global-route database
exists and detailed routing was not started.

Clock tree
==========

The tree is clustered at the kit's fanout limit of 8, with buffers every
200 um. The four SRAM clock pins are taken off the register tree and
driven by one ``sg13g2_buf_8`` per macro pair from the clock port, so the
macros are clocked at 0.47 to 0.79 ns against up to 2.66 ns for the
registers. That lead gives the 7.3 ns read about 2.3 ns of slack and left
+0.56 ns of hold at the SRAM inputs before repair. The SDC is read again
with the tree built, and setup and hold are repaired at both corners with
a 0.05 ns hold margin.

========= ==================== ====================
Corner    Setup WNS / TNS ns   Hold WNS / TNS ns
========= ==================== ====================
slow      +0.009 / 0           +0.050 / 0
fast      +2.580 / 0           +0.050 / 0
========= ==================== ====================

The tree has 1,418 clock buffers and 190 clock inverters, and repair added
523 hold buffers. The worst setup paths are ``scan_en`` to the signature
macro and ``u_ingress.line_start`` to a clock-gate enable.

Global route
============

Signals were given Metal2 to Metal5 with adjustments of 0.30, 0.30, 0.15
and 0.15. The router's totals and the timing at global route were:

.. code-block:: text

   overflow Metal2 778, Metal3 1524, Metal4 3785, Metal5 556, total 6643
   before repair: slow setup -2.397 (TNS -32.8), hold -1.557; fast hold -1.112
   after repair_timing: setup -0.933 at u_memory.g_queue[1].u_head_gate GATE,
   hold -0.439 at u_memory.g_queue[1].head[60] SCD
   antennas 230, then 161 after 195 diodes

A trial with heavier adjustments (Metal2 0.65, Metal3 0.50) gave 12,703,
so the cause is not the layer settings. Every overflowing cell lies in the
SRAM column. The placer put cells of one function into both pair
channels, so 103 nets (``reference_word``, ``bank_read_data`` and the
write-queue loads among them) must cross the macros north to south, where
no layer runs that way, or detour through the inner column. The mouth of
the first pair channel also overflows east to west. The setup miss at
global route is the same detour.

The fix follows from the cause and is not yet made: hold only each pair's
own read registers and write queues in its channel (fences or soft
blockages per channel), and keep logic that serves both pairs in the inner
column. Registering the reference word and the bank read data separately
for each bank would do the same from the RTL. The flow SDC also needs
``scan_en`` referenced with ``at_mean_arrival`` so that the built tree
does not read as a hold miss on every scan-enable pin. R7 of the design
review stays open until the lane routes globally without overflow.
