-- ids 0 and 1 share set 0 and id 2 is alone in set 1, with one way per set

const
  FIX_LINE_STORE: true;
  FIX_FLUSH_START: true;
  FIX_RESERVATIONS: true;
  FIX_POISON: true;
  FIX_TAG_DOUBLE: true;
  FIX_TAG_WRITE: true;
  FIX_CANCEL_ORDER: true;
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
  UPDATE_WORDS: 2;

type
  Id: 0..2;
  Set: 0..1;
  Word: 0..1;
  Bit: 0..1;
  Port: 0..1;
  Count: 0..REQUESTS;
  MissIndex: 0..1;
  PoolIndex: 0..2;
  DataIndex: 0..1;
  BufferIndex: 0..1;
  StoreIndex: 0..1;
  Stage: 1..3;
  SkidIndex: 0..1;
  Line: array [Word] of Bit;

  Op: enum { LOOKUP, UPDATE, WBINV };
  Kind: enum { PORT, REPLAY, FILL, STEP, TO_ARRAY };
  TagState: enum { TAG_GOOD, TAG_SINGLE, TAG_DOUBLE };
  MissState: enum { M_FREE, M_READ, M_QUEUED, M_FILLING, M_REPLAY, M_READY };
  BufferState: enum { B_FREE, B_IDLE, B_SENT, B_DONE, B_RETURN };
  FlushState: enum { F_IDLE, F_WAIT, F_WALK, F_DRAIN };
  Status: enum { HIT, MISS, FAULT };

  Request: record
    op: Op;
    id: Id;
    word: Word;
    value: Bit;
    port: Port;
    order: Count;
  end;

  Access: record
    valid: boolean;
    kind: Kind;
    request: Request;
    set: Set;
    entry: MissIndex;
    slot: PoolIndex;
    fetched: boolean;
    fromStore: boolean;
    line: Line;
    reserveBuffer: boolean;
    reservePort: boolean;
    reserveData: boolean;
    bufferMatch: boolean;
    bufferIndex: BufferIndex;
    missMatch: boolean;
    missIndex: MissIndex;
    tagRead: TagState;
    cancel: boolean;
  end;

  Way: record
    valid: boolean;
    id: Id;
    dirty: boolean;
    poisoned: boolean;
    line: Line;
  end;

var
  array_: array [Set] of Way;

  tag: array [Set] of TagState;
  host: array [Id] of Line;

  store: array [StoreIndex] of record valid: boolean; id: Id; line: Line; end;
  storeNext: StoreIndex;

  miss: array [MissIndex] of record
    state: MissState;
    id: Id;
    line: Line;
    waiting: array [PoolIndex] of PoolIndex;
    count: 0..3;
    returned: 0..3;
  end;
  fillQueue: array [0..1] of MissIndex;
  fillCount: 0..2;
  fillInFlight: boolean;

  pool: array [PoolIndex] of record valid: boolean; request: Request; end;

  buffer: array [BufferIndex] of record
    state: BufferState;
    id: Id;
    line: Line;
    written: Line;
    rewrite: boolean;
    again: boolean;
    poison: boolean;
  end;

  pipe: array [Stage] of Access;
  hold: array [Set] of 0..2;
  returning: boolean;
  drainedEdge: array [MissIndex] of boolean;

  skid: array [Port] of record
    count: 0..2;
    entry: array [SkidIndex] of Request;
    taken: boolean;
  end;
  left: Count;
  turn: Port;

  flush: FlushState;
  step: 0..2;
  walkAgain: boolean;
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

function isEviction(a: Access): boolean;
begin
  return a.kind = FILL | a.kind = STEP | a.kind = TO_ARRAY | a.request.op = WBINV;
end;

function writesArray(a: Access): boolean;
begin
  return a.kind = FILL | a.kind = STEP | a.kind = TO_ARRAY | a.request.op != LOOKUP;
end;

function readsArray(a: Access): boolean;
begin
  return a.kind = FILL | a.kind = STEP | a.kind = TO_ARRAY | !a.fromStore;
end;

-- idle fields are undefined to keep the state count down

procedure clearAccess(var a: Access);
begin
  undefine a;
  a.valid := false;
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

procedure clearBuffer(b: BufferIndex);
begin
  undefine buffer[b];
  buffer[b].state := B_FREE;
end;

procedure clearPool(p: PoolIndex);
begin
  undefine pool[p];
  pool[p].valid := false;
end;

procedure clearStore(k: StoreIndex);
begin
  undefine store[k];
  store[k].valid := false;
end;

-- occupancy and reservations

function freeMiss(): 0..2;
var n: 0..2;
begin
  n := 0;
  for m: MissIndex do if miss[m].state = M_FREE then n := n + 1; end; end;
  return n;
