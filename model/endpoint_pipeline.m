-- Endpoint decision pipeline, one link cycle a step

const
  SEQ_COUNT: 4;
  CONTEXTS: 2;
  QUEUE_DEPTH: 8;
  OUTSTANDING: 4;
  OUT_PACKETS: 3;
  IN_PACKETS: 3;

type
  Seq: 0..SEQ_COUNT-1;
  Offset: 0..2;
  Context: 0..CONTEXTS-1;

  Action: enum { SEND_NONE, SEND_HEADER, SEND_END, SEND_REQUEST_1, SEND_REQUEST_2,
                 SEND_ACK_ONLY, SEND_CLEAR_OUT, SEND_CLEAR_IN };
  EastEvent: enum { EAST_NONE, EAST_DRAIN, EAST_RELEASE, EAST_FILL, EAST_ARRIVAL };

  ReqKind: enum { REQ_DATA, REQ_IN, REQ_CLEAR };
  Request: record
    kind: ReqKind;
    context: Context;
    seq: Seq;
    nump: Offset;
    retry: boolean;
  end;

  RspType: enum { RSP_DP, RSP_ACK, RSP_NRDY, RSP_ERDY, RSP_STALL };
  Response: record
    kind: RspType;
    context: Context;
    seq: Seq;
    nump: Offset;
    retry: boolean;
    done: boolean;
  end;

  OutAction: enum { ACTION_STORE, ACTION_NO_SLOT, ACTION_MISMATCH };
  HostPhase: enum { HOST_IDLE, HOST_WAIT, HOST_STOPPED };

var
  -- partition port registers
  req_valid: boolean;
  req: Request;
  end_valid: boolean;
  end_good: boolean;
  rsp_valid: boolean;
  rsp: Response;

  -- decision register and response queue
  staged: boolean;
  staged_entry: Response;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of Response;
  round_robin: Context;

  -- OUT context: table, pending data packet, link half of the buffer
  out_expected: Seq;
  out_owed: boolean;
  out_pending: boolean;
  out_action: OutAction;
  out_packets: 0..2;
  out_filling: boolean;
  out_draining: boolean;

  -- IN context: table, link half of the buffer
  in_base: Seq;
  in_sent: Offset;
  in_burst: boolean;
  in_limit: Offset;
  in_owed: boolean;
  in_packets: 0..2;
  in_filling: boolean;
  in_arrived: 0..IN_PACKETS;
  in_flight: 0..3;
  in_cut: boolean;
  txd_busy: boolean;

  -- top
  outstanding: 0..OUTSTANDING;
  clear_done: array [Context] of boolean;

  -- host, OUT endpoint
  host_out_acked: Seq;
  host_out_done: 0..OUT_PACKETS;
  host_out_sent: Offset;
  host_out_limit: Offset;
  host_out_pending: 0..2;
  host_out_stopped: boolean;
  host_out_rewind: boolean;
  host_out_in_packet: boolean;
  host_out_clearing: boolean;

  -- host, IN endpoint
  host_in_want: Seq;
  host_in_count: 0..IN_PACKETS;
  host_in_acked: Seq;
  host_in_phase: HostPhase;
  host_in_remaining: Offset;
  host_in_granted: Offset;
  host_in_bad: boolean;
  host_in_retry: boolean;
  host_in_stale: boolean;
  host_in_clearing: boolean;
  clears_left: 0..1;
  resets_left: 0..1;
  finished: boolean;

-- Host takes a response

