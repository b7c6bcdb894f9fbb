-- SIZES AND SWITCHES
const
  SLOTS          : 2;
  HOPS           : 3;
  LIMIT          : 2;      -- credit limit of every path
  COUNT_MAX      : 2;      -- credits in one grant
  SURPLUS_GRANTS : 1;      -- grants the partner did not owe
  COMMANDS       : HOPS + HOPS * SLOTS + 2 * SLOTS;

  -- Set false for the binding rules as first written: a grant still in
  -- cycle 1 is not counted as in the pipeline, a HopID bound to one slot can
  -- be bound to a second, and a pick may follow STOP_SLOT into the cycle of
  -- the binding.
  BIND_SEES_CYCLE1     : true;
  BIND_CHECKS_OLD_SLOT : true;
  BIND_WAITS_ELIGIBLE  : true;

  -- Planted bug: WRITE_PATH ignores the credit of the slot.
  PLANTED_BUG : false;

type
  Slot   : 0..SLOTS-1;
  Hop    : 0..HOPS-1;
  Credit : 0..LIMIT;
  Count  : 1..COUNT_MAX;

  Grant : record
    valid   : boolean;
    hop     : Hop;
    count   : Count;
    matched : boolean;   -- cycles 2 and 3
    slot    : Slot;      -- cycles 2 and 3, when matched
    surplus : boolean;
  end;

  SlotState : record
    bound    : boolean;
    hop      : Hop;
    credit   : Credit;
    running  : boolean;
    eligible : boolean;  -- registered, used by the pick
    due      : boolean;  -- a grant was added last cycle and work is there
    waiting  : 0..2;     -- cycles passed over while eligible and ready
  end;

var
  slot         : array [Slot] of SlotState;
  cycle1       : Grant;
  cycle2       : Grant;
  cycle3       : Grant;
  pointer      : Slot;
  ready_last   : boolean;
  owed         : array [Hop] of 0..LIMIT+SURPLUS_GRANTS;   -- credits the partner still has to return
  surplus_left : 0..SURPLUS_GRANTS;

procedure clear_grant(var g : Grant);
begin
  g.valid := false;
  undefine g.hop;
  undefine g.count;
  undefine g.matched;
  undefine g.slot;
  undefine g.surplus;
end;

function bound_to(h : Hop; s : Slot) : boolean;
begin
  return slot[s].bound & slot[s].hop = h;
end;

function grant_for(g : Grant; s : Slot) : boolean;
begin
  if !g.valid then
    return false;
  endif;
  if g.matched then
    return g.slot = s;
  endif;
  return false;
end;

-- BINDING RULE
function in_pipeline(s : Slot) : boolean;
begin
  if grant_for(cycle2, s) | grant_for(cycle3, s) then
    return true;
  endif;
  if BIND_SEES_CYCLE1 & cycle1.valid & slot[s].bound then
    return cycle1.hop = slot[s].hop;
  endif;
  return false;
end;

function may_change(s : Slot) : boolean;
begin
  if slot[s].running then
    return false;
  endif;
  if BIND_WAITS_ELIGIBLE & slot[s].eligible then
    return false;
  endif;
  if slot[s].bound then
    return (PLANTED_BUG | slot[s].credit = LIMIT) & !in_pipeline(s);
  endif;
  return true;
end;

-- Command 0 is none, 1 to 3 unbind HopID 0 to 2, then binds of each HopID
-- to each slot, then START_SLOT and STOP_SLOT of each slot.
function command_allowed(c : 0..COMMANDS) : boolean;
var h : Hop;
var s : Slot;
begin
  if c = 0 then
    return true;
  elsif c <= HOPS then
    h := c - 1;
    for t : Slot do
      if bound_to(h, t) then
        return may_change(t);
      endif;
    endfor;
    return false;
  elsif c <= HOPS + HOPS * SLOTS then
    h := (c - HOPS - 1) / SLOTS;
    s := (c - HOPS - 1) % SLOTS;
    if slot[s].bound & slot[s].hop != h then
      return false;
    endif;
    if BIND_CHECKS_OLD_SLOT then
      for t : Slot do
        if t != s & bound_to(h, t) then
          return false;
        endif;
      endfor;
    endif;
    return may_change(s);
  elsif c <= HOPS + HOPS * SLOTS + SLOTS then
    s := c - HOPS - HOPS * SLOTS - 1;
    return slot[s].bound & !slot[s].running;
  else
    s := c - HOPS - HOPS * SLOTS - SLOTS - 1;
    return slot[s].running;
  endif;
