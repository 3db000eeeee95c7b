-- Miss, fill and replay messages

const
  RAYS : 3;
  WORDS : 3;
  ENTRIES : 3;
  SETS : 1;
  WAYS : 2;
  LINES : 4;
  BLOCKS : 2;
  BUFFER : 2;
  REQUESTS : LINES + BLOCKS;
  INVALIDATION : 1;

  -- One makes every read wait for its AR handshake. With zero a read
  -- reaches the L1 at its allocation, which keeps the state count down.
  HANDSHAKE : 0;

  -- Replays of the triangle at the turn, counted from the turn reaching
  -- it, above which the run fails.
  REPLAY_BOUND : 4;

  -- Zero is the protocol as specified. Every other value breaks one rule
  -- on purpose, and model.mk expects the named failure.
  MUTANT : 0;

type
  ray_t : scalarset(RAYS);
  word_t : scalarset(WORDS);
  entry_t : scalarset(ENTRIES);
  way_t : 0..WAYS-1;
  set_t : 0..SETS-1;
  line_t : 0..LINES-1;
  request_index_t : 0..REQUESTS-1;
  version_t : 0..1;
  word_count_t : 0..WORDS;
  queue_index_t : 0..WORDS-1;
  buffer_index_t : 0..BUFFER-1;
  buffer_count_t : 0..BUFFER;
  replay_count_t : 0..REPLAY_BOUND+1;

  request_r : record
    triangle : boolean;
    line : line_t;
  end;

  ray_state_t : enum { ray_idle, ray_busy, ray_done, ray_lost };
  ray_r : record
    state : ray_state_t;
    request : request_r;
    late : boolean;
  end;

  -- tag, valid and poison, with the line data as a version
  way_r : record
    valid : boolean;
    line : line_t;
    poison : boolean;
    data_line : line_t;
    data_version : version_t;
  end;

  entry_state_t : enum { entry_free, entry_requested, entry_outstanding, entry_returned, entry_filled };
  entry_r : record
    state : entry_state_t;
    line : line_t;
    way : way_t;
  end;

  word_state_t : enum { word_free, word_listed, word_waiting, word_replaying };
  word_r : record
    state : word_state_t;
    ray : ray_t;
    entry : entry_t;
  end;

  -- AR held by the L1, and R beats on the link, one of each per ARID
  read_r : record
    valid : boolean;
    line : line_t;
    version : version_t;
  end;

  beat_r : record
    valid : boolean;
    line : line_t;
    version : version_t;
    poisoned : boolean;
  end;

  fill_r : record
    entry : entry_t;
    line : line_t;
    version : version_t;
    poisoned : boolean;
  end;

  invalidation_t : enum { inv_idle, inv_pending };

var
  rays : array[ray_t] of ray_r;
  ways : array[set_t] of array[way_t] of way_r;
  entries : array[entry_t] of entry_r;
  words : array[word_t] of word_r;
  waiting : array[queue_index_t] of word_t;
  waiting_count : word_count_t;
  l1_reads : array[entry_t] of read_r;
  link : array[entry_t] of beat_r;
  buffer : array[buffer_index_t] of fill_r;
  buffer_count : buffer_count_t;
  invalidation : invalidation_t;
  invalidated : boolean;
  memory_version : version_t;
  reset_done : boolean;
  stray_sent : boolean;
  stray_early : boolean;
  turn_valid : boolean;
  turn : word_t;
  turn_replays : replay_count_t;
  held : boolean;
  held_set : set_t;
  held_way : way_t;

-- Address helpers

function SetOf(line : line_t) : set_t;
begin
  return line % SETS;
end;

function RequestOf(index : request_index_t) : request_r;
var request : request_r;
begin
  if index < LINES then
    request.triangle := false;
    request.line := index;
  else
    request.triangle := true;
    request.line := 2 * (index - LINES);
  end;
  return request;
end;

-- Table queries

function Present(line : line_t) : boolean;
begin
  return exists w : way_t do ways[SetOf(line)][w].valid & ways[SetOf(line)][w].line = line end;
end;

function WayOf(line : line_t) : way_t;
begin
  for w : way_t do
    if ways[SetOf(line)][w].valid & ways[SetOf(line)][w].line = line then
      return w;
    end;
  end;
  error "way asked for a line that is not present";
