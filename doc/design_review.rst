Design review
=============

The plan was read against the requirements before design work, in
independent reads that started from the requirements and the plan alone
and worked concrete cases through it. It was read again later, a third time
for the clock balance of the banks and the M7 straps of the top, and once
each for the changes of releases 1.1, 1.2, 2.0, 3.0, 3.1, 4.0, 4.1, 5.0,
5.1, 5.2 and 5.3. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

======  ========  ==========================================  ===========================================  ===========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ===========================================
DR-1    high      Reads free to issue next to writes, two     Reads issue an even number of cycles apart   ``workload`` (bank pattern (0,1), (2,3),
                  credits: bank pattern (0,1), (2,3), (2,3),  while a pair is in flight; three credits,    (2,3), (0,1); ``FIGURE pairs_per_kcycle``
                  (0,1) settles at 6 pairs in 14 cycles       used in the cycle they arrive                at least 2,000); the issue assertion that a
                                                                                                           ready head is never passed over twice
DR-2    high      A blocked head on stream 1 lets a younger   A head enters bank b's queue only if no      ``order`` (cancelling values on both
                  same-key pair on stream 0 pass it           older pair for bank b waits in either skid   streams, compared exactly)
DR-3    medium    A count write reaches pairs accepted        A ``JOB_WORKERS`` write closes the ingress   ``registers`` (counts written while pairs
                  before it                                   and takes effect once both skids are empty   wait behind a blocked head)
DR-4    medium    Lowering a count leaves complete entries    A lowering write drains and sweeps the job   ``registers`` (count lowered mid-job, emits
                  in the table                                                                             expected with no further pairs)
DR-5    medium    The hash ignores the job, so eight jobs on  Bank and set hash {index, job}               ``spills`` (eight jobs on indices 0 to 255,
                  shared indices overflow their sets                                                       no spill)
DR-6    medium    An XOR fold with an XOR seed keeps the      Each hash bit is the parity of {index, job}  ``seed`` (a colliding pair separates under
                  same collisions under every seed            under a mask derived from the seed           another seed)
DR-7    high      A core reset during a register transfer     The core's acknowledge and read data are     ``reset_xfer`` (each reset in each cycle of
                  cuts the acknowledge or repeats a write     reset by the register reset only; service    a transfer, alone and together)
                                                              only with request high and acknowledge low
DR-8    high      Result buses of four banks overflow the     One result port per bank, a merge per        top global route with no overflow (run R04)
                  south strip                                 column, a strip of about 30 um
DR-9    high      Random sets leave no margin on the          The throughput workload is defined; random   ``workload`` and ``random`` (their
                  throughput goal                             keys get their own recorded figure           ``FIGURE`` lines)
DR-10   medium    The flop overhead in the stage budget was   The round increment moves into the write     bank timing at SS, placed (+202 ps, R02)
                  too small for normalize and round           path                                         and signed off (+114 ps, R03)
DR-11   none      The locked cell counts are twice the        None: the lock is a ceiling; the estimates   cell counts at the first synthesis, in the
                  estimates                                   are held by counting cells                   run table
======  ========  ==========================================  ===========================================  ===========================================

Second review
-------------

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
R2-1    high      A close (write 0) is acknowledged before    Both ``pairN_ready`` stay low from a         ``registers`` (close, reopen during the
                  its sweep ends; a reopen then lets a new    lowering write until every bank has ended    sweep, and a pair right after the reopen)
                  entry open mid-sweep, and the sweep emits   its sweep, and later ``JOB_WORKERS`` writes
                  it as a partial sum                         wait until then
R2-2    high      ``reg_rst_n`` clears the core's             From the synchronized ``reg_rst_n`` the      ``reset_xfer`` (``reg_rst_n`` while the
                  acknowledge while the request is still      core serves nothing until the reset has      acknowledge and the request are high),
                  high, so the core serves the held request   ended and it has seen the request low        and ``reset_held`` on the tops of release
                  again with a changing payload                                                            5.2; the other tops keep the fault (H-3)
