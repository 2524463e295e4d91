module interpolator_lane #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [6*(TAPS+1)-1:0] window,
  input  logic                  advance,
  input  logic [5:0]            phase,
  input  logic                  symbol_valid,
  output logic [7:0]            symbol
);

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // taps and coefficients
  // the row is registered whole, so synthesis takes it as the read register
  // of the table; registered tap by tap, it takes the phase register instead
  // and moves the lookup into the cycle of the lane adders
  logic [9*TAPS-1:0] coefficient_row;
  logic [9*TAPS-1:0] tap_row;
  logic signed [5:0] tap_sample [TAPS];
  logic signed [8:0] tap_coefficient [TAPS];

  coefficient_rom #(
    .TAPS (TAPS)
  ) u_coefficient_rom (
    .phase       (phase),
    .coefficient (coefficient_row)
  );

  always_ff @(posedge lane_clk) begin
    tap_row <= coefficient_row;
    for (int k = 0; k < TAPS; k++) begin
      tap_sample[k] <= advance ? window[6*(k+1) +: 6] : window[6*k +: 6];
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_coefficient[k] = tap_row[9*k +: 9];
    end
  end

  // products
  // every product and partial sum fits 14 bits, since samples are at most 32
  // in magnitude and no table row has absolute weights summing to 256
  logic signed [13:0] product [TAPS];

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product[k] <= 14'(tap_sample[k] * tap_coefficient[k]);
    end
  end

  // sum
  logic signed [13:0] product_sum;
  logic signed [13:0] sum;

  always_comb begin
    product_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      product_sum = product_sum + product[k];
    end
  end

  always_ff @(posedge lane_clk) begin
    sum <= product_sum;
  end

  // round half even, saturate
  logic signed [8:0] quotient;
  logic [4:0]        remainder;
  logic              round_up;
  logic signed [9:0] rounded;
  logic signed [7:0] saturated;

  assign quotient = sum[13:5];
  assign remainder = sum[4:0];
  assign round_up = remainder > 5'd16 || remainder == 5'd16 && quotient[0];
  assign rounded = 10'(quotient) + 10'(round_up);
  assign saturated = rounded > 10'sd127 ? 8'sd127 : rounded < -10'sd128 ? -8'sd128 : 8'(rounded);

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      symbol <= '0;
    end else begin
      symbol <= symbol_valid ? saturated : 8'd0;
    end
  end

endmodule
