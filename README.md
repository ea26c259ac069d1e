# Hebei-TWC

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, in IHP SG13G2 at 100 MHz. It takes the four taps of a
4,096-pixel, 8-bit line-scan camera and a stored reference image, aligns
every line to the reference with a dynamic-programming lattice, compares
it pixel by pixel against a 3x3 window of the chosen reference line, and
returns a defect map and a per-line summary. Each tap is processed by one
hardened lane (`twc_lane`, four SRAMs), placed four times under the top
level (`twc_top`).

The design at commit 2ed24b0 is signed off: one `make signoff` from a
fresh clone with an empty build folder (run `signoff_run_6`, 1 h 43 min)
rebuilt both levels to GDS, ended SIGNOFF PASS on each level in its
recorded run, and passed every check of the project's own: flat timing,
scan shift, the four-state run, the netlist latency on every lane, the
signature store's enable path before the lane's repair round (+0.997 ns
extracted against +0.5 ns), the antenna ratios of the streamed top with
the lanes' and SRAMs' metal and gates (no marker), and the 5 um beside
every TopMetal2 strap. That commit gives every input port of both
levels, every SRAM input that a logic cell drives, every lane input and
every gate that a lane drives a diode of its own beside it, and the last
antenna rounds of both levels repair every net within 20% of the kit's
ratio (specification, sections 8 and 8.3); the lane's flow holds the
signature store's pins 0.7 ns inside sign-off's uncertainty and ends its
global route with a closing setup repair (section 7.5). Its RTL is that
of commit f9ad792, which carries the spare cells and the signature
store's clock of release 1.2 and mends three RTL defects: the newest
candidate's cost at WINDOW 7 and 9, the main reset's clear of the top's
input frame bit under lane 0's ring stop, and the ring reset's clear of
`apply_ready` under the four registers that take `line_apply`
(`runs/mend_1.rst`). Later commits change only comments of the lane's
flow constraints and global-route stage, the pending list, run records
and documents. The
commit has not been released. Release 1.1 (commit f7fb33d, run `release_1_1_3`)
is the latest release, and releases 1.2 and 1.2.1 were rehearsed but not
released (section "Releases 1.2 and 1.2.1"). The RTL is that of Release
1.0 (frozen at commit c889140) with the mends. The lane is 1,170.24 x
1,610.28 um (1.884 mm2) and the die 2,420.16 x 3,630.24 um (8.786 mm2,
ratio 1.5).

![twc_top, routed in run signoff_run_6: four lanes above the south band of port registers, stations and line timer](runs/signoff_run_6_top.png)

## Targets and results

The table gives each target of the specification against Release 1.1 (run
`release_1_1_3`, commit f7fb33d) and the signed-off commit 2ed24b0 (run
`signoff_run_6`). The rows of the RTL tests (late reference lines, reset
splits, register paths between the resets) come from runs `mend_1` and
`window_tests_1` on the same RTL. The runs' records are in `runs/`
(`runs/release_1_1.rst` and `runs/signoff_run_6.rst` name each step), and
`runs/signoff.csv` holds the figures of `signoff_run_6`. Release 1.0's
figures are in `runs/release_1.rst`, those of commit f9ad792 in
`runs/signoff_run_3.rst`, and those of commit a936dc5, whose antenna and
signature-path checks failed, in `runs/signoff_run_5.rst`.

