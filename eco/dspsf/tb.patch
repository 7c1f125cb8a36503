--- a/tb/vector_engine_tb.sv
+++ b/tb/vector_engine_tb.sv
@@ -30,6 +30,9 @@
   localparam int  K9_LENGTH_MIN = 9;
   localparam int  K9_LENGTH_MAX = 512;
 
+  // Steps of CONTROL.clear_illegal against a rejected DESPREAD continuation
+  localparam int  SWEEP_STEPS   = 20;
+
   localparam logic [31:0] ID_VALUE = 32'h5645_0001 | (32'(N) << 8);
 
   localparam logic [31:0] ST_BIST_BUSY  = 32'h01;
@@ -173,6 +176,7 @@
   int           res_count  = 0;
   int           cfg_count  = 0;
   bit           case_illegal = 1'b0;
+  bit           despread_rejected [0:OPS_MAX];
   string        case_name  = "";
 
   function automatic int op_length(input logic [95:0] op);
@@ -276,17 +280,33 @@
              name, op_count, smp_count, res_count, cfg_count);
   endtask
 
-  // Beats each operation moves
+  // Beats each operation moves. A DESPREAD continuation is rejected when no
+  // restart came before it in the case, or when its sf differs from that of
+  // the last restart, so every case must start with the stream closed.
   function automatic void count_beats();
+    bit         stream_open;
+    logic [1:0] stream_sf;
     case_illegal = 1'b0;
+    stream_open = 1'b0;
+    stream_sf = 2'd0;
     smp_prefix[0] = 0;
     res_prefix[0] = 0;
     for (int i = 0; i < op_count; i++) begin
       if ($isunknown(ops_mem[i + 1]))
         fail($sformatf("op %0d of case %s is unknown", i, case_name));
+      despread_rejected[i] = 1'b0;
+      if (ops_mem[i + 1][OPF_OPCODE +: 6] == OP_DESPREAD) begin
+        if (ops_mem[i + 1][OPF_CLEAR]) begin
+          stream_open = 1'b1;
+          stream_sf = ops_mem[i + 1][OPF_SF +: 2];
+        end else begin
+          despread_rejected[i] = !stream_open || ops_mem[i + 1][OPF_SF +: 2] != stream_sf;
+        end
+      end
       smp_prefix[i + 1] = smp_prefix[i] + op_smp_beats(ops_mem[i + 1]);
       res_prefix[i + 1] = res_prefix[i] + op_res_beats(ops_mem[i + 1]);
-      if (ops_mem[i + 1][OPF_OPCODE +: 6] > OP_FENCE || viterbi_rejected(ops_mem[i + 1]))
+      if (ops_mem[i + 1][OPF_OPCODE +: 6] > OP_FENCE || viterbi_rejected(ops_mem[i + 1]) ||
+          despread_rejected[i])
         case_illegal = 1'b1;
     end
   endfunction
@@ -1095,6 +1115,244 @@
     $display("vlenrange: stopped at %0d rejected ops", rejected);
   endtask
 
