-- Frame protocol model

const
  SLICE_COUNT   : 2;
  ENTRY_COUNT   : 2;
  DESC_DEPTH    : 2;
  WORD_BUDGET   : 3;
  CHUNK_WORDS   : 2;
  LINES         : 1;
  CHUNK_COUNT   : SLICE_COUNT * LINES;

  -- Beats in flight on each chain
  INGRESS_DEPTH : 2;
  WEST_DEPTH    : 2;

  -- Rules under test
  MERGE_WAITS_FOR_VERDICT : true;
  PARAMS_MARKS_PURGED     : true;
  GRANT_WAITS_FOR_RESULT  : true;
  MERGE_DRAINS_GRANT      : true;
  MERGE_HEARS_UNKEPT_END  : true;

type
  Slice       : 0..SLICE_COUNT-1;
  Entry       : 0..ENTRY_COUNT-1;
  Chunk       : 0..CHUNK_COUNT-1;
  ChunkTotal  : 0..CHUNK_COUNT;
  WordCount   : 0..WORD_BUDGET;
  DescCount   : 0..DESC_DEPTH;
  BeatCount   : 0..CHUNK_WORDS;
  DescSlot    : 0..DESC_DEPTH-1;
  IngressSlot : 0..INGRESS_DEPTH-1;
  IngressFill : 0..INGRESS_DEPTH;
  WestSlot    : 0..WEST_DEPTH-1;
  WestFill    : 0..WEST_DEPTH;

  -- Ingress chain, west to east
  IngressKind : enum { PARAMS, CHUNK_END, VERDICT };
  IngressItem : record
    kind  : IngressKind;
    entry : Entry;
    slice : Slice;
    chunk : Chunk;
    flag  : boolean;
  end;
  IngressChain : record
    item  : array [IngressSlot] of IngressItem;
    count : IngressFill;
    seen  : array [Slice] of IngressFill;
  end;

  -- Request and event chains, east to west
  --
  -- A purge and the done notice after it pass the same partitions with one
  -- register each, so one ordered queue carries both.
  WestKind : enum { GRANT, PURGE, DONE };
  WestItem : record
    kind  : WestKind;
    entry : Entry;
    slice : Slice;
  end;
  WestChain : record
    item  : array [WestSlot] of WestItem;
    count : WestFill;
    seen  : array [Slice] of WestFill;
  end;

  -- Read chain, with the checker's view of the beat
  ReadBeat : record
    valid : boolean;
    entry : Entry;
    slice : Slice;
    bad   : boolean;
    stop  : boolean;
    chunk : Chunk;
    final : boolean;
    stale : boolean;
  end;

  -- Slice partition
  --
  -- A descriptor's chunk and stale fields are the checker's. Stale is set when
  -- the descriptor's entry is allocated to a newer frame.
  Descriptor : record
    entry  : Entry;
    words  : BeatCount;
    final  : boolean;
    bad    : boolean;
    purged : boolean;
    chunk  : Chunk;
    stale  : boolean;
  end;
  SliceState : record
    queue       : array [DescSlot] of Descriptor;
    count       : DescCount;
    pending     : array [Entry] of boolean;
    granted     : boolean;
    grant_entry : Entry;
  end;

  -- Frame bookkeeping, with the checker's record of the verdict
  TableEntry : record
    allocated : boolean;
    dropped   : boolean;
    ended     : boolean;
    done      : boolean;
    good      : boolean;
  end;
  Source : record
    active : boolean;
    entry  : Entry;
    chunk  : ChunkTotal;
  end;

  -- Egress merge
  MergePhase : enum { WAITING, ACTIVE };
  MergeEntry : record
    phase    : MergePhase;
    dropped  : boolean;
    decided  : ChunkTotal;
    admitted : ChunkTotal;
    verdict  : boolean;
    good     : boolean;
  end;
  Merge : record
    entry   : array [Entry] of MergeEntry;
    head    : Entry;
    sent    : boolean;
    next    : ChunkTotal;
    beats   : BeatCount;
    granted : boolean;
    bad     : boolean;
  end;

var
  ingress       : IngressChain;
  west          : WestChain;
  read          : ReadBeat;
  slices        : array [Slice] of SliceState;
  table         : array [Entry] of TableEntry;
  source        : Source;
  allocate_next : Entry;
  word_credits  : array [Slice] of WordCount;
  desc_credits  : array [Slice] of DescCount;
  release_words : array [Slice] of WordCount;
  release_descs : array [Slice] of DescCount;
  merge         : Merge;

  -- A frame header was written and no marker yet
  egress_open   : boolean;

-- Chain queues

procedure PopIngress();
begin
  for i := 0 to INGRESS_DEPTH - 2 do
    ingress.item[i] := ingress.item[i + 1];
  end;
  undefine ingress.item[INGRESS_DEPTH - 1];
  ingress.count := ingress.count - 1;
  for s : Slice do
    ingress.seen[s] := ingress.seen[s] - 1;
  end;
end;

function IngressLimit(s : Slice) : IngressFill;
begin
  if s = 0 then
    return ingress.count;
  endif;
  return ingress.seen[s - 1];
end;

procedure PopWest();
begin
  for i := 0 to WEST_DEPTH - 2 do
    west.item[i] := west.item[i + 1];
  end;
  undefine west.item[WEST_DEPTH - 1];
  west.count := west.count - 1;
  for s : Slice do
    west.seen[s] := west.seen[s] - 1;
  end;
end;

function WestLimit(s : Slice) : WestFill;
begin
  if s = SLICE_COUNT - 1 then
    return west.count;
  endif;
  return west.seen[s + 1];
end;

-- Pass beats that a stage ignores
--
-- Taking such a beat changes nothing in the stage, so the model takes it at
-- once and saves the interleavings.

function IngressMatters(s : Slice; i : IngressSlot) : boolean;
begin
  alias item : ingress.item[i] do
    return item.kind = PARAMS | (item.kind = CHUNK_END & item.slice = s & item.flag);
  end;
end;

function WestMatters(s : Slice; i : WestSlot) : boolean;
begin
  alias item : west.item[i] do
    return item.kind = PURGE | (item.kind = GRANT & item.slice = s);
  end;
end;

procedure Settle();
var
  moved : boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for s : Slice do
      if ingress.seen[s] < IngressLimit(s) then
        if !IngressMatters(s, ingress.seen[s]) then
          ingress.seen[s] := ingress.seen[s] + 1;
          moved := true;
        endif;
      endif;
      if west.seen[s] < WestLimit(s) then
        if !WestMatters(s, west.seen[s]) then
          west.seen[s] := west.seen[s] + 1;
          moved := true;
        endif;
      endif;
    end;
    if west.count > 0 & west.seen[0] > 0 then
      if west.item[0].kind != DONE then
        PopWest();
        moved := true;
      endif;
    endif;
  end;
end;

-- Chain producers

procedure PushIngress(kind : IngressKind; entry : Entry; slice : Slice; chunk : Chunk; flag : boolean);
begin
  alias item : ingress.item[ingress.count] do
    item.kind := kind;
    item.entry := entry;
    if kind != PARAMS then
      item.flag := flag;
    endif;
    if kind = CHUNK_END then
      item.slice := slice;
      item.chunk := chunk;
    endif;
  end;
  ingress.count := ingress.count + 1;
  Settle();
end;

procedure PushWest(kind : WestKind; entry : Entry; slice : Slice);
begin
  alias item : west.item[west.count] do
    item.kind := kind;
    item.entry := entry;
    if kind = GRANT then
      item.slice := slice;
    endif;
  end;
  west.count := west.count + 1;
  Settle();
end;

-- Descriptor queues

procedure PopDescriptor(s : Slice);
begin
  alias slice : slices[s] do
    for i := 0 to DESC_DEPTH - 2 do
      slice.queue[i] := slice.queue[i + 1];
    end;
    undefine slice.queue[DESC_DEPTH - 1];
    slice.count := slice.count - 1;
  end;
end;

function HeadPurged(s : Slice) : boolean;
begin
  alias slice : slices[s] do
    return slice.count > 0 & (slice.queue[0].purged | slice.pending[slice.queue[0].entry]);
  end;
end;

-- Ownership of an entry

function OldFrameGone(f : Entry) : boolean;
begin
  for i : IngressSlot do
    if i < ingress.count then
      if ingress.item[i].entry = f then
        return false;
      endif;
    endif;
  end;
  for i : WestSlot do
    if i < west.count then
      if west.item[i].entry = f then
        return false;
      endif;
    endif;
  end;
  if read.valid then
    if read.entry = f then
      return false;
    endif;
  endif;
  for s : Slice do
    for i : DescSlot do
      if i < slices[s].count then
        if slices[s].queue[i].entry = f & !slices[s].queue[i].purged & !slices[s].pending[f] then
          return false;
        endif;
      endif;
    end;
  end;
  return true;
end;

procedure MarkStale(f : Entry);
begin
  for s : Slice do
    for i : DescSlot do
      if i < slices[s].count then
        if slices[s].queue[i].entry = f then
          slices[s].queue[i].stale := true;
        endif;
      endif;
    end;
  end;
end;

-- Bookkeeping helpers

procedure FreeEntry(f : Entry);
begin
  assert OldFrameGone(f) "entry freed while its old frame is in flight";
  table[f].allocated := false;
  undefine table[f].dropped;
  undefine table[f].ended;
  undefine table[f].done;
  undefine table[f].good;
end;

procedure EndFrame(good : boolean);
var
  f : Entry;
begin
  f := source.entry;
  table[f].ended := true;
  table[f].good := good;
  PushIngress(VERDICT, f, 0, 0, good);
  if table[f].done then
    FreeEntry(f);
  endif;
  source.active := false;
  undefine source.entry;
  undefine source.chunk;
end;

-- Merge helpers

procedure ClearHead();
begin
  assert !egress_open "merge moves on from an open frame";
  merge.head := (merge.head + 1) % ENTRY_COUNT;
  merge.sent := false;
  merge.next := 0;
  merge.beats := 0;
  merge.granted := false;
  merge.bad := false;
end;

procedure RetireEntry(f : Entry);
begin
  merge.entry[f].phase := WAITING;
  undefine merge.entry[f].dropped;
  undefine merge.entry[f].decided;
  undefine merge.entry[f].admitted;
  undefine merge.entry[f].verdict;
  undefine merge.entry[f].good;
end;

-- Credit accounting

function HeldWords(s : Slice) : 0..WORD_BUDGET * 4;
var
  total : 0..WORD_BUDGET * 4;
begin
  total := word_credits[s] + release_words[s];
  for i : DescSlot do
    if i < slices[s].count then
      total := total + slices[s].queue[i].words;
    endif;
  end;
  for i : IngressSlot do
    if i >= ingress.seen[s] & i < ingress.count then
      if ingress.item[i].kind = CHUNK_END then
        if ingress.item[i].slice = s & ingress.item[i].flag then
          total := total + CHUNK_WORDS;
        endif;
      endif;
    endif;
  end;
  return total;
end;

function HeldDescriptors(s : Slice) : 0..DESC_DEPTH * 4;
var
  total : 0..DESC_DEPTH * 4;
begin
  total := desc_credits[s] + release_descs[s] + slices[s].count;
  for i : IngressSlot do
    if i >= ingress.seen[s] & i < ingress.count then
      if ingress.item[i].kind = CHUNK_END then
        if ingress.item[i].slice = s & ingress.item[i].flag then
          total := total + 1;
        endif;
      endif;
    endif;
  end;
  return total;
end;

-- Quiet state

function Drained() : boolean;
begin
  if source.active | ingress.count > 0 | west.count > 0 | read.valid | egress_open then
    return false;
  endif;
  for f : Entry do
    if table[f].allocated then
      return false;
    endif;
  end;
  for s : Slice do
    if slices[s].count > 0 | slices[s].granted then
      return false;
    endif;
    if word_credits[s] != WORD_BUDGET | desc_credits[s] != DESC_DEPTH then
      return false;
    endif;
  end;
  return true;
end;

startstate "reset"
begin
  undefine ingress;
  ingress.count := 0;
  for s : Slice do
    ingress.seen[s] := 0;
  end;

  undefine west;
  west.count := 0;
  for s : Slice do
    west.seen[s] := 0;
  end;

  undefine read;
  read.valid := false;

  undefine slices;
  for s : Slice do
    slices[s].count := 0;
    slices[s].granted := false;
    for f : Entry do
      slices[s].pending[f] := false;
    end;
    word_credits[s] := WORD_BUDGET;
    desc_credits[s] := DESC_DEPTH;
    release_words[s] := 0;
    release_descs[s] := 0;
  end;

  undefine table;
  for f : Entry do
    table[f].allocated := false;
  end;
  undefine source;
  source.active := false;
  allocate_next := 0;

  undefine merge;
  for f : Entry do
    merge.entry[f].phase := WAITING;
  end;
  egress_open := false;
  merge.head := ENTRY_COUNT - 1;
  ClearHead();
end;

-- Ingress and bookkeeping

rule "start frame"
  !source.active & !table[allocate_next].allocated & ingress.count < INGRESS_DEPTH
==>
var
  f : Entry;
begin
  f := allocate_next;
  MarkStale(f);

  -- Allocate the entry
  table[f].allocated := true;
  table[f].dropped := false;
  table[f].ended := false;
  table[f].done := false;
  table[f].good := true;
  allocate_next := (f + 1) % ENTRY_COUNT;

  -- Send the params beat
  source.active := true;
  source.entry := f;
  source.chunk := 0;
  PushIngress(PARAMS, f, 0, 0, false);
end;

-- Take a chunk from its start to its end
--
-- Nothing else of the frame happens between a chunk's start and its end, so
-- the reservation and the admission are one step here. A release arriving
-- between them acts as one arriving just before or just after the step.
rule "chunk"
  source.active & source.chunk < CHUNK_COUNT & ingress.count < INGRESS_DEPTH
==>
var
  f : Entry;
  s : Slice;
  keep : boolean;
  admit : boolean;
begin
  f := source.entry;
  s := source.chunk % SLICE_COUNT;

  -- Reserve at the start and admit at the end
  keep := !table[f].dropped & word_credits[s] >= CHUNK_WORDS;
  admit := keep & desc_credits[s] > 0;
  if admit then
    word_credits[s] := word_credits[s] - CHUNK_WORDS;
    desc_credits[s] := desc_credits[s] - 1;
  else
    table[f].dropped := true;
  endif;

  if keep | MERGE_HEARS_UNKEPT_END then
    PushIngress(CHUNK_END, f, s, source.chunk, admit);
  endif;
  source.chunk := source.chunk + 1;
end;

rule "end frame on the expected word"
  source.active & source.chunk = CHUNK_COUNT & ingress.count < INGRESS_DEPTH
==>
begin
  EndFrame(table[source.entry].good);
end;

-- End the frame by in_eof or in_sof on a wrong word
--
-- A cut chunk reserves at its start and is rejected at the cut, so it leaves
-- the credits as they were.
ruleset cut : boolean do
  rule "end frame early or late"
    source.active & (cut -> source.chunk < CHUNK_COUNT)
    & ingress.count + (cut ? 2 : 1) <= INGRESS_DEPTH
  ==>
  begin
    if cut then
      table[source.entry].dropped := true;
      PushIngress(CHUNK_END, source.entry, source.chunk % SLICE_COUNT, source.chunk, false);
    endif;
    EndFrame(false);
  end;
end;

rule "bookkeeping takes a done notice"
  west.count > 0 & west.seen[0] > 0
==>
var
  f : Entry;
begin
  f := west.item[0].entry;
  PopWest();
  Settle();

  -- Free the entry once its ingress has ended
  assert table[f].allocated & !table[f].done "done notice for an entry that is not busy";
  table[f].done := true;
  if table[f].ended then
    FreeEntry(f);
  endif;
end;

-- Return a slice's released credits
ruleset s : Slice do
  rule "bookkeeping takes the releases"
    release_words[s] > 0 | release_descs[s] > 0
  ==>
  begin
    assert word_credits[s] + release_words[s] <= WORD_BUDGET "word credit above its initial value";
    assert desc_credits[s] + release_descs[s] <= DESC_DEPTH "descriptor credit above its initial value";
    word_credits[s] := word_credits[s] + release_words[s];
    desc_credits[s] := desc_credits[s] + release_descs[s];
    release_words[s] := 0;
    release_descs[s] := 0;
  end;
end;

-- Slices

ruleset s : Slice do
  rule "slice takes an ingress beat"
    ingress.seen[s] < IngressLimit(s)
  ==>
  var
    f : Entry;
  begin
    alias item : ingress.item[ingress.seen[s]]; slice : slices[s] do
      f := item.entry;

      -- Clear the purge of the entry's old frame
      if item.kind = PARAMS & slice.pending[f] then
        if PARAMS_MARKS_PURGED then
          for i : DescSlot do
            if i < slice.count then
              if slice.queue[i].entry = f then
                slice.queue[i].purged := true;
              endif;
            endif;
          end;
        endif;
        slice.pending[f] := false;
      endif;

      -- Queue an admitted chunk
      if item.kind = CHUNK_END & item.slice = s & item.flag then
        assert slice.count < DESC_DEPTH "descriptor queue overflow";
        alias d : slice.queue[slice.count] do
          d.entry := f;
          d.chunk := item.chunk;
          d.words := CHUNK_WORDS;
          d.final := false;
          d.purged := false;
          d.stale := false;
        end;
        slice.count := slice.count + 1;
      endif;
    end;
    ingress.seen[s] := ingress.seen[s] + 1;
    Settle();
  end;

  rule "slice takes a request"
    west.seen[s] < WestLimit(s)
  ==>
  begin
    alias item : west.item[west.seen[s]]; slice : slices[s] do
      if item.kind = GRANT & item.slice = s then
        assert !slice.granted "second grant while one is waiting";
        slice.granted := true;
        slice.grant_entry := item.entry;
      endif;
      if item.kind = PURGE then
        assert !slice.pending[item.entry] "purge while the entry's last purge is pending";
        slice.pending[item.entry] := true;
      endif;
    end;
    west.seen[s] := west.seen[s] + 1;
    Settle();
  end;

  rule "slice pops a purged descriptor"
    HeadPurged(s)
  ==>
  begin
    release_descs[s] := release_descs[s] + 1;
    release_words[s] := release_words[s] + slices[s].queue[0].words;
    PopDescriptor(s);
  end;

  ruleset bad : boolean do
    rule "slice finishes a decoder-model result"
      exists i : DescSlot do i < slices[s].count & !slices[s].queue[i].final endexists
    ==>
    var
      found : boolean;
    begin
      found := false;
      for i : DescSlot do
        if !found & i < slices[s].count then
          if !slices[s].queue[i].final then
            slices[s].queue[i].final := true;
            slices[s].queue[i].bad := bad;
            found := true;
          endif;
        endif;
      end;
    end;
  end;

  rule "slice serves a grant"
    slices[s].granted & slices[s].count > 0 & !HeadPurged(s) & !read.valid
    & (slices[s].queue[0].final | !GRANT_WAITS_FOR_RESULT)
  ==>
  begin
    alias slice : slices[s]; d : slices[s].queue[0] do
      read.valid := true;
      read.entry := d.entry;
      read.slice := s;
      read.bad := false;
      if d.final then
        read.bad := d.bad;
      endif;
      read.stop := d.words = 1;
      read.chunk := d.chunk;
      read.final := d.final;
      read.stale := d.stale;

      -- Return the word and pop at the chunk's last beat
      d.words := d.words - 1;
      release_words[s] := release_words[s] + 1;
      if d.words = 0 then
        release_descs[s] := release_descs[s] + 1;
        PopDescriptor(s);
      endif;
      slice.granted := false;
      undefine slice.grant_entry;
    end;
  end;
end;

-- Egress merge

rule "merge takes an ingress beat"
  ingress.count > 0 & ingress.seen[SLICE_COUNT - 1] > 0
==>
begin
  alias item : ingress.item[0]; e : merge.entry[ingress.item[0].entry] do
    if item.kind = PARAMS then
      assert e.phase = WAITING "params for an entry the merge has not finished";
      e.phase := ACTIVE;
      e.dropped := false;
      e.decided := 0;
      e.admitted := 0;
      e.verdict := false;
    elsif e.phase = WAITING then
      assert !MERGE_WAITS_FOR_VERDICT "decision for an entry the merge has finished";
    elsif item.kind = CHUNK_END then
      assert !e.verdict & item.chunk = e.decided "chunk end out of order";
      assert !(item.flag & e.dropped) "admission after the frame was dropped";
      e.decided := e.decided + 1;
      if item.flag then
        e.admitted := e.admitted + 1;
      else
        e.dropped := true;
      endif;
    else
      assert !e.verdict "second verdict";
      e.verdict := true;
      e.good := item.flag;
      if !item.flag then
        e.dropped := true;
      endif;
    endif;
  end;
  PopIngress();
end;

rule "merge grants a beat"
  merge.entry[merge.head].phase = ACTIVE & !merge.entry[merge.head].dropped & !merge.bad
  & !merge.granted & merge.next < merge.entry[merge.head].admitted & west.count < WEST_DEPTH
==>
begin
  -- Write the frame header before the first grant
  if !merge.sent then
    assert !egress_open "frame header while another frame is open";
    egress_open := true;
    merge.sent := true;
  endif;

  PushWest(GRANT, merge.head, merge.next % SLICE_COUNT);
  merge.granted := true;
end;

rule "merge takes a read beat"
  read.valid
==>
begin
  assert merge.granted & merge.entry[merge.head].phase = ACTIVE "read beat without a grant";
  assert read.entry = merge.head & read.slice = merge.next % SLICE_COUNT "read beat from the wrong slice or frame";
  assert !read.stale "read beat from an earlier frame of the entry";
  assert read.final "read beat before its decoder-model result is final";
  assert read.chunk = merge.next "read beat out of chunk order";

  -- Drop the frame on a nonconforming chunk
  if read.bad then
    merge.bad := true;
  endif;

  merge.granted := false;
  if read.stop then
    assert merge.beats = CHUNK_WORDS - 1 "chunk ends early";
    merge.next := merge.next + 1;
    merge.beats := 0;
  else
    merge.beats := merge.beats + 1;
  endif;
  undefine read;
  read.valid := false;
end;

rule "merge aborts"
  merge.entry[merge.head].phase = ACTIVE & (merge.entry[merge.head].dropped | merge.bad)
  & merge.sent & (!merge.granted | !MERGE_DRAINS_GRANT)
==>
begin
  assert egress_open "abort without an open frame";
  egress_open := false;
  merge.sent := false;
end;

rule "merge finishes a dropped frame"
  merge.entry[merge.head].phase = ACTIVE & (merge.entry[merge.head].dropped | merge.bad)
  & !merge.sent & (!merge.granted | !MERGE_DRAINS_GRANT)
  & (merge.entry[merge.head].verdict | !MERGE_WAITS_FOR_VERDICT)
  & west.count + 2 <= WEST_DEPTH
==>
begin
  PushWest(PURGE, merge.head, 0);
  PushWest(DONE, merge.head, 0);
  RetireEntry(merge.head);
  ClearHead();
end;

rule "merge commits"
  merge.entry[merge.head].phase = ACTIVE & !merge.entry[merge.head].dropped & !merge.bad
  & merge.entry[merge.head].verdict & merge.next = CHUNK_COUNT & !merge.granted
  & west.count < WEST_DEPTH
==>
var
  f : Entry;
begin
  f := merge.head;
  assert egress_open "commit without an open frame";
  assert merge.entry[f].good "commit without a good verdict";
  assert table[f].allocated & !table[f].dropped & table[f].good "commit of a dropped or bad frame";
  egress_open := false;

  PushWest(DONE, f, 0);
  RetireEntry(f);
  ClearHead();
end;

-- Properties

invariant "word credits are conserved"
  forall s : Slice do HeldWords(s) = WORD_BUDGET endforall;

invariant "descriptor credits are conserved"
  forall s : Slice do HeldDescriptors(s) = DESC_DEPTH endforall;

liveness "every frame drains" Drained();
