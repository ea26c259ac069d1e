.. ===========================================================================
.. antenna_1.rst    Layout checks of the rebuilt commit 4475e66
.. ===========================================================================

===============
Run antenna_1
===============

Commit 4475e66 was rebuilt from a fresh clone with an empty build folder
(``make lane-build NUM_CORES=12``, then ``make top-all TOP_THREADS=8``,
the thread counts of ``make signoff``), and the layout checks that this
run brought in were run on its GDS: the antenna check of the streamed
layout (``flow/common/antenna_gds.sh``, the target ``top-antenna-gds``)
on the top and on the lane alone, and the check of the kit's recommended
rule TM2.bR (``flow/common/wide_space.py``, the target
``top-wide-space``). The scripts were those of commit d81706e. Both checks
failed on this layout, which is what each must do on a bad input.

1. Antennas, top
================

The deck ran 690 s on 4 threads and left 42 markers on five nets, each
a lane input whose gate is a hold buffer inside the lane, placed at the
lane's south edge. The deck reports each gate's two poly fingers as two
markers, and a net over the ratio at one metal layer stays over it at
every layer above, so the five nets make the 42 markers. The figure is
the deck's cumulative ratio at the first metal layer over 200.

=========== =================== ========================= ========== ========= ==========
Lane        Pin                 Top net                   Gate       First     Ratio
                                                                     layer
=========== =================== ========================= ========== ========= ==========
``u_lane0`` ``thru_fwd_in[25]`` ``reference_data[39]``    hold8208   Metal4    264.3
``u_lane1`` ``thru_fwd_in[0]``  ``capture_data[48]``      hold8964   Metal4    257.0
``u_lane0`` ``thru_fwd_in[41]`` ``reference_data[29]``    hold8217   Metal4    237.4
``u_lane1`` ``in_cap_data[12]`` ``lane_input[84]``        hold8308   Metal3    201.9
                                                                     (Metal4   (231.7)
                                                                     up)
``u_lane0`` ``thru_fwd_in[30]`` ``reference_data[44]``    hold8134   Metal4    210.6
=========== =================== ========================= ========== ========= ==========

That build placed diodes at the top level only, one beside each lane
input pin outside the lane's edge. Each of the five nets had one, 18.5 to
38.6 um (Manhattan) from the pin: ``capture_data[48]``'s at 18.5 um,
``reference_data[39]``'s at 28.7 um, ``reference_data[29]``'s at 34.0
um, ``lane_input[84]``'s at 38.6 um. The legalizer had moved 53 of the
1,026 top-level diodes more than 20 um (28.2 um at most). A diode counts
at a layer only where a wire at or below that layer joins it, so the
diodes did not protect the gates at Metal4.

2. Antennas, lane alone
=======================

The lane's GDS alone (427 s on 3 threads) left 18 markers on two nets,
both input ports whose hold buffer lies about 100 um from the pin along
a Metal3 wire: ``in_cap_data[12]`` (``hold8308``) at 200.5 from Metal3
up and ``in_line_compare_valid`` (``hold8294``) at 201.8 from Metal4 up.
The router's own antenna check had passed every net of that lane.

3. TopMetal2 space
==================

``wide_space.py`` found 61 markers, one between the two straps of each
TopMetal2 pair: 4.00 um apart over the die's full width of 2,420.16 um,
at (1210.08, 26.34), (1210.08, 86.34), (1210.08, 146.34) and every 60 um
above, and the extra pair above the far lanes. The kit's own DRC deck,
run with its recommended rules on the table ``topmetal2`` (its log shows
``Executing rule TM2.bR``), reported no marker on this GDS, nor on a test
layout of two 6 um lines 4 um apart over 200 um, which ``wide_space.py``
fails with one marker.