end;

function freePool(): 0..3;
var n: 0..3;
begin
  n := 0;
  for p: PoolIndex do if !pool[p].valid then n := n + 1; end; end;
  return n;
end;

-- pool entries 0 and 1 hold update data, entry 2 does not
function freeData(): 0..2;
var n: 0..2;
begin
  n := 0;
  for d: DataIndex do if !pool[d].valid then n := n + 1; end; end;
  return n;
end;

function freeBuffer(): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: BufferIndex do if buffer[b].state = B_FREE then n := n + 1; end; end;
  return n;
end;

function poisonedEntries(): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: BufferIndex do
    if buffer[b].state != B_FREE then if buffer[b].poison then n := n + 1; end; end;
  end;
  return n;
end;

function poisonFull(): boolean;
begin
  return outsidePoison | poisonedEntries() >= POISON_LIMIT;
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

function heldBuffer(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: Stage do if pipe[i].valid then if pipe[i].reserveBuffer then n := n + 1; end; end; end;
  return n;
end;

function heldPort(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: Stage do if pipe[i].valid then if pipe[i].reservePort then n := n + 1; end; end; end;
  return n;
end;

function heldData(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: Stage do if pipe[i].valid then if pipe[i].reserveData then n := n + 1; end; end; end;
  return n;
end;

function bufferPinned(b: BufferIndex): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].bufferMatch & pipe[i].bufferIndex = b then return true; end;
    end;
  end;
  return false;
end;

-- an entry whose waiting requests have all been picked is passed by later
-- accesses, which take effect behind its replays; P3 sees it as it was
-- before the pick of the same edge (drainedEdge)
function entryDrained(m: MissIndex): boolean;
begin
  return (miss[m].state = M_REPLAY | miss[m].state = M_READY) & miss[m].count = 0;
end;

-- a port access waits while an access to its id that joins a miss entry is
-- in flight, since it could neither join a drained entry nor pass it
function joining(id: Id): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].missMatch then
        if pipe[i].request.id = id then return true; end;
      end;
    end;
  end;
  return false;
end;

-- a replay pins its own entry too, because it may have to reopen it
function missPinned(m: MissIndex): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].missMatch & pipe[i].missIndex = m then return true; end;
      if pipe[i].kind = REPLAY & pipe[i].entry = m then return true; end;
    end;
  end;
  return false;
end;

function interlocked(s: Set): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].set = s & isEviction(pipe[i]) then return true; end;
    end;
  end;
  return false;
end;

function olderWrite(s: Set): boolean;
begin
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].set = s & writesArray(pipe[i]) then return true; end;
    end;
  end;
  return false;
end;

-- the set of a cancelled access is held while it is in P3 and for two cycles
-- after, until the accesses cancelled with it have joined the miss table
function cancelHeld(s: Set): boolean;
begin
  if pipe[3].valid then
    if pipe[3].cancel & pipe[3].set = s then return true; end;
  end;
  return hold[s] > 0;
end;

-- the access in P3 writes at the end of this cycle
function cycleReserved(): boolean;
begin
  if !pipe[3].valid then return false; end;
  if pipe[3].cancel then
    return pipe[3].tagRead != TAG_GOOD & (FIX_TAG_WRITE | writesArray(pipe[3]));
  end;
  return writesArray(pipe[3]);
end;

function storeHit(id: Id): boolean;
begin
  for k: StoreIndex do
    if store[k].valid then if store[k].id = id then return true; end; end;
  end;
  return false;
end;

function storeLine(id: Id): Line;
var l: Line;
begin
  undefine l;
  for k: StoreIndex do
    if store[k].valid then if store[k].id = id then l := store[k].line; end; end;
  end;
  return l;
end;

-- a line-store match is ignored while an older write to the set is in flight
function storeUsable(id: Id): boolean;
begin
  if !storeHit(id) then return false; end;
  if FIX_LINE_STORE & olderWrite(setOf(id)) then return false; end;
  return true;
end;

procedure storeLoad(id: Id; l: Line);
var done: boolean;
begin
  done := false;
  for k: StoreIndex do
    if store[k].valid then
      if store[k].id = id then store[k].line := l; done := true; end;
    end;
  end;
  if !done then
    store[storeNext].valid := true;
    store[storeNext].id := id;
    store[storeNext].line := l;
    storeNext := 1 - storeNext;
  end;
end;

procedure storeDrop(s: Set);
begin
  for k: StoreIndex do
    if store[k].valid then
      if setOf(store[k].id) = s then clearStore(k); end;
    end;
  end;
end;

-- build an access record for a candidate; eligible is false when it
-- cannot be picked this cycle

