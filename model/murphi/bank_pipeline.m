-- Vote bank read-update-write pipeline, one clock edge per rule
--
-- Size: 2 addresses, crossing tags modulo 4, scrub age limit 2, count saturating at 3, votes of the plane
-- pairs (0,1), (1,2) and (2,3). A sweep of 2 addresses takes up to 2 crossings, all that the wrap of 4
-- leaves after the age limit of 2, so the sweep bound is checked with no margin. Three addresses with the
-- count held at 1 run to 5.4 million states in about four minutes, too long to repeat, and four addresses
-- do not finish. Each crossing ends with a marker and may hold any number of votes and idle cycles. The
-- stub FIFO and its room rule are left to the crossing-order model. The memory starts cleared, as after
-- the clear that follows a core reset, and resets are not modelled.
--
-- A word keeps its age in crossings, counted at the update stage, instead of its tag. The bank only ever
-- compares the tag with the crossing, and that comparison sees the age modulo TAGS, so a word whose age
-- reaches TAGS is one whose tag has come round again. This folds the states that differ only by the
-- crossing number. A word of an earlier crossing also loses its mask and count, see older() below.

const
  ADDRESSES: 2;
  TAGS: 4;
  AGE_LIMIT: 2;
  COUNT_MAX: 3;

  -- fault switches, the design has 2 and true
  FORWARD_DEPTH: 2;
  SCRUB_ON_MARKERS: true;

  -- false for the base rule, true for the four-plane rule of the ECO
  FOUR_PLANE_RULE: false;

type
  Address: 0..ADDRESSES-1;
  Age: 0..TAGS;
  Mask: 0..15;
  Count: 0..COUNT_MAX;
  Pair: 0..2;

  Word: record
    age: Age;
    mask: Mask;
    count: Count;
  end;

  SlotKind: enum { VOTE, SCRUB, MARKER };
  Slot: record
    kind: SlotKind;
    read: boolean;
    address: Address;
    pair: Pair;
    data: Word;
    dataUndefined: boolean;
  end;

  Write: record
    valid: boolean;
    address: Address;
    data: Word;
  end;

  InputKind: enum { IN_IDLE, IN_MARKER, IN_VOTE };

var
  memory: array [Address] of Word;
  scrubAddress: Address;

  -- read sampled at the last edge, and the read register beside the macro
  readStage: Slot;
  updateStage: Slot;

  -- writes at the last edge and at the edge before
  lastWrite: Write;
  olderWrite: Write;

  -- the update stage must pick a value for a collided read before the next edge
  collisionPending: boolean;

  -- reference of the crossing in the update stage, applied one vote at a time
  referenceMask: array [Address] of Mask;
  referenceCount: array [Address] of Count;
  fired: array [Address] of boolean;

function pairMask(p: Pair): Mask;
begin
  switch p
    case 0: return 3;
    case 1: return 6;
    else return 12;
  end;
end;

function planes(m: Mask): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: 0..3 do
    if (m >> i) % 2 = 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

function joined(a: Mask; b: Mask): Mask;
var m: Mask;
begin
  m := 0;
  for i: 0..3 do
    if (a >> i) % 2 = 1 | (b >> i) % 2 = 1 then
      m := m + (1 << i);
    end;
  end;
  return m;
end;

function fires(old: Mask; new: Mask): boolean;
begin
  if FOUR_PLANE_RULE then
    return new = 15 & old != 15;
  end;
  return planes(new) >= 3 & planes(old) < 3;
end;

function complete(m: Mask): boolean;
begin
  if FOUR_PLANE_RULE then
    return m = 15;
  end;
  return planes(m) >= 3;
end;

function emptyWord(): Word;
var w: Word;
begin
  w.age := 0;
  w.mask := 0;
  w.count := 0;
  return w;
end;

-- the tag compare of the bank, which cannot tell an age of TAGS from 0
function tagDistance(w: Word): 0..TAGS-1;
begin
  return w.age % TAGS;
end;

function sameWord(a: Word; b: Word): boolean;
begin
  return a.mask = b.mask & (a.mask = 0 | (a.age = b.age & a.count = b.count));
end;

function oldWord(s: Slot): Word;
begin
  if lastWrite.valid & lastWrite.address = s.address & FORWARD_DEPTH >= 1 then
    return lastWrite.data;
  end;
  if olderWrite.valid & olderWrite.address = s.address & FORWARD_DEPTH >= 2 then
    return olderWrite.data;
  end;
  return s.data;
end;

function usesCollisionData(s: Slot): boolean;
begin
  return s.read & s.dataUndefined
    & !(lastWrite.valid & lastWrite.address = s.address & FORWARD_DEPTH >= 1)
    & !(olderWrite.valid & olderWrite.address = s.address & FORWARD_DEPTH >= 2);
