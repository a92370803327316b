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
four of them, with 21 SRAMs instead of 29. Release 4.1 revises that bank
in metal alone, as `kva_bank_wide_eco`, whose NaN sum is `0xFFC00000`, and
ships `kva_top_wide_eco`, the same top on four revised banks.

![kva_top_wide after routing: four mirrored kva_bank_wide banks, the north band with the queue memories, and the corridor under the north-east keep-out](doc/images/kva_top_wide_routed.png)

**Release 4.1** makes the derivative's NaN sum the host processors'
default NaN, with one spare XNOR2 in each FP32 lane of the routed wide bank
and no change to the top's own layout. Its release run R34 rebuilt all
nine levels from a clean checkout of commit 573c416 with `make release`.
The sign-off command gave SIGNOFF PASS with its release bars (`--release`)
on eight levels, `kva_bank_wide_eco` among them, and SIGNOFF OPEN on
`kva_top_wide_eco`, whose frozen check cannot run on a layout equal to its
start (see What is open). Every own check passed.

Release 4.0, whose release run R30 gave SIGNOFF PASS with `--release` on
all seven of its levels, is the last release signed off with the release
bars at every level.

## Releases

| Release | Change | Commit | Release run |
|---|---|---|---|
| 4.1 | NaN sum `0xFFC00000` in the wide bank, made in metal alone: `kva_bank_wide_eco` and `kva_top_wide_eco` | 573c416 | R34 |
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

## Revisions against their bases

Each metal-only revision against the routed base it was made on. The
portrait revision of release 3.1 is given beside release 4.1's two.

| Figure | `kva_top_tall_eco` on `kva_top_tall` (R25 on R24) | `kva_bank_wide_eco` on `kva_bank_wide` (R32 on R30) | `kva_top_wide_eco` on `kva_top_wide` (R33 on R30) |
|---|---|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | the base's DEF itself; sign-off's figures are open on a tool row |
| Nets rerouted, against the bound | 7 of 7 | 16 of 16 | the base's DEF itself; open on a tool row |
| Spares taken | `spare_04`: inv, flop0, nor2, and2 | one XNOR2 each of `spare_00`, `spare_03`, `spare_12`, `spare_04` | none |
| Changed masks | M1 to M4, V1 to V3 | M1 to M4 (13, 16, 16 and 11 changes) and V1 to V3 (13, 16 and 11), none below (R32) | none of its own; the banks' M1 to M4 and V1 to V3 |
| Changed endpoints, setup at SS / hold at FF | stall register +51.6 / +55.5 ps, spare flop +190.2 / +148.9 ps | four sign registers +236.7 / +59.2 ps at worst (base +346.0 / +37.4 ps) | none of its own |
| Sign-off setup / hold, base and revision | +29.2 / +5.7 and +28.2 / +5.7 ps | +49.9 / +7.6 ps on both | +39.5 / +6.6 ps on both |
| Flat timing, setup / hold, base and revision | +31.6 / +10.1 and +29.4 / +8.6 ps | - | +36.5 / +10.1 and +35.0 / +8.5 ps |
| Drop VDD / VSS, base and revision | 1.515 / 1.686% on both | 0.199 / 0.197% on both | 1.281 / 1.767% on both |
| Sign-off | PASS with `--release` (R26) | PASS with `--release` (R34) | OPEN (R34): `frozen` and its goals stop on a start equal to the layout |

## Targets

The bank, the landscape top and the ECO'd top keep the layouts and figures
of release 2.0 (R21, rebuilt in R23, R26, R30 and R34), and the wide
levels those of R29 (rebuilt in R30 and R34). A figure comes from the run
and commit that head its column unless its cell names another.

