// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  sync_cell u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (rst_n)
  );

endmodule
