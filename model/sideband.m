-- SIZES AND SWITCHES
const
  RETRIES       : 1;      -- stands for 3 resends
  FRAME_LOSSES  : 2;      -- frames dropped or corrupted, both lines together
  LINK_LOSSES   : 1;      -- block lock losses and corrupted ordered sets
  HOST_WRITES   : 2;      -- link_enable writes at end 0
  CAPACITY      : 2;      -- frames on one line
  TS1_RECEIVED  : 1;      -- stands for 2
  TS2_SENT      : 2;      -- stands for 16
  TS2_RECEIVED  : 1;      -- stands for 8
  RETRAIN_LIMIT : 2;

  -- Set false for the transaction rules as first written, where the next
  -- request after a TIMEOUT keeps the sequence bit and goes out unprobed.
  RESYNC_AFTER_TIMEOUT : true;
  TOGGLE_ON_TIMEOUT    : false;

  -- Set true for the link rule as first written, where any ordered set
  -- received in ACTIVE restarts training.
  TS2_ENDS_ACTIVE : false;

  -- Planted bug: the responder acts on every copy of a request.
  PLANTED_BUG : false;

type
  Side       : 0..1;
  Seq       : 0..1;
  Content   : enum { ACCESS, LANE_INIT };  -- differ in address too
  Kind      : enum { REQUEST, RESPONSE };
  LinkState : enum { DISABLED, WAIT_PHY, TS1, TS2, ACTIVE };
  Phase     : enum { IDLE, PROBING, WAITING };

  Frame : record
    kind    : Kind;
    seq     : Seq;
    content : Content;    -- type and address, echoed in a response
    bad     : boolean;    -- checksum fails at the receiver
    current : boolean;    -- belongs to the transaction now outstanding
  end;

  Line : record
    count : 0..CAPACITY;
    frame : array [0..CAPACITY-1] of Frame;
  end;

  Requester : record
    phase       : Phase;
    seq         : Seq;
    content     : Content;
    retries     : 0..RETRIES;
    out_of_step : boolean;
    acted       : boolean;
  end;

  Responder : record
    has_last     : boolean;
    last_seq     : Seq;
    last_content : Content;
    last_current : boolean;
  end;

  Trainer : record
    state    : LinkState;
    enable   : boolean;
    locked   : boolean;
    received : 0..2;
    sent     : 0..TS2_SENT;
  end;

var
  line         : array [Side] of Line;    -- frames sent by each end
  requester    : array [Side] of Requester;
  responder    : array [Side] of Responder;
  trainer      : array [Side] of Trainer;
  frame_losses : 0..FRAME_LOSSES;
  link_losses  : 0..LINK_LOSSES;
  host_writes  : 0..HOST_WRITES;
  retrains     : 0..RETRAIN_LIMIT+1;

function far(e : Side) : Side;
begin
  return 1 - e;
end;

-- LINES
procedure send(e : Side; f : Frame);
begin
  assert line[e].count < CAPACITY "line overflow";
  line[e].frame[line[e].count] := f;
  line[e].count := line[e].count + 1;
end;

procedure remove(e : Side; i : 0..CAPACITY-1);
begin
  for k : 0..CAPACITY-2 do
    if k >= i & k + 1 < line[e].count then
      line[e].frame[k] := line[e].frame[k+1];
    endif;
  endfor;
  line[e].count := line[e].count - 1;
  undefine line[e].frame[line[e].count];
end;

function request_in_flight(e : Side) : boolean;
begin
  for i : 0..CAPACITY-1 do
    if i < line[e].count then
      if line[e].frame[i].kind = REQUEST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function response_in_flight(e : Side) : boolean;
begin
  for i : 0..CAPACITY-1 do
    if i < line[e].count then
      if line[e].frame[i].kind = RESPONSE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- LINK TRAINER
function training(e : Side) : boolean;
begin
  return trainer[e].state = TS1 | trainer[e].state = TS2;
end;

function sending(e : Side) : boolean;
begin
  return trainer[e].state = TS1 | trainer[e].state = TS2 | trainer[e].state = ACTIVE;
end;

procedure enter(e : Side; s : LinkState);
begin
  trainer[e].state := s;
  undefine trainer[e].received;
  undefine trainer[e].sent;
  if s = TS1 | s = TS2 then
    trainer[e].received := 0;
  endif;
  if s = TS2 then
    trainer[e].sent := 0;
  endif;
  if s = DISABLED then
    trainer[e].locked := false;
  endif;
end;

-- Restarts while both ends train, with nothing disturbing the link, are
-- counted. The count must stay bounded, to catch training that cycles on a
-- clean channel.
procedure retrain(e : Side);
begin
  enter(e, TS1);
  if sending(far(e)) & trainer[0].enable & trainer[1].enable & retrains <= RETRAIN_LIMIT then
    retrains := retrains + 1;
  endif;
end;

