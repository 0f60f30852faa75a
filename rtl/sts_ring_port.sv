// ----------------------------------------------------------------------------
// sts_ring_port.sv : ring frames and the ring half of the handshake
// ----------------------------------------------------------------------------

module sts_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request_toggle,
  output logic [41:0] request_word,
  input  logic        acknowledge_toggle,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    REPLY = 2'd2
  } state_t;

  state_t      state;
  logic        handshake_rst_n;
  logic        acknowledge_seen;
  logic [1:0]  word_index;
  logic        frame_discard;
  logic        frame_end;
  logic        request_write;
  logic [3:0]  request_target;
  logic [4:0]  request_address;
  logic [31:0] request_data;
  logic        reply_fault;
  logic [1:0]  reply_index;
  logic        overrun;
  logic        overrun_now;
  logic [15:0] reply_header;

  // Either reset holds the handshake, so both toggles restart at 0 together.
  assign handshake_rst_n = rst_n && core_reset_n;

  assign request_word = {request_write, request_target, request_address, request_data};

  // ---------------------------------------------------------------------------
  // Request frame
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (!ring_in_valid || word_index == 2'd2) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 2'd1;
    end
  end

  // A request that starts while one is outstanding is discarded whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_discard <= 1'b0;
    end else if (ring_in_valid && word_index == 2'd0) begin
      frame_discard <= (state != IDLE);
    end
  end

  assign frame_end   = ring_in_valid && (word_index == 2'd2);
  assign overrun_now = frame_end && frame_discard;

  always_ff @(posedge clk) begin
    if (ring_in_valid && word_index == 2'd0 && state == IDLE) begin
      request_write   <= ring_in_data[15];
      request_target  <= ring_in_data[13:10];
      request_address <= ring_in_data[9:5];
    end
    if (ring_in_valid && word_index == 2'd1 && !frame_discard) begin
      request_data[31:16] <= ring_in_data;
    end
    if (ring_in_valid && word_index == 2'd2 && !frame_discard) begin
      request_data[15:0] <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  sts_sync u_acknowledge (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (frame_end && !frame_discard) begin
      request_toggle <= !request_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  // An access that finds the core in reset, or is caught by a core reset,
  // ends with an error reply instead of waiting for the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      reply_fault <= 1'b0;
      reply_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          reply_index <= '0;
          if (frame_end && !frame_discard) begin
            state       <= state_t'(core_reset_n ? WAIT : REPLY);
            reply_fault <= !core_reset_n;
          end
        end
        WAIT: begin
          if (!core_reset_n) begin
            state       <= REPLY;
            reply_fault <= 1'b1;
          end else if (acknowledge_seen == request_toggle) begin
            state       <= REPLY;
            reply_fault <= reply_error;
          end
        end
        REPLY: begin
          reply_index <= reply_index + 2'd1;
          if (reply_index == 2'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Overrun flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (state == REPLY && reply_index == 2'd0) begin
      overrun <= 1'b0;
    end else if (overrun_now) begin
      overrun <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reply frame
  // ---------------------------------------------------------------------------

  assign reply_header = {
    request_write,
    reply_fault,
    request_target,
    request_address,
    overrun || overrun_now,
    4'd0
  };

  // The reply data is held by the core side from its acknowledge until the
  // next request, so it is read here without a second capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= (state == REPLY);
      if (state != REPLY) begin
        ring_out_data <= '0;
      end else if (reply_index == 2'd0) begin
        ring_out_data <= reply_header;
      end else if (reply_fault) begin
        ring_out_data <= '0;
      end else if (reply_index == 2'd1) begin
        ring_out_data <= reply_data[31:16];
      end else begin
        ring_out_data <= reply_data[15:0];
      end
    end
  end

endmodule
