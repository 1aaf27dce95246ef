// Two-entry beat buffer

module skid_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic         take;
  logic         head_free;
  logic         head_fill;
  logic         spare_fill;
  logic         spare_valid;
  logic         spare_last;
  logic [127:0] spare_data;
  logic         head_clk;
  logic         spare_clk;

  // Steer the incoming beat
  // in_ready is a plain register, so one beat can still arrive after the head
  // stalls. The spare entry takes it, and in_ready falls while it is full.
  assign take = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_fill = head_free & (spare_valid | take);
  assign spare_fill = ~head_free & take;

  // Update occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid | take;
      end
      spare_valid <= ~head_free & (spare_valid | take);
      in_ready <= head_free | ~(spare_valid | take);
    end
  end

  // Load the head entry
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
      out_last <= spare_last;
    end else begin
      out_data <= in_data;
      out_last <= in_last;
    end
  end

  // Load the spare entry
  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_fill),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_last <= in_last;
  end

endmodule
