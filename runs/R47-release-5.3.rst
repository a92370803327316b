R47: release 5.3 from a clean checkout
======================================

R47 rebuilt all eleven levels from a clean clone of c399d90 with ``make
released-layouts``, ``make signoff SIGNOFF_FLAGS=--record`` and ``make
handoff``, on 15 cores with CI's run of the same commit beside it for its
first 28 minutes. It took 2 hours 50 minutes 5 seconds, and ``make signoff``
and ``make handoff`` both ended with status 0.

``make released-layouts`` held the unchanged levels to the checksums of
R34, R39 and R42, and ``runs/R47-layout-checksums.txt`` gives the three
changed tops'. The sign-off verdicts and
the changed levels' figures are in ``runs/R47-signoff.txt``, the worst
paths in ``runs/R47-worst-paths.rpt``.

Every level gave SIGNOFF PASS. The eight unchanged levels gave the
figures of R44 and R45 (``runs/signoff.csv`` changed only in the three
tops' rows). The three tops:

======================  ===========================  ===========================  ===========================
Figure                  ``kva_top_eco2``             ``kva_top_tall_eco``         ``kva_top_wide_eco``
======================  ===========================  ===========================  ===========================
Setup at SS / hold      +9.4 / +3.6 ps               +6.3 / +7.7 ps               +39.0 / +6.6 ps
Nets rerouted           40 of 40                     -                            31 of 31
Placed cells            29,384                       29,426                       29,242
Power with the banks    200.32 mW                    200.34 mW                    175.91 mW
Logic power             9.999 mW                     9.864 mW                     9.750 mW
IR drop VDD / VSS       1.81 / 1.52%                 1.52 / 1.69%                 1.28 / 1.77%
Equivalence             6,614 registers              6,588 registers              6,591 registers
======================  ===========================  ===========================  ===========================

The three tops' layouts are those of R46: their routed DEFs have the checksums of R46's development build
(``runs/R47-layout-checksums.txt``), so R46's phase test, own checks and
mask counts apply to them.

The own checks that ``make signoff`` runs after the sign-off all passed on
this build. On the three tops: scan shift through every chain, the
four-state runs on RTL and netlist, the Vt and cell reports (SLVT 2.96%,
2.29% and 3.34% of logic instances), and flat timing with the banks'
netlists, setup at SS / hold at FF in ``func``, +0.2 / +3.5 ps, +15.4 /
+5.8 ps and +35.0 / +8.4 ps. The drop bound of the 1 GHz grade sums to
2.33 / 2.02%, 2.01 / 2.22% and 1.64 / 2.18% (VDD / VSS). ``make
holdoff-phase`` passed at every corner on the three tops, with the lists of
registers that each reset reaches as R46 gives them. The coupling record,
which fails nothing, counts 15 nets of ``kva_top_tall_eco`` over 50%
coupling on paths with under 30 ps of slack, and 2 of ``kva_top_tall``.
The hand-off views are in ``build/handoff``.
