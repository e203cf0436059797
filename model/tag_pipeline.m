-- =============================================================================
-- tag_pipeline.m
-- Read-modify-write pipeline of one tag bank
-- =============================================================================

const
  SETS      : 2;
  TAGS      : 3;
  MAX_PINS  : 2;
  FAULTS    : 1;

  -- Each run presents five ops, then drains and restarts from reset, to stay
  -- within the five-minute limit.
  WORKLOAD  : 5;

  -- Set true for the scrub rules as first worded.  An RMW op of the same set
  -- then cancels a scrub only when it is accepted after the scrub register
  -- has loaded, and an invalidation is dropped like a correction.  Both lose
  -- writes.  By default a scrub is cancelled when an RMW op writes its way at
  -- the decode stage, and an invalidation displaces a pending correction.
  FIRST_SCRUB_RULES : false;

  -- Set true to let the scrub claim a cycle in which ready is already low for
  -- an RMW op.  That fails, because the scrub write then meets the RMW write.
  SCRUB_SHARES_HOLD    : false;

  -- Set false to drop an invalidation that finds another one held, as the
  -- bank first did.  Two upsets then lose one.  By default it waits in a queue
  -- of QUEUE_DEPTH entries, and the input stalls from the cycle after any
  -- uncorrectable word is found until no invalidation is held.
  QUEUE_INVALIDATIONS : true;
  QUEUE_DEPTH         : 3;

type
  Set      : scalarset(SETS);
  Tag      : scalarset(TAGS);
  Way      : 0 .. 1;
  Owner    : 0 .. 1;
  PinCount : 0 .. MAX_PINS;
  Fault    : enum { CLEAN, SINGLE, DOUBLE };
  OpKind   : enum { LOOKUP, UPDATE, RELEASE, FILL, WALK };
  ScrubState : enum { SCRUB_IDLE, SCRUB_PENDING, SCRUB_HOLD, SCRUB_WRITE };

  -- Content of a word as the decoder delivers it
  View : record
    valid : boolean;
    tag   : Tag;
    owner : Owner;
    dirty : boolean;
  end;

  Word : record
    view  : View;
    fault : Fault;
  end;

  Op : record
    kind  : OpKind;
    set   : Set;
    tag   : Tag;
    way   : Way;
    owner : Owner;
    dirty : boolean;
    pin   : boolean;
  end;

  Stage : record
    valid : boolean;
    op    : Op;
    data  : array [Way] of Word;
  end;

  WayMask : array [Way] of boolean;

  -- A correction holds one way and its view, an invalidation a way mask
  Scrub : record
    state      : ScrubState;
    fresh      : boolean;
    invalidate : boolean;
    set        : Set;
    mask       : WayMask;
    way        : Way;
    view       : View;
  end;

  Queued : record
    set  : Set;
    mask : WayMask;
  end;

var
  ram          : array [Set] of array [Way] of Word;
  reference    : array [Set] of array [Way] of View;
  input_stage  : Stage;
  read_stage   : Stage;
  decode_stage : Stage;
  hold         : 0 .. 2;
  scrub        : Scrub;
  queue        : array [0 .. QUEUE_DEPTH - 1] of Queued;
  queued       : 0 .. QUEUE_DEPTH;
  stall        : boolean;
  pins         : array [Set] of array [Way] of PinCount;
  victim       : Way;
  owed         : array [Set] of array [Way] of PinCount;
  faults       : 0 .. FAULTS;
  budget       : 0 .. WORKLOAD;

-- -----------------------------------------------------------------------------
-- Words
-- -----------------------------------------------------------------------------

function Decoded(word : Word) : View;
var
  view : View;
begin
  if word.fault = DOUBLE then
    undefine view;
    view.valid := false;
    return view;
  endif;
  return word.view;
end;

function SameView(a : View; b : View) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & a.owner = b.owner & a.dirty = b.dirty;
end;

function Clean(view : View) : Word;
var
  word : Word;
begin
  word.view := view;
  word.fault := CLEAN;
  return word;
end;

