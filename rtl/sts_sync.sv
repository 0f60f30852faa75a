// ----------------------------------------------------------------------------
// sts_sync.sv : two-flop synchronizer
// ----------------------------------------------------------------------------

module sts_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= data_in;
      stage_last  <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
