# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list, as the bank partition `kva_bank` (placed four times,
six SRAMs each) and a top with five two-port SRAMs. The landscape top (318
by 265 um) ships as `kva_top_eco2` on four `kva_bank_eco`, revised in metal
alone in releases 5.1 to 5.3. The portrait top `kva_top_tall` (265 by 318
um) ships as `kva_top_tall_eco`, laid out anew in releases 5.2 and 5.3. The
derivative's bank `kva_bank_wide` keeps its sums in two 256x256 memories
instead of four 256x128, and `kva_top_wide` is the portrait top on four of
them, with 21 SRAMs instead of 29. It ships as `kva_top_wide_eco` on four
`kva_bank_wide_eco`, the bank revised in metal in release 4.1 and the top
in releases 5.2 and 5.3.

![kva_top with its 55 spare-cell islands framed in yellow: the south strip, the channels between the four banks and the east column beside the queue memories](runs/images/kva_top_islands.png)

**Release 5.3** mends the register port's hold-off in the three shipping
tops. Of the two flops that hold off a request that is high when the
port's reset begins, only one takes the reset at any `reg_clk` edge, so the
hold-off no longer depends on the phase at which the reset asserts. `make
holdoff-phase` steps the reset in 1 ps across an edge in a timing
simulation of each shipping top's cells at SS, TT and FF, and lists in
every shipping level the registers that a synchronized reset reaches
without clearing them (R46). A write that the core has served is performed
once through `reg_rst_n`, and a request that is high when the port's reset
begins is taken only after `reg_req` has been low (release 5.2).
`kva_top_eco2` and `kva_top_wide_eco` take the change in metal on their
islands, and `kva_top_tall_eco` is laid out anew. Every bank and every
other top keeps its layout, which the release holds to the build that
released it. R47 rebuilt all eleven levels from a clean checkout of
c399d90 and signed every one off with `--record`.

## Releases

| Release | Change | Commit | Release run |
|---|---|---|---|
| 5.3 | The register port's hold-off taken by one flop at an edge in the three shipping tops: `kva_top_eco2` and `kva_top_wide_eco` in metal, `kva_top_tall_eco` laid out anew | 74dc007 | R47 (no `make release` yet) |
| 5.2 | The register port's reset mended in the three shipping tops, and chain 23's scan ports timed on `reg_clk`: `kva_top_eco2` and `kva_top_wide_eco` in metal, `kva_top_tall_eco` laid out anew | 86d3376 | R44, R45 (no `make release` yet) |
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

You rebuild a release with `git checkout COMMIT && make release`. Release
5.3's run R47 signed every level off with `--record`, and its commit holds
their figures in `runs/signoff.csv`, to which `make release` holds a
rebuild; no `make release` has run on release 5.2 or 5.3. Releases 1.1 to
5.0 ship the ECO'd top `kva_top_eco`, and 5.1 to 5.3 `kva_top_eco2` on
it; `make signoff` still signs off the top without the ECO beside them. The [release notes](doc/release_notes.rst)
describe each release and compare its levels with the parts beside them.

## Revisions against their bases

Each metal-only revision of the shipping parts against the routed base it
was made on: the landscape bank's of release 5.1 (R40, rebuilt in R42, R44
and R47 with the same layout) and the two top revisions of release 5.3,
made in R46 and rebuilt in R47. The portrait part was laid out anew in
release 5.3 and has no base in metal; the release notes give release 3.1's
portrait revision and the wide bank's of 4.1.

