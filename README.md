# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 900 MHz on a
restricted cell list, in two levels: the bank partition `kva_bank`
(hardened once, placed four times, six SRAMs each) and the top `kva_top`
(five two-port SRAMs), 107,589 placed cells in all.

![kva_top after routing: four banks, the south strip, the east column and the north-east keep-out](doc/images/kva_top_routed.png)

**Release 1.1, signed off.** Release 1.1 adds the read-only counter
`INGRESS_STALLS` (register 0x15), which counts the cycles in which the
ingress refuses a pair, so that the switch's software can see skewed keys
throttle the engine and choose a new hash seed. It was made as an ECO on
the routed release 1.0 top: the RTL and bench change is a patch in `eco/`,
and a script on the 1.0 database copies the changed registers' logic in
and sweeps the logic that it replaces, with every other cell of the 1.0 top
left where it was. The
release run R15 rebuilt the bank, the 1.0 top and the ECO'd top from a
clean checkout of commit cb15cae with `make release`. The sign-off command
gave SIGNOFF PASS on all three with its release bars (`--release`), every
own check passed, and the hand-off views were written. `signoff/pending` is
empty.

**Release 1.0** (run R13, commit 86c5401) is kept. Its RTL, scripts and
sign-off configurations are unchanged, so `make` still rebuilds its
databases and `make signoff` signs its top off beside the ECO'd one, and
`git checkout 86c5401 && make release` rebuilds it as it was released.

The figures below come from R15 unless a row names another run. Where a
row gives two tops, "1.0" is the release 1.0 top and "1.1" the ECO'd top.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, even keys (`FIGURE pairs_per_kcycle`) | at least 2,000 pairs per kcycle | 2,000 (1.8 G pairs/s) | R15, cb15cae |
| Throughput, random keys | recorded | 1,499 | R15, cb15cae |
| Throughput, one hot set with 65% of the pairs (`DISPATCH_DEPTH` 2) | recorded, derived 256 | 252 | R15, cb15cae |
| Setup at SS, 900 MHz, extracted, 5% OCV | slack at least 0 | bank +114.4 ps, top 1.0 +90.1 ps, top 1.1 +73.7 ps | R15, cb15cae |
| Hold at SS, TT and FF | slack at least 0 | bank +6.3 ps, top 1.0 +7.1 ps, top 1.1 +7.1 ps | R15, cb15cae |
| Flat timing, top with the banks' netlists, func and shift | slack at least 0 | 1.0: setup +82.7 ps, hold +7.3 ps; 1.1: setup +48.4 ps, hold +7.3 ps | R15, cb15cae |
| Static IR drop per rail, bank 1.0% and top 1.9% of the 3% | 3% | bank 0.49%, top VDD 1.67% and VSS 1.43% (1.0 and 1.1), sum at most 2.16% | R15, cb15cae |
| SLVT share of instances per level | at most 32% | bank 2.7%, top 1.0 4.5%, top 1.1 4.5% (3.2%, 5.2% and 5.3% without fill and taps) | R15, cb15cae |
| Approved cells only, fill, tap, clock-tree and hold cells included | none off the list | none | R15, cb15cae |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | R15, cb15cae |
| Same-set hazard check | one cycle | one cycle | R15, cb15cae |
| Partition utilization at RTL freeze | 53% | 53.4% placed, 60.7% routed (cells and taps) | R03, 6fa7d8b |
| Bank and top die at RTL freeze | at most 12,200 and 84,300 um2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2) | R15, cb15cae |
| Top aspect ratio | 1.2 | 1.200 | R15, cb15cae |
| Channels between partitions | at most 12 um | 10 um | R15, cb15cae |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | R15, cb15cae |
| Cells, bank (estimate 22,000) | at most 44,000 synthesized logic cells | 12,042 synthesized, 17,329 placed | R15, cb15cae |
| Cells, top (estimate 18,000) | at most 36,000 synthesized logic cells | 1.0: 20,589 synthesized, 37,965 placed; 1.1: 21,274 synthesized, 38,273 placed | R15, cb15cae |
| Cells, engine (about 106,000 placed) | recorded | 1.0: 107,281 placed; 1.1: 107,589 placed | R15, cb15cae |
| Power on the workload, TT | recorded | bank 36.6 mW, top 188.8 mW (1.0) and 188.9 mW (1.1) with its banks (estimates) | R15, cb15cae |
| ECO: start cells moved or resized | 0 | 0 moved, 0 resized; 531 cells added, 223 removed | R15, cb15cae |
| ECO: planted counter faults caught by the bench | both | both | R15, cb15cae |
| Sign-off | SIGNOFF PASS | bank, top 1.0 and top 1.1 PASS, with `--release` | R15, cb15cae |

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
- The ECO stage repairs on placement estimates, on which the start's paths
  read up to 97 ps worse than on their extraction (run R14).
- The bench never takes `INGRESS_STALLS` past 2^32.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, place
and route, simulation, equivalence) and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. `build/` holds
every result and may be a link to a scratch disk. A full rebuild with
`make release` took 36 minutes on 15 cores (run R15), and the sign-off
command needs up to 36 GB of memory. CI runs `make ci` from a clean clone
through `.ci/run`, which took 7 minutes 52 seconds at commit 1f7ff8a.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with coverage and mutants on both levels and on the ECO's patched sources, the bank through placement, equivalence of its placed netlist with the RTL, early sign-off runs and the floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS and the ECO applied to the 1.0 top, the sign-off command on the bank, the 1.0 top and the ECO'd top, then the own checks on the final layouts and the worst paths of each |
| `make handoff` | The hand-off views, copied to `build/handoff/` |
| `make checks` | The own checks: scan shift through every chain, four-state reset check, Vt and cell-use report, bank latency and hazard, flat timing of the top with the banks' netlists |
| `make checks-fails` | Each own check refusing its bad inputs |
| `make eco-checks` | The top's own checks on the ECO'd top |
| `make worst-paths` | The three worst setup and hold paths of each level, mode and corner, from the sign-off reports |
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
report of each level and the boundary timing report. The release 1.1 top
comes as `kva_top_eco.gds`, `.v` and `.spef`, with its own Vt and cell-use
report and the ECO's change report. The integration notes
describe each file and what you need to place the engine.

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan, budgets and size
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/integration.rst`: what chip integration needs: views, outline, pins, budgets, clocks, resets, scan, power and cell use
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions, and which one runs each step
