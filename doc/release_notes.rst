Release notes
=============

Fruitage-KVA ships as the bank partition ``kva_bank`` under a landscape and
a portrait top, and from release 4.0 also as the wide-accumulator bank
``kva_bank_wide`` under its own top. From release 5.0 every level has spare
cells, and from release 5.1 the landscape part ships as ``kva_top_eco2`` on
four ``kva_bank_eco``. You rebuild any release from its
commit with ``make release``. Every figure here names the run that made
it, and the table of runs gives each run's commit.

Release 5.3
-----------

Release 5.3 (commit 74dc007, runs R46 and R47) mends the register port's
hold-off in the three shipping tops. The port's reset asserts between
``reg_clk`` edges. In release 5.2 both of the hold-off's flops took it, so
a reset that reached them on either side of an edge left the hold-off clear,
and the port took the held request again. Now ``reset_seen`` takes the
reset only while ``reg_req`` is low and ``request_held`` only while it is
high, so one flop decides at any edge, and a flop that misses the reset at
an edge sees it at the next. The change is one line of
``eco/reg_reset.patch``, and the bench is as before.

- ``kva_top_eco2`` and ``kva_top_wide_eco`` take it in metal on the islands
  of release 5.2, with the port island's NOR2 and OAI22 added (40 and 31
  nets in all).
- ``kva_top_tall_eco`` is laid out anew from the patched sources.
- The banks and the other tops keep their layouts.

``make holdoff-phase`` steps the port's reset in 1 ps across a ``reg_clk``
edge in a timing simulation of each shipping top's cells, with its layout's
delays at SS, TT and FF and a request held high through the reset. Each of
release 5.2's tops takes the held request again at 18 to 41 steps, by
corner; release 5.3's take it at none (R46). The target also lists, in each
shipping top and bank, the registers that a synchronized reset reaches
without clearing them, and holds them to the expected ones: at any edge at
most one of them depends on the reset (specification, section
Register-port reset mend of releases 5.2 and 5.3).

R46 made the change on the development build, and R47 rebuilt all eleven
levels from a clean checkout of c399d90 and signed them off with
``--record``, with the three tops' layouts the same byte for byte.
``kva_top_eco2`` reads +9.4 / +3.6 ps (setup at SS / hold), 40 of 40 nets
rerouted and no cell added, removed, moved or resized; ``kva_top_tall_eco``
+6.3 / +7.7 ps with 29,426 placed cells and 9.864 mW of logic power
(release 5.2: +29.8 / +7.2 ps, 30,535 cells, 9.382 mW); and
``kva_top_wide_eco`` +39.0 / +6.6 ps with 31 of 31 nets rerouted.
Every level passed, and with their banks ``kva_top_eco2`` takes 200.32 mW
and ``kva_top_wide_eco`` 175.91 mW on the workload at TT (R47).

Noted in 5.3:

- The phase test's flops are ideal: they sample at their clock pin with
  their setup time added to their inputs, and hold time, a flop that
  resolves late and pulses shorter than a cell's delay are left out. The
  core's registers that ``reg_rst_n`` reaches without clearing them are
  listed and argued, not simulated.
- The portrait part's synthesis from the changed sources gave 20,894 cells
  against 21,331, and its least setup slack at SS is +6.3 ps against
  release 5.2's +29.8 ps, on the emit memories' read enable from
  ``emit_ready``.
- Flat timing of ``kva_top_eco2`` reads +0.2 ps of setup at SS (release
  5.2: +0.4 ps), on release 1.1's stall counter carry chain, against +9.4
  ps in sign-off's timing with the bank models (R46, R47).

Release 5.2
-----------

Release 5.2 (commit 86d3376, runs R44 and R45) mends the register port's reset in
the three shipping tops and the shift constraints of every top. A write
that the core has served is performed once through ``reg_rst_n``, and no
acknowledge is raised for it afterwards; a request that is high when the
port's reset begins is taken only after ``reg_req`` has been low, unless
the reset asserts next to a ``reg_clk`` edge (see Release 5.3); and the
write's performance carries no reset.
Shift mode now times chain 23's scan ports on ``reg_clk``, so their hold
is checked. The change and its bench tests are ``eco/reg_reset.patch``.

- ``kva_top_eco2`` takes the mend in metal after release 3.1's counter on
  the routed ``kva_top_eco``, on spares of ``spare_04``, ``spare_05`` and
  the ``reg_clk`` island ``spare_06`` (38 nets in all); a spare buffer
  delays chain 23's scan input for hold.
- ``kva_top_wide_eco`` takes it in metal on the routed ``kva_top_wide``
  (29 nets, M1 to M4). R44 found 0.40 ns of slew at SS on the port
  island's AOI22, fed from an INVx1 89 um away; the island's inverter now
  takes the request from the INVx2 that drives it past the island, and R45
  signed the mended layout off. Its frozen check now has a start that differs from
  its layout, so it runs, and the level's three tool rows are gone.
