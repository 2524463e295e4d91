module state_manager (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               checked,
  input  logic               keep,
  input  logic        [7:0]  keep_onu,
  input  logic signed [23:0] keep_position,
  input  logic        [19:0] keep_length,
  input  logic        [1:0]  keep_preamble,
  input  logic               frame_start,
  output logic               staging_free,
  output logic               staging_fill,
  input  logic               burst_active,
  input  logic               burst_end,
  input  logic               burst_ended,
  input  logic        [27:0] nominal_phase,
  input  logic signed [30:0] nominal_above,
  input  logic signed [30:0] nominal_below,
  input  logic signed [30:0] twice_above,
  input  logic signed [30:0] twice_below,
  input  logic        [27:0] projected_phase,
  output logic               burst_load,
  output logic signed [23:0] burst_position,
  output logic        [19:0] burst_length,
  output logic        [1:0]  burst_preamble,
  input  logic        [27:0] phase,
  input  logic signed [23:0] frequency,
  output logic               preload_select,
  output logic        [27:0] preload_phase,
  output logic signed [1:0]  preload_lane_shift,
  output logic signed [23:0] preload_frequency,
  output logic        [7:0]  burst_onu,
  output logic               burst_source,
  output logic signed [27:0] ending_offset,
  output logic signed [23:0] ending_frequency,
  output logic               handover_write,
  output logic        [7:0]  handover_count,
  input  logic               window_request,
  input  logic               window_baseline,
  input  logic               window_write,
  input  logic        [7:0]  window_index,
  input  logic        [63:0] window_data,
  input  logic        [7:0]  valid_index,
  output logic               window_presented,
  output logic        [63:0] loop_word,
  output logic        [63:0] baseline_word,
  output logic               window_valid
);

  localparam logic signed [29:0] NOMINAL_PERIOD = 30'sd137544691;
  localparam logic signed [27:0] OFFSET_LIMIT = 28'sd68772345;
  localparam logic signed [23:0] FREQUENCY_HIGH = 24'sd1048575;
  localparam logic signed [23:0] FREQUENCY_LOW = -24'sd1048576;
  localparam logic signed [23:0] FRAME_SYMBOLS = 24'sd1555200;

  // ending state candidate, registered every cycle from acc(n), g(n), F(n)
  // so that the cycle that turns out to be E is already held at edge E+1;
  // the grid terms come with the period folded in, three terms per sum
  logic signed [30:0] phase_value;
  logic signed [30:0] frequency_value;
  logic signed [27:0] difference;
  logic signed [30:0] above;
  logic signed [30:0] below;
  logic signed [27:0] wrapped;

  assign phase_value = $signed({3'b000, phase});
  assign frequency_value = 31'(frequency);
  assign difference = 28'(phase_value - $signed({3'b000, nominal_phase}));
  assign above = (phase_value <<< 1) - twice_above - frequency_value;
  assign below = (phase_value <<< 1) - twice_below + frequency_value;

  always_comb begin
    if (above > 0) begin
      wrapped = 28'(phase_value - nominal_above - frequency_value);
    end else if (below <= 0) begin
      wrapped = 28'(phase_value - nominal_below + frequency_value);
    end else begin
      wrapped = difference;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ending_offset <= '0;
      ending_frequency <= '0;
    end else begin
      ending_offset <= wrapped;
      ending_frequency <= frequency;
    end
  end

  // SRAM arbitration for the next cycle
  logic prefetch_waiting;
  logic prefetch_go;
  logic ring_loop_go;
  logic ring_baseline_go;

  assign prefetch_go = (keep || prefetch_waiting) && !burst_end;
  assign ring_loop_go = window_request && !window_baseline && !burst_end && !prefetch_go && !window_presented;
  assign ring_baseline_go = window_request && window_baseline && !prefetch_go && !window_presented;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_waiting <= 1'b0;
      window_presented <= 1'b0;
    end else begin
      prefetch_waiting <= (keep || prefetch_waiting) && burst_end;
      window_presented <= ring_loop_go || ring_baseline_go;
    end
  end

  // loop-state SRAM inputs
  logic       loop_enable;
  logic       loop_write;
  logic [7:0] loop_address;
  logic [7:0] staged_onu;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_enable <= 1'b0;
      loop_write <= 1'b0;
      loop_address <= '0;
    end else begin
      loop_enable <= burst_end || prefetch_go || ring_loop_go;
      loop_write <= burst_end;
      if (burst_end) begin
        loop_address <= burst_onu;
      end else if (prefetch_go) begin
        loop_address <= keep ? keep_onu : staged_onu;
      end else begin
        loop_address <= window_index;
      end
    end
  end

  // baseline SRAM inputs
  logic        baseline_enable;
  logic        baseline_write;
  logic [7:0]  baseline_address;
  logic        commit_clock;
  logic [63:0] baseline_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      baseline_enable <= 1'b0;
      baseline_write <= 1'b0;
      baseline_address <= '0;
    end else begin
      baseline_enable <= prefetch_go || ring_baseline_go;
      baseline_write <= ring_baseline_go && window_write;
      baseline_address <= prefetch_go ? (keep ? keep_onu : staged_onu) : window_index;
    end
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      ((ring_baseline_go && window_write) || reset),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    baseline_data <= window_data;
  end

  logic [63:0] loop_data;
  logic [63:0] baseline_read;

  sram_256x64 u_loop_state (
    .clk          (clk),
    .enable       (loop_enable),
    .write_enable (loop_write),
    .address      (loop_address),
    .write_data   ({ending_offset, ending_frequency, 12'd0}),
    .read_data    (loop_data)
  );

  sram_256x64 u_baseline (
    .clk          (clk),
    .enable       (baseline_enable),
    .write_enable (baseline_write),
    .address      (baseline_address),
    .write_data   (baseline_data),
    .read_data    (baseline_read)
  );

  // read capture, one gated register per SRAM
  logic loop_reading;
  logic baseline_reading;
  logic loop_capture_clock;
  logic baseline_capture_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_reading <= 1'b0;
      baseline_reading <= 1'b0;
    end else begin
      loop_reading <= loop_enable && !loop_write;
      baseline_reading <= baseline_enable && !baseline_write;
    end
  end

  clock_gate u_loop_capture_gate (
    .clk         (clk),
    .enable      (loop_reading || reset),
    .test_enable (scan_en),
    .gated_clk   (loop_capture_clock)
  );

  clock_gate u_baseline_capture_gate (
    .clk         (clk),
    .enable      (baseline_reading || reset),
    .test_enable (scan_en),
    .gated_clk   (baseline_capture_clock)
  );

  always_ff @(posedge loop_capture_clock) begin
    loop_word <= loop_data;
  end

  always_ff @(posedge baseline_capture_clock) begin
    baseline_word <= baseline_read;
  end

  // baseline write in effect at the next edge
  logic       baseline_commit;
  logic [7:0] commit_onu;

  assign baseline_commit = baseline_enable && baseline_write;
  assign commit_onu = baseline_address;

  // state_valid
  logic [255:0] state_valid;
  logic         record_valid;
  logic [7:0]   record_onu;
  logic         record_changed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (reset) begin
        state_valid[i] <= 1'b0;
      end else if (baseline_commit && commit_onu == 8'(i)) begin
        state_valid[i] <= 1'b0;
      end else if (burst_ended && !record_changed && record_onu == 8'(i)) begin
        state_valid[i] <= 1'b1;
      end
    end
  end

  assign window_valid = state_valid[valid_index];

  // prefetch pipeline: presented, data out, data registered
  logic [2:0] prefetch_stage;
  logic       reserved;
  logic       staging_full;
  logic       snoop_pending;
  logic       staged_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_stage <= '0;
    end else begin
      prefetch_stage <= {prefetch_stage[1:0], prefetch_go};
    end
  end

  assign staged_hit = baseline_commit && reserved && commit_onu == staged_onu;

  // state_valid of the staged ONU as it will be in the next cycle, so the
  // choice in p+2 does not wait for the 256-way read
  logic prefetch_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
    end else if (baseline_commit && commit_onu == staged_onu) begin
      prefetch_valid <= 1'b0;
    end else if (burst_ended && !record_changed && record_onu == staged_onu) begin
      prefetch_valid <= 1'b1;
    end else begin
      prefetch_valid <= state_valid[staged_onu];
    end
  end

  // ending state record
  logic signed [27:0] record_offset;
  logic signed [23:0] record_frequency;
  logic               burst_changed;
  logic               burst_hit;

  assign burst_hit = baseline_commit && ((burst_active && burst_onu == commit_onu) || (burst_load && staged_onu == commit_onu));

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_onu <= '0;
      record_changed <= 1'b0;
      record_offset <= '0;
      record_frequency <= '0;
    end else begin
      if (burst_end) begin
        record_valid <= 1'b1;
        record_onu <= burst_onu;
        record_changed <= burst_changed || burst_hit;
      end else if (baseline_commit && record_onu == commit_onu) begin
        record_changed <= 1'b1;
      end
      if (burst_ended) begin
        record_offset <= ending_offset;
        record_frequency <= ending_frequency;
      end
    end
  end

  // chosen word
  // the staging register takes the record when it can forward, whether the
  // record is there before the staging or is written while the burst is
  // staged, so the preload compute has no select in front of its adders; a
  // baseline commit to the ONU outranks both
  logic               forward;
  logic signed [27:0] forward_offset;
  logic signed [23:0] forward_frequency;
  logic        [63:12] stored;
  logic signed [27:0] stored_offset;
  logic signed [23:0] stored_frequency;
  logic signed [27:0] written_offset;
  logic signed [23:0] written_frequency;
  logic signed [27:0] chosen_offset;
  logic signed [23:0] chosen_frequency;
  logic               chosen_source;

  function automatic logic signed [27:0] clamp_offset(input logic signed [27:0] value);
    if (value > OFFSET_LIMIT) begin
      return OFFSET_LIMIT;
    end else if (value < -OFFSET_LIMIT) begin
      return -OFFSET_LIMIT;
    end
    return value;
  endfunction

  function automatic logic signed [23:0] clamp_frequency(input logic signed [23:0] value);
    if (value > FREQUENCY_HIGH) begin
      return FREQUENCY_HIGH;
    end else if (value < FREQUENCY_LOW) begin
      return FREQUENCY_LOW;
    end
    return value;
  endfunction

  assign forward = record_valid && record_onu == staged_onu && !record_changed;
  assign forward_offset = burst_ended ? ending_offset : record_offset;
  assign forward_frequency = burst_ended ? ending_frequency : record_frequency;

  // the stored word and the written baseline are clamped side by side, and
  // the late commit compare only picks between them
  assign stored = prefetch_valid ? loop_word[63:12] : baseline_word[63:12];
  assign stored_offset = clamp_offset($signed(stored[63:36]));
  assign stored_frequency = clamp_frequency($signed(stored[35:12]));
  assign written_offset = clamp_offset($signed(baseline_data[63:36]));
  assign written_frequency = clamp_frequency($signed(baseline_data[35:12]));

  always_comb begin
    if (snoop_pending || staged_hit) begin
      chosen_offset = written_offset;
      chosen_frequency = written_frequency;
      chosen_source = 1'b1;
    end else if (forward) begin
      chosen_offset = forward_offset;
      chosen_frequency = forward_frequency;
      chosen_source = 1'b0;
    end else begin
      chosen_offset = stored_offset;
      chosen_frequency = stored_frequency;
      chosen_source = !prefetch_valid;
    end
  end

  // staging register
  // it is reserved from the release check on, so the grant slot stays closed
  // while the prefetch is in flight; the fields load in every check cycle,
  // since the slot is free then and a dropped descriptor never reserves it
  logic signed [23:0] staged_position;
  logic        [19:0] staged_length;
  logic        [1:0]  staged_preamble;
  logic signed [27:0] staged_offset;
  logic signed [23:0] staged_frequency;
  logic               staged_source;
  logic               staging_load;

  assign staging_load = prefetch_stage[2] || (staging_full && (staged_hit || (burst_ended && forward)));
  assign staging_free = !reserved;
  assign staging_fill = prefetch_stage[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 1'b0;
      staging_full <= 1'b0;
      snoop_pending <= 1'b0;
      staged_onu <= '0;
      staged_position <= '0;
      staged_length <= '0;
      staged_preamble <= '0;
    end else begin
      if (keep) begin
        reserved <= 1'b1;
      end else if (burst_load) begin
        reserved <= 1'b0;
      end
      if (checked) begin
        staged_onu <= keep_onu;
        staged_position <= keep_position;
        staged_length <= keep_length;
        staged_preamble <= keep_preamble;
      end else if (frame_start) begin
        staged_position <= staged_position - FRAME_SYMBOLS;
      end
      if (burst_load) begin
        staging_full <= 1'b0;
      end else if (prefetch_stage[2]) begin
        staging_full <= 1'b1;
      end
      if (prefetch_stage[2] || burst_load) begin
        snoop_pending <= 1'b0;
      end else if (staged_hit && !staging_full) begin
        snoop_pending <= 1'b1;
      end
    end
  end

  // a forward taken in early is clamped like the stored word it stands for
  // once a record of another ONU replaces it
  logic               staged_forwarded;
  logic               unforward;
  logic signed [27:0] staged_clamped;

  assign unforward = staging_full && burst_ended && !forward && staged_forwarded && !staged_hit;

  assign staged_clamped = clamp_offset(staged_offset);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_offset <= '0;
      staged_frequency <= '0;
      staged_source <= 1'b0;
      staged_forwarded <= 1'b0;
    end else if (staging_load) begin
      staged_offset <= chosen_offset;
      staged_frequency <= chosen_frequency;
      staged_source <= chosen_source;
      staged_forwarded <= !snoop_pending && !staged_hit && forward;
    end else if (unforward) begin
      staged_offset <= staged_clamped;
      staged_forwarded <= 1'b0;
    end
  end

  // preload compute
  logic signed [29:0] sum;
  logic        [27:0] sum_up;
  logic signed [29:0] sum_down;

  assign burst_load = staging_full && !burst_active && !burst_ended;
  assign sum = $signed({2'b00, projected_phase}) + 30'(staged_offset);
  assign sum_up = 28'($signed({2'b00, projected_phase}) + 30'(staged_offset) + NOMINAL_PERIOD);
  assign sum_down = $signed({2'b00, projected_phase}) + 30'(staged_offset) - NOMINAL_PERIOD;
  assign burst_position = staged_position;
  assign burst_length = staged_length;
  assign burst_preamble = staged_preamble;

  always_ff @(posedge clk) begin
    if (reset) begin
      preload_select <= 1'b0;
      preload_phase <= '0;
      preload_lane_shift <= '0;
      preload_frequency <= '0;
      burst_onu <= '0;
      burst_source <= 1'b0;
      burst_changed <= 1'b0;
    end else begin
      preload_select <= burst_load;
      if (burst_load) begin
        if (sum < 0) begin
          preload_phase <= sum_up;
          preload_lane_shift <= -2'sd1;
        end else if (sum_down >= 0) begin
          preload_phase <= sum_down[27:0];
          preload_lane_shift <= 2'sd1;
        end else begin
          preload_phase <= sum[27:0];
          preload_lane_shift <= 2'sd0;
        end
        preload_frequency <= staged_frequency;
        burst_onu <= staged_onu;
        burst_source <= staged_source;
        burst_changed <= burst_hit;
      end else if (burst_hit) begin
        burst_changed <= 1'b1;
      end
    end
  end

  // hand-over count
  // it runs from the later of the last end and the staging of the next burst
  logic [7:0] handover_cycles;
  logic       ended_since;

  always_ff @(posedge clk) begin
    if (reset) begin
      handover_cycles <= '0;
      ended_since <= 1'b0;
    end else begin
      if (prefetch_stage[2]) begin
        handover_cycles <= '0;
      end else if (burst_end) begin
        handover_cycles <= 8'd1;
      end else if (handover_cycles != 8'hFF) begin
        handover_cycles <= handover_cycles + 8'd1;
      end
      if (burst_end) begin
        ended_since <= 1'b1;
      end else if (preload_select) begin
        ended_since <= 1'b0;
      end
    end
  end

  assign handover_write = preload_select && ended_since;
  assign handover_count = handover_cycles == 8'hFF ? 8'hFF : handover_cycles + 8'd1;

endmodule
