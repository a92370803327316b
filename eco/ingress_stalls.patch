--- a/rtl/kva_reg_core.sv
+++ b/rtl/kva_reg_core.sv
@@ -23,7 +23,8 @@
     output logic        sweep_start,
     input  logic [1:0]  accepted,
     input  logic        spilled,
-    input  logic        emitted
+    input  logic        emitted,
+    input  logic        ingress_stall
 );
 
     localparam logic [5:0] ADDRESS_SEED = 6'h10;
@@ -31,6 +32,7 @@
     localparam logic [5:0] ADDRESS_ACCEPTED = 6'h12;
     localparam logic [5:0] ADDRESS_SPILLED = 6'h13;
     localparam logic [5:0] ADDRESS_EMITTED = 6'h14;
+    localparam logic [5:0] ADDRESS_STALLS = 6'h15;
 
     typedef enum logic [1:0] {
         CORE_IDLE,
@@ -52,6 +54,8 @@
     logic [31:0] pairs_accepted;
     logic [31:0] pairs_spilled;
     logic [31:0] entries_emitted;
+    logic        stall_seen;
+    logic [31:0] ingress_stalls;
     logic [31:0] read_value;
 
     // Request level into clk; cleared only by the register-port reset
@@ -170,6 +174,17 @@
         end
     end
 
+    // Count ingress stall cycles
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            stall_seen <= 1'b0;
+            ingress_stalls <= '0;
+        end else begin
+            stall_seen <= ingress_stall;
+            ingress_stalls <= ingress_stalls + 32'(stall_seen);
+        end
+    end
+
     // Read multiplexer
     always_comb begin
         read_value = '0;
@@ -182,6 +197,7 @@
                 ADDRESS_ACCEPTED: read_value = pairs_accepted;
                 ADDRESS_SPILLED: read_value = pairs_spilled;
                 ADDRESS_EMITTED: read_value = entries_emitted;
+                ADDRESS_STALLS: read_value = ingress_stalls;
                 default: read_value = '0;
             endcase
         end
--- a/rtl/kva_top.sv
+++ b/rtl/kva_top.sv
@@ -397,6 +397,11 @@
 
     assign ingress_idle = ready_held == 2'b00 && skid_empty == 2'b11;
 
+    // Either stream offers a pair that its port refuses
+    logic ingress_stall;
+
+    assign ingress_stall = (pair0_valid && !pair0_ready) || (pair1_valid && !pair1_ready);
+
     kva_reg_core u_reg_core (
         .clk              (clk),
         .rst_n            (core_rst_n),
@@ -420,7 +425,8 @@
         .sweep_start      (sweep_start),
         .accepted         (accepted),
         .spilled          (spilled),
-        .emitted          (emitted)
+        .emitted          (emitted),
+        .ingress_stall    (ingress_stall)
     );
 
     kva_sequencer u_sequencer (
--- a/tb/kva_model.sv
+++ b/tb/kva_model.sv
@@ -162,6 +162,7 @@
     bit [31:0] accepted;
     bit [31:0] spills_seen;
     bit [31:0] emits_seen;
+    bit [31:0] ingress_stalls;
     int spills_predicted;
     int emits_predicted;
     int sweep_emits_predicted;
@@ -187,6 +188,7 @@
       accepted = 0;
       spills_seen = 0;
       emits_seen = 0;
+      ingress_stalls = 0;
       spills_predicted = 0;
       emits_predicted = 0;
       sweep_emits_predicted = 0;
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -9,6 +9,7 @@
   localparam bit [5:0] ADDR_ACCEPTED = 6'h12;
   localparam bit [5:0] ADDR_SPILLED = 6'h13;
   localparam bit [5:0] ADDR_EMITTED = 6'h14;
+  localparam bit [5:0] ADDR_STALLS = 6'h15;
 
   localparam int GEN_NONE = 0;
   localparam int GEN_WORKLOAD = 1;
@@ -160,6 +161,7 @@
   int both_blocked_run = 0;
   int longest_both_blocked = 0;
   int stream1_blocked_while_stream0_moves = 0;
+  int lone_stalls [2] = '{0, 0};
   bit window_open = 0;
   int window_stalls = 0;
   longint first_stall_cycle = 0;
@@ -185,9 +187,14 @@
     return (stream == 0) ? pair0_ready : pair1_ready;
   endfunction
 
+  function automatic bit stall_now();
+    return source_valid[0] && !pair0_ready || source_valid[1] && !pair1_ready;
+  endfunction
+
   // Clock edge: monitors, model, sources and sinks
   always @(posedge clk) begin
     bit moved [2];
+    bit stalled [2];
     string message;
 
     cycle++;
@@ -212,6 +219,18 @@
         && $isunknown({pair0_ready, pair1_ready, spill_valid, emit_valid}))
       fail("a stream control output is unknown after reset");
 
+    // Count stall cycles for INGRESS_STALLS. The cycle that ends at the third edge after rst_n rises is the
+    // first one counted, because the counter leaves reset with the synchronized rst_n.
+    if (rst_n && cycle - reset_release_cycle >= 3) begin
+      for (int s = 0; s < 2; s++)
+        stalled[s] = source_valid[s] && !stream_ready(s);
+      if (stalled[0] || stalled[1])
+        model.ingress_stalls++;
+      for (int s = 0; s < 2; s++)
+        if (stalled[s] && !source_valid[1 - s])
+          lone_stalls[s]++;
+    end
+
     // Take accepted pairs, stream 0 first
     for (int s = 0; s < 2; s++)
       moved[s] = source_valid[s] && stream_ready(s);
@@ -357,6 +376,9 @@
   realtime request_time = 0;
   realtime answer_time = 0;
   bit request_started = 0;
+  bit [31:0] stalls_at_request = 0;
+  bit [31:0] stalls_at_answer = 0;
+  bit stalling_at_answer = 0;
 
   task automatic reg_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit answered, input int limit = 4000);