======  ========  ==========================================  ===========================================  ==========================================

Third review
------------

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
R3-1    low       The balance leaves the banks' register      None. The residue is under the 30 ps that    Flat timing, R07 (hold +3.5 ps, setup
                  means 4 to 15 ps after the top's at SS and  the port registers may sit from the mean,    +72.5 ps)
                  FF. The bank's latency is taken with an     and flat timing times every path across the
                  ideal edge at its pin, the buffers are      bank edge with it.
                  added on placement estimates, and they
                  stop within half a buffer's delay.
R3-2    low       The run record gave the banks' later        The record names the port reference as the   R07 record
                  launch as the cause of the lower flat       cause and gives the bank-edge paths, which
                  setup. The worst flat path is an input      gained setup.
                  port path, which follows the port
                  reference.
R3-3    low       The second VDD strap was described as half  The record and the specification give the    Sign-off drop check, R07 (VDD 1.674%)
                  a pitch from the first. It sits 4.3 um      real place. The drop passes with it.
                  from the VSS strap of its pair.
R3-4    low       The integration notes gave the bank's       The integration notes give the top's mean    Integration notes, R07 figures
                  latency but not the top's mean register     arrival at each corner and say that every
                  arrival, which every port budget of the     port counts from it.
                  top counts from.
R3-5    low       With two VDD straps a pitch, each VSS       None. Current density is not checked.        Not covered
                  strap and its M6 to M7 vias carry about
                  1.5 times the current of a VDD strap. The
                  kit gives no current limit, so no check
                  applies.
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 1.1
--------------------------

The ``INGRESS_STALLS`` change and the way it is made as an ECO were read
once against the requirements, the interface specification and the
sign-off command's help.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
E-1     high      The counter committed straight into the     Release 1.0's RTL, scripts and sign-off      ``make signoff`` signs off the bank, the
                  RTL makes the rebuilt 1.0 top hold it, so   configurations stay as they are. The RTL,    1.0 top and the ECO'd top (R15), and sign-
                  there is nothing to patch and 1.0 can no    model and bench change is a patch in         off's ``record`` holds the 1.0 figures to
                  longer be rebuilt or signed off             ``eco/`` applied to a copy, and the ECO      2% of the recorded ones
                                                              runs on the rebuilt 1.0 database with a
                                                              sign-off configuration of its own
E-2     high      With a stream valid through an ``rst_n``    The interface specification gives cycle 2    ``reset_core`` (``rst_n`` while stream 1
                  pulse, the ports show stalls for two edges  after ``rst_n`` rises as the first counted   alone, then stream 0 alone, waits, each
                  that the cleared counter does not count,    cycle                                        followed by an exact read), and a copy
                  so "cleared by rst_n" leaves the first                                                   that counts one cycle early fails it
                  counted cycle open
E-3     high      Placing new cells before repair leaves      The stage patches, gives the leaf, repairs   The stage's change report (cells moved 0)
                  repair cells unplaced, and legalizing       with start cells dont_touch and locked,      and sign-off ``frozen`` with
                  later moves locked neighbours               legalizes with start cells locked, then      ``cells_moved`` at most 0 (R14, R15)
                                                              routes. Excepted start cells are listed
                                                              with the reason
E-4     high      The new flops taken from the new synthesis  The new flops get a copy of the register     The stage's clock report (new leaf 7.4 ps
                  hang on the clock root, about 300 ps ahead  core's leaf driver, fed from its parent and  ahead of the register core's mean at SS,
                  of the leaves, or double one leaf's load    placed among them, with latency and slew     against 30 ps), sign-off ``clocks`` and
                                                              reported against the skew budget             flat timing on the ECO'd top (R14, R15)
