// ----------------------------------------------------------------------------
// sts_rel_node_no_reset.sv : release node whose output valid misses its reset
// ----------------------------------------------------------------------------

module sts_rel_node #(
  parameter int WIDTH = 61
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data
);

  logic [1:0]            skid_valid;
  logic [1:0][WIDTH-1:0] skid_data;
  logic [1:0]            candidate_valid;
  logic [1:0][WIDTH-1:0] candidate_data;
  logic [1:0]            taken;
  logic                  out_free;
  logic                  choose_one;
  logic                  prefer_one;
  logic                  any_valid;

  assign in_ready = ~skid_valid;
  assign out_free = !out_valid || out_ready;

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  assign candidate_valid[0] = skid_valid[0] || in_valid[0];
  assign candidate_valid[1] = skid_valid[1] || in_valid[1];
  assign candidate_data[0]  = skid_valid[0] ? skid_data[0] : in_data[0];
  assign candidate_data[1]  = skid_valid[1] ? skid_data[1] : in_data[1];
  assign any_valid          = candidate_valid[0] || candidate_valid[1];

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  assign choose_one = candidate_valid[1] && (!candidate_valid[0] || prefer_one);
  assign taken[0]   = out_free && candidate_valid[0] && !choose_one;
  assign taken[1]   = out_free && choose_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_one <= 1'b0;
    end else if (out_free && any_valid) begin
      prefer_one <= !choose_one;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid registers
  // ---------------------------------------------------------------------------

  // A release that is offered while its skid register is empty is always
  // taken, either by the output or by the skid register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= candidate_valid & ~taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid[0]) begin
      skid_data[0] <= in_data[0];
    end
    if (!skid_valid[1]) begin
      skid_data[1] <= in_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_valid <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && any_valid) begin
      out_data <= {choose_one, candidate_data[choose_one]};
    end
  end

endmodule
