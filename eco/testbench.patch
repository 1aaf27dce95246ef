--- a/tb/cornice_tb.sv
+++ b/tb/cornice_tb.sv
@@ -112,6 +112,7 @@
   bit finished = 1'b0;
   bit verbose = 1'b0;
   bit link_power = 1'b0;
+  int error_limit = 8;
 
   // Reference models
   out_endpoint_model out_model[OUT_ENDPOINTS + 1];
@@ -413,7 +414,7 @@
         report_state();
         fail("traffic did not drain");
       end
-      if (errors >= 8 || timeout_request) begin
+      if (errors >= error_limit || timeout_request) begin
         finish_run();
       end
     end
@@ -2547,6 +2548,7 @@
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
     link_power = $test$plusargs("link_power");
+    void'($value$plusargs("error_limit=%d", error_limit));
     random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     reset_settings();
--- a/tb/power_cases.svh
+++ b/tb/power_cases.svh
@@ -81,6 +81,9 @@
     case (step.kind)
       STEP_DATA: begin
         name = $sformatf("the IN request after %s", plan.request_name(last_setup));
+
+        // A data step with accept set carries the refused form that its read follows
+        if (step.accept) name = {name, ", read after ", plan.request_name(step.request)};
         for (int i = 0; i < step.length; i++) begin
           expected.push_back(step.data[8 * i +: 8]);
         end
@@ -232,6 +235,78 @@
     end
   endfunction
 
+  // Start short packets on one endpoint, bit 7 of the selector for IN
+  function automatic void start_endpoint_traffic(int selector, int count);
+    int e;
+    e = selector & 15;
+    quiet_traffic();
+    if ((selector & 128) != 0) begin
+      in_pause[e] = 0;
+      in_hold[e] = 0;
+      in_length_mode[e] = LENGTH_SHORT;
+      in_target[e] = in_created[e] + count;
+      in_read[e] = 1;
+    end else begin
+      out_pause[e] = 0;
+      out_length_mode[e] = LENGTH_SHORT;
+      out_target[e] = out_next_index[e] + count;
+    end
+  endfunction
+
+  // Sequence numbers of every data endpoint before a refused clear
+  int marked_out_seq[OUT_ENDPOINTS + 1];
+  int marked_out_index[OUT_ENDPOINTS + 1];
+  int marked_in_seq[IN_ENDPOINTS + 1];
+  int marked_in_index[IN_ENDPOINTS + 1];
+
+  function automatic void mark_sequences();
+    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
+      marked_out_seq[e] = out_model[e].expected;
+      marked_out_index[e] = out_next_index[e];
+    end
+    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
+      marked_in_seq[e] = in_model[e].seq_of(host_next[e]);
+      marked_in_index[e] = host_next[e];
+    end
+  endfunction
+
+  // The endpoint models follow the sequence numbers of the device's ACKs and data packets, so each
+  // endpoint must stand as far past its mark as the packets taken since. A device that acknowledged
+  // the request had its clear copied into the models, and then shows here as a restart from 0.
+  function automatic void check_sequences_kept(int selector, logic [63:0] request);
+    string what;
+    int named;
+    int moved;
+    what = plan.request_name(request);
+    named = selector & 15;
+    if ((selector & 128) != 0) begin
+      moved = host_next[named] - marked_in_index[named];
+      expect_true(moved > 0 && marked_in_seq[named] != 0,
+                  $sformatf("IN %0d took %0d packets from sequence %0d after %s, where a clear would not show", named,
+                            moved, marked_in_seq[named], what));
+    end else begin
+      moved = out_next_index[named] - marked_out_index[named];
+      expect_true(moved > 0 && marked_out_seq[named] != 0,
+                  $sformatf("OUT %0d took %0d packets from sequence %0d after %s, where a clear would not show", named,
+                            moved, marked_out_seq[named], what));
+    end
+    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
+      int expected;
+      expected = (marked_out_seq[e] + out_next_index[e] - marked_out_index[e]) & 31;
+      expect_true(out_model[e].expected == expected,
+                  $sformatf("OUT %0d at sequence %0d after %s, expected %0d, so the request cleared it", e,
+                            out_model[e].expected, what, expected));
+    end
+    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
+      int expected;
+      expected = (marked_in_seq[e] + host_next[e] - marked_in_index[e]) & 31;
+      expect_true(in_model[e].seq_of(host_next[e]) == expected,
+                  $sformatf("IN %0d at sequence %0d after %s, expected %0d, so the request cleared it", e,
+                            in_model[e].seq_of(host_next[e]), what, expected));
+    end
+    $display("[%0d] sequences kept across %s", cycle, what);
+  endfunction
+
   function automatic bit held_acks_sent();
     for (int p = 0; p < PARTITIONS; p++) begin
       int e;
