-- ----------------------------------------------------------------------------
-- messages.m - fill, eviction, metadata and release messages of zts
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and settlements
-- ----------------------------------------------------------------------------

const
  -- Configuration 1 looks at fills (two records, two tokens, one
  -- write-back), 2 at write-backs (one record, one token, two write-backs)
  -- and 3 at the flush (two records, one token, one write-back).
  CONFIGURATION  : 1;

  TILES          : 3;
  WAYS           : 2;
  ENTRIES        : 2;
  FETCH_ENTRIES  : 1;
  SECTORS        : 2;
  WINDOW_RECORDS : (CONFIGURATION = 2) ? 1 : 2;
  TOKEN_ENTRIES  : (CONFIGURATION = 1) ? 2 : 1;
  QUEUE_ENTRIES  : (CONFIGURATION = 2) ? 2 : 1;
  FLUSH_ENABLED  : CONFIGURATION = 3;

  -- Each switch set to false takes one settlement of the second review out
  -- again, so that its counterexample can be shown.
  HOLD_CLEARED_FILLS : true;
  FORMAT_FROM_ACK    : true;
  MISS_STARTS_FETCH  : true;
  FLUSH_WAITS_FETCH  : true;

  -- Set to true, no probe is made from the flush start to its end, as in
  -- the design. The runs that leave probes running set it to false.
  FLUSH_HOLDS_PROBES : false;

  -- L2 chooses between format 0 and the format of SECTORS sectors, which
  -- shows every case of a stale format, unless every format is allowed.
  EVERY_FORMAT       : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t     : 0..TILES-1;
  way_t      : scalarset(WAYS);
  entry_t    : scalarset(ENTRIES);
  fetch_t    : scalarset(FETCH_ENTRIES);
  queue_t    : scalarset(QUEUE_ENTRIES);
  token_t    : scalarset(TOKEN_ENTRIES);
  position_t : 0..WINDOW_RECORDS-1;
  sector_t   : 0..SECTORS-1;
  count_t    : 0..SECTORS;
  format_t   : 0..2;
  line_t     : 0..1;
  sequence_t : 0..1;

  way_record : record
    valid : boolean;
    tile  : tile_t;
    dirty : boolean;
  end;

  -- one sector of a slot in the depth cache's data array
  sector_record : record
    tile : tile_t;
    good : boolean;
  end;

  -- a tile in L2, good when it holds the newest version
  memory_record : record
    good   : boolean;
    format : format_t;
  end;

  entry_state : enum { EntryFree, EntryMeta, EntryHold, EntryFill };

  entry_record : record
    state    : entry_state;
    tile     : tile_t;
    slot     : way_t;
    format   : format_t;
    returned : array [sector_t] of boolean;
  end;

  request_record : record
    valid : boolean;
    tile  : tile_t;
    slot  : way_t;
  end;

  fetch_state : enum { FetchFree, FetchHold, FetchSent };

  fetch_record : record
    state    : fetch_state;
    line     : line_t;
    override : array [tile_t] of format_t;
  end;

  meta_request_record : record
    valid : boolean;
    line  : line_t;
  end;

  queue_state : enum { QueueFree, QueueOffered, QueueSent, QueueAcked };

  -- older counts the live entries created before this one
  queue_record : record
    state      : queue_state;
    tile       : tile_t;
    slot       : way_t;
    older      : 0..QUEUE_ENTRIES-1;
    superseded : boolean;
    format     : format_t;
  end;

  copy_record : record
    valid : boolean;
    tile  : tile_t;
    good  : boolean;
  end;

  record_state : enum { RecordEmpty, RecordQueued, RecordPending, RecordReady };

  window_record : record
    state     : record_state;
    tile      : tile_t;
    slot      : way_t;
    entry     : entry_t;
    allocator : boolean;
    cleared   : boolean;
    sequence  : sequence_t;
  end;

  token_record : record
    valid : boolean;
    tile  : tile_t;
    slot  : way_t;
  end;

  flush_state : enum { FlushIdle, FlushDrain, FlushClear };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- tag store, one set
  way          : array [way_t] of way_record;

  -- data array and L2
  data         : array [way_t] of array [sector_t] of sector_record;
  memory       : array [tile_t] of memory_record;

  -- fill tracker and the sector requests in flight
  tracker      : array [entry_t] of entry_record;
  request      : array [entry_t] of array [sector_t] of request_record;

  -- metadata cache (the one line that both lines map to) and fetch table
  meta_valid   : boolean;
  meta_line    : line_t;
  meta_format  : array [tile_t] of format_t;
  fetch        : array [fetch_t] of fetch_record;
  meta_request : array [fetch_t] of meta_request_record;

  -- probe register, the line of the last record taken not yet probed
  probe_valid  : boolean;
  probe_line   : line_t;

  -- write-back queue and the copies that L2 has taken
  queue        : array [queue_t] of queue_record;
  copy         : array [queue_t] of copy_record;

  -- lookahead queue and release window in record order, and token table
  window       : array [position_t] of window_record;
  token        : array [token_t] of token_record;
  next_sequence     : sequence_t;
  expected_sequence : sequence_t;

  flush        : flush_state;
  flushed      : boolean;

