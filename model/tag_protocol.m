-- =============================================================================
-- tag_protocol.m
-- Tag messages between the top and one home bank
-- =============================================================================

const
  REQUESTS    : 3;
  GROUPS      : 2;
  FIELDS      : 2;
  KEYS        : 2;
  CHANNEL     : 2;
  TAG_QUEUE   : 2;

  -- Both groups share one set of one way, so that they compete for an entry
  -- as three groups would for two ways.  tag_pipeline.m covers the choice
  -- between two ways.
  WAYS        : 1;

  -- Each run accepts four requests and one RETIRE, then restarts from reset.
  -- Without the bound the history held in tag memory keeps the state count
  -- growing past the five-minute limit.
  WORKLOAD    : 4;
  RETIREMENTS : 1;

  -- Set true to clear retiring owners in a fill as well as retired ones.  That
  -- fails, because a request accepted before the RETIRE can miss and then find
  -- its own line unowned.
  FILL_CLEARS_RETIRING : false;

  -- A line counts as accessed by software once a request to it has responded.
  -- Set false to count it at acceptance, which fails, because the fill for
  -- that request can follow the next ACTIVATE and keep the stale owner.
  ACCESS_AT_RESPONSE   : true;

  -- A lookup goes ahead of an older write to its line and takes the owner
  -- that the write passes on when it issues.  Set false to let the lookup
  -- keep the bank's owner, which fails, because that owner predates the
  -- write (design review row R3).
  PASS_OWNER           : true;

type
  Key      : 1 .. KEYS;
  Owner    : 0 .. KEYS;
  Group    : scalarset(GROUPS);
  Field    : scalarset(FIELDS);
  Way      : 0 .. WAYS - 1;
  WayCount : 0 .. WAYS;
  Slot     : 0 .. REQUESTS - 1;
  Count    : 0 .. REQUESTS;
  Tally    : 0 .. 2 * REQUESTS + 2 * CHANNEL;
  Owners   : array [Field] of Owner;

  Phase    : enum { WAIT, LOOKUP, MISS, HIT, DONE };
  Outcome  : enum { OKAY, POISON, REFUSED };
  KeyState : enum { RETIRED, ACTIVE, RETIRING };
  OpKind   : enum { OP_LOOKUP, OP_UPDATE, OP_RELEASE, OP_FILL, OP_WALK };
  MissState   : enum { MISS_IDLE, MISS_FETCH, MISS_DATA, MISS_FILL, MISS_FILL_SENT };
  RetireState : enum { RETIRE_IDLE, RETIRE_WAIT, RETIRE_WALK };

  Request : record
    write         : boolean;
    key           : Key;
    group         : Group;
    field         : Field;
    phase         : Phase;
    squashed      : boolean;
    pinned        : boolean;
    release       : boolean;
    way           : Way;
    owner         : Owner;
    outcome       : Outcome;
    before_retire : boolean;
    expect        : Outcome;
    expect_owner  : Owner;
    passing       : boolean;
    passed        : boolean;
  end;

  Op : record
    kind   : OpKind;
    slot   : Slot;
    group  : Group;
    field  : Field;
    way    : Way;
    pin    : boolean;
    owner  : Owner;
    owners : Owners;
    dirty  : boolean;
    key    : Key;
  end;

  Result : record
    kind       : OpKind;
    slot       : Slot;
    hit        : boolean;
    way        : Way;
    owner      : Owner;
    retry      : boolean;
    write_back : boolean;
    group      : Group;
    owners     : Owners;
  end;

  CacheEntry : record
    valid  : boolean;
    group  : Group;
    owners : Owners;
    dirty  : boolean;
  end;

  TagRequest : record
    write  : boolean;
    group  : Group;
    owners : Owners;
  end;

