-- ==========================================================================
-- message.m : gap tracking, poison and re-seed at message level
-- ==========================================================================

const
  -- size
  CHANNELS      : 1;
  SLOTS         : 2;
  VALUES        : 3;
  SEQ_MOD       : 16;     -- sequence numbers, scaled from 2^32
  HALF          : 8;      -- serial-number half range, scaled from 2^31
  DUP_WINDOW    : 2;      -- duplicate window, scaled from 65,536
  FEED_LENGTH   : 3;      -- packets the exchange sends per channel
  QUEUE_DEPTH   : 3;      -- lane queue items
  REPORT_DEPTH  : 1;      -- decode-error reports in flight
  ERROR_LIMIT   : 1;      -- corrupted packet copies per run
  JUMP_LIMIT    : 0;      -- sequence restarts per channel
  RESET_LIMIT   : 1;      -- core resets per run
  PARTIAL       : true;   -- host may leave slots out of a snapshot
  JUMP_AHEAD    : 6;
  JUMP_BACK     : 10;     -- 6 behind, outside the duplicate window
  JUMP_INTO     : 14;     -- lands inside the duplicate window
  OWN_VALUE     : 1;      -- value a present field carries, besides NULL
  START_VALUE   : 2;      -- true value before the first packet, besides NULL

  -- rule selection
  FIX_ERROR_REPORT  : true;
  FIX_ABSOLUTE      : true;
  FIX_ADDITIVE_NULL : true;
  RESTART_IN_WINDOW : false;
  QUIET_ERRORS      : false;  -- no snapshot is held while a decode error is unreported

type
  Channel    : scalarset(CHANNELS);
  Slot       : scalarset(SLOTS);
  Value      : 0..VALUES-1;
  Seq        : 0..SEQ_MOD-1;
  Index      : 0..FEED_LENGTH-1;
  Boundary   : 0..FEED_LENGTH;
  Line       : scalarset(2);
  Position   : 0..QUEUE_DEPTH-1;
  Fill       : 0..QUEUE_DEPTH;
  ReportPos  : 0..REPORT_DEPTH-1;
  ReportFill : 0..REPORT_DEPTH;

  Datum : record
    null  : boolean;
    value : Value;        -- 0 when null
  end;
  Dictionary : array [Slot] of Datum;

  Operator : enum { OWN, INCREMENT };
  Jump     : enum { NO_JUMP, AHEAD, BACK, INTO_WINDOW };
  Verdict  : enum { IN_ORDER, DUPLICATE, GAP };
  Mode     : enum { REJECT, ADDITIVE, ABSOLUTE };

  -- feed: what the exchange sent, with the true dictionary before each packet
  Packet : record
    seq      : Seq;
    slot     : Slot;
    operator : Operator;
    own      : Datum;     -- OWN only
    before   : Dictionary;
  end;

  Feed : record
    length : Boundary;
    packet : array [Index] of Packet;
    now    : Dictionary;
    next   : Seq;
    jumps  : 0..JUMP_LIMIT;
    line   : array [Line] of Boundary;
  end;

  -- gap table row
  Row : record
    known    : boolean;
    awaiting : boolean;
    expected : Seq;       -- known only
    awaited  : Seq;       -- awaiting only
    restart  : boolean;   -- fixed report rule only
  end;

  -- lane
  Entry : record
    datum  : Datum;       -- undefined while stale
    poison : boolean;
    stale  : boolean;
  end;

  Kind : enum { PACKET, MARKER };

  Item : record
    kind     : Kind;
    channel  : Channel;
    index    : Index;     -- packet
    gap      : boolean;   -- packet
    corrupt  : boolean;   -- packet
    restart  : boolean;   -- fixed report rule
    additive : boolean;   -- marker
  end;

  Report : record
    channel : Channel;
    seq     : Seq;
  end;

  -- re-seed buffer
  Hold : enum { EMPTY, HELD, APPLYING };

  Snapshot : record
    hold      : Hold;
    channel   : Channel;
    seq       : Seq;
    present   : array [Slot] of boolean;
    values    : array [Slot] of Datum;
    boundary  : Boundary;     -- ghost
    awaited   : boolean;      -- ghost: sent for the awaited sequence
    disturbed : boolean;      -- ghost: awaited sequence changed since
  end;

