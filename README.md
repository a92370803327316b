# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list, as the bank partition `kva_bank` (placed four times,
six SRAMs each) and a top with five two-port SRAMs. The landscape top (318
by 265 um) ships as `kva_top_eco2` on four `kva_bank_eco`, both revised in
metal alone in release 5.1, and the portrait top `kva_top_tall` (265 by 318
um) with its metal-only revision `kva_top_tall_eco`. The
derivative's bank `kva_bank_wide` keeps its sums in two 256x256 memories
instead of four 256x128, and `kva_top_wide` is the portrait top on four of
them, with 21 SRAMs instead of 29. Release 4.1 revises that bank in metal
alone, as `kva_bank_wide_eco`, and ships `kva_top_wide_eco` on four of it.

![kva_top with its 55 spare-cell islands framed in yellow: the south strip, the channels between the four banks and the east column beside the queue memories](runs/images/kva_top_islands.png)

**Release 5.1** revises the shipping landscape part in metal alone on
release 5.0's islands, so that its function equals the portrait and wide
parts': release 3.1's `INGRESS_STALLS` rule, which leaves out the cycles in
which the core holds the ingress closed, in the top (`kva_top_eco2`, on
`kva_top_eco`), and release 4.1's NaN sum `0xFFC00000` in each bank
(`kva_bank_eco`, on `kva_bank`). Every 5.0 and 4.1 level keeps its
function, netlist and layout, and the release holds their routed DEFs to
the builds that released them. Its release run R42 rebuilt all eleven
levels from a clean checkout of commit 843c4e5 with `make release` in
115 minutes 9 seconds. The sign-off command gave SIGNOFF PASS with its release bars
(`--release`) on ten levels, the two revisions among them, and SIGNOFF
OPEN on `kva_top_wide_eco` on its tool rows (see What is open), as in 5.0
and 4.1. Every own check passed.

## Releases

| Release | Change | Commit | Release run |
|---|---|---|---|
| 5.1 | Release 3.1's stall counter and 4.1's NaN sum in the landscape part, made in metal alone: `kva_bank_eco` and `kva_top_eco2` | 843c4e5 | R42 |
| 5.0 | Spare-cell islands in `kva_bank` and `kva_top`; the landscape, ECO'd and portrait tops rebuilt on them | b0cdbf0 | R39 |
| 4.1 | NaN sum `0xFFC00000` in the wide bank, made in metal alone: `kva_bank_wide_eco` and `kva_top_wide_eco` | 573c416 | R34 |
| 4.0 | Derivative on wide accumulator memories, `kva_bank_wide` and `kva_top_wide` | d1c80be | R30 |
| 3.1 | Spare-cell islands in the portrait base, and the metal-only revision `kva_top_tall_eco` | d0a1bca | R26 |
| 3.0 | Portrait top `kva_top_tall`, 265 by 318 um | c173dcf | R23 |
| 2.0 | 1 GHz speed grade | 7764e10 | R21 |
| 1.2 | Power and area recovery in the flow | 120e10a | R18 |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 |
| 1.0 | First release | 86c5401 | R13 |

You rebuild a release with `git checkout COMMIT && make release`. Releases
1.1 to 5.0 ship the ECO'd top `kva_top_eco`, and 5.1 `kva_top_eco2` on it;
`make signoff` still signs off the top without the ECO beside them. The
[release notes](doc/release_notes.rst) describe each release and compare
its levels with the parts beside them.

## Revisions against their bases

Each metal-only revision against the routed base it was made on (R40 and
R41 on the 5.0 layouts, rebuilt in R42 with the same figures). The release
notes give the wide revisions of 4.1.

