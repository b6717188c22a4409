# ==============================================================================
# handshake_tb.patch    release 1.4 bench: a core reset against the polls of a read
# ==============================================================================

--- a/tb/agg_slice_tb.sv
+++ b/tb/agg_slice_tb.sv
@@ -3350,6 +3350,153 @@
   endtask
 
   // ==========================================================================
+  // A core reset against the polls of a read
+  // ==========================================================================
+  // A poll's high data byte leaves one ring cycle before its status is
+  // decided. A core reset can cut the acknowledge of a read to one ring cycle,
+  // so that the access closes at the edge at which the read data loads, and a
+  // poll that straddles that edge would return the old high byte with the new
+  // low byte. Each try sends the read with six polls behind it, after zero to
+  // two idle words, so that over the three phases a first body word meets
+  // every ring edge from two cycles after the decision on. The reset pin falls
+  // in each clk cycle from two before the decision to twelve after it. A frame
+  // queued just after a ring edge is decided at the fourth edge after it.
+  localparam int        STRADDLE_POLLS        = 6;
+  localparam int        STRADDLE_FIRST_OFFSET = -2;
+  localparam int        STRADDLE_LAST_OFFSET  = 12;
+  localparam int        READ_DECISION_EDGES   = 4;
+  localparam bit [7:0]  STRADDLE_ADDRESS      = REG_JOB_BASE + 8'd5;
+  localparam bit [7:0]  STRADDLE_OTHER        = REG_JOB_BASE + 8'd7;
+
+  string straddle_torn;
+
+  // clk edges counted from a reference time
+  function automatic real core_edge_ns(real reference_ns, int count);
+    int edges;
+    edges = int'($floor((reference_ns - last_clk_posedge) / clk_period_ns));
+    return last_clk_posedge + clk_period_ns * real'(edges + count);
+  endfunction
+
+  // An idle poll returns a value that the register held, before the reset or
+  // cleared by it, and never a byte of each.
+  function automatic void straddle_check(bit [15:0] held, bit [15:0] data, int offset, int body1);
+    string poll;
+    if (data == held || data == 16'h0000)
+      return;
+    if (body1 < 0)
+      poll = "the closing poll";
+    else
+      poll = $sformatf("the poll with its first body word %0d ring cycles after the decision", body1);
+    straddle_torn = {straddle_torn, $sformatf(" %0d/%0d", offset, body1)};
+    fail($sformatf("%s returned %h with a core reset %0d cycles from the read's decision, the register held %h",
+                   poll, data, offset, held));
+  endfunction
+
+  // register value and last read's data
+  task automatic straddle_prepare(bit [15:0] held, bit [15:0] earlier);
+    reg_write(STRADDLE_ADDRESS, held);
+    reg_write(STRADDLE_OTHER, earlier);
+    reg_check(STRADDLE_OTHER, earlier);
+  endtask
+
+  // one read with its polls
+  task automatic straddle_try(bit [15:0] held, int phase, bit reset, int offset, output int first_idle);
+    bit [1:0]  status;
+    bit [15:0] data;
+    bit        lost;
+    int        read_id;
+    int        poll_ids[STRADDLE_POLLS];
+    int        decisions_before;
+    int        decided_cycle;
+    int        fall_cycle;
+    real       decision_ns;
+
+    // read and polls in one burst
+    @(ring_cycle_done);
+    decisions_before = decisions;
+    decision_ns      = last_ring_posedge + real'(READ_DECISION_EDGES) * RING_PERIOD_NS;
+    read_id          = source.ring_send(4'd0, OP_READ, STRADDLE_ADDRESS, 16'h0000);
+    repeat (phase)
+      source.ring_raw(16'h0000);
+    foreach (poll_ids[i])
+      poll_ids[i] = source.ring_send(4'd0, OP_POLL, 8'h00, 16'h0000);
+
+    // reset pin offset clk cycles from the decision
+    fork
+      begin
+        wait_decision(decisions_before);
+        decided_cycle = ring_expect.decided_cycle;
+      end
+      if (reset) begin
+        #(core_edge_ns(decision_ns, offset) + 0.1 * clk_period_ns - $realtime);
+        fall_cycle = cycle;
+        core_reset_now(3);
+      end
+    join
+    if (reset && fall_cycle - decided_cycle != offset)
+      fail($sformatf("reset pin fell %0d cycles after the read's decision, the try needs %0d",
+                     fall_cycle - decided_cycle, offset));
+
+    // every idle poll until the access is over
+    ring_wait(read_id, status, data, lost);
+    if (status != ST_ACCEPTED)
+      fail($sformatf("read before a core reset at offset %0d came back with status %0d", offset, status));
+    first_idle = -1;
+    foreach (poll_ids[i]) begin
+      ring_wait(poll_ids[i], status, data, lost);
+      if (status == ST_IDLE) begin
+        if (first_idle < 0)
+          first_idle = 3 + phase + 3 * i;
+        straddle_check(held, data, offset, 2 + phase + 3 * i);
+      end
+    end
+    poll_idle(data);
+    straddle_check(held, data, offset, -1);
+    wait_core_running();
+  endtask
+
+  task automatic run_core_reset_read_poll_straddle();
+    bit [15:0] values [2];
+    int        first_idle;
+    int        uncut_idle;
+    int        tries;
+    int        cut;
+
+    values        = '{16'h0000, 16'hab12};
+    straddle_torn = "";
+    tries         = 0;
+    cut           = 0;
+    case_begin("core_reset_read_poll_straddle");
+
+    // the close of a handshake that no reset cuts
+    uncut_idle = 1 << 30;
+    for (int phase = 0; phase < 3; phase++) begin
+      straddle_prepare(16'h0000, 16'hab12);
+      straddle_try(16'h0000, phase, 1'b0, 0, first_idle);
+      if (first_idle >= 0 && first_idle < uncut_idle)
+        uncut_idle = first_idle;
+    end
+
+    // Each direction changes both bytes, so a high byte of the last read's
+    // data with a low byte of the new one is never a value the register held.
+    foreach (values[v])
+      for (int offset = STRADDLE_FIRST_OFFSET; offset <= STRADDLE_LAST_OFFSET; offset++)
+        for (int phase = 0; phase < 3; phase++) begin
+          straddle_prepare(values[v], values[1 - v]);
+          straddle_try(values[v], phase, 1'b1, offset, first_idle);
+          tries++;
+          if (first_idle >= 0 && first_idle < uncut_idle)
+            cut++;
+        end
+
+    $display("  first idle poll %0d ring cycles after the decision without a reset, earlier in %0d of %0d tries, torn at offset/body word%s",
+             uncut_idle, cut, tries, straddle_torn);
+    if (cut == 0)
+      fail("no core reset closed the access early");
+    case_end();
+  endtask
+
+  // ==========================================================================
   // Release stall at the slow end of the core clock range
   // ==========================================================================
   // A ring reset abandons a release that the core has raised, while full-rate
@@ -3472,6 +3619,9 @@
       "ring_stall":   run_ring_stall();
       "random_start": run_random_start();
 
+      // register handshake
+      "core_reset_read_poll_straddle": run_core_reset_read_poll_straddle();
+
       // STATUS bit SATURATED
       "saturated_multicast":       run_saturated_multicast();
       "saturated_set_edge":        run_saturated_set_edge();
