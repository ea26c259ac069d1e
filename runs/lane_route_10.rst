.. ===========================================================================
.. lane_route_10.rst    Signature store enable path, cause and first fix
.. ===========================================================================

==================
Run lane_route_10
==================

The lane's worst setup path runs from ``u_ingress.period_line[1]`` to the
signature store's ``A_MEN`` (``u_memory.u_signature.u_macro``). On the
1.1 lane it was closed only by the three repair rounds after detailed
routing. This run read the path in the routed 1.1 lane (release build
release_1_1_3, commit f7fb33d), added the RC comparison as a make target
with its two targets, and tried one placement fix up to global route on
6 threads. No detailed route, repair round or sign-off run was made from
the fix, so the lane's repair rounds stay as in 1.1.

1. The path in the routed 1.1 lane
==================================

``make lane-rc-compare LANE_RC_BUILD=build/base11`` compared the global
route estimate of ``9_global_route`` with the extraction of
``10_detail_route`` of that build (``lane_route_10_rc_compare.txt``):

.. code-block:: text

   u_memory.u_signature.u_macro/A_MEN  u_ingress.period_line[1]$_DFFE_PP_/Q  +0.059  +0.038  -0.021  FAIL under +0.500
   u_memory.u_signature.u_macro/A_REN  u_ingress.period_line[1]$_DFFE_PP_/Q  +0.561  +0.572  +0.011  PASS
   endpoints in both: 378, extracted less estimated: median +0.111, worst -0.176, best +0.517

On the 1.1 lane the extraction agrees with the estimate on this path. The
drops of 0.4 to 0.5 ns that lane_route_4 and lane_route_5 step A
recorded came from Metal5, which the platform estimates at 0.086 fF/um
against 0.214 fF/um extracted, and the lane has estimated Metal5 at the
fitted value since lane_route_5 step B. What the path misses is the
second target, +0.5 ns after detailed routing.

The stages of the extracted path, with their placement, are given below
(slow corner, um from the lane's origin). The signature store is R0 at
(2.34, 1357.02) to (598.82, 1475.80). Its pins face pair B, the channel
from y = 1258.78 to 1353.24 west of the mouth at x = 791.62, and the inner
column lies east of the mouth.

======================================= ================ ================ ========= ===================================
Stage                                   Cell             Place            Delay ns  Output net as routed
======================================= ================ ================ ========= ===================================
``period_line[1]`` clock pin            sdfrbpq_2        (986.9, 638.8)   3.021     clock arrival
``period_line[1]``, rebuffer, 2 fanout  buf_2            to (1052, 798)   1.506     Metal4 204 um, then a fanout tree
10 logic levels of the candidate check  nand, nor, a21oi (1000-1080,      2.423     short, within the cone
                                                          780-890)
``_21142_``                             nand3_1          (957.1, 888.3)   0.304     Metal3 91, Metal4 48 um
``wire5414``                            buf_8            (866.9, 945.0)   0.275     Metal2 319, Metal3 275 um, 8 vias
``wire5413``                            buf_8            (592.8, 1262.5)  0.229     Metal3 298, Metal2 14 um, 6 vias
``_21146_``, buffer, ``_21148_``        nand3, buf_4,    (274-299,        0.575     in pair B
                                        nor3_2           1273-1304)
``_21150_`` to ``A_MEN``                a21o_1           (292.3, 1281.4)  0.261     Metal2 74 um to (295.4, 1357.2)
``A_CLK`` of the signature store        two buf_8        pair B           0.535     clock arrival
======================================= ================ ================ ========= ===================================

The long net does not detour. Each of its two repeated segments is within
2% of its Manhattan length, and the detailed route carries no antenna
diode on it.
Three things set the slack:

* The signature store's clock leads the launching register by 2.486 ns
  (0.535 against 3.021 ns), because the macro clocks are fed ahead of the
  register tree, whose root holds ten ``delaybuf`` stages of about 0.1 ns.
* The cone that decides the enable (1,039 cells, median place (1048, 847))
  sits in the inner column between ``period_line`` and the ring tags, and
  its result crosses about 1.05 mm to the pins (0.504 ns in the two
  repeaters alone).
* With ideal clocks the placement stages saw the path at +0.231 ns
  (``7_place``), one of the lane's six worst, while the built tree takes
  2.5 ns from it. The repair after the tree and at global route recovered
  it to +0.010 ns by sizing and buffering on a placement made without it.

A bound for what placement can buy was read on the 1.1 ``9_global_route``
with the wire resistance and capacitance set to nearly zero: the data
path from the clock pin falls from 6.75 to 4.24 ns, so wire costs 2.5 ns
of it. A trial that moved the cone and the ``period_line`` registers 150
to 450 um north, toward the mouth of pair B, without buffering again made
``A_MEN`` worse at the placement estimate (+0.645 ns before, +0.017 ns at
150 um, -1.729 ns at 450 um), because the cone's ring-tag and fanout nets
grow by more than the crossing shrinks.

2. Fix tried: the SRAM clock lead modelled at placement
=======================================================

Global placement and placement repair were given the lead of the built
tree: a clock latency of -3.0 ns on every macro ``A_CLK`` (2.5 ns of lead
and 0.5 ns of the target margin), so that the timing-driven placer and
the setup repair see the path as the tree will make it. The lane was run
from the floorplan to global route.

================================= ============ =====================
Figure, slow corner               1.1 lane     Clock lead modelled
================================= ============ =====================
``A_MEN`` slack, placement        +0.231 ns    -0.046 ns (3.0 ns lead)
Setup WNS after the clock tree    -0.044 ns    +0.039 ns
``A_MEN``, global route estimate  +0.010 ns    -0.064 ns
``scored_line[1]``, global route  +0.585 ns    +0.005 ns
Setup WNS, global route           +0.010 ns    -0.064 ns
Hold WNS fast, global route       +0.050 ns    +0.047 ns
Design area, global route         1,326,585    1,326,957 um2
================================= ============ =====================

The placement repair could not take the modelled 3.0 ns (it stopped at
-0.046 ns), and the placer did not move the cone toward pair B. After
global route the path read 0.074 ns worse than in 1.1 and the scorer's
``scored_line`` registers lost 0.58 ns, so the change was taken out and
nothing of it is committed. Detailed routing was not started.

3. Not done
===========

The path was not fixed, so the three repair rounds after detailed
routing stay, with their 1.1 reasons and times (round 1: 218 s and a
175 s antenna stage; round 2: 257 s and 35 s; round 3: 198 s and 35 s).
In 1.1 the first round took the path from +0.038 to +0.212 ns by
estimate, its antenna stage (60 diodes) and a ``sg13g2_buf_1`` fanout
buffer of that round on a 256 fF net left -0.927 ns, and the second and
third rounds brought it to -0.006 and then +0.175 ns at sign-off. No
lane build, sign-off timing run or ``lane-build`` was made in this run.

Two causes remain open. The cone's distance to the pins is set by
``period_line``, which also feeds the capture address in pair A, so a
copy of that register kept apart in synthesis and placed at the mouth of
pair B with the candidate check is the change that would shorten the
crossing, and it is an RTL change. The clock lead is larger than the
macro inputs need: hold at the ring bank's inputs reads +1.188 ns at the
slow corner after the tree, and the read registers keep +3.383 ns of
setup, so feeding the signature store's clock later would give the path
part of its 2.5 ns back. That is a change to the clock tree stage.
