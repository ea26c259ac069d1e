.. ===========================================================================
.. signoff_run_4.rst    Sign-off of the first antenna-diode flow, stopped
.. ===========================================================================

===================
Run signoff_run_4
===================

``make signoff`` was started on a fresh clone of commit f060066, with
``build/`` a link to an empty folder. The commit fixes a diode beside
each input port of both levels after the port buffers, gives each SRAM
input that a logic cell drives a diode at the lane's global routing,
after its timing repair, and keeps the top's diodes at the lane pins and
lane-driven gates (``antenna_1.rst`` gives the faults behind them).

==================== ======= ======== ==========================================
Step                 Threads Wall s   Result
==================== ======= ======== ==========================================
lane-build           12      1,958    GDS and views; 491 diodes placed for the
                                      ports and SRAM inputs
lane-utilization     1       12       49.5% on the plan's basis (72.8% on
                                      sign-off's), spare cells pass
lane-rc-compare      2       347      FAIL: ``A_MEN`` +0.218 ns estimated,
                                      +0.294 ns extracted, under +0.5 ns
top-build            8       468      GDS and views
lane-signoff         4       1,816    SIGNOFF PASS (28 checks): setup +0.535 ns,
                                      hold +0.037 ns, 18.50 mW
top-check            1       3        pass
top-antenna-gds      6       764      FAIL: the deck ran 745 s and wrote no
                                      report (see below)
top-signoff          4       n/a      stopped
gate-signoff-final   4       n/a      stopped
top-wide-space       1       4        pass: no TopMetal2 marker; the bad
                                      input failed as it must
flat-timing          4       338      pass in both modes at both corners
==================== ======= ======== ==========================================

The signature store's enable path missed its target because the SRAM
diodes went in after the global-route repair: their legalization moved
the logic at the SRAMs' control pins, and no repair followed. The next
commit places those diodes at placement instead (run signoff_run_5), so
the run was stopped once the lane's sign-off had passed: the top's
sign-off and the netlist runs were ended during phase 3 and give no
figure.

The antenna check ran from the project's root with relative paths, and
KLayout takes a relative report path from the layout's folder: it could
not write its report there and still exited 0. The report reader failed
the step on the missing report, as a check that cannot run must. Commit
07f560f makes the script's paths absolute.
