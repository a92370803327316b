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
