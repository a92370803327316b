R28: the corridor of the portrait top on the wide banks
=======================================================

R28 laid out ``kva_top_wide``, the portrait top of release 3.1 on four
``kva_bank_wide``, to global route, to judge the corridor under the
keep-out before routing. The outline, keep-out, bank places, memory
columns, grid and bumps are those of the portrait top.

Count
-----

The wide banks are 105.03 um tall instead of 100.98, so the array ends at
y 223.06 um and the corridor between it and the keep-out (y 238.5 um) is
15.44 um tall instead of 23.5. The floorplan script stops if the egress
pins start below the array, so the span moved from y 216.0-237.5 to
223.5-237.5 um: 162 pins on each of M4 and M6 at 86 nm.

===============================  =================  =================
Corridor                         Portrait top       ``kva_top_wide``
===============================  =================  =================
Height                           23.5 um            15.44 um
Horizontal tracks, derated 0.7   about 920          about 604
Wires through its west entrance  about 565          about 565
Share                            61%                93%
===============================  =================  =================

Global route
------------

The router reported no overflow. The shares below come from ``make
wide-congestion-map`` and ``scripts/congestion_map.py --region`` on the
router's guides with 2.5 um tiles, the portrait top's from the same script
on release 3.1's base rebuilt from commit 7ddbdb7. Supply straps stay in
the capacity, so a share reads lower than the router's own.

=======================================  =================  =================
Figure                                   Portrait top       ``kva_top_wide``
=======================================  =================  =================
Router overflow                          0                  0
Corridor, horizontal mean / worst        50% / 90%          77% / 99%
Corridor, vertical mean / worst          22% / 59%          34% / 110%
Channel between the rows, horizontal     38% / 124%         30% / 113%
mean / worst
Setup after the tree's repair, SS        +24.4 ps           +21.7 ps
=======================================  =================  =================

The corridor's horizontal mean rose from half to three quarters of its
tracks, as the count predicted, with no tile over its capacity on the
horizontal layers. The egress output registers stayed where the placer
put them: 160 of the 192 emit output registers and 13 of the 128 spill
output registers stand in the corridor on the routed layout. The outline
did not grow. The map is ``runs/images/R28-wide-congestion.png``.

Islands in the channel between the rows
---------------------------------------

The channel between the bank rows (251.06 by 10 um) kept its rows and
became a fourth island region, with ten islands on the 25 um grid. Its
horizontal share at global route stayed at 30%, so its tracks take them.
The top holds 53 islands and 689 cells.

A first layout made the islands after the first global placement, as the
portrait base does. At the end of its placement four islands had their
flops on another clock than most of the 16 scan flops nearest to them:
three ``reg_clk`` islands in the east column and the channel whose nearest
``reg_clk`` flop stood 80 to 105 um away, and one ``clk`` island in the
channel beside twelve ``reg_clk`` flops. The timing-driven placement had
moved the register port's flops after the islands voted. ``kva_top_wide``
now makes its islands after the timing-driven placement (commit 322c4a2),
and every island's clock then agrees with its 16 nearest scan flops: 46 on
``clk`` and 7 on ``reg_clk``. The figures above are from that layout.

Not run here: moving the egress output registers to the band's east end,
which the corridor did not need.
