R02: both levels placed at 900 MHz
==================================

Commit 7e47919. Floorplan, scan swap, chains stitched by location after a
first global placement, timing-driven placement, repair of slew, load and
setup at SS, detailed placement. Timing is with ideal clocks, the ``func``
constraints, 33.3 ps setup uncertainty and 5% derate, scan flops and clock
gates in.

===========================  ===============  ====================
Figure                       kva_bank         kva_top
===========================  ===============  ====================
Die                          120.53 x 100.98  318.00 x 265.00
Utilization (placed)         53.6%            12.9%
Worst setup slack            +202.2 ps        +76.4 ps
TNS                          0                0
Shift mode worst slack       +1,051 ps        +1,096 ps
Scan chains                  4 of 945-946     7 of 920-921 on clk,
                                              1 of 75 on reg_clk
Floorplan check              pass             pass
===========================  ===============  ====================

The bank's worst path runs from the tag stage's selected sums into the FP32
align stage (``u_tag.tag_sums[90]`` to ``u_update.g_lane[2].u_add.align_small[0]``,
851.7 ps of 1,077.7 ps). The memory read to the select register has 208 ps
to spare. At the top the worst path is the seed through the hash into a
dispatch queue entry.

The bank's south band is 14.8 um rather than the planned 24 um, because 53%
utilization with 12,000 cells needs less free area than the plan assumed.
The top's outline follows from the bank size and the 1.2 aspect ratio, so
its south strip is 47.8 um wide and its utilization is low.

The early sign-off run passes lock, placement (taps), sdc, constrained and
exceptions on both placed levels. The top's first early run failed because
the bank had no typical timing model; the flow now writes one (commit
9297a21).

Not run yet: clock tree, hold, global and detailed routing, IR drop.
