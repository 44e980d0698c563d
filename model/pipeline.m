-- ----------------------------------------------------------------------------
-- pipeline.m - lookup pipeline of one zts bank, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One set of one bank, its two ways packed in one macro word, with one lane
-- a record. The one rule below is one clock edge. A second token entry
-- takes the run past five minutes, so one is kept.
const
  TILES          : 3;
  WAYS           : 2;
  ENTRIES        : 2;
  WINDOW_RECORDS : 2;
  TOKEN_ENTRIES  : 1;

  -- Each switch set to false takes one rule of the specification out again,
  -- so that its counterexample can be shown: the read replay after a tag
  -- write (DR-02), the done channel applied by the window insert (DR-01),
  -- and the miss result of an entry taken at the edge that frees it, which
  -- ignores the done channel of the next cycle (alloc_reuse).
  READ_REPLAY         : true;
  INSERT_APPLIES_DONE : true;
  REUSE_IGNORES_DONE  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t     : 0..TILES-1;
  way_t      : 0..WAYS-1;
  entry_t    : 0..ENTRIES-1;
  position_t : 0..WINDOW_RECORDS-1;
  token_t    : 0..TOKEN_ENTRIES-1;
  sequence_t : 0..1;
  format_t   : 0..1;

  -- choices of the environment in one cycle, NONE for no event
  offer_t    : 0..TILES;
  done_t     : 0..ENTRIES;
  retire_t   : 0..TOKEN_ENTRIES;

  tag_record : record
    valid : boolean;
    tile  : tile_t;
  end;

  word_t : array [way_t] of tag_record;

  stage_record : record
    valid    : boolean;
    tile     : tile_t;
    sequence : sequence_t;
  end;

  lookup_record : record
    valid    : boolean;
    tile     : tile_t;
    sequence : sequence_t;
    own      : boolean;
  end;

  phase_t : enum { PhaseResolved, PhaseCommit, PhaseVictim, PhaseWrite, PhaseQueued };

  pins_t : array [way_t] of boolean;

  compare_record : record
    valid     : boolean;
    tile      : tile_t;
    sequence  : sequence_t;
    phase     : phase_t;
    word      : word_t;
    pins      : pins_t;
    way       : way_t;
    pending   : boolean;
    entry     : entry_t;
    allocator : boolean;
    cleared   : boolean;
    format    : format_t;
    held      : boolean;
    reused    : boolean;
  end;

  window_record : record
    valid     : boolean;
    tile      : tile_t;
    sequence  : sequence_t;
    way       : way_t;
    pending   : boolean;
    entry     : entry_t;
    allocator : boolean;
    cleared   : boolean;
  end;

  token_record : record
    valid : boolean;
    tile  : tile_t;
    way   : way_t;
  end;

  entry_state : enum { EntryFree, EntryHeld, EntryOut };

  entry_record : record
    state  : entry_state;
    tile   : tile_t;
    format : format_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- tag macro word of the set and its read data
  word      : word_t;
  read_data : word_t;
  pointer   : way_t;

  -- split, tag-read and compare stages
  split     : stage_record;
  lookup    : lookup_record;
  compare   : compare_record;

  -- release window (oldest first), token table and tracker
  window    : array [position_t] of window_record;
  token     : array [token_t] of token_record;
  tracker   : array [entry_t] of entry_record;

  -- done channel, registered at the edge that frees its entry
  channel_valid : boolean;
  channel_entry : entry_t;
  channel_clear : boolean;

  next_sequence     : sequence_t;
  expected_sequence : sequence_t;

-- ----------------------------------------------------------------------------
-- Functions of the cycle
-- ----------------------------------------------------------------------------

function Pinned(w : way_t) : boolean;
begin
  return (exists i : position_t do window[i].valid & window[i].way = w endexists)
       | (exists k : token_t do token[k].valid & token[k].way = w endexists);
end;

function WindowFull() : boolean;
begin
  return window[WINDOW_RECORDS-1].valid;
end;

function TokenFree() : boolean;
begin
  return exists k : token_t do !token[k].valid endexists;
end;

-- The entry freed at an edge is the one whose last completion is
-- registered, or a held entry that ends with format 0.
function FreeLegal(d : done_t) : boolean;
begin
  if d = ENTRIES then
    return true;
  end;
  return tracker[d].state = EntryOut
       | (tracker[d].state = EntryHeld & tracker[d].format = 0);
end;

function Snooped(e : entry_t) : boolean;
begin
  return channel_valid & channel_entry = e;
