-- Lookup pipeline, cycle by cycle

const
  RAYS : 4;
  WORDS : 3;
  ENTRIES : 3;
  SETS : 1;
  WAYS : 2;
  LINES : 4;
  BLOCKS : 2;
  BUFFER : 2;
  REQUESTS : LINES + BLOCKS;
  ERROR_RESPONSES : 1;
  INVALIDATION : 0;

  -- Slots taken by a node, two from three to six children per cycle and
  -- three with two.
  NODE_SLOTS : 2;

  -- Replays of the triangle at the turn, counted from the turn reaching
  -- it, above which the run fails.
  REPLAY_BOUND : 4;

  -- Arrival of the turn at a parked triangle: 0 at the first replay granted
  -- while the turn has none, 1 before any replay, 2 after any edge.
  TURN_ARRIVAL : 0;

  -- At 1 sched_ready may be held low in any cycle, which includes every
  -- hold that CONFIG.SERIAL_MISS makes.
  FREE_HOLD : 0;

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
  frame_t : 0..NODE_SLOTS-1;
  replay_count_t : 0..REPLAY_BOUND+1;

  request_r : record
    triangle : boolean;
    line : line_t;
  end;

  ray_state_t : enum { ray_idle, ray_busy, ray_done };
  ray_r : record
    state : ray_state_t;
    request : request_r;
    late : boolean;
  end;

  tag_r : record
    valid : boolean;
    line : line_t;
    poison : boolean;
  end;

  data_r : record
    line : line_t;
    version : version_t;
  end;

  entry_state_t : enum { entry_free, entry_outstanding, entry_returned, entry_filling, entry_filled };
  entry_r : record
    state : entry_state_t;
    line : line_t;
    way : way_t;
    version : version_t;
  end;

  word_state_t : enum { word_free, word_listed, word_waiting, word_replaying };
  word_r : record
    state : word_state_t;
    ray : ray_t;
    entry : entry_t;
  end;

  beat_r : record
    entry : entry_t;
    version : version_t;
    poisoned : boolean;
  end;

  op_kind_t : enum { op_none, op_lookup, op_fill };
  op_r : record
    kind : op_kind_t;
    ray : ray_t;
    odd : boolean;
    replay : boolean;
    at_turn : boolean;
    has_word : boolean;
    word : word_t;
    head : boolean;
    hit : boolean;
    way : way_t;
    poison : boolean;
    cam_hit : boolean;
    cam_entry : entry_t;
    even_hit : boolean;
    even_good : boolean;
    entry : entry_t;
    line : line_t;
    version : version_t;
    poisoned : boolean;
  end;

  slot_t : enum { slot_odd, slot_scheduler, slot_fill, slot_replay, slot_stall, slot_empty };
  invalidation_t : enum { inv_unused, inv_pending, inv_done };

var
  rays : array[ray_t] of ray_r;
  tags : array[set_t] of array[way_t] of tag_r;
  data : array[set_t] of array[way_t] of data_r;
  entries : array[entry_t] of entry_r;
  words : array[word_t] of word_r;
  waiting : array[queue_index_t] of word_t;
  waiting_count : word_count_t;
  head_busy : boolean;
  replay_pending : boolean;
  replay_word : word_t;
  read_chosen : boolean;
  read_word : word_t;
  frame_wait : frame_t;
  buffer : array[buffer_index_t] of beat_r;
  buffer_count : buffer_count_t;
  stage0 : op_r;
  stage1 : op_r;
  stage2 : op_r;
  sched_ready : boolean;
  slot_owner : slot_t;
  invalidation : invalidation_t;
  memory_version : version_t;
  turn_valid : boolean;
  turn : word_t;
  turn_replays : replay_count_t;
  held : boolean;
  held_set : set_t;
  held_way : way_t;

  -- rule inputs, undefined between steps
  in_ray : ray_t;
  in_beat_entry : entry_t;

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

