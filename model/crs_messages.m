-- Prepass protocol, message level

const
  WINDOW: 2;
  RING: 4;
  RECORDS: 2;
  EPOCHS: 4;
  HOLD: 3;
  QUEUE: 2;
  STREAM: 2;
  MAXWORDS: 2;
  EXPANSION: 1;
  SPAN: 4;

-- Ring positions count from the release pointer and epochs from the draw
-- port's epoch, and record entries from the oldest one not returned. Each is a
-- rotation that changes no comparison, and it keeps the state space from
-- repeating itself at every offset.

type
  Tag: 0..WINDOW-1;
  TagCount: 0..WINDOW;
  Addr: 0..RING-1;
  WordCount: 0..RING;
  Offset: 0..SPAN;
  Entry: 0..RECORDS-1;
  EntryCount: 0..RECORDS;
  Epoch: 0..EPOCHS-1;
  DrawWords: 1..MAXWORDS;
  WordIndex: 0..MAXWORDS-1;
  WordsDone: 0..MAXWORDS;
  QueueCount: 0..QUEUE;
  QueueIndex: 0..QUEUE-1;
  StreamCount: 0..STREAM;
  StreamIndex: 0..STREAM-1;
  StartedIndex: 0..WINDOW-1;

  Kind: enum { Marker, EmptyDraw, ListDraw, StripDraw };
  Phase: enum { Waiting, Skipped, Expanding, Finished };
  Use: enum { Free, Spent, Written, Consumed };

  Item: record
    kind: Kind;
    words: DrawWords;
  end;

  Draw: record
    tag: Tag;
    kind: Kind;
    words: DrawWords;
    stamp: Epoch;
    base: Offset;
    phase: Phase;
    replay: boolean;
    next: Offset;
    landed: WordsDone;
    segs: EntryCount;
    segBase: Entry;
  end;

  Slot: record
    written: WordsDone;
    survivor: boolean;
    firstEpoch: Epoch;
    differs: boolean;
    stale: boolean;
    segs: EntryCount;
    segBase: Entry;
    segLast: boolean;
  end;

  Started: record
    tag: Tag;
    kind: Kind;
    base: Addr;
    words: DrawWords;
    sent: array [WordIndex] of boolean;
    segsSent: EntryCount;
    segsDone: boolean;
    stale: boolean;
  end;

var
  -- front end
  items: array [StreamIndex] of Item;
  itemCount: StreamCount;
  blockPos: StreamCount;
  prepassPos: StreamCount;

  -- block
  nextTag: Tag;
  headTag: Tag;
  wordEnd: Offset;
  segWrite: EntryCount;
  draws: array [QueueIndex] of Draw;
  drawFill: QueueCount;
  slots: array [Tag] of Slot;

  -- ports
  survivor: record
    valid: boolean;
    tag: Tag;
    addr: Addr;
    nonzero: boolean;
    epoch: Epoch;
    stale: boolean;
  end;
  segment: record
    valid: boolean;
    tag: Tag;
    last: boolean;
  end;
  credit: record
    valid: boolean;
    words: WordCount;
    draw: boolean;
    tag: Tag;
    segs: EntryCount;
  end;

  -- prepass
  ppEpoch: Epoch;
  ppTags: TagCount;
  ppWords: WordCount;
  ppSegs: EntryCount;
  ppNextTag: Tag;
  ppAlloc: WordCount;
  ppSegAlloc: EntryCount;
  started: array [StartedIndex] of Started;
  startedFill: TagCount;

  -- checks
  ring: array [Addr] of Use;
  records: array [Entry] of Use;

-- stream
procedure DropConsumedItems();
begin
  while blockPos > 0 & prepassPos > 0 do
    for i: StreamIndex do
      if i < STREAM - 1 then
        items[i] := items[i + 1];
      end;
    end;
    undefine items[STREAM - 1];
    itemCount := itemCount - 1;
    blockPos := blockPos - 1;
    prepassPos := prepassPos - 1;
  end;
end;

-- window lookup
function WindowDraw(tag: Tag): QueueCount;
begin
  for i: QueueIndex do
    if i < drawFill then
      if draws[i].phase = Waiting & draws[i].tag = tag then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function OldestWaiting(): QueueCount;
begin
  for i: QueueIndex do
    if i < drawFill then
      if draws[i].phase = Waiting then
        return i;
      end;
    end;
  end;
  return QUEUE;
end;

