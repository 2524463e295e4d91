module clock_gate_checker #(
  parameter int IDLE_SPAN = 16,
  parameter int PRINT_LIMIT = 10
) (
  input logic        clk,
  input logic        reset,
  input logic [12:0] lane_gates,
  input logic        detector_gate,
  input logic        loop_gate,
  input logic [3:0]  entry_gates,
  input logic        write_gate,
  input logic [1:0]  capture_gates,
  input logic        commit_gate,
  input logic [1:0]  state_capture_gates,
  input logic [12:0] register_gates,
  input logic        burst_end,
  input logic        burst_ended,
  input logic        burst_active,
  input logic        preload_select,
  input logic        staging_full,
  input logic        staging_reserved,
  input logic [2:0]  flight,
  input logic [11:0] symbol_valid,
  input logic [11:0] product_valid,
  input logic [11:0] sum_valid,
  input logic [11:0] port_valid,
  input logic [47:0] delay_valid,
  input logic [11:0] term_kept,
  input logic        error_kept,
  input logic        update_kept,
  input logic        map_valid,
  input logic        map_ready,
  input logic [1:0]  map_frame,
  input logic [1:0]  fill_frame,
  input logic [1:0]  bank_enable,
  input logic [1:0]  bank_write,
  input logic [1:0]  state_enable,
  input logic [1:0]  state_write,
  input logic        request_sync,
  input logic        request_seen,
  input logic [2:0]  access_state
);

  localparam int GATES = 38;
  localparam int DETECTOR = 13;
  localparam int LOOP = 14;
  localparam int ENTRY = 15;
  localparam int WRITE = 19;
  localparam int CAPTURE = 20;
  localparam int COMMIT = 22;
  localparam int STATE_CAPTURE = 23;
  localparam int REGISTER = 25;

  localparam int LANE_CLOSED = 8;
  localparam int DETECTOR_CLOSED = 12;
  localparam int LOOP_CLOSED = 13;

  // gate names, in the order of the enable vector below
  string gate_name [GATES];

  initial begin
    gate_name[0] = "u_interpolator.u_clock_gate";
    for (int i = 0; i < 12; i++)
      gate_name[1 + i] = $sformatf("u_interpolator.lane[%0d].u_lane.u_clock_gate", i);
    gate_name[DETECTOR] = "u_timing_detector.u_clock_gate";
    gate_name[LOOP] = "u_loop_filter.u_clock_gate";
    for (int i = 0; i < 4; i++)
      gate_name[ENTRY + i] = $sformatf("u_burst_report.g_entry[%0d].u_gate", i);
    gate_name[WRITE] = "u_grant_queue.u_write_gate";
    gate_name[CAPTURE] = "u_grant_queue.u_capture0_gate";
    gate_name[CAPTURE + 1] = "u_grant_queue.u_capture1_gate";
    gate_name[COMMIT] = "u_state_manager.u_commit_gate";
    gate_name[STATE_CAPTURE] = "u_state_manager.u_loop_capture_gate";
    gate_name[STATE_CAPTURE + 1] = "u_state_manager.u_baseline_capture_gate";
    gate_name[REGISTER + 0] = "u_register_file.u_access_gate";
    gate_name[REGISTER + 1] = "u_register_file.u_decode_gate";
    gate_name[REGISTER + 2] = "u_register_file.u_scratch_gate";
    gate_name[REGISTER + 3] = "u_register_file.u_control_gate";
    gate_name[REGISTER + 4] = "u_register_file.u_kp_acquisition_gate";
    gate_name[REGISTER + 5] = "u_register_file.u_ki_acquisition_gate";
    gate_name[REGISTER + 6] = "u_register_file.u_kp_tracking_gate";
    gate_name[REGISTER + 7] = "u_register_file.u_ki_tracking_gate";
    gate_name[REGISTER + 8] = "u_register_file.u_lock_threshold_gate";
    gate_name[REGISTER + 9] = "u_register_file.u_baseline_index_gate";
    gate_name[REGISTER + 10] = "u_register_file.u_baseline_low_gate";
    gate_name[REGISTER + 11] = "u_register_file.u_state_index_gate";
    gate_name[REGISTER + 12] = "u_register_file.u_response_gate";
  end

  logic [GATES-1:0] enable;

  assign enable = {register_gates, state_capture_gates, commit_gate, capture_gates, write_gate, entry_gates,
                   loop_gate, detector_gate, lane_gates};

  // run state
  longint cycle = -1;
  bit     armed = 1'b0;
  bit     have_end = 1'b0;
  longint last_end = 0;
  int     idle_run = 0;
  longint cycles_checked = 0;
  longint idle_checked = 0;
  int     misses = 0;
  int     gate_misses [GATES];
  int     gate_openings [GATES];
  longint gate_open_cycles [GATES];
  bit     gate_was_open [GATES];
  longint gate_opened_at [GATES];
  int     gate_closings [GATES];
  bit     gate_unclosed [GATES];
  longint idle_after_burst = 0;

  // previous cycle, for the rules that look one cycle back or ahead
  bit         transfer_before = 1'b0;
  logic [1:0] frame_before = '0;
  logic [1:0] bank_read_before = '0;
  logic [1:0] state_read_before = '0;
  bit         commit_before = 1'b0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_misses[g] = 0;
      gate_openings[g] = 0;
      gate_open_cycles[g] = 0;
      gate_was_open[g] = 1'b0;
      gate_opened_at[g] = 0;
      gate_closings[g] = 0;
      gate_unclosed[g] = 1'b0;
    end
  end

  function automatic string since_end(input longint closed);
    if (!have_end)
      return "after the core reset, before any burst";
    return $sformatf("at E+%0d (closed from E+%0d)", cycle - last_end, closed);
  endfunction

  task automatic miss_at(input longint at, input int gate, input string rule);
    misses = misses + 1;
    gate_misses[gate] = gate_misses[gate] + 1;
    if (misses <= PRINT_LIMIT)
      $display("CLOCK GATE MISS cycle %0d %s enabled %s", at, gate_name[gate], rule);
  endtask

  task automatic miss(input int gate, input string rule);
    miss_at(cycle, gate, rule);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // enables are registered or decoded from flops, so they are judged in the
  // middle of the cycle, clear of the bench's drive and of the gated edges
  always @(negedge clk) begin
    logic        nco_idle;
    logic        pipeline_empty;
    logic        ring_busy;
    logic        transfer_now;
    logic        block_idle;
    logic [1:0]  bank_read;
    logic [1:0]  state_read;
    logic        commit_write;

    nco_idle = !burst_active && !preload_select;
    pipeline_empty = symbol_valid == '0 && product_valid == '0 && sum_valid == '0 && port_valid == '0
                     && delay_valid == '0 && term_kept == '0 && !error_kept && !update_kept;
    // IDLE is the first state of the register file's access sequence
    ring_busy = request_sync != request_seen || access_state != 3'd0;
    transfer_now = map_valid && map_ready;
    bank_read = bank_enable & ~bank_write;
    state_read = state_enable & ~state_write;
    commit_write = state_enable[1] && state_write[1];

    if (reset) begin
      armed = 1'b1;
      have_end = 1'b0;
      idle_run = 0;
      for (int g = 0; g < GATES; g++) begin
        gate_was_open[g] = 1'b0;
        gate_unclosed[g] = 1'b0;
      end
    end else if (armed) begin
      cycles_checked = cycles_checked + 1;
      if (burst_end) begin
        have_end = 1'b1;
        last_end = cycle;
      end

      // openings
      for (int g = 0; g < GATES; g++) begin
        if (enable[g]) begin
          gate_open_cycles[g] = gate_open_cycles[g] + 1;
          if (!gate_was_open[g]) begin
            gate_openings[g] = gate_openings[g] + 1;
            if (!gate_unclosed[g])
              gate_opened_at[g] = cycle;
          end
          gate_unclosed[g] = 1'b1;
        end
        gate_was_open[g] = enable[g];
      end

      // interpolator lanes
      if (!staging_full && nco_idle && (!have_end || cycle >= last_end + LANE_CLOSED))
        for (int g = 0; g < 13; g++)
          if (enable[g])
            miss(g, {since_end(LANE_CLOSED), ", staging register empty and no burst in the NCO"});

      // detector and loop filter
      if (nco_idle && (!have_end || cycle >= last_end + DETECTOR_CLOSED) && enable[DETECTOR])
        miss(DETECTOR, {since_end(DETECTOR_CLOSED), ", no burst in the NCO"});
      if (nco_idle && (!have_end || cycle >= last_end + LOOP_CLOSED) && enable[LOOP])
        miss(LOOP, {since_end(LOOP_CLOSED), ", no burst in the NCO"});

      // report fifo entries, only in the push cycle E+1
      for (int i = 0; i < 4; i++)
        if (enable[ENTRY + i] && !(have_end && cycle == last_end + 1))
          miss(ENTRY + i, have_end ? $sformatf("at E+%0d, outside the push cycle E+1", cycle - last_end)
                                   : "after the core reset, before any burst");

      // grant queue, only in the check of a transfer that is kept and in
      // d+2 of a read of the bank
      if (enable[WRITE] && !(transfer_before && frame_before == fill_frame))
        miss(WRITE, transfer_before ? "for a transfer whose frame bits are discarded"
                                    : "in a cycle that checks no map transfer");
      for (int b = 0; b < 2; b++)
        if (enable[CAPTURE + b] && !bank_read_before[b])
          miss(CAPTURE + b, "with no read of its bank presented in the cycle before");

      // state manager: captures in p+1 of a read, commit in b-1 of a write
      for (int s = 0; s < 2; s++)
        if (enable[STATE_CAPTURE + s] && !state_read_before[s])
          miss(STATE_CAPTURE + s, "with no read of its SRAM presented in the cycle before");
      if (commit_before && !commit_write)
        miss_at(cycle - 1, COMMIT, "with no baseline commit presented in the next cycle");

      // register file, only while a ring access is in progress
      if (!ring_busy)
        for (int g = REGISTER; g < GATES; g++)
          if (enable[g])
            miss(g, "with no ring access in progress");

      // every gate closes in a long idle stretch
      block_idle = nco_idle && !staging_full && !staging_reserved && flight == '0 && pipeline_empty
                   && !burst_ended && !ring_busy && !transfer_before && bank_read_before == '0
                   && state_read_before == '0 && !commit_before;
      idle_run = block_idle ? idle_run + 1 : 0;
      if (idle_run > IDLE_SPAN) begin
        idle_checked = idle_checked + 1;
        if (have_end)
          idle_after_burst = idle_after_burst + 1;
        for (int g = 0; g < GATES; g++) begin
          if (enable[g])
            miss(g, $sformatf("after %0d idle cycles", idle_run - 1));
          else if (gate_unclosed[g]) begin
            gate_closings[g] = gate_closings[g] + 1;
            gate_unclosed[g] = 1'b0;
          end
        end
      end
    end

    transfer_before = transfer_now && !reset;
    frame_before = map_frame;
    bank_read_before = bank_read;
    state_read_before = state_read;
    commit_before = enable[COMMIT] && !reset;
  end

  // a gate that opened must be seen closed in an idle stretch before the
  // run ends, and every case ends with one
  final begin
    for (int g = 0; g < GATES; g++) begin
      $display("gate %s: opened %0d times, enabled in %0d cycles, seen closed %0d times, %0d misses",
               gate_name[g], gate_openings[g], gate_open_cycles[g], gate_closings[g], gate_misses[g]);
      if (gate_unclosed[g])
        miss_at(gate_opened_at[g], g, "from this cycle and not seen closed in an idle stretch before the end of the run");
    end
    if (cycles_checked == 0 || idle_checked == 0)
      $display("CLOCK GATES FAIL: %0d cycles checked, no idle stretch of more than %0d cycles, so closing was not seen",
               cycles_checked, IDLE_SPAN);
    else
      $display("CLOCK GATES %s: %0d gates, %0d cycles checked, %0d of them in idle stretches (%0d after a burst), %0d misses",
               misses == 0 ? "PASS" : "FAIL", GATES, cycles_checked, idle_checked, idle_after_burst, misses);
  end