-- ----------------------------------------------------------------------------
-- Address map and formats
-- ----------------------------------------------------------------------------

-- Tiles 0 and 1 share metadata line 0. Tile 2 lies in line 1, which takes
-- the same direct-mapped metadata word as line 0. All three share the set.
-- Tile 2 is only read, so its format never changes.
function LineOf(t : tile_t) : line_t;
begin
  if t = 2 then
    return 1;
  end;
  return 0;
end;

function Sectors(f : format_t) : count_t;
begin
  return f;
end;

function Chosen(f : format_t) : boolean;
begin
  if EVERY_FORMAT then
    return f <= SECTORS;
  end;
  return f = 0 | f = SECTORS;
end;

function Pick(f : format_t) : format_t;
begin
  if Chosen(f) then
    return f;
  end;
  return SECTORS;
end;

-- ----------------------------------------------------------------------------
-- Derived state
-- ----------------------------------------------------------------------------

function Resident(t : tile_t) : boolean;
begin
  return exists w : way_t do way[w].valid & way[w].tile = t endexists;
end;

function Pinned(w : way_t) : boolean;
begin
  return (exists i : position_t do
            (window[i].state = RecordPending | window[i].state = RecordReady) & window[i].slot = w
          endexists)
       | (exists k : token_t do
            token[k].valid & token[k].slot = w
          endexists);
end;

function Filling(w : way_t) : boolean;
begin
  return exists e : entry_t do
           tracker[e].state != EntryFree & tracker[e].slot = w
         endexists;
end;

function Writeback(w : way_t) : boolean;
begin
  return way[w].valid & way[w].dirty;
end;

-- write-back of the victim in this slot not yet taken by L2
function VictimHold(w : way_t) : boolean;
begin
  return exists q : queue_t do
           queue[q].state = QueueOffered & queue[q].slot = w
         endexists;
end;

-- write-back of this tile not yet acknowledged
function OwnHold(t : tile_t) : boolean;
begin
  return exists q : queue_t do
           (queue[q].state = QueueOffered | queue[q].state = QueueSent) & queue[q].tile = t
         endexists;
end;

-- acknowledged and not yet applied to the metadata cache
function QueueKnows(t : tile_t) : boolean;
begin
  return exists q : queue_t do
           queue[q].state = QueueAcked & !queue[q].superseded & queue[q].tile = t
         endexists;
end;

function QueueFormat(t : tile_t) : format_t;
begin
  for q : queue_t do
    if queue[q].state = QueueAcked & !queue[q].superseded & queue[q].tile = t then
      return queue[q].format;
    end;
  end;
  error "no acknowledged write-back";
end;

function LineHold(l : line_t) : boolean;
begin
  return exists q : queue_t do
           (queue[q].state = QueueOffered | queue[q].state = QueueSent) & LineOf(queue[q].tile) = l
         endexists;
end;

function Queued(t : tile_t) : boolean;
begin
  return exists q : queue_t do queue[q].state != QueueFree & queue[q].tile = t endexists;
