R26: release 3.1
================

A clean clone of commit d0a1bca, with the locked limits beside it, an empty
build folder and an empty HOME, ran ``make release``. It took 58 min 15 s
on 15 cores, for its first 18 minutes beside a CI run from another clone,
and exited 0:

::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS kva_top_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_tall_eco: 32 passed; not applicable: antenna, rebuilt

All five ran with ``--release``, with every goal and ``record`` passing.
Every own check passed, and ``make handoff`` wrote 42 files, the metal-only
revision's among them (``kva_top_tall_eco.gds``, ``.v``, ``.spef``,
``.func.sdc``, ``.shift.sdc``, ``vt_cells_kva_top_tall_eco.rpt`` and
``eco_spares.rpt``).

A first attempt, from a clean clone of c63876c, built and signed off the
bank and the top, and then stopped at the revision's sign-off: ``make
signoff`` did not build the copy of the sources with both patches, which
only the revision's fault checks had built, so its design file was missing.
The sign-off now builds that copy's synthesis first (d0a1bca), and the
release was run again from a new clone.

Figures
-------

The bank, the top and the ECO'd top give R21's sign-off figures to the last
digit, and the portrait base and its revision those of R24 and R25. The
routed DEFs of the base and the revision have the same checksums as the
builds of R24 and R25.

============================  ===========  ===========  ============  ============
Figure                        Bank         ECO'd top    Base          Revision
============================  ===========  ===========  ============  ============
Setup at SS                   +117.7 ps    +19.1 ps     +29.2 ps      +28.2 ps
Hold at FF                    +7.5 ps      +5.9 ps      +5.7 ps       +5.7 ps
Flat timing, setup / hold     -            +21.9 /      +31.6 /       +29.4 /
                                           +5.3 ps      +10.1 ps      +8.6 ps
Power / logic power (mW)      38.662 /     199.61 /     199.64 /      199.64 /
                              4.634        9.834        9.764         9.764
Cell area (um2)               2,211.4      4,146.8      4,184.1       4,184.1
SLVT of logic instances       6.79%        1.33%        4.00%         4.00%
Drop bound VDD / VSS          -            2.53 /       2.20 /        2.20 /
                                           2.21%        2.41%         2.41%
============================  ===========  ===========  ============  ============

The coupling record lists one net of each top over 50% coupling with under
30 ps of slack: on the landscape tops one each, as in R21 and R23, and on the
base and the revision one net with the largest share 85.9%. Release 3.0's
portrait top had none (R23). The worst paths of every level, mode and
corner are ``R26-worst-paths.rpt``, and the power breakdown of the five
levels ``R26-breakdown.rpt``.