procedure lane_init(e : Side);
begin
  if trainer[e].enable & trainer[e].state != DISABLED & trainer[e].state != WAIT_PHY then
    enter(e, TS1);
  endif;
  retrains := 0;
end;

procedure receive_set(e : Side; s : LinkState);
begin
  if trainer[e].locked then
    switch trainer[e].state
    case TS1:
      if trainer[e].received < TS1_RECEIVED then
        trainer[e].received := trainer[e].received + 1;
      endif;
    case TS2:
      if s = TS2 & trainer[e].received < TS2_RECEIVED then
        trainer[e].received := trainer[e].received + 1;
      endif;
    case ACTIVE:
      if s = TS1 | TS2_ENDS_ACTIVE then
        retrain(e);
      endif;
    else
    endswitch;
  endif;
end;

-- SIDEBAND
procedure new_transaction(e : Side);
begin
  requester[e].acted := false;
  requester[e].retries := RETRIES;
  if responder[far(e)].has_last then
    responder[far(e)].last_current := false;
  endif;
  for i : 0..CAPACITY-1 do
    if i < line[e].count then
      if line[e].frame[i].kind = REQUEST then
        line[e].frame[i].current := false;
      endif;
    endif;
    if i < line[far(e)].count then
      if line[far(e)].frame[i].kind = RESPONSE then
        line[far(e)].frame[i].current := false;
      endif;
    endif;
  endfor;
end;

procedure send_request(e : Side; c : Content);
var f : Frame;
begin
  f.kind := REQUEST;
  f.seq := requester[e].seq;
  f.content := c;
  f.bad := false;
  f.current := true;
  send(e, f);
end;

procedure finish(e : Side);
begin
  requester[e].phase := IDLE;
  undefine requester[e].content;
  undefine requester[e].retries;
  requester[e].acted := false;
end;

-- Request from end far(e), received by the responder of end e.
procedure answer(e : Side; f : Frame);
var r : Frame;
begin
  if !PLANTED_BUG & responder[e].has_last & f.seq = responder[e].last_seq then
    r.kind := RESPONSE;
    r.seq := responder[e].last_seq;
    r.content := responder[e].last_content;
    r.current := responder[e].last_current;
  else
    assert f.current "request acted on after its transaction ended";
    assert !requester[far(e)].acted "request acted on twice";
    requester[far(e)].acted := true;
    if f.content = LANE_INIT then
      lane_init(e);
    endif;
    responder[e].has_last := true;
    responder[e].last_seq := f.seq;
    responder[e].last_content := f.content;
    responder[e].last_current := true;
    r.kind := RESPONSE;
    r.seq := f.seq;
    r.content := f.content;
    r.current := true;
  endif;
  r.bad := false;
  send(e, r);
end;

-- Response from end far(e), received by the requester of end e.
procedure take_response(e : Side; f : Frame);
begin
  assert requester[e].phase != IDLE "response with no request outstanding";
  assert f.seq = requester[e].seq "response with the wrong sequence bit";
  if requester[e].phase = PROBING then
    requester[e].out_of_step := false;
    requester[e].seq := 1 - requester[e].seq;
    requester[e].phase := WAITING;
    new_transaction(e);
    send_request(e, requester[e].content);
  else
    assert f.content = requester[e].content "response for another address";
    assert f.current "response belongs to an earlier request";
    assert requester[e].acted "response to a request never acted on";
    requester[e].seq := 1 - requester[e].seq;
    finish(e);
  endif;
end;

-- HOST REQUESTS
ruleset e : Side; c : Content do
  rule "host sends a sideband request"
    requester[e].phase = IDLE
  ==>
  begin
    requester[e].content := c;
    new_transaction(e);
    if requester[e].out_of_step then
      requester[e].phase := PROBING;
      send_request(e, ACCESS);
    else
      requester[e].phase := WAITING;
      send_request(e, c);
    endif;
  end;
endruleset;

-- Time is abstract. A time-out fires only when no copy of the request, and
-- no response, is still on either line, which holds when SB_TIMEOUT covers
-- a frame in progress on the responder's line.
ruleset e : Side do
  rule "requester times out"
    requester[e].phase != IDLE &
    !request_in_flight(e) & !response_in_flight(far(e))
  ==>
  begin
    if requester[e].retries > 0 then
      requester[e].retries := requester[e].retries - 1;
      if requester[e].phase = PROBING then
        send_request(e, ACCESS);
      else
        send_request(e, requester[e].content);
      endif;
    else
      if RESYNC_AFTER_TIMEOUT then
        requester[e].out_of_step := true;
      elsif TOGGLE_ON_TIMEOUT then
        requester[e].seq := 1 - requester[e].seq;
      endif;
      finish(e);
    endif;
  end;
endruleset;