- ``kva_top_tall_eco`` is laid out anew from the patched sources with the
  portrait base's flow files. No spare island stands within 95 um of the
  portrait base's register core, and a metal-only trial missed setup by
  1297.6 ps (R43).
- The banks and the other tops keep their layouts, which the release holds
  to the builds that released them; the other tops keep their register
  core, and the interface lists how they differ at ``reg_rst_n``.

R44 rebuilt all eleven levels from a clean checkout of baf2e8e and signed
them off with ``--record``: ten passed, and ``kva_top_wide_eco`` failed its
slew limit on the port island's AOI22. The list was mended at 0289cd0, and
R45 signed the new layout and its bank off with ``--record`` on the
development build. ``kva_top_eco2`` reads +9.6 / +3.6 ps (setup at SS /
hold), 38 of 38 nets rerouted and no cell added, removed, moved or resized;
``kva_top_tall_eco`` +29.8 / +7.2 ps with 30,535 placed cells and 9.382 mW
of logic power (the portrait base: +24.7 / +7.3 ps, 29,577 cells, 9.907
mW); ``kva_top_wide_eco`` +39.0 / +6.6 ps with 29 of 29 nets rerouted
(R45). The other tops' hold moved with the shift constraints:
``kva_top`` and ``kva_top_eco`` read +2.05 ps from ``scan_in[23]``. R44's
``make signoff`` was stopped before eight of its own checks by a command
meant for a development run; they then ran on R44's build or the
development build and passed, and ``make release`` has not run on 5.2.

Noted in 5.2:

- The fault that plants a cut write's acknowledge back is caught on two
  steps of ``reset_cut`` only, behind full skids, where the next request is
  in flight as the cut write is performed.
- The new tests leave out a payload that changes during a held request, a
  held count write and a held write behind full skids, a count write that
  a running sweep or initialization holds when ``reg_rst_n`` drops it, and
  ``rst_n`` together with these cases.
- The landscape flow's hold repair keeps timing chain 23's scan input on
  ``clk``, so that ``kva_top`` and ``kva_top_eco`` rebuild as released;
  their hold from ``scan_in[23]`` in shift mode at FF is +2.05 ps in
  sign-off (R44), the least of either level.
- The patch's bench hunk applies to the portrait copy with a fuzz of two
  lines, since the NaN patch changes its neighbourhood in the other copy.
- Flat timing of ``kva_top_eco2`` reads +0.4 ps of setup at SS, on release
  1.1's stall counter carry chain, against +9.6 ps in sign-off's timing
  with the bank models (R45).

Release 5.1
-----------

Release 5.1 (commit 843c4e5, release run R42) is the first change to
the shipping landscape part since its 5.0 base layers. It brings the part's
function level with the portrait and wide parts, in metal alone on 5.0's
islands: release 3.1's ``INGRESS_STALLS`` rule in the top, and release
4.1's NaN sum ``0xFFC00000`` in each of the four banks. Both new levels read
the NaN copy that the wide revisions read, without the wide define, so
their function is exactly that of ``kva_top_wide_eco`` on the landscape
memories. Every 5.0 and 4.1 level keeps its function, netlist and layout.

- ``kva_bank_eco`` is the routed ``kva_bank`` with one spare XNOR2 a lane
  joined to its sign register, with the wide bank's connection list, now
  shared (16 nets). Its abstract is release 4.0's byte for byte, and its
  models differ from 5.0's bank by at most 1.03 ps (R40).
- ``kva_top_eco2`` is the routed ``kva_top_eco`` with release 3.1's counter
  change on ``spare_04`` (inverter, flop, NOR2, AND2; 7 nets), on four
  ``kva_bank_eco``. ``kva_top_eco`` needed a connection list of its own: its
  tap is the net that the gates of both stream ready registers share, found
  on the layout. Release 1.1 routed the stall register's old input up to
  M6, so the revision's masks reach M6 and V5 where that wire leaves, while
  its new wires stay on M2 to M4 (R41).
- The release holds the routed DEFs of the five 5.0 levels to R39's build
  beside the derivative levels' hold to R34's.

Three things were found on the way. The ECO stage's router left one NaN
flag net unwired with its stand-in pin on a stacked-via landing, and gave
the top's flop chain net a branch along its own wire; such a net is now
routed once more with the pin moved, which left every earlier revision's
DEF as it was. The bank bench's model gave ``0x7FC00000`` and missed every
NaN sum on the revised RTL; a define now gives it the signed NaN. And the
revisions' parasitics come from a database read back from DEF, which gave
four clock nets 5.7 to 31% more resistance than the stage's own database;
read on that footing, ``kva_top_eco``'s own flat timing is +10.5 / +1.8 ps,
against +13.2 / +5.6 ps as released and +12.8 / +3.2 ps on the revision
(R41).

