const
  -- RULES UNDER TEST
  RETRY_WHEN_FULL: true;            -- a missing lookup that finds the miss queue full is answered retry
  KEEP_FOR_RETRIED: true;           -- after GRACE entries taken, free entries go only to the kept retried lookups
  HOLD_UNTIL_RELEASE: true;         -- a unit that acknowledged a packet stays closed until the request falls
  PARTITION_DRAIN: true;            -- a partition applies a packet only with no miss in flight
  TAG_BARRIER_IN_PARTITIONS: true;  -- a tag packet clears every partition's valid bits
  BANK_DRAIN_BEFORE_CLEAR: true;    -- a bank clears its directory only with no line fetch in flight
  BIST_DRAIN: true;                 -- the engines take the macros only after all traffic has drained
  BIST_RELEASE_AFTER_CLEAR: true;   -- after an abort the ports reopen only once the engines stopped and valid bits cleared
  BIST_HOLD_START: true;            -- a start during an abort waits until the release

  -- SIZES
  PARTITIONS: 2;
  DESCRIPTORS: 2;
  REQUESTERS: 2;
  QUEUE: 1;
  PACKETS: 3;
  FRESH: PACKETS;
  GRACE: 1;                         -- entries taken while a mark stands before the marks are kept
  LOOKUPS: PARTITIONS * DESCRIPTORS;
  PASS_BOUND: 2 * (LOOKUPS - 1) + GRACE;

type
  Part: scalarset(PARTITIONS);
  Desc: scalarset(DESCRIPTORS);     -- descriptor d lies in page d, whose tag is in tag line d
  Requester: scalarset(REQUESTERS);
  Slot: 1..QUEUE;

  -- index of the first packet that made a value old, FRESH while it is current
  Gen: 0..FRESH;

  Request: record
    busy: boolean;
    part: Part;
    desc: Desc;
    acked: Gen;                     -- packets acknowledged before the request was accepted
  end;

  CacheLine: record
    valid: boolean;
    gen: Gen;
    passed: boolean;
    pattern: boolean;               -- overwritten by a BIST run
  end;

  EntryState: enum { Free, Fetching, Looking, Replaying, Retrying };
  Entry: record
    state: EntryState;
    waiters: array[Requester] of boolean;
    gen: Gen;                       -- context and descriptor values the miss was fetched with
  end;

  ResultKind: enum { Empty, Hit, Miss, Retry, AxiError };
  Result: record
    kind: ResultKind;
    gen: Gen;
  end;

  Barrier: enum { Open, Draining, Applied };

  Partition: record
    barrier: Barrier;
    ack: boolean;
    context: Gen;                   -- packet not yet applied to the context table
    cache: array[Desc] of CacheLine;
    entry: array[Desc] of Entry;
    lookup: array[Desc] of boolean;
    result: array[Desc] of array[0..1] of Result;
  end;

  TagLine: record
    present: boolean;
    gen: Gen;
    pattern: boolean;
  end;

  QueueEntry: record
    busy: boolean;
    line: Desc;
    waiters: array[Part] of boolean;
    gen: Gen;                       -- tag base and table the line fetch was issued with
  end;

  Bank: record
    barrier: Barrier;
    ack: boolean;
    base: Gen;                      -- packet not yet applied to the tag base
    line: array[Desc] of TagLine;
    queue: array[Slot] of QueueEntry;
    marked: array[Part] of array[Desc] of boolean;   -- answered retry, not yet answered otherwise
    kept: array[Part] of array[Desc] of boolean;
    taken: 0..GRACE;                -- entries taken while a mark stood
    passed: array[Part] of array[Desc] of 0..PASS_BOUND + 1;   -- entries others took while marked
  end;

  PacketKind: enum { ContextPacket, TagPacket };
  DecoderPhase: enum { Idle, Requesting, Releasing };
  Decoder: record
    phase: DecoderPhase;
    kind: PacketKind;
    named: array[Part] of boolean;
    issued: 0..PACKETS;
    acked: 0..PACKETS;
  end;

  BistPhase: enum { Ready, Closing, Running, Stopping, Finished };
  Bist: record
    run: boolean;                   -- TAP run bit after the synchronizer
    phase: BistPhase;
    held: boolean;                  -- start seen while the last run was still stopping
    done: boolean;
  end;

