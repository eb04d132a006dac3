-- SIZES

const
  TILES: 2;
  RESULTS: 6;
  CREDITS: 4;
  QUEUE_ENTRIES: 3;
  STALL_LIMIT: 3;

type
  Tile: 0..TILES-1;
  Port: 0..1;
  Id: 0..RESULTS-1;
  Count: 0..CREDITS;
  Entry: 0..QUEUE_ENTRIES-1;
  Run: 0..2;
  Choice: 0..TILES;                     -- no new result, or its tile plus one

  Slot: record
    valid: boolean;
    id: Id;
  end;

  Stored: record
    valid: boolean;
    id: Id;
    count: Count;
  end;

  -- fresh and run feed only the cover point of a tile that alternates
  -- between the ports. A fresh result entered on the last edge, and run
  -- counts the results of its tile before it that each left two edges after
  -- the one before, on the other port.
  Output: record
    valid: boolean;
    id: Id;
    fresh: boolean;
    run: Run;
  end;

  PortState: record
    candidate: Slot;
    credits: 0..CREDITS;
    returned: boolean;
    stage: Slot;
    output: Output;
    queue: array [Entry] of Stored;
    head: Entry;
    tail: Entry;
    wait: Stored;
    taken: boolean;
    takenTile: Tile;
    takenRun: Run;
  end;

-- Results are numbered as they enter a candidate. The order of the ports is
-- checked only within a tile, and within a tile this is acceptance order, so
-- the source need not hold results of other tiles back.
var
  ports: array [Port] of PortState;
  born: 0..RESULTS;
  tileOf: array [Id] of Tile;
  delivered: array [Id] of boolean;
  stalled: 0..STALL_LIMIT;

-- COLLECTOR

function pushes(p: Port): boolean;
begin
  return ports[p].candidate.valid & (ports[p].credits > 0 | ports[p].returned);
end;

-- The head hold. A result of tile t enters the candidate of port p only when
-- the other candidate holds no result of t that stays there on this edge.
function enters(p: Port; t: Tile): boolean;
begin
  if ports[p].candidate.valid & !pushes(p) then return false; end;
  if ports[1-p].candidate.valid & !pushes(1-p) then
    if tileOf[ports[1-p].candidate.id] = t then return false; end;
  end;
  return true;
end;

-- EAST EDGE

-- Take of tile t by the other port on the last edge, as its taken register
-- shows it
function seen(p: Port; t: Tile): boolean;
begin
  return ports[1-p].taken & ports[1-p].takenTile = t;
end;

function free(p: Port; s: Stored): boolean;
begin
  return s.count = 0 | (s.count = 1 & seen(p, tileOf[s.id]));
end;

function olderHeld(p: Port; t: Tile): Count;
var n: 0..QUEUE_ENTRIES+2;
begin
  n := 0;
  alias other: ports[1-p] do
    if other.output.valid then
      if tileOf[other.output.id] = t then n := n + 1; end;
    end;
    for k: Entry do
      if other.queue[k].valid then
        if tileOf[other.queue[k].id] = t then n := n + 1; end;
      end;
    end;
    if other.wait.valid then
      if tileOf[other.wait.id] = t then n := n + 1; end;
    end;
  end;
  assert n <= CREDITS "arriving count out of range";
  return n;
end;

procedure age(p: Port; var s: Stored);
begin
  if seen(p, tileOf[s.id]) then
    assert s.count > 0 "count underflow";
    s.count := s.count - 1;
  end;
end;

procedure clearSlot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure clearStored(var s: Stored);
begin
  undefine s;
  s.valid := false;
end;

procedure clearOutput(var o: Output);
begin
  undefine o;
  o.valid := false;
end;

-- CHECKS

function occurrences(i: Id): 0..2*(QUEUE_ENTRIES+4);
var n: 0..2*(QUEUE_ENTRIES+4);
begin
  n := 0;
  for p: Port do
    alias r: ports[p] do
      if r.candidate.valid then if r.candidate.id = i then n := n + 1; end; end;
      if r.stage.valid then if r.stage.id = i then n := n + 1; end; end;
      if r.output.valid then if r.output.id = i then n := n + 1; end; end;
      for k: Entry do
        if r.queue[k].valid then if r.queue[k].id = i then n := n + 1; end; end;
      end;
      if r.wait.valid then if r.wait.id = i then n := n + 1; end; end;
    end;
  end;
  return n;