E-5     medium    A read during a stall crosses the register  The bench checks exactly only reads during   Reads in ``hotset``, ``backpressure``,
                  port's synchronizers while the counter      which no stream stalls, and bounds during a  ``registers`` (count writes that close the
                  moves, so an exact check cannot pass        stall. The specification's table of meeting  ingress) and ``reset_core``, and the ECO
                                                              cases gives that case                        configuration's faults (a counter that
                                                                                                           sees stream 0 only, one that keeps its
                                                                                                           count through ``rst_n``)
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 1.2
--------------------------

The power and area recovery of release 1.2 was read once against the
requirements, the plan's budgets and the R15 figures.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
P-1     high      A goal of 170.0 mW for the whole engine     The goal is on the shipping top's own logic  The breakdown of R16, and the goal
                  took 16.8 mW of memories per bank. A bank   power (``power_mw`` less                     ``logic_power_mw`` of the ECO'd top at
                  draws 32.4 of its 36.6 mW in its memories,  ``macro_power_mw``, which holds the banks    most 8.883 mW (R17, R18)
                  so the cut is more than all the banks'      and the queue memories), at least 10% below
                  logic together                              R15's 9.870 mW
P-2     medium    A goal of 4,000 um2 needs 71% of the hold   The goal is 4,400 um2, 10% below R15         The goal ``cell_area_um2`` of the ECO'd
                  and repair area removed, and the first                                                   top, and the cell groups before (R16) and
                  placement was already 4,023 um2                                                          after (R17)
P-3     high      Gating ``read_data``, a register loaded     Release 1.2 changes the flow alone. The      The ECO's ``gatesim``, ``equiv`` and
                  only on reads, makes the ECO copy a clock   RTL and the patch stay as released           ``rtl`` on the recovered top, and the
                  gate as the new flops' leaf, so the                                                      bench's counter checks with both planted
                  counter counts only on reads                                                             faults (R17, R18)
P-4     medium    The committed ECO exceptions name cells of  The stage writes the list from the           ``frozen`` and ``rebuilt`` on the ECO'd
                  the 1.0 top, which a recovered start names  recovered start. It holds the 193 cells of   recovered top (R17, R18)
                  otherwise, so ``rebuilt`` fails             the old read-data cone and the 33 new flops
                                                              with their leaf, and is committed with a
                                                              new reason
P-5     medium    East-going bus bits spill from M6 to M4     Estimates follow the extraction rules, so    Setup at global route in each trial and
                  and M2, and repair priced on an M5 to M7    repair is priced as the routed layers are.   at sign-off (R16, R17). The trial with the
                  model leaves them unbuffered                Each idea was judged after global route. A   buses on M4 to M7 gave 355 more repair
                                                              layer range on the buses was tried and       buffers than without it (R16)
                                                              dropped
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 2.0
--------------------------

The plan for the 1 GHz grade was read once against the requirements, the
locked limits, the release 1.2 records and constraints, and the sign-off
command's help.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
S-1     high      The first drop goal held each level's       Each level's sign-off drop stays within its  Sign-off ``ir`` on every level, and ``make
                  drop, times 1000/900, within its share.     share. The bank's and the top's drops, each  drop-bound`` with its refused bad inputs
                  Sign-off at 1 GHz already scales the        times 1000/900, add up to under 3% per rail  (R20, R21)
                  logic, so the top's 1.8% became about 2.0%  (``make drop-bound``). Cells moved into the
                  against 1.9%, which no unchanged grid       east memory column are judged against the
                  passes                                      top's drop
S-2     medium    With only ``target_ns`` moved, the bench    ``period_ns`` and ``target_ns`` are 1.0 in   Sign-off ``power`` and ``bench`` on every
                  ran the workload at 1.111 ns, and the       both design files, which the ECO's copy      level (R20, R21)
                  power check refuses a workload over 1% off  takes over
                  the constraints' period
S-3     medium    The SLVT share divided by all instances,    The share is counted on logic instances      The cell report in the release run, and
                  fill and taps included, so at the top 32%   without tap, fill and decap cells, and the   ``cell-report-fails``, whose SLVT case is
                  was more than all placed logic cells        cell report fails on it. It still gives the  over 32% on logic instances only
                                                              share of all instances
S-4     medium    A missed target would stop ``make           On a miss after three well-founded           The release run R21, which met every
                  release`` before the hand-off views, and    attempts, 2.0 is built with ``make           target, so this path was not taken
                  leave no release                            signoff`` and ``make handoff`` from the
                                                              best routed layouts, the miss stays in the
                                                              pending list, and the README names 1.2 as
                                                              the last release signed off
S-5     low       At 1.000 ns every ``reg_clk`` edge of a     The five crossing and reset runs use         ``make phase-sweep`` on the top's bench
                  bench run lands at one offset in the        ``clk`` at 1.005 or 0.995 ns, and an extra   runs: each test swept with a largest gap
                  ``clk`` cycle                               bench runs them at 1.000 ns and at the       of 0.5% of the period (R20, R21)
                                                              other step. The workload keeps the
                                                              constraints' period
S-6     medium    Registering ``emit_ready`` or               No ready input is registered. The rebuilt    Sign-off setup on the egress paths (R20,
                  ``spill_ready`` at the east edge makes the  flow closed both paths at 1 GHz, so the RTL  R21), and the bench's back-pressure runs
                  queue learn of a transfer a cycle late and  is unchanged                                 on the unchanged RTL
                  send the word again
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 3.0
--------------------------

The plan for the portrait top was read once against the requirements, the
locked limits, the landscape top's floorplan, clock and bump scripts, its
1 GHz records and the kit's LEF files.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
T-1     medium    The corridor under the keep-out got more    The memories stand west of x 201.4 um and    Overflow and the congestion map at the
                  wires than it has tracks: bank 1's 160      above the corridor, none over bank 1's east  first global route and after each fix, in
                  east pins, bank 3's matching wires on M7,   pins. M7 is kept off bank 1 east of x        R22; the corridor's track count in the
                  the register port and the queue write       201.4 um, so bank 3's wires run west in the  specification
                  wires met a memory that blocked M1 to M4    channel between the rows first. The
                                                              corridor is sized by a track count (about
                                                              920 tracks for about 565 wires)
T-2     medium    A keep-out of the monitor's 63.6 by         The keep-out holds both, 63.6 by 79.5 um     The floorplan check on the placed and the
                  66.25 um missed the rule's 53.0 by 79.5 um  from x 201.4 and y 238.5 um. The egress      routed portrait top, and
                  on the new outline, and a check written to  pins lie between y 216 and 237.5 um on M4    ``tall-check-fails``, which moves a cell
                  the plan's rectangle could not fail on the  and M6. The floorplan check tests both       into the strip and is refused on the
                  rule's                                      rectangles                                   rule's rectangle alone
T-3     medium    No VSS bump column stood near the queue     The grid has a second VSS M7 strap in each   Sign-off ``ir`` on the portrait top, and
                  memories on the 265 um die, and bumps       8.64 um pitch. The bump script leaves out    the drop of the placed floorplan before
                  stood over the keep-out                     any bump whose pad covers no M7 strap of     routing, in R22
                                                              its rail (three over the keep-out)
T-4     low       The clock script's delay buffers, put 1 um  The script finds the pin's outer side from   The clock arrivals at the banks' ``clk``
                  below each bank's ``clk`` pin, would land   the bank's orientation and puts the buffers  pins in the portrait top's boundary timing
                  inside a mirrored bank                      there, north of an MX bank                   report (R22)
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 3.1
--------------------------

The plan for the spare cells and the first metal-only change was read once
against the requirements, the portrait top's layout scripts and its R22
record, the ``INGRESS_STALLS`` RTL and release 1.1's patch, the sign-off
command's notes on ECOs and frozen layouts, and the kit's LEF files.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
M-1     medium    The rule that every standard cell has an    The rule covers the north band, the          The floorplan check on the routed base
                  island within about 20 um could not hold:   corridor and the east column; the channel    (worst 18.67 um, R24), and
                  the channel between the bank rows keeps     between the bank rows has no island and is   ``tall-check-islands-fails``, which takes
                  cells about 110 um from the band            named out of reach of a metal-only change    island ``spare_37`` out and is refused
M-2     high      Islands made after the scan stitch join no  The placement stage makes the islands        The island check on the placed and routed
                  chain, and islands that are only placed     between its first global placement and       base (every cell fixed, each island on its
                  move in the next placement, since           the stitch and fixes every cell. Gates and   grid point); the scan shift check with the
                  dont_touch binds the resizer alone          tie nets are dont_touch, the flops are not   86 spare flops counted (R24)
M-3     high      Release 3.0's VSS drop sat 0.051 points     The emit memories get M5 straps of both      Sign-off ``ir`` of the base (VSS 1.686%,
                  under the share at the east emit memory,    rails at twice the core's density; the       VDD 1.515%, R24) and of the ECO'd
                  and the placed estimate was off by more     drop is judged by sign-off on the routed     portrait top (R25)
                  than that margin                            base
M-4     low       A rerouted-nets bound taken from the        The goal is the 7 nets that the change's     The ``nets_rerouted`` goal of
                  stage's own difference would rise with      connection list names, and the ECO stage     ``kva_top_tall_eco`` (7 measured, R25)
                  any neighbour that the router moved         stops if the list names another number
M-5     low       ``pairN_ready`` follows the core's open     The counter is masked by a ``clk`` flop of   The patched bench's exact reads at each
                  signal one cycle late, so a mask taken      the open signal, as the ports see it, and    edge of a count write, a seed write and a
                  from the signal itself counts the last      the interface document states the cycles     sweep with back-pressure, and the two
                  closed cycle and loses the first open one   that count at each edge                      fault patches (R25)
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 4.0
--------------------------

The plan for the wide-accumulator derivative was read once for its scan
chains, the taller bank array in the portrait outline and the spare-cell
islands of both levels.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
W-1     high      The bank's scan chains would pass the       Four chains, so ``kva_bank_wide`` keeps the  The floorplan check's chain count, and the
                  chain bound: the 512 partner flops and      ports of ``kva_bank``, with a bound of       scan shift simulation on both wide levels
                  about 24 island flops bring about 4,317     1,100 flops a chain for ``kva_bank_wide``    (chains of 1,079 to 1,080 flops, R29)
                  flops, about 1,080 a chain                  alone
W-2     medium    The taller bank array takes its growth      The corridor and the pin span are recounted  The corridor's track count, and overflow
                  from the corridor under the keep-out and    at the first floorplan and judged at global  at the first global route (R28); the
                  from the egress pin span                    route. If needed, the egress registers move  egress path group's worst setup
                                                              to the band's east end, and after that the   (+39.5 ps, R29)
                                                              outline grows at the 1.2 ratio
W-3     medium    Islands in the channel between the bank     For this top the bounds are under 700 cells  The floorplan check on ``kva_top_wide``,
                  rows break the island bounds (600 cells,    and under 2.5%, and the channel is a fourth  seen to fail with one island removed
                  2.0%)                                       island region                                (R29)
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 4.1
--------------------------

The plan for the metal-only revision of the wide bank was read once for
how the revised bank is told from the 4.0 bank, for the ECO stage that
both revisions share, and for the views and masks of the revision.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
N-1     medium    The revised bank keeps the cell name        The top revision's GDS is streamed afresh    ``make wide-eco-checks`` in the sign-off
                  ``kva_bank_wide``, so a GDS merge into the  from the base DEF with the revised bank's    run: the bank cell's checksum and the
                  base top's GDS, or any file read from the   GDS. The own checks hold the bank cell in    manifest (R33); ``make
                  4.0 bank's folder, ships the old bank with  that GDS to the revised bank's GDS by shape  wide-eco-checks-fails`` refuses the 4.0
                  every check passing                         checksum, and the netlist, parasitics,       top's GDS and the 4.0 bank's files
                                                              models and latency files that the top's
                                                              checks read to the revision's manifest.
                                                              Hand-off names carry the revision
N-2     medium    The portrait revision's ECO stage takes     The stage takes the nearest free island of   The portrait revision's routed DEF
                  one island near one anchor and times one    its clock for each group of spares and       rebuilt with the extended stage, with the
                  spare flop, and an edit to it rebuilds a    times every register input that the list     4.0 release build's checksum (R31); the
                  released layout                             rewires. ``make release`` first holds the    release run's ``released-layouts`` and the
                                                              portrait revision's routed DEF, and the      four timed sign registers (R32)
                                                              wide bank's and top's, to the checksums of
                                                              the 4.0 release build
N-3     low       A difference in the revision's abstract     The views are written from the revision's    The byte comparison of the abstracts in
                  could not be judged after the fact, and     own ``final.odb`` in one session a corner,   the revision's flow, and the port-by-port
                  views read from the routing stage's         and an abstract that differs from the        comparison of the models at SS, TT and FF
                  database would be the base's                base's in any byte stops the flow            (R32)
N-4     low       Without the base layers in its frozen       The frozen table keeps ``base_layers``, and  The frozen check of ``kva_bank_wide_eco``
                  table, nothing would hold V0 and below,     sign-off's frozen check measures the         and ``make wide-eco-masks`` (R32)
                  and the mask list would rest on the cell    changed masks on a copy of the
                  goals alone                                 configuration that also holds M1 to M4
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 5.0
--------------------------

The plan for release 5.0 was read once for the island regions and bounds
of the released bank and the landscape top, for the levels rebuilt on
them, and for the release run's hold on the derivative levels.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
F-1     high      The landscape top's grid broke its own      Each region's grid is derived in the top's   The floorplan check on ``kva_top`` (55
                  bound. The south strip is 47.8 um tall and  settings from the 20 um reach, with the      islands, 715 cells, 2.13%, R37), and
                  needs two rows of islands, so the plan's    fewest islands that keep half a grid cell's  ``top-check-islands-fails``, which takes
                  grid gave 56 to 62 islands and 728 to 806   diagonal within 18 um. The floorplan check   ``spare_45`` out of the channel between
                  cells against a cap of 700                  calls the same procedure. The bounds are     the bank rows and is refused
                                                              under 850 cells and under 3% of placed
                                                              cells