var
  -- top
  requests      : array [Slot] of Request;
  count         : Count;
  key_state     : array [Key] of KeyState;
  miss_state    : MissState;
  miss_group    : Group;
  miss_owners   : Owners;
  miss_dirty    : boolean;
  retire_state  : RetireState;
  retire_key    : Key;
  walk_next     : WayCount;
  walk_pending  : WayCount;
  tag_reserved  : 0 .. TAG_QUEUE;
  budget        : 0 .. WORKLOAD;
  retire_budget : 0 .. RETIREMENTS;

  -- tag channel
  to_bank       : array [0 .. CHANNEL - 1] of Op;
  to_bank_count : 0 .. CHANNEL;

  -- bank
  cache         : array [Way] of CacheEntry;
  pins          : array [Way] of 0 .. REQUESTS;
  victim        : Way;

  -- memory controller
  tag_queue     : array [0 .. TAG_QUEUE - 1] of TagRequest;
  tag_count     : 0 .. TAG_QUEUE;
  tag_memory    : array [Group] of Owners;

  -- sequential reference
  shadow_owner  : array [Group] of Owners;
  stale         : array [Group] of Owners;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function CachedWay(g : Group) : WayCount;
begin
  for w : Way do
    if cache[w].valid then
      if cache[w].group = g then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function Cleared(owner : Owner) : Owner;
begin
  if owner != 0 then
    if key_state[owner] = RETIRED then
      return 0;
    endif;
    if FILL_CLEARS_RETIRING & key_state[owner] = RETIRING then
      return 0;
    endif;
  endif;
  return owner;
end;

function MemoryOwner(g : Group; f : Field) : Owner;
var
  owner : Owner;
begin
  owner := tag_memory[g][f];
  for n : 0 .. TAG_QUEUE - 1 do
    if n < tag_count then
      if tag_queue[n].write & tag_queue[n].group = g then
        owner := tag_queue[n].owners[f];
      endif;
    endif;
  endfor;
  return owner;
end;

function SameLine(i : Slot; j : Slot) : boolean;
begin
  return requests[i].group = requests[j].group & requests[i].field = requests[j].field;
end;

-- The youngest older write to the line of request i, or REQUESTS if none
function NearestWrite(i : Slot) : Count;
var
  n : Count;
begin
  n := REQUESTS;
  for j : Slot do
    if j < i then
      if requests[j].expect != REFUSED then
        if requests[j].write & SameLine(i, j) then
          n := j;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function OlderPassed(i : Slot) : boolean;
begin
  return forall j : Slot do
    j < i -> requests[j].phase = DONE
  endforall;
end;

function LookupAllowed(i : Slot) : boolean;
begin
  if requests[i].phase != WAIT | requests[i].release then
    return false;
  endif;
  if retire_state != RETIRE_IDLE & !requests[i].before_retire then
    return false;
  endif;
  return forall j : Slot do
    j < i ->
      (requests[j].phase != WAIT & requests[j].phase != MISS & !requests[j].squashed)
  endforall;
end;

function OlderThanRetire() : boolean;
begin
  return exists i : Slot do
    i < count & requests[i].before_retire
  endexists;
end;

function PinsHeld(w : Way) : Tally;
var
  n : Tally;
begin
  n := 0;
  for i : Slot do
    if i < count then
      if requests[i].pinned & requests[i].way = w then
        n := n + 1;
      endif;
      if requests[i].release & requests[i].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  for m : 0 .. CHANNEL - 1 do
    if m < to_bank_count then
      if (to_bank[m].kind = OP_UPDATE | to_bank[m].kind = OP_RELEASE) & to_bank[m].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure SendOp(op : Op);
begin
  assert to_bank_count < CHANNEL "tag request channel overflow";
  to_bank[to_bank_count] := op;
  to_bank_count := to_bank_count + 1;
end;

procedure QueueTag(write : boolean; g : Group; owners : Owners);
begin
  assert tag_count < TAG_QUEUE "tf_req queue overflow";
  tag_queue[tag_count].write := write;
  tag_queue[tag_count].group := g;
  if write then
    tag_queue[tag_count].owners := owners;
  endif;
  tag_count := tag_count + 1;
