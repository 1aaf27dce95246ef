// Partition port testbench

`timescale 1ns / 1ps

// Base size unless a size file came first
`ifndef CORNICE_BENCH_CONTEXTS
`define CORNICE_BENCH_CONTEXTS 5
`endif
`ifndef CORNICE_BENCH_PARTITION
`define CORNICE_BENCH_PARTITION endpoint_partition
`endif

module partition_tb;

  localparam int CONTEXTS = `CORNICE_BENCH_CONTEXTS;
  localparam int KIND_DATA = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_CREDIT = 3;
  localparam int KIND_SEL = 4;
  localparam int TYPE_DP = 1;
  localparam int TYPE_ACK = 2;
  localparam int TYPE_NRDY = 3;
  localparam int TYPE_ERDY = 4;
  localparam int MAX_OUTSTANDING = 4;
  localparam int RESET_CYCLES = 40;
  localparam int WAIT_LIMIT = 2000;

  // Clocks: east_clk passes one link_clk pulse in four, as the top's clock gate does
  real period_ns = 0.825;
  logic link_clk = 1'b0;
  logic east_enable = 1'b0;
  logic [1:0] phase = 2'd0;
  wire east_clk = link_clk & east_enable;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) link_clk = ~link_clk;
    end
  end

  always @(posedge link_clk) phase <= phase + 2'd1;
  always @(negedge link_clk) east_enable <= phase == 2'd0;

  // Ports
  logic link_rst_n = 1'b0;
  logic east_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [1:0] req_kind = '0;
  logic [2:0] req_context = '0;
  logic [4:0] req_seq = '0;
  logic [4:0] req_nump = '0;
  logic req_retry = 1'b0;
  logic [10:0] req_length = '0;
  logic rxd_end = 1'b0;
  logic rxd_good = 1'b0;
  logic rsp_ready = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  wire rsp_valid;
  wire [2:0] rsp_type;
  wire [2:0] rsp_context;
  wire [4:0] rsp_seq;
  wire [1:0] rsp_nump;
  wire rsp_retry;
  wire [10:0] rsp_length;
  wire rsp_done;
  wire txd_valid;
  wire [15:0] txd_data;
  wire txd_last;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire out_last;
  wire [7:0] scan_out;

  `CORNICE_BENCH_PARTITION dut (
    .link_clk    (link_clk),
    .east_clk    (east_clk),
    .link_rst_n  (link_rst_n),
    .east_rst_n  (east_rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_kind    (req_kind),
    .req_context (req_context),
    .req_seq     (req_seq),
    .req_nump    (req_nump),
    .req_retry   (req_retry),
    .req_length  (req_length),
    .rxd_valid   (1'b0),
    .rxd_data    (16'd0),
    .rxd_last    (1'b0),
    .rxd_end     (rxd_end),
    .rxd_good    (rxd_good),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_type    (rsp_type),
    .rsp_context (rsp_context),
    .rsp_seq     (rsp_seq),
    .rsp_nump    (rsp_nump),
    .rsp_retry   (rsp_retry),
    .rsp_length  (rsp_length),
    .rsp_done    (rsp_done),
    .txd_valid   (txd_valid),
    .txd_ready   (1'b1),
    .txd_data    (txd_data),
    .txd_last    (txd_last),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_last    (out_last)
  );

  // Run state
  int errors = 0;
  longint cycle = 0;
  bit checks_on = 1'b0;
  int credits[CONTEXTS];
  int responses[$];
  int response_seq[$];
  int response_length[$];
  int response_context[$];
  logic [15:0] words[$];
  int stray_out = 0;

  // Requests that need an answer and have none taken yet, as the top counts them (interface, Partition ports)
  int outstanding = 0;

  // OUT DATA packets that the partition sends to the bridge, taken only in the room test
  bit out_data_allowed = 1'b0;
  int out_data_beats = 0;
  int out_data_context = 0;
  int out_delivered[CONTEXTS];

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [127:0] descriptor(int kind, int endpoint, int dir, int count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(kind);
    beat[7:4] = 4'(endpoint);
    beat[8] = 1'(dir);
    beat[26:16] = 11'(count);
    return beat;
  endfunction

  function automatic logic [7:0] payload_byte(int packet, int index);
    return 8'(37 * packet + 11 * index + 5);
  endfunction

  // Link side: every response and payload word is taken at once, unless a test holds rsp_ready low
  always @(posedge link_clk) begin
    cycle++;
    if (checks_on && rsp_valid === 1'b1 && rsp_ready) begin
      if (rsp_done === 1'b1) outstanding--;
      responses.push_back(int'(rsp_type));
      response_seq.push_back(int'(rsp_seq));
      response_length.push_back(int'(rsp_length));
      response_context.push_back(int'(rsp_context));
      $display("[%0d] rsp type %0d context %0d seq %0d length %0d done %0d", cycle, rsp_type, rsp_context, rsp_seq,
               rsp_length, rsp_done);
    end
    if (checks_on && txd_valid === 1'b1) begin
      words.push_back(txd_data);
    end
  end

  // East side: count IN credits and refuse every other beat that the partition sends
  always @(posedge east_clk) begin
    if (checks_on && out_valid === 1'b1) begin
      if (out_data_beats > 0) begin
        out_data_beats--;
        if ((out_data_beats == 0) != (out_last === 1'b1)) fail("OUT DATA packet with last on the wrong beat");
        if (out_data_beats == 0) out_delivered[out_data_context]++;
      end else if (out_data_allowed && out_data[3:0] == 4'(KIND_DATA) && !out_data[8] && int'(out_data[7:4]) < CONTEXTS &&
                   int'(out_data[7:4]) % 2 == 0) begin
        out_data_context = int'(out_data[7:4]);
        out_data_beats = (int'(out_data[26:16]) + 15) / 16;
        $display("[%0d] out DATA context %0d count %0d", cycle, out_data[7:4], out_data[26:16]);
        if (out_data_beats == 0) begin
          if (out_last !== 1'b1) fail("empty OUT DATA packet without last");
          out_delivered[out_data_context]++;
        end
      end else if (out_data[3:0] == 4'(KIND_CREDIT) && out_data[8] && out_last === 1'b1 && int'(out_data[7:4]) < CONTEXTS) begin
        credits[out_data[7:4]] += int'(out_data[26:16]);
        $display("[%0d] out CREDIT context %0d count %0d", cycle, out_data[7:4], out_data[26:16]);
      end else begin
        stray_out++;
        fail($sformatf("out beat %h that no packet of this test explains", out_data));
      end
    end
  end

  task automatic wait_link(int count);
    repeat (count) @(posedge link_clk);
  endtask

  // Send one east packet: its descriptor, then the beats of count bytes
  task automatic send_packet(int kind, int endpoint, int dir, int count, int packet);
    int beats;
    beats = (count + 15) / 16;
    @(posedge east_clk);
    for (int b = 0; b <= beats; b++) begin
      logic [127:0] beat;
      if (b == 0) begin
        beat = descriptor(kind, endpoint, dir, count);
      end else begin
        beat = '0;
        for (int i = 0; i < 16 && 16 * (b - 1) + i < count; i++) beat[8 * i +: 8] = payload_byte(packet, 16 * (b - 1) + i);
      end
      in_valid <= 1'b1;
      in_data <= beat;
      in_last <= b == beats;
      do @(posedge east_clk); while (in_ready !== 1'b1);
    end
    in_valid <= 1'b0;
    in_last <= 1'b0;
  endtask

  // The top's bound on answers owed by the partition, which every test here keeps
  always @(posedge link_clk) begin
    if (checks_on && outstanding > MAX_OUTSTANDING) fail($sformatf("%0d requests outstanding at the partition", outstanding));
  end

  task automatic request(int target, int seq, int nump);
    if (nump != 0) outstanding++;
    @(posedge link_clk);
    req_valid <= 1'b1;
    req_kind <= 2'd1;
    req_context <= 3'(target);
    req_seq <= 5'(seq);
    req_nump <= 5'(nump);
    req_retry <= 1'b0;
    req_length <= '0;
    @(posedge link_clk);
    req_valid <= 1'b0;
  endtask

  // A zero-length OUT data packet: its header, the two CRC words' time, then its CRC verdict
  task automatic data_packet(int target, int seq);
    outstanding++;
    @(posedge link_clk);
    req_valid <= 1'b1;
    req_kind <= 2'd0;
    req_context <= 3'(target);
    req_seq <= 5'(seq);
    req_nump <= '0;
    req_retry <= 1'b0;
    req_length <= '0;
    @(posedge link_clk);
    req_valid <= 1'b0;
    wait_link(2);
    rxd_end <= 1'b1;
    rxd_good <= 1'b1;
    @(posedge link_clk);
    rxd_end <= 1'b0;
    rxd_good <= 1'b0;
  endtask

  // An OUT CREDIT packet of one beat, as the top's east_mux sends it
  task automatic send_credit(int target, int count);
    @(posedge east_clk);
    in_valid <= 1'b1;
    in_data <= descriptor(KIND_CREDIT, target, 0, count);
    in_last <= 1'b1;
    do @(posedge east_clk); while (in_ready !== 1'b1);
    in_valid <= 1'b0;
    in_last <= 1'b0;
  endtask

  task automatic wait_delivered(int target, int count);
    int limit;
    limit = WAIT_LIMIT;
    while (out_delivered[target] < count && limit > 0) begin
      @(posedge link_clk);
      limit--;
    end
    if (out_delivered[target] < count) fail($sformatf("context %0d: %0d OUT packets delivered, expected %0d", target,
                                                      out_delivered[target], count));
  endtask

  task automatic wait_responses(int count, string what);
    int limit;
    limit = WAIT_LIMIT;
    while (responses.size() < count && limit > 0) begin
      @(posedge link_clk);
      limit--;
    end
    if (responses.size() < count) fail($sformatf("no response for %s", what));
  endtask

  // Check the oldest response; a seq below 0 is not checked
  function automatic void expect_response(int kind, int target, int seq, int length, string what);
    int got;
    if (responses.size() == 0) begin
      return;
    end
    got = responses.pop_front();
    if (got != kind || response_context[0] != target || (seq >= 0 && response_seq[0] != seq) ||
        (kind == TYPE_DP && response_length[0] != length)) begin
      fail($sformatf("%s: type %0d context %0d seq %0d length %0d, expected type %0d context %0d seq %0d length %0d",
                     what, got, response_context[0], response_seq[0], response_length[0], kind, target, seq,
                     length));
    end
    void'(response_context.pop_front());
    void'(response_seq.pop_front());
    void'(response_length.pop_front());
  endfunction

  function automatic void expect_payload(int packet, int length);
    if (words.size() != (length + 1) / 2) begin
      fail($sformatf("%0d payload words for a packet of %0d bytes", words.size(), length));
      words.delete();
      return;
    end
    for (int i = 0; i < length; i += 2) begin
      logic [15:0] word;
      word = {(i + 1 < length) ? payload_byte(packet, i + 1) : 8'd0, payload_byte(packet, i)};
      if (words[i / 2] !== word) fail($sformatf("payload word %0d is %h, expected %h", i / 2, words[i / 2], word));
    end
    words.delete();
  endfunction

  // Packets that the partition must drop whole: every kind but IN DATA to an IN context and OUT CREDIT to an
  // OUT context, which is all that the top's east_mux sends it
  task automatic send_strays(int endpoint);
    $display("[%0d] packets of other kinds to context %0d", cycle, endpoint);
    send_packet(KIND_CREDIT, endpoint, 0, 1, 0);
    send_packet(KIND_CREDIT, endpoint, 1, 2, 0);
    send_packet(KIND_CONFIG, endpoint, 0, 32, 90);
    send_packet(KIND_SEL, endpoint, 0, 0, 0);
    send_packet(KIND_DATA, endpoint, 0, 16, 91);
    send_packet(0, endpoint, 1, 0, 0);
    send_packet(15, endpoint, 1, 16, 92);
  endtask

  task automatic test_strays();
    // Reset both domains and collect the IN credits
    wait_link(RESET_CYCLES);
    link_rst_n <= 1'b1;
    east_rst_n <= 1'b1;
    wait_link(8);
    checks_on = 1'b1;
    wait_link(200);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (credits[c] != ((c % 2 == 1) ? 2 : 0)) fail($sformatf("context %0d: %0d credits after reset", c, credits[c]));
    end

    // Stray packets to both IN contexts and to an OUT context, then one IN packet each
    send_strays(1);
    send_strays(3);
    send_packet(KIND_DATA, 0, 1, 16, 93);
    send_packet(KIND_DATA, 2, 1, 16, 94);
    send_packet(KIND_DATA, 1, 1, 24, 1);
    send_packet(KIND_DATA, 3, 1, 7, 3);
    wait_link(100);
    if (responses.size() != 0) fail("response before any request");

    // Each IN context holds exactly its one packet
    foreach (credits[c]) begin
      int target;
      int length;
      target = c;
      if (c % 2 == 0) continue;
      length = (c == 1) ? 24 : 7;
      $display("[%0d] context %0d: request packet 0", cycle, target);
      words.delete();
      request(target, 0, 1);
      wait_responses(1, "the request of packet 0");
      wait_link(40);
      expect_response(TYPE_DP, target, 0, length, "answer to the request of packet 0");
      expect_payload(target, length);

      // Acknowledge it and ask for the next, which is not held
      request(target, 1, 1);
      wait_responses(1, "the request of packet 1");
      expect_response(TYPE_NRDY, target, -1, 0, "answer to the request of packet 1");
      wait_link(100);
      if (responses.size() != 0) fail($sformatf("context %0d: response while nothing was held", target));
      if (credits[target] != 3) fail($sformatf("context %0d: %0d credits after one acknowledgment, expected 3",
                                                target, credits[target]));

      // The next packet brings the ERDY
      send_packet(KIND_DATA, target, 1, 10, 10 + target);
      wait_responses(1, "the ERDY");
      expect_response(TYPE_ERDY, target, 1, 0, "ERDY");
    end
    wait_link(100);
    if (responses.size() != 0) fail($sformatf("%0d responses left over", responses.size()));
  endtask

  // Check the oldest response's type and its context, which is one of two
  function automatic void expect_either(int kind, int first, int second, string what);
    int target;
    target = (responses.size() != 0 && response_context[0] == second) ? second : first;
    expect_response(kind, target, -1, 0, what);
  endfunction

  // Build an OUT response queue of five entries within the top's four outstanding requests, which the top itself
  // never does. The engine adds an ERDY only while three entries or fewer are queued, so after the queue falls
  // from five to four, the answer to a later data packet must still leave ahead of a waiting ERDY.
  task automatic test_room();
    wait_link(RESET_CYCLES);
    link_rst_n <= 1'b1;
    east_rst_n <= 1'b1;
    wait_link(8);
    checks_on = 1'b1;
    wait_link(200);
    out_data_allowed = 1'b1;

    // Fill both slots of OUT contexts 0 and 2 and stop each with an NRDY, taking every answer at once
    for (int c = 0; c <= 2; c += 2) begin
      $display("[%0d] context %0d: two packets, then an NRDY", cycle, c);
      for (int seq = 0; seq < 3; seq++) begin
        data_packet(c, seq);
        wait_responses(1, $sformatf("the answer to packet %0d of context %0d", seq, c));
        if (seq < 2) expect_response(TYPE_ACK, c, seq + 1, 0, $sformatf("answer to packet %0d", seq));
        else expect_response(TYPE_NRDY, c, -1, 0, "answer to a packet with both slots full");
      end
    end

    // Pile up the OUT queue behind an NRDY held at the port
    $display("[%0d] rsp_ready held low: an NRDY at the port, two ERDYs, two ACKs and an NRDY behind it", cycle);
    @(negedge link_clk);
    rsp_ready = 1'b0;
    data_packet(0, 2);
    wait_link(20);
    send_credit(0, 1);
    send_credit(2, 1);
    wait_delivered(0, 1);
    wait_delivered(2, 1);
    wait_link(40);
    data_packet(0, 2);
    data_packet(2, 2);
    data_packet(0, 3);
    wait_link(40);
    if (outstanding != MAX_OUTSTANDING) fail($sformatf("%0d requests outstanding, expected %0d", outstanding,
                                                       MAX_OUTSTANDING));

    // Context 0 owes an ERDY again, and a credit frees one of its slots
    send_credit(0, 1);
    wait_delivered(0, 2);
    wait_link(40);
    if (responses.size() != 0) fail("a response was taken while rsp_ready was low");

    // Take the NRDY at the port, so that five queued entries fall to four, then send one more data packet. rsp_ready
    // moves at falling edges, so that the partition and the response log see it alike.
    $display("[%0d] one response taken, then a packet to context 2", cycle);
    @(negedge link_clk);
    rsp_ready = 1'b1;
    @(negedge link_clk);
    rsp_ready = 1'b0;
    data_packet(2, 3);
    wait_link(40);
    @(negedge link_clk);
    rsp_ready = 1'b1;
    wait_responses(8, "the piled-up answers");
    wait_link(100);
    expect_response(TYPE_NRDY, 0, -1, 0, "the NRDY held at the port");
    expect_either(TYPE_ERDY, 0, 2, "the first ERDY");
    expect_either(TYPE_ERDY, 2, 0, "the second ERDY");
    expect_response(TYPE_ACK, 0, 3, 0, "the ACK of context 0");
    expect_response(TYPE_ACK, 2, 3, 0, "the ACK of context 2");
    expect_response(TYPE_NRDY, 0, -1, 0, "the NRDY of context 0");
    expect_response(TYPE_NRDY, 2, -1, 0, "the NRDY of the packet sent after the take, ahead of the ERDY");
    expect_response(TYPE_ERDY, 0, 3, 0, "the ERDY that the room flag held back");
    if (responses.size() != 0) fail($sformatf("%0d responses left over", responses.size()));
    if (outstanding != 0) fail($sformatf("%0d requests still outstanding", outstanding));
  endtask

  // Watchdog
  initial begin
    wait_link(100000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test_name;
    test_name = "strays";
    void'($value$plusargs("test=%s", test_name));
    foreach (credits[c]) credits[c] = 0;
    foreach (out_delivered[c]) out_delivered[c] = 0;
    $display("[0] %s: period %0.3f ns", test_name, period_ns);
    case (test_name)
      "strays": test_strays();
      "room": test_room();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0d] %s: %0d errors", cycle, test_name, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