function ExpandingCount(): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < drawFill then
      if draws[i].phase = Expanding then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function Complete(d: Draw): boolean;
begin
  return slots[d.tag].written = d.words
       & (d.kind != StripDraw | slots[d.tag].segLast);
end;

-- release frontier
function Releasable(): Offset;
begin
  for i: QueueIndex do
    if i < drawFill then
      if draws[i].phase = Waiting then
        return draws[i].base;
      elsif draws[i].phase = Expanding & !draws[i].replay & draws[i].landed < draws[i].words then
        return draws[i].next;
      end;
    end;
  end;
  return wordEnd;
end;

procedure ClearSlot(tag: Tag);
begin
  slots[tag].written := 0;
  slots[tag].survivor := false;
  slots[tag].stale := false;
  slots[tag].segs := 0;
  slots[tag].segLast := false;
  undefine slots[tag].firstEpoch;
  undefine slots[tag].differs;
  undefine slots[tag].segBase;
end;

procedure DropStarted(index: StartedIndex);
begin
  for i: StartedIndex do
    if i >= index & i < WINDOW - 1 then
      started[i] := started[i + 1];
    end;
  end;
  undefine started[WINDOW - 1];
  startedFill := startedFill - 1;
end;

function StartedDone(s: Started): boolean;
begin
  for w: WordIndex do
    if w < s.words & !s.sent[w] then
      return false;
    end;
  end;
  return s.segsDone;
end;

-- front end
ruleset kind: Kind; words: DrawWords do
  rule "front end offers an item"
    itemCount < STREAM
    & (words = 1 | kind = ListDraw)
  ==>
  begin
    items[itemCount].kind := kind;
    if kind = Marker then
      undefine items[itemCount].words;
    else
      items[itemCount].words := words;
    end;
    itemCount := itemCount + 1;
  end;
end;

-- draw port
rule "draw port takes a marker"
  blockPos < itemCount
  & items[blockPos].kind = Marker
  & (OldestWaiting() = QUEUE
     | (EPOCHS + 1 - draws[OldestWaiting()].stamp) % EPOCHS < HOLD)
==>
begin
  for i: QueueIndex do
    if i < drawFill then
      draws[i].stamp := (draws[i].stamp + EPOCHS - 1) % EPOCHS;
    end;
  end;
  for t: Tag do
    if slots[t].written > 0 then
      slots[t].firstEpoch := (slots[t].firstEpoch + EPOCHS - 1) % EPOCHS;
    end;
  end;
  if survivor.valid then
    survivor.epoch := (survivor.epoch + EPOCHS - 1) % EPOCHS;
  end;
  ppEpoch := (ppEpoch + EPOCHS - 1) % EPOCHS;
  blockPos := blockPos + 1;
  DropConsumedItems();
end;

rule "draw port takes a draw"
  blockPos < itemCount
  & items[blockPos].kind != Marker
  & drawFill < QUEUE
==>
begin
  alias d: draws[drawFill] do
    d.tag := nextTag;
    d.kind := items[blockPos].kind;
    d.words := items[blockPos].words;
    d.stamp := 0;
    d.base := wordEnd;
    d.phase := Waiting;
    d.replay := false;
    undefine d.next;
    d.landed := 0;
    d.segs := 0;
    undefine d.segBase;
  end;
  drawFill := drawFill + 1;
  wordEnd := wordEnd + items[blockPos].words;
  nextTag := (nextTag + 1) % WINDOW;
  blockPos := blockPos + 1;
  DropConsumedItems();
end;

-- prepass intake
rule "prepass reads a marker"
  prepassPos < itemCount
  & items[prepassPos].kind = Marker
  & prepassPos < blockPos
==>
begin
  ppEpoch := (ppEpoch + 1) % EPOCHS;
  for i: StartedIndex do
    if i < startedFill then
      started[i].stale := true;
    end;
  end;
  prepassPos := prepassPos + 1;
  DropConsumedItems();
end;

rule "prepass starts a draw"
  prepassPos < itemCount
  & items[prepassPos].kind != Marker
  & ppTags > 0
  & ppWords >= items[prepassPos].words
