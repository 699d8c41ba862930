const
  BUFFER_DEPTH : 2;
  COMPLETION_HOLD : 2;          -- a completion holds its location in T1 to T(hold)
  SAME_CYCLE_BLOCK : true;      -- a lookup also waits for one to its location issued ahead of it in the cycle
  LANE_ORDER : true;            -- the new group keeps the lane order of each direction
  HEAD_WAIT_LIMIT : 2;          -- cycles the oldest buffered lookup may be held

type
  -- identity 0: class 0 at location 0, 1: class 1 at location 0, 2: class 0 at location 1
  identity_t : 0..2;
  location_t : 0..1;
  kind_t : enum { REQUEST, COMPLETION };
  direction_t : enum { DOWN, UP };
  time_t : 0..1;
  choice_t : 0..12;             -- 0 for an empty lane, else kind, identity and timestamp
  slot_t : 0..BUFFER_DEPTH+1;   -- conflict buffer, then the two lanes of the new group
  decision_t : enum { ISSUE, WAIT, LOST };

  -- The expected outcome travels with every lookup from its arrival.
  lookup_t : record
    kind : kind_t;
    identity : identity_t;
    time : time_t;
    displaced : boolean;        -- request: an open request is displaced
    paired : boolean;           -- completion: it pairs
    request_time : time_t;      -- completion: timestamp of the request it pairs with
  end;

  stage_t : record
    present : boolean;
    lookup : lookup_t;
  end;

  data_t : record
    identity : identity_t;
    time : time_t;
  end;

  read_stage_t : record
    present : boolean;
    lookup : lookup_t;
    data : data_t;              -- read at the end of T1
  end;

  reference_t : record
    valid : boolean;
    identity : identity_t;
    time : time_t;
  end;

var
  -- TRACKER STATE
  valid : array [location_t] of boolean;
  table : array [location_t] of data_t;
  buffer_count : 0..BUFFER_DEPTH;
  slot : array [slot_t] of lookup_t;   -- slots from buffer_count up are empty between cycles
  t1_request : stage_t;
  t1_completion : stage_t;
  t2_completion : read_stage_t;
  head_wait : 0..HEAD_WAIT_LIMIT;

  -- SERIAL REFERENCE
  reference : array [location_t] of reference_t;

-- LOOKUP FIELDS

function location_of(i : identity_t) : location_t;
begin
  if i = 2 then return 1; else return 0; end;
end;

function direction_of(k : kind_t; i : identity_t) : direction_t;
begin
  -- class 1 requests travel upstream and its completions downstream
  if (i = 1) = (k = REQUEST) then
    return UP;
  else
    return DOWN;
  end;
end;

function kind_of(c : choice_t) : kind_t;
begin
  if c <= 6 then return REQUEST; else return COMPLETION; end;
end;

function identity_of(c : choice_t) : identity_t;
begin
  return ((c - 1) / 2) % 3;
end;

function time_of(c : choice_t) : time_t;
begin
  return (c - 1) % 2;
end;

function direction_of_choice(c : choice_t) : direction_t;
begin
  return direction_of(kind_of(c), identity_of(c));
end;

-- Two lanes of one direction are in flit order, so their timestamps never decrease.
-- Lanes of different directions are taken once, in choice order.
function legal_group(c0 : choice_t; c1 : choice_t) : boolean;
begin
  if c0 = 0 then
    return c1 = 0;
  end;
  if c1 = 0 then
    return true;
  end;
  if direction_of_choice(c0) = direction_of_choice(c1) then
    return time_of(c0) <= time_of(c1);
  else
    return c0 <= c1;
  end;
end;

-- True if lane a is taken before lane b by timestamp, the request first when equal.
function older(a : choice_t; b : choice_t) : boolean;
begin
  return time_of(a) < time_of(b)
         | (time_of(a) = time_of(b) & kind_of(a) = REQUEST & kind_of(b) = COMPLETION);
end;

-- Order the issue stage gives lanes 0 and 1.
function issue_swaps(a : choice_t; b : choice_t) : boolean;
begin
  if LANE_ORDER & direction_of_choice(a) = direction_of_choice(b) then
    return false;
  end;
  return older(b, a);
end;

-- The interface fixes the order of lanes 0 and 1 within a direction (flit order) and
-- between directions for one identity (timestamp order). Elsewhere the order is free,
-- and the reference follows the issue stage.
function reference_swaps(a : choice_t; b : choice_t) : boolean;
begin
  if direction_of_choice(a) = direction_of_choice(b) then
    return false;
  end;
  if identity_of(a) = identity_of(b) then
    return older(b, a);
  end;
  return issue_swaps(a, b);
