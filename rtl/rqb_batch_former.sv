module rqb_batch_former #(
  parameter  int SLOTS = 128,
  localparam int IDX   = $clog2(SLOTS),
  localparam int TAG   = IDX + 3,
  localparam int RAY_WIDTH = 256 + TAG + 2
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [4*2-1:0]         bank_ready_count0,
  input  logic [4*2-1:0]         bank_ready_count1,
  output logic [3:0]             bank_rd_req_valid,
  output logic [3:0]             bank_rd_req_kind,
  output logic [3:0]             bank_rd_req_count,
  input  logic [3:0]             bank_rd_valid,
  input  logic [3:0]             bank_rd_kind,
  input  logic [4*IDX-1:0]       bank_rd_slot,
  input  logic [4*256-1:0]       bank_rd_ray,
  output logic [1:0]             trv_ray_valid,
  input  logic [1:0]             trv_ray_ready,
  output logic [2*RAY_WIDTH-1:0] trv_ray_data,
  output logic [1:0]             pad_request,
  input  logic [15:0]            batch_idle,
  output logic [1:0]             latency_valid,
  output logic [2*2-1:0]         latency_bank,
  output logic [2*8-1:0]         latency_cycles,
  output logic                   batch_done,
  input  logic                   scan_mode
);

  localparam int PAIRS        = SLOTS / 2;
  localparam int PAIR_BITS    = $clog2(PAIRS);
  localparam int TOTAL_BITS   = $clog2(4 * SLOTS + 1);
  localparam int DEPTH        = 8;
  localparam int PLENTY       = 256;
  localparam int BUFFER       = 8;
  localparam int BATCH_BITS   = 5;
  localparam int ENTRY_WIDTH  = 1 + 1 + IDX + 256;

  // request phase, decisions in even cycles reach the banks in odd cycles
  logic odd_q;
  logic decide;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
    end else begin
      odd_q <= !odd_q;
    end
  end

  assign decide = !odd_q;

  // ready count input registers, with the sum per kind formed at the port
  logic [1:0] ready_q [4][2];
  logic [3:0] arriving_q [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        ready_q[b][0] <= '0;
        ready_q[b][1] <= '0;
      end
      arriving_q[0] <= '0;
      arriving_q[1] <= '0;
    end else begin
      arriving_q[0] <= 4'(bank_ready_count0[1:0]) + 4'(bank_ready_count0[3:2]) + 4'(bank_ready_count0[5:4]) + 4'(bank_ready_count0[7:6]);
      arriving_q[1] <= 4'(bank_ready_count1[1:0]) + 4'(bank_ready_count1[3:2]) + 4'(bank_ready_count1[5:4]) + 4'(bank_ready_count1[7:6]);
      for (int b = 0; b < 4; b++) begin
        ready_q[b][0] <= bank_ready_count0[b*2 +: 2];
        ready_q[b][1] <= bank_ready_count1[b*2 +: 2];
      end
    end
  end

  // decision outputs used by the ring state
  logic [1:0] take_one [4];
  logic [1:0] take_two [4];
  logic [2:0] taken_rays [2];

  // pair sizes per ring in write order
  logic [1:0] ring_any [4];
  logic [1:0] ring_two [4];
  logic [PAIR_BITS:0] ring_pairs [4][2];

  for (genvar b = 0; b < 4; b++) begin : g_ring_bank
    for (genvar k = 0; k < 2; k++) begin : g_ring
      logic [PAIRS-1:0]   full_pair;
      logic [PAIR_BITS-1:0] write_pointer;
      logic [PAIR_BITS-1:0] read_pointer;
      logic [PAIR_BITS:0]   pairs;
      logic                 odd_slot;
      logic                 head_full;
      logic                 push;
      logic                 pop;
      logic [PAIR_BITS-1:0] read_pointer_next;
      logic [PAIR_BITS:0]   pairs_pushed;
      logic [PAIR_BITS:0]   pairs_popped;

      assign head_full = full_pair[read_pointer];
      assign push = ready_q[b][k] != 2'd0;
      assign pop = take_two[b][k] || (take_one[b][k] && (odd_slot || !head_full));

      // both outcomes ahead of the late pop
      assign read_pointer_next = (read_pointer == PAIR_BITS'(PAIRS - 1)) ? '0 : read_pointer + 1'b1;
      assign pairs_pushed = pairs + (PAIR_BITS+1)'(push);
      assign pairs_popped = pairs_pushed - 1'b1;

      always_ff @(posedge core_clk) begin
        if (push) begin
          full_pair[write_pointer] <= ready_q[b][k] == 2'd2;
        end
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer <= '0;
          pairs <= '0;
          odd_slot <= 1'b0;
        end else begin
          if (push) begin
            write_pointer <= (write_pointer == PAIR_BITS'(PAIRS - 1)) ? '0 : write_pointer + 1'b1;
          end
          if (pop) begin
            read_pointer <= read_pointer_next;
          end
          pairs <= pop ? pairs_popped : pairs_pushed;
          if (pop) begin
            odd_slot <= 1'b0;
          end else if (take_one[b][k]) begin
            odd_slot <= 1'b1;
          end
        end
      end

      // a two-ray read needs the pointer on the even slot of a full pair
      assign ring_pairs[b][k] = pairs;
      assign ring_any[b][k] = pairs != '0;
      assign ring_two[b][k] = pairs != '0 && head_full && !odd_slot;
    end
  end

  // readable rays and idle time per kind
  logic [TOTAL_BITS-1:0] total [2];
  logic [15:0]           idle [2];
  logic [1:0]            expired_q;
  logic [1:0]            arrived;
  logic [1:0]            arrived_q [2];

  for (genvar k = 0; k < 2; k++) begin : g_kind
    logic [TOTAL_BITS-1:0] total_arrived;
    logic [TOTAL_BITS-1:0] total_less [5];

    assign arrived[k] = arriving_q[k] != 4'd0;
    assign total_arrived = total[k] + TOTAL_BITS'(arriving_q[k]);

    for (genvar n = 0; n < 5; n++) begin : g_less
      assign total_less[n] = total_arrived - TOTAL_BITS'(n);
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        total[k] <= '0;
        idle[k] <= '0;
        expired_q[k] <= 1'b0;
        arrived_q[0][k] <= 1'b0;
        arrived_q[1][k] <= 1'b0;
      end else begin
        arrived_q[0][k] <= arrived[k];
        arrived_q[1][k] <= arrived_q[0][k];
        total[k] <= total_less[taken_rays[k]];
        if (arrived[k]) begin
          idle[k] <= '0;
        end else if (idle[k] != 16'hffff) begin
          idle[k] <= idle[k] + 16'd1;
        end
        expired_q[k] <= idle[k] >= batch_idle;
      end
    end
  end

  // batch state at the request side
  logic                  batch_open_q;
  logic                  batch_kind_q;
  logic                  last_kind_q;
  logic [5:0]            batch_rays_q;
  logic [BATCH_BITS-1:0] request_batch_q;
  logic [1:0]            bank_turn_q;
  logic [2:0]            skipped_q [2];
  logic [3:0]            tickets [2];
  logic [1:0]            room_two;
  logic [1:0]            room_one;

  // kind of the next batch to open
  // A kind may open a batch once each bank pair holds DEPTH readable pairs of it, so that the batch reads both
  // pairs at once, once its rings hold PLENTY readable rays, once it has had no arrival for BATCH_IDLE cycles,
  // or once rays have waited with no batch open through BATCH_IDLE cycles that each end two cycles without an
  // arrival of either kind. That bounds the wait at light load and leaves it to depth at full load, where rays
  // arrive in at least every other cycle.
  logic [PAIR_BITS+1:0] shallow_q [2];
  logic [15:0]          held_q;
  logic                 held_long_q;
  logic [1:0] start;
  logic       previous_kind;
  logic       kind_new;
  logic       kind_now;

  assign start[0] = (total[0] >= TOTAL_BITS'(2) && (shallow_q[0] >= (PAIR_BITS+2)'(DEPTH)
                                                     || total[0] >= TOTAL_BITS'(PLENTY) || held_long_q))
                    || (total[0] != '0 && expired_q[0]);
  assign start[1] = (total[1] >= TOTAL_BITS'(2) && (shallow_q[1] >= (PAIR_BITS+2)'(DEPTH)
                                                     || total[1] >= TOTAL_BITS'(PLENTY) || held_long_q))
                    || (total[1] != '0 && expired_q[1]);
  assign previous_kind = batch_open_q ? batch_kind_q : last_kind_q;

  // The kind whose shallower bank pair holds more readable pairs goes first, then the kind with more readable
  // rays. A kind passed over for three batches goes next once its shallower pair holds DEPTH readable pairs,
  // and one passed over for seven goes next in any case, so that rays of one kind do not wait for good.
  logic [1:0] overdue;
  logic [2:0] passed_q [2];

  // cycles without a recent arrival while rays wait and no batch is open
  always_ff @(posedge core_clk) begin
    if (!rst_n || batch_open_q || (total[0] == '0 && total[1] == '0)) begin
      held_q <= '0;
      held_long_q <= 1'b0;
    end else begin
      if (arrived == '0 && arrived_q[0] == '0 && held_q != 16'hffff) begin
        held_q <= held_q + 16'd1;
      end
      held_long_q <= held_q >= batch_idle;
    end
  end

  // readable pairs of each kind in its shallower bank pair
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [PAIR_BITS+1:0] low;
      logic [PAIR_BITS+1:0] high;
      low  = (PAIR_BITS+2)'(ring_pairs[0][k]) + (PAIR_BITS+2)'(ring_pairs[1][k]);
      high = (PAIR_BITS+2)'(ring_pairs[2][k]) + (PAIR_BITS+2)'(ring_pairs[3][k]);
      if (!rst_n) begin
        shallow_q[k] <= '0;
      end else begin
        shallow_q[k] <= (high < low) ? high : low;
      end
    end
  end

  assign overdue[0] = passed_q[0] == 3'd7 || (passed_q[0] >= 3'd3 && shallow_q[0] >= (PAIR_BITS+2)'(DEPTH));
  assign overdue[1] = passed_q[1] == 3'd7 || (passed_q[1] >= 3'd3 && shallow_q[1] >= (PAIR_BITS+2)'(DEPTH));

  always_comb begin
    if (start[0] && start[1]) begin
      if (overdue[0] != overdue[1]) begin
        kind_new = overdue[1];
      end else if (shallow_q[0] != shallow_q[1]) begin
        kind_new = shallow_q[1] > shallow_q[0];
      end else if (total[0] == total[1]) begin
        kind_new = !previous_kind;
      end else begin
        kind_new = total[1] > total[0];
      end
    end else begin
      kind_new = start[1];
    end
  end

  assign kind_now = batch_open_q ? batch_kind_q : kind_new;

  // Summary registers. They load every cycle, and the copy taken at the end
  // of an odd cycle feeds the decision of the even cycle that follows. Ring
  // state changes only by arrivals in between, so the summary is at worst
  // short of rays. Pair 1 gets a copy for the open batch and one for the
  // next batch, which it opens when pair 0 fills the open one.
  logic [1:0] pair_two [2];
  logic [1:0] pair_single [2];
  logic [1:0] pair_two_bank [2];
  logic [1:0] pair_single_bank [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar k = 0; k < 2; k++) begin : g_kind
      logic [1:0] two;
      logic [1:0] single;

      assign two = {ring_two[2*p+1][k], ring_two[2*p][k]};
      assign single[0] = ring_any[2*p][k] && !ring_two[2*p][k];
      assign single[1] = ring_any[2*p+1][k] && !ring_two[2*p+1][k];

      // the banks of a pair take turns when both can give two rays
      assign pair_two[p][k] = |two;
      assign pair_single[p][k] = |single;
      assign pair_two_bank[p][k] = (two == 2'b11) ? bank_turn_q[p] : two[1];
      assign pair_single_bank[p][k] = single[1] && !single[0];
    end
  end

  // summary for pair 0, pair 1 in the open batch, and pair 1 in the next
  logic [2:0] two_q;
  logic [2:0] single_q;
  logic [2:0] two_bank_q;
  logic [2:0] single_bank_q;
  logic [1:0] force_q;
  logic       kind_now_q;
  logic       kind_new_q;
  logic       opens_q;
  logic       new_ok_q;
  logic [4:1] remaining_q;
  logic       remaining_odd_q;
  logic       low_q;
  logic [4:1] total_is_q;
  logic       expired_kind_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      two_q <= '0;
      single_q <= '0;
      two_bank_q <= '0;
      single_bank_q <= '0;
      force_q <= '0;
      kind_now_q <= 1'b0;
      kind_new_q <= 1'b0;
      opens_q <= 1'b0;
      new_ok_q <= 1'b0;
      remaining_q <= '0;
      remaining_odd_q <= 1'b0;
      low_q <= 1'b0;
      total_is_q <= '0;
      expired_kind_q <= 1'b0;
    end else begin
      two_q <= {pair_two[1][kind_new], pair_two[1][kind_now], pair_two[0][kind_now]};
      single_q <= {pair_single[1][kind_new], pair_single[1][kind_now], pair_single[0][kind_now]};
      two_bank_q <= {pair_two_bank[1][kind_new], pair_two_bank[1][kind_now], pair_two_bank[0][kind_now]};
      single_bank_q <= {pair_single_bank[1][kind_new], pair_single_bank[1][kind_now], pair_single_bank[0][kind_now]};
      force_q[0] <= skipped_q[0] == 3'd7;
      force_q[1] <= skipped_q[1] == 3'd7;
      kind_now_q <= kind_now;
      kind_new_q <= kind_new;
      opens_q <= !batch_open_q && (start[0] || start[1]);
      new_ok_q <= total[kind_new] >= TOTAL_BITS'(5);
      for (int n = 1; n <= 4; n++) begin
        remaining_q[n] <= batch_rays_q == 6'(32 - n);
      end
      remaining_odd_q <= batch_rays_q[0];
      low_q <= total[kind_now] <= TOTAL_BITS'(4);
      for (int n = 1; n <= 4; n++) begin
        total_is_q[n] <= total[kind_now] == TOTAL_BITS'(n);
      end
      expired_kind_q <= expired_q[kind_now];
    end
  end

  // Read size for one pair, as {single-ray head taken, count}. A batch needs
  // an even number of one-ray reads to end on exactly 32 rays, so with an odd
  // number of rays left a single-ray head is taken first, and a full pair is
  // split only for the very last ray. Otherwise a single-ray head waits while
  // its pair can give two rays, at most seven decisions.
  function automatic logic [2:0] read_size(input logic two, input logic single, input logic room2, input logic room1,
                                           input logic odd, input logic last_one, input logic force_single);
    logic [2:0] size;
    size = 3'b000;
    if (odd) begin
      if (single && room1) begin
        size = 3'b101;
      end else if (last_one) begin
        size = {2'b00, two && room1};
      end else if (two && room2) begin
        size = 3'b010;
      end
    end else begin
      if (force_single && single && room1) begin
        size = 3'b101;
      end else if (two && room2) begin
        size = 3'b010;
      end else if (single && room1) begin
        size = 3'b101;
      end
    end
    return size;
  endfunction

  // Decision. Lane 1 settles one cycle behind lane 0, so the rays of a
  // decision leave in the order pair 0, then pair 1, and a batch may end
  // after either. Pair 1 then opens the next batch in the same decision. Its
  // read size is formed for each outcome of pair 0 and picked late.
  logic       active0;
  logic       single0;
  logic [1:0] count0;
  logic       fills0;
  logic [2:0] size_after [3];
  logic [2:0] fills_after;
  logic [2:0] size_new;
  logic       single1;
  logic [1:0] count1;
  logic       fills1;
  logic       kind1;

  assign active0 = batch_open_q || opens_q;
  assign {single0, count0} = active0 ? read_size(two_q[0], single_q[0], room_two[0], room_one[0], remaining_odd_q,
                                                 remaining_q[1], force_q[0]) : 3'b000;
  assign fills0 = (count0 == 2'd2 && remaining_q[2]) || (count0 == 2'd1 && remaining_q[1]);

  // The idle flag in the summary is three cycles old, so arrivals since then
  // also keep the batch open.
  logic idle_enough;

  assign idle_enough = expired_kind_q && !arrived[kind_now_q] && !arrived_q[0][kind_now_q] && !arrived_q[1][kind_now_q];

  // With at most four readable rays of the batch's kind, a decision never
  // takes the final one unless that fills the batch or the batch has been
  // idle long enough to close with it. Pair 1's share of what may be taken
  // is formed for each outcome of pair 0, from the readable count alone.
  logic [2:0] cap_after [3];
  logic [2:0] rest_after;

  for (genvar n = 0; n < 3; n++) begin : g_after
    logic       last_one;
    logic       last_two;
    logic [2:0] size;
    logic       capped;

    assign last_one = remaining_q[n + 1];
    assign last_two = remaining_q[n + 2];
    assign size = read_size(two_q[1], single_q[1], room_two[1], room_one[1], remaining_odd_q ^ 1'(n % 2), last_one,
                            force_q[1]);
    assign fills_after[n] = (size[1:0] == 2'd2 && last_two) || (size[1:0] == 2'd1 && last_one);
    assign rest_after[n] = low_q && size[1:0] != 2'd0 && total_is_q[3'(n) + 3'(size[1:0])];
    assign capped = low_q && !fills_after[n] && !idle_enough;

    // at most the readable count less n and less the ray held back
    always_comb begin
      cap_after[n] = 3'd2;
      if (capped) begin
        for (int t = 1; t <= 4; t++) begin
          if (total_is_q[t]) begin
            cap_after[n] = (t - 1 - n >= 2) ? 3'd2 : (t - 1 - n >= 1) ? 3'd1 : 3'd0;
          end
        end
      end
    end

    always_comb begin
      size_after[n] = size;
      if (cap_after[n] == 3'd0) begin
        size_after[n] = 3'b000;
      end else if (cap_after[n] == 3'd1 && size[1:0] == 2'd2) begin
        size_after[n] = 3'b001;
      end
    end
  end

  assign size_new = new_ok_q ? read_size(two_q[2], single_q[2], room_two[1], room_one[1], 1'b0, 1'b0, force_q[1])
                             : 3'b000;

  always_comb begin
    if (!active0) begin
      {single1, count1} = 3'b000;
      fills1 = 1'b0;
    end else if (fills0) begin
      {single1, count1} = size_new;
      fills1 = 1'b0;
    end else begin
      {single1, count1} = size_after[count0];
      fills1 = fills_after[count0];
    end
  end

  assign kind1 = fills0 ? kind_new_q : kind_now_q;

  // pair 0 keeps the final readable ray back in the same way
  logic       hold0;
  logic       rest0;
  logic       closes_idle0;
  logic       closes_idle1;
  logic [1:0] final0;
  logic [1:0] final1;
  logic       closes0;
  logic       closes1;
  logic       opens0;
  logic       opens1;
  logic       bank0;
  logic       bank1;

  assign hold0 = low_q && !fills0 && !idle_enough &&
                 ((total_is_q[1] && count0 != 2'd0) || (total_is_q[2] && count0 == 2'd2));
  assign rest0 = low_q && count0 != 2'd0 && total_is_q[3'(count0)];
  assign closes_idle0 = idle_enough && !fills0 && count1 == 2'd0 && rest0;
  assign closes_idle1 = idle_enough && !fills0 && !fills1 && count1 != 2'd0 && rest_after[count0];

  always_comb begin
    final0 = count0;
    final1 = count1;
    if (hold0) begin
      final0 = count0 - 2'd1;
    end
    if (!decide) begin
      final0 = 2'd0;
      final1 = 2'd0;
    end
  end

  assign closes0 = decide && (fills0 || closes_idle0);
  assign closes1 = decide && (fills1 || closes_idle1);
  assign opens0 = !batch_open_q && final0 != 2'd0;
  assign opens1 = final1 != 2'd0 && (fills0 || (!batch_open_q && final0 == 2'd0));

  logic opened_kind;

  assign opened_kind = opens0 ? kind_now_q : kind1;

  assign bank0 = single0 ? single_bank_q[0] : two_bank_q[0];
  assign bank1 = fills0 ? (single1 ? single_bank_q[2] : two_bank_q[2]) : (single1 ? single_bank_q[1] : two_bank_q[1]);

  // ring updates
  logic [1:0] final_count [2];
  logic [1:0] final_bank;
  logic [1:0] final_kind;
  logic [1:0] final_single;
  logic [1:0] skipped_single;

  assign final_count[0] = final0;
  assign final_count[1] = final1;
  assign final_bank = {bank1, bank0};
  assign final_kind = {kind1, kind_now_q};
  assign final_single = {single1, single0};
  assign skipped_single = {fills0 ? single_q[2] : single_q[1], single_q[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        take_one[b][k] = final_count[b/2] == 2'd1 && final_bank[b/2] == 1'(b % 2) && final_kind[b/2] == 1'(k);
        take_two[b][k] = final_count[b/2] == 2'd2 && final_bank[b/2] == 1'(b % 2) && final_kind[b/2] == 1'(k);
      end
    end
    for (int k = 0; k < 2; k++) begin
      taken_rays[k] = (kind_now_q == 1'(k) ? 3'(final0) : 3'd0) + (kind1 == 1'(k) ? 3'(final1) : 3'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      batch_open_q <= 1'b0;
      batch_kind_q <= 1'b0;
      last_kind_q <= 1'b1;
      batch_rays_q <= '0;
      request_batch_q <= '0;
      bank_turn_q <= '0;
      skipped_q[0] <= '0;
      skipped_q[1] <= '0;
      passed_q[0] <= '0;
      passed_q[1] <= '0;
    end else if (decide) begin
      if (closes0) begin
        last_kind_q <= kind_now_q;
        request_batch_q <= request_batch_q + 1'b1;
        batch_open_q <= final1 != 2'd0;
        batch_kind_q <= kind1;
        batch_rays_q <= 6'(final1);
      end else if (closes1) begin
        last_kind_q <= kind_now_q;
        request_batch_q <= request_batch_q + 1'b1;
        batch_open_q <= 1'b0;
        batch_rays_q <= '0;
      end else if (final0 != 2'd0 || final1 != 2'd0) begin
        batch_open_q <= 1'b1;
        batch_kind_q <= kind_now_q;
        batch_rays_q <= batch_rays_q + 6'(final0) + 6'(final1);
      end
      if (opens0 || opens1) begin
        passed_q[opened_kind] <= '0;
        if (total[!opened_kind] != '0 && passed_q[!opened_kind] != 3'd7) begin
          passed_q[!opened_kind] <= passed_q[!opened_kind] + 3'd1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (final_count[p] == 2'd2 && final_bank[p] == bank_turn_q[p]) begin
          bank_turn_q[p] <= !bank_turn_q[p];
        end
        if (final_single[p] && final_count[p] != 2'd0) begin
          skipped_q[p] <= '0;
        end else if (final_count[p] == 2'd2 && skipped_single[p] && skipped_q[p] != 3'd7) begin
          skipped_q[p] <= skipped_q[p] + 3'd1;
        end
      end
    end
  end

  // read request registers
  logic [3:0] request_valid_q;
  logic [3:0] request_kind_q;
  logic [3:0] request_two_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      request_kind_q <= '0;
      request_two_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        request_valid_q[b] <= final_count[b/2] != 2'd0 && final_bank[b/2] == 1'(b % 2);
        request_kind_q[b] <= final_count[b/2] != 2'd0 && final_bank[b/2] == 1'(b % 2) && final_kind[b/2];
        request_two_q[b] <= final_count[b/2] == 2'd2 && final_bank[b/2] == 1'(b % 2);
      end
    end
  end

  assign bank_rd_req_valid = request_valid_q;
  assign bank_rd_req_kind = request_kind_q;
  assign bank_rd_req_count = request_two_q;

  // first and last flags of the requested rays
  logic [1:0] ticket_first [2];
  logic [1:0] ticket_last [2];

  assign ticket_first[0] = {1'b0, opens0};
  assign ticket_first[1] = {1'b0, opens1};
  assign ticket_last[0] = {closes0, closes0 && final0 == 2'd1};
  assign ticket_last[1] = {closes1, closes1 && final1 == 2'd1};

  // Tickets are taken one cycle after the decision, off its registered copy,
  // to keep the late counts of the decision away from the ticket array.
  logic [1:0]            grant_count_q [2];
  logic [1:0]            grant_first_q [2];
  logic [1:0]            grant_last_q [2];
  logic [BATCH_BITS-1:0] grant_batch_q [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_count_q[0] <= '0;
      grant_count_q[1] <= '0;
    end else begin
      grant_count_q[0] <= final0;
      grant_count_q[1] <= final1;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_first_q[0] <= ticket_first[0];
    grant_first_q[1] <= ticket_first[1];
    grant_last_q[0] <= ticket_last[0];
    grant_last_q[1] <= ticket_last[1];
    grant_batch_q[0] <= request_batch_q;
    grant_batch_q[1] <= closes0 ? request_batch_q + 1'b1 : request_batch_q;
  end
  // lanes
  logic [1:0]            out_valid;
  logic [1:0]            out_first;
  logic [1:0]            out_last;
  logic [1:0]            out_current;
  logic [1:0]            out_next;
  (* keep *) logic [1:0] transfer;
  logic [BATCH_BITS-1:0] current_q;
  logic                  first_done_q;

  // lane flags for the next cycle, indexed by {batches done, own transfer}
  logic [5:0]            current_after [2];
  logic [5:0]            next_after [2];
  logic [5:0]            holds_after [2];
  logic [1:0]            first_after [2];
  logic [1:0]            last_after [2];

  // the same per pair of transfers, with the batch then leaving
  (* keep *) logic [1:0]            lane_current_after [4];
  (* keep *) logic [1:0]            lane_next_after [4];
  (* keep *) logic [BATCH_BITS-1:0] batch_after [4];

  for (genvar p = 0; p < 2; p++) begin : g_lane
    // return bus register
    logic                   bus_valid;
    logic                   bus_gated_clk;
    logic                   bus_valid_q;
    logic [ENTRY_WIDTH-1:0] bus_q;

    assign bus_valid = bank_rd_valid[2*p] || bank_rd_valid[2*p+1];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bus_valid_q <= 1'b0;
      end else begin
        bus_valid_q <= bus_valid;
      end
    end

    rqb_clock_gate u_bus_gate (
      .clk         (core_clk),
      .enable      (bus_valid),
      .test_enable (scan_mode),
      .gated_clk   (bus_gated_clk)
    );

    // Idle read ports drive zeros, so the two banks of a pair share the bus by OR.
    always_ff @(posedge bus_gated_clk) begin
      bus_q <= {bank_rd_valid[2*p+1],
                bank_rd_kind[2*p] | bank_rd_kind[2*p+1],
                bank_rd_slot[2*p*IDX +: IDX] | bank_rd_slot[(2*p+1)*IDX +: IDX],
                bank_rd_ray[2*p*256 +: 256] | bank_rd_ray[(2*p+1)*256 +: 256]};
    end

    // tickets in request order, data in the same order
    logic [BATCH_BITS-1:0]  ticket_batch [BUFFER];
    logic [BUFFER-1:0]      ticket_is_first;
    logic [BUFFER-1:0]      ticket_is_last;
    logic [7:0]             ticket_age [BUFFER];
    logic [BUFFER-1:0]      landed;
    logic [ENTRY_WIDTH-1:0] entry [BUFFER];
    logic [2:0]             allocate_pointer;
    logic [2:0]             arrive_pointer;
    logic [2:0]             head_pointer;
    logic [BUFFER-1:0]      head_select;
    logic [BUFFER-1:0]      head_landed;
    logic [3:0]             count;
    logic                   room_two_q;
    logic                   room_one_q;
    logic [3:0]             count_kept [3];
    logic [3:0]             count_moved [3];
    logic                   available;
    logic                   load;
    logic                   bypass;
    logic [ENTRY_WIDTH-1:0] head_entry;
    logic                   out_valid_q;
    logic [RAY_WIDTH-1:0]   out_data_q;
    logic [BATCH_BITS-1:0]  out_batch_q;
    logic                   out_gated_clk;
    logic                   latency_valid_q;
    logic [1:0]             latency_bank_q;
    logic [7:0]             latency_cycles_q;

    for (genvar n = 0; n < 3; n++) begin : g_count
      assign count_kept[n] = count + 4'(n);
      assign count_moved[n] = count + 4'(n) - 4'd1;
    end

    assign bypass = !landed[head_pointer];
    assign available = count != 4'd0 && (landed[head_pointer] || (bus_valid_q && arrive_pointer == head_pointer));

    // The wide entry select runs off a one-hot copy of the head pointer, so
    // that its fanout stays off the pointer behind the transfer decision.
    assign head_landed = head_select & landed;

    always_comb begin
      head_entry = (head_landed == '0) ? bus_q : '0;
      for (int e = 0; e < BUFFER; e++) begin
        if (head_landed[e]) begin
          head_entry = head_entry | entry[e];
        end
      end
    end

    // Lane state for either outcome of the transfer. The ready inputs arrive
    // late in the cycle, so the transfer only picks between the two. The
    // outcomes are kept as nets to stop synthesis from folding the ready
    // inputs back into the decode.
    (* keep *) logic [1:0]        load_if;
    (* keep *) logic [2:0]        head_pointer_if [2];
    (* keep *) logic [BUFFER-1:0] head_select_if [2];
    (* keep *) logic [3:0]        count_if [2];
    (* keep *) logic [1:0]        room_two_if;
    (* keep *) logic [1:0]        room_one_if;
    (* keep *) logic [BUFFER-1:0] landed_if [2];
    (* keep *) logic [1:0]        out_valid_if;

    for (genvar t = 0; t < 2; t++) begin : g_outcome
      assign load_if[t] = available && (!out_valid_q || t == 1);
      assign head_pointer_if[t] = head_pointer + 3'(load_if[t]);
      assign head_select_if[t] = load_if[t] ? {head_select[BUFFER-2:0], head_select[BUFFER-1]} : head_select;
      assign count_if[t] = load_if[t] ? count_moved[grant_count_q[p]] : count_kept[grant_count_q[p]];
      assign room_two_if[t] = count_if[t] <= 4'(BUFFER - 2);
      assign room_one_if[t] = count_if[t] <= 4'(BUFFER - 1);
      assign out_valid_if[t] = load_if[t] || (out_valid_q && t == 0);

      for (genvar e = 0; e < BUFFER; e++) begin : g_landed
        always_comb begin
          landed_if[t][e] = landed[e];
          if (bus_valid_q && arrive_pointer == 3'(e) && !(load_if[t] && bypass)) begin
            landed_if[t][e] = 1'b1;
          end else if (load_if[t] && head_pointer == 3'(e)) begin
            landed_if[t][e] = 1'b0;
          end
        end
      end
    end

    assign load = load_if[transfer[p]];

    always_ff @(posedge core_clk) begin
      for (int e = 0; e < BUFFER; e++) begin
        if (grant_count_q[p] != 2'd0 && allocate_pointer == 3'(e)) begin
          ticket_batch[e] <= grant_batch_q[p];
          ticket_is_first[e] <= grant_first_q[p][0];
          ticket_is_last[e] <= grant_last_q[p][0];
        end else if (grant_count_q[p] == 2'd2 && 3'(allocate_pointer + 3'd1) == 3'(e)) begin
          ticket_batch[e] <= grant_batch_q[p];
          ticket_is_first[e] <= grant_first_q[p][1];
          ticket_is_last[e] <= grant_last_q[p][1];
        end
      end
    end

    // ages count edges since the request register was loaded
    always_ff @(posedge core_clk) begin
      for (int e = 0; e < BUFFER; e++) begin
        if ((grant_count_q[p] != 2'd0 && allocate_pointer == 3'(e)) ||
            (grant_count_q[p] == 2'd2 && 3'(allocate_pointer + 3'd1) == 3'(e))) begin
          ticket_age[e] <= 8'd1;
        end else if (ticket_age[e] != 8'hff) begin
          ticket_age[e] <= ticket_age[e] + 8'd1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        allocate_pointer <= '0;
        arrive_pointer <= '0;
        head_pointer <= '0;
        head_select <= BUFFER'(1);
        count <= '0;
        room_two_q <= 1'b1;
        room_one_q <= 1'b1;
        landed <= '0;
        out_valid_q <= 1'b0;
      end else begin
        allocate_pointer <= allocate_pointer + 3'(grant_count_q[p]);
        arrive_pointer <= arrive_pointer + 3'(bus_valid_q);
        head_pointer <= head_pointer_if[transfer[p]];
        head_select <= head_select_if[transfer[p]];
        count <= count_if[transfer[p]];
        room_two_q <= room_two_if[transfer[p]];
        room_one_q <= room_one_if[transfer[p]];
        landed <= landed_if[transfer[p]];
        out_valid_q <= out_valid_if[transfer[p]];
      end
    end

    for (genvar e = 0; e < BUFFER; e++) begin : g_entry
      logic                   gated_clk;
      logic [ENTRY_WIDTH-1:0] entry_q;

      rqb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (bus_valid_q && arrive_pointer == 3'(e)),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q <= bus_q;
      end

      assign entry[e] = entry_q;
    end

    // lane output register
    rqb_clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_mode),
      .gated_clk   (out_gated_clk)
    );

    always_ff @(posedge out_gated_clk) begin
      out_data_q <= {ticket_is_last[head_pointer],
                     ticket_is_first[head_pointer],
                     1'(p),
                     head_entry};
      out_batch_q <= ticket_batch[head_pointer];
    end

    // latency monitor
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        latency_valid_q <= 1'b0;
      end else begin
        latency_valid_q <= load;
      end
    end

    always_ff @(posedge core_clk) begin
      latency_bank_q <= {1'(p), head_entry[ENTRY_WIDTH-1]};
      latency_cycles_q <= (ticket_age[head_pointer] == 8'hff) ? 8'hff : ticket_age[head_pointer] + 8'd1;
    end

    assign latency_valid[p] = latency_valid_q;
    assign latency_bank[p*2 +: 2] = latency_bank_q;
    assign latency_cycles[p*8 +: 8] = latency_cycles_q;

    assign out_valid[p] = out_valid_q;
    assign out_first[p] = out_data_q[RAY_WIDTH-2];
    assign out_last[p] = out_data_q[RAY_WIDTH-1];

    // Position of the lane's rays against the batch now leaving, for every
    // outcome of this cycle. The oldest ray of the lane that has not
    // transferred sits in the output register, at the head, or is granted.
    logic                  out_current_q;
    logic                  out_next_q;
    logic [BATCH_BITS-1:0] head_batch;
    logic [3:0]            head_is;
    logic [3:0]            out_is;
    logic [2:0]            grant_is;

    assign head_batch = ticket_batch[head_pointer];

    for (genvar n = 0; n < 4; n++) begin : g_is
      assign head_is[n] = head_batch == BATCH_BITS'(current_q + n);
      assign out_is[n] = out_batch_q == BATCH_BITS'(current_q + n);
    end

    assign grant_is[0] = grant_count_q[p] != 2'd0 && grant_batch_q[p] == current_q;
    assign grant_is[1] = grant_count_q[p] != 2'd0 && grant_batch_q[p] == BATCH_BITS'(current_q + 1'b1);
    assign grant_is[2] = grant_count_q[p] != 2'd0 && grant_batch_q[p] == BATCH_BITS'(current_q + 2'd2);

    for (genvar t = 0; t < 2; t++) begin : g_position
      logic keep;
      logic remain;

      assign keep = out_valid_q && t == 0;
      assign remain = load_if[t] ? count > 4'd1 : count != 4'd0;
      assign first_after[p][t] = load_if[t] ? ticket_is_first[head_pointer] : out_first[p];
      assign last_after[p][t] = load_if[t] ? ticket_is_last[head_pointer] : out_last[p];

      for (genvar d = 0; d < 3; d++) begin : g_done
        always_comb begin
          if (load_if[t]) begin
            current_after[p][2*d+t] = head_is[d];
            next_after[p][2*d+t] = head_is[d+1];
            holds_after[p][2*d+t] = head_is[d];
          end else if (keep) begin
            current_after[p][2*d+t] = out_is[d];
            next_after[p][2*d+t] = out_is[d+1];
            holds_after[p][2*d+t] = out_is[d];
          end else begin
            current_after[p][2*d+t] = 1'b0;
            next_after[p][2*d+t] = 1'b0;
            holds_after[p][2*d+t] = remain ? head_is[d] : grant_is[d];
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        out_current_q <= 1'b0;
        out_next_q <= 1'b0;
      end else begin
        out_current_q <= lane_current_after[transfer][p];
        out_next_q <= lane_next_after[transfer][p];
      end
    end

    assign out_current[p] = out_current_q;
    assign out_next[p] = out_next_q;
    assign trv_ray_data[p*RAY_WIDTH +: RAY_WIDTH] = out_data_q;
    assign tickets[p] = count;

    // Room for the next decision, from the ticket count that it will see.
    // The lane that trails by a cycle at full load holds one ray more than
    // the other, so a count from an earlier cycle would skip its requests.
    assign room_two[p] = room_two_q;
    assign room_one[p] = room_one_q;
  end

  // classes of the rays in the output registers
  logic [1:0] opens;
  logic [1:0] opens_next;
  logic [1:0] ends_current;
  logic [1:0] ends_next;

  for (genvar p = 0; p < 2; p++) begin : g_class
    assign opens[p] = out_current[p] && out_first[p];
    assign opens_next[p] = out_next[p] && out_first[p];
    assign ends_current[p] = out_current[p] && out_last[p];
    assign ends_next[p] = opens_next[p] && out_last[p];
  end

  // Lane ordering. A lane's valid is a registered term, or a second
  // registered term with the other lane's ready, so the ready inputs pass a
  // single gate on their way out and the valid-ready logic has no loop even
  // in structure. Both terms are formed a cycle ahead for each pair of
  // transfers, from the flags the lanes will hold after them. The terms and
  // their outcomes are kept as nets, so that synthesis leaves the ready
  // inputs at the end of the logic.
  (* keep *) logic [1:0] go_q;
  (* keep *) logic [1:0] go_with_ready_q;
  (* keep *) logic [1:0] go_after [4];
  (* keep *) logic [1:0] go_with_ready_after [4];
  (* keep *) logic [3:0] first_done_after;

  for (genvar c = 0; c < 4; c++) begin : g_outcome
    localparam bit T0 = 1'(c % 2);
    localparam bit T1 = 1'(c / 2);
    logic       done;
    logic       done_two;
    logic [1:0] advance;
    logic [1:0] current;
    logic [1:0] next;
    logic [1:0] first;
    logic [1:0] last;
    logic [1:0] holds;
    logic [1:0] starts;
    logic [1:0] middle;
    logic [1:0] closes;
    logic [1:0] starts_next;

    // A one-ray batch that joins the last ray of the batch before it ends a
    // second batch in the same cycle.
    assign done = (T0 && ends_current[0]) || (T1 && ends_current[1]);
    assign done_two = done && ((T0 && ends_next[0]) || (T1 && ends_next[1]));
    assign advance = {done_two, done && !done_two};
    assign batch_after[c] = current_q + BATCH_BITS'(advance);

    always_comb begin
      if (done_two) begin
        first_done_after[c] = 1'b0;
      end else if (done) begin
        first_done_after[c] = (T0 && opens_next[0]) || (T1 && opens_next[1]);
      end else begin
        first_done_after[c] = first_done_q || (T0 && opens[0]) || (T1 && opens[1]);
      end
    end

    assign current[0] = current_after[0][{advance, T0}];
    assign current[1] = current_after[1][{advance, T1}];
    assign next[0] = next_after[0][{advance, T0}];
    assign next[1] = next_after[1][{advance, T1}];
    assign holds[0] = holds_after[0][{advance, T0}];
    assign holds[1] = holds_after[1][{advance, T1}];
    assign first[0] = first_after[0][T0];
    assign first[1] = first_after[1][T1];
    assign last[0] = last_after[0][T0];
    assign last[1] = last_after[1][T1];
    assign lane_current_after[c] = current;
    assign lane_next_after[c] = next;

    for (genvar p = 0; p < 2; p++) begin : g_side
      localparam int O = 1 - p;

      assign starts[p] = current[p] && first[p];
      assign middle[p] = current[p] && !first[p] && !last[p];
      assign closes[p] = current[p] && !first[p] && last[p];
      assign starts_next[p] = next[p] && first[p];

      // The last ray waits until the other lane holds nothing else of its
      // batch. It never shares a cycle with another ray of the batch, so at
      // full load the lanes settle one cycle apart and the last ray of lane 1
      // meets the first ray of the next batch on lane 0.
      assign go_after[c][p] = starts[p] || (middle[p] && first_done_after[c]) || (closes[p] && !holds[O]);

      // a middle ray may join the first ray of its batch, and the first ray
      // of the next batch may join the last ray of this one
      assign go_with_ready_after[c][p] = (middle[p] && starts[O]) ||
                                         (starts_next[p] && ((closes[O] && !holds[p]) || (starts[O] && last[O])));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      go_q <= '0;
      go_with_ready_q <= '0;
      first_done_q <= 1'b0;
      current_q <= '0;
    end else begin
      go_q <= go_after[transfer];
      go_with_ready_q <= go_with_ready_after[transfer];
      first_done_q <= first_done_after[transfer];
      current_q <= batch_after[transfer];
    end
  end

  assign trv_ray_valid[0] = go_q[0] || (go_with_ready_q[0] && trv_ray_ready[1]);
  assign trv_ray_valid[1] = go_q[1] || (go_with_ready_q[1] && trv_ray_ready[0]);
  assign transfer = trv_ray_valid & trv_ray_ready;

  // Batch count. Two batches can end in one cycle, so the second is
  // reported in a later cycle.
  logic       batch_ended;
  logic       batch_ended_two;
  logic [4:0] batches_owed_q;

  assign batch_ended = (transfer[0] && ends_current[0]) || (transfer[1] && ends_current[1]);
  assign batch_ended_two = batch_ended && ((transfer[0] && ends_next[0]) || (transfer[1] && ends_next[1]));
  assign batch_done = batch_ended || batches_owed_q != 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      batches_owed_q <= '0;
    end else if (batch_ended_two) begin
      batches_owed_q <= batches_owed_q + 5'd1;
    end else if (!batch_ended && batches_owed_q != 5'd0) begin
      batches_owed_q <= batches_owed_q - 5'd1;
    end
  end

  // Single-ray pairs per kind in the rings. A one-ray read either takes such
  // a pair or leaves one behind, and a padded pair adds one, so the parity
  // follows from those events alone.
  logic [1:0] singles_odd_q;
  logic [1:0] padded_odd;
  logic [1:0] one_read_odd;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      padded_odd[k] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        padded_odd[k] = padded_odd[k] ^ (ready_q[b][k] == 2'd1);
      end
      one_read_odd[k] = (final0 == 2'd1 && kind_now_q == 1'(k)) ^ (final1 == 2'd1 && kind1 == 1'(k));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      singles_odd_q <= '0;
    end else begin
      singles_odd_q <= singles_odd_q ^ padded_odd ^ one_read_odd;
    end
  end

  // Pads are asked for when a lane is about to run dry and the open batch
  // has nothing left to request, or, with no batch open, nothing of either
  // kind is readable.
  //
  // A kind with an odd number of single-ray pairs cannot be read in full
  // batches without splitting a pair in every batch of that kind. At full
  // load one pad of that kind is asked for, outside its batches, and then
  // none for 15 cycles, which covers the pad's way back as a ready count.
  logic [1:0] pad_request_q;
  logic [1:0] lane_low;
  logic       nothing_readable;
  logic [1:0] starved;
  logic [1:0] parity_pad;
  logic [3:0] parity_wait_q [2];

  assign nothing_readable = total[0] == '0 && total[1] == '0;

  assign lane_low[0] = 4'(tickets[0]) + 4'(out_valid[0]) < 4'd4;
  assign lane_low[1] = 4'(tickets[1]) + 4'(out_valid[1]) < 4'd4;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      starved[k] = |lane_low && (batch_open_q ? batch_kind_q == 1'(k) && total[k] <= TOTAL_BITS'(1) : nothing_readable);
      parity_pad[k] = singles_odd_q[k] && total[k] >= TOTAL_BITS'(64) && parity_wait_q[k] == 4'd0 &&
                      !(batch_open_q && batch_kind_q == 1'(k));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pad_request_q <= '0;
      parity_wait_q[0] <= '0;
      parity_wait_q[1] <= '0;
    end else begin
      pad_request_q <= starved | parity_pad;
      for (int k = 0; k < 2; k++) begin
        if (parity_pad[k]) begin
          parity_wait_q[k] <= 4'd15;
        end else if (parity_wait_q[k] != 4'd0) begin
          parity_wait_q[k] <= parity_wait_q[k] - 4'd1;
        end
      end
    end
  end

  assign pad_request = pad_request_q;

endmodule