end;

-- The victim is the lowest invalid way, else the first way that is not
-- pinned, searched from the pointer, with the pins registered a cycle
-- before.
function VictimFound() : boolean;
begin
  return exists w : way_t do !compare.word[w].valid | !compare.pins[w] endexists;
end;

function Victim() : way_t;
var
  w : way_t;
begin
  for x : way_t do
    if !compare.word[x].valid then
      return x;
    end;
  end;
  w := pointer;
  for n : way_t do
    if !compare.pins[w] then
      return w;
    end;
    w := (w + 1) % WAYS;
  end;
  error "no victim";
end;

-- An allocation takes the lowest free entry, else the entry that a last
-- completion frees at this edge. A held entry freed with format 0 is not
-- taken at its own edge.
function AnyEntryFree() : boolean;
begin
  return exists e : entry_t do tracker[e].state = EntryFree endexists;
end;

function EntryAvailable(d : done_t) : boolean;
begin
  return AnyEntryFree() | (d != ENTRIES & tracker[d].state = EntryOut);
end;

function NewEntry(d : done_t) : entry_t;
begin
  for e : entry_t do
    if tracker[e].state = EntryFree then
      return e;
    end;
  end;
  return d;
end;

function Idle() : boolean;
begin
  return !split.valid & !lookup.valid & !compare.valid
       & forall i : position_t do !window[i].valid endforall
       & forall k : token_t do !token[k].valid endforall;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w : way_t do
    word[w].valid := false;
    undefine word[w].tile;
  end;
  undefine read_data;
  pointer := 0;

  split.valid := false;
  undefine split.tile;
  undefine split.sequence;
  lookup.valid := false;
  undefine lookup.tile;
  undefine lookup.sequence;
  undefine lookup.own;
  compare.valid := false;
  undefine compare.tile;
  undefine compare.sequence;
  undefine compare.phase;
  undefine compare.word;
  undefine compare.pins;
  undefine compare.way;
  undefine compare.pending;
  undefine compare.entry;
  undefine compare.allocator;
  undefine compare.cleared;
  undefine compare.format;
  undefine compare.held;
  undefine compare.reused;

  for i : position_t do
    window[i].valid := false;
    undefine window[i].tile;
    undefine window[i].sequence;
    undefine window[i].way;
    undefine window[i].pending;
    undefine window[i].entry;
    undefine window[i].allocator;
    undefine window[i].cleared;
  end;
  for k : token_t do
    token[k].valid := false;
    undefine token[k].tile;
    undefine token[k].way;
  end;
  for e : entry_t do
    tracker[e].state := EntryFree;
    undefine tracker[e].tile;
    undefine tracker[e].format;
  end;

  channel_valid := false;
  undefine channel_entry;
  undefine channel_clear;

  next_sequence := 0;
  expected_sequence := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure ClearCompare();
begin
  compare.valid := false;
  undefine compare.tile;
  undefine compare.sequence;
  undefine compare.phase;
  undefine compare.word;
  undefine compare.pins;
  undefine compare.way;
  undefine compare.pending;
  undefine compare.entry;
  undefine compare.allocator;
  undefine compare.cleared;
  undefine compare.format;
  undefine compare.held;
  undefine compare.reused;
end;

-- In each cycle the environment offers a record or none (offer), names the
-- entry freed at the edge or none (free), lets a held entry of format 1
-- send its request (start), retires a token or none (retire), gives a miss
-- at the commit its format and whether it is held, and grants the head of
-- the allocation queue (grant). Every state read below is the state of the
-- cycle, and every write takes effect at the edge.
ruleset offer : offer_t; free : done_t; start : done_t; retire : retire_t;
        format : format_t; held : boolean; grant : boolean do
rule "clock"
  (offer = TILES | !split.valid)
  & FreeLegal(free)
  & (start = ENTRIES | (tracker[start].state = EntryHeld & tracker[start].format = 1 & start != free))
  & (retire = TOKEN_ENTRIES | token[retire].valid)
  & ((compare.valid & compare.phase = PhaseCommit) | (format = 0 & !held))
  & ((compare.valid & compare.phase = PhaseQueued) | !grant)
==>
var
  write        : boolean;
  write_way    : way_t;
  insert       : boolean;
  lookup_moves : boolean;
  split_moves  : boolean;
  released     : boolean;
  allocated    : boolean;
  new_entry    : entry_t;
  matched      : boolean;
  match_entry  : entry_t;
  hit          : boolean;
  hit_way      : way_t;
  reused       : boolean;
  i            : position_t;
