// Endpoint partition

module endpoint_partition #(
  parameter int CONTEXTS = 5
) (
  input  logic         link_clk,
  input  logic         east_clk,
  input  logic         link_rst_n,
  input  logic         east_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [2:0]   req_context,
  input  logic [4:0]   req_seq,
  input  logic [4:0]   req_nump,
  input  logic         req_retry,
  input  logic [10:0]  req_length,
  input  logic         rxd_valid,
  input  logic [15:0]  rxd_data,
  input  logic         rxd_last,
  input  logic         rxd_end,
  input  logic         rxd_good,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_type,
  output logic [2:0]   rsp_context,
  output logic [4:0]   rsp_seq,
  output logic [1:0]   rsp_nump,
  output logic         rsp_retry,
  output logic [10:0]  rsp_length,
  output logic         rsp_done,
  output logic         txd_valid,
  input  logic         txd_ready,
  output logic [15:0]  txd_data,
  output logic         txd_last,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_CREDIT = 4'd3;
  localparam int INDEX_BITS = $clog2(CONTEXTS);
  localparam int OWNERS = 2 ** INDEX_BITS;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Reset registers
  logic link_reset;
  logic east_reset;

  always_ff @(posedge link_clk) begin
    link_reset <= ~link_rst_n;
  end

  // The ready port is a copy of the reset register, so it falls in the
  // same cycle as the east logic enters reset
  always_ff @(posedge east_clk) begin
    east_reset <= ~east_rst_n;
    in_ready <= east_rst_n;
  end

  // Link input port registers
  logic         req_valid_q;
  logic [1:0]   req_kind_q;
  logic [2:0]   req_context_q;
  logic [4:0]   req_seq_q;
  logic [4:0]   req_nump_q;
  logic         req_retry_q;
  logic [10:0]  req_length_q;
  logic         rxd_valid_q;
  logic [15:0]  rxd_data_q;
  logic         rxd_last_q;
  logic         rxd_end_q;
  logic         rxd_good_q;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      req_valid_q <= 1'b0;
      rxd_valid_q <= 1'b0;
      rxd_end_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      rxd_valid_q <= rxd_valid;
      rxd_end_q <= rxd_end;
    end
  end

  always_ff @(posedge link_clk) begin
    req_kind_q <= req_kind;
    req_context_q <= req_context;
    req_seq_q <= req_seq;
    req_nump_q <= req_nump;
    req_retry_q <= req_retry;
    req_length_q <= req_length;
    rxd_data_q <= rxd_data;
    rxd_last_q <= rxd_last;
    rxd_good_q <= rxd_good;
  end

  // East input port registers
  logic         in_take;
  logic [127:0] in_data_q;
  logic         in_last_q;

  always_ff @(posedge east_clk) begin
    if (east_reset) begin
      in_take <= 1'b0;
    end else begin
      in_take <= in_valid & in_ready;
    end
  end

  always_ff @(posedge east_clk) begin
    in_data_q <= in_data;
    in_last_q <= in_last;
  end

  // Engine to buffers
  logic [CONTEXTS-1:0]           buffer_allocate;
  logic [CONTEXTS-1:0]           buffer_write;
  logic [63:0]                   buffer_write_data;
  logic [CONTEXTS-1:0]           buffer_commit;
  logic [CONTEXTS-1:0]           buffer_abort;
  logic [10:0]                   buffer_commit_length;
  logic [CONTEXTS-1:0][1:0]      buffer_acknowledge;
  logic [CONTEXTS-1:0]           buffer_read;
  logic                          buffer_read_slot;
  logic [6:0]                    buffer_read_word;
  logic [CONTEXTS-1:0][63:0]     buffer_read_data;
  logic [CONTEXTS-1:0][1:0]      buffer_packets;
  logic [CONTEXTS-1:0]           buffer_filling;
  logic [CONTEXTS-1:0]           buffer_head;
  logic [CONTEXTS-1:0][1:0][10:0] buffer_slot_length;

  // East streams to buffers
  logic [CONTEXTS-1:0]           east_descriptor;
  logic [CONTEXTS-1:0]           east_beat;
  logic [CONTEXTS-1:0]           east_request;
  logic [CONTEXTS-1:0]           east_grant;
  logic [CONTEXTS-1:0]           east_taken;
  logic [CONTEXTS-1:0]           east_beat_last;
  logic [CONTEXTS-1:0][3:0]      east_beat_bytes;
  logic [CONTEXTS-1:0][127:0]    east_beat_data;

  endpoint_engine #(
    .CONTEXTS (CONTEXTS)
  ) u_engine (
    .link_clk             (link_clk),
    .link_reset           (link_reset),
    .scan_en              (scan_en),
    .req_valid            (req_valid_q),
    .req_kind             (req_kind_q),
    .req_context          (req_context_q),
    .req_seq              (req_seq_q),
    .req_nump             (req_nump_q),
    .req_retry            (req_retry_q),
    .req_length           (req_length_q),
    .rxd_valid            (rxd_valid_q),
    .rxd_data             (rxd_data_q),
    .rxd_last             (rxd_last_q),
    .rxd_end              (rxd_end_q),
    .rxd_good             (rxd_good_q),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_type             (rsp_type),
    .rsp_context          (rsp_context),
    .rsp_seq              (rsp_seq),
    .rsp_nump             (rsp_nump),
    .rsp_retry            (rsp_retry),
    .rsp_length           (rsp_length),
    .rsp_done             (rsp_done),
    .txd_valid            (txd_valid),
    .txd_ready            (txd_ready),
    .txd_data             (txd_data),
    .txd_last             (txd_last),
    .buffer_allocate      (buffer_allocate),
    .buffer_write         (buffer_write),
    .buffer_write_data    (buffer_write_data),
    .buffer_commit        (buffer_commit),
    .buffer_abort         (buffer_abort),
    .buffer_commit_length (buffer_commit_length),
    .buffer_acknowledge   (buffer_acknowledge),
    .buffer_read          (buffer_read),
    .buffer_read_slot     (buffer_read_slot),
    .buffer_read_word     (buffer_read_word),
    .buffer_read_data     (buffer_read_data),
    .buffer_packets       (buffer_packets),
    .buffer_filling       (buffer_filling),
    .buffer_head          (buffer_head),
    .buffer_slot_length   (buffer_slot_length)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    context_buffer #(
      .OUT_DIRECTION (c % 2 == 0),
      .CONTEXT_INDEX (c)
    ) u_buffer (
      .link_clk           (link_clk),
      .east_clk           (east_clk),
      .link_reset         (link_reset),
      .east_reset         (east_reset),
      .test_enable        (scan_en),
      .link_allocate      (buffer_allocate[c]),
      .link_write         (buffer_write[c]),
      .link_write_data    (buffer_write_data),
      .link_commit        (buffer_commit[c]),
      .link_abort         (buffer_abort[c]),
      .link_commit_length (buffer_commit_length),
      .link_acknowledge   (buffer_acknowledge[c]),
      .link_read          (buffer_read[c]),
      .link_read_slot     (buffer_read_slot),
      .link_read_word     (buffer_read_word),
      .link_read_data     (buffer_read_data[c]),
      .link_packets       (buffer_packets[c]),
      .link_filling       (buffer_filling[c]),
      .link_head          (buffer_head[c]),
      .link_slot_length   (buffer_slot_length[c]),
      .east_descriptor    (east_descriptor[c]),
      .east_beat          (east_beat[c]),
      .east_last          (in_last_q),
      .east_in_data       (in_data_q),
      .east_request       (east_request[c]),
      .east_grant         (east_grant[c]),
      .east_taken         (east_taken[c]),
      .east_beat_last     (east_beat_last[c]),
      .east_beat_bytes    (east_beat_bytes[c]),
      .east_beat_data     (east_beat_data[c])
    );
  end

  // Steer incoming east packets
  logic [3:0]  in_kind;
  logic [3:0]  in_endpoint;
  logic        in_direction;
  logic        in_packet;
  logic        in_fill;
  logic [2:0]  in_target;

  assign in_kind = in_data_q[3:0];
  assign in_endpoint = in_data_q[7:4];
  assign in_direction = in_data_q[8];

  always_ff @(posedge east_clk) begin
    if (east_reset) begin
      in_packet <= 1'b0;
      in_fill <= 1'b0;
    end else if (in_take) begin
      in_packet <= ~in_last_q;
      if (!in_packet) begin
        in_fill <= in_kind == KIND_DATA && in_direction && in_endpoint[0]
                   && 32'(in_endpoint) < CONTEXTS;
      end
    end
  end

  always_ff @(posedge east_clk) begin
    if (in_take && !in_packet) begin
      in_target <= in_endpoint[2:0];
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      east_descriptor[c] = in_take && !in_packet && 32'(in_endpoint) == c
                           && (c % 2 == 1 ? in_kind == KIND_DATA && in_direction
                                          : in_kind == KIND_CREDIT && !in_direction);
      east_beat[c] = in_take && in_packet && in_fill && 32'(in_target) == c;
    end
  end

  // Grant the out stream one packet at a time
  logic        out_busy;
  logic [INDEX_BITS-1:0] out_owner;
  logic [INDEX_BITS-1:0] out_last_owner;
  logic [INDEX_BITS-1:0] out_chosen;
  logic        out_chosen_valid;
  logic        out_load;
  logic        out_gate_clk;
  logic [127:0] out_beat;
  logic [3:0]  out_bytes;

  // Pad the beat sources to a power of two, so that every owner index reads a defined value
  logic [OWNERS-1:0]        owner_last;
  logic [OWNERS-1:0][3:0]   owner_bytes;
  logic [OWNERS-1:0][127:0] owner_data;

  assign owner_last = OWNERS'(east_beat_last);
  assign owner_bytes = (OWNERS * 4)'(east_beat_bytes);
  assign owner_data = (OWNERS * 128)'(east_beat_data);

  // Register the requests, so that the link-domain slot state reaches the
  // arbiter through a flop. A request seen late is never a stale grant,
  // because only its own packet takes it back.
  logic [CONTEXTS-1:0] out_request;

  always_ff @(posedge east_clk) begin
    if (east_reset) begin
      out_request <= '0;
    end else begin
      out_request <= east_request & ~east_grant;
    end
  end

  always_comb begin
    out_chosen = '0;
    out_chosen_valid = 1'b0;
    for (int k = 1; k <= CONTEXTS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!out_chosen_valid && out_request[c]
            && 32'(out_last_owner) == (c + CONTEXTS - k) % CONTEXTS) begin
          out_chosen = INDEX_BITS'(c);
          out_chosen_valid = 1'b1;
        end
      end
    end
  end

  always_comb begin
    east_grant = '0;
    east_grant[out_chosen] = !out_busy && out_chosen_valid;
    east_taken = '0;
    east_taken[out_owner] = out_load;
  end

  assign out_load = out_busy && (!out_valid || out_ready);

  always_ff @(posedge east_clk) begin
    if (east_reset) begin
      out_busy <= 1'b0;
      out_owner <= '0;
      out_last_owner <= '0;
      out_valid <= 1'b0;
    end else begin
      if (!out_busy && out_chosen_valid) begin
        out_busy <= 1'b1;
        out_owner <= out_chosen;
        out_last_owner <= out_chosen;
      end else if (out_load && owner_last[out_owner]) begin
        out_busy <= 1'b0;
      end
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Zero the bytes past the count in the last beat
  assign out_bytes = owner_bytes[out_owner];

  always_comb begin
    out_beat = owner_data[out_owner];
    for (int b = 1; b < 16; b++) begin
      if (out_bytes != 4'd0 && out_bytes <= 4'(b)) begin
        out_beat[8*b +: 8] = 8'd0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (east_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_gate_clk)
  );

  always_ff @(posedge out_gate_clk) begin
    out_data <= out_beat;
  end

  always_ff @(posedge east_clk) begin
    if (out_load) begin
      out_last <= owner_last[out_owner];
    end
  end

endmodule
