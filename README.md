# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list: the bank partition `kva_bank` (hardened once, placed
four times, six SRAMs each) and a top with five two-port SRAMs, in two
outlines. `kva_top_eco` is the landscape top (318 by 265 um) and
`kva_top_tall` the portrait top (265 by 318 um), 89,808 and 89,599 placed
cells with their banks.

![kva_top_tall after routing: four mirrored banks, the north band with the memories, the corridor under the north-east keep-out](doc/images/kva_top_tall_routed.png)

**Release 3.0, signed off.** Release 3.0 adds the portrait top
`kva_top_tall` for a switch die whose engine slot is 1.2 times as tall as
wide. It has the shipping part's function (`kva_top` with
`INGRESS_STALLS`) at release 2.0's speed grade, reads the same constraints,
and places the released bank unchanged, mirrored so that its ports face
the north band that holds the top's logic and memories. It was laid out at
1,000 ps from the start, with nothing added by ECO. The release run R23
rebuilt the bank, the landscape top, the ECO'd top and the portrait top
from a clean checkout of commit c173dcf with `make release`. The
sign-off command gave SIGNOFF PASS on all four with its release bars
(`--release`), every own check passed, and the hand-off views were
written. `signoff/pending` is empty.

## Releases

| Release | Change | Commit | Release run | Rebuild |
|---|---|---|---|---|
| 3.0 | Portrait top `kva_top_tall`, 265 by 318 um | c173dcf | R23 | `make release` |
| 2.0 | 1 GHz speed grade | 7764e10 | R21 | `git checkout 7764e10 && make release` |
| 1.2 | Power and area recovery in the flow | 120e10a | R18 | `git checkout 120e10a && make release` |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 | `git checkout cb15cae && make release` |
| 1.0 | First release | 86c5401 | R13 | `git checkout 86c5401 && make release` |

Each release ships the ECO'd top (`kva_top_eco`) from 1.1 on, and
`make signoff` still signs off the top without the ECO beside it. Release
3.0 ships the portrait top beside it. The landscape levels keep the
layouts and figures of release 2.0 (R21); the portrait top's figures come
from R23 unless a row names another run.

## The landscape top of 2.0 against the portrait top

Both are timed at 1.000 ns with the same constraints and bank. Logic power
is a level's `power_mw` less its `macro_power_mw` (the memories and the
four banks at the power of their own run). The goals are those of release
2.0's ECO'd top.

