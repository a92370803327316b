R35: the released bank's spare-cell islands, placed and globally routed
=======================================================================

R35 gave ``kva_bank`` release 5.0's 16 islands of spare cells and laid it
out through the clock tree and the global route of that stage, on the
synthesized netlist of release 4.0 (byte-identical). It decided that no
island has to move along its channel, and it found the clock tree that the
islands' placement brought out. The run was made at commit 1ee60d4 with the
tree of a03e55f; the tree was then changed in 86227e7 (below).

Islands
-------

The placement stage makes the islands after the first global placement and
before the chains are stitched, on the grid of the wide bank's region
finder: five over the band, three in each memory channel and two under the
meta memory. Each holds release 3.1's 13 cells and is FIXED.

=========================================  ==================  ==================
Figure (placement stage)                   Release 4.0         R35
=========================================  ==================  ==================
Placed cells (utilization)                 15,462 (53.4%)      15,633 (54.1%)
Spare islands, cells, flops                none                16, 208, 32
Share of placed cells                      -                   1.33% (bound 1.5%)
Worst logic cell to its nearest island     -                   14.00 um (reach 20)
Scan flops on the four chains              3,781               3,813 (about 953 a chain)
Setup after placement, SS                  +117.7 ps           +150.4 ps
=========================================  ==================  ==================

The floorplan check reads the same grid and passes on the placed bank with
no offset: every logic cell of the 13,223 in the regions has an island
within 14.0 um, and every island's flops are on ``clk`` and its chains. The
check refuses the bank with ``spare_09`` (key-meta channel, middle) taken
out (``make bank-check-islands-fails``).

Channels at global route
------------------------

The shares are from ``scripts/congestion_map.py --channels`` on the
router's guides of the clock-tree stage, in 5 um tiles. The router's
overflow was 0 in both. The channel between key and meta is reported
beside the shorter meta memory only.

=========================================  ==================  ==================
Channel, vertical / horizontal worst       Release 4.0         R35
=========================================  ==================  ==================
Accumulators 0-1 (x 17.8-23.8 um)          70% / 55%           72% / 60%
Key-meta (x 57.2-63.2 um)                  58% / 49%           56% / 45%
Accumulators 2-3 (x 96.7-102.7 um)         58% / 54%           62% / 58%
Whole map, worst tile                      80%                 80%
=========================================  ==================  ==================

No channel came near its capacity, so every island stays on its grid point
and no logic cell is out of reach. The R35 column is the run with the tree
that was kept. The first tree (below) gave 75/62%, 55/47% and 63/58%.

The clock tree
--------------

Logic power was to be read at the first placement with islands, but
sign-off's power check stops on a layout without wires ("extraction found
no routed net"), so it was read on the first routed bank. That bank met
timing, but its sign-off read 4.9866 mW of logic power against the goal of
4.7554. The power breakdown put the
difference in the clock tree: 338 cells and 1.251 mW against 171 and
0.917 mW. The tree builder had made leaves of 2 to 25 registers and a tree
of depth 5 to 6 with 332 buffers, where release 4.0's leaves drove 6 to 49
(most 23 to 40) at depth 3 to 4 with 165. Three clock-tree runs on the
same placement read the cause:

=========================================  =========  ===========  ==============  =================
Clock tree run                             Buffers    Depth        Latency (ps)    Setup after repair
=========================================  =========  ===========  ==============  =================
As built, 32 spare flops as sinks          332        5 - 6        221.5 - 232.2   +23.2 ps
Spare flops hung on leaves after the tree  328        5 - 7        210.3 - 218.4   +35.8 ps
Skew limit 50 ps                           222        3 - 5        173.5 - 186.0   +14.2 ps
Leaves filled to 32 registers              192        4 - 5        177.4 - 203.1   +109.4 ps
=========================================  =========  ===========  ==============  =================

The spare flops were not the cause. The builder sized its clusters
differently on the new placement, and filling each leaf to 32 registers
gives back a tree like the released one. That setting is the bank's alone;
the wide bank keeps its released tree. Its routed bank is R36.
