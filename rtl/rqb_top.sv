module rqb_top #(
  parameter  int SLOTS = 128,
  localparam int IDX   = $clog2(SLOTS),
  localparam int TAG   = IDX + 3,
  localparam int RAY_WIDTH    = 256 + TAG + 2,
  localparam int RESULT_WIDTH = TAG + 130
) (
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,

  input  logic                    q0_query_valid,
  input  logic [289:0]            q0_query_data,
  output logic                    q0_credit_valid,
  output logic [2:0]              q0_credit_slot,
  output logic                    q0_result_valid,
  output logic [151:0]            q0_result_data,

  input  logic                    q1_query_valid,
  input  logic [289:0]            q1_query_data,
  output logic                    q1_credit_valid,
  output logic [2:0]              q1_credit_slot,
  output logic                    q1_result_valid,
  output logic [151:0]            q1_result_data,

  input  logic                    q2_query_valid,
  input  logic [289:0]            q2_query_data,
  output logic                    q2_credit_valid,
  output logic [2:0]              q2_credit_slot,
  output logic                    q2_result_valid,
  output logic [151:0]            q2_result_data,

  input  logic                    q3_query_valid,
  input  logic [289:0]            q3_query_data,
  output logic                    q3_credit_valid,
  output logic [2:0]              q3_credit_slot,
  output logic                    q3_result_valid,
  output logic [151:0]            q3_result_data,

  output logic                    trv0_ray_valid,
  input  logic                    trv0_ray_ready,
  output logic [RAY_WIDTH-1:0]    trv0_ray_data,
  input  logic                    trv0_result_valid,
  output logic                    trv0_result_ready,
  input  logic [RESULT_WIDTH-1:0] trv0_result_data,

  output logic                    trv1_ray_valid,
  input  logic                    trv1_ray_ready,
  output logic [RAY_WIDTH-1:0]    trv1_ray_data,
  input  logic                    trv1_result_valid,
  output logic                    trv1_result_ready,
  input  logic [RESULT_WIDTH-1:0] trv1_result_data,

  input  logic                    csr_in_valid,
  output logic                    csr_in_ready,
  input  logic [15:0]             csr_in_data,
  output logic                    csr_out_valid,
  input  logic                    csr_out_ready,
  output logic [15:0]             csr_out_data,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [4:0]              scan_in,
  output logic [4:0]              scan_out
);

  // resets
  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic [2:0] top_reset_stage;
  logic       rst_n;
  logic [3:0] bank_reset_first;
  logic [3:0] bank_reset_second;

  rqb_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  rqb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // Each bank adds one register of its own, so two stages per bank here and three for the top's units put
  // cycle 0 on the same edge everywhere.
  always_ff @(posedge core_clk) begin
    top_reset_stage   <= {top_reset_stage[1:0], core_rst_sync_n};
    bank_reset_first  <= {4{core_rst_sync_n}};
    bank_reset_second <= bank_reset_first;
  end

  assign rst_n = top_reset_stage[2];

  // A short pulse on the pin lets core_rst_sync_n rise again before rst_n has cleared the registers behind the
  // transfer outputs, so every stage of the core reset holds them low, from the pin's assertion to cycle 0.
  logic transfer_enable;

  assign transfer_enable = core_rst_sync_n && (&top_reset_stage);

  // quadrant ports
  logic [3:0]       query_valid;
  logic [289:0]     query_data [4];
  logic [3:0]       credit_valid;
  logic [2:0]       credit_slot [4];
  logic [3:0]       head_valid;
  logic [4*290-1:0] head_data;
  logic [3:0]       head_pop;
  logic [3:0]       overrun;

  assign query_valid = {q3_query_valid, q2_query_valid, q1_query_valid, q0_query_valid};
  assign query_data[0] = q0_query_data;
  assign query_data[1] = q1_query_data;
  assign query_data[2] = q2_query_data;
  assign query_data[3] = q3_query_data;

  for (genvar q = 0; q < 4; q++) begin : g_port
    rqb_quadrant_port u_port (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_mode    (scan_mode),
      .query_valid  (query_valid[q]),
      .query_data   (query_data[q]),
      .credit_valid (credit_valid[q]),
      .credit_slot  (credit_slot[q]),
      .head_valid   (head_valid[q]),
      .head_data    (head_data[q*290 +: 290]),
      .head_pop     (head_pop[q]),
      .overrun      (overrun[q])
    );
  end

  // outputs that carry a transfer
  assign q0_credit_valid = credit_valid[0] && transfer_enable;
  assign q1_credit_valid = credit_valid[1] && transfer_enable;
  assign q2_credit_valid = credit_valid[2] && transfer_enable;
  assign q3_credit_valid = credit_valid[3] && transfer_enable;
  assign q0_credit_slot  = credit_slot[0];
  assign q1_credit_slot  = credit_slot[1];
  assign q2_credit_slot  = credit_slot[2];
  assign q3_credit_slot  = credit_slot[3];

  // configuration
  logic        early_pad_enable;
  logic [15:0] pad_timeout;
  logic [15:0] batch_idle;

  // crossbar
  logic [4*2-1:0]   bank_credit_valid;
  logic [3:0]       bank_wr_valid;
  logic [3:0]       bank_wr_pad;
  logic [3:0]       bank_wr_kind;
  logic [4*IDX-1:0] bank_wr_slot;
  logic [4*256-1:0] bank_wr_ray;
  logic [3:0]       assign_valid;
  logic [3:0]       assign_kind;
  logic [4*IDX-1:0] assign_index;
  logic [4*24-1:0]  assign_raddr;
  logic [1:0]       pad_request;

  rqb_crossbar #(
    .SLOTS (SLOTS)
  ) u_crossbar (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .bank_credit_valid (bank_credit_valid),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_pad       (bank_wr_pad),
    .bank_wr_kind      (bank_wr_kind),
    .bank_wr_slot      (bank_wr_slot),
    .bank_wr_ray       (bank_wr_ray),
    .assign_valid      (assign_valid),
    .assign_kind       (assign_kind),
    .assign_index      (assign_index),
    .assign_raddr      (assign_raddr),
    .pad_request       (pad_request),
    .early_pad_enable  (early_pad_enable),
    .pad_timeout       (pad_timeout)
  );

  // batch former
  logic [4*2-1:0]         bank_ready_count0;
  logic [4*2-1:0]         bank_ready_count1;
  logic [3:0]             bank_rd_req_valid;
  logic [3:0]             bank_rd_req_kind;
  logic [3:0]             bank_rd_req_count;
  logic [3:0]             bank_rd_valid;
  logic [3:0]             bank_rd_kind;
  logic [4*IDX-1:0]       bank_rd_slot;
  logic [4*256-1:0]       bank_rd_ray;
  logic [1:0]             trv_ray_valid;
  logic [1:0]             trv_ray_ready;
  logic [2*RAY_WIDTH-1:0] trv_ray_data;
  logic [1:0]             latency_valid;
  logic [2*2-1:0]         latency_bank;
  logic [2*8-1:0]         latency_cycles;
  logic                   batch_done;

  rqb_batch_former #(
    .SLOTS (SLOTS)
  ) u_batch_former (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bank_ready_count0 (bank_ready_count0),
    .bank_ready_count1 (bank_ready_count1),
    .bank_rd_req_valid (bank_rd_req_valid),
    .bank_rd_req_kind  (bank_rd_req_kind),
    .bank_rd_req_count (bank_rd_req_count),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_kind      (bank_rd_kind),
    .bank_rd_slot      (bank_rd_slot),
    .bank_rd_ray       (bank_rd_ray),
    .trv_ray_valid     (trv_ray_valid),
    .trv_ray_ready     (trv_ray_ready),
    .trv_ray_data      (trv_ray_data),
    .pad_request       (pad_request),
    .batch_idle        (batch_idle),
    .latency_valid     (latency_valid),
    .latency_bank      (latency_bank),
    .latency_cycles    (latency_cycles),
    .batch_done        (batch_done),
    .scan_mode         (scan_mode)
  );

  assign trv_ray_ready  = {trv1_ray_ready, trv0_ray_ready};
  assign trv0_ray_valid = trv_ray_valid[0] && transfer_enable;
  assign trv1_ray_valid = trv_ray_valid[1] && transfer_enable;
  assign trv0_ray_data  = trv_ray_data[0 +: RAY_WIDTH];
  assign trv1_ray_data  = trv_ray_data[RAY_WIDTH +: RAY_WIDTH];

  // reorder table
  logic [1:0]                trv_result_valid;
  logic [1:0]                trv_result_ready;
  logic [2*RESULT_WIDTH-1:0] trv_result_data;
  logic [3:0]                result_valid;
  logic [4*152-1:0]          result_data;
  logic [4*2-1:0]            bank_free_valid;
  logic [4*2-1:0]            bank_free_kind;
  logic [4*2*IDX-1:0]        bank_free_slot;
  logic [1:0]                stray;

  assign trv_result_valid = {trv1_result_valid, trv0_result_valid};
  assign trv_result_data  = {trv1_result_data, trv0_result_data};

  rqb_reorder #(
    .SLOTS (SLOTS)
  ) u_reorder (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .assign_valid     (assign_valid),
    .assign_kind      (assign_kind),
    .assign_index     (assign_index),
    .assign_raddr     (assign_raddr),
    .trv_result_valid (trv_result_valid),
    .trv_result_ready (trv_result_ready),
    .trv_result_data  (trv_result_data),
    .q_result_valid   (result_valid),
    .q_result_data    (result_data),
    .bank_free_valid  (bank_free_valid),
    .bank_free_kind   (bank_free_kind),
    .bank_free_slot   (bank_free_slot),
    .stray            (stray),
    .scan_mode        (scan_mode)
  );

  assign trv0_result_ready = trv_result_ready[0] && transfer_enable;
  assign trv1_result_ready = trv_result_ready[1] && transfer_enable;

  assign q0_result_valid = result_valid[0] && transfer_enable;
  assign q1_result_valid = result_valid[1] && transfer_enable;
  assign q2_result_valid = result_valid[2] && transfer_enable;
  assign q3_result_valid = result_valid[3] && transfer_enable;
  assign q0_result_data  = result_data[0*152 +: 152];
  assign q1_result_data  = result_data[1*152 +: 152];
  assign q2_result_data  = result_data[2*152 +: 152];
  assign q3_result_data  = result_data[3*152 +: 152];

  // top registers
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  rqb_top_regs u_regs (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .early_pad_enable (early_pad_enable),
    .pad_timeout      (pad_timeout),
    .batch_idle       (batch_idle),
    .stray            (stray),
    .latency_valid    (latency_valid),
    .latency_bank     (latency_bank),
    .latency_cycles   (latency_cycles),
    .assign_valid     (assign_valid),
    .ray_transfer     (trv_ray_valid & trv_ray_ready),
    .result_valid     (result_valid),
    .batch_done       (batch_done),
    .overrun          (overrun)
  );

  // register ring
  logic [4:0]  ring_valid;
  logic [4:0]  ring_ready;
  logic [15:0] ring_data [5];
  logic        node_in_ready;

  rqb_csr_node u_csr_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .in_valid   (csr_in_valid),
    .in_ready   (node_in_ready),
    .in_data    (csr_in_data),
    .out_valid  (ring_valid[0]),
    .out_ready  (ring_ready[0]),
    .out_data   (ring_data[0]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // The ring ports fall with the asynchronous assertion of the ring reset. The nodes take it one edge
  // later, so the links between them are gated on ring_clk alone and no node samples a fall of the pin.
  assign csr_in_ready  = node_in_ready && ring_rst_sync_n;
  assign csr_out_valid = ring_valid[4] && ring_rst_sync_n;
  assign csr_out_data  = ring_data[4];
  assign ring_ready[4] = csr_out_ready;

  // banks, hardened at their default SLOTS, which the top's must equal
  rqb_bank u_bank0 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (bank_reset_second[0]),
    .ring_rst_n    (ring_rst_n),
    .wr_valid      (bank_wr_valid[0]),
    .wr_pad        (bank_wr_pad[0]),
    .wr_kind       (bank_wr_kind[0]),
    .wr_slot       (bank_wr_slot[0*IDX +: IDX]),
    .wr_ray        (bank_wr_ray[0*256 +: 256]),
    .credit_valid  (bank_credit_valid[0*2 +: 2]),
    .ready_count0  (bank_ready_count0[0*2 +: 2]),
    .ready_count1  (bank_ready_count1[0*2 +: 2]),
    .rd_req_valid  (bank_rd_req_valid[0]),
    .rd_req_kind   (bank_rd_req_kind[0]),
    .rd_req_count  (bank_rd_req_count[0]),
    .rd_valid      (bank_rd_valid[0]),
    .rd_kind       (bank_rd_kind[0]),
    .rd_slot       (bank_rd_slot[0*IDX +: IDX]),
    .rd_ray        (bank_rd_ray[0*256 +: 256]),
    .free_valid    (bank_free_valid[0*2 +: 2]),
    .free_kind     (bank_free_kind[0*2 +: 2]),
    .free_slot     (bank_free_slot[0*2*IDX +: 2*IDX]),
    .csr_in_valid  (ring_valid[0]),
    .csr_in_ready  (ring_ready[0]),
    .csr_in_data   (ring_data[0]),
    .csr_out_valid (ring_valid[1]),
    .csr_out_ready (ring_ready[1]),
    .csr_out_data  (ring_data[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (5'd0),
    .scan_out      ()
  );

  rqb_bank u_bank1 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (bank_reset_second[1]),
    .ring_rst_n    (ring_rst_n),
    .wr_valid      (bank_wr_valid[1]),
    .wr_pad        (bank_wr_pad[1]),
    .wr_kind       (bank_wr_kind[1]),
    .wr_slot       (bank_wr_slot[1*IDX +: IDX]),
    .wr_ray        (bank_wr_ray[1*256 +: 256]),
    .credit_valid  (bank_credit_valid[1*2 +: 2]),
    .ready_count0  (bank_ready_count0[1*2 +: 2]),
    .ready_count1  (bank_ready_count1[1*2 +: 2]),
    .rd_req_valid  (bank_rd_req_valid[1]),
    .rd_req_kind   (bank_rd_req_kind[1]),
    .rd_req_count  (bank_rd_req_count[1]),
    .rd_valid      (bank_rd_valid[1]),
    .rd_kind       (bank_rd_kind[1]),
    .rd_slot       (bank_rd_slot[1*IDX +: IDX]),
    .rd_ray        (bank_rd_ray[1*256 +: 256]),
    .free_valid    (bank_free_valid[1*2 +: 2]),
    .free_kind     (bank_free_kind[1*2 +: 2]),
    .free_slot     (bank_free_slot[1*2*IDX +: 2*IDX]),
    .csr_in_valid  (ring_valid[1]),
    .csr_in_ready  (ring_ready[1]),
    .csr_in_data   (ring_data[1]),
    .csr_out_valid (ring_valid[2]),
    .csr_out_ready (ring_ready[2]),
    .csr_out_data  (ring_data[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (5'd0),
    .scan_out      ()
  );

  rqb_bank u_bank2 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (bank_reset_second[2]),
    .ring_rst_n    (ring_rst_n),
    .wr_valid      (bank_wr_valid[2]),
    .wr_pad        (bank_wr_pad[2]),
    .wr_kind       (bank_wr_kind[2]),
    .wr_slot       (bank_wr_slot[2*IDX +: IDX]),
    .wr_ray        (bank_wr_ray[2*256 +: 256]),
    .credit_valid  (bank_credit_valid[2*2 +: 2]),
    .ready_count0  (bank_ready_count0[2*2 +: 2]),
    .ready_count1  (bank_ready_count1[2*2 +: 2]),
    .rd_req_valid  (bank_rd_req_valid[2]),
    .rd_req_kind   (bank_rd_req_kind[2]),
    .rd_req_count  (bank_rd_req_count[2]),
    .rd_valid      (bank_rd_valid[2]),
    .rd_kind       (bank_rd_kind[2]),
    .rd_slot       (bank_rd_slot[2*IDX +: IDX]),
    .rd_ray        (bank_rd_ray[2*256 +: 256]),
    .free_valid    (bank_free_valid[2*2 +: 2]),
    .free_kind     (bank_free_kind[2*2 +: 2]),
    .free_slot     (bank_free_slot[2*2*IDX +: 2*IDX]),
    .csr_in_valid  (ring_valid[2]),
    .csr_in_ready  (ring_ready[2]),
    .csr_in_data   (ring_data[2]),
    .csr_out_valid (ring_valid[3]),
    .csr_out_ready (ring_ready[3]),
    .csr_out_data  (ring_data[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (5'd0),
    .scan_out      ()
  );

  rqb_bank u_bank3 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (bank_reset_second[3]),
    .ring_rst_n    (ring_rst_n),
    .wr_valid      (bank_wr_valid[3]),
    .wr_pad        (bank_wr_pad[3]),
    .wr_kind       (bank_wr_kind[3]),
    .wr_slot       (bank_wr_slot[3*IDX +: IDX]),
    .wr_ray        (bank_wr_ray[3*256 +: 256]),
    .credit_valid  (bank_credit_valid[3*2 +: 2]),
    .ready_count0  (bank_ready_count0[3*2 +: 2]),
    .ready_count1  (bank_ready_count1[3*2 +: 2]),
    .rd_req_valid  (bank_rd_req_valid[3]),
    .rd_req_kind   (bank_rd_req_kind[3]),
    .rd_req_count  (bank_rd_req_count[3]),
    .rd_valid      (bank_rd_valid[3]),
    .rd_kind       (bank_rd_kind[3]),
    .rd_slot       (bank_rd_slot[3*IDX +: IDX]),
    .rd_ray        (bank_rd_ray[3*256 +: 256]),
    .free_valid    (bank_free_valid[3*2 +: 2]),
    .free_kind     (bank_free_kind[3*2 +: 2]),
    .free_slot     (bank_free_slot[3*2*IDX +: 2*IDX]),
    .csr_in_valid  (ring_valid[3]),
    .csr_in_ready  (ring_ready[3]),
    .csr_in_data   (ring_data[3]),
    .csr_out_valid (ring_valid[4]),
    .csr_out_ready (ring_ready[4]),
    .csr_out_data  (ring_data[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (5'd0),
    .scan_out      ()
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
