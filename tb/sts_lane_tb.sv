// ----------------------------------------------------------------------------
// sts_lane_tb.sv : self-checking lane testbench with reference scoreboard
// ----------------------------------------------------------------------------

module sts_lane_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          CAPACITY     = 341;
  localparam int          HANDLES      = 2048;
  localparam int          SLOTS        = 2048;
  localparam longint      BAND         = 64'd1 << 20;
  localparam int          SEQ_WINDOW   = 1 << 23;
  localparam int          RING         = 8192;
  localparam int          STIM_DEPTH   = 8192;
  localparam int          EXP_DEPTH    = 8192;
  localparam int          MAX_ERRORS   = 10;
  localparam int          SYNC_LIMIT   = 150000;
  localparam int          RESET_NS     = 100;
  localparam int          CHAIN_WORDS  = 12;

  localparam logic [1:0]  OP_INSERT    = 2'd1;
  localparam logic [1:0]  OP_CANCEL    = 2'd2;

  localparam logic [1:0]  LIVE         = 2'd0;
  localparam logic [1:0]  DROP         = 2'd1;
  localparam logic [1:0]  REFUSED_FULL = 2'd2;
  localparam logic [1:0]  REFUSED_BAND = 2'd3;

  localparam logic [7:0]  K_END        = 8'h00;
  localparam logic [7:0]  K_CMD        = 8'h01;
  localparam logic [7:0]  K_EVT        = 8'h02;
  localparam logic [7:0]  K_WR         = 8'h03;
  localparam logic [7:0]  K_RD         = 8'h04;
  localparam logic [7:0]  K_READY      = 8'h05;
  localparam logic [7:0]  K_SYNC       = 8'h06;
  localparam logic [7:0]  K_IDLE       = 8'h07;
  localparam logic [7:0]  K_RESET      = 8'h08;
  localparam logic [7:0]  K_CHAIN      = 8'h09;
  localparam logic [7:0]  K_LABEL      = 8'h0A;

  localparam int          READY_LOW    = 0;
  localparam int          READY_HIGH   = 1;
  localparam int          READY_RANDOM = 2;
  localparam int          READY_SPARSE = 3;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [45:0] cmd_data;
  logic        evt_valid;
  logic [31:0] evt_price;
  logic        cfg_in_valid;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic        rel_valid;
  logic        rel_ready;
  logic [60:0] rel_data;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  sts_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .evt_valid     (evt_valid),
    .evt_price     (evt_price),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    core_clk = 1'b0;
    forever begin
      #(low_ns)  core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string       test_name;
  int unsigned seed;
  int unsigned rng;
  longint      cyc;
  longint      cycle_limit;
  int          errors;
  int          label;
  bit          judging;
  bit          in_reset;
  int          reset_ticks;
  int          ready_mode;
  logic [3:0]  ready_history;
  bit          unmodelled;
  bit          chain_open;
  int          chain_count;
  int          chain_expect;
  logic [15:0] chain_words [CHAIN_WORDS];
  longint      chain_sent  [CHAIN_WORDS];
  longint      chain_seen  [CHAIN_WORDS];
  logic [15:0] burst_head  [4];
  logic [31:0] burst_data  [4];
  bit          latency_armed;
  longint      latency_start;
  longint      latency_seen;
  longint      count_live;
  longint      count_drop;
  longint      count_refused;
  longint      count_commands;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return rand32() % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string describe(logic [60:0] data);
    string status;
    case (data[60:59])
      LIVE:         status = "live";
      DROP:         status = "drop";
      REFUSED_FULL: status = "full";
      default:      status = "band";
    endcase
    return $sformatf("%s side %0d handle %0d gen %0d offset %0d seq %06x",
                     status, data[58], data[57:47], data[46:43], data[42:23], data[22:0]);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d case %s label %0d: %s", cyc, test_name, label, message);
  endfunction

  // --------------------------------------------------------------------------
  // Reference scoreboard
  // --------------------------------------------------------------------------

  // Each command and event is applied completely, in acceptance order,
  // and each side keeps the releases it owes in order. A drop notice may
  // leave ahead of its place, because the scrub removes stale copies at
  // times the host cannot predict.

  bit          ref_enable;
  logic [31:0] ref_base;
  logic [23:0] ref_seq [2];
  longint      ref_arrival;
  int          ref_count [2];
  longint      ref_commands;
  logic [3:0]  ref_gen     [2][HANDLES];
  int          ref_cancels [2][HANDLES];

  bit          order_valid   [2][SLOTS];
  logic [10:0] order_handle  [2][SLOTS];
  logic [3:0]  order_gen     [2][SLOTS];
  logic [19:0] order_offset  [2][SLOTS];
  logic [23:0] order_seq     [2][SLOTS];
  longint      order_arrival [2][SLOTS];
  int          order_stamp   [2][SLOTS];
  int          order_next    [2];

  logic [60:0] expected_data    [2][RING];
  bit          expected_used    [2][RING];
  bit          expected_free    [2][RING];
  int          expected_stamp   [2][RING];
  int          expected_head    [2];
  int          expected_tail    [2];
  int          expected_pending [2];

  int          pop_list [SLOTS];

  function automatic void model_reset();
    ref_enable   = 1'b0;
    ref_base     = '0;
    ref_arrival  = 0;
    ref_commands = 0;
    for (int side = 0; side < 2; side++) begin
      ref_seq[side]          = '0;
      ref_count[side]        = 0;
      order_next[side]       = 0;
      expected_head[side]    = 0;
      expected_tail[side]    = 0;
      expected_pending[side] = 0;
      for (int handle = 0; handle < HANDLES; handle++) begin
        ref_gen[side][handle]     = '0;
        ref_cancels[side][handle] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        order_valid[side][slot] = 1'b0;
      end
      for (int entry = 0; entry < RING; entry++) begin
        expected_used[side][entry] = 1'b1;
        expected_free[side][entry] = 1'b0;
      end
    end
  endfunction

  function automatic void push_expected(int side, logic [60:0] data, bit free, int stamp);
    int entry;
    if (expected_tail[side] - expected_head[side] >= RING) begin
      fail("scoreboard ring overflow");
      return;
    end
    entry                       = expected_tail[side] % RING;
    expected_data[side][entry]  = data;
    expected_used[side][entry]  = 1'b0;
    expected_free[side][entry]  = free;
    expected_stamp[side][entry] = stamp;
    expected_tail[side]++;
    expected_pending[side]++;
  endfunction

  function automatic logic [60:0] release_word(logic [1:0] status, int side, logic [10:0] handle,
                                               logic [3:0] gen, logic [19:0] offset, logic [23:0] seq);
    return {status, side[0], handle, gen, offset, seq[22:0]};
  endfunction

  function automatic void model_command(logic [1:0] op, int side, logic [10:0] handle, logic [31:0] price);
    logic [31:0] offset;
    int          slot;
    if (!ref_enable || (op != OP_INSERT && op != OP_CANCEL)) return;
    ref_commands++;

    if (op == OP_CANCEL) begin
      ref_gen[side][handle]++;
      ref_cancels[side][handle]++;
      return;
    end

    // The band runs from the base to base + BAND - 1 as numbers
    offset = price - ref_base;
    if (price < ref_base || offset >= 32'(BAND)) begin
      push_expected(side, release_word(REFUSED_BAND, side, handle, 4'd0, offset[19:0], 24'd0), 1'b0, 0);
      return;
    end
    if (ref_count[side] >= CAPACITY) begin
      push_expected(side, release_word(REFUSED_FULL, side, handle, 4'd0, offset[19:0], 24'd0), 1'b0, 0);
      return;
    end

    slot = order_next[side];
    while (order_valid[side][slot]) slot = (slot + 1) % SLOTS;
    order_next[side]          = (slot + 1) % SLOTS;
    order_valid[side][slot]   = 1'b1;
    order_handle[side][slot]  = handle;
    order_gen[side][slot]     = ref_gen[side][handle];
    order_offset[side][slot]  = offset[19:0];
    order_seq[side][slot]     = ref_seq[side];
    order_arrival[side][slot] = ref_arrival;
    order_stamp[side][slot]   = ref_cancels[side][handle];
    ref_seq[side]++;
    ref_arrival++;
    ref_count[side]++;
  endfunction

  function automatic bit crossed(int side, int slot, longint distance);
    if (side == 0) return longint'(order_offset[side][slot]) <= distance;
    return longint'(order_offset[side][slot]) >= distance;
  endfunction

  function automatic bit within_window(logic [23:0] older, logic [23:0] newer);
    logic [23:0] distance;
    distance = newer - older;
    return distance != 0 && distance < 24'(SEQ_WINDOW);
  endfunction

  function automatic bit price_first(int side, int a, int b);
    if (order_offset[side][a] != order_offset[side][b]) begin
      if (side == 0) return order_offset[side][a] < order_offset[side][b];
      return order_offset[side][a] > order_offset[side][b];
    end
    return order_arrival[side][a] < order_arrival[side][b];
  endfunction

  function automatic void sort_pops(int side, int first, int last, bit by_sequence);
    for (int i = first + 1; i < last; i++) begin
      int moving;
      int j;
      moving = pop_list[i];
      j      = i - 1;
      while (j >= first && (by_sequence ? within_window(order_seq[side][moving], order_seq[side][pop_list[j]])
                                        : price_first(side, moving, pop_list[j]))) begin
        pop_list[j + 1] = pop_list[j];
        j--;
      end
      pop_list[j + 1] = moving;
    end
  endfunction

  // Orders at one price leave in sequence order, compared modulo 2^24.
  // Where two of them lie outside the window the order is undefined, and
  // the whole price is marked free.
  function automatic void model_event(logic [31:0] price);
    longint distance;
    int     count;
    int     first;
    int     last;
    bit     loose;
    if (!ref_enable) return;
    distance = longint'({32'd0, price}) - longint'({32'd0, ref_base});

    for (int side = 0; side < 2; side++) begin
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (order_valid[side][slot] && crossed(side, slot, distance)) begin
          pop_list[count] = slot;
          count++;
        end
      end
      sort_pops(side, 0, count, 1'b0);

      first = 0;
      while (first < count) begin
        last = first + 1;
        while (last < count && order_offset[side][pop_list[last]] == order_offset[side][pop_list[first]]) last++;
        loose = 1'b0;
        for (int i = first; i < last; i++) begin
          for (int j = i + 1; j < last; j++) begin
            if (!within_window(order_seq[side][pop_list[i]], order_seq[side][pop_list[j]])) loose = 1'b1;
          end
        end
        if (!loose) sort_pops(side, first, last, 1'b1);

        for (int i = first; i < last; i++) begin
          int         slot;
          logic [1:0] status;
          slot   = pop_list[i];
          status = (order_gen[side][slot] == ref_gen[side][order_handle[side][slot]]) ? LIVE : DROP;
          push_expected(side, release_word(status, side, order_handle[side][slot], order_gen[side][slot],
                                           order_offset[side][slot], order_seq[side][slot]),
                        loose, order_stamp[side][slot]);
          order_valid[side][slot] = 1'b0;
          ref_count[side]--;
        end
        first = last;
      end
    end
  endfunction

  function automatic int model_stale();
    int stale;
    stale = 0;
    for (int side = 0; side < 2; side++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (order_valid[side][slot] && order_gen[side][slot] != ref_gen[side][order_handle[side][slot]]) stale++;
      end
    end
    return stale;
  endfunction

  // Interface rule on the sixteenth cancel: the host does not cancel a
  // handle again while a copy from before fifteen of its cancels is out.
  function automatic bit cancel_allowed(int side, logic [10:0] handle);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (order_valid[side][slot] && order_handle[side][slot] == handle
          && ref_cancels[side][handle] - order_stamp[side][slot] >= 15) return 1'b0;
    end
    for (int index = expected_head[side]; index < expected_tail[side]; index++) begin
      int entry;
      entry = index % RING;
      if (!expected_used[side][entry] && expected_data[side][entry][57:47] == handle
          && expected_data[side][entry][60:59] <= DROP
          && ref_cancels[side][handle] - expected_stamp[side][entry] >= 15) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit model_take(logic [60:0] data);
    int side;
    int entry;
    side = data[58];
    while (expected_head[side] < expected_tail[side] && expected_used[side][expected_head[side] % RING]) expected_head[side]++;

    if (data[60:59] == DROP) begin
      for (int index = expected_head[side]; index < expected_tail[side]; index++) begin
        entry = index % RING;
        if (!expected_used[side][entry] && expected_data[side][entry] == data) begin
          expected_used[side][entry] = 1'b1;
          expected_pending[side]--;
          return 1'b1;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (order_valid[side][slot] && order_handle[side][slot] == data[57:47]
            && order_gen[side][slot] == data[46:43] && order_offset[side][slot] == data[42:23]
            && order_seq[side][slot][22:0] == data[22:0]
            && order_gen[side][slot] != ref_gen[side][order_handle[side][slot]]) begin
          order_valid[side][slot] = 1'b0;
          ref_count[side]--;
          return 1'b1;
        end
      end
      return 1'b0;
    end

    if (expected_head[side] == expected_tail[side]) return 1'b0;
    for (int index = expected_head[side]; index < expected_tail[side]; index++) begin
      entry = index % RING;
      if (expected_used[side][entry]) continue;
      if (expected_data[side][entry] == data) begin
        expected_used[side][entry] = 1'b1;
        expected_pending[side]--;
        return 1'b1;
      end
      if (!expected_free[side][entry] || !expected_free[side][expected_head[side] % RING]) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic string model_head(int side);
    for (int index = expected_head[side]; index < expected_tail[side]; index++) begin
      if (!expected_used[side][index % RING]) return describe(expected_data[side][index % RING]);
    end
    return "nothing";
  endfunction

  // --------------------------------------------------------------------------
  // Expected releases from the case files
  // --------------------------------------------------------------------------

  logic [127:0] stim      [STIM_DEPTH];
  logic [79:0] file_exp  [EXP_DEPTH];
  bit          file_used [EXP_DEPTH];
  bit           file_mode;
  int           file_count;
  int           file_low;
  int          file_side [2];
  int           stim_index;

  function automatic bit file_marker(int index);
    return file_exp[index][63];
  endfunction

  function automatic bit file_eligible(int index, int side);
    return !file_used[index] && !file_marker(index) && file_exp[index][58] == side[0]
           && int'(file_exp[index][79:64]) <= stim_index;
  endfunction

  function automatic void file_advance();
    while (file_low < file_count && (file_used[file_low] || file_marker(file_low))) file_low++;
    for (int side = 0; side < 2; side++) begin
      while (file_side[side] < file_count
             && (file_used[file_side[side]] || file_marker(file_side[side])
                 || file_exp[file_side[side]][58] != side[0])) begin
        file_side[side]++;
      end
    end
  endfunction

  function automatic bit file_take(logic [60:0] data);
    int side;
    int first;
    side = data[58];
    file_advance();

    // A scrub notice may leave before the event that pops the copy in the
    // reference, so the search runs to the next reset.
    if (data[60:59] == DROP) begin
      for (int index = file_side[side]; index < file_count; index++) begin
        if (file_marker(index) && file_exp[index][62]) break;
        if (!file_used[index] && !file_marker(index) && file_exp[index][60:0] == data) begin
          file_used[index] = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    end

    first = file_side[side];
    if (first >= file_count || !file_eligible(first, side)) return 1'b0;
    for (int index = first; index < file_count; index++) begin
      if (file_marker(index) || file_exp[index][58] != side[0] || file_used[index]) continue;
      if (!file_eligible(index, side)) return 1'b0;
      if (file_exp[index][60:0] == data) begin
        file_used[index] = 1'b1;
        return 1'b1;
      end
      if (!file_exp[index][62] || !file_exp[first][62]) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic string file_head(int side);
    file_advance();
    if (file_side[side] >= file_count) return "nothing";
    return $sformatf("%s (record %0d)", describe(file_exp[file_side[side]][60:0]),
                     file_exp[file_side[side]][79:64]);
  endfunction

  function automatic int file_find_marker(int number, bit reset_marker);
    for (int index = 0; index < file_count; index++) begin
      if (file_marker(index) && file_exp[index][62] == reset_marker
          && int'(file_exp[index][31:0]) == number) return index;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // The monitor samples the outputs and drives rel_ready on the falling
  // edge, and the drivers act 1 ps later in the same half cycle. The
  // monitor thus always runs first, and it has a single call site, which
  // keeps the Verilator build short.

  function automatic void take_release(logic [60:0] data);
    case (data[60:59])
      LIVE:    count_live++;
      DROP:    count_drop++;
      default: count_refused++;
    endcase
    if (!model_take(data)) begin
      fail($sformatf("release %s not expected by the scoreboard, which expects %s next",
                     describe(data), model_head(data[58])));
    end
    if (file_mode && !file_take(data)) begin
      fail($sformatf("release %s not expected by the case file, which expects %s next",
                     describe(data), file_head(data[58])));
    end
  endfunction

  function automatic void monitor();
    cyc++;
    if (in_reset) begin
      reset_ticks++;
      if (reset_ticks >= 3) begin
        judging = 1'b1;
        if (rel_valid)     fail("rel_valid high during reset");
        if (cmd_ready)     fail("cmd_ready high during reset");
        if (cfg_out_valid) fail("cfg_out_valid high during reset");
      end
      rel_ready     = 1'b0;
      ready_history = '0;
      return;
    end
    if (!judging) return;

    ready_history = {ready_history[2:0], cmd_ready};

    case (ready_mode)
      READY_LOW:    rel_ready = 1'b0;
      READY_HIGH:   rel_ready = 1'b1;
      READY_RANDOM: rel_ready = rand32() % 2 == 0;
      default:      rel_ready = rand32() % 4 == 0;
    endcase
    if (rel_valid && rel_ready) take_release(rel_data);

    if (latency_armed && rel_valid) begin
      latency_seen  = cyc - latency_start;
      latency_armed = 1'b0;
    end

    if (cfg_out_valid) begin
      if (!chain_open || chain_count >= chain_expect) begin
        fail($sformatf("unexpected chain word %04x", cfg_out_data));
      end else begin
        chain_words[chain_count] = cfg_out_data;
        chain_seen[chain_count]  = cyc;
        chain_count++;
      end
    end
  endfunction

  always @(negedge core_clk) monitor();

  task automatic tick();
    @(negedge core_clk);
    #(0.001);
    cmd_valid    = 1'b0;
    evt_valid    = 1'b0;
    cfg_in_valid = 1'b0;
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_bench();
    end
    if (errors >= MAX_ERRORS) finish_bench();
  endtask

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  function automatic bit credit();
    return ready_history[3];
  endfunction

  // Call in the cycle of presentation, after tick.
  function automatic void drive_command(logic [1:0] op, int side, logic [10:0] handle, logic [31:0] price);
    if (!credit()) fail("bench presented a command without credit");
    cmd_valid = 1'b1;
    cmd_data  = {op, side[0], handle, price};
  endfunction

  function automatic void drive_event(logic [31:0] price);
    evt_valid = 1'b1;
    evt_price = price;
  endfunction

  // The scoreboard takes commands and events from the ports on the edge
  // that the lane samples them, command first.
  always @(posedge core_clk) begin
    if (!in_reset && cmd_valid && !unmodelled) begin
      count_commands++;
      model_command(cmd_data[45:44], int'(cmd_data[43]), cmd_data[42:32], cmd_data[31:0]);
    end
    if (!in_reset && evt_valid) model_event(evt_price);
  end

  task automatic send_command(logic [1:0] op, int side, logic [10:0] handle, logic [31:0] price);
    int waited;
    waited = 0;
    tick();
    while (!credit()) begin
      waited++;
      if (waited > SYNC_LIMIT) begin
        fail("cmd_ready stayed low");
        finish_bench();
      end
      tick();
    end
    drive_command(op, side, handle, price);
  endtask

  task automatic send_event(logic [31:0] price);
    tick();
    drive_event(price);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // Frames of three words on consecutive cycles, with one idle cycle between
  // frames. Each word must leave the lane exactly one cycle after it entered.
  task automatic chain_burst(int frames);
    int waited;
    chain_count  = 0;
    chain_expect = 3 * frames;
    chain_open   = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame > 0) tick();
      for (int word = 0; word < 3; word++) begin
        tick();
        cfg_in_valid = 1'b1;
        cfg_in_data  = word == 0 ? burst_head[frame] : word == 1 ? burst_data[frame][31:16] : burst_data[frame][15:0];
        chain_sent[3 * frame + word] = cyc;
      end
    end
    waited = 0;
    while (chain_count < chain_expect) begin
      tick();
      waited++;
      if (waited > 20) begin
        fail($sformatf("chain frame %04x did not come back", burst_head[chain_count / 3]));
        break;
      end
    end
    tick();
    chain_open = 1'b0;
    for (int word = 0; word < chain_count; word++) begin
      if (chain_seen[word] != chain_sent[word] + 1) begin
        fail($sformatf("chain word %0d left %0d cycles after it entered", word, chain_seen[word] - chain_sent[word]));
      end
    end
  endtask

  task automatic chain_frame(logic [15:0] head, logic [31:0] data,
                             output logic [15:0] head_out, output logic [31:0] data_out);
    burst_head[0] = head;
    burst_data[0] = data;
    chain_burst(1);
    head_out = chain_words[0];
    data_out = {chain_words[1], chain_words[2]};
  endtask

  function automatic logic [15:0] served(logic [15:0] head);
    return head | 16'h4000;
  endfunction

  function automatic logic [15:0] passed(logic [15:0] head);
    return {head[15:14], head[13:10] - 4'd1, head[9:0]};
  endfunction

  // Frame k of the last burst left the lane as head and data.
  function automatic void check_burst(int frame, logic [15:0] head, logic [31:0] data);
    if (chain_words[3 * frame] != head || {chain_words[3 * frame + 1], chain_words[3 * frame + 2]} != data) begin
      fail($sformatf("burst frame %0d came out as %04x %04x%04x, expected %04x %08x", frame,
                     chain_words[3 * frame], chain_words[3 * frame + 1], chain_words[3 * frame + 2], head, data));
    end
  endfunction

  function automatic void model_write(int address, logic [31:0] value);
    case (address)
      0:       ref_enable = value[0];
      1:       ref_base   = value;
      2:       ref_seq[0] = value[23:0];
      3:       ref_seq[1] = value[23:0];
      default: ;
    endcase
  endfunction

  task automatic reg_write(int address, logic [31:0] value);
    logic [15:0] head;
    logic [15:0] head_out;
    logic [31:0] data_out;
    head = {1'b1, 1'b0, 4'd0, 5'(address), 5'd0};
    chain_frame(head, value, head_out, data_out);
    if (head_out != (head | 16'h4000) || data_out != value) begin
      fail($sformatf("write of L%0d came back as %04x %08x", address, head_out, data_out));
    end
    model_write(address, value);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    logic [15:0] head;
    logic [15:0] head_out;
    head = {1'b0, 1'b0, 4'd0, 5'(address), 5'd0};
    chain_frame(head, 32'h0, head_out, value);
    if (head_out != (head | 16'h4000)) begin
      fail($sformatf("read of L%0d came back with head %04x", address, head_out));
    end
  endtask

  task automatic check_reg(int address, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("L%0d reads %0d (%08x), expected %0d", address, value, value, expected));
    end
  endtask

  task automatic apply_reset();
    int cycles;
    cycles = $ceil(real'(RESET_NS) / period_ns);
    tick();
    core_rst_n  = 1'b0;
    in_reset    = 1'b1;
    reset_ticks = 0;
    repeat (cycles) tick();
    core_rst_n = 1'b1;
    in_reset   = 1'b0;
    chain_open = 1'b0;
    model_reset();
    count_live     = 0;
    count_drop     = 0;
    count_refused  = 0;
    count_commands = 0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!credit()) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("cmd_ready did not rise after reset");
        finish_bench();
      end
    end
  endtask

  task automatic configure(logic [31:0] base);
    reg_write(1, base);
    reg_write(0, 32'd1);
    wait_ready();
  endtask

  // Releases owed by the scoreboard have left and, when asked, the scrub
  // has removed every stale copy.
  task automatic wait_quiet(bit scrubbed, int settle);
    int waited;
    waited = 0;
    forever begin
      tick();
      waited++;
      if (expected_pending[0] == 0 && expected_pending[1] == 0
          && (!scrubbed || (waited % 32 == 0 && model_stale() == 0))) break;
      if (waited > SYNC_LIMIT) begin
        fail($sformatf("releases missing: rise expects %s, fall expects %s, %0d stale copies",
                       model_head(0), model_head(1), model_stale()));
        finish_bench();
      end
    end
    idle(settle);
  endtask

  task automatic check_counters();
    check_reg(7, 32'(count_live));
    check_reg(8, 32'(count_drop));
    check_reg(9, 32'(count_refused));
    check_reg(10, 32'd0);
    check_reg(11, 32'd1);
  endtask

  task automatic check_state();
    check_reg(2, 32'(ref_seq[0]));
    check_reg(3, 32'(ref_seq[1]));
    check_reg(4, 32'(ref_count[0]));
    check_reg(5, 32'(ref_count[1]));
  endtask

  task automatic flush();
    send_event(32'hFFFF_FFFF);
    send_event(32'h0);
    wait_quiet(1'b1, 40);
  endtask

  // --------------------------------------------------------------------------
  // Directed cases from tests/cases
  // --------------------------------------------------------------------------

  task automatic load_case(string name);
    string path;
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = '0;
    for (int index = 0; index < EXP_DEPTH; index++) begin
      file_exp[index]  = '0;
      file_used[index] = 1'b0;
    end
    path = {"tests/cases/", name, ".stim"};
    $readmemh(path, stim);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, file_exp);
    file_count = 0;
    while (file_count < EXP_DEPTH && file_exp[file_count] != '0) file_count++;
    if (stim[0] == '0) begin
      fail($sformatf("case %s has no records", name));
      finish_bench();
    end
    file_low     = 0;
    file_side[0] = 0;
    file_side[1] = 0;
    stim_index   = -1;
    file_mode    = 1'b1;
  endtask

  task automatic case_sync(int number, int settle);
    int position;
    int waited;
    position = file_find_marker(number, 1'b0);
    if (position < 0) begin
      fail($sformatf("marker %0d missing from the case file", number));
      finish_bench();
    end
    waited = 0;
    forever begin
      file_advance();
      if (file_low >= position && expected_pending[0] == 0 && expected_pending[1] == 0) break;
      tick();
      waited++;
      if (waited > SYNC_LIMIT) begin
        fail($sformatf("sync %0d: releases missing, case file expects rise %s, fall %s; scoreboard expects rise %s, fall %s",
                       number, file_head(0), file_head(1), model_head(0), model_head(1)));
        finish_bench();
      end
    end
    idle(settle);
  endtask

  task automatic case_reset(int number);
    int position;
    position = file_find_marker(number, 1'b1);
    if (position < 0) begin
      fail("reset marker missing from the case file");
      finish_bench();
    end
    for (int index = 0; index < position; index++) file_used[index] = 1'b1;
    apply_reset();
  endtask

  task automatic case_chain(logic [127:0] record);
    logic [15:0] head_out;
    logic [31:0] data_out;
    chain_frame(record[79:64], record[31:0], head_out, data_out);
    if (head_out != record[47:32] || data_out != record[31:0]) begin
      fail($sformatf("passing frame %04x came out as %04x %08x, expected %04x %08x",
                     record[79:64], head_out, data_out, record[47:32], record[31:0]));
    end
  endtask

  task automatic run_case(string name);
    int          index;
    longint      last;
    bit          drove_command;
    bit          drove_event;
    logic [127:0] record;
    logic [7:0]  kind;
    int          arg;

    load_case(name);
    index = 0;
    last  = cyc;
    forever begin
      record = stim[index];
      kind   = record[127:120];
      arg    = int'(record[119:96]);

      if (kind == K_CMD || kind == K_EVT) begin
        tick();
        drove_command = 1'b0;
        drove_event   = 1'b0;
        forever begin
          record = stim[index];
          kind   = record[127:120];
          arg    = int'(record[119:96]);
          if (kind == K_CMD) begin
            if (drove_command || drove_event || cyc < last + arg || !credit()) break;
            stim_index = index;
            drive_command(record[77:76], int'(record[75]), record[74:64], record[31:0]);
            drove_command = 1'b1;
          end else if (kind == K_EVT) begin
            if (drove_event || cyc < last + arg) break;
            stim_index = index;
            drive_event(record[31:0]);
            drove_event = 1'b1;
          end else begin
            break;
          end
          last = cyc;
          index++;
        end
        continue;
      end

      stim_index = index;
      case (kind)
        K_END: begin
          idle(200);
          file_advance();
          if (file_low < file_count) fail($sformatf("case ended with releases missing, first %s", file_head(0)));
          return;
        end
        K_WR:    reg_write(int'(record[95:64]), record[31:0]);
        K_RD:    check_reg(int'(record[95:64]), record[31:0]);
        K_READY: ready_mode = int'(record[95:64]);
        K_SYNC:  case_sync(int'(record[95:64]), arg);
        K_IDLE:  idle(arg);
        K_RESET: case_reset(int'(record[95:64]));
        K_CHAIN: case_chain(record);
        K_LABEL: begin
          label = int'(record[95:64]);
          $display("cycle %0d: %s part %0d", cyc, name, label);
        end
        default: begin
          fail($sformatf("unknown record kind %0d at %0d", kind, index));
          finish_bench();
        end
      endcase
      last = cyc;
      index++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Handles for generated traffic
  // --------------------------------------------------------------------------

  function automatic logic [10:0] pick_cancel(int side, int pool);
    logic [10:0] handle;
    for (int attempt = 0; attempt < 8; attempt++) begin
      handle = 11'(below(pool));
      if (cancel_allowed(side, handle)) return handle;
    end
    return 11'h7FF;
  endfunction

  // --------------------------------------------------------------------------
  // Sustained workload on one side
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint      window_start;
    longint      window_end;
    longint      accepted;
    real         mops;
    logic [31:0] base;
    logic [31:0] level;
    int          side;
    int          handle;

    base = 32'd200_000;
    configure(base);
    ready_mode = READY_HIGH;

    label        = 1;
    accepted     = 0;
    handle       = 0;
    window_start = cyc + 200;
    window_end   = window_start + 2000;
    while (cyc < window_end + 50) begin
      tick();
      if (credit()) begin
        if (below(5) == 0) begin
          drive_command(OP_CANCEL, 0, pick_cancel(0, 1400), 32'd0);
        end else begin
          drive_command(OP_INSERT, 0, 11'(handle), base + 1000 + below(2000));
          handle = (handle + 1) % 1400;
        end
        if (cyc >= window_start && cyc < window_end) accepted++;
      end
      if (below(16) == 0) drive_event(base + below(900));
    end
    mops = real'(accepted) * 1000.0 / (real'(window_end - window_start) * period_ns);
    $display("FIGURE side_mops %0.2f", mops);
    $display("side_mops from %0d commands in %0d cycles at %0.3f ns", accepted, window_end - window_start, period_ns);

    label = 2;
    level = base + 1000;
    repeat (6000) begin
      tick();
      side = below(4) == 0 ? 1 : 0;
      if (credit() && below(8) != 0) begin
        if (below(4) == 0) begin
          drive_command(OP_CANCEL, side, pick_cancel(side, 2000), 32'd0);
        end else if (side == 0) begin
          drive_command(OP_INSERT, 0, 11'(below(2000)), level + below(1500));
        end else begin
          drive_command(OP_INSERT, 1, 11'(below(2000)), base + 1000 + below(1000));
        end
      end
      if (ref_count[0] > 1000) begin
        drive_event(level + 800);
      end else if (ref_count[1] > 1000) begin
        drive_event(base);
      end else if (below(64) == 0) begin
        level = level + below(60);
        drive_event(level);
      end else if (below(96) == 0) begin
        drive_event(base + 1000 + below(1000));
      end
    end

    label = 3;
    flush();
    check_state();
    check_counters();
    check_reg(6, 32'(ref_commands));
    $display("FIGURE cycles %0d", cyc);
  endtask

  // --------------------------------------------------------------------------
  // Trigger latency, registers and the chain
  // --------------------------------------------------------------------------

  task automatic test_latency();
    logic [31:0] base;
    logic [31:0] value;
    logic [15:0] head_out;
    logic [31:0] data_out;
    longint      worst;

    base = 32'd300_000;

    label = 1;
    reg_read(11, value);
    if (value[0]) fail("L11 ready set while the memories are still being cleared");
    configure(base);
    check_reg(0, 32'd1);
    check_reg(1, base);
    check_reg(11, 32'd1);
    for (int address = 12; address < 32; address++) check_reg(address, 32'd0);
    reg_write(4, 32'd77);
    check_reg(4, 32'd0);

    label = 2;
    chain_frame({1'b1, 1'b0, 4'd1, 5'd1, 5'd0}, 32'h1234_5678, head_out, data_out);
    if (head_out != {1'b1, 1'b0, 4'd0, 5'd1, 5'd0} || data_out != 32'h1234_5678) fail("hop 1 frame not passed on");
    chain_frame({1'b0, 1'b0, 4'd7, 5'd1, 5'd0}, 32'hCAFE_0001, head_out, data_out);
    if (head_out != {1'b0, 1'b0, 4'd6, 5'd1, 5'd0} || data_out != 32'hCAFE_0001) fail("hop 7 frame not passed on");
    chain_frame({1'b1, 1'b1, 4'd0, 5'd1, 5'd0}, 32'h0BAD_0BAD, head_out, data_out);
    if (head_out != {1'b1, 1'b1, 4'd0, 5'd1, 5'd0} || data_out != 32'h0BAD_0BAD) fail("done frame not passed on unchanged");
    check_reg(1, base);

    // Data words that look like a header are data
    chain_frame({1'b1, 1'b0, 4'd1, 5'd1, 5'd0}, 32'h0000_0000, head_out, data_out);
    if (head_out != {1'b1, 1'b0, 4'd0, 5'd1, 5'd0} || data_out != 32'h0000_0000) fail("hop 1 write not passed on");
    chain_frame({1'b0, 1'b0, 4'd2, 5'd1, 5'd0}, 32'h0000_4321, head_out, data_out);
    if (head_out != {1'b0, 1'b0, 4'd1, 5'd1, 5'd0} || data_out != 32'h0000_4321) fail("hop 2 read not passed on");
    check_reg(1, base);
    reg_write(1, 32'h4000_0001);
    check_reg(1, 32'h4000_0001);
    reg_write(1, 32'h0C00_0002);
    check_reg(1, 32'h0C00_0002);

    // Frames one idle cycle apart
    burst_head[0] = {1'b1, 1'b0, 4'd0, 5'd1, 5'd0};
    burst_data[0] = 32'h5A5A_00C3;
    burst_head[1] = {1'b0, 1'b0, 4'd3, 5'd1, 5'd0};
    burst_data[1] = 32'h0000_0000;
    burst_head[2] = {1'b0, 1'b0, 4'd0, 5'd1, 5'd0};
    burst_data[2] = 32'h0000_0000;
    burst_head[3] = {1'b1, 1'b0, 4'd5, 5'd1, 5'd0};
    burst_data[3] = 32'h0000_1111;
    chain_burst(4);
    check_burst(0, served(burst_head[0]), 32'h5A5A_00C3);
    check_burst(1, passed(burst_head[1]), 32'h0000_0000);
    check_burst(2, served(burst_head[2]), 32'h5A5A_00C3);
    check_burst(3, passed(burst_head[3]), 32'h0000_1111);
    check_reg(1, 32'h5A5A_00C3);

    burst_head[0] = {1'b1, 1'b1, 4'd0, 5'd1, 5'd0};
    burst_data[0] = 32'h0000_2222;
    burst_head[1] = {1'b1, 1'b0, 4'd0, 5'd1, 5'd0};
    burst_data[1] = base;
    burst_head[2] = {1'b0, 1'b0, 4'd0, 5'd11, 5'd0};
    burst_data[2] = 32'h0000_0000;
    chain_burst(3);
    model_write(1, base);
    check_burst(0, burst_head[0], 32'h0000_2222);
    check_burst(1, served(burst_head[1]), base);
    check_burst(2, served(burst_head[2]), 32'd1);
    check_reg(1, base);

    label = 3;
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int side;
      side = trial % 2;
      send_command(OP_INSERT, side, 11'(trial), base + 500);
      wait_quiet(1'b0, 30 + trial / 2);
      if (rel_valid) fail("release queue not empty before a latency trial");
      tick();
      drive_event(side == 0 ? base + 600 : base + 400);
      latency_start = cyc;
      latency_seen  = -1;
      latency_armed = 1'b1;
      wait_quiet(1'b0, 4);
      if (latency_seen < 0) fail("no release seen for the latency trial");
      $display("trigger latency side %0d trial %0d: %0d cycles", side, trial, latency_seen);
      if (latency_seen > worst) worst = latency_seen;
    end
    $display("FIGURE trigger_cycles %0d", worst);
    if (worst > 6) fail($sformatf("trigger latency %0d cycles exceeds 6", worst));

    label = 4;
    reg_write(0, 32'd0);
    send_command(OP_INSERT, 0, 11'd20, base + 10);
    send_command(OP_INSERT, 1, 11'd21, base + 10);
    send_event(base + 10);
    idle(40);
    check_reg(0, 32'd0);
    reg_write(0, 32'd1);
    check_state();
    check_reg(6, 32'(ref_commands));

    label      = 5;
    ready_mode = READY_LOW;
    for (int index = 0; index < 9; index++) send_command(OP_INSERT, 0, 11'(100 + index), base + 10 + index);
    send_event(base + 20);
    idle(40);
    // Twelve commands without credit into a stalled side: eight fill its
    // queue and four are lost. They cancel a handle that no test uses.
    unmodelled = 1'b1;
    for (int index = 0; index < 12; index++) begin
      tick();
      cmd_valid = 1'b1;
      cmd_data  = {OP_CANCEL, 1'b0, 11'h7FF, 32'd0};
    end
    tick();
    unmodelled = 1'b0;
    idle(10);
    check_reg(10, 32'd1);
    reg_write(10, 32'd1);
    check_reg(10, 32'd0);
    ready_mode = READY_HIGH;
    wait_quiet(1'b1, 40);
    check_state();

    label = 6;
    flush();
    check_state();
    check_reg(7, 32'(count_live));
    check_reg(8, 32'(count_drop));
    check_reg(9, 32'(count_refused));
    check_reg(11, 32'd1);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic against the scoreboard
  // --------------------------------------------------------------------------

  task automatic test_random(int cycles, bit odd_ops);
    logic [31:0] base;
    logic [31:0] centre;
    int          pool;
    int          side;
    int          burst;

    base   = 32'd50_000 + below(100_000);
    centre = base + 2000;
    pool   = 24 + below(40);
    configure(base);
    ready_mode = READY_HIGH;
    label      = 1;
    burst      = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      tick();

      if (burst == 0 && below(500) == 0) begin
        burst      = 50 + below(300);
        ready_mode = below(2) == 0 ? READY_LOW : READY_SPARSE;
      end
      if (burst > 0) begin
        burst--;
        if (burst == 0) ready_mode = (seed % 2 == 0) ? READY_RANDOM : READY_HIGH;
      end

      side = below(2);
      if (credit() && below(3) != 0 && ref_count[side] < 600) begin
        int choice;
        choice = below(100);
        if (choice < 22) begin
          drive_command(OP_CANCEL, side, pick_cancel(side, pool), 32'd0);
        end else if (choice < 25) begin
          drive_command(OP_INSERT, side, 11'(below(pool)), below(2) == 0 ? base - 1 - below(50) : base + 32'(BAND) + below(50));
        end else if (odd_ops && choice < 28) begin
          drive_command(below(2) == 0 ? 2'd0 : 2'd3, side, 11'(below(pool)), centre);
        end else begin
          drive_command(OP_INSERT, side, 11'(below(pool)), centre - 40 + below(81));
        end
      end

      if (below(14) == 0) begin
        int choice;
        choice = below(40);
        if (choice == 0)      drive_event(32'h0);
        else if (choice == 1) drive_event(32'hFFFF_FFFF);
        else if (choice == 2) drive_event(base - 1);
        else if (choice == 3) drive_event(base + 32'(BAND));
        else                  drive_event(centre - 50 + below(101));
      end

      if (cycle % 8000 == 7999) begin
        label++;
        ready_mode = READY_HIGH;
        burst      = 0;
        wait_quiet(1'b1, 40);
        check_state();
      end
    end

    label++;
    ready_mode = READY_HIGH;
    flush();
    check_state();
    check_counters();
    if (!odd_ops) check_reg(6, 32'(ref_commands));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    core_rst_n     = 1'b0;
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    evt_valid      = 1'b0;
    evt_price      = '0;
    cfg_in_valid   = 1'b0;
    cfg_in_data    = '0;
    rel_ready      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    cyc            = 0;
    errors         = 0;
    label          = 0;
    judging        = 1'b0;
    in_reset       = 1'b0;
    reset_ticks    = 0;
    ready_mode     = READY_HIGH;
    ready_history  = '0;
    unmodelled     = 1'b0;
    chain_open     = 1'b0;
    chain_count    = 0;
    chain_expect   = 3;
    latency_armed  = 1'b0;
    latency_start  = 0;
    latency_seen   = 0;
    count_live     = 0;
    count_drop     = 0;
    count_refused  = 0;
    count_commands = 0;
    file_mode      = 1'b0;
    file_count     = 0;
    stim_index     = 0;
    cycle_limit    = 400_000;
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0) rng = 1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    apply_reset();

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "random":   test_random(40_000, seed % 3 == 0);
      default:    run_case(test_name);
    endcase

    $display("cycles %0d, live %0d, drop %0d, refused %0d, commands %0d",
             cyc, count_live, count_drop, count_refused, count_commands);
    finish_bench();
  end

endmodule
