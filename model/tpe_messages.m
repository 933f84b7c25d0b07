-- Reliable transport of one QP pair: our requester, the remote responder, a lossy reordering link

const
  -- PSN 0..7 stands for 0..2^24-1, so HALF stands for 2^23
  PSN_SPACE : 8;
  HALF : 4;
  -- ghost PSNs carry one wrap bit more than the real ones
  TRUE_SPACE : 16;
  WINDOW : 2;
  -- maximum packet lifetime, in PSNs behind sq_psn
  MAX_AGE : 4;
  ACK_LIMIT : 2;
  RETRY_LIMIT : 1;
  GENS : 8;
  LINK_SLOTS : 2;
  COMMAND_SLOTS : 2;
  TIMEOUT_SLOTS : 2;
  -- events that may issue while a timeout waits for the arbiter
  TIMEOUT_WAIT : 2;
  -- false gives the variant that re-arms without a new generation
  REARM_NEW_GEN : true;
  -- false leaves the timer armed on retry exhaustion, as a double-bit error
  -- takes the QP out of RTS with its timer running
  EXHAUST_DISARMS : true;
  -- false drops a timeout out of RTS like a stale one
  OUT_OF_RTS_DISARMS : true;

type
  psn_t : 0..TRUE_SPACE-1;
  real_psn_t : 0..PSN_SPACE-1;
  gen_t : 0..GENS-1;
  qp_state_t : enum { QPS_RTS, QPS_ERROR };
  response_kind_t : enum { RESP_ACK, RESP_NAK };

  packet_t : record
    psn : psn_t;
    last : boolean;
    ackreq : boolean;
  end;

  response_t : record
    kind : response_kind_t;
    psn : psn_t;
  end;

  -- current and stale are ghost bits: they follow the timer instance, not the generation
  command_t : record
    arm : boolean;
    gen : gen_t;
    current : boolean;
  end;

  timeout_t : record
    gen : gen_t;
    stale : boolean;
  end;

var
  -- requester half of our context
  qp_state : qp_state_t;
  sq_psn : psn_t;
  una_psn : psn_t;
  gen : gen_t;
  retry_cnt : 0..RETRY_LIMIT;
  progress : boolean;
  armed : boolean;
  message_end : array [real_psn_t] of boolean;

  -- remote responder
  epsn : psn_t;
  ack_cnt : 0..ACK_LIMIT-1;
  nak_sent : boolean;

  -- link, each direction kept sorted
  data_count : 0..LINK_SLOTS;
  data : array [0..LINK_SLOTS-1] of packet_t;
  response_count : 0..LINK_SLOTS;
  responses : array [0..LINK_SLOTS-1] of response_t;

  -- timer entry, its command queue and the timeout queue
  entry_armed : boolean;
  entry_gen : gen_t;
  entry_current : boolean;
  command_count : 0..COMMAND_SLOTS;
  commands : array [0..COMMAND_SLOTS-1] of command_t;
  timeout_count : 0..TIMEOUT_SLOTS;
  timeouts : array [0..TIMEOUT_SLOTS-1] of timeout_t;
  timeout_age : 0..TIMEOUT_WAIT;

-- PSN arithmetic

function distance(a : psn_t; b : psn_t) : real_psn_t;
begin
  return (a - b + TRUE_SPACE) % PSN_SPACE;
end;

function step(a : psn_t; n : 0..TRUE_SPACE-1) : psn_t;
begin
  return (a + n) % TRUE_SPACE;
end;

function back(a : psn_t) : psn_t;
begin
  return (a + TRUE_SPACE - 1) % TRUE_SPACE;
end;

function outstanding() : real_psn_t;
begin
  return distance(sq_psn, una_psn);
end;

-- ghost order: a lies in [low, high) on the unwrapped PSN line
function within(a : psn_t; low : psn_t; high : psn_t) : boolean;
begin
  return (a - low + TRUE_SPACE) % TRUE_SPACE < (high - low + TRUE_SPACE) % TRUE_SPACE;
end;

function before(a : psn_t; b : psn_t) : boolean;
begin
  return (b - a + TRUE_SPACE) % TRUE_SPACE < PSN_SPACE & a != b;
end;

function packet_key(p : packet_t) : 0..63;
begin
  return p.psn * 4 + (p.last ? 2 : 0) + (p.ackreq ? 1 : 0);
end;

