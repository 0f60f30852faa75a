// ----------------------------------------------------------------------------
// sts_rel_merge.sv : release merge tree over the eight lanes
// ----------------------------------------------------------------------------

module sts_rel_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lane_valid,
  output logic [7:0]       lane_ready,
  input  logic [7:0][60:0] lane_data,
  output logic             rel_valid,
  input  logic             rel_ready,
  output logic [63:0]      rel_data
);

  logic [3:0]       pair_valid;
  logic [3:0]       pair_ready;
  logic [3:0][61:0] pair_data;
  logic [1:0]       quad_valid;
  logic [1:0]       quad_ready;
  logic [1:0][62:0] quad_data;

  // Each level adds one bit of the lane number above the data.

  // ---------------------------------------------------------------------------
  // Pairs of lanes
  // ---------------------------------------------------------------------------

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    sts_rel_node #(
      .WIDTH (61)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[2*pair+1:2*pair]),
      .in_ready  (lane_ready[2*pair+1:2*pair]),
      .in_data   (lane_data[2*pair+1:2*pair]),
      .out_valid (pair_valid[pair]),
      .out_ready (pair_ready[pair]),
      .out_data  (pair_data[pair])
    );
  end

  // ---------------------------------------------------------------------------
  // Quads of lanes
  // ---------------------------------------------------------------------------

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    sts_rel_node #(
      .WIDTH (62)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pair_valid[2*quad+1:2*quad]),
      .in_ready  (pair_ready[2*quad+1:2*quad]),
      .in_data   (pair_data[2*quad+1:2*quad]),
      .out_valid (quad_valid[quad]),
      .out_ready (quad_ready[quad]),
      .out_data  (quad_data[quad])
    );
  end

  // ---------------------------------------------------------------------------
  // Root
  // ---------------------------------------------------------------------------

  sts_rel_node #(
    .WIDTH (63)
  ) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (quad_valid),
    .in_ready  (quad_ready),
    .in_data   (quad_data),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (rel_data)
  );

endmodule
