R18: release 1.2, power and area recovery
==========================================

Commit 120e10a. The release run cloned 120e10a afresh with an empty build
folder and an empty ``HOME`` and ran ``make release``, in 28 minutes 27
seconds, with exit 0. It rebuilt the bank and the top with the recovery
flow of R17, applied the ``INGRESS_STALLS`` ECO to the routed top, and
signed off all three with the release bars::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna

Every goal passed, the new ones of release 1.2 among them, and ``record``
passed against the rows that R17 recorded. The ECO's
``frozen``, ``rebuilt``, ``equiv``, ``rtl``, ``gatesim`` and both planted
counter faults passed on the recovered top. From the build folder's time
stamps, the top took 75 seconds from synthesis to the routed database, and
the ECO stage 13 seconds. A second ``make release`` from a clean clone of
3f7e1ab, whose flow files differ from 120e10a in comments only, passed in
28 minutes 25 seconds with the same figures and the same power breakdown,
line for line.

===============================  ===================  ===================
Shipping top (``kva_top_eco``)   1.1 (R15)            1.2 (R18)
===============================  ===================  ===================
Logic power, workload at TT      9.870 mW             8.732 mW (-11.5%)
Power with banks and memories    188.869 mW           187.194 mW
Cell area                        4,883.3 um2          4,118.1 um2 (-15.7%)
Placed cells                     38,273               28,897
Setup slack, SS                  +73.7 ps             +79.8 ps
Hold slack, FF                   +7.1 ps              +5.1 ps
Flat setup, SS                   +48.4 ps             +48.6 ps
Flat hold, FF                    +7.3 ps              +9.0 ps
VDD and VSS drop                 1.674%, 1.435%       1.672%, 1.429%
SLVT share (instances)           4.52%                0.86%
===============================  ===================  ===================

The bank's power fell from 36.643 to 36.509 mW (logic 4.280 to
4.145 mW) and its cell area from 2,346.5 to 2,203.9 um2. The top without
the ECO fell to 8.690 mW of logic power and 4,076.3 um2.

The ECO stage's report::

    cells added     556
    cells removed   193
    cells resized   0
    cells moved     0
    nets rerouted   436 start nets, 556 new nets
    setup ss  before 100.4 ps, after 48.6 ps
    hold  ff  before 10.1 ps, after 9.6 ps

Own checks, all passed, on the top and then on the ECO'd top::

    Flat timing (func, ss): setup worst 99.8 ps, TNS 0.0 ps     top
    Flat timing (func, ff): hold worst 6.3 ps, TNS 0.0 ps
    Flat timing (func, ss): setup worst 48.6 ps, TNS 0.0 ps     ECO'd top
    Flat timing (func, ff): hold worst 9.0 ps, TNS 0.0 ps
    Flat timing (shift, ss): setup worst 1088.8 ps, TNS 0.0 ps
    Flat timing (shift, ff): hold worst 9.0 ps, TNS 0.0 ps
    cell_report: kva_bank: 30172 instances with a Vt, RVT 28995, LVT 856, SLVT 321 (1.06%, 1.32% without physical cells), 6 macros
    cell_report: kva_top: 132672 instances with a Vt, RVT 127385, LVT 4146, SLVT 1141 (0.86%, 1.58% without physical cells), 9 macros
    ECO (kva_bank): nothing to change; database, netlist and GDS of kva_bank are left as built

The worst paths of each level are in ``R18-worst-paths.rpt`` and the cell
groups in ``R18-breakdown.rpt``, both written by this run. The ECO'd top's
worst setup path is still the counter's carry chain, and its worst hold
paths are ingress ports into their registers::

    kva_top_eco func SS setup
          79.8 ps  u_reg_core.stall_seen$_DFF_P_ -> u_reg_core.ingress_stalls[31]$_DFF_P_
    kva_top_eco func FF hold
           5.1 ps  pair0_data[112] -> g_ingress[0].u_ingress.g_slot[1].data[112]$_DFF_P_

Not covered by the release: flat timing at TT, current density in the
power straps (the kit gives no limit), the surviving mutants listed with
the testbench, an ``INGRESS_STALLS`` count past 2^32, and crosstalk, which
neither sign-off nor the flow now reads.
