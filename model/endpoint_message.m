-- Endpoint protocol at message level

const
  -- endpoint that the host halts: 0 none (plain clear), 1 OUT, 2 IN
  HALT_RUN: 0;

  SEQ_COUNT: 4;

  -- A halt run sends two packets on the other endpoint to stay within the run time limit.
  OUT_PACKETS: (HALT_RUN = 2) ? 2 : 3;
  IN_PACKETS: (HALT_RUN = 1) ? 2 : 3;
  LINK_DEPTH: 2;
  REPLY_DEPTH: 3;
  EAST_DEPTH: 2;
  BRIDGE_OUT_BUFFERS: 1;

type
  Seq: 0..SEQ_COUNT-1;
  Id: 0..2;
  Offset: 0..2;
  Grant: 0..3;
  Endpoint: enum { EP_OUT, EP_IN };

  RxKind: enum { RX_DATA, RX_REQUEST, RX_CLEAR, RX_HALT };
  RxMessage: record
    kind: RxKind;
    seq: Seq;
    nump: Grant;
    retry: boolean;
    good: boolean;
    id: Id;
    endpoint: Endpoint;
  end;

  TxKind: enum { TX_DP, TX_ACK, TX_NRDY, TX_ERDY, TX_STALL };
  TxMessage: record
    kind: TxKind;
    seq: Seq;
    nump: Offset;
    retry: boolean;
    eob: boolean;
    id: Id;
    done: boolean;
  end;

  EastKind: enum { EAST_DATA, EAST_CREDIT };
  EastMessage: record
    kind: EastKind;
    id: Id;
  end;

  LinkQueue: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of RxMessage;
  end;
  ReplyQueue: record
    count: 0..REPLY_DEPTH;
    entry: array [0..REPLY_DEPTH-1] of TxMessage;
  end;
  EastQueue: record
    count: 0..EAST_DEPTH;
    entry: array [0..EAST_DEPTH-1] of EastMessage;
  end;
  ControlQueue: record
    count: 0..2;
    entry: array [0..1] of Endpoint;
  end;

  OutSlotState: enum { OUT_FILLING, OUT_COMMITTED, OUT_DRAINING };
  OutSlot: record
    state: OutSlotState;
    id: Id;
  end;
  InSlotState: enum { IN_FILLING, IN_COMMITTED, IN_SENT };
  InSlot: record
    state: InSlotState;
    id: Id;
  end;
  OutDecision: enum { DECIDE_STORE, DECIDE_REFUSE, DECIDE_MISMATCH };
  HostPhase: enum { HOST_IDLE, HOST_WAIT, HOST_STOPPED };
  HaltPhase: enum { HALT_NONE, HALT_SETTING, HALT_HALTED, HALT_CLEARING };

var
  -- channels
  link_rx: LinkQueue;
  reply_out: ReplyQueue;
  reply_in: ReplyQueue;
  reply_control: ControlQueue;
  east_tx: EastQueue;
  east_rx: EastQueue;

  -- OUT context, link half (slot 0 is the oldest)
  out_expected: Seq;
  out_count: 0..2;
  out_slot: array [0..1] of OutSlot;
  out_owed: boolean;
  out_receiving: boolean;
  out_decision: OutDecision;

  -- IN context, link half (slot 0 holds packet base)
  in_base: Seq;
  in_count: 0..2;
  in_slot: array [0..1] of InSlot;
  in_next: Offset;
  in_limit: Grant;
  in_burst: boolean;
  in_owed: boolean;
  in_cut: boolean;
  in_credits_to_return: 0..2;

  -- top halt bits, STALL register and SETUPs waiting for their ACK
  halted: array [Endpoint] of boolean;
  stall_pending: boolean;
  stall_endpoint: Endpoint;
  clear_done: array [Endpoint] of boolean;
  halt_waiting: array [Endpoint] of boolean;
  setup_open: boolean;

  -- east domain of the device
  east_in_reset: boolean;
  east_out_credits: 0..BRIDGE_OUT_BUFFERS;
  east_resets_left: 0..1;

  -- bridge
  bridge_in_credits: 0..2;
  bridge_in_id: 0..IN_PACKETS;
  bridge_out_next: 0..OUT_PACKETS;
  bridge_out_used: 0..BRIDGE_OUT_BUFFERS;
  bridge_out_credits_to_send: 0..BRIDGE_OUT_BUFFERS;

  -- host, OUT endpoint
  host_out_acked: Seq;
  host_out_done: 0..OUT_PACKETS;
  host_out_sent: Offset;
  host_out_limit: Offset;
  host_out_pending: 0..3;
  host_out_stopped: boolean;
  host_out_rewind: boolean;
  host_out_clearing: boolean;

  -- host, IN endpoint
  host_in_want: Seq;
  host_in_id: 0..IN_PACKETS;
  host_in_acked: Seq;
  host_in_phase: HostPhase;
  host_in_remaining: Grant;
  host_in_granted: Grant;
  host_in_bad: boolean;
  host_in_retry: boolean;
  host_in_stale: boolean;
  host_in_clearing: boolean;

  -- host, halt of either endpoint
  host_halt: array [Endpoint] of HaltPhase;
  host_stall_owed: array [Endpoint] of 0..3;
  probes_left: 0..1;
  clears_left: 0..1;

-- Queue functions

