// Packet buffer macro wrapper

module buffer_ram (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // Write whole words only, so the mask pins need no hold buffers
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

  // Check that each clock pulses only in cycles that access the macro
  // The clocks come through gates, so a pulse without an access is power spent for nothing. In scan shift
  // the test enable holds the gates open.
  always @(posedge write_clk) begin
    assert (test_enable || write_enable !== 1'b0);
  end

  always @(posedge read_clk) begin
    assert (test_enable || read_enable !== 1'b0);
  end

endmodule