var
  request: array[Requester] of Request;
  part: array[Part] of Partition;
  bank: Bank;
  decoder: Decoder;
  bist: Bist;

-- FUNCTIONS

function older(a: Gen; b: Gen): Gen;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function engines_busy(): boolean;
begin
  return bist.phase = Running | bist.phase = Stopping;
end;

function bist_closed(): boolean;
begin
  return bist.phase = Closing | bist.phase = Running | bist.phase = Finished |
         (bist.phase = Stopping & BIST_RELEASE_AFTER_CLEAR);
end;

function part_open(p: Part): boolean;
begin
  return part[p].barrier = Open & !bist_closed();
end;

function part_idle(p: Part): boolean;
begin
  return forall d: Desc do part[p].entry[d].state = Free end;
end;

function queue_idle(): boolean;
begin
  return forall s: Slot do !bank.queue[s].busy end;
end;

function room(): boolean;
begin
  return exists s: Slot do !bank.queue[s].busy end;
end;

function keeping(): boolean;
begin
  return exists p: Part do exists d: Desc do bank.kept[p][d] end end;
end;

-- A free entry that this lookup may take, and the room that its partition is shown.
function may_take(p: Part; d: Desc): boolean;
begin
  return !KEEP_FOR_RETRIED | (keeping() -> bank.kept[p][d]);
end;

function room_for(p: Part): boolean;
begin
  return room() & (!KEEP_FOR_RETRIED | !keeping() | exists d: Desc do bank.kept[p][d] end);
end;

function named_part(p: Part): boolean;
begin
  return decoder.phase != Idle & decoder.named[p];
end;

function named_bank(): boolean;
begin
  return decoder.phase != Idle & decoder.kind = TagPacket;
end;

procedure age(var g: Gen);
begin
  if g = FRESH then
    g := decoder.issued;
  end;
end;

procedure free_entry(var e: Entry);
begin
  e.state := Free;
  for r: Requester do
    e.waiters[r] := false;
  end;
  undefine e.gen;
end;

procedure invalidate(var c: CacheLine);
begin
  c.valid := false;
  undefine c.gen;
  undefine c.passed;
  undefine c.pattern;
end;

procedure drop_line(var t: TagLine);
begin
  t.present := false;
  undefine t.gen;
  undefine t.pattern;
end;

procedure free_slot(var q: QueueEntry);
begin
  q.busy := false;
  undefine q.line;
  for p: Part do
    q.waiters[p] := false;
  end;
  undefine q.gen;
end;

procedure send_result(p: Part; d: Desc; kind: ResultKind; g: Gen);
begin
  alias c: part[p].result[d] do
    if c[0].kind = Empty then
      c[0].kind := kind;
      if kind = Hit then
        c[0].gen := g;
      end;
    else
      assert c[1].kind = Empty "tag result channel overflows";
      c[1].kind := kind;
      if kind = Hit then
        c[1].gen := g;
      end;
    end;
  end;
end;

procedure pop_result(p: Part; d: Desc);
begin
  alias c: part[p].result[d] do
    c[0] := c[1];
    c[1].kind := Empty;
    undefine c[1].gen;
  end;
end;

-- A response to a request carries the age of the values it was validated with.
procedure respond(r: Requester; g: Gen);
begin
  assert request[r].busy "response to no request";
  assert g >= request[r].acked "request accepted after an acknowledgement gets old values";
  request[r].busy := false;
  undefine request[r].part;
  undefine request[r].desc;
  undefine request[r].acked;
end;

procedure complete(p: Part; d: Desc; g: Gen);
begin
  for r: Requester do
    if part[p].entry[d].waiters[r] then
      assert request[r].part = p & request[r].desc = d "response to another partition or descriptor";
      respond(r, g);
    end;
  end;
  free_entry(part[p].entry[d]);
end;

procedure clear_cache(p: Part);
begin
  for d: Desc do
    invalidate(part[p].cache[d]);
  end;
end;

procedure clear_directory();
begin
  for d: Desc do
    drop_line(bank.line[d]);
  end;
end;

procedure answered(p: Part; d: Desc);
begin
  bank.marked[p][d] := false;
  bank.kept[p][d] := false;
  bank.passed[p][d] := 0;
end;

-- INITIAL STATE

