-- FIX session messages

const
  BUSINESS_LAST: 5;
  LOSS_LIMIT: 2;

  -- numbers above BUSINESS_LAST are left for timeouts and one reconnect
  SEQ_LAST: BUSINESS_LAST + LOSS_LIMIT + 1;
  LINK_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  Number: 0..SEQ_LAST + 1;
  SeqNum: 1..SEQ_LAST;

  MessageKind: enum { MSG_ORDER, MSG_LOGON, MSG_LOGOUT, MSG_RESEND_REQUEST,
                      MSG_GAP_FILL, MSG_SEQUENCE_RESET, MSG_HEARTBEAT,
                      MSG_TEST_REQUEST };

  Message: record
    kind: MessageKind;
    number: Number;
    possDup: boolean;
    newNumber: Number;
  end;

  DescriptorKind: enum { DESC_LOGON, DESC_LOGOUT, DESC_RESEND, DESC_HEARTBEAT,
                         DESC_RESEND_REQUEST };

  Descriptor: record
    kind: DescriptorKind;
    beginNumber: Number;
  end;

  MessageLink: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH - 1] of Message;
  end;

  DescriptorLink: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH - 1] of Descriptor;
  end;

  DescriptorQueue: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH - 1] of Descriptor;
  end;

  PartyStatus: enum { PARTY_OFFLINE, PARTY_LOGON_SENT, PARTY_ONLINE,
                      PARTY_LOGOUT_SENT };

  SentKind: enum { UNUSED, ORDER_SENT, ADMIN_SENT, ORDER_ABANDONED };

  EngineStatus: enum { SESSION_CLOSED, SESSION_OPEN };

var
  party: record
    status: PartyStatus;
    next: Number;
    sent: array [SeqNum] of SentKind;
    replaying: boolean;
    replayNext: Number;
    replayLast: Number;
    awaitingResend: boolean;
    awaitingHeartbeat: boolean;
  end;

  toEngine: MessageLink;

  engine: record
    status: EngineStatus;
    expected: Number;
    gapPending: boolean;
    gapEnd: Number;
  end;

  descriptors: DescriptorQueue;
  toParty: DescriptorLink;

  delivered: array [SeqNum] of boolean;
  lastDelivered: Number;
  transmitOnline: boolean;
  losses: 0..LOSS_LIMIT;
  lostRequest: array [MessageKind] of boolean;

-- links and queues

procedure PushMessage(m: Message);
begin
  assert toEngine.count < LINK_DEPTH "link to engine overflow";
  toEngine.slot[toEngine.count] := m;
  toEngine.count := toEngine.count + 1;
end;

procedure PopMessage();
begin
  for i: 0..LINK_DEPTH - 2 do
    toEngine.slot[i] := toEngine.slot[i + 1];
  endfor;
  undefine toEngine.slot[LINK_DEPTH - 1];
  toEngine.count := toEngine.count - 1;
end;

procedure Emit(kind: DescriptorKind; beginNumber: Number);
begin
  assert descriptors.count < QUEUE_DEPTH "descriptor queue overflow";
  descriptors.slot[descriptors.count].kind := kind;
  if kind = DESC_RESEND_REQUEST then
    descriptors.slot[descriptors.count].beginNumber := beginNumber;
  endif;
  descriptors.count := descriptors.count + 1;
end;

function Quiet(): boolean;
begin
  return toEngine.count = 0 & toParty.count = 0 & descriptors.count = 0
         & !party.replaying;
end;

-- counterparty

procedure SendNew(kind: MessageKind; newNumber: Number);
var m: Message;
begin
  m.kind := kind;
  m.number := party.next;
  m.possDup := false;
  if kind = MSG_GAP_FILL | kind = MSG_SEQUENCE_RESET then
    m.newNumber := newNumber;
  endif;
  PushMessage(m);
  lostRequest[kind] := false;

  if kind = MSG_ORDER then
    party.sent[party.next] := ORDER_SENT;
  else
    party.sent[party.next] := ADMIN_SENT;
  endif;
  party.next := party.next + 1;
end;

function NextOrder(start: Number): Number;
var n: Number;
begin
  n := start;
  while n <= party.replayLast & party.sent[n] != ORDER_SENT do
    n := n + 1;
  endwhile;
  return n;
