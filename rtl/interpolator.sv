module interpolator #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic [71:0] adc_sample,
  input  logic [11:0] lane_advance,
  input  logic [71:0] lane_phase,
  input  logic [11:0] symbol_valid,
  input  logic        symbol_tag,
  input  logic        symbol_start,
  input  logic        symbol_end,
  output logic [95:0] eq_symbol,
  output logic [11:0] eq_symbol_valid,
  output logic        eq_burst_start,
  output logic        eq_burst_end,
  output logic        eq_symbol_tag
);

  localparam int BEFORE = TAPS / 2 - 1;
  localparam int AFTER = TAPS / 2 + 1;

  // the clock runs from the preload until the last symbols have left the
  // pipeline, so every output register returns to zero before it stops
  logic [11:0] valid_product;
  logic [11:0] valid_sum;
  logic        tag_product;
  logic        tag_sum;
  logic        start_product;
  logic        start_sum;
  logic        end_product;
  logic        end_sum;
  logic        enable;
  logic        pipeline_clk;

  assign enable = lane_enable | (|symbol_valid) | (|valid_product) | (|valid_sum) | (|eq_symbol_valid);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // converter register and sample window
  logic [71:0]            converter_sample;
  logic [71:0]            previous_sample;
  logic [6*BEFORE-1:0]    tail_sample;
  logic [6*(TAPS+12)-1:0] window;

  always_ff @(posedge pipeline_clk) begin
    converter_sample <= adc_sample;
    previous_sample <= converter_sample;
    tail_sample <= previous_sample[71 -: 6*BEFORE];
  end

  assign window = {converter_sample[6*AFTER-1:0], previous_sample, tail_sample};

  // lanes
  for (genvar i = 0; i < 12; i++) begin : lane
    interpolator_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .enable       (enable),
      .window       (window[6*i +: 6*(TAPS+1)]),
      .advance      (lane_advance[i]),
      .phase        (lane_phase[6*i +: 6]),
      .symbol_valid (valid_sum[i]),
      .symbol       (eq_symbol[8*i +: 8])
    );
  end

  // valid, tag, start and end alongside the lanes
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_product <= '0;
      valid_sum <= '0;
      eq_symbol_valid <= '0;
      tag_product <= 1'b0;
      tag_sum <= 1'b0;
      eq_symbol_tag <= 1'b0;
      start_product <= 1'b0;
      start_sum <= 1'b0;
      eq_burst_start <= 1'b0;
      end_product <= 1'b0;
      end_sum <= 1'b0;
      eq_burst_end <= 1'b0;
    end else begin
      valid_product <= symbol_valid;
      valid_sum <= valid_product;
      eq_symbol_valid <= valid_sum;
      tag_product <= symbol_tag;
      tag_sum <= tag_product;
      eq_symbol_tag <= tag_sum;
      start_product <= symbol_start;
      start_sum <= start_product;
      eq_burst_start <= start_sum;
      end_product <= symbol_end;
      end_sum <= end_product;
      eq_burst_end <= end_sum;
    end
  end

endmodule