==>
begin
  for i: StartedIndex do
    if i < startedFill then
      assert started[i].tag != ppNextTag "tag held by two draws";
    end;
  end;
  alias s: started[startedFill] do
    s.tag := ppNextTag;
    s.kind := items[prepassPos].kind;
    s.base := ppAlloc;
    s.words := items[prepassPos].words;
    for w: WordIndex do
      s.sent[w] := false;
    end;
    s.segsSent := 0;
    s.segsDone := items[prepassPos].kind != StripDraw;
    s.stale := false;
  end;
  for w: WordIndex do
    if w < items[prepassPos].words then
      assert ppAlloc + w < RING "word allocated beyond the ring";
      assert ring[ppAlloc + w] = Free "word allocated twice";
      ring[ppAlloc + w] := Spent;
    end;
  end;
  startedFill := startedFill + 1;
  ppAlloc := ppAlloc + items[prepassPos].words;
  ppWords := ppWords - items[prepassPos].words;
  ppTags := ppTags - 1;
  ppNextTag := (ppNextTag + 1) % WINDOW;
  prepassPos := prepassPos + 1;
  DropConsumedItems();
end;

-- prepass sends
ruleset i: StartedIndex; w: WordIndex; nonzero: boolean do
  rule "prepass sends a word"
    i < startedFill
    & w < started[i].words
    & !started[i].sent[w]
    & !survivor.valid
    & !(nonzero & started[i].kind = EmptyDraw)
  ==>
  begin
    survivor.valid := true;
    survivor.tag := started[i].tag;
    survivor.addr := started[i].base + w;
    survivor.nonzero := nonzero;
    survivor.epoch := ppEpoch;
    survivor.stale := started[i].stale;
    started[i].sent[w] := true;
    if StartedDone(started[i]) then
      DropStarted(i);
    end;
  end;
end;

ruleset i: StartedIndex; last: boolean do
  rule "prepass sends a segment record"
    i < startedFill
    & !started[i].segsDone
    & !(exists j: StartedIndex do j < i & !started[j].segsDone end)
    & ppSegs > 0
    & !segment.valid
    & (last | started[i].segsSent + 1 < RECORDS)
  ==>
  begin
    assert records[ppSegAlloc] = Free "record allocated twice";
    records[ppSegAlloc] := Spent;
    ppSegAlloc := ppSegAlloc + 1;
    ppSegs := ppSegs - 1;
    segment.valid := true;
    segment.tag := started[i].tag;
    segment.last := last;
    started[i].segsSent := started[i].segsSent + 1;
    started[i].segsDone := last;
    if StartedDone(started[i]) then
      DropStarted(i);
    end;
  end;
end;

-- survivor write
rule "block writes a survivor word"
  survivor.valid
==>
var index: QueueCount;
begin
  alias s: slots[survivor.tag] do
    index := WindowDraw(survivor.tag);
    cover "word before its descriptor" index = QUEUE;
    if index < QUEUE then
      assert s.written < draws[index].words "surplus word";
      assert survivor.addr >= draws[index].base
           & survivor.addr < draws[index].base + draws[index].words
             "word outside its draw's words";
    end;
    assert s.written < MAXWORDS "surplus word";
    assert ring[survivor.addr] = Spent "word written to an address not spent";
    ring[survivor.addr] := Written;
    if s.written = 0 then
      s.firstEpoch := survivor.epoch;
      s.differs := false;
    else
      s.differs := s.differs | survivor.epoch != s.firstEpoch;
    end;
    s.written := s.written + 1;
    s.survivor := s.survivor | survivor.nonzero;
    s.stale := s.stale | survivor.stale;
  end;
  survivor.valid := false;
  undefine survivor.tag;
  undefine survivor.addr;
  undefine survivor.nonzero;
  undefine survivor.epoch;
  undefine survivor.stale;
end;

-- segment write
rule "block writes a segment record"
  segment.valid
==>
var index: QueueCount;
begin
  alias s: slots[segment.tag] do
    index := WindowDraw(segment.tag);
    cover "record before its descriptor" index = QUEUE;
    if index < QUEUE then
      assert draws[index].kind = StripDraw "record for a list or empty draw";
    end;
    assert !s.segLast "record after the last";
    assert segWrite < RECORDS "record beyond the store";
    assert records[segWrite] = Spent "record written to an entry not spent";
    records[segWrite] := Written;
    if s.segs = 0 then
      s.segBase := segWrite;
    end;
    s.segs := s.segs + 1;
    s.segLast := segment.last;
  end;
  segWrite := segWrite + 1;
  segment.valid := false;
  undefine segment.tag;
  undefine segment.last;
end;

