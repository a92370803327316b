# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list, as the bank partition `kva_bank` (placed four times,
six SRAMs each) and a top with five two-port SRAMs. The landscape top (318
by 265 um) ships as `kva_top_eco`, and the portrait top `kva_top_tall` (265
by 318 um) with spare cells and its metal-only revision `kva_top_tall_eco`.
The derivative's bank `kva_bank_wide` keeps its sums in two 256x256
memories instead of four 256x128, and `kva_top_wide` is the portrait top on
four of them, with 21 SRAMs instead of 29.

![kva_top_wide after routing: four mirrored kva_bank_wide banks, the north band with the queue memories, and the corridor under the north-east keep-out](doc/images/kva_top_wide_routed.png)

**Release 4.0** adds the derivative, with the function of
`kva_top_tall_eco` in the base layers. Its release run R30 rebuilt all
seven levels from a clean checkout of commit d1c80be with `make release`.
The sign-off command gave SIGNOFF PASS on all seven with its release bars
(`--release`), every own check passed, and `signoff/pending` is empty.

## Releases

| Release | Change | Commit | Release run |
|---|---|---|---|
| 4.0 | Derivative on wide accumulator memories, `kva_bank_wide` and `kva_top_wide` | d1c80be | R30 |
| 3.1 | Spare-cell islands in the portrait base, and the metal-only revision `kva_top_tall_eco` | d0a1bca | R26 |
| 3.0 | Portrait top `kva_top_tall`, 265 by 318 um | c173dcf | R23 |
| 2.0 | 1 GHz speed grade | 7764e10 | R21 |
| 1.2 | Power and area recovery in the flow | 120e10a | R18 |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 |
| 1.0 | First release | 86c5401 | R13 |

You rebuild a release with `git checkout COMMIT && make release`. Every
release from 1.1 on ships the ECO'd top `kva_top_eco`, and `make signoff`
still signs off the top without the ECO beside it. The
[release notes](doc/release_notes.rst) describe each release and compare
its levels with the parts beside them.

## Targets

The bank, the landscape top and the ECO'd top keep the layouts and figures
of release 2.0 (R21, rebuilt in R23 and R26). A figure comes from the run
and commit that head its column unless its cell names another.

| Target | Limit | Bank, top, ECO'd top (R21, 7764e10) | Portrait base / revision (R24 / R25) | Wide bank / top (R29, 87b330e) |
|---|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns |
| Pairs per kcycle (`FIGURE pairs_per_kcycle`): even keys, random keys, a hot set of 65% (`DISPATCH_DEPTH` 2) | at least 2,000; recorded; recorded, derived 256 | 2,000 (2.0 G pairs/s); 1,529; 257 | 2,000; 1,529; 257 on both | 2,000; 1,529; 257 on both |
| Setup slack at SS, extracted, 5% OCV | at least 0 | +117.7, +18.2, +19.1 ps | +29.2 / +28.2 ps | +49.9 / +39.5 ps |
| Hold slack at SS, TT and FF | at least 0 | +7.5, +5.9, +5.9 ps | +5.7 / +5.7 ps | +7.6 / +6.6 ps |
| Flat timing with the banks' netlists, func and shift at SS and FF, setup / hold | at least 0 | top +26.2 / +5.1, ECO'd top +21.9 / +5.3 ps | base +31.6 / +10.1 ps, revision +29.4 / +8.6 ps | top +36.5 / +10.1 ps |
| Static IR drop, VDD / VSS | bank 1.0%, top 1.9% | bank 0.46 / 0.48%, both tops 1.81 / 1.51% | 1.51 / 1.69% on both | bank 0.20 / 0.20%, top 1.28 / 1.77% |
| Drop of the 1 GHz grade, each level's drop times 1000/900, summed, VDD / VSS | under 3% per rail | 2.53 / 2.21% | 2.20 / 2.41% (R24) on both | 1.64 / 2.18% |
| SLVT share of logic instances | at most 32% | 6.8%, 1.0%, 1.3% | 4.00 / 4.00% | 0.27 / 3.34% |
| Cells off the approved list, fill, tap, clock-tree and hold cells included | none | none | none | none |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | - | 8 (6 in the bank) |
| Same-set hazard check | one cycle | one cycle | - | one cycle |
| Partition utilization at RTL freeze | 53% | 53.4% placed, with taps (R03, 6fa7d8b) | - | 53.0% placed, 52.9% with the islands (R27, R29) |
| Die at RTL freeze | at most 12,200 (wide bank 12,660) and 84,300 um2, top aspect 1.2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2), 1.200 | release 3.0's die, keep-out, banks, pins and layers | 120.53 x 105.03 um (12,659 um2) / 265.0 x 318.0 um (84,270 um2) |
| Channels | at most 12 um | 10 um | - | bank 10.2 and 8.18 um between memories, top 10 um |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | as in release 3.0 | - |
| Scan chain length | at most 1,100 flops in the wide bank, 1,000 at the top | - | - | 1,079 to 1,080 / up to 939 |
| Cells, synthesized and placed (estimates 22,000 and 18,000) | at most 44,000 and 36,000 synthesized | bank 12,177 and 15,136, top 20,799 and 28,863, ECO'd top 20,970 and 29,264 | 20,970 and 29,444 / 29,444 placed | - |
| Cells of the engine (about 106,000) | recorded | 89,407 placed, 89,808 with the ECO | - | - |
| Power on the workload at TT (estimates) | recorded, at most 40.7149 mW at the wide bank and 209.854 mW at the portrait and wide tops | bank 38.7 mW, top 199.6 mW with its banks, with or without the ECO | 199.64 / 199.64 mW | 32.70 / 175.90 mW |
| Logic power | at most 5.3476 mW at the wide bank, 10.967 mW at those tops | - | 9.764 / 9.764 mW | 5.047 / 9.749 mW |
| Cell area | at most 2,638.7 um2 at the wide bank, 4,883.3 um2 at those tops | - | 4,184.1 / 4,184.1 um2 | 2,483.7 / 4,180.0 um2 |
| Sign-off with `--release` | SIGNOFF PASS | PASS on all three | PASS / PASS (R26, d0a1bca) | PASS / PASS (R30, d1c80be) |