end;

-- REFERENCE
-- The tracker of the interface, taking one lookup at a time in arrival order.

procedure reference_take(var l : lookup_t);
var
  e : location_t;
begin
  e := location_of(l.identity);
  if l.kind = REQUEST then
    l.displaced := reference[e].valid;
    reference[e].valid := true;
    reference[e].identity := l.identity;
    reference[e].time := l.time;
  else
    l.paired := false;
    if reference[e].valid then
      if reference[e].identity = l.identity & reference[e].time <= l.time then
        l.paired := true;
        l.request_time := reference[e].time;
        reference[e].valid := false;
        undefine reference[e].identity;
        undefine reference[e].time;
      end;
    end;
  end;
end;

procedure arrive(x : slot_t; c : choice_t);
begin
  slot[x].kind := kind_of(c);
  slot[x].identity := identity_of(c);
  slot[x].time := time_of(c);
end;

-- ONE CORE CYCLE

ruleset c0 : choice_t; c1 : choice_t do
  rule "cycle"
    legal_group(c0, c1)
  ==>
  var
    count : 0..BUFFER_DEPTH+2;
    decision : array [slot_t] of decision_t;
    kept : 0..BUFFER_DEPTH+2;
    blocked : boolean;
    completion_busy : array [location_t] of boolean;
    waiting_at : array [location_t] of boolean;
    issued_at : array [location_t] of boolean;
    write_busy : boolean;
    read_busy : boolean;
    lane0 : slot_t;             -- slot of lane 0 of the new group
    lane1 : slot_t;
    e : location_t;
    hit : boolean;
    request_slot : slot_t;
    completion_slot : slot_t;
    set_valid : array [location_t] of boolean;
    clear_valid : array [location_t] of boolean;
  begin
    -- NEW GROUP BEHIND THE BUFFER, IN ISSUE ORDER
    count := buffer_count;
    lane0 := count;
    lane1 := count + 1;
    if c1 != 0 then
      if issue_swaps(c0, c1) then
        lane0 := count + 1;
        lane1 := count;
      end;
      arrive(lane1, c1);
      count := count + 1;
    end;
    if c0 != 0 then
      arrive(lane0, c0);
      count := count + 1;
    end;

    -- ISSUE DECISIONS, OLDEST FIRST
    for l : location_t do
      completion_busy[l] := false;
      waiting_at[l] := false;
      issued_at[l] := false;
    end;
    if COMPLETION_HOLD >= 1 & t1_completion.present then
      completion_busy[location_of(t1_completion.lookup.identity)] := true;
    end;
    if COMPLETION_HOLD >= 2 & t2_completion.present then
      completion_busy[location_of(t2_completion.lookup.identity)] := true;
    end;
    write_busy := false;
    read_busy := false;
    kept := 0;
    for x : slot_t do
      if x < count then
        alias l : slot[x] do
          e := location_of(l.identity);

          -- completion to the location in T1 or T2, older candidate to the location, bank port
          blocked := completion_busy[e] | waiting_at[e] | (SAME_CYCLE_BLOCK & issued_at[e]);
          if l.kind = REQUEST then
            blocked := blocked | write_busy;
          else
            blocked := blocked | read_busy;
          end;

          if !blocked then
            decision[x] := ISSUE;
            issued_at[e] := true;
            if l.kind = REQUEST then
              write_busy := true;
              request_slot := x;
            else
              read_busy := true;
              completion_slot := x;
            end;
          elsif x < buffer_count | kept < BUFFER_DEPTH then
            decision[x] := WAIT;
            waiting_at[e] := true;
            kept := kept + 1;
          else
            decision[x] := LOST;
            cover "a lookup is lost on a full buffer" true;
          end;
        end;
      end;
    end;

    -- REFERENCE TAKES THE ARRIVING LOOKUPS
    -- A lost lookup never reaches the tracker.
    if c1 = 0 then
      if c0 != 0 then
        if decision[lane0] != LOST then reference_take(slot[lane0]); end;
      end;
    elsif reference_swaps(c0, c1) then
      if decision[lane1] != LOST then reference_take(slot[lane1]); end;
      if decision[lane0] != LOST then reference_take(slot[lane0]); end;
    else
      if decision[lane0] != LOST then reference_take(slot[lane0]); end;
      if decision[lane1] != LOST then reference_take(slot[lane1]); end;
    end;

    for l : location_t do
      set_valid[l] := false;
      clear_valid[l] := false;
    end;

    -- T0: VALID BIT OF A REQUEST
    if write_busy then
      alias l : slot[request_slot] do
        e := location_of(l.identity);
        assert valid[e] = l.displaced "request disagrees with the reference on displacement";
        if valid[e] then
          cover "a request displaces an open request" true;
        end;
        set_valid[e] := true;
      end;
    end;

    -- T2: COMPARE AND VALID CLEAR
    if t2_completion.present then
      alias l : t2_completion.lookup do
        e := location_of(l.identity);
        hit := false;
        if valid[e] then
          assert !isundefined(t2_completion.data.identity) "completion read a valid entry before its request was written";
          hit := t2_completion.data.identity = l.identity & t2_completion.data.time <= l.time;
        end;
        assert hit = l.paired "completion disagrees with the reference on pairing";
        if hit then
          assert t2_completion.data.time = l.request_time "completion paired with another request than the reference";
          assert t2_completion.data.time <= l.time "negative latency";
          clear_valid[e] := true;
          cover "a completion pairs" true;
        else
          cover "a completion is unmatched" true;
        end;
      end;
    end;

    -- T1: SRAM READ AND WRITE AT THE END OF THE CYCLE
    -- A read and a write to one address on one edge return the old entry.
    t2_completion.present := t1_completion.present;
    if t1_completion.present then
      t2_completion.lookup := t1_completion.lookup;
      t2_completion.data := table[location_of(t1_completion.lookup.identity)];
    else
      undefine t2_completion.lookup;
      undefine t2_completion.data;
    end;
    if t1_request.present then
      e := location_of(t1_request.lookup.identity);
      table[e].identity := t1_request.lookup.identity;
      table[e].time := t1_request.lookup.time;
    end;

    -- VALID BITS
    -- The contents of a closed entry are never used, so the model forgets them.
    for l : location_t do
      assert !(set_valid[l] & clear_valid[l]) "valid bit set and cleared on one edge";
      if set_valid[l] then
        valid[l] := true;
      elsif clear_valid[l] then
        valid[l] := false;
        if !t1_request.present then
          undefine table[l];
        elsif location_of(t1_request.lookup.identity) != l then
          undefine table[l];
        end;
      end;
    end;

    -- T0 TO T1
    t1_request.present := write_busy;
    if write_busy then
      t1_request.lookup := slot[request_slot];
    else
      undefine t1_request.lookup;
    end;
    t1_completion.present := read_busy;
    if read_busy then
      t1_completion.lookup := slot[completion_slot];
    else
      undefine t1_completion.lookup;
    end;

    -- DRAIN
    -- The head of the buffer is held only by completions to its location in T1 or T2.
    if buffer_count > 0 & decision[0] = WAIT then
      assert head_wait < HEAD_WAIT_LIMIT "conflict buffer head held too long";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;

    -- CONFLICT BUFFER, OLDEST FIRST
    kept := 0;
    for x : slot_t do
      if x < count then
        if decision[x] = WAIT then
          if kept != x then
            slot[kept] := slot[x];
          end;
          kept := kept + 1;
        end;
      end;
    end;
    for x : slot_t do
      if x >= kept then
        undefine slot[x];
      end;
    end;
    buffer_count := kept;
  end;
