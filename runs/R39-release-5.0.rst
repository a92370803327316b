R39: the release run of 5.0
===========================

R39 cloned commit b0cdbf0 afresh, beside an empty build folder and with an
empty home folder, and ran ``make release``. It took 98 minutes 2 seconds
on 15 cores and exited 0. The build folder reached about 23 GB.

The run first held the derivative levels to the 4.1 build
(``make released-layouts``): the routed DEFs of ``kva_bank_wide``,
``kva_top_wide`` and ``kva_bank_wide_eco`` had R34's checksums, and the top
cell of ``kva_top_wide_eco``'s GDS its shape checksum. It then built and
signed off the nine levels:

::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS kva_top_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_tall_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kva_bank_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kva_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_bank_wide_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN kva_top_wide_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

The first eight ran with ``--release``, whose ``record`` check held each
level's figures to its row in ``runs/signoff.csv`` (R36 and R38 for the
five levels that changed). ``kva_top_wide_eco`` ran without it, on its
'tool:' rows, as in 4.1. Every own check passed, with no miss in the log:
the nine floorplan checks, flat timing in both modes at SS and FF on each
top, the scan shift and unknown-output simulations, the cell reports, the
bank targets, the drop bounds and the reports. ``make handoff`` wrote 78
files. The excerpts are ``runs/R39-signoff.txt`` and
``runs/R39-worst-paths.rpt``.

The routed DEFs of the five levels that changed are those of the build
that R36 and R38 signed off, byte for byte. Their checksums are
``runs/R39-layout-checksums.txt``; the portrait revision's line there is
the reference for a later release that keeps this base.

The drop bound of the 1 GHz grade, each level's drop times 1000/900 summed
over the bank and the top, VDD / VSS:

==========================  ==================  ==================
Top                         Release 5.0 (R39)   Release 4.1 (R34)
==========================  ==================  ==================
``kva_top``                 2.33 / 2.02%        2.53 / 2.21%
``kva_top_tall`` and rev.   2.01 / 2.22%        2.20 / 2.41%
==========================  ==================  ==================

Not run here: CI, which was measured on its own (see the README), and the
own checks' fail cases (``make checks-fails``), which a release does not
run.
