-- Context store port: one slice entry, two flows that share it, the store, and the in-order channels.
-- A message that the receiving side does not expect is an error.

const
  FLOWS: 2;
  TOP_VERSION: 3;
  DEPTH: 4;

type
  flow_t: 0 .. FLOWS - 1;
  version_t: 0 .. TOP_VERSION;
  kind_t: enum { FILL, WRITE_BACK, FILL_DATA, WRITE_ACK };
  message_t: record
    kind: kind_t;
    flow: flow_t;
    version: version_t;
  end;
  channel_t: record
    count: 0 .. DEPTH;
    slot: array [0 .. DEPTH - 1] of message_t;
  end;
  entry_state_t: enum { INVALID, FILLING, VALID };

var
  entry_state: entry_state_t;
  entry_flow: flow_t;
  entry_dirty: boolean;
  entry_version: version_t;
  requests: channel_t;
  responses: channel_t;
  expected: channel_t;          -- answers the slice waits for, in order
  store: array [flow_t] of version_t;
  latest: array [flow_t] of version_t;   -- the newest state of each flow anywhere
  flushing: boolean;
  flush_done: boolean;

procedure push(var channel: channel_t; kind: kind_t; flow: flow_t; version: version_t);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.slot[channel.count].kind := kind;
  channel.slot[channel.count].flow := flow;
  channel.slot[channel.count].version := version;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0 .. DEPTH - 2 do
    channel.slot[i] := channel.slot[i + 1];
  end;
  undefine channel.slot[DEPTH - 1];
  channel.count := channel.count - 1;
end;

procedure empty(var channel: channel_t);
begin
  undefine channel.slot;
  channel.count := 0;
end;

startstate
  entry_state := INVALID;
  undefine entry_flow;
  entry_dirty := false;
  undefine entry_version;
  empty(requests);
  empty(responses);
  empty(expected);
  for f: flow_t do
    store[f] := 0;
    latest[f] := 0;
  end;
  flushing := false;
  flush_done := false;
end;

-- Slice side
ruleset f: flow_t do
  rule "state write on a hit"
    entry_state = VALID & entry_flow = f & latest[f] < TOP_VERSION & !flushing
  ==>
    entry_version := entry_version + 1;
    latest[f] := entry_version;
    entry_dirty := true;
    flush_done := false;
  end;

  rule "miss: write back a dirty victim, then fill"
    (entry_state = INVALID | (entry_state = VALID & entry_flow != f)) & !flushing
    & requests.count <= DEPTH - 2 & expected.count <= DEPTH - 2
  ==>
    if entry_state = VALID & entry_dirty then
      push(requests, WRITE_BACK, entry_flow, entry_version);
      push(expected, WRITE_ACK, entry_flow, entry_version);
    end;
    push(requests, FILL, f, 0);
    push(expected, FILL_DATA, f, 0);
    entry_state := FILLING;
    entry_flow := f;
    entry_dirty := false;
    undefine entry_version;
    flush_done := false;
  end;
end;

rule "fill data arrives"
  responses.count > 0 & responses.slot[0].kind = FILL_DATA
==>
  assert expected.count > 0 & expected.slot[0].kind = FILL_DATA & entry_state = FILLING
    "fill data that the slice does not expect";
  assert expected.slot[0].flow = responses.slot[0].flow "fill data for another flow";
  assert responses.slot[0].version = latest[responses.slot[0].flow] "a fill returned stale state";
  entry_version := responses.slot[0].version;
  entry_state := VALID;
  pop(responses);
  pop(expected);
end;

rule "write-back answer arrives"
  responses.count > 0 & responses.slot[0].kind = WRITE_ACK
==>
  assert expected.count > 0 & expected.slot[0].kind = WRITE_ACK "an answer that the slice does not expect";
  pop(responses);
  pop(expected);
end;

rule "flush starts"
  !flushing & entry_state != FILLING & requests.count < DEPTH & expected.count < DEPTH
==>
  if entry_state = VALID & entry_dirty then
    push(requests, WRITE_BACK, entry_flow, entry_version);
    push(expected, WRITE_ACK, entry_flow, entry_version);
    entry_dirty := false;
  end;
  flushing := true;
end;

rule "flush ends when every write-back is answered"
  flushing & expected.count = 0
==>
  flushing := false;
  flush_done := true;
end;

-- A core reset also empties the store's queues, as the shared reset rule says. Software resets only after a
-- flush has ended, so every dirty state must already be committed.
rule "core reset after a flush"
  flush_done
==>
  for f: flow_t do
    assert store[f] = latest[f] "a reset after a flush lost committed state";
  end;
  empty(requests);
  empty(responses);
  empty(expected);
  entry_state := INVALID;
  undefine entry_flow;
  entry_dirty := false;
  undefine entry_version;
  flush_done := false;
end;

-- Store side, in order
rule "store answers a fill"
  requests.count > 0 & requests.slot[0].kind = FILL & responses.count < DEPTH
==>
  push(responses, FILL_DATA, requests.slot[0].flow, store[requests.slot[0].flow]);
  pop(requests);
end;

rule "store commits a write-back, then answers"
  requests.count > 0 & requests.slot[0].kind = WRITE_BACK & responses.count < DEPTH
==>
  store[requests.slot[0].flow] := requests.slot[0].version;
  push(responses, WRITE_ACK, requests.slot[0].flow, 0);
  pop(requests);
end;

invariant "at most one fill outstanding"
  entry_state = FILLING | forall i: 0 .. DEPTH - 1 do i >= expected.count | expected.slot[i].kind != FILL_DATA end;
