module rqb_bank #(
  parameter int SLOTS = 128,
  localparam int IDX = $clog2(SLOTS)
) (
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic             wr_valid,
  input  logic             wr_pad,
  input  logic             wr_kind,
  input  logic [IDX-1:0]   wr_slot,
  input  logic [255:0]     wr_ray,
  output logic [1:0]       credit_valid,
  output logic [1:0]       ready_count0,
  output logic [1:0]       ready_count1,
  input  logic             rd_req_valid,
  input  logic             rd_req_kind,
  input  logic             rd_req_count,
  output logic             rd_valid,
  output logic             rd_kind,
  output logic [IDX-1:0]   rd_slot,
  output logic [255:0]     rd_ray,
  input  logic [1:0]       free_valid,
  input  logic [1:0]       free_kind,
  input  logic [2*IDX-1:0] free_slot,
  input  logic             csr_in_valid,
  output logic             csr_in_ready,
  input  logic [15:0]      csr_in_data,
  output logic             csr_out_valid,
  input  logic             csr_out_ready,
  output logic [15:0]      csr_out_data,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [4:0]       scan_in,
  output logic [4:0]       scan_out
);

  localparam int AW = IDX - 1;
  localparam int DEPTH = (SLOTS / 2 + 63) / 64;

  logic             rst_n;
  logic             ring_rst_sync_n;
  logic             odd_cycle;

  logic [1:0]       free_valid_q;
  logic [1:0]       free_kind_q;
  logic [2*IDX-1:0] free_slot_q;

  logic [1:0]       ring_write;
  logic [1:0]       ring_write_pad;
  logic [2*AW-1:0]  ring_write_addr;
  logic [511:0]     ring_even_data;
  logic [511:0]     ring_odd_data;
  logic             ray_written;

  logic [1:0]       ring_read;
  logic             read_count;
  logic [2*IDX-1:0] ring_read_slot;
  logic [1023:0]    ring_data;

  logic [1:0]       ring_ready [2];
  logic [15:0]      ring_status [2];

  logic             reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [15:0]      reg_rdata;

  // last stage of the core reset
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // write and read phase
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  // free input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_valid_q <= 2'b00;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    free_kind_q <= free_kind;
    free_slot_q <= free_slot;
  end

  rqb_bank_write #(
    .SLOTS (SLOTS)
  ) u_write (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .odd_cycle       (odd_cycle),
    .wr_valid        (wr_valid),
    .wr_pad          (wr_pad),
    .wr_kind         (wr_kind),
    .wr_slot         (wr_slot),
    .wr_ray          (wr_ray),
    .ring_write      (ring_write),
    .ring_write_pad  (ring_write_pad),
    .ring_write_addr (ring_write_addr),
    .ring_even_data  (ring_even_data),
    .ring_odd_data   (ring_odd_data),
    .ray_written     (ray_written)
  );

  rqb_bank_read #(
    .SLOTS (SLOTS)
  ) u_read (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .odd_cycle      (odd_cycle),
    .rd_req_valid   (rd_req_valid),
    .rd_req_kind    (rd_req_kind),
    .rd_req_count   (rd_req_count),
    .ring_read      (ring_read),
    .read_count     (read_count),
    .ring_read_slot (ring_read_slot),
    .ring_data      (ring_data),
    .rd_valid       (rd_valid),
    .rd_kind        (rd_kind),
    .rd_slot        (rd_slot),
    .rd_ray         (rd_ray)
  );

  // rings and their macros
  for (genvar k = 0; k < 2; k++) begin : g_ring
    logic [1:0]     free_here;
    logic [AW-1:0]  read_addr;
    logic [AW-1:0]  macro_addr;
    logic [1:0]     half_enable;

    assign free_here[0] = free_valid_q[0] && (free_kind_q[0] == 1'(k));
    assign free_here[1] = free_valid_q[1] && (free_kind_q[1] == 1'(k));

    rqb_ring #(
      .SLOTS (SLOTS)
    ) u_ring (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .write        (ring_write[k]),
      .write_pad    (ring_write_pad[k]),
      .write_addr   (ring_write_addr[k*AW +: AW]),
      .read         (ring_read[k]),
      .read_count   (read_count),
      .read_slot    (ring_read_slot[k*IDX +: IDX]),
      .free_valid   (free_here),
      .free_slot    (free_slot_q),
      .credit_valid (credit_valid[k]),
      .ready_count  (ring_ready[k]),
      .status       (ring_status[k])
    );

    // writes come only in odd cycles and reads only in even ones
    assign read_addr      = ring_read_slot[k*IDX+1 +: AW];
    assign macro_addr     = odd_cycle ? ring_write_addr[k*AW +: AW] : read_addr;
    assign half_enable[0] = ring_write[k]
                            || (ring_read[k] && (read_count || !ring_read_slot[k*IDX]));
    assign half_enable[1] = (ring_write[k] && !ring_write_pad[k])
                            || (ring_read[k] && (read_count || ring_read_slot[k*IDX]));

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [255:0] write_data;
      logic [255:0] read_data [DEPTH];

      assign write_data = h ? ring_odd_data[k*256 +: 256] : ring_even_data[k*256 +: 256];

      for (genvar d = 0; d < DEPTH; d++) begin : g_depth
        logic select;

        if (DEPTH == 1) begin : g_single
          assign select = 1'b1;
        end else begin : g_stacked
          assign select = (macro_addr[AW-1:6] == d);
        end

        rqb_sram_64x256 u_sram (
          .clk   (core_clk),
          .ce    (half_enable[h] && select),
          .we    (ring_write[k]),
          .addr  (macro_addr[5:0]),
          .wdata (write_data),
          .rdata (read_data[d])
        );
      end

      if (DEPTH == 1) begin : g_single_data
        assign ring_data[(2*k+h)*256 +: 256] = read_data[0];
      end else begin : g_stacked_data
        logic read_depth;

        always_ff @(posedge core_clk) begin
          if (ring_read[k]) begin
            read_depth <= read_addr[AW-1];
          end
        end

        assign ring_data[(2*k+h)*256 +: 256] = read_depth ? read_data[1] : read_data[0];
      end
    end
  end

  assign ready_count0 = ring_ready[0];
  assign ready_count1 = ring_ready[1];

  // register ring
  rqb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  rqb_csr_node u_csr_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .in_valid   (csr_in_valid),
    .in_ready   (csr_in_ready),
    .in_data    (csr_in_data),
    .out_valid  (csr_out_valid),
    .out_ready  (csr_out_ready),
    .out_data   (csr_out_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  rqb_bank_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .ray_written  (ray_written),
    .ray_read     (rd_valid),
    .slot_freed   (free_valid_q),
    .ring0_status (ring_status[0]),
    .ring1_status (ring_status[1])
  );

  // chains are stitched after synthesis
  assign scan_out = 5'b00000;

endmodule
