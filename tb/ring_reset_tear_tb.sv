`timescale 1ns/1ps

module rqb_ring_reset_tear_tb;

  localparam real RING_PERIOD = 5.0;
  localparam int TRIALS = 120;

  // a core period slightly off 1 ns moves the handshake through every phase of ring_clk
  localparam real CORE_PERIOD = 0.997;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] ring_rst_n = 2'b00;

  logic [1:0] in_valid = 2'b00;
  logic [15:0] in_data = 'x;
  logic [1:0] in_ready;
  logic [1:0] out_valid;
  logic [15:0] out_data [2];
  logic [1:0] reg_req;
  logic [1:0] reg_write;
  logic [7:0] reg_addr [2];
  logic [15:0] reg_wdata [2];
  logic [15:0] reg_rdata [2];

  // Two copies of the node see the same traffic. The ring reset, which leaves its synchroniser as soon as the
  // pin falls, reaches the early copy just before a ring_clk edge and the late copy just after it.
  rqb_csr_node u_early (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_data    (in_data),
    .out_valid  (out_valid[0]),
    .out_ready  (1'b1),
    .out_data   (out_data[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write[0]),
    .reg_addr   (reg_addr[0]),
    .reg_wdata  (reg_wdata[0]),
    .reg_rdata  (reg_rdata[0])
  );

  rqb_csr_node u_late (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_data    (in_data),
    .out_valid  (out_valid[1]),
    .out_ready  (1'b1),
    .out_data   (out_data[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write[1]),
    .reg_addr   (reg_addr[1]),
    .reg_wdata  (reg_wdata[1]),
    .reg_rdata  (reg_rdata[1])
  );

  // clocks
  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // checks
  int failures;
  int trial;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("ring-reset-tear: FAIL at %0.3f ns, trial %0d: %s", $realtime, trial, message);
  endfunction

  task automatic finish_run();
    if (failures == 0 && trial == TRIALS)
      $display("RING-RESET-TEAR PASS");
    else
      $display("RING-RESET-TEAR FAIL");
    $finish;
  endtask

  int unsigned seed = 32'h2545_f491;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // registers behind each copy, and the accesses that the watched copy performs
  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [15:0] data;
  } access_t;

  logic [15:0] registers [2][256];
  logic [$bits(access_t)-1:0] performed [$];
  int watched;

  assign reg_rdata[0] = registers[0][reg_addr[0]];
  assign reg_rdata[1] = registers[1][reg_addr[1]];

  always @(negedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if ($isunknown(reg_req[c]))
        fail($sformatf("reg_req of the %s copy is %b", c == 0 ? "early" : "late", reg_req[c]));
      if (reg_req[c] === 1'b1) begin
        access_t a;
        a.write = reg_write[c];
        a.address = reg_addr[c];
        a.data = reg_write[c] ? reg_wdata[c] : registers[c][reg_addr[c]];
        if (c == watched)
          performed.push_back(a);
        if (reg_write[c] === 1'b1)
          registers[c][reg_addr[c]] = reg_wdata[c];
      end
    end
  end

  // packets leaving the watched copy
  logic [15:0] replies [$];

  always @(negedge ring_clk)
    if (out_valid[watched] === 1'b1)
      replies.push_back(out_data[watched]);

  function automatic string access_text(access_t a);
    return $sformatf("%0s of address %02h with data %04h", a.write ? "write" : "read", a.address, a.data);
  endfunction

  // ring host, on the copies selected by mask
  event data_due;
  real data_edge;

  task automatic send_flit(logic [15:0] flit, logic [1:0] mask, bit data);
    int edges = 0;
    @(posedge ring_clk);
    #0.1;
    in_valid = mask;
    in_data = flit;
    @(negedge ring_clk);
    while (in_ready[watched] !== 1'b1 && edges < 100) begin
      @(negedge ring_clk);
      edges++;
    end
    if (data) begin
      data_edge = $realtime + RING_PERIOD / 2.0;
      -> data_due;
    end
    @(posedge ring_clk);
    #0.1;
    in_valid = 2'b00;
    in_data = 'x;
    if (edges >= 100)
      fail($sformatf("flit %04h not taken within 100 ring_clk cycles", flit));
  endtask

  task automatic send_access(access_t a, logic [1:0] mask);
    send_flit({a.write, 7'b0000000, a.address}, mask, 1'b0);
    send_flit(a.data, mask, 1'b1);
  endtask

  task automatic expect_reply(access_t a, string what);
    int edges = 0;
    while (replies.size() < 2 && edges < 200) begin
      @(posedge ring_clk);
      edges++;
    end
    if (replies.size() < 2) begin
      fail($sformatf("no reply to the %s, a %s", what, access_text(a)));
    end else begin
      logic [15:0] header = replies.pop_front();
      logic [15:0] data = replies.pop_front();
      access_t done = performed.size() > 0 ? performed[performed.size() - 1] : a;
      if (header !== {a.write, 7'b1000000, a.address})
        fail($sformatf("the %s, a %s, came back with header %04h", what, access_text(a), header));
      else if (data !== (a.write ? a.data : done.data))
        fail($sformatf("the %s, a %s, came back with data %04h", what, access_text(a), data));
    end
  endtask

  // A flop whose setup or hold window meets the fall of the reset can take either value. Each ring flop of the
  // watched copy therefore takes a random part of its bits from the other copy. The state register keeps the
  // watched copy's value, and the watched copy alternates between trials.
  logic [31:0] torn;
  logic [31:0] mask;
  logic [31:0] differ;
  string mixed;

  `define TEAR(TARGET, DONOR, NAME) \
    mask = random32() & ((32'd1 << $bits(TARGET.NAME)) - 1); \
    differ = 32'(TARGET.NAME) ^ 32'(DONOR.NAME); \
    if ((differ & mask) != 0) \
      mixed = {mixed, " ", `"NAME`"}; \
    torn = (32'(TARGET.NAME) & ~mask) | (32'(DONOR.NAME) & mask); \
    force TARGET.NAME = torn; \
    release TARGET.NAME;

  task automatic tear();
    if (watched == 0) begin
      `TEAR(u_early, u_late, header)
      `TEAR(u_early, u_late, payload)
      `TEAR(u_early, u_late, owned)
      `TEAR(u_early, u_late, cancel)
      `TEAR(u_early, u_late, req)
      `TEAR(u_early, u_late, req_write)
      `TEAR(u_early, u_late, req_addr)
      `TEAR(u_early, u_late, req_wdata)
    end else begin
      `TEAR(u_late, u_early, header)
      `TEAR(u_late, u_early, payload)
      `TEAR(u_late, u_early, owned)
      `TEAR(u_late, u_early, cancel)
      `TEAR(u_late, u_early, req)
      `TEAR(u_late, u_early, req_write)
      `TEAR(u_late, u_early, req_addr)
      `TEAR(u_late, u_early, req_wdata)
    end
  endtask

  // both copies from both resets, so that they start each trial alike
  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 2'b00;
    repeat (6) @(posedge ring_clk);
    #0.2;
    ring_rst_n = 2'b11;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    replies.delete();
    performed.delete();
    for (int r = 0; r < 256; r++)
      registers[1][r] = registers[0][r];
  endtask

  // a read performed carries the register's value, a write the data sent
  function automatic bit same(access_t performed_access, access_t sent);
    return performed_access.write === sent.write && performed_access.address === sent.address
           && (!sent.write || performed_access.data === sent.data);
  endfunction

  int cut_raised;
  int cut_performed;
  int skipped;

  initial begin
    access_t first;
    access_t cut;
    access_t after;
    access_t last;
    real edge_time;
    real core_phase;
    int edge_offset;
    for (int r = 0; r < 256; r++)
      registers[0][r] = 16'(r * 257);

    for (trial = 0; trial < TRIALS; trial++) begin
      watched = trial % 2;
      mixed = "";
      reset_both();

      // an access that completes, then one whose start meets the reset edge, which takes the opposite of each bit
      first.write = random32() & 1;
      first.address = random32();
      first.data = random32();
      send_access(first, 2'b11);
      expect_reply(first, "access before the reset");
      cut.write = !first.write;
      cut.address = ~first.address;
      cut.data = ~first.data;
      performed.delete();
      fork
        send_access(cut, 2'b11);
      join_none

      // the edge that takes the data flit, or one of the next three
      @(data_due);
      edge_offset = trial / 2 % 4;
      edge_time = data_edge + RING_PERIOD * real'(edge_offset);
      core_phase = (edge_time - CORE_PERIOD / 2.0) / CORE_PERIOD;
      core_phase = core_phase - $floor(core_phase);
      #(edge_time - 0.001 - $realtime);
      ring_rst_n[0] = 1'b0;
      #0.002;
      ring_rst_n[1] = 1'b0;
      #0.001;

      // a core_clk edge this close could sample the request before it is torn
      if (core_phase * CORE_PERIOD < 0.005 || (1.0 - core_phase) * CORE_PERIOD < 0.005)
        skipped++;
      else
        tear();
      if (watched == 0 ? u_early.req === 1'b1 : u_late.req === 1'b1)
        cut_raised++;

      repeat (1 + random32() % 4) @(posedge ring_clk);
      #0.2;
      ring_rst_n = 2'b11;
      wait fork;

      // an access in the first cycle after the reset, to the watched copy alone
      after.write = 1'b0;
      after.address = first.address;
      after.data = 16'h0000;
      send_access(after, watched == 0 ? 2'b01 : 2'b10);
      expect_reply(after, "read after the reset");
      repeat (4) @(posedge ring_clk);

      // the cut access at most once and as sent, then the read and nothing else
      if (performed.size() > 0 && same(performed[0], cut)) begin
        cut_performed++;
        void'(performed.pop_front());
      end
      while (performed.size() > 1)
        fail($sformatf("performed a %s, beyond the accesses sent, after a ring reset met the start of a %s (bits from the other copy in%s)",
                       access_text(performed.pop_front()), access_text(cut), mixed));
      if (performed.size() > 0)
        last = performed[0];
      if (performed.size() == 0)
        fail($sformatf("the read of address %02h after the ring reset was not performed", after.address));
      else if (last.write !== 1'b0 || last.address !== after.address)
        fail($sformatf("performed a %s in place of the read of address %02h after the ring reset (bits from the other copy in%s)",
                       access_text(last), after.address, mixed));
      if (replies.size() != 0)
        fail($sformatf("%0d flits left the node after the reply to the read", replies.size()));
    end

    $display("ring-reset-tear: %0d ring resets at the edge that takes a data flit or one of the next three, %0d left whole beside a core_clk edge",
             TRIALS, skipped);
    $display("ring-reset-tear: the request was up after the reset edge in %0d trials, and the cut access was performed %0d times",
             cut_raised, cut_performed);
    if (cut_raised == 0)
      fail("the reset edge never met a raised request");
    finish_run();
  end

  initial begin
    #100us;
    fail("watchdog");
    finish_run();
  end

endmodule