function LineOf(op : op_r) : line_t;
begin
  if op.odd then
    return rays[op.ray].request.line + 1;
  end;
  return rays[op.ray].request.line;
end;

function IsTriangle(op : op_r) : boolean;
begin
  return rays[op.ray].request.triangle;
end;

function EmptyOp() : op_r;
var op : op_r;
begin
  undefine op;
  op.kind := op_none;
  return op;
end;

-- Table queries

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

function ListEmpty(e : entry_t) : boolean;
begin
  return forall w : word_t do !(words[w].state = word_listed & words[w].entry = e) end;
end;

function FreeWords() : word_count_t;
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

function NeedsWordIn0(op : op_r) : boolean;
begin
  return op.kind = op_lookup & !op.has_word & !op.odd;
end;

function NeedsWordIn1(op : op_r) : boolean;
begin
  return op.kind = op_lookup & !op.has_word;
end;

-- New requests accepted and not yet decided, one per ray
function InFlight() : word_count_t;
var count : word_count_t;
begin
  count := 0;
  if NeedsWordIn0(stage0) then
    count := count + 1;
  end;
  if NeedsWordIn1(stage1) then
    count := count + 1;
  end;
  return count;
end;

-- A way is pinned while a filling or filled entry names it, and while it
-- is held for the triangle at the turn
function Pinned(s : set_t; w : way_t) : boolean;
begin
  return (held & held_set = s & held_way = w)
         | exists e : entry_t do
             (entries[e].state = entry_filling | entries[e].state = entry_filled)
             & SetOf(entries[e].line) = s & entries[e].way = w
           end;
end;

function UnpinnedWay(s : set_t) : boolean;
begin
  return exists w : way_t do !Pinned(s, w) end;
end;

-- Turn and hold

function ParkedTriangle(w : word_t) : boolean;
begin
  return words[w].state != word_free & rays[words[w].ray].request.triangle;
end;

-- A replay is at the turn when its word is at the turn at its grant
function AtTurn(op : op_r) : boolean;
begin
  if MUTANT = 12 then
    return op.kind = op_lookup & op.replay & turn_valid & op.word = turn;
  end;
  return op.kind = op_lookup & op.at_turn;
end;

function InBlock(op : op_r; s : set_t) : boolean;
begin
  return SetOf(rays[op.ray].request.line) = s | SetOf(rays[op.ray].request.line + 1) = s;
end;

-- A replay of the triangle at the turn between its edge 0 and the edge 2 of
-- its odd line keeps fills to its two sets out of the slot
function FillHeldBack(s : set_t) : boolean;
begin
  return (AtTurn(stage0) & InBlock(stage0, s)) | (AtTurn(stage1) & InBlock(stage1, s));
end;

function FillWants() : boolean;
begin
  if buffer_count = 0 then
    return false;
  end;
  if MUTANT != 11 & FillHeldBack(SetOf(entries[buffer[0].entry].line)) then
    return false;
  end;
  if MUTANT = 1 then
    return true;
  end;
  return UnpinnedWay(SetOf(entries[buffer[0].entry].line));
end;

function WordReady(w : word_t) : boolean;
begin
  return words[w].state = word_listed & entries[words[w].entry].state = entry_filled;
end;

function HeadReady() : boolean;
begin
  return waiting_count > 0 & !head_busy & FreeEntryExists();
end;

function ReplayReady() : boolean;
begin
  return HeadReady() | exists w : word_t do WordReady(w) end;
end;

function OddPending() : boolean;
begin
  return stage0.kind = op_lookup & !stage0.odd & IsTriangle(stage0);
end;

-- Owner of the slot at the coming edge
function SlotOwner() : slot_t;
begin
  if OddPending() then
    return slot_odd;
  end;
  if sched_ready then
    return slot_scheduler;
  end;
  if FillWants() then
    if UnpinnedWay(SetOf(entries[buffer[0].entry].line)) then
      return slot_fill;
    end;
    return slot_stall;
  end;
  if replay_pending & frame_wait = 0 then
    return slot_replay;
  end;
  return slot_empty;