var
  feed        : array [Channel] of Feed;
  row         : array [Channel] of Row;
  queue       : array [Position] of Item;
  fill        : Fill;
  entry       : array [Channel] of array [Slot] of Entry;
  broken      : array [Channel] of boolean;
  reports     : array [ReportPos] of Report;
  report_fill : ReportFill;
  snapshot    : Snapshot;
  errors      : 0..ERROR_LIMIT;
  resets      : 0..RESET_LIMIT;

  -- ghosts: true state and expected sequence at this point of execute order
  truth       : array [Channel] of Dictionary;
  lane_next   : array [Channel] of Seq;

-- --------------------------------------------------------------------------
-- Sequence arithmetic
-- --------------------------------------------------------------------------

function behind(x : Seq; y : Seq) : Seq;
begin
  return (y + SEQ_MOD - x) % SEQ_MOD;
end;

function is_after(x : Seq; y : Seq) : boolean;
var distance : Seq;
begin
  distance := (x + SEQ_MOD - y) % SEQ_MOD;
  return distance >= 1 & distance <= HALF - 1;
end;

function plus(x : Seq; n : Seq) : Seq;
begin
  return (x + n) % SEQ_MOD;
end;

function minus_one(x : Seq) : Seq;
begin
  return (x + SEQ_MOD - 1) % SEQ_MOD;
end;

-- --------------------------------------------------------------------------
-- Field semantics
-- --------------------------------------------------------------------------

function make(null : boolean; value : Value) : Datum;
var datum : Datum;
begin
  datum.null := null;
  datum.value := value;
  return datum;
end;

function null_datum() : Datum;
begin
  return make(true, 0);
end;

-- decoded value of a field, which is also the entry's new value
function incremented(previous : Datum) : Datum;
begin
  if previous.null then
    return previous;
  end;
  return make(false, (previous.value + 1) % VALUES);
end;

function decoded(p : Packet; previous : Datum) : Datum;
begin
  if p.operator = OWN then
    return p.own;
  end;
  return incremented(previous);
end;

-- --------------------------------------------------------------------------
-- Feed queries
-- --------------------------------------------------------------------------

function truth_at(c : Channel; b : Boundary) : Dictionary;
begin
  if b < feed[c].length then
    return feed[c].packet[b].before;
  end;
  return feed[c].now;
end;

-- a boundary is named by the packet after it (S + 1 follows) ...
function before_name(c : Channel; b : Boundary) : Seq;
begin
  if b < feed[c].length then
    return minus_one(feed[c].packet[b].seq);
  end;
  return minus_one(feed[c].next);
end;

-- ... or by the packet before it; the two differ only at a restart
function after_name(c : Channel; b : Boundary) : Seq;
begin
  return feed[c].packet[b - 1].seq;
end;

function verdict(c : Channel; s : Seq) : Verdict;
var distance : Seq;
begin
  if !row[c].known then
    return GAP;
  end;
  if s = row[c].expected then
    return IN_ORDER;
  end;
  distance := behind(s, row[c].expected);
  if distance >= 1 & distance <= DUP_WINDOW then
    return DUPLICATE;
  end;
  return GAP;
end;

function header_mode(c : Channel; s : Seq) : Mode;
begin
  if row[c].awaiting & s = row[c].awaited then
    return ADDITIVE;
  end;
  if !row[c].known then
    return ABSOLUTE;
  end;
  if row[c].awaiting & (s = minus_one(row[c].expected) | is_after(s, minus_one(row[c].expected))) then
    return ABSOLUTE;
  end;
  return REJECT;
