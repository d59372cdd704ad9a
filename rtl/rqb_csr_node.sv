module rqb_csr_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  typedef enum logic [2:0] {
    EXPECT_HEADER,
    EXPECT_DATA,
    HOLD,
    SEND_HEADER,
    SEND_DATA
  } node_state_t;

  node_state_t state;
  logic [15:0] header;
  logic [15:0] payload;
  logic        cancel;
  logic        owned;

  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_ring;
  logic        ring_up;
  logic        core_up;
  logic        reset_toggle_ring;
  logic        reset_echo;

  logic        req_core;
  logic        reset_toggle;
  logic        reset_echo_core;
  logic        ring_up_core;
  logic        core_running;
  logic        flip_owed;
  logic        echoed;
  logic        flip;
  logic        core_ready;
  logic        ack;
  logic        ack_error;
  logic [15:0] ack_data;
  logic        access;
  logic        perform;

  logic        take_flit;
  logic        local_access;
  logic        start;

  // Only this register takes the asynchronous assertion of the ring reset, as a synchroniser's first
  // stage does. The other flops and both ports follow it one edge later on timed paths, so a reset that
  // falls at an edge cannot tear a request or a flit. The top gates its own ring ports with the pin.
  always_ff @(posedge ring_clk) begin
    ring_up <= ring_rst_n;
  end

  // ring side
  assign take_flit    = in_valid && in_ready;
  assign local_access = !header[14] && (header[12:10] == 3'd0);
  assign start        = ring_up && (state == HOLD) && local_access && !cancel && !owned
                        && core_up && !req && !ack_ring;

  assign in_ready  = ring_up && core_up && ((state == EXPECT_HEADER) || (state == EXPECT_DATA));
  assign out_valid = ring_up && ((state == SEND_HEADER) || (state == SEND_DATA));
  assign out_data  = (state == SEND_DATA) ? payload : header;

  always_ff @(posedge ring_clk) begin
    if (!ring_up) begin
      state   <= EXPECT_HEADER;
      header  <= 16'd0;
      payload <= 16'd0;
      owned   <= 1'b0;
    end else begin
      case (state)
        EXPECT_HEADER: begin
          if (take_flit) begin
            header <= in_data;
            state  <= EXPECT_DATA;
          end
        end
        EXPECT_DATA: begin
          if (take_flit) begin
            payload <= in_data;
            state   <= HOLD;
          end
        end
        HOLD: begin
          if (!local_access) begin
            if (!header[14]) begin
              header[12:10] <= header[12:10] - 3'd1;
            end
            state <= SEND_HEADER;
          end else if (cancel) begin
            header[14] <= 1'b1;
            header[13] <= 1'b1;
            if (!header[15]) begin
              payload <= 16'd0;
            end
            owned <= 1'b0;
            state <= SEND_HEADER;
          end else if (owned && ack_ring) begin
            header[14] <= 1'b1;
            header[13] <= ack_error;
            if (!header[15]) begin
              payload <= ack_data;
            end
            owned <= 1'b0;
            state <= SEND_HEADER;
          end else if (start) begin
            owned <= 1'b1;
          end
        end
        SEND_HEADER: begin
          if (out_ready) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (out_ready) begin
            state <= EXPECT_HEADER;
          end
        end
        default: begin
          state <= EXPECT_HEADER;
        end
      endcase
    end
  end

  // core reset seen while the packet is held
  always_ff @(posedge ring_clk) begin
    if (!ring_up) begin
      cancel <= 1'b0;
    end else if (state == EXPECT_HEADER) begin
      cancel <= 1'b0;
    end else if (!core_up) begin
      cancel <= 1'b1;
    end
  end

  // The request stays up through a ring reset until the core side answers, so a raised access completes once.
  // It is dropped unanswered only when both domains are in reset, which also clears it at power-up.
  always_ff @(posedge ring_clk) begin
    if (!ring_up && !core_up) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_ring) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      req_write <= header[15];
      req_addr  <= header[7:0];
      req_wdata <= payload;
    end
  end

  // core reset echo
  always_ff @(posedge ring_clk) begin
    reset_echo <= reset_toggle_ring;
  end

  rqb_sync u_toggle_sync (
    .clk (ring_clk),
    .d   (reset_toggle),
    .q   (reset_toggle_ring)
  );

  rqb_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  rqb_sync u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_up)
  );

  // core side
  rqb_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_core)
  );

  rqb_sync u_echo_sync (
    .clk (core_clk),
    .d   (reset_echo),
    .q   (reset_echo_core)
  );

  rqb_sync u_ring_up_sync (
    .clk (core_clk),
    .d   (ring_up),
    .q   (ring_up_core)
  );

  // The first cycle of each core reset flips the toggle, or owes the flip while the ring side has not yet
  // echoed the last one, and core_ready rises only once the flipped value has come back. The ring side has
  // then sampled the toggle after core_ready fell, so it has seen the reset, however short or close to the
  // one before. While the ring side is in reset too it loses nothing by missing a core reset, so the toggle
  // is held at 0 and no flip is owed, which also sets both at power-up.
  assign echoed = reset_echo_core == reset_toggle;
  assign flip   = echoed && (flip_owed || (!core_rst_n && core_running));

  always_ff @(posedge core_clk) begin
    core_running <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !ring_up_core) begin
      reset_toggle <= 1'b0;
      flip_owed    <= 1'b0;
    end else if (flip) begin
      reset_toggle <= !reset_toggle;
      flip_owed    <= 1'b0;
    end else if (!core_rst_n && core_running) begin
      flip_owed    <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (echoed && !flip_owed) begin
      core_ready <= 1'b1;
    end
  end

  assign access  = req_core && !ack;
  assign perform = core_ready && core_rst_n;
  assign reg_req = access && perform;

  always_ff @(posedge core_clk) begin
    ack <= req_core;
  end

  // answer held until the request falls
  always_ff @(posedge core_clk) begin
    if (access) begin
      ack_error <= !perform;
      ack_data  <= perform ? reg_rdata : 16'd0;
    end
  end

  assign reg_write = req_write;
  assign reg_addr  = req_addr;
  assign reg_wdata = req_wdata;

endmodule
