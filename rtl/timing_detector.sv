module timing_detector (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic        [95:0] symbol,
  input  logic        [11:0] symbol_valid,
  input  logic               symbol_tag,
  input  logic               symbol_start,
  input  logic        [1:0]  preamble_type,
  input  logic        [23:0] eq_decision,
  input  logic        [11:0] eq_decision_valid,
  output logic               error_kept,
  output logic               error_tag,
  output logic               error_acquisition,
  output logic               acquisition_next,
  output logic signed [15:0] error_sum,
  output logic        [22:0] error_square
);

  localparam int DELAY = 4;

  // the clock runs while symbols are in the delay line or terms are on
  // their way to the loop filter
  logic [11:0] valid_delay [1:DELAY];
  logic [11:0] term_kept;
  logic        enable;
  logic        detector_clk;

  always_comb begin
    enable = (|symbol_valid) | (|term_kept) | error_kept;
    for (int d = 1; d <= DELAY; d++) begin
      enable = enable | (|valid_delay[d]);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // symbol delay line, aligned with the decision register
  logic [95:0] symbol_delay [1:DELAY];
  logic        tag_delay [1:DELAY];
  logic        start_delay [1:DELAY-1];
  logic [1:0]  burst_preamble_type;

  always_ff @(posedge detector_clk) begin
    symbol_delay[1] <= symbol;
    for (int d = 2; d <= DELAY; d++) begin
      symbol_delay[d] <= symbol_delay[d-1];
    end
  end

  always_ff @(posedge detector_clk) begin
    if (reset) begin
      for (int d = 1; d <= DELAY; d++) begin
        valid_delay[d] <= '0;
        tag_delay[d] <= 1'b0;
      end
      for (int d = 1; d < DELAY; d++) begin
        start_delay[d] <= 1'b0;
      end
      burst_preamble_type <= '0;
    end else begin
      valid_delay[1] <= symbol_valid;
      tag_delay[1] <= symbol_tag;
      start_delay[1] <= symbol_start;
      for (int d = 2; d <= DELAY; d++) begin
        valid_delay[d] <= valid_delay[d-1];
        tag_delay[d] <= tag_delay[d-1];
      end
      for (int d = 2; d < DELAY; d++) begin
        start_delay[d] <= start_delay[d-1];
      end
      if (symbol_start) begin
        burst_preamble_type <= preamble_type;
      end
    end
  end

  // references
  logic [23:0] preamble_code;
  logic [11:0] preamble_mask;
  logic [23:0] decision;
  logic [11:0] decision_valid;

  preamble_generator u_preamble_generator (
    .clk           (detector_clk),
    .reset         (reset),
    .start         (start_delay[DELAY-1]),
    .symbol_valid  (valid_delay[DELAY-1]),
    .preamble_type (burst_preamble_type),
    .preamble_code (preamble_code),
    .preamble_mask (preamble_mask)
  );

  always_ff @(posedge detector_clk) begin
    decision <= eq_decision;
  end

  always_ff @(posedge detector_clk) begin
    if (reset) begin
      decision_valid <= '0;
    end else begin
      decision_valid <= eq_decision_valid;
    end
  end

  // symbols of the cycle with the last one of the previous cycle below them
  logic signed [7:0] slot_symbol [0:12];
  logic signed [2:0] slot_level [0:12];
  logic [12:0]       slot_ready;
  logic              slot_tag [0:12];
  logic signed [7:0] last_symbol;
  logic signed [2:0] last_level;
  logic              last_ready;
  logic              last_tag;

  always_comb begin
    slot_symbol[0] = last_symbol;
    slot_level[0] = last_level;
    slot_ready[0] = last_ready;
    slot_tag[0] = last_tag;
    for (int i = 0; i < 12; i++) begin
      logic [1:0] code;
      code = preamble_mask[i] ? preamble_code[2*i +: 2] : decision[2*i +: 2];
      slot_symbol[i+1] = symbol_delay[DELAY][8*i +: 8];
      // level 2 * code - 3 in three bits
      slot_level[i+1] = {!code[1], code[0], 1'b1};
      slot_ready[i+1] = valid_delay[DELAY][i] && (preamble_mask[i] || decision_valid[i]);
      slot_tag[i+1] = tag_delay[DELAY];
    end
  end

  always_ff @(posedge detector_clk) begin
    last_symbol <= valid_delay[DELAY][11] ? slot_symbol[12] : slot_symbol[11];
    last_level <= valid_delay[DELAY][11] ? slot_level[12] : slot_level[11];
  end

  always_ff @(posedge detector_clk) begin
    if (reset) begin
      last_ready <= 1'b0;
      last_tag <= 1'b0;
    end else begin
      last_ready <= valid_delay[DELAY][11] ? slot_ready[12] : slot_ready[11];
      last_tag <= tag_delay[DELAY];
    end
  end

  // error terms
  logic signed [10:0] term [12];
  logic               term_tag;
  logic               term_acquisition;

  always_ff @(posedge detector_clk) begin
    for (int i = 0; i < 12; i++) begin
      term[i] <= 11'(slot_symbol[i+1] * slot_level[i]) - 11'(slot_symbol[i] * slot_level[i+1]);
    end
  end

  always_ff @(posedge detector_clk) begin
    if (reset) begin
      term_kept <= '0;
      term_tag <= 1'b0;
      term_acquisition <= 1'b0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        term_kept[i] <= slot_ready[i+1] && slot_ready[i] && slot_tag[i+1] == slot_tag[i];
      end
      term_tag <= tag_delay[DELAY];
      term_acquisition <= |preamble_mask;
    end
  end

  // sum of the kept terms
  logic signed [15:0] term_sum;

  always_comb begin
    term_sum = '0;
    for (int i = 0; i < 12; i++) begin
      term_sum = term_sum + (term_kept[i] ? 16'(term[i]) : 16'sd0);
    end
  end

  always_ff @(posedge detector_clk) begin
    error_sum <= term_sum;
  end

  // the acquisition flag as of the next edge, for the loop filter's gain
  // select
  assign acquisition_next = reset ? 1'b0 : enable ? term_acquisition : error_acquisition;

  always_ff @(posedge detector_clk) begin
    if (reset) begin
      error_kept <= 1'b0;
      error_tag <= 1'b0;
      error_acquisition <= 1'b0;
    end else begin
      error_kept <= |term_kept;
      error_tag <= term_tag;
      error_acquisition <= term_acquisition;
    end
  end

  // squares of the kept terms
  // a square is taken from the ones' complement magnitude m and the sign s
  // as m^2 + s (2m + 1), with the cross products of m^2 folded
  logic [19:0] term_square [12];
  logic [19:0] square [12];
  logic [22:0] square_total;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [9:0] magnitude;
      logic       sign;
      magnitude = term_kept[i] ? term[i][9:0] ^ {10{term[i][10]}} : 10'd0;
      sign = term_kept[i] && term[i][10];
      square[i] = 20'(sign) + (20'(sign ? magnitude : 10'd0) << 1);
      for (int a = 0; a < 10; a++) begin
        square[i] = square[i] + (20'(magnitude[a]) << (2 * a));
        for (int b = 0; b < 10; b++) begin
          if (b > a) begin
            square[i] = square[i] + (20'(magnitude[a] & magnitude[b]) << (a + b + 1));
          end
        end
      end
    end
  end

  always_comb begin
    square_total = '0;
    for (int i = 0; i < 12; i++) begin
      square_total = square_total + 23'(term_square[i]);
    end
  end

  // error_square follows error_sum by one cycle, which still leaves it in
  // time for the update edge that uses it
  always_ff @(posedge detector_clk) begin
    for (int i = 0; i < 12; i++) begin
      term_square[i] <= square[i];
    end
    error_square <= square_total;
  end

endmodule
