R16: where the power and area of release 1.1 go
================================================

Release 1.1 (commit cb15cae) was cloned afresh and rebuilt with
``make release``, with an empty build folder and an empty HOME. The three
sign-off runs passed with ``--release`` and gave the figures of R15
(bank 36.643 mW and 2,346.48 um2, 1.0 top 188.832 mW and 4,843.72 um2,
ECO'd top 188.869 mW and 4,883.29 um2). ``make power-breakdown`` then
grouped each level's per-instance power (``power/instances.tsv`` of the
sign-off run, at TT on the workload) and cell area by kind. Its full output
is ``R16-breakdown.rpt``.

Power
-----

Each bank counts at the top with the power of its own run, and a queue
memory with its Liberty power and the 1.5 mW of the specification, so the
top's own logic power is ``power_mw`` less ``macro_power_mw``.

============================  =========  ============  ===========
Figure (mW)                   kva_bank   kva_top       ECO'd top
============================  =========  ============  ===========
``power_mw``                  36.643     188.832       188.869
``macro_power_mw``            32.364     178.999       178.999
Logic power                   4.280      9.832         9.870
``clock_power_mw``            0.980      1.827         1.841
``sequential_power_mw``       2.094      3.293         3.324
``combinational_power_mw``    1.206      4.713         4.705
``internal_power_mw``         17.170     29.566        29.595
``switching_power_mw``        1.894      4.517         4.525
``leakage_power_mw``          0.780      0.674         0.675
============================  =========  ============  ===========

