// ----------------------------------------------------------------------------
// sts_top.sv : trigger sorter block with eight lanes
// ----------------------------------------------------------------------------

module sts_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         feed_clk,
  input  logic         feed_rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,
  input  logic         evt_valid,
  input  logic [63:0]  evt_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [63:0]  rel_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         feed_in_tvalid,
  output logic         feed_in_tready,
  input  logic [511:0] feed_in_tdata,
  input  logic [63:0]  feed_in_tkeep,
  input  logic         feed_in_tlast,
  output logic         feed_out_tvalid,
  input  logic         feed_out_tready,
  output logic [511:0] feed_out_tdata,
  output logic [63:0]  feed_out_tkeep,
  output logic         feed_out_tlast,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             core_reset_n;
  logic             lane_reset_n;
  logic             ring_reset_n;
  logic             feed_reset_n;
  logic             core_reset_ring_n;
  logic             ring_reset_core_n;
  logic [7:0]       bind_valid;
  logic [7:0][15:0] bind_contract;
  logic [7:0]       lanes_ready;
  logic [31:0]      command_discards;
  logic [31:0]      event_discards;
  logic [7:0]       lane_cmd_valid;
  logic [7:0]       lane_cmd_ready;
  logic [7:0][45:0] lane_cmd_data;
  logic [7:0]       lane_evt_valid;
  logic [7:0][31:0] lane_evt_price;
  logic [7:0]       lane_rel_valid;
  logic [7:0]       lane_rel_ready;
  logic [7:0][60:0] lane_rel_data;
  logic [8:0]       cfg_valid;
  logic [8:0][15:0] cfg_data;
  logic             chain_return_valid;
  logic [15:0]      chain_return_data;
  logic [8:0][3:0]  lane_scan;
  logic             feed_mid_tvalid;
  logic             feed_mid_tready;
  logic [511:0]     feed_mid_tdata;
  logic [63:0]      feed_mid_tkeep;
  logic             feed_mid_tlast;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  sts_reset_sync u_reset_sync (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .feed_clk          (feed_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .feed_rst_n        (feed_rst_n),
    .core_reset_n      (core_reset_n),
    .lane_reset_n      (lane_reset_n),
    .ring_reset_n      (ring_reset_n),
    .feed_reset_n      (feed_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .ring_reset_core_n (ring_reset_core_n)
  );

  // ---------------------------------------------------------------------------
  // Commands and events
  // ---------------------------------------------------------------------------

  sts_cmd_router u_cmd_router (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .bind_valid     (bind_valid),
    .bind_contract  (bind_contract),
    .lane_cmd_valid (lane_cmd_valid),
    .lane_cmd_ready (lane_cmd_ready),
    .lane_cmd_data  (lane_cmd_data),
    .lanes_ready    (lanes_ready),
    .discard_count  (command_discards)
  );

  sts_evt_broadcast u_evt_broadcast (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .bind_valid     (bind_valid),
    .bind_contract  (bind_contract),
    .lane_evt_valid (lane_evt_valid),
    .lane_evt_price (lane_evt_price),
    .discard_count  (event_discards)
  );

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  sts_rel_merge u_rel_merge (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .lane_valid (lane_rel_valid),
    .lane_ready (lane_rel_ready),
    .lane_data  (lane_rel_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data)
  );

  // ---------------------------------------------------------------------------
  // Ring and configuration chain
  // ---------------------------------------------------------------------------

  sts_ring_ctrl u_ring_ctrl (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cfg_out_valid     (cfg_valid[0]),
    .cfg_out_data      (cfg_data[0]),
    .cfg_in_valid      (chain_return_valid),
    .cfg_in_data       (chain_return_data),
    .lanes_ready       (lanes_ready),
    .command_discards  (command_discards),
    .event_discards    (event_discards),
    .bind_valid        (bind_valid),
    .bind_contract     (bind_contract)
  );

  // The chain runs east along the north row and back west along the south row
  // (lanes 0, 1, 2, 3, 7, 6, 5, 4), and its return from u_lane4 takes one
  // register stage on the way to the ring controller in the west channel.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      chain_return_valid <= 1'b0;
      chain_return_data  <= '0;
    end else begin
      chain_return_valid <= cfg_valid[8];
      chain_return_data  <= cfg_data[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Chains 0 to 3 pass lane chain k of every lane in order. The flow stitches
  // the top's own flops and chains 4 to 7.
  assign lane_scan[0]  = scan_in[3:0];
  assign scan_out[3:0] = lane_scan[8];
  assign scan_out[7:4] = 4'd0;

  sts_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[0]),
    .cmd_ready     (lane_cmd_ready[0]),
    .cmd_data      (lane_cmd_data[0]),
    .evt_valid     (lane_evt_valid[0]),
    .evt_price     (lane_evt_price[0]),
    .cfg_in_valid  (cfg_valid[0]),
    .cfg_in_data   (cfg_data[0]),
    .cfg_out_valid (cfg_valid[1]),
    .cfg_out_data  (cfg_data[1]),
    .rel_valid     (lane_rel_valid[0]),
    .rel_ready     (lane_rel_ready[0]),
    .rel_data      (lane_rel_data[0]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[0]),
    .scan_out      (lane_scan[1])
  );

  sts_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[1]),
    .cmd_ready     (lane_cmd_ready[1]),
    .cmd_data      (lane_cmd_data[1]),
    .evt_valid     (lane_evt_valid[1]),
    .evt_price     (lane_evt_price[1]),
    .cfg_in_valid  (cfg_valid[1]),
    .cfg_in_data   (cfg_data[1]),
    .cfg_out_valid (cfg_valid[2]),
    .cfg_out_data  (cfg_data[2]),
    .rel_valid     (lane_rel_valid[1]),
    .rel_ready     (lane_rel_ready[1]),
    .rel_data      (lane_rel_data[1]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[1]),
    .scan_out      (lane_scan[2])
  );

  sts_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[2]),
    .cmd_ready     (lane_cmd_ready[2]),
    .cmd_data      (lane_cmd_data[2]),
    .evt_valid     (lane_evt_valid[2]),
    .evt_price     (lane_evt_price[2]),
    .cfg_in_valid  (cfg_valid[2]),
    .cfg_in_data   (cfg_data[2]),
    .cfg_out_valid (cfg_valid[3]),
    .cfg_out_data  (cfg_data[3]),
    .rel_valid     (lane_rel_valid[2]),
    .rel_ready     (lane_rel_ready[2]),
    .rel_data      (lane_rel_data[2]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[2]),
    .scan_out      (lane_scan[3])
  );

  sts_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[3]),
    .cmd_ready     (lane_cmd_ready[3]),
    .cmd_data      (lane_cmd_data[3]),
    .evt_valid     (lane_evt_valid[3]),
    .evt_price     (lane_evt_price[3]),
    .cfg_in_valid  (cfg_valid[3]),
    .cfg_in_data   (cfg_data[3]),
    .cfg_out_valid (cfg_valid[4]),
    .cfg_out_data  (cfg_data[4]),
    .rel_valid     (lane_rel_valid[3]),
    .rel_ready     (lane_rel_ready[3]),
    .rel_data      (lane_rel_data[3]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[3]),
    .scan_out      (lane_scan[4])
  );

  sts_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[4]),
    .cmd_ready     (lane_cmd_ready[4]),
    .cmd_data      (lane_cmd_data[4]),
    .evt_valid     (lane_evt_valid[4]),
    .evt_price     (lane_evt_price[4]),
    .cfg_in_valid  (cfg_valid[7]),
    .cfg_in_data   (cfg_data[7]),
    .cfg_out_valid (cfg_valid[8]),
    .cfg_out_data  (cfg_data[8]),
    .rel_valid     (lane_rel_valid[4]),
    .rel_ready     (lane_rel_ready[4]),
    .rel_data      (lane_rel_data[4]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[4]),
    .scan_out      (lane_scan[5])
  );

  sts_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[5]),
    .cmd_ready     (lane_cmd_ready[5]),
    .cmd_data      (lane_cmd_data[5]),
    .evt_valid     (lane_evt_valid[5]),
    .evt_price     (lane_evt_price[5]),
    .cfg_in_valid  (cfg_valid[6]),
    .cfg_in_data   (cfg_data[6]),
    .cfg_out_valid (cfg_valid[7]),
    .cfg_out_data  (cfg_data[7]),
    .rel_valid     (lane_rel_valid[5]),
    .rel_ready     (lane_rel_ready[5]),
    .rel_data      (lane_rel_data[5]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[5]),
    .scan_out      (lane_scan[6])
  );

  sts_lane u_lane6 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[6]),
    .cmd_ready     (lane_cmd_ready[6]),
    .cmd_data      (lane_cmd_data[6]),
    .evt_valid     (lane_evt_valid[6]),
    .evt_price     (lane_evt_price[6]),
    .cfg_in_valid  (cfg_valid[5]),
    .cfg_in_data   (cfg_data[5]),
    .cfg_out_valid (cfg_valid[6]),
    .cfg_out_data  (cfg_data[6]),
    .rel_valid     (lane_rel_valid[6]),
    .rel_ready     (lane_rel_ready[6]),
    .rel_data      (lane_rel_data[6]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[6]),
    .scan_out      (lane_scan[7])
  );

  sts_lane u_lane7 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_reset_n),
    .cmd_valid     (lane_cmd_valid[7]),
    .cmd_ready     (lane_cmd_ready[7]),
    .cmd_data      (lane_cmd_data[7]),
    .evt_valid     (lane_evt_valid[7]),
    .evt_price     (lane_evt_price[7]),
    .cfg_in_valid  (cfg_valid[4]),
    .cfg_in_data   (cfg_data[4]),
    .cfg_out_valid (cfg_valid[5]),
    .cfg_out_data  (cfg_data[5]),
    .rel_valid     (lane_rel_valid[7]),
    .rel_ready     (lane_rel_ready[7]),
    .rel_data      (lane_rel_data[7]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan[7]),
    .scan_out      (lane_scan[8])
  );

  // ---------------------------------------------------------------------------
  // Stream ranks
  // ---------------------------------------------------------------------------

  sts_feed_slice u_feed_rank0 (
    .clk        (feed_clk),
    .rst_n      (feed_reset_n),
    .scan_en    (scan_en),
    .in_tvalid  (feed_in_tvalid),
    .in_tready  (feed_in_tready),
    .in_tdata   (feed_in_tdata),
    .in_tkeep   (feed_in_tkeep),
    .in_tlast   (feed_in_tlast),
    .out_tvalid (feed_mid_tvalid),
    .out_tready (feed_mid_tready),
    .out_tdata  (feed_mid_tdata),
    .out_tkeep  (feed_mid_tkeep),
    .out_tlast  (feed_mid_tlast)
  );

  sts_feed_slice u_feed_rank1 (
    .clk        (feed_clk),
    .rst_n      (feed_reset_n),
    .scan_en    (scan_en),
    .in_tvalid  (feed_mid_tvalid),
    .in_tready  (feed_mid_tready),
    .in_tdata   (feed_mid_tdata),
    .in_tkeep   (feed_mid_tkeep),
    .in_tlast   (feed_mid_tlast),
    .out_tvalid (feed_out_tvalid),
    .out_tready (feed_out_tready),
    .out_tdata  (feed_out_tdata),
    .out_tkeep  (feed_out_tkeep),
    .out_tlast  (feed_out_tlast)
  );

endmodule
