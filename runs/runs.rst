Runs
====

One row for each run that decided something. Slack is at the SS corner in
the ``func`` mode with the constraints' uncertainty and 5% derate; before
the clock tree it is taken with ideal clocks. Area is standard-cell area,
taps included. A dash means that the stage did not produce the figure.

=====  ==========  =========  ===========  ========  ========  =========  ========  =========  =============  ============
Run    Commit      Level      Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC        Cells          Area (um2)
=====  ==========  =========  ===========  ========  ========  =========  ========  =========  =============  ============
R01    1610326     kva_bank   synthesis    (+5)      -         -          -         -          12,077         1,535
R01    1610326     kva_top    synthesis    (0)       -         -          -         -          20,631         -
R02    7e47919     kva_bank   placement    +202.2    0         -          -         -          15,503         2,127
R02    7e47919     kva_top    placement    +76.4     0         -          -         -          35,012         4,251
R03    6fa7d8b     kva_bank   sign-off     +114.4    0         +6.3       0         0          16,463         2,296
R04    6fa7d8b     kva_top    sign-off     +78.3     0         +7.0       0         0          48,456         5,252
R05    838495f     both       sign-off     -         -         -          -         -          -              -
R06    see R06     kva_top    drop         -         -         -          -         -          -              -
R07    cf0bac2     kva_top    sign-off     +83.3     0         +2.6       0         0          45,458         5,046
R08    6d393c1     both       sign-off     -         -         -          -         -          -              -
R09    3d98a67     both       sign-off     -         -         -          -         -          -              -
R10    3c3d7a2     both       sign-off     -         -         -          -         -          -              -
R11    29b62a8     both       release      -         -         -          -         -          -              -
R12    abd22e3     kva_bank   release      +114.4    0         +6.3       0         0          17,329         2,346
R12    abd22e3     kva_top    release      +83.3     0         +2.6       0         0          37,638         4,817
R13    86c5401     kva_bank   release      +114.4    0         +6.3       0         0          17,329         2,346
R13    86c5401     kva_top    release      +90.1     0         +7.1       0         0          37,965         4,844
R14    cb15cae     kva_top    ECO          +73.7     0         +7.1       -         0          38,273         4,883
R15    cb15cae     kva_bank   release      +114.4    0         +6.3       0         0          17,329         2,346
R15    cb15cae     kva_top    release      +90.1     0         +7.1       0         0          37,965         4,844
R15    cb15cae     ECO'd top  release      +73.7     0         +7.1       -         0          38,273         4,883
R16    cb15cae     kva_bank   breakdown    +114.4    0         +6.3       0         0          17,329         2,346
R16    cb15cae     kva_top    breakdown    +90.1     0         +7.1       0         0          37,965         4,844
R16    cb15cae     ECO'd top  breakdown    +73.7     0         +7.1       -         0          38,273         4,883
R17    f45ba08     kva_bank   sign-off     +145.7    0         +5.5       0         0          14,855         2,204
R17    f45ba08     kva_top    sign-off     +103.0    0         +3.1       0         0          28,534         4,076
R17    f45ba08     ECO'd top  sign-off     +79.8     0         +5.1       -         0          28,897         4,118
R18    120e10a     kva_bank   release      +145.7    0         +5.5       0         0          14,855         2,204
R18    120e10a     kva_top    release      +103.0    0         +3.1       0         0          28,534         4,076
R18    120e10a     ECO'd top  release      +79.8     0         +5.1       -         0          28,897         4,118
R19    75e28ed     kva_bank   retime       +34.7     0         +5.5       0         0          14,855         2,204
R19    75e28ed     kva_top    retime       -8.0      -30.3     +3.1       0         0          28,534         4,076
R19    75e28ed     ECO'd top  retime       -31.2     -92.7     +5.1       -         0          28,897         4,118
R20    8379eb7     kva_bank   sign-off     +117.7    0         +7.5       0         0          15,136         2,211
R20    8379eb7     kva_top    sign-off     +18.2     0         +5.9       0         0          28,863         4,104
R20    8379eb7     ECO'd top  sign-off     +19.1     0         +5.9       -         0          29,264         4,147
R21    7764e10     kva_bank   release      +117.7    0         +7.5       0         0          15,136         2,211
R21    7764e10     kva_top    release      +18.2     0         +5.9       0         0          28,863         4,104
R21    7764e10     ECO'd top  release      +19.1     0         +5.9       -         0          29,264         4,147
R22    see R22     tall top   placement    +56.5     0         -          yes       -          33,532         4,039
R22    see R22     tall top   route        +26.8     0         +6.0       0         318        36,487         4,362
R22    see R22     tall top   route        -280.3    -2,173.9  +7.7       0         0          36,640         4,325
R22    af8bc2f     tall top   sign-off     +46.9     0         +7.1       0         0          29,055         4,132
R23    c173dcf     kva_bank   release      +117.7    0         +7.5       0         0          15,136         2,211
R23    c173dcf     kva_top    release      +18.2     0         +5.9       0         0          28,863         4,104
R23    c173dcf     ECO'd top  release      +19.1     0         +5.9       -         0          29,264         4,147
R23    c173dcf     tall top   release      +46.9     0         +7.1       0         0          29,055         4,132
R24    88108c0     tall top   sign-off     +29.2     0         +5.7       0         0          29,444         4,184
R25    see R25     tall ECO   sign-off     +28.2     0         +5.7       -         0          29,444         4,184
R26    d0a1bca     kva_bank   release      +117.7    0         +7.5       0         0          15,136         2,211
R26    d0a1bca     kva_top    release      +18.2     0         +5.9       0         0          28,863         4,104
R26    d0a1bca     ECO'd top  release      +19.1     0         +5.9       -         0          29,264         4,147
R26    d0a1bca     tall top   release      +29.2     0         +5.7       0         0          29,444         4,184
R26    d0a1bca     tall ECO   release      +28.2     0         +5.7       -         0          29,444         4,184
R27    1bab658     wide bank  synthesis    (+1)      -         -          -         -          13,566         1,911
R27    1bab658     wide bank  global rte   +164.3    0         -25.7      0         -          16,396         2,375
R27    1bab658     wide bank  global rte   +112.4    0         -20.0      0         -          -              -
R28    322c4a2     wide top   global rte   +21.7     0         -42.1      0         -          -              -
R29    87b330e     wide bank  sign-off     +49.9     0         +7.6       0         0          16,550         2,484
R29    87b330e     wide top   sign-off     +39.5     0         +6.6       0         0          29,242         4,180
R30    d1c80be     kva_bank   release      +117.7    0         +7.5       0         0          15,136         2,211
R30    d1c80be     kva_top    release      +18.2     0         +5.9       0         0          28,863         4,104
R30    d1c80be     ECO'd top  release      +19.1     0         +5.9       -         0          29,264         4,147
R30    d1c80be     tall top   release      +29.2     0         +5.7       0         0          29,444         4,184
R30    d1c80be     tall ECO   release      +28.2     0         +5.7       -         0          29,444         4,184
R30    d1c80be     wide bank  release      +49.9     0         +7.6       0         0          16,550         2,484
R30    d1c80be     wide top   release      +39.5     0         +6.6       0         0          29,242         4,180
R31    c6fa094     tall ECO   ECO stage    -         -         -          -         0          -              -
R32    d63374e     wide rev.  sign-off     +49.9     0         +7.6       -         0          16,550         2,484
R33    d63374e     wide top   sign-off     +39.5     0         +6.6       -         0          29,242         4,180
R34    573c416     wide rev.  release      +49.9     0         +7.6       -         0          16,550         2,484
R34    573c416     wide top   release      +39.5     0         +6.6       -         0          29,242         4,180
R35    1ee60d4     kva_bank   placement    +150.4    0         -          -         -          15,633         2,151
R35    86227e7     kva_bank   clock tree   +109.4    0         -          0         -          -              -
R36    86227e7     kva_bank   sign-off     +148.4    0         +4.1       0         0          15,211         2,232
R37    c035360     kva_top    placement    +69.1     0         -          -         -          33,500         4,073
R38    b0cdbf0     kva_top    sign-off     +9.7      0         +3.6       0         0          29,089         4,186
R38    b0cdbf0     ECO'd top  sign-off     +9.8      0         +3.6       -         0          29,384         4,224
R38    b0cdbf0     tall top   sign-off     +24.7     0         +7.3       0         0          29,577         4,225
R38    b0cdbf0     tall ECO   sign-off     +24.7     0         +7.3       -         0          29,577         4,225
R39    b0cdbf0     kva_bank   release      +148.4    0         +4.1       0         0          15,211         2,232
R39    b0cdbf0     kva_top    release      +9.7      0         +3.6       0         0          29,089         4,186
R39    b0cdbf0     ECO'd top  release      +9.8      0         +3.6       -         0          29,384         4,224
R39    b0cdbf0     tall top   release      +24.7     0         +7.3       0         0          29,577         4,225
R39    b0cdbf0     tall ECO   release      +24.7     0         +7.3       -         0          29,577         4,225
R40    0d5bd8a     bank rev.  sign-off     +148.3    0         +4.1       -         0          15,211         2,232
R41    0d5bd8a     top rev.   sign-off     +8.8      0         +3.6       -         0          29,384         4,224
R42    843c4e5     bank rev.  release      +148.3    0         +4.1       -         0          15,211         2,232
R42    843c4e5     top rev.   release      +8.8      0         +3.6       -         0          29,384         4,224
R43    baf2e8e     top rev.   sign-off     +9.6      0         +3.6       -         0          29,384         4,224
R43    baf2e8e     tall ECO   route        +28.5     0         +10.1      0         0          -              -
R44    baf2e8e     kva_top    release      +9.7      0         +2.1       0         0          29,089         4,186
R44    baf2e8e     ECO'd top  release      +9.8      0         +2.1       -         0          29,384         4,224
R44    baf2e8e     top rev.   release      +9.6      0         +3.6       -         0          29,384         4,224
R44    baf2e8e     tall ECO   release      +29.8     0         +7.2       0         0          30,535         4,226
R44    baf2e8e     wide top   release      +39.0     0         +6.6       -         0          29,242         4,180
R45    0289cd0     wide top   sign-off     +39.0     0         +6.6       -         0          29,242         4,180
R46    4814f77     top rev.   sign-off     +9.4      0         +3.6       -         0          29,384         4,224
R46    4814f77     tall ECO   sign-off     +6.3      0         +7.7       0         0          29,426         4,204
R46    4814f77     wide top   sign-off     +39.0     0         +6.6       -         0          29,242         4,180
R47    c399d90     top rev.   release      +9.4      0         +3.6       -         0          29,384         4,224
R47    c399d90     tall ECO   release      +6.3      0         +7.7       0         0          29,426         4,204
R47    c399d90     wide top   release      +39.0     0         +6.6       -         0          29,242         4,180
=====  ==========  =========  ===========  ========  ========  =========  ========  =========  =============  ============