| Target | Limit | Bank, top, ECO'd top (R21, 7764e10) | Portrait base / revision (R24 / R25) | Wide bank / top (R29, 87b330e) | Wide revisions, bank / top (R34, 573c416) |
|---|---|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns |
| Pairs per kcycle (`FIGURE pairs_per_kcycle`): even keys, random keys, a hot set of 65% (`DISPATCH_DEPTH` 2) | at least 2,000; recorded; recorded, derived 256 | 2,000 (2.0 G pairs/s); 1,529; 257 | 2,000; 1,529; 257 on both | 2,000; 1,529; 257 on both | 2,000; 1,529; 257 on both |
| Setup slack at SS, extracted, 5% OCV | at least 0 | +117.7, +18.2, +19.1 ps | +29.2 / +28.2 ps | +49.9 / +39.5 ps | +49.9 / +39.5 ps |
| Hold slack at SS, TT and FF | at least 0 | +7.5, +5.9, +5.9 ps | +5.7 / +5.7 ps | +7.6 / +6.6 ps | +7.6 / +6.6 ps |
| Flat timing with the banks' netlists, func and shift at SS and FF, setup / hold | at least 0 | top +26.2 / +5.1, ECO'd top +21.9 / +5.3 ps | base +31.6 / +10.1 ps, revision +29.4 / +8.6 ps | top +36.5 / +10.1 ps | top +35.0 / +8.5 ps (R33) |
| Static IR drop, VDD / VSS | bank 1.0%, top 1.9% | bank 0.46 / 0.48%, both tops 1.81 / 1.51% | 1.51 / 1.69% on both | bank 0.20 / 0.20%, top 1.28 / 1.77% | bank 0.20 / 0.20%, top 1.28 / 1.77% |
| Drop of the 1 GHz grade, each level's drop times 1000/900, summed, VDD / VSS | under 3% per rail | 2.53 / 2.21% | 2.20 / 2.41% (R24) on both | 1.64 / 2.18% | 1.64 / 2.18% |
| SLVT share of logic instances | at most 32% | 6.8%, 1.0%, 1.3% | 4.00 / 4.00% | 0.27 / 3.34% | 0.27 / 3.34% |
| Cells off the approved list, fill, tap, clock-tree and hold cells included | none | none | none | none | none |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | - | 8 (6 in the bank) | 8 (6 in the bank) |
| Same-set hazard check | one cycle | one cycle | - | one cycle | one cycle |
| Partition utilization at RTL freeze | 53% | 53.4% placed, with taps (R03, 6fa7d8b) | - | 53.0% placed, 52.9% with the islands (R27, R29) | the base's |
| Die at RTL freeze | at most 12,200 (wide bank 12,660) and 84,300 um2, top aspect 1.2 | 120.5 x 101.0 um (12,171 um2), 318 x 265 um (84,270 um2), 1.200 | release 3.0's die, keep-out, banks, pins and layers | 120.53 x 105.03 um (12,659 um2) / 265.0 x 318.0 um (84,270 um2) | the base's |
| Channels | at most 12 um | 10 um | - | bank 10.2 and 8.18 um between memories, top 10 um | the base's |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | as in release 3.0 | - | the base's; the bank changes M1 to M4 and V1 to V3 |
| Scan chain length | at most 1,100 flops in the wide bank, 1,000 at the top | - | - | 1,079 to 1,080 / up to 939 | the base's chains |
| Cells, synthesized and placed (estimates 22,000 and 18,000) | at most 44,000 and 36,000 synthesized | bank 12,177 and 15,136, top 20,799 and 28,863, ECO'd top 20,970 and 29,264 | 20,970 and 29,444 / 29,444 placed | - | - |
| Cells of the engine (about 106,000) | recorded | 89,407 placed, 89,808 with the ECO | - | - | - |
| Power on the workload at TT (estimates) | recorded, at most 40.7149 mW at the wide bank and 209.854 mW at the portrait and wide tops | bank 38.7 mW, top 199.6 mW with its banks, with or without the ECO | 199.64 / 199.64 mW | 32.70 / 175.90 mW | 32.70 / 175.91 mW |
| Logic power | at most 5.3476 mW at the wide bank, 10.967 mW at those tops | - | 9.764 / 9.764 mW | 5.047 / 9.749 mW | 5.050 / 9.749 mW |
| Cell area | at most 2,638.7 um2 at the wide bank, 4,883.3 um2 at those tops | - | 4,184.1 / 4,184.1 um2 | 2,483.7 / 4,180.0 um2 | 2,483.7 / 4,180.0 um2 |
| Sign-off with `--release` | SIGNOFF PASS | PASS on all three | PASS / PASS (R26, d0a1bca) | PASS / PASS (R30, d1c80be) | PASS / OPEN without the bars, on tool rows (R34) |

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

`kva_top_wide_eco` is not signed off: sign-off ends OPEN on its tool rows
in `signoff/pending`. Its frozen check stops with "frozen.start is the
final layout itself" whenever the start equals the layout, and this
level's layout is the base's routed DEF by design, so the check and the
cell and net goals that it measures stay open. `make released-layouts`
stands in, holding that DEF to the 4.0 release build's checksum. Every
other check of the level passed (R33, R34), and nothing else is open
against a limit. The points below pass but are noted, and the release
notes give more on those that a release brought.

