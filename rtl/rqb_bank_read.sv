module rqb_bank_read #(
  parameter int SLOTS = 128,
  localparam int IDX = $clog2(SLOTS)
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             odd_cycle,
  input  logic             rd_req_valid,
  input  logic             rd_req_kind,
  input  logic             rd_req_count,
  output logic [1:0]       ring_read,
  output logic             read_count,
  input  logic [2*IDX-1:0] ring_read_slot,
  input  logic [1023:0]    ring_data,
  output logic             rd_valid,
  output logic             rd_kind,
  output logic [IDX-1:0]   rd_slot,
  output logic [255:0]     rd_ray
);

  logic           request_valid;
  logic           request_kind;
  logic           request_count;
  logic           active;
  logic [IDX-1:0] active_slot;

  logic           data_valid;
  logic           data_kind;
  logic           data_count;
  logic [IDX-1:0] data_slot;
  logic [255:0]   first_ray;
  logic [255:0]   second_ray;

  logic           second_pending;
  logic           second_kind;
  logic [IDX-1:0] second_slot;
  logic [255:0]   second_hold;
  logic           hold_clk;

  logic           out_load;
  logic           out_clk;
  logic [255:0]   out_ray_next;

  // read request register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_kind  <= rd_req_kind;
    request_count <= rd_req_count;
  end

  // macro read at the end of an even cycle
  assign active        = request_valid && !odd_cycle;
  assign ring_read[0]  = active && !request_kind;
  assign ring_read[1]  = active && request_kind;
  assign read_count    = request_count;
  assign active_slot   = request_kind ? ring_read_slot[IDX +: IDX] : ring_read_slot[0 +: IDX];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (active) begin
      data_kind  <= request_kind;
      data_count <= request_count;
      data_slot  <= active_slot;
    end
  end

  // ring_data is {ring1 half1, ring1 half0, ring0 half1, ring0 half0}
  assign first_ray  = ring_data[{data_kind, data_slot[0]}*256 +: 256];
  assign second_ray = ring_data[{data_kind, 1'b1}*256 +: 256];

  // second ray of a pair
  rqb_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (data_valid && data_count),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    second_hold <= second_ray;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= data_valid && data_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (data_valid) begin
      second_kind <= data_kind;
      second_slot <= data_slot | IDX'(1);
    end
  end

  // read port register, all zero between rays
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_kind  <= 1'b0;
      rd_slot  <= '0;
    end else if (data_valid) begin
      rd_valid <= 1'b1;
      rd_kind  <= data_kind;
      rd_slot  <= data_slot;
    end else if (second_pending) begin
      rd_valid <= 1'b1;
      rd_kind  <= second_kind;
      rd_slot  <= second_slot;
    end else begin
      rd_valid <= 1'b0;
      rd_kind  <= 1'b0;
      rd_slot  <= '0;
    end
  end

  assign out_load = data_valid || second_pending || rd_valid || !rst_n;

  rqb_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_mode),
    .gated_clk   (out_clk)
  );

  always_comb begin
    if (!rst_n) begin
      out_ray_next = '0;
    end else if (data_valid) begin
      out_ray_next = first_ray;
    end else if (second_pending) begin
      out_ray_next = second_hold;
    end else begin
      out_ray_next = '0;
    end
  end

  always_ff @(posedge out_clk) begin
    rd_ray <= out_ray_next;
  end

endmodule
