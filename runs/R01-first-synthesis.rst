R01: first synthesis of both levels
===================================

Commit 1610326. Synthesis at the SS corner on the approved list, LVT and
RVT, registers kept, 4 threads. The run decided ``DISPATCH_DEPTH``.

===========  ==============  ========  =======  =============================
Level        Depth           Cells     Flops    Synthesizer's layout estimate
===========  ==============  ========  =======  =============================
kva_bank     -               12,077    3,783    met by 5 ps
kva_top      3               22,052    7,123    met by 0 ps
kva_top      2               20,631    6,523    met
===========  ==============  ========  =======  =============================

The top came out 4,052 cells over its estimate of 18,000 at depth 3, and
1,423 fewer at depth 2, so ``DISPATCH_DEPTH`` is 2, the depth nearest the
estimate. Most of the excess is the merge buffers (2,244 flops of three
entries per bank), which the plan's flop count of about 5,400 leaves out.
The bank is 9,923 cells under its estimate of 22,000. No logic was added to
reach a size.

The synthesizer's own worst slack with ideal clocks and no buffering was
-426.8 ps (bank) and -127.7 ps (top), on nets that layout buffers: a net of
32 loads in the bank's write-word register, and the emit queue's pointer
logic at the top. Placement (R02) met both.

Lines from the logs::

    synth: kva_bank cells 12077 (RVT 11241, LVT 836, SLVT 0 = 0.0%), area 9259.6 um2
    synth: kva_top cells 20631 (RVT 19272, LVT 1359, SLVT 0 = 0.0%), area 4232.0 um2
