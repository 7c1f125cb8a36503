Mutant of the despread stream check: sf compare inverted

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -178,7 +178,7 @@
   logic       head_sf_bad;
 
   assign head_sf_bad = !head_data[OPF_CLEAR] &&
-                       (!open_valid_q || head_data[OPF_SF +: 2] != open_sf_q);
+                       (!open_valid_q || head_data[OPF_SF +: 2] == open_sf_q);
 
   always_comb begin
     head_illegal = 1'b0;
