-- -----------------------------------------------------------------------------
-- lane_pipe.m : lane control pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

const
  LANES    : 2;
  SEGMENTS : 4;
  BUFFER   : 3;
  LENGTH   : 3;
  TAGS     : 2;
  REGIONS  : 2;
  BOUND    : 4;
  LANESETS : 4;
  FLAGSETS : 8;

type
  lane_t      : 0..LANES-1;
  segment_t   : 0..SEGMENTS-1;
  count_t     : 0..LENGTH;
  room_t      : 0..BUFFER;
  slot_t      : 0..BUFFER-1;
  region_t    : 0..REGIONS-1;
  tag_slot_t  : 0..TAGS-1;
  tag_count_t : 0..TAGS;
  age_t       : 0..BOUND;

  word_t : record
    segment : segment_t;
    last    : boolean;
  end;

  port_t : record
    valid : boolean;
    lane  : lane_t;
    word  : word_t;
  end;

  context_t : record
    valid   : boolean;
    segment : segment_t;
    final   : boolean;
  end;

  region_state_t : enum { FREE, PINNED, DEAD };

  region_r : record
    state  : region_state_t;
    start  : slot_t;
    length : room_t;
    marked : boolean;
  end;

  mode_t     : enum { HUNT, BODY };
  decision_t : enum { UNDECIDED, REPLAY, RESOLVED };

  request_t : record
    active  : boolean;
    segment : segment_t;
    issued  : count_t;
    held    : boolean;
    open    : 0..2;
  end;

  lane_state_t : record
    active    : boolean;
    segment   : segment_t;
    continued : boolean;
    mode      : mode_t;
    ended     : boolean;
    synced    : boolean;
    stopped   : boolean;
    head      : room_t;
    head_ptr  : slot_t;
    own       : region_t;
    decision  : decision_t;
    replay    : slot_t;
    left      : room_t;
    handover  : boolean;
    write     : slot_t;
    read      : slot_t;
    unread    : room_t;
    entry     : array [slot_t] of word_t;
    region    : array [region_t] of region_r;
    outgoing  : context_t;
    queued    : boolean;
    busy      : boolean;
  end;

var
  running   : boolean;
  continued : array [segment_t] of boolean;
  closed    : array [segment_t] of boolean;
  tags      : tag_count_t;
  tag       : array [tag_slot_t] of port_t;
  port      : port_t;
  request   : array [lane_t] of request_t;
  credit    : array [lane_t] of room_t;
  lane      : array [lane_t] of lane_state_t;
  age       : array [lane_t] of age_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function bit(value : 0..LANESETS-1; k : lane_t) : boolean;
var v : 0..LANESETS-1;
begin
  v := value;
  for i : lane_t do
    if i < k then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function next_lane(k : lane_t) : lane_t;
begin
  return (k + 1) % LANES;
end;

function prev_lane(k : lane_t) : lane_t;
begin
  return (k + LANES - 1) % LANES;
end;

function wrap(p : 0..2*BUFFER) : slot_t;
begin
  return p % BUFFER;
end;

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

function region_total(k : lane_t) : room_t;
var n : room_t;
begin
  n := 0;
  for r : region_t do
    if lane[k].region[r].state != FREE then
      n := n + lane[k].region[r].length;
    end;
  end;
  return n;
end;

function free_region(k : lane_t) : boolean;
begin
  return exists r : region_t do lane[k].region[r].state = FREE end;
end;

function marked_at(k : lane_t; p : slot_t) : boolean;
begin
  return exists r : region_t do
    lane[k].region[r].state != FREE & lane[k].region[r].marked & lane[k].region[r].start = p
  end;
end;

function has_successor(k : lane_t) : boolean;
begin
  return lane[k].segment + 1 < SEGMENTS & continued[lane[k].segment + 1];
end;

-- Conditions at the start of a cycle

function replaying(k : lane_t) : boolean;
begin
  return lane[k].active & lane[k].decision = REPLAY & (lane[k].mode = HUNT | lane[k].ended);
end;

function reading(k : lane_t) : boolean;
begin
  return lane[k].active & !lane[k].ended & lane[k].unread > 0 & !replaying(k)
    & (lane[k].mode = BODY | (!lane[k].stopped & !marked_at(k, lane[k].read)));
end;

function hunting_read(k : lane_t) : boolean;
begin
  return reading(k) & lane[k].mode = HUNT;
end;

function sync_allowed(k : lane_t) : boolean;
begin
  return lane[k].head = 0 | free_region(k);
end;