function Empty() : View;
var
  view : View;
begin
  undefine view;
  view.valid := false;
  return view;
end;

function Ready() : boolean;
begin
  return hold = 0 & scrub.state != SCRUB_HOLD & !stall;
end;

function IsRmw(kind : OpKind) : boolean;
begin
  return kind = UPDATE | kind = FILL | kind = WALK;
end;

function PinsInUse() : 0 .. 4 * MAX_PINS + 3;
var
  n : 0 .. 4 * MAX_PINS + 3;
begin
  n := 0;
  for s : Set do
    for w : Way do
      n := n + pins[s][w];
    endfor;
  endfor;
  if input_stage.valid & input_stage.op.kind = LOOKUP & input_stage.op.pin then
    n := n + 1;
  endif;
  if read_stage.valid & read_stage.op.kind = LOOKUP & read_stage.op.pin then
    n := n + 1;
  endif;
  if decode_stage.valid & decode_stage.op.kind = LOOKUP & decode_stage.op.pin then
    n := n + 1;
  endif;
  return n;
end;

function InFlight(s : Set) : boolean;
begin
  return (input_stage.valid & input_stage.op.set = s) |
         (read_stage.valid & read_stage.op.set = s) |
         (decode_stage.valid & decode_stage.op.set = s);
end;

function InQueue(s : Set) : boolean;
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].set = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function FillInFlight(s : Set; t : Tag) : boolean;
begin
  return (input_stage.valid & input_stage.op.kind = FILL &
          input_stage.op.set = s & input_stage.op.tag = t) |
         (read_stage.valid & read_stage.op.kind = FILL &
          read_stage.op.set = s & read_stage.op.tag = t) |
         (decode_stage.valid & decode_stage.op.kind = FILL &
          decode_stage.op.set = s & decode_stage.op.tag = t);
end;

-- -----------------------------------------------------------------------------
-- Decode stage
-- -----------------------------------------------------------------------------

procedure LoadCorrection(s : Set; w : Way; view : View);
begin
  if scrub.state != SCRUB_IDLE | queued > 0 then
    cover "correction dropped while the scrub register was busy" true;
    return;
  endif;
  scrub.state := SCRUB_PENDING;
  scrub.fresh := true;
  scrub.invalidate := false;
  scrub.set := s;
  for v : Way do
    scrub.mask[v] := v = w;
  endfor;
  scrub.way := w;
  scrub.view := view;
end;

procedure LoadInvalidation(s : Set; mask : WayMask);
var
  covered : boolean;
begin
  if queued > 0 | (scrub.state != SCRUB_IDLE & scrub.invalidate) then
    if !QUEUE_INVALIDATIONS then
      covered := scrub.state != SCRUB_IDLE & scrub.set = s;
      if covered then
        for w : Way do
          if mask[w] & !scrub.mask[w] then
            covered := false;
          endif;
        endfor;
      endif;
      if !covered then
        error "invalidation of an uncorrectable word dropped";
      endif;
      return;
    endif;
    if queued = QUEUE_DEPTH then
      error "invalidation queue overflow";
    endif;
    queue[queued].set := s;
    queue[queued].mask := mask;
    queued := queued + 1;
    cover "invalidation queued behind a held one" true;
    cover "invalidation queue full" queued = QUEUE_DEPTH;
    return;
  endif;
  if scrub.state != SCRUB_IDLE & FIRST_SCRUB_RULES then
    error "invalidation of an uncorrectable word dropped";
  endif;
  undefine scrub;
  scrub.state := SCRUB_PENDING;
  scrub.fresh := true;
  scrub.invalidate := true;
  scrub.set := s;
  scrub.mask := mask;
end;

procedure CancelScrub(s : Set; w : Way);
var
  kept : 0 .. QUEUE_DEPTH;