procedure push_link(m: RxMessage);
begin
  assert link_rx.count < LINK_DEPTH "link_rx overflow";
  link_rx.entry[link_rx.count] := m;
  link_rx.count := link_rx.count + 1;
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH-2 do
    link_rx.entry[i] := link_rx.entry[i+1];
  end;
  undefine link_rx.entry[LINK_DEPTH-1];
  link_rx.count := link_rx.count - 1;
end;

procedure push_reply(var q: ReplyQueue; m: TxMessage; done: boolean);
begin
  assert q.count < REPLY_DEPTH "reply queue overflow";
  q.entry[q.count] := m;
  q.entry[q.count].done := done;
  q.count := q.count + 1;
end;

procedure pop_reply(var q: ReplyQueue);
begin
  for i: 0..REPLY_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[REPLY_DEPTH-1];
  q.count := q.count - 1;
end;

procedure push_east(var q: EastQueue; kind: EastKind; id: Id);
begin
  assert q.count < EAST_DEPTH "east queue overflow";
  q.entry[q.count].kind := kind;
  if kind = EAST_DATA then
    q.entry[q.count].id := id;
  end;
  q.count := q.count + 1;
end;

procedure pop_east(var q: EastQueue);
begin
  for i: 0..EAST_DEPTH-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[EAST_DEPTH-1];
  q.count := q.count - 1;
end;

function reply_holds(q: ReplyQueue; kind: TxKind): boolean;
begin
  for i: 0..REPLY_DEPTH-1 do
    if i < q.count then
      if q.entry[i].kind = kind then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds_done(q: ReplyQueue): boolean;
begin
  for i: 0..REPLY_DEPTH-1 do
    if i < q.count then
      if q.entry[i].done then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Responses of a halted context with rsp_done 0 are taken by the top and not sent
function top_drops(q: ReplyQueue; e: Endpoint): boolean;
begin
  return q.count > 0 & halted[e] & !q.entry[0].done;
end;

function halt_run(e: Endpoint): boolean;
begin
  return e = EP_OUT & HALT_RUN = 1 | e = EP_IN & HALT_RUN = 2;
end;

function count_data(q: EastQueue): 0..EAST_DEPTH;
var n: 0..EAST_DEPTH;
begin
  n := 0;
  for i: 0..EAST_DEPTH-1 do
    if i < q.count then
      if q.entry[i].kind = EAST_DATA then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- OUT slot functions

function out_nump(): Offset;
var n: 0..3;
begin
  n := 2 - out_count;
  if out_count > 0 then
    if out_slot[out_count-1].state = OUT_FILLING then
      n := n + 1;
    end;
    if out_slot[0].state != OUT_FILLING then
      n := n + 1;
    end;
  end;
  assert n >= 1 & n <= 2 "OUT credit out of range";
  return n;
end;

function out_draining(): 0..1;
begin
  if out_count > 0 then
    if out_slot[0].state = OUT_DRAINING then
      return 1;
    end;
  end;
  return 0;
end;

procedure out_remove_oldest();
begin
  out_slot[0] := out_slot[1];
  undefine out_slot[1];
  out_count := out_count - 1;
end;

procedure reply_ack_out(retry: boolean);
var m: TxMessage;
begin
  undefine m;
  m.kind := TX_ACK;
  m.seq := out_expected;
  m.nump := out_nump();
  m.retry := retry;
  push_reply(reply_out, m, true);
end;

-- IN slot functions

function in_held(k: 0..2): boolean;
begin
  if k < in_count then
    return in_slot[k].state != IN_FILLING;
  end;
  return false;
end;

function in_sent_held(): boolean;
begin
  for i: 0..1 do
    if i < in_count then
      if in_slot[i].state = IN_SENT then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure in_send_next(done: boolean);
var answer: TxMessage;
begin
  assert in_held(in_next) "IN: burst reached a packet not held";
  undefine answer;
  answer.kind := TX_DP;
  answer.seq := (in_base + in_next) % SEQ_COUNT;
  answer.id := in_slot[in_next].id;
  answer.eob := false;
  in_slot[in_next].state := IN_SENT;
  in_next := in_next + 1;
  in_burst := in_next < in_limit;
  push_reply(reply_in, answer, done);
end;

procedure in_free_oldest();
begin
  assert in_slot[0].state = IN_SENT "IN: acknowledged packet was never sent";
  in_slot[0] := in_slot[1];
  undefine in_slot[1];
  in_count := in_count - 1;
  in_base := (in_base + 1) % SEQ_COUNT;
  in_credits_to_return := in_credits_to_return + 1;
end;

-- Host, OUT endpoint

ruleset good: boolean do
  rule "host sends OUT data packet"
    !host_out_stopped & !host_out_rewind & !host_out_clearing
    & host_halt[EP_OUT] = HALT_NONE & host_out_sent < host_out_limit & host_out_pending < 3
    & host_out_done + host_out_sent < OUT_PACKETS & link_rx.count < LINK_DEPTH
  ==>
  var m: RxMessage;
  begin
    undefine m;
    m.kind := RX_DATA;
    m.seq := (host_out_acked + host_out_sent) % SEQ_COUNT;
    m.id := host_out_done + host_out_sent;
    m.good := good;
    push_link(m);
    host_out_sent := host_out_sent + 1;
    host_out_pending := host_out_pending + 1;
  end;