end;

function holding(): boolean;
begin
  return exists p: Port do
    ports[p].candidate.valid | ports[p].stage.valid | ports[p].output.valid
    | ports[p].wait.valid | exists k: Entry do ports[p].queue[k].valid end
  end;
end;

-- CYCLE

ruleset ready0: boolean; ready1: boolean; make0: Choice; make1: Choice do
  rule "cycle"
    (make0 > 0 -> born < RESULTS & enters(0, make0 - 1))
    & (make1 > 0 -> born < RESULTS & enters(1, make1 - 1))
    & (make0 > 0 & make1 > 0 -> born + 2 <= RESULTS & make0 != make1)
  ==>
  var
    next: array [Port] of PortState;
    ready: array [Port] of boolean;
    make: array [Port] of Choice;
    take: array [Port] of boolean;
    push: array [Port] of boolean;
    arriving: boolean;
    arrivalCount: Count;
    queued: boolean;
    headValid: boolean;
    headId: Id;
    headCount: Count;
    headFree: boolean;
    headBlocked: boolean;
    headGone: boolean;
    headAfterTake: boolean;
    waitFree: boolean;
    gate: boolean;
    id: Id;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    make[0] := make0;
    make[1] := make1;
    next := ports;

    -- TAKES
    for p: Port do
      take[p] := ports[p].output.valid & ready[p];
      if take[p] then
        id := ports[p].output.id;
        assert !delivered[id] "result taken twice";
        for i: Id do
          if i < id & !delivered[i] & tileOf[i] = tileOf[id] then
            error "result taken before an older result of its tile";
          end;
        end;
      end;
    end;

    -- PUSHES
    for p: Port do
      push[p] := pushes(p);
    end;
    if push[0] & push[1] then
      assert tileOf[ports[0].candidate.id] != tileOf[ports[1].candidate.id] "results of one tile pushed on one edge";
    end;

    for p: Port do
      alias now: ports[p]; new: next[p] do

        -- STORED COUNTS
        for k: Entry do
          if now.queue[k].valid then age(p, new.queue[k]); end;
        end;
        if now.wait.valid then age(p, new.wait); end;

        -- ARRIVAL AND HEAD
        -- The take that the other port's taken register shows has already
        -- left that port, so an arriving count is not lowered by it.
        arriving := now.stage.valid;
        if arriving then
          arrivalCount := olderHeld(p, tileOf[now.stage.id]);
        end;
        queued := now.queue[now.head].valid;
        headValid := queued | arriving;
        headAfterTake := false;
        if queued then
          headId := now.queue[now.head].id;
          headCount := new.queue[now.head].count;
          headFree := free(p, now.queue[now.head]);
          headAfterTake := now.queue[now.head].count = 1 & seen(p, tileOf[headId]);
        elsif arriving then
          headId := now.stage.id;
          headCount := arrivalCount;
          headFree := arrivalCount = 0;
        end;
        headBlocked := false;
        if headValid & now.wait.valid then
          headBlocked := tileOf[now.wait.id] = tileOf[headId];
        end;
        waitFree := now.wait.valid & free(p, now.wait);
        gate := !now.output.valid | ready[p];
        headGone := false;

        -- OUTPUT REGISTER
        if gate then
          clearOutput(new.output);
          if waitFree then
            cover "wait register goes to the output register" true;
            if headValid & headFree & !headBlocked then
              cover "wait register goes before a free head" true;
            end;
            new.output.valid := true;
            new.output.id := now.wait.id;
            new.output.fresh := true;
            new.output.run := 0;
            if now.wait.count = 1 & seen(p, tileOf[now.wait.id]) then
              new.output.run := ports[1-p].takenRun;
              if new.output.run < 2 then new.output.run := new.output.run + 1; end;
            end;
            clearStored(new.wait);
          elsif headValid & headFree & !headBlocked then
            if !queued then
              cover "arrival loads the output register directly" true;
            end;
            if now.wait.valid then
              cover "head passes a waiting result of another tile" true;
            end;
            new.output.valid := true;
            new.output.id := headId;
            new.output.fresh := true;
            new.output.run := 0;
            if headAfterTake then
              new.output.run := ports[1-p].takenRun;
              if new.output.run < 2 then new.output.run := new.output.run + 1; end;
            end;
            headGone := true;
          end;
        else
          new.output.fresh := false;
          undefine new.output.run;
        end;
        if headValid & headFree & headBlocked then
          cover "head held by its own tile in the wait register" true;
        end;

        -- WAIT REGISTER
        if !now.wait.valid & headValid & !headFree then
          cover "head moves aside into the wait register" true;
          new.wait.valid := true;
          new.wait.id := headId;
          new.wait.count := headCount;
          headGone := true;
        end;
        if now.wait.valid & headValid & !headFree then
          cover "head that is not free holds the queue" true;
        end;

        -- QUEUE
        -- Every arrival is written at the tail, but only one that stays sets
        -- the entry's valid bit and moves the pointer.
        if headGone & queued then
          clearStored(new.queue[now.head]);
          new.head := (now.head + 1) % QUEUE_ENTRIES;
        end;
        if arriving & !(headGone & !queued) then
          assert !now.queue[now.tail].valid "queue overflow";
          new.queue[now.tail].valid := true;
          new.queue[now.tail].id := now.stage.id;
          new.queue[now.tail].count := arrivalCount;
          new.tail := (now.tail + 1) % QUEUE_ENTRIES;
        end;
        if forall k: Entry do new.queue[k].valid end then
          cover "queue holds three results" true;
        end;

        -- TAKEN REGISTER
        new.taken := take[p];
        undefine new.takenTile;
        undefine new.takenRun;
        if take[p] then
          new.takenTile := tileOf[now.output.id];
          new.takenRun := 0;
          if now.output.fresh then new.takenRun := now.output.run; end;
          if now.output.fresh & now.output.run = 2 then
            cover "tile alternating between the ports taken every second edge" true;
          end;
        end;

        -- CREDITS AND RESULT STAGE
        new.returned := now.taken;
        if now.returned then
          assert now.credits < CREDITS "credit counter overflow";
          new.credits := now.credits + 1;
        end;
        if push[p] then
          new.credits := new.credits - 1;
          new.stage := now.candidate;
          clearSlot(new.candidate);
        else
          clearSlot(new.stage);
        end;

        -- CANDIDATE
        if make[p] > 0 then
          new.candidate.valid := true;
          new.candidate.id := born;
          tileOf[born] := make[p] - 1;
          born := born + 1;
        end;
      end;
    end;

    -- PROGRESS
    -- With both ports ready a held result is taken within three edges: push,
    -- arrival and take.
    if ready0 & ready1 & holding() & !take[0] & !take[1] then
      assert stalled + 1 < STALL_LIMIT "no result taken with both ports ready";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    for p: Port do
      if take[p] then
        delivered[ports[p].output.id] := true;
        undefine tileOf[ports[p].output.id];
      end;
    end;
    ports := next;
  end;
