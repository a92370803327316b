R46: the port's hold-off of release 5.3
========================================

R46 mended the register port's hold-off in the three shipping tops, built
the two metal revisions and the portrait part on the development build of
release 5.2's layouts, added the hold-off phase test and signed the three
tops off with ``--record``. R47 rebuilt every level from a clean checkout.

The fault
---------

The port's reset asserts between ``reg_clk`` edges. Release 5.2's
``reset_seen`` took it at every edge, and ``request_held`` took it through
the NAND2 and AOI22 that also read ``reset_seen``. A reset that reached
``reset_seen``'s input before an edge and ``request_held``'s after it set
``reset_seen`` alone, and at the next edge ``request_held`` could no longer
be set, so the port took the held request again once the reset ended. The
project's bench runs without delays and cannot show this.

The test
--------

``make holdoff-phase`` writes each shipping top's delays at SS, TT and FF
from its netlist and parasitics (the sign-off's RC rules serve all three
corners), takes the registers whose data inputs the port's reset reaches
and the cells in front of their data and clock inputs, and simulates them
with those delays, as ideal flops whose inputs arrive late by their setup
time. For each assertion time, in 1 ps steps across an edge, a request
taken before the reset is held high through it and for 25 cycles after,
and the request level must stay low; a request raised while the reset runs
must be taken once it ends.

On release 5.2's layouts, whose netlists and parasitics were kept from the
development build at 29a5353 before it was rebuilt:

======================  ========================  ========================  ========================
Level                   SS                        TT                        FF
======================  ========================  ========================  ========================
``kva_top_eco2``        39 steps, -53 to -15 ps   25 steps, -28 to -4 ps    18 steps, -18 to -1 ps
``kva_top_tall_eco``    39 steps, 61 to 99 ps     26 steps, 56 to 81 ps     20 steps, 50 to 69 ps
``kva_top_wide_eco``    41 steps, 43 to 83 ps     27 steps, 46 to 72 ps     19 steps, 45 to 63 ps
======================  ========================  ========================  ========================

A step is the assertion time after the clock port's edge at which the
port took the held request again. On release 5.3's layouts no step of the
same runs takes it, at any corner, and every raised request is taken.
``make holdoff-phase-fails`` runs the same on ``tests/cases/holdoff_split.v``
(the six cells of release 5.2's hold-off with a request level, without
wires), which takes the request again at 38 steps at SS, and on its mended
copy ``holdoff_single.v``, which passes.

The mend
--------

``reset_seen`` now takes the reset only while ``reg_req`` is low, and holds
until the reset ends; ``request_held`` is set as before, only while
``reg_req`` is high and ``reset_seen`` is clear. At any edge one of the two
depends on the reset, and one that misses it sees it at the next edge. A
zero-delay bench sees no difference, and its 16 runs pass on the patched
copy.

The same target lists, with the reset asserted, the scan enable low and
every other input unknown, the registers that each synchronized reset
reaches and whether it clears them:

======================  ======================  ======================  ======================
Level                   Port's reset            Core's copy             Core reset
======================  ======================  ======================  ======================
``kva_top_eco2``        6, 2 not cleared        39, 2 not cleared       522, all cleared
``kva_top_tall_eco``    6, 2 not cleared        38, 3 not cleared       522, all cleared
``kva_top_wide_eco``    6, 2 not cleared        39, 2 not cleared       522, all cleared
======================  ======================  ======================  ======================

The port's two are ``reset_seen`` and ``request_held``, the core's the state
bits and ``write_cut`` (in the portrait part's netlist both state bits, in
the revisions' only bit 1, since the analysis follows each netlist's
gates). Each bank's reset reaches 66 registers and
clears them all. That at most one of the core's depends on ``reg_rst_n`` at
an edge is argued in the specification and not simulated.

The layouts
-----------

``kva_top_eco2``'s list (``flow/kva_top/eco_reset.tcl``) feeds ``reset_seen``
from the port island's OAI22, whose reset input comes inverted from the
island's NOR2 with its other input on the tie: 40 nets, 2 of them new. The
first route left an overlap on M3 at 166.185, 12.876 um, where the net of
``reset_seen`` joined its held wire's end; it joins on M4 now. The wide
top's list takes the same two spares of ``spare_49`` (31 nets). Both ECO
stages timed their flops, setup at SS and hold at FF:

======================  ======================  ======================
Flop                    ``kva_top_eco2``        ``kva_top_wide_eco``
======================  ======================  ======================
``reset_seen``          +2145.5 / +16.2 ps      +1872.2 / +53.7 ps
``request_held``        +2135.2 / +22.0 ps      +1859.5 / +38.4 ps
======================  ======================  ======================

Sign-off's frozen check against the starts, on the layers that may change:
``kva_top_eco2`` M1 37, M2 40, M3 40, M4 23, M5 2, M6 1, V1 37, V2 39, V3
23, V4 2, V5 1 (release 5.1's M5 and M6 among them); ``kva_top_wide_eco``
M1 26, M2 31, M3 31, M4 16, V1 26, V2 31, V3 16.

``kva_top_tall_eco`` is laid out anew. Synthesis of the patched copy gave
20,894 cells against release 5.2's 21,331, and the layout's least setup
slack fell from +29.8 to +6.3 ps at SS.

Sign-off
--------

The three tops were signed off with ``--record`` on the development build
(excerpt in ``runs/R46-signoff.txt``):

======================  ===========================================================
Level                   Verdict and figures
======================  ===========================================================
``kva_top_eco2``        30 passed, ``levels`` failed: ``kva_bank_eco``'s GDS had been
                        streamed again since its own sign-off; setup +9.4 ps at
                        SS, hold +3.6 ps, 40 nets rerouted, no cell changed
``kva_top_tall_eco``    PASS, 30 passed; setup +6.3 ps, hold +7.7 ps, 29,426
                        placed cells, 9.864 mW of logic power
``kva_top_wide_eco``    29 passed, ``equiv`` and ``levels`` failed; setup +39.0
                        ps, hold +6.6 ps. The build had not synthesized the
                        wide top's reference again, so equivalence compared
                        the layout with release 5.2's synthesis (40 registers
                        differed, the two hold-off flops unpaired); against
                        the new synthesis it passed (``--only equiv``)
======================  ===========================================================

The development build's own checks of the three tops passed: scan shift,
the four-state runs, the Vt and cell report, and flat timing. Flat timing
of ``kva_top_eco2`` reads +0.2 ps of setup at SS (release 5.2: +0.4 ps),
on release 1.1's stall counter carry chain from ``ingress_stalls[0]`` to
``ingress_stalls[30]``, and +3.5 ps of hold; ``kva_top_tall_eco`` +15.4 /
+5.8 ps; ``kva_top_wide_eco`` +35.0 / +8.4 ps. R47 signed every level off
from a clean checkout.

What was not checked
--------------------

- The phase test's flops are ideal: they sample at their clock pin's
  arrival, with setup time added to their inputs, and neither hold time
  nor a flop that resolves late is modelled. The simulator's delays are
  inertial, so a pulse shorter than a cell's delay is lost.
- The core's registers that ``reg_rst_n`` reaches are listed, not
  simulated.
- The bench does not test the case, since it runs without delays.
