-- -----------------------------------------------------------------------------
-- bank_pipeline.m: one histogram bank's update pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

const
  -- 1 is the first plan's per-half compare with masked pixel writes, and 2
  -- forwards from two sources only. Both must fail, and run.sh sets them.
  VARIANT : 0;
  BIN_MAX : 2;
  ADD_MAX : 1;

type
  Bin     : 0..BIN_MAX;
  Addend  : 0..ADD_MAX;
  Half    : 0..1;
  Word    : array [Half] of Bin;
  Mask    : array [Half] of boolean;
  Address : enum { Tracked, Other };
  OpKind  : enum { Increment, Add, ReadClear };
  Source  : 0..2;

  -- The Other word carries no data. An operation on it still occupies the
  -- pipeline, so a compare that forwards across words reads an undefined value.
  Operation : record
    valid   : boolean;
    address : Address;
    kind    : OpKind;
    half    : Half;
    data    : Word;
    read    : Word;
    unknown : boolean;
  end;

  Result : record
    valid   : boolean;
    address : Address;
    value   : Word;
    mask    : Mask;
  end;

var
  stage_read  : Operation;
  stage_data  : Operation;
  written     : array [Source] of Result;
  array_word  : Word;
  reference   : Word;

-- -----------------------------------------------------------------------------
-- Common functions
-- -----------------------------------------------------------------------------

function PerHalf() : boolean;
begin
  return VARIANT = 1;
end;

function LastSource() : Source;
begin
  if VARIANT = 2 then
    return 1;
  end;
  return 2;
end;

function Saturate(value : 0..2 * BIN_MAX) : Bin;
begin
  if value > BIN_MAX then
    return BIN_MAX;
  end;
  return value;
end;

function WriteToTracked() : boolean;
begin
  return written[0].valid & written[0].address = Tracked;
end;