end;

function FetchPending(l : line_t) : boolean;
begin
  return exists f : fetch_t do
           fetch[f].state != FetchFree & fetch[f].line = l
         endexists;
end;

function LinePresent(l : line_t) : boolean;
begin
  return meta_valid & meta_line = l;
end;

function FetchAvailable() : boolean;
begin
  return exists f : fetch_t do fetch[f].state = FetchFree endexists;
end;

function QueueAvailable() : boolean;
begin
  return exists q : queue_t do queue[q].state = QueueFree endexists;
end;

function EntryAvailable() : boolean;
begin
  return exists e : entry_t do tracker[e].state = EntryFree endexists;
end;

function WindowEmpty() : boolean;
begin
  return forall i : position_t do window[i].state = RecordEmpty endforall;
end;

function TokensEmpty() : boolean;
begin
  return forall k : token_t do !token[k].valid endforall;
end;

function QueueEmpty() : boolean;
begin
  return forall q : queue_t do queue[q].state = QueueFree endforall;
end;

function FetchesEmpty() : boolean;
begin
  return forall f : fetch_t do fetch[f].state = FetchFree endforall;
end;

function WaysEmpty() : boolean;
begin
  return forall w : way_t do !way[w].valid endforall;
end;

-- the oldest record not yet looked up
function LookupNext(i : position_t) : boolean;
begin
  return window[i].state = RecordQueued & (i = 0 | window[i-1].state != RecordQueued);
end;

-- ----------------------------------------------------------------------------
-- Format of a miss
-- ----------------------------------------------------------------------------

-- The format comes from the tile's acknowledged write-back, else from the
-- acknowledgement of its write-back still outstanding, else from the
-- metadata cache, else from the fetch of its line.
function FormatKnown(t : tile_t) : boolean;
begin
  if FORMAT_FROM_ACK then
    if QueueKnows(t) then
      return true;
    end;
    if OwnHold(t) then
      return false;
    end;
  end;
  return LinePresent(LineOf(t));
end;

function KnownFormat(t : tile_t) : format_t;
begin
  if FORMAT_FROM_ACK & QueueKnows(t) then
    return QueueFormat(t);
  end;
  return meta_format[t];
end;

-- A known format of 0 with no hold takes no tracker entry.
function NeedsEntry(t : tile_t; w : way_t) : boolean;
begin
  if !FormatKnown(t) then
    return true;
  end;
  if KnownFormat(t) != 0 then
    return true;
  end;
  return HOLD_CLEARED_FILLS & (Writeback(w) | OwnHold(t));
end;

-- A miss whose line is absent with no fetch pending takes a fetch entry
-- itself, unless its tile's own write-back is still queued and gives the
-- format, and waits for one while the table is full.
function NeedsFetch(t : tile_t) : boolean;
begin
  return MISS_STARTS_FETCH
         & !FormatKnown(t)
         & !(FORMAT_FROM_ACK & OwnHold(t))
         & !FetchPending(LineOf(t));
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure FreeEntry(e : entry_t);
begin
  tracker[e].state := EntryFree;
  undefine tracker[e].tile;
  undefine tracker[e].slot;
  undefine tracker[e].format;
  undefine tracker[e].returned;
end;

procedure FreeFetch(f : fetch_t);
begin
  fetch[f].state := FetchFree;
  undefine fetch[f].line;
  undefine fetch[f].override;
end;

procedure TakeFetch(l : line_t);
begin
  for f : fetch_t do
    if fetch[f].state = FetchFree & !FetchPending(l) then
      fetch[f].state := FetchHold;
      fetch[f].line := l;
    end;
  end;
end;

procedure FreeQueue(q : queue_t);
begin
  queue[q].state := QueueFree;
  undefine queue[q].tile;
  undefine queue[q].slot;
  undefine queue[q].older;
  undefine queue[q].superseded;
  undefine queue[q].format;
end;

procedure CreateWriteback(w : way_t);
var
  q : queue_t;
