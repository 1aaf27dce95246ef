// Partition boundary cases

// The top divides an endpoint number by the size's OUT or IN contexts per partition. A number mapped to the
// wrong partition or context shows here as a packet or answer of the wrong endpoint, a sequence that moves or
// restarts on the wrong side of a boundary, a status bit on the wrong side, or an answer where the top must
// refuse.

  // Short packets on one endpoint
  function automatic void start_short(bit dir, int e, int count);
    if (dir) begin
      in_pause[e] = 0;
      in_hold[e] = 0;
      in_read[e] = 1;
      in_length_mode[e] = LENGTH_SHORT;
      in_target[e] = in_created[e] + count;
    end else begin
      out_pause[e] = 0;
      out_length_mode[e] = LENGTH_SHORT;
      out_target[e] = out_next_index[e] + count;
    end
  endfunction

  function automatic logic [15:0] endpoint_index(bit dir, int e);
    return (dir ? 16'h0080 : 16'h0000) | 16'(e);
  endfunction

  // Two endpoints of one direction on either side of a partition boundary
  task automatic boundary_pair(bit dir, int below, int above);
    int sides[2];
    bit stalled;
    string name;
    name = dir ? "IN" : "OUT";
    sides = '{below, above};
    $display("[%0d] %s %0d (partition %0d) and %s %0d (partition %0d): a partition boundary", cycle, name, below,
             dir ? in_partition(below) : out_partition(below), name, above,
             dir ? in_partition(above) : out_partition(above));
    if ((dir ? in_partition(below) : out_partition(below)) + 1 != (dir ? in_partition(above) : out_partition(above))) begin
      fail($sformatf("%s %0d and %0d do not straddle a partition boundary", name, below, above));
    end
    quiet_traffic();

    // Both take packets, so that both stand past sequence 0
    start_short(dir, below, 2);
    start_short(dir, above, 2);
    finish_case();

    // Halt each side in turn. Its status reads 1 and its packets get STALL, while the other side's status reads
    // 0 and its packets go on in sequence. The clear restarts the halted side alone from sequence 0.
    foreach (sides[k]) begin
      int halted;
      int other;
      halted = sides[k];
      other = sides[1 - k];
      endpoint_halt(1, dir, halted);
      standard_request(8'h82, 8'd0, 16'h0000, endpoint_index(dir, other), 16'd2);
      refuse_packet(dir, halted, dir ? 1 : 0, dir ? 0 : 8, 0, stalled);
      start_short(dir, other, 2);
      finish_case();
      endpoint_halt(0, dir, halted);
      standard_request(8'h82, 8'd0, 16'h0000, endpoint_index(dir, other), 16'd2);
      start_short(dir, halted, 2);
      start_short(dir, other, 1);
      finish_case();
    end
  endtask

  // Every number past the last endpoint of a direction: a packet gets STALL, and so does every endpoint request
  task automatic missing_endpoints(bit dir);
    int last;
    string name;
    last = dir ? IN_ENDPOINTS : OUT_ENDPOINTS;
    name = dir ? "IN" : "OUT";
    $display("[%0d] %s %0d to 15: numbers that the device lacks", cycle, name, last + 1);
    for (int e = last + 1; e <= 15; e++) begin
      longint give_up;
      script_refused(dir, e, 0, 1, dir ? 0 : 8);
      give_up = cycle + 5000;
      while ((script_queue.size() != 0 || rx_busy || expected_stalls.size() != 0) && !overdue(give_up,
             $sformatf("the STALL of %s %0d", name, e))) begin
        @(posedge link_clk);
      end
      expected_stalls.delete();
      standard_request(8'h82, 8'd0, 16'h0000, endpoint_index(dir, e), 16'd2);
      standard_request(8'h02, 8'd3, 16'h0000, endpoint_index(dir, e), 16'd0);
      standard_request(8'h02, 8'd1, 16'h0000, endpoint_index(dir, e), 16'd0);
    end
  endtask

  // Queue a bridge packet for a missing number
  function automatic void stray_packet(bit dir, int e);
    if (dir) begin
      stray_beats.push_back(east_descriptor(KIND_DATA, e, 1, 16, 0));
      stray_last.push_back(0);
      stray_beats.push_back({8{16'hA5C3}});
      stray_last.push_back(1);
    end else begin
      stray_beats.push_back(east_descriptor(KIND_CREDIT, e, 0, 1, 0));
      stray_last.push_back(1);
    end
  endfunction

  // Send IN data and OUT credits for every missing number from the bridge
  task automatic missing_east();
    longint give_up;
    $display("[%0d] bridge packets for OUT %0d to 15 and IN %0d to 15", cycle, OUT_ENDPOINTS + 1, IN_ENDPOINTS + 1);
    for (int e = OUT_ENDPOINTS + 1; e <= 15; e++) stray_packet(0, e);
    for (int e = IN_ENDPOINTS + 1; e <= 15; e++) stray_packet(1, e);
    give_up = cycle + 4000;
    while ((stray_beats.size() != 0 || east_busy) && !overdue(give_up, "the bridge packets")) @(posedge link_clk);
    wait_cycles(200);
  endtask

  // Hold back every OUT credit and send three packets to each OUT endpoint. An endpoint that took a stray
  // credit sends a packet without a credit, which the bridge reports.
  task automatic out_credits_exact();
    $display("[%0d] OUT credits held back: no endpoint may send more than it was granted", cycle);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      out_credit_wait[e] = 1;
      start_short(0, e, 3);
    end
    wait_cycles(3000);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) release_out_credits(e);
    finish_case();
  endtask

  task automatic boundary_cases();
    for (int p = 1; p < PARTITIONS; p++) begin
      boundary_pair(0, p * OUT_PER_PARTITION, p * OUT_PER_PARTITION + 1);
      boundary_pair(1, p * IN_PER_PARTITION, p * IN_PER_PARTITION + 1);
    end
    missing_endpoints(0);
    missing_endpoints(1);
    missing_east();
    out_credits_exact();

    // The endpoints on either side still take packets in sequence
    for (int p = 1; p < PARTITIONS; p++) begin
      start_short(0, p * OUT_PER_PARTITION, 1);
      start_short(0, p * OUT_PER_PARTITION + 1, 1);
    end
    start_short(0, OUT_ENDPOINTS, 1);
    start_short(1, IN_ENDPOINTS, 1);
    finish_case();
    settle_and_check();
  endtask
