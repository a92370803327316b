R31: the ECO stage with an island for each group of spares
==========================================================

R31 extended the metal-only ECO stage (``flow/lib/eco_spares.tcl``) that
made the portrait revision in R25, so that it can make release 4.1's NaN
change on the wide bank, and rebuilt the portrait revision with it.

The stage before
----------------

The stage took the one island of the change's clock nearest to a single
anchor cell, and its timing phase timed the stall register and that
island's spare flop. The NaN change needs one gate in each of four lanes,
which stand up to 80 um apart, and takes no flop, so the stage would have
taken four gates of one island, far from three of the lanes, and found no
flop to time.

The change
----------

- A connection list may name groups of spares (``{spare xnor2 lane0}``),
  each with its clock and anchor in ``eco_islands``. Each group takes the
  nearest island of its clock that no other group has taken. A list of
  release 3.1, which names one island by ``eco_island_clock`` and
  ``eco_island_anchor`` and no group, is read as one group.
- The timing phase times the D pin of every register that the list
  rewires, at SS and FF, setup and hold, and gives each one's clock leaf.
- The check of the routed nets with every other wire held can stop with
  no access point for a start pin (DRT-0073), because every held wire is
  fixed metal there. On the wide bank it stopped on ``_17492_/B``, a load
  of lane 3's NaN flag. The stage then says so, and the check of the
  spliced layout, which stops on any violation of any net, judges the
  change. On the wide bank that check found 0 violations.

Portrait revision rebuilt
-------------------------

The portrait revision was built again from the routed portrait base with
the extended stage and 3.1's connection list, unchanged. Its routed DEF
has the checksum of the 4.0 release build (R30):

==============================================  ==================================
Layout                                          MD5
==============================================  ==================================
``kva_top_tall_eco``, 4.0 release build (R30)   ``f94c0c5a03a6ac9ae33396f3db93b66c``
``kva_top_tall_eco``, rebuilt with the stage    ``f94c0c5a03a6ac9ae33396f3db93b66c``
==============================================  ==================================

Its nets file is the same, and its timing phase gives R25's endpoints, the
spare flop and the stall register, in the same order. ``make release`` now
starts by holding this DEF, and the routed DEFs of ``kva_bank_wide`` and
``kva_top_wide``, to the checksums of R30 (``runs/R30-layout-checksums.txt``,
``make released-layouts``), and ``make released-layouts-fails`` shows the
comparison refusing the portrait base's DEF in the revision's place.

Not checked
-----------

The stand-in for a check stopped by DRT-0073 was seen on the wide bank
only. The portrait revision's check with held wiring ran to its end as in
R25.
