const
  QUEUE_DEPTH : 3;              -- bank queue entries
  REQUEST_BYPASS : true;        -- a request's valid read in T2 sees the clear of a pair in T3
  COMPLETION_BYPASS : true;     -- a completion's valid read in T2 sees it as well
  SET_WINS : true;              -- a request's set wins over a pair's clear on one edge
  SECOND_OTHER_INDEX : true;    -- the entry behind the head issues only at another index
  DIRECTION_ORDER : true;       -- the group keeps lane order within each direction
  SECOND_STAYS : true;          -- the space counts the entry behind the head as staying
  INTERLOCK : 0;                -- cycles after its issue in which a completion holds its index
  HEAD_WAIT_LIMIT : 0;          -- cycles the head may be held

type
  -- identity 0: class 0 at index 0, 1: class 1 at index 0, 2: class 0 at index 1
  identity_t : 0..2;
  location_t : 0..1;
  kind_t : enum { REQUEST, COMPLETION };
  direction_t : enum { DOWN, UP };
  time_t : 0..1;
  lane_t : 0..1;
  position_t : 0..QUEUE_DEPTH-1;

  -- A lookup is coded as 1 + 6 * kind + 2 * identity + timestamp, 0 for none. The codes
  -- of requests, 1 to 6, also name an entry's contents.
  code_t : 0..12;
  entry_t : 1..6;

  -- Expected outcome from the reference at arrival. Request: 1 if it displaces an open
  -- request. Completion: 0 if unmatched, else 1 + the timestamp of the request it pairs with.
  outcome_t : 0..2;

  lookup_t : record
    code : code_t;
    outcome : outcome_t;
  end;

var
  -- TRACKER STATE
  valid : array [location_t] of boolean;
  table : array [location_t] of entry_t;        -- undefined while closed
  queue_count : 0..QUEUE_DEPTH;
  queue : array [position_t] of lookup_t;       -- entries from queue_count up are undefined
  t1_request : lookup_t;                        -- code 0 when the stage is empty
  t1_completion : lookup_t;
  t2_request : lookup_t;
  t2_completion : lookup_t;
  t2_data : entry_t;                            -- read at the end of T1
  t3_pair : 0..2;                               -- 1 + location of a pair in T3, else 0
  head_wait : 0..HEAD_WAIT_LIMIT;
  group_next : boolean;                         -- the second step of the cycle is due
  group_space : 0..QUEUE_DEPTH;                 -- entries the group may write, while it is due

  -- SERIAL REFERENCE
  reference : array [location_t] of 0..6;       -- entry code, 0 while closed

-- LOOKUP FIELDS

function kind_of(c : code_t) : kind_t;
begin
  if c <= 6 then return REQUEST; else return COMPLETION; end;
end;

function identity_of(c : code_t) : identity_t;
begin
  return ((c - 1) / 2) % 3;
end;

function time_of(c : code_t) : time_t;
begin
  return (c - 1) % 2;
end;

function location_of(c : code_t) : location_t;
begin
  if identity_of(c) = 2 then return 1; else return 0; end;
end;

-- the entry a request writes, or the one a completion pairs with
function entry_of(c : code_t) : entry_t;
begin
  return ((c - 1) % 6) + 1;
end;

function direction_of(c : code_t) : direction_t;
begin
  -- class 1 requests travel upstream and its completions downstream
  if (identity_of(c) = 1) = (kind_of(c) = REQUEST) then
    return UP;
  else
    return DOWN;
  end;
end;

-- Two lanes of one direction are in flit order, so their timestamps never decrease.
-- Lanes of different directions are taken once, in code order.
function legal_group(c0 : code_t; c1 : code_t) : boolean;
begin
  if c0 = 0 then
    return c1 = 0;
  end;
  if c1 = 0 then
    return true;
  end;
  if direction_of(c0) = direction_of(c1) then
    return time_of(c0) <= time_of(c1);
  else
    return c0 <= c1;
  end;
