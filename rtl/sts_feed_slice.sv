// ----------------------------------------------------------------------------
// sts_feed_slice.sv : full register slice of the neighbour stream
// ----------------------------------------------------------------------------

module sts_feed_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,
  input  logic [63:0]  in_tkeep,
  input  logic         in_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast
);

  localparam int WIDTH  = 512 + 64 + 1;
  localparam int GROUP  = 64;
  localparam int GROUPS = WIDTH / GROUP;

  logic [WIDTH-1:0] in_beat;
  logic [WIDTH-1:0] skid_beat;
  logic [WIDTH-1:0] out_beat;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             take;
  logic             out_free;
  logic             out_load;

  assign in_beat  = {in_tlast, in_tkeep, in_tdata};
  assign take     = in_tvalid && in_tready;
  assign out_free = !out_tvalid || out_tready;
  assign out_load = out_free && (skid_valid || in_tvalid);

  assign skid_valid_next = !out_free && (skid_valid || take);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      in_tready  <= 1'b0;
    end else begin
      if (out_free) begin
        out_tvalid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_tready  <= !skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data and skid registers
  // ---------------------------------------------------------------------------

  // Each group of 64 bits (the last one with tlast) is written through its own
  // clock gate instead of hold multiplexers, so the late load enable from the
  // ports drives nine gates. The skid register follows the input while it is
  // empty, so its enable is the registered ready alone.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = group * GROUP;
    localparam int HIGH = (group == GROUPS - 1) ? WIDTH - 1 : LOW + GROUP - 1;

    logic skid_clock;
    logic out_clock;

    sts_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (in_tready),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    sts_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_beat[HIGH:LOW] <= in_beat[HIGH:LOW];
    end

    always_ff @(posedge out_clock) begin
      out_beat[HIGH:LOW] <= skid_valid ? skid_beat[HIGH:LOW] : in_beat[HIGH:LOW];
    end
  end

  assign out_tdata = out_beat[511:0];
  assign out_tkeep = out_beat[575:512];
  assign out_tlast = out_beat[576];

endmodule
