// Endpoint context buffer

module context_buffer #(
  parameter bit OUT_DIRECTION = 1'b1,
  parameter int CONTEXT_INDEX = 0
) (
  input  logic              link_clk,
  input  logic              east_clk,
  input  logic              link_reset,
  input  logic              east_reset,
  input  logic              test_enable,

  // link half, OUT fill
  input  logic              link_allocate,
  input  logic              link_write,
  input  logic [63:0]       link_write_data,
  input  logic              link_commit,
  input  logic              link_abort,
  input  logic [10:0]       link_commit_length,

  // link half, IN read
  input  logic [1:0]        link_acknowledge,
  input  logic              link_read,
  input  logic              link_read_slot,
  input  logic [6:0]        link_read_word,
  output logic [63:0]       link_read_data,

  // link half, slot status
  output logic [1:0]        link_packets,
  output logic              link_filling,
  output logic              link_head,
  output logic [1:0][10:0]  link_slot_length,

  // east half, in stream
  input  logic              east_descriptor,
  input  logic              east_beat,
  input  logic              east_last,
  input  logic [127:0]      east_in_data,

  // east half, out stream
  output logic              east_request,
  input  logic              east_grant,
  input  logic              east_taken,
  output logic              east_beat_last,
  output logic [3:0]        east_beat_bytes,
  output logic [127:0]      east_beat_data
);

  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_CREDIT = 4'd3;
  localparam logic [3:0] ENDPOINT = 4'(CONTEXT_INDEX);

  // Slot state, link half
  logic              head;
  logic [1:0]        packets;
  logic [1:0][10:0]  slot_length;
  logic              east_toggle;
  logic              east_seen;
  logic              east_event;

  // East half
  logic              east_sending;
  logic [10:0]       east_count;

  // Macro pins
  logic [1:0]        ram_write_clk;
  logic [1:0]        ram_read_clk;
  logic [1:0]        ram_write_enable;
  logic [6:0]        ram_write_addr;
  logic [1:0][63:0]  ram_write_data;
  logic [1:0]        ram_read_enable;
  logic [6:0]        ram_read_addr;
  logic [1:0][63:0]  ram_read_data;

  // Follow the east toggle every link cycle. The toggle is cleared by link
  // reset only, so that an east reset never looks like an event.
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      east_seen <= 1'b0;
    end else begin
      east_seen <= east_toggle;
    end
  end

  assign east_event = east_toggle ^ east_seen;

  assign link_head = head;
  assign link_slot_length = slot_length;

  // Striped macro pair
  for (genvar m = 0; m < 2; m++) begin : g_ram
    buffer_ram u_ram (
      .test_enable  (test_enable),
      .write_clk    (ram_write_clk[m]),
      .write_enable (ram_write_enable[m]),
      .write_addr   (ram_write_addr),
      .write_data   (ram_write_data[m]),
      .read_clk     (ram_read_clk[m]),
      .read_enable  (ram_read_enable[m]),
      .read_addr    (ram_read_addr),
      .read_data    (ram_read_data[m])
    );
  end

  if (OUT_DIRECTION) begin : g_out

    logic        filling;
    logic        fill_slot;
    logic [6:0]  write_word;
    logic        release_slot;
    logic [10:0] drain_length;
    logic        data_phase;
    logic [5:0]  beat;
    logic [5:0]  last_beat;
    logic        descriptor_last;
    logic        read_next;
    logic [10:0] credits;
    logic [10:0] credit_count;
    logic        read_clk;

    // Release the drained slot before this cycle's request sees it
    assign release_slot = east_event;
    assign link_packets = packets - {1'b0, release_slot};
    assign link_filling = filling;

    // Link half slot order
    always_ff @(posedge link_clk) begin
      if (link_reset) begin
        head <= 1'b0;
        fill_slot <= 1'b0;
        packets <= 2'd0;
        filling <= 1'b0;
      end else begin
        head <= head ^ release_slot;
        fill_slot <= fill_slot ^ link_commit;
        packets <= packets - {1'b0, release_slot} + {1'b0, link_commit};
        if (link_allocate) begin
          filling <= 1'b1;
        end else if (link_commit || link_abort) begin
          filling <= 1'b0;
        end
      end
    end

    // Fill pointer and lengths
    // The fill slot has a register of its own, equal to head ^ packets[0], so
    // that the heavily loaded head stays off the write paths.
    always_ff @(posedge link_clk) begin
      if (link_allocate) begin
        write_word <= 7'd0;
      end else if (link_write) begin
        write_word <= write_word + 7'd1;
      end
      if (link_commit) begin
        slot_length[fill_slot] <= link_commit_length;
      end
    end

    always_ff @(posedge link_clk) begin
      if (!link_reset) begin
        assert (fill_slot == (head ^ packets[0]));
      end
    end

    // Write one word, alternating macros
    assign ram_write_enable[0] = link_write & ~write_word[0];
    assign ram_write_enable[1] = link_write & write_word[0];
    assign ram_write_addr = {fill_slot, write_word[6:1]};

    // Clock each macro only in the cycles that write it
    for (genvar m = 0; m < 2; m++) begin : g_write_gate
      clock_gate u_gate (
        .clk         (link_clk),
        .enable      (ram_write_enable[m]),
        .test_enable (test_enable),
        .gated_clk   (ram_write_clk[m])
      );
    end
    assign ram_write_data[0] = link_write_data;
    assign ram_write_data[1] = link_write_data;

    // Link read port is not used on OUT
    assign ram_read_addr = {head, data_phase ? beat + 6'd1 : 6'd0};
    assign link_read_data = '0;

    // Latch the slot length at the grant, to keep link paths short
    always_ff @(posedge east_clk) begin
      if (east_grant) begin
        drain_length <= slot_length[head];
      end
    end

    // Drain the oldest committed slot
    assign last_beat = 6'((drain_length - 11'd1) >> 4);
    assign descriptor_last = drain_length == 11'd0;
    assign read_next = east_taken & (data_phase ? beat != last_beat : !descriptor_last);
    assign ram_read_enable = {2{read_next}};

    // Clock both macros only in the cycles that read a beat
    clock_gate u_read_gate (
      .clk         (east_clk),
      .enable      (read_next),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    assign ram_read_clk = {2{read_clk}};

    // Credits from the bridge
    assign credit_count = east_descriptor ? east_in_data[26:16] : 11'd0;

    always_ff @(posedge east_clk) begin
      if (east_reset) begin
        east_sending <= 1'b0;
        data_phase <= 1'b0;
        beat <= 6'd0;
        credits <= 11'd0;
      end else begin
        credits <= credits + credit_count - {10'd0, east_taken & ~data_phase};
        if (east_grant) begin
          east_sending <= 1'b1;
          data_phase <= 1'b0;
        end else if (east_taken) begin
          if (data_phase ? beat == last_beat : descriptor_last) begin
            east_sending <= 1'b0;
            data_phase <= 1'b0;
          end else begin
            data_phase <= 1'b1;
            beat <= data_phase ? beat + 6'd1 : 6'd0;
          end
        end
      end
    end

    // Release the slot when its last word leaves the macro. A release in
    // the first cycle of an east reset is held back, so the slot is drained
    // again from its start.
    always_ff @(posedge east_clk) begin
      if (link_reset) begin
        east_toggle <= 1'b0;
      end else if (east_taken && !east_reset && (data_phase ? beat == last_beat : descriptor_last)) begin
        east_toggle <= ~east_toggle;
      end
    end

    assign east_request = ~east_sending & (credits != 11'd0) & (packets != 2'd0) & ~east_reset;
    assign east_count = drain_length;
    assign east_beat_last = data_phase ? beat == last_beat : descriptor_last;
    assign east_beat_bytes = data_phase && beat == last_beat ? drain_length[3:0] : 4'd0;
    assign east_beat_data = data_phase ? {ram_read_data[1], ram_read_data[0]}
                                       : {101'd0, east_count, 7'd0, 1'b0, ENDPOINT, KIND_DATA};

    logic unused_out;
    assign unused_out = ^{link_acknowledge, link_read, link_read_slot, link_read_word,
                          east_beat, east_last, east_in_data[127:27], east_in_data[15:0]};

  end else begin : g_in

    logic        arrival;
    logic        tail;
    logic        filling;
    logic [5:0]  beat;
    logic [10:0] fill_length;
    logic        read_odd;
    logic [1:0]  granted;
    logic [1:0]  free_slots;
    logic [1:0]  credit_grant;
    logic        commit_fill;
    logic        write_clk;

    assign arrival = east_event;
    assign tail = head ^ packets[0];
    assign link_packets = packets;
    assign link_filling = 1'b0;

    // Link half slot order
    always_ff @(posedge link_clk) begin
      if (link_reset) begin
        head <= 1'b0;
        packets <= 2'd0;
      end else begin
        head <= head ^ link_acknowledge[0];
        packets <= packets + {1'b0, arrival} - link_acknowledge;
      end
    end

    always_ff @(posedge link_clk) begin
      if (arrival) begin
        slot_length[tail] <= fill_length;
      end
    end

    // Read one word for the payload reader
    assign ram_read_enable[0] = link_read & ~link_read_word[0];
    assign ram_read_enable[1] = link_read & link_read_word[0];
    assign ram_read_addr = {link_read_slot, link_read_word[6:1]};

    // Clock each macro only in the cycles that read it
    for (genvar m = 0; m < 2; m++) begin : g_read_gate
      clock_gate u_gate (
        .clk         (link_clk),
        .enable      (ram_read_enable[m]),
        .test_enable (test_enable),
        .gated_clk   (ram_read_clk[m])
      );
    end

    always_ff @(posedge link_clk) begin
      if (link_read) begin
        read_odd <= link_read_word[0];
      end
    end

    assign link_read_data = ram_read_data[read_odd];

    // Fill the slot that the link half hands over
    assign commit_fill = (east_descriptor & east_last) | (east_beat & filling & east_last);

    always_ff @(posedge east_clk) begin
      if (east_reset) begin
        filling <= 1'b0;
        beat <= 6'd0;
      end else begin
        if (east_descriptor) begin
          filling <= ~east_last;
          beat <= 6'd0;
        end else if (east_beat && filling) begin
          filling <= ~east_last;
          beat <= beat + 6'd1;
        end
      end
    end

    always_ff @(posedge east_clk) begin
      if (link_reset) begin
        east_toggle <= 1'b0;
      end else if (commit_fill && !east_reset) begin
        east_toggle <= ~east_toggle;
      end
    end

    always_ff @(posedge east_clk) begin
      if (east_descriptor) begin
        fill_length <= east_in_data[26:16];
      end
    end

    assign ram_write_enable = {2{east_beat & filling}};

    // Clock both macros only in the cycles that write a beat
    clock_gate u_write_gate (
      .clk         (east_clk),
      .enable      (east_beat & filling),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    assign ram_write_clk = {2{write_clk}};
    assign ram_write_addr = {tail, beat};
    assign ram_write_data[0] = east_in_data[63:0];
    assign ram_write_data[1] = east_in_data[127:64];

    // Return a credit for every free slot not yet granted. The count is
    // fixed at the grant, and slots freed later go into the next packet.
    assign free_slots = 2'd2 - packets;

    always_ff @(posedge east_clk) begin
      if (east_grant) begin
        credit_grant <= free_slots - granted;
      end
    end

    assign east_count = {9'd0, credit_grant};

    always_ff @(posedge east_clk) begin
      if (east_reset) begin
        east_sending <= 1'b0;
        granted <= 2'd0;
      end else begin
        granted <= granted - {1'b0, commit_fill} + (east_taken ? credit_grant : 2'd0);
        if (east_grant) begin
          east_sending <= 1'b1;
        end else if (east_taken) begin
          east_sending <= 1'b0;
        end
      end
    end

    assign east_request = ~east_sending & (free_slots > granted) & ~east_reset;
    assign east_beat_last = 1'b1;
    assign east_beat_bytes = 4'd0;
    assign east_beat_data = {101'd0, east_count, 7'd0, 1'b1, ENDPOINT, KIND_CREDIT};

    logic unused_in;
    assign unused_in = ^{link_allocate, link_write, link_write_data, link_commit, link_abort,
                         link_commit_length};

  end

endmodule
