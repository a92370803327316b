# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list, in two levels: the bank partition `kva_bank`
(hardened once, placed four times, six SRAMs each) and the top `kva_top`
(five two-port SRAMs), 89,808 placed cells in all.

![kva_top after routing: four banks, the south strip, the east column and the north-east keep-out](doc/images/kva_top_routed.png)

**Release 2.0, signed off.** Release 2.0 is the 1 GHz speed grade of the
engine: the same RTL, ECO patch and testbench as release 1.2, closed with
`clk` at 1,000 ps at SS, 0.63 V, 100 C. The limits allow a `clk` period
of up to 1.111 ns, so the same layout also serves the 900 MHz grade. The
constraints derive every one-period bound from the new period, and the port
budgets stay in absolute time. Synthesis and layout were rerun for the new
period, and the ECO stage now repairs on its extracted routes. The release
run R21 rebuilt the bank, the top and the ECO'd top from a clean checkout
of commit 7764e10 with `make release`. The sign-off command gave SIGNOFF
PASS on all three with its release bars (`--release`), every own check
passed, and the hand-off views were written. `signoff/pending` is empty.

## Releases

| Release | Change | Commit | Release run | Rebuild |
|---|---|---|---|---|
| 2.0 | 1 GHz speed grade | 7764e10 | R21 | `make release` |
| 1.2 | Power and area recovery in the flow | 120e10a | R18 | `git checkout 120e10a && make release` |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 | `git checkout cb15cae && make release` |
| 1.0 | First release | 86c5401 | R13 | `git checkout 86c5401 && make release` |

Each release ships the ECO'd top (`kva_top_eco`) from 1.1 on, and
`make signoff` still signs off the top without the ECO beside it. The
figures below come from R21 for release 2.0 and from R18 for release
1.2, unless a row names another run.

## Release 1.2 against 2.0

Release 1.2 is timed at 1.111 ns and 2.0 at 1.000 ns. Logic power is a
level's `power_mw` less its `macro_power_mw`, which holds the memories and,
at the top, the four banks at the power of their own run. Power may grow
with the clock, up to release 1.1's energy per cycle (its figure times
1000/900), and cell area up to release 1.1's.

| Figure | Goal for 2.0 | 1.2 (R18) | 2.0 (R21) |
|---|---|---|---|
| Setup slack at SS, extracted, 5% OCV | at least 0 | bank +145.7 ps, top +103.0 ps, ECO'd top +79.8 ps | bank +117.7 ps, top +18.2 ps, ECO'd top +19.1 ps |
| Hold slack at SS, TT and FF | at least 0 | bank +5.5 ps, top +3.1 ps, ECO'd top +5.1 ps | bank +7.5 ps, top +5.9 ps, ECO'd top +5.9 ps |
| Flat timing, func and shift, SS and FF | at least 0 | top +99.8 / +6.3 ps, ECO'd top +48.6 / +9.0 ps (setup / hold) | top +26.2 / +5.1 ps, ECO'd top +21.9 / +5.3 ps |
| Power on the workload at TT | bank 40.715, top 209.813, ECO'd top 209.854 mW at most | 36.509, 187.15 and 187.19 mW | 38.662, 199.556 and 199.606 mW |
| Logic power | bank 4.755, top 10.925, ECO'd top 10.967 mW at most | 4.145, 8.690 and 8.732 mW | 4.634, 9.785 and 9.834 mW |
| Cell area | bank 2,346.5, top 4,843.7, ECO'd top 4,883.3 um2 at most | 2,203.9, 4,076.3 and 4,118.1 um2 | 2,211.4, 4,103.8 and 4,146.8 um2 |
| SLVT of logic instances (no tap, fill or decap) | at most 32% | 1.3%, 1.5% and 1.6% | 6.8%, 1.0% and 1.3% |
| Static drop, bank and top, VDD / VSS | 1.0% and 1.9% | 0.29 / 0.50%, 1.67 / 1.43% | 0.46 / 0.48%, 1.81 / 1.51% |
| Drop of the 1 GHz grade, both levels times 1000/900, VDD / VSS | under 3% | - | 2.53 / 2.21% |

Runs R19 (release 1.2 retimed at 1,000 ps) and R20 (the rebuild) give the
paths that missed, their causes and the fixes.

## Targets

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

The banks came out far below their cell estimate, and release 2.0 places
about 16,200 cells fewer than the requirements' figure for the engine. The
specification's section Size gives the reasons. No logic was added to
reach a size. Power and every path through a memory rest on typical-only
memory views and are estimates. Sign-off takes the memories at their
900 MHz figures, which the drop bound of the 1 GHz grade scales.

## What is open

Nothing is open against a limit. These points pass but are noted:

- Setup margins at the top are small at 1 GHz: +18.2 ps at the top and
  +19.1 ps at the ECO'd top, on `emit_ready` and `spill_ready` into the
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
`make release` took 28 minutes 45 seconds on 15 cores (run R21), and the sign-off
command needs up to 36 GB of memory. CI runs `make ci` from a clean clone
through `.ci/run`, which took 8 minutes 33 seconds at commit 1971ff8.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with coverage and mutants on both levels and on the ECO's patched sources, the bank through placement, equivalence of its placed netlist with the RTL, early sign-off runs and the floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS and the ECO applied to the top, the sign-off command on the bank, the top and the ECO'd top, then the own checks on the final layouts, the worst paths of each, the power breakdown, the drop bound, the phase sweep and the coupling record |
| `make handoff` | The hand-off views, copied to `build/handoff/` |
| `make checks` | The own checks: scan shift through every chain, four-state reset check, Vt and cell-use report, bank latency and hazard, flat timing of the top with the banks' netlists |
| `make checks-fails` | Each own check refusing its bad inputs |
| `make eco-checks` | The top's own checks on the ECO'd top |
| `make worst-paths` | The three worst setup and hold paths of each level, mode and corner, from the sign-off reports |
| `make power-breakdown` | Power and area of each level by cell group (clock tree, clock gates, flops, hold cells, repair buffers by bus, other logic), from the sign-off runs' per-instance power |
| `make path-groups PATH_GROUPS_LEVEL=kva_top` | Failing endpoints, worst slack and TNS of one level by path group (ingress, egress, register port, bank boundary, internal, ECO counter), with the worst path of each, from a sign-off run |
| `make drop-bound` | The bank's and the top's sign-off drops, each times 1000/900, summed per rail against 3% |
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
with its own Vt and cell-use report and the ECO's change report. The integration notes
describe each file and what you need to place the engine.

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan, budgets and size
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/integration.rst`: what chip integration needs: views, outline, pins, budgets, clocks, resets, scan, power and cell use
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions, and which one runs each step
