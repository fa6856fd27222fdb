-- -----------------------------------------------------------------------------
-- event_link.m: event link and label protocol of one view
-- -----------------------------------------------------------------------------

const
  -- 1 leaves B untouched when a merge is discarded for a busy A, and 2 starts
  -- an event one cycle before the pixels sent with it are counted. Both must
  -- fail, and run.sh sets them.
  VARIANT     : 0;
  LABELS      : 3;
  QUEUE_DEPTH : 2;
  PIXEL_DELAY : 2;
  PIXEL_LIMIT : 3;
  COUNT_MAX   : 3;

type
  Label      : 0..LABELS-1;
  Generation : 0..1;
  ObjectId   : 0..2*LABELS-1;
  Members    : array [ObjectId] of boolean;
  Count      : 0..COUNT_MAX;
  Slot       : 0..QUEUE_DEPTH-1;
  Held       : 0..QUEUE_DEPTH;
  Stage      : 0..PIXEL_DELAY-1;
  Age        : 0..PIXEL_DELAY;
  Phase      : enum { PixelPhase, EventPhase, EdgePhase };

  -- Segmenter side
  SegmenterState : enum { Free, Open, Waiting };
  SegmenterLabel : record
    state      : SegmenterState;
    generation : Generation;
    members    : Members;
    pixels     : Count;
    age        : 0..2;
  end;

  -- Block side
  LabelState : enum { Live, Queued, Working };
  LabelRecord : record
    state   : LabelState;
    count   : Count;
    members : Members;
  end;

  EventKind : enum { Merge, Close, ClearB };
  Event : record
    kind    : EventKind;
    a       : Label;
    b       : Label;
    pixels  : Count;
    members : Members;
  end;

  Entry : record
    event : Event;
    age   : Age;
  end;

  -- object and stale are bookkeeping of the checks, not link signals
  Pixel : record
    label  : Label;
    object : ObjectId;
    stale  : boolean;
  end;

var
  phase          : Phase;

  segmenter      : array [Label] of SegmenterLabel;
  pixel_last     : boolean;
  pixel_valid    : boolean;
  pixel          : Pixel;
  event_valid    : boolean;
  event          : Event;

  evt_ready      : boolean;
  labels         : array [Label] of LabelRecord;
  pipeline_valid : array [Stage] of boolean;
  pipeline       : array [Stage] of Pixel;
  queue          : array [Slot] of Entry;
  held           : Held;
  engine_active  : boolean;
  engine_label   : Label;

-- -----------------------------------------------------------------------------
-- Common functions
-- -----------------------------------------------------------------------------

function Busy(label : Label) : boolean;
begin
  return labels[label].state != Live;
end;

function BusyCount() : 0..LABELS;
var
  count : 0..LABELS;
begin
  count := 0;
  for l : Label do
    if Busy(l) then
      count := count + 1;
    end;
  end;
  return count;
end;

function EngineCount() : 0..1;
begin
  if engine_active then
    return 1;
  end;
  return 0;
end;

function ObjectOf(label : Label; generation : Generation) : ObjectId;
begin
  return label * 2 + generation;
end;

function StartAge() : Age;
begin
  if VARIANT = 2 then
    return PIXEL_DELAY - 1;
  end;
  return PIXEL_DELAY;
end;

-- An identity is reused only when nothing refers to it any more, so that two
-- generations of one label can never be confused by the checks.
function ObjectInUse(object : ObjectId) : boolean;
begin
  for l : Label do
    if segmenter[l].state = Open & segmenter[l].members[object] then
      return true;
    end;
    if labels[l].members[object] then
      return true;
    end;
  end;
  for s : Stage do
    if pipeline_valid[s] & pipeline[s].object = object then
      return true;
    end;
  end;
  for slot : Slot do
    if slot < held & queue[slot].event.kind = Close & queue[slot].event.members[object] then
      return true;
    end;
  end;
  return false;
end;

procedure EmptyRecord(var entry : LabelRecord);
begin
  entry.count := 0;
  for o : ObjectId do
    entry.members[o] := false;
  end;
end;

procedure FreeSegmenterLabel(label : Label);
begin
  segmenter[label].state := Free;
  undefine segmenter[label].members;
  undefine segmenter[label].pixels;
  undefine segmenter[label].age;
end;

procedure WaitSegmenterLabel(label : Label);
begin
  segmenter[label].state := Waiting;
  segmenter[label].age   := 0;
  undefine segmenter[label].members;
  undefine segmenter[label].pixels;
end;

procedure OfferEvent(kind : EventKind; a : Label; b : Label);
begin
  event_valid := true;
  undefine event;
  event.kind := kind;
  event.a    := a;
  if kind = Merge then
    event.b := b;
  end;
end;

-- -----------------------------------------------------------------------------
-- Block: counting, queue and merge engine
-- -----------------------------------------------------------------------------

procedure CountPixel(counted : Pixel);
begin
  if counted.stale then
    error "pixel of a freed label was counted";
  end;
  if labels[counted.label].state = Working then
    error "pixel counted in a label that is being cleared";
  end;
  labels[counted.label].count := labels[counted.label].count + 1;
  labels[counted.label].members[counted.object] := true;