startstate
begin
  for r: Requester do
    request[r].busy := false;
    undefine request[r].part;
    undefine request[r].desc;
    undefine request[r].acked;
  end;

  for p: Part do
    part[p].barrier := Open;
    part[p].ack := false;
    part[p].context := FRESH;
    for d: Desc do
      invalidate(part[p].cache[d]);
      free_entry(part[p].entry[d]);
      part[p].lookup[d] := false;
      for i := 0 to 1 do
        part[p].result[d][i].kind := Empty;
        undefine part[p].result[d][i].gen;
      end;
    end;
  end;

  bank.barrier := Open;
  bank.ack := false;
  bank.base := FRESH;
  clear_directory();
  for s: Slot do
    free_slot(bank.queue[s]);
  end;
  for p: Part do
    for d: Desc do
      answered(p, d);
    end;
  end;
  bank.taken := 0;

  decoder.phase := Idle;
  undefine decoder.kind;
  for p: Part do
    decoder.named[p] := false;
  end;
  decoder.issued := 0;
  decoder.acked := 0;

  bist.run := false;
  bist.phase := Ready;
  bist.held := false;
  bist.done := false;
end;

-- REQUESTS

ruleset r: Requester; p: Part; d: Desc do
  rule "request accepted"
    !request[r].busy & part_open(p)
  ==>
  begin
    request[r].busy := true;
    request[r].part := p;
    request[r].desc := d;
    request[r].acked := decoder.acked;

    alias c: part[p].cache[d]; e: part[p].entry[d] do
      if c.valid then
        assert c.passed "valid descriptor that failed its checks";
        assert !c.pattern "hit returns a BIST pattern";
        respond(r, c.gen);
      elsif e.state != Free then
        e.waiters[r] := true;
      else
        e.state := Fetching;
        e.waiters[r] := true;
        e.gen := part[p].context;
      end;
    end;
  end;
end;

-- DESCRIPTOR FILL
-- An AXI error or a failed aperture check gives null without a tag lookup.

ruleset p: Part; d: Desc; good: boolean do
  rule "descriptor R beat"
    part[p].entry[d].state = Fetching
  ==>
  begin
    assert !engines_busy() "descriptor fill while the engines hold the macros";
    if good then
      part[p].entry[d].state := Looking;
      part[p].lookup[d] := true;
    else
      complete(p, d, part[p].entry[d].gen);
    end;
  end;
end;

-- TAG LOOKUP IN THE BANK

ruleset p: Part; d: Desc do
  rule "tag lookup"
    part[p].lookup[d]
  ==>
  var placed: boolean;
  begin
    assert !engines_busy() "tag lookup while the engines hold the macros";
    part[p].lookup[d] := false;

    if bank.line[d].present then
      assert !bank.line[d].pattern "tag lookup hits a BIST pattern";
      answered(p, d);
      send_result(p, d, Hit, bank.line[d].gen);
    elsif exists s: Slot do bank.queue[s].busy & bank.queue[s].line = d end then
      answered(p, d);
      for s: Slot do
        if bank.queue[s].busy & bank.queue[s].line = d then
          bank.queue[s].waiters[p] := true;
        end;
      end;
      send_result(p, d, Miss, FRESH);
    elsif room() & may_take(p, d) then
      for q: Part do
        for x: Desc do
          if bank.marked[q][x] & !(q = p & x = d) then
            assert bank.passed[q][x] < PASS_BOUND "retried lookup passed by more entries than the bound";
            bank.passed[q][x] := bank.passed[q][x] + 1;
          end;
        end;
      end;
      if KEEP_FOR_RETRIED & !keeping() & exists q: Part do exists x: Desc do bank.marked[q][x] end end then
        if bank.taken = GRACE - 1 then
          bank.taken := 0;
          for q: Part do
            for x: Desc do
              bank.kept[q][x] := bank.marked[q][x] & !(q = p & x = d);
            end;
          end;
        else
          bank.taken := bank.taken + 1;
        end;
      end;
      answered(p, d);
      placed := false;
      for s: Slot do
        if !placed & !bank.queue[s].busy then
          placed := true;
          bank.queue[s].busy := true;
          bank.queue[s].line := d;
          bank.queue[s].waiters[p] := true;
          bank.queue[s].gen := bank.base;
        end;
      end;
      send_result(p, d, Miss, FRESH);
    else
      assert RETRY_WHEN_FULL "missing tag lookup finds the miss queue full";
      bank.marked[p][d] := true;
      send_result(p, d, Retry, FRESH);
    end;
  end;
