Fruitage-KVA interface
======================

Fruitage-KVA adds the values of sparse gradient pairs that share an index and
a job. This page gives what you see at the ports and registers of the engine
(``kva_top``) and of its bank partition (``kva_bank``), exactly enough to
build a model or a testbench from it. The plan, with the pipeline, the
floorplan and the budgets, is in the Fruitage-KVA specification.

Clocks and resets
-----------------

=============  =========  =======================================================
Port           Direction  Function
=============  =========  =======================================================
``clk``        in         Core clock, 1.0 ns (1 GHz)
``rst_n``      in         Core reset, active low, asynchronous assertion
``reg_clk``    in         Register-port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``  in         Register-port reset, active low, asynchronous assertion
=============  =========  =======================================================

Each reset is synchronized into its own domain. The logic behind it uses
synchronous resets, and every port that accepts or offers a transfer is held
inactive while its domain is in reset.

Minimum reset lengths, with both clocks running:

=============  ====================  ============================================
Reset          Minimum low time      Why
=============  ====================  ============================================
``rst_n``      8 ``clk`` cycles      two synchronizer stages at the top and
                                     two in each bank, and the synchronous
                                     reset of every register behind them
``reg_rst_n``  4 ``reg_clk`` cycles  two synchronizer stages on ``reg_clk``,
                                     and two stages of its copy on ``clk``
                                     (8 ns against 2.0 ns)
=============  ====================  ============================================

``reg_rst_n`` must last its minimum length and rise with both clocks running.
``rst_n`` needs only ``clk``, and can end while ``reg_clk`` is stopped and
``reg_rst_n`` is held low.

Streams
-------

Every stream is a valid/ready stream. A word moves on a rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. A source holds its
word and ``valid`` until the word moves. The engine never makes an output
``valid`` depend on the ``ready`` of the same stream, and its ``ready``
outputs come from flops, gated only by the synchronized reset.

=========================  =========  =========================================
Port                       Direction  Function
=========================  =========  =========================================
``pair0_valid``            in         ingress stream 0
``pair0_data[127:0]``      in         pair word
``pair0_ready``            out
``pair1_valid``            in         ingress stream 1
``pair1_data[127:0]``      in         pair word
``pair1_ready``            out
``spill_valid``            out        pairs that found no room
``spill_data[127:0]``      out        pair word, as accepted
``spill_ready``            in
``emit_valid``             out        finished entries
``emit_data[191:0]``       out        emit word
``emit_ready``             in
=========================  =========  =========================================

Pair word
~~~~~~~~~

===========  =========  ================================================
Bits         Field      Meaning
===========  =========  ================================================
[31:0]       index      key of the value
[47:32]      value0     BF16
[63:48]      value1     BF16
[79:64]      value2     BF16
[95:80]      value3     BF16
[111:96]     worker     worker ID (carried, not interpreted)
[115:112]    job        job ID
[127:116]    reserved   carried, returned on spill
===========  =========  ================================================

Emit word
~~~~~~~~~

===========  =========  ================================================
Bits         Field      Meaning
===========  =========  ================================================
[31:0]       index      key of the entry
[63:32]      sum0       FP32 sum of value0
[95:64]      sum1       FP32 sum of value1
[127:96]     sum2       FP32 sum of value2
[159:128]    sum3       FP32 sum of value3
[171:160]    count      contributors summed
[175:172]    job        job ID
[177:176]    bank       bank that held the entry
[185:178]    set        set that held the entry
[187:186]    way        way that held the entry
[191:188]    reserved   zero
===========  =========  ================================================

Register port
-------------

=====================  =========  ============================================
Port                   Direction  Function
=====================  =========  ============================================
``reg_req``            in         request, held until ``reg_ack``
``reg_write``          in         1 for a write
``reg_addr[5:0]``      in         word address
``reg_wdata[31:0]``    in         write data
``reg_ack``            out        high for one ``reg_clk`` cycle per request
``reg_rdata[31:0]``    out        read data, valid while ``reg_ack`` is high
=====================  =========  ============================================

All register-port signals are on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
four until it sees ``reg_ack`` high at a rising edge. It may then lower
``reg_req`` or present the next request at once. The engine answers each
request exactly once. A write is acknowledged once its effect is in place,
as the register table states, and a read returns the value at the time the
core serves it.

