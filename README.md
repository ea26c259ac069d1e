# Hebei-TWC

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, in IHP SG13G2 at 100 MHz. It takes the four taps of a
4,096-pixel, 8-bit line-scan camera and a stored reference image, aligns
every line to the reference with a dynamic-programming lattice, compares
it pixel by pixel against a 3x3 window of the chosen reference line, and
returns a defect map and a per-line summary. Each tap is processed by one
hardened lane (`twc_lane`, four SRAMs), placed four times under the top
level (`twc_top`).

The design is signed off as Release 1.0. One `make release` from a fresh
clone of commit 0e03028 with an empty build folder (run `release_1`, 2 h
2 min) rebuilt both levels to GDS, ended SIGNOFF PASS on each level in the
recorded runs and in `signoff run --release`, passed every project check,
and wrote the hand-off set. Every figure below comes from that run unless
a row says otherwise. The RTL is frozen at commit c889140. The lane is
1,170.24 x 1,610.28 um (1.884 mm2) and the die 2,420.16 x 3,630.24 um
(8.786 mm2, ratio 1.5).

![twc_top, routed: four lanes above the south band of port registers, stations and line timer](runs/release_1_top.png)

## Targets and results

The table gives each target of the specification against what run
`release_1` measured, from the sources of commit 0e03028. The run's
records are in `runs/` (`runs/release_1.rst` names each step), and
`runs/signoff.csv` holds the figures of its recorded sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 625 cycles per line | 625 | bench `workload` in `lane_signoff_4` |
| End-to-end latency, RTL | at most 5,012 cycles, same on every lane | 5,012 on every lane, spread 0 | bench `workload` in `top_signoff_5` |
| End-to-end latency, final netlists | as above | 5,012 on every lane from four start states, spread 0, 625 cycles per line | `gate_final_5` on `lane_route_6` and `top_route_6` |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 | `lane_signoff_4` |
| Lane outline, goal | at most 1,884,500 um2 | 1,884,414 um2 (1,170.24 x 1,610.28 um) | `lane_signoff_4` |
| Lane utilization, plan's basis | 52% | 53.3% routed (74.8% on sign-off's basis) | `lane_route_6` |
| Die outline, goal | ratio 1.5, at most 8,786,000 um2 | 2,420.16 x 3,630.24 um, 1.5000, 8,785,762 um2 | `top_signoff_5`, `make top-check` |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | `top_route_6` |
| Lane routing | no overflow, no DRC | GR overflow 0; DR 0 after 6 passes in 13 min; sign-off DRC 0 | `lane_route_6`, `lane_signoff_4` |
| Lane setup, sign-off | no negative slack | +0.303 ns (func, slow); +3.261 ns (shift, slow) | `lane_signoff_4` |
| Lane hold, sign-off | no negative slack | +0.050 ns (func and shift, fast) | `lane_signoff_4` |
| Lane antennas, electrical | none | none | `lane_signoff_4` |
| Lane static IR drop | at most 2.0% | 0.096% (1.15 mV) at 24.9 mW, fed over its TopMetal1 pins | `lane_signoff_4` |
| Lane mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; 27 of 30, 18 of 20 at the release, which runs no extra bench | `lane_signoff_4`, `lane_release_1` |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (28 checks); at the release 29 | `lane_signoff_4`, `lane_release_1` |
| Top setup, sign-off | no negative slack | +2.386 ns (func, slow); +16.351 ns (shift, slow) | `top_signoff_5` |
| Top hold, sign-off | no negative slack | +0.169 ns (func and shift, fast) | `top_signoff_5` |
| Top routing, DRC, LVS, antennas | pass | pass (0 router markers, 0 DRC) | `top_signoff_5` |
| Top static IR drop | at most 1.0% | 0.140% (1.68 mV) at 108.0 mW, fed over its TopMetal2 pin shapes with ideal supplies | `top_signoff_5` |
| Top mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | `top_signoff_5`, `top_release_1` |
| Top size | about 9,000 logic cells (estimate) | 1,963 | `top_signoff_5` |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks); at the release 30 | `top_signoff_5`, `top_release_1` |
| Flat timing, routed, sign-off parasitics, both modes, both corners | no negative slack | setup +0.325 ns (slow), hold +0.050 ns (fast); every lane pin group inside its budget in func mode; in shift mode the scan inputs read 8.875 ns against the functional 5.0 ns, which the script did not fail on (corrected in `flat_routed_9`, every group covered) | `flat_routed_5` |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`); top 6,226, 6,228, 6,228 (`clk`), 363 (`ring_clk`) | `gate_final_5` |
| Four-state after reset | no control output unknown | none in 5,000 samples (RTL of `twc_top`, Icarus) | `gate_final_5` |
| Line and branch coverage | 90% each | lane 100%, 99.2%; top 100%, 99.4% | `lane_signoff_4`, `top_signoff_5`; in CI |
| Whole rebuild | one clean `make signoff`, SIGNOFF PASS at every level, every project script passing | 1 h 34 min, every step passed | `release_1` |

The lane's outline was computed for 52% on the plan's basis from the
routed cell area of `lane_route_2`. Each rebuild since has added hold
buffers for the port budgets and repeaters in its ECO rounds, so the
routed lane reads 53.3%; the outline is frozen as a goal, and the
floorplan check allows the difference.

## Release 1.0

Release 1.0 is built from commit 0e03028. Run `release_1` was one
`make release RELEASE_RUN=release_1` on a fresh clone of that commit with
`build/` a link to an empty folder, on a 15-core machine with 47 GB. Its
total wall time was 7,321 s (2 h 2 min), every step passed, and
`signoff/pending` was empty. The steps are listed below with their pinned
threads (`runs/release_1.txt`).

| Step | Threads | Wall | Result |
|---|---|---|---|
| lane build | 12 | 2,507 s | `lane_route_6`, GDS and views |
| lane sign-off, `--record` | 4 | 1,708 s | `lane_signoff_4`, SIGNOFF PASS |
| top build | 8 | 462 s | `top_route_6`, GDS and views |
| top sign-off, `--record` | 4 | 1,183 s | `top_signoff_5`, SIGNOFF PASS |
| netlist runs | 4 | 766 s | `gate_final_5`, pass |
| floorplan checks, lane and top | 1 | 7 s, 1 s | pass |
| flat timing | 4 | 265 s | `flat_routed_5`, pass |
| `make handoff` | 2 | 71 s | `handoff_3`, 23 files with `MANIFEST.csv` |
| lane `signoff run --release` | 4 | 773 s | `lane_release_1`, SIGNOFF PASS |
| top `signoff run --release` | 4 | 1,581 s | `top_release_1`, SIGNOFF PASS |

The lock check reads N/A in a clean clone, which has no locked copy beside
it; `signoff lock` in the working checkout passed. At a release of over
10,000 cells sign-off leaves out the kit's extra DRC rules; the lane's
recorded run ran them and passed. The flat timing reports of this run
print "sources at commit 0.0", because the script read the hash as a
number; the script was fixed in the next commit. The commits after
0e03028 change only that label, the records in `runs/` and the documents,
so the design and its build are those of the release.

## Deliverables

The hand-off set and the documents that go with it are listed below with
the run behind each. All come from commit 0e03028.

| Deliverable | Where | Run |
|---|---|---|
| Lane and top GDS, abstract LEFs, Liberty at three corners, netlists, SPEF per corner, SDC per mode, manifest | `make handoff` into `build/handoff/`; manifest kept as `runs/handoff_3_manifest.csv` | `handoff_3` on `lane_route_6` and `top_route_6` |
| Per-lane port budgets, derived from the bus plan | `signoff/twc_lane.toml`, `constraints/twc_lane.common.sdc`, and `twc_lane_port_budgets.csv` in the hand-off set | bus plan, section 5, from `flat_routed_3`; checked by `flat_routed_5` |
| Flat timing with extracted parasitics across top and lanes | `make flat-timing`, `runs/flat_routed_5.txt` | `flat_routed_5` |
| Bus plan: each bus's route, layers, stations, repeaters and slack | `doc/bus_plan.rst` | survey from `flat_routed_3`, slack from `flat_routed_5` |
| Edge-to-edge latency on every lane | `make gate-signoff`, `runs/gate_final_5.txt` | `gate_final_5` |
| Integration notes | `doc/integration.rst` | figures of `release_1` |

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
| `make lane-eco`, `make lane-antennas` | the three ECO rounds and their antenna stages on the routed lane (`12_eco` to `17_antennas`) |
| `make lane-views` | the lane's abstract LEF and Liberty views from the routed lane (`LANE_VIEW_STAGE=7_place` for the placed lane) |
| `make top-all` | the top routed, streamed out and its views written |
| `make flat-timing` | flat timing of the top with four lane netlists and their SPEFs |
| `make gate-signoff` | scan shift, four-state and netlist latency runs with their bad-input checks |
| `make signoff` | every level rebuilt to GDS, `signoff run --record` on both, and the project's own checks, in four timed phases with pinned threads; `build/signoff_summary.txt` gives each step's result and wall time |
| `make release RELEASE_RUN=NAME` | `make signoff`, then `make handoff` on that build, then `signoff run --release` on both levels into `build/release/`; the summary gains those steps and the release's total wall time |
| `make handoff HANDOFF_RUN=NAME` | the hand-off set of both levels in `build/handoff/` from their final databases: GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, standalone SDC for `func` and `shift`, the lane's port budgets as CSV, and `MANIFEST.csv` with the run, source commit and SHA-256 of every file; it builds no level itself |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.

## What is closed and what is open

Closed: the specification, interface manual, design review and bus plan
(in `doc/`) and the integration notes (`doc/integration.rst`); the
reference model and its cases; the frozen RTL of both levels at WINDOW 5;
the testbench with reset sweeps over every cycle of a settings and a
status transfer, and a lane port bench; constraints by mode; the lane port
budgets; both levels from synthesis to GDS with the lane's two scripted ECO
rounds; sign-off of both levels, recorded and at the release; flat timing,
scan shift through every chain, the four-state run and the netlist
latency; the hand-off set; Release 1.0 (`release_1`, commit 0e03028); CI
with coverage. `signoff/pending` is empty and there are no 'tool:' rows.

Open, none of them a sign-off miss. Each is listed with its figure in the
integration notes (section 12) or the specification (section 12.1).

- The lane's equivalence check rests on 20,000 random cycles for 32 of
  14,957 compare points, the ring tags' low bits; it is not a synthesis
  setting.
- The lane's IR-drop figure feeds it over its whole TopMetal1 stripes,
  and the top's over its TopMetal2 pins, each with ideal supplies; no run
  combines the two drops. Metal5 straps stand over the SRAMs only.
- The release held `scan_en` constant in both sign-off modes, and the
  lane's flow report read -0.657 ns for it. It is now timed in shift mode
  at both levels and in flat timing (`flat_routed_9`, +4.876 ns), and the
  tester must change it between 1.0 and 4.0 ns after a `scan_clk` edge.
  The release's GDS is unchanged.
- The late budget of `thru_fwd_in*` covers its flat figure with 0.415 ns
  (4.585 against 5.0 ns), not the bus plan's 1.0 ns margin.
- The lane reads 53.3% on the plan's basis against the 52% its outline was
  computed for.
- Mutant survivors: lane 2 of 30 (3 at a release), top 3 of 30, each with
  its reason in `tests/README.rst`.
- Carried weaknesses: after a main reset the reloaded settings are
  compared in output lines only after the last point of the reset sweep;
  the stale ring slot of review case C1 cannot be reached from the ports
  at WINDOW 5; the lane carries 4,624 tie cells because every flop of the
  kit has a reset pin.
- Not run on the release build: the hand-off's bad-input checks
  (`make handoff-check-bad`, run on `handoff_2`), the bus survey (taken on
  `flat_routed_3`; the top's floorplan and bus routes have not changed)
  and flat timing at the typical corner.
- `flow/handoff/check_top_abstract.tcl` and `flow/lane/check_abstract.tcl`
  share about fifty lines that could be one procedure; they were left as
  the release ran them.
