-- Scoreboard, release walk and pair buffer, one rule per clock cycle

const
  WINDOW: 2;
  RING: 4;
  BANKS: 2;
  PAIRS: 2;
  MAXWORDS: 3;
  CULLED: 0;
  SURVIVING: 1;
  STALE: 2;
  CHOICES: 3 * MAXWORDS;

type
  Tag: 0..WINDOW-1;
  TagCount: 0..WINDOW;
  Addr: 0..RING-1;
  Position: 0..2*RING-1;
  WordCount: 0..RING;
  DrawWords: 1..MAXWORDS;
  WordIndex: 0..MAXWORDS-1;
  WordsDone: 0..MAXWORDS;
  PairIndex: 0..PAIRS-1;
  PairCount: 0..PAIRS;
  StartedIndex: 0..WINDOW-1;

  Class: 0..2;
  Use: enum { Free, Spent, Written, Consumed };
  PairState: enum { Reserved, Full };

  Plan: record
    words: DrawWords;
    class: Class;
    filled: boolean;
    started: boolean;
  end;

  Slot: record
    descriptor: boolean;
    words: DrawWords;
    base: Position;
    written: WordsDone;
    survivor: boolean;
    stale: boolean;
  end;

  Read: record
    valid: boolean;
    addr: Position;
    own: WordsDone;
  end;

  Pair: record
    state: PairState;
    tag: Tag;
    last: boolean;
  end;

  Returned: record
    tag: Tag;
    done: boolean;
  end;

  Started: record
    tag: Tag;
    base: Addr;
    words: DrawWords;
    class: Class;
    sent: array [WordIndex] of boolean;
  end;

var
  -- front end and prepass plan
  plans: array [Tag] of Plan;

  -- scoreboard
  slots: array [Tag] of Slot;
  headTag: Tag;
  fillTag: Tag;
  wordBase: Position;

  -- write buffer
  buffer: record
    valid: boolean;
    tag: Tag;
    addr: Addr;
    nonzero: boolean;
    stale: boolean;
  end;

  -- replay unit
  current: record
    valid: boolean;
    tag: Tag;
    next: Position;
    left: WordsDone;
    replay: boolean;
  end;
  request: Read;
  access: Read;
  pairs: array [PairIndex] of Pair;
  pairFill: PairCount;

  -- credits
  releasePtr: Position;
  returns: array [StartedIndex] of Returned;
  returnFill: TagCount;
  credit: record
    valid: boolean;
    words: WordCount;
    draw: boolean;
    tag: Tag;
  end;

  -- prepass
  ppTags: TagCount;
  ppWords: WordCount;
  ppNextTag: Tag;
  ppAlloc: Addr;
  started: array [StartedIndex] of Started;
  startedFill: TagCount;

  -- checks
  ring: array [Addr] of Use;

function Bank(addr: Position): 0..BANKS-1;
begin
  return addr % BANKS;
end;

function Complete(tag: Tag): boolean;
begin
  return slots[tag].descriptor & slots[tag].written = slots[tag].words;
end;

function NeedsExpansion(tag: Tag): boolean;
begin
  return slots[tag].survivor | slots[tag].stale;
end;

-- release frontier
function Frontier(): Position;
begin
  if access.valid & access.own > 0 then
    return access.addr;
  elsif request.valid & request.own > 0 then
    return request.addr;
  elsif current.valid & !current.replay & current.left > 0 then
    return current.next;
  elsif slots[headTag].descriptor then
    return slots[headTag].base;
  else
    return wordBase;
  end;
end;

procedure ClearSlot(tag: Tag);
begin
  slots[tag].descriptor := false;
  slots[tag].written := 0;
  slots[tag].survivor := false;
  slots[tag].stale := false;
  undefine slots[tag].words;
  undefine slots[tag].base;
end;

procedure ClearRead(var r: Read);
begin
  r.valid := false;
  undefine r.addr;
  undefine r.own;
end;

procedure DropPlanIfUsed(tag: Tag);
begin
  if plans[tag].filled & plans[tag].started then
    undefine plans[tag];
  end;
