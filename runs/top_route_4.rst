.. ===========================================================================
.. top_route_4.rst    Top rebuilt with a hold margin on the ring inputs
.. ===========================================================================

================
Run top_route_4
================

The top was rebuilt from synthesis to GDS with ``make top-all
TOP_THREADS=4`` on the same lane views and GDS as top_route_3 (run
lane_route_3), at commit 85de530. The only change is in the top's flow
SDC: the ring inputs' minimum input delay is -0.25 ns instead of the func
SDC's 0.0 ns. It was built in a folder of its own (``TOP_BUILD=build/twc_top_b``)
while the sign-off run of top_route_3 read ``build/twc_top``, and moved
into ``build/twc_top`` once that run had ended.

Cause
=====

Flat timing on the sign-off outputs of lane_signoff_2 and top_route_3
(run flat_routed_2) passed everywhere except on the nine ring inputs,
which missed hold by 0.099 ns at the fast corner in both modes, at
``u_ring_stop.chain_out_data[0]``. The func SDC times the ring inputs
against the ring clock's mean register arrival (``at_mean_arrival``). In
the top's own runs that mean lies on the top's registers. In the flat
session, with the four lane netlists, it lies on a lane register
(``u_lane1/u_ring_reset.stages[0]``), whose early arrival at the fast
corner is 1.039 ns against 1.317 ns at the top's ring stop, so the input
data arrive 0.28 ns earlier relative to the capture clock. The excerpt is
in ``flat_routed_2.txt``.

Results
=======

The clock-tree stage's hold repair inserted 171 buffers (162 in
top_route_3); the nine more are on the ring inputs. Figures from the
views stage, with the flow's extraction:

================================ =================== ===================
Figure                           top_route_3         top_route_4
================================ =================== ===================
Func mode, setup slow            +2.427 ns           +2.433 ns
Func mode, hold fast             +0.071 ns           +0.108 ns
Flow constraints, hold fast      +0.066 ns           +0.062 ns
Router DRC markers, antenna nets 0, 0                0, 0
================================ =================== ===================

The layout picture is ``top_route_4.png`` in this folder.
