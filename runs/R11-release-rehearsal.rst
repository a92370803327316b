R11: release bars from a clean checkout, ahead of the routed floorplan check
============================================================================

Commit 29b62a8, with the Vt and cell-use report by kind and area, the
boundary timing of the bank's model against flat timing, the measured
hot-set throughput and a ``make release`` target. It was cloned afresh with
an empty build folder and an empty ``HOME``, then built with
``make release`` (``make signoff SIGNOFF_FLAGS=--release`` followed by
``make handoff``) in 14 minutes 56 seconds, with exit 0.

A run in the working tree just before it failed only the record check of
the top, because the bench now prints a new figure::

    FAIL  record       17 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_hotset_pairs_per_kcycle

The bench runs of both levels were recorded with ``--record`` (252 pairs
per kcycle), and then R11 gave::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, the hand-off views were written, and every figure
equals R10. The boundary report equals the one made from the R10 build.

While the integration notes were written, a query of the routed top found
only the M8 and M9 straps and their vias in the keep-out, and showed that
the floorplan check could not read routed wires (it used a method that the
database lacks, which placed layouts never reached). The check was mended
and run on the final layouts from the next commit on, so R11 was kept as a
rehearsal and R12 is the release run.