Both revisions gave SIGNOFF PASS (R40, R41), their frozen checks running
on starts that differ from the layouts. The release run R42 rebuilt all
eleven levels from a clean checkout of commit 843c4e5 with ``make release``
in 115 minutes 9 seconds. It held the 5.0 and derivative levels to their
builds, gave SIGNOFF PASS with ``--release`` on ten levels, the two
revisions among them, and SIGNOFF OPEN on ``kva_top_wide_eco`` on its tool
rows, as in 5.0, passed every own check and wrote the hand-off views (98
files). The revisions' routed DEFs equal those that R40 and R41 signed off.

Noted in 5.1:

- The portrait part keeps the NaN sum ``0x7FC00000`` on its 5.0 banks.
- ``kva_top_eco2``'s least setup is +8.8 ps on ``spill_ready``, 1.0 ps
  under ``kva_top_eco``'s, on the same path with equal delays: sign-off's
  port reference register moved 1.0 ps later (R41).
- ``kva_top_eco2``'s mutant draw holds a survivor of its own,
  ``u_reg_core.seen_low`` stuck at 1 (18 of 20 control mutants caught by
  its own bench); the testbench notes argue that it changes no cycle in
  which a request can be served, which has not been proved (R41, R42).
- The bank revision's logic power, 4.7261 mW, is under 5.0's 4.7332 mW
  although four gates were joined, because the power check takes its
  activity from the level's own bench, which is another run on the NaN
  copy (R40).

Release 5.0
-----------

Release 5.0 (commit b0cdbf0, release run R39) is the next base of the
released part. The bank ``kva_bank`` and the landscape top ``kva_top`` gain
islands of spare cells, release 3.1's 13-cell mix, so that every shipping
level, the four bank instances of every top included, can take a later
change in metal alone. Function, RTL, ECO patches, constraints, outlines,
pins, memories and the locked limits are those of 4.1.

- ``kva_bank`` has 16 islands (208 cells, 32 spare flops on ``clk`` in its
  four chains): five over the band, three in each memory channel and two
  under the meta memory. No channel was crowded at global route, so no
  island moved (R35). Its abstract is release 4.0's byte for byte, and its
  flow stops on any difference. Its timing models differ in every table's
  axes and were compared with 4.0's by resampling: the clock latency at SS
  went from 155.6 to 162.5 ps (R36).
- ``kva_top`` has 55 islands (715 cells) over the south strip, the east
  column and both channels between the banks, on grids derived in its own
  settings from the 20 um reach (R37).
- ``kva_top_eco`` is release 1.1's ECO on the new routed top, with its
  exception list written again from it. ``kva_top_tall`` and
  ``kva_top_tall_eco`` are rebuilt on the new bank, the revision from 3.1's
  connection list as written. The four derivative levels are held to the
  4.1 build by checksum.

Closing the new bases took three changes to the flow. The bank's tree
builder made small leaves and a deeper tree on the placement with islands,
which took the bank over its logic power goal (4.9866 against 4.7554 mW);
its leaves are now filled to 32 registers (4.733 mW). The tops' flat
timing missed on the landscape top's egress ports by 3.2 ps of setup and
3.4 ps of hold, because the banks' registers sat up to 32 ps behind the
top's and moved flat timing's port reference; the tops now stop each bank
clock delay below its target. And the rebuilt portrait base routes the
stall register's old input on M5, so its revision now changes M5 and V4
as well. R38 records the tops' sign-off and the trial that was not kept.

Every level that changes gave SIGNOFF PASS (R36, R38). The release run R39
rebuilt all nine levels from a clean checkout of commit b0cdbf0 with
``make release`` in 98 minutes 2 seconds. It held the derivative levels to
the 4.1 build, gave SIGNOFF PASS with ``--release`` on eight levels and
SIGNOFF OPEN on ``kva_top_wide_eco`` on its tool rows, as in 4.1, passed
every own check and wrote the hand-off views.

Noted in 5.0:

- The landscape top's least setup is +9.7 ps on ``spill_ready`` into spill
  memory 0, against 4.0's +18.2 ps on ``emit_ready``, because the port
  reference moved later and the memory's clock earlier; no step balances
  the queue memories' clocks against the reference (R38).
- The bank's outputs such as ``result_data[29]`` are driven by an
  ``INVx1`` where 4.0 had a ``BUFx2``, so their ``max_capacitance`` falls
  from 92.16 to 46.08 fF (R36).
- The release 1.1 ECO's sweep stopped on a net listed twice on the new
  base; it now sweeps each net once by name.

Release 4.1
-----------

Release 4.1 (commit 573c416, release run R34) is the derivative's first
change after its base layers are made, and the first made inside a
hardened partition. The derivative's NaN sum becomes ``0xFFC00000``, the
default NaN of the host processors, in place of ``0x7FC00000``. Every
other sum keeps its value and sign, and the landscape and portrait parts
keep the old value. The change is a patch in ``eco/``, applied after both
stall-counter patches to a copy of its own, and it ships as two levels:

- ``kva_bank_wide_eco``, the routed ``kva_bank_wide`` with one spare XNOR2
  of the nearest island joined to each lane's sign register, in M1 to M4
  and V1 to V3. Its views keep the cell name ``kva_bank_wide``, and its
  abstract equals release 4.0's byte for byte.
- ``kva_top_wide_eco``, the routed ``kva_top_wide`` on four revised banks.
  Its own layout is the base's DEF, and its GDS is streamed afresh from it
  with the revised bank.

The ECO stage of release 3.1 now takes an island for each group of spares
and times every register input that its list rewires (R31). Rebuilt with
it, the portrait revision's routed DEF keeps the checksum of the 4.0
release build, and ``make release`` now starts by holding that DEF and
the wide bank's and top's to R30's checksums.

The bank revision gave SIGNOFF PASS (R32). The top revision ends SIGNOFF
OPEN (R33): sign-off's frozen check stops with "frozen.start is the final
layout itself" whenever its start equals the layout, and this level's
layout is the base's DEF by design, so the check and its cell and net
goals stay in ``signoff/pending`` with 'tool:' rows, and the kept-layout
checksum stands in. Each revision against its base:

=======================================  ====================================  ====================================
Figure                                   ``kva_bank_wide_eco`` (R32 on R30)    ``kva_top_wide_eco`` (R33 on R30)
=======================================  ====================================  ====================================
Cells added, removed, moved, resized     0, 0, 0, 0                            the base's DEF itself; open on a
                                                                               tool row
Nets rerouted, against the bound         16 of 16                              the base's DEF itself
Spares taken                             one XNOR2 each of ``spare_00``,       none
                                         ``spare_03``, ``spare_12``,
                                         ``spare_04``
Changed masks                            M1 to M4 (13, 16, 16, 11) and V1 to   none of its own; the banks' M1 to M4
                                         V3 (13, 16, 11)                       and V1 to V3
Changed endpoints, setup SS / hold FF    +236.7 / +59.2 ps at worst (base      none of its own
                                         +346.0 / +37.4 ps)
Sign-off setup / hold, both              +49.9 / +7.6 ps                       +39.5 / +6.6 ps
Flat timing, base and revision           -                                     +36.5 / +10.1 and +35.0 / +8.5 ps
Drop VDD / VSS, both                     0.199 / 0.197%                        1.281 / 1.767%
=======================================  ====================================  ====================================

Noted in 4.1:

- The wide bank's +49.9 ps of setup, against ``kva_bank``'s +117.7 ps,
  comes from the placement stage's setup repair, which swapped the wide
  lanes to RVT while it had no violation to mend. The base is frozen for
  this release. A copy laid out with that repair making no Vt swap reached
  +100.9 ps on the flow's extraction (R32), and the next base change of
  the derivative should take that setting for ``kva_bank_wide`` alone.
- The revised timing models differ from release 4.0's by at most 2.22 ps
  at SS, on ``result_data[166]``, with every pin and arc kept (R32).

Release 4.0
-----------

Release 4.0 (commit d1c80be, release run R30) adds a derivative on wider
accumulator memories. It ships beside the released parts as two new levels,
both bases with spare cells from their first placement. The bank
``kva_bank_wide`` keeps its four ways' sums in two 256x256 memories
instead of four 256x128, and ``kva_top_wide`` is the portrait top on four
of them, with 21 SRAMs instead of 29. The function is that of
``kva_top_tall_eco``, made in the base layers.

One source tree serves both banks. The define ``KVA_WIDE_ACCUMULATORS``,
set in the derivative's design files and synthesis script, selects the
wide bank. Without it the released levels' synthesized netlists are
byte-identical to release 3.1's. The wide bank writes each way's new sums
into one half of the 256-bit word together with its partner way's sums from
the read in the other half, which 512 stage flops carry. The same-set
hazard check keeps the partner current. The bank's four chains hold up to
1,080 flops, within the 1,100 that this level alone may have.

Both levels gave SIGNOFF PASS at their first full pass (R29), with every
own check. The release run R30 rebuilt all seven levels (the bank, both
landscape tops, the portrait base and its revision, and the two derivative
levels) from a clean checkout of commit d1c80be with ``make release``. The
sign-off command gave SIGNOFF PASS on all seven with its release bars
(``--release``), every own check passed, the hand-off views were written,
and ``signoff/pending`` was empty. The run took 73 minutes 25 seconds on 15
cores.

The wide top's least setup slack, +39.5 ps, is in the egress group (R29).
Beside the specification's targets the derivative has these goals of its
own, all met in R29 at commit 87b330e:

=======================================================  ========================  ======================  ======================
Goal                                                     Limit                     Bank                    Top
=======================================================  ========================  ======================  ======================
Spare-cell islands                                       every logic cell within   13 islands, 169 cells,  53 islands, 689 cells,
                                                         about 20 um, top under    worst 15.1 um           2.36%, worst 17.1 um
                                                         700 cells and 2.5%