The goals of each change (the ECO's cells, the spare-cell islands, the
revision's nets and masks, the bench's planted faults) are met, and the
release notes give their figures. They also give those of release 3.0's
portrait top, rebuilt from commit c173dcf.

The engine places about 16,200 cells fewer than its estimate with the
landscape top and about 16,400 fewer with the portrait top, and the banks
came out far below theirs (specification, section Size). No logic was added
to reach a size. Power and every path through a memory rest on typical-only
memory views and are estimates. Sign-off takes the memories at their
900 MHz figures, which the grade's drop bound scales.

## What is open

Nothing is open against a limit. The points below pass but are noted, and
the release notes give more on those that a release brought.

- Two mutants survive in the top's and the wide top's draws (29 of 30 and
  19 of 20 caught), and two in the revision's (29 of 30 and 18 of 20, one
  more proved equivalent, R25). `tb/README.rst` gives why none shows at
  the ports, which has not been proved.
- The bank's two survivors of R21 are caught only by an extra bench
  (`tests/mutants/`), which a release does not run.
- The wide bank's setup slack is +49.9 ps against `kva_bank`'s +117.7 ps
  (R29).
- The wide top's corridor carries about 93% of its derated tracks (R28).
- The wide bank's lower power comes mostly from the memory models, and no
  saving is claimed.
- The island check keeps the 25 um rule on the portrait base, whose
  `spare_40` is on `reg_clk`.
- The landscape tops have no spare cells and keep release 1.1's stall
  counter.
- The channel between the portrait base's bank rows has no island, so a
  metal-only revision cannot reach its 3,455 logic cells (R24).
- The base's setup slack fell from release 3.0's +46.9 to +29.2 ps, on
  `emit_ready` across an 86 ps hold cell (R24).
- The flow's drop estimate of the placed base reads above sign-off's
  (R24).
- The revision's new branches are checked for dead ends only in the
  spliced layout, which passes (R25).
- The bench takes a write's closing edge from its own model (R25).
- The portrait top's output registers in the corridor and its congestion
  map (R22) were not read again on the base.
- The landscape top keeps release 2.0's bumps, some over its keep-out.
- The landscape tops keep +18.2 and +19.1 ps of setup at 1 GHz (R19, R20).
- Hold slack is small, because the flow repairs hold only up to its 10 ps
  margin.
- Sign-off reads no crosstalk on a coupled stub on each top's worst paths
  (R20).