end;

procedure Accept(write : boolean; k : Key; g : Group; f : Field);
begin
  alias r : requests[count] do
    undefine r;
    r.write := write;
    r.key := k;
    r.group := g;
    r.field := f;
    r.squashed := false;
    r.pinned := false;
    r.release := false;
    r.before_retire := false;
    r.passing := false;
    r.passed := false;

    if key_state[k] != ACTIVE then
      cover "request refused for a key that is not active" key_state[k] = RETIRING;
      undefine r;
      r.phase := DONE;
      r.outcome := REFUSED;
      r.expect := REFUSED;
      r.squashed := false;
      r.pinned := false;
      r.release := false;
      r.before_retire := false;
      r.passing := false;
      r.passed := false;
    else
      r.phase := WAIT;
      r.expect_owner := shadow_owner[g][f];
      if write then
        r.expect := OKAY;
        shadow_owner[g][f] := k;
      elsif shadow_owner[g][f] = k then
        r.expect := OKAY;
      else
        r.expect := POISON;
      endif;
      if !ACCESS_AT_RESPONSE then
        stale[g][f] := 0;
      endif;
    endif;
  endalias;
  count := count + 1;
  budget := budget - 1;
end;

procedure RemoveHead();
begin
  for i : Slot do
    if i + 1 < count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[count - 1];
  count := count - 1;

  for m : 0 .. CHANNEL - 1 do
    if m < to_bank_count then
      if to_bank[m].kind = OP_LOOKUP then
        assert to_bank[m].slot > 0 "lookup in flight for a request that has responded";
        to_bank[m].slot := to_bank[m].slot - 1;
      endif;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Fabric requests and responses
-- -----------------------------------------------------------------------------

ruleset k : Key; g : Group; f : Field do
  rule "write accepted"
    count < REQUESTS & budget > 0
  ==>
  begin
    Accept(true, k, g, f);
  endrule;
endruleset;

ruleset k : Key; g : Group; f : Field do
  rule "read accepted"
    count < REQUESTS & budget > 0
  ==>
  begin
    Accept(false, k, g, f);
  endrule;
endruleset;

rule "response leaves"
  count > 0 & requests[0].phase = DONE
==>
begin
  alias r : requests[0] do
    assert r.outcome = r.expect "response differs from the sequential order";
    if ACCESS_AT_RESPONSE & r.outcome != REFUSED & !r.before_retire then
      stale[r.group][r.field] := 0;
    endif;
  endalias;
  RemoveHead();
endrule;

-- -----------------------------------------------------------------------------
-- Top: owner passed on by an issued write
-- -----------------------------------------------------------------------------

-- The owner that the write's update leaves replaces the bank's owner in each
-- younger request to its line whose lookup left before the issue.
procedure PassOwner(i : Slot);
begin
  for n : Slot do
    if n > i & n < count then
      alias r : requests[n] do
        if r.passing & NearestWrite(n) = i then
          r.passing := false;
          r.passed := true;
          r.owner := requests[i].key;
          if r.phase = HIT then
            cover "owner passed on after the lookup result" true;
            assert r.owner = r.expect_owner "passed owner other than the one left by older writes";
            undefine r.expect_owner;
            r.passed := false;
            if !r.write then
              if r.owner != r.key then
                r.outcome := POISON;
                r.phase := DONE;
              endif;
              undefine r.owner;
            endif;
          else
            cover "owner passed on before the lookup result" r.phase = LOOKUP & !r.squashed;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Top: lookups, issue on mc_req, owner updates
-- -----------------------------------------------------------------------------

