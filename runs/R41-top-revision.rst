R41: the metal-only revision of the landscape top
=================================================

R41 made release 3.1's ``INGRESS_STALLS`` change on the routed
``kva_top_eco`` of release 5.0 in metal alone, as ``kva_top_eco2``, on four
``kva_bank_eco`` (R40), and signed it off with ``--record``. The start is
the development build of the 5.0 layouts, whose routed DEFs have R39's
checksums. The sign-off excerpt is ``runs/R41-signoff.txt`` and the picture
``runs/images/eco2_island.png`` (the four spares and the stall register
framed, the ECO's nets in white).

The change
----------

The top reads the NaN copy without the wide define; its synthesis is
``build/eco_nan/kva_top/synth.v``. ``kva_top_eco`` is the unpatched
synthesis with release 1.1's ECO cells, so release 3.1's list, which taps
cell ``_35981_`` of the portrait base, cannot serve it (G-1). Its own list,
``flow/kva_top/eco_open.tcl``, finds the tap on the start's layout: the
gates into both stream ready registers (``g_ingress[0]`` and
``g_ingress[1]``, ``u_ingress.ready``) share one input net, ``net5923``, a
buffered copy of the OAI211 ``_35644_`` that folds the core reset into the
inverted open signal. The stage stops unless exactly one such net is
found. The rest is release 3.1's change on the spares of ``spare_04``, the
``clk`` island nearest the stall register (8.9 um); the island list is the
routed ``kva_top``'s (G-2):

================  ==================================================
Spare             Connections
================  ==================================================
``inv``           A from ``net5923``; Y to the flop's D (new net
                  ``eco_open_next``)
``flop0``         D from ``eco_open_next``; QN stays on its scan
                  chain, and now also feeds the NOR2
``nor2``          A from the flop's QN; B stays tied low
``and2``          A from the stall register's old input
                  ``eco_net_65``, B from the NOR2 (``eco_open_seen``);
                  Y to the stall register's D (``eco_stall_next``)
================  ==================================================

Seven nets: the three new ones, ``net5923`` and the flop's chain net,
which gain a pin, and ``eco_net_65`` and the island's tie net, which lose
one. ``net5923`` joins its M4 wire 13.1 um from the inverter, and the chain
net its M2 wire 0.41 um from the NOR2.

How the stage got there
-----------------------

- Release 1.1's ECO routed ``eco_net_65`` on M2 to M6 with V1 to V5, and
  the net loses the stall register's D pin, so the change must be allowed
  M6 and V5. The first build let the router use them too, and the new stall
  input and the tap's branch went up to M6 (three changes each on M5 and
  M6). The list now lets the change touch M6 and V5 but lays its new wires
  on M2 to M4 (``eco_route_top_layer``), so that M5, M6, V4 and V5 change
  only where ``eco_net_65``'s old wire leaves.
- The first route gave the chain net a branch that ran along its own held
  M3 wire from the stand-in pin, and the spliced layout's check read an
  overlap there. The stage now routes such a net once more with that point
  left out, and the branch joins on M2.
- The first sign-off failed ``levels``: the bank revision's GDS had been
  streamed again after its own run (same DEF, new time stamp), so no run
  had judged that file. Both were signed off again in turn.

The changed registers on the extracted layouts (``eco_spares.rpt`` and
``make eco-base-timing``; the base's spare flop has no path, its D being
tied):

====================================  =====================  =====================
Endpoint                              Setup at SS            Hold at FF
====================================  =====================  =====================
stall register, base                  +135.6 ps              +42.2 ps
stall register, revision              +117.4 ps              +49.2 ps
``spare_04_flop0/D``, revision        +467.0 ps              +68.5 ps
====================================  =====================  =====================

Masks
-----

``make eco2-masks`` runs sign-off's frozen check on a copy of the
configuration that also holds M1 to M6 and V0 to V5:

==============  =====================================================
Layers          Changes against ``kva_top_eco``
==============  =====================================================
M1, V1          6 each
M2, M3, V2      7 each
M4, V3          3 each (``eco_net_65``, ``eco_stall_next``,
                ``net5923``)
M5, M6, V4, V5  1 each, ``eco_net_65``'s old vias gone
V0 and below    none (cells and fill, ``base_layers``)
M7 to M9        none (held by the revision's frozen check)
and V6 to V9
==============  =====================================================

Sign-off
--------

``signoff run signoff/kva_top_eco2.toml --record`` gave SIGNOFF PASS (31
passed; antenna, rebuilt and record not applicable). Its frozen check ran,
because its start (``kva_top_eco``'s DEF) differs from its layout: ports,
pins, pin order, outline, placement, clock tree, base layers and M7 to M9
and V6 to V9 with 0 changes, and 0 cells added, removed, moved or resized
and 7 nets rerouted against the bound of 7. Equivalence proved 6,614
registers' next states and 357 outputs equal to the NaN copy's synthesis.
``levels`` read the bank revision's PASS. All four planted faults failed the
bench, each rebuilding the NaN copy (G-3): ``nan_lane_keeps_positive``
(1,000 errors), ``nan_sign_on_infinity`` (1,360),
``stall_counter_counts_closed`` (1) and
``stall_counter_loses_backpressure`` (10). The mutants check caught 29 of
30 mutants and 18 of 20 control mutants: the top's two known survivors and
``u_reg_core.seen_low`` stuck at 1, drawn on this level alone, which
``tb/README.rst`` argues changes no cycle in which a request can be served
(not proved).

=========================  ======================  ======================
Figure                     ``kva_top_eco`` (R38)   R41 (revision)
=========================  ======================  ======================
Setup at SS                +9.8 ps                 +8.8 ps
Hold                       +3.6 ps                 +3.6 ps
Power, logic power         200.35, 9.9988 mW       200.32, 9.9989 mW
Drop, VDD / VSS            1.81 / 1.52%            1.814 / 1.519%
Grade bound, VDD / VSS     2.33 / 2.02%            2.33 / 2.02%
Cell area                  4,223.9 um2             4,223.9 um2
=========================  ======================  ======================

The least setup is the same path, ``spill_ready`` into spill memory 0, with
equal delays; sign-off's port reference register moved from a dispatch
queue register at 407.0 ps to another at 408.0 ps, which takes 1.0 ps.

Own checks
----------

Scan shift through the 24 chains of the routed netlist (the spare flop in
its chain), the four-state reset run on the NaN copy's RTL and on the
routed netlist, the cell report (SLVT 2.96% of 29,384 logic instances, the
approved list), the floorplan check with its islands and the four taken
spares named, the revised bank's files where flat timing reads them held to
the bank's manifest, and the bank cell of the top's GDS held to the revised
bank's GDS: all passed. ``make eco2-checks-fails`` shows the file and GDS
checks refusing 5.0's bank (its files, and ``kva_top_eco``'s GDS).

Flat timing with the four revised banks' netlists gave +12.8 ps of setup at
SS and +3.2 ps of hold at FF in ``func``, and +976.1 / +3.2 ps in
``shift``. Against ``kva_top_eco`` as released (+13.2 / +5.6 ps) the
comparison is not on one footing: the bases' parasitics come from their
stages' own databases, the revisions' from a database read back from DEF,
whose extraction gives the clock nets more resistance (on four clock nets
read, 5.7 to 31% more, with equal capacitance). With both of
``kva_top_eco``'s files extracted from their DEFs, the base reads +10.5 /
+1.8 ps, and the remaining differences follow flat timing's port reference
register (404.7 against 407.2 ps at SS, 248.3 against 249.6 ps at FF). An
earlier build of the revision, with its new wires up to M6, read +8.4 /
+1.8 ps.

Not checked
-----------

The DEF-read extraction was compared with the stage's own on these four
clock nets and the flat runs above only; which of the two the hand-off's
parasitics should follow was not decided here.