F-2     high      A file checksum of ``kva_top_wide_eco``'s   The top cell's hierarchical shape checksum   ``released-layouts`` at the start of the
                  GDS could never hold, because every stream  is held instead, with its reference taken    release run, and
                  writes a time stamp into the GDS            from a rebuild of release 4.1 (R34's build   ``released-layouts-fails``, which refuses
                                                              of 573c416). The three DEFs stay held by     the base bank's DEF and the base top's GDS
                                                              file checksum                                in the revisions' places and an unreadable
                                                                                                           line
F-3     medium    The bank's island count and bound were the  The regions are named, and the bounds are    The floorplan check on ``kva_bank`` (1.33%
                  wide bank's. The released bank has three    under 220 cells and under 1.5% of placed     placed, R35, and 1.19% routed, R36),
                  memory channels and the space under the     cells. The 32 spare flops bring about 953    ``bank-check-islands-fails`` (``spare_09``
                  meta memory, which gives 16 islands and     flops a chain, under the bound of 1,000      taken out), and the scan shift simulation
                  208 cells                                                                                through the four chains (R36)
F-4     medium    The fallback for a crowded channel broke    An island moves only along its own channel,  R35, in which no channel was crowded and
                  the grid and named the wrong channel        by an offset named in the level's settings   no offset was needed, and the floorplan
                                                              (``spare_offsets``), and the check moves     check
                                                              its grid point by the same offset.
                                                              Otherwise the check counts the logic cells
                                                              left out of reach
