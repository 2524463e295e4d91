// stand-in for the SRAM macro: the platform's model does not parse in Icarus
// (its specify block), and no chain passes through the macro, so its read data
// is left unknown
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = 64'bx;

endmodule
