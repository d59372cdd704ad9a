const
  KINDS: 2;
  SLOTS: 4;
  ADDRS: 2;
  RAYS: 6;
  NONE: KINDS * SLOTS;

  -- cleared by model.mk to show that the window must follow the head
  WINDOW_FOLLOWS_HEAD: true;

type
  kind_t: 0..KINDS-1;
  slot_t: 0..SLOTS-1;
  addr_t: 0..ADDRS-1;
  count_t: 0..2;

  -- slot as the top sees it
  ghost_t: enum { FREE, WRITTEN, READ, SENT };

  write_rec: record
    valid: boolean;
    pad: boolean;
    kind: kind_t;
    slot: slot_t;
    ray: boolean;
  end;

  pair_rec: record
    valid: boolean;
    ray: boolean;
  end;

  stage_rec: record
    valid: boolean;
    addr: addr_t;
    pad: boolean;
    ray0: boolean;
    ray1: boolean;
  end;

  window_rec: record
    written: boolean;
    live0: boolean;
    live1: boolean;
  end;

  request_rec: record
    valid: boolean;
    kind: kind_t;
    two: boolean;
  end;

  ray_rec: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    ray: boolean;
  end;

  fetch_rec: record
    valid: boolean;
    kind: kind_t;
    two: boolean;
    slot: slot_t;
    ray0: boolean;
    ray1: boolean;
  end;

  free_rec: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
  end;

  ring_rec: record
    -- status flops
    live: array [slot_t] of boolean;
    written: array [addr_t] of boolean;
    pad: array [addr_t] of boolean;
    macro: array [addr_t] of array [0..1] of boolean;

    pair: pair_rec;
    stage: stage_rec;
    head: addr_t;
    window: window_rec;
    credit: boolean;
    initial: 0..ADDRS;
    ready: count_t;
    read: slot_t;
  end;

  view_rec: record
    tail: slot_t;
    free: 0..SLOTS;
    size: array [addr_t] of count_t;
    count: 0..ADDRS;
    half: boolean;
    ghost: array [slot_t] of ghost_t;
    expected: array [slot_t] of boolean;
    payload: boolean;
  end;

var
  odd: boolean;

  -- bank
  ring: array [kind_t] of ring_rec;
  write: write_rec;
  request: request_rec;
  fetch: fetch_rec;
  second: ray_rec;
  output: ray_rec;
  frees: array [0..1] of free_rec;

  -- top, as the crossbar, batch former and reorder see the bank
  view: array [kind_t] of view_rec;
  sent: 0..RAYS;

function readable(k: kind_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for i: addr_t do
    if i < view[k].count then
      n := n + view[k].size[i];
    end;
  end;
  if view[k].half then
    n := n - 1;
  end;
  return n;
end;

procedure clear_ray(var r: ray_rec);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.slot;
  undefine r.ray;
end;

startstate
begin
  odd := false;
  for k: kind_t do
    for s: slot_t do
      ring[k].live[s] := false;
      view[k].ghost[s] := FREE;
      undefine view[k].expected[s];
    end;
    for a: addr_t do
      ring[k].written[a] := false;
      ring[k].pad[a] := false;
      undefine ring[k].macro[a];
    end;
    ring[k].pair.valid := false;
    undefine ring[k].pair.ray;
    ring[k].stage.valid := false;
    undefine ring[k].stage.addr;
    undefine ring[k].stage.pad;
    undefine ring[k].stage.ray0;
    undefine ring[k].stage.ray1;
    ring[k].head := 0;
    ring[k].window.written := false;
    ring[k].window.live0 := false;
    ring[k].window.live1 := false;
    ring[k].credit := false;
    ring[k].initial := ADDRS;
    ring[k].ready := 0;
    ring[k].read := 0;

    view[k].tail := 0;
    view[k].free := 0;
    undefine view[k].size;
    view[k].count := 0;
    view[k].half := false;
    view[k].payload := false;
  end;
  sent := 0;
  write.valid := false;
  undefine write.pad;
  undefine write.kind;
  undefine write.slot;
  undefine write.ray;
  request.valid := false;
  undefine request.kind;
  undefine request.two;
  fetch.valid := false;
  undefine fetch.kind;
  undefine fetch.two;
  undefine fetch.slot;
  undefine fetch.ray0;
  undefine fetch.ray1;
  clear_ray(second);
  clear_ray(output);
  for i: 0..1 do
    frees[i].valid := false;
    undefine frees[i].kind;
    undefine frees[i].slot;
  end;
end;

-- one core_clk cycle; the rule parameters are the bank's inputs in that cycle
-- w: 0 none, 1 and 2 a ray of kind 0 and 1, 3 and 4 a pad of kind 0 and 1
-- r: 0 none, 1 and 2 one ray of kind 0 and 1, 3 and 4 two rays of kind 0 and 1
-- f0, f1: the frees on the two result lanes as kind * SLOTS + slot, or NONE

ruleset f0: 0..NONE; f1: 0..NONE; w: 0..4; r: 0..4 do
  rule "cycle"
    -- frees of rays that have left the read port, two different slots
    (f0 = NONE | view[f0 / SLOTS].ghost[f0 % SLOTS] = SENT) &
    (f1 = NONE | (f0 < f1 & view[f1 / SLOTS].ghost[f1 % SLOTS] = SENT)) &

    -- the top sends a ray only against a free slot, a pad only into an open pair
    (w = 1 -> view[0].free > 0 & sent < RAYS) &
    (w = 2 -> view[1].free > 0 & sent < RAYS) &
    (w = 3 -> view[0].tail % 2 = 1) &
    (w = 4 -> view[1].tail % 2 = 1) &

    -- paced requests in odd cycles for rays the ready counts announced
    (r > 0 -> odd) &
    (r = 1 -> readable(0) >= 1) &
    (r = 2 -> readable(1) >= 1) &
    (r = 3 -> readable(0) >= 2 & view[0].size[0] = 2 & !view[0].half) &
    (r = 4 -> readable(1) >= 2 & view[1].size[0] = 2 & !view[1].half)
  ==>
  var
    old: array [kind_t] of ring_rec;
    old_write: write_rec;
    old_request: request_rec;
    old_fetch: fetch_rec;
    old_second: ray_rec;
    old_output: ray_rec;
    old_frees: array [0..1] of free_rec;
    h: addr_t;
    a: addr_t;
    s: slot_t;
    k: kind_t;
    next: slot_t;
    look: addr_t;
    advance: boolean;
    wk: kind_t;
    rk: kind_t;
  begin
    wk := (w + 1) % 2;
    rk := (r + 1) % 2;
    old := ring;
    old_write := write;
    old_request := request;
    old_fetch := fetch;
    old_second := second;
    old_output := output;
    old_frees := frees;

    -- top side of this cycle's outputs
    for j: kind_t do
      if old[j].credit then
        assert view[j].free <= SLOTS - 2 "credit beyond the ring size";
        view[j].free := view[j].free + 2;
      end;
      if old[j].ready > 0 then
        assert view[j].count < ADDRS "ready count beyond the ring";
        view[j].size[view[j].count] := old[j].ready;
        view[j].count := view[j].count + 1;
      end;
    end;
    if old_output.valid then
      k := old_output.kind;
      s := old_output.slot;
      if view[k].ghost[s] != READ then
        error "ray on the read port that was not read";
      end;
      if view[k].expected[s] != old_output.ray then
        error "read port carries another slot's ray";
      end;
      view[k].ghost[s] := SENT;
    end;

    -- top side of this cycle's inputs
    write.valid := w > 0;
    if w > 0 then
      s := view[wk].tail;
      write.pad := w > 2;
      write.kind := wk;
      write.slot := s;
      if view[wk].ghost[s] != FREE then
        error "top writes a slot that is not free";
      end;
      if w <= 2 then
        sent := sent + 1;
        write.ray := view[wk].payload;
        view[wk].ghost[s] := WRITTEN;
        view[wk].expected[s] := view[wk].payload;
        -- payload toggles in kind 0 only, enough to catch a wrong address
        if wk = 0 then
          view[wk].payload := !view[wk].payload;
        end;
      else
        undefine write.ray;
      end;
      view[wk].tail := (s + 1) % SLOTS;
      view[wk].free := view[wk].free - 1;
    else
      undefine write.pad;
      undefine write.kind;
      undefine write.slot;
      undefine write.ray;
    end;

    request.valid := r > 0;
    if r > 0 then
      request.kind := rk;
      request.two := r > 2;
      if r > 2 | view[rk].size[0] = 1 | view[rk].half then
        if view[rk].count = 2 then
          view[rk].size[0] := view[rk].size[1];
        else
          undefine view[rk].size[0];
        end;
        undefine view[rk].size[1];
        view[rk].count := view[rk].count - 1;
        view[rk].half := false;
      else
        view[rk].half := true;
      end;
    else
      undefine request.kind;
      undefine request.two;
    end;

    for i: 0..1 do
      frees[i].valid := (i = 0 ? f0 : f1) < NONE;
      if frees[i].valid then
        frees[i].kind := (i = 0 ? f0 : f1) / SLOTS;
        frees[i].slot := (i = 0 ? f0 : f1) % SLOTS;
        view[frees[i].kind].ghost[frees[i].slot] := FREE;
        undefine view[frees[i].kind].expected[frees[i].slot];
      else
        undefine frees[i].kind;
        undefine frees[i].slot;
      end;
    end;

    -- pair assembly from the write register
    if old_write.valid then
      k := old_write.kind;
      s := old_write.slot;
      a := s / 2;
      if s % 2 = 0 then
        if old_write.pad then
          error "pad in an even slot";
        end;
        if old[k].pair.valid then
          error "even slot while a pair is open";
        end;
        if old[k].written[a] then
          error "write into an address that the head has not passed";
        end;
        ring[k].pair.valid := true;
        ring[k].pair.ray := old_write.ray;
      else
        if !old[k].pair.valid then
          error "odd slot without an open pair";
        end;
        if old[k].stage.valid & !odd then
          error "write staging still full";
        end;
        ring[k].stage.valid := true;
        ring[k].stage.addr := a;
        ring[k].stage.pad := old_write.pad;
        ring[k].stage.ray0 := old[k].pair.ray;
        if old_write.pad then
          undefine ring[k].stage.ray1;
        else
          ring[k].stage.ray1 := old_write.ray;
        end;
        ring[k].pair.valid := false;
        undefine ring[k].pair.ray;
      end;
    end;

    for j: kind_t do
      -- macro write on the edge that ends an odd cycle
      ring[j].ready := 0;
      if odd & old[j].stage.valid then
        a := old[j].stage.addr;
        ring[j].macro[a][0] := old[j].stage.ray0;
        if old[j].stage.pad then
          undefine ring[j].macro[a][1];
        else
          ring[j].macro[a][1] := old[j].stage.ray1;
        end;
        ring[j].written[a] := true;
        ring[j].pad[a] := old[j].stage.pad;
        ring[j].live[2*a] := true;
        ring[j].live[2*a+1] := !old[j].stage.pad;
        ring[j].ready := old[j].stage.pad ? 1 : 2;
        if !(old_write.valid & old_write.kind = j & old_write.slot % 2 = 1) then
          ring[j].stage.valid := false;
          undefine ring[j].stage.addr;
          undefine ring[j].stage.pad;
          undefine ring[j].stage.ray0;
          undefine ring[j].stage.ray1;
        end;
      end;
    end;

    -- frees registered last cycle clear their status bits now
    for i: 0..1 do
      if old_frees[i].valid then
        k := old_frees[i].kind;
        s := old_frees[i].slot;
        if !old[k].live[s] then
          error "free of a slot that is not outstanding";
        end;
        ring[k].live[s] := false;
      end;
    end;

    -- head: decide on the window loaded at the last edge, reload it for the next head
    for j: kind_t do
      h := old[j].head;
      advance := old[j].window.written & !old[j].window.live0 & !old[j].window.live1;
      ring[j].credit := false;
      if old[j].initial > 0 then
        assert !advance "head moves during the initial credits";
        ring[j].initial := old[j].initial - 1;
        ring[j].credit := true;
      end;
      if advance then
        if view[j].ghost[2*h] != FREE | view[j].ghost[2*h+1] != FREE then
          error "head passes an address that holds a live ray";
        end;
        if old[j].live[2*h] | old[j].live[2*h+1] then
          error "head passes a slot whose status is not free";
        end;
        ring[j].written[h] := false;
        ring[j].pad[h] := false;
        undefine ring[j].macro[h];
        ring[j].head := (h + 1) % ADDRS;
        ring[j].credit := true;
      end;
      if advance & WINDOW_FOLLOWS_HEAD then
        look := (h + 1) % ADDRS;
      else
        look := h;
      end;
      ring[j].window.written := old[j].written[look];
      ring[j].window.live0 := old[j].live[2*look];
      ring[j].window.live1 := old[j].live[2*look+1];
    end;

    -- macro read on the edge that ends an even cycle
    fetch.valid := false;
    undefine fetch.kind;
    undefine fetch.two;
    undefine fetch.slot;
    undefine fetch.ray0;
    undefine fetch.ray1;
    if old_request.valid then
      if odd then
        error "read request register loaded on the wrong phase";
      end;
      k := old_request.kind;
      s := old[k].read;
      a := s / 2;
      if !old[k].written[a] | !old[k].live[s] | view[k].ghost[s] != WRITTEN then
        error "read request without a readable ray";
      end;
      fetch.valid := true;
      fetch.kind := k;
      fetch.two := old_request.two;
      fetch.slot := s;
      fetch.ray0 := old[k].macro[a][s % 2];
      view[k].ghost[s] := READ;
      next := (s + 1) % SLOTS;
      if old_request.two then
        if s % 2 = 1 | old[k].pad[a] then
          error "two-ray read from an odd slot or a padded pair";
        end;
        if view[k].ghost[s+1] != WRITTEN then
          error "second ray of a pair is not readable";
        end;
        fetch.ray1 := old[k].macro[a][1];
        view[k].ghost[s+1] := READ;
        next := (s + 2) % SLOTS;
      end;

      -- step over the pad of a padded pair
      if next % 2 = 1 & old[k].pad[next / 2] then
        next := (next + 1) % SLOTS;
      end;
      ring[k].read := next;
    end;

    -- read register and serialiser
    if old_fetch.valid then
      if old_second.valid then
        error "read port collision";
      end;
      output.valid := true;
      output.kind := old_fetch.kind;
      output.slot := old_fetch.slot;
      output.ray := old_fetch.ray0;
      if old_fetch.two then
        second.valid := true;
        second.kind := old_fetch.kind;
        second.slot := old_fetch.slot + 1;
        second.ray := old_fetch.ray1;
      else
        clear_ray(second);
      end;
    elsif old_second.valid then
      output := old_second;
      clear_ray(second);
    else
      clear_ray(output);
      clear_ray(second);
    end;

    odd := !odd;
  end;
end;

invariant "a live slot lies in a written address"
  forall k: kind_t do
    forall a: addr_t do
      (ring[k].live[2*a] | ring[k].live[2*a+1]) -> ring[k].written[a]
    endforall
  endforall;

invariant "the top never counts more free slots than the ring has"
  forall k: kind_t do
    view[k].free + (ring[k].credit ? 2 : 0) + 2 * ring[k].initial <= SLOTS
  endforall;

-- reachability of the cases the checks are meant for
cover "a ring has wrapped"
  exists k: kind_t do ring[k].head = 1 & ring[k].written[0] endexists;

cover "a ring is full"
  exists k: kind_t do ring[k].written[0] & ring[k].written[1] endexists;

cover "both rings stage a pair"
  ring[0].stage.valid & ring[1].stage.valid;

cover "two frees in one cycle"
  frees[0].valid & frees[1].valid;

cover "a free meets a window that still shows its slot live"
  exists i: 0..1 do
    frees[i].valid &
    ring[frees[i].kind].head = frees[i].slot / 2 &
    (frees[i].slot % 2 = 0 ? ring[frees[i].kind].window.live0 : ring[frees[i].kind].window.live1)
  endexists;

cover "the head moves on two cycles in a row"
  exists k: kind_t do ring[k].credit & ring[k].initial = 0 &
    ring[k].window.written & !ring[k].window.live0 & !ring[k].window.live1
  endexists;

cover "second ray of a pair waits for the read port"
  second.valid;