begin
  if scrub.state != SCRUB_IDLE then
    if scrub.set = s & scrub.mask[w] then
      cover "scrub cancelled by a write of its way" true;
      scrub.mask[w] := false;
      if !scrub.mask[0] & !scrub.mask[1] then
        undefine scrub;
        scrub.state := SCRUB_IDLE;
      endif;
    endif;
  endif;

  kept := 0;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queued then
      if queue[i].set = s then
        queue[i].mask[w] := false;
      endif;
      if queue[i].mask[0] | queue[i].mask[1] then
        queue[kept] := queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i >= kept then
      undefine queue[i];
    endif;
  endfor;
  queued := kept;
end;

-- Returns the way written, or 2 for none
procedure Decode(var written : 0 .. 2; var new : View; var found : boolean);
var
  data    : array [Way] of View;
  chosen  : 0 .. 2;
  hit     : 0 .. 2;
  invalid : WayMask;
  correct : 0 .. 2;
begin
  alias op : decode_stage.op do
    if op.kind != RELEASE then
      for w : Way do
        data[w] := Decoded(decode_stage.data[w]);
        assert SameView(data[w], reference[op.set][w])
          "an op read a word other than the one left by the ops accepted before it";
      endfor;
    endif;

    written := 2;
    switch op.kind
      case LOOKUP:
        hit := 2;
        for w : Way do
          if data[w].valid then
            if data[w].tag = op.tag then
              hit := w;
            endif;
          endif;
        endfor;
        if hit < 2 & op.pin then
          pins[op.set][hit] := pins[op.set][hit] + 1;
          owed[op.set][hit] := owed[op.set][hit] + 1;
        endif;

      case UPDATE:
        if !data[op.way].valid | pins[op.set][op.way] = 0 then
          error "UPDATE of a way with no pin";
        endif;
        new := data[op.way];
        new.owner := op.owner;
        new.dirty := true;
        written := op.way;
        pins[op.set][op.way] := pins[op.set][op.way] - 1;

      case RELEASE:
        if pins[op.set][op.way] = 0 then
          error "RELEASE of a way with no pin";
        endif;
        pins[op.set][op.way] := pins[op.set][op.way] - 1;

      case FILL:
        chosen := 2;
        for w : Way do
          if data[w].valid then
            if data[w].tag = op.tag then
              error "FILL of a tag that is cached";
            endif;
          elsif chosen = 2 then
            chosen := w;
          endif;
        endfor;
        if chosen = 2 then
          if pins[op.set][0] = 0 & pins[op.set][1] = 0 then
            chosen := victim;
          elsif pins[op.set][0] = 0 then
            chosen := 0;
          elsif pins[op.set][1] = 0 then
            chosen := 1;
          endif;
          if chosen < 2 then
            victim := 1 - victim;
          else
            cover "FILL retried with both ways pinned" true;
          endif;
        endif;
        if chosen < 2 then
          new.valid := true;
          new.tag := op.tag;
          new.owner := op.owner;
          new.dirty := op.dirty;
          written := chosen;
        endif;

      case WALK:
        if pins[op.set][op.way] > 0 then
          error "WALK of a pinned way";
        endif;
        new := data[op.way];
        if new.valid then
          if new.owner = 1 then
            new := Empty();
          endif;
        endif;
        written := op.way;
    endswitch;

    -- Every op that reads scrubs the ways that it does not write
    found := false;
    if op.kind != RELEASE then
      correct := 2;
      for w : Way do
        invalid[w] := false;
        if decode_stage.data[w].fault = DOUBLE then
          found := true;
          invalid[w] := w != written;
        elsif decode_stage.data[w].fault = SINGLE & w != written & correct = 2 then
          correct := w;
        endif;
      endfor;
      if invalid[0] | invalid[1] then
        LoadInvalidation(op.set, invalid);
      elsif correct < 2 then
        LoadCorrection(op.set, correct, data[correct]);
      endif;
    endif;
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

procedure Cycle(present : boolean; request : Op);
var
  accepted   : boolean;
  written    : 0 .. 2;
  new        : View;
  decode_set : Set;
  read       : array [Way] of Word;
  port       : array [Way] of 0 .. 3;
  committed  : Scrub;
  found      : boolean;
  waiting    : boolean;
