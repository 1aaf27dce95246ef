// Control endpoint engine

module control_engine #(
  parameter int CONTEXTS = 5
) (
  input  logic              link_clk,
  input  logic              link_reset_n,
  input  logic              east_clk,
  input  logic              east_reset_n,
  input  logic              scan_en,

  // Receive parser
  input  logic              ctrl_req_valid,
  input  logic              ctrl_req_setup,
  input  logic [4:0]        ctrl_req_seq,
  input  logic [63:0]       ctrl_req_setup_data,
  output logic              clear_valid,
  input  logic              clear_ready,
  output logic              clear_all,
  output logic [1:0]        clear_partition,
  output logic [2:0]        clear_context,

  // Transmit builder
  output logic              ctrl_rsp_valid,
  input  logic              ctrl_rsp_ready,
  output logic [2:0]        ctrl_rsp_type,
  output logic              ctrl_rsp_dir,
  output logic [4:0]        ctrl_rsp_seq,
  output logic [1:0]        ctrl_rsp_nump,
  output logic [10:0]       ctrl_rsp_length,
  output logic              ctrl_txd_valid,
  input  logic              ctrl_txd_ready,
  output logic [15:0]       ctrl_txd_data,
  output logic              ctrl_txd_last,

  // Configuration packets from the east multiplexer
  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic [127:0]      cfg_data,
  input  logic              cfg_last
);

  localparam int OUT_CONTEXTS = (CONTEXTS + 1) / 2;
  localparam int IN_CONTEXTS  = CONTEXTS / 2;

  // Offer the ACK two cycles after the clear is taken, when the clear reaches the
  // decision stage of the partitions, so the ACK can never overtake it.
  localparam logic [1:0] CLEAR_SETTLE = 2'd2;

  localparam logic [2:0] TYPE_DP    = 3'd1;
  localparam logic [2:0] TYPE_ACK   = 3'd2;
  localparam logic [2:0] TYPE_STALL = 3'd6;

  localparam logic [7:0] GET_STATUS        = 8'd0;
  localparam logic [7:0] CLEAR_FEATURE     = 8'd1;
  localparam logic [7:0] SET_ADDRESS       = 8'd5;
  localparam logic [7:0] GET_DESCRIPTOR    = 8'd6;
  localparam logic [7:0] GET_CONFIGURATION = 8'd8;
  localparam logic [7:0] SET_CONFIGURATION = 8'd9;

  typedef enum logic [2:0] {
    ACTION_STALL,
    ACTION_DESCRIPTOR,
    ACTION_STATUS,
    ACTION_CONFIGURATION,
    ACTION_ADDRESS,
    ACTION_SET_CONFIGURATION,
    ACTION_CLEAR_ENDPOINT,
    ACTION_ACK
  } action_t;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    LOOKUP_WAIT,
    LOOKUP_CHECK,
    LOOKUP_LIMIT,
    CLEAR,
    SETTLE,
    RESPOND,
    STREAM
  } control_state_t;

  control_state_t state;

  // Decode the standard request
  logic [7:0]  request_type;
  logic [7:0]  request_code;
  logic [15:0] request_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] request_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] request_length;
  logic [3:0]  clear_endpoint;
  logic [3:0]  endpoint_found;
  logic [2:0]  context_found;
  logic        descriptor_known;
  logic [1:0]  descriptor_type;
  action_t     action_decoded;

  assign request_type = ctrl_req_setup_data[7:0];
  assign request_code = ctrl_req_setup_data[15:8];
  assign request_value = ctrl_req_setup_data[31:16];
  assign request_index = ctrl_req_setup_data[47:32];
  assign request_length = ctrl_req_setup_data[63:48];
  assign clear_endpoint = request_index[3:0];

  always_comb begin
    endpoint_found = 4'b0;
    context_found = 3'd0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (c % 2 == 1) begin
          if (request_index[7] && clear_endpoint == 4'(p * IN_CONTEXTS + (c - 1) / 2 + 1)) begin
            endpoint_found[p] = 1'b1;
            context_found = 3'(c);
          end
        end else begin
          if (!request_index[7] && clear_endpoint == 4'(p * OUT_CONTEXTS + c / 2 + 1)) begin
            endpoint_found[p] = 1'b1;
            context_found = 3'(c);
          end
        end
      end
    end
  end

  // Map descriptor type to directory code
  always_comb begin
    descriptor_known = request_value[7:0] < 8'd4;
    descriptor_type = request_value[9:8];
    case (request_value[15:8])
      8'd1, 8'd2, 8'd3: begin
      end
      8'd15: begin
        descriptor_type = 2'd0;
      end
      default: begin
        descriptor_known = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (request_code)
      GET_DESCRIPTOR: begin
        action_decoded = descriptor_known ? ACTION_DESCRIPTOR : ACTION_STALL;
      end
      GET_STATUS: begin
        action_decoded = ACTION_STATUS;
      end
      GET_CONFIGURATION: begin
        action_decoded = ACTION_CONFIGURATION;
      end
      SET_ADDRESS: begin
        action_decoded = ACTION_ADDRESS;
      end
      SET_CONFIGURATION: begin
        action_decoded = ACTION_SET_CONFIGURATION;
      end
      CLEAR_FEATURE: begin
        if (request_type != 8'h02 || request_value != 16'd0) begin
          action_decoded = ACTION_STALL;
        end else if (clear_endpoint == 4'd0) begin
          action_decoded = ACTION_ACK;
        end else if (|endpoint_found) begin
          action_decoded = ACTION_CLEAR_ENDPOINT;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      default: begin
        action_decoded = ACTION_STALL;
      end
    endcase
  end

  // Capture the request
  action_t     action;
  logic        setup_q;
  logic [4:0]  seq_q;
  logic        directory_bank;
  logic [10:0] length_limit;
  logic [7:0]  value_q;

  always_ff @(posedge link_clk) begin
    if (ctrl_req_valid) begin
      action <= action_decoded;
      setup_q <= ctrl_req_setup;
      seq_q <= ctrl_req_seq;
      directory_bank <= request_value[0];
      length_limit <= request_length > 16'd1024 ? 11'd1024 : request_length[10:0];
      value_q <= request_value[7:0];
      clear_partition <= 2'd0;
      for (int p = 0; p < 4; p++) begin
        if (endpoint_found[p]) begin
          clear_partition <= 2'(p);
        end
      end
      clear_context <= context_found;
    end
  end

  // Store address and configuration
  // No packet field carries the device address, so synthesis trims it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  device_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  configuration;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      device_address <= 7'd0;
      configuration <= 8'd0;
    end else if (state == DECODE && setup_q) begin
      if (action == ACTION_ADDRESS) begin
        device_address <= value_q[6:0];
      end
      if (action == ACTION_SET_CONFIGURATION) begin
        configuration <= value_q;
      end
    end
  end

  // Connect the descriptor memory
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][63:0] ram_read_data;
  logic [1:0]       read_request;
  logic [1:0][8:0]  read_word;
  logic [1:0]       read_issued;
  logic [1:0][63:0] read_buffer;

  descriptor_ram u_descriptor_ram (
    .clk        (link_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      read_issued <= 2'b0;
    end else begin
      read_issued <= ram_enable & ~ram_write;
    end
  end

  // Register read data before use, because it arrives late in the cycle
  for (genvar r = 0; r < 2; r++) begin : g_read_buffer
    logic        buffer_clk;
    logic [63:0] buffer;

    clock_gate u_buffer_gate (
      .clk         (link_clk),
      .enable      (read_issued[r]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer <= ram_read_data[r];
    end

    assign read_buffer[r] = buffer;
  end

  // Read the directory entry
  logic [15:0] directory_length;
  logic [8:0]  directory_first;

  assign directory_length = read_buffer[directory_bank][15:0];
  assign directory_first = read_buffer[directory_bank][24:16];

  // Prepare the data stage
  logic        data_pending;
  logic        data_immediate;
  logic [7:0]  data_byte;
  logic [10:0] data_length;
  logic [8:0]  data_first;
  logic [15:0] descriptor_length;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      data_pending <= 1'b0;
    end else if (state == DECODE) begin
      if (setup_q) begin
        data_pending <= action == ACTION_STATUS || action == ACTION_CONFIGURATION;
      end else begin
        data_pending <= 1'b0;
      end
    end else if (state == LOOKUP_LIMIT) begin
      data_pending <= descriptor_length != 16'd0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (state == DECODE && setup_q) begin
      data_immediate <= 1'b1;
      data_byte <= action == ACTION_CONFIGURATION ? configuration : 8'd0;
      if (action == ACTION_STATUS) begin
        data_length <= length_limit > 11'd2 ? 11'd2 : length_limit;
      end else begin
        data_length <= length_limit > 11'd1 ? 11'd1 : length_limit;
      end
    end
    if (state == LOOKUP_CHECK) begin
      data_immediate <= 1'b0;
      descriptor_length <= directory_length;
      data_first <= directory_first;
    end
    if (state == LOOKUP_LIMIT) begin
      data_length <= descriptor_length < 16'(length_limit) ? descriptor_length[10:0] : length_limit;
    end
  end

  // Send the clear command
  logic [1:0] settle_count;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear_valid <= 1'b0;
    end else if (state == DECODE && setup_q
                 && (action == ACTION_SET_CONFIGURATION || action == ACTION_CLEAR_ENDPOINT)) begin
      clear_valid <= 1'b1;
    end else if (clear_ready) begin
      clear_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (state == DECODE) begin
      clear_all <= action == ACTION_SET_CONFIGURATION;
    end
    if (state == CLEAR) begin
      settle_count <= CLEAR_SETTLE - 2'd1;
    end else begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Stream the payload words
  logic [8:0]  stream_word;
  logic [1:0]  lane;
  logic [9:0]  words_left;
  logic        stream_take;
  logic        refill;
  logic [8:0]  refill_word;
  logic [63:0] stream_buffer;

  assign stream_take = ctrl_txd_valid && ctrl_txd_ready;
  assign stream_buffer = read_buffer[stream_word[0]];
  assign ctrl_txd_valid = state == STREAM;
  assign ctrl_txd_last = words_left == 10'd1;
  assign ctrl_txd_data = data_immediate ? {8'h0, data_byte} : stream_buffer[16 * lane +: 16];

  always_ff @(posedge link_clk) begin
    if (state == RESPOND) begin
      stream_word <= data_first;
      lane <= 2'd0;
      words_left <= 10'((ctrl_rsp_length + 11'd1) >> 1);
    end else if (stream_take) begin
      lane <= lane + 2'd1;
      words_left <= words_left - 10'd1;
      if (lane == 2'd3) begin
        stream_word <= stream_word + 9'd1;
      end
    end
  end

  // Refill the buffer just emptied with the word two ahead
  assign refill = stream_take && lane == 2'd3 && !ctrl_txd_last && !data_immediate;
  assign refill_word = stream_word + 9'd2;

  // Schedule memory reads and writes
  // Reads take the macros first and a configuration write waits for a cycle
  // with no read, so the stream never waits on the bridge. The lookup and the
  // first two stream words are read as the request arrives, ahead of decoding.
  logic        beat_pending;
  logic        beat_write;
  logic [8:0]  beat_address;
  logic [7:0]  beat_row_next;
  logic [127:0] beat_data;
  logic [3:0]  lookup_word;
  logic [8:0]  prime_next;

  assign lookup_word = {descriptor_type, request_value[1:0]};
  assign prime_next = data_first + 9'd1;

  always_comb begin
    read_request = 2'b0;
    read_word[0] = 9'd0;
    read_word[1] = 9'd0;
    if (ctrl_req_valid && ctrl_req_setup) begin
      read_request[lookup_word[0]] = 1'b1;
      read_word[lookup_word[0]] = {5'd0, lookup_word};
    end
    if (ctrl_req_valid && !ctrl_req_setup && data_pending && !data_immediate) begin
      read_request = 2'b11;
      read_word[data_first[0]] = data_first;
      read_word[prime_next[0]] = prime_next;
    end
    if (refill) begin
      read_request[refill_word[0]] = 1'b1;
      read_word[refill_word[0]] = refill_word;
    end
  end

  assign beat_write = beat_pending && read_request == 2'b00;
  assign beat_row_next = beat_address[8:1] + 8'd1;

  // Drive the macro pins from registers
  // The write data is taken from the beat register itself, which the east
  // domain holds for at least three link cycles after the toggle returns.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ram_enable <= 2'b0;
      ram_write <= 2'b0;
    end else begin
      ram_enable <= read_request | {2{beat_write}};
      ram_write <= {2{beat_write}};
    end
  end

  always_ff @(posedge link_clk) begin
    if (beat_write) begin
      ram_addr[0] <= beat_address[0] ? beat_row_next : beat_address[8:1];
      ram_addr[1] <= beat_address[8:1];
    end else begin
      ram_addr[0] <= read_word[0][8:1];
      ram_addr[1] <= read_word[1][8:1];
    end
  end

  assign ram_write_data = beat_address[0] ? {beat_data[63:0], beat_data[127:64]} : beat_data;

  // Step the control sequence
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      state <= IDLE;
      ctrl_rsp_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ctrl_req_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!setup_q) begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end else if (action == ACTION_DESCRIPTOR) begin
            state <= LOOKUP_WAIT;
          end else if (action == ACTION_SET_CONFIGURATION || action == ACTION_CLEAR_ENDPOINT) begin
            state <= CLEAR;
          end else begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        LOOKUP_WAIT: begin
          state <= LOOKUP_CHECK;
        end
        LOOKUP_CHECK: begin
          state <= LOOKUP_LIMIT;
        end
        LOOKUP_LIMIT: begin
          state <= RESPOND;
          ctrl_rsp_valid <= 1'b1;
        end
        CLEAR: begin
          if (clear_ready) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == 2'd0) begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        RESPOND: begin
          if (ctrl_rsp_ready) begin
            ctrl_rsp_valid <= 1'b0;
            state <= ctrl_rsp_type == TYPE_DP && ctrl_rsp_length != 11'd0 ? STREAM : IDLE;
          end
        end
        default: begin
          if (stream_take && ctrl_txd_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Set the response fields
  always_ff @(posedge link_clk) begin
    if (state == DECODE) begin
      ctrl_rsp_seq <= setup_q ? seq_q + 5'd1 : seq_q;
      ctrl_rsp_dir <= !setup_q;
      if (!setup_q) begin
        ctrl_rsp_type <= TYPE_DP;
        ctrl_rsp_nump <= 2'd0;
        ctrl_rsp_length <= data_pending ? data_length : 11'd0;
      end else if (action == ACTION_STALL) begin
        ctrl_rsp_type <= TYPE_STALL;
        ctrl_rsp_nump <= 2'd0;
        ctrl_rsp_seq <= 5'd0;
        ctrl_rsp_length <= 11'd0;
      end else begin
        ctrl_rsp_type <= TYPE_ACK;
        ctrl_rsp_nump <= 2'd1;
        ctrl_rsp_length <= 11'd0;
      end
    end
    if (state == LOOKUP_LIMIT && descriptor_length == 16'd0) begin
      ctrl_rsp_type <= TYPE_STALL;
      ctrl_rsp_nump <= 2'd0;
      ctrl_rsp_seq <= 5'd0;
    end
  end

  // Take configuration beats
  logic        packet_open;
  logic        beat_toggle;
  logic        cfg_ready_q;
  logic        cfg_take;
  logic [8:0]  next_address;
  logic        beat_clk;
  logic        done_toggle;

  assign cfg_ready = cfg_ready_q && east_reset_n;
  assign cfg_take = cfg_valid && cfg_ready;

  always_ff @(posedge east_clk) begin
    if (!east_reset_n) begin
      packet_open <= 1'b0;
      beat_toggle <= 1'b0;
      cfg_ready_q <= 1'b0;
    end else begin
      if (cfg_take) begin
        packet_open <= !cfg_last;
      end
      if (cfg_take && packet_open) begin
        beat_toggle <= !beat_toggle;
      end
      cfg_ready_q <= !(cfg_take && packet_open) && beat_toggle == done_toggle;
    end
  end

  always_ff @(posedge east_clk) begin
    if (cfg_take) begin
      next_address <= packet_open ? next_address + 9'd2 : cfg_data[40:32];
    end
    if (cfg_take && packet_open) begin
      beat_address <= next_address;
    end
  end

  clock_gate u_beat_gate (
    .clk         (east_clk),
    .enable      (cfg_valid && cfg_ready && packet_open),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cfg_data;
  end

  // Write each beat on the link side and hand the toggle back
  // The east domain holds the beat until the toggle returns, so the link side
  // reads it in place. An east reset clears both toggles.
  assign beat_pending = beat_toggle != done_toggle && east_reset_n;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n || !east_reset_n) begin
      done_toggle <= 1'b0;
    end else if (beat_write) begin
      done_toggle <= beat_toggle;
    end
  end

  // Check protocol invariants
  always_ff @(posedge link_clk) begin
    if (link_reset_n) begin
      assert (!(ctrl_req_valid && state != IDLE));
    end
  end

endmodule
