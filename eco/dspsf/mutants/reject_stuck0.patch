Mutant of the despread stream check: rejection flag stuck at 0

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -177,8 +177,7 @@
   logic [1:0] open_sf_q;
   logic       head_sf_bad;
 
-  assign head_sf_bad = !head_data[OPF_CLEAR] &&
-                       (!open_valid_q || head_data[OPF_SF +: 2] != open_sf_q);
+  assign head_sf_bad = 1'b0;
 
   always_comb begin
     head_illegal = 1'b0;
