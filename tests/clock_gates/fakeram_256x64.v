// two-state stand-in for the SRAM macro: a write stores its word, and every
// access reads the word as it was before the edge
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end
  end

endmodule
