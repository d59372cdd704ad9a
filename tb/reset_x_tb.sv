`timescale 1ns/1ps

module rqb_reset_x_tb;

  localparam int CONTROLS = 14;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  logic [3:0] query_valid = '0;
  logic [289:0] query_data [4];
  logic [3:0] credit_valid;
  logic [2:0] credit_slot [4];
  logic [3:0] result_valid;
  logic [151:0] result_data [4];

  logic [1:0] ray_valid;
  logic [1:0] ray_ready = 2'b11;
  logic [267:0] ray_data [2];
  logic [1:0] trv_result_valid = '0;
  logic [1:0] trv_result_ready;
  logic [139:0] trv_result_data [2];

  logic csr_in_valid = 1'b0;
  logic [15:0] csr_in_data = 'x;
  logic csr_in_ready;
  logic csr_out_valid;
  logic [15:0] csr_out_data;
  logic csr_out_ready = 1'b1;
  logic [4:0] scan_out;

  // Idle data inputs are driven unknown, so that a control output that leans on them shows up.
  initial begin
    for (int n = 0; n < 4; n++)
      query_data[n] = 'x;
    for (int l = 0; l < 2; l++)
      trv_result_data[l] = 'x;
  end

  rqb_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .q0_query_valid(query_valid[0]),
    .q0_query_data(query_data[0]),
    .q0_credit_valid(credit_valid[0]),
    .q0_credit_slot(credit_slot[0]),
    .q0_result_valid(result_valid[0]),
    .q0_result_data(result_data[0]),
    .q1_query_valid(query_valid[1]),
    .q1_query_data(query_data[1]),
    .q1_credit_valid(credit_valid[1]),
    .q1_credit_slot(credit_slot[1]),
    .q1_result_valid(result_valid[1]),
    .q1_result_data(result_data[1]),
    .q2_query_valid(query_valid[2]),
    .q2_query_data(query_data[2]),
    .q2_credit_valid(credit_valid[2]),
    .q2_credit_slot(credit_slot[2]),
    .q2_result_valid(result_valid[2]),
    .q2_result_data(result_data[2]),
    .q3_query_valid(query_valid[3]),
    .q3_query_data(query_data[3]),
    .q3_credit_valid(credit_valid[3]),
    .q3_credit_slot(credit_slot[3]),
    .q3_result_valid(result_valid[3]),
    .q3_result_data(result_data[3]),
    .trv0_ray_valid(ray_valid[0]),
    .trv0_ray_ready(ray_ready[0]),
    .trv0_ray_data(ray_data[0]),
    .trv0_result_valid(trv_result_valid[0]),
    .trv0_result_ready(trv_result_ready[0]),
    .trv0_result_data(trv_result_data[0]),
    .trv1_ray_valid(ray_valid[1]),
    .trv1_ray_ready(ray_ready[1]),
    .trv1_ray_data(ray_data[1]),
    .trv1_result_valid(trv_result_valid[1]),
    .trv1_result_ready(trv_result_ready[1]),
    .trv1_result_data(trv_result_data[1]),
    .csr_in_valid(csr_in_valid),
    .csr_in_data(csr_in_data),
    .csr_in_ready(csr_in_ready),
    .csr_out_valid(csr_out_valid),
    .csr_out_data(csr_out_data),
    .csr_out_ready(csr_out_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out)
  );

  // control outputs
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{
    "q0_credit_valid", "q1_credit_valid", "q2_credit_valid", "q3_credit_valid",
    "q0_result_valid", "q1_result_valid", "q2_result_valid", "q3_result_valid",
    "trv0_ray_valid", "trv1_ray_valid", "trv0_result_ready", "trv1_result_ready",
    "csr_in_ready", "csr_out_valid"
  };

  assign control = {csr_out_valid, csr_in_ready, trv_result_ready, ray_valid, result_valid, credit_valid};

  // clocks
  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // four-state checks
  bit checking;
  string step = "power-on reset";
  int samples;
  int unknowns;
  int failures;

  task automatic fail(string message);
    failures++;
    $display("reset-x: FAIL at %0t ps, %s: %s", $time, step, message);
  endtask

  task automatic finish_run();
    $display("reset-x: %0d samples, %0d unknown control values, %0d failures", samples, unknowns, failures);
    if (failures == 0 && samples > 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  endtask

  task automatic check_controls(string clock);
    if (!checking)
      return;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        unknowns++;
        fail($sformatf("%s is %b at the %s sample", control_name[i], control[i], clock));
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (credit_valid[n] === 1'b1 && $isunknown(credit_slot[n])) begin
        unknowns++;
        fail($sformatf("q%0d_credit_slot is %b with a credit", n, credit_slot[n]));
      end
    end
    // one sample with unknowns is enough to tell
    if (unknowns > 0)
      finish_run();
  endtask

  always @(negedge core_clk)
    check_controls("core_clk");

  always @(negedge ring_clk)
    check_controls("ring_clk");

  // quadrant and traversal partners
  int credits [4];
  int rays_seen;
  int results_seen;
  logic [9:0] tags [$];

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++)
      if (credit_valid[n] === 1'b1)
        credits[n]++;
    for (int l = 0; l < 2; l++) begin
      if (ray_valid[l] === 1'b1 && ray_ready[l] === 1'b1) begin
        rays_seen++;
        tags.push_back(ray_data[l][265:256]);
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (result_valid[n] === 1'b1) begin
        results_seen++;
        if (result_data[n][21:0] !== 22'(n * 4096 + 17))
          fail($sformatf("q%0d result carries return address %h", n, result_data[n][21:0]));
      end
    end
  end

  task automatic send_queries();
    @(posedge core_clk);
    #0.1;
    for (int n = 0; n < 4; n++) begin
      query_valid[n] = 1'b1;
      query_data[n] = {1'b1, 8'(n + 1), 2'(n), 22'(n * 4096 + 17), 1'(n / 2), {8{32'(n * 1000 + 1)}}};
    end
    @(posedge core_clk);
    #0.1;
    query_valid = '0;
    for (int n = 0; n < 4; n++)
      query_data[n] = 'x;
  endtask

  task automatic return_results();
    logic [9:0] tag;
    while (tags.size() > 0) begin
      tag = tags.pop_front();
      @(posedge core_clk);
      #0.1;
      trv_result_valid[0] = 1'b1;
      trv_result_data[0] = {130'h2a, tag};
      @(negedge core_clk);
      while (trv_result_ready[0] !== 1'b1)
        @(negedge core_clk);
      @(posedge core_clk);
      #0.1;
      trv_result_valid[0] = 1'b0;
      trv_result_data[0] = 'x;
    end
  endtask

  // counts watched by wait_for: 0 to 3 are credits of a quadrant, then rays, then results
  function automatic int count_of(int which);
    if (which < 4)
      return credits[which];
    else if (which == 4)
      return rays_seen;
    else
      return results_seen;
  endfunction

  task automatic wait_for(int which, int target, int cycles, string what);
    for (int i = 0; i < cycles && count_of(which) < target; i++)
      @(negedge core_clk);
    if (count_of(which) < target)
      fail($sformatf("%0d of %0d %s within %0d cycles", count_of(which), target, what, cycles));
  endtask

  // register ring host
  task automatic send_flit(logic [15:0] flit);
    @(posedge ring_clk);
    #0.1;
    csr_in_valid = 1'b1;
    csr_in_data = flit;
    @(negedge ring_clk);
    while (csr_in_ready !== 1'b1)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    csr_in_valid = 1'b0;
    csr_in_data = 'x;
  endtask

  task automatic read_register(int hop, logic [7:0] address, logic [15:0] expected);
    logic [15:0] header;
    logic [15:0] data;
    int edges;
    fork
      begin
        send_flit({1'b0, 1'b0, 1'b0, 3'(hop), 2'b00, address});
        send_flit(16'h0000);
      end
      begin
        edges = 0;
        @(negedge ring_clk);
        while (csr_out_valid !== 1'b1 && edges < 200) begin
          @(negedge ring_clk);
          edges++;
        end
        header = csr_out_data;
        @(negedge ring_clk);
        while (csr_out_valid !== 1'b1 && edges < 200) begin
          @(negedge ring_clk);
          edges++;
        end
        data = csr_out_data;
      end
    join
    if (edges >= 200)
      fail($sformatf("no reply to a read of hop %0d address %02h", hop, address));
    else if (header[14] !== 1'b1 || header[13] !== 1'b0 || data !== expected)
      fail($sformatf("read of hop %0d address %02h returns header %h data %h, expected data %h",
                     hop, address, header, data, expected));
  endtask

  // traffic after each release
  task automatic exercise();
    for (int n = 0; n < 4; n++)
      credits[n] = 0;
    rays_seen = 0;
    results_seen = 0;
    tags.delete();
    wait_for(3, 8, 64, "initial credits of quadrant 3");
    for (int n = 0; n < 3; n++)
      if (credits[n] != 8)
        fail($sformatf("quadrant %0d has %0d initial credits", n, credits[n]));
    repeat (50) @(posedge core_clk);
    read_register(0, 8'h00, 16'h5251);
    read_register(4, 8'h00, 16'h5242);
    send_queries();
    wait_for(4, 4, 2000, "rays on the traversal lanes");
    return_results();
    wait_for(5, 4, 200, "results on the quadrant links");
    repeat (100) @(posedge core_clk);
    $display("reset-x: %s: credits %0d %0d %0d %0d, %0d rays, %0d results", step, credits[0], credits[1],
             credits[2], credits[3], rays_seen, results_seen);
  endtask

  initial begin
    $display("reset-x: checking %0d control outputs of rqb_top", CONTROLS);

    // The resets fall from unknown before the first edge, so that the synchronisers clear at once and no flop
    // behind them sees an unknown reset, which Icarus would take as released.
    step = "power-on reset";
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.37;
    core_rst_n = 1'b1;
    step = "after the release of both resets";
    exercise();

    step = "core reset alone";
    @(posedge core_clk);
    #0.21;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.63;
    core_rst_n = 1'b1;
    step = "after the release of the core reset";
    exercise();

    step = "ring reset alone";
    @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
    step = "after the release of the ring reset";
    repeat (8) @(posedge ring_clk);
    read_register(0, 8'h00, 16'h5251);
    read_register(3, 8'h06, 16'h0000);
    repeat (20) @(posedge core_clk);
    $display("reset-x: %s: registers of the top and u_bank2 read back", step);

    finish_run();
  end

  initial begin
    #20us;
    fail("watchdog");
    finish_run();
  end

endmodule
