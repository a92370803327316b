R32: the metal-only revision of the wide bank
=============================================

R32 made release 4.1's NaN sum on the routed ``kva_bank_wide`` of the 4.0
release build (R30) in metal alone, as ``kva_bank_wide_eco``, wrote its
views from its own database and signed it off with ``--record``. The
sign-off excerpt is ``runs/R32-signoff.txt`` and the picture
``runs/images/wide_eco_spares.png`` (spares and changed registers framed,
the ECO's nets in white).

The change
----------

The patch changes the adder's NaN result from ``0x7FC00000`` to
``0xFFC00000``, so only the sign register of each lane
(``out_trunc[31]``) sees a new function: its input must also be high when
the lane's NaN flag (``add_nan``) is set. In the base's netlist that input
is an AO32 or OAI31 whose output is low whenever the flag is set (lane 0
``_07469_``, lane 1 ``_07756_``, lane 2 ``_08054_``, lane 3 ``_08300_``),
and the flag's flop gives only its inverse (QN). One XNOR2 of the old input
and the inverted flag then gives the new input. The connection list
(``flow/kva_bank_wide/eco_nan.tcl``) takes one for each lane, from the
``clk`` island nearest the lane's sign register, and names 16 nets. Sign-off
measured 16 nets rerouted and no cell added, removed, moved or resized,
and proved the routed netlist equal to the synthesis of the patched copy
(4,308 registers' next states, 191 outputs).

=====  ========  ==========  ================  ================================
Lane   Island    Distance    NaN flag's net    Joined at
=====  ========  ==========  ================  ================================
0      spare_00  13.1 um     ``_04216_``       M2 at (22.491, 15.003), 10.32 um
1      spare_03  9.1 um      ``_04220_``       M3 at (74.277, 14.931), 10.51 um
2      spare_12  4.8 um      ``_04224_``       M3 at (72.837, 50.805), 3.36 um
3      spare_04  8.1 um      ``_04228_``       M3 at (102.573, 10.611), 5.15 um
=====  ========  ==========  ================  ================================

The changed registers, timed by the ECO stage on the extracted layout
against the same registers of the base (worst of the four lanes):

=================  ==========  ==========
Check              Base        Revision
=================  ==========  ==========
Setup at SS        +346.0 ps   +236.7 ps
Hold at SS         +88.9 ps    +139.7 ps
Setup at FF        +662.7 ps   +609.3 ps
Hold at FF         +37.4 ps    +59.2 ps
=================  ==========  ==========

The XNOR2 and up to 13 um of new wire cost the sign registers about 110 ps
of their setup margin at SS, and add to their hold margin. The bank's
worst paths are elsewhere and unchanged.

Views and masks
---------------

- The first abstract of the revision differed from the base's: the supply
  pins came first. A database read back from a DEF holds them there, and
  the abstract keeps the database's order. The views script now puts the
  supply pins after the signal pins. Written again from the base's routed
  database, its abstract and SS model are byte-identical to the 4.0
  build's, and the revision's abstract then equals the base's.
- The timing models keep every pin and arc. 363 of 379 pins differ, by at
  most 2.22 ps at SS, 1.30 ps at TT and 0.87 ps at FF, on
  ``result_data[166]``. The latency files are unchanged.
- ``make wide-eco-masks`` finds changes on M1 (13), V1 (13), M2 (16), M3
  (16), V2 (16), M4 (11) and V3 (11), and none on V0 and below. The
  revision's own frozen check holds M5 to M9 and V4 to V9 (0 changes).

Sign-off
--------

``signoff run signoff/kva_bank_wide_eco.toml --record`` gave SIGNOFF PASS
(30 passed; antenna, rebuilt, levels and record not applicable). Its
figures equal the base's (R29) but for power, 32.705 against 32.703 mW:

=======================  ====================  ====================
Figure                   R29 (base)            R32 (revision)
=======================  ====================  ====================
Setup at SS              +49.9 ps              +49.9 ps
Hold                     +7.6 ps               +7.6 ps
Power, logic power       32.70, 5.047 mW       32.705, 5.0495 mW
Drop, VDD / VSS          0.199 / 0.197%        0.199 / 0.197%
Cell area                2,483.7 um2           2,483.7 um2
Mutants, all / control   30 of 30, 20 of 20    30 of 30, 20 of 20
=======================  ====================  ====================

The bench runs ``+nan_lanes`` after the ``order`` test: 560 lane sums of
140 emits against the test's own table, 304 of them NaN. Both planted faults
failed the bench (``nan_lane_keeps_positive``: 1,000 errors in ``random``;
``nan_sign_on_infinity``: 1,360). The own checks of the revision passed:
scan shift through the four chains, the four-state reset run, the cell
report, and the floorplan check with the four taken XNOR2s named.

On the way
----------

- The ECO stage's check with held wiring stopped with no access point for
  ``_17492_/B`` (DRT-0073), a start pin of lane 3's NaN flag hemmed in by
  held wires; the stage now leaves that check to the spliced layout's
  (R31), which found 0 violations.
- A level's bench takes at most 12 runs, and the NaN test was a thirteenth.
  It now runs after the ``order`` test in the same run.
- A first lane fault patched the top's emit path, since the four lanes
  share one adder module; the fault now patches the bank's lane 2 input
  to its rounding, inside the bank.

Cause of the wide bank's setup margin
-------------------------------------

The base is frozen for this release, so its +49.9 ps (against
``kva_bank``'s +117.7 ps on the same lane logic) is unchanged. The cause
was read from the paths, the lanes' placement and the layout of the 4.0
release build, with sign-off's parasitics:

- The lanes are built from slower cells, and are not placed worse. After
  synthesis both banks' lanes have 21 to 26% LVT gates. The placement
  stage's setup repair of ``kva_bank_wide``, with no violation to mend,
  resized 3,470 cells for area, 2,221 of them to a slower Vt, and removed
  185 buffers (its own slack estimate fell from 109.1 to 52.0 ps). In
  ``kva_bank`` the same step was taken back. After routing the wide lanes
  have 1.7 to 3.2% LVT or SLVT gates, against 26.9 to 34.8% in
  ``kva_bank``.
- The wide bank's worst path (lane 3, ``add_magnitude[15]`` to
  ``out_trunc[29]``) has 17 gates, all RVT, with 869.1 ps of cell delay and
  4.1 ps of wire. The released bank's worst path to the same kind of
  register has 713.7 ps of cells and 2.6 ps of wire. Cells make 155 ps of
  the difference of 149 ps, and the clocks give 11 ps back.
- Each wide lane lies within 6.4 to 7.0 um (RMS) of its centroid, and its
  distances to the tag stage and the memories' pins are of the order of
  ``kva_bank``'s. Only lane 2, under the meta memory, carries more wire
  (18.5 ps on its align path), at +58.9 ps.
- In the timer, giving the wide lanes' gates their LVT cells takes the
  lanes to +137.1 ps. Laid out again from the release's floorplan with the
  placement stage's setup repair told to swap no Vt, a copy reached +100.9
  ps on the flow's extraction (+36.5 ps unchanged), for 31 um2 more cell
  area and 9.1 uW more leakage at TT, with the lanes in place within 0.1
  um. That copy was not signed off.

The next base change of the derivative should run the wide bank's
placement-stage setup repair without Vt swaps, by a setting of
``kva_bank_wide`` alone so that the released layouts stay as they are, and
read its logic power against the 5.3476 mW goal at sign-off. The figures
give no reason for placement regions, another memory arrangement or more
pipeline stages.

Not checked
-----------

A positive NaN cannot be stored through the ports of the revision, so a
stored NaN is tested with the sign set only. The re-layouts above were
timed with the flow's extraction and not signed off.
