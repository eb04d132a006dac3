-- SIZES

const
  TILES: 3;
  INDEXES: 2;
  QUADRANTS: 2;
  SAMPLES: 1;
  VALUES: 3;
  RAW_SLOTS: 4;
  RESULT_ENTRIES: 3;
  FORWARD_ENTRIES: 3;
  BLOCK_CHOICES: 12;
  BLOCKS: 4;

type
  Tile: 0..TILES-1;
  Index: 0..INDEXES-1;
  Quadrant: 0..QUADRANTS-1;
  Sample: 0..SAMPLES-1;
  Value: 0..VALUES-1;
  Slot: 0..RAW_SLOTS-1;
  Class: 0..3;
  Stage: 1..7;
  Encoding: enum { Constant, TwoValue, Raw };
  Owner: enum { Here, Depth };
  Kind: enum { Issued, Hit, Forward };
  Control: enum { Run, MissDrain, WaitFill };

  QuadrantWord: array [Sample] of Value;
  Content: array [Quadrant] of QuadrantWord;
  MaskWord: array [Quadrant] of array [Sample] of boolean;

  TagWord: record
    valid: boolean;
    dirty: boolean;
    owner: Owner;
    tile: Tile;
    encoding: Encoding;
    a: Value;
    b: Value;
    slot: Slot;
    classes: array [Quadrant] of Class;
  end;

  Block: record
    valid: boolean;
    tile: Tile;
    quadrant: Quadrant;
    nonplanar: boolean;
    kind: Kind;
    tag: TagWord;
    mask: MaskWord;
    raw: QuadrantWord;
    values: QuadrantWord;
  end;

  Queued: record
    valid: boolean;
    issued: boolean;
    tile: Tile;
    quadrant: Quadrant;
    nonplanar: boolean;
  end;

  ForwardEntry: record
    tile: Tile;
    quadrant: Quadrant;
  end;

var
  blocksLeft: 0..BLOCKS;
  even: boolean;
  queue: Queued;
  pipe: array [Stage] of Block;
  retiredValid: boolean;
  retiredTile: Tile;
  control: Control;
  spillPending: boolean;
  spillTile: Tile;
  rotate: Index;

  tagRam: array [Index] of TagWord;
  maskRam: array [Index] of MaskWord;
  rawBank: array [Quadrant] of array [Slot] of QuadrantWord;
  slotFree: array [Slot] of boolean;

  resultCount: 0..RESULT_ENTRIES;
  forwardCount: 0..FORWARD_ENTRIES;
  forwards: array [0..FORWARD_ENTRIES-1] of ForwardEntry;

  truth: array [Tile] of Content;
  depthOwned: array [Tile] of boolean;
  l2Tag: array [Tile] of TagWord;
  l2Mask: array [Tile] of MaskWord;
  l2Raw: array [Tile] of Content;

-- TILE MAP

function indexOf(t: Tile): Index;
begin
  if t = 2 then return 1; end;
  return 0;
end;

function next(v: Value): Value;
begin
  return (v + 1) % VALUES;
end;

-- DECODE AND ENCODE

function decode(tag: TagWord; mask: MaskWord; raw: QuadrantWord; q: Quadrant): QuadrantWord;
var w: QuadrantWord;
begin
  for s: Sample do
    if tag.encoding = Constant then
      w[s] := tag.a;
    elsif tag.encoding = Raw & tag.classes[q] = 3 then
      w[s] := raw[s];
    elsif mask[q][s] then
      w[s] := tag.b;
    else
      w[s] := tag.a;
    end;
  end;
  return w;
end;

function classify(w: QuadrantWord; a: Value; b: Value): Class;
begin
  if forall s: Sample do w[s] = a end then return 0; end;
  if forall s: Sample do w[s] = b end then return 1; end;
  if forall s: Sample do w[s] = a | w[s] = b end then return 2; end;
  return 3;
end;