function stopping(k : lane_t) : boolean;
begin
  return lane[k].active & lane[k].mode = HUNT & !lane[k].ended & !lane[k].stopped
    & (lane[k].head + region_total(k) = BUFFER
       | (lane[k].unread > 0 & marked_at(k, lane[k].read)));
end;

-- The decision waits for the end of the first pass, and for the lane's own
-- final context to be sent when the point is known, or for a stop
function waiting(k : lane_t) : boolean;
begin
  return lane[k].active & lane[k].continued & lane[k].decision = UNDECIDED
    & ((lane[k].ended & (lane[k].handover | !lane[k].synced)) | lane[k].stopped);
end;

function deciding(k : lane_t) : boolean;
begin
  return waiting(k) & lane[prev_lane(k)].outgoing.valid;
end;

function producing(k : lane_t) : boolean;
begin
  return lane[k].active & lane[k].ended & !lane[k].handover & !lane[k].outgoing.valid
    & (lane[k].decision = RESOLVED | lane[k].synced);
end;

function closing(k : lane_t) : boolean;
begin
  return lane[k].active & lane[k].ended & lane[k].handover
    & lane[k].decision = RESOLVED & !lane[k].queued;
end;

function has_work(k : lane_t) : boolean;
begin
  return lane[k].unread > 0 | lane[k].head > 0 | region_total(k) > 0 | lane[k].queued
    | lane[k].outgoing.valid
    | (lane[k].active & (lane[k].ended | lane[k].decision != RESOLVED));
end;

function enabled(k : lane_t) : boolean;
begin
  return lane[k].busy | (port.valid & port.lane = k);
end;

function ready_for(d : lane_t; s : segment_t) : boolean;
begin
  return lane[d].segment = s & waiting(d);
end;

-- -----------------------------------------------------------------------------
-- Segment start and close
-- -----------------------------------------------------------------------------

procedure clear_context(var c : context_t);
begin
  c.valid := false;
  undefine c.segment;
  undefine c.final;
end;

-- The first segment of a run starts from an idle bus whatever its flag says.
procedure start_segment(k : lane_t; s : segment_t);
begin
  lane[k].active := true;
  lane[k].segment := s;
  lane[k].continued := continued[s] & s != 0;
  lane[k].ended := false;
  lane[k].handover := false;
  lane[k].stopped := false;
  undefine lane[k].synced;
  undefine lane[k].own;
  if lane[k].continued then
    lane[k].mode := HUNT;
    lane[k].synced := false;
    lane[k].decision := UNDECIDED;
  else
    lane[k].mode := BODY;
    lane[k].decision := RESOLVED;
    if lane[prev_lane(k)].outgoing.valid & lane[prev_lane(k)].outgoing.segment + 1 = s then
      error "context delivered to a segment that starts idle";
    end;
  end;
end;

procedure open_next_request(k : lane_t);
begin
  if request[k].segment + LANES < SEGMENTS then
    if request[k].open < 2 then
      request[k].segment := request[k].segment + LANES;
      request[k].issued := 0;
      request[k].open := request[k].open + 1;
    else
      request[k].held := true;
    end;
  else
    request[k].active := false;
    undefine request[k].segment;
    undefine request[k].issued;
  end;
end;

procedure clear_lane(k : lane_t);
begin
  undefine lane[k];
  lane[k].active := false;
  lane[k].head := 0;
  lane[k].unread := 0;
  lane[k].queued := false;
  lane[k].busy := false;
  lane[k].write := 0;
  lane[k].read := 0;
  clear_context(lane[k].outgoing);
  for r : region_t do
    lane[k].region[r].state := FREE;
  end;
end;

procedure clear_run();
begin
  running := false;
  undefine continued;
  undefine closed;
  undefine tag;
  tags := 0;
  undefine port;
  port.valid := false;
  for k : lane_t do
    undefine request[k];
    request[k].active := false;
    request[k].held := false;
    request[k].open := 0;
    credit[k] := BUFFER;
    undefine age[k];
    clear_lane(k);
  end;
end;

startstate "stopped"
begin
  clear_run();
end;

ruleset flags : 0..FLAGSETS-1 do
  rule "start run"
    !running
  ==>
  var bits : 0..FLAGSETS-1;
  begin
    bits := flags;
    for s : segment_t do
      continued[s] := bits % 2 = 1;
      closed[s] := false;
      bits := bits / 2;
    end;
    running := true;
    for k : lane_t do
      request[k].active := true;
      request[k].segment := k;
      request[k].issued := 0;
      request[k].held := false;
      request[k].open := 1;
      start_segment(k, k);
      lane[k].busy := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Lane datapath steps
