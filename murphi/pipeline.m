-- ==========================================================================
-- pipeline.m : one lane's dictionary pipeline, cycle by cycle
-- ==========================================================================

const
  -- size
  CHANNELS     : 2;
  SLOTS        : 2;
  VALUES       : 3;
  OWN_VALUE    : 1;       -- value a present field carries, besides NULL
  RECORD_VALUE : 2;       -- value a snapshot record carries, besides NULL

  -- design selection
  WRITE_UNCHANGED   : true;   -- an op that leaves its entry unchanged still writes it back
  BYPASS_RESULT     : true;   -- forward from the result register
  BYPASS_LANDING    : true;   -- forward the write that lands in the read cycle
  FIX_ADDITIVE_NULL : true;   -- an additive NULL record makes the entry NULL

type
  Channel  : scalarset(CHANNELS);
  Slot     : scalarset(SLOTS);
  Value    : 0..VALUES-1;
  Kind     : enum { DECODE, RESEED, RESTART, POISON };
  Operator : enum { OWN, COPY, INCREMENT, DELTA_NULL };

  Datum : record
    null  : boolean;
    value : Value;        -- undefined when null
  end;

  Entry : record
    value  : Value;       -- undefined when null or stale
    null   : boolean;
    poison : boolean;
    stale  : boolean;
  end;

  Op : record
    valid    : boolean;
    kind     : Kind;
    channel  : Channel;
    slot     : Slot;      -- DECODE, RESEED
    operator : Operator;  -- DECODE
    datum    : Datum;     -- OWN field value or record value
    additive : boolean;   -- RESEED

    -- ghost: result of the sequential reference
    output   : Datum;     -- DECODE
    flagged  : boolean;   -- DECODE
    after    : Entry;     -- DECODE, RESEED
  end;

  Execute : record
    op           : Op;
    read         : Value;     -- bank read data, undefined when unusable
    from_result  : boolean;   -- bypass selects, registered in the read cycle
    from_landing : boolean;
  end;

  Result : record
    targets : boolean;    -- an entry op: its index takes part in the bypass match
    write   : boolean;    -- bank write enable
    channel : Channel;
    slot    : Slot;
    value   : Value;
  end;

var
  -- pipeline registers
  read_stage    : Op;
  execute_stage : Execute;
  result        : Result;     -- written to the bank during the next cycle
  landing       : Result;     -- the write that landed in the previous cycle

  -- storage: bank values, flag flops
  bank      : array [Channel] of array [Slot] of Value;
  poison    : array [Channel] of array [Slot] of boolean;
  null      : array [Channel] of array [Slot] of boolean;
  stale     : array [Channel] of array [Slot] of boolean;

  -- ghost: sequential reference, one op at a time in issue order
  reference : array [Channel] of array [Slot] of Entry;

-- --------------------------------------------------------------------------
-- Sequential semantics
-- --------------------------------------------------------------------------

function make(null : boolean; value : Value) : Datum;
var datum : Datum;
begin
  datum.null := null;
  if null then
    undefine datum.value;
  else
    datum.value := value;
  end;
  return datum;
end;

function previous_of(e : Entry) : Datum;
begin
  if e.stale then
    return make(false, 0);
  end;
  if e.null then
    return make(true, 0);
  end;
  return make(false, e.value);
end;

procedure store(var e : Entry; d : Datum);
begin
  e.null := d.null;
  e.stale := false;
  if d.null then
    undefine e.value;
  else
    e.value := d.value;
  end;
end;

-- apply one op to its entry; the decoded output and flag go to output and flagged
procedure apply(op : Op; var e : Entry; var output : Datum; var flagged : boolean);
var previous : Datum;
begin
  undefine previous;
  if (op.kind = DECODE & op.operator != OWN) | (op.kind = RESEED & op.additive & e.poison & !e.stale) then
    assert e.stale | e.null | !isundefined(e.value) "forwarding: execute used a value the entry does not hold";
    previous := previous_of(e);
  end;
  undefine output;
  undefine flagged;

  if op.kind = DECODE then
    flagged := op.operator != OWN & e.poison;
    switch op.operator
    case OWN:
      output := op.datum;
      store(e, op.datum);
      e.poison := false;
    case COPY:
      output := previous;
      store(e, previous);
    case INCREMENT:
      if previous.null then
        output := previous;
      else
        output := make(false, (previous.value + 1) % VALUES);
      end;
      store(e, output);
    case DELTA_NULL:
      output := make(true, 0);
    end;

  elsif op.kind = RESEED then
    if !op.additive | (e.poison & e.stale) then
      store(e, op.datum);
      e.poison := false;
    elsif e.poison then
      if op.datum.null then
        if FIX_ADDITIVE_NULL then
          store(e, op.datum);
        end;
      elsif !e.null then
        e.value := (e.value + op.datum.value) % VALUES;
      end;
      e.poison := false;
    end;
  end;
