// Clock gate cell model

// Behaviour of the kit's ICGx1 from its Liberty function, for the project's
// own simulations; sign-off builds its own model from the Liberty.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