begin
  accepted := present & Ready();
  if accepted then
    budget := budget - 1;
    cover "RMW op accepted as soon as ready returns"
      IsRmw(request.kind) & decode_stage.valid & IsRmw(decode_stage.op.kind);
  endif;

  -- Scrub write of this cycle
  committed := scrub;
  waiting := queued > 0;
  if scrub.state = SCRUB_WRITE then
    undefine scrub;
    scrub.state := SCRUB_IDLE;
  endif;

  -- RAM port at the end of this cycle
  for w : Way do
    port[w] := 0;
  endfor;
  if input_stage.valid & input_stage.op.kind != RELEASE then
    for w : Way do
      port[w] := port[w] + 1;
    endfor;
  endif;
  if committed.state = SCRUB_WRITE then
    for w : Way do
      if committed.mask[w] then
        port[w] := port[w] + 1;
      endif;
    endfor;
  endif;

  -- Decode stage
  written := 2;
  found := false;
  undefine new;
  if decode_stage.valid then
    decode_set := decode_stage.op.set;
    Decode(written, new, found);
    if written < 2 then
      port[written] := port[written] + 1;
      if !FIRST_SCRUB_RULES then
        CancelScrub(decode_set, written);
      endif;
    endif;
  endif;
  for w : Way do
    assert port[w] <= 1 "two accesses to one tag RAM in one cycle";
  endfor;

  -- RAM read, then the writes at the same clock edge
  if input_stage.valid & input_stage.op.kind != RELEASE then
    read := ram[input_stage.op.set];
  else
    undefine read;
  endif;

  if committed.state = SCRUB_WRITE then
    for w : Way do
      if committed.mask[w] then
        alias target : ram[committed.set][w] do
          if committed.invalidate then
            assert target.fault = DOUBLE | !target.view.valid
              "invalidation overwrites a word that was rewritten after the lookup";
            target := Clean(Empty());
            reference[committed.set][w] := Empty();
          else
            assert SameView(Decoded(target), committed.view)
              "scrub overwrites a word that was rewritten after the lookup";
            target := Clean(committed.view);
            reference[committed.set][w] := committed.view;
          endif;
        endalias;
      endif;
    endfor;
    cover "uncorrectable word invalidated" committed.invalidate;
    cover "corrected word written back" !committed.invalidate;
  endif;

  if written < 2 then
    ram[decode_set][written] := Clean(new);
    reference[decode_set][written] := new;
  endif;

  -- Pipeline registers
  decode_stage := read_stage;
  read_stage := input_stage;
  if input_stage.valid & input_stage.op.kind != RELEASE then
    read_stage.data := read;
  endif;
  undefine input_stage;
  input_stage.valid := false;
  if accepted then
    input_stage.valid := true;
    input_stage.op := request;
    if FIRST_SCRUB_RULES & IsRmw(request.kind) & scrub.state != SCRUB_IDLE then
      if scrub.set = request.set then
        if scrub.invalidate & request.kind = UPDATE then
          error "invalidation of an uncorrectable word lost to an UPDATE of the other way";
        endif;
        undefine scrub;
        scrub.state := SCRUB_IDLE;
      endif;
    endif;
  endif;

  -- Ready for the next cycle
  if accepted & IsRmw(request.kind) then
    hold := 2;
  elsif hold > 0 then
    hold := hold - 1;
  endif;

  -- The bank claims the cycle after the scrub register loads
  if scrub.state = SCRUB_HOLD then
    scrub.state := SCRUB_WRITE;
  elsif scrub.state = SCRUB_PENDING then
    if (hold = 0 | SCRUB_SHARES_HOLD) & !scrub.fresh then
      scrub.state := SCRUB_HOLD;
    endif;
    scrub.fresh := false;
  endif;

  -- Queue head into a free scrub register
  if scrub.state = SCRUB_IDLE & queued > 0 then
    undefine scrub;
    scrub.state := SCRUB_PENDING;
    scrub.fresh := false;
    scrub.invalidate := true;
    scrub.set := queue[0].set;
    scrub.mask := queue[0].mask;
    for i : 0 .. QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queued := queued - 1;
  endif;

  stall := QUEUE_INVALIDATIONS &
           (found | waiting |
            ((committed.state = SCRUB_PENDING | committed.state = SCRUB_HOLD) & committed.invalidate));
