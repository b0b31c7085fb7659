-- Crossing order from the doublet lanes through the vote banks to the stub collector
--
-- Size: 2 lanes, 2 banks, lane FIFO 1, one queue of 1 entry per bank and parity, bank pipeline 2, stub
-- FIFO 2, at most 2 votes per lane and crossing. A lane FIFO of 1 loses nothing, because the rest of the
-- block only sees its head and the lane may write any sequence. Every vote fires, because a vote that
-- does not fire only frees a stub FIFO entry. The credit delay of the crossbar, its round-robin and the
-- two-votes-per-cycle take of a bank are not modelled: interleaving already lets any lane or bank go
-- first or wait. Bins and the bank word are left to the bank pipeline model.
--
-- Crossing numbers are held relative to the collector's crossing, which is offset 0, and every offset
-- drops by one when the collector moves on. Only the parity of the collector's crossing is kept. This
-- folds the states that differ by a whole shift of every crossing number, and the span check replaces
-- the wrap of the hardware's crossing tag.

const
  LANES: 2;
  BANKS: 2;
  SPAN: 16;
  LANE_DEPTH: 1;
  QUEUE_DEPTH: 1;
  PIPE_DEPTH: 2;
  STUB_DEPTH: 2;
  VOTES_MAX: 2;

  -- fault switches, all true in the design
  PARITY_QUEUES: true;
  ROOM_RULE: true;
  HOLD_RULE: true;

  -- the drain property costs a pass per state, so the deep-queue run leaves it out
  DRAIN_CHECK: true;

type
  Lane: scalarset(LANES);
  Bank: scalarset(BANKS);
  Crossing: 0..SPAN-1;
  Parity: 0..1;

  LaneKind: enum { LANE_VOTE, LANE_EMPTY };
  LaneItem: record
    kind: LaneKind;
    bank: Bank;
    last: boolean;
    crossing: Crossing;
  end;

  QueueKind: enum { VOTE, MARKER };
  QueueItem: record
    kind: QueueKind;
    crossing: Crossing;
  end;

  StubKind: enum { STUB, STUB_MARKER };
  StubItem: record
    kind: StubKind;
    crossing: Crossing;
  end;

  LaneState: record
    produceCrossing: Crossing;
    produced: 0..VOTES_MAX;
    fifo: array [0..LANE_DEPTH-1] of LaneItem;
    count: 0..LANE_DEPTH;
    placeCrossing: Crossing;
  end;

  Queue: record
    entry: array [0..QUEUE_DEPTH-1] of QueueItem;
    count: 0..QUEUE_DEPTH;
  end;

  BankState: record
    crossing: Crossing;
    queue: array [Parity] of Queue;
    pipe: array [0..PIPE_DEPTH-1] of QueueItem;
    inFlight: 0..PIPE_DEPTH;
    stub: array [0..STUB_DEPTH-1] of StubItem;
    stubCount: 0..STUB_DEPTH;
  end;

var
  collectParity: Parity;
  lane: array [Lane] of LaneState;
  markerCrossing: Crossing;
  markerPlaced: array [Bank] of boolean;
  bank: array [Bank] of BankState;
  collectPassed: array [Bank] of boolean;

  -- stubs of each crossing still to leave, counted from the lanes
  pendingStubs: array [Crossing] of 0..LANES*VOTES_MAX;

function next(c: Crossing): Crossing;
begin
  assert c < SPAN - 1 "crossings in flight exceed the span of the model";
  return c + 1;
end;

function queueOf(c: Crossing): Parity;
begin
  if PARITY_QUEUES then
    return (collectParity + c) % 2;
  end;
  return 0;
end;

function allLanesPassed(c: Crossing): boolean;
begin
  return forall l: Lane do lane[l].placeCrossing > c endforall;
end;

procedure queuePush(var q: Queue; kind: QueueKind; c: Crossing);
begin
  q.entry[q.count].kind := kind;
  q.entry[q.count].crossing := c;
  q.count := q.count + 1;
end;

