`timescale 1ns/1ps

module rqb_scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int WINDOW = 512;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  int length [CHAINS];
  int delay [CHAINS];
  int invert [CHAINS];
  bit [CHAINS-1:0] sent [MAX_CYCLES];
  bit [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int unknown [CHAINS];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic string polarity_text(int invert);
    if (invert != 0)
      return "inverted";
    return "not inverted";
  endfunction

  // the shortest delay and its polarity that explain the last WINDOW bits out of a chain
  task automatic measure(int chain, output int found_delay, output int found_invert);
    found_delay = -1;
    found_invert = -1;
    for (int candidate = 0; candidate + WINDOW <= cycles && found_delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && found_delay < 0; polarity++) begin
        bit match = 1'b1;
        for (int t = cycles - WINDOW; t < cycles && match; t++)
          match = seen[t][chain] == (sent[t - candidate][chain] ^ polarity[0]);
        if (match) begin
          found_delay = candidate;
          found_invert = polarity;
        end
      end
    end
  endtask

  initial begin
    int failures;
    int found_delay;
    int found_invert;
    int mismatches;

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value_length;
      int value_delay;
      int value_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value_length) ||
          !$value$plusargs($sformatf("delay%0d=%%d", c), value_delay) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), value_invert)) begin
        $display("scan-shift: FAIL, no expected figures for chain %0d", c);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      length[c] = value_length;
      delay[c] = value_delay;
      invert[c] = value_invert;
      cycles = delay[c] + WINDOW > cycles ? delay[c] + WINDOW : cycles;
      state[c] = 32'h1234_5678 + 32'(c) * 32'h0101_0101;
    end
    cycles += 8;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL, %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    $display("scan-shift: shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // drive after each rising edge and sample before the next
    for (int t = 0; t < cycles; t++) begin
      @(posedge clock);
      #(PERIOD_NS / 10.0);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        scan_in[c] = state[c][0];
        sent[t][c] = state[c][0];
      end
      #(PERIOD_NS * 0.8);
      for (int c = 0; c < CHAINS; c++) begin
        seen[t][c] = scan_out[c] === 1'b1;
        if (t >= delay[c] && $isunknown(scan_out[c]))
          unknown[c]++;
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      for (int t = delay[c]; t < cycles; t++)
        mismatches += int'(seen[t][c] != (sent[t - delay[c]][c] ^ invert[c][0]));
      measure(c, found_delay, found_invert);
      if (found_delay == delay[c] && found_invert == invert[c] && mismatches == 0) begin
        $display("scan-shift: chain %0d: %0d flops, pattern out after %0d cycles, %s, as expected", c, length[c],
                 found_delay, polarity_text(found_invert));
      end else begin
        failures++;
        if (found_delay < 0)
          $display("scan-shift: FAIL chain %0d: the pattern never reaches scan_out[%0d] (expected after %0d cycles, %s), %0d unknown samples",
                   c, c, delay[c], polarity_text(invert[c]), unknown[c]);
        else
          $display("scan-shift: FAIL chain %0d: pattern out after %0d cycles %s, expected %0d cycles %s, %0d bits wrong",
                   c, found_delay, polarity_text(found_invert), delay[c],
                   polarity_text(invert[c]), mismatches);
      end
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
