// East clock and reset sequencing

module clock_reset (
  input  logic       link_clk,
  input  logic       link_rst_n,
  input  logic       east_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       east_clk,
  output logic       east_clk_out,
  output logic       east_edge,
  output logic       link_reset_n,
  output logic       east_reset_n,
  output logic [3:0] partition_link_rst_n,
  output logic [3:0] partition_east_rst_n
);

  logic       link_sync_n;
  logic       east_sync_n;
  logic [1:0] phase;
  logic       gate_enable;
  logic       forward_clk;
  logic       east_request_n;
  logic [3:0] east_count;
  logic       east_release;

  // Synchronize the raw resets
  reset_sync u_link_sync (
    .clk       (link_clk),
    .raw_rst_n (link_rst_n),
    .rst_n     (link_sync_n)
  );

  reset_sync u_east_sync (
    .clk       (link_clk),
    .raw_rst_n (east_rst_n),
    .rst_n     (east_sync_n)
  );

  // Count link cycles within an east cycle
  // The counter waits at phase 2 during link reset, so the first east edge
  // after release falls exactly two link cycles later and the forwarded clock
  // rests low.
  always_ff @(posedge link_clk) begin
    if (!link_sync_n) begin
      phase <= 2'd2;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gate one link pulse in four
  // The gate stays open during link reset so that the synchronous resets of
  // the east domain see every link edge.
  assign gate_enable = scan_mode | ~link_sync_n | (phase == 2'd3);

  // Mark the link edges that also clock the east domain
  assign east_edge = gate_enable;

  clock_gate u_east_gate (
    .clk         (link_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // Forward a 50% copy of the east clock
  always_ff @(posedge link_clk) begin
    forward_clk <= phase[1] ~^ phase[0];
  end

  assign east_clk_out = forward_clk & ~scan_mode;

  // Distribute the link reset
  always_ff @(posedge link_clk) begin
    link_reset_n <= link_sync_n | scan_mode;
    partition_link_rst_n <= {4{link_sync_n | scan_mode}};
  end

  // Stretch the east reset
  // Either raw reset clears the count, and the east domain leaves reset only
  // after eight east cycles have passed with both released.
  assign east_request_n = link_sync_n & east_sync_n;

  always_ff @(posedge east_clk) begin
    if (!east_request_n) begin
      east_count <= 4'd0;
    end else if (!east_count[3]) begin
      east_count <= east_count + 4'd1;
    end
  end

  assign east_release = east_count[3] | scan_mode;

  // Distribute the east reset
  always_ff @(posedge east_clk) begin
    east_reset_n <= east_release;
    partition_east_rst_n <= {4{east_release}};
  end

endmodule
