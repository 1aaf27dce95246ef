// Request checks on the action decode

module action_fix (
  input  logic [63:0] setup_n,
  input  logic        valid_n,
  input  logic        link_reset,
  input  logic [2:0]  action_in,
  input  logic [1:0]  feature_n,
  input  logic [1:0]  feature_in,
  output logic [2:0]  action_out,
  output logic [1:0]  feature_out
);

  logic [63:0] setup;
  logic [7:0]  request_type;
  logic [7:0]  request_code;
  logic [15:0] request_index;
  logic [15:0] request_length;
  logic        standard_type;
  logic        status_form;
  logic        halt_form;
  logic        request_error;

  // Take the SETUP bytes from the parser's inverting register outputs
  assign setup = ~setup_n;
  assign request_type = setup[7:0];
  assign request_code = setup[15:8];
  assign request_index = setup[47:32];
  assign request_length = setup[63:48];

  // Qualify the type, GET_STATUS and CLEAR_FEATURE (ENDPOINT_HALT)
  assign standard_type = request_type[6:5] == 2'b00;
  assign status_form = request_type[7:2] == 6'b100000 && request_type[1:0] != 2'b11;
  assign halt_form = request_length == 16'd0 && request_index[15:8] == 8'd0 && request_index[6:4] == 3'd0;
  assign request_error = !standard_type
                         || (request_code == 8'd0 && !status_form)
                         || (request_code == 8'd1 && request_type == 8'h02 && !halt_form);

  // Turn the captured action into ACTION_STALL (0) on a request error
  assign action_out = action_in & ~{3{!valid_n && request_error}};

  // Keep U1 and U2 enable through a SET_CONFIGURATION code of another type
  // The 1.3 decode clears both bits on the code alone, and the link reset still clears them.
  assign feature_out = !valid_n && request_code == 8'd9 && !standard_type && !link_reset
                       ? ~feature_n : feature_in;

endmodule