-- retire
rule "scoreboard retires the head"
  WindowDraw(headTag) < QUEUE
  & Complete(draws[WindowDraw(headTag)])
  & (ExpandingCount() < EXPANSION
     | draws[WindowDraw(headTag)].kind = EmptyDraw
     | (!slots[headTag].survivor
        & !slots[headTag].differs
        & slots[headTag].firstEpoch = draws[WindowDraw(headTag)].stamp))
==>
var index: QueueCount;
    replay: boolean;
begin
  index := WindowDraw(headTag);
  alias d: draws[index] do
  alias s: slots[headTag] do
    assert OldestWaiting() = index "retire out of API order";
    replay := d.kind != EmptyDraw & (s.differs | s.firstEpoch != d.stamp);
    if d.kind != EmptyDraw then
      assert replay = s.stale "replay does not match the culling epoch";
    end;
    cover "draw replays" replay;
    cover "stale empty draw retires" d.kind = EmptyDraw & s.stale;
    for w: WordIndex do
      if w < d.words then
        assert ring[d.base + w] = Written "retired with a word missing";
      end;
    end;
    d.segs := s.segs;
    if s.segs > 0 then
      d.segBase := s.segBase;
    end;
    if d.kind != EmptyDraw & (s.survivor | replay) then
      d.phase := Expanding;
      d.replay := replay;
    else
      d.phase := Skipped;
    end;
    if d.phase = Skipped | replay then
      for w: WordIndex do
        if w < d.words then
          ring[d.base + w] := Consumed;
        end;
      end;
    else
      d.next := d.base;
    end;
    if d.phase = Skipped then
      for r: Entry do
        if r < s.segs then
          records[s.segBase + r] := Consumed;
        end;
      end;
    end;
    undefine d.base;
  end;
  end;
  ClearSlot(headTag);
  headTag := (headTag + 1) % WINDOW;
end;

-- expansion
ruleset i: QueueIndex do
  rule "expansion read lands"
    i < drawFill
    & draws[i].phase = Expanding
    & !draws[i].replay
    & draws[i].landed < draws[i].words
    & !(exists j: QueueIndex do
          j < i & draws[j].phase = Expanding & !draws[j].replay & draws[j].landed < draws[j].words
        end)
  ==>
  begin
    alias d: draws[i] do
      assert d.next < RING "read beyond the ring";
      assert ring[d.next] = Written "read of a word not written";
      ring[d.next] := Consumed;
      d.landed := d.landed + 1;
      if d.landed = d.words then
        undefine d.next;
      else
        d.next := d.next + 1;
      end;
    end;
  end;

  rule "expansion finishes a draw"
    i < drawFill
    & draws[i].phase = Expanding
    & (draws[i].replay | draws[i].landed = draws[i].words)
    & !(exists j: QueueIndex do j < i & draws[j].phase = Expanding end)
  ==>
  begin
    alias d: draws[i] do
      for r: Entry do
        if r < d.segs then
          assert records[d.segBase + r] = Written "record overwritten before its walk";
          records[d.segBase + r] := Consumed;
        end;
      end;
      d.phase := Finished;
      d.landed := 0;
    end;
  end;
end;

-- credit beat
procedure ReleaseWords(count: WordCount);
begin
  for w: Addr do
    if w < count then
      assert ring[w] = Consumed "word released before its read landed";
    end;
  end;
  for w: Addr do
    if w + count < RING then
      ring[w] := ring[w + count];
    else
      ring[w] := Free;
    end;
  end;
  wordEnd := wordEnd - count;
  for i: QueueIndex do
    if i < drawFill then
      if !isundefined(draws[i].base) then
        draws[i].base := draws[i].base - count;
      end;
      if !isundefined(draws[i].next) then
        draws[i].next := draws[i].next - count;
      end;
    end;
  end;
  ppAlloc := ppAlloc - count;
  for i: StartedIndex do
    if i < startedFill then
      started[i].base := started[i].base - count;
    end;
  end;
  if survivor.valid then
    survivor.addr := survivor.addr - count;
  end;
end;

procedure ReturnRecords(count: EntryCount);
begin
  for r: Entry do
    if r < count then
      assert records[r] = Consumed "record released before its walk";
    end;
  end;
  for r: Entry do
    if r + count < RECORDS then
      records[r] := records[r + count];
    else
      records[r] := Free;
    end;
  end;
  segWrite := segWrite - count;
  ppSegAlloc := ppSegAlloc - count;
  for i: QueueIndex do
    if i < drawFill then
      if draws[i].segs > 0 & !isundefined(draws[i].segBase) then
        draws[i].segBase := draws[i].segBase - count;
      end;
    end;
  end;
  for t: Tag do
    if slots[t].segs > 0 then
      slots[t].segBase := slots[t].segBase - count;
    end;
  end;
