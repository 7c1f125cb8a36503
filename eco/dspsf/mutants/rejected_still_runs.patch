Mutant of the despread stream check: rejected continuation flagged but still executed

--- a/rtl/ve_sequencer.sv
+++ b/rtl/ve_sequencer.sv
@@ -192,7 +192,7 @@
       OP_VSUB:     head_kind = K_ALU;
       OP_PERM:     head_kind = K_PERM;
       OP_DESPREAD: begin
-        head_kind    = head_sf_bad ? K_NOP : K_DSP;
+        head_kind    = K_DSP;
         head_illegal = head_sf_bad;
       end
       OP_CORRD:    head_kind = K_CORRD;