| Figure | `kva_bank_eco` on `kva_bank` (R40) | `kva_top_eco2` on `kva_top_eco` (R47) | `kva_top_wide_eco` on `kva_top_wide` (R47) |
|---|---|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 (frozen check ran) | 0, 0, 0, 0 (frozen check ran) |
| Nets rerouted, against the bound | 16 of 16 | 40 of 40 (the counter's 7 and the reset mend's 33) | 31 of 31 |
| Spares taken | one XNOR2 each of `spare_01`, `spare_06`, `spare_14`, `spare_04` (8.8, 10.3, 11.5, 2.1 um) | `spare_04`: inv, flop0, nor2, and2 (counter), nand2, aoi22, oai22, flop1; `spare_05`: nor2, inv, aoi22; `spare_06` (`reg_clk`): nor2, oai22, flop1, nand2, inv, aoi22, flop0, and2, buf | `spare_04`: nor2, and2, or2, aoi22; `spare_12`: aoi22, flop0; `spare_49` (`reg_clk`): nor2, oai22, flop1, nand2, inv, aoi22, flop0, and2 |
| Changed masks | M1 13, M2 16, M3 16, M4 12; V1 13, V2 16, V3 12 | M1 37, M2 40, M3 40, M4 23, M5 2, M6 1; V1 37, V2 39, V3 23, V4 2, V5 1 (release 5.1's M5 and M6 where the stall register's old input leaves; R46) | M1 26, M2 31, M3 31, M4 16; V1 26, V2 31, V3 16 (R46) |
| Spare flops, setup at SS / hold at FF (the ECO stage's timing, R46) | - | counter +468.8 / +67.8 ps; cut mark +571.0 / +52.9 ps; `reset_seen` +2145.5 / +16.2 ps, `request_held` +2135.2 / +22.0 ps | cut mark +532.9 / +53.1 ps; `reset_seen` +1872.2 / +53.7 ps, `request_held` +1859.5 / +38.4 ps |
| Sign-off setup / hold, base and revision | +148.4 / +4.1 and +148.3 / +4.1 ps | +9.8 / +2.1 ps (from `scan_in[23]` in shift mode) and +9.4 / +3.6 ps | +39.5 / +6.6 and +39.0 / +6.6 ps |
| Flat timing, setup / hold, revision | - | +0.2 / +3.5 ps in `func` | +35.0 / +8.4 ps in `func` |
| Drop VDD / VSS, base and revision | 0.28 / 0.30% and 0.285 / 0.302% | 1.81 / 1.52% on both (R47) | 1.28 / 1.77% on both (R47) |
| Sign-off | PASS with `--release` (R42), with `--record` (R47) | PASS with `--record` (R47) | PASS with `--record` (R47) |

The landscape part's changed masks are the top's M1 to M6 and V1 to V5 and
the banks' M1 to M4 and V1 to V3 inside the four bank outlines; the wide
part's the top's M1 to M4 and V1 to V3 and release 4.1's bank masks.

## Spare cells by level

| Level | Islands | Cells | Share of the routed layout's placed cells / logic cells | Bound | Regions | Clocks |
|---|---|---|---|---|---|---|
| `kva_bank`, `kva_bank_eco` | 16 | 208, 4 taken by the revision | 1.19 / 1.37% | under 1.5% and 220 cells | band, three memory channels, under the meta memory | `clk` |
| `kva_top`, `kva_top_eco`, `kva_top_eco2` | 55 | 715, 20 taken by the revision (counter and reset mend) | 1.94 / 2.46% | under 3% and 850 cells | south strip, east column, both channels between the banks | 54 `clk`, 1 `reg_clk` |
| `kva_top_tall` | 43 | 559 | 1.62 / 1.89% | under 2% and 600 cells | north band, corridor, east column | 36 `clk`, 7 `reg_clk` |
| `kva_top_tall_eco` (laid out anew in 5.3) | 43 | 559 | 1.62 / 1.90% | under 2% and 600 cells | north band, corridor, east column | 37 `clk`, 6 `reg_clk` |
| `kva_bank_wide`, `kva_bank_wide_eco` | 13 | 169, 4 taken by the revision | 0.93 / 1.02% | under 2% | band, two memory channels, under the meta memory | `clk` |
| `kva_top_wide`, `kva_top_wide_eco` | 53 | 689, 14 taken by the revision (reset mend) | 2.02 / 2.36% | under 2.5% and 700 cells | north band, corridor, east column, channel between the bank rows | 46 `clk`, 7 `reg_clk` |

Placed cells are those that the floorplan check counts (taps included,
fill left out), logic cells those that sign-off counts. Every logic cell in
a level's regions has an island within 20 um (at worst 14.0 um in
`kva_bank`, 17.4 um in `kva_top`, 18.7 um in `kva_top_tall` and 18.5 um in
`kva_top_tall_eco`; R35, R37, R38, R46). The portrait tops' register core
lies outside those regions, 95 um or more from the nearest island.