procedure prepare(var a: Access; var eligible: boolean);
var s: Set;
begin
  if a.kind = STEP | a.kind = TO_ARRAY then
    s := a.set;
  elsif a.kind = FILL then
    s := setOf(miss[a.entry].id);
  else
    s := setOf(a.request.id);
  end;
  a.set := s;
  eligible := !interlocked(s);
  if FIX_CANCEL_ORDER & cancelHeld(s) then eligible := false; end;

  a.fromStore := false;
  if a.kind = PORT | a.kind = REPLAY then
    if a.request.op = UPDATE & storeUsable(a.request.id) then
      a.fromStore := true;
      a.line := storeLine(a.request.id);
      a.line[a.request.word] := a.request.value;
    end;
  end;

  if readsArray(a) & cycleReserved() then eligible := false; end;

  a.reserveBuffer := false;
  a.reservePort := false;
  a.reserveData := false;
  -- a return needs no entry, because its victim takes the entry that it leaves
  if isEviction(a) & a.kind != TO_ARRAY & (FIX_RESERVATIONS | a.kind = FILL) then
    a.reserveBuffer := true;
    if freeBuffer() <= heldBuffer() then eligible := false; end;
  end;
  if a.kind = PORT then
    if joining(a.request.id) then eligible := false; end;
    a.reservePort := true;
    if freeMiss() <= heldPort() | freePool() <= heldPort() then eligible := false; end;
    if FIX_RESERVATIONS & a.request.op = UPDATE then
      a.reserveData := true;
      if freeData() <= heldData() then eligible := false; end;
    end;
  end;

  a.bufferMatch := false;
  a.missMatch := false;
  if a.kind = PORT | a.kind = REPLAY then
    for b: BufferIndex do
      if buffer[b].state != B_FREE then
        if buffer[b].id = a.request.id then a.bufferMatch := true; a.bufferIndex := b; end;
      end;
    end;
    for m: MissIndex do
      if miss[m].state != M_FREE & (a.kind != REPLAY | m != a.entry) then
        if miss[m].id = a.request.id & !entryDrained(m) then a.missMatch := true; a.missIndex := m; end;
      end;
    end;
  end;

  if readsArray(a) then a.tagRead := tag[s]; else a.tagRead := TAG_GOOD; end;
  a.cancel := false;
  a.valid := true;
end;

-- responses, checked against the latest update in effect order

procedure respond(a: Access; status: Status; l: Line);
var p: Port; id: Id;
begin
  p := a.request.port;
  id := a.request.id;
  assert answered[p][id] < accepted[p][id] "response without request";
  assert a.request.order = answered[p][id] "effect order differs from acceptance order";
  answered[p][id] := answered[p][id] + 1;
  if status != FAULT then
    assert !lost[id] "poisoned context answered without an error";
    if a.request.op = UPDATE then
      latest[id][a.request.word] := a.request.value;
    end;
    if a.request.op != WBINV | status = HIT then
      assert l = latest[id] "response data is not the latest update";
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
  for b: BufferIndex do
    if !placed & buffer[b].state = B_FREE then
      buffer[b].state := B_IDLE;
      buffer[b].id := id;
      buffer[b].line := l;
      buffer[b].rewrite := false;
      buffer[b].again := false;
      buffer[b].poison := poisoned;
      placed := true;
    end;
  end;
  assert placed "dirty victim has no buffer entry";
end;

procedure evictWay(s: Set);
begin
  if stays(s) then return; end;
  if array_[s].valid then
    if array_[s].dirty then
      toBuffer(array_[s].id, array_[s].line, array_[s].poisoned);
    end;
  end;
  clearWay(s);
  storeDrop(s);
end;

procedure wait(a: Access; m: MissIndex);
var placed: boolean;
begin
  assert a.kind != REPLAY "replay had to wait again";
  placed := false;
  if a.request.op = UPDATE then
    for d: DataIndex do
      if !placed & !pool[d].valid then
        pool[d].valid := true;
        pool[d].request := a.request;
        miss[m].waiting[miss[m].count] := d;
        placed := true;
      end;
    end;
    assert placed "update data has no waiting-pool entry";
  else
    for p: PoolIndex do
      if !placed & !pool[2 - p].valid then
        pool[2 - p].valid := true;
        pool[2 - p].request := a.request;
        miss[m].waiting[miss[m].count] := 2 - p;
        placed := true;
      end;
    end;
  end;
  assert placed "waiting pool overflow";
  miss[m].count := miss[m].count + 1;
end;

procedure allocate(a: Access; ready: boolean);
var placed: boolean;
begin
  placed := false;
  for m: MissIndex do
    if !placed & miss[m].state = M_FREE then
      if ready then miss[m].state := M_READY; else miss[m].state := M_READ; end;
      miss[m].id := a.request.id;
      miss[m].count := 0;
      wait(a, m);
      placed := true;
    end;
  end;
  assert placed "miss table overflow";
