// ----------------------------------------------------------------------------
// sts_evt_broadcast.sv : price event binding to one lane
// ----------------------------------------------------------------------------

module sts_evt_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             evt_valid,
  input  logic [63:0]      evt_data,
  input  logic [7:0]       bind_valid,
  input  logic [7:0][15:0] bind_contract,
  output logic [7:0]       lane_evt_valid,
  output logic [7:0][31:0] lane_evt_price,
  output logic [31:0]      discard_count
);

  logic [15:0] port_contract;
  logic [7:0]  hit;
  logic [7:0]  first_hit;
  logic        earlier_hit;
  logic        held_valid;
  logic [7:0]  held_lane;
  logic [31:0] held_price;
  logic [7:0]  steer;
  logic        discard;

  assign port_contract = evt_data[63:48];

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
      held_valid <= evt_valid;
    end
  end

  // The lane is chosen in this stage, beside the ports, so that the second
  // stage only qualifies it on its way to the far lanes.
  always_ff @(posedge clk) begin
    held_lane <= first_hit;
  end

  always_ff @(posedge clk) begin
    if (evt_valid) begin
      held_price <= evt_data[31:0];
    end
  end

  assign steer   = held_valid ? held_lane : 8'd0;
  assign discard = held_valid && (held_lane == 8'd0);

  // ---------------------------------------------------------------------------
  // Lane event registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_evt_valid <= '0;
    end else begin
      lane_evt_valid <= steer;
    end
  end

  // Each lane's copy loads only for its own events, which keeps the other
  // lanes' inputs quiet and keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (steer[lane]) begin
        lane_evt_price[lane] <= held_price;
      end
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
