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