end;

-- a replay that is cancelled or reopens its entry goes back to the head of
-- its list, behind the replays of the list returned since the last pick
procedure putBack(a: Access);
var m: MissIndex;
begin
  m := a.entry;
  assert miss[m].count < 3 "waiting pool overflow";
  for i: PoolIndex do
    if 2 - i > miss[m].returned & 2 - i <= miss[m].count then
      miss[m].waiting[2 - i] := miss[m].waiting[1 - i];
    end;
  end;
  miss[m].waiting[miss[m].returned] := a.slot;
  miss[m].count := miss[m].count + 1;
  miss[m].returned := miss[m].returned + 1;
end;

-- a WBINV replayed ahead of this replay dropped the context; the entry
-- reads host memory again
procedure reopen(a: Access);
begin
  if miss[a.entry].state = M_REPLAY | miss[a.entry].state = M_READY then
    miss[a.entry].state := M_READ;
  end;
  putBack(a);
end;

-- a cancelled port access joins the entry of its id, else takes an entry
-- that is ready at once and fetches nothing
procedure park(a: Access);
var found: boolean; m: MissIndex;
begin
  found := false;
  for m2: MissIndex do
    if miss[m2].state != M_FREE then
      if miss[m2].id = a.request.id then
        if !drainedEdge[m2] then
          found := true; m := m2;
        elsif a.missMatch then
          if a.missIndex = m2 then found := true; m := m2; end;
        end;
      end;
    end;
  end;
  if found then wait(a, m); else allocate(a, true); end;
end;

function listed(m: MissIndex; p: PoolIndex): boolean;
begin
  for i: PoolIndex do
    if i < miss[m].count then if miss[m].waiting[i] = p then return true; end; end;
  end;
  return false;
end;

-- end of P3