F-5     medium    ``kva_top_eco``'s exception list named 38   The ECO stage writes the list again from     ``kva_top_eco``'s sign-off on the new base
                  repair buffers of the old base, which the   the new base, with the 196 start cells       (R38)
                  new base does not hold                      removed, the 33 new flops and their clock
                                                              leaf. A trace of the base netlist from the
                                                              D pins of the 32 changed read-data
                                                              registers finds every one of the 196 in
                                                              that cone
F-6     low       The portrait base's looser island clock     The rebuilt portrait base makes its islands  The floorplan check on the rebuilt
                  rule (scan flops within 25 um) lost its     after the timing-driven placement and is     ``kva_top_tall`` (36 islands on ``clk``, 7
                  reason once the base is laid out again      judged by the derivative top's rule, the 16  on ``reg_clk``)
                                                              nearest scan flops at any distance
======  ========  ==========================================  ===========================================  ==========================================

Release 5.0 also widens the cover of N-1. The top revision's own checks
compare the top cell's own shapes and instances with ``kva_top_wide``'s
GDS, the bank cell's contents left out (``wide-eco-top-shapes-check``).
Its fail cases in ``wide-eco-checks-fails`` are a copy with one top-level
shape moved and one with the bank's placement moved by one database unit,
and the check refused both on R34's build.

Change review, release 5.1
--------------------------

The plan for release 5.1 was read once for the two revisions of the
landscape part, ``kva_bank_eco`` and ``kva_top_eco2``, against the ECO stage
and the lists of releases 3.1 and 4.1.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
G-1     high      Release 3.1's connection list taps a cell   ``kva_top_eco`` has its own list             The top revision's equivalence and frozen
                  of the portrait base's patched synthesis,   (``flow/kva_top/eco_open.tcl``): the tap is  checks in its sign-off, and its masks
                  which names another cell or none in         the one input net that the gates of both     record (R41): M5, M6, V4 and V5 change
                  ``kva_top_eco``, and sets M5 as the top     stream ready registers share (``net5923``),  only where the stall register's old input
                  changed layer, while release 1.1 routed     with the core reset folded in. The change    leaves them
                  the stall register's old input on M2 to M6  may touch M6 and V5, because that input's
                                                              M5 and M6 wires must leave, and its new
                                                              wires stay on M2 to M4. The portrait list
                                                              is as it was
G-2     medium    The ECO stage opens ``spare_islands.txt``   The stage takes the island list of another   The top revision's build (R41), and the
                  in its start folder, which ``kva_top_eco``  layout (``ECO_ISLANDS``): ``kva_top_eco2``   release run's holds, which find
                  lacks, so the route phase would stop        reads the routed ``kva_top``'s, whose FIXED  ``kva_top_tall_eco`` and
                                                              islands release 1.1 leaves in place          ``kva_bank_wide_eco``, built by the same
                                                                                                           stage, unchanged (R42)
G-3     low       The counter faults rebuild only the         Every fault of both revisions rebuilds the   The ``faults`` check of ``kva_bank_eco``
                  stall-counter copy, so copied as they       NaN copy (``make eco-nan-src``), which       and ``kva_top_eco2``: each catches all
                  stand they would leave both revisions'      applies the 3.1 patch before the NaN patch   four faults (R40, R41)
                  bench on unfaulted code
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 5.2
--------------------------

Release 5.2 mends faults of the register core and port and of the shift
constraints that every shipping top had. Their cases, and what the work
on the mend found, were read against the reset rules of the interface.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
H-1     high      ``reg_rst_n`` between W4 and the write's    A served write (CORE_WRITE, held neither by  ``reset_cut`` (a count and a seed write
                  performance returns the core to idle, so    initialization nor by a running sweep) is    cut in each cycle from W3, with empty and
                  a write of 3 to ``JOB_WORKERS[7]`` reads    performed once through ``reg_rst_n``; an     full skids), and the fault
                  back 0, and a cut seed write is lost        unserved one is still dropped                ``reg_reset_drops_served_write`` in each
                                                                                                           top's sign-off
