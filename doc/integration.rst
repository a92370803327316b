Integration notes
=================

This page is for you if you place Fruitage-KVA in the switch. Each of the
eight packet pipelines gets one copy of ``kva_top``, a hard macro that
holds four placed copies of the bank partition ``kva_bank``. The ports,
words and register map are in the interface specification. The figures
below are those of release 2.0 (release run R21, see the table of runs)
where a section names it, and otherwise those of the layout of release 1.0
(release run R13). Release 2.0 runs ``clk`` at 1.0 ns (1 GHz) and keeps the
outline, pins, ``reg_clk``, port budgets in absolute time and scan of the
earlier releases. Its layout also meets the 900 MHz grade, since the
longest ``clk`` period that the limits allow is 1.111 ns. Release 3.0 adds
the portrait top ``kva_top_tall`` for a slot 1.2 times as tall as wide; its
section near the end of this page gives what differs. Release 4.0 adds the
wide-accumulator derivative, ``kva_top_wide`` on four ``kva_bank_wide``,
and release 4.1 its metal-only revision, each in a section of its own.
Release 5.0 gives ``kva_bank`` and the landscape top islands of spare
cells, and the last section gives what that changes for you.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and copies it to
``build/handoff/``. It needs the routed layouts, so it runs the flow first
where they are missing. ``make release`` first holds the derivative
levels to the release 4.1 build (see Release 5.0). It then runs the
sign-off, with the sign-off command's release bars, and writes the views
only if the bank, the top, the ECO'd top, the portrait top, its metal-only
revision and the two wide-accumulator levels pass. From release 3.1 the
``kva_top_tall`` files are the portrait base with its spare-cell islands.
From release 5.0 the ``kva_bank`` files are the bank with its islands, and
the landscape and portrait tops are laid out on it.

The shipping top is ``kva_top_eco``: the top with the ``INGRESS_STALLS``
counter added by an ECO on its routed layout, which keeps the top's
outline, pins and every cell that the ECO did not replace. Take the
``kva_top_eco`` files. The ``kva_top`` files are the same top without the
counter, which reads 0 at register 0x15.

=============================  ===============================================
File                           Content
=============================  ===============================================
``kva_top.gds``                the top, with the four banks merged in
``kva_top.v``                  the top's final netlist, banks as instances
``kva_top.func.sdc``,          the top's constraints by mode
``kva_top.shift.sdc``
``kva_top.spef``               the top's parasitics, banks as instances
``kva_bank.gds``               the bank partition
``kva_bank.lef``               the bank's abstract
``kva_bank_ss.lib``,           the bank's timing model at each corner
``kva_bank_tt.lib``,
``kva_bank_ff.lib``
``kva_bank_CORNER.latency``    the mean clock latency of the bank's
                               registers at each corner