end;

-- A word of an earlier crossing reads as empty to a vote, and the scrubber looks only at its age, so its
-- mask and count are set to one value as it ages. This keeps the dead words from multiplying the states.
procedure older(var w: Word);
begin
  if w.mask != 0 & w.age < TAGS then
    w.age := w.age + 1;
    w.mask := 15;
    w.count := COUNT_MAX;
  end;
end;

startstate "reset"
begin
  for a: Address do
    memory[a] := emptyWord();
    referenceMask[a] := 0;
    referenceCount[a] := 0;
    fired[a] := false;
  end;
  scrubAddress := 0;

  undefine readStage;
  readStage.kind := SCRUB;
  readStage.read := false;
  readStage.dataUndefined := false;
  updateStage := readStage;
  undefine lastWrite;
  lastWrite.valid := false;
  undefine olderWrite;
  olderWrite.valid := false;
  collisionPending := false;
end;

-- The macro returns undefined data for a read and a write of one address at one edge. The value is
-- chosen when the update stage uses it, which gives the same behaviours with far fewer states.
ruleset m: Mask; n: Count; a: 0..TAGS-1 do
  rule "macro returns collision data"
    collisionPending
  ==>
  begin
    updateStage.data.mask := m;
    updateStage.data.count := m = 0 ? 0 : n;
    updateStage.data.age := m = 0 ? 0 : a;
    updateStage.dataUndefined := false;
    collisionPending := false;
  end;
end;

ruleset input: InputKind; a: Address; p: Pair do
  rule "clock edge"
    !collisionPending
    & (input = IN_VOTE | (a = 0 & p = 0))
  ==>
  var
    old: Word;
    seen: Word;
    new: Word;
    write: Write;
    slot: Slot;
  begin
    undefine write;
    write.valid := false;

    -- update stage, then the write at this edge
    alias u: updateStage do
      if u.read then
        old := oldWord(u);
        assert sameWord(old, memory[u.address]) "update stage works on a stale word";
      end;

      if u.kind = VOTE then
        if old.mask != 0 & tagDistance(old) = 0 then
          seen := old;
        else
          seen := emptyWord();
        end;
        assert !(seen.mask != 0 & referenceMask[u.address] = 0) "stale word reads as current";
        assert seen.mask = referenceMask[u.address] & seen.count = referenceCount[u.address]
          "vote sees a word that misses an earlier vote";

        new.age := 0;
        new.mask := joined(seen.mask, pairMask(u.pair));
        new.count := seen.count < COUNT_MAX ? seen.count + 1 : COUNT_MAX;
        if fires(seen.mask, new.mask) then
          assert !fired[u.address] "bin fires twice in one crossing";
          fired[u.address] := true;
        end;
        referenceMask[u.address] := new.mask;
        referenceCount[u.address] := new.count;

        write.valid := true;
        write.address := u.address;
        write.data := new;
      elsif u.read & old.mask != 0 & tagDistance(old) >= AGE_LIMIT then
        write.valid := true;
        write.address := u.address;
        write.data := emptyWord();
      end;
    end;

    -- new slot, whose read is sampled at the same edge
    undefine slot;
    slot.read := true;
    if input = IN_VOTE then
      slot.kind := VOTE;
      slot.address := a;
      slot.pair := p;
    else
      slot.kind := input = IN_MARKER ? MARKER : SCRUB;
      if input = IN_IDLE | SCRUB_ON_MARKERS then
        slot.address := scrubAddress;
        scrubAddress := (scrubAddress + 1) % ADDRESSES;
      else
        slot.read := false;
      end;
    end;
    if slot.read then
      if write.valid & write.address = slot.address then
        slot.dataUndefined := true;
      else
        slot.data := memory[slot.address];
        slot.dataUndefined := false;
      end;
    end;

    if write.valid then
      memory[write.address] := write.data;
    end;

    -- end of crossing at the update stage, every word is a crossing older
    if updateStage.kind = MARKER then
      for x: Address do
        assert complete(referenceMask[x]) -> fired[x] "bin reaches its planes without firing";
        referenceMask[x] := 0;
        referenceCount[x] := 0;
        fired[x] := false;
        older(memory[x]);
        assert memory[x].age < TAGS "word outlives its tag and would read as current";
      end;
      if write.valid then
        older(write.data);
      end;
      if readStage.read & !readStage.dataUndefined then
        older(readStage.data);
      end;
      if slot.read & !slot.dataUndefined then
        older(slot.data);
      end;
      if lastWrite.valid then
        older(lastWrite.data);
      end;
    end;

    olderWrite := lastWrite;
    lastWrite := write;
    updateStage := readStage;
    readStage := slot;
    collisionPending := usesCollisionData(updateStage);
  end;
end;