@@ -372,6 +394,7 @@
     reg_addr = address;
     reg_wdata = data;
     request_time = $realtime;
+    stalls_at_request = model.ingress_stalls;
     request_started = 1;
     forever begin
       @(posedge reg_clk);
@@ -383,6 +406,8 @@
         read_data = reg_rdata;
         answered = 1;
         answer_time = $realtime;
+        stalls_at_answer = model.ingress_stalls;
+        stalling_at_answer = stall_now();
         #(drive_delay);
         reg_req = 0;
         request_started = 0;
@@ -553,6 +578,7 @@
     check_reg(ADDR_SPILLED, model.spills_seen, {what, ": PAIRS_SPILLED"});
     check_reg(ADDR_EMITTED, model.emits_seen, {what, ": ENTRIES_EMITTED"});
     check_reg(ADDR_STATUS, expected_status(), {what, ": STATUS"});
+    check_stalls({what, ": INGRESS_STALLS"}, 1);
   endtask
 
   // Counter read while traffic runs lies between the counts at request and at answer
@@ -570,6 +596,41 @@
     high = model.emits_seen;
     if (value < low || value > high)
       fail($sformatf("ENTRIES_EMITTED read %0d outside %0d to %0d", value, low, high));
+    check_stalls("INGRESS_STALLS during traffic");
+  endtask
+
+  // INGRESS_STALLS read, exact when no stream stalled from request to answer, else within the counts at
+  // request and at answer
+  int stall_reads_exact = 0;
+  int stall_reads_bounded = 0;
+  int stall_bounded_wanted = 0;
+
+  task automatic check_stalls(string what, bit want_exact = 0);
+    bit [31:0] value;
+    read_reg(ADDR_STALLS, value);
+    if (stalls_at_request == stalls_at_answer && !stalling_at_answer) begin
+      stall_reads_exact++;
+      if (value !== stalls_at_answer)
+        fail($sformatf("%s: INGRESS_STALLS read %0d, expected exactly %0d", what, value, stalls_at_answer));
+      return;
+    end
+    stall_reads_bounded++;
+    if (want_exact)
+      fail($sformatf("%s: a stream stalled during an INGRESS_STALLS read that was meant to be exact", what));
+    if (value < stalls_at_request || value > stalls_at_answer)
+      fail($sformatf("%s: INGRESS_STALLS read %0d outside %0d to %0d", what, value, stalls_at_request,
+                     stalls_at_answer));
+  endtask
+
+  // Wait a number of cycles, reading INGRESS_STALLS every gap cycles
+  task automatic sample_stalls(string what, int cycles, int gap);
+    longint stop = cycle + cycles;
+    while (stop - cycle > gap + 100) begin
+      wait_cycles(gap);
+      check_stalls(what);
+    end
+    while (cycle < stop)
+      @(negedge clk);
   endtask
 
   // Pair values
@@ -983,7 +1044,8 @@
     start_count = accepted_total;
     start_hot = hot_accepted;
     window_open = 1;
