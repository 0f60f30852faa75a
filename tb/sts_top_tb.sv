// ----------------------------------------------------------------------------
// sts_top_tb.sv : self-checking testbench of the trigger sorter top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sts_top_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real RING_NS      = 10.0;
  localparam real FEED_NS      = 1.241;
  localparam int  CORE_GRACE   = 5;
  localparam int  RING_GRACE   = 4;
  localparam int  FEED_GRACE   = 4;
  localparam int  CLEAR_CYCLES = 256;
  localparam real CORE_RST_NS  = 100.0;
  localparam real RING_RST_NS  = 100.0;
  localparam real FEED_RST_NS  = 10.0;

  real   core_ns = 1.111;
  string test    = "workload";
  int    seed    = 1;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic feed_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  localparam int RING_RESET_EDGES = 2;
  logic feed_rst_n = 1'b0;

  longint core_edge = 0;
  longint ring_edge = 0;
  longint feed_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
  end

  // whole picoseconds, high for the shorter half
  function automatic real low_ns(real period_ns);
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    return (period_ps - period_ps / 2) / 1000.0;
  endfunction

  function automatic real high_ns(real period_ns);
    return ($rtoi(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
  endfunction

  initial begin
    #0.001;
    forever begin
      #(low_ns(core_ns))  core_clk = 1'b1;
      #(high_ns(core_ns)) core_clk = 1'b0;
    end
  end

  initial forever begin
    #(low_ns(RING_NS))  ring_clk = 1'b1;
    #(high_ns(RING_NS)) ring_clk = 1'b0;
  end

  initial forever begin
    #(low_ns(FEED_NS))  feed_clk = 1'b1;
    #(high_ns(FEED_NS)) feed_clk = 1'b0;
  end

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;
  always @(posedge feed_clk) feed_edge <= feed_edge + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         cmd_valid       = 1'b0;
  logic         cmd_ready;
  logic [95:0]  cmd_data        = '0;
  logic         evt_valid       = 1'b0;
  logic [63:0]  evt_data        = '0;
  logic         rel_valid;
  logic         rel_ready       = 1'b0;
  logic [63:0]  rel_data;
  logic         ring_in_valid   = 1'b0;
  logic [15:0]  ring_in_data    = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         feed_in_tvalid  = 1'b0;
  logic         feed_in_tready;
  logic [511:0] feed_in_tdata   = '0;
  logic [63:0]  feed_in_tkeep   = '0;
  logic         feed_in_tlast   = 1'b0;
  logic         feed_out_tvalid;
  logic         feed_out_tready = 1'b0;
  logic [511:0] feed_out_tdata;
  logic [63:0]  feed_out_tkeep;
  logic         feed_out_tlast;
  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [7:0]   scan_out;

  sts_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .feed_clk        (feed_clk),
    .feed_rst_n      (feed_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .feed_in_tvalid  (feed_in_tvalid),
    .feed_in_tready  (feed_in_tready),
    .feed_in_tdata   (feed_in_tdata),
    .feed_in_tkeep   (feed_in_tkeep),
    .feed_in_tlast   (feed_in_tlast),
    .feed_out_tvalid (feed_out_tvalid),
    .feed_out_tready (feed_out_tready),
    .feed_out_tdata  (feed_out_tdata),
    .feed_out_tkeep  (feed_out_tkeep),
    .feed_out_tlast  (feed_out_tlast),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns NOTE %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run limit in simulated time
  initial begin
    real limit_us;
    limit_us = 60.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test, limit_us));
    finish_run();
  end

  always @(posedge core_clk)
    if (errors > 200) begin
      $display("too many errors, run stopped");
      finish_run();
    end

  // ==========================================================================
  // Reset drivers and reset state
  // ==========================================================================

  bit     core_reset_low  = 1'b1;
  bit     ring_reset_low  = 1'b1;
  bit     feed_reset_low  = 1'b1;
  longint core_fall_edge  = 0;
  longint core_rise_edge  = -1000000;
  longint ring_fall_edge  = 0;
  longint ring_rise_edge  = -1000000;
  longint feed_fall_edge  = 0;
  longint feed_rise_edge  = -1000000;
  bit     core_ready_seen = 1'b0;

  function automatic void core_reset_assert();
    core_rst_n      = 1'b0;
    core_reset_low  = 1'b1;
    core_fall_edge  = core_edge;
    core_ready_seen = 1'b0;
    model_reset();
  endfunction

  function automatic void core_reset_release();
    core_rst_n     = 1'b1;
    core_reset_low = 1'b0;
    core_rise_edge = core_edge;
  endfunction

  function automatic void ring_reset_assert();
    ring_rst_n     = 1'b0;
    ring_reset_low = 1'b1;
    ring_fall_edge = ring_edge;
  endfunction

  function automatic void ring_reset_release();
    ring_rst_n     = 1'b1;
    ring_reset_low = 1'b0;
    ring_rise_edge = ring_edge;
  endfunction

  function automatic void feed_reset_assert();
    feed_rst_n     = 1'b0;
    feed_reset_low = 1'b1;
    feed_fall_edge = feed_edge;
    feed_mark_lossy();
  endfunction

  function automatic void feed_reset_release();
    feed_rst_n     = 1'b1;
    feed_reset_low = 1'b0;
    feed_rise_edge = feed_edge;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  // The ring port stays in reset for the two ring_clk edges after the pin
  // rises, and takes a request that starts at the third edge.
  task automatic ring_reset_recovery();
    if (ring_rst_n !== 1'b1)
      wait (ring_rst_n);
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #0.5;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  task automatic pulse_feed_reset(real length_ns);
    feed_reset_assert();
    #(length_ns);
    feed_reset_release();
  endtask

  task automatic pulse_both_resets(real length_ns);
    core_reset_assert();
    ring_reset_assert();
    #(length_ns);
    core_reset_release();
    ring_reset_release();
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  localparam int unsigned BAND      = 32'd1 << 20;
  localparam int unsigned SEQ_MASK  = 32'h00ff_ffff;
  localparam int          SIDE_SIZE = 341;

  typedef struct {
    int unsigned offset;
    int unsigned seq;
    int unsigned hndl;
    int unsigned gen;
  } order_t;

  typedef struct {
    int unsigned status;
    int unsigned hndl;
    int unsigned gen;
    int unsigned offset;
    int unsigned seq;
  } release_t;

  // one entry per lane and side, index 2 * lane + side
  order_t      resting    [16][$];
  release_t    expected   [16][$];
  bit [3:0]    generation [16][2048];
  int unsigned next_seq   [16];

  bit          bound      [8];
  bit [15:0]   contract   [8];
  bit          enabled    [8];
  int unsigned base_price [8];

  int unsigned discarded_cmds;
  int unsigned discarded_evts;
  int unsigned lane_cmds     [8];
  int unsigned lane_live     [8];
  int unsigned lane_drops    [8];
  int unsigned lane_refusals [8];
  int unsigned released_total;

  // host-side binding plan, kept across resets
  bit [15:0]   plan_contract [8];
  int unsigned plan_base     [8];

  function automatic void model_reset();
    for (int i = 0; i < 16; i++) begin
      resting[i].delete();
      expected[i].delete();
      next_seq[i] = 0;
      for (int h = 0; h < 2048; h++)
        generation[i][h] = 4'd0;
    end
    for (int k = 0; k < 8; k++) begin
      bound[k]         = 1'b0;
      contract[k]      = 16'd0;
      enabled[k]       = 1'b0;
      base_price[k]    = 0;
      lane_cmds[k]     = 0;
      lane_live[k]     = 0;
      lane_drops[k]    = 0;
      lane_refusals[k] = 0;
    end
    discarded_cmds = 0;
    discarded_evts = 0;
  endfunction

  function automatic int find_lane(bit [15:0] cntr);
    for (int k = 0; k < 8; k++)
      if (bound[k] && contract[k] == cntr)
        return k;
    return -1;
  endfunction

  // a is older than b in the 24-bit sequence window
  function automatic bit seq_older(int unsigned a, int unsigned b);
    int unsigned distance;
    distance = (b - a) & SEQ_MASK;
    return distance >= 1 && distance <= (SEQ_MASK >> 1);
  endfunction

  function automatic bit leaves_first(int side, order_t a, order_t b);
    if (a.offset != b.offset)
      return side == 0 ? a.offset < b.offset : a.offset > b.offset;
    return seq_older(a.seq, b.seq);
  endfunction

  function automatic void model_command(logic [95:0] data);
    int unsigned op;
    int unsigned side;
    int unsigned hndl;
    int unsigned price;
    int unsigned offset;
    bit          out_of_band;
    int          lane;
    int          index;
    release_t    refusal;
    order_t      entry;
    op    = data[95:93];
    side  = data[92];
    hndl  = data[75:65];
    price = data[31:0];
    lane  = find_lane(data[91:76]);
    if ((op != 1 && op != 2) || lane < 0) begin
      discarded_cmds++;
      return;
    end
    if (!enabled[lane])
      return;
    lane_cmds[lane]++;
    index = 2 * lane + side;

    // cancel
    if (op == 2) begin
      generation[index][hndl] = generation[index][hndl] + 4'd1;
      return;
    end

    // insert, refused out of band or on a full side
    // The band runs from the base to base + BAND - 1 as numbers
    offset = price - base_price[lane];
    out_of_band = price < base_price[lane] || offset >= BAND;
    if (out_of_band || resting[index].size() >= SIDE_SIZE) begin
      refusal.status = out_of_band ? 3 : 2;
      refusal.hndl   = hndl;
      refusal.gen    = 0;
      refusal.offset = offset & (BAND - 1);
      refusal.seq    = 0;
      expected[index].push_back(refusal);
      return;
    end
    entry.offset = offset;
    entry.seq    = next_seq[index];
    entry.hndl   = hndl;
    entry.gen    = generation[index][hndl];
    resting[index].push_back(entry);
    next_seq[index] = (next_seq[index] + 1) & SEQ_MASK;
  endfunction

  function automatic void model_event(logic [63:0] data);
    int          lane;
    longint      price;
    longint      trigger;
    order_t      hit  [$];
    order_t      keep [$];
    order_t      entry;
    release_t    out;
    int          index;
    int          position;
    lane  = find_lane(data[63:48]);
    price = longint'(data[31:0]);
    if (lane < 0) begin
      discarded_evts++;
      return;
    end
    if (!enabled[lane])
      return;
    for (int side = 0; side < 2; side++) begin
      index = 2 * lane + side;
      hit.delete();
      keep.delete();

      // split triggered orders, keeping key order
      foreach (resting[index][i]) begin
        entry   = resting[index][i];
        trigger = longint'(base_price[lane]) + longint'(entry.offset);
        if ((side == 0 && trigger <= price) || (side == 1 && trigger >= price)) begin
          position = hit.size();
          while (position > 0 && leaves_first(side, entry, hit[position - 1]))
            position--;
          hit.insert(position, entry);
        end
        else
          keep.push_back(entry);
      end
      resting[index] = keep;

      foreach (hit[i]) begin
        out.status = hit[i].gen == generation[index][hit[i].hndl] ? 0 : 1;
        out.hndl   = hit[i].hndl;
        out.gen    = hit[i].gen;
        out.offset = hit[i].offset;
        out.seq    = hit[i].seq & 32'h007f_ffff;
        expected[index].push_back(out);
      end
    end
  endfunction

  function automatic string release_text(int lane, int side, release_t r);
    return $sformatf("lane %0d side %0d status %0d hndl %0d gen %0d offset %0d seq %0d",
                     lane, side, r.status, r.hndl, r.gen, r.offset, r.seq);
  endfunction

  function automatic bit same_release(release_t a, release_t b);
    return a.status == b.status && a.hndl == b.hndl && a.gen == b.gen &&
           a.offset == b.offset && a.seq == b.seq;
  endfunction

  // Drop notices may leave early through the scrub, so a notice is matched
  // anywhere in the side's expectation or among its stale resting copies. Every
  // other release must be the first non-drop entry, with no drop ahead of it.
  function automatic void check_release(logic [63:0] data);
    int       lane;
    int       side;
    int       index;
    int       position;
    release_t seen;
    order_t   copy;
    lane        = data[63:61];
    side        = data[58];
    seen.status = data[60:59];
    seen.hndl   = data[57:47];
    seen.gen    = data[46:43];
    seen.offset = data[42:23];
    seen.seq    = data[22:0];
    index       = 2 * lane + side;
    released_total++;

    if (seen.status == 1) begin
      foreach (expected[index][i])
        if (expected[index][i].status == 1 && same_release(expected[index][i], seen)) begin
          expected[index].delete(i);
          lane_drops[lane]++;
          return;
        end
      foreach (resting[index][i]) begin
        copy = resting[index][i];
        if (copy.hndl == seen.hndl && copy.gen == seen.gen && copy.offset == seen.offset &&
            (copy.seq & 32'h007f_ffff) == seen.seq &&
            generation[index][copy.hndl] != copy.gen[3:0]) begin
          resting[index].delete(i);
          lane_drops[lane]++;
          return;
        end
      end
      fail({"unexpected drop notice: ", release_text(lane, side, seen)});
      return;
    end

    position = 0;
    while (position < expected[index].size() && expected[index][position].status == 1)
      position++;
    if (position == expected[index].size()) begin
      fail({"unexpected release: ", release_text(lane, side, seen)});
      return;
    end
    if (position > 0)
      fail({"drop notice missing before release: ", release_text(lane, side, expected[index][0])});
    if (!same_release(expected[index][position], seen))
      fail({"release mismatch: got ", release_text(lane, side, seen),
            ", expected ", release_text(lane, side, expected[index][position])});
    expected[index].delete(position);
    if (seen.status == 0)
      lane_live[lane]++;
    else
      lane_refusals[lane]++;
  endfunction

  function automatic int pending_releases();
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += expected[i].size();
    return total;
  endfunction

  // no copy of the handle may be 14 or more cancels old (generation limit)
  function automatic bit cancel_allowed(int index, int unsigned hndl);
    bit [3:0] now;
    now = generation[index][hndl];
    foreach (resting[index][i])
      if (resting[index][i].hndl == hndl && 4'(now - resting[index][i].gen[3:0]) >= 4'd13)
        return 1'b0;
    foreach (expected[index][i])
      if (expected[index][i].hndl == hndl && 4'(now - expected[index][i].gen[3:0]) >= 4'd13)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  bit     cmd_taken        = 1'b0;
  bit     evt_taken        = 1'b0;
  longint cmd_taken_edge   = -1;
  longint evt_taken_edge   = -1;
  longint last_release_edge = -1;
  longint ready_low_edge   = -1;
  int     ready_low_cycles = 0;
  int     release_cycles   = 0;

  logic [162:0] core_inputs_sampled;
  bit           core_inputs_judged = 1'b0;

  // Release merge fairness. While it is watched, every lane that still owes
  // at least MERGE_BACKLOG releases must give one within MERGE_GAP releases.
  localparam int MERGE_BACKLOG = 16;
  localparam int MERGE_GAP     = 32;

  bit     merge_watch = 1'b0;
  longint merge_count = 0;
  longint merge_last  [8];
  longint merge_worst = 0;

  function automatic void merge_start();
    merge_watch = 1'b1;
    merge_worst = 0;
    for (int k = 0; k < 8; k++)
      merge_last[k] = merge_count;
  endfunction

  function automatic void merge_observe(int lane);
    merge_count++;
    merge_last[lane] = merge_count;
    for (int k = 0; k < 8; k++)
      if (expected[2 * k].size() + expected[2 * k + 1].size() >= MERGE_BACKLOG &&
          merge_count - merge_last[k] > merge_worst)
        merge_worst = merge_count - merge_last[k];
  endfunction

  always @(posedge core_clk)
    if (core_inputs_judged && !core_reset_low && core_inputs_sampled !== {cmd_valid, cmd_data, evt_valid, evt_data, rel_ready})
      fail($sformatf("bench changed core inputs between the falling and the rising edge: %h now %h",
                     core_inputs_sampled, {cmd_valid, cmd_data, evt_valid, evt_data, rel_ready}));

  // sampled at the falling edge, so every value is the one seen at the next rising edge
  always @(negedge core_clk) begin
    longint edge_next;
    bit     live;
    bit     quiet;
    bit     clearing;
    edge_next = core_edge + 1;
    quiet     = core_reset_low && edge_next > core_fall_edge + CORE_GRACE;
    clearing  = !core_reset_low && edge_next <= core_rise_edge + CLEAR_CYCLES;
    live      = !core_reset_low && edge_next > core_rise_edge + CORE_GRACE;
    core_inputs_sampled = {cmd_valid, cmd_data, evt_valid, evt_data, rel_ready};
    core_inputs_judged  = live;

    // ports held while the core domain is in reset
    if (quiet && cmd_ready)
      fail("cmd_ready high while core_rst_n is low");
    if (clearing && cmd_ready)
      fail($sformatf("cmd_ready high %0d cycles after core_rst_n rose, before the lanes can have cleared",
                     edge_next - core_rise_edge));
    if (quiet && rel_valid)
      fail("rel_valid high while core_rst_n is low");
    if (live && cmd_ready)
      core_ready_seen = 1'b1;
    if (live && !cmd_ready) begin
      ready_low_edge = edge_next;
      ready_low_cycles++;
    end

    // transfers in acceptance order, command first
    cmd_taken = 1'b0;
    evt_taken = 1'b0;
    if (live) begin
      if (cmd_valid && cmd_ready) begin
        cmd_taken      = 1'b1;
        cmd_taken_edge = edge_next;
        model_command(cmd_data);
      end
      if (evt_valid) begin
        evt_taken      = 1'b1;
        evt_taken_edge = edge_next;
        model_event(evt_data);
      end
      if (rel_valid && rel_ready) begin
        last_release_edge = edge_next;
        release_cycles++;
        check_release(rel_data);
        if (merge_watch)
          merge_observe(rel_data[63:61]);
      end
    end
  end

  // ==========================================================================
  // Core drivers
  // ==========================================================================

  int rel_ready_pct = 100;

  real core_rise_time = 0.0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  task automatic core_tick(int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // core inputs change only just after a rising edge
  task automatic core_align();
    if ($realtime - core_rise_time > 0.2 || $realtime < core_rise_time)
      core_tick();
  endtask

  // release back-pressure
  initial forever begin
    @(posedge core_clk);
    #0.1;
    rel_ready = ($urandom % 100) < rel_ready_pct;
  end

  function automatic logic [95:0] make_cmd(int op, int side, bit [15:0] cntr, int hndl, int unsigned price);
    logic [95:0] data;
    data         = '0;
    data[95:93]  = op[2:0];
    data[92]     = side[0];
    data[91:76]  = cntr;
    data[75:65]  = hndl[10:0];
    data[64:32]  = {$urandom, $urandom};
    data[31:0]   = price;
    return data;
  endfunction

  function automatic logic [63:0] make_evt(bit [15:0] cntr, int unsigned price);
    logic [63:0] data;
    data        = '0;
    data[63:48] = cntr;
    data[47:32] = $urandom;
    data[31:0]  = price;
    return data;
  endfunction

  // offer one command until it is taken, then idle the port
  task automatic send_cmd(logic [95:0] data, int limit = 2000);
    core_align();
    cmd_data  = data;
    cmd_valid = 1'b1;
    for (int i = 0; i < limit; i++) begin
      core_tick();
      if (cmd_taken) begin
        cmd_valid = 1'b0;
        return;
      end
    end
    fail("command not taken within the limit");
    cmd_valid = 1'b0;
  endtask

  task automatic send_evt(logic [63:0] data);
    core_align();
    evt_data  = data;
    evt_valid = 1'b1;
    core_tick();
    evt_valid = 1'b0;
  endtask

  task automatic insert(int lane, int side, int hndl, int offset);
    send_cmd(make_cmd(1, side, plan_contract[lane], hndl, plan_base[lane] + offset));
  endtask

  task automatic cancel(int lane, int side, int hndl);
    send_cmd(make_cmd(2, side, plan_contract[lane], hndl, $urandom));
  endtask

  task automatic event_at(int lane, int offset);
    send_evt(make_evt(plan_contract[lane], plan_base[lane] + offset));
  endtask

  // wait for every expected release, with rel_ready forced high
  task automatic drain(int limit = 4000);
    int saved;
    int i;
    core_align();
    saved         = rel_ready_pct;
    rel_ready_pct = 100;
    cmd_valid     = 1'b0;
    evt_valid     = 1'b0;
    for (i = 0; i < limit && pending_releases() != 0; i++)
      core_tick();
    if (pending_releases() != 0) begin
      for (int k = 0; k < 16; k++)
        if (expected[k].size() != 0)
          fail({"release never given: ", release_text(k / 2, k % 2, expected[k][0])});
    end
    core_tick(40);
    rel_ready_pct = saved;
  endtask

  // ==========================================================================
  // Random core traffic
  // ==========================================================================

  int          traffic_cmd_pct    = 50;
  int          traffic_evt_pct    = 30;
  int          traffic_cancel_pct = 20;
  int          traffic_band_pct   = 3;
  int          traffic_far_pct    = 3;
  int          traffic_bad_pct    = 0;
  int unsigned traffic_span       = 2000;
  int          traffic_pool       = 32;
  bit [7:0]    traffic_lanes      = 8'hff;
  bit          traffic_stop       = 1'b0;

  function automatic int pick_lane();
    int lane;
    if (traffic_lanes == 8'h00)
      return 0;
    do
      lane = $urandom % 8;
    while (!traffic_lanes[lane]);
    return lane;
  endfunction

  function automatic logic [95:0] random_cmd();
    int          lane;
    int          side;
    int          hndl;
    int unsigned price;
    int unsigned base;
    lane = pick_lane();
    side = $urandom % 2;
    hndl = $urandom % traffic_pool;
    base = plan_base[lane];
    if (($urandom % 100) < traffic_bad_pct)
      return make_cmd((($urandom % 2) == 0) ? 0 : 3 + $urandom % 5, side, plan_contract[lane], hndl, base);
    if (($urandom % 100) < traffic_cancel_pct && cancel_allowed(2 * lane + side, hndl))
      return make_cmd(2, side, plan_contract[lane], hndl, $urandom);
    if (($urandom % 100) < traffic_band_pct)
      price = (($urandom % 2) == 0 && base > 0) ? base - 1 - $urandom % (base < 5000 ? base : 5000)
                                              : base + BAND + $urandom % 5000;
    else
      price = base + $urandom % traffic_span;
    return make_cmd(1, side, plan_contract[lane], hndl, price);
  endfunction

  function automatic logic [63:0] random_evt();
    int          lane;
    int unsigned base;
    int unsigned price;
    int          roll;
    lane = pick_lane();
    base = plan_base[lane];
    roll = $urandom % 100;
    if (roll < traffic_far_pct)
      price = base > 3000 ? base - 1 - $urandom % 3000 : 0;
    else if (roll < 2 * traffic_far_pct)
      price = base + BAND + $urandom % 3000;
    else
      price = base + $urandom % (traffic_span + 200) - (base >= 100 ? 100 : 0);
    return make_evt(plan_contract[lane], price);
  endfunction

  bit traffic_running = 1'b0;

  task automatic traffic(int cycles);
    traffic_running = 1'b1;
    core_align();
    for (int i = 0; i < cycles && !traffic_stop; i++) begin
      if (cmd_valid && cmd_taken)
        cmd_valid = 1'b0;
      if (!cmd_valid && ($urandom % 100) < traffic_cmd_pct) begin
        cmd_data  = random_cmd();
        cmd_valid = 1'b1;
      end
      evt_valid = ($urandom % 100) < traffic_evt_pct;
      if (evt_valid)
        evt_data = random_evt();
      core_tick();
    end
    if (cmd_valid && cmd_taken)
      cmd_valid = 1'b0;
    evt_valid = 1'b0;
    traffic_running = 1'b0;
  endtask

  // stop at the next cycle, dropping an untaken command
  task automatic traffic_halt();
    core_align();
    cmd_valid = 1'b0;
    evt_valid = 1'b0;
  endtask

  // ==========================================================================
  // Stream driver and monitor
  // ==========================================================================

  typedef struct {
    int unsigned id;
    longint      in_edge;
    bit          lossy;
  } beat_t;

  beat_t       stream_queue [$];
  int unsigned beat_next     = 0;
  int          feed_valid_pct = 0;
  int          feed_ready_pct = 100;
  bit          feed_exact     = 1'b0;
  int          beats_in       = 0;
  int          beats_out      = 0;
  int          beats_lost     = 0;
  bit          feed_in_taken  = 1'b0;
  bit          feed_out_held  = 1'b0;
  logic [576:0] feed_out_last;

  function automatic logic [31:0] mix(int unsigned value);
    int unsigned x;
    x = value * 32'h9e37_79b1 + 32'h7f4a_7c15;
    x = x ^ (x >> 15);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [576:0] beat_payload(int unsigned id);
    logic [576:0] payload;
    for (int w = 0; w < 16; w++)
      payload[32 * w +: 32] = mix(id * 32'd19 + w);
    payload[575:512] = {mix(id ^ 32'h5555_0000), mix(id ^ 32'h0000_aaaa)};
    payload[576]     = mix(id + 32'd7)[3:0] == 4'd0;
    payload[31:0]    = id;
    return payload;
  endfunction

  function automatic void feed_mark_lossy();
    foreach (stream_queue[i])
      stream_queue[i].lossy = 1'b1;
  endfunction

  initial forever begin
    logic [576:0] payload;
    @(posedge feed_clk);
    #0.1;
    if (feed_in_tvalid && feed_in_taken)
      feed_in_tvalid = 1'b0;
    if (!feed_in_tvalid && ($urandom % 100) < feed_valid_pct) begin
      payload        = beat_payload(beat_next);
      beat_next++;
      feed_in_tdata  = payload[511:0];
      feed_in_tkeep  = payload[575:512];
      feed_in_tlast  = payload[576];
      feed_in_tvalid = 1'b1;
    end
    feed_out_tready = ($urandom % 100) < feed_ready_pct;
  end

  always @(negedge feed_clk) begin
    longint       edge_next;
    bit           quiet;
    bit           live;
    beat_t        beat;
    logic [576:0] seen;
    logic [576:0] want;
    edge_next     = feed_edge + 1;
    quiet         = feed_reset_low && edge_next > feed_fall_edge + FEED_GRACE;
    live          = !feed_reset_low && edge_next > feed_rise_edge + FEED_GRACE;
    seen          = {feed_out_tlast, feed_out_tkeep, feed_out_tdata};
    feed_in_taken = 1'b0;

    if (quiet && feed_in_tready)
      fail("feed_in_tready high while feed_rst_n is low");
    if (quiet && feed_out_tvalid)
      fail("feed_out_tvalid high while feed_rst_n is low");

    // output held until taken (AXI4-Stream)
    if (live && feed_out_held && !(feed_out_tvalid && seen == feed_out_last))
      fail("feed_out changed or dropped before it was taken");
    feed_out_held = live && feed_out_tvalid && !feed_out_tready;
    feed_out_last = seen;

    // beats in
    if (edge_next > FEED_GRACE && feed_in_tvalid && feed_in_tready) begin
      feed_in_taken = 1'b1;
      beat.id       = feed_in_tdata[31:0];
      beat.in_edge  = edge_next;
      beat.lossy    = feed_reset_low || edge_next <= feed_rise_edge + FEED_GRACE;
      stream_queue.push_back(beat);
      beats_in++;
    end

    // beats out, in order; only beats caught by a stream reset may be missing
    if (edge_next > FEED_GRACE && feed_out_tvalid && feed_out_tready &&
        (live || edge_next <= feed_fall_edge + FEED_GRACE)) begin
      while (stream_queue.size() != 0 && stream_queue[0].lossy &&
             beat_payload(stream_queue[0].id) != seen) begin
        void'(stream_queue.pop_front());
        beats_lost++;
      end
      if (stream_queue.size() == 0)
        fail($sformatf("stream beat %0d out with nothing expected", feed_out_tdata[31:0]));
      else begin
        beat = stream_queue.pop_front();
        want = beat_payload(beat.id);
        if (want != seen)
          fail($sformatf("stream beat mismatch: expected beat %0d, got data word %0d keep %h last %0d",
                         beat.id, feed_out_tdata[31:0], feed_out_tkeep, feed_out_tlast));
        else if (edge_next - beat.in_edge < 2)
          fail($sformatf("stream beat %0d left %0d cycles after it entered", beat.id, edge_next - beat.in_edge));
        else if (feed_exact && edge_next - beat.in_edge != 2)
          fail($sformatf("stream beat %0d left %0d cycles after it entered, expected 2",
                         beat.id, edge_next - beat.in_edge));
        beats_out++;
      end
    end
  end

  // the beats still inside may be lost by a stream reset only
  task automatic stream_drain(int limit = 200);
    int saved;
    saved          = feed_valid_pct;
    feed_valid_pct = 0;
    feed_ready_pct = 100;
    for (int i = 0; i < limit && (stream_queue.size() != 0 || feed_in_tvalid); i++)
      @(posedge feed_clk);
    repeat (4) @(posedge feed_clk);
    if (stream_queue.size() != 0)
      fail($sformatf("%0d stream beats never left, first is beat %0d", stream_queue.size(), stream_queue[0].id));
    feed_valid_pct = saved;
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef struct {
    logic [15:0] word [3];
    longint      first_edge;
  } frame_t;

  localparam int RING_TIMEOUT = 150;

  frame_t ring_replies [$];
  frame_t ring_partial;
  int     ring_words   = 0;
  int     ring_latency = 0;

  always @(negedge ring_clk) begin
    longint edge_next;
    bit     quiet;
    bit     recent;
    edge_next = ring_edge + 1;
    quiet     = ring_reset_low && edge_next > ring_fall_edge + RING_GRACE;
    recent    = ring_reset_low || edge_next <= ring_rise_edge + RING_GRACE;
    if (quiet && ring_out_valid)
      fail("ring_out_valid high while ring_rst_n is low");
    if (!recent && edge_next > RING_GRACE) begin
      if (ring_out_valid) begin
        if (ring_words == 0)
          ring_partial.first_edge = edge_next;
        ring_partial.word[ring_words] = ring_out_data;
        ring_words++;
        if (ring_words == 3) begin
          ring_replies.push_back(ring_partial);
          ring_words = 0;
        end
      end
      else if (ring_words != 0) begin
        fail($sformatf("ring reply frame cut after %0d words", ring_words));
        ring_words = 0;
      end
    end
    else
      ring_words = 0;
  end

  function automatic logic [15:0] ring_header(bit write, int target, int addr);
    return {write, 1'b0, target[3:0], addr[4:0], 5'b00000};
  endfunction

  // drive one request frame, its first word starting in the current cycle
  bit ring_sending = 1'b0;

  task automatic ring_frame_now(logic [15:0] w0, logic [15:0] w1, logic [15:0] w2, output longint first_edge);
    ring_sending  = 1'b1;
    first_edge    = ring_edge + 1;
    ring_in_valid = 1'b1;
    ring_in_data  = w0;
    @(posedge ring_clk);
    #1.0;
    ring_in_data  = w1;
    @(posedge ring_clk);
    #1.0;
    ring_in_data  = w2;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data  = $urandom;
    ring_sending  = 1'b0;
  endtask

  task automatic ring_frame(logic [15:0] w0, logic [15:0] w1, logic [15:0] w2, output longint first_edge);
    @(posedge ring_clk);
    #1.0;
    ring_frame_now(w0, w1, w2, first_edge);
  endtask

  task automatic ring_wait_reply(int limit, output bit got, output frame_t reply);
    got = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (ring_replies.size() != 0) begin
        reply = ring_replies.pop_front();
        got   = 1'b1;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  // check a reply frame against its request
  function automatic void ring_check_shape(logic [15:0] request, frame_t reply, string what);
    if (reply.word[0][15] != request[15] || reply.word[0][13:5] != request[13:5] || reply.word[0][3:0] != 4'd0)
      fail($sformatf("%s: reply header %h does not copy request %h", what, reply.word[0], request));
    if (reply.word[0][14] && reply.word[1] != 16'd0)
      fail($sformatf("%s: error reply carries data %h", what, reply.word[1]));
  endfunction

  // one access; got is clear when no reply came
  task automatic ring_access(bit write, int target, int addr, logic [31:0] data, bit now,
                             output bit got, output frame_t reply);
    logic [15:0] request;
    longint      first_edge;
    if (ring_replies.size() != 0) begin
      fail($sformatf("ring reply %h with no request outstanding", ring_replies[0].word[0]));
      ring_replies.delete();
    end
    request = ring_header(write, target, addr);
    if (now)
      ring_frame_now(request, data[31:16], data[15:0], first_edge);
    else
      ring_frame(request, data[31:16], data[15:0], first_edge);
    ring_wait_reply(RING_TIMEOUT, got, reply);
    if (got) begin
      ring_check_shape(request, reply, $sformatf("%s target %0d addr %0d", write ? "write" : "read", target, addr));
      ring_latency = int'(reply.first_edge + 2 - first_edge);
    end
  endtask

  function automatic void model_register_write(int target, int addr, logic [31:0] data);
    if (target == 8 && addr < 8) begin
      bound[addr]    = data[16];
      contract[addr] = data[15:0];
    end
    if (target < 8) begin
      case (addr)
        0: enabled[target]    = data[0];
        1: base_price[target] = data;
        2: next_seq[2 * target]     = data & SEQ_MASK;
        3: next_seq[2 * target + 1] = data & SEQ_MASK;
        default: ;
      endcase
    end
  endfunction

  task automatic ring_write(int target, int addr, logic [31:0] data, bit now = 1'b0);
    bit     got;
    frame_t reply;
    ring_access(1'b1, target, addr, data, now, got, reply);
    if (!got)
      fail($sformatf("no reply to write target %0d addr %0d", target, addr));
    else if (reply.word[0][14] || reply.word[0][4])
      fail($sformatf("write target %0d addr %0d: reply %h has error or overrun set", target, addr, reply.word[0]));
    else begin
      if (reply.word[1] != data[31:16])
        fail($sformatf("write target %0d addr %0d: reply word 1 %h, expected %h", target, addr, reply.word[1], data[31:16]));
      model_register_write(target, addr, data);
    end
  endtask

  task automatic ring_read(int target, int addr, output logic [31:0] data, input bit now = 1'b0);
    bit     got;
    frame_t reply;
    ring_access(1'b0, target, addr, 32'($urandom), now, got, reply);
    data = 'x;
    if (!got)
      fail($sformatf("no reply to read target %0d addr %0d", target, addr));
    else if (reply.word[0][14] || reply.word[0][4])
      fail($sformatf("read target %0d addr %0d: reply %h has error or overrun set", target, addr, reply.word[0]));
    else
      data = {reply.word[1], reply.word[2]};
  endtask

  task automatic expect_register(int target, int addr, logic [31:0] want, string what);
    logic [31:0] data;
    ring_read(target, addr, data);
    if (data !== want)
      fail($sformatf("%s: target %0d addr %0d reads %h, expected %h", what, target, addr, data, want));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic wait_lanes_ready();
    logic [31:0] data;
    int          polls;
    for (polls = 0; polls < 60; polls++) begin
      ring_read(8, 8, data);
      if (data === 32'h0000_00ff)
        break;
      if (data !== 'x && data[31:8] != 0)
        fail($sformatf("lanes ready reads %h, only bits 7:0 are defined", data));
    end
    if (polls == 60)
      fail("lanes never reported ready");
    for (int i = 0; i < 50 && !core_ready_seen; i++)
      core_tick();
    if (!core_ready_seen)
      fail("cmd_ready did not rise after the lanes reported ready");
  endtask

  task automatic power_on();
    model_reset();
    #150.0;
    feed_reset_release();
    #3.3;
    ring_reset_release();
    #1.7;
    core_reset_release();
  endtask

  function automatic void plan_lanes(bit with_bases);
    for (int k = 0; k < 8; k++) begin
      plan_contract[k] = 16'h1000 + 16'(k * 613) + 16'($urandom % 97);
      plan_base[k]     = with_bases ? 32'd1_000_000 + ($urandom % 2000) * 32'd1_000_000 + k : 0;
    end
  endfunction

  task automatic configure(bit [7:0] lanes);
    for (int k = 0; k < 8; k++)
      if (lanes[k]) begin
        ring_write(8, k, {15'd0, 1'b1, plan_contract[k]});
        ring_write(k, 0, 32'd1);
        if (plan_base[k] != 0)
          ring_write(k, 1, plan_base[k]);
      end
  endtask

  task automatic bring_up(bit [7:0] lanes, bit with_bases);
    plan_lanes(with_bases);
    power_on();
    wait_lanes_ready();
    configure(lanes);
  endtask

  // counters of one lane against the model
  task automatic check_lane_counters(int lane);
    expect_register(lane, 6, lane_cmds[lane],     "commands counter");
    expect_register(lane, 7, lane_live[lane],     "releases counter");
    expect_register(lane, 8, lane_drops[lane],    "drop notices counter");
    expect_register(lane, 9, lane_refusals[lane], "refusals counter");
  endtask

  task automatic check_occupancy(int lane);
    logic [31:0] data;
    int          live;
    for (int side = 0; side < 2; side++) begin
      live = 0;
      foreach (resting[2 * lane + side][i])
        if (resting[2 * lane + side][i].gen[3:0] == generation[2 * lane + side][resting[2 * lane + side][i].hndl])
          live++;
      ring_read(lane, 4 + side, data);
      if (data < live || data > resting[2 * lane + side].size())
        fail($sformatf("lane %0d side %0d occupancy %0d, expected %0d to %0d",
                       lane, side, data, live, resting[2 * lane + side].size()));
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  localparam int unsigned LOW_ZONE  = 300_000;
  localparam int unsigned HIGH_ZONE = 600_000;
  localparam int unsigned ZONE      = 100_000;

  task automatic test_workload();
    int     window;
    int     lane;
    int     side;
    int     accepted;
    int     cycles;
    int     late_accepted;
    int     late_cycles;
    int     window_cycles;
    int     target;
    int     elane;
    int     hndl;
    real    mops;

    window_cycles = 256;
    void'($value$plusargs("window=%d", window_cycles));
    bring_up(8'hff, 1'b1);
    feed_valid_pct = 90;
    feed_ready_pct = 90;
    rel_ready_pct  = 95;

    // resting orders on both sides of every lane
    for (int i = 0; i < 16 * 12; i++) begin
      lane = i % 8;
      side = (i / 8) % 2;
      send_cmd(make_cmd(1, side, plan_contract[lane], i % 2048,
                        plan_base[lane] + (side == 0 ? HIGH_ZONE : LOW_ZONE) + $urandom % ZONE));
    end

    // one side of one lane offered every cycle, events elsewhere
    accepted      = 0;
    cycles        = 0;
    late_accepted = 0;
    late_cycles   = 0;
    core_align();
    for (window = 0; window < 16; window++) begin
      lane = window / 2;
      side = window % 2;
      for (int i = 0; i < window_cycles; i++) begin
        if (cmd_valid && cmd_taken)
          accepted++;
        // The sustained rate leaves out each window's first quarter, in
        // which the newly offered side's empty queue takes a command a cycle
        if (i >= window_cycles / 4) begin
          late_cycles++;
          if (cmd_valid && cmd_taken)
            late_accepted++;
        end
        if (!cmd_valid || cmd_taken) begin
          hndl = $urandom % 2048;
          if (($urandom % 8) == 0 && cancel_allowed(2 * lane + side, hndl))
            cmd_data = make_cmd(2, side, plan_contract[lane], hndl, $urandom);
          else
            cmd_data = make_cmd(1, side, plan_contract[lane], hndl,
                                plan_base[lane] + (side == 0 ? HIGH_ZONE : LOW_ZONE) + $urandom % ZONE);
          cmd_valid = 1'b1;
        end
        evt_valid = ($urandom % 3) == 0;
        if (evt_valid) begin
          elane = $urandom % 8;
          if (elane == lane)
            target = side == 0 ? 1 : 0;
          else
            target = $urandom % 2;
          evt_data = make_evt(plan_contract[elane],
                              plan_base[elane] + (target == 0 ? HIGH_ZONE + $urandom % ZONE
                                                              : LOW_ZONE + ZONE / 2 + $urandom % (ZONE / 2)));
        end
        core_tick();
        cycles++;
      end
    end
    if (cmd_valid && cmd_taken)
      accepted++;
    cmd_valid = 1'b0;
    evt_valid = 1'b0;

    mops = accepted / (cycles * core_ns) * 1000.0;
    note($sformatf("%0d commands accepted for the offered side in %0d cycles", accepted, cycles));
    $display("FIGURE side_mops %0.1f", mops);
    note($sformatf("sustained side_mops %0.1f: %0d commands accepted in the last %0d of each window's %0d cycles, %0d cycles in all",
                   late_accepted / (late_cycles * core_ns) * 1000.0, late_accepted,
                   window_cycles - window_cycles / 4, window_cycles, late_cycles));

    drain();
    stream_drain();
    expect_register(8, 9, discarded_cmds, "discarded commands");
    expect_register(8, 10, discarded_evts, "discarded events");
    check_lane_counters(3);
    note($sformatf("%0d releases checked, %0d stream beats", released_total, beats_out));
  endtask

  // ==========================================================================
  // Test: routing to all lanes
  // ==========================================================================

  task automatic test_routing();
    bring_up(8'hff, 1'b1);
    feed_valid_pct     = 30;
    feed_ready_pct     = 80;
    rel_ready_pct      = 70;
    traffic_cmd_pct    = 70;
    traffic_evt_pct    = 30;
    traffic_cancel_pct = 20;
    traffic_band_pct   = 4;
    traffic_far_pct    = 3;
    traffic_span       = 3000;
    traffic_pool       = 24;
    traffic(3000);
    drain();
    for (int k = 0; k < 8; k++)
      if (lane_live[k] == 0 || lane_cmds[k] == 0)
        fail($sformatf("lane %0d got no traffic", k));
    check_lane_counters(0);
    check_lane_counters(7);
    check_occupancy(5);
    expect_register(8, 9, 0, "discarded commands");
    expect_register(8, 10, 0, "discarded events");
    stream_drain();
    note($sformatf("%0d releases checked", released_total));
  endtask

  // ==========================================================================
  // Test: ordering of commands and events
  // ==========================================================================

  int right_after_count = 0;

  function automatic logic [95:0] filler(int lane, int side);
    return make_cmd(1, side, plan_contract[lane], 1000 + $urandom % 500,
                    plan_base[lane] + (side == 0 ? 900_000 : 5));
  endfunction

  // offer fillers every cycle until count are taken; fillers never trigger
  task automatic back_up(int lane, int side, int count);
    int taken;
    core_align();
    taken     = 0;
    cmd_data  = filler(lane, side);
    cmd_valid = 1'b1;
    while (taken < count) begin
      core_tick();
      if (cmd_taken) begin
        taken++;
        cmd_data = filler(lane, side);
      end
    end
    cmd_valid = 1'b0;
  endtask

  // key command and event placed relative to each other on a backed-up queue
  //   when -1: event one cycle before the command is offered
  //   when  0: event in the cycle the command is taken
  //   when  1: event in the cycle right after the command is taken
  //   when  2: event in a cycle the command is offered with cmd_ready low
  task automatic ordered_case(int lane, int side, logic [95:0] key, int event_offset, int when);
    logic [63:0] event_data;
    event_data = make_evt(plan_contract[lane], plan_base[lane] + event_offset);
    back_up(lane, side, 16);
    case (when)
      -1: begin
        evt_data  = event_data;
        evt_valid = 1'b1;
        core_tick();
        evt_valid = 1'b0;
        send_cmd(key);
      end
      0, 1: begin
        while (!cmd_ready)
          core_tick();
        cmd_data  = key;
        cmd_valid = 1'b1;
        evt_data  = event_data;
        evt_valid = when == 0;
        core_tick();
        if (!cmd_taken)
          fail("key command not taken with cmd_ready high");
        cmd_valid = 1'b0;
        evt_valid = 1'b0;
        if (when == 1) begin
          if (ready_low_edge < core_edge - 8)
            fail("queue was not backed up for the ordering case");
          right_after_count++;
          evt_valid = 1'b1;
          core_tick();
          evt_valid = 1'b0;
        end
      end
      default: begin
        while (cmd_ready) begin
          cmd_data  = filler(lane, side);
          cmd_valid = 1'b1;
          core_tick();
          cmd_valid = 1'b0;
        end
        cmd_data  = key;
        cmd_valid = 1'b1;
        evt_data  = event_data;
        evt_valid = 1'b1;
        core_tick();
        evt_valid = 1'b0;
        if (cmd_taken)
          fail("key command taken with cmd_ready low");
        while (!cmd_taken)
          core_tick();
        cmd_valid = 1'b0;
      end
    endcase
    core_tick(30);
  endtask

  task automatic ordering_cases(int lane, int side);
    int near;
    int far;
    int step;
    // rise triggers cross upward, fall triggers downward
    step = side == 0 ? 1 : -1;
    near = side == 0 ? 1000 : 9000;
    far  = side == 0 ? 8000 : 2000;

    // insert taken with a crossing event: same cycle, one cycle after, before
    for (int when = -1; when <= 2; when++) begin
      ordered_case(lane, side, make_cmd(1, side, plan_contract[lane], 10 + when, plan_base[lane] + near + 50 * step * when),
                   near + 50 * step * when + 20 * step, when);
    end

    // cancel of a resting order against a crossing event
    for (int when = -1; when <= 2; when++) begin
      insert(lane, side, 20 + when, near + 400 * step);
      core_tick(20);
      ordered_case(lane, side, make_cmd(2, side, plan_contract[lane], 20 + when, $urandom), far, when);
    end

    // insert after an event that would have crossed it
    ordered_case(lane, side, make_cmd(1, side, plan_contract[lane], 30, plan_base[lane] + near), near + 10 * step, -1);
    event_at(lane, far);
    core_tick(30);
  endtask

  // trigger latency at the top on idle lanes
  task automatic latency_case(int lane, int side);
    longint start;
    int     offset;
    offset = side == 0 ? 70_000 : 200;
    insert(lane, side, 77, offset);
    core_tick(30);
    event_at(lane, offset);
    start = evt_taken_edge;
    for (int i = 0; i < 40 && last_release_edge <= start; i++)
      core_tick();
    if (last_release_edge <= start)
      fail("no release for the latency case");
    else begin
      note($sformatf("lane %0d side %0d: first release %0d cycles after the event was taken",
                     lane, side, last_release_edge - start));
      if (last_release_edge - start > 11)
        fail($sformatf("trigger latency %0d cycles at the top, limit 11 (2 in, 6 in the lane, 3 merge)",
                       last_release_edge - start));
    end
    core_tick(20);
  endtask

  task automatic test_order();
    int pairs;
    bring_up(8'hff, 1'b1);
    rel_ready_pct = 100;

    latency_case(1, 0);
    latency_case(6, 1);
    ordering_cases(0, 0);
    ordering_cases(0, 1);
    ordering_cases(5, 1);
    ordering_cases(7, 0);
    drain();

    // dense random traffic on one lane, every price near every trigger
    traffic_lanes      = 8'b0000_0100;
    traffic_cmd_pct    = 100;
    traffic_evt_pct    = 50;
    traffic_cancel_pct = 25;
    traffic_band_pct   = 0;
    traffic_far_pct    = 2;
    traffic_span       = 60;
    traffic_pool       = 16;
    rel_ready_pct      = 80;
    pairs              = 0;
    for (int i = 0; i < 1500; i++) begin
      traffic(1);
      if (evt_taken && cmd_taken_edge == core_edge - 1 && ready_low_edge >= core_edge - 6)
        pairs++;
    end
    drain();
    note($sformatf("%0d directed right-after cases, %0d random events right after a taken command on a backed-up queue",
                   right_after_count, pairs));
    if (right_after_count < 8 || pairs < 30)
      fail("ordering cases did not occur often enough");
    check_lane_counters(2);

    full_sides();
  endtask

  // ==========================================================================
  // Full sides at one price, the scrub walk and the merge under load
  // ==========================================================================

  localparam int FILL_HANDLE = 100;
  localparam int RISE_FILL   = 200_000;
  localparam int FALL_FILL   = 300_000;
  localparam int SCRUB_LIMIT = 16_000;

  // Orders at one price arrive in key order, so order n of a filled side
  // rests at position n of the heap's depth-first order.
  function automatic int heap_level(int position);
    int level;
    int size;
    level = 0;
    size  = SIDE_SIZE;
    while (position != 0) begin
      size     = (size - 1) / 4;
      position = (position - 1) % size;
      level++;
    end
    return level;
  endfunction

  // Stale copies under live parents at every level: the leaves of the
  // first subtree of the root, the level-3 slots of the second, the level-2
  // slots and a third of the leaves of the third, and the last subtree's own
  // root with half of its leaves.
  function automatic bit fill_cancelled(int position);
    int level;
    if (position == 0)
      return 1'b0;
    level = heap_level(position);
    case ((position - 1) / ((SIDE_SIZE - 1) / 4))
      0:       return level == 4;
      1:       return level == 3;
      2:       return level == 2 || (level == 4 && position % 3 == 0);
      default: return level == 1 || (level == 4 && position % 2 == 1);
    endcase
  endfunction

  function automatic int stale_copies(int index);
    int count;
    count = 0;
    foreach (resting[index][i])
      if (resting[index][i].gen[3:0] != generation[index][resting[index][i].hndl])
        count++;
    return count;
  endfunction

  function automatic int all_stale_copies();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += stale_copies(i);
    return count;
  endfunction

  task automatic full_sides();
    int waited;
    int cancelled;

    // empty every heap
    rel_ready_pct = 100;
    for (int k = 0; k < 8; k++) begin
      event_at(k, BAND);
      event_at(k, -1);
    end
    drain();
    for (int i = 0; i < 16; i++)
      if (resting[i].size() != 0)
        fail($sformatf("lane %0d side %0d not empty before the fill", i / 2, i % 2));

    // every side to capacity, one price a side, sides interleaved
    for (int n = 0; n < SIDE_SIZE; n++)
      for (int i = 0; i < 16; i++)
        insert(i / 2, i % 2, FILL_HANDLE + n, i % 2 == 0 ? RISE_FILL : FALL_FILL);
    core_tick(40);
    for (int k = 0; k < 8; k++) begin
      expect_register(k, 4, SIDE_SIZE, "rise occupancy of a full side");
      expect_register(k, 5, SIDE_SIZE, "fall occupancy of a full side");
    end

    // full-side and band refusals
    for (int i = 0; i < 16; i++) begin
      insert(i / 2, i % 2, FILL_HANDLE + SIDE_SIZE, i % 2 == 0 ? RISE_FILL : FALL_FILL);
      insert(i / 2, i % 2, FILL_HANDLE + SIDE_SIZE + 1, BAND + 7);
    end
    drain();

    // stale copies under live parents, then an idle scrub must find them all
    cancelled = 0;
    for (int n = 0; n < SIDE_SIZE; n++)
      if (fill_cancelled(n)) begin
        cancelled++;
        for (int i = 0; i < 16; i++)
          cancel(i / 2, i % 2, FILL_HANDLE + n);
      end
    core_align();
    for (waited = 0; waited < SCRUB_LIMIT && (all_stale_copies() != 0 || pending_releases() != 0); waited++)
      core_tick();
    note($sformatf("%0d of %0d copies a side cancelled, scrubbed within %0d cycles", cancelled, SIDE_SIZE, waited));
    for (int i = 0; i < 16; i++)
      if (stale_copies(i) != 0)
        fail($sformatf("lane %0d side %0d: %0d stale copies not scrubbed within %0d idle cycles",
                       i / 2, i % 2, stale_copies(i), SCRUB_LIMIT));
    for (int k = 0; k < 8; k++) begin
      expect_register(k, 4, resting[2 * k].size(), "rise occupancy after the scrub");
      expect_register(k, 5, resting[2 * k + 1].size(), "fall occupancy after the scrub");
    end

    // both sides of every lane crossed at once
    for (int k = 0; k < 8; k++)
      event_at(k, (RISE_FILL + FALL_FILL) / 2);
    core_tick(40);
    merge_start();
    drain(20_000);
    merge_watch = 1'b0;
    note($sformatf("merge under load: longest wait of a backlogged lane %0d releases", merge_worst));
    if (merge_worst > MERGE_GAP)
      fail($sformatf("a backlogged lane waited %0d releases at the merge, limit %0d", merge_worst, MERGE_GAP));
    for (int k = 0; k < 8; k++)
      check_lane_counters(k);
  endtask

  // ==========================================================================
  // Test: unbound contracts and discard counters
  // ==========================================================================

  task automatic test_discard();
    logic [15:0] stray;
    int          prior;
    plan_lanes(1'b1);
    plan_contract[7] = plan_contract[6];
    power_on();
    wait_lanes_ready();

    // lane 4 entry not valid, lane 5 bound but disabled, lanes 6 and 7 share one contract
    configure(8'hff);
    ring_write(8, 4, {15'd0, 1'b0, plan_contract[4]});
    ring_write(5, 0, 0);

    traffic_lanes      = 8'b1111_1111;
    traffic_cmd_pct    = 60;
    traffic_evt_pct    = 40;
    traffic_bad_pct    = 8;
    traffic_cancel_pct = 15;
    traffic_span       = 1000;
    rel_ready_pct      = 85;
    core_align();
    for (int i = 0; i < 1200; i++) begin
      // stray contracts between regular traffic
      if (($urandom % 10) == 0) begin
        do
          stray = $urandom;
        while (find_lane(stray) >= 0 || stray == plan_contract[4]);
        if (($urandom % 2) == 0 && (!cmd_valid || cmd_taken)) begin
          cmd_data  = make_cmd(1 + $urandom % 2, $urandom % 2, stray, $urandom % 2048, $urandom);
          cmd_valid = 1'b1;
          evt_valid = 1'b0;
          core_tick();
        end
        else begin
          evt_data  = make_evt(stray, $urandom);
          evt_valid = 1'b1;
          if (cmd_valid && cmd_taken)
            cmd_valid = 1'b0;
          core_tick();
          evt_valid = 1'b0;
        end
      end
      else
        traffic(1);
    end
    traffic_halt();
    drain();
    if (discarded_cmds < 50 || discarded_evts < 20)
      fail("too few discards offered");
    expect_register(8, 9, discarded_cmds, "discarded commands");
    expect_register(8, 10, discarded_evts, "discarded events");
    if (lane_live[7] != 0 || lane_cmds[7] != 0 || lane_live[6] == 0)
      fail("shared contract not served by the lower lane only");
    check_lane_counters(6);
    check_lane_counters(7);
    expect_register(5, 4, 0, "disabled lane rise occupancy");
    expect_register(5, 5, 0, "disabled lane fall occupancy");
    expect_register(5, 6, 0, "disabled lane commands");

    // enabling lane 5 finds nothing stored; lane 4 becomes reachable
    ring_write(5, 0, 1);
    ring_write(8, 4, {15'd0, 1'b1, plan_contract[4]});
    ring_write(8, 7, {15'd0, 1'b1, plan_contract[7] ^ 16'h8000});
    plan_contract[7] = plan_contract[7] ^ 16'h8000;
    event_at(5, 0);
    event_at(5, 900_000);
    core_tick(40);
    traffic_bad_pct = 0;
    prior           = discarded_cmds;
    traffic(800);
    drain();
    if (lane_live[4] == 0 || lane_live[5] == 0 || lane_live[7] == 0)
      fail($sformatf("rebound or enabled lanes got no releases: lane 4 %0d, lane 5 %0d, lane 7 %0d",
                     lane_live[4], lane_live[5], lane_live[7]));
    if (discarded_cmds != prior)
      fail("discards counted for bound lanes");
    expect_register(8, 9, discarded_cmds, "discarded commands");
    expect_register(8, 10, discarded_evts, "discarded events");
  endtask

  // ==========================================================================
  // Test: release back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    int low_before;
    int releases;
    bring_up(8'hff, 1'b0);

    // resting orders on both sides of every lane
    for (int i = 0; i < 16 * 30; i++)
      insert(i % 8, (i / 8) % 2, i % 64, 1000 + $urandom % 1000);
    core_tick(20);

    // every lane crossed with rel_ready held low, commands still offered
    rel_ready_pct = 0;
    low_before    = ready_low_cycles;
    for (int k = 0; k < 8; k++) begin
      event_at(k, 1500);
      event_at(k, 1500);
    end
    traffic_cmd_pct    = 100;
    traffic_evt_pct    = 10;
    traffic_cancel_pct = 10;
    traffic_span       = 3000;
    traffic_pool       = 64;
    traffic_band_pct   = 2;
    traffic(300);
    if (ready_low_cycles - low_before < 100)
      fail("cmd_ready did not fall while releases were held");

    // random back-pressure, then full drain
    releases = released_total;
    for (int pct = 20; pct <= 100; pct += 40) begin
      rel_ready_pct = pct;
      traffic(500);
    end
    for (int k = 0; k < 8; k++) begin
      event_at(k, 0);
      event_at(k, 1_000_000);
    end
    rel_ready_pct = 50;
    core_tick(400);
    drain();
    note($sformatf("%0d releases under back-pressure", released_total - releases));
    for (int k = 0; k < 8; k++)
      if (lane_live[k] + lane_drops[k] < 20)
        fail($sformatf("lane %0d gave few releases", k));
    check_lane_counters(4);

    for (int k = 0; k < 8; k++) begin
      stalled_side(k, 0);
      stalled_side(k, 1);
    end
    check_lane_counters(3);
  endtask

  // A side stalled on release credits is offered commands in every cycle.
  // Its queue must fill without losing one, which the error register and
  // the release sequence numbers show.
  task automatic stalled_side(int lane, int side);
    int taken;
    int low_before;
    int far;
    far = side == 0 ? 60_000 : 10;

    for (int i = 0; i < 40; i++)
      insert(lane, side, 300 + i, 1000 + i);
    core_tick(20);
    rel_ready_pct = 0;
    event_at(lane, side == 0 ? 1040 : 1000);
    core_tick(40);

    low_before = ready_low_cycles;
    taken      = 0;
    core_align();
    cmd_data  = make_cmd(1, side, plan_contract[lane], 400, plan_base[lane] + far);
    cmd_valid = 1'b1;
    for (int i = 0; i < 48; i++) begin
      core_tick();
      if (cmd_taken) begin
        taken++;
        cmd_data = make_cmd(1, side, plan_contract[lane], 400 + taken,
                            plan_base[lane] + far + (side == 0 ? -taken : taken));
      end
    end
    cmd_valid = 1'b0;
    if (taken < 4 || ready_low_cycles - low_before < 20)
      fail($sformatf("lane %0d side %0d: stalled side took %0d commands, cmd_ready low for %0d cycles",
                     lane, side, taken, ready_low_cycles - low_before));

    rel_ready_pct = 100;
    drain();
    expect_register(lane, 10, 0, $sformatf("lane %0d command overflow after a stalled side", lane));
    event_at(lane, side == 0 ? far : 0);
    drain();
  endtask

  // ==========================================================================
  // Test: neighbour stream
  // ==========================================================================

  task automatic test_stream();
    int in_start;
    int out_start;
    bring_up(8'b0000_0011, 1'b0);

    // full rate, no back-pressure: two cycles, one beat a cycle
    feed_ready_pct = 100;
    feed_valid_pct = 100;
    repeat (8) @(posedge feed_clk);
    feed_exact = 1'b1;
    in_start   = beats_in;
    out_start  = beats_out;
    repeat (400) @(posedge feed_clk);
    #0.2;
    if (beats_in - in_start != 400 || beats_out - out_start != 400)
      fail($sformatf("stream took %0d and gave %0d beats in 400 cycles", beats_in - in_start, beats_out - out_start));

    // gaps on the input
    feed_valid_pct = 50;
    repeat (300) @(posedge feed_clk);
    feed_exact = 1'b0;

    // random back-pressure
    feed_valid_pct = 85;
    feed_ready_pct = 50;
    repeat (600) @(posedge feed_clk);
    feed_ready_pct = 10;
    repeat (200) @(posedge feed_clk);

    // stream reset alone mid-stream, core traffic and ring running
    traffic_lanes   = 8'b0000_0011;
    traffic_cmd_pct = 40;
    traffic_evt_pct = 30;
    for (int round = 0; round < 6; round++) begin
      feed_valid_pct = 100;
      feed_ready_pct = round % 2 == 0 ? 100 : 60;
      fork
        traffic(200);
        begin
          repeat (60 + $urandom % 40) @(posedge feed_clk);
          #($urandom % 1000 / 1000.0);
          pulse_feed_reset(FEED_RST_NS);
        end
        begin
          if (round == 0)
            expect_register(8, 0, {15'd0, 1'b1, plan_contract[0]}, "binding during stream reset");
        end
      join
    end
    feed_ready_pct = 100;
    repeat (20) @(posedge feed_clk);
    stream_drain();
    drain();
    note($sformatf("%0d beats in, %0d out, %0d lost to stream resets", beats_in, beats_out, beats_lost));
    if (beats_lost > 6 * 8)
      fail("more beats lost than the slices can hold");
  endtask

  // ==========================================================================
  // Test: ring registers
  // ==========================================================================

  task automatic test_ring();
    logic [31:0] data;
    logic [15:0] request;
    longint      first_edge;
    bit          got;
    frame_t      reply;
    frame_t      second;
    int          overruns;
    bring_up(8'hff, 1'b0);

    // top registers
    for (int k = 0; k < 8; k++)
      expect_register(8, k, {15'd0, 1'b1, plan_contract[k]}, "binding");
    ring_write(8, 2, 32'h0001_5a5a);
    expect_register(8, 2, 32'h0001_5a5a, "binding write");
    ring_write(8, 2, {15'd0, 1'b1, plan_contract[2]});
    ring_write(8, 8, 32'h0000_0000);
    ring_write(8, 9, 32'h1234_5678);
    ring_write(8, 10, 32'hffff_ffff);
    expect_register(8, 8, 32'h0000_00ff, "lanes ready after a write");
    expect_register(8, 9, 0, "discarded commands after a write");
    expect_register(8, 10, 0, "discarded events after a write");

    // lane registers
    for (int k = 0; k < 8; k++) begin
      ring_write(k, 1, 32'hc000_0000 + k * 32'h0101_0101);
      expect_register(k, 1, 32'hc000_0000 + k * 32'h0101_0101, "base price");
      expect_register(k, 0, 1, "control");
      expect_register(k, 11, 1, "status");
      ring_write(k, 1, 0);
    end
    ring_write(3, 2, 32'h00ab_cdef);
    expect_register(3, 2, 32'h00ab_cdef, "rise sequence");
    ring_write(3, 3, 32'h0012_3456);
    expect_register(3, 3, 32'h0012_3456, "fall sequence");
    for (int addr = 4; addr < 32; addr++)
      if (addr != 10 && addr != 11)
        ring_write(6, addr, 32'hdead_beef);
    for (int addr = 4; addr < 32; addr++)
      if (addr != 11)
        expect_register(6, addr, 0, "read-only or unlisted lane register");
    ring_write(6, 11, 0);
    expect_register(6, 11, 1, "status after a write");
    ring_write(6, 10, 1);
    expect_register(6, 10, 0, "errors after clearing");

    // error replies above target 8
    for (int target = 9; target < 16; target++) begin
      ring_access(target % 2, target, target, 32'h1111_2222, 1'b0, got, reply);
      if (!got)
        fail($sformatf("no reply for target %0d", target));
      else if (!reply.word[0][14])
        fail($sformatf("target %0d: error bit clear", target));
    end
    expect_register(8, 8, 32'h0000_00ff, "lanes ready after error replies");

    // overrun: a second request before the reply is discarded
    ring_write(4, 1, 32'h0000_1111);
    request = ring_header(1'b1, 4, 1);
    ring_frame(request, 16'h0000, 16'h2222, first_edge);
    ring_frame(ring_header(1'b1, 4, 1), 16'h0000, 16'h3333, first_edge);
    ring_wait_reply(RING_TIMEOUT, got, reply);
    if (!got)
      fail("no reply to the request ahead of the overrun");
    else begin
      ring_check_shape(request, reply, "overrun first");
      overruns = reply.word[0][4];
      if (reply.word[0][14])
        fail("error set on the request ahead of the overrun");
    end
    repeat (20) @(posedge ring_clk);
    if (ring_replies.size() != 0)
      fail("reply given to a discarded request");
    ring_replies.delete();
    ring_access(1'b0, 4, 1, 0, 1'b0, got, second);
    if (!got)
      fail("no reply after the overrun");
    else begin
      overruns += second.word[0][4];
      if ({second.word[1], second.word[2]} != 32'h0000_2222)
        fail($sformatf("discarded request applied: base price %h", {second.word[1], second.word[2]}));
    end
    if (overruns != 1)
      fail($sformatf("overrun flag seen in %0d replies, expected exactly one", overruns));
    expect_register(4, 1, 32'h0000_2222, "base price after the overrun");
    ring_write(4, 1, 0);

    // sequence registers drive the release sequence, across the 24-bit wrap
    ring_write(3, 2, 32'h00ff_fffe);
    ring_write(3, 3, 32'h007f_fffe);
    for (int i = 0; i < 4; i++) begin
      insert(3, 0, 40 + i, 500);
      insert(3, 1, 50 + i, 700);
    end
    insert(3, 0, 44, 499);
    cancel(3, 0, 41);
    cancel(3, 1, 52);
    insert(3, 0, 45, BAND + 5);
    core_tick(30);
    check_occupancy(3);
    event_at(3, 600);
    drain();
    expect_register(3, 2, 32'h0000_0003, "rise sequence after inserts");
    expect_register(3, 3, 32'h0080_0002, "fall sequence after inserts");
    check_lane_counters(3);
    check_occupancy(3);
    expect_register(3, 4, 0, "rise occupancy");
    expect_register(3, 5, 0, "fall occupancy");

    // Every sequence bit of every lane is set both ways and read back from
    // the register and from the releases. Bits above 23 are not stored.
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int k = 0; k < 8; k++) begin
        ring_write(k, 2, pattern == 0 ? 32'hff55_5555 : 32'h00aa_aaaa);
        ring_write(k, 3, pattern == 0 ? 32'h00aa_aaaa : 32'hff55_5555);
        expect_register(k, 2, next_seq[2 * k], "rise sequence pattern");
        expect_register(k, 3, next_seq[2 * k + 1], "fall sequence pattern");
        insert(k, 0, 90, 300);
        insert(k, 1, 91, 300);
      end
      for (int k = 0; k < 8; k++)
        event_at(k, 300);
      drain();
    end
    expect_register(2, 2, next_seq[4], "rise sequence after the patterns");
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    bit     got;
    frame_t reply;
    int     beats;
    int     loss;
    int     stale_lane;
    bring_up(8'hff, 1'b1);

    // Before the first reset, one handle in every row of both generation
    // tables of one lane is cancelled, at each nibble position in turn, so
    // that every row holds a generation other than 0 when the reset comes.
    stale_lane = $urandom % 8;
    for (int row = 0; row < 256; row++)
      for (int side = 0; side < 2; side++)
        cancel(stale_lane, side, 8 * row + row % 8);

    feed_valid_pct  = 80;
    feed_ready_pct  = 80;
    rel_ready_pct   = 70;
    traffic_cmd_pct = 80;
    traffic_evt_pct = 40;
    traffic_span    = 2000;

    for (int round = 0; round < 2; round++) begin
      traffic(400 + $urandom % 200);
      loss = beats_lost;

      // reset at a random phase; events and a held command keep coming
      #($urandom % 1000 / 1000.0);
      core_reset_assert();
      fork
        begin
          beats = beats_out;
          #(CORE_RST_NS);
          core_reset_release();
          if (beats_out - beats < 30)
            fail("stream stopped during core reset");
        end
        begin
          for (int i = 0; i < 85; i++) begin
            evt_valid = 1'b1;
            evt_data  = random_evt();
            cmd_valid = 1'b1;
            cmd_data  = make_cmd(1, 0, plan_contract[0], 1, plan_base[0] + 10);
            core_tick();
          end
          evt_valid = 1'b0;
          for (int i = 0; i < 1000 && !cmd_taken; i++)
            core_tick();
          cmd_valid = 1'b0;
          if (cmd_taken_edge < core_rise_edge + CLEAR_CYCLES)
            fail("held command not taken after the lanes cleared");
        end
        begin
          // access arriving in the reset gets an error reply
          repeat (2) @(posedge ring_clk);
          ring_access(1'b1, 8, 1, 32'h0001_7777, 1'b0, got, reply);
          if (!got)
            fail("no reply to a ring access during core reset");
          else if (!reply.word[0][14])
            fail("ring access during core reset: error bit clear");

          // access in the first ring cycle after the reset ends
          wait (core_rst_n);
          #0.5;
          ring_access(1'b0, 8, 1, 0, 1'b1, got, reply);
          if (!got)
            fail("no reply to the first access after core reset");
          else if (!reply.word[0][14] && {reply.word[1], reply.word[2]} != 0)
            fail($sformatf("binding not cleared by core reset: %h", {reply.word[1], reply.word[2]}));
        end
      join

      // everything cleared; the held command landed unbound
      wait_lanes_ready();
      for (int k = 0; k < 8; k++)
        expect_register(8, k, 0, "binding after core reset");
      expect_register(8, 9, 1, "discarded commands after core reset");
      expect_register(8, 10, 0, "discarded events after core reset");
      expect_register(2, 0, 0, "control after core reset");
      expect_register(2, 1, 0, "base price after core reset");
      expect_register(2, 6, 0, "commands after core reset");
      expect_register(2, 4, 0, "occupancy after core reset");

      // no stale watermark: an order rests until an event after the reset crosses it
      configure(8'hff);
      insert(1, 0, 5, 100);
      insert(1, 1, 6, 1900);
      core_tick(60);
      if (pending_releases() != 0 || lane_live[1] != 0)
        fail("order released by an event from before the core reset");

      // the reset clears every generation to 0: each handle cancelled before
      // it is released live with generation 0
      if (round == 0) begin
        for (int row = 0; row < 256; row++)
          for (int side = 0; side < 2; side++)
            insert(stale_lane, side, 8 * row + row % 8, 1000 + row);
        event_at(stale_lane, 2000);
        event_at(stale_lane, 0);
      end
      event_at(1, 2000);
      event_at(1, 0);
      drain();
      if (loss != beats_lost)
        fail("stream beats lost during a core reset");
    end
    traffic(500);
    drain();
    stream_drain();
  endtask

  // ==========================================================================
  // Test: ring reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_ring();
    logic [31:0] data;
    longint      first_edge;
    int          releases;
    int          loss;
    bring_up(8'hff, 1'b1);
    feed_valid_pct  = 80;
    feed_ready_pct  = 80;
    rel_ready_pct   = 80;
    traffic_cmd_pct = 70;
    traffic_evt_pct = 30;

    for (int round = 0; round < 4; round++) begin
      // odd and even access counts before the reset
      for (int i = 0; i <= round % 2; i++)
        ring_read(8, 0, data);

      // A replayed last access would rewind this sequence counter under live
      // inserts, which the scoreboard sees in the release sequence numbers.
      ring_write(6, 2, 32'h0010_0000 * (round + 1));
      releases = released_total;
      loss     = beats_lost;
      fork
        traffic(900);
        begin
          repeat (10) @(posedge ring_clk);
          fork
            // rounds 2 and 3 catch a harmless write in flight
            begin
              if (round >= 2)
                ring_frame(ring_header(1'b1, 7, 1), plan_base[7][31:16], plan_base[7][15:0], first_edge);
            end
            begin
              repeat (round >= 2 ? round : 1) @(posedge ring_clk);
              #3.0;
              pulse_ring_reset(RING_RST_NS);
            end
          join
          ring_replies.delete();

          // access in the first ring cycle after the reset ends
          ring_reset_recovery();
          ring_read(8, 3, data, 1'b1);
          if (data !== {15'd0, 1'b1, plan_contract[3]})
            fail($sformatf("binding changed by ring reset: %h", data));
        end
      join
      if (released_total - releases < 50)
        fail("core traffic stalled during ring reset");
      if (loss != beats_lost)
        fail("stream beats lost during a ring reset");
      expect_register(7, 1, plan_base[7], "base price after ring reset");
      expect_register(7, 0, 1, "control after ring reset");
    end
    drain();
    stream_drain();
    check_lane_counters(2);
  endtask

  // ==========================================================================
  // Test: reset swept over the cycles of a ring transfer
  // ==========================================================================

  // transfer length in ring cycles, from the request's first word to the reply's last
  task automatic measure_transfer(output int cycles);
    ring_write(3, 1, 32'h0000_f000);
    cycles = ring_latency;
    note($sformatf("ring transfer takes %0d ring cycles", cycles));
    if (cycles < 6 || cycles > 100)
      fail("ring transfer length out of range");
  endtask

  task automatic test_sweep_core();
    int          span;
    logic [31:0] prior;
    logic [31:0] written;
    logic [31:0] data;
    longint      start;
    longint      first_edge;
    bit          got;
    frame_t      reply;
    bit          apply_ok;
    bring_up(8'h00, 1'b0);
    feed_valid_pct = 70;
    feed_ready_pct = 70;
    measure_transfer(span);

    for (int k = -2; k <= span + 1; k++) begin
      prior   = {8'ha1, 8'(k + 3), 16'h1111};
      written = {8'hb2, 8'(k + 3), 16'h2222};
      ring_write(3, 1, prior);
      if ((k & 1) != 0)
        expect_register(3, 1, prior, "base price before the sweep access");

      // request's first word at edge start, reset first seen low at edge start + k
      @(posedge ring_clk);
      #1.0;
      start = ring_edge + 3;
      fork
        begin
          while (ring_edge < start + k - 1)
            @(posedge ring_clk);
          #3.0;
          pulse_core_reset(CORE_RST_NS);
        end
        begin
          @(posedge ring_clk);
          #1.0;
          @(posedge ring_clk);
          #1.0;
          ring_frame_now(ring_header(1'b1, 3, 1), written[31:16], written[15:0], first_edge);
          ring_wait_reply(RING_TIMEOUT + 20, got, reply);
        end
      join
      if (first_edge != start)
        fail("sweep timing broken");
      if (!got)
        ring_wait_reply(RING_TIMEOUT, got, reply);
      if (!got)
        fail($sformatf("reset at cycle %0d: no reply to the access", k));
      else begin
        ring_check_shape(ring_header(1'b1, 3, 1), reply, $sformatf("reset at cycle %0d", k));
        if (!reply.word[0][14] && reply.word[1] != written[31:16])
          fail($sformatf("reset at cycle %0d: reply word 1 %h, expected %h", k, reply.word[1], written[31:16]));
        if (k <= 2 && !reply.word[0][14])
          fail($sformatf("reset at cycle %0d: access arriving in core reset got no error", k));
      end

      // first ring cycle after the reset, or after the reply
      if (core_rst_n !== 1'b1)
        wait (core_rst_n);
      #0.5;
      if (k % 2 == 0) begin
        ring_access(1'b0, 3, 1, 0, 1'b1, got, reply);
        if (!got)
          fail($sformatf("reset at cycle %0d: no reply to the first access after it", k));
        else if (!reply.word[0][14] && {reply.word[1], reply.word[2]} != 0)
          fail($sformatf("reset at cycle %0d: base price reads %h after core reset", k, {reply.word[1], reply.word[2]}));
        apply_ok = 1'b0;
      end
      else begin
        ring_access(1'b1, 3, 1, {8'hc3, 8'(k + 3), 16'h3333}, 1'b1, got, reply);
        apply_ok = got && !reply.word[0][14];
        if (apply_ok && reply.word[1] != {8'hc3, 8'(k + 3)})
          fail($sformatf("reset at cycle %0d: write reply word 1 %h belongs to another access", k, reply.word[1]));
        if (!got)
          fail($sformatf("reset at cycle %0d: no reply to the first access after it", k));
      end
      repeat (20) @(posedge ring_clk);
      expect_register(3, 1, apply_ok ? {8'hc3, 8'(k + 3), 16'h3333} : 32'h0, $sformatf("base price after reset at cycle %0d", k));
    end
    wait_lanes_ready();
    stream_drain();
    if (beats_lost != 0)
      fail("stream beats lost to core resets");
  endtask

  task automatic test_sweep_ring();
    int          span;
    logic [31:0] prior;
    logic [31:0] written;
    logic [31:0] data;
    longint      start;
    longint      first_edge;
    bit          got;
    bit          done;
    frame_t      reply;
    int          releases;
    bring_up(8'b1111_0111, 1'b1);
    feed_valid_pct  = 70;
    feed_ready_pct  = 70;
    rel_ready_pct   = 80;
    traffic_lanes   = 8'b1111_0111;
    traffic_cmd_pct = 40;
    traffic_evt_pct = 20;
    measure_transfer(span);
    traffic_stop = 1'b0;

    fork
      while (!traffic_stop)
        traffic(100);
    join_none

    for (int k = 0; k <= span + 1; k++) begin
      releases = released_total;
      prior    = {8'ha1, 8'(k), 16'h1111};
      written  = {8'hb2, 8'(k), 16'h2222};
      ring_write(3, 1, prior);
      if ((k & 1) != 0)
        expect_register(3, 1, prior, "base price before the sweep access");

      @(posedge ring_clk);
      #1.0;
      start = ring_edge + 3;
      got   = 1'b0;
      fork
        begin
          while (ring_edge < start + k - 1)
            @(posedge ring_clk);
          #3.0;
          pulse_ring_reset(RING_RST_NS);
        end
        begin
          @(posedge ring_clk);
          #1.0;
          @(posedge ring_clk);
          #1.0;
          ring_frame_now(ring_header(1'b1, 3, 1), written[31:16], written[15:0], first_edge);
          for (int i = 0; i < span + 4 && !got && !ring_reset_low; i++) begin
            if (ring_replies.size() != 0) begin
              reply = ring_replies.pop_front();
              got   = 1'b1;
            end
            else
              @(posedge ring_clk);
          end
        end
      join
      done = got;
      if (got && (reply.word[0][14] || reply.word[0][4]))
        fail($sformatf("ring reset at cycle %0d: reply %h has error or overrun set", k, reply.word[0]));
      else if (got && reply.word[1] != written[31:16])
        fail($sformatf("ring reset at cycle %0d: reply word 1 %h, expected %h", k, reply.word[1], written[31:16]));
      ring_replies.delete();

      // first ring cycle after the reset
      ring_reset_recovery();
      ring_read(3, 1, data, 1'b1);
      if (done ? data !== written : (data !== prior && data !== written))
        fail($sformatf("ring reset at cycle %0d: base price reads %h", k, data));
      ring_write(3, 1, {8'hc3, 8'(k), 16'h3333});
      expect_register(3, 1, {8'hc3, 8'(k), 16'h3333}, $sformatf("base price after ring reset at cycle %0d", k));
      expect_register(5, 1, plan_base[5], $sformatf("lane 5 base price after ring reset at cycle %0d", k));
      if (released_total == releases)
        fail($sformatf("ring reset at cycle %0d: no releases meanwhile", k));
    end
    traffic_stop = 1'b1;
    core_tick(120);
    drain();
    expect_register(5, 1, plan_base[5], "base price after the ring sweep");
    check_lane_counters(1);
    stream_drain();
  endtask

  // ==========================================================================
  // Test: core and ring resets together from a random state
  // ==========================================================================

  task automatic test_reset_both();
    bit          got;
    frame_t      reply;
    longint      first_edge;
    int          loss;
    int          lane;
    bring_up(8'hff, 1'b1);
    feed_valid_pct = 80;
    feed_ready_pct = 80;

    for (int round = 0; round < 3; round++) begin
      rel_ready_pct      = 30 + $urandom % 70;
      traffic_cmd_pct    = 50 + $urandom % 50;
      traffic_evt_pct    = 10 + $urandom % 50;
      traffic_cancel_pct = 10 + $urandom % 20;
      loss               = beats_lost;
      lane               = $urandom % 8;
      traffic_stop       = 1'b0;
      fork
        traffic(100000);
      join_none
      core_tick(200 + $urandom % 600);

      // a harmless write in flight on the ring, caught at a random point
      fork
        ring_frame(ring_header(1'b1, lane, 1), plan_base[lane][31:16], plan_base[lane][15:0], first_edge);
      join_none
      repeat ($urandom % 14) @(posedge ring_clk);
      #($urandom % 10000 / 1000.0);
      traffic_stop = 1'b1;
      traffic_halt();
      pulse_both_resets(CORE_RST_NS);
      while (traffic_running || ring_sending)
        core_tick();
      ring_replies.delete();

      // access in the first ring cycle after both resets end
      ring_reset_recovery();
      ring_access(1'b0, 8, 1, 0, 1'b1, got, reply);
      if (!got)
        fail("no reply to the first access after both resets");
      else if (!reply.word[0][14] && {reply.word[1], reply.word[2]} != 0)
        fail("binding not cleared by both resets");
      wait_lanes_ready();
      expect_register(8, lane, 0, "binding after both resets");
      expect_register(8, 9, 0, "discarded commands after both resets");
      expect_register(8, 10, 0, "discarded events after both resets");
      expect_register(lane, 0, 0, "control after both resets");
      expect_register(lane, 1, 0, "base price after both resets");
      expect_register(lane, 2, 0, "rise sequence after both resets");
      expect_register(lane, 4, 0, "rise occupancy after both resets");
      expect_register(lane, 5, 0, "fall occupancy after both resets");
      expect_register(lane, 7, 0, "releases after both resets");
      if (loss != beats_lost)
        fail("stream beats lost to core and ring resets");

      // back to work
      configure(8'hff);
      rel_ready_pct = 80;
      traffic_stop  = 1'b0;
      traffic(600);
      drain();
    end
    check_lane_counters(0);
    stream_drain();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each test runs in its own process. Verilator inlines every timed task
  // into the process that calls it, and one process holding all twelve tests
  // compiled as a single function of about 10 MB in seven minutes.
  bit selected = 1'b0;

  task automatic end_test();
    if (pending_releases() != 0)
      fail($sformatf("%0d releases still expected at the end", pending_releases()));
    finish_run();
  endtask

  initial begin
    #0.01;
    void'($urandom(seed));
    note($sformatf("test %s seed %0d core period %0.3f ns", test, seed, core_ns));
    selected = 1'b1;
    case (test)
      "workload", "routing", "order", "discard", "backpressure", "stream", "ring",
      "reset_core", "reset_ring", "sweep_core", "sweep_ring", "reset_both": ;
      default: begin
        fail({"unknown test ", test});
        end_test();
      end
    endcase
  end

  initial begin
    wait (selected);
    if (test == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "routing") begin
      test_routing();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "order") begin
      test_order();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "discard") begin
      test_discard();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "stream") begin
      test_stream();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "ring") begin
      test_ring();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_core") begin
      test_reset_core();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_ring") begin
      test_reset_ring();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "sweep_core") begin
      test_sweep_core();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "sweep_ring") begin
      test_sweep_ring();
      end_test();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_both") begin
      test_reset_both();
      end_test();
    end
  end

endmodule