end;

-- GROUP ORDER

-- Merge rule between the directions: older first, then the request, then downstream.
function merged_before(a : code_t; b : code_t) : boolean;
begin
  if time_of(a) != time_of(b) then
    return time_of(a) < time_of(b);
  end;
  if kind_of(a) != kind_of(b) then
    return kind_of(a) = REQUEST;
  end;
  return direction_of(a) = DOWN & direction_of(b) = UP;
end;

-- True if the group stage writes lane 1 ahead of lane 0.
function group_swaps(a : code_t; b : code_t) : boolean;
begin
  if DIRECTION_ORDER & direction_of(a) = direction_of(b) then
    return false;
  end;
  return merged_before(b, a);
end;

-- The interface fixes the order within a direction (flit order) and between directions
-- for one identity (older first, the request first when equal). Elsewhere the order is
-- free, and the reference follows the group stage.
function reference_swaps(a : code_t; b : code_t) : boolean;
begin
  if direction_of(a) = direction_of(b) then
    return false;
  end;
  if identity_of(a) = identity_of(b) then
    return time_of(b) < time_of(a)
           | (time_of(b) = time_of(a) & kind_of(b) = REQUEST & kind_of(a) = COMPLETION);
  end;
  return group_swaps(a, b);
end;

-- REFERENCE
-- The tracker of the interface, taking one lookup at a time in arrival order.

procedure reference_take(var l : lookup_t);
var
  e : location_t;
  open : 0..6;
begin
  e := location_of(l.code);
  open := reference[e];
  if kind_of(l.code) = REQUEST then
    l.outcome := (open != 0) ? 1 : 0;
    reference[e] := entry_of(l.code);
  else
    l.outcome := 0;
    if open != 0 then
      if open = entry_of(l.code) | open = entry_of(l.code) - 1 & time_of(l.code) = 1 then
        l.outcome := 1 + time_of(open);
        reference[e] := 0;
      end;
    end;
  end;
end;

-- INTERLOCK
-- Completions issued one and two cycles ago are in T1 and T2.

function interlocked(e : location_t) : boolean;
begin
  if INTERLOCK >= 1 & t1_completion.code != 0 then
    if location_of(t1_completion.code) = e then return true; end;
  end;
  if INTERLOCK >= 2 & t2_completion.code != 0 then
    if location_of(t2_completion.code) = e then return true; end;
  end;
  return false;
end;

-- ONE CORE CYCLE
-- A cycle is two steps: the bank issues and its pipeline moves on, then the group of the
-- cycle is written into the space left after the issue. The group step is chosen freely.

rule "issue and pipeline"
  !group_next
==>
var
  head_issues : boolean;
  second_issues : boolean;
  issued_request : lookup_t;
  issued_completion : lookup_t;
  left : 0..QUEUE_DEPTH;
  staying : 0..QUEUE_DEPTH;
  e : location_t;
  hit : boolean;
  open : boolean;
  set_valid : array [location_t] of boolean;
  clear_valid : array [location_t] of boolean;
  next_pair : 0..2;
