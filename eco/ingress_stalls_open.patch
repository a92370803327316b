--- a/rtl/kva_reg_core.sv
+++ b/rtl/kva_reg_core.sv
@@ -54,6 +54,7 @@
     logic [31:0] pairs_accepted;
     logic [31:0] pairs_spilled;
     logic [31:0] entries_emitted;
+    logic        open_seen;
     logic        stall_seen;
     logic [31:0] ingress_stalls;
     logic [31:0] read_value;
@@ -174,13 +175,16 @@
         end
     end
 
-    // Count ingress stall cycles
+    // Count ingress stall cycles while the ports see the ingress open
+    // pairN_ready follows ingress_open one cycle late, so the mask is ingress_open one flop later.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
+            open_seen <= 1'b0;
             stall_seen <= 1'b0;
             ingress_stalls <= '0;
         end else begin
-            stall_seen <= ingress_stall;
+            open_seen <= ingress_open;
+            stall_seen <= ingress_stall && open_seen;
             ingress_stalls <= ingress_stalls + 32'(stall_seen);
         end
     end
--- a/tb/kva_model.sv
+++ b/tb/kva_model.sv
@@ -163,6 +163,7 @@
     bit [31:0] spills_seen;
     bit [31:0] emits_seen;
     bit [31:0] ingress_stalls;
+    bit [31:0] closed_stalls;
     int spills_predicted;
     int emits_predicted;
     int sweep_emits_predicted;
@@ -189,6 +190,7 @@
       spills_seen = 0;
       emits_seen = 0;
       ingress_stalls = 0;
+      closed_stalls = 0;
       spills_predicted = 0;
       emits_predicted = 0;
       sweep_emits_predicted = 0;
@@ -294,6 +296,14 @@
         retire(bank, set, way, 0);
     endfunction
 
+    // Stall cycle, left out of INGRESS_STALLS while the core holds the ingress closed
+    function void stall(bit closed);
+      if (closed)
+        closed_stalls++;
+      else
+        ingress_stalls++;
+    endfunction
+
     function void spill(bit [1:0] bank, pair_t pair);
       spill_queue[bank].push_back(pair);
       spills_predicted++;
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -162,6 +162,19 @@
   int longest_both_blocked = 0;
   int stream1_blocked_while_stream0_moves = 0;
   int lone_stalls [2] = '{0, 0};
+  int lone_closed_stalls [2] = '{0, 0};
+  bit ingress_closed = 1;
+  bit closure_unknown = 0;
+  int closing_edges = 0;
+  bit closing_request = 0;
+  int reg_reset_settle = 0;
+  bit stalled_before = 0;
+  bit moved_before = 0;
+  int closures = 0;
+  int closures_on_stall = 0;
+  int closures_clear = 0;
+  int openings = 0;
+  int openings_after_stall = 0;
   bit window_open = 0;
   int window_stalls = 0;
   longint first_stall_cycle = 0;
@@ -219,18 +232,60 @@
         && $isunknown({pair0_ready, pair1_ready, spill_valid, emit_valid}))
       fail("a stream control output is unknown after reset");
 
