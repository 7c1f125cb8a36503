--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -159,6 +159,15 @@
 
   assign head_opcode = head_data[OPF_OPCODE +: 6];
 
+  // A Viterbi block length outside the code's range is rejected like an illegal opcode:
+  // K=7 takes 1 to 960 steps, K=9 takes 9 to 512.
+  logic [10:0] head_vlen;
+  logic        head_vlen_bad;
+
+  assign head_vlen     = head_data[OPF_VLEN +: 11];
+  assign head_vlen_bad = head_data[OPF_K9] ? (head_vlen < 11'd9 || head_vlen > 11'd512)
+                                           : (head_vlen == 11'd0 || head_vlen > 11'd960);
+
   always_comb begin
     head_illegal = 1'b0;
     unique case (head_opcode)
@@ -172,7 +181,10 @@
       OP_PERM:     head_kind = K_PERM;
       OP_DESPREAD: head_kind = K_DSP;
       OP_CORRD:    head_kind = K_CORRD;
-      OP_VITERBI:  head_kind = K_VIT;
+      OP_VITERBI: begin
+        head_kind    = head_vlen_bad ? K_NOP : K_VIT;
+        head_illegal = head_vlen_bad;
+      end
       OP_FENCE:    head_kind = K_FENCE;
       default: begin
         head_kind    = K_NOP;