end;

rule "host clears OUT endpoint"
  HALT_RUN = 0 & clears_left > 0 & host_out_pending = 0 & !host_out_clearing
  & link_rx.count < LINK_DEPTH
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_CLEAR;
  m.endpoint := EP_OUT;
  push_link(m);
  host_out_clearing := true;
  clears_left := 0;
end;

-- SET_FEATURE (ENDPOINT_HALT) may meet answers still owed to the host
rule "host halts OUT endpoint"
  halt_run(EP_OUT) & clears_left > 0 & !host_out_clearing & link_rx.count < LINK_DEPTH
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_HALT;
  m.endpoint := EP_OUT;
  push_link(m);
  host_out_clearing := true;
  host_halt[EP_OUT] := HALT_SETTING;
  clears_left := 0;
end;

rule "host sends OUT data packet to halted endpoint"
  probes_left > 0 & link_rx.count < LINK_DEPTH
  & (host_halt[EP_OUT] = HALT_SETTING | host_halt[EP_OUT] = HALT_HALTED)
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_DATA;
  m.seq := (host_out_acked + host_out_sent) % SEQ_COUNT;
  m.id := 0;
  m.good := true;
  push_link(m);
  host_stall_owed[EP_OUT] := host_stall_owed[EP_OUT] + 1;
  probes_left := 0;
end;

rule "host takes OUT reply"
  reply_out.count > 0 & !top_drops(reply_out, EP_OUT)
==>
var m: TxMessage;
var step: 0..SEQ_COUNT-1;
begin
  m := reply_out.entry[0];
  pop_reply(reply_out);
  assert host_halt[EP_OUT] != HALT_HALTED & host_halt[EP_OUT] != HALT_CLEARING
    "OUT: answer of a halted endpoint reached the host";
  switch m.kind
  case TX_ACK:
    step := (m.seq + SEQ_COUNT - host_out_acked) % SEQ_COUNT;
    assert host_out_pending > 0 "OUT: ACK with no packet outstanding";
    assert step <= host_out_sent "OUT: ACK beyond the packets sent";
    host_out_pending := host_out_pending - 1;
    host_out_acked := m.seq;
    host_out_done := host_out_done + step;
    host_out_sent := host_out_sent - step;
    if m.retry then
      host_out_rewind := true;
    end;
    host_out_limit := m.nump;
  case TX_NRDY:
    assert host_out_pending > 0 "OUT: NRDY with no packet outstanding";
    host_out_pending := host_out_pending - 1;
    host_out_stopped := true;
  case TX_ERDY:
    assert host_out_stopped "OUT: ERDY without a stop";
    step := (m.seq + SEQ_COUNT - host_out_acked) % SEQ_COUNT;
    assert step <= host_out_sent "OUT: ERDY beyond the packets sent";
    host_out_stopped := false;
    host_out_acked := m.seq;
    host_out_done := host_out_done + step;
    host_out_sent := host_out_sent - step;
    host_out_rewind := true;
    host_out_limit := m.nump;
  else
    error "OUT: unexpected reply";
  end;

  -- Resend from the acknowledged packet once every answer is in.
  if host_out_rewind & host_out_pending = 0 then
    host_out_sent := 0;
    host_out_rewind := false;
  end;
end;

-- Host, IN endpoint

ruleset nump: 1..3 do
  rule "host sends IN request"
    host_in_phase = HOST_IDLE & !host_in_clearing & host_halt[EP_IN] = HALT_NONE
    & link_rx.count < LINK_DEPTH
  ==>
  var m: RxMessage;
  begin
    undefine m;
    m.kind := RX_REQUEST;
    m.seq := host_in_want;
    m.nump := nump;
    m.retry := host_in_retry;
    push_link(m);
    host_in_acked := host_in_want;
    host_in_phase := HOST_WAIT;
    host_in_remaining := nump;
    host_in_granted := nump;
    host_in_bad := false;
    host_in_retry := false;
  end;
end;

rule "host acknowledges IN packets"
  host_in_acked != host_in_want & link_rx.count < LINK_DEPTH
  & (!host_in_clearing & host_halt[EP_IN] = HALT_NONE
     | host_halt[EP_IN] = HALT_SETTING | host_halt[EP_IN] = HALT_HALTED)
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_REQUEST;
  m.seq := host_in_want;
  m.nump := 0;
  m.retry := false;
  push_link(m);
  host_in_acked := host_in_want;
  if host_halt[EP_IN] != HALT_NONE then
    host_stall_owed[EP_IN] := host_stall_owed[EP_IN] + 1;
  end;
end;

rule "host clears IN endpoint"
  HALT_RUN = 0 & clears_left > 0 & host_in_acked = host_in_want & !host_in_clearing
  & link_rx.count < LINK_DEPTH
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_CLEAR;
  m.endpoint := EP_IN;
  push_link(m);
  host_in_clearing := true;
  clears_left := 0;
end;

-- The host may still owe acknowledgments, which it sends after the SETUP
rule "host halts IN endpoint"
  halt_run(EP_IN) & clears_left > 0 & !host_in_clearing
  & link_rx.count < LINK_DEPTH
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_HALT;
  m.endpoint := EP_IN;
  push_link(m);
  host_in_clearing := true;
  host_halt[EP_IN] := HALT_SETTING;
  clears_left := 0;
