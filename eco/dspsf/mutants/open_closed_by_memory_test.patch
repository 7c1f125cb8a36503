Mutant of the despread stream check: memory test closes the stream

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -572,7 +572,7 @@
   // Stream of the last accepted restart. Only a core reset closes it; the sf register
   // needs no reset, since it is read only while the stream is open.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || issue_hold) begin
       open_valid_q <= 1'b0;
     end else if (cur_restart_q) begin
       open_valid_q <= 1'b1;
