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
`tb/`. Both levels are routed to GDS. The lane is routed on its frozen outline of
1,170.24 x 1,629.18 um and has had one whole `signoff run`; it has since been rebuilt on a new outline (see the next section). The top was
routed first on views of the placed lane (run `top_route_1`), then rebuilt,
routed and streamed out on the routed lane's views and GDS (run
`top_route_2`) and given one whole `signoff run`. The design is not signed
off: the misses stand in `signoff/pending` and below.

![Routed lane: SRAM column on the west with its two pair channels, logic column on the east](runs/lane_route.png)

## State of the last pass

The lane was rebuilt from the floorplan on a new outline of 1,170.24 x
1,610.28 um (five rows fewer, for 52% on the plan's basis from the routed
cell area of `lane_route_2`), with the bus plan's early port budgets in
its SDC and `signoff/twc_lane.toml`, wire capacitance scaled per corner
as sign-off does (1.12 slow, 0.88 fast), clock nets split to at most
eight loads, and a scripted ECO stage after detailed routing
(`flow/lane/extract.tcl`, `eco.tcl`, then `antennas.tcl`). Figures of
that build (commit 377cf06, `make lane-gds lane-views`): detailed route
0 violations after 29 passes; ECO from -0.758 to +0.105 ns setup at slow
with 127 changed cells; antennas 54 nets to 0 after two rounds (70
diodes); cell area 532,991 um2, 52.9% on the plan's basis (74.7% on
sign-off's). A partial sign-off run (`--only
parasitics,slack,electrical,antenna,corners`) then read setup -0.278 ns
on one endpoint, hold +0.049 ns, no antenna net, and 3 SRAM address pins
over the slew limit. The whole sign-off runs, the top on the new lane
views, flat timing and netlist latency were not rerun on this build, so
the table below still gives the figures of the earlier builds.

## Targets and results

The table gives each target of the specification against what was
measured, with the run and the commit of the sources behind each figure.
The run records are in `runs/`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 625 cycles per line | 625 | bench `workload` | c889140 |
| End-to-end latency, RTL | at most 5,012 cycles, same on every lane | 5,012 on every lane, spread 0 | bench `workload` | c889140 |
| End-to-end latency, netlists | as above | 5,012 on every lane from four start states (top placed, lanes with clock tree) | `make latency` | ce34f3e |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 | sign-off size check | d80aebd |
| Top size | about 9,000 logic cells (estimate) | 1,963 | sign-off count | 258cdf8 |
| Lane utilization, plan's basis | 52% | 50.8% routed (73% on sign-off's basis) | `lane_route_2` | cae6806 |
| Die outline | ratio 1.5 | 2,420.16 x 3,630.24 um, 1.5000 | `top_route_1` | cae6806 |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | `top_route_1` | cae6806 |
| Lane global route | no overflow | 0 (was 6,643) | `lane_route_2` | 49c865f |
| Lane setup, slow corner, sign-off | no negative slack | -0.792 ns, 14 endpoints | `signoff run` lane | 1e4b63a |
| Lane hold, fast corner, sign-off | no negative slack | -0.055 ns, 5 endpoints | `signoff run` lane | 1e4b63a |
| Lane routing, DRC, LVS, equivalence, gate-level bench | pass | pass (0 DRC markers; SRAMs as the kit's black boxes) | `signoff run` lane | 1e4b63a |
| Lane static IR drop | at most 2.0% | 0.093% (1.1 mV) at 24.4 mW, fed over its TopMetal1 pins | `signoff run` lane | 1e4b63a |
| Lane antennas | none | 2 nets | `signoff run` lane | 1e4b63a |
| Lane electrical | within limits | 5 fanout, 4 slew and 6 capacitance misses | `signoff run` lane | 1e4b63a |
| Lane mutants | 26 of 30 | 24 of 30 | `signoff run` lane | 1e4b63a |
| Top setup and hold, routed, flow constraints | no negative slack | +0.597 ns setup slow, +0.023 ns hold fast, on views of the placed lane | `top_route_1` | see the record |
| Flat timing, routed, func | no negative slack | setup -0.310 ns slow and hold -0.044 ns fast, both inside lane 1; worst bus hold -0.004 ns | `flat_routed_1` | cae6806 |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`); top 6,226, 6,226, 6,230, 363 | scan shift simulation | ce34f3e |
| Top mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `signoff --only mutants` in CI | c889140 |
| Line and branch coverage | 90% each | 100% lines, 99.4% branches | `signoff --only coverage` in CI | 855fdbd |
| Top setup and hold after the tree, on the routed lane's views | no negative slack | +0.127 ns setup slow, +0.050 ns hold fast | `top_route_2` | 035e5eb |
| Top sign-off, whole, on the routed lane's views and GDS | SIGNOFF PASS | FAIL on equiv, rtl, levels and record; timing, electrical, routing, DRC, LVS, IR drop and power pass (setup +2.340 ns, hold +0.046 ns, clock skew 0.178 ns) | `signoff run` top | 4a5ce97 |