-- -----------------------------------------------------------------------------

-- Pointers skip a region only after the write pointer has skipped it on this
-- lap, and a dead region is returned to credit when the read side sweeps it.
procedure sweep_read(k : lane_t; var freed : room_t);
begin
  for pass : region_t do
    for r : region_t do
      if lane[k].region[r].state != FREE & lane[k].region[r].marked
         & lane[k].region[r].start = lane[k].read then
        lane[k].read := wrap(lane[k].read + lane[k].region[r].length);
        lane[k].region[r].marked := false;
        if lane[k].region[r].state = DEAD then
          freed := freed + lane[k].region[r].length;
          lane[k].region[r].state := FREE;
          undefine lane[k].region[r].start;
          undefine lane[k].region[r].length;
          undefine lane[k].region[r].marked;
        end;
      end;
    end;
  end;
end;

procedure skip_write(k : lane_t);
begin
  for pass : region_t do
    for r : region_t do
      if lane[k].region[r].state = PINNED & lane[k].region[r].start = lane[k].write then
        lane[k].write := wrap(lane[k].write + lane[k].region[r].length);
        lane[k].region[r].marked := true;
      end;
    end;
  end;
end;

procedure write_word(k : lane_t; w : word_t);
begin
  if !lane[k].active | (w.segment != lane[k].segment & w.segment != lane[k].segment + LANES) then
    error "word for a segment that is not open on its lane";
  end;
  skip_write(k);
  if !isundefined(lane[k].entry[lane[k].write].segment) then
    error "word overwrites a live buffer entry";
  end;
  lane[k].entry[lane[k].write] := w;
  lane[k].write := wrap(lane[k].write + 1);
  lane[k].unread := lane[k].unread + 1;
end;

procedure check_entry(k : lane_t; p : slot_t; message_ok : boolean);
begin
  if isundefined(lane[k].entry[p].segment) then
    error "read of a free buffer entry";
  end;
  if lane[k].entry[p].segment != lane[k].segment then
    error "entry read belongs to another segment";
  end;
end;

procedure read_body(k : lane_t; var freed : room_t);
var w : word_t;
begin
  sweep_read(k, freed);
  check_entry(k, lane[k].read, true);
  w := lane[k].entry[lane[k].read];
  undefine lane[k].entry[lane[k].read];
  freed := freed + 1;
  lane[k].read := wrap(lane[k].read + 1);
  lane[k].unread := lane[k].unread - 1;
  if w.last then
    lane[k].ended := true;
  end;
end;

procedure read_hunt(k : lane_t; sync : boolean; var freed : room_t);
var
  w : word_t;
  r : region_t;
begin
  check_entry(k, lane[k].read, true);
  w := lane[k].entry[lane[k].read];
  if sync then
    if lane[k].head > 0 then
      r := 0;
      for i : region_t do
        if lane[k].region[i].state = FREE then
          r := i;
        end;
      end;
      lane[k].region[r].state := PINNED;
      lane[k].region[r].start := lane[k].head_ptr;
      lane[k].region[r].length := lane[k].head;
      lane[k].region[r].marked := false;
      lane[k].own := r;
    end;
    lane[k].head := 0;
    undefine lane[k].head_ptr;
    lane[k].mode := BODY;
    lane[k].synced := true;
    undefine lane[k].entry[lane[k].read];
    freed := freed + 1;
  else
    if lane[k].head = 0 then
      lane[k].head_ptr := lane[k].read;
    end;
    lane[k].head := lane[k].head + 1;
  end;
  lane[k].read := wrap(lane[k].read + 1);
  lane[k].unread := lane[k].unread - 1;
  if w.last then
    lane[k].ended := true;
  end;
end;

procedure release_own(k : lane_t; var freed : room_t);
var
  r : region_t;
  p : slot_t;
begin
  if !isundefined(lane[k].own) then
    r := lane[k].own;
    p := lane[k].region[r].start;
    for i : room_t do
      if i < lane[k].region[r].length then
        undefine lane[k].entry[p];
        p := wrap(p + 1);
      end;
    end;
    if lane[k].region[r].marked then
      lane[k].region[r].state := DEAD;
    else
      freed := freed + lane[k].region[r].length;
      lane[k].region[r].state := FREE;
      undefine lane[k].region[r].start;
      undefine lane[k].region[r].length;
      undefine lane[k].region[r].marked;
    end;
    undefine lane[k].own;
  end;
end;

