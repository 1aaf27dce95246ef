// Response queue invariant

module queue_invariant #(
  parameter int DEPTH = 8
) (
  input logic                                   link_clk,
  input logic                                   link_reset,
  input logic [1:0]                             queue_push,
  input logic [1:0]                             queue_pop,
  input logic [1:0][$clog2(DEPTH + 1)-1:0]      queue_count,
  input logic [1:0][$clog2(DEPTH)-1:0]          queue_write,
  input logic [1:0][$clog2(DEPTH)-1:0]          queue_read,
  input logic [1:0]                             queue_filled,
  input logic [1:0]                             room_unstaged,
  input logic [1:0]                             room_staged,
  input logic [1:0]                             queue_front_marker,
  input logic                                   queue_front_data,
  input logic [1:0][2:0]                        front_kind
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [2:0] TYPE_CLEAR_DONE = 3'd0;
  localparam logic [2:0] TYPE_DP = 3'd1;

  // Check from the first reset on, as the engine does
  logic reset_seen = 1'b0;

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Take the engine's overflow check as given
  always_comb begin
    if (!link_reset) begin
      for (int q = 0; q < 2; q++) begin
        assume (!(queue_push[q] && queue_count[q] == COUNT_BITS'(DEPTH) && !queue_pop[q]));
      end
    end
  end

  // Bound the count and tie the pointers to it
  always_comb begin
    if (reset_seen) begin
      for (int q = 0; q < 2; q++) begin
        assert (queue_count[q] <= COUNT_BITS'(DEPTH));
        assert (queue_write[q] == POINTER_BITS'(queue_read[q] + queue_count[q]));
      end
    end
  end

  // Compare each flag with its definition
  always_comb begin
    if (reset_seen) begin
      for (int q = 0; q < 2; q++) begin
        assert (queue_filled[q] == (queue_count[q] != '0));
        assert (room_unstaged[q] == (queue_count[q] <= COUNT_BITS'(DEPTH - 5)));
        assert (room_staged[q] == (queue_count[q] <= COUNT_BITS'(DEPTH - 6)));
        assert (!queue_filled[q] || queue_front_marker[q] == (front_kind[q] == TYPE_CLEAR_DONE));
      end
      assert (!queue_filled[1] || queue_front_data == (front_kind[1] == TYPE_DP));
    end
  end

  // Show that each queue still fills under the assumption
  always_comb begin
    if (reset_seen) begin
      for (int q = 0; q < 2; q++) begin
        cover (queue_count[q] == COUNT_BITS'(DEPTH));
      end
    end
  end

endmodule

// Check every engine
bind endpoint_engine queue_invariant #(
  .DEPTH (QUEUE_DEPTH)
) u_queue_invariant (
  .link_clk           (link_clk),
  .link_reset         (link_reset),
  .queue_push         (queue_push),
  .queue_pop          (queue_pop),
  .queue_count        (queue_count),
  .queue_write        (queue_write),
  .queue_read         (queue_read),
  .queue_filled       (queue_filled),
  .room_unstaged      (room_unstaged),
  .room_staged        (room_staged),
  .queue_front_marker (queue_front_marker),
  .queue_front_data   (queue_front_data),
  .front_kind         ({queue[QUEUE_IN][queue_read[QUEUE_IN]].kind, queue[QUEUE_OUT][queue_read[QUEUE_OUT]].kind})
);
