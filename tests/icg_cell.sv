// ----------------------------------------------------------------------------
// icg_cell.sv : behavioural clock gate cells for simulation, one module a
//                flavour (the flavours share one function)
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule

module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
