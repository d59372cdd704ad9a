module rqb_ring #(
  parameter int SLOTS = 128,
  localparam int IDX = $clog2(SLOTS),
  localparam int AW = IDX - 1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             write_pad,
  input  logic [AW-1:0]    write_addr,
  input  logic             read,
  input  logic             read_count,
  output logic [IDX-1:0]   read_slot,
  input  logic [1:0]       free_valid,
  input  logic [2*IDX-1:0] free_slot,
  output logic             credit_valid,
  output logic [1:0]       ready_count,
  output logic [15:0]      status
);

  localparam int ADDRS = SLOTS / 2;
  localparam logic [AW-1:0] LAST = AW'(ADDRS - 1);

  logic [SLOTS-1:0] live;
  logic [ADDRS-1:0] used;
  logic [ADDRS-1:0] pad;
  logic [ADDRS-1:0] releasable;

  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    head;
  logic [AW-1:0]    head_next;
  logic [AW-1:0]    head_after;
  logic             head_free;
  logic             next_free;
  logic             advanced;
  logic             advance;
  logic [AW:0]      initial_left;
  logic             initial_done;

  logic [AW-1:0]    read_addr;
  logic [AW-1:0]    read_addr_next;
  logic             read_half;

  // live bit per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic set;
    logic clear;

    assign set   = write && (write_addr == AW'(s / 2)) && ((s % 2 == 0) || !write_pad);
    assign clear = (free_valid[0] && (free_slot[0 +: IDX] == IDX'(s)))
                   || (free_valid[1] && (free_slot[IDX +: IDX] == IDX'(s)));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        live[s] <= 1'b0;
      end else begin
        live[s] <= set || (live[s] && !clear);
      end
    end
  end

  // used and pad bits per address
  for (genvar a = 0; a < ADDRS; a++) begin : g_addr
    logic written;
    logic passed;

    assign written = write && (write_addr == AW'(a));
    assign passed  = advance && (head == AW'(a));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        used[a] <= 1'b0;
      end else begin
        used[a] <= written || (used[a] && !passed);
      end
    end

    always_ff @(posedge core_clk) begin
      if (written) begin
        pad[a] <= write_pad;
      end
    end

    assign releasable[a] = used[a] && !live[2*a] && !live[2*a+1];
  end

  // write address and ready count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + AW'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_count <= 2'd0;
    end else if (write) begin
      ready_count <= write_pad ? 2'd1 : 2'd2;
    end else begin
      ready_count <= 2'd0;
    end
  end

  // The head address and the one after it are checked on status registered a cycle earlier. A stale copy
  // can only show a slot as still live, because a used address gains no live bit until the head has passed it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_free <= 1'b0;
      next_free <= 1'b0;
      advanced  <= 1'b0;
    end else begin
      head_free <= releasable[head];
      next_free <= releasable[head_next];
      advanced  <= advance;
    end
  end

  assign initial_done = (initial_left == '0);
  assign advance      = initial_done && (advanced ? next_free : head_free);
  assign head_after   = (head_next == LAST) ? '0 : head_next + AW'(1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head      <= '0;
      head_next <= AW'(1);
    end else if (advance) begin
      head      <= head_next;
      head_next <= head_after;
    end
  end

  // credits, initial ones first
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      initial_left <= (AW + 1)'(ADDRS);
    end else if (!initial_done) begin
      initial_left <= initial_left - (AW + 1)'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= !initial_done || advance;
    end
  end

  // read pointer, stepping over pads
  assign read_addr      = read_slot[IDX-1:1];
  assign read_half      = read_slot[0];
  assign read_addr_next = (read_addr == LAST) ? '0 : read_addr + AW'(1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (read) begin
      if (read_count || read_half || pad[read_addr]) begin
        read_slot <= {read_addr_next, 1'b0};
      end else begin
        read_slot <= {read_addr, 1'b1};
      end
    end
  end

  assign status = {8'(write_pointer), 8'(head)};

endmodule
