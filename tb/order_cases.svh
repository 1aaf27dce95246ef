// SEL value, endpoint 0 order and scan shift cases

  // Link cycles allowed for a SEL beat to reach the bridge once east_tx can move
  localparam int SEL_TAKE_LIMIT = 600;
  localparam int SEL_RESET_STRETCH = 1000000;

  localparam int ORDER_TRIALS = 40;
  localparam int ORDER_STALL_PERCENT = 70;
  localparam int ORDER_LIMIT = 4000;

  localparam int SCAN_CYCLES = 100;
  localparam real SCAN_PERIOD_NS = 10.0;

  int sel_index = 0;
  link_header order_expected[$];
  int unsigned order_seed_base = 0;
  int scan_east_edges = 0;

  always @(posedge east_clk_out) begin
    if (scan_mode) scan_east_edges++;
  end

  // Load the descriptors and leave the device unconfigured
  task automatic power_up_loaded();
    build_descriptors();
    queue_config();
    auto_configure = 0;
    power_up();
    wait (configs_done == configs_queued || finished);
    wait_cycles(50);
  endtask

  // Store one SEL value through SET_SEL and its data stage
  task automatic store_sel(output logic [47:0] value);
    link_header header;
    longint start;
    int answer;
    payload_id id;
    sel_index++;
    standard_request(8'h00, 8'd48, 16'd0, 16'd0, 16'd6);

    // Take the value into the model
    id = '{300, sel_index, 6};
    answer = control.control_data(0, 6, 0, make_payload(id));
    if (answer != CONTROL_ACK) fail($sformatf("reference model answers %0d to a good SET_SEL data stage", answer));
    value = control.sel_value;
    sel_expected.push_back(value);

    // Send the data stage and check its ACK
    header = make_header(TYPE_DP, 0, 0, 0, 0, 0);
    header.length = 6;
    header.request = 64'(sel_index);
    control_expected = 1;
    start = control_replies;
    script_queue.push_back(header);
    wait (control_replies != start || finished);
    if (control_header.kind != TYPE_ACK || control_header.dir != 0 || control_header.seq != 1 ||
        control_header.nump != 0 || control_header.retry != 0) begin
      fail($sformatf("SET_SEL data stage of %h answered type %0d seq %0d nump %0d retry %0d, expected ACK seq 1 nump 0",
                     value, control_header.kind, control_header.seq, control_header.nump, control_header.retry));
    end
  endtask

  // Wait for the bridge to take every stored value, and check that it ends with the latest
  task automatic check_sel_latest(logic [47:0] latest, string when);
    longint give_up;
    give_up = cycle + SEL_TAKE_LIMIT;
    while (sel_expected.size() != 0 && cycle <= give_up && !finished) @(posedge link_clk);
    if (sel_expected.size() != 0 || sel_last != latest) begin
      fail($sformatf("the bridge holds SEL %h %0d cycles %s, expected the latest stored %h (%0d values not sent)",
                     sel_last, SEL_TAKE_LIMIT, when, latest, sel_expected.size()));
      sel_expected.delete();
    end else begin
      $display("[%0d] bridge took the latest SEL %h %s", cycle, latest, when);
    end
  endtask

  // Store values while the east reset is held past its minimum length
  task automatic sel_across_east_reset(int stores);
    logic [47:0] value;
    longint start;
    $display("[%0d] SEL: %0d values stored while the east domain is in reset", cycle, stores);
    store_sel(value);
    check_sel_latest(value, "before the east reset");

    // Hold the east reset through the stores
    east_reset_length = SEL_RESET_STRETCH;
    start = plan_reset(0, 1, stores % 4);
    wait (cycle > start + EAST_GRACE + 1 || finished);
    $display("[%0d] east_rst_n low since %0d", cycle, start);
    for (int k = 0; k < stores; k++) store_sel(value);

    // Release two cycles on, because reset_step compares the length in the next link cycle
    east_reset_length = int'(cycle - start) + 2;
    wait (!reset_busy || finished);
    east_reset_length = EAST_RESET_CYCLES;
    $display("[%0d] east_rst_n released after %0d cycles", cycle, cycle - start - 1);
    check_sel_latest(value, "after the east reset");
  endtask

  // Store values while the bridge holds the first value's beat on east_tx
  task automatic sel_behind_held_beat(int stores);
    logic [47:0] first;
    logic [47:0] value;
    longint give_up;
    $display("[%0d] SEL: %0d values stored while the bridge holds east_tx_ready low", cycle, stores);

    // Park the first value's beat on east_tx
    bridge_hold = 1;
    store_sel(first);
    give_up = cycle + SEL_TAKE_LIMIT;
    while (!(east_tx_valid === 1'b1 && east_tx_data[3:0] == 4'(KIND_SEL)) &&
           !overdue(give_up, "the SEL beat on east_tx")) begin
      @(posedge link_clk);
    end
    if (east_tx_data[111:64] != first) begin
      fail($sformatf("SEL beat %h on east_tx, expected %h", east_tx_data[111:64], first));
    end
    $display("[%0d] SEL %h waits on east_tx", cycle, east_tx_data[111:64]);

    // Store the rest, then release the bridge
    for (int k = 0; k < stores; k++) store_sel(value);
    bridge_hold = 0;
    $display("[%0d] bridge releases east_tx_ready", cycle);
    check_sel_latest(value, "after the bridge released east_tx");
  endtask

  task automatic test_sel_east_reset();
    power_up_loaded();
    sel_across_east_reset(15);
    sel_across_east_reset(16);
    sel_across_east_reset(17);
    settle_and_check();
  endtask

  task automatic test_sel_bridge_stall();
    power_up_loaded();
    sel_behind_held_beat(16);
    sel_behind_held_beat(17);
    settle_and_check();
  endtask

  // Endpoint 0 answer expected from the reference model. A seq or nump of -1 is not checked.
  function automatic void expect_answer(int kind, int dir, int seq, int nump, bit retry, int length);
    link_header header;
    header = make_header(kind, 0, dir, seq, nump, retry);
    header.seq = seq;
    header.length = length;
    order_expected.push_back(header);
  endfunction

  function automatic string answer_name(link_header header);
    case (header.kind)
      TYPE_ACK: begin
        if (header.seq < 0) return "ACK";
        return $sformatf("ACK seq %0d nump %0d%s", header.seq, header.nump, header.retry ? " retry" : "");
      end
      TYPE_DP: return $sformatf("DP of %0d bytes", header.length);
      TYPE_STALL: return "STALL";
      default: return $sformatf("type %0d", header.kind);
    endcase
  endfunction

  function automatic bit answer_fits(link_header header, link_header expected);
    return header.kind == expected.kind && header.endpoint == 0 && header.dir == expected.dir &&
           (expected.seq < 0 || header.seq == expected.seq) && (expected.nump < 0 || header.nump == expected.nump) &&
           header.retry == expected.retry && header.length == expected.length;
  endfunction

  // Queue endpoint 0 packets back to back, with the answers that the reference model gives in link order
  function automatic void order_setup(logic [63:0] request);
    link_header header;
    bit supported;
    bit missing;
    bit has_data;
    byte_list data;
    control.expect_setup(request, supported, missing, has_data, data);
    expect_answer((supported && !missing) ? TYPE_ACK : TYPE_STALL, 0, -1, -1, 0, 0);
    header = make_header(TYPE_SETUP, 0, 0, 0, 0, 0);
    header.request = request;
    script_queue.push_back(header);
  endfunction

  function automatic void order_in_request();
    byte_list data;
    control.take_data_stage(data);
    expect_answer(TYPE_DP, 1, 0, 0, 0, data.size());
    script_queue.push_back(make_header(TYPE_ACK, 0, 1, 0, 1, 0));
  endfunction

  function automatic void order_data_packet(int index);
    link_header header;
    payload_id id;
    id = '{300, index, 6};
    case (control.control_data(0, 6, 0, make_payload(id)))
      CONTROL_ACK: begin
        expect_answer(TYPE_ACK, 0, 1, 0, 0, 0);
        sel_expected.push_back(control.sel_value);
      end
      CONTROL_RETRY: expect_answer(TYPE_ACK, 0, 0, 1, 1, 0);
      default: expect_answer(TYPE_STALL, 0, 0, 0, 0, 0);
    endcase
    header = make_header(TYPE_DP, 0, 0, 0, 0, 0);
    header.length = 6;
    header.request = 64'(index);
    script_queue.push_back(header);
  endfunction

  // One trial of back-to-back endpoint 0 packets under random link_tx stalls. The SET_SEL trial sends its
  // data stage twice, and the second copy finds no stage owed. The GET_STATUS trial sends a data packet
  // right behind an IN request that gets a zero-length packet.
  task automatic order_trial(int trial, bit sel, output bit kept, output string report);
    int first;
    longint give_up;
    string seen;
    string wanted;
    int unsigned seed;
    order_expected.delete();
    first = control_log.size();
    sel_index++;

    // Seed each trial's stalls afresh, so that its pattern does not depend on the trials before it
    seed = 32'(hash(trial, int'(order_seed_base), ORDER_STALL_PERCENT)) | 32'd1;
    random_state = seed;
    if (sel) begin
      order_setup({16'd6, 16'd0, 16'd0, 8'd48, 8'h00});
      order_in_request();
      order_data_packet(sel_index);
      order_data_packet(sel_index);
    end else begin
      order_setup({16'd2, 16'd0, 16'd0, 8'd0, 8'h80});
      order_in_request();
      order_in_request();
      order_data_packet(sel_index);
    end
    control_expected += order_expected.size();

    // Compare the answers with the model's, in request order
    give_up = cycle + ORDER_LIMIT;
    while (control_log.size() < first + order_expected.size() && !overdue(give_up, "the endpoint 0 answers")) begin
      @(posedge link_clk);
    end
    kept = 1;
    seen = "";
    wanted = "";
    foreach (order_expected[k]) begin
      string separator;
      separator = (k == 0) ? "" : ", ";
      wanted = {wanted, separator, answer_name(order_expected[k])};
      if (first + k < control_log.size()) begin
        seen = {seen, separator, answer_name(control_log[first + k])};
        if (!answer_fits(control_log[first + k], order_expected[k])) kept = 0;
      end else begin
        seen = {seen, separator, "none"};
        kept = 0;
      end
    end
    report = $sformatf("trial %0d, stall seed %h: %s", trial, seed, seen);
    if (!kept) report = {report, ", expected ", wanted};
    $display("[%0d] %s, %s%s", cycle, sel ? "SET_SEL" : "GET_STATUS", report, kept ? "" : ", out of order");
  endtask

  task automatic test_ep0_stall_order();
    int misses[2];
    string first_miss[2];
    bit kept;
    string report;
    power_up_loaded();
    order_seed_base = random_state;
    tx_stall_percent = ORDER_STALL_PERCENT;
    $display("[%0d] endpoint 0 order with link_tx_ready low in %0d%% of cycles", cycle, ORDER_STALL_PERCENT);

    // Alternate the two sequences
    misses = '{0, 0};
    for (int trial = 0; trial < ORDER_TRIALS && !finished; trial++) begin
      order_trial(trial, trial % 2 == 0, kept, report);
      if (!kept && misses[trial % 2] == 0) first_miss[trial % 2] = report;
      if (!kept) misses[trial % 2]++;
      wait_cycles(1 + trial % 5);
    end
    tx_stall_percent = 0;

    // Report each sequence once
    for (int k = 0; k < 2; k++) begin
      string name;
      name = (k == 0) ? "SET_SEL" : "GET_STATUS";
      $display("[%0d] %s: answers out of order in %0d of %0d trials", cycle, name, misses[k], ORDER_TRIALS / 2);
      if (misses[k] != 0) begin
        fail($sformatf("%s: endpoint 0 answers out of request order in %0d of %0d trials, first in %s", name,
                       misses[k], ORDER_TRIALS / 2, first_miss[k]));
      end
    end
    settle_and_check();
  endtask

  // Shift with random scan_in and idle functional inputs
  task automatic test_scan_shift_idle();
    int edges;
    auto_configure = 0;
    power_up();
    wait_cycles(50);

    // Idle the ports and stop the host and bridge models, because the ports carry no protocol in shift
    host_enable = 0;
    checks_on = 0;
    east_checks_on = 0;
    @(negedge link_clk);
    link_rx_valid = 1'b0;
    link_rx_last = 1'b0;
    link_tx_ready = 1'b0;
    east_rx_valid = 1'b0;
    east_rx_last = 1'b0;
    east_tx_ready = 1'b0;
    period_ns = SCAN_PERIOD_NS;

    // Enter shift between edges
    @(negedge link_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    edges = scan_east_edges;
    $display("[%0d] scan shift at %0.1f ns for %0d cycles", cycle, period_ns, SCAN_CYCLES);

    // Shift and watch the forwarded clock
    for (int k = 0; k < SCAN_CYCLES && !finished; k++) begin
      scan_in = {8'(next_random()), next_random()};
      @(posedge link_clk);
      #(SCAN_PERIOD_NS / 4.0);
      if (east_clk_out !== 1'b0) fail($sformatf("east_clk_out is %b in scan shift", east_clk_out));
      @(negedge link_clk);
      if (east_clk_out !== 1'b0) fail($sformatf("east_clk_out is %b in scan shift", east_clk_out));
    end
    $display("[%0d] scan shift done with the design's assertions on, east_clk_out rose %0d times", cycle,
             scan_east_edges - edges);
    if (scan_east_edges != edges) fail($sformatf("east_clk_out rose %0d times in scan shift", scan_east_edges - edges));
  endtask
