# Hebei-TWC

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, in IHP SG13G2 at 100 MHz. It takes the four taps of a
4,096-pixel, 8-bit line-scan camera and a stored reference image, aligns
every line to the reference with a dynamic-programming lattice, compares
it pixel by pixel against a 3x3 window of the chosen reference line, and
returns a defect map and a per-line summary. Each tap is processed by one
hardened lane (`twc_lane`, four SRAMs), placed four times under the top
level (`twc_top`).

The RTL is frozen at commit c889140. The lane is 1,170.24 x 1,610.28 um
(1.884 mm2) and the die 2,420.16 x 3,630.24 um (8.786 mm2, ratio 1.5,
south band 351.54 um). Both levels are signed off: one `make signoff` from
a fresh clone of commit 35c2ca9 with an empty build folder (run
`signoff_run_1`, 3 h 10 min on this machine's 15 cores) rebuilt both
levels to GDS and ended SIGNOFF PASS on each, with every project check
passing. The figures below come from that run unless a row says
otherwise. The commits after 35c2ca9 change the tests, the lane flow and
the documents, not the RTL; the section below lists what changed, and the
release run will rebuild both levels from them.

![Routed lane: SRAM column on the west with its two pair channels, logic column on the east](runs/lane_route_4.png)

## Targets and results

The table gives each target of the specification against what was
measured, with the run and the commit of the sources behind each figure.
The run records are in `runs/`; `runs/signoff.csv` holds the figures of
the recorded sign-off runs.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 625 cycles per line | 625 | bench `workload` in `lane_signoff_3` | 35c2ca9 |
| End-to-end latency, RTL | at most 5,012 cycles, same on every lane | 5,012 on every lane, spread 0 | bench `workload` in `top_signoff_4` | 35c2ca9 |
| End-to-end latency, final netlists | as above | 5,012 on every lane from four start states, spread 0, 625 cycles per line | `gate_final_4` on `lane_route_4` and `top_route_5` | 35c2ca9 |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 | `lane_signoff_3` | 35c2ca9 |
| Lane outline, goal | at most 1,884,500 um2 | 1,884,414 um2 (1,170.24 x 1,610.28 um) | `lane_signoff_3` | 35c2ca9 |
| Lane utilization, plan's basis | 52% | 53.3% routed (74.9% on sign-off's basis) | `lane_route_4` | 35c2ca9 |
| Die outline, goal | ratio 1.5, at most 8,786,000 um2 | 2,420.16 x 3,630.24 um, 1.5000, 8,785,762 um2 | `top_signoff_4`, `make top-check` | 35c2ca9 |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | `top_route_5` | 35c2ca9 |
| Lane routing | no overflow, no DRC | GR overflow 0; DR 0 after 22 passes in 52 min; sign-off DRC 0 | `lane_route_4`, `lane_signoff_3` | 35c2ca9 |
| Lane setup, sign-off | no negative slack | +0.332 ns (func, slow); +4.011 ns (shift, slow) | `lane_signoff_3` | 35c2ca9 |
| Lane hold, sign-off | no negative slack | +0.048 ns (func and shift, fast) | `lane_signoff_3` | 35c2ca9 |
| Lane antennas, electrical | none | none | `lane_signoff_3` | 35c2ca9 |
| Lane static IR drop | at most 2.0% | 0.098% (1.17 mV) at 24.9 mW, fed over its TopMetal1 pins | `lane_signoff_3` | 35c2ca9 |
| Lane mutants | 26 of 30 | 27 of 30 (90%), control 90%; 28 of 30 (93.3%) with the later bench | `lane_signoff_3`; `signoff run --only mutants` | 35c2ca9; cf97709 |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (28 checks) | `lane_signoff_3` | 35c2ca9 |
| Top setup, sign-off | no negative slack | +2.387 ns (func, slow); +15.995 ns (shift, slow) | `top_signoff_4` | 35c2ca9 |
| Top hold, sign-off | no negative slack | +0.171 ns (func and shift, fast) | `top_signoff_4` | 35c2ca9 |
| Top routing, DRC, LVS, antennas | pass | pass (0 router markers, 0 DRC) | `top_signoff_4` | 35c2ca9 |
| Top static IR drop | at most 1.0% | 0.141% (1.69 mV) at 108.0 mW, fed over its TopMetal2 pin shapes with ideal supplies | `top_signoff_4` | 35c2ca9 |
| Top mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), control 75%; 27 of 30 (90%), control 75% with the later bench | `top_signoff_4`; `signoff run --only mutants` | 35c2ca9; cf97709 |
| Top size | about 9,000 logic cells (estimate) | 1,963 | `top_signoff_4` | 35c2ca9 |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks) | `top_signoff_4` | 35c2ca9 |
| Flat timing, routed, sign-off parasitics, both modes, both corners | no negative slack | setup +0.355 ns (slow), hold +0.048 ns (fast); every lane pin group inside its budget, early and late | `flat_routed_4` | 35c2ca9 |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`); top 6,226, 6,229, 6,227 (`clk`), 363 (`ring_clk`) | `gate_final_4` | 35c2ca9 |
| Four-state after reset | no control output unknown | none in 5,000 samples (RTL of `twc_top`, Icarus) | `gate_final_4` | 35c2ca9 |
| Line and branch coverage | 90% each | lane 100%, 99.2%; top 100%, 99.4% | `lane_signoff_3`, `top_signoff_4`; in CI | 35c2ca9 |
| Whole rebuild | within 5 hours | 3 h 10 min, every step passed | `signoff_run_1` | 35c2ca9 |

The lane's outline was computed for 52% on the plan's basis from the
routed cell area of `lane_route_2`. Each rebuild since has added hold
buffers for the port budgets and repeaters in its ECO rounds, so the
routed lane reads 53.3%; the outline is frozen as a goal, and the
floorplan check allows the difference.

## Deliverables

The hand-off set and the documents that go with it are listed below with
the run and commit behind each.

| Deliverable | Where | Run | Commit |
|---|---|---|---|
| Lane and top GDS, abstract LEFs, Liberty at three corners, netlists, SPEF per corner, SDC per mode, manifest | `make handoff` into `build/handoff/` | `handoff_2` on `lane_route_4` and `top_route_5` | sources 35c2ca9, hand-off scripts 8be5470 |
| Per-lane port budgets, derived from the bus plan | `signoff/twc_lane.toml`, `constraints/twc_lane.common.sdc`, and `twc_lane_port_budgets.csv` in the hand-off set | bus plan, section 5, from `flat_routed_3`; checked by `flat_routed_4` | 35c2ca9 |
| Flat timing with extracted parasitics across top and lanes | `make flat-timing`, `runs/flat_routed_4.txt` | `flat_routed_4` | 35c2ca9 |
| Bus plan: each bus's route, layers, stations, repeaters and slack | `doc/bus_plan.rst` | `flat_routed_3`, `flat_routed_4` | 35c2ca9 |
| Edge-to-edge latency on every lane | `make gate-signoff`, `runs/gate_final_4.txt` | `gate_final_4` | 35c2ca9 |
| Integration notes | `doc/integration.rst` | figures of `signoff_run_1` | this commit |

## What is closed and what is open

Closed: the specification, interface manual, design review and bus plan
(in `doc/`) and the integration notes (`doc/integration.rst`); the
reference model and its cases; the frozen RTL of both levels at WINDOW 5;
the testbench with reset sweeps over every cycle of a settings and a
status transfer, and a lane port bench; constraints by mode; the lane's
early output budgets derived again from `flat_routed_3` and covered in
`flat_routed_4`; both levels from synthesis to GDS with the lane's two
scripted ECO rounds; both whole sign-off runs, SIGNOFF PASS, in one clean
`make signoff` of 3 h 10 min (`signoff_run_1`, commit 35c2ca9); flat
timing, scan shift through every chain, the four-state run and the netlist
latency in that same run; `make handoff`, run on that build
(`handoff_2`); CI with coverage. `signoff/pending` is empty.

Changed after `signoff_run_1`, so not yet part of a clean run:

- The tests: the reset sweeps (`reset_sweep`), the status reads after held
  ring resets, and the lane port bench. With them the mutant draws score 28
  of 30 in the lane and 27 of 30 in the top (run on their own at cf97709).
  The survivors left are listed with their reasons in `tests/README.rst`.
- The lane flow. The comparison of estimate and extraction on
  `lane_route_4` (`runs/lane_route_4.rst`) found the platform's Metal5
  capacitance at 0.086 fF/um against 0.214 fF/um fitted from the lane's
  own extraction, and stages above 0.8 ns of slew drifting by up to 0.78
  ns. The flow now estimates Metal5 with the fitted value and gives
  near-critical weak drivers a strong repeater at global route. The
  detailed router's last markers sat on the gated clock trees' roots,
  which the tree builder gives a double-spacing rule; that rule is now
  kept on the port clock trees only. The fast-corner SPEFs of the ECO
  rounds held 0.786 of the nominal capacitance instead of 0.88; each
  factor is now applied whole. Run `lane_route_5` tried these changes up
  to detailed route and extraction (`runs/lane_route_5.rst`).

Open, with the first fix for each:

- Release 1.0: `make signoff`, `make handoff` and `signoff run --release`
  on both levels from one fresh clone of one commit, in one piece. It
  needs about 3.5 hours and was not started in this pass, because the
  tests and flow above changed after `signoff_run_1`.
- The flow fixes were tried only up to detailed route and extraction
  (`lane_route_5`, commit 148acf7). There the lane routed in 7 passes
  against 22, and its extracted slack before any ECO met setup at the slow
  corner, +0.074 ns in the `clk` group against +0.017 ns estimated at
  global route, with every register and macro endpoint within 0.1 ns of
  its estimate or better. Taken on by hand through both ECO rounds, it
  changed 86 and 14 cells against 159 and 26, and the first round's route
  took 248 s against 3,531 s. The whole run with them waits for the
  release run.
- In the same trial the flow-only `scan_en` path group into the ring
  stop read -0.657 ns at the end (lane_route_4: -0.069 ns), after the
  antenna diodes. Sign-off holds `scan_en` at 0 in `func`; the release
  run must show that its shift mode keeps margin there.
- The lane's first ECO round routed for 59 minutes with two markers held
  for 33 passes; where they sat was not recorded in that run. The ECO and
  antenna routes now keep their markers per pass.
- The lane's equivalence check rests on 20,000 random cycles for 32 of
  14,957 compare points, the ring tags' low bits. The reason is given in
  the specification's list of weaknesses (section 12.1); it is not a
  synthesis setting.
- The lane's IR-drop figure feeds it over its whole TopMetal1 stripes,
  and the top's over its TopMetal2 pins, each with ideal supplies; no run
  combines the two drops.
- Known weaknesses carried over: after a main reset the settings that the
  lanes reload are compared in output lines only after the last point of
  the bench's reset sweep and the eight resets of its `reset` run; the
  stale ring slot of review case C1 cannot be reached from the ports at
  WINDOW 5; the lane carries 4,624 tie cells because every flop of the kit
  has a reset pin; Metal5 straps stand over the SRAMs only.

## Using it

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command is `.ci/run`, which runs `make ci`: the model's
self-test, the check that the cases match their generator, the bench on both
levels with coverage and mutants on the top, the lane through global placement with its
floorplan check, and the top placed from the lane's views, each level with
its early sign-off run. Other targets:

| Target | Result |
|---|---|
| `make lane-place` | the lane through placement, `build/twc_lane/7_place.odb` |
| `make lane-gds` | the lane routed to `build/twc_lane/final.gds`, with `final.odb`, `final.v`, `final.def` and `final.spef` |
| `make lane-eco`, `make lane-antennas` | the two ECO rounds and their antenna stages on the routed lane (`12_eco` to `15_antennas`) |
| `make lane-views` | the lane's abstract LEF and Liberty views from the routed lane (`LANE_VIEW_STAGE=7_place` for the placed lane) |
| `make top-all` | the top routed, streamed out and its views written |
| `make flat-timing` | flat timing of the top with four lane netlists and their SPEFs |
| `make gate-signoff` | scan shift, four-state and netlist latency runs with their bad-input checks |
| `make signoff` | every level rebuilt to GDS, `signoff run --record` on both, and the project's own checks, in four timed phases with pinned threads; `build/signoff_summary.txt` gives each step's result and wall time |
| `make handoff HANDOFF_RUN=NAME` | the hand-off set of both levels in `build/handoff/` from their final databases: GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, standalone SDC for `func` and `shift`, the lane's port budgets as CSV, and `MANIFEST.csv` with the run, source commit and SHA-256 of every file; it builds no level itself |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.