H-2     high      ``perform`` carries both reset              ``perform`` carries no reset; the            Sign-off's equivalence of each top with
                  synchronizers' outputs, which assert        acknowledge level and read data are enabled  the patched RTL, and its crossing check,
                  asynchronously, and enables the job table,  without the core reset                       whose reset row gives the rule of I-1; a
                  the seed and the sweep's registers, which                                                zero-delay simulation cannot show the case
                  ``reg_rst_n`` does not clear; the
                  acknowledge level and read data are
                  enabled with ``rst_n``, which does not
                  clear them
H-3     high      A request held high through ``reg_rst_n``   The port holds off a request that is high    ``reset_held`` (a read and a seed write
                  is taken again after it (``reg_ack``        at the edge where its reset begins until it  held through the reset, no ``reg_ack``
                  26 ns after the reset, a held seed write    has been seen low; the core's seen-low flop  until ``reg_req`` is low, ``STATUS[3]``
                  then refused although performed)            goes                                         low), and the fault
                                                                                                           ``reg_reset_takes_held_request``
H-4     medium    Shift mode times chain 23's scan ports on   Chain 23's ports take the register port's    Sign-off's shift mode at FF on every top,
                  ``clk`` and cuts hold between the clocks,   3.0 ns budget on ``reg_clk``; the portrait   and the hand-off SDC
                  so their hold is timed nowhere              flows repair that input on ``reg_clk``, and
                                                              ``kva_top_eco2`` delays it through a spare
                                                              buffer