By cell group (ECO'd top and one bank):

==============  ======  =========  ========  ======  =========  ========
Group           Top     Area       Power     Bank    Area       Power
                cells   (um2)      (mW)      cells   (um2)      (mW)
==============  ======  =========  ========  ======  =========  ========
Repair buffers  11,344  923.9      3.355     1,352   99.9       0.456
Flops           6,556   2,400.8    3.324     3,783   1,380.0    2.094
Clock tree      625     94.6       1.722     198     29.4       0.852
Other logic     14,633  1,128.4    1.119     8,191   582.6      0.548
Hold cells      5,079   311.6      0.230     3,780   237.9      0.202
Clock gates     36      24.0       0.119     25      16.7       0.127
==============  ======  =========  ========  ======  =========  ========

Repair buffers
--------------

The cells' names tell which step put them in. At the top, 5,623 are
``load_slew`` buffers of the slew and load repair on the global routes,
5,307 ``rebuffer`` cells of timing-driven global placement, 116 ``wire``
buffers and 281 port buffers. The route log gives the cause of the first
group::

    [INFO RSZ-0034] Found 223 slew violations.
    [INFO RSZ-0037] Found 260 long wires.
    [INFO RSZ-9972] Found 6717 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 5207 buffers in 4960 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263.

So most of them are the router's crosstalk cures, which ask for 71 ps
edges on nets into and over the banks. No limit asks for that: the cells'
slew limit is 320 ps and sign-off reads no crosstalk. A trial on a copy of
the route stage with the cures turned off kept 55 ``load_slew`` buffers
and no ``wire`` buffer, against 5,629 and 116, and ended global-route
repair at +95.4 ps of setup at SS, against +67.7 ps.

Timing-driven placement added 585 um2 (+16.9%) of buffers and sizes
(GPL-1013) while placement met the clock by over 100 ps. Its estimates take
one average layer (EST-0322), while the global route puts most of the long
nets of the buses on M4 to M7. By bus (top, first driver to last loads):

==============  =======  ==========  =====  ======  ======  ======  ======  ======  ======
Bus             Buffers  Area (um2)  mW     M2      M3      M4      M5      M6      M7
==============  =======  ==========  =====  ======  ======  ======  ======  ======  ======
Bank inputs     2,365    214.7       0.511  7,723   17,529  12,705  11,791  7,182   12,761
Bank results    2,841    221.9       0.385  9,645   21,519  20,033  22,008  10,520  7,729
Ingress         339      24.5        0.193  2,903   981     5,186   364     1,228   24
Egress          281      18.4        0.041  398     488     162     45      54      72
Register port   95       6.6         0.000  165     296     260     49      18      0
Internal        5,423    437.8       2.226  24,365  27,345  48,669  15,134  26,766  2,819
==============  =======  ==========  =====  ======  ======  ======  ======  ======  ======

The wire columns are um of routed wire on each layer. Of the internal
buffers, 3,095 (1.634 mW) sit behind synthesized gates, 1,006 behind the
merge units' ``out_word`` registers and 512 behind the dispatch queues'
``send_register``. In the bank, 1,168 of its 1,352 repair buffers are
``rebuffer`` cells of placement, 425 of them on its inputs.

Hold cells
----------

The top's 5,079 hold cells split into 2,710 on scan shift paths (159 um2)
and 2,369 on functional paths (152 um2), the bank's 3,780 into 1,705 and
2,075. The flow repaired hold after the clock tree on placement estimates
(top 1,928 cells, bank 1,665), again on the global routes (top 2,706,
bank 1,248), and then padded ends that already met the 10 ps margin
(RSZ-9495: top 338, bank 867).

A typical chain link at FF, from a trial that built the tree on the placed
1.1 top and timed the scan paths before any hold repair::

    36.8  235.5 v .../g_entry[1].stored[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.1  235.6 v .../g_entry[2].stored[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     8.0  237.8   clock uncertainty
   -20.6  217.2   clock reconvergence pessimism
     6.6  223.8   library hold time
          11.8    slack (MET)

The clock to QN delay is 36.8 ps and the SI hold time 6.6 ps, so a link
between flops of one leaf meets the 10 ps margin without a hold cell. Of
6,517 scan inputs, 1,265 were under 10 ps there and 19 under 0. Most scan
hold cells therefore came from the clock skew between leaves and from the
second and third rounds of repair, not from the link itself. The
functional hold cells stand mostly on the ingress registers, which see
their ports at the mean clock arrival, and on the memories' inputs, whose
model asks 50 ps of hold.

Causes, largest first, and the fix for each
-------------------------------------------

1. Crosstalk cures on the global routes (top 5,745 buffers, about
   1.7 mW). Turn them off; the slew and load repair keeps its margins.
2. Placement buffering priced on one average wire layer (top 5,307
   cells, 1.56 mW; bank 1,168). Estimate wires from the kit's extraction
   rules.
3. Flops (top 3.3 mW, bank 2.1 mW): the internal power of their clock
   pins. The flow has no lever here, since clock gating is in the RTL.
4. Clock tree (top 1.72 mW, bank 0.85 mW). Not changed in this release.
5. Hold cells (top 5,079, bank 3,780). Repair hold once on the global
   routes to the margin without padding, then on the extracted routes.

Trials
------

Each trial copied a stage of the rebuilt 1.1 top (bank views of R16) and
ran to the end of global-route repair. Cells are those whose names the
repairs gave. Area is that of the whole top with its macros.

===========================  ========  =====  ========  ==========  ==========
Trial                        Repair    Hold   Setup SS  Hold FF     Area
                             buffers          (ps)      (ps)        (um2)
===========================  ========  =====  ========  ==========  ==========
1.1 route stage again        11,337    5,079  +67.7     +10.2       55,019
Cures off                    5,647     4,806  +95.4     +10.7       54,549
Cures off, rules estimates   4,672     5,204  +54.3     +10.5       54,436
Same, placement not timed    3,937     9,740  +22.8     +10.4       54,740
Same as third, hold once     4,672     2,470  +42.6     +10.0       54,274
Fourth with buses on M4-M7   5,027     2,147  +58.7     +10.0       54,268
Fourth with power recovery   4,672     2,479  +45.4     +9.9        54,244
===========================  ========  =====  ========  ==========  ==========

Placement without timing left the top at -277 ps after the tree and
needed 9,740 hold cells, so it was dropped. The buses on M4 to M7
(``set_net_routing`` on 2,012 nets) gave more placement buffers, not
fewer, so that was dropped too. Power recovery by downsizing with 40 ps of
setup margin saved 30 um2, too little to pay for the slack it spends, and
was left out. With hold repaired only on the global routes, the bank's
first full run ended at -0.3 ps of hold at FF after routing, where the
estimates had said +10 ps. A second repair on the extracted routes
(104 cells, 7 s) took it to +10.0 ps with no route violation, and that
became part of the route stage.

Not checked here: the trials' power, which only a sign-off run gives. The
clock tree was left as it was.