end;

function LookupsIn01() : word_count_t;
begin
  return (stage0.kind = op_lookup ? 1 : 0) + (stage1.kind = op_lookup ? 1 : 0);
end;

-- Answer with a data check

procedure Answer(r : ray_t; good : boolean);
begin
  assert rays[r].state = ray_busy "request answered twice";
  assert forall w : word_t do words[w].state = word_free | words[w].ray != r end
    "request answered while it holds another park word";
  assert good "answer carries another line or stale data";
  rays[r].state := ray_done;
  undefine rays[r].request;
  undefine rays[r].late;
end;

function DataGood(r : ray_t; line : line_t; way : way_t) : boolean;
var d : data_r;
begin
  d := data[SetOf(line)][way];
  if isundefined(d.line) then
    return false;
  end;
  return d.line = line & (!rays[r].late | d.version = 1);
end;

-- Park words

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

procedure ListOn(w : word_t; e : entry_t);
begin
  words[w].state := word_listed;
  words[w].entry := e;
end;

procedure Allocate(e : entry_t; line : line_t);
begin
  entries[e].state := entry_outstanding;
  entries[e].line := line;
  entries[e].version := memory_version;
  undefine entries[e].way;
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

procedure FreeEntry(e : entry_t);
begin
  assert entries[e].state != entry_free "entry freed twice";
  undefine entries[e];
  entries[e].state := entry_free;
end;

-- Park word for a new request
function NewWord() : word_t;
begin
  for w : word_t do
    if words[w].state = word_free then
      return w;
    end;
  end;
  error "park overflow";
end;

-- Miss decision at edge 2 for the first missing line of a lookup
procedure Place(var op : op_r; line : line_t);
var w : word_t;
var e : entry_t;
var merge : boolean;
begin
  if op.has_word then
    w := op.word;
  else
    w := NewWord();
    words[w].ray := op.ray;
    words[w].state := word_replaying;
    op.has_word := true;
    op.word := w;
  end;

  -- pick merge, allocate or wait
  if MUTANT = 6 & op.head then
    merge := false;
  else
    merge := op.cam_hit;
    if merge then
      e := op.cam_entry;
    end;
  end;

  if merge then
    assert entries[e].state != entry_filled "waiter joins a filled entry";
    ListOn(w, e);
  elsif (waiting_count = 0 | op.head) & FreeEntryExists() then
    e := AnyFreeEntry();
    Allocate(e, line);
    ListOn(w, e);
  else
    assert !op.head "waiting-list head found no entry";
    PushWaiting(w);
  end;

  if op.head then
    PopHead();
    head_busy := false;
    op.head := false;
  end;
end;

-- Miss decision for the second missing line of a triangle
procedure PlaceSecond(op : op_r; line : line_t);
var e : entry_t;
begin
  if !op.cam_hit & waiting_count = 0 & FreeEntryExists() then
    e := AnyFreeEntry();
    Allocate(e, line);
  end;
end;

-- Lookup decision at edge 2
procedure Decide(var op : op_r);
var line : line_t;
var first_missing : boolean;
var leaves : boolean;
begin
  line := LineOf(op);

  if op.hit then
    leaves := !IsTriangle(op) | (op.odd & op.even_hit);
    if leaves & op.has_word then
      FreeWord(op.word);
      op.has_word := false;
      undefine op.word;
    end;
    if leaves & op.head then
      PopHead();
      head_busy := false;
      op.head := false;
    end;
    return;
  end;

  first_missing := !op.odd | op.even_hit;
  if MUTANT = 2 & op.odd & !op.even_hit then
    op.has_word := false;
    undefine op.word;
    first_missing := true;
  end;
  if first_missing then
    Place(op, line);
  else
    PlaceSecond(op, line);
  end;
end;

-- Hand the word of an even line to its odd line
procedure TakeWord(var odd : op_r; even : op_r);
begin
  odd.has_word := even.has_word;
  odd.head := even.head;
  if even.has_word then
    odd.word := even.word;
  else
    undefine odd.word;
  end;