end;

-- TAG LINE FILL
-- The bank answers every lookup waiting on the line from the registered R beat.

ruleset s: Slot; good: boolean do
  rule "tag line R beat"
    bank.queue[s].busy
  ==>
  begin
    assert !engines_busy() "tag line fill while the engines hold the macros";
    alias q: bank.queue[s] do
      if good then
        bank.line[q.line].present := true;
        bank.line[q.line].gen := q.gen;
        bank.line[q.line].pattern := false;
      end;
      for p: Part do
        if q.waiters[p] then
          if good then
            send_result(p, q.line, Hit, q.gen);
          else
            send_result(p, q.line, AxiError, FRESH);
          end;
        end;
      end;
      free_slot(q);
    end;
  end;
end;

-- TAG RESULT IN THE PARTITION
-- The key compare runs on a hit, and only a passing descriptor is written valid.

ruleset p: Part; d: Desc; key: boolean do
  rule "tag result"
    part[p].result[d][0].kind != Empty &
    (key -> part[p].result[d][0].kind = Hit)
  ==>
  var g: Gen;
  begin
    assert !engines_busy() "descriptor written while the engines hold the macros";
    alias e: part[p].entry[d]; m: part[p].result[d][0] do
      switch m.kind
      case Hit:
        assert e.state = Looking | e.state = Replaying "unexpected tag hit";
        g := older(e.gen, m.gen);
        if key then
          part[p].cache[d].valid := true;
          part[p].cache[d].gen := g;
          part[p].cache[d].passed := true;
          part[p].cache[d].pattern := false;
        end;
        complete(p, d, g);
      case Miss:
        assert e.state = Looking "unexpected tag miss";
        e.state := Replaying;
      case Retry:
        assert e.state = Looking "unexpected tag retry";
        e.state := Retrying;
      case AxiError:
        assert e.state = Looking | e.state = Replaying "unexpected tag error";
        complete(p, d, e.gen);
      end;
    end;
    pop_result(p, d);
  end;
end;

-- The partition keeps the fill and resends its lookup once the bank's miss queue has room.
ruleset p: Part; d: Desc do
  rule "lookup resent"
    part[p].entry[d].state = Retrying & room_for(p)
  ==>
  begin
    part[p].entry[d].state := Looking;
    part[p].lookup[d] := true;
  end;
end;

-- CONFIGURATION PACKETS
-- A context write and an invalidate-descriptors packet act alike here, and so do invalidate tags and set tag base.

ruleset p: Part; all: boolean do
  rule "context packet"
    decoder.phase = Idle & bist.phase = Ready & decoder.issued < PACKETS
  ==>
  begin
    decoder.phase := Requesting;
    decoder.kind := ContextPacket;
    for q: Part do
      decoder.named[q] := all | q = p;
      if decoder.named[q] then
        age(part[q].context);
        for d: Desc do
          if part[q].cache[d].valid then
            age(part[q].cache[d].gen);
          end;
          if part[q].entry[d].state != Free then
            age(part[q].entry[d].gen);
          end;
        end;
      end;
    end;
    decoder.issued := decoder.issued + 1;
  end;
end;

rule "tag packet"
  decoder.phase = Idle & bist.phase = Ready & decoder.issued < PACKETS
==>
begin
  decoder.phase := Requesting;
  decoder.kind := TagPacket;
  for p: Part do
    decoder.named[p] := true;
    for d: Desc do
      if part[p].cache[d].valid then
        age(part[p].cache[d].gen);
      end;
      for i := 0 to 1 do
        if part[p].result[d][i].kind = Hit then
          age(part[p].result[d][i].gen);
        end;
      end;
    end;
  end;
  age(bank.base);
  for d: Desc do
    if bank.line[d].present then
      age(bank.line[d].gen);
    end;
  end;
  for s: Slot do
    if bank.queue[s].busy then
      age(bank.queue[s].gen);
    end;
  end;
  decoder.issued := decoder.issued + 1;
end;