Floorplan check with the islands                         passes, and refuses an    passes, refuses         passes, refuses
                                                         island taken out          ``spare_02`` taken out  ``spare_45`` taken out
Planted faults of the partner write caught by the bench  both                      both                    \-
=======================================================  ========================  ======================  ======================

The derivative beside the portrait part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both tops are timed at 1.000 ns with the same constraints, on the portrait
outline, and have the same function (the portrait part through its
metal-only revision). Logic power is a level's ``power_mw`` less its
``macro_power_mw``, and a top counts each bank at the power of the bank's
own run. The memories' Liberty files give every fakeram the same access
energy whatever its width, so the power difference that comes from the
memories is a property of those models, and no saving is claimed from it.

==================================================  ==============================  ==============================
Figure                                              Portrait part, 3.1              Derivative, 4.0
                                                    (``kva_bank``, R21,             (``kva_bank_wide``,
                                                    ``kva_top_tall``, R24)          ``kva_top_wide``, R29)
==================================================  ==============================  ==============================
SRAM macros                                         29: six in each bank, five at   21: four in each bank, five at
                                                    the top                         the top
Setup slack at SS, bank / top                       +117.7 / +29.2 ps               +49.9 / +39.5 ps
Hold slack, bank / top                              +7.5 / +5.7 ps                  +7.6 / +6.6 ps
Flat timing with the banks' netlists, setup / hold  +31.6 / +10.1 ps                +36.5 / +10.1 ps
Power on the workload at TT, bank / top             38.66 / 199.64 mW               32.70 / 175.90 mW
Logic power, bank / top                             4.634 / 9.764 mW                5.047 / 9.749 mW
Cell area, bank / top                               2,211.4 / 4,184.1 um2           2,483.7 / 4,180.0 um2
Placed cells, bank / top                            15,136 / 29,444                 16,550 / 29,242
Scan flops, bank / top's own chains                 3,781 / 6,636                   4,319 / 6,657
Spare cells, bank / top                             none / 559 in 43 islands        169 in 13 islands / 689 in 53
                                                    (1.90%)                         islands (2.36%)
Static drop VDD / VSS, bank and top                 0.46 / 0.48% and 1.515 /        0.199 / 0.197% and 1.281 /
                                                    1.686%                          1.767%
Grade bound, VDD / VSS                              2.20 / 2.41%                    1.64 / 2.18%
Outline, bank and top                               120.53 x 100.98 um, 265.0 x     120.53 x 105.03 um, 265.0 x
                                                    318.0 um                        318.0 um
==================================================  ==============================  ==============================

The taller banks leave the corridor under the keep-out 15.44 um tall
instead of 23.5. It carries the same wires with no overflow (R28), and the
egress group keeps the top's least setup. The outline did not grow.

Noted in release 4.0
~~~~~~~~~~~~~~~~~~~~

- The derivative's top keeps the released top's two surviving mutants in
  its draw (29 of 30 and 19 of 20 caught). They are
  ``u_bank0.u_update.word_frame[149]`` stuck at 1 and the inverted
  ``sweep_valid`` condition of the sweep's operation registers. The notes
  of the top-level testbench give why neither shows at the ports, and
  neither has been proved. The wide bank's own draw catches 30 of 30 and 20 of 20.
- The wide bank's setup margin at SS is +49.9 ps against the released
  bank's +117.7 ps, on an FP32 lane's add stage. Flat timing of the wide
  top reads +36.5 ps on the same kind of path inside a bank (R29).
- The corridor of the wide top carries about 93% of its derated tracks by
  the specification's count, and its horizontal tracks read 77% on average
  at global route (R28). It routed clean with the keep-out's obstructions
  widened by 0.1 um, but a change that adds wires to it has little room.
- Each wide bank counts 32.7 mW against ``kva_bank``'s 38.7 mW. Most of the
  difference comes from the kit's memory Liberty, which gives every fakeram
  the same access energy whatever its width, and no saving is claimed.
- The island check judges each island's clock by its 16 nearest scan flops
  on both wide levels. It keeps the 25 um rule on the released portrait
  base, whose ``spare_40`` (on ``reg_clk`` since its first global
  placement) has 16 ``clk`` flops nearest at the end of placement. The
  base's layout stays as released.
- CI places ``kva_bank_wide`` and runs its floorplan check, its bench,
  coverage and mutants, its equivalence and the early runs of both wide
  levels. With these added, CI took 18 minutes 13 seconds at commit
  7bc5cd8. To stay within 20 minutes it leaves out the wide top's bench,
  coverage and mutants, which ``make wide-top-mutants``, ``make signoff``
  and the release run.