end;

-- Replay choice

function Replayable(w : word_t) : boolean;
begin
  return WordReady(w) | (HeadReady() & waiting[0] = w);
end;

-- The park is read at every edge at which a replay is ready and none is
-- held. Where more than one word could be read, the word is chosen in a
-- step of its own before the edge.
function ReadDue() : boolean;
begin
  return !replay_pending & ReplayReady();
end;

function ReadChoice() : boolean;
var count : word_count_t;
begin
  count := 0;
  for w : word_t do
    if Replayable(w) then
      count := count + 1;
    end;
  end;
  return count > 1;
end;

function EdgeOk() : boolean;
begin
  return read_chosen | !ReadDue() | !ReadChoice();
end;

-- One clock edge
procedure Clock(owner : slot_t; accept : boolean; request : request_index_t;
                victim : way_t; beat : boolean; beat_error : boolean;
                start_invalidation : boolean; hold : boolean);
var old0 : op_r;
var old1 : op_r;
var old2 : op_r;
var next0 : op_r;
var next1 : op_r;
var next2 : op_r;
var line : line_t;
var s : set_t;
var e : entry_t;
var w : word_t;
var good : boolean;
var drained : boolean;
var beat_taken : boolean;
var early_cam_hit : boolean;
var early_cam_entry : entry_t;
var fill_wanted : boolean;
var pending_before : boolean;
var invalidation_before : invalidation_t;
var free_before : word_count_t;
var flight_before : word_count_t;
var lookups_before : word_count_t;
var frame_next : frame_t;
var frame_triangle : boolean;
var replay_next : boolean;
var incoming : request_r;
var read : boolean;
var turn_stays : boolean;
begin
  old0 := stage0;
  old1 := stage1;
  old2 := stage2;
  next0 := EmptyOp();
  next1 := EmptyOp();
  next2 := EmptyOp();

  -- values before the edge
  read := read_chosen;
  if !read_chosen & ReadDue() then
    read := true;
    for x : word_t do
      if Replayable(x) then
        read_word := x;
      end;
    end;
  end;
  fill_wanted := FillWants();
  pending_before := replay_pending;
  invalidation_before := invalidation;
  free_before := FreeWords();
  flight_before := InFlight();
  lookups_before := LookupsIn01();
  turn_stays := !turn_valid | ParkedTriangle(turn);
  if owner = slot_fill then
    assert !Pinned(SetOf(entries[buffer[0].entry].line), victim) "victim is pinned";
  end;

  beat_taken := beat & (entries[in_beat_entry].state = entry_outstanding
                        | (MUTANT = 8 & entries[in_beat_entry].state != entry_free));

  -- CAM compare in the cycle before edge 1
  if old0.kind = op_lookup then
    early_cam_hit := CamHit(LineOf(old0));
    if early_cam_hit then
      early_cam_entry := CamEntry(LineOf(old0));
    end;
  end;

  drained := old0.kind = op_none & old1.kind = op_none & old2.kind = op_none
             & buffer_count = 0 & FreeWords() = WORDS
             & forall x : entry_t do entries[x].state = entry_free end;

  -- frame of the request or replay that takes this slot
  if (owner = slot_scheduler & accept) | owner = slot_replay then
    if owner = slot_scheduler then
      incoming := RequestOf(request);
      frame_triangle := incoming.triangle;
    else
      frame_triangle := rays[words[replay_word].ray].request.triangle;
    end;
    frame_next := frame_triangle ? 1 : NODE_SLOTS - 1;
  elsif frame_wait != 0 then
    frame_next := frame_wait - 1;
  else
    frame_next := 0;
  end;

  -- edge 3: data read or write
  if old2.kind = op_fill then
    line := old2.line;
    data[SetOf(line)][old2.way].line := line;
    data[SetOf(line)][old2.way].version := old2.version;
  elsif old2.kind = op_lookup & old2.hit then
    line := LineOf(old2);
    good := DataGood(old2.ray, line, old2.way);
    if !IsTriangle(old2) then
      Answer(old2.ray, good);
    elsif !old2.odd then
      -- the odd line is deciding at this edge and takes the result
      old1.even_good := good;
    elsif old2.even_hit then
      Answer(old2.ray, good & old2.even_good);
    end;
  end;

  -- edge 2: decision
  if old1.kind = op_lookup then
    if old1.odd then
      assert old2.kind = op_lookup & old2.ray = old1.ray & !old2.odd "odd line without its even line";
      old1.even_hit := old2.hit;
      TakeWord(old1, old2);
      if !old2.hit then
        old1.even_good := false;
      end;

      -- hold the line found by the triangle at the turn
      if MUTANT != 10 & AtTurn(old1) & old1.hit != old2.hit then
        held := true;
        if old1.hit then
          held_set := SetOf(LineOf(old1));
          held_way := old1.way;
        else
          held_set := SetOf(LineOf(old2));
          held_way := old2.way;
        end;
      end;
    end;
    Decide(old1);
    next2 := old1;
    undefine next2.cam_hit;
    undefine next2.cam_entry;
  elsif old1.kind = op_fill then
    e := old1.entry;
    if ListEmpty(e) then
      FreeEntry(e);
    end;
    next2 := old1;
  end;

  -- The compare also sees the entry that the decision above allocated for
  -- its line, as if it were made after this edge.
  if MUTANT != 4 & old0.kind = op_lookup & !early_cam_hit then
    early_cam_hit := CamHit(LineOf(old0));
    if early_cam_hit then
      early_cam_entry := CamEntry(LineOf(old0));
    end;
  end;

  -- edge 1: tag read or write
  if old0.kind = op_lookup then
    next1 := old0;
    if next1.odd then
      TakeWord(next1, old1);
    end;
    line := LineOf(old0);
    s := SetOf(line);
    next1.hit := false;
    for x : way_t do
      if tags[s][x].valid & tags[s][x].line = line then
        next1.hit := true;
        next1.way := x;
        next1.poison := tags[s][x].poison;
      end;
    end;
    next1.cam_hit := early_cam_hit;
    if early_cam_hit then
      next1.cam_entry := early_cam_entry;
    end;
  elsif old0.kind = op_fill then
    next1 := old0;
    e := old0.entry;
    line := old0.line;
    s := SetOf(line);
    tags[s][old0.way].valid := true;
    tags[s][old0.way].line := line;
    tags[s][old0.way].poison := old0.poisoned;
    if entries[e].state = entry_filling then
      entries[e].state := entry_filled;
    end;
  end;

  -- edge 0: slot
  switch owner
  case slot_odd:
    next0 := old0;
    next0.odd := true;
    undefine next0.hit;
    undefine next0.way;
    undefine next0.poison;
  case slot_scheduler:
    if accept then
      rays[in_ray].state := ray_busy;
      rays[in_ray].request := RequestOf(request);
      rays[in_ray].late := invalidation = inv_done;
      next0.kind := op_lookup;
      next0.ray := in_ray;
      next0.odd := false;
      if MUTANT = 12 then
        next0.replay := false;
      end;
      next0.at_turn := false;
      next0.has_word := false;
      next0.head := false;
    end;
  case slot_fill:
    e := buffer[0].entry;
    if MUTANT = 5 then
      entries[e].state := entry_filled;
    else
      entries[e].state := entry_filling;
    end;
    entries[e].way := victim;
    next0.kind := op_fill;
    next0.entry := e;
    next0.line := entries[e].line;
    next0.way := victim;
    next0.version := buffer[0].version;
    next0.poisoned := buffer[0].poisoned;
    for i : buffer_index_t do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  case slot_replay:
    w := replay_word;
    replay_pending := false;
    undefine replay_word;
    next0.kind := op_lookup;
    next0.ray := words[w].ray;
    next0.odd := false;
    if MUTANT = 12 then
      next0.replay := true;
    end;
    if TURN_ARRIVAL = 0 & !turn_valid & ParkedTriangle(w) then
      turn_valid := true;
      turn := w;
      turn_replays := 0;
    end;
    next0.at_turn := turn_valid & w = turn;
    if next0.at_turn & turn_replays <= REPLAY_BOUND then
      turn_replays := turn_replays + 1;
    end;
    next0.has_word := true;
    next0.word := w;
    if words[w].state = word_waiting then
      next0.head := true;
      head_busy := true;
    else
      next0.head := false;
      e := words[w].entry;
      words[w].state := word_replaying;
      undefine words[w].entry;
      if ListEmpty(e) then
        FreeEntry(e);
      end;
    end;
  case slot_stall:
  case slot_empty:
  end;

  -- park read one cycle ahead of the replay
  if read then
    replay_pending := true;
    replay_word := read_word;
    if words[read_word].state = word_waiting then
      head_busy := true;
    end;
    read_chosen := false;
    undefine read_word;
  end;

  -- R channel
  if beat then
    assert buffer_count < BUFFER "beat taken with axi_rready low";
    e := in_beat_entry;
    if beat_taken then
      buffer[buffer_count].entry := e;
      buffer[buffer_count].version := entries[e].version;
      buffer[buffer_count].poisoned := beat_error;
      buffer_count := buffer_count + 1;
      entries[e].state := entry_returned;
    end;
  end;

  -- invalidation
  if invalidation = inv_pending & !hold
     & (drained | (MUTANT = 7 & old0.kind = op_none & old1.kind = op_none & old2.kind = op_none)) then
    for x : set_t do
      for y : way_t do
        tags[x][y].valid := false;
        tags[x][y].poison := false;
        undefine tags[x][y].line;
        undefine data[x][y];
      end;
    end;
    invalidation := inv_done;
  end;
  if start_invalidation then
    invalidation := inv_pending;
    memory_version := 1;
  end;

  stage0 := next0;
  stage1 := next1;
  stage2 := next2;
  frame_wait := frame_next;

  -- The turn leaves a word one edge after its triangle has gone, and the
  -- hold goes with the triangle.
  if turn_valid & !turn_stays then
    turn_valid := false;
    undefine turn;
    turn_replays := 0;
  end;
  if held & !(turn_valid & words[turn].state != word_free) then
    held := false;
    undefine held_set;
    undefine held_way;
  end;

  -- sched_ready from the values before the edge and the grants at it
  replay_next := read | (pending_before & owner != slot_replay);
  sched_ready := (frame_next = 0 | MUTANT = 9)
                 & !(fill_wanted & owner != slot_fill) & !replay_next
                 & invalidation_before != inv_pending & !start_invalidation;
  if MUTANT = 2 then
    -- the odd line may take a word too
    sched_ready := sched_ready & free_before >= lookups_before + 3;
  elsif MUTANT = 3 then
    sched_ready := sched_ready & free_before >= flight_before;
  else
    sched_ready := sched_ready & free_before > flight_before;
  end;
  slot_owner := SlotOwner();