Flat timing used the flow's own extraction (one nominal model for both
corners), not sign-off's, so its fast-corner hold figures are optimistic
where wires matter.

## What is closed and what is open

Closed: the specification, interface manual and design review (in
`doc/`); the reference model and its cases; the frozen RTL of both levels
at WINDOW 5; the testbench; constraints by mode; the lane from synthesis
to GDS on its frozen outline, with its hand-off netlist, SPEF, abstract
LEF and a Liberty view per corner, each written in a session of its own;
the top through routing; flat timing and the bus plan
(`doc/bus_plan.rst`); the scan shift, four-state and netlist latency
simulations; CI with coverage.

Open, with the first fix for each:

- Lane timing and electrical misses (table above). The routed lane has had
  no ECO yet. A scripted ECO on the routed database (timing and fanout
  repair with sign-off's parasitics, then an incremental route) is next.
- Lane antennas: 2 nets over the ratio after one repair round.
- Lane mutants: 24 of 30 in the lane's own draw against the bar of 26.
  Survivors need sharper checks in the testbench.
- The top's whole sign-off run on the routed lane's views and GDS passed
  timing, electrical, routing, DRC, LVS, IR drop and power, and failed on
  four lane scan_in pins that stitching joins to the top's chain ends
  where the RTL joins the scan_in ports (equiv and rtl), on the lane's own
  FAIL (levels) and on the missing run record. Its hold margin is thin
  (+0.046 ns).
- The lane's sign-off run ended SIGNOFF FAIL: mutants, antenna, slack and
  electrical as above, and `record`, because `runs/signoff.csv` has no row
  yet (the next whole run must use `--record`).
- The lane's port budgets derived in the bus plan (minimum input delays
  down to -0.5 ns) are not yet applied, because the lane constraints and
  `signoff/twc_lane.toml` must change together and the lane be rebuilt.
- The routed cell area gives 50.8% on the plan's basis instead of 52%; a
  core 1.2% smaller would meet it. The outline was not rebuilt again.
- The lane's IR-drop figure feeds it over its whole TopMetal1 stripes; the
  top's TopMetal2 straps join them every 60 um, so the lane figure is
  slightly optimistic and the top's own run must add its share.
- Known weaknesses carried over: the main reset is swept over 8 points of
  a settings transfer, not every cycle; the stale ring slot of review case
  C1 cannot be reached from the ports at WINDOW 5; the lane carries 4,624
  tie cells because every flop of the kit has a reset pin; Metal5 straps
  stand over the SRAMs only (PDN-0179 over the logic).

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
| `make lane-views` | the lane's abstract LEF and Liberty views from the routed lane (`LANE_VIEW_STAGE=7_place` for the placed lane) |
| `make top-all` | the top routed, streamed out and its views written |
| `make flat-timing` | flat timing of the top with four lane netlists and their SPEFs |
| `make gate-signoff` | scan shift, four-state and netlist latency runs with their bad-input checks |
| `make signoff` | every level rebuilt to GDS, `signoff run` on both, and the project's own checks |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.
