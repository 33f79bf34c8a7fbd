-- an access takes effect atomically when it is picked
-- ids 0 and 1 share set 0 and id 2 is alone in set 1, with one way per set

const
  FIX_REPLAY_REOPEN: true;
  FIX_POISON_KEEP: true;
  FIX_KEPT_SET: true;

  -- poisoned entries kept at most, so that one entry is never held by poison
  POISON_LIMIT: 1;

  -- the limit is reached at reset by poisoned entries of contexts outside the
  -- model, which take none of its two entries, so that the one error of a run
  -- can meet it
  POISON_FULL_AT_RESET: true;

  REQUESTS: 3;
  ERRORS: 1;
  FLUSHES: 1;

type
  Id: 0..2;
  Set: 0..1;
  Word: 0..1;
  Bit: 0..1;
  Port: 0..1;
  Count: 0..REQUESTS;
  MissIndex: 0..1;
  PoolIndex: 0..1;
  BufferIndex: 0..1;
  Slot: 0..1;
  Line: array [Word] of Bit;

  Op: enum { LOOKUP, UPDATE, WBINV };
  Status: enum { HIT, MISS, FAULT };
  MissState: enum { M_FREE, M_READ, M_QUEUED, M_REPLAY };
  BufferState: enum { B_FREE, B_IDLE, B_SENT, B_RETURN };
  FlushState: enum { F_IDLE, F_WAIT, F_WALK, F_DRAIN };

  Request: record
    op: Op;
    id: Id;
    word: Word;
    value: Bit;
    port: Port;
    order: Count;
  end;

var
  array_: array [Set] of record valid: boolean; id: Id; dirty: boolean; poisoned: boolean; line: Line; end;

  host: array [Id] of Line;

  miss: array [MissIndex] of record
    state: MissState;
    id: Id;
    line: Line;
    failed: boolean;
    waiting: array [Slot] of PoolIndex;
    count: 0..2;
  end;
  pool: array [PoolIndex] of record valid: boolean; request: Request; end;
  buffer: array [BufferIndex] of record
    state: BufferState;
    id: Id;
    line: Line;
    rewrite: boolean;
    again: boolean;
    poison: boolean;
  end;

  -- AXI channels; ARID is the miss index and AWID the buffer index
  ar: array [MissIndex] of record valid: boolean; id: Id; end;
  r: array [MissIndex] of record valid: boolean; line: Line; okay: boolean; end;
  aw: array [BufferIndex] of record valid: boolean; id: Id; line: Line; end;
  b: array [BufferIndex] of record valid: boolean; okay: boolean; end;

  queue: array [Port] of record count: 0..2; entry: array [Slot] of Request; end;
  left: Count;
  flush: FlushState;
  step: 0..2;
  flushesLeft: 0..FLUSHES;
  errorsLeft: 0..ERRORS;
  outsidePoison: boolean;
  releaseOffered: boolean;

  latest: array [Id] of Line;
  lost: array [Id] of boolean;
  accepted: array [Port] of array [Id] of Count;
  answered: array [Port] of array [Id] of Count;

function setOf(id: Id): Set;
begin
  if id = 2 then return 1; else return 0; end;
end;

procedure clearWay(s: Set);
begin
  undefine array_[s];
  array_[s].valid := false;
end;

procedure clearMiss(m: MissIndex);
begin
  undefine miss[m];
  miss[m].state := M_FREE;
  miss[m].count := 0;
end;

procedure clearBuffer(x: BufferIndex);
begin
  undefine buffer[x];
  buffer[x].state := B_FREE;
end;

procedure clearPool(p: PoolIndex);
begin
  undefine pool[p];
  pool[p].valid := false;
end;

function freeBuffer(): boolean;
begin
  return exists x: BufferIndex do buffer[x].state = B_FREE end;
end;

function poisonedEntries(): 0..2;
var n: 0..2;
begin
  n := 0;
  for x: BufferIndex do
    if buffer[x].state != B_FREE then
      if buffer[x].poison then n := n + 1; end;
    end;
  end;
  return n;
end;

function poisonFull(): boolean;
begin
  return outsidePoison | poisonedEntries() >= POISON_LIMIT;
end;

function freeMiss(): boolean;
begin
  return exists m: MissIndex do miss[m].state = M_FREE end;
end;

function freePool(op: Op): boolean;
begin
  if op = UPDATE then return !pool[0].valid; end;
  return exists p: PoolIndex do !pool[p].valid end;
end;