procedure retire(a: Access; var reopened: boolean);
var s: Set; id: Id; hit: boolean; l: Line; m: MissIndex; status: Status; found: boolean; b: BufferIndex;
begin
  s := a.set;
  reopened := false;

  if a.cancel then
    if a.tagRead = TAG_SINGLE then tag[s] := TAG_GOOD; end;
    switch a.kind
    case PORT:
      park(a);
    case REPLAY:
      putBack(a);
    case FILL:
      fillInFlight := false;
      miss[a.entry].state := M_QUEUED;
    case STEP:
      walkAgain := true;
    case TO_ARRAY:
      returning := false;
    end;
    return;
  end;

  -- without the fix a fill whose victim stays is cancelled and keeps the
  -- head of the queue, and with one way per set it meets that victim again
  if a.kind = FILL & !FIX_KEPT_SET & a.tagRead != TAG_DOUBLE & stays(s) then
    fillInFlight := false;
    miss[a.entry].state := M_QUEUED;
    return;
  end;

  if a.kind = FILL then
    m := a.entry;
    fillInFlight := false;
    if fillCount = 2 then
      fillQueue[0] := fillQueue[1];
      undefine fillQueue[1];
    else
      undefine fillQueue[0];
    end;
    fillCount := fillCount - 1;
    -- a fill whose victim stays puts its line in the buffer entry that it
    -- reserved, and its waiting requests are answered from there
    if a.tagRead != TAG_DOUBLE then
      if stays(s) then
        toBuffer(miss[m].id, miss[m].line, false);
      else
        evictWay(s);
        array_[s].valid := true;
        array_[s].id := miss[m].id;
        array_[s].dirty := false;
        array_[s].poisoned := false;
        array_[s].line := miss[m].line;
      end;
    end;
    miss[m].state := M_REPLAY;
    undefine miss[m].line;
    return;
  end;

  if a.kind = STEP then
    if a.tagRead != TAG_DOUBLE then evictWay(s); end;
    return;
  end;

  -- a return writes the line that it read from its entry at the pick, and a
  -- dirty victim takes that entry; into a set with a two-bit tag error or a
  -- victim that stays the entry is written back instead
  if a.kind = TO_ARRAY then
    returning := false;
    b := a.bufferIndex;
    if a.tagRead = TAG_DOUBLE | FIX_KEPT_SET & stays(s) then
      buffer[b].state := B_IDLE;
      return;
    end;

    -- without the fix the return is cancelled and offered again
    if stays(s) then return; end;

    id := buffer[b].id;
    clearBuffer(b);
    evictWay(s);
    array_[s].valid := true;
    array_[s].id := id;
    array_[s].dirty := true;
    array_[s].poisoned := false;
    array_[s].line := a.line;
    return;
  end;

  id := a.request.id;
  undefine l;

  -- pending miss first; an entry parked by a cancel after this access's P0
  -- is seen only by the second compare of an allocation, and a drained
  -- entry only by an access that matched it at its pick
  found := false;
  for m2: MissIndex do
    if miss[m2].state != M_FREE & (a.kind != REPLAY | m2 != a.entry) then
      if miss[m2].id = id then
        if miss[m2].state != M_READY & !drainedEdge[m2] then
          found := true; m := m2;
        elsif a.missMatch then
          if a.missIndex = m2 then found := true; m := m2; end;
        end;
      end;
    end;
  end;
  if found then wait(a, m); return; end;

  if a.tagRead = TAG_DOUBLE then respond(a, FAULT, l); return; end;

  for b: BufferIndex do
    if !found & buffer[b].state != B_FREE then
      if buffer[b].id = id then
        found := true;
        if buffer[b].poison then
          respond(a, FAULT, l);
        elsif a.request.op = UPDATE then
          buffer[b].line[a.request.word] := a.request.value;
          if buffer[b].state = B_SENT then buffer[b].rewrite := true; end;
          if buffer[b].state = B_DONE then buffer[b].state := B_RETURN; end;
          respond(a, HIT, buffer[b].line);
        else
          -- a WBINV of a marked entry sends it again rather than back to the array
          if a.request.op = WBINV & (buffer[b].rewrite | buffer[b].state = B_RETURN) then
            buffer[b].again := true;
          end;
          respond(a, HIT, buffer[b].line);
        end;
      end;
    end;
  end;
  if found then return; end;

  status := HIT;
  if a.kind = REPLAY then
    if a.fetched then status := MISS; end;
  end;

  if a.fromStore then
    assert array_[s].valid "update from the line store to an empty way";
    assert array_[s].id = id "update from the line store to another context";
    array_[s].dirty := true;
    array_[s].poisoned := false;
    array_[s].line := a.line;
    lost[id] := false;
    storeLoad(id, a.line);
    respond(a, status, a.line);
    return;
  end;

  hit := false;
  if array_[s].valid then hit := array_[s].id = id; end;

  if !hit then
    for m2: MissIndex do
      if miss[m2].state != M_FREE & a.kind != REPLAY then
        if miss[m2].id = id & !drainedEdge[m2] then found := true; m := m2; end;
      end;
    end;
    if found then
      wait(a, m);
    elsif a.request.op = WBINV then
      respond(a, MISS, l);
    elsif a.kind = REPLAY then
      reopen(a);
      reopened := true;
    else
      allocate(a, false);
    end;
    return;
  end;

  if array_[s].poisoned then
    if a.request.op = WBINV then evictWay(s); end;
    respond(a, FAULT, l);
    return;
  end;

  switch a.request.op
  case LOOKUP:
    storeLoad(id, array_[s].line);
    respond(a, status, array_[s].line);
  case UPDATE:
    array_[s].line[a.request.word] := a.request.value;
    array_[s].dirty := true;
    storeLoad(id, array_[s].line);
    respond(a, status, array_[s].line);
  case WBINV:
    l := array_[s].line;
    evictWay(s);
    respond(a, status, l);
  end;
end;

-- one clock edge

procedure pick(var a: Access);
var c: Access; ok: boolean; p: Port; m: MissIndex; replaying: boolean; offered: boolean;
begin
  clearAccess(a);
  offered := false;

  replaying := false;
  for m2: MissIndex do
    if (miss[m2].state = M_REPLAY | miss[m2].state = M_READY) & miss[m2].count > 0 then
      replaying := true;
      undefine c;
      c.kind := REPLAY;
      c.entry := m2;
      c.fetched := miss[m2].state = M_REPLAY;
      c.request := pool[miss[m2].waiting[0]].request;
      prepare(c, ok);
      if ok & !a.valid then
        a := c;
        a.slot := miss[m2].waiting[0];
        miss[m2].returned := 0;
        for i: 0..1 do
          if i + 1 < miss[m2].count then miss[m2].waiting[i] := miss[m2].waiting[i + 1]; end;
        end;
        undefine miss[m2].waiting[miss[m2].count - 1];
        miss[m2].count := miss[m2].count - 1;
      end;
    end;
  end;
  if a.valid then return; end;

  -- a context marked in the buffer goes back to the array ahead of the fill
  -- queue, one at a time, once no access in P1 to P3 pins its entry
  if !replaying & !returning then
    for b: BufferIndex do
      if !offered & buffer[b].state = B_RETURN & !buffer[b].again & !bufferPinned(b) then
        undefine c;
        c.kind := TO_ARRAY;
        c.request.op := UPDATE;
        c.request.id := buffer[b].id;
        c.set := setOf(buffer[b].id);
        prepare(c, ok);
        c.bufferMatch := true;
        c.bufferIndex := b;
        c.line := buffer[b].line;
        if ok then
          a := c;
          returning := true;
        end;
        offered := true;
      end;
    end;
  end;
  if a.valid then return; end;

  -- the fill queue keeps its head until the fill leaves P3 uncancelled
  if !replaying & !offered & fillCount > 0 & !fillInFlight then
    undefine c;
    c.kind := FILL;
    c.entry := fillQueue[0];
    prepare(c, ok);
    if ok then
      a := c;
      miss[fillQueue[0]].state := M_FILLING;
      fillInFlight := true;
      return;
    end;
  end;

  if flush = F_WALK & step < 2 then
    undefine c;
    c.kind := STEP;
    c.set := step;
    prepare(c, ok);
    if ok then
      a := c;
      step := step + 1;
      return;
    end;
  end;

  -- requests accepted before a flush are still picked while it waits
  for i: Port do
    if i = 0 then p := turn; else p := 1 - turn; end;
    if !a.valid & skid[p].count > 0 then
      undefine c;
      c.kind := PORT;
      c.request := skid[p].entry[0];
      prepare(c, ok);
      if ok then
        a := c;
        if skid[p].count = 2 then skid[p].entry[0] := skid[p].entry[1]; end;
        undefine skid[p].entry[skid[p].count - 1];
        skid[p].count := skid[p].count - 1;
        turn := 1 - p;
      end;
    end;
  end;