``make wide-bank-route wide-route wide-gds`` builds the wide bank and the
wide top on its views, to GDS. ``make wide-checks`` runs the own checks on
both wide levels (scan shift, unknown outputs after reset, Vt and cell-use
reports, latency and hazard, flat and boundary timing, the grade bound).
``make wide-bank-check wide-check`` holds both to their floorplan, scan and
island targets (``-final`` for the routed layouts), and ``make
wide-bank-congestion-map wide-congestion-map`` draws the congestion maps of
their global routes with each channel between memories or banks.

Release 3.1
-----------

Release 3.1 (commit d0a1bca, release run R26) rebuilds the portrait top as
a base with spare-cell islands and denser straps over the emit memories
(R24), and makes the metal-only revision ``kva_top_tall_eco`` on it (R25).
The revision holds every cell of the base and changes only M1 to M4 and V1
to V3. R26 rebuilt and signed off all five levels from a clean checkout.
The portrait top of release 3.0 is rebuilt from commit c173dcf.

The portrait top of 3.0, the 3.1 base and its metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three are timed at 1.000 ns with the same constraints and bank. Logic
power is a level's ``power_mw`` less its ``macro_power_mw`` (the memories
and the four banks at the power of their own run).

==================================================  ====================  ================  ================  ====================
Figure                                              Goal                  Portrait top,     Base, 3.1 (R24)   ``kva_top_tall_eco``
                                                                          3.0 (R23)                           (R25)
==================================================  ====================  ================  ================  ====================
Setup slack at SS, extracted, 5% OCV                at least 0            +46.9 ps          +29.2 ps          +28.2 ps
Hold slack at SS, TT and FF                         at least 0            +7.1 ps           +5.7 ps           +5.7 ps
Flat timing with the banks' netlists, setup / hold  at least 0            +40.5 / +10.1 ps  +31.6 / +10.1 ps  +29.4 / +8.6 ps
Power on the workload at TT                         at most 209.854 mW    199.636 mW        199.64 mW         199.64 mW
Logic power                                         at most 10.967 mW     9.744 mW          9.764 mW          9.764 mW
Cell area                                           at most 4,883.3 um2   4,132.1 um2       4,184.1 um2       4,184.1 um2
Placed cells (without the banks)                    recorded              29,055            29,444            29,444
Spare cells (islands)                               under 2% of placed    none              559 (43), 1.90%   559, 4 of them taken
                                                    cells
Static drop VDD / VSS                               1.9% each             1.626 / 1.849%    1.515 / 1.686%    1.515 / 1.686%
Drop of the 1 GHz grade, VDD / VSS                  under 3%              2.32 / 2.59%      2.20 / 2.41%      2.20 / 2.41%
Cells added, removed, moved, resized                0                     \-                \-                0, 0, 0, 0
Nets rerouted                                       at most the 7 that    \-                \-                7
                                                    the change names
Changed masks                                       M1 to M4 and V1 to    \-                \-                M1 to M4, V1 to V3
                                                    V3
==================================================  ====================  ================  ================  ====================

The base's least setup is on ``emit_ready`` into an emit memory, as in
release 3.0, and fell from +46.9 to +29.2 ps. The islands move the cells
around them, and hold repair put a delay cell of 86 ps on that path. The
revision's least hold, +5.7 ps, is the base's. Its new paths keep +51.6 ps
of setup at SS and +55.5 ps of hold at FF into the stall register (R25).

The other goals of the base and the revision are these. The runs are R24
for the base and R25 for the revision.

==========================================  ==============================  ======================  ====================
Goal                                        Limit                           Base                    Revision
==========================================  ==============================  ======================  ====================
Spare-cell islands                          about 40 on a 25 um grid,       43 islands, 559 cells,  4 spares taken, the
                                            under 2% of placed cells,       1.90%, worst 18.67 um   rest held
                                            every logic cell of the band,
                                            corridor and east column
                                            within about 20 um
Floorplan check with the islands            passes, and refuses a base      passes, refuses         passes
                                            with an island taken out        ``spare_37`` taken out
Layers changed                              none from M5 and V4 up          \-                      M1 to M4 and V1 to
                                                                                                    V3 only
Planted counter faults caught by the bench  both                            \-                      both
Die, keep-out, banks, pins, routing layers  those of release 3.0            as in release 3.0       the base's, frozen
==========================================  ==============================  ======================  ====================

Noted in release 3.1
~~~~~~~~~~~~~~~~~~~~

- The landscape tops have no spare cells, so release 3.1's stall counter
  reaches them only by a change to their base layers. They keep release
  1.1's counter.
- The channel between the bank rows of the portrait base has no island, so
  a change to its cells is out of reach of a metal-only revision. Besides
  the south banks' port and balancing buffers it holds 3,455 logic cells,
  494 of them scan flops (R24).
- The base's setup slack fell from release 3.0's +46.9 to +29.2 ps, on
  ``emit_ready`` into an emit memory across an 86 ps hold cell (R24).
