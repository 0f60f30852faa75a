// ----------------------------------------------------------------------------
// sts_chain_master.sv : core half of the ring access and top registers
// ----------------------------------------------------------------------------

module sts_chain_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_reset_n,
  input  logic             request_toggle,
  input  logic [41:0]      request_word,
  output logic             acknowledge_toggle,
  output logic             reply_error,
  output logic [31:0]      reply_data,
  output logic             cfg_out_valid,
  output logic [15:0]      cfg_out_data,
  input  logic             cfg_in_valid,
  input  logic [15:0]      cfg_in_data,
  input  logic [7:0]       lanes_ready,
  input  logic [31:0]      command_discards,
  input  logic [31:0]      event_discards,
  output logic [7:0]       bind_valid,
  output logic [7:0][15:0] bind_contract
);

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    ACCESS    = 3'd1,
    SEND_HIGH = 3'd2,
    SEND_LOW  = 3'd3,
    WAIT      = 3'd4
  } state_t;

  localparam logic [3:0] TARGET_TOP = 4'd8;

  localparam logic [4:0] ADDRESS_READY    = 5'd8;
  localparam logic [4:0] ADDRESS_COMMANDS = 5'd9;
  localparam logic [4:0] ADDRESS_EVENTS   = 5'd10;

  state_t      state;
  logic        handshake_rst_n;
  logic        request_seen;
  logic        request_pending;
  logic        access_write;
  logic [3:0]  access_target;
  logic [3:0]  access_hop;
  logic [4:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_word;
  logic        bind_write;
  logic [1:0]  return_index;
  logic        return_done;
  logic        return_end;

  // Either reset holds the handshake, so both toggles restart at 0 together.
  assign handshake_rst_n = rst_n && ring_reset_n;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  sts_sync u_request (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // The request word changes with the toggle and holds until the acknowledge.
  // It is sampled two core cycles after the toggle, so its crossing needs a
  // delay bound of one core period rather than a synchronizer.
  assign request_pending = (state == IDLE) && (request_seen != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (request_pending) begin
      access_write   <= request_word[41];
      access_target  <= request_word[40:37];
      access_address <= request_word[36:32];
      access_data    <= request_word[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  assign return_end = (state == WAIT) && cfg_in_valid && (return_index == 2'd2);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state              <= IDLE;
      acknowledge_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_pending) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_target < TARGET_TOP) begin
            state <= SEND_HIGH;
          end else begin
            state              <= IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end
        SEND_HIGH: begin
          state <= SEND_LOW;
        end
        SEND_LOW: begin
          state <= WAIT;
        end
        WAIT: begin
          if (return_end) begin
            state              <= IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reply
  // ---------------------------------------------------------------------------

  // The error bit resets to 1, so an acknowledge that a core reset gives
  // before the ring side sees that reset still returns an error.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      reply_error <= 1'b1;
    end else if (state == ACCESS && access_target >= TARGET_TOP) begin
      reply_error <= (access_target != TARGET_TOP);
    end else if (return_end) begin
      reply_error <= !return_done;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && access_target == TARGET_TOP) begin
      reply_data <= access_write ? access_data : read_word;
    end else if (state == WAIT && cfg_in_valid && return_index == 2'd1) begin
      reply_data[31:16] <= cfg_in_data;
    end else if (return_end) begin
      reply_data[15:0] <= cfg_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Chain frame out
  // ---------------------------------------------------------------------------

  // The chain visits lanes 0 to 3 and then 7 down to 4, so a south-row lane's
  // hop count is 11 minus its number.
  assign access_hop = access_target[2] ? 4'd11 - access_target : access_target;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
      if (state == ACCESS && access_target < TARGET_TOP) begin
        cfg_out_valid <= 1'b1;
        cfg_out_data  <= {access_write, 1'b0, access_hop, access_address, 5'd0};
      end else if (state == SEND_HIGH) begin
        cfg_out_valid <= 1'b1;
        cfg_out_data  <= access_data[31:16];
      end else if (state == SEND_LOW) begin
        cfg_out_valid <= 1'b1;
        cfg_out_data  <= access_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain frame back
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      return_index <= '0;
    end else if (!cfg_in_valid || return_index == 2'd2) begin
      return_index <= '0;
    end else begin
      return_index <= return_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid && return_index == 2'd0) begin
      return_done <= cfg_in_data[14];
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  always_comb begin
    if (access_address[4:3] == 2'd0) begin
      read_word = {15'd0, bind_valid[access_address[2:0]], bind_contract[access_address[2:0]]};
    end else if (access_address == ADDRESS_READY) begin
      read_word = {24'd0, lanes_ready};
    end else if (access_address == ADDRESS_COMMANDS) begin
      read_word = command_discards;
    end else if (access_address == ADDRESS_EVENTS) begin
      read_word = event_discards;
    end else begin
      read_word = 32'd0;
    end
  end

  // The binding table follows the core reset only, so a ring reset keeps it.
  assign bind_write = (state == ACCESS)
                   && (access_target == TARGET_TOP)
                   && access_write
                   && (access_address[4:3] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_valid    <= '0;
      bind_contract <= '0;
    end else if (bind_write) begin
      bind_valid[access_address[2:0]]    <= access_data[16];
      bind_contract[access_address[2:0]] <= access_data[15:0];
    end
  end

endmodule
