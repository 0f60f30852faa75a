// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pseudo-random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef SCAN_DUT
  `define SCAN_DUT sts_lane
`endif
`ifndef SCAN_CHAINS
  `define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every clock of the level runs at the shift clock and every reset is held
  // off, so that only the scan path moves data.
  `SCAN_DUT dut (
`ifdef SCAN_TOP
    .ring_clk   (clock),
    .ring_rst_n (1'b1),
    .feed_clk   (clock),
    .feed_rst_n (1'b1),
`endif
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2.0) clock = !clock;
  end

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  bit invert     [CHAINS];
  int bits       [CHAINS];
  bit pattern    [CHAINS][];
  int mismatches [CHAINS];
  int margin;
  int cycles;
  int failed;

  function automatic bit [31:0] next_state(input bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit [31:0] state;
    int        parity;

    failed = 0;
    cycles = 0;
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or parity for chain %0d", chain);
        $finish;
      end
      invert[chain]     = parity[0];
      bits[chain]       = length[chain] + margin;
      mismatches[chain] = 0;
      pattern[chain]    = new[bits[chain]];
      state             = 32'h1d872b41 ^ (32'(chain + 1) * 32'h9e3779b9);
      for (int index = 0; index < bits[chain]; index++) begin
        state                 = next_state(state);
        pattern[chain][index] = state[0];
      end
      if (length[chain] + bits[chain] > cycles) begin
        cycles = length[chain] + bits[chain];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // At falling edge n the chain output shows the bit that entered at falling
  // edge n - length, inverted once for every inversion along the chain.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;

        sent = cycle - length[chain];
        if (sent >= 0 && sent < bits[chain] && scan_out[chain] !== (pattern[chain][sent] ^ invert[chain])) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d bit %0d came out as %b at %0.1f ns", chain, sent, scan_out[chain], $realtime);
          end
          mismatches[chain]++;
        end
        scan_in[chain] = (cycle < bits[chain]) ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  flops %5d  inverted %0d  bits %5d  mismatches %5d  %s", chain, length[chain],
               invert[chain], bits[chain], mismatches[chain], (mismatches[chain] == 0) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 1.0e6);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
