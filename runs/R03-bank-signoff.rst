R03: the bank routed and signed off
===================================

Commit 6fa7d8b (flow) on the RTL of commit 54e2aad. Clock tree, setup
repair at SS and hold repair at FF, global route, detailed route with fill,
GDS, then a whole sign-off run with ``--record``. Verdict: SIGNOFF PASS.

============================  ==========  ==========  ==========  ==========
Stage                         Setup SS    Hold FF     Overflow    Router
============================  ==========  ==========  ==========  ==========
Placed (ideal clocks)         +177.8 ps   -           -           -
Tree built, before repair     +93.7 ps    -48.1 ps    -           -
After tree repair             +94.2 ps    +10.0 ps    -           -
Global route, repaired        +54.2 ps    +10.2 ps    0           -
Routed, extracted             +99.3 ps    +8.1 ps     0           0
Sign-off                      +114.4 ps   +6.3 ps     -           0
============================  ==========  ==========  ==========  ==========

Sign-off figures: clock skew 42.5 ps, latency 167 ps, port skew 6.6 ps,
clock slew at TT 36.5 ps, static drop 0.49% (limit 1.0%), power 36.6 mW
of which 32.4 mW is the memories' allowance, 0 DRC markers in judged rules
(13,917 stock markers not judged), 16,463 placed cells, 2,296 um2 of cell
area in a 120.5 x 101.0 um die.

What failed on the way, and the fix:

* The router could not reach 1,474 memory pins (DRT-0073), because the
  memories were placed off the routing tracks. The floorplan now places
  them with ``place_macro``.
* ``electrical:port_buffers`` failed on ``result_credit`` and ``rst_n``. The
  tree stage buffers every data input and keeps the port buffers.
* The mutants check failed its baseline on the RTL as Yosys reads it (see
  commit 54e2aad); the bank's RTL was corrected and the flow rerun from
  synthesis.

The hold slack of +6.3 ps is below the 10 ps kept in the flow for flat
timing at the top, which has not been run.
