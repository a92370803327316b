# Fruitage-KVA

Fruitage-KVA is the sparse key-value gradient aggregation engine of a
training-cluster switch ASIC. Pairs of a 32-bit index, four BF16 values, a
worker ID and a job ID arrive on two 128-bit streams. The engine adds the
values of pairs with equal index and job into four FP32 sums, counts the
contributors, and emits each entry once every worker of its job has
arrived, at two pairs per cycle. It is built on ASAP7 at 1 GHz on a
restricted cell list: the bank partition `kva_bank` (hardened once, placed
four times, six SRAMs each) and a top with five two-port SRAMs, in two
outlines. `kva_top_eco` is the landscape top (318 by 265 um), and
`kva_top_tall` the portrait top (265 by 318 um) with spare cells for
metal-only changes; `kva_top_tall_eco` is its first metal-only revision.
Release 4.0 adds a derivative on wider accumulator memories: the bank
`kva_bank_wide` keeps its four ways' sums in two 256x256 memories instead
of four 256x128, and `kva_top_wide` is the portrait top on four of them,
with 21 SRAMs instead of 29.

![kva_top_wide after routing: four mirrored kva_bank_wide banks, the north band with the queue memories, and the corridor under the north-east keep-out](doc/images/kva_top_wide_routed.png)

**Release 4.0.** The derivative ships beside the released parts as two new
levels, both bases with spare cells from their first placement. Its
function is that of `kva_top_tall_eco`, made in the base layers. One source
tree serves both banks: the define `KVA_WIDE_ACCUMULATORS`, set in the
derivative's design files and synthesis script, selects it, and without it
the released levels' synthesized netlists are byte-identical to release
3.1's. The wide bank writes each way's new sums with its partner way's
sums from the read into the other half of the 256-bit word, carried in 512
stage flops; the same-set hazard check keeps the partner current. Its four
chains hold up to 1,080 flops, within the 1,100 that this level alone may
have. Both levels gave SIGNOFF PASS at their first full pass (R29), with
every own check. The release run R30 rebuilt all seven levels (the bank,
both landscape tops, the portrait base and its revision, and the two
derivative levels) from a clean checkout of commit d1c80be with `make
release`. The sign-off command gave SIGNOFF PASS on all seven with its
release bars (`--release`), every own check passed, and the hand-off views
were written. `signoff/pending` is empty.

## Releases

| Release | Change | Commit | Release run | Rebuild |
|---|---|---|---|---|
| 4.0 | Derivative on wide accumulator memories: `kva_bank_wide` and `kva_top_wide` | d1c80be | R30 | `make release` |
| 3.1 | Spare-cell islands in the portrait base, and the metal-only revision `kva_top_tall_eco` | d0a1bca | R26 | `git checkout d0a1bca && make release` |
| 3.0 | Portrait top `kva_top_tall`, 265 by 318 um | c173dcf | R23 | `git checkout c173dcf && make release` |
| 2.0 | 1 GHz speed grade | 7764e10 | R21 | `git checkout 7764e10 && make release` |
| 1.2 | Power and area recovery in the flow | 120e10a | R18 | `git checkout 120e10a && make release` |
| 1.1 | `INGRESS_STALLS` at 0x15, by an ECO on the routed top | cb15cae | R15 | `git checkout cb15cae && make release` |
| 1.0 | First release | 86c5401 | R13 | `git checkout 86c5401 && make release` |

Each release ships the ECO'd top (`kva_top_eco`) from 1.1 on, and
`make signoff` still signs off the top without the ECO beside it. Release
3.0 ships the portrait top beside it, and release 3.1 the portrait base
with spare cells and its metal-only revision, and release 4.0 the
wide-accumulator bank and top beside them. The landscape levels keep the
layouts and figures of release 2.0 (R21); the portrait levels' figures come
from R24 and R25 unless a row names another run.

## The derivative beside the portrait part

Both tops are timed at 1.000 ns with the same constraints, on the portrait
outline, and have the same function (the portrait part through its
metal-only revision). Logic power is a level's `power_mw` less its
`macro_power_mw`, and a top counts each bank at the power of the bank's own
run. The memories' Liberty files give every fakeram the same access energy
whatever its width, so the power difference that comes from the memories
is a property of those models, and no saving is claimed from it.

