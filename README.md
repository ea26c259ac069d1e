# Hebei-TWC

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, in IHP SG13G2 at 100 MHz. It takes the four taps of a
4,096-pixel, 8-bit line-scan camera and a stored reference image, aligns
every line to the reference with a dynamic-programming lattice, compares
it pixel by pixel against a 3x3 window of the chosen reference line, and
returns a defect map and a per-line summary. Each tap is processed by one
hardened lane (`twc_lane`, four SRAMs), placed four times under the top
level (`twc_top`).

The RTL is frozen at commit c889140, the last commit that changed `rtl/` or
`tb/`. Both levels are routed to GDS on their final outlines: the lane on
1,170.24 x 1,610.28 um (1.884 mm2), computed from the routed cell area
for 52% on the plan's basis, and the die on 2,420.16 x 3,630.24 um
(8.786 mm2, ratio 1.5, south band 351.54 um). The figures below come from
the runs named in each row and the commits of their sources; the last
figures were recorded at commit 85de530.

![Routed lane: SRAM column on the west with its two pair channels, logic column on the east](runs/lane_route_3.png)

## State of the last pass

The lane was rebuilt from the floorplan on its new outline (run
`lane_route_3`) with the bus plan's port budgets, wire capacitance scaled
per corner as sign-off scales it, and two scripted ECO rounds on the
routed database (`flow/lane/extract.tcl`, `eco.tcl`, `antennas.tcl`), each
choosing repeaters from extracted slews before the resizer runs. Its whole
sign-off run (`lane_signoff_2`, `--record`) ended SIGNOFF PASS: setup
+0.226 ns at slow, hold +0.044 ns at fast, DRC, LVS, antennas and
electrical clean, IR drop 0.110%. The top was rebuilt on the new lane's
views and GDS (run `top_route_3`). Its whole sign-off run
(`--record`) ended SIGNOFF PASS. Flat timing with sign-off's netlists and
parasitics of both levels (`flat_routed_2`) then found one miss, 0.099 ns
of hold at the fast corner on the top's nine ring inputs. The top's flow
SDC now asks 0.25 ns more hold on them, and the top was rebuilt (run
`top_route_4`); flat timing on it (`flat_routed_3`) passes in both modes
at both corners. Its whole sign-off run (`top_signoff_3`, `--record`) ended SIGNOFF
PASS as well: setup +2.411 ns at slow, hold +0.093 ns at fast.

## Targets and results

