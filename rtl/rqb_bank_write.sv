module rqb_bank_write #(
  parameter int SLOTS = 128,
  localparam int IDX = $clog2(SLOTS),
  localparam int AW = IDX - 1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             odd_cycle,
  input  logic             wr_valid,
  input  logic             wr_pad,
  input  logic             wr_kind,
  input  logic [IDX-1:0]   wr_slot,
  input  logic [255:0]     wr_ray,
  output logic [1:0]       ring_write,
  output logic [1:0]       ring_write_pad,
  output logic [2*AW-1:0]  ring_write_addr,
  output logic [511:0]     ring_even_data,
  output logic [511:0]     ring_odd_data,
  output logic             ray_written
);

  logic           port_valid;
  logic           port_pad;
  logic           port_kind;
  logic [IDX-1:0] port_slot;
  logic [255:0]   port_ray;
  logic           port_clk;
  logic           port_odd;

  logic           hold_valid;
  logic           hold_pad;
  logic           hold_kind;
  logic [AW-1:0]  hold_addr;
  logic [255:0]   hold_ray;
  logic           hold_clk;
  logic           hold_load;

  // write port register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_pad  <= wr_pad;
    port_kind <= wr_kind;
    port_slot <= wr_slot;
  end

  rqb_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (wr_valid && !wr_pad),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_ray <= wr_ray;
  end

  assign port_odd    = port_valid && port_slot[0];
  assign ray_written = port_valid && !port_pad;

  // pair assembly per kind
  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic         even_clk;
    logic [255:0] even_ray;

    rqb_clock_gate u_even_gate (
      .clk         (core_clk),
      .enable      (port_valid && !port_slot[0] && (port_kind == 1'(k))),
      .test_enable (scan_mode),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_ray <= port_ray;
    end

    assign ring_even_data[k*256 +: 256] = even_ray;
  end

  // An odd slot that completes its pair in an even cycle waits here for the next write edge. A pair is
  // completed at most once a cycle and a ring completes one every two cycles, so one stage serves both rings.
  assign hold_load = port_odd && !odd_cycle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_load) begin
      hold_pad  <= port_pad;
      hold_kind <= port_kind;
      hold_addr <= port_slot[IDX-1:1];
    end
  end

  rqb_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load && !port_pad),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ray <= port_ray;
  end

  // ring write staging
  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic held;
    logic direct;

    assign held   = hold_valid && (hold_kind == 1'(k));
    assign direct = port_odd && (port_kind == 1'(k));

    assign ring_write[k]                = odd_cycle && (held || direct);
    assign ring_write_pad[k]            = held ? hold_pad : port_pad;
    assign ring_write_addr[k*AW +: AW]  = held ? hold_addr : port_slot[IDX-1:1];
    assign ring_odd_data[k*256 +: 256]  = held ? hold_ray : port_ray;
  end

endmodule