begin
  for x : queue_t do
    if queue[x].state = QueueFree then
      q := x;
    end;
  end;
  queue[q].older := 0;
  for x : queue_t do
    if queue[x].state != QueueFree then
      queue[q].older := queue[q].older + 1;
      if queue[x].tile = way[w].tile then
        queue[x].superseded := true;
      end;
    end;
  end;
  queue[q].state := QueueOffered;
  queue[q].tile := way[w].tile;
  queue[q].slot := w;
  queue[q].superseded := false;
end;

procedure ClearRecord(var r : window_record);
begin
  r.state := RecordEmpty;
  undefine r.tile;
  undefine r.slot;
  undefine r.entry;
  undefine r.allocator;
  undefine r.cleared;
  undefine r.sequence;
end;

-- The depth test writes a new version of the tile into the slot, so every
-- other copy of the tile, in the array, in L2 or in a taken write-back, is old.
procedure WriteTile(t : tile_t; w : way_t);
begin
  for s : way_t do
    for k : sector_t do
      if s = w then
        data[s][k].tile := t;
        data[s][k].good := true;
      elsif !isundefined(data[s][k].tile) & data[s][k].tile = t then
        data[s][k].good := false;
      end;
    end;
  end;
  memory[t].good := false;
  for q : queue_t do
    if copy[q].valid & copy[q].tile = t then
      copy[q].good := false;
    end;
  end;
end;

-- Sectors that no way and no waiting write-back refers to are of no further
-- interest, so they are dropped to keep the states few.
procedure Scrub();
begin
  for s : way_t do
    for k : sector_t do
      if !isundefined(data[s][k].tile)
         & !(way[s].valid & way[s].tile = data[s][k].tile)
         & !(exists q : queue_t do
               queue[q].state = QueueOffered & queue[q].slot = s & queue[q].tile = data[s][k].tile
             endexists) then
        undefine data[s][k];
      end;
    end;
  end;
end;

-- The done channel: every record that waits on the entry becomes ready, and
-- the record whose miss allocated it takes the clear flag.
procedure CompleteFill(e : entry_t);
begin
  alias entry : tracker[e] do
    if entry.format = 0 then
      assert memory[entry.tile].good & memory[entry.tile].format = 0
        "cleared fill of a tile that has data";
    end;
    for i : position_t do
      if window[i].state = RecordPending & window[i].entry = e then
        window[i].state := RecordReady;
        window[i].cleared := window[i].allocator & entry.format = 0;
        undefine window[i].entry;
      end;
    end;
  end;
  FreeEntry(e);
end;

-- Requests leave one a cycle, but L2 may answer them in any order, so
-- sending them together loses no case.
procedure ReleaseFill(e : entry_t);
begin
  alias entry : tracker[e] do
    if entry.format = 0 then
      CompleteFill(e);
    else
      assert memory[entry.tile].good "fill reads an old version";
      assert memory[entry.tile].format = entry.format "fill uses an old format";
      entry.state := EntryFill;
      for k : sector_t do
        entry.returned[k] := false;
        if k < Sectors(entry.format) then
          assert !request[e][k].valid "second request for one sector";
          request[e][k].valid := true;
          request[e][k].tile := entry.tile;
          request[e][k].slot := entry.slot;
        end;
      end;
    end;
  end;
end;

procedure TakeFormat(e : entry_t; f : format_t);
begin
  tracker[e].format := f;
  if f = 0 & !HOLD_CLEARED_FILLS then
    CompleteFill(e);
  else
    tracker[e].state := EntryHold;
  end;
end;

-- The block's own steps, taken as soon as they are enabled: a fetch is sent
-- once no tile of its line has an unacknowledged write-back, and a fill is
-- released once its format is known and both holds are clear.
procedure Advance();
begin
  for f : fetch_t do
    if fetch[f].state = FetchHold & !LineHold(fetch[f].line) then
      assert !meta_request[f].valid "fetch entry reused with a request in flight";
      fetch[f].state := FetchSent;
      meta_request[f].valid := true;
      meta_request[f].line := fetch[f].line;
    end;
  end;

  for e : entry_t do
    if tracker[e].state = EntryHold
       & !isundefined(tracker[e].format)
       & !VictimHold(tracker[e].slot)
       & !OwnHold(tracker[e].tile) then
      ReleaseFill(e);
    end;
  end;

  Scrub();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset f0 : format_t; f1 : format_t; f2 : format_t do
