# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 900 MHz on a
restricted cell list, in two levels: the bank partition `kva_bank`
(hardened once, placed four times, six SRAMs each) and the top `kva_top`
(five two-port SRAMs), 107,281 placed cells in all.

![kva_top after routing: four banks, the south strip, the east column and the north-east keep-out](doc/images/kva_top_routed.png)

**Release 1.0, signed off.** The release run R13 rebuilt both levels from
a clean checkout of commit 86c5401 with `make release`. The sign-off
command gave SIGNOFF PASS at both levels with its release bars
(`--release`), every own check passed, and the hand-off views were written.
`signoff/pending` is empty. The figures below come from R13 unless a row
names another run.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, even keys (`FIGURE pairs_per_kcycle`) | at least 2,000 pairs per kcycle | 2,000 (1.8 G pairs/s) | R13, 86c5401 |
| Throughput, random keys | recorded | 1,499 | R13, 86c5401 |
| Throughput, one hot set with 65% of the pairs (`DISPATCH_DEPTH` 2) | recorded, derived 256 | 252 | R13, 86c5401 |
| Setup at SS, 900 MHz, extracted, 5% OCV | slack at least 0 | bank +114.4 ps, top +90.1 ps | R13, 86c5401 |
| Hold at SS, TT and FF | slack at least 0 | bank +6.3 ps, top +7.1 ps | R13, 86c5401 |
| Flat timing, top with the banks' netlists | slack at least 0 | setup +82.7 ps, hold +7.3 ps (func and shift) | R13, 86c5401 |
| Static IR drop per rail, bank 1.0% and top 1.9% of the 3% | 3% | bank 0.49%, top VDD 1.67% and VSS 1.43%, sum at most 2.16% | R13, 86c5401 |
| SLVT share of instances per level | at most 32% | bank 2.7%, top 4.5% (3.2% and 5.2% without fill and taps) | R13, 86c5401 |
| Approved cells only, fill, tap, clock-tree and hold cells included | none off the list | none | R13, 86c5401 |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | R13, 86c5401 |
| Same-set hazard check | one cycle | one cycle | R13, 86c5401 |
| Partition utilization at RTL freeze | 53% | 53.4% placed, 60.7% routed (cells and taps) | R03, 6fa7d8b |
| Bank and top die at RTL freeze | at most 12,200 and 84,300 um2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2) | R13, 86c5401 |
| Top aspect ratio | 1.2 | 1.200 | R13, 86c5401 |
| Channels between partitions | at most 12 um | 10 um | R13, 86c5401 |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | R13, 86c5401 |
| Cells, bank (estimate 22,000) | at most 44,000 synthesized logic cells | 12,042 synthesized, 17,329 placed | R13, 86c5401 |
| Cells, top (estimate 18,000) | at most 36,000 synthesized logic cells | 20,589 synthesized, 37,965 placed | R13, 86c5401 |
| Cells, engine (about 106,000 placed) | recorded | 107,281 placed; 68,723 synthesized logic cells (`all_levels_cells`) | R13, 86c5401 |
| Power on the workload, TT | recorded | bank 36.6 mW, top 188.8 mW with its banks (estimates) | R13, 86c5401 |
| Sign-off | SIGNOFF PASS | bank PASS, top PASS, both with `--release` | R13, 86c5401 |

The banks came out far below their cell estimate, and the engine's placed
total is close to the requirements' figure. The specification's section Size
gives the reason. No logic was added to reach a size. Power and every path
through a memory rest on typical-only memory views and are estimates.

## What is open

Nothing is open against a limit. These points pass but are noted:

- Hold slack is small, +7.1 ps at the top (FF, a scan path in the result
  merge) and +6.3 ps in the bank.
- The banks' registers are clocked 5 to 16 ps after the top's on average
  (design review R3-1).
- No check covers current density in the M7 straps, because the kit gives
  no limit (design review R3-5).
- Flat timing runs at SS and FF, not at TT.
- Four mutants survive, with reasons in `tb/README.rst`.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation, equivalence) and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. `build/` holds
every result and may be a link to a scratch disk. A full rebuild with
`make release` took 21 minutes on 15 cores (run R13), and the sign-off
command needs up to 36 GB of memory.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with mutants on both levels, the bank through placement, equivalence of its placed netlist with the RTL, early sign-off runs and the floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, then the own checks on the final layouts |
| `make handoff` | The hand-off views, copied to `build/handoff/` |
| `make checks` | The own checks: scan shift through every chain, four-state reset check, Vt and cell-use report, bank latency and hazard, flat timing of the top with the banks' netlists |
| `make checks-fails` | Each own check refusing its bad inputs |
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
report of each level and the boundary timing report. The integration notes
describe each file and what you need to place the engine.

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan, budgets and size
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/integration.rst`: what chip integration needs: views, outline, pins, budgets, clocks, resets, scan, power and cell use
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions, and which one runs each step
