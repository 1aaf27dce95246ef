--- a/rtl/control_engine.sv
+++ b/rtl/control_engine.sv
@@ -101,6 +101,9 @@
   logic        no_index_length;
   logic        power_feature;
   logic        suspend_feature;
+  logic        standard_type;
+  logic        status_form;
+  logic        halt_form;
 
   assign request_type = ctrl_req_setup_data[7:0];
   assign request_code = ctrl_req_setup_data[15:8];
@@ -137,6 +140,14 @@
   assign suspend_feature = request_type == 8'h01 && request_value == FUNCTION_SUSPEND
                            && request_index[7:2] == 6'd0 && request_length == 16'd0 && configured;
 
+  // Qualify the request as chapter 9 defines it
+  // Only standard requests (bmRequestType bits 6:5 zero) are decoded. GET_STATUS is addressed to the
+  // device, an interface or an endpoint (0x80 to 0x82), and ENDPOINT_HALT has wLength 0 and a wIndex with
+  // only the direction (bit 7) and the endpoint (bits 3:0).
+  assign standard_type = request_type[6:5] == 2'b00;
+  assign status_form = request_type[7:2] == 6'b100000 && request_type[1:0] != 2'b11;
+  assign halt_form = request_length == 16'd0 && request_index[15:8] == 8'd0 && request_index[6:4] == 3'd0;
+
   // Map descriptor type to directory code
   always_comb begin
     descriptor_known = request_value[7:0] < 8'd4;
@@ -159,7 +170,7 @@
         action_decoded = descriptor_known ? ACTION_DESCRIPTOR : ACTION_STALL;
       end
       GET_STATUS: begin
-        action_decoded = ACTION_STATUS;
+        action_decoded = status_form ? ACTION_STATUS : ACTION_STALL;
       end
       GET_CONFIGURATION: begin
         action_decoded = ACTION_CONFIGURATION;
@@ -173,7 +184,7 @@
       CLEAR_FEATURE: begin
         if (power_feature || suspend_feature) begin
           action_decoded = ACTION_ACK;
-        end else if (request_type != 8'h02 || request_value != 16'd0) begin
+        end else if (request_type != 8'h02 || request_value != 16'd0 || !halt_form) begin
           action_decoded = ACTION_STALL;
         end else if (clear_endpoint == 4'd0) begin
           action_decoded = ACTION_ACK;
@@ -193,6 +204,9 @@
         action_decoded = ACTION_STALL;
       end
     endcase
+    if (!standard_type) begin
+      action_decoded = ACTION_STALL;
+    end
   end
 
   // Capture the request
@@ -255,7 +269,7 @@
       u1_enable <= 1'b0;
       u2_enable <= 1'b0;
     end else if (ctrl_req_valid && ctrl_req_setup) begin
-      if (request_code == SET_CONFIGURATION) begin
+      if (request_code == SET_CONFIGURATION && standard_type) begin
         u1_enable <= 1'b0;
         u2_enable <= 1'b0;
       end else if (power_feature && (request_code == SET_FEATURE || request_code == CLEAR_FEATURE)) begin
