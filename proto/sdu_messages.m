const
  SLICES: 2;
  LINES: 2;
  WAYS: 1;
  EPOCHS: 2;
  LIMIT_EPOCHS: 2;
  ENTRIES: 3;
  RESERVE: 1;
  LIMIT_PENDING: 2;
  BUFFERS: 2;
  STORES: 3;
  FENCES: 2;
  INPUT_DEPTH: 1;
  PORT_DEPTH: 3;
  DOWN_DEPTH: 3;
  LINE_DEPTH: 2;
  LANES: 2;
  CREDITS: 2;

type
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..EPOCHS-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFERS-1;
  seq_t: 0..STORES;
  count_t: 0..ENTRIES;
  lane_t: scalarset(LANES);
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;

  input_kind_t: enum { in_store, in_close };
  input_t: record
    kind: input_kind_t;
    line: line_t;
    epoch: epoch_t;
    seq: seq_t;
  end;

  port_kind_t: enum { up_request, up_close, up_done, up_drained };
  port_t: record
    kind: port_kind_t;
    epoch: epoch_t;
    buffer: buffer_t;
    line: line_t;
  end;

  down_kind_t: enum { dn_grant, dn_revoke, dn_hold, dn_release, dn_retire };
  down_t: record
    kind: down_kind_t;
    buffer: buffer_t;
    way: way_t;
    epoch: epoch_t;
  end;

  l2_msg_t: record
    entry: entry_t;
    epoch: epoch_t;
    way: way_t;
  end;

  buffer_state_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    owned: boolean;
    way: way_t;
    open: boolean;
    selected: boolean;
    older: array [buffer_t] of boolean;
    first: seq_t;
    last: seq_t;
    relied: boolean;
  end;

  slice_state_t: record
    buffers: array [buffer_t] of buffer_state_t;
    released: array [epoch_t] of boolean;
    token: array [epoch_t] of boolean;
    input: array [0..INPUT_DEPTH-1] of input_t;
    inputs: 0..INPUT_DEPTH;
    port: array [0..PORT_DEPTH-1] of port_t;
    ports: 0..PORT_DEPTH;
    down: array [0..DOWN_DEPTH-1] of down_t;
    downs: 0..DOWN_DEPTH;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    slice: slice_t;
    buffer: buffer_t;
    owned: boolean;
    way: way_t;
    held: array [lane_t] of boolean;
  end;

  owner_t: enum { owner_none, owner_core, owner_other };

  l2_request_t: record
    valid: boolean;
    epoch: epoch_t;
    line: line_t;
  end;

  -- the unit's end of a probe lane: probes not yet answered, oldest first,
  -- the first of them held while held is set
  lane_state_t: record
    probe: array [slot_t] of line_t;
    probes: credit_t;
    held: boolean;
  end;

  sent_probe_t: record
    line: line_t;
    for_other: boolean;
  end;

  -- the l2's end of a probe lane
  l2_lane_t: record
    credits: credit_t;
    sent: array [slot_t] of sent_probe_t;
    sents: credit_t;
  end;

var
  slice: array [slice_t] of slice_state_t;

  entry: array [entry_t] of entry_state_t;
  count: array [epoch_t] of count_t;
  released: array [epoch_t] of boolean;
  tokens: array [epoch_t] of array [slice_t] of boolean;
  drained: array [epoch_t] of array [slice_t] of boolean;
  lane: array [lane_t] of lane_state_t;

  current: epoch_t;
  oldest: epoch_t;
  in_flight: array [epoch_t] of boolean;
  stores_left: 0..STORES;
  fences_left: 0..FENCES;
  next_seq: array [line_t] of seq_t;
  written_seq: array [line_t] of seq_t;

  owner: array [line_t] of owner_t;
  owner_way: array [line_t] of way_t;
  l2_request: array [entry_t] of l2_request_t;
  l2_channel: array [line_t] of array [0..LINE_DEPTH-1] of l2_msg_t;
  l2_count: array [line_t] of 0..LINE_DEPTH;
  l2_lane: array [lane_t] of l2_lane_t;

function slice_of(l: line_t): slice_t;
begin
  return l % SLICES;
