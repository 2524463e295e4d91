// behavioural stand-in for the fakeram_256x64 macro, written for the four-state reset simulation; its words are unknown until written, and an unknown pin makes the read and every word it may write unknown
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] words [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown({ce_in, addr_in})) begin
        rd_out <= 64'bx;
        if (we_in !== 1'b0)
          for (i = 0; i < 256; i = i + 1)
            words[i] <= 64'bx;
      end
      else begin
        if (we_in !== 1'b0)
          words[addr_in] <= we_in ? wd_in : 64'bx;
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
