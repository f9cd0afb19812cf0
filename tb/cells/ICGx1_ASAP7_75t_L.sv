// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv : clock gate cell model for own simulations
// ----------------------------------------------------------------------------
// The kit ships Verilog for its RVT cells only. The sign-off command brings
// its own model of this cell, so this file stays out of the design lists.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
