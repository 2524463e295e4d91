module nco (
  input  logic               clk,
  input  logic               reset,
  input  logic               preload_select,
  input  logic        [27:0] preload_phase,
  input  logic signed [1:0]  preload_lane_shift,
  input  logic               loop_period,
  input  logic               join_period,
  input  logic               lane_loop_period,
  input  logic               lane_join_period,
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
  localparam logic [27:0] NOMINAL_STEP_12 = 28'(12 * 137544691 - 12 * 134217728);

  // period for the next cycle
  // selected twice from their own copies of the select, once for the steps
  // and once for the lane offsets, to halve the load on each
  logic signed [23:0] frequency_select;
  logic signed [23:0] lane_frequency;

  always_comb begin
    if (loop_period) begin
      frequency_select = frequency;
    end else if (join_period) begin
      frequency_select = join_frequency;
    end else begin
      frequency_select = '0;
    end
  end

  always_comb begin
    if (lane_loop_period) begin
      lane_frequency = frequency;
    end else if (lane_join_period) begin
      lane_frequency = join_frequency;
    end else begin
      lane_frequency = '0;
    end
  end

  // terms of the next step_11
  // the multiples of the frequency and the correction are compressed once to
  // a sum and a carry word, which the step register and the count sums below
  // share; the nominal step enters each sum with the early register terms
  localparam logic [29:0] NOMINAL_STEP_AHEAD = 30'(11 * 137544691 - 12 * 134217728);

  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic [29:0] frequency_ahead;
  logic [29:0] correction_ahead;
  logic [29:0] frequency_sum;
  logic [29:0] frequency_carry;
  logic [29:0] step_sum;
  logic [29:0] step_carry;

  assign frequency_ahead = 30'(frequency_select);
  assign correction_ahead = 30'(correction);

  assign {frequency_sum, frequency_carry} = compress(frequency_ahead << 3, frequency_ahead << 1, frequency_ahead);
  assign {step_sum, step_carry} = compress(frequency_sum, frequency_carry, correction_ahead);

  // step registers
  // the correction is added into both increments a cycle early, so the
  // one-cycle loop is a two-input add and the select; the multiples of the
  // frequency are written as shifted terms so that each register input is
  // one carry-save sum
  logic [28:0] step_11;
  logic [27:0] step_12;
  logic [27:0] lane_offset [1:11];
  logic [27:0] frequency_wide;
  logic [27:0] lane_wide;
  logic [27:0] correction_wide;

  assign frequency_wide = 28'(frequency_select);
  assign lane_wide = 28'(lane_frequency);
  assign correction_wide = 28'(correction);

  always_ff @(posedge clk) begin
    step_11 <= 29'(NOMINAL_STEP_AHEAD + step_sum + step_carry);
    step_12 <= NOMINAL_STEP_12 + (frequency_wide << 3) + (frequency_wide << 2) + correction_wide;
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 12; i++) begin
      logic [27:0] multiple;
      multiple = 28'(i) * NOMINAL_PERIOD;
      for (int j = 0; j < 4; j++) begin
        if (i[j]) begin
          multiple = multiple + (lane_wide << j);
        end
      end
      lane_offset[i] <= multiple;
    end
  end

  // phase loop
  // the loop and the lane copy each take their own register of the count
  (* keep *) logic        twelve_loop;
  (* keep *) logic        twelve_copy;
  (* keep *) logic [27:0] loop_phase;
  logic        [27:0] loop_sum_11;
  logic        [27:0] loop_sum_12;

  assign loop_sum_11 = loop_phase + step_11[27:0];
  assign loop_sum_12 = loop_phase + step_12;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_phase <= '0;
    end else if (preload_select) begin
      loop_phase <= preload_phase;
    end else if (twelve_loop) begin
      loop_phase <= loop_sum_12;
    end else begin
      loop_phase <= loop_sum_11;
    end
  end

  // lane copy of the loop
  // same value as loop_phase from its own adders, so the lane adders and the
  // state capture never load the one-cycle loop
  (* keep *) logic [27:0] lane_copy;
  logic        [27:0] copy_sum_11;
  logic        [27:0] copy_sum_12;

  assign copy_sum_11 = lane_copy + step_11[27:0];
  assign copy_sum_12 = lane_copy + step_12;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_copy <= '0;
    end else if (preload_select) begin
      lane_copy <= preload_phase;
    end else if (twelve_copy) begin
      lane_copy <= copy_sum_12;
    end else begin
      lane_copy <= copy_sum_11;
    end
  end

  assign phase = lane_copy;

  // count of the next cycle
  // the sign of the next s11 is summed a cycle ahead from registers, once for
  // each source of the next acc, so the count is a register and neither the
  // loop select nor the burst timer waits for a carry chain; the register
  // terms are compressed while the step terms are still on their way
  function automatic logic negative(input logic [29:0] a, input logic [29:0] b);
    return $signed(a + b) < 0;
  endfunction

  logic [29:0] eleven_early_sum;
  logic [29:0] eleven_early_carry;
  logic [29:0] eleven_partial_sum;
  logic [29:0] eleven_partial_carry;
  logic [29:0] eleven_sum;
  logic [29:0] eleven_carry;
  logic [29:0] twelve_early_sum;
  logic [29:0] twelve_early_carry;
  logic [29:0] twelve_partial_sum;
  logic [29:0] twelve_partial_carry;
  logic [29:0] twelve_sum;
  logic [29:0] twelve_carry;
  logic [29:0] preload_early_sum;
  logic [29:0] preload_early_carry;
  logic [29:0] preload_sum;
  logic [29:0] preload_carry;
  logic [29:0] reset_sum;
  logic [29:0] reset_carry;
  logic        twelve_next;

  assign {eleven_early_sum, eleven_early_carry} = compress(NOMINAL_STEP_AHEAD, {2'b00, loop_phase}, 30'($signed(step_11)));
  assign {eleven_partial_sum, eleven_partial_carry} = compress(eleven_early_sum, eleven_early_carry, step_sum);
  assign {eleven_sum, eleven_carry} = compress(eleven_partial_sum, eleven_partial_carry, step_carry);

  assign {twelve_early_sum, twelve_early_carry} = compress(NOMINAL_STEP_AHEAD, {2'b00, loop_phase}, {2'b00, step_12});
  assign {twelve_partial_sum, twelve_partial_carry} = compress(twelve_early_sum, twelve_early_carry, step_sum);
  assign {twelve_sum, twelve_carry} = compress(twelve_partial_sum, twelve_partial_carry, step_carry);

  assign {preload_early_sum, preload_early_carry} = compress(NOMINAL_STEP_AHEAD, {2'b00, preload_phase}, step_sum);
  assign {preload_sum, preload_carry} = compress(preload_early_sum, preload_early_carry, step_carry);

  assign {reset_sum, reset_carry} = compress(NOMINAL_STEP_AHEAD, step_sum, step_carry);

  always_comb begin
    if (reset) begin
      twelve_next = negative(reset_sum, reset_carry);
    end else if (preload_select) begin
      twelve_next = negative(preload_sum, preload_carry);
    end else if (twelve_loop) begin
      twelve_next = negative(twelve_sum, twelve_carry);
    end else begin
      twelve_next = negative(eleven_sum, eleven_carry);
    end
  end

  always_ff @(posedge clk) begin
    twelve_loop <= twelve_next;
    twelve_copy <= twelve_next;
  end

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
  assign twelve_now = twelve_copy;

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
