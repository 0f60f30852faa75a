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

  logic        held_valid;
  logic [15:0] held_contract;
  logic [31:0] held_price;
  logic [7:0]  hit;
  logic [7:0]  first_hit;
  logic        earlier_hit;
  logic [7:0]  steer;
  logic        discard;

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

  always_ff @(posedge clk) begin
    if (evt_valid) begin
      held_contract <= evt_data[63:48];
      held_price    <= evt_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Contract match
  // ---------------------------------------------------------------------------

  // Lower lanes win when the host binds one contract twice.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      hit[lane] = bind_valid[lane] && (bind_contract[lane] == held_contract);
    end
    earlier_hit = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      first_hit[lane] = hit[lane] && !earlier_hit;
      earlier_hit     = earlier_hit || hit[lane];
    end
  end

  assign discard = held_valid && (hit == 8'd0);
  assign steer   = held_valid ? first_hit : 8'd0;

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