procedure host_takes(r: Response; good: boolean);
var step: 0..SEQ_COUNT-1;
var stop: boolean;
begin
  if r.context = 0 then
    switch r.kind
    case RSP_ACK:
      step := (r.seq + SEQ_COUNT - host_out_acked) % SEQ_COUNT;
      assert host_out_pending > 0 "OUT: ACK with no packet outstanding";
      assert step <= host_out_sent "OUT: ACK beyond the packets sent";
      host_out_pending := host_out_pending - 1;
      host_out_acked := r.seq;
      host_out_done := host_out_done + step;
      host_out_sent := host_out_sent - step;
      if r.retry then
        host_out_rewind := true;
      end;
      host_out_limit := r.nump;
    case RSP_NRDY:
      assert host_out_pending > 0 "OUT: NRDY with no packet outstanding";
      host_out_pending := host_out_pending - 1;
      host_out_stopped := true;
    case RSP_ERDY:
      assert host_out_stopped "OUT: ERDY without a stop";
      step := (r.seq + SEQ_COUNT - host_out_acked) % SEQ_COUNT;
      assert step <= host_out_sent "OUT: ERDY beyond the packets sent";
      host_out_stopped := false;
      host_out_acked := r.seq;
      host_out_done := host_out_done + step;
      host_out_sent := host_out_sent - step;
      host_out_rewind := true;
      host_out_limit := r.nump;
    else
      error "OUT: unexpected response";
    end;
    if host_out_rewind & host_out_pending = 0 then
      host_out_sent := 0;
      host_out_rewind := false;
    end;
  else
    stop := false;
    switch r.kind
    case RSP_DP:
      assert host_in_phase = HOST_WAIT & host_in_remaining > 0 "IN: data packet not asked for";
      assert r.done = (host_in_remaining = host_in_granted) "IN: rsp_done on the wrong data packet";
      if r.done then
        host_in_stale := false;
      end;

      -- Drop data that arrives during a clear, which sends it again from sequence 0
      if !host_in_bad & !host_in_clearing then
        assert r.seq = host_in_want "IN: data packet out of order";
        if good then
          host_in_want := (host_in_want + 1) % SEQ_COUNT;
          host_in_count := host_in_count + 1;
        else
          host_in_bad := true;
        end;
      end;
      host_in_remaining := host_in_remaining - 1;
      if host_in_remaining = 0 then
        if host_in_bad then
          host_in_retry := true;
        end;
        host_in_phase := HOST_IDLE;
        undefine host_in_remaining;
        undefine host_in_granted;
      end;
    case RSP_NRDY:
      assert host_in_phase = HOST_WAIT & host_in_remaining > 0 "IN: NRDY outside a request or burst";
      assert r.done = (host_in_remaining = host_in_granted) "IN: rsp_done on the wrong NRDY";
      if r.done then
        host_in_stale := false;
      end;
      stop := true;
    case RSP_ERDY:
      assert !r.done "IN: ERDY with rsp_done";
      if host_in_phase = HOST_STOPPED then
        host_in_phase := HOST_IDLE;
      else
        assert host_in_stale "IN: ERDY without a stop";
        host_in_stale := false;
      end;
    else
      error "IN: unexpected response";
    end;

    -- Retry a bad packet as soon as the burst has stopped. An ERDY decided
    -- before the retry may still arrive, and the host ignores it.
    if stop then
      if host_in_bad then
        host_in_retry := true;
        host_in_stale := true;
        host_in_phase := HOST_IDLE;
      else
        host_in_phase := HOST_STOPPED;
      end;
      undefine host_in_remaining;
      undefine host_in_granted;
    end;
  end;
end;


function queue_answers(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].done then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ERDY and burst candidates

function candidate(c: Context; release: boolean): boolean;
var packets: 0..2;
begin
  if c = 0 then
    packets := out_packets - (release ? 1 : 0);
    return out_owed & packets + (out_filling ? 1 : 0) < 2;
  end;

  -- An open burst offers its NRDY only after its payload has left, so that a
  -- packet committed meanwhile still continues the burst.
  return in_owed & in_sent < in_packets | in_burst & (in_sent < in_packets | in_flight = 0);
end;

