module rqb_bank_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        ray_written,
  input  logic        ray_read,
  input  logic [1:0]  slot_freed,
  input  logic [15:0] ring0_status,
  input  logic [15:0] ring1_status
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_RAYS_WRITTEN = 8'h01;
  localparam logic [7:0] ADDR_RAYS_READ    = 8'h02;
  localparam logic [7:0] ADDR_SLOTS_FREED  = 8'h03;
  localparam logic [7:0] ADDR_RING0_STATUS = 8'h04;
  localparam logic [7:0] ADDR_RING1_STATUS = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h06;

  localparam logic [15:0] BANK_ID = 16'h5242;

  logic [15:0] rays_written;
  logic [15:0] rays_read;
  logic [15:0] slots_freed;
  logic [15:0] scratch;
  logic [15:0] freed_plus_one;
  logic [15:0] freed_plus_two;

  // event counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rays_written <= '0;
    end else if (ray_written) begin
      rays_written <= rays_written + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rays_read <= '0;
    end else if (ray_read) begin
      rays_read <= rays_read + 16'd1;
    end
  end

  // both sums are formed in parallel to keep the carry off the lane decode
  assign freed_plus_one = slots_freed + 16'd1;
  assign freed_plus_two = {slots_freed[15:1] + 15'd1, slots_freed[0]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slots_freed <= '0;
    end else if (slot_freed == 2'b11) begin
      slots_freed <= freed_plus_two;
    end else if (slot_freed != 2'b00) begin
      slots_freed <= freed_plus_one;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_req && reg_write && (reg_addr == ADDR_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  // read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID:           reg_rdata = BANK_ID;
      ADDR_RAYS_WRITTEN: reg_rdata = rays_written;
      ADDR_RAYS_READ:    reg_rdata = rays_read;
      ADDR_SLOTS_FREED:  reg_rdata = slots_freed;
      ADDR_RING0_STATUS: reg_rdata = ring0_status;
      ADDR_RING1_STATUS: reg_rdata = ring1_status;
      ADDR_SCRATCH:      reg_rdata = scratch;
      default:           reg_rdata = 16'd0;
    endcase
  end

endmodule