- The wide bank's setup slack is +49.9 ps against `kva_bank`'s +117.7 ps,
  because the placement stage's setup repair swapped the wide lanes to
  RVT. A copy laid out without Vt swaps in that repair reached +100.9 ps on
  the flow's extraction, unsigned (R32); the next base change of the
  derivative should take that setting, for `kva_bank_wide` alone.
- The ECO stage's check with held wiring can stop on a hemmed-in start
  pin (DRT-0073, on the wide bank); the check of the spliced layout then
  judges every net alone (R31, R32).
- The NaN test runs after the `order` test, because a level's bench holds
  at most 12 runs, and a stored NaN can only be tested with the sign set
  (R32).
- Flat timing of the top revision reads 1.5 ps less setup and 1.6 ps less
  hold than the base's, not traced to a net (R33).
- Two mutants survive in the top's, the wide top's and the top revision's
  draws (29 of 30 and 19 of 20 caught), and two in the portrait revision's (29 of 30 and 18 of 20, one
  more proved equivalent, R25). `tb/README.rst` gives why none shows at
  the ports, which has not been proved.
- The bank's two survivors of R21 are caught only by an extra bench
  (`tests/mutants/`), which a release does not run.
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
a scratch disk. A full rebuild with `make release` took 93 minutes 9
seconds on 15 cores (R34). The sign-off command needs up to 36 GB of
memory. A release needs about 30 GB of disk, because the build folder grows
to about 23 GB (R34) and the sign-off command copies the project (less built
files over 1 MB) for each planted fault of the ECO'd top, the portrait
revision, the wide bank and its revision.

CI runs `make ci` from a clean clone through `.ci/run`, in 18 minutes 56 seconds at
commit 4a10667. To stay within 20 minutes it routes no bank, so no top is
placed, the tops' floorplan checks run in `make signoff` and `make
checks-fails`, and no revision is built, since a revision needs its routed
base. It also leaves to `make signoff` and the release the wide top's
bench, coverage and mutants (`make wide-top-mutants`), the revisions'
coverage and mutants (`make wide-eco-mutants wide-eco-top-mutants`), and
the portrait top's mutant run (`make tall-mutants`), whose design file,
sources and bench are the ECO'd landscape top's, which CI runs. With that
run in, CI took 21 minutes 0 seconds at commit f17101f.

| Command | What it does |
|---|---|
| `make ci` | Landing checks: cell list, bench with coverage and mutants (not the wide top), the bench on the NaN patch, banks placed and proved equal to the RTL, early sign-off, banks' floorplan and scan targets |
| `make signoff` | All nine levels to GDS and through the sign-off command, then the own checks and reports |
| `make release` | The layouts kept from release 4.0 held to R30's checksums, `make signoff` with the release bars (not on `kva_top_wide_eco`, which has tool rows), then `make handoff` (views in `build/handoff/`) |
| `make synth`, `make pnr-route pnr-gds` | Synthesis, then both levels to GDS |
| `make tall-route tall-gds`, `make wide-bank-route wide-route wide-gds` | The portrait base and the wide levels, to GDS |
| `make tall-eco tall-eco-gds`, `make tall-eco-masks` | The metal-only revision on the routed base, and the masks it changes |
| `make wide-eco-bank wide-eco-bank-views wide-eco-bank-gds wide-eco-top-gds`, `make wide-eco-masks` | The wide bank's revision, its views and GDS, the top's GDS on it, and the masks it changes |
| `make wide-eco-checks`, `wide-eco-checks-fails`, `released-layouts` | The revisions' own checks (bank cell checksum, file manifest, Liberty comparison), their refusals, and the kept layouts |
| `make bench`, `make wide-mutants wide-top-mutants`, `make wide-eco-bench wide-eco-mutants wide-eco-top-mutants` | The bench on the RTL, and with coverage and mutants on the wide levels and on the NaN patch |
| `make checks`, `eco-checks`, `tall-checks`, `tall-eco-checks`, `wide-checks` | Own checks: scan shift, four-state reset, Vt and cell use, latency, hazard, flat timing |
| `make checks-fails`, `tall-check-fails`, `tall-check-islands-fails` | The own checks refusing bad inputs |
| `make pnr-check`, `wide-bank-check wide-check` | Floorplan, scan and island targets (`-final` on the routed layouts) |
| `make eco-src`, `eco-open-src`, `eco-nan-src` | The patched sources, in `build/eco/src/`, `build/eco_open/src/` and `build/eco_nan/src/` |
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