The table gives each target of the specification against what was
measured, with the run and the commit of the sources behind each figure.
The run records are in `runs/`; `runs/signoff.csv` holds the figures of
the recorded sign-off runs.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 625 cycles per line | 625 | bench `workload`; lane sign-off bench | c889140 |
| End-to-end latency, RTL | at most 5,012 cycles, same on every lane | 5,012 on every lane, spread 0 | bench `workload` | c889140 |
| End-to-end latency, final netlists | as above | 5,012 on every lane from four start states, spread 0, 625 cycles per line | `make gate-signoff` on `lane_route_3` and `top_route_4` (`runs/gate_final_3.txt`) | 85de530 |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 | `lane_signoff_2` | 6e255d6 |
| Lane utilization, plan's basis | 52% | 53.0% routed (74.7% on sign-off's basis) | `lane_route_3` | 6e255d6 |
| Lane outline | 52% on the plan's basis | 1,170.24 x 1,610.28 um, 1.884 mm2 | `lane_route_3` | 6e255d6 |
| Die outline | ratio 1.5 | 2,420.16 x 3,630.24 um, 1.5000, 8.786 mm2 | `top_route_3`, `make top-check` | 6e255d6 |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | `top_route_3` | 6e255d6 |
| South band | what the rows leave under the ratio of 1.5 | 351.54 um (313.74 um on the earlier, taller lane) | `top_route_3` | 6e255d6 |
| Lane routing | no overflow, no DRC | GR overflow 0; DR 0 after 29 passes; sign-off DRC 0 | `lane_route_3`, `lane_signoff_2` | 6e255d6 |
| Lane setup, sign-off | no negative slack | +0.226 ns (func, slow); +3.927 ns (shift, slow) | `lane_signoff_2` | 6e255d6 |
| Lane hold, sign-off | no negative slack | +0.044 ns (func and shift, fast) | `lane_signoff_2` | 6e255d6 |
| Lane antennas, electrical | none | none | `lane_signoff_2` | 6e255d6 |
| Lane static IR drop | at most 2.0% | 0.110% (1.32 mV) at 24.8 mW, fed over its TopMetal1 pins | `lane_signoff_2` | 6e255d6 |
| Lane mutants | 26 of 30 | 27 of 30 (90%), control 90% | `lane_signoff_2` | 6e255d6 |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (28 checks) | `lane_signoff_2` | 6e255d6 |
| Top setup, sign-off | no negative slack | +2.404 ns (func, slow); +16.268 ns (shift, slow) | `top_signoff_2` on `top_route_3` | 9dc9672 |
| Top hold, sign-off | no negative slack | +0.059 ns (func and shift, fast) | `top_signoff_2` on `top_route_3` | 9dc9672 |
| Top routing, DRC, LVS, antennas | pass | pass (0 router markers, 0 DRC) | `top_signoff_2` on `top_route_3` | 9dc9672 |
| Top static IR drop | at most 1.0% | 0.139% (1.67 mV) at 107.5 mW, fed over its 184 TopMetal2 pin shapes per rail with ideal supplies | `top_signoff_2` | 9dc9672 |
| Top mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), control 75% | `top_signoff_2` | 9dc9672 |
| Top size | about 9,000 logic cells (estimate) | 1,963 | `top_signoff_2` | 9dc9672 |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF PASS (30 checks) on `top_route_3`, and again on `top_route_4` (setup +2.411 ns, hold +0.093 ns) | `top_signoff_2`, `top_signoff_3` | 9dc9672, 85de530 |
| Flat timing, routed, sign-off parasitics, both modes, both corners | no negative slack | setup +0.250 ns (slow), hold +0.044 ns (fast); every bus hold at least +0.079 ns; was -0.099 ns hold on the ring inputs before `top_route_4` | `flat_routed_3` | 85de530 |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`); top 6,226, 6,229, 6,227 (`clk`), 363 (`ring_clk`), each lanes 0 to 3 then the top's flops | `make gate-signoff` on `lane_route_3` and `top_route_4` | 85de530 |
| Four-state after reset | no control output unknown | none in 5,000 samples (RTL of `twc_top`, Icarus) | `make gate-signoff` | 85de530 |
| Line and branch coverage | 90% each | 100% lines, 99.2% branches (lane run) | `lane_signoff_2`; in CI | 6e255d6 |

## What is closed and what is open

Closed: the specification, interface manual and design review (in
`doc/`); the reference model and its cases; the frozen RTL of both levels
at WINDOW 5; the testbench; constraints by mode; the lane from synthesis
to GDS on its final outline of 52% on the plan's basis, with two scripted
ECO rounds, its hand-off netlist, per-corner SPEFs, abstract LEF and a
Liberty view per corner, each written in a session of its own; the lane's
whole sign-off run, SIGNOFF PASS; the top from synthesis to GDS on the
lane's views and GDS, with its whole sign-off runs SIGNOFF PASS on
`top_route_3` and `top_route_4`; flat timing with sign-off's parasitics, passing in both
modes at both corners; the bus plan (`doc/bus_plan.rst`); scan shift
through every chain of both final netlists, the four-state run, and the
netlist latency of 5,012 cycles on every lane; CI with coverage.

Open, with the first fix for each:

- The lanes' early output budgets are not covered in flat timing:
  `out_*` reads -0.455 ns at the slow corner against a `-min` of -0.1 ns,
  and `thru_ret_out*` -0.453 ns against -0.2 ns (bus plan, section 5.2).
  No hold miss follows in this run. The budgets should be derived again
  from `flat_routed_3` and the lane rebuilt with them.
- The lane's equivalence check rests on 20,000 random cycles for 32 of
  14,957 compare points (the ring tag registers), so it is not a full
  proof there; sign-off reports it as a note and passes.
- The lane reads 53.0% on the plan's basis after its two ECO rounds,
  against the target of 52% that its outline was computed for; the
  floorplan check allows it.
- The release run, `make signoff` from a clean checkout, was not made in
  one piece this pass: the lane's detailed route alone takes about 2.5
  hours on 8 threads. Every stage was run through the Makefile, but the
  lane's ECO and antenna stages ran from the detailed route of the
  previous build, whose inputs had not changed.
- The lane's IR-drop figure feeds it over its whole TopMetal1 stripes,
  and the top's over its TopMetal2 pins, each with ideal supplies; no run
  combines the two drops.
- The lane's fast-corner SPEF (`final_fast.spef`, and the fast files of
  the ECO rounds) holds 0.786 of the nominal capacitance instead of 0.88,
  because `flow/lane/parasitics.tcl` gives `adjust_rc` the step between
  two factors while the command takes each factor against the extracted
  values. This was measured by running that procedure on a routed top
  (total net capacitance 67.66 pF against 86.11 pF nominal, run
  `handoff_1`), not on a lane file. The lane's fast Liberty view and flat
  timing with `FLAT_SOURCE=flow` read that file. Sign-off extracts its own
  parasitics. `make handoff` extracts both levels again with each factor
  applied once and checks the ratios.
- Known weaknesses carried over: after a main reset the settings that the
  lanes reload are compared in output lines only after the last point of
  the bench's reset sweep and the eight resets of its `reset` run; the
  stale ring slot of review case C1 cannot be reached from the ports at
  WINDOW 5; the lane carries 4,624 tie cells because every flop of the kit
  has a reset pin; Metal5 straps
  stand over the SRAMs only (PDN-0179 over the logic); surviving mutants
  (3 in the lane's draw, 4 in the top's) are listed in the sign-off
  reports and need sharper checks in the testbench.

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
| `make signoff` | every level rebuilt to GDS, `signoff run` on both, and the project's own checks |
| `make handoff HANDOFF_RUN=NAME` | the hand-off set of both levels in `build/handoff/` from their final databases: GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, standalone SDC for `func` and `shift`, the lane's port budgets as CSV, and `MANIFEST.csv` with the run, source commit and SHA-256 of every file; it builds no level itself |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.
