# ==============================================================================
# saturated_tb.patch    release 1.3 bench: STATUS bit SATURATED
# ==============================================================================

--- a/tb/agg_ref_model.sv
+++ b/tb/agg_ref_model.sv
@@ -115,6 +115,10 @@
     return desc;
   endfunction
 
+  function automatic bit [15:0] status_value(bit saturated, bit release_waiting, int credits);
+    return {6'd0, saturated, release_waiting, 8'(credits)};
+  endfunction
+
   function automatic bit [31:0] lane_of(bit [1023:0] row, int lane);
     return row[32*lane +: 32];
   endfunction
@@ -182,6 +186,10 @@
 
     int          counter [COUNTERS];
 
+    // STATUS bit SATURATED, and the edges that end a result beat with S set
+    bit          saturated_seen;
+    int          saturated_beats[$];
+
     // credits free of reservation; a malformed packet's pair is only certain
     // after its deadline
     int          credits;
@@ -201,6 +209,7 @@
     int          history_counter [16][COUNTERS];
     int          history_low     [16];
     int          history_high    [16];
+    bit          history_seen    [16];
 
     function new();
       reset();
@@ -222,6 +231,8 @@
       end
       for (int i = 0; i < COUNTERS; i++)
         counter[i] = 0;
+      saturated_seen = 1'b0;
+      saturated_beats.delete();
       credits = EGRESS_CREDITS;
       credit_deadline.delete();
       free_edge.delete();
@@ -233,6 +244,7 @@
           history_counter[h][i] = 0;
         history_low[h]  = EGRESS_CREDITS;
         history_high[h] = EGRESS_CREDITS;
+        history_seen[h] = 1'b0;
       end
     endfunction
 
@@ -248,6 +260,8 @@
       other.job_workers     = job_workers;
       other.job_group       = job_group;
       other.counter         = counter;
+      other.saturated_seen  = saturated_seen;
+      other.saturated_beats = saturated_beats;
       other.credits         = credits;
       other.credit_deadline = credit_deadline;
       other.free_edge       = free_edge;
@@ -258,6 +272,7 @@
       other.history_counter = history_counter;
       other.history_low     = history_low;
       other.history_high    = history_high;
+      other.history_seen    = history_seen;
       return other;
     endfunction
 
@@ -278,6 +293,10 @@
         if (scheduled[i] != other.scheduled[i]) return 0;
       for (int i = 0; i < COUNTERS; i++)
         if (counter[i] != other.counter[i]) return 0;
+      if (saturated_seen != other.saturated_seen) return 0;
+      if (saturated_beats.size() != other.saturated_beats.size()) return 0;
+      foreach (saturated_beats[i])
+        if (saturated_beats[i] != other.saturated_beats[i]) return 0;
       for (int j = 0; j < JOBS; j++)
         if (job_enable[j] != other.job_enable[j] || job_workers[j] != other.job_workers[j] ||
             job_group[j] != other.job_group[j]) return 0;
@@ -370,6 +389,24 @@
         history_counter[h][i] = counter[i];
       history_low[h]  = credits_low();
       history_high[h] = credits_high();
+      history_seen[h] = saturated_seen;
+    endfunction
+
+    // A result sets SATURATED at the edge that ends each of its beats, so a
+    // clear that lands on the first beat's edge is undone by the second.
+    function void saturated_beat(int edge_index);
+      for (int i = saturated_beats.size() - 1; i >= 0; i--)
+        if (saturated_beats[i] <= edge_index) begin
+          if (saturated_beats[i] == edge_index)
+            saturated_seen = 1'b1;
+          saturated_beats.delete(i);
+        end
+    endfunction
+
+    function bit saturated_result_at(int edge_index);
+      foreach (saturated_beats[i])
+        if (saturated_beats[i] == edge_index) return 1;
+      return 0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -399,6 +436,14 @@
       return address >= REG_PACKETS && address <= REG_MALFORMED;
     endfunction
 