startstate "reset"
begin
  for w : way_t do
    way[w].valid := false;
    undefine way[w].tile;
    undefine way[w].dirty;
    for k : sector_t do
      undefine data[w][k];
    end;
  end;

  memory[0].good := true;
  memory[0].format := Pick(f0);
  memory[1].good := true;
  memory[1].format := Pick(f1);
  memory[2].good := true;
  memory[2].format := Pick(f2);

  for e : entry_t do
    FreeEntry(e);
    for k : sector_t do
      request[e][k].valid := false;
      undefine request[e][k].tile;
      undefine request[e][k].slot;
    end;
  end;

  meta_valid := false;
  undefine meta_line;
  undefine meta_format;
  for f : fetch_t do
    FreeFetch(f);
    meta_request[f].valid := false;
    undefine meta_request[f].line;
  end;
  probe_valid := false;
  undefine probe_line;

  for q : queue_t do
    FreeQueue(q);
    copy[q].valid := false;
    undefine copy[q].tile;
    undefine copy[q].good;
  end;

  for i : position_t do
    ClearRecord(window[i]);
  end;
  for k : token_t do
    token[k].valid := false;
    undefine token[k].tile;
    undefine token[k].slot;
  end;
  next_sequence := 0;
  expected_sequence := 0;

  flush := FlushIdle;
  flushed := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Rasterizer and probe
-- ----------------------------------------------------------------------------

-- The probe filter may leave a record's line out of the probe register, so
-- whether the record probes it is a free choice. A probe that finds a free
-- fetch entry is made at once. Otherwise its line waits in the register,
-- which every record taken replaces, and no record is taken while a fetch
-- is pending and the register holds a line. A line present or pending
-- when its record is taken is not kept, which leaves out its probe after
-- a later fetch of the other line has replaced it.
ruleset t : tile_t; probe : boolean do
rule "record accepted"
  flush = FlushIdle & window[WINDOW_RECORDS-1].state = RecordEmpty
  & !(probe_valid & !FetchesEmpty())
==>
var
  i : position_t;
begin
  i := 0;
  while window[i].state != RecordEmpty do
    i := i + 1;
  end;
  window[i].state := RecordQueued;
  window[i].tile := t;
  window[i].sequence := next_sequence;
  next_sequence := (next_sequence + 1) % 2;
  flushed := false;

  probe_valid := false;
  undefine probe_line;
  if probe & FetchAvailable() then
    if !LinePresent(LineOf(t)) then
      TakeFetch(LineOf(t));
    end;
  elsif probe & !LinePresent(LineOf(t)) & !FetchPending(LineOf(t)) then
    probe_valid := true;
    probe_line := LineOf(t);
  end;
  Advance();
end;
end;

-- A waiting probe is made once an entry is free, at a step of its own that
-- also stands in for its wait for a macro cycle. It takes the entry when
-- its line is absent with no fetch pending, and lets it go otherwise. With
-- prefetch disabled (enabled false) the register is emptied without a probe.
ruleset enabled : boolean do
rule "probe"
  probe_valid
  & (FetchAvailable() | !enabled)
  & (flush = FlushIdle | !FLUSH_HOLDS_PROBES)
==>
begin
  if enabled & !LinePresent(probe_line) then
    TakeFetch(probe_line);
  end;
  probe_valid := false;
  undefine probe_line;
  Advance();
end;
end;

-- ----------------------------------------------------------------------------
-- Lookup
-- ----------------------------------------------------------------------------

ruleset i : position_t do
rule "lookup hit"
  LookupNext(i) & Resident(window[i].tile)
==>
begin
  alias r : window[i] do
    for w : way_t do
      if way[w].valid & way[w].tile = r.tile then
        r.slot := w;
      end;
    end;
    r.allocator := false;
    r.cleared := false;
    r.state := RecordReady;
    for e : entry_t do
      if tracker[e].state != EntryFree & tracker[e].slot = r.slot then
        r.state := RecordPending;
        r.entry := e;
      end;
    end;
  end;