end;

rule "host sends IN request to halted endpoint"
  probes_left > 0 & link_rx.count < LINK_DEPTH
  & (host_halt[EP_IN] = HALT_SETTING | host_halt[EP_IN] = HALT_HALTED)
==>
var m: RxMessage;
begin
  undefine m;
  m.kind := RX_REQUEST;
  m.seq := host_in_want;
  m.nump := 1;
  m.retry := false;
  push_link(m);
  host_stall_owed[EP_IN] := host_stall_owed[EP_IN] + 1;
  host_in_acked := host_in_want;
  probes_left := 0;
end;

ruleset e: Endpoint do
  rule "host clears halt"
    host_halt[e] = HALT_HALTED & link_rx.count < LINK_DEPTH
    & (e = EP_OUT | host_in_acked = host_in_want)
  ==>
  var m: RxMessage;
  begin
    undefine m;
    m.kind := RX_CLEAR;
    m.endpoint := e;
    push_link(m);
    host_halt[e] := HALT_CLEARING;
    if e = EP_OUT then
      host_out_clearing := true;
    else
      host_in_clearing := true;
    end;
  end;
end;

rule "host takes STALL"
  stall_pending
==>
begin
  assert host_stall_owed[stall_endpoint] > 0 "STALL not asked for";
  assert host_halt[stall_endpoint] != HALT_NONE "STALL reached the host after its endpoint's halt was cleared";
  host_stall_owed[stall_endpoint] := host_stall_owed[stall_endpoint] - 1;
  stall_pending := false;
  undefine stall_endpoint;
end;

ruleset good: boolean do
  rule "host takes IN reply"
    reply_in.count > 0 & !top_drops(reply_in, EP_IN)
  ==>
  var m: TxMessage;
  var step: 0..SEQ_COUNT-1;
  var stop: boolean;
  begin
    m := reply_in.entry[0];
    pop_reply(reply_in);
    assert host_halt[EP_IN] != HALT_HALTED & host_halt[EP_IN] != HALT_CLEARING
      "IN: answer of a halted endpoint reached the host";
    stop := false;
    switch m.kind
    case TX_DP:
      assert host_in_phase = HOST_WAIT & host_in_remaining > 0 "IN: data packet not asked for";
      if host_in_remaining = host_in_granted then
        host_in_stale := false;
      end;

      -- Drop data that arrives during a clear, which sends it again from sequence 0
      if !host_in_bad & (!host_in_clearing | host_halt[EP_IN] = HALT_SETTING) then
        assert m.seq = host_in_want "IN: data packet out of order";
        if good then
          assert m.id >= host_in_id "IN: bridge packet delivered twice";
          assert m.id = host_in_id "IN: bridge packet lost";
          host_in_want := (host_in_want + 1) % SEQ_COUNT;
          host_in_id := host_in_id + 1;
        else
          host_in_bad := true;
        end;
      end;
      host_in_remaining := host_in_remaining - 1;

      -- The device sends eob 0, but the host still obeys the field
      stop := m.eob;
      if !stop & host_in_remaining = 0 then
        if host_in_bad then
          host_in_retry := true;
        end;
        host_in_phase := HOST_IDLE;
        undefine host_in_remaining;
        undefine host_in_granted;
      end;
    case TX_NRDY:
      assert host_in_phase = HOST_WAIT & host_in_remaining > 0 "IN: NRDY outside a request or burst";
      if host_in_remaining = host_in_granted then
        host_in_stale := false;
      end;
      stop := true;
    case TX_ERDY:
      if host_in_phase = HOST_STOPPED then
        step := (m.seq + SEQ_COUNT - host_in_want) % SEQ_COUNT;
        assert step <= 2 "IN: ERDY names a packet the host cannot ask for";
        host_in_phase := HOST_IDLE;
      else
        assert host_in_stale "IN: ERDY without a stop";
        host_in_stale := false;
      end;
    else
      error "IN: unexpected reply";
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

rule "host takes SETUP ACK"
  reply_control.count > 0
==>
var e: Endpoint;
begin
  e := reply_control.entry[0];
  if reply_control.count = 2 then
    reply_control.entry[0] := reply_control.entry[1];
  end;
  undefine reply_control.entry[1];
  reply_control.count := reply_control.count - 1;
  if e = EP_OUT then
    assert host_out_clearing "SETUP ACK not asked for";
    host_out_clearing := false;
    if host_halt[EP_OUT] = HALT_SETTING then
      assert host_out_pending = 0 "OUT: answer still owed at the SETUP ACK of the halt";
      host_halt[EP_OUT] := HALT_HALTED;
    else
      assert out_expected = 0 & !out_owed "OUT: endpoint not cleared at the SETUP ACK";
      host_halt[EP_OUT] := HALT_NONE;
      host_out_stopped := false;
      host_out_rewind := false;
      host_out_acked := 0;
      host_out_sent := 0;
      host_out_limit := 2;
    end;
  else
    assert host_in_clearing "SETUP ACK not asked for";
    host_in_clearing := false;
    if host_halt[EP_IN] = HALT_SETTING then
      host_halt[EP_IN] := HALT_HALTED;
    else
      assert in_base = 0 & in_next = 0 & !in_burst & !in_owed & !in_sent_held()
        "IN: endpoint not cleared at the SETUP ACK";
      host_halt[EP_IN] := HALT_NONE;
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

