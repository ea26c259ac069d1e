.. ===========================================================================
.. lane_outline.rst    Lane outline against the measured cell area
.. ===========================================================================

========================
Run lane_outline
========================

The plan's lane outline of about 1,000 x 1,380 um was tried first. With the
WINDOW 7 netlist (19,770 cells) global placement stopped with GPL-0301, at
about 101% of the free core; that log was overwritten by later runs and is
not quoted. The same stages were then rerun on the WINDOW 5 netlist of
commit 53bb7ba at the plan's outline (1,000.32 x 1,380.12 um), through
global placement, in a scratch folder. The placer's own lines were:

.. code-block:: text

   [INFO GPL-0016] Core area:                  1367310.067 um^2
   [INFO GPL-0017] Fixed instances area:       901633.421 um^2
   [INFO GPL-0020] Standard cells area:        434059.249 um^2
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.9400

The cells fill 93% of what the macros and channel blockages leave, so the
placer had to raise its density to 0.94 and repair would have no room.
The cause is the cell area, not the floorplan: the plan assumed 0.27 mm2 of
placed cells, and the lane at WINDOW 5 places 0.447 mm2 after repair and
tie insertion.

The outline was therefore sized for the specification's 52% on the plan's
basis (standard-cell area over core area less macro area) from the
measured area, and kept a height that lets the die stay 1.5 times as tall
as wide. The figures before and after are given below.

=================== ================== ===================
Figure              Plan outline       New outline
=================== ================== ===================
Lane outline um     1,000.32 x 1,380.12 1,126.56 x 1,561.14
Core area um2       1,367,310          1,744,235
Plan-basis use      93% (global place) 50.7% (placed)
Sign-off basis use  n/a                75.1% (placed)
=================== ================== ===================

The outline is fixed again at RTL freeze from the routed cell area. The
WINDOW 7 stop was not reproduced.