function in_flight_entries(): 0..QUEUE_DEPTH+3;
var n: 0..QUEUE_DEPTH+3;
begin
  n := (txd_busy ? 1 : 0) + (rsp_valid & rsp.kind = RSP_DP ? 1 : 0)
       + (staged & staged_entry.kind = RSP_DP ? 1 : 0);
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = RSP_DP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function response_for(c: Context): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].context = c then
        return true;
      end;
    end;
  end;
  return staged & staged_entry.context = c | rsp_valid & rsp.context = c;
end;

-- One link cycle

ruleset action: Action; event: EastEvent; ready: boolean; good: boolean; last: boolean do
  rule "link cycle"
    -- host may send this
    (action = SEND_NONE
     | action = SEND_HEADER & !host_out_in_packet & !host_out_stopped & !host_out_rewind
       & !host_out_clearing & host_out_sent < host_out_limit & host_out_pending < 2
       & host_out_done + host_out_sent < OUT_PACKETS & outstanding < OUTSTANDING
     | action = SEND_END & host_out_in_packet
     | (action = SEND_REQUEST_1 | action = SEND_REQUEST_2) & !host_out_in_packet
       & host_in_phase = HOST_IDLE & !host_in_clearing & outstanding < OUTSTANDING
     | action = SEND_ACK_ONLY & !host_out_in_packet & host_in_acked != host_in_want
       & !host_in_clearing
     | action = SEND_CLEAR_OUT & !host_out_in_packet & clears_left > 0
       & host_out_pending = 0 & !host_out_clearing
     -- a data packet taken in this cycle is not acknowledged yet
     | action = SEND_CLEAR_IN & !host_out_in_packet & clears_left > 0
       & host_in_acked = host_in_want & !host_in_clearing
       & !(rsp_valid & ready & rsp.kind = RSP_DP))
    -- east side may do this
    & (event = EAST_NONE
       | event = EAST_DRAIN & out_packets > 0 & !out_draining
       | event = EAST_RELEASE & out_draining
       | event = EAST_FILL & !in_filling & in_packets < 2 & in_arrived < IN_PACKETS
       | event = EAST_ARRIVAL & in_filling)
    -- ready only matters with a response offered
    & (!ready | rsp_valid)
    -- only SEND_END and data responses use good
    & (good | action = SEND_END | rsp_valid & ready & rsp.kind = RSP_DP)
    -- last is the final txd word, or a zero-length data packet taken
    & (!last | txd_busy | rsp_valid & ready & rsp.kind = RSP_DP)
  ==>
  var r: Request;
  var taken: Response;
  var entry: Response;
  var push: boolean;
  var direct: boolean;
  var room: boolean;
  var release: boolean;
  var commit: boolean;
  var freed: 0..2;
  var c: Context;
  var chosen: 0..CONTEXTS;
  var step: 0..SEQ_COUNT-1;
  var held: 0..2;
  var offset: 0..2;
  var sent_left: 0..2;
  var target: 0..2;
  var flight: 0..QUEUE_DEPTH+3;
  var streaming: boolean;
  var blocked: boolean;
  begin
    release := event = EAST_RELEASE;
    flight := in_flight_entries();
    streaming := txd_busy;
    blocked := txd_busy | rsp_valid & rsp.kind = RSP_DP;
    commit := false;
    freed := 0;
    room := queue_count + (staged ? 1 : 0) <= QUEUE_DEPTH - 5;

    -- Decide a request, else a CRC verdict, else one ERDY or burst packet
    push := false;
    undefine entry;
    if req_valid then
      c := req.context;
      entry.context := c;
      entry.done := true;
      switch req.kind
      case REQ_DATA:
        assert !out_pending "OUT: header before the previous packet ended";
        out_pending := true;
        if req.seq != out_expected then
          out_action := ACTION_MISMATCH;
        elsif out_packets - (release ? 1 : 0) + (out_filling ? 1 : 0) < 2 then
          out_action := ACTION_STORE;
          out_filling := true;
        else
          out_action := ACTION_NO_SLOT;
        end;
        undefine entry;
      case REQ_IN:
        step := (req.seq + SEQ_COUNT - in_base) % SEQ_COUNT;
        if step > 2 then
          entry.kind := RSP_STALL;
          push := req.nump != 0;
        else
          held := in_packets;
          freed := (step > held) ? held : step;
          assert freed <= in_sent "IN: acknowledgment of a packet not sent";
          in_base := (in_base + freed) % SEQ_COUNT;
          held := held - freed;
          offset := step - freed;
          sent_left := in_sent - freed;
          in_sent := sent_left;
          if req.nump != 0 then
            assert !in_burst "IN: request during a burst";
            push := true;
            target := (req.retry | offset > sent_left) ? offset : sent_left;
            in_cut := false;
            if target < held & target - offset < req.nump then
              entry.kind := RSP_DP;
              entry.seq := (in_base + target) % SEQ_COUNT;
              in_sent := target + 1;
              in_limit := req.nump - 1 - (target - offset);
              in_owed := false;
              in_burst := in_limit != 0;
              in_flight := in_flight + 1;
            else
              entry.kind := RSP_NRDY;
              in_owed := true;
              in_burst := false;
            end;
          end;
        end;
        if !push then
          undefine entry;
        end;
      case REQ_CLEAR:
        if c = 0 then
          out_expected := 0;
          out_owed := false;
        else
          in_base := 0;
          in_sent := 0;
          in_burst := false;
          in_owed := false;
          in_cut := false;
        end;
        clear_done[c] := true;
        undefine entry;
      end;

    elsif end_valid then
      assert out_pending "OUT: rxd_end without a header";
      push := true;
      entry.context := 0;
      entry.done := true;
      entry.kind := RSP_ACK;
      entry.retry := false;
      switch out_action
      case ACTION_STORE:
        out_filling := false;
        if end_good then
          commit := true;
          out_expected := (out_expected + 1) % SEQ_COUNT;
        else
          entry.retry := true;
        end;
        entry.seq := out_expected;
      case ACTION_MISMATCH:
        entry.retry := true;
        entry.seq := out_expected;
      case ACTION_NO_SLOT:
        entry.kind := RSP_NRDY;
        undefine entry.retry;
        out_owed := true;
      end;
      if entry.kind = RSP_ACK then
        entry.nump := (out_packets - (release ? 1 : 0) + (commit ? 1 : 0) = 2) ? 1 : 2;
      end;
      out_pending := false;
      undefine out_action;

    elsif room then
      chosen := CONTEXTS;
      for k: 1..CONTEXTS do
        for n: Context do
          if chosen = CONTEXTS & candidate(n, release) & (round_robin + k) % CONTEXTS = n then
            chosen := n;
          end;
        end;
      end;
      if chosen < CONTEXTS then
        c := chosen;
        round_robin := c;
        push := true;
        entry.context := c;
        entry.done := false;
        entry.kind := RSP_ERDY;
        if c = 0 then
          entry.seq := out_expected;
          entry.nump := 2;
          out_owed := false;
        elsif in_owed then
          entry.seq := (in_base + in_sent) % SEQ_COUNT;
          in_owed := false;
        elsif in_sent < in_packets then
          entry.kind := RSP_DP;
          entry.seq := (in_base + in_sent) % SEQ_COUNT;
          in_sent := in_sent + 1;
          in_limit := in_limit - 1;
          in_burst := in_limit != 0;
          in_flight := in_flight + 1;
        else
          entry.kind := RSP_NRDY;
          in_owed := true;
          in_burst := false;
          in_cut := true;
        end;
      end;
    end;

    -- Take the response, and start its payload on txd
    direct := false;
    if rsp_valid & ready then
      taken := rsp;
      rsp_valid := false;
      undefine rsp;
      if taken.done then
        outstanding := outstanding - 1;
      end;
      if taken.kind = RSP_STALL then
        error "STALL to a legal request";
      end;
      if taken.kind = RSP_DP then
        if last then
          in_flight := in_flight - 1;
        else
          txd_busy := true;
        end;
      end;
      host_takes(taken, good);
    else
      undefine taken;
    end;

    -- Take the last payload word
    if last & streaming then
      txd_busy := false;
      in_flight := in_flight - 1;
    end;

    -- Load the next response, holding a data packet until the payload before it has left
    if !rsp_valid then
      if queue_count > 0 then
        if !(blocked & queue[0].kind = RSP_DP) then
          rsp := queue[0];
          rsp_valid := true;
          for i: 0..QUEUE_DEPTH-2 do
            queue[i] := queue[i+1];
          end;
          undefine queue[QUEUE_DEPTH-1];
          queue_count := queue_count - 1;
        end;
      elsif staged then
        if !(blocked & staged_entry.kind = RSP_DP) then
          rsp := staged_entry;
          rsp_valid := true;
          direct := true;
        end;
      end;
    end;

    -- Register the decision
    if staged & !direct then
      assert queue_count < QUEUE_DEPTH "response queue overflow";
      queue[queue_count] := staged_entry;
      queue_count := queue_count + 1;
    end;
    staged := push;
    if push then
      staged_entry := entry;
    else
      undefine staged_entry;
    end;

    -- Update the buffer halves
    out_packets := out_packets - (release ? 1 : 0) + (commit ? 1 : 0);
    in_packets := in_packets - freed;
    switch event
    case EAST_DRAIN:
      out_draining := true;
    case EAST_RELEASE:
      out_draining := false;
    case EAST_FILL:
      in_filling := true;
      in_arrived := in_arrived + 1;
    case EAST_ARRIVAL:
      if in_cut & flight > 0 & in_sent = in_packets then
        error "IN: burst stopped although its next packet arrived during the previous one";
      end;
      in_filling := false;
      in_packets := in_packets + 1;
    else
    end;

    -- Acknowledge the SETUP once the cleared context has no response left
    for n: Context do
      if clear_done[n] & !response_for(n) then
        clear_done[n] := false;
        if n = 0 then
          host_out_clearing := false;
          host_out_stopped := false;
          host_out_rewind := false;
          host_out_acked := 0;
          host_out_sent := 0;
          host_out_limit := 2;
        else
          host_in_clearing := false;
          host_in_phase := HOST_IDLE;
          undefine host_in_remaining;
          undefine host_in_granted;
          host_in_want := 0;
          host_in_acked := 0;
          host_in_bad := false;
          host_in_retry := false;
          host_in_stale := false;
        end;
      end;
    end;

    -- Register the host's next request
    req_valid := false;
    undefine req;
    end_valid := false;
    undefine end_good;
    undefine r;
    switch action
    case SEND_HEADER:
      r.kind := REQ_DATA;
      r.context := 0;
      r.seq := (host_out_acked + host_out_sent) % SEQ_COUNT;
      req := r;
      req_valid := true;
      host_out_sent := host_out_sent + 1;
      host_out_pending := host_out_pending + 1;
      host_out_in_packet := true;
      outstanding := outstanding + 1;
    case SEND_END:
      end_valid := true;
      end_good := good;
      host_out_in_packet := false;
    case SEND_REQUEST_1, SEND_REQUEST_2:
      r.kind := REQ_IN;
      r.context := 1;
      r.seq := host_in_want;
      r.nump := (action = SEND_REQUEST_1) ? 1 : 2;
      r.retry := host_in_retry;
      req := r;
      req_valid := true;
      host_in_acked := host_in_want;
      host_in_phase := HOST_WAIT;
      host_in_remaining := r.nump;
      host_in_granted := r.nump;
      host_in_bad := false;
      host_in_retry := false;
      outstanding := outstanding + 1;
    case SEND_ACK_ONLY:
      r.kind := REQ_IN;
      r.context := 1;
      r.seq := host_in_want;
      r.nump := 0;
      r.retry := false;
      req := r;
      req_valid := true;
      host_in_acked := host_in_want;
    case SEND_CLEAR_OUT, SEND_CLEAR_IN:
      r.kind := REQ_CLEAR;
      r.context := (action = SEND_CLEAR_OUT) ? 0 : 1;
      req := r;
      req_valid := true;
      clears_left := 0;
      if action = SEND_CLEAR_OUT then
        host_out_clearing := true;
      else
        host_in_clearing := true;
      end;
    else
    end;
  end;