-- Device, OUT data packets

rule "device decides OUT header"
  link_rx.count > 0 & !out_receiving & !setup_open
  & link_rx.entry[0].kind = RX_DATA & !halted[EP_OUT]
==>
begin
  out_receiving := true;
  if link_rx.entry[0].seq != out_expected then
    out_decision := DECIDE_MISMATCH;
  elsif out_count = 2 then
    out_decision := DECIDE_REFUSE;
  else
    out_decision := DECIDE_STORE;
    out_slot[out_count].state := OUT_FILLING;
    out_slot[out_count].id := link_rx.entry[0].id;
    out_count := out_count + 1;
  end;
end;

rule "device ends OUT data packet"
  out_receiving & reply_out.count < REPLY_DEPTH
==>
var m: TxMessage;
begin
  switch out_decision
  case DECIDE_STORE:
    assert out_slot[out_count-1].state = OUT_FILLING "OUT: filling slot lost";
    if link_rx.entry[0].good then
      out_slot[out_count-1].state := OUT_COMMITTED;
      out_expected := (out_expected + 1) % SEQ_COUNT;
      reply_ack_out(false);
    else
      undefine out_slot[out_count-1];
      out_count := out_count - 1;
      reply_ack_out(true);
    end;
  case DECIDE_REFUSE:
    undefine m;
    m.kind := TX_NRDY;
    push_reply(reply_out, m, true);
    out_owed := true;
  case DECIDE_MISMATCH:
    reply_ack_out(true);
  end;
  out_receiving := false;
  undefine out_decision;
  pop_link();
end;

rule "device sends OUT ERDY"
  out_owed & out_count < 2 & reply_out.count < REPLY_DEPTH
==>
var m: TxMessage;
begin
  undefine m;
  m.kind := TX_ERDY;
  m.seq := out_expected;
  m.nump := out_nump();
  push_reply(reply_out, m, false);
  out_owed := false;
end;

-- Device, IN requests

procedure in_acknowledge(step: 0..2);
begin
  assert step <= in_count "IN: acknowledgment of a packet not held";
  assert step <= in_next "IN: acknowledgment of a packet not sent";
  for i: 1..2 do
    if i <= step then
      in_free_oldest();
    end;
  end;
  in_next := in_next - step;
  if step <= in_limit then
    in_limit := in_limit - step;
  else
    in_limit := 0;
  end;
end;

rule "device decides IN request"
  link_rx.count > 0 & !out_receiving & !setup_open & link_rx.entry[0].kind = RX_REQUEST
  & !halted[EP_IN] & reply_in.count < REPLY_DEPTH
==>
var m: RxMessage;
var step: 0..SEQ_COUNT-1;
var answer: TxMessage;
begin
  m := link_rx.entry[0];
  pop_link();
  undefine answer;
  step := (m.seq + SEQ_COUNT - in_base) % SEQ_COUNT;
  if step > 2 then
    answer.kind := TX_STALL;
    push_reply(reply_in, answer, true);
  else
    in_acknowledge(step);
    if m.nump > 0 then
      assert !in_burst "IN: request during a burst";
      in_limit := m.nump;
      in_cut := false;
      if m.retry then
        in_next := 0;
      end;
      if in_held(in_next) & in_next < in_limit then
        in_owed := false;
        in_send_next(true);
      else
        answer.kind := TX_NRDY;
        push_reply(reply_in, answer, true);
        in_owed := true;
      end;
    end;
  end;
end;

rule "device sends IN data packet"
  in_burst & in_held(in_next) & reply_in.count < REPLY_DEPTH
==>
begin
  in_send_next(false);
end;

-- An open burst waits until its data packets have left, so that a packet
-- arriving meanwhile is sent without a stop.
rule "device ends open IN burst"
  in_burst & !in_held(in_next) & !reply_holds(reply_in, TX_DP)
  & reply_in.count < REPLY_DEPTH
==>
var answer: TxMessage;
begin
  undefine answer;
  answer.kind := TX_NRDY;
  push_reply(reply_in, answer, false);
  in_owed := true;
  in_burst := false;
  in_cut := true;
end;

rule "device sends IN ERDY"
  in_owed & in_held(in_next) & reply_in.count < REPLY_DEPTH
==>
var answer: TxMessage;
begin
  undefine answer;
  answer.kind := TX_ERDY;
  answer.seq := (in_base + in_next) % SEQ_COUNT;
  push_reply(reply_in, answer, false);
  in_owed := false;
end;

-- Device, top of a halted endpoint

-- A host ACK to a halted IN endpoint still frees the slots of the packets
-- that it acknowledges, because they are not sent again after the clear.
rule "top refuses packet to halted endpoint"
  link_rx.count > 0 & !out_receiving & !setup_open & !stall_pending
  & (link_rx.entry[0].kind = RX_DATA & halted[EP_OUT]
     | link_rx.entry[0].kind = RX_REQUEST & halted[EP_IN])
==>
var step: 0..SEQ_COUNT-1;
begin
  stall_pending := true;
  if link_rx.entry[0].kind = RX_DATA then
    stall_endpoint := EP_OUT;
  else
    stall_endpoint := EP_IN;
    step := (link_rx.entry[0].seq + SEQ_COUNT - in_base) % SEQ_COUNT;
    assert step <= 2 "IN: acknowledgment to a halted endpoint outside its window";
    in_acknowledge(step);
  end;
  pop_link();