end;

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function older_epoch(a: epoch_t; b: epoch_t): boolean;
begin
  return (a + EPOCHS - oldest) % EPOCHS < (b + EPOCHS - oldest) % EPOCHS;
end;

-- channels

procedure push_port(s: slice_t; k: port_kind_t; e: epoch_t; b: buffer_t; l: line_t);
begin
  assert slice[s].ports < PORT_DEPTH "port overflow";
  slice[s].port[slice[s].ports].kind := k;
  slice[s].port[slice[s].ports].epoch := e;
  if k = up_request | k = up_done then
    slice[s].port[slice[s].ports].buffer := b;
  end;
  if k = up_request then
    slice[s].port[slice[s].ports].line := l;
  end;
  slice[s].ports := slice[s].ports + 1;
end;

procedure drop_port(s: slice_t; i: 0..PORT_DEPTH-1);
begin
  for j: 0..PORT_DEPTH-2 do
    if j >= i & j + 1 < slice[s].ports then
      slice[s].port[j] := slice[s].port[j + 1];
    end;
  end;
  slice[s].ports := slice[s].ports - 1;
  undefine slice[s].port[slice[s].ports];
end;

procedure push_down(s: slice_t; k: down_kind_t; b: buffer_t; w: way_t; e: epoch_t);
var
  n: 0..DOWN_DEPTH;
begin
  n := slice[s].downs;
  assert n < DOWN_DEPTH "down channel overflow";
  slice[s].down[n].kind := k;
  if k = dn_grant | k = dn_revoke | k = dn_hold then
    slice[s].down[n].buffer := b;
  end;
  if k = dn_grant then
    slice[s].down[n].way := w;
  end;
  if k = dn_release | k = dn_retire then
    slice[s].down[n].epoch := e;
  end;
  slice[s].downs := n + 1;
end;

procedure pop_down(s: slice_t);
begin
  for j: 0..DOWN_DEPTH-2 do
    if j + 1 < slice[s].downs then
      slice[s].down[j] := slice[s].down[j + 1];
    end;
  end;
  slice[s].downs := slice[s].downs - 1;
  undefine slice[s].down[slice[s].downs];
end;

procedure pop_input(s: slice_t);
begin
  for j: 0..INPUT_DEPTH-1 do
    if j + 1 < slice[s].inputs then
      slice[s].input[j] := slice[s].input[j + 1];
    end;
  end;
  slice[s].inputs := slice[s].inputs - 1;
  undefine slice[s].input[slice[s].inputs];
end;

procedure push_line(l: line_t; n: entry_t; e: epoch_t; w: way_t);
begin
  assert l2_count[l] < LINE_DEPTH "l2 channel overflow";
  l2_channel[l][l2_count[l]].entry := n;
  l2_channel[l][l2_count[l]].epoch := e;
  l2_channel[l][l2_count[l]].way := w;
  l2_count[l] := l2_count[l] + 1;
end;

procedure pop_line(l: line_t);
begin
  for j: 0..LINE_DEPTH-2 do
    if j + 1 < l2_count[l] then
      l2_channel[l][j] := l2_channel[l][j + 1];
    end;
  end;
  l2_count[l] := l2_count[l] - 1;
  undefine l2_channel[l][l2_count[l]];
end;

-- a probe is sent on a lane and waits there, behind every earlier probe of the lane
procedure send_probe(k: lane_t; l: line_t; other: boolean);
begin
  l2_lane[k].credits := l2_lane[k].credits - 1;
  l2_lane[k].sent[l2_lane[k].sents].line := l;
  l2_lane[k].sent[l2_lane[k].sents].for_other := other;
  l2_lane[k].sents := l2_lane[k].sents + 1;
  assert lane[k].probes < CREDITS "probe without a credit";
  lane[k].probe[lane[k].probes] := l;
  lane[k].probes := lane[k].probes + 1;
end;

-- the l2 takes the response and its credit in the same step
procedure answer_probe(k: lane_t);
var
  l: line_t;