end;
end;

-- The victim is an invalid way if the set has one, else a way that is not
-- pinned. The miss waits while it lacks a write-back entry, a fetch entry
-- or a tracker entry that it needs.
ruleset i : position_t; w : way_t do
rule "lookup miss"
  LookupNext(i)
  & !Resident(window[i].tile)
  & (!way[w].valid
     | (!Pinned(w) & !(exists v : way_t do !way[v].valid endexists)))
  & (!Writeback(w) | QueueAvailable())
  & (!NeedsFetch(window[i].tile) | FetchAvailable())
  & (!NeedsEntry(window[i].tile, w) | EntryAvailable())
==>
var
  t     : tile_t;
  needs : boolean;
  known : boolean;
  own   : boolean;
  f     : format_t;
  e     : entry_t;
begin
  alias r : window[i] do
    t := r.tile;
    assert !Filling(w) "victim is filling";
    needs := NeedsEntry(t, w);
    known := FormatKnown(t);
    if known then
      f := KnownFormat(t);
    end;
    own := OwnHold(t);

    if NeedsFetch(t) then
      TakeFetch(LineOf(t));
    end;

    if Writeback(w) then
      CreateWriteback(w);
    end;

    -- tag write
    way[w].valid := true;
    way[w].tile := t;
    way[w].dirty := false;

    r.slot := w;
    r.allocator := true;

    if !needs then
      assert memory[t].good & memory[t].format = 0 "cleared fill of a tile that has data";
      r.state := RecordReady;
      r.cleared := true;
    else
      for x : entry_t do
        if tracker[x].state = EntryFree then
          e := x;
        end;
      end;
      tracker[e].tile := t;
      tracker[e].slot := w;
      r.state := RecordPending;
      r.entry := e;
      r.cleared := false;
      if known then
        TakeFormat(e, f);
      elsif own & FORMAT_FROM_ACK then
        tracker[e].state := EntryHold;
      else
        tracker[e].state := EntryMeta;
      end;
    end;
  end;
  Advance();
end;
end;

-- ----------------------------------------------------------------------------
-- Metadata and fill completions
-- ----------------------------------------------------------------------------

-- L2 reads the line's formats, and the line is installed with each override
-- in place of the format read.
ruleset f : fetch_t do
rule "metadata completion"
  meta_request[f].valid
==>
var
  l : line_t;
begin
  l := meta_request[f].line;
  meta_request[f].valid := false;
  undefine meta_request[f].line;

  assert fetch[f].state = FetchSent & fetch[f].line = l "unexpected metadata completion";

  meta_valid := true;
  meta_line := l;
  for t : tile_t do
    if LineOf(t) = l then
      if isundefined(fetch[f].override[t]) then
        meta_format[t] := memory[t].format;
      else
        meta_format[t] := fetch[f].override[t];
      end;
    else
      undefine meta_format[t];
    end;
  end;
  FreeFetch(f);

  for e : entry_t do
    if tracker[e].state = EntryMeta & LineOf(tracker[e].tile) = l then
      TakeFormat(e, meta_format[tracker[e].tile]);
    end;
  end;
  Advance();
end;
end;

-- L2 writes the sector into the slot that the request names, then completes.
ruleset e : entry_t; k : sector_t do
rule "sector completion"
  request[e][k].valid
==>
var
  t : tile_t;
  w : way_t;
begin
  t := request[e][k].tile;
  w := request[e][k].slot;
  request[e][k].valid := false;
  undefine request[e][k].tile;
  undefine request[e][k].slot;
  data[w][k].tile := t;
  data[w][k].good := memory[t].good;

  alias entry : tracker[e] do
    assert entry.state = EntryFill & k < Sectors(entry.format) & !entry.returned[k]
      "unexpected sector completion";
    entry.returned[k] := true;
    if forall x : sector_t do x >= Sectors(entry.format) | entry.returned[x] endforall then
      CompleteFill(e);
    end;
  end;
  Advance();
end;
end;

