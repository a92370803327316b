R25: the metal-only ECO on the portrait base
============================================

R25 made release 3.1's ``INGRESS_STALLS`` change on the routed portrait
base of R24 in metal alone, as ``kva_top_tall_eco``, and signed it off.

The change
----------

The patch (``eco/ingress_stalls_open.patch``) gives the register core a
flop of ``ingress_open``, cleared by ``rst_n``, and ANDs the stall register's
input with it. In the base's netlist the stall register's input is the
NOR2 ``_36007_`` (net ``_21637_``), and the inverse of the core's open signal,
with the core reset folded in, drives pin C of the stream 0 ready gate
``_35981_`` (net ``net4957``, a buffered copy of the NAND3 ``_35980_``).
The connection list ``flow/kva_top_tall/eco_open.tcl`` builds the change
from four spares of one island:

================  ==================================================
Spare             Connections
================  ==================================================
``inv``           A from ``net4957``; Y to the flop's D (new net
                  ``eco_open_next``)
``flop0``         D from ``eco_open_next``; QN stays on its scan
                  chain, and now also feeds the NOR2
``nor2``          A from the flop's QN; B stays tied low, so it inverts;
                  Y to the AND2 (new net ``eco_open_seen``)
``and2``          A from ``_21637_``, B from ``eco_open_seen``; Y to the
                  stall register's D (new net ``eco_stall_next``)
================  ==================================================

That names seven nets: the three new ones, ``net4957`` and the flop's
chain net, which gain a pin, and ``_21637_`` and the island's tie net,
which lose one. The stage takes the ``clk`` island nearest to the stall
register, ``spare_04``, 6.2 um away.

How the stage got there
-----------------------

- On the first base, the list named island ``spare_03``, 15.7 um from the
  stall register. The weakest NOR2 of the register's input then drove
  about 15 um of new wire, and the stage's timing read -85.9 ps of setup at
  SS into the stall register. The stage now takes the nearest island of
  the change's clock.
- With every other net held as special wiring, a gaining net kept its
  wiring in special wires of its own, but the router routed it from all of
  its pins again and left end-of-line faults beside its old pins. The start
  pins now leave the net while it is routed, and a pin on the nearest point
  of its wiring on M2 to M4 stands in for them, so only a branch to the new
  pin is routed.
- A stand-in pin on the middle of a wire, or on a patch, left the branch
  joined by metal alone, and the router's wiring check of the spliced
  layout read 26 dead ends, a joint and an open. The stand-in pin is now a
  square of the layer's width on a point of the wire's path.
- A first equivalence run failed on the stall register, with the spare flop
  and ``u_reg_core.open_seen`` left unpaired: the patch's flop then had no
  reset, while the base's inverted open signal folds in the core reset. The
  patch's flop now takes ``rst_n``, so its next state equals the spare's
  input, and equivalence passed.

The stage's route phase took about a minute at four threads when first
run, and the save and timing phases seconds. The route phase held 30,439 nets (599,076 shapes) and routed
the seven on M2 to M4, the splice added no via definition, and the whole
spliced layout read no routing fault. The new paths, with the extracted
layout (``eco_spares.rpt``):

======================================  =============  =============
Endpoint                                Setup at SS    Hold at FF
======================================  =============  =============
``spare_04_flop0/D``                    +190.2 ps      +148.9 ps
``u_reg_core.stall_seen$_DFF_P_/D``     +51.6 ps       +55.5 ps
======================================  =============  =============

Sign-off
--------

``signoff run signoff/kva_top_tall_eco.toml`` passed every check but
``record`` in its first whole run (12 min 21 s), which found no row yet;
the run with ``--record`` gave SIGNOFF PASS, 31 passed. The frozen check
passed all 18 items, ports, pins, pin order, outline, placement, clock
tree, base layers and each of M5 to M9 and V4 to V9 with 0 changes. The
goals read ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 7, at most 7. Equivalence with
the synthesis of the sources with both patches passed 6 of 6. The bench
caught both faults: the counter that still counts the last closed cycle
failed the random run ("INGRESS_STALLS read 1567, ex..."), and the one
that loses the last open cycle's stall failed the registers run. Coverage
reached 99.69% of lines and 99.13% of branches, and the mutants 29 of 30
and 18 of 20 in control logic, one of which was proved equivalent.

``make tall-eco-masks`` ran the frozen check on a copy of the
configuration that holds M1 to M4 and V0 to V3 instead: it found changes
on M1 (6 nets), M2 (7), M3 (6), M4 (3), V1 (6), V2 (6) and V3 (3), and
none on V0 or the base layers. The changed masks are M1 to M4 and V1 to
V3.

=============================  ==================  ==================
Figure                         Base (R24)          ECO'd (R25)
=============================  ==================  ==================
Setup at SS / hold at FF       +29.2 / +5.7 ps     +28.2 / +5.7 ps
Flat timing, setup / hold      +31.6 / +10.1 ps    +29.4 / +8.6 ps
Power / logic power (mW)       199.64 / 9.764      199.64 / 9.764
Cell area (um2)                4,184.1             4,184.1
Drop VDD / VSS                 1.515 / 1.686%      1.515 / 1.686%
Cells added, moved, resized    -                   0, 0, 0
Nets rerouted                  -                   7
Changed masks                  -                   M1 to M4, V1 to V3
=============================  ==================  ==================

The own checks pass on the revision (``make tall-eco-checks``): the scan
shift with the 86 spare flops on their chains (the taken flop is still
in its chain), the four-state reset checks on the patched RTL and on the
netlist, the cell report (SLVT 4.00%) and flat timing in both modes at SS
and FF. The floorplan check passes with the four taken spares held to no
tie rule.

Not checked: the revision's coupling record runs at the release. The
bench's closing edge of a write comes from its own model of the request
timing, because no port shows it while the egress holds the streams.