end;

function error_unreported() : boolean;
begin
  if report_fill > 0 then
    return true;
  end;
  for i : Position do
    if i < fill then
      if queue[i].kind = PACKET then
        if queue[i].corrupt then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function report_pending(c : Channel) : boolean;
begin
  for i : ReportPos do
    if i < report_fill then
      if reports[i].channel = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- no pending work is blocked without help from the feed or the host
function internal_progress() : boolean;
begin
  if report_fill > 0 then
    return true;
  end;
  if fill > 0 then
    if queue[0].kind = MARKER | !queue[0].corrupt | report_fill < REPORT_DEPTH then
      return true;
    end;
  end;
  if snapshot.hold = HELD then
    if fill < QUEUE_DEPTH | header_mode(snapshot.channel, snapshot.seq) = REJECT then
      return true;
    end;
  end;
  return fill = 0 & snapshot.hold != HELD;
end;

-- --------------------------------------------------------------------------
-- State changes
-- --------------------------------------------------------------------------

procedure restart(c : Channel);
begin
  for s : Slot do
    entry[c][s].poison := true;
    entry[c][s].stale := true;
    undefine entry[c][s].datum;
  end;
  broken[c] := false;
end;

procedure poison_all(c : Channel);
begin
  for s : Slot do
    entry[c][s].poison := true;
  end;
end;

-- the awaited sequence of c changed: a held snapshot no longer fits
procedure rearm(c : Channel);
begin
  if snapshot.hold = HELD & snapshot.channel = c then
    snapshot.disturbed := true;
  end;
end;

procedure dequeue();
begin
  for i : Position do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[fill - 1];
  fill := fill - 1;
end;

procedure clear_snapshot();
begin
  undefine snapshot;
  snapshot.hold := EMPTY;
end;

-- --------------------------------------------------------------------------
-- Start: just after a core reset
-- --------------------------------------------------------------------------

ruleset nulls : 0..SLOTS do
startstate "core reset ends"
var count : 0..SLOTS;
begin
  for c : Channel do
    undefine feed[c];
    feed[c].length := 0;
    count := 0;
    for s : Slot do
      if count < nulls then
        feed[c].now[s] := null_datum();
        count := count + 1;
      else
        feed[c].now[s] := make(false, START_VALUE);
      end;
    end;
    feed[c].next := 0;
    feed[c].jumps := 0;
    for l : Line do
      feed[c].line[l] := 0;
    end;
    undefine row[c];
    row[c].known := false;
    row[c].awaiting := false;
    row[c].restart := false;
    restart(c);
    truth[c] := feed[c].now;
    undefine lane_next[c];
  end;
  undefine queue;
  fill := 0;
  undefine reports;
  report_fill := 0;
  clear_snapshot();
  errors := 0;
  resets := 0;
end;
end;

-- --------------------------------------------------------------------------
-- Exchange
-- --------------------------------------------------------------------------

ruleset c : Channel; s : Slot; operator : Operator; jump : Jump do
rule "exchange sends a packet"
  feed[c].length < FEED_LENGTH
  & (jump = NO_JUMP | (feed[c].jumps < JUMP_LIMIT & feed[c].length > 0))
  & (jump != INTO_WINDOW | RESTART_IN_WINDOW)
==>
var seq : Seq;
begin
  alias f : feed[c] do
    seq := f.next;
    switch jump
    case AHEAD:       seq := plus(seq, JUMP_AHEAD);
    case BACK:        seq := plus(seq, JUMP_BACK);
    case INTO_WINDOW: seq := plus(seq, JUMP_INTO);
    else
    end;
    if jump != NO_JUMP then
      f.jumps := f.jumps + 1;
    end;

    f.packet[f.length].seq := seq;
    f.packet[f.length].slot := s;
    f.packet[f.length].operator := operator;
    if operator = OWN then
      f.packet[f.length].own := make(false, OWN_VALUE);
    else
      undefine f.packet[f.length].own;
    end;
    f.packet[f.length].before := f.now;

    f.now[s] := decoded(f.packet[f.length], f.now[s]);
    f.length := f.length + 1;
    f.next := plus(seq, 1);
  end;
