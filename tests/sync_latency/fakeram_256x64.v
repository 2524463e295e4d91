// stand-in for the SRAM macro: read-first, words unknown until written
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] words [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end

endmodule
