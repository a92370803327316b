R43: the register-port reset mend of release 5.2
================================================

R43 mended three faults of the register core and port and one of the shift
constraints in the three shipping tops, and ran sign-off's checks of the
changed levels on the development build, in parts; R44 signed every level
off whole. The start is the development build of the released layouts,
whose routed DEFs have R39's, R34's and R42's checksums (``make
released-layouts`` passed on it). The sign-off excerpt is
``runs/R43-signoff.txt``.

The faults
----------

- A ``reg_rst_n`` that fell after the core served a write returned the
  core's state to idle, so the write was dropped: a write of 3 to
  ``JOB_WORKERS[7]`` cut between W4 and W5 read back 0.
- The write's performance carried both reset synchronizers' outputs, which
  assert asynchronously, and enabled the job table, the seed and the
  sweep's registers, which ``reg_rst_n`` does not clear. The acknowledge
  level and the 32-bit read data were enabled with ``rst_n``, which does
  not clear them.
- A request held high through ``reg_rst_n`` was taken again after it: the
  port took any request at the first edge after its reset, and the core's
  seen-low flop was cleared by the same reset as the request synchronizer,
  whose output is low after it, so the flop could not act.
- Shift mode timed chain 23's scan ports on ``clk`` and cut hold between
  ``clk`` and ``reg_clk``, so their hold was timed nowhere.

The mend
--------

``eco/reg_reset.patch`` applies after the NaN patch for the landscape and
wide tops and after the stall-counter patches for the portrait top. A
served write (CORE_WRITE, held neither by initialization nor by a running
sweep) survives ``reg_rst_n`` and is performed once; a flop
(``write_cut``) marks it, and it raises no acknowledge level. The
performance carries no reset, and the acknowledge level and read data are
enabled without ``rst_n``. The port notes its reset at the edge before
(``reset_seen``) and holds off a request that is high at the edge where its
reset begins until it has been seen low (``request_held``). The seen-low
flop is gone.

A first version set the hold-off at every edge of the port's synchronized
reset with ``reg_req`` high. Every bench run then failed its power-on read
(``register read of address 11 not answered in 4000 reg_clk cycles``),
since the bench raises ``reg_req`` in the first ``reg_clk`` cycle after the
raw reset rises, while the port's synchronizer still holds its reset; the
hold-off never cleared. Only the edge at which the reset begins sets it
now.

The bench gains ``reset_cut`` and ``reset_held`` in the same patch (see
``tb/README.rst`` in the patched copies). On the faulty RTL the two runs
fail with 53 and 100 errors and the other 14 pass; on the mended RTL all 16
pass. Three faults plant the old behaviour back into the patch, and each
top's ``faults`` check catches them: 7 of 7 on ``kva_top_eco2``, 5 of 5 on
``kva_top_tall_eco``, 3 of 3 on ``kva_top_wide_eco``. A cut write that
raises its acknowledge is caught only twice, behind full skids, where the
next request is in flight as the write is performed.

The shift constraints time chain 23's ports on ``reg_clk`` with the
register port's budget. Their hold at FF, read by a copy of sign-off's
timing on each layout in shift mode:

======================  ======================  ======================
Level                   From ``scan_in[23]``    To ``scan_out[23]``
======================  ======================  ======================
``kva_top``             +3.0 ps                 +97.7 ps
``kva_top_eco2``        +23.2 ps                +94.6 ps
``kva_top_tall_eco``    +159.9 ps               +116.0 ps
``kva_top_wide_eco``    +161.5 ps               +102.0 ps
======================  ======================  ======================

Sign-off's own timing read +2.05 ps from ``scan_in[23]`` on ``kva_top``.
The portrait flows now repair that input on ``reg_clk``; a trial with the
rule in every flow changed the routed ``kva_top`` and ``kva_top_eco``,
whose released layouts must rebuild as they were, and left the banks, the
portrait base and the wide top byte for byte, so the landscape flow keeps
timing it on ``clk`` in its repair.

The landscape top
-----------------

