.. ===========================================================================
.. rehearsal_1_2.rst    Rehearsal builds of releases 1.2 and 1.2.1
.. ===========================================================================

==============================
Runs rehearsal_1_2_a and _b
==============================

Releases 1.2 (spare cells at both levels, the signature store's enable
path fixed) and 1.2.1 (the metal-only change of the defect-map magnitude)
were rehearsed on the working build before any clean release run. Both
rehearsals started from the lane of run lane_route_11 step C (placement,
tree and routing of the same scripts) and rebuilt every later stage with
make, on a 15-core machine. Neither is a release: the clean
``make release`` from a fresh clone has not been run for 1.2 or 1.2.1.

1. rehearsal_1_2_a (commit baebd14)
===================================

The lane sign-off failed on one path, and the project's scan shift runs
failed on the spare flops. The top's sign-off was stopped when the lane
had failed.

.. code-block:: text

   lane-build           pass threads 12  wall    616 s
   lane-rc-compare      pass threads 2   wall    394 s
   lane-signoff         FAIL threads 4   wall   2153 s
   gate-signoff-final   FAIL threads 4   wall    662 s
   fail setup/func/slow_1p08V_125C: -0.5861 ns (at least 0), u_ingress.period_line[2]$_DFFE_PP_/Q to u_memory.u_signature.u_macro/A_MEN
   scan-shift-lane    FAIL  SCAN-SHIFT FAIL 80 scan flops are on no chain

The path had met both of its targets after detailed routing (+0.745 ns
extracted). The lane's one repair round then met a fanout of 9 with a
``sg13g2_buf_1`` (``fanout8709``) on a net of 0.297 pF, which the
resizer estimates without its wire. Routed, that buffer took 1.342 ns
(slew 1.872 ns). The round now bars ``sg13g2_buf_1``, ``sg13g2_buf_2``
and the delay cells from its electrical and setup repair. With only the
two buffers barred it took ``sg13g2_dlygate4sd1_1`` and ``_3`` as fanout
buffers, so the delay cells are barred too. Hold repair keeps every cell.
The chain report counted the 80 spare flops as scan flops on no chain;
it now counts them apart (``tests/gate/scan_chains.tcl``).

Every other check of the lane's sign-off passed in this run, DRC and LVS
among them, with the spare cells in place and no ``[[allow]]`` entry.

2. rehearsal_1_2_b (commit 4e31175)
===================================

The steps ran side by side from one script, with threads pinned as
listed. The 1.2.1 chain started from the lane that this run had built.

.. code-block:: text

   lane-build           pass threads 12 wall    566 s
   lane-utilization     pass threads 1  wall     12 s
   lane-rc-compare      pass threads 2  wall    373 s
   top-build            pass threads 8  wall    590 s
   eco-build            pass threads 3  wall    603 s
   gate-signoff-final   pass threads 4  wall    816 s
   lane-signoff         pass threads 4  wall   1947 s
   top-check            pass threads 1  wall      2 s
   lane-eco-signoff     pass threads 4  wall   2045 s
   top-build            pass threads 8  wall    515 s
   top-check            pass threads 1  wall      2 s
   top-eco              pass threads 1  wall      8 s
   gate-eco             pass threads 4  wall    335 s
   latency-eco-bad      pass threads 2  wall    126 s
   top-eco-signoff      pass threads 4  wall   1430 s
   top-signoff          pass threads 4  wall   1473 s
   (the second top-build and top-check ran at commit 2353315, with six antenna rounds)

The lane's figures before and after the change are given below (slow
corner for setup, fast for hold).

============================== ============== ============== ==============
Figure                         1.1            1.2            1.2.1
============================== ============== ============== ==============
Setup, func, slow              +0.175 ns      +0.557 ns      +0.557 ns
Hold, fast                     +0.050 ns      +0.049 ns      +0.049 ns
Setup, shift, slow             +2.998 ns      +2.741 ns      +2.740 ns
Power at the workload          18.03 mW       18.08 mW       18.06 mW
Clock network power            4.84 mW        4.89 mW        4.89 mW
Static IR drop                 0.084%         0.074%         0.074%
Cell area                      465,586 um2    484,877 um2    484,877 um2
Plan-basis utilization         46.2%          48.2%          48.2%
Mutants caught                 28 of 30       28 of 30       27 of 30
``A_MEN`` extracted, pre-ECO   +0.038 ns      +0.745 ns      n/a
Frozen cells changed           n/a            n/a            0
Nets rerouted                  n/a            n/a            66
Sign-off                       PASS           PASS           PASS
Top setup / hold               +0.939/+0.142  +1.082/+0.175  +1.082/+0.175
Block power                    80.53 mW       80.65 mW       80.54 mW
Top sign-off                   PASS           PASS           PASS (31)
============================== ============== ============== ==============

The metal-only stage used 16 spares (14 ``sg13g2_and2_1`` and two
``sg13g2_buf_4`` for the flags, at 21 to 69 um from their registers),
rerouted 66 signal nets and no supply net, and changed wires on Metal1
to Metal5 only. Its comparison of start and result passed:

.. code-block:: text

   cells added                    0
   cells removed                  0
   cells resized                  0
   cells moved                    0
   pins changed                   0
   signal nets rerouted          66
   supply nets rerouted          0
   layers with changed wires      Metal1 (185), Metal2 (805), Metal3 (380), Metal4 (106), Metal5 (15)
   ECO COMPARE PASS

The 1.2.1 testbench failed on the 1.2 netlists, as it must
(``latency-eco-bad``), and passed on the 1.2.1 lane in its netlist runs
(``gate-eco``):

.. code-block:: text

   LATENCY FAIL start 1: the bench failed: BENCH FAIL cycle 11523: defect map of line 8 (capture start 6000) differs, crc f261d1c6, expected 3e84b32a
   LATENCY PASS netlists of build/twc_top/final.odb and build/twc_lane_eco/final.odb, bench build/eco/src/tb/twc_tb.sv with build/eco/cases: every lane 5012 cycles (bound 5012) over 18, 18, 18, 18 lines, spread 0, 625 cycles per line
   SCAN-SHIFT PASS twc_top: chains 0 to 3 return their patterns after exactly 6226, 6227, 6229, 363 shifts

The top's first build in this run left one antenna net after its three
diode rounds (``net1134``, Metal2 ratio 251 against 200), which only the
top's sign-off found. The top's route stage now takes up to six rounds
and stops if a net is left (commit 2353315). The top was built again with
it (five rounds, no net left), and its sign-off, the 1.2.1 top step and
the later steps ran on that top. The 1.2 netlist runs
(``gate-signoff-final``) ran on the first top, whose netlist differs only
by diodes.

Flat timing of 1.2 passed in both modes at both corners with every lane
pin group inside its own mode's budget (setup +0.557 ns, hold +0.049 ns;
shift +2.160 / +0.049 ns). Flat timing of 1.2.1 passed the same way (setup +0.557 ns, hold +0.049 ns).

The lane's layout (``rehearsal_1_2_lane.png``) shows the same floorplan
as 1.1, with the spare groups among the logic.

3. Not run
==========

The rehearsal did not run the hand-off sets of 1.2 and 1.2.1 with their
bad-input checks, ``signoff run --release`` on any level, the lane's cell
classes or flat timing at the typical corner. The clean
``make release`` from a fresh clone, which builds 1.2 and 1.2.1 in one
run, has not been run.