end;

rule "block sends a credit beat"
  !credit.valid
  & (Releasable() > 0
     | (drawFill > 0 & (draws[0].phase = Skipped | draws[0].phase = Finished)))
==>
var words: Offset;
begin
  words := Releasable();
  assert words <= RING "release frontier beyond the ring";
  cover "whole ring returned in one beat" words = RING;
  ReleaseWords(words);
  credit.valid := true;
  credit.words := words;
  credit.draw := drawFill > 0 & (draws[0].phase = Skipped | draws[0].phase = Finished);
  if credit.draw then
    credit.tag := draws[0].tag;
    credit.segs := draws[0].segs;
    if draws[0].segs > 0 then
      assert draws[0].segBase = 0 "records returned out of order";
    end;
    for i: QueueIndex do
      if i < QUEUE - 1 then
        draws[i] := draws[i + 1];
      end;
    end;
    undefine draws[QUEUE - 1];
    drawFill := drawFill - 1;
    ReturnRecords(credit.segs);
  else
    undefine credit.tag;
    credit.segs := 0;
  end;
end;

rule "prepass takes a credit beat"
  credit.valid
==>
begin
  assert ppWords + credit.words <= RING "word credits above the total";
  assert ppSegs + credit.segs <= RECORDS "record credits above the total";
  ppWords := ppWords + credit.words;
  ppSegs := ppSegs + credit.segs;
  if credit.draw then
    assert ppTags < WINDOW "tag returned that the prepass did not take";
    assert credit.tag = (ppNextTag + ppTags) % WINDOW "tag returned out of order";
    for i: StartedIndex do
      if i < startedFill then
        assert started[i].tag != credit.tag "tag returned while its draw is still sending";
      end;
    end;
    ppTags := ppTags + 1;
  end;
  credit.valid := false;
  undefine credit.words;
  undefine credit.draw;
  undefine credit.tag;
  undefine credit.segs;
end;

startstate
begin
  undefine items;
  itemCount := 0;
  blockPos := 0;
  prepassPos := 0;

  nextTag := 0;
  headTag := 0;
  wordEnd := 0;
  segWrite := 0;
  undefine draws;
  drawFill := 0;
  for t: Tag do
    ClearSlot(t);
  end;

  survivor.valid := false;
  undefine survivor.tag;
  undefine survivor.addr;
  undefine survivor.nonzero;
  undefine survivor.epoch;
  undefine survivor.stale;
  segment.valid := false;
  undefine segment.tag;
  undefine segment.last;
  credit.valid := false;
  undefine credit.words;
  undefine credit.draw;
  undefine credit.tag;
  undefine credit.segs;

  ppEpoch := 0;
  ppTags := WINDOW;
  ppWords := RING;
  ppSegs := RECORDS;
  ppNextTag := 0;
  ppAlloc := 0;
  ppSegAlloc := 0;
  undefine started;
  startedFill := 0;

  for a: Addr do
    ring[a] := Free;
  end;
  for r: Entry do
    records[r] := Free;
  end;
end;

-- credit totals
function FreeWords(): WordCount;
var count: WordCount;
begin
  count := 0;
  for a: Addr do
    if ring[a] = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeRecords(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for r: Entry do
    if records[r] = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "word credits match free words"
  ppWords + (credit.valid ? credit.words : 0) = FreeWords();

invariant "record credits match free records"
  ppSegs + (credit.valid ? credit.segs : 0) = FreeRecords();

invariant "tag credits match draws in flight"
  ppTags + (credit.valid & credit.draw ? 1 : 0) + startedFill <= WINDOW;

-- reached cases
cover "marker held back"
  blockPos < itemCount
  & items[blockPos].kind = Marker
  & OldestWaiting() < QUEUE
  & (EPOCHS + 1 - draws[OldestWaiting()].stamp) % EPOCHS >= HOLD;

cover "prepass ahead of the draw port"
  prepassPos > blockPos & items[0].kind != Marker;

cover "skipped draw behind an expansion"
  drawFill = QUEUE & draws[0].phase = Expanding & draws[1].phase = Skipped;
