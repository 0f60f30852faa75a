// ----------------------------------------------------------------------------
// reset_xcheck_top_tb.sv : four-state reset check of the top's control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module reset_xcheck_top_tb;

  parameter real CORE_PERIOD_NS = 1.111;
  parameter real RING_PERIOD_NS = 10.0;
  parameter real FEED_PERIOD_NS = 1.241;
  parameter real CORE_RESET_NS  = 100.0;
  parameter real RING_RESET_NS  = 100.0;
  parameter real FEED_RESET_NS  = 10.0;
  parameter int  CHECK_CYCLES   = 1000;

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int FEED = 2;

  logic         core_clk;
  logic         ring_clk;
  logic         feed_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         feed_rst_n;
  logic         cmd_ready;
  logic         rel_valid;
  logic [63:0]  rel_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         feed_in_tready;
  logic         feed_out_tvalid;
  logic [511:0] feed_out_tdata;
  logic [63:0]  feed_out_tkeep;
  logic         feed_out_tlast;
  logic [7:0]   scan_out;

  // Every input is idle and every ready input is low, so a register that
  // misses its reset keeps its unknown value instead of being refilled.
  sts_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .feed_clk        (feed_clk),
    .feed_rst_n      (feed_rst_n),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_data        (96'd0),
    .evt_valid       (1'b0),
    .evt_data        (64'd0),
    .rel_valid       (rel_valid),
    .rel_ready       (1'b0),
    .rel_data        (rel_data),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .feed_in_tvalid  (1'b0),
    .feed_in_tready  (feed_in_tready),
    .feed_in_tdata   (512'd0),
    .feed_in_tkeep   (64'd0),
    .feed_in_tlast   (1'b0),
    .feed_out_tvalid (feed_out_tvalid),
    .feed_out_tready (1'b0),
    .feed_out_tdata  (feed_out_tdata),
    .feed_out_tkeep  (feed_out_tkeep),
    .feed_out_tlast  (feed_out_tlast),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    feed_clk = 1'b0;
    forever #(FEED_PERIOD_NS / 2.0) feed_clk = !feed_clk;
  end

  bit released [3];

  // Each reset is asserted from time zero and held for exactly its minimum.
  task automatic hold_reset(input int domain, input real length_ns);
    #(length_ns);
    check_low(domain);
    case (domain)
      CORE: core_rst_n = 1'b1;
      RING: ring_rst_n = 1'b1;
      FEED: feed_rst_n = 1'b1;
    endcase
    released[domain] = 1'b1;
    $display("%s reset released at %0.3f ns", domain_name(domain), $realtime);
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    feed_rst_n = 1'b0;
    fork
      hold_reset(CORE, CORE_RESET_NS);
      hold_reset(RING, RING_RESET_NS);
      hold_reset(FEED, FEED_RESET_NS);
    join_none
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The handshake and valid outputs of each domain (interface specification,
  // top-level ports and reset). Data outputs are qualified by them.
  localparam int OUTPUTS = 5;

  string name   [OUTPUTS] = '{"cmd_ready", "rel_valid", "ring_out_valid", "feed_in_tready", "feed_out_tvalid"};
  int    domain [OUTPUTS] = '{CORE, CORE, RING, FEED, FEED};
  logic  value  [OUTPUTS];

  always_comb begin
    value[0] = cmd_ready;
    value[1] = rel_valid;
    value[2] = ring_out_valid;
    value[3] = feed_in_tready;
    value[4] = feed_out_tvalid;
  end

  function automatic string domain_name(input int index);
    return (index == CORE) ? "core" : (index == RING) ? "ring" : "feed";
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;
  int samples;
  bit reported [OUTPUTS];

  initial begin
    errors  = 0;
    samples = 0;
  end

  function automatic void report(input int index, input string what);
    errors = errors + 1;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL %s is %b %s at %0.3f ns", name[index], value[index], what, $realtime);
    end
  endfunction

  // Every control output must be low while its domain's reset is held, and
  // is checked at the moment of release.
  function automatic void check_low(input int which);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (domain[index] == which && value[index] !== 1'b0) begin
        report(index, $sformatf("when the %s reset is released", domain_name(which)));
      end
    end
  endfunction

  // Outputs are registered, so each is sampled on the falling edge of its clock.
  function automatic void check_known(input int which);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (domain[index] == which && released[which]) begin
        samples = samples + 1;
        if ($isunknown(value[index])) begin
          report(index, $sformatf("after the %s reset was released", domain_name(which)));
        end
      end
    end
  endfunction

  always @(negedge core_clk) check_known(CORE);
  always @(negedge ring_clk) check_known(RING);
  always @(negedge feed_clk) check_known(FEED);

  real ready_time;

  initial begin
    ready_time = -1.0;
    wait (released[CORE]);
    fork
      begin
        wait (cmd_ready === 1'b1);
        ready_time = $realtime;
        $display("cmd_ready rose %0.0f core cycles after the core reset was released",
                 (ready_time - CORE_RESET_NS) / CORE_PERIOD_NS);
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("checked %0d samples up to %0.3f ns", samples, $realtime);
    if (ready_time < 0.0) begin
      $display("FAIL cmd_ready did not rise within %0d core cycles of the release", CHECK_CYCLES);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL %0d unknown or high samples", errors);
    end
    $finish;
  end

endmodule