begin
  l := lane[k].probe[0];
  for j: 0..CREDITS-2 do
    if j + 1 < lane[k].probes then
      lane[k].probe[j] := lane[k].probe[j + 1];
    end;
  end;
  lane[k].probes := lane[k].probes - 1;
  undefine lane[k].probe[lane[k].probes];
  lane[k].held := false;

  assert l2_lane[k].sents > 0 "response without a probe";
  assert l2_lane[k].sent[0].line = l "response to a probe that is not the oldest of its lane";
  assert l2_lane[k].credits < CREDITS "probe credit beyond the lane's count";
  l2_lane[k].credits := l2_lane[k].credits + 1;
  for s: slice_t do
    for b: buffer_t do
      assert !(slice[s].buffers[b].valid & slice[s].buffers[b].relied & slice[s].buffers[b].line = l)
        "line given up after a younger epoch relied on it";
    end;
  end;

  -- an earlier response may have given the line up already
  if l2_lane[k].sent[0].for_other then
    owner[l] := owner_other;
    undefine owner_way[l];
  elsif owner[l] = owner_core then
    owner[l] := owner_none;
    undefine owner_way[l];
  end;
  for j: 0..CREDITS-2 do
    if j + 1 < l2_lane[k].sents then
      l2_lane[k].sent[j] := l2_lane[k].sent[j + 1];
    end;
  end;
  l2_lane[k].sents := l2_lane[k].sents - 1;
  undefine l2_lane[k].sent[l2_lane[k].sents];
end;

function probe_sent(l: line_t): boolean;
begin
  for k: lane_t do
    for j: slot_t do
      if j < l2_lane[k].sents & l2_lane[k].sent[j].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function probe_for(other: boolean): boolean;
begin
  for k: lane_t do
    for j: slot_t do
      if j < l2_lane[k].sents & l2_lane[k].sent[j].for_other = other then
        return true;
      end;
    end;
  end;
  return false;
end;

function down_room(n: 0..DOWN_DEPTH): boolean;
begin
  for s: slice_t do
    if slice[s].downs + n > DOWN_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- tracker helpers

