R42: the release run of 5.1
===========================

R42 cloned commit 843c4e5 afresh, beside an empty build folder and with an
empty home folder, and ran ``make release``. It took 115 minutes 9 seconds
on 15 cores and exited 0, with CI's run beside it for its first 19
minutes. The build folder reached about 30 GB.

The run first held the released layouts (``make released-layouts``): the
routed DEFs of the five 5.0 levels had R39's checksums, those of
``kva_bank_wide``, ``kva_top_wide`` and ``kva_bank_wide_eco`` R34's, and
the top cell of ``kva_top_wide_eco``'s GDS its shape checksum. The ECO
stage that builds ``kva_top_tall_eco`` and ``kva_bank_wide_eco`` had
changed for 5.1 (G-2 and the second route of R40 and R41), so this is also
the hold on those two. It then built and signed off the eleven levels:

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
    SIGNOFF PASS kva_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS kva_top_eco2: 32 passed; not applicable: antenna, rebuilt

Ten levels ran with ``--release``, whose ``record`` check held each
level's figures to its row in ``runs/signoff.csv`` (R40 and R41 for the two
revisions). ``kva_top_wide_eco`` ran without it, on its 'tool:' rows, as
in 5.0. The revisions' frozen checks ran and passed: 0 cells added,
removed, moved or resized, 16 of 16 and 7 of 7 nets rerouted, and no
change on the held layers. The mutants check, by each design's own bench alone as a release
binds it, caught 29 of 30 and 19 of 20 control mutants on ``kva_bank_eco``
(the bank's two known survivors) and 29 of 30 and 18 of 20 on
``kva_top_eco2`` (the top's two and ``u_reg_core.seen_low`` stuck at 1, as
in R41). Every own check passed, with no miss in the
log: the eleven floorplan checks, the bank revision's latency and hazard
targets on the NaN copy, flat timing in both modes at SS and FF on each top
(``kva_top_eco2`` with the four revised banks: +12.8 / +3.2 ps in
``func``), the scan shift and unknown-output simulations, the cell reports,
the revision file and GDS cell checks, the drop bounds
(``kva_top_eco2`` 2.33 / 2.02%) and the reports. ``make handoff`` wrote 98
files, 20 of them for the landscape revisions. The excerpts are
``runs/R42-signoff.txt`` and ``runs/R42-worst-paths.rpt``.

The routed DEFs of both revisions are those of the build that R40 and R41
signed off, byte for byte; their checksums are
``runs/R42-layout-checksums.txt``, the reference for a later release that
keeps them.

Not run here: the own checks' fail cases (``make checks-fails``), which a
release does not run; those added for 5.1 (``released-layouts-fails``,
with the new kva_bank and kva_top_eco cases, and ``eco2-checks-fails``)
were run on the development build and refused every case.