end;

-- port work that the walk must wait for
function portWorkLeft(): boolean;
begin
  for p: Port do
    if skid[p].count > 0 then return true; end;
  end;
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].kind = PORT | pipe[i].kind = REPLAY then return true; end;
    end;
  end;
  return false;
end;

function stepInFlight(): boolean;
begin
  for i: Stage do
    if pipe[i].valid then if pipe[i].kind = STEP then return true; end; end;
  end;
  return false;
end;

function bufferDrained(): boolean;
begin
  for b: BufferIndex do
    if buffer[b].state != B_FREE then
      if !(FIX_POISON & buffer[b].poison) then return false; end;
    end;
  end;
  return true;
end;

procedure flushDone();
var exempt: boolean;
begin
  for id: Id do
    exempt := tag[setOf(id)] = TAG_DOUBLE | poisonedHere(id);
    for b: BufferIndex do
      if buffer[b].state != B_FREE then if buffer[b].id = id then exempt := true; end; end;
    end;
    if !exempt then
      assert host[id] = latest[id] "flush done without every update in host memory";
    end;
  end;
  for s: Set do
    if array_[s].valid & tag[s] != TAG_DOUBLE & !array_[s].poisoned then
      assert !array_[s].dirty "flush done with a dirty context";
    end;
  end;
end;

procedure freeEntries();
begin
  for b: BufferIndex do
    if buffer[b].state = B_DONE & !bufferPinned(b) then
      if buffer[b].poison then
        latest[buffer[b].id] := host[buffer[b].id];
        lost[buffer[b].id] := false;
      end;
      clearBuffer(b);
    end;
  end;
  for m: MissIndex do
    if (miss[m].state = M_REPLAY | miss[m].state = M_READY) & miss[m].count = 0 & !missPinned(m) then
      clearMiss(m);
    end;
  end;
end;

procedure clock();
var next: Access; start: boolean; drained: boolean; fresh: boolean;
    cancelled: boolean; cancelSet: Set; reopened: boolean; reopenedEntry: MissIndex;
