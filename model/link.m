-- SIZES

const
  TILES: 3;
  VALUES: 3;
  FORWARD_ENTRIES: 2;
  REQUEST_CREDITS: 1;
  EVICT_CREDITS: 5;
  FIFO_ENTRIES: 6;
  CORE_RESET: true;

type
  Tile: 0..TILES-1;
  Partition: 0..1;
  Value: 0..VALUES-1;
  Beats: 0..EVICT_CREDITS;
  Kind: enum { Evict, Spill, Forward, Request };
  Source: enum { FromVictim, FromSpill, FromForward };
  Owner: enum { Here, Depth };

  Message: record
    kind: Kind;
    tile: Tile;
    value: Value;
  end;

  Entry: record
    valid: boolean;
    tile: Tile;
    dirty: boolean;
    owner: Owner;
    value: Value;
  end;

  PartitionState: record
    entry: Entry;
    missing: boolean;
    missTile: Tile;
    missNonplanar: boolean;
    requestReady: boolean;
    requestSent: boolean;
    hasVictim: boolean;
    victim: Message;
    hasSpill: boolean;
    spill: Message;
    forwardCount: 0..FORWARD_ENTRIES;
    forwards: array [0..FORWARD_ENTRIES-1] of Tile;
  end;

var
  partitions: array [Partition] of PartitionState;
  arbiter: Partition;
  chainValid: boolean;
  chain: Message;
  chainSender: Partition;
  fifoCount: 0..FIFO_ENTRIES;
  fifo: array [0..FIFO_ENTRIES-1] of Message;
  fillValid: boolean;
  fillTile: Tile;
  fillOwner: Owner;
  fillValue: Value;
  depthOwned: array [Tile] of boolean;
  l2Value: array [Tile] of Value;
  depthValue: array [Tile] of Value;
  expected: array [Tile] of Value;
  linkActive: boolean;

-- TILE MAP AND SIZES

function partitionOf(t: Tile): Partition;
begin
  if t = 2 then return 1; end;
  return 0;
end;

function next(v: Value): Value;
begin
  return (v + 1) % VALUES;
end;

-- The top value stands for a raw tile, so that long messages appear without
-- an extra state bit.
function beats(m: Message): Beats;
begin
  switch m.kind
  case Evict:
    if m.value = VALUES-1 then return 3; end;
    return 1;
  case Spill:
    if m.value = VALUES-1 then return 5; end;
    return 3;
  case Forward:
    return 2;
  else
    return 0;
  end;
end;

function fifoBeats(): 0..FIFO_ENTRIES*EVICT_CREDITS;
var sum: 0..FIFO_ENTRIES*EVICT_CREDITS;
begin
  sum := 0;
  for i: 0..FIFO_ENTRIES-1 do
    if i < fifoCount then sum := sum + beats(fifo[i]); end;
  end;
  return sum;
end;

function fifoRequests(): 0..FIFO_ENTRIES;
var sum: 0..FIFO_ENTRIES;
begin
  sum := 0;
  for i: 0..FIFO_ENTRIES-1 do
    if i < fifoCount then
      if fifo[i].kind = Request then sum := sum + 1; end;
    end;
  end;
  return sum;
end;

-- CREDITS

-- L2 returns a credit in the step that frees its buffer. Credits are zero
-- while the link is down, and the buffer is empty when it comes up.
function evictCredits(): Beats;
var used: 0..FIFO_ENTRIES*EVICT_CREDITS+EVICT_CREDITS;
begin
  if !linkActive then return 0; end;
  used := fifoBeats();
  if chainValid then used := used + beats(chain); end;
  return EVICT_CREDITS - used;
end;

function requestCredits(): 0..REQUEST_CREDITS;
begin
  if !linkActive then return 0; end;
  return REQUEST_CREDITS - fifoRequests();
end;

function partitionIdle(p: Partition): boolean;
begin
  return !partitions[p].missing & !partitions[p].hasVictim
       & !partitions[p].hasSpill & partitions[p].forwardCount = 0;