-- ----------------------------------------------------------------------------
-- Write-back
-- ----------------------------------------------------------------------------

-- L2 takes the oldest request offered and copies the slot out at once.
ruleset q : queue_t do
rule "write-back taken"
  queue[q].state = QueueOffered
  & !(exists x : queue_t do queue[x].state = QueueOffered & queue[x].older < queue[q].older endexists)
==>
var
  intact : boolean;
begin
  intact := forall k : sector_t do
              !isundefined(data[queue[q].slot][k].tile)
              & data[queue[q].slot][k].tile = queue[q].tile
              & data[queue[q].slot][k].good
            endforall;
  assert intact "write-back copies data that is not the victim's";
  assert !copy[q].valid "write-back index reused before its acknowledgement";
  copy[q].valid := true;
  copy[q].tile := queue[q].tile;
  copy[q].good := intact;
  queue[q].state := QueueSent;
  Advance();
end;
end;

-- L2 stores the copy in the format it chose and acknowledges. The tracker
-- match gives the format to the fill that waits on the tile.
ruleset q : queue_t; f : format_t do
rule "write-back acknowledgement"
  copy[q].valid & Chosen(f)
==>
var
  t : tile_t;
begin
  t := copy[q].tile;
  memory[t].good := copy[q].good;
  memory[t].format := f;
  copy[q].valid := false;
  undefine copy[q].tile;
  undefine copy[q].good;

  assert queue[q].state = QueueSent & queue[q].tile = t "unexpected acknowledgement";
  queue[q].state := QueueAcked;
  queue[q].format := f;

  if FORMAT_FROM_ACK then
    for e : entry_t do
      if tracker[e].state = EntryHold & tracker[e].tile = t then
        tracker[e].format := f;
      end;
    end;
  end;
  Advance();
end;
end;

-- The oldest entry, once acknowledged, writes its format into the fetch
-- entry of its line or into the line when present, and is released.
ruleset q : queue_t do
rule "write-back applied"
  queue[q].state = QueueAcked & queue[q].older = 0
==>
var
  t : tile_t;
begin
  t := queue[q].tile;
  if FetchPending(LineOf(t)) then
    for x : fetch_t do
      if fetch[x].state != FetchFree & fetch[x].line = LineOf(t) then
        fetch[x].override[t] := queue[q].format;
      end;
    end;
  elsif LinePresent(LineOf(t)) then
    meta_format[t] := queue[q].format;
  end;
  FreeQueue(q);
  for x : queue_t do
    if queue[x].state != QueueFree then
      queue[x].older := queue[x].older - 1;
    end;
  end;
  Advance();
end;
end;

-- ----------------------------------------------------------------------------
-- Release and depth test
-- ----------------------------------------------------------------------------

-- The depth test checks that the slot holds the newest version of the tile:
-- in every sector of its L2 format when L2 holds that version, and in every
-- sector when the depth test wrote or cleared it. Told to clear, it writes
-- the clear value.
ruleset k : token_t do
rule "token"
  window[0].state = RecordReady & !token[k].valid
==>
var
  t : tile_t;
  w : way_t;
  n : count_t;
begin
  t := window[0].tile;
  w := window[0].slot;
  assert window[0].sequence = expected_sequence "token out of order";
  expected_sequence := (expected_sequence + 1) % 2;
  assert way[w].valid & way[w].tile = t "token names a slot of another tile";

  if window[0].cleared then
    assert memory[t].good & memory[t].format = 0 "clear bit on a tile that has data";
    WriteTile(t, w);
    memory[t].good := true;
  else
    n := SECTORS;
    if memory[t].good & memory[t].format != 0 then
      n := Sectors(memory[t].format);
    end;
    for x : sector_t do
      if x < n then
        assert !isundefined(data[w][x].tile) & data[w][x].tile = t & data[w][x].good
          "depth test reads old or foreign data";
      end;
    end;
  end;

  token[k].valid := true;
  token[k].tile := t;
  token[k].slot := w;

  for x : position_t do
    if x < WINDOW_RECORDS-1 then
      window[x] := window[x+1];
    end;
  end;
  ClearRecord(window[WINDOW_RECORDS-1]);