end;

-- A way is pinned while a filled entry names it, and while it is held for
-- the triangle at the turn
function Pinned(s : set_t; w : way_t) : boolean;
begin
  return (held & held_set = s & held_way = w)
         | exists e : entry_t do
             entries[e].state = entry_filled & SetOf(entries[e].line) = s & entries[e].way = w
           end;
end;

function CamHit(line : line_t) : boolean;
begin
  return exists e : entry_t do entries[e].state != entry_free & entries[e].line = line end;
end;

function CamEntry(line : line_t) : entry_t;
begin
  for e : entry_t do
    if entries[e].state != entry_free & entries[e].line = line then
      return e;
    end;
  end;
  error "CAM entry asked for without a hit";
end;

function FreeEntryExists() : boolean;
begin
  return exists e : entry_t do entries[e].state = entry_free end;
end;

function AnyFreeEntry() : entry_t;
begin
  for e : entry_t do
    if entries[e].state = entry_free then
      return e;
    end;
  end;
  error "no free entry";
end;

function ListEmpty(e : entry_t) : boolean;
begin
  return forall w : word_t do !(words[w].state = word_listed & words[w].entry = e) end;
end;

function FreeWordExists() : boolean;
begin
  return exists w : word_t do words[w].state = word_free end;
end;

function FreeWordCount() : word_count_t;
var count : word_count_t;
begin
  count := 0;
  for w : word_t do
    if words[w].state = word_free then
      count := count + 1;
    end;
  end;
  return count;
end;

function NewWord() : word_t;
begin
  for w : word_t do
    if words[w].state = word_free then
      return w;
    end;
  end;
  error "park overflow";
end;

function Drained() : boolean;
begin
  return buffer_count = 0
         & forall e : entry_t do entries[e].state = entry_free end
         & forall w : word_t do words[w].state = word_free end;
end;

-- Messages from the unit

procedure SendRead(e : entry_t; line : line_t);
begin
  assert !l1_reads[e].valid & !link[e].valid "ARID reused while its read is outstanding";
  l1_reads[e].valid := true;
  l1_reads[e].line := line;
  l1_reads[e].version := memory_version;
end;

procedure Respond(r : ray_t);
var request : request_r;
var line : line_t;
var way : way_r;
begin
  assert rays[r].state = ray_busy "answer for a request that is not waiting";
  assert forall w : word_t do words[w].state = word_free | words[w].ray != r end
    "request answered while it holds a park word";
  request := rays[r].request;
  for half : 0..1 do
    if half = 0 | request.triangle then
      line := request.line + half;
      way := ways[SetOf(line)][WayOf(line)];
      assert way.data_line = line "answer carries another line";
      assert !rays[r].late | way.data_version = 1 "answer carries data from before the invalidation";
    end;
  end;
  rays[r].state := ray_done;
  undefine rays[r].request;
  undefine rays[r].late;
end;

-- Park and MSHR bookkeeping

procedure FreeWord(w : word_t);
begin
  undefine words[w];
  words[w].state := word_free;
end;

procedure PopHead();
begin
  for i : queue_index_t do
    if i + 1 < waiting_count then
      waiting[i] := waiting[i + 1];
    end;
  end;
  waiting_count := waiting_count - 1;
  undefine waiting[waiting_count];
end;

procedure PushWaiting(w : word_t);
begin
  assert waiting_count < WORDS "waiting list overflow";
  waiting[waiting_count] := w;
  waiting_count := waiting_count + 1;
  undefine words[w].entry;
  words[w].state := word_waiting;
end;

procedure Allocate(e : entry_t; line : line_t);
begin
  entries[e].line := line;
  undefine entries[e].way;
  if HANDSHAKE = 0 then
    entries[e].state := entry_outstanding;
    SendRead(e, line);
  else
    entries[e].state := entry_requested;
  end;
end;

procedure FreeEntry(e : entry_t);
begin
  assert entries[e].state = entry_filled "entry freed before its fill";
  undefine entries[e];
  entries[e].state := entry_free;
end;

