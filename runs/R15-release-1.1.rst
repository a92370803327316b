R15: release 1.1, the ECO'd top beside release 1.0
===================================================

Commit cb15cae. The release run cloned cb15cae afresh with an empty build
folder and an empty ``HOME`` and ran ``make release``, in 36 minutes 16
seconds, with exit 0. The run rebuilt the bank and the 1.0 top from their
unchanged sources, applied the ECO of R14 to the routed 1.0 top, and signed
off all three with the release bars::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kva_top_eco: 33 passed; not applicable: antenna

The ECO's ``frozen``, ``equiv``, ``rtl``, ``faults`` (a counter that sees
stream 0 only, and one that keeps its count through ``rst_n``), ``goals``
(``cells_moved`` 0, ``cells_added`` 531 against at most 700) and
``record`` passed. The 1.0 top's and the bank's figures equal R13, and the
ECO's equal R14, which its record row holds.

The ECO stage's report in this run was that of R14, line for line, apart
from its time (22 s), and its ``frozen`` exceptions equalled the committed
list. From the build folder's time stamps, the 1.0 top took 3 minutes 20
seconds from synthesis to the routed database, and the ECO 24 seconds from
its synthesis to the routed ECO'd database.

Own checks, all passed, on the 1.0 layouts and then on the ECO'd top::

    Flat timing (func, ss): setup worst 82.7 ps, TNS 0.0 ps     1.0 top
    Flat timing (func, ff): hold worst 7.3 ps, TNS 0.0 ps
    Flat timing (func, ss): setup worst 48.4 ps, TNS 0.0 ps     ECO'd top
    Flat timing (func, ff): hold worst 7.3 ps, TNS 0.0 ps
    Flat timing (shift, ss): setup worst 1085.0 ps, TNS 0.0 ps
    Flat timing (shift, ff): hold worst 7.3 ps, TNS 0.0 ps
    PASS: scan shift of kva_top (build/eco/kva_top/final.v)
    PASS: no unknown control output of the kva_top netlist after reset (build/eco/kva_top/final.v)
    cell_report: kva_top: 142693 instances with a Vt, RVT 126930, LVT 9311, SLVT 6452 (4.52%, 5.29% without physical cells), 9 macros
    ECO (kva_bank): nothing to change; database, netlist and GDS of kva_bank are left as built

The three worst setup and hold paths of each level in each mode at SS and
FF are in ``R15-worst-paths.rpt``, written by ``make worst-paths`` from
this run's sign-off reports. For the ECO'd top::

    kva_top_eco func SS setup
          73.7 ps  u_reg_core.ingress_stalls[0]$_DFF_P_ -> u_reg_core.ingress_stalls[22]$_DFF_P_
          76.0 ps  u_reg_core.ingress_stalls[0]$_DFF_P_ -> u_reg_core.ingress_stalls[31]$_DFF_P_
          82.6 ps  u_core_reset.rst_n$_DFF_PN0_ -> emit_valid
    kva_top_eco func FF hold
           7.1 ps  g_merge[0].u_merge.g_buffer[0].read_pointer[1]$_DFFE_PP_ -> g_merge[0].u_merge.g_buffer[1].g_entry[1].stored[87]$_DFF_P_

The counter's carry chain is now the top's worst setup path, 16 ps under
1.0's worst (+90.1 ps, ``emit_ready`` into the emit queue). Hold is
unchanged: its worst path is the same scan path in the result merge.

=============================  ==============  ==============
Top figure, sign-off           1.0             1.1 (ECO'd)
=============================  ==============  ==============
Setup slack, SS                +90.1 ps        +73.7 ps
Hold slack, FF                 +7.1 ps         +7.1 ps
Flat setup, SS                 +82.7 ps        +48.4 ps
Flat hold, FF                  +7.3 ps         +7.3 ps
VDD and VSS drop               1.674%, 1.435%  1.674%, 1.435%
Placed cells                   37,965          38,273
SLVT share (instances)         4.46%           4.52%
Power, workload at TT          188.8 mW        188.9 mW
=============================  ==============  ==============

Not covered by the release: flat timing at TT, current density in the
power straps (the kit gives no limit), the four surviving mutants listed
with the testbench, and an ``INGRESS_STALLS`` count past 2^32.