begin
  write := false;
  allocated := false;

  -- token stage: the head record leaves when complete
  released := window[0].valid & !window[0].pending & TokenFree();
  if released then
    assert window[0].sequence = expected_sequence "token out of order";
    expected_sequence := (expected_sequence + 1) % 2;
    assert word[window[0].way].valid & word[window[0].way].tile = window[0].tile
      "token names a slot of another tile";
    assert !(exists e : entry_t do
               tracker[e].state != EntryFree & tracker[e].tile = window[0].tile
             endexists)
      "token before the fill of its tile is complete";
  end;

  -- compare stage and miss sequencer
  insert := false;
  if compare.valid then
    reused := compare.reused;
    compare.reused := false;
    switch compare.phase
    case PhaseResolved:
      insert := !WindowFull() | released;

    case PhaseCommit:
      compare.phase := PhaseVictim;
      compare.format := format;
      compare.held := held;
      for w : way_t do
        compare.pins[w] := Pinned(w);
      end;

    case PhaseVictim:
      if VictimFound() then
        compare.way := Victim();
        compare.phase := PhaseWrite;
      end;
      for w : way_t do
        compare.pins[w] := Pinned(w);
      end;

    case PhaseWrite:
      write := true;
      write_way := compare.way;
      if !(exists x : way_t do !compare.word[x].valid endexists) then
        pointer := (write_way + 1) % WAYS;
      end;
      compare.word[write_way].valid := true;
      compare.word[write_way].tile := compare.tile;
      compare.allocator := true;
      compare.phase := PhaseQueued;
      undefine compare.pins;

    case PhaseQueued:
      if grant & compare.format = 0 & !compare.held then
        compare.phase := PhaseResolved;
        compare.pending := false;
        compare.cleared := true;
        undefine compare.format;
        undefine compare.held;
      elsif grant & EntryAvailable(free) then
        allocated := true;
        new_entry := NewEntry(free);
        compare.reused := !AnyEntryFree();
        compare.phase := PhaseResolved;
        compare.pending := true;
        compare.entry := new_entry;
        compare.cleared := false;
      end;
    end;

    -- The lane snoops the done channel of this cycle. In the cycle after an
    -- entry was taken at the edge that freed it, the channel names the old
    -- fill, which the new fill's own result must not take.
    if compare.phase = PhaseResolved & compare.pending & !allocated
       & Snooped(compare.entry) & (!insert | INSERT_APPLIES_DONE)
       & !(reused & REUSE_IGNORES_DONE) then
      compare.pending := false;
      compare.cleared := compare.allocator & channel_clear;
      undefine compare.entry;
    end;
  end;

  -- window: snoop, release, insert
  for x : position_t do
    if window[x].valid & window[x].pending & Snooped(window[x].entry) then
      window[x].pending := false;
      window[x].cleared := window[x].allocator & channel_clear;
      undefine window[x].entry;
    end;
  end;

  if released then
    for k : token_t do
      if !token[k].valid & released then
        token[k].valid := true;
        token[k].tile := window[0].tile;
        token[k].way := window[0].way;
        released := false;
      end;
    end;
    for x : position_t do
      if x < WINDOW_RECORDS-1 then
        window[x] := window[x+1];
      end;
    end;
    window[WINDOW_RECORDS-1].valid := false;
    undefine window[WINDOW_RECORDS-1].tile;
    undefine window[WINDOW_RECORDS-1].sequence;
    undefine window[WINDOW_RECORDS-1].way;
    undefine window[WINDOW_RECORDS-1].pending;
    undefine window[WINDOW_RECORDS-1].entry;
    undefine window[WINDOW_RECORDS-1].allocator;
    undefine window[WINDOW_RECORDS-1].cleared;
  end;

  -- retire notice, applied after the pins of this cycle were taken
  if retire != TOKEN_ENTRIES then
    token[retire].valid := false;
    undefine token[retire].tile;
    undefine token[retire].way;
  end;

  if insert then
    i := 0;
    while window[i].valid do
      i := i + 1;
    end;
    window[i].valid := true;
    window[i].tile := compare.tile;
    window[i].sequence := compare.sequence;
    window[i].way := compare.way;
    window[i].allocator := compare.allocator;
    window[i].pending := compare.pending;
    window[i].cleared := compare.cleared;
    if compare.pending then
      window[i].entry := compare.entry;
    else
      undefine window[i].entry;
    end;
    ClearCompare();
  end;

  -- tag-read stage into the compare stage, with the match of this cycle
  lookup_moves := lookup.valid & lookup.own & !compare.valid;
  if lookup_moves then
    matched := false;
    for e : entry_t do
      if tracker[e].state != EntryFree & tracker[e].tile = lookup.tile then
        matched := true;
        match_entry := e;
      end;
    end;
    hit := false;
    for w : way_t do
      if read_data[w].valid & read_data[w].tile = lookup.tile then
        hit := true;
        hit_way := w;
      end;
    end;

    compare.valid := true;
    compare.tile := lookup.tile;
    compare.sequence := lookup.sequence;
    compare.word := read_data;
    compare.reused := false;
    if hit then
      compare.phase := PhaseResolved;
      compare.way := hit_way;
      compare.allocator := false;
      compare.cleared := false;
      compare.pending := matched;
      if matched then
        compare.entry := match_entry;
      end;
    else
      assert !matched "miss with a fill in the tracker";
      compare.phase := PhaseCommit;
    end;

    lookup.valid := false;
    undefine lookup.tile;
    undefine lookup.sequence;
    undefine lookup.own;
  end;

  -- tracker: free, register the done channel, start a held fill, allocate
  channel_valid := free != ENTRIES;
  if free != ENTRIES then
    channel_entry := free;
    channel_clear := tracker[free].state = EntryHeld;
    tracker[free].state := EntryFree;
    undefine tracker[free].tile;
    undefine tracker[free].format;
  else
    undefine channel_entry;
    undefine channel_clear;
  end;
  if start != ENTRIES then
    tracker[start].state := EntryOut;
  end;
  if allocated then
    assert tracker[new_entry].state = EntryFree "allocation takes an entry in use";
    tracker[new_entry].tile := compare.tile;
    tracker[new_entry].format := compare.format;
    if compare.held then
      tracker[new_entry].state := EntryHeld;
    else
      tracker[new_entry].state := EntryOut;
    end;
    undefine compare.format;
    undefine compare.held;
  end;

  -- tag macro: the write, else a read for the tag-read stage
  split_moves := split.valid & !lookup.valid & !write;
  if write then
    word[write_way].valid := true;
    word[write_way].tile := compare.tile;
    if lookup.valid & READ_REPLAY then
      lookup.own := false;
    end;
  elsif split_moves | (lookup.valid & !lookup.own) then
    read_data := word;
    if split_moves then
      lookup.valid := true;
      lookup.tile := split.tile;
      lookup.sequence := split.sequence;
    end;
    lookup.own := true;
  end;

  -- split stage and rasterizer, which offers only to an empty split stage
  if split_moves then
    split.valid := false;
    undefine split.tile;
    undefine split.sequence;
  end;
  if offer != TILES then
    assert !split.valid "record offered to a full split stage";
    split.valid := true;
    split.tile := offer;
    split.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % 2;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Ownership and progress
