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
  localparam int  DOMAINS   = 3;
  localparam real PERIOD_NS = 10.0;

  // Clock domains: 0 core_clk, 1 feed_clk, 2 ring_clk
  logic [DOMAINS-1:0] clock;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Every reset is held off, so that only the scan path moves data.
  `SCAN_DUT dut (
`ifdef SCAN_TOP
    .feed_clk   (clock[1]),
    .feed_rst_n (1'b1),
    .ring_clk   (clock[2]),
    .ring_rst_n (1'b1),
`endif
    .core_clk   (clock[0]),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  bit invert     [CHAINS];
  int domain     [CHAINS];
  int bits       [CHAINS];
  bit pattern    [CHAINS][];
  int mismatches [CHAINS];
  int margin;
  int failed;

  function automatic bit [31:0] next_state(input bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    bit [31:0] state;
    int        parity;

    failed = 0;
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity) ||
          !$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain]) ||
          length[chain] < 1 || domain[chain] < 0 || domain[chain] >= DOMAINS) begin
        $display("SCAN SHIFT FAIL: no length, parity or clock domain for chain %0d", chain);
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
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The domains are shifted one after another with only their own clock
  // running, so a flop of another domain on a chain stops its data. Between
  // two rising edges the chain output shows the bit that entered length
  // edges earlier, inverted once for every inversion along the chain.
  initial begin
    clock   = '0;
    scan_in = '0;
    #1;
    for (int current = 0; current < DOMAINS; current++) begin
      int cycles;

      cycles = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == current && length[chain] + bits[chain] > cycles) begin
          cycles = length[chain] + bits[chain];
        end
      end

      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;

          if (domain[chain] != current) begin
            continue;
          end
          sent = cycle - length[chain];
          if (sent >= 0 && sent < bits[chain] && scan_out[chain] !== (pattern[chain][sent] ^ invert[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d bit %0d came out as %b at %0.1f ns", chain, sent, scan_out[chain], $realtime);
            end
            mismatches[chain]++;
          end
          scan_in[chain] = (cycle < bits[chain]) ? pattern[chain][cycle] : 1'b0;
        end
        #(PERIOD_NS / 2.0) clock[current] = 1'b1;
        #(PERIOD_NS / 2.0) clock[current] = 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  domain %0d  flops %5d  inverted %0d  bits %5d  mismatches %5d  %s", chain, domain[chain],
               length[chain], invert[chain], bits[chain], mismatches[chain], (mismatches[chain] == 0) ? "PASS" : "FAIL");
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