-- RECEIVERS
ruleset e : Side do
  rule "frame arrives"
    line[far(e)].count > 0
  ==>
  var f : Frame;
  begin
    f := line[far(e)].frame[0];
    remove(far(e), 0);
    if !f.bad then
      if f.kind = REQUEST then
        answer(e, f);
      else
        take_response(e, f);
      endif;
    endif;
  end;
endruleset;

-- LOSSY LINES
ruleset e : Side; i : 0..CAPACITY-1 do
  rule "frame dropped"
    frame_losses > 0 & i < line[e].count
  ==>
  begin
    frame_losses := frame_losses - 1;
    remove(e, i);
  end;

  rule "frame corrupted"
    frame_losses > 0 & i < line[e].count & !line[e].frame[i].bad
  ==>
  begin
    frame_losses := frame_losses - 1;
    line[e].frame[i].bad := true;
  end;
endruleset;

-- LINK STATES
rule "host writes link_enable"
  host_writes > 0
==>
begin
  host_writes := host_writes - 1;
  trainer[0].enable := !trainer[0].enable;
  if !trainer[0].enable then
    enter(0, DISABLED);
  endif;
  retrains := 0;
end;

ruleset e : Side do

  rule "link enabled"
    trainer[e].state = DISABLED & trainer[e].enable
  ==>
  begin
    enter(e, WAIT_PHY);
  end;

  rule "PHY ready"
    trainer[e].state = WAIT_PHY
  ==>
  begin
    enter(e, TS1);
  end;

  rule "block lock found"
    trainer[e].state != DISABLED & !trainer[e].locked & sending(far(e))
  ==>
  begin
    trainer[e].locked := true;
  end;

  rule "block lock lost"
    trainer[e].locked & (link_losses > 0 | !sending(far(e)))
  ==>
  begin
    trainer[e].locked := false;
    if trainer[e].state = ACTIVE then
      retrain(e);
    endif;
    if sending(far(e)) then
      link_losses := link_losses - 1;
      retrains := 0;
    endif;
  end;

  rule "TS1 done"
    trainer[e].state = TS1 & trainer[e].locked & trainer[e].received >= TS1_RECEIVED
  ==>
  begin
    enter(e, TS2);
  end;

  rule "TS2 done"
    trainer[e].state = TS2 & trainer[e].sent >= TS2_SENT & trainer[e].received >= TS2_RECEIVED
  ==>
  begin
    enter(e, ACTIVE);
  end;

  -- The 65,536-cycle time-out is far longer than any exchange, so it fires
  -- only when the far end sends nothing that can move this end on.
  rule "training times out"
    (trainer[e].state = TS1 & !sending(far(e)) &
     !(trainer[e].locked & trainer[e].received >= TS1_RECEIVED)) |
    (trainer[e].state = TS2 & !training(far(e)) & trainer[e].received < TS2_RECEIVED)
  ==>
  begin
    retrain(e);
  end;
endruleset;

-- Both ends send ordered sets at one block per block time, so a block time
-- sends one from every end in TS1 or TS2. Delivery takes no time, which
-- gives the far end the fewest sets.
ruleset lost : 0..2 do
  rule "block time"
    (training(0) | training(1)) &
    (lost = 2 | (link_losses > 0 & training(lost)))
  ==>
  var sets : array [Side] of LinkState;
  begin
    if lost != 2 then
      link_losses := link_losses - 1;
      retrains := 0;
    endif;
    for e : Side do
      sets[e] := trainer[e].state;
      if trainer[e].state = TS2 & trainer[e].sent < TS2_SENT then
        trainer[e].sent := trainer[e].sent + 1;
      endif;
    endfor;
    for e : Side do
      if (sets[far(e)] = TS1 | sets[far(e)] = TS2) & lost != far(e) then
        receive_set(e, sets[far(e)]);
      endif;
    endfor;
  end;
endruleset;

-- START
startstate
begin
  for e : Side do
    line[e].count := 0;
    undefine line[e].frame;
    requester[e].phase := IDLE;
    requester[e].seq := 0;
    undefine requester[e].content;
    undefine requester[e].retries;
    requester[e].out_of_step := true;
    requester[e].acted := false;
    responder[e].has_last := false;
    undefine responder[e].last_seq;
    undefine responder[e].last_content;
    undefine responder[e].last_current;
    trainer[e].enable := true;
    trainer[e].locked := false;
    enter(e, DISABLED);
  endfor;
  frame_losses := FRAME_LOSSES;
  link_losses := LINK_LOSSES;
  host_writes := HOST_WRITES;
  retrains := 0;
end;

-- PROPERTIES
invariant "training restarts on a clean link are bounded"
  retrains <= RETRAIN_LIMIT;

invariant "a response is in flight only for an outstanding request"
  forall e : Side do
    response_in_flight(e) -> requester[far(e)].phase != IDLE
  endforall;

liveness "link can reach ACTIVE"
  !(trainer[0].enable & trainer[1].enable) |
  (trainer[0].state = ACTIVE & trainer[1].state = ACTIVE);