ruleset i : Slot do
  rule "lookup sent"
    i < count & miss_state = MISS_IDLE & to_bank_count < CHANNEL & LookupAllowed(i)
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := OP_LOOKUP;
    op.slot := i;
    op.group := requests[i].group;
    op.field := requests[i].field;
    op.pin := requests[i].write;
    SendOp(op);
    requests[i].phase := LOOKUP;
    requests[i].passing := false;
    if PASS_OWNER & NearestWrite(i) < REQUESTS then
      requests[i].passing := requests[NearestWrite(i)].phase != DONE;
    endif;
    requests[i].passed := false;
    undefine requests[i].owner;
  endrule;

  rule "squashed write releases its pin"
    i < count & to_bank_count < CHANNEL & requests[i].release
  ==>
  var
    op : Op;
  begin
    undefine op;
    op.kind := OP_RELEASE;
    op.group := requests[i].group;
    op.way := requests[i].way;
    SendOp(op);
    requests[i].release := false;
    undefine requests[i].way;
  endrule;

  rule "request issued on mc_req"
    i < count & requests[i].phase = HIT & OlderPassed(i) &
    (!requests[i].write | to_bank_count < CHANNEL)
  ==>
  var
    op : Op;
  begin
    alias r : requests[i] do
      r.outcome := OKAY;
      r.phase := DONE;
      if r.write then
        undefine op;
        op.group := r.group;
        op.way := r.way;
        if r.owner != r.key then
          op.kind := OP_UPDATE;
          op.field := r.field;
          op.owner := r.key;
        else
          op.kind := OP_RELEASE;
        endif;
        SendOp(op);
        r.pinned := false;
        undefine r.way;
        undefine r.owner;
      endif;
      r.passed := false;
    endalias;
    if requests[i].write then
      PassOwner(i);
    endif;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Top: tag responses
-- -----------------------------------------------------------------------------

procedure TakeLookup(result : Result);
var
  i : Slot;
begin
  i := result.slot;
  if i >= count then
    error "lookup response for an empty request slot";
  endif;

  alias r : requests[i] do
    if r.phase != LOOKUP then
      error "lookup response for a request with no lookup in flight";
    endif;

    if r.squashed then
      r.squashed := false;
      r.phase := WAIT;
      if result.hit & r.write then
        cover "squashed write owes a release" true;
        r.release := true;
        r.way := result.way;
      endif;

    elsif !result.hit then
      if miss_state != MISS_IDLE then
        error "second miss while one is outstanding";
      endif;
      r.phase := MISS;
      miss_state := MISS_FETCH;
      miss_group := r.group;
      for j : Slot do
        if j > i & j < count then
          if requests[j].phase = LOOKUP then
            cover "younger lookup squashed by a miss" true;
            requests[j].squashed := true;
          endif;
        endif;
      endfor;

    else
      if r.write then
        r.way := result.way;
        r.pinned := true;
      endif;
      if r.passing then
        cover "lookup result ahead of the older write's issue" true;
        r.phase := HIT;
      else
        if !r.passed then
          r.owner := result.owner;
        endif;
        r.passed := false;
        assert r.owner = r.expect_owner "lookup saw an owner other than the one left by older writes";
        undefine r.expect_owner;
        if r.write then
          r.phase := HIT;
        elsif r.owner = r.key then
          r.phase := HIT;
          undefine r.owner;
        else
          r.outcome := POISON;
          r.phase := DONE;
          undefine r.owner;
        endif;
      endif;
    endif;
  endalias;
end;

procedure TakeFill(result : Result);
begin
  if miss_state != MISS_FILL_SENT then
    error "FILL response with no FILL in flight";
  endif;
  tag_reserved := tag_reserved - 1;

  if result.retry then
    cover "FILL retried while the way was pinned" true;
    miss_state := MISS_FILL;
    return;
  endif;

  if result.write_back then
    cover "dirty victim written back" true;
    QueueTag(true, result.group, result.owners);
  endif;
  for i : Slot do
    if i < count then
      if requests[i].phase = MISS then
        requests[i].phase := WAIT;
      endif;
    endif;
  endfor;
  miss_state := MISS_IDLE;
  undefine miss_group;
  undefine miss_owners;
  undefine miss_dirty;
