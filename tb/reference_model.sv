// Cornice-SA reference model

package cornice_reference;

  localparam int CONTEXTS = 5;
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
    bit burst;
    int burst_next;
    int burst_end;
    longint chosen_after;
    int freed;
    int held_at_reset;
    int credits;
    int stops;
    int erdys;

    // Requests that wait for their answer
    bit request_stall[$];
    int request_start[$];
    int request_end[$];
    longint request_cycle[$];

    function new(int number);
      this.number = number;
      stops = 0;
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
      burst = 0;
      freed = 0;
      held_at_reset = 0;
      credits = 0;
      request_stall.delete();
      request_start.delete();
      request_end.delete();
      request_cycle.delete();
    endfunction

    // Held packets survive, credits restart
    function void reset_east();
      held_at_reset = held_count();
      freed = 0;
      credits = 0;
    endfunction

    function void clear();
      seq_offset = base;
      next_unsent = base;
      erdy_owed = 0;
      burst = 0;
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
        request_start.push_back(0);
        request_end.push_back(0);
        request_cycle.push_back(cycle);
        return;
      end
      freed += index - base;
      base = index;
      if (nump == 0) begin
        return;
      end
      request_stall.push_back(0);
      request_start.push_back((retry || next_unsent < index) ? index : next_unsent);
      request_end.push_back(index + nump);
      request_cycle.push_back(cycle);
    endfunction

    function bit waiting();
      return request_stall.size() != 0 || burst;
    endfunction

    // A data packet is chosen after its request or the previous packet of the
    // burst, and before it is presented
    function string data_sent(int index, int eob, longint cycle);
      longint floor;
      floor = chosen_after;
      chosen_after = cycle;
      next_unsent = index + 1;
      if (eob) begin
        if (surely_held(index + 1, floor)) begin
          return $sformatf("IN %0d: eob on index %0d although the next packet was held", number, index);
        end
        erdy_owed = 1;
        stops++;
        burst = 0;
      end else begin
        if (!held(index + 1, cycle)) begin
          return $sformatf("IN %0d: no eob on index %0d although the next packet was not held", number, index);
        end
        burst = (index + 1 < burst_end);
        burst_next = index + 1;
      end
      return "";
    endfunction

    // DP, NRDY or STALL; index is the packet that a DP carries
    function string answer(int kind, int seq, int eob, longint cycle, output int index);
      bit stall;
      int start;
      longint asked;
      index = -1;
      if (burst) begin
        if (kind != TYPE_DP) begin
          return $sformatf("IN %0d: type %0d inside a burst", number, kind);
        end
        index = burst_next;
        if (seq != seq_of(index)) begin
          return $sformatf("IN %0d: burst DP seq %0d, expected %0d", number, seq, seq_of(index));
        end
        if (!held(index, cycle)) begin
          return $sformatf("IN %0d: DP for index %0d before the bridge delivered it", number, index);
        end
        return data_sent(index, eob, cycle);
      end
      if (request_stall.size() == 0) begin
        return $sformatf("IN %0d: reply type %0d without a request", number, kind);
      end
      stall = request_stall.pop_front();
      start = request_start.pop_front();
      burst_end = request_end.pop_front();
      asked = request_cycle.pop_front();
      if (stall) begin
        return (kind == TYPE_STALL) ? "" : $sformatf("IN %0d: type %0d where STALL was due", number, kind);
      end
      case (kind)
        TYPE_DP: begin
          index = start;
          chosen_after = asked;
          if (seq != seq_of(index)) begin
            return $sformatf("IN %0d: DP seq %0d, expected %0d", number, seq, seq_of(index));
          end
          if (!held(index, cycle)) begin
            return $sformatf("IN %0d: DP for index %0d before the bridge delivered it", number, index);
          end
          return data_sent(index, eob, cycle);
        end
        TYPE_NRDY: begin
          if (surely_held(start, asked)) begin
            return $sformatf("IN %0d: NRDY although index %0d was held", number, start);
          end
          erdy_owed = 1;
          stops++;
          return "";
        end
        default: begin
          return $sformatf("IN %0d: reply type %0d to a request", number, kind);
        end
      endcase
    endfunction

    function string erdy(int seq, longint cycle);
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

    function new();
      configuration = 0;
      foreach (memory[i]) begin
        memory[i] = '0;
      end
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

    // Expected outcome of a SETUP: supported, stall and the data stage
    function void expect_setup(logic [63:0] request, output bit supported, output bit missing,
                               output bit has_data, output byte_list data);
      logic [7:0] request_code;
      logic [15:0] value;
      logic [15:0] length;
      int type_code;
      int entry_length;
      int entry_first;
      request_code = request[15:8];
      value = request[31:16];
      length = request[63:48];
      supported = 1;
      missing = 0;
      has_data = 0;
      data.delete();
      case (request_code)
        8'd6: begin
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
          has_data = 1;
          for (int i = 0; i < min3(int'(length), 2, 1024); i++) begin
            data.push_back(8'd0);
          end
        end
        8'd8: begin
          has_data = 1;
          if (length != 0) begin
            data.push_back(8'(configuration));
          end
        end
        8'd5, 8'd1: begin
        end
        8'd9: begin
          configuration = int'(value[7:0]);
        end
        default: begin
          supported = 0;
        end
      endcase
    endfunction

    function int min3(int a, int b, int c);
      int result;
      result = (a < b) ? a : b;
      return (result < c) ? result : c;
    endfunction
  endclass

endpackage
