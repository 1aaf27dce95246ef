// Descriptor memory

module descriptor_ram (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [1:0]       enable,
  input  logic [1:0]       write,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] write_data,
  output logic [1:0][63:0] read_data
);

  logic [1:0] gated_clk;

  // Clock each memory only in the cycles that access it
  for (genvar r = 0; r < 2; r++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[r]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[r])
    );

    // Check that the clock pulses only in cycles that access the memory
    always @(posedge gated_clk[r]) begin
      assert (test_enable || enable[r] !== 1'b0);
    end
  end

  fakeram_256x64 u_ram_0 (
    .clk     (gated_clk[0]),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (addr[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  fakeram_256x64 u_ram_1 (
    .clk     (gated_clk[1]),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (addr[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

endmodule