end;

-- Rule guards

function VictimOk(owner : slot_t; victim : way_t) : boolean;
begin
  if owner = slot_fill then
    return !Pinned(SetOf(entries[buffer[0].entry].line), victim);
  end;
  return victim = 0;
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

-- A beat for an ID without an outstanding read is offered only with OKAY
function BeatOk(e : entry_t; beat_error : boolean) : boolean;
begin
  return buffer_count < BUFFER & (entries[e].state = entry_outstanding | !beat_error)
         & (ERROR_RESPONSES = 1 | !beat_error);
end;

function InvOk(start : boolean) : boolean;
begin
  return !start | (INVALIDATION = 1 & invalidation = inv_unused);
end;

-- The clear may wait any number of cycles once the unit has drained
function HoldOk(hold : boolean) : boolean;
begin
  return !hold | invalidation = inv_pending;
end;

procedure Reset();
begin
  for r : ray_t do
    undefine rays[r];
    rays[r].state := ray_idle;
  end;
  for s : set_t do
    for w : way_t do
      undefine tags[s][w];
      tags[s][w].valid := false;
      tags[s][w].poison := false;
      undefine data[s][w];
    end;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := entry_free;
  end;
  for w : word_t do
    undefine words[w];
    words[w].state := word_free;
  end;
  undefine waiting;
  waiting_count := 0;
  head_busy := false;
  replay_pending := false;
  undefine replay_word;
  frame_wait := 0;
  undefine buffer;
  buffer_count := 0;
  stage0 := EmptyOp();
  stage1 := EmptyOp();
  stage2 := EmptyOp();
  sched_ready := true;
  slot_owner := slot_scheduler;
  invalidation := inv_unused;
  memory_version := 0;
  undefine in_ray;
  read_chosen := false;
  undefine read_word;
  undefine in_beat_entry;
  turn_valid := false;
  undefine turn;
  turn_replays := 0;
  held := false;
  undefine held_set;
  undefine held_way;