=========  ======================  ======  =========================================
Address    Name                    Access  Function
=========  ======================  ======  =========================================
0x00-0x0F  ``JOB_WORKERS[j]``      RW      [11:0] worker count of job j, reset 0
0x10       ``HASH_SEED``           RW      [31:0] seed of the hash, reset 0
0x11       ``STATUS``              RO      [0] init busy, [1] sweep busy,
                                           [2] engine empty, [3] seed write refused
0x12       ``PAIRS_ACCEPTED``      RO      pairs moved on both ingress streams
0x13       ``PAIRS_SPILLED``       RO      words moved on the spill stream
0x14       ``ENTRIES_EMITTED``     RO      words moved on the emit stream
0x15       ``INGRESS_STALLS``      RO      ``clk`` cycles in which a stream is
                                           refused (release 1.1 on, without
                                           closed cycles from release 3.1)
=========  ======================  ======  =========================================

Unused bits and other addresses read as zero, and writes to them are
acknowledged and have no effect. The four counters wrap at 2^32 and are
cleared by ``rst_n``. Release 1.0 has no ``INGRESS_STALLS``, so 0x15 reads
as zero there.

The core serves a request only while the synchronized request is high and
its own acknowledge is low. Reads are served during initialization, so
``STATUS`` can show it. Writes wait until initialization has ended.

``JOB_WORKERS`` write
  The core first closes both ``pairN_ready`` and waits until both ingress
  skid buffers are empty. It then writes the count. If the new count is
  lower than the old one (zero included), the core also drains the engine
  and sweeps the job (see Sweep). The write is acknowledged once the count
  is written. While a sweep runs, the ingress stays closed and any further
  ``JOB_WORKERS`` write waits unserved until the sweep has ended.

``HASH_SEED`` write
  The core closes both ``pairN_ready``, waits until the skid buffers are
  empty, and then writes the seed only if the engine is empty and no sweep
  runs. Otherwise the write is refused. ``STATUS[3]`` shows whether the last
  ``HASH_SEED`` write was refused. The write is acknowledged either way.

``INGRESS_STALLS``
  Counts the ``clk`` cycles in which at least one stream holds
  ``pairN_valid`` high while its ``pairN_ready`` is low. The switch's
  software reads it to see when skewed keys throttle the ingress, and can
  then choose a new ``HASH_SEED``. Number the rising ``clk`` edges after ``rst_n`` rises E1,
  E2 and so on, E1 being the first edge at which the core's reset
  synchronizer sees ``rst_n`` high, and call the cycle from edge Ek to
  Ek+1 cycle k. Cycle 2 is the first cycle that counts. The ports show
  ``pairN_ready`` low in cycle 1 and before, but those cycles never count,
  because the counter's clear and ``pairN_ready`` both follow the
  synchronized reset. A read returns every stall cycle that ended before
  ``reg_req`` rose and none after ``reg_ack`` is seen (see Where requests
  meet).

  Release 3.1 leaves out the stall cycles that the core itself causes, so
  that the count shows only back-pressure from the engine (skewed keys, a
  held spill or emit stream). The core holds the ingress closed from
  ``rst_n`` until initialization has ended, from the service of a
  ``JOB_WORKERS`` or ``HASH_SEED`` write until the write is performed, and
  while a sweep runs. ``pairN_ready`` follows the closure one ``clk`` edge
  late, and a stall cycle counts exactly when the edge that began it set
  ``pairN_ready`` from an open ingress. A back-pressure stall inside a
  closed window therefore never counts.

  The counter rule by level:

  ========================================  ==================================
  Levels                                    ``INGRESS_STALLS``
  ========================================  ==================================
  ``kva_top``                               none: 0x15 reads as zero, as in
                                            release 1.0
  ``kva_top_eco``, ``kva_top_tall``         every stall cycle (release 1.1)
  ``kva_top_tall_eco``, ``kva_top_wide``,   stall cycles begun from an open
  ``kva_top_wide_eco``, ``kva_top_eco2``    ingress (release 3.1)
  ========================================  ==================================

  For a write, number the rising ``clk`` edges after the ``reg_clk`` edge
  at which the register port takes the request W1, W2 and so on. The port
  takes a request at the first rising ``reg_clk`` edge at which ``reg_req``
  is high, but not before the second edge after the one at which you saw
  the previous ``reg_ack``. The core serves the write at W3 and closes both
  ``pairN_ready`` at W4. Where the ``reg_clk`` edge falls too close to a
  ``clk`` edge, the core can see the request one ``clk`` edge later, and W1
  moves with it. Call the first cycle after a closed window in which
  ``pairN_ready`` is high cycle R. Both skids are empty when the core
  reopens, so both ``pairN_ready`` rise together in cycle R, and no stream
  stalls in cycle R, nor in the cycle after it unless a write served in
  cycle R closes the ingress again.

  ==========================  ================================  ============================
  Closed window               Last cycle counted before it      First cycle counted after it
  ==========================  ================================  ============================
  Initialization              none after ``rst_n`` falls        cycle R
  ``JOB_WORKERS`` write       the cycle from W3 to W4           cycle R
  ``HASH_SEED`` write         the cycle from W3 to W4           cycle R
  Sweep                       that of the lowering              cycle R after the sweep
                              ``JOB_WORKERS`` write
  ==========================  ================================  ============================

  A stream whose skid is full stalls in the cycle from W3 to W4, and that
  cycle counts. A stream with room still moves a pair in it. No cycle from
  W4 to the end of the cycle before R counts. A write served while the
  ingress is already closed (during initialization or a sweep) extends that
  window, and a sweep starts inside the window of its own write, so no
  cycle between the two counts.