end;

procedure StartReplay(beginNumber: Number);
begin
  assert beginNumber < party.next "ResendRequest for numbers never sent";
  party.replaying := true;
  party.replayNext := beginNumber;
  party.replayLast := party.next - 1;
end;

procedure StopReplay();
begin
  party.replaying := false;
  undefine party.replayNext;
  undefine party.replayLast;
end;

-- engine

procedure Deliver(n: Number);
begin
  assert !delivered[n] "order delivered twice";
  assert n > lastDelivered "order delivered out of sequence";
  delivered[n] := true;
  lastDelivered := n;
end;

procedure ClearGap();
begin
  engine.gapPending := false;
  undefine engine.gapEnd;
end;

procedure Advance(number: Number);
begin
  engine.expected := number;
  if engine.gapPending & engine.expected > engine.gapEnd then
    ClearGap();
  endif;
end;

procedure OpenGap(n: Number);
begin
  if !engine.gapPending then
    Emit(DESC_RESEND_REQUEST, engine.expected);
    engine.gapPending := true;
    engine.gapEnd := n;
  elsif n > engine.gapEnd then
    engine.gapEnd := n;
  endif;
end;

procedure CloseSession();
begin
  engine.status := SESSION_CLOSED;
end;

function DescriptorsNeeded(m: Message): Number;
begin
  if engine.status = SESSION_CLOSED | m.kind = MSG_SEQUENCE_RESET then
    return 0;
  elsif m.number > engine.expected then
    return 2;
  else
    return 1;
  endif;
end;

procedure Receive(m: Message);
begin
  -- a closed session discards its bytes
  if engine.status = SESSION_CLOSED then
    cover "message dropped while closed" m.possDup;

  -- reset moves E up whatever its number and never opens a gap
  elsif m.kind = MSG_SEQUENCE_RESET then
    cover "Reset above expected" m.number > engine.expected;
    if m.newNumber > engine.expected then
      Advance(m.newNumber);
    endif;

  elsif m.number = engine.expected then
    switch m.kind
    case MSG_ORDER:
      cover "resent order delivered" m.possDup;
      Deliver(m.number);
      Advance(engine.expected + 1);
    case MSG_GAP_FILL:
      if m.newNumber > engine.expected then
        Advance(m.newNumber);
      endif;
    case MSG_LOGON:
      Advance(engine.expected + 1);
      Emit(DESC_LOGON, 0);
    case MSG_LOGOUT:
      Advance(engine.expected + 1);
      Emit(DESC_LOGOUT, 0);
      CloseSession();
    case MSG_RESEND_REQUEST:
      Advance(engine.expected + 1);
      Emit(DESC_RESEND, 0);
    case MSG_HEARTBEAT:
      Advance(engine.expected + 1);
    case MSG_TEST_REQUEST:
      Advance(engine.expected + 1);
      Emit(DESC_HEARTBEAT, 0);
    endswitch;

  elsif m.number > engine.expected then
    switch m.kind
    case MSG_LOGON:
      cover "Logon above expected" true;
      Emit(DESC_LOGON, 0);
      OpenGap(m.number);
    case MSG_LOGOUT:
      Emit(DESC_LOGOUT, 0);
      CloseSession();
    case MSG_RESEND_REQUEST:
      cover "crossing ResendRequests" engine.gapPending;
      Emit(DESC_RESEND, 0);
      OpenGap(m.number);
    case MSG_TEST_REQUEST:
      Emit(DESC_HEARTBEAT, 0);
      OpenGap(m.number);
    else
      OpenGap(m.number);
    endswitch;

  elsif !m.possDup then
    Emit(DESC_LOGOUT, 0);
    CloseSession();
  else
    cover "duplicate ignored" m.kind = MSG_ORDER;
  endif;
end;

-- start

ruleset carried: 0..1 do
  startstate "session start"
  begin
    party.status := PARTY_OFFLINE;
    party.next := carried + 1;
    for n: SeqNum do
      party.sent[n] := UNUSED;
    endfor;
    if carried = 1 then
      party.sent[1] := ORDER_SENT;
    endif;
    party.replaying := false;
    party.awaitingResend := false;
    party.awaitingHeartbeat := false;

    toEngine.count := 0;
    engine.status := SESSION_CLOSED;
    engine.expected := 1;
    engine.gapPending := false;
    descriptors.count := 0;
    toParty.count := 0;

    for n: SeqNum do
      delivered[n] := false;
    endfor;
    lastDelivered := 0;
    transmitOnline := false;
    losses := 0;
    for k: MessageKind do
      lostRequest[k] := false;
    endfor;
  end;
