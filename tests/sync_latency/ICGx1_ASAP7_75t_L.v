// stand-in for the ASAP7 clock gate: a latch open while CLK is low
module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
