Mutant of the block length check: rejection flag stuck at 0

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -166,6 +166,5 @@
 
   assign head_vlen     = head_data[OPF_VLEN +: 11];
-  assign head_vlen_bad = head_data[OPF_K9] ? (head_vlen < 11'd9 || head_vlen > 11'd512)
-                                           : (head_vlen == 11'd0 || head_vlen > 11'd960);
+  assign head_vlen_bad = 1'b0;
 
   always_comb begin