end;

-- One rule is one core_clk cycle. The inputs of the cycle are the grant
-- header at the checker input, pick_ready, the work of each slot for the
-- next cycle and one host command.
ruleset input : 0..HOPS*COUNT_MAX+HOPS; ready : boolean; work : 0..3; command : 0..COMMANDS do
  rule "cycle"
    (ready | ready_last) &
    command_allowed(command) &
    (input = 0 |
     (input <= HOPS * COUNT_MAX &
      owed[(input - 1) / COUNT_MAX] >= (input - 1) % COUNT_MAX + 1) |
     (input > HOPS * COUNT_MAX & surplus_left > 0)) &
    (work % 2 = 0 | slot[0].running) &
    (work / 2 = 0 | slot[1].running)
  ==>
  var picked   : boolean;
  var pick     : Slot;
  var next     : array [Slot] of SlotState;
  var arriving : Grant;
  var matches  : 0..SLOTS;
  var h        : Hop;
  var s        : Slot;
  var add      : 0..COUNT_MAX;
  var sum      : 0..LIMIT+COUNT_MAX;
  var has_work : boolean;
  begin
    -- PICK
    picked := false;
    pick := 0;
    if ready then
      for k : 0..SLOTS-1 do
        if !picked & slot[(pointer + k) % SLOTS].eligible then
          picked := true;
          pick := (pointer + k) % SLOTS;
        endif;
      endfor;
    endif;
    if picked then
      assert slot[pick].bound "pick of an unbound slot";
      assert slot[pick].credit > 0 "pick without credit";
      owed[slot[pick].hop] := owed[slot[pick].hop] + 1;
      pointer := (pick + 1) % SLOTS;
    endif;

    -- ELIGIBILITY DEADLINES
    for t : Slot do
      if slot[t].due then
        assert slot[t].eligible "granted slot with work not eligible by cycle 4";
        assert !ready | picked "granted slot with work not picked in cycle 4";
      endif;
      next[t] := slot[t];
      next[t].due := false;
      if slot[t].eligible & ready & !(picked & pick = t) then
        assert slot[t].waiting < 1 "eligible slot passed over twice";
        next[t].waiting := slot[t].waiting + 1;
      else
        next[t].waiting := 0;
      endif;
    endfor;

    -- CREDIT UPDATE
    for t : Slot do
      add := 0;
      if grant_for(cycle3, t) then
        assert bound_to(cycle3.hop, t) "grant applied to a slot of another HopID";
        add := cycle3.count;
      endif;
      sum := slot[t].credit + add;
      if picked & pick = t then
        sum := sum - 1;
      endif;
      if sum > LIMIT then
        sum := LIMIT;
      endif;
      next[t].credit := sum;
    endfor;

    -- HOST COMMAND
    if command >= 1 & command <= HOPS then
      h := command - 1;
      for t : Slot do
        if bound_to(h, t) then
          next[t].bound := false;
          undefine next[t].hop;
          next[t].credit := LIMIT;
        endif;
      endfor;
    elsif command > HOPS & command <= HOPS + HOPS * SLOTS then
      h := (command - HOPS - 1) / SLOTS;
      s := (command - HOPS - 1) % SLOTS;
      next[s].bound := true;
      next[s].hop := h;
      next[s].credit := LIMIT;
      next[s].running := false;
    elsif command > HOPS + HOPS * SLOTS & command <= HOPS + HOPS * SLOTS + SLOTS then
      s := command - HOPS - HOPS * SLOTS - 1;
      next[s].running := true;
    elsif command > HOPS + HOPS * SLOTS + SLOTS then
      s := command - HOPS - HOPS * SLOTS - SLOTS - 1;
      next[s].running := false;
    endif;

    -- ELIGIBILITY FOR NEXT CYCLE
    for t : Slot do
      has_work := (t = 0 & work % 2 = 1) | (t = 1 & work / 2 = 1);
      next[t].eligible := has_work & next[t].bound & next[t].credit != 0;
      if grant_for(cycle3, t) & has_work & next[t].bound then
        next[t].due := true;
      endif;
    endfor;

    -- GRANT PIPELINE
    cycle3 := cycle2;
    cycle2 := cycle1;
    if cycle2.valid then
      cycle2.matched := false;
      matches := 0;
      for t : Slot do
        if bound_to(cycle1.hop, t) then
          cycle2.matched := true;
          cycle2.slot := t;
          matches := matches + 1;
        endif;
      endfor;
      assert matches <= 1 "grant matches two slots";
      assert cycle2.matched | cycle2.surplus | surplus_left < SURPLUS_GRANTS
        "grant owed to a HopID found no slot";
      if !cycle2.matched then
        clear_grant(cycle2);
      endif;
    endif;

    clear_grant(arriving);
    if input >= 1 & input <= HOPS * COUNT_MAX then
      arriving.valid := true;
      arriving.hop := (input - 1) / COUNT_MAX;
      arriving.count := (input - 1) % COUNT_MAX + 1;
      arriving.surplus := false;
      owed[arriving.hop] := owed[arriving.hop] - arriving.count;
    elsif input > HOPS * COUNT_MAX then
      arriving.valid := true;
      arriving.hop := input - HOPS * COUNT_MAX - 1;
      arriving.count := 1;
      arriving.surplus := true;
      surplus_left := surplus_left - 1;
    endif;
    cycle1 := arriving;

    for t : Slot do
      slot[t] := next[t];
    endfor;
    ready_last := ready;
  end;
