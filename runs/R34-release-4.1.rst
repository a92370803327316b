R34: the release run of 4.1
===========================

R34 cloned commit 573c416 afresh, with an empty build folder and an empty
HOME, and ran ``make release``. It took 93 minutes 9 seconds on 15 cores
and exited 0. The verdicts are in ``runs/R34-signoff.txt`` and the worst
paths of every level in ``runs/R34-worst-paths.rpt``.

What it did
-----------

- ``make released-layouts`` first held the routed DEFs of
  ``kva_top_tall_eco``, ``kva_bank_wide`` and ``kva_top_wide``, built
  afresh, to the checksums of the 4.0 release build (R30). All three
  matched.
- It built the nine levels and their views. The bank revision's abstract
  equalled the base's byte for byte, and its routed DEF has the checksum of
  R32's build (``46b675eee5da163d56b49b50c6a25c4b``).
- The sign-off command gave SIGNOFF PASS with ``--release`` on eight
  levels. ``kva_top_wide_eco``, which has tool rows in
  ``signoff/pending``, ran without the release bars and gave SIGNOFF OPEN:
  29 passed, with ``frozen`` and ``goals`` open on those rows.
- Every own check passed, the revisions' among them: the bank cell in the
  top revision's GDS has the revised bank's checksum
  (``b4155128b7cb7b65``) and not the 4.0 bank's, the ten files that the
  top's checks read match the revision's manifest, the Liberty comparison
  kept every pin and arc at each corner, flat timing of the top revision
  read +35.0 ps of setup and +8.5 ps of hold, and the grade bound of the
  revisions is 1.64% (VDD) and 2.18% (VSS).
- ``make handoff`` wrote 78 files, 19 of them for the revisions.

=====================  =======================  ===============  ======================
Level                  Verdict                  Setup / hold     Power, logic power
=====================  =======================  ===============  ======================
``kva_bank_wide_eco``  PASS with ``--release``  +49.9 / +7.6 ps  32.705, 5.050 mW
``kva_top_wide_eco``   OPEN, on tool rows       +39.5 / +6.6 ps  175.91, 9.749 mW
=====================  =======================  ===============  ======================

The figures of the seven earlier levels equal R30's, within the 2% that
``record`` allows, which passed on each.

Not done
--------

``make checks-fails`` is not part of a release and did not run here; its
two new cases (the kept layouts and the revisions' checks) ran on the
working build and refused their bad inputs.