procedure queuePop(var q: Queue);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      q.entry[i] := q.entry[i+1];
    end;
  end;
  undefine q.entry[QUEUE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure stubPush(b: Bank; kind: StubKind; c: Crossing);
begin
  assert bank[b].stubCount < STUB_DEPTH "stub FIFO written while full, item lost";
  bank[b].stub[bank[b].stubCount].kind := kind;
  bank[b].stub[bank[b].stubCount].crossing := c;
  bank[b].stubCount := bank[b].stubCount + 1;
end;

procedure stubPop(b: Bank);
begin
  for i: 0..STUB_DEPTH-1 do
    if i < STUB_DEPTH-1 then
      bank[b].stub[i] := bank[b].stub[i+1];
    end;
  end;
  undefine bank[b].stub[STUB_DEPTH-1];
  bank[b].stubCount := bank[b].stubCount - 1;
end;

procedure shift(var c: Crossing);
begin
  assert c > 0 "item of a finished crossing still in flight";
  c := c - 1;
end;

procedure collectorAdvances();
begin
  collectParity := 1 - collectParity;
  shift(markerCrossing);
  for l: Lane do
    shift(lane[l].produceCrossing);
    shift(lane[l].placeCrossing);
    for i: 0..LANE_DEPTH-1 do
      if i < lane[l].count then
        shift(lane[l].fifo[i].crossing);
      end;
    end;
  end;
  for b: Bank do
    shift(bank[b].crossing);
    for p: Parity do
      for i: 0..QUEUE_DEPTH-1 do
        if i < bank[b].queue[p].count then
          shift(bank[b].queue[p].entry[i].crossing);
        end;
      end;
    end;
    for i: 0..PIPE_DEPTH-1 do
      if i < bank[b].inFlight then
        shift(bank[b].pipe[i].crossing);
      end;
    end;
    for i: 0..STUB_DEPTH-1 do
      if i < bank[b].stubCount then
        shift(bank[b].stub[i].crossing);
      end;
    end;
  end;
  for c: 0..SPAN-2 do
    pendingStubs[c] := pendingStubs[c+1];
  end;
  pendingStubs[SPAN-1] := 0;
end;

startstate "reset"
begin
  undefine lane;
  undefine bank;
  for l: Lane do
    lane[l].produceCrossing := 0;
    lane[l].produced := 0;
    lane[l].count := 0;
    lane[l].placeCrossing := 0;
  end;
  for b: Bank do
    bank[b].crossing := 0;
    for p: Parity do
      bank[b].queue[p].count := 0;
    end;
    bank[b].inFlight := 0;
    bank[b].stubCount := 0;
    markerPlaced[b] := false;
    collectPassed[b] := false;
  end;
  markerCrossing := 0;
  collectParity := 0;
  for c: Crossing do
    pendingStubs[c] := 0;
  end;
end;

-- lanes

ruleset l: Lane; b: Bank; last: boolean do
  rule "lane writes vote"
    lane[l].count < LANE_DEPTH
    & (last | lane[l].produced < VOTES_MAX - 1)
  ==>
  var c: Crossing;
  begin
    c := lane[l].produceCrossing;
    alias item: lane[l].fifo[lane[l].count] do
      item.kind := LANE_VOTE;
      item.bank := b;
      item.last := last;
      item.crossing := c;
    end;
    lane[l].count := lane[l].count + 1;
    pendingStubs[c] := pendingStubs[c] + 1;
    if last then
      lane[l].produced := 0;
      lane[l].produceCrossing := next(c);
    else
      lane[l].produced := lane[l].produced + 1;
    end;
  end;
end;

ruleset l: Lane do
  rule "lane writes empty last item"
    lane[l].count < LANE_DEPTH
    & lane[l].produced = 0
  ==>
  begin
    alias item: lane[l].fifo[lane[l].count] do
      item.kind := LANE_EMPTY;
      undefine item.bank;
      item.last := true;
      item.crossing := lane[l].produceCrossing;
    end;
    lane[l].count := lane[l].count + 1;
    lane[l].produceCrossing := next(lane[l].produceCrossing);
  end;
end;

-- crossbar

ruleset l: Lane do
  rule "crossbar passes lane item"
    lane[l].count > 0
    & (!HOLD_RULE | lane[l].fifo[0].crossing <= markerCrossing + 1)
    & (lane[l].fifo[0].kind = LANE_EMPTY
       | bank[lane[l].fifo[0].bank].queue[queueOf(lane[l].fifo[0].crossing)].count < QUEUE_DEPTH)
  ==>
  begin
    alias item: lane[l].fifo[0] do
      assert item.crossing = lane[l].placeCrossing "lane item out of crossing order";
      if item.kind = LANE_VOTE then
        queuePush(bank[item.bank].queue[queueOf(item.crossing)], VOTE, item.crossing);
      end;
      if item.last then
        lane[l].placeCrossing := next(lane[l].placeCrossing);
      end;
    end;
    for i: 0..LANE_DEPTH-1 do
      if i < LANE_DEPTH-1 then
        lane[l].fifo[i] := lane[l].fifo[i+1];
      end;
    end;
    undefine lane[l].fifo[LANE_DEPTH-1];
    lane[l].count := lane[l].count - 1;
  end;
end;

ruleset b: Bank do
  rule "crossbar places marker"
    allLanesPassed(markerCrossing)
    & !markerPlaced[b]
    & bank[b].queue[queueOf(markerCrossing)].count < QUEUE_DEPTH
  ==>
  begin
    queuePush(bank[b].queue[queueOf(markerCrossing)], MARKER, markerCrossing);
    markerPlaced[b] := true;
    if forall x: Bank do markerPlaced[x] endforall then
      for x: Bank do
        markerPlaced[x] := false;
      end;
      markerCrossing := next(markerCrossing);
    end;
  end;
end;

-- banks

ruleset b: Bank do
  rule "bank issues queue head"
    bank[b].queue[queueOf(bank[b].crossing)].count > 0
    & bank[b].inFlight < PIPE_DEPTH
    & (ROOM_RULE -> STUB_DEPTH - bank[b].stubCount > bank[b].inFlight)
    & (!ROOM_RULE -> bank[b].stubCount < STUB_DEPTH)
  ==>
  begin
    alias q: bank[b].queue[queueOf(bank[b].crossing)] do
      alias item: q.entry[0] do
        if item.kind = VOTE then
          assert item.crossing = bank[b].crossing "vote processed outside its crossing";
        else
          assert item.crossing = bank[b].crossing "marker out of order";
          bank[b].crossing := next(bank[b].crossing);
        end;
        bank[b].pipe[bank[b].inFlight] := item;
      end;
      queuePop(q);
    end;
    bank[b].inFlight := bank[b].inFlight + 1;
  end;

  rule "bank writes stub FIFO"
    bank[b].inFlight > 0
  ==>
  begin
    alias item: bank[b].pipe[0] do
      if item.kind = VOTE then
        stubPush(b, STUB, item.crossing);
      else
        stubPush(b, STUB_MARKER, item.crossing);
      end;
    end;
    for i: 0..PIPE_DEPTH-1 do
      if i < PIPE_DEPTH-1 then
        bank[b].pipe[i] := bank[b].pipe[i+1];
      end;
    end;
    undefine bank[b].pipe[PIPE_DEPTH-1];
    bank[b].inFlight := bank[b].inFlight - 1;
  end;
end;

-- collector

ruleset b: Bank do
  rule "collector takes stub FIFO head"
    bank[b].stubCount > 0
    & !collectPassed[b]
  ==>
  begin
    alias item: bank[b].stub[0] do
      assert item.crossing = 0 "stub leaves out of crossing order";
      if item.kind = STUB then
        assert pendingStubs[0] > 0 "stub sent twice";
        pendingStubs[0] := pendingStubs[0] - 1;
      else
        collectPassed[b] := true;
      end;
    end;
    stubPop(b);

    if forall x: Bank do collectPassed[x] endforall then
      assert pendingStubs[0] = 0 "stub lost";
      for x: Bank do
        collectPassed[x] := false;
      end;
      collectorAdvances();
    end;
  end;
end;

-- properties

function drained(): boolean;
begin
  return markerCrossing = 0
    & (forall l: Lane do
         lane[l].count = 0 & lane[l].produced = 0 & lane[l].produceCrossing = 0
       endforall)
    & (forall b: Bank do
         bank[b].inFlight = 0 & bank[b].stubCount = 0
         & bank[b].queue[0].count = 0 & bank[b].queue[1].count = 0
       endforall);
end;

liveness "every state can drain"
  !DRAIN_CHECK | drained();
