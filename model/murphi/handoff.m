-- -----------------------------------------------------------------------------
-- handoff.m : segment handoff, keep-or-replay and credit messages
-- -----------------------------------------------------------------------------

const
  LANES    : 3;
  SEGMENTS : 5;
  BUFFER   : 2;
  LENGTH   : 3;
  TAGS     : 2;
  FLAGSETS : 16;

type
  lane_t      : 0..LANES-1;
  segment_t   : 0..SEGMENTS-1;
  push_t      : 0..SEGMENTS;
  count_t     : 0..LENGTH;
  room_t      : 0..BUFFER;
  slot_t      : 0..BUFFER-1;
  tag_slot_t  : 0..TAGS-1;
  tag_count_t : 0..TAGS;

  word_t : record
    segment : segment_t;
    last    : boolean;
  end;

  tag_t : record
    lane : lane_t;
    word : word_t;
  end;

  context_t : record
    valid   : boolean;
    segment : segment_t;
    final   : boolean;
  end;

  mode_t     : enum { HUNT, BODY };
  decision_t : enum { UNDECIDED, REPLAY, RESOLVED };

  request_t : record
    active  : boolean;
    segment : segment_t;
    issued  : count_t;
  end;

  lane_state_t : record
    active    : boolean;
    segment   : segment_t;
    continued : boolean;
    mode      : mode_t;
    ended     : boolean;
    synced    : boolean;
    head      : room_t;
    decision  : decision_t;
    handover  : boolean;
    words     : room_t;
    queue     : array [slot_t] of word_t;
    context   : context_t;
  end;

var
  running   : boolean;
  continued : array [segment_t] of boolean;
  closed    : array [segment_t] of boolean;
  pushed    : push_t;
  tags      : tag_count_t;
  tag       : array [tag_slot_t] of tag_t;
  request   : array [lane_t] of request_t;
  credit    : array [lane_t] of room_t;
  lane      : array [lane_t] of lane_state_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function in_flight(k : lane_t) : tag_count_t;
var n : tag_count_t;
begin
  n := 0;
  for i : tag_slot_t do
    if i < tags & tag[i].lane = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function next_lane(k : lane_t) : lane_t;
begin
  return (k + 1) % LANES;
end;

function has_successor(k : lane_t) : boolean;
begin
  return lane[k].segment + 1 < SEGMENTS & continued[lane[k].segment + 1];
end;

procedure clear_context(k : lane_t);
begin
  lane[k].context.valid := false;
  undefine lane[k].context.segment;
  undefine lane[k].context.final;
end;

procedure clear_lane(k : lane_t);
begin
  undefine lane[k];
  lane[k].active := false;
  lane[k].head := 0;
  lane[k].words := 0;
  clear_context(k);
end;

-- The first segment of a run starts from an idle bus whatever its flag says
procedure start_segment(k : lane_t; s : segment_t);
begin
  lane[k].active := true;
  lane[k].segment := s;
  lane[k].continued := continued[s] & s != 0;
  lane[k].ended := false;
  lane[k].handover := false;
  undefine lane[k].synced;
  if lane[k].continued then
    lane[k].mode := HUNT;
    lane[k].synced := false;
    lane[k].decision := UNDECIDED;
  else
    lane[k].mode := BODY;
    lane[k].decision := RESOLVED;
    if lane[k].context.valid & lane[k].context.segment + 1 = s then
      error "context delivered to a segment that starts idle";
    end;
  end;
end;

procedure push_segment(s : segment_t);
var k : lane_t;
begin
  k := s % LANES;
  request[k].active := true;
  request[k].segment := s;
  request[k].issued := 0;
  pushed := s + 1;
end;

procedure clear_run();
begin
  running := false;
  undefine continued;
  undefine closed;
  undefine tag;
  tags := 0;
  pushed := 0;
  for k : lane_t do
    undefine request[k];
    request[k].active := false;
    credit[k] := BUFFER;
    clear_lane(k);
  end;
end;

startstate "stopped"
begin
  clear_run();
end;

-- -----------------------------------------------------------------------------
-- Run start
-- -----------------------------------------------------------------------------

