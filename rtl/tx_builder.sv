// Link transmit builder

module tx_builder #(
  parameter int CONTEXTS = 5
) (
  input  logic              link_clk,
  input  logic              link_reset_n,
  input  logic              scan_en,

  // Link transmit stream
  output logic              link_tx_valid,
  output logic              link_tx_last,
  output logic [15:0]       link_tx_data,
  input  logic              link_tx_ready,

  // Partition responses and payload
  input  logic [3:0]        part_rsp_valid,
  output logic [3:0]        part_rsp_ready,
  input  logic [3:0][2:0]   part_rsp_type,
  input  logic [3:0][2:0]   part_rsp_context,
  input  logic [3:0][4:0]   part_rsp_seq,
  input  logic [3:0][1:0]   part_rsp_nump,
  input  logic [3:0]        part_rsp_retry,
  input  logic [3:0][10:0]  part_rsp_length,
  input  logic [3:0]        part_rsp_done,
  input  logic [3:0]        part_txd_valid,
  output logic [3:0]        part_txd_ready,
  input  logic [3:0][15:0]  part_txd_data,
  input  logic [3:0]        part_txd_last,

  // Control endpoint responses and payload
  input  logic              ctrl_rsp_valid,
  output logic              ctrl_rsp_ready,
  input  logic [2:0]        ctrl_rsp_type,
  input  logic              ctrl_rsp_dir,
  input  logic [4:0]        ctrl_rsp_seq,
  input  logic [1:0]        ctrl_rsp_nump,
  input  logic              ctrl_rsp_retry,
  input  logic [10:0]       ctrl_rsp_length,
  input  logic              ctrl_txd_valid,
  output logic              ctrl_txd_ready,
  input  logic [15:0]       ctrl_txd_data,
  input  logic              ctrl_txd_last,

  // Receive parser
  input  logic              stall_valid,
  output logic              stall_ready,
  input  logic [3:0]        stall_endpoint,
  input  logic              stall_dir,
  output logic [3:0]        answer_done,
  output logic              ctrl_answer_done,

  // Control endpoint clears and halts
  output logic [3:0]        clear_done,
  input  logic [3:0][CONTEXTS-1:0] endpoint_halt,
  input  logic [3:0][CONTEXTS-1:0] halt_next,
  output logic [3:0]        park_answer
);

  localparam int OUT_CONTEXTS = (CONTEXTS + 1) / 2;
  localparam int IN_CONTEXTS  = CONTEXTS / 2;
  localparam int SOURCES = 6;
  localparam int SOURCE_CTRL = 4;
  localparam int SOURCE_STALL = 5;
  localparam int FIFO_DEPTH = 4;

  // Hold back only the parked packet's own endpoint in the smaller builds.
  // The five-context base keeps 2.0's hold of every IN answer of the
  // partition, because its netlists are released.
  localparam bit HOLD_OWN_ENDPOINT = CONTEXTS != 5;

  // Header packets that may pass one waiting data packet
  localparam logic [2:0] PASS_LIMIT = 3'd4;

  localparam logic [2:0] TYPE_CLEAR_DONE = 3'd0;
  localparam logic [2:0] TYPE_DP    = 3'd1;
  localparam logic [2:0] TYPE_STALL = 3'd6;

  // Register partition responses
  logic [3:0]        rsp_valid_q;
  logic [3:0][2:0]   rsp_type_q;
  logic [3:0][2:0]   rsp_context_q;
  logic [3:0][4:0]   rsp_seq_q;
  logic [3:0][1:0]   rsp_nump_q;
  logic [3:0]        rsp_retry_q;
  logic [3:0][10:0]  rsp_length_q;
  logic [3:0]        rsp_done_q;
  logic [3:0]        rsp_ready_q;
  logic [3:0]        rsp_taken_d1;
  logic [3:0]        rsp_taken_d2;

  always_ff @(posedge link_clk) begin
    rsp_type_q <= part_rsp_type;
    rsp_context_q <= part_rsp_context;
    rsp_seq_q <= part_rsp_seq;
    rsp_nump_q <= part_rsp_nump;
    rsp_retry_q <= part_rsp_retry;
    rsp_length_q <= part_rsp_length;
    rsp_done_q <= part_rsp_done;
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      rsp_valid_q <= 4'b0;
      rsp_taken_d1 <= 4'b0;
      rsp_taken_d2 <= 4'b0;
    end else begin
      rsp_valid_q <= part_rsp_valid;
      rsp_taken_d1 <= rsp_ready_q;
      rsp_taken_d2 <= rsp_taken_d1;
    end
  end

  assign part_rsp_ready = rsp_ready_q & {4{link_reset_n}};

  // Register partition payload words
  logic [3:0]        txd_valid_q;
  logic [3:0][15:0]  txd_data_q;
  logic [3:0]        txd_last_q;
  logic [3:0]        txd_ready_q;
  logic [3:0]        txd_ready_d1;

  always_ff @(posedge link_clk) begin
    txd_data_q <= part_txd_data;
    txd_last_q <= part_txd_last;
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      txd_valid_q <= 4'b0;
      txd_ready_d1 <= 4'b0;
    end else begin
      txd_valid_q <= part_txd_valid;
      txd_ready_d1 <= txd_ready_q;
    end
  end

  assign part_txd_ready = txd_ready_q & {4{link_reset_n}};

  // Park one data packet per partition
  // A data packet is taken off the partition's port at once and waits here,
  // so that the OUT answers queued behind it in the partition are not held up.
  // After a zero-length packet the partition can offer its next data packet
  // at once, and that one waits at the port until the park is empty.
  logic [3:0]         park_valid;
  logic [3:0][2:0]    park_context;
  logic [3:0][4:0]    park_seq;
  logic [3:0][10:0]   park_length;
  logic [3:0]         park_done;
  logic [3:0]         park_select;
  logic [3:0]         park_load;
  logic [3:0]         park_grant;
  logic [3:0]         park_drop;

  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (park_load[p]) begin
        park_context[p] <= rsp_context_q[p];
        park_seq[p] <= rsp_seq_q[p];
        park_length[p] <= rsp_length_q[p];
        park_done[p] <= rsp_done_q[p];
      end
    end
  end

  assign park_answer = park_valid & park_done;

  // Keep a copy of park_valid for the field select, to take that load off the request path
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      park_valid <= 4'b0;
      park_select <= 4'b0;
    end else begin
      park_valid <= (park_valid & ~park_grant & ~park_drop) | (park_load & ~grant[3:0]);
      park_select <= (park_valid & ~park_grant & ~park_drop) | (park_load & ~grant[3:0]);
    end
  end

  // Collect response requests
  // Mask a partition for three cycles after its ready pulse, because the
  // boundary register can still show the response just taken.
  logic [3:0]         fresh;
  logic [3:0]         fresh_dp;
  logic [3:0]         held_back;
  logic [3:0]         drop;
  logic [3:0]         fresh_halted;
  logic [3:0]         rsp_halted_q;
  logic [3:0]         park_halted;
  logic [3:0][7:0]    halted_next;
  logic [3:0]         quiet;
  logic [3:0]         discard;
  logic [3:0]         discard_start;
  logic [3:0]         discard_end;
  logic [3:0][7:0]    halted;
  logic [SOURCES-1:0] owner;
  logic [SOURCES-1:0] short_request;
  logic [SOURCES-1:0] long_request;

  // Look the halt bit up from its next value, to keep it off the grant path
  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      rsp_halted_q[p] <= halted_next[p][part_rsp_context[p]];
      park_halted[p] <= halted_next[p][park_load[p] ? rsp_context_q[p] : park_context[p]];
    end
  end

  // Hold back the IN responses and the clear done of a partition while its
  // parked data packet waits, because they could otherwise pass the packet on
  // the link. The OUT answers of the partition still go ahead. With
  // HOLD_OWN_ENDPOINT the other IN endpoints' answers go ahead too, since
  // order between endpoints is free on the link.
  // A halted context's responses that answer no request (burst packets, the NRDY that ends a burst, ERDY)
  // are taken without a grant and never sent. A data packet waits for its port's payload to be free.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      halted[p] = 8'(endpoint_halt[p]);
      halted_next[p] = 8'(halt_next[p]);
      fresh[p] = rsp_valid_q[p] && !rsp_ready_q[p] && !rsp_taken_d1[p] && !rsp_taken_d2[p];
      fresh_halted[p] = rsp_halted_q[p] && !rsp_done_q[p] && rsp_type_q[p] != TYPE_CLEAR_DONE;
      fresh_dp[p] = fresh[p] && rsp_type_q[p] == TYPE_DP && !fresh_halted[p];
      quiet[p] = fresh[p] && fresh_halted[p]
                 && !(rsp_type_q[p] == TYPE_DP && (discard[p] || owner[p] || (park_valid[p] && park_length[p] != 11'd0)));
      park_drop[p] = park_valid[p] && !park_done[p] && park_halted[p];
      if (HOLD_OWN_ENDPOINT) begin
        held_back[p] = park_valid[p] && rsp_context_q[p] == park_context[p];
      end else begin
        held_back[p] = park_valid[p] && rsp_context_q[p][0];
      end
      drop[p] = fresh[p] && rsp_type_q[p] == TYPE_CLEAR_DONE && !park_valid[p];
      short_request[p] = fresh[p] && rsp_type_q[p] != TYPE_CLEAR_DONE && rsp_type_q[p] != TYPE_DP && !held_back[p]
                         && !fresh_halted[p];
      long_request[p] = (park_valid[p] || fresh_dp[p]) && !park_drop[p];
    end
    short_request[SOURCE_CTRL] = ctrl_rsp_valid && ctrl_rsp_type != TYPE_DP;
    short_request[SOURCE_STALL] = stall_valid;
    long_request[SOURCE_CTRL] = ctrl_rsp_valid && ctrl_rsp_type == TYPE_DP;
    long_request[SOURCE_STALL] = 1'b0;
  end

  // Split header packets from data packets
  // A data packet is granted only once the payload of the previous one has
  // arrived, so that header packets that come in meanwhile still go first.
  logic [SOURCES-1:0] long_ready;
  logic [2:0]         pass_count;
  logic               short_first;
  logic               stream_valid;

  assign long_ready = stream_valid ? '0 : long_request;
  assign short_first = |short_request && !(|long_ready && pass_count == PASS_LIMIT);

  // Arbitrate round-robin within each class
  function automatic logic [SOURCES-1:0] pick(input logic [SOURCES-1:0] requests, input logic [2:0] last);
    logic [SOURCES-1:0] after;
    logic [SOURCES-1:0] candidates;
    for (int s = 0; s < SOURCES; s++) begin
      after[s] = 3'(s) > last;
    end
    candidates = |(requests & after) ? requests & after : requests;
    return candidates & (~candidates + SOURCES'(1));
  endfunction

  logic                  next_valid;
  logic [2:0]            last_short;
  logic [2:0]            last_long;
  logic [SOURCES-1:0]    short_grant;
  logic [SOURCES-1:0]    long_grant;
  logic [SOURCES-1:0]    grant;
  logic                  grant_any;

  assign short_grant = pick(short_request, last_short);
  assign long_grant = pick(long_ready, last_long);
  assign grant = !link_reset_n || next_valid ? '0 : short_first ? short_grant : long_grant;

  assign grant_any = link_reset_n && !next_valid && (|short_request || |long_ready);
  assign park_grant = grant[3:0] & park_valid & {4{!short_first}};
  assign park_load = fresh_dp & ~park_valid;
  assign ctrl_rsp_ready = grant[SOURCE_CTRL];
  assign stall_ready = grant[SOURCE_STALL];

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      last_short <= 3'd0;
      last_long <= 3'd0;
      pass_count <= 3'd0;
    end else if (grant_any) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s] && short_first) begin
          last_short <= 3'(s);
        end
        if (grant[s] && !short_first) begin
          last_long <= 3'(s);
        end
      end
      if (!short_first) begin
        pass_count <= 3'd0;
      end else if (|long_request) begin
        pass_count <= pass_count + 3'd1;
      end
    end
  end

  // Take responses off the partition ports
  // A data packet granted straight from the port is parked in the same cycle,
  // and the park stays empty. A clear done is taken without sending it.
  logic [3:0] port_take;

  assign port_take = (grant[3:0] & ~park_grant) | drop | park_load | quiet;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      rsp_ready_q <= 4'b0;
      answer_done <= 4'b0;
      clear_done <= 4'b0;
    end else begin
      rsp_ready_q <= port_take;
      answer_done <= port_take & rsp_done_q;
      clear_done <= drop;
    end
  end

  // Select the data packet of each partition
  logic [3:0][2:0]    long_context;
  logic [3:0][4:0]    long_seq;
  logic [3:0][10:0]   long_length;
  logic [SOURCES-1:0] long_payload;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      long_context[p] = park_select[p] ? park_context[p] : rsp_context_q[p];
      long_seq[p] = park_select[p] ? park_seq[p] : rsp_seq_q[p];
      long_length[p] = park_select[p] ? park_length[p] : rsp_length_q[p];
      long_payload[p] = long_length[p] != 11'd0;
    end
    long_payload[SOURCE_CTRL] = ctrl_rsp_length != 11'd0;
    long_payload[SOURCE_STALL] = 1'b0;
  end

  // Build the header words of both classes
  // Device packets carry eob 0, because an IN burst ends after its payload.
  function automatic logic [3:0] endpoint_of(input int partition, input logic [2:0] context_index);
    if (context_index[0]) begin
      return 4'(partition * IN_CONTEXTS + 1) + {2'b0, context_index[2:1]};
    end
    return 4'(partition * OUT_CONTEXTS + 1) + {2'b0, context_index[2:1]};
  endfunction

  logic [15:0] short_word0;
  logic [15:0] short_word1;
  logic [15:0] long_word0;
  logic [15:0] long_word1;
  logic [15:0] granted_word0;
  logic [15:0] granted_word1;

  always_comb begin
    short_word0 = 16'h0;
    short_word1 = 16'h0;
    long_word0 = 16'h0;
    long_word1 = 16'h0;
    for (int p = 0; p < 4; p++) begin
      if (short_grant[p]) begin
        short_word0 = {1'b0, rsp_type_q[p], endpoint_of(p, rsp_context_q[p]), rsp_context_q[p][0],
                       rsp_retry_q[p], 1'b0, rsp_seq_q[p]};
        short_word1 = {3'b0, rsp_nump_q[p], rsp_length_q[p]};
      end
      if (long_grant[p]) begin
        long_word0 = {1'b0, TYPE_DP, endpoint_of(p, long_context[p]), long_context[p][0],
                      1'b0, 1'b0, long_seq[p]};
        long_word1 = {5'b0, long_length[p]};
      end
    end
    if (short_grant[SOURCE_CTRL]) begin
      short_word0 = {1'b0, ctrl_rsp_type, 4'd0, ctrl_rsp_dir, ctrl_rsp_retry, 1'b0, ctrl_rsp_seq};
      short_word1 = {3'b0, ctrl_rsp_nump, ctrl_rsp_length};
    end
    if (short_grant[SOURCE_STALL]) begin
      short_word0 = {1'b0, TYPE_STALL, stall_endpoint, stall_dir, 7'b0};
    end
    if (long_grant[SOURCE_CTRL]) begin
      long_word0 = {1'b0, ctrl_rsp_type, 4'd0, ctrl_rsp_dir, 2'b0, ctrl_rsp_seq};
      long_word1 = {3'b0, ctrl_rsp_nump, ctrl_rsp_length};
    end
    granted_word0 = short_first ? short_word0 : long_word0;
    granted_word1 = short_first ? short_word1 : long_word1;
  end

  // Hold the next packet
  logic        next_clk;
  logic [15:0] next_word0;
  logic [15:0] next_word1;
  logic        next_dp;

  clock_gate u_next_gate (
    .clk         (link_clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word0 <= granted_word0;
    next_word1 <= granted_word1;
    next_dp <= !short_first;
  end

  // Track the source of the payload in flight
  // Only one data packet is granted at a time, so one entry is enough.
  logic [SOURCES-1:0]       stream_source;
  logic                     stream_pop;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      stream_valid <= 1'b0;
    end else if (stream_valid) begin
      stream_valid <= !stream_pop;
    end else begin
      stream_valid <= !short_first && |(grant & long_payload);
    end
  end

  always_ff @(posedge link_clk) begin
    if (!stream_valid) begin
      stream_source <= grant;
    end
  end

  assign owner = stream_valid ? stream_source : '0;

  // Buffer payload words
  logic [FIFO_DEPTH-1:0][15:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [FIFO_DEPTH-1:0]       fifo_write;
  logic [FIFO_DEPTH-1:0]       fifo_read;
  logic [15:0]                 head_data;
  logic                        head_last;
  logic [2:0]                  fifo_count;
  logic                        fifo_push;
  logic [15:0]                 fifo_push_data;
  logic                        fifo_push_last;
  logic                        fifo_pop;
  logic [3:0]                  txd_arrival;

  // A word crossed the pins in the cycle before it shows here, where valid and ready were both 1.
  assign txd_arrival = txd_valid_q & txd_ready_d1 & owner[3:0];
  assign ctrl_txd_ready = link_reset_n && owner[SOURCE_CTRL] && fifo_count != 3'(FIFO_DEPTH);

  always_comb begin
    fifo_push = (ctrl_txd_valid && ctrl_txd_ready) || |txd_arrival;
    fifo_push_data = ctrl_txd_data;
    fifo_push_last = ctrl_txd_last;
    for (int p = 0; p < 4; p++) begin
      if (owner[p]) begin
        fifo_push_data = txd_data_q[p];
        fifo_push_last = txd_last_q[p];
      end
    end
  end

  assign stream_pop = fifo_push && fifo_push_last;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      fifo_write <= FIFO_DEPTH'(1);
      fifo_read <= FIFO_DEPTH'(1);
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= {fifo_write[FIFO_DEPTH-2:0], fifo_write[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_push && fifo_write[i]) begin
        fifo_data[i] <= fifo_push_data;
        fifo_last[i] <= fifo_push_last;
      end
    end
  end

  // Keep a copy of the head word in its own register
  // The CRC step and the payload word then start from a flop instead of the
  // read multiplexer, which is the critical path into the CRC.
  // Select the word for both outcomes of the pop, and the pop last
  logic [FIFO_DEPTH-1:0] read_rotated;

  assign read_rotated = {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};

  always_ff @(posedge link_clk) begin
    logic [15:0] entry_data;
    logic        entry_last;
    logic [15:0] hold_data;
    logic        hold_last;
    logic [15:0] pop_data;
    logic        pop_last;
    hold_data = 16'h0;
    hold_last = 1'b0;
    pop_data = 16'h0;
    pop_last = 1'b0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      entry_data = fifo_push && fifo_write[i] ? fifo_push_data : fifo_data[i];
      entry_last = fifo_push && fifo_write[i] ? fifo_push_last : fifo_last[i];
      hold_data = hold_data | (entry_data & {16{fifo_read[i]}});
      hold_last = hold_last | (entry_last & fifo_read[i]);
      pop_data = pop_data | (entry_data & {16{read_rotated[i]}});
      pop_last = pop_last | (entry_last & read_rotated[i]);
    end
    head_data <= fifo_pop ? pop_data : hold_data;
    head_last <= fifo_pop ? pop_last : hold_last;
  end

  // Drain the payload of a dropped data packet
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      discard_start[p] = (quiet[p] && rsp_type_q[p] == TYPE_DP && rsp_length_q[p] != 11'd0)
                         || (park_drop[p] && park_length[p] != 11'd0);
      discard_end[p] = discard[p] && txd_valid_q[p] && txd_ready_d1[p] && txd_last_q[p];
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      discard <= 4'b0;
    end else begin
      discard <= (discard & ~discard_end) | discard_start;
    end
  end

  // Ask the streaming partition for words
  // A word let through by ready lands in the FIFO two cycles later, so room is
  // kept for the word in the boundary register and the one that ready already allows.
  always_ff @(posedge link_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!link_reset_n) begin
        txd_ready_q[p] <= 1'b0;
      end else begin
        txd_ready_q[p] <= (owner[p] && !stream_pop
                           && fifo_count + 3'(fifo_push) + 3'(txd_ready_q[p]) < 3'(FIFO_DEPTH))
                          || (discard[p] && !discard_end[p]);
      end
    end
  end

  // Sequence the packet words
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    CRC_LOW,
    CRC_HIGH
  } sequence_state_t;

  sequence_state_t state;
  logic [2:0]      header_index;
  logic            packet_dp;
  logic            packet_payload;
  logic            packet_odd;
  logic            produce;
  logic            out_valid;
  logic [15:0]     out_data;
  logic            out_last;
  logic            tx_valid_q;
  logic            skid_valid;
  logic [31:0]     crc;

  assign produce = !skid_valid;

  always_comb begin
    out_valid = 1'b1;
    out_data = 16'h0;
    out_last = 1'b0;
    fifo_pop = 1'b0;
    case (state)
      IDLE: begin
        out_valid = next_valid;
        out_data = next_word0;
      end
      HEADER: begin
        if (header_index == 3'd1) begin
          out_data = next_word1;
        end
        out_last = header_index == 3'd5 && !packet_dp;
      end
      PAYLOAD: begin
        out_valid = fifo_count != 3'd0;
        out_data = head_data;
        if (head_last && packet_odd) begin
          out_data[15:8] = 8'h0;
        end
        fifo_pop = produce && out_valid;
      end
      CRC_LOW: begin
        out_data = ~crc[15:0];
      end
      default: begin
        out_data = ~crc[31:16];
        out_last = 1'b1;
      end
    endcase
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      state <= IDLE;
      header_index <= 3'd0;
      next_valid <= 1'b0;
    end else begin
      if (grant_any) begin
        next_valid <= 1'b1;
      end
      if (produce && out_valid) begin
        case (state)
          IDLE: begin
            state <= HEADER;
            header_index <= 3'd1;
          end
          HEADER: begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'd1) begin
              next_valid <= 1'b0;
            end
            if (header_index == 3'd5) begin
              state <= !packet_dp ? IDLE : packet_payload ? PAYLOAD : CRC_LOW;
            end
          end
          PAYLOAD: begin
            if (head_last) begin
              state <= CRC_LOW;
            end
          end
          CRC_LOW: begin
            state <= CRC_HIGH;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (state == IDLE) begin
      packet_dp <= next_dp;
      packet_payload <= next_word1[10:0] != 11'd0;
      packet_odd <= next_word1[0];
    end
  end

  crc32 u_crc32 (
    .clk       (link_clk),
    .scan_en   (scan_en),
    .init      (state == IDLE),
    .update    (fifo_pop),
    .byte_step (head_last && packet_odd),
    .data      (head_data),
    .crc       (crc)
  );

  // Drive the port and skid registers
  // The sequencer runs whenever the skid register is empty, so the late
  // link_tx_ready only steers these two registers.
  logic        port_free;
  logic [15:0] skid_data;
  logic        skid_last;

  assign port_free = !tx_valid_q || link_tx_ready;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      tx_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      tx_valid_q <= skid_valid || (produce && out_valid);
      skid_valid <= 1'b0;
    end else if (produce && out_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (port_free && skid_valid) begin
      link_tx_data <= skid_data;
      link_tx_last <= skid_last;
    end else if (port_free && produce && out_valid) begin
      link_tx_data <= out_data;
      link_tx_last <= out_last;
    end
    if (!port_free && produce && out_valid) begin
      skid_data <= out_data;
      skid_last <= out_last;
    end
  end

  assign link_tx_valid = tx_valid_q && link_reset_n;

  // Report endpoint 0 answers done
  // An endpoint 0 data packet counts as answered at its last payload word,
  // because endpoint 0 takes no new request while it streams.
  logic ctrl_granted_short;

  assign ctrl_granted_short = grant[SOURCE_CTRL] && (short_first || !long_payload[SOURCE_CTRL]);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ctrl_answer_done <= 1'b0;
    end else begin
      ctrl_answer_done <= ctrl_granted_short || (owner[SOURCE_CTRL] && stream_pop);
    end
  end

  // Check protocol invariants
  always_ff @(posedge link_clk) begin
    if (link_reset_n) begin
      assert (!(fifo_push && fifo_count == 3'(FIFO_DEPTH)));
      assert (!(stream_valid && |(grant & long_payload) && !short_first));
      for (int p = 0; p < 4; p++) begin
        assert (!(fresh_dp[p] && park_valid[p] && park_length[p] != 11'd0));
      end
      assert (pass_count <= PASS_LIMIT);
      assert (park_select == park_valid);
      for (int p = 0; p < 4; p++) begin
        assert (!(grant[p] && short_first && halted[p][rsp_context_q[p]] && !rsp_done_q[p]));
        assert (!(grant[p] && !short_first && park_select[p] && halted[p][park_context[p]] && !park_done[p]));
        assert (!(grant[p] && !short_first && !park_select[p] && halted[p][rsp_context_q[p]]
                  && !rsp_done_q[p]));
        assert (!(discard[p] && owner[p]));
        assert (!(discard_start[p] && discard[p]));
        assert (!(rsp_valid_q[p] && rsp_halted_q[p] != halted[p][rsp_context_q[p]]));
        assert (!(park_valid[p] && park_halted[p] != halted[p][park_context[p]]));
      end
    end
  end

endmodule