-- ----------------------------------------------------------------------------

invariant "a tile holds one way"
  forall a : way_t do forall b : way_t do
    a = b | !word[a].valid | !word[b].valid | word[a].tile != word[b].tile
  endforall endforall;

invariant "a record in the window owns its way"
  forall i : position_t do
    !window[i].valid | (word[window[i].way].valid & word[window[i].way].tile = window[i].tile)
  endforall;

invariant "a token owns its way"
  forall k : token_t do
    !token[k].valid | (word[token[k].way].valid & word[token[k].way].tile = token[k].tile)
  endforall;

invariant "a fill has its tag"
  forall e : entry_t do
    tracker[e].state = EntryFree
    | exists w : way_t do word[w].valid & word[w].tile = tracker[e].tile endexists
  endforall;

invariant "a pending lane waits on its own fill"
  (!compare.valid | compare.phase != PhaseResolved | !compare.pending
   | (Snooped(compare.entry) & !compare.reused)
   | (tracker[compare.entry].state != EntryFree & tracker[compare.entry].tile = compare.tile))
  & forall i : position_t do
      !window[i].valid | !window[i].pending | Snooped(window[i].entry)
      | (tracker[window[i].entry].state != EntryFree & tracker[window[i].entry].tile = window[i].tile)
    endforall;

invariant "the compare stage holds the current word"
  !compare.valid | compare.word = word;

liveness "every record gets its token"
  Idle();

-- With two ways, two entries are never both in use while a third miss
-- allocates, so the same-edge reuse is reached only with one entry.
cover "an entry is taken at the edge that frees it"
  ENTRIES > 1 | (compare.valid & compare.reused);
