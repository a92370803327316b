R22: the portrait top, from the first floorplan to sign-off
===========================================================

Commits 247c2fb to af8bc2f. The portrait top ``kva_top_tall`` lays out
module ``kva_top`` with the ``INGRESS_STALLS`` patch (the ECO build's
synthesis of the patched sources, 20,970 cells) in a 265 by 318 um outline
around the bank of release 2.0, unchanged. Each floorplan was judged at
placement and global route before any detailed route, from the flow's logs
(``build/tall/kva_top/*.log``) at SS, ``func`` mode. The flow ran at 8
threads; a whole pass from floorplan to routed layout took under six
minutes.

First floorplan, as planned
---------------------------

Die 265.0 by 318.0 um, keep-out 63.6 by 79.5 um from x 201.4 and y
238.5 um, banks MX from x 3 and y 3 um with 10 um channels, M7 kept off
bank 1 east of x 201.4 um. The five memories stood in two columns at the
band's east end from y 220.0 um, just above the banks' port edge: the
three emit memories next to the keep-out (x 191.96 um) and the two spill
memories 12 um west of them (x 171.60 um). Rows existed everywhere but
west of and below the array, which had placement blockages.

=============================  ===========
Stage                          Setup (ps)
=============================  ===========
Placed                         +56.5
Repaired after the tree        +39.1
Global route                   overflow
=============================  ===========

Global route overflowed. The router's own account: 1,191 nets had to
cross the edge of the channel between the bank columns (x 122.5 to
133.9 um, y 114.0 to 214.3 um) against 1,128 tracks, and 451 gcell edges
were short of tracks, 366 of them on M6. The tightest spot, 200% of what
detailed routing can fill, was at (120.8, 212.0) um, the north-east corner
of bank 0. The second cluster lay at x 199.5 to 200.1 um, y 226 to 238 um:
inside the east emit memory, where only M6 passes over it.

Causes, read from the congestion report and the placement picture:

- Repair had put a column of buffers into the channel between the bank
  columns. Each pulled a south bank's bus off M7 over the north banks into
  the channel, which has ten micrometres of every layer.
- The emit and spill memories stood in the height of the corridor
  (y 215 to 238.5 um). Every wire between the corridor and the band, bank
  1's 160 east pins, the egress and the register port, had to pass under
  them in 5 um or over them on M6 alone. This is T-1's case with the
  memory west of x 201.4 um instead of in the corridor.

Second floorplan: memories above the corridor
---------------------------------------------

The memories moved above the corridor, from y 239.6 um. The band is
102 um tall, so three columns: two emit memories next to the keep-out, the
third 12 um west, the two spill memories 12 um further west. A placement
blockage kept cells out of the channel between the bank columns.

Placed +64.2 ps, repaired after the tree +30.8 ps, global route without
overflow (tightest spot 117%) and +18.9 ps, repaired on the global routes
+9.2 ps. Detailed route left 318 violations, 296 of them at x 151.2 to
151.3 um, the pins of the spill column: M4 spacing, end-of-line and
shorts against the memories' supply rails beside the pins. The pins are
24 nm squares on the memory's west edge, and at x 151.24 um the nearest M5
track passed 20 nm inside the edge, 4 nm from the pin's east end, so the
vias met the rail 48 nm inside. The emit columns, whose tracks passed
through the middle of their pins, had one violation between them.

Third floorplan: memories on the M5 grid
----------------------------------------

Each memory column is now placed where an M5 track runs through the
middle of its pins (x 191.94, 171.54 and 151.14 um). Detailed route left no
violation, but the routed layout read -280.3 ps (TNS -2,173.9 ps) where the
global routes had read +19.6 ps. The worst paths ran from bank 2's
``result_data`` to the result merge through four inverters, the first an
INVx1 at (82.5, 109.6) um driving 52.5 fF with an 844 ps slew, the
others at x 121.3 to 124.7 um. The blockage in the channel between the
bank columns left two slivers of rows between it and the rows' end caps
(x 124.6 to 124.9 um and 132.1 to 132.4 um), and repair had filled them with
inverters that took the buses down the channel again.

Fourth floorplan: rows only where the router reaches a cell
-----------------------------------------------------------

Beside the bank rows and below the array, rows now stay only in the east
column; the channel between the bank rows keeps its rows for the south
banks' port buffers. Blockages west of the array and in the column channel
were dropped with their rows.

=============================  ===========  ==========
Stage                          Setup (ps)   Hold (ps)
=============================  ===========  ==========
Placed                         +81.9        -
Repaired after the tree        +18.8        -28.5
Global route                   +21.6        -29.8
Repaired on the global routes  +16.8        +10.0
Routed and extracted           +43.5        +10.1
Sign-off (R22)                 +46.9        +7.1
=============================  ===========  ==========

Global route: no overflow, tightest spot 118% at (107.2, 110.6) um in the
channel between the bank rows, 1.4% of the die above 100%. Usage by layer:
M2 8.9%, M3 13.2%, M4 17.2%, M5 10.7%, M6 16.6%, M7 6.5%. Detailed route:
no violation. Placed cells 31,564 against 33,757 in the second floorplan.

.. image:: images/R22-congestion.png

The congestion map (``make tall-congestion-map``) draws, for each 5 um
tile, the larger of the horizontal and the vertical share of tracks that
the global route's guides use, blue at 0%, green at 50%, yellow at 80% and
red at 100% or more; macros are outlined. It leaves the supply straps in
the capacity. The red tiles (14 of 3,392, up to 153%) straddle the north
banks' port edge and the south banks' port edge in the channel between the
rows, where a tile is mostly bank, whose M1 to M6 it takes off the
capacity, while the wires to the bank pins along its edge count in full;
the router, which counts per gcell, read no overflow and 118% at its
tightest gcell. The vertical share peaks at 97% at the foot of the channel
between the bank columns (x 125, y 110 um), where the south banks' buses
turn north; 6 tiles are over 80% on vertical layers and 32 on horizontal.

Track counts
------------

The corridor (x 201.4 to 263.9 um, y 215.0 to 238.5 um) has about 1,310
horizontal tracks on M2, M4 and M6, about 920 derated by 0.7, for about 565
wires through its west entrance: bank 1's 160 pins east of x 201.4 um, the
queue read data and controls to the egress registers (about 330) and the
register port (75). The channel between the bank rows has about 390
derated horizontal tracks for the 160 wires of bank 3 that run west. M7
over bank 1 west of x 201.4 um has about 730 free tracks for bank 3's 369
port wires. The specification gives the derivation.

Drop before routing
-------------------

Sign-off's drop check extracts routed nets, so it cannot read a placed
layout (``--only power,ir -D stage=2_place`` stopped with "extraction found
no routed net"). ``make tall-floorplan-drop`` reads the placed grid from the
sign-off bump points at TT, with each bank at its own sign-off power
(38.66 mW) and each memory at 1.5 mW, the standard cells at the default
activity (220 mW in all, against sign-off's 199.6 mW). It ran on the
fourth floorplan, the first that routed, placed and before routing; the
first three floorplans were not read for drop:

======================================  ==========  ==========
Layout                                  VDD         VSS
======================================  ==========  ==========
Placed fourth floorplan, estimate       1.714%      1.671%
Routed layout, same estimate            1.500%      1.686%
Routed layout, sign-off ``ir``          1.626%      1.849%
======================================  ==========  ==========

The estimate read the routed VSS drop 0.16 points low. Sign-off's worst
VSS drop is at the east emit memory (196.1, 253.5 um), 22 um from the
nearest VSS column: the second VSS M7 strap in each pitch holds it under
the top's 1.9% share, by 0.05 points. The grade bound (``make
drop-bound``) is 2.32% on VDD and 2.59% on VSS.

Sign-off
--------

``signoff run signoff/kva_top_tall.toml --record`` (14 min 38 s) gave
SIGNOFF PASS, 29 passed. Its first whole run had failed LVS and DRC: the
GDS merge had placed each mirrored bank a bank height off, because the
layout reader skipped the bank abstract's MACRO after its UNITS section and
took the bank as a cell of no size. The merge now reads a copy without
that section and stops on any master of no size (8b8ba14).

=================================  ====================  ====================
Figure                             ECO'd landscape top   Portrait top (R22)
                                   (R21)
=================================  ====================  ====================
Setup at SS                        +19.1 ps              +46.9 ps
Hold at FF                         +5.9 ps               +7.1 ps
Flat timing, setup / hold          +21.9 / +5.3 ps       +40.5 / +10.1 ps
Power / logic power                199.606 / 9.834 mW    199.636 / 9.744 mW
Cell area                          4,146.8 um2           4,132.1 um2
Placed cells                       29,264                29,055
Repair buffers (banks' buses)      4,681 (2,301)         5,281 (2,568)
SLVT of logic instances            1.33%                 4.67%
Drop VDD / VSS                     1.813 / 1.514%        1.626 / 1.849%
Grade bound VDD / VSS              2.53 / 2.21%          2.32 / 2.59%
=================================  ====================  ====================

The egress group has the least setup, +46.9 ps on ``emit_ready`` into the
third emit memory's read enable, against +18.2 ps at the landscape top
(``make path-groups PATH_GROUPS_LEVEL=kva_top_tall``, tables in
``R22-path-groups.rpt``): the ready pins now
lie about 70 um from the memories, and repair reached the read enables
through SLVT gates. Every group meets with at least +46.9 ps. Repair
buffers by bus, from the power breakdown: bank inputs 1,138 (1,007 at the
landscape top), bank results 1,430 (1,294), ingress 270 (261), egress 213
(42), register port 219 (75), internal 2,011 (2,002). The egress and
register-port buses run 60 to 250 um here, against 20 um and 30 um at the
landscape top. Hold cells: 2,109.

The coupling record (``make coupling-report``) read 303 nets on the 100
worst setup paths (slack 46.9 to 106.2 ps): median coupling share 39.7%,
largest 79.0%, and no net over 50% with under 30 ps of slack.

The placer put all 192 emit output registers in the corridor and 24 of the
128 spill output registers; the others stand just west of its entrance,
between y 227 and 238 um.

The clock script put the banks' balancing buffers north of each bank's
``clk`` pin, outside the MX banks: at y 216.3 to 216.8 um over the north
banks and at y 105.3 to 105.8 um, in the channel, over the south banks.
The boundary timing report gives the arrivals at the pins: 190.8 to
197.5 ps at SS and 119.4 to 122.1 ps at FF in the model view.
