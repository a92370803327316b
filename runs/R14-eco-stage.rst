R14: the INGRESS_STALLS ECO on the routed 1.0 top
==================================================

Commits 1307a4b to 5ffb625. Release 1.1 adds the read-only counter
``INGRESS_STALLS`` at 0x15 as an ECO on the routed and extracted 1.0 top,
which ``make`` rebuilds from the release 1.0 sources (here at aeea3ee, with
``make release`` in 20 minutes 46 seconds, both levels SIGNOFF PASS with the
figures of R13). The patch in ``eco/`` adds a stall register and a 32-bit
counter to the register core and a case to its read multiplexer. Synthesis
of the patched copy gave 21,274 cells, against 20,589 for 1.0.

The stage takes the fan-in cones of the 33 new registers and of the 32
``read_data`` registers from that synthesis (432 gates, meeting the start
at 371 nets), copies them into the start, and sweeps the 223 gates of the
old read-data cone that then drive nothing.

What the first stage runs showed, and what was changed:

* The first two runs stopped in the stage's own check: a start cell
  (``_24117_``) had moved by one site. Repair legalizes the cells it
  resizes and pushed a neighbour aside, although every start cell was
  ``dont_touch``. Start cells are now also locked while repair runs.
* The copied leaf driver (``BUFx4_ASAP7_75t_L``, as for ``read_data``)
  gave the 33 new flops 69.2 ps of clock slew at SS on placement
  estimates, against at most 48.8 ps on the register core's own flops,
  because the flops are spread over more rows than the original leaf's.
  The stage now grows the copy while its slew is worse, and took
  ``BUFx6f_ASAP7_75t_L`` (46.6 ps).
* The third run reported the same slack after routing as on placement
  estimates, since the extraction was not handed to the timer. The stage
  now extracts for timing, and the slack after routing is the extracted
  one.
* The sign-off check ``frozen`` then failed on the 223 swept gates and on
  the 33 new flops and their leaf in the clock tree. The stage writes these
  names as ``frozen`` exceptions. The committed list is compared with the
  built one by sign-off's ``rebuilt`` check, so a change in what the ECO
  removes fails sign-off.

The stage's report of the final run (``eco_changes.rpt``)::

    cells added     531
    cells removed   223
    cells resized   0
    cells moved     0
    fill removed    469, added 556
    nets rerouted   439 start nets, 531 new nets
    setup ss  before 90.9 ps, after 54.4 ps
    hold  ss  before 25.6 ps, after 25.7 ps
    setup ff  before 278.9 ps, after 261.9 ps
    hold  ff  before 7.3 ps, after 7.3 ps
    stage time      26 s

and its clock report, before repair::

    ECO clock leaf (ss): 33 new flops at 361.7 to 362.6 ps, mean 362.1 ps, slew up to 46.6 ps
    ECO clock leaf (ss): 205 u_reg_core flops on clk at 367.3 to 371.8 ps, mean 369.5 ps, slew up to 48.8 ps
    ECO clock leaf (ss): new leaf -7.4 ps from the u_reg_core mean, against a skew budget of 30.0 ps

The 531 cells added are the 432 cone gates, the 33 scan flops, the two
leaf drivers and 64 cells of repair (buffers and hold cells). The worst
setup path after the ECO is the counter's own carry chain (+54.4 ps on the
stage's extraction). Detailed routing of the touched nets left no
violation. The picture ``runs/images/eco_cells.png`` (made by ``make
runs/images/eco_cells.png``) frames every added cell in the 122.6 by
44.8 um that they cover. The flops sit in one cluster beside the register
port, the read-data cone between them and the register core, and the stall
detection nearer the ingress.

The first whole sign-off run of the ECO configuration passed 31 checks,
among them ``frozen``, ``equiv``, ``rtl``, ``clocks``, ``goals`` and both
planted faults, and failed two. ``record`` had no row yet. ``levels``
found no run of the bank's own, because a dry run of ``make signoff``
(``make -n``) had started and cut the bank's and top's sign-off runs and
emptied their folders, since make runs a recipe line that calls make even
then. The bank was signed off again (SIGNOFF PASS, same figures), and a
whole run with ``--record`` wrote the ECO's row into ``runs/signoff.csv``
in 15 minutes 39 seconds::

    SIGNOFF PASS kva_top_eco: 32 passed; not applicable: antenna, record
    drop/VDD  1.6743 % (at most 1.9), 11.7 mV at u_emit_queue.g_memory[1].u_memory.g_64x64.u_macro (300.692, 145.632)
    drop/VSS  1.4347 % (at most 1.9), 10 mV at u_bank1 (193.8, 209.41)
    faults    2 of 2 items passed
    frozen    7 of 7 items passed (placement: 223 changes excepted, clock_tree: 34)

=============================  ==============  ==============
Top figure, sign-off           1.0 (R13)       ECO'd (R14)
=============================  ==============  ==============
Setup slack, SS                +90.1 ps        +73.7 ps
Hold slack, FF                 +7.1 ps         +7.1 ps
Flat setup, SS                 +82.7 ps        +48.4 ps
Flat hold, FF                  +7.3 ps         +7.3 ps
VDD and VSS drop               1.674%, 1.435%  1.674%, 1.435%
Power, workload at TT          188.8 mW        188.9 mW
=============================  ==============  ==============

The own checks on the ECO'd top (``make eco-checks``) passed: the scan
shift through all 24 chains, the four-state run on the patched RTL and on
the routed netlist with the bank's, the cell report, flat timing in both
modes at SS and FF, and the floorplan check on the routed layout.

Not covered here: the stage repairs on placement estimates, on which the
start's paths read up to 97 ps worse than on the 1.0 extraction, so repair
spent effort on paths it may not touch. No run took the stage past a
start with a different placement.