function maskClass(mask: MaskWord; q: Quadrant): Class;
begin
  if forall s: Sample do !mask[q][s] end then return 0; end;
  if forall s: Sample do mask[q][s] end then return 1; end;
  return 2;
end;

procedure freeSlot(s: Slot);
begin
  assert !slotFree[s] "raw slot freed twice";
  slotFree[s] := true;
  for q: Quadrant do undefine rawBank[q][s]; end;
end;

function takeSlot(): Slot;
begin
  for s: Slot do
    if slotFree[s] then
      slotFree[s] := false;
      return s;
    end;
  end;
  error "no free raw slot";
end;

function freeSlots(): 0..RAW_SLOTS;
var n: 0..RAW_SLOTS;
begin
  n := 0;
  for s: Slot do
    if slotFree[s] then n := n + 1; end;
  end;
  return n;
end;

-- Re-encode the tile word after a block. The mask bits of every class 0 and
-- class 1 quadrant are rewritten from the class, not only those of the
-- block's quadrant, because a constant tile leaves stale bits behind.
procedure encode(var tag: TagWord; var mask: MaskWord; q: Quadrant; w: QuadrantWord);
var
  classes: array [Quadrant] of Class;
  b: Value;
  old: Encoding;
begin
  old := tag.encoding;

  -- CLASSES OF THE OTHER QUADRANTS
  if old = Constant then
    b := tag.a;
    for s: Sample do
      if b = tag.a & w[s] != tag.a then b := w[s]; end;
    end;
    for r: Quadrant do classes[r] := 0; end;
  elsif old = TwoValue then
    b := tag.b;
    for r: Quadrant do classes[r] := maskClass(mask, r); end;
  else
    b := tag.b;
    for r: Quadrant do classes[r] := tag.classes[r]; end;
  end;
  classes[q] := classify(w, tag.a, b);

  -- MASK BITS
  for r: Quadrant do
    for s: Sample do
      if r = q & classes[q] != 3 then
        mask[q][s] := w[s] = b;
      elsif r != q & classes[r] = 0 then
        mask[r][s] := false;
      elsif r != q & classes[r] = 1 then
        mask[r][s] := true;
      end;
    end;
  end;

  -- NEW ENCODING
  if forall r: Quadrant do classes[r] = 0 end then
    tag.encoding := Constant;
    undefine tag.b;
  elsif forall r: Quadrant do classes[r] = 1 end then
    tag.encoding := Constant;
    tag.a := b;
    undefine tag.b;
  elsif forall r: Quadrant do classes[r] != 3 end then
    tag.encoding := TwoValue;
    tag.b := b;
  else
    tag.encoding := Raw;
    tag.b := b;
    for r: Quadrant do tag.classes[r] := classes[r]; end;
    if old != Raw then tag.slot := takeSlot(); end;
  end;

  if old = Raw & tag.encoding != Raw then freeSlot(tag.slot); end;
  if tag.encoding != Raw then
    undefine tag.slot;
    undefine tag.classes;
  end;
  tag.dirty := true;
end;

-- TILE AS STORED

function stored(i: Index): Content;
var c: Content;
begin
  for q: Quadrant do
    if tagRam[i].encoding = Raw & tagRam[i].classes[q] = 3 then
      c[q] := decode(tagRam[i], maskRam[i], rawBank[q][tagRam[i].slot], q);
    else
      c[q] := decode(tagRam[i], maskRam[i], c[q], q);
    end;
  end;
  return c;
end;

function sameContent(x: Content; y: Content): boolean;
begin
  return forall q: Quadrant do forall s: Sample do x[q][s] = y[q][s] end end;
end;

-- EXPECTED CONTENT