end;

procedure TakeWalk(result : Result);
begin
  if retire_state != RETIRE_WALK | walk_pending = 0 then
    error "WALK response with no WALK in flight";
  endif;
  tag_reserved := tag_reserved - 1;
  walk_pending := walk_pending - 1;
  if result.write_back then
    cover "retirement wrote back a dirty entry" true;
    QueueTag(true, result.group, result.owners);
  endif;
end;


-- -----------------------------------------------------------------------------
-- Top: miss handling
-- -----------------------------------------------------------------------------

procedure TakeFetched(word : Owners);
begin
  if miss_state != MISS_DATA then
    error "tf_rsp data with no fetch outstanding";
  endif;
  miss_dirty := false;
  for f : Field do
    miss_owners[f] := Cleared(word[f]);
    if miss_owners[f] != word[f] then
      cover "fill cleared a retired owner" true;
      miss_dirty := true;
    endif;
  endfor;
  miss_state := MISS_FILL;
end;

rule "fetch sent on tf_req"
  miss_state = MISS_FETCH & tag_count + tag_reserved < TAG_QUEUE
==>
var
  none : Owners;
begin
  undefine none;
  QueueTag(false, miss_group, none);
  miss_state := MISS_DATA;
endrule;


rule "FILL sent"
  miss_state = MISS_FILL & to_bank_count < CHANNEL & tag_count + tag_reserved < TAG_QUEUE
==>
var
  op : Op;
begin
  undefine op;
  op.kind := OP_FILL;
  op.group := miss_group;
  op.owners := miss_owners;
  op.dirty := miss_dirty;
  SendOp(op);
  tag_reserved := tag_reserved + 1;
  miss_state := MISS_FILL_SENT;
endrule;

-- -----------------------------------------------------------------------------
-- Top: key retirement and activation
-- -----------------------------------------------------------------------------

ruleset k : Key do
  rule "RETIRE written"
    retire_state = RETIRE_IDLE & key_state[k] = ACTIVE & retire_budget > 0
  ==>
  begin
    retire_budget := retire_budget - 1;
    key_state[k] := RETIRING;
    retire_key := k;
    retire_state := RETIRE_WAIT;
    for i : Slot do
      if i < count then
        requests[i].before_retire := true;
      endif;
    endfor;
    for g : Group do
      for f : Field do
        if shadow_owner[g][f] = k then
          shadow_owner[g][f] := 0;
          stale[g][f] := k;
        endif;
      endfor;
    endfor;
  endrule;

  rule "ACTIVATE written"
    retire_state = RETIRE_IDLE & key_state[k] = RETIRED &
    !(exists g : Group do exists f : Field do stale[g][f] = k endexists endexists)
  ==>
  begin
    cover "retired key activated again" true;
    key_state[k] := ACTIVE;
  endrule;
endruleset;

rule "retirement walk starts"
  retire_state = RETIRE_WAIT & !OlderThanRetire()
==>
begin
  assert miss_state = MISS_IDLE "miss outstanding when the walk starts";
  retire_state := RETIRE_WALK;
  walk_next := 0;
  walk_pending := 0;
endrule;

rule "WALK sent"
  retire_state = RETIRE_WALK & walk_next < WAYS & to_bank_count < CHANNEL &
  tag_count + tag_reserved < TAG_QUEUE
==>
var
  op : Op;
begin
  undefine op;
  op.kind := OP_WALK;
  op.way := walk_next;
  op.key := retire_key;
  SendOp(op);
  walk_next := walk_next + 1;
  walk_pending := walk_pending + 1;
  tag_reserved := tag_reserved + 1;
endrule;

rule "retirement completes"
  retire_state = RETIRE_WALK & walk_next = WAYS & walk_pending = 0 & tag_count = 0
