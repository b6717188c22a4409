# ==============================================================================
# malformed_tb.patch    release 1.1 bench: the MALFORMED counter
# ==============================================================================

--- a/tb/agg_ref_model.sv
+++ b/tb/agg_ref_model.sv
@@ -25,6 +25,9 @@
   localparam int DECISION_EDGE = 3;
   localparam int RESULT_EDGE   = 5;
 
+  // count edge of malformed packets
+  localparam int MALFORMED_COUNT_EDGE = 1;
+
   // a malformed packet frees its credits at a time the specification leaves open
   localparam int MALFORMED_FREE_WINDOW = 8;
 
@@ -37,6 +40,7 @@
   localparam bit [7:0] REG_DUPLICATES = 8'h06;
   localparam bit [7:0] REG_MULTICASTS = 8'h07;
   localparam bit [7:0] REG_UNICASTS   = 8'h08;
+  localparam bit [7:0] REG_MALFORMED  = 8'h09;
   localparam bit [7:0] REG_JOB_BASE   = 8'h40;
 
   localparam int CNT_PACKETS    = 0;
@@ -44,7 +48,8 @@
   localparam int CNT_DUPLICATES = 2;
   localparam int CNT_MULTICASTS = 3;
   localparam int CNT_UNICASTS   = 4;
-  localparam int COUNTERS       = 5;
+  localparam int CNT_MALFORMED  = 5;
+  localparam int COUNTERS       = 6;
 
   localparam bit [1:0] OP_POLL     = 2'd0;
   localparam bit [1:0] OP_WRITE    = 2'd1;
@@ -341,6 +346,7 @@
 
     function void malformed_counted();
       count(CNT_ERRORS);
+      count(CNT_MALFORMED);
     endfunction
 
     // frees and certain deadlines at an edge
@@ -390,7 +396,7 @@
     endfunction
 
     function bit is_counter(bit [7:0] address);
-      return address >= REG_PACKETS && address <= REG_UNICASTS;
+      return address >= REG_PACKETS && address <= REG_MALFORMED;
     endfunction
 
     // every value the register may show at the current edge
