module rqb_crossbar #(
  parameter  int SLOTS = 128,
  localparam int IDX   = $clog2(SLOTS)
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [3:0]       head_valid,
  input  logic [4*290-1:0] head_data,
  output logic [3:0]       head_pop,
  input  logic [4*2-1:0]   bank_credit_valid,
  output logic [3:0]       bank_wr_valid,
  output logic [3:0]       bank_wr_pad,
  output logic [3:0]       bank_wr_kind,
  output logic [4*IDX-1:0] bank_wr_slot,
  output logic [4*256-1:0] bank_wr_ray,
  output logic [3:0]       assign_valid,
  output logic [3:0]       assign_kind,
  output logic [4*IDX-1:0] assign_index,
  output logic [4*24-1:0]  assign_raddr,
  input  logic [1:0]       pad_request,
  input  logic             early_pad_enable,
  input  logic [15:0]      pad_timeout
);

  localparam int FREE   = $clog2(SLOTS + 1);
  localparam int FIGURE = FREE + 2;
  localparam int GAP    = FIGURE + 2;
  localparam int STEPS  = FIGURE - 4;
  localparam int WARP_RAYS = 32;

  // query fields
  logic [255:0] head_ray   [4];
  logic [3:0]   head_kind;
  logic [23:0]  head_raddr [4];
  logic [7:0]   head_warp  [4];
  logic [3:0]   head_last;

  for (genvar q = 0; q < 4; q++) begin : g_fields
    assign head_ray[q]   = head_data[q*290 +: 256];
    assign head_kind[q]  = head_data[q*290 + 256];
    assign head_raddr[q] = head_data[q*290 + 257 +: 24];
    assign head_warp[q]  = head_data[q*290 + 281 +: 8];
    assign head_last[q]  = head_data[q*290 + 289];
  end

  // ring state per bank and kind
  logic [1:0]      credit_in   [4];
  logic [IDX-1:0]  tail        [4][2];
  logic [FREE-1:0] free_slots  [4][2];
  logic [1:0]      has_free    [4];
  logic [15:0]     pad_wait    [4][2];
  logic [1:0]      due_next    [4];

  // open warps per quadrant
  // A closed warp has no bank bit set.
  logic [3:0]      warp_open;
  logic [3:0]      warp_bank   [4];
  logic [7:0]      warp_id     [4];
  logic [5:0]      warp_left   [4];
  logic [3:0]      warp_kind;

  // pads
  logic [1:0]      pad_ready   [4];
  logic [1:0]      room_idle   [4];
  logic [1:0]      room_used   [4];
  logic [3:0]      pad_go;
  logic [3:0]      pad_kind;
  logic [3:0]      pad_write;
  logic [3:0]      pad_kept;
  logic [1:0]      ray_room    [4];

  // arbitration
  logic [1:0]      write_kind  [4];
  logic [3:0]      request     [3][4];
  logic [3:0]      grant       [4];
  logic            pairing;
  logic            same_kind;
  logic [3:0]      eligible    [4];
  logic [3:0]      warp_match;
  logic [3:0]      ray_kind;
  logic [1:0]      ring_write  [4];

  // steering
  logic [3:0]      starts;
  logic [3:0]      admitted;
  logic [3:0]      ray_fits;
  logic [3:0]      lead;
  logic [3:0]      follow;
  logic [3:0]      lead_turn;
  logic [3:0]      follow_turn;
  logic [3:0]      paired_same;
  logic [3:0]      paired_other;
  logic [3:0]      open_next;
  logic [3:0]      choice      [2][3];
  logic            lists_clash;
  logic [3:0]      route_alone  [4][2];
  logic [3:0]      route_paired [4][2];
  logic [3:0]      route_other [4][2];
  logic [3:0]      chosen      [4];
  logic [3:0]      chosen_once;
  logic [3:0]      counted_last;
  logic [FREE-1:0] ring_free   [4][2];
  logic [7:0]      reserved_sum [4];
  logic [7:0]      reserved    [4];
  logic signed [FIGURE-1:0] base [2][4];
  logic signed [FIGURE-1:0] figure [2][4];
  logic signed [STEPS-1:0] steps [2][2];
  logic signed [GAP-1:0] pair_gap [2];
  logic [1:0]      kind_chosen [2][2];
  logic [1:0]      kind_counted [2][2];
  logic [7:0]      kind_reserved_sum [2][2];
  logic [7:0]      kind_reserved [2][2];
  logic [3:0]      busy;
  logic [3:0]      bank_free   [2];
  logic [3:0]      choice_next [2][3];

  // bank credit input register
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        credit_in[b] <= '0;
      end else begin
        credit_in[b] <= bank_credit_valid[b*2 +: 2];
      end
    end
  end

  // requests and rotating grant per bank
  // Free slots are decided a cycle ahead, so a request only reads registered room per bank. The follow
  // quadrant's start is paired when the lead's warp starts in the same cycle, with a warp of the same kind or
  // with the same first choice. Requests and grants are formed for the three cases from registered routes,
  // which differ only for the follow quadrant, and the pairing selects the grants last, off the request path.
  always_comb begin
    logic lead_valid;
    logic lead_kind;
    logic follow_kind;
    lead_valid    = (lead_turn & head_valid) != '0;
    lead_kind     = (lead_turn & head_kind) != '0;
    follow_kind   = (follow_turn & head_kind) != '0;
    same_kind     = lead_kind == follow_kind;
    pairing       = lead_valid && (same_kind || lists_clash);
    paired_same   = follow_turn & {4{lead_valid && same_kind}};
    paired_other  = follow_turn & {4{lead_valid && !same_kind && lists_clash}};
    for (int q = 0; q < 4; q++) begin
      warp_match[q]      = (head_warp[q] == warp_id[q]);
      ray_fits[q]        = warp_match[q] || !warp_open[q];
      write_kind[q][0]   = ray_fits[q] && !head_kind[q];
      write_kind[q][1]   = ray_fits[q] && head_kind[q];
    end
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 4; q++) begin
        request[0][b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route_alone[q][1][b]
                                                          : ray_room[b][0] && route_alone[q][0][b]);
        request[1][b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route_paired[q][1][b]
                                                          : ray_room[b][0] && route_paired[q][0][b]);
        request[2][b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route_other[q][1][b]
                                                          : ray_room[b][0] && route_other[q][0][b]);
      end
    end
  end

  function automatic logic [3:0] below(input logic [2:0] bits);
    return {bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] masked [3];
      logic [3:0] granted [3];
      for (int m = 0; m < 3; m++) begin
        masked[m]  = request[m][b] & eligible[b];
        granted[m] = (masked[m] & ~below(masked[m][2:0]))
                     | (request[m][b] & ~below(request[m][b][2:0]) & {4{masked[m] == '0}});
      end
      grant[b] = pairing ? (same_kind ? granted[1] : granted[2]) : granted[0];
    end
  end

  // The warp id check stays off the request path. A head whose warp changed without a last ray loses its
  // grant here and starts its warp from a later cycle, which costs its bank one cycle.
  // A pad goes only in a cycle in which its bank takes no ray. A pad held back by a ray of the other kind
  // is kept for the next cycle, and one held back by a ray of its own kind is no longer needed.
  always_comb begin
    head_pop = '0;
    for (int b = 0; b < 4; b++) begin
      head_pop     = head_pop | (grant[b] & ray_fits);
      ray_kind[b]  = |(grant[b] & head_kind);
      pad_write[b] = pad_go[b] && ((grant[b] & ray_fits) == '0);
      pad_kept[b]  = pad_go[b] && ((grant[b] & ray_fits) != '0) && (ray_kind[b] != pad_kind[b]);
      for (int k = 0; k < 2; k++) begin
        ring_write[b][k] = (pad_write[b] && (pad_kind[b] == 1'(k))) || (|(grant[b] & {write_kind[3][k],
                           write_kind[2][k], write_kind[1][k], write_kind[0][k]}));
      end
    end
  end

  // ring tails, free slots and pad timers
  for (genvar b = 0; b < 4; b++) begin : g_ring
    for (genvar k = 0; k < 2; k++) begin : g_kind
      logic [IDX-1:0] tail_step;

      assign tail_step       = (tail[b][k] == IDX'(SLOTS - 1)) ? '0 : tail[b][k] + 1'b1;
      assign due_next[b][k]  = tail[b][k][0] && ({1'b0, pad_wait[b][k]} + 17'd1 >= {1'b0, pad_timeout});

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          tail[b][k]       <= '0;
          free_slots[b][k] <= '0;
          has_free[b][k]   <= 1'b0;
          pad_wait[b][k]   <= '0;
        end else begin
          if (ring_write[b][k]) begin
            tail[b][k] <= tail_step;
          end
          case ({credit_in[b][k], ring_write[b][k]})
            2'b01:   free_slots[b][k] <= free_slots[b][k] - 1'b1;
            2'b10:   free_slots[b][k] <= free_slots[b][k] + FREE'(2);
            2'b11:   free_slots[b][k] <= free_slots[b][k] + 1'b1;
            default: free_slots[b][k] <= free_slots[b][k];
          endcase
          has_free[b][k] <= ring_write[b][k] ? room_used[b][k] : room_idle[b][k];
          if (!tail[b][k][0]) begin
            pad_wait[b][k] <= '0;
          end else if (pad_wait[b][k] != '1) begin
            pad_wait[b][k] <= pad_wait[b][k] + 1'b1;
          end
        end
      end
    end
  end

  // An early pad completes one open pair a cycle, in the lowest bank with an open pair of the kind, so that
  // the batch former can ask for exactly one.
  logic [3:0] early_pick [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        early_pick[k][b] = early_pad_enable && pad_request[k] && tail[b][k][0];
        for (int c = 0; c < b; c++) begin
          early_pick[k][b] = early_pick[k][b] && !tail[c][k][0];
        end
      end
    end
  end

  // pads and room for the next cycle
  // Kind 0 goes ahead of kind 1 when both pads are due. The outcome is prepared for each of the three write
  // cases, so the late write only selects it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        pad_ready[b][k] = due_next[b][k] || early_pick[k][b];
        room_idle[b][k] = credit_in[b][k] || has_free[b][k];
        room_used[b][k] = credit_in[b][k] || (free_slots[b][k] > FREE'(1));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        pad_go[b]   <= 1'b0;
        pad_kind[b] <= 1'b0;
        ray_room[b] <= '0;
      end else if (ring_write[b][0]) begin
        pad_go[b]   <= pad_ready[b][1] || (pad_kept[b] && pad_kind[b]);
        pad_kind[b] <= 1'b1;
        ray_room[b] <= {room_idle[b][1], room_used[b][0]};
      end else if (ring_write[b][1]) begin
        pad_go[b]   <= pad_ready[b][0] || (pad_kept[b] && !pad_kind[b]);
        pad_kind[b] <= 1'b0;
        ray_room[b] <= {room_used[b][1], room_idle[b][0]};
      end else begin
        pad_go[b]   <= pad_ready[b][0] || pad_ready[b][1];
        pad_kind[b] <= !pad_ready[b][0];
        ray_room[b] <= room_idle[b];
      end
    end
  end

  // rotating priority per bank
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        eligible[b] <= '1;
      end else if (grant[b] != '0) begin
        eligible[b] <= below(grant[b][2:0]);
      end
    end
  end

  // bank write registers
  for (genvar b = 0; b < 4; b++) begin : g_write
    logic           data_clk;
    logic [255:0]   ray_select;
    logic [23:0]    raddr_select;
    logic           wr_valid;
    logic           wr_pad;
    logic           wr_kind;
    logic [IDX-1:0] wr_slot;
    logic [255:0]   wr_ray;
    logic [23:0]    wr_raddr;

    always_comb begin
      ray_select   = '0;
      raddr_select = '0;
      for (int q = 0; q < 4; q++) begin
        ray_select   = ray_select | ({256{grant[b][q]}} & head_ray[q]);
        raddr_select = raddr_select | ({24{grant[b][q]}} & head_raddr[q]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        wr_valid <= 1'b0;
        wr_pad   <= 1'b0;
        wr_kind  <= 1'b0;
        wr_slot  <= '0;
      end else begin
        wr_valid <= ring_write[b][0] || ring_write[b][1];
        wr_pad   <= pad_write[b];
        wr_kind  <= pad_write[b] ? pad_kind[b] : ray_kind[b];
        wr_slot  <= (pad_write[b] ? pad_kind[b] : ray_kind[b]) ? tail[b][1] : tail[b][0];
      end
    end

    // The data registers are clocked in every cycle with a request for the bank, which covers every grant, so
    // that the gate's enable does not wait for the grant. The bank takes the data only with wr_valid.
    rqb_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (|(request[0][b] | request[1][b] | request[2][b])),
      .test_enable (scan_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      wr_ray   <= ray_select;
      wr_raddr <= raddr_select;
    end

    assign bank_wr_valid[b]              = wr_valid;
    assign bank_wr_pad[b]                = wr_pad;
    assign bank_wr_kind[b]               = wr_kind;
    assign bank_wr_slot[b*IDX +: IDX]    = wr_slot;
    assign bank_wr_ray[b*256 +: 256]     = wr_ray;
    assign assign_valid[b]               = wr_valid && !wr_pad;
    assign assign_kind[b]                = wr_kind;
    assign assign_index[b*IDX +: IDX]    = wr_slot;
    assign assign_raddr[b*24 +: 24]      = wr_raddr;
  end

  // steering, in the cycle of the first ray
  // A head without an open warp starts one. Two quadrants hold a turn to start: the lead takes entry 0 of
  // its kind's list, and the follow quadrant entry 1 or 2 when it is paired with the lead's start, else
  // entry 0.
  // Both send their first ray in the cycle of their start. A start without a turn waits until it has one.
  // The bank that a head of each kind requests is kept in route, so that a request reads a register as
  // it does for an open warp.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      starts[q]   = head_valid[q] && !warp_open[q];
      admitted[q] = head_valid[q] && (lead_turn[q] || follow_turn[q]);
      chosen[q]   = !admitted[q] ? 4'b0000
                    : choice[head_kind[q]][paired_same[q] ? 1 : (paired_other[q] ? 2 : 0)];
    end

    // choices per bank
    // Two starts in one cycle never take the same bank, so a bank has at most one choice a cycle.
    for (int b = 0; b < 4; b++) begin
      chosen_once[b] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        chosen_once[b] = chosen_once[b] || chosen[q][b];
      end
    end

    // banks busy next cycle
    // A bank is busy while a warp that goes on streams into it or a pad waits for it. A warp whose head is
    // its last ray, or starts another warp, is taken as ending.
    for (int b = 0; b < 4; b++) begin
      busy[b] = pad_go[b];
      for (int q = 0; q < 4; q++) begin
        busy[b] = busy[b] || (warp_bank[q][b] && !(head_valid[q] && (head_last[q] || !warp_match[q])))
                          || (chosen[q][b] && !head_last[q]);
      end
    end
  end

  // lead and follow quadrants, and open warps next cycle
  // The lead passes to the first quadrant after it that is likely to start a warp in the next cycle: its
  // head ends its warp, or its start had to wait. The follow quadrant is the next likely one after
  // the new lead. Without a likely quadrant a turn stays where it is, and when the follow quadrant is the
  // only likely one, the two swap, so that an idle quadrant never takes a turn from one that has just
  // started. A turn on an open warp is not used.
  logic [3:0] lead_next;
  logic [3:0] follow_next;

  always_comb begin
    logic [3:0] likely;
    logic [3:0] probe;
    logic [1:0] found;
    for (int q = 0; q < 4; q++) begin
      if (admitted[q]) begin
        open_next[q] = !(head_pop[q] && head_last[q]);
      end else begin
        open_next[q] = warp_open[q] && !(head_valid[q] && !warp_match[q]) && !(head_pop[q] && head_last[q]);
      end
      likely[q] = (starts[q] && !admitted[q])
                  || (head_valid[q] && head_last[q] && (warp_open[q] || lead[q] || follow[q]));
    end

    // one scan from the quadrant after the lead finds the first and the second likely quadrant
    lead_next   = lead;
    follow_next = (follow != lead) ? follow : {lead[2:0], lead[3]};
    found       = '0;
    probe       = lead;
    for (int step = 0; step < 4; step++) begin
      probe = {probe[2:0], probe[3]};
      if ((probe & likely) != '0) begin
        if (found == 2'd0) begin
          lead_next = probe;
        end else if (found == 2'd1) begin
          follow_next = probe;
        end
        found = (found == 2'd2) ? found : found + 1'b1;
      end
    end
    if (found == 2'd1 && follow_next == lead_next) begin
      follow_next = lead;
    end
  end

  // A turn counts as lead_turn or follow_turn only while the quadrant has no open warp.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lead        <= 4'b0001;
      follow      <= 4'b0010;
      lead_turn   <= 4'b0001;
      follow_turn <= 4'b0010;
    end else begin
      lead        <= lead_next;
      follow      <= follow_next;
      lead_turn   <= lead_next & ~open_next;
      follow_turn <= follow_next & ~open_next;
    end
  end

  // steering figures
  // A bank's figure for a kind is its ring's free slots of that kind less the slots still reserved by warps
  // open on it, less 32 for each choice not yet in those. A pair's figure for a kind counts its two rings of
  // that kind and only the warps whose first ray was of that kind. Each bank's figure and the gap between the
  // banks of each pair, in whole steps of 32, are registered with every choice up to the last cycle. The exact
  // gap between the pairs is registered with the choices up to the cycle before, and the last cycle's choices
  // are taken off it as it is read. A choice moves a figure by exactly 32.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reserved_sum[b] = '0;
      for (int q = 0; q < 4; q++) begin
        reserved_sum[b] = reserved_sum[b] + (warp_bank[q][b] ? 8'(warp_left[q]) : 8'd0);
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        base[k][b] = FIGURE'(ring_free[b][k]) - FIGURE'(reserved[b]) - (counted_last[b] ? FIGURE'(32) : FIGURE'(0));
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        kind_reserved_sum[p][k] = '0;
        kind_chosen[p][k] = '0;
        for (int q = 0; q < 4; q++) begin
          kind_reserved_sum[p][k] = kind_reserved_sum[p][k]
                                    + ((warp_bank[q][2*p] || warp_bank[q][2*p+1]) && warp_kind[q] == 1'(k)
                                       ? 8'(warp_left[q]) : 8'd0);
        end
        for (int b = 2 * p; b < 2 * p + 2; b++) begin
          for (int q = 0; q < 4; q++) begin
            kind_chosen[p][k] = kind_chosen[p][k] + 2'(chosen[q][b] && head_kind[q] == 1'(k));
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        reserved[b]     <= '0;
        counted_last[b] <= '0;
      end else begin
        reserved[b]     <= reserved_sum[b];
        counted_last[b] <= chosen_once[b];
      end
      for (int k = 0; k < 2; k++) begin
        if (!rst_n) begin
          ring_free[b][k] <= '0;
          figure[k][b]    <= '0;
        end else begin
          ring_free[b][k] <= free_slots[b][k];
          figure[k][b]    <= base[k][b] - (chosen_once[b] ? FIGURE'(32) : FIGURE'(0));
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) begin
          steps[k][p] <= '0;
        end else begin
          steps[k][p] <= STEPS'((GAP'(base[k][2*p]) - GAP'(base[k][2*p+1])) >>> 5)
                         - STEPS'(int'(chosen_once[2*p]) - int'(chosen_once[2*p+1]));
        end
      end
      if (!rst_n) begin
        pair_gap[k] <= '0;
      end else begin
        pair_gap[k] <= GAP'(ring_free[0][k]) + GAP'(ring_free[1][k]) - GAP'(kind_reserved[0][k])
                       - GAP'(ring_free[2][k]) - GAP'(ring_free[3][k]) + GAP'(kind_reserved[1][k])
                       - (GAP'(kind_counted[0][k]) - GAP'(kind_counted[1][k])) * GAP'(32);
      end
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) begin
          kind_reserved[p][k] <= '0;
          kind_counted[p][k]  <= '0;
        end else begin
          kind_reserved[p][k] <= kind_reserved_sum[p][k];
          kind_counted[p][k]  <= kind_chosen[p][k];
        end
      end
    end
  end

  // free banks and thresholds
  // A bank is free for a kind when it is not busy and its ring of that kind has room for a ray after this
  // cycle's write. The thresholds read only registers, and the choices of this cycle select among them.
  logic signed [GAP-1:0] gap_now [2];
  logic [1:0] bank_room   [2][4];
  logic [2:0] step_bits   [2][2];
  logic [6:0] gap_bits    [2];
  logic [6:0] gap_over    [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        bank_free[k][b] = !busy[b] && (free_slots[b][k] > FREE'(1));
        for (int i = 0; i < 2; i++) begin
          bank_room[k][b][i] = figure[k][b] >= FIGURE'(32 * (i + 1));
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 3; i++) begin
          step_bits[k][p][i] = steps[k][p] >= STEPS'(i - 1);
        end
      end
      gap_now[k] = pair_gap[k] - (GAP'(kind_counted[0][k]) - GAP'(kind_counted[1][k])) * GAP'(32);
      for (int m = 0; m < 7; m++) begin
        gap_bits[k][m] = gap_now[k] >= GAP'(32 * (m - 3));
        gap_over[k][m] = gap_now[k] > GAP'(32 * (m - 3));
      end
    end
  end

  // ranking per kind
  // A kind's banks rank by being free, then by room for a warp (a figure of at least 32), then by their
  // pair's figure, the first pair on a tie, then by figure within the pair, the lower bank on a tie. Entry 0
  // is the first bank of the ranking. Entry 1 is the first of the others once entry 0's pair is charged the
  // 32 slots of a warp of the kind started on it, which is what a follow quadrant's warp sees when it starts
  // together with a lead's warp of its kind. Entry 2 is the first of the others as they rank, for a follow
  // quadrant's warp that starts with a lead's warp of the other kind whose first choice is the same bank.
  logic       room_now   [2][4];
  logic       near       [2][2];
  logic [2:0] pair_ahead [2];
  logic [3:0] beats      [2][3][4];

  always_comb begin
    logic [2:0] shift;
    for (int k = 0; k < 2; k++) begin
      shift = 3'(kind_chosen[0][k]) - 3'(kind_chosen[1][k]);
      for (int b = 0; b < 4; b++) begin
        room_now[k][b] = chosen_once[b] ? bank_room[k][b][1] : bank_room[k][b][0];
      end
      for (int p = 0; p < 2; p++) begin
        if (chosen_once[2*p] && !chosen_once[2*p+1]) begin
          near[k][p] = step_bits[k][p][2];
        end else if (chosen_once[2*p+1] && !chosen_once[2*p]) begin
          near[k][p] = step_bits[k][p][0];
        end else begin
          near[k][p] = step_bits[k][p][1];
        end
      end

      // pair 0 ahead as things stand, with a warp started on pair 0, and with one started on pair 1
      // A tie goes to pair 0, except for a follow quadrant's warp, which takes the pair that the lead's did not.
      case (shift)
        3'b110:  pair_ahead[k] = {gap_bits[k][0], gap_over[k][2], gap_bits[k][1]};
        3'b111:  pair_ahead[k] = {gap_bits[k][1], gap_over[k][3], gap_bits[k][2]};
        3'b001:  pair_ahead[k] = {gap_bits[k][3], gap_over[k][5], gap_bits[k][4]};
        3'b010:  pair_ahead[k] = {gap_bits[k][4], gap_over[k][6], gap_bits[k][5]};
        default: pair_ahead[k] = {gap_bits[k][2], gap_over[k][4], gap_bits[k][3]};
      endcase

      for (int v = 0; v < 3; v++) begin
        for (int b = 0; b < 4; b++) begin
          beats[k][v][b] = '0;
          for (int c = 0; c < 4; c++) begin
            if (c != b) begin
              logic ahead;
              ahead = (c / 2 == b / 2) ? ((c < b) ? near[k][c / 2] : !near[k][b / 2])
                                       : ((c / 2 == 0) ? pair_ahead[k][v] : !pair_ahead[k][v]);
              beats[k][v][b][c] = (bank_free[k][c] && !bank_free[k][b])
                                  || ((bank_free[k][c] == bank_free[k][b])
                                      && ((room_now[k][c] && !room_now[k][b])
                                          || ((room_now[k][c] == room_now[k][b]) && ahead)));
            end
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        choice_next[k][0][b] = beats[k][0][b] == '0;
      end
      // Entries 1 and 2 are formed for each bank that entry 0 may be and selected by it, so that they do not
      // wait for entry 0.
      for (int b = 0; b < 4; b++) begin
        choice_next[k][1][b] = 1'b0;
        choice_next[k][2][b] = 1'b0;
        for (int x = 0; x < 4; x++) begin
          if (x != b) begin
            logic [3:0] others;
            others = (x < 2) ? beats[k][1][b] : beats[k][2][b];
            choice_next[k][1][b] = choice_next[k][1][b]
                                   || (choice_next[k][0][x] && ((others & ~4'(1 << x)) == '0));
            choice_next[k][2][b] = choice_next[k][2][b]
                                   || (choice_next[k][0][x] && ((beats[k][0][b] & ~4'(1 << x)) == '0));
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < 3; m++) begin
        if (!rst_n) begin
          choice[k][m] <= (m == 0) ? 4'b0001 : 4'b0010;
        end else begin
          choice[k][m] <= choice_next[k][m];
        end
      end
    end
    if (!rst_n) begin
      lists_clash <= 1'b1;
    end else begin
      lists_clash <= choice_next[0][0] == choice_next[1][0];
    end
  end

  // open warps
  // A start keeps its bank whether or not its first ray is taken in that cycle.
  logic [3:0] bank_next [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!open_next[q]) begin
        bank_next[q] = '0;
      end else if (admitted[q]) begin
        bank_next[q] = chosen[q];
      end else begin
        bank_next[q] = warp_bank[q];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        if (!rst_n) begin
          route_alone[q][k]  <= (q < 2) ? 4'b0001 : 4'b0000;
          route_paired[q][k] <= (q < 2) ? 4'(1 << q) : 4'b0000;
          route_other[q][k]  <= (q < 2) ? 4'(1 << q) : 4'b0000;
        end else begin
          route_alone[q][k]  <= bank_next[q] | ({4{(lead_next[q] || follow_next[q]) && !open_next[q]}}
                                                & choice_next[k][0]);
          route_paired[q][k] <= bank_next[q] | ({4{lead_next[q] && !open_next[q]}} & choice_next[k][0])
                                | ({4{follow_next[q] && !open_next[q]}} & choice_next[k][1]);
          route_other[q][k]  <= bank_next[q] | ({4{lead_next[q] && !open_next[q]}} & choice_next[k][0])
                                | ({4{follow_next[q] && !open_next[q]}} & choice_next[k][2]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n) begin
        warp_open[q]  <= 1'b0;
        warp_bank[q]  <= '0;
        warp_left[q] <= '0;
        warp_kind[q] <= 1'b0;
      end else begin
        warp_open[q] <= open_next[q];
        warp_bank[q] <= bank_next[q];
        if (admitted[q]) begin
          warp_left[q] <= 6'(WARP_RAYS) - 6'(head_pop[q]);
          warp_kind[q] <= head_kind[q];
        end else if (head_pop[q] && warp_left[q] != '0) begin
          warp_left[q] <= warp_left[q] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (admitted[q]) begin
        warp_id[q] <= head_warp[q];
      end
    end
  end

endmodule