end;

function quiescent(): boolean;
begin
  return linkActive & partitionIdle(0) & partitionIdle(1)
       & !chainValid & fifoCount = 0 & !fillValid;
end;

-- QUEUES

procedure push(m: Message);
begin
  assert fifoCount < FIFO_ENTRIES "L2 input buffer overrun";
  fifo[fifoCount] := m;
  fifoCount := fifoCount + 1;
end;

procedure pop();
begin
  for i: 0..FIFO_ENTRIES-2 do
    if i + 1 < fifoCount then fifo[i] := fifo[i + 1]; end;
  end;
  fifoCount := fifoCount - 1;
  undefine fifo[fifoCount];
end;

procedure pushForward(p: Partition; t: Tile);
begin
  alias f: partitions[p] do
    assert f.forwardCount < FORWARD_ENTRIES "forward queue overrun";
    f.forwards[f.forwardCount] := t;
    f.forwardCount := f.forwardCount + 1;
  end;
  expected[t] := next(expected[t]);
end;

procedure popForward(p: Partition);
begin
  alias f: partitions[p] do
    for i: 0..FORWARD_ENTRIES-2 do
      if i + 1 < f.forwardCount then f.forwards[i] := f.forwards[i + 1]; end;
    end;
    f.forwardCount := f.forwardCount - 1;
    undefine f.forwards[f.forwardCount];
  end;
end;

procedure clearPartition(p: Partition);
begin
  alias f: partitions[p] do
    undefine f;
    f.entry.valid := false;
    f.missing := false;
    f.missNonplanar := false;
    f.requestReady := false;
    f.requestSent := false;
    f.hasVictim := false;
    f.hasSpill := false;
    f.forwardCount := 0;
  end;
end;

-- BLOCKS

procedure processBlock(p: Partition; t: Tile; nonplanar: boolean; followed: boolean);
begin
  alias f: partitions[p] do
  alias e: partitions[p].entry do
    if e.valid & e.tile = t then
      if e.owner = Here then
        assert e.value = expected[t] "block sees a stale tile";
        e.value := next(e.value);
        e.dirty := true;
        expected[t] := e.value;

        -- A younger block of the tile already in flight turns into a forward
        -- and is queued ahead of the spill.
        if nonplanar then
          f.hasSpill := true;
          f.spill.kind := Spill;
          f.spill.tile := t;
          f.spill.value := e.value;
          if followed then pushForward(p, t); end;
        end;
      else
        pushForward(p, t);
      end;
    else
      if e.valid & e.owner = Here & e.dirty then
        f.hasVictim := true;
        f.victim.kind := Evict;
        f.victim.tile := e.tile;
        f.victim.value := e.value;
      end;
      undefine e;
      e.valid := false;
      f.missing := true;
      f.missTile := t;
      f.missNonplanar := nonplanar;
      f.requestReady := true;
    end;
  end;
  end;
end;

ruleset t: Tile; nonplanar: boolean; followed: boolean do
  rule "block"
    linkActive
    & !partitions[partitionOf(t)].missing
    & !partitions[partitionOf(t)].hasSpill
    & !partitions[partitionOf(t)].hasVictim
    & partitions[partitionOf(t)].forwardCount < FORWARD_ENTRIES
    & (followed -> nonplanar)
  ==>
  begin
    processBlock(partitionOf(t), t, nonplanar, followed);
  end;
end;

-- EVICT CHANNEL

function sourceReady(p: Partition; s: Source): boolean;
begin
  alias f: partitions[p] do
    switch s
    case FromVictim:
      return f.hasVictim;
    case FromSpill:
      return f.hasSpill;
    case FromForward:
      if f.forwardCount = 0 then return false; end;
      return !(f.hasSpill & f.spill.tile = f.forwards[0]);
    end;
  end;
  return false;
end;

function anyReady(p: Partition): boolean;
begin
  return exists s: Source do sourceReady(p, s) end;
end;