endruleset;

-- START
startstate
begin
  for t : Slot do
    slot[t].bound := false;
    undefine slot[t].hop;
    slot[t].credit := LIMIT;
    slot[t].running := false;
    slot[t].eligible := false;
    slot[t].due := false;
    slot[t].waiting := 0;
  endfor;
  clear_grant(cycle1);
  clear_grant(cycle2);
  clear_grant(cycle3);
  pointer := 0;
  ready_last := true;
  for h : Hop do
    owed[h] := 0;
  endfor;
  surplus_left := SURPLUS_GRANTS;
end;

-- PROPERTIES
function pipeline_credit(h : Hop) : 0..3*COUNT_MAX;
var n : 0..3*COUNT_MAX;
begin
  n := 0;
  if cycle1.valid then
    if cycle1.hop = h & !cycle1.surplus then
      n := n + cycle1.count;
    endif;
  endif;
  if cycle2.valid then
    if cycle2.hop = h & !cycle2.surplus then
      n := n + cycle2.count;
    endif;
  endif;
  if cycle3.valid then
    if cycle3.hop = h & !cycle3.surplus then
      n := n + cycle3.count;
    endif;
  endif;
  return n;
end;

-- Credit held, credit owed by the partner and credit in the pipeline add up
-- to the limit of a bound HopID and to zero for an unbound one. A surplus
-- grant breaks the sum on purpose, so the check stops after one.
invariant "credit of every HopID is conserved"
  surplus_left < SURPLUS_GRANTS |
  forall h : Hop do
    (forall t : Slot do
       bound_to(h, t) -> slot[t].credit + owed[h] + pipeline_credit(h) = LIMIT
     endforall) &
    ((exists t : Slot do bound_to(h, t) endexists) |
     owed[h] + pipeline_credit(h) = 0)
  endforall;

invariant "one slot per HopID"
  forall t : Slot do
    forall u : Slot do
      (t != u & slot[t].bound & slot[u].bound) -> slot[t].hop != slot[u].hop
    endforall
  endforall;