==>
begin
  for w : Way do
    if cache[w].valid then
      for f : Field do
        assert cache[w].owners[f] != retire_key "retired key left in a cache entry";
      endfor;
    endif;
  endfor;
  key_state[retire_key] := RETIRED;
  retire_state := RETIRE_IDLE;
  undefine retire_key;
  undefine walk_next;
  undefine walk_pending;
endrule;

-- -----------------------------------------------------------------------------
-- Bank
-- -----------------------------------------------------------------------------

procedure BankFill(op : Op; var result : Result);
var
  chosen   : WayCount;
  unpinned : WayCount;
  last     : Way;
begin
  if CachedWay(op.group) < WAYS then
    error "FILL of a group that is cached";
  endif;

  chosen := WAYS;
  for w : Way do
    if chosen = WAYS & !cache[w].valid then
      chosen := w;
    endif;
  endfor;

  if chosen = WAYS then
    unpinned := 0;
    for w : Way do
      if pins[w] = 0 then
        unpinned := unpinned + 1;
        last := w;
      endif;
    endfor;
    if unpinned = 0 then
      result.retry := true;
      return;
    elsif unpinned = 1 then
      chosen := last;
    else
      chosen := victim;
    endif;
    if cache[chosen].dirty then
      result.write_back := true;
      result.group := cache[chosen].group;
      result.owners := cache[chosen].owners;
    endif;
    victim := (victim + 1) % WAYS;
  endif;

  result.way := chosen;
  cache[chosen].valid := true;
  cache[chosen].group := op.group;
  cache[chosen].owners := op.owners;
  cache[chosen].dirty := op.dirty;
end;

procedure BankWalk(op : Op; var result : Result);
var
  named : boolean;
begin
  if pins[op.way] > 0 then
    error "WALK of a pinned entry";
  endif;
  result.way := op.way;
  if !cache[op.way].valid then
    return;
  endif;

  named := false;
  for f : Field do
    if cache[op.way].owners[f] = op.key then
      cache[op.way].owners[f] := 0;
      named := true;
    endif;
  endfor;
  if !named then
    return;
  endif;

  if cache[op.way].dirty then
    result.write_back := true;
    result.group := cache[op.way].group;
    result.owners := cache[op.way].owners;
  endif;
  undefine cache[op.way];
  cache[op.way].valid := false;
end;

procedure CheckPinned(op : Op);
begin
  if !cache[op.way].valid then
    error "owner update or release of an invalid way";
  endif;
  if cache[op.way].group != op.group then
    error "owner update or release of a way that holds another group";
  endif;
  if pins[op.way] = 0 then
    error "owner update or release of a way with no pin";
  endif;
end;

-- The bank applies each op whole, which tag_pipeline.m justifies.  The top
-- takes the response in the same step, and the ops queued behind it give the
-- window in which younger lookups are in flight.
rule "bank serves a tag op"
  to_bank_count > 0
==>
var
  op     : Op;
  result : Result;
  w      : WayCount;
begin
  op := to_bank[0];
  for m : 0 .. CHANNEL - 1 do
    if m + 1 < CHANNEL then
      to_bank[m] := to_bank[m + 1];
    endif;
  endfor;
  undefine to_bank[CHANNEL - 1];
  to_bank_count := to_bank_count - 1;

  undefine result;
  result.kind := op.kind;
  result.retry := false;
  result.write_back := false;

  switch op.kind
    case OP_LOOKUP:
      result.slot := op.slot;
      w := CachedWay(op.group);
      result.hit := w < WAYS;
      if w < WAYS then
        result.way := w;
        result.owner := cache[w].owners[op.field];
        if op.pin then
          assert pins[w] < REQUESTS "pin count overflow";
          pins[w] := pins[w] + 1;
        endif;
      endif;

    case OP_UPDATE:
      CheckPinned(op);
      cache[op.way].owners[op.field] := op.owner;
      cache[op.way].dirty := true;
      pins[op.way] := pins[op.way] - 1;

    case OP_RELEASE:
      CheckPinned(op);
      pins[op.way] := pins[op.way] - 1;

    case OP_FILL:
      BankFill(op, result);

    case OP_WALK:
      BankWalk(op, result);
  endswitch;

  switch result.kind
    case OP_LOOKUP:
      TakeLookup(result);
    case OP_FILL:
      TakeFill(result);
    case OP_WALK:
      TakeWalk(result);
    else
  endswitch;