-    wait_cycles(window_cycles);
+    stall_bounded_wanted = 4;
+    sample_stalls("hotset traffic", window_cycles, 1000);
     window_open = 0;
     window_pairs = accepted_total - start_count;
     window_hot = hot_accepted - start_hot;
@@ -1086,14 +1148,15 @@
     generator = GEN_RANDOM;
     spill_ready_percent = 50;
     emit_ready_percent = 50;
-    wait_cycles(1500);
+    stall_bounded_wanted = 3;
+    sample_stalls("random stalls", 1500, 300);
 
     mid_cycle_checks = 0;
     note("backpressure: long stall of both outputs");
     spill_hold = 1;
     emit_hold = 1;
     longest_both_blocked = 0;
-    wait_cycles(1500);
+    sample_stalls("long output stall", 1500, 300);
     if (longest_both_blocked < 200)
       fail($sformatf("a long output stall held both pair streams for only %0d cycles", longest_both_blocked));
     spill_hold = 0;
@@ -1104,7 +1167,7 @@
     spill_ready_percent = 60;
     emit_ready_percent = 60;
     valid_percent = '{80, 60};
-    wait_cycles(1500);
+    sample_stalls("bursts", 1500, 300);
     drain("backpressure");
     final_checks("backpressure");
   endtask
@@ -1119,6 +1182,16 @@
     return total;
   endfunction
 
+  // Check that the stream stalled since the counts given, with the other stream idle in every stall
+  task automatic check_lone_stalls(int stream, bit [31:0] stalls_before, int lone_before);
+    int stalls = int'(model.ingress_stalls - stalls_before);
+    if (lone_stalls[stream] == lone_before)
+      fail($sformatf("stream %0d never stalled alone, so the single-stream case did not happen", stream));
+    if (stalls != lone_stalls[stream] - lone_before)
+      fail($sformatf("%0d stall cycles, of which only %0d with stream %0d stalling and stream %0d idle", stalls,
+                     lone_stalls[stream] - lone_before, stream, 1 - stream));
+  endtask
+
   task automatic test_registers();
     bit [31:0] value;
     bit [31:0] written [16];
@@ -1127,12 +1200,15 @@
     int hot_set;
     bit [31:0] hot_key;
     int emits_before;
+    bit [31:0] stalls_before;
+    int lone_before;
 
     note("registers: reset values and unmapped addresses");
     for (int a = 0; a < 64; a++)
