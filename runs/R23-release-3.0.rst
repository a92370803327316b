R23: release 3.0
================

A clean clone of commit c173dcf, with the locked limits beside it, an empty
build folder and an empty HOME, ran ``make release``. It took 39 min 20 s on
15 cores and exited 0:

::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS kva_top_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four ran with ``--release``, with every goal and ``record`` passing.
Every own check passed, and ``make handoff`` wrote the views of all levels,
the portrait top's among them (``kva_top_tall.gds``, ``.v``, ``.spef``,
``.func.sdc``, ``.shift.sdc``, ``vt_cells_kva_top_tall.rpt`` and
``boundary_timing_kva_top_tall.rpt``).

A first attempt, from a clean clone of the same commit, stopped at the ECO'd
top's ``faults`` check: the sign-off command copies the project, build
folder included, once for each planted fault, and the disk was full with
the build folders of earlier runs. Its bank and top passed, and every other
check of the ECO'd top passed. The old build folders were deleted and the
release was run again from a new clone.

Figures
-------

The bank, the top and the ECO'd top give the sign-off figures of R21 to
the last digit, and the portrait top those of R22.

============================  ===========  ===========  ===========  ============
Figure                        Bank         Top          ECO'd top    Portrait top
============================  ===========  ===========  ===========  ============
Setup at SS                   +117.7 ps    +18.2 ps     +19.1 ps     +46.9 ps
Hold at FF                    +7.5 ps      +5.9 ps      +5.9 ps      +7.1 ps
Flat timing, setup / hold     -            +26.2 /      +21.9 /      +40.5 /
                                           +5.1 ps      +5.3 ps      +10.1 ps
Power / logic power (mW)      38.662 /     199.56 /     199.61 /     199.64 /
                              4.634        9.784        9.834        9.744
Cell area (um2)               2,211.4      4,103.8      4,146.8      4,132.1
Placed cells                  15,136       28,863       29,264       29,055
SLVT of logic instances       6.79%        0.97%        1.33%        4.67%
Throughput (pairs/kcycle)     2,000        2,000        2,000        2,000
============================  ===========  ===========  ===========  ============

The drop bound: the bank and the landscape top sum to 2.53% on VDD and
2.21% on VSS, the bank and the portrait top to 2.32% and 2.59%. The
coupling record lists no net of the portrait top over 50% coupling with
under 30 ps of slack (303 nets, largest share 79.0%), and one on each
landscape top, as in R21. The worst paths of every level, mode and corner
are ``R23-worst-paths.rpt``, and the power breakdown of the four levels
``R23-breakdown.rpt``.
