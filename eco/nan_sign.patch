Release 4.1: the derivative's NaN sum is 0xFFC00000, the default NaN of the host processors

--- a/rtl/kva_fp_add.sv
+++ b/rtl/kva_fp_add.sv
@@ -227,7 +227,7 @@
 
     always_comb begin
         if (add_nan) begin
-            result = 32'h7fc00000;
+            result = 32'hffc00000;
             result_round_up = 1'b0;
         end else if (add_inf) begin
             result = {add_sign, 8'hff, 23'h0};
--- a/tb/kva_model.sv
+++ b/tb/kva_model.sv
@@ -61,9 +61,9 @@
 
     // NaN and infinity
     if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
-      return 32'h7FC0_0000;
+      return 32'hFFC0_0000;
     if (exp_a == 8'hFF && exp_b == 8'hFF)
-      return (sign_a == sign_b) ? a : 32'h7FC0_0000;
+      return (sign_a == sign_b) ? a : 32'hFFC0_0000;
     if (exp_a == 8'hFF)
       return a;
     if (exp_b == 8'hFF)
--- a/tb/kva_tb.sv
+++ b/tb/kva_tb.sv
@@ -1077,6 +1077,180 @@
       fail($sformatf("%0d zero-sum entries emitted, expected %0d", found, 4 * ZERO_CASES));
   endtask
 
+  // Release 4.1's NaN sum
+  localparam bit [31:0] NAN_SUM = 32'hFFC0_0000;
+
+  // BF16 operands
+  localparam bit [15:0] BF16_MINUS_ONE = 16'hBF80;
+  localparam bit [15:0] BF16_TWO = 16'h4000;
+  localparam bit [15:0] BF16_MINUS_TWO = 16'hC000;
+  localparam bit [15:0] BF16_THREE = 16'h4040;
+  localparam bit [15:0] BF16_MINUS_THREE = 16'hC040;
+  localparam bit [15:0] BF16_PLUS_ZERO = 16'h0000;
+  localparam bit [15:0] BF16_MINUS_ZERO = 16'h8000;
+  localparam bit [15:0] BF16_LARGEST = 16'h7F7F;
+  localparam bit [15:0] BF16_MINUS_LARGEST = 16'hFF7F;
+  localparam bit [15:0] BF16_PLUS_INF = 16'h7F80;
+  localparam bit [15:0] BF16_MINUS_INF = 16'hFF80;
+  localparam bit [15:0] BF16_QUIET_NAN = 16'h7FC0;
+  localparam bit [15:0] BF16_MINUS_QUIET_NAN = 16'hFFC0;
+  localparam bit [15:0] BF16_SIGNALING_NAN = 16'h7F81;
+  localparam bit [15:0] BF16_MINUS_SIGNALING_NAN = 16'hFF81;
+  localparam bit [15:0] BF16_PLUS_NAN_ONES = 16'h7FFF;
+  localparam bit [15:0] BF16_NAN_ONES = 16'hFFFF;
+
+  // FP32 sums
+  localparam bit [31:0] FP32_PLUS_INF = 32'h7F80_0000;
+  localparam bit [31:0] FP32_MINUS_INF = 32'hFF80_0000;
+  localparam bit [31:0] FP32_PLUS_ZERO = 32'h0000_0000;
+  localparam bit [31:0] FP32_MINUS_ZERO = 32'h8000_0000;
+  localparam bit [31:0] FP32_MINUS_ONE = 32'hBF80_0000;
+  localparam bit [31:0] FP32_MINUS_THREE = 32'hC040_0000;
+  localparam bit [31:0] FP32_MINUS_SIX = 32'hC0C0_0000;
+
+  // Three values for one key in each case, in the order applied, and the sum that is emitted
+  localparam int NAN_CASES = 35;
+  localparam int NAN_PAIRS = 3;
+  localparam bit [15:0] NAN_VALUES [NAN_CASES][NAN_PAIRS] = '{
+    // NaN value on a finite or zero sum
+    '{BF16_ONE, BF16_TWO, BF16_QUIET_NAN},
+    '{BF16_MINUS_ONE, BF16_MINUS_TWO, BF16_MINUS_QUIET_NAN},
+    '{BF16_THREE, BF16_MINUS_ONE, BF16_SIGNALING_NAN},
+    '{BF16_MINUS_ZERO, BF16_PLUS_ZERO, BF16_MINUS_SIGNALING_NAN},
+    '{BF16_ONE, BF16_MINUS_ONE, BF16_NAN_ONES},
+    // NaN value on an infinity
+    '{BF16_PLUS_INF, BF16_ONE, BF16_QUIET_NAN},
+    '{BF16_MINUS_INF, BF16_MINUS_TWO, BF16_PLUS_NAN_ONES},
+    // NaN value that opens the entry
+    '{BF16_QUIET_NAN, BF16_ONE, BF16_TWO},
+    '{BF16_MINUS_SIGNALING_NAN, BF16_PLUS_INF, BF16_MINUS_ONE},
+    // Stored NaN plus finite values, infinities, zero and NaN
+    '{BF16_TWO, BF16_QUIET_NAN, BF16_MINUS_THREE},
+    '{BF16_MINUS_ONE, BF16_MINUS_QUIET_NAN, BF16_PLUS_INF},
+    '{BF16_ONE, BF16_SIGNALING_NAN, BF16_MINUS_INF},
+    '{BF16_THREE, BF16_QUIET_NAN, BF16_MINUS_ZERO},
+    '{BF16_MINUS_TWO, BF16_NAN_ONES, BF16_QUIET_NAN},
+    // Infinities of opposite sign, the first one accumulated
+    '{BF16_PLUS_INF, BF16_ONE, BF16_MINUS_INF},
+    '{BF16_MINUS_INF, BF16_MINUS_ONE, BF16_PLUS_INF},
+    '{BF16_LARGEST, BF16_LARGEST, BF16_MINUS_INF},
+    '{BF16_PLUS_INF, BF16_MINUS_INF, BF16_TWO},
+    '{BF16_MINUS_INF, BF16_PLUS_INF, BF16_MINUS_INF},
+    // Infinity plus finite values and zeros
+    '{BF16_PLUS_INF, BF16_MINUS_THREE, BF16_ONE},
+    '{BF16_MINUS_INF, BF16_THREE, BF16_MINUS_ONE},
+    '{BF16_ONE, BF16_MINUS_TWO, BF16_PLUS_INF},
+    '{BF16_MINUS_ONE, BF16_TWO, BF16_MINUS_INF},
+    '{BF16_PLUS_INF, BF16_MINUS_ZERO, BF16_PLUS_ZERO},
+    '{BF16_MINUS_INF, BF16_PLUS_ZERO, BF16_MINUS_ZERO},
+    // Infinities of equal sign, and overflow
+    '{BF16_PLUS_INF, BF16_PLUS_INF, BF16_PLUS_INF},
+    '{BF16_MINUS_INF, BF16_MINUS_INF, BF16_MINUS_INF},
+    '{BF16_LARGEST, BF16_LARGEST, BF16_ONE},
+    '{BF16_MINUS_LARGEST, BF16_MINUS_LARGEST, BF16_MINUS_ONE},
+    // Signed zeros and negative sums
+    '{BF16_MINUS_ZERO, BF16_MINUS_ZERO, BF16_MINUS_ZERO},
+    '{BF16_PLUS_ZERO, BF16_PLUS_ZERO, BF16_PLUS_ZERO},
+    '{BF16_MINUS_ZERO, BF16_PLUS_ZERO, BF16_MINUS_ZERO},
+    '{BF16_MINUS_ONE, BF16_MINUS_TWO, BF16_MINUS_THREE},
+    '{BF16_ONE, BF16_MINUS_THREE, BF16_MINUS_ONE},
+    '{BF16_MINUS_ZERO, BF16_MINUS_ONE, BF16_MINUS_ZERO}
+  };
+  localparam bit [31:0] NAN_EXPECTED [NAN_CASES] = '{
+    NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM,
+    NAN_SUM, NAN_SUM,
+    NAN_SUM, NAN_SUM,
+    NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM,
+    NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM, NAN_SUM,
+    FP32_PLUS_INF, FP32_MINUS_INF, FP32_PLUS_INF, FP32_MINUS_INF, FP32_PLUS_INF, FP32_MINUS_INF,
+    FP32_PLUS_INF, FP32_MINUS_INF, FP32_PLUS_INF, FP32_MINUS_INF,
+    FP32_MINUS_ZERO, FP32_PLUS_ZERO, FP32_PLUS_ZERO, FP32_MINUS_SIX, FP32_MINUS_THREE, FP32_MINUS_ONE
+  };
+
+  task automatic test_nan_lanes();
+    localparam bit [3:0] JOB = 13;
+    bit [31:0] keys [4][NAN_CASES];
+    bit set_taken [4][256];
+    int found [4][NAN_CASES];
+    bit [63:0] values;
+    int checked = 0;
+    int nan_sums = 0;
+    int differ = 0;
+    string difference;
+    string first_difference = "";
+
+    note("nan_lanes: NaN operands, NaN stored sums, opposite infinities and signed sums in every bank and lane");
+    set_workers(JOB, NAN_PAIRS);
+
+    // Give every key a set of its own
+    for (int bank = 0; bank < 4; bank++)
+      for (int key = 0; key < NAN_CASES; key++) begin
+        int set;
+        do
+          set = free_set(bank);
+        while (set_taken[bank][set]);
+        set_taken[bank][set] = 1;
+        keys[bank][key] = index_in(JOB, bank, set);
+        found[bank][key] = 0;
+      end
+
+    // Queue the first pair of every key, then the second, then the third. Each key keeps to one stream,
+    // so that its pairs are applied in the order of the table, and the cases rotate over the lanes, so
+    // that each bank sees every case in every lane.
+    emit_log.delete();
+    log_outputs = 1;
+    for (int pair = 0; pair < NAN_PAIRS; pair++) begin
+      @(negedge clk);
+      for (int bank = 0; bank < 4; bank++)
+        for (int key = 0; key < NAN_CASES; key++) begin
+          for (int lane = 0; lane < 4; lane++)
+            values[16 * lane +: 16] = NAN_VALUES[(key + lane) % NAN_CASES][pair];
+          feed[key % 2].push_back(make_pair(keys[bank][key], JOB, values, 16'(pair), 12'(random_word())));
+        end
+    end
+    note($sformatf("nan_lanes: %0d pairs queued for %0d keys", 4 * NAN_CASES * NAN_PAIRS, 4 * NAN_CASES));
+    drain("NaN lanes");
+    log_outputs = 0;
+
+    // Check every lane of every emit against the table as well as the model
+    foreach (emit_log[i]) begin
+      int bank = int'(emit_log[i][177:176]);
+      for (int key = 0; key < NAN_CASES; key++)
+        if (emit_log[i][31:0] == keys[bank][key] && emit_log[i][175:172] == JOB) begin
+          found[bank][key]++;
+          if (emit_log[i][171:160] != 12'(NAN_PAIRS))
+            fail($sformatf("nan_lanes: key %h of bank %0d emitted with count %0d, expected %0d", keys[bank][key],
+                           bank, emit_log[i][171:160], NAN_PAIRS));
+          for (int lane = 0; lane < 4; lane++) begin
+            int pick = (key + lane) % NAN_CASES;
+            bit [31:0] sum = emit_log[i][32 + 32 * lane +: 32];
+            checked++;
+            nan_sums += int'(NAN_EXPECTED[pick] == NAN_SUM);
+            if (sum !== NAN_EXPECTED[pick]) begin
+              difference = $sformatf("bank %0d lane %0d summed %h, %h and %h to %h, expected %h", bank, lane,
+                                     NAN_VALUES[pick][0], NAN_VALUES[pick][1], NAN_VALUES[pick][2], sum,
+                                     NAN_EXPECTED[pick]);
+              if (differ == 0)
+                first_difference = difference;
+              differ++;
+              fail({"nan_lanes: ", difference});
+            end
+          end
+        end
+    end
+    foreach (found[bank, key])
+      if (found[bank][key] != 1)
+        fail($sformatf("nan_lanes: key %h of bank %0d emitted %0d times, expected once", keys[bank][key], bank,
+                       found[bank][key]));
+    note($sformatf("nan_lanes: %0d lane sums of %0d emits checked against the table, %0d of them NaN, %0d differ",
+                   checked, emit_log.size(), nan_sums, differ));
+
+    // Print the first difference even when earlier errors fill the error report
+    if (differ != 0)
+      note({"nan_lanes: first difference: ", first_difference});
+    final_checks("nan_lanes");
+  endtask
+
   task automatic test_hotset();
     bit [1:0] hot_bank;
     bit [7:0] hot_set;
@@ -1977,9 +2151,14 @@
       "order": test_order();
       "reset_core": test_reset_core();
       "reset_xfer": test_reset_xfer();
+      "nan_lanes": test_nan_lanes();
       default: fail({"unknown test ", test_name});
     endcase
 
+    // Run the NaN cases after the named test, since a level's bench holds at most 12 runs
+    if ($test$plusargs("nan_lanes") && test_name != "nan_lanes")
+      test_nan_lanes();
+
     note($sformatf("INGRESS_STALLS: %0d exact and %0d bounded reads, %0d counted and %0d closed stall cycles",
                    stall_reads_exact, stall_reads_bounded, model.ingress_stalls, model.closed_stalls));
     note($sformatf("closures: %0d by writes, %0d after a counted stall and %0d after a moved pair", closures,
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -172,6 +172,20 @@
                                          ``JOB_WORKERS`` write, over the whole transfer.
 ``+test=reset_xfer +reset=reg_rst_n``    The same for ``reg_rst_n`` alone.
 ``+test=reset_xfer +reset=both``         The same for both resets at once.
+``+test=nan_lanes``, or ``+nan_lanes``   Release 4.1's NaN sum in every bank and lane, alone
+                                         or after the named test. Each
+                                         bank gets 35 keys of three pairs, and the cases
+                                         rotate over the lanes: a NaN value of either sign on
+                                         a finite sum, a zero or an infinity, a NaN value that
+                                         opens the entry, a stored NaN sum to which finite
+                                         values, infinities, a zero or a NaN are added, and
+                                         infinities of opposite sign, the first one
+                                         accumulated or made by overflow. Controls must keep
+                                         their sign: an infinity plus finite values or zeros,
+                                         equal-sign infinities, overflow, signed zeros and
+                                         negative sums. Each lane's sum is read from the emit
+                                         word and also checked against a table of expected
+                                         sums, with ``0xFFC00000`` for every NaN.
 =======================================  =====================================================
 
 ``+seed=N`` changes the traffic. The bench also computes a ``reg_clk``
