R12: release run at the first release commit
============================================

Commit abd22e3. The repository was cloned afresh with an empty build folder
and an empty ``HOME`` and built with ``make release``: ``make signoff``
with the sign-off command's release bars (``--release``), then
``make handoff``. The run took 16 minutes 2 seconds on 15 cores with four
threads a tool, with exit 0.

Verdicts::

    SIGNOFF PASS kva_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kva_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``. Every own check passed: the scan
shift through all 24 chains, the unknown-output check after reset, the Vt
and cell-use reports, the bank latency and hazard targets, flat timing in
both modes and the floorplan check on both routed layouts. The hand-off
views and the boundary timing report were written to ``build/handoff/``.

Worst slack of the top from the sign-off report::

    setup/func/SS  0.083305 ns, spill_ready to u_spill_queue.stored[7]$_DFF_P_/D
    hold/func/FF   0.002571 ns, g_merge[0].u_merge.out_word[46]$_DFF_P_/QN
                   to g_merge[0].u_merge.g_buffer[0].g_entry[1].stored[2]$_DFF_P_/SI
    drop/VDD       1.6741 % (at most 1.9), 11.7 mV at u_emit_queue.g_memory[1] (300.692, 145.632)
    drop/VSS       1.4349 % (at most 1.9), 10 mV at u_bank1 (193.8, 209.41)

Own checks::

    Flat timing (func, ss): setup worst 72.5 ps, TNS 0.0 ps
    Flat timing (func, ff): hold worst 3.5 ps, TNS 0.0 ps
    Flat timing (shift, ff): hold worst 3.5 ps, TNS 0.0 ps
    bank_targets: port to table write 6 cycles in the bank, 8 at the top (limit 9)
    cell_report: kva_top: 141868 instances with a Vt, RVT 126021, LVT 9369, SLVT 6478 (4.57%, 5.41% without physical cells), 9 macros
    Keep-out: 986075 signal wire points read
    Channel u_bank0 to u_bank1: 9.98 um
    Aspect ratio: 1.200

=========================  ==============  ==============
Figure                     ``kva_bank``    ``kva_top``
=========================  ==============  ==============
Setup slack, SS            +114.4 ps       +83.3 ps
Hold slack, FF             +6.3 ps         +2.6 ps
Static drop, worse rail    0.494%          1.674% (VDD)
Placed cells               17,329          37,638
Die area                   12,170.9 um2    84,270 um2
Power, workload at TT      36.6 mW         188.8 mW
Hot-set throughput         252 pairs per kcycle
=========================  ==============  ==============

Every figure equals R10 and R11. ``make checks-fails`` then ran in the same
checkout and every check refused its bad inputs.

Its top hold slack of +2.6 ps, 2.4 ps under the flow's own margin of 5 ps,
led to the change that R13 released (see R13).

Not covered by the release: flat timing at TT, current density in the
power straps (the kit gives no limit) and the four surviving mutants listed
with the testbench.
