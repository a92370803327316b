R40: the metal-only revision of the landscape bank
==================================================

R40 made release 4.1's NaN sum on the routed ``kva_bank`` of release 5.0
in metal alone, as ``kva_bank_eco``, wrote its views from its own database,
and signed it off with ``--record``. The start is the development build of
the 5.0 layouts, whose routed DEFs have R39's checksums. The sign-off
excerpt is ``runs/R40-signoff.txt`` and the picture
``runs/images/bank_eco_spares.png`` (spares and changed registers framed,
the ECO's nets in white).

The change
----------

The bank reads the NaN copy (release 1.1's and 3.1's stall-counter patches,
then ``eco/nan_sign.patch``) without the wide define; its synthesis is
``build/eco_nan/kva_bank/synth.v``. The change is that of the wide bank's
revision: each lane's sign register (``out_trunc[31]``) takes its old input
XNOR the inverted output of the lane's NaN flag. The connection list is the
wide bank's, moved to ``flow/lib/eco_nan.tcl`` and shared, since it finds
its registers by RTL name. It names 16 nets. Each lane takes the XNOR2 of
the ``clk`` island nearest its sign register:

=====  ========  ==========  ================  ========================================
Lane   Island    Distance    NaN flag's net    Joined at
=====  ========  ==========  ================  ========================================
0      spare_01  8.8 um      ``_03704_``       M2 at (29.511, 12.267), 7.89 um
1      spare_06  10.3 um     ``_03708_``       M4 at (21.141, 58.332), 0.30 um
2      spare_14  11.5 um     ``_03712_``       M4 at (72.405, 16.572), 10.30 um
3      spare_04  2.1 um      ``_03716_``       M2 at (108.513, 9.027), 0.80 um, second
                                               route
=====  ========  ==========  ================  ========================================

No flop is taken, so the four scan chains stay those of the base.

How the stage got there
-----------------------

- The first route left lane 3's NaN flag without wiring: its stand-in pin
  stood on the M3 landing between a V2 and a V3 via at (108.513, 9.027),
  and the router reported an open there after every round. The same point
  on M4 (tried by hand) routed. The stage now routes such a net once more
  with its stand-in pin kept off stacked-via landings, and it then joins on
  M2. A first version that kept every stand-in pin off such landings moved
  the portrait revision's tap of ``net3403`` from M2 to M3 and changed its
  DEF, so only a net left unwired gets the rule.
- Rebuilt with the final stage, ``kva_bank_wide_eco`` and
  ``kva_top_tall_eco`` have their held checksums (46b675ee... and
  bbc80be9...).
- The own latency and hazard run of the bank's bench read a miss at every
  NaN sum on the NaN copy, because its model gave ``0x7FC00000``. A define
  (``KVA_NAN_SIGN_SET``) now gives the model the signed NaN; with it the
  targets pass on the copy (6 cycles in the bank, 8 at the top; hazard
  check 1 cycle).

The changed registers, timed by the ECO stage on the extracted layouts of
the revision and of the base (``make eco-base-timing``), worst of the four
lanes:

=================  ==========  ==========
Check              Base        Revision
=================  ==========  ==========
Setup at SS        +316.1 ps   +217.6 ps
Hold at SS         +83.7 ps    +120.0 ps
Setup at FF        +655.0 ps   +611.6 ps
Hold at FF         +25.0 ps    +39.4 ps
=================  ==========  ==========

Views and masks
---------------

- The abstract equals release 4.0's byte for byte (md5 909d3d20, held by
  ``runs/R30-bank-abstract.md5`` in the views rule).
- The models keep every pin and arc of 5.0's bank (``make
  bank-eco-liberty-compare``; the axes are equal, so nothing was
  resampled). 197 of 379 pins differ at SS and TT and 196 at FF, by at most
  +1.03, +0.64 and +0.42 ps, each on ``result_data[154]``'s clock-to-output
  fall. The largest constraint changes are +0.07 ps of setup on
  ``pair_valid`` at SS and -0.02 ps of hold. The latency files give 162.6,
  122.2 and 99.6 ps (5.0: 162.5, 122.2, 99.6).
- ``make bank-eco-masks`` finds changes on M1 (13), V1 (13), M2 (16), M3
  (16), V2 (16), M4 (12) and V3 (12), and none on M5, V4, V0 and the base
  layers. The revision's own frozen check holds M5 to M9 and V4 to V9 (0
  changes).

Sign-off
--------

``signoff run signoff/kva_bank_eco.toml --record`` gave SIGNOFF PASS (30
passed; antenna, rebuilt, levels and record not applicable). The frozen
check measured 0 cells added, removed, moved or resized and 16 nets
rerouted (bound 16); equivalence proved 3,805 registers' next states and
191 outputs equal to the NaN copy's synthesis.

=======================  ====================  ====================
Figure                   R36 (``kva_bank``)    R40 (revision)
=======================  ====================  ====================
Setup at SS              +148.4 ps             +148.3 ps
Hold                     +4.1 ps               +4.1 ps
Power, logic power       38.805, 4.7332 mW     38.798, 4.7261 mW
Drop, VDD / VSS          0.28 / 0.30%          0.285 / 0.302%
Cell area                2,231.6 um2           2,231.6 um2
Bench cycles             10,999                11,023
=======================  ====================  ====================

Logic power is 0.029 mW under the 4.7554 mW goal. It fell by 0.007 mW
although the revision adds four gates: the power check takes its activity
from the level's own bench, and the NaN copy's bench is another run (11,023
cycles, with the stall-counter and NaN tests of the patches), so the two
figures are not from the same activity. All four planted faults failed the
bench: ``nan_lane_keeps_positive`` (1,000 errors in ``random``),
``nan_sign_on_infinity`` (1,360), ``stall_counter_counts_closed`` (1 error,
``INGRESS_STALLS`` read 1,567 against 1,565) and
``stall_counter_loses_backpressure`` (10 errors in ``registers``). Each
rebuilt the NaN copy (G-3).

The revision's own checks passed: scan shift through the four chains of its
routed netlist, the four-state reset run on the NaN copy, the cell report
(SLVT and the approved list), and the floorplan check with its islands and
the four taken XNOR2s named.

Not checked
-----------

A positive NaN cannot be stored through the revision's ports, so a stored
NaN is tested with the sign set only, as in R32.