-      if (a != ADDR_STATUS)
+      if (a != ADDR_STATUS && a != ADDR_STALLS)
         check_reg(6'(a), 0, "reset value");
     check_reg(ADDR_STATUS, 32'h4, "STATUS after initialization");
+    check_stalls("INGRESS_STALLS after initialization", 1);
 
     note("registers: count raised mid-job");
     set_workers(1, 3);
@@ -1196,6 +1272,8 @@
     keys[6] = index_in(6, 3, 9);
     send(1, new_pair(keys[6], 6, 1));
     drain("first contribution");
+    stalls_before = model.ingress_stalls;
+    lone_before = lone_stalls[0];
     @(negedge clk);
     for (int i = 0; i < 30; i++)
       feed[0].push_back(new_pair(hot_key, 7, 16'(i)));
@@ -1207,6 +1285,8 @@
       fail("stream 0 was not blocked behind the hot bank");
     set_workers(6, 3);
     drain("count raised behind a blocked head");
+    check_lone_stalls(0, stalls_before, lone_before);
+    check_stalls("INGRESS_STALLS after stream 0 alone waited behind a blocked head", 1);
 
     keys[7] = index_in(6, 0, 19);
     send(1, new_pair(keys[7], 6, 1));
@@ -1223,6 +1303,28 @@
     set_workers(6, 2);
     drain("count lowered behind a blocked head");
 
+    note("registers: count writes close the ingress while stream 1 alone, then stream 0 alone, offers pairs");
+    set_workers(13, 1);
+    for (int s = 1; s >= 0; s--) begin
+      int write_stalls;
+      stalls_before = model.ingress_stalls;
+      lone_before = lone_stalls[s];
+      @(negedge clk);
+      for (int i = 0; i < 100; i++)
+        feed[s].push_back(new_pair(random_word(), 13, 16'(i)));
+      wait_cycles(8);
+      set_workers(14, model.workers[14] + 12'd1);
+      write_stalls = int'(stalls_at_answer - stalls_at_request);
+      if (write_stalls == 0)
+        fail($sformatf("the JOB_WORKERS[14] write stalled no pair of stream %0d", s));
+      wait_feed_empty();
+      drain($sformatf("count write with stream %0d alone", s));
+      note($sformatf("stream %0d alone stalled in %0d cycles, %0d of them during the count write", s,
+                     lone_stalls[s] - lone_before, write_stalls));
+      check_lone_stalls(s, stalls_before, lone_before);
+      check_stalls($sformatf("INGRESS_STALLS after a count write with stream %0d alone waiting", s), 1);
+    end
+
     note("registers: a threshold with bit 2 set, and a second lowering write behind a stalled sweep");
     set_workers(10, 9);
     set_workers(11, 200);
@@ -1294,6 +1396,8 @@
         check_reg(6'(a), model.spills_seen, "PAIRS_SPILLED after writes to it");
       else if (a == ADDR_EMITTED)
         check_reg(6'(a), model.emits_seen, "ENTRIES_EMITTED after writes to it");
+      else if (a == ADDR_STALLS)
+        check_stalls("INGRESS_STALLS after writes to it", 1);
       else
         check_reg(6'(a), 0, "register after writes elsewhere");
     final_checks("registers");
@@ -1455,6 +1559,30 @@
     wait_cycles(800);
     drain("reset_core");
     final_checks("reset_core");
+
+    // Present the pair while rst_n is low, so that it is refused from before the first edge after the reset
+    note("reset_core: rst_n while stream 1 alone, then stream 0 alone, offers a pair");
+    for (int s = 1; s >= 0; s--) begin
+      int lone_before;
+      lone_before = lone_stalls[s];
+      #(0.3);
+      fork
+        core_reset_pulse();
+        begin
+          wait_cycles(2);
+          feed[s].push_back(new_pair(random_word(), 0, 16'(s)));
+        end
+      join
+      wait_init($sformatf("after rst_n with stream %0d waiting", s));
+      wait_feed_empty();
+      drain($sformatf("rst_n with stream %0d waiting", s));
+      check_lone_stalls(s, 0, lone_before);
+      if (model.ingress_stalls < 250)
+        fail($sformatf("stream %0d waited only %0d counted cycles after rst_n", s, model.ingress_stalls));
+      note($sformatf("stream %0d alone waited %0d counted cycles after rst_n", s, model.ingress_stalls));
+      check_stalls($sformatf("INGRESS_STALLS after rst_n with stream %0d waiting", s), 1);
+    end
+    final_checks("reset_core after the single-stream resets");
   endtask
 
   task automatic test_reset_xfer();
@@ -1601,6 +1729,14 @@
       default: fail({"unknown test ", test_name});
     endcase
 
+    note($sformatf("INGRESS_STALLS: %0d exact and %0d bounded reads, %0d stall cycles since the last rst_n",
+                   stall_reads_exact, stall_reads_bounded, model.ingress_stalls));
+    if (stall_reads_exact == 0)
+      fail("no exact INGRESS_STALLS read in this run");
+    if (stall_reads_bounded < stall_bounded_wanted)
+      fail($sformatf("%0d INGRESS_STALLS reads during stalls, expected at least %0d", stall_reads_bounded,
+                     stall_bounded_wanted));
+
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       note("all checks passed");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,8 +20,8 @@
 its bank's queue, because only the order inside a bank is fixed. The emits
 of one sweep form an unordered group. At the end of each run the bench
 drains the engine, fails if any expected word is missing, and reads
-``PAIRS_ACCEPTED``, ``PAIRS_SPILLED``, ``ENTRIES_EMITTED`` and ``STATUS``
-against the model.
+``PAIRS_ACCEPTED``, ``PAIRS_SPILLED``, ``ENTRIES_EMITTED``,
+``INGRESS_STALLS`` and ``STATUS`` against the model.
 
 These checks run in every cycle of every run:
 
@@ -34,6 +34,20 @@
 * the stream control outputs are never unknown after reset,
 * a watchdog ends the run after 60,000 ``clk`` cycles.
 
+How the stall count is checked
+------------------------------
+
+The bench counts the ``clk`` cycles in which a stream holds ``pairN_valid``
+high while its ``pairN_ready`` is low, as ``INGRESS_STALLS`` does. After
+each rise of ``rst_n`` (the power-on reset included) the first cycle counted
+is the one that ends at the third ``clk`` edge, and the count is cleared
+when ``rst_n`` falls. The bench notes the count when it raises ``reg_req``
+and when it sees ``reg_ack``. A read during which no stream stalls must
+return the count exactly, and any other read must lie between the two
+counts. At the end, each run prints how many exact and bounded reads it
+made, and fails if it made no exact read. Runs that read during stalls on
+purpose also fail if too few of their reads fell on stalls.
+
 Runs
 ----
 
@@ -49,8 +63,9 @@
                                          prints ``FIGURE pairs_per_kcycle`` over 10,000
                                          cycles after a fill of 300 and fails below 2,000.
 ``+test=random``                         Random keys and jobs (0 to 6 workers), then special
-                                         values, random valid and ready, counter reads during
-                                         traffic and count writes. Prints
+                                         values, random valid and ready, counter reads
+                                         (``INGRESS_STALLS`` included) during traffic and
+                                         count writes. Prints
                                          ``FIGURE random_pairs_per_kcycle``. Last, two values
                                          per lane whose exact sum is zero (signed zeros,
                                          subnormals, -1.0 and 1.0) in every bank and lane,
@@ -63,14 +78,18 @@
                                          ``FIGURE hotset_pairs_per_kcycle`` over 8,000
                                          cycles after a fill of 300 and fails below 240,
                                          which lies between a hot-set pair every six cycles
-                                         (256) and every seven (220).
+                                         (256) and every seven (220). ``INGRESS_STALLS`` is
+                                         read every 1,000 cycles of the window, and at
+                                         least four reads must fall on stalls.
 ``+test=spills``                         Six keys in one set, two misses for one free way
                                          (other key and same key), a job with no workers,
                                          and eight jobs on indices 0 to 255 with seed 0,
                                          which must not spill.
 ``+test=backpressure``                   Random stalls with readiness flipped between clock
                                          edges, a long stall of both outputs that must block
-                                         both pair streams, then bursts.
+                                         both pair streams, then bursts. ``INGRESS_STALLS``
+                                         is read every 300 cycles of each phase, and at
+                                         least three reads must fall on stalls.
 ``+test=registers``                      Reset values, unmapped and read-only addresses,
                                          counts raised, lowered and closed mid-job, a close
                                          and reopen while the sweep runs, counts written
@@ -81,6 +100,14 @@
                                          is held, ``STATUS`` read during the stalled sweep,
                                          and a second lowering write that waits behind it
                                          while emits are let out a few at a time.
+                                         ``INGRESS_STALLS`` is read exactly after
+                                         initialization, after stream 0 alone has waited
+                                         behind the blocked head, after a count write that
+                                         closes the ingress while stream 1 alone, then
+                                         stream 0 alone, offers pairs, and after writes to
+                                         it. The single-stream cases fail unless the other
+                                         stream was idle in every stall, and each of those
+                                         count writes must stall a pair.
 ``+test=seed``                           ``HASH_SEED`` refused with an open entry, with
                                          spills queued and during a sweep of an empty table,
                                          accepted when empty, indices k and k^0x401 sharing a
@@ -95,6 +122,11 @@
                                          length, with a pair presented and a read issued at
                                          once after it, and a write that must wait for
                                          initialization. ``reg_rst_n`` alone in mid-traffic.
+                                         Last, ``rst_n`` while stream 1 alone, then stream 0
+                                         alone, presents a pair from within the reset until
+                                         initialization ends, each followed by an exact
+                                         ``INGRESS_STALLS`` read. The pair must wait at
+                                         least 250 counted cycles.
 ``+test=reset_xfer +reset=rst_n``        ``rst_n`` asserted in each ``clk`` cycle of a
                                          ``JOB_WORKERS`` write, over the whole transfer.
 ``+test=reset_xfer +reset=reg_rst_n``    The same for ``reg_rst_n`` alone.
@@ -155,6 +187,8 @@
                                                   must read 0. A later answer must leave the
                                                   new count.
 Writes to ``STATUS`` and the counters             Expected to be acknowledged with no effect.
+Stall cycle running when ``reg_ack`` is seen      The ``INGRESS_STALLS`` read is checked by its
+                                                  bounds, not exactly.
 ================================================  ===============================================
 
 What is not checked
@@ -166,6 +200,10 @@
 * A register read during traffic is checked against the counts at request
   and at answer, not against the exact cycle of service.
 * The counters are never taken past 2^32.
+* ``INGRESS_STALLS`` is never read across a core reset, and the first
+  counted cycle is checked only with ``rst_n`` raised between ``clk`` edges.
+* A count write closes the ingress for only a few cycles, so the
+  single-stream count-write cases in ``+test=registers`` add few stalls.
 * No run keeps pairs of other jobs flowing while a lowering count write is
   in progress.
 * Scan shift is not simulated here.