begin
  -- flush conditions are judged on this cycle's state
  start := false;
  if flush = F_WAIT then
    start := freeMiss() = 2 & freePool() = 3 & !returning;
    for b: BufferIndex do
      if buffer[b].state = B_RETURN | (buffer[b].state = B_SENT & buffer[b].rewrite) then start := false; end;
    end;
    if FIX_FLUSH_START & portWorkLeft() then start := false; end;
  end;
  drained := flush = F_DRAIN & !stepInFlight() & bufferDrained();
  for m: MissIndex do drainedEdge[m] := entryDrained(m); end;

  pick(next);

  if next.valid & readsArray(next) & pipe[3].valid then
    assert !(pipe[3].cancel & pipe[3].tagRead != TAG_GOOD) "array read and tag correction on one edge";
  end;

  cancelled := false;
  undefine cancelSet;
  reopened := false;
  undefine reopenedEntry;
  if pipe[3].valid then
    if pipe[3].cancel then cancelled := true; cancelSet := pipe[3].set; end;
    retire(pipe[3], reopened);
    if reopened then reopenedEntry := pipe[3].entry; end;
    if pipe[3].kind = REPLAY & !pipe[3].cancel then
      if !listed(pipe[3].entry, pipe[3].slot) then clearPool(pipe[3].slot); end;
    end;
  end;

  -- P2: a bad tag cancels the access, a double error only without the fix
  fresh := false;
  pipe[3] := pipe[2];
  if pipe[3].valid then
    if pipe[3].tagRead = TAG_SINGLE | (pipe[3].tagRead = TAG_DOUBLE & !FIX_TAG_DOUBLE) then
      fresh := !pipe[3].cancel;
      pipe[3].cancel := true;
    end;
  end;
  pipe[2] := pipe[1];
  pipe[1] := next;

  -- a cancel also squashes the younger accesses of its set, so that they
  -- are replayed behind it
  if FIX_CANCEL_ORDER & fresh then
    for i: 1..2 do
      if pipe[i].valid then
        if pipe[i].set = pipe[3].set then pipe[i].cancel := true; end;
      end;
    end;
  end;

  -- a replay that reopened its entry discards the later replays of its list
  -- in flight, which go back to the list in their order
  if reopened then
    for j: 0..2 do
      if pipe[3 - j].valid then
        if pipe[3 - j].kind = REPLAY & pipe[3 - j].entry = reopenedEntry then
          putBack(pipe[3 - j]);
          clearAccess(pipe[3 - j]);
        end;
      end;
    end;
  end;

  for s: Set do
    if hold[s] > 0 then hold[s] := hold[s] - 1; end;
  end;
  if cancelled then hold[cancelSet] := 2; end;

  freeEntries();
  for p: Port do skid[p].taken := false; end;

  -- a cancelled step is covered by walking all sets again
  if start then flush := F_WALK; step := 0; walkAgain := false; end;
  if flush = F_WALK & step = 2 & !stepInFlight() then
    if walkAgain then
      step := 0;
      walkAgain := false;
    else
      flush := F_DRAIN;
    end;
  end;
  if drained then flushDone(); flush := F_IDLE; step := 0; end;
  undefine drainedEdge;
end;

startstate "reset"
begin
  for s: Set do clearWay(s); tag[s] := TAG_GOOD; end;
  array_[0].valid := true;
  array_[0].id := 0;
  array_[0].dirty := false;
  array_[0].poisoned := false;
  array_[0].line[0] := 0;
  array_[0].line[1] := 0;
  array_[1].valid := true;
  array_[1].id := 2;
  array_[1].dirty := false;
  array_[1].poisoned := false;
  array_[1].line[0] := 0;
  array_[1].line[1] := 0;
  for id: Id do
    for w: Word do host[id][w] := 0; latest[id][w] := 0; end;
    lost[id] := false;
  end;
  for k: StoreIndex do clearStore(k); end;
  store[0].valid := true;
  store[0].id := 0;
  store[0].line := array_[0].line;
  storeNext := 1;
  for m: MissIndex do clearMiss(m); end;
  undefine fillQueue;
  fillCount := 0;
  fillInFlight := false;
  for p: PoolIndex do clearPool(p); end;
  for b: BufferIndex do clearBuffer(b); end;
  for i: Stage do clearAccess(pipe[i]); end;
  for s: Set do hold[s] := 0; end;
  returning := false;
  undefine drainedEdge;
  for p: Port do
    undefine skid[p];
    skid[p].count := 0;
    skid[p].taken := false;
    for id: Id do accepted[p][id] := 0; answered[p][id] := 0; end;
  end;
  turn := 0;
  left := REQUESTS;
  flush := F_IDLE;
  step := 0;
  walkAgain := false;
  flushesLeft := FLUSHES;
  errorsLeft := ERRORS;
  outsidePoison := POISON_FULL_AT_RESET;
  releaseOffered := false;
end;

rule "clock"
  true
==>
begin
  clock();
end;

-- request ports, one handshake per port and edge; ready falls on the
-- flush request and stays low until the flush ends

-- an update inverts one word of the context as it stands at acceptance,
-- so that a lost update shows in the data
ruleset p: Port; id: Id; op: Op; w: Word do
  rule "request"
    skid[p].count < 2 & !skid[p].taken & left > 0 & flush = F_IDLE & (op = UPDATE & w < UPDATE_WORDS | w = 0)
  ==>
  var n: SkidIndex;
  begin
    n := skid[p].count;
    skid[p].entry[n].op := op;
    skid[p].entry[n].id := id;
    if op = UPDATE then
      skid[p].entry[n].word := w;
      skid[p].entry[n].value := 1 - latest[id][w];
    end;
    skid[p].entry[n].port := p;
    skid[p].entry[n].order := accepted[p][id];
    skid[p].count := n + 1;
    skid[p].taken := true;
    accepted[p][id] := accepted[p][id] + 1;
    left := left - 1;
  end;
end;

-- host memory

