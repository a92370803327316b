Fruitage-KVA specification
==========================

Fruitage-KVA sums sparse gradients inside the switch. Pairs of an index,
four BF16 values, a worker ID and a job ID arrive on two ingress streams.
The engine adds the values of pairs with equal index and job into four FP32
sums, counts the contributors, and emits the entry once every worker of the
job has contributed. Pairs that find no room leave on a spill stream. The
engine is closed on ASAP7 at 1 GHz on the approved cell list, in two
levels: the bank partition ``kva_bank``, hardened once and placed four
times, and the top ``kva_top``. Releases 1.0 to 1.2 were closed at 900 MHz.
Release 2.0 is the same engine at 1 GHz, and because the longest ``clk``
period that the limits allow is 1.111 ns, its layout also serves the 900 MHz
grade. Release 4.0 is a derivative on wider accumulator memories, with the
levels ``kva_bank_wide`` and ``kva_top_wide`` (see Wide-accumulator
derivative). Release 5.0 gives the released bank and the landscape top
islands of spare cells, so that every shipping level can take a later
change in metal alone (see Spare cells of release 5.0). Release 5.1 revises
the landscape part in metal, and releases 5.2 and 5.3 mend the register
port's reset in every shipping top (see Register-port reset mend of
releases 5.2 and 5.3).

What you see at the ports and registers is in the interface specification.
This page gives the structure, the pipeline, the clocks, the floorplan and
the budgets from which the scripts are written.

Structure
---------

.. code-block:: text

   pair0 --> ingress --> hash x2 --+                        +--> spill queue --> spill
                                   +--> dispatch --> bank 0..3 --> merge x2 --> arbiter
   pair1 --> ingress --> hash x2 --+      ^                 +--> emit queue  --> emit
                                     job table
   reg port (reg_clk) <==handshake==> reg core (clk): counts, seed, status, init, sweep

========================  ======  ===================================================
Unit                      Level   Function
========================  ======  ===================================================
``kva_ingress``           top     two-entry skid buffer per stream, ready from a flop
``kva_hash``              top     bank and set of one skid entry
``kva_job_table``         top     sixteen worker counts, two lookup ports
``kva_dispatch``          top     four bank queues of ``DISPATCH_DEPTH`` entries,
                                  send registers and credits
``kva_result_merge``      top     one bank column's results, fuller buffer
                                  first, round robin on a tie
``kva_result_arbiter``    top     spills to the spill queue, emits to the emit
                                  queue; two emits at once go to the column
                                  under more pressure
``kva_spill_queue``       top     128 x 128 bits in two ``fakeregfile_128x64``
``kva_emit_queue``        top     64 x 192 bits in three ``fakeregfile_64x64``
``kva_reg_port``          top     register port on ``reg_clk``
``kva_reg_core``          top     registers, counters, initialization and sweep
``kva_bank_input``        bank    three-entry input buffer and credit return
``kva_bank_issue``        bank    hazard check, read slot, result admission
``kva_bank_tag``          bank    key and job compare, way choice and select
``kva_fp_add``            bank    one FP32 lane (four per bank), three stages
``kva_bank_update``       bank    count, completion and write words
``kva_bank_result``       bank    result buffer and boundary handshake
``kva_bank_sweep``        bank    table clearing and job sweep
========================  ======  ===================================================

Memories, clock gates and synchronizers sit behind the wrappers
``kva_sram_1p``, ``kva_sram_2p``, ``kva_clock_gate``, ``kva_sync`` and
``kva_reset_sync``. ``DISPATCH_DEPTH`` is the one sizing parameter
(accepted 2 to 4). It sets the top's size, and it is 2 in this design (see
Size below).

Bank memories
-------------

============  ===================  ============================================
Memory        Macro                Word
============  ===================  ============================================
key           ``fakeram_256x128``  four 32-bit keys, way w at [32w+31:32w]
meta          ``fakeram_256x64``   four {job, count}, way w count at
                                   [16w+11:16w] and job at [16w+15:16w+12]
acc0 to acc3  ``fakeram_256x128``  one per way: four FP32 sums
============  ===================  ============================================

The address of every memory is the set. The memories have no write mask, so
a key or meta write writes the whole word, made from the word read at the
start of the pipeline with one way replaced. The hazard rule below makes
that word current.

Pipeline
--------

===========  =================================================  ======
Edge         Work                                               Level
===========  =================================================  ======
E0           ingress register captures the pair                 top
E1           hash, job lookup, into the bank queue or send       top
             register
E2           bank input buffer captures                         bank
E3 (R)       hazard check passed, all six memories read         bank
E4           compare, hit or free way, way select (704 bits)    bank
E5 to E7     FP32 align, add, normalize; count and completion   bank
E8 (R+5)     round increment into the write data; accumulator,  bank
             meta and (on allocation) key written; result
             buffered
===========  =================================================  ======

Port to table write is 8 cycles against the limit of 9, which leaves one
cycle for a boundary retiming stage.

Read slots. A pair reads at R and writes at R+5, and the memories are single
port. An idle bank reads in the first cycle its head is ready. While a pair
is in flight, a read issues only an even number of cycles after the previous
one, so reads and writes keep opposite parities and a write never takes a
waiting read's slot. A bank therefore takes one pair every two cycles, and
four banks take two pairs per cycle, 2.0 G pairs/s at 1 GHz.

Set hazard. A pair whose set equals that of a pair between its read and its
write waits until that write is done. The check compares one 8-bit set
against the stage registers of the pairs in flight in one cycle. Because
reads are two cycles apart, at most two pairs are in flight when a read may
issue, so two comparators cover the five cycles between a read and its
write. A hot set takes one pair every six cycles in its bank.

Skewed keys. The buffers in front of a bank pass the stall of a hot set back
to the ingress. The bank's input buffer holds three pairs (the top's three
credits), the send register one and the bank queue ``DISPATCH_DEPTH`` pairs,
six in all at a depth of 2. When they are full, the next pair for the bank
stays in the hash stage, and its stream stops behind it whatever the bank of
the later pairs, because each stream is taken in order. The skid buffer then
fills and ``pairN_ready`` falls. While the six stay full, the engine runs at
the hot set's rate divided by the share *h* of the pairs that go to the hot
set, 1000 / (6 *h*) pairs per kcycle. Pairs for other sets of the hot bank
take the two free read slots of each six-cycle wait and cost nothing while
no more than two follow a hot-set pair. The testbench's ``hotset`` run
sends 65% of its pairs to one set, which gives 1000 / (6 x 0.65) = 256
pairs per kcycle. Six waiting pairs cover the four-cycle credit loop many
times over at this rate, so a steady hot set gives the same figure at any
depth from 2 to 4. A deeper queue helps only where hot pairs come in bursts
that it can absorb before the stream stops. That case is derived here and
not measured, because the testbench runs the design at its one depth.

Admission. Nothing stalls after the read, because read data is valid for one
cycle only. A pair issues only when the bank's result buffer (four entries)
has room for its own result and for every result still to come from the
pairs in flight. A pair in flight takes an entry only once its stage knows
that it will push a spill or an emit, and a result sent in the same cycle
counts as gone. Reserving an entry for every pair in flight blocked reads at
two buffered results and lost issue slots on the throughput workload.

Credits. The top holds three credits for each bank's input buffer. The loop
(send, capture, issue, credit, capture) takes four cycles, so three credits
keep one cycle of margin at one pair every two cycles. The bank holds three
credits for its merge buffer at the top.

Clocks and resets
-----------------

=============  ========  ==================================================
Clock          Period    Use
=============  ========  ==================================================
``clk``        1.0 ns    core, both levels; modes ``func``
``reg_clk``    4.0 ns    register port, asynchronous to ``clk``
both           10 ns     scan shift (mode ``shift``, ``scan_en`` = 1)
=============  ========  ==================================================

``clk`` and ``reg_clk`` cross in one place: the register handshake. The
request level and the acknowledge level each pass a two-flop synchronizer.
The address, write flag and write data are held in ``reg_clk`` flops while
the request level is high, and the read data in a ``clk`` register while the
acknowledge level is high, so both are sampled only when stable. Each
crossing has a bounded delay in the constraints of one ``clk`` period.

At 1.0 ns a ``reg_clk`` cycle is exactly four ``clk`` cycles, so every
``reg_clk`` edge of a simulation lands at one offset in the ``clk`` cycle.
The crossing and reset runs of the testbench therefore use a ``clk`` 0.5%
slower or faster, which moves the ``reg_clk`` edge through the whole ``clk``
cycle.