end;

startstate
begin
  Reset();
end;

-- Start again once every ray is answered and the unit is idle
rule "restart"
  forall r : ray_t do rays[r].state = ray_done end
  & stage0.kind = op_none & stage1.kind = op_none & stage2.kind = op_none
  & buffer_count = 0 & invalidation != inv_pending
  & forall e : entry_t do entries[e].state = entry_free end
==>
  Reset();
end;

-- Word that the park reads at the coming edge
ruleset w : word_t do
  rule "choose the word to read"
    !read_chosen & ReadDue() & ReadChoice() & Replayable(w)
  ==>
    read_chosen := true;
    read_word := w;
  end;
end;

-- The turn moves on by one word a cycle until it reaches a parked triangle.
-- An arrival between two replays of a triangle changes nothing before the
-- second of them, so arrivals just before a grant cover every order of the
-- words.
ruleset w : word_t do
  rule "turn reaches a parked triangle"
    !turn_valid & ParkedTriangle(w)
    & (TURN_ARRIVAL = 2 | (TURN_ARRIVAL = 1 & slot_owner = slot_replay & replay_word = w))
  ==>
    turn_valid := true;
    turn := w;
    turn_replays := 0;
    slot_owner := SlotOwner();
  end;
end;

-- The scheduler may be held back in any cycle. Lowering the register
-- between edges stands for a hold made at the edge before.
rule "sched_ready held low"
  FREE_HOLD = 1 & sched_ready