R06 moved the top's bump lattices and took its VDD drop from 2.38% to
1.92% against 1.9%. R07 closed the top's last items (gate-level simulation
from random starts, VDD drop 1.67%, bank clock balance for flat timing) and
gave the top SIGNOFF PASS. R08 rebuilt both levels from a clean checkout
with ``make signoff``: both gave SIGNOFF PASS with the figures of R03 and
R07, and every own check passed. R09 repeated that at the commit that moved
the clock arrival reader, and R10 at the commit that made the hold repair
one procedure, both with the same figures. R11 ran ``make release`` (the
sign-off with its release bars, then the hand-off views) from a clean
checkout and passed, and R12 repeated it after
the floorplan check learnt to read routed wires. Both gave the figures of
R10. R13 is the release run of 1.0, after the top's hold margin was raised
from 5 to 10 ps, which took its hold slack from +2.6 to +7.1 ps. R14 is
the first ECO of the routed 1.0 top (release 1.1, the ``INGRESS_STALLS``
counter), signed off with its own configuration; the ECO routes only the
touched nets, so it has no global route overflow of its own. R15 is the
release run of 1.1, which rebuilt and signed off the bank, the 1.0 top and
the ECO'd top from a clean checkout. R16 rebuilt 1.1 from a clean checkout
with its figures and broke its power and area down by cell group, and R17
signed off the recovery flow of release 1.2 with ``--record``. R18 is the
release run of 1.2. R19 retimed the R18 layouts at 1,000 ps with the
constraints of release 2.0 and nothing else changed. R20 rebuilt every level at
1,000 ps, with the ECO repaired on its extracted routes, and signed off
all three with ``--record``. R21 is the release run of 2.0. R22 built the
portrait top of release 3.0: the first three rows are its first three
floorplans, which were never committed (memories in the corridor's height,
whose global route overflowed; then above it off the M5 grid; then on it
with rows in the column channel), and the last is its fourth, signed off
with ``--record``. The flow rows count flow cells with taps, the sign-off
row placed cells as sign-off counts them. R23 is the release run of 3.0, which rebuilt
and signed off the bank, the top, the ECO'd top and the portrait top from a
clean checkout. R24 rebuilt the portrait top as release 3.1's base with
spare-cell islands and denser straps over the emit memories, and R25 made
the metal-only revision on it; both were signed off with ``--record``, and
the revision's overflow is a dash because only its seven nets were routed. R26 is the release run of 3.1, which rebuilt and signed off all
five levels from a clean checkout. R27 synthesized the wide-accumulator
bank and judged its two memory arrangements at global route (the first row
of each is the kept arrangement, the second faces A with B; their slack is
after the tree's repair, before hold repair). R28 judged the wide top's
corridor at global route, with the islands made after the timing-driven
placement. R29 is the first full pass of both wide levels, signed off with
``--record``. R30 is the release run of 4.0, which rebuilt and signed off
all seven levels from a clean checkout. R31 rebuilt the portrait revision
with the ECO stage extended for release 4.1 (its routed DEF has R30's
checksum). R32 made the wide bank's metal-only revision and R33 the top on
four of it (the ``wide rev.`` row is ``kva_bank_wide_eco``, and R33's row
``kva_top_wide_eco``, whose sign-off is OPEN on its tool rows); both were
signed off with ``--record`` on the code of commit d63374e, and their
overflow is a dash because only the revision's 16 nets were routed. R34 is
the release run of 4.1, which rebuilt all nine levels from a clean
checkout; its rows give the revisions, and the other seven levels gave
R30's figures. R35 gave the released bank its islands for release 5.0 and
judged its channels at the global route of the clock-tree stage (its second
row is the tree with leaves filled to 32 registers, after the tree's
repair). R36 signed that bank off with ``--record``. R37 is the landscape
top's first placement with islands, on R36's bank. R38 rebuilt and signed
off the four tops on the new bank with ``--record``. R39 is the release
run of 5.0, which rebuilt all nine levels from a clean checkout; its rows
give the five levels that changed, and the held levels gave R34's figures.
R40 and R41 made the landscape part's metal-only revisions of release 5.1
on the development build of the 5.0 layouts, ``kva_bank_eco`` (``bank
rev.``) and ``kva_top_eco2`` on four of it (``top rev.``), and signed both
off with ``--record`` on the code of commit 0d5bd8a; their overflow is a
dash because only the revisions' nets were routed, and their cells and area
are their bases'. R42 is the release run of 5.1, which rebuilt all eleven
levels from a clean checkout; its rows give the two revisions, and the
other nine levels gave R39's and R34's figures. R43 made release 5.2's
register-port reset mend on the development build of the released layouts:
the landscape top revision (``top rev.``, its sign-off checks run in parts)
and the portrait part laid out anew (``tall ECO``, the flow's routed
timing). R44 rebuilt all eleven levels from a clean checkout of baf2e8e and
signed them off with ``--record``; its rows give the levels whose figures
changed (the tops' hold moved with the shift constraints), and the wide
top revision (``wide top``) failed its slew limit there. R45 signed off
that revision's mended layout, and its bank, on the development build.
R46 made release 5.3's hold-off change on the development build and
signed the three shipping tops off with ``--record``: the portrait part
passed, and the two metal revisions failed the check that their banks
were signed off on the same GDS, since the banks' GDS had been streamed
again after their sign-offs. The wide revision's equivalence failed against
the build's synthesis of release 5.2, which had not been redone, and passed
against the new one. R47 rebuilt all eleven levels from a clean checkout of c399d90 and signed them off
with ``--record``; its rows give the three tops, whose layouts are R46's
byte for byte, and the other eight levels gave the figures of R44 and R45.
The cell
counts of R12 and R13 are placed cells without fill, decap and taps, and
their area is those cells' area, as the sign-off command counts them. R05 rebuilt both levels from a clean checkout with ``make signoff`` and
gave the figures and verdicts of R03 and R04. R03 and R04 take slack from the sign-off run (extracted parasitics, both
corners, 5% derate); their cell counts are placed cells with fill left out
for the bank and flow cells for the top. Synthesis slack in parentheses is the synthesizer's estimate of the layout,
not a timing run. Placed cell counts include taps, scan-enable buffers and
repair buffers.