end;

procedure Execute(entry : Event);
var
  freed : Label;
begin
  switch entry.kind
  case Merge:
    freed := entry.b;
    if labels[entry.a].state = Working then
      error "merge into a label that is being cleared";
    end;
    labels[entry.a].count := labels[entry.a].count + labels[entry.b].count;
    for o : ObjectId do
      if labels[entry.b].members[o] then
        labels[entry.a].members[o] := true;
      end;
    end;
  case ClearB:
    freed := entry.b;
  case Close:
    freed := entry.a;
    if labels[freed].count != entry.pixels then
      error "closed object's count differs from its pixels and merges";
    end;
    if labels[freed].members != entry.members then
      error "closed label holds pixels of another object";
    end;
  end;

  if labels[freed].state != Queued then
    error "event started on a label that was not freed";
  end;
  EmptyRecord(labels[freed]);
  labels[freed].state := Working;
  engine_active := true;
  engine_label  := freed;
end;

procedure Enqueue(kind : EventKind; a : Label; b : Label);
var
  freed : Label;
begin
  if held = QUEUE_DEPTH then
    error "event taken with the queue full";
  end;
  undefine queue[held];
  queue[held].event.kind := kind;
  queue[held].age        := 0;
  if kind = Close then
    if isundefined(event.pixels) then
      error "close of a label the segmenter had freed was executed";
    end;
    freed := a;
    queue[held].event.a       := a;
    queue[held].event.pixels  := event.pixels;
    queue[held].event.members := event.members;
  else
    freed := b;
    queue[held].event.b := b;
    if kind = Merge then
      queue[held].event.a := a;
    end;
  end;
  if labels[freed].state != Live then
    error "event frees a label that is already busy";
  end;
  labels[freed].state := Queued;
  held := held + 1;
end;

procedure Pop();
begin
  for slot : Slot do
    if slot + 1 < held then
      queue[slot] := queue[slot + 1];
    end;
  end;
  held := held - 1;
  undefine queue[held];
end;

procedure Clock(finish : boolean);
var
  busy_now : array [Label] of boolean;
  head     : Event;
begin
  for l : Label do
    busy_now[l] := Busy(l);
  end;

  -- Pixel pipeline
  if pipeline_valid[PIXEL_DELAY - 1] then
    CountPixel(pipeline[PIXEL_DELAY - 1]);
  end;
  for s := PIXEL_DELAY - 1 to 1 by -1 do
    pipeline_valid[s] := pipeline_valid[s - 1];
    pipeline[s]       := pipeline[s - 1];
  end;
  undefine pipeline[0];
  pipeline_valid[0] := false;
  if pixel_valid & !busy_now[pixel.label] then
    pipeline_valid[0] := true;
    pipeline[0]       := pixel;
  end;

  -- Ages
  for slot : Slot do
    if slot < held & queue[slot].age < PIXEL_DELAY then
      queue[slot].age := queue[slot].age + 1;
    end;
  end;
  for l : Label do
    if segmenter[l].state = Waiting & segmenter[l].age < 2 then
      segmenter[l].age := segmenter[l].age + 1;
    end;
  end;

  -- Merge engine
  if finish then
    if labels[engine_label].state != Working then
      error "engine finished on a label it was not clearing";
    end;
    labels[engine_label].state := Live;
    engine_active := false;
    undefine engine_label;
  end;
  if !engine_active & held > 0 then
    if queue[0].age >= StartAge() then
      head := queue[0].event;
      Pop();
      Execute(head);
    end;
  end;

  -- Event transfer, checked against busy as driven in this cycle
  if event_valid then
    if !evt_ready then
      error "event transferred while ready was low";
    end;
    switch event.kind
    case Merge:
      if event.a = event.b | busy_now[event.b] then
      elsif busy_now[event.a] then
        if VARIANT != 1 then
          Enqueue(ClearB, event.a, event.b);
        end;
      else
        Enqueue(Merge, event.a, event.b);
      end;
    case Close:
      if !busy_now[event.a] then
        Enqueue(Close, event.a, event.a);
      end;
    end;
  end;

  evt_ready := held < QUEUE_DEPTH;

  -- Segmenter samples busy
  for l : Label do
    if Busy(l) & segmenter[l].state != Waiting then
      error "busy raised for a label the segmenter holds";
    end;
    if segmenter[l].state = Waiting & segmenter[l].age = 2 & !Busy(l) then
      FreeSegmenterLabel(l);
    end;
  end;

  pixel_last  := pixel_valid;
  pixel_valid := false;
  event_valid := false;
  undefine pixel;
  undefine event;
  phase := PixelPhase;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "banks cleared"
begin
  phase := PixelPhase;
  for l : Label do
    segmenter[l].generation := 0;
    FreeSegmenterLabel(l);
    labels[l].state := Live;
    EmptyRecord(labels[l]);
  end;
  pixel_last  := false;
  pixel_valid := false;
  event_valid := false;
  undefine pixel;
  undefine event;
  evt_ready := true;
  for s : Stage do
    pipeline_valid[s] := false;
    undefine pipeline[s];
  end;
  undefine queue;
  held          := 0;
  engine_active := false;
  undefine engine_label;