function response_key(r : response_t) : 0..31;
begin
  return r.psn * 2 + (r.kind = RESP_NAK ? 1 : 0);
end;

-- link

procedure remove_packet(i : 0..LINK_SLOTS-1);
var
  j : 0..LINK_SLOTS;
begin
  j := i;
  while j + 1 < data_count do
    data[j] := data[j + 1];
    j := j + 1;
  end;
  data_count := data_count - 1;
  undefine data[data_count];
end;

procedure remove_response(i : 0..LINK_SLOTS-1);
var
  j : 0..LINK_SLOTS;
begin
  j := i;
  while j + 1 < response_count do
    responses[j] := responses[j + 1];
    j := j + 1;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure send_packet(p : packet_t);
var
  i : 0..LINK_SLOTS;
begin
  if data_count < LINK_SLOTS then
    i := data_count;
    while i > 0 & packet_key(data[i - 1]) > packet_key(p) do
      data[i] := data[i - 1];
      i := i - 1;
    end;
    data[i] := p;
    data_count := data_count + 1;
  end;
end;

procedure send_response(kind : response_kind_t; psn : psn_t);
var
  r : response_t;
  i : 0..LINK_SLOTS;
begin
  r.kind := kind;
  r.psn := psn;
  if response_count < LINK_SLOTS then
    i := response_count;
    while i > 0 & response_key(responses[i - 1]) > response_key(r) do
      responses[i] := responses[i - 1];
      i := i - 1;
    end;
    responses[i] := r;
    response_count := response_count + 1;
  end;
end;

-- The packet builder sends count packets from first, with the message ends it
-- recorded when the SEND went out.
procedure transmit(first : psn_t; count : 0..WINDOW; request : boolean);
var
  p : packet_t;
begin
  for i := 0 to count - 1 do
    p.psn := step(first, i);
    p.last := message_end[p.psn % PSN_SPACE];
    p.ackreq := request & i = count - 1;
    send_packet(p);
  end;
end;

-- Packets older than MAX_AGE behind sq_psn have left the network.
procedure expire();
var
  i : 0..LINK_SLOTS;