-- Park a request on its first missing line
procedure Place(w : word_t; line : line_t; head : boolean);
var e : entry_t;
begin
  if CamHit(line) then
    e := CamEntry(line);
    words[w].state := word_listed;
    words[w].entry := e;
  elsif (waiting_count = 0 | head) & FreeEntryExists() then
    e := AnyFreeEntry();
    Allocate(e, line);
    words[w].state := word_listed;
    words[w].entry := e;
  elsif MUTANT = 3 then
    -- without a waiting list the word keeps no entry, and nothing replays it
    words[w].state := word_waiting;
    undefine words[w].entry;
  else
    assert !head "waiting-list head found no entry";
    PushWaiting(w);
  end;
end;

function AllPresent(r : ray_t) : boolean;
begin
  return Present(rays[r].request.line)
         & (!rays[r].request.triangle | Present(rays[r].request.line + 1));
end;

-- Park a request that missed, on its first missing line
procedure Miss(r : ray_t; word : word_t; head : boolean; fresh : boolean);
var request : request_r;
var first : line_t;
var second : line_t;
var extra : word_t;
begin
  request := rays[r].request;
  first := request.line;
  if request.triangle then
    second := request.line + 1;
  end;
  if head then
    PopHead();
  end;

  if !Present(first) then
    Place(word, first, head);
    if request.triangle & !Present(second) then
      if MUTANT = 5 & fresh then
        extra := NewWord();
        words[extra].ray := r;
        Place(extra, second, false);
      elsif !CamHit(second) & waiting_count = 0 & FreeEntryExists() then
        Allocate(AnyFreeEntry(), second);
      end;
    end;
  else
    Place(word, second, head);
  end;
end;

procedure ClearTurn();
begin
  turn_valid := false;
  undefine turn;
  turn_replays := 0;
  held := false;
  undefine held_set;
  undefine held_way;
end;

-- Replay of a parked request. The turn reaches a triangle at its first
-- replay while it rests on none.
procedure Replay(w : word_t; head : boolean);
var r : ray_t;
var line : line_t;
var at_turn : boolean;
begin
  r := words[w].ray;
  if !turn_valid & rays[r].request.triangle then
    turn_valid := true;
    turn := w;
    turn_replays := 0;
  end;
  at_turn := turn_valid & turn = w;
  if at_turn & turn_replays <= REPLAY_BOUND then
    turn_replays := turn_replays + 1;
  end;

  if AllPresent(r) then
    FreeWord(w);
    if head then
      PopHead();
    end;
    Respond(r);
    if at_turn then
      ClearTurn();
    end;
  else
    -- hold the line found by the triangle at the turn
    line := rays[r].request.line;
    if MUTANT != 7 & at_turn & (Present(line) | Present(line + 1)) then
      if !Present(line) then
        line := line + 1;
      end;
      held := true;
      held_set := SetOf(line);
      held_way := WayOf(line);
    end;
    Miss(r, w, head, false);
  end;
end;

procedure Reset();
begin
  for r : ray_t do
    undefine rays[r];
    rays[r].state := ray_idle;
  end;
  for s : set_t do
    for w : way_t do
      undefine ways[s][w];
      ways[s][w].valid := false;
      ways[s][w].poison := false;
    end;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := entry_free;
    undefine l1_reads[e];
    l1_reads[e].valid := false;
    undefine link[e];
    link[e].valid := false;
  end;
  for w : word_t do
    undefine words[w];
    words[w].state := word_free;
  end;
  undefine waiting;
  waiting_count := 0;
  undefine buffer;
  buffer_count := 0;
  invalidation := inv_idle;
  invalidated := false;
  memory_version := 0;
  reset_done := false;
  stray_sent := false;
  stray_early := false;
  ClearTurn();
end;

-- Idle rays are alike, so only the first one is offered
function FirstIdle(r : ray_t) : boolean;
begin
  for x : ray_t do
    if rays[x].state = ray_idle then
      return x = r;
    end;
  end;
  return false;
end;

startstate
begin
  Reset();
end;

-- Scheduler

