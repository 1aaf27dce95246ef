// East stream multiplexer

module east_mux #(
  parameter int CONTEXTS = 5
) (
  input  logic             east_clk,
  input  logic             east_reset_n,
  input  logic             scan_en,

  input  logic             east_rx_valid,
  input  logic             east_rx_last,
  input  logic [127:0]     east_rx_data,
  output logic             east_rx_ready,
  output logic             east_tx_valid,
  output logic             east_tx_last,
  output logic [127:0]     east_tx_data,
  input  logic             east_tx_ready,

  output logic [3:0]       part_in_valid,
  input  logic [3:0]       part_in_ready,
  output logic [3:0][127:0] part_in_data,
  output logic [3:0]       part_in_last,
  input  logic [3:0]       part_out_valid,
  output logic [3:0]       part_out_ready,
  input  logic [3:0][127:0] part_out_data,
  input  logic [3:0]       part_out_last,

  output logic             cfg_valid,
  input  logic             cfg_ready,
  output logic [127:0]     cfg_data,
  output logic             cfg_last,

  // Exit latencies from the link domain, read directly because east_clk is generated from link_clk
  input  logic             link_reset_n,
  input  logic [47:0]      sel_value,
  input  logic             sel_fresh,
  output logic             sel_load
);

  localparam int OUT_CONTEXTS = (CONTEXTS + 1) / 2;
  localparam int IN_CONTEXTS = CONTEXTS / 2;

  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [3:0] KIND_CREDIT = 4'd3;
  localparam logic [3:0] KIND_SEL = 4'd4;
  localparam logic [10:0] SEL_COUNT = 11'd6;

  // Route bits: partitions 0 to 3, then the configuration port, then drop
  localparam int ROUTE_CONFIG = 4;
  localparam int ROUTE_DROP = 5;

  function automatic logic [3:0] endpoint_of(int partition, int number);
    if (number % 2 == 0) begin
      return 4'(partition * OUT_CONTEXTS + number / 2 + 1);
    end
    return 4'(partition * IN_CONTEXTS + (number - 1) / 2 + 1);
  endfunction

  logic         rx_accept;
  logic         rx_head_valid;
  logic         rx_head_ready;
  logic [127:0] rx_head_data;
  logic         rx_head_last;
  logic [3:0]   head_kind;
  logic [3:0]   head_endpoint;
  logic         head_dir;
  logic [5:0]   descriptor_route;
  logic [2:0]   descriptor_context;
  logic         rx_in_packet;
  logic [5:0]   packet_route;
  logic [5:0]   rx_route;
  logic [5:0]   target_free;
  logic         rx_pop;
  logic [127:0] rx_forward;
  logic [3:0]   part_load;
  logic [3:0]   part_clk;
  logic         cfg_load;
  logic         cfg_clk;

  logic [3:0]        out_head_valid;
  logic [3:0]        out_pop;
  logic [3:0][127:0] out_head_data;
  logic [3:0]        out_head_last;
  logic [3:0][3:0]   out_endpoint;
  logic              tx_busy;
  logic [1:0]        tx_owner;
  logic [1:0]        pick;
  logic [1:0]        select;
  logic              tx_space;
  logic              tx_load;
  logic [127:0]      tx_next;
  logic              tx_clk;
  logic              sel_valid;
  logic [47:0]       sel_beat;
  logic              sel_unsent;
  logic              sel_taken;
  logic              sel_owed_east;
  logic              sel_send;
  logic              tx_sel;

  // Receive buffer at the east_rx pins
  skid_buffer u_rx_buffer (
    .clk       (east_clk),
    .rst_n     (east_reset_n),
    .scan_en   (scan_en),
    .in_valid  (east_rx_valid),
    .in_ready  (rx_accept),
    .in_data   (east_rx_data),
    .in_last   (east_rx_last),
    .out_valid (rx_head_valid),
    .out_ready (rx_head_ready),
    .out_data  (rx_head_data),
    .out_last  (rx_head_last)
  );

  // The buffer's own ready lags the reset by a cycle, so the reset register
  // forces the port low from the first reset cycle.
  assign east_rx_ready = rx_accept & east_reset_n;

  // Decode the descriptor beat
  assign head_kind = rx_head_data[3:0];
  assign head_endpoint = rx_head_data[7:4];
  assign head_dir = rx_head_data[8];

  always_comb begin
    descriptor_route = 6'd0;
    descriptor_context = 3'd0;
    if (head_kind == KIND_CONFIG) begin
      descriptor_route[ROUTE_CONFIG] = 1'b1;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int number = 0; number < CONTEXTS; number++) begin
        if (head_endpoint == endpoint_of(partition, number)
            && ((number % 2 == 1 && head_kind == KIND_DATA && head_dir)
             || (number % 2 == 0 && head_kind == KIND_CREDIT && !head_dir))) begin
          descriptor_route[partition] = 1'b1;
          descriptor_context = 3'(number);
        end
      end
    end
    if (descriptor_route[4:0] == 5'd0) begin
      descriptor_route[ROUTE_DROP] = 1'b1;
    end
  end

  // Follow the packet's route
  assign rx_route = rx_in_packet ? packet_route : descriptor_route;

  always_ff @(posedge east_clk) begin
    if (!east_reset_n) begin
      rx_in_packet <= 1'b0;
      packet_route <= 6'd0;
    end else if (rx_pop) begin
      rx_in_packet <= ~rx_head_last;
      packet_route <= rx_route;
    end
  end

  // Pass the head beat to a free target
  // A target's ready is used straight from its pin, since the beat in the
  // output register must move on the same edge that the target takes it.
  for (genvar partition = 0; partition < 4; partition++) begin : g_target_free
    assign target_free[partition] = ~part_in_valid[partition] | part_in_ready[partition];
  end

  assign target_free[ROUTE_CONFIG] = ~cfg_valid | cfg_ready;
  assign target_free[ROUTE_DROP] = 1'b1;

  assign rx_head_ready = |(rx_route & target_free);
  assign rx_pop = rx_head_valid & rx_head_ready;
  assign part_load = {4{rx_pop}} & rx_route[3:0];
  assign cfg_load = rx_pop & rx_route[ROUTE_CONFIG];

  // Rewrite the endpoint as the context number
  assign rx_forward = rx_in_packet
                    ? rx_head_data
                    : {rx_head_data[127:8], 1'b0, descriptor_context, rx_head_data[3:0]};

  // Partition input registers
  for (genvar partition = 0; partition < 4; partition++) begin : g_part_in
    always_ff @(posedge east_clk) begin
      if (!east_reset_n) begin
        part_in_valid[partition] <= 1'b0;
      end else if (target_free[partition]) begin
        part_in_valid[partition] <= part_load[partition];
      end
    end

    clock_gate u_gate (
      .clk         (east_clk),
      .enable      (part_load[partition]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[partition])
    );

    logic [127:0] data;
    logic         last;

    always_ff @(posedge part_clk[partition]) begin
      data <= rx_forward;
      last <= rx_head_last;
    end

    assign part_in_data[partition] = data;
    assign part_in_last[partition] = last;
  end

  // Configuration register
  always_ff @(posedge east_clk) begin
    if (!east_reset_n) begin
      cfg_valid <= 1'b0;
    end else if (target_free[ROUTE_CONFIG]) begin
      cfg_valid <= cfg_load;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (east_clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_data <= rx_head_data;
    cfg_last <= rx_head_last;
  end

  // Buffers at the partition output pins
  for (genvar partition = 0; partition < 4; partition++) begin : g_part_out
    skid_buffer u_buffer (
      .clk       (east_clk),
      .rst_n     (east_reset_n),
      .scan_en   (scan_en),
      .in_valid  (part_out_valid[partition]),
      .in_ready  (part_out_ready[partition]),
      .in_data   (part_out_data[partition]),
      .in_last   (part_out_last[partition]),
      .out_valid (out_head_valid[partition]),
      .out_ready (out_pop[partition]),
      .out_data  (out_head_data[partition]),
      .out_last  (out_head_last[partition])
    );

    // Translate the context number back to the endpoint
    always_comb begin
      out_endpoint[partition] = out_head_data[partition][7:4];
      for (int number = 0; number < CONTEXTS; number++) begin
        if (out_head_data[partition][7:4] == 4'(number)) begin
          out_endpoint[partition] = endpoint_of(partition, number);
        end
      end
    end
  end

  // Pick the next partition round-robin
  always_comb begin
    pick = tx_owner;
    for (int offset = 4; offset >= 1; offset--) begin
      if (out_head_valid[2'(tx_owner + 2'(offset))]) begin
        pick = 2'(tx_owner + 2'(offset));
      end
    end
  end

  // Load a new SEL value into the beat register and send it at the next packet boundary
  // The beat register takes the value that the link side flags once the beat before it has been sent.
  // sel_unsent stays set until the bridge takes the latest loaded beat, and only a link reset clears it
  // otherwise. During an east reset the register follows the latest value while one is owed to the
  // bridge, so that value is sent once the reset ends.
  // A SEL beat that the bridge takes while none waits behind it is the latest one loaded
  assign sel_taken = east_tx_valid && east_tx_ready && tx_sel && !sel_valid;
  assign sel_owed_east = sel_unsent && !sel_taken;
  assign sel_load = link_reset_n && (east_reset_n ? !sel_valid && sel_fresh : sel_owed_east || sel_fresh);
  assign sel_send = sel_valid & ~tx_busy & tx_space;

  always_ff @(posedge east_clk) begin
    if (!link_reset_n) begin
      sel_valid <= 1'b0;
      sel_unsent <= 1'b0;
    end else if (sel_load) begin
      sel_valid <= 1'b1;
      sel_unsent <= 1'b1;
    end else begin
      if (sel_send || !east_reset_n) begin
        sel_valid <= 1'b0;
      end
      if (sel_taken) begin
        sel_unsent <= 1'b0;
      end
    end
  end

  always_ff @(posedge east_clk) begin
    if (sel_load) begin
      sel_beat <= sel_value;
    end
  end

  always_ff @(posedge east_clk) begin
    if (!east_reset_n) begin
      tx_sel <= 1'b0;
    end else if (tx_space) begin
      tx_sel <= sel_send;
    end
  end

  // Hold the owner until its last beat
  assign select = tx_busy ? tx_owner : pick;
  assign tx_space = ~east_tx_valid | east_tx_ready;
  assign tx_load = out_head_valid[select] & tx_space & ~sel_send;

  for (genvar partition = 0; partition < 4; partition++) begin : g_pop
    assign out_pop[partition] = tx_load & (select == 2'(partition));
  end

  always_ff @(posedge east_clk) begin
    // Start the round-robin at partition 0
    if (!east_reset_n) begin
      tx_busy <= 1'b0;
      tx_owner <= 2'd3;
    end else if (tx_load) begin
      tx_busy <= ~out_head_last[select];
      tx_owner <= select;
    end
  end

  // Transmit register
  assign tx_next = tx_busy
                 ? out_head_data[select]
                 : {out_head_data[select][127:8], out_endpoint[select], out_head_data[select][3:0]};

  always_ff @(posedge east_clk) begin
    if (!east_reset_n) begin
      east_tx_valid <= 1'b0;
    end else if (tx_space) begin
      east_tx_valid <= tx_load | sel_send;
    end
  end

  clock_gate u_tx_gate (
    .clk         (east_clk),
    .enable      (tx_load | sel_send),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    east_tx_data <= sel_send ? {16'd0, sel_beat, 37'd0, SEL_COUNT, 12'd0, KIND_SEL} : tx_next;
    east_tx_last <= sel_send | out_head_last[select];
  end

  // Check that a SEL beat never splits a partition's packet and holds while the bridge is not ready
  logic         tx_waiting;
  logic [127:0] tx_data_last;
  logic         tx_last_last;

  always_ff @(posedge east_clk) begin
    tx_waiting <= east_reset_n && east_tx_valid && !east_tx_ready;
    tx_data_last <= east_tx_data;
    tx_last_last <= east_tx_last;
  end

  always_ff @(posedge east_clk) begin
    if (east_reset_n) begin
      assert (!(sel_send && tx_load));
      assert (!(sel_send && tx_busy));
      assert (!(sel_valid && !sel_unsent));
      assert (!(tx_waiting && tx_sel && (east_tx_data != tx_data_last || east_tx_last != tx_last_last)));
    end
  end

endmodule
