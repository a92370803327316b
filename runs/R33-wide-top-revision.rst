R33: the top on four revised banks
==================================

R33 built ``kva_top_wide_eco``, the routed ``kva_top_wide`` of the 4.0
release build on four banks of ``kva_bank_wide_eco`` (R32), and signed it
off with ``--record``. The sign-off excerpt is ``runs/R33-signoff.txt``.

The layout
----------

The top's own layout is the base's: sign-off reads the base's routed DEF,
whose checksum ``make released-layouts`` holds to the 4.0 release build.
Its synthesis from the copy with the NaN patch is byte-identical to the
base's, since the top's own RTL does not change. Its GDS was streamed
afresh from that DEF with the revised bank's GDS. Merging into the base
top's GDS would have kept the 4.0 bank, whose cell has the same name.

The own checks hold the revision in place of the 4.0 bank (``make
wide-eco-checks``):

- The bank cell in the top's GDS equals the revised bank's GDS by
  hierarchical shape checksum (``b4155128b7cb7b65``) and differs from the
  4.0 bank's. Given the base top's GDS, the check fails: 63 shapes and 46
  via instances of the bank cell's own are only in the base, and 126
  shapes and 110 via instances only in the revision, on M2 to M4 and V1
  to V3 (``make wide-eco-checks-fails``).
- The netlist, parasitics, models, latency files, abstract and GDS that
  the top's checks read equal the revision's manifest (10 files). Given
  the 4.0 bank's folder, the check fails on the netlist, parasitics, the
  three models and the GDS; the abstract and the latency files are equal
  in both.

Sign-off
--------

``signoff run signoff/kva_top_wide_eco.toml --record`` gave SIGNOFF OPEN:
28 checks passed, and ``frozen`` and ``goals`` are open on their 'tool:'
rows. The frozen check stops with "frozen.start is the final layout itself"
whenever its start equals the layout, even as a copy in another folder,
and the top revision's layout is the base's DEF by design. The goals that
the frozen check measures (cells added, removed, moved and resized, nets
rerouted) then have no figure. Every other goal passed. ``levels`` passed
on the bank revision's run of R32, on this GDS and RTL.

=======================  ====================  ====================
Figure                   ``kva_top_wide``      ``kva_top_wide_eco``
                         (R29)                 (R33)
=======================  ====================  ====================
Setup at SS              +39.5 ps              +39.5 ps
Hold                     +6.6 ps               +6.6 ps
Power, logic power       175.90, 9.749 mW      175.91, 9.749 mW
Drop, VDD / VSS          1.281 / 1.767%        1.281 / 1.767%
Grade bound, VDD / VSS   1.64 / 2.18%          1.64 / 2.18%
Flat timing, setup       +36.5 ps              +35.0 ps
Flat timing, hold        +10.1 ps              +8.5 ps
Mutants, all / control   29 of 30, 19 of 20    29 of 30, 19 of 20
=======================  ====================  ====================

Flat timing ran with the four revised netlists and parasitics in func and
shift at SS and FF. Its worst setup path is still lane 3's
``add_magnitude`` to ``out_trunc[29]`` inside each bank, 1.5 ps worse than
on the base; its worst hold is a scan input inside each bank
(``u_result.g_entry[0].word[175]/SI``), 8.5 ps against the base's 10.1 ps
elsewhere. The bench ran ``+nan_lanes`` after ``order`` on the whole
engine, and passed.

Not checked
-----------

Sign-off's frozen check did not run, as above; its figures rest on the
base's DEF being the layout itself. The 1.5 ps lost on the flat setup path
was not traced to a net.
