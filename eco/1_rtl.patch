--- a/rtl/bwl_fir.sv
+++ b/rtl/bwl_fir.sv
@@ -219,7 +219,9 @@
       .result     (result[phase])
     );
 
-    assign out_next[12*phase +: 12] = result[phase];
+    // Clamp -2048 to -2047, whose magnitude the trigger can take in 12 bits
+    assign out_next[12*phase+1 +: 11] = result[phase][11:1];
+    assign out_next[12*phase] = result[phase][0] | (result[phase][11] & ~(|result[phase][10:1]));
   end
 
   // Output registers, which hold the last valid word