end;

ruleset e: Endpoint do
  rule "top drops response of halted endpoint"
    e = EP_OUT & top_drops(reply_out, EP_OUT) | e = EP_IN & top_drops(reply_in, EP_IN)
  ==>
  begin
    if e = EP_OUT then
      pop_reply(reply_out);
    else
      pop_reply(reply_in);
    end;
  end;
end;

-- Device, halt and clear from the control endpoint

-- Every SETUP waits while a STALL decided before it has not left, so that
-- the STALL cannot follow the SETUP ACK.
rule "control endpoint takes SET_FEATURE"
  link_rx.count > 0 & !out_receiving & !setup_open & !stall_pending
  & link_rx.entry[0].kind = RX_HALT
==>
begin
  halt_waiting[link_rx.entry[0].endpoint] := true;
  setup_open := true;
  pop_link();
end;

-- Set the halt once the partition has answered every request passed to it
ruleset e: Endpoint do
  rule "control endpoint sets halt"
    halt_waiting[e] & !holds_done(reply_out) & !holds_done(reply_in)
    & reply_control.count < 2
  ==>
  begin
    halted[e] := true;
    halt_waiting[e] := false;
    reply_control.entry[reply_control.count] := e;
    reply_control.count := reply_control.count + 1;
    setup_open := false;
  end;
end;

rule "control endpoint takes CLEAR_FEATURE"
  link_rx.count > 0 & !out_receiving & !setup_open & !stall_pending
  & link_rx.entry[0].kind = RX_CLEAR
==>
var e: Endpoint;
begin
  e := link_rx.entry[0].endpoint;
  pop_link();
  if e = EP_OUT then
    out_expected := 0;
    out_owed := false;
  else
    in_base := 0;
    in_next := 0;
    in_owed := false;
    in_burst := false;
    in_cut := false;
    for i: 0..1 do
      if i < in_count then
        if in_slot[i].state = IN_SENT then
          in_slot[i].state := IN_COMMITTED;
        end;
      end;
    end;
  end;
  clear_done[e] := true;
  setup_open := true;
end;

-- The halt bit is cleared with the clear done, so that a response queued
-- ahead of the clear done is still dropped.
ruleset e: Endpoint do
  rule "control endpoint acknowledges CLEAR_FEATURE"
    clear_done[e] & reply_control.count < 2
    & (e = EP_OUT & reply_out.count = 0 | e = EP_IN & reply_in.count = 0)
  ==>
  begin
    halted[e] := false;
    clear_done[e] := false;
    reply_control.entry[reply_control.count] := e;
    reply_control.count := reply_control.count + 1;
    setup_open := false;
  end;
end;

-- Device, east half

rule "east side starts draining OUT slot"
  !east_in_reset & out_count > 0 & east_out_credits > 0
  & out_slot[0].state = OUT_COMMITTED
==>
begin
  out_slot[0].state := OUT_DRAINING;
  east_out_credits := east_out_credits - 1;
end;

rule "east side releases drained OUT slot"
  !east_in_reset & out_count > 0 & out_slot[0].state = OUT_DRAINING
  & east_tx.count < EAST_DEPTH
==>
begin
  push_east(east_tx, EAST_DATA, out_slot[0].id);
  out_remove_oldest();
end;

rule "device returns IN credit"
  !east_in_reset & in_credits_to_return > 0 & east_tx.count < EAST_DEPTH
==>
var unused: Id;
begin
  undefine unused;
  push_east(east_tx, EAST_CREDIT, unused);
  in_credits_to_return := in_credits_to_return - 1;
end;

rule "device takes east_rx beat"
  !east_in_reset & east_rx.count > 0
  & (east_rx.entry[0].kind = EAST_CREDIT | in_count = 0 | in_slot[in_count-1].state != IN_FILLING)
==>
begin
  if east_rx.entry[0].kind = EAST_CREDIT then
    assert east_out_credits < BRIDGE_OUT_BUFFERS "OUT credits above the bridge buffers";
    east_out_credits := east_out_credits + 1;
  else
    assert in_count < 2 "IN data with no free slot";
    in_slot[in_count].state := IN_FILLING;
    in_slot[in_count].id := east_rx.entry[0].id;
    in_count := in_count + 1;
  end;
  pop_east(east_rx);
end;

rule "east side commits IN slot"
  !east_in_reset & in_count > 0 & in_slot[in_count-1].state = IN_FILLING
==>
begin
  if in_cut & in_count - 1 = in_next & reply_holds(reply_in, TX_DP) then
    error "IN: burst stopped although its next packet arrived during the previous one";
  end;
  in_slot[in_count-1].state := IN_COMMITTED;
end;

-- Bridge

rule "bridge sends IN data packet"
  !east_in_reset & bridge_in_credits > 0 & bridge_in_id < IN_PACKETS
  & east_rx.count < EAST_DEPTH
==>
begin
  push_east(east_rx, EAST_DATA, bridge_in_id);
  bridge_in_id := bridge_in_id + 1;
  bridge_in_credits := bridge_in_credits - 1;
end;

rule "bridge takes east_tx beat"
  !east_in_reset & east_tx.count > 0
