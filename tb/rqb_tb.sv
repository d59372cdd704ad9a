`timescale 1ns/1ps

module rqb_tb;

  import rqb_ref_pkg::*;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_ALTERNATE = 1;
  localparam int KIND_ZERO = 2;
  localparam int KIND_ONE = 3;
  localparam int KIND_WARP = 4;

  localparam int DEST_RANDOM = 0;
  localparam int DEST_SELF = 1;
  localparam int DEST_FIXED = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int RESET = 0;
  localparam int WAKING = 1;
  localparam int RUNNING = 2;

  localparam int HOST_IDLE = 0;
  localparam int HOST_HEADER = 1;
  localparam int HOST_DATA = 2;
  localparam int HOST_REPLY = 3;

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] PAD_TIMEOUT = 8'h02;
  localparam logic [7:0] BATCH_IDLE = 8'h03;
  localparam logic [7:0] STRAY_COUNT = 8'h04;
  localparam logic [7:0] LATENCY_BANK0 = 8'h05;
  localparam logic [7:0] RAYS_IN = 8'h09;
  localparam logic [7:0] RAYS_OUT = 8'h0a;
  localparam logic [7:0] RESULTS_OUT = 8'h0b;
  localparam logic [7:0] BATCHES_OUT = 8'h0c;
  localparam logic [7:0] OVERRUN_COUNT = 8'h0d;
  localparam logic [7:0] SCRATCH = 8'h0e;
  localparam logic [7:0] RAYS_WRITTEN = 8'h01;
  localparam logic [7:0] RAYS_READ = 8'h02;
  localparam logic [7:0] SLOTS_FREED = 8'h03;
  localparam logic [7:0] RING0_STATUS = 8'h04;
  localparam logic [7:0] BANK_SCRATCH = 8'h06;

  // clocks, resets and ports
  real period_ns = 1.0;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 2.75;
  string test = "workload";
  longint limit_cycles = 200000;
  longint test_start;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_fell = 1'b0;
  logic ring_rst_at_edge = 1'b0;

  logic [3:0] query_valid = '0;
  logic [289:0] query_data [4];
  logic [3:0] credit_valid;
  logic [2:0] credit_slot [4];
  logic [3:0] result_valid;
  logic [151:0] result_data [4];

  logic [1:0] ray_valid;
  logic [1:0] ray_ready = '0;
  logic [267:0] ray_data [2];
  logic [1:0] trv_result_valid = '0;
  logic [1:0] trv_result_ready;
  logic [139:0] trv_result_data [2];

  logic csr_in_valid = 1'b0;
  logic [15:0] csr_in_data = '0;
  logic csr_in_ready;
  logic csr_out_valid;
  logic [15:0] csr_out_data;
  logic csr_out_ready = 1'b0;
  logic [4:0] scan_out;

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

  // core domain state
  event cycle_done;
  longint cycle_count;
  int phase = -1;
  longint release_cycle;
  longint ready_early = -1;
  bit wake_reported;
  bit initial_checked;

  // quadrant partners
  int gen_rate [4];
  int gen_warp_min [4];
  int gen_warp_max [4];
  int gen_lone_pct [4];
  int gen_kind [4];
  int gen_dest [4];
  int gen_dest_value [4];
  int gen_gap_min [4];
  int gen_gap_max [4];
  int gen_open_pct [4];
  bit gen_sync;
  bit traffic_on;

  typedef struct {
    int size;
    int kind;
    int dest;
  } warp_plan_t;
  warp_plan_t plan [4][$];

  int seq [4];
  int warp_left [4];
  int warp_kind_now [4];
  int gen_kind_now [4];
  int warp_dest_now [4];
  int warp_id_now [4];
  int warp_instance_now [4];
  bit warp_open_now [4];
  bit warp_random_now [4];
  int gap_left [4];
  int alternate [4];
  int warp_count;
  bit overrun_request [4];
  int overruns_sent;
  longint first_send [4];
  int sync_groups [$];

  // a credit is used credit_delay cycles after it arrives, 1 being the cycle after
  int credit_delay;
  longint credit_cycles [4][$];
  longint credits_back [4];

  // traversal partner
  int ready_mode [2];
  int ready_pct [2];
  int lat_min = 100;
  int lat_max = 200;
  int result_lane_mode;
  int dup_same_pct;
  int dup_next_pct;
  longint burst_until = -1;
  int hold_mask;
  longint hold_from;
  int hold_cycles;
  logic [139:0] due [longint][$];
  logic [139:0] lane_queue [2][$];
  bit result_pool;
  logic [139:0] pool [$];
  bit offer_valid [2];
  logic [139:0] offer_data [2];
  bit dup_pending [2];
  logic [139:0] dup_data [2];
  int stray_tags [$];
  bit hold_kind [2];
  logic [139:0] held [RINGS][$];
  bit note_results;
  longint result_cycle [int];

  // register ring host
  typedef struct {
    bit write;
    int hop;
    logic [1:0] reserved;
    logic [7:0] address;
    logic [15:0] data;
  } csr_request_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit lost;
  } csr_reply_t;

  csr_request_t csr_requests [$];
  csr_reply_t csr_replies [int];
  int csr_tickets;
  int csr_served;
  int csr_done;
  int host_state = HOST_IDLE;
  csr_request_t host_request;
  int host_ticket;
  int host_wait;
  bit out_second;
  logic [15:0] out_header;
  int out_ready_pct = 100;
  bit cancel_tickets [int];

  // requests whose data flit the ring took, oldest first, more than one only while csr_pipeline is set
  bit csr_pipeline;
  csr_request_t flight_requests [$];
  int flight_tickets [$];
  event csr_data_taken;
  int core_reset_ring_edges;
  int ring_release_edges = -1;
  bit ring_waiting_since_release;

  // csr_in_ready after each core reset, judged once its cycle 0 is known
  typedef struct {
    real asserted;
    real cycle0;
    int edges;
    bit fell;
    real high_edge;
    int high_count;
  } ready_watch_t;
  ready_watch_t ready_watch [$];

  bit cancel_done;
  bit first_done;
  logic [15:0] first_value;
  int cancel_hop;
  logic [7:0] cancel_address;
  logic [15:0] cancel_data;
  bit cancel_write;
  csr_reply_t cancel_reply;
  bit behind_done;
  csr_reply_t behind_reply;

  // figures
  longint snap_cycle;
  longint snap_taken;
  longint snap_rays;
  longint snap_results;
  longint snap_starved [2][2];
  int dup_same_sent;
  int dup_next_sent;
  int strays_sent;
  longint credit_starved [4];
  longint shadow_wait;
  int shadow_starved;
  longint snap_credit_starved [4];
  int window_rays;
  longint result_waits;
  longint lane_waits [2];
  longint lane_waits_from [2];
  int store_peak;
  int lane_store_peak [2];
  int idle_run [4];
  int idle_run_max;
  int hold_run [4];
  logic [3:0] send_history [4];
  longint send_misses [3];

  // directed queries
  typedef struct {
    int kind;
    bit new_warp;
    bit last;
  } directed_t;
  directed_t directed [4][$];
  int directed_ids [$];
  int directed_last [4];

  // top-level flow
  initial begin : main
    int seed_value;
    string names [$];
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));

    // a run of several tests names them joined by +, and each after the first starts from a core reset
    names.push_back("");
    for (int i = 0; i < test.len(); i++)
      if (test[i] == "+")
        names.push_back("");
      else
        names[names.size() - 1] = {names[names.size() - 1], test.substr(i, i)};
    seed_value = name_seed(names[0]);
    void'($value$plusargs("seed=%d", seed_value));
    reseed(seed_value);
    ring_phase_ns = 2.0 * period_ns + period_ns * (0.62 + 0.26 * real'(range(0, 100)) / 100.0);
    init_bench();
    $display("rqb_tb: test %s, seed %0d, core period %0.3f ns, ring period %0.3f ns", test, seed_value, period_ns, ring_period_ns);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ns / 2.0);
          ring_clk = 1'b0;
          #(ring_period_ns / 2.0);
        end
      end
      core_domain();
      ring_domain();
      watchdog();
    join_none

    foreach (names[k]) begin
      if (k > 0)
        next_test(names[k]);
      case (names[k])
        "workload": test_workload();
        "tail": test_tail();
        "one_quadrant": test_one_quadrant();
        "core_reset": test_core_reset();
        "sync_warps": test_sync_warps();
        "one_bank": test_one_bank();
        "odd_warps": test_odd_warps();
        "ring_reset": test_ring_reset();
        "lane_stall": test_lane_stall();
        "wrap": test_wrap();
        "alternating": test_alternating();
        "short_batches": test_short_batches();
        "full_rate": test_full_rate();
        "sustained_rate": test_sustained_rate();
        "own_quadrant": test_own_quadrant();
        "one_kind": test_one_kind();
        "lone_warps": test_lone_warps();
        "reserved_slots": test_reserved_slots();
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
      send_report(names[k]);
    end
    finish_run();
  end

  function automatic int name_seed(string name);
    int value = 1;
    for (int i = 0; i < name.len(); i++)
      value = value * 31 + int'(name[i]);
    return value;
  endfunction

  function automatic void reseed(int value);
    rqb_ref_pkg::seed = 32'h9e37_79b9 ^ value;
    if (rqb_ref_pkg::seed == 0)
      rqb_ref_pkg::seed = 1;
  endfunction

  // the next test of a run: the core reset is released by its own start
  task automatic next_test(string name);
    wait_cycles(20);
    assert_core();
    partners_default();
    reseed(name_seed(name));
    pending_peak = 0;
    quadrant_pending_peak = 0;
    lane_pending_peak = '{0, 0};
    test_start = cycle_count;
    $display("rqb_tb: test %s from a core reset in cycle %0d", name, cycle_count);
  endtask

  // every variable set here, since gate-level runs start the bench's variables at random
  task automatic init_bench();
    rqb_ref_pkg::init();
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_fell = 1'b0;
    ring_rst_at_edge = 1'b0;
    query_valid = '0;
    ray_ready = '0;
    trv_result_valid = '0;
    csr_in_valid = 1'b0;
    csr_in_data = '0;
    csr_out_ready = 1'b0;
    limit_cycles = 200000;
    test_start = 0;
    cycle_count = 0;
    phase = -1;
    release_cycle = 0;
    ready_early = -1;
    wake_reported = 0;
    initial_checked = 0;
    warp_count = 0;
    overruns_sent = 0;
    sync_groups.delete();
    directed_ids.delete();
    for (int n = 0; n < 4; n++) begin
      query_data[n] = '0;
      plan[n].delete();
      directed[n].delete();
      directed_last[n] = -1;
      seq[n] = 0;
      warp_left[n] = 0;
      warp_kind_now[n] = 0;
      gen_kind_now[n] = KIND_RANDOM;
      warp_dest_now[n] = 0;
      warp_id_now[n] = 0;
      warp_instance_now[n] = 0;
      warp_open_now[n] = 0;
      warp_random_now[n] = 0;
      gap_left[n] = 0;
      alternate[n] = 0;
      overrun_request[n] = 0;
      first_send[n] = -1;
      credit_starved[n] = 0;
      snap_credit_starved[n] = 0;
      credit_cycles[n].delete();
      credits_back[n] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      trv_result_data[l] = '0;
      lane_queue[l].delete();
      offer_valid[l] = 0;
      offer_data[l] = '0;
      dup_pending[l] = 0;
      dup_data[l] = '0;
      snap_starved[l][0] = 0;
      snap_starved[l][1] = 0;
    end
    pool.delete();
    due.delete();
    stray_tags.delete();
    result_cycle.delete();
    csr_requests.delete();
    csr_replies.delete();
    csr_tickets = 0;
    csr_served = 0;
    csr_done = 0;
    host_state = HOST_IDLE;
    host_request = '{default: 0};
    host_ticket = 0;
    host_wait = 0;
    out_second = 0;
    out_header = '0;
    cancel_tickets.delete();
    flight_requests.delete();
    flight_tickets.delete();
    core_reset_ring_edges = 0;
    ring_release_edges = -1;
    ring_waiting_since_release = 0;
    ready_watch.delete();
    cancel_done = 0;
    first_done = 0;
    first_value = '0;
    cancel_write = 0;
    cancel_reply = '{default: 0};
    behind_done = 0;
    behind_reply = '{default: 0};
    cancel_hop = 0;
    cancel_address = '0;
    cancel_data = '0;
    snap_cycle = 0;
    snap_taken = 0;
    snap_rays = 0;
    snap_results = 0;
    dup_same_sent = 0;
    dup_next_sent = 0;
    strays_sent = 0;
    shadow_wait = 0;
    shadow_starved = 0;
    window_rays = 0;
    result_waits = 0;
    lane_waits = '{0, 0};
    lane_waits_from = '{0, 0};
    store_peak = 0;
    lane_store_peak = '{0, 0};
    idle_run = '{0, 0, 0, 0};
    idle_run_max = 0;
    hold_run = '{0, 0, 0, 0};
    send_history = '{default: '0};
    send_misses = '{0, 0, 0};
    partners_default();
  endtask

  // partner settings that a test may change
  task automatic partners_default();
    gen_sync = 0;
    traffic_on = 0;
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = 0;
      gen_warp_min[n] = 32;
      gen_warp_max[n] = 32;
      gen_lone_pct[n] = 0;
      gen_kind[n] = KIND_RANDOM;
      gen_dest[n] = DEST_RANDOM;
      gen_dest_value[n] = 0;
      gen_gap_min[n] = 0;
      gen_gap_max[n] = 0;
      gen_open_pct[n] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      ready_mode[l] = READY_ALWAYS;
      ready_pct[l] = 100;
    end
    credit_delay = 1;
    lat_min = 100;
    lat_max = 200;
    result_lane_mode = 0;
    result_pool = 0;
    dup_same_pct = 0;
    dup_next_pct = 0;
    burst_until = -1;
    hold_mask = 0;
    hold_from = 0;
    hold_cycles = 0;
    hold_kind = '{0, 0};
    for (int r = 0; r < RINGS; r++)
      held[r].delete();
    note_results = 0;
    out_ready_pct = 100;
    csr_pipeline = 0;
  endtask

  task automatic watchdog();
    forever begin
      @(cycle_done);
      if (cycle_count - test_start > limit_cycles) begin
        fail($sformatf("watchdog: test passed %0d cycles", limit_cycles));
        finish_run();
      end
      if (errors > 200)
        finish_run();
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    $display("rqb_tb: %0d queries taken, %0d rays, %0d results, %0d batches (%0d short), %0d core resets",
             total_taken, total_rays, total_results, batches.size(), short_batches, resets);
    if (link_latency_min >= 0)
      $display("rqb_tb: results reached their link %0d cycles after they were taken at the earliest", link_latency_min);
    if (strays_sent + dup_same_sent + dup_next_sent > 0)
      $display("rqb_tb: %0d strays injected, %0d duplicates on the other lane in the same cycle, %0d in the next cycle",
               strays_sent, dup_same_sent, dup_next_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  // core domain: inputs change after the falling edge, outputs are read once they settle
  task automatic core_domain();
    forever begin
      @(negedge core_clk);
      cycle_count++;
      rqb_ref_pkg::cycle = cycle_count;
      drive_ready();
      #(period_ns * 0.05);
      core_cycle();
      -> cycle_done;
    end
  endtask

  task automatic drive_ready();
    for (int l = 0; l < 2; l++) begin
      case (ready_mode[l])
        READY_ALWAYS: ray_ready[l] = 1'b1;
        READY_RANDOM: ray_ready[l] = chance(ready_pct[l]);
        default: ray_ready[l] = 1'b0;
      endcase
      if (!core_rst_n)
        ray_ready[l] = chance(50);
    end
  endtask

  task automatic core_cycle();
    if (!core_rst_n || core_rst_fell) begin
      // an assertion in this very time step may not have reached the design yet, so the next sample judges it
      bit settled = phase == RESET || core_rst_fell;
      core_rst_fell = 1'b0;
      if (phase != RESET) begin
        phase = RESET;
        if (host_state != HOST_IDLE)
          cancel_tickets[host_ticket] = 1;
        foreach (flight_tickets[k])
          cancel_tickets[flight_tickets[k]] = 1;
        rqb_ref_pkg::core_reset();
        partners_reset();
      end
      if (settled && (resets > 1 || cycle_count > 8))
        check_quiet("after the assertion of core_rst_n");
      drive_junk();
      return;
    end

    if (phase == RESET) begin
      phase = WAKING;
      release_cycle = cycle_count;
      ready_early = -1;
      wake_reported = 0;
      initial_checked = 0;
      rqb_ref_pkg::core_release();
      query_valid = '0;
      trv_result_valid = '0;
    end

    if (phase == WAKING) begin
      bit initial_credit = 1'b1;
      check_quiet_outputs("between the release of core_rst_n and cycle 1");
      if (trv_result_ready != 2'b00 && ready_early < 0)
        ready_early = cycle_count;

      // cycle 1 brings entry 0 to every quadrant, so any other credit before it is left from before the reset
      for (int n = 0; n < 4; n++)
        if (!credit_valid[n] || credit_slot[n] != 3'd0)
          initial_credit = 1'b0;
      for (int n = 0; n < 4; n++)
        if (credit_valid[n]) begin
          if (initial_credit)
            take_credit(n, int'(credit_slot[n]));
          else
            fail($sformatf("quadrant %0d: credit for entry %0d after the assertion of core_rst_n, ahead of the initial credits",
                           n, credit_slot[n]));
        end
      if (first_credit >= 0) begin
        phase = RUNNING;
        foreach (ready_watch[k])
          if (ready_watch[k].cycle0 < 0.0)
            ready_watch[k].cycle0 = $realtime - period_ns * 1.55;
        if (ready_early >= 0 && ready_early < cycle0)
          fail($sformatf("trv_result_ready high %0d cycles before cycle 0", cycle0 - ready_early));
        $display("rqb_tb: cycle 0 is %0d cycles after the release of core_rst_n", cycle0 - release_cycle);
      end else if (cycle_count - release_cycle > 64 && !wake_reported) begin
        fail("no initial credit within 64 cycles of the release of core_rst_n");
        wake_reported = 1;
      end
      return;
    end

    for (int n = 0; n < 4; n++)
      if (result_valid[n])
        delivered(n, result_data[n]);

    lanes(ray_valid, ray_ready, ray_data[0], ray_data[1]);
    while (moved_ids.size() > 0)
      schedule_result(moved_ids.pop_front());

    drive_results();
    drive_queries();

    for (int n = 0; n < 4; n++)
      if (credit_valid[n])
        take_credit(n, int'(credit_slot[n]));

    if (!initial_checked && cycle_count >= first_credit + QUEUE_ENTRIES) begin
      initial_checked = 1;
      for (int n = 0; n < 4; n++)
        if (initial_credits[n] != QUEUE_ENTRIES)
          fail($sformatf("quadrant %0d got %0d initial credits, expected %0d", n, initial_credits[n], QUEUE_ENTRIES));
    end

    for (int l = 0; l < 2; l++) begin
      result_half_bound : assert (lane_pending[l] <= RESULT_HALF)
        else fail($sformatf("lane %0d: %0d results taken and not yet on a result link, over its half of the store, %0d (%0d of both lanes, at most %0d)",
                            l, lane_pending[l], RESULT_HALF, pending_total(), RESULT_ENTRIES));
      if (lane_pending[l] > lane_store_peak[l])
        lane_store_peak[l] = lane_pending[l];
    end
    if (pending_total() > store_peak)
      store_peak = pending_total();

    check_sends();
  endtask

  // Holders are the quadrants that took part in the read ports' turn two cycles before, counted a cycle early for
  // margin, and a quadrant whose oldest result waited a cycle longer than it needs took part in it. Only the first
  // miss of each rule in a test is reported on its own, so that a broken rule does not end the run.
  task automatic check_sends();
    int holders = 0;
    for (int n = 0; n < 4; n++)
      if (result_valid[n] || (oldest_taken(n) >= 0 && cycle_count - oldest_taken(n) >= RESULT_HOLD_CYCLES))
        holders++;

    for (int n = 0; n < 4; n++) begin
      bit waiting = oldest_taken(n) >= 0 && cycle_count - oldest_taken(n) >= RESULT_SEND_CYCLES;

      // missed sends
      if (waiting && !result_valid[n]) begin
        if (holders <= 2) begin
          if (send_misses[0] == 0)
            fail($sformatf("quadrant %0d: no result on the link, with %0d results waiting, the oldest taken %0d cycles before, and at most %0d quadrants holding results",
                           n, pending(n), cycle_count - oldest_taken(n), holders));
          send_misses[0]++;
        end else if (idle_run[n] >= 2) begin
          if (send_misses[1] == 0)
            fail($sformatf("quadrant %0d: no result on the link in %0d cycles in a row, with %0d results waiting, the oldest taken %0d cycles before, and up to %0d quadrants holding results",
                           n, idle_run[n] + 1, pending(n), cycle_count - oldest_taken(n), holders));
          send_misses[1]++;
        end
        idle_run[n]++;
        if (idle_run[n] > idle_run_max)
          idle_run_max = idle_run[n];
      end else begin
        idle_run[n] = 0;
      end

      // two sends in every four cycles
      hold_run[n] = (waiting || result_valid[n]) ? hold_run[n] + 1 : 0;
      send_history[n] = {send_history[n][2:0], result_valid[n]};
      if (hold_run[n] >= 4 && $countones(send_history[n]) < 2) begin
        if (send_misses[2] == 0)
          fail($sformatf("quadrant %0d: %0d results on the link in four cycles in a row, with results waiting in all of them, %0d now, and up to %0d quadrants holding results",
                         n, $countones(send_history[n]), pending(n), holders));
        send_misses[2]++;
      end
    end
  endtask

  task automatic send_report(string name);
    if (send_misses[0] + send_misses[1] + send_misses[2] > 1)
      fail($sformatf("test %s: a quadrant with results waiting sent none in %0d cycles with at most two quadrants holding results, none for a third cycle in a row in %0d cycles, up to %0d cycles in a row, and fewer than two in four cycles in %0d cycles",
                     name, send_misses[0], send_misses[1], idle_run_max, send_misses[2]));
    send_misses = '{0, 0, 0};
    idle_run_max = 0;
  endtask

  task automatic check_quiet_outputs(string when);
    for (int n = 0; n < 4; n++) begin
      if (credit_valid[n] && phase == RESET)
        fail($sformatf("quadrant %0d: credit %s", n, when));
      if (result_valid[n])
        fail($sformatf("quadrant %0d: result %s", n, when));
    end
    for (int l = 0; l < 2; l++)
      if (ray_valid[l])
        fail($sformatf("lane %0d: ray offered %s", l, when));
  endtask

  task automatic check_quiet(string when);
    check_quiet_outputs(when);
    if (trv_result_ready != 2'b00)
      fail($sformatf("trv_result_ready %b %s", trv_result_ready, when));
  endtask

  // partners in reset keep driving, and the batcher must ignore them
  task automatic drive_junk();
    for (int n = 0; n < 4; n++) begin
      query_valid[n] = chance(50);
      if (query_valid[n]) begin
        query_data[n] = make_query(n, int'(random32() & 1), n, 255, 1'b1);
        query_sent(n, query_data[n], 1'b0, -1);
      end
    end
    for (int l = 0; l < 2; l++) begin
      trv_result_valid[l] = chance(50);
      trv_result_data[l] = {random32(), random32(), random32(), random32(), random32()};
    end
  endtask

  task automatic partners_reset();
    for (int n = 0; n < 4; n++) begin
      warp_left[n] = 0;
      gap_left[n] = 0;
      plan[n].delete();
      directed[n].delete();
      overrun_request[n] = 0;
      first_send[n] = -1;
    end
    due.delete();
    pool.delete();
    for (int r = 0; r < RINGS; r++)
      held[r].delete();
    for (int l = 0; l < 2; l++) begin
      lane_queue[l].delete();
      offer_valid[l] = 0;
      dup_pending[l] = 0;
    end
    burst_until = -1;
    hold_mask = 0;
    lanes_idle();
  endtask

  // quadrants
  function automatic void take_credit(int n, int slot);
    credit(n, slot);
    credits_back[n]++;
    credit_cycles[n].push_back(cycle_count);
    if (credit_cycles[n].size() > QUEUE_ENTRIES)
      void'(credit_cycles[n].pop_front());
  endfunction

  // a credit counts from credit_delay cycles after its arrival, and this cycle's credits arrive after the queries
  function automatic bit may_send(int n);
    int recent = 0;
    foreach (credit_cycles[n][k])
      if (credit_cycles[n][k] > cycle_count - credit_delay)
        recent++;
    return credits_held[n] > recent;
  endfunction

  function automatic logic [289:0] make_query(int n, int kind, int dest, int warp_id, bit last);
    logic [289:0] q;
    logic [31:0] address = random32();
    for (int w = 0; w < 8; w++)
      q[w*32 +: 32] = random32();
    q[31:0] = {n[1:0], seq[n][29:0]};
    seq[n]++;
    q[256] = kind[0];
    q[280:257] = {dest[1:0], address[21:0]};
    q[288:281] = warp_id[7:0];
    q[289] = last;
    return q;
  endfunction

  function automatic int pick_kind(int n, int mode);
    case (mode)
      KIND_ALTERNATE: begin
        alternate[n] ^= 1;
        return alternate[n];
      end
      KIND_ZERO: return 0;
      KIND_ONE: return 1;
      KIND_WARP: return warp_kind_now[n];
      default: return int'(random32() & 1);
    endcase
  endfunction

  task automatic start_warp(int n, int size, int kind_mode, int dest_mode, int dest_value, bit open_end);
    warp_left[n] = size;
    warp_id_now[n] = (warp_id_now[n] + 1) % 256;
    warp_count++;
    warp_instance_now[n] = warp_count;
    warp_open_now[n] = open_end;
    warp_kind_now[n] = int'(random32() & 1);
    gen_kind_now[n] = kind_mode;
    warp_dest_now[n] = dest_mode == DEST_FIXED ? dest_value : -1;
    warp_random_now[n] = dest_mode == DEST_RANDOM;
    if (dest_mode == DEST_SELF)
      warp_dest_now[n] = n;
  endtask

  task automatic send_ray(int n);
    int kind = pick_kind(n, gen_kind_now[n]);
    int dest = warp_random_now[n] ? range(0, 3) : warp_dest_now[n];
    bit last = warp_left[n] == 1 && !warp_open_now[n];
    query_valid[n] = 1'b1;
    query_data[n] = make_query(n, kind, dest, warp_id_now[n], last);
    query_sent(n, query_data[n], 1'b1, warp_instance_now[n]);
    if (first_send[n] < 0)
      first_send[n] = cycle_count;
    warp_left[n]--;
    if (warp_left[n] == 0)
      gap_left[n] = range(gen_gap_min[n], gen_gap_max[n]);
  endtask

  task automatic send_directed(int n);
    directed_t d = directed[n].pop_front();
    if (d.new_warp) begin
      warp_id_now[n] = (warp_id_now[n] + 1) % 256;
      warp_count++;
      warp_instance_now[n] = warp_count;
    end
    query_valid[n] = 1'b1;
    query_data[n] = make_query(n, d.kind, n, warp_id_now[n], d.last);
    query_sent(n, query_data[n], 1'b1, warp_instance_now[n]);
    directed_ids.push_back(int'(query_data[n][31:0]));
    directed_last[n] = int'(query_data[n][31:0]);
  endtask

  task automatic drive_queries();
    bit sync_go = gen_sync && traffic_on;
    for (int n = 0; n < 4; n++)
      if (warp_left[n] != 0 || gap_left[n] != 0 || !may_send(n) || plan[n].size() != 0 || gen_rate[n] == 0)
        sync_go = 0;

    for (int n = 0; n < 4; n++) begin
      query_valid[n] = 1'b0;
      if (!may_send(n) && traffic_on && gen_rate[n] == 100 && gap_left[n] == 0)
        credit_starved[n]++;
      if (overrun_request[n] && credits_held[n] == 0) begin
        // a lone warp of its own, so that the dropped query cannot join a warp
        overrun_request[n] = 0;
        overruns_sent++;
        warp_count++;
        query_valid[n] = 1'b1;
        query_data[n] = make_query(n, int'(random32() & 1), n, (warp_id_now[n] + 128) % 256, 1'b1);
        query_sent(n, query_data[n], 1'b0, warp_count);
      end else if (directed[n].size() > 0) begin
        if (may_send(n))
          send_directed(n);
      end else if (warp_left[n] > 0) begin
        if (may_send(n) && chance(gen_rate[n] == 0 ? 100 : gen_rate[n]))
          send_ray(n);
      end else if (gap_left[n] > 0) begin
        gap_left[n]--;
      end else if (plan[n].size() > 0) begin
        if (may_send(n)) begin
          warp_plan_t p = plan[n].pop_front();
          start_warp(n, p.size, p.kind < 0 ? KIND_RANDOM : (p.kind == 0 ? KIND_ZERO : KIND_ONE),
                     p.dest < 0 ? DEST_RANDOM : DEST_FIXED, p.dest, 1'b0);
          send_ray(n);
        end
      end else if (traffic_on && gen_rate[n] > 0 && may_send(n)) begin
        if (gen_sync ? sync_go : chance(gen_rate[n])) begin
          int size = chance(gen_lone_pct[n]) ? 1 : range(gen_warp_min[n], gen_warp_max[n]);
          start_warp(n, size, gen_kind[n], gen_dest[n], gen_dest_value[n], chance(gen_open_pct[n]));
          send_ray(n);
        end
      end
    end
    if (sync_go)
      for (int n = 0; n < 4; n++)
        sync_groups.push_back(warp_instance_now[n]);
  endtask

  // traversal
  task automatic schedule_result(int id);
    logic [139:0] result;
    longint when = cycle_count + range(lat_min, lat_max);
    int tag = queries[id].tag;
    int ring = ring_of(tag);
    result = {hit_of(queries[id].data[255:0]), tag[9:0]};
    if (burst_until > cycle_count && when < burst_until)
      when = burst_until;
    if (hold_kind[(tag >> 7) & 1]) begin
      held[ring].push_back(result);
      return;
    end
    if (hold_mask[ring] && cycle_count >= hold_from) begin
      hold_mask[ring] = 1'b0;
      when = cycle_count + hold_cycles;
      $display("rqb_tb: holding the result of %s for %0d cycles", tag_text(tag), hold_cycles);
    end
    due[when].push_back(result);
  endtask

  function automatic int result_lane();
    case (result_lane_mode)
      1: return 0;
      2: return 1;
      default: return int'(random32() & 1);
    endcase
  endfunction

  function automatic bit traversal_empty();
    return due.size() == 0 && pool.size() == 0 && lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !offer_valid[0] && !offer_valid[1]
           && stray_tags.size() == 0;
  endfunction

  task automatic drive_results();
    if (due.exists(cycle_count)) begin
      foreach (due[cycle_count][k]) begin
        if (result_pool) begin
          pool.push_back(due[cycle_count][k]);
        end else begin
          int lane = result_lane();
          lane_queue[lane].push_back(due[cycle_count][k]);
        end
      end
      due.delete(cycle_count);
    end

    // a unit with two results due offers both, one on each lane
    if (result_pool) begin
      int lane = result_lane();
      for (int k = 0; k < 2; k++) begin
        if (pool.size() > 0 && !offer_valid[lane] && lane_queue[lane].size() == 0)
          lane_queue[lane].push_back(pool.pop_front());
        lane = 1 - lane;
      end
    end

    for (int l = 0; l < 2; l++) begin
      if (!offer_valid[l]) begin
        if (dup_pending[l] && trv_result_ready[l]) begin
          offer_valid[l] = 1;
          offer_data[l] = dup_data[l];
        end else if (stray_tags.size() > 0 && trv_result_ready[l]) begin
          int tag = stray_tags.pop_front();
          offer_valid[l] = 1;
          offer_data[l] = {random32(), random32(), random32(), random32(), random32()};
          offer_data[l][9:0] = tag[9:0];
          strays_sent++;
        end else if (lane_queue[l].size() > 0) begin
          offer_valid[l] = 1;
          offer_data[l] = lane_queue[l].pop_front();
        end
      end
      dup_pending[l] = 0;
    end

    // the same slot on both lanes in one cycle: lane 1's copy is stray
    if (dup_same_pct > 0 && offer_valid[0] && !offer_valid[1] && trv_result_ready == 2'b11 && tag_owner.exists(int'(offer_data[0][9:0]))
        && chance(dup_same_pct)) begin
      offer_valid[1] = 1;
      offer_data[1] = {~offer_data[0][139:10], offer_data[0][9:0]};
      dup_same_sent++;
    end

    for (int l = 0; l < 2; l++) begin
      trv_result_valid[l] = offer_valid[l];
      trv_result_data[l] = offer_valid[l] ? offer_data[l] : '0;
    end

    for (int l = 0; l < 2; l++) begin
      if (offer_valid[l] && trv_result_ready[l]) begin
        int tag = int'(offer_data[l][9:0]);
        int owner = tag_owner.exists(tag) ? tag_owner[tag] : -1;
        bit genuine = result_taken(l, offer_data[l]);
        if (genuine && note_results)
          result_cycle[owner] = cycle_count;
        offer_valid[l] = 0;
        if (genuine && dup_next_pct > 0 && chance(dup_next_pct)) begin
          dup_pending[l] = 1;
          dup_next_sent++;
          dup_data[l] = {offer_data[l][139:10] ^ 130'h1, offer_data[l][9:0]};
        end
      end else if (offer_valid[l]) begin
        result_waits++;
        lane_waits[l]++;
      end
    end
  endtask

  // register ring host
  task automatic ring_domain();
    forever begin
      @(negedge ring_clk);
      ring_drive();
      #(ring_period_ns / 2.0 - 0.02);
      ring_sample();
    end
  endtask

  // a pulse can fall between two samples of the core domain
  always @(negedge core_rst_n) begin
    ready_watch_t reset;
    core_rst_fell = 1'b1;
    reset.asserted = $realtime;
    reset.cycle0 = -1.0;
    reset.edges = 0;
    reset.fell = 1'b0;
    reset.high_edge = -1.0;
    reset.high_count = 0;
    if (cycle_count > 8)
      ready_watch.push_back(reset);
  end

  // The level that a ring_clk edge sets holds until the next edge. It must be low after one of the first three
  // edges that follow the assertion of core_rst_n, however short the reset, and after every later edge before
  // cycle 0. Until the third edge the node may still show the state from before the assertion.
  always @(posedge ring_clk) begin
    real edge_time;
    ready_watch_t judged;
    edge_time = $realtime;
    #(0.1);
    for (int k = 0; k < ready_watch.size(); k++) begin
      if (ready_watch[k].asserted >= edge_time)
        continue;
      ready_watch[k].edges++;
      if (!csr_in_ready && ready_watch[k].edges <= 3)
        ready_watch[k].fell = 1'b1;
      if (csr_in_ready && ready_watch[k].edges >= 3 && ready_watch[k].high_edge < 0.0) begin
        ready_watch[k].high_edge = edge_time;
        ready_watch[k].high_count = ready_watch[k].edges;
      end
    end
    while (ready_watch.size() > 0 && ready_watch[0].edges >= 3 && ready_watch[0].cycle0 >= 0.0 && edge_time >= ready_watch[0].cycle0) begin
      judged = ready_watch.pop_front();
      if (!judged.fell)
        fail($sformatf("csr_in_ready high after each of the first three ring_clk edges that followed the assertion of core_rst_n at %0.3f ns (cycle 0 at %0.3f ns)",
                       judged.asserted, judged.cycle0));
      else if (judged.high_edge >= 0.0 && judged.high_edge < judged.cycle0)
        fail($sformatf("csr_in_ready high after ring_clk edge %0d that followed the assertion of core_rst_n at %0.3f ns, before cycle 0 at %0.3f ns",
                       judged.high_count, judged.asserted, judged.cycle0));
    end
  end

  always @(posedge ring_clk) begin
    ring_rst_at_edge = ring_rst_n;
    if (!core_rst_n)
      core_reset_ring_edges++;
    else
      core_reset_ring_edges = 0;
  end

  task automatic host_abort();
    csr_reply_t r;
    r.header = '0;
    r.data = '0;
    r.lost = 1;
    if (host_state == HOST_HEADER || host_state == HOST_DATA)
      flight_tickets.push_back(host_ticket);
    foreach (flight_tickets[k]) begin
      csr_replies[flight_tickets[k]] = r;
      csr_done++;
    end
    flight_requests.delete();
    flight_tickets.delete();
    host_state = HOST_IDLE;
    out_second = 0;
  endtask

  task automatic ring_drive();
    if (!ring_rst_n) begin
      host_abort();
      csr_in_valid = 1'b0;
      csr_out_ready = chance(50);
      return;
    end
    if (host_state == HOST_IDLE && csr_requests.size() > 0) begin
      host_request = csr_requests.pop_front();
      csr_served++;
      host_ticket = csr_served;
      host_state = HOST_HEADER;
      host_wait = 0;
    end
    csr_in_valid = host_state == HOST_HEADER || host_state == HOST_DATA;
    if (host_state == HOST_HEADER)
      csr_in_data = {host_request.write, 2'b00, host_request.hop[2:0], host_request.reserved, host_request.address};
    else if (host_state == HOST_DATA)
      csr_in_data = host_request.data;
    csr_out_ready = chance(out_ready_pct);
  endtask

  task automatic ring_sample();
    if (!ring_rst_n) begin
      if (!ring_rst_at_edge) begin
        if (csr_in_ready)
          fail("csr_in_ready high while ring_rst_n is asserted");
        if (csr_out_valid)
          fail("csr_out_valid high while ring_rst_n is asserted");
      end
      host_abort();
      ring_release_edges = 0;
      ring_waiting_since_release = 0;
      return;
    end

    if (core_reset_ring_edges >= 3 && csr_in_ready)
      fail($sformatf("csr_in_ready high %0d ring cycles into the core reset", core_reset_ring_edges));

    if (ring_release_edges >= 0) begin
      ring_release_edges++;
      if (ring_release_edges == 1)
        ring_waiting_since_release = host_state == HOST_HEADER;
    end

    if (csr_in_valid && csr_in_ready) begin
      if (host_state == HOST_HEADER) begin
        if (ring_release_edges >= 0) begin
          if (ring_waiting_since_release && core_rst_n && ring_release_edges > 5)
            fail($sformatf("first packet after the ring reset taken only %0d ring cycles after the release", ring_release_edges));
          ring_release_edges = -1;
        end
        host_state = HOST_DATA;
      end else begin
        flight_requests.push_back(host_request);
        flight_tickets.push_back(host_ticket);
        if (flight_tickets.size() == 1)
          host_wait = 0;
        host_state = csr_pipeline ? HOST_IDLE : HOST_REPLY;
        -> csr_data_taken;
      end
    end

    if (csr_out_valid && csr_out_ready) begin
      if (!out_second) begin
        out_header = csr_out_data;
        out_second = 1;
      end else begin
        out_second = 0;
        if (flight_tickets.size() == 0) begin
          fail($sformatf("register ring: packet %04x %04x left the ring with no request in flight", out_header, csr_out_data));
        end else begin
          csr_reply_t r;
          int ticket = flight_tickets.pop_front();
          check_reply(flight_requests.pop_front(), ticket, out_header, csr_out_data);
          r.header = out_header;
          r.data = csr_out_data;
          r.lost = 0;
          csr_replies[ticket] = r;
          csr_done++;
          host_wait = 0;
          if (host_state == HOST_REPLY)
            host_state = HOST_IDLE;
        end
      end
    end

    if (flight_tickets.size() > 0 && core_rst_n) begin
      host_wait++;
      if (host_wait > 400) begin
        fail($sformatf("register ring: no reply to %s of hop %0d address %02x within 400 ring cycles",
                       flight_requests[0].write ? "write" : "read", flight_requests[0].hop, flight_requests[0].address));
        host_abort();
      end
    end
  endtask

  task automatic check_reply(csr_request_t request, int ticket, logic [15:0] header, logic [15:0] data);
    string what = $sformatf("register ring: %s of hop %0d address %02x", request.write ? "write" : "read",
                            request.hop, request.address);
    if (header[15] != request.write || header[7:0] != request.address || header[9:8] != request.reserved)
      fail($sformatf("%s came back with header %04x", what, header));
    if (header[13]) begin
      if (!cancel_tickets.exists(ticket))
        fail($sformatf("%s came back with error set, and no core reset met it", what));
      if (!header[14])
        fail($sformatf("%s came back with error set and done clear", what));
      if (!request.write && data != 16'h0000)
        fail($sformatf("%s was cancelled and carries data %04x", what, data));
    end else if (request.hop <= 4) begin
      if (!header[14] || header[12:10] != 3'd0)
        fail($sformatf("%s came back with header %04x, expected done set and hop count 0", what, header));
      if (request.write && data != request.data)
        fail($sformatf("%s came back with data %04x, sent %04x", what, data, request.data));
    end else begin
      if (header[14] || header[12:10] != 3'(request.hop - 5))
        fail($sformatf("%s came back with header %04x, expected done clear and hop count %0d", what, header, request.hop - 5));
      if (data != request.data)
        fail($sformatf("%s came back with data %04x, sent %04x", what, data, request.data));
    end
  endtask

  task automatic csr_access(bit write, int hop, logic [7:0] address, logic [15:0] data, logic [1:0] reserved,
                            output csr_reply_t reply);
    csr_request_t r;
    int ticket;
    r.write = write;
    r.hop = hop;
    r.reserved = reserved;
    r.address = address;
    r.data = data;
    csr_tickets++;
    ticket = csr_tickets;
    csr_requests.push_back(r);
    while (csr_done < ticket || !csr_replies.exists(ticket))
      @(posedge ring_clk);
    reply = csr_replies[ticket];
  endtask

  task automatic csr_read(int hop, logic [7:0] address, output logic [15:0] value);
    csr_reply_t r;
    csr_access(1'b0, hop, address, 16'h0000, 2'b00, r);
    if (r.lost)
      fail($sformatf("register ring: read of hop %0d address %02x lost", hop, address));
    value = r.data;
  endtask

  task automatic csr_write(int hop, logic [7:0] address, logic [15:0] value);
    csr_reply_t r;
    csr_access(1'b1, hop, address, value, 2'b00, r);
    if (r.lost)
      fail($sformatf("register ring: write of hop %0d address %02x lost", hop, address));
  endtask

  task automatic csr_expect(int hop, logic [7:0] address, logic [15:0] value, string name);
    logic [15:0] got;
    csr_read(hop, address, got);
    if (got !== value)
      fail($sformatf("register %s (hop %0d address %02x) reads %04x, expected %04x", name, hop, address, got, value));
  endtask

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic release_core();
    @(cycle_done);
    #(real'(range(1, 949)) / 1000.0 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_core();
    @(cycle_done);
    #(period_ns * (0.1 + 0.3 * real'(range(0, 100)) / 100.0));
    core_rst_n = 1'b0;
  endtask

  task automatic wait_running();
    while (phase != RUNNING || cycle_count < first_credit + QUEUE_ENTRIES + 2)
      @(cycle_done);
  endtask

  task automatic start();
    void'($value$plusargs("lat_min=%d", lat_min));
    void'($value$plusargs("lat_max=%d", lat_max));
    wait_cycles(12);
    @(negedge ring_clk);
    #(ring_period_ns * 0.1 + ring_period_ns * 0.3 * real'(range(0, 100)) / 100.0);
    ring_rst_n = 1'b1;
    wait_cycles(8);
    release_core();
    wait_running();
  endtask

  task automatic traffic(int rate, int warp_min, int warp_max, int kind, int dest);
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = rate;
      gen_warp_min[n] = warp_min;
      gen_warp_max[n] = warp_max;
      gen_kind[n] = kind;
      gen_dest[n] = dest;
      gen_dest_value[n] = 0;
      gen_lone_pct[n] = 0;
      gen_gap_min[n] = 0;
      gen_gap_max[n] = 0;
      gen_open_pct[n] = 0;
    end
    traffic_on = 1;
  endtask

  task automatic lanes_ready(int mode0, int mode1);
    ready_mode[0] = mode0;
    ready_mode[1] = mode1;
  endtask

  task automatic drain(int limit);
    longint start_cycle = cycle_count;
    traffic_on = 0;
    while (1) begin
      bit idle = 1;
      for (int n = 0; n < 4; n++)
        if (warp_left[n] != 0 || plan[n].size() != 0 || directed[n].size() != 0)
          idle = 0;
      if (idle && quiet() && traversal_empty())
        break;
      if (cycle_count - start_cycle > limit) begin
        fail($sformatf("drain: not empty after %0d cycles", limit));
        break;
      end
      @(cycle_done);
    end
    wait_cycles(64);
    check_drained();
    $display("rqb_tb: drained in %0d cycles", cycle_count - start_cycle);
  endtask

  task automatic snapshot();
    snap_cycle = cycle_count;
    snap_taken = total_taken;
    snap_rays = total_rays;
    snap_results = total_results;
    for (int n = 0; n < 4; n++)
      snap_credit_starved[n] = credit_starved[n];
    for (int l = 0; l < 2; l++) begin
      snap_starved[l][0] = starved_in_batch[l];
      snap_starved[l][1] = starved_between[l];
    end
  endtask

  // the lowest of the three rates over the window, in rays per 1,000 cycles
  task automatic rates(string figure);
    longint span = cycle_count - snap_cycle;
    longint taken = (total_taken - snap_taken) * 1000 / span;
    longint rays = (total_rays - snap_rays) * 1000 / span;
    longint results = (total_results - snap_results) * 1000 / span;
    longint lowest = taken;
    if (rays < lowest)
      lowest = rays;
    if (results < lowest)
      lowest = results;
    $display("rqb_tb: over %0d cycles, queries taken %0d, rays to traversal %0d, results delivered %0d per 1000 cycles",
             span, taken, rays, results);
    $display("rqb_tb: quadrants waiting for a credit in %0d, %0d, %0d and %0d cycles",
             credit_starved[0] - snap_credit_starved[0], credit_starved[1] - snap_credit_starved[1],
             credit_starved[2] - snap_credit_starved[2], credit_starved[3] - snap_credit_starved[3]);
    for (int l = 0; l < 2; l++)
      $display("rqb_tb: lane %0d ready without a ray in %0d cycles inside batches and %0d between batches",
               l, starved_in_batch[l] - snap_starved[l][0], starved_between[l] - snap_starved[l][1]);
    $display("FIGURE %s %0d", figure, lowest);
  endtask

  task automatic ring_occupancy();
    logic [15:0] value;
    string text = "";
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 2; k++) begin
        csr_read(b + 1, RING0_STATUS + 8'(k), value);
        text = {text, $sformatf(" %0d", (int'(value[15:8]) - int'(value[7:0]) + SLOTS / 2) % (SLOTS / 2))};
      end
    $display("rqb_tb: ring addresses in use, bank 0 kind 0 to bank 3 kind 1:%s", text);
  endtask

  task automatic read_latencies(string prefix, bit check, output int worst);
    logic [15:0] value;
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      csr_read(0, LATENCY_BANK0 + 8'(b), value);
      $display("FIGURE %s_bank%0d %0d", prefix, b, value);
      if (int'(value) > worst)
        worst = int'(value);
      if (check) begin
        if (value > LATENCY_LIMIT)
          fail($sformatf("LATENCY_BANK%0d reads %0d with the lanes always ready, over %0d cycles", b, value, LATENCY_LIMIT));
        if (bank_read[b] > 0 && value == 0)
          fail($sformatf("LATENCY_BANK%0d reads 0 after %0d rays were read from the bank", b, bank_read[b]));
      end
    end
    $display("FIGURE %s_max %0d", prefix, worst);
  endtask

  // registers that the model counts, read once the batcher is empty
  task automatic check_counters();
    logic [15:0] value;
    csr_expect(0, STRAY_COUNT, 16'(strays), "STRAY_COUNT");
    csr_expect(0, RAYS_IN, 16'(rays_in), "RAYS_IN");
    csr_expect(0, RAYS_OUT, 16'(rays_out), "RAYS_OUT");
    csr_expect(0, RESULTS_OUT, 16'(results_out), "RESULTS_OUT");
    csr_expect(0, BATCHES_OUT, 16'(batches_out), "BATCHES_OUT");
    for (int b = 0; b < 4; b++) begin
      csr_expect(b + 1, RAYS_WRITTEN, 16'(bank_read[b]), $sformatf("RAYS_WRITTEN of u_bank%0d", b));
      csr_expect(b + 1, RAYS_READ, 16'(bank_read[b]), $sformatf("RAYS_READ of u_bank%0d", b));
      csr_expect(b + 1, SLOTS_FREED, 16'(bank_freed[b]), $sformatf("SLOTS_FREED of u_bank%0d", b));
      for (int k = 0; k < 2; k++) begin
        int next = next_address(b * 2 + k);
        csr_read(b + 1, RING0_STATUS + 8'(k), value);
        if (int'(value[7:0]) != next)
          fail($sformatf("RING%0d_STATUS of u_bank%0d reads %04x, head address expected %0d after the drain", k, b, value, next));
        if (int'(value[15:8]) != next && int'(value[15:8]) != (next + SLOTS / 2 - 1) % (SLOTS / 2))
          fail($sformatf("RING%0d_STATUS of u_bank%0d reads %04x, write address expected at %0d", k, b, value, next));
      end
    end
  endtask

  // counts hold their reset values only until traffic starts
  task automatic check_reset_values(bit with_counts);
    logic [31:0] table_row [64];
    int rows = 0;
    for (int k = 0; k < 64; k++)
      table_row[k] = '1;
    $readmemh("tests/cases/register_reset.hex", table_row);
    for (int k = 0; k < 64; k++) begin
      if (table_row[k] == '1)
        break;
      rows++;
      if (table_row[k][28] && !with_counts)
        continue;
      csr_expect(int'(table_row[k][27:24]), table_row[k][23:16], table_row[k][15:0],
                 $sformatf("reset value of hop %0d address %02x", table_row[k][27:24], table_row[k][23:16]));
    end
    if (rows < 40)
      fail($sformatf("bench: register reset table has %0d rows", rows));
  endtask

  task automatic set_batch_idle(int value);
    int effective = value == 0 ? 1 : value;
    if (effective < rqb_ref_pkg::batch_idle)
      rqb_ref_pkg::batch_idle = effective;
    csr_write(0, BATCH_IDLE, 16'(value));
    rqb_ref_pkg::batch_idle = effective;
  endtask

  task automatic inject_strays(int count);
    for (int k = 0; k < count; k++)
      stray_tags.push_back(int'(random32() & 10'h3ff));
    while (stray_tags.size() > 0)
      @(cycle_done);
  endtask

  // whole register map, with the batcher empty
  task automatic register_sweep();
    csr_reply_t r;
    logic [15:0] value;

    csr_write(0, ID, 16'h1234);
    csr_expect(0, ID, TOP_ID, "ID after a write");
    csr_write(0, CONTROL, 16'hfffe);
    csr_expect(0, CONTROL, 16'h0000, "CONTROL");
    csr_write(0, CONTROL, 16'hffff);
    csr_expect(0, CONTROL, 16'h0001, "CONTROL");
    csr_write(0, PAD_TIMEOUT, 16'h0000);
    csr_expect(0, PAD_TIMEOUT, 16'h0001, "PAD_TIMEOUT after a write of 0");
    csr_write(0, PAD_TIMEOUT, 16'hffff);
    csr_expect(0, PAD_TIMEOUT, 16'hffff, "PAD_TIMEOUT");
    csr_write(0, PAD_TIMEOUT, 16'd32);
    set_batch_idle(0);
    csr_expect(0, BATCH_IDLE, 16'h0001, "BATCH_IDLE after a write of 0");
    set_batch_idle(16'h1234);
    csr_expect(0, BATCH_IDLE, 16'h1234, "BATCH_IDLE");
    set_batch_idle(16);
    csr_write(0, SCRATCH, 16'ha5c3);
    csr_expect(0, SCRATCH, 16'ha5c3, "SCRATCH");
    csr_write(0, SCRATCH, 16'h5a3c);
    csr_expect(0, SCRATCH, 16'h5a3c, "SCRATCH");

    // read-only counters ignore writes, clear-on-write counters clear
    csr_write(0, RAYS_IN, 16'h0000);
    csr_expect(0, RAYS_IN, 16'(rays_in), "RAYS_IN after a write");
    csr_write(0, RESULTS_OUT, 16'h0000);
    csr_expect(0, RESULTS_OUT, 16'(results_out), "RESULTS_OUT after a write");
    csr_write(0, STRAY_COUNT, 16'h1234);
    strays = 0;
    csr_expect(0, STRAY_COUNT, 16'h0000, "STRAY_COUNT after a write");
    for (int b = 0; b < 4; b++) begin
      csr_write(0, LATENCY_BANK0 + 8'(b), 16'hffff);
      csr_expect(0, LATENCY_BANK0 + 8'(b), 16'h0000, $sformatf("LATENCY_BANK%0d after a write", b));
    end
    csr_write(0, OVERRUN_COUNT, 16'h0000);
    csr_expect(0, OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after a write");

    // addresses that no node defines
    csr_write(0, 8'h0f, 16'hffff);
    csr_expect(0, 8'h0f, 16'h0000, "undefined top address 0f");
    csr_expect(0, 8'h80, 16'h0000, "undefined top address 80");
    csr_expect(0, 8'hff, 16'h0000, "undefined top address ff");
    csr_expect(0, SCRATCH, 16'h5a3c, "SCRATCH after a write to an undefined address");

    for (int b = 1; b <= 4; b++) begin
      csr_write(b, BANK_SCRATCH, 16'(16'h1111 * b));
      csr_write(b, ID, 16'h0000);
      csr_write(b, 8'h07, 16'hffff);
    end
    for (int b = 1; b <= 4; b++) begin
      csr_expect(b, BANK_SCRATCH, 16'(16'h1111 * b), $sformatf("SCRATCH of hop %0d", b));
      csr_expect(b, ID, BANK_ID, $sformatf("ID of hop %0d after a write", b));
      csr_expect(b, 8'h07, 16'h0000, $sformatf("undefined address 07 of hop %0d", b));
      csr_expect(b, 8'hc3, 16'h0000, $sformatf("undefined address c3 of hop %0d", b));
    end

    // reserved bits pass unchanged, and a count past the last bank leaves undone
    csr_access(1'b0, 2, ID, 16'h0000, 2'b11, r);
    if (r.data != BANK_ID)
      fail($sformatf("read of hop 2 ID with reserved bits set returns %04x", r.data));
    for (int hop = 5; hop <= 7; hop++) begin
      csr_access(1'b0, hop, SCRATCH, 16'h9000 + 16'(hop), 2'b10, r);
      csr_access(1'b1, hop, SCRATCH, 16'h7000 + 16'(hop), 2'b01, r);
    end
    csr_expect(0, SCRATCH, 16'h5a3c, "SCRATCH after packets past the last bank");
  endtask

  // one query from quadrant n, sent in the next cycle that has a credit
  task automatic send_query(int n, int kind, bit new_warp, bit last, output int id);
    directed_t d;
    d.kind = kind;
    d.new_warp = new_warp;
    d.last = last;
    directed[n].push_back(d);
    while (directed[n].size() != 0)
      @(cycle_done);
    id = directed_ids[directed_ids.size() - 1];
  endtask

  task automatic wait_state(int id, query_state_e state, int limit, string what);
    longint start_cycle = cycle_count;
    while (int'(queries[id].state) < int'(state)) begin
      if (cycle_count - start_cycle > limit) begin
        fail($sformatf("%s: %s not %s after %0d cycles", what, query_text(id), state.name(), limit));
        break;
      end
      @(cycle_done);
    end
  endtask

  task automatic expect_ring(int tag, int head, int write, string what);
    logic [15:0] value;
    int bank = (tag >> 8) & 3;
    int kind = (tag >> 7) & 1;
    csr_read(bank + 1, RING0_STATUS + 8'(kind), value);
    if (int'(value[7:0]) != head % (SLOTS / 2) || int'(value[15:8]) != write % (SLOTS / 2))
      fail($sformatf("%s: RING%0d_STATUS of u_bank%0d reads head %0d and write address %0d, expected %0d and %0d",
                     what, kind, bank, value[7:0], value[15:8], head % (SLOTS / 2), write % (SLOTS / 2)));
  endtask

  function automatic int index_step(int from_id, int to_id);
    return ((queries[to_id].tag & 127) - (queries[from_id].tag & 127) + SLOTS) % SLOTS;
  endfunction

  // a lone ray of each kind, the kinds in either order
  task automatic lone_kinds();
    int id [2];
    int mark;
    csr_write(0, CONTROL, 16'h0001);
    csr_write(0, PAD_TIMEOUT, 16'd32);
    set_batch_idle(16);
    for (int order = 0; order < 2; order++) begin
      mark = batches.size();
      if (order == 0) begin
        directed[1].push_back('{kind: 1, new_warp: 1, last: 1});
        send_query(0, 0, 1'b1, 1'b1, id[0]);
        id[1] = directed_ids[directed_ids.size() - 2];
      end else begin
        send_query(2, 1, 1'b1, 1'b1, id[1]);
        wait_cycles(3);
        send_query(3, 0, 1'b1, 1'b1, id[0]);
      end
      drain(2000);
      if (batches.size() - mark != 2)
        fail($sformatf("two lone rays of different kinds left %0d batches, expected 2", batches.size() - mark));
      else if (batches[mark].size != 1 || batches[mark + 1].size != 1 || batches[mark].kind == batches[mark + 1].kind)
        fail($sformatf("two lone rays of different kinds left batches of %0d (kind %0d) and %0d (kind %0d)",
                       batches[mark].size, batches[mark].kind, batches[mark + 1].size, batches[mark + 1].kind));
      for (int k = 0; k < 2; k++)
        if (queries[id[k]].transferred - queries[id[k]].sent < rqb_ref_pkg::batch_idle)
          fail($sformatf("lone kind %0d ray left %0d cycles after it was sent, before BATCH_IDLE %0d",
                         k, queries[id[k]].transferred - queries[id[k]].sent, rqb_ref_pkg::batch_idle));
    end
    check_counters();
  endtask

  // a lone ray waits for PAD_TIMEOUT only while early pads are off
  task automatic lone_pad_timeout();
    int id;
    longint delay;
    csr_write(0, PAD_TIMEOUT, 16'd150);
    for (int early = 0; early < 2; early++) begin
      csr_write(0, CONTROL, 16'(early));
      send_query(1, early, 1'b1, 1'b1, id);
      drain(2000);
      delay = queries[id].transferred - queries[id].sent;
      $display("rqb_tb: lone ray on a lane %0d cycles after it was sent, PAD_TIMEOUT 150, CONTROL %0d", delay, early);
      if (!early && (delay < 150 || delay > 150 + rqb_ref_pkg::batch_idle + 40))
        fail($sformatf("lone ray with early pads off left after %0d cycles, expected PAD_TIMEOUT 150 plus at most %0d",
                       delay, rqb_ref_pkg::batch_idle + 40));
      if (early && delay > rqb_ref_pkg::batch_idle + 40)
        fail($sformatf("lone ray with early pads on left after %0d cycles, expected at most BATCH_IDLE plus 40", delay));
    end
    csr_write(0, PAD_TIMEOUT, 16'd32);
    check_counters();
  endtask

  // the head passes a freed address and stops at the next one while its ray is unread, and again while it is out
  task automatic head_stops();
    int first;
    int second;
    int address;
    csr_write(0, CONTROL, 16'h0001);
    set_batch_idle(200);
    lat_min = 30;
    lat_max = 40;
    send_query(0, 0, 1'b1, 1'b0, first);
    wait_state(first, ON_LANE, 1000, "head case");
    send_query(0, 0, 1'b0, 1'b1, second);
    address = (queries[first].tag & 127) / 2;
    wait_state(first, DELIVERED, 1000, "head case");
    hold_from = cycle_count;
    hold_cycles = 150;
    hold_mask = 8'hff;
    wait_cycles(40);
    if (queries[second].state != QUEUED)
      fail($sformatf("bench: %s left its ring before the head check", query_text(second)));
    expect_ring(queries[first].tag, address + 1, address + 2, "first address freed, next one written and unread");
    wait_state(second, ON_LANE, 1000, "head case");
    hold_mask = 0;
    if (index_step(first, second) != 2)
      fail($sformatf("%s took %s after a padded pair at address %0d", query_text(second), tag_text(queries[second].tag), address));
    wait_cycles(40);
    expect_ring(queries[first].tag, address + 1, address + 2, "next address read, its result held");
    wait_state(second, DELIVERED, 1000, "head case");
    wait_cycles(20);
    expect_ring(queries[first].tag, address + 2, address + 2, "both addresses freed");
    set_batch_idle(16);
    drain(2000);
  endtask

  // a ray that meets the pad timeout of its own open pair, sent from 8 cycles before to 8 after it expires
  task automatic pad_meets_ray();
    int first;
    int second;
    int step;
    int last_step = 1;
    int paired = 0;
    int padded = 0;
    int behind;
    longint from;
    csr_write(0, CONTROL, 16'h0000);
    csr_write(0, PAD_TIMEOUT, 16'd24);
    lat_min = 10;
    lat_max = 20;
    from = cycle_count;
    for (int gap = 16; gap <= 32; gap++) begin
      send_query(gap % 4, gap % 2, 1'b1, 1'b0, first);
      wait_cycles(gap - 1);
      send_query(gap % 4, gap % 2, 1'b0, 1'b1, second);
      drain(1500);
      step = index_step(first, second);
      if ((queries[first].tag & 1) != 0)
        fail($sformatf("%s opened a pair at %s", query_text(first), tag_text(queries[first].tag)));
      if (step == 1) begin
        paired++;
        if (last_step == 2)
          fail($sformatf("a ray sent %0d cycles after its partner paired with it, one sent earlier found a pad", gap));
      end else if (step == 2) begin
        padded++;
        if (queries[first].transferred - queries[first].sent < 24)
          fail($sformatf("pad sent %0d cycles after the ray that opened the pair, PAD_TIMEOUT 24",
                         queries[first].transferred - queries[first].sent));
      end else begin
        fail($sformatf("%s follows %s of its warp", tag_text(queries[second].tag), tag_text(queries[first].tag)));
      end
      last_step = step;
    end
    check_pads(from, cycle_count, 24, behind);
    $display("rqb_tb: pad timeout against the second ray: %0d paired, %0d after a pad", paired, padded);
    if (paired == 0 || padded == 0)
      fail("bench: the second ray did not cross the pad timeout");
    csr_write(0, CONTROL, 16'h0001);
    csr_write(0, PAD_TIMEOUT, 16'd32);
  endtask

  // a padded pair and then full pairs in one ring, read as one batch
  task automatic padded_then_full();
    int id [4];
    int mark;
    csr_write(0, CONTROL, 16'h0001);
    set_batch_idle(40);
    lat_min = 10;
    lat_max = 20;
    mark = batches.size();
    send_query(3, 1, 1'b1, 1'b0, id[0]);
    wait_cycles(12);
    send_query(3, 1, 1'b0, 1'b0, id[1]);
    send_query(3, 1, 1'b0, 1'b0, id[2]);
    send_query(3, 1, 1'b0, 1'b1, id[3]);
    drain(2000);
    if (batches.size() - mark != 1 || batches[mark].size != 4)
      fail($sformatf("padded pair, full pair and lone ray left %0d batches, the first of %0d rays, expected one of 4",
                     batches.size() - mark, batches.size() > mark ? batches[mark].size : 0));
    for (int k = 1; k < 4; k++)
      if (index_step(id[0], id[k]) != k + 1)
        fail($sformatf("ray %0d after a padded pair took %s, the pair's even slot %s", k, tag_text(queries[id[k]].tag),
                       tag_text(queries[id[0]].tag)));
    set_batch_idle(16);
  endtask

  // kind 1 rays up to and past the cycle in which a kind 0 pad falls due, one cycle without a ray, then a kind 0 ray
  task automatic pads_behind_rays();
    int id;
    int behind;
    longint from;
    csr_write(0, CONTROL, 16'h0000);
    csr_write(0, PAD_TIMEOUT, 16'd3);
    lat_min = 10;
    lat_max = 20;
    wait_cycles(8);
    from = cycle_count;
    for (int rays = 1; rays <= 6; rays++) begin
      send_query(rays % 4, 1, 1'b1, 1'b0, id);
      wait_cycles(12);
      send_query(rays % 4, 0, 1'b0, 1'b0, id);
      repeat (rays)
        send_query(rays % 4, 1, 1'b0, 1'b0, id);
      wait_cycles(1);
      send_query(rays % 4, 0, 1'b0, 1'b1, id);
      wait_cycles(12);
    end
    drain(2000);
    check_pads(from, cycle_count, 3, behind);
    if (behind == 0)
      fail("bench: no kind 0 pair opened right after a kind 0 pad that followed a kind 1 write");
    csr_write(0, CONTROL, 16'h0001);
    csr_write(0, PAD_TIMEOUT, 16'd32);
  endtask

  // runs
  task automatic test_workload();
    int worst;
    limit_cycles = 40000;
    lat_min = 100;
    lat_max = 200;
    result_pool = 1;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(100, 24, 32, KIND_RANDOM, DEST_RANDOM);
    wait_cycles(2000);
    snapshot();
    wait_cycles(8000);
    rates("rays_per_kcycle");
    ring_occupancy();
    read_latencies("read_latency", 1'b0, worst);
    $display("rqb_tb: %0d of %0d batches split 16 and 16 between the lanes", even_split_batches, batches.size());
    drain(3000);
    check_counters();
  endtask

  task automatic check_tail(int mark, int kind);
    if (batches.size() - mark != 2)
      fail($sformatf("tail of 33 kind %0d rays left %0d batches, expected a batch of 32 and a batch of 1", kind, batches.size() - mark));
    else if (batches[mark].size != BATCH_RAYS || batches[mark + 1].size != 1
             || batches[mark].kind != kind || batches[mark + 1].kind != kind)
      fail($sformatf("tail of 33 kind %0d rays left batches of %0d (kind %0d) and %0d (kind %0d), expected 32 and 1",
                     kind, batches[mark].size, batches[mark].kind, batches[mark + 1].size, batches[mark + 1].kind));
  endtask

  task automatic test_tail();
    int mark;
    warp_plan_t p;
    limit_cycles = 40000;
    lat_min = 20;
    lat_max = 80;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    check_reset_values(1'b1);

    // both kinds, then a one-kind tail straight after
    traffic(100, 1, 32, KIND_RANDOM, DEST_RANDOM);
    wait_cycles(1500);
    traffic_on = 0;
    p.size = 32;
    p.kind = 1;
    p.dest = 3;
    plan[0].push_back(p);
    p.size = 1;
    plan[0].push_back(p);
    drain(3000);

    // the same tail from an empty batcher
    mark = batches.size();
    p.size = 32;
    p.kind = 0;
    p.dest = 1;
    plan[2].push_back(p);
    p.size = 1;
    plan[2].push_back(p);
    drain(2000);
    check_tail(mark, 0);

    // the batcher is empty, so every tag is free
    inject_strays(8);
    wait_cycles(40);
    check_counters();
    register_sweep();

    lone_kinds();
    lone_pad_timeout();
    head_stops();
    pad_meets_ray();
    padded_then_full();
    pads_behind_rays();
    check_counters();
    ring_walk(3, 1, 20);
  endtask

  task automatic store_watch();
    store_peak = 0;
    lane_store_peak = '{0, 0};
    lane_waits_from = lane_waits;
  endtask

  // one quadrant's results must fill both halves of the store, so that each lane's ready holds traversal back
  task automatic store_filled(string what);
    $display("rqb_tb: %s, at most %0d results taken and not yet on a result link, %0d and %0d of lanes 0 and 1, results offered and not taken in %0d and %0d lane cycles",
             what, store_peak, lane_store_peak[0], lane_store_peak[1], lane_waits[0] - lane_waits_from[0], lane_waits[1] - lane_waits_from[1]);
    if (store_peak < RESULT_ENTRIES)
      fail($sformatf("bench: %s, at most %0d results waited, so the store of %0d never filled", what, store_peak, RESULT_ENTRIES));
    for (int l = 0; l < 2; l++) begin
      if (lane_store_peak[l] < RESULT_HALF)
        fail($sformatf("bench: %s, at most %0d results of lane %0d waited, so its half of %0d never filled", what, lane_store_peak[l], l, RESULT_HALF));
      if (lane_waits[l] == lane_waits_from[l])
        fail($sformatf("bench: %s, trv%0d_result_ready never held a result back", what, l));
    end
  endtask

  task automatic test_one_quadrant();
    limit_cycles = 30000;
    lat_min = 20;
    lat_max = 40;
    dup_same_pct = 4;
    dup_next_pct = 4;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    store_watch();
    traffic(100, 32, 32, KIND_RANDOM, DEST_FIXED);
    wait_cycles(1500);
    store_filled("every result to quadrant 0");

    // results held back, then returned on both lanes back to back
    store_watch();
    burst_until = cycle_count + 400;
    wait_cycles(1200);
    store_filled("results to quadrant 0 held back for 400 cycles");
    lat_min = 1;
    lat_max = 6;
    for (int n = 0; n < 4; n++)
      gen_dest_value[n] = 2;
    store_watch();
    wait_cycles(1000);
    store_filled("every result to quadrant 2");

    // lane 1 kept free for copies of lane 0's results
    result_lane_mode = 1;
    dup_same_pct = 30;
    wait_cycles(800);
    result_lane_mode = 0;
    drain(3000);
    dup_same_pct = 0;
    dup_next_pct = 0;
    if (dup_same_sent == 0)
      fail("bench: no slot was returned on both lanes in one cycle");
    $display("FIGURE result_pending_peak %0d", pending_peak);
    $display("FIGURE result_quadrant_pending_peak %0d", quadrant_pending_peak);
    $display("FIGURE result_lane0_pending_peak %0d", lane_pending_peak[0]);
    $display("FIGURE result_lane1_pending_peak %0d", lane_pending_peak[1]);
    check_counters();
  endtask

  // a register read issued while the core is in reset waits for the reset to end
  task automatic read_during_reset();
    logic [15:0] value;
    csr_read(3, BANK_SCRATCH, value);
    if (value != 16'h0000)
      fail($sformatf("SCRATCH of hop 3 read across a core reset returns %04x", value));
  endtask

  task automatic core_reset_midtraffic(int hold);
    assert_core();
    wait_cycles(20);
    fork
      read_during_reset();
    join_none
    for (int n = 0; n < 4; n++)
      gen_kind[n] = KIND_ZERO;
    stray_tags.push_back(10'h300 | 10'h080 | range(0, 127));
    wait_cycles(hold);
    release_core();
    wait_running();
    for (int n = 0; n < 4; n++)
      if (first_send[n] != first_credit + 1)
        fail($sformatf("bench: quadrant %0d sent its first query in cycle %0d, not in the cycle after the first credit",
                       n, first_send[n] - cycle0));
    wait_cycles(30);
    for (int n = 0; n < 4; n++)
      gen_kind[n] = KIND_RANDOM;
  endtask

  // Core reset pulses of 0.5 to 0.9 core_clk periods in traffic, from any point of a cycle, so that a pulse holds
  // one rising edge of core_clk or none.
  task automatic short_core_resets(int pulses);
    int across = 0;
    lat_min = 5;
    lat_max = 20;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    traffic(100, 1, 32, KIND_RANDOM, DEST_RANDOM);
    for (int i = 0; i < pulses; i++) begin
      real offset;
      real width;
      wait_cycles(range(60, 200));
      offset = period_ns * real'(range(0, 999)) / 1000.0;
      width = period_ns * (0.5 + 0.4 * real'(range(0, 100)) / 100.0);

      // cycle_done comes 0.05 of a period after a falling edge, so rising edges follow 0.45 and 1.45 periods later
      if ((offset < period_ns * 0.45 && offset + width > period_ns * 0.45) || offset + width > period_ns * 1.45)
        across++;
      #(offset);
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;

      // a pulse between two samples is taken by the next one
      @(cycle_done);
      wait_running();
      for (int n = 0; n < 4; n++)
        if (first_send[n] != first_credit + 1)
          fail($sformatf("bench: quadrant %0d sent its first query in cycle %0d, not in the cycle after the first credit",
                         n, first_send[n] - cycle0));
    end
    $display("rqb_tb: %0d core reset pulses of 0.5 to 0.9 cycles in traffic, %0d of them across a rising edge of core_clk", pulses, across);
    if (across == 0 || across == pulses)
      fail("bench: the short core reset pulses do not include both pulses with a rising edge and pulses without one");
    wait_cycles(300);
    drain(3000);
    check_counters();
  endtask

  // A core reset of 8 to 16 cycles and, 2 to 13 cycles after its cycle 0, a second one of 2.1 to 2.9 cycles, with
  // the register ring idle and ring_clk at varied periods and phases. Every third first reset cuts a read that the
  // top's node holds.
  task automatic core_reset_twice(int trials);
    int cut = 0;
    traffic_on = 0;
    for (int i = 0; i < trials; i++) begin
      bit held = i % 3 == 0;
      ring_period_ns = 4.85 + 0.3 * real'(range(0, 100)) / 100.0;
      if (held) begin
        cancel_done = 0;
        fork
          begin
            csr_access(1'b0, 0, ID, 16'h0000, 2'b00, cancel_reply);
            cancel_done = 1;
          end
        join_none
        @(csr_data_taken);
        #(period_ns * 0.3);
      end else begin
        wait_cycles(range(1, 8));
        #(period_ns * real'(range(0, 999)) / 1000.0);
      end
      core_rst_n = 1'b0;
      #(period_ns * (8.0 + 8.0 * real'(range(0, 100)) / 100.0));
      core_rst_n = 1'b1;

      // the first credit comes in cycle 1
      while (phase != RUNNING)
        @(cycle_done);
      wait_cycles(range(1, 12));
      #(period_ns * real'(range(0, 999)) / 1000.0);
      core_rst_n = 1'b0;
      #(period_ns * (2.1 + 0.8 * real'(range(0, 100)) / 100.0));
      core_rst_n = 1'b1;
      wait_running();

      if (held) begin
        while (!cancel_done)
          @(posedge ring_clk);
        cut++;
        if (cancel_reply.lost || cancel_reply.header[14:13] != 2'b11 || cancel_reply.data != 16'h0000)
          fail($sformatf("read of ID held by the top's node at a core reset came back with header %04x and data %04x, expected done and error set and data 0",
                         cancel_reply.header, cancel_reply.data));
      end
    end
    ring_period_ns = 5.0;
    $display("rqb_tb: %0d pairs of core resets with the second 2.1 to 2.9 cycles long, %0d of them cutting a held read", trials, cut);
    csr_expect(0, ID, TOP_ID, "ID after two core resets");
    csr_expect(4, ID, BANK_ID, "ID of hop 4 after two core resets");
  endtask

  // Two core resets of 2.1 to 2.9 cycles, the second 1 to 3 cycles after the cycle 0 of the first, before the
  // register ring can have answered the first. Every node must open again, so a read of hop 4, which passes the
  // node of every bank, comes back.
  task automatic close_core_resets(int trials);
    traffic_on = 0;
    for (int i = 0; i < trials; i++) begin
      wait_cycles(range(1, 8));
      #(period_ns * real'(range(0, 999)) / 1000.0);
      core_rst_n = 1'b0;
      #(period_ns * (2.1 + 0.8 * real'(range(0, 100)) / 100.0));
      core_rst_n = 1'b1;
      while (phase != RUNNING)
        @(cycle_done);
      wait_cycles(range(0, 2));
      #(period_ns * real'(range(0, 999)) / 1000.0);
      core_rst_n = 1'b0;
      #(period_ns * (2.1 + 0.8 * real'(range(0, 100)) / 100.0));
      core_rst_n = 1'b1;
      wait_running();
      csr_expect(4, ID, BANK_ID, "ID of hop 4 after two close core resets");
    end
  endtask

  // A read of hop 4 that waits in the node of u_bank2 behind a read that u_bank3 cannot send while csr_out_ready is
  // low, when a core reset is asserted. The first read leaves during the reset. u_bank2 only forwards the second,
  // so it must come back performed after the reset.
  task automatic forwarded_across_core_reset();
    traffic_on = 0;
    out_ready_pct = 0;
    csr_pipeline = 1;
    cancel_done = 0;
    behind_done = 0;
    fork
      begin
        csr_access(1'b0, 4, ID, 16'h0000, 2'b00, cancel_reply);
        cancel_done = 1;
      end
    join_none
    @(csr_data_taken);
    fork
      begin
        csr_access(1'b0, 4, ID, 16'h0000, 2'b00, behind_reply);
        behind_done = 1;
      end
    join_none
    @(csr_data_taken);
    repeat (40) @(posedge ring_clk);
    if (cancel_done || behind_done)
      fail("bench: a read of hop 4 left the ring while csr_out_ready was low");

    assert_core();
    wait_cycles(60);
    out_ready_pct = 100;
    wait_cycles(100);
    release_core();
    while (!cancel_done || !behind_done)
      @(posedge ring_clk);
    csr_pipeline = 0;
    if (behind_reply.lost || behind_reply.header[14:13] != 2'b10 || behind_reply.data != BANK_ID)
      fail($sformatf("read of hop 4 held by u_bank2 across a core reset came back with header %04x and data %04x, expected done set, error clear and data %04x",
                     behind_reply.header, behind_reply.data, BANK_ID));
    wait_running();
  endtask

  task automatic test_core_reset();
    csr_reply_t r;
    logic [15:0] value;
    limit_cycles = 90000;
    lat_min = 50;
    lat_max = 150;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    csr_write(0, SCRATCH, 16'h1357);
    csr_write(0, CONTROL, 16'h0000);
    csr_write(0, PAD_TIMEOUT, 16'd5);
    set_batch_idle(9);
    csr_write(2, BANK_SCRATCH, 16'h2468);
    traffic(100, 1, 32, KIND_RANDOM, DEST_RANDOM);

    for (int i = 0; i < 6; i++) begin
      wait_cycles(range(300, 700));
      core_reset_midtraffic(range(10, 40));
      wait_cycles(20);
    end
    check_reset_values(1'b0);
    wait_cycles(300);
    drain(3000);
    check_counters();

    // a core reset while the top node holds a read or a write, from at once to several ring cycles later
    for (int i = 0; i < 24; i++) begin
      real delay = i < 2 ? period_ns * 0.3 : period_ns * (real'(i - 2) + real'(range(0, 99)) / 100.0);
      cancel_done = 0;
      cancel_write = i % 4 == 1;
      fork
        begin
          csr_access(cancel_write, 0, cancel_write ? SCRATCH : ID, 16'hbeef, 2'b00, cancel_reply);
          cancel_done = 1;
        end
      join_none
      @(csr_data_taken);
      #(delay);
      core_rst_n = 1'b0;
      wait_cycles(range(12, 30));
      release_core();
      while (!cancel_done)
        @(posedge ring_clk);
      r = cancel_reply;
      if (r.lost || !r.header[14])
        fail($sformatf("%s during a core reset came back with header %04x, expected done set", cancel_write ? "write" : "read", r.header));
      if (i < 2 && !r.header[13])
        fail($sformatf("%s cut by a core reset at once came back with header %04x, expected error set",
                       cancel_write ? "write" : "read", r.header));
      if (!cancel_write && r.data != (r.header[13] ? 16'h0000 : TOP_ID))
        fail($sformatf("read of ID across a core reset came back with header %04x and data %04x", r.header, r.data));
      wait_running();
    end
    check_reset_values(1'b0);
    traffic(100, 8, 32, KIND_RANDOM, DEST_SELF);
    wait_cycles(800);
    drain(3000);
    check_counters();

    core_reset_twice(200);
    close_core_resets(6);
    forwarded_across_core_reset();
    short_core_resets(16);
  endtask

  // Quadrants first to first+count-1 send warps of one size and kind, each query in the cycle after the credit that
  // it uses. Every quadrant must be taken at one query a cycle, up to the two rays a cycle that the batcher sustains,
  // less one query for each quadrant at the ends of the window.
  task automatic warp_start_rate(int first, int count, int size, int kind);
    string name = kind == KIND_ONE ? "shadow" : "closest-hit";
    int taken [4];
    int total = 0;
    int least = 1000 * (count < 2 ? count : 2) - count;
    lat_min = 16;
    lat_max = 16;
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = (n - first + 4) % 4 < count ? 100 : 0;
      gen_warp_min[n] = size;
      gen_warp_max[n] = size;
      gen_kind[n] = kind;
      gen_dest[n] = DEST_RANDOM;
      gen_lone_pct[n] = 0;
      gen_gap_min[n] = 0;
      gen_gap_max[n] = 0;
      gen_open_pct[n] = 0;
    end
    traffic_on = 1;
    wait_cycles(200);
    for (int n = 0; n < 4; n++)
      taken[n] = taken_ids[n].size();
    wait_cycles(1000);
    for (int n = 0; n < 4; n++) begin
      taken[n] = taken_ids[n].size() - taken[n];
      total += taken[n];
    end
    $display("rqb_tb: %0d quadrants from quadrant %0d with %0d-ray warps of %s rays: %0d, %0d, %0d and %0d queries taken in 1000 cycles",
             count, first, size, name, taken[0], taken[1], taken[2], taken[3]);
    if (total < least)
      fail($sformatf("%0d quadrants with %0d-ray warps, each query sent in the cycle after its credit: %0d queries taken in 1000 cycles, expected at least %0d",
                     count, size, total, least));
    drain(2000);
  endtask

  task automatic test_sync_warps();
    int worst;
    int distinct = 0;
    limit_cycles = 40000;
    lat_min = 100;
    lat_max = 200;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(100, 32, 32, KIND_ZERO, DEST_SELF);
    gen_sync = 1;
    wait_cycles(1000);
    snapshot();
    wait_cycles(4000);
    rates("sync_warps_rays_per_kcycle");
    for (int n = 0; n < 4; n++)
      gen_kind[n] = KIND_WARP;
    wait_cycles(2000);
    drain(3000);
    for (int g = 0; g + 3 < sync_groups.size(); g += 4) begin
      int used = 0;
      for (int k = 0; k < 4; k++)
        if (warp_bank.exists(sync_groups[g + k]))
          used |= 1 << warp_bank[sync_groups[g + k]];
      if (used == 4'hf)
        distinct++;
    end
    $display("rqb_tb: %0d of %0d sets of four simultaneous warps took four different banks", distinct, sync_groups.size() / 4);
    read_latencies("sync_warps_latency", 1'b1, worst);
    check_counters();

    // warp starts at full rate
    gen_sync = 0;
    warp_start_rate(0, 1, 32, KIND_ONE);
    warp_start_rate(0, 1, 5, KIND_ONE);
    warp_start_rate(0, 2, 32, KIND_ONE);
    warp_start_rate(0, 4, 1, KIND_ONE);

    // lone rays of each kind from each quadrant
    for (int n = 0; n < 8; n++)
      warp_start_rate(n / 2, 1, 1, n % 2 == 0 ? KIND_ZERO : KIND_ONE);
    check_counters();
  endtask

  // quadrants 0 to count-1 at full rate, each query delay cycles after the credit that it uses
  task automatic rate_setup(int count, int size, int kind, int delay);
    credit_delay = delay;
    lat_min = 16;
    lat_max = 16;
    result_pool = 1;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = n < count ? 100 : 0;
      gen_warp_min[n] = size;
      gen_warp_max[n] = size;
      gen_kind[n] = kind;
      gen_dest[n] = DEST_RANDOM;
      gen_lone_pct[n] = 0;
      gen_gap_min[n] = 0;
      gen_gap_max[n] = 0;
      gen_open_pct[n] = 0;
    end
    traffic_on = 1;
  endtask

  // queries taken from quadrants 0 to count-1 over the next 1000 cycles, counted by the credits returned
  task automatic rate_window(int count, string what, inout int least);
    longint from [4];
    int sent [4];
    int taken [4];
    longint rays_from = total_rays;
    string text = "";
    for (int n = 0; n < count; n++) begin
      from[n] = credits_back[n];
      sent[n] = taken_ids[n].size();
    end
    wait_cycles(1000);
    window_rays = int'(total_rays - rays_from);
    for (int n = 0; n < count; n++) begin
      taken[n] = int'(credits_back[n] - from[n]);
      sent[n] = taken_ids[n].size() - sent[n];
      text = {text, $sformatf(" %0d (%0d sent)", taken[n], sent[n])};
      if (taken[n] < least)
        least = taken[n];
    end
    $display("rqb_tb: %s, queries taken in 1000 cycles by quadrant:%s, rays on the lanes %0d", what, text, window_rays);
    for (int n = 0; n < count; n++)
      if (taken[n] < 999)
        fail($sformatf("%s: quadrant %0d had %0d queries taken in 1000 cycles, expected at least 999, one a cycle less one for the window's ends",
                       what, n, taken[n]));
  endtask

  // each case from the core reset, counted over cycles 300 to 1300
  task automatic full_rate_case(int count, int size, int kind, int delay, inout int least);
    string quadrants = count == 1 ? "quadrant 0" : "quadrants 0 and 1";
    string kinds = kind == KIND_WARP ? "a random kind per warp" : "a random kind per ray";
    string what = $sformatf("%s, %0d-ray warps of %s, credit delay %0d", quadrants, size, kinds, delay);
    assert_core();
    wait_cycles(20);
    rate_setup(count, size, kind, delay);
    release_core();
    wait_running();
    while (cycle_count < cycle0 + 300)
      @(cycle_done);
    rate_window(count, what, least);
    drain(3000);
  endtask

  // Free slots of each bank's kind 0 ring in cycles from to to, as the model sees them: a slot is held from the
  // credit of its query to the cycle in which its result is taken.
  function automatic void kind_zero_room(longint since, longint from, longint to, ref int room [4], ref longint low [4]);
    int change [4][longint];
    foreach (queries[id]) begin
      int tag = queries[id].tag;
      if (queries[id].sent >= since && tag >= 0 && ((tag >> 7) & 1) == 0) begin
        int bank = (tag >> 8) & 3;
        longint held_from = queries[id].credited > from ? queries[id].credited : from;
        longint held_to = result_cycle.exists(id) ? result_cycle[id] : to + 1;
        if (held_from <= to && held_to > held_from) begin
          change[bank][held_from] = change[bank].exists(held_from) ? change[bank][held_from] + 1 : 1;
          change[bank][held_to] = change[bank].exists(held_to) ? change[bank][held_to] - 1 : -1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      int held = 0;
      room[b] = SLOTS;
      low[b] = from;
      for (longint t = from; t <= to; t++) begin
        if (change[b].exists(t))
          held += change[b][t];
        if (SLOTS - held < room[b]) begin
          room[b] = SLOTS - held;
          low[b] = t;
        end
      end
    end
  endfunction

  // Four quadrants send 32-ray warps for fill cycles, twice what the lanes carry, so that rays of both kinds wait in
  // the rings: kind 0 from quadrants 0 and 2, kind 1 from quadrants 1 and 3. Then quadrants 2 and 3 stop, and
  // quadrants 0 and 1 send one-ray warps of kind 0. The window opens once every query of quadrants 2 and 3 has left
  // its queue, and it counts only while each kind 0 ring keeps room.
  task automatic part_full_case(int fill, int delay, inout int least);
    string what = $sformatf("part-full rings, quadrants 0 and 1, one-ray warps of kind 0, credit delay %0d", delay);
    bit busy = 1;
    longint since;
    longint switched;
    longint from;
    longint to;
    longint low [4];
    int room [4];

    // the model counts a slot free a few cycles before the batcher does, so a warp of room is kept
    int margin = 32;

    assert_core();
    wait_cycles(20);
    rate_setup(4, 32, KIND_ZERO, delay);
    gen_kind[1] = KIND_ONE;
    gen_kind[3] = KIND_ONE;
    note_results = 1;
    result_cycle.delete();
    since = cycle_count;
    release_core();
    wait_running();
    wait_cycles(fill);
    switched = cycle_count;
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = n < 2 ? 100 : 0;
      gen_warp_min[n] = 1;
      gen_warp_max[n] = 1;
      gen_kind[n] = KIND_ZERO;
    end

    // warps already started run to their end, and quadrants 2 and 3 get every credit back
    while (busy) begin
      @(cycle_done);
      busy = 0;
      for (int n = 0; n < 4; n++)
        if (warp_left[n] != 0 || (n >= 2 && credits_held[n] != QUEUE_ENTRIES))
          busy = 1;
    end
    $display("rqb_tb: after %0d cycles of four quadrants and %0d of two, %0d queries taken and not yet on a lane", fill,
             cycle_count - switched, total_taken - total_rays);
    from = cycle_count + 1;
    rate_window(2, what, least);
    to = cycle_count;
    $display("rqb_tb: %0d queries taken and not yet on a lane at the end of the 1000 cycles", total_taken - total_rays);
    drain(3000);

    kind_zero_room(since, from, to, room, low);
    $display("rqb_tb: %s, fewest free kind 0 slots by bank: %0d, %0d, %0d and %0d", what, room[0], room[1], room[2], room[3]);
    for (int b = 0; b < 4; b++)
      if (room[b] < margin)
        fail($sformatf("%s: not measured, since bank %0d fell to %0d free kind 0 slots in cycle %0d of the window, fewer than %0d",
                       what, b, room[b], low[b] - from + 1, margin));
    note_results = 0;
    result_cycle.delete();
  endtask

  task automatic test_full_rate();
    int least = 1000;
    int delays [3] = '{1, 3, 6};
    limit_cycles = 80000;
    start();
    foreach (delays[k]) begin
      full_rate_case(1, 1, KIND_RANDOM, delays[k], least);
      full_rate_case(2, 1, KIND_RANDOM, delays[k], least);
      full_rate_case(2, 32, KIND_WARP, delays[k], least);
      full_rate_case(1, 32, KIND_RANDOM, delays[k], least);
    end
    full_rate_case(1, 1, KIND_RANDOM, 2, least);
    full_rate_case(2, 1, KIND_RANDOM, 4, least);
    full_rate_case(2, 32, KIND_WARP, 5, least);
    full_rate_case(1, 32, KIND_RANDOM, 2, least);
    foreach (delays[k])
      part_full_case(75, delays[k], least);
    $display("FIGURE full_rate_least_per_kcycle %0d", least);
  endtask

  // each case from the core reset, counted in five windows over cycles 300 to 5300
  task automatic sustained_case(int delay, inout int least, inout int least_rays);
    assert_core();
    wait_cycles(20);
    rate_setup(2, 32, KIND_WARP, delay);
    release_core();
    wait_running();
    while (cycle_count < cycle0 + 300)
      @(cycle_done);
    for (int w = 0; w < 5; w++) begin
      string what = $sformatf("sustained rate, quadrants 0 and 1, 32-ray warps of a random kind per warp, credit delay %0d, cycles %0d to %0d",
                              delay, 300 + 1000 * w, 1300 + 1000 * w);
      rate_window(2, what, least);
      if (window_rays < least_rays)
        least_rays = window_rays;
      if (window_rays < 2 * 999)
        fail($sformatf("%s: the two lanes carried %0d rays in 1000 cycles, expected at least %0d", what, window_rays, 2 * 999));
    end
    drain(3000);
  endtask

  task automatic test_sustained_rate();
    int least = 1000;
    int least_rays = 2000;
    limit_cycles = 60000;
    start();
    for (int delay = 1; delay <= 6; delay++)
      sustained_case(delay, least, least_rays);
    $display("FIGURE sustained_rate_least_per_kcycle %0d", least);
    $display("FIGURE sustained_rate_least_lane_rays_per_kcycle %0d", least_rays);
  endtask

  // Each case from the core reset, counted in five windows over cycles 300 to 5300. Every result returns to the
  // quadrant that sent its query, so each result link carries its own quadrant's full rate while both share the store.
  task automatic own_quadrant_case(int size, int kind0, int kind1, string kinds, int delay, inout int least,
                                   inout int least_rays);
    assert_core();
    wait_cycles(20);
    rate_setup(2, size, kind0, delay);
    gen_kind[1] = kind1;
    gen_dest[0] = DEST_SELF;
    gen_dest[1] = DEST_SELF;
    release_core();
    wait_running();
    while (cycle_count < cycle0 + 300)
      @(cycle_done);
    for (int w = 0; w < 5; w++) begin
      string what = $sformatf("results to their own quadrant, quadrants 0 and 1, %0d-ray warps of %s, credit delay %0d, cycles %0d to %0d",
                              size, kinds, delay, 300 + 1000 * w, 1300 + 1000 * w);
      longint waits = result_waits;
      rate_window(2, what, least);
      $display("rqb_tb: results offered and not taken in %0d lane cycles", result_waits - waits);
      if (window_rays < least_rays)
        least_rays = window_rays;
      if (window_rays < 2 * 999)
        fail($sformatf("%s: the two lanes carried %0d rays in 1000 cycles, expected at least %0d, two a cycle less one a lane for the window's ends",
                       what, window_rays, 2 * 999));
    end
    drain(3000);
  endtask

  task automatic test_own_quadrant();
    int least = 1000;
    int least_rays = 2000;
    int delays [3] = '{1, 3, 6};
    limit_cycles = 90000;
    start();
    for (int delay = 1; delay <= 6; delay++)
      own_quadrant_case(32, KIND_WARP, KIND_WARP, "a random kind per warp", delay, least, least_rays);
    foreach (delays[k])
      own_quadrant_case(32, KIND_ZERO, KIND_ONE, "kind 0 from quadrant 0 and kind 1 from quadrant 1", delays[k], least, least_rays);
    foreach (delays[k])
      own_quadrant_case(1, KIND_RANDOM, KIND_RANDOM, "a random kind per ray", delays[k], least, least_rays);
    $display("FIGURE own_quadrant_least_per_kcycle %0d", least);
    $display("FIGURE own_quadrant_least_lane_rays_per_kcycle %0d", least_rays);
    $display("FIGURE result_pending_peak %0d", pending_peak);
    $display("FIGURE result_quadrant_pending_peak %0d", quadrant_pending_peak);
    $display("FIGURE result_lane0_pending_peak %0d", lane_pending_peak[0]);
    $display("FIGURE result_lane1_pending_peak %0d", lane_pending_peak[1]);
  endtask

  // From the core reset, four quadrants send 32-ray warps of one kind, each query in the cycle after its credit, with
  // results to random quadrants. Both lanes must stay full after the warm-up.
  task automatic one_kind_case(int kind, int warm, int span, inout longint least);
    string what = $sformatf("four quadrants, 32-ray warps of kind %0d, credit delay 1, cycles %0d to %0d", kind, warm, warm + span);
    longint rays;
    longint waits;
    longint expected = longint'(span) * 19995 / 10000;
    assert_core();
    wait_cycles(20);
    rate_setup(4, 32, kind == 0 ? KIND_ZERO : KIND_ONE, 1);
    lat_min = 100;
    lat_max = 200;
    release_core();
    wait_running();
    while (cycle_count < cycle0 + warm)
      @(cycle_done);
    snapshot();
    waits = result_waits;
    wait_cycles(span);
    rays = total_rays - snap_rays;
    $display("rqb_tb: %s, %0d queries taken and %0d rays on the lanes, %0.1f rays per 1000 cycles", what,
             total_taken - snap_taken, rays, real'(rays) * 1000.0 / real'(span));
    $display("rqb_tb: results offered and not taken in %0d lane cycles", result_waits - waits);
    for (int l = 0; l < 2; l++)
      $display("rqb_tb: lane %0d ready without a ray in %0d cycles inside batches and %0d between batches",
               l, starved_in_batch[l] - snap_starved[l][0], starved_between[l] - snap_starved[l][1]);
    if (rays < least)
      least = rays;
    if (rays < expected)
      fail($sformatf("%s: the two lanes carried %0d rays in %0d cycles, expected at least %0d, 1999.5 per 1000 cycles",
                     what, rays, span, expected));
    drain(3000);
  endtask

  task automatic test_one_kind();
    longint least = 60000;
    limit_cycles = 80000;
    start();
    one_kind_case(0, 1500, 30000, least);
    one_kind_case(1, 1500, 30000, least);
    $display("FIGURE one_kind_least_lane_rays_per_30kcycle %0d", least);
  endtask

  function automatic void release_ring(int ring);
    foreach (held[ring][k])
      due[cycle_count + 1].push_back(held[ring][k]);
    held[ring].delete();
  endfunction

  // bank ranking for a lone warp
  function automatic bit ranks_ahead(int a, int b, int free [4], int pair [2]);
    if ((free[a] >= 2) != (free[b] >= 2))
      return free[a] >= 2;
    if ((free[a] >= 32) != (free[b] >= 32))
      return free[a] >= 32;
    if (a / 2 != b / 2)
      return pair[a / 2] != pair[b / 2] ? pair[a / 2] > pair[b / 2] : a / 2 < b / 2;
    return free[a] != free[b] ? free[a] > free[b] : a < b;
  endfunction

  // Sixteen warps of 32 shadow rays, one every 60 cycles from quadrants 0 to 3 in turn, while traversal keeps every
  // shadow result, so that each warp starts alone and leaves its bank's shadow ring 32 slots fuller. The shadow
  // results of u_bank3 then come back, and every quadrant sends closest-hit warps without pause.
  task automatic test_lone_warps();
    int warp_ids [16];
    longint started [16];
    longint seen [4];
    longint last [4];
    longint gap [4];
    longint taken [4];
    longint widest = 0;
    longint staged = -1;
    bit [63:0] used [4];
    limit_cycles = 20000;
    lat_min = 16;
    lat_max = 16;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    hold_kind[1] = 1;
    start();
    while (cycle_count < cycle0 + 100)
      @(cycle_done);

    for (int w = 0; w < 16; w++) begin
      warp_plan_t p;
      int n = w % 4;
      p.size = 32;
      p.kind = 1;
      p.dest = n;
      if (w > 0)
        while (cycle_count < started[w - 1] + 59)
          @(cycle_done);
      plan[n].push_back(p);
      while (plan[n].size() != 0)
        @(cycle_done);
      started[w] = cycle_count;
      warp_ids[w] = warp_instance_now[n];
    end

    // shadow results of u_bank3
    while (cycle_count < started[15] + 60)
      @(cycle_done);
    release_ring(3 * 2 + 1);
    wait_cycles(300);

    // closest-hit warps from every quadrant, with the longest wait for a query to be taken
    traffic(100, 32, 32, KIND_ZERO, DEST_RANDOM);
    for (int n = 0; n < 4; n++) begin
      seen[n] = credits_back[n];
      last[n] = cycle_count;
      gap[n] = 0;
      taken[n] = 0;
    end
    repeat (1500) begin
      @(cycle_done);
      for (int n = 0; n < 4; n++) begin
        if (credits_back[n] != seen[n]) begin
          taken[n] += credits_back[n] - seen[n];
          seen[n] = credits_back[n];
          last[n] = cycle_count;
        end
        if (cycle_count - last[n] > gap[n])
          gap[n] = cycle_count - last[n];
      end
    end
    $display("rqb_tb: closest-hit warps from every quadrant for 1500 cycles: %0d, %0d, %0d and %0d queries taken, longest waits %0d, %0d, %0d and %0d cycles",
             taken[0], taken[1], taken[2], taken[3], gap[0], gap[1], gap[2], gap[3]);
    for (int n = 0; n < 4; n++) begin
      if (gap[n] > widest)
        widest = gap[n];
      if (gap[n] > 300)
        fail($sformatf("quadrant %0d went %0d cycles without a query taken while every quadrant sent closest-hit warps",
                       n, gap[n]));
    end
    $display("FIGURE lone_warps_wait_max %0d", widest);

    traffic_on = 0;
    hold_kind[1] = 0;
    for (int r = 0; r < RINGS; r++)
      release_ring(r);
    drain(4000);

    // Each warp's bank against the rule, from the shadow ring addresses that the warps before it hold. Closest-hit
    // rings are empty and no other warp is open, so a bank's figure is its shadow ring's free slots, and a bank with
    // two of them is free. A warp is alone when the credits of every earlier ray came back before its start, since
    // a credit follows its query's move to the bank.
    for (int b = 0; b < 4; b++)
      used[b] = '0;
    for (int w = 0; w < 16; w++) begin
      int free [4];
      int pair [2];
      int best = -1;
      int bank = warp_bank.exists(warp_ids[w]) ? warp_bank[warp_ids[w]] : -1;
      bit [63:0] own = '0;
      bit alone = staged < started[w];
      string note = alone ? "" : ", not alone";
      for (int b = 0; b < 4; b++)
        free[b] = SLOTS - 2 * $countones(used[b]);
      pair[0] = free[0] + free[1];
      pair[1] = free[2] + free[3];
      for (int b = 0; b < 4; b++)
        if (best < 0 || ranks_ahead(b, best, free, pair))
          best = b;
      foreach (queries[id])
        if (queries[id].warp == warp_ids[w] && queries[id].tag >= 0 && bank >= 0) begin
          own[(queries[id].tag & 127) / 2] = 1'b1;
          used[bank][(queries[id].tag & 127) / 2] = 1'b1;
          if (queries[id].credited > staged)
            staged = queries[id].credited;
        end
      $display("rqb_tb: lone warp %0d from quadrant %0d took bank %0d, shadow slots free %0d, %0d, %0d and %0d, pair figures %0d and %0d, first bank %0d, %0d ring addresses%s",
               w, w % 4, bank, free[0], free[1], free[2], free[3], pair[0], pair[1], best, $countones(own), note);
      if (bank < 0)
        fail($sformatf("lone warp %0d from quadrant %0d reached no lane", w, w % 4));
      else if (alone && bank != best)
        fail($sformatf("lone warp %0d from quadrant %0d took bank %0d with %0d free shadow slots, the ranking puts bank %0d first with %0d and pair figures %0d and %0d",
                       w, w % 4, bank, free[bank], best, free[best], pair[0], pair[1]));
      else if (!alone)
        fail($sformatf("lone warp %0d from quadrant %0d started before every ray of the warps before it had moved to its bank",
                       w, w % 4));
    end
  endtask

  function automatic string kind_name(int kind);
    return kind == 1 ? "shadow" : "closest-hit";
  endfunction

  // bank ranking of a kind
  function automatic int ranked_first(bit free [4], int figure [4], int pair [2]);
    int best = 0;
    for (int b = 1; b < 4; b++) begin
      bit ahead;
      if (free[b] != free[best])
        ahead = free[b];
      else if ((figure[b] >= 32) != (figure[best] >= 32))
        ahead = figure[b] >= 32;
      else if (b / 2 != best / 2)
        ahead = pair[b / 2] > pair[best / 2];
      else
        ahead = figure[b] > figure[best];
      if (ahead)
        best = b;
    end
    return best;
  endfunction

  // every warp here is of one kind, so a pair's figure is the sum of its banks' figures
  function automatic int kind_ranking(int kind, int open_warps [$], ref int slots [4], ref int reserved [4],
                                      ref int figure [4], ref int pair [2], ref bit free [4]);
    bit [63:0] used [4];
    int rays [4];
    bit streaming [4];
    for (int b = 0; b < 4; b++) begin
      used[b] = '0;
      rays[b] = 0;
      reserved[b] = 0;
      streaming[b] = 0;
    end
    foreach (queries[id]) begin
      int tag = queries[id].tag;
      if (queries[id].state inside {ON_LANE, TAKEN} && tag >= 0 && ((tag >> 7) & 1) == kind) begin
        rays[(tag >> 8) & 3]++;
        used[(tag >> 8) & 3][(tag & 127) / 2] = 1'b1;
      end
    end
    foreach (open_warps[k]) begin
      int staged = 0;
      int bank = warp_bank.exists(open_warps[k]) ? warp_bank[open_warps[k]] : -1;
      foreach (queries[id])
        if (queries[id].warp == open_warps[k] && queries[id].credited >= 0)
          staged++;
      if (bank < 0) begin
        fail($sformatf("bench: open warp %0d has no ray on a lane", open_warps[k]));
        continue;
      end
      streaming[bank] = 1;
      reserved[bank] += 32 - staged;
    end
    for (int b = 0; b < 4; b++) begin
      slots[b] = SLOTS - 2 * $countones(used[b]);
      figure[b] = slots[b] - reserved[b];
      free[b] = !streaming[b] && slots[b] >= 2;
      if (rays[b] != 2 * $countones(used[b]))
        fail($sformatf("bench: u_bank%0d holds %0d %s rays on %0d ring addresses", b, rays[b], kind_name(kind),
                       $countones(used[b])));
    end
    pair[0] = figure[0] + figure[1];
    pair[1] = figure[2] + figure[3];
    return ranked_first(free, figure, pair);
  endfunction

  // rays of one warp
  task automatic send_part(int n, int kind, int count, bit opens, bit closes, string what);
    longint start_cycle = cycle_count;
    bit waiting = 1;
    for (int k = 0; k < count; k++)
      directed[n].push_back('{kind: kind, new_warp: opens && k == 0, last: closes && k == count - 1});
    while (waiting) begin
      @(cycle_done);
      waiting = directed[n].size() != 0 || batch_open;
      foreach (directed_ids[k])
        if (queries[directed_ids[k]].state == QUEUED)
          waiting = 1;
      if (cycle_count - start_cycle > 2000) begin
        fail($sformatf("bench: %s not on the lanes after 2000 cycles", what));
        break;
      end
    end
    wait_cycles(20);
  endtask

  // warp started alone
  task automatic lone_warp(int n, int kind, int size, bit closes, int open_warps [$], output int warp);
    int slots [4];
    int reserved [4];
    int figure [4];
    int pair [2];
    bit free [4];
    int bank;
    int best = kind_ranking(kind, open_warps, slots, reserved, figure, pair, free);
    string what = $sformatf("%0d-ray %s warp from quadrant %0d", size, kind_name(kind), n);
    send_part(n, kind, size, 1'b1, closes, what);
    warp = warp_instance_now[n];
    bank = warp_bank.exists(warp) ? warp_bank[warp] : -1;
    $display("rqb_tb: %s took bank %0d, %s slots free %0d, %0d, %0d and %0d, reserved %0d, %0d, %0d and %0d, first bank %0d",
             what, bank, kind_name(kind), slots[0], slots[1], slots[2], slots[3], reserved[0], reserved[1], reserved[2],
             reserved[3], best);
    if (bank != best)
      fail($sformatf("%s took bank %0d, the ranking puts bank %0d first", what, bank, best));
  endtask

  // traversal keeps every result of the kind. lone warps fill every ring of the kind, the rings of the target bank's
  // pair get their results back and are filled again to 82 rays in the target bank and 78 in the other, and
  // then one warp stops after 30 rays in the other bank and one after 20 in the target bank. a new warp then finds no
  // bank free and none with a figure of 32, and the target's pair ahead. the other bank leads it with a figure of 18
  // against 14 only because the target bank's figure counts the 12 slots still reserved there.
  task automatic reserved_case(int target, int kind);
    int other = target ^ 1;
    string name = kind_name(kind);
    int sizes [6];
    int none [$];
    int open_warps [$];
    int slots [4];
    int reserved [4];
    int figure [4];
    int shifted [4];
    int pair [2];
    bit free [4];
    int warp;
    int best;
    int flipped;
    int mark;
    int id;
    int bank;
    hold_kind[kind] = 1;

    // every ring of the kind full
    for (int w = 0; w < 16; w++)
      lone_warp(w % 4, kind, 32, 1'b1, none, warp);

    // target pair emptied
    release_ring(target * 2 + kind);
    release_ring(other * 2 + kind);
    begin
      longint start_cycle = cycle_count;
      bit waiting = 1;
      while (waiting && cycle_count - start_cycle < 2000) begin
        @(cycle_done);
        waiting = 0;
        foreach (queries[id])
          if (queries[id].state inside {ON_LANE, TAKEN} && queries[id].tag >= 0
              && (ring_of(queries[id].tag) == target * 2 + kind || ring_of(queries[id].tag) == other * 2 + kind))
            waiting = 1;
      end
      if (waiting)
        fail($sformatf("bench: %s results of banks %0d and %0d not delivered after 2000 cycles", name, target, other));
    end
    wait_cycles(100);
    expect_ring(target << 8 | kind << 7, next_address(target * 2 + kind), next_address(target * 2 + kind),
                $sformatf("%s ring of u_bank%0d given back", name, target));
    expect_ring(other << 8 | kind << 7, next_address(other * 2 + kind), next_address(other * 2 + kind),
                $sformatf("%s ring of u_bank%0d given back", name, other));

    // target pair refilled
    // ties go to the lower bank, so the last two sizes decide which bank ends fuller
    if (target % 2 == 0)
      sizes = '{32, 32, 32, 32, 18, 14};
    else
      sizes = '{32, 32, 32, 32, 14, 18};
    foreach (sizes[w])
      lone_warp(w % 4, kind, sizes[w], 1'b1, none, warp);

    // two paused warps
    lone_warp(0, kind, 30, 1'b0, none, warp);
    open_warps.push_back(warp);
    lone_warp(1, kind, 20, 1'b0, open_warps, warp);
    open_warps.push_back(warp);

    // warp under test
    wait_cycles(50);
    best = kind_ranking(kind, open_warps, slots, reserved, figure, pair, free);
    shifted = figure;
    shifted[target] += 8;
    flipped = ranked_first(free, shifted, pair);
    mark = directed_ids.size();
    send_part(2, kind, 2, 1'b1, 1'b1, $sformatf("%s warp from quadrant 2", name));
    id = directed_ids[mark];
    bank = queries[id].tag >= 0 ? (queries[id].tag >> 8) & 3 : -1;
    $display("rqb_tb: target bank %0d, %s warp from quadrant 2 took bank %0d, slots free %0d, %0d, %0d and %0d, reserved %0d, %0d, %0d and %0d, figures %0d, %0d, %0d and %0d, pair figures %0d and %0d, free banks %0d%0d%0d%0d, first bank %0d, %0d without 8 reserved",
             target, name, bank, slots[0], slots[1], slots[2], slots[3], reserved[0], reserved[1], reserved[2],
             reserved[3], figure[0], figure[1], figure[2], figure[3], pair[0], pair[1], free[0], free[1], free[2],
             free[3], best, flipped);
    if (free[target] || free[other] || figure[target] >= 32 || figure[other] >= 32
        || pair[target / 2] <= pair[1 - target / 2] || reserved[target] < 8 || reserved[target] >= 16
        || reserved[other] >= 8 || best != other || flipped != target)
      fail($sformatf("bench: the %s state built for bank %0d before the start is not the one intended", name, target));
    if (bank != best)
      fail($sformatf("%s warp from quadrant 2 took bank %0d with a figure of %0d, the ranking puts bank %0d first with %0d, reserved %0d and %0d in banks %0d and %0d",
                     name, bank, bank < 0 ? 0 : figure[bank], best, figure[best], reserved[target], reserved[other],
                     target, other));

    // paused warps end
    send_part(0, kind, 2, 1'b0, 1'b1, "end of the warp from quadrant 0");
    send_part(1, kind, 12, 1'b0, 1'b1, "end of the warp from quadrant 1");
    hold_kind[kind] = 0;
    for (int r = 0; r < RINGS; r++)
      release_ring(r);
    drain(4000);
  endtask

  // each bank in turn holds the reservation that decides its pair, for shadow and then closest-hit rays
  task automatic test_reserved_slots();
    limit_cycles = 60000;
    lat_min = 16;
    lat_max = 16;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    for (int kind = 1; kind >= 0; kind--)
      for (int target = 0; target < 4; target++)
        reserved_case(target, kind);
    check_counters();
  endtask

  task automatic test_one_bank();
    int worst;
    warp_plan_t p;
    limit_cycles = 40000;
    lat_min = 40;
    lat_max = 100;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(100, 32, 32, KIND_ZERO, DEST_RANDOM);
    gen_rate[0] = 0;

    // every shadow ray in the batcher sits in one bank
    p.size = 32;
    p.kind = 1;
    p.dest = -1;
    for (int round = 0; round < 24; round++) begin
      longint started;
      int warp;
      bit paused = 0;
      if (round == 12)
        drain(2000);
      plan[0].push_back(p);
      while (plan[0].size() != 0)
        @(cycle_done);
      started = cycle_count;
      warp = warp_instance_now[0];
      while (!warp_moved.exists(warp) || warp_moved[warp] < 32) begin
        // the kind choice has no stated bound, so the other quadrants pause rather than fail the run
        if (cycle_count - started > 1500 && traffic_on) begin
          traffic_on = 0;
          paused = 1;
          shadow_starved++;
        end
        if (cycle_count - started > 6000) begin
          fail($sformatf("shadow warp of round %0d not on the lanes after 6000 cycles: %0d of its rays sent, %0d on the lanes",
                         round, 32 - warp_left[0], warp_moved.exists(warp) ? warp_moved[warp] : 0));
          break;
        end
        @(cycle_done);
      end
      if (cycle_count - started > shadow_wait)
        shadow_wait = cycle_count - started;
      if (paused)
        traffic_on = 1;
    end
    $display("rqb_tb: %0d of 24 shadow warps waited over 1500 cycles behind closest-hit traffic", shadow_starved);
    $display("FIGURE one_bank_shadow_wait_max %0d", shadow_wait);
    drain(2000);
    read_latencies("one_bank_latency", 1'b1, worst);
    check_counters();
  endtask

  task automatic odd_traffic();
    traffic(100, 1, 32, KIND_RANDOM, DEST_RANDOM);
    for (int n = 0; n < 4; n++) begin
      gen_rate[n] = range(30, 100);
      gen_lone_pct[n] = 30;
      gen_gap_min[n] = 0;
      gen_gap_max[n] = 40;
      gen_open_pct[n] = 20;
    end
  endtask

  task automatic test_odd_warps();
    int behind;
    longint from;
    limit_cycles = 40000;
    lat_min = 20;
    lat_max = 120;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    odd_traffic();
    wait_cycles(2500);
    drain(3000);

    csr_write(0, CONTROL, 16'h0000);
    csr_write(0, PAD_TIMEOUT, 16'd3);
    set_batch_idle(4);
    from = cycle_count;
    odd_traffic();
    wait_cycles(2000);
    drain(3000);
    check_pads(from, cycle_count, 3, behind);

    csr_write(0, CONTROL, 16'h0001);
    csr_write(0, PAD_TIMEOUT, 16'd60);
    set_batch_idle(40);
    odd_traffic();
    wait_cycles(2000);
    drain(3000);

    csr_write(0, PAD_TIMEOUT, 16'd32);
    set_batch_idle(16);
    check_counters();
  endtask

  task automatic test_ring_reset();
    csr_reply_t r;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] repeat_value;
    logic [15:0] written;
    int hop;
    logic [7:0] address;
    int landed = 0;
    limit_cycles = 40000;
    lat_min = 30;
    lat_max = 100;
    out_ready_pct = 70;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(60, 8, 32, KIND_RANDOM, DEST_RANDOM);
    csr_write(4, BANK_SCRATCH, 16'h3c3c);
    csr_write(0, PAD_TIMEOUT, 16'd40);

    for (int i = 0; i < 10; i++) begin
      hop = i % 2 == 0 ? 0 : 2;
      address = hop == 0 ? SCRATCH : BANK_SCRATCH;
      csr_read(hop, address, old_value);
      written = ~old_value ^ 16'(16'h0f0f * i);
      cancel_done = 0;
      cancel_hop = hop;
      cancel_address = address;
      cancel_data = written;
      fork
        begin
          csr_access(1'b1, cancel_hop, cancel_address, cancel_data, 2'b00, cancel_reply);
          cancel_done = 1;
        end
      join_none
      @(csr_data_taken);
      #(ring_period_ns * real'(range(0, 6)) + 0.1);
      @(negedge ring_clk);
      #(ring_period_ns * (0.05 + 0.4 * real'(range(0, 100)) / 100.0));
      ring_rst_n = 1'b0;
      repeat (range(1, 4)) @(negedge ring_clk);
      #(ring_period_ns * (0.05 + 0.4 * real'(range(0, 100)) / 100.0));
      ring_rst_n = 1'b1;

      // an access in the first cycle after the reset
      first_done = 0;
      fork
        begin
          csr_read(cancel_hop, cancel_address, first_value);
          first_done = 1;
        end
      join_none
      while (!cancel_done || !first_done)
        @(posedge ring_clk);
      new_value = first_value;
      csr_read(hop, address, repeat_value);
      if (new_value != old_value && new_value != written)
        fail($sformatf("hop %0d SCRATCH reads %04x after a ring reset during its write, expected %04x or %04x",
                       hop, new_value, old_value, written));
      if (repeat_value != new_value)
        fail($sformatf("hop %0d SCRATCH reads %04x and then %04x", hop, new_value, repeat_value));
      if (new_value == written)
        landed++;
    end
    $display("rqb_tb: %0d of 10 writes cut by a ring reset had been handed to core_clk and completed", landed);

    // a ring reset while a reply passes the banks, and one while idle
    cancel_done = 0;
    fork
      begin
        csr_access(1'b0, 4, ID, 16'h0000, 2'b00, cancel_reply);
        cancel_done = 1;
      end
    join_none
    @(csr_data_taken);
    #(ring_period_ns * 3.0);
    @(negedge ring_clk);
    #(ring_period_ns * 0.2);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
    while (!cancel_done)
      @(posedge ring_clk);
    csr_expect(4, ID, BANK_ID, "ID of hop 4 after a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b1;
    csr_expect(0, ID, TOP_ID, "ID in the first cycle after a ring reset");
    short_ring_resets();
    csr_expect(4, BANK_SCRATCH, 16'h3c3c, "SCRATCH of hop 4 across ring resets");
    csr_expect(0, PAD_TIMEOUT, 16'd40, "PAD_TIMEOUT across ring resets");
    csr_write(0, PAD_TIMEOUT, 16'd32);
    out_ready_pct = 100;
    drain(3000);
    check_counters();
  endtask

  // Ring resets shorter than half a ring cycle, after a rising edge, while a read of hop 4 is on its way. Every node
  // must lose the packet although no edge sees the reset pin low, and the host, which samples near the edges,
  // drops the request itself.
  task automatic short_ring_resets();
    for (int i = 0; i < 12; i++) begin
      cancel_done = 0;
      fork
        begin
          csr_access(1'b0, 4, ID, 16'h0000, 2'b00, cancel_reply);
          cancel_done = 1;
        end
      join_none
      @(csr_data_taken);
      repeat (2 + 2 * i) @(posedge ring_clk);
      #(ring_period_ns * 0.1);
      ring_rst_n = 1'b0;
      #(ring_period_ns * 0.2);
      ring_rst_n = 1'b1;
      host_abort();
      while (!cancel_done)
        @(posedge ring_clk);
      repeat (40) @(posedge ring_clk);
    end
  endtask

  task automatic test_lane_stall();
    longint quiet_since;
    logic [15:0] value;
    limit_cycles = 40000;
    lat_min = 50;
    lat_max = 150;
    start();
    traffic(100, 16, 32, KIND_RANDOM, DEST_RANDOM);

    // both lanes at random
    lanes_ready(READY_RANDOM, READY_RANDOM);
    for (int i = 0; i < 4; i++) begin
      ready_pct[0] = range(30, 90);
      ready_pct[1] = range(30, 90);
      wait_cycles(500);
    end

    // one lane stalled while the other runs
    lanes_ready(READY_ALWAYS, READY_LOW);
    wait_cycles(1200);
    begin
      logic [15:0] bank2;
      logic [15:0] bank3;
      csr_read(0, LATENCY_BANK0 + 8'd2, bank2);
      csr_read(0, LATENCY_BANK0 + 8'd3, bank3);
      $display("rqb_tb: LATENCY_BANK2 %0d and LATENCY_BANK3 %0d with lane 1 stalled for 1200 cycles", bank2, bank3);
    end
    lanes_ready(READY_LOW, READY_ALWAYS);
    wait_cycles(1200);
    lanes_ready(READY_RANDOM, READY_LOW);
    ready_pct[0] = 50;
    wait_cycles(600);

    // both stalled until every queue is full, then queries without a credit
    lanes_ready(READY_LOW, READY_LOW);
    quiet_since = cycle_count;
    while (cycle_count - quiet_since < 100) begin
      @(cycle_done);
      for (int n = 0; n < 4; n++)
        if (credit_valid[n] || credits_held[n] != 0)
          quiet_since = cycle_count;
      if (cycle_count - test_start > limit_cycles - 10000) begin
        fail("the batcher kept taking queries with both lanes stalled");
        break;
      end
    end
    traffic_on = 0;
    for (int n = 0; n < 4; n++)
      overrun_request[n] = 1;
    wait_cycles(20);
    csr_expect(0, OVERRUN_COUNT, 16'(overruns_sent), "OVERRUN_COUNT after queries without a credit into full queues");
    if (overruns_sent != 4)
      fail($sformatf("bench: %0d queries sent without a credit, expected 4", overruns_sent));
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    drain(4000);
    csr_write(0, OVERRUN_COUNT, 16'h0000);
    csr_expect(0, OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT after a write");
    check_counters();
  endtask

  // Three batches in turn from an empty batcher: a closest-hit warp of four rays, which takes bank 0 on equal
  // figures, a lone shadow ray that starts a warp and leaves it open in bank pair 0, and a shadow warp from another
  // quadrant, which the open warp sends to pair 1. Early pads are off for the first warp, so that it stays two full
  // pairs and one batch, and on for the lone ray. With stall set, lane 0 holds the first two batches until the
  // third waits on lane 1.
  task automatic lone_between_lanes(bit stall);
    int id;
    if (stall)
      lanes_ready(READY_LOW, READY_ALWAYS);
    csr_write(0, CONTROL, 16'h0000);
    for (int k = 0; k < 4; k++)
      send_query(0, 0, k == 0, k == 3, id);
    wait_cycles(40);
    csr_write(0, CONTROL, 16'h0001);
    wait_cycles(40);
    send_query(1, 1, 1'b1, 1'b0, id);
    wait_cycles(60);
    send_query(2, 1, 1'b1, 1'b0, id);
    send_query(2, 1, 1'b0, 1'b1, id);
    wait_cycles(60);
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    send_query(1, 1, 1'b0, 1'b1, id);
    drain(2000);
  endtask

  task automatic test_short_batches();
    int mark;
    int behind = 0;
    limit_cycles = 20000;
    lat_min = 50;
    lat_max = 150;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    mark = batches.size();
    set_batch_idle(4);

    // a one-ray batch on lane 0 between batches on different lanes, with the lanes ready and behind a stalled lane 0
    lone_between_lanes(1'b0);
    lone_between_lanes(1'b1);

    // short batches behind a stalled lane 0
    odd_traffic();
    for (int n = 0; n < 4; n++) begin
      gen_lone_pct[n] = 60;
      gen_warp_max[n] = 4;
    end
    for (int i = 0; i < 40; i++) begin
      lanes_ready(READY_LOW, READY_ALWAYS);
      wait_cycles(range(10, 60));
      lanes_ready(READY_ALWAYS, READY_ALWAYS);
      wait_cycles(range(1, 12));
    end
    drain(3000);
    for (int b = mark; b + 2 < batches.size(); b++)
      if (batches[b].last_lane == 0 && batches[b].lane0 > 1 && batches[b + 1].size == 1 && batches[b + 1].first_lane == 0
          && batches[b + 2].first_lane == 1)
        behind++;
    $display("rqb_tb: %0d times a one-ray batch on lane 0 followed a batch that ended on lane 0, and the next began on lane 1",
             behind);
    if (behind == 0)
      fail("bench: no one-ray batch between two batches on different lanes");
    set_batch_idle(16);
    check_counters();
  endtask

  // lone rays, one at a time from each quadrant, so that every ring empties at each of its addresses in turn
  task automatic ring_laps(int rays);
    int sent = 0;
    int passed [RINGS];
    int fewest;
    longint start_cycle = cycle_count;
    csr_write(0, CONTROL, 16'h0001);
    set_batch_idle(1);
    lat_min = 1;
    lat_max = 4;
    for (int r = 0; r < RINGS; r++)
      passed[r] = 0;
    for (int n = 0; n < 4; n++)
      directed_last[n] = -1;
    while (sent < rays) begin
      for (int n = 0; n < 4; n++)
        if (sent < rays && directed[n].size() == 0
            && (directed_last[n] == -1 || queries[directed_last[n]].state == DELIVERED)) begin
          directed[n].push_back('{kind: (sent / 4) % 2, new_warp: 1, last: 1});
          sent++;
        end
      if (cycle_count - start_cycle > 30000) begin
        fail($sformatf("ring laps: %0d of %0d lone rays sent after 30000 cycles", sent, rays));
        break;
      end
      @(cycle_done);
    end
    drain(2000);
    foreach (directed_ids[k])
      if (queries[directed_ids[k]].tag >= 0 && queries[directed_ids[k]].transferred >= start_cycle)
        passed[ring_of(queries[directed_ids[k]].tag)]++;
    fewest = passed[0];
    for (int r = 1; r < RINGS; r++)
      if (passed[r] < fewest)
        fewest = passed[r];
    $display("rqb_tb: %0d lone rays in %0d cycles, at least %0d in every ring", rays, cycle_count - start_cycle, fewest);
    if (fewest < SLOTS / 2)
      fail($sformatf("bench: a ring took %0d lone rays, fewer than its %0d addresses", fewest, SLOTS / 2));
    set_batch_idle(16);
    check_counters();
  endtask

  // both rings of a bank kept on one address from reset: a padded kind 1 pair, then a full kind 0 pair at the same address
  task automatic paired_rings(int warps);
    int id;
    int steps [4];
    int fewest;
    int behind;
    longint from;
    logic [15:0] ring0;
    logic [15:0] ring1;
    csr_write(0, CONTROL, 16'h0000);
    csr_write(0, PAD_TIMEOUT, 16'd2);
    lat_min = 10;
    lat_max = 30;
    from = cycle_count;
    for (int b = 0; b < 4; b++)
      steps[b] = 0;
    for (int w = 0; w < warps; w++)
      for (int k = 0; k < 10; k++) begin
        send_query(0, 1, k == 0, 1'b0, id);
        wait_cycles(4);
        send_query(0, 0, 1'b0, 1'b0, id);
        send_query(0, 0, 1'b0, k == 9, id);
        wait_cycles(4);
      end
    drain(2000);
    check_pads(from, cycle_count, 2, behind);
    foreach (directed_ids[k])
      if (queries[directed_ids[k]].data[256] && queries[directed_ids[k]].tag >= 0)
        steps[(queries[directed_ids[k]].tag >> 8) & 3]++;
    fewest = steps[0];
    for (int b = 0; b < 4; b++) begin
      if (steps[b] < fewest)
        fewest = steps[b];
      csr_read(b + 1, RING0_STATUS, ring0);
      csr_read(b + 1, RING0_STATUS + 8'd1, ring1);
      if (ring0[15:8] != ring1[15:8])
        fail($sformatf("bench: rings of u_bank%0d write addresses %0d and %0d after paired pairs", b, ring0[15:8], ring1[15:8]));
    end
    $display("rqb_tb: %0d address steps with both rings of a bank on one address, at least %0d in every bank", warps * 10, fewest);
    if (fewest < SLOTS / 2)
      fail($sformatf("bench: a bank took %0d address steps, fewer than its %0d addresses", fewest, SLOTS / 2));
    csr_write(0, CONTROL, 16'h0001);
    csr_write(0, PAD_TIMEOUT, 16'd32);
    check_counters();
  endtask

  // results still held come back in the next cycle
  task automatic release_held();
    longint later [$];
    foreach (due[when])
      if (when > cycle_count + 1)
        later.push_back(when);
    foreach (later[i]) begin
      foreach (due[later[i]][k])
        due[cycle_count + 1].push_back(due[later[i]][k]);
      due.delete(later[i]);
    end
  endtask

  // With the batcher empty a lone ray takes the pair with the higher figure, pair 0 on a tie, and in it the bank
  // with the higher figure, the lower bank on a tie. A held result keeps an address of its bank, so held lone rays
  // land in banks 0, 2, 1 and 3 in turn. The rays ahead of the target bank in that order are held, and every later
  // lone ray then takes the target and comes back before the next is sent.
  // The ring's head must stop at the address on the empty ring, however long ago it was last written.
  task automatic ring_walk(int bank, int kind, int address);
    int id;
    int steps = 0;
    int ring = bank * 2 + kind;
    int free [4];
    int pair [2];
    int first = -1;
    int ahead [$];
    csr_write(0, CONTROL, 16'h0001);
    set_batch_idle(1);
    lat_min = 1;
    lat_max = 4;
    hold_from = cycle_count;
    hold_cycles = 20000;
    hold_mask = 0;

    // banks ranked ahead of the target
    for (int b = 0; b < 4; b++)
      free[b] = SLOTS;
    for (int n = 0; n < 4; n++) begin
      pair[0] = free[0] + free[1];
      pair[1] = free[2] + free[3];
      first = 0;
      for (int b = 1; b < 4; b++)
        if (ranks_ahead(b, first, free, pair))
          first = b;
      if (first == bank)
        break;
      ahead.push_back(first);
      hold_mask[first * 2 + kind] = 1'b1;
      free[first] -= 2;
    end
    if (first != bank)
      fail($sformatf("bench: no lone ray of kind %0d ranks u_bank%0d first for the ring walk", kind, bank));

    // held lone rays
    foreach (ahead[n]) begin
      send_query(0, kind, 1'b1, 1'b1, id);
      wait_state(id, ON_LANE, 1000, "ring walk");
      if (ring_of(queries[id].tag) != ahead[n] * 2 + kind)
        fail($sformatf("bench: lone ray %0d held for the ring walk took %s, not u_bank%0d", n, tag_text(queries[id].tag),
                       ahead[n]));
    end

    // walk
    while (next_address(ring) != address) begin
      send_query(0, kind, 1'b1, 1'b1, id);
      wait_state(id, DELIVERED, 1000, "ring walk");
      wait_cycles(12);
      steps++;
      if (ring_of(queries[id].tag) != ring) begin
        fail($sformatf("bench: lone ray of the ring walk took %s, not u_bank%0d", tag_text(queries[id].tag), bank));
        break;
      end
      if (steps > SLOTS / 2) begin
        fail($sformatf("bench: ring walk not at address %0d after %0d lone rays", address, steps));
        break;
      end
    end
    $display("rqb_tb: %0d lone rays walked the kind %0d ring of u_bank%0d to address %0d in %0d cycles", steps, kind, bank,
             address, cycle_count - hold_from);
    expect_ring(bank << 8 | kind << 7, address, address, "ring walked to an empty address");
    hold_mask = 0;
    release_held();
    drain(2000);
    set_batch_idle(16);
  endtask

  task automatic test_wrap();
    int wrapped = 0;
    limit_cycles = 40000;
    lat_min = 100;
    lat_max = 200;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(100, 24, 32, KIND_RANDOM, DEST_RANDOM);
    hold_from = cycle_count + 300;
    hold_cycles = 3500;
    hold_mask = 8'hff;
    wait_cycles(4500);
    drain(4000);
    for (int r = 0; r < RINGS; r++)
      wrapped += ring_wraps[r];
    $display("rqb_tb: rings wrapped %0d times in all", wrapped);
    if (wrapped == 0)
      fail("bench: no ring wrapped while results were held");
    $display("rqb_tb: %0d queries waited for a slot whose result was still out, credit at the earliest %0d cycles after it",
             reuse_waiting, reuse_gap_min);
    if (reuse_waiting == 0)
      fail("bench: no query waited for the result of the slot it took");
    check_counters();

    // a core reset puts every ring back to address 0
    assert_core();
    wait_cycles(20);
    release_core();
    wait_running();
    paired_rings(48);
    ring_laps(900);
    ring_walk(0, 0, 60);
  endtask

  task automatic test_alternating();
    int worst;
    int changes = 0;
    limit_cycles = 40000;
    lat_min = 100;
    lat_max = 200;
    lanes_ready(READY_ALWAYS, READY_ALWAYS);
    start();
    traffic(100, 32, 32, KIND_ALTERNATE, DEST_RANDOM);
    wait_cycles(1500);
    snapshot();
    wait_cycles(5000);
    rates("alternating_rays_per_kcycle");
    for (int b = 1; b < batches.size(); b++)
      if (batches[b].kind != batches[b - 1].kind)
        changes++;
    $display("rqb_tb: %0d kind changes between %0d batches", changes, batches.size());
    read_latencies("alternating_latency", 1'b1, worst);
    drain(3000);
    check_counters();
  endtask

endmodule