begin
  -- I: HEAD, AND THE ENTRY BEHIND IT WHEN IT IS THE OTHER KIND AND ANOTHER INDEX
  head_issues := false;
  second_issues := false;
  if queue_count >= 1 then
    head_issues := !interlocked(location_of(queue[0].code));
  end;
  if queue_count >= 2 & head_issues then
    if kind_of(queue[1].code) != kind_of(queue[0].code)
       & (!SECOND_OTHER_INDEX | location_of(queue[1].code) != location_of(queue[0].code))
       & !interlocked(location_of(queue[1].code)) then
      second_issues := true;
    end;
  end;
  cover "the entry behind the head issues with it" head_issues & second_issues;
  -- Vacuous without the interlock, which alone can hold the head.
  cover "the head is held by the interlock" INTERLOCK = 0 | (queue_count >= 1 & !head_issues);

  issued_request.code := 0;
  undefine issued_request.outcome;
  issued_completion.code := 0;
  undefine issued_completion.outcome;
  for p : position_t do
    if p < queue_count & ((p = 0 & head_issues) | (p = 1 & second_issues)) then
      if kind_of(queue[p].code) = REQUEST then
        issued_request := queue[p];
      else
        issued_completion := queue[p];
      end;
    end;
  end;

  -- Drain bound: only an interlock could hold the head.
  if queue_count >= 1 & !head_issues then
    assert head_wait < HEAD_WAIT_LIMIT "bank queue head held too long";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  -- Space for the group: the depth less the entries that stay, where the entry behind the
  -- head counts as staying even when it issues.
  staying := queue_count;
  if head_issues then
    staying := staying - 1;
  end;
  if second_issues & !SECOND_STAYS then
    staying := staying - 1;
  end;

  -- entries left after the issue, in arrival order
  left := 0;
  for p : position_t do
    if p < queue_count & !((p = 0 & head_issues) | (p = 1 & second_issues)) then
      if left != p then
        queue[left] := queue[p];
      end;
      left := left + 1;
    end;
  end;
  for p : position_t do
    if p >= left then
      undefine queue[p];
    end;
  end;
  queue_count := left;
  group_space := QUEUE_DEPTH - staying;

  for l : location_t do
    set_valid[l] := false;
    clear_valid[l] := false;
  end;

  -- T3: A PAIR CLEARS ITS VALID BIT AT THE END OF THE CYCLE
  if t3_pair != 0 then
    clear_valid[t3_pair - 1] := true;
  end;

  -- T2: REQUEST READS AND SETS ITS VALID BIT
  if t2_request.code != 0 then
    e := location_of(t2_request.code);
    open := valid[e];
    if REQUEST_BYPASS & t3_pair = 1 + e then
      open := false;
    end;
    cover "a request reads the valid bit through the bypass" !REQUEST_BYPASS | t3_pair = 1 + e;
    assert open = (t2_request.outcome = 1) "request disagrees with the reference on displacement";
    if open then
      cover "a request displaces an open request" true;
    end;
    set_valid[e] := true;
  end;

  -- T2: COMPLETION READS THE VALID BIT AND COMPARES
  next_pair := 0;
  if t2_completion.code != 0 then
    e := location_of(t2_completion.code);
    hit := false;
    open := valid[e];
    if COMPLETION_BYPASS & t3_pair = 1 + e then
      open := false;
    end;
    cover "a completion reads the valid bit through the bypass" !COMPLETION_BYPASS | t3_pair = 1 + e;
    if open then
      assert !isundefined(t2_data) "completion read a valid entry before its request was written";
      hit := identity_of(t2_data) = identity_of(t2_completion.code)
             & time_of(t2_data) <= time_of(t2_completion.code);
      if identity_of(t2_data) = identity_of(t2_completion.code) & !hit then
        cover "a completion older than the open request is unmatched" true;
      end;
    end;
    assert hit = (t2_completion.outcome != 0) "completion disagrees with the reference on pairing";
    if hit then
      assert time_of(t2_data) = t2_completion.outcome - 1 "completion paired with another request than the reference";
      next_pair := 1 + e;
      cover "a completion pairs" true;
    else
      cover "a completion is unmatched" true;
    end;
  end;

  -- T1: SRAM READ AND WRITE AT THE END OF THE CYCLE
  -- A read and a write to one address on one edge return the old entry.
  undefine t2_data;
  if t1_completion.code != 0 then
    if !isundefined(table[location_of(t1_completion.code)]) then
      t2_data := table[location_of(t1_completion.code)];
    end;
  end;

  -- VALID BITS
  -- The contents of a closed entry are never used, so the model forgets them.
  -- Without the bypass, a set and a clear must never meet. The cover is vacuous with the
  -- interlock, which keeps them apart.
  for l : location_t do
    if set_valid[l] & clear_valid[l] then
      assert REQUEST_BYPASS "valid bit set and cleared on one edge";
    end;
    cover "a request opens a location on the edge its pair closes it"
      INTERLOCK > 0 | (set_valid[l] & clear_valid[l]);
    if set_valid[l] & (SET_WINS | !clear_valid[l]) then
      valid[l] := true;
    elsif clear_valid[l] then
      valid[l] := false;
      undefine table[l];
    end;
  end;
  if t1_request.code != 0 then
    table[location_of(t1_request.code)] := entry_of(t1_request.code);
  end;

  -- STAGE REGISTERS
  t3_pair := next_pair;
  t2_completion := t1_completion;
  t2_request := t1_request;
  t1_request := issued_request;
  t1_completion := issued_completion;
  group_next := true;