- The per-level drop shares scaled to 1 GHz add to 3.22%, so the grade is
  held by the measured sum.
- The ECO'd top keeps 4,681 repair buffers, about 2,300 of them on the
  banks' buses.
- Every bench run starts `reg_clk` at 0.713 ns, so the phase is swept by
  runs at 0.995 and 1.005 ns, and a release leaves out the extra bench.
- The banks' registers are not clocked exactly with the top's (design
  review R3-1).
- No check covers current density in the M7 straps, for which the kit
  gives no limit (design review R3-5).
- Flat timing runs at SS and FF, not at TT.
- The bench never takes `INGRESS_STALLS` past 2^32.
- CI places no top, as below.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS counts as signed off. `build/` holds every result and may be a link to
a scratch disk. A full rebuild with `make release` took 73 minutes 25
seconds on 15 cores (R30). The sign-off command needs up to 36 GB of
memory. A release needs about 30 GB of disk, because the build folder grows
to about 19 GB and the sign-off command copies the project (less built
files over 1 MB) for each planted fault of the ECO'd top, the revision and
the wide bank.

CI runs `make ci` from a clean clone through `.ci/run`, in 18 minutes 13
seconds at commit 7bc5cd8. To stay within 20 minutes it routes no bank, so
no top is placed and the tops' floorplan checks run in `make signoff` and
`make checks-fails`. It also leaves the wide top's bench, coverage and
mutants to `make wide-top-mutants`, `make signoff` and the release.

| Command | What it does |
|---|---|
| `make ci` | Landing checks: cell list, bench with coverage and mutants (not the wide top), banks placed and proved equal to the RTL, early sign-off, banks' floorplan and scan targets |
| `make signoff` | All seven levels to GDS and through the sign-off command, then the own checks and reports |
| `make release` | `make signoff` with the release bars, then `make handoff` (views in `build/handoff/`) |
| `make synth`, `make pnr-route pnr-gds` | Synthesis, then both levels to GDS |
| `make tall-route tall-gds`, `make wide-bank-route wide-route wide-gds` | The portrait base and the wide levels, to GDS |
| `make tall-eco tall-eco-gds`, `make tall-eco-masks` | The metal-only revision on the routed base, and the masks it changes |
| `make bench`, `make wide-mutants wide-top-mutants` | The bench on the RTL, and with coverage and mutants on the wide levels |
| `make checks`, `eco-checks`, `tall-checks`, `tall-eco-checks`, `wide-checks` | Own checks: scan shift, four-state reset, Vt and cell use, latency, hazard, flat timing |
| `make checks-fails`, `tall-check-fails`, `tall-check-islands-fails` | The own checks refusing bad inputs |
| `make pnr-check`, `wide-bank-check wide-check` | Floorplan, scan and island targets (`-final` on the routed layouts) |
| `make eco-src`, `eco-open-src` | The patched sources, in `build/eco/src/` and `build/eco_open/src/` |
| `make tall-floorplan-drop`, `drop-bound` | Own drop estimate of the placed portrait top, and the grade bound per rail |
| `make tall-congestion-map`, `wide-bank-congestion-map wide-congestion-map` | Congestion maps of the global routes |
| `make worst-paths`, `path-groups PATH_GROUPS_LEVEL=LEVEL`, `power-breakdown` | Three worst paths per level, mode and corner, slack by path group, power and area by cell group |
| `make phase-sweep`, `coupling-report`, `boundary-timing` | `reg_clk` phases reached, coupling on worst paths, bank model against flat timing |
| `tests/fp_add/run.sh`, `tests/bank/run.sh` | Unit tests of the FP32 lane and the bank pipeline |

The integration notes describe every hand-off view that `make handoff`
writes (sections Hand-off views and Wide-accumulator derivative).

## Documents

- [Specification](doc/specification.rst): pipeline, clocks, floorplan, budgets, size
- [Interface](doc/interface.rst): ports, registers, ordering and resets
- [Integration notes](doc/integration.rst): views, outline, pins, budgets, clocks, scan, power
- [Design review](doc/design_review.rst): findings and what covers each
- [Release notes](doc/release_notes.rst): each release, with its comparisons
- [Testbench](tb/README.rst): the bench runs
- [Runs](runs/runs.rst): the table of runs and their records
- [Tools](tools/README.rst): versions, and the tool that runs each step
