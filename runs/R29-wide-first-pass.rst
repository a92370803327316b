R29: first full pass of the wide-accumulator levels
===================================================

R29 took ``kva_bank_wide`` and ``kva_top_wide`` from synthesis to GDS, ran
the sign-off command on each with ``--record``, and ran the own checks and
the floorplan checks on both routed layouts. Both levels gave SIGNOFF PASS
at the first full pass, so the derivative's RTL was frozen here and the
outlines joined the levels' goals: 12,660 um2 for the bank (120.53 by
105.03 um) and 84,300 um2 for the top (265.0 by 318.0 um). The layouts
come from the flow at commit 87b330e; the check lines of both runs are in
``runs/R29-signoff.txt``.

Figures
-------

======================================  ====================  ====================
Figure                                  ``kva_bank_wide``     ``kva_top_wide``
======================================  ====================  ====================
Verdict                                 SIGNOFF PASS          SIGNOFF PASS
Setup slack at SS, 5% OCV               +49.9 ps              +39.5 ps
Hold slack, least corner                +7.6 ps (FF)          +6.6 ps
Flat timing, setup SS / hold FF         -                     +36.5 / +10.1 ps
Power on the workload at TT             32.70 mW              175.90 mW
Logic power (goal)                      5.047 mW (5.3476)     9.749 mW (10.967)
Cell area (goal)                        2,483.7 um2           4,180.0 um2
                                        (2,638.7)             (4,883.3)
Placed cells                            16,550                29,242
Static drop VDD / VSS                   0.199 / 0.197%        1.281 / 1.767%
Grade bound VDD / VSS, both levels      1.64 / 2.18%          1.64 / 2.18%
SLVT of logic instances                 0.27%                 3.34%
Bench lines / branches                  100 / 100%            99.7 / 99.1%
Mutants caught, all / control           30 of 30, 20 of 20    29 of 30, 19 of 20
Planted faults caught                   2 of 2                -
======================================  ====================  ====================

The top counts each bank at the 32.7 mW of its own run, against 38.7 mW for
``kva_bank`` in release 3.1. Most of that difference is the memories'
Liberty part: the kit's Liberty files give every fakeram the same access
energy whatever its width, and the wide bank has four memories instead of
six. It is a property of those models, and no saving is claimed from it.

The least setup of the top is in the egress path group, +39.5 ps, with 7 of
its 367 endpoints under +50 ps (``make path-groups
PATH_GROUPS_LEVEL=kva_top_wide``). The flat timing's least setup, +36.5 ps,
is inside a bank, on an FP32 lane's add stage.

Own checks
----------

``make wide-checks`` passed: scan shift through the bank's four chains
(1,079, 1,080, 1,080 and 1,080 flops, 26 of them spare) and through the
top's 24 chains; no control output unknown after reset on the RTL of both
levels and on the top's routed netlists; the Vt and cell-use reports; the
bank's latency of 8 cycles at the top (6 in the bank) and its one-cycle
hazard check under the define; flat and boundary timing; the grade bound.
The floorplan checks passed on the placed and routed layouts of both
levels: the bank's 13 islands and 169 cells (worst distance 15.1 um), the
top's 53 islands and 689 cells (2.36% of sign-off's placed cells, worst
distance 17.1 um), and every island's clock against its 16 nearest scan
flops. Each new check refused its bad input (``make checks-fails``: a flop
left off a wide bank's chain, an island taken out of each level, a chain of
1,101 flops).

Failures on the way
-------------------

- The GDS merge stopped on ``fakeram7_256x256``, which has no layout, since
  it took only ``fakeram_`` names as empty memory cells. It now takes the
  kit's ``fakeram7_`` memories too, as sign-off reads them as black boxes.
- The first sign-off of ``kva_top_wide`` failed the ``levels`` check: no run
  of the bank's own had judged the bank's GDS, because the bank had been
  laid out again. The bank's run comes first in ``make signoff``.
- The routed top first failed its floorplan check on four M2 and M3 wires
  whose centre lines ran 45 to 90 nm under the keep-out's south edge, in
  the narrower corridor. The keep-out's routing obstructions of this top
  now reach 0.1 um beyond its edges (commit 87b330e).
- The bank's first layout left 2,873 logic cells under the meta memory
  outside every island region, some of them just over 20 um from an
  island; that space is now a region with two islands.

Not run here: the release run, and any corner but SS, TT and FF.
