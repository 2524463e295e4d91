module burst_timer (
  input  logic               clk,
  input  logic               reset,
  input  logic               frame_pulse,
  output logic               nominal_twelve,
  output logic        [27:0] nominal_phase,
  output logic signed [30:0] nominal_above,
  output logic signed [30:0] nominal_below,
  output logic signed [30:0] twice_above,
  output logic signed [30:0] twice_below,
  output logic        [27:0] projected_phase,
  output logic signed [23:0] lead_current,
  output logic signed [23:0] lead_next_frame,
  output logic               frame_start,
  output logic               frame_seen,
  output logic               frame_valid,
  output logic               frame_half,
  output logic               ready_window,
  output logic               ahead_window,
  output logic               frame_pulse_error,
  input  logic               staging_fill,
  input  logic               burst_load,
  input  logic signed [23:0] burst_position,
  input  logic        [19:0] burst_length,
  input  logic        [1:0]  burst_preamble,
  input  logic               twelve_now,
  input  logic               twelve_symbols,
  input  logic signed [2:0]  lane_shift,
  input  logic signed [1:0]  preload_lane_shift,
  output logic               burst_active,
  output logic               join_now,
  output logic               loop_period,
  output logic               join_period,
  output logic               lane_loop_period,
  output logic               lane_join_period,
  output logic               shift_enable,
  output logic               burst_end,
  output logic               burst_ended,
  output logic        [1:0]  preamble_type,
  output logic               lane_enable,
  output logic        [11:0] symbol_valid,
  output logic               symbol_start,
  output logic               symbol_end,
  output logic               symbol_tag,
  output logic               loop_tag
);

  localparam logic [13:0] RESIDUE_TWELVE = 14'd7541;
  localparam logic [13:0] RESIDUE_STEP_11 = 14'd7541;
  localparam logic [13:0] RESIDUE_STEP_12 = 14'd3084;
  localparam logic [27:0] PHASE_STEP_11 = 28'(-97621132);
  localparam logic [27:0] PHASE_STEP_12 = 28'd39923560;
  localparam logic [6:0]  REMAINDER_STEP_11 = 7'd76;
  localparam logic [6:0]  REMAINDER_STEP_12 = 7'd24;
  localparam logic [17:0] ALIGNED_FRAME_CYCLES = 18'd132812;
  localparam logic [17:0] HALF_FRAME_CYCLES = 18'd132813;
  localparam logic signed [23:0] FRAME_SYMBOLS = 24'sd1555200;

  // frame pulse port register
  // the pin loads it in reset too, so a pulse seen in the first cycle after
  // the reset is masked instead of cleared at the pin
  logic pulse_q;
  logic reset_delayed;
  logic pulse;

  always_ff @(posedge clk) begin
    pulse_q <= frame_pulse;
  end

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  assign pulse = pulse_q && !reset_delayed;

  // frame prediction
  // the countdown runs to the predicted first cycle of the next frame, and the
  // flags below are registered from its next value
  logic [17:0] countdown;
  logic        countdown_one;
  logic        countdown_two;
  logic        start_cycle;
  logic        unconfirmed;

  logic first;
  logic agree;
  logic late;
  logic early;
  logic other;
  logic predicted;
  logic missing;
  logic retime;
  logic realign;
  logic realign_half;

  assign first = pulse && !frame_seen;
  assign agree = pulse && frame_seen && countdown_one;
  assign late = pulse && frame_seen && !countdown_one && start_cycle;
  assign early = pulse && frame_seen && !countdown_one && !start_cycle && countdown_two;
  assign other = pulse && frame_seen && !countdown_one && !start_cycle && !countdown_two;
  assign predicted = frame_seen && countdown_one;
  assign missing = unconfirmed && !pulse;
  assign retime = late;
  assign realign = first || late || early || other;
  assign realign_half = early && frame_half;

  assign frame_start = first || predicted || early || other;
  assign frame_pulse_error = late || early || other || missing;

  logic        half_next;
  logic [17:0] countdown_next;

  assign half_next = realign ? realign_half : (predicted ? !frame_half : frame_half);

  always_comb begin
    if (frame_start || retime) begin
      countdown_next = half_next ? HALF_FRAME_CYCLES : ALIGNED_FRAME_CYCLES;
    end else begin
      countdown_next = countdown - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_seen <= 1'b0;
      frame_valid <= 1'b0;
      frame_half <= 1'b0;
      countdown <= '0;
      countdown_one <= 1'b0;
      countdown_two <= 1'b0;
      ready_window <= 1'b0;
      ahead_window <= 1'b0;
      start_cycle <= 1'b0;
      unconfirmed <= 1'b0;
    end else begin
      frame_seen <= frame_seen || pulse;
      if (agree) begin
        frame_valid <= 1'b1;
      end else if (late || (early && !frame_half) || other) begin
        frame_valid <= 1'b0;
      end
      frame_half <= half_next;
      countdown <= countdown_next;
      countdown_one <= countdown_next == 18'd1;
      countdown_two <= countdown_next == 18'd2;
      ready_window <= countdown_next >= 18'd66;
      ahead_window <= countdown_next >= 18'd1 && countdown_next <= 18'd64;
      start_cycle <= frame_start || retime;
      unconfirmed <= predicted && !pulse;
    end
  end

  // nominal grid
  // the lead copy runs two cycles ahead of the cycle, as the projection from
  // q(n) that the preload needs; g is kept as quotient and remainder of
  // q x 2^20 / 81, so each step is one add, and the count and the remainder
  // carry of the lead cycle are registered one step early
  logic [13:0] residue_ahead;
  logic [27:0] phase_ahead;
  logic [6:0]  remainder_ahead;
  logic        twelve_ahead;
  logic        carry_ahead;
  logic        twelve_next;
  logic [27:0] phase_next;
  logic [13:0] residue_step;
  logic [6:0]  remainder_step;
  logic [7:0]  remainder_sum;
  logic        step_twelve;
  logic [7:0]  carry_sum;

  assign remainder_sum = {1'b0, remainder_ahead} + {1'b0, twelve_ahead ? REMAINDER_STEP_12 : REMAINDER_STEP_11};
  assign residue_step = twelve_ahead ? residue_ahead + RESIDUE_STEP_12 : residue_ahead - RESIDUE_STEP_11;
  assign remainder_step = carry_ahead ? 7'(remainder_sum - 8'd81) : remainder_sum[6:0];
  assign step_twelve = residue_step < RESIDUE_TWELVE;
  assign carry_sum = {1'b0, remainder_step} + {1'b0, step_twelve ? REMAINDER_STEP_12 : REMAINDER_STEP_11};

  always_ff @(posedge clk) begin
    if (reset || (realign && !realign_half)) begin
      residue_ahead <= 14'd6168;
      phase_ahead <= 28'd79847120;
      remainder_ahead <= 7'd48;
      twelve_ahead <= 1'b1;
      carry_ahead <= 1'b0;
      phase_next <= 28'd39923560;
      twelve_next <= 1'b1;
      nominal_phase <= 28'd0;
      nominal_twelve <= 1'b1;
    end else if (realign) begin
      residue_ahead <= 14'd4626;
      phase_ahead <= 28'd59885340;
      remainder_ahead <= 7'd36;
      twelve_ahead <= 1'b1;
      carry_ahead <= 1'b0;
      phase_next <= 28'd19961780;
      twelve_next <= 1'b1;
      nominal_phase <= 28'd117582911;
      nominal_twelve <= 1'b0;
    end else begin
      residue_ahead <= residue_step;
      phase_ahead <= phase_ahead + (twelve_ahead ? PHASE_STEP_12 : PHASE_STEP_11) + 28'(carry_ahead);
      remainder_ahead <= remainder_step;
      twelve_ahead <= step_twelve;
      carry_ahead <= carry_sum >= 8'd81;
      phase_next <= phase_ahead;
      twelve_next <= twelve_ahead;
      nominal_phase <= phase_next;
      nominal_twelve <= twelve_next;
    end
  end

  assign projected_phase = phase_ahead;

  // the grid phase with one nominal period added or taken away, single and
  // doubled, for the wrap of the ending state, which then needs only three
  // terms per sum in its cycle
  localparam logic signed [30:0] NOMINAL_PERIOD = 31'sd137544691;

  always_ff @(posedge clk) begin
    if (reset || (realign && !realign_half)) begin
      nominal_above <= NOMINAL_PERIOD;
      nominal_below <= -NOMINAL_PERIOD;
      twice_above <= NOMINAL_PERIOD;
      twice_below <= -NOMINAL_PERIOD;
    end else if (realign) begin
      nominal_above <= 31'sd255127602;
      nominal_below <= -31'sd19961780;
      twice_above <= 31'sd372710513;
      twice_below <= 31'sd97621131;
    end else begin
      nominal_above <= $signed({3'b000, phase_next}) + NOMINAL_PERIOD;
      nominal_below <= $signed({3'b000, phase_next}) - NOMINAL_PERIOD;
      twice_above <= $signed({2'b00, phase_next, 1'b0}) + NOMINAL_PERIOD;
      twice_below <= $signed({2'b00, phase_next, 1'b0}) - NOMINAL_PERIOD;
    end
  end

  // first nominal symbol of the cycle
  // with it run the earliest start the minimum lead allows, for a
  // descriptor of the current frame and one of the next, so the release
  // check compares against flops
  localparam logic signed [23:0] MINIMUM_LEAD = 24'sd192;

  logic signed [21:0] first_symbol;
  logic signed [21:0] first_next;
  logic signed [23:0] step;

  assign step = nominal_twelve ? 24'sd12 : 24'sd11;

  always_comb begin
    if (realign && !realign_half) begin
      first_next = 22'sd0;
    end else if (realign) begin
      first_next = -22'sd5;
    end else if (predicted) begin
      first_next = frame_half ? 22'sd0 : -22'sd5;
    end else begin
      first_next = first_symbol + 22'(step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_symbol <= '0;
      lead_current <= MINIMUM_LEAD;
      lead_next_frame <= MINIMUM_LEAD - FRAME_SYMBOLS;
    end else if ((realign && !realign_half) || (predicted && !realign && frame_half)) begin
      first_symbol <= first_next;
      lead_current <= MINIMUM_LEAD;
      lead_next_frame <= MINIMUM_LEAD - FRAME_SYMBOLS;
    end else if (realign || predicted) begin
      first_symbol <= first_next;
      lead_current <= MINIMUM_LEAD - 24'sd5;
      lead_next_frame <= MINIMUM_LEAD - 24'sd5 - FRAME_SYMBOLS;
    end else begin
      first_symbol <= first_next;
      lead_current <= lead_current + step;
      lead_next_frame <= lead_next_frame + step;
    end
  end

  // the nco's burst
  logic signed [23:0] start_position;
  logic signed [23:0] position_next;
  logic signed [23:0] distance;
  logic        [19:0] length;
  logic               live;
  logic               tag;
  logic               pending;
  logic               running;
  logic               joined;

  // the distance to the start is formed for each kind of frame event in
  // parallel, since the pulse that picks one is known late in the cycle; it
  // comes from the held position only, because the burst is pending from
  // the second edge after its load
  logic signed [23:0] moved_position;
  logic signed [23:0] normal_distance;
  logic signed [23:0] aligned_distance;
  logic signed [23:0] half_distance;

  assign position_next = burst_load ? burst_position : start_position;
  assign moved_position = position_next - FRAME_SYMBOLS;
  assign normal_distance = start_position - 24'(first_symbol) - (nominal_twelve ? 24'sd12 : 24'sd11);
  assign aligned_distance = start_position - FRAME_SYMBOLS;
  assign half_distance = start_position - FRAME_SYMBOLS + 24'sd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_position <= '0;
      distance <= '0;
      length <= '0;
      preamble_type <= '0;
    end else begin
      start_position <= frame_start ? moved_position : position_next;
      if (retime) begin
        distance <= start_position;
      end else if (frame_start && half_next) begin
        distance <= half_distance;
      end else if (frame_start) begin
        distance <= aligned_distance;
      end else begin
        distance <= normal_distance;
      end
      if (burst_load) begin
        length <= burst_length;
        preamble_type <= burst_preamble;
      end
    end
  end

  // lane shift of the cycle
  // the nco shows w(n-1), so w(n) is stepped here from the counts of n-1
  logic               fresh;
  logic               shifting;
  logic               twelve_previous;
  logic signed [3:0]  shift_step;
  logic signed [2:0]  shift_now;

  assign shift_step = 4'(lane_shift) + 4'(twelve_previous) - 4'(twelve_symbols);

  always_comb begin
    if (fresh) begin
      shift_now = 3'(preload_lane_shift);
    end else if (!shifting) begin
      shift_now = lane_shift;
    end else if (shift_step > 4'sd2) begin
      shift_now = 3'sd2;
    end else if (shift_step < -4'sd2) begin
      shift_now = -3'sd2;
    end else begin
      shift_now = 3'(shift_step);
    end
  end

  // start, in the first pending cycle whose nco symbols reach the start
  // a start already below nco_base opens in lane 0; the target is the
  // distance plus a shift of -2 to +2, so its compares are made on the
  // distance for every shift and the shift only selects one
  logic        [4:0]  below_shifted;
  logic        [4:0]  at_shifted;
  logic        [4:0]  negative_shifted;
  logic        [3:0]  target_lane;
  logic        [3:0]  start_lane;
  logic               below_eleven;
  logic               at_eleven;
  logic               target_negative;
  logic               start_now;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      below_shifted[i] = distance < 24'sd13 - 24'(i);
      at_shifted[i] = distance == 24'sd13 - 24'(i);
      negative_shifted[i] = distance < 24'sd2 - 24'(i);
    end
  end

  always_comb begin
    case (shift_now)
      -3'sd2: begin
        below_eleven = below_shifted[0];
        at_eleven = at_shifted[0];
        target_negative = negative_shifted[0];
      end
      -3'sd1: begin
        below_eleven = below_shifted[1];
        at_eleven = at_shifted[1];
        target_negative = negative_shifted[1];
      end
      3'sd1: begin
        below_eleven = below_shifted[3];
        at_eleven = at_shifted[3];
        target_negative = negative_shifted[3];
      end
      3'sd2: begin
        below_eleven = below_shifted[4];
        at_eleven = at_shifted[4];
        target_negative = negative_shifted[4];
      end
      default: begin
        below_eleven = below_shifted[2];
        at_eleven = at_shifted[2];
        target_negative = negative_shifted[2];
      end
    endcase
  end

  assign target_lane = distance[3:0] + 4'(shift_now);
  assign start_lane = target_negative ? 4'd0 : target_lane;
  assign start_now = pending && (below_eleven || (at_eleven && twelve_now));

  // end, in the cycle that carries symbol length-1
  // the count runs one cycle behind on the nco's registered count, so the
  // current count only gates the final compare, and the compares of the
  // remainder are made on the count before it for both counts
  logic [20:0] remaining_before;
  logic [20:0] remaining;
  logic [20:0] remaining_first;
  logic [16:0] length_upper;
  logic [4:0]  length_lower;
  logic        within_eleven;
  logic        at_twelve;

  assign remaining = remaining_before - (twelve_symbols ? 21'd12 : 21'd11);
  assign within_eleven = twelve_symbols ? remaining_before >= 21'd12 && remaining_before <= 21'd23
                                        : remaining_before >= 21'd11 && remaining_before <= 21'd22;
  assign at_twelve = remaining_before == (twelve_symbols ? 21'd24 : 21'd23);
  assign burst_end = running && (within_eleven || (at_twelve && twelve_now));

  // length plus start lane, with the carry out of the low four bits
  // selecting the upper bits or their increment
  assign length_lower = {1'b0, length[3:0]} + {1'b0, start_lane};
  assign length_upper = length_lower[4] ? 17'(length[19:4]) + 17'd1 : 17'(length[19:4]);
  assign remaining_first = {length_upper, length_lower[3:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_before <= '0;
    end else if (start_now) begin
      remaining_before <= remaining_first;
    end else if (running) begin
      remaining_before <= remaining;
    end
  end

  // join, three nominal cycles ahead of the nominal start
  // registered a cycle ahead: the distance and the window of the next cycle
  // are formed for each frame event, and the window is 33 to 36, so each
  // distance is compared with all four and the window selects the result; a
  // burst that starts while pending has joined by then, so pending of the
  // next cycle is taken as live or pending
  logic [3:0] normal_within;
  logic [3:0] aligned_within;
  logic [3:0] half_within;
  logic [1:0] window_next;
  logic       within_next;
  logic       joined_next;
  logic       join_next;
  logic       nominal_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      normal_within[i] = normal_distance < 24'sd33 + 24'(i);
      aligned_within[i] = aligned_distance < 24'sd33 + 24'(i);
      half_within[i] = half_distance < 24'sd33 + 24'(i);
    end
  end

  assign window_next = 2'(twelve_next) + 2'(twelve_ahead) + 2'(step_twelve);

  always_comb begin
    if (retime) begin
      within_next = start_position < 24'sd36;
    end else if (frame_start && half_next) begin
      within_next = realign ? half_within[2] : half_within[window_next];
    end else if (frame_start) begin
      within_next = realign ? aligned_within[3] : aligned_within[window_next];
    end else begin
      within_next = normal_within[window_next];
    end
  end

  assign joined_next = !burst_load && (join_now || joined);
  assign join_next = (live || pending) && !joined_next && within_next;
  assign shift_enable = pending && !start_now;
  assign nominal_next = (live || shift_enable) && !joined && !join_now;

  // period of the next cycle for the nco: the loop's frequency, the joining
  // burst's, or nominal when neither is set; registered from the next
  // values of the preload select, the join and the nominal hold, so the
  // period select in front of the step adders is one gate; a second copy
  // drives the select for the lane offsets
  logic loop_period_next;
  logic join_period_next;
  (* keep *) logic step_loop;
  (* keep *) logic step_join;
  (* keep *) logic lane_loop;
  (* keep *) logic lane_join;

  assign loop_period_next = !burst_load && !join_next && !nominal_next;
  assign join_period_next = !burst_load && join_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      join_now <= 1'b0;
      step_loop <= 1'b1;
      step_join <= 1'b0;
      lane_loop <= 1'b1;
      lane_join <= 1'b0;
    end else begin
      join_now <= join_next;
      step_loop <= loop_period_next;
      step_join <= join_period_next;
      lane_loop <= loop_period_next;
      lane_join <= join_period_next;
    end
  end

  assign loop_period = step_loop;
  assign join_period = step_join;
  assign lane_loop_period = lane_loop;
  assign lane_join_period = lane_join;

  // burst state
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_ended <= 1'b0;
      live <= 1'b0;
      fresh <= 1'b0;
      shifting <= 1'b0;
      twelve_previous <= 1'b0;
      pending <= 1'b0;
      running <= 1'b0;
      joined <= 1'b0;
      tag <= 1'b0;
    end else begin
      burst_ended <= burst_end;
      live <= burst_load;
      fresh <= live;
      shifting <= shift_enable;
      twelve_previous <= nominal_twelve;
      if (burst_load) begin
        burst_active <= 1'b1;
      end else if (burst_end) begin
        burst_active <= 1'b0;
      end
      if (live) begin
        pending <= 1'b1;
      end else if (start_now) begin
        pending <= 1'b0;
      end
      if (start_now) begin
        running <= 1'b1;
      end else if (burst_end) begin
        running <= 1'b0;
      end
      joined <= joined_next;
      tag <= tag ^ live;
    end
  end

  // lane valid bits
  // registered once from the cycle's decisions, then masked with the nco's
  // count of the same cycle, so they meet the lane pipeline at stage 2
  logic        started;
  logic [3:0]  started_lane;
  logic        ended;
  logic [3:0]  ended_remaining;
  logic        carrying;
  logic        cycle_tag;
  logic [11:0] mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      started_lane <= '0;
      ended <= 1'b0;
      ended_remaining <= '0;
      carrying <= 1'b0;
      cycle_tag <= 1'b0;
    end else begin
      started <= start_now;
      started_lane <= start_lane;
      ended <= burst_end;
      ended_remaining <= remaining[3:0];
      carrying <= running && !burst_end;
      cycle_tag <= tag;
    end
  end

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      mask[i] = (started && 4'(i) >= started_lane) || (ended && 4'(i) < ended_remaining) || carrying;
    end
    mask[11] = ((started || carrying) && twelve_symbols) || (ended && ended_remaining == 4'd12);
  end

  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= '0;
      symbol_start <= 1'b0;
      symbol_end <= 1'b0;
      symbol_tag <= 1'b0;
      drain <= '0;
      lane_enable <= 1'b0;
    end else begin
      symbol_valid <= mask;
      symbol_start <= started;
      symbol_end <= ended;
      symbol_tag <= cycle_tag;
      if (burst_end) begin
        drain <= 3'd6;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
      // the lane gate opens as the staging register fills, a cycle ahead of
      // the load, because a start already passed at a realignment opens lane 0
      // two cycles after the load and its first taps reach back into the load cycle
      lane_enable <= staging_fill || burst_load || burst_active || drain != 3'd0;
    end
  end

  assign loop_tag = tag;

endmodule
