Mutant of the despread stream check: stream never opened by a restart

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -575,7 +575,7 @@
     if (reset) begin
       open_valid_q <= 1'b0;
     end else if (cur_restart_q) begin
-      open_valid_q <= 1'b1;
+      open_valid_q <= 1'b0;
     end
   end
 