ruleset p: Part do
  rule "partition closes for packet"
    decoder.phase = Requesting & named_part(p) & part[p].barrier = Open & !part[p].ack
  ==>
  begin
    part[p].barrier := Draining;
  end;

  rule "partition applies packet"
    part[p].barrier = Draining & (part_idle(p) | !PARTITION_DRAIN)
  ==>
  begin
    if decoder.kind = ContextPacket then
      part[p].context := FRESH;
      clear_cache(p);
    elsif TAG_BARRIER_IN_PARTITIONS then
      clear_cache(p);
    end;
    part[p].ack := true;
    if HOLD_UNTIL_RELEASE then
      part[p].barrier := Applied;
    else
      part[p].barrier := Open;
    end;
  end;

  rule "partition released"
    decoder.phase = Releasing & part[p].ack
  ==>
  begin
    part[p].ack := false;
    part[p].barrier := Open;
  end;
end;

rule "bank closes for packet"
  decoder.phase = Requesting & named_bank() & bank.barrier = Open & !bank.ack
==>
begin
  bank.barrier := Draining;
end;

-- The bank keeps answering lookups through the whole barrier, since draining partitions still need tags.
rule "bank applies packet"
  bank.barrier = Draining & (queue_idle() | !BANK_DRAIN_BEFORE_CLEAR)
==>
begin
  clear_directory();
  bank.base := FRESH;
  bank.ack := true;
  if HOLD_UNTIL_RELEASE then
    bank.barrier := Applied;
  else
    bank.barrier := Open;
  end;
end;

rule "bank released"
  decoder.phase = Releasing & bank.ack
==>
begin
  bank.ack := false;
  bank.barrier := Open;
end;

rule "packet acknowledged"
  decoder.phase = Requesting &
  (forall p: Part do decoder.named[p] -> part[p].ack end) &
  (decoder.kind = TagPacket -> bank.ack)
==>
begin
  decoder.acked := decoder.acked + 1;
  decoder.phase := Releasing;
end;

rule "packet finished"
  decoder.phase = Releasing &
  (forall p: Part do !part[p].ack end) & !bank.ack
==>
begin
  decoder.phase := Idle;
  undefine decoder.kind;
  for p: Part do
    decoder.named[p] := false;
  end;
end;

-- MEMORY BIST

procedure start_bist();
begin
  assert !engines_busy() "engines started while still running";
  bist.phase := Closing;
  bist.held := false;
end;

rule "TAP sets run"
  !bist.run
==>
begin
  bist.run := true;
  if bist.phase = Ready then
    start_bist();
  elsif BIST_HOLD_START then
    bist.held := true;
  else
    start_bist();
  end;
end;

-- TAP write of zero or TAP reset
rule "TAP clears run"
  bist.run
==>
begin
  bist.run := false;
  bist.held := false;
  switch bist.phase
  case Closing:
    bist.phase := Ready;
  case Running:
    bist.phase := Stopping;
  case Finished:
    bist.done := false;
    bist.phase := Ready;
  else
  end;
end;

rule "engines take the macros"
  bist.phase = Closing &
  (decoder.phase = Idle & queue_idle() & (forall p: Part do part_idle(p) end) | !BIST_DRAIN)
==>
begin
  bist.phase := Running;
  for p: Part do
    for d: Desc do
      if part[p].cache[d].valid then
        part[p].cache[d].pattern := true;
      end;
    end;
  end;
  for d: Desc do
    if bank.line[d].present then
      bank.line[d].pattern := true;
    end;
  end;
end;

rule "engines finish"
  bist.phase = Running
==>
begin
  for p: Part do
    clear_cache(p);
  end;
  clear_directory();
  bist.phase := Finished;
  bist.done := true;
end;

rule "engines stopped after abort"
  bist.phase = Stopping
==>
begin
  for p: Part do
    clear_cache(p);
  end;
  clear_directory();
  bist.phase := Ready;
  if bist.held & bist.run then
    start_bist();
  end;
end;

-- PROPERTIES

invariant "port open while the engines hold the macros"
  engines_busy() -> forall p: Part do !part_open(p) end;

invariant "done without cleared valid bits"
  bist.done -> (forall p: Part do forall d: Desc do !part[p].cache[d].valid end end) &
               (forall d: Desc do !bank.line[d].present end);

invariant "valid descriptor that failed its checks"
  forall p: Part do forall d: Desc do part[p].cache[d].valid -> part[p].cache[d].passed end end;

liveness "every request is answered"
  forall r: Requester do !request[r].busy end;

liveness "every packet is acknowledged"
  decoder.phase = Idle;

liveness "every BIST run ends"
  bist.phase = Ready;
