// Memory clock gate testbench

`timescale 1ns / 1ps

// Base size unless a size file came first
`ifndef CORNICE_BENCH_TOP
`define CORNICE_BENCH_TOP cornice
`endif

module gating_tb;

  import cornice_reference::*;

  localparam longint LINK_RESET_CYCLES = 16;
  localparam longint EAST_RESET_CYCLES = 32;

  // Ports may still move for a few cycles after a reset falls, and the east
  // domain stays in reset for eight east cycles after the later release.
  localparam longint LINK_WINDOW = 5;
  localparam longint EAST_WINDOW = 17;
  localparam longint EAST_TAIL = 24;

  // Withhold the last beat of IN packets this long before an east reset, so
  // that every IN packet either committed well before it or is cut by it.
  localparam longint RESET_NOTICE = 120;

  localparam int GRANT = 2;
  localparam longint SETTLE_CYCLES = 400;
  localparam int ODD_COUNT = 19;

  localparam int LENGTHS_MIXED = 0;
  localparam int LENGTHS_ODD = 1;
  localparam int LENGTHS_FULL = 2;

  localparam int HOST_IDLE = 0;
  localparam int HOST_BURST = 1;
  localparam int HOST_WAIT = 2;

  localparam int SEND_CREDIT = 1;
  localparam int SEND_DATA = 2;
  localparam int SEND_CONFIG = 3;

  // Configuration descriptor of one interface per partition, at word 20 behind directory entry 8
  localparam int CONFIGURATION_VALUE = 1;
  localparam int DESCRIPTOR_FIRST = 8;
  localparam int DESCRIPTOR_WORDS = 14;

  // Enumerate this many cycles after the last CONFIG beat, because a read of a word that is being
  // written may return either value
  localparam longint CONFIG_SETTLE = 100;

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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) link_clk = ~link_clk;
    end
  end

  // Run state
  string test_name = "east_stall";
  int errors = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h2F6B_1D35;
  bit finished = 1'b0;
  int epoch = 0;
  int length_mode = LENGTHS_MIXED;
  longint report_every = 5000;

  // Traffic targets, per epoch
  int out_target[OUT_ENDPOINTS + 1] = '{default: 0};
  int in_target[IN_ENDPOINTS + 1] = '{default: 0};

  // Stall settings and state
  int tx_stall_percent = 0;
  int east_stall_percent = 0;
  int east_gap_percent = 0;
  int tx_stall_left = 0;
  int east_stall_left = 0;
  int tx_stall_at = -1;
  int east_stall_at = -1;
  int east_stall_count = 0;
  int tx_stall_count = 0;
  bit stalls_on = 1'b1;

  // Host OUT state
  int out_next_send[OUT_ENDPOINTS + 1] = '{default: 0};
  int out_highest[OUT_ENDPOINTS + 1] = '{default: 0};
  int out_accepted[OUT_ENDPOINTS + 1] = '{default: 0};
  int out_limit[OUT_ENDPOINTS + 1] = '{default: SLOTS};
  int out_outstanding[OUT_ENDPOINTS + 1] = '{default: 0};
  bit out_rewind[OUT_ENDPOINTS + 1] = '{default: 1'b0};
  bit out_wait[OUT_ENDPOINTS + 1] = '{default: 1'b0};
  int out_nrdys = 0;
  int out_retries = 0;
  int out_erdys = 0;

  // Host IN state
  int in_next[IN_ENDPOINTS + 1] = '{default: 0};
  int in_state[IN_ENDPOINTS + 1] = '{default: HOST_IDLE};
  int in_remaining[IN_ENDPOINTS + 1] = '{default: 0};
  bit in_ack_due[IN_ENDPOINTS + 1] = '{default: 1'b0};
  int in_nrdys = 0;
  int in_erdys = 0;
  int in_received = 0;

  // Host link ports
  bit host_alive = 1'b0;

  // Enumeration: descriptors loaded by the bridge, then SET_CONFIGURATION before any data
  bit descriptors_loaded = 1'b0;
  longint descriptors_at = 0;
  bit descriptors_owed = 1'b0;
  bit configured = 1'b0;
  bit setup_sent = 1'b0;
  word_list rx_words;
  int rx_position = 0;
  bit rx_busy = 1'b0;
  int out_turn = 0;
  int in_turn = 0;
  word_list tx_words;
  bit tx_hold_valid = 1'b0;
  logic [15:0] tx_hold_data = '0;
  logic tx_hold_last = 1'b0;

  // Bridge transmit
  bit bridge_alive = 1'b0;
  bit in_last_hold = 1'b0;
  logic [127:0] east_beats[$];
  int east_position = 0;
  bit east_busy = 1'b0;
  int east_kind = 0;
  int east_endpoint = 0;
  int east_count = 0;
  int east_index = 0;
  int credit_owed[OUT_ENDPOINTS + 1] = '{default: 0};
  int credit_given[OUT_ENDPOINTS + 1] = '{default: 0};
  int in_sent[IN_ENDPOINTS + 1] = '{default: 0};
  int in_done[IN_ENDPOINTS + 1] = '{default: 0};
  int in_credit[IN_ENDPOINTS + 1] = '{default: 0};
  int credit_turn = 0;
  int data_turn = 0;

  // Bridge receive
  bit out_receiving = 1'b0;
  int out_rx_endpoint = 0;
  int out_rx_count = 0;
  int out_rx_beats_left = 0;
  int out_rx_beat = 0;
  byte_list out_rx_bytes;
  int out_delivered[OUT_ENDPOINTS + 1] = '{default: 0};
  bit loss_allowed[OUT_ENDPOINTS + 1] = '{default: 1'b0};
  bit partition_lost[PARTITIONS] = '{default: 1'b0};
  int out_total = 0;
  int out_lost = 0;
  int out_dropped = 0;
  int in_dropped = 0;
  bit east_hold_valid = 1'b0;
  logic [127:0] east_hold_data = '0;
  logic east_hold_last = 1'b0;

  // East outputs as they were before the link edge. east_clk_out comes from
  // a link_clk flop, so at its edge the east flops have already updated.
  logic snap_tx_valid = 1'b0;
  logic snap_tx_last = 1'b0;
  logic [127:0] snap_tx_data = '0;
  logic snap_rx_ready = 1'b0;

  // Reset plan
  longint reset_at = -1;
  bit reset_link = 1'b0;
  bit reset_east = 1'b0;
  bit reset_busy = 1'b0;

  // Report and stop
  function automatic void report_state();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_target[e] != 0 || out_highest[e] != 0) begin
        $display("  OUT %0d: sent %0d, accepted %0d of %0d, outstanding %0d, waiting %0d, delivered %0d, credits %0d",
                 e, out_highest[e], out_accepted[e], out_target[e], out_outstanding[e], out_wait[e],
                 out_delivered[e], credit_given[e]);
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_target[e] != 0 || in_sent[e] != 0) begin
        $display("  IN %0d: bridge sent %0d, host received %0d of %0d, state %0d, credits %0d",
                 e, in_done[e], in_next[e], in_target[e], in_state[e], in_credit[e]);
      end
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0d] %s: %0d OUT packets delivered, %0d IN packets received, %0d errors", cycle, test_name,
             out_total, in_received, errors);
    $display("[%0d] %s: OUT %0d NRDY %0d ERDY %0d retry, IN %0d NRDY %0d ERDY, %0d east and %0d link stalls",
             cycle, test_name, out_nrdys, out_erdys, out_retries, in_nrdys, in_erdys, east_stall_count,
             tx_stall_count);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Report a mismatch. Some simulators stop at the first $error, so the
  // state and the verdict line are printed ahead of it.
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors == 1) begin
      report_state();
      $display("BENCH FAIL");
    end
    $error("%s: %s", test_name, message);
    if (errors >= 10) begin
      finish_run();
    end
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

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int hash(int a, int b, int c);
    int unsigned value;
    value = a * 32'h2545_F491 + b * 32'h9E37_79B9 + c * 32'h6C8E_9CF5;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return int'(value & 32'h7FFF_FFFF);
  endfunction

  // Packet lengths
  function automatic int odd_length(int position);
    if (position < 17) begin
      return position + 1;
    end
    return (position == 17) ? 1023 : 1024;
  endfunction

  function automatic int pick_length(int stream, int index);
    int value;
    if (length_mode == LENGTHS_ODD) begin
      return odd_length((index + 7 * stream) % ODD_COUNT);
    end
    value = hash(stream, index, 5);
    if (length_mode == LENGTHS_FULL) begin
      return (value % 5 == 0) ? 1 + (value >> 4) % 1024 : 1024;
    end
    case (value % 4)
      0, 1: return 1024;
      2: return 1 + (value >> 4) % 64;
      default: return 1 + (value >> 4) % 1024;
    endcase
  endfunction

  function automatic payload_id out_id(int e, int index);
    payload_id id;
    id.stream = e + 32 * epoch;
    id.index = index;
    id.length = pick_length(id.stream, index);
    return id;
  endfunction

  function automatic payload_id in_id(int e, int index);
    payload_id id;
    id.stream = 1000 + e + 32 * epoch;
    id.index = index;
    id.length = pick_length(id.stream, index);
    return id;
  endfunction

  // Mostly short stalls, one in five long
  function automatic int stall_length();
    return chance(20) ? pick(40, 250) : pick(1, 10);
  endfunction

  function automatic string byte_difference(byte_list got, byte_list expected);
    if (got.size() != expected.size()) begin
      return $sformatf("%0d bytes, expected %0d", got.size(), expected.size());
    end
    foreach (got[i]) begin
      if (got[i] != expected[i]) begin
        return $sformatf("byte %0d of %0d is %h, expected %h", i, got.size(), got[i], expected[i]);
      end
    end
    return "";
  endfunction

  function automatic string word_difference(word_list got, word_list expected);
    if (got.size() != expected.size()) begin
      return $sformatf("%0d words, expected %0d", got.size(), expected.size());
    end
    foreach (got[i]) begin
      if (got[i] !== expected[i]) begin
        return $sformatf("word %0d of %0d is %h, expected %h", i, got.size(), got[i], expected[i]);
      end
    end
    return "";
  endfunction

  // Reset windows, where a port must be still
  function automatic longint release_cycle();
    return reset_at + (reset_east ? EAST_RESET_CYCLES : LINK_RESET_CYCLES);
  endfunction

  function automatic bit link_quiet();
    return reset_at >= 0 && reset_link && cycle > reset_at + LINK_WINDOW && cycle <= reset_at + LINK_RESET_CYCLES;
  endfunction

  function automatic bit east_quiet();
    return reset_at >= 0 && cycle > reset_at + EAST_WINDOW && cycle <= release_cycle() + EAST_TAIL;
  endfunction

  // Link side, on every link edge
  always @(posedge link_clk) begin
    cycle++;
    snap_tx_valid = east_tx_valid;
    snap_tx_last = east_tx_last;
    snap_tx_data = east_tx_data;
    snap_rx_ready = east_rx_ready;
    if (!finished) begin
      reset_step();
      link_step();
      if (cycle % report_every == 0) begin
        $display("[%0d] %s: %0d OUT packets delivered, %0d IN packets received", cycle, test_name, out_total,
                 in_received);
      end
    end
  end

  function automatic void link_step();
    bit rx_transfer;
    bit tx_transfer;
    rx_transfer = link_rx_valid && (link_rx_ready === 1'b1);
    tx_transfer = (link_tx_valid === 1'b1) && link_tx_ready;

    // Check that the link ports are still in reset
    if (link_quiet()) begin
      if (link_rx_ready === 1'b1) fail("link_rx_ready high during link reset");
      if (link_tx_valid === 1'b1) fail("link_tx_valid high during link reset");
    end
    if (!host_alive) begin
      return;
    end

    // Check that link_tx holds an offered word
    if (tx_hold_valid &&
        (link_tx_valid !== 1'b1 || link_tx_data !== tx_hold_data || link_tx_last !== tx_hold_last)) begin
      fail("link_tx dropped or changed a word before it was taken");
    end
    tx_hold_valid = (link_tx_valid === 1'b1) && !link_tx_ready;
    tx_hold_data = link_tx_data;
    tx_hold_last = link_tx_last;

    if (rx_transfer) begin
      host_word_accepted();
    end
    if (tx_transfer) begin
      host_word_received(link_tx_data, link_tx_last);
    end
    host_drive();
  endfunction

  // Host transmit
  function automatic void start_packet(word_list words);
    rx_words = words;
    rx_position = 0;
    rx_busy = 1'b1;
  endfunction

  function automatic void host_word_accepted();
    rx_position++;
    if (rx_position >= rx_words.size()) begin
      rx_busy = 1'b0;
    end
  endfunction

  function automatic void host_drive();
    if (!rx_busy) begin
      host_select();
    end
    link_rx_valid <= rx_busy;
    link_rx_data <= rx_busy ? rx_words[rx_position] : 16'd0;
    link_rx_last <= rx_busy && (rx_position == rx_words.size() - 1);
    link_tx_ready <= tx_ready_next();
  endfunction

  function automatic bit tx_ready_next();
    if (tx_stall_left > 0) begin
      tx_stall_left--;
      return 1'b0;
    end
    if (stalls_on && tx_stall_percent != 0 && chance(tx_stall_percent)) begin
      tx_stall_left = stall_length() - 1;
      tx_stall_count++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // IN requests and acknowledgments go ahead of OUT data, once the device is configured
  function automatic void host_select();
    if (!configured) begin
      if (descriptors_loaded && cycle >= descriptors_at + CONFIG_SETTLE && !setup_sent) begin
        link_header header;
        header = make_header(TYPE_SETUP, 0, 0, 0, 0, 0);
        header.request = {16'd0, 16'd0, 16'(CONFIGURATION_VALUE), 8'd9, 8'h00};
        start_packet(header_words(header));
        setup_sent = 1'b1;
      end
      return;
    end
    for (int k = 0; k < IN_ENDPOINTS; k++) begin
      int e;
      e = (in_turn + k) % IN_ENDPOINTS + 1;
      if (in_state[e] == HOST_IDLE && in_next[e] < in_target[e]) begin
        send_request(e);
        in_turn = e % IN_ENDPOINTS;
        return;
      end
      if (in_ack_due[e]) begin
        send_ack(e);
        return;
      end
    end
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

  function automatic void send_request(int e);
    int grant;
    grant = in_target[e] - in_next[e];
    if (grant > GRANT) begin
      grant = GRANT;
    end
    start_packet(header_words(make_header(TYPE_ACK, e, 1, in_next[e], grant, 0)));
    in_state[e] = HOST_BURST;
    in_remaining[e] = grant;
    in_ack_due[e] = 1'b0;
  endfunction

  function automatic void send_ack(int e);
    start_packet(header_words(make_header(TYPE_ACK, e, 1, in_next[e], 0, 0)));
    in_ack_due[e] = 1'b0;
  endfunction

  function automatic bit out_can_send(int e);
    return !out_wait[e] && !out_rewind[e] && out_outstanding[e] < SLOTS && out_next_send[e] < out_limit[e] &&
           out_next_send[e] < out_target[e];
  endfunction

  function automatic void send_out(int e);
    payload_id id;
    link_header header;
    id = out_id(e, out_next_send[e]);
    header = make_header(TYPE_DP, e, 0, out_next_send[e], 0, 0);
    header.length = id.length;
    start_packet(data_packet(header, make_payload(id), 0));
    out_next_send[e]++;
    if (out_next_send[e] > out_highest[e]) begin
      out_highest[e] = out_next_send[e];
    end
    out_outstanding[e]++;
  endfunction

  // Host receive, with a long stall at one word of each packet and at some packet ends
  function automatic void host_word_received(logic [15:0] data, logic last);
    tx_words.push_back(data);
    if (stalls_on && tx_stall_percent != 0) begin
      if (tx_words.size() == 1) begin
        tx_stall_at = pick(1, 300);
      end
      if (tx_words.size() == tx_stall_at || (last && chance(30))) begin
        tx_stall_left = pick(20, 200);
        tx_stall_count++;
      end
    end
    if (last) begin
      host_packet(tx_words);
      tx_words.delete();
    end
  endfunction

  function automatic void host_packet(word_list words);
    link_header header;
    if (words.size() < 6) begin
      fail($sformatf("link_tx packet of %0d words", words.size()));
      return;
    end
    header = parse_header(words);
    if (header.kind == TYPE_DP) begin
      if (header.dir != 1 || header.endpoint < 1 || header.endpoint > IN_ENDPOINTS) begin
        fail($sformatf("data packet on endpoint %0d dir %0d", header.endpoint, header.dir));
        return;
      end
      in_data(header, words);
      return;
    end
    if (words.size() != 6 || header.length != 0 || header.request != 0 || header.eob != 0) begin
      fail($sformatf("type %0d packet on endpoint %0d dir %0d of %0d words with unused fields set", header.kind,
                     header.endpoint, header.dir, words.size()));
      return;
    end
    if (header.endpoint == 0 && header.dir == 0 && setup_sent && !configured) begin
      if (header.kind != TYPE_ACK) fail($sformatf("SET_CONFIGURATION answered type %0d", header.kind));
      configured = header.kind == TYPE_ACK;
      $display("[%0d] %s: configuration %0d selected", cycle, test_name, CONFIGURATION_VALUE);
    end else if (header.dir == 0 && header.endpoint >= 1 && header.endpoint <= OUT_ENDPOINTS) begin
      out_reply(header);
    end else if (header.dir == 1 && header.endpoint >= 1 && header.endpoint <= IN_ENDPOINTS) begin
      in_reply(header);
    end else begin
      fail($sformatf("type %0d packet on endpoint %0d dir %0d", header.kind, header.endpoint, header.dir));
    end
  endfunction

  // OUT answers come in the order the packets were sent
  function automatic void out_reply(link_header header);
    int e;
    e = header.endpoint;
    case (header.kind)
      TYPE_ERDY: begin
        if (!out_wait[e]) fail($sformatf("OUT %0d: ERDY without an NRDY before it", e));
        if (header.seq != (out_accepted[e] & 31) || header.nump != 2 || header.retry != 0) begin
          fail($sformatf("OUT %0d: ERDY seq %0d nump %0d, expected seq %0d nump 2", e, header.seq, header.nump,
                         out_accepted[e] & 31));
        end
        out_wait[e] = 1'b0;
        out_limit[e] = out_accepted[e] + SLOTS;
        out_erdys++;
      end
      TYPE_ACK, TYPE_NRDY: begin
        if (out_outstanding[e] == 0) begin
          fail($sformatf("OUT %0d: type %0d answer with no packet outstanding", e, header.kind));
          return;
        end
        out_outstanding[e]--;
        if (header.kind == TYPE_NRDY) begin
          out_wait[e] = 1'b1;
          out_rewind[e] = 1'b1;
          out_nrdys++;
        end else if (header.retry == 0) begin
          if (header.seq != ((out_accepted[e] + 1) & 31) || header.nump < 1 || header.nump > SLOTS) begin
            fail($sformatf("OUT %0d: ACK seq %0d nump %0d, expected seq %0d", e, header.seq, header.nump,
                           (out_accepted[e] + 1) & 31));
          end
          out_accepted[e]++;
          out_limit[e] = out_accepted[e] + header.nump;
        end else begin
          if (header.seq != (out_accepted[e] & 31)) begin
            fail($sformatf("OUT %0d: retry ACK seq %0d, expected %0d", e, header.seq, out_accepted[e] & 31));
          end
          out_rewind[e] = 1'b1;
          out_retries++;
        end
      end
      default: fail($sformatf("OUT %0d: reply type %0d", e, header.kind));
    endcase

    // Send again from the first packet not accepted
    if (out_outstanding[e] == 0 && out_rewind[e]) begin
      out_next_send[e] = out_accepted[e];
      out_rewind[e] = 1'b0;
    end
  endfunction

  function automatic void in_reply(link_header header);
    int e;
    e = header.endpoint;
    case (header.kind)
      TYPE_NRDY: begin
        if (in_state[e] != HOST_BURST) fail($sformatf("IN %0d: NRDY outside a burst", e));
        in_state[e] = HOST_WAIT;
        in_nrdys++;
      end
      TYPE_ERDY: begin
        if (in_state[e] != HOST_WAIT) fail($sformatf("IN %0d: ERDY without an NRDY before it", e));
        if (header.seq != (in_next[e] & 31)) begin
          fail($sformatf("IN %0d: ERDY seq %0d, expected %0d", e, header.seq, in_next[e] & 31));
        end
        in_state[e] = HOST_IDLE;
        in_erdys++;
      end
      default: fail($sformatf("IN %0d: reply type %0d", e, header.kind));
    endcase
  endfunction

  function automatic void in_data(link_header header, word_list words);
    int e;
    payload_id id;
    link_header expected;
    string difference;
    e = header.endpoint;
    if (in_state[e] != HOST_BURST) begin
      fail($sformatf("IN %0d: data packet seq %0d outside a burst", e, header.seq));
    end
    if (in_next[e] >= in_done[e]) begin
      fail($sformatf("IN %0d: data packet seq %0d before the bridge sent packet %0d", e, header.seq, in_next[e]));
    end
    id = in_id(e, in_next[e]);
    expected = make_header(TYPE_DP, e, 1, in_next[e], 0, 0);
    expected.length = id.length;
    difference = word_difference(words, data_packet(expected, make_payload(id), 0));
    if (difference != "") begin
      fail($sformatf("IN %0d packet %0d (%0d bytes, seq %0d) at link_tx: %s; header seq %0d length %0d", e,
                     in_next[e], id.length, in_next[e] & 31, difference, header.seq, header.length));
    end
    in_next[e]++;
    in_received++;
    in_remaining[e]--;
    in_ack_due[e] = 1'b1;
    if (in_remaining[e] <= 0) begin
      in_state[e] = HOST_IDLE;
    end
  endfunction

  // Bridge, on the forwarded east clock with values from before the edge
  always @(posedge east_clk_out) begin
    if (!finished) begin
      bridge_step();
    end
  end

  function automatic void bridge_step();
    bit rx_transfer;
    bit tx_transfer;
    rx_transfer = east_rx_valid && (snap_rx_ready === 1'b1);
    tx_transfer = (snap_tx_valid === 1'b1) && east_tx_ready;

    // Check that the east ports are still in reset
    if (east_quiet()) begin
      if (snap_rx_ready === 1'b1) fail("east_rx_ready high during east reset");
      if (snap_tx_valid === 1'b1) fail("east_tx_valid high during east reset");
    end
    if (!bridge_alive) begin
      return;
    end

    // Check that east_tx holds an offered beat
    if (east_hold_valid &&
        (snap_tx_valid !== 1'b1 || snap_tx_data !== east_hold_data || snap_tx_last !== east_hold_last)) begin
      fail("east_tx dropped or changed a beat before it was taken");
    end
    east_hold_valid = (snap_tx_valid === 1'b1) && !east_tx_ready;
    east_hold_data = snap_tx_data;
    east_hold_last = snap_tx_last;

    if (rx_transfer) begin
      bridge_beat_sent();
    end
    if (tx_transfer) begin
      bridge_beat_received(snap_tx_data, snap_tx_last);
    end
    bridge_drive(rx_transfer);
  endfunction

  function automatic logic [127:0] east_descriptor(int kind, int endpoint, int dir, int count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(kind);
    beat[7:4] = 4'(endpoint);
    beat[8] = 1'(dir);
    beat[26:16] = 11'(count);
    return beat;
  endfunction

  function automatic void bridge_beat_sent();
    east_position++;
    if (east_position < east_beats.size()) begin
      return;
    end
    east_busy = 1'b0;
    if (east_kind == SEND_CONFIG) begin
      descriptors_loaded = 1'b1;
      descriptors_at = cycle;
    end else if (east_kind == SEND_CREDIT) begin
      credit_given[east_endpoint] += east_count;
    end else begin
      in_done[east_endpoint] = east_index + 1;
    end
  endfunction

  // Directory entry 8 and the first words of the configuration descriptor: bLength 9, type 2,
  // wTotalLength 9, four interfaces, the configuration value and bmAttributes 0x80
  function automatic void descriptor_beats();
    logic [63:0] words[DESCRIPTOR_WORDS];
    logic [127:0] beat;
    foreach (words[k]) words[k] = '0;
    words[0] = {39'd0, 9'd20, 16'd9};
    words[12] = {8'h80, 8'd0, 8'(CONFIGURATION_VALUE), 8'd4, 8'd0, 8'd9, 8'd2, 8'd9};
    words[13] = 64'd50;
    beat = '0;
    beat[3:0] = 4'(KIND_CONFIG);
    beat[26:16] = 11'(8 * DESCRIPTOR_WORDS);
    beat[40:32] = 9'(DESCRIPTOR_FIRST);
    east_beats.delete();
    east_beats.push_back(beat);
    for (int k = 0; k < DESCRIPTOR_WORDS; k += 2) east_beats.push_back({words[k + 1], words[k]});
  endfunction

  // Descriptors go first, then OUT credits, then IN data against the device's credits
  function automatic bit bridge_select();
    if (descriptors_owed) begin
      descriptor_beats();
      east_kind = SEND_CONFIG;
      descriptors_owed = 1'b0;
      return 1'b1;
    end
    for (int k = 0; k < OUT_ENDPOINTS; k++) begin
      int e;
      e = (credit_turn + k) % OUT_ENDPOINTS + 1;
      if (credit_owed[e] > 0) begin
        east_beats.delete();
        east_beats.push_back(east_descriptor(KIND_CREDIT, e, 0, credit_owed[e]));
        east_kind = SEND_CREDIT;
        east_endpoint = e;
        east_count = credit_owed[e];
        credit_owed[e] = 0;
        credit_turn = e % OUT_ENDPOINTS;
        return 1'b1;
      end
    end
    for (int k = 0; k < IN_ENDPOINTS; k++) begin
      int e;
      e = (data_turn + k) % IN_ENDPOINTS + 1;
      if (in_credit[e] > 0 && in_sent[e] < in_target[e]) begin
        payload_id id;
        byte_list payload;
        id = in_id(e, in_sent[e]);
        payload = make_payload(id);
        east_beats.delete();
        east_beats.push_back(east_descriptor(KIND_DATA, e, 1, id.length));
        for (int b = 0; b < id.length; b += 16) begin
          logic [127:0] beat;
          beat = '0;
          for (int i = 0; i < 16 && b + i < id.length; i++) begin
            beat[8 * i +: 8] = payload[b + i];
          end
          east_beats.push_back(beat);
        end
        east_kind = SEND_DATA;
        east_endpoint = e;
        east_index = in_sent[e];
        in_sent[e]++;
        in_credit[e]--;
        data_turn = e % IN_ENDPOINTS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void bridge_drive(bit rx_transfer);
    bit present;
    if (!east_busy && (rx_transfer || !east_rx_valid)) begin
      if (east_gap_percent == 0 || !chance(east_gap_percent)) begin
        east_position = 0;
        east_busy = bridge_select();
      end
    end

    // Change the offered beat only once it has been taken
    present = east_busy;
    if (east_busy && (rx_transfer || !east_rx_valid)) begin
      if (east_position != 0 && east_gap_percent != 0 && chance(east_gap_percent)) begin
        present = 1'b0;
      end
      if (in_last_hold && east_kind == SEND_DATA && east_position == east_beats.size() - 1 && east_position != 0) begin
        present = 1'b0;
      end
    end else if (east_busy) begin
      present = 1'b1;
    end
    east_rx_valid <= present;
    east_rx_data <= east_busy ? east_beats[east_position] : '0;
    east_rx_last <= east_busy && (east_position == east_beats.size() - 1);
    east_tx_ready <= east_ready_next();
  endfunction

  function automatic bit east_ready_next();
    if (east_stall_left > 0) begin
      east_stall_left--;
      return 1'b0;
    end
    if (stalls_on && east_stall_percent != 0 && chance(east_stall_percent)) begin
      east_stall_left = stall_length() - 1;
      east_stall_count++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stall once at a chosen beat of each OUT packet, from just after the descriptor to just after the last beat
  function automatic void east_packet_stall();
    if (stalls_on && east_stall_percent != 0 && out_rx_beat == east_stall_at) begin
      east_stall_left = pick(20, 150);
      east_stall_count++;
    end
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
        end
      end
      out_rx_beats_left--;
      out_rx_beat++;
      east_packet_stall();
      if (out_rx_beats_left == 0) begin
        if (!last) fail($sformatf("east_tx OUT %0d packet without last on its final beat", out_rx_endpoint));
        out_receiving = 1'b0;
        finish_out();
      end else if (last) begin
        fail($sformatf("east_tx OUT %0d packet of %0d bytes ended early", out_rx_endpoint, out_rx_count));
        out_receiving = 1'b0;
      end
      return;
    end
    kind = int'(data[3:0]);
    e = int'(data[7:4]);
    dir = int'(data[8]);
    count = int'(data[26:16]);
    if (kind == KIND_CREDIT && dir == 1) begin
      if (!last) fail("east_tx IN credit without last");
      if (e < 1 || e > IN_ENDPOINTS) begin
        fail($sformatf("east_tx IN credit for endpoint %0d", e));
        return;
      end
      in_credit[e] += count;
      if (in_credit[e] > SLOTS) fail($sformatf("IN %0d: bridge holds %0d credits", e, in_credit[e]));
    end else if (kind == KIND_DATA && dir == 0) begin
      if (e < 1 || e > OUT_ENDPOINTS) begin
        fail($sformatf("east_tx OUT data for endpoint %0d", e));
        return;
      end
      if (credit_given[e] <= 0) fail($sformatf("OUT %0d: data sent without a credit", e));
      credit_given[e]--;
      out_rx_endpoint = e;
      out_rx_count = count;
      out_rx_beats_left = (count + 15) / 16;
      out_rx_beat = 0;
      out_rx_bytes.delete();
      east_stall_at = pick(0, out_rx_beats_left);
      east_packet_stall();
      if (out_rx_beats_left == 0) begin
        if (!last) fail($sformatf("east_tx empty OUT %0d packet without last", e));
        finish_out();
      end else if (last) begin
        fail($sformatf("east_tx OUT %0d descriptor with last", e));
      end else begin
        out_receiving = 1'b1;
      end
    end else begin
      fail($sformatf("east_tx packet kind %0d dir %0d endpoint %0d", kind, dir, e));
    end
  endfunction

  // Compare with the next packet of the endpoint. After an east reset, the
  // packet whose tail was in flight may be lost, once per partition.
  function automatic void finish_out();
    int e;
    int p;
    string difference;
    e = out_rx_endpoint;
    p = out_partition(e);
    difference = byte_difference(out_rx_bytes, make_payload(out_id(e, out_delivered[e])));
    if (difference != "" && loss_allowed[e] && !partition_lost[p] &&
        byte_difference(out_rx_bytes, make_payload(out_id(e, out_delivered[e] + 1))) == "") begin
      $display("[%0d] OUT %0d: packet %0d lost at the east reset", cycle, e, out_delivered[e]);
      partition_lost[p] = 1'b1;
      out_lost++;
      out_delivered[e]++;
      difference = "";
    end
    if (difference != "") begin
      fail($sformatf("OUT %0d packet %0d (%0d bytes) at east_tx: %s", e, out_delivered[e],
                     out_id(e, out_delivered[e]).length, difference));
    end
    if (out_delivered[e] >= out_highest[e]) begin
      fail($sformatf("OUT %0d: packet %0d delivered before the host sent it", e, out_delivered[e]));
    end
    loss_allowed[e] = 1'b0;
    out_delivered[e]++;
    out_total++;
    credit_owed[e]++;
  endfunction

  // Resets
  function automatic void bridge_reset();
    if (east_busy && east_kind == SEND_DATA) begin
      in_sent[east_endpoint] = east_index;
    end
    if (east_busy && east_kind == SEND_CONFIG) begin
      descriptors_owed = 1'b1;
    end
    east_busy = 1'b0;
    east_hold_valid = 1'b0;
    out_receiving = 1'b0;
    bridge_alive = 1'b0;
    east_stall_left = 0;
    east_rx_valid <= 1'b0;
    east_rx_last <= 1'b0;
    east_tx_ready <= 1'b1;
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      credit_given[e] = 0;
      credit_owed[e] = SLOTS;
      loss_allowed[e] = out_delivered[e] < out_highest[e];
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      in_credit[e] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_lost[p] = 1'b0;
    end
  endfunction

  // A link reset starts every endpoint afresh with new payloads
  function automatic void host_reset();
    host_alive = 1'b0;
    configured = 1'b0;
    setup_sent = 1'b0;
    rx_busy = 1'b0;
    tx_words.delete();
    tx_hold_valid = 1'b0;
    tx_stall_left = 0;
    link_rx_valid <= 1'b0;
    link_rx_last <= 1'b0;
    link_tx_ready <= 1'b1;
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_accepted[e] > out_delivered[e]) begin
        out_dropped += out_accepted[e] - out_delivered[e];
      end
      out_target[e] = 0;
      out_next_send[e] = 0;
      out_highest[e] = 0;
      out_accepted[e] = 0;
      out_limit[e] = SLOTS;
      out_outstanding[e] = 0;
      out_rewind[e] = 1'b0;
      out_wait[e] = 1'b0;
      out_delivered[e] = 0;
      loss_allowed[e] = 1'b0;
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      in_dropped += in_done[e] - in_next[e];
      in_target[e] = 0;
      in_next[e] = 0;
      in_state[e] = HOST_IDLE;
      in_remaining[e] = 0;
      in_ack_due[e] = 1'b0;
      in_sent[e] = 0;
      in_done[e] = 0;
    end
    epoch++;
  endfunction

  function automatic string in_flight();
    return $sformatf("link_rx word %0d of %0d, east_tx OUT %0d with %0d beats left, east_rx beat %0d of %0d",
                     rx_busy ? rx_position : 0, rx_busy ? rx_words.size() : 0, out_receiving ? out_rx_endpoint : 0,
                     out_receiving ? out_rx_beats_left : 0, east_busy ? east_position : 0,
                     east_busy ? east_beats.size() : 0);
  endfunction

  function automatic void reset_step();
    if (reset_at < 0) begin
      return;
    end
    if (cycle == reset_at) begin
      $display("[%0d] %s: link reset %0d, east reset %0d; %s", cycle, test_name, reset_link, reset_east,
               in_flight());
      if (reset_link) link_rst_n <= 1'b0;
      if (reset_east) east_rst_n <= 1'b0;
      bridge_reset();
      if (reset_link) host_reset();
    end
    if (reset_link && cycle == reset_at + LINK_RESET_CYCLES) begin
      link_rst_n <= 1'b1;
    end
    if (reset_east && cycle == reset_at + EAST_RESET_CYCLES) begin
      east_rst_n <= 1'b1;
    end
    if (reset_link && cycle == reset_at + LINK_RESET_CYCLES + 1) begin
      host_alive = 1'b1;
    end
    if (cycle == release_cycle() + 1) begin
      bridge_alive = 1'b1;
      in_last_hold = 1'b0;
    end
    if (cycle >= release_cycle() + EAST_TAIL) begin
      reset_at = -1;
      reset_busy = 1'b0;
    end
  endfunction

  task automatic wait_cycles(longint count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic pulse_reset(bit link, bit east);
    reset_link = link;
    reset_east = east;
    in_last_hold = 1'b1;
    reset_busy = 1'b1;
    reset_at = cycle + RESET_NOTICE;
    wait (!reset_busy);
    $display("[%0d] %s: out of reset", cycle, test_name);
  endtask

  task automatic power_up();
    reset_link = 1'b1;
    reset_east = 1'b1;
    reset_busy = 1'b1;
    reset_at = cycle + 4;
    descriptors_owed = 1'b1;
    wait (!reset_busy);
    $display("[%0d] %s: out of reset", cycle, test_name);
  endtask

  // Completion
  function automatic bit traffic_done();
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_accepted[e] < out_target[e] || out_outstanding[e] != 0 || out_delivered[e] < out_accepted[e]) begin
        return 1'b0;
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_next[e] < in_target[e] || in_ack_due[e] || in_state[e] != HOST_IDLE) begin
        return 1'b0;
      end
    end
    return !rx_busy;
  endfunction

  task automatic wait_done(string label, longint limit);
    longint start;
    start = cycle;
    wait_cycles(2);
    while (!traffic_done() && !finished) begin
      @(posedge link_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not finish within %0d cycles", label, limit));
        finish_run();
      end
    end
    $display("[%0d] %s: %s complete, %0d OUT packets delivered, %0d IN packets received", cycle, test_name, label,
             out_total, in_received);
  endtask

  // Once idle and unstalled, every IN slot is free again and credited to the bridge
  task automatic settle_and_check();
    stalls_on = 1'b0;
    wait (tx_stall_left == 0 && east_stall_left == 0);
    wait_cycles(SETTLE_CYCLES);
    for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
      if (out_delivered[e] != out_accepted[e]) begin
        fail($sformatf("OUT %0d: %0d packets delivered, %0d accepted", e, out_delivered[e], out_accepted[e]));
      end
    end
    for (int e = 1; e <= IN_ENDPOINTS; e++) begin
      if (in_target[e] != 0 && in_credit[e] != SLOTS) begin
        fail($sformatf("IN %0d: bridge holds %0d credits after every packet was acknowledged", e, in_credit[e]));
      end
    end
    stalls_on = 1'b1;
  endtask

  function automatic void set_out(int e, int count);
    out_target[e] = out_accepted[e] + count;
  endfunction

  function automatic void set_in(int e, int count);
    in_target[e] = in_next[e] + count;
  endfunction

  // Tests
  task automatic test_east_stall();
    int endpoints[8] = '{1, 2, 3, 5, 7, 8, 10, 12};
    foreach (endpoints[k]) endpoints[k] = out_sized(endpoints[k]);
    east_stall_percent = 8;
    power_up();
    foreach (endpoints[k]) set_out(endpoints[k], 14);
    wait_done("OUT traffic with east_tx stalls", 300000);
    settle_and_check();
  endtask

  task automatic test_link_stall();
    tx_stall_percent = 6;
    east_gap_percent = 10;
    power_up();
    for (int e = 1; e <= IN_ENDPOINTS; e++) set_in(e, 12);
    wait_done("IN traffic with link_tx stalls", 300000);
    settle_and_check();
  endtask

  // Two passes of the odd number of lengths put each length in both slots
  task automatic test_odd_lengths();
    int out_endpoints[4] = '{1, 5, 9, 12};
    int in_endpoints[4] = '{1, 4, 6, 7};
    foreach (out_endpoints[k]) out_endpoints[k] = out_sized(out_endpoints[k]);
    length_mode = LENGTHS_ODD;
    tx_stall_percent = 2;
    east_stall_percent = 2;
    power_up();
    foreach (out_endpoints[k]) set_out(out_endpoints[k], 2 * ODD_COUNT);
    foreach (in_endpoints[k]) set_in(in_endpoints[k], 2 * ODD_COUNT);
    wait_done("odd lengths both ways", 300000);
    settle_and_check();
  endtask

  // Reset in mid-traffic, then check the first packets after it
  task automatic reset_round(bit link, bit east, int delay);
    int out_endpoints[4] = '{1, 4, 7, 11};
    int in_endpoints[4] = '{2, 3, 6, 8};
    foreach (out_endpoints[k]) out_endpoints[k] = out_sized(out_endpoints[k]);
    foreach (out_endpoints[k]) set_out(out_endpoints[k], 8);
    foreach (in_endpoints[k]) set_in(in_endpoints[k], 8);
    wait_cycles(longint'(delay));

    // Time an east reset to land while an OUT packet drains
    if (east) begin
      longint give_up;
      give_up = cycle + 4000;
      while (!(out_receiving && out_rx_beats_left > 40) && cycle < give_up) @(posedge link_clk);
    end
    pulse_reset(link, east);
    if (link) begin
      foreach (out_endpoints[k]) set_out(out_endpoints[k], 4);
      foreach (in_endpoints[k]) set_in(in_endpoints[k], 4);
    end
    wait_done($sformatf("traffic after link reset %0d east reset %0d", link, east), 120000);
    settle_and_check();
  endtask

  task automatic test_reset_mid();
    tx_stall_percent = 2;
    east_stall_percent = 3;
    east_gap_percent = 5;
    power_up();
    for (int round = 0; round < 2; round++) begin
      reset_round(1, 0, pick(600, 3000));
      reset_round(0, 1, pick(600, 3000));
      reset_round(1, 1, pick(600, 3000));
    end
    $display("[%0d] %s: %0d OUT packets lost at east resets, %0d OUT and %0d IN packets dropped at link resets",
             cycle, test_name, out_lost, out_dropped, in_dropped);
  endtask

  // OUT and IN contexts of one partition busy at once
  task automatic test_both_ways();
    int out_endpoints[4] = '{4, 5, 6, 10};
    int in_endpoints[3] = '{3, 4, 7};
    foreach (out_endpoints[k]) out_endpoints[k] = out_sized(out_endpoints[k]);
    length_mode = LENGTHS_FULL;
    power_up();
    foreach (out_endpoints[k]) set_out(out_endpoints[k], 16);
    foreach (in_endpoints[k]) set_in(in_endpoints[k], 16);
    wait_done("both directions", 300000);
    settle_and_check();
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 800000;
    void'($value$plusargs("watchdog=%d", limit));
    wait_cycles(limit);
    fail($sformatf("watchdog after %0d cycles", limit));
    finish_run();
  end

  // Run the chosen test
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("[0] %s: period %0.3f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "east_stall": test_east_stall();
      "link_stall": test_link_stall();
      "odd_lengths": test_odd_lengths();
      "reset_mid": test_reset_mid();
      "both_ways": test_both_ways();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