ruleset r : ray_t; request : request_index_t do
  rule "request"
    FirstIdle(r) & FreeWordExists() & invalidation = inv_idle
    & (MUTANT != 5 | FreeWordCount() >= 2)
  ==>
  var w : word_t;
  begin
    rays[r].state := ray_busy;
    rays[r].request := RequestOf(request);
    rays[r].late := invalidated;
    if AllPresent(r) then
      Respond(r);
    else
      w := NewWord();
      words[w].ray := r;
      Miss(r, w, false, true);
    end;
  end;
end;

-- AR handshake
ruleset e : entry_t do
  rule "AR"
    entries[e].state = entry_requested
  ==>
    SendRead(e, entries[e].line);
    entries[e].state := entry_outstanding;
  end;
end;

-- L1: any outstanding read returns, in any order, OKAY or an error
ruleset e : entry_t; poisoned : boolean do
  rule "L1 answers"
    l1_reads[e].valid & !link[e].valid
  ==>
    link[e].valid := true;
    link[e].line := l1_reads[e].line;
    link[e].version := l1_reads[e].version;
    link[e].poisoned := poisoned;
    undefine l1_reads[e];
    l1_reads[e].valid := false;
  end;
end;

-- R channel: a beat for an outstanding read enters the fill buffer, any
-- other beat is dropped and counted
procedure TakeBeat(e : entry_t; beat : beat_r);
begin
  if entries[e].state = entry_outstanding
     | (MUTANT = 2 & entries[e].state != entry_free)
     | (MUTANT = 6 & entries[e].state = entry_requested) then
    buffer[buffer_count].entry := e;
    buffer[buffer_count].line := beat.line;
    buffer[buffer_count].version := beat.version;
    buffer[buffer_count].poisoned := beat.poisoned;
    buffer_count := buffer_count + 1;
    entries[e].state := entry_returned;
  end;
end;

ruleset e : entry_t do
  rule "R beat"
    link[e].valid & buffer_count < BUFFER
  ==>
    TakeBeat(e, link[e]);
    undefine link[e];
    link[e].valid := false;
  end;
end;

-- L1: one beat whose ID has no outstanding read, possibly one whose AR has
-- not been handshaken yet. Such a beat arriving while its ID is outstanding
-- cannot be told from the answer, so it is not offered.
ruleset e : entry_t do
  rule "stray beat"
    !stray_sent & entries[e].state != entry_outstanding & !link[e].valid
    & buffer_count < BUFFER
  ==>
  var beat : beat_r;
  begin
    beat.valid := true;
    beat.line := 0;
    beat.version := 0;
    beat.poisoned := false;
    stray_early := entries[e].state = entry_requested;
    TakeBeat(e, beat);
    stray_sent := true;
  end;
end;

-- Fill: the head of the fill buffer takes an unpinned way of its set
ruleset victim : way_t do
  rule "fill"
    buffer_count > 0
    & !Pinned(SetOf(entries[buffer[0].entry].line), victim)
  ==>
  var e : entry_t;
  var line : line_t;
  var s : set_t;
  begin
    e := buffer[0].entry;
    assert entries[e].state = entry_returned "fill for an entry that has not returned";
    line := entries[e].line;
    s := SetOf(line);
    assert !Present(line) "line filled while it is present";
    ways[s][victim].valid := true;
    ways[s][victim].line := line;
    ways[s][victim].poison := buffer[0].poisoned;
    ways[s][victim].data_line := buffer[0].line;
    ways[s][victim].data_version := buffer[0].version;
    entries[e].state := entry_filled;
    entries[e].way := victim;
    if ListEmpty(e) then
      FreeEntry(e);
    end;
    for i : buffer_index_t do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;
end;

-- Replays
ruleset w : word_t do
  rule "replay"
    words[w].state = word_listed & entries[words[w].entry].state = entry_filled
  ==>
  var e : entry_t;
  begin
    e := words[w].entry;
    undefine words[w].entry;
    words[w].state := word_replaying;
    if ListEmpty(e) then
      FreeEntry(e);
    end;
    Replay(w, false);
  end;
end;

rule "replay waiting-list head"
  waiting_count > 0 & FreeEntryExists()
==>
  Replay(waiting[0], true);
end;

-- Register port: invalidation
rule "invalidate"
  INVALIDATION = 1 & invalidation = inv_idle & !invalidated
==>
  invalidation := inv_pending;
  memory_version := 1;