==>
begin
  if east_tx.entry[0].kind = EAST_CREDIT then
    assert bridge_in_credits < 2 "IN credits above the slots";
    bridge_in_credits := bridge_in_credits + 1;
  else
    assert east_tx.entry[0].id = bridge_out_next "OUT data lost, repeated or out of order";
    assert bridge_out_used < BRIDGE_OUT_BUFFERS "OUT data with no bridge buffer";
    bridge_out_next := bridge_out_next + 1;
    bridge_out_used := bridge_out_used + 1;
  end;
  pop_east(east_tx);
end;

rule "bridge frees OUT buffer"
  bridge_out_used > 0
==>
begin
  bridge_out_used := bridge_out_used - 1;
  bridge_out_credits_to_send := bridge_out_credits_to_send + 1;
end;

rule "bridge sends OUT credit"
  !east_in_reset & bridge_out_credits_to_send > 0 & east_rx.count < EAST_DEPTH
==>
var unused: Id;
begin
  undefine unused;
  push_east(east_rx, EAST_CREDIT, unused);
  bridge_out_credits_to_send := bridge_out_credits_to_send - 1;
end;

-- East reset

rule "east reset asserted"
  !east_in_reset & east_resets_left > 0
==>
var lost_in: 0..3;
begin
  east_resets_left := east_resets_left - 1;
  east_in_reset := true;

  -- Drop OUT packets in flight. Their slots were released when the last
  -- word left the buffer, so these packets are lost.
  bridge_out_next := bridge_out_next + count_data(east_tx);

  -- Rewind the bridge past IN packets that never reached a slot.
  lost_in := count_data(east_rx);
  if in_count > 0 then
    if in_slot[in_count-1].state = IN_FILLING then
      undefine in_slot[in_count-1];
      in_count := in_count - 1;
      lost_in := lost_in + 1;
    end;
  end;
  bridge_in_id := bridge_in_id - lost_in;

  if out_count > 0 then
    if out_slot[0].state = OUT_DRAINING then
      out_slot[0].state := OUT_COMMITTED;
    end;
  end;

  east_tx.count := 0;
  undefine east_tx.entry;
  east_rx.count := 0;
  undefine east_rx.entry;
  east_out_credits := 0;
  bridge_in_credits := 0;
  bridge_out_credits_to_send := 0;
  in_credits_to_return := 0;
end;

rule "east reset released"
  east_in_reset
==>
begin
  east_in_reset := false;
  in_credits_to_return := 2 - in_count;
  bridge_out_credits_to_send := BRIDGE_OUT_BUFFERS - bridge_out_used;
end;

-- Start after link reset

startstate "link reset"
begin
  undefine link_rx;
  link_rx.count := 0;
  undefine reply_out;
  reply_out.count := 0;
  undefine reply_in;
  reply_in.count := 0;
  undefine reply_control;
  reply_control.count := 0;
  undefine east_tx;
  east_tx.count := 0;
  undefine east_rx;
  east_rx.count := 0;

  out_expected := 0;
  out_count := 0;
  undefine out_slot;
  out_owed := false;
  out_receiving := false;
  undefine out_decision;

  in_base := 0;
  in_count := 0;
  undefine in_slot;
  in_next := 0;
  in_limit := 0;
  in_burst := false;
  in_owed := false;
  in_cut := false;
  in_credits_to_return := 2;

  halted[EP_OUT] := false;
  halted[EP_IN] := false;
  stall_pending := false;
  undefine stall_endpoint;
  clear_done[EP_OUT] := false;
  clear_done[EP_IN] := false;
  halt_waiting[EP_OUT] := false;
  halt_waiting[EP_IN] := false;
  setup_open := false;

  east_in_reset := false;
  east_out_credits := 0;
  east_resets_left := 1;

  bridge_in_credits := 0;
  bridge_in_id := 0;
  bridge_out_next := 0;
  bridge_out_used := 0;
  bridge_out_credits_to_send := BRIDGE_OUT_BUFFERS;

  host_out_acked := 0;
  host_out_done := 0;
  host_out_sent := 0;
  host_out_limit := 2;
  host_out_pending := 0;
  host_out_stopped := false;
  host_out_rewind := false;
  host_out_clearing := false;

  host_in_want := 0;
  host_in_id := 0;
  host_in_acked := 0;
  host_in_phase := HOST_IDLE;
  undefine host_in_remaining;
  undefine host_in_granted;
  host_in_bad := false;
  host_in_retry := false;
  host_in_stale := false;
  host_in_clearing := false;

  host_halt[EP_OUT] := HALT_NONE;
  host_halt[EP_IN] := HALT_NONE;
  host_stall_owed[EP_OUT] := 0;
  host_stall_owed[EP_IN] := 0;
  probes_left := 1;
  clears_left := 1;
end;

-- Workload finished

rule "workload finished"
  host_out_done = OUT_PACKETS & host_out_pending = 0 & !host_out_stopped
  & !host_out_clearing & bridge_out_next = OUT_PACKETS
  & host_in_id = IN_PACKETS & host_in_phase = HOST_STOPPED & !host_in_clearing
  & host_halt[EP_OUT] = HALT_NONE & host_halt[EP_IN] = HALT_NONE & !stall_pending
==>
begin
end;

-- Properties

