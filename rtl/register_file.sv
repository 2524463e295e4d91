module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic        ring_reset,
  output logic        acknowledge_toggle,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        release_enable,
  output logic [7:0]  kp_acquisition_next,
  output logic [7:0]  ki_acquisition_next,
  output logic [7:0]  kp_tracking_next,
  output logic [7:0]  ki_tracking_next,
  output logic [15:0] lock_threshold,
  output logic [1:0]  fill_frame,
  input  logic        frame_start,
  input  logic        frame_seen,
  input  logic        frame_valid,
  input  logic        frame_half,
  input  logic        descriptor_dropped,
  input  logic [8:0]  descriptors_unread,
  input  logic        descriptor_reading,
  input  logic        descriptor_frame_error,
  input  logic        frame_pulse_error,
  input  logic        report_dropped,
  input  logic        lane_shift_error,
  input  logic        handover_write,
  input  logic [7:0]  handover_count,
  output logic        window_request,
  output logic        window_baseline,
  output logic        window_write,
  output logic [7:0]  window_index,
  output logic [63:0] window_data,
  output logic [7:0]  valid_index,
  input  logic        window_presented,
  input  logic [63:0] loop_word,
  input  logic [63:0] baseline_word,
  input  logic        window_valid
);

  localparam logic [15:0] SCRATCH = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] KP_ACQ = 16'h0002;
  localparam logic [15:0] KI_ACQ = 16'h0003;
  localparam logic [15:0] KP_TRK = 16'h0004;
  localparam logic [15:0] KI_TRK = 16'h0005;
  localparam logic [15:0] LOCK_THRESHOLD = 16'h0006;
  localparam logic [15:0] FRAME_NUMBER = 16'h0007;
  localparam logic [15:0] FRAME_STATUS = 16'h0008;
  localparam logic [15:0] DESC_DROPPED = 16'h0010;
  localparam logic [15:0] DESC_FRAME_ERRORS = 16'h0011;
  localparam logic [15:0] FRAME_PULSE_ERRORS = 16'h0012;
  localparam logic [15:0] REPORT_DROPPED = 16'h0013;
  localparam logic [15:0] LANE_SHIFT_ERRORS = 16'h0014;
  localparam logic [15:0] ACCESS_COUNT = 16'h0015;
  localparam logic [15:0] HANDOVER_LAST = 16'h0016;
  localparam logic [15:0] HANDOVER_MAX = 16'h0017;
  localparam logic [15:0] BASELINE_INDEX = 16'h0020;
  localparam logic [15:0] BASELINE_LOW = 16'h0021;
  localparam logic [15:0] BASELINE_HIGH = 16'h0022;
  localparam logic [15:0] STATE_INDEX = 16'h0024;
  localparam logic [15:0] STATE_LOW = 16'h0025;
  localparam logic [15:0] STATE_HIGH = 16'h0026;
  localparam logic [15:0] STATE_VALID = 16'h0027;

  // crossings from the ring
  logic request_sync;
  logic ring_reset_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_reset),
    .sync_out (ring_reset_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WINDOW,
    READ,
    COPY
  } access_state_t;

  access_state_t access_state;

  // request toggle, taken after three quiet cycles
  logic       request_seen;
  logic [1:0] request_wait;
  logic       request_changed;
  logic       capture;
  logic       act;

  assign request_changed = request_sync != request_seen;
  assign capture = request_changed && request_wait != 2'd2 && !ring_reset_seen;
  assign act = request_changed && request_wait == 2'd2 && !ring_reset_seen && access_state == IDLE;

  always_ff @(posedge clk) begin
    if (reset || ring_reset_seen) begin
      request_seen <= request_sync;
      request_wait <= 2'd0;
    end else if (request_changed) begin
      if (act) begin
        request_seen <= request_sync;
        request_wait <= 2'd0;
      end else if (request_wait != 2'd2) begin
        request_wait <= request_wait + 2'd1;
      end
    end else begin
      request_wait <= 2'd0;
    end
  end

  // access fields
  // the ring holds them from before its toggle, so they are taken while the
  // toggle is being confirmed and decoded before the access starts; the
  // values are the same as at the acting edge
  logic        access_clock;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture || reset),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode, registered when the access starts
  logic [31:0] register_value;
  logic        listed;
  logic        decode_clock;
  logic window_access;
  logic baseline_access;
  logic commit;
  logic known;
  logic select_scratch;
  logic select_control;
  logic select_kp_acquisition;
  logic select_ki_acquisition;
  logic select_kp_tracking;
  logic select_ki_tracking;
  logic select_lock_threshold;
  logic select_frame_number;
  logic select_dropped;
  logic select_frame_errors;
  logic select_pulse_errors;
  logic select_reports;
  logic select_lane_errors;
  logic select_handover_max;
  logic select_baseline_index;
  logic select_baseline_low;
  logic select_state_index;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (act || reset),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (reset) begin
      window_access <= 1'b0;
      baseline_access <= 1'b0;
      commit <= 1'b0;
      known <= 1'b0;
      select_scratch <= 1'b0;
      select_control <= 1'b0;
      select_kp_acquisition <= 1'b0;
      select_ki_acquisition <= 1'b0;
      select_kp_tracking <= 1'b0;
      select_ki_tracking <= 1'b0;
      select_lock_threshold <= 1'b0;
      select_frame_number <= 1'b0;
      select_dropped <= 1'b0;
      select_frame_errors <= 1'b0;
      select_pulse_errors <= 1'b0;
      select_reports <= 1'b0;
      select_lane_errors <= 1'b0;
      select_handover_max <= 1'b0;
      select_baseline_index <= 1'b0;
      select_baseline_low <= 1'b0;
      select_state_index <= 1'b0;
    end else begin
      window_access <= access_address == BASELINE_HIGH
                       || (!access_write && (access_address == BASELINE_LOW || access_address == STATE_LOW
                                             || access_address == STATE_HIGH));
      baseline_access <= access_address == BASELINE_HIGH || (access_address == BASELINE_LOW && !access_write);
      commit <= access_write && access_address == BASELINE_HIGH;
      known <= listed;
      select_scratch <= access_write && access_address == SCRATCH;
      select_control <= access_write && access_address == CONTROL;
      select_kp_acquisition <= access_write && access_address == KP_ACQ;
      select_ki_acquisition <= access_write && access_address == KI_ACQ;
      select_kp_tracking <= access_write && access_address == KP_TRK;
      select_ki_tracking <= access_write && access_address == KI_TRK;
      select_lock_threshold <= access_write && access_address == LOCK_THRESHOLD;
      select_frame_number <= access_write && access_address == FRAME_NUMBER;
      select_dropped <= access_write && access_address == DESC_DROPPED;
      select_frame_errors <= access_write && access_address == DESC_FRAME_ERRORS;
      select_pulse_errors <= access_write && access_address == FRAME_PULSE_ERRORS;
      select_reports <= access_write && access_address == REPORT_DROPPED;
      select_lane_errors <= access_write && access_address == LANE_SHIFT_ERRORS;
      select_handover_max <= access_write && access_address == HANDOVER_MAX;
      select_baseline_index <= access_write && access_address == BASELINE_INDEX;
      select_baseline_low <= access_write && access_address == BASELINE_LOW;
      select_state_index <= access_write && access_address == STATE_INDEX;
    end
  end

  // access sequence
  // a register access completes one edge after it starts, a window access
  // once its SRAM has been presented
  logic register_done;
  logic window_done;
  logic done;
  logic writing;

  assign writing = access_state == DECODE;
  assign register_done = access_state == DECODE && !window_access;
  assign window_done = (access_state == WINDOW && window_presented && commit) || access_state == READ;
  assign done = register_done || window_done;

  // ACCESS_COUNT takes each completion one edge late; the next access that
  // could read it starts tens of cycles later, after the ring has answered
  logic done_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_before <= 1'b0;
    end else begin
      done_before <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= IDLE;
    end else begin
      case (access_state)
        IDLE: begin
          if (act) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          if (window_access) begin
            access_state <= WINDOW;
          end else begin
            access_state <= IDLE;
          end
        end
        WINDOW: begin
          if (window_presented && commit) begin
            access_state <= IDLE;
          end else if (window_presented) begin
            access_state <= READ;
          end
        end
        READ: begin
          access_state <= COPY;
        end
        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  assign window_request = (access_state == DECODE && window_access) || access_state == WINDOW;
  assign window_baseline = baseline_access;
  assign window_write = commit;

  // configuration registers, each on its own gated clock
  // the write data is cleared under reset once, and bits that reset to one
  // are forced on below
  logic [31:0] written;

  assign written = reset ? 32'd0 : access_data;

  logic [31:0] scratch;
  logic        control_release;
  logic [7:0]  baseline_index;
  logic [31:0] baseline_low;
  logic [7:0]  state_index;

  logic [7:0]  kp_acquisition;
  logic [7:0]  ki_acquisition;
  logic [7:0]  kp_tracking;
  logic [7:0]  ki_tracking;

  logic scratch_clock;
  logic control_clock;
  logic kp_acquisition_clock;
  logic ki_acquisition_clock;
  logic kp_tracking_clock;
  logic ki_tracking_clock;
  logic lock_threshold_clock;
  logic baseline_index_clock;
  logic baseline_low_clock;
  logic state_index_clock;

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      ((writing && select_scratch) || reset),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((writing && select_control) || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  clock_gate u_kp_acquisition_gate (
    .clk         (clk),
    .enable      ((writing && select_kp_acquisition) || reset),
    .test_enable (scan_en),
    .gated_clk   (kp_acquisition_clock)
  );

  clock_gate u_ki_acquisition_gate (
    .clk         (clk),
    .enable      ((writing && select_ki_acquisition) || reset),
    .test_enable (scan_en),
    .gated_clk   (ki_acquisition_clock)
  );

  clock_gate u_kp_tracking_gate (
    .clk         (clk),
    .enable      ((writing && select_kp_tracking) || reset),
    .test_enable (scan_en),
    .gated_clk   (kp_tracking_clock)
  );

  clock_gate u_ki_tracking_gate (
    .clk         (clk),
    .enable      ((writing && select_ki_tracking) || reset),
    .test_enable (scan_en),
    .gated_clk   (ki_tracking_clock)
  );

  clock_gate u_lock_threshold_gate (
    .clk         (clk),
    .enable      ((writing && select_lock_threshold) || reset),
    .test_enable (scan_en),
    .gated_clk   (lock_threshold_clock)
  );

  clock_gate u_baseline_index_gate (
    .clk         (clk),
    .enable      ((writing && select_baseline_index) || reset),
    .test_enable (scan_en),
    .gated_clk   (baseline_index_clock)
  );

  clock_gate u_baseline_low_gate (
    .clk         (clk),
    .enable      ((writing && select_baseline_low) || reset),
    .test_enable (scan_en),
    .gated_clk   (baseline_low_clock)
  );

  clock_gate u_state_index_gate (
    .clk         (clk),
    .enable      ((writing && select_state_index) || reset),
    .test_enable (scan_en),
    .gated_clk   (state_index_clock)
  );

  always_ff @(posedge scratch_clock) begin
    scratch <= written;
  end

  always_ff @(posedge control_clock) begin
    control_release <= written[0] || reset;
  end

  always_ff @(posedge kp_acquisition_clock) begin
    kp_acquisition <= {written[7] || reset, written[6:0]};
  end

  always_ff @(posedge ki_acquisition_clock) begin
    ki_acquisition <= {written[7:5], written[4] || reset, written[3:0]};
  end

  always_ff @(posedge kp_tracking_clock) begin
    kp_tracking <= {written[7:6], written[5] || reset, written[4:0]};
  end

  always_ff @(posedge ki_tracking_clock) begin
    ki_tracking <= {written[7:2], written[1] || reset, written[0]};
  end

  // gains as of the next edge, so that the loop filter can select its gains
  // a cycle ahead
  assign kp_acquisition_next = (writing && select_kp_acquisition) || reset ? {written[7] || reset, written[6:0]}
                                                                           : kp_acquisition;
  assign ki_acquisition_next = (writing && select_ki_acquisition) || reset ? {written[7:5], written[4] || reset, written[3:0]}
                                                                           : ki_acquisition;
  assign kp_tracking_next = (writing && select_kp_tracking) || reset ? {written[7:6], written[5] || reset, written[4:0]}
                                                                     : kp_tracking;
  assign ki_tracking_next = (writing && select_ki_tracking) || reset ? {written[7:2], written[1] || reset, written[0]}
                                                                     : ki_tracking;

  always_ff @(posedge lock_threshold_clock) begin
    lock_threshold <= {written[15:10], written[9] || reset, written[8:0]};
  end

  always_ff @(posedge baseline_index_clock) begin
    baseline_index <= written[7:0];
  end

  always_ff @(posedge baseline_low_clock) begin
    baseline_low <= written;
  end

  always_ff @(posedge state_index_clock) begin
    state_index <= written[7:0];
  end

  assign release_enable = control_release;
  assign window_index = baseline_access ? baseline_index : state_index;
  assign window_data = {access_data, baseline_low};
  assign valid_index = state_index;

  // counters and status
  // a ring write in the cycle of a core update takes the update on top
  logic [15:0] frame_number;
  logic [15:0] descriptors_dropped_count;
  logic [15:0] frame_errors_count;
  logic [15:0] pulse_errors_count;
  logic [15:0] reports_dropped_count;
  logic [15:0] lane_errors_count;
  logic [31:0] access_count;
  logic [7:0]  handover_last;
  logic [7:0]  handover_max;

  // the increment comes late from its unit, so both sums are formed and the
  // increment only selects one
  function automatic logic [15:0] saturate_add(input logic [15:0] base, input logic [8:0] step, input logic carry);
    logic [16:0] plain;
    logic [16:0] more;
    logic [16:0] total;
    plain = {1'b0, base} + 17'(step);
    more = {1'b0, base} + 17'(step) + 17'd1;
    total = carry ? more : plain;
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  logic [15:0] frame_number_base;
  logic [15:0] dropped_base;
  logic [15:0] dropped_unread;
  logic [15:0] dropped_unread_reading;
  logic [15:0] frame_errors_base;
  logic [15:0] pulse_errors_base;
  logic [15:0] reports_base;
  logic [15:0] lane_errors_base;
  logic [7:0]  handover_max_base;

  assign frame_number_base = writing && select_frame_number ? access_data[15:0] : frame_number;
  assign dropped_base = writing && select_dropped ? access_data[15:0] : descriptors_dropped_count;
  assign frame_errors_base = writing && select_frame_errors ? access_data[15:0] : frame_errors_count;
  assign pulse_errors_base = writing && select_pulse_errors ? access_data[15:0] : pulse_errors_count;
  assign reports_base = writing && select_reports ? access_data[15:0] : reports_dropped_count;
  assign lane_errors_base = writing && select_lane_errors ? access_data[15:0] : lane_errors_count;
  assign handover_max_base = writing && select_handover_max ? access_data[7:0] : handover_max;

  // the descriptors left unread at a frame start less the one read in the
  // same cycle, summed for both cases so that the late read only selects
  assign dropped_unread = saturate_add(dropped_base, descriptors_unread, descriptor_dropped);
  assign dropped_unread_reading = saturate_add(dropped_base, descriptors_unread - 9'd1, descriptor_dropped);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_number <= 16'hFFFF;
      descriptors_dropped_count <= '0;
      frame_errors_count <= '0;
      pulse_errors_count <= '0;
      reports_dropped_count <= '0;
      lane_errors_count <= '0;
      access_count <= '0;
      handover_last <= '0;
      handover_max <= '0;
    end else begin
      frame_number <= frame_number_base + 16'(frame_start);
      if (!frame_start) begin
        descriptors_dropped_count <= saturate_add(dropped_base, 9'd0, descriptor_dropped);
      end else if (descriptor_reading) begin
        descriptors_dropped_count <= dropped_unread_reading;
      end else begin
        descriptors_dropped_count <= dropped_unread;
      end
      frame_errors_count <= saturate_add(frame_errors_base, 9'd0, descriptor_frame_error);
      pulse_errors_count <= saturate_add(pulse_errors_base, 9'd0, frame_pulse_error);
      reports_dropped_count <= saturate_add(reports_base, 9'd0, report_dropped);
      lane_errors_count <= saturate_add(lane_errors_base, 9'd0, lane_shift_error);
      access_count <= access_count + 32'(done_before);
      if (handover_write) begin
        handover_last <= handover_count;
      end
      if (handover_write && handover_count > handover_max_base) begin
        handover_max <= handover_count;
      end else begin
        handover_max <= handover_max_base;
      end
    end
  end

  assign fill_frame = 2'(frame_number + 16'd1);

  // read data of a register access
  always_comb begin
    listed = 1'b1;
    case (access_address)
      SCRATCH:            register_value = scratch;
      CONTROL:            register_value = 32'(control_release);
      KP_ACQ:             register_value = 32'(kp_acquisition);
      KI_ACQ:             register_value = 32'(ki_acquisition);
      KP_TRK:             register_value = 32'(kp_tracking);
      KI_TRK:             register_value = 32'(ki_tracking);
      LOCK_THRESHOLD:     register_value = 32'(lock_threshold);
      FRAME_NUMBER:       register_value = 32'(frame_number);
      FRAME_STATUS:       register_value = 32'({frame_half, frame_valid, frame_seen});
      DESC_DROPPED:       register_value = 32'(descriptors_dropped_count);
      DESC_FRAME_ERRORS:  register_value = 32'(frame_errors_count);
      FRAME_PULSE_ERRORS: register_value = 32'(pulse_errors_count);
      REPORT_DROPPED:     register_value = 32'(reports_dropped_count);
      LANE_SHIFT_ERRORS:  register_value = 32'(lane_errors_count);
      ACCESS_COUNT:       register_value = access_count;
      HANDOVER_LAST:      register_value = 32'(handover_last);
      HANDOVER_MAX:       register_value = 32'(handover_max);
      BASELINE_INDEX:     register_value = 32'(baseline_index);
      BASELINE_LOW:       register_value = 32'd0;
      BASELINE_HIGH:      register_value = 32'd0;
      STATE_INDEX:        register_value = 32'(state_index);
      STATE_LOW:          register_value = 32'd0;
      STATE_HIGH:         register_value = 32'd0;
      STATE_VALID:        register_value = 32'(window_valid);
      default: begin
        register_value = 32'd0;
        listed = 1'b0;
      end
    endcase
  end

  // response for the ring, held until the next access
  // a window read toggles at p+2 and its data follows one edge later from the
  // captured SRAM word, long before the ring samples it
  logic        response_clock;
  logic        copy;
  logic [31:0] window_value;

  assign copy = access_state == COPY;

  always_comb begin
    case (access_address)
      BASELINE_LOW:  window_value = baseline_word[31:0];
      BASELINE_HIGH: window_value = baseline_word[63:32];
      STATE_LOW:     window_value = loop_word[31:0];
      default:       window_value = loop_word[63:32];
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done || copy || reset),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  // The response stays out of the core reset: the ring samples it up to three
  // ring cycles after the acknowledge, and may not yet see a reset that
  // falls in between.
  always_ff @(posedge response_clock) begin
    if (copy) begin
      response_data <= window_value;
    end else if (!reset) begin
      response_data <= access_write ? (known ? access_data : 32'd0) : register_value;
      response_error <= register_done && !known;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule
