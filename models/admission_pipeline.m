-- Admission pipeline model

const
  SLICE_COUNT : 2;
  ENTRY_COUNT : 2;
  DESC_DEPTH  : 2;
  WORD_BUDGET : 3;
  LINES       : 2;
  CHUNK_COUNT : SLICE_COUNT * LINES;

  -- Chunk sizes in 8-byte halves of a 16-byte word (16 and 24 bytes)
  SHORT_CHUNK : 2;
  LONG_CHUNK  : 3;
  FRAME_HALVES_MAX : CHUNK_COUNT * LONG_CHUNK;

  -- Rules under test
  SEG0_START_FIRST     : true;
  REJECT_RETURNS_KEPT  : true;
  LOOP_CYCLES          : 1;

type
  Slice      : 0..SLICE_COUNT-1;
  Entry      : 0..ENTRY_COUNT-1;
  Halves     : SHORT_CHUNK..LONG_CHUNK;
  Position   : 0..FRAME_HALVES_MAX;
  WordCount  : 0..WORD_BUDGET;
  DescCount  : 0..DESC_DEPTH;
  WordDelta  : -WORD_BUDGET*2..WORD_BUDGET*2;
  DescDelta  : -DESC_DEPTH*2..DESC_DEPTH*2;
  WordSum    : -WORD_BUDGET*4..WORD_BUDGET*4;
  DescSum    : -DESC_DEPTH*4..DESC_DEPTH*4;
  DoneChoice : 0..ENTRY_COUNT;

  Action : enum { IDLE, WORD, EOF, SOF };

  -- One chunk piece of an ingress beat
  Segment : record
    valid : boolean;
    slice : Slice;
    start : boolean;
    stop  : boolean;
    cut   : boolean;
    words : WordCount;
  end;

  TableEntry : record
    allocated : boolean;
    dropped   : boolean;
    ended     : boolean;
    done      : boolean;
  end;

  Source : record
    active    : boolean;
    has_entry : boolean;
    entry     : Entry;
    size      : Halves;
    position  : Position;
  end;

var
  -- Bookkeeping registers
  table         : array [Entry] of TableEntry;
  word_credits  : array [Slice] of WordCount;
  desc_credits  : array [Slice] of DescCount;
  keep          : array [Slice] of boolean;
  allocate_next : Entry;

  -- Loop updates still on their way back (two-cycle loop only)
  late_drop     : array [Entry] of boolean;
  late_words    : array [Slice] of WordDelta;
  late_descs    : array [Slice] of DescDelta;

  -- Ingress
  source        : Source;

  -- Credits held by the slices and the merge
  owed_words    : array [Slice] of WordCount;
  owed_descs    : array [Slice] of DescCount;

  -- Reference state, updated one step at a time
  open          : array [Slice] of boolean;
  reserved      : array [Slice] of WordCount;
  seen_dropped  : array [Entry] of boolean;

-- Values seen inside one cycle
--
-- The steps of a beat read these, so each one sees the drop-table and credit
-- results of the steps before it. They are written back at the end of the
-- cycle.
var
  view_dropped : array [Entry] of boolean;
  view_words   : array [Slice] of WordSum;
  view_descs   : array [Slice] of DescSum;
  step_drop    : array [Entry] of boolean;
  step_words   : array [Slice] of WordDelta;
  step_descs   : array [Slice] of DescDelta;

procedure Drop(f : Entry);
begin
  view_dropped[f] := true;
  step_drop[f] := true;
  seen_dropped[f] := true;
end;

procedure ChunkStart(s : Slice; f : Entry; words : WordCount);
begin
  assert !open[s] "chunk start while the slice's chunk is open";
  open[s] := true;

  -- Reserve the words or drop the frame
  keep[s] := !view_dropped[f] & view_words[s] >= words;
  if keep[s] then
    assert !seen_dropped[f] "dropped frame reserves words";
    view_words[s] := view_words[s] - words;
    step_words[s] := step_words[s] - words;
    reserved[s] := words;
  else
    Drop(f);
  endif;
end;

procedure ChunkEnd(s : Slice; f : Entry; words : WordCount; cut : boolean);
var
  admit : boolean;
begin
  assert open[s] "chunk end before its start decision";
  open[s] := false;

  admit := keep[s] & !cut & !view_dropped[f] & view_descs[s] > 0;
  if admit then
    assert !seen_dropped[f] "dropped frame admits a chunk";
    view_descs[s] := view_descs[s] - 1;
    step_descs[s] := step_descs[s] - 1;
    owed_words[s] := owed_words[s] + reserved[s];
    owed_descs[s] := owed_descs[s] + 1;
  else
    -- Return the reservation
    if keep[s] | !REJECT_RETURNS_KEPT then
      view_words[s] := view_words[s] + words;
      step_words[s] := step_words[s] + words;
    endif;
    Drop(f);
  endif;
  reserved[s] := 0;
  undefine keep[s];
end;

procedure StartStep(seg : Segment; f : Entry);
begin
  if seg.start then
    ChunkStart(seg.slice, f, seg.words);
  endif;
end;

procedure EndStep(seg : Segment; f : Entry);
begin
  if seg.stop then
    ChunkEnd(seg.slice, f, seg.words, seg.cut);
  endif;
end;

-- Apply one cycle's updates to the registers
procedure WriteBack(drop : array [Entry] of boolean; words : array [Slice] of WordDelta; descs : array [Slice] of DescDelta);
var
  word_total : WordSum;
  desc_total : DescSum;
begin
  for f : Entry do
    if drop[f] & table[f].allocated then
      table[f].dropped := true;
    endif;
  end;
  for s : Slice do
    word_total := word_credits[s] + words[s];
    desc_total := desc_credits[s] + descs[s];
    assert word_total >= 0 & desc_total >= 0 "credit below zero";
    assert word_total <= WORD_BUDGET & desc_total <= DESC_DEPTH "credit above its initial value";
    word_credits[s] := word_total;
    desc_credits[s] := desc_total;
  end;
end;

function FrameHalves(size : Halves) : Position;
begin
  return CHUNK_COUNT * size;
end;

function WordsOf(size : Halves) : WordCount;
begin
  return (size + 1) / 2;
end;

startstate "reset"
begin
  for f : Entry do
    table[f].allocated := false;
    undefine table[f].dropped;
    undefine table[f].ended;
    undefine table[f].done;
    late_drop[f] := false;
    seen_dropped[f] := false;
  end;
  for s : Slice do
    word_credits[s] := WORD_BUDGET;
    desc_credits[s] := DESC_DEPTH;
    undefine keep[s];
    late_words[s] := 0;
    late_descs[s] := 0;
    owed_words[s] := 0;
    owed_descs[s] := 0;
    open[s] := false;
    reserved[s] := 0;
  end;
  allocate_next := 0;
  undefine source;
  source.active := false;
  undefine view_dropped;
  undefine view_words;
  undefine view_descs;
  undefine step_drop;
  undefine step_words;
  undefine step_descs;
end;