end;

function same_datum(a : Datum; b : Datum) : boolean;
begin
  if a.null | b.null then
    return a.null = b.null;
  end;
  return a.value = b.value;
end;

-- flags equal, and the value where the first entry holds one
function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.poison != b.poison | a.stale != b.stale then
    return false;
  end;
  if a.stale then
    return true;
  end;
  if a.null | b.null then
    return a.null = b.null;
  end;
  return isundefined(a.value) | a.value = b.value;
end;

-- bank write enable when unchanged entries are not written back
function changes(op : Op; before : Entry) : boolean;
begin
  if op.kind = DECODE then
    return op.operator != DELTA_NULL;
  end;
  return !op.additive | before.poison;
end;

function targets_entry(op : Op) : boolean;
begin
  return op.valid & (op.kind = DECODE | op.kind = RESEED);
end;

-- --------------------------------------------------------------------------
-- One clock cycle: execute, write-back, read, issue
-- --------------------------------------------------------------------------

procedure clock(issue : Op);
var op : Op; e : Entry; before : Entry; output : Datum; flagged : boolean;
    operand : Value; next_result : Result; x : Op;
begin
  -- execute
  op := execute_stage.op;
  undefine next_result;
  next_result.targets := false;
  next_result.write := false;

  if targets_entry(op) then
    alias c : op.channel do alias s : op.slot do
      undefine operand;
      if execute_stage.from_result & BYPASS_RESULT then
        assert result.targets & result.channel = c & result.slot = s "forwarding: result select without a match";
        if !isundefined(result.value) then
          operand := result.value;
        end;
      elsif execute_stage.from_landing & BYPASS_LANDING then
        assert landing.targets & landing.channel = c & landing.slot = s "forwarding: landing select without a match";
        if !isundefined(landing.value) then
          operand := landing.value;
        end;
      elsif !isundefined(execute_stage.read) then
        operand := execute_stage.read;
      end;
      cover "execute takes the result register" execute_stage.from_result;
      cover "execute takes the write that landed in its read cycle"
        execute_stage.from_landing & !execute_stage.from_result;
      cover "a record updates a poisoned entry additively"
        op.kind = RESEED & op.additive & poison[c][s] & !stale[c][s];

      -- flags come from flops; the value from the bank or a bypass
      e.poison := poison[c][s];
      e.null := null[c][s];
      e.stale := stale[c][s];
      undefine e.value;
      if !e.stale & !e.null & !isundefined(operand) then
        e.value := operand;
      end;
      before := e;

      apply(op, e, output, flagged);

      next_result.write := WRITE_UNCHANGED | changes(op, before);
      if next_result.write & !e.null & !e.stale then
        assert !isundefined(e.value) "forwarding: write-back without the entry's value";
        next_result.value := e.value;
      end;

      if op.kind = DECODE then
        assert flagged = op.flagged "data: flag leaving execute differs from the reference";
        assert same_datum(output, op.output) "data: value leaving execute differs from the reference";
      end;
      assert same_entry(e, op.after) "data: entry after execute differs from the reference";

      poison[c][s] := e.poison;
      null[c][s] := e.null;
      stale[c][s] := e.stale;

      next_result.targets := true;
      next_result.channel := c;
      next_result.slot := s;
    end; end;

  elsif op.valid & op.kind = RESTART then
    for s : Slot do
      poison[op.channel][s] := true;
      stale[op.channel][s] := true;
    end;

  elsif op.valid & op.kind = POISON then
    for s : Slot do
      poison[op.channel][s] := true;
    end;
  end;

  -- read: returns the bank before the write landing in this cycle
  x := read_stage;
  undefine execute_stage;
  execute_stage.op := x;
  execute_stage.from_result := false;
  execute_stage.from_landing := false;
  if targets_entry(x) then
    cover "a read meets a write to the same entry"
      result.write & result.channel = x.channel & result.slot = x.slot;
    if !isundefined(bank[x.channel][x.slot])
       & !(result.write & result.channel = x.channel & result.slot = x.slot) then
      execute_stage.read := bank[x.channel][x.slot];
    end;
    execute_stage.from_result := targets_entry(op) & op.channel = x.channel & op.slot = x.slot;
    execute_stage.from_landing := result.targets & result.channel = x.channel & result.slot = x.slot;
  end;

  -- write-back
  if result.write then
    if isundefined(result.value) then
      undefine bank[result.channel][result.slot];
    else
      bank[result.channel][result.slot] := result.value;
    end;
  end;
  if op.valid & op.kind = RESTART then
    for s : Slot do
      undefine bank[op.channel][s];
    end;
  end;

  landing := result;
  result := next_result;
  read_stage := issue;
