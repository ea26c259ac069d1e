# Hebei-TWC

Hebei-TWC is the line-scan registration comparator of a web print
inspection processor, in IHP SG13G2 at 100 MHz. It takes the four taps of a
4,096-pixel, 8-bit line-scan camera and a stored reference image, aligns
every line to the reference with a dynamic-programming lattice, compares
it pixel by pixel against a 3x3 window of the chosen reference line, and
returns a defect map and a per-line summary. Each tap is processed by one
hardened lane (`twc_lane`, four SRAMs), placed four times under the top
level (`twc_top`).

The design is at the trial-netlist stage: both levels are written at full
size, pass the testbench, and are placed. It is not routed and not signed
off.

![Placed lane, SRAM column on the west, logic column on the east](runs/lane_place.png)

## Targets and results

The table gives each target of the specification against what was
measured, with the run and the commit behind each figure. Figures at
placement use ideal clocks and placement parasitics, so they are not
sign-off figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 625 cycles per line | 625 | bench `workload` | c889140 |
| End-to-end latency | at most 5,012 cycles | 5,012 | bench `workload` | c889140 |
| Latency spread over lanes | 0 | 0 | bench `workload` | c889140 |
| Lane size | about 13,000 logic cells, WINDOW nearest it | 15,726 at WINDOW 5 (12,645 quick count) | `lane_place_1`, sign-off size check | d80aebd |
| Top size | about 9,000 logic cells (estimate) | 1,963 | `top_place_1`, sign-off count | 258cdf8 |
| Lane setup at the slow corner | WNS no worse than -0.5 ns at placement | +0.064 ns, TNS 0 | `lane_place_1` | d80aebd |
| Top setup at the slow corner | WNS no worse than -0.5 ns at placement | +2.75 ns, TNS 0 | `top_place_1` | 258cdf8 |
| Lane utilization, plan's basis | 52% | 50.7% (sign-off's basis 75.1%) | `lane_place_1` | d80aebd |
| Outline ratio | 1.5 | 1.5000 (2,332.80 x 3,499.20 um) | `top_place_1` | 258cdf8 |
| Channels between lanes | at most 30 um | 29.76 and 26.46 um | `top_place_1` | 258cdf8 |
| Pass pins across the channel | aligned | 0.000 um worst offset | `top_place_1` | 258cdf8 |
| Scan chains | per clock domain, balanced | lane 1,487 x 3 (`clk`), 75 (`ring_clk`) | scan shift simulation | f110705 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `signoff --only mutants` in CI | c889140 |
| Line and branch coverage | 90% each | 100% lines, 99.4% branches | `signoff --only coverage` | 855fdbd |
| Setup and hold, routed, both corners | no negative slack | not yet run | | |
| Static IR drop | 2.0% lane, 1.0% top | not yet run | | |
| DRC, LVS, antennas | clean | not yet run | | |

The bench and mutant figures come from `make ci` on a clean checkout of
commit c889140 with an empty build folder, which passed in 9 minutes. The
same run rebuilt both levels through placement and gave the same slacks
as the recorded runs. Its report lines are in `runs/place_excerpts.txt`.
Coverage was measured on commit 855fdbd and is part of CI from commit
334d931. `make ci` with coverage passed again on a clean checkout of
commit 93f575c, in 9 minutes, with the same bench, coverage and mutant
results. The two branches not reached are the cost clamp of the lattice
and the scan-test bypass of the reset synchronizer.

## What is closed and what is open

Closed: the Hebei-TWC Specification, the Hebei-TWC Interface Manual and
the Hebei-TWC Design Review (all in `doc/`); the
reference model at WINDOW 5, 7 and 9 with its cases; the full-size RTL of
both levels at WINDOW 5; the testbench, which passes on the RTL with
mutants above the bars; constraints by mode for both levels; the flow of
both levels through placement on the designed floorplan; the scan shift and
four-state simulations on the placed netlists; CI.

Open:

- Routing, GDS, parasitic extraction and every sign-off check that needs
  them, at both levels. The lane's clock tree meets setup (+0.009 ns) and
  hold (+0.050 ns) at both corners with the tree built, but its global
  route overflows by 6,643 in the SRAM column because logic that serves
  both SRAM pairs was placed in both pair channels (run `lane_route_1`).
  The top has no clock tree yet. No full `signoff run` has been made, so
  the design is not signed off.
- The lane views used by the top come from the placed lane without a
  clock tree, so the top's figures are estimates.
- The lane's worst path (scoring event to the scored-line register) has
  only 0.064 ns of slack at placement.
- The lane outline (1,126.56 x 1,561.14 um) replaces the plan's 1,000 x
  1,380 um because the cell area is 0.447 mm2 against the planned 0.27 mm2;
  it is fixed again at RTL freeze.
- Flat timing, the bus plan with slacks, and IR drop are not yet done.
- The mutant score over all modules meets its bar exactly (26 of 30), so
  one more survivor in another draw would fail it. The nine survivors and
  why no port shows them are listed in the Hebei-TWC Bench Cases, section 4.
- The testbench sweeps the main reset over 8 points of a settings transfer,
  not every cycle (the ring reset is swept over 36 cycles), and at WINDOW
  5 the stale ring slot of review case C1 cannot be reached from the ports,
  so the nearest reachable case is tested.
- The lane carries 4,624 tie cells on the reset pins of flops without a
  reset, because the kit has no flop without a reset pin, and its power
  grid has Metal5 straps over the SRAMs only (the plan's Metal5 straps over
  the logic stopped the grid generator with PDN-0179).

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
| `make lane-views` | the lane's abstract LEF and Liberty views for the top |
| `make top-place` | the top through placement, `build/twc_top/placed.odb` |
| `make lane-check`, `make top-check` | the floorplan and scan targets |
| `make gate-checks` | the scan shift and four-state simulations |

`build/` may be a link to a cache folder; every stage is redone only when
the content of its inputs changes.
