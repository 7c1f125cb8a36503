--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -168,6 +168,18 @@
   assign head_vlen_bad = head_data[OPF_K9] ? (head_vlen < 11'd9 || head_vlen > 11'd512)
                                            : (head_vlen == 11'd0 || head_vlen > 11'd960);
 
+  // A DESPREAD continuation, one with clear low, is rejected like an illegal opcode when its sf
+  // differs from that of the stream it would continue, or when no restart (clear high) has
+  // been accepted since the core reset. That stream is the one of the last accepted restart:
+  // its sf is taken while the restart is the current operation, which it stays for at least
+  // two cycles, so the stream is in place before any later operation can be accepted.
+  logic       open_valid_q;
+  logic [1:0] open_sf_q;
+  logic       head_sf_bad;
+
+  assign head_sf_bad = !head_data[OPF_CLEAR] &&
+                       (!open_valid_q || head_data[OPF_SF +: 2] != open_sf_q);
+
   always_comb begin
     head_illegal = 1'b0;
     unique case (head_opcode)
@@ -179,7 +191,10 @@
       OP_VADD:     head_kind = K_ALU;
       OP_VSUB:     head_kind = K_ALU;
       OP_PERM:     head_kind = K_PERM;
-      OP_DESPREAD: head_kind = K_DSP;
+      OP_DESPREAD: begin
+        head_kind    = head_sf_bad ? K_NOP : K_DSP;
+        head_illegal = head_sf_bad;
+      end
       OP_CORRD:    head_kind = K_CORRD;
       OP_VITERBI: begin
         head_kind    = head_vlen_bad ? K_NOP : K_VIT;
@@ -554,6 +569,22 @@
     end
   end
 
+  // Stream of the last accepted restart. Only a core reset closes it; the sf register
+  // needs no reset, since it is read only while the stream is open.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      open_valid_q <= 1'b0;
+    end else if (cur_restart_q) begin
+      open_valid_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (cur_restart_q) begin
+      open_sf_q <= cur_sf;
+    end
+  end
+
   // Sticky illegal opcode
   always_ff @(posedge clk) begin
     if (reset || clear_illegal) begin