@@ -318,6 +393,9 @@
           if (!held_acks_sent()) fail("the OUT packets were not sent while link_tx was held");
           $display("[%0d] OUT packets sent with link_tx held until %0d", cycle, tx_release_at);
         end
+        STEP_ENDPOINT_TRAFFIC: start_endpoint_traffic(step.value, step.length);
+        STEP_MARK_SEQUENCES: mark_sequences();
+        STEP_SEQUENCE_KEPT: check_sequences_kept(step.value, step.request);
         STEP_TRAFFIC_CASE: traffic_case = step.value != 0;
         STEP_WAIT: begin
           start = cycle;
@@ -369,6 +447,13 @@
     plan.add_owed_stage();
     plan.add_mid_traffic();
     run_steps("control endpoint");
+    plan.add_status_cases();
+    plan.add_halt_forms();
+    plan.add_forms_mid_traffic();
+    plan.add_forms_after_link_reset();
+    run_steps("GET_STATUS and ENDPOINT_HALT forms");
+    plan.add_type_cases();
+    run_steps("class, vendor and reserved requests");
   endtask
 
   // The device's state is known only from the first SET_CONFIGURATION on
@@ -382,6 +467,11 @@
     if (link && east) run_steps("link and east resets");
     else if (link) run_steps("link resets");
     else run_steps("east resets");
+
+    plan.add_forms_after_resets(link, east, 0);
+    if (link && east) plan.add_forms_after_resets(link, east, 1);
+    plan.add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+    run_steps("malformed forms after the resets");
   endtask
 
   task automatic test_link_power();
--- a/tb/power_plan.sv
+++ b/tb/power_plan.sv
@@ -33,6 +33,9 @@
   localparam int STEP_DRAIN = 12;
   localparam int STEP_CONTROL_DATA = 13;
   localparam int STEP_HELD_ACKS = 14;
+  localparam int STEP_ENDPOINT_TRAFFIC = 15;
+  localparam int STEP_MARK_SEQUENCES = 16;
+  localparam int STEP_SEQUENCE_KEPT = 17;
 
   // Reset flags of STEP_AFTER_RESET
   localparam int AFTER_LINK = 1;
@@ -473,13 +476,20 @@
       add_status();
     endfunction
 
+    function string reset_name(bit link, bit east, bit at_east_release);
+      string name;
+      name = link ? "link" : "east";
+      if (link && east) name = "link and east";
+      if (at_east_release) return {name, " reset, at the east release"};
+      return {name, " reset"};
+    endfunction
+
     // Each new request presented in the first cycle after a reset ends
     function void add_after_resets(bit link, bit east, bit at_east_release);
       logic [63:0] requests[7];
       bit [1:0] bits_before[7] = '{2'b10, 2'b11, 2'b01, 2'b11, 2'b01, 2'b10, 2'b11};
       bit [1:0] bits_after[7] = '{2'b11, 2'b10, 2'b11, 2'b01, 2'b01, 2'b10, 2'b11};
       int flags;
-      string reset_name;
       requests[0] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0);
       requests[1] = setup_word(8'h00, REQUEST_CLEAR_FEATURE, FEATURE_U1, 16'd0, 16'd0);
       requests[2] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U2, 16'd0, 16'd0);
