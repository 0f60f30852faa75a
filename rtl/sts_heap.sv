// ----------------------------------------------------------------------------
// sts_heap.sv : pipelined four-ary heap of one side
// ----------------------------------------------------------------------------

module sts_heap #(
  parameter int LEVELS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready,

  // Operation issue
  input  logic        issue_valid,
  input  logic [1:0]  issue_op,
  input  logic [19:0] issue_price,
  input  logic [23:0] issue_seq,
  input  logic [10:0] issue_handle,
  input  logic [3:0]  issue_gen,
  input  logic [2:0]  issue_level,
  input  logic [9:0]  issue_node,

  // Root
  output logic [19:0] root_price,
  output logic [23:0] root_seq,
  output logic [10:0] root_handle,
  output logic [3:0]  root_gen,
  output logic [10:0] root_vacancy,
  output logic        root_empty,

  // Delete and probe result
  output logic        result_valid,
  output logic [1:0]  result_op,
  output logic [19:0] result_price,
  output logic [23:0] result_seq,
  output logic [10:0] result_handle,
  output logic [3:0]  result_gen,
  output logic        result_empty
);

  localparam int ENTRY_WIDTH = 59;
  localparam int PATH_WIDTH  = 2 * LEVELS - 2;
  localparam int ROOT_SIZE   = (4 ** LEVELS - 1) / 3;
  localparam int VACANCY0    = 2 * LEVELS - 1;
  localparam int VACANCY1    = 2 * LEVELS - 3;
  localparam int VACANCY2    = 2 * LEVELS - 5;
  localparam int SLOT0       = ENTRY_WIDTH + VACANCY0;
  localparam int SLOT1       = ENTRY_WIDTH + VACANCY1;
  localparam int SLOT2       = ENTRY_WIDTH + VACANCY2;

  // ---------------------------------------------------------------------------
  // Row clear after reset
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clearing  <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  assign ready = !clearing;

  // ---------------------------------------------------------------------------
  // Stage signals
  // ---------------------------------------------------------------------------

  logic                   stage0_valid;
  logic [1:0]             stage0_op;
  logic [2:0]             stage0_target;
  logic [PATH_WIDTH-1:0]  stage0_path;
  logic [ENTRY_WIDTH-1:0] stage0_entry;
  logic [2:0]             path_shift;

  logic                   stage1_valid;
  logic [1:0]             stage1_op;
  logic [2:0]             stage1_target;
  logic [PATH_WIDTH-1:0]  stage1_path;
  logic [ENTRY_WIDTH-1:0] stage1_entry;
  logic [1:0]             stage1_node;
  logic [SLOT1-1:0]       stage1_slot;

  logic                   stage2_valid;
  logic [1:0]             stage2_op;
  logic [2:0]             stage2_target;
  logic [PATH_WIDTH-1:0]  stage2_path;
  logic [ENTRY_WIDTH-1:0] stage2_entry;
  logic [3:0]             stage2_node;
  logic [SLOT2-1:0]       stage2_slot;

  logic                   stage3_valid;
  logic [1:0]             stage3_op;
  logic [2:0]             stage3_target;
  logic [PATH_WIDTH-1:0]  stage3_path;
  logic [ENTRY_WIDTH-1:0] stage3_entry;
  logic [5:0]             stage3_node;

  logic                   stage4_valid;
  logic [1:0]             stage4_op;
  logic [2:0]             stage4_target;
  logic [PATH_WIDTH-1:0]  stage4_path;
  logic [ENTRY_WIDTH-1:0] stage4_entry;
  logic [7:0]             stage4_node;

  logic                   stage5_valid;
  logic [1:0]             stage5_op;
  logic [2:0]             stage5_target;
  logic [PATH_WIDTH-1:0]  stage5_path;
  logic [ENTRY_WIDTH-1:0] stage5_entry;
  logic [9:0]             stage5_node;

  logic [3:0]             level1_select;
  logic [5:0]             level2_select;
  logic [7:0]             level3_select;

  logic                   level0_write_enable;
  logic                   level1_write_enable;
  logic                   level2_write_enable;
  logic [SLOT0-1:0]       level0_write_slot;
  logic [SLOT1-1:0]       level1_write_slot;
  logic [SLOT2-1:0]       level2_write_slot;

  logic [5:0]             result_hit;
  logic [5:0]             result_slot_empty;

  logic [4*SLOT1-1:0]     level0_children;
  logic [4*SLOT2-1:0]     level1_children;

  logic [1:0]             level3_enable;
  logic                   level3_write;
  logic [5:0]             level3_address;
  logic [255:0]           level3_write_data;
  logic [255:0]           level3_read_data;
  logic [255:0]           level3_family;

  logic [1:0]             level4_enable;
  logic                   level4_write;
  logic [5:0]             level4_address;
  logic [255:0]           level4_write_data;
  logic [255:0]           level4_read_data;
  logic [255:0]           level4_family;

  logic [255:0]           level4_row;
  logic [255:0]           level5_family;
  logic [255:0]           level5_row;
  logic [ENTRY_WIDTH-1:0] result_entries [6];

  // Stage 0 takes the issue directly, with the target path aligned so that
  // stage L finds its child index at a fixed bit position
  assign stage0_valid  = issue_valid;
  assign stage0_op     = issue_op;
  assign stage0_target = issue_level;
  assign stage0_entry  = {issue_price, issue_seq, issue_handle, issue_gen};
  assign path_shift    = 3'(LEVELS - 1) - issue_level;
  assign stage0_path   = issue_node[PATH_WIDTH-1:0] << {path_shift, 1'b0};

  // ---------------------------------------------------------------------------
  // Flop levels
  // ---------------------------------------------------------------------------

  // Each slot has its own clock gate. An operation writes one slot of a
  // level, so the slots need no hold multiplexers.
  logic [SLOT0-1:0] root_slot;
  logic [SLOT2-1:0] level2_slot [16];
  logic             root_clock;

  sts_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (level0_write_enable | clearing),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    root_slot <= level0_write_slot;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_level1
    logic             slot_clock;
    logic [SLOT1-1:0] slot_value;

    sts_clock_gate u_gate (
      .clk         (clk),
      .enable      ((level1_write_enable & (stage1_node == 2'(slot))) | clearing),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_value <= level1_write_slot;
    end

    assign level0_children[slot*SLOT1 +: SLOT1] = slot_value;
  end

  for (genvar slot = 0; slot < 16; slot++) begin : gen_level2
    logic             slot_clock;
    logic [SLOT2-1:0] slot_value;

    sts_clock_gate u_gate (
      .clk         (clk),
      .enable      ((level2_write_enable & (stage2_node == 4'(slot))) | clearing),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_value <= level2_write_slot;
    end

    assign level2_slot[slot] = slot_value;
  end

  for (genvar child = 0; child < 4; child++) begin : gen_level1_children
    assign level1_children[child*SLOT2 +: SLOT2] = level2_slot[{stage1_node, 2'(child)}];
  end

  // ---------------------------------------------------------------------------
  // Stages 0 to 2 on flop levels
  // ---------------------------------------------------------------------------

  sts_level #(
    .LEVEL  (0),
    .LEVELS (LEVELS)
  ) u_level0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .stage_valid       (stage0_valid),
    .stage_op          (stage0_op),
    .stage_target      (stage0_target),
    .stage_path        (stage0_path),
    .stage_entry       (stage0_entry),
    .stage_node        (1'b0),
    .stage_slot        (root_slot),
    .children          (level0_children),
    .next_valid        (stage1_valid),
    .next_op           (stage1_op),
    .next_target       (stage1_target),
    .next_path         (stage1_path),
    .next_entry        (stage1_entry),
    .next_node         (stage1_node),
    .next_slot         (stage1_slot),
    .select_node       (),
    .write_enable      (level0_write_enable),
    .write_slot        (level0_write_slot),
    .result_hit        (result_hit[0]),
    .result_empty      (result_slot_empty[0]),
    .result_entry      (result_entries[0]),
    .read_request      (1'b0),
    .read_row          (1'b0),
    .read_data         ('0),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_write_data (),
    .family            (),
    .row_data          (),
    .child_row         ('0)
  );

  sts_level #(
    .LEVEL  (1),
    .LEVELS (LEVELS)
  ) u_level1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .stage_valid       (stage1_valid),
    .stage_op          (stage1_op),
    .stage_target      (stage1_target),
    .stage_path        (stage1_path),
    .stage_entry       (stage1_entry),
    .stage_node        (stage1_node),
    .stage_slot        (stage1_slot),
    .children          (level1_children),
    .next_valid        (stage2_valid),
    .next_op           (stage2_op),
    .next_target       (stage2_target),
    .next_path         (stage2_path),
    .next_entry        (stage2_entry),
    .next_node         (stage2_node),
    .next_slot         (stage2_slot),
    .select_node       (level1_select),
    .write_enable      (level1_write_enable),
    .write_slot        (level1_write_slot),
    .result_hit        (result_hit[1]),
    .result_empty      (result_slot_empty[1]),
    .result_entry      (result_entries[1]),
    .read_request      (1'b0),
    .read_row          (1'b0),
    .read_data         ('0),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_write_data (),
    .family            (),
    .row_data          (),
    .child_row         ('0)
  );

  sts_level #(
    .LEVEL  (2),
    .LEVELS (LEVELS)
  ) u_level2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .stage_valid       (stage2_valid),
    .stage_op          (stage2_op),
    .stage_target      (stage2_target),
    .stage_path        (stage2_path),
    .stage_entry       (stage2_entry),
    .stage_node        (stage2_node),
    .stage_slot        (stage2_slot),
    .children          (level3_family),
    .next_valid        (stage3_valid),
    .next_op           (stage3_op),
    .next_target       (stage3_target),
    .next_path         (stage3_path),
    .next_entry        (stage3_entry),
    .next_node         (stage3_node),
    .next_slot         (),
    .select_node       (level2_select),
    .write_enable      (level2_write_enable),
    .write_slot        (level2_write_slot),
    .result_hit        (result_hit[2]),
    .result_empty      (result_slot_empty[2]),
    .result_entry      (result_entries[2]),
    .read_request      (1'b0),
    .read_row          ('0),
    .read_data         ('0),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_write_data (),
    .family            (),
    .row_data          (),
    .child_row         ('0)
  );

  // ---------------------------------------------------------------------------
  // Stages 3 and 4 with their memories
  // ---------------------------------------------------------------------------

  sts_level #(
    .LEVEL  (3),
    .LEVELS (LEVELS)
  ) u_level3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .stage_valid       (stage3_valid),
    .stage_op          (stage3_op),
    .stage_target      (stage3_target),
    .stage_path        (stage3_path),
    .stage_entry       (stage3_entry),
    .stage_node        (stage3_node),
    .stage_slot        ('0),
    .children          (level4_family),
    .next_valid        (stage4_valid),
    .next_op           (stage4_op),
    .next_target       (stage4_target),
    .next_path         (stage4_path),
    .next_entry        (stage4_entry),
    .next_node         (stage4_node),
    .next_slot         (),
    .select_node       (level3_select),
    .write_enable      (),
    .write_slot        (),
    .result_hit        (result_hit[3]),
    .result_empty      (result_slot_empty[3]),
    .result_entry      (result_entries[3]),
    .read_request      (stage1_valid),
    .read_row          (level1_select),
    .read_data         (level3_read_data),
    .memory_enable     (level3_enable),
    .memory_write      (level3_write),
    .memory_address    (level3_address),
    .memory_write_data (level3_write_data),
    .family            (level3_family),
    .row_data          (),
    .child_row         (level4_row)
  );

  sts_sram_64x256 u_level3_memory (
    .clk        (clk),
    .enable     (|level3_enable),
    .write      (level3_write),
    .address    (level3_address),
    .write_data (level3_write_data),
    .read_data  (level3_read_data)
  );

  sts_level #(
    .LEVEL  (4),
    .LEVELS (LEVELS)
  ) u_level4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .stage_valid       (stage4_valid),
    .stage_op          (stage4_op),
    .stage_target      (stage4_target),
    .stage_path        (stage4_path),
    .stage_entry       (stage4_entry),
    .stage_node        (stage4_node),
    .stage_slot        ('0),
    .children          (level5_family),
    .next_valid        (stage5_valid),
    .next_op           (stage5_op),
    .next_target       (stage5_target),
    .next_path         (stage5_path),
    .next_entry        (stage5_entry),
    .next_node         (stage5_node),
    .next_slot         (),
    .select_node       (),
    .write_enable      (),
    .write_slot        (),
    .result_hit        (result_hit[4]),
    .result_empty      (result_slot_empty[4]),
    .result_entry      (result_entries[4]),
    .read_request      (stage2_valid),
    .read_row          (level2_select),
    .read_data         (level4_read_data),
    .memory_enable     (level4_enable),
    .memory_write      (level4_write),
    .memory_address    (level4_address),
    .memory_write_data (level4_write_data),
    .family            (level4_family),
    .row_data          (level4_row),
    .child_row         (level5_row)
  );

  sts_sram_64x256 u_level4_memory (
    .clk        (clk),
    .enable     (|level4_enable),
    .write      (level4_write),
    .address    (level4_address),
    .write_data (level4_write_data),
    .read_data  (level4_read_data)
  );

  // ---------------------------------------------------------------------------
  // Stage 5 with its two memories
  // ---------------------------------------------------------------------------

  if (LEVELS == 6) begin : gen_level5

    logic [1:0]   level5_enable;
    logic         level5_write;
    logic [7:0]   level5_address;
    logic [255:0] level5_write_data;
    logic [255:0] level5_read_data;

    sts_level #(
      .LEVEL  (5),
      .LEVELS (LEVELS)
    ) u_level5 (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .clearing          (clearing),
      .clear_row         (clear_row),
      .stage_valid       (stage5_valid),
      .stage_op          (stage5_op),
      .stage_target      (stage5_target),
      .stage_path        (stage5_path),
      .stage_entry       (stage5_entry),
      .stage_node        (stage5_node),
      .stage_slot        ('0),
      .children          ('0),
      .next_valid        (),
      .next_op           (),
      .next_target       (),
      .next_path         (),
      .next_entry        (),
      .next_node         (),
      .next_slot         (),
      .select_node       (),
      .write_enable      (),
      .write_slot        (),
      .result_hit        (result_hit[5]),
      .result_empty      (result_slot_empty[5]),
      .result_entry      (result_entries[5]),
      .read_request      (stage3_valid),
      .read_row          (level3_select),
      .read_data         (level5_read_data),
      .memory_enable     (level5_enable),
      .memory_write      (level5_write),
      .memory_address    (level5_address),
      .memory_write_data (level5_write_data),
      .family            (level5_family),
      .row_data          (level5_row),
      .child_row         ('0)
    );

    // Slots 0 and 1 of each family
    sts_sram_256x128 u_level5_memory_low (
      .clk        (clk),
      .enable     (level5_enable[0]),
      .write      (level5_write),
      .address    (level5_address),
      .write_data (level5_write_data[127:0]),
      .read_data  (level5_read_data[127:0])
    );

    // Slots 2 and 3 of each family
    sts_sram_256x128 u_level5_memory_high (
      .clk        (clk),
      .enable     (level5_enable[1]),
      .write      (level5_write),
      .address    (level5_address),
      .write_data (level5_write_data[255:128]),
      .read_data  (level5_read_data[255:128])
    );

  end else begin : gen_no_level5

    assign level5_family        = '0;
    assign level5_row           = '0;
    assign result_entries[5]    = '0;
    assign result_hit[5]        = 1'b0;
    assign result_slot_empty[5] = 1'b0;

  end

  // ---------------------------------------------------------------------------
  // Root
  // ---------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] root_entry;

  assign root_entry   = root_slot[SLOT0-1:VACANCY0];
  assign root_price   = root_entry[58:39];
  assign root_seq     = root_entry[38:15];
  assign root_handle  = root_entry[14:4];
  assign root_gen     = root_entry[3:0];
  assign root_vacancy = 11'(root_slot[VACANCY0-1:0]);
  assign root_empty   = root_slot[VACANCY0-1:0] == VACANCY0'(ROOT_SIZE);

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic [ENTRY_WIDTH-1:0] result_entry;
  logic [ENTRY_WIDTH-1:0] result_next_entry;
  logic [1:0]             result_next_op;
  logic                   result_next_empty;

  always_comb begin
    result_next_entry = '0;
    for (int level = 0; level < 6; level++) begin
      result_next_entry = result_next_entry | ({ENTRY_WIDTH{result_hit[level]}} & result_entries[level]);
    end
    result_next_op    = ({2{result_hit[0]}} & stage0_op)
                      | ({2{result_hit[1]}} & stage1_op)
                      | ({2{result_hit[2]}} & stage2_op)
                      | ({2{result_hit[3]}} & stage3_op)
                      | ({2{result_hit[4]}} & stage4_op)
                      | ({2{result_hit[5]}} & stage5_op);
    result_next_empty = |(result_hit & result_slot_empty);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |result_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_op    <= result_next_op;
    result_entry <= result_next_entry;
    result_empty <= result_next_empty;
  end

  assign result_price  = result_entry[58:39];
  assign result_seq    = result_entry[38:15];
  assign result_handle = result_entry[14:4];
  assign result_gen    = result_entry[3:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Operations issue at least two cycles apart and on one parity. The flag
  // is set while the last issue lies an odd number of cycles back.
  logic issue_seen;
  logic issue_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seen <= 1'b0;
      issue_odd  <= 1'b0;
    end else begin
      issue_seen <= issue_seen | issue_valid;
      issue_odd  <= issue_valid | !issue_odd;
    end
  end

  // The checks wait for a first reset, because at the top a lane runs from
  // its start state for a few cycles before the reset synchronizers reach it.
  // Synthesis removes the flag with the checks.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue_valid && !ready));
      assert (!(issue_valid && issue_seen && issue_odd));
      assert (!(issue_valid && issue_op[1] && issue_level >= 3'(LEVELS)));
      assert ((result_hit & (result_hit - 6'd1)) == 6'd0);
    end
  end

endmodule