end;

startstate
begin
  undefine ports;
  for p: Port do
    clearSlot(ports[p].candidate);
    ports[p].credits := CREDITS;
    ports[p].returned := false;
    clearSlot(ports[p].stage);
    clearOutput(ports[p].output);
    for k: Entry do clearStored(ports[p].queue[k]); end;
    ports[p].head := 0;
    ports[p].tail := 0;
    clearStored(ports[p].wait);
    ports[p].taken := false;
  end;
  born := 0;
  undefine tileOf;
  for i: Id do delivered[i] := false; end;
  stalled := 0;
end;

-- RESULTS

invariant "result held once until taken"
  forall i: Id do
    occurrences(i) = (i < born & !delivered[i] ? 1 : 0)
  end;

invariant "credits balance"
  forall p: Port do
    ports[p].credits
    + (ports[p].returned ? 1 : 0) + (ports[p].taken ? 1 : 0)
    + (ports[p].stage.valid ? 1 : 0) + (ports[p].output.valid ? 1 : 0)
    + (ports[p].wait.valid ? 1 : 0)
    + (ports[p].queue[0].valid ? 1 : 0) + (ports[p].queue[1].valid ? 1 : 0)
    + (ports[p].queue[2].valid ? 1 : 0)
    = CREDITS
  end;

-- PROGRESS

liveness "results drain" !holding();
