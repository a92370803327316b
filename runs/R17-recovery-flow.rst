R17: the recovery flow, first full runs and recorded figures
=============================================================

Commits 4c6f964 to f45ba08. The flow took the fixes that R16 planned, and
the bank, the top and the ECO'd top were rebuilt and signed off in turn
with ``--record``. Four full runs led there. Each found a fault that the
trials on global routes had not shown, and each fix went into the flow.

Changes to the flow
-------------------

* The router's crosstalk cures are off, and its estimates follow the
  kit's extraction rules (``tools/pnr_settings.tcl``).
* Hold is no longer repaired after the clock tree. It is repaired once
  on the global routes, up to the 10 ps margin and no further, and then
  on the extracted routes, with the cells it adds routed and extracted.
* The routed repair also mends slew over 256 ps, the cells' 320 ps less
  the flow's 20% margin.
* The top buffers an output port that a gate drives, or whose flop also
  drives logic.
* The clock wire estimate on M5 is set before the router's settings.

What the full runs showed
-------------------------

1. With hold repaired on the global routes alone, the bank ended at
   -0.3 ps of hold at FF after routing, on a path into the meta memory
   through a ``NOR2xp33`` with 154 ps of slew, where the global routes
   had read +10 ps. 101 ends were under 10 ps once routed. A repair on the
   extracted routes (104 cells in 7 s, no route violation) took the bank
   to +10.0 ps, and became part of the route stage. Repairing with the
   router's padding instead left 3,095 hold cells in the bank, against
   1,599 with the routed repair.
2. Sign-off's ``electrical`` refused two top ports, ``reg_ack`` (driven
   by a ``NOR2xp33``) and ``scan_out[23]`` (a flop that also drives an
   inverter), with no buffer between port and logic. Release 1.1 had
   crosstalk buffers there. The top now buffers such outputs, two in all.
3. The clock tree and route stages set the M5 clock estimate after the
   router's settings, which put the estimates back on plain wire values
   (EST-0324 in their logs). Setting it first took the bank's tree from
   238 to 152 buffers, its hold cells from 1,599 to 1,406, and its routed
   setup slack from +96.9 to +136.9 ps.
4. Sign-off's ``electrical`` then read 327 ps of slew, against 320 ps, on
   a clock-gate enable in the result merge (``_35154_/Y``, an
   ``INVxp67``), where the router's extraction read 307 ps. The routed
   repair mends only broken limits, so it now gets 256 ps as the limit.
   It found 47 pins over it in the bank and 37 at the top. The bank's
   views changed with it, and the top's routed setup slack was +100.4 ps,
   against +47.3 ps in the run before.

A trial with ``set_opt_config -area_per_period 0.3`` left the placement
buffers as they were (4,123 against 4,170), so that price is not what
makes them, and it was dropped.

Results
-------

Sign-off, with ``--record``. Logic power is ``power_mw`` less
``macro_power_mw``.

======================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                  Bank R16        Bank R17        Top R16         Top R17         ECO'd top R16   ECO'd top R17
======================  ==============  ==============  ==============  ==============  ==============  ==============
Power (mW)              36.643          36.509          188.832         187.152         188.869         187.194
Logic power (mW)        4.280           4.145           9.832           8.690           9.870           8.732
Cell area (um2)         2,346.5         2,203.9         4,843.7         4,076.3         4,883.3         4,118.1
Placed cells            17,329          14,855          37,965          28,534          38,273          28,897
Setup slack, SS (ps)    +114.4          +145.7          +90.1           +103.0          +73.7           +79.8
Hold slack (ps)         +6.3            +5.5            +7.1            +3.1            +7.1            +5.1
======================  ==============  ==============  ==============  ==============  ==============  ==============

By cell group, from ``make power-breakdown``:

==============  =======================  =======================  =======================  =======================
Group           Bank R16                 Bank R17                 Top R16                  Top R17
                (cells, um2, mW)         (cells, um2, mW)         (cells, um2, mW)         (cells, um2, mW)
==============  =======================  =======================  =======================  =======================
Repair buffers  1,352, 99.9, 0.456       1,293, 96.6, 0.479       11,354, 924.9, 3.361     4,711, 313.7, 1.996
Hold cells      3,780, 237.9, 0.202      1,419, 96.2, 0.081       5,079, 311.6, 0.231      2,458, 164.0, 0.154
Clock tree      198, 29.4, 0.852         158, 26.6, 0.810         624, 94.4, 1.708         593, 89.7, 1.682
Flops           3,783, 1,380.0, 2.094    3,783, 1,381.7, 2.100    6,523, 2,388.7, 3.293    6,523, 2,392.9, 3.544
Other logic     8,191, 582.6, 0.548      8,177, 585.8, 0.541      14,349, 1,100.2, 1.121   14,213, 1,091.4, 1.206
Clock gates     25, 16.7, 0.127          25, 17.1, 0.134          36, 24.0, 0.119          36, 24.8, 0.108
==============  =======================  =======================  =======================  =======================

At the top, the flops' switching power rose from 0.199 to 0.436 mW and
other logic's from 0.699 to 0.818 mW, because the flops and gates now
drive the wires that the removed buffers drove. The bank's scan hold
cells fell from 1,705 to 773 and the top's from 2,710 to 1,644.

Of the 4,711 repair buffers left at the top, 4,209 are placement's
``rebuffer`` cells. By bus, 1,394 stand on the banks' result buses, 1,071
on their inputs and the rest inside the top. Each result merge serves one
column, a north and a south bank, so one of its two 186-bit result buses
always spans the south bank, about 110 um. Shortening them needs a change
of the RTL's structure, which this release does not make.

Hold margins are smaller than in release 1.1 (top +3.1 ps, bank
+5.5 ps), since no end is now padded past the 10 ps margin, and
sign-off's extraction reads up to 7 ps less hold than the router's.
