// ----------------------------------------------------------------------------
// sts_lane.sv : one lane partition with two heaps
// ----------------------------------------------------------------------------

module sts_lane #(
  parameter int LEVELS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [45:0] cmd_data,
  input  logic        evt_valid,
  input  logic [31:0] evt_price,
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [60:0] rel_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int RISE = 0;
  localparam int FALL = 1;

  logic             ready;
  logic             enable;
  logic [31:0]      base_price;
  logic [23:0]      sequence_rise;
  logic [23:0]      sequence_fall;
  logic             advance_rise;
  logic             advance_fall;
  logic             command_accepted;
  logic             overflow;
  logic             credit_available;
  logic             take_credit;
  logic             release_valid;
  logic [60:0]      release_data;
  logic [1:0]       heap_ready;
  logic [1:0]       gen_ready;
  logic [1:0]       issue_valid;
  logic [1:0][1:0]  issue_op;
  logic [1:0][19:0] issue_price;
  logic [1:0][23:0] issue_seq;
  logic [1:0][10:0] issue_handle;
  logic [1:0][2:0]  issue_level;
  logic [1:0][9:0]  issue_node;
  logic [1:0][19:0] root_price;
  logic [1:0][23:0] root_seq;
  logic [1:0][10:0] root_handle;
  logic [1:0][3:0]  root_gen;
  logic [1:0][10:0] root_vacancy;
  logic [1:0]       root_empty;
  logic [1:0]       result_valid;
  logic [1:0][1:0]  result_op;
  logic [1:0][19:0] result_price;
  logic [1:0][23:0] result_seq;
  logic [1:0][10:0] result_handle;
  logic [1:0][3:0]  result_gen;
  logic [1:0]       result_empty;
  logic [1:0]       gen_read_enable;
  logic [1:0][10:0] gen_read_handle;
  logic [1:0]       gen_increment;
  logic [1:0][3:0]  gen_read_generation;

  // Chains are stitched by the flow after placement.
  assign scan_out = 4'd0;

  assign ready = (heap_ready == 2'b11) && (gen_ready == 2'b11);

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  sts_ingress #(
    .LEVELS (LEVELS)
  ) u_ingress (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ready               (ready),
    .enable              (enable),
    .base_price          (base_price),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .evt_valid           (evt_valid),
    .evt_price           (evt_price),
    .sequence_rise       (sequence_rise),
    .sequence_fall       (sequence_fall),
    .advance_rise        (advance_rise),
    .advance_fall        (advance_fall),
    .command_accepted    (command_accepted),
    .overflow            (overflow),
    .credit_available    (credit_available),
    .take_credit         (take_credit),
    .release_valid       (release_valid),
    .release_data        (release_data),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .issue_price         (issue_price),
    .issue_seq           (issue_seq),
    .issue_handle        (issue_handle),
    .issue_level         (issue_level),
    .issue_node          (issue_node),
    .root_price          (root_price),
    .root_seq            (root_seq),
    .root_handle         (root_handle),
    .root_gen            (root_gen),
    .root_vacancy        (root_vacancy),
    .root_empty          (root_empty),
    .result_valid        (result_valid),
    .result_op           (result_op),
    .result_price        (result_price),
    .result_seq          (result_seq),
    .result_handle       (result_handle),
    .result_gen          (result_gen),
    .result_empty        (result_empty),
    .gen_read_enable     (gen_read_enable),
    .gen_read_handle     (gen_read_handle),
    .gen_increment       (gen_increment),
    .gen_read_generation (gen_read_generation)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  sts_lane_regs #(
    .LEVELS (LEVELS)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_data     (cfg_out_data),
    .enable           (enable),
    .base_price       (base_price),
    .sequence_rise    (sequence_rise),
    .sequence_fall    (sequence_fall),
    .advance_rise     (advance_rise),
    .advance_fall     (advance_fall),
    .vacancy_rise     (root_vacancy[RISE]),
    .vacancy_fall     (root_vacancy[FALL]),
    .command_accepted (command_accepted),
    .overflow         (overflow),
    .release_leave    (rel_valid && rel_ready),
    .release_status   (rel_data[60:59]),
    .ready            (ready)
  );

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------

  sts_release_queue u_release (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push_valid       (release_valid),
    .push_data        (release_data),
    .take_credit      (take_credit),
    .credit_available (credit_available),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_data         (rel_data)
  );

  // ---------------------------------------------------------------------------
  // Heaps
  // ---------------------------------------------------------------------------

  sts_heap #(
    .LEVELS (LEVELS)
  ) u_heap_rise (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ready         (heap_ready[RISE]),
    .issue_valid   (issue_valid[RISE]),
    .issue_op      (issue_op[RISE]),
    .issue_price   (issue_price[RISE]),
    .issue_seq     (issue_seq[RISE]),
    .issue_handle  (issue_handle[RISE]),
    .issue_gen     (gen_read_generation[RISE]),
    .issue_level   (issue_level[RISE]),
    .issue_node    (issue_node[RISE]),
    .root_price    (root_price[RISE]),
    .root_seq      (root_seq[RISE]),
    .root_handle   (root_handle[RISE]),
    .root_gen      (root_gen[RISE]),
    .root_vacancy  (root_vacancy[RISE]),
    .root_empty    (root_empty[RISE]),
    .result_valid  (result_valid[RISE]),
    .result_op     (result_op[RISE]),
    .result_price  (result_price[RISE]),
    .result_seq    (result_seq[RISE]),
    .result_handle (result_handle[RISE]),
    .result_gen    (result_gen[RISE]),
    .result_empty  (result_empty[RISE])
  );

  sts_heap #(
    .LEVELS (LEVELS)
  ) u_heap_fall (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ready         (heap_ready[FALL]),
    .issue_valid   (issue_valid[FALL]),
    .issue_op      (issue_op[FALL]),
    .issue_price   (issue_price[FALL]),
    .issue_seq     (issue_seq[FALL]),
    .issue_handle  (issue_handle[FALL]),
    .issue_gen     (gen_read_generation[FALL]),
    .issue_level   (issue_level[FALL]),
    .issue_node    (issue_node[FALL]),
    .root_price    (root_price[FALL]),
    .root_seq      (root_seq[FALL]),
    .root_handle   (root_handle[FALL]),
    .root_gen      (root_gen[FALL]),
    .root_vacancy  (root_vacancy[FALL]),
    .root_empty    (root_empty[FALL]),
    .result_valid  (result_valid[FALL]),
    .result_op     (result_op[FALL]),
    .result_price  (result_price[FALL]),
    .result_seq    (result_seq[FALL]),
    .result_handle (result_handle[FALL]),
    .result_gen    (result_gen[FALL]),
    .result_empty  (result_empty[FALL])
  );

  // ---------------------------------------------------------------------------
  // Generation tables
  // ---------------------------------------------------------------------------

  sts_gen_table u_gen_rise (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ready           (gen_ready[RISE]),
    .read_enable     (gen_read_enable[RISE]),
    .read_handle     (gen_read_handle[RISE]),
    .increment       (gen_increment[RISE]),
    .read_generation (gen_read_generation[RISE])
  );

  sts_gen_table u_gen_fall (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ready           (gen_ready[FALL]),
    .read_enable     (gen_read_enable[FALL]),
    .read_handle     (gen_read_handle[FALL]),
    .increment       (gen_increment[FALL]),
    .read_generation (gen_read_generation[FALL])
  );

endmodule