end;
end;

-- --------------------------------------------------------------------------
-- Feed lines A and B: in order, lossy, at most DUP_WINDOW - 1 packets late
-- --------------------------------------------------------------------------

ruleset c : Channel; l : Line do
rule "line loses a packet"
  feed[c].line[l] < feed[c].length
==>
begin
  feed[c].line[l] := feed[c].line[l] + 1;
end;
end;

ruleset c : Channel; l : Line; corrupt : boolean do
rule "gap table checks a packet"
  feed[c].line[l] < feed[c].length
  & feed[c].line[l] + DUP_WINDOW >= feed[c].length
  & (!corrupt | errors < ERROR_LIMIT)
  & (fill < QUEUE_DEPTH | verdict(c, feed[c].packet[feed[c].line[l]].seq) = DUPLICATE)
  & (!corrupt | verdict(c, feed[c].packet[feed[c].line[l]].seq) != DUPLICATE)
==>
var index : Index; seq : Seq; result : Verdict;
begin
  index := feed[c].line[l];
  seq := feed[c].packet[index].seq;
  result := verdict(c, seq);
  cover "a duplicate is dropped" result = DUPLICATE;
  cover "a restart or jump is taken as a gap" JUMP_LIMIT = 0 | (result = GAP & row[c].known & index > 0
                                               & seq != plus(feed[c].packet[index - 1].seq, 1));

  if result != DUPLICATE then
    if result = GAP then
      row[c].awaiting := true;
      row[c].awaited := minus_one(seq);
      rearm(c);
    end;
    row[c].known := true;
    row[c].expected := plus(seq, 1);

    undefine queue[fill];
    queue[fill].kind := PACKET;
    queue[fill].channel := c;
    queue[fill].index := index;
    queue[fill].gap := result = GAP;
    queue[fill].corrupt := corrupt;
    queue[fill].restart := row[c].restart;
    row[c].restart := false;
    fill := fill + 1;

    if corrupt then
      errors := errors + 1;
    end;
  end;

  feed[c].line[l] := index + 1;
end;
end;

-- --------------------------------------------------------------------------
-- Host: any snapshot of the true feed, at any past boundary
-- --------------------------------------------------------------------------

ruleset c : Channel; b : Boundary; late_name : boolean; whole : boolean; only : Slot do
rule "host sends a snapshot"
  snapshot.hold = EMPTY
  & (whole | PARTIAL)
  & b <= feed[c].length
  & (!late_name | (b > 0 & after_name(c, b) != before_name(c, b)))
==>
var seq : Seq; state : Dictionary;
begin
  if late_name then
    seq := after_name(c, b);
  else
    seq := before_name(c, b);
  end;
  state := truth_at(c, b);

  snapshot.hold := HELD;
  snapshot.channel := c;
  snapshot.seq := seq;
  for s : Slot do
    snapshot.present[s] := whole | s = only;
    if snapshot.present[s] then
      snapshot.values[s] := state[s];
    else
      undefine snapshot.values[s];
    end;
  end;
  snapshot.boundary := b;
  snapshot.awaited := row[c].awaiting & row[c].awaited = seq;
  snapshot.disturbed := false;
end;
end;

-- --------------------------------------------------------------------------
-- Gap table: snapshot header slot
-- --------------------------------------------------------------------------

rule "gap table checks a snapshot header"
  snapshot.hold = HELD
  & (fill < QUEUE_DEPTH | header_mode(snapshot.channel, snapshot.seq) = REJECT)
