// ----------------------------------------------------------------------------
// sts_gen_table.sv : handle generations of one side
// ----------------------------------------------------------------------------

module sts_gen_table (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,
  input  logic        read_enable,
  input  logic [10:0] read_handle,
  input  logic        increment,
  output logic [3:0]  read_generation
);

  logic        clearing;
  logic [7:0]  clear_row;
  logic [10:0] last_handle;
  logic [3:0]  next_generation;
  logic [31:0] incremented_row;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  // ---------------------------------------------------------------------------
  // Row clear after reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // ---------------------------------------------------------------------------
  // Read and increment
  // ---------------------------------------------------------------------------

  // An increment rewrites the row read in the cycle before, so the handle of
  // that read is kept for the row address and the nibble position.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      last_handle <= read_handle;
    end
  end

  assign read_generation = memory_read_data[4 * last_handle[2:0] +: 4];
  assign next_generation = read_generation + 4'd1;

  // The row is built with shifts rather than a variable part-select on the
  // left, because Yosys writes that select with a negative base, which the
  // simulator then places at bit 0.
  assign incremented_row = (memory_read_data & ~(32'hf << (4 * last_handle[2:0])))
                         | (32'(next_generation) << (4 * last_handle[2:0]));

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  assign memory_enable     = clearing || read_enable || increment;
  assign memory_write      = clearing || increment;
  assign memory_address    = clearing  ? clear_row
                           : increment ? last_handle[10:3]
                           :             read_handle[10:3];
  assign memory_write_data = clearing ? 32'd0 : incremented_row;

  sts_sram_256x32 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

endmodule