--- a/tb/agg_scoreboard.sv
+++ b/tb/agg_scoreboard.sv
@@ -34,6 +34,7 @@
   typedef struct {
     int          edge0;
     int          first_edge;
+    int          count_edge;
     bit          malformed;
     bit [63:0]   header;
     bit [1023:0] payload;
@@ -357,14 +358,24 @@
         histories[i].reserve();
     endfunction
 
+    // in count edge order
+    function void enqueue(queued_packet_t q);
+      int i;
+      i = queued.size();
+      while (i > 0 && queued[i - 1].count_edge > q.count_edge)
+        i--;
+      queued.insert(i, q);
+    endfunction
+
     function void packet_ended(int first_edge, bit [63:0] header, bit [1023:0] payload);
       queued_packet_t q;
       q.edge0      = cycle;
       q.first_edge = first_edge;
+      q.count_edge = cycle + DECISION_EDGE;
       q.malformed  = 1'b0;
       q.header     = header;
       q.payload    = payload;
-      queued.push_back(q);
+      enqueue(q);
     endfunction
 
     // a malformed packet is known at the beat that breaks the framing
@@ -372,10 +383,11 @@
       queued_packet_t q;
       q.edge0      = cycle;
       q.first_edge = first_edge;
+      q.count_edge = cycle + MALFORMED_COUNT_EDGE;
       q.malformed  = 1'b1;
       q.header     = '0;
       q.payload    = '0;
-      queued.push_back(q);
+      enqueue(q);
       foreach (histories[i])
         histories[i].malformed_reserved(ended ? cycle + MALFORMED_FREE_WINDOW : -1);
     endfunction
@@ -385,16 +397,36 @@
         histories[i].malformed_ended(cycle + MALFORMED_FREE_WINDOW);
     endfunction
 
+    // A decision and a malformed packet's count can share an edge. A write
+    // lands at an edge, never between two counts of one edge, so both packets
+    // share a fork point, and a write that must precede the later one
+    // precedes both.
     function void decide();
-      while (queued.size() > 0 && queued[0].edge0 + DECISION_EDGE <= cycle) begin
-        queued_packet_t q;
-        q = queued.pop_front();
-        fork_point(q.first_edge, q.edge0);
-        foreach (histories[i])
-          if (q.malformed)
-            histories[i].malformed_counted();
-          else
-            histories[i].process(q.header, q.payload, q.edge0);
+      while (queued.size() > 0 && queued[0].count_edge <= cycle) begin
+        int group_edge;
+        int latest_first;
+        int latest_edge0;
+        group_edge   = queued[0].count_edge;
+        latest_first = queued[0].first_edge;
+        latest_edge0 = queued[0].edge0;
+        foreach (queued[k])
+          if (queued[k].count_edge == group_edge) begin
+            if (queued[k].first_edge > latest_first)
+              latest_first = queued[k].first_edge;
+            if (queued[k].edge0 > latest_edge0)
+              latest_edge0 = queued[k].edge0;
+          end
+        fork_point(latest_first, latest_edge0);
+
+        while (queued.size() > 0 && queued[0].count_edge == group_edge) begin
+          queued_packet_t q;
+          q = queued.pop_front();
+          foreach (histories[i])
+            if (q.malformed)
+              histories[i].malformed_counted();
+            else
+              histories[i].process(q.header, q.payload, q.edge0);
+        end
         if (histories.size() > 1)
           dedupe();
       end
--- a/tb/agg_slice_tb.sv
+++ b/tb/agg_slice_tb.sv
@@ -168,6 +168,7 @@
 
   // observations
   int           accept_edges[$];
+  int           malformed_edges[$];
   int           egress_first_edges[$];
   longint       seen_beats_in;
   longint       seen_packets;
@@ -394,6 +395,7 @@
           held_first_edge = cycle;
           if (s.in_last) begin
             seen_malformed++;
+            malformed_edges.push_back(cycle);
             scoreboard.malformed_started(cycle, 1'b1);
           end else begin
             framing = FRAME_SECOND;
@@ -407,6 +409,7 @@
             framing = FRAME_FIRST;
           end else begin
             seen_malformed++;
+            malformed_edges.push_back(cycle);
             scoreboard.malformed_started(held_first_edge, 1'b0);
             framing = FRAME_TAIL;
           end
@@ -968,7 +971,7 @@
 
   task automatic read_counters();
     bit [15:0] data;
-    for (int a = REG_STATUS; a <= REG_UNICASTS; a++)
+    for (int a = REG_STATUS; a <= REG_MALFORMED; a++)
       reg_read(8'(a), data);
   endtask
 
@@ -1047,6 +1050,29 @@
     source.send_packet(job, slot, version, worker, source.make_payload(mode), spacing - 2);
   endfunction
 
+  function automatic void push_one_beat(int gap);
+    source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, gap);
+  endfunction
+
+  // three beats plus extra
+  function automatic void push_overlong(int extra, int gap);
+    source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b0, gap);
+    for (int b = 0; b <= extra; b++)
+      source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b0, 0);
+    source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, 0);
+  endfunction
+
+  // decisions on malformed count edges
+  function automatic int shared_count_edges(int accept_from, int malformed_from);
+    int shared;
+    shared = 0;
+    for (int i = accept_from; i < accept_edges.size(); i++)
+      for (int j = malformed_from; j < malformed_edges.size(); j++)
+        if (accept_edges[i] + DECISION_EDGE == malformed_edges[j] + MALFORMED_COUNT_EDGE)
+          shared++;
+    return shared;
+  endfunction
+
   function automatic void check_spacing(int from_index, int spacing);
     for (int i = from_index + 1; i < accept_edges.size(); i++)
       if (accept_edges[i] - accept_edges[i - 1] != spacing) begin