invariant "OUT stop is followed by one ERDY"
  host_out_stopped & !host_out_clearing & host_halt[EP_OUT] = HALT_NONE
  -> out_owed | reply_holds(reply_out, TX_ERDY);

invariant "IN stop is followed by one ERDY"
  host_in_phase = HOST_STOPPED & !host_in_clearing & host_halt[EP_IN] = HALT_NONE
  -> in_owed | reply_holds(reply_in, TX_ERDY);

invariant "halt bit follows the SETUPs taken"
  (host_halt[EP_OUT] = HALT_HALTED -> halted[EP_OUT])
  & (host_halt[EP_IN] = HALT_HALTED -> halted[EP_IN])
  & (host_halt[EP_OUT] = HALT_NONE & !host_out_clearing -> !halted[EP_OUT])
  & (host_halt[EP_IN] = HALT_NONE & !host_in_clearing -> !halted[EP_IN]);

invariant "OUT slots in fill order"
  out_count = 2 -> out_slot[0].state != OUT_FILLING & out_slot[1].state != OUT_DRAINING;

invariant "IN slots in fill order"
  in_count = 2 -> in_slot[0].state != IN_FILLING;

invariant "IN credits match free slots"
  east_in_reset
  | bridge_in_credits + in_credits_to_return + count_data(east_rx) + in_count
    + (east_tx.count - count_data(east_tx)) = 2;

invariant "OUT credits match the bridge buffers"
  east_in_reset
  | bridge_out_credits_to_send + (east_rx.count - count_data(east_rx)) + east_out_credits
    + out_draining() + count_data(east_tx) + bridge_out_used = BRIDGE_OUT_BUFFERS;

-- Halt collisions that the runs must reach

function halt_next(e: Endpoint): boolean;
begin
  if link_rx.count > 0 & !out_receiving & !setup_open then
    if link_rx.entry[0].kind = RX_HALT then
      return link_rx.entry[0].endpoint = e;
    end;
  end;
  return false;
end;

function acknowledgment_next(): boolean;
begin
  if link_rx.count > 0 & !out_receiving & !setup_open & halted[EP_IN] then
    if link_rx.entry[0].kind = RX_REQUEST then
      return link_rx.entry[0].seq != in_base;
    end;
  end;
  return false;
end;

-- A cover of the endpoint that a run does not halt is met in every state of that run.
cover "IN halt meets an owed ERDY"
  !halt_run(EP_IN) | halt_next(EP_IN) & in_owed;

cover "IN halt meets an open burst"
  !halt_run(EP_IN) | halt_next(EP_IN) & in_burst & !in_held(in_next);

cover "IN halt meets a retry after a bad CRC"
  !halt_run(EP_IN) | halt_next(EP_IN) & in_burst & host_in_bad;

cover "IN halt follows a retry request"
  !halt_run(EP_IN)
  | link_rx.count = 2 & link_rx.entry[0].kind = RX_REQUEST & link_rx.entry[0].retry
    & link_rx.entry[1].kind = RX_HALT;

cover "IN halt waits for an answer of the partition"
  !halt_run(EP_IN) | halt_waiting[EP_IN] & (holds_done(reply_in) | holds_done(reply_out));

cover "halted IN endpoint takes an acknowledgment after the SETUP"
  !halt_run(EP_IN) | acknowledgment_next();

cover "halted IN endpoint drops a burst data packet"
  !halt_run(EP_IN) | top_drops(reply_in, EP_IN) & reply_in.entry[0].kind = TX_DP;

cover "halted IN endpoint drops an ERDY"
  !halt_run(EP_IN) | top_drops(reply_in, EP_IN) & reply_in.entry[0].kind = TX_ERDY;

cover "bridge writes an IN slot while halted"
  !halt_run(EP_IN) | halted[EP_IN] & in_count > 0 & in_slot[in_count-1].state = IN_FILLING;

cover "OUT halt meets an owed ERDY"
  !halt_run(EP_OUT) | halt_next(EP_OUT) & out_owed;

cover "OUT halt meets an answer on its way"
  !halt_run(EP_OUT) | halt_next(EP_OUT) & reply_out.count > 0;

cover "OUT halt meets a retry after a bad CRC"
  !halt_run(EP_OUT) | halt_next(EP_OUT) & host_out_rewind;

cover "OUT halt waits for an answer of the partition"
  !halt_run(EP_OUT) | halt_waiting[EP_OUT] & (holds_done(reply_in) | holds_done(reply_out));

cover "halted OUT endpoint drops an ERDY"
  !halt_run(EP_OUT) | top_drops(reply_out, EP_OUT);

cover "OUT slot drains while halted"
  !halt_run(EP_OUT) | halted[EP_OUT] & out_count > 0 & out_slot[0].state = OUT_DRAINING;

cover "STALL waits while the halt's SETUP ACK is owed"
  HALT_RUN = 0
  | stall_pending & (host_halt[EP_OUT] = HALT_SETTING | host_halt[EP_IN] = HALT_SETTING);

cover "STALL holds back the CLEAR_FEATURE"
  HALT_RUN = 0 | stall_pending & link_rx.count > 0 & link_rx.entry[0].kind = RX_CLEAR;

cover "east reset while an endpoint is halted"
  HALT_RUN = 0 | east_in_reset & (halted[EP_OUT] | halted[EP_IN]);
