const
  QUEUE_DEPTH : 3;              -- messages between the tap and the tracker, per direction
  TIME_LIMIT : 15;
  COMPLETIONS_MAX : 2;          -- a memory read can see both NDR and DRS
  REUSE_GAP : 1;                -- cycles from the last completion to the reuse of its tag
  OWN_REQUEST_FIRST : true;     -- a completion never reaches the tracker ahead of its own request
  TIME_CHECK : true;            -- a completion older than the open request is not paired

type
  -- identity 0 is class 0 (mem), identity 1 is class 1 (D2H); both hash to the one location
  identity_t : 0..1;
  direction_t : enum { DOWN, UP };
  kind_t : enum { REQUEST, COMPLETION };
  time_t : 0..TIME_LIMIT;
  count_t : 0..COMPLETIONS_MAX;
  slot_t : 0..QUEUE_DEPTH-1;

  message_t : record
    kind : kind_t;
    identity : identity_t;
    time : time_t;
    request_time : time_t;      -- completion only, names its own request
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    slot : array [slot_t] of message_t;
  end;

  requester_t : record
    waiting : boolean;
    remaining : count_t;        -- completions still expected
    completed_now : boolean;    -- last completion seen in the current cycle
  end;

  completer_t : record
    busy : boolean;
    remaining : count_t;        -- completions still to send
    request_time : time_t;
  end;

  entry_t : record
    valid : boolean;
    identity : identity_t;
    time : time_t;
  end;

var
  now : time_t;
  requester : array [identity_t] of requester_t;
  completer : array [identity_t] of completer_t;
  queue : array [direction_t] of queue_t;
  entry : entry_t;

  -- GHOST ACCOUNTING
  open_requests : 0..2;         -- written and neither paired nor counted as displaced

-- DIRECTIONS BY CLASS

function request_direction(i : identity_t) : direction_t;
begin
  if i = 0 then return DOWN; else return UP; end;
end;

function completion_direction(i : identity_t) : direction_t;
begin
  if i = 0 then return UP; else return DOWN; end;
end;

-- QUEUES

procedure push(d : direction_t; m : message_t);
begin
  assert queue[d].count < QUEUE_DEPTH "push into a full queue";
  queue[d].slot[queue[d].count] := m;
  queue[d].count := queue[d].count + 1;
end;

procedure pop(d : direction_t);
begin
  for s : slot_t do
    if s + 1 < queue[d].count then
      queue[d].slot[s] := queue[d].slot[s + 1];
    end;
  end;
  queue[d].count := queue[d].count - 1;
  undefine queue[d].slot[queue[d].count];
end;

function own_request_queued(m : message_t) : boolean;
var
  d : direction_t;
begin
  d := request_direction(m.identity);
  for s : slot_t do
    if s < queue[d].count then
      if queue[d].slot[s].kind = REQUEST
         & queue[d].slot[s].identity = m.identity
         & queue[d].slot[s].time = m.request_time then
        return true;
      end;
    end;
  end;
  return false;
end;

-- TIMESTAMP RENAMING
-- Only the order of timestamps matters, so every live timestamp is renamed to its rank
-- after each step. This keeps the state finite while tags are reused without end.

procedure canonicalize();
var
  used : array [time_t] of boolean;
  rank : array [time_t] of time_t;
  next : 0..TIME_LIMIT+1;
begin
  for t : time_t do
    used[t] := false;
  end;

  used[now] := true;
  for d : direction_t do
    for s : slot_t do
      if s < queue[d].count then
        used[queue[d].slot[s].time] := true;
        if queue[d].slot[s].kind = COMPLETION then
          used[queue[d].slot[s].request_time] := true;
        end;
      end;
    end;
  end;
  if entry.valid then
    used[entry.time] := true;
  end;
  for i : identity_t do
    if completer[i].busy then
      used[completer[i].request_time] := true;
    end;
  end;

  next := 0;
  for t : time_t do
    if used[t] then
      rank[t] := next;
      next := next + 1;
    end;
  end;

  now := rank[now];
  for d : direction_t do
    for s : slot_t do
      if s < queue[d].count then
        queue[d].slot[s].time := rank[queue[d].slot[s].time];
        if queue[d].slot[s].kind = COMPLETION then
          queue[d].slot[s].request_time := rank[queue[d].slot[s].request_time];
        end;
      end;
    end;
  end;
  if entry.valid then
    entry.time := rank[entry.time];
  end;
  for i : identity_t do
    if completer[i].busy then
      completer[i].request_time := rank[completer[i].request_time];
    end;
  end;
