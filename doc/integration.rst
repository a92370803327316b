Integration notes
=================

This page is for you if you place Fruitage-KVA in the switch. Each of the
eight packet pipelines gets one copy of ``kva_top``, a hard macro that
holds four placed copies of the bank partition ``kva_bank``. The ports,
words and register map are in the interface specification. The figures
below are those of the signed-off layout (release run R13, see the table
of runs, and repeated by the release 1.1 run R15) unless a row names
another run. The ECO'd top of release 1.1 has the same outline, pins,
clocks, port budgets and drop. Its cell counts and slack are in the
README's table of targets.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and copies it to
``build/handoff/``. It needs the routed layouts, so it runs the flow first
where they are missing. ``make release`` runs the sign-off first, with the
sign-off command's release bars, and writes the views only if the bank,
the 1.0 top and the ECO'd top pass.

Release 1.1 is the 1.0 top with the ``INGRESS_STALLS`` counter added by an
ECO on its routed layout. The bank is the same in both releases, and so are
the top's outline, pins and every 1.0 cell that the ECO did not replace.
Take the ``kva_top_eco`` files for 1.1 and the ``kva_top`` files for 1.0.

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
``kva_top_eco.gds``,           the release 1.1 top: layout, final netlist and
``kva_top_eco.v``,             parasitics
``kva_top_eco.spef``
``vt_cells_kva_top_eco.rpt``   the Vt and cell-use report of the 1.1 top
``eco_changes.rpt``            the cells, nets and slack that the ECO changed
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
top's own registers (the banks' registers and the memories left out) is the
reference of every port budget:

=======  ===============  ===================
Corner   ``clk`` (ps)     ``reg_clk`` (ps)
=======  ===============  ===================
SS       353.4            54.9
TT       258.7            40.6
FF       205.7            32.8
=======  ===============  ===================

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
``scan_in``, ``scan_out``  at most 1,111 ps  3.0 ns in, out    ``clk`` or
                           between port and                    ``reg_clk``
                           flop, no hold
``rst_n``, ``reg_rst_n``   at most 1,111 ps  at most 1,111 ps  asynchronous
                           port to           port to
                           synchronizer      synchronizer
=========================  ================  ================  ==============

Hold is checked against a zero minimum delay on every port with a budget.

Resets
------

Both resets are active low, assert asynchronously and must rise with their
clocks running. After either reset ends, the first pair or register
request may come in the next cycle.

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
Longest chain                 946 flops (chain 3 of each bank)
Ports                         ``scan_en``, ``scan_in[23:0]``,
                              ``scan_out[23:0]``
Shift                         10 ns on both clocks with ``scan_en`` high,
                              9.46 us for one load of the longest chain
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
The latest insertion in the model is that of the memories' clock pins, not
of a register.

=======  ===============  ===============  ==================
Corner   Model min (ps)   Model max (ps)   Register mean (ps)
=======  ===============  ===============  ==================
SS       135.4            228.4            150.7
TT       100.9            165.3            112.8
FF       80.8             130.0            91.9
=======  ===============  ===============  ==================

Most registers sit near the earliest insertion. A tree builder that
balances the bank by its latest insertion clocks the bank's registers well
ahead of the parent's. Balance your tree so that each bank's ``clk`` pin
leads the parent's mean register arrival by the register mean above. The
top here adds clock buffers in front of each bank's pin to do so, and its
pins are clocked at 194 to 205 ps at SS and 114 to 124 ps at FF.

``make boundary-timing`` times every path across the bank edge twice in
the ``func`` mode, once through the model and once flat, with the banks'
netlists and parasitics (``boundary_timing.rpt``). On every functional
path the two agree within 2.6 ps:

=====================  ==========  ==========  ==========  ==========
Direction              SS model    SS flat     FF model    FF flat
                       setup (ps)  setup (ps)  hold (ps)   hold (ps)
=====================  ==========  ==========  ==========  ==========
top register to bank   178.6       177.3       38.2        38.6
bank to top register   144.4       146.2       47.2        45.7
=====================  ==========  ==========  ==========  ==========

The figures are the worst over the four banks. Three kinds of path differ:

- The scan ports of the banks are bounded by a maximum delay that ignores
  clock latency. The model has already taken the bank's internal clock
  latency into its arcs, so it reads 140 ps more slack than flat timing on
  ``scan_in`` and 175 to 180 ps less on ``scan_out``. Judge these paths
  flat.
- The bank's ``rst_n`` input has no hold arc in the model, because the
  bank's constraints exclude the reset's removal check. Flat timing checks
  it, with 38.6 ps of slack at FF, so check the removal of the reset into
  each bank flat (``make flat-timing`` does so for this top).
- Flat timing takes a bank pin's clock arrival at the driver of its net,
  about 3 ps before the model does.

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
release run R13 follows, with the top's figures for the top alone (each bank
is one macro there).

=====================  ================  ================
Vt                     ``kva_bank``      ``kva_top``
=====================  ================  ================
RVT                    29,382            126,576
LVT                    1,729             9,275
SLVT                   849 (2.66%)       6,335 (4.46%)
SLVT without tap,      3.23% of 17,329   5.18% of 37,965
fill and decap
SLVT by area           2.24%             3.96%
=====================  ================  ================

======================  ==========  ============  ==========  ============
Kind                    Bank cells  Bank (um2)    Top cells   Top (um2)
======================  ==========  ============  ==========  ============
Flops                   2           0.8           6           2.3
Scan flops              3,781       1,379.3       6,517       2,386.4
Clock gates             25          16.7          36          24.0
Clock-tree buffers      198         29.4          624         94.4
Hold and delay cells    3,780       237.9         5,079       311.6
Repair buffers          1,352       99.9          11,354      924.9
Tie cells               34          1.5           329         14.4
Other logic             8,157       581.1         14,020      1,085.8
Taps and end caps       2,202       64.2          7,820       228.0
Fill and decap          12,429      886.6         96,401      21,188.8
Macros                  6           7,724.6       9           49,947.7
======================  ==========  ============  ==========  ============

The SLVT limit is 32% of the instances of each level. Both reports end with
the statement that every instance is an approved cell or a declared macro.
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
since their drops add: 1.0% inside a bank and 1.9% at the top.

=======  ===================  ===================  ================
Rail     Bank (limit 1.0%)    Top (limit 1.9%)     Sum (limit 3%)
=======  ===================  ===================  ================
VDD      0.488%               1.674%               2.16%
VSS      0.494%               1.435%               1.93%
=======  ===================  ===================  ================

The memories count 3.0 mW for each 256x128, 1.8 mW for each 256x64 and
1.5 mW for each two-port memory. Power at TT on the throughput workload
(two pairs per cycle), with activity from the simulation without delays:

=========================  =============  ==============================
Level                      Power          Of which
=========================  =============  ==============================
``kva_bank``               36.6 mW        32.4 mW memories, 0.78 mW
                                          leakage
``kva_top``                188.8 mW       146.6 mW in the four banks
=========================  =============  ==============================