-- The truth of a tile moves on when a block passes P2. A block's expected
-- tile is the truth less the younger blocks of the tile that have passed P2,
-- and less the forwards that the depth cache has not applied yet.
function expectedAt(t: Tile; older: Stage): Content;
var c: Content;
begin
  c := truth[t];
  for k: Stage do
    if k >= 2 & k < older & pipe[k].valid & pipe[k].tile = t & pipe[k].kind != Issued then
      for s: Sample do c[pipe[k].quadrant][s] := (c[pipe[k].quadrant][s] + VALUES - 1) % VALUES; end;
    end;
  end;
  for n: 0..FORWARD_ENTRIES-1 do
    if n < forwardCount then
      if forwards[n].tile = t then
        for s: Sample do c[forwards[n].quadrant][s] := (c[forwards[n].quadrant][s] + VALUES - 1) % VALUES; end;
      end;
    end;
  end;
  return c;
end;

function owned(i: Index; t: Tile): boolean;
begin
  return tagRam[i].valid & tagRam[i].tile = t & tagRam[i].owner = Here;
end;

-- L2

-- L2 keeps the words of the last write-back of each tile, with the raw
-- quadrants in place of the slot.
procedure fill(t: Tile);
var i: Index;
begin
  i := indexOf(t);
  undefine tagRam[i];
  undefine maskRam[i];
  tagRam[i].valid := true;
  tagRam[i].tile := t;

  if depthOwned[t] then
    tagRam[i].owner := Depth;
  else
    tagRam[i] := l2Tag[t];
    tagRam[i].valid := true;
    tagRam[i].tile := t;
    tagRam[i].owner := Here;
    tagRam[i].dirty := false;
    maskRam[i] := l2Mask[t];
    if l2Tag[t].encoding = Raw then
      cover "raw fill" true;
      tagRam[i].slot := takeSlot();
      for q: Quadrant do
        if l2Tag[t].classes[q] = 3 then rawBank[q][tagRam[i].slot] := l2Raw[t][q]; end;
      end;
    end;
    assert sameContent(stored(i), truth[t]) "fill carries a stale tile";
  end;
end;

-- Write back or drop the tile at an index, after checking that it holds the
-- latest content.
procedure evict(i: Index);
var t: Tile;
begin
  if tagRam[i].valid then
    t := tagRam[i].tile;
    if tagRam[i].owner = Here then
      assert sameContent(stored(i), truth[t]) "evicted tile is not the latest";
      if tagRam[i].dirty then
        cover "dirty tile written back" true;
        l2Tag[t] := tagRam[i];
        undefine l2Tag[t].valid;
        undefine l2Tag[t].dirty;
        undefine l2Tag[t].owner;
        undefine l2Tag[t].tile;
        undefine l2Tag[t].slot;
        l2Mask[t] := maskRam[i];
        undefine l2Raw[t];
        if tagRam[i].encoding = Raw then
          for q: Quadrant do
            if tagRam[i].classes[q] = 3 then l2Raw[t][q] := rawBank[q][tagRam[i].slot]; end;
          end;
        end;
      end;
      if tagRam[i].encoding = Raw then freeSlot(tagRam[i].slot); end;
    end;
  end;
  undefine tagRam[i];
  tagRam[i].valid := false;
  undefine maskRam[i];
end;

-- PIPELINE COUNTS

function busy(first: Stage; last: Stage): 0..7;
var n: 0..7;
begin
  n := 0;
  for k: Stage do
    if k >= first & k <= last & pipe[k].valid then n := n + 1; end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return busy(1, 7) = 0;
end;

function idle(): boolean;
begin
  return !queue.valid & drained() & control = Run & !spillPending
       & forwardCount = 0 & resultCount = 0;
end;

procedure vacate(var b: Block);
begin
  undefine b;
  b.valid := false;
end;

-- CYCLE

