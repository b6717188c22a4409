# ==============================================================================
# malformed_rtl.patch    release 1.1 RTL: the MALFORMED counter
# ==============================================================================

--- a/rtl/agg_ring.sv
+++ b/rtl/agg_ring.sv
@@ -53,6 +53,7 @@
   localparam logic [7:0] ADDRESS_DUPLICATES = 8'h06;
   localparam logic [7:0] ADDRESS_MULTICASTS = 8'h07;
   localparam logic [7:0] ADDRESS_UNICASTS   = 8'h08;
+  localparam logic [7:0] ADDRESS_MALFORMED  = 8'h09;
   localparam logic [2:0] ADDRESS_JOB_TABLE  = 3'b010;
 
   localparam logic [15:0] INFO_VALUE = {EGRESS_CREDITS[7:0], 4'd0, RMW_DEPTH[3:0]};
@@ -337,6 +338,7 @@
   logic [15:0] duplicate_count;
   logic [15:0] multicast_count;
   logic [15:0] unicast_count;
+  logic [15:0] malformed_count;
   logic [1:0]  error_increment;
 
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
@@ -355,12 +357,14 @@
       duplicate_count <= 16'd0;
       multicast_count <= 16'd0;
       unicast_count   <= 16'd0;
+      malformed_count <= 16'd0;
     end else begin
       packet_count    <= saturating_add(packet_count, {1'b0, count_packet});
       error_count     <= saturating_add(error_count, error_increment);
       duplicate_count <= saturating_add(duplicate_count, {1'b0, count_duplicate});
       multicast_count <= saturating_add(multicast_count, {1'b0, count_multicast});
       unicast_count   <= saturating_add(unicast_count, {1'b0, count_unicast});
+      malformed_count <= saturating_add(malformed_count, {1'b0, count_error_ingress});
     end
   end
 
@@ -378,6 +382,7 @@
       ADDRESS_DUPLICATES: register_value = duplicate_count;
       ADDRESS_MULTICASTS: register_value = multicast_count;
       ADDRESS_UNICASTS:   register_value = unicast_count;
+      ADDRESS_MALFORMED:  register_value = malformed_count;
       default: begin
         if (access_address[7:5] == ADDRESS_JOB_TABLE) begin
           if (access_address[0]) begin
