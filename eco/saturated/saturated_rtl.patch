# ==============================================================================
# saturated_rtl.patch    release 1.3 RTL: STATUS bit SATURATED
# ==============================================================================

--- a/rtl/agg_ring.sv
+++ b/rtl/agg_ring.sv
@@ -30,7 +30,8 @@
   input  logic        count_error_rule,
   input  logic        count_duplicate,
   input  logic        count_multicast,
-  input  logic        count_unicast
+  input  logic        count_unicast,
+  input  logic        result_saturated
 );
 
   // ==========================================================================
@@ -368,6 +369,18 @@
     end
   end
 
+  // Sticky saturation flag. It has no enable, so that a spare flop with its
+  // own next-state gates can carry it.
+  logic saturated;
+
+  always_ff @(posedge clk) begin
+    if (rst | clear_counters) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= saturated | result_saturated;
+    end
+  end
+
   // ==========================================================================
   // Register reads
   // ==========================================================================
@@ -376,7 +389,7 @@
     register_value = 16'h0000;
     case (access_address)
       ADDRESS_INFO:       register_value = INFO_VALUE;
-      ADDRESS_STATUS:     register_value = {7'd0, release_waiting, credits_free};
+      ADDRESS_STATUS:     register_value = {6'd0, saturated, release_waiting, credits_free};
       ADDRESS_PACKETS:    register_value = packet_count;
       ADDRESS_ERRORS:     register_value = error_count;
       ADDRESS_DUPLICATES: register_value = duplicate_count;
--- a/rtl/agg_slice.sv
+++ b/rtl/agg_slice.sv
@@ -259,7 +259,8 @@
     .count_error_rule      (count_error_rule),
     .count_duplicate       (count_duplicate),
     .count_multicast       (count_multicast),
-    .count_unicast         (count_unicast)
+    .count_unicast         (count_unicast),
+    .result_saturated      (out_desc[29])
   );
 
 endmodule
