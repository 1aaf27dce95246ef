// Link power requests on endpoint 0

  // The cases are a list of steps run by one process, because the simulator
  // inlines a timed task at every call site, and one call per case made the
  // generated model too large to compile.
  localparam int SETUP_LIMIT = 5000;
  localparam int IN_FLIGHT_WAIT = 200;
  localparam int TX_HOLD = 400;

  int power_checks = 0;
  int power_failures = 0;
  int reset_phase = 0;
  bit traffic_case = 1'b0;
  bit power_running = 1'b0;

  // Requests on endpoint 0 waiting for their answers, in request order. Each
  // has the number of the endpoint 0 reply that must answer it, the index of
  // its scripted packet, and whether an earlier answer was still due when it
  // was queued.
  power_step pending_steps[$];
  int pending_numbers[$];
  int pending_scripts[$];
  bit pending_behind[$];
  string pending_names[$];
  int control_sent = 0;
  logic [63:0] last_setup;
  logic [47:0] sel_waiting = '0;

  function automatic void expect_true(bit ok, string message);
    power_checks++;
    if (!ok) begin
      power_failures++;
      fail(message);
    end
  endfunction

  function automatic string bytes_text(byte_list data);
    string text;
    text = "";
    foreach (data[i]) begin
      text = {text, $sformatf(" %h", data[i])};
    end
    return (data.size() == 0) ? " none" : text;
  endfunction

  // Tell whether data endpoints have work left
  function automatic bit data_busy();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_next_index[e] < out_target[e] || out_outstanding[e] != 0) return 1;
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_read[e] && (host_next[e] < in_target[e] || in_model[e].waiting())) return 1;
    end
    return 0;
  endfunction

  function automatic string answer_text(link_header header);
    case (header.kind)
      TYPE_ACK: return "ACK";
      TYPE_STALL: return "STALL";
      TYPE_DP: return $sformatf("data packet of %0d bytes", header.length);
      default: return $sformatf("type %0d", header.kind);
    endcase
  endfunction

  power_plan plan = new();

  // Run the steps

  function automatic byte_list step_bytes(power_step step);
    byte_list bytes;
    for (int i = 0; i < step.length; i++) begin
      bytes.push_back((step.value == 1) ? step.request[8 * i +: 8] : step.data[8 * i +: 8]);
    end
    return bytes;
  endfunction

  function automatic string control_answer_text(int answer);
    case (answer)
      DATA_ACK: return "ACK seq 1";
      DATA_RETRY: return "ACK seq 0 retry 1";
      default: return "STALL";
    endcase
  endfunction

  // Queue a SETUP, an IN request or a data packet on endpoint 0. The model
  // takes each in request order and must agree with the stated outcome.
  function automatic void queue_request(power_step step);
    link_header header;
    bit supported;
    bit missing;
    bit has_data;
    byte_list data;
    byte_list expected;
    string name;
    int script;
    script = script_done_cycles.size() + script_queue.size() + ((rx_busy && rx_tag == TAG_SCRIPT) ? 1 : 0);
    case (step.kind)
      STEP_DATA: begin
        name = $sformatf("the IN request after %s", plan.request_name(last_setup));

        // A data step with accept set carries the refused form that its read follows
        if (step.accept) name = {name, ", read after ", plan.request_name(step.request)};
        expected = step_bytes(step);
        control.take_data_stage(data);
        if (!same_bytes(data, expected)) begin
          fail($sformatf("reference model owes%s for %s, expected%s", bytes_text(data), name, bytes_text(expected)));
        end
        header = make_header(TYPE_ACK, 0, 1, 0, 1, 0);
      end
      STEP_CONTROL_DATA: begin
        int answer;
        payload_id id;
        name = $sformatf("a data packet of %0d bytes, seq %0d, on endpoint 0 OUT", step.value, step.length);
        if (step.data[0]) name = {name, " with a damaged CRC"};
        header = make_header(TYPE_DP, 0, 0, step.length, 0, 0);
        header.length = step.value;
        header.corrupt = step.data[0];
        header.request = 64'(step.data[15:8]);
        id = '{300, int'(step.data[15:8]), step.value};
        answer = control.control_data(step.length, step.value, step.data[0], make_payload(id));
        if (answer != step.answer) begin
          fail($sformatf("reference model expects %s for %s, the case %s", control_answer_text(answer), name,
                         control_answer_text(step.answer)));
        end
        if (answer == DATA_ACK) sel_expected.push_back(control.sel_value);
      end
      default: begin
        name = plan.request_name(step.request);
        control.expect_setup(step.request, supported, missing, has_data, data);
        if ((supported && !missing) != step.accept) begin
          fail($sformatf("reference model expects %s for %s", (supported && !missing) ? "ACK" : "STALL",
                         plan.request_name(step.request)));
        end
        if (traffic_case) begin
          expect_true(data_busy(), $sformatf("data traffic had ended before %s", plan.request_name(step.request)));
        end
        header = make_header(TYPE_SETUP, 0, 0, 0, 0, 0);
        header.request = step.request;
        last_setup = step.request;
      end
    endcase
    pending_behind.push_back(control_sent != control_replies);
    pending_names.push_back(name);
    control_sent++;
    control_expected++;
    pending_steps.push_back(step);
    pending_numbers.push_back(control_sent);
    pending_scripts.push_back(script);
    script_queue.push_back(header);
  endfunction

  // Check the answer to the oldest pending request
  function automatic void check_answer();
    power_step step;
    link_header header;
    int number;
    int script;
    bit behind;
    string what;
    string message;
    byte_list expected;
    step = pending_steps.pop_front();
    number = pending_numbers.pop_front();
    script = pending_scripts.pop_front();
    behind = pending_behind.pop_front();
    what = pending_names.pop_front();

    // Give up on the rest once an answer is missing
    if (control_replies < number) begin
      expect_true(0, $sformatf("no answer to %s", what));
      control_sent = control_replies;
      control_expected = 0;
      pending_steps.delete();
      pending_numbers.delete();
      pending_scripts.delete();
      pending_behind.delete();
      pending_names.delete();
      return;
    end
    header = control_log[number - 1];

    // An answer given while an earlier one was due must have let the earlier go first
    if (behind) begin
      $display("[%0d] %s taken %0d cycles after the first word and %0d after the last word of the answer before it",
               cycle, what, script_done_cycles[script] - control_first_cycles[number - 2],
               script_done_cycles[script] - control_last_cycles[number - 2]);
      expect_true(script_done_cycles[script] >= control_first_cycles[number - 2] - 2,
                  $sformatf("%s was taken at link_rx %0d cycles before the answer before it was granted link_tx", what,
                            control_first_cycles[number - 2] - script_done_cycles[script]));
    end

    if (step.kind == STEP_CONTROL_DATA) begin
      $display("[%0d] %s: %s", cycle, what, answer_text(header));
      case (step.answer)
        DATA_ACK: expect_true(header.kind == TYPE_ACK && header.dir == 0 && header.seq == 1 && header.nump == 0 &&
                              header.retry == 0, $sformatf("%s answered %s seq %0d nump %0d retry %0d, expected ACK seq 1 nump 0",
                                                           what, answer_text(header), header.seq, header.nump,
                                                           header.retry));
        DATA_RETRY: expect_true(header.kind == TYPE_ACK && header.dir == 0 && header.seq == 0 && header.retry == 1,
                                $sformatf("%s answered %s seq %0d retry %0d, expected ACK seq 0 retry 1", what,
                                          answer_text(header), header.seq, header.retry));
        default: expect_true(header.kind == TYPE_STALL, $sformatf("%s answered %s, expected STALL", what,
                                                                   answer_text(header)));
      endcase
      return;
    end
    if (step.kind == STEP_DATA) begin
      expected = step_bytes(step);
      message = "";
      if (header.kind != TYPE_DP || header.dir != 1) begin
        message = $sformatf("%s, expected a data packet", answer_text(header));
      end else if (header.length != expected.size()) begin
        message = $sformatf("%0d bytes, expected%s", header.length, bytes_text(expected));
      end else if (control_replies != number) begin
        fail($sformatf("the payload of the answer to %s was overwritten before it was checked", what));
      end else begin
        message = check_data(control_words, header.length, expected);
      end
      $display("[%0d] data stage of %s:%s", cycle, what, bytes_text(expected));
      expect_true(message == "", $sformatf("data stage of %s: %s", what, message));
    end else begin
      $display("[%0d] %s: %s", cycle, what, answer_text(header));
      if (step.accept) begin
        expect_true(header.kind == TYPE_ACK && header.dir == 0,
                    $sformatf("%s answered %s, expected ACK", what, answer_text(header)));
      end else begin
        expect_true(header.kind == TYPE_STALL, $sformatf("%s answered %s, expected STALL", what, answer_text(header)));
      end
      if (header.kind == TYPE_ACK && step.kind != STEP_CONTROL_DATA) begin
        clear_after_setup(step.request);
      end
      if (traffic_case) begin
        expect_true(data_busy(), $sformatf("data traffic had ended before the answer to %s", what));
      end
    end
  endfunction

  // Start the traffic of the halt and mid-traffic cases
  function automatic void start_halt_traffic();
    quiet_traffic();
    in_pause[1] = 0;
    in_hold[1] = 0;
    out_length_mode[1] = LENGTH_SHORT;
    out_target[1] = out_next_index[1] + 2;
    in_length_mode[1] = LENGTH_SHORT;
    in_target[1] = in_created[1] + 2;
    in_read[1] = 1;
  endfunction

  function automatic void start_busy_traffic();
    int out_list[4] = '{2, 6, 7, 11};
    int in_list[4] = '{1, 4, 5, 8};
    foreach (out_list[k]) out_list[k] = out_sized(out_list[k]);
    quiet_traffic();
    foreach (out_list[k]) begin
      out_length_mode[out_list[k]] = LENGTH_HALF;
      out_target[out_list[k]] = out_next_index[out_list[k]] + 10;
    end
    foreach (in_list[k]) begin
      in_pause[in_list[k]] = 0;
      in_hold[in_list[k]] = 0;
      in_length_mode[in_list[k]] = LENGTH_HALF;
      in_target[in_list[k]] = in_created[in_list[k]] + 10;
      in_read[in_list[k]] = 1;
    end
  endfunction

  // Send short OUT packets to one endpoint of each partition with link_tx held, so that their ACKs queue
  function automatic void start_held_acks();
    quiet_traffic();
    tx_release_at = cycle + TX_HOLD;
    for (int p = 0; p < PARTITIONS; p++) begin
      out_length_mode[p * OUT_PER_PARTITION + 1] = LENGTH_SHORT;
      out_target[p * OUT_PER_PARTITION + 1] = out_next_index[p * OUT_PER_PARTITION + 1] + 2;
    end
  endfunction

  // Start short packets on one endpoint, bit 7 of the selector for IN
  function automatic void start_endpoint_traffic(int selector, int count);
    int e;
    e = selector & 15;
    quiet_traffic();
    if ((selector & 128) != 0) begin
      in_pause[e] = 0;
      in_hold[e] = 0;
      in_length_mode[e] = LENGTH_SHORT;
      in_target[e] = in_created[e] + count;
      in_read[e] = 1;
    end else begin
      out_pause[e] = 0;
      out_length_mode[e] = LENGTH_SHORT;
      out_target[e] = out_next_index[e] + count;
    end
  endfunction

  // Sequence numbers of every data endpoint before a refused clear
  int marked_out_seq[OUT_ENDPOINTS + 1];
  int marked_out_index[OUT_ENDPOINTS + 1];
  int marked_in_seq[IN_ENDPOINTS + 1];
  int marked_in_index[IN_ENDPOINTS + 1];

  function automatic void mark_sequences();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      marked_out_seq[e] = out_model[e].expected;
      marked_out_index[e] = out_next_index[e];
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      marked_in_seq[e] = in_model[e].seq_of(host_next[e]);
      marked_in_index[e] = host_next[e];
    end
  endfunction

  // The endpoint models follow the sequence numbers of the device's ACKs and data packets, so each
  // endpoint must stand as far past its mark as the packets taken since. A device that acknowledged
  // the request had its clear copied into the models, and then shows here as a restart from 0.
  function automatic void check_sequences_kept(int selector, logic [63:0] request);
    string what;
    int named;
    int moved;
    what = plan.request_name(request);
    named = selector & 15;
    if ((selector & 128) != 0) begin
      moved = host_next[named] - marked_in_index[named];
      expect_true(moved > 0 && marked_in_seq[named] != 0,
                  $sformatf("IN %0d took %0d packets from sequence %0d after %s, where a clear would not show", named,
                            moved, marked_in_seq[named], what));
    end else begin
      moved = out_next_index[named] - marked_out_index[named];
      expect_true(moved > 0 && marked_out_seq[named] != 0,
                  $sformatf("OUT %0d took %0d packets from sequence %0d after %s, where a clear would not show", named,
                            moved, marked_out_seq[named], what));
    end
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      int expected;
      expected = (marked_out_seq[e] + out_next_index[e] - marked_out_index[e]) & 31;
      expect_true(out_model[e].expected == expected,
                  $sformatf("OUT %0d at sequence %0d after %s, expected %0d, so the request cleared it", e,
                            out_model[e].expected, what, expected));
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      int expected;
      expected = (marked_in_seq[e] + host_next[e] - marked_in_index[e]) & 31;
      expect_true(in_model[e].seq_of(host_next[e]) == expected,
                  $sformatf("IN %0d at sequence %0d after %s, expected %0d, so the request cleared it", e,
                            in_model[e].seq_of(host_next[e]), what, expected));
    end
    $display("[%0d] sequences kept across %s", cycle, what);
  endfunction

  function automatic bit held_acks_sent();
    for (int p = 0; p < PARTITIONS; p++) begin
      int e;
      e = p * OUT_PER_PARTITION + 1;
      if (out_next_index[e] + out_outstanding[e] < out_target[e]) return 0;
    end
    return !rx_busy;
  endfunction

  // Send a data packet or host ACK that the top must refuse, and wait for its STALL
  task automatic refused_packet(power_step step);
    bit dir;
    int e;
    bit stalled;
    string what;
    dir = step.value[7];
    e = step.value & 15;
    if (dir) what = $sformatf("a host ACK with nump %0d to IN %0d", step.length, e);
    else what = $sformatf("a data packet of %0d bytes to OUT %0d", step.length, e);
    expect_true(!step.accept, $sformatf("the case sends %s, which the top would take", what));
    expect_true(control.refused_endpoint(dir, e), $sformatf("reference model would pass on %s", what));
    power_checks++;
    refuse_packet(dir, e, dir ? step.length : 0, dir ? 0 : step.length, 0, stalled);
    if (!stalled) power_failures++;
  endtask

  task automatic run_power_steps();
    power_step step;
    longint start;
    longint give_up;
    control_sent = control_replies;
    while (plan.steps.size() != 0 && !finished) begin
      step = plan.next_step();
      case (step.kind)
        STEP_NOTE: $display("[%0d] link power: %s", cycle, plan.notes[step.value]);
        STEP_SETUP, STEP_DATA, STEP_CONTROL_DATA: queue_request(step);
        STEP_LINK_RESET: begin
          $display("[%0d] link reset", cycle);
          void'(plan_reset(1, 0, reset_phase));
          reset_phase = (reset_phase + 1) % 4;
          wait (!reset_busy || finished);
        end

        // With the link in reset the SETUP is held on link_rx, so its first
        // word is taken in the first cycle that link_rx_ready rises. Otherwise
        // its first word comes with the release of east_rst_n.
        STEP_AFTER_RESET: begin
          bit link;
          bit at_release;
          link = (step.value & AFTER_LINK) != 0;
          at_release = !link || (step.value & AFTER_EAST_RELEASE) != 0;
          start = plan_reset(link, (step.value & AFTER_EAST) != 0, reset_phase);
          reset_phase = (reset_phase + 1) % 4;
          wait (cycle >= (at_release ? start + EAST_RESET_CYCLES - 1 : start + 1 + LINK_GRACE));
          queue_request(step);
          if (!at_release) begin
            wait (cycle >= start + LINK_RESET_CYCLES);
            if (!(rx_busy && rx_tag == TAG_SCRIPT && rx_position == 0)) begin
              fail("the SETUP was not held across the link reset");
            end
          end
          wait (!reset_busy || finished);
          if (at_release && script_first_cycle != start + EAST_RESET_CYCLES + 1) begin
            fail($sformatf("the SETUP's first word was taken %0d cycles after the release of east_rst_n",
                           script_first_cycle - start - EAST_RESET_CYCLES));
          end
        end
        STEP_EAST_RESET: begin
          start = plan_reset(0, 1, reset_phase);
          reset_phase = (reset_phase + 1) % 4;
          wait (cycle >= start + 1 + EAST_GRACE);
          $display("[%0d] east reset asserted at %0d, released at %0d", cycle, start, start + EAST_RESET_CYCLES);
        end
        STEP_WAIT_RESET: wait (!reset_busy || finished);

        // The request is lost with the link domain, so no answer is due
        STEP_IN_FLIGHT: begin
          queue_request(step);
          while ((script_queue.size() != 0 || rx_busy) && !finished) @(posedge link_clk);
          plan_reset_at(1, 0, cycle + step.value);
          wait (!reset_busy || finished);
          wait (cycle >= link_release_cycle + IN_FLIGHT_WAIT);
          $display("[%0d] %s: %0d answers across the link reset", cycle, plan.request_name(step.request),
                   control_replies - control_sent + 1);
          expect_true(control_replies == control_sent - 1,
                      $sformatf("%s answered across a link reset", plan.request_name(step.request)));
          void'(pending_steps.pop_back());
          void'(pending_numbers.pop_back());
          void'(pending_scripts.pop_back());
          void'(pending_behind.pop_back());
          void'(pending_names.pop_back());
          control_sent = control_replies;
          control_expected = 0;
        end
        STEP_HALT_TRAFFIC: start_halt_traffic();
        STEP_BUSY_TRAFFIC: start_busy_traffic();
        STEP_HELD_ACKS: begin
          start_held_acks();
          give_up = cycle + TX_HOLD;
          while (!held_acks_sent() && cycle <= give_up && !finished) @(posedge link_clk);
          if (!held_acks_sent()) begin
            report_state();
            fail($sformatf("the OUT packets were not sent while link_tx was held (configured %0d)", host_configured));
          end
          $display("[%0d] OUT packets sent with link_tx held until %0d", cycle, tx_release_at);
        end
        STEP_ENDPOINT_TRAFFIC: start_endpoint_traffic(step.value, step.length);
        STEP_REFUSED_PACKET: refused_packet(step);
        STEP_LOAD_CONFIGURATION: begin
          reload_configuration(step.length, step.value, step.accept, int'(step.request[15:0]),
                               int'(step.request[23:16]));
        end
        STEP_BRIDGE_HOLD: begin
          bridge_hold = step.value != 0;
          if (bridge_hold) $display("[%0d] the bridge holds east_tx_ready low", cycle);
          else $display("[%0d] the bridge releases east_tx_ready", cycle);
        end

        // The first look notes the waiting beat's value, the second finds the same beat still there
        STEP_SEL_WAITING: begin
          bit waiting;
          waiting = east_tx_valid === 1'b1 && east_tx_data[3:0] == 4'(KIND_SEL);
          expect_true(waiting, "no SEL beat waits on east_tx while the bridge holds east_tx_ready low");
          if (waiting) $display("[%0d] SEL %h waits on east_tx", cycle, east_tx_data[111:64]);
          if (step.value == 0) begin
            sel_waiting = east_tx_data[111:64];
            expect_true(sel_waiting == control.sel_value,
                        $sformatf("the waiting SEL beat holds %h, expected the stored %h", sel_waiting,
                                  control.sel_value));
          end else begin
            expect_true(east_tx_data[111:64] == sel_waiting,
                        $sformatf("the waiting SEL beat changed from %h to %h after a second SET_SEL", sel_waiting,
                                  east_tx_data[111:64]));
          end
        end
        STEP_SEL_LATEST: begin
          $display("[%0d] bridge's last SEL %h, stored %h", cycle, sel_last, control.sel_value);
          expect_true(sel_expected.size() == 0 && sel_last == control.sel_value,
                      $sformatf("the bridge ends with SEL %h, expected the latest stored %h", sel_last,
                                control.sel_value));
        end
        STEP_MARK_SEQUENCES: mark_sequences();
        STEP_SEQUENCE_KEPT: check_sequences_kept(step.value, step.request);
        STEP_TRAFFIC_CASE: traffic_case = step.value != 0;
        STEP_WAIT: begin
          start = cycle;
          wait (cycle >= start + step.value);
        end
        STEP_DRAIN: begin
          wait_drained(40000);
          settle_and_check();
        end
        default: fail($sformatf("unknown step kind %0d", step.kind));
      endcase

      // Wait for the answers due, unless the step only queues its request
      if (!step.queue_only) begin
        while (pending_steps.size() != 0 && !finished) begin
          give_up = cycle + SETUP_LIMIT;
          while (control_replies < pending_numbers[0] && cycle <= give_up && !finished) @(posedge link_clk);
          check_answer();
        end
      end
    end
  endtask

  // Serve the steps in a process of their own
  initial begin
    forever begin
      wait (power_running);
      run_power_steps();
      power_running = 0;
    end
  end

  task automatic run_steps(string group);
    power_checks = 0;
    power_failures = 0;
    power_running = 1;
    wait (!power_running || finished);
    $display("[%0d] link power, %s: %0d checks, %0d failed", cycle, group, power_checks, power_failures);
  endtask

  // Groups for the existing runs
  task automatic power_cases();
    plan.add_states();
    plan.add_bit_cases();
    plan.add_kept_and_cleared();
    plan.add_refused_forms();
    plan.add_halt_refused();
    plan.add_queued_requests();
    plan.add_owed_stage();
    plan.add_mid_traffic();
    run_steps("control endpoint");
    plan.add_status_cases();
    plan.add_halt_two_packets();
    plan.add_halt_forms();
    plan.add_forms_mid_traffic();
    plan.add_forms_after_link_reset();
    run_steps("GET_STATUS and ENDPOINT_HALT forms");
    plan.add_type_cases();
    run_steps("class, vendor and reserved requests");
    plan.add_chapter9_cases();
    run_steps("chapter 9 request forms");
    plan.add_release_cases();
    run_steps("configuration, interfaces, halts and SET_SEL");
    plan.add_target_cases();
    run_steps("absent targets, reserved bits, descriptor checks and held SEL");
  endtask

  // The device's state is known only from the first SET_CONFIGURATION on
  task automatic power_reset_cases(bit link, bit east);
    plan.add_configure(1);
    plan.add_after_resets(link, east, 0);
    if (link && east) plan.add_after_resets(link, east, 1);
    if (east && !link) plan.add_east_reset_train();
    if (link && !east) plan.add_reset_in_flight();
    plan.add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    if (link && east) run_steps("link and east resets");
    else if (link) run_steps("link resets");
    else run_steps("east resets");

    plan.add_forms_after_resets(link, east, 0);
    if (link && east) plan.add_forms_after_resets(link, east, 1);
    plan.add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    run_steps("malformed forms after the resets");

    plan.add_release_after_resets(link, east);
    run_steps("halts, interfaces and SET_SEL after the resets");
  endtask

  task automatic test_link_power();
    build_descriptors();
    queue_config();
    power_up();
    wait (configs_done == 7 || finished);
    wait_cycles(50);
    power_cases();
    power_reset_cases(1, 0);
    power_reset_cases(0, 1);
    power_reset_cases(1, 1);
  endtask
