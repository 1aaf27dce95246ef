// IN burst cases

  // Link cycles from the first word of a full data packet to its last payload word
  localparam int PAYLOAD_END = 517;

  // Link cycles from releasing the bridge to the last beat of a full IN packet
  localparam int DELIVERY_CYCLES = 260;

  // link_tx hold in the burst cases, and the point in it at which the next packet is released
  localparam int HOLD_CYCLES = 200;
  localparam int HOLD_DELIVERY = 24;

  // Release of the next packet relative to the open packet's last payload word, in the closing tie sweep
  localparam int TIE_FIRST = -28;
  localparam int TIE_LAST = -4;

  // Fail once a wait passes its limit
  function automatic bit overdue(longint give_up, string what);
    if (finished) begin
      return 1;
    end
    if (cycle > give_up) begin
      fail($sformatf("timed out waiting for %s", what));
      return 1;
    end
    return 0;
  endfunction

  // Stop the random stalls
  function automatic void quiet_traffic();
    tx_stall_percent = 0;
    east_stall_percent = 0;
    east_gap_percent = 0;
    in_bad_percent = 0;
  endfunction

  // Hold packets in the device and the next one at the bridge
  task automatic hold_packets(int e, int mode, int count);
    longint give_up;
    if (host_next[e] != in_created[e]) begin
      fail($sformatf("IN %0d: case starts with %0d packets unread", e, in_created[e] - host_next[e]));
    end
    in_pause[e] = 1;
    in_read[e] = 1;
    in_length_mode[e] = mode;
    in_hold[e] = 0;
    in_target[e] = in_created[e] + count;
    give_up = cycle + 4000;
    while (!in_model[e].done_at.exists(in_target[e] - 1) && !overdue(give_up, "the held packets")) begin
      @(posedge link_clk);
    end
    in_hold[e] = 1;
    in_target[e]++;
    wait_cycles(HELD_MARGIN);
  endtask

  // Wait for a data packet of IN e
  task automatic wait_data_start(int e, output longint first);
    longint give_up;
    give_up = cycle + 4000;
    while (!(tx_words.size() != 0 && tx_words[0][15:12] == 4'(TYPE_DP) && tx_words[0][7] &&
             tx_words[0][11:8] == 4'(e)) && !overdue(give_up, $sformatf("a data packet of IN %0d", e))) begin
      @(posedge link_clk);
    end
    first = tx_first_cycle;
  endtask

  // Wait for the next data packet
  task automatic wait_next_data(int e, output longint first);
    int packets;
    packets = in_data_packets[e];
    while (in_data_packets[e] == packets && !finished) @(posedge link_clk);
    wait_data_start(e, first);
  endtask

  task automatic wait_stops(int e, int count);
    longint give_up;
    give_up = cycle + 4000;
    while (in_model[e].stops < count && !overdue(give_up, $sformatf("an NRDY on IN %0d", e))) @(posedge link_clk);
  endtask

  task automatic wait_erdys(int e, int count);
    longint give_up;
    give_up = cycle + 4000;
    while (in_model[e].erdys < count && !overdue(give_up, $sformatf("an ERDY on IN %0d", e))) @(posedge link_clk);
  endtask

  task automatic finish_case();
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
  endtask

  // Deliver the next packet during the open one
  task automatic burst_next_held(int e);
    longint first;
    longint second;
    int stops;
    $display("[%0d] IN %0d: next packet held before the last payload word of the open packet", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    stops = in_model[e].stops;
    in_pause[e] = 0;
    wait_data_start(e, first);
    in_hold[e] = 0;
    wait_next_data(e, second);
    finish_case();
    $display("[%0d] IN %0d: second data packet %0d cycles after the first ended, %0d NRDYs", cycle, e,
             second - first - (PAYLOAD_END + 3), in_model[e].stops - stops);
    if (in_model[e].stops != stops) fail($sformatf("IN %0d: NRDY although the next packet was held in time", e));
  endtask

  // Commit the next packet around the last payload word
  task automatic burst_next_race(int e);
    int followed;
    int stopped;
    string outcome;
    followed = 0;
    stopped = 0;
    $display("[%0d] IN %0d: next packet committed around the last payload word", cycle, e);
    quiet_traffic();
    for (int offset = -48; offset <= 48; offset += 12) begin
      longint first;
      int stops;
      int erdys;
      int index;
      hold_packets(e, LENGTH_FULL, 1);
      index = in_target[e] - 1;
      stops = in_model[e].stops;
      erdys = in_model[e].erdys;
      in_pause[e] = 0;
      wait_data_start(e, first);
      wait (cycle >= first + PAYLOAD_END - DELIVERY_CYCLES - 16 + offset);
      in_hold[e] = 0;
      finish_case();
      if (in_model[e].stops == stops) begin
        followed++;
        outcome = "followed";
      end else begin
        stopped++;
        outcome = "NRDY and ERDY";
        if (in_model[e].erdys == erdys) fail($sformatf("IN %0d: NRDY without an ERDY for index %0d", e, index));
      end
      $display("[%0d] IN %0d: index %0d delivered %0d cycles from the last payload word, %s", cycle, e, index,
               in_model[e].done_at[index] - (first + PAYLOAD_END), outcome);
    end
    $display("[%0d] IN %0d: %0d packets followed, %0d came after an NRDY", cycle, e, followed, stopped);
  endtask

  // Resume the bridge after the payload
  task automatic burst_paused(int e);
    longint first;
    int closes;
    int erdys;
    $display("[%0d] IN %0d: bridge paused past the payload", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_data_start(e, first);
    wait (cycle >= first + PAYLOAD_END + 200);
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the open burst did not end with an NRDY", e));
    in_hold[e] = 0;
    wait_erdys(e, erdys + 1);
    finish_case();
    $display("[%0d] IN %0d: %0d closing NRDYs, %0d ERDYs", cycle, e, in_model[e].closes - closes,
             in_model[e].erdys - erdys);
    if (in_model[e].erdys != erdys + 1) fail($sformatf("IN %0d: %0d ERDYs after one stop", e, in_model[e].erdys - erdys));
  endtask

  // Withhold the next granted packet
  task automatic burst_silent(int e);
    int closes;
    int erdys;
    $display("[%0d] IN %0d: next granted packet never sent", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    in_target[e]--;
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_drained(4000);
    wait_cycles(1000);
    $display("[%0d] IN %0d: %0d closing NRDYs, %0d ERDYs, host state %0d", cycle, e, in_model[e].closes - closes,
             in_model[e].erdys - erdys, host_state[e]);
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the open burst did not end with an NRDY", e));
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY with no packet to send", e));

    // Deliver it after all
    in_hold[e] = 0;
    in_target[e]++;
    wait_erdys(e, erdys + 1);
    finish_case();
  endtask

  // End the grant with the next packet missing
  task automatic burst_grant_end(int e);
    int stops;
    int closes;
    int erdys;
    int index;
    $display("[%0d] IN %0d: grant used up with the next packet not held", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 2);
    index = in_target[e] - 1;
    stops = in_model[e].stops;
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_stops(e, stops + 1);
    if (host_next[e] != index) fail($sformatf("IN %0d: NRDY before both granted packets arrived", e));
    if (in_model[e].closes != closes) fail($sformatf("IN %0d: NRDY at the end of the grant", e));
    in_hold[e] = 0;
    wait_erdys(e, erdys + 1);
    finish_case();
  endtask

  // Retry a bad open packet at the grant end
  task automatic burst_retry_grant_end(int e);
    longint first;
    int stops;
    int erdys;
    int retries;
    int packets;
    $display("[%0d] IN %0d: bad open packet, next packet in time", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    in_bad_index[e] = host_next[e];
    stops = in_model[e].stops;
    erdys = in_model[e].erdys;
    retries = in_retries;
    packets = in_data_packets[e];
    in_pause[e] = 0;
    wait_data_start(e, first);
    in_hold[e] = 0;
    finish_case();
    $display("[%0d] IN %0d: %0d data packets, %0d retries, %0d NRDYs, %0d ERDYs", cycle, e,
             in_data_packets[e] - packets, in_retries - retries, in_model[e].stops - stops, in_model[e].erdys - erdys);
    if (in_retries != retries + 1 || in_data_packets[e] != packets + 4) begin
      fail($sformatf("IN %0d: the bad packet was not retried once at the end of the grant", e));
    end
    if (in_model[e].stops != stops || in_model[e].erdys != erdys) fail($sformatf("IN %0d: stop around a retry", e));
  endtask

  // Retry a bad open packet after the closing NRDY
  task automatic burst_retry_close(int e);
    longint first;
    int closes;
    int erdys;
    int retries;
    int ahead;
    $display("[%0d] IN %0d: bad open packet, retry after the closing NRDY", cycle, e);
    quiet_traffic();

    // Decide the retry first
    hold_packets(e, LENGTH_FULL, 1);
    in_bad_index[e] = host_next[e];
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    retries = in_retries;
    in_pause[e] = 0;
    wait_data_start(e, first);
    wait_next_data(e, first);
    $display("[%0d] IN %0d: retry answered %0d cycles after the NRDY", cycle, e,
             first - in_model[e].stop_cycles[in_model[e].stop_cycles.size() - 1]);
    in_hold[e] = 0;
    finish_case();
    if (in_model[e].closes != closes + 1 || in_retries != retries + 1) begin
      fail($sformatf("IN %0d: no NRDY and retry after the bad open packet", e));
    end
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY after the retry was answered with data", e));

    // Decide the ERDY first
    hold_packets(e, LENGTH_FULL, 1);
    in_bad_index[e] = host_next[e];
    in_pause_on_bad[e] = 1;
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_data_start(e, first);
    wait (cycle >= first + PAYLOAD_END + 100);
    in_pause_on_bad[e] = 0;
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the open burst did not end with an NRDY", e));
    in_hold[e] = 0;
    wait_erdys(e, erdys + 1);
    in_pause[e] = 0;
    finish_case();

    // Race the packet against the retry
    ahead = 0;
    for (int offset = -24; offset <= 24; offset += 8) begin
      int index;
      hold_packets(e, LENGTH_FULL, 1);
      index = in_target[e] - 1;
      in_bad_index[e] = host_next[e];
      erdys = in_model[e].erdys;
      in_pause[e] = 0;
      wait_data_start(e, first);
      wait (cycle >= first + PAYLOAD_END - DELIVERY_CYCLES + offset);
      in_hold[e] = 0;
      finish_case();
      if (in_model[e].erdys != erdys) ahead++;
      $display("[%0d] IN %0d: index %0d delivered %0d cycles from the last payload word, %0d ERDYs", cycle, e,
               index, in_model[e].done_at[index] - (first + PAYLOAD_END), in_model[e].erdys - erdys);
    end
    $display("[%0d] IN %0d: ERDY ahead of the retry in %0d of 7 races", cycle, e, ahead);
  endtask

  // Clear while the open packet is queued
  task automatic burst_clear_queued(int e);
    int stops;
    int packets;
    longint give_up;
    $display("[%0d] IN %0d: clear while the open packet is queued", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    stops = in_model[e].stops;
    packets = in_data_packets[e];
    tx_release_at = cycle + 700;
    in_pause[e] = 0;
    give_up = cycle + 200;
    while (!(host_state[e] == HOST_BUSY && !rx_busy) && !overdue(give_up, "the request")) @(posedge link_clk);
    in_pause[e] = 1;
    wait_cycles(20);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(e), 16'd0);
    if (in_data_packets[e] != packets + 1) fail($sformatf("IN %0d: the queued data packet did not precede the ACK", e));
    wait_cycles(1000);
    if (in_model[e].stops != stops) fail($sformatf("IN %0d: NRDY for a burst that a clear ended", e));
    in_hold[e] = 0;
    while (!in_model[e].done_at.exists(in_target[e] - 1) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    in_pause[e] = 0;
    finish_case();
  endtask

  // Clear behind the queued closing NRDY
  task automatic burst_clear_closed(int e);
    int packets;
    int closes;
    int erdys;
    int index;
    longint give_up;
    $display("[%0d] IN %0d: clear after the closing NRDY is queued", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    index = host_next[e];
    packets = in_data_packets[e];
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    give_up = cycle + 2000;
    while (in_data_packets[e] == packets && !overdue(give_up, "the open packet")) @(posedge link_clk);
    tx_release_at = cycle + 400;

    // Wait for the host's acknowledgment first, because the clear renumbers the held packets
    give_up = cycle + 2 * ACK_DELAY;
    while (in_model[e].base == index && !overdue(give_up, "the acknowledgment")) @(posedge link_clk);
    wait_cycles(20);
    in_hold[e] = 0;
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(e), 16'd0);
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the closing NRDY did not precede the ACK", e));
    wait_cycles(600);
    if (in_model[e].erdys != erdys) fail($sformatf("IN %0d: ERDY after the clear", e));
    finish_case();
  endtask

  // Reset the east side while the next packet is written
  task automatic burst_east_reset(int e);
    longint first;
    int closes;
    int erdys;
    int index;
    $display("[%0d] IN %0d: east reset while the next packet is written", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    index = in_target[e] - 1;
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_data_start(e, first);
    wait (cycle >= first + 20);
    in_hold[e] = 0;
    wait (cycle >= first + 120);
    pulse_reset(0, 1, 2);
    wait_erdys(e, erdys + 1);
    $display("[%0d] IN %0d: index %0d delivered %0d cycles after the last payload word", cycle, e, index,
             in_model[e].done_at[index] - (first + PAYLOAD_END));
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: no NRDY after the east reset", e));
    finish_case();
  endtask

  // Reset the link during an open burst
  task automatic burst_link_reset(int e);
    longint first;
    int stops;
    int erdys;
    int answers;
    int packets;
    $display("[%0d] IN %0d: link reset while the burst is open", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    in_pause[e] = 0;
    wait_data_start(e, first);
    wait (cycle >= first + 100);
    in_pause[e] = 1;
    pulse_reset(1, 0, 1);
    stops = in_model[e].stops;
    erdys = in_model[e].erdys;
    wait_cycles(1500);
    if (in_model[e].stops != stops || in_model[e].erdys != erdys) begin
      fail($sformatf("IN %0d: NRDY or ERDY after the link reset", e));
    end

    // Request again
    answers = in_model[e].stops - in_model[e].closes;
    packets = in_data_packets[e];
    in_hold[e] = 0;
    while (!in_model[e].done_at.exists(in_target[e] - 1) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    in_pause[e] = 0;
    finish_case();
    if (in_data_packets[e] != packets + 1 || in_model[e].stops - in_model[e].closes != answers) begin
      fail($sformatf("IN %0d: the request after the link reset was not answered with data", e));
    end
  endtask

  // Close a burst after a zero-length packet
  task automatic burst_zero_length(int e);
    int closes;
    int erdys;
    int packets;
    $display("[%0d] IN %0d: zero-length open packet", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_ZERO, 1);
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_cycles(200);
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the open burst did not end with an NRDY", e));
    in_hold[e] = 0;
    wait_erdys(e, erdys + 1);
    finish_case();

    // Send two held zero-length packets
    hold_packets(e, LENGTH_ZERO, 2);
    in_target[e]--;
    in_hold[e] = 0;
    closes = in_model[e].closes;
    packets = in_data_packets[e];
    in_pause[e] = 0;
    finish_case();
    if (in_data_packets[e] != packets + 2 || in_model[e].closes != closes) begin
      fail($sformatf("IN %0d: two held zero-length packets were not sent as one burst", e));
    end
  endtask

  // Grant 3 packets with two in flight
  task automatic burst_two_in_flight(int e);
    longint first;
    int stops;
    int closes;
    int packets;
    int index;
    $display("[%0d] IN %0d: grant of 3 with two packets in flight", cycle, e);
    quiet_traffic();
    in_grant[e] = 3;

    // Deliver the third during the second
    hold_packets(e, LENGTH_FULL, 2);
    index = in_target[e] - 1;
    stops = in_model[e].stops;
    packets = in_data_packets[e];
    in_pause[e] = 0;
    wait_data_start(e, first);
    in_hold[e] = 0;
    finish_case();
    $display("[%0d] IN %0d: third packet delivered %0d cycles before the second packet's last payload word", cycle,
             e, first + PAYLOAD_END + 520 - in_model[e].done_at[index]);
    if (in_model[e].done_at[index] < first + PAYLOAD_END ||
        in_model[e].done_at[index] + HELD_MARGIN > first + PAYLOAD_END + 520) begin
      fail($sformatf("IN %0d: the third packet was not delivered while the second was sent", e));
    end
    if (in_model[e].stops != stops || in_data_packets[e] != packets + 3) begin
      fail($sformatf("IN %0d: the burst of three did not go through", e));
    end

    // Withhold the third
    hold_packets(e, LENGTH_FULL, 2);
    in_target[e]--;
    closes = in_model[e].closes;
    in_pause[e] = 0;
    finish_case();
    if (in_model[e].closes != closes + 1) fail($sformatf("IN %0d: the burst of three did not end with an NRDY", e));
    in_grant[e] = 2;
  endtask

  // Replace an open burst by a request
  task automatic burst_replaced(int e);
    longint first;
    longint give_up;
    int seq;
    int stops;
    int closes;
    int erdys;
    $display("[%0d] IN %0d: request replaces an open burst", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 1);
    stops = in_model[e].stops;
    closes = in_model[e].closes;
    erdys = in_model[e].erdys;
    in_pause[e] = 0;
    wait_data_start(e, first);
    give_up = cycle + 400;
    while (tx_words.size() < 100 && !overdue(give_up, "the middle of the open packet")) @(posedge link_clk);
    seq = in_model[e].seq_of(host_next[e]);
    in_model[e].may_replace = 1;
    in_model[e].request(seq, 2, 0, cycle);
    script_queue.push_back(make_header(TYPE_ACK, e, 1, seq, 2, 0));
    wait_stops(e, stops + 1);
    wait_cycles(600);
    if (in_model[e].stops != stops + 1 || in_model[e].closes != closes) begin
      fail($sformatf("IN %0d: %0d NRDYs, %0d of them closing, for one request", e, in_model[e].stops - stops,
                     in_model[e].closes - closes));
    end
    in_hold[e] = 0;
    wait_erdys(e, erdys + 1);
    finish_case();
  endtask

  // Grant 4 and then 6 packets, each delivered while the one before is sent
  task automatic long_grant(int e);
    int grants[2] = '{4, 6};
    int packets;
    int stops;
    int erdys;
    int received;
    longint give_up;
    $display("[%0d] IN %0d: grants of 4 and 6 packets", cycle, e);
    quiet_traffic();
    hold_packets(e, LENGTH_FULL, 2);
    in_target[e] = host_next[e] + 12;
    in_hold[e] = 0;
    stops = in_model[e].stops;
    erdys = in_model[e].erdys;
    foreach (grants[k]) begin
      packets = in_data_packets[e];
      received = in_good_cycles.size();
      in_grant[e] = grants[k];
      in_pause[e] = 0;

      // Keep the next request back from the last granted packet on
      give_up = cycle + 600 * grants[k] + 1000;
      while (in_data_packets[e] < packets + grants[k] - 1 && !overdue(give_up, "the granted packets")) begin
        @(posedge link_clk);
      end
      in_pause[e] = 1;

      // Watch the end of the grant for a packet or stop too many
      wait_cycles(1200);
      $display("[%0d] IN %0d: grant of %0d gave %0d data packets, %0d NRDYs, %0d ERDYs, %0d cycles per packet", cycle,
               e, grants[k], in_data_packets[e] - packets, in_model[e].stops - stops, in_model[e].erdys - erdys,
               steady_rate(in_good_cycles[received:$], 0, 0));
      if (in_data_packets[e] != packets + grants[k]) begin
        fail($sformatf("IN %0d: %0d of %0d granted packets sent, and the burst did not end", e,
                       in_data_packets[e] - packets, grants[k]));
        return;
      end
      if (in_model[e].stops != stops) fail($sformatf("IN %0d: NRDY in a grant whose packets came in time", e));
      if (in_model[e].erdy_owed || in_model[e].erdys != erdys) begin
        fail($sformatf("IN %0d: ERDY owed at the end of a grant of %0d", e, grants[k]));
      end
    end

    // Ask for the last two
    packets = in_data_packets[e];
    in_grant[e] = 2;
    in_pause[e] = 0;
    finish_case();
    if (in_data_packets[e] != packets + 2 || in_model[e].stops != stops) begin
      fail($sformatf("IN %0d: the request after a grant of 6 was not answered with data", e));
    end
  endtask

  // Open a burst on a zero-length packet while data packets of the other three partitions wait at
  // tx_builder. Its second packet is committed once the empty response has left the partition's port,
  // long before the empty header reaches link_tx, and after the partition has closed the burst.
  task automatic burst_zero_behind_data(int e);
    int others[$];
    int closes;
    int packets;
    int index;
    longint give_up;
    $display("[%0d] IN %0d: burst opened by a zero-length packet behind data packets of three partitions", cycle,
             e);
    quiet_traffic();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p != in_partition(e)) others.push_back(p * IN_PER_PARTITION + 1);
    end
    foreach (others[k]) hold_packets(others[k], LENGTH_FULL, 1);
    hold_packets(e, LENGTH_ZERO, 1);
    index = in_target[e] - 1;
    in_length_mode[e] = LENGTH_SHORT;
    closes = in_model[e].closes;
    packets = in_data_packets[e];

    // Start the long packets, then ask for the empty one
    foreach (others[k]) in_pause[others[k]] = 0;
    give_up = cycle + 2000;
    while (!(tx_words.size() >= 8 && tx_words[0][15:12] == 4'(TYPE_DP) && tx_words[0][7]) &&
           !overdue(give_up, "a long data packet")) begin
      @(posedge link_clk);
    end
    in_pause[e] = 0;
    give_up = cycle + 400;
    while (!(host_state[e] == HOST_BUSY && !rx_busy) && !overdue(give_up, "the request")) @(posedge link_clk);
    wait_cycles(30);
    in_hold[e] = 0;
    foreach (others[k]) in_hold[others[k]] = 0;
    finish_case();
    $display("[%0d] IN %0d: index %0d delivered at %0d, %0d data packets, %0d closing NRDYs", cycle, e, index,
             in_model[e].done_at[index], in_data_packets[e] - packets, in_model[e].closes - closes);
    // tx_builder takes the empty packet's response while the long packets wait, and the partition then
    // closes the burst, so the later packet must come after a closing NRDY, with the ERDY and a new request
    if (in_model[e].closes == closes || in_data_packets[e] - packets != 2) begin
      fail($sformatf("IN %0d: %0d closing NRDYs and %0d data packets after the zero-length packet, expected at least 1 and 2",
                     e, in_model[e].closes - closes, in_data_packets[e] - packets));
    end
  endtask

  // Hold link_tx from each payload word of the open packet of a burst in turn, and release the next packet
  // while link_tx is held. A trial whose last payload word reached tx_builder before the release ends with
  // the NRDY, the others with the next packet.
  task automatic burst_tx_held(int e);
    int words;
    int followed;
    int stopped;
    string outcome;
    words = (packet_length(LENGTH_SMALL, 0, 0) + 1) / 2;
    followed = 0;
    stopped = 0;
    $display("[%0d] IN %0d: link_tx held from each payload word of the open packet", cycle, e);
    quiet_traffic();
    for (int k = 0; k < words; k++) begin
      longint first;
      longint held;
      longint give_up;
      int stops;
      int erdys;
      int index;
      hold_packets(e, LENGTH_SMALL, 1);
      index = in_target[e] - 1;
      stops = in_model[e].stops;
      erdys = in_model[e].erdys;
      in_pause[e] = 0;
      wait_data_start(e, first);

      // link_tx_ready follows a new release cycle two words later
      give_up = cycle + 200;
      while (tx_words.size() < 5 + k && !overdue(give_up, "the payload word")) @(posedge link_clk);
      held = cycle;
      tx_release_at = cycle + HOLD_CYCLES;
      wait_cycles(HOLD_DELIVERY);
      in_hold[e] = 0;
      finish_case();
      if (in_model[e].stops == stops) begin
        followed++;
        outcome = "followed";
      end else begin
        stopped++;
        outcome = "NRDY and ERDY";
      end
      $display("[%0d] IN %0d: link_tx held from payload word %0d at %0d, index %0d delivered %0d cycles later, %s",
               cycle, e, k, held, index, in_model[e].done_at[index] - held, outcome);
      if (in_model[e].stops != stops && in_model[e].erdys != erdys + 1) begin
        fail($sformatf("IN %0d: %0d ERDYs after the NRDY", e, in_model[e].erdys - erdys));
      end
    end
    $display("[%0d] IN %0d: %0d trials followed, %0d ended with the NRDY", cycle, e, followed, stopped);
  endtask

  // Release the next packet one cycle later in each trial, across the closing decision of the open burst.
  // The next packet is empty, so it is one east beat. The request is also moved by up to three cycles
  // against the east clock, so that the delivery moves by single link cycles. A trial whose packet was
  // delivered earlier than one that got the NRDY must not get the NRDY itself.
  task automatic burst_close_tie(int e);
    longint followed_at[$];
    longint stopped_at[$];
    longint latest_followed;
    longint earliest_stopped;
    longint delivered;
    string outcome;
    $display("[%0d] IN %0d: next packet released across the closing decision", cycle, e);
    quiet_traffic();
    latest_followed = -1000;
    earliest_stopped = 1000;
    for (int offset = TIE_FIRST; offset <= TIE_LAST; offset++) begin
      longint first;
      longint last_word;
      int stops;
      int index;
      hold_packets(e, LENGTH_FULL, 1);
      index = in_target[e] - 1;
      in_length_mode[e] = LENGTH_ZERO;
      stops = in_model[e].stops;
      wait_cycles((offset - TIE_FIRST) % 4);
      in_pause[e] = 0;
      wait_data_start(e, first);
      last_word = first + PAYLOAD_END;
      wait (cycle >= last_word + offset);
      in_hold[e] = 0;
      finish_case();
      delivered = in_model[e].done_at[index] - last_word;
      if (in_model[e].stops == stops) begin
        followed_at.push_back(delivered);
        if (delivered > latest_followed) latest_followed = delivered;
        outcome = "followed";
      end else begin
        stopped_at.push_back(delivered);
        if (delivered < earliest_stopped) earliest_stopped = delivered;
        outcome = "NRDY and ERDY";
      end
      $display("[%0d] IN %0d: index %0d delivered %0d cycles from the last payload word, %s", cycle, e, index,
               delivered, outcome);
    end
    $display("[%0d] IN %0d: %0d followed, the latest delivered %0d cycles from the last payload word; %0d stopped, the earliest at %0d",
             cycle, e, followed_at.size(), latest_followed, stopped_at.size(), earliest_stopped);
    if (followed_at.size() == 0 || stopped_at.size() == 0) fail($sformatf("IN %0d: the sweep missed the decision", e));
    if (latest_followed >= earliest_stopped) begin
      fail($sformatf("IN %0d: a packet delivered %0d cycles from the last payload word followed, one at %0d got the NRDY",
                     e, latest_followed, earliest_stopped));
    end
  endtask

  // Keep all five contexts of a partition busy at once, the IN ones in grants of four whose packets
  // arrive while the packet before is sent
  task automatic burst_partition_busy(int p);
    int first_out;
    int first_in;
    int packets[IN_PER_PARTITION];
    int stops[IN_PER_PARTITION];
    int erdys[IN_PER_PARTITION];
    $display("[%0d] partition %0d: every context busy", cycle, p);
    quiet_traffic();
    first_out = p * OUT_PER_PARTITION + 1;
    first_in = p * IN_PER_PARTITION + 1;
    for (int k = 0; k < IN_PER_PARTITION; k++) begin
      in_grant[first_in + k] = 4;
      hold_packets(first_in + k, LENGTH_HALF, 2);
      packets[k] = in_data_packets[first_in + k];
      stops[k] = in_model[first_in + k].stops;
      erdys[k] = in_model[first_in + k].erdys;
      in_target[first_in + k] = host_next[first_in + k] + 10;
    end
    for (int e = first_out; e < first_out + OUT_PER_PARTITION; e++) begin
      out_length_mode[e] = LENGTH_HALF;
      out_target[e] = out_next_index[e] + 8;
    end
    for (int k = 0; k < IN_PER_PARTITION; k++) begin
      in_hold[first_in + k] = 0;
      in_pause[first_in + k] = 0;
    end
    finish_case();
    for (int k = 0; k < IN_PER_PARTITION; k++) begin
      $display("[%0d] IN %0d: %0d data packets, %0d NRDYs, %0d ERDYs", cycle, first_in + k,
               in_data_packets[first_in + k] - packets[k], in_model[first_in + k].stops - stops[k],
               in_model[first_in + k].erdys - erdys[k]);
      in_grant[first_in + k] = 2;
    end
  endtask

  // Groups for the existing runs
  task automatic single_cases();
    long_grant(1);
    burst_close_tie(2);
    settle_and_check();
  endtask

  task automatic stop_cases();
    burst_next_held(1);
    burst_next_race(4);
    burst_paused(5);
    burst_silent(6);
    burst_grant_end(1);
    settle_and_check();
  endtask

  task automatic retry_cases();
    burst_retry_grant_end(1);
    burst_retry_close(4);
    settle_and_check();
  endtask

  task automatic clear_cases();
    burst_clear_queued(6);
    burst_clear_closed(6);
    settle_and_check();
  endtask

  task automatic short_cases();
    burst_zero_length(2);
    burst_two_in_flight(5);
    burst_replaced(6);
    burst_zero_behind_data(4);
    burst_tx_held(3);
    burst_partition_busy(2);
    settle_and_check();
  endtask

  // Run one case alone
  task automatic test_burst(string name);
    power_up();
    wait_cycles(100);
    case (name)
      "burst_next_held": burst_next_held(1);
      "burst_next_race": burst_next_race(1);
      "burst_paused": burst_paused(1);
      "burst_silent": burst_silent(1);
      "burst_grant_end": burst_grant_end(1);
      "burst_retry_grant_end": burst_retry_grant_end(1);
      "burst_retry_close": burst_retry_close(1);
      "burst_clear_queued": burst_clear_queued(1);
      "burst_clear_closed": burst_clear_closed(1);
      "burst_east_reset": burst_east_reset(1);
      "burst_link_reset": burst_link_reset(1);
      "burst_zero_length": burst_zero_length(1);
      "burst_two_in_flight": burst_two_in_flight(1);
      "burst_replaced": burst_replaced(1);
      "burst_zero_behind_data": burst_zero_behind_data(4);
      "burst_tx_held": burst_tx_held(1);
      "burst_close_tie": burst_close_tie(1);
      "burst_partition_busy": burst_partition_busy(0);
      "long_grant": long_grant(1);
      default: fail($sformatf("unknown test %s", name));
    endcase
    settle_and_check();
  endtask

  // Count NRDYs in the single run's window
  function automatic void check_single_window();
    longint times[$];
    int count;
    times = in_good_cycles;
    times.sort();
    count = 0;
    if (times.size() < 4) begin
      fail("IN 1: too few packets for the measured window");
      return;
    end
    foreach (in_model[1].stop_cycles[i]) begin
      if (in_model[1].stop_cycles[i] > times[2] && in_model[1].stop_cycles[i] < times[times.size() - 2]) count++;
    end
    $display("[%0d] IN 1: %0d NRDYs inside the measured window", cycle, count);
    if (count != 0) fail("IN 1: NRDY inside the measured window");
  endfunction

  // Count the workload's IN NRDYs
  function automatic void report_closes();
    int stops;
    int closes;
    int packets;
    stops = 0;
    closes = 0;
    packets = 0;
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      stops += in_model[e].stops;
      closes += in_model[e].closes;
      packets += in_data_packets[e];
    end
    $display("[%0d] %0d IN NRDYs, %0d of them closing, after %0d IN data packets: %0.2f per packet", cycle, stops,
             closes, packets, (packets == 0) ? 0.0 : real'(stops) / packets);
  endfunction

  // Check the workload's IN NRDYs against the throughput bound of three in ten packets
  function automatic void check_window_nrdys();
    longint times[$];
    int first;
    int last;
    int count;
    times = in_good_cycles;
    times.sort();
    first = times.size() / 4;
    last = times.size() - 1 - times.size() / 8;
    if (last - first < 3) begin
      fail("too few IN packets for the measured window");
      return;
    end
    count = 0;
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      for (int i = 0; i < in_model[e].stop_cycles.size(); i++) begin
        if (in_model[e].stop_cycles[i] > times[first] && in_model[e].stop_cycles[i] < times[last]) count++;
      end
    end
    $display("[%0d] %0d IN NRDYs inside the measured window of %0d IN packets", cycle, count, last - first);
    $display("FIGURE in_nrdys_per_packet %0.2f", real'(count) / (last - first));
    if (10 * count >= 3 * (last - first)) fail("IN NRDYs inside the measured window reach three in ten packets");
  endfunction
