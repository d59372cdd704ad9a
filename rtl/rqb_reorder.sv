module rqb_reorder #(
  parameter  int SLOTS = 128,
  localparam int IDX   = $clog2(SLOTS),
  localparam int TAG   = IDX + 3,
  localparam int RESULT_WIDTH = TAG + 130
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic [3:0]                assign_valid,
  input  logic [3:0]                assign_kind,
  input  logic [4*IDX-1:0]          assign_index,
  input  logic [4*24-1:0]           assign_raddr,
  input  logic [1:0]                trv_result_valid,
  output logic [1:0]                trv_result_ready,
  input  logic [2*RESULT_WIDTH-1:0] trv_result_data,
  output logic [3:0]                q_result_valid,
  output logic [4*152-1:0]          q_result_data,
  output logic [4*2-1:0]            bank_free_valid,
  output logic [4*2-1:0]            bank_free_kind,
  output logic [4*2*IDX-1:0]        bank_free_slot,
  output logic [1:0]                stray,
  input  logic                      scan_mode
);

  localparam int MACROS      = (SLOTS + 127) / 128;
  localparam int ROW_BITS    = IDX - 4;
  localparam int ROWS        = (SLOTS + 15) / 16;
  localparam int HALF       = 24;
  localparam int HALF_BITS  = $clog2(HALF);
  localparam int STORE_BITS = HALF_BITS + 1;

  // slot assignments
  // The crossbar drives these from its bank write registers, so they are used here without a register of
  // their own. The table write and the outstanding bit take them at the same edge.
  logic [IDX-1:0]  assign_slot [4];
  logic [23:0]     assign_address [4];
  logic [ROWS-1:0] set_row [8];
  logic [15:0]     set_column [4];

  for (genvar b = 0; b < 4; b++) begin : g_assign
    assign assign_slot[b]    = assign_index[b*IDX +: IDX];
    assign assign_address[b] = assign_raddr[b*24 +: 24];

    for (genvar c = 0; c < 16; c++) begin : g_column
      assign set_column[b][c] = assign_slot[b][3:0] == 4'(c);
    end

    for (genvar k = 0; k < 2; k++) begin : g_kind
      for (genvar h = 0; h < ROWS; h++) begin : g_row
        assign set_row[b*2+k][h] = assign_valid[b] && assign_kind[b] == 1'(k) && assign_slot[b][IDX-1:4] == ROW_BITS'(h);
      end
    end
  end

  // result input registers
  logic [1:0]              ready_q;
  logic [1:0]              input_load;
  logic [1:0]              input_valid;
  logic [RESULT_WIDTH-1:0] input_data [2];
  logic [7:0]              input_ring [2];
  logic [ROWS-1:0]         input_row [2];
  logic [15:0]             input_column [2];

  assign trv_result_ready = ready_q;
  assign input_load = trv_result_valid & trv_result_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= input_load;
    end
  end

  // The ring, row and column of each result are also stored one-hot, so that the outstanding lookup
  // stays short.
  for (genvar l = 0; l < 2; l++) begin : g_input
    logic                    gated_clk;
    logic [RESULT_WIDTH-1:0] data_in;
    logic [RESULT_WIDTH-1:0] data_q;
    logic [7:0]              ring_q;
    logic [ROWS-1:0]         row_q;
    logic [15:0]             column_q;

    assign data_in = trv_result_data[l*RESULT_WIDTH +: RESULT_WIDTH];

    rqb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (input_load[l]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= data_in;
      for (int r = 0; r < 8; r++) begin
        ring_q[r] <= data_in[TAG-1:IDX] == 3'(r);
      end
      for (int h = 0; h < ROWS; h++) begin
        row_q[h] <= data_in[IDX-1:4] == ROW_BITS'(h);
      end
      for (int c = 0; c < 16; c++) begin
        column_q[c] <= data_in[3:0] == 4'(c);
      end
    end

    assign input_data[l]   = data_q;
    assign input_ring[l]   = ring_q;
    assign input_row[l]    = row_q;
    assign input_column[l] = column_q;
  end

  // tag fields
  logic [1:0]     input_kind;
  logic [IDX-1:0] input_index [2];
  logic           same_tag;
  logic [1:0]     input_live;

  assign input_kind[0]  = input_data[0][IDX];
  assign input_kind[1]  = input_data[1][IDX];
  assign input_index[0] = input_data[0][IDX-1:0];
  assign input_index[1] = input_data[1][IDX-1:0];
  assign same_tag       = input_data[0][TAG-1:0] == input_data[1][TAG-1:0];

  // lane 0 wins a slot named on both lanes
  assign input_live[0] = input_valid[0];
  assign input_live[1] = input_valid[1] && !(input_valid[0] && same_tag);

  // delivery stage registers
  // A result is taken in the cycle after its lookup. In this cycle it frees its slot, clears its
  // outstanding bit and meets its table data. The lookup ends in the free registers, one per bank and lane.
  logic [1:0]     deliver_input;
  logic [1:0]     free_valid_q [4];
  logic [1:0]     deliver_valid;
  logic [7:0]     deliver_ring [2];
  logic [1:0]     deliver_kind;
  logic [IDX-1:0] deliver_slot [2];
  logic [7:0]     ring_hit [2];
  logic [1:0]     pending_match;
  logic [1:0]     lookup_live;

  assign lookup_live = input_live & ~pending_match;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deliver_input <= '0;
      for (int b = 0; b < 4; b++) begin
        free_valid_q[b] <= '0;
      end
    end else begin
      deliver_input <= input_valid;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 2; l++) begin
          free_valid_q[b][l] <= lookup_live[l] && |(ring_hit[l][b*2 +: 2] & input_ring[l][b*2 +: 2]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    deliver_ring[0] <= input_ring[0];
    deliver_ring[1] <= input_ring[1];
    deliver_kind    <= input_kind;
    deliver_slot[0] <= input_index[0];
    deliver_slot[1] <= input_index[1];
  end

  for (genvar l = 0; l < 2; l++) begin : g_taken
    assign deliver_valid[l] = free_valid_q[0][l] || free_valid_q[1][l] || free_valid_q[2][l] || free_valid_q[3][l];
  end

  // frees and stray results
  for (genvar b = 0; b < 4; b++) begin : g_free
    for (genvar l = 0; l < 2; l++) begin : g_free_lane
      assign bank_free_valid[b*2+l] = free_valid_q[b][l];
      assign bank_free_kind[b*2+l] = deliver_kind[l];
      assign bank_free_slot[(b*2+l)*IDX +: IDX] = deliver_slot[l];
    end
  end

  assign stray = deliver_input & ~deliver_valid;

  // outstanding lookup
  logic [15:0]     outstanding [8][ROWS];
  logic [7:0]      pending_ring [2];

  for (genvar m = 0; m < 2; m++) begin : g_pending
    assign pending_ring[m] = deliver_ring[m] & {8{deliver_valid[m]}};
  end

  for (genvar l = 0; l < 2; l++) begin : g_lookup
    logic [1:0] same_slot;

    for (genvar r = 0; r < 8; r++) begin : g_ring
      logic [15:0] row_bits;

      always_comb begin
        row_bits = '0;
        for (int h = 0; h < ROWS; h++) begin
          row_bits = row_bits | (outstanding[r][h] & {16{input_row[l][h]}});
        end
      end

      assign ring_hit[l][r] = |(row_bits & input_column[l]);
    end

    // A slot taken in the cycle before still shows as outstanding, because its bit clears at this edge.
    for (genvar m = 0; m < 2; m++) begin : g_same
      assign same_slot[m] = |(input_ring[l] & pending_ring[m]) && input_index[l] == deliver_slot[m];
    end

    assign pending_match[l] = |same_slot;
  end

  // outstanding bits
  // A slot is cleared by the delivery stage, and it is never assigned again that soon, so a set and a
  // clear never meet on one bit. A reset clears every bit through lane 0's terms.
  logic [ROWS-1:0] clear_row [2][8];
  logic [15:0]     clear_column [2];

  for (genvar m = 0; m < 2; m++) begin : g_clear
    for (genvar r = 0; r < 8; r++) begin : g_ring
      for (genvar h = 0; h < ROWS; h++) begin : g_row
        if (m == 0) begin : g_reset
          assign clear_row[m][r][h] = (pending_ring[m][r] && deliver_slot[m][IDX-1:4] == ROW_BITS'(h)) || !rst_n;
        end else begin : g_plain
          assign clear_row[m][r][h] = pending_ring[m][r] && deliver_slot[m][IDX-1:4] == ROW_BITS'(h);
        end
      end
    end

    for (genvar c = 0; c < 16; c++) begin : g_column
      if (m == 0) begin : g_reset
        assign clear_column[m][c] = deliver_slot[m][3:0] == 4'(c) || !rst_n;
      end else begin : g_plain
        assign clear_column[m][c] = deliver_slot[m][3:0] == 4'(c);
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_ring
    for (genvar h = 0; h < ROWS; h++) begin : g_row
      for (genvar c = 0; c < 16; c++) begin : g_bit
        if (h * 16 + c < SLOTS) begin : g_slot
          logic set;
          logic clear;

          assign set   = set_row[r][h] && set_column[r/2][c];
          assign clear = (clear_row[0][r][h] && clear_column[0][c]) || (clear_row[1][r][h] && clear_column[1][c]);

          always_ff @(posedge core_clk) begin
            outstanding[r][h][c] <= (outstanding[r][h][c] || set) && !clear;
          end
        end else begin : g_none
          assign outstanding[r][h][c] = 1'b0;
        end
      end
    end
  end

  // table read enables
  // The table is read for every live result, ahead of the outstanding lookup. A read is dropped where a
  // stray result names the entry that is written at the same edge.
  logic [7:0] table_enable [2];

  for (genvar l = 0; l < 2; l++) begin : g_enable
    logic [3:0] collision;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign collision[b] = assign_valid[b] && input_ring[l][b*2 + assign_kind[b]] && input_index[l] == assign_slot[b];
    end

    assign table_enable[l] = input_ring[l] & {8{input_live[l] && collision == '0}};
  end

  // return address table
  logic [63:0] table_rdata [8][2][MACROS];

  for (genvar r = 0; r < 8; r++) begin : g_table_ring
    for (genvar m = 0; m < MACROS; m++) begin : g_table_depth
      logic wen;

      if (MACROS > 1) begin : g_deep
        assign wen = assign_valid[r/2] && assign_kind[r/2] == 1'(r % 2) && assign_slot[r/2][IDX-1:7] == (IDX-7)'(m);
      end else begin : g_single
        assign wen = assign_valid[r/2] && assign_kind[r/2] == 1'(r % 2);
      end

      for (genvar l = 0; l < 2; l++) begin : g_table_lane
        logic ren;

        if (MACROS > 1) begin : g_deep
          assign ren = table_enable[l][r] && input_index[l][IDX-1:7] == (IDX-7)'(m);
        end else begin : g_single
          assign ren = table_enable[l][r];
        end

        rqb_regfile_128x64 u_table (
          .clk   (core_clk),
          .wen   (wen),
          .waddr (assign_slot[r/2][6:0]),
          .wdata ({40'd0, assign_address[r/2]}),
          .ren   (ren),
          .raddr (input_index[l][6:0]),
          .rdata (table_rdata[r][l][m])
        );
      end
    end
  end

  // delivered results, table data arrives here
  logic [151:0] deliver_result [2];
  logic [1:0]   deliver_quadrant [2];

  for (genvar l = 0; l < 2; l++) begin : g_deliver
    logic         gated_clk;
    logic [129:0] record_q;
    logic [23:0]  raddr;

    rqb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (input_valid[l]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      record_q <= input_data[l][RESULT_WIDTH-1:TAG];
    end

    always_comb begin
      raddr = '0;
      for (int r = 0; r < 8; r++) begin
        for (int m = 0; m < MACROS; m++) begin
          if (int'(deliver_slot[l] >> 7) == m) begin
            raddr = raddr | ({24{deliver_ring[l][r]}} & table_rdata[r][l][m][23:0]);
          end
        end
      end
    end

    assign deliver_quadrant[l] = raddr[23:22];
    assign deliver_result[l]   = {record_q, raddr[21:0]};
  end

  // result store
  // The four quadrants share one store of results, in two halves that each take one lane's results, so an
  // entry needs no data multiplexer. A result takes its entry before the table has named its quadrant, and
  // each quadrant keeps the store indices of its own results in order. Two read ports load the link
  // registers of up to two quadrants a cycle.
  logic [HALF-1:0]        free_q [2];
  logic [HALF-1:0]        lowest_free [2];
  logic [HALF-1:0]        taken [2];
  logic [STORE_BITS-1:0]  taken_index [2];
  logic [151:0]           store [2][HALF];
  logic [HALF_BITS:0]     used_q [2];
  logic [HALF_BITS+1:0]   used_next [2];
  logic [1:0]             port_valid;
  logic [1:0]             port_quadrant [2];
  logic [STORE_BITS-1:0]  port_index [2];
  logic [151:0]           port_data [2];
  logic [HALF-1:0]        read_one_hot [2][2];
  logic [HALF-1:0]        read_q [2][2];
  logic [1:0]             read_valid_q;
  logic [1:0]             read_quadrant_q [2];
  logic [1:0]             half_sends [2];
  logic [3:0]             backlog;
  logic [3:0]             granted;
  logic [1:0]             turn_q;
  logic [STORE_BITS-1:0]  head_index [4];

  for (genvar l = 0; l < 2; l++) begin : g_half
    assign lowest_free[l] = free_q[l] & (~free_q[l] + HALF'(1));
    assign taken[l] = lowest_free[l] & {HALF{deliver_valid[l]}};

    always_comb begin
      taken_index[l] = STORE_BITS'(l) << HALF_BITS;
      for (int e = 0; e < HALF; e++) begin
        taken_index[l] = taken_index[l] | ({STORE_BITS{lowest_free[l][e]}} & STORE_BITS'(e));
      end
    end

    for (genvar e = 0; e < HALF; e++) begin : g_entry
      logic         gated_clk;
      logic [151:0] entry_q;

      rqb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (taken[l][e]),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q <= deliver_result[l];
      end

      assign store[l][e] = entry_q;
    end

    assign half_sends[l] = 2'(read_q[0][l] != '0) + 2'(read_q[1][l] != '0);
    assign used_next[l] = (HALF_BITS+2)'(used_q[l]) + (HALF_BITS+2)'(deliver_valid[l]) - (HALF_BITS+2)'(half_sends[l]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        free_q[l] <= '1;
        used_q[l] <= '0;
      end else begin
        free_q[l] <= (free_q[l] & ~taken[l]) | read_q[0][l] | read_q[1][l];
        used_q[l] <= (HALF_BITS+1)'(used_next[l]);
      end
    end
  end

  // quadrant lists
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic                  write0;
    logic                  write1;
    logic [STORE_BITS:0]   count;
    logic [STORE_BITS-1:0] write_pointer;
    logic [STORE_BITS-1:0] read_pointer;
    logic [STORE_BITS-1:0] list [2**STORE_BITS];
    logic                  load;
    logic                  result_valid_q;
    logic [151:0]          result_data_q;
    logic                  output_clk;

    assign write0 = deliver_valid[0] && deliver_quadrant[0] == q;
    assign write1 = deliver_valid[1] && deliver_quadrant[1] == q;
    assign backlog[q] = count != '0;
    assign head_index[q] = list[read_pointer];
    assign load = (read_valid_q[0] && read_quadrant_q[0] == 2'(q)) || (read_valid_q[1] && read_quadrant_q[1] == 2'(q));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        result_valid_q <= 1'b0;
      end else begin
        count <= count - (STORE_BITS+1)'(granted[q]) + (STORE_BITS+1)'(write0) + (STORE_BITS+1)'(write1);
        write_pointer <= write_pointer + STORE_BITS'(write0) + STORE_BITS'(write1);
        read_pointer <= read_pointer + STORE_BITS'(granted[q]);
        result_valid_q <= load;
      end
    end

    // lane 0's result first when both lanes name this quadrant
    always_ff @(posedge core_clk) begin
      if (write0) begin
        list[write_pointer] <= taken_index[0];
      end
      if (write1) begin
        list[write_pointer + STORE_BITS'(write0)] <= taken_index[1];
      end
    end

    // result link register
    rqb_clock_gate u_output_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_mode),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      result_data_q <= (read_valid_q[0] && read_quadrant_q[0] == 2'(q)) ? port_data[0] : port_data[1];
    end

    assign q_result_valid[q] = result_valid_q;
    assign q_result_data[q*152 +: 152] = result_data_q;
  end

  // read ports
  // Up to two quadrants with results are served a cycle, the first two from a turn that moves every cycle,
  // so two quadrants at full rate are both served in every cycle. A read is chosen in one cycle and its
  // entry is selected from registers in the next, when the link register takes it and the entry is freed.
  always_comb begin
    port_valid = '0;
    port_quadrant[0] = '0;
    port_quadrant[1] = '0;
    granted = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] q;
      q = turn_q + 2'(i);
      if (backlog[q] && !port_valid[1]) begin
        granted[q] = 1'b1;
        if (!port_valid[0]) begin
          port_valid[0] = 1'b1;
          port_quadrant[0] = q;
        end else begin
          port_valid[1] = 1'b1;
          port_quadrant[1] = q;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      turn_q <= turn_q + 2'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_index[p] = head_index[port_quadrant[p]];

    for (genvar l = 0; l < 2; l++) begin : g_half
      for (genvar e = 0; e < HALF; e++) begin : g_entry
        assign read_one_hot[p][l][e] = port_index[p] == STORE_BITS'((l << HALF_BITS) + e);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_valid_q[p] <= 1'b0;
        read_q[p][0] <= '0;
        read_q[p][1] <= '0;
      end else begin
        read_valid_q[p] <= port_valid[p];
        read_q[p][0] <= read_one_hot[p][0] & {HALF{port_valid[p]}};
        read_q[p][1] <= read_one_hot[p][1] & {HALF{port_valid[p]}};
      end
      read_quadrant_q[p] <= port_quadrant[p];
    end

    always_comb begin
      port_data[p] = '0;
      for (int l = 0; l < 2; l++) begin
        for (int e = 0; e < HALF; e++) begin
          port_data[p] = port_data[p] | ({152{read_q[p][l][e]}} & store[l][e]);
        end
      end
    end
  end

  // result ready
  // Each lane's ready counts the results of that lane taken and not yet stored against its half, this
  // cycle's transfer counted from ready alone to keep the ports out of this path, and keeps one entry for
  // the result that ready admits next.
  for (genvar l = 0; l < 2; l++) begin : g_ready
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ready_q[l] <= 1'b0;
      end else begin
        ready_q[l] <= used_next[l] + (HALF_BITS+2)'(input_valid[l]) + (HALF_BITS+2)'(ready_q[l]) + (HALF_BITS+2)'(1)
                      <= (HALF_BITS+2)'(HALF);
      end
    end
  end

endmodule