- The flow's own drop estimate of the placed base reads VDD 2.51% and VSS
  1.87% at register-core flops before the clock tree, above sign-off's
  routed 1.51% and 1.69%. It no longer serves as a difference against
  release 3.0's placed 1.671% (R24).
- The ECO stage holds every net but the changed ones as special wiring.
  While a gaining net's wiring is special the router reads its new branch
  as a dead end, so that check is left to the whole spliced layout, which
  passes (R25).
- The bench takes a write's closing edge from its own model of the request
  timing, which no port shows while the egress holds the streams (R25).
- Two mutants survive in the revision's draw (29 of 30 and 18 of 20
  caught, one more proved equivalent, R25). The notes of the top-level
  testbench give why neither changes the ports, which has not been proved.

``make tall-route tall-gds`` builds the portrait base with its spare-cell
islands to GDS, on the same build's bank. ``make tall-eco tall-eco-gds``
makes the metal-only revision on the routed base. The change's nets are
routed on M2 to M4 with every other wire held, spliced into the base,
checked, saved, extracted, timed and streamed. ``make tall-eco-checks``
runs the top's own checks on the revision with its floorplan check, and
``make tall-eco-masks`` lists the masks that the revision changes, from
sign-off's frozen check with M1 to M4 and V0 to V3 held. ``make
tall-check-islands-fails`` shows the floorplan check refusing the base with
one island taken out. ``make eco-open-src`` writes the sources with release
1.1's and release 3.1's stall-counter patches to ``build/eco_open/src/``.

Release 3.0
-----------

Release 3.0 (commit c173dcf, release run R23) adds the portrait top
``kva_top_tall``, 265 by 318 um, for a slot 1.2 times as tall as wide,
beside the landscape top. R22 gives its four floorplans, the track counts,
the drop before routing and the congestion map. R23 rebuilt and signed off
the bank, the top, the ECO'd top and the portrait top from a clean
checkout. Its first attempt stopped on a full disk while the sign-off
command copied the project for the planted faults.

The landscape top of 2.0 against the portrait top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are timed at 1.000 ns with the same constraints and bank. Logic power
is a level's ``power_mw`` less its ``macro_power_mw`` (the memories and the
four banks at the power of their own run). The goals are those of release
2.0's ECO'd top.

===============================================================  ====================  ================  ================
Figure                                                           Goal                  ECO'd landscape   Portrait top
                                                                                       top (R21)         (R23)
===============================================================  ====================  ================  ================
Setup slack at SS, extracted, 5% OCV                             at least 0            +19.1 ps          +46.9 ps
Hold slack at SS, TT and FF                                      at least 0            +5.9 ps           +7.1 ps
Flat timing with the banks' netlists, setup / hold               at least 0            +21.9 / +5.3 ps   +40.5 / +10.1 ps
Power on the workload at TT                                      at most 209.854 mW    199.606 mW        199.636 mW
Logic power                                                      at most 10.967 mW     9.834 mW          9.744 mW
Cell area                                                        at most 4,883.3 um2   4,146.8 um2       4,132.1 um2
Placed cells (without the banks)                                 recorded              29,264            29,055
Repair buffers (on the banks' buses)                             recorded              4,681 (2,301)     5,281 (2,568)
SLVT of logic instances                                          at most 32%           1.33%             4.67%
Static drop VDD / VSS                                            1.9% each             1.813 / 1.514%    1.626 / 1.849%
Drop of the 1 GHz grade, bank and top times 1000/900, VDD / VSS  under 3%              2.53 / 2.21%      2.32 / 2.59%
===============================================================  ====================  ================  ================

The portrait top's least setup is still on ``emit_ready`` into the emit
queue's memories, +46.9 ps against +18.2 ps at the landscape top. Its
repair buffers grew on the egress (213 against 42) and the register port
(219 against 75), whose wires run 60 to 250 um here.

Noted in release 3.0
~~~~~~~~~~~~~~~~~~~~

- The placer put all 192 emit output registers of the portrait top in the
  corridor under the keep-out, but only 24 of the 128 spill output
  registers (R22). This was not read again on the base.
- The rule that no bump stands where its pad covers no M7 strap applies to
  the portrait top. The landscape top's bump list keeps release 2.0's
  bumps, some of whose pads lie over its keep-out, so that its figures stay
  those of release 2.0.
- The congestion map of the portrait top (R22) showed 14 tiles of 5 um
  over 100% at the banks' port edges, where the router read no overflow.
  The base's map was not drawn again.
- CI does not build the banks' routed views, so no top is placed there,
  and the tops' floorplan checks run in ``make signoff`` and ``make
  checks-fails``, not in CI.

``make tall-checks`` runs the top's own checks on the portrait top with
its routed floorplan check. ``make tall-check-fails`` shows that check
refusing a cell in the strip that only the keep-out rule's rectangle
covers. ``make tall-floorplan-drop`` gives the static drop of the placed
floorplan before routing, an own estimate (``DROP_STAGE=final`` for the
routed layout), and ``make tall-congestion-map`` draws the congestion map
of the global route from the router's guides. R22 read the portrait top
with ``make path-groups PATH_GROUPS_LEVEL=kva_top_tall``, which gives the
failing endpoints, worst slack and TNS of one level by path group (ingress,
egress, register port, bank boundary, internal, ECO counter), with the
worst path of each, from a sign-off run.

Release 2.0
-----------

Release 2.0 (commit 7764e10, release run R21) runs ``clk`` at 1.0 ns
(1 GHz). R19 retimed the layouts of release 1.2 at 1,000 ps, and R20
rebuilt every level at that period, with the ECO repaired on its extracted
routes. The bank, the landscape top and the ECO'd top keep the layouts and
figures of this release in the later releases. The power, logic power and
cell-area goals of its ECO'd top (at most 209.854 mW, 10.967 mW and
4,883.3 um2) also serve the portrait and wide tops.