function pendingIndex(id: Id; own: MissIndex; isReplay: boolean): 0..2;
begin
  for m: MissIndex do
    if miss[m].state != M_FREE & (!isReplay | m != own) then
      if miss[m].id = id then return m; end;
    end;
  end;
  return 2;
end;

function bufferIndex(id: Id): 0..2;
begin
  for x: BufferIndex do
    if buffer[x].state != B_FREE then
      if buffer[x].id = id then return x; end;
    end;
  end;
  return 2;
end;

function held(id: Id): boolean;
begin
  if !array_[setOf(id)].valid then return false; end;
  return array_[setOf(id)].id = id;
end;

function poisonedHere(id: Id): boolean;
begin
  if !held(id) then return false; end;
  return array_[setOf(id)].poisoned;
end;

-- a poisoned dirty line stays in its way while the poison limit is reached
function stays(s: Set): boolean;
begin
  if !FIX_POISON_KEEP | !array_[s].valid then return false; end;
  if !array_[s].dirty | !array_[s].poisoned then return false; end;
  return poisonFull();
end;

procedure respond(q: Request; status: Status; l: Line);
begin
  assert answered[q.port][q.id] < accepted[q.port][q.id] "response without request";
  assert q.order = answered[q.port][q.id] "effect order differs from acceptance order";
  answered[q.port][q.id] := answered[q.port][q.id] + 1;
  if status != FAULT then
    assert !lost[q.id] "poisoned context answered without an error";
    if q.op = UPDATE then latest[q.id][q.word] := q.value; end;
    if q.op != WBINV | status = HIT then
      assert l = latest[q.id] "response data is not the latest update";
    end;
  end;
end;

-- without the fix a poisoned victim beyond the limit is dropped, and host
-- memory then holds the context
procedure toBuffer(id: Id; l: Line; poisoned: boolean);
var placed: boolean;
begin
  if !FIX_POISON_KEEP & poisoned & poisonFull() then
    latest[id] := host[id];
    return;
  end;
  placed := false;
  for x: BufferIndex do
    if !placed & buffer[x].state = B_FREE then
      buffer[x].state := B_IDLE;
      buffer[x].id := id;
      buffer[x].line := l;
      buffer[x].rewrite := false;
      buffer[x].again := false;
      buffer[x].poison := poisoned;
      placed := true;
    end;
  end;
  assert placed "dirty victim has no buffer entry";
end;

procedure evict(s: Set);
begin
  if stays(s) then return; end;
  if array_[s].valid then
    if array_[s].dirty then toBuffer(array_[s].id, array_[s].line, array_[s].poisoned); end;
  end;
  clearWay(s);
end;

procedure wait(q: Request; m: MissIndex);
var placed: boolean;
begin
  placed := false;
  if q.op = UPDATE then
    assert !pool[0].valid "update data has no waiting-pool entry";
    pool[0].valid := true;
    pool[0].request := q;
    miss[m].waiting[miss[m].count] := 0;
    placed := true;
  else
    for p: PoolIndex do
      if !placed & !pool[1 - p].valid then
        pool[1 - p].valid := true;
        pool[1 - p].request := q;
        miss[m].waiting[miss[m].count] := 1 - p;
        placed := true;
      end;
    end;
  end;
  assert placed "waiting pool overflow";
  miss[m].count := miss[m].count + 1;
end;

procedure waitFront(q: Request; m: MissIndex);
var first: PoolIndex;
begin
  wait(q, m);
  if miss[m].count = 2 then
    first := miss[m].waiting[1];
    miss[m].waiting[1] := miss[m].waiting[0];
    miss[m].waiting[0] := first;
  end;
end;

-- one access, port or replay; returns false when it cannot be taken now
function canTake(q: Request; own: MissIndex; isReplay: boolean): boolean;
begin
  if !isReplay then
    if !freeMiss() | !freePool(q.op) then return false; end;
  end;
  if q.op = WBINV & !freeBuffer() then return false; end;
  return true;
end;

