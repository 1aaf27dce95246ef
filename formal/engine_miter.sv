// Endpoint engine against release 1.5

module engine_miter #(
  parameter int CONTEXTS = 5
) (
  input  logic                         link_clk,
  input  logic                         link_reset,
  input  logic                         scan_en,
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
  input  logic                         rsp_ready,
  input  logic                         txd_ready,
  input  logic [CONTEXTS-1:0][63:0]    buffer_read_data,
  input  logic [CONTEXTS-1:0][1:0]     buffer_packets,
  input  logic [CONTEXTS-1:0]          buffer_filling,
  input  logic [CONTEXTS-1:0]          buffer_head,
  input  logic [CONTEXTS-1:0][1:0][10:0] buffer_slot_length
);

  typedef struct packed {
    logic                         rsp_valid;
    logic [2:0]                   rsp_type;
    logic [2:0]                   rsp_context;
    logic [4:0]                   rsp_seq;
    logic [1:0]                   rsp_nump;
    logic                         rsp_retry;
    logic [10:0]                  rsp_length;
    logic                         rsp_done;
    logic                         txd_valid;
    logic [15:0]                  txd_data;
    logic                         txd_last;
    logic [CONTEXTS-1:0]          buffer_allocate;
    logic [CONTEXTS-1:0]          buffer_write;
    logic [63:0]                  buffer_write_data;
    logic [CONTEXTS-1:0]          buffer_commit;
    logic [CONTEXTS-1:0]          buffer_abort;
    logic [10:0]                  buffer_commit_length;
    logic [CONTEXTS-1:0][1:0]     buffer_acknowledge;
    logic [CONTEXTS-1:0]          buffer_read;
    logic                         buffer_read_slot;
    logic [6:0]                   buffer_read_word;
  } outputs_t;

  outputs_t current;
  outputs_t previous;

  // Drive both engines from the same inputs
  endpoint_engine #(.CONTEXTS(CONTEXTS)) u_current (
    .link_clk, .link_reset, .scan_en,
    .req_valid, .req_kind, .req_context, .req_seq, .req_nump, .req_retry, .req_length,
    .rxd_valid, .rxd_data, .rxd_last, .rxd_end, .rxd_good,
    .rsp_valid            (current.rsp_valid),
    .rsp_ready,
    .rsp_type             (current.rsp_type),
    .rsp_context          (current.rsp_context),
    .rsp_seq              (current.rsp_seq),
    .rsp_nump             (current.rsp_nump),
    .rsp_retry            (current.rsp_retry),
    .rsp_length           (current.rsp_length),
    .rsp_done             (current.rsp_done),
    .txd_valid            (current.txd_valid),
    .txd_ready,
    .txd_data             (current.txd_data),
    .txd_last             (current.txd_last),
    .buffer_allocate      (current.buffer_allocate),
    .buffer_write         (current.buffer_write),
    .buffer_write_data    (current.buffer_write_data),
    .buffer_commit        (current.buffer_commit),
    .buffer_abort         (current.buffer_abort),
    .buffer_commit_length (current.buffer_commit_length),
    .buffer_acknowledge   (current.buffer_acknowledge),
    .buffer_read          (current.buffer_read),
    .buffer_read_slot     (current.buffer_read_slot),
    .buffer_read_word     (current.buffer_read_word),
    .buffer_read_data, .buffer_packets, .buffer_filling, .buffer_head, .buffer_slot_length
  );

  endpoint_engine_1_5 #(.CONTEXTS(CONTEXTS)) u_previous (
    .link_clk, .link_reset, .scan_en,
    .req_valid, .req_kind, .req_context, .req_seq, .req_nump, .req_retry, .req_length,
    .rxd_valid, .rxd_data, .rxd_last, .rxd_end, .rxd_good,
    .rsp_valid            (previous.rsp_valid),
    .rsp_ready,
    .rsp_type             (previous.rsp_type),
    .rsp_context          (previous.rsp_context),
    .rsp_seq              (previous.rsp_seq),
    .rsp_nump             (previous.rsp_nump),
    .rsp_retry            (previous.rsp_retry),
    .rsp_length           (previous.rsp_length),
    .rsp_done             (previous.rsp_done),
    .txd_valid            (previous.txd_valid),
    .txd_ready,
    .txd_data             (previous.txd_data),
    .txd_last             (previous.txd_last),
    .buffer_allocate      (previous.buffer_allocate),
    .buffer_write         (previous.buffer_write),
    .buffer_write_data    (previous.buffer_write_data),
    .buffer_commit        (previous.buffer_commit),
    .buffer_abort         (previous.buffer_abort),
    .buffer_commit_length (previous.buffer_commit_length),
    .buffer_acknowledge   (previous.buffer_acknowledge),
    .buffer_read          (previous.buffer_read),
    .buffer_read_slot     (previous.buffer_read_slot),
    .buffer_read_word     (previous.buffer_read_word),
    .buffer_read_data, .buffer_packets, .buffer_filling, .buffer_head, .buffer_slot_length
  );

  // Registers that both engines hold
  logic registers_equal;
  logic queue_window_equal;

  assign registers_equal =
      u_current.sequence_number == u_previous.sequence_number
      && u_current.erdy_owed == u_previous.erdy_owed
      && u_current.sent == u_previous.sent
      && u_current.burst == u_previous.burst
      && u_current.in_flight == u_previous.in_flight
      && u_current.pending_context == u_previous.pending_context
      && u_current.pending_action == u_previous.pending_action
      && u_current.pending_length == u_previous.pending_length
      && u_current.round_robin == u_previous.round_robin
      && u_current.staged == u_previous.staged
      && u_current.staged_queue == u_previous.staged_queue
      && u_current.queue_write == u_previous.queue_write
      && u_current.queue_read == u_previous.queue_read
      && u_current.queue_count == u_previous.queue_count
      && u_current.payload_write == u_previous.payload_write
      && u_current.payload_read == u_previous.payload_read
      && u_current.payload_count == u_previous.payload_count
      && u_current.piece == u_previous.piece
      && u_current.assembly == u_previous.assembly
      && u_current.reading == u_previous.reading
      && u_current.inflight == u_previous.inflight
      && u_current.read_context == u_previous.read_context
      && u_current.read_slot == u_previous.read_slot
      && u_current.read_word == u_previous.read_word
      && u_current.read_last_word == u_previous.read_last_word
      && u_current.read_last_piece == u_previous.read_last_piece
      && u_current.read_odd == u_previous.read_odd
      && u_current.inflight_context == u_previous.inflight_context
      && u_current.inflight_final == u_previous.inflight_final
      && u_current.inflight_last_piece == u_previous.inflight_last_piece
      && u_current.inflight_odd == u_previous.inflight_odd
      && u_current.g_word[0].stored == u_previous.g_word[0].stored
      && u_current.g_word[1].stored == u_previous.g_word[1].stored
      && u_current.word_final == u_previous.word_final
      && u_current.word_last_piece == u_previous.word_last_piece
      && u_current.word_odd == u_previous.word_odd
      && u_current.word_write_pointer == u_previous.word_write_pointer
      && u_current.word_read_pointer == u_previous.word_read_pointer
      && u_current.word_count == u_previous.word_count
      && u_current.rsp_valid == u_previous.rsp_valid
      && u_current.payload_streaming == u_previous.payload_streaming
      && u_current.payload_last_loaded == u_previous.payload_last_loaded
      && u_current.payload_context == u_previous.payload_context
      && u_current.piece_out == u_previous.piece_out
      && u_current.txd_valid == u_previous.txd_valid
      && u_current.txd_last == u_previous.txd_last
      && u_current.txd_data == u_previous.txd_data;

  // Compare the queued entries, from the oldest for the count
  always_comb begin
    queue_window_equal = 1'b1;
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < 8; i++) begin
        if (4'(3'(i - u_previous.queue_read[q])) < u_previous.queue_count[q]
            && u_current.queue[q][i] != u_previous.queue[q][i]) begin
          queue_window_equal = 1'b0;
        end
      end
    end
  end

  logic first_cycle = 1'b1;

  always_ff @(posedge link_clk) begin
    first_cycle <= 1'b0;
  end

  // Start both engines from one state, in reset
  always_comb begin
    if (first_cycle) begin
      assume (link_reset);
      assume (registers_equal);
      assume (u_current.burst_limit == u_previous.burst_limit);
      assume (u_current.staged_entry == u_previous.staged_entry);
      assume (u_current.staged_slot == u_previous.staged_slot);
      assume ({u_current.rsp_type, u_current.rsp_context, u_current.rsp_seq, u_current.rsp_nump,
               u_current.rsp_retry, u_current.rsp_length, u_current.rsp_done}
              == {u_previous.rsp_type, u_previous.rsp_context, u_previous.rsp_seq, u_previous.rsp_nump,
                  u_previous.rsp_retry, u_previous.rsp_length, u_previous.rsp_done});
      for (int q = 0; q < 2; q++) begin
        for (int i = 0; i < 8; i++) begin
          assume (u_current.queue[q][i] == u_previous.queue[q][i]);
        end
      end
      for (int i = 0; i < 16; i++) begin
        assume (u_current.payload_queue[i] == u_previous.payload_queue[i]);
      end
    end
  end

  // Take the overflow check of release 1.5 as given
  always_comb begin
    if (!link_reset) begin
      for (int q = 0; q < 2; q++) begin
        assume (!(u_previous.queue_push[q] && u_previous.queue_count[q] == 4'd8 && !u_previous.queue_pop[q]));
      end
    end
  end

  // Compare the outputs, the response fields while a response is valid
  outputs_t current_shown;
  outputs_t previous_shown;

  always_comb begin
    current_shown = current;
    previous_shown = previous;
    if (!current.rsp_valid) begin
      {current_shown.rsp_type, current_shown.rsp_context, current_shown.rsp_seq, current_shown.rsp_nump,
       current_shown.rsp_retry, current_shown.rsp_length, current_shown.rsp_done} = '0;
    end
    if (!previous.rsp_valid) begin
      {previous_shown.rsp_type, previous_shown.rsp_context, previous_shown.rsp_seq, previous_shown.rsp_nump,
       previous_shown.rsp_retry, previous_shown.rsp_length, previous_shown.rsp_done} = '0;
    end
  end

  always_comb begin
    assert (current_shown == previous_shown);
  end

  // Relate the two states, so that induction closes
  always_comb begin
    if (!first_cycle) begin
      assert (u_current.u_queue_invariant.reset_seen);
      assert (registers_equal);
      assert (queue_window_equal);
      for (int i = 0; i < 16; i++) begin
        assert (u_current.payload_queue[i] == u_previous.payload_queue[i]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (!u_previous.burst[c] || u_current.burst_limit[c] == u_previous.burst_limit[c]);
      end
      assert (!u_previous.staged || u_current.staged_entry == u_previous.staged_entry);
      assert (!u_previous.staged || u_current.staged_slot == u_previous.staged_slot);
      assert (!u_previous.rsp_valid
              || {u_current.rsp_type, u_current.rsp_context, u_current.rsp_seq, u_current.rsp_nump,
                  u_current.rsp_retry, u_current.rsp_length, u_current.rsp_done}
                 == {u_previous.rsp_type, u_previous.rsp_context, u_previous.rsp_seq, u_previous.rsp_nump,
                     u_previous.rsp_retry, u_previous.rsp_length, u_previous.rsp_done});
      assert (u_previous.staged == (u_previous.staged_queue != 2'b00));
      assert (!u_previous.staged
              || (u_previous.staged_queue == 2'b11) == (u_previous.staged_entry.kind == 3'd0));
    end
  end

endmodule