end;

rule "workload finished"
  host_out_done = OUT_PACKETS & host_out_pending = 0 & !host_out_stopped
  & out_packets = 0 & host_in_count = IN_PACKETS & host_in_phase = HOST_STOPPED
==>
begin
  finished := !finished;
end;

-- Link reset of the block and the host

procedure link_reset();
begin
  req_valid := false;
  undefine req;
  end_valid := false;
  undefine end_good;
  rsp_valid := false;
  undefine rsp;
  staged := false;
  undefine staged_entry;
  queue_count := 0;
  undefine queue;
  round_robin := 0;

  out_expected := 0;
  out_owed := false;
  out_pending := false;
  undefine out_action;
  out_packets := 0;
  out_filling := false;
  out_draining := false;

  in_base := 0;
  in_sent := 0;
  in_burst := false;
  in_limit := 0;
  in_owed := false;
  in_packets := 0;
  in_filling := false;
  in_arrived := 0;
  in_flight := 0;
  in_cut := false;
  txd_busy := false;

  outstanding := 0;
  clear_done[0] := false;
  clear_done[1] := false;

  host_out_acked := 0;
  host_out_done := 0;
  host_out_sent := 0;
  host_out_limit := 2;
  host_out_pending := 0;
  host_out_stopped := false;
  host_out_rewind := false;
  host_out_in_packet := false;
  host_out_clearing := false;

  host_in_want := 0;
  host_in_count := 0;
  host_in_acked := 0;
  host_in_phase := HOST_IDLE;
  undefine host_in_remaining;
  undefine host_in_granted;
  host_in_bad := false;
  host_in_retry := false;
  host_in_stale := false;
  host_in_clearing := false;
  clears_left := 1;
  finished := false;
