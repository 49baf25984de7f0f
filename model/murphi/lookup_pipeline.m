-- Lookup and update pipeline of the context cache, cycle by cycle at the level of its tables: three flows on
-- one set of two ways, the in-flight list, the transport register, the sequencer's same-flow bypass, the
-- completion queue and the state write. A flow's state is the count of its fragments done so far.

const
  FLOWS: 3;
  WAYS: 2;
  FRAGMENTS: 5;        -- per episode
  LIST: 3;             -- in-flight list entries
  QUEUE: 2;            -- completion queue

type
  flow_t: 0 .. FLOWS - 1;
  way_t: 0 .. WAYS - 1;
  count_t: 0 .. FRAGMENTS;
  bank_t: record
    valid: boolean;
    dirty: boolean;
    flow: flow_t;
    state: count_t;
  end;
  held_t: record
    flow: flow_t;
    way: way_t;
  end;
  token_t: record
    flow: flow_t;
    way: way_t;
    state: count_t;
  end;

var
  banks: array [way_t] of bank_t;
  store: array [flow_t] of count_t;
  list_count: 0 .. LIST;
  list: array [0 .. LIST - 1] of held_t;
  transport_full: boolean;
  transport: token_t;           -- state field: the banks' copy
  previous_valid: boolean;
  previous_flow: flow_t;
  previous_state: count_t;      -- the sequencer's own state after the previous fragment
  queue_count: 0 .. QUEUE;
  queue: array [0 .. QUEUE - 1] of token_t;
  issued: array [flow_t] of count_t;     -- fragments of each flow that the sequencer has taken
  sent: count_t;                         -- lookups accepted in this episode

function held(way: way_t): boolean;
begin
  for i: 0 .. LIST - 1 do
    if i < list_count & list[i].way = way then
      return true;
    end;
  end;
  return false;
end;

function listed(flow: flow_t): boolean;
begin
  for i: 0 .. LIST - 1 do
    if i < list_count & list[i].flow = flow then
      return true;
    end;
  end;
  return false;
end;

procedure restart();
begin
  for w: way_t do
    banks[w].valid := false;
    banks[w].dirty := false;
    undefine banks[w].flow;
    undefine banks[w].state;
  end;
  for f: flow_t do
    store[f] := 0;
    issued[f] := 0;
  end;
  list_count := 0;
  undefine list;
  transport_full := false;
  undefine transport;
  previous_valid := false;
  undefine previous_flow;
  undefine previous_state;
  queue_count := 0;
  undefine queue;
  sent := 0;
end;

startstate
  restart();
end;

ruleset f: flow_t do
  -- A lookup that hits is accepted when the transport register is free and the flow rule allows it.
  ruleset w: way_t do
    rule "lookup hits"
      sent < FRAGMENTS & !transport_full & list_count < LIST
      & banks[w].valid & banks[w].flow = f
      & (!listed(f) | list[list_count - 1].flow = f)
    ==>
      list[list_count].flow := f;
      list[list_count].way := w;
      list_count := list_count + 1;
      transport.flow := f;
      transport.way := w;
      transport.state := banks[w].state;
      transport_full := true;
      sent := sent + 1;
    end;

    rule "miss fills a victim"
      sent < FRAGMENTS & !transport_full
      & (forall v: way_t do !(banks[v].valid & banks[v].flow = f) end)
      & !held(w)
      & (!banks[w].valid | (forall v: way_t do banks[v].valid | held(v) end))
    ==>
      assert !held(w) "a held way was chosen as victim";
      if banks[w].valid & banks[w].dirty then
        store[banks[w].flow] := banks[w].state;
      end;
      banks[w].valid := true;
      banks[w].dirty := false;
      banks[w].flow := f;
      banks[w].state := store[f];
    end;
  end;
end;

rule "sequencer takes the transport register"
  transport_full & queue_count < QUEUE
==>
  var used: count_t;
  begin
    if previous_valid & previous_flow = transport.flow then
      used := previous_state;
    else
      used := transport.state;
    end;
    assert used = issued[transport.flow] "a fragment took stale state";
    issued[transport.flow] := issued[transport.flow] + 1;
    previous_valid := true;
    previous_flow := transport.flow;
    previous_state := used + 1;
    queue[queue_count].flow := transport.flow;
    queue[queue_count].way := transport.way;
    queue[queue_count].state := used + 1;
    queue_count := queue_count + 1;
    transport_full := false;
    undefine transport;
end;

rule "fragment completes and its state write lands"
  queue_count > 0
==>
  assert list_count > 0 & list[0].flow = queue[0].flow & list[0].way = queue[0].way "state write out of order";
  assert banks[queue[0].way].valid & banks[queue[0].way].flow = queue[0].flow "state write into another flow's way";
  banks[queue[0].way].state := queue[0].state;
  banks[queue[0].way].dirty := true;
  for i: 0 .. QUEUE - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  for i: 0 .. LIST - 2 do
    list[i] := list[i + 1];
  end;
  undefine list[LIST - 1];
  list_count := list_count - 1;
end;

rule "episode ends"
  sent = FRAGMENTS & !transport_full & queue_count = 0
==>
  restart();
end;
