R24: spare-cell islands in the portrait base
============================================

R24 rebuilt the portrait top ``kva_top_tall`` with 43 islands of spare
cells and with denser M5 straps over the emit memories, to floorplan,
placement, tree, route, GDS and sign-off. The synthesis, constraints,
outline, pins, banks and memory places are those of release 3.0.

Drop margin first
-----------------

Release 3.0's worst VSS drop, 1.849% against the top's 1.9% share, sat at
the east emit memory. The flow's own estimate of the floorplan (``make
tall-floorplan-drop`` with ``DROP_STAGE=1_floorplan``, the banks and
memories at sign-off's power) put the worst point there too, and each
grid change was read by it against the unchanged floorplan:

===================================================  ==========  ==========
Floorplan, flow's estimate                           VDD         VSS
===================================================  ==========  ==========
Release 3.0's grid                                   1.397%      1.614%
A second VSS M8 strap in each 10 um pitch            1.397%      1.614%
A second VSS M6 strap in each 4.32 um pitch          1.397%      1.326%
A second VSS M5 strap in each 4.32 um pitch          1.397%      1.186%
M5 straps of both rails at 2.16 um over the three    0.860%      1.197%
emit memories only
===================================================  ==========  ==========

In the same estimate of the routed release 3.0 layout, the emit memory read
11.65 mV on VSS and the cells beside it 5.9 mV, so about half of the drop
lay between the memory's M4 rails and the grid over it, which reached them
through two M5 straps of each rail. Straps on M8 changed nothing, and a
second M5 strap everywhere would have taken M5 tracks from the whole die
for the same gain as straps over the three memories alone. The base takes
the last row: a macro grid of its own for the 64x64 memories, with M5
straps of both rails at a 2.16 um pitch and M4-M5 and M5-M6 vias. A first
try that gave that grid straps of VSS alone left the memories' VDD pins
unjoined, since a memory takes the grid of only one definition.

Sign-off's ``ir`` check on the routed base (below) reads VSS 1.686% and
VDD 1.515%, both at banks, with no memory the worst point: 0.214 points
of margin on VSS, against 0.051 in release 3.0. The placed estimate is no
longer a fair difference against release 3.0's placed 1.671%: on the placed
base it reads VDD 2.514% and VSS 1.871%, both at register-core flops in the
channel between the bank rows and in the north band before the tree is
built, while the emit memories read 1.25% on VSS there. On the routed base
the same estimate reads 1.274% on both rails. The grade bound (``make
drop-bound``) is 2.20% on VDD and 2.41% on VSS, against 2.32% and 2.59% in
release 3.0.

Islands
-------

The placement stage made 43 islands of 13 cells (559 cells) after its first
global placement, on the free sites nearest to each point of the grid
(band 8 by 4, corridor 2 by 1, east column 1 by 9), and fixed them. Each
lies within 0.1 um of its grid point. 36 islands took ``clk`` and 7, in
the east column below y 160 um, ``reg_clk``. The chains hold 86 spare
flops: 8 to 16 on each ``clk`` chain and 14 on the ``reg_clk`` chain.

Three faults of the first routed base were mended before its sign-off:

- The tie cell was named ``spare_NN_tie``, like its net, and the sign-off
  command's netlist reader stopped on the written Verilog ("Cannot add cell
  ``\spare_00_tie`` because a signal with the same name was already
  created"), so structure, crossings, equivalence, gate simulation, power
  and drop could not run. The cell is now ``spare_NN_tielo``.
- Three chains ended on spare flops, whose outputs met their scan ports
  with no buffer (``port_buffers``: ``scan_out[18]`` to ``[20]``). The
  stitch now moves the last flop that is neither a synchronizer's first
  stage nor a spare to the end of its chain.
- With that change the router left three end-of-line faults on M2 at the
  pin of ``_25117_`` beside ``u_reg_core.pairs_accepted[13]`` in the
  channel between the bank rows, through 11 rounds and a call that routed
  their nets anew. The route stage now gives the cells of any fault left
  one site of padding, legalizes, routes the nets of the cells that moved
  anew and routes again: one cell moved, five nets, no fault left.

Sign-off
--------

``signoff run signoff/kva_top_tall.toml`` (about 11 min) gave SIGNOFF PASS,
30 passed. The bank was signed off again first (SIGNOFF PASS, 29 passed),
because streaming it again had made a GDS that no run of its own had
judged, and without that run the top counted no bank power (45.0 mW in
all, so its first sign-off read a drop that was too low).

=================================  ================  ================
Figure                             Release 3.0       Base (R24)
                                   (R22, R23)
=================================  ================  ================
Setup at SS / hold at FF           +46.9 / +7.1 ps   +29.2 / +5.7 ps
Flat timing, setup / hold          +40.5 / +10.1 ps  +31.6 / +10.1 ps
Power / logic power (mW)           199.64 / 9.744    199.64 / 9.764
Cell area (um2)                    4,132.1           4,184.1
Placed cells                       29,055            29,444
Spare cells (islands)              0                 559 (43)
SLVT of logic instances            4.67%             4.00%
Drop VDD / VSS                     1.626 / 1.849%    1.515 / 1.686%
Grade bound VDD / VSS              2.32 / 2.59%      2.20 / 2.41%
=================================  ================  ================

The worst setup path is now ``emit_ready`` into an emit memory's
``ren_in`` (+29.2 ps), which crosses a hold cell of 86 ps that hold repair
put on it. The islands in the band and the corridor move the cells around
them, so placement and repair differ from release 3.0's throughout.

The floorplan check (``make tall-check-final``) passes with the islands:
43 islands, 559 cells, 1.62% of 34,463 placed cells with the taps (1.90%
of sign-off's 29,444 without them), every
logic cell of the three regions within 18.67 um of an island. It refuses
the base with island ``spare_37`` taken out (``make
tall-check-islands-fails``, 22 misses). The scan shift check passes on the
routed netlist with the 86 spare flops on their chains, as do the
four-state reset checks, the cell report and flat timing in both modes at
SS and FF (``make tall-checks``). The channel between the bank rows, which
has no island, holds 3,455 logic cells of the base, 494 of them scan flops.

Not run: crosstalk, which sign-off does not read; the coupling record of
the base (``make coupling-report``) runs at the release.