==>
  sched_ready := false;
  slot_owner := SlotOwner();
end;

-- Steps without an R beat
ruleset start : boolean do

  ruleset victim : way_t; hold : boolean do
    rule "cycle"
      slot_owner != slot_replay & VictimOk(slot_owner, victim) & InvOk(start) & HoldOk(hold)
      & EdgeOk()
    ==>
      Clock(slot_owner, false, 0, victim, false, false, start, hold);
    end;
  end;

  ruleset r : ray_t; request : request_index_t do
    rule "accept"
      slot_owner = slot_scheduler & FirstIdle(r) & InvOk(start) & EdgeOk()
    ==>
      in_ray := r;
      Clock(slot_scheduler, true, request, 0, false, false, start, false);
      undefine in_ray;
    end;
  end;

  rule "replay"
    slot_owner = slot_replay & InvOk(start) & EdgeOk()
  ==>
    Clock(slot_replay, false, 0, 0, false, false, start, false);
  end;

end;

-- Steps with an R beat
ruleset start : boolean; beat_entry : entry_t; beat_error : boolean do

  ruleset victim : way_t; hold : boolean do
    rule "cycle, beat"
      slot_owner != slot_replay & VictimOk(slot_owner, victim) & InvOk(start) & HoldOk(hold)
      & BeatOk(beat_entry, beat_error) & EdgeOk()
    ==>
      in_beat_entry := beat_entry;
      Clock(slot_owner, false, 0, victim, true, beat_error, start, hold);
      undefine in_beat_entry;
    end;
  end;

  ruleset r : ray_t; request : request_index_t do
    rule "accept, beat"
      slot_owner = slot_scheduler & FirstIdle(r) & InvOk(start) & BeatOk(beat_entry, beat_error)
      & EdgeOk()
    ==>
      in_ray := r;
      in_beat_entry := beat_entry;
      Clock(slot_scheduler, true, request, 0, true, beat_error, start, false);
      undefine in_ray;
      undefine in_beat_entry;
    end;
  end;

  rule "replay, beat"
    slot_owner = slot_replay & InvOk(start) & BeatOk(beat_entry, beat_error) & EdgeOk()
  ==>
    in_beat_entry := beat_entry;
    Clock(slot_replay, false, 0, 0, true, beat_error, start, false);
    undefine in_beat_entry;
  end;