-    // Count stall cycles for INGRESS_STALLS. The cycle that ends at the third edge after rst_n rises is the
-    // first one counted, because the counter leaves reset with the synchronized rst_n.
-    if (rst_n && cycle - reset_release_cycle >= 3) begin
-      for (int s = 0; s < 2; s++)
-        stalled[s] = source_valid[s] && !stream_ready(s);
-      if (stalled[0] || stalled[1])
-        model.ingress_stalls++;
-      for (int s = 0; s < 2; s++)
-        if (stalled[s] && !source_valid[1 - s])
-          lone_stalls[s]++;
+    // Follow the ingress closure. A reset closes it. A taken count or seed write closes it from the
+    // pairN_ready of the cycle that ends at the fifth clk edge after the port took the request, and the
+    // first pairN_ready high after that reopens it, since both skids are empty when the core reopens.
+    // A register-port reset can cut a closing write short at any cycle, so the closure is unknown until
+    // a pairN_ready rises once the core has seen the reset end.
+    if (!reg_rst_n) begin
+      reg_reset_settle = 0;
+      if (ingress_closed || closing_edges > 0 || closing_request) begin
+        closure_unknown = 1;
+        closing_edges = 0;
+        closing_request = 0;
+        ingress_closed = 1;
+      end
+    end else if (reg_reset_settle < 4) begin
+      reg_reset_settle++;
+    end
+    if (!rst_n) begin
+      ingress_closed = 1;
+      closing_edges = 0;
+    end else if (closing_edges > 0) begin
+      closing_edges--;
+      if (closing_edges == 0 && !ingress_closed) begin
+        if (pair0_ready || pair1_ready)
+          fail("a pairN_ready is high in the first cycle that a count or seed write should close");
+        ingress_closed = 1;
+        closures++;
+        closures_on_stall += stalled_before;
+        closures_clear += moved_before && !stalled_before;
+      end
+    end
+    if (rst_n && reg_reset_settle >= 4 && ingress_closed && (pair0_ready || pair1_ready)) begin
+      ingress_closed = 0;
+      closure_unknown = 0;
+      openings++;
+      openings_after_stall += stalled_before;
     end
 
+    // Count stall cycles for INGRESS_STALLS, those of a closed ingress apart
+    for (int s = 0; s < 2; s++)
+      stalled[s] = source_valid[s] && !stream_ready(s);
+    if ((stalled[0] || stalled[1]) && rst_n && closure_unknown)
+      fail("a stream stalled while a register-port reset left the ingress closure unknown");
+    if (stalled[0] || stalled[1])
+      model.stall(ingress_closed);
+    for (int s = 0; s < 2; s++)
+      if (stalled[s] && !source_valid[1 - s]) begin
+        if (ingress_closed)
+          lone_closed_stalls[s]++;
+        else
+          lone_stalls[s]++;
+      end
+    stalled_before = stalled[0] || stalled[1];
+    moved_before = source_valid[0] && stream_ready(0) || source_valid[1] && stream_ready(1);
+
     // Take accepted pairs, stream 0 first
     for (int s = 0; s < 2; s++)
       moved[s] = source_valid[s] && stream_ready(s);
@@ -344,6 +399,7 @@
 
   // Register port monitor
   int reg_reset_edges = 0;
+  bit request_untaken = 0;
   bit ack_before = 0;
   int acks_seen = 0;
   bit requester_reset = 0;
@@ -363,11 +419,22 @@
       acks_seen++;
     end
     ack_before = reg_reset_edges == 0 && reg_ack;
+
+    // The port takes a request at the first edge that sees reg_req, since the bench leaves a reg_clk
+    // cycle between transfers. A count or seed write then closes the ingress.
+    if (request_untaken && reg_req && reg_rst_n) begin
+      request_untaken = 0;
+      if (reg_write && reg_addr <= ADDR_SEED) begin
+        closing_edges = 5;
+        closing_request = 1;
+      end
+    end
   end
 
   // The requester is reset with the register port.
   always @(negedge reg_rst_n) begin
     reg_req = 0;
+    request_untaken = 0;
     requester_reset = 1;
   end
 
@@ -396,6 +463,7 @@
     request_time = $realtime;
     stalls_at_request = model.ingress_stalls;
     request_started = 1;
+    request_untaken = 1;
     forever begin
       @(posedge reg_clk);
       if (requester_reset) begin
@@ -408,6 +476,7 @@
         answer_time = $realtime;
         stalls_at_answer = model.ingress_stalls;
         stalling_at_answer = stall_now();
+        closing_request = 0;
         #(drive_delay);
         reg_req = 0;
         request_started = 0;
@@ -1192,6 +1261,172 @@
                      lone_stalls[stream] - lone_before, stream, 1 - stream));
   endtask
 
