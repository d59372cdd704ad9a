`timescale 1ns/1ps

package rqb_ref_pkg;

  localparam int SLOTS = 128;
  localparam int QUADRANTS = 4;
  localparam int BANKS = 4;
  localparam int RINGS = 2 * BANKS;
  localparam int QUEUE_ENTRIES = 8;
  localparam int BATCH_RAYS = 32;
  localparam int RESULT_ENTRIES = 48;
  localparam int LATENCY_LIMIT = 8;
  localparam int PRINT_LIMIT = 40;

  // each lane's results taken and not yet on a result link, against its own half of the store
  localparam int RESULT_HALF = RESULT_ENTRIES / 2;

  // A result taken in cycle c joins the read ports' turn in c + 3, and a read chosen in a cycle is on its link
  // two cycles later, so c + 5 at the earliest. The send checks count a cycle of margin each way.
  localparam int RESULT_LINK_CYCLES = 5;
  localparam int RESULT_SEND_CYCLES = RESULT_LINK_CYCLES + 1;
  localparam int RESULT_HOLD_CYCLES = RESULT_LINK_CYCLES - 1;

  // later credits compete with the initial ones for the link, so a ray can reach a lane first
  localparam int CREDIT_SETTLE_CYCLES = 24;

  // a slot's result taken in cycle r frees it on the bank port in r+1 at the earliest, the ring credit follows the
  // free by 4 or more, and the quadrant's credit comes after its query has left for the bank
  localparam int REUSE_CREDIT_CYCLES = 6;

  localparam logic [15:0] TOP_ID = 16'h5251;
  localparam logic [15:0] BANK_ID = 16'h5242;

  typedef enum int {IGNORED, OVERRUN, QUEUED, ON_LANE, TAKEN, DELIVERED, LOST} query_state_e;

  typedef struct {
    logic [289:0] data;
    int quadrant;
    int warp;
    longint sent;
    longint credited;
    longint transferred;
    int tag;
    longint reuse_taken;
    query_state_e state;
  } query_t;

  typedef struct {
    logic [151:0] data;
    int id;
    int lane;
  } delivery_t;

  typedef struct {
    int kind;
    int size;
    int lane0;
    int lane1;
    int first_lane;
    int last_lane;
    longint closed;
  } batch_t;

  // run state
  longint cycle;
  longint cycle0 = -1;
  int errors;
  bit in_reset = 1;
  int resets;
  int unsigned seed = 32'h1234_5677;

  query_t queries [int];
  int live;

  // quadrant links
  int credits_held [QUADRANTS];
  int initial_credits [QUADRANTS];
  int later_credits [QUADRANTS];
  int taken_ids [QUADRANTS][$];
  longint first_credit = -1;

  // traversal lanes
  bit offered [2];
  bit moved [2];
  logic [267:0] offered_data [2];
  int tag_owner [int];
  int warp_bank [int];
  int warp_moved [int];
  int ring_wraps [RINGS];
  int ring_last [RINGS];
  int ring_seq [RINGS][QUADRANTS];
  bit batch_open;
  int batch_kind;
  int batch_size;
  int batch_lane [2];
  int batch_first_lane;
  longint batch_newest_send;
  batch_t batches [$];
  int batch_idle = 16;
  int moved_ids [$];
  longint short_batches;
  longint even_split_batches;
  longint starved_in_batch [2];
  longint starved_between [2];

  // results
  delivery_t expected [QUADRANTS][$];
  longint expected_taken [QUADRANTS][$];
  int strays;
  int pending_peak;
  int quadrant_pending_peak;
  int lane_pending [2];
  int lane_pending_peak [2];
  longint link_latency_min;

  // slot reuse
  longint tag_taken [int];
  longint reuse_waiting;
  longint reuse_gap_min;

  // register counts since the last core reset
  int rays_in;
  int rays_out;
  int results_out;
  int batches_out;
  int bank_written [BANKS];
  int bank_read [BANKS];
  int bank_freed [BANKS];

  // totals over the run
  longint total_taken;
  longint total_rays;
  longint total_results;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      if (cycle0 >= 0)
        $display("ERROR cycle %0d (%0d after cycle 0): %s", cycle, cycle - cycle0, text);
      else
        $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [129:0] hit_of(logic [255:0] ray);
    return ray[129:0] ^ {ray[255:130], 4'ha};
  endfunction

  function automatic int ring_of(int tag);
    return ((tag >> 8) & 3) * 2 + ((tag >> 7) & 1);
  endfunction

  function automatic string tag_text(int tag);
    return $sformatf("tag %03x (bank %0d kind %0d index %0d)", tag, (tag >> 8) & 3, (tag >> 7) & 1, tag & 127);
  endfunction

  function automatic string query_text(int id);
    return $sformatf("query %0d.%0d", (id >> 30) & 3, id & 32'h3fff_ffff);
  endfunction

  // core reset: every partner is reset with the batcher
  function automatic void core_reset();
    foreach (queries[id])
      if (queries[id].state inside {QUEUED, ON_LANE, TAKEN})
        queries[id].state = LOST;
    live = 0;
    in_reset = 1;
    resets++;
    first_credit = -1;
    for (int n = 0; n < QUADRANTS; n++) begin
      credits_held[n] = 0;
      initial_credits[n] = 0;
      later_credits[n] = 0;
      taken_ids[n].delete();
      expected[n].delete();
      expected_taken[n].delete();
    end
    for (int l = 0; l < 2; l++) begin
      offered[l] = 0;
      moved[l] = 0;
      lane_pending[l] = 0;
    end
    tag_owner.delete();
    tag_taken.delete();
    warp_bank.delete();
    warp_moved.delete();
    moved_ids.delete();
    for (int r = 0; r < RINGS; r++) begin
      ring_last[r] = -1;
      for (int n = 0; n < QUADRANTS; n++)
        ring_seq[r][n] = -1;
    end
    batch_open = 0;
    batch_idle = 16;
    strays = 0;
    rays_in = 0;
    rays_out = 0;
    results_out = 0;
    batches_out = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_written[b] = 0;
      bank_read[b] = 0;
      bank_freed[b] = 0;
    end
  endfunction

  // every variable set here, since gate-level runs start the bench's variables at random
  function automatic void init();
    cycle = 0;
    cycle0 = -1;
    errors = 0;
    queries.delete();
    batches.delete();
    total_taken = 0;
    total_rays = 0;
    total_results = 0;
    short_batches = 0;
    even_split_batches = 0;
    pending_peak = 0;
    quadrant_pending_peak = 0;
    link_latency_min = -1;
    reuse_waiting = 0;
    reuse_gap_min = -1;
    batch_first_lane = 0;
    batch_size = 0;
    batch_kind = 0;
    batch_newest_send = 0;
    for (int l = 0; l < 2; l++) begin
      starved_in_batch[l] = 0;
      starved_between[l] = 0;
      lane_pending[l] = 0;
      lane_pending_peak[l] = 0;
      offered_data[l] = '0;
      batch_lane[l] = 0;
    end
    for (int r = 0; r < RINGS; r++)
      ring_wraps[r] = 0;
    core_reset();
    resets = 0;
  endfunction

  function automatic void core_release();
    in_reset = 0;
  endfunction

  // a reused slot: the query that takes it cannot leave its queue before the slot's last result was taken
  function automatic void check_reuse(int id);
    longint gap;
    if (queries[id].reuse_taken < 0 || queries[id].credited < 0)
      return;
    gap = queries[id].credited - queries[id].reuse_taken;
    if (reuse_gap_min < 0 || gap < reuse_gap_min)
      reuse_gap_min = gap;
    if (queries[id].sent < queries[id].reuse_taken)
      reuse_waiting++;
    if (gap < REUSE_CREDIT_CYCLES)
      fail($sformatf("quadrant %0d: credit for %s %0d cycles after the last result of its %s was taken, expected %0d or more",
                     queries[id].quadrant, query_text(id), gap, tag_text(queries[id].tag), REUSE_CREDIT_CYCLES));
  endfunction

  // credits
  function automatic void credit(int n, int slot);
    if (in_reset) begin
      fail($sformatf("quadrant %0d: credit while the core reset is asserted", n));
      return;
    end
    if (initial_credits[n] < QUEUE_ENTRIES) begin
      if (first_credit < 0) begin
        first_credit = cycle;
        cycle0 = cycle - 1;
      end
      if (cycle != first_credit + initial_credits[n])
        fail($sformatf("quadrant %0d: initial credit %0d in cycle %0d after cycle 0, expected %0d (one a cycle from cycle 1)",
                       n, initial_credits[n], cycle - cycle0, first_credit + initial_credits[n] - cycle0));
      if (slot != initial_credits[n])
        fail($sformatf("quadrant %0d: initial credit %0d carries entry %0d", n, initial_credits[n], slot));
      initial_credits[n]++;
    end else begin
      int j = later_credits[n];
      if (j >= taken_ids[n].size()) begin
        fail($sformatf("quadrant %0d: credit %0d with no query left for it, %0d credits outstanding would exceed %0d",
                       n, QUEUE_ENTRIES + j, QUEUE_ENTRIES + j - taken_ids[n].size() + 1, QUEUE_ENTRIES));
      end else begin
        int id = taken_ids[n][j];
        if (queries[id].sent >= cycle)
          fail($sformatf("quadrant %0d: credit for %s in the cycle it was sent", n, query_text(id)));
        if (slot != j % QUEUE_ENTRIES)
          fail($sformatf("quadrant %0d: credit for %s carries entry %0d, the query took entry %0d",
                         n, query_text(id), slot, j % QUEUE_ENTRIES));
        queries[id].credited = cycle;
        check_reuse(id);
      end
      later_credits[n]++;
    end
    credits_held[n]++;
  endfunction

  // queries: data[31:0] of every query is its own id
  function automatic void query_sent(int n, logic [289:0] data, bit with_credit, int warp);
    query_t q;
    int id = int'(data[31:0]);
    q.data = data;
    q.quadrant = n;
    q.warp = warp;
    q.sent = cycle;
    q.credited = -1;
    q.transferred = -1;
    q.tag = -1;
    q.reuse_taken = -1;
    if (in_reset) begin
      q.state = IGNORED;
    end else if (with_credit) begin
      if (credits_held[n] == 0)
        fail($sformatf("bench: quadrant %0d sent without a credit", n));
      credits_held[n]--;
      q.state = QUEUED;
      taken_ids[n].push_back(id);
      live++;
      rays_in++;
      total_taken++;
    end else begin
      q.state = OVERRUN;
    end
    queries[id] = q;
  endfunction

  function automatic void close_batch(int lane);
    batch_t b;
    b.kind = batch_kind;
    b.size = batch_size;
    b.lane0 = batch_lane[0];
    b.lane1 = batch_lane[1];
    b.first_lane = batch_first_lane;
    b.last_lane = lane;
    b.closed = cycle;
    batches.push_back(b);
    batches_out++;
    if (batch_size == BATCH_RAYS && batch_lane[0] == BATCH_RAYS / 2)
      even_split_batches++;
    if (batch_size < BATCH_RAYS) begin
      short_batches++;
      // every ray of an early-closed batch was readable BATCH_IDLE cycles before the close
      if (cycle - batch_newest_send < batch_idle)
        fail($sformatf("kind %0d batch closed early with %0d rays, although one of its rays was sent only %0d cycles before (BATCH_IDLE %0d)",
                       batch_kind, batch_size, cycle - batch_newest_send, batch_idle));
    end
    batch_open = 0;
  endfunction

  function automatic void take_ray(int lane, logic [267:0] data);
    int id = int'(data[31:0]);
    int tag = int'(data[265:256]);
    int bank = (tag >> 8) & 3;
    int kind = (tag >> 7) & 1;
    int index = tag & 127;
    int ring = ring_of(tag);
    bit first = data[266];
    bit last = data[267];
    bit known = queries.exists(id);
    int seq = id & 32'h3fff_ffff;
    int quadrant = (id >> 30) & 3;

    rays_out++;
    total_rays++;
    bank_read[bank]++;

    if (!known) begin
      fail($sformatf("lane %0d: ray with %s matches no query sent", lane, tag_text(tag)));
    end else begin
      query_t q = queries[id];
      case (q.state)
        QUEUED: ;
        IGNORED: fail($sformatf("lane %0d: %s, sent while the core reset was asserted, reached traversal", lane, query_text(id)));
        OVERRUN: fail($sformatf("lane %0d: %s, sent without a credit into a full queue, reached traversal", lane, query_text(id)));
        LOST: fail($sformatf("lane %0d: %s, in flight at a core reset, reached traversal after it", lane, query_text(id)));
        default: fail($sformatf("lane %0d: %s transferred a second time (first in cycle %0d)", lane, query_text(id), q.transferred));
      endcase
      if (data[255:0] !== q.data[255:0])
        fail($sformatf("lane %0d: ray of %s altered", lane, query_text(id)));
      if (kind != int'(q.data[256]))
        fail($sformatf("lane %0d: %s of kind %0d carries %s", lane, query_text(id), q.data[256], tag_text(tag)));
      if (q.credited < 0 && cycle0 >= 0 && cycle - cycle0 > CREDIT_SETTLE_CYCLES && q.state == QUEUED)
        fail($sformatf("lane %0d: %s reached traversal before the credit for its queue entry", lane, query_text(id)));
      if (warp_bank.exists(q.warp)) begin
        if (warp_bank[q.warp] != bank)
          fail($sformatf("lane %0d: %s of warp %0d in bank %0d, the warp's earlier rays in bank %0d",
                         lane, query_text(id), q.warp, bank, warp_bank[q.warp]));
      end else begin
        warp_bank[q.warp] = bank;
      end
      if (q.state == QUEUED) begin
        queries[id].state = ON_LANE;
        queries[id].transferred = cycle;
        queries[id].tag = tag;
        if (tag_taken.exists(tag)) begin
          queries[id].reuse_taken = tag_taken[tag];
          check_reuse(id);
        end
      end
      if (warp_moved.exists(q.warp))
        warp_moved[q.warp]++;
      else
        warp_moved[q.warp] = 1;
      if (ring_seq[ring][quadrant] >= seq)
        fail($sformatf("lane %0d: %s after a later query of its quadrant from the same ring", lane, query_text(id)));
      ring_seq[ring][quadrant] = seq;
      if (q.sent > batch_newest_send || !batch_open)
        batch_newest_send = q.sent;
    end

    // tag in use
    if (tag_owner.exists(tag))
      fail($sformatf("lane %0d: %s still in use by %s", lane, tag_text(tag), query_text(tag_owner[tag])));
    else if (known)
      tag_owner[tag] = id;

    // ring order: by slot, stepping over a pad only in an odd slot
    if (ring_last[ring] < 0) begin
      if (index != 0)
        fail($sformatf("lane %0d: first ray of ring %0d since reset has %s, expected index 0", lane, ring, tag_text(tag)));
    end else begin
      int step = (index - ring_last[ring] + SLOTS) % SLOTS;
      if (!(step == 1 || (step == 2 && ring_last[ring] % 2 == 0)))
        fail($sformatf("lane %0d: %s follows index %0d of its ring, out of slot order", lane, tag_text(tag), ring_last[ring]));
      if (index < ring_last[ring])
        ring_wraps[ring]++;
    end
    ring_last[ring] = index;

    // batch
    if (first) begin
      if (batch_open)
        fail($sformatf("lane %0d: first ray of a batch while a kind %0d batch of %0d rays is open (rule 3)", lane, batch_kind, batch_size));
      batch_open = 1;
      batch_kind = kind;
      batch_size = 0;
      batch_lane[0] = 0;
      batch_lane[1] = 0;
      batch_first_lane = lane;
      if (known)
        batch_newest_send = queries[id].sent;
    end else if (!batch_open) begin
      fail($sformatf("lane %0d: ray with %s outside any batch (rule 1)", lane, tag_text(tag)));
      batch_open = 1;
      batch_kind = kind;
      batch_size = 0;
      batch_lane[0] = 0;
      batch_lane[1] = 0;
      batch_first_lane = lane;
    end
    if (kind != batch_kind)
      fail($sformatf("lane %0d: %s in a kind %0d batch", lane, tag_text(tag), batch_kind));
    batch_size++;
    batch_lane[lane]++;
    if (batch_size > BATCH_RAYS)
      fail($sformatf("lane %0d: batch of kind %0d holds more than %0d rays", lane, batch_kind, BATCH_RAYS));
    if (known)
      moved_ids.push_back(id);
    if (last)
      close_batch(lane);
  endfunction

  // both traversal lanes in one cycle
  function automatic void lanes(logic [1:0] valid, logic [1:0] ready, logic [267:0] data0, logic [267:0] data1);
    logic [267:0] data [2];
    logic [1:0] move;
    logic [1:0] first;
    logic [1:0] last;
    int order [2];

    data[0] = data0;
    data[1] = data1;
    move = valid & ready;

    // an offered ray without a boundary flag stays offered, unchanged, until it transfers
    for (int l = 0; l < 2; l++) begin
      if (offered[l] && !moved[l] && offered_data[l][267:266] == 2'b00) begin
        if (!valid[l])
          fail($sformatf("lane %0d: ray with %s withdrawn without a transfer", l, tag_text(int'(offered_data[l][265:256]))));
        else if (data[l] !== offered_data[l])
          fail($sformatf("lane %0d: offered ray with %s changed before its transfer", l, tag_text(int'(offered_data[l][265:256]))));
      end
      offered[l] = valid[l];
      moved[l] = move[l];
      offered_data[l] = data[l];
    end

    // lane ready but empty, inside a batch or between batches
    for (int l = 0; l < 2; l++)
      if (ready[l] && !valid[l]) begin
        if (batch_open)
          starved_in_batch[l]++;
        else
          starved_between[l]++;
      end

    first = {data1[266], data0[266]};
    last = {data1[267], data0[267]};
    if (move == 2'b11) begin
      order[0] = 0;
      order[1] = 1;
      if (last == 2'b11) begin
        if (first == 2'b00)
          fail("both lanes transfer a last ray in one cycle");
        else if (first == 2'b01) begin
          order[0] = 1;
          order[1] = 0;
        end
      end else if (last != 2'b00) begin
        int closing = last[1] ? 1 : 0;
        if (!first[1 - closing])
          fail($sformatf("lane %0d transfers a ray that is not the first of the next batch in the cycle of lane %0d's last ray (rule 3)",
                         1 - closing, closing));
        order[0] = closing;
        order[1] = 1 - closing;
      end else begin
        if (first == 2'b11)
          fail("both lanes transfer a first ray in one cycle");
        else if (first == 2'b10) begin
          order[0] = 1;
          order[1] = 0;
        end
      end
      take_ray(order[0], data[order[0]]);
      take_ray(order[1], data[order[1]]);
    end else begin
      for (int l = 0; l < 2; l++)
        if (move[l])
          take_ray(l, data[l]);
    end
  endfunction

  function automatic void lanes_idle();
    for (int l = 0; l < 2; l++) begin
      offered[l] = 0;
      moved[l] = 0;
    end
  endfunction

  // results taken from traversal: lane 0 first within a cycle
  function automatic bit result_taken(int lane, logic [139:0] data);
    int tag = int'(data[9:0]);
    if (tag_owner.exists(tag)) begin
      int id = tag_owner[tag];
      if (data[139:10] === hit_of(queries[id].data[255:0])) begin
        delivery_t d;
        int destination = int'(queries[id].data[280:279]);
        d.data = {data[139:10], queries[id].data[278:257]};
        d.id = id;
        d.lane = lane;
        expected[destination].push_back(d);
        expected_taken[destination].push_back(cycle);
        lane_pending[lane]++;
        queries[id].state = TAKEN;
        tag_owner.delete(tag);
        tag_taken[tag] = cycle;
        if (expected[destination].size() > quadrant_pending_peak)
          quadrant_pending_peak = expected[destination].size();
        if (pending_total() > pending_peak)
          pending_peak = pending_total();
        if (lane_pending[lane] > lane_pending_peak[lane])
          lane_pending_peak[lane] = lane_pending[lane];
        return 1;
      end
    end
    if (strays < 65535)
      strays++;
    return 0;
  endfunction

  function automatic void delivered(int n, logic [151:0] data);
    int found = -1;
    if (in_reset) begin
      fail($sformatf("quadrant %0d: result while the core reset is asserted", n));
      return;
    end
    foreach (expected[n][k])
      if (expected[n][k].data === data) begin
        found = k;
        break;
      end
    if (found < 0) begin
      fail($sformatf("quadrant %0d: result %h matches no result taken for this quadrant (%0d waiting)", n, data, expected[n].size()));
      return;
    end
    if (found > 0)
      fail($sformatf("quadrant %0d: result of %s delivered after %0d results taken before it, out of order or lost",
                     n, query_text(expected[n][found].id), found));
    begin
      int id = expected[n][found].id;
      longint latency = cycle - expected_taken[n][found];
      queries[id].state = DELIVERED;
      bank_freed[(queries[id].tag >> 8) & 3]++;
      lane_pending[expected[n][found].lane]--;
      if (link_latency_min < 0 || latency < link_latency_min)
        link_latency_min = latency;
      if (latency < RESULT_LINK_CYCLES)
        fail($sformatf("bench: quadrant %0d: result of %s on its link %0d cycles after it was taken, sooner than the %0d that the send checks allow for",
                       n, query_text(id), latency, RESULT_LINK_CYCLES));
    end
    expected[n].delete(found);
    expected_taken[n].delete(found);
    live--;
    results_out++;
    total_results++;
  endfunction

  function automatic int pending(int n);
    return expected[n].size();
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int n = 0; n < QUADRANTS; n++)
      total += expected[n].size();
    return total;
  endfunction

  // cycle in which the oldest result waiting for quadrant n was taken, -1 with none waiting
  function automatic longint oldest_taken(int n);
    if (expected_taken[n].size() == 0)
      return -1;
    return expected_taken[n][0];
  endfunction

  function automatic bit quiet();
    if (live != 0 || batch_open)
      return 0;
    for (int n = 0; n < QUADRANTS; n++)
      if (expected[n].size() != 0)
        return 0;
    return 1;
  endfunction

  // after a drain every query taken has left its queue, so its credit has come back
  function automatic void check_drained();
    int waiting [7];
    foreach (queries[id])
      if (queries[id].state inside {QUEUED, ON_LANE, TAKEN})
        waiting[int'(queries[id].state)]++;
    if (live != 0)
      fail($sformatf("drain: %0d queries not delivered (%0d never on a lane, %0d without a result taken, %0d results not delivered)",
                     live, waiting[int'(QUEUED)], waiting[int'(ON_LANE)], waiting[int'(TAKEN)]));
    if (batch_open)
      fail($sformatf("drain: kind %0d batch of %0d rays left open", batch_kind, batch_size));
    for (int n = 0; n < QUADRANTS; n++) begin
      if (later_credits[n] != taken_ids[n].size())
        fail($sformatf("drain: quadrant %0d got %0d credits back for %0d queries taken", n, later_credits[n], taken_ids[n].size()));
      if (credits_held[n] != QUEUE_ENTRIES)
        fail($sformatf("drain: quadrant %0d holds %0d credits, expected %0d", n, credits_held[n], QUEUE_ENTRIES));
    end
  endfunction

  // Pads from the timeout alone, judged by the slots that the rays took. A ray leaves its queue for its bank in the
  // cycle before its credit, so the credit cycles give each bank's writes. A pair opened in cycle c is due from c + PAD_TIMEOUT + 1,
  // and its pad takes the first cycle after that without a ray, kind 0 ahead of kind 1, unless a ray of its kind
  // comes first. Every ring must be on an even slot at the start, as after a drain.
  function automatic void check_pads(longint from, longint to, int timeout, output int behind);
    int writes [BANKS][longint];
    int checked = 0;
    behind = 0;
    foreach (queries[id])
      if (queries[id].credited >= from && queries[id].credited <= to && queries[id].state != LOST) begin
        int bank;
        if (queries[id].tag < 0) begin
          fail($sformatf("bench: pad check before %s left its ring", query_text(id)));
          return;
        end
        bank = (queries[id].tag >> 8) & 3;
        if (writes[bank].exists(queries[id].credited))
          fail($sformatf("u_bank%0d took %s and %s in one cycle", bank, query_text(id), query_text(writes[bank][queries[id].credited])));
        writes[bank][queries[id].credited] = id;
      end

    for (int b = 0; b < BANKS; b++) begin
      longint first;
      longint last;
      int tail [2];
      bit open [2];
      longint due [2];
      int previous;
      int earlier;
      if (!writes[b].first(first) || !writes[b].last(last))
        continue;
      for (int k = 0; k < 2; k++) begin
        tail[k] = -1;
        open[k] = 0;
        due[k] = 0;
      end
      previous = -1;
      earlier = -1;
      for (longint c = first; c <= last; c++) begin
        int written = -1;
        if (writes[b].exists(c)) begin
          int id = writes[b][c];
          int kind = (queries[id].tag >> 7) & 1;
          int index = queries[id].tag & 127;
          int expected = tail[kind] < 0 ? index - index % 2 : tail[kind];
          checked++;
          if (index != expected)
            fail($sformatf("u_bank%0d: %s took %s, expected index %0d from the pads due with PAD_TIMEOUT %0d",
                           b, query_text(id), tag_text(queries[id].tag), expected, timeout));
          // a kind 0 pair opened right after a kind 0 pad that followed a kind 1 write
          if (kind == 0 && index % 2 == 0 && previous == 2 && earlier == 1)
            behind++;
          tail[kind] = (index + 1) % SLOTS;
          open[kind] = index % 2 == 0;
          due[kind] = c + (timeout < 1 ? 1 : timeout) + 1;
          written = kind;
        end else begin
          for (int k = 0; k < 2; k++)
            if (written < 0 && open[k] && due[k] <= c) begin
              tail[k] = (tail[k] + 1) % SLOTS;
              open[k] = 0;
              written = k + 2;
            end
          if (written == 3)
            written = 1;
        end
        earlier = previous;
        previous = written;
      end
    end
    $display("rqb_tb: pad check with PAD_TIMEOUT %0d over %0d rays, %0d kind 0 pairs opened behind a kind 0 pad that followed a kind 1 write",
             timeout, checked, behind);
  endfunction

  // ring status after a drain: the head has passed every written address
  function automatic int next_address(int ring);
    if (ring_last[ring] < 0)
      return 0;
    return (ring_last[ring] / 2 + 1) % (SLOTS / 2);
  endfunction

endpackage
