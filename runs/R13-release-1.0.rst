R13: release 1.0, with the top's hold margin at 10 ps
=====================================================

Commit 86c5401. R12 signed both levels off, but the top's hold slack at FF
was +2.6 ps, on a scan path in the result merge, while the flow repaired
hold to a margin of 5 ps. The router's own timing at FF read +3.5 ps on the
routed top, so sign-off's extraction reads about 1 ps worse here, and the
flow's repair had stopped short of its margin at the route stage. The top's
margin was raised to the bank's 10 ps. A trial build in a separate
checkout gave sign-off hold +7.1 ps and passed every check, so the change
was committed and released.

The release run cloned 86c5401 afresh with an empty build folder and an
empty ``HOME`` and ran ``make release``, in 20 minutes 55 seconds, with
exit 0::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``. Every own check passed, and the
hand-off views and the boundary report were written. The top's worst
paths::

    setup/func/SS  0.090141 ns, emit_ready to u_emit_queue.stored[6]$_DFF_P_/D
    hold/func/FF   0.007063 ns, g_merge[0].u_merge.g_buffer[0].read_pointer[1]$_DFFE_PP_/QN
                   to g_merge[0].u_merge.g_buffer[1].g_entry[1].stored[87]$_DFF_P_/SI
    drop/VDD       1.6743 % (at most 1.9), 11.7 mV at u_emit_queue.g_memory[1] (300.692, 145.632)

Own checks::

    Flat timing (func, ss): setup worst 82.7 ps, TNS 0.0 ps
    Flat timing (func, ff): hold worst 7.3 ps, TNS 0.0 ps
    Flat timing (shift, ff): hold worst 7.3 ps, TNS 0.0 ps
    cell_report: kva_top: 142186 instances with a Vt, RVT 126576, LVT 9275, SLVT 6335 (4.46%, 5.18% without physical cells), 9 macros

=========================  ==============  ==============
Top figure                 R12             R13
=========================  ==============  ==============
Setup slack, SS            +83.3 ps        +90.1 ps
Hold slack, FF             +2.6 ps         +7.1 ps
Flat setup, SS             +72.5 ps        +82.7 ps
Flat hold, FF              +3.5 ps         +7.3 ps
Hold and delay cells       4,829           5,079
Placed cells               37,638          37,965
VDD drop                   1.674%          1.674%
Power, workload at TT      188.8 mW        188.8 mW
=========================  ==============  ==============

The bank did not change. Its figures equal R10 to R12 (setup +114.4 ps,
hold +6.3 ps, drop 0.494%). ``make checks-fails`` ran in the same checkout
after the release, and the top's figures were written to the record with a
whole sign-off run (``--record``), since ``make release`` records nothing.

Not covered by the release: flat timing at TT, current density in the
power straps (the kit gives no limit) and the four surviving mutants listed
with the testbench.