Each reset has a synchronizer with asynchronous assertion in its own domain,
and ``reg_rst_n`` has a second one in ``clk`` for the core's acknowledge
level. These six flops are the only ones with an asynchronous reset and are
left off the scan chains. The banks take the top's synchronized core reset
from a flop.

Every stage register group with a valid is clocked through a clock gate
(``ICGx1_ASAP7_75t_R``) whose test enable is ``scan_en``. Memories are
clocked by the register tree.

The top's tree clocks the banks' registers, on average, together with its
own. The bank's views give the mean clock latency of its registers, and the
top adds clock buffers in front of each bank's ``clk`` pin until the pin
leads the top's mean register arrival by that latency at SS. The tree
builder alone balances a bank by its latest register, which left the
banks' registers 60 to 75 ps ahead of the top's at SS. The port budgets,
which count from the mean arrival, then differed between the top's own
timing and flat timing.

Scan
----

Every flop but the reset synchronizers is a scan flop (``SDFHx*``). The
flops are swapped after the floorplan, and the chains are stitched by
location after a first global placement, one clock per chain, at most
about 1,000 flops each. That bound holds for every released level and for
the top's own chains in ``kva_top_wide``. The chains of ``kva_bank_wide``
may hold up to 1,100 flops (see Wide-accumulator derivative).

=========  ====================================  ==========================
Level      Chains                                Ports
=========  ====================================  ==========================
bank       four, about 953 flops each (R35)      ``scan_in[3:0]``,
                                                 ``scan_out[3:0]``
top        16 through the banks (chain 4b+c is   ``scan_in[23:0]``,
           bank b's chain c), 7 on ``clk``, 1    ``scan_out[23:0]``
           on ``reg_clk``
=========  ====================================  ==========================

ASAP7's scan flop has only an inverted output, so chains invert between
flops. The scan-shift simulation accounts for that.

Floorplan
---------

Bank
~~~~

The six memories stand in one row along the north edge as three facing
pairs (mirrored MY on the left, R0 on the right), so that the pins of both
face a channel of about 6 um. Key and meta form the middle pair, so the tag
compare sits by their channel. The memories obstruct M1 to M4, so wires
leave the channels on M5 and M6 and cross the memories. The datapath lies in
a band of about 24 um along the south edge, where all bank ports are.

=======================  ======================================  ===============
Figure                   Derivation                              Value
=======================  ======================================  ===============
Width                    6 x 16.72 um memories + 3 x 6 um        about 118 um
Height                   84 um memories + 24 um band + margin    about 110 um
Memory area              5 x 1,404.5 + 702.2 um2                 7,724 um2
Free area                118 x 110 - 7,724                       about 5,260 um2
Cell area at 53%         0.53 x free area                        about 2,790 um2
=======================  ======================================  ===============

Utilization is standard-cell area, taps included, over the core area less
the memories. It is 53% at RTL freeze; the outline follows the cell area.

Top
~~~

The top is 1.2 times as wide as tall, about 322 by 268 um. The four banks
form a 2 by 2 array in the west 80% of the width with 10 um channels, all in
R0, so every bank's ports face south. Bank 0 is north-west, 1 north-east, 2
south-west and 3 south-east.

A strip of about 30 um along the south edge carries the data from west to
east. It holds the ingress (south-west corner, pins on the west edge), the
hash units, the job table, the dispatch queues, and the result merges below
their bank columns. Only horizontal layers (M2, M4, M6) carry east-going
wires there, since the banks use M1 to M6. Between the bank columns about
490 bits run east (one merged result stream and the queues of banks 1 and
3), and past the array about 380 bits (two merged result streams). The strip
has about 1,400 horizontal tracks after derating (M2 at 36 nm, M4 at 48 nm
and M6 at 64 nm pitch over 30 um give about 1,930, derated by 0.7). The
north banks' buses cross the channel between the rows and run over the
south banks on M7, about 120 um without buffers.

The north-east corner, 0.2 W by 0.25 H (about 64 by 67 um), is kept out for
the switch's process monitor: a placement blockage and routing blockages on
M1 to M7. No partition bus passes under it. The east column below it holds
the result arbiter, the five two-port memories and the egress, with the
spill and emit pins on the east edge below the keep-out. The register port
sits at the middle of the south edge, with the clocks, resets and scan.

Portrait top
~~~~~~~~~~~~

Release 3.0 adds ``kva_top_tall``, the same top (module ``kva_top`` with the
``INGRESS_STALLS`` patch) for an engine slot 1.2 times as tall as wide. It
reads the same constraints and places the released bank unchanged.

The die is 265.0 by 318.0 um (84,270 um2). The keep-out at the north-east
corner must hold the process monitor, 63.6 by 66.25 um, and meet this
rule on the new outline: a fifth of the width by a quarter of the height,
53.0 by 79.5 um. It is the rectangle that holds both, 63.6 by 79.5 um from
x 201.4 and y 238.5 um, with a placement blockage and routing blockages on
M1 to M7. M8 and M9 pass over it. The floorplan check tests both
rectangles.

The four banks form a 2 by 2 array from x 3 and y 3 um with 10 um
channels, numbered as in the landscape top. All four are mirrored about x
(MX), so that their port edges face north. The array takes 251.1 by
212.0 um. Above it lies the north band, from y 215.0 um to the north edge,
about 200 by 102 um west of the keep-out, which holds all of the top's
logic and its five memories. The north banks' ports face the band
directly. The south banks' ports face the channel between the rows, and
their buses run north over the north banks on M7, about 110 um. Rows exist
only where the router reaches a cell: none beside the bank rows, in the
channel between the columns or below the array, except in the east column.
Buffers in the channel between the columns drew the south banks' buses off
M7 into the channel, and a detour there cost 280 ps (run R22).

The memories stand at the band's east end, above the corridor, in three
columns in R0 with their pins facing west: two emit memories next to the
keep-out, the third emit memory 12 um west of them and the two spill
memories 12 um further west, all from y 239.6 um. Each column is placed so
that an M5 track runs through the middle of its pins.

Bank 1's port edge reaches past x 201.4 um with about 160 of its 369 pins
(``result_data[185:57]``, ``result_credit``, the sweep group, ``clk``,
``rst_n`` and scan). Under the keep-out the corridor, x 201.4 to 263.9 um
and y 215.0 to 238.5 um, carries those wires, the egress buses to their
pins and the register port's wires from the east column. The placer put
all 192 emit output registers in it, and 24 of the 128 spill output
registers; the other spill output registers stand just west of its
entrance, between y 227 and 238 um (run R22). M7 is kept off bank 1 east of x 201.4 um, so bank 3's
wires to that end run west along the channel between the rows and turn
north west of the corridor.

=================================  ===============================================  ==========
Track count                        Derivation                                       Value
=================================  ===============================================  ==========
Corridor, horizontal tracks        23.5 um of M2 (7 tracks a 0.27 um row, one on    about 920
                                   the rail), M4 (48 nm) and M6 (64 nm, 18% under
                                   straps): about 1,310, derated by 0.7
Corridor, wires through its west   bank 1's pins east of x 201.4 (160), the queue   about 565
entrance                           read data and controls to the egress registers
                                   (about 330), the register port (75)
Channel between the rows,          10 um of M2, M4 and M6 as above: about 560,      about 390
horizontal tracks                  derated by 0.7
Channel between the rows, wires    bank 3's pins east of x 201.4 um                 about 160
running west
M7 over bank 1 west of x 201.4     67.9 um at 64 nm, 69% free of straps             about 730
Wires over it                      bank 3's port pins                               369
=================================  ===============================================  ==========

Pins, by edge and edge length:

=====  ======  =======================================  =====================================
Edge   Length  Ports                                    Span and layers
=====  ======  =======================================  =====================================
West   318 um  ingress, 260 pins                        y 217.2 to 315.8 um, beside the band,
                                                        M4
East   318 um  spill and emit, 324 pins                 y 216.1 to 237.5 um, between the
                                                        array and the keep-out, M4 and M6
                                                        alternately
South  265 um  register port, 75 pins                   x 254.7 to 263.3 um, the east column,
                                                        M5 and M3 alternately
North  265 um  ``clk``, ``rst_n``, ``scan_en``, 24      x 97.0 to 135.4 um, west of the
               scan inputs and 24 scan outputs          keep-out, M5
=====  ======  =======================================  =====================================

The east column, 9.8 um wide between the array and the east edge, carries
the register port from its pins to the band; its paths keep their
one-period bound on ``reg_clk``. Each bank's ``clk`` pin is on its north
edge. The tree drives the pins from the band and balances the banks'
registers against the top's as in the landscape top; the clock script puts
each balancing buffer on the pin's outer side, which it finds from the
bank's orientation (north of an MX bank).

The bump columns move with the 265 um width: VSS at x 20 to 220 um and VDD
at 45 to 245 um, 50 um apart in each rail. No bump stands where its pad
covers no M7 strap of its rail, so the three bumps over the keep-out are
left out: 29 VDD and 28 VSS bumps remain. The east emit memories stand
about 22 um from the nearest VSS column, so the grid has a second VSS M7
strap in each 8.64 um pitch. Release 3.0's worst VSS drop, 1.849% against
the top's 1.9% share, was still at the east emit memory, and most of it lay
between the memory's M4 supply rails and the grid above them, which reached
them through only two M5 straps of each rail. Release 3.1 gives the three
emit memories M5 straps of both rails at twice the core's density (a 2.16 um
pitch), which puts more vias on their rails. Sign-off then reads 1.686% on
VSS and 1.515% on VDD, both at the banks, and no memory is the worst point
any longer (run R24).

