`timescale 1ns / 100fs

module sync_latency_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam logic [2:0] NODE_ID = 3'd1;
  localparam int CORE_RESET_MIN = 64;
  localparam int CORE_RESET_MAX = 200;
  localparam int RING_RESET_MIN = 8;
  localparam int RING_RESET_MAX = 40;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int RING_REPEATS = 12;

  localparam logic [15:0] SCRATCH = 16'h0000;
  localparam logic [15:0] ACCESS_COUNT = 16'h0015;
  localparam logic [15:0] BASELINE_INDEX = 16'h0020;
  localparam logic [15:0] BASELINE_LOW = 16'h0021;
  localparam logic [15:0] BASELINE_HIGH = 16'h0022;

  localparam int READ_SCRATCH = 0;
  localparam int WRITE_SCRATCH = 1;
  localparam int READ_BASELINE = 2;
  localparam int WRITE_BASELINE = 3;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [95:0]  eq_symbol;
  logic [11:0]  eq_symbol_valid;
  logic         eq_burst_start;
  logic         eq_burst_end;
  logic         map_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

  bcdr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .adc_sample        (72'd0),
    .eq_symbol         (eq_symbol),
    .eq_symbol_valid   (eq_symbol_valid),
    .eq_burst_start    (eq_burst_start),
    .eq_burst_end      (eq_burst_end),
    .eq_decision       (24'd0),
    .eq_decision_valid (12'd0),
    .map_valid         (1'b0),
    .map_descriptor    (64'd0),
    .map_ready         (map_ready),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_ready         (1'b1),
    .frame_pulse       (1'b0),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (NODE_ID),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // run options
  string  mode = "core";
  int     seed = 1;
  int     print_limit = 20;
  int     show = 0;
  longint ring_phase_units = 50000;
  logic [31:0] random_state;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "core";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("print_limit=%d", print_limit))
      print_limit = 20;
    if (!$value$plusargs("show=%d", show))
      show = 0;
    random_state = 32'h6a09e667 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
  end

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [31:0] random_nonzero();
    logic [31:0] value;
    value = random_word();
    return value == 0 ? 32'h1 : value;
  endfunction

  // clocks
  // clk edge n lies at (n + 0.5) x 0.941 ns as in the bench, and ring_clk rises
  // at the given phase (100 fs units) plus 10 ns steps. The two edge grids
  // share a 1 ps step, so a phase whose last digit is not 5 never meets clk.
  longint clock_edges = 0;
  longint ring_edges = 0;

  initial begin
    forever begin
      #((clock_edges + 0.5) * CLK_PERIOD_NS - $realtime);
      clk = 1'b1;
      #((clock_edges + 1.0) * CLK_PERIOD_NS - $realtime);
      clk = 1'b0;
      clock_edges = clock_edges + 1;
    end
  end

  initial begin
    if (!$value$plusargs("ring_phase=%d", ring_phase_units))
      ring_phase_units = 50000;
    forever begin
      #(ring_phase_units * 0.0001 + ring_edges * RING_PERIOD_NS - $realtime);
      ring_clk = 1'b1;
      #(ring_phase_units * 0.0001 + (ring_edges + 0.5) * RING_PERIOD_NS - $realtime);
      ring_clk = 1'b0;
      ring_edges = ring_edges + 1;
    end
  end

  // misses
  int misses = 0;
  int scenario = 0;
  int target_kind = 0;
  int reset_length = 0;
  longint core_cycle = -1;
  longint ring_cycle = -1;
  longint header_core_cycle = 0;
  longint header_ring_cycle = 0;
  longint reset_start_cycle = 0;
  longint target_header_cycle = 0;
  bit     target_sent = 1'b0;

  function automatic string target_name(input int kind);
    case (kind)
      READ_SCRATCH: return "read SCRATCH";
      WRITE_SCRATCH: return "write SCRATCH";
      READ_BASELINE: return "read BASELINE_HIGH";
      default: return "write BASELINE_HIGH";
    endcase
  endfunction

  // reset starts of the scenarios with a miss, from the target header, by target
  string missed_offsets [0:3];
  int last_missed_scenario = 0;
  string rule_names [$];
  int rule_misses [$];

  function automatic string reset_text();
    string text;
    string pin;
    pin = "ring_rst_n";
    if (mode == "core")
      pin = "rst_n";
    text = $sformatf("%s low from %s cycle %0d for %0d cycles", pin, mode, reset_start_cycle, reset_length);
    if (!target_sent)
      return text;
    return $sformatf("%s, %0d after the target header", text, reset_start_cycle - target_header_cycle);
  endfunction

  task automatic miss(input string rule, input string text);
    int found;
    found = -1;
    foreach (rule_names[i])
      if (rule_names[i] == rule)
        found = i;
    if (found < 0) begin
      rule_names.push_back(rule);
      rule_misses.push_back(0);
      found = rule_names.size() - 1;
    end
    rule_misses[found] += 1;
    if (last_missed_scenario != scenario && target_sent)
      missed_offsets[target_kind] = {missed_offsets[target_kind],
                                     $sformatf(" %0d", reset_start_cycle - target_header_cycle)};
    else if (last_missed_scenario != scenario)
      missed_offsets[target_kind] = {missed_offsets[target_kind], " setup"};
    last_missed_scenario = scenario;
    if (misses < print_limit)
      $display("MISS %s seed %0d scenario %0d, %s, %s; last header in ring cycle %0d, now ring cycle %0d, %0.3f ns: %s: %s",
               mode, seed, scenario, target_name(target_kind), reset_text(), header_ring_cycle, ring_cycle,
               $realtime, rule, text);
    misses = misses + 1;
  endtask

  // handshake trace of one scenario (+show=N)
  logic [63:0] core_trace_last = '0;

  task automatic show_core();
    logic [63:0] now;
    now = {20'd0, rst_n, dut.core_reset, dut.u_register_file.request_sync, dut.u_register_file.ring_reset_seen,
           dut.u_register_file.request_seen, dut.u_register_file.request_wait, 3'(dut.u_register_file.access_state),
           dut.acknowledge_toggle, dut.response_error, dut.response_data};
    if (scenario == show && now !== core_trace_last)
      $display("SHOW core %0d %0.3f ns: rst_n %b reset %b request sync %b ring reset seen %b seen %b wait %0d state %0d acknowledge %b error %b data %h",
               core_cycle, $realtime, rst_n, dut.core_reset, dut.u_register_file.request_sync,
               dut.u_register_file.ring_reset_seen, dut.u_register_file.request_seen,
               dut.u_register_file.request_wait, dut.u_register_file.access_state, dut.acknowledge_toggle,
               dut.response_error, dut.response_data);
    core_trace_last = now;
  endtask

  task automatic show_ring();
    if (scenario == show)
      $display("SHOW ring %0d %0.3f ns: ring_rst_n %b reset %b in %b %h outstanding %b request %b acknowledge sync %b seen %b wait %0d core reset seen %b decide %b refuse %b out %b %h",
               ring_cycle, $realtime, ring_rst_n, dut.ring_reset, ring_in_valid, ring_in_data,
               dut.u_ring_node.outstanding, dut.request_toggle, dut.u_ring_node.acknowledge_sync,
               dut.u_ring_node.acknowledge_seen, dut.u_ring_node.acknowledge_wait, dut.u_ring_node.core_reset_seen,
               dut.u_ring_node.decide, dut.u_ring_node.refuse, ring_out_valid, ring_out_data);
  endtask

  // core reset driver, applied 100 ps after a clk edge
  longint core_reset_start = -1;
  longint core_reset_end = 70;
  real    core_release_ns = 0.0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      core_cycle = core_cycle + 1;
      if (core_cycle == core_reset_start)
        rst_n = 1'b0;
      if (core_cycle == core_reset_end) begin
        rst_n = 1'b1;
        core_release_ns = $realtime;
      end
      watch_core_side();
      show_core();
    end
  end

  // skew seen by the receivers
  // the lead is the cycle in which the reset state is first seen active less
  // the cycle in which the toggle change is first seen, counted for pairs
  // within 3 cycles; a positive lead is the toggle arriving first
  int core_lead [-3:3];
  int ring_lead [-3:3];
  logic   request_sync_last = 1'b0;
  logic   ring_reset_seen_last = 1'b0;
  longint request_change_cycle = -100;
  longint ring_reset_rise_cycle = -100;
  logic   acknowledge_sync_last = 1'b0;
  logic   core_reset_seen_last = 1'b0;
  longint acknowledge_change_cycle = -100;
  longint core_reset_rise_cycle = -100;

  initial
    for (int i = -3; i <= 3; i++) begin
      core_lead[i] = 0;
      ring_lead[i] = 0;
    end

  task automatic watch_core_side();
    logic request_now;
    logic reset_now;
    if (ring_cycle < 12)
      return;
    request_now = dut.u_register_file.request_sync;
    reset_now = dut.u_register_file.ring_reset_seen;
    if (request_now !== request_sync_last) begin
      request_change_cycle = core_cycle;
      if (core_cycle - ring_reset_rise_cycle <= 3)
        core_lead[ring_reset_rise_cycle - core_cycle] += 1;
    end
    if (reset_now === 1'b1 && ring_reset_seen_last !== 1'b1) begin
      ring_reset_rise_cycle = core_cycle;
      if (core_cycle - request_change_cycle <= 3)
        core_lead[core_cycle - request_change_cycle] += 1;
    end
    request_sync_last = request_now;
    ring_reset_seen_last = reset_now;
  endtask

  task automatic watch_ring_side();
    logic acknowledge_now;
    logic reset_now;
    if (ring_cycle < 12)
      return;
    acknowledge_now = dut.u_ring_node.acknowledge_sync;
    reset_now = dut.u_ring_node.core_reset_seen;
    if (acknowledge_now !== acknowledge_sync_last) begin
      acknowledge_change_cycle = ring_cycle;
      if (ring_cycle - core_reset_rise_cycle <= 3)
        ring_lead[core_reset_rise_cycle - ring_cycle] += 1;
    end
    if (reset_now === 1'b1 && core_reset_seen_last !== 1'b1) begin
      core_reset_rise_cycle = ring_cycle;
      if (ring_cycle - acknowledge_change_cycle <= 3)
        ring_lead[ring_cycle - acknowledge_change_cycle] += 1;
    end
    acknowledge_sync_last = acknowledge_now;
    core_reset_seen_last = reset_now;
  endtask

  // ring side: one tick per ring cycle, outputs sampled 100 ps after the edge
  typedef enum {IDLE, PENDING, ANSWERED, DROPPED, LOST} outcome_t;

  outcome_t    outcome = IDLE;
  logic [31:0] request_header = '0;
  longint      issue_cycle = 0;
  real         issue_ns = 0.0;
  int          words_seen = 0;
  logic [1:0]  response_status = '0;
  logic [31:0] response_value = '0;
  longint      drop_cycle = -1;
  longint      ring_reset_start = -1;
  longint      ring_reset_end = 10;
  logic        ring_pin_last = 1'b0;
  logic        ring_pin_before_last = 1'b1;

  // rules from the specification, Register ring: one response per request,
  // its header is the request header with bit 27 and the status, status 01
  // carries data 0. Resets: ring_out_valid is low while the ring reset is
  // asserted, from two ring cycles after ring_rst_n, and a request that the
  // ring reset drops gets no response, then or later.
  task automatic watch_output();
    logic valid;
    logic [31:0] word;
    logic [31:0] expected;
    bit ring_reset_asserted;
    valid = ring_out_valid;
    word = ring_out_data;
    ring_reset_asserted = !ring_pin_before_last;
    if (ring_cycle < 12)
      return;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      miss("ring output", "ring_out_valid unknown");
      return;
    end
    if (ring_reset_asserted && valid) begin
      miss("no invented access", $sformatf("ring_out_valid high in ring reset, word %h", word));
      return;
    end
    if (valid) begin
      if (outcome != PENDING) begin
        miss("no invented access", $sformatf("ring word %h with no request outstanding", word));
        return;
      end
      if (words_seen == 0) begin
        expected = {request_header[31:28], 1'b1, word[26:25], request_header[24:0]};
        if (word !== expected || word[26:25] == 2'b10 || word[26:25] == 2'b11)
          miss("response header", $sformatf("request %h answered with header %h", request_header, word));
        response_status = word[26:25];
        words_seen = 1;
      end else begin
        response_value = word;
        words_seen = 2;
        outcome = ANSWERED;
        if (response_status == 2'b01 && word !== 32'd0)
          miss("status 01 carries data 0", $sformatf("request %h answered 01 with data %h", request_header, word));
      end
    end else if (words_seen == 1 && outcome == PENDING && !(drop_cycle >= 0 && ring_cycle >= drop_cycle + 2)) begin
      miss("response words", $sformatf("request %h: response header without data word", request_header));
      words_seen = 0;
    end
    if (outcome == PENDING && drop_cycle >= 0 && ring_cycle >= drop_cycle + 1)
      outcome = DROPPED;
  endtask

  task automatic tick();
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_cycle = ring_cycle + 1;
    watch_output();
    watch_ring_side();
    ring_pin_before_last = ring_pin_last;
    if (ring_cycle == ring_reset_start) begin
      ring_rst_n = 1'b0;
      if (outcome == PENDING)
        drop_cycle = ring_cycle;
    end
    if (ring_cycle == ring_reset_end)
      ring_rst_n = 1'b1;
    ring_pin_last = ring_rst_n;
    show_ring();
  endtask

  // one request, header in the current ring cycle
  task automatic send(input bit write, input logic [15:0] address, input logic [31:0] data);
    request_header = {NODE_ID, write, 1'b0, 2'b00, 9'd0, address};
    outcome = PENDING;
    words_seen = 0;
    drop_cycle = -1;
    issue_cycle = ring_cycle;
    issue_ns = $realtime;
    header_ring_cycle = ring_cycle;
    header_core_cycle = core_cycle;
    if (!ring_rst_n)
      drop_cycle = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = request_header;
    tick();
    ring_in_data = data;
    tick();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (outcome == PENDING && ring_cycle - issue_cycle < RESPONSE_TIMEOUT)
      tick();
    if (outcome == PENDING) begin
      miss("no lost access", $sformatf("request %h got no response in %0d ring cycles", request_header,
                                        RESPONSE_TIMEOUT));
      outcome = LOST;
    end
  endtask

  // ACCESS_COUNT bounds: accesses completed in the core since its last reset
  longint count_low = 0;
  longint count_high = 0;
  int clean_accesses = 0;

  // rule from Register ring: a request with no reset around it gets exactly
  // one response, status 00, with the read data or the write data
  task automatic clean_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    send(write, address, data);
    value = response_value;
    clean_accesses += 1;
    if (outcome != ANSWERED || response_status != 2'b00) begin
      if (outcome == ANSWERED)
        miss("no lost access", $sformatf("clean access to %h (write %b) answered with status %b", address, write,
                                          response_status));
      else
        miss("no lost access", $sformatf("clean access to %h (write %b) not answered", address, write));
      value = 'x;
      return;
    end
    count_low += 1;
    count_high += 1;
    if (write && value !== data)
      miss("no lost access", $sformatf("clean write of %h: data word %h, written %h", address, value, data));
  endtask

  task automatic clean_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    clean_access(1'b0, address, 32'd0, value);
    if (outcome == ANSWERED && response_status == 2'b00 && value !== expected)
      miss(what, $sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  // rule from Clock-domain handshake: ACCESS_COUNT counts the accesses
  // completed in the core before this one, so an access done twice, or one
  // that no request asked for, shows at the next read anywhere in the run
  task automatic read_count(output longint value);
    logic [31:0] word;
    longint low;
    longint high;
    low = count_low;
    high = count_high;
    clean_access(1'b0, ACCESS_COUNT, 32'd0, word);
    value = word;
    if (outcome != ANSWERED || response_status != 2'b00)
      return;
    if (value > high)
      miss("no duplicated or invented access", $sformatf("ACCESS_COUNT %0d, expected %0d to %0d", value, low, high));
    if (value < low)
      miss("no lost access", $sformatf("ACCESS_COUNT %0d, expected %0d to %0d", value, low, high));
    count_low = value + 1;
    count_high = value + 1;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      tick();
  endtask

  // target outcomes
  int answered_ok = 0;
  int answered_refused = 0;
  int dropped_done = 0;
  int dropped_abandoned = 0;

  // one scenario: set up, the target access with a reset around it, recovery
  task automatic run_scenario(input int kind, input int offset, input int length, input bit core_mode);
    logic [31:0] old_value;
    logic [31:0] old_low;
    logic [31:0] holding;
    logic [31:0] written;
    logic [31:0] new_value;
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic [31:0] word;
    logic [7:0]  index;
    longint count_before;
    longint count_after;
    longint ring_start;
    longint core_start;
    outcome_t target_outcome;
    logic [1:0] target_status;
    logic [31:0] target_value;
    bit window;
    bit write;
    int executed;
    bit retry;

    scenario += 1;
    target_sent = 1'b0;
    target_kind = kind;
    reset_length = length;
    window = kind == READ_BASELINE || kind == WRITE_BASELINE;
    write = kind == WRITE_SCRATCH || kind == WRITE_BASELINE;

    // setup
    old_value = random_nonzero();
    old_low = random_nonzero();
    holding = random_nonzero();
    written = random_nonzero();
    if (written == old_value)
      written = ~old_value;
    index = 8'(1 + random_below(255));
    if (window) begin
      clean_access(1'b1, BASELINE_INDEX, 32'(index), word);
      clean_access(1'b1, BASELINE_LOW, old_low, word);
      clean_access(1'b1, BASELINE_HIGH, old_value, word);
      clean_access(1'b1, BASELINE_LOW, holding, word);
    end else begin
      clean_access(1'b1, SCRATCH, old_value, word);
    end

    // the acknowledge toggle's level before the target varies with the count
    if (random_below(2) == 1)
      read_count(count_before);
    read_count(count_before);
    idle(random_below(3));

    // target with its reset
    ring_start = ring_cycle;
    core_start = core_cycle;
    if (core_mode) begin
      core_reset_start = core_start + offset;
      core_reset_end = core_reset_start + length;
      reset_start_cycle = core_reset_start;
      idle(2);
    end else begin
      ring_reset_start = ring_start + 1 + offset;
      ring_reset_end = ring_reset_start + length;
      reset_start_cycle = ring_reset_start;
      idle(1);
    end
    send(write, window ? BASELINE_HIGH : SCRATCH, write ? written : 32'd0);
    target_sent = 1'b1;
    target_header_cycle = core_mode ? header_core_cycle : header_ring_cycle;
    target_outcome = outcome;
    target_status = response_status;
    target_value = response_value;

    // rule from Clock-domain handshake and Resets: a request overlapped by a
    // core reset is answered 01 with data 0, or normally with its data; a
    // ring reset may drop it. Nothing else may happen to it.
    if (target_outcome == ANSWERED && target_status == 2'b00) begin
      answered_ok += 1;
      count_low += 1;
      count_high += 1;
      if (write && target_value !== written)
        miss("no lost access", $sformatf("write answered 00 with data %h, written %h", target_value, written));
      if (!write && target_value !== old_value)
        miss("no lost access", $sformatf("read answered 00 with data %h, register holds %h", target_value, old_value));
    end else if (target_outcome == ANSWERED) begin
      answered_refused += 1;
    end else if (target_outcome == DROPPED) begin
      if (core_mode)
        miss("no lost access", "request dropped with no ring reset");
      count_high += 1;
    end

    // wait out the reset, then access from the first cycle allowed
    if (core_mode) begin
      while (core_cycle < core_reset_end)
        tick();
      count_low = 0;
      count_high = 0;
    end else begin
      while (ring_cycle < ring_reset_end + 2)
        tick();
    end
    ring_reset_start = -1;
    core_reset_start = -1;

    // recovery
    // after a core reset the ring refuses requests (status 01, nothing done)
    // until it sees the release, at most about three ring cycles later
    retry = 1'b1;
    for (int attempt = 0; retry && attempt < 8; attempt++) begin
      count_after = 0;
      send(1'b0, ACCESS_COUNT, 32'd0);
      clean_accesses += 1;
      retry = 1'b0;
      if (outcome == ANSWERED && response_status == 2'b01 && core_mode
          && issue_ns - core_release_ns < 4 * RING_PERIOD_NS) begin
        retry = 1'b1;
      end else if (outcome != ANSWERED || response_status != 2'b00) begin
        miss("access after reset", $sformatf("ACCESS_COUNT read %0.1f ns after the reset: status %b",
                                             issue_ns - (core_mode ? core_release_ns : 0.0), response_status));
      end else begin
        count_after = response_value;
        if (count_after > count_high)
          miss("no duplicated or invented access", $sformatf("ACCESS_COUNT %0d after the reset, expected %0d to %0d",
                                                             count_after, count_low, count_high));
        if (count_after < count_low)
          miss("no lost access", $sformatf("ACCESS_COUNT %0d after the reset, expected %0d to %0d", count_after,
                                           count_low, count_high));
        count_low = count_after + 1;
        count_high = count_after + 1;
      end
    end
    executed = core_mode ? 0 : int'(count_after - count_before - 1);

    if (window) begin
      clean_access(1'b1, BASELINE_INDEX, 32'(index), word);
      clean_access(1'b0, BASELINE_LOW, 32'd0, low_half);
      clean_access(1'b0, BASELINE_HIGH, 32'd0, high_half);
      word = 'x;
    end else begin
      clean_access(1'b0, SCRATCH, 32'd0, word);
    end

    // rules from Resets: the core reset clears SCRATCH and keeps the SRAMs,
    // and a ring reset keeps every core register. A write lands at most once,
    // and after a ring reset only together with its ACCESS_COUNT step.
    if (!window && core_mode) begin
      if (word !== 32'd0)
        miss("no invented access", $sformatf("SCRATCH %h after the core reset", word));
    end else if (!window) begin
      if (write && !((executed == 1 && word === written) || (executed == 0 && word === old_value)))
        miss("write at most once", $sformatf("SCRATCH %h with %0d executed, before %h, written %h", word, executed,
                                               old_value, written));
      if (!write && word !== old_value)
        miss("no invented access", $sformatf("SCRATCH %h, before %h", word, old_value));
    end else begin
      if (write && core_mode && !({high_half, low_half} === {old_value, old_low}
                                  || {high_half, low_half} === {written, holding}))
        miss("write at most once", $sformatf("baseline %0d holds %h, before %h, written %h", index,
                                             {high_half, low_half}, {old_value, old_low}, {written, holding}));
      if (write && core_mode && target_outcome == ANSWERED && target_status == 2'b00
          && {high_half, low_half} !== {written, holding})
        miss("write answered 00 takes effect", $sformatf("baseline %0d holds %h after a write answered 00", index,
                                                         {high_half, low_half}));
      if (write && !core_mode && !((executed == 1 && {high_half, low_half} === {written, holding})
                                   || (executed == 0 && {high_half, low_half} === {old_value, old_low})))
        miss("write at most once", $sformatf("baseline %0d holds %h with %0d executed, before %h, written %h", index,
                                             {high_half, low_half}, executed, {old_value, old_low},
                                             {written, holding}));
      if (!write && {high_half, low_half} !== {old_value, old_low})
        miss("no invented access", $sformatf("baseline %0d holds %h, before %h", index, {high_half, low_half},
                                             {old_value, old_low}));
    end
    if (!core_mode && target_outcome == DROPPED) begin
      if (executed == 1)
        dropped_done += 1;
      else
        dropped_abandoned += 1;
    end

    // the handshake is left clean
    new_value = random_nonzero();
    clean_access(1'b1, SCRATCH, new_value, word);
    clean_read(SCRATCH, new_value, "access after reset");
    read_count(count_after);
  endtask

  // calibration: ring cycles from a clean request's header to its data word
  int response_cycles [0:3];

  task automatic calibrate();
    logic [31:0] word;
    clean_access(1'b1, BASELINE_INDEX, 32'd0, word);
    clean_access(1'b1, BASELINE_LOW, 32'd0, word);
    clean_access(1'b1, BASELINE_HIGH, 32'd0, word);
    for (int kind = 0; kind < 4; kind++) begin
      clean_access(kind == WRITE_SCRATCH || kind == WRITE_BASELINE,
                   kind >= READ_BASELINE ? BASELINE_HIGH : SCRATCH, 32'd0, word);
      response_cycles[kind] = int'(ring_cycle - issue_cycle);
    end
  endtask

  // sweep
  // In core mode rst_n falls in every core cycle from two ring cycles before
  // the header to two after the data word. In ring mode ring_rst_n falls in
  // every ring cycle from the header to two after the data word, repeated at
  // shifting clock phases.
  initial begin
    longint count;
    int last;
    bit core_mode;
    bit minimum;
    int length;

    core_mode = mode == "core";
    if (mode != "core" && mode != "ring") begin
      $display("SYNC_LATENCY FAIL unknown mode %s", mode);
      $finish;
    end
    while (ring_cycle < 20)
      tick();
    read_count(count);
    calibrate();
    $display("clean response: data word %0d, %0d, %0d, %0d ring cycles after the header (%s, %s, %s, %s)",
             response_cycles[0], response_cycles[1], response_cycles[2], response_cycles[3], target_name(0),
             target_name(1), target_name(2), target_name(3));

    for (int kind = 0; kind < 4; kind++) begin
      if (core_mode) begin
        last = int'((response_cycles[kind] + 4) * RING_PERIOD_NS / CLK_PERIOD_NS);
        for (int offset = 1; offset <= last; offset++) begin
          minimum = (offset + kind + seed) % 2 == 0;
          length = minimum ? CORE_RESET_MIN : CORE_RESET_MIN + 1 + random_below(CORE_RESET_MAX - CORE_RESET_MIN);
          run_scenario(kind, offset, length, 1'b1);
        end
      end else begin
        for (int repeat_index = 0; repeat_index < RING_REPEATS; repeat_index++)
          for (int offset = 0; offset <= response_cycles[kind] + 2; offset++) begin
            minimum = (offset + kind + seed + repeat_index) % 2 == 0;
            length = minimum ? RING_RESET_MIN : RING_RESET_MIN + 1 + random_below(RING_RESET_MAX - RING_RESET_MIN);
            run_scenario(kind, offset, length, 1'b0);
          end
      end
    end

    for (int kind = 0; kind < 4; kind++)
      if (missed_offsets[kind] != "")
        $display("reset start after the target header in scenarios with a miss, %s:%s", target_name(kind),
                 missed_offsets[kind]);
    foreach (rule_names[i])
      $display("misses of rule %s: %0d", rule_names[i], rule_misses[i]);
    $display("targets: %0d answered 00, %0d answered 01, %0d dropped and done in the core, %0d dropped and abandoned",
             answered_ok, answered_refused, dropped_done, dropped_abandoned);
    $display("core side lead of the ring reset state over the request toggle, -3..3 cycles: %0d %0d %0d %0d %0d %0d %0d",
             core_lead[-3], core_lead[-2], core_lead[-1], core_lead[0], core_lead[1], core_lead[2], core_lead[3]);
    $display("ring side lead of the core reset state over the acknowledge toggle, -3..3 cycles: %0d %0d %0d %0d %0d %0d %0d",
             ring_lead[-3], ring_lead[-2], ring_lead[-1], ring_lead[0], ring_lead[1], ring_lead[2], ring_lead[3]);
    $display("SYNC_LATENCY mode %s seed %0d ring phase %0d: %0d scenarios, %0d clean accesses, %0d core cycles, %0d misses",
             mode, seed, ring_phase_units, scenario, clean_accesses, core_cycle, misses);
    if (misses == 0)
      $display("SYNC_LATENCY PASS");
    else
      $display("SYNC_LATENCY FAIL");
    $finish;
  end

endmodule
