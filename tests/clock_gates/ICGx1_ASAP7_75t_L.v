// two-state stand-in for the kit's clock gate: the enable latch is open while
// CLK is low, so an enable decided in a cycle gates the edge that ends it
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
