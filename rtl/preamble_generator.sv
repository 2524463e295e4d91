module preamble_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [11:0] symbol_valid,
  input  logic [1:0]  preamble_type,
  output logic [23:0] preamble_code,
  output logic [11:0] preamble_mask
);

  // prbs7 from state 7'h7f: bits b_0 to b_11 above the seven seed bits,
  // which stand for b_-7 to b_-1, and four spare ones below them
  localparam logic [22:0] START_PATTERN = {12'h040, 11'h7ff};

  // start lane and symbol count
  logic [3:0] start_lane;
  logic [3:0] symbol_count;

  always_comb begin
    start_lane = 4'd11;
    for (int i = 11; i >= 0; i--) begin
      if (symbol_valid[i]) begin
        start_lane = 4'(i);
      end
    end
  end

  assign symbol_count = symbol_valid[11] ? 4'd12 : 4'd11;

  // sequence bits of the cycle's lanes
  // history holds the seven bits before lane 0, oldest in bit 6
  logic [6:0]  history;
  logic [18:0] extended;
  logic [11:0] start_bits;
  logic [11:0] lane_bits;
  logic [6:0]  history_next;

  assign start_bits = 12'(START_PATTERN >> (4'd11 - start_lane));

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      extended[m] = history[6-m];
    end
    for (int i = 0; i < 12; i++) begin
      extended[i+7] = extended[i] ^ extended[i+1];
    end
  end

  assign lane_bits = start ? start_bits : extended[18:7];

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      history_next[6-m] = symbol_valid[11] ? lane_bits[m+5] : lane_bits[m+4];
    end
  end

  // preamble symbols left from lane 0
  logic [8:0] remaining;
  logic [8:0] remaining_now;

  assign remaining_now = start ? (9'd32 << preamble_type) + 9'(start_lane) : remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
      remaining <= '0;
      preamble_code <= '0;
      preamble_mask <= '0;
    end else begin
      history <= history_next;
      remaining <= remaining_now > 9'(symbol_count) ? remaining_now - 9'(symbol_count) : 9'd0;
      for (int i = 0; i < 12; i++) begin
        preamble_code[2*i +: 2] <= {lane_bits[i], lane_bits[i]};
        preamble_mask[i] <= symbol_valid[i] && remaining_now > 9'(i);
      end
    end
  end

endmodule
