R27: the wide-accumulator bank's first synthesis and memory arrangement
=======================================================================

R27 synthesized ``kva_bank_wide`` for the first time, fixed its goals from
that synthesis, and laid the bank out to global route in two memory
arrangements. The arrangement with each wide memory facing key or meta was
kept, and the band was then sized for 53% utilization.

Synthesis
---------

The derivative's define is set only for ``kva_bank_wide`` and
``kva_top_wide``. Without it the sources elaborate as before: the
synthesized netlists of ``kva_bank``, ``kva_top`` and both patched tops
came out byte-identical to those of release 3.1's commit 7ddbdb7
(compared with ``cmp``).

====================================  =============  ===============
Synthesis                             ``kva_bank``   ``kva_bank_wide``
====================================  =============  ===============
Cells                                 12,177         13,566
Registers                             3,783          4,295
Standard-cell area                    1,699.26 um2   1,910.90 um2
Estimated setup slack of the layout   +4 ps          +1 ps
====================================  =============  ===============

The ratio of standard-cell area, 1.12455, scales the released bank's cell
area and logic power goals to 2,638.7 um2 and 5.3476 mW. The 512 added
registers are the partner sums of the tag, count, word and write stages.

Arrangement at global route
---------------------------

Both runs placed, built the tree and routed globally with the same
settings, at a band of 19.3 um. The first faces memory A with the key and
the meta with memory B (channels 10.2 and 8.18 um, about 794 and 666
pins). The second faces key with meta and A with B (channels 6.38 and 12.0
um, about 410 and 1,050 pins), run with ``BANK_FACE_ACCUMULATORS=1``.
Shares are from ``scripts/congestion_map.py --channels`` on the router's
guides with 2 um tiles. Supply straps stay in the capacity there, so a
share reads lower than the router's own.

=========================================  ==================  ==================
Figure                                     A-key, meta-B       key-meta, A-B
=========================================  ==================  ==================
Router overflow                            0                   0
Whole map, worst 5 um tile                 80%                 92%
Tiles over 80% (5 um tiles)                0                   3
First channel, vertical worst / mean       98% / 51%           77% / 39%
First channel, horizontal worst / mean     78% / 38%           45% / 22%
Second channel, vertical worst / mean      95% / 43%           110% / 57%
Second channel, horizontal worst / mean    81% / 32%           89% / 43%
Setup after the tree's repair, SS          +164.3 ps           +112.4 ps
Hold after the tree's repair, SS           -25.7 ps            -20.0 ps
=========================================  ==================  ==================

The A-B channel carries both accumulator memories' 1,050 pins and reads
over its capacity in the map, while the first arrangement keeps both
channels near half. The first arrangement also left 52 ps more setup
margin after the tree. It was kept. The map of the second
arrangement is ``runs/images/R27-face-ab.png``. Hold is repaired after
global route in both, as in the released bank.

Outline
-------

At a band of 19.3 um the placed utilization was 52.2%. A band of 18.7 um
gives a core of 118.37 by 102.87 um and 53.0% at placement (2,377 um2 of
cells and taps over 12,177 - 7,693 um2); the die is 120.53 by 105.03 um,
4.05 um taller than the released bank's. Routed at that band, the first
arrangement's channels read 78% at the worst 5 um tile and no tile over
100%.

Not run here: the second arrangement past global route.
