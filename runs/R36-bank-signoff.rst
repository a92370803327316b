R36: the released bank with islands, routed and signed off
==========================================================

R36 routed ``kva_bank`` with R35's islands and the tree with leaves filled to
32 registers (commit 86227e7), wrote its views and signed it off with
``--record``. The verdict lines are ``runs/R36-signoff.txt``. The synthesized
netlist is release 4.0's, byte for byte.

========================================  ==================  ==================
Figure (sign-off)                         Release 4.0 (R30)   R36
========================================  ==================  ==================
Verdict                                   PASS                PASS
Setup, SS                                 +117.7 ps           +148.4 ps
Hold                                      +7.5 ps             +4.1 ps
Power                                     38.662 mW           38.805 mW
Logic power (goal 4.7554 mW)              4.634 mW            4.733 mW
Cell area (goal 2,346.48 um2)             2,211.4 um2         2,231.6 um2
Wire length                               120,810 um          124,260 um
Clock tree cells, power                   171, 0.917 mW       198, 0.972 mW
Hold cells                                1,511               1,393
Spare islands, cells, flops               none                16, 208, 32
========================================  ==================  ==================

The spare flops and the tree's 27 more buffers cost 0.10 mW of logic power,
which leaves 0.022 mW under the goal. The first routed bank with islands,
with the builder's own leaves, missed the goal at 4.9866 mW (R35). The
worst hold path comes in at the ``sweep_workers`` port, timed against the
clock of a result register as the top's launch, at +4.1 ps in FF.

The flow's own checks on the placed and routed bank passed: the floorplan
check on the routed DEF (16 islands, 1.19% of 17,413 placed cells with
fill, worst distance 14.00 um), the scan shift simulation through the four
chains, the cell report (SLVT 7.10% of logic instances, approved list) and
the bank targets (port to table write 6 cycles in the bank and 8 at the
top, the hazard check one cycle after the write).

Views
-----

The abstract came out byte-identical to release 4.0's (``md5sum``
``909d3d20…``), so the flow went on; a differing abstract stops it. The
timing models differ from 4.0's in every table's axes, because the model
writer takes the index points from the layout (a pin's own capacitance, the
clock pin's transition), so they were compared after resampling each table
to 4.0's index points. The clock latency is the main difference:

==========  ==================  ==================
Corner      Release 4.0         R36
==========  ==================  ==================
SS          155.6 ps            162.5 ps
TT          116.8 ps            122.2 ps
FF          95.4 ps             99.6 ps
==========  ==================  ==================

With the builder's own leaves (R35) the SS latency was 196.3 ps, 40.7 ps
more than 4.0's. ``make bank-liberty-compare
BANK_MODEL_REFERENCE=<4.0 build>/kva_bank`` kept every pin and arc (379
pins, 737 arcs, 2,253 tables, 2,251 of them resampled) and found 369 pins
that differ. The largest differences by kind:

==========  ====================================  ====================================  ====================================
Kind        SS                                    TT                                    FF
==========  ====================================  ====================================  ====================================
Delay       +318.42 ps, ``scan_out[3]`` (extr.)   +187.68 ps, ``scan_out[3]`` (extr.)   +113.45 ps, ``result_data[29]`` (e.)
Transition  +676.01 ps, ``scan_out[3]`` (extr.)   +410.42 ps, ``result_data[29]`` (e.)  +269.38 ps, ``result_data[29]`` (e.)
Setup       -145.45 ps, ``pair_data[62]``         -106.70 ps, ``pair_data[62]``         -80.83 ps, ``pair_data[64]``
Hold        +71.21 ps, ``pair_valid`` (extr.)     +46.22 ps, ``pair_valid`` (extr.)     +36.18 ps, ``pair_data[6]``
Clock pin   +15.50 ps tree path, -33.51 ps        +8.75 ps tree path, -20.15 ps         -10.76 ps tree path (extr.),
            pulse width                           pulse width                           -12.79 ps pulse width
==========  ====================================  ====================================  ====================================

"extr." marks a value read past the end of the new table's axes. The
largest delay and transition differences are such: outputs like
``result_data[29]`` are driven by an ``INVx1`` in this layout where 4.0 had
a ``BUFx2`` repair buffer, so their ``max_capacitance`` falls from 92.16 to
46.08 fF and the new tables end there. Inside its own range the new model
is weaker too (``result_data[29]`` rises in about 710 ps at 46 fF against
about 371 ps in 4.0). The tops' flows and sign-off time the banks with
these models, and the tops passed (R38).