``kva_top_eco2`` takes the mend after release 3.1's counter on the routed
``kva_top_eco`` (list ``flow/kva_top/eco_reset.tcl``, 38 nets with the
counter's 7):

============================  ======================================================
Island                        Spares and their work
============================  ======================================================
``spare_04`` (``clk``),       NAND2 with both inputs tied, a high for the
                              service gate's fifth input; AOI22 that keeps
                              CORE_WRITE through ``reg_rst_n`` once served;
                              OAI22 and ``flop1``, the cut mark (stored inverted);
                              the island is shared with the counter
``spare_05`` (``clk``)        NOR2 (a read without the core reset), inverter
                              (the mark inverted), AOI22 into the acknowledge
                              gate
``spare_06`` (``reg_clk``)    ``flop1`` (the reset at the edge before), NAND2,
                              inverter, AOI22 and ``flop0`` (the hold-off), AND2
                              into the start gate, and the buffer that delays
                              chain 23's scan input
============================  ======================================================

Where a gate's input must lose a reset, the list feeds it from a spare or
moves it to another input's net, so that no net with wires on M5 or above
loses a pin: both resets' nets run on M7. The serve gate's seen-low input
goes to the island's tie. The first routes found five things, each mended
before the next: a net with M7 wires that would have lost a pin, a gate
left driving nothing (the stage and the splice now take a net left with its
driver alone), a join of the service net on M3 beside ``spare_04`` that
ended on its held wire's end in the spliced check (it now joins on M4), and
a hold-off flop stored inverted, which sign-off's equivalence did not pair
with the RTL register; stored as the RTL holds it, it proves equal.

The wide top
------------

``kva_top_wide_eco`` is now a metal-only revision of the routed
``kva_top_wide`` (list ``flow/kva_top_wide/eco_reset.tcl``, 28 nets) on
``spare_04`` (NOR2, AND2, OR2, AOI22), ``spare_12`` (AOI22 and ``flop0``,
the cut mark) and the ``reg_clk`` island ``spare_49`` (NAND2, AOI22, AND2,
``flop0`` and ``flop1``). M1 to M4 and V1 to V3 change; M5 and V4 up are
held. Two inputs move to another input's net (the service gate's reset
input, the serve gate's seen-low input). Joins of three nets on M2 in the
state registers' rows ended on held wires' ends; they join on M3 now. The
reset's buffer ``net9170`` was left unwired twice, and its copy ``net1011``
serves. With a start that differs from the layout, sign-off's frozen check
runs on this level for the first time. R44 found the port island's AOI22 over the slew
limit, and the list was mended at 0289cd0 (R44 and R45).

The portrait top
----------------

No spare island stands within 95 um of the portrait base's register core:
its ``clk`` islands are all above y = 226 um and the core sits at y = 109
um. A metal-only trial took gates of ``spare_41`` and ``spare_06``, 118 um
away, and the seen-low flop as the cut mark; sign-off's equivalence and RTL
checks passed, but the cut mark's input missed setup by 1297.6 ps at SS.
The NAND2 that gives the write's service inverted drove 77 fF of wire to
both islands (1290 ps of slew), and the spare AOI22 drove 31 fF back. The
portrait part is therefore laid out anew with the portrait base's flow
files from the patched copy's synthesis. It routed with +28.5 ps setup and
+21.5 / +10.1 ps hold (SS / FF) in the flow's own timing, against the base's
+26.3 and +27.5 / +10.0 ps. Its 43 islands take 39 ``clk`` and 4 ``reg_clk``
clocks from the flops around them (the base: 36 and 7). Release 3.1's
portrait list (``flow/kva_top_tall/eco_open.tcl``) last built this level at
7457dbd.

Checks seen to fail
-------------------

The ECO stage stopped on a list whose shared group named the counter's
inverter again (``spare spare_04_inv is taken by the groups 'state' and
''``), and the splice refused a held net left without wiring (``make
splice-fails``).

Sign-off
--------

On the development build, sign-off's checks of ``kva_top_eco2`` passed but
power, drop and the goals that read them, which wait for the bank's own
run, and the bank revisions' sign-off passed whole (``kva_bank``,
``kva_bank_eco``). Each top's bench passed 16 of 16 runs and its faults
check caught every fault (7, 5 and 3), and the coverage and mutant draws of
``kva_top_eco2`` and ``kva_top_tall_eco`` passed with the two bank-side
survivors of earlier releases and none in the register core. The whole
sign-off of every level is R44, a clean checkout of baf2e8e with ``make
signoff SIGNOFF_FLAGS=--record``, whose figures ``runs/signoff.csv`` holds.
