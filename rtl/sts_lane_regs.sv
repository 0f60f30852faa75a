// ----------------------------------------------------------------------------
// sts_lane_regs.sv : configuration chain node and lane registers
// ----------------------------------------------------------------------------

module sts_lane_regs #(
  parameter int LEVELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  output logic        enable,
  output logic [31:0] base_price,
  output logic [23:0] sequence_rise,
  output logic [23:0] sequence_fall,
  input  logic        advance_rise,
  input  logic        advance_fall,
  input  logic [10:0] vacancy_rise,
  input  logic [10:0] vacancy_fall,
  input  logic        command_accepted,
  input  logic        overflow,
  input  logic        release_leave,
  input  logic [1:0]  release_status,
  input  logic        ready
);

  localparam logic [10:0] CAPACITY = (LEVELS == 6) ? 11'd1365 : 11'd341;

  localparam logic [4:0] ADDRESS_CONTROL   = 5'd0;
  localparam logic [4:0] ADDRESS_BASE      = 5'd1;
  localparam logic [4:0] ADDRESS_SEQ_RISE  = 5'd2;
  localparam logic [4:0] ADDRESS_SEQ_FALL  = 5'd3;
  localparam logic [4:0] ADDRESS_OCC_RISE  = 5'd4;
  localparam logic [4:0] ADDRESS_OCC_FALL  = 5'd5;
  localparam logic [4:0] ADDRESS_COMMANDS  = 5'd6;
  localparam logic [4:0] ADDRESS_RELEASES  = 5'd7;
  localparam logic [4:0] ADDRESS_DROPS     = 5'd8;
  localparam logic [4:0] ADDRESS_REFUSALS  = 5'd9;
  localparam logic [4:0] ADDRESS_ERRORS    = 5'd10;
  localparam logic [4:0] ADDRESS_STATUS    = 5'd11;

  logic [1:0]  word_index;
  logic        word_done;
  logic [3:0]  word_hop;
  logic        word_serve;
  logic        frame_serve;
  logic        frame_write;
  logic [4:0]  frame_address;
  logic        frame_read;
  logic [15:0] held_word;
  logic [31:0] read_word;
  logic        write_strobe;
  logic [31:0] write_word;
  logic [31:0] command_count;
  logic [31:0] release_count;
  logic [31:0] drop_count;
  logic [31:0] refusal_count;
  logic        overflow_error;

  // ---------------------------------------------------------------------------
  // Chain frame position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (!cfg_in_valid || word_index == 2'd2) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 2'd1;
    end
  end

  assign word_done  = cfg_in_data[14];
  assign word_hop   = cfg_in_data[13:10];
  assign word_serve = !word_done && (word_hop == 4'd0);
  assign frame_read = frame_serve && !frame_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_serve <= 1'b0;
    end else if (cfg_in_valid && word_index == 2'd0) begin
      frame_serve <= word_serve;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid && word_index == 2'd0) begin
      frame_write   <= cfg_in_data[15];
      frame_address <= cfg_in_data[9:5];
    end
  end

  // ---------------------------------------------------------------------------
  // Chain output
  // ---------------------------------------------------------------------------

  // The low read word is captured with the high one so that a counter moving
  // between the two words does not tear the value.
  always_ff @(posedge clk) begin
    if (cfg_in_valid && word_index == 2'd1) begin
      held_word <= frame_read ? read_word[15:0] : cfg_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      if (!cfg_in_valid) begin
        cfg_out_data <= '0;
      end else if (word_index == 2'd0 && word_serve) begin
        cfg_out_data <= {cfg_in_data[15], 1'b1, cfg_in_data[13:0]};
      end else if (word_index == 2'd0 && !word_done) begin
        cfg_out_data <= {cfg_in_data[15:14], word_hop - 4'd1, cfg_in_data[9:0]};
      end else if (word_index == 2'd1 && frame_read) begin
        cfg_out_data <= read_word[31:16];
      end else if (word_index == 2'd2 && frame_read) begin
        cfg_out_data <= held_word;
      end else begin
        cfg_out_data <= cfg_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (frame_address)
      ADDRESS_CONTROL:  read_word = {31'd0, enable};
      ADDRESS_BASE:     read_word = base_price;
      ADDRESS_SEQ_RISE: read_word = {8'd0, sequence_rise};
      ADDRESS_SEQ_FALL: read_word = {8'd0, sequence_fall};
      ADDRESS_OCC_RISE: read_word = {21'd0, CAPACITY - vacancy_rise};
      ADDRESS_OCC_FALL: read_word = {21'd0, CAPACITY - vacancy_fall};
      ADDRESS_COMMANDS: read_word = command_count;
      ADDRESS_RELEASES: read_word = release_count;
      ADDRESS_DROPS:    read_word = drop_count;
      ADDRESS_REFUSALS: read_word = refusal_count;
      ADDRESS_ERRORS:   read_word = {31'd0, overflow_error};
      ADDRESS_STATUS:   read_word = {31'd0, ready};
      default:          read_word = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register write
  // ---------------------------------------------------------------------------

  assign write_strobe = cfg_in_valid && word_index == 2'd2 && frame_serve && frame_write;
  assign write_word   = {held_word, cfg_in_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      base_price <= '0;
    end else if (write_strobe && frame_address == ADDRESS_CONTROL) begin
      enable <= write_word[0];
    end else if (write_strobe && frame_address == ADDRESS_BASE) begin
      base_price <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_rise <= '0;
    end else if (write_strobe && frame_address == ADDRESS_SEQ_RISE) begin
      sequence_rise <= write_word[23:0];
    end else if (advance_rise) begin
      sequence_rise <= sequence_rise + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_fall <= '0;
    end else if (write_strobe && frame_address == ADDRESS_SEQ_FALL) begin
      sequence_fall <= write_word[23:0];
    end else if (advance_fall) begin
      sequence_fall <= sequence_fall + 24'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= '0;
    end else if (command_accepted) begin
      command_count <= command_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (release_leave && release_status == 2'd0) begin
      release_count <= release_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (release_leave && release_status == 2'd1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_count <= '0;
    end else if (release_leave && release_status[1]) begin
      refusal_count <= refusal_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  // A new overflow wins over a clear in the same cycle so that it is not lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_error <= 1'b0;
    end else if (overflow) begin
      overflow_error <= 1'b1;
    end else if (write_strobe && frame_address == ADDRESS_ERRORS && write_word[0]) begin
      overflow_error <= 1'b0;
    end
  end

endmodule
