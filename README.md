# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 900 MHz on a
restricted cell list, in two levels: the bank partition `kva_bank`
(hardened once, placed four times, six SRAMs each) and the top `kva_top`
(five two-port SRAMs), 88,317 placed cells in all.

![kva_top after routing: four banks, the south strip, the east column and the north-east keep-out](doc/images/kva_top_routed.png)

**Release 1.2, signed off.** Release 1.2 keeps the function of release
1.1 and spends less power and cell area on it. Only the flow changed: the
router's crosstalk repair, which no limit asks for, is off, wire estimates
follow the kit's extraction rules, and hold is repaired on the global and
the extracted routes instead of on placement estimates. The RTL, the
`INGRESS_STALLS` patch in `eco/` and the testbench are those of release
1.1, and the ECO is applied to the recovered top as before. The top's own
logic power fell 11.5% and its cell area 15.7%, and no level's power or
area rose. The release run R18 rebuilt the bank, the top and the ECO'd
top from a clean checkout of commit 120e10a with `make release`. The
sign-off command gave SIGNOFF PASS on all three with its release bars
(`--release`), every own check passed, and the hand-off views were
written. `signoff/pending` is empty.

## Releases

| Release | Change | Commit | Release run | Rebuild |
|---|---|---|---|---|
| 1.2 | Power and area recovery in the flow | 120e10a | R18 | `make release` |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 | `git checkout cb15cae && make release` |
| 1.0 | First release | 86c5401 | R13 | `git checkout 86c5401 && make release` |

Each release ships the ECO'd top (`kva_top_eco`) from 1.1 on, and
`make signoff` still signs off the top without the ECO beside it. The
figures below come from R18 for release 1.2 and from R15 for release
1.1, unless a row names another run.

## Power, area and timing, release 1.1 against 1.2

Logic power is a level's `power_mw` less its `macro_power_mw`, which holds
the memories and, at the top, the four banks at the power of their own run.

| Figure | Goal for 1.2 | 1.1 (R15) | 1.2 (R18) |
|---|---|---|---|
| ECO'd top, logic power on the workload at TT | at most 8.883 mW (10% below 1.1) | 9.870 mW | 8.732 mW |
| ECO'd top, cell area | at most 4,400 um2 | 4,883.3 um2 | 4,118.1 um2 |
| ECO'd top, power with its banks | not above 1.1 | 188.87 mW | 187.19 mW |
| Top without the ECO, logic power and cell area | not above 1.1 | 9.832 mW, 4,843.7 um2 | 8.690 mW, 4,076.3 um2 |
| Bank, power, logic power and cell area | not above 1.1 | 36.643 mW, 4.280 mW, 2,346.5 um2 | 36.509 mW, 4.145 mW, 2,203.9 um2 |
| Setup slack at SS, extracted, 5% OCV | at least 0 | bank +114.4 ps, ECO'd top +73.7 ps | bank +145.7 ps, ECO'd top +79.8 ps |
| Hold slack at SS, TT and FF | at least 0 | bank +6.3 ps, ECO'd top +7.1 ps | bank +5.5 ps, ECO'd top +5.1 ps |
| Flat timing of the ECO'd top, func and shift | at least 0 | setup +48.4 ps, hold +7.3 ps | setup +48.6 ps, hold +9.0 ps |
| Placed cells, bank and ECO'd top | recorded | 17,329 and 38,273 | 14,855 and 28,897 |
| Hold cells, bank and ECO'd top | recorded | 3,780 and 5,079 | 1,419 and 2,458 |
| Repair buffers, bank and ECO'd top | recorded | 1,352 and 11,344 | 1,293 and 4,759 |

Runs R16 (where 1.1 spends its power and area) and R17 (the recovery flow)
give the causes and the cell groups before and after.

## Targets

