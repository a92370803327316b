R04: first full pass of the top
===============================

Commit 6fa7d8b, on the routed bank of R03. Verdict: SIGNOFF FAIL, with
every failing item listed in the pending file, so the next run reads OPEN.

============================  ==========  ==========  ==========  ==========
Stage                         Setup SS    Hold FF     Overflow    Router
============================  ==========  ==========  ==========  ==========
Placed (ideal clocks)         +108.6 ps   -           -           -
Tree built, before repair     -76.1 ps    -41.1 ps    -           -
After tree repair             +33.6 ps    +6.7 ps     -           -
Global route, before repair   -30.9 ps    -14.0 ps    0           -
Global route, repaired        +65.0 ps    +10.6 ps    0           -
Routed, extracted             +76.1 ps    +6.0 ps     0           0
Sign-off                      +78.3 ps    +7.0 ps     -           0
============================  ==========  ==========  ==========  ==========

The south strip and the channel between the bank columns carry the buses
with no overflow (DR-8); the tightest 2 um tile is at 123% of what
detailed routing can fill, and 1.1% of the die is above 100%.

Open items, as the sign-off report gave them::

    FAIL  ir   fail drop/VDD: 2.3769 % (at most 1.9), 16.6 mV at
               u_emit_queue.g_memory[0].u_memory.g_64x64.u_macro (300.692, 115.44)
    FAIL  gatesim  fail final/test=workload: fails from seed2: Assertion failed in
               kva_tb.dut.u_u_bank0.u_input.no_overflow
    ERROR record   runs/signoff.csv has no row for kva_top

Static drop. The first grid (M8 and M9 at 1.6 um on a 25 um pitch) dropped
6.8%. Straps of 2.0 um at 10 um, and each bump modelled as a 16 um pad fed
at five points on every strap under it, brought VDD to 2.38%; VSS passes.
With every M9 strap fed along its length the drop is still about 1.2%, so
the rest is spreading from the bumps through M9 and M8. A bump lattice
centred on the die gave VDD 1.53% but VSS 1.98%. The bump plan (pad size
and offset of each rail's array) is the next thing to settle.

Gate-level simulation. From some random start states a bank assertion
fires at the first clock edges. When the top's reset flop starts low, no
reset edge reaches the bank's synchronizer before the first edge, so the
bank's random state is checked before its reset acts. Seeds 1, 5, 8 and 9
of 12 reproduce it locally; the synthesized netlist and the RTL pass.

Other failures met and fixed in this pass: 22 to 27 pins over the 0.32 ns
slew limit on the ``scan_en`` tree (slew is now repaired with ``scan_en``
free after hold repair), shift-mode hold from ``scan_in`` of up to -30 ps
(hold repair now times it as shift does), a detailed route that stopped at
326 violations (the router is called again while it converges), and 90
unlisted crossings (the register handshake and the scan inputs now have
their entries).

Not run: flat timing of both levels together.
