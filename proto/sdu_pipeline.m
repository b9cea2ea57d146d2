const
  LINES: 2;
  EPOCHS: 2;
  ENTRIES: 3;
  RESERVE: 1;
  BUFFERS: 3;
  SQ: 3;
  STORES: 3;
  FENCES: 2;
  LANES: 2;
  CREDITS: 2;

type
  line_t: 0..LINES-1;
  epoch_t: 0..EPOCHS-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFERS-1;
  sq_t: 0..SQ-1;
  seq_t: 0..STORES;
  lane_t: 0..LANES-1;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  queue_t: 0..CREDITS-2;

  store_in_t: 0..LINES+1;
  ack_in_t: 0..ENTRIES;
  probe_in_t: 0..LINES;

  buffer_state_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    owned: boolean;
    open: boolean;
    beat: 0..2;
    unmerged: 0..SQ;
    older: array [buffer_t] of boolean;
    joined: seq_t;
    merged: seq_t;
    first: seq_t;
  end;

  sq_state_t: record
    valid: boolean;
    buffer: buffer_t;
    epoch: epoch_t;
    owned: boolean;
    seq: seq_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    buffer: buffer_t;
    owned: boolean;
    held: array [lane_t] of boolean;
    sent: boolean;
  end;

  request_t: record
    valid: boolean;
    close: array [epoch_t] of boolean;
    buffer: buffer_t;
    line: line_t;
    epoch: epoch_t;
  end;

  to_slice_t: record
    grant: array [buffer_t] of boolean;
    revoke: array [buffer_t] of boolean;
    hold: array [buffer_t] of boolean;
    released: array [epoch_t] of boolean;
  end;

  to_tracker_t: record
    done: array [buffer_t] of boolean;
    drained: array [epoch_t] of boolean;
  end;

  -- probes that wait behind the held one, oldest first; line is the held
  -- probe's, kept for the response check only
  lane_state_t: record
    held: boolean;
    line: line_t;
    queue: array [queue_t] of line_t;
    queued: 0..CREDITS-1;
  end;

  -- the l2's probes on a lane that have no response yet, oldest first
  l2_lane_t: record
    credits: credit_t;
    sent: array [slot_t] of line_t;
    sents: credit_t;
  end;

var
  buffer: array [buffer_t] of buffer_state_t;
  sq: array [sq_t] of sq_state_t;
  slice_released: array [epoch_t] of boolean;
  slice_token: array [epoch_t] of boolean;
  request: request_t;
  to_tracker: to_tracker_t;

  entry: array [entry_t] of entry_state_t;
  count: array [epoch_t] of 0..ENTRIES;
  released: array [epoch_t] of boolean;
  token: array [epoch_t] of boolean;
  drained: array [epoch_t] of boolean;
  to_slice: to_slice_t;
  lane: array [lane_t] of lane_state_t;

  current: epoch_t;
  oldest: epoch_t;
  in_flight: array [epoch_t] of boolean;
  stores_left: 0..STORES;
  fences_left: 0..FENCES;
  next_seq: array [line_t] of seq_t;
  written_seq: array [line_t] of seq_t;
  l2_owned: array [line_t] of boolean;
  l2_lane: array [lane_t] of l2_lane_t;

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function older_epoch(a: epoch_t; b: epoch_t): boolean;
begin
  return (a + EPOCHS - oldest) % EPOCHS < (b + EPOCHS - oldest) % EPOCHS;
end;

function waiting(e: epoch_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do
    if entry[i].valid & entry[i].epoch = e & !entry[i].owned then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_owned(b: buffer_t): boolean;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].buffer = b then
      return entry[i].owned & l2_owned[entry[i].line];
    end;
  end;
  return false;
end;

function probe_sent(l: line_t): boolean;
begin
  for k: lane_t do
    for j: slot_t do
      if j < l2_lane[k].sents & l2_lane[k].sent[j] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the tracker holds the line, or the slice does and no revoke is on its way
