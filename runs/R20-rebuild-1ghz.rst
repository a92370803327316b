R20: the engine rebuilt at 1 GHz, signed off and recorded
=========================================================

Commits 75e28ed to 8379eb7, signed off at 8379eb7 with
``make signoff SIGNOFF_FLAGS=--record`` (29 min 38 s). R19 showed that the
release 1.2 layouts miss 1,000 ps on three path groups, and that each miss
is one the flow had no reason to avoid at 1.111 ns. The first fix was
therefore to rebuild everything from synthesis at the new constraints,
with no change to the RTL or the flow, and to judge what was left.

The rebuild
-----------

Synthesis read the 1,000 ps constraints and mapped the bank to 12,177
cells (12,042 at 1.111 ns) and the top to 20,799 (20,589). Layout then
repaired to the new period at each stage. At SS, from the flow's logs:

===========================  =============  =============
Stage                        ``kva_bank``   ``kva_top``
===========================  =============  =============
Clock tree built             +52.4 ps       -88.8 ps
Repaired after the tree      +79.1 ps       +11.2 ps
Global route                 +81.5 ps       -51.7 ps
Repaired on global routes    +84.7 ps       +12.8 ps
Routed and extracted         +99.9 ps       +21.8 ps
Sign-off                     +117.7 ps      +18.2 ps
===========================  =============  =============

The egress paths that missed in R19 closed once the flow repaired for the
new period. The worst top paths are still ``emit_ready`` and
``spill_ready`` into the queues' memories and registers (+18.2 ps to
+28.5 ps). The ECO counter, synthesized at 1,000 ps, now reaches
``ingress_stalls[31]`` with +129.2 ps, against -31.2 ps in R19.

The ECO needed one change
-------------------------

The ECO stage repaired on placement estimates and held every start cell
and net. On the rebuilt top it ended at -30.3 ps (TNS -54.7 ps): the core
reset synchronizer's output into ``pair1_ready``, ``pair0_ready`` and
``emit_valid``. These are start paths. The new counter's flops take the
core reset as data, and rerouting the reset nets that the patch touches
slowed the reset into the ready outputs. Two runs followed:

1. A repair on the extracted routes after the ECO's detailed route, with
   the start held as before. It found nothing it was allowed to change
   (``RCX-0970``: the repairs of round 1 changed nothing), and the slack
   stayed at -30.3 ps.
2. The same repair with the start's cells held (dont_touch and locked, so
   none moves or changes its master) and its signal nets free for
   buffers, clock nets still held. One round reached +21.8 ps at SS with
   67 more cells, and a second round gained nothing. The stage now adds
   593 cells (at most 700), removes the 192 cells of the old read-data
   cone, and moves or resizes none.

The exception list was written again from the new start and read: it holds
the 192 removed cells, the 33 new flops and the new clock leaf, 226 names.

Results
-------

Sign-off with ``--record``, every check passed on every level:

=====================================  =============  =============  =============
Figure                                 ``kva_bank``   ``kva_top``    ECO'd top
=====================================  =============  =============  =============
Setup at SS                            +117.7 ps      +18.2 ps       +19.1 ps
Hold at FF                             +7.5 ps        +5.9 ps        +5.9 ps
Flat setup (func, SS)                  -              +26.2 ps       +21.9 ps
Flat hold (func, FF)                   -              +5.1 ps        +5.3 ps
Power on the workload, TT              38.662 mW      199.556 mW     199.606 mW
Logic power (less memories and banks)  4.634 mW       9.785 mW       9.834 mW
Cell area                              2,211.4 um2    4,103.8 um2    4,146.8 um2
Placed cells                           15,136         28,863         29,264
SLVT of logic instances                6.79%          0.97%          1.33%
Leakage of the level's cells, TT       9.3 uW         9.4 uW         10.6 uW
Static drop, VDD and VSS               0.46%, 0.48%   1.81%, 1.51%   1.81%, 1.51%
=====================================  =============  =============  =============

By path group (``make path-groups``), setup at SS and hold at FF:

=============  ===================  ==========  ==========
Level          Group                Setup (ps)  Hold (ps)
=============  ===================  ==========  ==========
``kva_bank``   bank internal        +117.7      +8.4
``kva_bank``   bank boundary        +177.8      +7.5
ECO'd top      top internal         +36.5       +5.9
ECO'd top      bank boundary        +121.3      +12.8
ECO'd top      ingress              +34.9       +7.4
ECO'd top      egress               +19.1       +8.8
ECO'd top      register port        +715.0      +17.6
ECO'd top      ECO counter          +129.2      +15.6
=============  ===================  ==========  ==========

The top without the ECO has the same groups within a few ps, with egress
at +18.2 ps the worst. Each goal of 2.0 holds: power at most 40.715, 209.813 and 209.854 mW,
logic power at most 4.755, 10.925 and 10.967 mW, and cell area at most
2,346.5, 4,843.7 and 4,883.3 um2. Shift mode passed in flat timing at both
corners on both tops.

Vt. Repair took the bank's SLVT from 1.3% to 6.8% of its logic instances.
Their leakage at TT is 6.6 uW, against 1.8 uW in release 1.2, and the
bank's cells leak 9.3 uW in all (about seven times that at SS). The tops
stayed near 1%. The SLVT cap of 32% leaves the repair room it did not need.

Drop. The bank's and the top's drops, each times 1000/900, sum to 2.53%
on VDD and 2.21% on VSS, under 3% (``make drop-bound``). The top's VDD
peak is by the egress queue memories, at 1.81% of its 1.9% share.

Throughput. The workload gives 2,000 pairs per kcycle (2.0 G pairs/s). The
random and hot-set runs give 1,529 and 257 pairs per kcycle, against
1,499 and 252 at 1.111 ns. Those runs set up their jobs through the
register port, whose ``reg_clk`` stays at 4 ns, so at 1,000 ps each
register write takes fewer ``clk`` cycles out of the measured window.

Clock phase. ``make phase-sweep`` read the top's bench runs: the five
crossing and reset runs each swept the ``clk`` cycle with a largest gap of
0.5% of the period, and every other run kept one offset (0.213 ns).

Crosstalk. ``make coupling-report`` read the sign-off extraction at SS.
On the 100 worst setup paths the nets' median coupling share is 51.1% in
the bank, 38.8% at the top and 38.6% at the ECO'd top. One net on each top
has more than half its wire capacitance as coupling and less than 30 ps of
slack: ``_21379_``, a 0.2 um stub on M3 on the ``emit_ready`` path to
``u_emit_queue.stored[2]`` (+27.6 ps at the top, +28.5 ps with the ECO),
with 0.03 fF of coupling against 0.05 fF of wire and 0.40 fF of pins. Its
coupling is 7% of the load it drives, and no spacing or layer rule moves a
wire of 0.2 um, so the flow has no rule for it. The bank lists none.

Not done here
-------------

The bank's result buses were not changed: they limit nothing at 1 GHz (the
worst bank-boundary path at the top has +121.3 ps of setup and +12.8 ps of
hold). The RTL is that of release 1.2, because no path needed a
change. Hold at FF stays small on every level (+5.9 to +7.5 ps), as in
release 1.2.