## Targets

A figure comes from the run and commit that head its column unless its
cell names another. The 5.0 columns are the routed layouts that R39 and R42
rebuilt from a clean checkout with the same figures. The wide revisions of
4.1 give their bases' figures (R34), the bank's power 32.705 mW, and
`kva_top_wide_eco` ends OPEN without the bars, on its tool rows (R42).

| Target | Limit | Bank (R36, 86227e7) | Landscape top / ECO'd top (R38, b0cdbf0) | Portrait base (R38, b0cdbf0) | Wide bank / top (R29, rebuilt R34) | Landscape bank revision (R40; R42, 843c4e5) | Release 5.3 tops: `kva_top_eco2` / `kva_top_tall_eco` / `kva_top_wide_eco` (R47, c399d90) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 / 1.0 ns | 1.0 ns | 1.0 / 1.0 ns | 1.0 ns | 1.0 ns on each |
| Pairs per kcycle: even keys; random keys; a hot set of 65% | at least 2,000; recorded; recorded | 2,000; 1,529; 257 | the same on both | 2,000; 1,529; 257 | the same on both | 2,000; 1,529; 257 | 2,000; 1,529; 257 on each |
| Setup slack at SS, extracted, 5% OCV | at least 0 | +148.4 ps | +9.7 / +9.8 ps | +24.7 ps | +49.9 / +39.5 ps | +148.3 ps | +9.4 / +6.3 / +39.0 ps |
| Hold slack at SS, TT and FF | at least 0 | +4.1 ps | +3.6 / +3.6 ps; +2.1 / +2.1 ps with release 5.2's shift constraints (R44) | +7.3 ps | +7.6 / +6.6 ps | +4.1 ps | +3.6 / +7.7 / +6.6 ps |
| Flat timing with the banks' netlists, func and shift at SS and FF, setup / hold | at least 0 | - | +13.5 / +5.7 and +13.2 / +5.6 ps | +26.9 / +10.0 ps | top +36.5 / +10.1 ps | - | +0.2 / +3.5, +15.4 / +5.8, +35.0 / +8.4 ps in func; shift hold +3.5, +5.8, +8.4 ps |
| Static IR drop, VDD / VSS | bank 1.0%, top 1.9% | 0.28 / 0.30% | 1.81 / 1.52% on both | 1.52 / 1.69% | bank 0.20 / 0.20%, top 1.28 / 1.77% | 0.285 / 0.302% | 1.81 / 1.52%, 1.52 / 1.69%, 1.28 / 1.77% |
| Drop of the 1 GHz grade, each level's drop times 1000/900, summed, VDD / VSS | under 3% per rail | - | 2.33 / 2.02% on both | 2.01 / 2.22% | 1.64 / 2.18% | - | 2.33 / 2.02%, 2.01 / 2.22%, 1.64 / 2.18% |
| SLVT share of logic instances | at most 32% | 6.69% | 2.88 / 2.96% | 2.69% | 0.27 / 3.34% | 6.69% | 2.96%, 2.29%, 3.34% |
| Cells off the approved list, fill, tap, clock-tree and hold cells included | none | none | none | none | none | none | none |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | - | - | 8 (6 in the bank) | 8 (6 in the bank) | the banks' |
| Same-set hazard check | one cycle | one cycle | - | - | one cycle | one cycle | the banks' |
| Partition utilization at RTL freeze | 53% | 53.4% placed with taps (R03), 54.1% with the islands (R35) | - | - | 53.0% (R27), 52.9% with the islands (R29) | the base's | the bases' |
| Die | at most 12,200 (wide bank 12,660) and 84,300 um2, top aspect 1.2 | 120.5 x 101.0 um (12,171 um2), as 4.0 | 318 x 265 um (84,270 um2), 1.200 | release 3.0's die, keep-out, banks, pins and layers | 120.53 x 105.03 um / 265 x 318 um | the bases' | the bases' |
| Channels | at most 12 um | 6 um between memories | 10 um | 10 um | bank 10.2 and 8.18 um, top 10 um | the bases' | the bases' |
| Routing layers | bank M1-M6, top M1-M7, power M8-M9 | as required | as required | as required | as required | M1 to M4 and V1 to V3 change | `kva_top_eco2` changes M1 to M6, V1 to V5; the portrait part as required; `kva_top_wide_eco` changes M1 to M4, V1 to V3 |
| Scan chain length | at most 1,000 flops (1,100 in the wide bank) | 953 to 954 | up to 950 / 967 | up to 936 | 1,079 to 1,080 / up to 939 | the base's chains | the bases' chains; up to 936 in the portrait part |
| Cells, synthesized and placed | at most 44,000 and 36,000 synthesized | 12,177 and 15,211 | 20,799 and 29,089 / 20,970 and 29,384 | 20,970 and 29,577 | - | 12,152 synthesized; placed, the base's | 20,894 synthesized each; placed, 29,384 / 29,426 / 29,242 |
| Power on the workload at TT | recorded; at most 40.7149 mW a bank, 209.854 mW a top | 38.81 mW | 200.30 / 200.35 mW with the banks | 200.30 mW | 32.70 / 175.90 mW | 38.80 mW | 200.32 / 200.34 / 175.91 mW |
| Logic power | at most 4.7554 mW (bank), 10.9248 mW (`kva_top`), 10.967 mW (other tops), 5.3476 mW (wide bank) | 4.733 mW | 9.949 / 9.999 mW | 9.907 mW | 5.047 / 9.749 mW | 4.726 mW | 9.999 / 9.864 / 9.750 mW |
| Cell area | at most 2,346.48 um2 (bank), 2,638.7 um2 (wide bank) | 2,231.6 um2 | 4,186.0 / 4,223.9 um2 | 4,225.0 um2 | 2,483.7 / 4,180.0 um2 | 2,231.6 um2 | 4,223.9 / 4,203.9 / 4,180.0 um2 |
| Sign-off with `--release` | SIGNOFF PASS | PASS (R39, R42) | PASS / PASS (R39, R42) | PASS (R39, R42) | PASS / PASS (R39, R42) | PASS (R42) | with `--record`: PASS / PASS / PASS |

