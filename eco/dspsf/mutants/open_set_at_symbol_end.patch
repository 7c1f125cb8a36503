Mutant of the despread stream check: stream opened when a symbol closes instead of at the restart

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -574,7 +574,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       open_valid_q <= 1'b0;
-    end else if (cur_restart_q) begin
+    end else if (go && dsp_cmd && dsp_last) begin
       open_valid_q <= 1'b1;
     end
   end