function unit_owns(l: line_t): boolean;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].line = l & entry[i].owned then
      return true;
    end;
  end;
  for b: buffer_t do
    if buffer[b].valid & buffer[b].line = l & buffer[b].owned & !to_slice.revoke[b] then
      return true;
    end;
  end;
  return false;
end;

function tracker_owns(t: array [entry_t] of entry_state_t; b: buffer_t): boolean;
begin
  for i: entry_t do
    if t[i].valid & t[i].buffer = b then
      return t[i].owned;
    end;
  end;
  return false;
end;

-- the l2 takes a response with its credit at the end of the cycle
procedure l2_takes_response(k: lane_t; l: line_t);
begin
  assert l2_lane[k].sents > 0 "response without a probe";
  assert l2_lane[k].sent[0] = l "response to a probe that is not the oldest of its lane";
  assert l2_lane[k].credits < CREDITS "probe credit beyond the lane's count";
  l2_lane[k].credits := l2_lane[k].credits + 1;
  l2_owned[l] := false;
  for j: 0..CREDITS-2 do
    if j + 1 < l2_lane[k].sents then
      l2_lane[k].sent[j] := l2_lane[k].sent[j + 1];
    end;
  end;
  l2_lane[k].sents := l2_lane[k].sents - 1;
  undefine l2_lane[k].sent[l2_lane[k].sents];
end;