The engine places 89,933 cells with the landscape top (90,228 with the
ECO), about 16,000 fewer than its estimate of about 106,000; no logic was
added to reach a size (specification, section Size). Power and every path
through a memory rest on typical-only memory views and are estimates.

## What is open

Release 5.3 is signed off with `--record` (R47) and has not been rebuilt
with `make release`, whose bars would hold it to those figures. The points
below pass but are noted, and the release notes give more on those that a
release brought.

- The hold-off phase test models the flops as ideal, sampling at their
  clock pin with their setup time added to their inputs; hold time, a flop
  that resolves late and pulses shorter than a cell's delay are left out.
  It simulates the port's hold-off alone: that at most one of the core's
  registers that `reg_rst_n` reaches without clearing them depends on it at
  an edge is argued in the specification, not simulated (R46).
- `kva_top_tall_eco`, laid out anew, reads +6.3 ps of setup at SS
  against release 5.2's +29.8 ps; its synthesis gave 20,894 cells against
  21,331 (R46, R47).
- Flat timing of `kva_top_eco2` reads +0.2 ps of setup at SS (release
  5.2: +0.4 ps), on release 1.1's stall counter carry chain in the register
  core; sign-off's timing with the bank models reads +9.4 ps, and the
  revision's parasitics come from a database read back from DEF (R47,
  below).
- The tops other than the three shipping ones keep their releases'
  register core: a served write that `reg_rst_n` cuts is dropped, and a
  request held high through it is taken again (interface, section Resets).
- Release 5.2's new tests leave out a payload that changes during a held
  request, a held count write, a held write behind full skids, a count
  write that a sweep or initialization holds when `reg_rst_n` drops it, and
  `rst_n` together with these; the fault that acknowledges a cut write is
  caught on two steps only (R43).
- The landscape flow's hold repair keeps timing chain 23's scan input on
  `clk`, so that the released `kva_top` and `kva_top_eco` rebuild as they
  were; their shift-mode hold from `scan_in[23]` at FF is +2.05 ps in sign-off
  (R44), the least of either level.
