R19: release 1.2 retimed at 1,000 ps
====================================

Commit 75e28ed, on the routed layouts of release 1.2 (R18, 120e10a). Only the
constraints changed: ``clk`` at 1,000 ps, each one-period bound at 1,000 ps,
and the bank's boundary budget at 35% of the period (350 ps). The sign-off
command timed each level with ``--only timing`` from its own extraction, and
``make flat-timing`` timed the top flat with the banks' netlists and
parasitics. ``scripts/path_groups.tcl`` then sorted every endpoint by the
kind of path that ends there. Its slacks equal the sign-off command's for
every endpoint to 0.05 ps.

Result
------

=============  =========  ==========  ==========  ==========  ===========  ============
Level          Setup SS   Hold FF     Failing     TNS (ps)    Flat setup   Flat hold
                                      endpoints               (func, SS)   (func, FF)
=============  =========  ==========  ==========  ==========  ===========  ============
``kva_bank``   +34.7 ps   +5.5 ps     0           0           -            -
``kva_top``    -8.0 ps    +3.1 ps     9           -30.3       -11.2 ps     +6.3 ps
ECO'd top      -31.2 ps   +5.1 ps     13          -92.7       -62.4 ps     +9.0 ps
=============  =========  ==========  ==========  ==========  ===========  ============

Shift mode passed at both corners on every level. By path group, at SS:

=============  ===================  ==========  ==========  ==========
Level          Group                Failing     Worst (ps)  TNS (ps)
=============  ===================  ==========  ==========  ==========
``kva_bank``   bank internal        0           +34.7       0
``kva_bank``   bank boundary        0           +156.4      0
``kva_top``    top internal         0           +30.6       0
``kva_top``    bank boundary        0           +50.6       0
``kva_top``    ingress              0           +38.4       0
``kva_top``    egress               9           -8.0        -30.3
``kva_top``    register port        0           +772.2      0
ECO'd top      top internal         0           +18.9       0
ECO'd top      bank boundary        0           +48.9       0
ECO'd top      ingress              1           -9.7        -9.7
ECO'd top      egress               8           -7.6        -26.6
ECO'd top      register port        0           +755.6      0
ECO'd top      ECO counter          4           -31.2       -56.5
=============  ===================  ==========  ==========  ==========

``R19-paths.rpt`` holds the tables, also at +50 ps, and the worst path of
each failing group.

Causes
------

* Egress. The port budgets stay in absolute time, so the 111 ps that the
  period loses all come out of the inside of a port path. ``emit_ready``
  arrives at 918 ps (560 ps after the reference register's clock) and
  needs 350 ps more through its port buffer, an inverter, an ``AO221x1``
  that drives 13 loads at 100 ps of slew, and seven gates of the queue's
  read and write logic. ``spill_ready`` into the spill queue misses by
  5.9 ps the same way.
* ECO counter. The patch was synthesized for 1.111 ns, where it had room,
  so ``stall_seen`` reaches ``ingress_stalls[31]`` through a ripple
  incrementer of 26 stages and 933 ps of cells, already SLVT in 25 of
  them. A different Vt cannot recover it.
* Ingress on the ECO'd top. The ECO hangs four new loads on the output of
  the core reset synchronizer (``u_core_reset.rst_n``, an x1 flop), so its
  slew goes from 59 to 106 ps and the reset's path into ``pair0_ready``
  goes from +68.7 ps on the top to -9.7 ps. The start's cells and nets
  were held through the ECO's repair, so nothing buffered it.
* Flat timing shows the same paths, with the banks' own clock latency in
  place of their timing models.

What follows
------------

The flow repairs to the constraints that it reads, so the first fix is a
rebuild at 1,000 ps, with synthesis for the new period, before any change
to the RTL. The ECO stage must also repair on its extracted routes, and
buffer the start's nets that its new loads slow.