procedure clear_buffer(var b: buffer_state_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_sq(var s: sq_state_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(i: entry_t);
begin
  undefine entry[i];
  entry[i].valid := false;
end;

startstate
begin
  for b: buffer_t do
    clear_buffer(buffer[b]);
  end;
  for i: sq_t do
    clear_sq(sq[i]);
  end;
  for i: entry_t do
    clear_entry(i);
  end;
  undefine request;
  request.valid := false;
  for e: epoch_t do
    request.close[e] := false;
    slice_released[e] := (e = 0);
    slice_token[e] := false;
    to_tracker.drained[e] := false;
    count[e] := 0;
    released[e] := (e = 0);
    token[e] := false;
    drained[e] := false;
    to_slice.released[e] := (e = 0);
    in_flight[e] := (e = 0);
  end;
  for b: buffer_t do
    to_tracker.done[b] := false;
    to_slice.grant[b] := false;
    to_slice.revoke[b] := false;
    to_slice.hold[b] := false;
  end;
  for k: lane_t do
    undefine lane[k];
    lane[k].held := false;
    lane[k].queued := 0;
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
    l2_owned[l] := false;
  end;
end;

-- one rule is one clock cycle; the rule parameters are that cycle's inputs
-- store_in: 0 none, 1..LINES a store to line store_in-1, LINES+1 a fence
-- ack_in: 0 none, i+1 an acknowledgment of entry i
-- probe_in0, probe_in1: 0 none, l+1 a probe of line l on lane 0 or 1
ruleset store_in: store_in_t; ack_in: ack_in_t; probe_in0: probe_in_t; probe_in1: probe_in_t do
  rule "cycle"
    (store_in = 0
     | (store_in <= LINES & stores_left > 0 & !request.valid)
     | (store_in = LINES + 1 & fences_left > 0 & !in_flight[next_epoch(current)]
        & !slice_released[next_epoch(current)] & !to_slice.released[next_epoch(current)]
        & !request.valid))
    & (ack_in = 0
       | (entry[ack_in-1].valid & entry[ack_in-1].sent & !probe_sent(entry[ack_in-1].line)))
    & (probe_in0 = 0 | (l2_lane[0].credits > 0 & l2_owned[probe_in0-1]))
    & (probe_in1 = 0 | (l2_lane[1].credits > 0 & l2_owned[probe_in1-1]))
  ==>
  var
    -- tracker next state
    n_entry: array [entry_t] of entry_state_t;
    n_count: array [epoch_t] of 0..ENTRIES;
    n_released: array [epoch_t] of boolean;
    n_to_slice: to_slice_t;
    probe_in: array [lane_t] of probe_in_t;
    apply: array [lane_t] of probe_in_t;
    answered: array [lane_t] of boolean;
    answer: array [lane_t] of line_t;
    accept: boolean;
    free: 0..ENTRIES;
    found: boolean;
    -- slice next state
    n_buffer: array [buffer_t] of buffer_state_t;
    n_sq: array [sq_t] of sq_state_t;
    n_request: request_t;
    n_to_tracker: to_tracker_t;
    owned_now: array [buffer_t] of boolean;
    pick: 0..SQ;
    select: 0..BUFFERS;
    hit: 0..BUFFERS;
    l: line_t;
    e: epoch_t;
    q: seq_t;
    free_sq: 0..SQ;
    free_buffer: 0..BUFFERS;
  begin
    -- tracker: done before requests of the same cycle
    n_entry := entry;
    n_count := count;
    n_released := released;
    for b: buffer_t do
      n_to_slice.grant[b] := false;
      n_to_slice.revoke[b] := false;
      n_to_slice.hold[b] := false;
    end;
    for b: buffer_t do
      if to_tracker.done[b] then
        found := false;
        for i: entry_t do
          if n_entry[i].valid & n_entry[i].buffer = b then
            assert n_entry[i].owned "done for an unowned entry";
            found := true;
            undefine n_entry[i];
            n_entry[i].valid := false;
          end;
        end;
        assert found "done without an entry";
      end;
    end;
    for d: epoch_t do
      if to_tracker.drained[d] then
        drained[d] := true;
      end;
    end;

    -- acknowledgment
    if ack_in > 0 then
      assert !n_entry[ack_in-1].owned "unexpected acknowledgment";
      n_entry[ack_in-1].owned := true;
      n_entry[ack_in-1].sent := false;
      n_count[n_entry[ack_in-1].epoch] := n_count[n_entry[ack_in-1].epoch] - 1;
      l2_owned[n_entry[ack_in-1].line] := true;
    end;

    -- a held probe is answered in the cycle in which done frees its last entry,
    -- and its lane applies no other probe in that cycle
    for k: lane_t do
      answered[k] := lane[k].held
        & !exists i: entry_t do n_entry[i].valid & n_entry[i].held[k] end;
      if answered[k] then
        answer[k] := lane[k].line;
      else
        undefine answer[k];
      end;
    end;

    -- each lane applies its oldest waiting probe, else the arriving one
    probe_in[0] := probe_in0;
    probe_in[1] := probe_in1;
    for k: lane_t do
      apply[k] := 0;
      if probe_in[k] > 0 then
        assert (lane[k].held ? 1 : 0) + lane[k].queued < CREDITS "probe without a credit";
      end;
      if !lane[k].held & lane[k].queued > 0 then
        apply[k] := lane[k].queue[0] + 1;
        for j: queue_t do
          if j + 1 < lane[k].queued then
            lane[k].queue[j] := lane[k].queue[j + 1];
          end;
        end;
        lane[k].queued := lane[k].queued - 1;
        undefine lane[k].queue[lane[k].queued];
      elsif !lane[k].held & probe_in[k] > 0 then
        apply[k] := probe_in[k];
        probe_in[k] := 0;
      end;
      if probe_in[k] > 0 then
        assert lane[k].queued < CREDITS - 1 "probe queue overflow";
        lane[k].queue[lane[k].queued] := probe_in[k] - 1;
        lane[k].queued := lane[k].queued + 1;
      end;
    end;

    -- probes of both lanes, after the acknowledgment of the same cycle
    for k: lane_t do
      if apply[k] > 0 then
        for i: entry_t do
          if n_entry[i].valid & n_entry[i].line = apply[k] - 1 & n_entry[i].owned then
            if released[n_entry[i].epoch] then
              n_entry[i].held[k] := true;
              n_to_slice.hold[n_entry[i].buffer] := true;
            else
              n_entry[i].owned := false;
              n_entry[i].sent := true;
              n_count[n_entry[i].epoch] := n_count[n_entry[i].epoch] + 1;
              if ack_in != i + 1 then
                n_to_slice.revoke[n_entry[i].buffer] := true;
              end;
            end;
          end;
        end;
        if exists i: entry_t do n_entry[i].valid & n_entry[i].held[k] end then
          lane[k].held := true;
          lane[k].line := apply[k] - 1;
        else
          assert !answered[k] "two responses of a lane in one cycle";
          answered[k] := true;
          answer[k] := apply[k] - 1;
        end;
      end;
    end;
    for k: lane_t do
      if answered[k] & apply[k] = 0 then
        lane[k].held := false;
        undefine lane[k].line;
      end;
    end;
    for i: entry_t do
      if ack_in = i + 1 & n_entry[i].owned then
        n_to_slice.grant[n_entry[i].buffer] := true;
      end;
    end;

    -- close tokens, then the request
    for d: epoch_t do
      if request.close[d] then
        token[d] := true;
      end;
    end;
    accept := false;
    if request.valid then
      free := 0;
      for i: entry_t do
        if !n_entry[i].valid then
          free := free + 1;
        end;
      end;
      if free > 0 & (released[request.epoch] | free > RESERVE) then
        accept := true;
        found := false;
        for i: entry_t do
          if !found & !n_entry[i].valid then
            found := true;
            n_entry[i].valid := true;
            n_entry[i].line := request.line;
            n_entry[i].epoch := request.epoch;
            n_entry[i].buffer := request.buffer;
            n_entry[i].owned := false;
            for k: lane_t do
              n_entry[i].held[k] := false;
            end;
            n_entry[i].sent := true;
            n_count[request.epoch] := n_count[request.epoch] + 1;
          end;
        end;
      end;
    end;

    -- release from the updated counts, then retirement
    for d: epoch_t do
      if released[d] & !released[next_epoch(d)] & token[d] & n_count[d] = 0 then
        assert in_flight[next_epoch(d)] "release of an epoch that is not open";
        n_released[next_epoch(d)] := true;
      end;
    end;
    if released[oldest] & released[next_epoch(oldest)] & token[oldest] & drained[oldest] then
      assert !exists i: entry_t do n_entry[i].valid & n_entry[i].epoch = oldest end
        "retired with an entry";
      n_released[oldest] := false;
      token[oldest] := false;
      drained[oldest] := false;
      in_flight[oldest] := false;
      oldest := next_epoch(oldest);
    end;
    n_to_slice.released := n_released;

    -- slice: ownership with this cycle's grant and revoke applied
    for b: buffer_t do
      assert !(to_slice.grant[b] & to_slice.revoke[b]) "grant and revoke in one cycle";
      owned_now[b] := buffer[b].valid
        & ((buffer[b].owned & !to_slice.revoke[b]) | to_slice.grant[b]);
      if to_slice.grant[b] then
        assert buffer[b].valid & !buffer[b].owned "unexpected grant";
      end;
      if to_slice.revoke[b] then
        assert buffer[b].valid & buffer[b].owned & buffer[b].beat = 0 "unexpected revoke";
      end;
    end;
    n_buffer := buffer;
    n_sq := sq;
    n_request := request;
    if accept then
      n_request.valid := false;
      undefine n_request.buffer;
      undefine n_request.line;
      undefine n_request.epoch;
    end;
    for d: epoch_t do
      n_request.close[d] := false;
    end;
    for b: buffer_t do
      n_to_tracker.done[b] := false;
    end;
    for d: epoch_t do
      n_to_tracker.drained[d] := false;
    end;

    -- second beat, then free and done
    for b: buffer_t do
      if buffer[b].valid & buffer[b].beat = 2 then
        assert owned_now[b] & tracker_owns(n_entry, b) "bank write of a line the unit does not own";
        assert l2_owned[buffer[b].line] "bank write without ownership";
        assert !exists i: sq_t do sq[i].valid & sq[i].buffer = b end "store left behind a written buffer";
        clear_buffer(n_buffer[b]);
        for c: buffer_t do
          if n_buffer[c].valid then
            n_buffer[c].older[b] := false;
          end;
        end;
        n_to_tracker.done[b] := true;
      end;
    end;

    -- pick the oldest eligible store from registered bits
    pick := SQ;
    for i: sq_t do
      if pick = SQ & sq[i].valid & sq[i].owned & slice_released[sq[i].epoch] then
        pick := i;
      end;
    end;
    if pick < SQ then
      assert buffer[sq[pick].buffer].beat = 0 "store merged into a buffer being written";
      assert sq[pick].seq = buffer[sq[pick].buffer].merged + 1 "stores of a line merged out of order";
      n_buffer[sq[pick].buffer].merged := sq[pick].seq;
      n_buffer[sq[pick].buffer].unmerged := n_buffer[sq[pick].buffer].unmerged - 1;
      clear_sq(n_sq[pick]);
    end;

    -- bank write select from registered state
    select := BUFFERS;
    for b: buffer_t do
      if select = BUFFERS & buffer[b].valid & buffer[b].beat = 0 & buffer[b].owned
         & slice_released[buffer[b].epoch] & buffer[b].unmerged = 0
         & !exists c: buffer_t do buffer[b].older[c] end then
        select := b;
      end;
    end;
    if select < BUFFERS then
      assert l2_owned[buffer[select].line] & entry_owned(select) "bank write without ownership";
      assert buffer[select].first = written_seq[buffer[select].line] + 1 "line written out of order";
      assert buffer[select].merged = buffer[select].joined "bank write before its last store merged";
      written_seq[buffer[select].line] := buffer[select].joined;
      for c: buffer_t do
        if buffer[c].valid & c != select & older_epoch(buffer[c].epoch, buffer[select].epoch) then
          assert entry_owned(c) "store written ahead of an older epoch not yet owned";
        end;
      end;
      assert !exists i: sq_t do sq[i].valid & older_epoch(sq[i].epoch, buffer[select].epoch)
        & !entry_owned(sq[i].buffer) end "store written ahead of an older epoch not yet owned";
      n_buffer[select].beat := 1;
      n_buffer[select].open := false;
    end;
    for b: buffer_t do
      if buffer[b].valid & buffer[b].beat = 1 then
        assert owned_now[b] & tracker_owns(n_entry, b) "bank write of a line the unit does not own";
        assert l2_owned[buffer[b].line] "bank write without ownership";
        n_buffer[b].beat := 2;
      end;
    end;

    -- grant, revoke and hold
    for b: buffer_t do
      if n_buffer[b].valid then
        n_buffer[b].owned := owned_now[b];
        for i: sq_t do
          if n_sq[i].valid & n_sq[i].buffer = b then
            n_sq[i].owned := owned_now[b];
          end;
        end;
        if to_slice.hold[b] & owned_now[b] then
          n_buffer[b].open := false;
        end;
      end;
    end;

    -- queue order is age order, so a new store goes behind every valid one
    for k: sq_t do
      for i: sq_t do
        if i + 1 < SQ & !n_sq[i].valid & n_sq[i+1].valid then
          n_sq[i] := n_sq[i+1];
          clear_sq(n_sq[i+1]);
        end;
      end;
    end;

    -- store input: lookup against this cycle's select
    if store_in >= 1 & store_in <= LINES then
      l := store_in - 1;
      e := current;
      free_sq := SQ;
      for i: sq_t do
        if free_sq = SQ & !n_sq[i].valid then
          free_sq := i;
        end;
      end;
      hit := BUFFERS;
      for b: buffer_t do
        if hit = BUFFERS & n_buffer[b].valid & n_buffer[b].open & n_buffer[b].line = l
           & n_buffer[b].epoch = e then
          hit := b;
        end;
      end;
      free_buffer := BUFFERS;
      for b: buffer_t do
        if free_buffer = BUFFERS & !n_buffer[b].valid & !buffer[b].valid then
          free_buffer := b;
        end;
      end;
      if free_sq < SQ & (hit < BUFFERS | free_buffer < BUFFERS) then
        next_seq[l] := next_seq[l] + 1;
        q := next_seq[l];
        stores_left := stores_left - 1;
        if hit = BUFFERS then
          hit := free_buffer;
          for c: buffer_t do
            n_buffer[hit].older[c] := n_buffer[c].valid & n_buffer[c].line = l;
          end;
          n_buffer[hit].valid := true;
          n_buffer[hit].line := l;
          n_buffer[hit].epoch := e;
          n_buffer[hit].owned := false;
          n_buffer[hit].open := true;
          n_buffer[hit].beat := 0;
          n_buffer[hit].unmerged := 0;
          n_buffer[hit].first := q;
          n_buffer[hit].merged := q - 1;
          n_request.valid := true;
          n_request.buffer := hit;
          n_request.line := l;
          n_request.epoch := e;
        end;
        n_buffer[hit].joined := q;
        n_buffer[hit].unmerged := n_buffer[hit].unmerged + 1;
        n_sq[free_sq].valid := true;
        n_sq[free_sq].buffer := hit;
        n_sq[free_sq].epoch := e;
        n_sq[free_sq].owned := n_buffer[hit].owned;
        n_sq[free_sq].seq := q;
      end;
    end;
    if store_in = LINES + 1 then
      n_request.close[current] := true;
      slice_token[current] := true;
      current := next_epoch(current);
      in_flight[current] := true;
      fences_left := fences_left - 1;
    end;

    -- drained report
    for d: epoch_t do
      if slice_token[d] & !request.close[d] & !n_request.close[d]
         & !exists b: buffer_t do n_buffer[b].valid & n_buffer[b].epoch = d end then
        slice_token[d] := false;
        n_to_tracker.drained[d] := true;
      end;
    end;

    -- the released mask is applied after this cycle's revoke
    slice_released := to_slice.released;

    -- the l2 records this cycle's probes
    if probe_in0 > 0 then
      l2_lane[0].credits := l2_lane[0].credits - 1;
      l2_lane[0].sent[l2_lane[0].sents] := probe_in0 - 1;
      l2_lane[0].sents := l2_lane[0].sents + 1;
    end;
    if probe_in1 > 0 then
      l2_lane[1].credits := l2_lane[1].credits - 1;
      l2_lane[1].sent[l2_lane[1].sents] := probe_in1 - 1;
      l2_lane[1].sents := l2_lane[1].sents + 1;
    end;

    -- probe responses with their credits
    for k: lane_t do
      if answered[k] then
        l2_takes_response(k, answer[k]);
      end;
    end;

    entry := n_entry;
    count := n_count;
    released := n_released;
    to_slice := n_to_slice;
    buffer := n_buffer;
    sq := n_sq;
    request := n_request;
    to_tracker := n_to_tracker;
  end;
end;

invariant "epoch count matches waiting entries"
  forall e: epoch_t do count[e] = waiting(e) end;

liveness "every closed epoch retires and every store is written"
  (forall b: buffer_t do !buffer[b].valid end)
  & (forall i: sq_t do !sq[i].valid end)
  & (forall i: entry_t do !entry[i].valid end)
  & !request.valid
  & (forall k: lane_t do !lane[k].held & lane[k].queued = 0 end)
  & (forall e: epoch_t do in_flight[e] -> e = current end);

invariant "a queued store sees the owned bit of its buffer"
  forall i: sq_t do sq[i].valid -> sq[i].owned = buffer[sq[i].buffer].owned end;

invariant "slice and tracker agree on ownership once the register stage is applied"
  forall i: entry_t do
    entry[i].valid & buffer[entry[i].buffer].valid
    -> entry[i].owned = ((buffer[entry[i].buffer].owned & !to_slice.revoke[entry[i].buffer])
                         | to_slice.grant[entry[i].buffer])
  end;

invariant "a lane's credits and unanswered probes stay within its count"
  forall k: lane_t do
    l2_lane[k].credits + (lane[k].held ? 1 : 0) + lane[k].queued <= CREDITS
  end;

invariant "no line is given to another agent while the unit owns it"
  forall l: line_t do unit_owns(l) -> l2_owned[l] end;