``STATUS``
  [0] is high from ``rst_n`` until every bank has cleared its table.
  [1] is high from a count-lowering write until every bank has finished the
  sweep and its sweep emits have left the bank for the emit queue. [2] is
  high while no pair is held anywhere in the engine (skids, dispatch queues,
  banks, result buffers, spill and emit queues), every table entry is free
  and no sweep runs. [3] is described under ``HASH_SEED`` write.

  The bits are registered views of the engine. [0] falls two ``clk``
  cycles after the last bank's ``idle`` rises at the end of its clear, at
  E263 after ``rst_n`` (see Table). [1] rises at the edge at which the
  count-lowering write is performed and falls two cycles after the last
  bank's ``idle`` rises. [2] follows the skids, dispatch queues, result
  buffers and output queues one cycle late, and the banks' ``idle`` and
  ``table_empty`` two cycles late. [3] changes at the edge at which a
  ``HASH_SEED`` write is performed.

Function
--------

Hash
~~~~

Each accepted pair gets a bank (2 bits) and a set (8 bits) from the 36-bit
word ``x = {job, index}`` (``x[35:32]`` is the job). Bit ``i`` of the
10-bit hash ``h`` (``h[1:0]`` is the bank, ``h[9:2]`` the set) is the
parity of ``x & M[i]``, with the mask

* ``M[i][k] = B[i][k] ^ HASH_SEED[(k + 3*i) mod 32]`` for k = 0 to 35,
* ``B[i][k] = 1`` where ``k < 32`` and ``k mod 10 == i``, or where
  ``k >= 32``, ``i >= 6`` and ``k - 32 == i - 6``, and 0 elsewhere.

With the reset seed of zero, each hash bit folds three or four index bits
(bit i takes index bits i, i+10, i+20 and i+30 where they exist), and the
job moves the top four set bits, so that the same index of different jobs
falls in different sets of one bank. The hash is computed with the seed in
force when the pair is dispatched, which equals the seed in force when it
was accepted, because a seed write waits for empty skids.

Table
~~~~~

Each of the four banks has 256 sets of four ways. An entry (one way of one
set) holds a key (index and job), four FP32 sums and a contributor count.
A count of zero marks a free way. After ``rst_n`` every bank frees all
entries while ``STATUS[0]`` is high and both ``pairN_ready`` are low. The
banks' ``idle`` rise at E261 (edges numbered as under ``INGRESS_STALLS``),
and both ``pairN_ready`` rise at E264. E1 comes at most two ``clk`` periods
after ``rst_n`` rises (one, and one more where the synchronizer misses the
rise), so initialization ends at most 265 ``clk`` periods after the rise
of ``rst_n``. The data memories keep their contents through a
reset, but no freed entry is ever read as a sum.

Each pair looks up ``JOB_WORKERS[job]`` (the count ``W``) on its way into a
bank queue, and is then applied to its set in acceptance order:

1. If ``W`` is zero, the pair is spilled.
2. If a way holds an open entry with the pair's index and job (a hit), its
   four sums get the four values added and its count goes up by one.
3. Otherwise, if a way is free, the lowest-numbered free way is opened with
   the pair's index and job, sums equal to the values, and a count of one.
