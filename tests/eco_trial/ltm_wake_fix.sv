// LTM and function remote wake on spares

module ltm_wake_fix (
  input  logic        clk,
  input  logic [63:0] setup_n,
  input  logic        valid_n,
  input  logic        setup_packet_n,
  input  logic        link_reset,
  input  logic        index_zero,
  input  logic        length_zero,
  input  logic        configured,
  input  logic        interface_open_n,
  input  logic        decode_setup,
  input  logic [3:0]  action_n,
  input  logic        status_device_n,
  input  logic [2:0]  action_in,
  input  logic [1:0]  status_in,
  output logic [2:0]  action_out,
  output logic [1:0]  status_out
);

  logic [63:0] setup;
  logic [7:0]  request_type;
  logic [7:0]  request_code;
  logic [15:0] request_value;
  logic [15:0] request_index;
  logic [15:0] request_length;
  logic        request_taken;
  logic        feature_code;
  logic        ltm_feature;
  logic        wake_feature;
  logic        ltm_enable;
  logic        function_wake;
  logic        status_interface;

  // Take the SETUP bytes from the parser's inverting register outputs
  assign setup = ~setup_n;
  assign request_type = setup[7:0];
  assign request_code = setup[15:8];
  assign request_value = setup[31:16];
  assign request_index = setup[47:32];
  assign request_length = setup[63:48];

  // Qualify LTM_ENABLE and FUNCTION_SUSPEND to interface 0
  assign request_taken = !valid_n && !setup_packet_n;
  assign feature_code = request_code == 8'd1 || request_code == 8'd3;
  assign ltm_feature = request_type == 8'h00 && request_value == 16'd50 && index_zero && length_zero && configured;
  assign wake_feature = request_type == 8'h01 && request_value == 16'd0 && request_index[7:0] == 8'd0
                        && length_zero && !interface_open_n;

  // Acknowledge an LTM request (ACTION_ACK is 7, and the 2.0 decode stalls it)
  assign action_out = action_in | {3{!valid_n && feature_code && ltm_feature}};

  // Hold the three new state bits
  always_ff @(posedge clk) begin
    if (link_reset || !configured) begin
      ltm_enable <= 1'b0;
    end else if (request_taken && feature_code && ltm_feature) begin
      ltm_enable <= request_code[1];
    end
    if (link_reset || interface_open_n) begin
      function_wake <= 1'b0;
    end else if (request_taken && request_code == 8'd3 && wake_feature) begin
      function_wake <= request_index[9];
    end
    if (!valid_n) begin
      status_interface <= request_type == 8'h81 && index_zero;
    end
  end

  // Add the bits to GET_STATUS as the engine decodes a SETUP
  assign status_out[0] = status_in[0] | (decode_setup && action_n == 4'b1101 && function_wake && status_interface);
  assign status_out[1] = status_in[1] | (decode_setup && action_n != 4'b1100 && ltm_enable && !status_device_n);

endmodule
