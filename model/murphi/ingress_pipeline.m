-- sizes
const
  INPUTS: 2;
  OUTPUTS: 2;
  GROUPS: 2;
  ENTRIES: 3;
  LIMIT: 1;
  TOTAL_LIMIT: 1;
  SOURCE_LIMIT: 2;
  TAIL_BYPASS: true;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  group_t: 0..GROUPS-1;
  entry_t: scalarset(ENTRIES);
  position_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;

  -- GROUPS stands for no group, GROUPS+1 for a cell with a bad group
  arrival_t: 0..GROUPS+1;
  credit_t: 0..GROUPS;
  choice_t: 0..GROUPS;

  fifo_t: record
    count: count_t;
    slot: array [position_t] of entry_t;
  end;

  queue_t: record
    empty: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  ingress_t: record
    free: fifo_t;
    next: array [entry_t] of entry_t;
    data: array [entry_t] of group_t;
    queue: array [group_t] of queue_t;
    -- entries of each queue in arrival order, kept for the checks only
    arrivals: array [group_t] of fifo_t;
  end;

  command_t: record
    valid: boolean;
    group: group_t;
  end;

var
  ingress: array [input_t] of ingress_t;

  -- allocator
  route: array [input_t] of array [group_t] of output_t;
  occupancy: array [input_t] of array [group_t] of count_t;
  outstanding: array [output_t] of array [group_t] of 0..LIMIT;
  total: array [output_t] of 0..TOTAL_LIMIT;
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;
  group_pointer: array [input_t] of array [output_t] of group_t;

  -- pipeline registers
  bad_cell: array [input_t] of boolean;
  bad_credit: array [input_t] of boolean;
  command: array [input_t] of command_t;

  -- upstream sender, cells sent and not yet credited
  source: array [input_t] of array [group_t] of 0..SOURCE_LIMIT;

function source_total(i: input_t): count_t;
var sum: count_t;
begin
  sum := 0;
  for g: group_t do
    sum := sum + source[i][g];
  end;
  return sum;
end;

function output_total(o: output_t): 0..GROUPS*LIMIT;
var sum: 0..GROUPS*LIMIT;
begin
  sum := 0;
  for g: group_t do
    sum := sum + outstanding[o][g];
  end;
  return sum;
end;

function may_send(i: input_t; a: arrival_t): boolean;
begin
  if a < GROUPS then
    return source[i][a] < SOURCE_LIMIT & source_total(i) < ENTRIES;
  end;
  return true;
end;

function may_return(o: output_t; c: credit_t): boolean;
begin
  if c < GROUPS then
    return outstanding[o][c] > 0;
  end;
  return true;
end;