+    function void collect_status(bit saturated, bit release_possible);
+      for (int f = credits_low(); f <= credits_high(); f++) begin
+        add_read_value(status_value(saturated, 1'b0, f));
+        if (release_possible)
+          add_read_value(status_value(saturated, 1'b1, f));
+      end
+    endfunction
+
     // every value the register may show at the current edge
     function void collect(bit [7:0] address, bit release_possible);
       if (address == REG_INFO)
@@ -407,11 +452,7 @@
             add_read_value({8'(EGRESS_CREDITS), 4'd0, 4'(d)});
         end
       else if (address == REG_STATUS)
-        for (int f = credits_low(); f <= credits_high(); f++) begin
-          add_read_value({7'd0, 1'b0, 8'(f)});
-          if (release_possible)
-            add_read_value({7'd0, 1'b1, 8'(f)});
-        end
+        collect_status(saturated_seen, release_possible);
       else if (is_counter(address))
         add_read_value(16'(counter[address - REG_PACKETS]));
       else if (address >= REG_JOB_BASE && address < REG_JOB_BASE + 8'(2 * JOBS))
@@ -426,9 +467,9 @@
         if (history_edge[h] < from_edge) continue;
         if (address == REG_STATUS) begin
           for (int f = history_low[h]; f <= history_high[h]; f++) begin
-            add_read_value({7'd0, 1'b0, 8'(f)});
+            add_read_value(status_value(history_seen[h], 1'b0, f));
             if (release_possible)
-              add_read_value({7'd0, 1'b1, 8'(f)});
+              add_read_value(status_value(history_seen[h], 1'b1, f));
           end
         end else if (is_counter(address)) begin
           add_read_value(16'(history_counter[h][address - REG_PACKETS]));
@@ -461,9 +502,11 @@
         EV_RELEASE_ALL:
           for (int c = 0; c < COPIES; c++)
             stale[c] = 1'b1;
-        default:
+        default: begin
           for (int i = 0; i < COUNTERS; i++)
             counter[i] = 0;
+          saturated_seen = 1'b0;
+        end
       endcase
     endfunction
 
@@ -481,6 +524,10 @@
       beat.data       = value[1023:512];
       beat.last       = 1'b1;
       scheduled.push_back(beat);
+      if (desc[29]) begin
+        saturated_beats.push_back(edge0 + RESULT_EDGE);
+        saturated_beats.push_back(edge0 + RESULT_EDGE + 1);
+      end
     endfunction
 
     function void no_result(int edge0);
--- a/tb/agg_scoreboard.sv
+++ b/tb/agg_scoreboard.sv
@@ -36,6 +36,7 @@
     int          first_edge;
     int          count_edge;
     bit          malformed;
+    bit          saturated_beat;
     bit [63:0]   header;
     bit [1023:0] payload;
   } queued_packet_t;
@@ -235,6 +236,8 @@
           if (h.is_counter(read_address) && e.kind == EV_CLEAR) begin
             landed = 1'b1;
             value  = '0;
+          end else if (read_address == REG_STATUS && e.kind == EV_CLEAR) begin
+            h.collect_status(1'b0, release_possible());
           end else if (read_address >= REG_JOB_BASE && int'(read_address - REG_JOB_BASE) / 2 == e.index) begin
             if (read_address[0] && e.kind == EV_JOB_GROUP) begin
               landed = 1'b1;
@@ -369,24 +372,26 @@
 
     function void packet_ended(int first_edge, bit [63:0] header, bit [1023:0] payload);
       queued_packet_t q;
-      q.edge0      = cycle;
-      q.first_edge = first_edge;
-      q.count_edge = cycle + DECISION_EDGE;
-      q.malformed  = 1'b0;
-      q.header     = header;
-      q.payload    = payload;
+      q.edge0          = cycle;
+      q.first_edge     = first_edge;
+      q.count_edge     = cycle + DECISION_EDGE;
+      q.malformed      = 1'b0;
+      q.saturated_beat = 1'b0;
+      q.header         = header;
+      q.payload        = payload;
       enqueue(q);
     endfunction
 
     // a malformed packet is known at the beat that breaks the framing
     function void malformed_started(int first_edge, bit ended);
       queued_packet_t q;
-      q.edge0      = cycle;
-      q.first_edge = first_edge;
-      q.count_edge = cycle + MALFORMED_COUNT_EDGE;
-      q.malformed  = 1'b1;
-      q.header     = '0;
-      q.payload    = '0;
+      q.edge0          = cycle;
+      q.first_edge     = first_edge;
+      q.count_edge     = cycle + MALFORMED_COUNT_EDGE;
+      q.malformed      = 1'b1;
+      q.saturated_beat = 1'b0;
+      q.header         = '0;
+      q.payload        = '0;
       enqueue(q);
       foreach (histories[i])
         histories[i].malformed_reserved(ended ? cycle + MALFORMED_FREE_WINDOW : -1);
@@ -397,6 +402,27 @@
         histories[i].malformed_ended(cycle + MALFORMED_FREE_WINDOW);
     endfunction
 
+    // Each beat of a result with S set is a fork point of its own, so that a
+    // clear can land before or after the set at that edge.
+    function void saturated_result(queued_packet_t q);
+      bit any;
+      any = 1'b0;
+      foreach (histories[i])
+        if (histories[i].saturated_result_at(q.edge0 + RESULT_EDGE))
+          any = 1'b1;
+      if (!any)
+        return;
+      for (int b = 0; b < 2; b++) begin
+        queued_packet_t beat;
+        beat                = q;
+        beat.count_edge     = q.edge0 + RESULT_EDGE + b;
+        beat.first_edge     = beat.count_edge;
+        beat.edge0          = beat.count_edge;
+        beat.saturated_beat = 1'b1;
+        enqueue(beat);
+      end
+    endfunction
+
     // A decision and a malformed packet's count can share an edge. A write
     // lands at an edge, never between two counts of one edge, so both packets
     // share a fork point, and a write that must precede the later one
@@ -422,10 +448,14 @@
           queued_packet_t q;
           q = queued.pop_front();
           foreach (histories[i])
-            if (q.malformed)
+            if (q.saturated_beat)
+              histories[i].saturated_beat(q.count_edge);
+            else if (q.malformed)
               histories[i].malformed_counted();
             else
               histories[i].process(q.header, q.payload, q.edge0);
+          if (!q.saturated_beat && !q.malformed)
+            saturated_result(q);
         end
         if (histories.size() > 1)
           dedupe();
--- a/tb/agg_slice_tb.sv
+++ b/tb/agg_slice_tb.sv
@@ -2830,6 +2830,335 @@
   endtask
 
   // ==========================================================================
+  // STATUS bit SATURATED
+  // ==========================================================================
+  localparam int CLEAR_SWEEP_COUNTS = 6;
+  localparam int SWEEP_FIRST        = 4;
+  localparam int SWEEP_LAST         = 19;
+
+  // STATUS after a drain
+  task automatic status_check(bit saturated);
+    wait_drain();
+    reg_check(REG_STATUS, status_value(saturated, 1'b0, EGRESS_CREDITS));
+  endtask
+
+  // two-worker round, every lane saturated
+  function automatic void send_saturated_round(int job, int slot, bit version);
+    source.send_packet(job, slot, version, 0, source.fill_payload(32'h7fffffff));
+    source.send_packet(job, slot, version, 1, source.fill_payload(32'h00000001));
+  endfunction
+
+  // results with S clear, drops, malformed packets
+  function automatic void send_unsaturated(int packets);
+    for (int p = 0; p < packets; p++)
+      case (p % 6)
+        0:       source.send_packet(1, 50 + p % 4, 1'((p / 6) % 2), 0, source.make_payload(0));
+        1:       source.send_packet(1, 50 + p % 4, 1'((p / 6) % 2), 0, source.make_payload(2));
+        2:       source.send_packet(4, 54, 1'b0, source.random_range(0, 3), source.make_payload(1));
+        3:       source.send_packet(9, 55, 1'b0, 0, source.make_payload(0));
+        4:       push_one_beat(0);
+        default: source.send_packet(4, 54, 1'b0, source.random_range(0, 3), source.make_payload(1));
+      endcase
+  endfunction
+
+  task automatic run_saturated_multicast();
+    longint mark;
+
+    source.clear_versions();
+    case_begin("saturated_multicast");
+    set_job(3, 1'b1, 3, 16'h0303);
+    status_check(1'b0);
+
+    // S of the copy is set before the result, which alone sets the bit
+    source.send_packet(3, 40, 1'b0, 0, source.fill_payload(32'h7fffffff));
+    source.send_packet(3, 40, 1'b0, 1, source.fill_payload(32'h7fffffff));
+    status_check(1'b0);
+    mark = seen_saturated;
+    source.send_packet(3, 40, 1'b0, 2, source.make_payload(1));
+    status_check(1'b1);
+    if (seen_saturated != mark + 1)
+      fail("the completing packet gave no saturated multicast");
+    read_counters();
+    case_end();
+  endtask
+
+  // A read swept one cycle at a time across the first beat of a saturated
+  // multicast. The traffic manager returns one held credit per cycle
+  // meanwhile, so the credit field of each read tells the edge it sampled.
+  task automatic run_saturated_set_edge();
+    bit [15:0] data;
+    int        reads_clear;
+    int        reads_set;
+
+    source.clear_versions();
+    case_begin("saturated_set_edge");
+    set_job(1, 1'b1, 1, 16'h0101);
+    set_job(3, 1'b1, 2, 16'h0303);
+    reads_clear = 0;
+    reads_set   = 0;
+    for (int step = 0; step < 2 * (SWEEP_LAST - SWEEP_FIRST + 1); step++) begin
+      int       k;
+      int       id;
+      int       first;
+      bit [1:0] access_status;
+      bit       lost;
+
+      k = SWEEP_FIRST + step % (SWEEP_LAST - SWEEP_FIRST + 1);
+
+      // twelve credits held by the traffic manager, and a round one packet short
+      tm_hold_all = 1'b1;
+      for (int p = 0; p < 6; p++)
+        source.send_packet(1, 56, 1'b0, 0, source.make_payload(1));
+      source.send_packet(3, 57, 1'(step % 2), 0, source.fill_payload(32'h7fffffff));
+      wait_drain();
+
+      @(ring_cycle_done);
+      id = source.ring_send(4'd0, OP_READ, REG_STATUS, 16'h0000);
+      wait_cycles(k);
+      first = accept_edges.size();
+      source.send_packet(3, 57, 1'(step % 2), 1, source.fill_payload(32'h00000001));
+      while (accept_edges.size() == first)
+        @(core_cycle_done);
+      tm_hold_all = 1'b0;
+      ring_wait(id, access_status, data, lost);
+      if (access_status != ST_ACCEPTED)
+        fail("read of STATUS not accepted");
+      poll_idle(data);
+
+      // reads inside the credit ramp
+      if (data[7:0] > 8'd2 && data[7:0] < 8'(EGRESS_CREDITS)) begin
+        if (data[9]) reads_set++;
+        else         reads_clear++;
+      end
+      wait_drain();
+      reg_write(REG_CONTROL, 16'h0001);
+    end
+    $display("  reads while the credits came back: %0d before the set, %0d after it", reads_clear, reads_set);
+    if (reads_clear == 0 || reads_set == 0)
+      fail("the sweep did not read STATUS on both sides of the set");
+    case_end();
+  endtask
+
+  task automatic run_saturated_unicast();
+    longint mark;
+    longint unicasts;
+
+    source.clear_versions();
+    case_begin("saturated_unicast");
+    set_job(3, 1'b1, 2, 16'h0303);
+    source.send_packet(3, 42, 1'b0, 0, source.make_payload(1));
+    source.send_packet(3, 42, 1'b0, 1, source.make_payload(1));
+    source.send_packet(3, 42, 1'b0, 0, source.make_payload(1));
+    status_check(1'b0);
+    send_saturated_round(3, 43, 1'b0);
+    status_check(1'b1);
+    reg_write(REG_CONTROL, 16'h0001);
+    status_check(1'b0);
+
+    // answers from a cached copy with S clear, then with S set
+    source.send_packet(3, 42, 1'b0, 1, source.make_payload(1));
+    status_check(1'b0);
+    mark     = seen_saturated;
+    unicasts = seen_unicasts;
+    source.send_packet(3, 43, 1'b0, 1, source.make_payload(1));
+    status_check(1'b1);
+    if (seen_saturated != mark + 1 || seen_unicasts != unicasts + 1)
+      fail("the retransmission to the saturated copy gave no saturated unicast");
+    read_counters();
+    case_end();
+  endtask
+
+  task automatic run_saturated_held();
+    bit [15:0] data;
+
+    source.clear_versions();
+    case_begin("saturated_held");
+    set_job(1, 1'b1, 1, 16'h0101);
+    set_job(3, 1'b1, 2, 16'h0303);
+    set_job(4, 1'b1, 4, 16'h0404);
+    send_unsaturated(120);
+    status_check(1'b0);
+    send_saturated_round(3, 44, 1'b0);
+    status_check(1'b1);
+
+    // traffic, reads and writes other than a clear leave it set
+    for (int round = 0; round < 3; round++) begin
+      send_unsaturated(90);
+      wait_cycles(20 + 10 * round);
+      reg_read(REG_STATUS, data);
+      reg_write(REG_CONTROL, 16'h0002);
+      reg_write(REG_RELEASE, 16'd54);
+      reg_write(REG_JOB_BASE + 8'd3, 16'h0404);
+      reg_read(REG_STATUS, data);
+      status_check(1'b1);
+    end
+    read_counters();
+    case_end();
+  endtask
+
+  task automatic run_saturated_control_clear();
+    source.clear_versions();
+    case_begin("saturated_control_clear");
+    set_job(3, 1'b1, 2, 16'h0303);
+    send_saturated_round(3, 46, 1'b0);
+    status_check(1'b1);
+
+    // only CONTROL bit 0 clears it
+    reg_write(REG_CONTROL, 16'h0002);
+    reg_write(REG_CONTROL, 16'h0000);
+    reg_write(REG_STATUS, 16'h0000);
+    reg_write(REG_RELEASE, 16'd46);
+    reg_write(REG_PACKETS, 16'h0000);
+    status_check(1'b1);
+    reg_write(REG_CONTROL, 16'h0001);
+    status_check(1'b0);
+    read_counters();
+
+    // set again, then cleared together with a release of every slot
+    send_saturated_round(3, 46, 1'b1);
+    status_check(1'b1);
+    reg_write(REG_CONTROL, 16'h0003);
+    status_check(1'b0);
+    read_counters();
+    case_end();
+  endtask
+
+  task automatic run_saturated_core_reset();
+    bit [15:0] data;
+    int        first;
+    int        edge0;
+
+    source.clear_versions();
+    case_begin("saturated_core_reset");
+    set_job(3, 1'b1, 2, 16'h0303);
+    send_saturated_round(3, 47, 1'b0);
+    status_check(1'b1);
+
+    // a ring reset alone leaves it set
+    ring_reset_pulse(3);
+    wait_ring_running();
+    poll_idle(data);
+    status_check(1'b1);
+    core_reset_pulse(3);
+    wait_core_running();
+    status_check(1'b0);
+
+    // a core reset that cuts a saturated result between its beats
+    set_job(3, 1'b1, 2, 16'h0303);
+    first = accept_edges.size();
+    send_saturated_round(3, 47, 1'b1);
+    while (accept_edges.size() < first + 2)
+      @(core_cycle_done);
+    edge0 = accept_edges[first + 1];
+    while (cycle < edge0 + 2)
+      @(core_cycle_done);
+    core_reset_now(3);
+    wait_core_running();
+    if (core_reset_edge != edge0 + 6)
+      fail($sformatf("reset reached the logic at edge %0d, not between the result beats", core_reset_edge - edge0));
+    status_check(1'b0);
+    read_counters();
+    case_end();
+  endtask
+
+  // A clear swept one cycle at a time across the beats of a saturated
+  // unicast. One-beat packets counted on every edge around the beats give the
+  // clear's edge from MALFORMED. A clear at the first beat's edge is undone
+  // by the second beat, and one at the second beat's edge leaves the bit
+  // clear.
+  task automatic run_saturated_clear_meets_set();
+    bit [15:0] data;
+    bit [15:0] status;
+    bit [15:0] malformed;
+    int        outcomes [4];
+
+    source.clear_versions();
+    case_begin("saturated_clear_meets_set");
+    set_job(3, 1'b1, 2, 16'h0303);
+    send_saturated_round(3, 41, 1'b0);
+    wait_drain();
+    outcomes = '{0, 0, 0, 0};
+    for (int step = 0; step < 2 * (SWEEP_LAST - SWEEP_FIRST + 1); step++) begin
+      int       k;
+      int       id;
+      bit [1:0] access_status;
+      bit       lost;
+      int       egress_mark;
+      int       malformed_mark;
+      int       first_beat;
+      int       taken;
+      int       earliest;
+      int       latest;
+
+      k = SWEEP_FIRST + step % (SWEEP_LAST - SWEEP_FIRST + 1);
+      @(ring_cycle_done);
+      id = source.ring_send(4'd0, OP_WRITE, REG_CONTROL, 16'h0001);
+      wait_cycles(k);
+      egress_mark    = egress_first_edges.size();
+      malformed_mark = malformed_edges.size();
+      source.send_packet(3, 41, 1'b0, 0, source.make_payload(1));
+      repeat (CLEAR_SWEEP_COUNTS) push_one_beat(0);
+      ring_wait(id, access_status, data, lost);
+      if (access_status != ST_ACCEPTED)
+        fail("clear not accepted");
+      poll_idle(data);
+      wait_drain();
+      reg_read(REG_MALFORMED, malformed);
+      reg_read(REG_STATUS, status);
+      if (egress_first_edges.size() != egress_mark + 1 ||
+          malformed_edges.size() != malformed_mark + CLEAR_SWEEP_COUNTS) begin
+        fail("the unicast and the one-beat packets did not all arrive");
+        continue;
+      end
+
+      // the edges between which the clear landed, from the counts it took
+      first_beat = egress_first_edges[egress_mark];
+      taken      = CLEAR_SWEEP_COUNTS - int'(malformed);
+      earliest   = (taken == 0) ? -1 : malformed_edges[malformed_mark + taken - 1] + MALFORMED_COUNT_EDGE;
+      latest     = (taken == CLEAR_SWEEP_COUNTS) ? cycle
+                 : malformed_edges[malformed_mark + taken] + MALFORMED_COUNT_EDGE - 1;
+      if (latest <= first_beat) begin
+        if (status[9] != 1'b1)
+          fail($sformatf("STATUS reads %h after a clear at edge %0d to %0d of a result whose first beat ends at %0d",
+                         status, earliest, latest, first_beat));
+        outcomes[(latest == first_beat && earliest == first_beat) ? 1 : 0]++;
+      end else if (earliest > first_beat) begin
+        if (status[9] != 1'b0)
+          fail($sformatf("STATUS reads %h after a clear at edge %0d to %0d of a result whose first beat ends at %0d",
+                         status, earliest, latest, first_beat));
+        outcomes[(latest == first_beat + 1 && earliest == first_beat + 1) ? 2 : 3]++;
+      end
+    end
+    $display("  clear before the first beat's edge in %0d steps, at it in %0d, at the second beat's in %0d, after in %0d",
+             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+    if (outcomes[1] == 0 || outcomes[2] == 0)
+      fail("the sweep did not land the clear on both beat edges");
+    case_end();
+  endtask
+
+  // Bit 9 of every other register reads zero while SATURATED is set. Job
+  // table entries hold every bit but bit 9, and the counters stay below 512.
+  task automatic run_saturated_other_addresses();
+    bit [15:0] data;
+
+    source.clear_versions();
+    case_begin("saturated_other_addresses");
+    for (int j = 0; j < JOBS; j++)
+      set_job(j, 1'b1, (j == 3) ? 2 : 30, 16'hfdff ^ 16'(j));
+    send_saturated_round(3, 48, 1'b0);
+    status_check(1'b1);
+    for (int a = 0; a < 256; a++) begin
+      if (a == REG_STATUS)
+        continue;
+      reg_read(8'(a), data);
+      if (data[9])
+        fail($sformatf("register %h reads %h with bit 9 set", 8'(a), data));
+    end
+    status_check(1'b1);
+    case_end();
+  endtask
+
+  // ==========================================================================
   // A reset in each cycle of the register handshake
   // ==========================================================================
   // The request of a frame queued just after a ring edge rises at the third
@@ -3142,6 +3471,16 @@
       "handshake":    run_handshake();
       "ring_stall":   run_ring_stall();
       "random_start": run_random_start();
+
+      // STATUS bit SATURATED
+      "saturated_multicast":       run_saturated_multicast();
+      "saturated_set_edge":        run_saturated_set_edge();
+      "saturated_unicast":         run_saturated_unicast();
+      "saturated_held":            run_saturated_held();
+      "saturated_control_clear":   run_saturated_control_clear();
+      "saturated_core_reset":      run_saturated_core_reset();
+      "saturated_clear_meets_set": run_saturated_clear_meets_set();
+      "saturated_other_addresses": run_saturated_other_addresses();
       default: begin
         case_begin("unknown");
         fail($sformatf("unknown test %s", test_name));