end;

ruleset c0 : code_t; c1 : code_t do
  rule "group"
    group_next & legal_group(c0, c1)
  ==>
  var
    left : 0..QUEUE_DEPTH;
    written : 0..QUEUE_DEPTH;
    lane_code : array [lane_t] of code_t;
    lane_position : array [lane_t] of 0..QUEUE_DEPTH;   -- QUEUE_DEPTH when lost
    member : lane_t;
    first : lane_t;
  begin
    -- Q: THE GROUP AT THE TAIL IN GROUP ORDER, WHILE SPACE LASTS
    left := queue_count;
    written := 0;
    lane_code[0] := c0;
    lane_code[1] := c1;
    lane_position[0] := QUEUE_DEPTH;
    lane_position[1] := QUEUE_DEPTH;
    if c1 != 0 & group_swaps(c0, c1) then
      first := 1;
    else
      first := 0;
    end;
    for k : lane_t do
      member := (first + k) % 2;
      if lane_code[member] != 0 then
        if written < group_space then
          queue[left].code := lane_code[member];
          lane_position[member] := left;
          left := left + 1;
          written := written + 1;
        else
          cover "a lookup is lost on a full queue" true;
        end;
      end;
    end;
    queue_count := left;

    -- REFERENCE TAKES THE WRITTEN LOOKUPS
    -- A lost lookup never reaches the tracker.
    if c1 != 0 & reference_swaps(c0, c1) then
      first := 1;
    else
      first := 0;
    end;
    for k : lane_t do
      member := (first + k) % 2;
      if lane_position[member] < QUEUE_DEPTH then
        reference_take(queue[lane_position[member]]);
      end;
    end;
    group_next := false;
    undefine group_space;
  end;
end;

-- The SRAM powers up unknown, and every entry starts closed.
startstate
begin
  for l : location_t do
    valid[l] := false;
    undefine table[l];
    reference[l] := 0;
  end;
  queue_count := 0;
  undefine queue;
  t1_request.code := 0;
  undefine t1_request.outcome;
  t1_completion.code := 0;
  undefine t1_completion.outcome;
  t2_request.code := 0;
  undefine t2_request.outcome;
  t2_completion.code := 0;
  undefine t2_completion.outcome;
  undefine t2_data;
  t3_pair := 0;
  head_wait := 0;
  group_next := false;
  undefine group_space;
end;

-- PROPERTIES

function at(s : lookup_t; l : location_t) : boolean;
begin
  if s.code != 0 then
    return location_of(s.code) = l;
  end;
  return false;
end;

function settled(l : location_t) : boolean;
begin
  if at(t1_request, l) | at(t1_completion, l) | at(t2_request, l) | at(t2_completion, l)
     | t3_pair = 1 + l then
    return false;
  end;
  for p : position_t do
    if p < queue_count then
      if location_of(queue[p].code) = l then return false; end;
    end;
  end;
  return true;
end;

invariant "a settled entry belongs to exactly the last request written"
  forall l : location_t do
    settled(l) ->
      (valid[l] = (reference[l] != 0) & (valid[l] -> table[l] = reference[l]))
  end;
