// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state reset check of the lane's control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module reset_xcheck_tb;

  parameter real PERIOD_NS     = 1.111;
  parameter int  RESET_CYCLES  = 100;
  parameter int  LATENCY       = 1;
  parameter int  CHECK_CYCLES  = 1000;

  logic        core_clk;
  logic        core_rst_n;
  logic        cmd_ready;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic        rel_valid;
  logic [60:0] rel_data;
  logic [3:0]  scan_out;

  sts_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (46'd0),
    .evt_valid     (1'b0),
    .evt_price     (32'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (16'd0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .rel_valid     (rel_valid),
    .rel_ready     (1'b1),
    .rel_data      (rel_data),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  int edges;
  int release_edge;

  initial begin
    edges        = 0;
    release_edge = -1;
    core_rst_n   = 1'b0;
  end

  always @(posedge core_clk) begin
    edges = edges + 1;
  end

  // Reset is released on a falling edge so that no rising edge sees it move.
  always @(negedge core_clk) begin
    if (edges == RESET_CYCLES && core_rst_n === 1'b0) begin
      core_rst_n   = 1'b1;
      release_edge = edges;
      $display("reset released at %0.3f ns after %0d rising edges", $realtime, edges);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int  errors;
  int  ready_edge;
  bit  reported [3];

  initial begin
    errors     = 0;
    ready_edge = -1;
    #(PERIOD_NS / 4.0);
    $display("before the first edge: cmd_ready %b rel_valid %b cfg_out_valid %b", cmd_ready, rel_valid, cfg_out_valid);
  end

  task automatic check_known(input int index, input string name, input logic value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("FAIL %s is %b at %0.3f ns, rising edge %0d (%0d after reset release)",
                 name, value, $realtime, edges, edges - release_edge);
      end
    end
  endtask

  // Outputs are registered, so they are sampled half a period after each rising edge.
  always @(negedge core_clk) begin
    if (edges >= LATENCY) begin
      check_known(0, "cmd_ready", cmd_ready);
      check_known(1, "rel_valid", rel_valid);
      check_known(2, "cfg_out_valid", cfg_out_valid);
    end
    if (cmd_ready === 1'b1 && ready_edge < 0) begin
      ready_edge = edges;
      $display("cmd_ready rose at rising edge %0d (%0d after reset release)", edges, edges - release_edge);
    end
    if (release_edge >= 0 && edges >= release_edge + CHECK_CYCLES) begin
      $display("checked rising edges %0d to %0d, reset held %0.3f ns", LATENCY, edges, RESET_CYCLES * PERIOD_NS);
      if (errors == 0) begin
        $display("RESET XCHECK PASS");
      end else begin
        $display("RESET XCHECK FAIL %0d unknown samples", errors);
      end
      $finish;
    end
  end

endmodule