@@ -488,14 +498,11 @@
       requests[5] = setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0);
       requests[6] = setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'h1234, 16'd0, 16'd0);
       flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0) | (at_east_release ? AFTER_EAST_RELEASE : 0);
-      reset_name = link ? "link" : "east";
-      if (link && east) reset_name = "link and east";
-      if (at_east_release) reset_name = {reset_name, " reset, at the east release"};
-      else reset_name = {reset_name, " reset"};
 
       // Bits are {U2, U1}. A link reset leaves the device unconfigured, so only SET_ISOCH_DELAY is accepted.
       foreach (requests[k]) begin
-        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]), reset_name));
+        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]),
+                           reset_name(link, east, at_east_release)));
         add_configured();
         add_bits(bits_before[k][0], bits_before[k][1]);
         if (link) forget_state();
@@ -543,6 +550,322 @@
         add_configuration_read();
       end
     endfunction
+
+    // GET_STATUS is read from the device, an interface or an endpoint only
+    function void add_status_forms(bit configured, string state, int count);
+      logic [7:0] types[10] = '{8'h00, 8'h83, 8'h01, 8'hA0, 8'h02, 8'h84, 8'hC0, 8'h03, 8'h20, 8'hFF};
+      logic [15:0] indexes[10] = '{16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0081, 16'h0000, 16'h0000, 16'h0002,
+                                   16'h0000, 16'hFFFF};
+      logic [15:0] lengths[10] = '{16'd2, 16'd2, 16'd2, 16'd4, 16'd2, 16'd2, 16'd2, 16'd2, 16'd0, 16'hFFFF};
+      add_note($sformatf("GET_STATUS forms in the %s state", state));
+
+      // Set U1, set U2, clear U1, clear U2 and so on, each beside a refused form
+      for (int k = 0; k < count; k++) begin
+        add_feature(k % 4 < 2, k % 2 == 1, configured);
+        add_refused(setup_word(types[k], REQUEST_GET_STATUS, 16'(k), indexes[k], lengths[k]));
+      end
+
+      // The forms that keep their data stage
+      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), configured);
+      add_read_status(8'h81, 16'd0, 16'd2, 16'd2, 8'd0);
+      add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), configured);
+      add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
+      add_feature(1, 1, configured);
+      add_read_status(8'h80, 16'd0, 16'd0, 16'd2, status_byte());
+
+      // Interfaces above 3 and missing endpoints still read 0, because only the descriptors know them
+      add_read_status(8'h81, 16'd0, 16'd4, 16'd2, 8'd0);
+      add_read_status(8'h82, 16'd0, 16'h0089, 16'd2, 8'd0);
+
+      // A refused GET_STATUS owes no data stage and ends the one owed before it
+      add_setup(setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
+      add_data(0, 8'd0);
+      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
+      add_setup(setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
+      add_data(0, 8'd0);
+      add_status();
+    endfunction
+
+    function void add_status_cases();
+      add_link_reset();
+      add_status_forms(0, "default", 4);
+      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd43, 16'd0, 16'd0), 1);
+      add_status_forms(0, "address", 4);
+      add_configure(1);
+      add_status_forms(1, "configured", 10);
+    endfunction
+
+    function logic [63:0] halt_word(logic [15:0] index, logic [15:0] length);
+      return setup_word(8'h02, REQUEST_CLEAR_FEATURE, FEATURE_HALT, index, length);
+    endfunction
+
+    // Start short packets on the endpoint that wIndex bits 7 and 3:0 name
+    function void add_endpoint_traffic(logic [15:0] index, int count = 2);
+      add_step(STEP_ENDPOINT_TRAFFIC, '0, 0, int'({index[7], 3'd0, index[3:0]}), count, '0);
+    endfunction
+
+    function void add_sequence_kept(logic [63:0] request);
+      add_step(STEP_SEQUENCE_KEPT, request, 0, int'({request[39], 3'd0, request[35:32]}), 0, '0);
+    endfunction
+
+    // Malformed CLEAR_FEATURE(ENDPOINT_HALT) has wLength, or wIndex bits 15:8 or 6:4, not 0
+    function void add_halt_forms();
+      logic [15:0] control_indexes[8] = '{16'h0010, 16'h0040, 16'h00F0, 16'h0100, 16'h8080, 16'h0000, 16'h0080,
+                                          16'h0000};
+      logic [15:0] control_lengths[8] = '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'hFFFF};
+      logic [15:0] unknown_indexes[5] = '{16'h001D, 16'h0089, 16'h010F, 16'h00FF, 16'h002E};
+      logic [15:0] unknown_lengths[5] = '{16'd0, 16'd1, 16'd0, 16'd0, 16'd0};
+      logic [15:0] known_indexes[11] = '{16'h0011, 16'h00A2, 16'h0045, 16'h00F4, 16'h0109, 16'h8088, 16'hFF0C,
+                                         16'h0081, 16'h0003, 16'h0087, 16'h0006};
+      logic [15:0] known_lengths[11] = '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'hFFFF,
+                                         16'h0100};
+      add_note("malformed CLEAR_FEATURE(ENDPOINT_HALT) on endpoint 0");
+      add_configured();
+      add_bits(1, 0);
+      foreach (control_indexes[k]) begin
+        add_refused(halt_word(control_indexes[k], control_lengths[k]));
+        if (k % 2 == 0) add_feature(k % 4 == 0, 1, 1);
+        else add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'(k % 4), 16'd0), 1);
+      end
+      add_setup(halt_word(16'h0000, 16'd0), 1);
+      add_setup(halt_word(16'h0080, 16'd0), 1);
+      add_status();
+
+      add_note("CLEAR_FEATURE(ENDPOINT_HALT) on endpoints that do not exist");
+      add_refused(halt_word(16'h000D, 16'd0));
+      add_refused(halt_word(16'h0089, 16'd0));
+      foreach (unknown_indexes[k]) begin
+        add_feature(k % 2 == 0, 0, 1);
+        add_refused(halt_word(unknown_indexes[k], unknown_lengths[k]));
+      end
+
+      // Move every endpoint past sequence 0, so that a clear would show in its next packets. Each gets
+      // one packet, because with two an IN burst that began with a zero-length packet ended in NRDY
+      // ahead of its held second packet while link_tx was crowded, which the IN model rejects.
+      add_note("malformed CLEAR_FEATURE(ENDPOINT_HALT) on data endpoints");
+      for (int e = 1; e <= 12; e++) add_endpoint_traffic(16'(e), 1);
+      for (int e = 1; e <= 8; e++) add_endpoint_traffic(16'h0080 | 16'(e), 1);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+      foreach (known_indexes[k]) begin
+        logic [63:0] request;
+        request = halt_word(known_indexes[k], known_lengths[k]);
+        add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
+        add_refused(request);
+        add_feature(k % 2 == 0, 0, 1);
+        add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'(k % 4), 16'd0), 1);
+        add_endpoint_traffic(known_indexes[k]);
+        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+        add_sequence_kept(request);
+      end
+
+      // The well-formed clear still restarts the sequence, which the endpoint models check
+      add_setup(halt_word(16'h0001, 16'd0), 1);
+      add_setup(halt_word(16'h0082, 16'd0), 1);
+      add_status();
+      add_endpoint_traffic(16'h0001);
+      add_endpoint_traffic(16'h0082);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+    endfunction
+
+    // Refused forms among the feature requests while data endpoints are busy. The malformed clear of a
+    // data endpoint names an idle one, whose sequence is read back once the traffic has drained.
+    function void add_forms_mid_traffic();
+      logic [63:0] out_clear;
+      out_clear = halt_word(16'h0013, 16'd0);
+      add_note("GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) forms with data endpoints busy");
+      add_configured();
+      add_bits(0, 0);
+      add_endpoint_traffic(16'h0003);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+      add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
+      add_step(STEP_BUSY_TRAFFIC, '0, 0, 0, 0, '0);
+      add_step(STEP_WAIT, '0, 0, 400, 0, '0);
+      add_step(STEP_TRAFFIC_CASE, '0, 0, 1, 0, '0);
+      add_feature(1, 0, 1);
+      add_refused(setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2));
+      add_setup(out_clear, 0);
+      add_feature(1, 1, 1);
+      add_refused(setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2));
+      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0), 1);
+      add_setup(halt_word(16'h0089, 16'd1), 0);
+      add_read_status(8'h82, 16'd0, 16'h0003, 16'd2, 8'd0);
+      add_setup(halt_word(16'h0100, 16'd0), 0);
+      add_feature(0, 0, 1);
+      add_status();
+      add_step(STEP_TRAFFIC_CASE, '0, 0, 0, 0, '0);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+      add_endpoint_traffic(16'h0003);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+      add_sequence_kept(out_clear);
+    endfunction
+
+    // GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) in the first cycle after a link reset ends
+    function void add_forms_after_link_reset();
+      logic [63:0] requests[8];
+      bit accepted[8] = '{1, 0, 0, 1, 0, 0, 0, 1};
+      requests[0] = setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
+      requests[1] = setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
+      requests[2] = setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
+      requests[3] = setup_word(8'h82, REQUEST_GET_STATUS, 16'd0, 16'h0081, 16'd2);
+      requests[4] = halt_word(16'h0011, 16'd0);
+      requests[5] = halt_word(16'h0000, 16'd1);
+      requests[6] = halt_word(16'h0182, 16'd0);
+      requests[7] = halt_word(16'h0001, 16'd0);
+
+      // The link reset clears both bits, so the device's status reads 0
+      foreach (requests[k]) begin
+        add_note($sformatf("%s in the first cycle after the link reset", request_name(requests[k])));
+        add_configured();
+        add_bits(1, 1);
+        forget_state();
+        add_step(STEP_AFTER_RESET, requests[k], accepted[k], AFTER_LINK, 0, '0);
+        if (accepted[k] && requests[k][15:8] == REQUEST_GET_STATUS) add_data(2, status_byte());
+        add_status();
+        add_configuration_read();
+      end
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+    endfunction
+
+    // Read the status and the configuration back, and name the refused form in their checks
+    function void add_state_read(logic [63:0] form);
+      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
+      add_step(STEP_DATA, form, 1, 0, 2, {8'd0, status_byte()});
+      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
+      add_step(STEP_DATA, form, 1, 0, 1, {8'd0, 8'(expect_configuration)});
+    endfunction
+
+    // Class, vendor and reserved forms of each accepted request code, three to a code
+    function void add_type_forms(bit configured, string state);
+      logic [7:0] types[24] = '{8'hA0, 8'hC1, 8'hE2, 8'h20, 8'h41, 8'h62, 8'h20, 8'h40, 8'h61, 8'h20, 8'h40, 8'h60,
+                                8'hA0, 8'hC0, 8'hE0, 8'hA0, 8'hC0, 8'hE0, 8'h21, 8'h40, 8'h60, 8'h20, 8'h40, 8'h60};
+      logic [7:0] codes[8] = '{REQUEST_GET_STATUS, REQUEST_CLEAR_FEATURE, REQUEST_SET_FEATURE, REQUEST_SET_ADDRESS,
+                               REQUEST_GET_DESCRIPTOR, REQUEST_GET_CONFIGURATION, REQUEST_SET_CONFIGURATION,
+                               REQUEST_SET_ISOCH_DELAY};
+      logic [15:0] values[24] = '{16'd0, 16'd0, 16'd0, FEATURE_U1, FEATURE_SUSPEND, FEATURE_HALT, FEATURE_U2,
+                                  FEATURE_U1, FEATURE_SUSPEND, 16'h0007, 16'h0015, 16'h007F, 16'h0100, 16'h0200,
+                                  16'h0301, 16'd0, 16'd0, 16'd0, 16'h0202, 16'h0005, 16'h00FF, 16'h0100, 16'h0000,
+                                  16'hFFFF};
+      logic [15:0] indexes[24] = '{16'h0000, 16'h0001, 16'h0081, 16'h0000, 16'h0002, 16'h0081, 16'h0000, 16'h0000,
+                                   16'h0003, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0409, 16'h0000,
+                                   16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+      logic [15:0] lengths[24] = '{16'd2, 16'd2, 16'd2, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
+                                   16'd0, 16'd18, 16'd64, 16'd255, 16'd1, 16'd1, 16'd1, 16'd0, 16'd0, 16'd0, 16'd0,
+                                   16'd0, 16'd0};
+      add_note($sformatf("class, vendor and reserved requests in the %s state", state));
+      foreach (types[k]) begin
+        logic [63:0] request;
+        logic [7:0] code;
+        code = codes[k / 3];
+        request = setup_word(types[k], code, values[k], indexes[k], lengths[k]);
+
+        // Start each form from SET_CONFIGURATION, so that a device that took the form before is back in
+        // the planned state. The bits are set ahead of a form that could clear them.
+        add_configure(configured ? 1 : 0);
+        if (configured) add_bits(code != REQUEST_SET_FEATURE, code != REQUEST_SET_FEATURE);
+        add_setup(request, 0);
+        if (code == REQUEST_GET_STATUS || code == REQUEST_GET_DESCRIPTOR || code == REQUEST_GET_CONFIGURATION) begin
+          add_data(0, 8'd0);
+        end
+        add_state_read(request);
+      end
+    endfunction
+
+    // A refused request ends the data stage owed before it, so the IN request after it gets no data
+    function void add_type_owed_stage();
+      add_note("class and vendor requests behind an owed data stage");
+      add_configure(4);
+      add_bits(1, 0);
+      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd18), 1);
+      add_setup(setup_word(8'hC0, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd18), 0);
+      add_data(0, 8'd0);
+      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
+      add_setup(setup_word(8'hA0, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 0);
+      add_data(0, 8'd0);
+      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
+      add_setup(setup_word(8'hE0, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
+      add_data(0, 8'd0);
+      add_status();
+      add_configuration_read();
+    endfunction
+
+    // Forms that a device decoding them as standard would take as a clear. One OUT and one IN endpoint of
+    // each partition are moved past sequence 0 first, so that a clear shows in their next packets.
+    function void add_type_sequences();
+      logic [15:0] moved[8] = '{16'h0001, 16'h0005, 16'h0009, 16'h000C, 16'h0082, 16'h0083, 16'h0086, 16'h0088};
+      logic [63:0] requests[5];
+      bit configured[5] = '{1, 1, 1, 1, 0};
+      requests[0] = setup_word(8'h21, REQUEST_SET_CONFIGURATION, 16'h0200, 16'h0001, 16'd0);
+      requests[1] = setup_word(8'h22, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h0005, 16'd0);
+      requests[2] = setup_word(8'h42, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h0083, 16'd0);
+      requests[3] = setup_word(8'h62, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h000C, 16'd0);
+      requests[4] = setup_word(8'h40, REQUEST_SET_CONFIGURATION, 16'h0000, 16'h0088, 16'd0);
+      foreach (requests[k]) begin
+        add_note($sformatf("sequences across %s in the %s state", request_name(requests[k]),
+                           configured[k] ? "configured" : "default"));
+        add_configure(configured[k] ? 1 : 0);
+        if (configured[k]) add_bits(1, 1);
+        foreach (moved[e]) add_endpoint_traffic(moved[e], 1);
+        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+        add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
+        add_setup(requests[k], 0);
+        add_state_read(requests[k]);
+        add_endpoint_traffic(requests[k][47:32]);
+        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+        add_sequence_kept(requests[k]);
+      end
+    endfunction
+
+    // Class and vendor forms while data endpoints are busy
+    function void add_type_mid_traffic();
+      logic [63:0] requests[3];
+      requests[0] = setup_word(8'hC0, REQUEST_GET_DESCRIPTOR, 16'h0200, 16'd0, 16'd64);
+      requests[1] = setup_word(8'h20, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0);
+      requests[2] = setup_word(8'hA1, REQUEST_GET_CONFIGURATION, 16'd0, 16'd1, 16'd1);
+      add_note("class and vendor requests with data endpoints busy");
+      add_configured();
+      add_bits(0, 1);
+      add_step(STEP_BUSY_TRAFFIC, '0, 0, 0, 0, '0);
+      add_step(STEP_WAIT, '0, 0, 400, 0, '0);
+      add_step(STEP_TRAFFIC_CASE, '0, 0, 1, 0, '0);
+      foreach (requests[k]) begin
+        add_setup(requests[k], 0);
+        if (requests[k][15:8] != REQUEST_SET_FEATURE) add_data(0, 8'd0);
+        add_state_read(requests[k]);
+      end
+      add_step(STEP_TRAFFIC_CASE, '0, 0, 0, 0, '0);
+      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
+    endfunction
+
+    function void add_type_cases();
+      add_link_reset();
+      add_type_forms(0, "default");
+      add_configure(1);
+      add_type_forms(1, "configured");
+      add_type_owed_stage();
+      add_type_sequences();
+      add_type_mid_traffic();
+    endfunction
+
+    // Malformed GET_STATUS, ENDPOINT_HALT and class requests in the first cycle after a reset ends. The
+    // class SET_CONFIGURATION names configuration 2, which no reset case leaves, so taking it would show.
+    function void add_forms_after_resets(bit link, bit east, bit at_east_release);
+      logic [63:0] requests[3];
+      int flags;
+      requests[0] = setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
+      requests[1] = halt_word(16'h0001, 16'd1);
+      requests[2] = setup_word(8'h21, REQUEST_SET_CONFIGURATION, 16'h0202, 16'h0001, 16'd0);
+      flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0) | (at_east_release ? AFTER_EAST_RELEASE : 0);
+      foreach (requests[k]) begin
+        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]),
+                           reset_name(link, east, at_east_release)));
+        add_configured();
+        add_bits(1, 1);
+        if (link) forget_state();
+        add_step(STEP_AFTER_RESET, requests[k], 0, flags, 0, '0);
+        if (requests[k][15:8] == REQUEST_GET_STATUS) add_data(0, 8'd0);
+        add_state_read(requests[k]);
+      end
+    endfunction
   endclass
 
 endpackage
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -847,6 +847,11 @@
       if (request[7:0] != 8'h02 || request[31:16] != 16'd0) begin
         return 0;
       end
+
+      // wIndex holds only the direction and the endpoint, and wLength is 0
+      if (request[47:40] != 8'd0 || request[38:36] != 3'd0 || request[63:48] != 16'd0) begin
+        return 0;
+      end
       return endpoint == 0 || endpoint <= (request[39] ? IN_ENDPOINTS : OUT_ENDPOINTS);
     endfunction
 
@@ -875,6 +880,13 @@
       // Every SETUP ends the data stage owed before it
       stage_owed = 0;
       stage_data.delete();
+
+      // Only standard requests are decoded
+      if (request_type[6:5] != 2'b00) begin
+        supported = 0;
+        return;
+      end
+
       case (request_code)
         8'd6: begin
           case (value[15:8])
@@ -898,6 +910,11 @@
           data = read_bytes(entry_first, min3(int'(length), entry_length, 1024));
         end
         8'd0: begin
+          // Only the device, an interface or an endpoint, read towards the host
+          if (request_type != 8'h80 && request_type != 8'h81 && request_type != 8'h82) begin
+            supported = 0;
+            return;
+          end
           has_data = 1;
           status = (request_type == 8'h80) ? {8'd0, device_status()} : 16'd0;
           for (int i = 0; i < min3(int'(length), 2, 1024); i++) begin