| Figure | `kva_bank_eco` on `kva_bank` (R40) | `kva_top_eco2` on `kva_top_eco` (R41) | `kva_top_tall_eco` on `kva_top_tall` (R38) |
|---|---|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted, against the bound | 16 of 16 | 7 of 7 | 7 of 7 |
| Spares taken | one XNOR2 each of `spare_01`, `spare_06`, `spare_14`, `spare_04` (8.8, 10.3, 11.5, 2.1 um) | `spare_04`: inv, flop0, nor2, and2 (8.9 um) | `spare_05`: inv, flop0, nor2, and2 |
| Changed masks | M1 13, M2 16, M3 16, M4 12; V1 13, V2 16, V3 12 | M1 6, M2 7, M3 7, M4 3, M5 1, M6 1; V1 6, V2 7, V3 3, V4 1, V5 1 (the old input's vias leave M5 and M6) | M1 7, M2 7, M3 7, M4 4, M5 2; V1 7, V2 7, V3 4, V4 2 |
| Changed endpoints, setup at SS / hold at FF | four sign registers +217.6 / +39.4 ps at worst (base +316.1 / +25.0 ps) | stall register +117.4 / +49.2 ps (base +135.6 / +42.2 ps), spare flop +467.0 / +68.5 ps | stall register +94.0 / +54.2 ps, spare flop +326.2 / +123.2 ps |
| Sign-off setup / hold, base and revision | +148.4 / +4.1 and +148.3 / +4.1 ps | +9.8 / +3.6 and +8.8 / +3.6 ps | +24.7 / +7.3 ps on both |
| Flat timing, setup / hold, base and revision | - | +13.2 / +5.6 and +12.8 / +3.2 ps (base +10.5 / +1.8 ps on the revision's extraction footing) | +26.9 / +10.0 and +24.7 / +8.1 ps |
| Drop VDD / VSS, base and revision | 0.28 / 0.30% and 0.285 / 0.302% | 1.81 / 1.52% on both; grade bound 2.33 / 2.02% | 1.52 / 1.69% on both |
| Sign-off | PASS with `--release` (R42) | PASS with `--release` (R42) | PASS with `--release` (R39, R42) |

The whole part's changed masks are the top's M1 to M6 and V1 to V5 and the
banks' M1 to M4 and V1 to V3 inside the four bank outlines.

## Spare cells by level

| Level | Islands | Cells | Share of the routed layout's placed cells / logic cells | Bound | Regions | Clocks |
|---|---|---|---|---|---|---|
| `kva_bank`, `kva_bank_eco` | 16 | 208, 4 taken by the revision | 1.19 / 1.37% | under 1.5% and 220 cells | band, three memory channels, under the meta memory | `clk` |
| `kva_top`, `kva_top_eco`, `kva_top_eco2` | 55 | 715, 4 taken by the revision | 1.94 / 2.46% | under 3% and 850 cells | south strip, east column, both channels between the banks | 54 `clk`, 1 `reg_clk` |
| `kva_top_tall`, `kva_top_tall_eco` | 43 | 559, 4 taken by the revision | 1.62 / 1.89% | under 2% and 600 cells | north band, corridor, east column | 36 `clk`, 7 `reg_clk` |
| `kva_bank_wide`, `kva_bank_wide_eco` | 13 | 169, 4 taken by the revision | 0.93 / 1.02% | under 2% | band, two memory channels, under the meta memory | `clk` |
| `kva_top_wide`, `kva_top_wide_eco` | 53 | 689 | 2.02 / 2.36% | under 2.5% and 700 cells | north band, corridor, east column, channel between the bank rows | 46 `clk`, 7 `reg_clk` |

Placed cells are those that the floorplan check counts (taps included,
fill left out), logic cells those that sign-off counts. Every logic cell in
a level's regions has an island within 20 um (at worst 14.0 um in
`kva_bank`, 17.4 um in `kva_top`, 18.7 um in `kva_top_tall`; R35, R37,
R38).

## Targets

A figure comes from the run and commit that head its column unless its
cell names another. The 5.0 columns are the routed layouts that R39 and R42
rebuilt from a clean checkout with the same figures. The wide revisions of
4.1 give their bases' figures (R34), the bank's power 32.705 mW, and
`kva_top_wide_eco` ends OPEN without the bars, on its tool rows (R42).

| Target | Limit | Bank (R36, 86227e7) | Landscape top / ECO'd top (R38, b0cdbf0) | Portrait base / revision (R38, b0cdbf0) | Wide bank / top (R29, rebuilt R34) | Landscape revisions, bank / top (R40, R41; R42, 843c4e5) |
|---|---|---|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns | 1.0 / 1.0 ns |
| Pairs per kcycle: even keys; random keys; a hot set of 65% | at least 2,000; recorded; recorded | 2,000; 1,529; 257 | the same on both | the same on both | the same on both | the same on both |
| Setup slack at SS, extracted, 5% OCV | at least 0 | +148.4 ps | +9.7 / +9.8 ps | +24.7 / +24.7 ps | +49.9 / +39.5 ps | +148.3 / +8.8 ps |
| Hold slack at SS, TT and FF | at least 0 | +4.1 ps | +3.6 / +3.6 ps | +7.3 / +7.3 ps | +7.6 / +6.6 ps | +4.1 / +3.6 ps |
| Flat timing with the banks' netlists, func and shift at SS and FF, setup / hold | at least 0 | - | +13.5 / +5.7 and +13.2 / +5.6 ps | +26.9 / +10.0 and +24.7 / +8.1 ps | top +36.5 / +10.1 ps | top +12.8 / +3.2 ps |
| Static IR drop, VDD / VSS | bank 1.0%, top 1.9% | 0.28 / 0.30% | 1.81 / 1.52% on both | 1.52 / 1.69% on both | bank 0.20 / 0.20%, top 1.28 / 1.77% | 0.285 / 0.302%, 1.81 / 1.52% |
| Drop of the 1 GHz grade, each level's drop times 1000/900, summed, VDD / VSS | under 3% per rail | - | 2.33 / 2.02% on both | 2.01 / 2.22% on both | 1.64 / 2.18% | 2.33 / 2.02% |
| SLVT share of logic instances | at most 32% | 6.69% | 2.88 / 2.96% | 2.69 / 2.69% | 0.27 / 3.34% | 6.69 / 2.96% |
| Cells off the approved list, fill, tap, clock-tree and hold cells included | none | none | none | none | none | none |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | - | - | 8 (6 in the bank) | 8 (6 in the bank) |
| Same-set hazard check | one cycle | one cycle | - | - | one cycle | one cycle |
| Partition utilization at RTL freeze | 53% | 53.4% placed with taps (R03), 54.1% with the islands (R35) | - | - | 53.0% (R27), 52.9% with the islands (R29) | the base's |
| Die | at most 12,200 (wide bank 12,660) and 84,300 um2, top aspect 1.2 | 120.5 x 101.0 um (12,171 um2), as 4.0 | 318 x 265 um (84,270 um2), 1.200 | release 3.0's die, keep-out, banks, pins and layers | 120.53 x 105.03 um / 265 x 318 um | the bases' |
| Channels | at most 12 um | 6 um between memories | 10 um | 10 um | bank 10.2 and 8.18 um, top 10 um | the bases' |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | as required | as required; the revision changes M1 to M5 and V1 to V4 | as required | the bank changes M1 to M4, V1 to V3; the top M1 to M6, V1 to V5 |
| Scan chain length | at most 1,000 flops (1,100 in the wide bank) | 953 to 954 | up to 950 / 967 | up to 936 | 1,079 to 1,080 / up to 939 | the bases' chains |
| Cells, synthesized and placed | at most 44,000 and 36,000 synthesized | 12,177 and 15,211 | 20,799 and 29,089 / 20,970 and 29,384 | 20,970 and 29,577 on both | - | 12,152 / 20,890 synthesized; placed, the bases' |
| Power on the workload at TT | recorded; at most 40.7149 mW a bank, 209.854 mW a top | 38.81 mW | 200.30 / 200.35 mW with the banks | 200.30 / 200.30 mW | 32.70 / 175.90 mW | 38.80 / 200.32 mW |
| Logic power | at most 4.7554 mW (bank), 10.9248 mW (`kva_top`), 10.967 mW (other tops), 5.3476 mW (wide bank) | 4.733 mW | 9.949 / 9.999 mW | 9.907 / 9.907 mW | 5.047 / 9.749 mW | 4.726 / 9.999 mW |
| Cell area | at most 2,346.48 um2 (bank), 2,638.7 um2 (wide bank) | 2,231.6 um2 | 4,186.0 / 4,223.9 um2 | 4,225.0 / 4,225.0 um2 | 2,483.7 / 4,180.0 um2 | 2,231.6 / 4,223.9 um2 |
| Sign-off with `--release` | SIGNOFF PASS | PASS (R39, R42) | PASS / PASS (R39, R42) | PASS / PASS (R39, R42) | PASS / PASS (R39, R42) | PASS / PASS (R42) |

The engine places 89,933 cells with the landscape top (90,228 with the
ECO), about 16,000 fewer than its estimate of about 106,000; no logic was
added to reach a size (specification, section Size). Power and every path
through a memory rest on typical-only memory views and are estimates.

## What is open

`kva_top_wide_eco` is not signed off: sign-off ends OPEN on its tool rows
in `signoff/pending`. Its frozen check stops with "frozen.start is the
final layout itself" whenever the start equals the layout, and this
level's layout is the base's routed DEF by design, so the check and the
cell and net goals that it measures stay open (tried again with signoff
1.6d in 5.0 and 5.1, same error). `make released-layouts` stands in, holding that
DEF and the revision's GDS top cell to the 4.1 build. Every other check of
the level passed, and nothing else is open against a limit. The points
below pass but are noted, and the release notes give more on those that a
release brought.

- The landscape tops' least setup is +9.7 ps, on `spill_ready` into spill
  memory 0: no step balances the queue memories' clocks against the port
  budgets' reference (R38). On the revision it is +8.8 ps, the same path
  with equal delays, as that reference moved 1.0 ps (R41).
- The tops' bank clock delays are balanced against the bank model's mean
  latency, which reads about 10 ps under what the banks show in the top;
  flat timing holds the result (R38).
- The bank's models of 5.0 have weaker drivers on some outputs
  (`max_capacitance` 46.08 against 92.16 fF) (R36), and its logic power is
  0.022 mW under its goal (0.029 mW on the revision, R40).
- The wide bank's setup slack is +49.9 ps, because the placement stage's
  setup repair swapped its lanes to RVT; a copy without Vt swaps in that
  repair reached +100.9 ps, unsigned (R32).
- The ECO stage's check with held wiring can stop on a hemmed-in start
  pin (DRT-0073, on both banks); the check of the spliced layout then
  judges every net alone (R31, R40). A net that the router leaves unwired
  or running along its own wire is routed once more (R40, R41).
- The NaN test runs after the `order` test, because a level's bench holds
  at most 12 runs, and a stored NaN can only be tested with the sign set
  (R32).
- The portrait part keeps the NaN sum `0x7FC00000` on its 5.0 banks.
- A revision's parasitics come from a database read back from DEF, its
  base's from the stage's own, which gave four clock nets 5.7 to 31% more
  resistance with the same wires. On one footing `kva_top_eco`'s flat
  timing reads +10.5 / +1.8 ps, against +12.8 / +3.2 ps on the revision
  (R41); R33's unexplained 1.5 ps on the wide top revision may share the
  cause, not rechecked.
- Mutants survive in the tops' draws (29 of 30 and 19 of 20 caught; 18 of
  20 on `kva_top_eco2`, whose draw adds `seen_low` stuck at 1, R42) and the
  portrait revision's; `tb/README.rst` gives why none shows at the ports,
  which has not been proved. The bank's two survivors of R21 are caught
  only by an extra bench that a release does not run.