procedure ClearOperation(var operation : Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure ClearResult(var result : Result);
begin
  undefine result;
  result.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Update stage: forwarding mux, adder, write register
-- -----------------------------------------------------------------------------

procedure Update(var result : Result);
var
  source_value   : Word;
  source_unknown : array [Half] of boolean;
  found          : boolean;
  expected       : Word;
begin
  ClearResult(result);
  if !stage_data.valid then
    return;
  end;

  result.valid   := true;
  result.address := stage_data.address;
  if stage_data.address = Other then
    return;
  end;

  -- Youngest match first
  for half : Half do
    found := false;
    for k := 0 to LastSource() do
      if !found & written[k].valid & written[k].address = stage_data.address then
        if !PerHalf() | written[k].mask[half] then
          found                := true;
          source_value[half]   := written[k].value[half];
          source_unknown[half] := false;
        end;
      end;
    end;
    if !found then
      source_value[half]   := stage_data.read[half];
      source_unknown[half] := stage_data.unknown;
    end;
  end;

  -- New word and halves written
  for half : Half do
    result.mask[half] := true;
  end;
  switch stage_data.kind
  case Increment:
    for half : Half do
      if half = stage_data.half then
        result.value[half] := Saturate(source_value[half] + 1);
      else
        result.value[half] := source_value[half];
        result.mask[half]  := !PerHalf();
      end;
    end;
  case Add:
    for half : Half do
      result.value[half] := Saturate(source_value[half] + stage_data.data[half]);
    end;
  case ReadClear:
    for half : Half do
      if source_unknown[half] then
        error "undefined read data returned by a read-and-clear";
      end;
      if source_value[half] != reference[half] then
        error "read-and-clear returned a stale bin";
      end;
      result.value[half] := 0;
    end;
  end;

  -- Reference applied in issue order
  expected := reference;
  switch stage_data.kind
  case Increment:
    expected[stage_data.half] := Saturate(reference[stage_data.half] + 1);
  case Add:
    for half : Half do
      expected[half] := Saturate(reference[half] + stage_data.data[half]);
    end;
  case ReadClear:
    for half : Half do
      expected[half] := 0;
    end;
  end;

  for half : Half do
    if result.mask[half] then
      if source_unknown[half] then
        switch stage_data.kind
        case Increment:
          error "undefined read data reached a pixel increment";
        case Add:
          error "undefined read data reached a merge add";
        end;
      end;
      if result.value[half] != expected[half] then
        error "bin differs from the sum of its updates";
      end;
    end;
  end;
  reference := expected;
end;

-- -----------------------------------------------------------------------------
-- Rising edge
-- -----------------------------------------------------------------------------

-- The macro latches the new read and the write register's word at the same
-- edge. A read of the word being written returns undefined data for the whole
-- word, masked write or not, so the junk value is chosen freely.
procedure Clock(issue : boolean; address : Address; kind : OpKind; half : Half;
                add_low : Addend; add_high : Addend; junk_low : Bin; junk_high : Bin);
var
  result   : Result;
  incoming : Operation;
begin
  Update(result);

  ClearOperation(incoming);
  if issue then
    incoming.valid   := true;
    incoming.address := address;
    if address = Tracked then
      incoming.kind := kind;
      if kind = Increment then
        incoming.half := half;
      end;
      if kind = Add then
        incoming.data[0] := add_low;
        incoming.data[1] := add_high;
      end;
      if WriteToTracked() then
        incoming.read[0] := junk_low;
        incoming.read[1] := junk_high;
        incoming.unknown := true;
      else
        incoming.read    := array_word;
        incoming.unknown := false;
      end;
    end;
  end;

  -- Write latched from the write register
  if WriteToTracked() then
    for h : Half do
      if written[0].mask[h] then
        array_word[h] := written[0].value[h];
      end;
    end;
  end;

  written[2]  := written[1];
  written[1]  := written[0];
  written[0]  := result;
  stage_data  := stage_read;
  stage_read  := incoming;
end;

function JunkAllowed(issue_tracked : boolean; junk_low : Bin; junk_high : Bin) : boolean;
begin
  return (junk_low = 0 & junk_high = 0) | (issue_tracked & WriteToTracked());
end;

-- -----------------------------------------------------------------------------
-- Operations issued by the slot arbiter
-- -----------------------------------------------------------------------------

startstate "bank cleared"
begin
  ClearOperation(stage_read);
  ClearOperation(stage_data);
  for k : Source do
    ClearResult(written[k]);
  end;
  for h : Half do
    array_word[h] := 0;
    reference[h]  := 0;
  end;
end;

ruleset junk_low : Bin; junk_high : Bin do

  rule "no operation"
    JunkAllowed(false, junk_low, junk_high)
  ==>
  begin
    Clock(false, Other, Increment, 0, 0, 0, junk_low, junk_high);
  end;

  rule "operation on another word"
    JunkAllowed(false, junk_low, junk_high)
  ==>
  begin
    Clock(true, Other, Increment, 0, 0, 0, junk_low, junk_high);
  end;

  ruleset add_low : Addend; add_high : Addend do
    rule "merge add"
      JunkAllowed(true, junk_low, junk_high)
    ==>
    begin
      Clock(true, Tracked, Add, 0, add_low, add_high, junk_low, junk_high);
    end;
  end;

  ruleset half : Half do
    rule "pixel increment"
      JunkAllowed(true, junk_low, junk_high)
    ==>
    begin
      Clock(true, Tracked, Increment, half, 0, 0, junk_low, junk_high);
    end;
  end;

  rule "read and clear"
    JunkAllowed(true, junk_low, junk_high)
  ==>
  begin
    Clock(true, Tracked, ReadClear, 0, 0, 0, junk_low, junk_high);
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- The array with the pending write laid over it holds the sequential result
invariant "bins equal the sum of their updates"
  forall h : Half do
    (WriteToTracked() & written[0].mask[h] -> written[0].value[h] = reference[h])
    &
    (!(WriteToTracked() & written[0].mask[h]) -> array_word[h] = reference[h])
  end;
