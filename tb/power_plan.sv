// Link power cases as a list of steps

`include "bench_size.svh"

package cornice_power_plan;

  // Device size, kept apart from the reference model's
  localparam int PLAN_CONTEXTS = `CORNICE_BENCH_CONTEXTS;
  localparam int PLAN_PARTITIONS = 4;
  localparam int PLAN_OUT_PER_PARTITION = (PLAN_CONTEXTS + 1) / 2;
  localparam int PLAN_IN_PER_PARTITION = PLAN_CONTEXTS / 2;
  localparam int PLAN_OUT_ENDPOINTS = PLAN_PARTITIONS * PLAN_OUT_PER_PARTITION;
  localparam int PLAN_IN_ENDPOINTS = PLAN_PARTITIONS * PLAN_IN_PER_PARTITION;

  // The cases name endpoints as at 5 contexts (OUT 1 to 12, IN 1 to 8). Number n there becomes the endpoint in
  // the same partition and context at this size, or the partition's last one where it has fewer. A number past
  // the last endpoint stays past it by as much, so OUT 13 becomes OUT 9 at 4 contexts.
  function automatic int sized_number(bit dir, int number);
    int base_per;
    int per;
    int p;
    int k;
    base_per = dir ? 2 : 3;
    per = dir ? PLAN_IN_PER_PARTITION : PLAN_OUT_PER_PARTITION;
    if (number < 1) return number;
    if (number > PLAN_PARTITIONS * base_per) return number - PLAN_PARTITIONS * base_per + PLAN_PARTITIONS * per;
    p = (number - 1) / base_per;
    k = (number - 1) % base_per;
    if (k >= per) k = per - 1;
    return p * per + k + 1;
  endfunction

  // OUT number, and wIndex with the endpoint in bits 7 and 3:0
  function automatic int out_number(int number);
    return sized_number(0, number);
  endfunction

  function automatic logic [15:0] ep(logic [15:0] index);
    logic [15:0] sized;
    sized = index;
    sized[3:0] = 4'(sized_number(index[7], int'(index[3:0])));
    return sized;
  endfunction

  localparam logic [7:0] REQUEST_GET_STATUS = 8'd0;
  localparam logic [7:0] REQUEST_CLEAR_FEATURE = 8'd1;
  localparam logic [7:0] REQUEST_SET_FEATURE = 8'd3;
  localparam logic [7:0] REQUEST_SET_ADDRESS = 8'd5;
  localparam logic [7:0] REQUEST_GET_DESCRIPTOR = 8'd6;
  localparam logic [7:0] REQUEST_GET_CONFIGURATION = 8'd8;
  localparam logic [7:0] REQUEST_SET_CONFIGURATION = 8'd9;
  localparam logic [7:0] REQUEST_GET_INTERFACE = 8'd10;
  localparam logic [7:0] REQUEST_SET_INTERFACE = 8'd11;
  localparam logic [7:0] REQUEST_SET_SEL = 8'd48;
  localparam logic [7:0] REQUEST_SET_ISOCH_DELAY = 8'd49;

  localparam logic [15:0] FEATURE_SUSPEND = 16'd0;
  localparam logic [15:0] FEATURE_HALT = 16'd0;
  localparam logic [15:0] FEATURE_U1 = 16'd48;
  localparam logic [15:0] FEATURE_U2 = 16'd49;
  localparam logic [15:0] FEATURE_LTM = 16'd50;

  localparam int STEP_NOTE = 0;
  localparam int STEP_SETUP = 1;
  localparam int STEP_DATA = 2;
  localparam int STEP_LINK_RESET = 3;
  localparam int STEP_AFTER_RESET = 4;
  localparam int STEP_EAST_RESET = 5;
  localparam int STEP_WAIT_RESET = 6;
  localparam int STEP_IN_FLIGHT = 7;
  localparam int STEP_HALT_TRAFFIC = 8;
  localparam int STEP_BUSY_TRAFFIC = 9;
  localparam int STEP_TRAFFIC_CASE = 10;
  localparam int STEP_WAIT = 11;
  localparam int STEP_DRAIN = 12;
  localparam int STEP_CONTROL_DATA = 13;
  localparam int STEP_HELD_ACKS = 14;
  localparam int STEP_ENDPOINT_TRAFFIC = 15;
  localparam int STEP_MARK_SEQUENCES = 16;
  localparam int STEP_SEQUENCE_KEPT = 17;
  localparam int STEP_REFUSED_PACKET = 18;
  localparam int STEP_LOAD_CONFIGURATION = 19;
  localparam int STEP_HALT_CASE = 20;
  localparam int STEP_BRIDGE_HOLD = 21;
  localparam int STEP_SEL_WAITING = 22;
  localparam int STEP_SEL_LATEST = 23;

  // Answers to a data packet on endpoint 0 OUT, as the reference model numbers them
  localparam int DATA_STALL = 0;
  localparam int DATA_ACK = 1;
  localparam int DATA_RETRY = 2;

  // Reset flags of STEP_AFTER_RESET
  localparam int AFTER_LINK = 1;
  localparam int AFTER_EAST = 2;
  localparam int AFTER_EAST_RELEASE = 4;

  typedef struct {
    int kind;
    logic [63:0] request;
    bit accept;
    int value;
    int length;
    logic [15:0] data;
    bit queue_only;
    int answer;
  } power_step;

  // Steps of the cases and the cases' own account of the device, kept apart
  // from the reference model
  class power_plan;
    power_step steps[$];
    string notes[$];
    int expect_configuration;
    int expect_interfaces;
    bit expect_u1;
    bit expect_u2;
    bit expect_out_halt[PLAN_OUT_ENDPOINTS + 1];
    bit expect_in_halt[PLAN_IN_ENDPOINTS + 1];
    bit expect_sel_owed;

    // The configuration descriptor that the bridge loaded last
    int descriptor_value;
    int descriptor_interfaces;
    bit descriptor_loaded;
    int descriptor_length;
    int descriptor_type;

    function new();
      descriptor_value = 1;
      descriptor_interfaces = 4;
      descriptor_loaded = 1;
      descriptor_length = 1100;
      descriptor_type = 2;
      forget_state();
    endfunction

    function power_step next_step();
      return steps.pop_front();
    endfunction

    function logic [63:0] setup_word(logic [7:0] request_type, logic [7:0] code, logic [15:0] value,
                                     logic [15:0] index, logic [15:0] length);
      return {length, index, value, code, request_type};
    endfunction

    function string request_name(logic [63:0] request);
      string name;
      case (request[15:8])
        REQUEST_GET_STATUS: name = "GET_STATUS";
        REQUEST_CLEAR_FEATURE: name = "CLEAR_FEATURE";
        REQUEST_SET_FEATURE: name = "SET_FEATURE";
        REQUEST_SET_ADDRESS: name = "SET_ADDRESS";
        REQUEST_GET_DESCRIPTOR: name = "GET_DESCRIPTOR";
        REQUEST_GET_CONFIGURATION: name = "GET_CONFIGURATION";
        REQUEST_SET_CONFIGURATION: name = "SET_CONFIGURATION";
        REQUEST_GET_INTERFACE: name = "GET_INTERFACE";
        REQUEST_SET_INTERFACE: name = "SET_INTERFACE";
        REQUEST_SET_SEL: name = "SET_SEL";
        REQUEST_SET_ISOCH_DELAY: name = "SET_ISOCH_DELAY";
        default: name = $sformatf("request %0d", request[15:8]);
      endcase
      return $sformatf("%s (type %h, value %0d, index %h, length %0d)", name, request[7:0], request[31:16],
                       request[47:32], request[63:48]);
    endfunction

    // A step that only queues its request leaves its answer to be checked with the next step's
    function void add_step(int kind, logic [63:0] request, bit accept, int value, int length, logic [15:0] data,
                           bit queue_only = 0, int answer = 0);
      power_step step;
      step.kind = kind;
      step.request = request;
      step.accept = accept;
      step.value = value;
      step.length = length;
      step.data = data;
      step.queue_only = queue_only;
      step.answer = answer;
      steps.push_back(step);
    endfunction

    function void add_note(string text);
      notes.push_back(text);
      add_step(STEP_NOTE, '0, 0, notes.size() - 1, 0, '0);
    endfunction

    function void add_setup(logic [63:0] request, bit accept, bit queue_only = 0);
      add_step(STEP_SETUP, request, accept, 0, 0, '0, queue_only);
      expect_sel_owed = accept && request[15:8] == REQUEST_SET_SEL;
    endfunction

    // Data stage of up to two bytes, the second of which is 0
    function void add_data(int length, logic [7:0] first, bit queue_only = 0);
      add_step(STEP_DATA, '0, 0, 0, (length > 2) ? 2 : length, {8'd0, first}, queue_only);
    endfunction

    // Data stage of up to eight bytes, given in the step's request word
    function void add_data_bytes(int length, logic [63:0] bytes);
      add_step(STEP_DATA, bytes, 0, 1, length, '0);
    endfunction

    // First eight bytes of the configuration descriptor that the testbench loads, fewer where its directory
    // entry gives a shorter length
    function void add_descriptor_read();
      int length;
      length = descriptor_length < 8 ? descriptor_length : 8;
      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0200, 16'd0, 16'd8), descriptor_loaded);
      add_data_bytes(descriptor_loaded ? length : 0, {8'h80, 8'd0, 8'(descriptor_value), 8'(descriptor_interfaces),
                                                      8'h04, 8'h4C, 8'(descriptor_type), 8'h09});
    endfunction

    function bit interface_expected(int number);
      return expect_configuration != 0 && number < expect_interfaces;
    endfunction

    function int endpoint_partition(bit dir, int endpoint);
      return dir ? (endpoint - 1) / PLAN_IN_PER_PARTITION : (endpoint - 1) / PLAN_OUT_PER_PARTITION;
    endfunction

    function bit endpoint_expected(bit dir, int endpoint);
      return endpoint >= 1 && endpoint <= (dir ? PLAN_IN_ENDPOINTS : PLAN_OUT_ENDPOINTS) &&
             interface_expected(endpoint_partition(dir, endpoint));
    endfunction

    function bit halt_expected(bit dir, int endpoint);
      return dir ? expect_in_halt[endpoint] : expect_out_halt[endpoint];
    endfunction

    // The device's status takes the standard status type alone (wIndex 0). An interface or a data endpoint
    // must belong to the configuration, and a data endpoint's status carries its halt in bit 0. A refused
    // read has no data stage.
    function void add_read_status(logic [7:0] request_type, logic [15:0] value, logic [15:0] index,
                                  logic [15:0] length, logic [7:0] first);
      bit accept;
      case (request_type)
        8'h80: accept = index == 16'd0;
        8'h81: accept = index[15:8] == 8'd0 && interface_expected(int'(index[7:0]));
        8'h82: accept = index[15:8] == 8'd0 && index[6:4] == 3'd0 &&
                        (index[3:0] == 4'd0 || endpoint_expected(index[7], int'(index[3:0])));
        default: accept = 0;
      endcase
      if (request_type == 8'h82 && index[3:0] != 4'd0) first = 8'(halt_expected(index[7], int'(index[3:0])));
      add_setup(setup_word(request_type, REQUEST_GET_STATUS, value, index, length), accept);
      add_data(accept ? int'(length) : 0, first);
    endfunction

    function logic [7:0] status_byte();
      return {4'd0, expect_u2, expect_u1, 2'd0};
    endfunction

    function void add_status();
      add_read_status(8'h80, 16'd0, 16'd0, 16'd2, status_byte());
    endfunction

    function void add_configuration_read();
      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
      add_data(1, 8'(expect_configuration));
    endfunction

    // The configuration value is wValue bits 7:0. A value other than 0 must be the bConfigurationValue of
    // the loaded configuration descriptor, and is refused with nothing changed otherwise.
    function bit configure_taken(int value);
      return (value & 255) == 0 || (descriptor_loaded && descriptor_length >= 9 && descriptor_type == 2 &&
                                    (value & 255) == descriptor_value && descriptor_value != 0 &&
                                    descriptor_interfaces >= 1 && descriptor_interfaces <= 4);
    endfunction

    function void configure_effect(int value);
      expect_configuration = value & 255;
      expect_interfaces = (expect_configuration == 0) ? 0 : descriptor_interfaces;
      expect_u1 = 0;
      expect_u2 = 0;
      forget_halts();
    endfunction

    function void add_configure(int value, bit queue_only = 0);
      bit accept;
      accept = configure_taken(value);
      add_setup(setup_word(8'h00, REQUEST_SET_CONFIGURATION, 16'(value), 16'd0, 16'd0), accept, queue_only);
      if (accept) configure_effect(value);
    endfunction

    function void add_configured();
      if (expect_configuration == 0) add_configure(descriptor_value);
    endfunction

    function void forget_halts();
      foreach (expect_out_halt[e]) expect_out_halt[e] = 0;
      foreach (expect_in_halt[e]) expect_in_halt[e] = 0;
    endfunction

    // U1_ENABLE or U2_ENABLE in its accepted form
    function void add_feature(bit set, bit u2, bit accept);
      add_setup(setup_word(8'h00, set ? REQUEST_SET_FEATURE : REQUEST_CLEAR_FEATURE, u2 ? FEATURE_U2 : FEATURE_U1,
                           16'd0, 16'd0), accept);
      if (accept && u2) expect_u2 = set;
      if (accept && !u2) expect_u1 = set;
    endfunction

    function void add_bits(bit u1, bit u2);
      if (expect_u1 != u1) add_feature(u1, 0, 1);
      if (expect_u2 != u2) add_feature(u2, 1, 1);
    endfunction

    function void forget_state();
      expect_configuration = 0;
      expect_interfaces = 0;
      expect_u1 = 0;
      expect_u2 = 0;
      expect_sel_owed = 0;
      forget_halts();
    endfunction

    function void add_link_reset();
      add_step(STEP_LINK_RESET, '0, 0, 0, 0, '0);
      forget_state();
    endfunction

    // Send a refused form and show that nothing changed
    function void add_refused(logic [63:0] request);
      add_setup(request, 0);
      add_status();
    endfunction

    // Send each new request once and read the status after it
    function void add_every_new_request(bit configured, string state);
      add_note($sformatf("new requests in the %s state", state));
      for (int u2 = 0; u2 < 2; u2++) begin
        add_feature(1, u2 == 1, configured);
        add_status();
        add_feature(0, u2 == 1, configured);
        add_status();
      end

      // Suspend options in bits 15:8 are not used
      for (int interface_number = 0; interface_number < 4; interface_number++) begin
        add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, {8'(interface_number), 8'(interface_number)},
                             16'd0), configured);
        add_status();
        add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'(interface_number), 16'd0), configured);
        add_status();
      end
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd0, 16'd0, 16'd0), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'hFFFF, 16'd0, 16'd0), 1);
      add_status();

      // LTM_ENABLE is refused and SET_SEL taken in every state
      add_setup(setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_LTM, 16'd0, 16'd0), 0);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_status();
      add_configuration_read();
    endfunction

    function void add_states();
      add_link_reset();
      add_status();
      add_every_new_request(0, "default");
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd42, 16'd0, 16'd0), 1);
      add_every_new_request(0, "address");
      add_configure(1);
      add_every_new_request(1, "configured");
    endfunction

    // Set and clear each bit through all four combinations
    function void add_bit_cases();
      bit [1:0] moves[13] = '{2'b10, 2'b11, 2'b00, 2'b01, 2'b11, 2'b10, 2'b01, 2'b00,
                              2'b10, 2'b10, 2'b01, 2'b00, 2'b00};
      add_note("set, clear and read back");
      add_configured();
      add_bits(0, 0);
      add_status();

      // Move with {set, U2}. The last five set U1 twice, clear U2 while it is clear and clear U1 twice.
      foreach (moves[k]) begin
        add_feature(moves[k][1], moves[k][0], 1);
        add_status();
      end

      // Read short and long, and the statuses that stay 0
      for (int pattern = 1; pattern < 4; pattern++) begin
        add_bits(pattern[0], pattern[1]);
        add_read_status(8'h80, 16'd0, 16'd0, 16'd1, status_byte());
        add_read_status(8'h80, 16'd0, 16'd0, 16'd64, status_byte());
        add_read_status(8'h80, 16'd0, 16'd0, 16'd0, status_byte());
        for (int interface_number = 0; interface_number < 4; interface_number++) begin
          add_read_status(8'h81, 16'd0, 16'(interface_number), 16'd2, 8'd0);
        end
        add_read_status(8'h82, 16'd0, 16'h0000, 16'd2, 8'd0);
        add_read_status(8'h82, 16'd0, 16'h0001, 16'd2, 8'd0);
        add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);

        // The device's status whatever wValue and wIndex hold
        add_read_status(8'h80, 16'd1, 16'd0, 16'd2, status_byte());
        add_read_status(8'h80, 16'd0, 16'h0001, 16'd2, status_byte());
        add_read_status(8'h80, 16'hFFFF, 16'h0081, 16'd2, status_byte());
        add_status();
      end
    endfunction

    // Show that SET_ADDRESS keeps the bits and that SET_CONFIGURATION and a link reset clear them
    function void add_kept_and_cleared();
      add_note("SET_ADDRESS keeps the bits");
      add_configured();
      add_bits(1, 1);
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd51, 16'd0, 16'd0), 1);
      add_status();
      add_bits(1, 0);
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd52, 16'd0, 16'd0), 1);
      add_status();

      add_note("SET_CONFIGURATION of the same value");
      add_bits(1, 1);
      add_configure(expect_configuration);
      add_status();
      add_configuration_read();

      add_note("SET_CONFIGURATION of a value that the descriptor does not hold");
      add_bits(1, 0);
      add_configure(expect_configuration + 1);
      add_status();
      add_configuration_read();

      add_note("SET_CONFIGURATION of 0");
      add_bits(0, 1);
      add_configure(0);
      add_status();
      add_configuration_read();
      add_feature(1, 0, 0);
      add_status();

      add_note("SET_CONFIGURATION of 0x0100");
      add_configure(descriptor_value);
      add_bits(1, 1);
      add_configure(16'h0100);
      add_status();
      add_configuration_read();
      add_feature(1, 0, 0);
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd0, 16'd0), 0);
      add_status();

      add_note("GET_STATUS after a link reset");
      add_configure(descriptor_value);
      add_bits(1, 1);
      add_status();
      add_link_reset();
      add_status();
      add_configuration_read();
      add_feature(1, 1, 0);
      add_status();
    endfunction

    function void add_refused_forms();
      logic [7:0] types[5] = '{8'h01, 8'h02, 8'h03, 8'h80, 8'h20};
      logic [15:0] indexes[3] = '{16'h0001, 16'h0100, 16'h8000};
      logic [7:0] suspend_types[4] = '{8'h00, 8'h81, 8'h21, 8'h03};
      logic [15:0] interfaces[4] = '{16'h0004, 16'h00FF, 16'h0104, 16'h0304};
      logic [7:0] delay_types[4] = '{8'h80, 8'h01, 8'h02, 8'h20};
      logic [15:0] selectors[4] = '{16'd47, 16'd51, 16'd1, 16'd2};
      add_configured();
      for (int set = 1; set >= 0; set--) begin
        logic [7:0] code;
        string name;
        code = set ? REQUEST_SET_FEATURE : REQUEST_CLEAR_FEATURE;
        if (set) name = "SET_FEATURE";
        else name = "CLEAR_FEATURE";

        // Refused SET forms must not set a bit, refused CLEAR forms must not clear one
        add_note($sformatf("refused forms of %s with both bits %0d", name, !set));
        add_bits(!set, !set);
        for (int u2 = 0; u2 < 2; u2++) begin
          logic [15:0] selector;
          selector = u2 ? FEATURE_U2 : FEATURE_U1;
          foreach (types[k]) add_refused(setup_word(types[k], code, selector, 16'd0, 16'd0));
          foreach (indexes[k]) add_refused(setup_word(8'h00, code, selector, indexes[k], 16'd0));
          add_refused(setup_word(8'h00, code, selector, 16'd0, 16'd1));
          add_refused(setup_word(8'h00, code, selector, 16'd0, 16'd2));
          add_refused(setup_word(8'h00, code, selector | 16'h0100, 16'd0, 16'd0));
        end
        foreach (suspend_types[k]) add_refused(setup_word(suspend_types[k], code, FEATURE_SUSPEND, 16'd0, 16'd0));
        foreach (interfaces[k]) add_refused(setup_word(8'h01, code, FEATURE_SUSPEND, interfaces[k], 16'd0));
        add_refused(setup_word(8'h01, code, FEATURE_SUSPEND, 16'd1, 16'd1));
        add_refused(setup_word(8'h01, code, FEATURE_SUSPEND, 16'd1, 16'd2));
        add_refused(setup_word(8'h01, code, 16'd1, 16'd1, 16'd0));
        add_refused(setup_word(8'h00, code, FEATURE_LTM, 16'd0, 16'd0));
        foreach (selectors[k]) add_refused(setup_word(8'h00, code, selectors[k], 16'd0, 16'd0));
      end

      add_note("refused forms of SET_ISOCH_DELAY and SET_SEL");
      add_bits(1, 0);
      foreach (delay_types[k]) add_refused(setup_word(delay_types[k], REQUEST_SET_ISOCH_DELAY, 16'd0, 16'd0, 16'd0));
      add_refused(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd0, 16'h0001, 16'd0));
      add_refused(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd0, 16'h0100, 16'd0));
      add_refused(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd0, 16'd0, 16'd1));
      add_refused(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd0, 16'd0, 16'd2));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, FEATURE_U1, 16'd0, 16'd6));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd0));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'h0001, 16'd6));
      add_configuration_read();

      add_note("SET_SEL with its data stage on endpoint 0 OUT");
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 0, 1);
      add_status();
      add_sel_data(0, 0, 0, 2);
      add_status();
      add_configuration_read();
    endfunction

    // Halt OUT 1 and IN 1 between packets and clear them again. Their models restart from sequence 0 at each
    // acknowledged halt or clear, and catch a device that did not.
    function void add_halt_refused();
      add_note("SET_FEATURE(ENDPOINT_HALT) between packets");
      add_configured();
      add_step(STEP_HALT_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_halt(1, 16'h0001, 16'd0);
      add_halt(1, 16'h0081, 16'd0);
      add_read_status(8'h82, 16'd0, 16'h0001, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
      add_refused(setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0000, 16'd0));
      add_refused(setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0080, 16'd0));
      add_refused_packet(0, 1, 0, 16);
      add_refused_packet(1, 1, 1, 0);
      add_halt(0, 16'h0001, 16'd0);
      add_halt(0, 16'h0081, 16'd0);
      add_read_status(8'h82, 16'd0, 16'h0001, 16'd2, 8'd0);

      // The CLEAR_FEATURE form of FUNCTION_SUSPEND sent to an endpoint is the ENDPOINT_HALT clear of endpoint 0
      add_setup(setup_word(8'h02, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h0000, 16'd0), 1);
      add_status();
      add_step(STEP_HALT_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // Queue each pair with link_tx held behind OUT ACKs of every partition
    function void add_queued_requests();
      add_note("SET_FEATURE(U1_ENABLE) behind a SET_CONFIGURATION whose ACK is queued");
      add_configure(descriptor_value);
      add_step(STEP_HELD_ACKS, '0, 0, 0, 0, '0);
      add_configure(descriptor_value, 1);
      add_feature(1, 0, 1);
      add_status();
      add_configuration_read();

      add_note("SET_FEATURE(U2_ENABLE) behind a SET_CONFIGURATION of 0 whose ACK is queued");
      add_step(STEP_HELD_ACKS, '0, 0, 0, 0, '0);
      add_configure(0, 1);
      add_feature(1, 1, 0);
      add_status();

      add_note("SET_FEATURE(U2_ENABLE) behind a GET_STATUS data packet that is queued");
      add_configure(descriptor_value);
      add_bits(1, 0);
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_step(STEP_HELD_ACKS, '0, 0, 0, 0, '0);
      add_data(2, status_byte(), 1);
      add_feature(1, 1, 1);
      add_status();
    endfunction

    // End an owed data stage with a new SETUP
    function void add_owed_stage();
      add_note("SETUP while a data stage is owed");
      add_configured();
      add_bits(0, 0);
      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd18), 1);
      add_feature(1, 0, 1);
      add_data(0, 8'd0);
      add_status();

      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd40, 16'd0, 16'd0), 1);
      add_data(0, 8'd0);

      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
      add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), 1);
      add_data(0, 8'd0);

      // A long descriptor, then two IN requests
      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0200, 16'd0, 16'd255), 1);
      add_feature(1, 1, 1);
      add_data(0, 8'd0);
      add_data(0, 8'd0);
      add_status();

      // The status owed before the request is not sent with stale bits
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_feature(0, 0, 1);
      add_data(0, 8'd0);
      add_status();
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd3, 16'd0), 1);
      add_data(0, 8'd0);

      // Refused requests end the owed stage as well
      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0300, 16'h0409, 16'd255), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_LTM, 16'd0, 16'd0), 0);
      add_data(0, 8'd0);
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd2), 0);
      add_data(0, 8'd0);
      add_status();
    endfunction

    // Send every new request while OUT and IN data run in all four partitions
    function void add_mid_traffic();
      add_note("new requests with data endpoints busy");
      add_configured();
      add_bits(0, 0);
      add_step(STEP_BUSY_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_WAIT, '0, 0, 400, 0, '0);
      add_step(STEP_TRAFFIC_CASE, '0, 0, 1, 0, '0);
      add_feature(1, 0, 1);
      add_status();
      add_feature(1, 1, 1);
      add_status();
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd500, 16'd0, 16'd0), 1);
      add_feature(0, 0, 1);
      add_status();
      add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), 1);
      add_feature(0, 1, 1);
      add_status();
      add_step(STEP_TRAFFIC_CASE, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_status();
    endfunction

    function string reset_name(bit link, bit east, bit at_east_release);
      string name;
      name = link ? "link" : "east";
      if (link && east) name = "link and east";
      if (at_east_release) return {name, " reset, at the east release"};
      return {name, " reset"};
    endfunction

    // Each new request presented in the first cycle after a reset ends
    function void add_after_resets(bit link, bit east, bit at_east_release);
      logic [63:0] requests[7];
      bit [1:0] bits_before[7] = '{2'b10, 2'b11, 2'b01, 2'b11, 2'b01, 2'b10, 2'b11};
      bit [1:0] bits_after[7] = '{2'b11, 2'b10, 2'b11, 2'b01, 2'b01, 2'b10, 2'b11};
      int flags;
      requests[0] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0);
      requests[1] = setup_word(8'h00, REQUEST_CLEAR_FEATURE, FEATURE_U1, 16'd0, 16'd0);
      requests[2] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U2, 16'd0, 16'd0);
      requests[3] = setup_word(8'h00, REQUEST_CLEAR_FEATURE, FEATURE_U2, 16'd0, 16'd0);
      requests[4] = setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd3, 16'd0);
      requests[5] = setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0);
      requests[6] = setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'h1234, 16'd0, 16'd0);
      flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0) | (at_east_release ? AFTER_EAST_RELEASE : 0);

      // Bits are {U2, U1}. A link reset leaves the device unconfigured, so only SET_ISOCH_DELAY is accepted.
      foreach (requests[k]) begin
        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]),
                           reset_name(link, east, at_east_release)));
        add_configured();
        add_bits(bits_before[k][0], bits_before[k][1]);
        if (link) forget_state();
        add_step(STEP_AFTER_RESET, requests[k], !link || k == 6, flags, 0, '0);
        if (!link) begin
          expect_u1 = bits_after[k][0];
          expect_u2 = bits_after[k][1];
        end
        add_status();
        add_configuration_read();
      end
    endfunction

    // Send requests while the east domain is in reset and as it leaves it
    function void add_east_reset_train();
      add_note("requests across an east reset");
      add_configured();
      add_bits(0, 0);
      add_step(STEP_EAST_RESET, '0, 0, 0, 0, '0);
      add_feature(1, 0, 1);
      add_status();
      add_feature(1, 1, 1);
      add_status();
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd0, 16'd0), 1);
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'd7, 16'd0, 16'd0), 1);
      add_feature(0, 0, 1);
      add_status();
      add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd0, 16'd0), 1);
      add_feature(0, 1, 1);
      add_status();
      add_step(STEP_WAIT_RESET, '0, 0, 0, 0, '0);
    endfunction

    // Reset the link a few cycles after a feature request's last header word
    function void add_reset_in_flight();
      int offsets[3] = '{1, 3, 6};
      foreach (offsets[k]) begin
        add_note($sformatf("link reset %0d cycles after SET_FEATURE(U1_ENABLE)", offsets[k]));
        add_configured();
        add_bits(0, 1);
        add_step(STEP_IN_FLIGHT, setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0), 1, offsets[k], 0,
                 '0);
        forget_state();
        add_status();
        add_configuration_read();
      end
    endfunction

    // GET_STATUS is read from the device, an interface or an endpoint only
    function void add_status_forms(bit configured, string state, int count);
      logic [7:0] types[10] = '{8'h00, 8'h83, 8'h01, 8'hA0, 8'h02, 8'h84, 8'hC0, 8'h03, 8'h20, 8'hFF};
      logic [15:0] indexes[10] = '{16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0081, 16'h0000, 16'h0000, 16'h0002,
                                   16'h0000, 16'hFFFF};
      logic [15:0] lengths[10] = '{16'd2, 16'd2, 16'd2, 16'd4, 16'd2, 16'd2, 16'd2, 16'd2, 16'd0, 16'hFFFF};
      add_note($sformatf("GET_STATUS forms in the %s state", state));

      // Set U1, set U2, clear U1, clear U2 and so on, each beside a refused form
      for (int k = 0; k < count; k++) begin
        add_feature(k % 4 < 2, k % 2 == 1, configured);
        add_refused(setup_word(types[k], REQUEST_GET_STATUS, 16'(k), indexes[k], lengths[k]));
      end

      // The forms that keep their data stage
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), configured);
      add_read_status(8'h81, 16'd0, 16'd2, 16'd2, 8'd0);
      add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd2, 16'd0), configured);
      add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
      add_feature(1, 1, configured);
      add_read_status(8'h80, 16'd0, 16'd0, 16'd2, status_byte());

      // Interfaces above 3 and missing endpoints are refused
      add_read_status(8'h81, 16'd0, 16'd4, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0089, 16'd2, 8'd0);

      // A refused GET_STATUS owes no data stage and ends the one owed before it
      add_setup(setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
      add_data(0, 8'd0);
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_setup(setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
      add_data(0, 8'd0);
      add_status();
    endfunction

    function void add_status_cases();
      add_link_reset();
      add_status_forms(0, "default", 4);
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd43, 16'd0, 16'd0), 1);
      add_status_forms(0, "address", 4);
      add_configure(1);
      add_status_forms(1, "configured", 10);
    endfunction

    function logic [63:0] halt_word(logic [15:0] index, logic [15:0] length);
      return setup_word(8'h02, REQUEST_CLEAR_FEATURE, FEATURE_HALT, index, length);
    endfunction

    // Start short packets on the endpoint that wIndex bits 7 and 3:0 name
    function void add_endpoint_traffic(logic [15:0] index, int count = 2);
      add_step(STEP_ENDPOINT_TRAFFIC, '0, 0, int'({index[7], 3'd0, index[3:0]}), count, '0);
    endfunction

    function void add_sequence_kept(logic [63:0] request);
      add_step(STEP_SEQUENCE_KEPT, request, 0, int'({request[39], 3'd0, request[35:32]}), 0, '0);
    endfunction

    // Malformed CLEAR_FEATURE(ENDPOINT_HALT) has wLength, or wIndex bits 15:8 or 6:4, not 0
    function void add_halt_forms();
      logic [15:0] control_indexes[8] = '{16'h0010, 16'h0040, 16'h00F0, 16'h0100, 16'h8080, 16'h0000, 16'h0080,
                                          16'h0000};
      logic [15:0] control_lengths[8] = '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'hFFFF};
      logic [15:0] unknown_indexes[5] = '{16'h001D, 16'h0089, 16'h010F, 16'h00FF, 16'h002E};
      logic [15:0] unknown_lengths[5] = '{16'd0, 16'd1, 16'd0, 16'd0, 16'd0};
      // Endpoints named as at 5 contexts
      foreach (unknown_indexes[k]) unknown_indexes[k] = ep(unknown_indexes[k]);
      add_note("malformed CLEAR_FEATURE(ENDPOINT_HALT) on endpoint 0");
      add_configured();
      add_bits(1, 0);
      foreach (control_indexes[k]) begin
        add_refused(halt_word(control_indexes[k], control_lengths[k]));
        if (k % 2 == 0) add_feature(k % 4 == 0, 1, 1);
        else add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'(k % 4), 16'd0), 1);
      end
      add_setup(halt_word(16'h0000, 16'd0), 1);
      add_setup(halt_word(16'h0080, 16'd0), 1);
      add_status();

      add_note("CLEAR_FEATURE(ENDPOINT_HALT) on endpoints that do not exist");
      add_refused(halt_word(ep(16'h000D), 16'd0));
      add_refused(halt_word(16'h0089, 16'd0));
      foreach (unknown_indexes[k]) begin
        add_feature(k % 2 == 0, 0, 1);
        add_refused(halt_word(unknown_indexes[k], unknown_lengths[k]));
      end

      // Move every endpoint past sequence 0, so that a clear would show in its next packets. Each gets
      // one packet here, and add_halt_two_packets runs the same forms behind two.
      add_note("malformed CLEAR_FEATURE(ENDPOINT_HALT) on data endpoints");
      for (int e = 1; e <= PLAN_OUT_ENDPOINTS; e++) add_endpoint_traffic(16'(e), 1);
      for (int e = 1; e <= PLAN_IN_ENDPOINTS; e++) add_endpoint_traffic(16'h0080 | 16'(e), 1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_known_halt_forms();

      // The well-formed clear still restarts the sequence, which the endpoint models check
      add_setup(halt_word(16'h0001, 16'd0), 1);
      add_setup(halt_word(16'h0082, 16'd0), 1);
      add_status();
      add_endpoint_traffic(16'h0001);
      add_endpoint_traffic(16'h0082);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // Malformed clears of endpoints that exist, each followed by traffic on the endpoint that it names
    function void add_known_halt_forms();
      logic [15:0] known_indexes[11] = '{16'h0011, 16'h00A2, 16'h0045, 16'h00F4, 16'h0109, 16'h8088, 16'hFF0C,
                                         16'h0081, 16'h0003, 16'h0087, 16'h0006};
      logic [15:0] known_lengths[11] = '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'hFFFF,
                                         16'h0100};
      // Endpoints named as at 5 contexts
      foreach (known_indexes[k]) known_indexes[k] = ep(known_indexes[k]);
      foreach (known_indexes[k]) begin
        logic [63:0] request;
        request = halt_word(known_indexes[k], known_lengths[k]);
        add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
        add_refused(request);
        add_feature(k % 2 == 0, 0, 1);
        add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'(k % 4), 16'd0), 1);
        add_endpoint_traffic(known_indexes[k]);
        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
        add_sequence_kept(request);
      end
    endfunction

    // Malformed clears behind two packets on every data endpoint. The traffic is OUT 1 to 12 (1 to 8 at 4
    // contexts) and IN 1 to 8, two packets each of LENGTH_SHORT (0 to 32 bytes, from a hash of the stream and the packet index), all
    // started in one step with link_tx never held and no random stall, CRC error or bridge pause. Run before
    // add_halt_forms under +test=link_power +seed=1, the first packet of IN 4 (index 10) is empty, so its
    // burst opens on a zero-length packet while the data packets of the other partitions wait for link_tx,
    // and its second packet (index 11) is committed just after.
    function void add_halt_two_packets();
      add_note("malformed CLEAR_FEATURE(ENDPOINT_HALT) behind two packets on every data endpoint");
      add_configured();
      add_bits(1, 0);
      for (int e = 1; e <= PLAN_OUT_ENDPOINTS; e++) add_endpoint_traffic(16'(e), 2);
      for (int e = 1; e <= PLAN_IN_ENDPOINTS; e++) add_endpoint_traffic(16'h0080 | 16'(e), 2);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_known_halt_forms();
      add_status();
    endfunction

    // Refused forms among the feature requests while data endpoints are busy. The malformed clear of a
    // data endpoint names an idle one, whose sequence is read back once the traffic has drained: OUT 3 at 5
    // contexts, and OUT 1 where a partition has two OUT contexts, because OUT 2 is then among the busy ones.
    function void add_forms_mid_traffic();
      logic [63:0] out_clear;
      logic [15:0] idle;
      idle = (PLAN_OUT_PER_PARTITION > 2) ? 16'h0003 : 16'h0001;
      out_clear = halt_word(16'h0010 | idle, 16'd0);
      add_note("GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) forms with data endpoints busy");
      add_configured();
      add_bits(0, 0);
      add_endpoint_traffic(idle);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
      add_step(STEP_BUSY_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_WAIT, '0, 0, 400, 0, '0);
      add_step(STEP_TRAFFIC_CASE, '0, 0, 1, 0, '0);
      add_feature(1, 0, 1);
      add_refused(setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2));
      add_setup(out_clear, 0);
      add_feature(1, 1, 1);
      add_refused(setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2));
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0), 1);
      add_setup(halt_word(16'h0089, 16'd1), 0);
      add_read_status(8'h82, 16'd0, idle, 16'd2, 8'd0);
      add_setup(halt_word(16'h0100, 16'd0), 0);
      add_feature(0, 0, 1);
      add_status();
      add_step(STEP_TRAFFIC_CASE, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_endpoint_traffic(idle);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_sequence_kept(out_clear);
    endfunction

    // GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) in the first cycle after a link reset ends
    function void add_forms_after_link_reset();
      logic [63:0] requests[8];
      bit accepted[8] = '{1, 0, 0, 0, 0, 0, 0, 0};
      requests[0] = setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
      requests[1] = setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
      requests[2] = setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
      requests[3] = setup_word(8'h82, REQUEST_GET_STATUS, 16'd0, 16'h0081, 16'd2);
      requests[4] = halt_word(16'h0011, 16'd0);
      requests[5] = halt_word(16'h0000, 16'd1);
      requests[6] = halt_word(16'h0182, 16'd0);
      requests[7] = halt_word(16'h0001, 16'd0);

      // The link reset clears both bits, so the device's status reads 0. The device is not configured then,
      // so the data endpoint forms are refused.
      foreach (requests[k]) begin
        add_note($sformatf("%s in the first cycle after the link reset", request_name(requests[k])));
        add_configured();
        add_bits(1, 1);
        forget_state();
        add_step(STEP_AFTER_RESET, requests[k], accepted[k], AFTER_LINK, 0, '0);
        if (requests[k][15:8] == REQUEST_GET_STATUS) add_data(accepted[k] ? 2 : 0, status_byte());
        add_status();
        add_configuration_read();
      end
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // Read the status and the configuration back, and name the refused form in their checks
    function void add_state_read(logic [63:0] form);
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_step(STEP_DATA, form, 1, 0, 2, {8'd0, status_byte()});
      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
      add_step(STEP_DATA, form, 1, 0, 1, {8'd0, 8'(expect_configuration)});
    endfunction

    // Class, vendor and reserved forms of each accepted request code, three to a code
    function void add_type_forms(bit configured, string state);
      logic [7:0] types[24] = '{8'hA0, 8'hC1, 8'hE2, 8'h20, 8'h41, 8'h62, 8'h20, 8'h40, 8'h61, 8'h20, 8'h40, 8'h60,
                                8'hA0, 8'hC0, 8'hE0, 8'hA0, 8'hC0, 8'hE0, 8'h21, 8'h40, 8'h60, 8'h20, 8'h40, 8'h60};
      logic [7:0] codes[8] = '{REQUEST_GET_STATUS, REQUEST_CLEAR_FEATURE, REQUEST_SET_FEATURE, REQUEST_SET_ADDRESS,
                               REQUEST_GET_DESCRIPTOR, REQUEST_GET_CONFIGURATION, REQUEST_SET_CONFIGURATION,
                               REQUEST_SET_ISOCH_DELAY};
      logic [15:0] values[24] = '{16'd0, 16'd0, 16'd0, FEATURE_U1, FEATURE_SUSPEND, FEATURE_HALT, FEATURE_U2,
                                  FEATURE_U1, FEATURE_SUSPEND, 16'h0007, 16'h0015, 16'h007F, 16'h0100, 16'h0200,
                                  16'h0301, 16'd0, 16'd0, 16'd0, 16'h0202, 16'h0005, 16'h00FF, 16'h0100, 16'h0000,
                                  16'hFFFF};
      logic [15:0] indexes[24] = '{16'h0000, 16'h0001, 16'h0081, 16'h0000, 16'h0002, 16'h0081, 16'h0000, 16'h0000,
                                   16'h0003, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0409, 16'h0000,
                                   16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      logic [15:0] lengths[24] = '{16'd2, 16'd2, 16'd2, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
                                   16'd0, 16'd18, 16'd64, 16'd255, 16'd1, 16'd1, 16'd1, 16'd0, 16'd0, 16'd0, 16'd0,
                                   16'd0, 16'd0};
      add_note($sformatf("class, vendor and reserved requests in the %s state", state));
      foreach (types[k]) begin
        logic [63:0] request;
        logic [7:0] code;
        code = codes[k / 3];
        request = setup_word(types[k], code, values[k], indexes[k], lengths[k]);

        // Start each form from SET_CONFIGURATION, so that a device that took the form before is back in
        // the planned state. The bits are set ahead of a form that could clear them.
        add_configure(configured ? 1 : 0);
        if (configured) add_bits(code != REQUEST_SET_FEATURE, code != REQUEST_SET_FEATURE);
        add_setup(request, 0);
        if (code == REQUEST_GET_STATUS || code == REQUEST_GET_DESCRIPTOR || code == REQUEST_GET_CONFIGURATION) begin
          add_data(0, 8'd0);
        end
        add_state_read(request);
      end
    endfunction

    // A refused request ends the data stage owed before it, so the IN request after it gets no data
    function void add_type_owed_stage();
      add_note("class and vendor requests behind an owed data stage");
      add_configure(descriptor_value);
      add_bits(1, 0);
      add_setup(setup_word(8'h80, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd18), 1);
      add_setup(setup_word(8'hC0, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd18), 0);
      add_data(0, 8'd0);
      add_setup(setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 1);
      add_setup(setup_word(8'hA0, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1), 0);
      add_data(0, 8'd0);
      add_setup(setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 1);
      add_setup(setup_word(8'hE0, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
      add_data(0, 8'd0);
      add_status();
      add_configuration_read();
    endfunction

    // Forms that a device decoding them as standard would take as a clear. One OUT and one IN endpoint of
    // each partition are moved past sequence 0 first, so that a clear shows in their next packets.
    function void add_type_sequences();
      logic [15:0] moved[8] = '{16'h0001, 16'h0005, 16'h0009, 16'h000C, 16'h0082, 16'h0083, 16'h0086, 16'h0088};
      logic [63:0] requests[5];
      bit configured[5] = '{1, 1, 1, 1, 1};
      // Endpoints named as at 5 contexts
      foreach (moved[k]) moved[k] = ep(moved[k]);
      requests[0] = setup_word(8'h21, REQUEST_SET_CONFIGURATION, 16'h0200, 16'h0001, 16'd0);
      requests[1] = setup_word(8'h22, REQUEST_CLEAR_FEATURE, FEATURE_HALT, ep(16'h0005), 16'd0);
      requests[2] = setup_word(8'h42, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h0083, 16'd0);
      requests[3] = setup_word(8'h62, REQUEST_CLEAR_FEATURE, FEATURE_HALT, ep(16'h000C), 16'd0);
      requests[4] = setup_word(8'h40, REQUEST_SET_CONFIGURATION, 16'h0000, 16'h0088, 16'd0);
      foreach (requests[k]) begin
        add_note($sformatf("sequences across %s in the %s state", request_name(requests[k]),
                           configured[k] ? "configured" : "default"));
        add_configure(configured[k] ? 1 : 0);
        if (configured[k]) add_bits(1, 1);
        foreach (moved[e]) add_endpoint_traffic(moved[e], 1);
        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
        add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
        add_setup(requests[k], 0);
        add_state_read(requests[k]);
        add_endpoint_traffic(requests[k][47:32]);
        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
        add_sequence_kept(requests[k]);
      end
    endfunction

    // Class and vendor forms while data endpoints are busy
    function void add_type_mid_traffic();
      logic [63:0] requests[3];
      requests[0] = setup_word(8'hC0, REQUEST_GET_DESCRIPTOR, 16'h0200, 16'd0, 16'd64);
      requests[1] = setup_word(8'h20, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0);
      requests[2] = setup_word(8'hA1, REQUEST_GET_CONFIGURATION, 16'd0, 16'd1, 16'd1);
      add_note("class and vendor requests with data endpoints busy");
      add_configured();
      add_bits(0, 1);
      add_step(STEP_BUSY_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_WAIT, '0, 0, 400, 0, '0);
      add_step(STEP_TRAFFIC_CASE, '0, 0, 1, 0, '0);
      foreach (requests[k]) begin
        add_setup(requests[k], 0);
        if (requests[k][15:8] != REQUEST_SET_FEATURE) add_data(0, 8'd0);
        add_state_read(requests[k]);
      end
      add_step(STEP_TRAFFIC_CASE, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    function void add_type_cases();
      add_link_reset();
      add_type_forms(0, "default");
      add_configure(1);
      add_type_forms(1, "configured");
      add_type_owed_stage();
      add_type_sequences();
      add_type_mid_traffic();
    endfunction

    // Malformed GET_STATUS, ENDPOINT_HALT and class requests in the first cycle after a reset ends. The
    // class SET_CONFIGURATION names configuration 2, which no reset case leaves, so taking it would show.
    function void add_forms_after_resets(bit link, bit east, bit at_east_release);
      logic [63:0] requests[3];
      int flags;
      requests[0] = setup_word(8'h00, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2);
      requests[1] = halt_word(16'h0001, 16'd1);
      requests[2] = setup_word(8'h21, REQUEST_SET_CONFIGURATION, 16'h0202, 16'h0001, 16'd0);
      flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0) | (at_east_release ? AFTER_EAST_RELEASE : 0);
      foreach (requests[k]) begin
        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]),
                           reset_name(link, east, at_east_release)));
        add_configured();
        add_bits(1, 1);
        if (link) forget_state();
        add_step(STEP_AFTER_RESET, requests[k], 0, flags, 0, '0);
        if (requests[k][15:8] == REQUEST_GET_STATUS) add_data(0, 8'd0);
        add_state_read(requests[k]);
      end
    endfunction

    // SET_ADDRESS and SET_CONFIGURATION are taken as 0x00 alone, GET_CONFIGURATION and GET_DESCRIPTOR as 0x80
    function bit type_taken(logic [7:0] code, logic [7:0] request_type);
      if (code == REQUEST_GET_CONFIGURATION || code == REQUEST_GET_DESCRIPTOR) return request_type == 8'h80;
      return request_type == 8'h00;
    endfunction

    // Accepted feature requests and refused 1.4 forms between two groups of a sweep
    function void add_sweep_neighbours(int group);
      bit configured;
      configured = expect_configuration != 0;
      add_feature(group % 2 == 0, group % 4 >= 2, configured);
      add_setup(setup_word(8'h01, group % 2 == 0 ? REQUEST_SET_FEATURE : REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND,
                           16'(group % 4), 16'd0), configured);
      add_setup(setup_word(8'h83, REQUEST_GET_STATUS, 16'd0, 16'd0, 16'd2), 0);
      add_data(0, 8'd0);
      add_setup(halt_word(16'h0000, 16'd1), 0);
      add_setup(setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'(group), 16'd0, 16'd0), 1);
      add_status();
    endfunction

    // Send one code with every bmRequestType, sixteen to a group, and read the device's state after each
    // group. A refused SET names an address or a configuration that no accepted request of the sweep
    // leaves, so one taken in error shows in the read that follows. The requests of a group are queued
    // back to back, and the last one waits for every answer.
    function void add_type_sweep(logic [7:0] code);
      string state;
      bit configured;
      int kept;
      configured = expect_configuration != 0;
      kept = expect_configuration;
      state = configured ? "configured" : "default";
      add_note($sformatf("%s with every bmRequestType in the %s state", request_name({48'd0, code, 8'd0}),
                         state));
      for (int group = 0; group < 16; group++) begin
        if (configured) add_bits(1, 1);
        for (int k = 0; k < 16; k++) begin
          logic [7:0] request_type;
          bit taken;
          bit queue_only;
          request_type = 8'(16 * group + k);
          taken = type_taken(code, request_type);
          queue_only = k != 15;
          case (code)
            REQUEST_SET_ADDRESS: begin
              add_setup(setup_word(request_type, code, taken ? 16'd42 : 16'd127, 16'd0, 16'd0), taken, queue_only);
            end
            REQUEST_SET_CONFIGURATION: begin
              if (taken) add_configure(kept, queue_only);
              else add_setup(setup_word(request_type, code, 16'(kept + 1), 16'd0, 16'd0), 0, queue_only);
            end
            REQUEST_GET_CONFIGURATION: begin
              add_setup(setup_word(request_type, code, 16'd0, 16'd0, 16'd1), taken, 1);
              add_data(taken ? 1 : 0, 8'(expect_configuration), queue_only);
            end
            default: begin
              add_setup(setup_word(request_type, code, 16'h0100, 16'd0, 16'd0), taken, 1);
              add_data(0, 8'd0, queue_only);
            end
          endcase
        end
        add_state_read(setup_word(8'(16 * group), code, 16'd0, 16'd0, 16'd0));
        add_sweep_neighbours(group);
      end
    endfunction

    // GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) of data endpoints and of endpoint 0. Outside the configured
    // state a data endpoint is refused, and its sequence must then run on across the refused clear.
    function void add_endpoint_forms(string state);
      logic [15:0] status_indexes[8] = '{16'h0000, 16'h0080, 16'h0001, 16'h0081, 16'h000C, 16'h0088, 16'h0089,
                                         16'h0007};
      logic [15:0] halt_indexes[4] = '{16'h0001, 16'h0082, 16'h000C, 16'h0088};
      logic [15:0] moved[8] = '{16'h0001, 16'h0005, 16'h0009, 16'h000C, 16'h0082, 16'h0083, 16'h0086, 16'h0088};
      bit configured;
      // Endpoints named as at 5 contexts
      foreach (status_indexes[k]) status_indexes[k] = ep(status_indexes[k]);
      foreach (halt_indexes[k]) halt_indexes[k] = ep(halt_indexes[k]);
      foreach (moved[k]) moved[k] = ep(moved[k]);
      configured = expect_configuration != 0;
      add_note($sformatf("endpoint GET_STATUS and CLEAR_FEATURE(ENDPOINT_HALT) in the %s state", state));
      foreach (status_indexes[k]) begin
        add_read_status(8'h82, 16'd0, status_indexes[k], 16'd2, 8'd0);
        if (configured) add_feature(k % 2 == 0, k % 4 >= 2, 1);
        else add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'(k % 4), 16'd0), 0);
      end
      add_status();
      add_configuration_read();

      // Outside the configured state no data endpoint exists, so the top refuses their packets and clears
      if (!configured) begin
        foreach (moved[k]) add_refused_packet(moved[k][7], int'(moved[k][3:0]), 1, 8);
        foreach (halt_indexes[k]) begin
          add_refused(halt_word(halt_indexes[k], 16'd0));
          add_setup(halt_word(16'h0000, 16'd0), 1);
          add_setup(halt_word(16'h0080, 16'd0), 1);
        end
        add_status();
        add_configuration_read();
        return;
      end
      foreach (moved[k]) add_endpoint_traffic(moved[k], 1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      foreach (halt_indexes[k]) begin
        add_setup(halt_word(halt_indexes[k], 16'd0), 1);
        add_setup(halt_word(16'h0000, 16'd0), 1);
        add_setup(halt_word(16'h0080, 16'd0), 1);
        add_endpoint_traffic(halt_indexes[k]);
        add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      end
      add_status();
      add_configuration_read();
    endfunction


    // SET_FEATURE or CLEAR_FEATURE of ENDPOINT_HALT. A data endpoint of the configuration takes both, and
    // endpoint 0 takes only the clear. Both clear the endpoint's context.
    function void add_halt(bit set, logic [15:0] index, logic [15:0] length, bit queue_only = 0);
      bit form;
      bit accept;
      int endpoint;
      endpoint = int'(index[3:0]);
      form = length == 16'd0 && index[15:8] == 8'd0 && index[6:4] == 3'd0;
      if (endpoint == 0) accept = form && !set;
      else accept = form && endpoint_expected(index[7], endpoint);
      add_setup(setup_word(8'h02, set ? REQUEST_SET_FEATURE : REQUEST_CLEAR_FEATURE, FEATURE_HALT, index, length),
                accept, queue_only);
      if (accept && endpoint != 0) begin
        if (index[7]) expect_in_halt[endpoint] = set;
        else expect_out_halt[endpoint] = set;
      end
    endfunction

    // A data packet (OUT) or host ACK (IN) that the top must answer with STALL
    function void add_refused_packet(bit dir, int endpoint, int nump, int length);
      bit refused;
      refused = !endpoint_expected(dir, endpoint) || halt_expected(dir, endpoint);
      add_step(STEP_REFUSED_PACKET, '0, !refused, int'({dir, 3'd0, 4'(endpoint)}), dir ? nump : length, '0);
    endfunction

    // Data packet on endpoint 0 OUT: length, seq, a damaged CRC and the payload's index. Only the owed
    // SET_SEL data stage is taken, and only with length 6. Another length ends the stage.
    function void add_sel_data(int length, int seq, bit corrupt, int payload);
      int answer;
      if (!expect_sel_owed) begin
        answer = DATA_STALL;
      end else if (length != 6) begin
        answer = DATA_STALL;
        expect_sel_owed = 0;
      end else if (seq != 0 || corrupt) begin
        answer = DATA_RETRY;
      end else begin
        answer = DATA_ACK;
        expect_sel_owed = 0;
      end
      add_step(STEP_CONTROL_DATA, '0, answer == DATA_ACK, length, seq, {8'(payload), 7'd0, corrupt}, 0, answer);
    endfunction

    function void add_get_interface(logic [7:0] request_type, logic [15:0] value, logic [15:0] index,
                                    logic [15:0] length);
      bit accept;
      accept = request_type == 8'h81 && value == 16'd0 && length == 16'd1 && index < 16'd4 &&
               interface_expected(int'(index));
      add_setup(setup_word(request_type, REQUEST_GET_INTERFACE, value, index, length), accept);
      add_data(accept ? 1 : 0, 8'd0);
    endfunction

    // SET_INTERFACE to setting 0 clears the halts and the contexts of that interface's partition
    function void add_set_interface(logic [7:0] request_type, logic [15:0] value, logic [15:0] index,
                                    logic [15:0] length);
      bit accept;
      accept = request_type == 8'h01 && value == 16'd0 && length == 16'd0 && index < 16'd4 &&
               interface_expected(int'(index));
      add_setup(setup_word(request_type, REQUEST_SET_INTERFACE, value, index, length), accept);
      if (accept) begin
        for (int e = 1; e <= PLAN_OUT_ENDPOINTS; e++) if (endpoint_partition(0, e) == int'(index)) expect_out_halt[e] = 0;
        for (int e = 1; e <= PLAN_IN_ENDPOINTS; e++) if (endpoint_partition(1, e) == int'(index)) expect_in_halt[e] = 0;
      end
    endfunction

    // Load the configuration descriptor again, with its directory entry. The step's request word carries the
    // directory length in bits 15:0 and the descriptor type byte in bits 23:16.
    function void add_load_configuration(int interfaces, int value, bit missing, int length = 1100,
                                         int descriptor_kind = 2);
      add_step(STEP_LOAD_CONFIGURATION, {40'd0, 8'(descriptor_kind), 16'(length)}, missing, value, interfaces, '0);
      descriptor_value = value;
      descriptor_interfaces = interfaces;
      descriptor_loaded = !missing;
      descriptor_length = missing ? 0 : length;
      descriptor_type = descriptor_kind;
    endfunction

    // Every recipient of GET_STATUS, with the device's status types and data endpoints in and out of the
    // configuration
    function void add_status_recipients(string state);
      logic [15:0] device_indexes[4] = '{16'h0000, 16'h0001, 16'h0002, 16'h0100};
      logic [15:0] endpoint_indexes[10] = '{16'h0000, 16'h0080, 16'h0001, 16'h0081, 16'h0006, 16'h0084, 16'h000C,
                                            16'h0088, 16'h000D, 16'h008F};
      // Endpoints named as at 5 contexts
      foreach (endpoint_indexes[k]) endpoint_indexes[k] = ep(endpoint_indexes[k]);
      add_note($sformatf("GET_STATUS of every recipient %s", state));
      foreach (device_indexes[k]) add_read_status(8'h80, 16'd0, device_indexes[k], 16'd2, status_byte());
      for (int number = 0; number <= 4; number++) add_read_status(8'h81, 16'd0, 16'(number), 16'd2, 8'd0);
      foreach (endpoint_indexes[k]) add_read_status(8'h82, 16'd0, endpoint_indexes[k], 16'd2, 8'd0);
      for (int number = 0; number <= 4; number++) add_get_interface(8'h81, 16'd0, 16'(number), 16'd1);
      add_configuration_read();
    endfunction

    function void add_interface_forms();
      add_note("GET_INTERFACE and SET_INTERFACE forms");
      add_get_interface(8'h81, 16'd1, 16'd0, 16'd1);
      add_get_interface(8'h81, 16'd0, 16'd0, 16'd2);
      add_get_interface(8'h81, 16'd0, 16'd0, 16'd0);
      add_get_interface(8'h80, 16'd0, 16'd0, 16'd1);
      add_get_interface(8'hA1, 16'd0, 16'd0, 16'd1);
      add_get_interface(8'h81, 16'd0, 16'h0100, 16'd1);
      add_set_interface(8'h01, 16'd1, 16'd0, 16'd0);
      add_set_interface(8'h01, 16'd0, 16'd4, 16'd0);
      add_set_interface(8'h01, 16'd0, 16'd1, 16'd1);
      add_set_interface(8'h00, 16'd0, 16'd1, 16'd0);
      add_set_interface(8'h21, 16'd0, 16'd1, 16'd0);
      add_set_interface(8'h01, 16'd0, 16'h0101, 16'd0);
      add_status();
    endfunction

    // Halts of two partitions, one interface set back to setting 0. Only its partition's halts go, and
    // only its contexts restart from sequence 0, which the endpoint models check in the traffic after.
    function void add_interface_halts();
      logic [15:0] moved[6] = '{16'h0001, 16'h0004, 16'h0005, 16'h0081, 16'h0083, 16'h0084};
      // Endpoints named as at 5 contexts
      foreach (moved[k]) moved[k] = ep(moved[k]);
      add_note("SET_INTERFACE with halted endpoints in two partitions");
      add_configured();
      foreach (moved[k]) add_endpoint_traffic(moved[k], 1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_halt(1, 16'h0001, 16'd0);
      add_halt(1, 16'h0081, 16'd0);
      add_halt(1, ep(16'h0004), 16'd0);
      add_halt(1, 16'h0083, 16'd0);
      add_refused_packet(0, 1, 0, 4);
      add_refused_packet(1, 3, 0, 0);
      add_set_interface(8'h01, 16'd0, 16'd0, 16'd0);

      // A packet right behind the SET_FEATURE SETUP on the link sees the halt
      add_halt(1, 16'h0002, 16'd0, 1);
      add_refused_packet(0, 2, 0, 6);
      add_halt(1, 16'h0082, 16'd0, 1);
      add_refused_packet(1, 2, 1, 0);
      add_halt(0, 16'h0002, 16'd0);
      add_halt(0, 16'h0082, 16'd0);
      add_read_status(8'h82, 16'd0, 16'h0001, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, ep(16'h0004), 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0083, 16'd2, 8'd0);
      add_refused_packet(1, 3, 1, 0);
      add_endpoint_traffic(16'h0001);
      add_endpoint_traffic(16'h0081);
      add_endpoint_traffic(ep(16'h0005));
      add_endpoint_traffic(16'h0084);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_set_interface(8'h01, 16'd0, 16'd1, 16'd0);
      add_read_status(8'h82, 16'd0, ep(16'h0004), 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0083, 16'd2, 8'd0);
      add_endpoint_traffic(ep(16'h0004));
      add_endpoint_traffic(16'h0083);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // SET_SEL and its data stage: good, damaged CRC, wrong sequence, wrong length, and ended by a SETUP
    function void add_sel_cases(string state);
      add_note($sformatf("SET_SEL in the %s state", state));
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 1, 1);
      add_sel_data(6, 0, 0, 2);
      add_sel_data(6, 0, 0, 3);
      add_status();

      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 3, 0, 4);
      add_sel_data(6, 0, 1, 5);
      add_sel_data(6, 0, 0, 6);

      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(4, 0, 0, 7);
      add_sel_data(6, 0, 0, 8);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(8, 0, 0, 9);
      add_sel_data(6, 0, 0, 10);

      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_status();
      add_sel_data(6, 0, 0, 11);

      // A request on endpoint 0 IN gets a zero-length packet and leaves the stage owed
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_data(0, 8'd0);
      add_sel_data(6, 0, 0, 16);

      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd5));
      add_sel_data(6, 0, 0, 12);
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd7));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd0));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd1, 16'd0, 16'd6));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'h0001, 16'd6));
      add_refused(setup_word(8'h80, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6));
      add_refused(setup_word(8'h40, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6));
      add_sel_data(6, 0, 0, 13);

      // Two values in a row, of which the bridge may see only the second
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 0, 14);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 0, 15);
      add_configuration_read();
    endfunction

    // Halts across SET_CONFIGURATION 0, a link reset and an east reset. Only the east reset keeps them.
    function void add_halt_resets();
      add_note("halt across SET_CONFIGURATION 0");
      add_configured();
      add_halt(1, 16'h0002, 16'd0);
      add_halt(1, 16'h0085, 16'd0);
      add_configure(0);
      add_read_status(8'h82, 16'd0, 16'h0002, 16'd2, 8'd0);
      add_refused_packet(0, 2, 0, 10);
      add_configured();
      add_read_status(8'h82, 16'd0, 16'h0002, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0085, 16'd2, 8'd0);
      add_endpoint_traffic(16'h0002);
      add_endpoint_traffic(16'h0085);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);

      add_note("halt across an east reset");
      add_halt(1, 16'h0002, 16'd0);
      add_step(STEP_EAST_RESET, '0, 0, 0, 0, '0);
      add_read_status(8'h82, 16'd0, 16'h0002, 16'd2, 8'd0);
      add_step(STEP_WAIT_RESET, '0, 0, 0, 0, '0);
      add_refused_packet(0, 2, 0, 10);
      add_read_status(8'h82, 16'd0, 16'h0002, 16'd2, 8'd0);

      add_note("halt across a link reset");
      add_link_reset();
      add_refused_packet(0, 2, 0, 10);
      add_configured();
      add_read_status(8'h82, 16'd0, 16'h0002, 16'd2, 8'd0);
      add_endpoint_traffic(16'h0002);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // SET_CONFIGURATION against the loaded descriptor, which the bridge loads again while configured
    function void add_configuration_cases();
      add_note("SET_CONFIGURATION against the loaded configuration descriptor");
      add_configured();
      add_configure(descriptor_value + 1);
      add_configure(16'h0100 | descriptor_value);
      add_configuration_read();

      add_note("configuration descriptor loaded again while configured");
      add_bits(1, 0);
      add_load_configuration(2, 5, 0);
      add_descriptor_read();
      add_configuration_read();
      add_status();
      add_read_status(8'h81, 16'd0, 16'd3, 16'd2, 8'd0);
      add_get_interface(8'h81, 16'd0, 16'd3, 16'd1);
      add_endpoint_traffic(ep(16'h000B));
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_configure(1);
      add_configure(5);
      add_status_recipients("with two interfaces");
      add_refused_packet(0, out_number(7), 0, 20);
      add_refused_packet(1, 5, 1, 0);
      add_refused_packet(1, 8, 0, 0);
      add_halt(1, ep(16'h0007), 16'd0);
      add_halt(0, 16'h0085, 16'd0);
      add_set_interface(8'h01, 16'd0, 16'd2, 16'd0);
      add_set_interface(8'h01, 16'd0, 16'd1, 16'd0);
      add_endpoint_traffic(ep(16'h0004));
      add_endpoint_traffic(16'h0084);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);

      add_note("configuration descriptors with six and with no interfaces, then missing");
      add_load_configuration(6, 3, 0);
      add_descriptor_read();
      add_configure(3);
      add_configuration_read();
      add_load_configuration(0, 3, 0);
      add_configure(3);
      add_configuration_read();
      add_load_configuration(3, 0, 0);
      add_configure(3);
      add_configuration_read();
      add_load_configuration(3, 3, 0);
      add_configure(3);
      add_status_recipients("with three interfaces");
      add_load_configuration(4, 49, 0);
      add_configure(33);
      add_configure(49);
      add_configuration_read();
      add_load_configuration(4, 1, 1);
      add_descriptor_read();
      add_configure(1);
      add_configuration_read();
      add_configure(0);
      add_configure(1);
      add_configuration_read();
      add_load_configuration(4, 1, 0);
      add_descriptor_read();
      add_configure(1);
      add_configuration_read();
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    function void add_release_cases();
      add_link_reset();
      add_status_recipients("before configuration");
      add_interface_forms();
      add_sel_cases("default");
      add_configure(descriptor_value);
      add_status_recipients("in the configured state");
      add_interface_forms();
      add_sel_cases("configured");
      add_interface_halts();
      add_halt_resets();
      add_configuration_cases();
      add_configure(0);
      add_status_recipients("after SET_CONFIGURATION 0");
      add_interface_forms();
      add_configured();
    endfunction

    // New requests in the first cycle after a reset ends. OUT 3 is halted before each reset, which an east
    // reset keeps and a link reset clears.
    function void add_release_after_resets(bit link, bit east);
      logic [63:0] requests[6];
      int flags;
      requests[0] = setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6);
      requests[1] = setup_word(8'h81, REQUEST_GET_INTERFACE, 16'd0, 16'd1, 16'd1);
      requests[2] = setup_word(8'h01, REQUEST_SET_INTERFACE, 16'd0, 16'd1, 16'd0);
      requests[3] = setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0081, 16'd0);
      requests[4] = setup_word(8'h82, REQUEST_GET_STATUS, 16'd0, ep(16'h0003), 16'd2);
      requests[5] = setup_word(8'h80, REQUEST_GET_STATUS, 16'd0, 16'h0001, 16'd2);
      flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0);
      foreach (requests[k]) begin
        logic [7:0] code;
        bit accept;
        code = requests[k][15:8];
        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]),
                           reset_name(link, east, 0)));
        add_configured();
        add_halt(1, ep(16'h0003), 16'd0);
        if (link) forget_state();
        case (k)
          0: accept = 1;
          1, 2: accept = interface_expected(1);
          3: accept = endpoint_expected(1, 1);
          4: accept = endpoint_expected(0, out_number(3));
          default: accept = 0;
        endcase
        add_step(STEP_AFTER_RESET, requests[k], accept, flags, 0, '0);
        if (k == 0) begin
          expect_sel_owed = 1;
          add_sel_data(6, 0, 0, 20 + k);
        end
        if (k == 1) add_data(accept ? 1 : 0, 8'd0);
        if (k == 3) expect_in_halt[1] = accept;
        if (k == 4) add_data(accept ? 2 : 0, 8'(halt_expected(0, out_number(3))));
        if (k == 5) add_data(0, 8'd0);
        add_read_status(8'h82, 16'd0, ep(16'h0003), 16'd2, 8'd0);
        add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
        add_configured();
        add_halt(0, ep(16'h0003), 16'd0);
        add_halt(0, 16'h0081, 16'd0);
      end
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    function void add_endpoint_states();
      add_link_reset();
      add_endpoint_forms("default");
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd44, 16'd0, 16'd0), 1);
      add_endpoint_forms("address");
      add_configure(1);
      add_endpoint_forms("configured");
      add_configure(0);
      add_endpoint_forms("unconfigured, after SET_CONFIGURATION 0,");
    endfunction

    // Forms that changed in 1.5, each in the first cycle after a link reset. The refused SET_CONFIGURATION forms
    // name configuration 6, which no descriptor holds.
    function void add_types_after_link_reset();
      logic [63:0] requests[11];
      bit accepted[11] = '{0, 1, 0, 1, 0, 0, 0, 1, 0, 1, 0};
      requests[0] = setup_word(8'h80, REQUEST_SET_ADDRESS, 16'd127, 16'd0, 16'd0);
      requests[1] = setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd45, 16'd0, 16'd0);
      requests[2] = setup_word(8'h01, REQUEST_SET_CONFIGURATION, 16'd6, 16'd0, 16'd0);
      requests[3] = setup_word(8'h80, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1);
      requests[4] = setup_word(8'h81, REQUEST_GET_CONFIGURATION, 16'd0, 16'd0, 16'd1);
      requests[5] = setup_word(8'h00, REQUEST_GET_DESCRIPTOR, 16'h0100, 16'd0, 16'd0);
      requests[6] = setup_word(8'h82, REQUEST_GET_STATUS, 16'd0, 16'h0088, 16'd2);
      requests[7] = setup_word(8'h82, REQUEST_GET_STATUS, 16'd0, 16'h0080, 16'd2);
      requests[8] = halt_word(16'h0083, 16'd0);
      requests[9] = setup_word(8'h00, REQUEST_SET_CONFIGURATION, 16'(descriptor_value), 16'd0, 16'd0);
      requests[10] = setup_word(8'h00, REQUEST_SET_CONFIGURATION, 16'd6, 16'd0, 16'd0);
      foreach (requests[k]) begin
        logic [7:0] code;
        code = requests[k][15:8];
        add_note($sformatf("%s in the first cycle after the link reset", request_name(requests[k])));
        add_configured();
        add_bits(1, 1);
        forget_state();
        add_step(STEP_AFTER_RESET, requests[k], accepted[k], AFTER_LINK, 0, '0);
        if (code == REQUEST_GET_STATUS) add_data(accepted[k] ? 2 : 0, 8'd0);
        if (code == REQUEST_GET_CONFIGURATION) add_data(accepted[k] ? 1 : 0, 8'd0);
        if (code == REQUEST_GET_DESCRIPTOR) add_data(0, 8'd0);
        if (code == REQUEST_SET_CONFIGURATION && accepted[k]) configure_effect(int'(requests[k][23:16]));
        add_status();
        add_configuration_read();
      end
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    function void add_chapter9_cases();
      add_link_reset();
      add_setup(setup_word(8'h00, REQUEST_SET_ADDRESS, 16'd42, 16'd0, 16'd0), 1);
      add_type_sweep(REQUEST_SET_CONFIGURATION);
      add_type_sweep(REQUEST_SET_ADDRESS);
      add_configure(1);
      add_type_sweep(REQUEST_SET_CONFIGURATION);
      add_type_sweep(REQUEST_SET_ADDRESS);
      add_type_sweep(REQUEST_GET_CONFIGURATION);
      add_type_sweep(REQUEST_GET_DESCRIPTOR);
      add_endpoint_states();
      add_types_after_link_reset();
    endfunction
    // SET_FEATURE and CLEAR_FEATURE of FUNCTION_SUSPEND to interfaces 0 to 4, each followed by the status
    function void add_suspend_sweep();
      for (int number = 0; number <= 4; number++) begin
        add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'h0100 | 16'(number), 16'd0),
                  interface_expected(number));
        add_status();
        add_setup(setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'(number), 16'd0),
                  interface_expected(number));
        add_status();
      end
    endfunction

    // Refuse each clear, then run traffic on every endpoint of the configuration. A clear that reached one of
    // them shows as a restart from sequence 0.
    function void add_refused_clears(logic [15:0] indexes[$], logic [15:0] named);
      add_step(STEP_MARK_SEQUENCES, '0, 0, 0, 0, '0);
      foreach (indexes[k]) begin
        add_halt(0, indexes[k], 16'd0);
        if (k % 3 == 0) add_status();
      end
      for (int e = 1; e <= PLAN_OUT_ENDPOINTS; e++) if (endpoint_expected(0, e)) add_endpoint_traffic(16'(e), 1);
      for (int e = 1; e <= PLAN_IN_ENDPOINTS; e++) if (endpoint_expected(1, e)) add_endpoint_traffic(16'h0080 | 16'(e), 1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_step(STEP_SEQUENCE_KEPT, halt_word(indexes[0], 16'd0), 0, int'({named[7], 3'd0, named[3:0]}), 0, '0);
    endfunction

    // Interfaces and endpoints outside the configuration, unconfigured and with two interfaces
    function void add_absent_targets();
      logic [15:0] numbers_missing[$];
      logic [15:0] partitions_closed[$];

      // Every number past the last OUT and IN endpoint (OUT 13 to 15 and IN 9 to 15 at 5 contexts, OUT 9 to 15 at
      // 4), and every endpoint of partitions 2 and 3
      for (int e = PLAN_OUT_ENDPOINTS + 1; e <= 15; e++) numbers_missing.push_back(16'(e));
      for (int e = PLAN_IN_ENDPOINTS + 1; e <= 15; e++) numbers_missing.push_back(16'h0080 | 16'(e));
      for (int e = 2 * PLAN_OUT_PER_PARTITION + 1; e <= PLAN_OUT_ENDPOINTS; e++) partitions_closed.push_back(16'(e));
      for (int e = 2 * PLAN_IN_PER_PARTITION + 1; e <= PLAN_IN_ENDPOINTS; e++) begin
        partitions_closed.push_back(16'h0080 | 16'(e));
      end
      add_note("FUNCTION_SUSPEND and ENDPOINT_HALT clears while unconfigured");
      add_configure(0);
      add_suspend_sweep();
      foreach (numbers_missing[k]) add_halt(0, numbers_missing[k], 16'd0);
      add_status();

      add_note("FUNCTION_SUSPEND with two interfaces configured");
      add_load_configuration(2, 5, 0);
      add_configure(5);
      add_bits(1, 0);
      add_suspend_sweep();
      for (int e = 1; e <= PLAN_OUT_ENDPOINTS; e++) if (endpoint_expected(0, e)) add_endpoint_traffic(16'(e), 1);
      for (int e = 1; e <= PLAN_IN_ENDPOINTS; e++) if (endpoint_expected(1, e)) add_endpoint_traffic(16'h0080 | 16'(e), 1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);

      add_note($sformatf("CLEAR_FEATURE(ENDPOINT_HALT) of OUT %0d to 15 and IN %0d to 15 with two interfaces configured",
                         PLAN_OUT_ENDPOINTS + 1, PLAN_IN_ENDPOINTS + 1));
      add_refused_clears(numbers_missing, 16'h0001);

      add_note("CLEAR_FEATURE(ENDPOINT_HALT) of endpoints of partitions 2 and 3 with two interfaces configured");
      add_refused_clears(partitions_closed, ep(16'h0004));

      // OUT 13 and IN 9 (OUT 9 and IN 9 at 4 contexts) would land on OUT 1 and IN 1 if the partition number wrapped
      add_note("halts of OUT 1, IN 1 and OUT 4 kept across refused clears");
      add_halt(1, 16'h0001, 16'd0);
      add_halt(1, 16'h0081, 16'd0);
      add_halt(1, ep(16'h0004), 16'd0);
      add_halt(0, ep(16'h000D), 16'd0);
      add_halt(0, 16'h0089, 16'd0);
      add_halt(0, ep(16'h000A), 16'd0);
      add_halt(0, 16'h0085, 16'd0);
      add_halt(1, ep(16'h000A), 16'd0);
      add_read_status(8'h82, 16'd0, 16'h0001, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, 16'h0081, 16'd2, 8'd0);
      add_read_status(8'h82, 16'd0, ep(16'h0004), 16'd2, 8'd0);
      add_refused_packet(0, 1, 0, 8);
      add_refused_packet(1, 1, 1, 0);
      add_halt(0, 16'h0001, 16'd0);
      add_halt(0, 16'h0081, 16'd0);
      add_halt(0, ep(16'h0004), 16'd0);
      add_status();

      add_load_configuration(4, 1, 0);
      add_configure(1);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // U1 enable across SET_CONFIGURATION 0 and across refused values
    function void add_configuration_bits();
      add_note("SET_CONFIGURATION 1, SET_FEATURE(U1_ENABLE), SET_CONFIGURATION 0");
      add_configure(descriptor_value);
      add_feature(1, 0, 1);
      add_status();
      add_configure(0);
      add_status();
      add_configuration_read();
      add_feature(0, 0, 0);
      add_status();

      add_note("SET_CONFIGURATION of values that the descriptor does not hold, with U1 enable set");
      add_configure(descriptor_value);
      add_feature(1, 0, 1);
      add_configure(7);
      add_status();
      add_configuration_read();
      add_configure(16'h0102);
      add_status();
      add_configure(255);
      add_status();
      add_configuration_read();
      add_feature(0, 0, 1);
      add_status();
    endfunction

    // GET_STATUS with reserved wIndex bits set, beside halted endpoints whose status would read 1
    function void add_reserved_index_bits();
      logic [15:0] interface_indexes[6] = '{16'h0100, 16'h0200, 16'h8000, 16'h0101, 16'h1003, 16'hFF00};
      logic [15:0] endpoint_indexes[12] = '{16'h0011, 16'h0021, 16'h0041, 16'h0101, 16'h8001, 16'h0091, 16'h00C1,
                                            16'h0181, 16'h001C, 16'h00F8, 16'h0206, 16'h4084};
      logic [15:0] control_indexes[8] = '{16'h0010, 16'h0020, 16'h0040, 16'h0090, 16'h00F0, 16'h0100, 16'h0180,
                                           16'h8000};
      // Endpoints named as at 5 contexts
      foreach (endpoint_indexes[k]) endpoint_indexes[k] = ep(endpoint_indexes[k]);
      add_note("GET_STATUS with reserved wIndex bits in the configured state");
      add_configure(descriptor_value);
      add_bits(1, 1);
      add_halt(1, 16'h0001, 16'd0);
      add_halt(1, 16'h0081, 16'd0);
      foreach (interface_indexes[k]) begin
        add_read_status(8'h81, 16'd0, interface_indexes[k], 16'd2, 8'd0);
        add_read_status(8'h81, 16'd0, 16'(interface_indexes[k][1:0]), 16'd2, 8'd0);
      end
      foreach (endpoint_indexes[k]) begin
        add_read_status(8'h82, 16'd0, endpoint_indexes[k], 16'd2, 8'd0);
        add_read_status(8'h82, 16'd0, endpoint_indexes[k] & 16'h008F, 16'd2, 8'd0);
      end
      foreach (control_indexes[k]) begin
        add_read_status(8'h82, 16'd0, control_indexes[k], 16'd2, 8'd0);
        add_read_status(8'h82, 16'd0, control_indexes[k] & 16'h0080, 16'd2, 8'd0);
      end
      add_halt(0, 16'h0001, 16'd0);
      add_halt(0, 16'h0081, 16'd0);
      add_status();
    endfunction

    // Refuse SET_CONFIGURATION with the loaded descriptor, then read the state that must be unchanged
    function void add_refused_descriptor();
      add_descriptor_read();
      add_configure(descriptor_value);
      add_configuration_read();
      add_status();
      add_read_status(8'h81, 16'd0, 16'd3, 16'd2, 8'd0);
      add_configure(0);
      add_configure(descriptor_value);
      add_configuration_read();
      add_status();
    endfunction

    // Configuration descriptors that fail the length or the type check
    function void add_descriptor_checks();
      int lengths[2] = '{6, 8};
      int kinds[2] = '{4, 1};
      foreach (lengths[k]) begin
        add_note($sformatf("configuration descriptor whose directory entry gives %0d bytes", lengths[k]));
        add_load_configuration(4, 1, 0);
        add_configure(1);
        add_bits(1, k == 1);
        add_load_configuration(4, 1, 0, lengths[k], 2);
        add_refused_descriptor();
      end
      foreach (kinds[k]) begin
        add_note($sformatf("configuration descriptor of type %0d", kinds[k]));
        add_load_configuration(4, 1, 0);
        add_configure(1);
        add_bits(k == 0, 1);
        add_load_configuration(4, 1, 0, 1100, kinds[k]);
        add_refused_descriptor();
      end
      add_load_configuration(4, 1, 0);
      add_configure(1);
      add_configuration_read();
    endfunction

    // Two SET_SEL values while the bridge holds east_tx_ready low. The first beat must wait unchanged, and the
    // bridge must end with the second value.
    function void add_sel_held();
      add_note("two SET_SEL values while the bridge holds east_tx_ready low");
      add_configured();
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_step(STEP_BRIDGE_HOLD, '0, 0, 1, 0, '0);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 0, 40);
      add_step(STEP_WAIT, '0, 0, 200, 0, '0);
      add_step(STEP_SEL_WAITING, '0, 0, 0, 0, '0);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 1);
      add_sel_data(6, 0, 0, 41);
      add_step(STEP_WAIT, '0, 0, 200, 0, '0);
      add_step(STEP_SEL_WAITING, '0, 0, 1, 0, '0);
      add_step(STEP_BRIDGE_HOLD, '0, 0, 0, 0, '0);
      add_step(STEP_WAIT, '0, 0, 200, 0, '0);
      add_step(STEP_SEL_LATEST, '0, 0, 0, 0, '0);
      add_status();
    endfunction

    function void add_target_cases();
      add_absent_targets();
      add_configuration_bits();
      add_reserved_index_bits();
      add_descriptor_checks();
      add_sel_held();
    endfunction
  endclass

endpackage