end;

-- -----------------------------------------------------------------------------
-- Top side
-- -----------------------------------------------------------------------------

rule "cycle with no op"
  true
==>
var
  none : Op;
begin
  undefine none;
  Cycle(false, none);
endrule;

ruleset s : Set; t : Tag; p : boolean do
  rule "cycle with LOOKUP"
    budget > 0 & Ready() & (!p | PinsInUse() < MAX_PINS)
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := LOOKUP;
    op.set := s;
    op.tag := t;
    op.pin := p;
    Cycle(true, op);
  endrule;
endruleset;

ruleset s : Set; w : Way; o : Owner do
  rule "cycle with UPDATE"
    budget > 0 & Ready() & owed[s][w] > 0
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := UPDATE;
    op.set := s;
    op.way := w;
    op.owner := o;
    owed[s][w] := owed[s][w] - 1;
    Cycle(true, op);
  endrule;
endruleset;

ruleset s : Set; w : Way do
  rule "cycle with RELEASE"
    budget > 0 & Ready() & owed[s][w] > 0
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := RELEASE;
    op.set := s;
    op.way := w;
    owed[s][w] := owed[s][w] - 1;
    Cycle(true, op);
  endrule;

  rule "cycle with WALK"
    budget > 0 & Ready() & PinsInUse() = 0
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := WALK;
    op.set := s;
    op.way := w;
    Cycle(true, op);
  endrule;
endruleset;

ruleset s : Set; t : Tag; o : Owner; d : boolean do
  rule "cycle with FILL"
    budget > 0 & Ready() & !FillInFlight(s, t) &
    !(exists w : Way do reference[s][w].valid & reference[s][w].tag = t endexists)
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := FILL;
    op.set := s;
    op.tag := t;
    op.owner := o;
    op.dirty := d;
    Cycle(true, op);
  endrule;
endruleset;

-- Upsets strike a set with no op in flight, so that the reference can follow.
-- A double upset spares pinned ways, whose UPDATE the specification leaves open.
ruleset s : Set; w : Way; double : boolean do
  rule "upset"
    faults > 0 & !InFlight(s) & ram[s][w].fault = CLEAN & ram[s][w].view.valid &
    (scrub.state = SCRUB_IDLE | scrub.set != s) & !InQueue(s) & (!double | pins[s][w] = 0)
  ==>
  begin
    faults := faults - 1;
    if double then
      ram[s][w].fault := DOUBLE;
      reference[s][w] := Empty();
    else
      ram[s][w].fault := SINGLE;
    endif;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

procedure Reset();
begin
  for s : Set do
    for w : Way do
      ram[s][w] := Clean(Empty());
      reference[s][w] := Empty();
      pins[s][w] := 0;
      owed[s][w] := 0;
    endfor;
  endfor;
  undefine input_stage;
  input_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine decode_stage;
  decode_stage.valid := false;
  hold := 0;
  undefine scrub;
  scrub.state := SCRUB_IDLE;
  undefine queue;
  queued := 0;
  stall := false;
  victim := 0;
  faults := FAULTS;
  budget := WORKLOAD;
end;

startstate
begin
  Reset();
endstartstate;

rule "workload ends"
  budget = 0 & !input_stage.valid & !read_stage.valid & !decode_stage.valid &
  scrub.state = SCRUB_IDLE & queued = 0 & !stall
==>
begin
  Reset();
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a tag is held by at most one way of a set"
  forall s : Set do
    (reference[s][0].valid & reference[s][1].valid) -> reference[s][0].tag != reference[s][1].tag
  endforall;

invariant "pins are owed to the top"
  forall s : Set do forall w : Way do
    owed[s][w] <= pins[s][w]
  endforall endforall;
