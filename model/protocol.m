const
  QUADS: 2;
  BANKS: 2;
  KINDS: 2;
  SLOTS: 4;
  ADDRS: 2;
  BATCH: 2;
  QUERIES: 4;
  LANE_DEPTH: 2;
  TRAVERSAL_DEPTH: 2;
  AHEAD: 4;

  -- model.mk runs a warp variant and clears each timer once
  WARPS: false;
  PAD_TIMEOUT_FIRES: true;
  BATCH_IDLE_FIRES: true;
  EARLY_PAD: true;

type
  quad_t: scalarset(QUADS);
  bank_t: scalarset(BANKS);
  kind_t: scalarset(KINDS);
  trav_t: scalarset(TRAVERSAL_DEPTH);
  slot_t: 0..SLOTS-1;
  addr_t: 0..ADDRS-1;
  ahead_t: 0..AHEAD;
  size_t: 1..2;

  -- the ray and its return address carry only the mark of one watched query
  address_t: record
    quad: quad_t;
    mark: boolean;
  end;

  status_t: enum { EMPTY, HELD, READY, PAD, OUT };

  slot_rec: record
    status: status_t;
    ray: boolean;
  end;

  ring_rec: record
    slot: array [slot_t] of slot_rec;
    used: array [addr_t] of boolean;
    head: addr_t;
    read: slot_t;
  end;

  query_rec: record
    valid: boolean;
    kind: kind_t;
    last: boolean;
    mark: boolean;
  end;

  quadrant_rec: record
    query: query_rec;
    warp_open: boolean;
    warp_bank: bank_t;
  end;

  pairs_rec: record
    size: array [addr_t] of size_t;
    count: 0..ADDRS;
    half: boolean;
  end;

  lane_rec: record
    kind: kind_t;
    slot: slot_t;
    ray: boolean;
    first: boolean;
    last: boolean;
    ahead: ahead_t;
  end;

  held_rec: record
    valid: boolean;
    bank: bank_t;
    kind: kind_t;
    slot: slot_t;
    ray: boolean;
  end;

var
  -- quadrants
  quadrant: array [quad_t] of quadrant_rec;
  issued: 0..QUERIES;
  stopped: boolean;
  mark_live: boolean;
  mark_quad: quad_t;
  staged_open: array [quad_t] of boolean;
  staged_bank: array [quad_t] of bank_t;

  -- crossbar copy of each ring
  tail: array [bank_t] of array [kind_t] of slot_t;
  free: array [bank_t] of array [kind_t] of 0..SLOTS;

  -- banks
  ring: array [bank_t] of array [kind_t] of ring_rec;

  -- batch former
  pairs: array [bank_t] of array [kind_t] of pairs_rec;
  lane: array [bank_t] of array [0..LANE_DEPTH-1] of lane_rec;
  lane_count: array [bank_t] of 0..LANE_DEPTH;
  batch_open: boolean;
  batch_kind: kind_t;
  batch_count: 0..BATCH;
  batch_idle: boolean;
  batch_ahead: ahead_t;
  batch_total: array [ahead_t] of 0..BATCH;
  transfer_open: boolean;
  transfer_count: 0..BATCH;

  -- traversal, and its view of the batches
  traversal: array [trav_t] of held_rec;
  seen_open: boolean;
  seen_kind: kind_t;
  seen_count: 0..BATCH;

  -- reorder table and outstanding bits
  outstanding: array [bank_t] of array [kind_t] of array [slot_t] of boolean;
  table: array [bank_t] of array [kind_t] of array [slot_t] of address_t;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function is_free(s: status_t): boolean;
begin
  return s = EMPTY | s = PAD;
end;