end;

-- The SRAM powers up unknown, and every entry starts closed.
startstate
begin
  for l : location_t do
    valid[l] := false;
    undefine table[l];
    reference[l].valid := false;
    undefine reference[l].identity;
    undefine reference[l].time;
  end;
  buffer_count := 0;
  undefine slot;
  t1_request.present := false;
  undefine t1_request.lookup;
  t1_completion.present := false;
  undefine t1_completion.lookup;
  t2_completion.present := false;
  undefine t2_completion.lookup;
  undefine t2_completion.data;
  head_wait := 0;
end;

-- PROPERTIES

function settled(l : location_t) : boolean;
begin
  if t1_request.present then
    if location_of(t1_request.lookup.identity) = l then return false; end;
  end;
  if t1_completion.present then
    if location_of(t1_completion.lookup.identity) = l then return false; end;
  end;
  if t2_completion.present then
    if location_of(t2_completion.lookup.identity) = l then return false; end;
  end;
  for x : slot_t do
    if x < buffer_count then
      if location_of(slot[x].identity) = l then return false; end;
    end;
  end;
  return true;
end;

invariant "a settled entry belongs to exactly the last request written"
  forall l : location_t do
    settled(l) ->
      (valid[l] = reference[l].valid
       & (valid[l] -> (table[l].identity = reference[l].identity & table[l].time = reference[l].time)))
  end;
