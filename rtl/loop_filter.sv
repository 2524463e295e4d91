module loop_filter (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               error_kept,
  input  logic               error_tag,
  input  logic               error_acquisition,
  input  logic signed [15:0] error_sum,
  input  logic        [22:0] error_square,
  input  logic        [7:0]  kp_acquisition,
  input  logic        [7:0]  ki_acquisition,
  input  logic        [7:0]  kp_tracking,
  input  logic        [7:0]  ki_tracking,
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
  logic        [7:0]  kp;
  logic        [7:0]  ki;
  logic signed [23:0] kp_product;
  logic signed [23:0] ki_product;
  logic signed [26:0] kp_shifted;
  logic signed [15:0] error_magnitude;

  assign kp = error_acquisition ? kp_acquisition : kp_tracking;
  assign ki = error_acquisition ? ki_acquisition : ki_tracking;
  assign kp_product = 24'(error_sum * signed'({1'b0, kp}));
  assign ki_product = 24'(error_sum * signed'({1'b0, ki}));
  assign kp_shifted = 27'(kp_product) <<< P_SHIFT;
  assign error_magnitude = error_sum < 0 ? -error_sum : error_sum;

  logic signed [24:0] correction_update;
  logic signed [15:0] frequency_step;
  logic               update_tag;
  logic               update_acquisition;
  logic               update_near;

  always_ff @(posedge loop_clk) begin
    correction_update <= kp_shifted > 27'(CORRECTION_LIMIT) ? CORRECTION_LIMIT
                       : kp_shifted < -27'(CORRECTION_LIMIT) ? -CORRECTION_LIMIT
                       : 25'(kp_shifted);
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
