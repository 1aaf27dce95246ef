// ENDPOINT_HALT cases

  localparam int HALT_WAIT = 600;

  // Offsets of the bridge's packet from the CLEAR_FEATURE SETUP, in link cycles
  localparam int CLEAR_RACE_FIRST = -16;
  localparam int CLEAR_RACE_LAST = 16;
  localparam int CLEAR_RACE_STEP = 4;

  // Send a data packet or host ACK that the top must refuse, and wait for its STALL
  task automatic refuse_packet(bit dir, int e, int nump, int length, bit retry, output bit stalled);
    longint give_up;
    int seq;
    string what;
    if (dir) what = $sformatf("a host ACK with nump %0d and retry %0d to IN %0d", nump, retry, e);
    else what = $sformatf("a data packet of %0d bytes to OUT %0d", length, e);
    seq = dir ? in_model[e].seq_of(host_next[e]) : out_model[e].expected;
    script_refused(dir, e, seq, nump, length, retry);
    give_up = cycle + 5000;
    while ((script_queue.size() != 0 || rx_busy || expected_stalls.size() != 0) && cycle <= give_up && !finished) begin
      @(posedge link_clk);
    end
    stalled = expected_stalls.size() == 0;
    if (!stalled) fail($sformatf("no STALL for %s", what));
    expected_stalls.delete();
    if (stalled) $display("[%0d] %s: STALL", cycle, what);
  endtask

  // SET_FEATURE or CLEAR_FEATURE(ENDPOINT_HALT) of one data endpoint, then its status
  task automatic endpoint_halt(bit set, bit dir, int e);
    logic [15:0] index;
    index = (dir ? 16'h0080 : 16'h0000) | 16'(e);

    // Drop the acknowledgments still owed, because the device decodes a packet behind the clear's SETUP
    // against the new numbering (interface, Where requests meet)
    if (!set && dir) begin
      in_queue[e].clear_due();
    end
    standard_request(8'h02, set ? 8'd3 : 8'd1, 16'h0000, index, 16'd0);
    standard_request(8'h82, 8'd0, 16'h0000, index, 16'd2);
  endtask

  // Halt an IN endpoint while its data packet is queued behind a held link_tx, so that the burst is open
  task automatic halt_open_burst(int e);
    int stops;
    int erdys;
    int packets;
    bit stalled;
    longint give_up;
    $display("[%0d] IN %0d: halt while the burst is open", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    stops = in_model[e].stops;
    erdys = in_model[e].erdys;
    packets = in_data_packets[e];
    tx_release_at = cycle + 700;
    in_pause[e] = 0;
    give_up = cycle + 200;
    while (!(host_state[e] == HOST_BUSY && !rx_busy) && !overdue(give_up, "the request")) @(posedge link_clk);
    in_pause[e] = 1;
    wait_cycles(20);
    endpoint_halt(1, 1, e);

    // The request's own data packet still goes out, ahead of the ACK or after it
    give_up = cycle + 2000;
    while (in_data_packets[e] == packets && !overdue(give_up, "the data packet of the request")) @(posedge link_clk);

    // Refuse requests and acknowledgments while the next packet arrives. The acknowledgment still frees the
    // slot of the packet that the host received.
    refuse_packet(1, e, 2, 0, 0, stalled);
    refuse_packet(1, e, 0, 0, 0, stalled);
    in_hold[e] = 0;
    give_up = cycle + 4000;
    while (!in_model[e].done_at.exists(in_target[e] - 1) && !overdue(give_up, "the next packet")) @(posedge link_clk);
    wait_cycles(HALT_WAIT);
    if (in_data_packets[e] != packets + 1) fail($sformatf("IN %0d: data packets of a burst that a halt ended", e));
    if (in_model[e].stops != stops) fail($sformatf("IN %0d: NRDY for a burst that a halt ended", e));
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY while halted", e));
    if (in_credit[e] + in_model[e].held_count() != SLOTS) begin
      fail($sformatf("IN %0d: %0d credits and %0d packets held while halted", e, in_credit[e],
                     in_model[e].held_count()));
    end

    // The held packet goes out from sequence 0 after the clear
    endpoint_halt(0, 1, e);
    in_pause[e] = 0;
    finish_case();
  endtask

  // Halt an IN endpoint that owes an ERDY, and deliver its packet while halted
  task automatic halt_owed_erdy(int e);
    int erdys;
    bit stalled;
    longint give_up;
    $display("[%0d] IN %0d: halt while an ERDY is owed", cycle, e);
    quiet_traffic();
    in_length_mode[e] = LENGTH_SHORT;
    in_hold[e] = 1;
    in_target[e] = in_created[e] + 1;
    in_read[e] = 1;
    give_up = cycle + 4000;
    while (!in_model[e].erdy_owed && !overdue(give_up, "the NRDY")) @(posedge link_clk);
    in_pause[e] = 1;
    erdys = in_model[e].erdys;
    endpoint_halt(1, 1, e);
    in_hold[e] = 0;
    give_up = cycle + 4000;
    while (!in_model[e].done_at.exists(in_target[e] - 1) && !overdue(give_up, "the packet")) @(posedge link_clk);
    wait_cycles(HALT_WAIT);
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY after the halt", e));
    refuse_packet(1, e, 1, 0, 0, stalled);
    endpoint_halt(0, 1, e);
    wait_cycles(HALT_WAIT);
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY after the halt was cleared", e));
    in_pause[e] = 0;
    finish_case();
  endtask

  // Halt an IN endpoint whose host owes a retry after a bad CRC
  task automatic halt_pending_retry(int e);
    int packets;
    bit stalled;
    longint give_up;
    $display("[%0d] IN %0d: halt with a retry pending", cycle, e);
    quiet_traffic();
    in_length_mode[e] = LENGTH_SHORT;
    in_bad_next[e] = 1;
    in_pause_on_bad[e] = 1;
    in_hold[e] = 0;
    in_target[e] = in_created[e] + 2;
    in_read[e] = 1;
    give_up = cycle + 4000;
    while (!(need_retry[e] && !in_model[e].waiting()) && !overdue(give_up, "the bad packet")) @(posedge link_clk);
    in_pause_on_bad[e] = 0;
    wait_cycles(HELD_MARGIN);
    endpoint_halt(1, 1, e);
    refuse_packet(1, e, 1, 0, 1, stalled);
    packets = in_data_packets[e];
    endpoint_halt(0, 1, e);
    in_pause[e] = 0;
    finish_case();
    if (in_data_packets[e] == packets) fail($sformatf("IN %0d: the packet was not sent again after the halt", e));
  endtask

  // Halt an OUT endpoint between packets with two acknowledged packets still in its slots
  task automatic halt_out_between(int e);
    int delivered;
    bit stalled;
    longint give_up;
    $display("[%0d] OUT %0d: halt between packets with acknowledged packets in both slots", cycle, e);
    quiet_traffic();
    bridge_hold = 1;
    out_length_mode[e] = LENGTH_SHORT;
    out_target[e] = out_next_index[e] + 2;
    give_up = cycle + 4000;
    while ((out_next_index[e] < out_target[e] || out_outstanding[e] != 0) && !overdue(give_up, "the OUT packets")) begin
      @(posedge link_clk);
    end
    delivered = out_delivered[e];
    endpoint_halt(1, 0, e);
    refuse_packet(0, e, 0, 20, 0, stalled);
    refuse_packet(0, e, 0, 0, 0, stalled);
    bridge_hold = 0;
    give_up = cycle + 4000;
    while (out_delivered[e] < delivered + 2 && !overdue(give_up, "the acknowledged packets at the bridge")) begin
      @(posedge link_clk);
    end
    endpoint_halt(0, 0, e);
    out_target[e] = out_next_index[e] + 2;
    finish_case();
  endtask

  // Clear a halted IN endpoint while the bridge writes its next packet, at offsets around the SETUP
  task automatic clear_beside_bridge(int e);
    int packets;
    $display("[%0d] IN %0d: CLEAR_FEATURE(ENDPOINT_HALT) beside a packet from the bridge", cycle, e);
    quiet_traffic();
    in_length_mode[e] = LENGTH_SHORT;
    for (int offset = CLEAR_RACE_FIRST; offset <= CLEAR_RACE_LAST; offset += CLEAR_RACE_STEP) begin
      in_pause[e] = 1;
      in_read[e] = 1;
      in_hold[e] = 1;
      in_target[e] = in_created[e] + 1;
      endpoint_halt(1, 1, e);

      // The SETUP's last word is taken about 8 cycles after it is queued
      in_release_at[e] = cycle + 8 + offset;
      standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(e), 16'd0);
      while (!in_model[e].done_at.exists(in_target[e] - 1) && !finished) @(posedge link_clk);
      in_release_at[e] = -1;
      in_hold[e] = 0;
      wait_cycles(HELD_MARGIN);
      packets = in_data_packets[e];
      in_pause[e] = 0;
      finish_case();
      if (in_data_packets[e] != packets + 1) begin
        fail($sformatf("IN %0d: %0d data packets after a clear at offset %0d, expected 1", e, in_data_packets[e] - packets,
                       offset));
      end
    end
  endtask

  // Clear an endpoint that is not halted: its sequence restarts and its status stays 0
  task automatic clear_not_halted(int e);
    $display("[%0d] OUT %0d: CLEAR_FEATURE(ENDPOINT_HALT) while not halted", cycle, e);
    quiet_traffic();
    out_length_mode[e] = LENGTH_SHORT;
    out_target[e] = out_next_index[e] + 3;
    finish_case();
    endpoint_halt(0, 0, e);
    out_target[e] = out_next_index[e] + 2;
    finish_case();
  endtask

  // Halt an IN endpoint whose answer is parked in tx_builder behind a full data packet of another partition on a
  // held link_tx. The answer must leave ahead of the SETUP's ACK, although header packets go first at
  // tx_builder, because the halt waits for every answer of its partition (interface, Halted endpoints).
  task automatic halt_parked_answer(int parked, int busy);
    int packets;
    longint give_up;
    $display("[%0d] IN %0d: halt with its answer parked behind a data packet of IN %0d", cycle, parked, busy);
    quiet_traffic();
    in_grant[parked] = 1;
    in_pause[parked] = 1;
    in_read[parked] = 1;
    in_hold[parked] = 0;
    in_length_mode[parked] = LENGTH_SHORT;
    in_target[parked] = in_created[parked] + 1;
    give_up = cycle + 4000;
    while (!in_model[parked].done_at.exists(in_target[parked] - 1) && !overdue(give_up, "the packet to park")) begin
      @(posedge link_clk);
    end

    // Start a full packet of the busy endpoint and stall link_tx inside it
    in_pause[busy] = 1;
    in_length_mode[busy] = LENGTH_FULL;
    in_target[busy] = in_created[busy] + 1;
    in_read[busy] = 1;
    give_up = cycle + 4000;
    while (!in_model[busy].done_at.exists(in_target[busy] - 1) && !overdue(give_up, "the full packet")) begin
      @(posedge link_clk);
    end
    in_pause[busy] = 0;
    give_up = cycle + 4000;
    while (!(tx_words.size() >= 8 && tx_words[0][15:12] == 4'(TYPE_DP) && tx_words[0][7] &&
             tx_words[0][11:8] == 4'(busy)) && !overdue(give_up, "the full packet on link_tx")) begin
      @(posedge link_clk);
    end
    tx_release_at = cycle + 400;

    // Request the packet, whose answer is parked, then halt the endpoint
    packets = in_data_packets[parked];
    in_pause[parked] = 0;
    give_up = cycle + 200;
    while (!(host_state[parked] == HOST_BUSY && !rx_busy) && !overdue(give_up, "the request")) @(posedge link_clk);
    in_pause[parked] = 1;
    wait_cycles(40);
    if (in_data_packets[parked] != packets) fail($sformatf("IN %0d: the answer left on a held link_tx", parked));
    standard_request(8'h02, 8'd3, 16'h0000, 16'h0080 | 16'(parked), 16'd0);
    if (cycle < tx_release_at) fail($sformatf("IN %0d: the halt was acknowledged on a held link_tx", parked));
    if (in_data_packets[parked] != packets + 1) begin
      fail($sformatf("IN %0d: the ACK of the halt left ahead of the data packet parked before it", parked));
    end

    // Clear the halt, and let the packet, not yet acknowledged, go out again from sequence 0
    endpoint_halt(0, 1, parked);
    in_grant[parked] = 2;
    in_pause[parked] = 0;
    finish_case();
  endtask

  // OUT 8 and OUT 10 at 5 contexts
  task automatic halt_cases();
    halt_owed_erdy(4);
    halt_pending_retry(5);
    halt_out_between(out_endpoint(2, 1));
    clear_beside_bridge(6);
    clear_not_halted(out_endpoint(3, 0));
    for (int p = 0; p < PARTITIONS; p++) halt_parked_answer(in_endpoint(p, 0), in_endpoint((p + 1) % PARTITIONS, 1));
    settle_and_check();
  endtask