Spare cells
~~~~~~~~~~~

Release 3.1 gives the portrait top islands of spare cells, so that a
later change to its logic can be made in metal alone. Every island holds
the same 13 cells, all from the approved list in RVT:

==========================  =====  ===========================================
Cell                        Count  Use in a change
==========================  =====  ===========================================
``INVx2``                   1      inversion, or a small repeater
``NAND2xp5``, ``NOR2xp33``  1, 1   any two-input function; with one input
                                   left tied, an inverter (NOR2) or a constant
``AND2x2``, ``OR2x2``       1, 1   masks and enables without a second gate
``AOI22xp5``, ``OAI22xp5``  1, 1   a two-way select or a masked compare
``XOR2x2``, ``XNOR2x2``     1, 1   parity, compare and count bits; ``x2`` is
                                   the weakest approved drive
``BUFx4``                   1      a repeater for a wire that a change
                                   lengthens
``SDFHx1``                  2      new state, in the scan chains
``TIELOx1``                 1      holds every spare input low
==========================  =====  ===========================================

Every input of an island, the flops' ``D`` included, is tied to its
``TIELOx1``, and every gate output is left open. The flops' outputs feed
their scan chains.

The islands stand on a grid of about 25 um over the three regions of the
top that hold its logic: the north band (west of the keep-out, 8 by 4
points), the corridor under the keep-out (2 by 1) and the east column (1 by
9). That gives 43 islands and 559 cells, 1.90% of the base's 29,444
placed cells as sign-off counts them (1.62% with the taps), and every logic cell of
the three regions lies within 20 um of an island (18.7 um at worst on the
routed base, run R24). No island stands in the keep-out, in a channel
between the banks or over a memory's halo. The islands of this top must
hold under 600 cells and under 2.0% of its placed cells. The channel
between the bank rows has none, so a change to its cells is out of reach
of a metal-only change. It holds the south banks' port and balancing
buffers under the top's tightest routing, but the placer also put 3,455
logic cells of the top there, 494 of them scan flops, some of the register
core's among them (run R24). The derivative's top gives that channel
islands, under bounds of its own (see Wide-accumulator derivative), and so
does the landscape top from release 5.0 (see Spare cells of release 5.0).

The placement stage hangs an island's flops on the clock of most of the
16 scan flops nearest to it: ``clk`` for 36 islands and ``reg_clk`` for 7,
in release 3.1 and in the base rebuilt for release 5.0. In release 3.1 the 7
on ``reg_clk`` stood in the east column below y 160 um, where the register
port's logic lies. The flops are stitched into the chains of their clock,
and no chain ends on a spare flop, whose output would meet its scan port
with no buffer. The 86 spare flops are counted in the scan shift check.

Release 5.0 lays the portrait base out again on the bank with islands, and
its placement stage makes the islands after the timing-driven placement,
as ``kva_top_wide`` does. That placement moves the register port's flops
by up to 100 um, so an island made before it can take the clock of flops
that then leave. The chains are stitched after the islands. Each cell is
placed on the free sites nearest to its grid point and fixed, because the
detailed placement, repair and the tree's legalization that follow move
any cell that is only placed. The gates and tie nets are also marked
dont_touch, and the flops are not, because the tree builder stops on a
dont_touch flop. The floorplan check recomputes the grid and holds the
count, the mix, the fixed status, the regions, the 20 um rule and the
clock rule above. Its spare flops are balanced by the tree like any
register.

Release 3.1's layout made its islands after the first global placement
and before the timing-driven placement, which then moved flops away from
some islands. Its check therefore judged an island's clock by the scan
flops within 25 um alone. That looser rule held only the released layout
and is gone with it. The rebuilt base is judged by the 16 nearest scan
flops at any distance, as the derivative top is.

The first metal-only change, ``kva_top_tall_eco``, uses four spares of
the ``clk`` island nearest to the stall register (see the integration
notes).

Power
-----

The bank's grid has M1 rails and straps up to M6, with its supply pins on
M6. The top's grid uses M8 and M9 and drops through M7 into the banks' M6
straps and the top's cells. Its M8 and M9 straps are 2.0 um wide at a
10 um pitch. M7 has 0.544 um straps in an 8.64 um pitch, with two VDD
straps and one VSS strap in each pitch, because VDD has fewer bumps and
its drop at the east memory column was above the top's share with one. The top is fed at bump points on M9 at a 50 um pitch, each
taken as a 16 um pad on the straps under it. Each rail has its own
lattice, offset from the other by half a pitch in both directions, and the
columns of both are centred on the die with VSS on the outer ones, so that
both rails have a column over the east memory column. No pad overhangs the
die. The static drop limit of 3% per rail is split as 1.0% in the bank and
1.9% at the top, because the drops of the two levels add. Memories count 3.0
mW for each 256x128, 1.8 mW for each 256x64 and 1.5 mW for each two-port.

A level's logic power is the sign-off run's ``power_mw`` less its
``macro_power_mw``. In the bank, ``macro_power_mw`` holds the six memories.
At the top it holds the five queue memories and the four banks, each bank
counted at the ``power_mw`` of its own sign-off run, so the top's logic
power is its own cells' alone. Release 2.0 may spend power and area for
speed, but not past release 1.1: each level's cell area stays at most its
release 1.1 figure, and its power and logic power at most the release 1.1
figure times 1000/900, which is the same energy per cycle. These are goals
of the sign-off configurations.

Sign-off takes the memories at the figures above, which are those of
900 MHz, and the logic at the 1 GHz workload's activity. Static drop is
linear in current, so sign-off's drop times 1000/900 bounds the drop with
the memories at 1 GHz too. The bank's and the top's drops, each scaled so,
must add up to less than 3% on each rail (``make drop-bound``).

Cells
-----

Every level uses only the approved cell list, which a script derives from
the installed Liberty files at build time. It removes the full-adder,
half-adder and majority cells, the AND-OR-invert and OR-AND-invert cells of
more than four inputs, and the two weakest drives of the two-input XOR and
XNOR, in every Vt. SLVT is at most 32% of each level's logic instances,
counted without tap, fill and decap cells, which would dilute the share and
draw little leakage.

Budgets
-------

=================================  ==============================================
Path                               Budget at SS
=================================  ==============================================
Flop to flop                       1,000 ps less 33 ps uncertainty, about 30 ps
                                   skew, 140 ps scan-flop overhead and 5%
                                   derate: about 760 ps
Memory read to select register     240 ps read, 40 ps wire, 130 ps compare,
                                   60 ps way choice, 90 ps fan-out, 50 ps
                                   select: about 610 ps
FP32 add stage                     normalize is the longest, about 500 ps
Last FP register to write data     round increment about 265 ps plus 50 ps
                                   memory setup
Ingress port to first flop         500 ps
Flop to spill or emit port         440 ps
Bank port, each side               350 ps (35% of the period)
Bank boundary, flop to flop        about 200 ps (120 um of M7 and buffers)
=================================  ==============================================

The port budgets stay in absolute time at 1 GHz, because the wire to the
egress and the neighbours' logic do not get faster with this block. The
ingress streams get 500 ps from outside and the egress streams 560 ps, so a
path from an ingress port has 500 ps to its first flop, and a spill or emit
output has 440 ps from its clock, both before uncertainty and derate. The
111 ps that the period loses all come out of the inside of these paths,
while a flop-to-flop path loses them against 865 ps at 900 MHz. Each side
of a bank port keeps 35% of the period in the bank's own constraints.

Size
----

