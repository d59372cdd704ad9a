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
  localparam int HIGH_BITS   = IDX - 4;
  localparam int QUEUE_DEPTH = 8;

  // assignment register
  logic [3:0]     assign_valid_q;
  logic [3:0]     assign_kind_q;
  logic [IDX-1:0] assign_index_q [4];
  logic [23:0]    assign_raddr_q [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      assign_valid_q <= '0;
    end else begin
      assign_valid_q <= assign_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    assign_kind_q <= assign_kind;
    for (int b = 0; b < 4; b++) begin
      assign_index_q[b] <= assign_index[b*IDX +: IDX];
      assign_raddr_q[b] <= assign_raddr[b*24 +: 24];
    end
  end

  // result input registers
  logic                    ready_q;
  logic [1:0]              input_load;
  logic [1:0]              input_valid;
  logic [RESULT_WIDTH-1:0] input_data [2];
  logic [7:0]              input_ring [2];
  logic [SLOTS-1:0]        input_slot [2];

  assign trv_result_ready = {2{ready_q}};
  assign input_load = trv_result_valid & trv_result_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= input_load;
    end
  end

  // The ring and slot of each result are also stored one-hot, so that the
  // outstanding lookup ahead of the table read enable stays short.
  for (genvar l = 0; l < 2; l++) begin : g_input
    logic                        gated_clk;
    logic [RESULT_WIDTH-1:0]     data_in;
    logic [RESULT_WIDTH-1:0]     data_q;
    logic [7:0]                  ring_q;
    logic [(1 << HIGH_BITS)-1:0] slot_high_q;
    logic [15:0]                 slot_low_q;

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
      for (int h = 0; h < (1 << HIGH_BITS); h++) begin
        slot_high_q[h] <= data_in[IDX-1:4] == HIGH_BITS'(h);
      end
      for (int s = 0; s < 16; s++) begin
        slot_low_q[s] <= data_in[3:0] == 4'(s);
      end
    end

    assign input_data[l] = data_q;
    assign input_ring[l] = ring_q;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign input_slot[l][s] = slot_high_q[s / 16] && slot_low_q[s % 16];
    end
  end

  // tag fields
  logic [1:0]     input_kind;
  logic [IDX-1:0] input_index [2];
  logic           same_tag;

  for (genvar l = 0; l < 2; l++) begin : g_tag
    assign input_kind[l]  = input_data[l][IDX];
    assign input_index[l] = input_data[l][IDX-1:0];
  end

  assign same_tag = input_data[0][TAG-1:0] == input_data[1][TAG-1:0];

  // outstanding bits and table read enables
  logic [1:0]  input_live;
  logic [7:0]  table_read [2];
  logic [1:0]  taken;

  // lane 0 wins a slot named on both lanes
  assign input_live[0] = input_valid[0];
  assign input_live[1] = input_valid[1] && !(input_valid[0] && same_tag);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar k = 0; k < 2; k++) begin : g_kind
      logic [SLOTS-1:0] outstanding;
      logic [SLOTS-1:0] set;
      logic [SLOTS-1:0] clear;

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign set[s] = assign_valid_q[b] && assign_kind_q[b] == k && assign_index_q[b] == s;
        assign clear[s] = (input_valid[0] && input_ring[0][b*2+k] && input_slot[0][s]) ||
                          (input_valid[1] && input_ring[1][b*2+k] && input_slot[1][s]);
      end

      // A result for a slot that is not outstanding clears nothing, so the
      // clear needs no lookup. A slot is never assigned while outstanding.
      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          outstanding <= '0;
        end else begin
          outstanding <= set | (outstanding & ~clear);
        end
      end

      for (genvar l = 0; l < 2; l++) begin : g_lane
        assign table_read[l][b*2+k] = input_live[l] && input_ring[l][b*2+k] && |(outstanding & input_slot[l]);
      end
    end
  end

  assign taken[0] = |table_read[0];
  assign taken[1] = |table_read[1];

  // return address table
  logic [63:0] table_rdata [8][2][MACROS];

  for (genvar r = 0; r < 8; r++) begin : g_table_ring
    for (genvar m = 0; m < MACROS; m++) begin : g_table_depth
      logic wen;

      if (MACROS > 1) begin : g_deep
        assign wen = assign_valid_q[r/2] && assign_kind_q[r/2] == 1'(r % 2) && assign_index_q[r/2][IDX-1:7] == (IDX-7)'(m);
      end else begin : g_single
        assign wen = assign_valid_q[r/2] && assign_kind_q[r/2] == 1'(r % 2);
      end

      for (genvar l = 0; l < 2; l++) begin : g_table_lane
        logic ren;

        if (MACROS > 1) begin : g_deep
          assign ren = table_read[l][r] && input_index[l][IDX-1:7] == (IDX-7)'(m);
        end else begin : g_single
          assign ren = table_read[l][r];
        end

        rqb_regfile_128x64 u_table (
          .clk   (core_clk),
          .wen   (wen),
          .waddr (assign_index_q[r/2][6:0]),
          .wdata ({40'd0, assign_raddr_q[r/2]}),
          .ren   (ren),
          .raddr (input_index[l][6:0]),
          .rdata (table_rdata[r][l][m])
        );
      end
    end
  end

  // frees and stray results
  logic [1:0]     free_valid_q [4];
  logic [1:0]     free_kind_q;
  logic [IDX-1:0] free_slot_q [2];
  logic [1:0]     stray_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        free_valid_q[b] <= '0;
      end
      stray_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 2; l++) begin
          free_valid_q[b][l] <= table_read[l][b*2] || table_read[l][b*2+1];
        end
      end
      stray_q <= input_valid & ~taken;
    end
  end

  always_ff @(posedge core_clk) begin
    free_kind_q <= input_kind;
    free_slot_q[0] <= input_index[0];
    free_slot_q[1] <= input_index[1];
  end

  for (genvar b = 0; b < 4; b++) begin : g_free
    for (genvar l = 0; l < 2; l++) begin : g_free_lane
      assign bank_free_valid[b*2+l] = free_valid_q[b][l];
      assign bank_free_kind[b*2+l] = free_kind_q[l];
      assign bank_free_slot[(b*2+l)*IDX +: IDX] = free_slot_q[l];
    end
  end

  assign stray = stray_q;

  // delivery stage, table data arrives here
  logic [1:0]   deliver_valid;
  logic [129:0] deliver_hit [2];
  logic [23:0]  deliver_raddr [2];
  logic [151:0] deliver_result [2];
  logic [1:0]   deliver_quadrant [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= taken;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_deliver
    logic                gated_clk;
    logic [129:0]        hit_q;
    logic [8*MACROS-1:0] select_q;
    logic [23:0]         raddr_term [8*MACROS];

    rqb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (input_valid[l]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      hit_q <= input_data[l][RESULT_WIDTH-1:TAG];
    end

    // one-hot select of the macro that was read
    if (MACROS > 1) begin : g_deep
      always_ff @(posedge core_clk) begin
        for (int r = 0; r < 8; r++) begin
          for (int m = 0; m < MACROS; m++) begin
            select_q[r*MACROS+m] <= input_ring[l][r] && input_index[l][IDX-1:7] == (IDX-7)'(m);
          end
        end
      end
    end else begin : g_single
      always_ff @(posedge core_clk) begin
        select_q <= input_ring[l];
      end
    end

    for (genvar r = 0; r < 8; r++) begin : g_term
      for (genvar m = 0; m < MACROS; m++) begin : g_term_depth
        assign raddr_term[r*MACROS+m] = select_q[r*MACROS+m] ? table_rdata[r][l][m][23:0] : 24'd0;
      end
    end

    always_comb begin
      deliver_raddr[l] = '0;
      for (int t = 0; t < 8 * MACROS; t++) begin
        deliver_raddr[l] = deliver_raddr[l] | raddr_term[t];
      end
    end

    assign deliver_hit[l] = hit_q;
    assign deliver_quadrant[l] = deliver_raddr[l][23:22];
    assign deliver_result[l] = {deliver_hit[l], deliver_raddr[l][21:0]};
  end

  // result queues
  logic [3:0] room_needed;
  logic [3:0] room_ok;

  // Results in the input register may still prove stray, and the two lanes
  // that may transfer next are counted from ready alone to keep the ports
  // out of this path, so ready is conservative.
  assign room_needed = 4'd2 + (ready_q ? 4'd2 : 4'd0) + 4'(input_valid[0]) + 4'(input_valid[1]);

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [3:0]             count;
    logic [2:0]             write_pointer;
    logic [2:0]             write_pointer_next;
    logic [2:0]             read_pointer;
    logic [QUEUE_DEPTH-1:0] first_entry;
    logic [QUEUE_DEPTH-1:0] second_entry;
    logic                   write0;
    logic                   write1;
    logic                   send;
    logic [3:0]             count_after_send;
    logic [2:0]             fits;
    logic [151:0]           first_result;
    logic [151:0]           entry [QUEUE_DEPTH];
    logic                   result_valid_q;
    logic [151:0]           result_data_q;
    logic                   output_clk;

    assign write0 = deliver_valid[0] && deliver_quadrant[0] == q;
    assign write1 = deliver_valid[1] && deliver_quadrant[1] == q;
    assign send = count != 4'd0;
    assign count_after_send = count - 4'(send);

    always_comb begin
      write_pointer_next = write_pointer;
      if (write0 && write1) begin
        write_pointer_next = write_pointer + 3'd2;
      end else if (write0 || write1) begin
        write_pointer_next = write_pointer + 3'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        result_valid_q <= 1'b0;
      end else begin
        count <= count_after_send + 4'(write0) + 4'(write1);
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer + 3'(send);
        result_valid_q <= send;
      end
    end

    // room for zero, one or two new results, chosen late by the table data
    for (genvar n = 0; n < 3; n++) begin : g_fit
      assign fits[n] = count_after_send + 4'(n) + room_needed <= 4'(QUEUE_DEPTH);
    end

    always_comb begin
      if (write0 && write1) begin
        room_ok[q] = fits[2];
      end else if (write0 || write1) begin
        room_ok[q] = fits[1];
      end else begin
        room_ok[q] = fits[0];
      end
    end

    // The first free entry takes lane 0 if it is for this queue, else lane 1.
    // The entry after it can only take lane 1.
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_pointer
      assign first_entry[e] = write_pointer == 3'(e);
      assign second_entry[e] = 3'(write_pointer + 3'd1) == 3'(e);
    end

    assign first_result = write0 ? deliver_result[0] : deliver_result[1];

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic         gated_clk;
      logic         write;
      logic [151:0] entry_q;

      assign write = (first_entry[e] && (write0 || write1)) || (second_entry[e] && write0 && write1);

      rqb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q <= first_entry[e] ? first_result : deliver_result[1];
      end

      assign entry[e] = entry_q;
    end

    // result link register
    rqb_clock_gate u_output_gate (
      .clk         (core_clk),
      .enable      (send),
      .test_enable (scan_mode),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      result_data_q <= entry[read_pointer];
    end

    assign q_result_valid[q] = result_valid_q;
    assign q_result_data[q*152 +: 152] = result_data_q;
  end

  // result ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &room_ok;
    end
  end

endmodule