-- Segment 0 always starts idle, so only the flags of segments 1 and up vary
ruleset flags : 0..FLAGSETS-1 do
  rule "start run"
    !running
  ==>
  var bits : 0..FLAGSETS-1;
  begin
    bits := flags;
    for s : segment_t do
      if s = 0 then
        continued[s] := false;
      else
        continued[s] := bits % 2 = 1;
        bits := bits / 2;
      end;
      closed[s] := false;
    end;
    running := true;
    for k : lane_t do
      clear_context(k);
      if k < SEGMENTS then
        push_segment(k);
        start_segment(k, k);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Scheduler and memory port
-- -----------------------------------------------------------------------------

-- Segments are pushed in order, each once its lane has issued every request
-- of the previous one
rule "push segment"
  running & pushed < SEGMENTS & !request[pushed % LANES].active
==>
begin
  push_segment(pushed);
end;

ruleset k : lane_t; last : boolean do
  rule "issue request"
    running & request[k].active & credit[k] > 0 & tags < TAGS
    & (last | request[k].issued + 1 < LENGTH)
  ==>
  begin
    tag[tags].lane := k;
    tag[tags].word.segment := request[k].segment;
    tag[tags].word.last := last;
    tags := tags + 1;
    credit[k] := credit[k] - 1;
    request[k].issued := request[k].issued + 1;
    if last then
      request[k].active := false;
      undefine request[k].segment;
      undefine request[k].issued;
    end;
  end;
end;

rule "return word"
  tags > 0
==>
var
  k : lane_t;
  w : word_t;
begin
  k := tag[0].lane;
  w := tag[0].word;
  for i : tag_slot_t do
    if i + 1 < tags then
      tag[i] := tag[i + 1];
    end;
  end;
  tags := tags - 1;
  undefine tag[tags];

  if !lane[k].active | (w.segment != lane[k].segment & w.segment != lane[k].segment + LANES) then
    error "word for a segment that is not open on its lane";
  end;
  if lane[k].head + lane[k].words >= BUFFER then
    error "word arrives at a full buffer";
  end;
  lane[k].queue[lane[k].words] := w;
  lane[k].words := lane[k].words + 1;
end;

-- -----------------------------------------------------------------------------
-- Lane decode and hunt
-- -----------------------------------------------------------------------------

-- A word up to the one that holds the point stays pinned in the head. Body
-- words are freed, and their frames recorded, as they are decoded.
ruleset k : lane_t; point : boolean do
  rule "decode word"
    running & lane[k].active & !lane[k].ended & lane[k].words > 0
    & lane[k].decision != REPLAY
    & (lane[k].mode = HUNT | !point)
    & (lane[k].mode = BODY | lane[k].head < BUFFER)
  ==>
  var w : word_t;
  begin
    w := lane[k].queue[0];
    if w.segment != lane[k].segment then
      error "next segment's word read before the current segment ends";
    end;
    for i : slot_t do
      if i + 1 < lane[k].words then
        lane[k].queue[i] := lane[k].queue[i + 1];
      end;
    end;
    lane[k].words := lane[k].words - 1;
    undefine lane[k].queue[lane[k].words];

    if lane[k].mode = HUNT then
      lane[k].head := lane[k].head + 1;
      if point then
        lane[k].mode := BODY;
        lane[k].synced := true;
      end;
    else
      credit[k] := credit[k] + 1;
    end;
    if w.last then
      lane[k].ended := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Keep or replay
-- -----------------------------------------------------------------------------

-- The decision is taken at the end of the first pass, after the final
-- context is sent when the point is known, or at once when the head fills
-- the buffer. A keep needs the point, an idle context and a head of idle
-- levels. The last two are data, so either choice is open once the point
-- is known.
ruleset k : lane_t; keep : boolean do
  rule "keep or replay"
    running & lane[k].active & lane[k].continued & lane[k].decision = UNDECIDED
    & lane[k].context.valid
    & (lane[k].ended -> (lane[k].handover | !lane[k].synced))
    & (!lane[k].ended -> lane[k].head = BUFFER & lane[k].words = 0)
    & (!keep | lane[k].synced)
  ==>
  begin
    if lane[k].context.segment + 1 != lane[k].segment then
      error "context applied is not the predecessor's";
    end;
    if !lane[k].context.final then
      error "context applied before the predecessor's own replay";
    end;
    if keep then
      credit[k] := credit[k] + lane[k].head;
      lane[k].head := 0;
      lane[k].decision := RESOLVED;
    else
      lane[k].decision := REPLAY;
    end;
    clear_context(k);
  end;