ruleset action : Action; size : Halves; supported : boolean;
        word0 : boolean; word1 : boolean; desc0 : boolean; desc1 : boolean;
        done_entry : DoneChoice do
  rule "cycle"
    (action = SOF | (size = SHORT_CHUNK & supported))
    & ((action = WORD | action = EOF) -> source.active)
    & (word0 -> owed_words[0] > 0) & (word1 -> owed_words[1] > 0)
    & (desc0 -> owed_descs[0] > 0) & (desc1 -> owed_descs[1] > 0)
    & (done_entry < ENTRY_COUNT -> table[done_entry].allocated & !table[done_entry].done)
  ==>
  var
    seg0 : Segment;
    seg1 : Segment;
    f : Entry;
    frame_halves : Position;
    chunk : 0..CHUNK_COUNT;
    offset : 0..LONG_CHUNK;
    remaining : 0..LONG_CHUNK;
    verdict : boolean;
    ended_entry : Entry;
    release_words : array [Slice] of 0..1;
    release_descs : array [Slice] of 0..1;
    word_total : WordSum;
    desc_total : DescSum;
  begin
    -- Read the registers
    for e : Entry do
      view_dropped[e] := table[e].allocated & table[e].dropped;
      step_drop[e] := false;
    end;
    for s : Slice do
      view_words[s] := word_credits[s];
      view_descs[s] := desc_credits[s];
      step_words[s] := 0;
      step_descs[s] := 0;
    end;
    undefine seg0;
    undefine seg1;
    seg0.valid := false;
    seg1.valid := false;
    verdict := false;

    -- Mark the segments of a data word
    if (action = WORD | action = EOF) & source.has_entry then
      f := source.entry;
      frame_halves := FrameHalves(source.size);
      if source.position < frame_halves then
        chunk := source.position / source.size;
        offset := source.position % source.size;
        remaining := source.size - offset;
        seg0.valid := true;
        seg0.slice := chunk % SLICE_COUNT;
        seg0.start := offset = 0;
        seg0.stop := remaining <= 2;
        seg0.cut := false;
        seg0.words := WordsOf(source.size);
        if remaining = 1 & chunk + 1 < CHUNK_COUNT then
          seg1.valid := true;
          seg1.slice := (chunk + 1) % SLICE_COUNT;
          seg1.start := true;
          seg1.stop := false;
          seg1.cut := false;
          seg1.words := WordsOf(source.size);
        endif;
        if source.position + 2 > frame_halves then
          source.position := frame_halves;
        else
          source.position := source.position + 2;
        endif;
      endif;

      -- Cut the open chunk on an early in_eof
      if action = EOF then
        verdict := true;
        ended_entry := f;
        if source.position < frame_halves then
          if seg1.valid then
            seg1.stop := true;
            seg1.cut := true;
          elsif seg0.valid & !seg0.stop then
            seg0.stop := true;
            seg0.cut := true;
          endif;
        endif;
      endif;
    endif;

    -- Cut the open chunk on an in_sof before in_eof
    if action = SOF & source.active & source.has_entry then
      f := source.entry;
      verdict := true;
      ended_entry := f;
      if source.position % source.size != 0 & source.position < FrameHalves(source.size) then
        seg0.valid := true;
        seg0.slice := (source.position / source.size) % SLICE_COUNT;
        seg0.start := false;
        seg0.stop := true;
        seg0.cut := true;
        seg0.words := WordsOf(source.size);
      endif;
    endif;

    -- Run the steps in beat order
    if seg0.valid then
      if SEG0_START_FIRST then
        StartStep(seg0, f);
        EndStep(seg0, f);
      else
        EndStep(seg0, f);
        StartStep(seg0, f);
      endif;
    endif;
    if seg1.valid then
      StartStep(seg1, f);
      EndStep(seg1, f);
    endif;

    -- Close the old frame
    if verdict then
      table[ended_entry].ended := true;
    endif;
    if action = EOF then
      undefine source;
      source.active := false;
    endif;

    -- Allocate the new frame
    if action = SOF then
      undefine source;
      source.active := true;
      source.has_entry := !table[allocate_next].allocated;
      if source.has_entry then
        f := allocate_next;
        table[f].allocated := true;
        table[f].dropped := false;
        table[f].ended := false;
        table[f].done := false;
        seen_dropped[f] := false;
        allocate_next := (f + 1) % ENTRY_COUNT;
        source.entry := f;
        source.size := size;
        source.position := 0;
        if !supported then
          table[f].dropped := true;
          seen_dropped[f] := true;
        endif;
      endif;
    endif;

    -- Write the loop state back
    if LOOP_CYCLES = 1 then
      WriteBack(step_drop, step_words, step_descs);
    else
      WriteBack(late_drop, late_words, late_descs);
      late_drop := step_drop;
      late_words := step_words;
      late_descs := step_descs;
    endif;

    -- Add the releases and the done notice at the end of the cycle
    release_words[0] := word0 ? 1 : 0;
    release_words[1] := word1 ? 1 : 0;
    release_descs[0] := desc0 ? 1 : 0;
    release_descs[1] := desc1 ? 1 : 0;
    for s : Slice do
      word_total := word_credits[s] + release_words[s];
      desc_total := desc_credits[s] + release_descs[s];
      assert word_total <= WORD_BUDGET & desc_total <= DESC_DEPTH "credit above its initial value";
      word_credits[s] := word_total;
      desc_credits[s] := desc_total;
      owed_words[s] := owed_words[s] - release_words[s];
      owed_descs[s] := owed_descs[s] - release_descs[s];
    end;
    if done_entry < ENTRY_COUNT then
      table[done_entry].done := true;
    endif;

    -- Free every entry whose frame is done and ended
    for e : Entry do
      if table[e].allocated then
        if table[e].done & table[e].ended then
          table[e].allocated := false;
          undefine table[e].dropped;
          undefine table[e].ended;
          undefine table[e].done;
        endif;
      endif;
    end;

    undefine view_dropped;
    undefine view_words;
    undefine view_descs;
    undefine step_drop;
    undefine step_words;
    undefine step_descs;
  end;
end;

-- Properties

invariant "word credits are conserved"
  forall s : Slice do
    word_credits[s] + late_words[s] + reserved[s] + owed_words[s] = WORD_BUDGET
  endforall;

invariant "descriptor credits are conserved"
  forall s : Slice do
    desc_credits[s] + late_descs[s] + owed_descs[s] = DESC_DEPTH
  endforall;