end;

startstate "power up"
begin
  link_reset();
  resets_left := 1;
end;

rule "link reset"
  resets_left > 0
==>
begin
  link_reset();
  resets_left := 0;
end;

invariant "OUT stop is followed by one ERDY"
  host_out_stopped & !host_out_clearing
  -> out_owed | rsp_valid & rsp.kind = RSP_ERDY & rsp.context = 0
     | staged & staged_entry.kind = RSP_ERDY & staged_entry.context = 0
     | exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].kind = RSP_ERDY & queue[i].context = 0 end;

invariant "IN stop is followed by one ERDY"
  host_in_phase = HOST_STOPPED & !host_in_clearing
  -> in_owed | rsp_valid & rsp.kind = RSP_ERDY & rsp.context = 1
     | staged & staged_entry.kind = RSP_ERDY & staged_entry.context = 1
     | exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].kind = RSP_ERDY & queue[i].context = 1 end;

invariant "answers match outstanding requests"
  outstanding = (rsp_valid & rsp.done ? 1 : 0) + (staged & staged_entry.done ? 1 : 0)
    + (req_valid & req.kind = REQ_IN & req.nump > 0 ? 1 : 0)
    + (req_valid & req.kind = REQ_DATA | out_pending ? 1 : 0)
    + queue_answers();

invariant "OUT slots in range"
  out_packets + (out_filling ? 1 : 0) <= 2 & (out_draining -> out_packets > 0);

invariant "IN slots in range"
  in_packets + (in_filling ? 1 : 0) <= 2 & in_sent <= in_packets;

invariant "IN packets in flight counted"
  in_flight = in_flight_entries();

invariant "NRDY of an open burst waits for its payload"
  rsp_valid & rsp.kind = RSP_NRDY & rsp.context = 1 & !rsp.done -> in_flight = 0;
