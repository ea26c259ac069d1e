.. ===========================================================================
.. handoff_1.rst    First run of the hand-off targets
.. ===========================================================================

==============
Run handoff_1
==============

The hand-off targets of ``flow/handoff/handoff.mk`` were run at commit
29ac02b on a build made for the purpose with two threads: the lane through
placement with its views of the placed lane (``make lane-views
LANE_VIEW_STAGE=7_place``), and the top routed on those views (``make
top-views top-gds LANE_VIEW_STAGE=7_place``). The top's GDS holds a
stream-out of the placed lane, since no routed lane existed in that build.
The top's own flow reports setup +2.496 ns at slow and hold +0.168 ns at
fast in functional mode, with 0 router markers.

1. What was run
===============

The table lists each target with the databases it read and its result.

================================= ============================== ==================================
Target                            Databases                      Result
================================= ============================== ==================================
``handoff-top-views``             top ``placed``, lane ``7_place`` both top view checks pass
``handoff-top``                   top ``final``, lane ``7_place`` SPEF scale, view and SDC checks pass
``handoff-check-bad``             as above                       all four checks fail as expected
``handoff`` without a run name    none                           stops and asks for ``HANDOFF_RUN``
``handoff``, lane ``7_place``     lane ``7_place``               stops: ``final.gds`` is missing
``handoff``, lane ``final``       lane views of ``7_place``      stops: lane views are not routed
================================= ============================== ==================================

The lane's steps on its final database (extraction, the SDC sessions on
extracted parasitics and the read-back of its SDC on its netlist) were not
run, because the lane was not routed. The same scripts ran on the routed
top. The lane's SDCs, their read-back and the port budget table were made
from the placed lane, and the manifest was written once over that set with
stand-ins for the lane's GDS, netlist and SPEFs.

2. Corner scaling of the parasitics
===================================

The lane's extraction procedure (``extract_lane_parasitics``) was first
run on the routed top. ``adjust_rc`` takes its factor against the
extracted values, so the step of 0.88 / 1.12 that the procedure applies
after 1.12 leaves the fast file at 0.786 of nominal. The hand-off
applies each factor once and checks the totals.

============ ================== ==================
Corner       Lane procedure, pF Hand-off, pF
============ ================== ==================
typ          86.111             86.111
slow         96.445 (1.120)     96.445 (1.120)
fast         67.659 (0.786)     75.778 (0.880)
============ ================== ==================
