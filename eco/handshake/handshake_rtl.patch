# ==============================================================================
# handshake_rtl.patch    release 1.4 RTL: access open one ring cycle longer
# ==============================================================================

--- a/rtl/agg_ring.sv
+++ b/rtl/agg_ring.sv
@@ -88,6 +88,7 @@
   logic [7:0]  request_address;
   logic [15:0] request_data;
   logic        acknowledge_sync;
+  logic        access_closing;
   logic [15:0] poll_data;
   logic [15:0] read_data;
 
@@ -123,7 +124,7 @@
   assign frame_is_poll   = frame_op[1] == frame_op[0];
   assign poll_first_body = first_body & frame_hop_zero & frame_is_poll;
   assign node_is_target  = second_body & frame_hop_zero & (ring_in[13:12] == 2'd0);
-  assign access_open     = request | acknowledge_sync;
+  assign access_open     = request | acknowledge_sync | access_closing;
   assign start_access    = node_is_target & ~frame_is_poll & ~access_open & ~ring_rst;
 
   always_comb begin
@@ -195,6 +196,17 @@
     end
   end
 
+  // The access stays open for the cycle after the read data is taken. A core
+  // reset can cut the acknowledge to one ring cycle, and a poll that left
+  // with the old high byte would then read IDLE with the new low byte.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      access_closing <= 1'b0;
+    end else begin
+      access_closing <= request & acknowledge_sync;
+    end
+  end
+
   agg_sync u_acknowledge_sync (
     .clk      (ring_clk),
     .async_in (acknowledge),
