// Cornice-SA top-level testbench

`timescale 1ns / 1ps

`include "bench_size.svh"

module cornice_tb;

  import cornice_reference::*;
  import cornice_power_plan::*;

  localparam int ACK_DELAY = 100;
  localparam int LINK_RESET_CYCLES = 16;
  localparam int EAST_RESET_CYCLES = 32;
  localparam int LINK_GRACE = 4;
  localparam int EAST_GRACE = 16;
  localparam int LOOP_ROOM = 2;
  localparam int ACCESS_LIMIT = 120;

  // Give the second OUT endpoint of the ERDY tie its credit this many cycles
  // into each tie trial. Its slot is then freed 5 cycles after the first
  // trial's CRC verdict, and the verdicts of the later trials move past it
  // one cycle at a time.
  localparam int TIE_CREDIT_AT = 497;
  localparam int TIE_TRIALS = 12;

  localparam int HOST_IDLE = 0;
  localparam int HOST_BUSY = 1;
  localparam int HOST_WAIT = 2;

  localparam int TAG_NONE = 0;
  localparam int TAG_OUT = 1;
  localparam int TAG_REQUEST = 2;
  localparam int TAG_SCRIPT = 3;
  localparam int TAG_IN = 4;
  localparam int TAG_CONFIG = 5;
  localparam int TAG_CREDIT = 6;

  localparam int LENGTH_FULL = 0;
  localparam int LENGTH_RANDOM = 1;
  localparam int LENGTH_ZERO = 2;
  localparam int LENGTH_SHORT = 3;
  localparam int LENGTH_HALF = 4;
  localparam int LENGTH_SMALL = 5;

  // Clock and ports
  real period_ns = 0.825;
  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic east_rst_n = 1'b0;
  logic link_rx_valid = 1'b0;
  logic link_rx_last = 1'b0;
  logic [15:0] link_rx_data = '0;
  logic link_tx_ready = 1'b1;
  logic east_rx_valid = 1'b0;
  logic east_rx_last = 1'b0;
  logic [127:0] east_rx_data = '0;
  logic east_tx_ready = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire link_rx_ready;
  wire link_tx_valid;
  wire link_tx_last;
  wire [15:0] link_tx_data;
  wire east_clk_out;
  wire east_rx_ready;
  wire east_tx_valid;
  wire east_tx_last;
  wire [127:0] east_tx_data;
  wire [39:0] scan_out;

  `CORNICE_BENCH_TOP dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .east_rst_n    (east_rst_n),
    .link_rx_valid (link_rx_valid),
    .link_rx_last  (link_rx_last),
    .link_rx_data  (link_rx_data),
    .link_rx_ready (link_rx_ready),
    .link_tx_valid (link_tx_valid),
    .link_tx_last  (link_tx_last),
    .link_tx_data  (link_tx_data),
    .link_tx_ready (link_tx_ready),
    .east_clk_out  (east_clk_out),
    .east_rx_valid (east_rx_valid),
    .east_rx_last  (east_rx_last),
    .east_rx_data  (east_rx_data),
    .east_rx_ready (east_rx_ready),
    .east_tx_valid (east_tx_valid),
    .east_tx_last  (east_tx_last),
    .east_tx_data  (east_tx_data),
    .east_tx_ready (east_tx_ready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Keep assertions off until the power-up reset has been held for its minimum
  // length, because the design's own reset registers start random
  initial begin
    $assertoff;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) link_clk = ~link_clk;
    end
  end

  // Run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  bit link_power = 1'b0;
  int error_limit = 8;

  // Reference models
  out_endpoint_model out_model[OUT_ENDPOINTS + 1];
  in_endpoint_model in_model[IN_ENDPOINTS + 1];
  endpoint_queues out_queue[OUT_ENDPOINTS + 1];
  endpoint_queues in_queue[IN_ENDPOINTS + 1];
  control_model control = new();

  // Test settings
  int out_target[OUT_ENDPOINTS + 1];
  int out_length_mode[OUT_ENDPOINTS + 1];
  bit out_pause[OUT_ENDPOINTS + 1];
  bit out_corrupt_next[OUT_ENDPOINTS + 1];
  int out_corrupt_percent = 0;
  int in_target[IN_ENDPOINTS + 1];
  int in_length_mode[IN_ENDPOINTS + 1];
  bit in_read[IN_ENDPOINTS + 1];
  bit in_pause[IN_ENDPOINTS + 1];
  bit in_hold[IN_ENDPOINTS + 1];
  bit in_bad_next[IN_ENDPOINTS + 1];
  int in_bad_index[IN_ENDPOINTS + 1];
  int in_data_packets[IN_ENDPOINTS + 1];
  bit in_pause_on_bad[IN_ENDPOINTS + 1];
  int in_grant[IN_ENDPOINTS + 1];
  longint in_release_at[IN_ENDPOINTS + 1];
  int in_bad_percent = 0;
  int loop_to_in[OUT_ENDPOINTS + 1];
  int tx_stall_percent = 0;
  int east_stall_percent = 0;
  int east_gap_percent = 0;
  bit bridge_hold = 1'b0;
  bit host_enable = 1'b0;
  bit host_pause_all = 1'b0;
  longint east_reset_at = -1;

  // Host OUT state
  int out_next_index[OUT_ENDPOINTS + 1];
  int out_next_seq[OUT_ENDPOINTS + 1];
  int out_outstanding[OUT_ENDPOINTS + 1];
  bit out_waiting[OUT_ENDPOINTS + 1];
  bit out_rewind[OUT_ENDPOINTS + 1];
  longint out_latency[OUT_ENDPOINTS + 1];
  longint erdy_loop[OUT_ENDPOINTS + 1];
  int out_retries = 0;
  int out_nrdys = 0;
  longint out_accept_cycles[$];

  // Host IN state
  int host_next[IN_ENDPOINTS + 1];
  int host_state[IN_ENDPOINTS + 1];
  bit need_retry[IN_ENDPOINTS + 1];
  longint in_latency[IN_ENDPOINTS + 1];
  longint in_erdy_loop[IN_ENDPOINTS + 1];
  int in_retries = 0;
  longint in_good_cycles[$];
  longint good_at[IN_ENDPOINTS + 1][SLOTS];

  // Host link transmit
  link_header script_queue[$];
  word_list rx_words;
  int rx_position = 0;
  bit rx_busy = 1'b0;
  int rx_tag = TAG_NONE;
  int rx_endpoint = 0;
  longint script_first_cycle = 0;
  int out_turn = 0;
  int in_turn = 0;

  // Host link receive
  word_list tx_words;
  bit tx_presented = 1'b0;
  longint tx_first_cycle = 0;
  longint tx_payload_cycle = 0;
  longint tx_decision_floor = 0;

  // Cycles of the latest link_tx words, with the payload words and the first word of each packet marked
  localparam int TX_HISTORY = 256;
  longint tx_word_cycles[$];
  bit tx_word_payload[$];
  bit tx_word_first[$];
  bit tx_hold_valid = 1'b0;
  logic [15:0] tx_hold_data = '0;
  logic tx_hold_last = 1'b0;
  int replies = 0;
  longint rx_idle_cycles = 0;
  longint rx_stall_cycles = 0;
  longint tx_idle_cycles = 0;

  // Partitions of the header packets seen while the arbitration is watched
  bit order_watch = 1'b0;
  int order_partition[$];

  // Enumeration, packets that the top must refuse, and SEL values owed to the bridge
  localparam int CONFIGURATION_VALUE = 1;
  localparam int CONFIGURATION_WORD = 20;

  // Read the descriptors this many cycles after the last CONFIG beat, because a read of a word that is
  // being written may return either value
  localparam int CONFIG_SETTLE = 100;
  bit host_configured = 1'b0;
  bit auto_configure = 1'b1;
  int configs_queued = 0;
  int expected_stalls[$];
  logic [47:0] sel_expected[$];
  logic [47:0] sel_last = '0;
  int sel_packets = 0;

  // Control endpoint replies
  int control_expected = 0;
  int control_replies = 0;
  int stray_stalls = 0;
  link_header control_header;
  word_list control_words;

  // Every endpoint 0 reply with its first and last word cycles, and the last word cycle of every scripted packet
  link_header control_log[$];
  longint control_first_cycles[$];
  longint control_last_cycles[$];
  longint script_done_cycles[$];

  // Bridge transmit
  logic [127:0] east_beats[$];
  int east_position = 0;
  bit east_busy = 1'b0;
  int east_tag = TAG_NONE;
  int east_endpoint = 0;
  int east_index = 0;
  int east_count = 0;
  payload_id east_id;
  int credit_endpoint_queue[$];
  int credit_count_queue[$];
  logic [127:0] stray_beats[$];
  bit stray_last[$];
  int config_queue[$];
  int config_words[$];
  int configs_done = 0;
  int in_next_index[IN_ENDPOINTS + 1];
  int in_created[IN_ENDPOINTS + 1];
  int in_credit[IN_ENDPOINTS + 1];
  int east_turn = 0;

  // Bridge receive
  int out_credit_held[OUT_ENDPOINTS + 1];
  int out_credit_room[OUT_ENDPOINTS + 1];
  bit out_credit_wait[OUT_ENDPOINTS + 1];
  int out_credit_owed[OUT_ENDPOINTS + 1];
  bit out_receiving = 1'b0;
  int out_rx_endpoint = 0;
  int out_rx_count = 0;
  int out_rx_beats_left = 0;
  byte_list out_rx_bytes;
  longint erdy_cycle[OUT_ENDPOINTS + 1];
  int out_delivered[OUT_ENDPOINTS + 1];
  int east_resets = 0;
  int partition_loss[PARTITIONS] = '{default: -1};
  int out_lost = 0;
  bit east_hold_valid = 1'b0;
  logic [127:0] east_hold_data = '0;
  logic east_hold_last = 1'b0;

  // Link-edge snapshot for the bridge. east_clk_out comes from a flop, so its
  // edge is seen after the design's east flops have updated, and the bridge
  // must use the values sampled at the link edge instead.
  logic snap_tx_valid = 1'b0;
  logic snap_tx_last = 1'b0;
  logic [127:0] snap_tx_data = '0;
  logic snap_rx_ready = 1'b0;
  logic snap_link_rst_n = 1'b0;
  logic snap_east_rst_n = 1'b0;
  bit link_held = 1'b1;
  bit east_held = 1'b1;
  bit link_window = 1'b0;
  bit east_window = 1'b0;
  bit east_quiet = 1'b0;
  bit east_checks_on = 1'b0;
  int reset_stop_beats = 13;
  bit hold_last_beat = 1'b0;
  longint tx_release_at = 0;
  longint east_edge_cycle = 0;
  longint link_release_cycle = 0;
  longint east_release_cycle = 0;

  // Requests from the test sequence, served on the link clock. The heavy work
  // stays in the clocked blocks because the simulator inlines every task call
  // of the test sequence, which made the build take minutes.
  longint reset_plan = -1;
  bit reset_plan_link = 1'b0;
  bit reset_plan_east = 1'b0;
  bit reset_busy = 1'b0;

  // Length of a planned east reset, which a test can stretch
  int east_reset_length = EAST_RESET_CYCLES;
  bit closing_request = 1'b0;
  bit timeout_request = 1'b0;
  bit traffic_drained = 1'b0;

  // Pending accesses across a reset
  bit link_access_open = 1'b0;
  bit east_access_open = 1'b0;

  // Report and stop
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void check(string message);
    if (message != "") begin
      fail(message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0d] %s: %0d replies, %0d errors; link_rx idle %0d and stalled %0d cycles, link_tx idle %0d cycles",
             cycle, test_name, replies, errors, rx_idle_cycles, rx_stall_cycles, tx_idle_cycles);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int hash(int a, int b, int c);
    int unsigned value;
    value = a * 32'h2545_F491 + b * 32'h9E37_79B9 + c * 32'h6C8E_9CF5;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return int'(value & 32'h7FFF_FFFF);
  endfunction

  function automatic int packet_length(int mode, int stream, int index);
    case (mode)
      LENGTH_RANDOM: return hash(stream, index, 1) % 1025;
      LENGTH_ZERO: return 0;
      LENGTH_SHORT: return hash(stream, index, 2) % 33;
      LENGTH_HALF: return hash(stream, index, 3) % 513;
      LENGTH_SMALL: return 24;
      default: return 1024;
    endcase
  endfunction

  // Set up models and host state
  function automatic void reset_settings();
    for (int e = 0; e <= OUT_ENDPOINTS; e++) begin
      out_model[e] = new(e);
      out_queue[e] = new();
      out_target[e] = 0;
      out_length_mode[e] = LENGTH_FULL;
      out_pause[e] = 0;
      out_corrupt_next[e] = 0;
      loop_to_in[e] = 0;
      out_next_index[e] = 0;
      out_next_seq[e] = 0;
      out_outstanding[e] = 0;
      out_waiting[e] = 0;
      out_rewind[e] = 0;
      out_latency[e] = 0;
      erdy_loop[e] = 0;
      erdy_cycle[e] = 0;
      out_credit_held[e] = 0;
      out_credit_room[e] = SLOTS;
      out_credit_wait[e] = 0;
      out_credit_owed[e] = 0;
      out_delivered[e] = 0;
    end
    for (int e = 0; e <= IN_ENDPOINTS; e++) begin
      in_model[e] = new(e);
      in_queue[e] = new();
      in_target[e] = 0;
      in_length_mode[e] = LENGTH_FULL;
      in_read[e] = 0;
      in_pause[e] = 0;
      in_hold[e] = 0;
      in_bad_next[e] = 0;
      in_bad_index[e] = -1;
      in_data_packets[e] = 0;
      in_pause_on_bad[e] = 0;
      in_grant[e] = 2;
      in_release_at[e] = -1;
      host_next[e] = 0;
      host_state[e] = HOST_IDLE;
      need_retry[e] = 0;
      in_latency[e] = 0;
      in_erdy_loop[e] = 0;
      in_next_index[e] = 0;
      in_created[e] = 0;
      in_credit[e] = 0;
    end
  endfunction

  // Link side, sampled before each edge
  always @(posedge link_clk) begin
    cycle++;
    snap_tx_valid = east_tx_valid;
    snap_tx_last = east_tx_last;
    snap_tx_data = east_tx_data;
    snap_rx_ready = east_rx_ready;
    if (!finished) begin
      reset_step();
    end
    snap_link_rst_n = !link_held;
    snap_east_rst_n = !east_held;
    if (!finished) begin
      link_step();
      traffic_drained = drained();
      if (closing_request) begin
        closing_checks();
        closing_request = 0;
      end
      if (timeout_request) begin
        report_state();
        fail("traffic did not drain");
      end
      if (errors >= error_limit || timeout_request) begin
        finish_run();
      end
    end
  end

  always @(posedge east_clk_out) begin
    east_edge_cycle = cycle;
    if (!finished) begin
      bridge_step();
    end
  end

  task automatic link_step();
    bit rx_transfer;
    bit tx_transfer;
    rx_transfer = (link_rx_valid === 1'b1) && (link_rx_ready === 1'b1);
    tx_transfer = (link_tx_valid === 1'b1) && (link_tx_ready === 1'b1);

    // Check that no port moves in reset
    if (checks_on && link_held) begin
      if (rx_transfer) fail("link_rx accepted a word during link reset");
      if (tx_transfer) fail("link_tx delivered a word during link reset");
    end
    if (east_checks_on && east_held) begin
      if (east_rx_valid && east_rx_ready === 1'b1) fail("east_rx_ready high during reset");
      if (east_tx_valid === 1'b1 && east_tx_ready) fail("east_tx delivered a beat during reset");
    end

    // Check known outputs out of reset
    if (checks_on && !link_held && cycle > link_release_cycle + 2) begin
      if ($isunknown({link_rx_ready, link_tx_valid})) fail("unknown link handshake output");
      if (link_tx_valid === 1'b1 && $isunknown({link_tx_data, link_tx_last})) fail("unknown link_tx word");
    end

    // Check that link_tx holds an offered word
    if (checks_on && tx_hold_valid && !link_held && !link_window) begin
      if (link_tx_valid !== 1'b1 || link_tx_data !== tx_hold_data || link_tx_last !== tx_hold_last) begin
        fail("link_tx dropped or changed a word before it was taken");
      end
    end
    tx_hold_valid = (link_tx_valid === 1'b1) && !link_tx_ready && !link_held;
    tx_hold_data = link_tx_data;
    tx_hold_last = link_tx_last;

    if (link_tx_valid === 1'b1 && !tx_presented && !link_held) begin
      tx_presented = 1'b1;
      tx_first_cycle = cycle;
    end
    if (!link_held && link_rx_valid !== 1'b1) rx_idle_cycles++;
    if (!link_held && link_rx_valid === 1'b1 && link_rx_ready !== 1'b1) rx_stall_cycles++;
    if (!link_held && link_tx_valid !== 1'b1) tx_idle_cycles++;
    if (rx_transfer && !link_held) begin
      host_word_accepted();
    end
    if (tx_transfer && !link_held) begin
      host_word_received(link_tx_data, link_tx_last);
    end
    if (link_access_open && !link_held && cycle > link_release_cycle + ACCESS_LIMIT) begin
      fail("the word held across link reset was not accepted");
      link_access_open = 0;
    end
    if (host_enable) begin
      host_drive();
    end
  endtask

  // Host transmit
  function automatic void start_packet(word_list words, int tag, int endpoint);
    rx_words = words;
    rx_position = 0;
    rx_busy = 1'b1;
    rx_tag = tag;
    rx_endpoint = endpoint;
  endfunction

  function automatic void host_word_accepted();
    link_access_open = 0;
    rx_position++;
    if (rx_position == 1 && rx_tag == TAG_SCRIPT) begin
      script_first_cycle = cycle;
    end
    if (rx_position < rx_words.size()) begin
      return;
    end
    if (rx_tag == TAG_SCRIPT) begin
      script_done_cycles.push_back(cycle);
    end
    rx_busy = 1'b0;
    case (rx_tag)
      TAG_OUT: begin
        out_queue[rx_endpoint].set_last_time(cycle);
        if (verbose) begin
          $display("[%0d] link_rx OUT %0d data packet of %0d words sent", cycle, rx_endpoint, rx_words.size());
        end
      end
      TAG_REQUEST: in_queue[rx_endpoint].set_last_time(cycle);
      default: ;
    endcase
  endfunction

  function automatic void host_drive();
    if (!rx_busy) begin
      host_select();
      check_acks_sent();
    end
    if (rx_busy) begin
      link_rx_valid <= 1'b1;
      link_rx_data <= rx_words[rx_position];
      link_rx_last <= (rx_position == rx_words.size() - 1);
    end else begin
      link_rx_valid <= 1'b0;
      link_rx_last <= 1'b0;
    end
    link_tx_ready <= (cycle >= tx_release_at) && ((tx_stall_percent == 0) || !chance(tx_stall_percent));
  endfunction

  function automatic void host_select();
    link_header header;
    if (script_queue.size() != 0) begin
      header = script_queue.pop_front();
      if (header.kind == TYPE_DP) begin
        payload_id id;
        id = '{300, int'(header.request[31:0]), header.length};
        start_packet(data_packet(header, make_payload(id), header.corrupt), TAG_SCRIPT, header.endpoint);
      end else begin
        start_packet(header_words(header), TAG_SCRIPT, header.endpoint);
      end
      return;
    end
    if (host_pause_all || !host_configured) begin
      return;
    end

    // Send IN requests and acknowledgments
    for (int k = 0; k < IN_ENDPOINTS; k++) begin
      int e;
      e = (in_turn + k) % IN_ENDPOINTS + 1;
      if (in_request_due(e)) begin
        send_request(e);
        in_turn = e % IN_ENDPOINTS;
        return;
      end
      if (in_queue[e].due_by(cycle) && !control.refused_endpoint(1, e)) begin
        send_ack(e);
        return;
      end
    end

    // Send OUT data
    for (int k = 0; k < OUT_ENDPOINTS; k++) begin
      int e;
      e = (out_turn + k) % OUT_ENDPOINTS + 1;
      if (out_can_send(e)) begin
        send_out(e);
        out_turn = e % OUT_ENDPOINTS;
        return;
      end
    end
  endfunction

  function automatic bit in_request_due(int e);
    return !control.refused_endpoint(1, e) && in_read[e] && !in_pause[e] && host_state[e] == HOST_IDLE && (host_next[e] < in_target[e] || need_retry[e]);
  endfunction

  function automatic void send_request(int e);
    int seq;
    int queued;

    // Ask again only once the burst has ended
    assert (!in_model[e].waiting()) else fail($sformatf("IN %0d: host requests during a burst", e));
    seq = in_model[e].seq_of(host_next[e]);
    queued = in_model[e].request_stall.size();
    in_model[e].request(seq, in_grant[e], need_retry[e], cycle);
    if (in_model[e].request_stall.size() != queued) begin
      in_queue[e].add_time(0);
    end
    start_packet(header_words(make_header(TYPE_ACK, e, 1, seq, in_grant[e], need_retry[e])), TAG_REQUEST, e);
    if (need_retry[e]) begin
      in_retries++;
    end
    in_queue[e].clear_due();
    need_retry[e] = 0;
    host_state[e] = HOST_BUSY;
  endfunction

  function automatic void send_ack(int e);
    int index;
    int seq;
    index = in_queue[e].take_due();
    seq = in_model[e].seq_of(index);
    in_model[e].request(seq, 0, 0, cycle);
    start_packet(header_words(make_header(TYPE_ACK, e, 1, seq, 0, 0)), TAG_NONE, e);
  endfunction

  // Good packets still unacknowledged after the host's delay. Each holds a
  // slot until it is acknowledged, so the index modulo SLOTS keeps them apart.
  function automatic bit ack_overdue(int e);
    for (int index = in_model[e].base; index < host_next[e]; index++) begin
      if (good_at[e][index % SLOTS] + ACK_DELAY <= cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Check that no acknowledgment waits for an ERDY. The host sends IN headers
  // ahead of OUT data, so an OUT packet or an idle link with one overdue means it was held back.
  function automatic void check_acks_sent();
    if (rx_busy && rx_tag != TAG_OUT) begin
      return;
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      assert (!(host_state[e] == HOST_WAIT && ack_overdue(e)))
        else fail($sformatf("IN %0d: acknowledgment held back while the host waits for an ERDY", e));
    end
  endfunction

  function automatic bit out_can_send(int e);
    if (out_pause[e] || out_waiting[e] || out_rewind[e] || out_outstanding[e] >= SLOTS ||
        control.refused_endpoint(0, e)) begin
      return 0;
    end
    if (out_next_index[e] + out_outstanding[e] >= out_target[e]) begin
      return 0;
    end
    return out_model[e].in_window(out_next_seq[e] + out_outstanding[e]);
  endfunction

  function automatic void send_out(int e);
    payload_id id;
    link_header header;
    int seq;
    bit corrupt;
    id.stream = e;
    id.index = out_next_index[e] + out_outstanding[e];
    id.length = packet_length(out_length_mode[e], e, id.index);
    seq = (out_next_seq[e] + out_outstanding[e]) & 31;
    corrupt = out_corrupt_next[e] || chance(out_corrupt_percent);
    out_corrupt_next[e] = 0;
    header = make_header(TYPE_DP, e, 0, seq, 0, 0);
    header.length = id.length;
    out_model[e].send(seq, corrupt, id);
    out_outstanding[e]++;
    out_queue[e].add_time(0);
    start_packet(data_packet(header, make_payload(id), corrupt), TAG_OUT, e);
  endfunction

  // Earliest cycle in which the device can have decided the NRDY that closes a burst after the packet
  // that is arriving. The partition decides once tx_builder has taken the packet's last payload word from
  // its port, and with link_tx held that can come well before the word leaves on link_tx (interface, IN
  // endpoints and Partition ports). tx_builder takes a payload word only while at most three older payload
  // words wait in its 4-word FIFO, and moves a word out of the FIFO only while its skid register is empty,
  // so the link_tx word two ahead of the fourth older payload word has left by then. It grants a packet only
  // after word 1 of the packet before has left the sequencer, so the last word of the packet two ahead has
  // left as well. A zero-length packet gets no floor here (-1), because its response can be taken long
  // before the packet is granted, and the reference model takes the floor of its decision instead.
  function automatic longint decision_floor();
    int last;
    int payload;
    int starts;
    longint floor;
    last = tx_word_cycles.size() - 1;
    floor = 0;
    payload = 0;
    if (tx_word_payload[last]) begin
      for (int i = last - 1; i >= 2 && payload < 4; i--) begin
        if (tx_word_payload[i]) payload++;
        if (payload == 4) floor = tx_word_cycles[i - 2];
      end
    end
    starts = 0;
    for (int i = last; i >= 1 && starts < 2; i--) begin
      if (tx_word_first[i]) starts++;
      if (starts == 2 && tx_word_cycles[i - 1] > floor) floor = tx_word_cycles[i - 1];
    end
    return floor;
  endfunction

  // Host receive
  function automatic void host_word_received(logic [15:0] data, logic last);
    tx_words.push_back(data);
    tx_word_cycles.push_back(cycle);
    tx_word_first.push_back(tx_words.size() == 1);
    tx_word_payload.push_back(tx_words.size() > 6 && tx_words[0][15:12] == 4'(TYPE_DP) &&
                              tx_words.size() <= 6 + (int'(tx_words[1][10:0]) + 1) / 2);
    if (tx_word_cycles.size() > TX_HISTORY) begin
      void'(tx_word_cycles.pop_front());
      void'(tx_word_first.pop_front());
      void'(tx_word_payload.pop_front());
    end

    // Note when the last payload word of a data packet arrives, or its header for length 0
    if (tx_words.size() >= 6 && tx_words[0][15:12] == 4'(TYPE_DP) &&
        tx_words.size() == 6 + (int'(tx_words[1][10:0]) + 1) / 2) begin
      tx_payload_cycle = cycle;
      tx_decision_floor = tx_words[1][10:0] == 11'd0 ? -1 : decision_floor();
    end
    if (!last) begin
      return;
    end
    tx_presented = 1'b0;
    host_packet(tx_words, tx_first_cycle);
    tx_words.delete();
  endfunction

  function automatic string check_data(word_list words, int length, byte_list expected);
    logic [31:0] crc;
    if (words.size() != 6 + (length + 1) / 2 + 2) begin
      return $sformatf("data packet of %0d bytes has %0d words", length, words.size());
    end
    if (expected.size() != length) begin
      return $sformatf("data packet of %0d bytes, expected %0d", length, expected.size());
    end
    for (int i = 0; i < length; i += 2) begin
      logic [15:0] word;
      word = {(i + 1 < length) ? expected[i + 1] : 8'd0, expected[i]};
      if (words[6 + i / 2] !== word) begin
        return $sformatf("payload word %0d is %h, expected %h", i / 2, words[6 + i / 2], word);
      end
    end
    crc = crc32(expected);
    if (words[words.size() - 2] !== crc[15:0] || words[words.size() - 1] !== crc[31:16]) begin
      return $sformatf("CRC %h%h, expected %h", words[words.size() - 1], words[words.size() - 2], crc);
    end
    return "";
  endfunction

  function automatic void host_packet(word_list words, longint first_cycle);
    link_header header;
    replies++;
    if (words.size() < 6) begin
      fail($sformatf("link_tx packet of %0d words", words.size()));
      return;
    end
    header = parse_header(words);
    if (verbose) begin
      $display("[%0d] link_tx type %0d endpoint %0d dir %0d seq %0d nump %0d retry %0d eob %0d length %0d, %0d words from %0d",
               cycle, header.kind, header.endpoint, header.dir, header.seq, header.nump, header.retry, header.eob,
               header.length, words.size(), first_cycle);
    end
    if (header.kind != TYPE_DP) begin
      if (words.size() != 6) fail($sformatf("type %0d packet of %0d words", header.kind, words.size()));
      if (header.request != 0 || header.length != 0) fail($sformatf("type %0d packet with unused fields set", header.kind));
    end
    if (header.eob != 0) begin
      fail($sformatf("type %0d on endpoint %0d dir %0d with eob 1", header.kind, header.endpoint, header.dir));
    end
    if (header.kind == TYPE_STALL && (header.seq != 0 || header.nump != 0 || header.retry != 0)) begin
      fail($sformatf("STALL on endpoint %0d with unused fields set", header.endpoint));
    end
    if (header.kind == TYPE_STALL && header.endpoint != 0 && take_expected_stall(header.dir, header.endpoint)) begin
      return;
    end
    if (header.kind == TYPE_STALL && stray_stalls != 0 &&
        header.endpoint > (header.dir ? IN_ENDPOINTS : OUT_ENDPOINTS)) begin
      stray_stalls--;
      return;
    end
    if (order_watch && header.kind != TYPE_DP && header.endpoint != 0) begin
      order_partition.push_back(header.dir ? in_partition(header.endpoint) : out_partition(header.endpoint));
    end
    if (header.endpoint == 0) begin
      control_reply(header, words, first_cycle);
    end else if (header.dir == 1) begin
      in_reply(header, words, first_cycle);
    end else begin
      out_reply(header, first_cycle);
    end
  endfunction

  function automatic bit take_expected_stall(int dir, int endpoint);
    foreach (expected_stalls[i]) begin
      if (expected_stalls[i] == 16 * dir + endpoint) begin
        expected_stalls.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Send a data packet or host ACK to an endpoint that the top must refuse
  function automatic void script_refused(int dir, int endpoint, int seq, int nump, int length, bit retry = 0);
    link_header header;
    header = make_header(dir ? TYPE_ACK : TYPE_DP, endpoint, dir, seq, nump, retry);
    header.length = dir ? 0 : length;
    header.request = 64'(endpoint + 40);
    expected_stalls.push_back(16 * dir + endpoint);
    script_queue.push_back(header);

    // The top passes a host ACK to a halted IN endpoint on as a pure acknowledgment
    if (dir && control.endpoint_exists(1, endpoint) && control.halted(1, endpoint)) begin
      in_model[endpoint].request(seq, 0, 0, cycle);
    end
  endfunction

  function automatic void out_reply(link_header header, longint first_cycle);
    int e;
    bit accepted;
    payload_id id;
    longint sent;
    e = header.endpoint;
    if (e > OUT_ENDPOINTS) begin
      fail($sformatf("reply type %0d on OUT endpoint %0d, which does not exist", header.kind, e));
      return;
    end
    if (header.kind == TYPE_ERDY) begin
      check(out_model[e].erdy(header.seq, header.nump));
      erdy_cycle[e] = first_cycle;
      out_waiting[e] = 0;
      return;
    end
    if (header.kind == TYPE_DP || header.kind == TYPE_STALL || out_queue[e].times.size() == 0) begin
      fail($sformatf("OUT %0d: unexpected reply type %0d", e, header.kind));
      return;
    end
    sent = out_queue[e].take_time();
    out_latency[e] = first_cycle - sent;
    check(out_model[e].answer(header.kind, header.seq, header.nump, header.retry, accepted, id));
    out_outstanding[e]--;
    if (accepted) begin
      out_next_index[e]++;
      out_next_seq[e] = (out_next_seq[e] + 1) & 31;
      out_accept_cycles.push_back(sent);
    end else if (header.kind == TYPE_NRDY) begin
      out_nrdys++;
      out_waiting[e] = 1;
      out_rewind[e] = 1;
    end else begin
      out_retries++;
      out_rewind[e] = 1;
    end
    if (out_outstanding[e] == 0) begin
      out_rewind[e] = 0;
    end
  endfunction

  function automatic void in_reply(link_header header, word_list words, longint first_cycle);
    int e;
    int index;
    bit answered;
    e = header.endpoint;
    if (e > IN_ENDPOINTS) begin
      fail($sformatf("reply type %0d on IN endpoint %0d, which does not exist", header.kind, e));
      return;
    end
    if (header.kind == TYPE_ERDY) begin
      in_erdy_loop[e] = in_model[e].done_at.exists(in_model[e].next_unsent) ?
                        first_cycle - in_model[e].done_at[in_model[e].next_unsent] : 0;
      check(in_model[e].erdy(header.seq, first_cycle));
      if (host_state[e] == HOST_WAIT) begin
        host_state[e] = HOST_IDLE;
      end
      return;
    end
    check(in_model[e].answer(header.kind, header.seq, first_cycle, tx_decision_floor, index, answered));
    if (answered && in_queue[e].times.size() != 0) begin
      in_latency[e] = first_cycle - in_queue[e].take_time();
    end
    if (header.kind == TYPE_DP && index >= 0) begin
      in_data_packets[e]++;
      if (header.nump != 0 || header.retry != 0) begin
        fail($sformatf("IN %0d: DP with nump %0d retry %0d", e, header.nump, header.retry));
      end
      check(check_data(words, header.length, make_payload(in_model[e].packet[index])));
      if (in_model[e].packet[index].length != header.length) begin
        fail($sformatf("IN %0d: DP of %0d bytes for index %0d", e, header.length, index));
      end
      if (index == host_next[e] && !need_retry[e]) begin
        if (in_bad_next[e] || index == in_bad_index[e] || chance(in_bad_percent)) begin
          in_bad_next[e] = 0;
          if (index == in_bad_index[e]) in_bad_index[e] = -1;
          need_retry[e] = 1;
          in_pause[e] = in_pause[e] || in_pause_on_bad[e];
        end else begin
          host_next[e]++;
          good_at[e][index % SLOTS] = cycle;
          in_queue[e].add_due(cycle + ACK_DELAY, index + 1);
          in_good_cycles.push_back(cycle);
        end
      end
    end

    // Wait for the ERDY after any NRDY, but retry a bad packet at once. A used-up grant asks again.
    if (!in_model[e].waiting()) begin
      host_state[e] = (header.kind == TYPE_NRDY && !need_retry[e]) ? HOST_WAIT : HOST_IDLE;
    end
    if (host_state[e] == HOST_WAIT && !in_model[e].erdy_owed) begin
      host_state[e] = HOST_IDLE;
    end
  endfunction

  function automatic void control_reply(link_header header, word_list words, longint first_cycle);
    if (control_expected == 0) begin
      fail($sformatf("endpoint 0 reply type %0d without a request", header.kind));
      return;
    end
    control_expected--;
    if (header.kind == TYPE_DP && (header.nump != 0 || header.retry != 0)) begin
      fail($sformatf("endpoint 0 DP with nump %0d retry %0d", header.nump, header.retry));
    end
    control_header = header;
    control_words = words;
    control_replies++;
    control_log.push_back(header);
    control_first_cycles.push_back(first_cycle);
    control_last_cycles.push_back(cycle);
  endfunction

  // Bridge, on the forwarded east clock with values from before the edge
  task automatic bridge_step();
    bit alive;
    bit rx_transfer;
    bit tx_transfer;
    alive = snap_link_rst_n && snap_east_rst_n;
    rx_transfer = east_rx_valid && (snap_rx_ready === 1'b1);
    tx_transfer = (snap_tx_valid === 1'b1) && east_tx_ready;

    // Check that east_tx holds an offered beat
    if (checks_on && east_hold_valid && alive && !east_window) begin
      if (snap_tx_valid !== 1'b1 || snap_tx_data !== east_hold_data || snap_tx_last !== east_hold_last) begin
        fail("east_tx dropped or changed a beat before it was taken");
      end
    end
    east_hold_valid = (snap_tx_valid === 1'b1) && !east_tx_ready && alive;
    east_hold_data = snap_tx_data;
    east_hold_last = snap_tx_last;
    if (checks_on && alive && cycle > east_release_cycle + 40 && $isunknown({snap_rx_ready, snap_tx_valid})) begin
      fail("unknown east handshake output");
    end

    if (rx_transfer && alive) begin
      bridge_beat_sent();
    end
    if (tx_transfer && alive) begin
      bridge_beat_received(snap_tx_data, snap_tx_last);
    end
    if (east_access_open && alive && cycle > east_release_cycle + ACCESS_LIMIT) begin
      fail("the beat held across east reset was not accepted");
      east_access_open = 0;
    end
    if (host_enable && !east_quiet) begin
      bridge_drive(rx_transfer);
    end
  endtask

  // Check at every falling link edge that a beat offered on east_tx and not yet taken has not moved. The
  // design's east flops and east_tx_ready change only at rising edges, so the falling edge sees settled values,
  // and a beat refused at an east edge stays in place until the next one.
  bit east_offer_open = 1'b0;
  logic [127:0] east_offer_data = '0;
  logic east_offer_last = 1'b0;

  always @(negedge link_clk) begin
    bit in_reset;
    in_reset = link_rst_n !== 1'b1 || east_rst_n !== 1'b1;
    if (east_offer_open && !in_reset && !finished) begin
      if (east_tx_valid !== 1'b1) begin
        fail("east_tx_valid fell while east_tx_ready was low");
      end else if (east_tx_data !== east_offer_data || east_tx_last !== east_offer_last) begin
        fail($sformatf("east_tx beat changed while east_tx_ready was low: %h last %b, then %h last %b",
                       east_offer_data, east_offer_last, east_tx_data, east_tx_last));
      end
    end
    east_offer_open = checks_on && !in_reset && east_tx_valid === 1'b1 && east_tx_ready === 1'b0;
    east_offer_data = east_tx_data;
    east_offer_last = east_tx_last;
  end

  function automatic logic [127:0] east_descriptor(int kind, int endpoint, int dir, int count, int address);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(kind);
    beat[7:4] = 4'(endpoint);
    beat[8] = 1'(dir);
    beat[26:16] = 11'(count);
    beat[40:32] = 9'(address);
    return beat;
  endfunction

  function automatic void bridge_beat_sent();
    if (verbose && east_position == 0) begin
      $display("[%0d] east_rx kind %0d endpoint %0d count %0d, %0d beats", cycle, east_beats[0][3:0],
               east_beats[0][7:4], east_beats[0][26:16], east_beats.size());
    end
    east_access_open = 0;
    east_position++;
    if (east_position < east_beats.size()) begin
      return;
    end
    east_busy = 1'b0;
    case (east_tag)
      TAG_IN: begin
        in_model[east_endpoint].bridge_done(east_index, east_id, cycle);
        if (east_id.stream != 100 + east_endpoint) begin
          credit_endpoint_queue.push_back(east_id.stream);
          credit_count_queue.push_back(1);
        end
      end
      TAG_CONFIG: configs_done++;
      TAG_CREDIT: out_credit_held[east_endpoint] += east_count;
      default: ;
    endcase
  endfunction

  function automatic bit bridge_select();
    // Send packets for missing numbers first
    if (stray_beats.size() != 0) begin
      bit last;
      east_beats.delete();
      do begin
        east_beats.push_back(stray_beats.pop_front());
        last = stray_last.pop_front();
      end while (!last && stray_beats.size() != 0);
      east_tag = TAG_NONE;
      return 1;
    end

    // Then OUT credits
    if (credit_endpoint_queue.size() != 0) begin
      east_endpoint = credit_endpoint_queue.pop_front();
      east_count = credit_count_queue.pop_front();
      east_beats.delete();
      east_beats.push_back(east_descriptor(KIND_CREDIT, east_endpoint, 0, east_count, 0));
      east_tag = TAG_CREDIT;
      return 1;
    end

    // Then descriptor memory
    if (config_queue.size() != 0) begin
      int address;
      int words;
      address = config_queue.pop_front();
      words = config_words.pop_front();
      east_beats.delete();
      east_beats.push_back(east_descriptor(KIND_CONFIG, 0, 0, 8 * words, address));
      for (int k = 0; k < words; k += 2) begin
        east_beats.push_back({control.memory[address + k + 1], control.memory[address + k]});
      end
      east_tag = TAG_CONFIG;
      east_index = address;
      east_count = words;
      return 1;
    end

    // Then IN data against credits
    for (int k = 0; k < IN_ENDPOINTS; k++) begin
      int e;
      e = (east_turn + k) % IN_ENDPOINTS + 1;
      if (in_credit[e] > 0 && (!in_hold[e] || (in_release_at[e] >= 0 && cycle >= in_release_at[e]))) begin
        if (in_queue[e].pending_index.size() == 0 && in_created[e] < in_target[e] && !is_loop_target(e)) begin
          in_queue[e].add_pending(in_next_index[e], 100 + e, packet_length(in_length_mode[e], 100 + e, in_next_index[e]), 0);
          in_next_index[e]++;
          in_created[e]++;
        end
        if (in_queue[e].pending_index.size() != 0) begin
          byte_list payload;
          east_endpoint = e;
          east_index = in_queue[e].take_pending(east_id.stream, east_id.length);
          east_id.index = east_index;
          payload = make_payload(east_id);
          east_beats.delete();
          east_beats.push_back(east_descriptor(KIND_DATA, e, 1, east_id.length, 0));
          for (int b = 0; b < east_id.length; b += 16) begin
            logic [127:0] beat;
            beat = '0;
            for (int i = 0; i < 16 && b + i < east_id.length; i++) begin
              beat[8 * i +: 8] = payload[b + i];
            end
            east_beats.push_back(beat);
          end
          in_credit[e]--;
          east_tag = TAG_IN;
          east_turn = e % IN_ENDPOINTS;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit is_loop_target(int e);
    for (int o = 1; o <= OUT_ENDPOINTS; o++) begin
      if (loop_to_in[o] == e) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit near_east_reset();
    return east_reset_at >= 0 && cycle + 2 * HELD_MARGIN >= east_reset_at && cycle <= east_reset_at + EAST_GRACE + 1;
  endfunction

  function automatic void bridge_drive(bit rx_transfer);
    bit ready;
    if (!east_busy && (rx_transfer || !east_rx_valid)) begin
      if (east_gap_percent == 0 || !chance(east_gap_percent)) begin
        east_position = 0;
        east_busy = bridge_select();
      end
    end
    if (east_busy) begin
      bit present;
      present = 1'b1;
      if (rx_transfer || !east_rx_valid) begin
        if (east_position != 0 && chance(east_gap_percent)) begin
          present = 1'b0;
        end
        if (near_east_reset() && east_tag == TAG_IN && east_position == east_beats.size() - 1) begin
          present = 1'b0;
        end
      end
      east_rx_valid <= present;
      east_rx_data <= east_beats[east_position];
      east_rx_last <= (east_position == east_beats.size() - 1);
    end else begin
      east_rx_valid <= 1'b0;
      east_rx_last <= 1'b0;
    end

    // Before an east reset, stop an OUT packet a set number of beats before
    // its end and start no other. With one beat left, its last word has left
    // the buffer and the packet is lost at the reset.
    ready = !bridge_hold && (east_stall_percent == 0 || !chance(east_stall_percent));
    if (hold_last_beat) begin
      ready = !out_receiving || out_rx_beats_left != 1;
    end
    if (near_east_reset()) begin
      ready = out_receiving && out_rx_beats_left != reset_stop_beats;
    end
    east_tx_ready <= ready;
  endfunction

  function automatic void bridge_beat_received(logic [127:0] data, logic last);
    int kind;
    int e;
    int dir;
    int count;
    if (out_receiving) begin
      for (int i = 0; i < 16; i++) begin
        if (out_rx_bytes.size() < out_rx_count) begin
          out_rx_bytes.push_back(data[8 * i +: 8]);
        end else if (data[8 * i +: 8] != 8'd0) begin
          fail($sformatf("east_tx OUT %0d: byte %0d of the last beat lies past count %0d and is not 0",
                         out_rx_endpoint, i, out_rx_count));
        end
      end
      out_rx_beats_left--;
      out_model[out_rx_endpoint].bridge_beat();
      if (out_rx_beats_left == 0) begin
        if (!last) fail("east_tx OUT packet without last on its final beat");
        out_receiving = 0;
        finish_out();
      end else if (last) begin
        fail("east_tx OUT packet ended early");
        out_receiving = 0;
      end
      return;
    end
    if (data[3:0] == 4'(KIND_SEL)) begin
      sel_received(data, last);
      return;
    end
    if ((data & ~128'h07FF_01FF) != 0) begin
      fail($sformatf("east_tx descriptor with bits set outside its fields: %h", data));
    end
    kind = int'(data[3:0]);
    e = int'(data[7:4]);
    dir = int'(data[8]);
    count = int'(data[26:16]);
    if (verbose) begin
      $display("[%0d] east_tx kind %0d endpoint %0d dir %0d count %0d", cycle, kind, e, dir, count);
    end
    if (kind == KIND_CREDIT && dir == 1) begin
      if (!last) fail("east_tx CREDIT without last");
      if (e < 1 || e > IN_ENDPOINTS) begin
        fail($sformatf("IN credit for endpoint %0d", e));
        return;
      end
      in_credit[e] += count;
      check(in_model[e].credit(count));
      if (in_credit[e] > SLOTS) fail($sformatf("IN %0d: bridge holds %0d credits", e, in_credit[e]));
    end else if (kind == KIND_DATA && dir == 0) begin
      if (e < 1 || e > OUT_ENDPOINTS) begin
        fail($sformatf("OUT data for endpoint %0d", e));
        return;
      end
      if (out_credit_held[e] <= 0) begin
        fail($sformatf("OUT %0d: data sent without a credit", e));
      end
      out_credit_held[e]--;
      check(out_model[e].bridge_start(count));
      out_rx_endpoint = e;
      out_rx_count = count;
      out_rx_beats_left = (count + 15) / 16;
      out_rx_bytes.delete();
      if (out_rx_beats_left == 0) begin
        if (!last) fail("east_tx empty OUT packet without last");
        finish_out();
      end else if (last) begin
        fail("east_tx OUT descriptor with last");
      end else begin
        out_receiving = 1;
      end
    end else begin
      fail($sformatf("east_tx packet kind %0d dir %0d", kind, dir));
    end
  endfunction

  // A SEL value replaces one not yet sent, so the bridge may skip older values but never goes back
  function automatic void sel_received(logic [127:0] data, logic last);
    int position;
    logic [47:0] value;
    value = data[111:64];
    sel_packets++;
    sel_last = value;
    $display("[%0d] east_tx SEL %h", cycle, value);
    if (!last) fail("east_tx SEL without last");
    if (data[26:16] != 11'd6 || (data & ~{16'd0, 48'hFFFF_FFFF_FFFF, 64'h0000_0000_07FF_000F}) != 0) begin
      fail($sformatf("east_tx SEL beat with fields other than count 6 and its six bytes: %h", data));
    end
    position = -1;
    foreach (sel_expected[i]) begin
      if (sel_expected[i] == value) position = i;
    end
    if (position < 0) begin
      fail($sformatf("east_tx SEL %h that no SET_SEL data stage stored", value));
      return;
    end
    for (int i = 0; i <= position; i++) void'(sel_expected.pop_front());
  endfunction

  function automatic void finish_out();
    int e;
    int p;
    bit lost;
    payload_id id;
    e = out_rx_endpoint;
    check(out_model[e].bridge_done(out_rx_bytes, lost, id));
    if (lost) begin
      p = out_partition(e);
      $display("[%0d] OUT %0d: packet lost at east reset %0d, index %0d follows", cycle, e, east_resets, id.index);
      out_lost++;
      if (partition_loss[p] == east_resets) begin
        fail($sformatf("OUT %0d: a second packet of partition %0d lost at one east reset", e, p));
      end
      partition_loss[p] = east_resets;
    end
    out_queue[e].history_add(cycle);
    out_delivered[e]++;
    if (loop_to_in[e] != 0) begin
      in_queue[loop_to_in[e]].add_pending(in_next_index[loop_to_in[e]], id.stream, id.length, 0);
      in_next_index[loop_to_in[e]]++;
      in_created[loop_to_in[e]]++;
    end else if (out_credit_wait[e]) begin
      out_credit_owed[e]++;
    end else begin
      credit_endpoint_queue.push_back(e);
      credit_count_queue.push_back(1);
    end
  endfunction

  // Return the credits kept back while an endpoint's credits were held
  function automatic void release_out_credits(int e);
    out_credit_wait[e] = 0;
    if (out_credit_owed[e] > 0) begin
      credit_endpoint_queue.push_back(e);
      credit_count_queue.push_back(out_credit_owed[e]);
    end
    out_credit_owed[e] = 0;
  endfunction

  // Reset handling
  function automatic void queue_out_credits();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      int room;
      room = out_credit_room[e];
      if (loop_to_in[e] != 0) begin
        room = LOOP_ROOM - in_queue[loop_to_in[e]].pending_index.size();
      end
      if (room > 0) begin
        credit_endpoint_queue.push_back(e);
        credit_count_queue.push_back(room);
      end
    end
  endfunction

  function automatic void bridge_reset(bit whole);
    if (east_busy && east_tag == TAG_IN) begin
      in_queue[east_endpoint].add_pending(east_index, east_id.stream, east_id.length, 1);
    end
    if (east_busy && east_tag == TAG_CONFIG) begin
      config_queue.push_front(east_index);
      config_words.push_front(east_count);
    end
    east_busy = 0;
    east_hold_valid = 0;
    out_receiving = 0;
    credit_endpoint_queue.delete();
    credit_count_queue.delete();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      out_credit_held[e] = 0;
      out_credit_owed[e] = 0;
      if (whole) begin
        out_model[e].reset_link();
      end else begin
        out_model[e].reset_east();
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      in_credit[e] = 0;
      if (whole) begin
        in_model[e].reset_link(in_queue[e].first_pending(in_next_index[e]));
      end else begin
        in_model[e].reset_east();
      end
    end
    queue_out_credits();
    east_rx_valid <= 1'b0;
    east_rx_last <= 1'b0;
  endfunction

  // Present the first credit beat once east_rx_ready is surely low, and hold it across the reset
  function automatic void bridge_present();
    east_position = 0;
    east_busy = bridge_select();
    east_rx_valid <= east_busy;
    east_rx_data <= east_busy ? east_beats[0] : '0;
    east_rx_last <= east_busy;
  endfunction

  function automatic void host_reset();
    rx_busy = 0;
    tx_words.delete();
    tx_presented = 0;
    tx_hold_valid = 0;
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      out_next_seq[e] = 0;
      out_outstanding[e] = 0;
      out_waiting[e] = 0;
      out_rewind[e] = 0;
      out_queue[e].times_clear();
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      host_next[e] = in_model[e].base;
      host_state[e] = HOST_IDLE;
      need_retry[e] = 0;
      in_queue[e].clear_due();
      in_queue[e].times_clear();
    end
    if (host_enable) begin
      host_drive();
    end
  endfunction

  // Clear endpoints after SET_CONFIGURATION or CLEAR_FEATURE
  function automatic void clear_out(int e);
    out_model[e].clear();
    out_model[e].halted = 0;
    out_next_seq[e] = 0;
    out_waiting[e] = 0;
  endfunction

  function automatic void clear_in(int e);
    in_model[e].clear();
    in_model[e].halted = 0;
    host_next[e] = in_model[e].base;
    host_state[e] = HOST_IDLE;
    need_retry[e] = 0;
    in_queue[e].clear_due();
  endfunction

  // Apply the clears of an acknowledged SETUP
  function automatic void clear_after_setup(logic [63:0] request);
    logic [15:0] index;
    index = request[47:32];
    if (request[15:8] == 8'd9) begin
      host_configured = request[23:16] != 8'd0;
      for (int e = 1; e <= OUT_ENDPOINTS; e++) clear_out(e);
      for (int e = 1; e <= IN_ENDPOINTS; e++) clear_in(e);
    end
    if (request[15:8] == 8'd11) begin
      for (int e = 1; e <= OUT_ENDPOINTS; e++) if (out_partition(e) == int'(index)) clear_out(e);
      for (int e = 1; e <= IN_ENDPOINTS; e++) if (in_partition(e) == int'(index)) clear_in(e);
    end

    // A halt sends no clear: the endpoint keeps its sequence until a clear
    if (request[15:8] == 8'd3 && request[7:0] == 8'h02 && request[31:16] == 16'd0) begin
      if (index[7] && index[3:0] >= 1 && index[3:0] <= IN_ENDPOINTS) in_model[int'(index[3:0])].halted = 1;
      if (!index[7] && index[3:0] >= 1 && index[3:0] <= OUT_ENDPOINTS) out_model[int'(index[3:0])].halted = 1;
    end
    if (request[15:8] == 8'd1 && request[7:0] == 8'h02 && request[31:16] == 16'd0) begin
      if (index[7] && index[3:0] >= 1 && index[3:0] <= IN_ENDPOINTS) clear_in(int'(index[3:0]));
      if (!index[7] && index[3:0] >= 1 && index[3:0] <= OUT_ENDPOINTS) clear_out(int'(index[3:0]));
    end
  endfunction

  task automatic wait_cycles(int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  // Drive planned resets, reset the host and bridge with them
  function automatic void reset_step();
    if (reset_plan < 0) begin
      return;
    end
    if (cycle == reset_plan) begin
      $display("[%0d] reset link %0d east %0d, phase %0d", cycle, reset_plan_link, reset_plan_east,
               ((cycle - east_edge_cycle) % 4 + 4) % 4);
      if (reset_plan_link) link_rst_n <= 1'b0;
      if (reset_plan_east) east_rst_n <= 1'b0;
    end

    // Let ports move in the windows after the fall, where their effect may be lost
    link_window = reset_plan_link && cycle > reset_plan && cycle <= reset_plan + LINK_GRACE;
    east_window = cycle > reset_plan && cycle <= reset_plan + EAST_GRACE;

    // Hold the link ports, reset the host, and keep the bridge quiet until east_rx_ready is low
    if (reset_plan_link && cycle == reset_plan + 1 + LINK_GRACE) begin
      link_held = 1;
      host_enable = 1;
      checks_on = 1;
      east_quiet = 1;
      host_configured = 0;
      control.reset_link();
      bridge_reset(1);
      host_reset();
    end

    // Hold the east ports
    if (cycle == reset_plan + 1 + EAST_GRACE) begin
      east_held = 1;
      east_checks_on = 1;
      host_enable = 1;
      checks_on = 1;
      if (!reset_plan_link) begin
        east_resets++;
        bridge_reset(0);
      end
      east_quiet = 0;
      bridge_present();
    end

    // Release
    if (reset_plan_link && cycle == reset_plan + LINK_RESET_CYCLES) begin
      link_rst_n <= 1'b1;
      link_access_open = rx_busy;
      link_release_cycle = cycle;
      east_release_cycle = cycle + 32;
    end
    if (reset_plan_link && cycle == reset_plan + LINK_RESET_CYCLES + 1) begin
      link_held = 0;
    end
    if (reset_plan_east && cycle == reset_plan + east_reset_length) begin
      east_rst_n <= 1'b1;
      east_release_cycle = cycle + (reset_plan_link ? 32 : 0);
    end
    if (cycle == reset_plan + east_reset_length) begin
      east_access_open = east_busy;
    end
    if (cycle >= reset_plan + east_reset_length + 1) begin
      east_held = 0;
      reset_plan = -1;
      east_reset_at = -1;
      reset_busy = 0;
    end
  endfunction

  // Plan resets for a given link cycle
  function automatic void plan_reset_at(bit link, bit east, longint start);
    reset_plan_link = link;
    reset_plan_east = east;
    east_reset_at = (east && !link) ? start : -1;
    reset_busy = 1;
    reset_plan = start;
  endfunction

  // Plan resets in a given link cycle of the east clock, and return that cycle
  function automatic longint plan_reset(bit link, bit east, int phase);
    longint start;
    start = cycle + 2 * HELD_MARGIN + 8;
    while (((start - east_edge_cycle) % 4 + 4) % 4 != phase) begin
      start++;
    end
    plan_reset_at(link, east, start);
    return start;
  endfunction

  // Assert resets in a given link cycle of the east clock
  task automatic pulse_reset(bit link, bit east, int phase);
    void'(plan_reset(link, east, phase));
    wait (!reset_busy);
    if (link && auto_configure) begin
      configure_device();
    end
  endtask

  // First reset from power-up, with checks from its ninth cycle
  task automatic power_up();
    link_rst_n = 1'b0;
    east_rst_n = 1'b0;
    reset_plan_link = 1;
    reset_plan_east = 1;
    reset_busy = 1;
    reset_plan = cycle + 8;
    wait (cycle >= reset_plan + EAST_RESET_CYCLES);
    $asserton;
    $display("[%0d] assertions on", cycle);
    wait (!reset_busy);
    $display("[%0d] %s: out of reset", cycle, test_name);
    if (auto_configure) begin
      enumerate();
    end
  endtask

  // Load the descriptors and select the configuration, before any data traffic
  task automatic enumerate();
    if (configs_queued == 0) begin
      build_descriptors();
      queue_config();
    end
    wait (configs_done >= configs_queued || finished);
    wait_cycles(CONFIG_SETTLE);
    configure_device();
  endtask

  task automatic configure_device();
    standard_request(8'h00, 8'd9, 16'(CONFIGURATION_VALUE), 16'h0000, 16'd0);
    if (!host_configured) fail("the device was not configured");
    $display("[%0d] configuration %0d selected", cycle, CONFIGURATION_VALUE);
  endtask

  // Completion
  function automatic bit drained();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_next_index[e] < out_target[e] || out_outstanding[e] != 0 || out_model[e].delivery.size() != 0) begin
        return 0;
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_read[e] && (host_next[e] < in_target[e] || in_model[e].waiting() || need_retry[e])) begin
        return 0;
      end
    end
    return script_queue.size() == 0 && !rx_busy && control_expected == 0 && expected_stalls.size() == 0;
  endfunction

  task automatic wait_drained(longint limit);
    longint start;
    start = cycle;

    // Let the drained flag see the new targets first
    wait (cycle >= start + 2);
    while (!traffic_drained) begin
      @(posedge link_clk);
      if (cycle - start > limit) begin
        timeout_request = 1;
        wait (finished);
      end
    end
  endtask

  function automatic void report_state();
    foreach (expected_stalls[i]) begin
      $display("  %s %0d: no STALL for a packet that the top had to refuse", expected_stalls[i] >= 16 ? "IN" : "OUT",
               expected_stalls[i] % 16);
    end
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_target[e] != 0) begin
        $display("  OUT %0d: accepted %0d of %0d, outstanding %0d, waiting %0d, at bridge %0d, credits %0d",
                 e, out_next_index[e], out_target[e], out_outstanding[e], out_waiting[e],
                 out_model[e].delivery.size(), out_credit_held[e]);
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_target[e] != 0) begin
        $display("  IN %0d: received %0d of %0d, state %0d, requests %0d, burst %0d, owed %0d, credits %0d, held %0d",
                 e, host_next[e], in_target[e], host_state[e], in_model[e].request_stall.size(),
                 in_model[e].burst, in_model[e].erdy_owed, in_credit[e], in_model[e].held_count());
      end
    end
  endfunction

  // Closing checks once traffic has settled
  task automatic settle_and_check();
    wait_cycles(ACK_DELAY + 300);
    closing_request = 1;
    wait (!closing_request);
  endtask

  function automatic void closing_checks();
    if (sel_expected.size() != 0) begin
      fail($sformatf("SEL %h was stored but the bridge did not receive it", sel_expected[sel_expected.size() - 1]));
      sel_expected.delete();
    end
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_model[e].erdy_owed) fail($sformatf("OUT %0d: ERDY still owed with free slots", e));
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_model[e].erdy_owed && in_model[e].done_at.exists(in_model[e].next_unsent)) begin
        fail($sformatf("IN %0d: ERDY still owed with a packet held", e));
      end
      if (in_credit[e] + in_model[e].held_count() != SLOTS) begin
        fail($sformatf("IN %0d: %0d credits at the bridge and %0d packets held", e, in_credit[e],
                       in_model[e].held_count()));
      end
    end
  endfunction

  function automatic longint steady_rate(longint times[$], int skip_front, int skip_back);
    int first;
    int last;
    times.sort();
    if (times.size() < skip_front + skip_back + 3) begin
      return 0;
    end
    first = skip_front;
    last = times.size() - 1 - skip_back;
    return (times[last] - times[first] + (last - first) - 1) / (last - first);
  endfunction

  // Descriptor memory image
  function automatic void build_descriptors();
    payload_id id;
    id.stream = 200;
    id.index = 1;
    id.length = 18;
    control.put_descriptor(1, 0, 16, make_payload(id));
    id.index = 2;
    id.length = 1100;
    control.put_descriptor(2, 0, CONFIGURATION_WORD, configuration_bytes(make_payload(id), 4, CONFIGURATION_VALUE));
    id.index = 3;
    id.length = 4;
    control.put_descriptor(3, 0, 160, make_payload(id));
    id.index = 4;
    id.length = 26;
    control.put_descriptor(3, 1, 162, make_payload(id));
    id.index = 5;
    id.length = 22;
    control.put_descriptor(0, 0, 170, make_payload(id));
    id.index = 6;
    id.length = 30;
    control.put_descriptor(3, 2, 201, make_payload(id));
  endfunction

  // Configuration descriptor header: bLength, bDescriptorType, wTotalLength, bNumInterfaces,
  // bConfigurationValue, iConfiguration, bmAttributes (bus-powered, no remote wake) and bMaxPower
  function automatic byte_list configuration_bytes(byte_list data, int interfaces, int value);
    byte_list header;
    header = '{8'd9, 8'd2, 8'(data.size()), 8'(data.size() >> 8), 8'(interfaces), 8'(value), 8'd0, 8'h80, 8'd50};
    foreach (header[i]) data[i] = header[i];
    return data;
  endfunction

  // Rewrite the first two words of the configuration descriptor and its directory entry, with the given
  // length and type byte, or with length 0
  task automatic reload_configuration(int interfaces, int value, bit missing, int directory_length = 1100,
                                      int descriptor_type = 2);
    payload_id id;
    byte_list data;
    id = '{200, 2, 1100};
    data = configuration_bytes(make_payload(id), interfaces, value);
    data[1] = 8'(descriptor_type);
    control.put_descriptor(2, 0, CONFIGURATION_WORD, data);
    control.memory[8][15:0] = 16'(directory_length);
    if (missing) begin
      control.memory[8][15:0] = 16'd0;
    end
    config_queue.push_back(8);
    config_words.push_back(2);
    config_queue.push_back(CONFIGURATION_WORD);
    config_words.push_back(2);
    configs_queued += 2;
    $display("[%0d] configuration descriptor loaded again: %0d interfaces, value %0d, type %0d, directory length %0d",
             cycle, interfaces, value, descriptor_type, control.memory[8][15:0]);
    wait (configs_done >= configs_queued || finished);
    wait_cycles(CONFIG_SETTLE);
  endtask

  function automatic void queue_config();
    configs_queued += 7;
    for (int address = 0; address < 192; address += 32) begin
      config_queue.push_back(address);
      config_words.push_back(32);
    end

    // Start one packet on an odd word, so that each beat spans two rows
    config_queue.push_back(201);
    config_words.push_back(4);
  endfunction

  // Standard request on endpoint 0
  task automatic standard_request(logic [7:0] request_type, logic [7:0] request_code, logic [15:0] value,
                                  logic [15:0] index, logic [15:0] length);
    link_header header;
    bit supported;
    bit missing;
    bit has_data;
    byte_list data;
    longint start;
    header = make_header(TYPE_SETUP, 0, 0, 0, 0, 0);
    header.request = {length, index, value, request_code, request_type};
    control.expect_setup(header.request, supported, missing, has_data, data);
    $display("[%0d] SETUP request %0d value %h index %h length %0d", cycle, request_code, value, index, length);
    control_expected = 1;
    start = control_replies;
    script_queue.push_back(header);
    wait (control_replies != start || finished);
    if (!supported || missing) begin
      if (control_header.kind == TYPE_STALL) begin
        return;
      end
      if (!supported || control_header.kind != TYPE_ACK) begin
        fail($sformatf("SETUP %0d answered type %0d, expected STALL", request_code, control_header.kind));
        return;
      end
    end else if (control_header.kind != TYPE_ACK || control_header.dir != 0) begin
      fail($sformatf("SETUP %0d answered type %0d dir %0d, expected ACK", request_code, control_header.kind,
                     control_header.dir));
      return;
    end

    // Apply clears once the ACK is seen
    clear_after_setup(header.request);
    if (!has_data && !missing) begin
      return;
    end

    // Data stage
    control.take_data_stage(data);
    control_expected = 1;
    start = control_replies;
    script_queue.push_back(make_header(TYPE_ACK, 0, 1, 0, 1, 0));
    wait (control_replies != start || finished);
    if (missing) begin
      if (control_header.kind != TYPE_STALL) begin
        fail($sformatf("missing descriptor answered type %0d, expected STALL", control_header.kind));
      end
      return;
    end
    if (control_header.kind != TYPE_DP || control_header.dir != 1) begin
      fail($sformatf("data stage answered type %0d dir %0d, expected DP", control_header.kind, control_header.dir));
      return;
    end
    if (control_header.length != data.size()) begin
      fail($sformatf("data stage of %0d bytes, expected %0d", control_header.length, data.size()));
      return;
    end
    check(check_data(control_words, control_header.length, data));
  endtask

  // Data stage repeated before the next SETUP
  task automatic repeated_data_stage();
    longint start;
    byte_list empty;
    control_expected = 1;
    start = control_replies;
    script_queue.push_back(make_header(TYPE_ACK, 0, 1, 0, 1, 0));
    wait (control_replies != start || finished);
    if (control_header.kind != TYPE_DP || control_header.length != 0) begin
      fail($sformatf("repeated data stage answered type %0d length %0d, expected an empty DP",
                     control_header.kind, control_header.length));
      return;
    end
    check(check_data(control_words, 0, empty));
  endtask

  // Read the configuration descriptor's header once every 5.0 us while the workload's data runs, so that
  // the descriptor memories are accessed in the power measurement. Longer or more frequent reads take
  // link_tx words that the run's IN throughput figure has no room for.
  localparam int POLL_CYCLES = 6061;
  localparam int POLL_LENGTH = 9;
  int polls = 0;
  bit polling = 1'b0;

  initial begin
    wait (polling);
    while (polling && !finished) begin
      longint next;
      next = cycle + POLL_CYCLES;
      standard_request(8'h80, 8'd6, 16'h0200, 16'h0000, 16'(POLL_LENGTH));
      polls++;
      wait (cycle >= next || !polling || finished);
    end
  end

  // Tests
  task automatic test_workload();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) out_target[e] = 4;
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      in_target[e] = 4;
      in_read[e] = 1;
    end
    power_up();
    polling = 1;
    wait_drained(60000);
    polling = 0;
    wait (control_expected == 0 || finished);
    $display("[%0d] %0d reads of %0d bytes of the configuration descriptor, one every %0d cycles", cycle, polls,
             POLL_LENGTH, POLL_CYCLES);
    if (polls == 0) fail("the configuration descriptor was not read during the workload");
    settle_and_check();
    $display("FIGURE out_packet_cycles %0d", steady_rate(out_accept_cycles, out_accept_cycles.size() / 4, out_accept_cycles.size() / 8));
    $display("FIGURE in_packet_cycles %0d", steady_rate(in_good_cycles, in_good_cycles.size() / 4, in_good_cycles.size() / 8));
    report_closes();
    check_window_nrdys();
  endtask

  // One endpoint at a time, so that neither direction waits behind the other's packets
  task automatic test_single();
    power_up();
    $display("[%0d] OUT 1 alone", cycle);
    out_target[1] = 10;
    wait_drained(30000);
    $display("[%0d] IN 1 alone", cycle);
    in_target[1] = 10;
    in_read[1] = 1;
    wait_drained(30000);
    settle_and_check();
    $display("FIGURE single_out_packet_cycles %0d", steady_rate(out_accept_cycles, 2, 1));
    $display("FIGURE single_in_packet_cycles %0d", steady_rate(in_good_cycles, 2, 1));
    check_single_window();
    single_cases();
  endtask

  task automatic test_latency();
    longint response = 0;
    longint loop = -1000;
    longint in_loop = -1000;
    power_up();
    wait_cycles(100);
    for (int p = 0; p < PARTITIONS; p++) begin
      int first_out;
      int second_out;
      int first_in;
      int second_in;
      int taken;
      first_out = p * OUT_PER_PARTITION + 1;
      second_out = (OUT_PER_PARTITION > 1) ? first_out + 1 : first_out;
      first_in = p * IN_PER_PARTITION + 1;
      second_in = (IN_PER_PARTITION > 1) ? first_in + 1 : first_in;

      // OUT data packet to ACK
      out_length_mode[first_out] = LENGTH_SHORT;
      out_target[first_out] += 1;
      wait_drained(4000);
      wait_cycles(20);
      $display("[%0d] partition %0d OUT %0d: ACK after %0d cycles", cycle, p, first_out, out_latency[first_out]);
      if (out_latency[first_out] > response) response = out_latency[first_out];

      // IN request to data packet
      in_length_mode[first_in] = LENGTH_SHORT;
      in_target[first_in] = 1;
      while (!in_model[first_in].done_at.exists(0) && !finished) @(posedge link_clk);
      wait_cycles(HELD_MARGIN + 20);
      in_read[first_in] = 1;
      wait_drained(4000);
      wait_cycles(ACK_DELAY + 40);
      $display("[%0d] partition %0d IN %0d: DP after %0d cycles", cycle, p, first_in, in_latency[first_in]);
      if (in_latency[first_in] > response) response = in_latency[first_in];

      // IN request to NRDY, then ERDY once the bridge delivers
      if (second_in != first_in) begin
        in_length_mode[second_in] = LENGTH_SHORT;
        in_hold[second_in] = 1;
        in_target[second_in] = 1;
        in_read[second_in] = 1;
        while (in_model[second_in].stops == 0 && !finished) @(posedge link_clk);
        wait_cycles(20);
        $display("[%0d] partition %0d IN %0d: NRDY after %0d cycles", cycle, p, second_in, in_latency[second_in]);
        if (in_latency[second_in] > response) response = in_latency[second_in];
        in_hold[second_in] = 0;
        while (in_model[second_in].erdys == 0 && !finished) @(posedge link_clk);
        $display("[%0d] partition %0d IN %0d: ERDY %0d cycles after the bridge", cycle, p, second_in, in_erdy_loop[second_in]);
        if (in_erdy_loop[second_in] > in_loop) in_loop = in_erdy_loop[second_in];
        wait_drained(4000);
        wait_cycles(ACK_DELAY + 40);
      end

      // OUT NRDY with both slots full, then the ERDY loop
      bridge_hold = 1;
      out_length_mode[second_out] = LENGTH_FULL;
      out_target[second_out] = out_next_index[second_out] + 3;
      while (out_model[second_out].stops == 0 && !finished) @(posedge link_clk);
      wait_cycles(20);
      $display("[%0d] partition %0d OUT %0d: NRDY after %0d cycles", cycle, p, second_out, out_latency[second_out]);
      if (out_latency[second_out] > response) response = out_latency[second_out];
      taken = out_queue[second_out].history.size();
      bridge_hold = 0;
      while ((out_model[second_out].erdys == 0 || out_queue[second_out].history.size() == taken) && !finished) begin
        @(posedge link_clk);
      end
      erdy_loop[second_out] = erdy_cycle[second_out] - out_queue[second_out].history[taken];
      $display("[%0d] partition %0d OUT %0d: ERDY %0d cycles after the bridge took the packet", cycle, p,
               second_out, erdy_loop[second_out]);
      if (erdy_loop[second_out] > loop) loop = erdy_loop[second_out];
      wait_drained(6000);
      wait_cycles(40);
    end
    settle_and_check();
    $display("FIGURE request_response_cycles %0d", response);
    $display("FIGURE erdy_loop_cycles %0d", loop);
    $display("FIGURE in_erdy_loop_cycles %0d", in_loop);

    // The run walks every partition, so the cases of the partition boundaries follow its figures
    boundary_cases();
  endtask

  task automatic test_crc();
    int retries;

    // OUT 2, 3, 6 and 11 at 5 contexts
    foreach (out_target[e]) begin
      if (e == out_endpoint(0, 1) || e == out_endpoint(0, 2) || e == out_endpoint(1, 2) || e == out_endpoint(3, 1)) begin
        out_target[e] = 8;
        out_length_mode[e] = LENGTH_RANDOM;
      end
    end
    foreach (in_target[e]) begin
      if (e == 2 || e == 5) begin
        in_target[e] = 8;
        in_read[e] = 1;
        in_length_mode[e] = LENGTH_HALF;
      end
    end
    out_corrupt_next[out_endpoint(0, 1)] = 1;
    in_bad_next[5] = 1;
    out_corrupt_percent = 25;
    in_bad_percent = 25;
    power_up();
    wait_drained(60000);
    settle_and_check();
    $display("[%0d] %0d OUT packets resent after ACK retry, %0d IN retries", cycle, out_retries, in_retries);
    if (out_retries == 0 || in_retries == 0) fail("no retry was exercised");

    // Two packets on IN 7, the last of the grant received with a bad CRC
    $display("[%0d] IN 7: last packet of the grant received with a bad CRC", cycle);
    out_corrupt_percent = 0;
    in_bad_percent = 0;
    retries = in_retries;
    in_length_mode[7] = LENGTH_SHORT;
    in_target[7] = 2;
    while (!in_model[7].done_at.exists(1) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    in_bad_index[7] = 1;
    in_read[7] = 1;
    wait_drained(8000);
    settle_and_check();
    $display("[%0d] IN 7: %0d data packets, %0d retries", cycle, in_data_packets[7], in_retries - retries);
    if (in_data_packets[7] != 3 || in_retries != retries + 1) fail("IN 7: the bad packet was not sent again once");
    retry_cases();
  endtask

  task automatic test_erdy();
    int owing[4] = '{4, 6, 10, 12};
    int slot_out;
    foreach (owing[k]) owing[k] = out_sized(owing[k]);
    slot_out = out_endpoint(0, 2);
    power_up();
    wait_cycles(100);

    // Full OUT endpoint, empty IN endpoint and a burst that ends with an NRDY
    $display("[%0d] stops with the bridge stalled", cycle);
    bridge_hold = 1;
    out_target[1] = 3;
    in_hold[2] = 1;
    in_target[2] = 1;
    in_read[2] = 1;
    in_length_mode[3] = LENGTH_SHORT;
    in_target[3] = 1;
    while (!in_model[3].done_at.exists(0) && !finished) @(posedge link_clk);
    in_read[3] = 1;
    while ((out_model[1].stops == 0 || in_model[2].stops == 0 || in_model[3].stops == 0) && !finished) begin
      @(posedge link_clk);
    end

    // Keep ERDYs owed on the first and last OUT contexts of partitions 1 and 3
    // while their middle contexts take requests (OUT 4, 6, 10 and 12 owe, OUT 5
    // and 11 take requests at 5 contexts; with two OUT contexts there is no
    // middle one, and IN 8 alone takes requests)
    foreach (owing[k]) out_target[owing[k]] = 3;
    while ((out_model[owing[0]].stops == 0 || out_model[owing[1]].stops == 0 || out_model[owing[2]].stops == 0 ||
            out_model[owing[3]].stops == 0) && !finished) begin
      @(posedge link_clk);
    end
    if (OUT_PER_PARTITION > 2) begin
      out_length_mode[out_endpoint(1, 1)] = LENGTH_SHORT;
      out_target[out_endpoint(1, 1)] = 2;
      out_length_mode[out_endpoint(3, 1)] = LENGTH_SHORT;
      out_target[out_endpoint(3, 1)] = 2;
    end
    in_length_mode[8] = LENGTH_SHORT;
    in_target[8] = 2;
    in_read[8] = 1;
    wait_cycles(300);
    if (out_model[1].erdys != 0 || in_model[2].erdys != 0 || in_model[3].erdys != 0 || out_model[owing[0]].erdys != 0 ||
        out_model[owing[1]].erdys != 0 || out_model[owing[2]].erdys != 0 || out_model[owing[3]].erdys != 0) begin
      fail("ERDY before the endpoint could serve");
    end
    bridge_hold = 0;
    in_hold[2] = 0;
    in_target[3] = 2;
    wait_drained(8000);
    wait_cycles(ACK_DELAY + 100);

    // Slot freed while an NRDY'd packet arrives
    $display("[%0d] slot freed during an NRDY'd packet", cycle);
    bridge_hold = 1;
    out_target[slot_out] = out_next_index[slot_out] + 2;
    while (out_next_index[slot_out] < out_target[slot_out] && !finished) @(posedge link_clk);
    out_target[slot_out]++;
    while (!(rx_busy && rx_tag == TAG_OUT && rx_endpoint == slot_out && rx_position > 6) && !finished) @(posedge link_clk);
    bridge_hold = 0;
    while (out_model[slot_out].stops == 0 && !finished) @(posedge link_clk);
    wait_drained(8000);
    wait_cycles(ACK_DELAY + 100);

    // NRDY waits on a stalled link_tx while IN 7 fills: NRDY, then ERDY
    $display("[%0d] NRDY held on link_tx while IN 7 fills", cycle);
    tx_release_at = cycle + 400;
    in_length_mode[7] = LENGTH_SHORT;
    in_hold[7] = 1;
    in_target[7] = 1;
    in_read[7] = 1;
    while (!(host_state[7] == HOST_BUSY && !rx_busy) && !finished) @(posedge link_clk);
    wait_cycles(20);
    in_hold[7] = 0;
    while (in_model[7].erdys == 0 && !finished) @(posedge link_clk);
    if (!in_model[7].done_at.exists(0) || in_model[7].done_at[0] + HELD_MARGIN > tx_release_at) begin
      fail("IN 7: the packet did not arrive while the NRDY waited");
    end
    wait_drained(8000);
    settle_and_check();

    $display("[%0d] stops and ERDYs: OUT 1 %0d/%0d, IN 2 %0d/%0d, IN 3 %0d/%0d, OUT %0d %0d/%0d, IN 7 %0d/%0d", cycle,
             out_model[1].stops, out_model[1].erdys, in_model[2].stops, in_model[2].erdys,
             in_model[3].stops, in_model[3].erdys, slot_out, out_model[slot_out].stops, out_model[slot_out].erdys,
             in_model[7].stops, in_model[7].erdys);
    $display("[%0d] stops and ERDYs: OUT %0d %0d/%0d, OUT %0d %0d/%0d, OUT %0d %0d/%0d, OUT %0d %0d/%0d", cycle,
             owing[0], out_model[owing[0]].stops, out_model[owing[0]].erdys,
             owing[1], out_model[owing[1]].stops, out_model[owing[1]].erdys,
             owing[2], out_model[owing[2]].stops, out_model[owing[2]].erdys,
             owing[3], out_model[owing[3]].stops, out_model[owing[3]].erdys);
    if (out_model[1].stops == 0 || in_model[2].stops == 0 || in_model[3].stops == 0 || out_model[slot_out].stops == 0 ||
        in_model[7].erdys == 0) begin
      fail("a stop condition was not reached");
    end
    if (out_model[1].erdys != out_model[1].stops || out_model[slot_out].erdys != out_model[slot_out].stops ||
        out_model[owing[0]].erdys != out_model[owing[0]].stops || out_model[owing[1]].erdys != out_model[owing[1]].stops ||
        out_model[owing[2]].erdys != out_model[owing[2]].stops || out_model[owing[3]].erdys != out_model[owing[3]].stops ||
        in_model[2].erdys + in_model[2].erdy_owed != in_model[2].stops ||
        in_model[3].erdys + in_model[3].erdy_owed != in_model[3].stops) begin
      fail("ERDY count differs from the stops");
    end
    if (in_model[3].erdys < 1) fail("IN 3: no ERDY after the NRDY that ended its burst");
    paired_erdys();
    erdy_ties();
    stop_cases();
  endtask

  // Serve the ERDY of one IN endpoint while the other IN endpoint of its partition still owes one
  task automatic erdy_beside_owed(int served, int owing);
    int endpoints[2];
    int erdys;
    longint give_up;
    $display("[%0d] IN %0d: ERDY while IN %0d of the same partition owes one", cycle, served, owing);
    endpoints = '{served, owing};
    foreach (endpoints[k]) begin
      in_length_mode[endpoints[k]] = LENGTH_SHORT;
      in_hold[endpoints[k]] = 1;
      in_target[endpoints[k]] = in_created[endpoints[k]] + 1;
      in_read[endpoints[k]] = 1;
    end
    give_up = cycle + 2000;
    while (!(in_model[served].erdy_owed && in_model[owing].erdy_owed) && !overdue(give_up, "both NRDYs")) begin
      @(posedge link_clk);
    end
    erdys = in_model[owing].erdys;

    // Deliver the served endpoint's packet alone, then the other one
    in_hold[served] = 0;
    wait_erdys(served, in_model[served].erdys + 1);
    wait_cycles(HELD_MARGIN);
    in_hold[owing] = 0;
    give_up = cycle + 1000;
    while (in_model[owing].erdys == erdys && !finished) begin
      if (cycle > give_up) begin
        fail($sformatf("IN %0d: no ERDY for its packet after the ERDY of IN %0d", owing, served));
        break;
      end
      @(posedge link_clk);
    end
    finish_case();
  endtask

  // Give the device one of the OUT credits held back
  function automatic void give_out_credit(int e);
    if (out_credit_owed[e] == 0) begin
      fail($sformatf("OUT %0d: no credit held back to give", e));
      return;
    end
    out_credit_owed[e]--;
    credit_endpoint_queue.push_back(e);
    credit_count_queue.push_back(1);
  endfunction

  // Wait until both slots of an OUT endpoint hold acknowledged packets, and
  // the host has sent all but the given number of its packets
  task automatic wait_out_full(int e, int unsent);
    longint give_up;
    give_up = cycle + 8000;
    while (!(out_model[e].delivery.size() == SLOTS && out_outstanding[e] == 0 &&
             out_next_index[e] == out_target[e] - unsent && out_model[e].erdy_owed == (unsent != 0)) &&
           !overdue(give_up, $sformatf("both slots of OUT %0d", e))) begin
      @(posedge link_clk);
    end
  endtask

  // The two OUT endpoints of the ERDY tie in partition 2 (OUT 8 and OUT 9 at 5 contexts): the first gets the
  // packet whose NRDY is decided at its CRC verdict, and the second owes an ERDY and is the OUT context that
  // the round-robin serves right after IN 6's context 3 (context 4 at 5 contexts, context 0 at 4)
  int tie_out[2];

  // One trial of the ERDY tie in partition 2. The second endpoint owes an
  // ERDY and the first gets a full packet while both its slots are full, so
  // its answer is an NRDY decided at the CRC verdict, after a slot has been
  // freed. The second endpoint's slot is freed at a fixed time, and the packet
  // starts offset cycles into the trial.
  task automatic erdy_tie(int offset, output bit out8_first);
    longint start;
    longint give_up;
    int stops;
    int erdys[2];
    int first;
    int second;
    first = tie_out[0];
    second = tie_out[1];

    // Serve IN 6 last, so that context 3 holds the round-robin pointer. Its
    // grant of two ends with a closing NRDY, which leaves it owing an ERDY.
    in_length_mode[6] = LENGTH_SHORT;
    in_read[6] = 1;
    in_hold[6] = 1;
    in_target[6] = in_created[6] + 1;
    give_up = cycle + 2000;
    while (!in_model[6].erdy_owed && !overdue(give_up, "an NRDY on IN 6")) @(posedge link_clk);
    in_hold[6] = 0;
    wait_erdys(6, in_model[6].erdys + 1);
    give_up = cycle + 2000;
    while (!(host_next[6] == in_target[6] && in_model[6].erdy_owed && !in_model[6].waiting()) &&
           !overdue(give_up, "the closing NRDY of IN 6")) begin
      @(posedge link_clk);
    end
    wait_cycles(ACK_DELAY + 50);

    // Start the packet on the first endpoint, free its oldest slot, then the second's
    @(posedge east_clk_out);
    start = cycle;
    $display("[%0d] OUT %0d: packet starts %0d cycles into the trial", cycle, first, offset);
    stops = out_model[first].stops;
    erdys = '{out_model[first].erdys, out_model[second].erdys};
    out_pause[first] = 1;
    out_target[first]++;
    wait (cycle >= start + offset);
    out_pause[first] = 0;
    wait (cycle >= start + 64);
    give_out_credit(first);
    wait (cycle >= start + TIE_CREDIT_AT);
    give_out_credit(second);
    give_up = cycle + 2000;
    while (!(out_model[first].erdys > erdys[0] && out_model[second].erdys > erdys[1]) &&
           !overdue(give_up, $sformatf("the ERDYs of OUT %0d and %0d", first, second))) begin
      @(posedge link_clk);
    end
    out8_first = erdy_cycle[first] < erdy_cycle[second];
    if (out_model[first].stops != stops + 1) fail($sformatf("OUT %0d: the packet was not answered NRDY", first));

    // Let both resend, and stop the second again
    out_target[second]++;
    wait_out_full(first, 0);
    wait_out_full(second, 1);
  endtask

  // Sweep the CRC verdict across the cycle in which the second endpoint's ERDY
  // becomes due. Each trial starts the packet one cycle later, so once the
  // second's ERDY has led it must lead in every later trial. A verdict in the
  // cycle that the second became due in must not hand its turn to the first.
  task automatic erdy_ties();
    bit out8_first;
    bit out9_led;
    string order;
    string first_mark;
    string second_mark;
    tie_out[0] = out_endpoint(2, 1);
    tie_out[1] = out_endpoint(2, context_after(2 * 1 + 1) / 2);
    first_mark = $sformatf(" %0d", tie_out[0]);
    second_mark = $sformatf(" %0d", tie_out[1]);
    $display("[%0d] OUT %0d and OUT %0d: ERDYs due around a CRC verdict of partition 2", cycle, tie_out[0], tie_out[1]);

    // Drain the second in one beat, so that its slot is freed a fixed time after its credit
    out_length_mode[tie_out[0]] = LENGTH_SHORT;
    out_length_mode[tie_out[1]] = LENGTH_ZERO;

    // Fill both slots of each with the credits held back, and stop the second
    foreach (tie_out[k]) begin
      out_credit_wait[tie_out[k]] = 1;
      out_target[tie_out[k]] = out_next_index[tie_out[k]] + out_credit_held[tie_out[k]] + SLOTS + k;
    end
    wait_out_full(tie_out[0], 0);
    wait_out_full(tie_out[1], 1);
    out_length_mode[tie_out[0]] = LENGTH_FULL;
    out9_led = 0;
    order = "";
    for (int offset = 0; offset < TIE_TRIALS && !finished; offset++) begin
      erdy_tie(offset, out8_first);
      order = {order, out8_first ? first_mark : second_mark};
      if (out8_first && out9_led) begin
        fail($sformatf("OUT %0d's ERDY led at offset %0d, after OUT %0d's had led", tie_out[0], offset, tie_out[1]));
      end
      out9_led = !out8_first;
    end
    $display("[%0d] OUT %0d and OUT %0d: first ERDY by offset:%s", cycle, tie_out[0], tie_out[1], order);

    // Check that the sweep reached both sides of the tie
    if (order.len() != TIE_TRIALS * first_mark.len() || order.substr(0, first_mark.len() - 1) != first_mark ||
        order.substr(order.len() - second_mark.len(), order.len() - 1) != second_mark) begin
      fail("the sweep did not cross the cycle in which both ERDYs became due");
    end

    // Return the held credits
    foreach (tie_out[k]) begin
      out_length_mode[tie_out[k]] = LENGTH_SHORT;
      release_out_credits(tie_out[k]);
    end
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
  endtask

  // Both orders in every partition
  task automatic paired_erdys();
    for (int p = 0; p < PARTITIONS && IN_PER_PARTITION > 1; p++) begin
      erdy_beside_owed(p * IN_PER_PARTITION + 2, p * IN_PER_PARTITION + 1);
      erdy_beside_owed(p * IN_PER_PARTITION + 1, p * IN_PER_PARTITION + 2);
    end
    settle_and_check();
  endtask

  task automatic test_unread();
    build_descriptors();
    queue_config();
    // OUT 1, 2, 5, 8 and 12 at 5 contexts
    foreach (out_target[e]) begin
      if (e == out_endpoint(0, 0) || e == out_endpoint(0, 1) || e == out_endpoint(1, 1) || e == out_endpoint(2, 1) ||
          e == out_endpoint(3, 2)) begin
        out_target[e] = 4;
        out_length_mode[e] = LENGTH_RANDOM;
      end
    end
    foreach (in_target[e]) begin
      if (e >= 1) begin
        in_target[e] = 4;
        in_read[e] = (e != 5);
        in_length_mode[e] = LENGTH_HALF;
      end
    end
    power_up();
    wait_cycles(2000);
    queue_config();
    wait_drained(40000);
    queue_config();
    wait_cycles(800);
    settle_and_check();
    $display("[%0d] IN 5 unread: %0d credits, %0d held, %0d configuration packets", cycle, in_credit[5],
             in_model[5].held_count(), configs_done);
    if (in_credit[5] != 0 || in_model[5].held_count() != SLOTS) fail("IN 5 did not fill while unread");
    standard_request(8'h80, 8'd6, 16'h0100, 16'h0000, 16'd64);
    in_read[5] = 1;
    wait_drained(20000);
    settle_and_check();
  endtask

  // Clear an IN endpoint whose owed ERDY waits behind a long data packet
  // of another endpoint, so that the SETUP ACK could overtake it
  task automatic clear_behind_data(int cleared, int busy);
    int erdys;
    $display("[%0d] clear of IN %0d with its ERDY behind a data packet of IN %0d", cycle, cleared, busy);
    in_length_mode[cleared] = LENGTH_SHORT;
    in_hold[cleared] = 1;
    in_target[cleared] = in_created[cleared] + 1;
    in_read[cleared] = 1;
    while (!in_model[cleared].erdy_owed && !finished) @(posedge link_clk);
    in_pause[cleared] = 1;
    erdys = in_model[cleared].erdys;

    // Start a full packet of the busy endpoint and stall link_tx inside it
    in_pause[busy] = 1;
    in_length_mode[busy] = LENGTH_FULL;
    in_target[busy] = in_created[busy] + 1;
    in_read[busy] = 1;
    while (!in_model[busy].done_at.exists(in_target[busy] - 1) && !finished) @(posedge link_clk);
    in_pause[busy] = 0;
    while (!(tx_words.size() >= 8 && tx_words[0][15:12] == 4'(TYPE_DP) && tx_words[0][11:8] == 4'(busy)) && !finished) begin
      @(posedge link_clk);
    end
    tx_release_at = cycle + 300;
    in_hold[cleared] = 0;
    while (!in_model[cleared].done_at.exists(in_target[cleared] - 1) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(cleared), 16'd0);
    if (in_model[cleared].erdys != erdys + 1) begin
      fail($sformatf("IN %0d: the ERDY issued before the clear did not arrive ahead of the ACK", cleared));
    end
    in_pause[cleared] = 0;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
  endtask

  task automatic clear_behind_answers(int cleared);
    int erdys;
    int first_out;
    $display("[%0d] clear of IN %0d with its ERDY behind answers of its partition", cycle, cleared);
    in_length_mode[cleared] = LENGTH_SHORT;
    in_hold[cleared] = 1;
    in_target[cleared] = in_created[cleared] + 1;
    in_read[cleared] = 1;
    while (!in_model[cleared].erdy_owed && !finished) @(posedge link_clk);
    in_pause[cleared] = 1;
    erdys = in_model[cleared].erdys;

    // Fill the response path of the partition while link_tx is stalled
    tx_release_at = cycle + 600;
    first_out = in_partition(cleared) * OUT_PER_PARTITION + 1;
    for (int e = first_out; e < first_out + OUT_PER_PARTITION; e++) begin
      out_length_mode[e] = LENGTH_SHORT;
      out_target[e] = out_next_index[e] + 2;
    end
    wait_cycles(200);
    in_hold[cleared] = 0;
    while (!in_model[cleared].done_at.exists(in_target[cleared] - 1) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(cleared), 16'd0);
    if (in_model[cleared].erdys != erdys + 1) begin
      fail($sformatf("IN %0d: the ERDY issued before the clear did not arrive ahead of the ACK", cleared));
    end
    in_pause[cleared] = 0;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
  endtask

  // Whether the host waits for an ERDY on each of the OUT endpoints
  function automatic bit all_waiting(int endpoints[$]);
    foreach (endpoints[k]) if (!out_waiting[endpoints[k]]) return 0;
    return 1;
  endfunction

  // Pile up the answers and ERDYs of partition 2 behind a held link_tx, then let them drain. Every OUT context
  // of the partition but its last owes an ERDY (OUT 7 and OUT 8 at 5 contexts, OUT 5 at 4), IN 5 owes one,
  // IN 6 is asked for its two held packets, and the last OUT context (OUT 9 at 5 contexts, OUT 6 at 4) gets
  // two packets and then a CLEAR_FEATURE(ENDPOINT_HALT), whose clear done enters both response queues behind
  // the rest. That is OUT_PER_PARTITION + 2 header packets ahead of the ACK: 5 at 5 contexts, 4 at 4.
  task automatic queue_pile_up();
    int owing[$];
    int out_erdys[$];
    int cleared;
    int in_erdys;
    int packets;
    int headers;
    longint give_up;
    $display("[%0d] answers and ERDYs of partition 2 piled up behind a held link_tx", cycle);
    quiet_traffic();
    settle_and_check();
    for (int k = 0; k < OUT_PER_PARTITION - 1; k++) owing.push_back(out_endpoint(2, k));
    cleared = out_endpoint(2, OUT_PER_PARTITION - 1);

    // Send packets to the owing OUT endpoints until the held bridge stops each with an NRDY. The top's east side
    // takes a packet or more before the slots stay full.
    bridge_hold = 1;
    foreach (owing[k]) begin
      out_length_mode[owing[k]] = LENGTH_SHORT;
      out_target[owing[k]] = out_next_index[owing[k]] + 12;
      out_erdys.push_back(out_model[owing[k]].erdys);
    end
    give_up = cycle + 4000;
    while (!all_waiting(owing) && !overdue(give_up, $sformatf("the NRDYs of OUT %0d to OUT %0d", owing[0],
                                                                owing[owing.size() - 1]))) begin
      @(posedge link_clk);
    end

    // Stop IN 5 with an NRDY, and hold two packets in IN 6
    in_length_mode[5] = LENGTH_SHORT;
    in_hold[5] = 1;
    in_target[5] = in_created[5] + 1;
    in_read[5] = 1;
    give_up = cycle + 4000;
    while (!in_model[5].erdy_owed && !overdue(give_up, "the NRDY of IN 5")) @(posedge link_clk);
    in_erdys = in_model[5].erdys;
    hold_packets(6, LENGTH_SHORT, 2);
    packets = in_data_packets[6];

    // Hold link_tx, then let the bridge drain the owing OUT endpoints and write IN 5's packet
    tx_release_at = cycle + 900;
    order_partition.delete();
    order_watch = 1;
    wait_cycles(4);
    bridge_hold = 0;
    in_hold[5] = 0;
    wait_cycles(150);

    // Add answers: IN 6's request, two packets of the last OUT context and its clear
    in_pause[6] = 0;
    out_length_mode[cleared] = LENGTH_SHORT;
    out_target[cleared] = out_next_index[cleared] + 2;
    give_up = cycle + 600;
    while ((out_next_index[cleared] + out_outstanding[cleared] < out_target[cleared] || rx_busy) &&
           !overdue(give_up, $sformatf("the OUT %0d packets", cleared))) begin
      @(posedge link_clk);
    end
    if (cycle >= tx_release_at) fail("link_tx was released before the answers of partition 2 were queued");
    standard_request(8'h02, 8'd1, 16'h0000, 16'(cleared), 16'd0);

    // The SETUP holds link_rx until its ACK, so every header of partition 2 seen by then was held
    order_watch = 0;
    headers = 0;
    foreach (order_partition[k]) if (order_partition[k] == 2) headers++;
    $display("[%0d] %0d header packets of partition 2 ahead of the ACK", cycle, headers);
    in_hold[6] = 0;
    finish_case();

    // Every ERDY owed and every answer arrived, in order on each endpoint, which the endpoint models check
    foreach (owing[k]) begin
      if (out_model[owing[k]].erdys != out_erdys[k] + 1) fail($sformatf("OUT %0d: no ERDY after the held link_tx", owing[k]));
    end
    if (in_model[5].erdys != in_erdys + 1) fail("IN 5: no ERDY after the held link_tx");
    if (in_data_packets[6] < packets + 2) fail("IN 6: the two held packets were not sent");
    if (headers != OUT_PER_PARTITION + 2) begin
      fail($sformatf("%0d header packets of partition 2 ahead of the ACK, expected %0d", headers, OUT_PER_PARTITION + 2));
    end
  endtask

  task automatic test_control();
    int erdys;
    int seq;
    int stops;
    longint give_up;
    int neighbour[$];
    int owing;
    int beside;
    int far_out;
    build_descriptors();
    queue_config();
    power_up();
    wait (configs_done == 7 || finished);
    wait_cycles(50);

    // Descriptors and status
    standard_request(8'h80, 8'd6, 16'h0100, 16'h0000, 16'd64);
    standard_request(8'h80, 8'd6, 16'h0200, 16'h0000, 16'd9);
    standard_request(8'h80, 8'd6, 16'h0200, 16'h0000, 16'hFFFF);
    repeated_data_stage();
    standard_request(8'h80, 8'd6, 16'h0300, 16'h0000, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0301, 16'h0409, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0F00, 16'h0000, 16'd5);
    standard_request(8'h80, 8'd6, 16'h0302, 16'h0409, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0303, 16'h0409, 16'd255);
    standard_request(8'h80, 8'd6, 16'h0500, 16'h0000, 16'd8);
    standard_request(8'h80, 8'd0, 16'h0000, 16'h0000, 16'd2);
    standard_request(8'h80, 8'd0, 16'h0000, 16'h0000, 16'd8);
    standard_request(8'h00, 8'd5, 16'h0012, 16'h0000, 16'd0);
    standard_request(8'h80, 8'd8, 16'h0000, 16'h0000, 16'd1);
    standard_request(8'h00, 8'd7, 16'h0100, 16'h0000, 16'd0);

    // Five packets on OUT 1 and three on IN 2, then SET_CONFIGURATION
    out_length_mode[1] = LENGTH_HALF;
    out_target[1] = 5;
    in_length_mode[2] = LENGTH_SHORT;
    in_target[2] = 3;
    in_read[2] = 1;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
    $display("[%0d] OUT 1 expects seq %0d before SET_CONFIGURATION", cycle, out_model[1].expected);
    standard_request(8'h00, 8'd9, 16'h0001, 16'h0000, 16'd0);
    standard_request(8'h80, 8'd8, 16'h0000, 16'h0000, 16'd1);
    out_target[1] = 6;
    in_target[2] = 4;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);

    // CLEAR_FEATURE(ENDPOINT_HALT) on OUT 1 and IN 2
    out_target[1] = 8;
    wait_drained(10000);
    wait_cycles(50);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0001, 16'd0);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0082, 16'd0);
    out_target[1] = 9;
    in_target[2] = 5;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);
    if (out_delivered[1] != 9) fail($sformatf("OUT 1 delivered %0d packets, expected 9", out_delivered[1]));

    // Clear IN 8 while the ERDY it owes waits on a stalled link_tx
    $display("[%0d] clear of IN 8 with its ERDY waiting", cycle);
    in_length_mode[8] = LENGTH_SHORT;
    in_hold[8] = 1;
    in_target[8] = 1;
    in_read[8] = 1;
    while (in_model[8].stops == 0 && !finished) @(posedge link_clk);
    in_pause[8] = 1;
    erdys = in_model[8].erdys;
    tx_release_at = cycle + 400;
    in_hold[8] = 0;
    while (!in_model[8].done_at.exists(0) && !finished) @(posedge link_clk);
    wait_cycles(HELD_MARGIN);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0088, 16'd0);
    if (in_model[8].erdys != erdys + 1) fail("IN 8: the ERDY issued before the clear did not arrive ahead of the ACK");
    in_pause[8] = 0;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);

    // Clears whose ERDY waits behind a long data packet of another partition,
    // or behind answers of its own partition
    clear_behind_data(4, 7);
    clear_behind_data(8, 1);
    clear_behind_answers(4);

    // Requests outside the endpoints and outside the window
    $display("[%0d] requests to missing endpoints and outside the window", cycle);
    stray_stalls = 3;
    script_queue.push_back(make_header(TYPE_ACK, IN_ENDPOINTS + 1, 1, 0, 1, 0));
    script_queue.push_back(make_header(TYPE_ACK, 15, 1, 0, 2, 0));
    script_queue.push_back(make_header(TYPE_DP, OUT_ENDPOINTS + 1, 0, 0, 0, 0));
    seq = in_model[1].seq_of(in_model[1].base + 5);
    in_model[1].request(seq, 1, 0, cycle);
    in_queue[1].add_time(0);
    script_queue.push_back(make_header(TYPE_ACK, 1, 1, seq, 1, 0));
    wait_drained(2000);
    wait_cycles(100);
    if (stray_stalls != 0) fail($sformatf("%0d requests to missing endpoints were not stalled", stray_stalls));

    // Clear one endpoint while a neighbour owes an ERDY, then clear all while it owes one (OUT 4 owes, OUT 5 is
    // cleared and OUT 11 owes as well at 5 contexts)
    owing = out_endpoint(1, 0);
    beside = out_endpoint(1, 1);
    far_out = out_endpoint(3, 1);
    $display("[%0d] OUT %0d and IN 3 owe ERDYs across clears", cycle, owing);
    bridge_hold = 1;
    out_length_mode[owing] = LENGTH_FULL;
    out_target[owing] = out_next_index[owing] + 3;
    while (out_model[owing].stops == 0 && !finished) @(posedge link_clk);
    standard_request(8'h02, 8'd1, 16'h0000, 16'(beside), 16'd0);
    bridge_hold = 0;
    wait_drained(10000);
    if (out_model[owing].erdys != 1) fail($sformatf("OUT %0d: no ERDY after a clear of OUT %0d", owing, beside));
    bridge_hold = 1;
    out_target[owing] = out_next_index[owing] + 3;
    out_length_mode[far_out] = LENGTH_FULL;
    out_target[far_out] = out_next_index[far_out] + 3;
    in_length_mode[3] = LENGTH_SHORT;
    in_hold[3] = 1;
    in_target[3] = 1;
    in_read[3] = 1;
    in_length_mode[7] = LENGTH_SHORT;
    in_hold[7] = 1;
    in_target[7] = 1;
    in_read[7] = 1;
    while ((out_model[owing].stops < 2 || out_model[far_out].stops == 0 || !in_model[3].erdy_owed ||
            !in_model[7].erdy_owed) && !finished) begin
      @(posedge link_clk);
    end
    standard_request(8'h00, 8'd9, 16'h0001, 16'h0000, 16'd0);
    standard_request(8'h80, 8'd8, 16'h0000, 16'h0000, 16'd1);
    bridge_hold = 0;
    in_hold[3] = 0;
    in_hold[7] = 0;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);

    // Clear OUT 2 while it owes an ERDY and its neighbours stand past sequence
    // 16. The ERDY must be dropped, and the neighbours keep their upper bit.
    // The OUT neighbours are the other OUT contexts of partition 0 (OUT 1 and 3 at 5 contexts, OUT 1 at 4).
    for (int k = 0; k < OUT_PER_PARTITION; k++) if (out_endpoint(0, k) != 2) neighbour.push_back(out_endpoint(0, k));
    $display("[%0d] clear of OUT 2 with its ERDY owed, its neighbours past sequence 16", cycle);
    in_length_mode[1] = LENGTH_SHORT;
    in_target[1] = in_created[1] + 1;
    while (in_model[1].seq_of(in_target[1]) < 17) in_target[1]++;
    in_read[1] = 1;
    in_length_mode[2] = LENGTH_SHORT;
    in_target[2] = in_created[2] + 1;
    while (in_model[2].seq_of(in_target[2]) < 17) in_target[2]++;
    in_read[2] = 1;
    foreach (neighbour[k]) begin
      out_length_mode[neighbour[k]] = LENGTH_SHORT;
      out_target[neighbour[k]] = out_next_index[neighbour[k]] + 1;
      while (((out_next_seq[neighbour[k]] + out_target[neighbour[k]] - out_next_index[neighbour[k]]) & 31) < 17) begin
        out_target[neighbour[k]]++;
      end
    end
    wait_drained(20000);
    wait_cycles(ACK_DELAY + 100);
    bridge_hold = 1;
    out_length_mode[2] = LENGTH_FULL;
    out_target[2] = out_next_index[2] + 3;
    stops = out_model[2].stops;
    give_up = cycle + 5000;
    while (out_model[2].stops == stops && cycle < give_up && !finished) @(posedge link_clk);
    if (out_model[2].stops == stops) fail("OUT 2: no NRDY with the bridge holding both slots");
    out_pause[2] = 1;
    wait_cycles(HELD_MARGIN);
    standard_request(8'h02, 8'd1, 16'h0000, 16'h0002, 16'd0);
    bridge_hold = 0;
    wait_cycles(2000);
    out_pause[2] = 0;
    in_target[1] += 2;
    in_target[2] += 2;
    foreach (neighbour[k]) out_target[neighbour[k]] += 2;
    wait_drained(10000);
    wait_cycles(ACK_DELAY + 100);

    // Bring every endpoint off sequence 0, then clear those with an odd count
    // of set bits. A clear that reaches an endpoint one bit away then shows,
    // because that endpoint keeps its sequence. The other half follows.
    $display("[%0d] clears of single endpoints", cycle);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      out_length_mode[e] = LENGTH_SHORT;
      out_target[e] = out_next_index[e] + 3;
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      in_length_mode[e] = LENGTH_SHORT;
      in_target[e] = in_created[e] + 3;
      in_read[e] = 1;
    end
    wait_drained(20000);
    wait_cycles(ACK_DELAY + 100);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if ($countones(4'(e)) % 2 == 1) standard_request(8'h02, 8'd1, 16'h0000, 16'(e), 16'd0);
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if ($countones(4'(e)) % 2 == 1) standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(e), 16'd0);
    end
    for (int e = 1; e <= OUT_ENDPOINTS; e++) out_target[e] += 2;
    for (int e = 1; e <= IN_ENDPOINTS; e++) in_target[e] += 2;
    wait_drained(20000);
    wait_cycles(ACK_DELAY + 100);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if ($countones(4'(e)) % 2 == 0) standard_request(8'h02, 8'd1, 16'h0000, 16'(e), 16'd0);
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if ($countones(4'(e)) % 2 == 0) standard_request(8'h02, 8'd1, 16'h0000, 16'h0080 | 16'(e), 16'd0);
    end
    for (int e = 1; e <= OUT_ENDPOINTS; e++) out_target[e] += 1;
    for (int e = 1; e <= IN_ENDPOINTS; e++) in_target[e] += 1;
    wait_drained(20000);
    settle_and_check();
    clear_cases();
    halt_cases();
    if (link_power) power_cases();
    queue_pile_up();

    // Halt during an open burst last, because a device that loses the held packet stops the endpoint
    halt_open_burst(3);
    settle_and_check();
  endtask

  // Queue four ACKs in each of two partitions behind a stalled link_tx, those
  // of the first partition ahead, then release link_tx. The device may have
  // taken ACKs of the first partition before the second had any, but once the
  // second has been served the two must alternate while both have ACKs left.
  task automatic alternate_headers(int first, int second);
    int partitions[2];
    int left[2];
    int served;
    int previous;
    int stall_percent;
    string order;
    partitions = '{first, second};
    $display("[%0d] ACKs of partition %0d, then of partition %0d, behind a stalled link_tx", cycle, first, second);
    stall_percent = tx_stall_percent;
    tx_stall_percent = 0;

    // An endpoint whose latest ACK granted a single packet can't send its second before an ACK, which the
    // stalled link_tx holds back. It takes one more packet first, with link_tx running, whose ACK grants two
    // once the bridge has drained its slots. (At 4 contexts the short run's packets leave OUT 7 so.)
    foreach (partitions[k]) begin
      for (int e = partitions[k] * OUT_PER_PARTITION + 1; e <= partitions[k] * OUT_PER_PARTITION + 2; e++) begin
        for (int tries = 0; tries < 3 && !out_model[e].in_window(out_next_seq[e] + 1) && !finished; tries++) begin
          $display("[%0d] OUT %0d: the latest ACK granted one packet, one more packet to widen it", cycle, e);
          out_length_mode[e] = LENGTH_SHORT;
          out_target[e] = out_next_index[e] + 1;
          wait_drained(4000);
          wait_cycles(100);
        end
      end
    end
    tx_release_at = cycle + 100000;

    // Send two packets to each of two OUT endpoints, the first partition's before the second's
    foreach (partitions[k]) begin
      bit queued;
      for (int e = partitions[k] * OUT_PER_PARTITION + 1; e <= partitions[k] * OUT_PER_PARTITION + 2; e++) begin
        out_length_mode[e] = LENGTH_SHORT;
        out_target[e] = out_next_index[e] + 2;
      end
      queued = 0;
      while (!queued && !finished) begin
        @(posedge link_clk);
        queued = !rx_busy;
        for (int e = partitions[k] * OUT_PER_PARTITION + 1; e <= partitions[k] * OUT_PER_PARTITION + 2; e++) begin
          if (out_next_index[e] + out_outstanding[e] < out_target[e]) queued = 0;
        end
      end
    end
    wait_cycles(100);

    // Release link_tx and note the partition of every ACK
    order_partition.delete();
    order_watch = 1;
    tx_release_at = cycle;
    wait_drained(4000);
    order_watch = 0;
    left = '{4, 4};
    served = 0;
    previous = -1;
    order = "";
    foreach (order_partition[i]) begin
      int k;
      k = (order_partition[i] == second) ? 1 : 0;
      if (order_partition[i] != first && order_partition[i] != second) begin
        fail($sformatf("header packet of partition %0d among the ACKs", order_partition[i]));
      end else if (served != 0 && order_partition[i] == previous && left[1 - k] != 0) begin
        fail($sformatf("partition %0d sent two ACKs in a row while partition %0d had %0d waiting",
                       order_partition[i], partitions[1 - k], left[1 - k]));
      end
      left[k]--;
      if (k == 1) served = 1;
      previous = order_partition[i];
      order = {order, $sformatf(" %0d", order_partition[i])};
    end
    $display("[%0d] partitions of the ACKs in order:%s", cycle, order);
    if (left[0] != 0 || left[1] != 0) fail($sformatf("%0d ACKs of partition %0d and %0d of partition %0d missing",
                                                     left[0], first, left[1], second));
    tx_stall_percent = stall_percent;
  endtask

  // Zero-length packets on OUT 3 and short ones on OUT 10 at 5 contexts
  task automatic test_short();
    in_target[1] = 3;
    in_read[1] = 1;
    out_target[out_endpoint(0, 2)] = 40;
    out_length_mode[out_endpoint(0, 2)] = LENGTH_ZERO;
    out_target[out_endpoint(3, 0)] = 20;
    out_length_mode[out_endpoint(3, 0)] = LENGTH_SHORT;
    in_target[3] = 40;
    in_length_mode[3] = LENGTH_SHORT;
    in_read[3] = 1;
    tx_stall_percent = 10;
    power_up();
    wait_drained(40000);
    alternate_headers(3, 0);
    alternate_headers(1, 2);
    settle_and_check();
    short_cases();
  endtask

  task automatic test_loopback();
    int loop_out[4] = '{1, 3, 6, 10};
    int loop_in[4] = '{1, 3, 6, 7};
    foreach (loop_out[k]) loop_out[k] = out_sized(loop_out[k]);
    foreach (loop_to_in[e]) begin
      foreach (loop_out[k]) begin
        if (e == loop_out[k]) begin
          loop_to_in[e] = loop_in[k];
          out_target[e] = 10;
          out_length_mode[e] = LENGTH_RANDOM;
          in_target[loop_to_in[e]] = 10;
          in_read[loop_to_in[e]] = 1;
        end
      end
    end
    tx_stall_percent = 20;
    east_stall_percent = 20;

    // Hold the host off the loop endpoints until every buffer on the loop is full
    foreach (in_pause[e]) in_pause[e] = is_loop_target(e);
    power_up();
    wait_cycles(6000);
    $display("[%0d] loop full: %0d NRDYs on OUT, bridge holds %0d, %0d, %0d, %0d looped packets", cycle, out_nrdys,
             in_queue[1].pending_index.size(), in_queue[3].pending_index.size(), in_queue[6].pending_index.size(),
             in_queue[7].pending_index.size());
    if (out_nrdys == 0) fail("the loop never backed up to the host");
    foreach (in_pause[e]) in_pause[e] = 0;
    wait_drained(80000);
    settle_and_check();
    $display("[%0d] loopback: %0d NRDYs on OUT", cycle, out_nrdys);
  endtask

  // Check that every free IN slot of an idle endpoint is credited again, and no more
  function automatic void check_idle_credits();
    int idle[2] = '{5, 8};
    foreach (idle[k]) begin
      int e;
      e = idle[k];
      if (in_credit[e] + in_model[e].held_count() != SLOTS) begin
        fail($sformatf("IN %0d: %0d credits after the reset with %0d packets held", e, in_credit[e],
                       in_model[e].held_count()));
      end
    end
  endfunction

  // East reset with the last beat of an OUT packet (OUT 11 at 5 contexts) past its slot and the next packet
  // committed
  task automatic lose_in_flight_packet();
    int delivered;
    int lost;
    int e;
    e = out_endpoint(3, 1);
    $display("[%0d] OUT %0d: east reset with a last beat in flight", cycle, e);
    bridge_hold = 1;
    out_length_mode[e] = LENGTH_FULL;
    out_target[e] = out_next_index[e] + 2;
    while (out_next_index[e] < out_target[e] && !finished) @(posedge link_clk);
    delivered = out_delivered[e];
    lost = out_lost;
    hold_last_beat = 1;
    bridge_hold = 0;
    while (!(out_receiving && out_rx_endpoint == e && out_rx_beats_left == 1) && !finished) @(posedge link_clk);
    wait_cycles(40);
    reset_stop_beats = 1;
    pulse_reset(0, 1, 2);
    hold_last_beat = 0;
    wait_drained(8000);
    $display("[%0d] OUT %0d: %0d delivered after the reset, %0d lost", cycle, e, out_delivered[e] - delivered,
             out_lost - lost);
    if (out_delivered[e] - delivered + out_lost - lost != 2) begin
      fail($sformatf("OUT %0d: packets not accounted for after the reset", e));
    end
  endtask

  task automatic test_reset(bit link, bit east);
    int out_list[7] = '{1, 2, 4, 6, 7, 10, 12};
    int in_list[3] = '{2, 3, 7};
    int drain_target[4] = '{6, 6, 4, 10};
    int stop_beats[4] = '{13, 1, 12, 2};
    int limited;
    foreach (out_list[k]) out_list[k] = out_sized(out_list[k]);
    foreach (drain_target[k]) drain_target[k] = out_sized(drain_target[k]);
    limited = out_sized(2);
    foreach (out_list[k]) begin
      out_target[out_list[k]] = 1000;
      out_length_mode[out_list[k]] = LENGTH_HALF;
    end

    // Give OUT 2 one credit at a time, so that the device may never hold a
    // second packet's credit across a reset
    out_credit_room[limited] = 1;
    foreach (in_list[k]) begin
      in_target[in_list[k]] = 1000;
      in_length_mode[in_list[k]] = LENGTH_HALF;
      in_read[in_list[k]] = 1;
    end

    // IN 8 keeps one unread packet and IN 5 stays empty
    in_target[8] = 1;
    in_length_mode[8] = LENGTH_SHORT;
    east_stall_percent = 10;
    east_gap_percent = 10;
    tx_stall_percent = 10;
    power_up();

    // Keep OUT 2's returned credits back for a while. Its slots fill behind
    // the one packet that its credit allowed, and none of them may be sent.
    out_credit_wait[limited] = 1;
    wait_cycles(1500);
    release_out_credits(limited);
    for (int phase = 0; phase < 4; phase++) begin
      longint give_up;
      wait_cycles(700 + 150 * phase);
      reset_stop_beats = stop_beats[phase];
      if (east && !link) begin
        // Leave a retry pending on IN 3 across the reset
        in_pause_on_bad[3] = 1;
        in_bad_next[3] = 1;
        wait (need_retry[3] || finished);
        in_pause_on_bad[3] = 0;

        // Reset while the chosen endpoint is draining, if it drains soon
        give_up = cycle + 3000;
        while (!(out_receiving && out_rx_endpoint == drain_target[phase] && out_rx_beats_left > reset_stop_beats + 3) &&
               cycle < give_up && !finished) begin
          @(posedge link_clk);
        end
        pulse_reset(link, east, phase);
        $display("[%0d] IN 3 retry after the east reset", cycle);
        in_pause[3] = 0;
      end else begin
        pulse_reset(link, east, phase);
      end
      wait_cycles(300);
      check_idle_credits();
    end

    // Finish with two more packets on each endpoint, which also follow a packet lost at the last reset
    foreach (out_list[k]) out_target[out_list[k]] = out_next_index[out_list[k]] + out_outstanding[out_list[k]] + 2;
    foreach (in_list[k]) in_target[in_list[k]] = in_created[in_list[k]] + 2;
    wait_drained(30000);
    if (east && !link) begin
      lose_in_flight_packet();
      burst_east_reset(6);
    end
    if (link && !east) begin
      burst_link_reset(6);
    end
    settle_and_check();
    $display("[%0d] %0d OUT packets lost at %0d east resets", cycle, out_lost, east_resets);
    if (link_power) power_reset_cases(link, east);
  endtask

  `include "burst_cases.svh"
  `include "halt_cases.svh"
  `include "power_cases.svh"
  `include "boundary_cases.svh"
  `include "order_cases.svh"
  `include "descriptor_cases.svh"

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    wait_cycles(int'(limit));
    fail($sformatf("watchdog after %0d cycles", limit));
    finish_run();
  end

  // Run the chosen test
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    link_power = $test$plusargs("link_power");
    close_notes = $test$plusargs("close_notes");
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    reset_settings();
    $display("[0] %s: period %0.3f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "single": test_single();
      "crc": test_crc();
      "erdy": test_erdy();
      "unread": test_unread();
      "control": test_control();
      "short": test_short();
      "loopback": test_loopback();
      "reset_link": test_reset(1, 0);
      "reset_east": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "burst_next_held", "burst_next_race", "burst_paused", "burst_silent", "burst_grant_end",
      "burst_retry_grant_end", "burst_retry_close", "burst_clear_queued", "burst_clear_closed",
      "burst_east_reset", "burst_link_reset", "burst_zero_length", "burst_two_in_flight",
      "burst_replaced", "burst_zero_behind_data", "burst_tx_held", "burst_close_tie", "burst_partition_busy",
      "long_grant": test_burst(test_name);
      "link_power": test_link_power();
      "sel_east_reset": test_sel_east_reset();
      "sel_bridge_stall": test_sel_bridge_stall();
      "ep0_stall_order": test_ep0_stall_order();
      "scan_shift_idle": test_scan_shift_idle();
      "descriptor_high": test_descriptor_high();
      "boundaries": begin
        power_up();
        boundary_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