end;
end;

ruleset k : token_t; dirty : boolean do
rule "retire"
  token[k].valid & !(dirty & token[k].tile = 2)
==>
var
  t : tile_t;
  w : way_t;
begin
  t := token[k].tile;
  w := token[k].slot;
  assert way[w].valid & way[w].tile = t "retire for a slot of another tile";
  if dirty then
    WriteTile(t, w);
    way[w].dirty := true;
  end;
  token[k].valid := false;
  undefine token[k].tile;
  undefine token[k].slot;
end;
end;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

rule "flush start"
  FLUSH_ENABLED & flush = FlushIdle
==>
begin
  flush := FlushDrain;
  flushed := false;
end;

ruleset w : way_t do
rule "flush evict"
  flush = FlushDrain & WindowEmpty() & TokensEmpty() & way[w].valid
  & (!way[w].dirty | QueueAvailable())
==>
begin
  assert !Filling(w) "flush evicts a filling line";
  if way[w].dirty then
    CreateWriteback(w);
  end;
  way[w].valid := false;
  undefine way[w].tile;
  undefine way[w].dirty;
  Advance();
end;
end;

-- Step 4 clears the metadata words over 256 cycles, and an install in
-- that time is lost. The probe register is emptied at its last cycle.
rule "flush clear"
  flush = FlushDrain & WindowEmpty() & TokensEmpty() & WaysEmpty() & QueueEmpty()
  & (FetchesEmpty() | !FLUSH_WAITS_FETCH)
==>
begin
  meta_valid := false;
  undefine meta_line;
  undefine meta_format;
  flush := FlushClear;
end;

rule "flush done"
  flush = FlushClear
==>
begin
  meta_valid := false;
  undefine meta_line;
  undefine meta_format;
  probe_valid := false;
  undefine probe_line;
  flush := FlushIdle;
  flushed := true;
end;

-- Between a flush and the next record another agent may rewrite tiles in
-- L2, which is what the flush is for.
ruleset t : tile_t; f : format_t do
rule "L2 rewritten after flush"
  flushed & Chosen(f) & !(memory[t].good & memory[t].format = f)
==>
begin
  memory[t].good := true;
  memory[t].format := f;
  for s : way_t do
    for k : sector_t do
      if !isundefined(data[s][k].tile) & data[s][k].tile = t then
        data[s][k].good := false;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Ownership, formats and progress
-- ----------------------------------------------------------------------------

invariant "a tile holds one slot"
  forall a : way_t do forall b : way_t do
    a = b | !way[a].valid | !way[b].valid | way[a].tile != way[b].tile
  endforall endforall;

invariant "a tile has one fill"
  forall a : entry_t do forall b : entry_t do
    a = b | tracker[a].state = EntryFree | tracker[b].state = EntryFree
    | tracker[a].tile != tracker[b].tile
  endforall endforall;

invariant "a fill owns its slot"
  forall e : entry_t do
    tracker[e].state = EntryFree
    | (way[tracker[e].slot].valid & way[tracker[e].slot].tile = tracker[e].tile)
  endforall;

invariant "a record owns its slot"
  forall i : position_t do
    (window[i].state != RecordPending & window[i].state != RecordReady)
    | (way[window[i].slot].valid & way[window[i].slot].tile = window[i].tile)
  endforall;

invariant "a token owns its slot"
  forall k : token_t do
    !token[k].valid | (way[token[k].slot].valid & way[token[k].slot].tile = token[k].tile)
  endforall;

invariant "one fetch per line"
  forall a : fetch_t do forall b : fetch_t do
    a = b | fetch[a].state = FetchFree | fetch[b].state = FetchFree
    | fetch[a].line != fetch[b].line
  endforall endforall;

-- A cached format may lag L2 only while the tile has a write-back entry,
-- which a miss reads first.
invariant "cached formats are current"
  forall t : tile_t do
    !LinePresent(LineOf(t)) | Queued(t) | meta_format[t] = memory[t].format
  endforall;

liveness "every record gets its token and every write-back is released"
  WindowEmpty() & QueueEmpty();