ruleset choice: 0..BLOCK_CHOICES; take: boolean; fillArrives: boolean do
  rule "cycle"
    (choice > 0 -> blocksLeft > 0 & (!queue.valid | queue.issued))
    & (take -> resultCount > 0)
    & (fillArrives -> control = WaitFill)
  ==>
  var
    tagReads: 0..2;
    tagWrites: 0..2;
    maskReads: 0..2;
    maskWrites: 0..2;
    rawReads: array [Quadrant] of 0..2;
    rawWrites: array [Quadrant] of 0..2;
    i: Index;
    q: Quadrant;
    c: Content;
  begin
    tagReads := 0;
    tagWrites := 0;
    maskReads := 0;
    maskWrites := 0;
    for r: Quadrant do
      rawReads[r] := 0;
      rawWrites[r] := 0;
    end;

    -- DRAINED WORK
    -- The spill goes before the victim of a miss that waits behind it,
    -- because the victim may be the spilled tile itself.
    if drained() & spillPending then
      i := indexOf(spillTile);
      if !owned(i, spillTile) then error "spill finds its tile gone"; end;
      assert sameContent(stored(i), expectedAt(spillTile, 1)) "spill does not carry the tile after its block";
      depthOwned[spillTile] := true;
      undefine l2Tag[spillTile];
      undefine l2Mask[spillTile];
      undefine l2Raw[spillTile];
      if tagRam[i].encoding = Raw then freeSlot(tagRam[i].slot); end;
      undefine tagRam[i];
      undefine maskRam[i];
      tagRam[i].valid := true;
      tagRam[i].tile := spillTile;
      tagRam[i].owner := Depth;
      spillPending := false;
      undefine spillTile;
    elsif drained() & control = MissDrain then
      evict(indexOf(queue.tile));
      control := WaitFill;
    elsif control = WaitFill & fillArrives then
      fill(queue.tile);
      control := Run;
    end;

    -- ISSUE
    if even & queue.valid & !queue.issued & control = Run & !spillPending then
      if resultCount + busy(2, 5) + 1 <= RESULT_ENTRIES
         & forwardCount + busy(2, 6) + 1 <= FORWARD_ENTRIES
         & freeSlots() >= busy(2, 6) + 2 then
        vacate(pipe[1]);
        pipe[1].valid := true;
        pipe[1].tile := queue.tile;
        pipe[1].quadrant := queue.quadrant;
        pipe[1].nonplanar := queue.nonplanar;
        pipe[1].kind := Issued;
        queue.issued := true;
      elsif drained() & freeSlots() < 2 then
        -- RAW EVICTION
        i := rotate;
        while !(tagRam[i].valid & tagRam[i].owner = Here & tagRam[i].encoding = Raw) do
          i := (i + 1) % INDEXES;
          if i = rotate then error "raw slots short with no raw tile"; end;
        end;
        evict(i);
        rotate := (i + 1) % INDEXES;
      end;
    end;

    -- P1 TAG READ
    if pipe[1].valid then
      tagReads := tagReads + 1;
      pipe[1].tag := tagRam[indexOf(pipe[1].tile)];
      undefine pipe[1].tag.dirty;
    end;

    -- P2 TAG COMPARE, MASK AND RAW READS
    if pipe[2].valid then
      i := indexOf(pipe[2].tile);
      q := pipe[2].quadrant;
      maskReads := maskReads + 1;
      if pipe[2].tag.valid & pipe[2].tag.tile = pipe[2].tile then
        if pipe[2].tag.owner = Here then
          pipe[2].kind := Hit;
          pipe[2].mask := maskRam[i];
          if pipe[2].tag.encoding = Raw then
            rawReads[q] := rawReads[q] + 1;
            pipe[2].raw := rawBank[q][pipe[2].tag.slot];
          end;
        else
          pipe[2].kind := Forward;
          undefine pipe[2].tag;
        end;
        for s: Sample do truth[pipe[2].tile][q][s] := next(truth[pipe[2].tile][q][s]); end;
        undefine queue;
        queue.valid := false;
      else
        vacate(pipe[2]);
        queue.issued := false;
        control := MissDrain;
      end;
    end;

    -- P3 DECODE
    -- The state of the block in P7 replaces the SRAM words, since its writes
    -- land after this block's reads.
    if pipe[3].valid & pipe[3].kind = Hit then
      q := pipe[3].quadrant;
      if pipe[7].valid & pipe[7].kind = Hit & pipe[7].tile = pipe[3].tile then
        cover "P3 takes the tile from P7" true;
        pipe[3].tag := pipe[7].tag;
        pipe[3].mask := pipe[7].mask;
        if pipe[7].quadrant = q then pipe[3].raw := pipe[7].values; end;
      end;
      pipe[3].values := decode(pipe[3].tag, pipe[3].mask, pipe[3].raw, q);
      undefine pipe[3].raw;
    end;

    -- P4 BYPASS FROM P5
    -- The block two cycles ahead computed its values in P5 while this block
    -- was in P3, and it is in P6 now.
    if pipe[4].valid & pipe[4].kind = Hit then
      if pipe[6].valid & pipe[6].kind = Hit & pipe[6].tile = pipe[4].tile
         & pipe[6].quadrant = pipe[4].quadrant then
        cover "P4 takes the values of the block ahead" true;
        pipe[4].values := pipe[6].values;
      end;

      -- DEPTH SPILL
      if pipe[4].nonplanar then
        spillPending := true;
        spillTile := pipe[4].tile;
        for k := 1 to 3 do
          if pipe[k].valid & pipe[k].tile = pipe[4].tile then
            assert pipe[k].kind != Issued "spill meets a block before its tag compare";
            if pipe[k].kind = Hit then
              cover "younger block turned into a forward" true;
              pipe[k].kind := Forward;
              undefine pipe[k].tag;
              undefine pipe[k].mask;
              undefine pipe[k].raw;
              undefine pipe[k].values;
            end;
          end;
        end;
      end;
    end;
    if pipe[4].valid then undefine pipe[4].nonplanar; end;

    -- P5 STENCIL OPERATION
    if pipe[5].valid then
      if pipe[5].kind = Hit then
        q := pipe[5].quadrant;
        c := expectedAt(pipe[5].tile, 5);
        for s: Sample do
          assert next(pipe[5].values[s]) = c[q][s] "block sees a stale tile";
          pipe[5].values[s] := next(pipe[5].values[s]);
        end;
      end;
    end;

    -- P6 RE-ENCODE AND TAG WRITE
    if pipe[6].valid & pipe[6].kind = Hit then
      i := indexOf(pipe[6].tile);
      -- The block that left P7 on the last cycle wrote the last tile words to
      -- the SRAMs, so the model takes its words from there.
      if retiredValid & retiredTile = pipe[6].tile then
        cover "P6 chain" true;
        pipe[6].tag := tagRam[i];
        pipe[6].mask := maskRam[i];
      end;
      encode(pipe[6].tag, pipe[6].mask, pipe[6].quadrant, pipe[6].values);
      tagWrites := tagWrites + 1;
      tagRam[i] := pipe[6].tag;
    end;

    -- P7 MASK AND RAW WRITES
    if pipe[7].valid & pipe[7].kind = Hit then
      i := indexOf(pipe[7].tile);
      q := pipe[7].quadrant;
      maskWrites := maskWrites + 1;
      maskRam[i] := pipe[7].mask;
      if pipe[7].tag.encoding = Raw then
        if pipe[7].tag.classes[q] = 3 then
          rawWrites[q] := rawWrites[q] + 1;
          rawBank[q][pipe[7].tag.slot] := pipe[7].values;
        end;
      end;
      assert sameContent(stored(i), expectedAt(pipe[7].tile, 7)) "tile after a block is not as its block left it";
    end;

    -- SRAM SLOTS
    assert !(tagReads > 0 & tagWrites > 0) & tagReads <= 1 & tagWrites <= 1 "tag RAM read and written in one cycle";
    assert !(maskReads > 0 & maskWrites > 0) & maskReads <= 1 & maskWrites <= 1 "mask/plane RAM read and written in one cycle";
    for r: Quadrant do
      assert !(rawReads[r] > 0 & rawWrites[r] > 0) & rawReads[r] <= 1 & rawWrites[r] <= 1 "raw bank read and written in one cycle";
    end;

    -- RESULTS AND FORWARDS
    if take & resultCount > 0 then resultCount := resultCount - 1; end;
    if pipe[5].valid then
      assert resultCount < RESULT_ENTRIES "result queue overrun";
      resultCount := resultCount + 1;
    end;

    if forwardCount > 0 then
      if !(spillPending & spillTile = forwards[0].tile) then
        if !depthOwned[forwards[0].tile] then error "forward ahead of its spill"; end;
        for k := 0 to FORWARD_ENTRIES-2 do
          if k + 1 < forwardCount then forwards[k] := forwards[k + 1]; end;
        end;
        forwardCount := forwardCount - 1;
        undefine forwards[forwardCount];
      end;
    end;
    if pipe[6].valid & pipe[6].kind = Forward then
      assert forwardCount < FORWARD_ENTRIES "forward queue overrun";
      forwards[forwardCount].tile := pipe[6].tile;
      forwards[forwardCount].quadrant := pipe[6].quadrant;
      forwardCount := forwardCount + 1;
    end;

    -- ADVANCE
    if pipe[7].valid & pipe[7].kind = Hit then
      retiredValid := true;
      retiredTile := pipe[7].tile;
    else
      retiredValid := false;
      undefine retiredTile;
    end;
    for k := 7 to 2 by -1 do
      pipe[k] := pipe[k - 1];
    end;
    vacate(pipe[1]);
    even := !even;

    -- NEW BLOCK
    if choice > 0 & !queue.valid then
      blocksLeft := blocksLeft - 1;
      queue.valid := true;
      queue.issued := false;
      queue.tile := (choice - 1) / 4;
      queue.quadrant := ((choice - 1) / 2) % 2;
      queue.nonplanar := (choice - 1) % 2 = 1;
    end;
  end;
