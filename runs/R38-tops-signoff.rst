R38: the four tops rebuilt on the bank with islands, signed off
===============================================================

R38 laid out ``kva_top`` with its islands and ``kva_top_tall`` on R36's
bank, made ``kva_top_eco`` and ``kva_top_tall_eco`` on them by their ECO
stages, and signed off all four with ``--record`` (commit b0cdbf0 holds the
flow and the recorded rows). The verdict lines are
``runs/R38-signoff.txt``. It took three layouts of the tops' clock trees to
get there.

First layout: flat timing missed
--------------------------------

The first routed tops passed sign-off (``kva_top`` +13.1 / +5.2 ps,
``kva_top_eco`` PASS), but flat timing with the banks' netlists missed on
the landscape top's egress ports, and by 0.1 ps of hold on the portrait
top:

==========================  =====================  =====================
Flat timing, worst          ``kva_top``            ``kva_top_eco``
==========================  =====================  =====================
Setup, func at SS           -3.2 ps (spill_ready   -2.7 ps
                            into spill memory 0)
Hold, func and shift at FF  -3.4 ps (emit_data     -3.9 ps
                            outputs)
==========================  =====================  =====================

The port budgets take the mean clock arrival of all ``clk`` registers as
their reference, and in flat timing that includes the banks' 15,260. The
flat summary at SS read the top's registers at a mean of 376.0 ps and the
banks' at 390.0 to 408.2 ps, so the reference (418.2 ps late) sat later
than the one the flow and sign-off time with, where the banks are models.
Release 4.0's build had the banks at 317.0 to 334.3 ps against the top's
334.1 ps. Two causes put the banks late. The flow delays each bank's clock
pin by the mean latency of its timing model (162.5 ps at SS), while the
banks' registers sat about 10 ps later than that in the top. And the last
delay buffer, about 27 ps, took each pin 9 ps past its target (164.3 to
218.2 ps against 209.2).

The top's whole tree had also moved: its registers at 371.7 ps at SS
against 321.0 ps in a layout of the same placement without islands (an
experiment on a copy), since the 110 spare flops, some 130 to 200 um from
any register leaf in the channels between the banks, are balanced as sinks.

Second layout: spare flops off the tree (not kept)
--------------------------------------------------

Taking the spare flops off before the tree is built and hanging each
island's pair behind one ``BUFx4`` from the level above its nearest
register leaf brought the top's registers to 333.2 ps. Flat timing then
passed (+0.7 / +9.8 ps), but sign-off's timing read +2.1 / +5.3 ps, and
the ECO'd top's new clock leaf came out 41.3 ps from the register core's
leaves, over the ECO stage's 30 ps budget. Run with a wider budget on a
copy, the ECO ended at -10.4 ps of setup. The change was reverted
(commit 6761475).

Third layout: bank delays below their targets (kept)
----------------------------------------------------

With the spare flops balanced again, the landscape and portrait tops add a
bank clock delay buffer only while a whole one fits under the target
(commit 990cc08). Each bank pin took one buffer (163.3 to 194.1 ps), the
banks' registers sat at 367.7 to 382.9 ps against the top's 376.7 ps, and
the flat reference came to 399.8 ps. The wide top keeps its released tree,
and ``make released-layouts`` still found its DEF and the other held
layouts equal to the 4.1 build after these changes.

Levels on the new bases
-----------------------

- ``kva_top_eco``: release 1.1's ECO stopped in its patch on the new base
  with "dbNet_getName: the object was destroyed"; a net was listed twice for
  sweeping. The sweep now takes each net once by name (0ce2123). The ECO
  takes 33 new registers and sweeps 196 start cells, its new clock leaf is
  1.1 ps from the register core's mean, and its exception list (230 names)
  was written again from the base. Its 491 added cells are legalized onto
  free sites with every start cell locked, so none takes an island's site
  (sign-off's placement check finds no overlap), and the floorplan check
  finds every spare still tied. Five of them stand inside the outline of an
  island, between its cells (three in ``spare_05``, one each in
  ``spare_03`` and ``spare_14``).
- ``kva_top_tall``: its islands are made after the timing-driven placement
  and judged by the derivative top's clock rule (36 on ``clk``, 7 on
  ``reg_clk``). Its router ran an M3 wire 45 nm under the keep-out's edge
  and the routed check refused it, so it keeps 0.1 um off the keep-out as
  the wide top does.
- ``kva_top_tall_eco``: release 3.1's connection list, as written. The
  stall register's old input (``net6555``) runs on M5 in the new base and
  loses the register's D pin, and the ECO stage stopped on it, so the
  revision may now change M5 and V4.

Figures
-------

==============================  =========================  =========================  =========================  =========================
Figure (sign-off unless named)  ``kva_top``                ``kva_top_eco``            ``kva_top_tall``           ``kva_top_tall_eco``
==============================  =========================  =========================  =========================  =========================
Verdict                         PASS                       PASS                       PASS                       PASS
Setup, SS / hold                +9.7 / +3.6 ps             +9.8 / +3.6 ps             +24.7 / +7.3 ps            +24.7 / +7.3 ps
Release 4.1 (R34)               +18.2 / +5.9 ps            +19.1 / +5.9 ps            +29.2 / +5.7 ps            +28.2 / +5.7 ps
Flat setup / hold               +13.5 / +5.7 ps            +13.2 / +5.6 ps            +26.9 / +10.0 ps           +24.7 / +8.1 ps
Power / logic power             200.30 / 9.949 mW          200.35 / 9.999 mW          200.30 / 9.907 mW          200.30 / 9.907 mW
Cell area                       4,186.0 um2                4,223.9 um2                4,225.0 um2                4,225.0 um2
Placed cells                    29,089                     29,384                     29,577                     29,577
Drop VDD / VSS                  1.81 / 1.52%               1.81 / 1.52%               1.52 / 1.69%               1.52 / 1.69%
SLVT of logic instances         2.88%                      2.96%                      2.69%                      2.69%
Spare islands, cells            55, 715                    55, 715 (none taken)       43, 559                    43, 559 (4 taken)
Longest ``clk`` chain           950                        967                        -                          -
==============================  =========================  =========================  =========================  =========================

The portrait revision adds, removes, moves and resizes no cell and
reroutes its 7 nets, takes ``spare_05``'s inv, flop0, nor2 and and2, and
changes M1 7, M2 7, M3 7, M4 4 and M5 2 times, and V1 7, V2 7, V3 4 and V4
2 times (``make tall-eco-masks``). Its changed endpoints at SS setup / FF
hold: the stall register +94.0 / +54.2 ps, the spare flop +326.2 /
+123.2 ps. The ECO'd landscape top adds 491 cells and removes 196.

The landscape top's least setup path is now ``spill_ready`` into spill
memory 0, +9.7 ps, where release 4.0 had ``emit_ready`` at +18.2 ps and
``spill_ready`` at +22.5 ps; ``emit_ready`` reads +21.8 ps. The arrival at
the memory's ``ren_in`` is that of 4.0 (1,258.3 against 1,257.3 ps), set by
a hold buffer of the route stage (169 ps at SS), but the port budgets'
reference moved 44.7 ps later and the memory's clock 11.8 ps earlier. The
memory's clock pin hangs on the tree behind a buffer from the level above
its nearest register leaf, and no step balances it against the reference.
That is left for a later base.

Own checks on the routed levels: the floorplan checks (islands, chains,
keep-out, routing layers), the scan shift simulation through every chain,
the unknown-output checks and the cell reports passed on all four.
