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
  input  logic              ctrl_req_data,
  input  logic [4:0]        ctrl_req_seq,
  input  logic [10:0]       ctrl_req_length,
  input  logic              ctrl_req_good,
  input  logic [63:0]       ctrl_req_setup_data,
  input  logic              ctrl_rxd_valid,
  input  logic [15:0]       ctrl_rxd_data,
  output logic              sel_owed,
  output logic              clear_valid,
  input  logic              clear_ready,
  output logic              clear_all,
  output logic              clear_whole,
  output logic [1:0]        clear_partition,
  output logic [2:0]        clear_context,
  input  logic [3:0]        clear_done,
  input  logic [3:0]        partition_answered,

  // Interfaces of the configuration and halted endpoints
  output logic [3:0]        partition_open,
  output logic [3:0][CONTEXTS-1:0] endpoint_halt,
  output logic [3:0][CONTEXTS-1:0] halt_next,

  // Transmit builder
  output logic              ctrl_rsp_valid,
  input  logic              ctrl_rsp_ready,
  output logic [2:0]        ctrl_rsp_type,
  output logic              ctrl_rsp_dir,
  output logic [4:0]        ctrl_rsp_seq,
  output logic [1:0]        ctrl_rsp_nump,
  output logic              ctrl_rsp_retry,
  output logic [10:0]       ctrl_rsp_length,
  output logic              ctrl_txd_valid,
  input  logic              ctrl_txd_ready,
  output logic [15:0]       ctrl_txd_data,
  output logic              ctrl_txd_last,

  // Configuration packets from the east multiplexer
  input  logic              cfg_valid,
  output logic              cfg_ready,
  input  logic [127:0]      cfg_data,
  input  logic              cfg_last,

  // Exit latencies for the bridge
  input  logic              east_edge,
  input  logic              sel_load,
  output logic [47:0]       sel_value,
  output logic              sel_fresh
);

  localparam int OUT_CONTEXTS = (CONTEXTS + 1) / 2;
  localparam int IN_CONTEXTS  = CONTEXTS / 2;

  localparam logic [2:0] TYPE_DP    = 3'd1;
  localparam logic [2:0] TYPE_ACK   = 3'd2;
  localparam logic [2:0] TYPE_STALL = 3'd6;

  localparam logic [7:0] GET_STATUS        = 8'd0;
  localparam logic [7:0] CLEAR_FEATURE     = 8'd1;
  localparam logic [7:0] SET_FEATURE       = 8'd3;
  localparam logic [7:0] SET_ADDRESS       = 8'd5;
  localparam logic [7:0] GET_DESCRIPTOR    = 8'd6;
  localparam logic [7:0] GET_CONFIGURATION = 8'd8;
  localparam logic [7:0] SET_CONFIGURATION = 8'd9;
  localparam logic [7:0] GET_INTERFACE     = 8'd10;
  localparam logic [7:0] SET_INTERFACE     = 8'd11;
  localparam logic [7:0] SET_SEL           = 8'd48;
  localparam logic [7:0] SET_ISOCH_DELAY   = 8'd49;

  localparam logic [15:0] FUNCTION_SUSPEND = 16'd0;
  localparam logic [15:0] U1_ENABLE        = 16'd48;

  typedef enum logic [3:0] {
    ACTION_STALL,
    ACTION_DESCRIPTOR,
    ACTION_STATUS,
    ACTION_CONFIGURATION,
    ACTION_ADDRESS,
    ACTION_SET_CONFIGURATION,
    ACTION_CLEAR_ENDPOINT,
    ACTION_ACK,
    ACTION_HALT_ENDPOINT,
    ACTION_INTERFACE,
    ACTION_SET_INTERFACE,
    ACTION_SEL
  } action_t;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    LOOKUP_WAIT,
    LOOKUP_CHECK,
    LOOKUP_LIMIT,
    CONFIG_WAIT,
    CONFIG_FETCH,
    CONFIG_CHECK,
    CLEAR,
    CLEAR_WAIT,
    HALT_WAIT,
    RESPOND,
    STREAM
  } control_state_t;

  control_state_t state;

  // Decode the standard request
  logic [7:0]  request_type;
  logic [7:0]  request_code;
  logic [15:0] request_value;
  logic [15:0] request_index;
  logic [15:0] request_length;
  logic [3:0]  clear_endpoint;
  logic [3:0]  endpoint_found;
  logic [2:0]  context_found;
  logic        descriptor_known;
  logic [1:0]  descriptor_type;
  action_t     action_decoded;
  logic        configured;
  logic        no_index_length;
  logic        power_feature;
  logic        suspend_feature;
  logic        standard_type;
  logic        status_form;
  logic        halt_form;
  logic        endpoint_form;
  logic        endpoint_open;
  logic        interface_open;
  logic        device_status_type;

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

  // Qualify the feature requests
  // U1_ENABLE and U2_ENABLE differ only in bit 0 of wValue. FUNCTION_SUSPEND keeps its options in wIndex
  // bits 15:8, which are not checked.
  assign no_index_length = request_index == 16'd0 && request_length == 16'd0;
  assign power_feature = request_type == 8'h00 && request_value[15:1] == U1_ENABLE[15:1]
                         && no_index_length && configured;
  assign suspend_feature = request_type == 8'h01 && request_value == FUNCTION_SUSPEND
                           && request_index[7:2] == 6'd0 && request_length == 16'd0
                           && partition_open[request_index[1:0]];

  // Qualify the request as chapter 9 defines it
  // Only standard requests (bmRequestType bits 6:5 zero) are decoded. GET_STATUS is addressed to the
  // device, an interface or an endpoint (0x80 to 0x82), and ENDPOINT_HALT has wLength 0 and a wIndex with
  // only the direction (bit 7) and the endpoint (bits 3:0).
  assign standard_type = request_type[6:5] == 2'b00;
  assign status_form = request_type[7:2] == 6'b100000 && request_type[1:0] != 2'b11;
  assign endpoint_form = request_index[15:8] == 8'd0 && request_index[6:4] == 3'd0;
  assign halt_form = request_length == 16'd0 && endpoint_form;

  // Find the interfaces and data endpoints of the configuration
  assign endpoint_open = |(endpoint_found & partition_open);
  assign interface_open = request_index[15:2] == 14'd0 && partition_open[request_index[1:0]];
  assign device_status_type = request_index == 16'd0;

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
        action_decoded = descriptor_known && request_type == 8'h80 ? ACTION_DESCRIPTOR : ACTION_STALL;
      end
      GET_STATUS: begin
        if (!status_form || (request_type == 8'h80 && !device_status_type)
            || (request_type == 8'h81 && !interface_open)
            || (request_type == 8'h82 && !endpoint_form)
            || (request_type == 8'h82 && clear_endpoint != 4'd0 && !endpoint_open)) begin
          action_decoded = ACTION_STALL;
        end else begin
          action_decoded = ACTION_STATUS;
        end
      end
      GET_CONFIGURATION: begin
        action_decoded = request_type == 8'h80 ? ACTION_CONFIGURATION : ACTION_STALL;
      end
      SET_ADDRESS: begin
        action_decoded = request_type == 8'h00 ? ACTION_ADDRESS : ACTION_STALL;
      end
      SET_CONFIGURATION: begin
        action_decoded = request_type == 8'h00 ? ACTION_SET_CONFIGURATION : ACTION_STALL;
      end
      CLEAR_FEATURE: begin
        if (power_feature || suspend_feature) begin
          action_decoded = ACTION_ACK;
        end else if (request_type != 8'h02 || request_value != 16'd0 || !halt_form) begin
          action_decoded = ACTION_STALL;
        end else if (clear_endpoint == 4'd0) begin
          action_decoded = ACTION_ACK;
        end else if (endpoint_open) begin
          action_decoded = ACTION_CLEAR_ENDPOINT;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      SET_FEATURE: begin
        if (power_feature || suspend_feature) begin
          action_decoded = ACTION_ACK;
        end else if (request_type == 8'h02 && request_value == 16'd0 && halt_form && endpoint_open) begin
          action_decoded = ACTION_HALT_ENDPOINT;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      GET_INTERFACE: begin
        if (request_type == 8'h81 && request_value == 16'd0 && request_length == 16'd1 && interface_open) begin
          action_decoded = ACTION_INTERFACE;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      SET_INTERFACE: begin
        if (request_type == 8'h01 && request_value == 16'd0 && request_length == 16'd0 && interface_open) begin
          action_decoded = ACTION_SET_INTERFACE;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      SET_ISOCH_DELAY: begin
        action_decoded = request_type == 8'h00 && no_index_length ? ACTION_ACK : ACTION_STALL;
      end
      SET_SEL: begin
        if (request_type == 8'h00 && request_value == 16'd0 && request_index == 16'd0 && request_length == 16'd6) begin
          action_decoded = ACTION_SEL;
        end else begin
          action_decoded = ACTION_STALL;
        end
      end
      default: begin
        action_decoded = ACTION_STALL;
      end
    endcase
    if (!standard_type) begin
      action_decoded = ACTION_STALL;
    end
  end

  // Capture the request
  action_t     action;
  logic        setup_q;
  logic        data_q;
  logic        sel_length_q;
  logic        good_q;
  logic [4:0]  seq_q;
  logic        directory_bank;
  logic [10:0] length_limit;
  logic [7:0]  value_q;
  logic        status_device;
  logic        status_endpoint;
  logic [3:0]  lookup_word;

  always_ff @(posedge link_clk) begin
    if (ctrl_req_valid) begin
      action <= action_decoded;
      setup_q <= ctrl_req_setup;
      seq_q <= ctrl_req_seq;
      directory_bank <= lookup_word[0];
      length_limit <= request_length > 16'd1024 ? 11'd1024 : request_length[10:0];
      value_q <= request_value[7:0];
      status_device <= request_type == 8'h80;
      clear_partition <= 2'd0;
      for (int p = 0; p < 4; p++) begin
        if (endpoint_found[p]) begin
          clear_partition <= 2'(p);
        end
      end
      if (request_code == SET_INTERFACE) begin
        clear_partition <= request_index[1:0];
      end
      clear_context <= context_found;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      data_q <= 1'b0;
      sel_length_q <= 1'b0;
      good_q <= 1'b0;
      status_endpoint <= 1'b0;
    end else if (ctrl_req_valid) begin
      data_q <= ctrl_req_data;
      sel_length_q <= ctrl_req_length == 11'd6;
      good_q <= ctrl_req_good;
      status_endpoint <= request_type == 8'h82 && clear_endpoint != 4'd0;
    end
  end

  // Store address and configuration
  // No packet field carries the device address, so synthesis trims it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  device_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  configuration;
  logic        u1_enable;
  logic        u2_enable;

  logic        configuration_taken;
  logic        configuration_match;
  logic [15:0] configuration_word;
  logic [7:0]  interface_count;
  logic        descriptor_short;
  logic [3:0]  open_next;

  assign configured = configuration != 8'd0;

  // Take a configuration of value 0 at once, and another after its descriptor check
  assign configuration_taken = (state == DECODE && setup_q && action == ACTION_SET_CONFIGURATION && value_q == 8'd0)
                               || (state == CONFIG_CHECK && configuration_match);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      device_address <= 7'd0;
      configuration <= 8'd0;
      partition_open <= 4'b0;
    end else begin
      if (state == DECODE && setup_q && action == ACTION_ADDRESS) begin
        device_address <= value_q[6:0];
      end
      if (configuration_taken) begin
        configuration <= value_q;
        partition_open <= open_next;
      end
    end
  end

  // Set and clear the link power features
  // The bits change as the request is taken, so a GET_STATUS after the ACK reads them.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      u1_enable <= 1'b0;
      u2_enable <= 1'b0;
    end else if (configuration_taken) begin
      u1_enable <= 1'b0;
      u2_enable <= 1'b0;
    end else if (ctrl_req_valid && ctrl_req_setup && power_feature
                 && (request_code == SET_FEATURE || request_code == CLEAR_FEATURE)) begin
      if (request_value[0]) begin
        u2_enable <= request_code == SET_FEATURE;
      end else begin
        u1_enable <= request_code == SET_FEATURE;
      end
    end
  end

  // Set and clear the halt bits
  // A halt is set once its partition has answered every request passed on before it, and a clear takes the
  // bits away only at its clear done, so every response that the partition queued before the clear is
  // still dropped.
  logic       halt_set;
  logic       clear_finished;
  logic [3:0] clear_waiting;

  assign halt_set = state == HALT_WAIT && partition_answered[clear_partition];
  assign clear_finished = state == CLEAR_WAIT && clear_waiting == 4'b0;

  // The transmit builder registers its halt lookups from the next value, so they match the bits in every cycle
  always_comb begin
    halt_next = endpoint_halt;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (clear_partition == 2'(p) && clear_context == 3'(c) && halt_set) begin
          halt_next[p][c] = 1'b1;
        end
        if (clear_partition == 2'(p) && clear_context == 3'(c) && clear_finished
            && action == ACTION_CLEAR_ENDPOINT) begin
          halt_next[p][c] = 1'b0;
        end
      end
      if (clear_finished && ((clear_partition == 2'(p) && action == ACTION_SET_INTERFACE)
                             || action == ACTION_SET_CONFIGURATION)) begin
        halt_next[p] = '0;
      end
    end
    if (!link_reset_n) begin
      halt_next = '0;
    end
  end

  always_ff @(posedge link_clk) begin
    endpoint_halt <= halt_next;
  end

  // Owe the SET_SEL data stage until a good packet or one of the wrong length ends it
  logic sel_ends;
  logic sel_stored;
  logic [47:0] sel_shift;

  assign sel_stored = state == DECODE && data_q && sel_length_q && seq_q == 5'd0 && good_q;
  assign sel_ends = state == DECODE && data_q && (sel_stored || !sel_length_q);

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      sel_owed <= 1'b0;
    end else if (ctrl_req_valid && ctrl_req_setup) begin
      sel_owed <= action_decoded == ACTION_SEL;
    end else if (sel_ends) begin
      sel_owed <= 1'b0;
    end
  end

  // Collect the data stage and store it for the bridge
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      sel_shift <= 48'd0;
    end else if (ctrl_rxd_valid) begin
      sel_shift <= {ctrl_rxd_data, sel_shift[47:16]};
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      sel_value <= 48'd0;
    end else if (sel_stored) begin
      sel_value <= sel_shift;
    end
  end

  // Flag a stored value until the east side loads it
  // The load is an east-domain decision, so it clears the flag only at a link edge that is also an east edge.
  // A store in the cycle of a load sets the flag again, so the newer value is loaded next.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      sel_fresh <= 1'b0;
    end else if (sel_stored) begin
      sel_fresh <= 1'b1;
    end else if (east_edge && sel_load) begin
      sel_fresh <= 1'b0;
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
    .clk         (link_clk),
    .test_enable (scan_en),
    .enable      (ram_enable),
    .write       (ram_write),
    .addr        (ram_addr),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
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
        data_pending <= action == ACTION_STATUS || action == ACTION_CONFIGURATION || action == ACTION_INTERFACE;
      end else begin
        data_pending <= 1'b0;
      end
    end else if (state == LOOKUP_LIMIT && action == ACTION_DESCRIPTOR) begin
      data_pending <= descriptor_length != 16'd0;
    end
  end

  // Check the value against configuration descriptor index 0
  // Byte 1 of its first word is bDescriptorType, byte 4 bNumInterfaces and byte 5 bConfigurationValue.
  logic [7:0] configuration_type;

  assign configuration_type = read_buffer[data_first[0]][15:8];
  assign configuration_word = read_buffer[data_first[0]][47:32];
  assign interface_count = configuration_word[7:0];
  assign configuration_match = configuration_type == 8'd2 && configuration_word[15:8] == value_q
                               && interface_count != 8'd0 && interface_count <= 8'd4;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      open_next[i] = value_q != 8'd0 && interface_count > 8'(i);
    end
  end

  // Select the halt bit of the endpoint that a GET_STATUS names
  logic halt_selected;

  always_comb begin
    halt_selected = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (clear_partition == 2'(p) && clear_context == 3'(c)) begin
          halt_selected = endpoint_halt[p][c];
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (state == DECODE && setup_q) begin
      data_immediate <= 1'b1;
      data_byte <= action == ACTION_CONFIGURATION ? configuration
                   : {4'd0, u2_enable && status_device, u1_enable && status_device, 1'b0,
                      halt_selected && status_endpoint && action == ACTION_STATUS};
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
  logic clear_decoded;

  assign clear_decoded = action == ACTION_CLEAR_ENDPOINT || action == ACTION_SET_INTERFACE;

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear_valid <= 1'b0;
    end else if ((state == DECODE && setup_q && clear_decoded) || configuration_taken) begin
      clear_valid <= 1'b1;
    end else if (clear_ready) begin
      clear_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear_all <= 1'b0;
      clear_whole <= 1'b0;
    end else if (state == DECODE) begin
      clear_all <= action == ACTION_SET_CONFIGURATION;
      clear_whole <= action == ACTION_SET_INTERFACE;
    end
  end

  // Wait for the clear done of every partition that the clear went to
  // The clear done leaves each partition behind every response issued before
  // the clear, so the SETUP ACK cannot overtake an ERDY of a cleared endpoint.
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      clear_waiting <= 4'b0;
    end else if (state == CLEAR && clear_ready) begin
      clear_waiting <= clear_all ? 4'b1111 : 4'b0001 << clear_partition;
    end else begin
      clear_waiting <= clear_waiting & ~clear_done;
    end
  end

  // Stream the payload words
  // ctrl_txd_valid comes from a flag of its own, because a decode of the state is too slow for the transmit FIFO.
  logic        streaming;
  logic [8:0]  stream_word;
  logic [1:0]  lane;
  logic [9:0]  words_left;
  logic        stream_take;
  logic        refill;
  logic [8:0]  refill_word;
  logic [63:0] stream_buffer;

  assign stream_take = ctrl_txd_valid && ctrl_txd_ready;
  assign stream_buffer = read_buffer[stream_word[0]];
  assign ctrl_txd_valid = streaming;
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
  logic [7:0]  beat_row_first;
  logic [127:0] beat_data;
  logic [8:0]  prime_next;
  logic        config_read;

  // SET_CONFIGURATION looks up configuration descriptor index 0, directory entry 8
  assign lookup_word = request_code == SET_CONFIGURATION ? 4'd8 : {descriptor_type, request_value[1:0]};
  assign prime_next = data_first + 9'd1;
  assign config_read = state == LOOKUP_LIMIT && action == ACTION_SET_CONFIGURATION;
  assign descriptor_short = descriptor_length < 16'd9;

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
    if (config_read) begin
      read_request[data_first[0]] = 1'b1;
      read_word[data_first[0]] = data_first;
    end
  end

  // Hold a write back in any cycle that can read, so the write enable does not wait for the read decode
  assign beat_write = beat_pending && !ctrl_req_valid && !refill && !config_read;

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
      ram_addr[0] <= beat_row_first;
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
      streaming <= 1'b0;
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
          end else if (action == ACTION_DESCRIPTOR || (action == ACTION_SET_CONFIGURATION && value_q != 8'd0)) begin
            state <= LOOKUP_WAIT;
          end else if (action == ACTION_SET_CONFIGURATION || clear_decoded) begin
            state <= CLEAR;
          end else if (action == ACTION_HALT_ENDPOINT) begin
            state <= HALT_WAIT;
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
          if (config_read && !descriptor_short) begin
            state <= CONFIG_WAIT;
          end else begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        CONFIG_WAIT: begin
          state <= CONFIG_FETCH;
        end
        CONFIG_FETCH: begin
          state <= CONFIG_CHECK;
        end
        CONFIG_CHECK: begin
          if (configuration_match) begin
            state <= CLEAR;
          end else begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        CLEAR: begin
          if (clear_ready) begin
            state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (clear_finished) begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        HALT_WAIT: begin
          if (halt_set) begin
            state <= RESPOND;
            ctrl_rsp_valid <= 1'b1;
          end
        end
        RESPOND: begin
          if (ctrl_rsp_ready) begin
            ctrl_rsp_valid <= 1'b0;
            state <= ctrl_rsp_type == TYPE_DP && ctrl_rsp_length != 11'd0 ? STREAM : IDLE;
            streaming <= ctrl_rsp_type == TYPE_DP && ctrl_rsp_length != 11'd0;
          end
        end
        default: begin
          if (stream_take && ctrl_txd_last) begin
            state <= IDLE;
            streaming <= 1'b0;
          end
        end
      endcase
    end
  end

  // Set the response fields
  always_ff @(posedge link_clk) begin
    if (state == DECODE) begin
      ctrl_rsp_seq <= setup_q ? seq_q + 5'd1 : seq_q;
      ctrl_rsp_dir <= !setup_q && !data_q;
      if (data_q) begin
        ctrl_rsp_type <= sel_length_q ? TYPE_ACK : TYPE_STALL;
        ctrl_rsp_nump <= {1'b0, !sel_stored && sel_length_q};
        ctrl_rsp_seq <= {4'd0, sel_stored};
        ctrl_rsp_length <= 11'd0;
      end else if (!setup_q) begin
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
    if ((state == LOOKUP_LIMIT && (descriptor_length == 16'd0 || (config_read && descriptor_short)))
        || (state == CONFIG_CHECK && !configuration_match)) begin
      ctrl_rsp_type <= TYPE_STALL;
      ctrl_rsp_nump <= 2'd0;
      ctrl_rsp_seq <= 5'd0;
    end
  end

  // Ask for the SET_SEL data packet again after a bad CRC or sequence number
  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      ctrl_rsp_retry <= 1'b0;
    end else if (state == DECODE) begin
      ctrl_rsp_retry <= data_q && sel_length_q && !sel_stored;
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
      beat_row_first <= next_address[8:1] + 8'(next_address[0]);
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
      assert (!(|(clear_done & ~clear_waiting)));
      assert (!(clear_all && clear_whole));
      assert (streaming == (state == STREAM));
      assert (!(ctrl_req_valid && ctrl_req_data && !sel_owed));
      assert (!(state == HALT_WAIT && clear_valid));
    end
  end

endmodule