end;

-- host

-- opening keeps E and clears the gap state
rule "host opens session"
  engine.status = SESSION_CLOSED & party.status = PARTY_OFFLINE
  & toEngine.count = 0
==>
begin
  engine.status := SESSION_OPEN;
  if engine.gapPending then
    ClearGap();
  endif;
end;

rule "host closes session"
  engine.status = SESSION_OPEN & party.status = PARTY_OFFLINE
==>
begin
  CloseSession();
end;

-- counterparty new messages

rule "party sends Logon"
  party.status = PARTY_OFFLINE & party.next <= SEQ_LAST
  & engine.status = SESSION_OPEN & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_LOGON, 0);
  party.status := PARTY_LOGON_SENT;
end;

rule "party sends order"
  party.status = PARTY_ONLINE & !party.replaying
  & party.next <= BUSINESS_LAST & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_ORDER, 0);
end;

rule "party sends Heartbeat"
  party.status = PARTY_ONLINE & !party.replaying
  & party.next <= BUSINESS_LAST & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_HEARTBEAT, 0);
end;

rule "party sends TestRequest"
  party.status = PARTY_ONLINE & !party.replaying & !party.awaitingHeartbeat
  & party.next <= BUSINESS_LAST & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_TEST_REQUEST, 0);
  party.awaitingHeartbeat := true;
end;

rule "party sends ResendRequest"
  party.status = PARTY_ONLINE & !party.replaying & !party.awaitingResend
  & party.next <= BUSINESS_LAST & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_RESEND_REQUEST, 0);
  party.awaitingResend := true;
end;

ruleset step: 1..2 do
  rule "party sends SequenceReset-Reset"
    party.status = PARTY_ONLINE & !party.replaying
    & party.next + step <= BUSINESS_LAST + 1 & toEngine.count < LINK_DEPTH
  ==>
  var newNumber: Number;
  begin
    newNumber := party.next + step;
    SendNew(MSG_SEQUENCE_RESET, newNumber);
    party.next := newNumber;

    -- give up every order below the new number
    for n: SeqNum do
      if n < newNumber & party.sent[n] = ORDER_SENT then
        party.sent[n] := ORDER_ABANDONED;
      endif;
    endfor;
  end;
end;

rule "party sends Logout"
  party.status = PARTY_ONLINE & !party.replaying
  & party.next <= BUSINESS_LAST & toEngine.count < LINK_DEPTH
==>
begin
  SendNew(MSG_LOGOUT, 0);
  party.status := PARTY_LOGOUT_SENT;
end;

-- counterparty timeouts

rule "party repeats Logon"
  Quiet() & party.next <= SEQ_LAST & party.status = PARTY_LOGON_SENT
==>
begin
  assert lostRequest[MSG_LOGON] "Logon never answered";
  SendNew(MSG_LOGON, 0);
end;

rule "party repeats Logout"
  Quiet() & party.next <= SEQ_LAST & party.status = PARTY_LOGOUT_SENT
==>
begin
  assert lostRequest[MSG_LOGOUT] "Logout never answered";
  SendNew(MSG_LOGOUT, 0);
end;

rule "party repeats ResendRequest"
  Quiet() & party.next <= SEQ_LAST & party.status = PARTY_ONLINE
  & party.awaitingResend
==>
begin
  assert lostRequest[MSG_RESEND_REQUEST] "ResendRequest never answered";
  SendNew(MSG_RESEND_REQUEST, 0);
end;

rule "party repeats TestRequest"
  Quiet() & party.next <= SEQ_LAST & party.status = PARTY_ONLINE
  & party.awaitingHeartbeat
==>
begin
  assert lostRequest[MSG_TEST_REQUEST] "TestRequest never answered";
  SendNew(MSG_TEST_REQUEST, 0);
end;