- The landscape tops' least setup is +9.7 ps, on `spill_ready` into spill
  memory 0: no step balances the queue memories' clocks against the port
  budgets' reference (R38). On the revision it is +9.4 ps on the same path (R47).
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
  or running along its own wire is routed once more (R40, R41), and a join
  that ends on a held wire's end shows only in the spliced check, so the
  top revisions' lists name the layer on which five nets join (R43, R46).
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
- Mutants survive in the tops' draws (29 of 30 and 19 of 20 caught, the
  same two bank-side survivors on the release 5.2 tops; R43);
  `tb/README.rst` gives why neither shows at the ports, which has not been
  proved. The bank's two survivors of R21 are caught only by an extra bench
  that a release does not run.
- The channel between the portrait base's bank rows has no island (R24),
  and no island stands near the portrait tops' register core, so a later
  change there needs a new layout again (R43).
- The reset patch applies to the portrait copy with a fuzz of two lines in
  one hunk of the bench and of one line in one hunk of its README (R47).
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
843c4e5 beside the release run R42, 33 minutes 54 seconds at baf2e8e
beside R44, and 27 minutes 39 seconds at c399d90 beside R47). To stay within 20 minutes it routes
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
| `make release` | The unchanged levels held to the builds that released them (`released-layouts`), `make signoff` with the release bars, then `make handoff` (views in `build/handoff/`) |
| `make synth`, `make pnr-route pnr-gds` | Synthesis, then both levels to GDS |
| `make tall-route tall-gds`, `make wide-bank-route wide-route wide-gds` | The portrait base and the wide levels, to GDS |
| `make tall-eco tall-eco-gds` | The portrait part, laid out anew in release 5.2, to GDS |
| `make wide-eco-bank wide-eco-bank-views wide-eco-bank-gds wide-eco-top wide-eco-top-gds`, `make wide-eco-masks wide-eco-top-masks` | The wide bank's revision, its views and GDS, the top revision and its GDS, and the masks each changes |
| `make bank-eco bank-eco-views bank-eco-gds eco2 eco2-gds`, `bank-eco-masks eco2-masks`, `bank-eco-checks eco2-checks eco2-checks-fails` | The landscape revisions, their views and GDS, the masks they change, their own checks and refusals |
| `make wide-eco-checks`, `wide-eco-checks-fails`, `released-layouts` | The revisions' own checks (bank cell checksum, file manifest, Liberty comparison), their refusals, and the held layouts |
| `make bank-liberty-compare BANK_MODEL_REFERENCE=DIR` | The bank's models port by port against another build's, tables resampled |
| `make bench`, `make wide-mutants wide-top-mutants`, `make wide-eco-bench wide-eco-mutants wide-eco-top-mutants` | The bench on the RTL, and with coverage and mutants on the wide levels and on the NaN patch |
| `make checks`, `eco-checks`, `tall-checks`, `tall-eco-checks`, `wide-checks` | Own checks: scan shift, four-state reset, Vt and cell use, latency, hazard, flat timing |
| `make checks-fails`, `tall-check-fails` | The own checks refusing bad inputs, the island, abstract and model comparison cases among them |
| `make pnr-check`, `wide-bank-check wide-check` | Floorplan, scan and island targets (`-final` on the routed layouts) |
| `make eco-src`, `eco-open-src`, `eco-nan-src`, `eco-reset-src`, `eco-open-reset-src` | The patched sources, in `build/eco/src/`, `build/eco_open/src/`, `build/eco_nan/src/`, `build/eco_reset/src/` and `build/eco_open_reset/src/` |
| `make tall-floorplan-drop`, `drop-bound` | Own drop estimate of the placed portrait top, and the grade bound per rail |
| `make bank-congestion-map top-congestion-map`, `tall-congestion-map`, `wide-bank-congestion-map wide-congestion-map` | Congestion maps of the global routes |
| `make worst-paths`, `path-groups PATH_GROUPS_LEVEL=LEVEL`, `power-breakdown` | Three worst paths per level, mode and corner, slack by path group, power and area by cell group |
| `make phase-sweep`, `coupling-report`, `boundary-timing` | `reg_clk` phases reached, coupling on worst paths, bank model against flat timing |
| `make holdoff-phase`, `holdoff-phase-fails` | The port's reset stepped across a `reg_clk` edge in a timing simulation of each shipping top, the registers that each reset reaches without clearing them, and the test refusing a two-flop hold-off |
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