function sourceMessage(p: Partition; s: Source): Message;
var m: Message;
begin
  alias f: partitions[p] do
    switch s
    case FromVictim:
      m := f.victim;
    case FromSpill:
      m := f.spill;
    case FromForward:
      undefine m;
      m.kind := Forward;
      m.tile := f.forwards[0];
    end;
  end;
  return m;
end;

-- The round-robin choice is held until credits for the whole message are
-- there, so a five-beat spill cannot be starved by two-beat forwards.
ruleset p: Partition; s: Source do
  rule "grant evict channel"
    linkActive & !chainValid & sourceReady(p, s)
    & (arbiter = p | !anyReady(arbiter))
    & evictCredits() >= beats(sourceMessage(p, s))
  ==>
  var m: Message;
  begin
    m := sourceMessage(p, s);
    chainValid := true;
    chain := m;
    chainSender := p;
    arbiter := 1 - p;

    alias f: partitions[p] do
      switch s
      case FromVictim:
        f.hasVictim := false;
        undefine f.victim;
      case FromSpill:
        f.hasSpill := false;
        undefine f.spill;
        f.entry.owner := Depth;
        undefine f.entry.dirty;
        undefine f.entry.value;
      case FromForward:
        popForward(p);
      end;
    end;
  end;
end;

-- The beats pass the chain and spine registers before the pins, while a
-- request takes a shorter path. A message still on the chain at a core reset
-- stands for one that L2 has received only in part.
rule "evict message at the pins"
  chainValid
==>
begin
  push(chain);
  chainValid := false;
  undefine chain;
  undefine chainSender;
end;

-- REQUEST CHANNEL

ruleset p: Partition do
  rule "send request"
    linkActive
    & partitions[p].requestReady
    & requestCredits() > 0
    & !partitions[p].hasVictim
    & !partitions[p].hasSpill
    & partitions[p].forwardCount = 0
    & !(chainValid & chainSender = p)
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := Request;
    m.tile := partitions[p].missTile;
    push(m);
    partitions[p].requestReady := false;
    partitions[p].requestSent := true;
  end;
end;

-- L2 AND DEPTH CACHE

procedure apply(m: Message);
begin
  switch m.kind
  case Evict:
    if depthOwned[m.tile] then error "evict of a tile that the depth cache owns"; end;
    l2Value[m.tile] := m.value;
  case Spill:
    if depthOwned[m.tile] then error "spill of a tile that the depth cache owns"; end;
    depthOwned[m.tile] := true;
    depthValue[m.tile] := m.value;
    undefine l2Value[m.tile];
  case Forward:
    if !depthOwned[m.tile] then error "forward ahead of its spill"; end;
    depthValue[m.tile] := next(depthValue[m.tile]);
  case Request:
    error "request applied at reset";
  end;
end;

procedure answer(t: Tile);
begin
  -- ORDER CHECK
  alias f: partitions[partitionOf(t)] do
    if (f.hasVictim & f.victim.tile = t) | (f.hasSpill & f.spill.tile = t) then
      error "request overtook an eviction still in the partition";
    end;
  end;
  if chainValid then
    if (chain.kind = Evict | chain.kind = Spill) & chain.tile = t then
      error "request overtook an eviction on the evict chain";
    end;
  end;
  for i: 1..FIFO_ENTRIES-1 do
    if i < fifoCount then
      if (fifo[i].kind = Evict | fifo[i].kind = Spill) & fifo[i].tile = t then
        error "request overtook an eviction on the evict channel";
      end;
    end;
  end;

  fillValid := true;
  fillTile := t;
  if depthOwned[t] then
    fillOwner := Depth;
    undefine fillValue;
  else
    assert l2Value[t] = expected[t] "fill carries a stale tile";
    fillOwner := Here;
    fillValue := l2Value[t];
  end;
end;

rule "L2 applies message"
  fifoCount > 0 & fifo[0].kind != Request
==>
begin
  apply(fifo[0]);
  pop();
end;