- The channel between the portrait base's bank rows has no island (R24).
- The landscape top keeps release 2.0's bumps, some over its keep-out.
- Hold slack is small, because the flow repairs hold only up to its 10 ps
  margin.
- The banks' registers are not clocked exactly with the top's (design
  review R3-1), no check covers current density in the M7 straps (R3-5),
  flat timing runs at SS and FF only, and the bench never takes
  `INGRESS_STALLS` past 2^32.
- CI places no top, as below.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
and the `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS counts as signed off. `build/` holds every result and may be a link to
a scratch disk. A full rebuild with `make release` took 115 minutes 9 seconds on 15
cores (R42). The sign-off command needs up to 36 GB of memory. A release
needs about 40 GB of disk: the build folder grows to about
30 GB (R42), and the sign-off command copies the project (less
built files over 1 MB) for each planted fault.

CI runs `make ci` from a clean clone through `.ci/run`, in 16 minutes 48
seconds at commit 012c965 on a quiet machine (19 minutes 3 seconds at
843c4e5 beside the release run R42). To stay within 20 minutes it routes
no bank, so no top is placed and no revision is built; the tops' floorplan
and island checks and the bank's abstract and model comparisons run in
`make signoff` and `make checks-fails`. It places the bank with its islands
and runs its island and scan check. It leaves to `make signoff` and the
release the wide top's bench, coverage and mutants (`make
wide-top-mutants`), the revisions' coverage and mutants (`make
wide-eco-mutants wide-eco-top-mutants`), the landscape revisions' bench,
which differs from the wide revisions' by the define alone (`make
bank-eco-mutants eco2-mutants`), and the portrait top's mutant run (`make
tall-mutants`), whose sources and bench are the ECO'd top's, which CI runs.

| Command | What it does |
|---|---|
| `make ci` | Landing checks: cell list, bench with coverage and mutants (not the wide top), the bench on the NaN patch, banks placed and proved equal to the RTL, early sign-off, banks' floorplan and scan targets |
| `make signoff` | All eleven levels to GDS and through the sign-off command, then the own checks and reports |
| `make release` | The released levels held to the 5.0 and 4.1 builds (`released-layouts`), `make signoff` with the release bars (not on `kva_top_wide_eco`, which has tool rows), then `make handoff` (views in `build/handoff/`) |
| `make synth`, `make pnr-route pnr-gds` | Synthesis, then both levels to GDS |
| `make tall-route tall-gds`, `make wide-bank-route wide-route wide-gds` | The portrait base and the wide levels, to GDS |
| `make tall-eco tall-eco-gds`, `make tall-eco-masks` | The metal-only revision on the routed base, and the masks it changes |
| `make wide-eco-bank wide-eco-bank-views wide-eco-bank-gds wide-eco-top-gds`, `make wide-eco-masks` | The wide bank's revision, its views and GDS, the top's GDS on it, and the masks it changes |
| `make bank-eco bank-eco-views bank-eco-gds eco2 eco2-gds`, `bank-eco-masks eco2-masks`, `bank-eco-checks eco2-checks eco2-checks-fails` | The landscape revisions, their views and GDS, the masks they change, their own checks and refusals |
| `make wide-eco-checks`, `wide-eco-checks-fails`, `released-layouts` | The revisions' own checks (bank cell checksum, the top's own shapes, file manifest, Liberty comparison), their refusals, and the held layouts |
| `make bank-liberty-compare BANK_MODEL_REFERENCE=DIR` | The bank's models port by port against another build's, tables resampled |
| `make bench`, `make wide-mutants wide-top-mutants`, `make wide-eco-bench wide-eco-mutants wide-eco-top-mutants` | The bench on the RTL, and with coverage and mutants on the wide levels and on the NaN patch |
| `make checks`, `eco-checks`, `tall-checks`, `tall-eco-checks`, `wide-checks` | Own checks: scan shift, four-state reset, Vt and cell use, latency, hazard, flat timing |
| `make checks-fails`, `tall-check-fails` | The own checks refusing bad inputs, the island, abstract and model comparison cases among them |
| `make pnr-check`, `wide-bank-check wide-check` | Floorplan, scan and island targets (`-final` on the routed layouts) |
| `make eco-src`, `eco-open-src`, `eco-nan-src` | The patched sources, in `build/eco/src/`, `build/eco_open/src/` and `build/eco_nan/src/` |
| `make tall-floorplan-drop`, `drop-bound` | Own drop estimate of the placed portrait top, and the grade bound per rail |
| `make bank-congestion-map top-congestion-map`, `tall-congestion-map`, `wide-bank-congestion-map wide-congestion-map` | Congestion maps of the global routes |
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