The requirements estimate 22,000 cells per bank and 18,000 at the top,
about 106,000 placed cells in all. The first synthesis (run R01) gave
about 12,000 cells per bank (12,077) and 20,600 at the top with
``DISPATCH_DEPTH`` 2 (20,631, and 22,052 at a depth of 3), so the depth is
2, the one nearest the estimate. The bank's logic is the
704-bit compare and select, four FP32 lanes and about 3,800 flops, and no
more is needed. Layout then adds scan-enable and port buffers, the clock
trees, hold cells and repair buffers, which bring the engine to the
requirements' total.

Release 2.0 (release run R21) holds these counts, with releases 1.1
(release run R15) and 1.2 (release run R18) beside it:

=====================================  =========  ============  ===========  ===========  ===========
Figure                                 Estimate   Synthesized,  Placed, 1.1  Placed, 1.2  Placed, 2.0
                                                  2.0
=====================================  =========  ============  ===========  ===========  ===========
``kva_bank``, each                     22,000     12,177        17,329       14,855       15,136
``kva_top`` with the ECO, banks        18,000     20,970        38,273       28,897       29,264
left out
Engine (four banks and the top)        106,000    69,678        107,589      88,317       89,808
=====================================  =========  ============  ===========  ===========  ===========

The portrait top of release 3.0 places 29,055 cells from the same
synthesis (20,970), so its engine holds 89,599 placed cells (run R22).
Release 3.1's portrait base places 29,444, the 559 spare cells among them,
so its engine holds 89,988 (run R24).

Placed counts leave out fill, decap and tap cells, as the sign-off command
counts them. The sign-off command's ``all_levels_cells`` figure counts the
synthesized logic of every level without buffers and tie cells, 69,644 in
release 2.0 (12,171 per bank and 20,960 at the top). Nothing was added to
reach an estimate. The locked cell figures (44,000 and 36,000) are ceilings
at twice the estimates.

Releases 1.1 and 1.2 synthesized the same logic. Release 1.1 placed
19,272 more cells than 1.2: at the top 5,623 buffers of the router's
crosstalk repair, 5,307 buffers of timing-driven placement and 5,079 hold
cells, and 3,780 hold cells in each bank (run R16). Release 1.2 turns that
crosstalk repair off, estimates wires from the extraction rules and repairs
hold only on the global and the extracted routes (run R17). Release 2.0 is
synthesized and laid out for 1,000 ps, which adds 135 synthesized cells in
each bank and about 1,500 placed cells in the engine. It leaves 4,681
repair buffers and 2,782 hold cells at the top and 1,511 hold cells in each
bank. The engine therefore places about 16,200 cells fewer than the
requirements' estimate of 106,000.

