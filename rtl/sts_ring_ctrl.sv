// ----------------------------------------------------------------------------
// sts_ring_ctrl.sv : ring controller across ring and core clocks
// ----------------------------------------------------------------------------

module sts_ring_ctrl (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             core_reset_ring_n,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             ring_reset_core_n,
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,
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

  logic        request_toggle;
  logic [41:0] request_word;
  logic        acknowledge_toggle;
  logic        reply_error;
  logic [31:0] reply_data;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  sts_ring_port u_port (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .core_reset_n       (core_reset_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_word       (request_word),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_error        (reply_error),
    .reply_data         (reply_data)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  sts_chain_master u_master (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .ring_reset_n       (ring_reset_core_n),
    .request_toggle     (request_toggle),
    .request_word       (request_word),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_error        (reply_error),
    .reply_data         (reply_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .lanes_ready        (lanes_ready),
    .command_discards   (command_discards),
    .event_discards     (event_discards),
    .bind_valid         (bind_valid),
    .bind_contract      (bind_contract)
  );

endmodule
