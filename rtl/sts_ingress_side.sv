// ----------------------------------------------------------------------------
// sts_ingress_side.sv : command queue and issue scheduler of one side
// ----------------------------------------------------------------------------

module sts_ingress_side #(
  parameter int LEVELS = 6,
  parameter bit FALL   = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        decide,

  // accepted command and event key
  input  logic        enqueue_valid,
  input  logic        enqueue_cancel,
  input  logic [10:0] enqueue_handle,
  input  logic [19:0] enqueue_offset,
  input  logic        enqueue_out_of_band,
  input  logic [31:0] base_price,
  input  logic        event_present,
  input  logic [31:0] event_price,
  input  logic        event_valid,
  input  logic [19:0] event_key,
  output logic [3:0]  queue_level,
  output logic        accepted,
  output logic        overflow,

  // sequence counter
  input  logic [23:0] sequence_next,
  output logic        advance,

  // release credit and release
  input  logic        credit_available,
  output logic        take_credit,
  output logic        release_valid,
  output logic [60:0] release_data,

  // heap
  output logic        issue_valid,
  output logic [1:0]  issue_op,
  output logic [19:0] issue_price,
  output logic [23:0] issue_seq,
  output logic [10:0] issue_handle,
  output logic [2:0]  issue_level,
  output logic [9:0]  issue_node,
  input  logic [19:0] root_price,
  input  logic [23:0] root_seq,
  input  logic [10:0] root_handle,
  input  logic [3:0]  root_gen,
  input  logic [10:0] root_vacancy,
  input  logic        root_empty,
  input  logic        result_valid,
  input  logic [1:0]  result_op,
  input  logic [19:0] result_price,
  input  logic [23:0] result_seq,
  input  logic [10:0] result_handle,
  input  logic [3:0]  result_gen,
  input  logic        result_empty,

  // generation table
  output logic        gen_read_enable,
  output logic [10:0] gen_read_handle,
  output logic        gen_increment,
  input  logic [3:0]  gen_read_generation
);

  localparam logic [2:0] LAST_LEVEL = 3'(LEVELS - 1);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_POP    = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_PROBE  = 2'd3;

  localparam logic [1:0] STATUS_LIVE = 2'd0;
  localparam logic [1:0] STATUS_DROP = 2'd1;
  localparam logic [1:0] STATUS_FULL = 2'd2;
  localparam logic [1:0] STATUS_BAND = 2'd3;

  // carry out of a three-operand sum
  function automatic logic carry_out(
    input logic [32:0] first,
    input logic [32:0] second,
    input logic [32:0] third,
    input logic        carry_in
  );
    logic [32:0] sum;
    logic [32:0] majority;
    logic [33:0] total;

    sum      = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    total    = {1'b0, sum} + {majority, carry_in};
    return total[33];
  endfunction

  typedef enum logic [2:0] {
    SCRUB_IDLE,
    SCRUB_WAIT,
    SCRUB_READ,
    SCRUB_CHECK,
    SCRUB_STALE
  } scrub_state_t;

  // queue
  logic [7:0]        entry_cancel;
  logic [7:0][10:0]  entry_handle;
  logic [7:0][19:0]  entry_offset;
  logic [7:0]        entry_out_of_band;
  logic [7:0]        entry_key_valid;
  logic [7:0][19:0]  entry_key;
  logic [7:0]        entry_write;
  logic [7:0]        key_write;
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [2:0]        youngest;
  logic [3:0]        count;
  logic              queue_empty;
  logic              queue_full;
  logic              enqueue_accept;
  logic              event_to_new;
  logic              event_to_youngest;
  logic              event_to_watermark;
  logic              head_cancel;
  logic [10:0]       head_handle;
  logic [19:0]       head_offset;
  logic              head_out_of_band;
  logic              head_key_valid;
  logic [19:0]       head_key;

  // watermark and crossing
  logic              watermark_valid;
  logic [19:0]       watermark_key;
  logic [32:0]       event_inverted;
  logic [32:0]       base_extended;
  logic              event_carry;
  logic              event_reaches_root;
  logic              youngest_key_valid;
  logic [19:0]       youngest_key;
  logic              youngest_carry;
  logic              youngest_event_wins;
  logic              watermark_carry;
  logic              watermark_event_wins;
  logic              root_full;
  logic              crossed_watermark;
  logic              crossed_event;
  logic              crossed;
  logic              head_refuse;

  // decisions
  logic              go_pop;
  logic              go_command;
  logic              go_probe;
  logic              go_delete;

  // issue cycle
  logic              issue_pop;
  logic              issue_insert;
  logic              issue_cancel;
  logic              issue_refuse;
  logic              issue_probe;
  logic              issue_delete;
  logic [19:0]       issue_offset;
  logic              issue_out_of_band;

  // scrub
  scrub_state_t      scrub_state;
  logic              scrub_disturbed;
  logic [2:0]        scrub_level;
  logic [9:0]        scrub_node;
  logic              scrub_last_node;
  logic              scrub_advance;
  logic              scrub_read_free;
  logic              scrub_read;
  logic              probe_result;
  logic [19:0]       scrub_price;
  logic [22:0]       scrub_seq;
  logic [10:0]       scrub_handle;
  logic [3:0]        scrub_gen;

  // release
  logic              pending_valid;
  logic              pending_pop;
  logic [1:0]        pending_status;
  logic [10:0]       pending_handle;
  logic [3:0]        pending_gen;
  logic [19:0]       pending_offset;
  logic [22:0]       pending_seq;
  logic [1:0]        release_status;

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  assign queue_empty        = (count == 4'd0);
  assign queue_full         = (count == 4'd8);
  assign enqueue_accept     = enqueue_valid && !queue_full;
  assign youngest           = tail - 3'd1;
  assign event_to_new       = event_valid && enqueue_accept;
  assign event_to_youngest  = event_valid && !enqueue_accept && !queue_empty;
  assign event_to_watermark = event_valid && !enqueue_accept && queue_empty;
  assign accepted           = enqueue_accept;
  assign overflow           = enqueue_valid && queue_full;

  assign head_cancel      = entry_cancel[head];
  assign head_handle      = entry_handle[head];
  assign head_offset      = entry_offset[head];
  assign head_out_of_band = entry_out_of_band[head];
  assign head_key_valid   = entry_key_valid[head];
  assign head_key         = entry_key[head];

  // Entries are written through clock gates instead of hold multiplexers.
  // A merge rewrites only the key, and only when the event's key is higher.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clock;
    logic        key_clock;
    logic        cancel;
    logic [10:0] handle;
    logic [19:0] offset;
    logic        out_of_band;
    logic        key_valid;
    logic [19:0] key;

    assign entry_write[index] = enqueue_accept && tail == 3'(index);
    assign key_write[index]   = entry_write[index]
                             || (event_to_youngest && youngest == 3'(index) && youngest_event_wins);

    sts_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    sts_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[index]),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge entry_clock) begin
      cancel      <= enqueue_cancel;
      handle      <= enqueue_handle;
      offset      <= enqueue_offset;
      out_of_band <= enqueue_out_of_band;
    end

    // Both a new entry and a merge carry this cycle's event validity.
    always_ff @(posedge key_clock) begin
      key_valid <= event_valid;
      key       <= event_key;
    end

    assign entry_cancel[index]      = cancel;
    assign entry_handle[index]      = handle;
    assign entry_offset[index]      = offset;
    assign entry_out_of_band[index] = out_of_band;
    assign entry_key_valid[index]   = key_valid;
    assign entry_key[index]         = key;
  end

  // The youngest entry's key is also kept in its own register so that the
  // event merge compare starts from a flop rather than an eight-way mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      youngest_key_valid <= 1'b0;
    end else if (enqueue_accept) begin
      youngest_key_valid <= event_to_new;
    end else if (event_to_youngest) begin
      youngest_key_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_accept || (event_to_youngest && youngest_event_wins)) begin
      youngest_key <= event_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (enqueue_accept) begin
        tail <= tail + 3'd1;
      end
      if (go_command) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(enqueue_accept) - 4'(go_command);
    end
  end

  // Commands taken this cycle are counted so that the registered credit
  // covers everything already at the port.
  assign queue_level = count + 4'(enqueue_accept);

  // ---------------------------------------------------------------------------
  // Event compares
  // ---------------------------------------------------------------------------

  // Each compare of this cycle's event against a key is taken on the raw
  // price as the carry out of base + key + ~price, so the event path has one
  // carry chain instead of the offset subtract followed by a key compare. The
  // band edges fall out of the same sum.
  assign event_inverted = {1'b1, ~event_price};
  assign base_extended  = {1'b0, base_price};

  assign event_carry        = carry_out(base_extended, {13'd0, FALL ? ~root_price : root_price},
                                        event_inverted, FALL);
  assign event_reaches_root = FALL ? event_carry : !event_carry;

  assign youngest_carry      = carry_out(base_extended, {13'd0, FALL ? ~youngest_key : youngest_key},
                                         event_inverted, !FALL);
  assign youngest_event_wins = !youngest_key_valid || (FALL ? youngest_carry : !youngest_carry);

  assign watermark_carry      = carry_out(base_extended, {13'd0, FALL ? ~watermark_key : watermark_key},
                                          event_inverted, !FALL);
  assign watermark_event_wins = !watermark_valid || (FALL ? watermark_carry : !watermark_carry);

  // ---------------------------------------------------------------------------
  // Crossing test
  // ---------------------------------------------------------------------------

  assign root_full         = (root_vacancy == 11'd0);
  assign crossed_watermark = watermark_valid && (root_price <= watermark_key);
  assign crossed_event     = event_present && !enqueue_accept && queue_empty && event_reaches_root;
  assign crossed           = !root_empty && (crossed_watermark || crossed_event);
  assign head_refuse       = !head_cancel && (head_out_of_band || root_full);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  assign go_pop     = ready && decide && crossed && credit_available;
  assign go_command = ready && decide && !crossed && !queue_empty
                   && (!head_refuse || credit_available);
  assign go_probe   = ready && decide && !crossed && queue_empty && !root_empty
                   && scrub_state == SCRUB_IDLE;
  assign go_delete  = ready && decide && !crossed && queue_empty
                   && scrub_state == SCRUB_STALE && !scrub_disturbed && credit_available;

  assign take_credit = go_pop || (go_command && head_refuse) || go_delete;
  assign advance     = go_command && !head_cancel && !head_refuse;

  // ---------------------------------------------------------------------------
  // Watermark
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_valid <= 1'b0;
    end else if (go_command) begin
      watermark_valid <= head_key_valid || (event_to_youngest && count == 4'd1);
    end else if (event_to_watermark) begin
      watermark_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (go_command) begin
      if (event_to_youngest && count == 4'd1 && youngest_event_wins) begin
        watermark_key <= event_key;
      end else begin
        watermark_key <= head_key;
      end
    end else if (event_to_watermark && watermark_event_wins) begin
      watermark_key <= event_key;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pop    <= 1'b0;
      issue_insert <= 1'b0;
      issue_cancel <= 1'b0;
      issue_refuse <= 1'b0;
      issue_probe  <= 1'b0;
      issue_delete <= 1'b0;
    end else begin
      issue_pop    <= go_pop;
      issue_insert <= go_command && !head_cancel && !head_refuse;
      issue_cancel <= go_command && head_cancel;
      issue_refuse <= go_command && head_refuse;
      issue_probe  <= go_probe;
      issue_delete <= go_delete;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      issue_offset      <= head_offset;
      issue_out_of_band <= head_out_of_band;
      issue_handle      <= head_handle;
      issue_seq         <= sequence_next;
    end
  end

  assign issue_valid = issue_pop || issue_insert || issue_probe || issue_delete;
  assign issue_price = FALL ? ~issue_offset : issue_offset;
  assign issue_level = scrub_level;
  assign issue_node  = scrub_node;

  always_comb begin
    if (issue_pop) begin
      issue_op = OP_POP;
    end else if (issue_delete) begin
      issue_op = OP_DELETE;
    end else if (issue_probe) begin
      issue_op = OP_PROBE;
    end else begin
      issue_op = OP_INSERT;
    end
  end

  // ---------------------------------------------------------------------------
  // Generation table port
  // ---------------------------------------------------------------------------

  // The decision cycle reads the head command's handle for an insert or a
  // cancel. The issue cycle writes a cancel back or reads the popped handle.
  // The scrub takes whichever of the two is left over.
  assign scrub_read_free = decide ? queue_empty : !(issue_pop || issue_cancel);
  assign scrub_read      = (scrub_state == SCRUB_READ) && scrub_read_free;
  assign gen_increment   = !decide && issue_cancel;

  always_comb begin
    if (decide && !queue_empty) begin
      gen_read_enable = 1'b1;
      gen_read_handle = head_handle;
    end else if (!decide && issue_pop) begin
      gen_read_enable = 1'b1;
      gen_read_handle = root_handle;
    end else begin
      gen_read_enable = scrub_read;
      gen_read_handle = scrub_handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Scrub walk
  // ---------------------------------------------------------------------------

  always_comb begin
    case (scrub_level)
      3'd0:    scrub_last_node = 1'b1;
      3'd1:    scrub_last_node = (scrub_node[1:0] == 2'h3);
      3'd2:    scrub_last_node = (scrub_node[3:0] == 4'hf);
      3'd3:    scrub_last_node = (scrub_node[5:0] == 6'h3f);
      3'd4:    scrub_last_node = (scrub_node[7:0] == 8'hff);
      default: scrub_last_node = (scrub_node == 10'h3ff);
    endcase
  end

  assign probe_result = result_valid && result_op == OP_PROBE && scrub_state == SCRUB_WAIT;

  always_comb begin
    scrub_advance = 1'b0;
    case (scrub_state)
      SCRUB_WAIT:  scrub_advance = probe_result && (result_empty || scrub_disturbed);
      SCRUB_CHECK: scrub_advance = scrub_disturbed || gen_read_generation == scrub_gen;
      SCRUB_STALE: scrub_advance = scrub_disturbed;
      default:     scrub_advance = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state <= SCRUB_IDLE;
    end else begin
      case (scrub_state)
        SCRUB_IDLE: begin
          if (go_probe) begin
            scrub_state <= SCRUB_WAIT;
          end
        end
        SCRUB_WAIT: begin
          if (scrub_advance) begin
            scrub_state <= SCRUB_IDLE;
          end else if (probe_result) begin
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (scrub_read) begin
            scrub_state <= SCRUB_CHECK;
          end
        end
        SCRUB_CHECK: begin
          if (scrub_advance) begin
            scrub_state <= SCRUB_IDLE;
          end else begin
            scrub_state <= SCRUB_STALE;
          end
        end
        SCRUB_STALE: begin
          if (scrub_advance || go_delete) begin
            scrub_state <= SCRUB_IDLE;
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  // Any other operation of the side after the probe abandons the step, since
  // the probed slot may have moved.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_disturbed <= 1'b0;
    end else if (go_probe) begin
      scrub_disturbed <= 1'b0;
    end else if (go_pop || go_command) begin
      scrub_disturbed <= 1'b1;
    end
  end

  // A deleted slot is probed again before the walk moves on, because the
  // hole is refilled from below and may hold another stale copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_level <= '0;
      scrub_node  <= '0;
    end else if (scrub_advance && scrub_last_node) begin
      scrub_level <= (scrub_level == LAST_LEVEL) ? 3'd0 : scrub_level + 3'd1;
      scrub_node  <= '0;
    end else if (scrub_advance) begin
      scrub_node <= scrub_node + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_result) begin
      scrub_price  <= result_price;
      scrub_seq    <= result_seq[22:0];
      scrub_handle <= result_handle;
      scrub_gen    <= result_gen;
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------

  // Every release of the side is formed one cycle after its issue, when the
  // popped handle's generation has been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= issue_pop || issue_refuse || issue_delete;
    end
  end

  always_ff @(posedge clk) begin
    pending_pop <= issue_pop;
    if (issue_pop) begin
      pending_status <= STATUS_LIVE;
      pending_handle <= root_handle;
      pending_gen    <= root_gen;
      pending_offset <= FALL ? ~root_price : root_price;
      pending_seq    <= root_seq[22:0];
    end else if (issue_refuse) begin
      pending_status <= issue_out_of_band ? STATUS_BAND : STATUS_FULL;
      pending_handle <= issue_handle;
      pending_gen    <= 4'd0;
      pending_offset <= issue_offset;
      pending_seq    <= 23'd0;
    end else if (issue_delete) begin
      pending_status <= STATUS_DROP;
      pending_handle <= scrub_handle;
      pending_gen    <= scrub_gen;
      pending_offset <= FALL ? ~scrub_price : scrub_price;
      pending_seq    <= scrub_seq;
    end
  end

  always_comb begin
    if (!pending_pop) begin
      release_status = pending_status;
    end else if (gen_read_generation == pending_gen) begin
      release_status = STATUS_LIVE;
    end else begin
      release_status = STATUS_DROP;
    end
  end

  assign release_valid = pending_valid;
  assign release_data  = {release_status, FALL, pending_handle, pending_gen,
                          pending_offset, pending_seq};

endmodule
