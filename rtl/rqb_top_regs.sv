module rqb_top_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        early_pad_enable,
  output logic [15:0] pad_timeout,
  output logic [15:0] batch_idle,
  input  logic [1:0]  stray,
  input  logic [1:0]  latency_valid,
  input  logic [3:0]  latency_bank,
  input  logic [15:0] latency_cycles,
  input  logic [3:0]  assign_valid,
  input  logic [1:0]  ray_transfer,
  input  logic [3:0]  result_valid,
  input  logic        batch_done,
  input  logic [3:0]  overrun
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_PAD_TIMEOUT   = 8'h02;
  localparam logic [7:0] ADDR_BATCH_IDLE    = 8'h03;
  localparam logic [7:0] ADDR_STRAY_COUNT   = 8'h04;
  localparam logic [7:0] ADDR_LATENCY_BANK0 = 8'h05;
  localparam logic [7:0] ADDR_RAYS_IN       = 8'h09;
  localparam logic [7:0] ADDR_RAYS_OUT      = 8'h0A;
  localparam logic [7:0] ADDR_RESULTS_OUT   = 8'h0B;
  localparam logic [7:0] ADDR_BATCHES_OUT   = 8'h0C;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h0E;

  localparam logic [15:0] ID_VALUE = 16'h5251;

  logic        write;
  logic [15:0] write_data_min1;

  logic [15:0] stray_count;
  logic [7:0]  latency_max [4];
  logic [1:0]  latency_seen;
  logic [3:0]  latency_from;
  logic [15:0] latency_taken;
  logic [15:0] rays_in;
  logic [15:0] rays_out;
  logic [15:0] results_out;
  logic [15:0] batches_out;
  logic [15:0] overrun_count;
  logic [15:0] scratch;

  logic [1:0]  stray_seen;
  logic [3:0]  overrun_seen;
  logic [3:0]  assign_seen;
  logic [1:0]  transfer_seen;
  logic [3:0]  result_seen;
  logic        batch_seen;

  logic [1:0]  stray_events;
  logic [2:0]  overrun_events;
  logic [2:0]  assign_events;
  logic [1:0]  transfer_events;
  logic [2:0]  result_events;

  assign write           = reg_req && reg_write;
  assign write_data_min1 = (reg_wdata == '0) ? 16'd1 : reg_wdata;

  // events, registered before counting
  // Some arrive late in their cycle (a lane transfer depends on its ready input), so every count and
  // maximum works on the events of the previous cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stray_seen    <= '0;
      overrun_seen  <= '0;
      assign_seen   <= '0;
      transfer_seen <= '0;
      result_seen   <= '0;
      batch_seen    <= 1'b0;
      latency_seen  <= '0;
    end else begin
      stray_seen    <= stray;
      overrun_seen  <= overrun;
      assign_seen   <= assign_valid;
      transfer_seen <= ray_transfer;
      result_seen   <= result_valid;
      batch_seen    <= batch_done;
      latency_seen  <= latency_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    latency_from  <= latency_bank;
    latency_taken <= latency_cycles;
  end

  // event counts per cycle
  always_comb begin
    stray_events    = '0;
    overrun_events  = '0;
    assign_events   = '0;
    transfer_events = '0;
    result_events   = '0;
    for (int i = 0; i < 2; i++) begin
      stray_events    = stray_events + 2'(stray_seen[i]);
      transfer_events = transfer_events + 2'(transfer_seen[i]);
    end
    for (int i = 0; i < 4; i++) begin
      overrun_events = overrun_events + 3'(overrun_seen[i]);
      assign_events  = assign_events + 3'(assign_seen[i]);
      result_events  = result_events + 3'(result_seen[i]);
    end
  end

  // configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      early_pad_enable <= 1'b1;
      pad_timeout      <= 16'd512;
      batch_idle       <= 16'd16;
      scratch          <= '0;
    end else if (write) begin
      if (reg_addr == ADDR_CONTROL) begin
        early_pad_enable <= reg_wdata[0];
      end
      if (reg_addr == ADDR_PAD_TIMEOUT) begin
        pad_timeout <= write_data_min1;
      end
      if (reg_addr == ADDR_BATCH_IDLE) begin
        batch_idle <= write_data_min1;
      end
      if (reg_addr == ADDR_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // saturating counts, cleared by a write
  // The clearing write restarts the count from the events of its own cycle.
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [2:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stray_count   <= '0;
      overrun_count <= '0;
    end else begin
      if (write && (reg_addr == ADDR_STRAY_COUNT)) begin
        stray_count <= 16'(stray_events);
      end else begin
        stray_count <= saturate_add(stray_count, 3'(stray_events));
      end
      if (write && (reg_addr == ADDR_OVERRUN_COUNT)) begin
        overrun_count <= 16'(overrun_events);
      end else begin
        overrun_count <= saturate_add(overrun_count, overrun_events);
      end
    end
  end

  // latency maxima per bank
  for (genvar b = 0; b < 4; b++) begin : g_latency
    logic [7:0] lane0_cycles;
    logic [7:0] lane1_cycles;
    logic       lane0_larger;
    logic       lane0_above;
    logic       lane1_above;
    logic       clear;

    assign lane0_cycles = (latency_seen[0] && (latency_from[1:0] == 2'(b))) ? latency_taken[7:0] : 8'd0;
    assign lane1_cycles = (latency_seen[1] && (latency_from[3:2] == 2'(b))) ? latency_taken[15:8] : 8'd0;
    assign lane0_larger = (lane0_cycles >= lane1_cycles);
    assign lane0_above  = (lane0_cycles > latency_max[b]);
    assign lane1_above  = (lane1_cycles > latency_max[b]);
    assign clear        = write && (reg_addr == ADDR_LATENCY_BANK0 + 8'(b));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        latency_max[b] <= '0;
      end else if (clear) begin
        latency_max[b] <= lane0_larger ? lane0_cycles : lane1_cycles;
      end else if (lane0_above && (lane0_larger || !lane1_above)) begin
        latency_max[b] <= lane0_cycles;
      end else if (lane1_above) begin
        latency_max[b] <= lane1_cycles;
      end
    end
  end

  // wrapping counts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rays_in     <= '0;
      rays_out    <= '0;
      results_out <= '0;
      batches_out <= '0;
    end else begin
      rays_in     <= rays_in + 16'(assign_events);
      rays_out    <= rays_out + 16'(transfer_events);
      results_out <= results_out + 16'(result_events);
      batches_out <= batches_out + 16'(batch_seen);
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:                   reg_rdata = ID_VALUE;
      ADDR_CONTROL:              reg_rdata = {15'd0, early_pad_enable};
      ADDR_PAD_TIMEOUT:          reg_rdata = pad_timeout;
      ADDR_BATCH_IDLE:           reg_rdata = batch_idle;
      ADDR_STRAY_COUNT:          reg_rdata = stray_count;
      ADDR_LATENCY_BANK0:        reg_rdata = 16'(latency_max[0]);
      ADDR_LATENCY_BANK0 + 8'd1: reg_rdata = 16'(latency_max[1]);
      ADDR_LATENCY_BANK0 + 8'd2: reg_rdata = 16'(latency_max[2]);
      ADDR_LATENCY_BANK0 + 8'd3: reg_rdata = 16'(latency_max[3]);
      ADDR_RAYS_IN:              reg_rdata = rays_in;
      ADDR_RAYS_OUT:             reg_rdata = rays_out;
      ADDR_RESULTS_OUT:          reg_rdata = results_out;
      ADDR_BATCHES_OUT:          reg_rdata = batches_out;
      ADDR_OVERRUN_COUNT:        reg_rdata = overrun_count;
      ADDR_SCRATCH:              reg_rdata = scratch;
      default:                   reg_rdata = '0;
    endcase
  end

endmodule
