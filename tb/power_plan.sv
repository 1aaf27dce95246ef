// Link power cases as a list of steps

package cornice_power_plan;

  localparam logic [7:0] REQUEST_GET_STATUS = 8'd0;
  localparam logic [7:0] REQUEST_CLEAR_FEATURE = 8'd1;
  localparam logic [7:0] REQUEST_SET_FEATURE = 8'd3;
  localparam logic [7:0] REQUEST_SET_ADDRESS = 8'd5;
  localparam logic [7:0] REQUEST_GET_DESCRIPTOR = 8'd6;
  localparam logic [7:0] REQUEST_GET_CONFIGURATION = 8'd8;
  localparam logic [7:0] REQUEST_SET_CONFIGURATION = 8'd9;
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
  } power_step;

  // Steps of the cases and the cases' own account of the device, kept apart
  // from the reference model
  class power_plan;
    power_step steps[$];
    string notes[$];
    int expect_configuration;
    bit expect_u1;
    bit expect_u2;

    function new();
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
        REQUEST_SET_SEL: name = "SET_SEL";
        REQUEST_SET_ISOCH_DELAY: name = "SET_ISOCH_DELAY";
        default: name = $sformatf("request %0d", request[15:8]);
      endcase
      return $sformatf("%s (type %h, value %0d, index %h, length %0d)", name, request[7:0], request[31:16],
                       request[47:32], request[63:48]);
    endfunction

    // A step that only queues its request leaves its answer to be checked with the next step's
    function void add_step(int kind, logic [63:0] request, bit accept, int value, int length, logic [15:0] data,
                           bit queue_only = 0);
      power_step step;
      step.kind = kind;
      step.request = request;
      step.accept = accept;
      step.value = value;
      step.length = length;
      step.data = data;
      step.queue_only = queue_only;
      steps.push_back(step);
    endfunction

    function void add_note(string text);
      notes.push_back(text);
      add_step(STEP_NOTE, '0, 0, notes.size() - 1, 0, '0);
    endfunction

    function void add_setup(logic [63:0] request, bit accept, bit queue_only = 0);
      add_step(STEP_SETUP, request, accept, 0, 0, '0, queue_only);
    endfunction

    // Data stage of up to two bytes, the second of which is 0
    function void add_data(int length, logic [7:0] first, bit queue_only = 0);
      add_step(STEP_DATA, '0, 0, 0, (length > 2) ? 2 : length, {8'd0, first}, queue_only);
    endfunction

    function void add_read_status(logic [7:0] request_type, logic [15:0] value, logic [15:0] index,
                                  logic [15:0] length, logic [7:0] first);
      add_setup(setup_word(request_type, REQUEST_GET_STATUS, value, index, length), 1);
      add_data(int'(length), first);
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

    // The configuration value is wValue bits 7:0
    function void add_configure(int value, bit queue_only = 0);
      add_setup(setup_word(8'h00, REQUEST_SET_CONFIGURATION, 16'(value), 16'd0, 16'd0), 1, queue_only);
      expect_configuration = value & 255;
      expect_u1 = 0;
      expect_u2 = 0;
    endfunction

    function void add_configured();
      if (expect_configuration == 0) add_configure(1);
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
      expect_u1 = 0;
      expect_u2 = 0;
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

      // Refused in every state
      add_setup(setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_LTM, 16'd0, 16'd0), 0);
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 0);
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

      add_note("SET_CONFIGURATION of another value");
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
      add_configure(2);
      add_bits(1, 1);
      add_configure(16'h0100);
      add_status();
      add_configuration_read();
      add_feature(1, 0, 0);
      add_setup(setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd0, 16'd0), 0);
      add_status();

      add_note("GET_STATUS after a link reset");
      add_configure(3);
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
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, FEATURE_U1, 16'd0, 16'd6));
      add_refused(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd0));
      add_configuration_read();

      // The SET_SEL data stage sent anyway
      add_note("SET_SEL with its data stage on endpoint 0 OUT");
      add_setup(setup_word(8'h00, REQUEST_SET_SEL, 16'd0, 16'd0, 16'd6), 0);
      add_step(STEP_CONTROL_DATA, '0, 0, 6, 0, '0);
      add_status();
      add_step(STEP_CONTROL_DATA, '0, 0, 0, 0, '0);
      add_status();
      add_configuration_read();
    endfunction

    // Refuse SET_FEATURE(ENDPOINT_HALT) between packets of OUT 1 and IN 1, whose models catch a lost sequence number
    function void add_halt_refused();
      add_note("SET_FEATURE(ENDPOINT_HALT) refused");
      add_step(STEP_HALT_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
      add_refused(setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0001, 16'd0));
      add_refused(setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0081, 16'd0));
      add_refused(setup_word(8'h02, REQUEST_SET_FEATURE, FEATURE_HALT, 16'h0000, 16'd0));

      // The CLEAR_FEATURE form of FUNCTION_SUSPEND sent to an endpoint is the ENDPOINT_HALT clear of endpoint 0
      add_setup(setup_word(8'h02, REQUEST_CLEAR_FEATURE, FEATURE_HALT, 16'h0000, 16'd0), 1);
      add_status();
      add_step(STEP_HALT_TRAFFIC, '0, 0, 0, 0, '0);
      add_step(STEP_DRAIN, '0, 0, 0, 0, '0);
    endfunction

    // Queue each pair with link_tx held behind OUT ACKs of every partition
    function void add_queued_requests();
      add_note("SET_FEATURE(U1_ENABLE) behind a SET_CONFIGURATION whose ACK is queued");
      add_configure(0);
      add_step(STEP_HELD_ACKS, '0, 0, 0, 0, '0);
      add_configure(2, 1);
      add_feature(1, 0, 1);
      add_status();
      add_configuration_read();

      add_note("SET_FEATURE(U2_ENABLE) behind a SET_CONFIGURATION of 0 whose ACK is queued");
      add_step(STEP_HELD_ACKS, '0, 0, 0, 0, '0);
      add_configure(0, 1);
      add_feature(1, 1, 0);
      add_status();

      add_note("SET_FEATURE(U2_ENABLE) behind a GET_STATUS data packet that is queued");
      add_configure(3);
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

    // Each new request presented in the first cycle after a reset ends
    function void add_after_resets(bit link, bit east, bit at_east_release);
      logic [63:0] requests[7];
      bit [1:0] bits_before[7] = '{2'b10, 2'b11, 2'b01, 2'b11, 2'b01, 2'b10, 2'b11};
      bit [1:0] bits_after[7] = '{2'b11, 2'b10, 2'b11, 2'b01, 2'b01, 2'b10, 2'b11};
      int flags;
      string reset_name;
      requests[0] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U1, 16'd0, 16'd0);
      requests[1] = setup_word(8'h00, REQUEST_CLEAR_FEATURE, FEATURE_U1, 16'd0, 16'd0);
      requests[2] = setup_word(8'h00, REQUEST_SET_FEATURE, FEATURE_U2, 16'd0, 16'd0);
      requests[3] = setup_word(8'h00, REQUEST_CLEAR_FEATURE, FEATURE_U2, 16'd0, 16'd0);
      requests[4] = setup_word(8'h01, REQUEST_SET_FEATURE, FEATURE_SUSPEND, 16'd3, 16'd0);
      requests[5] = setup_word(8'h01, REQUEST_CLEAR_FEATURE, FEATURE_SUSPEND, 16'd1, 16'd0);
      requests[6] = setup_word(8'h00, REQUEST_SET_ISOCH_DELAY, 16'h1234, 16'd0, 16'd0);
      flags = (link ? AFTER_LINK : 0) | (east ? AFTER_EAST : 0) | (at_east_release ? AFTER_EAST_RELEASE : 0);
      reset_name = link ? "link" : "east";
      if (link && east) reset_name = "link and east";
      if (at_east_release) reset_name = {reset_name, " reset, at the east release"};
      else reset_name = {reset_name, " reset"};

      // Bits are {U2, U1}. A link reset leaves the device unconfigured, so only SET_ISOCH_DELAY is accepted.
      foreach (requests[k]) begin
        add_note($sformatf("%s in the first cycle after the %s", request_name(requests[k]), reset_name));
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
  endclass

endpackage