The ECO on the 1 GHz top met its goals in R21 (commit 7764e10):

===============================================  ============  ==============================
Goal                                             Limit         Measured
===============================================  ============  ==============================
ECO, start cells moved or resized                0             0 moved, 0 resized, 593 cells
                                                               added, 192 removed
ECO, planted counter faults caught by the bench  both          both
===============================================  ============  ==============================

Noted in release 2.0
~~~~~~~~~~~~~~~~~~~~

- Setup margins at the landscape tops are small at 1 GHz: +18.2 ps at the
  top and +19.1 ps at the ECO'd top, on ``emit_ready`` and ``spill_ready``
  into the egress queues. The port budgets stay in absolute time, so these
  paths lost all 111 ps of the shorter period (R19 and R20).
- Hold slack is small, +5.9 ps at both tops and +7.5 ps in the bank at FF.
  The flow repairs hold up to its 10 ps margin and no further, and
  sign-off's extraction reads a few ps less hold than the router's.
- One net on each top's worst paths has more than half its wire
  capacitance as coupling with under 30 ps of slack. It is a 0.2 um stub
  whose coupling is 7% of its load. Sign-off reads no crosstalk, and the
  flow does not repair it. ``make coupling-report`` records it (R20).
- The per-level drop shares (1.0% and 1.9%) no longer add up within 3%
  once scaled to 1 GHz (3.22%), so the grade is held by the measured sum,
  2.53% on VDD, not by the shares.
- At the ECO'd top 4,681 repair buffers remain, about 2,300 of them on the
  banks' buses. Each result merge serves a north and a south bank, so one
  of its two buses always spans a south bank. At 1 GHz those paths keep
  over 120 ps of setup, so the merges were left where they are.
- The bench computes a ``reg_clk`` phase from ``+seed``, but the simulator
  starts ``reg_clk`` before the seed is read, so every run starts it at
  0.713 ns. The crossing runs at 0.995 and 1.005 ns sweep the phase
  instead. At a release, sign-off runs only the design's twelve bench runs,
  so the crossing runs at 1.000 ns and at the other 0.5% step (the extra
  bench) are left out there.
- Two mutants survive in the top's draw (29 of 30 and 19 of 20 caught).
  The bank's two survivors of R21 are caught by an extra bench for the
  sweep status (``tests/mutants/``), which sign-off runs outside a release,
  so at a release the bank's own bench still catches 29 of 30 and 19 of 20.

``make drop-bound`` sums the bank's and each top's sign-off drops, each
times 1000/900, per rail against 3%. ``make phase-sweep`` lists the offsets
of ``reg_clk``'s edges in the ``clk`` cycle that each bench run of the
top's sign-off reached, and ``make coupling-report`` gives the coupling
share of the nets on each level's 100 worst setup paths from the sign-off
extraction.

Release 1.2
-----------

Release 1.2 (commit 120e10a, release run R18) recovers power and area in
the flow. R16 broke release 1.1's power and area down by cell group, R17
signed off the recovery flow, and the run record of R18 gives the shipping
top's figures before and after. ``make power-breakdown`` gives the power
and area of each level by cell group (clock tree, clock gates, flops, hold
cells, repair buffers by bus, other logic) from the sign-off runs'
per-instance power.

Release 1.1
-----------

Release 1.1 (commit cb15cae, release run R15) adds the ``INGRESS_STALLS``
counter at register 0x15 by an ECO on the routed top (R14). From this
release on every release ships the ECO'd top ``kva_top_eco``, and ``make
signoff`` still signs off the top without the ECO beside it. ``make
eco-src`` writes the sources with the patches of ``eco/`` applied to
``build/eco/src/``, and ``make eco-checks`` runs the top's own checks on the
ECO'd top.

Release 1.0
-----------

Release 1.0 (commit 86c5401, release run R13) is the first release of the
bank and the landscape top.
