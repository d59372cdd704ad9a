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
  localparam int PAIR_MARGIN = 32;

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
  logic [1:0]      warp_kinds  [4];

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
  logic [3:0]      request     [2][4];
  logic [3:0]      grant       [4];
  logic            pairing;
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
  logic [3:0]      paired;
  logic [3:0]      open_next;
  logic [3:0]      choice      [2][2];
  logic            lists_clash;
  logic [3:0]      route_alone  [4][2];
  logic [3:0]      route_paired [4][2];
  logic [3:0]      chosen      [4];
  logic [3:0]      chosen_once;
  logic [3:0]      counted_last;
  logic [FREE-1:0] min_free    [4];
  logic [7:0]      reserved_sum [4];
  logic [7:0]      reserved    [4];
  logic signed [FIGURE-1:0] base [4];
  logic signed [STEPS-1:0] steps [4][4];
  logic [2:0]      at_least    [4][4];
  logic [3:0]      busy;
  logic [3:0]      bank_free   [2];
  logic [1:0]      supplied    [2];
  logic [FREE:0]   pair_free   [2][2];
  logic [1:0]      pair_spare  [2];
  logic [1:0]      kind_pairs  [2];
  logic [3:0]      choice_next [2][2];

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
  // quadrant's start is paired when the lead's warp starts in the same cycle with the same first choice.
  // Requests and grants are formed for both cases from registered routes, which differ only for the
  // follow quadrant, and the pairing selects the grants last, off the request path.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      paired[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        paired[q] = paired[q] || (lead_turn[p] && head_valid[p] && (lists_clash || head_kind[p] == head_kind[q]));
      end
      paired[q] = paired[q] && follow_turn[q];
      warp_match[q]      = (head_warp[q] == warp_id[q]);
      ray_fits[q]        = warp_match[q] || !warp_open[q];
      write_kind[q][0]   = ray_fits[q] && !head_kind[q];
      write_kind[q][1]   = ray_fits[q] && head_kind[q];
    end
    pairing = paired != '0;
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 4; q++) begin
        request[0][b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route_alone[q][1][b]
                                                          : ray_room[b][0] && route_alone[q][0][b]);
        request[1][b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route_paired[q][1][b]
                                                          : ray_room[b][0] && route_paired[q][0][b]);
      end
    end
  end

  function automatic logic [3:0] below(input logic [2:0] bits);
    return {bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] masked [2];
      logic [3:0] granted [2];
      for (int m = 0; m < 2; m++) begin
        masked[m]  = request[m][b] & eligible[b];
        granted[m] = (masked[m] & ~below(masked[m][2:0]))
                     | (request[m][b] & ~below(request[m][b][2:0]) & {4{masked[m] == '0}});
      end
      grant[b] = pairing ? granted[1] : granted[0];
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

    rqb_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (|grant[b]),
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
  // its kind's list, and the follow quadrant entry 1 when it is paired with the lead's start, else entry 0.
  // Both send their first ray in the cycle of their start. A start without a turn waits until it has one.
  // The bank that a head of each kind requests is kept in route, so that a request reads a register as
  // it does for an open warp.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      starts[q]   = head_valid[q] && !warp_open[q];
      admitted[q] = head_valid[q] && (lead_turn[q] || follow_turn[q]);
      chosen[q]   = !admitted[q] ? 4'b0000 : choice[head_kind[q]][paired[q]];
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
  // A bank's figure is its smaller free count less the slots still reserved by warps open on it, less 32
  // for each choice not yet in those. Only the gaps between figures are kept, in whole steps of 32:
  // steps[c][b] is floor((figure[c] - figure[b]) / 32) for c below b, with every choice up to the last
  // cycle. A choice moves a figure by a whole step, so it moves the gap exactly.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reserved_sum[b] = '0;
      for (int q = 0; q < 4; q++) begin
        reserved_sum[b] = reserved_sum[b] + (warp_bank[q][b] ? 8'(warp_left[q]) : 8'd0);
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        supplied[p][k] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          supplied[p][k] = supplied[p][k]
                           || ((warp_bank[q][2*p] || warp_bank[q][2*p+1]) && warp_kinds[q][k])
                           || ((chosen[q][2*p] || chosen[q][2*p+1]) && (head_kind[q] == 1'(k)));
        end
        pair_spare[p][k] = pair_free[p][k] > pair_free[1-p][k] + (FREE+1)'(PAIR_MARGIN);
      end
    end
  end

  // gap thresholds and free banks
  // at_least[c][b][i] is figure[c] - figure[b] >= 32 (i - 1). The choices of this cycle only select among
  // these bits. A bank is free for a kind when it is not busy and its ring of that kind has room for a ray
  // after this cycle's write.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      base[b] = FIGURE'(min_free[b]) - FIGURE'(reserved[b]) - (counted_last[b] ? FIGURE'(32) : FIGURE'(0));
      for (int k = 0; k < 2; k++) begin
        bank_free[k][b] = !busy[b] && (free_slots[b][k] > FREE'(1));
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 3; i++) begin
          at_least[c][b][i] = steps[c][b] >= STEPS'(i - 1);
        end
      end
    end
  end

  // choices for the next cycle
  // The choices of this cycle move the gap between two banks by -1 to 1 step. near[c][b] is
  // figure[c] >= figure[b] once they are taken off, for c below b.
  logic near [4][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (chosen_once[c] && !chosen_once[b]) begin
          near[c][b] = at_least[c][b][2];
        end else if (chosen_once[b] && !chosen_once[c]) begin
          near[c][b] = at_least[c][b][0];
        end else begin
          near[c][b] = at_least[c][b][1];
        end
      end
    end
  end

  // A kind's banks rank by being free first, then by being candidates, then by figure, and the lower bank
  // first on a tie. beats[c] tells whether bank c ranks ahead of bank b. The first choice has no bank ahead
  // of it, and the second exactly one.
  function automatic logic single(input logic [3:0] bits);
    return (bits == 4'b0001) || (bits == 4'b0010) || (bits == 4'b0100) || (bits == 4'b1000);
  endfunction

  always_comb begin
    logic [1:0] bound [2];

    // candidate pairs per kind
    // The pair with more free slots of the kind by more than the margin, else the only pair without an open
    // warp of the kind. A kind with neither takes the pair that the other kind does not, or all four banks.
    for (int k = 0; k < 2; k++) begin
      logic [1:0] lacking;
      lacking = ~{supplied[1][k], supplied[0][k]};
      if (pair_spare[0][k]) begin
        bound[k] = 2'b01;
      end else if (pair_spare[1][k]) begin
        bound[k] = 2'b10;
      end else if (lacking == 2'b01 || lacking == 2'b10) begin
        bound[k] = lacking;
      end else begin
        bound[k] = 2'b00;
      end
    end
    for (int k = 0; k < 2; k++) begin
      kind_pairs[k] = (bound[k] != '0) ? bound[k] : ((bound[1-k] != '0) ? ~bound[1-k] : 2'b11);
      for (int b = 0; b < 4; b++) begin
        logic [3:0] beats;
        beats = '0;
        for (int c = 0; c < 4; c++) begin
          if (c != b) begin
            logic candidate_c;
            logic candidate_b;
            candidate_c = kind_pairs[k][c / 2];
            candidate_b = kind_pairs[k][b / 2];
            beats[c] = (bank_free[k][c] && !bank_free[k][b])
                       || ((bank_free[k][c] == bank_free[k][b]) && ((candidate_c && !candidate_b)
                           || ((candidate_c == candidate_b) && ((c < b) ? near[c][b] : !near[b][c]))));
          end
        end
        choice_next[k][0][b] = beats == '0;
        choice_next[k][1][b] = single(beats);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        reserved[b]     <= '0;
        min_free[b]     <= '0;
        counted_last[b] <= '0;
      end else begin
        reserved[b]     <= reserved_sum[b];
        min_free[b]     <= (free_slots[b][1] < free_slots[b][0]) ? free_slots[b][1] : free_slots[b][0];
        counted_last[b] <= chosen_once[b];
      end
      for (int c = 0; c < 4; c++) begin
        if (!rst_n) begin
          steps[c][b] <= '0;
        end else begin
          steps[c][b] <= STEPS'((GAP'(base[c]) - GAP'(base[b])) >>> 5)
                         - STEPS'(int'(chosen_once[c]) - int'(chosen_once[b]));
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        if (!rst_n) begin
          pair_free[p][k] <= '0;
        end else begin
          pair_free[p][k] <= (FREE+1)'(free_slots[2*p][k]) + (FREE+1)'(free_slots[2*p+1][k]);
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int m = 0; m < 2; m++) begin
        if (!rst_n) begin
          choice[k][m] <= 4'(1 << m);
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
        end else begin
          route_alone[q][k]  <= bank_next[q] | ({4{(lead_next[q] || follow_next[q]) && !open_next[q]}}
                                                & choice_next[k][0]);
          route_paired[q][k] <= bank_next[q] | ({4{lead_next[q] && !open_next[q]}} & choice_next[k][0])
                                | ({4{follow_next[q] && !open_next[q]}} & choice_next[k][1]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n) begin
        warp_open[q]  <= 1'b0;
        warp_bank[q]  <= '0;
        warp_left[q]  <= '0;
        warp_kinds[q] <= '0;
      end else begin
        warp_open[q] <= open_next[q];
        warp_bank[q] <= bank_next[q];
        if (admitted[q]) begin
          warp_left[q]  <= 6'(WARP_RAYS) - 6'(head_pop[q]);
          warp_kinds[q] <= head_kind[q] ? 2'b10 : 2'b01;
        end else if (head_pop[q]) begin
          if (warp_left[q] != '0) begin
            warp_left[q] <= warp_left[q] - 1'b1;
          end
          warp_kinds[q][head_kind[q]] <= 1'b1;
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
