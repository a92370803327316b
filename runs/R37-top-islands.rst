R37: the landscape top's islands at its first placement
=======================================================

R37 gave ``kva_top`` release 5.0's islands and placed it, first on release
4.0's bank views and then on R36's bank, and judged the channels between
the banks at the global route of the clock-tree stage. It decided the grid
of each region, that both channels between the banks take islands, and the
order of chains and islands in the placement stage. The flow is that of
commit c035360, and the routed top on R36's bank was signed off in R38.

Grid
----

Each region's grid is the one with the fewest islands that keeps half the
diagonal of a grid cell within 18 um, the 20 um reach less the 2 um that an
island may stand off its point. The top's settings derive it, and the
floorplan check calls the same procedure on the regions that it finds
itself. The shared 25 um pitch of the portrait and wide tops is left as it
is.

=================================  ============================  =====  ==============  ==========
Region                             Box (um)                      Grid   Pitch (um)      Worst (um)
=================================  ============================  =====  ==============  ==========
South strip                        1.08-254.06 x 1.08-48.83      10x2   25.30 x 23.88   17.39
East column, under the keep-out    254.06-316.87 x 1.08-198.75   3x7    20.94 x 28.24   17.58
Channel between the bank rows      3.02-254.06 x 149.81-159.81   8x1    31.38 x 10.00   16.47
Channel between the bank columns   two halves, 9.98 x 100.98     1x3    9.98 x 33.66    17.55
=================================  ============================  =====  ==============  ==========

The east column starts at the core's south edge, so that the strip stops at
the bank array: a strip out to the core's east edge would put a grid point
on the queue memories. The column's third grid column stands 0.5 um clear
of their halo. That gives 55 islands and 715 cells, 2.13% of the placed
cells (bounds 850 and 3%). 54 islands hang on ``clk`` and one
(``spare_06``, by the register port) on ``reg_clk``; the ``clk`` chains hold
922 to 950 flops and 967 with the ECO's 33 (``kva_top_eco``), the ``reg_clk``
chain 77. The worst logic cell lies 17.2 um from an island at placement and
17.4 um on the routed top.

Channels between the banks
--------------------------

The router's overflow was 0 with the islands in both channels. The shares
are from ``scripts/congestion_map.py`` in 2.5 um tiles on the guides of the
clock-tree stage, first on 4.0's bank views:

=============================================  ==============  ==============
Figure                                         No islands      Islands
=============================================  ==============  ==============
Router overflow                                0               0
Channel between the rows, horizontal mean      44%             39%
Channel between the columns (south), vertical  65% / 97%       56% / 91%
Channel between the columns (north), vertical  3% / 37%        4% / 44%
=============================================  ==============  ==============

On R36's bank the channel between the rows reads 39% mean horizontally and
the south half of the column channel 54% mean and 96% worst vertically,
again with no overflow. Both channels keep their islands, so no logic cell
of the top is out of reach.

Timing at placement
-------------------

Made after the timing-driven placement, as on ``kva_top_wide``, the islands
first cost 24 ps at placement on ``emit_ready`` into the emit queue (+68.7
against +92.4 ps without islands, on 4.0's bank views). The cause was the
order, not the islands: a placement made the same way without islands lost
the same, because the timing-driven placement then ran without the scan
chains and put part of the emit queue's ready logic east of the memory
stack. Stitching every chain again after the islands lost 23 ps at the
first ingress port's ready flop instead. The placement stage now stitches
the chains before the timing-driven placement, makes the islands after it
and splices each spare flop into its clock's chain before the chained flop
nearest to it: +93.3 ps worst, +98.0 ps on ``emit_ready``.

On R36's bank the placement reads +69.1 ps worst (``emit_ready`` into
``u_emit_queue.stored[5]``). The same placement without islands, with
release 4.0's order, reads +67.2 ps on the same path, so the islands cost
nothing there; the bank's new timing models moved the placement.
