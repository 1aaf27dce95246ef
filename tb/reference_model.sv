// Cornice-SA reference model

`include "bench_size.svh"

package cornice_reference;

  localparam int CONTEXTS = `CORNICE_BENCH_CONTEXTS;
  localparam int PARTITIONS = 4;
  localparam int OUT_PER_PARTITION = (CONTEXTS + 1) / 2;
  localparam int IN_PER_PARTITION = CONTEXTS / 2;
  localparam int OUT_ENDPOINTS = PARTITIONS * OUT_PER_PARTITION;
  localparam int IN_ENDPOINTS = PARTITIONS * IN_PER_PARTITION;
  localparam int SLOTS = 2;

  // Link packet types
  localparam int TYPE_DP = 1;
  localparam int TYPE_ACK = 2;
  localparam int TYPE_NRDY = 3;
  localparam int TYPE_ERDY = 4;
  localparam int TYPE_SETUP = 5;
  localparam int TYPE_STALL = 6;

  // East packet kinds
  localparam int KIND_DATA = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_CREDIT = 3;
  localparam int KIND_SEL = 4;

  // Answers to a data packet on endpoint 0 OUT
  localparam int CONTROL_STALL = 0;
  localparam int CONTROL_ACK = 1;
  localparam int CONTROL_RETRY = 2;

  // Note every NRDY that closes a burst after its next packet had arrived (+close_notes)
  bit close_notes = 0;

  // A packet that reached the device this many link cycles before a decision
  // must be seen by it. Shorter gaps allow either outcome, because the
  // crossing and pipeline depth are the design's own.
  localparam int HELD_MARGIN = 48;

  // An OUT slot may already be released while this many east beats of its
  // packet are still in the device's read pipeline.
  localparam int DRAIN_SLACK = 8;

  typedef byte unsigned byte_list[$];
  typedef logic [15:0] word_list[$];

  typedef struct {
    int kind;
    int endpoint;
    int dir;
    int retry;
    int eob;
    int seq;
    int nump;
    int length;
    logic [63:0] request;
    bit corrupt;
  } link_header;

  // Identifies a payload: the bytes follow from stream, index and length
  typedef struct {
    int stream;
    int index;
    int length;
  } payload_id;

  // Endpoint numbering
  function automatic int out_partition(int endpoint);
    return (endpoint - 1) / OUT_PER_PARTITION;
  endfunction

  function automatic int in_partition(int endpoint);
    return (endpoint - 1) / IN_PER_PARTITION;
  endfunction

  // Endpoint of OUT or IN context k of partition p, counting each direction from 0. The cases were written at 5
  // contexts, so a k past a smaller partition's last context names that last one.
  function automatic int out_endpoint(int p, int k);
    return p * OUT_PER_PARTITION + ((k < OUT_PER_PARTITION) ? k : OUT_PER_PARTITION - 1) + 1;
  endfunction

  function automatic int in_endpoint(int p, int k);
    return p * IN_PER_PARTITION + ((k < IN_PER_PARTITION) ? k : IN_PER_PARTITION - 1) + 1;
  endfunction

  // OUT endpoint in the place that OUT number n has at 5 contexts
  function automatic int out_sized(int number);
    return out_endpoint((number - 1) / 3, (number - 1) % 3);
  endfunction

  // Context that the round-robin serves after context c
  function automatic int context_after(int c);
    return (c + 1) % CONTEXTS;
  endfunction

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32(byte_list data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int step = 0; step < 8; step++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic byte_list make_payload(payload_id id);
    byte_list payload;
    int unsigned state;
    state = 32'h9E37_79B9 * (id.stream + 1) + 32'h85EB_CA6B * (id.index + 7);
    for (int i = 0; i < id.length; i++) begin
      state = state * 32'd1103515245 + 32'd12345;
      payload.push_back(state[23:16]);
    end
    return payload;
  endfunction

  function automatic bit same_bytes(byte_list a, byte_list b);
    if (a.size() != b.size()) begin
      return 0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Header words
  function automatic word_list header_words(link_header header);
    word_list words;
    words.push_back({4'(header.kind), 4'(header.endpoint), 1'(header.dir), 1'(header.retry),
                     1'(header.eob), 5'(header.seq)});
    words.push_back({5'(header.nump), 11'(header.length)});
    words.push_back(header.request[15:0]);
    words.push_back(header.request[31:16]);
    words.push_back(header.request[47:32]);
    words.push_back(header.request[63:48]);
    return words;
  endfunction

  function automatic link_header parse_header(word_list words);
    link_header header;
    header.kind = int'(words[0][15:12]);
    header.endpoint = int'(words[0][11:8]);
    header.dir = int'(words[0][7]);
    header.retry = int'(words[0][6]);
    header.eob = int'(words[0][5]);
    header.seq = int'(words[0][4:0]);
    header.nump = int'(words[1][15:11]);
    header.length = int'(words[1][10:0]);
    header.request = {words[5], words[4], words[3], words[2]};
    return header;
  endfunction

  function automatic link_header make_header(int kind, int endpoint, int dir, int seq, int nump, int retry);
    link_header header;
    header.kind = kind;
    header.endpoint = endpoint;
    header.dir = dir;
    header.retry = retry;
    header.eob = 0;
    header.seq = seq & 31;
    header.nump = nump;
    header.length = 0;
    header.request = '0;
    header.corrupt = 0;
    return header;
  endfunction

  // Data packet words, optionally with a damaged CRC
  function automatic word_list data_packet(link_header header, byte_list payload, bit corrupt);
    word_list words;
    logic [31:0] crc;
    words = header_words(header);
    for (int i = 0; i < payload.size(); i += 2) begin
      words.push_back({(i + 1 < payload.size()) ? payload[i + 1] : 8'd0, payload[i]});
    end
    crc = crc32(payload);
    if (corrupt) begin
      crc = crc ^ 32'h0001_0000;
    end
    words.push_back(crc[15:0]);
    words.push_back(crc[31:16]);
    return words;
  endfunction

  // Per-endpoint queues of the host and bridge models. Queue methods are
  // called inside these objects because Verilator 5.046 loses pushes and pops
  // on a queue reached through a variable array index.
  class endpoint_queues;
    longint times[$];
    longint history[$];
    longint due[$];
    int due_index[$];
    int pending_index[$];
    int pending_stream[$];
    int pending_length[$];

    function void add_time(longint value);
      times.push_back(value);
    endfunction

    function void set_last_time(longint value);
      if (times.size() != 0) begin
        times[times.size() - 1] = value;
      end
    endfunction

    function void times_clear();
      times.delete();
    endfunction

    function void history_add(longint value);
      history.push_back(value);
    endfunction

    function longint take_time();
      return times.pop_front();
    endfunction

    function void add_due(longint at, int index);
      due.push_back(at);
      due_index.push_back(index);
    endfunction

    function bit due_by(longint now);
      return due.size() != 0 && due[0] <= now;
    endfunction

    function int take_due();
      void'(due.pop_front());
      return due_index.pop_front();
    endfunction

    function void clear_due();
      due.delete();
      due_index.delete();
    endfunction

    function void add_pending(int index, int stream, int length, bit front);
      if (front) begin
        pending_index.push_front(index);
        pending_stream.push_front(stream);
        pending_length.push_front(length);
      end else begin
        pending_index.push_back(index);
        pending_stream.push_back(stream);
        pending_length.push_back(length);
      end
    endfunction

    function int take_pending(output int stream, output int length);
      stream = pending_stream.pop_front();
      length = pending_length.pop_front();
      return pending_index.pop_front();
    endfunction

    function int first_pending(int otherwise);
      return (pending_index.size() != 0) ? pending_index[0] : otherwise;
    endfunction
  endclass

  // OUT endpoint as the host sees the device
  class out_endpoint_model;
    int number;
    int expected;
    bit erdy_owed;
    bit halted;
    int window_seq;
    int window_count;
    int stops;
    int erdys;

    // Acknowledged packets that the bridge has not taken whole
    payload_id delivery[$];
    int head_beats;
    int early;
    bit may_lose;

    // Data packets that wait for their answer
    int sent_seq[$];
    bit sent_corrupt[$];
    int sent_ahead[$];
    payload_id sent_id[$];

    function new(int number);
      this.number = number;
      stops = 0;
      erdys = 0;
      reset_link();
    endfunction

    function void clear();
      expected = 0;
      erdy_owed = 0;
      window_seq = 0;
      window_count = SLOTS;
    endfunction

    function void reset_link();
      clear();
      halted = 0;
      delivery.delete();
      head_beats = 0;
      early = 0;
      may_lose = 0;
      sent_seq.delete();
      sent_corrupt.delete();
      sent_ahead.delete();
      sent_id.delete();
    endfunction

    // The device rewinds a part-read slot, and may lose the oldest packet
    // whose last word had already left its slot
    function void reset_east();
      head_beats = 0;
      may_lose = 1;
    endfunction

    function bit in_window(int seq);
      return ((seq - window_seq) & 31) < window_count;
    endfunction

    // Count slots that cannot have been released yet
    function int surely_held();
      int count;
      count = 0;
      foreach (delivery[i]) begin
        int beats;
        if (i == 0 && may_lose) begin
          continue;
        end
        beats = 1 + (delivery[i].length + 15) / 16;
        if (beats - ((i == 0) ? head_beats : 0) > DRAIN_SLACK) begin
          count++;
        end
      end
      return count;
    endfunction

    function void send(int seq, bit corrupt, payload_id id);
      sent_seq.push_back(seq & 31);
      sent_corrupt.push_back(corrupt);
      sent_ahead.push_back(delivery.size() + sent_seq.size());
      sent_id.push_back(id);
    endfunction

    function string check_nump(int nump, int ahead);
      if (nump < 1 || nump > SLOTS) begin
        return $sformatf("OUT %0d: nump %0d outside 1 to %0d", number, nump, SLOTS);
      end
      if (ahead == 0 && nump != SLOTS) begin
        return $sformatf("OUT %0d: nump %0d with the other slot free", number, nump);
      end
      return "";
    endfunction

    // Answer to the oldest data packet: ACK or NRDY
    function string answer(int kind, int seq, int nump, int retry, output bit accepted, output payload_id id);
      int packet_seq;
      bit corrupt;
      int ahead;
      string message;
      accepted = 0;
      id = '{0, 0, 0};
      if (sent_seq.size() == 0) begin
        return $sformatf("OUT %0d: reply type %0d without a data packet", number, kind);
      end
      packet_seq = sent_seq.pop_front();
      corrupt = sent_corrupt.pop_front();
      ahead = sent_ahead.pop_front() - 1;
      id = sent_id.pop_front();
      if (early != 0 && !(kind == TYPE_ACK && retry == 0)) begin
        return $sformatf("OUT %0d: seq %0d reached the bridge and was then answered type %0d", number, packet_seq, kind);
      end
      if (packet_seq != expected) begin
        if (kind != TYPE_ACK || retry != 1 || seq != expected) begin
          return $sformatf("OUT %0d: seq %0d out of order (expected %0d) needs ACK retry seq %0d, got type %0d retry %0d seq %0d",
                           number, packet_seq, expected, expected, kind, retry, seq);
        end
        window_seq = seq;
        window_count = nump;
        return check_nump(nump, SLOTS);
      end
      case (kind)
        TYPE_ACK: begin
          if (retry == 0) begin
            if (corrupt) begin
              return $sformatf("OUT %0d: seq %0d with a bad CRC was accepted", number, packet_seq);
            end
            if (seq != ((expected + 1) & 31)) begin
              return $sformatf("OUT %0d: ACK seq %0d, expected %0d", number, seq, (expected + 1) & 31);
            end
            if (surely_held() >= SLOTS) begin
              return $sformatf("OUT %0d: seq %0d accepted while both slots were full", number, packet_seq);
            end
            message = check_nump(nump, ahead);
            expected = (expected + 1) & 31;
            if (early != 0) begin
              early--;
            end else begin
              delivery.push_back(id);
            end
            accepted = 1;
          end else begin
            if (!corrupt) begin
              return $sformatf("OUT %0d: good seq %0d answered ACK retry", number, packet_seq);
            end
            if (seq != expected) begin
              return $sformatf("OUT %0d: ACK retry seq %0d, expected %0d", number, seq, expected);
            end
            if (surely_held() >= SLOTS) begin
              return $sformatf("OUT %0d: retry answered while both slots were full", number);
            end
            message = check_nump(nump, SLOTS);
          end
          window_seq = seq;
          window_count = nump;
          return message;
        end
        TYPE_NRDY: begin
          if (ahead < SLOTS) begin
            return $sformatf("OUT %0d: NRDY for seq %0d although a slot was free", number, packet_seq);
          end
          erdy_owed = 1;
          stops++;
          return "";
        end
        default: begin
          return $sformatf("OUT %0d: reply type %0d to a data packet", number, kind);
        end
      endcase
    endfunction

    function string erdy(int seq, int nump);
      if (halted) begin
        return $sformatf("OUT %0d: ERDY while halted", number);
      end
      if (!erdy_owed) begin
        return $sformatf("OUT %0d: ERDY that is not owed", number);
      end
      if (seq != expected) begin
        return $sformatf("OUT %0d: ERDY seq %0d, expected %0d", number, seq, expected);
      end
      if (surely_held() >= SLOTS) begin
        return $sformatf("OUT %0d: ERDY while both slots are full", number);
      end
      erdy_owed = 0;
      erdys++;
      window_seq = seq;
      window_count = nump;
      return check_nump(nump, SLOTS);
    endfunction

    // Bridge side
    // Packet that the bridge may take at a position: acknowledged packets
    // first, then good packets in order whose ACK the host has not seen yet
    function bit candidate(int position, output payload_id id);
      int k;
      id = '{0, 0, 0};
      if (position < delivery.size()) begin
        id = delivery[position];
        return 1;
      end
      k = early + position - delivery.size();
      if (k < sent_seq.size() && !sent_corrupt[k] && sent_seq[k] == ((expected + k) & 31)) begin
        id = sent_id[k];
        return 1;
      end
      return 0;
    endfunction

    function void take_first();
      if (delivery.size() != 0) begin
        void'(delivery.pop_front());
      end else begin
        early++;
      end
    endfunction

    function string bridge_start(int count);
      payload_id first;
      payload_id second;
      if (candidate(0, first) && count == first.length) begin
        head_beats = 1;
        return "";
      end
      if (may_lose && candidate(1, second) && count == second.length) begin
        head_beats = 1;
        return "";
      end
      if (!candidate(0, first)) begin
        return $sformatf("OUT %0d: bridge got a packet that was never acknowledged", number);
      end
      return $sformatf("OUT %0d: bridge got %0d bytes, expected %0d", number, count, first.length);
    endfunction

    function void bridge_beat();
      head_beats++;
    endfunction

    // Match a whole packet at the bridge. After an east reset the oldest
    // packet may be missing, but only that one.
    function string bridge_done(byte_list bytes, output bit lost, output payload_id id);
      payload_id second;
      bit first_ok;
      lost = 0;
      head_beats = 0;
      first_ok = candidate(0, id);
      if (first_ok && same_bytes(bytes, make_payload(id))) begin
        take_first();
        may_lose = 0;
        return "";
      end
      if (may_lose && candidate(1, second) && same_bytes(bytes, make_payload(second))) begin
        take_first();
        take_first();
        id = second;
        lost = 1;
        may_lose = 0;
        return "";
      end
      may_lose = 0;
      if (!first_ok) begin
        return $sformatf("OUT %0d: bridge got a packet that was never acknowledged", number);
      end
      take_first();
      return $sformatf("OUT %0d: index %0d differs at the bridge (%0d bytes, expected %0d)", number, id.index,
                       bytes.size(), id.length);
    endfunction
  endclass

  // IN endpoint as the host sees the device
  class in_endpoint_model;
    int number;
    payload_id packet[int];
    longint done_at[int];
    int base;
    int seq_offset;
    int next_unsent;
    bit erdy_owed;
    bit halted;
    bit burst;
    int burst_next;
    int burst_end;
    longint close_floor;
    bit replacing;
    bit may_replace;
    string fault;
    int freed;
    int held_at_reset;
    int credits;
    int stops;
    int closes;
    int erdys;
    longint stop_cycles[$];

    // Requests that wait for their answer
    bit request_stall[$];
    int request_index[$];
    bit request_retry[$];
    int request_end[$];
    longint request_cycle[$];

    function new(int number);
      this.number = number;
      stops = 0;
      closes = 0;
      erdys = 0;
      reset_link(0);
    endfunction

    function int seq_of(int index);
      return (index - seq_offset) & 31;
    endfunction

    function bit held(int index, longint cycle);
      return done_at.exists(index) && done_at[index] <= cycle;
    endfunction

    function bit surely_held(int index, longint cycle);
      return done_at.exists(index) && done_at[index] + HELD_MARGIN <= cycle;
    endfunction

    function int held_count();
      int count;
      count = 0;
      for (int index = base; done_at.exists(index); index++) begin
        count++;
      end
      return count;
    endfunction

    function void reset_link(int first_index);
      base = first_index;
      seq_offset = first_index;
      next_unsent = first_index;
      erdy_owed = 0;
      halted = 0;
      burst = 0;
      close_floor = 0;
      replacing = 0;
      may_replace = 0;
      fault = "";
      freed = 0;
      held_at_reset = 0;
      credits = 0;
      request_stall.delete();
      request_index.delete();
      request_retry.delete();
      request_end.delete();
      request_cycle.delete();
    endfunction

    // Held packets survive, credits restart
    function void reset_east();
      held_at_reset = held_count();
      freed = 0;
      credits = 0;
    endfunction

    // An open burst ends without its NRDY
    function void clear();
      seq_offset = base;
      next_unsent = base;
      erdy_owed = 0;
      burst = 0;
      replacing = 0;
    endfunction

    function void bridge_done(int index, payload_id id, longint cycle);
      packet[index] = id;
      done_at[index] = cycle;
    endfunction

    function string credit(int count);
      credits += count;
      if (credits > SLOTS - held_at_reset + freed) begin
        return $sformatf("IN %0d: %0d credits since reset, only %0d slots were free", number, credits,
                         SLOTS - held_at_reset + freed);
      end
      return "";
    endfunction

    // Host ACK: acknowledges, and with nump of 1 or more asks for data
    function void request(int seq, int nump, bit retry, longint cycle);
      int index;
      index = -1;
      for (int k = 0; k <= SLOTS; k++) begin
        if (index < 0 && seq_of(base + k) == (seq & 31)) begin
          index = base + k;
        end
      end
      if (index < 0) begin
        request_stall.push_back(1);
        request_index.push_back(0);
        request_retry.push_back(0);
        request_end.push_back(0);
        request_cycle.push_back(cycle);
        return;
      end
      freed += index - base;
      base = index;
      if (nump == 0) begin
        return;
      end

      // A request replaces a burst. Its place among the burst's own responses
      // is known only when the testbench sends it well inside a data packet,
      // which then ends the burst.
      if (may_replace) begin
        replacing = 1;
      end else if (burst) begin
        fault = $sformatf("IN %0d: request during a burst at a time the testbench cannot judge", number);
      end
      may_replace = 0;
      request_stall.push_back(0);
      request_index.push_back(index);
      request_retry.push_back(retry);
      request_end.push_back(index + nump);
      request_cycle.push_back(cycle);
    endfunction

    function bit waiting();
      return request_stall.size() != 0 || burst;
    endfunction

    // After each data packet the burst goes on while packets are granted.
    // The decision that may end it with an NRDY comes no earlier than the
    // floor that the testbench gives with the packet, the link_tx cycle by
    // which the device can have taken its last payload word. A zero-length
    // packet comes with a floor of -1, because tx_builder can take its
    // response as soon as the partition offers it, long before its header
    // leaves. Its floor is then that of the decision which sent it, the
    // request for the first packet of a burst and the packet before for
    // the rest (interface, IN endpoints).
    function void data_sent(int index, longint payload_cycle);
      next_unsent = index + 1;
      burst_next = index + 1;
      burst = (burst_next < burst_end) && !replacing && !halted;
      replacing = 0;
      close_floor = payload_cycle;
    endfunction

    function void stop(longint cycle);
      erdy_owed = 1;
      stops++;
      stop_cycles.push_back(cycle);
    endfunction

    // DP, NRDY or STALL; index is the packet that a DP carries, and answered
    // tells a request's answer from a response of the burst
    function string answer(int kind, int seq, longint cycle, longint payload_cycle, output int index,
                           output bit answered);
      bit stall;
      bit retry;
      int start;
      longint asked;
      string message;
      index = -1;
      answered = 0;
      if (fault != "") begin
        message = fault;
        fault = "";
        return message;
      end

      // A halted endpoint's burst ends silently, and the top sends none of its further packets
      if (halted && (kind == TYPE_NRDY || (kind == TYPE_DP && request_stall.size() == 0))) begin
        return $sformatf("IN %0d: type %0d of a burst while halted", number, kind);
      end

      // Further data packet of the burst, or the NRDY that ends it
      if (burst) begin
        case (kind)
          TYPE_DP: begin
            index = burst_next;
            if (seq != seq_of(index)) begin
              return $sformatf("IN %0d: burst DP seq %0d, expected %0d", number, seq, seq_of(index));
            end
            if (!held(index, cycle)) begin
              return $sformatf("IN %0d: DP for index %0d before the bridge delivered it", number, index);
            end
            data_sent(index, payload_cycle >= 0 ? payload_cycle : close_floor);
            return "";
          end
          TYPE_NRDY: begin
            if (replacing) begin
              return $sformatf("IN %0d: NRDY ahead of the data packet that was being sent", number);
            end
            burst = 0;
            closes++;
            stop(cycle);
            if (close_notes && held(burst_next, cycle)) begin
              $display("[%0d] note: IN %0d: NRDY closes the burst after index %0d of %0d bytes; index %0d was held %0d cycles before it",
                       cycle, number, burst_next - 1, packet.exists(burst_next - 1) ? packet[burst_next - 1].length : -1,
                       burst_next, cycle - done_at[burst_next]);
            end
            if (surely_held(burst_next, close_floor)) begin
              return $sformatf("IN %0d: NRDY ends the burst although index %0d was held", number, burst_next);
            end
            return "";
          end
          default: begin
            return $sformatf("IN %0d: type %0d inside a burst", number, kind);
          end
        endcase
      end

      // Answer to the oldest request
      if (request_stall.size() == 0) begin
        return $sformatf("IN %0d: reply type %0d without a request", number, kind);
      end
      answered = 1;
      stall = request_stall.pop_front();
      start = request_index.pop_front();
      retry = request_retry.pop_front();
      burst_end = request_end.pop_front();
      asked = request_cycle.pop_front();
      if (stall) begin
        return (kind == TYPE_STALL) ? "" : $sformatf("IN %0d: type %0d where STALL was due", number, kind);
      end
      if (!retry && next_unsent > start) begin
        start = next_unsent;
      end
      case (kind)
        TYPE_DP: begin
          index = start;
          erdy_owed = 0;
          if (seq != seq_of(index)) begin
            return $sformatf("IN %0d: DP seq %0d, expected %0d", number, seq, seq_of(index));
          end
          if (!held(index, cycle)) begin
            return $sformatf("IN %0d: DP for index %0d before the bridge delivered it", number, index);
          end
          data_sent(index, payload_cycle >= 0 ? payload_cycle : asked);
          return "";
        end
        TYPE_NRDY: begin
          stop(cycle);
          if (surely_held(start, asked)) begin
            return $sformatf("IN %0d: NRDY although index %0d was held", number, start);
          end
          return "";
        end
        default: begin
          return $sformatf("IN %0d: reply type %0d to a request", number, kind);
        end
      endcase
    endfunction

    function string erdy(int seq, longint cycle);
      if (halted) begin
        return $sformatf("IN %0d: ERDY while halted", number);
      end
      if (!erdy_owed) begin
        return $sformatf("IN %0d: ERDY that is not owed", number);
      end
      if (seq != seq_of(next_unsent)) begin
        return $sformatf("IN %0d: ERDY seq %0d, expected %0d", number, seq, seq_of(next_unsent));
      end
      if (!held(next_unsent, cycle)) begin
        return $sformatf("IN %0d: ERDY before index %0d was delivered", number, next_unsent);
      end
      erdy_owed = 0;
      erdys++;
      return "";
    endfunction
  endclass

  // Descriptor memory and standard requests on endpoint 0
  class control_model;
    logic [63:0] memory[512];
    int configuration;
    int interface_count;
    int address;
    bit u1_enable;
    bit u2_enable;
    bit out_halt[OUT_ENDPOINTS + 1];
    bit in_halt[IN_ENDPOINTS + 1];

    // Data stage that the last SETUP owes to the next IN request
    bit stage_owed;
    byte_list stage_data;

    // SET_SEL data stage owed on endpoint 0 OUT, and the value stored last
    bit sel_owed;
    logic [47:0] sel_value;

    function new();
      foreach (memory[i]) begin
        memory[i] = '0;
      end
      sel_value = '0;
      reset_link();
    endfunction

    // The descriptor memory and the stored SEL value are kept
    function void reset_link();
      configuration = 0;
      interface_count = 0;
      address = 0;
      u1_enable = 0;
      u2_enable = 0;
      stage_owed = 0;
      stage_data.delete();
      sel_owed = 0;
      clear_halts();
    endfunction

    function void clear_halts();
      foreach (out_halt[e]) out_halt[e] = 0;
      foreach (in_halt[e]) in_halt[e] = 0;
    endfunction

    function bit configured();
      return configuration != 0;
    endfunction

    function bit interface_exists(int number);
      return configured() && number >= 0 && number < interface_count;
    endfunction

    function bit endpoint_exists(bit dir, int endpoint);
      if (endpoint < 1 || endpoint > (dir ? IN_ENDPOINTS : OUT_ENDPOINTS)) begin
        return 0;
      end
      return interface_exists(dir ? in_partition(endpoint) : out_partition(endpoint));
    endfunction

    function bit halted(bit dir, int endpoint);
      if (endpoint < 1 || endpoint > (dir ? IN_ENDPOINTS : OUT_ENDPOINTS)) begin
        return 0;
      end
      return dir ? in_halt[endpoint] : out_halt[endpoint];
    endfunction

    // A data packet or host ACK that the top answers with STALL
    function bit refused_endpoint(bit dir, int endpoint);
      return !endpoint_exists(dir, endpoint) || halted(dir, endpoint);
    endfunction

    function void set_halt(bit dir, int endpoint, bit value);
      if (dir) in_halt[endpoint] = value;
      else out_halt[endpoint] = value;
    endfunction

    function logic [7:0] device_status();
      return {4'd0, u2_enable, u1_enable, 2'd0};
    endfunction

    function byte_list read_bytes(int first_word, int length);
      byte_list data;
      for (int i = 0; i < length; i++) begin
        logic [63:0] word;
        word = memory[(first_word + i / 8) % 512];
        data.push_back(word[8 * (i % 8) +: 8]);
      end
      return data;
    endfunction

    // Lay out a descriptor and its directory entry
    function void put_descriptor(int type_code, int index, int first_word, byte_list data);
      memory[4 * type_code + index] = {39'd0, 9'(first_word), 16'(data.size())};
      foreach (data[i]) begin
        memory[first_word + i / 8][8 * (i % 8) +: 8] = data[i];
      end
    endfunction

    // Configuration descriptor index 0: directory entry 8 and its first word
    function bit configuration_loaded();
      return memory[8][15:0] != 16'd0;
    endfunction

    function int configuration_value();
      return int'(memory[memory[8][24:16]][47:40]);
    endfunction

    function int configuration_interfaces();
      return int'(memory[memory[8][24:16]][39:32]);
    endfunction

    function int configuration_type();
      return int'(memory[memory[8][24:16]][15:8]);
    endfunction

    // The descriptor that SET_CONFIGURATION v checks: at least 9 bytes, of type 2, the value v (not 0) and 1 to 4
    // interfaces
    function bit configuration_matches(int value);
      return memory[8][15:0] >= 16'd9 && configuration_type() == 2 && configuration_value() != 0 &&
             configuration_value() == value &&
             configuration_interfaces() >= 1 && configuration_interfaces() <= PARTITIONS;
    endfunction

    // Accepted forms of the feature requests
    function bit power_form(logic [63:0] request);
      return request[7:0] == 8'h00 && (request[31:16] == 16'd48 || request[31:16] == 16'd49) &&
             request[47:32] == 16'd0 && request[63:48] == 16'd0;
    endfunction

    function bit suspend_form(logic [63:0] request);
      return request[7:0] == 8'h01 && request[31:16] == 16'd0 && request[39:32] < 8'd4 && request[63:48] == 16'd0;
    endfunction

    // ENDPOINT_HALT: wIndex holds only the direction and the endpoint, and wLength is 0
    function bit halt_form(logic [63:0] request);
      return request[7:0] == 8'h02 && request[31:16] == 16'd0 && request[47:40] == 8'd0 &&
             request[38:36] == 3'd0 && request[63:48] == 16'd0;
    endfunction

    // Expected outcome of a SETUP: supported, stall and the data stage
    function void expect_setup(logic [63:0] request, output bit supported, output bit missing,
                               output bit has_data, output byte_list data);
      logic [7:0] request_type;
      logic [7:0] request_code;
      logic [15:0] value;
      logic [15:0] index;
      logic [15:0] length;
      logic [15:0] status;
      int type_code;
      int entry_length;
      int entry_first;
      int endpoint;
      bit dir;
      request_type = request[7:0];
      request_code = request[15:8];
      value = request[31:16];
      index = request[47:32];
      length = request[63:48];
      endpoint = int'(index[3:0]);
      dir = index[7];
      supported = 1;
      missing = 0;
      has_data = 0;
      data.delete();

      // Every SETUP ends the data stage owed before it
      stage_owed = 0;
      stage_data.delete();
      sel_owed = 0;

      // Only standard requests are decoded
      if (request_type[6:5] != 2'b00) begin
        supported = 0;
        return;
      end

      case (request_code)
        8'd6: begin
          if (request_type != 8'h80) begin
            supported = 0;
            return;
          end
          case (value[15:8])
            8'd15: type_code = 0;
            8'd1: type_code = 1;
            8'd2: type_code = 2;
            8'd3: type_code = 3;
            default: type_code = -1;
          endcase
          if (type_code < 0 || value[7:0] > 3) begin
            missing = 1;
            return;
          end
          entry_length = int'(memory[4 * type_code + value[7:0]][15:0]);
          entry_first = int'(memory[4 * type_code + value[7:0]][24:16]);
          if (entry_length == 0) begin
            missing = 1;
            return;
          end
          has_data = 1;
          data = read_bytes(entry_first, min3(int'(length), entry_length, 1024));
        end
        8'd0: begin
          // The device with the standard status type, an interface of the configuration, endpoint 0, or a
          // data endpoint of the configuration with its halt in bit 0
          case (request_type)
            8'h80: supported = index == 16'd0;
            8'h81: supported = index[15:8] == 8'd0 && interface_exists(int'(index[7:0]));
            8'h82: supported = index[15:8] == 8'd0 && index[6:4] == 3'd0 && (endpoint == 0 || endpoint_exists(dir, endpoint));
            default: supported = 0;
          endcase
          if (!supported) begin
            return;
          end
          has_data = 1;
          status = 16'd0;
          if (request_type == 8'h80) status = {8'd0, device_status()};
          if (request_type == 8'h82 && endpoint != 0) status = {15'd0, halted(dir, endpoint)};
          for (int i = 0; i < min3(int'(length), 2, 1024); i++) begin
            data.push_back(status[8 * i +: 8]);
          end
        end
        8'd8: begin
          if (request_type != 8'h80) begin
            supported = 0;
            return;
          end
          has_data = 1;
          if (length != 0) begin
            data.push_back(8'(configuration));
          end
        end
        8'd5: begin
          if (request_type != 8'h00) begin
            supported = 0;
            return;
          end
          address = int'(value[6:0]);
        end
        8'd9: begin
          // A value other than 0 must be the loaded configuration's bConfigurationValue
          if (request_type != 8'h00 || (value[7:0] != 8'd0 && !configuration_matches(int'(value[7:0])))) begin
            supported = 0;
            return;
          end
          configuration = int'(value[7:0]);
          interface_count = (configuration != 0) ? configuration_interfaces() : 0;
          u1_enable = 0;
          u2_enable = 0;
          clear_halts();
        end
        8'd1, 8'd3: begin
          if (power_form(request) && configured()) begin
            if (value[0]) begin
              u2_enable = request_code == 8'd3;
            end else begin
              u1_enable = request_code == 8'd3;
            end
          end else if (suspend_form(request) && interface_exists(int'(index[7:0]))) begin
            supported = 1;
          end else if (halt_form(request) && endpoint == 0) begin
            supported = request_code == 8'd1;
          end else if (halt_form(request) && endpoint_exists(dir, endpoint)) begin
            set_halt(dir, endpoint, request_code == 8'd3);
          end else begin
            supported = 0;
          end
        end
        8'd10: begin
          supported = request_type == 8'h81 && value == 16'd0 && length == 16'd1 && interface_exists(int'(index));
          if (supported) begin
            has_data = 1;
            data.push_back(8'd0);
          end
        end
        8'd11: begin
          supported = request_type == 8'h01 && value == 16'd0 && length == 16'd0 && interface_exists(int'(index));
          if (supported) begin
            for (int e = 1; e <= OUT_ENDPOINTS; e++) begin
              if (out_partition(e) == int'(index)) out_halt[e] = 0;
            end
            for (int e = 1; e <= IN_ENDPOINTS; e++) begin
              if (in_partition(e) == int'(index)) in_halt[e] = 0;
            end
          end
        end
        8'd48: begin
          supported = request_type == 8'h00 && value == 16'd0 && index == 16'd0 && length == 16'd6;
          sel_owed = supported;
        end
        8'd49: begin
          supported = request_type == 8'h00 && index == 16'd0 && length == 16'd0;
        end
        default: begin
          supported = 0;
        end
      endcase
      stage_owed = supported && has_data;
      stage_data = data;
    endfunction

    // Answer to a data packet on endpoint 0 OUT, taken in link order. A good SET_SEL data stage stores the
    // six bytes, which the bridge then receives in a SEL packet.
    function int control_data(int seq, int length, bit corrupt, byte_list payload);
      if (!sel_owed) begin
        return CONTROL_STALL;
      end
      if (length != 6) begin
        sel_owed = 0;
        return CONTROL_STALL;
      end
      if (seq != 0 || corrupt) begin
        return CONTROL_RETRY;
      end
      sel_owed = 0;
      foreach (payload[i]) begin
        sel_value[8 * i +: 8] = payload[i];
      end
      return CONTROL_ACK;
    endfunction

    // Give the data of an IN request on endpoint 0, the owed stage once and zero length after it
    function void take_data_stage(output byte_list data);
      data.delete();
      if (stage_owed) begin
        data = stage_data;
      end
      stage_owed = 0;
      stage_data.delete();
    endfunction

    function int min3(int a, int b, int c);
      int result;
      result = (a < b) ? a : b;
      return (result < c) ? result : c;
    endfunction
  endclass

endpackage
