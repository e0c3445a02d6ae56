const
  -- RULES UNDER TEST
  CANCEL_LATER_WRITE: true;      -- a tag write to a way cancels the pending valid write of an older fill
  SNOOP_TRACKER_COPIES: true;    -- every tag write updates the tag-word copy of each tracker entry
  SNOOP_PIPE_COPIES: true;       -- and the copy a missing request carries to the tracker
  CLEAR_VICTIM_VALID: true;      -- the tag write clears the victim's valid bit
  REFILL_FAILING_WAY: true;      -- a parity refill replaces the way that failed
  HOLD_ENTRY_TO_RESPONSE: true;  -- a tracker entry stays matchable until its response edge

  -- SIZES
  DESCRIPTORS: 3;
  ENTRIES: 3;
  REQUESTS: 2;                   -- requests in the hit pipeline at once

  -- FILL EDGES, COUNTED FROM THE R BEAT
  EMPTY_SLOT: 5;
  TAG_WRITE: 6;
  DATA_WRITE: 8;
  VALID_WRITE: 9;
  RESPONSE: 11;

type
  Desc: scalarset(DESCRIPTORS);
  Entry: scalarset(ENTRIES);
  Way: 0..1;
  Phase: 0..RESPONSE;

  TagSlot: record
    used: boolean;
    desc: Desc;
  end;
  TagWord: array[Way] of TagSlot;

  Line: record
    used: boolean;
    desc: Desc;
    passed: boolean;      -- checks of the fill that wrote it
    corrupt: boolean;     -- parity fails on read
  end;

  -- request accepted k edges ago sits in Stage k
  Stage: record
    busy: boolean;
    desc: Desc;
    match: array[Way] of boolean;   -- tag word of edge 1 holds desc
    copy: TagWord;        -- tag-word copy for a miss
    failed: boolean;      -- parity miss
    failway: Way;
  end;

  FillState: enum { Free, Waiting, Filling };
  Fill: record
    state: FillState;
    desc: Desc;
    copy: TagWord;
    failed: boolean;
    failway: Way;
    phase: Phase;
    way: Way;             -- victim, from the tag write on
    armed: boolean;       -- valid write still pending
    passed: boolean;
  end;

var
  tag: TagWord;
  data: array[Way] of Line;
  valid: array[Way] of boolean;
  lru: Way;                      -- way to replace next
  pipe: array[0..4] of Stage;
  fill: array[Entry] of Fill;

-- FUNCTIONS

function other(w: Way): Way;
begin
  return 1 - w;
end;

function holds(s: TagSlot; d: Desc): boolean;
begin
  return s.used & s.desc = d;
end;

function same(a: TagSlot; b: TagSlot): boolean;
begin
  return a.used = b.used & (!a.used | a.desc = b.desc);
end;

-- A fill's phase counts the edges since its R beat, so at phase k - 1 it reaches fill edge k at the next clock edge.
function reaching(edge: Phase): boolean;
begin
  return exists e: Entry do fill[e].state = Filling & fill[e].phase + 1 = edge end;
end;

function input_ready(): boolean;
var count: 0..5;
begin
  count := 0;
  for k := 0 to 3 do
    if pipe[k].busy then
      count := count + 1;
    end;
  end;
  return !reaching(EMPTY_SLOT) & count < REQUESTS;
end;

procedure clear_stage(var s: Stage);
begin
  s.busy := false;
  undefine s.desc;
  undefine s.match;
  undefine s.copy;
  undefine s.failed;
  undefine s.failway;
end;

procedure free_fill(var f: Fill);
begin
  f.state := Free;
  undefine f.desc;
  undefine f.copy;
  undefine f.failed;
  undefine f.failway;
  undefine f.phase;
  undefine f.way;
  undefine f.armed;
  undefine f.passed;
end;

-- TAG WRITE AT FILL EDGE 6
-- The macro has no write mask, so the fill writes its own tag into the victim and the other way from its copy.

procedure tag_write(e: Entry);
var victim: Way;
    word: TagWord;
begin
  alias f: fill[e] do

    victim := lru;
    if REFILL_FAILING_WAY & f.failed then
      victim := f.failway;
    end;

    word := f.copy;
    word[victim].used := true;
    word[victim].desc := f.desc;
    assert same(word[other(victim)], tag[other(victim)]) "tag write restores a stale way";
    tag := word;

    if CLEAR_VICTIM_VALID then
      valid[victim] := false;
    end;
    if CANCEL_LATER_WRITE then
      for g: Entry do
        if g != e & fill[g].state = Filling & fill[g].phase >= TAG_WRITE & fill[g].phase < VALID_WRITE then
          if fill[g].armed & fill[g].way = victim then
            fill[g].armed := false;
          end;
        end;
      end;
    end;
    lru := other(victim);

    f.way := victim;
    f.armed := true;

    -- tag-word copies
    if SNOOP_TRACKER_COPIES then
      for g: Entry do
        if fill[g].state != Free then
          fill[g].copy := word;
        end;
      end;
    end;
    if SNOOP_PIPE_COPIES then
      for k := 1 to 4 do
        if pipe[k].busy then
          pipe[k].copy := word;
        end;
      end;
    end;

  end;
end;

-- ONE CLOCK EDGE
-- Every read below sees the state before the edge, then the writes of the edge are applied.

procedure step(verdict: boolean);
var hitting: boolean;
    hitway: Way;
    line: Line;
    joined: boolean;
    placed: boolean;
    writer: Entry;
    writing: boolean;
    before: TagWord;