ruleset m: MissIndex do
  rule "read response"
    miss[m].state = M_READ & fillCount < 2
  ==>
  begin
    miss[m].state := M_QUEUED;
    miss[m].line := host[miss[m].id];
    fillQueue[fillCount] := m;
    fillCount := fillCount + 1;
  end;
end;

ruleset b: BufferIndex do
  rule "write address and data"
    buffer[b].state = B_IDLE & !buffer[b].poison
  ==>
  begin
    buffer[b].state := B_SENT;
    buffer[b].written := buffer[b].line;
  end;

  rule "write again"
    buffer[b].state = B_RETURN & buffer[b].again & !bufferPinned(b)
  ==>
  begin
    buffer[b].again := false;
    buffer[b].state := B_IDLE;
  end;

  rule "write response"
    buffer[b].state = B_SENT
  ==>
  begin
    host[buffer[b].id] := buffer[b].written;
    undefine buffer[b].written;
    if buffer[b].rewrite then
      buffer[b].rewrite := false;
      buffer[b].state := B_RETURN;
    elsif bufferPinned(b) then
      buffer[b].state := B_DONE;
    else
      clearBuffer(b);
    end;
  end;
end;

-- registers: flush, poison release, and errors from the array

rule "flush"
  flushesLeft > 0 & flush = F_IDLE
==>
begin
  flushesLeft := flushesLeft - 1;
  flush := F_WAIT;
end;

-- a release frees buffer entries only and leaves the lines that stayed;
-- the outside entries matter only to a lost line, so they are released only
-- while one exists
rule "poison release"
  FIX_POISON & releaseOffered & (outsidePoison & (exists id: Id do lost[id] end) | exists b: BufferIndex do buffer[b].state != B_FREE & buffer[b].poison end)
==>
begin
  outsidePoison := false;
  for b: BufferIndex do
    if buffer[b].state != B_FREE then
      if buffer[b].poison then buffer[b].state := B_DONE; end;
    end;
  end;
  freeEntries();
end;

-- software may release the poisoned entries later or never, which matters
-- only to a dirty line; without a release every request must still be
-- answered and the flush end
ruleset s: Set; offered: boolean do
  rule "uncorrectable data"
    errorsLeft > 0 & array_[s].valid & (!offered | FIX_POISON & array_[s].dirty)
  ==>
  begin
    errorsLeft := errorsLeft - 1;
    releaseOffered := offered;
    array_[s].poisoned := true;
    if array_[s].dirty then lost[array_[s].id] := true; end;
  end;

end;

ruleset s: Set do
  rule "single tag error"
    errorsLeft > 0 & tag[s] = TAG_GOOD
  ==>
  begin
    errorsLeft := errorsLeft - 1;
    tag[s] := TAG_SINGLE;
  end;

  rule "double tag error"
    errorsLeft > 0 & tag[s] = TAG_GOOD
  ==>
  begin
    errorsLeft := errorsLeft - 1;
    tag[s] := TAG_DOUBLE;
  end;
end;

-- properties

invariant "one home per context"
  forall id: Id do
    (array_[setOf(id)].valid & array_[setOf(id)].id = id) ->
      !(exists b: BufferIndex do buffer[b].state != B_FREE & buffer[b].id = id end) &
      !(exists m: MissIndex do
          miss[m].state != M_FREE & miss[m].state != M_REPLAY & miss[m].state != M_READY & miss[m].id = id end)
  end
  &
  forall id: Id do
    !(exists b: BufferIndex do buffer[b].state != B_FREE & buffer[b].id = id &
        exists m: MissIndex do
          miss[m].state != M_FREE & miss[m].state != M_REPLAY & miss[m].state != M_READY & miss[m].id = id
        end end)
  end;

invariant "home holds the latest update"
  forall id: Id do
    (array_[setOf(id)].valid & array_[setOf(id)].id = id) ->
      array_[setOf(id)].line = latest[id]
  end
  &
  forall b: BufferIndex do
    buffer[b].state != B_FREE -> buffer[b].line = latest[buffer[b].id]
  end
  &
  forall id: Id do
    (!(array_[setOf(id)].valid & array_[setOf(id)].id = id) &
     !(exists b: BufferIndex do buffer[b].state != B_FREE & buffer[b].id = id end)) ->
      host[id] = latest[id]
  end;

invariant "line store current"
  forall k: StoreIndex do
    store[k].valid ->
      (array_[setOf(store[k].id)].valid & array_[setOf(store[k].id)].id = store[k].id &
       array_[setOf(store[k].id)].line = store[k].line)
  end;

liveness "every request answered and the flush ended"
  flush = F_IDLE &
  forall p: Port do forall id: Id do answered[p][id] = accepted[p][id] end end;