end;

-- -----------------------------------------------------------------------------
-- Segmenter: one pixel at most every other cycle
-- -----------------------------------------------------------------------------

rule "no pixel"
  phase = PixelPhase
==>
begin
  phase := EventPhase;
end;

ruleset l : Label do

  rule "pixel of an open object"
    phase = PixelPhase & !pixel_last & segmenter[l].state = Open & segmenter[l].pixels < PIXEL_LIMIT
  ==>
  begin
    segmenter[l].pixels := segmenter[l].pixels + 1;
    pixel_valid  := true;
    pixel.label  := l;
    pixel.object := ObjectOf(l, segmenter[l].generation);
    pixel.stale  := false;
    phase := EventPhase;
  end;

  rule "first pixel of a new object"
    phase = PixelPhase & !pixel_last & segmenter[l].state = Free
    & !ObjectInUse(ObjectOf(l, 1 - segmenter[l].generation))
  ==>
  begin
    segmenter[l].generation := 1 - segmenter[l].generation;
    segmenter[l].state      := Open;
    for o : ObjectId do
      segmenter[l].members[o] := o = ObjectOf(l, segmenter[l].generation);
    end;
    segmenter[l].pixels := 1;
    pixel_valid  := true;
    pixel.label  := l;
    pixel.object := ObjectOf(l, segmenter[l].generation);
    pixel.stale  := false;
    phase := EventPhase;
  end;

  rule "pixel of a freed label"
    phase = PixelPhase & !pixel_last & segmenter[l].state = Waiting
  ==>
  begin
    pixel_valid  := true;
    pixel.label  := l;
    pixel.object := ObjectOf(l, segmenter[l].generation);
    pixel.stale  := true;
    phase := EventPhase;
  end;

end;

-- -----------------------------------------------------------------------------
-- Segmenter: events, offered only while ready is high
-- -----------------------------------------------------------------------------

rule "no event"
  phase = EventPhase
==>
begin
  phase := EdgePhase;
end;

ruleset a : Label; b : Label do

  rule "merge"
    phase = EventPhase & evt_ready & a != b
    & segmenter[a].state = Open & segmenter[b].state = Open
    & segmenter[a].pixels + segmenter[b].pixels <= COUNT_MAX
  ==>
  begin
    for o : ObjectId do
      if segmenter[b].members[o] then
        segmenter[a].members[o] := true;
      end;
    end;
    segmenter[a].pixels := segmenter[a].pixels + segmenter[b].pixels;
    WaitSegmenterLabel(b);
    OfferEvent(Merge, a, b);
    phase := EdgePhase;
  end;

  -- A busy A still frees B, whose object is lost. A busy B changes nothing.
  rule "merge naming a freed label"
    phase = EventPhase & evt_ready & a != b
    & segmenter[a].state != Free & segmenter[b].state != Free
    & (segmenter[a].state = Waiting | segmenter[b].state = Waiting)
  ==>
  begin
    if segmenter[a].state = Waiting & segmenter[b].state = Open then
      WaitSegmenterLabel(b);
    end;
    OfferEvent(Merge, a, b);
    phase := EdgePhase;
  end;

end;

ruleset a : Label do

  rule "merge of a label into itself"
    phase = EventPhase & evt_ready & segmenter[a].state = Open
  ==>
  begin
    OfferEvent(Merge, a, a);
    phase := EdgePhase;
  end;

  rule "close"
    phase = EventPhase & evt_ready & segmenter[a].state = Open
  ==>
  begin
    OfferEvent(Close, a, a);
    event.pixels  := segmenter[a].pixels;
    event.members := segmenter[a].members;
    WaitSegmenterLabel(a);
    phase := EdgePhase;
  end;

  rule "close of a freed label"
    phase = EventPhase & evt_ready & segmenter[a].state = Waiting
  ==>
  begin
    OfferEvent(Close, a, a);
    phase := EdgePhase;
  end;

end;

-- -----------------------------------------------------------------------------
-- Rising edge, with the engine's finish chosen freely
-- -----------------------------------------------------------------------------

ruleset finish : boolean do
  rule "clock edge"
    phase = EdgePhase & (finish -> engine_active)
  ==>
  begin
    Clock(finish);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "an open object's label holds only its own pixels"
  forall l : Label do
    segmenter[l].state = Open
    ->
    forall o : ObjectId do
      labels[l].members[o] -> segmenter[l].members[o]
    end
  end;

invariant "a label the segmenter may reuse is empty"
  forall l : Label do
    segmenter[l].state = Free
    ->
    (labels[l].state = Live & labels[l].count = 0
     & forall o : ObjectId do !labels[l].members[o] end)
  end;

invariant "every busy label has exactly one event"
  (engine_active -> labels[engine_label].state = Working)
  & BusyCount() = held + EngineCount();

liveness "the view can return to idle with every label reusable"
  held = 0 & !engine_active
  & (forall s : Stage do !pipeline_valid[s] end)
  & (forall l : Label do segmenter[l].state != Waiting end);