end;

function StartedDone(s: Started): boolean;
begin
  for w: WordIndex do
    if w < s.words & !s.sent[w] then
      return false;
    end;
  end;
  return true;
end;

-- draw choices
function ChoiceWords(choice: 1..CHOICES): DrawWords;
begin
  return (choice - 1) / 3 + 1;
end;

function ChoiceClass(choice: 1..CHOICES): Class;
begin
  return (choice - 1) % 3;
end;

function PlanAllows(tag: Tag; choice: 1..CHOICES): boolean;
begin
  return isundefined(plans[tag].words)
       | (plans[tag].words = ChoiceWords(choice) & plans[tag].class = ChoiceClass(choice));
end;

-- One cycle. The ruleset picks what the prepass, the front end and the
-- compress do in it, and the rest follows from the registers. A start or
-- fill choice of 1 to CHOICES gives the draw's words and class.
ruleset send: 0..WINDOW*MAXWORDS; start: 0..CHOICES; fill: 0..CHOICES; take: boolean do
  rule "clock"
    -- prepass offers a word of a started draw
    (send = WINDOW * MAXWORDS
     | (send / MAXWORDS < startedFill
        & send % MAXWORDS < started[send / MAXWORDS].words
        & !started[send / MAXWORDS].sent[send % MAXWORDS]))
    -- prepass starts the next draw
    & (start = 0
       | (ppTags > 0
          & PlanAllows(ppNextTag, start)
          & (isundefined(plans[ppNextTag].started) | !plans[ppNextTag].started)
          & ppWords >= ChoiceWords(start)))
    -- front end fills the next window slot
    & (fill = 0
       | (!slots[fillTag].descriptor
          & PlanAllows(fillTag, fill)
          & (isundefined(plans[fillTag].filled) | !plans[fillTag].filled)))
    & !(start > 0 & fill > 0 & ppNextTag = fillTag & start != fill)
  ==>
  var conflict: boolean;
      busy: boolean;
      finished: boolean;
      wrote: boolean;
      accepted: boolean;
      frontier: Position;
      release: WordCount;
      tag: Tag;
      stop: boolean;
      issued: boolean;
      index: StartedIndex;
      word: WordIndex;
      words: DrawWords;
      retired: TagCount;
  begin
    -- read request from its flop
    busy := current.valid;
    conflict := false;
    if request.valid then
      if request.own > 0 then
        for w: WordIndex do
          if w < request.own then
            assert ring[(request.addr + w) % RING] = Written "read of a word not written";
          end;
        end;
        if buffer.valid then
          conflict := Bank(request.addr) = Bank(buffer.addr)
                    | Bank((request.addr + 1) % (2 * RING)) = Bank(buffer.addr);
        end;
      end;
    end;

    -- credit beat taken by the prepass
    if credit.valid then
      assert ppWords + credit.words <= RING "word credits above the total";
      ppWords := ppWords + credit.words;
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
    end;

    -- bank write, waits on a read of its bank
    wrote := false;
    if buffer.valid then
      cover "write waits on a read of its bank" conflict;
      if !conflict then
        assert ring[buffer.addr] = Spent "word overwritten before its read landed";
        ring[buffer.addr] := Written;
        alias s: slots[buffer.tag] do
          cover "word before its descriptor" !s.descriptor;
          if s.descriptor then
            assert s.written < s.words "surplus word";
            assert (buffer.addr + RING - s.base % RING) % RING < s.words "word outside its draw";
          end;
          s.written := s.written + 1;
          s.survivor := s.survivor | buffer.nonzero;
          s.stale := s.stale | buffer.stale;
        end;
        wrote := true;
      end;
    end;

    -- survivor port
    accepted := false;
    if send < WINDOW * MAXWORDS then
      if !buffer.valid | wrote then
        index := send / MAXWORDS;
        word := send % MAXWORDS;
        buffer.valid := true;
        buffer.tag := started[index].tag;
        buffer.addr := (started[index].base + word) % RING;
        buffer.nonzero := started[index].class = SURVIVING;
        buffer.stale := started[index].class = STALE;
        started[index].sent[word] := true;
        accepted := true;
      end;
    end;
    if wrote & !accepted then
      buffer.valid := false;
      undefine buffer.tag;
      undefine buffer.addr;
      undefine buffer.nonzero;
      undefine buffer.stale;
    end;

    -- read pipeline lands into the pair buffer
    if access.valid then
      for w: WordIndex do
        if w < access.own then
          ring[(access.addr + w) % RING] := Consumed;
        end;
      end;
      for p: PairIndex do
        if p < pairFill & pairs[p].state = Reserved & access.valid then
          pairs[p].state := Full;
          access.valid := false;
        end;
      end;
      assert !access.valid "read landed with no entry reserved";
    end;
    access := request;

    -- compress takes the oldest pair
    if take & pairFill > 0 then
      if pairs[0].state = Full then
        finished := !pairs[0].last;
        for r: StartedIndex do
          if r < returnFill & !finished then
            if !returns[r].done then
              assert returns[r].tag = pairs[0].tag "draw finished out of API order";
              returns[r].done := true;
              finished := true;
            end;
          end;
        end;
        assert finished "draw finished that was never issued";
        for p: PairIndex do
          if p < PAIRS - 1 then
            pairs[p] := pairs[p + 1];
          end;
        end;
        undefine pairs[PAIRS - 1];
        pairFill := pairFill - 1;
      end;
    end;

    -- release walk and credit beat
    frontier := Frontier();
    assert (frontier + 2 * RING - releasePtr) % (2 * RING) <= RING "release frontier beyond the ring";
    release := (frontier + 2 * RING - releasePtr) % (2 * RING);
    cover "whole ring released in one beat" release = RING;
    for w: Addr do
      if w < release then
        assert ring[(releasePtr + w) % RING] = Consumed "word released before its read landed";
        ring[(releasePtr + w) % RING] := Free;
      end;
    end;
    releasePtr := frontier;
    credit.words := release;
    credit.draw := returnFill > 0 & returns[0].done;
    credit.valid := release > 0 | credit.draw;
    if credit.draw then
      credit.tag := returns[0].tag;
      for r: StartedIndex do
        if r < WINDOW - 1 then
          returns[r] := returns[r + 1];
        end;
      end;
      undefine returns[WINDOW - 1];
      returnFill := returnFill - 1;
    end;
    if !credit.draw then
      undefine credit.tag;
    end;
    if !credit.valid then
      undefine credit.words;
      undefine credit.draw;
    end;

    -- replay unit issues one pair read into a free entry
    ClearRead(request);
    cover "read waits for a free pair entry" current.valid & current.left > 0 & pairFill = PAIRS;
    if current.valid & current.left > 0 & pairFill < PAIRS then
      request.valid := true;
      request.addr := current.next;
      if current.replay then
        request.own := 0;
      else
        request.own := current.left > 1 ? 2 : 1;
      end;
      pairs[pairFill].state := Reserved;
      pairs[pairFill].tag := current.tag;
      pairs[pairFill].last := current.left <= 2;
      pairFill := pairFill + 1;
      if current.left <= 2 then
        current.valid := false;
        undefine current.tag;
        undefine current.next;
        undefine current.replay;
        current.left := 0;
      else
        current.next := (current.next + 2) % (2 * RING);
        current.left := current.left - 2;
      end;
    end;

    -- retire selection
    stop := false;
    issued := false;
    retired := 0;
    for step: StartedIndex do
      if !stop then
        tag := headTag;
        if !Complete(tag) then
          stop := true;
        elsif NeedsExpansion(tag) then
          if busy | issued then
            stop := true;
          else
            current.valid := true;
            current.tag := tag;
            current.next := slots[tag].base;
            current.left := slots[tag].words;
            current.replay := slots[tag].stale;
            assert returnFill < WINDOW "more draws returning than tags";
            returns[returnFill].tag := tag;
            returns[returnFill].done := false;
            returnFill := returnFill + 1;
            issued := true;
            stop := true;
          end;
        else
          for w: WordIndex do
            if w < slots[tag].words then
              ring[(slots[tag].base + w) % RING] := Consumed;
            end;
          end;
          assert returnFill < WINDOW "more draws returning than tags";
          returns[returnFill].tag := tag;
          returns[returnFill].done := true;
          returnFill := returnFill + 1;
        end;
        if !stop | issued then
          if slots[tag].stale then
            for w: WordIndex do
              if w < slots[tag].words then
                ring[(slots[tag].base + w) % RING] := Consumed;
              end;
            end;
          end;
          ClearSlot(tag);
          headTag := (headTag + 1) % WINDOW;
          retired := retired + 1;
        end;
      end;
    end;

    cover "two draws retire in one cycle" retired = WINDOW;
    cover "replaying draw issued" issued & current.replay;
    cover "beat with words and a tag" credit.valid & credit.draw & credit.words > 0;

    -- window fill
    if fill > 0 then
      if isundefined(plans[fillTag].words) then
        plans[fillTag].words := ChoiceWords(fill);
        plans[fillTag].class := ChoiceClass(fill);
        plans[fillTag].started := false;
      end;
      plans[fillTag].filled := true;
      slots[fillTag].descriptor := true;
      slots[fillTag].words := ChoiceWords(fill);
      slots[fillTag].base := wordBase;
      wordBase := (wordBase + ChoiceWords(fill)) % (2 * RING);
      DropPlanIfUsed(fillTag);
      fillTag := (fillTag + 1) % WINDOW;
    end;

    -- prepass starts a draw
    if start > 0 then
      words := ChoiceWords(start);
      if isundefined(plans[ppNextTag].words) then
        plans[ppNextTag].words := words;
        plans[ppNextTag].class := ChoiceClass(start);
        plans[ppNextTag].filled := false;
      end;
      plans[ppNextTag].started := true;
      alias s: started[startedFill] do
        s.tag := ppNextTag;
        s.base := ppAlloc;
        s.words := words;
        s.class := ChoiceClass(start);
        for w: WordIndex do
          s.sent[w] := false;
        end;
      end;
      for w: WordIndex do
        if w < words then
          assert ring[(ppAlloc + w) % RING] = Free "word allocated twice";
          ring[(ppAlloc + w) % RING] := Spent;
        end;
      end;
      startedFill := startedFill + 1;
      ppAlloc := (ppAlloc + words) % RING;
      ppWords := ppWords - words;
      ppTags := ppTags - 1;
      DropPlanIfUsed(ppNextTag);
      ppNextTag := (ppNextTag + 1) % WINDOW;
    end;

    -- prepass forgets draws it has sent
    for i: StartedIndex do
      if i < startedFill then
        if StartedDone(started[i]) then
          for j: StartedIndex do
            if j >= i & j < WINDOW - 1 then
              started[j] := started[j + 1];
            end;
          end;
          undefine started[WINDOW - 1];
          startedFill := startedFill - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine plans;
  for t: Tag do
    ClearSlot(t);
  end;
  headTag := 0;
  fillTag := 0;
  wordBase := 0;

  buffer.valid := false;
  undefine buffer.tag;
  undefine buffer.addr;
  undefine buffer.nonzero;
  undefine buffer.stale;

  current.valid := false;
  undefine current.tag;
  undefine current.next;
  current.left := 0;
  undefine current.replay;
  ClearRead(request);
  ClearRead(access);
  undefine pairs;
  pairFill := 0;

  releasePtr := 0;
  undefine returns;
  returnFill := 0;
  credit.valid := false;
  undefine credit.words;
  undefine credit.draw;
  undefine credit.tag;

  ppTags := WINDOW;
  ppWords := RING;
  ppNextTag := 0;
  ppAlloc := 0;
  undefine started;
  startedFill := 0;

  for a: Addr do
    ring[a] := Free;
  end;
end;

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

invariant "word credits match free words"
  ppWords + (credit.valid ? credit.words : 0) = FreeWords();

invariant "tags in flight within the window"
  ppTags + (credit.valid & credit.draw ? 1 : 0) + returnFill <= WINDOW;