| Figure | Portrait part, 3.1 (`kva_bank`, R21; `kva_top_tall`, R24) | Derivative, 4.0 (`kva_bank_wide`, `kva_top_wide`, R29) |
|---|---|---|
| SRAM macros | 29: six in each bank, five at the top | 21: four in each bank, five at the top |
| Setup slack at SS, bank / top | +117.7 / +29.2 ps | +49.9 / +39.5 ps |
| Hold slack, bank / top | +7.5 / +5.7 ps | +7.6 / +6.6 ps |
| Flat timing with the banks' netlists, setup / hold | +31.6 / +10.1 ps | +36.5 / +10.1 ps |
| Power on the workload at TT, bank / top | 38.66 / 199.64 mW | 32.70 / 175.90 mW |
| Logic power, bank / top | 4.634 / 9.764 mW | 5.047 / 9.749 mW |
| Cell area, bank / top | 2,211.4 / 4,184.1 um2 | 2,483.7 / 4,180.0 um2 |
| Placed cells, bank / top | 15,136 / 29,444 | 16,550 / 29,242 |
| Scan flops, bank / top's own chains | 3,781 / 6,636 | 4,319 / 6,657 |
| Spare cells, bank / top | none / 559 in 43 islands (1.90%) | 169 in 13 islands / 689 in 53 islands (2.36%) |
| Static drop VDD / VSS, bank and top | 0.46 / 0.48% and 1.515 / 1.686% | 0.199 / 0.197% and 1.281 / 1.767% |
| Grade bound, VDD / VSS | 2.20 / 2.41% | 1.64 / 2.18% |
| Outline, bank and top | 120.53 x 100.98 um, 265.0 x 318.0 um | 120.53 x 105.03 um, 265.0 x 318.0 um |

The taller banks leave the corridor under the keep-out 15.44 um tall
instead of 23.5; it carries the same wires with no overflow (R28), and the
egress group keeps the top's least setup. The outline did not grow.

## The portrait top of 3.0, the 3.1 base and its metal-only revision

All three are timed at 1.000 ns with the same constraints and bank. Logic
power is a level's `power_mw` less its `macro_power_mw` (the memories and
the four banks at the power of their own run).

| Figure | Goal | Portrait top, 3.0 (R23) | Base, 3.1 (R24) | `kva_top_tall_eco` (R25) |
|---|---|---|---|---|
| Setup slack at SS, extracted, 5% OCV | at least 0 | +46.9 ps | +29.2 ps | +28.2 ps |
| Hold slack at SS, TT and FF | at least 0 | +7.1 ps | +5.7 ps | +5.7 ps |
| Flat timing with the banks' netlists, setup / hold | at least 0 | +40.5 / +10.1 ps | +31.6 / +10.1 ps | +29.4 / +8.6 ps |
| Power on the workload at TT | at most 209.854 mW | 199.636 mW | 199.64 mW | 199.64 mW |
| Logic power | at most 10.967 mW | 9.744 mW | 9.764 mW | 9.764 mW |
| Cell area | at most 4,883.3 um2 | 4,132.1 um2 | 4,184.1 um2 | 4,184.1 um2 |
| Placed cells (without the banks) | recorded | 29,055 | 29,444 | 29,444 |
| Spare cells (islands) | under 2% of placed cells | none | 559 (43), 1.90% | 559, 4 of them taken |
| Static drop VDD / VSS | 1.9% each | 1.626 / 1.849% | 1.515 / 1.686% | 1.515 / 1.686% |
| Drop of the 1 GHz grade, VDD / VSS | under 3% | 2.32 / 2.59% | 2.20 / 2.41% | 2.20 / 2.41% |
| Cells added, removed, moved, resized | 0 | - | - | 0, 0, 0, 0 |
| Nets rerouted | at most the 7 that the change names | - | - | 7 |
| Changed masks | M1 to M4 and V1 to V3 | - | - | M1 to M4, V1 to V3 |

The base's least setup is on `emit_ready` into an emit memory, as in
release 3.0, and fell from +46.9 to +29.2 ps: the islands move the cells
around them, and hold repair put a delay cell of 86 ps on that path. The
revision's least hold, +5.7 ps, is the base's; its new paths keep +51.6 ps
of setup at SS and +55.5 ps of hold at FF into the stall register (R25).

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
of release 2.0 (R21, rebuilt in R23 and R26). The portrait levels' targets
follow the first table.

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

Portrait base `kva_top_tall` and its metal-only revision `kva_top_tall_eco`, release 3.1:

| Target | Limit | Measured, base | Measured, revision | Run, commit |
|---|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 ns | R24, R25 |
| Throughput, even keys, random keys, hot set | at least 2,000; recorded | 2,000; 1,529; 257 | 2,000; 1,529; 257 | R24, R25 |
| Setup at SS, extracted, 5% OCV | slack at least 0 | +29.2 ps (`emit_ready` into an emit memory) | +28.2 ps | R24, R25 |
| Hold at SS, TT and FF | slack at least 0 | +5.7 ps | +5.7 ps | R24, R25 |
| Flat timing with the banks' netlists, func and shift at SS and FF | slack at least 0 | setup +31.6 ps, hold +10.1 ps | setup +29.4 ps, hold +8.6 ps | R24, R25 |
| Static IR drop per rail, the top's share | 1.9% | VDD 1.51%, VSS 1.69% | VDD 1.51%, VSS 1.69% | R24, R25 |
| Drop of the 1 GHz grade, bank and top times 1000/900, summed | under 3% per rail | VDD 2.20%, VSS 2.41% | the same drops | R24 |
| SLVT share of logic instances | at most 32% | 4.00% | 4.00% | R24, R25 |
| Approved cells only | none off the list | none | none | R24, R25 |
| Spare-cell islands | about 40 on a 25 um grid, under 2% of placed cells, every logic cell of the band, corridor and east column within about 20 um | 43 islands, 559 cells, 1.90%, worst 18.67 um | 4 spares taken, the rest held | R24, R25 |
| Floorplan check with the islands | passes, and refuses a base with an island taken out | passes; refuses `spare_37` taken out | passes | R24, R25 |
| Cells added, removed, moved, resized | 0 | - | 0, 0, 0, 0 | R25 |
| Nets rerouted | at most the 7 that the change names | - | 7 | R25 |
| Layers changed | none from M5 and V4 up | - | M1 to M4 and V1 to V3 only | R25 |
| Planted counter faults caught by the bench | both | - | both | R25 |
| Die, keep-out, banks, pins, routing layers | those of release 3.0 | as in release 3.0 | the base's, frozen | R24, R25 |
| Cells | at most 36,000 synthesized logic cells | 20,970 synthesized, 29,444 placed | 29,444 placed | R24, R25 |
| Power on the workload, TT, and logic power | at most 209.854 and 10.967 mW | 199.64 and 9.764 mW | 199.64 and 9.764 mW | R24, R25 |
| Cell area | at most 4,883.3 um2 | 4,184.1 um2 | 4,184.1 um2 | R24, R25 |
| Sign-off | SIGNOFF PASS | PASS, with `--release` | PASS, with `--release` | R26, d0a1bca |

Wide-accumulator bank `kva_bank_wide` and top `kva_top_wide`, release 4.0:

| Target | Limit | Measured, bank | Measured, top | Run, commit |
|---|---|---|---|---|
| `clk` period | at most 1.0 ns (1 GHz) | 1.0 ns | 1.0 ns | R29, 87b330e |
| Throughput, even keys, random keys, hot set | at least 2,000; recorded | 2,000; 1,529; 257 | 2,000; 1,529; 257 | R29, 87b330e |
| Setup at SS, extracted, 5% OCV | slack at least 0 | +49.9 ps | +39.5 ps (egress) | R29, 87b330e |
| Hold at SS, TT and FF | slack at least 0 | +7.6 ps | +6.6 ps | R29, 87b330e |
| Flat timing with the banks' netlists, func and shift at SS and FF | slack at least 0 | - | setup +36.5 ps, hold +10.1 ps | R29, 87b330e |
| Static IR drop per rail | bank 1.0%, top 1.9% | VDD 0.20%, VSS 0.20% | VDD 1.28%, VSS 1.77% | R29, 87b330e |
| Grade bound, each level's drop times 1000/900, summed | under 3% per rail | VDD 1.64%, VSS 2.18% | (both levels) | R29, 87b330e |
| SLVT share of logic instances | at most 32% | 0.27% | 3.34% | R29, 87b330e |
| Approved cells only | none off the list | none | none | R29, 87b330e |
| Bank latency, port to table write | at most 9 cycles | 8 (6 in the bank) | - | R29, 87b330e |
| Same-set hazard check | one cycle | one cycle | - | R29, 87b330e |
| Utilization at RTL freeze | 53% | 53.0% placed (52.9% with the islands under the meta memory) | - | R27, R29 |
| Die at RTL freeze | at most 12,660 and 84,300 um2 (the level's goals) | 120.53 x 105.03 um (12,659 um2) | 265.0 x 318.0 um (84,270 um2) | R29, 87b330e |
| Channels | at most 12 um | 10.2 and 8.18 um between memories | 10 um between banks | R29, 87b330e |
| Scan chains | at most 1,100 flops in the bank, 1,000 at the top | 1,079 to 1,080 | up to 939 | R29, 87b330e |
| Spare-cell islands | every logic cell within about 20 um; top under 700 cells and 2.5% | 13 islands, 169 cells, worst 15.1 um | 53 islands, 689 cells, 2.36%, worst 17.1 um | R29, 87b330e |
| Floorplan check with the islands | passes, and refuses an island taken out | passes; refuses `spare_02` taken out | passes; refuses `spare_45` taken out | R29, 87b330e |
| Power on the workload, TT | bank at most 40.7149 mW; top at most 209.854 mW | 32.70 mW | 175.90 mW | R29, 87b330e |
| Logic power | bank at most 5.3476 mW; top at most 10.967 mW | 5.047 mW | 9.749 mW | R29, 87b330e |
| Cell area | bank at most 2,638.7 um2; top at most 4,883.3 um2 | 2,483.7 um2 | 4,180.0 um2 | R29, 87b330e |
| Planted faults of the partner write caught by the bench | both | both | - | R29, 87b330e |
| Sign-off | SIGNOFF PASS | PASS, with `--release` | PASS, with `--release` | R30, d1c80be |

The portrait top of release 3.0 is rebuilt from commit c173dcf; its figures
are in the first comparison table.

The banks came out far below their cell estimate, and the engine places
about 16,200 cells fewer than the requirements' figure with the landscape
top and about 16,400 fewer with the portrait top. The
specification's section Size gives the reasons. No logic was added to
reach a size. Power and every path through a memory rest on typical-only
memory views and are estimates. Sign-off takes the memories at their
900 MHz figures, which the drop bound of the 1 GHz grade scales.

## What is open

Nothing is open against a limit. These points pass but are noted:

- The derivative's top keeps the released top's two surviving mutants in
  its draw (29 of 30 and 19 of 20), `u_bank0.u_update.word_frame[149]`
  stuck at 1 and the inverted `sweep_valid` condition of the sweep's
  operation registers; `tb/README.rst` gives why neither shows at the
  ports, and neither has been proved. The wide bank's own draw catches 30
  of 30 and 20 of 20.
- The wide bank's setup margin at SS is +49.9 ps against the released
  bank's +117.7 ps, on an FP32 lane's add stage, and flat timing of the wide
  top reads +36.5 ps on the same kind of path inside a bank (R29).
- The corridor of the wide top carries about 93% of its derated tracks by
  the specification's count, and its horizontal tracks read 77% on average
  at global route (R28). It routed clean with the keep-out's obstructions
  widened by 0.1 um, but a change that adds wires to it has little room.
- Each wide bank counts 32.7 mW against `kva_bank`'s 38.7 mW. Most of the
  difference comes from the kit's memory Liberty, which gives every
  fakeram the same access energy whatever its width; no saving is claimed.
- The island check judges each island's clock by its 16 nearest scan flops
  on both wide levels, but keeps the 25 um rule on the released portrait
  base, whose `spare_40` (on `reg_clk` since its first global placement)
  has 16 `clk` flops nearest at the end of placement. The base's layout
  stays as released.

- The landscape tops have no spare cells, so release 3.1's stall counter
  reaches them only by a change to their base layers; they keep release
  1.1's counter.
- The channel between the bank rows of the portrait base has no island, so
  a change to its cells is out of reach of a metal-only revision. Besides
  the south banks' port and balancing buffers it holds 3,455 logic cells,
  494 of them scan flops (R24).
- The base's setup slack fell from release 3.0's +46.9 to +29.2 ps, on
  `emit_ready` into an emit memory across an 86 ps hold cell (R24).
- The flow's own drop estimate of the placed base reads VDD 2.51% and VSS
  1.87% at register-core flops before the clock tree, above sign-off's
  routed 1.51% and 1.69%, so it no longer serves as a difference against
  release 3.0's placed 1.671% (R24).
- The ECO stage holds every net but the changed ones as special wiring.
  While a gaining net's wiring is special the router reads its new branch
  as a dead end, so that check is left to the whole spliced layout, which
  passes (R25).
- The bench takes a write's closing edge from its own model of the request
  timing, which no port shows while the egress holds the streams (R25).
- The placer put all 192 emit output registers of the portrait top in the
  corridor under the keep-out, but only 24 of the 128 spill output
  registers in release 3.0 (R22); this was not read again on the base.
- The rule that no bump stands where its pad covers no M7 strap applies to
  the portrait top. The landscape top's bump list keeps release 2.0's
  bumps, some of whose pads lie over its keep-out, so that its figures stay
  those of release 2.0.
- CI does not build the banks' routed views, so no top is placed there,
  and the tops' floorplan checks run in `make signoff` and `make
  checks-fails`, not in CI. CI places `kva_bank_wide` and runs its
  floorplan check, but not the wide top's bench, coverage and mutants,
  which `make wide-top-mutants` and the sign-off run.
- The congestion map of release 3.0's portrait top (R22) showed 14 tiles
  of 5 um over 100% at the banks' port edges, where the router read no
  overflow; the base's map was not drawn again.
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
- Two mutants survive in the top's draw (29 of 30 and 19 of 20 caught),
  and two in the revision's (29 of 30 and 18 of 20, one more proved
  equivalent; R25).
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
`make release` took 73 minutes 25 seconds on 15 cores (run R30), and the sign-off
command needs up to 36 GB of memory. Keep about 30 GB of disk free for a
release: the build folder grows to about 19 GB, and the sign-off command
copies the project with it (leaving out its built files over 1 MB) once for
each planted fault of the ECO'd top, the portrait revision and the wide bank
(R23's first attempt stopped there on a full disk). CI runs `make ci` from a clean clone
through `.ci/run`, which took 18 minutes 13 seconds at commit 7bc5cd8 with
the wide bank's bench, coverage and mutants, its placement, equivalence and
floorplan check and the early runs of both wide levels added. To stay
within 20 minutes it leaves out the wide top's bench, coverage and mutants,
which `make wide-top-mutants`, `make signoff` and the release run.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): the cell list, the bench with coverage and mutants on both levels, on the ECO's patched sources, on the portrait top, on the sources with both stall-counter patches and on the wide bank, both banks through placement, equivalence of their placed netlists with the RTL, early sign-off runs (the tops' on their synthesized netlists) and both banks' floorplan and scan targets |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make signoff` | Both levels rebuilt to GDS, the ECO applied to the top, the portrait base built and its metal-only revision made, the wide bank and top built, the sign-off command on the bank, the top, the ECO'd top, the portrait base, the revision, the wide bank and the wide top, then the own checks on the final layouts, the worst paths of each, the power breakdown, the drop bound of each top, the phase sweep and the coupling record |
| `make wide-bank-route wide-route wide-gds` | The wide-accumulator bank and the wide top on its views, to GDS |
| `make wide-checks` | The own checks on both wide levels: scan shift, unknown outputs after reset, Vt and cell-use reports, latency and hazard, flat and boundary timing, the grade bound |
| `make wide-bank-check wide-check` | The floorplan, scan and island targets of the wide bank and the wide top (`-final` for the routed layouts) |
| `make wide-bank-congestion-map wide-congestion-map` | The congestion maps of the wide levels' global routes, with each channel between memories or banks |
| `make wide-mutants wide-top-mutants` | The bench with coverage and mutants on the wide bank and the wide top |
| `make tall-route tall-gds` | The portrait base, with its spare-cell islands, to GDS, on the same build's bank |
| `make tall-eco tall-eco-gds` | The metal-only revision on the routed base: the change's nets routed on M2 to M4 with every other wire held, spliced into the base, checked, saved, extracted, timed and streamed |
| `make tall-eco-checks` | The top's own checks on the revision, with its floorplan check |
| `make tall-eco-masks` | The masks that the revision changes, from sign-off's frozen check with M1 to M4 and V0 to V3 held |
| `make tall-check-islands-fails` | The floorplan check refusing the base with one island taken out |
| `make eco-open-src` | The sources with release 1.1's and release 3.1's stall-counter patches, in `build/eco_open/src/` |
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
portrait base comes as `kva_top_tall.gds`, `.v`, `.spef`, `.func.sdc` and
`.shift.sdc`, with its Vt and cell-use report and boundary timing, and its
metal-only revision as `kva_top_tall_eco.gds`, `.v`, `.spef`, `.func.sdc`
and `.shift.sdc`, with its Vt and cell-use report and the ECO's report
`eco_spares.rpt`. The wide-accumulator bank comes as `kva_bank_wide.gds`,
`.lef`, `.v`, `.spef`, its Liberty models and mean clock latency at SS, TT
and FF, and its Vt and cell-use report, and the wide top as
`kva_top_wide.gds`, `.v`, `.spef`, `.func.sdc` and `.shift.sdc` with its Vt
and cell-use report. The integration notes
describe each file and what you need to place the engine.

## Documents

- `doc/specification.rst`: the plan, with pipeline, clocks, floorplan, budgets and size
- `doc/interface.rst`: ports, words, registers and behaviour, with every ordering and reset outcome
- `doc/integration.rst`: what chip integration needs: views, outline, pins, budgets, clocks, resets, scan, power and cell use
- `doc/design_review.rst`: the review findings and what covers each
- `tb/README.rst`: the testbench runs
- `runs/runs.rst`: the table of runs, with a record of each
- `tools/README.rst`: the tools and their versions, and which one runs each step
