--- a/rtl/control_engine.sv
+++ b/rtl/control_engine.sv
@@ -50,10 +50,15 @@
 
   localparam logic [7:0] GET_STATUS        = 8'd0;
   localparam logic [7:0] CLEAR_FEATURE     = 8'd1;
+  localparam logic [7:0] SET_FEATURE       = 8'd3;
   localparam logic [7:0] SET_ADDRESS       = 8'd5;
   localparam logic [7:0] GET_DESCRIPTOR    = 8'd6;
   localparam logic [7:0] GET_CONFIGURATION = 8'd8;
   localparam logic [7:0] SET_CONFIGURATION = 8'd9;
+  localparam logic [7:0] SET_ISOCH_DELAY   = 8'd49;
+
+  localparam logic [15:0] FUNCTION_SUSPEND = 16'd0;
+  localparam logic [15:0] U1_ENABLE        = 16'd48;
 
   typedef enum logic [2:0] {
     ACTION_STALL,
@@ -84,9 +89,7 @@
   logic [7:0]  request_type;
   logic [7:0]  request_code;
   logic [15:0] request_value;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [15:0] request_index;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [15:0] request_length;
   logic [3:0]  clear_endpoint;
   logic [3:0]  endpoint_found;
@@ -94,6 +97,10 @@
   logic        descriptor_known;
   logic [1:0]  descriptor_type;
   action_t     action_decoded;
+  logic        configured;
+  logic        no_index_length;
+  logic        power_feature;
+  logic        suspend_feature;
 
   assign request_type = ctrl_req_setup_data[7:0];
   assign request_code = ctrl_req_setup_data[15:8];
@@ -122,6 +129,14 @@
     end
   end
 
+  // Qualify the feature requests
+  // U1_ENABLE and U2_ENABLE differ only in bit 0 of wValue, and interfaces 0 to 3 are taken.
+  assign no_index_length = request_index == 16'd0 && request_length == 16'd0;
+  assign power_feature = request_type == 8'h00 && request_value[15:1] == U1_ENABLE[15:1]
+                         && no_index_length && configured;
+  assign suspend_feature = request_type == 8'h01 && request_value == FUNCTION_SUSPEND
+                           && request_index[7:2] == 6'd0 && request_length == 16'd0 && configured;
+
   // Map descriptor type to directory code
   always_comb begin
     descriptor_known = request_value[7:0] < 8'd4;
@@ -156,7 +171,9 @@
         action_decoded = ACTION_SET_CONFIGURATION;
       end
       CLEAR_FEATURE: begin
-        if (request_type != 8'h02 || request_value != 16'd0) begin
+        if (power_feature || suspend_feature) begin
+          action_decoded = ACTION_ACK;
+        end else if (request_type != 8'h02 || request_value != 16'd0) begin
           action_decoded = ACTION_STALL;
         end else if (clear_endpoint == 4'd0) begin
           action_decoded = ACTION_ACK;
@@ -166,6 +183,12 @@
           action_decoded = ACTION_STALL;
         end
       end
+      SET_FEATURE: begin
+        action_decoded = power_feature || suspend_feature ? ACTION_ACK : ACTION_STALL;
+      end
+      SET_ISOCH_DELAY: begin
+        action_decoded = request_type == 8'h00 && no_index_length ? ACTION_ACK : ACTION_STALL;
+      end
       default: begin
         action_decoded = ACTION_STALL;
       end
@@ -179,6 +202,7 @@
   logic        directory_bank;
   logic [10:0] length_limit;
   logic [7:0]  value_q;
+  logic        status_device;
 
   always_ff @(posedge link_clk) begin
     if (ctrl_req_valid) begin
@@ -188,6 +212,7 @@
       directory_bank <= request_value[0];
       length_limit <= request_length > 16'd1024 ? 11'd1024 : request_length[10:0];
       value_q <= request_value[7:0];
+      status_device <= request_type == 8'h80;
       clear_partition <= 2'd0;
       for (int p = 0; p < 4; p++) begin
         if (endpoint_found[p]) begin
@@ -204,6 +229,10 @@
   logic [6:0]  device_address;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]  configuration;
+  logic        u1_enable;
+  logic        u2_enable;
+
+  assign configured = configuration != 8'd0;
 
   always_ff @(posedge link_clk) begin
     if (!link_reset_n) begin
@@ -219,6 +248,26 @@
     end
   end
 
+  // Set and clear the link power features
+  // The bits change as the request is taken, so a GET_STATUS after the ACK reads them.
+  always_ff @(posedge link_clk) begin
+    if (!link_reset_n) begin
+      u1_enable <= 1'b0;
+      u2_enable <= 1'b0;
+    end else if (ctrl_req_valid && ctrl_req_setup) begin
+      if (request_code == SET_CONFIGURATION) begin
+        u1_enable <= 1'b0;
+        u2_enable <= 1'b0;
+      end else if (power_feature && (request_code == SET_FEATURE || request_code == CLEAR_FEATURE)) begin
+        if (request_value[0]) begin
+          u2_enable <= request_code == SET_FEATURE;
+        end else begin
+          u1_enable <= request_code == SET_FEATURE;
+        end
+      end
+    end
+  end
+
   // Connect the descriptor memory
   logic [1:0]       ram_enable;
   logic [1:0]       ram_write;
@@ -298,7 +347,8 @@
   always_ff @(posedge link_clk) begin
     if (state == DECODE && setup_q) begin
       data_immediate <= 1'b1;
-      data_byte <= action == ACTION_CONFIGURATION ? configuration : 8'd0;
+      data_byte <= action == ACTION_CONFIGURATION ? configuration
+                   : {4'd0, u2_enable && status_device, u1_enable && status_device, 2'd0};
       if (action == ACTION_STATUS) begin
         data_length <= length_limit > 11'd2 ? 11'd2 : length_limit;
       end else begin
