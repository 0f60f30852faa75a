// ----------------------------------------------------------------------------
// sts_release_queue_no_reset.sv : release queue whose count misses its reset
// ----------------------------------------------------------------------------

module sts_release_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [60:0] push_data,
  input  logic        take_credit,
  output logic        credit_available,
  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [60:0] rel_data
);

  // The output register holds the eighth release.
  localparam int DEPTH   = 7;
  localparam int CREDITS = DEPTH + 1;

  logic [DEPTH-1:0][60:0] entry;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic [3:0]             outstanding;
  logic                   output_free;
  logic                   queue_empty;
  logic                   take_entry;
  logic                   bypass;
  logic                   write_entry;
  logic                   leave;

  assign output_free = !rel_valid || rel_ready;
  assign queue_empty = (count == 3'd0);
  assign take_entry  = output_free && !queue_empty;
  assign bypass      = output_free && queue_empty && push_valid;
  assign write_entry = push_valid && !bypass;
  assign leave       = rel_valid && rel_ready;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Entries are written through clock gates instead of hold multiplexers.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [60:0] data;

    sts_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry && tail == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
    end else begin
      if (write_entry) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (take_entry) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      count <= count + 3'(write_entry) - 3'(take_entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_data  <= '0;
    end else if (output_free) begin
      rel_valid <= !queue_empty || push_valid;
      if (!queue_empty) begin
        rel_data <= entry[head];
      end else if (push_valid) begin
        rel_data <= push_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(take_credit) - 4'(leave);
    end
  end

  assign credit_available = (outstanding != 4'(CREDITS));

endmodule
