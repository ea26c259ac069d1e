.. ===========================================================================
.. lane_cts_2.rst    Lane clock tree study for power
.. ===========================================================================

=================================
Run lane_cts_2: Lane Clock Trees
=================================

The lane of release 1.0 spent 24.94 mW at the workload (lane_signoff_4),
of which 11.53 mW went to the clock network and 9.16 mW to the flops. Its
tree held 1,346 ``sg13g2_buf_16`` for 4,536 flops, 149 clock gates and 4
SRAMs, because the tree builder takes the strongest buffer of the library
when it is given no list. Each such buffer switches about 0.14 pF of its
own input and output every cycle. The tree builder also added 164 dummy
loads for balancing.

Nine trees were built by ``flow/lane/cts.tcl`` on the placed lane of
commit 306f4fd, with only the options of ``clock_tree_synthesis``
changed, and each stage ran its full setup and hold repair. Power was
estimated by ``flow/lane/power_estimate.tcl`` at the typical corner with
placement parasitics and the workload activity of release_1's lane
sign-off run. The same script gave 24.4 mW for the tree of release 1.0,
0.5 mW under sign-off's extracted figure, so the table compares trees and
does not replace sign-off.

1. Trees
========

The trees are listed below. Every tree keeps clusters of 8 sinks, the
kit's fanout limit, and 200 um between buffers. "Leaf" is the sink
clustering buffer, "root" the buffer of the trunks and gated branches,
and latency is the largest register arrival at the typical corner.

===== ============ ============ ============ ======== ======== ======= ======= ========= ========
Tree  Root         List         Leaf         Diameter Clock mW Lane mW Clock   Hold      Setup ns
                                                                       um2     cells     after
===== ============ ============ ============ ======== ======== ======= ======= ========= ========
1.0   default      default      default      default  11.3     24.4    61,196  918       -0.007
A     buf_16       buf_4, 8     default      default  7.88     20.9    50,927  1,038     -0.214
B     buf_8        buf_2, 4     default      50 um    5.33     18.3    28,149  1,021     -0.110
C     buf_8        buf_2, 4     buf_4        80 um    4.65     17.6    26,218  1,026     -0.130
D     buf_4        buf_2, 4     buf_2        60 um    3.64     16.6    17,469  1,153     -0.342
E     as C         as C         as C         as C     4.65     17.6    26,218  1,026     -0.130
F     as C         as C         as C         as C     4.64     17.6    26,218  1,022     -0.273
G     buf_4        buf_4        buf_4        80 um    4.03     17.0    18,503  1,059     -0.320
H     as C         as C         as C         as C     4.88     17.9    27,180  1,039     -0.464
I     as C         as C         as C         as C     4.65     17.6    26,218  695       -0.200
===== ============ ============ ============ ======== ======== ======= ======= ========= ========

Trees E, F, H and I are tree C with one change each: E adds
``-balance_levels``, F ``-tree_buf buf_4``, H puts 100 um between
buffers, and I orders the scan chains by clock leaf (section 2).

Trees D and G spend 0.6 to 1.0 mW less than C, but their weaker trunks
add 0.2 ns of insertion delay and left the slow corner 0.2 ns further
from closing after repair. ``-balance_levels`` and ``-tree_buf`` changed
nothing, because the tree builder uses the root buffer for every level
above the leaves, including each gated branch. Tree C was taken. Its
largest arrival is 2.25 ns against 1.89 ns (typical), and the SRAM clocks
stay at 0.45 ns.

2. Scan order
=============

The chains were stitched by location after global placement, before the
tree exists, so neighbours in a chain often hung on different leaves or
gated branches. With tree C, 439 of the 1,026 hold cells fed scan inputs
only. Each chain is now ordered again once the tree is built: it keeps
its flops and its last flop, and the rest are taken leaf by leaf, with the
leaves in 40 um bands by their centre. Of the 4,536 scan inputs 4,072
moved, the steps between leaves fell to 325, 316, 263 and 19 in the four
chains, and the hold cells on scan paths fell to 120 (tree I).

The hold cells of tree I by cause are listed below, from the cells'
output loads and input drivers.

=========================================== ======
Cause                                       Cells
=========================================== ======
Output ports (``out_*``, ``thru_*_out*``)   226
Input ports ``in_*``                        113
Input ports ``thru_fwd_in*``                137
Scan paths                                  120
Flop to flop in function                    75
Other, fewer than five cells a cause        24
=========================================== ======

Port budgets account for two thirds. Their hold sides come from the flat
timing of the top, so they stay until the bus plan moves them.

3. What was not checked
=======================

The trees were judged at clock tree synthesis only. Only tree I was routed
(section 7 of the specification gives the routed figures), and the clock
slew limit of sign-off was not read for the other trees.
