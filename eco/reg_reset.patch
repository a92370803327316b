Release 5.2: a register-port reset keeps a served write and holds off a request that stayed high through it

--- a/rtl/kva_reg_core.sv
+++ b/rtl/kva_reg_core.sv
@@ -42,9 +42,10 @@
 
     core_state_t state;
     logic        request_seen;
-    logic        seen_low;
     logic        serve;
+    logic        served;
     logic        perform;
+    logic        write_cut;
     logic        address_job;
     logic        address_seed;
     logic        write_blocked;
@@ -69,16 +70,7 @@
         .q    (request_seen)
     );
 
-    // A held request is served again only after it has been seen low
-    always_ff @(posedge clk) begin
-        if (!reg_rst_n) begin
-            seen_low <= 1'b0;
-        end else if (!request_seen) begin
-            seen_low <= 1'b1;
-        end
-    end
-
-    assign serve = state == CORE_IDLE && request_seen && !acknowledge_level && seen_low;
+    assign serve = state == CORE_IDLE && request_seen && !acknowledge_level;
 
     // Sample the holding registers once the level is seen
     always_ff @(posedge clk) begin
@@ -93,11 +85,14 @@
 
     // Writes wait for initialization, and count writes for a running sweep
     assign write_blocked = init_busy || (address_job && sweep_busy);
-    assign perform = rst_n && reg_rst_n && state == CORE_WRITE && !write_blocked && (ingress_idle || !(address_job || address_seed));
+    assign served = state == CORE_WRITE && !write_blocked;
+    assign perform = served && (ingress_idle || !(address_job || address_seed));
 
-    // Serve sequence; either reset abandons a request not yet served
+    // Serve sequence
+    // The register-port reset drops a request that is not yet served, but not a served write, which
+    // must be performed once.
     always_ff @(posedge clk) begin
-        if (!rst_n || !reg_rst_n) begin
+        if (!rst_n || (!reg_rst_n && !served)) begin
             state <= CORE_IDLE;
         end else begin
             case (state)
@@ -121,18 +116,24 @@
         end
     end
 
+    // Mark a write that the register-port reset cuts after it was served
+    // Its acknowledge would answer the next request, so it raises none.
+    always_ff @(posedge clk) begin
+        write_cut <= served && (write_cut || !reg_rst_n);
+    end
+
     // Acknowledge level and read data belong to the register-port reset
     always_ff @(posedge clk) begin
         if (!reg_rst_n) begin
             acknowledge_level <= 1'b0;
             read_data <= '0;
         end else begin
-            if ((rst_n && state == CORE_READ) || perform) begin
+            if (state == CORE_READ || (perform && !write_cut)) begin
                 acknowledge_level <= 1'b1;
             end else if (!request_seen) begin
                 acknowledge_level <= 1'b0;
             end
-            if (rst_n && state == CORE_READ) begin
+            if (state == CORE_READ) begin
                 read_data <= read_value;
             end
         end
--- a/rtl/kva_reg_port.sv
+++ b/rtl/kva_reg_port.sv
@@ -18,6 +18,8 @@
 );
 
     logic acknowledge_seen;
+    logic reset_seen;
+    logic request_held;
     logic ack_pulse;
     logic start;
     logic finish;
@@ -31,8 +33,21 @@
         .q    (acknowledge_seen)
     );
 
+    // Hold off a request that is high when the port's reset begins until it has been seen low
+    // A request raised later, even before the synchronized reset ends, is taken after it. The reset
+    // asserts between edges, so at any edge only one of these flops may take it: reset_seen while the
+    // request is low and request_held while it is high. An edge that misses it is made good at the next.
+    always_ff @(posedge reg_clk) begin
+        reset_seen <= !rst_n && (reset_seen || !reg_req);
+        if (!reg_req) begin
+            request_held <= 1'b0;
+        end else if (!rst_n && !reset_seen) begin
+            request_held <= 1'b1;
+        end
+    end
+
     // Take a request only after the previous handshake has closed
-    assign start = reg_req && !request_level && !acknowledge_seen && !ack_pulse;
+    assign start = reg_req && !request_held && !request_level && !acknowledge_seen && !ack_pulse;
     assign finish = request_level && acknowledge_seen;
 
     always_ff @(posedge reg_clk) begin
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -167,6 +167,8 @@
   bit closure_unknown = 0;
   int closing_edges = 0;
   bit closing_request = 0;
