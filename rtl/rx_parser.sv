// Link receive parser

module rx_parser #(
  parameter int CONTEXTS = 5
) (
  input  logic              link_clk,
  input  logic              link_reset_n,
  input  logic              scan_en,

  // Link receive stream
  input  logic              link_rx_valid,
  input  logic              link_rx_last,
  input  logic [15:0]       link_rx_data,
  output logic              link_rx_ready,

  // Partition requests and payload
  output logic [3:0]        part_req_valid,
  output logic [3:0][1:0]   part_req_kind,
  output logic [3:0][2:0]   part_req_context,
  output logic [3:0][4:0]   part_req_seq,
  output logic [3:0][4:0]   part_req_nump,
  output logic [3:0]        part_req_retry,
  output logic [3:0][10:0]  part_req_length,
  output logic [3:0]        part_rxd_valid,
  output logic [3:0][15:0]  part_rxd_data,
  output logic [3:0]        part_rxd_last,
  output logic [3:0]        part_rxd_end,
  output logic [3:0]        part_rxd_good,

  // Control endpoint requests and clears
  output logic              ctrl_req_valid,
  output logic              ctrl_req_setup,
  output logic              ctrl_req_data,
  output logic [4:0]        ctrl_req_seq,
  output logic [10:0]       ctrl_req_length,
  output logic              ctrl_req_good,
  output logic [63:0]       ctrl_req_setup_data,
  output logic              ctrl_rxd_valid,
  output logic [15:0]       ctrl_rxd_data,
  input  logic              sel_owed,
  input  logic              clear_valid,
  output logic              clear_ready,
  input  logic              clear_all,
  input  logic              clear_whole,
  input  logic [1:0]        clear_partition,
  input  logic [2:0]        clear_context,
  input  logic [3:0]        partition_open,
  input  logic [3:0][CONTEXTS-1:0] endpoint_halt,
  output logic [3:0]        partition_idle,

  // Transmit builder
  output logic              stall_valid,
  input  logic              stall_ready,
  output logic [3:0]        stall_endpoint,
  output logic              stall_dir,
  input  logic [3:0]        answer_done,
  input  logic              ctrl_answer_done
);

  localparam int OUT_CONTEXTS = (CONTEXTS + 1) / 2;
  localparam int IN_CONTEXTS  = CONTEXTS / 2;
  localparam int MAX_OUTSTANDING = 4;

  localparam logic [3:0] TYPE_DP    = 4'd1;
  localparam logic [3:0] TYPE_ACK   = 4'd2;
  localparam logic [3:0] TYPE_SETUP = 4'd5;

  localparam logic [7:0] CLEAR_FEATURE     = 8'd1;
  localparam logic [7:0] SET_FEATURE       = 8'd3;
  localparam logic [7:0] SET_CONFIGURATION = 8'd9;
  localparam logic [7:0] SET_INTERFACE     = 8'd11;
  localparam logic [7:0] SET_SEL           = 8'd48;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IN   = 2'd1;

  // Track the header word index
  logic        ready_q;
  logic        accept;
  logic [2:0]  rx_index;
  logic        next_is_header_end;
  logic        target_full;

  assign link_rx_ready = ready_q & link_reset_n;
  assign accept = link_rx_valid & link_rx_ready;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      rx_index <= 3'd0;
    end else if (accept) begin
      if (link_rx_last) begin
        rx_index <= 3'd0;
      end else if (rx_index != 3'd6) begin
        rx_index <= rx_index + 3'd1;
      end
    end
  end

  // Hold the last header word for a full target
  assign next_is_header_end = accept ? (rx_index == 3'd4 && !link_rx_last) : (rx_index == 3'd5);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(next_is_header_end && target_full);
    end
  end

  // Register the input word
  logic [15:0] word_q;
  logic        word_valid_q;
  logic [2:0]  word_index_q;

  always_ff @(posedge link_clk) begin
    word_q <= link_rx_data;
    word_index_q <= rx_index;
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= accept;
    end
  end

  // Capture the header fields
  logic [3:0]  type_q;
  logic [3:0]  endpoint_q;
  logic        dir_q;
  logic        retry_q;
  logic [4:0]  seq_q;
  logic [4:0]  nump_q;
  logic [10:0] length_q;
  logic [63:0] setup_q;
  logic        setup_clk;
  logic        header_word;
  logic        header_end;
  logic        body_active;

  assign header_word = word_valid_q && word_index_q < 3'd6;
  assign header_end = word_valid_q && word_index_q == 3'd5;

  always_ff @(posedge link_clk) begin
    if (word_valid_q && word_index_q == 3'd0) begin
      type_q <= word_q[15:12];
      endpoint_q <= word_q[11:8];
      dir_q <= word_q[7];
      retry_q <= word_q[6];
      seq_q <= word_q[4:0];
    end
    if (word_valid_q && word_index_q == 3'd1) begin
      nump_q <= word_q[15:11];
      length_q <= word_q[10:0];
    end
  end

  // Collect the SETUP request words
  clock_gate u_setup_gate (
    .clk         (link_clk),
    .enable      (header_word && word_index_q >= 3'd2),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_q <= {word_q, setup_q[63:16]};
  end

  assign ctrl_req_setup_data = setup_q;

  // Map endpoint to partition
  logic [3:0]  endpoint_match;
  logic [2:0]  context_match;
  logic [3:0]  endpoint_found;
  logic [2:0]  context_found;
  logic        endpoint_closed;
  logic        endpoint_halted;
  logic        closed_q;
  logic        halted_q;
  logic        endpoint_exists;
  logic        endpoint_known;

  always_comb begin
    endpoint_match = 4'b0;
    context_match = 3'd0;
    endpoint_closed = 1'b0;
    endpoint_halted = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (c % 2 == 1) begin
          if (dir_q && endpoint_q == 4'(p * IN_CONTEXTS + (c - 1) / 2 + 1)) begin
            endpoint_match[p] = 1'b1;
            context_match = 3'(c);
            endpoint_closed = !partition_open[p];
            endpoint_halted = endpoint_halt[p][c];
          end
        end else begin
          if (!dir_q && endpoint_q == 4'(p * OUT_CONTEXTS + c / 2 + 1)) begin
            endpoint_match[p] = 1'b1;
            context_match = 3'(c);
            endpoint_closed = !partition_open[p];
            endpoint_halted = endpoint_halt[p][c];
          end
        end
      end
    end
  end

  // Refuse an endpoint outside the configuration as if it were missing
  // The lookup follows the state until the header ends and is held through the body, so a configuration or
  // halt stored while a data packet arrives cannot split its header from its payload. The endpoint field is
  // captured several cycles before the header ends, so registering the match costs no cycle.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      endpoint_found <= 4'b0;
      context_found <= 3'd0;
      closed_q <= 1'b0;
      halted_q <= 1'b0;
    end else if (!body_active && !header_end) begin
      endpoint_found <= endpoint_match;
      context_found <= context_match;
      closed_q <= endpoint_closed;
      halted_q <= endpoint_halted;
    end
  end

  assign endpoint_known = |endpoint_found && !closed_q;
  assign endpoint_exists = endpoint_known && !halted_q;

  // Classify the header
  logic is_data;
  logic is_ack;
  logic to_partition;
  logic to_ctrl;
  logic to_stall;
  logic counted;
  logic sel_data;
  logic halted_ack;

  // An endpoint 0 OUT data packet goes to the control engine only while a SET_SEL data stage is owed
  assign is_data = type_q == TYPE_DP;
  assign is_ack = type_q == TYPE_ACK;
  assign sel_data = is_data && endpoint_q == 4'd0 && !dir_q && sel_owed;

  // A host ACK to a halted IN endpoint still frees the slots it acknowledges, so it goes on with nump 0 and
  // the top answers it with STALL.
  assign halted_ack = is_ack && dir_q && endpoint_known && halted_q;
  assign to_partition = (endpoint_exists && ((is_data && !dir_q) || (is_ack && dir_q))) || halted_ack;
  assign to_ctrl = type_q == TYPE_SETUP || (is_ack && endpoint_q == 4'd0 && dir_q && nump_q != 5'd0) || sel_data;
  assign to_stall = (is_data && !(endpoint_exists && !dir_q) && !sel_data)
                    || (is_ack && endpoint_q != 4'd0 && !endpoint_exists);
  assign counted = is_data || (nump_q != 5'd0 && !halted_q);

  // Count the data packet body
  logic [10:0] payload_left;
  logic        crc_low_seen;
  logic [15:0] crc_low_q;
  logic        payload_word;
  logic        crc_high_word;
  logic        crc_good;
  logic [31:0] crc;

  assign payload_word = word_valid_q && !header_word && body_active && payload_left != 11'd0;
  assign crc_high_word = word_valid_q && !header_word && body_active && payload_left == 11'd0 && crc_low_seen;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      body_active <= 1'b0;
      crc_low_seen <= 1'b0;
    end else if (header_end) begin
      body_active <= is_data;
      crc_low_seen <= 1'b0;
    end else if (crc_high_word) begin
      body_active <= 1'b0;
      crc_low_seen <= 1'b0;
    end else if (word_valid_q && !header_word && body_active && payload_left == 11'd0) begin
      crc_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (header_end) begin
      payload_left <= (length_q + 11'd1) >> 1;
    end else if (payload_word) begin
      payload_left <= payload_left - 11'd1;
    end
    if (word_valid_q && !crc_low_seen) begin
      crc_low_q <= word_q;
    end
  end

  // Check the payload CRC
  crc32 u_crc32 (
    .clk       (link_clk),
    .scan_en   (scan_en),
    .init      (header_end),
    .update    (payload_word),
    .byte_step (payload_left == 11'd1 && length_q[0]),
    .data      (word_q),
    .crc       (crc)
  );

  assign crc_good = {word_q, crc_low_q} == ~crc;

  // Issue requests and clears
  // A clear needs an answer too, so it waits until its partitions have room for
  // two more. A host request that passed its check can still be on its way.
  logic       host_issue;
  logic       clear_take;
  logic [3:0] clear_target;
  logic [3:0] clear_room;
  logic       clear_fits;

  assign host_issue = header_end && to_partition;
  assign clear_target = clear_all ? 4'b1111 : 4'b0001 << clear_partition;
  assign clear_fits = !(|(clear_target & ~clear_room));
  assign clear_ready = !host_issue && clear_fits;
  assign clear_take = clear_valid && clear_ready;

  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!link_reset_n) begin
        part_req_valid[p] <= 1'b0;
        part_rxd_valid[p] <= 1'b0;
        part_rxd_end[p] <= 1'b0;
      end else begin
        part_req_valid[p] <= (host_issue && endpoint_found[p]) || (clear_take && clear_target[p]);
        part_rxd_valid[p] <= payload_word && to_partition && endpoint_found[p];
        part_rxd_end[p] <= crc_high_word && to_partition && endpoint_found[p];
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (host_issue) begin
        part_req_kind[p] <= is_data ? KIND_DATA : KIND_IN;
        part_req_context[p] <= context_found;
      end else begin
        part_req_kind[p] <= {1'b1, clear_all || clear_whole};
        part_req_context[p] <= clear_context;
      end
      part_req_seq[p] <= seq_q;
      part_req_nump[p] <= halted_q ? 5'd0 : nump_q;
      part_req_retry[p] <= retry_q;
      part_req_length[p] <= length_q;
      part_rxd_data[p] <= word_q;
      part_rxd_last[p] <= payload_left == 11'd1;
      part_rxd_good[p] <= crc_good;
    end
  end

  // Count outstanding answers
  // The host request and the clear never issue together, so host_issue only selects.
  logic [3:0][2:0] outstanding;
  logic [3:0]      partition_full;
  logic [3:0]      issued;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      issued[p] = host_issue ? endpoint_found[p] && counted : clear_valid && clear_fits && clear_target[p];
    end
  end

  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!link_reset_n) begin
        outstanding[p] <= 3'd0;
      end else if (issued[p] && !answer_done[p]) begin
        outstanding[p] <= outstanding[p] + 3'd1;
      end else if (!issued[p] && answer_done[p]) begin
        outstanding[p] <= outstanding[p] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partition_full[p] = outstanding[p] == 3'(MAX_OUTSTANDING);
      clear_room[p] = outstanding[p] < 3'(MAX_OUTSTANDING - 1);
      partition_idle[p] = outstanding[p] == 3'd0;
    end
  end

  // Pass requests to endpoint 0
  // A SET_SEL data packet is passed on after its CRC words, with the verdict, and its payload words go ahead.
  logic ctrl_pending;
  logic setup_holds;
  logic [7:0] setup_type;
  logic [7:0] setup_code;
  logic       holding_request;

  // Find the requests that change how later packets are decoded
  // Word 2 of the SETUP has moved to bits 31:16 of the shift register by the cycle in which the header ends.
  // The form is not checked, so a refused request of these codes holds too.
  function automatic logic holds_link(input logic [7:0] request_type, input logic [7:0] request_code);
    return request_code == SET_CONFIGURATION || request_code == SET_INTERFACE || request_code == SET_SEL
           || ((request_code == SET_FEATURE || request_code == CLEAR_FEATURE) && request_type == 8'h02);
  endfunction

  assign setup_type = setup_q[23:16];
  assign setup_code = setup_q[31:24];
  assign holding_request = holds_link(setup_type, setup_code);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ctrl_req_valid <= 1'b0;
      ctrl_rxd_valid <= 1'b0;
      ctrl_pending <= 1'b0;
      setup_holds <= 1'b0;
    end else begin
      ctrl_req_valid <= (header_end && to_ctrl && !is_data) || (crc_high_word && sel_data);
      ctrl_rxd_valid <= payload_word && sel_data;
      if (header_end && to_ctrl) begin
        ctrl_pending <= 1'b1;
        setup_holds <= type_q == TYPE_SETUP && holding_request;
      end else if (ctrl_answer_done) begin
        ctrl_pending <= 1'b0;
        setup_holds <= 1'b0;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (header_end) begin
      ctrl_req_setup <= type_q == TYPE_SETUP;
      ctrl_req_seq <= seq_q;
    end
  end

  // Follow the header and the verdict in every cycle, to keep loads off the word decode that feeds the CRC
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ctrl_req_data <= 1'b0;
      ctrl_req_length <= 11'd0;
      ctrl_req_good <= 1'b0;
      ctrl_rxd_data <= 16'd0;
    end else begin
      ctrl_req_data <= is_data;
      ctrl_req_length <= length_q;
      ctrl_req_good <= crc_good;
      if (sel_data) begin
        ctrl_rxd_data <= word_q;
      end
    end
  end

  // Refuse unknown endpoints with STALL
  // A refused data packet gets its STALL after its last word, so its body is dropped first.
  logic stall_set;
  logic stall_ep0;

  assign stall_set = (header_end && to_stall && !is_data) || (crc_high_word && to_stall);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      stall_valid <= 1'b0;
    end else if (stall_set) begin
      stall_valid <= 1'b1;
    end else if (stall_ready) begin
      stall_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (stall_set) begin
      stall_endpoint <= endpoint_q;
      stall_dir <= dir_q;
    end
  end

  // Hold the link behind a request that clears, halts, configures or opens a SET_SEL data stage
  // The packets behind such a SETUP wait until its answer is granted link_tx, so they are decoded against the
  // state that it leaves. After any other SETUP only the next endpoint 0 packet waits. A SETUP also waits
  // for a STALL still owed to link_tx, so that the STALL cannot follow the ACK of a CLEAR_FEATURE of its
  // endpoint.
  // The STALL register is arbitrated apart from the control engine, so an endpoint 0 packet that it answers
  // waits for the engine's answer, and an endpoint 0 request waits for an endpoint 0 STALL, to keep the
  // answers on endpoint 0 in request order.
  assign stall_ep0 = to_stall && endpoint_q == 4'd0;
  assign target_full = (to_partition && |(endpoint_found & partition_full)) || (to_ctrl && ctrl_pending)
                       || (to_stall && stall_valid) || (ctrl_pending && setup_holds)
                       || (type_q == TYPE_SETUP && stall_valid) || (stall_ep0 && ctrl_pending)
                       || (to_ctrl && stall_valid && stall_endpoint == 4'd0);

  // Check protocol invariants
  always_ff @(posedge link_clk) begin
    if (link_reset_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (outstanding[p] <= 3'(MAX_OUTSTANDING));
        assert (!(answer_done[p] && outstanding[p] == 3'd0));
        for (int c = 0; c < CONTEXTS; c++) begin
          assert (!(part_req_valid[p] && part_req_kind[p] == KIND_DATA && part_req_context[p] == 3'(c)
                    && endpoint_halt[p][c]));
          assert (!(part_req_valid[p] && part_req_kind[p] == KIND_IN && part_req_nump[p] != 5'd0
                    && part_req_context[p] == 3'(c) && endpoint_halt[p][c]));
        end
      end
      assert (!(stall_set && stall_valid));
      assert (!(header_end && to_ctrl && ctrl_pending));
      assert (!(header_end && stall_ep0 && ctrl_pending));
      assert (!(header_end && to_ctrl && stall_valid && stall_endpoint == 4'd0));
      assert (!(header_end && ctrl_pending && setup_holds));
      assert (!(setup_holds && !(ctrl_pending && ctrl_req_setup)));
      assert (!(ctrl_req_valid && ctrl_req_setup && setup_holds != holds_link(setup_q[7:0], setup_q[15:8])));
    end
  end

endmodule