procedure push(var f: fifo_t; e: entry_t);
begin
  assert f.count < ENTRIES "fifo overrun";
  f.slot[f.count] := e;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  assert f.count > 0 "fifo underrun";
  for k := 0 to ENTRIES-2 do
    if k + 1 < f.count then
      f.slot[k] := f.slot[k+1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

function queued(i: input_t; e: entry_t): boolean;
begin
  for g: group_t do
    for k := 0 to ENTRIES-1 do
      if k < ingress[i].arrivals[g].count then
        if ingress[i].arrivals[g].slot[k] = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clock(arrival: array [input_t] of arrival_t; credit: array [output_t] of credit_t);
var
  offer: array [input_t] of array [output_t] of choice_t;
  grant: array [output_t] of 0..INPUTS;
  accept: array [input_t] of 0..OUTPUTS;
  granted: array [input_t] of command_t;
  joining: array [input_t] of command_t;
  entry: array [input_t] of entry_t;
  leaving: entry_t;
  g: group_t;
  o: output_t;
  i: input_t;
begin
  -- credit slot at S3
  for i: input_t do
    assert !(command[i].valid & bad_credit[i]) "dequeue credit and bad-cell credit in one slot";
  end;

  -- S2 requests, pre-edge state
  for i: input_t do
    for o: output_t do
      offer[i][o] := GROUPS;
      if !bad_cell[i] then
        for k := 0 to GROUPS-1 do
          g := (group_pointer[i][o] + k) % GROUPS;
          if offer[i][o] = GROUPS & route[i][g] = o & occupancy[i][g] > 0
             & outstanding[o][g] < LIMIT & total[o] < TOTAL_LIMIT then
            offer[i][o] := g;
          end;
        end;
      end;
    end;
  end;

  -- S2 grant
  for o: output_t do
    grant[o] := INPUTS;
    for k := 0 to INPUTS-1 do
      i := (grant_pointer[o] + k) % INPUTS;
      if grant[o] = INPUTS & offer[i][o] != GROUPS then
        grant[o] := i;
      end;
    end;
  end;

  -- S2 accept
  for i: input_t do
    accept[i] := OUTPUTS;
    granted[i].valid := false;
    undefine granted[i].group;
    for k := 0 to OUTPUTS-1 do
      o := (accept_pointer[i] + k) % OUTPUTS;
      if accept[i] = OUTPUTS & grant[o] = i then
        accept[i] := o;
      end;
    end;
  end;

  -- credits from downstream
  for o: output_t do
    if credit[o] != GROUPS then
      outstanding[o][credit[o]] := outstanding[o][credit[o]] - 1;
      total[o] := total[o] - 1;
    end;
  end;

  -- accepted grants
  for i: input_t do
    if accept[i] != OUTPUTS then
      o := accept[i];
      g := offer[i][o];
      granted[i].valid := true;
      granted[i].group := g;
      occupancy[i][g] := occupancy[i][g] - 1;
      outstanding[o][g] := outstanding[o][g] + 1;
      total[o] := total[o] + 1;
      grant_pointer[o] := (i + 1) % INPUTS;
      accept_pointer[i] := (o + 1) % OUTPUTS;
      group_pointer[i][o] := (g + 1) % GROUPS;
    end;
  end;

  -- S1 admission
  for i: input_t do
    joining[i].valid := false;
    undefine joining[i].group;
    undefine entry[i];
    if arrival[i] < GROUPS then
      g := arrival[i];
      assert ingress[i].free.count > 0 "no free entry for a cell sent on credit";
      entry[i] := ingress[i].free.slot[0];
      assert !queued(i, entry[i]) "entry taken from the free list is still queued";
      pop(ingress[i].free);
      joining[i].valid := true;
      joining[i].group := g;
      occupancy[i][g] := occupancy[i][g] + 1;
      source[i][g] := source[i][g] + 1;
    end;
  end;

  -- S3 head advance, sram read, credit return
  for i: input_t do
    if command[i].valid then
      g := command[i].group;
      assert !ingress[i].queue[g].empty "dequeue from an empty queue";
      leaving := ingress[i].queue[g].head;
      assert ingress[i].arrivals[g].count > 0 & ingress[i].arrivals[g].slot[0] = leaving
        "dequeue out of arrival order";
      assert !isundefined(ingress[i].data[leaving]) & ingress[i].data[leaving] = g
        "entry does not hold the cell written to it";
      assert !(joining[i].valid & entry[i] = leaving) "sram read and write of one entry at one edge";
      if leaving = ingress[i].queue[g].tail then
        if joining[i].valid & joining[i].group = g then
          if TAIL_BYPASS then
            ingress[i].queue[g].head := entry[i];
          else
            assert !isundefined(ingress[i].next[leaving]) "head advance follows a next pointer never written";
            ingress[i].queue[g].head := ingress[i].next[leaving];
          end;
        else
          ingress[i].queue[g].empty := true;
          undefine ingress[i].queue[g].head;
          undefine ingress[i].queue[g].tail;
        end;
      else
        ingress[i].queue[g].head := ingress[i].next[leaving];
      end;
      pop(ingress[i].arrivals[g]);
      push(ingress[i].free, leaving);
      undefine ingress[i].data[leaving];
      undefine ingress[i].next[leaving];
      source[i][g] := source[i][g] - 1;
    end;
  end;

  -- S1 link and sram write, after the head advance has read the pre-edge pointers
  for i: input_t do
    if joining[i].valid then
      g := joining[i].group;
      if ingress[i].queue[g].empty then
        ingress[i].queue[g].empty := false;
        ingress[i].queue[g].head := entry[i];
      else
        -- the design also links behind an entry that left at this edge; it is
        -- free and its pointer is never read, so the model leaves it undefined
        if !(command[i].valid & command[i].group = g & ingress[i].arrivals[g].count = 0) then
          ingress[i].next[ingress[i].queue[g].tail] := entry[i];
        end;
      end;
      ingress[i].queue[g].tail := entry[i];
      ingress[i].data[entry[i]] := g;
      push(ingress[i].arrivals[g], entry[i]);
    end;
  end;

  -- pipeline registers
  for i: input_t do
    command[i] := granted[i];
    bad_credit[i] := bad_cell[i];
    bad_cell[i] := arrival[i] = GROUPS + 1;
  end;
end;

ruleset a0: arrival_t; a1: 0..GROUPS; c0: credit_t; c1: credit_t do
  rule "edge"
    may_send(0, a0) & may_send(1, a1) & may_return(0, c0) & may_return(1, c1)
  ==>
  var
    arrival: array [input_t] of arrival_t;
    credit: array [output_t] of credit_t;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    credit[0] := c0;
    credit[1] := c1;
    clock(arrival, credit);
  end;
end;

startstate "reset"
begin
  for i: input_t do
    ingress[i].free.count := 0;
    for e: entry_t do
      push(ingress[i].free, e);
      undefine ingress[i].next[e];
      undefine ingress[i].data[e];
    end;
    for g: group_t do
      ingress[i].queue[g].empty := true;
      undefine ingress[i].queue[g].head;
      undefine ingress[i].queue[g].tail;
      ingress[i].arrivals[g].count := 0;
      undefine ingress[i].arrivals[g].slot;
      occupancy[i][g] := 0;
      source[i][g] := 0;
    end;
    for o: output_t do
      group_pointer[i][o] := 0;
    end;
    accept_pointer[i] := 0;
    bad_cell[i] := false;
    bad_credit[i] := false;
    command[i].valid := false;
    undefine command[i].group;
  end;
  route[0][0] := 0;
  route[0][1] := 0;
  route[1][0] := 1;
  route[1][1] := 0;
  for o: output_t do
    for g: group_t do
      outstanding[o][g] := 0;
    end;
    total[o] := 0;
    grant_pointer[o] := 0;
  end;
end;

-- ownership
invariant "every entry is free or queued, exactly once"
  forall i: input_t do
    forall e: entry_t do
      (exists k: position_t do k < ingress[i].free.count & ingress[i].free.slot[k] = e end)
      != queued(i, e)
    end
  end;

invariant "no entry twice in the free list"
  forall i: input_t do
    forall k: position_t do
      forall m: position_t do
        (k < m & m < ingress[i].free.count) -> ingress[i].free.slot[k] != ingress[i].free.slot[m]
      end
    end
  end;

-- lists against arrival order
invariant "head, tail, links and empty flag follow the arrivals"
  forall i: input_t do
    forall g: group_t do
      ingress[i].queue[g].empty = (ingress[i].arrivals[g].count = 0)
      & (ingress[i].arrivals[g].count > 0 ->
           ingress[i].queue[g].head = ingress[i].arrivals[g].slot[0]
           & ingress[i].queue[g].tail = ingress[i].arrivals[g].slot[ingress[i].arrivals[g].count - 1])
      & forall k: position_t do
          k + 1 < ingress[i].arrivals[g].count ->
            ingress[i].next[ingress[i].arrivals[g].slot[k]] = ingress[i].arrivals[g].slot[k+1]
        end
    end
  end;

-- counters
invariant "allocator occupancy matches the queue"
  forall i: input_t do
    forall g: group_t do
      occupancy[i][g] + (command[i].valid & command[i].group = g ? 1 : 0)
        = ingress[i].arrivals[g].count
    end
  end;

invariant "every upstream credit is held by a queued cell"
  forall i: input_t do
    forall g: group_t do
      source[i][g] = ingress[i].arrivals[g].count
    end
  end;

invariant "output total is the sum of its groups"
  forall o: output_t do
    total[o] = output_total(o)
  end;

-- deadlock
liveness "the pipeline can drain"
  forall i: input_t do
    !command[i].valid & !bad_cell[i] & !bad_credit[i]
    & forall g: group_t do ingress[i].arrivals[g].count = 0 end
  end
  & forall o: output_t do total[o] = 0 end;