procedure replay_step(k : lane_t; var freed : room_t);
var p : slot_t;
begin
  if lane[k].left > 0 then
    check_entry(k, lane[k].replay, true);
    lane[k].replay := wrap(lane[k].replay + 1);
    lane[k].left := lane[k].left - 1;
  end;
  if lane[k].left = 0 then
    if lane[k].mode = HUNT then
      if lane[k].head > 0 then
        p := lane[k].head_ptr;
        for i : room_t do
          if i < lane[k].head then
            undefine lane[k].entry[p];
            p := wrap(p + 1);
          end;
        end;
      end;
      freed := freed + lane[k].head;
      lane[k].head := 0;
      undefine lane[k].head_ptr;
      lane[k].mode := BODY;
    else
      release_own(k, freed);
    end;
    undefine lane[k].replay;
    undefine lane[k].left;
    lane[k].decision := RESOLVED;
  end;
end;

-- A keep needs the point, an idle context and a head of idle levels. The
-- last two are data, so both outcomes are open once the point is known.
procedure decide(k : lane_t; c : context_t; keep : boolean; var freed : room_t);
begin
  if c.segment + 1 != lane[k].segment then
    error "context applied is not the predecessor's";
  end;
  if !c.final then
    error "context applied before the predecessor's own replay";
  end;
  if keep then
    release_own(k, freed);
    lane[k].decision := RESOLVED;
  else
    lane[k].decision := REPLAY;
    if lane[k].mode = HUNT then
      lane[k].left := lane[k].head;
      if lane[k].head > 0 then
        lane[k].replay := lane[k].head_ptr;
      end;
    elsif !isundefined(lane[k].own) then
      lane[k].left := lane[k].region[lane[k].own].length;
      lane[k].replay := lane[k].region[lane[k].own].start;
    else
      lane[k].left := 0;
    end;
  end;
end;

-- The context stays in the lane's own handoff register until the successor
-- takes it, and the lane may go on with its next segment meanwhile
procedure produce(k : lane_t);
begin
  if has_successor(k) then
    lane[k].outgoing.valid := true;
    lane[k].outgoing.segment := lane[k].segment;
    lane[k].outgoing.final := lane[k].decision = RESOLVED | lane[k].synced;
  end;
  lane[k].handover := true;
end;

procedure close_segment(k : lane_t);
var s : segment_t;
begin
  s := lane[k].segment;
  if closed[s] then
    error "segment records completed twice";
  end;
  if lane[k].head != 0 | !isundefined(lane[k].own) then
    error "segment closed with a pinned head";
  end;
  closed[s] := true;
  lane[k].queued := true;

  request[k].open := request[k].open - 1;
  if request[k].held then
    request[k].held := false;
    open_next_request(k);
  end;

  if s + LANES < SEGMENTS then
    start_segment(k, s + LANES);
  else
    lane[k].active := false;
    undefine lane[k].segment;
    undefine lane[k].continued;
    undefine lane[k].mode;
    undefine lane[k].ended;
    undefine lane[k].synced;
    undefine lane[k].stopped;
    undefine lane[k].decision;
    undefine lane[k].handover;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clk_core cycle
-- -----------------------------------------------------------------------------

