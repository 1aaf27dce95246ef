// Endpoint engine

module endpoint_engine #(
  parameter int CONTEXTS = 5
) (
  input  logic                         link_clk,
  input  logic                         link_reset,
  input  logic                         scan_en,

  // Requests and OUT payload from the port registers
  input  logic                         req_valid,
  input  logic [1:0]                   req_kind,
  input  logic [2:0]                   req_context,
  input  logic [4:0]                   req_seq,
  input  logic [1:0]                   req_nump,
  input  logic                         req_retry,
  input  logic [10:0]                  req_length,
  input  logic                         rxd_valid,
  input  logic [15:0]                  rxd_data,
  input  logic                         rxd_last,
  input  logic                         rxd_end,
  input  logic                         rxd_good,

  // Response and IN payload ports
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [2:0]                   rsp_type,
  output logic [2:0]                   rsp_context,
  output logic [4:0]                   rsp_seq,
  output logic [1:0]                   rsp_nump,
  output logic                         rsp_retry,
  output logic                         rsp_eob,
  output logic [10:0]                  rsp_length,
  output logic                         rsp_done,
  output logic                         txd_valid,
  input  logic                         txd_ready,
  output logic [15:0]                  txd_data,
  output logic                         txd_last,

  // Context buffers
  output logic [CONTEXTS-1:0]          buffer_allocate,
  output logic [CONTEXTS-1:0]          buffer_write,
  output logic [63:0]                  buffer_write_data,
  output logic [CONTEXTS-1:0]          buffer_commit,
  output logic [CONTEXTS-1:0]          buffer_abort,
  output logic [10:0]                  buffer_commit_length,
  output logic [CONTEXTS-1:0][1:0]     buffer_acknowledge,
  output logic [CONTEXTS-1:0]          buffer_read,
  output logic                         buffer_read_slot,
  output logic [6:0]                   buffer_read_word,
  input  logic [CONTEXTS-1:0][63:0]    buffer_read_data,
  input  logic [CONTEXTS-1:0][1:0]     buffer_packets,
  input  logic [CONTEXTS-1:0]          buffer_filling,
  input  logic [CONTEXTS-1:0]          buffer_head,
  input  logic [CONTEXTS-1:0][1:0][10:0] buffer_slot_length
);

  localparam logic [2:0] TYPE_DP = 3'd1;
  localparam logic [2:0] TYPE_ACK = 3'd2;
  localparam logic [2:0] TYPE_NRDY = 3'd3;
  localparam logic [2:0] TYPE_ERDY = 3'd4;
  localparam logic [2:0] TYPE_STALL = 3'd6;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_CLEAR_ALL = 2'd3;

  localparam logic [1:0] ACTION_STORE = 2'd0;
  localparam logic [1:0] ACTION_NO_SLOT = 2'd1;
  localparam logic [1:0] ACTION_MISMATCH = 2'd2;
  localparam logic [1:0] ACTION_REFUSE = 2'd3;

  // Four answers that the top may have outstanding, one ERDY and one
  // burst data packet per context
  localparam int RESPONSE_DEPTH = 4 + 2 * CONTEXTS;
  localparam int RESPONSE_BITS = $clog2(RESPONSE_DEPTH + 1);
  localparam int RESPONSE_POINTER_BITS = $clog2(RESPONSE_DEPTH);
  localparam int PAYLOAD_DEPTH = 4 + CONTEXTS;
  localparam int PAYLOAD_BITS = $clog2(PAYLOAD_DEPTH + 1);
  localparam int PAYLOAD_POINTER_BITS = $clog2(PAYLOAD_DEPTH);
  localparam int INDEX_BITS = $clog2(CONTEXTS);

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  context_index;
    logic [4:0]  seq;
    logic [1:0]  nump;
    logic        retry;
    logic        eob;
    logic [10:0] length;
    logic        done;
  } response_t;

  typedef struct packed {
    logic [2:0]  context_index;
    logic        slot;
    logic [10:0] length;
  } payload_t;

  // Context state
  logic [CONTEXTS-1:0][4:0] sequence_number;
  logic [CONTEXTS-1:0]      erdy_owed;
  logic [CONTEXTS-1:0][1:0] sent;
  logic [CONTEXTS-1:0]      burst;
  logic [CONTEXTS-1:0][1:0] burst_limit;

  // Data packet awaiting its CRC verdict
  logic [2:0]  pending_context;
  logic [1:0]  pending_action;
  logic [10:0] pending_length;

  // Decision results
  logic [CONTEXTS-1:0][4:0] sequence_next;
  logic [CONTEXTS-1:0]      erdy_owed_next;
  logic [CONTEXTS-1:0][1:0] sent_next;
  logic [CONTEXTS-1:0]      burst_next;
  logic [CONTEXTS-1:0][1:0] burst_limit_next;
  logic [2:0]               pending_context_next;
  logic [1:0]               pending_action_next;
  logic [10:0]              pending_length_next;
  logic                     push;
  response_t                entry;
  logic                     entry_slot;

  // Candidates for ERDY and burst packets
  logic [CONTEXTS-1:0]      candidate;
  logic [2:0]               chosen;
  logic                     chosen_valid;
  logic [INDEX_BITS-1:0]    round_robin;
  logic                     room;

  // Response queue
  response_t                 response_queue [RESPONSE_DEPTH];
  logic [RESPONSE_POINTER_BITS-1:0] response_write;
  logic [RESPONSE_POINTER_BITS-1:0] response_read;
  logic [RESPONSE_BITS-1:0]  response_count;
  response_t                 response_head;
  logic                      response_pop;
  logic                      response_direct;
  logic                      response_push;

  logic                      response_load;
  logic                      dp_blocked;
  logic                      payload_streaming;
  logic                      payload_last_loaded;

  // Decision register
  logic                      staged;
  response_t                 staged_entry;
  logic                      staged_slot;

  // Payload queue
  payload_t                  payload_queue [PAYLOAD_DEPTH];
  logic [PAYLOAD_POINTER_BITS-1:0] payload_write;
  logic [PAYLOAD_POINTER_BITS-1:0] payload_read;
  logic [PAYLOAD_BITS-1:0]   payload_count;
  logic                      payload_push;
  logic                      payload_pop;

  function automatic logic in_range(input logic [2:0] number);
    return 32'(number) < CONTEXTS;
  endfunction

  // Map a context number onto the arrays, out-of-range numbers onto context 0.
  // With a power-of-two count the upper bit is dropped instead, to keep the
  // select off the decision path, and the decision refuses the request.
  function automatic logic [INDEX_BITS-1:0] to_index(input logic [2:0] number);
    if (CONTEXTS == 2 ** INDEX_BITS) begin
      return INDEX_BITS'(number);
    end
    return in_range(number) ? INDEX_BITS'(number) : '0;
  endfunction

  // Find ready contexts
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (c % 2 == 0) begin
        candidate[c] = erdy_owed[c] & (({1'b0, buffer_packets[c]} + {2'b0, buffer_filling[c]}) < 3'd2);
      end else begin
        candidate[c] = (erdy_owed[c] | burst[c]) & (sent[c] < buffer_packets[c]);
      end
    end
  end

  // Pick the next ready context after the last one served
  always_comb begin
    chosen = 3'd0;
    chosen_valid = 1'b0;
    for (int k = 1; k <= CONTEXTS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!chosen_valid && candidate[c] && 32'(round_robin) == (c + CONTEXTS - k) % CONTEXTS) begin
          chosen = 3'(c);
          chosen_valid = 1'b1;
        end
      end
    end
  end

  assign room = response_count + RESPONSE_BITS'(staged) <= RESPONSE_BITS'(RESPONSE_DEPTH - 5);

  // Compare the request against every context at once, ahead of the select
  logic [CONTEXTS-1:0][4:0] request_distance;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      request_distance[k] = req_seq - sequence_number[k];
    end
  end

  // Endpoint decision
  always_comb begin
    logic [INDEX_BITS-1:0] c;
    logic [4:0]  distance;
    logic [1:0]  held;
    logic [1:0]  freed;
    logic [1:0]  offset;
    logic [1:0]  sent_left;
    logic [1:0]  target;
    logic [1:0]  remaining;
    logic        head;
    logic        slot;
    logic [1:0]  packets;

    c = '0;
    distance = 5'd0;
    held = 2'd0;
    freed = 2'd0;
    offset = 2'd0;
    sent_left = 2'd0;
    target = 2'd0;
    remaining = 2'd0;
    head = 1'b0;
    slot = 1'b0;
    packets = 2'd0;
    sequence_next = sequence_number;
    erdy_owed_next = erdy_owed;
    sent_next = sent;
    burst_next = burst;
    burst_limit_next = burst_limit;
    pending_context_next = pending_context;
    pending_action_next = pending_action;
    pending_length_next = pending_length;
    buffer_allocate = '0;
    buffer_commit = '0;
    buffer_abort = '0;
    buffer_acknowledge = '0;
    push = 1'b0;
    entry = '0;
    entry_slot = 1'b0;

    if (req_valid) begin
      c = to_index(req_context);
      entry.context_index = req_context;
      entry.done = 1'b1;
      case (req_kind)

        KIND_DATA: begin
          pending_context_next = req_context;
          pending_length_next = req_length;
          if (!in_range(req_context) || req_context[0]) begin
            pending_action_next = ACTION_REFUSE;
          end else if (req_seq != sequence_number[c]) begin
            pending_action_next = ACTION_MISMATCH;
          end else if ({1'b0, buffer_packets[c]} + {2'b0, buffer_filling[c]} < 3'd2) begin
            pending_action_next = ACTION_STORE;
            buffer_allocate[c] = 1'b1;
          end else begin
            pending_action_next = ACTION_NO_SLOT;
          end
        end

        KIND_REQUEST: begin
          distance = request_distance[c];
          held = buffer_packets[c];
          if (!in_range(req_context) || !req_context[0] || distance > 5'd2) begin
            entry.kind = TYPE_STALL;
            push = req_nump != 2'd0;
          end else begin
            // Free the slots of acknowledged packets
            freed = distance[1:0] > held ? held : distance[1:0];
            buffer_acknowledge[c] = freed;
            sequence_next[c] = sequence_number[c] + {3'd0, freed};
            held = held - freed;
            head = buffer_head[c] ^ freed[0];
            offset = distance[1:0] - freed;
            sent_left = sent[c] > freed ? sent[c] - freed : 2'd0;
            sent_next[c] = sent_left;

            if (req_nump != 2'd0) begin
              push = 1'b1;
              target = req_retry || offset > sent_left ? offset : sent_left;
              if (target < held && target - offset < req_nump) begin
                slot = head ^ target[0];
                entry.kind = TYPE_DP;
                entry.seq = sequence_next[c] + {3'd0, target};
                entry_slot = slot;
                entry.length = buffer_slot_length[c][slot];
                entry.eob = target + 2'd1 >= held;
                sent_next[c] = target + 2'd1;
                remaining = req_nump - 2'd1 - (target - offset);
                erdy_owed_next[c] = entry.eob;
                burst_next[c] = !entry.eob && remaining != 2'd0;
                burst_limit_next[c] = remaining;
              end else begin
                entry.kind = TYPE_NRDY;
                erdy_owed_next[c] = 1'b1;
                burst_next[c] = 1'b0;
              end
            end
          end
        end

        KIND_CLEAR: begin
          if (in_range(req_context)) begin
            sequence_next[c] = 5'd0;
            erdy_owed_next[c] = 1'b0;
            sent_next[c] = 2'd0;
            burst_next[c] = 1'b0;
          end
        end

        KIND_CLEAR_ALL: begin
          sequence_next = '0;
          erdy_owed_next = '0;
          sent_next = '0;
          burst_next = '0;
        end

      endcase

    end else if (rxd_end) begin
      // Answer the data packet once its CRC is known
      c = to_index(pending_context);
      packets = buffer_packets[c];
      push = 1'b1;
      entry.context_index = pending_context;
      entry.done = 1'b1;
      entry.kind = TYPE_ACK;
      entry.seq = sequence_number[c];
      case (pending_action)
        ACTION_STORE: begin
          if (rxd_good) begin
            buffer_commit[c] = 1'b1;
            sequence_next[c] = sequence_number[c] + 5'd1;
            entry.seq = sequence_next[c];
            packets = packets + 2'd1;
          end else begin
            buffer_abort[c] = 1'b1;
            entry.retry = 1'b1;
          end
        end
        ACTION_MISMATCH: begin
          entry.retry = 1'b1;
        end
        ACTION_NO_SLOT: begin
          entry.kind = TYPE_NRDY;
          entry.seq = 5'd0;
          erdy_owed_next[c] = 1'b1;
        end
        default: begin
          entry.kind = TYPE_STALL;
          entry.seq = 5'd0;
        end
      endcase
      if (entry.kind == TYPE_ACK) begin
        entry.nump = packets == 2'd2 ? 2'd1 : 2'd2;
      end

    end else if (chosen_valid && room) begin
      // Send an owed ERDY or the next packet of a burst
      c = INDEX_BITS'(chosen);
      push = 1'b1;
      entry.context_index = chosen;
      entry.kind = TYPE_ERDY;
      if (!chosen[0]) begin
        entry.seq = sequence_number[c];
        entry.nump = 2'd2;
        erdy_owed_next[c] = 1'b0;
      end else begin
        entry.seq = sequence_number[c] + {3'd0, sent[c]};
        if (erdy_owed[c]) begin
          erdy_owed_next[c] = 1'b0;
        end else begin
          slot = buffer_head[c] ^ sent[c][0];
          entry.kind = TYPE_DP;
          entry_slot = slot;
          entry.length = buffer_slot_length[c][slot];
          entry.eob = sent[c] + 2'd1 >= buffer_packets[c];
          sent_next[c] = sent[c] + 2'd1;
          burst_limit_next[c] = burst_limit[c] - 2'd1;
          erdy_owed_next[c] = entry.eob;
          burst_next[c] = !entry.eob && burst_limit[c] != 2'd1;
        end
      end
    end
  end

  assign buffer_commit_length = pending_length;

  // Register the decision
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      sequence_number <= '0;
      erdy_owed <= '0;
      pending_action <= ACTION_REFUSE;
      round_robin <= '0;
    end else begin
      sequence_number <= sequence_next;
      erdy_owed <= erdy_owed_next;
      pending_action <= pending_action_next;
      if (!req_valid && !rxd_end && chosen_valid && room) begin
        round_robin <= INDEX_BITS'(chosen);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    pending_context <= pending_context_next;
    pending_length <= pending_length_next;
  end

  // Burst state exists on IN contexts only
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_burst
    if (c % 2 == 1) begin : g_in
      always_ff @(posedge link_clk) begin
        if (link_reset) begin
          sent[c] <= 2'd0;
          burst[c] <= 1'b0;
        end else begin
          sent[c] <= sent_next[c];
          burst[c] <= burst_next[c];
        end
      end

      always_ff @(posedge link_clk) begin
        burst_limit[c] <= burst_limit_next[c];
      end
    end else begin : g_out
      assign sent[c] = 2'd0;
      assign burst[c] = 1'b0;
      assign burst_limit[c] = 2'd0;

      logic unused_burst;
      assign unused_burst = ^{sent_next[c], burst_next[c], burst_limit_next[c]};
    end
  end

  // Register the decision
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      staged <= 1'b0;
    end else begin
      staged <= push;
    end
  end

  always_ff @(posedge link_clk) begin
    if (push) begin
      staged_entry <= entry;
      staged_slot <= entry_slot;
    end
  end

  // Queue responses in decision order, past the queue when it is empty
  assign response_head = response_count != '0 ? response_queue[response_read] : staged_entry;
  assign response_direct = response_load && response_count == '0;
  assign response_pop = response_load && response_count != '0;
  assign response_push = staged && !response_direct;

  always_ff @(posedge link_clk) begin
    if (response_push) begin
      response_queue[response_write] <= staged_entry;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
    end else begin
      if (response_push) begin
        response_write <= response_write == RESPONSE_POINTER_BITS'(RESPONSE_DEPTH - 1) ? '0 : response_write + 1'b1;
      end
      if (response_pop) begin
        response_read <= response_read == RESPONSE_POINTER_BITS'(RESPONSE_DEPTH - 1) ? '0 : response_read + 1'b1;
      end
      response_count <= response_count + RESPONSE_BITS'(response_push) - RESPONSE_BITS'(response_pop);
    end
  end

  // Queue payload reads in the same order
  assign payload_push = staged && staged_entry.kind == TYPE_DP && staged_entry.length != 11'd0;

  always_ff @(posedge link_clk) begin
    if (payload_push) begin
      payload_queue[payload_write] <= '{context_index: staged_entry.context_index, slot: staged_slot,
                                        length: staged_entry.length};
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      payload_write <= '0;
      payload_read <= '0;
      payload_count <= '0;
    end else begin
      if (payload_push) begin
        payload_write <= payload_write == PAYLOAD_POINTER_BITS'(PAYLOAD_DEPTH - 1) ? '0 : payload_write + 1'b1;
      end
      if (payload_pop) begin
        payload_read <= payload_read == PAYLOAD_POINTER_BITS'(PAYLOAD_DEPTH - 1) ? '0 : payload_read + 1'b1;
      end
      payload_count <= payload_count + PAYLOAD_BITS'(payload_push) - PAYLOAD_BITS'(payload_pop);
    end
  end

  // OUT payload assembly
  logic [1:0]        piece;
  logic [2:0][15:0]  assembly;
  logic              store;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      piece <= 2'd0;
    end else if (rxd_valid) begin
      piece <= rxd_last ? 2'd0 : piece + 2'd1;
    end
  end

  always_ff @(posedge link_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rxd_valid && piece == 2'(k)) begin
        assembly[k] <= rxd_data;
      end
    end
  end

  // Write each full word, and the partial last one
  assign store = rxd_valid && (piece == 2'd3 || rxd_last) && pending_action == ACTION_STORE;

  always_comb begin
    buffer_write = '0;
    buffer_write[to_index(pending_context)] = store;
    buffer_write_data[63:48] = rxd_data;
    for (int k = 0; k < 3; k++) begin
      buffer_write_data[16*k +: 16] = piece == 2'(k) ? rxd_data : assembly[k];
    end
  end

  // IN payload reader
  logic              reading;
  logic [2:0]        read_context;
  logic              read_slot;
  logic [6:0]        read_word;
  logic [6:0]        read_last_word;
  logic [1:0]        read_last_piece;
  logic              read_odd;
  logic              read_issue;
  logic              inflight;
  logic [2:0]        inflight_context;
  logic              inflight_final;
  logic [1:0]        inflight_last_piece;
  logic              inflight_odd;
  logic [8:0]        words_minus_one;
  payload_t          payload_head;

  // Two-word prefetch buffer
  logic [1:0][63:0]  word_data;
  logic [1:0]        word_final;
  logic [1:0][1:0]   word_last_piece;
  logic [1:0]        word_odd;
  logic              word_write;
  logic              word_read;
  logic [1:0]        word_count;
  logic [1:0]        word_gate;
  logic [1:0]        word_clk;

  assign payload_head = payload_queue[payload_read];
  assign payload_pop = !reading && payload_count != '0;
  assign words_minus_one = 9'((payload_head.length - 11'd1) >> 1);
  assign read_issue = reading && ({1'b0, word_count} + {2'b0, inflight}) < 3'd2;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      reading <= 1'b0;
      inflight <= 1'b0;
    end else begin
      if (payload_pop) begin
        reading <= 1'b1;
      end else if (read_issue && read_word == read_last_word) begin
        reading <= 1'b0;
      end
      inflight <= read_issue;
    end
  end

  always_ff @(posedge link_clk) begin
    if (payload_pop) begin
      read_context <= payload_head.context_index;
      read_slot <= payload_head.slot;
      read_word <= 7'd0;
      read_last_word <= words_minus_one[8:2];
      read_last_piece <= words_minus_one[1:0];
      read_odd <= payload_head.length[0];
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
    end
    if (read_issue) begin
      inflight_context <= read_context;
      inflight_final <= read_word == read_last_word;
      inflight_last_piece <= read_word == read_last_word ? read_last_piece : 2'd3;
      inflight_odd <= read_odd;
    end
  end

  always_comb begin
    buffer_read = '0;
    buffer_read[to_index(read_context)] = read_issue;
  end

  assign buffer_read_slot = read_slot;
  assign buffer_read_word = read_word;

  // Capture read data in the cycle after the read
  logic              word_write_pointer;
  logic              word_read_pointer;
  logic [1:0]        piece_out;

  assign word_write = inflight;

  for (genvar w = 0; w < 2; w++) begin : g_word
    assign word_gate[w] = word_write && word_write_pointer == 1'(w);

    clock_gate u_word_gate (
      .clk         (link_clk),
      .enable      (word_gate[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk[w]) begin
      stored <= buffer_read_data[to_index(inflight_context)];
    end

    assign word_data[w] = stored;
  end

  always_ff @(posedge link_clk) begin
    if (word_write) begin
      word_final[word_write_pointer] <= inflight_final;
      word_last_piece[word_write_pointer] <= inflight_last_piece;
      word_odd[word_write_pointer] <= inflight_odd;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      word_write_pointer <= 1'b0;
      word_read_pointer <= 1'b0;
      word_count <= 2'd0;
    end else begin
      word_write_pointer <= word_write_pointer ^ word_write;
      word_read_pointer <= word_read_pointer ^ word_read;
      word_count <= word_count + {1'b0, word_write} - {1'b0, word_read};
    end
  end

  // Response port

  assign dp_blocked = (rsp_valid && rsp_type == TYPE_DP) || payload_streaming;
  assign response_load = (!rsp_valid || rsp_ready) && (response_count != '0 || staged)
                         && !(response_head.kind == TYPE_DP && dp_blocked);

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      rsp_valid <= 1'b0;
    end else if (response_load) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (response_load) begin
      rsp_type <= response_head.kind;
      rsp_context <= response_head.context_index;
      rsp_seq <= response_head.seq;
      rsp_nump <= response_head.nump;
      rsp_retry <= response_head.retry;
      rsp_eob <= response_head.eob;
      rsp_length <= response_head.length;
      rsp_done <= response_head.done;
    end
  end

  // IN payload port
  logic              txd_load;
  logic              piece_final;
  logic [15:0]       piece_data;

  assign piece_final = piece_out == word_last_piece[word_read_pointer];
  assign txd_load = payload_streaming && !payload_last_loaded && word_count != 2'd0
                    && (!txd_valid || txd_ready);
  assign word_read = txd_load && piece_final;
  assign piece_data = word_data[word_read_pointer][16*piece_out +: 16];

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      payload_streaming <= 1'b0;
      payload_last_loaded <= 1'b0;
      piece_out <= 2'd0;
      txd_valid <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready && rsp_type == TYPE_DP && rsp_length != 11'd0) begin
        payload_streaming <= 1'b1;
      end else if (txd_valid && txd_ready && txd_last) begin
        payload_streaming <= 1'b0;
        payload_last_loaded <= 1'b0;
      end
      if (txd_load) begin
        txd_valid <= 1'b1;
        piece_out <= piece_final ? 2'd0 : piece_out + 2'd1;
        if (piece_final && word_final[word_read_pointer]) begin
          payload_last_loaded <= 1'b1;
        end
      end else if (txd_ready) begin
        txd_valid <= 1'b0;
      end
    end
  end

  // Zero the upper byte of an odd-length packet
  always_ff @(posedge link_clk) begin
    if (txd_load) begin
      txd_last <= piece_final && word_final[word_read_pointer];
      txd_data[7:0] <= piece_data[7:0];
      txd_data[15:8] <= piece_final && word_final[word_read_pointer] && word_odd[word_read_pointer]
                        ? 8'd0 : piece_data[15:8];
    end
  end

  // Protocol checks
  always_ff @(posedge link_clk) begin
    if (!link_reset) begin
      assert (!(req_valid && rxd_end));
      assert (!(response_push && response_count == RESPONSE_BITS'(RESPONSE_DEPTH) && !response_pop));
      assert (!(payload_push && payload_count == PAYLOAD_BITS'(PAYLOAD_DEPTH)));
    end
  end

endmodule