rule "L2 answers request"
  fifoCount > 0 & fifo[0].kind = Request & !fillValid
==>
begin
  answer(fifo[0].tile);
  pop();
end;

rule "fill"
  fillValid
==>
begin
  alias f: partitions[partitionOf(fillTile)] do
    if !(f.missing & f.requestSent & f.missTile = fillTile) then
      error "fill matches no outstanding miss";
    end;

    f.entry.valid := true;
    f.entry.tile := fillTile;
    f.entry.owner := fillOwner;
    if fillOwner = Here then
      f.entry.dirty := false;
      f.entry.value := fillValue;
    end;
    f.missing := false;
    f.requestSent := false;
    undefine f.missTile;

    -- RETRY THE BLOCK
    processBlock(partitionOf(fillTile), fillTile, f.missNonplanar, false);
    f.missNonplanar := false;
  end;
  fillValid := false;
  undefine fillTile;
  undefine fillOwner;
  undefine fillValue;
end;

-- CORE RESET

-- Messages that L2 holds whole are applied in order at once, which is what
-- L2 would do next anyway, since nothing new can arrive while the link is down.
rule "core reset"
  CORE_RESET & linkActive
==>
begin
  for p: Partition do clearPartition(p); end;
  chainValid := false;
  undefine chain;
  undefine chainSender;

  for i: 0..FIFO_ENTRIES-1 do
    if i < fifoCount then
      if fifo[i].kind != Request then apply(fifo[i]); end;
    end;
  end;
  undefine fifo;
  fifoCount := 0;

  fillValid := false;
  undefine fillTile;
  undefine fillOwner;
  undefine fillValue;

  linkActive := false;

  for t: Tile do
    if depthOwned[t] then
      expected[t] := depthValue[t];
    else
      expected[t] := l2Value[t];
    end;
  end;
end;

rule "link active"
  !linkActive
==>
begin
  linkActive := true;
end;

startstate
begin
  undefine partitions;
  for p: Partition do clearPartition(p); end;
  arbiter := 0;
  chainValid := false;
  undefine chain;
  undefine chainSender;
  fifoCount := 0;
  undefine fifo;
  fillValid := false;
  undefine fillTile;
  undefine fillOwner;
  undefine fillValue;
  undefine depthValue;
  for t: Tile do
    depthOwned[t] := false;
    l2Value[t] := 0;
    expected[t] := 0;
  end;
  linkActive := false;
end;

-- OWNERSHIP

function owners(t: Tile): 0..8;
var n: 0..8;
begin
  n := 0;
  alias f: partitions[partitionOf(t)] do
    if f.entry.valid then
      if f.entry.tile = t & f.entry.owner = Here then n := n + 1; end;
    end;
    if f.hasVictim then
      if f.victim.tile = t then n := n + 1; end;
    end;
  end;
  for i: 0..FIFO_ENTRIES-1 do
    if i < fifoCount then
      if (fifo[i].kind = Evict | fifo[i].kind = Spill) & fifo[i].tile = t then n := n + 1; end;
    end;
  end;
  if chainValid then
    if (chain.kind = Evict | chain.kind = Spill) & chain.tile = t then n := n + 1; end;
  end;
  if fillValid then
    if fillTile = t & fillOwner = Here then n := n + 1; end;
  end;
  if depthOwned[t] then n := n + 1; end;
  return n;
end;

invariant "one owner per tile"
  forall t: Tile do owners(t) <= 1 end;

-- DATA

function current(t: Tile): Value;
begin
  alias e: partitions[partitionOf(t)].entry do
    if e.valid then
      if e.tile = t & e.owner = Here then return e.value; end;
    end;
  end;
  if depthOwned[t] then return depthValue[t]; end;
  return l2Value[t];
end;

invariant "no write lost"
  quiescent() -> forall t: Tile do current(t) = expected[t] end;

-- PROGRESS

-- A core reset clears all pending work, so progress is checked in the run
-- without resets.
liveness "work drains" CORE_RESET | quiescent();