+  bit write_closure = 0;
+  bit closure_served = 0;
   int reg_reset_settle = 0;
   bit stalled_before = 0;
   bit moved_before = 0;
@@ -236,10 +238,17 @@
     // pairN_ready of the cycle that ends at the fifth clk edge after the port took the request, and the
     // first pairN_ready high after that reopens it, since both skids are empty when the core reopens.
     // A register-port reset can cut a closing write short at any cycle, so the closure is unknown until
-    // a pairN_ready rises once the core has seen the reset end.
+    // a pairN_ready rises once the core has seen the reset end. A write that the core has served (from W3
+    // on, seen at W4 with two edges left) is still performed once, so its closure stays known and runs
+    // until the next pairN_ready high.
     if (!reg_rst_n) begin
       reg_reset_settle = 0;
-      if (ingress_closed || closing_edges > 0 || closing_request) begin
+      if (closing_request
+          && (closing_edges > 0 && closing_edges <= 2 && !ingress_closed || closing_edges == 0 && write_closure)) begin
+        closure_served = closing_edges > 0 || ingress_closed;
+        closing_request = 0;
+      end
+      if (!closure_served && (ingress_closed || closing_edges > 0 || closing_request)) begin
         closure_unknown = 1;
         closing_edges = 0;
         closing_request = 0;
@@ -251,20 +260,24 @@
     if (!rst_n) begin
       ingress_closed = 1;
       closing_edges = 0;
+      write_closure = 0;
+      closure_served = 0;
     end else if (closing_edges > 0) begin
       closing_edges--;
       if (closing_edges == 0 && !ingress_closed) begin
         if (pair0_ready || pair1_ready)
           fail("a pairN_ready is high in the first cycle that a count or seed write should close");
         ingress_closed = 1;
+        write_closure = 1;
         closures++;
         closures_on_stall += stalled_before;
         closures_clear += moved_before && !stalled_before;
       end
     end
-    if (rst_n && reg_reset_settle >= 4 && ingress_closed && (pair0_ready || pair1_ready)) begin
+    if (rst_n && (reg_reset_settle >= 4 || closure_served) && ingress_closed && (pair0_ready || pair1_ready)) begin
       ingress_closed = 0;
       closure_unknown = 0;
+      closure_served = 0;
       openings++;
       openings_after_stall += stalled_before;
     end
@@ -403,14 +416,31 @@
   bit ack_before = 0;
   int acks_seen = 0;
   bit requester_reset = 0;
+  bit requester_holds = 0;
+  bit held_through_reset = 0;
+  int port_release_edges = 3;
+  int takes = 0;
+  longint take_cycle = 0;
 
   always @(posedge reg_clk) begin
-    if (!reg_rst_n)
+    if (!reg_rst_n) begin
       reg_reset_edges++;
-    else
+      port_release_edges = 0;
+    end else begin
       reg_reset_edges = 0;
+      if (port_release_edges < 3)
+        port_release_edges++;
+    end
     if (reg_reset_edges >= 2 && release_seen && reg_ack)
       fail("reg_ack high while reg_rst_n is low");
+
+    // Check that a request held high through reg_rst_n is not answered before reg_req has been low
+    if (reg_rst_n && reg_ack && held_through_reset)
+      fail("reg_ack for a request held high through reg_rst_n, before reg_req was low");
+    if (!reg_req)
+      held_through_reset = 0;
+    else if (!reg_rst_n)
+      held_through_reset = 1;
     if (reg_reset_edges == 0 && reg_ack) begin
       if (!reg_req)
         fail("reg_ack high with no request pending");
@@ -421,27 +451,34 @@
     ack_before = reg_reset_edges == 0 && reg_ack;
 
     // The port takes a request at the first edge that sees reg_req, since the bench leaves a reg_clk
-    // cycle between transfers. A count or seed write then closes the ingress.
-    if (request_untaken && reg_req && reg_rst_n) begin
+    // cycle between transfers, but only from the third edge after reg_rst_n rises, which is the first
+    // behind its two synchronizer stages. A count or seed write then closes the ingress.
+    if (request_untaken && reg_req && reg_rst_n && port_release_edges >= 3) begin
       request_untaken = 0;
