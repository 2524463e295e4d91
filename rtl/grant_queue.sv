module grant_queue (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               map_valid,
  input  logic        [63:0] map_descriptor,
  output logic               map_ready,
  input  logic        [1:0]  fill_frame,
  input  logic               frame_start,
  input  logic               frame_seen,
  input  logic               frame_valid,
  input  logic               release_enable,
  input  logic               ready_window,
  input  logic               ahead_window,
  input  logic signed [23:0] lead_current,
  input  logic signed [23:0] lead_next_frame,
  input  logic               staging_free,
  output logic               frame_error,
  output logic               dropped,
  output logic        [8:0]  unread,
  output logic               reading,
  output logic               checked,
  output logic               keep,
  output logic        [7:0]  keep_onu,
  output logic signed [23:0] keep_position,
  output logic        [19:0] keep_length,
  output logic        [1:0]  keep_preamble
);

  localparam logic        [20:0] FRAME_LIMIT = 21'd1555200;
  localparam logic signed [23:0] FRAME_SYMBOLS = 24'sd1555200;
  localparam logic signed [23:0] GUARD_FLOOR = -24'sd8388608;

  // map port registers
  logic        map_valid_q;
  logic [63:0] map_descriptor_q;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    map_valid_q <= map_valid;
    map_descriptor_q <= map_descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= map_ready;
    end
  end

  // descriptor check
  logic accepted;
  logic frame_match;
  logic write_now;

  assign accepted = map_valid_q && ready_seen;
  assign frame_match = map_descriptor_q[12:11] == fill_frame;
  assign write_now = accepted && frame_match;
  assign frame_error = accepted && !frame_match;

  // write data register
  logic        write_clock;
  logic [63:0] write_data;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      write_data <= '0;
    end else begin
      write_data <= map_descriptor_q;
    end
  end

  // bank roles and pointers
  logic       active;
  logic [8:0] active_count;
  logic [8:0] active_read;
  logic [8:0] fill_count;
  logic [8:0] ahead_read;

  // read decision
  logic [2:0] flight;
  logic       active_available;
  logic       ahead_available;
  logic       read_ahead;
  logic       decide;
  logic       read_bank;
  logic [7:0] read_address;

  assign active_available = active_read != active_count;
  assign ahead_available = ahead_window && !active_available && ahead_read != fill_count && !write_now;
  assign read_ahead = !active_available;
  assign decide = frame_valid && release_enable && flight == 3'b000 && staging_free && (active_available || ahead_available);
  assign read_bank = read_ahead ? !active : active;
  assign read_address = read_ahead ? ahead_read[7:0] : active_read[7:0];

  // descriptors of the playing bank that were never read are dropped at the swap
  // the read decided in the same cycle is given apart, since it is known late
  logic       drop;

  assign unread = active_count - active_read;
  assign reading = decide && !read_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      active_count <= '0;
      active_read <= '0;
      fill_count <= '0;
      ahead_read <= '0;
    end else if (frame_start) begin
      active <= !active;
      active_count <= fill_count + 9'(write_now);
      active_read <= ahead_read + 9'(decide && read_ahead);
      fill_count <= '0;
      ahead_read <= '0;
    end else begin
      if (write_now) begin
        fill_count <= fill_count + 9'd1;
      end
      if (decide && read_ahead) begin
        ahead_read <= ahead_read + 9'd1;
      end
      if (decide && !read_ahead) begin
        active_read <= active_read + 9'd1;
      end
    end
  end

  // bank inputs, each pin from its own flop
  logic       bank0_enable;
  logic       bank0_write;
  logic [7:0] bank0_address;
  logic       bank1_enable;
  logic       bank1_write;
  logic [7:0] bank1_address;
  logic       write_bank;

  assign write_bank = !active;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank0_address <= '0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
      bank1_address <= '0;
    end else begin
      bank0_enable <= (write_now && !write_bank) || (decide && !read_bank);
      bank0_write <= write_now && !write_bank;
      bank0_address <= write_now && !write_bank ? fill_count[7:0] : read_address;
      bank1_enable <= (write_now && write_bank) || (decide && read_bank);
      bank1_write <= write_now && write_bank;
      bank1_address <= write_now && write_bank ? fill_count[7:0] : read_address;
    end
  end

  // the frame bits and the reserved field are not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  sram_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // read capture
  // each bank has its own gated register, so the macro output drives the
  // flops with no select in between
  logic        bank0_reading;
  logic        bank1_reading;
  logic        capture0_clock;
  logic        capture1_clock;
  logic [50:0] bank0_word;
  logic [50:0] bank1_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank0_reading <= 1'b0;
      bank1_reading <= 1'b0;
    end else begin
      bank0_reading <= bank0_enable && !bank0_write;
      bank1_reading <= bank1_enable && !bank1_write;
    end
  end

  clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (bank0_reading || reset),
    .test_enable (scan_en),
    .gated_clk   (capture0_clock)
  );

  clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (bank1_reading || reset),
    .test_enable (scan_en),
    .gated_clk   (capture1_clock)
  );

  always_ff @(posedge capture0_clock) begin
    bank0_word <= bank0_data[63:13];
  end

  always_ff @(posedge capture1_clock) begin
    bank1_word <= bank1_data[63:13];
  end

  // descriptor in flight
  // the frame offset is +1 for a read-ahead and steps down at every frame
  // start until the check; once negative the start lies in a past frame
  logic              fetch_bank;
  logic signed [1:0] frame_offset;
  logic signed [1:0] offset_moved;

  assign offset_moved = frame_offset == -2'sd1 ? -2'sd1 : frame_offset - 2'sd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight <= '0;
      fetch_bank <= 1'b0;
      frame_offset <= '0;
    end else begin
      flight <= {flight[1:0], decide};
      if (decide) begin
        fetch_bank <= read_bank;
      end
      if (decide && frame_start) begin
        frame_offset <= read_ahead ? 2'sd0 : -2'sd1;
      end else if (decide) begin
        frame_offset <= read_ahead ? 2'sd1 : 2'sd0;
      end else if (frame_start) begin
        frame_offset <= offset_moved;
      end
    end
  end

  // release check
  // each bank's word has its own compares against flops: the lead limits
  // run in the burst timer, and the guard limit is registered from the
  // guard and the frame offset, which a frame start moves together with the
  // start, so the check is a few gates after the flops
  localparam logic signed [25:0] MINIMUM_GUARD = 26'sd128;

  logic signed [23:0] guard;
  logic signed [25:0] guard_limit;
  logic signed [25:0] stay_shift;
  logic               checking;
  logic               bank0_drop;
  logic               bank1_drop;

  assign stay_shift = frame_offset == 2'sd1 ? 26'(FRAME_SYMBOLS) : 26'sd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      guard_limit <= 26'(GUARD_FLOOR) + MINIMUM_GUARD;
    end else begin
      guard_limit <= 26'(guard) + MINIMUM_GUARD - stay_shift;
    end
  end

  function automatic logic refused(input logic [20:0] start_symbol, input logic [19:0] length);
    logic signed [25:0] start_value;
    logic               lead_short;
    start_value = $signed({5'b00000, start_symbol});
    lead_short = frame_offset == 2'sd1 ? start_value < 26'(lead_next_frame) : start_value < 26'(lead_current);
    return start_symbol >= FRAME_LIMIT || length < 20'd64 || lead_short || start_value < guard_limit;
  endfunction

  assign bank0_drop = refused(bank0_word[42:22], bank0_word[21:2]);
  assign bank1_drop = refused(bank1_word[42:22], bank1_word[21:2]);
  assign checking = flight[2];
  assign drop = checking && (frame_offset == -2'sd1 || (fetch_bank ? bank1_drop : bank0_drop));
  assign keep = checking && !drop;
  assign dropped = drop;
  assign checked = checking;

  // kept descriptor, its start already moved when a frame starts at the same
  // edge
  logic        [50:0] word;
  logic signed [25:0] start;
  logic signed [23:0] stay_position;
  logic signed [23:0] moved_position;

  assign word = fetch_bank ? bank1_word : bank0_word;
  assign start = $signed({5'b00000, word[42:22]});
  assign keep_onu = word[50:43];
  assign keep_length = word[21:2];
  assign keep_preamble = word[1:0];
  assign stay_position = 24'(start + stay_shift);
  assign moved_position = 24'(start + stay_shift - 26'(FRAME_SYMBOLS));
  assign keep_position = frame_start ? moved_position : stay_position;

  // guard position: the end of the last kept descriptor, moved with the frame
  // it takes the kept end two edges late, with the frame starts of those
  // edges, which no check can see because the grant slot stays closed until
  // the preload
  logic               kept;
  logic               kept_moved;
  logic signed [23:0] kept_end;
  logic signed [23:0] guard_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept <= 1'b0;
      kept_moved <= 1'b0;
      kept_end <= '0;
    end else begin
      kept <= keep;
      kept_moved <= frame_start;
      kept_end <= 24'(start + $signed({6'b000000, keep_length}) + stay_shift);
    end
  end

  always_comb begin
    if (kept && kept_moved && frame_start) begin
      guard_next = kept_end - FRAME_SYMBOLS - FRAME_SYMBOLS;
    end else if (kept && (kept_moved || frame_start)) begin
      guard_next = kept_end - FRAME_SYMBOLS;
    end else if (kept) begin
      guard_next = kept_end;
    end else if (frame_start && guard < GUARD_FLOOR + FRAME_SYMBOLS) begin
      guard_next = GUARD_FLOOR;
    end else if (frame_start) begin
      guard_next = guard - FRAME_SYMBOLS;
    end else begin
      guard_next = guard;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guard <= GUARD_FLOOR;
    end else begin
      guard <= guard_next;
    end
  end

  // map_ready for the next cycle
  // the count includes the descriptor being checked and one more that may
  // be on the pins now
  logic [9:0] committed;

  assign committed = 10'(fill_count) + 10'(write_now) + 10'(map_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= frame_seen && ready_window && committed < 10'd256;
    end
  end

endmodule
