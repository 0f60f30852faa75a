// ----------------------------------------------------------------------------
// sts_cmd_router.sv : command binding and steering to one lane
// ----------------------------------------------------------------------------

module sts_cmd_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [95:0]      cmd_data,
  input  logic [7:0]       bind_valid,
  input  logic [7:0][15:0] bind_contract,
  output logic [7:0]       lane_cmd_valid,
  input  logic [7:0]       lane_cmd_ready,
  output logic [7:0][45:0] lane_cmd_data,
  output logic [7:0]       lanes_ready,
  output logic [31:0]      discard_count
);

  logic [2:0]  port_op;
  logic [15:0] port_contract;
  logic        port_op_known;
  logic [7:0]  hit;
  logic [7:0]  first_hit;
  logic        earlier_hit;
  logic        held_valid;
  logic [7:0]  held_lane;
  logic [1:0]  held_op;
  logic        held_side;
  logic [10:0] held_handle;
  logic [31:0] held_price;
  logic [7:0]  steer;
  logic        discard;

  assign port_op       = cmd_data[95:93];
  assign port_contract = cmd_data[91:76];
  assign port_op_known = (port_op == 3'd1) || (port_op == 3'd2);

  // ---------------------------------------------------------------------------
  // Contract match
  // ---------------------------------------------------------------------------

  // Lower lanes win when the host binds one contract twice.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      hit[lane] = bind_valid[lane] && (bind_contract[lane] == port_contract);
    end
    earlier_hit = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      first_hit[lane] = hit[lane] && !earlier_hit;
      earlier_hit     = earlier_hit || hit[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= cmd_valid && cmd_ready;
    end
  end

  // The lane is chosen in this stage, beside the ports, so that the second
  // stage only qualifies it on its way to the far lanes. An unknown op or an
  // unbound contract leaves no lane selected.
  always_ff @(posedge clk) begin
    held_lane <= port_op_known ? first_hit : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      held_op     <= cmd_data[94:93];
      held_side   <= cmd_data[92];
      held_handle <= cmd_data[75:65];
      held_price  <= cmd_data[31:0];
    end
  end

  assign steer   = held_valid ? held_lane : 8'd0;
  assign discard = held_valid && (held_lane == 8'd0);

  // ---------------------------------------------------------------------------
  // Lane command registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cmd_valid <= '0;
    end else begin
      lane_cmd_valid <= steer;
    end
  end

  // Each lane's copy loads only for its own commands, which keeps the other
  // lanes' inputs quiet and keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (steer[lane]) begin
        lane_cmd_data[lane] <= {held_op, held_side, held_handle, held_price};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit and ready status
  // ---------------------------------------------------------------------------

  // A lane holds cmd_ready low until its memories are cleared, so the first
  // cmd_ready after reset marks it ready. Taking a command in cycle t needs
  // every lane's cmd_ready in cycle t - 1, which is cycle c - 3 for a lane
  // that sees the command in cycle c = t + 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready   <= 1'b0;
      lanes_ready <= '0;
    end else begin
      cmd_ready   <= &lane_cmd_ready;
      lanes_ready <= lanes_ready | lane_cmd_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Discard counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (discard) begin
      discard_count <= discard_count + 32'd1;
    end
  end

endmodule
