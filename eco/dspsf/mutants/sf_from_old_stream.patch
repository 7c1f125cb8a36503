Mutant of the despread stream check: stream sf taken from the stream before the restart

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -581,7 +581,7 @@
 
   always_ff @(posedge clk) begin
     if (cur_restart_q) begin
-      open_sf_q <= cur_sf;
+      open_sf_q <= stream_sf_q;
     end
   end
 