| Target | Specification | Release 1.1 | 2ed24b0, `signoff_run_6` |
|---|---|---|---|
| Lane power at the workload, sign-off | at most 20.0 mW (goal of `signoff/twc_lane.toml`) | 18.03 mW | 18.48 mW |
| Lane clock network power | given, against 11.5 mW | 4.84 mW | 4.98 mW |
| Block power at the workload | given, against 108.0 mW | 80.53 mW | 82.84 mW |
| Lane utilization, plan's basis | at most 52.0% | 46.2% (71.1% on sign-off's basis) | 49.6% (72.8%), spare cells 1.65 points |
| Lane cell area, routed | none | 465,586 um2 | 498,878 um2 |
| Spare cells | a mix within reach of every register group | none | lane 1,302 (16,598 um2), top 1,152 (14,762 um2) |
| Signature enable path, extracted before repair | at least estimate - 0.1 ns and +0.5 ns | +0.038 ns (estimate +0.059) | +0.997 ns (estimate +0.629) |
| Throughput | 625 cycles per line | 625 | 625 |
| End-to-end latency, RTL | at most 5,012 cycles, same on every lane | 5,012, spread 0 | 5,012, spread 0 |
| End-to-end latency, final netlists | as above | 5,012 on every lane from four start states, spread 0 | same |
| Late reference lines at WINDOW 7 and 9 | scored over the complete line (Interface Manual, section 3.5) | not tested | 5 runs pass; every one fails before the mend |
| Frame and apply bits at a reset of the other domain | taken whole by every register | not tested | no split in 1,600 falls; 16 splits before the mend |
| Register paths between the two resets | none that the rule forbids | not checked | none; 59 rows under 2 waivers with reasons |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 | 15,997 |
| Lane outline, goal | at most 1,884,500 um2 | 1,884,414 um2 (1,170.24 x 1,610.28 um) | same |
| Die outline, goal | ratio 1.5, at most 8,786,000 um2 | 2,420.16 x 3,630.24 um, 1.5000, 8,785,762 um2 | same |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | same |
| Lane routing | no overflow, no DRC | GR overflow 0; DR 0 after 5 passes; sign-off DRC 0 | GR overflow 0; sign-off DRC 0 |
| Lane setup, sign-off | no negative slack | +0.175 ns (func, slow); +2.998 ns (shift, slow) | +0.664 ns; +2.834 ns |
| Lane hold, sign-off | no negative slack | +0.050 ns (func and shift, fast) | +0.023 ns |
| Lane antennas, electrical | none | none | none |
| Lane static IR drop | at most 2.0% | 0.084% at 18.0 mW | 0.110% at 18.5 mW |
| Lane clock, sign-off (slow) | sign-off's clock limits | mean arrival 2.889 ns, skew 0.980 ns, port registers 0.502 ns | 2.981 ns, 1.405 ns, 0.231 ns |
| Lane mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (28 checks); at the release 29 | SIGNOFF PASS (28 checks) |
| Top setup, sign-off | no negative slack | +0.939 ns (func, slow); +7.181 ns (shift, slow) | +0.880 ns; +7.490 ns |
| Top hold, sign-off | no negative slack | +0.142 ns (func and shift, fast) | +0.159 ns |
| Top routing, DRC, LVS, antennas | pass | pass (0 router markers, 0 DRC) | pass (0, 0) |
| Antenna ratios of the streamed top, lanes' and SRAMs' metal and gates included, a diode or driver counted from the metal that joins it (`top-antenna-gds`) | under the kit's 200 at every layer | not checked | pass, no marker; 13 gates at 202.1 to 203.5 on a936dc5 (`signoff_run_5`) |
| TopMetal2 space beside lines wider than 5 um over runs of more than 50 um (kit's TM2.bR, `top-wide-space`) | at least 5 um | not checked (straps 4 um apart) | pass (straps 5 um apart); 61 markers on the rebuilt 4475e66 |
| Top static IR drop | at most 1.0% | 0.131% at 80.5 mW | 0.131% at 82.8 mW |
| Top mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Top size | about 9,000 logic cells (estimate) | 1,963 | 2,066 |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (29 checks); at the release 30 | SIGNOFF PASS (29 checks) |
| Flat timing, routed, sign-off parasitics, both modes, both corners | no negative slack, every lane pin group inside its budget | setup +0.198 ns, hold +0.050 ns; every group inside its own mode's budget | setup +0.672 ns, hold +0.028 ns; every group inside its own mode's budget |
| Flat timing, typical corner | no negative slack | func +2.492 / +0.105 ns, shift +7.885 / +0.105 ns | not run (`make release` only) |
| `scan_en` timed in shift mode | at both levels and flat | timed; flat shift setup +2.638 ns, hold +0.523 ns (slow) | timed; flat shift setup +3.153 ns, hold +0.728 ns (slow; scan group) |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`); top 6,228, 6,227, 6,227, 363 | lane 1,503, 1,504, 1,504 (`clk`), 77 (`ring_clk`), each ending on the register tree; top 6,317, 6,321, 6,327, 373 |
| Four-state after reset | no control output unknown | none in 5,000 samples | none in 5,000 samples |
| Line and branch coverage | 90% each | lane 100%, 99.2%; top 100%, 99.4% | same |
| Hand-off set and its bad-input checks | pass on the release build | both passed (`handoff_7`) | not run (`make release` only) |
| Whole rebuild | one clean run, every step passing | `make release`, 2 h 0 min | `make signoff`, 1 h 43 min, every step passing |

Runs of Release 1.1: `lane_route_9`, `lane_signoff_7`, `lane_release_4`,
`top_route_12`, `top_signoff_9`, `top_release_4`, `flat_routed_13`,
`flat_typical_3`, `gate_final_8`, `handoff_7`, and the lane's cell classes
in `runs/lane_classes_1_1.txt`. The steps of `signoff_run_6` and their
lines are in `runs/signoff_run_6.rst` and `runs/signoff_run_6.txt`, the
defects' tests before and after the mend in `runs/mend_1.rst`, and the
layout checks of the rebuilt commit 4475e66 in `runs/antenna_1.rst`.

The mends add to each lane 51 delay flops of status samples and four
synchronizer flops (the top 81 and four), and with the spare cells they
take the lane from 46.2% to 49.2% on the plan's basis; the antenna
diodes take it to 49.6%. The newest
candidate's copy at WINDOW 7 and 9 is not built at WINDOW 5.

The lane's power went from 24.94 to 18.03 mW, almost all of it in the
clock network: the trees are built from `sg13g2_buf_8` trunks and
`sg13g2_buf_4` leaves in clusters of 8 within 80 um, with no dummy loads
(specification, section 8.1; run `lane_cts_2`). Tie cells are shared, one
per 8 tied pins within 30 um (section 8.2: 1,050 in place of 5,004), and
the scan chains are ordered again by clock leaf once the tree is built,
which took the hold buffers after the tree from 1,026 to 695 on the
placed lane. Routed, the lane's cells take 465,586 um2 against 536,402:
clock buffers 26,285 against 61,196 um2, ties 7,620 against 36,317, hold
buffers 13,145 against 17,244.

## Releases 1.2 and 1.2.1

Release 1.2 adds spare cells in the base layers and moves the signature
store's clock; release 1.2.1 is a metal-only ECO on the routed 1.2 lane
(specification, sections 7.4, 7.5 and 13). Neither has been released.
Both are built from commit 445f30d, where
`git checkout 445f30d && make release RELEASE_RUN=NAME` on a fresh clone
with an empty build folder makes release 1.2 and then 1.2.1 in one run of
about 4 h; that clean run has not been made. The 1.2.1 patch, stage and
sign-off configurations (`eco/`, `flow/lane/eco_metal.tcl`,
`signoff/twc_lane_eco.toml`, `signoff/twc_top_eco.toml`) stay in the tree
but outside the build and CI since then, because the RTL after that
commit differs from 1.2's in its resets. The figures below come from the
rehearsal build `rehearsal_1_2_b` at commit 4e31175
(`runs/rehearsal_1_2.rst`), which rebuilt both levels with make on the
working build and ran the 1.2.1 chain on its lane; its top was built
again at commit 2353315, whose route stage takes up to six antenna rounds.
It is not a release build.

| Target | Specification | Release 1.1 | 1.2, rehearsal | 1.2.1, rehearsal |
|---|---|---|---|---|
| Lane power at the workload, sign-off | at most 20.0 mW | 18.03 mW | 18.08 mW | 18.06 mW |
| Lane clock network power | given | 4.84 mW | 4.89 mW | 4.89 mW |
| Lane utilization, plan's basis | at most 52.0% | 46.2% (71.1%) | 48.2% (72.1%), spares 1.65 points | same cells |
| Spare cells | a mix within reach of every register group | none | lane 1,302 (16,598 um2), top 1,152 (14,762 um2) | 16 used in the lane |
| Signature enable path, extracted before repair | at least estimate - 0.1 ns and +0.5 ns | +0.038 ns (estimate +0.059) | +0.745 ns (estimate +0.512) | n/a |
| Repair rounds after detailed routing | given | 3 | 1 | none (metal only) |
| Lane setup / hold, sign-off | no negative slack | +0.175 / +0.050 ns | +0.557 / +0.049 ns | +0.557 / +0.049 ns |
| Lane static IR drop | at most 2.0% | 0.084% | 0.074% | 0.074% |
| Lane sign-off, whole | SIGNOFF PASS | PASS | PASS (29 checks) | PASS (30 checks, `frozen` included) |
| Metal-only change | no cell added, removed, moved or resized | n/a | n/a | 0, 0, 0, 0; 66 nets rerouted; Metal1 to Metal5 only |
| Lane mutants | 26 of 30 | 28 of 30 | 28 of 30 | 27 of 30 |
| Top setup / hold, sign-off | no negative slack | +0.939 / +0.142 ns | +1.082 / +0.175 ns | +1.082 / +0.175 ns; `frozen` 22 of 22, no net rerouted |
| Top sign-off, whole | SIGNOFF PASS | PASS | PASS | PASS (31 checks, `levels` on the 1.2.1 lane) |
| Flat setup / hold | no negative slack, pin groups in budget | +0.198 / +0.050 ns | +0.557 / +0.049 ns, every pin group inside its mode's budget | +0.557 / +0.049 ns, every group inside its budget |
| Latency on the final netlists | 5,012 on every lane, spread 0 | 5,012, 0 | 5,012, 0 | 5,012, 0, with the 1.2.1 testbench, which fails on the 1.2 netlists |
| Scan shift, four-state | every chain, no unknown | pass | pass | pass; top chains 6,226, 6,227, 6,229, 363 |

The spare cells are 1,302 in the lane (80 groups at a 100 um pitch over
the inner column and both pair channels, and a group of 16 `sg13g2_and2_1`
at the defect-map registers; 16,598 um2, 1.65 points of the plan's
utilization) and 1,152 in the top's south band (72 groups, 14,762 um2).
Their inputs are on shared tie cells and their outputs open, they are
fixed and dont-touch, and `flow/common/check_spares.tcl` holds every one
to its placed name, cell and place at the end of both levels. No sign-off
check objected to them, so no `[[allow]]` entry was added.

The signature store's enable path (`u_ingress.period_line[*]` to
`u_memory.u_signature.u_macro/A_MEN`) read +0.038 ns extracted in 1.1,
because the macro clock led its registers by 2.5 ns. The signature store
now takes its clock from the end of the register tree's root delay chain
(lead about 1.5 ns, above its 1 ns input hold), and the flow's
constraints hold its pins 0.6 ns inside sign-off's uncertainty (0.7 ns
from commit 33e8640). After
detailed routing, before any repair round, the path reads +0.512 ns
estimated and +0.745 ns extracted in the rehearsal and +0.570 and +0.711
ns in `signoff_run_3` (`make lane-rc-compare`), and the lane takes one
repair round in place of three. With the SRAM input diodes and the 0.6 ns
margin it read +0.201 and +0.477 ns in `signoff_run_5`, under the
+0.5 ns target; with the 0.7 ns margin +0.629 and +0.997 ns in
`signoff_run_6`.

## Release 1.1

Release 1.1 is built from commit f7fb33d. Run `release_1_1_3` was one
`make release RELEASE_RUN=release_1_1_3` on a fresh clone of that commit
with `build/` a link to an empty folder, on a 15-core machine with 47 GB.
Its total wall time was 7,259 s (2 h 0 min), and every step passed. `tb/pending` holds
the locked row `*` alone. The steps are listed below with their pinned
threads (`runs/release_1_1_3.txt`).

| Step | Threads | Wall | Result |
|---|---|---|---|
| lane-build | 12 | 2,309 s | `lane_route_9`, GDS and views |
| lane-utilization | 1 | 14 s | 46.2% on the plan's basis |
| top-build | 8 | 661 s | `top_route_12`, GDS and views |
| lane-signoff | 4 | 1,937 s | `lane_signoff_7`, SIGNOFF PASS |
| top-check | 1 | 2 s | floorplan and scan targets |
| gate-signoff-final | 4 | 852 s | `gate_final_8`, pass |
| top-signoff | 4 | 1,270 s | `top_signoff_9`, SIGNOFF PASS |
| flat-timing | 4 | 278 s | `flat_routed_13`, pass |
| handoff | 2 | 82 s | `handoff_7`, 23 files and manifest |
| handoff-check-bad | 2 | 33 s | every bad input failed as expected |
| lane-release | 4 | 698 s | `lane_release_4`, SIGNOFF PASS |
| lane-classes | 1 | 6 s | `runs/lane_classes_1_1.txt` |
| flat-typical | 2 | 152 s | `flat_typical_3`, pass |
| top-release | 4 | 1,347 s | `top_release_4`, SIGNOFF PASS |

Two earlier builds of 1.1 failed and were fixed before it
(`runs/release_1_1.rst`, section 1): `release_1_1` at f24b71a (a lane
setup miss of 0.006 ns after the ECO rounds, the `test_mode` net
unbuffered at the top, the scan record of the lane, the top's tree
balanced to the lane's latest register, and the hand-off's budget table
without modes) and `release_1_1_2` at 9eaacb2 (the hand-off's view check,
which took the views' clock tree path for the tree's delay). The lane,
top and flat figures of `release_1_1_2` equal those of `release_1_1_3`.

The lock check reads N/A in a clean clone, which has no locked copy beside
it; `signoff lock` in the working checkout passed. At a release of over
10,000 cells sign-off leaves out the kit's extra DRC rules; the lane's
recorded run ran them and passed.

## Release 1.0

Release 1.0 is built from commit 0e03028 (run `release_1`, 7,321 s, every
step passed; `runs/release_1.rst`). Its commit builds as it stands.

## Deliverables

The hand-off set and the documents that go with it are listed below with
the run behind each. All come from commit f7fb33d (Release 1.1). No
hand-off set has been made of commits f9ad792, a936dc5 or 2ed24b0, whose
`make signoff` does not write one.

| Deliverable | Where | Run |
|---|---|---|
| Lane and top GDS, abstract LEFs, Liberty at three corners, netlists, SPEF per corner, SDC per mode, lane port budgets as CSV, manifest | `make handoff` into `build/handoff/`; manifest kept as `runs/handoff_7_manifest.csv` | `handoff_7` on `lane_route_9` and `top_route_12` |
| Per-lane port budgets, derived from the bus plan, with a budget per mode for the scan pins and `scan_en` | `signoff/twc_lane.toml`, `constraints/twc_lane.common.sdc`, and `twc_lane_port_budgets.csv` in the hand-off set | bus plan, section 5; checked by `flat_routed_13` |
| Flat timing with extracted parasitics across top and lanes, slow and fast, and typical | `make flat-timing`, `make flat-timing-typical`; `runs/flat_routed_13.txt`, `runs/flat_typical_3.txt` | `flat_routed_13`, `flat_typical_3` |
| Bus plan: each bus's route, layers, stations, repeaters and slack | `doc/bus_plan.rst` | survey from `flat_routed_3`, slack from `flat_routed_13` |
| Edge-to-edge latency on every lane | `make gate-signoff`, `runs/gate_final_8.txt` | `gate_final_8` |
| Integration notes | `doc/integration.rst` | figures of `release_1_1_3` |

## Using it

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command is `.ci/run`, which runs `make ci`: the model's
self-test, the check that the cases match their generator, the reset split
benches and their failing copy, the bench on both levels with coverage and
mutants on the top, the bench's runs of late reference lines at WINDOW 7
and 9 and their failing copy, the check of register paths between the two
resets with its bad inputs, the lane through global placement with its
floorplan check, and the top placed from the lane's views, each level with
its early sign-off run, and the TopMetal2 space check on its bad input.
Other targets:

| Target | Result |
|---|---|
| `make lane-place` | the lane through placement, `build/twc_lane/7_place.odb` |
| `make lane-gds` | the lane routed to `build/twc_lane/final.gds`, with `final.odb`, `final.v`, `final.def` and `final.spef` |
| `make lane-eco`, `make lane-antennas` | the ECO round and its antenna stage on the routed lane (`12_eco`, `13_antennas`) |
| `make lane-rc-compare` | the global-route estimate against the extraction after detailed routing, with the signature store's path targets (`lane-rc-compare-bad` must fail) |
| `make lane-views` | the lane's abstract LEF and Liberty views from the routed lane (`LANE_VIEW_STAGE=7_place` for the placed lane) |
| `make top-all` | the top routed, streamed out and its views written |
| `make flat-timing` | flat timing of the top with four lane netlists and their SPEFs |
| `make gate-signoff` | scan shift, four-state and netlist latency runs with their bad-input checks |
| `make signoff` | every level rebuilt to GDS, `signoff run --record` on both, and the project's own checks (the layout antenna and TopMetal2 space checks among them), in four timed phases with pinned threads; `build/signoff_summary.txt` gives each step's result and wall time |
| `make release RELEASE_RUN=NAME` | `make signoff`, then `make handoff` and its bad-input checks on that build, then `signoff run --release` on both levels into `build/release/`, the lane's cell classes and flat timing at the typical corner; every step runs even after one fails, and the summary gains those steps and the release's total wall time |
| `make window-tests`, `make window-tests-bad` | the locked bench at WINDOW 7 and 9 on cases of late reference lines from the model, and the same runs on a copy with the scorer and binner before their mend, which must fail (`tests/README.rst`, section 9) |
| `make reset-split`, `make reset-split-bad` | the frame bit and the apply bit taken by receivers clocked up to 1 ns apart while the other reset falls, on the RTL and on a copy with asynchronous assertion, which must split (`tests/split/README.rst`) |
| `make reset-paths`, `make reset-paths-bad` | every register path between the two resets at both levels, against `tests/resets/waivers.toml`, and three bad inputs (`tests/resets/README.rst`) |
| `make lane-classes` | the lane's cells by class (clock buffers, ties, hold buffers, repeaters, diodes and so on) after the tree, after detailed routing and at the end, in `build/twc_lane/classes/table.txt` |
| `make flat-timing-typical` | flat timing at the typical corner on sign-off's typical parasitics |
| `make handoff HANDOFF_RUN=NAME` | the hand-off set of both levels in `build/handoff/` from their final databases: GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, standalone SDC for `func` and `shift`, the lane's port budgets as CSV, and `MANIFEST.csv` with the run, source commit and SHA-256 of every file; it builds no level itself |
| `make top-antenna-gds`, `make lane-antenna-gds` | the antenna ratios of the streamed top (lanes and SRAMs included) or lane, read by a copy of the kit's antenna deck made at run time that counts a diode or driver only from the metal that joins it; each marker is named by the cells under it; fails on any ratio at or over 200 (specification, section 8.3); about 13 min on 6 threads for the top |
| `make top-wide-space`, `make top-wide-space-bad` | the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um) on the streamed top, and the same check on two such lines 4 um apart, which must fail, and 5 um apart, which must pass (specification, section 8) |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.

## Known issues

No check of the sign-off command or of the project fails on commit
2ed24b0 (run `signoff_run_6`), and `tb/pending` holds the locked row `*`
alone. The two project checks that failed on commit a936dc5 in
`signoff_run_5` now pass:

- `make top-antenna-gds` found no marker. On a936dc5 it found 13 hold
  buffers at 202.1 to 203.5, which the router's own check had left at
  198.3 to 199.7; the last antenna rounds of both levels now read every
  ratio at 80% of its value and stop if a net is left over 90%
  (specification, section 8.3).
- `make lane-rc-compare` read the signature store's enable path at
  +0.997 ns extracted (estimate +0.629 ns) against +0.5 ns. On a936dc5 it
  read +0.477 ns: the global-route stage's own estimate had read the path
  at its 0.6 ns margin, but its saved routes read it 0.14 ns lower and
  extraction agreed with them. The margin is now 0.7 ns, and the stage
  ends with a closing setup repair (specification, section 7.5).

The kit's recommended rule TM2.bR (`twc_top:drc:rule/TM2.bR`, 5 um beside
a TopMetal2 line wider than 5 um over a run of more than 50 um) does not
fail: the straps stand 5 um apart, and `make top-wide-space` finds no
marker (61 on the layout of commit 4475e66).

## What is closed and what is open

Closed: the specification, interface manual, design review and bus plan
(in `doc/`) and the integration notes (`doc/integration.rst`); the
reference model and its cases; the RTL of both levels at WINDOW 5, with
the newest candidate's cost held until the lattice reads it at WINDOW 7
and 9 and every reset brought into the other clock domain in step with its
clock; the testbench, locked with its cases, and the project's own runs
at WINDOW 7 and 9, reset split benches and check of register paths
between the two resets, each seen to fail on the RTL before the mend;
constraints by mode, with `scan_en` timed in shift mode at both levels and
in flat timing; the lane port budgets with a budget per mode for the scan
pins; both levels from synthesis to GDS with spare cells, antenna diodes
beside the pins of the lanes, the SRAMs and both levels' inputs, and the
lane's scripted ECO round (one round); the layout checks that the
sign-off command does not make: antenna ratios of the streamed top with
the macros' metal and gates, and the kit's recommended TopMetal2 space
TM2.bR, each seen to fail on the layout of commit 4475e66 (`antenna_1`),
and the antenna check again on that of a936dc5 (`signoff_run_5`);
sign-off of both levels of commit 2ed24b0 in `signoff_run_6`, with flat
timing at the slow and fast corners, scan shift through every chain, the
four-state run, the netlist latency on every lane, the signature store's
enable path and both layout checks passing; Release 1.0 (`release_1`,
commit 0e03028) and Release 1.1 (`release_1_1_3`, commit f7fb33d) with
their hand-off sets; CI with coverage (passed on a clean clone of commit
423a416 with an empty HOME in about 13 min; later commits change only
this README line). `tb/pending`
holds the locked row `*` alone, and there are no 'tool:' rows.

Open: no release has been made of commit 2ed24b0 (its hand-off set,
`signoff run --release` and flat timing at the typical corner are made only
by `make release`), and releases 1.2 and 1.2.1 have not had their clean
release run at commit 445f30d. Release 1.1 and the 1.2 rehearsal were
built with the top's TopMetal2 straps 4 um apart and with diodes at the
lane pins on the top's side only, and neither layout check was run on
them.

Weaknesses, none of them a sign-off miss. Each is listed with its figure
in the integration notes (section 12) or the specification (section 12.1).

- The lane's equivalence check rests on 20,000 random cycles for 32 of
  14,957 compare points, the ring tags' low bits; it is not a synthesis
  setting.
- The lane's IR-drop figure feeds it over its whole TopMetal1 stripes,
  and the top's over its TopMetal2 pins, each with ideal supplies; no run
  combines the two drops. Metal5 straps stand over the SRAMs only.
- The lane's registers spread over about 1.4 ns at the slow corner
  (sign-off's clock skew 1.405 ns in `signoff_run_6`, 0.980 ns in 1.1),
  with the port registers of `clk` within 0.231 ns of their mean; the
  clock check passes, and the top's tree is balanced to the lane's mean.
  Registers behind clock gates lead that spread, so scan chains end on
  the register tree.
- The top's Liberty views carry `write_timing_model`'s clock tree path,
  the point from which their arcs count (1.829 ns for `clk` at slow), not
  the delay to the top's registers (up to 5.202 ns); the integration
  notes give the arrivals. The hand-off's view check no longer holds that
  path to the corners' order (`runs/release_1_1.rst`, section 1).
- Mutant survivors: lane 3 of 30 and 2 of 20 in control, top 2 of 30 and
  5 of 20 in control, each with its reason in `tests/README.rst`.
- The reset mend's order between the two sides of the settings and commit
  handshakes at a ring reset rests on `ring_clk` being no faster than
  specified, and the status handshake under a main reset has no
  simulation; the WINDOW 7 and 9 runs cover late reference lines only
  (specification, section 12.1).
- Carried weaknesses: after a main reset the reloaded settings are
  compared in output lines only after the last point of the reset sweep;
  the stale ring slot of review case C1 cannot be reached from the ports
  at WINDOW 5; every flop of the kit has a reset pin, so 5,004 pins are
  tied, now through 1,050 shared tie cells.
- No clock gate was added to the RTL in 1.1, and the bus survey was not
  taken again (the top's floorplan and bus routes did not change).