end;

-- sequential reference: the op's result as if it ran alone, in issue order
procedure reference_issue(var op : Op);
var output : Datum; flagged : boolean;
begin
  undefine op.output;
  undefine op.flagged;
  undefine op.after;
  if op.kind = DECODE | op.kind = RESEED then
    apply(op, reference[op.channel][op.slot], output, flagged);
    op.after := reference[op.channel][op.slot];
    if op.kind = DECODE then
      op.output := output;
      op.flagged := flagged;
    end;
  elsif op.kind = RESTART then
    for s : Slot do
      reference[op.channel][s].poison := true;
      reference[op.channel][s].stale := true;
      undefine reference[op.channel][s].value;
    end;
  else
    for s : Slot do
      reference[op.channel][s].poison := true;
    end;
  end;
end;

function empty_op() : Op;
var op : Op;
begin
  undefine op;
  op.valid := false;
  return op;
end;

-- --------------------------------------------------------------------------
-- Start: core reset poisons and restarts every entry
-- --------------------------------------------------------------------------

startstate "core reset ends"
begin
  read_stage := empty_op();
  undefine execute_stage;
  execute_stage.op := empty_op();
  execute_stage.from_result := false;
  execute_stage.from_landing := false;
  undefine result;
  result.targets := false;
  result.write := false;
  landing := result;
  for c : Channel do
    for s : Slot do
      undefine bank[c][s];
      poison[c][s] := true;
      null[c][s] := false;
      stale[c][s] := true;
      undefine reference[c][s];
      reference[c][s].null := false;
      reference[c][s].poison := true;
      reference[c][s].stale := true;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Sequencer: at most one op a cycle, in any order
-- --------------------------------------------------------------------------

ruleset c : Channel; s : Slot; operator : Operator; own_null : boolean do
rule "issue a decode"
  operator = OWN | !own_null
==>
var op : Op;
begin
  op := empty_op();
  op.valid := true;
  op.kind := DECODE;
  op.channel := c;
  op.slot := s;
  op.operator := operator;
  if operator = OWN then
    op.datum := make(own_null, OWN_VALUE);
  end;
  op.additive := false;
  reference_issue(op);
  clock(op);
end;
end;

ruleset c : Channel; s : Slot; record_null : boolean; additive : boolean do
rule "issue a snapshot record"
  true
==>
var op : Op;
begin
  op := empty_op();
  op.valid := true;
  op.kind := RESEED;
  op.channel := c;
  op.slot := s;
  op.datum := make(record_null, RECORD_VALUE);
  op.additive := additive;
  reference_issue(op);
  clock(op);
end;
end;

ruleset c : Channel; kind : Kind do
rule "issue a channel restart or poison"
  kind = RESTART | kind = POISON
==>
var op : Op;
begin
  op := empty_op();
  op.valid := true;
  op.kind := kind;
  op.channel := c;
  reference_issue(op);
  clock(op);
end;
end;

rule "issue nothing"
  true
==>
begin
  clock(empty_op());
end;

-- --------------------------------------------------------------------------
-- Checks
-- --------------------------------------------------------------------------

invariant "data: bank and flags equal the reference once the pipeline drains"
  (read_stage.valid | execute_stage.op.valid | result.write)
  | forall c : Channel do forall s : Slot do
      poison[c][s] = reference[c][s].poison
      & stale[c][s] = reference[c][s].stale
      & (stale[c][s] | (null[c][s] = reference[c][s].null
                        & (null[c][s] | (!isundefined(bank[c][s]) & bank[c][s] = reference[c][s].value))))
    end end;