==>
var c : Channel; mode : Mode;
begin
  c := snapshot.channel;
  mode := header_mode(c, snapshot.seq);

  if snapshot.awaited & !snapshot.disturbed then
    assert mode != REJECT "busy channel: a snapshot for the awaited sequence is rejected";
  end;

  cover "a snapshot is rejected" mode = REJECT;
  cover "a snapshot for the awaited sequence is accepted behind queued packets"
    mode = ADDITIVE & fill > 0;
  cover "a snapshot jumps ahead of the last accepted packet"
    FEED_LENGTH = 1 | (mode = ABSOLUTE & row[c].known & is_after(snapshot.seq, minus_one(row[c].expected)));

  if mode = REJECT then
    clear_snapshot();
  else
    if mode = ABSOLUTE & row[c].known then
      assert plus(snapshot.seq, 1) = row[c].expected
           | is_after(plus(snapshot.seq, 1), row[c].expected) "order: expected moves back";
    end;
    undefine queue[fill];
    queue[fill].kind := MARKER;
    queue[fill].channel := c;
    queue[fill].additive := mode = ADDITIVE;
    queue[fill].restart := row[c].restart;
    row[c].restart := false;
    fill := fill + 1;

    row[c].awaiting := false;
    undefine row[c].awaited;
    if mode = ABSOLUTE then
      row[c].known := true;
      row[c].expected := plus(snapshot.seq, 1);
    end;
    snapshot.hold := APPLYING;
  end;
end;

-- --------------------------------------------------------------------------
-- Gap table: decode-error report slot
-- --------------------------------------------------------------------------

rule "gap table takes a decode-error report"
  report_fill > 0
==>
var c : Channel; seq : Seq; i : ReportPos;
begin
  c := reports[0].channel;
  seq := reports[0].seq;
  assert row[c].known "unexpected: decode-error report for an unknown channel";

  if FIX_ERROR_REPORT then
    row[c].awaiting := true;
    row[c].awaited := minus_one(row[c].expected);
    row[c].restart := true;
    rearm(c);
  else
    if !(row[c].awaiting & is_after(row[c].awaited, seq)) then
      row[c].awaiting := true;
      row[c].awaited := seq;
      rearm(c);
    end;
  end;

  for i : ReportPos do
    if i + 1 < report_fill then
      reports[i] := reports[i + 1];
    end;
  end;
  undefine reports[report_fill - 1];
  report_fill := report_fill - 1;
end;

-- --------------------------------------------------------------------------
-- Lane: execute in queue order
-- --------------------------------------------------------------------------

rule "lane executes a packet"
  fill > 0
  & queue[0].kind = PACKET
  & (!queue[0].corrupt | report_fill < REPORT_DEPTH)
==>
var c : Channel; p : Packet; previous : Datum; output : Datum; flagged : boolean;
begin
  c := queue[0].channel;
  p := feed[c].packet[queue[0].index];

  cover "a packet decodes in order" !queue[0].gap | FEED_LENGTH = 1;
  cover "a packet has a decode error" queue[0].corrupt | ERROR_LIMIT = 0;
  cover "a packet restarts the channel after a decode-error report"
    queue[0].restart | ERROR_LIMIT = 0 | !FIX_ERROR_REPORT | FEED_LENGTH = 1;
  if queue[0].gap | queue[0].restart then
    restart(c);
  end;
  if !queue[0].gap then
    assert !isundefined(lane_next[c]) "order: in-order packet after an unknown point";
    assert p.seq = lane_next[c] "order: packets of a channel decode out of sequence";
  end;

  if queue[0].corrupt then
    -- decode error before the field: the rest of the packet is discarded
    if FIX_ERROR_REPORT then
      poison_all(c);
      broken[c] := true;
    else
      restart(c);
    end;
    reports[report_fill].channel := c;
    reports[report_fill].seq := p.seq;
    report_fill := report_fill + 1;
  else
    alias e : entry[c][p.slot] do
      if e.stale then
        previous := make(false, 0);
      else
        previous := e.datum;
      end;
      flagged := p.operator != OWN & e.poison;
      output := decoded(p, previous);
      if !flagged then
        assert output = decoded(p, p.before[p.slot]) "data: an unflagged field differs from the feed";
      end;

      e.datum := output;
      e.stale := false;
      if p.operator = OWN then
        e.poison := false;
      end;
    end;
  end;

  if queue[0].index + 1 < feed[c].length then
    truth[c] := feed[c].packet[queue[0].index + 1].before;
  else
    truth[c] := feed[c].now;
  end;
  lane_next[c] := plus(p.seq, 1);
  dequeue();
