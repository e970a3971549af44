-- sizes
const
  GROUPS: 2;
  ENTRIES: 3;
  LIMIT_MAX: 3;
  LINK_CELLS: 4;
  LINK_CREDITS: 8;
  SEQUENCE: 4;
  TOTAL_GUARD: true;
  ROGUE_SENDER: false;

type
  group_t: 0..GROUPS-1;
  -- GROUPS is a group the receiver does not have
  wire_group_t: 0..GROUPS;
  entry_t: scalarset(ENTRIES);
  position_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  limit_t: 0..LIMIT_MAX;
  sequence_t: 0..SEQUENCE-1;

  cell_t: record
    group: wire_group_t;
    sequence: sequence_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [position_t] of entry_t;
  end;

var
  -- sender, the output side of the upstream tile
  limit: array [group_t] of limit_t;
  outstanding: array [group_t] of limit_t;
  total: 0..GROUPS*LIMIT_MAX;
  send_sequence: array [group_t] of sequence_t;

  -- link, cells one way and credits the other, both in order
  cells: record
    count: 0..LINK_CELLS;
    slot: array [0..LINK_CELLS-1] of cell_t;
  end;
  credits: record
    count: 0..LINK_CREDITS;
    slot: array [0..LINK_CREDITS-1] of wire_group_t;
  end;

  -- receiver, the input side of the downstream tile
  free: fifo_t;
  queue: array [group_t] of fifo_t;
  buffer: array [entry_t] of cell_t;
  receive_sequence: array [group_t] of sequence_t;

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

procedure send_cell(group: wire_group_t; sequence: sequence_t);
begin
  cells.slot[cells.count].group := group;
  cells.slot[cells.count].sequence := sequence;
  cells.count := cells.count + 1;
end;

procedure send_credit(group: wire_group_t);
begin
  assert credits.count < LINK_CREDITS "credit link overrun";
  credits.slot[credits.count] := group;
  credits.count := credits.count + 1;
end;

function bad_in_flight(): boolean;
begin
  return (exists k: 0..LINK_CELLS-1 do k < cells.count & cells.slot[k].group = GROUPS end)
       | (exists k: 0..LINK_CREDITS-1 do k < credits.count & credits.slot[k] = GROUPS end);
end;

function cells_of(g: group_t): 0..LINK_CELLS;
var n: 0..LINK_CELLS;
begin
  n := 0;
  for k := 0 to LINK_CELLS-1 do
    if k < cells.count then
      if cells.slot[k].group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credits_of(g: group_t): 0..LINK_CREDITS;
var n: 0..LINK_CREDITS;
begin
  n := 0;
  for k := 0 to LINK_CREDITS-1 do
    if k < credits.count then
      if credits.slot[k] = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function listed(f: fifo_t; e: entry_t): boolean;
begin
  return exists k: position_t do k < f.count & f.slot[k] = e end;
end;

-- sender
ruleset g: group_t do
  rule "send"
    cells.count < LINK_CELLS & outstanding[g] < limit[g] & (!TOTAL_GUARD | total < ENTRIES)
  ==>
  begin
    send_cell(g, send_sequence[g]);
    if !ROGUE_SENDER then
      send_sequence[g] := (send_sequence[g] + 1) % SEQUENCE;
    end;
    outstanding[g] := outstanding[g] + 1;
    total := total + 1;
  end;
end;

-- a limit can be written at any time, and a write above the maximum changes nothing
ruleset g: group_t; value: limit_t do
  rule "write limit"
    value != limit[g]
  ==>
  begin
    limit[g] := value;
  end;
end;

rule "send a bad group"
  cells.count < LINK_CELLS & !bad_in_flight()
==>
begin
  send_cell(GROUPS, 0);
end;

ruleset g: group_t do
  rule "send without a credit"
    ROGUE_SENDER & cells.count + queue[0].count + queue[1].count + credits.count < LINK_CELLS
  ==>
  begin
    send_cell(g, 0);
  end;
end;

rule "take a credit"
  credits.count > 0
==>
var
  g: wire_group_t;
begin
  g := credits.slot[0];
  for k := 0 to LINK_CREDITS-2 do
    if k + 1 < credits.count then
      credits.slot[k] := credits.slot[k+1];
    end;
  end;
  credits.count := credits.count - 1;
  undefine credits.slot[credits.count];

  -- bad group or nothing outstanding: dropped, counter left alone
  if g != GROUPS then
    if outstanding[g] = 0 then
      assert ROGUE_SENDER "credit with nothing outstanding";
    else
      outstanding[g] := outstanding[g] - 1;
      total := total - 1;
    end;
  end;
end;

-- receiver
rule "take a cell"
  cells.count > 0
==>
var
  c: cell_t;
  e: entry_t;
begin
  c := cells.slot[0];
  for k := 0 to LINK_CELLS-2 do
    if k + 1 < cells.count then
      cells.slot[k] := cells.slot[k+1];
    end;
  end;
  cells.count := cells.count - 1;
  undefine cells.slot[cells.count];

  if c.group = GROUPS then
    send_credit(GROUPS);
  elsif free.count = 0 then
    assert ROGUE_SENDER "receiver buffer overflow";
  else
    e := free.slot[0];
    pop(free);
    assert isundefined(buffer[e].group) "entry taken from the free list still holds a cell";
    buffer[e] := c;
    push(queue[c.group], e);
  end;
end;

ruleset g: group_t do
  rule "forward"
    queue[g].count > 0
  ==>
  var
    e: entry_t;
  begin
    e := queue[g].slot[0];
    pop(queue[g]);
    assert buffer[e].group = g "entry holds a cell of another group";
    if !ROGUE_SENDER then
      assert buffer[e].sequence = receive_sequence[g] "cells of one group out of order";
      receive_sequence[g] := (receive_sequence[g] + 1) % SEQUENCE;
    end;
    undefine buffer[e];
    push(free, e);
    send_credit(g);
  end;
end;

startstate "reset"
begin
  for g: group_t do
    limit[g] := ENTRIES / GROUPS;
    outstanding[g] := 0;
    send_sequence[g] := 0;
    receive_sequence[g] := 0;
    queue[g].count := 0;
    undefine queue[g].slot;
  end;
  total := 0;
  cells.count := 0;
  undefine cells.slot;
  credits.count := 0;
  undefine credits.slot;
  free.count := 0;
  undefine free.slot;
  for e: entry_t do
    push(free, e);
    undefine buffer[e];
  end;
end;

invariant "total is the sum of the groups"
  total = outstanding[0] + outstanding[1];

invariant "every entry is free or queued, exactly once"
  forall e: entry_t do
    (listed(free, e) & !listed(queue[0], e) & !listed(queue[1], e))
    | (!listed(free, e) & listed(queue[0], e) != listed(queue[1], e))
  end;

invariant "every credit is on its way back"
  ROGUE_SENDER
  | forall g: group_t do
      outstanding[g] = cells_of(g) + queue[g].count + credits_of(g)
    end;

liveness "the link can drain"
  cells.count = 0 & credits.count = 0 & queue[0].count = 0 & queue[1].count = 0
  & (ROGUE_SENDER | total = 0);
