# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 900 MHz on a
restricted cell list, in two levels: the bank partition `kva_bank`
(hardened once, placed four times, six SRAMs each) and the top `kva_top`
(five two-port SRAMs).

![kva_top after placement: four banks, the south strip, the east column and the north-east keep-out](doc/images/kva_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size and meet setup at SS before the clock tree. Clock tree, routing, GDS
and the whole sign-off run have not been done yet.

## Targets

Figures name the run in `runs/` and the commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, even keys (`FIGURE pairs_per_kcycle`) | at least 2,000 | 2,000 | bench `+test=workload`, bc9c8f8 |
| Throughput, random keys | recorded | 1,511 | bench `+test=random`, bc9c8f8 |
| Bank cells (estimate 22,000, ceiling 44,000) | 44,000 | 12,077 synthesized, 15,503 placed | R01, R02 |
| Top cells (estimate 18,000, ceiling 36,000) | 36,000 | 20,631 synthesized (`DISPATCH_DEPTH` 2) | R01 |
| Setup at SS, 900 MHz, placed, ideal clocks | WNS at least 0 | bank +202.2 ps, top +76.4 ps | R02, 7e47919 |
| Partition utilization at RTL freeze | 53% | 53.6% placed | R02 |
| Top aspect ratio | 1.2 | 1.200 (318 x 265 um) | R02 |
| Channels between partitions | at most 12 um | 10 um | R02 |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank unit test) | `tests/bank` |
| Same-set hazard check | one cycle | one cycle (bank unit test) | `tests/bank` |
| SLVT share per level | at most 32% | not measured on a final netlist | - |
| Static IR drop (bank 1.0%, top 1.9%) | 3% per rail | not run | - |
| Approved cells only in final netlists | none off the list | checked on the placed netlists | R02 |
| Sign-off | SIGNOFF PASS | not run in full | - |

## Using the repository

The project needs the installed tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence) and the `signoff`
command, which is the project's sign-off. `build/` holds every result and
may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with mutants on both levels, both levels through placement, equivalence of the placed bank with its RTL, early sign-off runs and the floorplan check |
| `make synth` | Synthesis of both levels |
| `make place` | Floorplan, scan, power grid and placement of both levels, with the bank's abstract and timing models |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make pnr-check` | The floorplan and scan targets on the placed levels |
| `tests/fp_add/run.sh`, `tests/bank/run.sh` | Unit tests of the FP32 lane and the bank pipeline |

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan and budgets
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions
