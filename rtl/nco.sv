module nco (
  input  logic               clk,
  input  logic               reset,
  input  logic               preload_select,
  input  logic        [27:0] preload_phase,
  input  logic signed [1:0]  preload_lane_shift,
  input  logic               nominal_period,
  input  logic               join_select,
  input  logic signed [23:0] join_frequency,
  input  logic signed [23:0] frequency,
  input  logic signed [24:0] correction,
  input  logic               nominal_twelve,
  input  logic               shift_enable,
  output logic        [27:0] phase,
  output logic        [11:0] lane_advance,
  output logic        [71:0] lane_phase,
  output logic               twelve_now,
  output logic               twelve_symbols,
  output logic signed [2:0]  lane_shift,
  output logic               lane_shift_error
);

  localparam logic [27:0] NOMINAL_PERIOD = 28'd137544691;
  localparam logic [28:0] NOMINAL_STEP_11 = 29'(11 * 137544691 - 12 * 134217728);
  localparam logic [27:0] NOMINAL_STEP_12 = 28'(12 * 137544691 - 12 * 134217728);

  // period for the next cycle
  logic signed [23:0] frequency_select;

  always_comb begin
    if (preload_select) begin
      frequency_select = '0;
    end else if (join_select) begin
      frequency_select = join_frequency;
    end else if (nominal_period) begin
      frequency_select = '0;
    end else begin
      frequency_select = frequency;
    end
  end

  // step registers
  // the correction is added into both increments a cycle early, so the
  // one-cycle loop is a two-input add, the sign select and the preload mux;
  // the multiples of the frequency are written as shifted terms so that each
  // register input is one carry-save sum
  logic [28:0] step_11;
  logic [27:0] step_12;
  logic [27:0] lane_offset [1:11];
  logic [28:0] frequency_wide;
  logic [28:0] correction_wide;

  assign frequency_wide = 29'(frequency_select);
  assign correction_wide = 29'(correction);

  always_ff @(posedge clk) begin
    step_11 <= NOMINAL_STEP_11 + (frequency_wide << 3) + (frequency_wide << 1) + frequency_wide + correction_wide;
    step_12 <= NOMINAL_STEP_12 + 28'(frequency_wide << 3) + 28'(frequency_wide << 2) + correction_wide[27:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 12; i++) begin
      logic [27:0] multiple;
      multiple = 28'(i) * NOMINAL_PERIOD;
      for (int j = 0; j < 4; j++) begin
        if (i[j]) begin
          multiple = multiple + 28'(frequency_wide << j);
        end
      end
      lane_offset[i] <= multiple;
    end
  end

  // phase loop
  (* keep *) logic [27:0] loop_phase;
  logic        [28:0] loop_sum_11;
  logic        [27:0] loop_sum_12;

  assign loop_sum_11 = {1'b0, loop_phase} + step_11;
  assign loop_sum_12 = loop_phase + step_12;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_phase <= '0;
    end else if (preload_select) begin
      loop_phase <= preload_phase;
    end else if (loop_sum_11[28]) begin
      loop_phase <= loop_sum_12;
    end else begin
      loop_phase <= loop_sum_11[27:0];
    end
  end

  // lane copy of the loop
  // same value as loop_phase from its own adders, so the lane adders and the
  // state capture never load the one-cycle loop
  (* keep *) logic [27:0] lane_copy;
  logic        [28:0] copy_sum_11;
  logic        [27:0] copy_sum_12;

  assign copy_sum_11 = {1'b0, lane_copy} + step_11;
  assign copy_sum_12 = lane_copy + step_12;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_copy <= '0;
    end else if (preload_select) begin
      lane_copy <= preload_phase;
    end else if (copy_sum_11[28]) begin
      lane_copy <= copy_sum_12;
    end else begin
      lane_copy <= copy_sum_11[27:0];
    end
  end

  assign phase = lane_copy;

  // lane phases
  // the base sample of lane i is i or i + 1, so bit 27 of the lane phase
  // against the parity of i tells which
  logic [27:0] lane_sum [0:11];

  always_comb begin
    lane_sum[0] = lane_copy;
    for (int i = 1; i < 12; i++) begin
      lane_sum[i] = lane_copy + lane_offset[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      lane_advance[i] <= lane_sum[i][27] ^ i[0];
      lane_phase[6*i +: 6] <= lane_sum[i][26:21];
    end
  end

  // lane shift counter
  // w steps a cycle behind the counts, so lane_shift in cycle n holds w(n-1)
  assign twelve_now = copy_sum_11[28];

  logic              preload_delayed;
  logic signed [2:0] preload_shift_delayed;
  logic              shift_delayed;
  logic              nominal_delayed;
  logic signed [3:0] shift_next;
  logic              shift_inside;

  always_ff @(posedge clk) begin
    if (reset) begin
      twelve_symbols <= 1'b0;
      preload_delayed <= 1'b0;
      shift_delayed <= 1'b0;
      nominal_delayed <= 1'b0;
    end else begin
      twelve_symbols <= twelve_now;
      preload_delayed <= preload_select;
      shift_delayed <= shift_enable;
      nominal_delayed <= nominal_twelve;
    end
  end

  always_ff @(posedge clk) begin
    preload_shift_delayed <= 3'(preload_lane_shift);
  end

  assign shift_next = 4'(lane_shift) + 4'(nominal_delayed) - 4'(twelve_symbols);
  assign shift_inside = lane_shift >= -1 && lane_shift <= 1;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_shift <= '0;
      lane_shift_error <= 1'b0;
    end else if (preload_delayed) begin
      lane_shift <= preload_shift_delayed;
      lane_shift_error <= 1'b0;
    end else if (shift_delayed) begin
      lane_shift <= shift_next > 2 ? 3'sd2 : shift_next < -2 ? -3'sd2 : 3'(shift_next);
      lane_shift_error <= shift_inside && (shift_next > 1 || shift_next < -1);
    end else begin
      lane_shift_error <= 1'b0;
    end
  end

endmodule