procedure take(q: Request; own: MissIndex; isReplay: boolean; failed: boolean);
var s: Set; m: 0..2; x: 0..2; l: Line; status: Status;
begin
  s := setOf(q.id);
  undefine l;
  if isReplay then status := MISS; else status := HIT; end;

  if failed then respond(q, FAULT, l); return; end;

  m := pendingIndex(q.id, own, isReplay);
  if m != 2 then
    wait(q, m);
    return;
  end;

  x := bufferIndex(q.id);
  if x != 2 then
    if buffer[x].poison then
      respond(q, FAULT, l);
    else
      if q.op = UPDATE then
        buffer[x].line[q.word] := q.value;
        if buffer[x].state = B_SENT then buffer[x].rewrite := true; end;
      end;
      -- a WBINV of a marked entry sends it again rather than back to the array
      if q.op = WBINV & (buffer[x].rewrite | buffer[x].state = B_RETURN) then
        buffer[x].again := true;
      end;
      respond(q, HIT, buffer[x].line);
    end;
    return;
  end;

  -- a WBINV replayed ahead of it dropped the context, so the entry reads
  -- host memory again with this request back at the head of its list
  if FIX_REPLAY_REOPEN & !held(q.id) & isReplay & q.op != WBINV then
    miss[own].state := M_READ;
    waitFront(q, own);
    assert !ar[own].valid "read request on a busy ARID";
    ar[own].valid := true;
    ar[own].id := q.id;
    return;
  end;

  if !held(q.id) then
    if q.op = WBINV then respond(q, MISS, l); return; end;
    assert !isReplay "replay missed";
    for n: MissIndex do
      if m = 2 & miss[n].state = M_FREE then m := n; end;
    end;
    assert m != 2 "miss table overflow";
    miss[m].state := M_READ;
    miss[m].id := q.id;
    miss[m].failed := false;
    miss[m].count := 0;
    wait(q, m);
    assert !ar[m].valid "read request on a busy ARID";
    ar[m].valid := true;
    ar[m].id := q.id;
    return;
  end;

  if array_[s].poisoned then
    if q.op = WBINV then evict(s); end;
    respond(q, FAULT, l);
    return;
  end;

  switch q.op
  case LOOKUP:
    respond(q, status, array_[s].line);
  case UPDATE:
    array_[s].line[q.word] := q.value;
    array_[s].dirty := true;
    respond(q, status, array_[s].line);
  case WBINV:
    l := array_[s].line;
    evict(s);
    respond(q, status, l);
  end;
end;

startstate "reset"
begin
  for s: Set do clearWay(s); end;
  array_[0].valid := true;
  array_[0].id := 0;
  array_[0].dirty := false;
  array_[0].poisoned := false;
  array_[1].valid := true;
  array_[1].id := 2;
  array_[1].dirty := false;
  array_[1].poisoned := false;
  for s: Set do for w: Word do array_[s].line[w] := 0; end; end;
  for id: Id do
    for w: Word do host[id][w] := 0; latest[id][w] := 0; end;
    lost[id] := false;
  end;
  for m: MissIndex do
    clearMiss(m);
    undefine ar[m]; ar[m].valid := false;
    undefine r[m]; r[m].valid := false;
  end;
  for p: PoolIndex do clearPool(p); end;
  for x: BufferIndex do
    clearBuffer(x);
    undefine aw[x]; aw[x].valid := false;
    undefine b[x]; b[x].valid := false;
  end;
  for p: Port do
    undefine queue[p];
    queue[p].count := 0;
    for id: Id do accepted[p][id] := 0; answered[p][id] := 0; end;
  end;
  left := REQUESTS;
  flush := F_IDLE;
  step := 0;
  flushesLeft := FLUSHES;
  errorsLeft := ERRORS;
  outsidePoison := POISON_FULL_AT_RESET;
  releaseOffered := false;
end;

-- request ports; an update inverts one word as it stands at acceptance

ruleset p: Port; id: Id; op: Op; w: Word do
  rule "request"
    queue[p].count < 2 & left > 0 & flush = F_IDLE & (op = UPDATE | w = 0)
  ==>
  var n: Slot;
  begin
    n := queue[p].count;
    queue[p].entry[n].op := op;
    queue[p].entry[n].id := id;
    if op = UPDATE then
      queue[p].entry[n].word := w;
      queue[p].entry[n].value := 1 - latest[id][w];
    end;
    queue[p].entry[n].port := p;
    queue[p].entry[n].order := accepted[p][id];
    accepted[p][id] := accepted[p][id] + 1;
    queue[p].count := n + 1;
    left := left - 1;
  end;
end;

-- pipeline: port accesses, fills, replays and the flush walk

ruleset p: Port do
  rule "port access"
    queue[p].count > 0
  ==>
  var q: Request; own: MissIndex;
  begin
    q := queue[p].entry[0];
    own := 0;
    if canTake(q, own, false) then
      if queue[p].count = 2 then
        queue[p].entry[0] := queue[p].entry[1];
      end;
      undefine queue[p].entry[queue[p].count - 1];
      queue[p].count := queue[p].count - 1;
      take(q, own, false, false);
    end;
  end;
