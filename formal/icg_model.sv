// Clock gate cell for proofs

// Pass the clock through ungated. The gated registers hold only IN payload words for txd_data, which no
// property reads, and they then take a free input in every cycle instead of in some.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

  logic unused_enable;
  assign unused_enable = ENA ^ SE;

endmodule