| Target | Limit | Measured, release 1.2 | Run, commit |
|---|---|---|---|
| Throughput, even keys (`FIGURE pairs_per_kcycle`) | at least 2,000 pairs per kcycle | 2,000 (1.8 G pairs/s) | R18, 120e10a |
| Throughput, random keys | recorded | 1,499 | R18, 120e10a |
| Throughput, one hot set with 65% of the pairs (`DISPATCH_DEPTH` 2) | recorded, derived 256 | 252 | R18, 120e10a |
| Setup at SS, 900 MHz, extracted, 5% OCV | slack at least 0 | bank +145.7 ps, top +103.0 ps, ECO'd top +79.8 ps | R18, 120e10a |
| Hold at SS, TT and FF | slack at least 0 | bank +5.5 ps, top +3.1 ps, ECO'd top +5.1 ps | R18, 120e10a |
| Flat timing, top with the banks' netlists, func and shift | slack at least 0 | top: setup +99.8 ps, hold +6.3 ps; ECO'd top: setup +48.6 ps, hold +9.0 ps | R18, 120e10a |
| Static IR drop per rail, bank 1.0% and top 1.9% of the 3% | 3% | bank VDD 0.29% and VSS 0.50%, top VDD 1.67% and VSS 1.43% (with and without the ECO), sum at most 1.97% | R18, 120e10a |
| SLVT share of instances per level | at most 32% | bank 1.1%, top 0.8%, ECO'd top 0.9% (1.3%, 1.5% and 1.6% without fill and taps) | R18, 120e10a |
| Approved cells only, fill, tap, clock-tree and hold cells included | none off the list | none | R18, 120e10a |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | R18, 120e10a |
| Same-set hazard check | one cycle | one cycle | R18, 120e10a |
| Partition utilization at RTL freeze | 53% | 53.4% placed (cells and taps) | R03, 6fa7d8b |
| Bank and top die at RTL freeze | at most 12,200 and 84,300 um2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2) | R18, 120e10a |
| Top aspect ratio | 1.2 | 1.200 | R18, 120e10a |
| Channels between partitions | at most 12 um | 10 um | R18, 120e10a |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | R18, 120e10a |
| Cells, bank (estimate 22,000) | at most 44,000 synthesized logic cells | 12,042 synthesized, 14,855 placed | R18, 120e10a |
| Cells, top (estimate 18,000) | at most 36,000 synthesized logic cells | 20,589 synthesized, 28,534 placed; with the ECO 21,274 and 28,897 | R18, 120e10a |
| Cells, engine (about 106,000 placed) | recorded | 87,954 placed; with the ECO 88,317 | R18, 120e10a |
| Power on the workload, TT | recorded | bank 36.5 mW, top 187.2 mW with its banks, with or without the ECO (estimates) | R18, 120e10a |
| ECO: start cells moved or resized | 0 | 0 moved, 0 resized; 556 cells added, 193 removed | R18, 120e10a |
| ECO: planted counter faults caught by the bench | both | both | R18, 120e10a |
| Sign-off | SIGNOFF PASS | bank, top and ECO'd top PASS, with `--release` | R18, 120e10a |

The banks came out far below their cell estimate, and release 1.2 places
about 17,700 cells fewer than the requirements' figure for the engine,
since it drops buffers that release 1.1 placed. The specification's section
Size gives the reasons. No logic was added to reach a size. Power and every
path through a memory rest on typical-only memory views and are estimates.

## What is open

Nothing is open against a limit. These points pass but are noted:

- Hold slack is small: +3.1 ps at the top, +5.1 ps at the ECO'd top (FF,
  an ingress port into its register) and +5.5 ps in the bank. Release 1.2
  repairs hold up to the flow's 10 ps margin and no further, and sign-off's
  extraction reads up to 7 ps less hold than the router's (run R17).
- At the ECO'd top 4,759 repair buffers remain, 4,200 of them from
  timing-driven placement: 1,394 on the banks' result buses, 1,071 on
  their inputs and the rest inside the top. Each result merge serves a
  north and a south bank, so one of its two buses always spans a south
  bank (runs R17 and R18).
- Crosstalk is read neither by sign-off nor, in release 1.2, by the flow.
- The banks' registers are clocked 4 ps before to 10 ps after the top's
  on average (design review R3-1).
- No check covers current density in the M7 straps, because the kit gives
  no limit (design review R3-5).
- Flat timing runs at SS and FF, not at TT.
- Four mutants survive, with reasons in `tb/README.rst`.
- The ECO stage repairs on placement estimates, on which the start's paths
  read up to 97 ps worse than on their extraction (run R14).
- The bench never takes `INGRESS_STALLS` past 2^32.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation, equivalence) and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. `build/` holds
every result and may be a link to a scratch disk. A full rebuild with
`make release` took 28 minutes 27 seconds on 15 cores (run R18), and the sign-off
command needs up to 36 GB of memory. CI runs `make ci` from a clean clone
through `.ci/run`, which took 7 minutes 48 seconds at commit 59443da.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with coverage and mutants on both levels and on the ECO's patched sources, the bank through placement, equivalence of its placed netlist with the RTL, early sign-off runs and the floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS and the ECO applied to the top, the sign-off command on the bank, the top and the ECO'd top, then the own checks on the final layouts, the worst paths of each and the power breakdown |
| `make handoff` | The hand-off views, copied to `build/handoff/` |
| `make checks` | The own checks: scan shift through every chain, four-state reset check, Vt and cell-use report, bank latency and hazard, flat timing of the top with the banks' netlists |
| `make checks-fails` | Each own check refusing its bad inputs |
| `make eco-checks` | The top's own checks on the ECO'd top |
| `make worst-paths` | The three worst setup and hold paths of each level, mode and corner, from the sign-off reports |
| `make power-breakdown` | Power and area of each level by cell group (clock tree, clock gates, flops, hold cells, repair buffers by bus, other logic), from the sign-off runs' per-instance power |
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