end;

-- a fill whose victim stays puts its line in a buffer entry, from which its
-- waiting requests are answered; without the fix it waits for another way,
-- and with one way per set that way never comes
ruleset m: MissIndex do
  rule "fill"
    miss[m].state = M_QUEUED &
    !(exists n: MissIndex do miss[n].state = M_REPLAY & miss[n].count > 0 end) &
    (FIX_KEPT_SET | miss[m].failed | !stays(setOf(miss[m].id)))
  ==>
  var s: Set;
  begin
    s := setOf(miss[m].id);
    if !miss[m].failed then
      if stays(s) then
        if !freeBuffer() then return; end;
        toBuffer(miss[m].id, miss[m].line, false);
      else
        if array_[s].valid then
          if array_[s].dirty & !freeBuffer() then return; end;
        end;
        evict(s);
        array_[s].valid := true;
        array_[s].id := miss[m].id;
        array_[s].dirty := false;
        array_[s].poisoned := false;
        array_[s].line := miss[m].line;
      end;
    end;
    undefine miss[m].line;
    miss[m].state := M_REPLAY;
  end;

  rule "replay"
    miss[m].state = M_REPLAY & miss[m].count > 0
  ==>
  var q: Request; failed: boolean;
  begin
    q := pool[miss[m].waiting[0]].request;
    failed := miss[m].failed;
    if canTake(q, m, true) then
      clearPool(miss[m].waiting[0]);
      if miss[m].count = 2 then
        miss[m].waiting[0] := miss[m].waiting[1];
        undefine miss[m].waiting[1];
      else
        undefine miss[m].waiting[0];
      end;
      miss[m].count := miss[m].count - 1;
      take(q, m, true, failed);
      if miss[m].state = M_REPLAY & miss[m].count = 0 then clearMiss(m); end;
    end;
  end;
end;

-- a context merged after its write data left goes back to the array, dirty,
-- and a dirty victim takes the entry that it leaves; over a victim that stays
-- the entry is written back again instead
ruleset x: BufferIndex do
  rule "return"
    buffer[x].state = B_RETURN & !buffer[x].again &
    !(exists n: MissIndex do miss[n].state = M_REPLAY & miss[n].count > 0 end) &
    (FIX_KEPT_SET | !stays(setOf(buffer[x].id)))
  ==>
  var s: Set; id: Id; l: Line;
  begin
    id := buffer[x].id;
    l := buffer[x].line;
    s := setOf(id);
    if stays(s) then
      buffer[x].state := B_IDLE;
      return;
    end;
    clearBuffer(x);
    evict(s);
    array_[s].valid := true;
    array_[s].id := id;
    array_[s].dirty := true;
    array_[s].poisoned := false;
    array_[s].line := l;
  end;

  rule "write again"
    buffer[x].state = B_RETURN & buffer[x].again
  ==>
  begin
    buffer[x].again := false;
    buffer[x].state := B_IDLE;
  end;
end;

rule "flush request"
  flushesLeft > 0 & flush = F_IDLE
==>
begin
  flushesLeft := flushesLeft - 1;
  flush := F_WAIT;
end;

rule "flush start"
  flush = F_WAIT &
  forall p: Port do queue[p].count = 0 end &
  forall m: MissIndex do miss[m].state = M_FREE end &
  forall x: BufferIndex do buffer[x].state != B_RETURN & !(buffer[x].state = B_SENT & buffer[x].rewrite) end
==>
begin
  flush := F_WALK;
  step := 0;
end;

rule "flush step"
  flush = F_WALK & step < 2
==>
begin
  if array_[step].valid & !stays(step) then
    if array_[step].dirty & !freeBuffer() then return; end;
  end;
  evict(step);
  step := step + 1;
  if step = 2 then flush := F_DRAIN; end;
end;

rule "flush done"
  flush = F_DRAIN & forall x: BufferIndex do buffer[x].state = B_FREE | buffer[x].poison end
==>
begin
  for id: Id do
    if bufferIndex(id) = 2 & !poisonedHere(id) then
      assert host[id] = latest[id] "flush done without every update in host memory";
    end;
  end;
  flush := F_IDLE;
  step := 0;
end;

-- write-back, one AW and W pair per buffer entry

