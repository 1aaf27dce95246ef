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
  input  logic [4:0]                   req_nump,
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

  localparam logic [2:0] TYPE_CLEAR_DONE = 3'd0;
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

  // Each queue holds the four answers that the top may have outstanding, and
  // picks only while four places are left. A power of two keeps the read in range.
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_OUT = 0;
  localparam int QUEUE_IN = 1;

  // Data packets in the IN queue, the decision register and the response port,
  // rounded up to a power of two
  localparam int PAYLOAD_DEPTH = 2 * QUEUE_DEPTH;
  localparam int PAYLOAD_BITS = $clog2(PAYLOAD_DEPTH + 1);
  localparam int PAYLOAD_POINTER_BITS = $clog2(PAYLOAD_DEPTH);
  localparam int INDEX_BITS = $clog2(CONTEXTS);

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  context_index;
    logic [4:0]  seq;
    logic [1:0]  nump;
    logic        retry;
    logic [10:0] length;
    logic        done;
  } response_t;

  typedef struct packed {
    logic [2:0]  context_index;
    logic        slot;
    logic [10:0] length;
  } payload_t;

  typedef struct packed {
    logic        stall;
    logic [1:0]  freed;
    logic [4:0]  base;
    logic [1:0]  sent;
    logic        data;
    logic        slot;
    logic [4:0]  seq;
    logic [10:0] length;
    logic        erdy_owed;
    logic        burst;
    logic [4:0]  burst_limit;
  } answer_t;

  // Context state
  logic [CONTEXTS-1:0][4:0] sequence_number;
  logic [CONTEXTS-1:0]      erdy_owed;
  logic [CONTEXTS-1:0][1:0] sent;
  logic [CONTEXTS-1:0]      burst;
  logic [CONTEXTS-1:0][4:0] burst_limit;
  logic [CONTEXTS-1:0][3:0] in_flight;

  // Data packet awaiting its CRC verdict
  logic [2:0]  pending_context;
  logic [1:0]  pending_action;
  logic [10:0] pending_length;

  // Decision results
  logic [CONTEXTS-1:0][4:0] sequence_next;
  logic [CONTEXTS-1:0]      erdy_owed_next;
  logic [CONTEXTS-1:0][1:0] sent_next;
  logic [CONTEXTS-1:0]      burst_next;
  logic [CONTEXTS-1:0][4:0] burst_limit_next;
  logic [CONTEXTS-1:0]      in_flight_add;
  logic [CONTEXTS-1:0]      in_flight_sub;
  logic [2:0]               pending_context_next;
  logic [1:0]               pending_action_next;
  logic [10:0]              pending_length_next;
  logic                     push;
  response_t                entry;
  logic                     entry_slot;
  logic [1:0]               entry_queue;

  // Candidates for ERDY, burst packets and the NRDY that closes a burst
  logic [CONTEXTS-1:0]      unsent_held;
  logic [CONTEXTS-1:0]      idle;
  logic [CONTEXTS-1:0]      candidate;
  logic [2:0]               chosen;
  logic                     chosen_valid;
  logic [INDEX_BITS-1:0]    round_robin;
  logic [1:0]               room;

  // Response queues, OUT contexts and IN contexts
  response_t                 queue [2][QUEUE_DEPTH];
  logic [1:0][QUEUE_POINTER_BITS-1:0] queue_write;
  logic [1:0][QUEUE_POINTER_BITS-1:0] queue_read;
  logic [1:0][QUEUE_BITS-1:0] queue_count;
  logic [1:0]                queue_filled;
  logic [1:0]                queue_front_marker;
  logic                      queue_front_data;
  logic [1:0]                room_unstaged;
  logic [1:0]                room_staged;
  response_t [1:0]           queue_head;
  logic [1:0]                queue_head_valid;
  logic [1:0]                queue_marker;
  logic                      queue_head_data;
  logic [1:0]                queue_offer;
  logic [1:0]                queue_take;
  logic [1:0]                queue_loaded;
  logic [1:0]                queue_pop;
  logic [1:0]                queue_push;
  logic [1:0]                queue_rise;
  logic [1:0]                queue_fall;
  logic                      marker_take;

  logic                      port_free;
  logic                      response_load;
  response_t                 response_head;
  logic                      dp_blocked;
  logic                      payload_streaming;
  logic                      payload_last_loaded;
  logic [2:0]                payload_context;
  logic                      payload_end;
  logic                      empty_taken;
  logic [2:0]                finished_context;

  // Decision register
  logic                      staged;
  response_t                 staged_entry;
  logic                      staged_slot;
  logic [1:0]                staged_queue;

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
  // An open burst whose next packet is not held offers its NRDY once the
  // context has no data packet left to send on txd.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      unsent_held[c] = sent[c] < buffer_packets[c];
      idle[c] = in_flight[c] == 4'd0;
      if (c % 2 == 0) begin
        candidate[c] = erdy_owed[c] & (({1'b0, buffer_packets[c]} + {2'b0, buffer_filling[c]}) < 3'd2);
      end else begin
        candidate[c] = (erdy_owed[c] & unsent_held[c]) | (burst[c] & (unsent_held[c] | idle[c]));
      end
    end
  end

  // Pick the next ready context after the last one served
  always_comb begin
    chosen = 3'd0;
    chosen_valid = 1'b0;
    for (int k = 1; k <= CONTEXTS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!chosen_valid && candidate[c] && room[c % 2] && 32'(round_robin) == (c + CONTEXTS - k) % CONTEXTS) begin
          chosen = 3'(c);
          chosen_valid = 1'b1;
        end
      end
    end
  end

  // Leave room for four answers beyond the queue and the decision register
  for (genvar q = 0; q < 2; q++) begin : g_room
    assign room[q] = staged_queue[q] ? room_staged[q] : room_unstaged[q];
  end

  // Decide an IN request for every context at once, ahead of the select
  answer_t [CONTEXTS-1:0] answer;

  always_comb begin
    logic [4:0] distance;
    logic [1:0] held;
    logic [1:0] freed;
    logic [1:0] offset;
    logic [1:0] sent_left;
    logic [1:0] target;
    logic [1:0] skipped;
    logic       head;

    for (int k = 0; k < CONTEXTS; k++) begin
      distance = 5'd0;
      held = 2'd0;
      freed = 2'd0;
      offset = 2'd0;
      sent_left = 2'd0;
      target = 2'd0;
      skipped = 2'd0;
      head = 1'b0;
      answer[k] = '0;
      if (k % 2 == 1) begin
        distance = req_seq - sequence_number[k];
        held = buffer_packets[k];

        // Free the slots of acknowledged packets
        freed = distance[1:0] > held ? held : distance[1:0];
        held = held - freed;
        head = buffer_head[k] ^ freed[0];
        offset = distance[1:0] - freed;
        sent_left = sent[k] > freed ? sent[k] - freed : 2'd0;
        target = req_retry || offset > sent_left ? offset : sent_left;
        skipped = target - offset;

        answer[k].stall = distance > 5'd2;
        answer[k].freed = freed;
        answer[k].base = sequence_number[k] + {3'd0, freed};
        answer[k].sent = sent_left;
        answer[k].erdy_owed = erdy_owed[k];
        answer[k].burst = burst[k];
        answer[k].burst_limit = burst_limit[k];

        // Answer with the target packet, else with NRDY
        if (req_nump != 5'd0) begin
          answer[k].slot = head ^ target[0];
          answer[k].seq = req_seq + {3'd0, skipped};
          answer[k].length = buffer_slot_length[k][head ^ target[0]];
          if (target < held && {3'd0, skipped} < req_nump) begin
            answer[k].data = 1'b1;
            answer[k].sent = target + 2'd1;
            answer[k].erdy_owed = 1'b0;
            answer[k].burst_limit = req_nump - 5'd1 - {3'd0, skipped};
            answer[k].burst = answer[k].burst_limit != 5'd0;
          end else begin
            answer[k].erdy_owed = 1'b1;
            answer[k].burst = 1'b0;
          end
        end
      end
    end
  end

  // Check a data header against every context at once
  logic [CONTEXTS-1:0] header_match;
  logic [CONTEXTS-1:0] slot_free;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      header_match[k] = req_seq == sequence_number[k];
      slot_free[k] = {1'b0, buffer_packets[k]} + {2'b0, buffer_filling[k]} < 3'd2;
    end
  end

  // Endpoint decision
  always_comb begin
    logic [INDEX_BITS-1:0] c;
    logic        slot;
    logic [1:0]  packets;

    c = '0;
    slot = 1'b0;
    packets = 2'd0;
    sequence_next = sequence_number;
    erdy_owed_next = erdy_owed;
    sent_next = sent;
    burst_next = burst;
    burst_limit_next = burst_limit;
    in_flight_add = '0;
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
          end else if (!header_match[c]) begin
            pending_action_next = ACTION_MISMATCH;
          end else if (slot_free[c]) begin
            pending_action_next = ACTION_STORE;
          end else begin
            pending_action_next = ACTION_NO_SLOT;
          end
          for (int k = 0; k < CONTEXTS; k++) begin
            buffer_allocate[k] = k % 2 == 0 && 32'(req_context) == k && header_match[k] && slot_free[k];
          end
        end

        KIND_REQUEST: begin
          push = req_nump != 5'd0;
          if (!in_range(req_context) || !req_context[0] || answer[c].stall) begin
            entry.kind = TYPE_STALL;
          end else begin
            entry.kind = answer[c].data ? TYPE_DP : TYPE_NRDY;
            if (answer[c].data) begin
              entry.seq = answer[c].seq;
              entry.length = answer[c].length;
              entry_slot = answer[c].slot;
            end
          end

          // Write the state of the addressed context alone
          for (int k = 0; k < CONTEXTS; k++) begin
            if (k % 2 == 1 && 32'(req_context) == k && !answer[k].stall) begin
              buffer_acknowledge[k] = answer[k].freed;
              sequence_next[k] = answer[k].base;
              sent_next[k] = answer[k].sent;
              erdy_owed_next[k] = answer[k].erdy_owed;
              burst_next[k] = answer[k].burst;
              burst_limit_next[k] = answer[k].burst_limit;
              in_flight_add[k] = answer[k].data;
            end
          end
        end

        KIND_CLEAR: begin
          push = 1'b1;
          entry.kind = TYPE_CLEAR_DONE;
          if (in_range(req_context)) begin
            sequence_next[c] = 5'd0;
            erdy_owed_next[c] = 1'b0;
            sent_next[c] = 2'd0;
            burst_next[c] = 1'b0;
          end
        end

        KIND_CLEAR_ALL: begin
          push = 1'b1;
          entry.kind = TYPE_CLEAR_DONE;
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

    end else if (chosen_valid) begin
      // Send an owed ERDY, the next packet of a burst or the NRDY that closes it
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
        end else if (unsent_held[c]) begin
          slot = buffer_head[c] ^ sent[c][0];
          entry.kind = TYPE_DP;
          entry_slot = slot;
          entry.length = buffer_slot_length[c][slot];
          sent_next[c] = sent[c] + 2'd1;
          burst_limit_next[c] = burst_limit[c] - 5'd1;
          burst_next[c] = burst_limit[c] != 5'd1;
          in_flight_add[c] = 1'b1;
        end else begin
          entry.kind = TYPE_NRDY;
          entry.seq = 5'd0;
          erdy_owed_next[c] = 1'b1;
          burst_next[c] = 1'b0;
        end
      end
    end
  end

  // Route clears to both queues, so that the clear done leaves behind every older response
  assign entry_queue = entry.kind == TYPE_CLEAR_DONE ? 2'b11
                     : entry.context_index[0] ? 2'b10 : 2'b01;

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
      if (!req_valid && !rxd_end && chosen_valid) begin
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

      // Count the data packets decided and not yet sent on txd
      always_ff @(posedge link_clk) begin
        if (link_reset) begin
          in_flight[c] <= 4'd0;
        end else begin
          in_flight[c] <= in_flight[c] + 4'(in_flight_add[c]) - 4'(in_flight_sub[c]);
        end
      end
    end else begin : g_out
      assign sent[c] = 2'd0;
      assign burst[c] = 1'b0;
      assign burst_limit[c] = 5'd0;
      assign in_flight[c] = 4'd0;

      logic unused_burst;
      assign unused_burst = ^{sent_next[c], burst_next[c], burst_limit_next[c], in_flight_add[c],
                              in_flight_sub[c]};
    end
  end

  // Register the decision
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      staged <= 1'b0;
      staged_queue <= 2'b00;
    end else begin
      staged <= push;
      staged_queue <= push ? entry_queue : 2'b00;
    end
  end

  always_ff @(posedge link_clk) begin
    if (push) begin
      staged_entry <= entry;
      staged_slot <= entry_slot;
    end
  end

  // Queue responses in decision order, past the queue when it is empty
  // Keep whether each queue is filled, its room and the kind of its oldest entry in registers beside the
  // count, so that the take waits on neither the count nor the read multiplexer. A clear done is the only
  // entry that is staged for both queues at once.
  for (genvar q = 0; q < 2; q++) begin : g_queue
    response_t front_next;

    assign queue_head[q] = queue_filled[q] ? queue[q][queue_read[q]] : staged_entry;
    assign queue_head_valid[q] = queue_filled[q] || staged_queue[q];
    assign queue_marker[q] = queue_filled[q] ? queue_front_marker[q] : &staged_queue;
    assign queue_loaded[q] = queue_take[q] || marker_take;
    assign queue_pop[q] = queue_loaded[q] && queue_filled[q];
    assign queue_push[q] = staged_queue[q] && !(queue_loaded[q] && !queue_filled[q]);

    assign queue_rise[q] = queue_push[q] && !queue_pop[q];
    assign queue_fall[q] = queue_pop[q] && !queue_push[q];

    // Find the entry that heads the queue next
    // With one entry left, the entry after it is the one being pushed in the same cycle.
    assign front_next = queue_pop[q] && queue_count[q] != QUEUE_BITS'(1)
                        ? queue[q][QUEUE_POINTER_BITS'(queue_read[q] + 1'b1)] : staged_entry;

    always_ff @(posedge link_clk) begin
      if (queue_push[q]) begin
        queue[q][queue_write[q]] <= staged_entry;
      end
      if (queue_pop[q] || !queue_filled[q]) begin
        queue_front_marker[q] <= front_next.kind == TYPE_CLEAR_DONE;
      end
    end

    if (q == QUEUE_IN) begin : g_front_data
      always_ff @(posedge link_clk) begin
        if (queue_pop[q] || !queue_filled[q]) begin
          queue_front_data <= front_next.kind == TYPE_DP;
        end
      end
    end

    always_ff @(posedge link_clk) begin
      if (link_reset) begin
        queue_write[q] <= '0;
        queue_read[q] <= '0;
        queue_count[q] <= '0;
        queue_filled[q] <= 1'b0;
        room_unstaged[q] <= 1'b1;
        room_staged[q] <= 1'b1;
      end else begin
        queue_write[q] <= queue_write[q] + QUEUE_POINTER_BITS'(queue_push[q]);
        queue_read[q] <= queue_read[q] + QUEUE_POINTER_BITS'(queue_pop[q]);

        // Step the count and its flags by one, from values ready before the take
        if (queue_rise[q]) begin
          queue_count[q] <= queue_count[q] + QUEUE_BITS'(1);
          queue_filled[q] <= 1'b1;
          room_unstaged[q] <= room_staged[q];
          room_staged[q] <= queue_count[q] <= QUEUE_BITS'(QUEUE_DEPTH - 7);
        end else if (queue_fall[q]) begin
          queue_count[q] <= queue_count[q] - QUEUE_BITS'(1);
          queue_filled[q] <= queue_count[q] != QUEUE_BITS'(1);
          room_unstaged[q] <= queue_count[q] <= QUEUE_BITS'(QUEUE_DEPTH - 4);
          room_staged[q] <= room_unstaged[q];
        end
      end
    end
  end

  // Offer OUT answers first, since they carry no payload
  // A clear done leaves only when it heads both queues, and both copies go together.
  assign queue_offer[QUEUE_OUT] = queue_head_valid[QUEUE_OUT] && !queue_marker[QUEUE_OUT];
  assign queue_offer[QUEUE_IN] = queue_head_valid[QUEUE_IN] && !queue_marker[QUEUE_IN]
                                 && !(queue_head_data && dp_blocked);
  assign queue_head_data = queue_filled[QUEUE_IN] ? queue_front_data : staged_entry.kind == TYPE_DP;
  assign port_free = !rsp_valid || rsp_ready;
  assign queue_take[QUEUE_OUT] = port_free && queue_offer[QUEUE_OUT];
  assign queue_take[QUEUE_IN] = port_free && !queue_offer[QUEUE_OUT] && queue_offer[QUEUE_IN];
  assign marker_take = port_free && queue_marker[QUEUE_OUT] && queue_marker[QUEUE_IN];
  assign response_load = |queue_take || marker_take;
  assign response_head = queue_take[QUEUE_IN] ? queue_head[QUEUE_IN] : queue_head[QUEUE_OUT];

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
        payload_write <= payload_write + 1'b1;
      end
      if (payload_pop) begin
        payload_read <= payload_read + 1'b1;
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

  // Keep the context of the streaming packet
  // rsp_context moves on to the next response while the payload streams.
  always_ff @(posedge link_clk) begin
    if (rsp_valid && rsp_ready && rsp_type == TYPE_DP && rsp_length != 11'd0) begin
      payload_context <= rsp_context;
    end
  end

  // Retire a data packet at its last word, or at its response when it is empty
  // The two never meet, because dp_blocked keeps a data packet out of rsp_* while a payload streams.
  assign payload_end = txd_valid && txd_ready && txd_last;
  assign empty_taken = rsp_valid && rsp_ready && rsp_type == TYPE_DP && rsp_length == 11'd0;
  assign finished_context = payload_end ? payload_context : rsp_context;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      in_flight_sub[k] = (payload_end || empty_taken) && 32'(finished_context) == k;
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
  // The queue's flags are compared with its count only once a reset has set both, because a bench that
  // starts from random register values can clock the engine before its reset arrives.
  bit queue_checked = 1'b0;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      queue_checked <= 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset) begin
      assert (!(req_valid && rxd_end));
      for (int q = 0; q < 2; q++) begin
        assert (!(queue_push[q] && queue_count[q] == QUEUE_BITS'(QUEUE_DEPTH) && !queue_pop[q]));
      end
    end
    if (!link_reset && queue_checked) begin
      for (int q = 0; q < 2; q++) begin
        assert (queue_filled[q] == (queue_count[q] != '0));
        assert (room_unstaged[q] == (queue_count[q] <= QUEUE_BITS'(QUEUE_DEPTH - 5)));
        assert (room_staged[q] == (queue_count[q] <= QUEUE_BITS'(QUEUE_DEPTH - 6)));
        assert (!queue_filled[q]
                || queue_front_marker[q] == (queue[q][queue_read[q]].kind == TYPE_CLEAR_DONE));
      end
      assert (!queue_filled[QUEUE_IN]
              || queue_front_data == (queue[QUEUE_IN][queue_read[QUEUE_IN]].kind == TYPE_DP));
      assert (!(staged && staged_queue == 2'b00));
      assert (!staged || (staged_queue == 2'b11) == (staged_entry.kind == TYPE_CLEAR_DONE));
      assert (!(payload_push && payload_count == PAYLOAD_BITS'(PAYLOAD_DEPTH)));
      for (int k = 1; k < CONTEXTS; k += 2) begin
        assert (!(in_flight_add[k] && !in_flight_sub[k] && in_flight[k] == 4'd15));
        assert (!(in_flight_sub[k] && in_flight[k] == 4'd0));
      end
      assert (!(push && entry.kind == TYPE_NRDY && entry.context_index[0] && !entry.done
                && in_flight[to_index(entry.context_index)] != 4'd0));
    end
  end

endmodule
