// ----------------------------------------------------------------------------
// sts_level.sv : one heap level stage with write forwarding
// ----------------------------------------------------------------------------

module sts_level #(
  parameter  int LEVEL               = 0,
  parameter  int LEVELS              = 6,
  localparam int ENTRY_WIDTH         = 59,
  localparam int VACANCY_WIDTH       = (LEVEL >= 3) ? 5 : 2 * (LEVELS - LEVEL) - 1,
  localparam int CHILD_VACANCY_WIDTH = (LEVEL >= 2) ? 5 : 2 * (LEVELS - LEVEL) - 3,
  localparam int SLOT_WIDTH          = ENTRY_WIDTH + VACANCY_WIDTH,
  localparam int CHILD_SLOT_WIDTH    = ENTRY_WIDTH + CHILD_VACANCY_WIDTH,
  localparam int NODE_WIDTH          = (LEVEL == 0) ? 1 : 2 * LEVEL,
  localparam int SELECT_WIDTH        = 2 * LEVEL + 2,
  localparam int ROW_WIDTH           = (LEVEL <= 1) ? 1 : 2 * LEVEL - 2,
  localparam int ADDRESS_WIDTH       = (LEVEL >= 5) ? 8 : 6,
  localparam int PATH_WIDTH          = 2 * LEVELS - 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clearing,
  input  logic [7:0]                    clear_row,

  // Operation in this stage
  input  logic                          stage_valid,
  input  logic [1:0]                    stage_op,
  input  logic [2:0]                    stage_target,
  input  logic [PATH_WIDTH-1:0]         stage_path,
  input  logic [ENTRY_WIDTH-1:0]        stage_entry,
  input  logic [NODE_WIDTH-1:0]         stage_node,
  input  logic [SLOT_WIDTH-1:0]         stage_slot,
  input  logic [4*CHILD_SLOT_WIDTH-1:0] children,

  // Operation for the next stage
  output logic                          next_valid,
  output logic [1:0]                    next_op,
  output logic [2:0]                    next_target,
  output logic [PATH_WIDTH-1:0]         next_path,
  output logic [ENTRY_WIDTH-1:0]        next_entry,
  output logic [SELECT_WIDTH-1:0]       next_node,
  output logic [CHILD_SLOT_WIDTH-1:0]   next_slot,

  // Chosen child, new value of the node and target result
  output logic [SELECT_WIDTH-1:0]       select_node,
  output logic                          write_enable,
  output logic [SLOT_WIDTH-1:0]         write_slot,
  output logic                          result_hit,
  output logic                          result_empty,
  output logic [ENTRY_WIDTH-1:0]        result_entry,

  // Memory of this level
  input  logic                          read_request,
  input  logic [ROW_WIDTH-1:0]          read_row,
  input  logic [255:0]                  read_data,
  output logic [1:0]                    memory_enable,
  output logic                          memory_write,
  output logic [ADDRESS_WIDTH-1:0]      memory_address,
  output logic [255:0]                  memory_write_data,
  output logic [255:0]                  family,
  output logic [255:0]                  row_data,
  input  logic [255:0]                  child_row
);

  localparam int         SIZE       = (4 ** (LEVELS - LEVEL) - 1) / 3;
  localparam int         CHILD_SIZE = (4 ** (LEVELS - LEVEL - 1) - 1) / 3;
  localparam bit         MEMORY     = LEVEL >= 3;
  localparam bit         LEAF       = LEVEL == LEVELS - 1;
  localparam logic [1:0] OP_INSERT  = 2'd0;
  localparam logic [1:0] OP_POP     = 2'd1;
  localparam logic [1:0] OP_DELETE  = 2'd2;
  localparam logic [1:0] OP_PROBE   = 2'd3;

  // ---------------------------------------------------------------------------
  // Key order
  // ---------------------------------------------------------------------------

  // Sequence a is older than b when (b - a) mod 2^24 lies in 1 to 2^23 - 1.
  // That is a compare of the low 23 bits, reversed when bit 23 differs.
  function automatic logic key_less(input logic [43:0] a, input logic [43:0] b);
    logic older;
    older = (a[23] == b[23]) ? (a[22:0] < b[22:0]) : (a[22:0] > b[22:0]);
    return (a[43:24] < b[43:24]) | ((a[43:24] == b[43:24]) & older);
  endfunction

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  logic is_insert;
  logic is_delete;
  logic is_probe;
  logic at_target;
  logic hole;
  logic path_walk;
  logic writes;
  logic clear_now;

  assign is_insert = stage_op == OP_INSERT;
  assign is_delete = stage_op == OP_DELETE;
  assign is_probe  = stage_op == OP_PROBE;
  assign at_target = stage_target == 3'(LEVEL);
  assign hole      = (stage_op == OP_POP) | (is_delete & at_target);
  assign path_walk = (is_delete | is_probe) & !at_target;
  assign writes    = stage_valid & !is_probe;

  // Flop levels are emptied through this write path while the memories clear
  assign clear_now = !MEMORY & clearing;

  // The checks wait for a first reset, because at the top a lane runs from
  // its start state for a few cycles before the reset synchronizers reach it.
  // Synthesis removes the flag with the checks.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Node p
  // ---------------------------------------------------------------------------

  logic [SLOT_WIDTH-1:0]    p_slot;
  logic [ENTRY_WIDTH-1:0]   p_entry;
  logic [VACANCY_WIDTH-1:0] p_vacancy;
  logic                     p_empty;
  logic                     incoming_less;

  // A memory level finds p in its row register, other levels receive it
  assign p_entry       = p_slot[SLOT_WIDTH-1:VACANCY_WIDTH];
  assign p_vacancy     = p_slot[VACANCY_WIDTH-1:0];
  assign p_empty       = p_vacancy == VACANCY_WIDTH'(SIZE);
  assign incoming_less = key_less(stage_entry[58:15], p_entry[58:15]);

  // ---------------------------------------------------------------------------
  // Child select
  // ---------------------------------------------------------------------------

  logic [3:0]                  select;
  logic [1:0]                  child_index;
  logic [CHILD_SLOT_WIDTH-1:0] chosen;
  logic                        any_child;

  if (LEAF) begin : gen_leaf

    assign select    = 4'b0000;
    assign chosen    = '0;
    assign any_child = 1'b0;

  end else begin : gen_select

    logic [CHILD_SLOT_WIDTH-1:0] child [4];
    logic [43:0]                 key [4];
    logic [3:0]                  child_empty;
    logic [3:0]                  child_room;
    logic                        beats_01;
    logic                        beats_02;
    logic                        beats_03;
    logic                        beats_12;
    logic                        beats_13;
    logic                        beats_23;
    logic [3:0]                  winner;
    logic [3:0]                  first_occupied;
    logic [3:0]                  smallest;
    logic [3:0]                  first_room;
    logic [3:0]                  path_child;

    for (genvar index = 0; index < 4; index++) begin : gen_child
      assign child[index]       = children[index*CHILD_SLOT_WIDTH +: CHILD_SLOT_WIDTH];
      assign key[index]         = child[index][CHILD_SLOT_WIDTH-1 -: 44];
      assign child_empty[index] = child[index][CHILD_VACANCY_WIDTH-1:0] == CHILD_VACANCY_WIDTH'(CHILD_SIZE);
      assign child_room[index]  = child[index][CHILD_VACANCY_WIDTH-1:0] != '0;
    end

    // Six comparators, child i beats child j (i < j) unless j is smaller
    assign beats_01 = child_empty[1] | (!child_empty[0] & !key_less(key[1], key[0]));
    assign beats_02 = child_empty[2] | (!child_empty[0] & !key_less(key[2], key[0]));
    assign beats_03 = child_empty[3] | (!child_empty[0] & !key_less(key[3], key[0]));
    assign beats_12 = child_empty[2] | (!child_empty[1] & !key_less(key[2], key[1]));
    assign beats_13 = child_empty[3] | (!child_empty[1] & !key_less(key[3], key[1]));
    assign beats_23 = child_empty[3] | (!child_empty[2] & !key_less(key[3], key[2]));

    assign winner[0] = beats_01 & beats_02 & beats_03;
    assign winner[1] = !beats_01 & beats_12 & beats_13;
    assign winner[2] = !beats_02 & !beats_12 & beats_23;
    assign winner[3] = !beats_03 & !beats_13 & !beats_23;

    assign first_occupied[0] = !child_empty[0];
    assign first_occupied[1] = child_empty[0] & !child_empty[1];
    assign first_occupied[2] = child_empty[0] & child_empty[1] & !child_empty[2];
    assign first_occupied[3] = child_empty[0] & child_empty[1] & child_empty[2] & !child_empty[3];

    // Outside the sequence window three siblings can beat each other in a
    // ring and leave no winner, so the first occupied child is taken instead
    assign smallest = winner | ({4{winner == 4'b0000}} & first_occupied);

    assign first_room[0] = child_room[0];
    assign first_room[1] = !child_room[0] & child_room[1];
    assign first_room[2] = !child_room[0] & !child_room[1] & child_room[2];
    assign first_room[3] = !child_room[0] & !child_room[1] & !child_room[2] & child_room[3];

    assign path_child = 4'b0001 << stage_path[2*(LEVELS-2-LEVEL) +: 2];

    assign select = ({4{hole}} & smallest)
                  | ({4{is_insert}} & first_room)
                  | ({4{path_walk}} & path_child);

    // Flop levels take the chosen child in this cycle, memory levels read it
    // from the child row one cycle later
    if (MEMORY) begin : gen_no_chosen
      assign chosen = '0;
    end else begin : gen_chosen
      always_comb begin
        chosen = '0;
        for (int index = 0; index < 4; index++) begin
          chosen = chosen | ({CHILD_SLOT_WIDTH{select[index]}} & child[index]);
        end
      end
    end

    assign any_child = !(&child_empty);

  end

  assign child_index = {select[3] | select[2], select[3] | select[1]};

  if (LEVEL == 0) begin : gen_root_select
    assign select_node = child_index;
  end else begin : gen_node_select
    assign select_node = {stage_node, child_index};
  end

  // ---------------------------------------------------------------------------
  // New value of p
  // ---------------------------------------------------------------------------

  logic                     take_child;
  logic                     take_incoming;
  logic                     keep_entry;
  logic [ENTRY_WIDTH-1:0]   new_entry;
  logic [VACANCY_WIDTH-1:0] new_vacancy;

  assign take_child    = hole & !clear_now & !MEMORY;
  assign take_incoming = is_insert & (p_empty | incoming_less) & !clear_now;
  assign keep_entry    = (path_walk | (is_insert & !p_empty & !incoming_less)) & !clear_now;

  assign new_entry = ({ENTRY_WIDTH{take_child}} & chosen[CHILD_SLOT_WIDTH-1:CHILD_VACANCY_WIDTH])
                   | ({ENTRY_WIDTH{take_incoming}} & stage_entry)
                   | ({ENTRY_WIDTH{keep_entry}} & p_entry);

  always_comb begin
    if (clear_now) begin
      new_vacancy = VACANCY_WIDTH'(SIZE);
    end else if (is_insert) begin
      new_vacancy = p_vacancy - 1'b1;
    end else begin
      new_vacancy = p_vacancy + 1'b1;
    end
  end

  assign write_enable = writes;
  assign write_slot   = {new_entry, new_vacancy};
  assign result_hit   = stage_valid & at_target & (is_delete | is_probe);
  assign result_empty = p_empty;
  assign result_entry = p_entry;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic stage_clock;

  sts_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  if (LEAF) begin : gen_last_stage

    assign next_valid  = 1'b0;
    assign next_op     = OP_INSERT;
    assign next_target = '0;
    assign next_path   = '0;
    assign next_entry  = '0;
    assign next_node   = '0;
    assign next_slot   = '0;

  end else begin : gen_next_stage

    logic continues;

    assign continues = (is_insert & !p_empty) | (hole & any_child) | path_walk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid <= 1'b0;
      end else begin
        next_valid <= stage_valid & continues;
      end
    end

    always_ff @(posedge stage_clock) begin
      next_op     <= (is_delete & at_target) ? OP_POP : stage_op;
      next_target <= stage_target;
      next_path   <= stage_path;
      next_entry  <= incoming_less ? p_entry : stage_entry;
      next_node   <= select_node;
    end

    // Stages 1 and 2 receive p as the chosen child of the stage above
    if (LEVEL <= 1) begin : gen_next_slot
      always_ff @(posedge stage_clock) begin
        next_slot <= chosen;
      end
    end else begin : gen_no_next_slot
      assign next_slot = '0;
    end

  end

  // ---------------------------------------------------------------------------
  // Memory port, pending write and forwarding
  // ---------------------------------------------------------------------------

  if (MEMORY) begin : gen_memory

    logic [ROW_WIDTH-1:0] stage_row;
    logic [3:0]           slot_select;
    logic [3:0]           pending_new;
    logic [3:0]           pending_keep;
    logic                 pending_fill;
    logic [3:0]           pending_pick;
    logic [63:0]          pending_slot;
    logic [58:0]          fill_entry;
    logic [63:0]          pending_value;
    logic [ROW_WIDTH-1:0] pending_row;
    logic                 row_match;
    logic [3:0]           forward_new;
    logic [3:0]           forward_keep;
    logic                 read_issued;
    logic                 row_clock;
    logic [255:0]         row;

    assign stage_row   = stage_node[NODE_WIDTH-1:2];
    assign row_match   = read_request & writes & (read_row == stage_row);
    assign slot_select = 4'b0001 << stage_node[1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_new  <= 4'b0000;
        pending_keep <= 4'b0000;
        pending_fill <= 1'b0;
        forward_new  <= 4'b0000;
        forward_keep <= 4'b0000;
        read_issued  <= 1'b0;
      end else begin
        pending_new  <= {4{writes}} & slot_select;
        pending_keep <= {4{writes}} & ~slot_select;
        pending_fill <= writes & hole & !LEAF;
        forward_new  <= {4{row_match}} & slot_select;
        forward_keep <= {4{row_match}} & ~slot_select;
        read_issued  <= read_request;
      end
    end

    always_ff @(posedge stage_clock) begin
      pending_slot <= write_slot;
      pending_pick <= select;
      pending_row  <= stage_row;
    end

    always_comb begin
      fill_entry = '0;
      for (int index = 0; index < 4; index++) begin
        fill_entry = fill_entry | ({59{pending_pick[index]}} & child_row[64*index+5 +: 59]);
      end
    end

    assign pending_value = pending_fill ? {fill_entry, pending_slot[4:0]} : pending_slot;

    // The pending row is the row register with p's new slot, or empty slots
    // while the memories clear
    for (genvar index = 0; index < 4; index++) begin : gen_write_data
      assign memory_write_data[64*index +: 64] = ({64{pending_new[index]}} & pending_value)
                                               | ({64{pending_keep[index]}} & row[64*index +: 64])
                                               | {59'd0, {5{clearing}} & 5'(SIZE)};
    end

    // The next operation's read sees the pending row when the rows match.
    // The selects are registered one cycle ahead and kept separate for each
    // slot, so that no single flop drives the whole row.
    for (genvar index = 0; index < 4; index++) begin : gen_forward
      assign family[64*index +: 64] = forward_new[index]  ? pending_value
                                    : forward_keep[index] ? row[64*index +: 64]
                                    :                       read_data[64*index +: 64];
    end

    sts_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= family;
    end

    assign row_data = row;
    assign p_slot   = SLOT_WIDTH'(row[64*stage_node[1:0] +: 64]);

    assign memory_address = clearing     ? clear_row[ADDRESS_WIDTH-1:0]
                          : read_request ? ADDRESS_WIDTH'(read_row)
                          :                ADDRESS_WIDTH'(pending_row);

    assign memory_enable[0] = clearing | read_request | pending_new[0] | pending_new[1];
    assign memory_enable[1] = clearing | read_request | pending_new[2] | pending_new[3];
    assign memory_write     = clearing | (|pending_new);

    // Reads and writes fall on opposite parities
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(read_request && (|pending_new)));
      end
    end

  end else begin : gen_flop_level

    assign memory_enable     = 2'b00;
    assign memory_write      = 1'b0;
    assign memory_address    = '0;
    assign memory_write_data = '0;
    assign family            = '0;
    assign row_data          = '0;
    assign p_slot            = stage_slot;

  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && stage_valid) begin
      assert (!(is_insert && p_vacancy == '0));
      assert (!(hole && p_empty));
    end
  end

endmodule