H-5     high      A first hold-off, set whenever the port's   Only the edge at which the reset begins      Every bench run's power-on read, and
                  synchronized reset is low with              sets the hold-off (a flop notes the reset    ``reset_held``'s requests raised in the
                  ``reg_req`` high, never took a request      at the edge before)                          first cycle after four resets
                  raised in the first ``reg_clk`` cycle
                  after the reset, the bench's power-on
                  read among them
H-6     medium    A cut write's acknowledge, raised when it   A flop marks a served write that the reset   ``reset_cut``'s probe read after each cut,
                  is performed after the reset, would         cuts, and such a write raises no             and the fault
                  answer the next request                     acknowledge                                  ``reg_reset_acknowledges_cut_write``
                                                                                                           (caught on two steps, behind full skids)
H-7     medium    No spare island stands within 95 um of the  ``kva_top_tall_eco`` is laid out anew from   Its sign-off; the trial is in R43
                  portrait base's register core; in a         the patched sources with the portrait flow
                  metal-only trial the spare gates drove 120  files
                  um wires and missed setup by 1297.6 ps
======  ========  ==========================================  ===========================================  ==========================================

Change review, release 5.3
--------------------------

Release 5.3 mends the register port's hold-off in the three shipping tops.
The case was read against the interface's rule for a request that is high
when the port's reset begins.

======  ========  ==========================================  ===========================================  ==========================================
Ref     Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==========================================
I-1     high      Both hold-off flops take the port's reset,  ``reset_seen`` takes the reset only while    ``make holdoff-phase``: the reset stepped
                  which asserts between ``reg_clk`` edges: a  ``reg_req`` is low and ``request_held``      in 1 ps across an edge in a timing
                  reset that reaches ``reset_seen`` before    only while it is high, so one flop decides   simulation of each shipping top at SS, TT
                  an edge and ``request_held`` after it (in   at any edge and a missed edge is made good   and FF, and the list of such registers in
                  a window of 18 to 41 ps, by top and         at the next; of the registers that a reset   each top and bank; it fails on release
                  corner) leaves the hold-off clear, and the  reaches without clearing them, at most one   5.2's tops and on the case
                  port takes the held request again after     depends on it at any edge                    ``holdoff_split`` (R46)
                  the reset
======  ========  ==========================================  ===========================================  ==========================================
