R21: release 2.0, the 1 GHz speed grade
=======================================

Commit 7764e10. The release run cloned 7764e10 afresh with an empty build
folder and an empty ``HOME`` and ran ``make release``, in 28 minutes 45
seconds, with exit 0. It synthesized and laid out the bank and the top for
1,000 ps, applied the ``INGRESS_STALLS`` ECO to the routed top with its
repair on the extracted routes, and signed off all three with the release
bars::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna

Every goal of release 2.0 passed (``period_ns`` at most 1.0, power, logic
power and cell area), and ``record`` passed against the rows that R20
recorded. Every figure of the three sign-off reports equals R20's. The
ECO's ``frozen``, ``rebuilt``, ``equiv``, ``rtl``, ``gatesim`` and both
planted counter faults passed. The own checks, the drop bound, the phase
sweep, the coupling record and the hand-off views followed without a
failure.

=================================  ===================  ===================
Shipping top (``kva_top_eco``)     1.2 (R18), 1.111 ns  2.0 (R21), 1.000 ns
=================================  ===================  ===================
Setup slack, SS                    +79.8 ps             +19.1 ps
Hold slack, FF                     +5.1 ps              +5.9 ps
Flat setup, SS                     +48.6 ps             +21.9 ps
Flat hold, FF                      +9.0 ps              +5.3 ps
Power with banks and memories      187.194 mW           199.606 mW
Logic power, workload at TT        8.732 mW             9.834 mW
Cell area                          4,118.1 um2          4,146.8 um2
Placed cells                       28,897               29,264
SLVT of logic instances            1.58%                1.33%
VDD and VSS drop                   1.672%, 1.429%       1.813%, 1.514%
=================================  ===================  ===================

The bank: setup +117.7 ps, hold +7.5 ps, power 38.662 mW (logic
4.634 mW), cell area 2,211.4 um2, SLVT 6.79% of its logic instances, drop
0.463% and 0.479%. The top without the ECO: setup +18.2 ps, hold +5.9 ps,
flat +26.2 ps and +5.1 ps, logic power 9.785 mW, cell area 4,103.8 um2.
The grade's own drop bound, each level's drop times 1000/900 and summed::

    VDD   kva_bank 0.4627 -> 0.5141   kva_top 1.8129 -> 2.0143   sum 2.5285  pass
    VSS   kva_bank 0.4793 -> 0.5325   kva_top 1.5139 -> 1.6821   sum 2.2147  pass
    DROP BOUND PASS: every rail (VDD, VSS) sums to under 3%

The worst paths of each level are in ``R21-worst-paths.rpt`` and the cell
groups in ``R21-breakdown.rpt``, both written by this run. The worst setup
paths of both tops are the egress ready inputs into the queues, and the
ECO'd top's worst hold path is in the emit queue::

    kva_top_eco func SS setup
          19.1 ps  emit_ready -> u_emit_queue.g_memory[2].u_memory.g_64x64.u_macro
    kva_top_eco func FF hold
           5.9 ps  u_emit_queue.write_pointer[3]$_DFFE_PP_ -> u_emit_queue.g_memory[0].u_memory.g_64x64.u_macro

The breakdown's wire table differed from R20's by 1 um in one of 42 cells
(the top's internal nets on M6), and every other line was equal. The
script summed each bus's nets in the order of a Python set, which changes
from run to run, so a sum near a half rounded either way. It now sums them
in name order, and gives 23,506 um there in every run.

Not covered by the release: flat timing at TT, current density in the
power straps (the kit gives no limit), the four surviving mutants listed
with the testbench, an ``INGRESS_STALLS`` count past 2^32, and crosstalk,
which sign-off does not read and ``make coupling-report`` only records. At
a release the sign-off command runs only the design's twelve bench runs,
so the extra bench (the crossing and reset tests at 1.000 ns and at the
other 0.5% step) ran in R20 and in CI, not here.
