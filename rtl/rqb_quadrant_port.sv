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

  logic [COUNT-1:0]   held_credits;
  logic               accept;
  logic               overrun_q;

  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   read_next;
  logic [289:0]       entry_head [DEPTH];
  logic [9:0]         entry_fields [DEPTH];

  logic [289:0]       head_entry;
  logic               queue_valid;
  logic [9:0]         queue_fields;
  logic [9:0]         next_fields;
  logic [9:0]         query_fields;
  logic               write_at_head;
  logic               write_after_head;
  logic               query_head;

  logic [COUNT-1:0]   pending_credits;
  logic [PTR-1:0]     next_credit_slot;
  logic               send_credit;

  // credits held by the quadrant
  // A credit counts from the cycle in which it is shown on the link, so a query sent in that cycle is
  // taken. A query sent without a credit is dropped even while its entry happens to be empty.
  assign accept = query_valid && (credit_valid || (held_credits != '0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_credits <= '0;
      overrun_q    <= 1'b0;
    end else begin
      held_credits <= held_credits + COUNT'(credit_valid) - COUNT'(accept);
      overrun_q    <= query_valid && !accept;
    end
  end

  assign overrun = overrun_q;

  // queue entries
  // A query is written straight from the link into the entry that its credit named.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_pop) begin
        read_select <= read_next;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [289:0] entry_data;

    rqb_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (accept && write_select[e]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= query_data;
    end

    assign entry_head[e]   = {290{read_select[e]}} & entry_data;
    assign entry_fields[e] = {entry_data[289:281], entry_data[256]};
  end

  // head
  // The crossbar decides on the head's valid, kind, warp and last bits, so they are kept in a register of
  // their own and reach it without the wide read multiplexer.
  assign read_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_entry  = '0;
    next_fields = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry  = head_entry | entry_head[e];
      next_fields = next_fields | ({10{read_next[e]}} & entry_fields[e]);
    end
  end

  // A query becomes the head at once when it is written where the head will be: the head's own entry in
  // an empty queue, or the entry after it when the only queued query leaves. The rest is decided from
  // registers, so that the link's input path stays short.
  assign write_at_head    = (write_select & read_select) != '0;
  assign write_after_head = (write_select & read_next) != '0;
  assign query_head       = accept && (head_pop ? write_after_head : write_at_head);
  assign query_fields     = {query_data[289:281], query_data[256]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_valid  <= 1'b0;
      queue_fields <= '0;
    end else if (query_head) begin
      queue_valid  <= 1'b1;
      queue_fields <= query_fields;
    end else if (head_pop) begin
      queue_valid  <= !write_after_head;
      queue_fields <= next_fields;
    end
  end

  assign head_valid = queue_valid;
  assign head_data  = {queue_fields[9:1], head_entry[280:257], queue_fields[0], head_entry[255:0]};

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
