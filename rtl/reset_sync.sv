module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  // assertion and release are both synchronized, so every register of the
  // domain sees the reset change at the same edge
  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= reset_n_in;
    second_stage_n <= first_stage_n;
  end

  // shift mode takes the reset straight from the pin, since these two
  // flops are left out of the scan chains
  assign reset = scan_mode ? !reset_n_in : !second_stage_n;

endmodule