| Figure | Goal | ECO'd landscape top (R21) | Portrait top (R23) |
|---|---|---|---|
| Setup slack at SS, extracted, 5% OCV | at least 0 | +19.1 ps | +46.9 ps |
| Hold slack at SS, TT and FF | at least 0 | +5.9 ps | +7.1 ps |
| Flat timing with the banks' netlists, setup / hold | at least 0 | +21.9 / +5.3 ps | +40.5 / +10.1 ps |
| Power on the workload at TT | at most 209.854 mW | 199.606 mW | 199.636 mW |
| Logic power | at most 10.967 mW | 9.834 mW | 9.744 mW |
| Cell area | at most 4,883.3 um2 | 4,146.8 um2 | 4,132.1 um2 |
| Placed cells (without the banks) | recorded | 29,264 | 29,055 |
| Repair buffers (on the banks' buses) | recorded | 4,681 (2,301) | 5,281 (2,568) |
| SLVT of logic instances | at most 32% | 1.33% | 4.67% |
| Static drop VDD / VSS | 1.9% each | 1.813 / 1.514% | 1.626 / 1.849% |
| Drop of the 1 GHz grade, bank and top times 1000/900, VDD / VSS | under 3% | 2.53 / 2.21% | 2.32 / 2.59% |

The portrait top's least setup is still on `emit_ready` into the emit
queue's memories, +46.9 ps against +18.2 ps at the landscape top. Its
repair buffers grew on the egress (213 against 42) and the register port
(219 against 75), whose wires run 60 to 250 um here. R22 gives its four
floorplans, the track counts, the drop before routing and the congestion
map.

## Targets

The bank, the landscape top and the ECO'd top keep the layouts and figures
of release 2.0 (R21, rebuilt in R23). The portrait top's targets follow the
first table.

| Target | Limit | Measured, release 2.0 | Run, commit |
|---|---|---|---|
| `clk` period, all three levels | at most 1.0 ns (1 GHz) | 1.0 ns | R21, 7764e10 |
| Throughput, even keys (`FIGURE pairs_per_kcycle`) | at least 2,000 pairs per kcycle | 2,000 (2.0 G pairs/s) | R21, 7764e10 |
| Throughput, random keys | recorded | 1,529 | R21, 7764e10 |
| Throughput, one hot set with 65% of the pairs (`DISPATCH_DEPTH` 2) | recorded, derived 256 | 257 | R21, 7764e10 |
| Setup at SS, 1 GHz, extracted, 5% OCV | slack at least 0 | bank +117.7 ps, top +18.2 ps, ECO'd top +19.1 ps | R21, 7764e10 |
| Hold at SS, TT and FF | slack at least 0 | bank +7.5 ps, top +5.9 ps, ECO'd top +5.9 ps | R21, 7764e10 |
| Flat timing, top with the banks' netlists, func and shift at SS and FF | slack at least 0 | top: setup +26.2 ps, hold +5.1 ps; ECO'd top: setup +21.9 ps, hold +5.3 ps | R21, 7764e10 |
| Static IR drop per rail, bank 1.0% and top 1.9% of the 3% | 3% | bank VDD 0.46% and VSS 0.48%, top VDD 1.81% and VSS 1.51% (with and without the ECO) | R21, 7764e10 |
| Drop of the 1 GHz grade, each level's drop times 1000/900, summed | under 3% per rail | VDD 2.53%, VSS 2.21% | R21, 7764e10 |
| SLVT share of logic instances per level | at most 32% | bank 6.8%, top 1.0%, ECO'd top 1.3% | R21, 7764e10 |
| Approved cells only, fill, tap, clock-tree and hold cells included | none off the list | none | R21, 7764e10 |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | R21, 7764e10 |
| Same-set hazard check | one cycle | one cycle | R21, 7764e10 |
| Partition utilization at RTL freeze | 53% | 53.4% placed (cells and taps) | R03, 6fa7d8b |
| Bank and top die at RTL freeze | at most 12,200 and 84,300 um2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2) | R21, 7764e10 |
| Top aspect ratio | 1.2 | 1.200 | R21, 7764e10 |
| Channels between partitions | at most 12 um | 10 um | R21, 7764e10 |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | R21, 7764e10 |
| Cells, bank (estimate 22,000) | at most 44,000 synthesized logic cells | 12,177 synthesized, 15,136 placed | R21, 7764e10 |
| Cells, top (estimate 18,000) | at most 36,000 synthesized logic cells | 20,799 synthesized, 28,863 placed; with the ECO 20,970 and 29,264 | R21, 7764e10 |
| Cells, engine (about 106,000 placed) | recorded | 89,407 placed; with the ECO 89,808 | R21, 7764e10 |
| Power on the workload, TT | recorded | bank 38.7 mW, top 199.6 mW with its banks, with or without the ECO (estimates) | R21, 7764e10 |
| ECO: start cells moved or resized | 0 | 0 moved, 0 resized; 593 cells added, 192 removed | R21, 7764e10 |
| ECO: planted counter faults caught by the bench | both | both | R21, 7764e10 |
| Sign-off | SIGNOFF PASS | bank, top and ECO'd top PASS, with `--release` | R21, 7764e10 |

Portrait top, `kva_top_tall`:

| Target | Limit | Measured, release 3.0 | Run, commit |
|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | R23, c173dcf |
| Throughput, even keys, random keys, hot set | at least 2,000; recorded | 2,000; 1,529; 257 | R23, c173dcf |
| Setup at SS, extracted, 5% OCV | slack at least 0 | +46.9 ps (`emit_ready` into the emit memories) | R23, c173dcf |
| Hold at SS, TT and FF | slack at least 0 | +7.1 ps | R23, c173dcf |
| Flat timing with the banks' netlists, func and shift at SS and FF | slack at least 0 | setup +40.5 ps, hold +10.1 ps | R23, c173dcf |
| Static IR drop per rail, the top's share | 1.9% | VDD 1.63%, VSS 1.85% | R23, c173dcf |
| Drop of the 1 GHz grade, bank and portrait top times 1000/900, summed | under 3% per rail | VDD 2.32%, VSS 2.59% | R23, c173dcf |
| Drop of the placed floorplan before routing (own estimate) | recorded | VDD 1.71%, VSS 1.67% | R22, af8bc2f |
| SLVT share of logic instances | at most 32% | 4.67% | R23, c173dcf |
| Approved cells only | none off the list | none | R23, c173dcf |
| Die | 265 x 318 um, at most 84,300 um2, 1.2 times as tall as wide | 265 x 318 um (84,270 um2), 1.200 | R23, c173dcf |
| Keep-out | the monitor (63.6 x 66.25 um) and 0.2 W x 0.25 H (53.0 x 79.5 um) | 63.6 x 79.5 um from x 201.4, y 238.5 um; both rectangles checked | R23, c173dcf |
| Banks | MX, port edges north, channels at most 12 um | MX, 10 um | R23, c173dcf |
| Pins | ingress west by the band, egress east at y 216 to 237.5 um on M4 and M6, register port south in the east column, clock, reset and scan north west of the keep-out | as required | R23, c173dcf |
| Routing layers | M1-M7, power M8-M9 | as required | R23, c173dcf |
| Global route of the placed floorplan | no overflow | none (tightest gcell 118%) | R22, af8bc2f |
| Cells | at most 36,000 synthesized logic cells | 20,970 synthesized, 29,055 placed | R23, c173dcf |
| Power on the workload, TT, and logic power | at most 209.854 and 10.967 mW | 199.636 and 9.744 mW | R23, c173dcf |
| Cell area | at most 4,883.3 um2 | 4,132.1 um2 | R23, c173dcf |
| Sign-off | SIGNOFF PASS | PASS, with `--release` | R23, c173dcf |

