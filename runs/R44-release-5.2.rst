R44 and R45: the sign-off runs of release 5.2
==============================================

R44
---

R44 cloned commit baf2e8e afresh, beside an empty build folder and with an
empty home folder, and ran ``make released-layouts``, then ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff``. It took 193 minutes 51
seconds on 15 cores, with CI's run beside it for its first 34 minutes, and
the build folder reached 34 GB. ``make release`` was not run: its
``--release`` bars hold each level to its row in ``runs/signoff.csv``,
which R44 wrote.

``released-layouts`` passed: the routed DEFs of the banks and of the tops
that release 5.2 keeps have R39's, R34's and R42's checksums. The eleven
sign-off runs gave:

::

    SIGNOFF PASS kva_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kva_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kva_top_eco: 32 passed; not applicable: antenna, record
    SIGNOFF PASS kva_top_tall: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kva_top_tall_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS kva_bank_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS kva_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kva_bank_wide_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL kva_top_wide_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record
    SIGNOFF PASS kva_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS kva_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

``kva_top_wide_eco`` failed its slew limit at SS: 0.4001 ns against 0.32 ns
on inputs B1 and B2 of ``spare_49_aoi22`` (4 pins over, in both modes).
The list fed them from ``net555``, the request inverted, whose INVx1
stands 89 um from the island; R43 had not run this level's electrical
check. R45 signs off the mended layout.

The shift constraints' change moved the tops' hold slack: ``kva_top`` and
``kva_top_eco`` now read +2.05 ps, from ``scan_in[23]`` to the first flop
of chain 23 at FF in shift mode (+3.6 ps before, in ``func``), and
``kva_top_eco2``, whose spare buffer delays that input, keeps +3.6 ps.
Every top's excepted endpoints fell from 420 to 416, since chain 23's
ports are timed now. ``kva_top_tall_eco`` reads +29.8 ps setup and +7.2 ps
hold, 30,535 placed cells and 9.382 mW of logic power (the base:
+24.7 / +7.3 ps, 29,577 cells, 9.907 mW). ``kva_top_eco2`` reads +9.6 /
+3.6 ps and 38 of 38 nets rerouted with no cell added, removed, moved or
resized. The three faults of the mend were caught on each shipping top,
and the mutant draws of ``kva_top_eco2`` and ``kva_top_tall_eco`` caught
29 of 30 and 19 of 20, the two bank-side survivors of earlier releases.

The own checks then ran. Every check of the bank, the landscape and
portrait tops and the wide levels passed, but the wide top revision's flat
and boundary timing stopped on one driver without
parasitics (``MISS: 1 unannotated and 0 partly annotated drivers``): the
list leaves the driver of ``_09831_`` alone on its net, with no wire to
extract. The parasitics count now takes such a driver as an open output
(57e1526; a driver with loads and no parasitics still fails, and
``flat-timing-fails`` refused all five of its cases).

While the bank revision's checks ran, a command that stopped a
development sign-off run matched R44's ``make signoff`` by its command
line and ended it, after the bank revision's scan, unknown-output, cell,
floorplan and model checks had passed, so R44's ``make signoff`` did not
run ``eco2-checks``,
``eco-base-timing``, ``eco-kva_bank``, ``worst-paths``,
``power-breakdown``, ``drop-bound``, ``phase-sweep`` or
``coupling-report``. ``make handoff`` then ran and wrote 98 files, with
the views of the wide top revision that R45 replaced. In R44's build,
brought to 57e1526, ``make -k eco2-drop-bound eco-kva_bank power-breakdown
drop-bound phase-sweep coupling-report`` then ran (R45 ran
``eco2-checks`` on the development build):

- drop bounds of the 1 GHz grade: ``kva_top_eco2`` 2.33 / 2.02%,
  ``kva_top_tall_eco`` 2.01 / 2.22%, ``kva_top`` 2.33 / 2.02% (VDD / VSS,
  under 3%);
- the phase sweep passed (5 crossing cases);
- ``eco-kva_bank``, ``power-breakdown`` and ``coupling-report`` passed
  (``kva_top_tall_eco``: 472 nets on its 100 worst paths, 2 of them over
  50% coupling with under 30 ps of slack, as on the portrait base);
- ``eco-base-timing`` ran on the development build and passed.

The routed DEFs of ``kva_top_eco2`` and ``kva_top_tall_eco`` are those of
R43's development build byte for byte; their checksums, with R45's for
``kva_top_wide_eco``, are ``runs/R44-layout-checksums.txt``. The excerpts
are ``runs/R44-signoff.txt`` and ``runs/R44-worst-paths.rpt``.

R45
---

R45 made the wide top revision again on the development build at 0289cd0,
whose list feeds the port island's AOI22 from the island's INVx2, itself
fed from ``net556``, the request from the INVx2 that drives it past the
island to the start gate, joined on M3 alone (its join on M4 ended on its
held wire's end in the spliced check). The list names 29 nets. The ECO
stage rebuilt the landscape revisions with the new stage byte for byte
(``released-layouts`` passed, and ``kva_top_eco2``'s DEF kept its
checksum). Sign-off with ``--record``:

::

    SIGNOFF PASS kva_bank_wide_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS kva_top_wide_eco: 31 passed; not applicable: antenna, rebuilt, record

The wide top revision's masks are M1 24, M2 29, M3 29, M4 14 and V1 24, V2
29, V3 14, with M5 and V4 up held; its hold-off flop reads +1863.8 / +38.0
ps (setup at SS / hold at FF) in the ECO stage's timing. ``make
wide-eco-checks`` passed every check but its drop bound, which waits for
the sign-off runs, and then its drop bound passed at 1.64 / 2.18% (VDD /
VSS). The revision reads +39.0 / +6.6 ps, 29 of 29 nets rerouted, no cell
added, removed, moved or resized, and a worst slew of 0.301 ns at SS, on a
pin of the base. Flat timing of the wide top
revision reads +35.0 / +8.4 ps in ``func`` and +689.6 / +8.4 ps in
``shift`` (setup at SS / hold at FF).

``make eco2-checks`` on the development build passed its scan, unknown
output, cell, floorplan, file and GDS checks and flat timing: +0.4 / +3.5
ps in ``func`` and +976.0 / +3.5 ps in ``shift``. The least setup is the
release 1.1 stall counter's carry chain, ``ingress_stalls[0]`` to
``ingress_stalls[30]``, in the register core where the reset mend's wires
run; sign-off's own timing of the level with the bank models reads +9.6 ps.
The revision's parasitics come from a database read back from DEF (see
R41), and flat timing of ``kva_top_eco`` in R44 read +13.2 ps.
