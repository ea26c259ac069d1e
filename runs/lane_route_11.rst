.. ===========================================================================
.. lane_route_11.rst    Signature store clock, flow margin and one repair round
.. ===========================================================================

==================
Run lane_route_11
==================

Run lane_route_10 found that the signature store's enable path
(``u_ingress.period_line[*]`` to ``u_memory.u_signature.u_macro/A_MEN``)
no longer loses slack between estimate and extraction on the 1.1 lane,
but keeps only about 0 ns because its macro clock leads the launching
registers by 2.5 ns and repair stops at the margin it is given. This run
took the signature store's clock from a later point of the tree, gave the
path a margin in the flow's constraints and cut the repair rounds. It was
made in three steps, each from the stage that changed, and the lane was
timed by the RC comparison of ``make lane-rc-compare`` before any repair
round, with the functional constraints.

1. Steps
========

Step A (commit b0975e1 with the clock change) started from the 1.1 lane's
placement and fed the signature store from the end of the ten-buffer
delay chain that the tree builder puts at the root of the register tree
(``delaynet_86_clk``), through a new ``sg13g2_buf_8`` at the macro. At the
1.1 tree's placement estimate the path moved from -0.044 to +0.882 ns,
and hold at the macro's inputs from +1.27 to +0.23 ns at slow and from
+0.48 to +0.03 ns at fast. Built through detailed routing, however, the
tree's repair gave the room back: the path reads -1.536 ns before repair
after the tree against -2.338 ns in 1.1, and repair stopped at -0.006 ns
in both.

Step B (commit 6c94fd9, spare cells merged) added the flow margin: the
signature store's clock pin is held 0.6 ns inside sign-off's 0.3 ns of
setup uncertainty in ``constraints/twc_lane.flow.sdc``. It was built
through finish with the three 1.1 repair rounds on 6 threads.

Step C (commit 7aa2e3d) moved the new clock buffer from the macro to the
tap. In step A the extracted clock reached the macro 0.27 ns earlier than
the estimate, because the 1 mm wire hung on the tap's driver, and the
buffer's delay read 0.484 ns at global route against 0.216 ns extracted:

.. code-block:: text

   estimate   2    0.272    0.146    0.166   11.220 ^ delaybuf_86_clk/X (sg13g2_buf_8)
              1    0.013    0.056    0.484   11.704 ^ signature_clock_buffer/X (sg13g2_buf_8)
   extracted  2    0.200    0.169    0.175   11.204 ^ delaybuf_86_clk/X (sg13g2_buf_8)
              1    0.010    0.038    0.216   11.420 ^ signature_clock_buffer/X (sg13g2_buf_8)

Step C ran from step B's placement through detailed routing on 4 threads
(detailed routing 2,873 s, global-route overflow 0, 0 violations after
the router's last iteration).

2. Results
==========

The two targets of the path, taken before any repair round, are met in
step C (``lane_route_11_rc_compare.txt``):

.. code-block:: text

   u_memory.u_signature.u_macro/A_MEN  u_ingress.period_line[3]$_DFFE_PP_/Q  +0.512  +0.745  +0.233  PASS
   u_memory.u_signature.u_macro/A_REN  u_ingress.period_line[3]$_DFFE_PP_/Q  +1.177  +1.317  +0.141  PASS
   endpoints in both: 373, extracted less estimated: median +0.087, worst -0.127, best +0.772

The path's figures in each step are given below (ns, slow corner).

============================ ============ ============ ============ ============
Lane                         ``A_MEN``    ``A_MEN``    ``A_REN``    ``A_REN``
                             estimate     extracted    estimate     extracted
============================ ============ ============ ============ ============
1.1 (lane_route_10)          +0.059       +0.038       +0.561       +0.572
Step A                       +0.017       -0.093       +0.329       +0.055
Step C                       +0.512       +0.745       +1.177       +1.317
============================ ============ ============ ============ ============

The lane's worst extracted endpoint of the clock group before any repair
round is +0.717 ns in step C (``thru_ret_out[29]``).

Step B's repair rounds show what the rounds still do. The figures below
are read with the flow's constraints, so the signature store's pins carry
the 0.6 ns margin.

============================ ============ ============ ============ ===========
Input of                     Setup slow   Hold slow    Hold fast    Cells
                                                                    changed
============================ ============ ============ ============ ===========
Round 1 (detailed route)     -0.107       -0.096       -0.067       94
Round 2 (round 1's diodes)   +0.089       +0.061       +0.047       22
Round 3 (round 2's diodes)   +0.110       +0.061       +0.050       4
Finish                       +0.190       +0.062       +0.050       n/a
============================ ============ ============ ============ ===========

Round 1 mends hold at both corners, the slew of SRAM address and write
pins (``u_memory.u_signature.u_macro/A_ADDR[4]`` at 0.65 ns against
0.60 ns) and one fanout of 9, which show only with extracted parasitics.
After it and its diodes the lane meets setup and hold, so the flow now
runs one round, and its antenna stage takes up to five diode rounds and
stops if a net is left.

3. Not checked
==============

Step C was not taken through the repair round, finish or sign-off; the
release build of 1.2 does that from the same scripts. Step B's sign-off
was not run. Hold at the signature store's inputs after the tree was read
in step A only (+0.23 ns slow, +0.03 ns fast at the placement estimate,
before the tree's hold repair).
