// ----------------------------------------------------------------------------
// sts_feed_slice.sv : full register slice of the neighbour stream
// ----------------------------------------------------------------------------

module sts_feed_slice (
  input  logic         clk,
  input  logic         rst_n,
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

  localparam int WIDTH = 512 + 64 + 1;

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

  // The skid register follows the input while it is empty, so its enable is
  // the registered ready alone and carries no path from out_tready.
  always_ff @(posedge clk) begin
    if (in_tready) begin
      skid_beat <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= skid_valid ? skid_beat : in_beat;
    end
  end

  assign out_tdata = out_beat[511:0];
  assign out_tkeep = out_beat[575:512];
  assign out_tlast = out_beat[576];

endmodule
