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
@@ -31,8 +33,19 @@
         .q    (acknowledge_seen)
     );
 
+    // Hold off a request that is high when the port's reset begins until it has been seen low
+    // A request raised later, even before the synchronized reset ends, is taken after it.
+    always_ff @(posedge reg_clk) begin
+        reset_seen <= !rst_n;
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
