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
  logic [1:0]      ray_room    [4];

  // arbitration
  logic [1:0]      write_kind  [4];
  logic [3:0]      request     [4];
  logic [3:0]      grant       [4];
  logic [3:0]      eligible    [4];
  logic [3:0]      warp_match;
  logic [3:0]      ray_kind;
  logic [1:0]      ring_write  [4];

  // steering
  logic [3:0]      needs_bank;
  logic            steer_valid;
  logic [3:0]      steer_quadrant;
  logic            steer_kind;
  logic [7:0]      steer_warp;
  logic [3:0]      steer_eligible;
  logic [3:0]      steer_pick;
  logic [FREE-1:0] min_free    [4];
  logic [7:0]      reserved_sum [4];
  logic [7:0]      reserved    [4];
  logic [1:0]      supply_now  [2];
  logic [1:0]      supplied    [2];
  logic [FREE:0]   pair_free   [2][2];
  logic [1:0]      pair_spare  [2];
  logic            decided;
  logic [3:0]      decided_bank;
  logic signed [FIGURE-1:0] figure [4];
  logic [3:0]      candidate;
  logic [3:0]      chosen;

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
  // Pads and free slots are decided a cycle ahead, so a request only reads registered room per bank.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      warp_match[q]      = (head_warp[q] == warp_id[q]);
      write_kind[q][0]   = warp_match[q] && !head_kind[q];
      write_kind[q][1]   = warp_match[q] && head_kind[q];
    end
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 4; q++) begin
        request[b][q] = head_valid[q] && warp_bank[q][b] && ray_room[b][head_kind[q]];
      end
    end
  end

  function automatic logic [3:0] below(input logic [2:0] bits);
    return {bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] masked;
      masked   = request[b] & eligible[b];
      grant[b] = (masked & ~below(masked[2:0])) | (request[b] & ~below(request[b][2:0]) & {4{masked == '0}});
    end
  end

  // The warp id check stays off the request path. A head whose warp changed without a last ray loses its
  // grant here and waits for steering, which costs its bank one cycle.
  always_comb begin
    head_pop = '0;
    for (int b = 0; b < 4; b++) begin
      head_pop = head_pop | (grant[b] & warp_match);
      ray_kind[b] = |(grant[b] & head_kind);
      for (int k = 0; k < 2; k++) begin
        ring_write[b][k] = (pad_go[b] && (pad_kind[b] == 1'(k))) || (|(grant[b] & {write_kind[3][k],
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
  // A pad goes ahead of any ray for its bank, and kind 0 ahead of kind 1 when both are due. The outcome is
  // prepared for each of the three write cases, so the late write only selects it.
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
        pad_go[b]   <= pad_ready[b][1];
        pad_kind[b] <= 1'b1;
        ray_room[b] <= {room_idle[b][1], room_used[b][0]} & {2{!pad_ready[b][1]}};
      end else if (ring_write[b][1]) begin
        pad_go[b]   <= pad_ready[b][0];
        pad_kind[b] <= 1'b0;
        ray_room[b] <= {room_used[b][1], room_idle[b][0]} & {2{!pad_ready[b][0]}};
      end else begin
        pad_go[b]   <= pad_ready[b][0] || pad_ready[b][1];
        pad_kind[b] <= !pad_ready[b][0];
        ray_room[b] <= room_idle[b] & {2{!(pad_ready[b][0] || pad_ready[b][1])}};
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
        wr_pad   <= pad_go[b];
        wr_kind  <= pad_go[b] ? pad_kind[b] : ray_kind[b];
        wr_slot  <= (pad_go[b] ? pad_kind[b] : ray_kind[b]) ? tail[b][1] : tail[b][0];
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

  // steering, first stage: one quadrant whose head starts a warp, in rotating order
  always_comb begin
    logic [3:0] masked;
    for (int q = 0; q < 4; q++) begin
      needs_bank[q] = head_valid[q] && ((warp_bank[q] == '0) || !warp_match[q]);
    end
    masked     = needs_bank & steer_eligible;
    steer_pick = ((masked & ~below(masked[2:0])) | (needs_bank & ~below(needs_bank[2:0]) & {4{masked == '0}}))
                 & {4{!steer_valid}};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      steer_valid    <= 1'b0;
      steer_eligible <= '1;
    end else begin
      steer_valid <= steer_pick != '0;
      if (steer_pick != '0) begin
        steer_eligible <= below(steer_pick[2:0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!steer_valid) begin
      steer_quadrant <= steer_pick;
      steer_kind     <= |(steer_pick & head_kind);
      steer_warp     <= (steer_pick[0] ? head_warp[0] : 8'd0) | (steer_pick[1] ? head_warp[1] : 8'd0)
                        | (steer_pick[2] ? head_warp[2] : 8'd0) | (steer_pick[3] ? head_warp[3] : 8'd0);
    end
  end

  // steering figures, two register stages
  // Each bank's figure is its smaller free count less the slots still reserved by warps open on it. A
  // choice shows in the figures two cycles late, so the second stage subtracts the last choice itself.
  // Choices come at most every other cycle, so none is missed or counted twice.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reserved_sum[b] = '0;
      for (int q = 0; q < 4; q++) begin
        reserved_sum[b] = reserved_sum[b] + (warp_bank[q][b] ? 8'(warp_left[q]) : 8'd0);
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        supply_now[p][k] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          supply_now[p][k] = supply_now[p][k]
                             || ((warp_bank[q][2*p] || warp_bank[q][2*p+1]) && warp_kinds[q][k]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        reserved[b] <= '0;
        min_free[b] <= '0;
        figure[b]   <= '0;
      end else begin
        reserved[b] <= reserved_sum[b];
        min_free[b] <= (free_slots[b][1] < free_slots[b][0]) ? free_slots[b][1] : free_slots[b][0];
        figure[b]   <= FIGURE'(min_free[b]) - FIGURE'(reserved[b])
                       - ((decided && decided_bank[b]) ? FIGURE'(WARP_RAYS) : FIGURE'(0));
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        supplied[p]     <= '0;
        pair_free[p][0] <= '0;
        pair_free[p][1] <= '0;
        pair_spare[p]   <= '0;
      end else begin
        supplied[p] <= supply_now[p];
        for (int k = 0; k < 2; k++) begin
          pair_free[p][k]  <= (FREE+1)'(free_slots[2*p][k]) + (FREE+1)'(free_slots[2*p+1][k]);
          pair_spare[p][k] <= (pair_free[p][k] > pair_free[1-p][k] + (FREE+1)'(PAIR_MARGIN));
        end
      end
    end
  end

  // steering, second stage: the bank for the registered quadrant
  // Pairs are chosen first so that both keep a supply of each kind. The pair with more free slots of the
  // first ray's kind, by more than a margin, is taken. Otherwise a pair without an open warp of that kind
  // is taken. Within the candidates the largest figure wins, the lower bank on a tie.
  always_comb begin
    logic [1:0] lacking;
    for (int p = 0; p < 2; p++) begin
      lacking[p] = !supplied[p][steer_kind];
    end
    if (pair_spare[0][steer_kind]) begin
      candidate = 4'b0011;
    end else if (pair_spare[1][steer_kind]) begin
      candidate = 4'b1100;
    end else if (lacking[0] && !lacking[1]) begin
      candidate = 4'b0011;
    end else if (lacking[1] && !lacking[0]) begin
      candidate = 4'b1100;
    end else begin
      candidate = 4'b1111;
    end
    for (int i = 0; i < 4; i++) begin
      chosen[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          chosen[i] = chosen[i] && (!candidate[j] || (figure[i] > figure[j]));
        end else if (j > i) begin
          chosen[i] = chosen[i] && (!candidate[j] || (figure[i] >= figure[j]));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decided      <= 1'b0;
      decided_bank <= '0;
    end else begin
      decided      <= steer_valid;
      decided_bank <= chosen;
    end
  end

  // open warps
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n) begin
        warp_bank[q]  <= '0;
        warp_left[q]  <= '0;
        warp_kinds[q] <= '0;
      end else if (steer_valid && steer_quadrant[q]) begin
        warp_bank[q]  <= chosen;
        warp_left[q]  <= 6'(WARP_RAYS);
        warp_kinds[q] <= steer_kind ? 2'b10 : 2'b01;
      end else if (steer_pick[q]) begin
        warp_bank[q] <= '0;
      end else if (head_pop[q]) begin
        if (head_last[q]) begin
          warp_bank[q] <= '0;
        end
        if (warp_left[q] != '0) begin
          warp_left[q] <= warp_left[q] - 1'b1;
        end
        warp_kinds[q][head_kind[q]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (steer_valid && steer_quadrant[q]) begin
        warp_id[q] <= steer_warp;
      end
    end
  end

endmodule
