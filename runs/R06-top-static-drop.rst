R06: static drop of the top
===========================

The commit that adds this record, on the routed top of R04 and R05.

The VDD drop of the top peaked at the east memory column (x 296 to 305 um),
while VSS passed. Both rails' bump columns were counted from the west edge of
the die, so the VDD columns ended at x = 275 um and the VSS columns at 300 um.
The VSS column sat over the memories, and the nearest VDD bump was 21 um west
of them.

The voltage maps show how the drop splits. At the memories' supply pins VSS
read 9.2 mV with a bump overhead, and VDD read 16.7 mV. The standard cells in
the 25 um tile west of the memories read at most 6.6 mV on VDD. About 8 mV is
therefore lost locally, between M8 and the memories' M4 pins (M7 straps at
8.64 um, M6 and the thin M5 straps), and the rest in spreading along M9 and
M8 from the bump.

The bump plan now centres the columns of both rails on the die, with VSS on
the outer columns (VSS at x = 9 to 309 um, VDD at 34 to 284 um). The rows,
the 50 um pitch, the 16 um pad and the half-pitch offset between the rails are
unchanged. VDD gets 30 bumps and VSS 35.

==========================================  ==========  ==========
Bump plan                                   VDD drop    VSS drop
==========================================  ==========  ==========
Columns from the west edge (before)         2.379 %     1.312 %
Columns centred, VSS outer (after)          1.916 %     1.435 %
==========================================  ==========  ==========

Both rows come from the sign-off drop check (power and ir only) on the same
routed top and the same 189.0 mW.

In the same solver with only the sources changed, VDD row offsets of 15, 20,
30 and 45 um read 1.93 to 1.97%, and feeding
each pad over its whole overlap with the straps instead of at five points read
1.91%. No bump plan at this pitch and pad size reached 1.9%.

VDD still fails by 0.1 mV (13.41 mV against 13.30 mV). Doubling the VDD M7
straps to a 4.32 um pitch east of x = 280 um brought it to 1.73% (12.1 mV) in
the same solver, with straps and vias added to the routed database for the
analysis only. That grid change needs a new floorplan and a full re-route of
the top, and has not been made. Current density was not checked.