+  // Cycle of the first edge from now on at which op_ready is high
+  task automatic wait_op_ready(output longint ready_cycle);
+    do
+      wait_progress("op_ready");
+    while (op_ready !== 1'b1);
+    ready_cycle = cycle;
+  endtask
+
+  task automatic expect_first_cycle(input int index, input longint ready_cycle, input string after);
+    if (op_accept_cycle[index] != ready_cycle)
+      fail($sformatf("op %0d of case %s was accepted at cycle %0d, not in the first cycle %0d after %s",
+                     index, case_name, op_accept_cycle[index], ready_cycle, after));
+    else
+      $display("op %0d of case %s accepted in the first cycle after %s", index, case_name, after);
+  endtask
+
+  // Ring reset alone. The next op is presented from the release of ring_rst_n
+  // on and is taken at the first clk edge after it, before the shadows have
+  // taken the ring's reset values.
+  task automatic ring_reset_then_op(input int index, input int low_cycles);
+    longint first_edge;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (RESET_SETTLE + 1 + low_cycles) @(posedge ring_clk);
+    drop_stray_frames("the end of a ring reset");
+    @(negedge clk);
+    ring_rst_n = 1'b1;
+    ring_model_reset();
+    set_limit(index + 1);
+    op_valid = 1'b1;
+    op_data  = ops_mem[index + 1];
+    @(posedge clk);
+    first_edge = cycle;
+    wait_accepted(index + 1);
+    expect_first_cycle(index, first_edge, "a ring reset");
+
+    // Bytes sent while the ring's own reset synchronizer still holds are lost
+    repeat (40) @(posedge ring_clk);
+    drop_stray_frames("the first ring access after a ring reset");
+  endtask
+
+  // Memory test started once the ops before it have been accepted. The next
+  // op waits at the link and must be taken when op_ready rises at the end.
+  task automatic memory_test_then_op(input int index);
+    logic [31:0] status;
+    logic [31:0] data;
+    real         unused_time;
+    bit          unused_busy;
+    longint      ready_cycle;
+    ring_transfer(1'b1, 6'd0, RR_CONTROL, 32'h1, 1'b0, data);
+    repeat (200) @(posedge clk);
+    if (op_ready !== 1'b0)
+      fail("op_ready is not low during a memory test");
+    @(negedge clk);
+    set_limit(index + 1);
+    wait_op_ready(ready_cycle);
+    wait_accepted(index + 1);
+    expect_first_cycle(index, ready_cycle, "a memory test");
+    ring_poll(ST_BIST_DONE, ST_BIST_DONE, 700, 1'b0, status, unused_time, unused_busy);
+    if ((status & (ST_BIST_BUSY | ST_BIST_FAIL)) !== 32'h0)
+      fail($sformatf("STATUS after the memory test is %h", status));
+  endtask
+
+  // Core reset with the ring writes of the next case made while the core is
+  // held. Its first op waits through the reset and must be taken when
+  // op_ready rises.
+  task automatic core_reset_then_case(input string name);
+    int     saved_op_gap;
+    longint ready_cycle;
+    $display("core reset at cycle %0d in case %s: %s", cycle, case_name, link_state());
+    saved_op_gap = op_gap;
+    op_gap = 0;
+    core_reset_assert(1'b0);
+    @(negedge clk);
+    load_case(name, 1'b0);
+    apply_cfg();
+    set_limit(op_count);
+    links_on = 1'b1;
+    repeat (20) @(posedge clk);
+    core_reset_release();
+    wait_op_ready(ready_cycle);
+    wait_accepted(1);
+    expect_first_cycle(0, ready_cycle, "a core reset");
+    op_gap = saved_op_gap;
+    wait_case();
+    end_case();
+  endtask
+
+  // Stops before and after every rejected continuation and illegal opcode
+  // below the limit, as for the block length rejection
+  task automatic stop_at_rejected(input int limit);
+    logic [31:0] status;
+    real         unused_time;
+    bit          unused_busy;
+    int          stops;
+    stops = 0;
+    for (int i = 0; i < limit; i++) begin
+      if (!despread_rejected[i] && ops_mem[i + 1][OPF_OPCODE +: 6] <= OP_FENCE)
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
+      stops++;
+    end
+    $display("sfcheck: stopped at %0d rejected ops of case %s", stops, case_name);
+  endtask
+
+  // Each rejected continuation from the first one on is sent one cycle later
+  // against a write of CONTROL.clear_illegal than the one before. One taken
+  // before the clear leaves illegal_op clear, one taken after it leaves it
+  // set, and the outcome of the same cycle is free. The steps must span both
+  // sides, so that the meeting cycle lies among them.
+  task automatic sweep_clear_illegal(input int first);
+    logic [47:0] frame;
+    logic [31:0] status;
+    real         last_mark;
+    int          saved_op_gap;
+    int          waited;
+    string       outcomes;
+    saved_op_gap = op_gap;
+    op_gap = 0;
+    outcomes = "";
+    set_limit(first);
+    wait_case();
+    status_expect(ST_CORE_READY | ST_CFG_SYNCED);
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      if (first + step >= op_count || !despread_rejected[first + step])
+        abort($sformatf("case %s: op %0d is not a rejected continuation", case_name, first + step));
+      drop_stray_frames("a clear_illegal write");
+      last_mark = tx_mark_time;
+      ring_send({2'b11, 6'd0}, RR_CONTROL, 32'h2, 1'b1);
+      while (tx_mark_time == last_mark)
+        @(posedge clk);
+      repeat (step) @(posedge clk);
+      @(negedge clk);
+      set_limit(first + step + 1);
+      wait_accepted(first + step + 1);
+      waited = 0;
+      while (rx_queue.size() == 0 && waited < 200) begin
+        @(posedge ring_clk);
+        waited++;
+      end
+      if (rx_queue.size() == 0) begin
+        abort("CONTROL write of the sweep never came back");
+      end
+      frame = rx_queue.pop_front();
+      void'(rx_time_queue.pop_front());
+      if (frame[15:0] !== {RR_CONTROL, 8'hFF})
+        fail($sformatf("CONTROL write of the sweep came back as %h", frame));
+
+      repeat (20) @(posedge ring_clk);
+      ring_read(RR_STATUS, status);
+      if ($isunknown(status[3]))
+        fail("illegal_op is unknown after the sweep step");
+      outcomes = {outcomes, status[3] ? "1" : "0"};
+      if (status[3]) begin
+        ring_write(RR_CONTROL, 32'h2);
+        status_expect(ST_CORE_READY | ST_CFG_SYNCED);
+      end
+    end
+    $display("sfcheck: illegal_op after each sweep step %s", outcomes);
+    if (outcomes.getc(0) != "0" || outcomes.getc(SWEEP_STEPS - 1) != "1")
+      fail($sformatf("the sweep does not span the clear_illegal write (%s)", outcomes));
+    op_gap = saved_op_gap;
+  endtask
+
+  // DESPREAD continuations with the stream closed, with another sf, behind
+  // restarts and rejected ones, with clear_illegal swept across them, and
+  // with each reset alone in mid-stream
+  task automatic test_sfcheck();
+    int ring_point;
+    int bist_point;
+    int core_point;
+    power_on();
+    load_case("sfcheck", 1'b1);
+    if (!case_illegal)
+      abort("case sfcheck holds no rejected continuation");
+    apply_cfg();
+    wait_synced();
+    start_case(op_count);
+    wait_case();
+    end_case();
+    check_illegal_status();
+
+    // Again from a core reset, with stops and the sweep
+    core_reset(24, 1'b0);
+    start_case(0);
+    stop_at_rejected(int'(mark_mem[2]));
+    sweep_clear_illegal(int'(mark_mem[2]));
+    set_limit(op_count);
+    wait_case();
+    end_case();
+    status_expect(ST_CORE_READY | ST_CFG_SYNCED);
+
+    // Ring reset, memory test and core reset, each alone in mid-stream
+    power_on();
+    load_case("sfreset", 1'b1);
+    ring_point = int'(mark_mem[1]);
+    bist_point = int'(mark_mem[2]);
+    core_point = int'(mark_mem[3]);
+    if ($isunknown(mark_mem[3]) || !(ring_point < bist_point && bist_point < core_point &&
+                                      core_point == op_count - 1))
+      abort("case sfreset: its marks do not give the three reset points");
+    apply_cfg();
+    wait_synced();
+
+    // The restart must have issued before the ring reset, whose reset values
+    // reach the shadows in an order that is free against it
+    start_case(ring_point);
+    wait_case();
+    repeat (20) @(posedge clk);
+    ring_reset_then_op(ring_point, 16);
+    wait_synced();
+    check_ring_registers();
+
+    set_limit(bist_point);
+    wait_accepted(bist_point);
+    memory_test_then_op(bist_point);
+
+    set_limit(core_point);
+    wait_case();
+    set_limit(core_point + 1);
+    wait_accepted(core_point + 1);
+    repeat (20) @(posedge clk);
+    core_reset_then_case("sfafter");
+    repeat (100) @(posedge clk);
+    short_reset_check("sfafter");
+    check_illegal_status();
+  endtask
+
   task automatic test_cfgswitch();
     int last_a;
     power_on();
@@ -1562,6 +1820,7 @@
       "bistfault": test_bist_fault();
       "workload":  test_workload();
       "vlenrange": test_vlenrange();
+      "sfcheck":   test_sfcheck();
       "mixed":     begin
                      power_on();
                      run_case("basic");
