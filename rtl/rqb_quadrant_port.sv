module rqb_quadrant_port #(
  parameter int DEPTH = 8
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       query_valid,
  input  logic [289:0]               query_data,
  output logic                       credit_valid,
  output logic [$clog2(DEPTH)-1:0]   credit_slot,
  output logic                       head_valid,
  output logic [289:0]               head_data,
  input  logic                       head_pop,
  output logic                       overrun
);

  localparam int PTR   = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic               input_valid;
  logic [289:0]       input_data;
  logic               input_clk;

  logic [COUNT-1:0]   held_credits;
  logic               accept;

  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   entry_valid;
  logic [289:0]       entry_head [DEPTH];
  logic [9:0]         entry_fields [DEPTH];

  logic [DEPTH-1:0]   read_next;
  logic [289:0]       head_entry;
  logic               queue_valid;
  logic [9:0]         queue_fields;
  logic [289:0]       queue_data;
  logic [9:0]         next_fields;
  logic [9:0]         input_fields;
  logic               next_valid;
  logic               stay_write;
  logic               move_write;

  logic [COUNT-1:0]   pending_credits;
  logic [PTR-1:0]     next_credit_slot;
  logic               send_credit;

  // input register
  rqb_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (query_valid),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= query_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= query_data;
  end

  // credits held by the quadrant
  // A query is taken only against a credit already shown on the link, so a query sent without one is
  // dropped even while its entry happens to be empty.
  assign accept  = input_valid && (held_credits != '0);
  assign overrun = input_valid && (held_credits == '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_credits <= '0;
    end else if (credit_valid && !accept) begin
      held_credits <= held_credits + 1'b1;
    end else if (!credit_valid && accept) begin
      held_credits <= held_credits - 1'b1;
    end
  end

  // queue entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [289:0] entry_data;

    assign entry_write = accept && write_select[e];

    // A query taken straight from the input register passes through its entry in the same cycle.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= (entry_valid[e] || entry_write) && !(head_pop && read_select[e]);
      end
    end

    rqb_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign entry_head[e]   = {290{read_select[e]}} & entry_data;
    assign entry_fields[e] = {entry_data[289:281], entry_data[256]};
  end

  // head
  // The crossbar decides on the head's valid, kind, warp and last bits, so they are kept in a register of
  // their own and reach it without the wide read multiplexer. An empty queue shows the input register, so
  // a query can leave in the cycle after it arrives.
  assign read_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_entry  = '0;
    next_fields = '0;
    next_valid  = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry  = head_entry | entry_head[e];
      next_fields = next_fields | ({10{read_next[e]}} & entry_fields[e]);
      next_valid  = next_valid | (read_next[e] & entry_valid[e]);
    end
  end

  assign stay_write = accept && ((write_select & read_select) != '0);
  assign move_write = accept && ((write_select & read_next) != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_valid  <= 1'b0;
      queue_fields <= '0;
    end else if (head_pop) begin
      queue_valid  <= next_valid || move_write;
      queue_fields <= move_write ? input_fields : next_fields;
    end else if (stay_write) begin
      queue_valid  <= 1'b1;
      queue_fields <= input_fields;
    end
  end

  assign input_fields = {input_data[289:281], input_data[256]};
  assign queue_data   = {queue_fields[9:1], head_entry[280:257], queue_fields[0], head_entry[255:0]};

  assign head_valid = queue_valid || accept;
  assign head_data  = queue_valid ? queue_data : input_data;

  // credit output
  // Credits leave in entry order, one a cycle. The initial ones and those freed by pops share one count,
  // so a pop during the initial run waits behind it.
  assign send_credit = head_pop || (pending_credits != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_credits  <= COUNT'(DEPTH);
      next_credit_slot <= '0;
      credit_valid     <= 1'b0;
      credit_slot      <= '0;
    end else begin
      if (!head_pop && (pending_credits != '0)) begin
        pending_credits <= pending_credits - 1'b1;
      end
      if (send_credit) begin
        next_credit_slot <= next_credit_slot + 1'b1;
      end
      credit_valid <= send_credit;
      credit_slot  <= next_credit_slot;
    end
  end

endmodule
