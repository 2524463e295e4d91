module bcdr #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] adc_sample,
  output logic [95:0] eq_symbol,
  output logic [11:0] eq_symbol_valid,
  output logic        eq_burst_start,
  output logic        eq_burst_end,
  input  logic [23:0] eq_decision,
  input  logic [11:0] eq_decision_valid,
  input  logic        map_valid,
  input  logic [63:0] map_descriptor,
  output logic        map_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        frame_pulse,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  // the chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_reset)
  );

  // burst timer
  logic               nominal_twelve;
  logic        [27:0] nominal_phase;
  logic signed [30:0] nominal_above;
  logic signed [30:0] nominal_below;
  logic signed [30:0] twice_above;
  logic signed [30:0] twice_below;
  logic        [27:0] projected_phase;
  logic signed [23:0] lead_current;
  logic signed [23:0] lead_next_frame;
  logic               frame_start;
  logic               frame_seen;
  logic               frame_valid;
  logic               frame_half;
  logic               ready_window;
  logic               ahead_window;
  logic               frame_pulse_error;
  logic               burst_load;
  logic signed [23:0] burst_position;
  logic        [19:0] burst_length;
  logic        [1:0]  burst_preamble;
  logic               twelve_now;
  logic               twelve_symbols;
  logic signed [2:0]  lane_shift;
  logic signed [1:0]  preload_lane_shift;
  logic               burst_active;
  logic               join_now;
  logic               loop_period;
  logic               join_period;
  logic               lane_loop_period;
  logic               lane_join_period;
  logic               shift_enable;
  logic               burst_end;
  logic               burst_ended;
  logic        [1:0]  preamble_type;
  logic               staging_fill;
  logic               lane_enable;
  logic        [11:0] symbol_valid;
  logic               symbol_start;
  logic               symbol_end;
  logic               symbol_tag;
  logic               loop_tag;

  burst_timer u_burst_timer (
    .clk                (clk),
    .reset              (core_reset),
    .frame_pulse        (frame_pulse),
    .nominal_twelve     (nominal_twelve),
    .nominal_phase      (nominal_phase),
    .nominal_above      (nominal_above),
    .nominal_below      (nominal_below),
    .twice_above        (twice_above),
    .twice_below        (twice_below),
    .projected_phase    (projected_phase),
    .lead_current       (lead_current),
    .lead_next_frame    (lead_next_frame),
    .frame_start        (frame_start),
    .frame_seen         (frame_seen),
    .frame_valid        (frame_valid),
    .frame_half         (frame_half),
    .ready_window       (ready_window),
    .ahead_window       (ahead_window),
    .frame_pulse_error  (frame_pulse_error),
    .staging_fill       (staging_fill),
    .burst_load         (burst_load),
    .burst_position     (burst_position),
    .burst_length       (burst_length),
    .burst_preamble     (burst_preamble),
    .twelve_now         (twelve_now),
    .twelve_symbols     (twelve_symbols),
    .lane_shift         (lane_shift),
    .preload_lane_shift (preload_lane_shift),
    .burst_active       (burst_active),
    .join_now           (join_now),
    .loop_period        (loop_period),
    .join_period        (join_period),
    .lane_loop_period   (lane_loop_period),
    .lane_join_period   (lane_join_period),
    .shift_enable       (shift_enable),
    .burst_end          (burst_end),
    .burst_ended        (burst_ended),
    .preamble_type      (preamble_type),
    .lane_enable        (lane_enable),
    .symbol_valid       (symbol_valid),
    .symbol_start       (symbol_start),
    .symbol_end         (symbol_end),
    .symbol_tag         (symbol_tag),
    .loop_tag           (loop_tag)
  );

  // grant queue
  logic               map_ready_q;
  logic        [1:0]  fill_frame;
  logic               release_enable;
  logic               staging_free;
  logic               descriptor_frame_error;
  logic               descriptor_dropped;
  logic        [8:0]  descriptors_unread;
  logic               descriptor_reading;
  logic               checked;
  logic               keep;
  logic        [7:0]  keep_onu;
  logic signed [23:0] keep_position;
  logic        [19:0] keep_length;
  logic        [1:0]  keep_preamble;

  grant_queue u_grant_queue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .map_valid         (map_valid),
    .map_descriptor    (map_descriptor),
    .map_ready         (map_ready_q),
    .fill_frame        (fill_frame),
    .frame_start       (frame_start),
    .frame_seen        (frame_seen),
    .frame_valid       (frame_valid),
    .release_enable    (release_enable),
    .ready_window      (ready_window),
    .ahead_window      (ahead_window),
    .lead_current      (lead_current),
    .lead_next_frame   (lead_next_frame),
    .staging_free      (staging_free),
    .frame_error       (descriptor_frame_error),
    .dropped           (descriptor_dropped),
    .unread            (descriptors_unread),
    .reading           (descriptor_reading),
    .checked           (checked),
    .keep              (keep),
    .keep_onu          (keep_onu),
    .keep_position     (keep_position),
    .keep_length       (keep_length),
    .keep_preamble     (keep_preamble)
  );

  // state manager
  logic        [27:0] phase;
  logic signed [23:0] frequency;
  logic               preload_select;
  logic        [27:0] preload_phase;
  logic signed [23:0] preload_frequency;
  logic        [7:0]  burst_onu;
  logic               burst_source;
  // the report keeps the upper bits of the ending state and the energy
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] ending_offset;
  logic signed [23:0] ending_frequency;
  logic        [39:0] error_energy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               handover_write;
  logic        [7:0]  handover_count;
  logic               window_request;
  logic               window_baseline;
  logic               window_write;
  logic        [7:0]  window_index;
  logic        [63:0] window_data;
  logic        [7:0]  valid_index;
  logic               window_presented;
  logic        [63:0] loop_word;
  logic        [63:0] baseline_word;
  logic               window_valid;

  state_manager u_state_manager (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .checked            (checked),
    .keep               (keep),
    .keep_onu           (keep_onu),
    .keep_position      (keep_position),
    .keep_length        (keep_length),
    .keep_preamble      (keep_preamble),
    .frame_start        (frame_start),
    .staging_free       (staging_free),
    .staging_fill       (staging_fill),
    .burst_active       (burst_active),
    .burst_end          (burst_end),
    .burst_ended        (burst_ended),
    .nominal_phase      (nominal_phase),
    .nominal_above      (nominal_above),
    .nominal_below      (nominal_below),
    .twice_above        (twice_above),
    .twice_below        (twice_below),
    .projected_phase    (projected_phase),
    .burst_load         (burst_load),
    .burst_position     (burst_position),
    .burst_length       (burst_length),
    .burst_preamble     (burst_preamble),
    .phase              (phase),
    .frequency          (frequency),
    .preload_select     (preload_select),
    .preload_phase      (preload_phase),
    .preload_lane_shift (preload_lane_shift),
    .preload_frequency  (preload_frequency),
    .burst_onu          (burst_onu),
    .burst_source       (burst_source),
    .ending_offset      (ending_offset),
    .ending_frequency   (ending_frequency),
    .handover_write     (handover_write),
    .handover_count     (handover_count),
    .window_request     (window_request),
    .window_baseline    (window_baseline),
    .window_write       (window_write),
    .window_index       (window_index),
    .window_data        (window_data),
    .valid_index        (valid_index),
    .window_presented   (window_presented),
    .loop_word          (loop_word),
    .baseline_word      (baseline_word),
    .window_valid       (window_valid)
  );

  // nco and loop filter
  logic        [11:0] lane_advance;
  logic        [71:0] lane_phase;
  logic               lane_shift_error;
  logic signed [24:0] correction;
  logic               error_kept;
  logic               error_tag;
  logic               error_acquisition;
  logic signed [15:0] error_sum;
  logic        [22:0] error_square;
  logic               acquisition_next;
  logic        [7:0]  kp_acquisition_next;
  logic        [7:0]  ki_acquisition_next;
  logic        [7:0]  kp_tracking_next;
  logic        [7:0]  ki_tracking_next;
  logic        [15:0] lock_threshold;
  logic        [5:0]  lock_count;

  nco u_nco (
    .clk                (clk),
    .reset              (core_reset),
    .preload_select     (preload_select),
    .preload_phase      (preload_phase),
    .preload_lane_shift (preload_lane_shift),
    .loop_period        (loop_period),
    .join_period        (join_period),
    .lane_loop_period   (lane_loop_period),
    .lane_join_period   (lane_join_period),
    .shift_enable       (shift_enable),
    .join_frequency     (preload_frequency),
    .frequency          (frequency),
    .correction         (correction),
    .nominal_twelve     (nominal_twelve),
    .phase              (phase),
    .lane_advance       (lane_advance),
    .lane_phase         (lane_phase),
    .twelve_now         (twelve_now),
    .twelve_symbols     (twelve_symbols),
    .lane_shift         (lane_shift),
    .lane_shift_error   (lane_shift_error)
  );

  loop_filter u_loop_filter (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .error_kept          (error_kept),
    .error_tag           (error_tag),
    .error_acquisition   (error_acquisition),
    .acquisition_next    (acquisition_next),
    .error_sum           (error_sum),
    .error_square        (error_square),
    .kp_acquisition_next (kp_acquisition_next),
    .ki_acquisition_next (ki_acquisition_next),
    .kp_tracking_next    (kp_tracking_next),
    .ki_tracking_next    (ki_tracking_next),
    .lock_threshold      (lock_threshold),
    .loop_tag            (loop_tag),
    .preload_select      (preload_select),
    .join_select         (join_now),
    .join_frequency      (preload_frequency),
    .burst_end           (burst_end),
    .correction          (correction),
    .frequency           (frequency),
    .error_energy        (error_energy),
    .lock_count          (lock_count)
  );

  // interpolator and detector
  logic [11:0] symbol_valid_q;
  logic        burst_start_q;
  logic        burst_end_q;
  logic        eq_symbol_tag;

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .lane_enable     (lane_enable),
    .adc_sample      (adc_sample),
    .lane_advance    (lane_advance),
    .lane_phase      (lane_phase),
    .symbol_valid    (symbol_valid),
    .symbol_tag      (symbol_tag),
    .symbol_start    (symbol_start),
    .symbol_end      (symbol_end),
    .eq_symbol       (eq_symbol),
    .eq_symbol_valid (symbol_valid_q),
    .eq_burst_start  (burst_start_q),
    .eq_burst_end    (burst_end_q),
    .eq_symbol_tag   (eq_symbol_tag)
  );

  timing_detector u_timing_detector (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .symbol            (eq_symbol),
    .symbol_valid      (symbol_valid_q),
    .symbol_tag        (eq_symbol_tag),
    .symbol_start      (burst_start_q),
    .preamble_type     (preamble_type),
    .eq_decision       (eq_decision),
    .eq_decision_valid (eq_decision_valid),
    .error_kept        (error_kept),
    .error_tag         (error_tag),
    .error_acquisition (error_acquisition),
    .acquisition_next  (acquisition_next),
    .error_sum         (error_sum),
    .error_square      (error_square)
  );

  // burst report
  logic rpt_valid_q;
  logic report_dropped;

  burst_report u_burst_report (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .push            (burst_ended),
    .onu             (burst_onu),
    .phase_field     (ending_offset[27:8]),
    .frequency_field (ending_frequency[23:8]),
    .energy          (error_energy[39:12]),
    .locked          (lock_count >= 6'd16),
    .preamble        (preamble_type),
    .source          (burst_source),
    .rpt_ready       (rpt_ready),
    .rpt_valid       (rpt_valid_q),
    .rpt_data        (rpt_data),
    .report_dropped  (report_dropped)
  );

  // register ring
  logic        ring_out_valid_q;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_data;

  ring_node u_ring_node (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .node_id            (ring_node_id),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_out_valid_q),
    .out_data           (ring_out_data),
    .core_reset         (core_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  register_file u_register_file (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .request_toggle         (request_toggle),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .ring_reset             (ring_reset),
    .acknowledge_toggle     (acknowledge_toggle),
    .response_error         (response_error),
    .response_data          (response_data),
    .release_enable         (release_enable),
    .kp_acquisition_next    (kp_acquisition_next),
    .ki_acquisition_next    (ki_acquisition_next),
    .kp_tracking_next       (kp_tracking_next),
    .ki_tracking_next       (ki_tracking_next),
    .lock_threshold         (lock_threshold),
    .fill_frame             (fill_frame),
    .frame_start            (frame_start),
    .frame_seen             (frame_seen),
    .frame_valid            (frame_valid),
    .frame_half             (frame_half),
    .descriptor_dropped     (descriptor_dropped),
    .descriptors_unread     (descriptors_unread),
    .descriptor_reading     (descriptor_reading),
    .descriptor_frame_error (descriptor_frame_error),
    .frame_pulse_error      (frame_pulse_error),
    .report_dropped         (report_dropped),
    .lane_shift_error       (lane_shift_error),
    .handover_write         (handover_write),
    .handover_count         (handover_count),
    .window_request         (window_request),
    .window_baseline        (window_baseline),
    .window_write           (window_write),
    .window_index           (window_index),
    .window_data            (window_data),
    .valid_index            (valid_index),
    .window_presented       (window_presented),
    .loop_word              (loop_word),
    .baseline_word          (baseline_word),
    .window_valid           (window_valid)
  );

  // output gates
  // the only logic between a port register and its pin: the registered
  // reset of the domain, so no transfer is offered while it is asserted
  assign map_ready = map_ready_q && !core_reset;
  assign rpt_valid = rpt_valid_q && !core_reset;
  assign eq_symbol_valid = symbol_valid_q & {12{!core_reset}};
  assign eq_burst_start = burst_start_q && !core_reset;
  assign eq_burst_end = burst_end_q && !core_reset;
  assign ring_out_valid = ring_out_valid_q && !ring_reset;
  assign scan_out = '0;

endmodule