@@ -1538,17 +1564,20 @@
     source.send_packet(1, 87, 1'b0, 1, source.make_payload(1));
     wait_drain();
     reg_check(REG_ERRORS, 16'h0001);
+    reg_check(REG_MALFORMED, 16'h0001);
     read_counters();
     case_end();
 
-    // ERRORS stops at 16'hFFFF
+    // ERRORS and MALFORMED stop at 16'hFFFF
     case_begin("counter_limit");
     for (int p = 0; p < 65540; p++)
       source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, 0);
     wait_drain();
     reg_check(REG_ERRORS, 16'hffff);
+    reg_check(REG_MALFORMED, 16'hffff);
     reg_write(REG_CONTROL, 16'h0001);
     reg_check(REG_ERRORS, 16'h0000);
+    reg_check(REG_MALFORMED, 16'h0000);
     case_end();
   endtask
 
@@ -1653,6 +1682,8 @@
     int        id1;
     int        id2;
     longint    busy_mark;
+    bit [7:0]  unmapped [12];
+    unmapped = '{8'h0a, 8'h0b, 8'h0d, 8'h0f, 8'h10, 8'h19, 8'h29, 8'h3f, 8'h60, 8'h80, 8'h89, 8'hff};
 
     // frames for other nodes pass with the hop decremented and no effect
     case_begin("hop_counts");
@@ -1688,22 +1719,29 @@
     reg_check(REG_CONTROL, 16'h0000);
     reg_check(REG_RELEASE, 16'h0000);
     reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
-    for (int a = REG_PACKETS; a <= REG_UNICASTS; a++)
+    for (int a = REG_PACKETS; a <= REG_MALFORMED; a++)
       reg_check(8'(a), 16'h0000);
     reg_write(REG_INFO, 16'hffff);
     reg_write(REG_STATUS, 16'hffff);
     reg_write(REG_PACKETS, 16'h1234);
-    reg_write(8'h09, 16'hffff);
+    reg_write(REG_MALFORMED, 16'h4321);
+    reg_write(8'h0a, 16'hffff);
     reg_write(8'h60, 16'hffff);
     reg_write(8'hff, 16'hffff);
     reg_check(REG_INFO, {8'(EGRESS_CREDITS), 4'd0, 4'(rmw_depth)});
     reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
     reg_check(REG_PACKETS, 16'h0000);
-    reg_check(8'h09, 16'h0000);
-    reg_check(8'h3f, 16'h0000);
-    reg_check(8'h60, 16'h0000);
-    reg_check(8'h80, 16'h0000);
-    reg_check(8'hff, 16'h0000);
+    reg_check(REG_MALFORMED, 16'h0000);
+
+    // Two malformed packets first, so that an alias of 0x09 reads non-zero.
+    push_one_beat(0);
+    push_one_beat(0);
+    wait_drain();
+    reg_check(REG_MALFORMED, 16'h0002);
+    foreach (unmapped[i])
+      reg_check(unmapped[i], 16'h0000);
+    reg_check(REG_CONTROL, 16'h0000);
+    reg_read(REG_JOB_BASE + 8'h09, data);
     reg_write(REG_JOB_BASE + 8'd30, 16'hffff);
     reg_write(REG_JOB_BASE + 8'd31, 16'hffff);
     reg_check(REG_JOB_BASE + 8'd30, 16'h1f01);
@@ -2025,6 +2063,12 @@
         source.send_packet(1, 30 + (p / 12) % 4, 1'b0, source.random_range(0, 3), source.make_payload(1), source.chance(80) ? 0 : 1);
       else
         source.send_packet(0, p % 8, 1'(source.random_range(0, 1)), 0, source.make_payload(0), source.chance(80) ? 0 : 1);
+
+      // malformed packets among them
+      if (p % 16 == 5)
+        push_one_beat(0);
+      if (p % 32 == 13)
+        push_overlong(1, 0);
     end
   endtask
 
@@ -2540,7 +2584,7 @@
       end else if (action < 65) begin
         bit [7:0] address;
         case (source.random_range(0, 3))
-          0:       address = 8'(source.random_range(0, 8));
+          0:       address = 8'(source.random_range(0, 9));
           1:       address = REG_JOB_BASE + 8'(source.random_range(0, 31));
           2:       address = 8'(source.random_word());
           default: address = REG_STATUS;
@@ -2590,6 +2634,10 @@
   task automatic run_counters();
     bit [1023:0] payload;
     bit [15:0]   data;
+    bit [15:0]   packets;
+    bit [15:0]   malformed;
+    int          mark;
+    int          outcomes [4];
 
     // A rule error and a malformed packet counted in one cycle count two.
     // One-beat packets right behind each dropped packet cover its decision.
@@ -2604,6 +2652,7 @@
     wait_drain();
     reg_check(REG_ERRORS, 16'd28);
     reg_check(REG_PACKETS, 16'd4);
+    reg_check(REG_MALFORMED, 16'd24);
     case_end();
 
     // A clear in the same cycle as an event leaves the counter at zero.
@@ -2621,6 +2670,9 @@
       reg_read(REG_ERRORS, data);
       if (data == 16'h0000 || data >= 16'd300)
         fail($sformatf("ERRORS reads %0d after a clear inside 300 malformed packets", data));
+      reg_read(REG_MALFORMED, malformed);
+      if (malformed != data)
+        fail($sformatf("MALFORMED reads %0d and ERRORS %0d after a clear among malformed packets", malformed, data));
       for (int p = 0; p < 160; p++)
         case (p % 4)
           0:       source.send_packet(1, 52, 1'b0, 0, source.make_payload(1));
@@ -2635,6 +2687,130 @@
     end
     case_end();
 
+    // rule errors in ERRORS alone
+    case_begin("errors_not_malformed");
+    set_job(1, 1'b1, 2, 16'h0101);
+    set_job(4, 1'b1, 4, 16'h0404);
+    reg_write(REG_CONTROL, 16'h0001);
+    source.send_packet(9, 56, 1'b0, 0, source.make_payload(1));
+    source.send_packet(1, 56, 1'b0, 2, source.make_payload(1));
+    source.send_packet(1, 56, 1'b0, 0, source.make_payload(1));
+    source.send_packet(1, 56, 1'b0, 0, source.make_payload(1));
+    source.send_packet(1, 56, 1'b0, 1, source.make_payload(1));
+    source.send_packet(4, 56, 1'b0, 3, source.make_payload(1));
+    source.send_packet(1, 56, 1'b0, 1, source.make_payload(1));
+    push_one_beat(0);
+    wait_drain();
+    reg_check(REG_PACKETS, 16'd7);
+    reg_check(REG_ERRORS, 16'd4);
+    reg_check(REG_MALFORMED, 16'd1);
+    reg_check(REG_DUPLICATES, 16'd1);
+    reg_check(REG_MULTICASTS, 16'd1);
+    reg_check(REG_UNICASTS, 16'd1);
+    case_end();
+
+    // malformed packets on consecutive beats
+    case_begin("malformed_back_to_back");
+    reg_write(REG_CONTROL, 16'h0001);
+    for (int gap = 0; gap < 2; gap++) begin
+      mark = malformed_edges.size();
+      push_one_beat(gap);
+      push_one_beat(0);
+      wait_drain();
+      if (malformed_edges.size() != mark + 2 || malformed_edges[mark + 1] - malformed_edges[mark] != 1)
+        fail("two one-beat packets did not arrive on consecutive cycles");
+
+      mark = malformed_edges.size();
+      push_overlong(gap, gap);
+      push_one_beat(0);
+      push_overlong(0, 0);
+      wait_drain();
+      if (malformed_edges.size() != mark + 3 || malformed_edges[mark + 1] - malformed_edges[mark] != 2 + gap)
+        fail("a one-beat packet did not follow the end of an overlong one");
+    end
+    reg_check(REG_MALFORMED, 16'd10);
+    reg_check(REG_ERRORS, 16'd10);
+    reg_check(REG_PACKETS, 16'd0);
+    case_end();
+
+    // clear swept across three counts
+    case_begin("clear_meets_malformed");
+    outcomes = '{0, 0, 0, 0};
+
+    // The clear reaches the core about 18 cycles after its frame is queued,
+    // so the sweep starts 10 cycles before that.
+    for (int k = 8; k < 28; k++) begin
+      int        id;
+      bit [1:0]  status;
+      bit        lost;
+      @(ring_cycle_done);
+      id = source.ring_send(4'd0, OP_WRITE, REG_CONTROL, 16'h0001);
+      wait_cycles(k);
+      repeat (3) push_one_beat(0);
+      ring_wait(id, status, data, lost);
+      if (status != ST_ACCEPTED)
+        fail("clear not accepted");
+      poll_idle(data);
+      wait_drain();
+      reg_read(REG_MALFORMED, malformed);
+      reg_read(REG_ERRORS, data);
+      if (malformed != data || malformed > 16'd3)
+        fail($sformatf("MALFORMED reads %0d and ERRORS %0d after a clear at offset %0d", malformed, data, k));
+      else
+        outcomes[malformed]++;
+    end
+    $display("  packets left after the clear: none in %0d steps, one in %0d, two in %0d, three in %0d",
+             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+    if (outcomes[0] == 0 || outcomes[3] == 0 || outcomes[1] + outcomes[2] == 0)
+      fail("the sweep did not carry the clear across the packets");
+    case_end();
+
+    // clear among shared count edges
+    case_begin("clear_with_rule_errors");
+    for (int trial = 0; trial < 4; trial++) begin
+      int accept_mark;
+      accept_mark = accept_edges.size();
+      mark        = malformed_edges.size();
+      for (int p = 0; p < 100; p++) begin
+        source.send_packet(9, 57, 1'b0, 0, source.make_payload(1));
+        push_one_beat(0);
+        push_one_beat(0);
+      end
+      wait_cycles(40 + 7 * trial);
+      reg_write(REG_CONTROL, 16'h0001);
+      wait_drain();
+      reg_read(REG_PACKETS, packets);
+      reg_read(REG_MALFORMED, malformed);
+      reg_read(REG_ERRORS, data);
+      if (packets == 16'd0 || malformed == 16'd0 || data != packets + malformed)
+        fail($sformatf("after a clear PACKETS reads %0d, MALFORMED %0d and ERRORS %0d", packets, malformed, data));
+      if (shared_count_edges(accept_mark, mark) == 0)
+        fail("no rule error was counted at the edge of a malformed packet");
+    end
+    case_end();
+
+    // MALFORMED stops at 16'hFFFF
+    case_begin("malformed_limit");
+    reg_write(REG_CONTROL, 16'h0001);
+    for (int p = 0; p < 65534; p++)
+      push_one_beat(0);
+    wait_drain();
+    reg_check(REG_MALFORMED, 16'hfffe);
+    push_one_beat(0);
+    wait_drain();
+    reg_check(REG_MALFORMED, 16'hffff);
+    push_one_beat(0);
+    push_one_beat(0);
+    push_overlong(0, 0);
+    source.send_packet(9, 58, 1'b0, 0, source.make_payload(1));
+    wait_drain();
+    reg_check(REG_MALFORMED, 16'hffff);
+    reg_check(REG_ERRORS, 16'hffff);
+    reg_check(REG_PACKETS, 16'd1);
+    reg_write(REG_CONTROL, 16'h0001);
+    reg_check(REG_MALFORMED, 16'h0000);
+    case_end();
+
     case_begin("counter_limits");
     set_job(1, 1'b1, 1, 16'h0101);
     reg_write(REG_CONTROL, 16'h0001);
@@ -2918,7 +3094,7 @@
 
     // every register reads its reset value
     reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
-    for (int a = REG_PACKETS; a <= REG_UNICASTS; a++)
+    for (int a = REG_PACKETS; a <= REG_MALFORMED; a++)
       reg_check(8'(a), 16'h0000);
     for (int a = 0; a < 32; a++)
       reg_check(REG_JOB_BASE + 8'(a), 16'h0000);
