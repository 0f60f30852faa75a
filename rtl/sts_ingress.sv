// ----------------------------------------------------------------------------
// sts_ingress.sv : lane port registers, price keys and side schedulers
// ----------------------------------------------------------------------------

module sts_ingress #(
  parameter int LEVELS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ready,
  input  logic             enable,
  input  logic [31:0]      base_price,

  // ports
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [45:0]      cmd_data,
  input  logic             evt_valid,
  input  logic [31:0]      evt_price,

  // registers
  input  logic [23:0]      sequence_rise,
  input  logic [23:0]      sequence_fall,
  output logic             advance_rise,
  output logic             advance_fall,
  output logic             command_accepted,
  output logic             overflow,

  // release queue
  input  logic             credit_available,
  output logic             take_credit,
  output logic             release_valid,
  output logic [60:0]      release_data,

  // heaps, index 0 rise and 1 fall
  output logic [1:0]       issue_valid,
  output logic [1:0][1:0]  issue_op,
  output logic [1:0][19:0] issue_price,
  output logic [1:0][23:0] issue_seq,
  output logic [1:0][10:0] issue_handle,
  output logic [1:0][2:0]  issue_level,
  output logic [1:0][9:0]  issue_node,
  input  logic [1:0][19:0] root_price,
  input  logic [1:0][23:0] root_seq,
  input  logic [1:0][10:0] root_handle,
  input  logic [1:0][3:0]  root_gen,
  input  logic [1:0][10:0] root_vacancy,
  input  logic [1:0]       root_empty,
  input  logic [1:0]       result_valid,
  input  logic [1:0][1:0]  result_op,
  input  logic [1:0][19:0] result_price,
  input  logic [1:0][23:0] result_seq,
  input  logic [1:0][10:0] result_handle,
  input  logic [1:0][3:0]  result_gen,
  input  logic [1:0]       result_empty,

  // generation tables, index 0 rise and 1 fall
  output logic [1:0]       gen_read_enable,
  output logic [1:0][10:0] gen_read_handle,
  output logic [1:0]       gen_increment,
  input  logic [1:0][3:0]  gen_read_generation
);

  localparam int RISE = 0;
  localparam int FALL = 1;

  logic        phase;
  logic        command_valid;
  logic        command_cancel;
  logic        command_side;
  logic [10:0] command_handle;
  logic [31:0] command_price;
  logic [32:0] command_difference;
  logic        command_out_of_band;
  logic        event_valid;
  logic [31:0] event_price;
  logic [32:0] event_difference;
  logic        event_below;
  logic        event_above;
  logic [1:0]  side_event_valid;
  logic [1:0][19:0] side_event_key;
  logic [1:0]  side_enqueue;
  logic [1:0]  side_decide;
  logic [1:0][3:0] queue_level;
  logic [1:0]  side_accepted;
  logic [1:0]  side_overflow;
  logic [1:0]  side_advance;
  logic [1:0]  side_take_credit;
  logic [1:0]  side_release_valid;
  logic [1:0][60:0] side_release_data;
  logic [1:0][23:0] side_sequence;
  logic        incoming_valid;
  logic [1:0]  incoming;
  logic        credit_rise;
  logic        credit_fall;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Commands with op 0 or 3, and anything reaching a disabled lane, are
  // dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      event_valid   <= 1'b0;
    end else begin
      command_valid <= cmd_valid && enable && ready && (cmd_data[45] != cmd_data[44]);
      event_valid   <= evt_valid && enable && ready;
    end
  end

  always_ff @(posedge clk) begin
    command_cancel <= cmd_data[45];
    command_side   <= cmd_data[43];
    command_handle <= cmd_data[42:32];
    command_price  <= cmd_data[31:0];
    event_price    <= evt_price;
  end

  // ---------------------------------------------------------------------------
  // Offsets and event keys
  // ---------------------------------------------------------------------------

  // The band is the prices from the base to base + 2^20 - 1 as numbers, so
  // both differences carry a 33rd bit: an insert below the base is out of
  // band, and the band does not wrap past 2^32.
  assign command_difference  = {1'b0, command_price} - {1'b0, base_price};
  assign command_out_of_band = (command_difference[32:20] != 13'd0);

  // An event below the band cannot reach the rise side and reaches every fall
  // order; one above the band is the mirror case. Fall keys are complemented.
  assign event_difference = {1'b0, event_price} - {1'b0, base_price};
  assign event_below      = event_difference[32];
  assign event_above      = !event_below && (event_difference[31:20] != 12'd0);

  assign side_event_valid[RISE] = event_valid && !event_below;
  assign side_event_key[RISE]   = event_above ? 20'hfffff : event_difference[19:0];
  assign side_event_valid[FALL] = event_valid && !event_above;
  assign side_event_key[FALL]   = event_below ? 20'hfffff : ~event_difference[19:0];

  // ---------------------------------------------------------------------------
  // Issue phase
  // ---------------------------------------------------------------------------

  // The rise side issues in even cycles and the fall side in odd ones, each
  // deciding in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign side_decide[RISE]   = phase;
  assign side_decide[FALL]   = !phase;
  assign side_enqueue[RISE]  = command_valid && !command_side;
  assign side_enqueue[FALL]  = command_valid && command_side;
  assign side_sequence[RISE] = sequence_rise;
  assign side_sequence[FALL] = sequence_fall;

  // ---------------------------------------------------------------------------
  // Sides
  // ---------------------------------------------------------------------------

  for (genvar side = 0; side < 2; side++) begin : g_side
    sts_ingress_side #(
      .LEVELS (LEVELS),
      .FALL   (side == FALL)
    ) u_side (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .ready               (ready),
      .decide              (side_decide[side]),
      .enqueue_valid       (side_enqueue[side]),
      .enqueue_cancel      (command_cancel),
      .enqueue_handle      (command_handle),
      .enqueue_offset      (command_difference[19:0]),
      .enqueue_out_of_band (command_out_of_band),
      .base_price          (base_price),
      .event_present       (event_valid),
      .event_price         (event_price),
      .event_valid         (side_event_valid[side]),
      .event_key           (side_event_key[side]),
      .queue_level         (queue_level[side]),
      .accepted            (side_accepted[side]),
      .overflow            (side_overflow[side]),
      .sequence_next       (side_sequence[side]),
      .advance             (side_advance[side]),
      .credit_available    (credit_available),
      .take_credit         (side_take_credit[side]),
      .release_valid       (side_release_valid[side]),
      .release_data        (side_release_data[side]),
      .issue_valid         (issue_valid[side]),
      .issue_op            (issue_op[side]),
      .issue_price         (issue_price[side]),
      .issue_seq           (issue_seq[side]),
      .issue_handle        (issue_handle[side]),
      .issue_level         (issue_level[side]),
      .issue_node          (issue_node[side]),
      .root_price          (root_price[side]),
      .root_seq            (root_seq[side]),
      .root_handle         (root_handle[side]),
      .root_gen            (root_gen[side]),
      .root_vacancy        (root_vacancy[side]),
      .root_empty          (root_empty[side]),
      .result_valid        (result_valid[side]),
      .result_op           (result_op[side]),
      .result_price        (result_price[side]),
      .result_seq          (result_seq[side]),
      .result_handle       (result_handle[side]),
      .result_gen          (result_gen[side]),
      .result_empty        (result_empty[side]),
      .gen_read_enable     (gen_read_enable[side]),
      .gen_read_handle     (gen_read_handle[side]),
      .gen_increment       (gen_increment[side]),
      .gen_read_generation (gen_read_generation[side])
    );
  end

  assign advance_rise     = side_advance[RISE];
  assign advance_fall     = side_advance[FALL];
  assign command_accepted = side_accepted[RISE] || side_accepted[FALL];
  assign overflow         = side_overflow[RISE] || side_overflow[FALL];

  // The sides decide in opposite cycles, so at most one takes a credit and
  // at most one offers a release in any cycle.
  assign take_credit   = side_take_credit[RISE] || side_take_credit[FALL];
  assign release_valid = side_release_valid[RISE] || side_release_valid[FALL];
  assign release_data  = side_release_valid[FALL] ? side_release_data[FALL]
                                                  : side_release_data[RISE];

  // ---------------------------------------------------------------------------
  // Command credit
  // ---------------------------------------------------------------------------

  // A command on the port now is counted against its side at once, so that
  // four free entries cover the three cycles of credit latency.
  assign incoming_valid = cmd_valid && (cmd_data[45] != cmd_data[44]);
  assign incoming[RISE] = incoming_valid && !cmd_data[43];
  assign incoming[FALL] = incoming_valid && cmd_data[43];
  assign credit_rise    = (queue_level[RISE] + 4'(incoming[RISE])) <= 4'd4;
  assign credit_fall    = (queue_level[FALL] + 4'(incoming[FALL])) <= 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready && credit_rise && credit_fall;
    end
  end

endmodule
