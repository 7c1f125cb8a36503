--- a/tb/vector_engine_tb.sv
+++ b/tb/vector_engine_tb.sv
@@ -22,6 +22,13 @@
   localparam int  STALL_LIMIT   = 20000;
   localparam int  RESET_SETTLE  = 4;
   localparam int  MARCH_CYCLES  = 2560;
+  localparam int  PROBE_CYCLES  = 100;
+
+  // VITERBI block lengths outside these ranges are rejected
+  localparam int  K7_LENGTH_MIN = 1;
+  localparam int  K7_LENGTH_MAX = 960;
+  localparam int  K9_LENGTH_MIN = 9;
+  localparam int  K9_LENGTH_MAX = 512;
 
   localparam logic [31:0] ID_VALUE = 32'h5645_0001 | (32'(N) << 8);
 
@@ -172,9 +179,22 @@
     return int'(op[OPF_LEN +: 6]) + 1;
   endfunction
 
+  function automatic bit viterbi_rejected(input logic [95:0] op);
+    int block;
+    block = int'(op[OPF_VLEN +: 11]);
+    if (op[OPF_OPCODE +: 6] != OP_VITERBI)
+      return 1'b0;
+    if (op[OPF_K9])
+      return block < K9_LENGTH_MIN || block > K9_LENGTH_MAX;
+    return block < K7_LENGTH_MIN || block > K7_LENGTH_MAX;
+  endfunction
+
+  // A rejected block runs no step
   function automatic int viterbi_steps(input logic [95:0] op);
     int block;
     block = int'(op[OPF_VLEN +: 11]);
+    if (viterbi_rejected(op))
+      return 0;
     return op[OPF_K9] ? block : block + 2 * TB_WINDOW_K7;
   endfunction
 
@@ -189,6 +209,8 @@
   function automatic int op_res_beats(input logic [95:0] op);
     int bits;
     bits = op[OPF_K9] ? int'(op[OPF_VLEN +: 11]) - 8 : int'(op[OPF_VLEN +: 11]);
+    if (viterbi_rejected(op))
+      bits = 0;
     case (op[OPF_OPCODE +: 6])
       OP_STORE:   return 4 * op_length(op);
       OP_VITERBI: return (bits + 127) / 128;
@@ -264,7 +286,7 @@
         fail($sformatf("op %0d of case %s is unknown", i, case_name));
       smp_prefix[i + 1] = smp_prefix[i] + op_smp_beats(ops_mem[i + 1]);
       res_prefix[i + 1] = res_prefix[i] + op_res_beats(ops_mem[i + 1]);
-      if (ops_mem[i + 1][OPF_OPCODE +: 6] > OP_FENCE)
+      if (ops_mem[i + 1][OPF_OPCODE +: 6] > OP_FENCE || viterbi_rejected(ops_mem[i + 1]))
         case_illegal = 1'b1;
     end
   endfunction
@@ -1025,6 +1047,54 @@
       run_case("vitmix");
   endtask
 
+  // STATUS as carried by a status transfer that started after this call
+  task automatic status_expect(input logic [31:0] expected);
+    repeat (20) @(posedge ring_clk);
+    ring_expect(RR_STATUS, expected);
+  endtask
+
+  // The case runs whole, then again with a stop before and after each
+  // rejected op. At the stop after it the result link stays open and no
+  // beat may come. A sample beat taken by the rejected op would leave the
+  // block after it short, which then fails on its results or stalls.
+  task automatic test_vlenrange();
+    logic [31:0] status;
+    real         unused_time;
+    bit          unused_busy;
+    int          rejected;
+    if (hold_cycles == 0)
+      hold_cycles = 300;
+    power_on();
+    run_case("vlenrange");
+    if (!case_illegal)
+      abort("case vlenrange holds no rejected op");
+    check_illegal_status();
+
+    start_case(0);
+    rejected = 0;
+    for (int i = 0; i < op_count; i++) begin
+      if (!viterbi_rejected(ops_mem[i + 1]))
+        continue;
+      set_limit(i);
+      wait_case();
+      status_expect(ST_CORE_READY | ST_CFG_SYNCED);
+
+      set_limit(i + 1);
+      wait_accepted(i + 1);
+      repeat (PROBE_CYCLES) @(posedge clk);
+
+      ring_poll(ST_ILLEGAL, ST_ILLEGAL, 40, 1'b0, status, unused_time, unused_busy);
+      ring_write(RR_CONTROL, 32'h2);
+      ring_poll(ST_ILLEGAL, 32'h0, 40, 1'b0, status, unused_time, unused_busy);
+      rejected++;
+    end
+    set_limit(op_count);
+    wait_case();
+    end_case();
+    status_expect(ST_CORE_READY | ST_CFG_SYNCED);
+    $display("vlenrange: stopped at %0d rejected ops", rejected);
+  endtask
+
   task automatic test_cfgswitch();
     int last_a;
     power_on();
@@ -1491,6 +1561,7 @@
       "bist":      test_bist();
       "bistfault": test_bist_fault();
       "workload":  test_workload();
+      "vlenrange": test_vlenrange();
       "mixed":     begin
                      power_on();
                      run_case("basic");