+  // Wait until a stream offers a pair that its port refuses
+  task automatic wait_stalled(int stream);
+    int waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (!(source_valid[stream] && !stream_ready(stream)) && waited < 2000);
+    if (waited >= 2000)
+      fail($sformatf("stream %0d never stalled", stream));
+  endtask
+
+  task automatic wait_both_stalled();
+    int waited = 0;
+    while (!(source_valid[0] && !pair0_ready && source_valid[1] && !pair1_ready) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail("the streams never stalled together");
+    wait_cycles(20);
+  endtask
+
+  // Closure edges. The flow job takes both streams at one pair a cycle each without back-pressure, since
+  // stream 0 keeps to banks 0 and 1 and stream 1 to banks 2 and 3, each bank every second cycle.
+  localparam int WINDOW_COUNT = 0;
+  localparam int WINDOW_SEED = 1;
+  localparam int WINDOW_SWEEP = 2;
+  localparam int PRESSURE_NONE = 0;
+  localparam int PRESSURE_BANK = 1;
+  localparam int PRESSURE_EGRESS = 2;
+  localparam bit [3:0] FLOW_JOB = 12;
+  localparam bit [3:0] EDGE_HOT_JOB = 7;
+  localparam bit [3:0] SPILL_JOB = 8;
+  localparam bit [3:0] COUNT_JOB = 14;
+  localparam bit [3:0] SWEEP_JOB = 15;
+  string window_names [3] = '{"count write", "seed write", "sweep"};
+  string pressure_names [3] = '{"no back-pressure", "stream 0 behind the hot bank",
+                                "both streams behind a held spill stream"};
+  bit [31:0] edge_hot_key;
+  int flow_turn [2] = '{0, 0};
+
+  function automatic pair_t flow_pair(int stream);
+    int bank = 2 * stream + flow_turn[stream];
+    flow_turn[stream] = 1 - flow_turn[stream];
+    return new_pair(index_in(FLOW_JOB, bank, random_below(256)), FLOW_JOB, 16'(stream));
+  endfunction
+
+  // Jobs and the hot key; the hot entry stays open, so that every seed write is refused
+  task automatic edge_setup();
+    set_workers(FLOW_JOB, 4000);
+    set_workers(EDGE_HOT_JOB, 1000);
+    set_workers(SPILL_JOB, 0);
+    set_workers(SWEEP_JOB, 16);
+    edge_hot_key = index_in(EDGE_HOT_JOB, 1, 200);
+    send(0, new_pair(edge_hot_key, EDGE_HOT_JOB, 0));
+    drain("hot entry opened");
+  endtask
+
+  task automatic edge_cleanup();
+    set_workers(FLOW_JOB, 0);
+    drain("flow job closed");
+  endtask
+
+  // Issue one closing write, with the model updated at the request
+  task automatic closing_write(int window, bit release_spills);
+    bit answered;
+    bit [31:0] unused;
+    bit [5:0] address;
+    bit [31:0] data;
+    int closures_before = closures;
+    if (window == WINDOW_SEED) begin
+      address = ADDR_SEED;
+      data = random_word();
+    end else begin
+      address = (window == WINDOW_COUNT) ? 6'(COUNT_JOB) : 6'(SWEEP_JOB);
+      data = {20'b0, model.workers[address[3:0]] + ((window == WINDOW_COUNT) ? 12'd1 : -12'd1)};
+    end
+    fork
+      reg_access(1, address, data, unused, answered);
+      begin
+        wait (request_started);
+        if (window != WINDOW_SEED)
+          void'(model.write_workers(address[3:0], data[11:0]));
+      end
+      // Let the spills out once the ingress has closed behind them
+      if (release_spills) begin
+        int waited = 0;
+        while (closures == closures_before && waited < 3000) begin
+          @(negedge clk);
+          waited++;
+        end
+        wait_cycles(40);
+        spill_hold = 0;
+      end
+    join
+    if (!answered)
+      fail($sformatf("%s not answered", window_names[window]));
+    if (window == WINDOW_SEED)
+      model.seed_refused = 1;
+    if (window == WINDOW_SWEEP)
+      sweep_may_run = 1;
+  endtask
+
+  // Close the ingress while both streams offer pairs, until each edge has met the case the pressure
+  // is for, then check the count exactly
+  task automatic window_edges(int window, int pressure);
+    int tries = 0;
+    int on_stall_before;
+    int clear_before;
+    int after_stall_before;
+    bit closing_met;
+    bit opening_met;
+    string what = $sformatf("%s with %s", window_names[window], pressure_names[pressure]);
+    note({"edges: ", what});
+    do begin
+      on_stall_before = closures_on_stall;
+      clear_before = closures_clear;
+      after_stall_before = openings_after_stall;
+      @(negedge clk);
+      case (pressure)
+        PRESSURE_NONE:
+          for (int i = 0; i < 40; i++)
+            for (int stream = 0; stream < 2; stream++)
+              feed[stream].push_back(flow_pair(stream));
+        PRESSURE_BANK: begin
+          for (int i = 0; i < 30; i++)
+            feed[0].push_back(new_pair(edge_hot_key, EDGE_HOT_JOB, 16'(i)));
+          for (int i = 0; i < 60; i++)
+            feed[1].push_back(flow_pair(1));
+        end
+        default: begin
+          spill_hold = 1;
+          for (int i = 0; i < 200; i++)
+            for (int stream = 0; stream < 2; stream++)
+              feed[stream].push_back(new_pair(random_word(), SPILL_JOB, 16'(i)));
+        end
+      endcase
+      if (pressure == PRESSURE_NONE)
+        wait_cycles(12);
+      else if (pressure == PRESSURE_BANK)
+        wait_stalled(0);
+      else
+        wait_both_stalled();
+      closing_write(window, pressure == PRESSURE_EGRESS);
+      for (int waited = 0; ingress_closed && waited < 5000; waited++)
+        @(negedge clk);
+      wait_feed_empty();
+      drain(what);
+      if (pressure == PRESSURE_NONE)
+        closing_met = closures_clear > clear_before;
+      else
+        closing_met = closures_on_stall > on_stall_before;
+      opening_met = openings_after_stall > after_stall_before;
+      tries++;
+    end while (!(closing_met && opening_met) && tries < 4);
+    if (!closing_met && pressure == PRESSURE_NONE)
+      fail($sformatf("%s: no closing edge after a cycle in which a pair moved and none stalled", what));
+    else if (!closing_met)
+      fail($sformatf("%s: no closing edge after a counted stall", what));
+    if (!opening_met)
+      fail($sformatf("%s: no opening edge after a stall", what));
+    note($sformatf("%s: %0d tries, %0d counted and %0d closed stall cycles so far", what, tries, model.ingress_stalls,
+                   model.closed_stalls));
+    check_stalls({"INGRESS_STALLS after the edges of a ", what}, 1);
+  endtask
+
   task automatic test_registers();
     bit [31:0] value;
     bit [31:0] written [16];
@@ -1303,28 +1538,35 @@
     set_workers(6, 2);
     drain("count lowered behind a blocked head");
 
-    note("registers: count writes close the ingress while stream 1 alone, then stream 0 alone, offers pairs");
-    set_workers(13, 1);
+    note("registers: count writes close the ingress while stream 1 alone, then stream 0 alone, waits on a hot bank");
     for (int s = 1; s >= 0; s--) begin
-      int write_stalls;
+      int closed_before;
       stalls_before = model.ingress_stalls;
       lone_before = lone_stalls[s];
+      closed_before = lone_closed_stalls[s];
       @(negedge clk);
-      for (int i = 0; i < 100; i++)
-        feed[s].push_back(new_pair(random_word(), 13, 16'(i)));
-      wait_cycles(8);
+      for (int i = 0; i < 30; i++)
+        feed[s].push_back(new_pair(hot_key, 7, 16'(i)));
+      wait_stalled(s);
       set_workers(14, model.workers[14] + 12'd1);
-      write_stalls = int'(stalls_at_answer - stalls_at_request);
-      if (write_stalls == 0)
-        fail($sformatf("the JOB_WORKERS[14] write stalled no pair of stream %0d", s));
+      if (lone_closed_stalls[s] == closed_before)
+        fail($sformatf("the JOB_WORKERS[14] write held no pair of stream %0d", s));
       wait_feed_empty();
       drain($sformatf("count write with stream %0d alone", s));
-      note($sformatf("stream %0d alone stalled in %0d cycles, %0d of them during the count write", s,
-                     lone_stalls[s] - lone_before, write_stalls));
+      note($sformatf("stream %0d alone stalled in %0d counted and %0d closed cycles", s,
+                     lone_stalls[s] - lone_before, lone_closed_stalls[s] - closed_before));
       check_lone_stalls(s, stalls_before, lone_before);
       check_stalls($sformatf("INGRESS_STALLS after a count write with stream %0d alone waiting", s), 1);
     end
 
+    note("registers: edges of count-write and sweep closures, with and without back-pressure");
+    edge_setup();
+    for (int pressure = PRESSURE_NONE; pressure <= PRESSURE_EGRESS; pressure++) begin
+      window_edges(WINDOW_COUNT, pressure);
+      window_edges(WINDOW_SWEEP, pressure);
+    end
+    edge_cleanup();
+
     note("registers: a threshold with bit 2 set, and a second lowering write behind a stalled sweep");
     set_workers(10, 9);
     set_workers(11, 200);
@@ -1477,6 +1719,12 @@
     configure_random_jobs();
     run_traffic(GEN_RANDOM, 2000);
     drain("traffic under the inverted seed");
+
+    note("seed: edges of seed-write closures, with and without back-pressure");
+    edge_setup();
+    for (int pressure = PRESSURE_NONE; pressure <= PRESSURE_EGRESS; pressure++)
+      window_edges(WINDOW_SEED, pressure);
+    edge_cleanup();
     final_checks("seed");
   endtask
 
@@ -1563,8 +1811,8 @@
     // Present the pair while rst_n is low, so that it is refused from before the first edge after the reset
     note("reset_core: rst_n while stream 1 alone, then stream 0 alone, offers a pair");
     for (int s = 1; s >= 0; s--) begin
-      int lone_before;
-      lone_before = lone_stalls[s];
+      int closed_before;
+      closed_before = lone_closed_stalls[s];
       #(0.3);
       fork
         core_reset_pulse();
@@ -1576,10 +1824,13 @@
       wait_init($sformatf("after rst_n with stream %0d waiting", s));
       wait_feed_empty();
       drain($sformatf("rst_n with stream %0d waiting", s));
-      check_lone_stalls(s, 0, lone_before);
-      if (model.ingress_stalls < 250)
-        fail($sformatf("stream %0d waited only %0d counted cycles after rst_n", s, model.ingress_stalls));
-      note($sformatf("stream %0d alone waited %0d counted cycles after rst_n", s, model.ingress_stalls));
+      if (lone_closed_stalls[s] - closed_before < 250)
+        fail($sformatf("stream %0d waited only %0d cycles after rst_n", s, lone_closed_stalls[s] - closed_before));
+      if (model.ingress_stalls != 0)
+        fail($sformatf("%0d counted stall cycles after rst_n, so the waiting pair met back-pressure",
+                       model.ingress_stalls));
+      note($sformatf("stream %0d alone waited %0d closed cycles after rst_n", s,
+                     lone_closed_stalls[s] - closed_before));
       check_stalls($sformatf("INGRESS_STALLS after rst_n with stream %0d waiting", s), 1);
     end
     final_checks("reset_core after the single-stream resets");
@@ -1729,8 +1980,11 @@
       default: fail({"unknown test ", test_name});
     endcase
 
-    note($sformatf("INGRESS_STALLS: %0d exact and %0d bounded reads, %0d stall cycles since the last rst_n",
-                   stall_reads_exact, stall_reads_bounded, model.ingress_stalls));
+    note($sformatf("INGRESS_STALLS: %0d exact and %0d bounded reads, %0d counted and %0d closed stall cycles",
+                   stall_reads_exact, stall_reads_bounded, model.ingress_stalls, model.closed_stalls));
+    note($sformatf("closures: %0d by writes, %0d after a counted stall and %0d after a moved pair", closures,
+                   closures_on_stall, closures_clear));
+    note($sformatf("openings: %0d, %0d after a stall", openings, openings_after_stall));
     if (stall_reads_exact == 0)
       fail("no exact INGRESS_STALLS read in this run");
     if (stall_reads_bounded < stall_bounded_wanted)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,15 +38,51 @@
 ------------------------------
 
 The bench counts the ``clk`` cycles in which a stream holds ``pairN_valid``
-high while its ``pairN_ready`` is low, as ``INGRESS_STALLS`` does. After
-each rise of ``rst_n`` (the power-on reset included) the first cycle counted
-is the one that ends at the third ``clk`` edge, and the count is cleared
-when ``rst_n`` falls. The bench notes the count when it raises ``reg_req``
-and when it sees ``reg_ack``. A read during which no stream stalls must
-return the count exactly, and any other read must lie between the two
-counts. At the end, each run prints how many exact and bounded reads it
+high while its ``pairN_ready`` is low, as ``INGRESS_STALLS`` does, and
+leaves out those in which the core holds the ingress closed. It follows the
+closure from the ports alone:
+
+* ``rst_n`` closes the ingress, and initialization keeps it closed.
+* A ``JOB_WORKERS`` or ``HASH_SEED`` write closes it from the cycle that
+  ends at the fifth ``clk`` edge after the ``reg_clk`` edge at which the
+  port takes the request. The port takes it at the first edge that sees
+  ``reg_req`` high, because the bench leaves a ``reg_clk`` cycle between
+  transfers. The bench fails if a ``pairN_ready`` is high in that cycle.
+* The first cycle after a closure in which a ``pairN_ready`` is high is
+  open again. Both skids are empty when the core reopens, so both
+  ``pairN_ready`` rise together.
+* A ``reg_rst_n`` during a closing write can end the closure at any cycle.
+  The bench then treats the closure as unknown until a ``pairN_ready`` rises
+  four ``clk`` edges or more after ``reg_rst_n``, and fails if a stream
+  stalls meanwhile.
+
+The count is cleared when ``rst_n`` falls. The bench notes the count when it
+raises ``reg_req`` and when it sees ``reg_ack``. A read during which no
+stream stalls must return the count exactly, and any other read must lie
+between the two counts. At the end, each run prints how many exact and bounded reads it
 made, and fails if it made no exact read. Runs that read during stalls on
-purpose also fail if too few of their reads fell on stalls.
+purpose also fail if too few of their reads fell on stalls. Each run also
+prints how many closures it saw, how many of them followed a counted stall
+or a cycle in which a pair moved, and how many openings followed a stall.
+
+The edge tests close the ingress while both streams hold ``pairN_valid``
+high, with each kind of pressure:
+
+* none: stream 0 sends to banks 0 and 1 and stream 1 to banks 2 and 3, in
+  turn, so that both move a pair in every open cycle,
+* a blocked bank: stream 0 sends one hot key (1,000 workers), whose bank
+  takes a pair only every few cycles, so that its skid is full in most
+  cycles, while stream 1 moves pairs,
+* egress: the spill stream is held while both streams send pairs of a job
+  with no workers, until both stop, and is let out 40 cycles after the
+  closure, so that the write can finish.
+
+A closure is retried, up to four times, until its last open cycle held a
+moved pair and no stall (no pressure) or a counted stall (the other two),
+and its last closed cycle held a stall. Each case ends with an exact
+``INGRESS_STALLS`` read. A counter that counts the last closed cycle reads
+one high after each case, and one that drops the stall in the last open
+cycle reads one low after each case with pressure.
 
 Runs
 ----
@@ -104,10 +140,14 @@
                                          initialization, after stream 0 alone has waited
                                          behind the blocked head, after a count write that
                                          closes the ingress while stream 1 alone, then
-                                         stream 0 alone, offers pairs, and after writes to
-                                         it. The single-stream cases fail unless the other
-                                         stream was idle in every stall, and each of those
-                                         count writes must stall a pair.
+                                         stream 0 alone, waits on the hot bank, and after
+                                         writes to it. The single-stream cases fail unless
+                                         the other stream was idle in every stall, and each
+                                         of those count writes must hold a pair. Then the
+                                         edge tests of a raising count write and of a sweep
+                                         (a lowering write of a job with no open entry),
+                                         each with no pressure, a blocked bank and a held
+                                         spill stream.
 ``+test=seed``                           ``HASH_SEED`` refused with an open entry, with
                                          spills queued and during a sweep of an empty table,
                                          accepted when empty, indices k and k^0x401 sharing a
@@ -115,7 +155,8 @@
                                          random traffic under the new seed, then all jobs
                                          closed and random traffic under the inverted seed,
                                          so that every mask bit is used with both values of
-                                         its seed bit.
+                                         its seed bit. Last, the edge tests of a refused
+                                         ``HASH_SEED`` write with each kind of pressure.
 ``+test=order``                          A hot bank blocks stream 1 while one key's values
                                          1.0, +2^24 and -2^24 arrive on both streams.
 ``+test=reset_core``                     ``rst_n`` alone in mid-traffic, at its minimum
@@ -126,7 +167,7 @@
                                          alone, presents a pair from within the reset until
                                          initialization ends, each followed by an exact
                                          ``INGRESS_STALLS`` read. The pair must wait at
-                                         least 250 counted cycles.
+                                         least 250 cycles, and none of them counts.
 ``+test=reset_xfer +reset=rst_n``        ``rst_n`` asserted in each ``clk`` cycle of a
                                          ``JOB_WORKERS`` write, over the whole transfer.
 ``+test=reset_xfer +reset=reg_rst_n``    The same for ``reg_rst_n`` alone.
@@ -266,6 +307,9 @@
 Writes to ``STATUS`` and the counters             Expected to be acknowledged with no effect.
 Stall cycle running when ``reg_ack`` is seen      The ``INGRESS_STALLS`` read is checked by its
                                                   bounds, not exactly.
+Pairs during a sweep in the edge tests            Pairs of other jobs keep flowing, because the
+                                                  swept job has no open entry, so no sweep emit
+                                                  can meet them.
 ================================================  ===============================================
 
 What is not checked
@@ -277,12 +321,17 @@
 * A register read during traffic is checked against the counts at request
   and at answer, not against the exact cycle of service.
 * The counters are never taken past 2^32.
-* ``INGRESS_STALLS`` is never read across a core reset, and the first
-  counted cycle is checked only with ``rst_n`` raised between ``clk`` edges.
-* A count write closes the ingress for only a few cycles, so the
-  single-stream count-write cases in ``+test=registers`` add few stalls.
-* No run keeps pairs of other jobs flowing while a lowering count write is
-  in progress.
+* ``INGRESS_STALLS`` is never read across a core reset.
+* The closing edge of a write is taken from the bench's own request timing.
+  A request issued while the previous handshake is still closing would be
+  taken later, and the bench issues none.
+* No stream stalls while a ``reg_rst_n`` cuts a closing write, so the count
+  around such a cut is not checked.
+* Both skids are empty at an opening, so no stream can stall in the first
+  two open cycles. The edge tests do not check that a back-pressure stall
+  falls in the third.
+* Pairs of other jobs flow during a lowering count write only when the
+  swept job has no open entry.
 * Scan shift is not simulated here.
 * Bits [185:128] of a bank's spill result are dropped by the top, so the
   rule that they are zero is not seen from the engine's ports.