4. Otherwise the set is full and the pair is spilled.
5. An entry whose count, after steps 2 or 3, is ``W`` or more is emitted
   with that count and freed in the same step. With ``W`` = 1 a pair is
   therefore emitted at once.

A spilled pair leaves on the spill stream exactly as it was accepted,
reserved bits included.

Order
~~~~~

Pairs are applied in acceptance order. Pairs accepted on both streams in
the same cycle count stream 0 first. The dispatch never lets a pair pass an
older pair of the same bank, and a bank never reorders its pairs, so the
sums of an entry are exactly those of adding its values in acceptance order.

The spill words of one bank leave in the order their pairs were applied,
and so do the emit words of one bank. The order between banks, and between
spill and emit words, is free.

FP32 addition
~~~~~~~~~~~~~

A BF16 value becomes FP32 by appending 16 zero bits. Each sum is the
FP32 addition of the stored sum and that value, with these rules:

* A subnormal operand is read as zero of its own sign.
* If either operand is a NaN, or the operands are infinities of opposite
  sign, the sum is the quiet NaN of the level (see the table below).
* An infinity plus a finite value is that infinity.
* Otherwise the exact sum is rounded to 24 significant bits, to nearest
  with ties to even. A rounded magnitude of 2^128 or more gives the infinity
  of its sign.
* An exact sum of zero is +0, except that -0 plus -0 is -0.
* A nonzero exact sum of magnitude below 2^-126 gives zero of its sign.
  (Such sums are exact, so no rounding precedes this.)

A newly opened entry starts from -0 plus each value, which leaves every
value but a NaN unchanged, -0 included, and flushes a subnormal value to zero
of its sign.

Release 4.1 sets the sign of the NaN sum in the revision levels of the
wide-accumulator derivative, and release 5.1 in the landscape part's
revision levels. Every other sum is the same at every level. The portrait
part keeps ``0x7FC00000`` on its 5.0 banks, an open point.

==============  ==================================================================
NaN sum         Levels
==============  ==================================================================
``0x7FC00000``  ``kva_top``, ``kva_top_eco`` and ``kva_bank`` (landscape, 5.0),
                ``kva_top_tall`` and ``kva_top_tall_eco`` (portrait),
                ``kva_bank_wide`` and ``kva_top_wide`` (release 4.0)
``0xFFC00000``  ``kva_bank_wide_eco`` and ``kva_top_wide_eco`` (release 4.1),
                ``kva_bank_eco`` and ``kva_top_eco2`` (landscape, release 5.1)
==============  ==================================================================

Worker counts, sweep and job close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair accepted before ``reg_req`` of a ``JOB_WORKERS`` write rises uses the
old count, and one accepted after ``reg_ack`` uses the new count. A pair
accepted in between may use either.

A write that lowers job j's count to ``W'`` drains the engine (no pair in
skids, queues or banks) and then sweeps: every bank reads each way of each
set and emits each open entry of job j whose count is ``W'`` or more, and
frees it. Writing 0 closes job j, so all its entries are emitted and its
later pairs are spilled. A sweep emit carries the entry's count and sums as
they stand. Both ``pairN_ready`` stay low until the sweep has ended, so no
entry opened after the write can be swept. Sweep emits leave after every
earlier emit of their bank, in a free order among themselves.
Raising a count, or writing the same count, starts no sweep. Entries whose
count is below a raised count stay open and complete on later pairs.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
Same index and job on both streams, one cycle  stream 0 applied first
Two pairs for one set within six cycles        the later waits for the
                                               earlier's write; result as in
                                               acceptance order
Two misses for one set, one free way           the older opens it, the
                                               younger hits it (same key) or
                                               is spilled (other key)
Spill and emit in the same cycle               both queues are written; the
                                               order between the streams is
                                               free
Results of two banks for one queue             order free
``JOB_WORKERS`` write and pairs of that job    see Worker counts
``HASH_SEED`` write with pairs held            refused
Register read and counter update, one cycle    the read returns the value
                                               before the update
``INGRESS_STALLS`` read while a stream stalls  a count from the stall cycles
                                               before ``reg_req`` rose to
                                               those before ``reg_ack`` is
                                               seen, and exactly the count
                                               at ``reg_req`` if no stream
                                               stalls until ``reg_ack``
=============================================  ===============================

Resets
~~~~~~

