R05: make signoff from a clean checkout
=======================================

Commit 838495f, cloned afresh with an empty build folder, then
``make signoff``: synthesis, both levels to GDS, the sign-off command on
each level in turn, and the own checks on the final netlists. It took
19 minutes 44 seconds and ended with exit 0 from the own checks.

======  =================================================================
Level   Verdict
======  =================================================================
bank    SIGNOFF PASS, 28 checks passed, record within 2% of the committed
        figures
top     SIGNOFF OPEN, 27 checks passed; open: gatesim, ir, record (the
        rows of the pending file)
======  =================================================================

The rebuilt layouts gave the same open items as R04, with the same figures::

    fail drop/VDD: 2.379 % (at most 1.9), 16.7 mV at
         u_emit_queue.g_memory[0].u_memory.g_64x64.u_macro (300.692, 115.44)
    fail final/test=workload: fails from seed1: Assertion failed in
         kva_tb.dut.u_u_bank0.u_sweep.open_limit

This run predates the flat timing check (commit f886f5c), which is not in
its own checks.