function readable(b: bank_t; k: kind_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for i: addr_t do
    if i < pairs[b][k].count then
      n := n + pairs[b][k].size[i];
    end;
  end;
  if pairs[b][k].half then
    n := n - 1;
  end;
  return n;
end;

function readable_kind(k: kind_t): 0..BANKS*SLOTS;
var
  n: 0..BANKS*SLOTS;
begin
  n := 0;
  for b: bank_t do
    n := n + readable(b, k);
  end;
  return n;
end;

-- early pads are asked for when the batch kind cannot feed a lane
function pad_request(k: kind_t): boolean;
begin
  if batch_open then
    return batch_kind = k & readable_kind(k) <= 1;
  else
    return forall j: kind_t do readable_kind(j) = 0 endforall;
  end;
end;

function drained(): boolean;
begin
  return
    stopped &
    (forall q: quad_t do !quadrant[q].query.valid endforall) &
    (forall b: bank_t do
       lane_count[b] = 0 &
       (forall k: kind_t do free[b][k] = SLOTS endforall)
     endforall) &
    (forall t: trav_t do !traversal[t].valid endforall) &
    !batch_open & !transfer_open & !seen_open;
end;

-- the head passes every written address whose slots are both free, one credit each
procedure advance_head(b: bank_t; k: kind_t);
var
  h: addr_t;
begin
  h := ring[b][k].head;
  while ring[b][k].used[h] &
        is_free(ring[b][k].slot[2*h].status) &
        is_free(ring[b][k].slot[2*h+1].status) do
    if ring[b][k].slot[2*h].status != EMPTY then
      error "pad in an even slot at the head";
    end;
    ring[b][k].slot[2*h+1].status := EMPTY;
    undefine ring[b][k].slot[2*h+1].ray;
    ring[b][k].used[h] := false;
    h := (h + 1) % ADDRS;
    ring[b][k].head := h;
    assert free[b][k] <= SLOTS - 2 "credit beyond the ring size";
    free[b][k] := free[b][k] + 2;
  end;
end;

-- bank side of a write: pair assembly and the ready count
procedure bank_write(b: bank_t; k: kind_t; s: slot_t; pad: boolean; ray: boolean);
var
  a: addr_t;
begin
  a := s / 2;
  if ring[b][k].slot[s].status != EMPTY then
    error "write into a slot that is not free";
  end;
  if s % 2 = 0 then
    if pad then
      error "pad in an even slot";
    end;
    if ring[b][k].used[a] then
      error "write into an address that the head has not passed";
    end;
    ring[b][k].slot[s].status := HELD;
    ring[b][k].slot[s].ray := ray;
  else
    if ring[b][k].slot[s-1].status != HELD then
      error "odd slot without an open pair";
    end;
    ring[b][k].slot[s-1].status := READY;
    if pad then
      ring[b][k].slot[s].status := PAD;
    else
      ring[b][k].slot[s].status := READY;
      ring[b][k].slot[s].ray := ray;
    end;
    ring[b][k].used[a] := true;

    assert pairs[b][k].count < ADDRS "pair size queue overflow";
    pairs[b][k].size[pairs[b][k].count] := pad ? 1 : 2;
    pairs[b][k].count := pairs[b][k].count + 1;
    if batch_open then
      if batch_kind = k then
        batch_idle := false;
      end;
    end;
  end;
end;

procedure send_write(b: bank_t; k: kind_t; pad: boolean; ray: boolean);
begin
  bank_write(b, k, tail[b][k], pad, ray);
  tail[b][k] := next_slot(tail[b][k]);
  free[b][k] := free[b][k] - 1;
end;

-- bank side of a read: slot at the read pointer to lane b
procedure bank_read(b: bank_t; k: kind_t; first: boolean; last: boolean);
var
  r: slot_t;
begin
  r := ring[b][k].read;
  if ring[b][k].slot[r].status != READY then
    error "read request without a readable ray";
  end;
  assert lane_count[b] < LANE_DEPTH "lane buffer overflow";
  lane[b][lane_count[b]].kind := k;
  lane[b][lane_count[b]].slot := r;
  lane[b][lane_count[b]].ray := ring[b][k].slot[r].ray;
  lane[b][lane_count[b]].first := first;
  lane[b][lane_count[b]].last := last;
  lane[b][lane_count[b]].ahead := batch_ahead;
  lane_count[b] := lane_count[b] + 1;
  ring[b][k].slot[r].status := OUT;

  -- step over the pad of a padded pair
  r := next_slot(r);
  if r % 2 = 1 then
    if ring[b][k].slot[r].status = PAD then
      r := next_slot(r);
    end;
  end;
  ring[b][k].read := r;
end;

procedure consume_pair(b: bank_t; k: kind_t; n: size_t);
begin
  if n = 2 | pairs[b][k].size[0] = 1 | pairs[b][k].half then
    if pairs[b][k].count = 2 then
      pairs[b][k].size[0] := pairs[b][k].size[1];
    end;
    undefine pairs[b][k].size[1];
    if pairs[b][k].count = 1 then
      undefine pairs[b][k].size[0];
    end;
    pairs[b][k].count := pairs[b][k].count - 1;
    pairs[b][k].half := false;
  else
    pairs[b][k].half := true;
  end;
end;

-- batches are numbered from the one now transferring
procedure retire_batch();
begin
  for i := 0 to AHEAD-1 do
    batch_total[i] := batch_total[i+1];
  end;
  batch_total[AHEAD] := 0;
  batch_ahead := batch_ahead - 1;
  for b: bank_t do
    for i := 0 to LANE_DEPTH-1 do
      if i < lane_count[b] then
        lane[b][i].ahead := lane[b][i].ahead - 1;
      end;
    end;
  end;
end;

procedure take_result(b: bank_t; k: kind_t; s: slot_t; hit: boolean; expected: boolean);
begin
  if !outstanding[b][k][s] then
    if expected then
      error "result of a sent ray found no outstanding slot";
    end;
    return;
  end;

  if table[b][k][s].mark != hit then
    error "result delivered with another query's return address";
  end;
  if hit then
    if table[b][k][s].quad != mark_quad then
      error "result sent to the wrong quadrant";
    end;
    mark_live := false;
    undefine mark_quad;
  end;
  outstanding[b][k][s] := false;
  undefine table[b][k][s];

  -- free to the bank
  if ring[b][k].slot[s].status != OUT then
    error "free of a slot that is not outstanding";
  end;
  ring[b][k].slot[s].status := EMPTY;
  undefine ring[b][k].slot[s].ray;
  advance_head(b, k);
end;

startstate
begin
  for q: quad_t do
    quadrant[q].query.valid := false;
    undefine quadrant[q].query.kind;
    undefine quadrant[q].query.last;
    undefine quadrant[q].query.mark;
    quadrant[q].warp_open := false;
    undefine quadrant[q].warp_bank;
    staged_open[q] := false;
    undefine staged_bank[q];
  end;
  issued := 0;
  stopped := false;
  mark_live := false;
  undefine mark_quad;

  for b: bank_t do
    for k: kind_t do
      tail[b][k] := 0;
      free[b][k] := SLOTS;
      for s: slot_t do
        ring[b][k].slot[s].status := EMPTY;
        undefine ring[b][k].slot[s].ray;
        outstanding[b][k][s] := false;
        undefine table[b][k][s];
      end;
      for a: addr_t do
        ring[b][k].used[a] := false;
      end;
      ring[b][k].head := 0;
      ring[b][k].read := 0;
      undefine pairs[b][k].size;
      pairs[b][k].count := 0;
      pairs[b][k].half := false;
    end;
    undefine lane[b];
    lane_count[b] := 0;
  end;

  batch_open := false;
  undefine batch_kind;
  batch_count := 0;
  batch_idle := false;
  batch_ahead := 0;
  for i: ahead_t do
    batch_total[i] := 0;
  end;
  transfer_open := false;
  transfer_count := 0;

  for t: trav_t do
    traversal[t].valid := false;
    undefine traversal[t].bank;
    undefine traversal[t].kind;
    undefine traversal[t].slot;
    undefine traversal[t].ray;
  end;
  seen_open := false;
  undefine seen_kind;
  seen_count := 0;
end;

-- quadrants

ruleset q: quad_t; k: kind_t; last: boolean; mark: boolean do
  rule "query"
    !stopped & issued < QUERIES & !quadrant[q].query.valid & (!mark | !mark_live) &
    (WARPS | last)
  ==>
  begin
    issued := issued + 1;
    quadrant[q].query.valid := true;
    quadrant[q].query.kind := k;
    quadrant[q].query.last := last;
    quadrant[q].query.mark := mark;
    if mark then
      mark_live := true;
      mark_quad := q;
    end;
  end;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "drained"
  drained()
==>
begin
end;

-- crossbar: steering, assignment, pads

ruleset q: quad_t; b: bank_t do
  rule "steer warp"
    quadrant[q].query.valid & !quadrant[q].warp_open
  ==>
  begin
    quadrant[q].warp_open := true;
    quadrant[q].warp_bank := b;
  end;

  rule "assign slot"
    quadrant[q].query.valid & quadrant[q].warp_open & quadrant[q].warp_bank = b &
    free[b][quadrant[q].query.kind] > 0
  ==>
  var
    k: kind_t;
    s: slot_t;
  begin
    k := quadrant[q].query.kind;
    s := tail[b][k];
    if ring[b][k].slot[s].status != EMPTY then
      error "ray assigned a slot that is not free";
    end;
    if outstanding[b][k][s] then
      error "slot assigned while outstanding";
    end;
    if staged_open[q] then
      if staged_bank[q] != b then
        error "rays of one warp staged in two banks";
      end;
    end;
    staged_open[q] := !quadrant[q].query.last;
    if staged_open[q] then
      staged_bank[q] := b;
    else
      undefine staged_bank[q];
    end;

    outstanding[b][k][s] := true;
    table[b][k][s].quad := q;
    table[b][k][s].mark := quadrant[q].query.mark;
    send_write(b, k, false, quadrant[q].query.mark);

    if quadrant[q].query.last then
      quadrant[q].warp_open := false;
      undefine quadrant[q].warp_bank;
    end;
    quadrant[q].query.valid := false;
    undefine quadrant[q].query.kind;
    undefine quadrant[q].query.last;
    undefine quadrant[q].query.mark;
  end;
end;

ruleset b: bank_t; k: kind_t do
  rule "pad after timeout"
    PAD_TIMEOUT_FIRES & tail[b][k] % 2 = 1
  ==>
  begin
    send_write(b, k, true, false);
  end;

  rule "early pad"
    EARLY_PAD & tail[b][k] % 2 = 1 & pad_request(k)
  ==>
  begin
    send_write(b, k, true, false);
  end;
end;

-- batch former

ruleset k: kind_t do
  rule "open batch"
    !batch_open & readable_kind(k) > 0
  ==>
  begin
    batch_open := true;
    batch_kind := k;
    batch_count := 0;
    batch_idle := false;
  end;
end;

rule "batch idle timeout"
  BATCH_IDLE_FIRES & batch_open & !batch_idle
==>
begin
  batch_idle := true;
end;

ruleset b: bank_t; n: size_t do
  rule "read request"
    batch_open & lane_count[b] + n <= LANE_DEPTH &
    readable(b, batch_kind) >= n & batch_count + n <= BATCH &
    (n = 1 | (pairs[b][batch_kind].size[0] = 2 & !pairs[b][batch_kind].half)) &
    (batch_count + n = BATCH | batch_idle | readable_kind(batch_kind) > n)
  ==>
  var
    k: kind_t;
    last: boolean;
  begin
    k := batch_kind;
    last := batch_count + n = BATCH | batch_idle;

    if n = 2 then
      if ring[b][k].read % 2 = 1 then
        error "two-ray read from an odd slot";
      end;
      if ring[b][k].slot[ring[b][k].read + 1].status != READY then
        error "two-ray read of a padded pair";
      end;
      bank_read(b, k, batch_count = 0, false);
      bank_read(b, k, false, last);
    else
      bank_read(b, k, batch_count = 0, last);
    end;
    consume_pair(b, k, n);

    if last then
      batch_total[batch_ahead] := batch_count + n;
      assert batch_ahead < AHEAD "too many batches in the lanes";
      batch_ahead := batch_ahead + 1;
      batch_open := false;
      undefine batch_kind;
      batch_count := 0;
      batch_idle := false;
    else
      batch_count := batch_count + n;
    end;
  end;
end;

-- lane transfer, lane l being fed by bank l

ruleset l: bank_t; t: trav_t do
  rule "lane transfer"
    lane_count[l] > 0 & !traversal[t].valid & lane[l][0].ahead = 0 &
    (lane[l][0].first ? !transfer_open : transfer_open) &
    (lane[l][0].last
       -> (batch_total[0] > 0 &
           (lane[l][0].first ? 1 : transfer_count + 1) = batch_total[0]))
  ==>
  var
    ray: lane_rec;
  begin
    ray := lane[l][0];
    for i := 0 to LANE_DEPTH-2 do
      lane[l][i] := lane[l][i+1];
    end;
    undefine lane[l][LANE_DEPTH-1];
    lane_count[l] := lane_count[l] - 1;

    -- traversal rebuilds the batch from the flags alone
    if ray.first then
      if seen_open then
        error "first ray inside an open batch";
      end;
      seen_open := true;
      seen_kind := ray.kind;
      seen_count := 1;
    else
      if !seen_open then
        error "ray outside a batch";
      end;
      if seen_kind != ray.kind then
        error "batch of mixed kinds";
      end;
      if seen_count = BATCH then
        error "batch above the batch size";
      end;
      seen_count := seen_count + 1;
    end;
    if ray.last then
      seen_open := false;
      undefine seen_kind;
      seen_count := 0;
    end;

    if ray.first then
      transfer_open := true;
      transfer_count := 1;
    else
      transfer_count := transfer_count + 1;
    end;
    if ray.last then
      transfer_open := false;
      transfer_count := 0;
      retire_batch();
    end;

    traversal[t].valid := true;
    traversal[t].bank := l;
    traversal[t].kind := ray.kind;
    traversal[t].slot := ray.slot;
    traversal[t].ray := ray.ray;
  end;
end;

-- results in any order; the same tag on the other lane in the same cycle is stray

ruleset t: trav_t; twice: boolean do
  rule "result"
    traversal[t].valid
  ==>
  begin
    take_result(traversal[t].bank, traversal[t].kind, traversal[t].slot, traversal[t].ray, true);
    if twice then
      take_result(traversal[t].bank, traversal[t].kind, traversal[t].slot, traversal[t].ray, false);
    end;
    traversal[t].valid := false;
    undefine traversal[t].bank;
    undefine traversal[t].kind;
    undefine traversal[t].slot;
    undefine traversal[t].ray;
  end;
end;

-- properties

function held(b: bank_t; k: kind_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if ring[b][k].slot[s].status = HELD then
      n := n + 1;
    end;
  end;
  return n;
end;

function used(b: bank_t; k: kind_t): 0..ADDRS;
var
  n: 0..ADDRS;
begin
  n := 0;
  for a: addr_t do
    if ring[b][k].used[a] then
      n := n + 1;
    end;
  end;
  return n;
end;

function ready_slots(b: bank_t; k: kind_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if ring[b][k].slot[s].status = READY then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "free count matches the ring"
  forall b: bank_t do forall k: kind_t do
    free[b][k] + held(b, k) + 2 * used(b, k) = SLOTS
  endforall endforall;

invariant "a live ray is outstanding"
  forall b: bank_t do forall k: kind_t do forall s: slot_t do
    (ring[b][k].slot[s].status = HELD | ring[b][k].slot[s].status = READY |
     ring[b][k].slot[s].status = OUT) = outstanding[b][k][s]
  endforall endforall endforall;

invariant "an open batch holds a ray back"
  batch_open -> readable_kind(batch_kind) >= 1;

invariant "readable rays match the ring"
  forall b: bank_t do forall k: kind_t do
    readable(b, k) = ready_slots(b, k)
  endforall endforall;

-- reachability of the cases the checks are meant for
cover "a ring is full"
  exists b: bank_t do exists k: kind_t do free[b][k] = 0 & used(b, k) = ADDRS endexists endexists;

cover "a ring has wrapped"
  exists b: bank_t do exists k: kind_t do
    ring[b][k].head = 1 & ring[b][k].used[0]
  endexists endexists;

cover "early pad asked for while a pair is open"
  exists b: bank_t do exists k: kind_t do tail[b][k] % 2 = 1 & pad_request(k) endexists endexists;

cover "batch idle timer expired"
  batch_open & batch_idle;

cover "a later batch waits in a lane"
  exists l: bank_t do exists i: 0..LANE_DEPTH-1 do
    i < lane_count[l] & lane[l][i].ahead > 0
  endexists endexists;

cover "both lanes hold rays"
  forall l: bank_t do lane_count[l] > 0 endforall;

cover "the marked ray is at traversal"
  exists t: trav_t do traversal[t].valid & traversal[t].ray endexists;