ruleset x: BufferIndex do
  rule "write address and data"
    buffer[x].state = B_IDLE & !buffer[x].poison
  ==>
  begin
    assert !aw[x].valid & !b[x].valid "write on a busy AWID";
    aw[x].valid := true;
    aw[x].id := buffer[x].id;
    aw[x].line := buffer[x].line;
    buffer[x].state := B_SENT;
  end;

  rule "write response received"
    b[x].valid
  ==>
  begin
    switch buffer[x].state
    case B_SENT:
      if !b[x].okay & !buffer[x].rewrite then
        latest[buffer[x].id] := host[buffer[x].id];
      end;
      if buffer[x].rewrite then
        buffer[x].rewrite := false;
        buffer[x].state := B_RETURN;
      else
        clearBuffer(x);
      end;
    else
      error "write response in a state that expects none";
    end;
    undefine b[x];
    b[x].valid := false;
  end;
end;

ruleset m: MissIndex do
  rule "read data received"
    r[m].valid
  ==>
  begin
    switch miss[m].state
    case M_READ:
      miss[m].line := r[m].line;
      miss[m].failed := !r[m].okay;
      miss[m].state := M_QUEUED;
    else
      error "read data in a state that expects none";
    end;
    undefine r[m];
    r[m].valid := false;
  end;
end;

-- host memory; a read or write is answered with an error while errors last

ruleset m: MissIndex; okay: boolean do
  rule "host read"
    ar[m].valid & (okay | errorsLeft > 0)
  ==>
  begin
    if !okay then errorsLeft := errorsLeft - 1; end;
    r[m].valid := true;
    r[m].line := host[ar[m].id];
    r[m].okay := okay;
    undefine ar[m];
    ar[m].valid := false;
  end;
end;

ruleset x: BufferIndex; okay: boolean do
  rule "host write"
    aw[x].valid & (okay | errorsLeft > 0)
  ==>
  begin
    if okay then
      host[aw[x].id] := aw[x].line;
    else
      errorsLeft := errorsLeft - 1;
    end;
    b[x].valid := true;
    b[x].okay := okay;
    undefine aw[x];
    aw[x].valid := false;
  end;
end;

-- uncorrectable data in a way, and its release over APB; software may
-- release later or never, which matters only to a dirty line, and without a
-- release every request must still be answered and the flush end

ruleset s: Set; offered: boolean do
  rule "uncorrectable data"
    errorsLeft > 0 & array_[s].valid & (!offered | array_[s].dirty)
  ==>
  begin
    errorsLeft := errorsLeft - 1;
    releaseOffered := offered;
    array_[s].poisoned := true;
    if array_[s].dirty then lost[array_[s].id] := true; end;
  end;
end;

-- a release frees buffer entries only and leaves the lines that stayed;
-- the outside entries matter only to a lost line, so they are released only
-- while one exists
rule "poison release"
  releaseOffered &
  (outsidePoison & (exists id: Id do lost[id] end) | exists x: BufferIndex do buffer[x].state != B_FREE & buffer[x].poison end)
==>
begin
  outsidePoison := false;
  for x: BufferIndex do
    if buffer[x].state != B_FREE then
      if buffer[x].poison then
        latest[buffer[x].id] := host[buffer[x].id];
        lost[buffer[x].id] := false;
        clearBuffer(x);
      end;
    end;
  end;
end;

rule "quiescent"
  left = 0 & flush = F_IDLE &
  forall p: Port do queue[p].count = 0 end &
  forall m: MissIndex do miss[m].state = M_FREE end &
  forall x: BufferIndex do buffer[x].state = B_FREE | buffer[x].poison end
==>
begin
end;

invariant "one home per context"
  forall id: Id do
    (held(id) -> bufferIndex(id) = 2) &
    (bufferIndex(id) != 2 -> !(exists m: MissIndex do
                                 (miss[m].state = M_READ | miss[m].state = M_QUEUED) & miss[m].id = id end)) &
    (held(id) -> !(exists m: MissIndex do
                     (miss[m].state = M_READ | miss[m].state = M_QUEUED) & miss[m].id = id end))
  end;

invariant "home holds the latest update"
  forall id: Id do
    (held(id) -> array_[setOf(id)].line = latest[id]) &
    (!held(id) & bufferIndex(id) = 2 -> host[id] = latest[id])
  end
  &
  forall x: BufferIndex do
    buffer[x].state != B_FREE -> buffer[x].line = latest[buffer[x].id]
  end;

invariant "no refetch while a write-back is outstanding"
  forall m: MissIndex do
    ar[m].valid -> bufferIndex(ar[m].id) = 2
  end;

liveness "every request answered and the flush ended"
  flush = F_IDLE &
  forall p: Port do forall id: Id do answered[p][id] = accepted[p][id] end end;