end;

ruleset k : lane_t do

  rule "replay head"
    running & lane[k].active & lane[k].decision = REPLAY
  ==>
  begin
    if lane[k].head = 0 & !lane[k].ended then
      error "replay without a pinned head";
    end;
    if closed[lane[k].segment] then
      error "replay for a closed segment";
    end;
    credit[k] := credit[k] + lane[k].head;
    lane[k].head := 0;
    lane[k].decision := RESOLVED;
    lane[k].mode := BODY;
  end;
end;

-- -----------------------------------------------------------------------------
-- Handover and segment close
-- -----------------------------------------------------------------------------

-- A context goes only into a free handoff register, and only to a continued
-- successor
ruleset k : lane_t do
  rule "hand over context"
    running & lane[k].active & lane[k].ended & !lane[k].handover
    & (lane[k].decision = RESOLVED | lane[k].synced)
    & has_successor(k)
    & !lane[next_lane(k)].context.valid
  ==>
  var
    d : lane_t;
    s : segment_t;
  begin
    d := next_lane(k);
    s := lane[k].segment + 1;
    if !lane[d].active | (lane[d].segment != s & lane[d].segment + LANES != s) then
      error "context for a segment that is not open on its lane";
    end;
    lane[d].context.valid := true;
    lane[d].context.segment := lane[k].segment;
    lane[d].context.final := lane[k].decision = RESOLVED | lane[k].synced;
    lane[k].handover := true;
  end;
end;

ruleset k : lane_t do
  rule "drop context"
    running & lane[k].active & lane[k].ended & !lane[k].handover
    & (lane[k].decision = RESOLVED | lane[k].synced)
    & !has_successor(k)
  ==>
  begin
    lane[k].handover := true;
  end;

  rule "close segment"
    running & lane[k].active & lane[k].ended & lane[k].handover
    & lane[k].decision = RESOLVED
  ==>
  var s : segment_t;
  begin
    s := lane[k].segment;
    if closed[s] then
      error "segment records completed twice";
    end;
    if lane[k].head != 0 then
      error "segment closed with a pinned head";
    end;
    closed[s] := true;

    if s + LANES < SEGMENTS then
      start_segment(k, s + LANES);
    else
      lane[k].active := false;
      undefine lane[k].segment;
      undefine lane[k].continued;
      undefine lane[k].mode;
      undefine lane[k].ended;
      undefine lane[k].synced;
      undefine lane[k].decision;
      undefine lane[k].handover;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Run end
-- -----------------------------------------------------------------------------

rule "end run"
  running & tags = 0 & forall s : segment_t do closed[s] end
==>
begin
  for k : lane_t do
    if credit[k] != BUFFER then
      error "credit not returned at run end";
    end;
    if lane[k].context.valid then
      error "context left in a register at run end";
    end;
    if lane[k].active | lane[k].words != 0 | lane[k].head != 0 then
      error "lane still holds work at run end";
    end;
  end;
  clear_run();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credit covers buffer and words in flight"
  forall k : lane_t do
    credit[k] + in_flight(k) + lane[k].head + lane[k].words = BUFFER
  end;

invariant "a lane decodes only its own segments"
  forall k : lane_t do
    !lane[k].active | lane[k].segment % LANES = k
  end;

invariant "only the oldest open segments of a lane are requested"
  forall k : lane_t do
    !request[k].active | !lane[k].active
    | request[k].segment = lane[k].segment | request[k].segment = lane[k].segment + LANES
  end;

invariant "a head is pinned only by a continued segment"
  forall k : lane_t do
    lane[k].head = 0 | (lane[k].active & lane[k].continued & lane[k].decision != RESOLVED)
  end;

liveness "every run ends"
  !running;