end;

startstate
begin
  blocksLeft := BLOCKS;
  even := true;
  undefine queue;
  queue.valid := false;
  for k: Stage do vacate(pipe[k]); end;
  retiredValid := false;
  undefine retiredTile;
  control := Run;
  spillPending := false;
  undefine spillTile;
  rotate := 0;
  undefine tagRam;
  undefine maskRam;
  undefine rawBank;
  for i: Index do tagRam[i].valid := false; end;
  for s: Slot do slotFree[s] := true; end;
  resultCount := 0;
  forwardCount := 0;
  undefine forwards;
  undefine l2Tag;
  undefine l2Mask;
  undefine l2Raw;
  for t: Tile do
    for q: Quadrant do
      for s: Sample do truth[t][q][s] := 0; end;
    end;
    depthOwned[t] := false;
    l2Tag[t].encoding := Constant;
    l2Tag[t].a := 0;
    for q: Quadrant do
      for s: Sample do l2Mask[t][q][s] := false; end;
    end;
  end;
end;

-- RAW SLOTS

invariant "raw slot owned by one tile"
  forall i: Index do forall j: Index do
    (i != j & tagRam[i].valid & tagRam[j].valid)
    -> !(tagRam[i].owner = Here & tagRam[j].owner = Here
         & tagRam[i].encoding = Raw & tagRam[j].encoding = Raw
         & tagRam[i].slot = tagRam[j].slot)
  end end;

invariant "raw slot of a tile is taken"
  forall i: Index do
    (tagRam[i].valid)
    -> (tagRam[i].owner = Here & tagRam[i].encoding = Raw -> !slotFree[tagRam[i].slot])
  end;

-- PROGRESS

liveness "work drains" idle();