The banks came out far below their cell estimate, and the engine places
about 16,200 cells fewer than the requirements' figure with the landscape
top and about 16,400 fewer with the portrait top. The
specification's section Size gives the reasons. No logic was added to
reach a size. Power and every path through a memory rest on typical-only
memory views and are estimates. Sign-off takes the memories at their
900 MHz figures, which the drop bound of the 1 GHz grade scales.

## What is open

Nothing is open against a limit. These points pass but are noted:

- The portrait top's VSS drop, 1.849%, is 0.05 points under the top's
  1.9% share, at the east emit memory 22 um from the nearest VSS bump
  column; the second VSS M7 strap in each pitch holds it there (R22).
- Sign-off's drop check needs routed nets, so the drop before routing is
  the project's own estimate (`make tall-floorplan-drop`), which read the
  routed portrait top's VSS drop 0.16 points below sign-off (R22).
- The placer put all 192 emit output registers of the portrait top in the
  corridor under the keep-out, but only 24 of the 128 spill output
  registers; the others stand just west of its entrance (R22).
- The rule that no bump stands where its pad covers no M7 strap applies to
  the portrait top. The landscape top's bump list keeps release 2.0's
  bumps, some of whose pads lie over its keep-out, so that its figures stay
  those of release 2.0.
- The congestion map counts tiles of 5 um with the supply straps left in
  the capacity; its 14 tiles over 100% straddle the banks' port edges,
  where the router, counting per gcell, read no overflow (R22).
- CI does not build the bank's routed views, so neither top is placed
  there, and the portrait top's floorplan check runs in `make signoff`
  (on the routed layout) and `make tall-check-fails`, not in CI.
- Setup margins at the landscape tops are small at 1 GHz: +18.2 ps at the
  top and +19.1 ps at the ECO'd top, on `emit_ready` and `spill_ready` into the
  egress queues. The port budgets stay in absolute time, so these paths
  lost all 111 ps of the shorter period (runs R19 and R20).
- Hold slack is small: +5.9 ps at both tops and +7.5 ps in the bank at FF.
  The flow repairs hold up to its 10 ps margin and no further, and
  sign-off's extraction reads a few ps less hold than the router's.
- One net on each top's worst paths has more than half its wire
  capacitance as coupling with under 30 ps of slack, a 0.2 um stub whose
  coupling is 7% of its load. Sign-off reads no crosstalk, and the flow
  does not repair it; `make coupling-report` records it (run R20).
- The per-level drop shares (1.0% and 1.9%) no longer add up within 3%
  once scaled to 1 GHz (3.22%), so the grade is held by the measured sum,
  2.53% on VDD, not by the shares.
- At the ECO'd top 4,681 repair buffers remain, about 2,300 of them on the
  banks' buses. Each result merge serves a north and a south bank, so one
  of its two buses always spans a south bank. At 1 GHz those paths keep
  over 120 ps of setup, so the merges were left where they are.
- The bench computes a `reg_clk` phase from `+seed`, but the simulator
  starts `reg_clk` before the seed is read, so every run starts it at
  0.713 ns. The crossing runs at 0.995 and 1.005 ns sweep the phase instead.
  At a release, sign-off runs only the design's twelve bench runs, so the
  crossing runs at 1.000 ns and at the other 0.5% step (the extra bench)
  are left out there.
- The banks' registers are not clocked exactly with the top's (design
  review R3-1). `make boundary-timing` gives their arrivals.
- No check covers current density in the M7 straps, because the kit gives
  no limit (design review R3-5).