end;

-- TRACKER

procedure take_request(m : message_t);
begin
  if entry.valid then
    if entry.identity = m.identity then
      assert entry.time <= m.time "request older than the open request of its identity";
    end;
    cover "a request is displaced" true;
    if entry.identity = m.identity then
      cover "a reused tag displaces its own open request" true;
    end;
    open_requests := open_requests - 1;
  end;

  entry.valid := true;
  entry.identity := m.identity;
  entry.time := m.time;
  open_requests := open_requests + 1;
end;

procedure take_completion(m : message_t);
var
  match : boolean;
begin
  match := entry.valid & entry.identity = m.identity;
  if TIME_CHECK & match then
    match := entry.time <= m.time;
  end;

  if match then
    assert entry.time = m.request_time "completion paired with another transaction's request";
    assert entry.time <= m.time "negative latency";
    cover "a pair is made" true;
    open_requests := open_requests - 1;
    entry.valid := false;
    undefine entry.identity;
    undefine entry.time;
  else
    if entry.valid then
      assert !(entry.identity = m.identity & entry.time = m.request_time)
        "completion counted as unmatched while its own request is open";
    end;
    cover "a completion is unmatched" true;
    if entry.valid & entry.identity = m.identity then
      cover "a stale completion meets a younger request" true;
    end;
  end;
end;

-- WIRE: REQUESTS

ruleset i : identity_t; expected : count_t do
  rule "request"
    !requester[i].waiting
    & (REUSE_GAP = 0 | !requester[i].completed_now)
    & expected >= 1
    & (i = 0 | expected = 1)
    & queue[request_direction(i)].count < QUEUE_DEPTH
  ==>
  var
    m : message_t;
  begin
    m.kind := REQUEST;
    m.identity := i;
    m.time := now;
    undefine m.request_time;
    push(request_direction(i), m);

    requester[i].waiting := true;
    requester[i].remaining := expected;
    requester[i].completed_now := false;

    if completer[i].busy then
      error "request for a tag that is still open";
    end;
    completer[i].busy := true;
    completer[i].remaining := expected;
    completer[i].request_time := now;
    canonicalize();
  end;
end;

-- WIRE: COMPLETIONS

ruleset i : identity_t do
  rule "completion"
    completer[i].busy
    & queue[completion_direction(i)].count < QUEUE_DEPTH
  ==>
  var
    m : message_t;
  begin
    m.kind := COMPLETION;
    m.identity := i;
    m.time := now;
    m.request_time := completer[i].request_time;
    push(completion_direction(i), m);

    completer[i].remaining := completer[i].remaining - 1;
    if completer[i].remaining = 0 then
      completer[i].busy := false;
      undefine completer[i].remaining;
      undefine completer[i].request_time;
    end;

    if !requester[i].waiting then
      error "completion for a tag that is not open";
    end;
    requester[i].remaining := requester[i].remaining - 1;
    if requester[i].remaining = 0 then
      requester[i].waiting := false;
      undefine requester[i].remaining;
      requester[i].completed_now := true;
    end;
    canonicalize();
  end;
end;

-- TIME

rule "next cycle"
  true
==>
begin
  now := now + 1;
  for i : identity_t do
    requester[i].completed_now := false;
  end;
  canonicalize();
end;

-- ARRIVAL AT THE TRACKER
-- Each direction delivers in its own order. Between directions any interleaving is taken.

ruleset d : direction_t do
  rule "arrival"
    queue[d].count > 0
    & (!OWN_REQUEST_FIRST
       | queue[d].slot[0].kind = REQUEST
       | !own_request_queued(queue[d].slot[0]))
  ==>
  var
    m : message_t;
  begin
    m := queue[d].slot[0];
    pop(d);
    if m.kind = REQUEST then
      take_request(m);
    else
      take_completion(m);
    end;
    canonicalize();
  end;
end;

startstate
begin
  now := 0;
  for i : identity_t do
    requester[i].waiting := false;
    undefine requester[i].remaining;
    requester[i].completed_now := false;
    completer[i].busy := false;
    undefine completer[i].remaining;
    undefine completer[i].request_time;
  end;
  for d : direction_t do
    queue[d].count := 0;
    undefine queue[d].slot;
  end;
  entry.valid := false;
  undefine entry.identity;
  undefine entry.time;
  open_requests := 0;
end;

-- PROPERTIES

invariant "every written request is open, paired or counted as displaced"
  open_requests = (entry.valid ? 1 : 0);

liveness "both directions drain"
  queue[DOWN].count = 0 & queue[UP].count = 0;
