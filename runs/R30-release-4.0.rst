R30: release 4.0
================

A clean clone of commit d1c80be, with the locked limits beside it, an empty
build folder and an empty HOME, ran ``make release``. It took 73 min 25 s
on 15 cores and exited 0:

::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS kva_top_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_tall_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kva_bank_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kva_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All seven ran with ``--release``, with every goal and ``record`` passing.
Every own check passed: those of the five released levels as in R26, and
``make wide-checks`` and both wide floorplan checks on the routed layouts.
``make handoff`` wrote 59 files, the 17 of the derivative among them
(``kva_bank_wide.gds``, ``.lef``, ``.v``, ``.spef``, its Liberty models and
latency files at SS, TT and FF, ``kva_top_wide.gds``, ``.v``, ``.spef``,
``.func.sdc``, ``.shift.sdc`` and the Vt and cell-use report of each).

Figures
-------

The five released levels passed ``record`` against their rows in
``runs/signoff.csv``, the figures of R21, R24 and R25. The routed DEFs of
both wide levels have the same checksums as those of R29, and their
figures are R29's:

====================  ==========  =========  ===========  ===========  ===========
Level                 Setup, SS   Hold       Power        Logic power  Drop VDD /
                                                                       VSS
====================  ==========  =========  ===========  ===========  ===========
``kva_bank``          +117.7 ps   +7.5 ps    38.662 mW    4.6344 mW    0.46 / 0.48%
``kva_top``           +18.2 ps    +5.9 ps    199.556 mW   9.7845 mW    1.81 / 1.51%
``kva_top_eco``       +19.1 ps    +5.9 ps    199.606 mW   9.834 mW     1.81 / 1.51%
``kva_top_tall``      +29.2 ps    +5.7 ps    199.642 mW   9.7635 mW    1.51 / 1.69%
``kva_top_tall_eco``  +28.2 ps    +5.7 ps    199.642 mW   9.7636 mW    1.51 / 1.69%
``kva_bank_wide``     +49.9 ps    +7.6 ps    32.703 mW    5.0474 mW    0.20 / 0.20%
``kva_top_wide``      +39.5 ps    +6.6 ps    175.899 mW   9.7493 mW    1.28 / 1.77%
====================  ==========  =========  ===========  ===========  ===========

The derivative's flat timing read +36.5 ps of setup at SS and +10.1 ps of
hold at FF in the functional mode, and its grade bound 1.64% on VDD and
2.18% on VSS. The three worst setup and hold paths of each level, mode and
corner are in ``runs/R30-worst-paths.rpt``.

Not run here: the landscape tops' and the portrait levels' checks beyond
those of R26, and any corner but SS, TT and FF.