- Flat timing runs at SS and FF, not at TT.
- Two mutants survive in the top's draw (29 of 30 and 19 of 20 caught).
  Neither changes the ports, by the reasons in `tb/README.rst`, which have
  not been proved. The bank's two survivors of R21 are caught by an extra
  bench for the sweep status (`tests/mutants/`), which sign-off runs outside
  a release, so the bank's own bench alone still catches 29 of 30 and 19 of
  20 there.
- The bench never takes `INGRESS_STALLS` past 2^32.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation, equivalence) and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. `build/` holds
every result and may be a link to a scratch disk. A full rebuild with
`make release` took 39 minutes 20 seconds on 15 cores (run R23), and the sign-off
command needs up to 36 GB of memory. Keep about 30 GB of disk free for a
release: the build folder grows to about 11 GB, and the sign-off command
copies the project with it once for each planted fault of the ECO'd top
(R23's first attempt stopped there on a full disk). CI runs `make ci` from a clean clone
through `.ci/run`, which took 11 minutes 2 seconds at commit 3c4a265.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with coverage and mutants on both levels, on the ECO's patched sources and on the portrait top, the bank through placement, equivalence of its placed netlist with the RTL, early sign-off runs (the portrait top's on its synthesized netlist) and the floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS, the ECO applied to the top and the portrait top built, the sign-off command on the bank, the top, the ECO'd top and the portrait top, then the own checks on the final layouts, the worst paths of each, the power breakdown, the drop bound of each top, the phase sweep and the coupling record |
| `make tall-route tall-gds` | The portrait top to GDS, on the same build's bank |
| `make tall-checks` | The top's own checks on the portrait top, with its routed floorplan check |
| `make tall-check-fails` | The portrait top's floorplan check refusing a cell in the strip that only the keep-out rule's rectangle covers |
| `make tall-floorplan-drop` | The static drop of the portrait top's placed floorplan before routing, an own estimate (`DROP_STAGE=final` for the routed layout) |
| `make tall-congestion-map` | The congestion map of the portrait top's global route, from the router's guides |
| `make handoff` | The hand-off views, copied to `build/handoff/` |
| `make checks` | The own checks: scan shift through every chain, four-state reset check, Vt and cell-use report, bank latency and hazard, flat timing of the top with the banks' netlists |
| `make checks-fails` | Each own check refusing its bad inputs |
| `make eco-checks` | The top's own checks on the ECO'd top |
| `make worst-paths` | The three worst setup and hold paths of each level, mode and corner, from the sign-off reports |
| `make power-breakdown` | Power and area of each level by cell group (clock tree, clock gates, flops, hold cells, repair buffers by bus, other logic), from the sign-off runs' per-instance power |
| `make path-groups PATH_GROUPS_LEVEL=kva_top_tall` | Failing endpoints, worst slack and TNS of one level by path group (ingress, egress, register port, bank boundary, internal, ECO counter), with the worst path of each, from a sign-off run |
| `make drop-bound` | The bank's and each top's sign-off drops, each times 1000/900, summed per rail against 3% |
| `make phase-sweep` | The offsets of `reg_clk`'s edges in the `clk` cycle that each bench run of the top's sign-off reached |
| `make coupling-report` | The coupling share of the nets on each level's 100 worst setup paths, from the sign-off extraction |
| `make eco-src` | The sources with the patches of `eco/` applied, in `build/eco/src/` |
| `make boundary-timing` | The top on the bank's timing model against flat timing, across the bank edge |
| `make synth` | Synthesis of both levels |
| `make pnr-route pnr-gds` | Both levels to GDS: the bank first, then the top on the routed bank's views |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make pnr-check` | The floorplan and scan targets on the placed levels |
| `tests/fp_add/run.sh`, `tests/bank/run.sh` | Unit tests of the FP32 lane and the bank pipeline |

## Hand-off views

`make handoff` writes to `build/handoff/`: the GDS, netlist, SPEF and
constraints of both modes of each level, the bank's LEF abstract, its
Liberty models at SS, TT and FF with their mean register clock latency, the
cell-list script with its approved and removed lists, the Vt and cell-use
report of each level and the boundary timing report. The shipping top, with
the `INGRESS_STALLS` ECO, comes as `kva_top_eco.gds`, `.v` and `.spef`,
with its own Vt and cell-use report and the ECO's change report. The
portrait top comes as `kva_top_tall.gds`, `.v`, `.spef`, `.func.sdc` and
`.shift.sdc`, with its Vt and cell-use report and boundary timing. The integration notes
describe each file and what you need to place the engine.

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan, budgets and size
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/integration.rst`: what chip integration needs: views, outline, pins, budgets, clocks, resets, scan, power and cell use
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions, and which one runs each step