end;

-- Properties

invariant "line in two ways"
  forall s : set_t do forall a : way_t do forall b : way_t do
    a = b | !tags[s][a].valid | !tags[s][b].valid | tags[s][a].line != tags[s][b].line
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
  forall w : word_t do
    (words[w].state = word_waiting) = exists i : queue_index_t do i < waiting_count & waiting[i] = w end
  end;

invariant "park word of an idle ray"
  forall w : word_t do
    words[w].state = word_free | rays[words[w].ray].state = ray_busy
  end;

invariant "park credit"
  FreeWords() >= InFlight();

invariant "held way without a triangle at the turn"
  !held | (turn_valid & ParkedTriangle(turn));

invariant "held way lost its line"
  !held | (tags[held_set][held_way].valid
           & (tags[held_set][held_way].line = rays[words[turn].ray].request.line
              | tags[held_set][held_way].line = rays[words[turn].ray].request.line + 1));

invariant "triangle at the turn replays without bound"
  turn_replays <= REPLAY_BOUND;

invariant "fill buffer out of step with the entries"
  forall i : buffer_index_t do
    i >= buffer_count | entries[buffer[i].entry].state = entry_returned
  end;

-- Scenarios that every run must reach; a cover that a configuration cannot
-- reach is written to hold there trivially

cover "fill waits for an unpinned way"
  ENTRIES <= WAYS
  | buffer_count > 0 & !UnpinnedWay(SetOf(entries[buffer[0].entry].line));

cover "park full"
  FreeWords() = 0;

cover "request on the waiting list"
  LINES <= ENTRIES | waiting_count > 0;

cover "waiting-list head replays into an existing entry"
  LINES <= ENTRIES | WORDS < 3
  | stage1.kind = op_lookup & stage1.head & !stage1.hit & CamHit(LineOf(stage1));

cover "lookup one slot ahead of the fill of its line"
  stage1.kind = op_lookup & !stage1.hit & stage0.kind = op_fill & stage0.line = LineOf(stage1);

cover "triangle parks on its odd line"
  stage2.kind = op_lookup & stage2.odd & stage2.even_hit & !stage2.hit;

cover "poisoned hit"
  ERROR_RESPONSES = 0 | stage2.kind = op_lookup & stage2.hit & stage2.poison;

cover "request accepted after an invalidation"
  INVALIDATION = 0 | exists r : ray_t do rays[r].state = ray_busy & rays[r].late end;

cover "fill in the slot after a node"
  stage0.kind = op_fill & stage1.kind = op_lookup & !IsTriangle(stage1);

cover "replay held while a fill takes the slot"
  replay_pending & stage0.kind = op_fill;

cover "fill held back by the triangle at the turn"
  buffer_count > 0 & FillHeldBack(SetOf(entries[buffer[0].entry].line));

cover "way held for the triangle at the turn"
  held;

cover "two lookups of one missing line in consecutive slots"
  stage2.kind = op_lookup & !stage2.hit & stage1.kind = op_lookup & LineOf(stage1) = LineOf(stage2);