+      takes++;
+      take_cycle = cycle;
       if (reg_write && reg_addr <= ADDR_SEED) begin
         closing_edges = 5;
         closing_request = 1;
+        write_closure = 0;
       end
     end
   end
 
-  // The requester is reset with the register port.
+  // The requester is reset with the register port, unless a test holds its request through the reset.
   always @(negedge reg_rst_n) begin
-    reg_req = 0;
-    request_untaken = 0;
-    requester_reset = 1;
+    if (!requester_holds) begin
+      reg_req = 0;
+      request_untaken = 0;
+      requester_reset = 1;
+    end
   end
 
   // Register transfer
   realtime drive_delay = 0.25;
   realtime request_time = 0;
   realtime answer_time = 0;
+  longint answer_cycle = 0;
   bit request_started = 0;
   bit [31:0] stalls_at_request = 0;
   bit [31:0] stalls_at_answer = 0;
@@ -474,6 +511,7 @@
         read_data = reg_rdata;
         answered = 1;
         answer_time = $realtime;
+        answer_cycle = cycle;
         stalls_at_answer = model.ingress_stalls;
         stalling_at_answer = stall_now();
         closing_request = 0;
@@ -2112,6 +2150,375 @@
     final_checks("reset_xfer");
   endtask
 
+  // Register-port reset in a served transfer
+  localparam bit [3:0] CUT_HOT_JOB = 6;
+  localparam bit [3:0] HELD_JOB = 5;
+  localparam bit [3:0] PROBE_JOB = 9;
+  localparam bit [11:0] PROBE_COUNT = 12'h5A5;
+  localparam bit [3:0] HELD_READ_JOB = 12;
+  int fastest_read = 0;
+
+  // Free every entry with rst_n, which is faster than a sweep for each open job, so that a seed write is taken
+  task automatic empty_engine(string what);
+    drain(what);
+    if (model.engine_empty())
+      return;
+    note({what, ": rst_n frees the open entries"});
+    core_reset_pulse();
+    wait_init(what);
+  endtask
+
+  function automatic int read_cycles();
+    return int'((answer_time - request_time) / reg_period + 0.5);
+  endfunction
+
+  // Give the probe register its value and time undisturbed reads of it
+  task automatic time_reads();
+    bit [31:0] value;
+    set_workers(PROBE_JOB, PROBE_COUNT);
+    fastest_read = 1000;
+    for (int i = 0; i < 8; i++) begin
+      read_reg(6'(PROBE_JOB), value);
+      if (read_cycles() < fastest_read)
+        fastest_read = read_cycles();
+    end
+    note($sformatf("undisturbed reads answered in %0d reg_clk cycles or more", fastest_read));
+  endtask
+
+  // Read the probe register as the next request after a reset. An acknowledge left over from the cut
+  // transfer would come early, with other data.
+  task automatic probe_read(string what);
+    bit [31:0] value;
+    bit answered;
+    reg_access(0, 6'(PROBE_JOB), 0, value, answered);
+    if (!answered || value != PROBE_COUNT)
+      fail($sformatf("%s: next read of JOB_WORKERS[%0d] returned %h, expected %h", what, PROBE_JOB, value,
+                     PROBE_COUNT));
+    if (answered && read_cycles() < fastest_read - 1)
+      fail($sformatf("%s: next read answered after %0d reg_clk cycles, faster than any undisturbed read (%0d)",
+                     what, read_cycles(), fastest_read));
+  endtask
+
+  // Fill both skids behind one hot set, whose bank takes a pair only every few cycles
+  task automatic fill_skids();
+    bit [31:0] key = index_in(CUT_HOT_JOB, 2, 99);
+    int waited = 0;
+    @(negedge clk);
+    for (int i = 0; i < 10; i++)
+      for (int s = 0; s < 2; s++)
+        feed[s].push_back(new_pair(key, CUT_HOT_JOB, 16'(2 * i + s)));
+    while (!(source_valid[0] && !pair0_ready && source_valid[1] && !pair1_ready) && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 200)
+      fail("the hot set never stalled both streams");
+  endtask
+
+  // Write a count or the seed and assert reg_rst_n in the clk cycle that begins at edge W<step> (no reset
+  // for step 0). Returns the clk edges from the take to reg_ack, or 0.
+  task automatic cut_write(bit seed_write, bit full, int step, output int ack_edges);
+    string what;
+    bit [5:0] address;
+    bit [31:0] old_value;
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] unused;
+    bit answered;
+    int job;
+    int takes_before;
+    int acks_at_reset;
+    bit stalled [2];
+
+    ack_edges = 0;
+    if (seed_write) begin
+      address = ADDR_SEED;
+      old_value = model.seed;
+      do
+        data = random_word();
+      while (data == old_value);
+    end else begin
+      job = 10 + step % 5;
+      address = 6'(job);
+      old_value = {20'b0, model.workers[job]};
+      data = {20'b0, model.workers[job] + 12'(1 + random_below(40))};
+    end
+    what = $sformatf("%s write %s, reg_rst_n at W%0d", seed_write ? "HASH_SEED" : $sformatf("JOB_WORKERS[%0d]", job),
+                     full ? "behind full skids" : "with empty skids", step);
+    if (step == 0)
+      what = $sformatf("%s write %s, undisturbed", seed_write ? "HASH_SEED" : "JOB_WORKERS", full ? "behind full skids" :
+                       "with empty skids");
+
+    // Read the old value, so that the core's last read data is not the probe's
+    check_reg(address, old_value, {what, ": value before"});
+    if (full)
+      fill_skids();
+
+    takes_before = takes;
+    acks_at_reset = -1;
+    fork
+      reg_access(1, address, data, unused, answered);
+      begin
+        wait (request_started);
+        if (!seed_write)
+          void'(model.write_workers(job, data[11:0]));
+      end
+      // A stream that stalled from the take to W3 still has a pair in its skid at W4, because the hot
+      // bank drains the two skids by only one pair every few cycles
+      begin
+        wait (takes != takes_before);
+        stalled = '{0, 0};
+        do begin
+          @(negedge clk);
+          for (int s = 0; s < 2; s++)
+            stalled[s] |= source_valid[s] && !stream_ready(s);
+          if (full && cycle == take_cycle + 3 && !(stalled[0] && stalled[1]))
+            fail({what, ": a stream did not stall from the take to W3, so its skid may be empty at W4"});
+        end while (cycle < take_cycle + ((step > 3) ? step : 3));
+        if (step != 0) begin
+          acks_at_reset = acks_seen;
+          reg_reset_pulse();
+        end
+      end
+    join
+    if (step == 0) begin
+      if (!answered)
+        fail({what, ": not answered"});
+      ack_edges = int'(answer_cycle - take_cycle);
+    end else begin
+      // Raise the next request once the port's synchronizer has released it
+      repeat (2)
+        @(posedge reg_clk);
+      if (acks_seen != acks_at_reset)
+        fail({what, ": reg_ack for the cut transfer"});
+      probe_read(what);
+    end
+
+    // Check the write performed exactly once, then follow the registers, so that one lost write fails once
+    if (full)
+      drain(what);
+    if (seed_write && !full) begin
+      model.set_seed(data);
+      model.seed_refused = 0;
+    end else if (seed_write) begin
+      model.seed_refused = 1;
+    end
+    check_reg(address, seed_write ? model.seed : {20'b0, model.workers[job]}, {what, ": value after"});
+    check_reg(ADDR_STATUS, expected_status(), {what, ": STATUS after"});
+    read_reg(address, value);
+    if (seed_write && value != model.seed)
+      model.set_seed(value);
+    else if (!seed_write)
+      model.workers[job] = value[11:0];
+    read_reg(ADDR_STATUS, value);
+    model.seed_refused = value[3];
+  endtask
+
+  task automatic test_reset_cut();
+    int ack_edges [2][2];
+    int last;
+    int unused;
+    bit [31:0] value;
+
+    note("reset_cut: reg_rst_n in each clk cycle from W3 of a count or seed write until reg_ack");
+    empty_engine("engine emptied for the cut writes");
+    set_workers(CUT_HOT_JOB, 1);
+    drain("hot job set");
+    if (model.seed_refused)
+      write_seed(random_word(), 0);
+
+    // Time undisturbed reads and writes
+    time_reads();
+    for (int seed_write = 0; seed_write < 2; seed_write++)
+      for (int full = 0; full < 2; full++) begin
+        cut_write(seed_write, full, 0, ack_edges[seed_write][full]);
+        note($sformatf("%s write %s: reg_ack %0d clk edges after the take", seed_write ? "HASH_SEED" : "JOB_WORKERS",
+                       full ? "behind full skids" : "with empty skids", ack_edges[seed_write][full]));
+      end
+    for (int seed_write = 0; seed_write < 2; seed_write++)
+      if (ack_edges[seed_write][1] < ack_edges[seed_write][0] + 10)
+        fail($sformatf("a %s write behind full skids waited only %0d clk edges longer than with empty skids",
+                       seed_write ? "HASH_SEED" : "JOB_WORKERS", ack_edges[seed_write][1] - ack_edges[seed_write][0]));
+
+    // Cut each write, the seed behind full skids before the one that empty skids let through, so that
+    // STATUS[3] changes in every step
+    for (int seed_write = 0; seed_write < 2; seed_write++) begin
+      last = (ack_edges[seed_write][0] > ack_edges[seed_write][1]) ? ack_edges[seed_write][0] : ack_edges[seed_write][1];
+      for (int step = 3; step <= last; step++)
+        for (int full = 1; full >= 0; full--) begin
+          if (step > ack_edges[seed_write][full])
+            continue;
+          if (seed_write && full && model.seed_refused)
+            write_seed(random_word(), 0);
+          cut_write(seed_write, full, step, unused);
+        end
+      note($sformatf("reset_cut: %s writes cut from W3 to W%0d", seed_write ? "HASH_SEED" : "JOB_WORKERS", last));
+    end
+    drain("reset_cut");
+    final_checks("reset_cut");
+  endtask
+
+  // Raise a request and hold it, through a reg_rst_n asserted in the clk cycle that begins at edge W<step>,
+  // until hold reg_clk cycles after the reset. Returns whether reg_ack came before the reset.
+  task automatic held_request(bit write, bit [5:0] address, bit [31:0] data, int step, int hold, string what,
+                              output bit answered);
+    int takes_before = takes;
+    int acks_before = acks_seen;
+    answered = 0;
+    requester_holds = 1;
+    @(posedge reg_clk);
+    #(drive_delay);
+    reg_req = 1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = data;
+    request_untaken = 1;
+    wait (takes != takes_before);
+    do
+      @(negedge clk);
+    while (cycle < take_cycle + step && acks_seen == acks_before);
+
+    // Lower a request answered before the reset, as a requester would
+    if (acks_seen != acks_before) begin
+      reg_req = 0;
+      requester_holds = 0;
+      closing_request = 0;
+      answered = 1;
+      return;
+    end
+    reg_reset_pulse();
+    repeat (hold)
+      @(posedge reg_clk);
+    if (acks_seen != acks_before)
+      fail({what, ": reg_ack while the request was held through reg_rst_n"});
+    #(drive_delay);
+    reg_req = 0;
+    requester_holds = 0;
+  endtask
+
+  task automatic test_reset_held();
+    int read_edges;
+    int write_edges;
+    int early = 0;
+    bit answered;
+    bit [31:0] value;
+    bit [31:0] unused;
+    bit [31:0] data;
+    bit [31:0] keys [2];
+    bit [11:0] count;
+
+    note("reset_held: a read held high through reg_rst_n");
+    empty_engine("engine emptied for the held requests");
+    time_reads();
+    set_workers(HELD_READ_JOB, 12'(1 + random_below(4000)));
+    set_workers(HELD_JOB, 2);
+    drain("held jobs set");
+    if (model.seed_refused)
+      write_seed(random_word(), 0);
+
+    // Time an undisturbed read and seed write
+    reg_access(0, 6'(HELD_READ_JOB), 0, value, answered);
+    read_edges = int'(answer_cycle - take_cycle);
+    do
+      data = random_word();
+    while (data == model.seed);
+    write_seed(data, 0);
+    write_edges = int'(answer_cycle - take_cycle);
+    note($sformatf("undisturbed read and seed write answered %0d and %0d clk edges after the take", read_edges,
+                   write_edges));
+
+    // Cut the read in each cycle until a reg_clk cycle before its reg_ack
+    for (int step = 1; step <= read_edges - 4; step++) begin
+      string what = $sformatf("read of JOB_WORKERS[%0d] held through reg_rst_n at W%0d", HELD_READ_JOB, step);
+      held_request(0, 6'(HELD_READ_JOB), 0, step, 12, what, answered);
+      early += answered;
+      probe_read(what);
+      check_reg(6'(HELD_READ_JOB), {20'b0, model.workers[HELD_READ_JOB]}, {what, ": next read"});
+    end
+
+    // Served and performed with the engine empty, then pairs open two entries while the request is held
+    note("reset_held: a HASH_SEED write held high through reg_rst_n while two entries open");
+    for (int step = 3; step <= write_edges - 4; step++) begin
+      string what = $sformatf("HASH_SEED write held through reg_rst_n at W%0d", step);
+      int takes_before = takes;
+      int errors_before = errors;
+      do
+        data = random_word();
+      while (data == model.seed);
+      fork
+        held_request(1, ADDR_SEED, data, step, 12, what, answered);
+        begin
+          int waited = 0;
+          wait (takes != takes_before);
+          do begin
+            @(negedge clk);
+            waited++;
+          end while (!(cycle > take_cycle + 5 && pair0_ready && pair1_ready) && waited < 200);
+          if (waited >= 200)
+            fail({what, ": the ingress did not reopen after the write"});
+          model.set_seed(data);
+          model.seed_refused = 0;
+          keys[0] = index_in(HELD_JOB, 0, random_below(256));
+          keys[1] = index_in(HELD_JOB, 3, random_below(256));
+          for (int s = 0; s < 2; s++)
+            feed[s].push_back(new_pair(keys[s], HELD_JOB, 16'(s)));
+        end
+      join
+      early += answered;
+      wait_feed_empty();
+      probe_read(what);
+      check_reg(ADDR_STATUS, expected_status(), {what, ": STATUS"});
+      check_reg(ADDR_SEED, data, {what, ": HASH_SEED"});
+
+      // Recover with rst_n from a failed step, because the pairs were placed under a seed the model does not know
+      if (errors != errors_before) begin
+        note({what, ": failed, so rst_n clears the engine"});
+        core_reset_pulse();
+        wait_init("rst_n after a failed step");
+        set_workers(PROBE_JOB, PROBE_COUNT);
+        set_workers(HELD_JOB, 2);
+        continue;
+      end
+
+      // Complete both entries
+      for (int s = 0; s < 2; s++)
+        send(s, new_pair(keys[s], HELD_JOB, 16'(2 + s)));
+      drain(what);
+    end
+
+    // Requests raised in the first reg_clk cycle after reg_rst_n, with the reset at four phases
+    note("reset_held: a request raised in the first reg_clk cycle after reg_rst_n");
+    for (int i = 0; i < 4; i++) begin
+      string what = $sformatf("%s raised at once after reg_rst_n", (i % 2) ? "JOB_WORKERS write" : "read");
+      wait_cycles(7);
+      #(0.9 * i + 0.1);
+      reg_reset_pulse();
+      if (i % 2) begin
+        count = 12'(model.workers[HELD_READ_JOB] + 1);
+        fork
+          reg_access(1, 6'(HELD_READ_JOB), {20'b0, count}, unused, answered, 200);
+          begin
+            wait (request_started);
+            void'(model.write_workers(HELD_READ_JOB, count));
+          end
+        join
+      end else begin
+        reg_access(0, 6'(HELD_READ_JOB), 0, value, answered, 200);
+        if (answered && value != {20'b0, model.workers[HELD_READ_JOB]})
+          fail($sformatf("%s: read %h, expected %h", what, value, model.workers[HELD_READ_JOB]));
+      end
+      if (!answered)
+        fail({what, ": not answered"});
+      check_reg(6'(HELD_READ_JOB), {20'b0, model.workers[HELD_READ_JOB]}, {what, ": next read"});
+      read_reg(6'(HELD_READ_JOB), value);
+      model.workers[HELD_READ_JOB] = value[11:0];
+    end
+
+    note($sformatf("reset_held: %0d held requests answered before the reset", early));
+    drain("reset_held");
+    final_checks("reset_held");
+  endtask
+
   // Run
   initial begin
     model = new();
@@ -2141,6 +2548,8 @@
     check_reg(ADDR_STATUS, 32'h4, "STATUS after power-on initialization");
 
     case (test_name)
+      "reset_cut": test_reset_cut();
+      "reset_held": test_reset_held();
       "workload": test_workload();
       "random": test_random();
       "hotset": test_hotset();
@@ -2159,6 +2568,12 @@
     if ($test$plusargs("nan_lanes") && test_name != "nan_lanes")
       test_nan_lanes();
 
+    // Run the register-port reset cases after the named test too
+    if ($test$plusargs("reset_cut") && test_name != "reset_cut")
+      test_reset_cut();
+    if ($test$plusargs("reset_held") && test_name != "reset_held")
+      test_reset_held();
+
     note($sformatf("INGRESS_STALLS: %0d exact and %0d bounded reads, %0d counted and %0d closed stall cycles",
                    stall_reads_exact, stall_reads_bounded, model.ingress_stalls, model.closed_stalls));
     note($sformatf("closures: %0d by writes, %0d after a counted stall and %0d after a moved pair", closures,
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,6 +31,8 @@
   256 cycles after ``rst_n`` rises,
 * ``reg_ack`` lasts one ``reg_clk`` cycle, never comes without a request,
   and is low from the second edge of a register-port reset on,
+* a request held high through a register-port reset gets no ``reg_ack``
+  until ``reg_req`` has been low,
 * the stream control outputs are never unknown after reset,
 * a watchdog ends the run after 60,000 ``clk`` cycles.
 
@@ -47,14 +49,21 @@
   ends at the fifth ``clk`` edge after the ``reg_clk`` edge at which the
   port takes the request. The port takes it at the first edge that sees
   ``reg_req`` high, because the bench leaves a ``reg_clk`` cycle between
-  transfers. The bench fails if a ``pairN_ready`` is high in that cycle.
+  transfers, but after a register-port reset not before the third edge
+  that sees ``reg_rst_n`` high, which is the first behind the port's two
+  synchronizer stages. The bench fails if a ``pairN_ready`` is high in that
+  cycle.
 * The first cycle after a closure in which a ``pairN_ready`` is high is
   open again. Both skids are empty when the core reopens, so both
   ``pairN_ready`` rise together.
-* A ``reg_rst_n`` during a closing write can end the closure at any cycle.
-  The bench then treats the closure as unknown until a ``pairN_ready`` rises
-  four ``clk`` edges or more after ``reg_rst_n``, and fails if a stream
-  stalls meanwhile.
+* A ``reg_rst_n`` during a closing write that the core has not yet served
+  can end the closure at any cycle. The bench then treats the closure as
+  unknown until a ``pairN_ready`` rises four ``clk`` edges or more after
+  ``reg_rst_n``, and fails if a stream stalls meanwhile.
+* A write that the core has served (a ``reg_rst_n`` seen at the fourth
+  ``clk`` edge after the take or later) is still performed once, so its
+  closure stays known. It ends at the next ``pairN_ready`` high, and stalls
+  in it are closed cycles as usual.
 
 The count is cleared when ``rst_n`` falls. The bench notes the count when it
 raises ``reg_req`` and when it sees ``reg_ack``. A read during which no
@@ -168,6 +177,42 @@
                                          initialization ends, each followed by an exact
                                          ``INGRESS_STALLS`` read. The pair must wait at
                                          least 250 cycles, and none of them counts.
+``+test=reset_cut``                      ``reg_rst_n`` at its minimum length, asserted in the
+                                         middle of each ``clk`` cycle from W3 of a
+                                         ``JOB_WORKERS`` or ``HASH_SEED`` write until the
+                                         cycle in which an undisturbed write of the same
+                                         kind gets its ``reg_ack``. Each write is cut once
+                                         with empty skids and once behind full skids, which
+                                         a hot set (one key of a job with one worker, on
+                                         both streams) keeps full. Both streams must stall
+                                         between the take and W3, and an undisturbed write
+                                         behind full skids must take at least 10 cycles
+                                         longer. The cut write must be performed once with
+                                         no ``reg_ack``.
+                                         The next request is a read of a probe count that
+                                         no other read returns, and must come back with its
+                                         own data, no faster than an undisturbed read. A
+                                         seed write with empty skids must leave the seed
+                                         and ``STATUS[3]`` low, and one behind full skids
+                                         must be refused and leave ``STATUS[3]`` high. The
+                                         two alternate, so that ``STATUS[3]`` changes in
+                                         every step. ``+reset_cut`` runs it after the named
+                                         test.
+``+test=reset_held``                     A requester that ``reg_rst_n`` does not reset holds
+                                         a read high through a reset asserted in each
+                                         ``clk`` cycle from W1 to a ``reg_clk`` cycle before
+                                         its ``reg_ack``, then a ``HASH_SEED`` write from W3,
+                                         each for 12 ``reg_clk`` cycles after the reset.
+                                         The write is performed with every entry free, and
+                                         two streams open an entry each before the reset
+                                         ends. No ``reg_ack`` may come until ``reg_req``
+                                         has been low, the next read must be the probe's,
+                                         and ``STATUS[3]`` must stay low with the new seed.
+                                         Last, a read and a count write raised in the first
+                                         ``reg_clk`` cycle after four resets of different
+                                         phase, which must be answered within 200
+                                         ``reg_clk`` cycles. ``+reset_held`` runs it after
+                                         the named test.
 ``+test=reset_xfer +reset=rst_n``        ``rst_n`` asserted in each ``clk`` cycle of a
                                          ``JOB_WORKERS`` write, over the whole transfer.
 ``+test=reset_xfer +reset=reg_rst_n``    The same for ``reg_rst_n`` alone.
@@ -188,6 +233,10 @@
                                          sums, with ``0xFFC00000`` for every NaN.
 =======================================  =====================================================
 
+A level's bench holds at most twelve runs, so the design file runs
+``+reset_cut`` after the ``reg_rst_n`` entry of ``reset_xfer`` and
+``+reset_held`` after its ``rst_n`` entry.
+
 ``+seed=N`` changes the traffic. The bench also computes a ``reg_clk``
 phase from the seed, but in Verilator the ``reg_clk`` process starts first at
 time 0 and has begun its wait with the default of 0.7131 ns before that phase
@@ -323,6 +372,14 @@
 Requester under ``reg_rst_n``                     The requester is reset too. It drops
                                                   ``reg_req`` at once and issues its next
                                                   request in the first cycle after the reset.
+                                                  ``reset_held`` holds its request instead,
+                                                  and ``reset_cut`` issues the next request
+                                                  from the third ``reg_clk`` edge after the
+                                                  reset, to keep the first-cycle case apart.
+``reg_rst_n`` in a served write                   Taken as served from the cycle that begins
+                                                  at W3, where the core serves an undisturbed
+                                                  write. A cut in W1 or W2 may leave either
+                                                  count.
 ``rst_n`` in a write transfer                     A write answered within 256 cycles of the
                                                   reset's end was served before the reset and
                                                   must read 0. A later answer must leave the
@@ -340,7 +397,9 @@
 
 * A held request served twice with the same payload leaves no trace, so
   the reset runs check only the acknowledge count, the register values and
-  the next transfer.
+  the next transfer. Only the ``HASH_SEED`` write of ``reset_held`` shows a
+  second service, as a refusal.
+* No payload changes while a request is held through ``reg_rst_n``.
 * A register read during traffic is checked against the counts at request
   and at answer, not against the exact cycle of service.
 * The counters are never taken past 2^32.
@@ -348,8 +407,9 @@
 * The closing edge of a write is taken from the bench's own request timing.
   A request issued while the previous handshake is still closing would be
   taken later, and the bench issues none.
-* No stream stalls while a ``reg_rst_n`` cuts a closing write, so the count
-  around such a cut is not checked.
+* No stream stalls while a ``reg_rst_n`` cuts a closing write that the
+  core has not served, so the count around such a cut is not checked.
+  Streams stall around the served writes of ``reset_cut`` only.
 * Both skids are empty at an opening, so no stream can stall in the first
   two open cycles. The edge tests do not check that a back-pressure stall
   falls in the third.
--- a/design.json
+++ b/design.json
@@ -73,8 +73,8 @@
       "+test=seed",
       "+test=order",
       "+test=reset_core +period_ns=0.995",
-      "+test=reset_xfer +reset=rst_n +period_ns=1.005",
-      "+test=reset_xfer +reset=reg_rst_n +seed=2 +period_ns=0.995",
+      "+test=reset_xfer +reset=rst_n +period_ns=1.005 +reset_held",
+      "+test=reset_xfer +reset=reg_rst_n +seed=2 +period_ns=0.995 +reset_cut",
       "+test=reset_xfer +reset=both +seed=3 +period_ns=1.005"
     ],
     "timescale": "1ns/1ps"