ruleset issue : 0..2*LANES; returned : boolean; syncs : 0..LANESETS-1;
        keeps : 0..LANESETS-1; drain : 0..LANES do
  rule "cycle"
    running
    & (issue = 0
       | (request[(issue - 1) / 2].active & !request[(issue - 1) / 2].held
          & credit[(issue - 1) / 2] > 0 & tags < TAGS
          & ((issue - 1) % 2 = 1 | request[(issue - 1) / 2].issued + 1 < LENGTH)))
    & (!returned | tags > 0)
    & (forall k : lane_t do
         (!bit(syncs, k) | (enabled(k) & hunting_read(k) & sync_allowed(k)))
         & (!bit(keeps, k) | (enabled(k) & deciding(k) & lane[k].synced))
       end)
    & (drain = 0 | (lane[drain - 1].queued & enabled(drain - 1)))
  ==>
  var
    before : array [lane_t] of lane_state_t;
    port_before : port_t;
    en     : array [lane_t] of boolean;
    act    : array [lane_t] of boolean;
    freed  : array [lane_t] of room_t;
    timing : array [lane_t] of boolean;
    k      : lane_t;
  begin
    before := lane;
    port_before := port;
    for i : lane_t do
      en[i] := enabled(i);
      freed[i] := 0;
      timing[i] := false;
    end;

    -- gate check
    for i : lane_t do
      act[i] := replaying(i) | reading(i) | stopping(i) | deciding(i) | producing(i) | closing(i);
      if act[i] & !en[i] then
        error "lane has work while its gate is closed";
      end;
    end;

    -- lane steps
    for i : lane_t do
      if en[i] then
        if before[i].active & before[i].decision = REPLAY
           & (before[i].mode = HUNT | before[i].ended) then
          replay_step(i, freed[i]);
        elsif before[i].active & !before[i].ended & before[i].unread > 0
              & before[i].mode = BODY then
          read_body(i, freed[i]);
        elsif before[i].active & !before[i].ended & before[i].unread > 0
              & before[i].mode = HUNT & !before[i].stopped & !marked_at(i, before[i].read) then
          read_hunt(i, bit(syncs, i), freed[i]);
        end;

        if before[i].active & before[i].mode = HUNT & !before[i].ended & !before[i].stopped
           & (before[i].head + region_total(i) = BUFFER
              | (before[i].unread > 0 & marked_at(i, before[i].read))) then
          lane[i].stopped := true;
        end;

        -- the decision reads the predecessor's register directly
        if before[i].active & before[i].continued & before[i].decision = UNDECIDED
           & ((before[i].ended & (before[i].handover | !before[i].synced)) | before[i].stopped)
           & before[prev_lane(i)].outgoing.valid then
          if !isundefined(age[i]) then
            undefine age[i];
          end;
          decide(i, before[prev_lane(i)].outgoing, bit(keeps, i), freed[i]);
          clear_context(lane[prev_lane(i)].outgoing);
        end;

        if before[i].active & before[i].ended & !before[i].handover
           & !before[i].outgoing.valid
           & (before[i].decision = RESOLVED | before[i].synced) then
          timing[i] := has_successor(i) & ready_for(next_lane(i), before[i].segment + 1);
          produce(i);
        end;

        if before[i].active & before[i].ended & before[i].handover
           & before[i].decision = RESOLVED & !before[i].queued then
          close_segment(i);
        end;

        if drain = i + 1 then
          lane[i].queued := false;
        end;
      end;
    end;

    -- handoff latency
    for i : lane_t do
      if !isundefined(age[i]) then
        age[i] := age[i] + 1;
        if age[i] = BOUND then
          error "keep-or-replay decision later than four cycles after the final context";
        end;
      end;
    end;
    for i : lane_t do
      if timing[i] then
        age[next_lane(i)] := 0;
      end;
    end;

    -- buffer write from the port register
    if port_before.valid then
      k := port_before.lane;
      if !en[k] then
        error "buffer write while the lane gate is closed";
      end;
      write_word(k, port_before.word);
    end;

    -- scheduler and memory port
    if returned then
      port := tag[0];
      for i : tag_slot_t do
        if i + 1 < tags then
          tag[i] := tag[i + 1];
        end;
      end;
      tags := tags - 1;
      undefine tag[tags];
    else
      undefine port;
      port.valid := false;
    end;
    for i : lane_t do
      credit[i] := credit[i] + freed[i];
    end;
    if issue > 0 then
      k := (issue - 1) / 2;
      tag[tags].valid := true;
      tag[tags].lane := k;
      tag[tags].word.segment := request[k].segment;
      tag[tags].word.last := (issue - 1) % 2 = 1;
      tags := tags + 1;
      credit[k] := credit[k] - 1;
      request[k].issued := request[k].issued + 1;
      if (issue - 1) % 2 = 1 then
        open_next_request(k);
      end;
    end;

    -- busy status from the next state
    for i : lane_t do
      if en[i] then
        lane[i].busy := has_work(i);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Run end
-- -----------------------------------------------------------------------------

rule "end run"
  running & tags = 0 & !port.valid
  & forall s : segment_t do closed[s] end
  & forall k : lane_t do !lane[k].queued end
==>
begin
  for k : lane_t do
    if credit[k] != BUFFER then
      error "credit not returned at run end";
    end;
    if lane[k].outgoing.valid then
      error "context left in a register at run end";
    end;
    if lane[k].active | lane[k].unread != 0 | lane[k].head != 0 | region_total(k) != 0 then
      error "lane still holds work at run end";
    end;
  end;
  clear_run();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "busy status covers every kind of lane work"
  forall k : lane_t do
    !has_work(k) | lane[k].busy
  end;

invariant "credit covers buffer, regions and words in flight"
  forall k : lane_t do
    credit[k] + in_flight(k) + (port.valid & port.lane = k ? 1 : 0)
      + lane[k].head + lane[k].unread + region_total(k) = BUFFER
  end;

invariant "a lane decodes only its own segments"
  forall k : lane_t do
    !lane[k].active | lane[k].segment % LANES = k
  end;
