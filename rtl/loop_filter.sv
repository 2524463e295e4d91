module loop_filter (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               error_kept,
  input  logic               error_tag,
  input  logic               error_acquisition,
  input  logic               acquisition_next,
  input  logic signed [15:0] error_sum,
  input  logic        [22:0] error_square,
  input  logic        [7:0]  kp_acquisition_next,
  input  logic        [7:0]  ki_acquisition_next,
  input  logic        [7:0]  kp_tracking_next,
  input  logic        [7:0]  ki_tracking_next,
  input  logic        [15:0] lock_threshold,
  input  logic               loop_tag,
  input  logic               preload_select,
  input  logic               join_select,
  input  logic signed [23:0] join_frequency,
  input  logic               burst_end,
  output logic signed [24:0] correction,
  output logic signed [23:0] frequency,
  output logic        [39:0] error_energy,
  output logic        [5:0]  lock_count
);

  localparam int P_SHIFT = 3;
  localparam int I_SHIFT = 8;
  localparam logic signed [24:0] CORRECTION_LIMIT = 25'sd16777215;
  localparam logic signed [21:0] FREQUENCY_HIGH = 22'sd1048575;
  localparam logic signed [21:0] FREQUENCY_LOW = -22'sd1048576;

  logic update_kept;
  logic loop_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (error_kept | update_kept | preload_select | join_select | burst_end | reset),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // gain products
  // the gains of the cycle are selected a cycle ahead from the next values
  // of the flag and the gain registers, so the multipliers start from flops;
  // each product is an explicit three-level tree of carry-save adders, and
  // the saturation compares are summed from its two words beside the product
  localparam logic [24:0] SATURATION_HIGH = -25'sd2097152;
  localparam logic [24:0] SATURATION_LOW = 25'sd2097151;

  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic negative(input logic [24:0] a, input logic [24:0] b);
    return $signed(a + b) < 0;
  endfunction

  function automatic logic [49:0] product_words(input logic signed [15:0] value, input logic [7:0] gain);
    logic [24:0] row [8];
    logic [24:0] first_sum;
    logic [24:0] first_carry;
    logic [24:0] second_sum;
    logic [24:0] second_carry;
    logic [24:0] third_sum;
    logic [24:0] third_carry;
    logic [24:0] fourth_sum;
    logic [24:0] fourth_carry;
    logic [24:0] fifth_sum;
    logic [24:0] fifth_carry;
    for (int j = 0; j < 8; j++) begin
      row[j] = gain[j] ? 25'(value) << j : 25'd0;
    end
    {first_sum, first_carry} = compress(row[0], row[1], row[2]);
    {second_sum, second_carry} = compress(row[3], row[4], row[5]);
    {third_sum, third_carry} = compress(first_sum, first_carry, second_sum);
    {fourth_sum, fourth_carry} = compress(second_carry, row[6], row[7]);
    {fifth_sum, fifth_carry} = compress(third_sum, third_carry, fourth_sum);
    return compress(fifth_sum, fifth_carry, fourth_carry);
  endfunction

  logic        [7:0]  kp;
  logic        [7:0]  ki;
  logic        [24:0] kp_sum;
  logic        [24:0] kp_carry;
  logic        [24:0] ki_sum;
  logic        [24:0] ki_carry;
  logic        [24:0] high_sum;
  logic        [24:0] high_carry;
  logic        [24:0] low_sum;
  logic        [24:0] low_carry;
  logic signed [24:0] kp_product;
  logic signed [24:0] ki_product;
  logic               saturate_high;
  logic               saturate_low;
  logic signed [15:0] error_magnitude;

  always_ff @(posedge clk) begin
    kp <= acquisition_next ? kp_acquisition_next : kp_tracking_next;
    ki <= acquisition_next ? ki_acquisition_next : ki_tracking_next;
  end

  assign {kp_sum, kp_carry} = product_words(error_sum, kp);
  assign {ki_sum, ki_carry} = product_words(error_sum, ki);
  assign {high_sum, high_carry} = compress(kp_sum, kp_carry, SATURATION_HIGH);
  assign {low_sum, low_carry} = compress(kp_sum, kp_carry, SATURATION_LOW);
  assign kp_product = kp_sum + kp_carry;
  assign ki_product = ki_sum + ki_carry;
  assign saturate_high = !negative(high_sum, high_carry);
  assign saturate_low = negative(low_sum, low_carry);
  assign error_magnitude = error_sum < 0 ? -error_sum : error_sum;

  logic signed [24:0] correction_update;
  logic signed [15:0] frequency_step;
  logic               update_tag;
  logic               update_acquisition;
  logic               update_near;

  always_ff @(posedge loop_clk) begin
    correction_update <= saturate_high ? CORRECTION_LIMIT
                       : saturate_low ? -CORRECTION_LIMIT
                       : kp_product <<< P_SHIFT;
    frequency_step <= 16'(ki_product >>> I_SHIFT);
    update_near <= unsigned'(error_magnitude) <= lock_threshold;
  end

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      update_kept <= 1'b0;
      update_tag <= 1'b0;
      update_acquisition <= 1'b0;
    end else begin
      update_kept <= error_kept;
      update_tag <= error_tag;
      update_acquisition <= error_acquisition;
    end
  end

  // update
  // the correction is handed to the nco unregistered, which adds it into its
  // step registers at the same edge that would have loaded a c register;
  // error_square arrives a cycle after error_sum, so it lines up here
  logic               loop_open;
  logic               apply;
  logic signed [21:0] frequency_sum;

  assign apply = loop_open && update_kept && update_tag == loop_tag && !preload_select && !join_select;
  assign correction = apply ? correction_update : 25'sd0;
  assign frequency_sum = 22'(frequency) + 22'(frequency_step);

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      loop_open <= 1'b0;
      frequency <= '0;
      error_energy <= '0;
      lock_count <= '0;
    end else if (preload_select) begin
      loop_open <= 1'b1;
      error_energy <= '0;
      lock_count <= '0;
    end else begin
      if (burst_end) begin
        loop_open <= 1'b0;
      end
      if (join_select) begin
        frequency <= join_frequency;
      end else if (apply) begin
        frequency <= frequency_sum > FREQUENCY_HIGH ? 24'(FREQUENCY_HIGH)
                   : frequency_sum < FREQUENCY_LOW ? 24'(FREQUENCY_LOW)
                   : 24'(frequency_sum);
      end
      if (apply) begin
        error_energy <= error_energy + 40'(error_square);
      end
      if (apply && !update_acquisition) begin
        lock_count <= !update_near ? 6'd0 : lock_count == 6'd63 ? 6'd63 : lock_count + 6'd1;
      end
    end
  end

endmodule