rule "party heartbeat interval"
  Quiet() & party.next <= SEQ_LAST & party.status = PARTY_ONLINE
  & !party.awaitingResend & !party.awaitingHeartbeat
==>
begin
  SendNew(MSG_HEARTBEAT, 0);
end;

-- counterparty resend

rule "party resends"
  party.replaying & toEngine.count < LINK_DEPTH
==>
var m: Message;
    n: Number;
begin
  n := party.replayNext;
  m.number := n;
  m.possDup := true;
  if party.sent[n] = ORDER_SENT then
    m.kind := MSG_ORDER;
    party.replayNext := n + 1;
  else
    m.kind := MSG_GAP_FILL;
    m.newNumber := NextOrder(n + 1);
    party.replayNext := m.newNumber;
  endif;
  PushMessage(m);

  if party.replayNext > party.replayLast then
    StopReplay();
  endif;
end;

-- counterparty receives

rule "party receives"
  toParty.count > 0
==>
var d: Descriptor;
begin
  d := toParty.slot[0];
  for i: 0..LINK_DEPTH - 2 do
    toParty.slot[i] := toParty.slot[i + 1];
  endfor;
  undefine toParty.slot[LINK_DEPTH - 1];
  toParty.count := toParty.count - 1;

  switch d.kind
  case DESC_LOGON:
    assert party.status = PARTY_LOGON_SENT "unexpected Logon";
    party.status := PARTY_ONLINE;
  case DESC_HEARTBEAT:
    assert party.status = PARTY_ONLINE | party.status = PARTY_LOGOUT_SENT
      "Heartbeat outside a session";
    party.awaitingHeartbeat := false;
  case DESC_RESEND_REQUEST:
    assert party.status = PARTY_ONLINE | party.status = PARTY_LOGOUT_SENT
      "ResendRequest outside a session";
    StartReplay(d.beginNumber);
  case DESC_RESEND:
    assert party.status = PARTY_ONLINE | party.status = PARTY_LOGOUT_SENT
      "resent messages outside a session";
    party.awaitingResend := false;
  case DESC_LOGOUT:
    assert party.status = PARTY_LOGOUT_SENT "session closed by the engine";
    party.status := PARTY_OFFLINE;
    party.awaitingResend := false;
    party.awaitingHeartbeat := false;
    if party.replaying then
      StopReplay();
    endif;
  endswitch;
end;

-- link loss

rule "message lost"
  toEngine.count > 0 & losses < LOSS_LIMIT
==>
begin
  if !toEngine.slot[0].possDup then
    lostRequest[toEngine.slot[0].kind] := true;
  endif;
  PopMessage();
  losses := losses + 1;

  -- reopen the gap so that the next message above E asks again
  cover "message lost during a gap" engine.gapPending;
  if engine.gapPending then
    ClearGap();
  endif;
end;

-- engine

rule "engine receives"
  toEngine.count > 0
  & descriptors.count + DescriptorsNeeded(toEngine.slot[0]) <= QUEUE_DEPTH
==>
var m: Message;
begin
  m := toEngine.slot[0];
  PopMessage();
  Receive(m);
end;

-- transmit path

rule "transmit path sends"
  descriptors.count > 0 & toParty.count < LINK_DEPTH
==>
var d: Descriptor;
begin
  d := descriptors.slot[0];
  for i: 0..QUEUE_DEPTH - 2 do
    descriptors.slot[i] := descriptors.slot[i + 1];
  endfor;
  undefine descriptors.slot[QUEUE_DEPTH - 1];
  descriptors.count := descriptors.count - 1;

  switch d.kind
  case DESC_LOGON:
    assert !transmitOnline "LOGON descriptor inside a session";
    transmitOnline := true;
  case DESC_LOGOUT:
    assert transmitOnline "LOGOUT descriptor outside a session";
    transmitOnline := false;
  else
    assert transmitOnline "descriptor outside a session";
  endswitch;

  toParty.slot[toParty.count] := d;
  toParty.count := toParty.count + 1;
end;

-- checks

liveness "every order delivered"
  Quiet() & !party.awaitingResend & !party.awaitingHeartbeat
  & (party.status = PARTY_ONLINE | party.status = PARTY_OFFLINE)
  & forall n: SeqNum do party.sent[n] = ORDER_SENT -> delivered[n] endforall;