begin
  i := 0;
  while i < data_count do
    if (sq_psn - data[i].psn + TRUE_SPACE) % TRUE_SPACE > MAX_AGE then
      remove_packet(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < response_count do
    if (sq_psn - responses[i].psn + TRUE_SPACE) % TRUE_SPACE > MAX_AGE then
      remove_response(i);
    else
      i := i + 1;
    end;
  end;
end;

procedure forget_acknowledged(old_una : psn_t);
var
  p : psn_t;
begin
  p := old_una;
  while p != una_psn do
    undefine message_end[p % PSN_SPACE];
    p := step(p, 1);
  end;
end;

-- timer

-- Every arm, re-arm and disarm starts a new timer instance. Queued timeouts,
-- queued commands and the entry all belong to the old one from here on.
procedure new_instance();
begin
  for i := 0 to COMMAND_SLOTS - 1 do
    if i < command_count then
      commands[i].current := false;
    end;
  end;
  for i := 0 to TIMEOUT_SLOTS - 1 do
    if i < timeout_count then
      timeouts[i].stale := true;
    end;
  end;
  entry_current := false;
end;

procedure push_command(arm : boolean);
begin
  assert command_count < COMMAND_SLOTS "timer command without a reserved entry";
  commands[command_count].arm := arm;
  commands[command_count].gen := gen;
  commands[command_count].current := true;
  command_count := command_count + 1;
end;

procedure new_gen();
begin
  gen := (gen + 1) % GENS;
end;

-- Every event reserves a command entry at issue, and a waiting timeout lets
-- only TIMEOUT_WAIT other events pass.
function issue_open() : boolean;
begin
  return command_count < COMMAND_SLOTS & (timeout_count = 0 | timeout_age < TIMEOUT_WAIT);
end;

procedure event_issued();
begin
  if timeout_count > 0 then
    timeout_age := timeout_age + 1;
  end;
end;

procedure sort_link();
var
  p : packet_t;
  r : response_t;
begin
  for j := 1 to LINK_SLOTS - 1 do
    for k := 1 to LINK_SLOTS - 1 do
      if k < data_count then
        if packet_key(data[k - 1]) > packet_key(data[k]) then
          p := data[k - 1];
          data[k - 1] := data[k];
          data[k] := p;
        end;
      end;
      if k < response_count then
        if response_key(responses[k - 1]) > response_key(responses[k]) then
          r := responses[k - 1];
          responses[k - 1] := responses[k];
          responses[k] := r;
        end;
      end;
    end;
  end;
end;

-- Only differences of PSNs and equality of generations matter, so every rule
-- ends by shifting una_psn and gen to zero. This keeps one state per class.
procedure normalize();
var
  shift : psn_t;
  ends : array [real_psn_t] of boolean;
  g : gen_t;
begin
  shift := una_psn;
  ends := message_end;
  for j : real_psn_t do
    if isundefined(ends[(j + shift) % PSN_SPACE]) then
      undefine message_end[j];
    else
      message_end[j] := ends[(j + shift) % PSN_SPACE];
    end;
  end;
  sq_psn := (sq_psn - shift + TRUE_SPACE) % TRUE_SPACE;
  una_psn := 0;
  epsn := (epsn - shift + TRUE_SPACE) % TRUE_SPACE;
  for j := 0 to LINK_SLOTS - 1 do
    if j < data_count then
      data[j].psn := (data[j].psn - shift + TRUE_SPACE) % TRUE_SPACE;
    end;
    if j < response_count then
      responses[j].psn := (responses[j].psn - shift + TRUE_SPACE) % TRUE_SPACE;
    end;
  end;

  sort_link();

  g := gen;
  gen := 0;
  if entry_armed then
    entry_gen := (entry_gen - g + GENS) % GENS;
  end;
  for j := 0 to COMMAND_SLOTS - 1 do
    if j < command_count then
      commands[j].gen := (commands[j].gen - g + GENS) % GENS;
    end;
  end;
  for j := 0 to TIMEOUT_SLOTS - 1 do
    if j < timeout_count then
      timeouts[j].gen := (timeouts[j].gen - g + GENS) % GENS;
    end;
  end;
end;

-- start: SETUP has put the QP in RTS

startstate
begin
  qp_state := QPS_RTS;
  sq_psn := 0;
  una_psn := 0;
  gen := 0;
  retry_cnt := 0;
  progress := false;
  armed := false;
  undefine message_end;
  epsn := 0;
  ack_cnt := 0;
  nak_sent := false;
  data_count := 0;
  undefine data;
  response_count := 0;
  undefine responses;
  entry_armed := false;
  undefine entry_gen;
  entry_current := true;
  command_count := 0;
  undefine commands;
  timeout_count := 0;
  undefine timeouts;
  timeout_age := 0;
end;

-- POST that leads to a SEND request. POSTs that end in an ERROR completion
-- change no state and are left out.

ruleset n : 1..WINDOW; request : boolean do
  rule "doorbell POST"
    qp_state = QPS_RTS & issue_open() & outstanding() + n <= WINDOW
  ==>
  var
    first : psn_t;
  begin
    if outstanding() = 0 then
      new_gen();
      new_instance();
      retry_cnt := 0;
      progress := false;
      armed := true;
      push_command(true);
    end;

    first := sq_psn;
    for i := 0 to n - 1 do
      message_end[step(first, i) % PSN_SPACE] := i = n - 1;
    end;
    sq_psn := step(sq_psn, n);
    transmit(first, n, request);
    expire();
    event_issued();
    normalize();
  end;
end;

-- A POST on a failed QP returns an ERROR completion and changes nothing.
rule "doorbell POST on a failed QP"
  qp_state = QPS_ERROR
==>
begin
end;

-- responder

ruleset i : 0..LINK_SLOTS-1 do
  rule "responder takes a packet"
    i < data_count
  ==>
  var
    p : packet_t;
    d : real_psn_t;
  begin
    p := data[i];
    remove_packet(i);
    d := distance(p.psn, epsn);

    if d = 0 then
      assert p.psn = epsn "packet of an earlier wrap taken in order";
      assert p.last = message_end[p.psn % PSN_SPACE] "message end differs from the SEND";
      epsn := step(epsn, 1);
      nak_sent := false;
      if p.ackreq | ack_cnt + 1 >= ACK_LIMIT then
        send_response(RESP_ACK, p.psn);
        ack_cnt := 0;
      else
        ack_cnt := ack_cnt + 1;
      end;

    elsif d < WINDOW then
      assert before(epsn, p.psn) "old packet taken as ahead";
      if !nak_sent then
        send_response(RESP_NAK, epsn);
        nak_sent := true;
      end;

    elsif d >= HALF then
      assert before(p.psn, epsn) "new packet taken as a duplicate";
      send_response(RESP_ACK, back(epsn));
      ack_cnt := 0;

    else
      error "packet ahead by the window or more";
    end;
  end;
end;

-- requester

ruleset i : 0..LINK_SLOTS-1 do
  rule "requester takes a response"
    i < response_count & issue_open()
  ==>
  var
    r : response_t;
    a : real_psn_t;
    out : real_psn_t;
    old_una : psn_t;
  begin
    r := responses[i];
    remove_response(i);
    a := distance(r.psn, una_psn);
    out := outstanding();
    old_una := una_psn;

    if qp_state != QPS_RTS then
      -- dropped

    elsif a < out then
      assert within(r.psn, una_psn, sq_psn) "response from an earlier wrap taken";
      if r.kind = RESP_ACK then
        una_psn := step(r.psn, 1);
        progress := true;
        forget_acknowledged(old_una);
      else
        una_psn := r.psn;
        if a > 0 then
          progress := true;
        end;
        forget_acknowledged(old_una);
        transmit(una_psn, out - a, true);
      end;

    else
      assert before(r.psn, una_psn) "response ahead of sq_psn taken as stale";
    end;

    event_issued();
    normalize();
  end;
end;

-- timer unit

rule "timer takes a command"
  command_count > 0
==>
begin
  entry_armed := commands[0].arm;
  entry_current := commands[0].current;
  if entry_armed then
    entry_gen := commands[0].gen;
  else
    undefine entry_gen;
  end;
  for j := 0 to COMMAND_SLOTS - 2 do
    commands[j] := commands[j + 1];
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

rule "sweep finds the entry expired"
  entry_armed & timeout_count < TIMEOUT_SLOTS
==>
begin
  if timeout_count = 0 then
    timeout_age := 0;
  end;
  timeouts[timeout_count].gen := entry_gen;
  timeouts[timeout_count].stale := !entry_current;
  timeout_count := timeout_count + 1;
end;

rule "timeout issues"
  timeout_count > 0 & command_count < COMMAND_SLOTS
==>
var
  t : timeout_t;
  out : real_psn_t;
begin
  t := timeouts[0];
  for j := 0 to TIMEOUT_SLOTS - 2 do
    timeouts[j] := timeouts[j + 1];
  end;
  timeout_count := timeout_count - 1;
  undefine timeouts[timeout_count];
  timeout_age := 0;
  out := outstanding();

  if qp_state != QPS_RTS & OUT_OF_RTS_DISARMS then
    -- out of RTS the timer is disarmed whatever the generation
    new_gen();
    new_instance();
    armed := false;
    push_command(false);

  elsif qp_state != QPS_RTS | t.gen != gen then
    -- dropped

  else
    assert !t.stale "stale timeout passed the generation check";
    assert armed "timeout of a disarmed timer";

    if out = 0 then
      new_gen();
      new_instance();
      armed := false;
      push_command(false);

    elsif progress then
      if REARM_NEW_GEN then
        new_gen();
      end;
      new_instance();
      retry_cnt := 0;
      progress := false;
      push_command(true);

    elsif retry_cnt = RETRY_LIMIT then
      qp_state := QPS_ERROR;
      if EXHAUST_DISARMS then
        new_gen();
        new_instance();
        armed := false;
        push_command(false);
      end;

    else
      retry_cnt := retry_cnt + 1;
      if REARM_NEW_GEN then
        new_gen();
      end;
      new_instance();
      progress := false;
      push_command(true);
      transmit(una_psn, out, true);
    end;
  end;
  normalize();
end;

-- link loss

ruleset i : 0..LINK_SLOTS-1 do
  rule "link loses a packet"
    i < data_count
  ==>
  begin
    remove_packet(i);
  end;

  rule "link loses a response"
    i < response_count
  ==>
  begin
    remove_response(i);
  end;
end;

-- properties

invariant "una_psn never passes the responder"
  una_psn = epsn | before(una_psn, epsn);

invariant "the responder never passes sq_psn"
  epsn = sq_psn | before(epsn, sq_psn);

invariant "window"
  outstanding() <= WINDOW;

liveness "every message is delivered and acknowledged, or the QP fails"
  qp_state = QPS_ERROR | (una_psn = sq_psn & epsn = sq_psn);

liveness "the timer of a failed QP ends disarmed"
  qp_state = QPS_RTS | (!entry_armed & command_count = 0 & timeout_count = 0);
