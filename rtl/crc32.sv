// Payload CRC-32

module crc32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        init,
  input  logic        update,
  input  logic        byte_step,
  input  logic [15:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] stepped;
  logic        gated_clk;

  // Shift in the low byte, then the high byte, least significant bit first
  always_comb begin
    stepped = crc;
    for (int i = 0; i < 16; i++) begin
      if (i < 8 || !byte_step) begin
        stepped = (stepped >> 1) ^ ((stepped[0] ^ data[i]) ? POLYNOMIAL : 32'h0);
      end
    end
  end

  // Hold the remainder
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (init | update),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (init) begin
      crc <= 32'hFFFFFFFF;
    end else begin
      crc <= stepped;
    end
  end

endmodule