endmodule

bind bcdr clock_gate_checker u_clock_gate_checker (
  .clk                 (clk),
  .reset               (core_reset),
  .lane_gates          ({u_interpolator.lane[11].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[10].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[9].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[8].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[7].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[6].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[5].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[4].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[3].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[2].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[1].u_lane.u_clock_gate.enable,
                         u_interpolator.lane[0].u_lane.u_clock_gate.enable,
                         u_interpolator.u_clock_gate.enable}),
  .detector_gate       (u_timing_detector.u_clock_gate.enable),
  .loop_gate           (u_loop_filter.u_clock_gate.enable),
  .entry_gates         ({u_burst_report.g_entry[3].u_gate.enable,
                         u_burst_report.g_entry[2].u_gate.enable,
                         u_burst_report.g_entry[1].u_gate.enable,
                         u_burst_report.g_entry[0].u_gate.enable}),
  .write_gate          (u_grant_queue.u_write_gate.enable),
  .capture_gates       ({u_grant_queue.u_capture1_gate.enable, u_grant_queue.u_capture0_gate.enable}),
  .commit_gate         (u_state_manager.u_commit_gate.enable),
  .state_capture_gates ({u_state_manager.u_baseline_capture_gate.enable,
                         u_state_manager.u_loop_capture_gate.enable}),
  .register_gates      ({u_register_file.u_response_gate.enable,
                         u_register_file.u_state_index_gate.enable,
                         u_register_file.u_baseline_low_gate.enable,
                         u_register_file.u_baseline_index_gate.enable,
                         u_register_file.u_lock_threshold_gate.enable,
                         u_register_file.u_ki_tracking_gate.enable,
                         u_register_file.u_kp_tracking_gate.enable,
                         u_register_file.u_ki_acquisition_gate.enable,
                         u_register_file.u_kp_acquisition_gate.enable,
                         u_register_file.u_control_gate.enable,
                         u_register_file.u_scratch_gate.enable,
                         u_register_file.u_decode_gate.enable,
                         u_register_file.u_access_gate.enable}),
  .burst_end           (burst_end),
  .burst_ended         (burst_ended),
  .burst_active        (burst_active),
  .preload_select      (preload_select),
  .staging_full        (u_state_manager.staging_full),
  .staging_reserved    (u_state_manager.reserved),
  .flight              (u_grant_queue.flight),
  .symbol_valid        (symbol_valid),
  .product_valid       (u_interpolator.valid_product),
  .sum_valid           (u_interpolator.valid_sum),
  .port_valid          (symbol_valid_q),
  .delay_valid         ({u_timing_detector.valid_delay[4], u_timing_detector.valid_delay[3],
                         u_timing_detector.valid_delay[2], u_timing_detector.valid_delay[1]}),
  .term_kept           (u_timing_detector.term_kept),
  .error_kept          (error_kept),
  .update_kept         (u_loop_filter.update_kept),
  .map_valid           (map_valid),
  .map_ready           (map_ready),
  .map_frame           (map_descriptor[12:11]),
  .fill_frame          (fill_frame),
  .bank_enable         ({u_grant_queue.bank1_enable, u_grant_queue.bank0_enable}),
  .bank_write          ({u_grant_queue.bank1_write, u_grant_queue.bank0_write}),
  .state_enable        ({u_state_manager.baseline_enable, u_state_manager.loop_enable}),
  .state_write         ({u_state_manager.baseline_write, u_state_manager.loop_write}),
  .request_sync        (u_register_file.request_sync),
  .request_seen        (u_register_file.request_seen),
  .access_state        (u_register_file.access_state)
);
