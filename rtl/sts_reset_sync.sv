// ----------------------------------------------------------------------------
// sts_reset_sync.sv : reset synchronizers of the three clock domains
// ----------------------------------------------------------------------------

module sts_reset_sync (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic feed_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic feed_rst_n,
  output logic core_reset_n,
  output logic lane_reset_n,
  output logic ring_reset_n,
  output logic feed_reset_n,
  output logic core_reset_ring_n,
  output logic ring_reset_core_n
);

  // The scan flops of the kit have no asynchronous reset, so assertion and
  // release both pass the two stages and are applied synchronously.

  // ---------------------------------------------------------------------------
  // Own domains
  // ---------------------------------------------------------------------------

  sts_sync u_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_reset_n)
  );

  sts_sync u_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  sts_sync u_feed (
    .clk      (feed_clk),
    .rst_n    (1'b1),
    .data_in  (feed_rst_n),
    .data_out (feed_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Copies for the ring handshake
  // ---------------------------------------------------------------------------

  sts_sync u_core_in_ring (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_reset_ring_n)
  );

  sts_sync u_ring_in_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_core_n)
  );

  // ---------------------------------------------------------------------------
  // Lane reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    lane_reset_n <= core_reset_n;
  end

endmodule