Release 1.1 added ``INGRESS_STALLS`` to the top by an ECO (run R14), and
releases 1.2 and 2.0 apply the same ECO to their own tops. In release 2.0
it adds 593 cells (the new cones, 33 scan flops and their leaf driver, and
repair cells, some of them buffers on the start's nets) and removes the 192
cells of the old read-data cone.

Wide-accumulator derivative
---------------------------

Release 4.0 is a derivative of the engine on other memories. Each bank keeps
the sums of its four ways in two ``fakeram7_256x256`` memories, two ways to
a word, instead of four ``fakeram_256x128``. The engine then has 21 SRAM
macros instead of 29 (four in each bank and five at the top), in about the
same memory area. The derivative has two levels of its own:

=================  ==========================================================
Level              Content
=================  ==========================================================
``kva_bank_wide``  the bank on the wide memories; the module and its views
                   carry this cell name
``kva_top_wide``   the portrait top of release 3.1 (module ``kva_top``) on
                   four ``kva_bank_wide``
=================  ==========================================================

Its function is that of the portrait top's metal-only revision, with both
stall-counter patches, made in the base layers. Both levels are built from
the one source tree. The define ``KVA_WIDE_ACCUMULATORS`` selects the
derivative, and it is set in each level's design file and by the synthesis
script for these two levels. Without it the sources elaborate as before:
the synthesized netlists of ``kva_bank``, ``kva_top`` and both patched tops
were byte-identical to those of release 3.1's commit when compared with
``cmp``.

Memories
~~~~~~~~

==========================  =====================  ===========================================
Memory                      Macro                  Word
==========================  =====================  ===========================================
key                         ``fakeram_256x128``    as in ``kva_bank``
meta                        ``fakeram_256x64``     as in ``kva_bank``
A (``g_accumulator[0]``)    ``fakeram7_256x256``   way 0 sums at [127:0], way 1 at [255:128]
B (``g_accumulator[1]``)    ``fakeram7_256x256``   way 2 sums at [127:0], way 3 at [255:128]
==========================  =====================  ===========================================

======================  ==========================================================
Figure                  ``fakeram7_256x256``
======================  ==========================================================
Size                    33.25 by 84.0 um (2,793 um2)
Words                   256 of 256 bits, one port
Clock to output         218 ps
Setup and pin layer     those of ``fakeram_256x128`` (M4, pins on one edge)
Pins                    525 on one 84 um edge, against 269 on the
                        ``fakeram_256x128``
Write                   no bit write enable, so every write writes all 256 bits
======================  ==========================================================

The bank's memory area is 2 x 2,793 + 1,404.5 + 702.2 = 7,692.7 um2,
against 7,724.6 um2 in the released bank.

The requirements give no power figure for the ``fakeram7_256x256``. The
specification's figure is linear in word width through the requirements'
two 256-word figures (3.0 mW at 128 bits and 1.8 mW at 64 bits), which is
0.6 mW plus 18.75 uW per bit, and so 5.4 mW at 256 bits. The level's limits
take this figure for the power estimate and the drop. The memories' Liberty
files give every fakeram the same access energy whatever its width, so any
difference in power that comes from the Liberty part is a property of those
models. No saving is claimed from it.

Partner write
~~~~~~~~~~~~~

The read slot reads all four memories at the set, as in ``kva_bank``. The
tag stage selects the chosen way's sums as before, and also the sums of its
partner, way (chosen way XOR 1), which is the other half of the same word.
The chosen way is the hit way, the allocated (free) way or the sweep's way.
The partner's 128 bits ride the tag, count, word and write stages under
those stages' clock gates, which takes 4 x 128 = 512 flops in each bank.
The write word holds the new sums in the way's half and the partner's sums
from the read in the other half. Memory A is written for ways 0 and 1, and
memory B for ways 2 and 3.

The partner's sums are still current at the write. The set hazard check
(``later_valid`` and ``later_set`` in the issue stage, over the tag, count,
word and write stages) holds any pair to the set until the write of the
earlier pair is done, so no pair writes the word between the read and the
write. Only pair writes touch the accumulators. The clear writes the meta
memory alone, a sweep writes the meta word alone (``word_accumulator_write``
is set only for a pair that is not spilled), and a spilled pair writes
nothing.

The sign-off configuration of ``kva_bank_wide`` plants two faults of the
partner write, one that drops the partner's half and one that takes the
partner from the other memory, and the bench must fail on both.

Flops and scan
~~~~~~~~~~~~~~

=============================  ======================  ==================================
Figure                         ``kva_bank``, 4.0       ``kva_bank_wide``
=============================  ======================  ==================================
Registers at synthesis         3,783                   4,295
Scan flops, placed             3,781                   4,293
Spare-island flops             none                    26
Chains                         four, up to 946 flops   four, of 1,079, 1,080, 1,080 and
                                                       1,080 flops
Bound per chain                1,000 flops             1,100 flops
One load at the 10 ns shift    9.46 us                 10.80 us (11 us at the bound)
=============================  ======================  ==================================

The placed figures of ``kva_bank_wide`` are those of R29. The derivative
keeps four chains, so the ports of ``kva_bank_wide`` are those of
``kva_bank``. The bound of 1,100 flops a chain is for ``kva_bank_wide``
alone, and the top's own chains keep the bound of 1,000.

Bank floorplan
~~~~~~~~~~~~~~

The four memories stand in one row along the north edge, west to east: A
(MY), a 10.2 um channel, key (R0), meta (MY, abutting the key), an 8.18 um
channel and B (R0). Each wide memory faces a narrow one:

=========  =======  ==========  ============================
Channel    Width    Pins        Memories
=========  =======  ==========  ============================
first      10.2 um  about 794   A (525) and key (269)
second     8.18 um  about 666   meta (141) and B (525)
=========  =======  ==========  ============================

Facing A with B would put 1,050 pins in one channel, twice the densest
channel of ``kva_bank`` (538). Because key and meta now face different
channels, the tag compare spans both.

Both arrangements were judged at global route in R27, and both had a router
overflow of 0. The channel figures are the share of vertical tracks (M3 and
M5) used in each channel, on a congestion map with 2 um tiles:

=======================  ===================  =======  ======  ======
Arrangement              Channel              Width    Worst   Mean
=======================  ===================  =======  ======  ======
A, key, meta, B          A and key            10.2 um  98%     51%
A, key, meta, B          meta and B           8.18 um  95%     43%
A facing B               key and meta         6.38 um  77%     39%
A facing B               A and B              12 um    110%    57%
=======================  ===================  =======  ======  ======

==============================================  ===============  ===========
Figure (R27)                                    A, key, meta, B  A facing B
==============================================  ===============  ===========
Worst tile of the whole map, 5 um tiles         80%              92%
Setup after the tree's repair at SS             +164.3 ps        +112.4 ps
==============================================  ===============  ===========

The first arrangement is kept. Its worst channel tile stays under 100% and
it has 51.9 ps more setup, while facing A with B takes the worst tile of the
A and B channel to 110%.

The outline keeps the released width and the pin positions on the south
edge. The band under the memories grows from 14.8 to 18.7 um for the cell
area, so the bank is 4.05 um taller than the released 120.53 by 100.98 um:

=======================  ==============================================  ===================
Figure                   Derivation                                      Value
=======================  ==============================================  ===================
Row width                2 x 33.25 + 2 x 16.72 um memories, 10.2 and     118.32 um
                         8.18 um channels
Core width               the row on the 0.054 um site grid               118.37 um
Core height              84 um memories + 18.7 um band, on 0.27 um rows  102.87 um
Die                      core + 2 x 1.08 um margin                       120.53 x 105.03 um
                                                                         (12,659 um2)
Memory area              2 x 2,793 + 1,404.5 + 702.2 um2                 7,692.7 um2
Free area                118.37 x 102.87 - 7,693 um2                     about 4,484 um2
Cell area at 53%         0.53 x free area                                about 2,377 um2
=======================  ==============================================  ===================

Utilization, counted as in the released bank, is 53.0% at placement (2,377
um2 over 12,177 - 7,693 um2, R27), and 52.9% once the space under the meta
memory holds islands too (R29).

Both outlines of the derivative are goals of the locked limits from its RTL
freeze: ``die_area_um2`` at most 12,660 um2 for ``kva_bank_wide`` (R29
measured 12,659 um2) and at most 84,300 um2 for ``kva_top_wide`` (R29
measured 84,270 um2, the portrait top's 265.0 by 318.0 um, which the
corridor's count and global route left unchanged).

Top on the wide banks
~~~~~~~~~~~~~~~~~~~~~

``kva_top_wide`` is the portrait top of release 3.1 on the wide banks. It
keeps the 265.0 by 318.0 um outline, the 63.6 by 79.5 um keep-out at the
north-east corner, the pins but for the egress span, the bumps (the same 29
VDD and 28 VSS), the MX banks from (3, 3) with 10 um channels, the north
band, the corridor and the east column. The taller banks end the array at
y 223.06 um instead of 215.0 um, so the corridor under the keep-out (x
201.4 to 263.9 um, up to the keep-out at y 238.5 um) is 15.44 um tall
instead of 23.5 um. The egress pin span moves to y 223.5 to 237.5 um, with
162 pins on each of M4 and M6 at about 86 nm.

=================================  ===============================================  ==========
Track count                        Derivation                                       Value
=================================  ===============================================  ==========
Corridor, horizontal tracks        15.44 um of M2 (7 tracks a 0.27 um row, one on   about 604
                                   the rail), M4 (48 nm) and M6 (64 nm, 18% under
                                   straps): about 863, derated by 0.7
Corridor, wires through its west   as in the portrait top                           about 565
entrance
Share of the corridor's tracks     565 / 604, against 565 / 920 (61%) in the        93%
                                   portrait top
=================================  ===============================================  ==========

The corridor was judged at global route in R28, which had a router overflow
of 0. The shares are horizontal, on a congestion map with 2.5 um tiles:

=========================================  ================  =================
Figure                                     ``kva_top_wide``  Release 3.1's
                                           (R28)             portrait top
=========================================  ================  =================
Corridor, mean share                       77%               50%
Corridor, worst tile                       99%               90%
Channel between the rows, mean share       30%               38%
Channel between the rows, worst tile       113%              124%
Setup after the tree's repair at SS        +21.7 ps          +24.4 ps
=========================================  ================  =================

The egress output registers were left where the placer put them (160 of
the 192 emit output registers and 13 of the 128 spill output registers
stand in the corridor), and the outline did not grow. In so narrow a
corridor the router ran wires with their centre lines within 0.1 um of the
keep-out's south edge, so the keep-out's routing obstructions of this top
reach 0.1 um beyond its edges.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels take release 3.1's 13-cell mix (see Spare cells) on a grid of
about 25 um. The islands are made before the chains are stitched, and every
cell is fixed, as in the portrait top. The floorplan check holds the
islands of both levels and judges each island's clock by the 16 scan flops
nearest to it, at any distance.

In ``kva_bank_wide`` the grid covers the band (5 by 1), both memory
channels (1 by 3 each) and the space under the meta memory, which is 42 um
tall (1 by 2), which gives 13 islands and 169 cells. Their flops are on
``clk`` in the bank's four chains, and every logic cell has an island
within 15.1 um (R29).

In ``kva_top_wide`` the islands are made after the timing-driven
placement. That placement moves the register port's flops by up to 100 um,
so islands made before it took the clock of flops that then left (R28).
46 islands are on ``clk`` and 7 on ``reg_clk``.

In ``kva_top_wide`` the channel between the bank rows is a fourth region,
and the only channel between banks that holds islands, so its cells are in
reach of a metal-only change in this top:

=================================  ========  =======  =====
Region                             Grid      Islands  Cells
=================================  ========  =======  =====
North band                         8 by 4    32       416
Corridor                           2 by 1    2        26
East column                        1 by 9    9        117
Channel between the bank rows      10 by 1   10       130
All                                          53       689
=================================  ========  =======  =====

The islands of this top must hold under 700 cells and under 2.5% of its
placed cells. They hold 2.36% of sign-off's 29,242 placed cells (R29), and
every logic cell of the four regions has an island within 17.1 um.

Goals of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``kva_bank_wide`` keeps the released bank's period and power goals. Its
cell area and logic power goals are the released bank's times 1.12455, the
ratio of synthesized standard-cell area, derivative to released, at the
first synthesis (1,910.90 against 1,699.26 um2, macros excluded). Each
product is rounded down:

====================  =============  =================================
Goal                  Limit          Derivation
====================  =============  =================================
``period_ns``         1.0            the released bank's
``power_mw``          40.7149 mW     the released bank's
``logic_power_mw``    5.3476 mW      4.7554 mW x 1.12455
``cell_area_um2``     2,638.7 um2    2,346.48 um2 x 1.12455
====================  =============  =================================

Each limit is a maximum. The bank's ``macro_power_mw`` holds its four
memories. ``kva_top_wide`` keeps the goals of the portrait top.

Metal-only revision of the wide bank
------------------------------------

Release 4.1 makes the derivative's NaN sum ``0xFFC00000``, the default NaN
of the host processors, in place of ``0x7FC00000``. A NaN is made where it
was made before, and every other sum keeps its value and sign. The change
is made in metal alone on the routed ``kva_bank_wide``. It gives two
levels:

======================  ==========================================================
Level                   What it is
======================  ==========================================================
``kva_bank_wide_eco``   the routed ``kva_bank_wide`` with the change in M1 to M4
                        and V1 to V3; its views keep the cell name
                        ``kva_bank_wide``
``kva_top_wide_eco``    the routed ``kva_top_wide``, unchanged, on four banks of
                        the revision
======================  ==========================================================

The NaN sum of every level is given in the Fruitage-KVA interface, section
FP32 addition. The RTL change is ``eco/nan_sign.patch``, which make applies after
both stall-counter patches to a copy of its own (``make eco-nan-src``).
The patch also gives the bench copy's model the new value and a directed
test, ``+nan_lanes``, which runs after the ``order`` test because a level's
bench holds at most 12 runs.

Change in the netlist
~~~~~~~~~~~~~~~~~~~~~

Each lane's sign register (``u_update.g_lane[N].u_add.out_trunc[31]``)
takes its old input XNOR the inverted output of the lane's NaN flag
(``add_nan``). The old input is low whenever the flag is set, so the gate
passes it while the flag is clear and gives a set sign for a NaN. Sign-off
proves the routed netlist equal to the synthesis of the patched copy. Each
lane takes the XNOR2 of the ``clk`` island nearest its sign register:

======  ========  ========================  =======================
Lane    Island    Distance to the register  Spare taken
======  ========  ========================  =======================
0       spare_00  13.1 um                   ``spare_00_xnor2``
1       spare_03  9.1 um                    ``spare_03_xnor2``
2       spare_12  4.8 um                    ``spare_12_xnor2``
3       spare_04  8.1 um                    ``spare_04_xnor2``
======  ========  ========================  =======================

The connection list (``flow/lib/eco_nan.tcl``) names 16 nets,
four a lane: the new input of the sign register, its old input, the NaN
flag's output and the island's tie net. No cell is added, removed, moved
or resized, and no flop is taken, so the scan chains stay those of the
base.

Changed masks
~~~~~~~~~~~~~

The ECO stage routes only the nets that the list names, on M1 to M4, and
holds every other wire. The changed masks were measured by sign-off's
frozen check on a copy of the revision's configuration that also holds M1
to M4 and V0 to V3 (``make wide-eco-masks``, R32):

=====================  =======================================
Layers                 Changes against ``kva_bank_wide``
=====================  =======================================
M1, V1                 13 each
M2, M3, V2             16 each
M4, V3                 11 each
V0 and below           none (cells and fill, ``base_layers``)
M5 to M9, V4 to V9     none (held by the revision's frozen check)
=====================  =======================================

The engine's changed masks are therefore those of the four banks alone, M1
to M4 and V1 to V3 inside the bank outlines. The top's own layers do not
change.

Views of the revision
~~~~~~~~~~~~~~~~~~~~~

Every view of ``kva_bank_wide_eco`` is written from its own routed
database: the abstract, the timing models and latency files at SS, TT and
FF (one session a corner), the netlist, the parasitics and the GDS. The
top revision keeps the base's layout, which sign-off holds to the
abstract it was laid out with, so the revision's flow stops unless its
abstract equals the base's byte for byte. It does (R32).

The timing models keep every pin and arc of the base's. The port-by-port
comparison (``make wide-eco-liberty-compare``) finds 363 of 379 pins with
a different value, by at most 2.22 ps at SS, 1.30 ps at TT and 0.87 ps at
FF, in each case on ``result_data[166]``. The mean register clock arrival
in the latency files is unchanged (165.2, 123.6 and 100.5 ps).

Spare cells of release 5.0
--------------------------

Release 5.0 gives the released bank ``kva_bank`` and the landscape top
``kva_top`` islands of spare cells, so that a later change to any shipping
level can be made in metal alone, in the four bank instances of every top
as well as in the landscape top's own logic. Every island holds release
3.1's 13-cell mix (see Spare cells), with each input tied to its
``TIELOx1``, each gate output open and every cell fixed. The function, the
RTL, the ECO patches, the constraints, the outlines, the pins, the memories
and the locked limits are those of release 4.1.

======================  ==========================================================
Level                   Release 5.0
======================  ==========================================================
``kva_bank``            new base with 16 islands
``kva_top``             new base with 55 islands, on the new bank
``kva_top_eco``         release 1.1's ECO stage on the new routed ``kva_top``
``kva_top_tall``        the portrait base, laid out again on the new bank
``kva_top_tall_eco``    release 3.1's revision on the new portrait base
``kva_bank_wide``,      held as released in 4.1
``kva_top_wide``,
``kva_bank_wide_eco``,
``kva_top_wide_eco``
======================  ==========================================================

Bank islands
~~~~~~~~~~~~

The bank's regions are found from the placed memories by the region finder
of ``kva_bank_wide``, which both banks now read
(``flow/lib/bank_spares.tcl``). The grid keeps the shared pitch of about
25 um:

=================================  =======================  =====  =======  =====
Region                             Extent                   Grid   Islands  Cells
=================================  =======================  =====  =======  =====
Band along the port edge           118.4 by 14.8 um         5x1    5        65
Channel, accumulators 0 and 1      x 17.8 to 23.8 um        1x3    3        39
Channel, key and meta              x 57.2 to 63.2 um        1x3    3        39
Channel, accumulators 2 and 3      x 96.7 to 102.7 um       1x3    3        39
Under the shorter meta memory                               1x2    2        26
All                                                                16       208
=================================  =======================  =====  =======  =====

The 32 spare flops are on ``clk`` and in the bank's four chains. The
placement stage makes the islands after the first global placement and
before the chains are stitched, so the chains take the spare flops like any
other. The floorplan check holds the bank to these bounds:

=======================================  ===============  ==================  ===========================
Figure                                   Bound            Placed (R35)        Routed (R36)
=======================================  ===============  ==================  ===========================
Spare cells                              under 220        208                 208
Share of placed cells                    under 1.5%       1.33% of 15,633     1.19% of 17,413 with fill
Worst logic cell to its nearest island   within 20 um     14.0 um             14.0 um
Flops a chain                            at most 1,000    about 953
                                                          (3,813 on four)
=======================================  ===============  ==================  ===========================

Each memory channel was judged at the global route of the clock-tree stage
with its islands in place (R35). The router's overflow was 0. The shares
are the worst 5 um tiles of the channel:

=====================================  ======================  ======================
Channel, vertical / horizontal worst   Release 4.0             Release 5.0 (R35)
=====================================  ======================  ======================
Accumulators 0 and 1                   70% / 55%               72% / 60%
Key and meta                           58% / 49%               56% / 45%
Accumulators 2 and 3                   58% / 54%               62% / 58%
=====================================  ======================  ======================

No channel came near its capacity, so every island stands on its grid point
and no logic cell is out of reach. A level may move an island along its own
channel by an offset named in its settings (``spare_offsets``), and the
floorplan check then moves that grid point by the same offset. An island
never moves into another region. ``kva_bank`` names no offset.

The bank's spare flops are balanced by the clock tree like any register.
On the placement with islands the tree builder made leaves of 2 to 25
registers and a tree two levels deeper than release 4.0's, which took the
bank over its logic power goal. Taken off the balancing, the spare flops
left the tree at 328 buffers, so they were not the cause. The builder now
fills each leaf of the bank's tree with up to 32 registers
(``-sink_clustering_size 32``, for ``kva_bank`` alone):

===================================  ===========  ======================  ======================
Figure                               Release 4.0  Builder's leaves (R35)  Leaves of 32 (R35, R36)
===================================  ===========  ======================  ======================
Clock-tree buffers                   165          332                     192
Register latency, clock-tree stage   -            221.5 to 232.2 ps       177.4 to 203.1 ps
Logic power (goal 4.7554 mW)         4.634 mW     4.9866 mW               4.733 mW
===================================  ===========  ======================  ======================

The bank was signed off with the new tree in R36:

==========================  ======================  ==================
Figure                      Goal or limit           R36
==========================  ======================  ==================
Setup, SS                   at least 0              +148.4 ps
Hold                        at least 0              +4.1 ps
Logic power                 at most 4.7554 mW       4.733 mW
Cell area                   at most 2,346.48 um2    2,231.6 um2
SLVT of logic instances     at most 32%             7.10%
==========================  ======================  ==================

The bank's abstract is byte for byte that of release 4.0, whose checksum is
recorded with R30. The rule that writes the bank's views stops the flow on
any difference, and ``bank-abstract-fails`` shows it refusing an abstract
with one pin moved by a grid step. The timing models differ from 4.0's in
the axes of every table, because the model writer takes its index points
from the layout. They are compared with ``scripts/liberty_compare.py
--resample``, which reads each table at 4.0's index points, interpolated
within the axes and extrapolated past their ends. The mean register clock
latency moves as follows:

==========  ==================  ==================
Corner      Release 4.0         Release 5.0 (R36)
==========  ==================  ==================
SS          155.6 ps            162.5 ps
TT          116.8 ps            122.2 ps
FF          95.4 ps             99.6 ps
==========  ==================  ==================

Some outputs, ``result_data[29]`` and ``scan_out[3]`` among them, are
driven by a weaker cell in the new layout, an ``INVx1`` where release 4.0
had a ``BUFx2`` repair buffer, and their ``max_capacitance`` falls from
92.16 to 46.08 fF. The largest change of a setup constraint is -145 ps at
``pair_data[62]`` at SS, which is easier for the top. The largest change of
a hold constraint is +71 ps at ``pair_valid``, read by extrapolation.

Landscape top islands
~~~~~~~~~~~~~~~~~~~~~

The landscape top has four regions, found from the placed banks and the
keep-out. Each region takes the grid with the fewest islands that keeps
half a grid cell's diagonal within 18 um, which is the 20 um reach less
the 2 um that an island may stand off its grid point. A tie goes to the
grid with fewer rows. The top's own settings derive the grid, and the
floorplan check calls the same procedure on the regions that it finds. The
portrait and wide tops keep the shared 25 um pitch.

=================================  ============================  =====  ===============  ==========  =======
Region                             Box (um)                      Grid   Pitch (um)       Worst (um)  Islands
=================================  ============================  =====  ===============  ==========  =======
South strip                        1.08-254.06 x 1.08-48.83      10x2   25.30 x 23.88    17.39       20
East column, under the keep-out    254.06-316.87 x 1.08-198.75   3x7    20.94 x 28.24    17.58       21
Channel between the bank rows      3.02-254.06 x 149.81-159.81   8x1    31.38 x 10.00    16.47       8
Channel between the bank columns   two halves, 9.98 x 100.98     1x3    9.98 x 33.66     17.55       6
=================================  ============================  =====  ===============  ==========  =======

The worst column is half the diagonal of a grid cell. The strip shows the
derivation. It is 47.75 um tall, so one row would leave points 23.9 um from
its island. Two rows of 23.88 um leave a half-width of up to
sqrt(18 x 18 - 11.94 x 11.94) = 13.5 um, so the 252.98 um strip needs 10
columns. Three rows would need 8 columns, 24 islands against 20.

The east column starts at the core's south edge, so that the strip stops at
the bank array. A strip out to the core's east edge would put a grid point
on the queue memories. The column's third grid column stands 0.5 um clear
of the memory stack's halo, and no island stands in the keep-out or over a
memory's halo.

==================================  ===============  ==================  ===========================
Figure                              Bound            Placed (R37)        Routed
==================================  ===============  ==================  ===========================
Islands                             -                55                  55
Spare cells                         under 850        715                 715
Share of placed cells               under 3%         2.13%               1.94% of 36,893 with fill
Worst logic cell to its nearest     within 20 um     17.2 um             17.4 um
island
==================================  ===============  ==================  ===========================

The routed figures are those of the top signed off in R38.

Both channels between the banks take islands. They were judged at the
global route of the clock-tree stage, in 2.5 um tiles, first on release
4.0's bank views (R37):

=============================================  ==============  ==============
Figure                                         No islands      Islands
=============================================  ==============  ==============
Router overflow                                0               0
Channel between the rows, horizontal mean      44%             39%
Channel between the columns (south), vertical  65% / 97%       56% / 91%
mean / worst
Channel between the columns (north), vertical  3% / 37%        4% / 44%
mean / worst
=============================================  ==============  ==============

On R36's bank the channel between the rows reads 39% mean horizontally and
the south half of the column channel 54% mean and 96% worst vertically,
with no overflow. No logic cell of the top is out of reach.

Of the 55 islands, 54 hang on ``clk`` and one (``spare_06``, by the
register port) on ``reg_clk``. The chains hold these flops:

==========================  ==================  ==============================
Chains                      ``kva_top``         ``kva_top_eco``
==========================  ==================  ==============================
``clk``, seven              922 to 950 flops    as ``kva_top``, but one chain
                                                of 967 with the ECO's 33 flops
``reg_clk``, one            77 flops            77 flops
==========================  ==================  ==============================

The placement stage of ``kva_top`` stitches the chains before the
timing-driven placement and makes the islands after it, as
``kva_top_wide`` does. Each spare flop is then spliced into a chain of its
clock, just before the chained flop nearest to it. Made late without the
early stitch, the islands cost 24 ps on ``emit_ready``, and a placement
without islands made the same way lost the same, so the order was the
cause. The timing-driven placement then ran without the scan chains and
put part of the emit queue's ready logic east of the memory stack.
Stitching every chain again after the islands lost 23 ps at the first
ingress port's ready flop instead. Setup at placement (R37):

=========================================================  ====================
Placement                                                  Setup
=========================================================  ====================
4.0's bank views, no islands                               +92.4 ps worst
4.0's bank views, islands late, chains stitched after      +68.7 ps on
them                                                       ``emit_ready``
4.0's bank views, chains early, spare flops spliced in     +93.3 ps worst
R36's bank, chains early, spare flops spliced in           +69.1 ps worst
R36's bank, no islands, release 4.0's order                +67.2 ps on the
                                                           same path
=========================================================  ====================

On R36's bank the worst path with islands runs from ``emit_ready`` into
``u_emit_queue.stored[5]``. The islands cost nothing there, and the bank's
new timing models moved the placement.

Clock trees of the tops
~~~~~~~~~~~~~~~~~~~~~~~

The tops' spare flops are balanced by the tree like any register. Balanced
as sinks, the landscape top's 110 spare flops, some 130 to 200 um from any
register leaf in the channels between the banks, make the whole tree about
49 ps later at SS than without islands (the top's registers at 371.7 ps
against 321.0 ps). That alone moves nothing, but the port budgets' reference
is the mean arrival of all ``clk`` registers, and in flat timing the banks'
registers count. The banks' clock pins are delayed until their registers
meet the top's on average, by the mean latency of the bank's timing model.
In the top the banks' registers sit about 10 ps later than that mean says,
and a last delay buffer of about 27 ps passed the target by 9 ps, so the
banks' registers ended 14 to 32 ps behind the top's. Flat timing's
reference then moved later than the one the flow and sign-off time with,
and flat timing missed on the egress ports (setup -3.2 ps into the spill
memory, hold -3.4 ps at ``emit_data``), while sign-off passed.

The landscape and portrait tops therefore add a bank clock delay buffer only
while a whole one still fits under the target. The banks' registers then
sit at 368 to 383 ps against the top's 376.7 ps at SS, and flat timing
passes (R38). A trial that took the spare flops off the tree and hung each
island's pair behind a buffer brought the registers to 333.2 ps, but left
the egress inputs with +2.1 ps at sign-off and the ECO'd top's new clock
leaf 41.3 ps from the register core's leaves, over its 30 ps budget, so it
was not kept. ``kva_top_wide`` keeps its released tree and bank delays.

Levels rebuilt on the new bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``kva_top_eco`` runs release 1.1's ECO stage on the new routed
``kva_top``. The stage writes the exception list again from the new base,
with the 196 start cells that the ECO removes, its 33 new flops and their
clock leaf. A trace of the base netlist from the D pins of the 32 changed
read-data registers (``u_reg_core.read_data``) through gates and buffers
finds every one of the 196 in that cone. The stage now sweeps dead nets by
name, each once, because a net listed twice stopped it on the new base. The
ECO's added cells are legalized onto free sites, no start cell moves and
no spare is taken, and the floorplan check on the ECO'd top holds every
spare tied.

``kva_top_tall`` is laid out again on the new bank. It keeps its 43
islands and 559 cells (``clk`` 36, ``reg_clk`` 7), now made after the
timing-driven placement (see Spare cells). Its routing keeps 0.1 um off
the keep-out's edges, as ``kva_top_wide`` does, because the rebuilt layout
put an M3 wire 45 nm under the keep-out's south edge.

``kva_top_tall_eco`` applies release 3.1's connection list as written. On
the rebuilt base the stall register's old input, a net from a repair
buffer about 44 um away, runs 16 um on M5, and that net loses the
register's D pin. The revision may therefore change M1 to M5 and V1 to V4,
and sign-off holds M6 and V5 and every layer above them to the base. Its
masks and figures against the new base are measured again in R38.

Levels held from release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run first holds the derivative levels to the layouts of
release 4.1, with references taken once on R34's build of commit 573c416:

=========================  =============================================================
Level                      Held by
=========================  =============================================================
``kva_bank_wide``          file checksum of the routed DEF
``kva_top_wide``           file checksum of the routed DEF
``kva_bank_wide_eco``      file checksum of the routed DEF
``kva_top_wide_eco``       hierarchical shape checksum of the GDS's top cell, because
                           every stream writes a time stamp into the GDS
=========================  =============================================================

``released-layouts-fails`` gives the cases that this hold must refuse.
Release 5.2 revises ``kva_top_wide_eco`` in metal and lays
``kva_top_tall_eco`` out anew, so neither is held from then on, and the
comparison of the wide top revision's own shapes with ``kva_top_wide``'s
GDS no longer applies.

Metal-only revision of the landscape part
-----------------------------------------

Release 5.1 brings the shipping landscape part's function level with the
portrait and wide parts, in metal alone on the islands of release 5.0:
release 3.1's ``INGRESS_STALLS`` rule, which leaves out the cycles in which
the core holds the ingress closed, in the top, and release 4.1's NaN sum
``0xFFC00000`` in each of the four banks. Every 5.0 and 4.1 level keeps its
function, netlist and layout.

======================  ==========================================================
Level                   What it is
======================  ==========================================================
``kva_bank_eco``        the routed ``kva_bank`` with the NaN change in M1 to M4 and
                        V1 to V3; its views keep the cell name ``kva_bank``
``kva_top_eco2``        the routed ``kva_top_eco`` with the counter change, on
                        four ``kva_bank_eco``
======================  ==========================================================

Both levels read the copy that the wide revisions read (``make
eco-nan-src``: release 1.1's and 3.1's stall-counter patches, then the NaN
patch), without the wide define, so their function is exactly that of
``kva_top_wide_eco`` on the landscape memories. Their synthesis is that
copy's, ``build/eco_nan/kva_bank/synth.v`` and
``build/eco_nan/kva_top/synth.v``, which sign-off's equivalence holds the
routed netlists to. The counter rule and the NaN sum of every level are in
the Fruitage-KVA interface, sections Registers and FP32 addition. The
portrait part keeps ``0x7FC00000`` on its 5.0 banks, which stays open.

Both revisions plant the same four faults, and the bench catches each: a
counter that counts a closed cycle, one that loses a back-pressure stall
next to a closed window, a lane that keeps ``0x7FC00000``, and the sign set
on an infinity that is not a NaN. Every fault rebuilds the NaN copy, since
the stall-counter copy alone would leave the bench on unfaulted code.

The bank revision
~~~~~~~~~~~~~~~~~

The change is that of the wide bank's revision (see Metal-only revision of
the wide bank), with the same connection list, now ``flow/lib/eco_nan.tcl``,
since it names its registers by RTL name. Each lane takes the XNOR2 of the
``clk`` island nearest its sign register (R40):

======  ========  ========================  =======================
Lane    Island    Distance to the register  Spare taken
======  ========  ========================  =======================
0       spare_01  8.8 um                    ``spare_01_xnor2``
1       spare_06  10.3 um                   ``spare_06_xnor2``
2       spare_14  11.5 um                   ``spare_14_xnor2``
3       spare_04  2.1 um                    ``spare_04_xnor2``
======  ========  ========================  =======================

No cell is added, removed, moved or resized, no flop is taken, and fill
stays as it is. Only the 16 nets of the list are routed, and M5, M6 and
every layer above, with V4 and up, are held. The measured changes are M1
(13), M2 (16), M3 (16), M4 (12), V1 (13), V2 (16) and V3 (12). The views
are written from the revision's own database. Its abstract equals release
4.0's byte for byte, and the flow stops on any difference. The models keep
every pin and arc of 5.0's bank and differ by at most 1.03 ps at SS, 0.64
ps at TT and 0.42 ps at FF (``result_data[154]``); the register latency is
162.6, 122.2 and 99.6 ps.

The top revision
~~~~~~~~~~~~~~~~

``kva_top_eco`` is the unpatched synthesis with release 1.1's ECO cells, so
release 3.1's list, which taps a cell of the portrait base's patched
synthesis, cannot serve it. Its own list (``flow/kva_top/eco_open.tcl``)
finds the tap on the start's layout: the one input net that the gates of
both stream ready registers share, the core's open signal inverted with
the core reset folded in (``net5923``). The change takes the inverter, a
flop, the NOR2 and the AND2 of the ``clk`` island nearest the stall
register, ``spare_04``, 8.9 um away; the ``reg_clk`` island by the register
port is never a candidate. The flop stays in its scan chain. The island
list is the routed ``kva_top``'s, whose FIXED islands release 1.1's ECO
leaves in place, because ``kva_top_eco``'s folder holds none.

The list names seven nets: three new ones, the tap and the flop's chain
net, which gain a pin, and the stall register's old input (``eco_net_65``)
and the island's tie net, which lose one. Release 1.1 routed
``eco_net_65`` on M2 to M6, so the change may touch M6 and V5, while its
new wires stay on M2 to M4. The measured changes are M1 (6), M2 (7), M3
(7), M4 (3), V1 (6), V2 (7), V3 (3), and one each on M5, M6, V4 and V5,
where ``eco_net_65``'s old vias leave; M7 and up and V6 and up are held by
the frozen check (R41).

The part's changed masks are therefore the top's M1 to M6 and V1 to V5
and the banks' M1 to M4 and V1 to V3 inside the four bank outlines.

``make release`` holds the routed DEFs of the five 5.0 levels to R39's
checksums and the derivative levels to R34's, and stops on any difference,
because a revision is valid only on the exact base that it was made on.

Register-port reset mend of releases 5.2 and 5.3
------------------------------------------------

Releases 5.2 and 5.3 mend three faults of the register core and port that
every shipping top had, and the shift constraints of every top.

- A ``reg_rst_n`` that fell after the core served a write dropped it. A
  served write, in CORE_WRITE and held neither by initialization nor, for
  a count write, by a running sweep, is now performed once through the
  reset; an unserved one is still dropped.
- The write's performance was qualified by both reset synchronizers'
  outputs, which assert asynchronously, and enabled registers that
  ``reg_rst_n`` does not clear (the job table, the seed, the sweep's job
  and threshold); the acknowledge level and read data were enabled with
  ``rst_n``, which does not clear them. The performance now carries no
  reset, and the acknowledge level and read data are enabled without the
  core reset.
- A request held high through ``reg_rst_n`` was taken again. The port now
  holds off a request that is high at the first ``reg_clk`` edge that sees
  its reset until ``reg_req`` has been low (``request_held``). A request
  raised later, even while the synchronized reset still runs, is taken once
  it ends, as the interface allows in the first cycle after a reset. The
  core's seen-low flop, which the port's hold-off replaces, goes.

The port's reset asserts between ``reg_clk`` edges and can reach two flops
on either side of one edge, so only one flop takes it at any edge:
``reset_seen`` while ``reg_req`` is low, after which it holds until the
reset ends, and ``request_held`` while ``reg_req`` is high and
``reset_seen`` is clear. A flop that misses the reset at one edge sees it
at the next, since the reset lasts longer. Every register that a
synchronized reset reaches without clearing it follows the same rule: at
any edge at most one of them depends on the reset. In the core these are
the state bits, of which at most one depends on ``reg_rst_n`` at an edge
and only while no write is served, and ``write_cut``, which depends on it
only while a write is served. ``make holdoff-phase`` lists these registers
in each shipping top and each bank and holds them to the expected ones, and
steps the port's reset in 1 ps across a ``reg_clk`` edge in a timing
simulation of the cells that it reaches, at SS, TT and FF, with a request
held high through it. The core's registers are argued here and not
simulated.

A flop (``write_cut``) marks a served write that the reset cuts, and such a
write raises no acknowledge level, since after the reset it would answer
the next request. The change is ``eco/reg_reset.patch``, with its bench
tests ``reset_cut`` and ``reset_held``, on two copies: after the NaN patch
(``make eco-reset-src``, landscape and wide tops) and after the
stall-counter patches (``make eco-open-reset-src``, portrait top).

=====================  ==============================================================
Level                  How it takes the mend
=====================  ==============================================================
``kva_top_eco2``       in metal, on the routed ``kva_top_eco``, with release 3.1's
                       counter (``flow/kva_top/eco_open.tcl`` and ``eco_reset.tcl``)
``kva_top_wide_eco``   in metal, on the routed ``kva_top_wide``
                       (``flow/kva_top_wide/eco_reset.tcl``)
``kva_top_tall_eco``   laid out anew with the portrait base's flow files
=====================  ==============================================================

In the landscape and wide tops each list feeds a gate's input from a spare,
or moves it to the net of another input of the same gate, so that no net
with wires above the layers that may change loses a pin: both resets'
nets run on M7 in ``kva_top_eco``. The landscape top takes the spares of
three islands, ``spare_04`` beside the counter's (a group may share an
island with an earlier one), ``spare_05`` and the ``reg_clk`` island
``spare_06``; the wide top those of ``spare_04``, ``spare_12`` and
``spare_49``. Both hold the hold-off and ``reset_seen`` in the two
``reg_clk`` spare flops of their port island, whose NOR2 with one input
tied low gives the reset inverted to an OAI22 before ``reset_seen``, and the
cut mark in a ``clk`` one. The portrait base has no spare island within
95 um of its register core, and a metal-only trial that drove 120 um wires
from spare gates missed setup by 1297.6 ps (R43), so the portrait part is
laid out again from the patched sources in each release.

The shift constraints of every top time ``scan_in[23]`` and
``scan_out[23]`` on ``reg_clk`` with the register port's budget, since
chain 23 shifts on ``reg_clk``, and cut hold between the clocks only inside
the block. The portrait flows' hold repair times that input on ``reg_clk``
too (``scan_inputs_on_chain_clocks``). The landscape flow keeps timing it
on ``clk`` in its repair, so that its released layouts rebuild as they
were; ``kva_top_eco2`` delays the input through a spare buffer, which lifts
its hold at FF from +2.8 to +23.2 ps (R43).