endrule;

-- -----------------------------------------------------------------------------
-- Memory controller
-- -----------------------------------------------------------------------------

rule "memory serves tf_req"
  tag_count > 0
==>
begin
  if tag_queue[0].write then
    tag_memory[tag_queue[0].group] := tag_queue[0].owners;
  else
    TakeFetched(tag_memory[tag_queue[0].group]);
  endif;
  for n : 0 .. TAG_QUEUE - 1 do
    if n + 1 < TAG_QUEUE then
      tag_queue[n] := tag_queue[n + 1];
    endif;
  endfor;
  undefine tag_queue[TAG_QUEUE - 1];
  tag_count := tag_count - 1;
endrule;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

procedure Reset();
begin
  undefine requests;
  count := 0;
  for k : Key do
    key_state[k] := ACTIVE;
  endfor;
  miss_state := MISS_IDLE;
  undefine miss_group;
  undefine miss_owners;
  undefine miss_dirty;
  retire_state := RETIRE_IDLE;
  undefine retire_key;
  undefine walk_next;
  undefine walk_pending;
  tag_reserved := 0;

  undefine to_bank;
  to_bank_count := 0;

  undefine cache;
  for w : Way do
    cache[w].valid := false;
    pins[w] := 0;
  endfor;
  victim := 0;

  undefine tag_queue;
  tag_count := 0;
  for g : Group do
    for f : Field do
      tag_memory[g][f] := 0;
      shadow_owner[g][f] := 0;
      stale[g][f] := 0;
    endfor;
  endfor;
  budget := WORKLOAD;
  retire_budget := RETIREMENTS;
end;

startstate
begin
  Reset();
endstartstate;

rule "workload ends"
  budget = 0 & count = 0 & to_bank_count = 0 & tag_count = 0 &
  retire_state = RETIRE_IDLE
==>
begin
  Reset();
endrule;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a group is cached at most once"
  forall v : Way do forall w : Way do
    (v < w & cache[v].valid & cache[w].valid) -> cache[v].group != cache[w].group
  endforall endforall;

invariant "a clean cache entry matches tag memory"
  forall w : Way do
    (cache[w].valid & !cache[w].dirty) ->
      forall f : Field do cache[w].owners[f] = MemoryOwner(cache[w].group, f) endforall
  endforall;

invariant "a retired key is in no cache entry"
  forall w : Way do
    cache[w].valid ->
      forall f : Field do
        cache[w].owners[f] = 0 | key_state[cache[w].owners[f]] != RETIRED
      endforall
  endforall;

invariant "every pin belongs to a write in flight"
  forall w : Way do pins[w] = PinsHeld(w) endforall;

invariant "owners agree with the sequential order when idle"
  (count = 0 & to_bank_count = 0 & tag_count = 0 & retire_state = RETIRE_IDLE) ->
    forall g : Group do forall f : Field do
      (CachedWay(g) < WAYS ? cache[CachedWay(g)].owners[f]
                           : Cleared(MemoryOwner(g, f))) = shadow_owner[g][f]
    endforall endforall;

cover "lookup waits behind a write to its line"
  exists i : Slot do exists j : Slot do
    j < i & i < count & requests[i].phase = WAIT & requests[j].phase != DONE &
    requests[j].write & SameLine(i, j)
  endexists endexists;

liveness "every request responds"
  count = 0;

liveness "every retirement completes"
  retire_state = RETIRE_IDLE;