begin
  before := tag;

  -- port use per edge
  assert !(pipe[0].busy & reaching(TAG_WRITE)) "tag macro read and written at one edge";
  assert !(pipe[2].busy & reaching(DATA_WRITE)) "data macros read and written at one edge";

  -- edge 3 of a hit: way compare and data read
  hitting := false;
  if pipe[2].busy & exists w: Way do pipe[2].match[w] & valid[w] end then
    hitway := 0;
    if !(pipe[2].match[0] & valid[0]) then
      hitway := 1;
    end;
    line := data[hitway];
    if line.corrupt then
      pipe[2].failed := true;
      pipe[2].failway := hitway;
    else
      assert line.used & line.desc = pipe[2].desc "hit returns another descriptor's data";
      assert line.passed "hit returns a rejected descriptor";
      hitting := true;
    end;
  end;

  -- edge 5 of a miss: tracker match or allocation
  -- A miss that finds every entry busy is held at the input, which this set does not see.
  if pipe[4].busy then
    joined := exists e: Entry do fill[e].state != Free & fill[e].desc = pipe[4].desc end;
    if !joined then
      placed := false;
      for e: Entry do
        if !placed & fill[e].state = Free then
          placed := true;
          fill[e].state := Waiting;
          fill[e].desc := pipe[4].desc;
          fill[e].copy := pipe[4].copy;
          fill[e].failed := pipe[4].failed;
          if pipe[4].failed then
            fill[e].failway := pipe[4].failway;
          end;
        end;
      end;
    end;
  end;

  -- fill writes
  writing := false;
  for e: Entry do
    if fill[e].state = Filling & fill[e].phase + 1 = TAG_WRITE then
      writer := e;
      writing := true;
    end;
  end;
  if writing then
    tag_write(writer);
  end;

  for e: Entry do
    alias f: fill[e] do
      if f.state = Filling then
        if f.phase + 1 = DATA_WRITE then
          data[f.way].used := true;
          data[f.way].desc := f.desc;
          data[f.way].passed := verdict;
          data[f.way].corrupt := false;
          f.passed := verdict;
        elsif f.phase + 1 = VALID_WRITE then
          if CLEAR_VICTIM_VALID then
            if f.armed & f.passed then
              valid[f.way] := true;
            end;
          elsif f.armed then
            valid[f.way] := f.passed;
          end;
          undefine f.armed;
        end;
      end;
    end;
  end;

  -- a hit makes its way the most recent unless a fill writes the set at this edge
  if hitting & !writing then
    lru := other(hitway);
  end;

  -- retire entries
  for e: Entry do
    if fill[e].state = Filling then
      if fill[e].phase + 1 = RESPONSE then
        free_fill(fill[e]);
      elsif !HOLD_ENTRY_TO_RESPONSE & fill[e].phase + 1 = VALID_WRITE then
        free_fill(fill[e]);
      else
        fill[e].phase := fill[e].phase + 1;
      end;
    end;
  end;

  -- advance the hit pipeline, misses go on to the tracker
  if hitting then
    clear_stage(pipe[2]);
  end;
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  if pipe[3].busy then
    undefine pipe[3].match;
  end;
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  if pipe[1].busy then
    pipe[1].copy := before;
    for w: Way do
      pipe[1].match[w] := holds(before[w], pipe[1].desc);
    end;
    pipe[1].failed := false;
  end;
  clear_stage(pipe[0]);

end;

procedure accept(d: Desc);
begin
  pipe[0].busy := true;
  pipe[0].desc := d;
end;

procedure beat(e: Entry);
begin
  fill[e].state := Filling;
  fill[e].phase := 0;
end;

-- INITIAL STATE

startstate
begin
  for w: Way do
    tag[w].used := false;
    undefine tag[w].desc;
    data[w].used := false;
    undefine data[w].desc;
    undefine data[w].passed;
    data[w].corrupt := false;
    valid[w] := false;
  end;
  lru := 0;
  for k := 0 to 4 do
    clear_stage(pipe[k]);
  end;
  for e: Entry do
    free_fill(fill[e]);
  end;
end;

-- TRANSITIONS
-- The verdict of the fill's checks is chosen at its data write, the only edge at which it is stored.

ruleset verdict: boolean do

  rule "edge"
    verdict -> reaching(DATA_WRITE)
  ==>
  begin
    step(verdict);
  end;

  ruleset d: Desc do
    rule "edge with request"
      (verdict -> reaching(DATA_WRITE)) & input_ready()
    ==>
    begin
      step(verdict);
      accept(d);
    end;
  end;

  ruleset e: Entry do
    rule "edge with R beat"
      (verdict -> reaching(DATA_WRITE)) & fill[e].state = Waiting
    ==>
    begin
      step(verdict);
      beat(e);
    end;
  end;

  ruleset d: Desc; e: Entry do
    rule "edge with request and R beat"
      (verdict -> reaching(DATA_WRITE)) & input_ready() & fill[e].state = Waiting
    ==>
    begin
      step(verdict);
      accept(d);
      beat(e);
    end;
  end;

end;

-- parity error in a valid line
ruleset w: Way do
  rule "parity fault"
    valid[w] & !data[w].corrupt
  ==>
  begin
    data[w].corrupt := true;
  end;
end;

-- PROPERTIES

invariant "line valid in both ways"
  !(valid[0] & valid[1] & same(tag[0], tag[1]));

invariant "valid way without a tag"
  forall w: Way do valid[w] -> tag[w].used end;