``kva_bank.v``                 the bank's final netlist
``kva_bank.func.sdc``,         the bank's constraints by mode
``kva_bank.shift.sdc``
``kva_bank.spef``              the bank's parasitics
``cell_list.tcl``,             the script that derives the approved cell
``approved_cells.txt``,        list from the installed libraries, and the
``removed_cells.txt``          lists it wrote
``vt_cells_LEVEL.rpt``         the Vt and cell-use report of each level
``boundary_timing.rpt``        the bank's timing model against flat timing
``kva_top_eco.gds``,           the shipping top: layout, final netlist and
``kva_top_eco.v``,             parasitics
``kva_top_eco.spef``
``vt_cells_kva_top_eco.rpt``   the Vt and cell-use report of the shipping top
``eco_changes.rpt``            the cells, nets and slack that the ECO changed
``kva_top_tall.gds``,          the portrait top (release 3.0): layout with
``kva_top_tall.v``,            its four banks, final netlist, parasitics,
``kva_top_tall.spef``,         constraints by mode (the same as the
``kva_top_tall.func.sdc``,     landscape top's) and Vt and cell-use report
``kva_top_tall.shift.sdc``,
``vt_cells_kva_top_tall.rpt``
``boundary_timing_kva_top_``   the portrait top's boundary timing and the
``tall.rpt``                   clock arrivals at its banks' ``clk`` pins
``kva_top_tall_eco.*``,        the portrait top's metal-only revision
``vt_cells_kva_top_tall_``     (release 3.1): layout (``.gds``), final
``eco.rpt``                    netlist (``.v``), parasitics (``.spef``),
                               constraints by mode (``.func.sdc``,
                               ``.shift.sdc``) and Vt and cell-use report
``eco_spares.rpt``             the spares, connections and nets of the
                               metal-only change, and the slack of its
                               new paths
=============================  ===============================================

The kit has one set of extraction rules for every corner, so one SPEF of
each level serves SS, TT and FF. The timing models are written from the
routed bank, one session for each corner, from constraints without driving
cells, so that no clock-port driver is counted into their arcs.

Outline and keep-out
--------------------

The top is 318.0 by 265.0 um (84,270 um2), 1.2 times as wide as tall, with
its origin at the south-west corner. Its north-east corner, from x = 254.4
um and y = 198.75 um to the die's corner (63.6 by 66.25 um), is kept out for
the process monitor. A placement blockage and routing blockages on M1 to
M7 cover it, and only the M8 and M9 supply straps and the vias between them
cross it, so your monitor can use M1 to M7 there. The floorplan check of
``make checks`` reads every wire of the routed top to hold it so.

=========================  ====================  ===========  ===========
Macro                      Instances             x (um)       y (um)
=========================  ====================  ===========  ===========
``kva_bank``, north row    ``u_bank0``,          3.02,        159.81
                           ``u_bank1``           133.54
``kva_bank``, south row    ``u_bank2``,          3.02,        48.83
                           ``u_bank3``           133.54
``fakeregfile_128x64``     spill queue, two      296.51       30.0, 65.76
``fakeregfile_64x64``      emit queue, three     296.51       101.52,
                                                              131.71,
                                                              161.86
=========================  ====================  ===========  ===========

Every macro is in R0. The south strip below the banks carries the ingress,
hash, dispatch and result merges, and the east column below the keep-out
holds the memories and the egress.

The top routes signals on M1 to M7. M8 and M9 carry only power, in straps
2.0 um wide at a 10 um pitch in both directions. The bank is 120.5 by
101.0 um, routes on M1 to M6, and has its supply pins on M6.

Pins
----

==================================  =====  =====  ==================================
Ports                               Edge   Layer  Position
==================================  =====  =====  ==================================
``pair0_*``, ``pair1_*``            west   M4     y = 2.0 to 47.8 um, along the
                                                  south strip
``spill_*``                         east   M4     from y = 2.0 um, below the emit
                                                  pins
``emit_*``                          east   M4     up to y = 196.75 um, 2 um below
                                                  the keep-out
``reg_*``, ``reg_clk``,             south  M5     within 15 um of the middle
``reg_rst_n``
``clk``, ``rst_n``                  south  M5     20 to 25 um west of the middle
``scan_en``, ``scan_in[23:0]``,     south  M5     20 to 40 um east of the middle
``scan_out[23:0]``
==================================  =====  =====  ==================================

Pins are spread evenly over their span in the order of the table, bit 0
first from the south or the west. Each bank has 369 ports, all on its
south edge on M5, so 1,476 bank pins face the south strip and the channel
between the bank rows.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other, and the engine
synchronizes everything that crosses. Both are driven at the ports through a
``BUFx8_ASAP7_75t_R`` in the constraints. In ``shift`` mode both run at
10 ns with ``scan_en`` high.

The top's clock trees are built and routed. The mean clock arrival at the
top's port registers is the reference of every port budget. In release 2.0
(release run R21, shipping top, as the sign-off run reads it):

=======  ===============  ===================
Corner   ``clk`` (ps)     ``reg_clk`` (ps)
=======  ===============  ===================
SS       338.6            48.7
TT       250.4            35.7
FF       201.3            28.7
=======  ===============  ===================

The arrivals of release 5.0's tops, laid out on the bank with islands, are
in R38.

Port budgets
------------

Every budget is the time outside the top, counted from the mean arrival
above. Inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver and
outputs with a 4 fF load.

=========================  ================  ================  ==============
Ports                      ``func``          ``shift``         Clock
=========================  ================  ================  ==============
``pair0_*``, ``pair1_*``   500 ps in, out    3.0 ns in, out    ``clk``
``spill_*``, ``emit_*``    560 ps in, out    3.0 ns in, out    ``clk``
``reg_*``                  1.6 ns in, out    3.0 ns in, out    ``reg_clk``
``scan_in``, ``scan_out``  at most 1,000 ps  3.0 ns in, out    ``clk``; chain
                           between port and                    23's on
                           flop, no hold                       ``reg_clk``
``rst_n``, ``reg_rst_n``   at most 1,000 ps  at most 1,000 ps  asynchronous
                           port to           port to
                           synchronizer      synchronizer
=========================  ================  ================  ==============

Hold is checked against a zero minimum delay on every port with a budget.

Resets
------

Both resets are active low and assert asynchronously. ``reg_rst_n`` must
rise with both clocks running, and ``rst_n`` with ``clk`` running
(Fruitage-KVA interface, Clocks and resets). After either reset ends, the
first pair or register request may come in the next cycle.

=============  ====================  ==============================================
Reset          Minimum low time      What it clears
=============  ====================  ==============================================
``rst_n``      8 ``clk`` cycles      every core register (job table, hash seed,
                                     status, counters, ingress, dispatch queues,
                                     banks, spill and emit queues, whose words
                                     are lost), then each bank clears its table
``reg_rst_n``  4 ``reg_clk`` cycles  the register side and the core's
                                     acknowledge level, and nothing else
=============  ====================  ==============================================

The interface specification (section Resets) gives the outcome of a
register transfer cut by either reset, cycle by cycle.

Scan
----

============================  ================================================
Item                          Value
============================  ================================================
Chains                        24: chains 0 to 15 through the banks (chain
                              4b+c is bank b's chain c), 16 to 22 on ``clk``
                              and 23 on ``reg_clk`` at the top
Longest chain                 967 flops, the ``clk`` chain of
                              ``kva_top_eco`` that holds the ECO's 33 flops
                              (release 5.0). The banks' chains hold about
                              953 flops and the top's other ``clk`` chains
                              922 to 950 (R35, R37)
Ports                         ``scan_en``, ``scan_in[23:0]``,
                              ``scan_out[23:0]``
Shift                         10 ns on both clocks with ``scan_en`` high,
                              9.67 us for one load of the longest chain
Off the chains                the reset-synchronizer flops (six at the top,
                              two in each bank), which have asynchronous
                              resets
============================  ================================================

ASAP7's scan flop has only an inverted output, so a chain inverts once for
each flop. ``build/LEVEL/scan_chains.txt`` lists each chain's order and its
inversions for your pattern generator.

Bank timing model
-----------------

The bank's timing model gives the earliest and the latest clock insertion
at its ``clk`` pin, and the latency file gives the mean over its registers.
The figures below are those of release 2.0 (release run R21), with an
ideal clock at the pin. The latest insertion in the model is that of the
memories' clock pins, not of a register.

=======  ===============  ===============  ==================
Corner   Model min (ps)   Model max (ps)   Register mean (ps)
=======  ===============  ===============  ==================
SS       129.2            207.3            155.6
TT       99.3             155.3            116.8
FF       82.5             126.0            95.4
=======  ===============  ===============  ==================

Most registers sit near the earliest insertion. A tree builder that
balances the bank by its latest insertion clocks the bank's registers well
ahead of the parent's. Balance your tree so that each bank's ``clk`` pin
leads the parent's mean register arrival by the register mean above. The
bank of release 5.0 has a later register mean, so take it from that
release's latency files (see Release 5.0). The top here adds one or two
clock buffers in front of each bank's pin to do so. In release 2.0 (release
run R21, flat timing of the top) the banks' registers arrive 148.2 to 184.4
ps after their ``clk`` pin at SS (mean 166.5 ps, with the 46.5 ps of slew
that the top gives the pin), and 91.0 to 112.3 ps after it at FF (mean
100.1 ps).

``make boundary-timing`` times every path across the bank edge twice in
the ``func`` mode, once through the model and once flat, with the banks'
netlists and parasitics (``boundary_timing.rpt``). In release 2.0 (release
run R21, at 1 GHz), on every functional path the two agree within 5.4 ps:

=====================  ==========  ==========  ==========  ==========
Direction              SS model    SS flat     FF model    FF flat
                       setup (ps)  setup (ps)  hold (ps)   hold (ps)
=====================  ==========  ==========  ==========  ==========
top register to bank   107.9       105.6       74.7        77.0
bank to top register   111.7       115.0       11.1        8.7
=====================  ==========  ==========  ==========  ==========

The figures are the worst over the four banks. Three kinds of path differ:

- The scan ports of the banks are bounded by a maximum delay that ignores
  clock latency. The model has already taken the bank's internal clock
  latency into its arcs, so it reads 157 to 158 ps more slack than flat
  timing on ``scan_in`` and 179 to 192 ps less on ``scan_out``. Judge these
  paths flat.
- The bank's ``rst_n`` input has no hold arc in the model, because the
  bank's constraints exclude the reset's removal check. Flat timing checks
  it, with 128.4 ps of slack at FF, so check the removal of the reset into
  each bank flat (``make flat-timing`` does so for this top).
- Flat timing takes a bank pin's clock arrival at the driver of its net,
  about 4.3 ps before the model does.

Estimates
---------

The kit's memories (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a typical timing view
only, which the constraints derate by 10% at every corner. Figures that rest
on them are estimates:

- every path into or out of a memory at both levels, in the sign-off timing
  and in flat timing (the bank's read path to its select register is the
  longest of them);
- the bank's timing models at SS and FF where they depend on the memories,
  which is the latest clock insertion (the memories' clock pins) and no
  boundary arc, since every bank port is driven and captured by a flop;
- power and static drop at both levels, since the memories count only the
  power that their Liberty and the figures above give.

The GDS, LEF, netlists, SPEF and constraints do not depend on these views.

Vt and cell use
---------------

``make cell-report CHECK_STAGE=final`` writes ``vt_cells_LEVEL.rpt`` from
each level's final layout with ``scripts/cell_report.tcl``. It classes each
instance by the name that the flow gives inserted cells (clock tree, hold,
repair and port buffers), and otherwise by its master. An excerpt of the
release run R21 follows, for the bank and the shipping top, with the top's
figures for the top alone (each bank is one macro there).

=====================  ================  ================
Vt                     ``kva_bank``      ``kva_top_eco``
=====================  ================  ================
RVT                    26,947            128,367
LVT                    2,208             3,758
SLVT                   1,662 (5.39%)     910 (0.68%)
SLVT of logic          6.79% of 15,136   1.33% of 29,264
instances (judged)
SLVT by logic area     3.87%             1.17%
=====================  ================  ================

======================  ==========  ============  ==========  ============
Kind                    Bank cells  Bank (um2)    Top cells   Top (um2)
======================  ==========  ============  ==========  ============
Flops                   2           0.8           6           2.3
Scan flops              3,781       1,379.3       6,550       2,404.9
Clock gates             25          17.1          36          24.4
Clock-tree buffers      171         27.4          631         98.4
Hold and delay cells    1,511       103.2         2,782       184.8
Repair buffers          1,322       93.1          4,681       312.3
Tie cells               34          1.5           329         14.4
Other logic             8,290       589.1         14,249      1,105.4
Taps and end caps       2,202       64.2          7,820       228.0
Fill and decap          13,479      1,021.7       95,951      21,885.6
Macros                  6           7,724.6       9           49,947.7
======================  ==========  ============  ==========  ============

The SLVT limit is 32% of the logic instances of each level, counted without
tap, fill and decap cells. At 1 GHz the repair took the bank from 1.3% to
6.8%, whose SLVT cells leak 6.6 uW at TT (1.8 uW in release 1.2). Both
reports end with the statement that every instance is an approved cell or a declared macro.
The plain flops are the reset synchronizers.

Power
-----

The top is fed at supply bumps on M9, on a 50 um lattice for each rail:
30 VDD bumps in six columns and 35 VSS bumps in seven, the VSS lattice half
a pitch off the VDD lattice in both directions. Each bump is taken as a
16 um pad on the M9 straps under it. Below M9, the M8 straps, the M7
straps (two VDD and one VSS in each 8.64 um pitch) and the banks' M6
supply pins carry the current down.

The static drop limit of 3% of 0.7 V per rail is shared between the levels,
since their drops add: 1.0% inside a bank and 1.9% at the top. Sign-off
takes the memories at their 900 MHz figures and the logic at the 1 GHz
workload, so each level's drop times 1000/900 bounds it with the memories
at 1 GHz too, and that sum must stay under 3% (``make drop-bound``). Release
2.0 (release run R21):

=======  ===================  ===================  ================  ================
Rail     Bank (limit 1.0%)    Top (limit 1.9%)     Sum               Both times
                                                                     1000/900 (3%)
=======  ===================  ===================  ================  ================
VDD      0.463%               1.813%               2.28%             2.53%
VSS      0.479%               1.514%               1.99%             2.21%
=======  ===================  ===================  ================  ================

The memories count 3.0 mW for each 256x128, 1.8 mW for each 256x64 and
1.5 mW for each two-port memory. Power at TT on the throughput workload
(two pairs per cycle), with activity from the simulation without delays,
in release 2.0 (release run R21, 1 GHz) and 1.2 (R18, 900 MHz):

=========================  =============  =============  ==============================
Level                      2.0            1.2            Of which, in 2.0
=========================  =============  =============  ==============================
``kva_bank``               38.66 mW       36.51 mW       34.03 mW memories, 4.63 mW
                                                         logic, 0.78 mW leakage
``kva_top_eco``            199.61 mW      187.19 mW      154.65 mW in the four banks,
                                                         35.12 mW in the queue
                                                         memories, 9.83 mW logic
=========================  =============  =============  ==============================

Logic power is the sign-off command's ``power_mw`` less its
``macro_power_mw``, which counts each bank at the power of its own run and
each queue memory at its Liberty power and 1.5 mW. By cell group
(``make power-breakdown``), the shipping top's 9.83 mW are 3.96 mW in its
flops, 2.15 mW in repair buffers, 1.99 mW in the clock tree, 1.42 mW in
other logic, 0.18 mW in hold cells and 0.13 mW in clock gates.

Portrait top
------------

Release 3.0 adds ``kva_top_tall`` for a slot 1.2 times as tall as wide. It
has the shipping top's function (``kva_top`` with ``INGRESS_STALLS``), the
same ports, register map, constraints, clocks and scan, and the released
bank unchanged. Take its files from the hand-off views above. The figures
in this section come from the portrait top's sign-off run in R22 unless a
subsection names another run.

Outline, keep-out and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The portrait top is 265.0 by 318.0 um (84,270 um2) with its origin at the
south-west corner. The keep-out is x 201.4 to 265.0 um and y 238.5 to
318.0 um (63.6 by 79.5 um): it holds the process monitor (63.6 by 66.25 um)
and the rule's fifth of the width by a quarter of the height (53.0 by
79.5 um). A placement blockage and routing blockages on M1 to M7 cover it;
only the M8 and M9 straps and their vias cross it.

=========================  ====================  ===========  ===========  ======
Macro                      Instances             x (um)       y (um)       Orient
=========================  ====================  ===========  ===========  ======
``kva_bank``, north row    ``u_bank0``,          3.02,        113.98       MX
                           ``u_bank1``           133.54
``kva_bank``, south row    ``u_bank2``,          3.02,        3.00         MX
                           ``u_bank3``           133.54
``fakeregfile_64x64``      emit queue, three     191.94,      239.62,      R0
                                                 191.94,      269.76,
                                                 171.54       239.62
``fakeregfile_128x64``     spill queue, two      151.14       239.62,      R0
                                                              275.38
=========================  ====================  ===========  ===========  ======

The positions are the lower-left corners of the placed boxes. The banks
are mirrored about x, so their ports and ``clk`` pins face north. The
top's logic lies in the band above the array (y 215.0 um up), the egress
registers in and beside the corridor under the keep-out, and the register
port's wires in the 9.8 um east column.

Pins by edge
~~~~~~~~~~~~

==================================  =====  =======  ===================================
Ports                               Edge   Layer    Position
==================================  =====  =======  ===================================
``pair0_*``, ``pair1_*``            west   M4       y = 217.2 to 315.8 um, beside the
                                                    band
``spill_*``, ``emit_*``             east   M4, M6   y = 216.1 to 237.5 um, between the
                                                    array and the keep-out, the layers
                                                    alternating
``reg_*``, ``reg_clk``,             south  M5, M3   x = 254.7 to 263.3 um, the east
``reg_rst_n``                                       column, the layers alternating
``clk``, ``rst_n``                  north  M5       x = 97.0 and 99.5 um
``scan_en``, ``scan_in[23:0]``,     north  M5       x = 106.0 to 135.4 um
``scan_out[23:0]``
==================================  =====  =======  ===================================

Within a row the pins keep the landscape top's order: ingress valid, data
and ready of stream 0 then stream 1 from the south; spill then emit from
the south, each port given the next position and the layers alternating;
the register port from the west.

Bumps
~~~~~

Supply bumps on M9 at a 50 um pitch for each rail, each a 16 um pad: VSS
columns at x 20 to 220 um and VDD columns at 45 to 245 um, VDD rows from
y 25 um and VSS rows from y 50 um. Bumps whose pad covers no M7 strap of
their rail are left out: VDD at (245, 275) and VSS at (220, 250) and (220,
300), over the keep-out. 29 VDD and 28 VSS bumps remain, listed in the
portrait top's sign-off configuration. The grid has two VDD and two VSS
M7 straps in each 8.64 um pitch, and the emit memories have M5 straps of
both rails at a 2.16 um pitch. Sign-off read a static drop of 1.69% on the
worse rail (VSS) in release 3.1 (R24), within the top's 1.9% share, and
1.85% in release 3.0.

Clocks and boundary timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this section come from the release 3.1 base (R24). The
mean register arrival that the port budgets count from is 379.2 ps on
``clk`` at SS and 222.1 ps at FF, and 126.8 and 76.8 ps on ``reg_clk``
(the bank's model view). The clock arrives at the banks' ``clk`` pins,
midway between early and late:

=======  ===========  ===========  ===========  ===========
Bank     SS model     SS flat      FF model     FF flat
=======  ===========  ===========  ===========  ===========
u_bank0  215.2 ps     210.9 ps     126.6 ps     122.4 ps
u_bank1  213.5 ps     209.3 ps     134.0 ps     129.9 ps
u_bank2  216.6 ps     212.4 ps     132.3 ps     128.2 ps
u_bank3  214.4 ps     210.1 ps     134.8 ps     130.7 ps
=======  ===========  ===========  ===========  ===========

The worst setup slack across a bank edge at SS is +124.4 ps (bank 3 to the
scan outputs in the model view) and the worst hold at FF +27.2 ps (bank 1
to a top register, flat), as in release 3.0. ``boundary_timing_kva_top_tall.rpt`` gives every
bank and pin group in both views.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

Release 3.1 rebuilds the portrait top as a base with 43 islands of spare
cells (see the specification), and ``kva_top_tall_eco`` makes release
3.1's ``INGRESS_STALLS`` change on that base in metal alone: stall cycles
in which the core holds the ingress closed no longer count (see the
interface document). Both share the outline, pins, bumps, banks, memory
places, constraints and clocks above. On release 3.1's base the revision
takes four spares of island ``spare_04`` (an inverter, a NOR2 with one
input left tied, an AND2 and a scan flop), 6.2 um from the stall register,
and joins them to seven nets, listed in ``eco_spares.rpt`` (R25).

No cell is added, removed, moved or resized, and the fill stays as it is,
so the masks of the cell layers and of V0 are those of the base. In
release 3.1 sign-off's frozen check of the revision held M5 to M9 and V4
to V9 unchanged against the routed base, with placement, the clock tree and
the base layers. Run with M1 to M4 and V0 to V3 in its place (``make
tall-eco-masks``), it found changes on M1 (6 nets), M2 (7), M3 (6), M4
(3), V1 (6), V2 (6) and V3 (3), and none on V0 or the base layers (run
R25). A revision of a part built from release 3.1's base needs new M1 to
M4 and V1 to V3 masks only.

On the base rebuilt for release 5.0 the revision may also change M5 and
V4, so a part built from that base needs new masks from M1 to M5 and V1 to
V4 at most (see Release 5.0).

Take the revision's own files for the layout, netlist and parasitics. Its
constraints are the base's. The change lengthens one path from a port,
``pairN_valid`` into the stall register, which keeps +51.6 ps of setup at
SS in the ECO stage's own timing (R25).

Wide-accumulator derivative
---------------------------

Release 4.0 adds ``kva_top_wide``, the portrait top of release 3.1 on four
copies of the bank partition ``kva_bank_wide``. Each bank keeps its sums in
two ``fakeram7_256x256`` memories instead of four ``fakeram_256x128``, so
the engine holds 21 SRAM macros instead of 29. The function is that of
``kva_top_tall_eco`` (both stall-counter patches), made in the base layers.
The ports, register map, constraints, clocks, scan ports, keep-out and
bumps are the portrait top's. This section gives what differs. The
sign-off figures of both levels, drop and power among them, are in the run
record R29.

Hand-off views
~~~~~~~~~~~~~~

The top's cell is ``kva_top``, as in the portrait top, and its four banks
are instances of ``kva_bank_wide``. The bank's module and views carry that
cell name.

==================================  ============================================
File                                Content
==================================  ============================================
``kva_top_wide.gds``                the top, with its four banks merged in
``kva_top_wide.v``                  the top's final netlist, banks as instances
``kva_top_wide.spef``               the top's parasitics, banks as instances
``kva_top_wide.func.sdc``,          the top's constraints by mode (those of the
``kva_top_wide.shift.sdc``          landscape and portrait tops)
``kva_bank_wide.gds``               the bank partition
``kva_bank_wide.lef``               the bank's abstract
``kva_bank_wide_ss.lib``,           the bank's timing model at each corner
``kva_bank_wide_tt.lib``,
``kva_bank_wide_ff.lib``
``kva_bank_wide_CORNER.latency``    the mean clock latency of the bank's
                                    registers at each corner
``kva_bank_wide.v``                 the bank's final netlist
``kva_bank_wide.spef``              the bank's parasitics
``vt_cells_kva_bank_wide.rpt``,     the Vt and cell-use report of each level
``vt_cells_kva_top_wide.rpt``
==================================  ============================================

The bank reads the constraints of ``kva_bank``, whose files are in the
hand-off views above. Balance your tree with the latency files of
``kva_bank_wide``, not those of ``kva_bank``.

Bank
~~~~

``kva_bank_wide`` keeps the released bank's 369 ports, all on its south
edge on M5 at the same positions, its routing on M1 to M6 and its supply
pins on M6. It is 120.53 by 105.03 um, 4.05 um taller than ``kva_bank``
(120.53 by 100.98 um), and holds four memories in its north row.

Scan
~~~~

Each bank keeps four chains, so the top's 24 chains and their numbering
are as in the landscape top. The chains through the banks are longer:

==========================  ==========================  ==========================
Item                        ``kva_bank``, release 4.0   ``kva_bank_wide``
==========================  ==========================  ==========================
Scan flops in a bank        3,781                       4,293, and 26 spare flops
Longest chain in a bank     946 flops                   1,080 flops
One load of that chain      9.46 us                     10.80 us
==========================  ==========================  ==========================

The figures of ``kva_bank_wide`` are those of the routed bank in R29. The
spare flops belong to the bank's 13 islands of spare cells and are stitched
into its chains on ``clk``.

Outline and pins
~~~~~~~~~~~~~~~~

The top's outline (265.0 by 318.0 um), keep-out and memory places are those
of the portrait top. The banks stand as there, mirrored about x from (3, 3)
with 10 um channels, but the taller banks end the array at y 223.06 um
instead of 215.0 um. The band above the array and the corridor under the
keep-out start there, so the corridor is 15.44 um tall instead of 23.5 um.

Every pin but the egress pins is where the portrait top has it:

====================  =====  =======  ================================  ================================
Ports                 Edge   Layer    ``kva_top_wide``                  ``kva_top_tall``
====================  =====  =======  ================================  ================================
``spill_*``,          east   M4, M6   y = 223.5 to 237.5 um, 162 pins   y = 216.1 to 237.5 um
``emit_*``                            a layer at about 86 nm
====================  =====  =======  ================================  ================================

The layers alternate and the pins keep their order, as in the portrait
top.

Power and drop
~~~~~~~~~~~~~~

The kit's ``fakeram7_256x256`` has a typical timing view only, like the
other memories, so the section Estimates applies to it. Its power figure is
5.4 mW, which the specification derives from the requirements' two 256-word
figures (linear in word width). The memories of one bank then count:

============================  ====================================  ==========
Level                         Memories                              Figure
============================  ====================================  ==========
``kva_bank``                  4 x 3.0 mW accumulators, 3.0 mW key,  16.8 mW
                              1.8 mW meta
``kva_bank_wide``             2 x 5.4 mW accumulators, 3.0 mW key,  15.6 mW
                              1.8 mW meta
============================  ====================================  ==========

The difference comes from the linear figure, not from a measurement. The
memories' Liberty files give every fakeram the same access energy whatever
its width, so any power difference from the Liberty part is a property of
those models, and you should not read it as a saving. The static drop
shares of 1.0% in the bank and 1.9% at the top are unchanged. For the
sign-off drop and power of both levels, see the run record R29.

Metal-only revision of the wide bank
------------------------------------

Release 4.1 ships ``kva_top_wide_eco``, the top of release 4.0 on four
copies of ``kva_bank_wide_eco``. The revised bank's NaN sum is
``0xFFC00000`` (see the Fruitage-KVA interface, section FP32 addition).
The top's own cells, nets and wires, its netlist, parasitics and
constraints are those of ``kva_top_wide``. The bank keeps the cell name
``kva_bank_wide``, its abstract (equal byte for byte to release 4.0's), its
ports and pins, and its scan chains.

``kva_bank_wide_eco`` is signed off with the release bars.
``kva_top_wide_eco`` is not: sign-off's frozen check cannot run on a layout
equal to its start, which this level's is by design, so that check and
its cell and net goals stay open (see the README, section What is open).
Every other check of the level passes.

Masks to change
~~~~~~~~~~~~~~~

Only the banks change, on M1 to M4 and V1 to V3 inside the four bank
outlines. Every other mask of the engine, the top's own M1 to M9 and every
layer of the banks from V4 and M5 up and from V0 down, is that of release
4.0.

Hand-off views
~~~~~~~~~~~~~~

The files of the revision carry it in their names, while the cell inside
stays ``kva_bank_wide``. Take care not to mix them with release 4.0's
files of the same cell: a GDS merge keeps the first cell of a name.

=========================================  ============================================
File                                       Content
=========================================  ============================================
``kva_top_wide_eco.gds``                   the top, streamed afresh from its DEF with
                                           the revised bank
``kva_top_wide_eco.v``, ``.spef``,         the top's netlist, parasitics and
``.func.sdc``, ``.shift.sdc``              constraints, equal to ``kva_top_wide``'s
``kva_bank_wide_eco.gds``, ``.lef``,       the revised bank's layout, abstract,
``.v``, ``.spef``                          netlist and parasitics
``kva_bank_wide_eco_ss.lib``,              the revised bank's timing models, one a
``_tt.lib``, ``_ff.lib``                   corner
``kva_bank_wide_eco_CORNER.latency``       the mean clock latency of its registers
``revision_files_kva_bank_wide_eco.txt``   the checksums of the revised bank's files
``eco_spares_kva_bank_wide_eco.rpt``       the spares taken, the connections and the
                                           timing of the changed registers
``vt_cells_kva_bank_wide_eco.rpt``,        the Vt and cell-use report of each level
``vt_cells_kva_top_wide_eco.rpt``
=========================================  ============================================

Boundary timing
~~~~~~~~~~~~~~~

The revised timing models keep every pin and arc of release 4.0's. Their
values differ by at most 2.22 ps at SS (1.30 ps at TT, 0.87 ps at FF), on
``result_data[166]``, and the latency files are unchanged, so a top
balanced to release 4.0's bank needs no change. The comparison is in the
revised bank's reports (``liberty_compare_CORNER.rpt``).

Release 5.0
-----------

Release 5.0 gives ``kva_bank`` and the landscape top ``kva_top`` islands of
spare cells, so that a later change to any shipping level can be made in
metal alone, in the four bank instances of each top as well as in the
landscape top's own logic. The function, ports, register map, constraints,
outlines, pins, memories and clocks are those of release 4.1.

======================  ==========================================================
Level                   In release 5.0
======================  ==========================================================
``kva_bank``            new layout with 16 islands, same abstract
``kva_top``,            new layout with 55 islands, on the new bank
``kva_top_eco``
``kva_top_tall``,       the portrait base and its revision, laid out again on the
``kva_top_tall_eco``    new bank
``kva_bank_wide``,      release 4.1's layouts, held by checksum
``kva_top_wide``,
``kva_bank_wide_eco``,
``kva_top_wide_eco``
======================  ==========================================================

Bank abstract and models
~~~~~~~~~~~~~~~~~~~~~~~~

The bank's abstract is release 4.0's, byte for byte (MD5 beginning
``909d3d20``), and the flow stops on a bank whose abstract differs. Your
floorplans, bank pins, channels and port budgets therefore stay as they
are.

The timing models are written again from the new layout. The model writer
takes its index points from the layout, so every table has other axes
than release 4.0's, and a comparison must resample the tables
(``scripts/liberty_compare.py --resample`` reads each at the older
model's index points). The register mean in the latency files grows by 4
to 7 ps:

==========  ==================  ==================
Corner      Release 4.0         Release 5.0 (R36)
==========  ==================  ==================
SS          155.6 ps            162.5 ps
TT          116.8 ps            122.2 ps
FF          95.4 ps             99.6 ps
==========  ==================  ==================

Balance your tree with the 5.0 latency files, so that each bank's ``clk``
pin leads your mean register arrival by the new register mean. The other
differences that you must allow for are these:

- Some outputs, ``result_data[29]`` and ``scan_out[3]`` among them, are
  driven by a weaker cell, an ``INVx1`` where release 4.0 had a ``BUFx2``
  repair buffer. Their ``max_capacitance`` falls from 92.16 to 46.08 fF,
  so keep the load that you put on each such pin under 46.08 fF.
- The largest change of a setup constraint is -145 ps at
  ``pair_data[62]`` at SS, which makes that check easier.
- The largest change of a hold constraint is +71 ps at ``pair_valid``. It
  comes from reading the new table past the ends of its axes, so it is
  less certain than the others. The tops' sign-off timing on the new bank
  is in R38.

Spare cells
~~~~~~~~~~~

Every island holds release 3.1's 13 cells (see the specification, section
Spare cells). Each island is named ``spare_NN``, numbered from
``spare_00`` in the order of its level's grid points, and each cell
``spare_NN_ROLE``:

==========  ===========================  ==========  ===========================
Role        Cell                         Role        Cell
==========  ===========================  ==========  ===========================
``inv``     ``INVx2_ASAP7_75t_R``        ``xor2``    ``XOR2x2_ASAP7_75t_R``
``nand2``   ``NAND2xp5_ASAP7_75t_R``     ``xnor2``   ``XNOR2x2_ASAP7_75t_R``
``nor2``    ``NOR2xp33_ASAP7_75t_R``     ``buf``     ``BUFx4_ASAP7_75t_R``
``and2``    ``AND2x2_ASAP7_75t_R``       ``flop0``   ``SDFHx1_ASAP7_75t_R``
``or2``     ``OR2x2_ASAP7_75t_R``        ``flop1``   ``SDFHx1_ASAP7_75t_R``
``aoi22``   ``AOI22xp5_ASAP7_75t_R``     ``tielo``   ``TIELOx1_ASAP7_75t_R``
``oai22``   ``OAI22xp5_ASAP7_75t_R``
==========  ===========================  ==========  ===========================

Every input of an island, the flops' ``D`` included, is on its tie net
``spare_NN_tie``, and every gate output is open. Every cell is fixed. The
placement stage lists each island's region, grid point, centre and clock
in ``build/LEVEL/spare_islands.txt``.

=====================  ========  ======  =================  ===================================
Level                  Islands   Cells   Spare flops        Regions
=====================  ========  ======  =================  ===================================
``kva_bank``, each     16        208     32 on ``clk``      the band along the port edge, the
instance                                                    three memory channels and the space
                                                            under the meta memory
``kva_top``,           55        715     108 on ``clk``,    the south strip, the east column
``kva_top_eco``                          2 on ``reg_clk``   under the keep-out and both channels
                                                            between the banks
``kva_top_tall``,      43        559     72 on ``clk``,     the north band, the corridor and
``kva_top_tall_eco``                     14 on ``reg_clk``  the east column
=====================  ========  ======  =================  ===================================

The bank's islands lie inside each bank instance, so every one of
``u_bank0`` to ``u_bank3`` holds its own ``spare_00`` to ``spare_15``, and
a landscape engine holds 4 x 208 + 715 = 1,547 spare cells. In the bank and
the tops the spare flops hang on the clock tree like any register. The
release 1.1 ECO of ``kva_top_eco`` takes no spare, so all 55 islands of the
shipping top are free.

The spare flops are in the scan chains (see Scan), and
``build/LEVEL/scan_chains.txt`` lists them in their places.

Portrait part
~~~~~~~~~~~~~

From release 5.2 ``kva_top_tall_eco`` is laid out anew with the portrait
base's flow files from the sources with both stall-counter patches and the
register-port reset mend, and again in release 5.3 (see Release 5.3). Its
die, keep-out, banks, pins, layers and chains are the base's, and every
mask is its own. Its 43 islands take their clocks from the flops around
them: 37 on ``clk`` and 6 on ``reg_clk`` (the base: 36 and 7).

Held derivative levels
~~~~~~~~~~~~~~~~~~~~~~

``kva_bank_wide``, ``kva_top_wide`` and ``kva_bank_wide_eco`` are the
layouts of release 4.1, and their sections above still apply. ``make
release`` holds their routed DEFs by file checksum against R34's build of
commit 573c416, and stops before the sign-off on any difference. Releases
5.2 and 5.3 revise ``kva_top_wide_eco`` in metal (see Release 5.3).


Metal-only revision of the landscape part
-----------------------------------------

Release 5.1 ships ``kva_top_eco2`` on four copies of ``kva_bank_eco`` as the
landscape part. Its function is that of ``kva_top_wide_eco`` on the
landscape memories: the NaN sum ``0xFFC00000`` and release 3.1's
``INGRESS_STALLS`` rule (see the Fruitage-KVA interface, sections FP32
addition and Registers). The ports, pins, outlines, clocks, constraints,
floorplan and scan chains are those of ``kva_top_eco`` and ``kva_bank``.
The bank keeps the cell name ``kva_bank`` and its abstract, equal byte for
byte to release 4.0's. The portrait part keeps the NaN sum ``0x7FC00000``
on its 5.0 banks.

``make release`` holds the routed DEFs of the five 5.0 levels to the
checksums of R39's build and stops before the sign-off on any difference,
since a revision is valid only on the exact base that it was made on.

Masks to change
~~~~~~~~~~~~~~~

Measured by sign-off's frozen check on each revision (R40, R41):

================================  ================================================
Where                             Changed layers
================================  ================================================
Each of the four bank outlines    M1 to M4 and V1 to V3 (``kva_bank_eco``)
The top's own layout              M1 to M4 and V1 to V3 for the new wires, and
                                  M5, M6, V4 and V5 where the stall register's
                                  old input (``eco_net_65``) leaves its release
                                  1.1 wires
================================  ================================================

Every other mask of the part, V0 and below, M7 to M9 and V6 to V9 of the
top, and M5 to M9 and V4 to V9 of the banks, is that of release 5.0.

Hand-off views
~~~~~~~~~~~~~~

The revisions' files carry them in their names, while the cells inside stay
``kva_top`` and ``kva_bank``. Do not mix them with release 5.0's files of
the same cells: a GDS merge keeps the first cell of a name, so the top's GDS
is streamed afresh from its DEF with the revised bank's GDS.

============================================  ============================================
File                                          Content
============================================  ============================================
``kva_top_eco2.gds``                          the top with four revised banks
``kva_top_eco2.v``, ``.spef``,                the top's netlist, parasitics and
``.func.sdc``, ``.shift.sdc``                 constraints
``kva_bank_eco.gds``, ``.lef``, ``.v``,       the revised bank's layout, abstract,
``.spef``                                     netlist and parasitics
``kva_bank_eco_ss.lib``, ``_tt.lib``,         the revised bank's timing models and the
``_ff.lib``, ``kva_bank_eco_CORNER.latency``  mean clock latency of its registers
``revision_files_kva_bank_eco.txt``           the checksums of the revised bank's files
``eco_spares_kva_bank_eco.rpt``,              the spares taken, the connections and the
``eco_spares_kva_top_eco2.rpt``               timing of the changed registers
``vt_cells_kva_bank_eco.rpt``,                the Vt and cell-use report of each level
``vt_cells_kva_top_eco2.rpt``
============================================  ============================================

Release 5.3
-----------

Release 5.3 changes the register port's hold-off in the three shipping
tops, so that a request that is high when the port's reset begins is held
off whatever the phase at which the reset asserts (see the Fruitage-KVA
interface, section Resets). The ports, pins, outlines, clocks, budgets and
constraints of every level are as in release 5.2. Use this release's
GDS, netlists and parasitics of the three tops.

==============================  ====================================================
Level                           Change
==============================  ====================================================
``kva_top_eco2``                release 5.2's change in metal with the port island's
                                NOR2 and OAI22 added, on 20 spares of ``spare_04``,
                                ``spare_05`` and ``spare_06`` (40 nets)
``kva_top_wide_eco``            the same on 14 spares of ``spare_04``, ``spare_12``
                                and ``spare_49`` (31 nets), on four
                                ``kva_bank_wide_eco``
``kva_top_tall_eco``            laid out anew (see Portrait part)
==============================  ====================================================

Masks of the metal revisions, measured by sign-off's frozen check against
their starts (R46):

==============================  ====================================================
Level                           Changed layers (shapes or vias)
==============================  ====================================================
``kva_top_eco2``, against       M1 37, M2 40, M3 40, M4 23, M5 2, M6 1; V1 37,
``kva_top_eco``                 V2 39, V3 23, V4 2, V5 1; M7 and up and V6 and up
                                held
``kva_top_wide_eco``, against   M1 26, M2 31, M3 31, M4 16; V1 26, V2 31, V3 16; M5
``kva_top_wide``                and up and V4 and up held
==============================  ====================================================

Release 5.2
-----------

Release 5.2 mends the register core and port of the three shipping tops,
``kva_top_eco2``, ``kva_top_tall_eco`` and ``kva_top_wide_eco``: a served
write survives ``reg_rst_n`` and is performed once, and a request that is
high when the port's reset begins is taken only after ``reg_req`` has been
low (see the Fruitage-KVA interface, section Resets). The other tops keep
their releases' register core. The ports, pins, outlines, clocks and
budgets of every level are as before.

The shift constraints of every top now time ``scan_in[23]`` and
``scan_out[23]``, chain 23 on ``reg_clk``, with the register port's 3.0 ns
budget on ``reg_clk``, and cut hold only between the two clocks inside the
block. Use the hand-off SDC of this release, since earlier ones time that
chain's ports on ``clk`` and leave their hold untimed.

==============================  ====================================================
Level                           Change
==============================  ====================================================
``kva_top_eco2``                the routed ``kva_top_eco`` with release 3.1's counter
                                and the mend in metal, on 18 spares of ``spare_04``,
                                ``spare_05`` and ``spare_06`` (38 nets)
``kva_top_wide_eco``            the routed ``kva_top_wide`` with the mend in metal,
                                on 12 spares of ``spare_04``, ``spare_12`` and
                                ``spare_49`` (29 nets), on four ``kva_bank_wide_eco``
``kva_top_tall_eco``            laid out anew (see Portrait part)
==============================  ====================================================

Masks of the metal revisions, measured by sign-off's frozen check against
their starts:

==============================  ====================================================
Level                           Changed layers (shapes or vias)
==============================  ====================================================
``kva_top_eco2``, against       M1 35, M2 38, M3 38, M4 23, M5 2, M6 1; V1 35,
``kva_top_eco``                 V2 37, V3 23, V4 2, V5 1; M7 and up and V6 and up
                                held
``kva_top_wide_eco``, against   M1 24, M2 29, M3 29, M4 14; V1 24, V2 29, V3 14; M5
``kva_top_wide``                and up and V4 and up held
==============================  ====================================================

The hand-off carries ``eco_spares_kva_top_wide_eco.rpt`` beside the
landscape revisions' reports, and ``kva_top_wide_eco``'s netlist,
parasitics and Vt report now come from its own layout.