end;

rule "lane applies a snapshot"
  fill > 0
  & queue[0].kind = MARKER
==>
var c : Channel;
begin
  c := queue[0].channel;
  assert snapshot.hold = APPLYING & snapshot.channel = c
         "ownership: records applied from a snapshot the marker does not own";

  if queue[0].restart then
    restart(c);
  end;

  cover "an additive snapshot is applied" queue[0].additive & !broken[c];
  cover "an absolute snapshot is applied" !queue[0].additive;
  cover "an additive snapshot is dropped after a decode error"
    (queue[0].additive & broken[c]) | ERROR_LIMIT = 0 | !FIX_ERROR_REPORT;
  if queue[0].additive & broken[c] & FIX_ERROR_REPORT then
    -- entries are relative to a decode error, not to the awaited sequence
    assert row[c].awaiting | report_pending(c)
           "busy channel: snapshot dropped while the channel stops awaiting";
  else
    if !queue[0].additive & FIX_ABSOLUTE then
      restart(c);
    end;
    for s : Slot do
      if snapshot.present[s] then
        alias e : entry[c][s] do
          if !queue[0].additive | (e.poison & e.stale) then
            e.datum := snapshot.values[s];
            e.poison := false;
            e.stale := false;
          elsif e.poison then
            if snapshot.values[s].null & FIX_ADDITIVE_NULL then
              e.datum := null_datum();
            elsif !snapshot.values[s].null then
              e.datum.value := (e.datum.value + snapshot.values[s].value) % VALUES;
            end;
            e.poison := false;
          end;
        end;
      end;
    end;

    if !queue[0].additive then
      truth[c] := truth_at(c, snapshot.boundary);
      lane_next[c] := plus(snapshot.seq, 1);
    end;
    for s : Slot do
      if snapshot.present[s] then
        assert !entry[c][s].poison & entry[c][s].datum = truth[c][s]
               "data: a re-seeded entry differs from the feed";
      end;
    end;
  end;

  clear_snapshot();
  dequeue();
end;

-- --------------------------------------------------------------------------
-- Core reset in mid-traffic
-- --------------------------------------------------------------------------

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  for c : Channel do
    row[c].known := false;
    row[c].awaiting := false;
    row[c].restart := false;
    undefine row[c].expected;
    undefine row[c].awaited;
    restart(c);
    undefine lane_next[c];
  end;
  undefine queue;
  fill := 0;
  undefine reports;
  report_fill := 0;
  clear_snapshot();
  resets := resets + 1;
end;

-- --------------------------------------------------------------------------
-- Checks
-- --------------------------------------------------------------------------

invariant "data: an unpoisoned entry equals the feed at its point of execute order"
  forall c : Channel do forall s : Slot do
    entry[c][s].poison | (!entry[c][s].stale & entry[c][s].datum = truth[c][s])
  end end;

assume "snapshot race with an unreported decode error"
  !QUIET_ERRORS | snapshot.hold = EMPTY | !error_unreported();

cover "a core reset lands with work in flight"
  RESET_LIMIT = 0 | (resets = 0 & fill > 0);

cover "a core reset has happened"
  RESET_LIMIT = 0 | resets > 0;

invariant "gap table: awaiting implies known"
  forall c : Channel do !row[c].awaiting | row[c].known end;

invariant "deadlock: pending work is blocked"
  internal_progress();