function free_entries(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: entry_t do
    if !entry[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function unreleased_entries(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: entry_t do
    if entry[i].valid & !released[entry[i].epoch] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send_request(i: entry_t);
begin
  l2_request[i].valid := true;
  l2_request[i].epoch := entry[i].epoch;
  l2_request[i].line := entry[i].line;
end;

procedure free_entry(i: entry_t);
begin
  undefine entry[i];
  entry[i].valid := false;
end;

procedure free_buffer(s: slice_t; b: buffer_t);
begin
  undefine slice[s].buffers[b];
  slice[s].buffers[b].valid := false;
  for c: buffer_t do
    if slice[s].buffers[c].valid then
      slice[s].buffers[c].older[b] := false;
    end;
  end;
end;

-- ghost checks

function revoke_on_way(s: slice_t; b: buffer_t): boolean;
begin
  for j: 0..DOWN_DEPTH-1 do
    if j < slice[s].downs & slice[s].down[j].kind = dn_revoke & slice[s].down[j].buffer = b then
      return true;
    end;
  end;
  return false;
end;

-- the tracker holds the line, or a slice does and no revoke is on its way
function unit_owns(l: line_t): boolean;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].line = l & entry[i].owned then
      return true;
    end;
  end;
  for s: slice_t do
    for b: buffer_t do
      if slice[s].buffers[b].valid & slice[s].buffers[b].line = l & slice[s].buffers[b].owned
         & !revoke_on_way(s, b) then
        return true;
      end;
    end;
  end;
  return false;
end;

function entry_owns(s: slice_t; b: buffer_t): boolean;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].slice = s & entry[i].buffer = b then
      return entry[i].owned & entry[i].way = slice[s].buffers[b].way & !revoke_on_way(s, b);
    end;
  end;
  return false;
end;

function covered(s: slice_t; b: buffer_t): boolean;
var
  l: line_t;
begin
  l := slice[s].buffers[b].line;
  for i: entry_t do
    if entry[i].valid & entry[i].slice = s & entry[i].buffer = b then
      return entry[i].owned & owner[l] = owner_core & owner_way[l] = entry[i].way;
    end;
  end;
  return false;
end;

procedure check_write(s: slice_t; b: buffer_t);
var
  l: line_t;
  e: epoch_t;
begin
  l := slice[s].buffers[b].line;
  e := slice[s].buffers[b].epoch;
  assert entry_owns(s, b) "bank write of a line the unit does not own";
  assert owner[l] = owner_core & owner_way[l] = slice[s].buffers[b].way
    "bank write without ownership";
  assert released[e] "bank write of an unreleased epoch";
  assert slice[s].buffers[b].first = written_seq[l] + 1 "line written out of order";
  written_seq[l] := slice[s].buffers[b].last;
  for t: slice_t do
    for j: 0..INPUT_DEPTH-1 do
      if j < slice[t].inputs then
        assert !(slice[t].input[j].kind = in_store & older_epoch(slice[t].input[j].epoch, e))
          "store written ahead of an older epoch not yet in a buffer";
      end;
    end;
    for c: buffer_t do
      if slice[t].buffers[c].valid & older_epoch(slice[t].buffers[c].epoch, e) then
        assert covered(t, c) "store written ahead of an older epoch not yet owned";
        slice[t].buffers[c].relied := true;
      end;
    end;
  end;
end;

-- start

startstate
begin
  for s: slice_t do
    undefine slice[s];
    for b: buffer_t do
      slice[s].buffers[b].valid := false;
    end;
    for e: epoch_t do
      slice[s].released[e] := (e = 0);
      slice[s].token[e] := false;
    end;
    slice[s].inputs := 0;
    slice[s].ports := 0;
    slice[s].downs := 0;
  end;

  for i: entry_t do
    undefine entry[i];
    entry[i].valid := false;
    l2_request[i].valid := false;
    undefine l2_request[i].epoch;
    undefine l2_request[i].line;
  end;
  for e: epoch_t do
    count[e] := 0;
    released[e] := (e = 0);
    in_flight[e] := (e = 0);
    for s: slice_t do
      tokens[e][s] := false;
      drained[e][s] := false;
    end;
  end;
  for k: lane_t do
    undefine lane[k];
    lane[k].probes := 0;
    lane[k].held := false;
    undefine l2_lane[k];
    l2_lane[k].credits := CREDITS;
    l2_lane[k].sents := 0;
  end;

  current := 0;
  oldest := 0;
  stores_left := STORES;
  fences_left := FENCES;

  for l: line_t do
    next_seq[l] := 0;
    written_seq[l] := 0;
    owner[l] := owner_none;
    undefine owner_way[l];
    undefine l2_channel[l];
    l2_count[l] := 0;
  end;
end;

-- core and epoch manager

ruleset l: line_t do
  rule "core store"
    stores_left > 0 & slice[slice_of(l)].inputs < INPUT_DEPTH
  ==>
  var
    s: slice_t;
  begin
    s := slice_of(l);
    next_seq[l] := next_seq[l] + 1;
    slice[s].input[slice[s].inputs].kind := in_store;
    slice[s].input[slice[s].inputs].line := l;
    slice[s].input[slice[s].inputs].epoch := current;
    slice[s].input[slice[s].inputs].seq := next_seq[l];
    slice[s].inputs := slice[s].inputs + 1;
    stores_left := stores_left - 1;
  end;
end;

-- the number is reused only once every slice has dropped its released bit
rule "core fence"
  fences_left > 0 & !in_flight[next_epoch(current)]
  & forall s: slice_t do slice[s].inputs < INPUT_DEPTH & !slice[s].released[next_epoch(current)] end
==>
begin
  for s: slice_t do
    slice[s].input[slice[s].inputs].kind := in_close;
    slice[s].input[slice[s].inputs].epoch := current;
    slice[s].inputs := slice[s].inputs + 1;
  end;
  current := next_epoch(current);
  in_flight[current] := true;
  fences_left := fences_left - 1;
end;

-- slice

ruleset s: slice_t do
  rule "slice takes a store"
    slice[s].inputs > 0 & slice[s].input[0].kind = in_store
  ==>
  var
    l: line_t;
    e: epoch_t;
    q: seq_t;
    hit: boolean;
    found: boolean;
  begin
    l := slice[s].input[0].line;
    e := slice[s].input[0].epoch;
    q := slice[s].input[0].seq;
    hit := false;
    for b: buffer_t do
      if !hit & slice[s].buffers[b].valid & slice[s].buffers[b].open
         & slice[s].buffers[b].line = l & slice[s].buffers[b].epoch = e then
        hit := true;
        assert slice[s].buffers[b].last + 1 = q "store joins a buffer out of line order";
        slice[s].buffers[b].last := q;
        pop_input(s);
      end;
    end;
    if !hit & slice[s].ports < PORT_DEPTH then
      found := false;
      for b: buffer_t do
        if !found & !slice[s].buffers[b].valid then
          found := true;
          for c: buffer_t do
            slice[s].buffers[b].older[c] := slice[s].buffers[c].valid & slice[s].buffers[c].line = l;
          end;
          slice[s].buffers[b].valid := true;
          slice[s].buffers[b].line := l;
          slice[s].buffers[b].epoch := e;
          slice[s].buffers[b].owned := false;
          slice[s].buffers[b].open := true;
          slice[s].buffers[b].selected := false;
          slice[s].buffers[b].first := q;
          slice[s].buffers[b].last := q;
          slice[s].buffers[b].relied := false;
          push_port(s, up_request, e, b, l);
          pop_input(s);
        end;
      end;
    end;
  end;

  rule "slice takes a close token"
    slice[s].inputs > 0 & slice[s].input[0].kind = in_close & slice[s].ports < PORT_DEPTH
  ==>
  begin
    push_port(s, up_close, slice[s].input[0].epoch, 0, 0);
    slice[s].token[slice[s].input[0].epoch] := true;
    pop_input(s);
  end;

  ruleset e: epoch_t do
    rule "slice reports drained"
      slice[s].token[e] & slice[s].ports < PORT_DEPTH
      & forall b: buffer_t do !(slice[s].buffers[b].valid & slice[s].buffers[b].epoch = e) end
    ==>
    begin
      slice[s].token[e] := false;
      push_port(s, up_drained, e, 0, 0);
    end;
  end;

  ruleset b: buffer_t do
    rule "slice selects a bank write"
      slice[s].buffers[b].valid & !slice[s].buffers[b].selected & slice[s].buffers[b].owned
      & slice[s].released[slice[s].buffers[b].epoch]
      & forall c: buffer_t do !slice[s].buffers[b].older[c] end
    ==>
    begin
      slice[s].buffers[b].selected := true;
      slice[s].buffers[b].open := false;
    end;

    rule "slice writes the bank"
      slice[s].buffers[b].valid & slice[s].buffers[b].selected & slice[s].ports < PORT_DEPTH
    ==>
    begin
      check_write(s, b);
      free_buffer(s, b);
      push_port(s, up_done, 0, b, 0);
    end;
  end;

  rule "slice takes a tracker message"
    slice[s].downs > 0
  ==>
  var
    m: down_t;
  begin
    m := slice[s].down[0];
    pop_down(s);
    switch m.kind
    case dn_grant:
      assert slice[s].buffers[m.buffer].valid & !slice[s].buffers[m.buffer].owned "unexpected grant";
      slice[s].buffers[m.buffer].owned := true;
      slice[s].buffers[m.buffer].way := m.way;
    case dn_revoke:
      assert slice[s].buffers[m.buffer].valid & slice[s].buffers[m.buffer].owned
        & !slice[s].buffers[m.buffer].selected "unexpected revoke";
      assert !slice[s].buffers[m.buffer].relied "line given up after a younger epoch relied on it";
      slice[s].buffers[m.buffer].owned := false;
      undefine slice[s].buffers[m.buffer].way;
    case dn_hold:
      -- a hold for an unowned buffer is stale: the buffer was written and reused
      -- before the done reached the tracker, and closing it would deadlock the line
      if slice[s].buffers[m.buffer].valid & slice[s].buffers[m.buffer].owned then
        slice[s].buffers[m.buffer].open := false;
      end;
    case dn_release:
      assert !slice[s].released[m.epoch] "unexpected release";
      slice[s].released[m.epoch] := true;
    case dn_retire:
      assert slice[s].released[m.epoch] "unexpected retire";
      slice[s].released[m.epoch] := false;
    end;
  end;
end;

-- tracker

ruleset s: slice_t do
  rule "tracker takes a request"
    slice[s].ports > 0 & slice[s].port[0].kind = up_request
    & (released[slice[s].port[0].epoch]
       | (free_entries() > RESERVE & unreleased_entries() < LIMIT_PENDING))
    & exists i: entry_t do !entry[i].valid end
  ==>
  var
    found: boolean;
    e: epoch_t;
  begin
    found := false;
    e := slice[s].port[0].epoch;
    for i: entry_t do
      if !found & !entry[i].valid then
        found := true;
        entry[i].valid := true;
        entry[i].line := slice[s].port[0].line;
        entry[i].epoch := e;
        entry[i].slice := s;
        entry[i].buffer := slice[s].port[0].buffer;
        entry[i].owned := false;
        for k: lane_t do
          entry[i].held[k] := false;
        end;
        count[e] := count[e] + 1;
        send_request(i);
      end;
    end;
    drop_port(s, 0);
  end;

  rule "tracker takes a close token"
    slice[s].ports > 0 & slice[s].port[0].kind = up_close
  ==>
  begin
    assert !tokens[slice[s].port[0].epoch][s] "repeated close token";
    tokens[slice[s].port[0].epoch][s] := true;
    drop_port(s, 0);
  end;

  -- done and drained overtake waiting requests, never each other
  ruleset p: 0..PORT_DEPTH-1 do
    rule "tracker takes a completion"
      p < slice[s].ports & (slice[s].port[p].kind = up_done | slice[s].port[p].kind = up_drained)
      & forall q: 0..PORT_DEPTH-1 do
          q >= p | (slice[s].port[q].kind != up_done & slice[s].port[q].kind != up_drained)
        end
    ==>
    var
      m: port_t;
      found: boolean;
      was_held: array [lane_t] of boolean;
    begin
      m := slice[s].port[p];
      drop_port(s, p);
      if m.kind = up_drained then
        drained[m.epoch][s] := true;
      else
        found := false;
        for k: lane_t do
          was_held[k] := false;
        end;
        for i: entry_t do
          if entry[i].valid & entry[i].slice = s & entry[i].buffer = m.buffer then
            assert !found & entry[i].owned "unexpected done";
            found := true;
            was_held := entry[i].held;
            free_entry(i);
          end;
        end;
        assert found "done without an entry";
        -- the held probe of a lane is answered when no entry holds it any more
        for k: lane_t do
          if was_held[k] & forall i: entry_t do !(entry[i].valid & entry[i].held[k]) end then
            assert lane[k].held "response without a held probe";
            answer_probe(k);
          end;
        end;
      end;
    end;
  end;
end;

ruleset l: line_t do
  rule "tracker takes an acknowledgment"
    l2_count[l] > 0 & down_room(1)
  ==>
  var
    m: l2_msg_t;
  begin
    m := l2_channel[l][0];
    pop_line(l);
    assert entry[m.entry].valid & !entry[m.entry].owned & entry[m.entry].epoch = m.epoch
      & entry[m.entry].line = l "unexpected acknowledgment";
    entry[m.entry].owned := true;
    entry[m.entry].way := m.way;
    count[m.epoch] := count[m.epoch] - 1;
    push_down(entry[m.entry].slice, dn_grant, entry[m.entry].buffer, m.way, 0);
  end;
end;

-- a lane applies its oldest probe once the one before it is answered; the
-- acknowledgments that the l2 sent for its line before it arrive first
ruleset k: lane_t do
  rule "tracker takes a probe"
    lane[k].probes > 0 & !lane[k].held & l2_count[lane[k].probe[0]] = 0 & down_room(ENTRIES)
  ==>
  var
    l: line_t;
  begin
    l := lane[k].probe[0];
    for i: entry_t do
      if entry[i].valid & entry[i].line = l & entry[i].owned then
        if released[entry[i].epoch] then
          entry[i].held[k] := true;
          lane[k].held := true;
          push_down(entry[i].slice, dn_hold, entry[i].buffer, 0, 0);
        else
          entry[i].owned := false;
          undefine entry[i].way;
          count[entry[i].epoch] := count[entry[i].epoch] + 1;
          push_down(entry[i].slice, dn_revoke, entry[i].buffer, 0, 0);
          send_request(i);
        end;
      end;
    end;
    if !lane[k].held then
      answer_probe(k);
    end;
  end;
end;

ruleset e: epoch_t do
  rule "tracker releases the next epoch"
    released[e] & !released[next_epoch(e)] & count[e] = 0
    & (forall s: slice_t do tokens[e][s] end) & down_room(1)
  ==>
  begin
    assert in_flight[next_epoch(e)] "release of an epoch that is not open";
    released[next_epoch(e)] := true;
    for s: slice_t do
      push_down(s, dn_release, 0, 0, next_epoch(e));
    end;
  end;

  -- retire in order, or a later release step sets a retired epoch again
  rule "tracker retires an epoch"
    e = oldest & released[e] & released[next_epoch(e)]
    & (forall s: slice_t do tokens[e][s] & drained[e][s] end) & down_room(1)
  ==>
  begin
    assert forall i: entry_t do !(entry[i].valid & entry[i].epoch = e) end "retired with an entry";
    released[e] := false;
    for s: slice_t do
      tokens[e][s] := false;
      drained[e][s] := false;
      push_down(s, dn_retire, 0, 0, e);
    end;
    in_flight[e] := false;
    oldest := next_epoch(e);
  end;
end;

-- l2 directory and the second core

ruleset i: entry_t do
  rule "l2 acknowledges"
    l2_request[i].valid & owner[l2_request[i].line] != owner_other
    & !probe_sent(l2_request[i].line)
    & (owner[l2_request[i].line] = owner_core
       | exists w: way_t do forall l: line_t do !(owner[l] = owner_core & owner_way[l] = w) end end)
    & l2_count[l2_request[i].line] < LINE_DEPTH
  ==>
  var
    l: line_t;
    way: way_t;
    found: boolean;
  begin
    l := l2_request[i].line;
    if owner[l] = owner_core then
      way := owner_way[l];
    else
      found := false;
      for w: way_t do
        if !found & forall k: line_t do !(owner[k] = owner_core & owner_way[k] = w) end then
          found := true;
          way := w;
        end;
      end;
    end;
    owner[l] := owner_core;
    owner_way[l] := way;
    push_line(l, i, l2_request[i].epoch, way);
    undefine l2_request[i];
    l2_request[i].valid := false;
  end;

  -- all lines share one set, so a full set is replaced through a probe;
  -- one such probe at a time
  ruleset v: line_t; k: lane_t do
    rule "l2 probes for a way"
      l2_request[i].valid & owner[l2_request[i].line] = owner_none & l2_lane[k].credits > 0
      & owner[v] = owner_core & !probe_for(false)
      & forall w: way_t do exists n: line_t do owner[n] = owner_core & owner_way[n] = w end end
    ==>
    begin
      send_probe(k, v, false);
    end;
  end;
end;

-- the second core has one probe outstanding at a time
ruleset l: line_t do
  ruleset k: lane_t do
    rule "other core probes a line"
      owner[l] = owner_core & l2_lane[k].credits > 0 & !probe_for(true)
    ==>
    begin
      send_probe(k, l, true);
    end;
  end;

  rule "other core gives a line back"
    owner[l] = owner_other
  ==>
  begin
    owner[l] := owner_none;
  end;
end;

-- properties

function waiting(e: epoch_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: entry_t do
    if entry[i].valid & entry[i].epoch = e & !entry[i].owned then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "epoch count matches waiting entries"
  forall e: epoch_t do count[e] = waiting(e) end;

invariant "a lane's credits and unanswered probes stay within its count"
  forall k: lane_t do l2_lane[k].credits + lane[k].probes <= CREDITS end;

invariant "no line is given to another agent while the unit owns it"
  forall l: line_t do unit_owns(l) -> owner[l] = owner_core end;

liveness "every closed epoch retires and every store is written"
  (forall s: slice_t do
     slice[s].inputs = 0 & slice[s].ports = 0 & slice[s].downs = 0
     & forall b: buffer_t do !slice[s].buffers[b].valid end
   end)
  & (forall i: entry_t do !entry[i].valid end)
  & (forall k: lane_t do lane[k].probes = 0 end)
  & (forall e: epoch_t do in_flight[e] -> e = current end);