``rst_n`` alone resets every core register: the job table, the seed, the
status, the counters, the ingress, the dispatch queues, the banks and both
output queues. Words held in the spill and emit queues are lost. Each bank
then clears its table. The register side keeps its state, and so do the
core's acknowledge level and read-data register, which belong to the
register-port reset. A request pending when ``rst_n`` falls is served once
after the reset, and one already acknowledged by the core completes
normally. Its write effect is lost if the core reset follows it.

``reg_rst_n`` alone resets the register side and the core's acknowledge
level, and leaves every other core register unchanged. From the
synchronized assertion of ``reg_rst_n`` until the reset has ended and the
core has seen the request low, the core serves no request, so a held
request is never served twice and a changing payload is never sampled.

A register transfer cut by a reset, cycle by cycle:

==============================================================  ========================================
Where the reset lands                                           Outcome
==============================================================  ========================================
``reg_rst_n`` before the core serves                            not served, no ``reg_ack``
``reg_rst_n`` after the core served                             performed once, no ``reg_ack``
``reg_rst_n`` in the ``reg_ack`` cycle                          performed once, ``reg_ack`` may be cut
                                                                short (the requester reissues a read)
``rst_n`` before the core performs a write or answers a read    served once after the reset
``rst_n`` after that                                            completes with ``reg_ack``; a write's
                                                                effect is lost with the core reset
both at once                                                    not served, no ``reg_ack``
==============================================================  ========================================

After either reset ends, the first access (a pair or a request) may come in
the next cycle. A pair waits behind ``pairN_ready``; a request waits until
the core is out of reset (writes until initialization ends). A request that
is high when the register port's reset begins, at the first ``reg_clk`` edge
that sees the reset, is taken only after ``reg_req`` has been low. One raised
later, while the port's synchronized reset still runs, is taken once it
ends.

A write is served from the cycle in which the core takes it, unless
initialization or, for a ``JOB_WORKERS`` write, a running sweep holds it,
in which case it is served once that ends.

Release 5.3 brings these rules to the shipping tops. The other tops keep
the register core and port of their releases, which differ at the edges of
``reg_rst_n``:

================================================================  ====================================================
Levels                                                            With ``reg_rst_n``
================================================================  ====================================================
``kva_top_eco2``, ``kva_top_tall_eco``, ``kva_top_wide_eco``      as above (release 5.3)
``kva_top``, ``kva_top_eco``, ``kva_top_tall``, ``kva_top_wide``  a served write that the reset cuts is dropped, and
                                                                  a request held high through the reset is taken
                                                                  again after it
================================================================  ====================================================

Bank partition ports
--------------------

Every bank port is driven by a flop and captured by a flop.

=========================  =========  ===========================================
Port                       Direction  Function
=========================  =========  ===========================================
``clk``, ``rst_n``         in         core clock; synchronized reset from the top
``pair_valid``             in         one pair this cycle (against a credit)
``pair_data[127:0]``       in         pair word
``pair_set[7:0]``          in         set from the hash
``pair_workers[11:0]``     in         ``JOB_WORKERS`` of the pair's job
``pair_credit``            out        one input buffer entry freed
``result_valid``           out        one result this cycle (against a credit)
``result_emit``            out        1 for an emit, 0 for a spill
``result_data[185:0]``     out        see below
``result_credit``          in         one merge buffer entry freed
``sweep_valid``            in         one-cycle start of a sweep
``sweep_job[3:0]``         in         job to sweep
``sweep_workers[11:0]``    in         threshold ``W'``
``idle``                   out        nothing held or running (after
                                      initialization)
``table_empty``            out        every entry free
``scan_en``                in         scan shift enable
``scan_in[3:0]``           in         scan chain inputs
``scan_out[3:0]``          out        scan chain outputs
=========================  =========  ===========================================

The top holds three credits for each bank's input buffer and the bank three
for the top's merge buffer. A credit is returned by a one-cycle pulse and
may be used in the cycle in which it is captured.

For an emit, ``result_data`` holds the emit word's bits [175:0] at [175:0],
the set at [183:176] and the way at [185:184]; the top inserts the bank.
For a spill, [127:0] is the pair word and [185:128] is zero.
``result_emit`` and ``result_data`` mean nothing while ``result_valid`` is
low. ``idle`` and ``table_empty`` are low until the bank has cleared its
table after a reset.

A sweep is started only while the bank is idle. ``idle`` falls within three
cycles of ``sweep_valid`` and rises when the last sweep emit has left.
``idle`` also lags a pair sent to the bank by up to three cycles, so the top
counts a bank as busy for three cycles after each send.