end;

rule "invalidation done"
  invalidation = inv_pending
  & (Drained() | MUTANT = 4)
==>
  for x : set_t do
    for y : way_t do
      ways[x][y].valid := false;
      ways[x][y].poison := false;
      undefine ways[x][y].line;
      undefine ways[x][y].data_line;
      undefine ways[x][y].data_version;
    end;
  end;
  invalidation := inv_idle;
  invalidated := true;
end;

-- Core reset, which also resets the AXI link
rule "reset"
  !reset_done
==>
  for r : ray_t do
    if rays[r].state = ray_busy then
      undefine rays[r];
      rays[r].state := ray_lost;
    end;
  end;
  for x : set_t do
    for y : way_t do
      undefine ways[x][y];
      ways[x][y].valid := false;
      ways[x][y].poison := false;
    end;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := entry_free;
    if MUTANT != 1 then
      undefine l1_reads[e];
      l1_reads[e].valid := false;
      undefine link[e];
      link[e].valid := false;
    end;
  end;
  for w : word_t do
    undefine words[w];
    words[w].state := word_free;
  end;
  undefine waiting;
  waiting_count := 0;
  undefine buffer;
  buffer_count := 0;
  if invalidation = inv_pending then
    invalidation := inv_idle;
    invalidated := true;
  end;
  ClearTurn();
  reset_done := true;
end;

-- Start again once every ray is answered or lost and the unit is idle
rule "restart"
  forall r : ray_t do rays[r].state = ray_done | rays[r].state = ray_lost end
  & Drained() & invalidation = inv_idle
  & forall e : entry_t do !l1_reads[e].valid & !link[e].valid end
==>
  Reset();
end;

-- Properties

invariant "line in two ways"
  forall s : set_t do forall a : way_t do forall b : way_t do
    a = b | !ways[s][a].valid | !ways[s][b].valid | ways[s][a].line != ways[s][b].line
  end end end;

invariant "line in two entries"
  forall a : entry_t do forall b : entry_t do
    a = b | entries[a].state = entry_free | entries[b].state = entry_free
    | entries[a].line != entries[b].line
  end end;

invariant "waiter on a free entry"
  forall w : word_t do
    words[w].state != word_listed | entries[words[w].entry].state != entry_free
  end;

invariant "waiting list out of step with the park"
  MUTANT = 3 | forall w : word_t do
    (words[w].state = word_waiting) = exists i : queue_index_t do i < waiting_count & waiting[i] = w end
  end;

invariant "park word of a request that is not waiting"
  forall w : word_t do
    words[w].state = word_free | rays[words[w].ray].state = ray_busy
  end;

invariant "read on the link for an entry that expects none"
  forall e : entry_t do
    (!l1_reads[e].valid & !link[e].valid) | entries[e].state = entry_outstanding
  end;

invariant "held way lost its line"
  !held | (turn_valid & words[turn].state != word_free
           & ways[held_set][held_way].valid
           & (ways[held_set][held_way].line = rays[words[turn].ray].request.line
              | ways[held_set][held_way].line = rays[words[turn].ray].request.line + 1));

invariant "triangle at the turn replays without bound"
  turn_replays <= REPLAY_BOUND;

invariant "fill buffer out of step with the entries"
  forall i : buffer_index_t do
    i >= buffer_count | entries[buffer[i].entry].state = entry_returned
  end;

-- Scenarios that the run must reach

cover "fill waits for an unpinned way"
  buffer_count > 0 & forall w : way_t do Pinned(SetOf(entries[buffer[0].entry].line), w) end;

cover "request on the waiting list"
  waiting_count > 0;

cover "stray beat dropped"
  stray_sent;

cover "beat dropped before its AR handshake"
  HANDSHAKE = 0 | stray_early;

cover "way held for the triangle at the turn"
  held;

cover "poisoned line held"
  exists s : set_t do exists w : way_t do ways[s][w].valid & ways[s][w].poison end end;

cover "reset with a read outstanding"
  reset_done & exists r : ray_t do rays[r].state = ray_lost end;

cover "request accepted after an invalidation"
  INVALIDATION = 0 | exists r : ray_t do rays[r].state = ray_busy & rays[r].late end;
