`timescale 1ns / 100fs

module bcdr_tb;

  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 20;
  localparam int QUEUE_DEPTH = 1024;
  localparam int MISMATCH_LIMIT = 8;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real WATCHDOG_MARGIN_NS = 20000.0;
  localparam logic [2:0] NODE_ID = 3'd1;

  localparam logic [7:0] KIND_ADC_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_DECISION = 8'h02;
  localparam logic [7:0] KIND_DESCRIPTOR = 8'h03;
  localparam logic [7:0] KIND_REPORT_READY = 8'h04;
  localparam logic [7:0] KIND_FRAME_PULSE = 8'h05;
  localparam logic [7:0] KIND_RESET = 8'h06;
  localparam logic [7:0] KIND_SYMBOL = 8'h11;
  localparam logic [7:0] KIND_SYMBOL_FLAGS = 8'h12;
  localparam logic [7:0] KIND_MAP_READY = 8'h13;
  localparam logic [7:0] KIND_REPORT = 8'h14;
  localparam logic [7:0] KIND_SYMBOL_COUNT = 8'h15;
  localparam logic [7:0] KIND_END = 8'hff;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [71:0]  adc_sample = '0;
  logic [95:0]  eq_symbol;
  logic [11:0]  eq_symbol_valid;
  logic         eq_burst_start;
  logic         eq_burst_end;
  logic [23:0]  eq_decision = '0;
  logic [11:0]  eq_decision_valid = '0;
  logic         map_valid = 1'b0;
  logic [63:0]  map_descriptor = '0;
  logic         map_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         frame_pulse = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic [2:0]   ring_node_id = NODE_ID;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  bcdr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .adc_sample        (adc_sample),
    .eq_symbol         (eq_symbol),
    .eq_symbol_valid   (eq_symbol_valid),
    .eq_burst_start    (eq_burst_start),
    .eq_burst_end      (eq_burst_end),
    .eq_decision       (eq_decision),
    .eq_decision_valid (eq_decision_valid),
    .map_valid         (map_valid),
    .map_descriptor    (map_descriptor),
    .map_ready         (map_ready),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_ready         (rpt_ready),
    .frame_pulse       (frame_pulse),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  logic        ring_loaded;
  logic [63:0] ring_end_cycle;
  logic        ring_done;
  logic        ring_aborted;
  logic [31:0] ring_failures;
  logic        ring_turnaround_seen;
  logic [31:0] ring_turnaround_max;

  ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .node_id          (NODE_ID),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .loaded           (ring_loaded),
    .end_cycle        (ring_end_cycle),
    .done             (ring_done),
    .aborted          (ring_aborted),
    .failures         (ring_failures),
    .turnaround_seen  (ring_turnaround_seen),
    .turnaround_max   (ring_turnaround_max)
  );

  // clocks
  // edges are placed from the edge count rather than by adding half periods,
  // and the 100 fs precision holds half of 0.941 ns exactly, so the core edges
  // never drift against ring_clk
  real    period_ns = 0.941;
  longint clock_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #((clock_edges + 0.5) * period_ns - $realtime);
      clk = 1'b1;
      #((clock_edges + 1.0) * period_ns - $realtime);
      clk = 1'b0;
      clock_edges = clock_edges + 1;
    end
  end

  initial begin
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // case files
  string case_path = "";
  logic [127:0] stimulus_records [0:STIMULUS_DEPTH-1];
  logic [127:0] expect_records [0:EXPECT_DEPTH-1];
  int stimulus_count = 0;
  int expect_count = 0;
  int stimulus_index = 0;
  int expect_index = 0;
  longint end_cycle = 0;
  bit records_loaded = 1'b0;

  function automatic string case_folder();
    string name;
    string folder;
    if ($value$plusargs("case_dir=%s", folder))
      return folder;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    return {"tests/cases/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // mismatches and assertions
  longint cycle = -1;
  int failures = 0;
  bit run_finished = 1'b0;

  task automatic finish_run(input string reason);
    int total;
    total = failures + ring_failures;
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (reason != "")
      $display("bench stopped at cycle %0d: %s", cycle, reason);
    if (total == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic count_failure();
    failures = failures + 1;
    if (failures + ring_failures >= MISMATCH_LIMIT)
      finish_run("mismatch limit reached");
  endtask

  task automatic report_mismatch(input string port, input logic [127:0] expected, input logic [127:0] got);
    if (failures < MISMATCH_LIMIT)
      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, port, expected, got);
    count_failure();
  endtask

  task automatic report_violation(input string text);
    if (failures < MISMATCH_LIMIT)
      $display("ASSERTION cycle %0d %s", cycle, text);
    count_failure();
  endtask

  // record loading
  task automatic load_records();
    string stimulus_file;
    string expect_file;
    logic [127:0] record;
    longint previous_cycle;
    longint expect_end;

    case_path = case_folder();
    stimulus_file = {case_path, "/stimulus.hex"};
    expect_file = {case_path, "/expect.hex"};
    if (!file_exists(stimulus_file) || !file_exists(expect_file)) begin
      finish_run({"cannot open the case files in ", case_path});
      return;
    end
    $readmemh(stimulus_file, stimulus_records);
    $readmemh(expect_file, expect_records);

    previous_cycle = 0;
    stimulus_count = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_count < 0; i++) begin
      record = stimulus_records[i];
      if ($isunknown(record) || record[127:104] < previous_cycle) begin
        finish_run($sformatf("stimulus record %0d is unreadable or out of order", i));
        return;
      end
      previous_cycle = record[127:104];
      case (record[103:96])
        KIND_ADC_SAMPLE, KIND_DECISION, KIND_DESCRIPTOR, KIND_REPORT_READY, KIND_FRAME_PULSE, KIND_RESET: ;
        KIND_END: stimulus_count = i;
        default: begin
          finish_run($sformatf("stimulus record %0d has unknown kind %0h", i, record[103:96]));
          return;
        end
      endcase
    end
    if (stimulus_count < 0) begin
      finish_run("stimulus has no end record within the bench depth");
      return;
    end
    end_cycle = stimulus_records[stimulus_count][127:104];

    previous_cycle = 0;
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++) begin
      record = expect_records[i];
      if ($isunknown(record) || record[127:104] < previous_cycle) begin
        finish_run($sformatf("expect record %0d is unreadable or out of order", i));
        return;
      end
      previous_cycle = record[127:104];
      case (record[103:96])
        KIND_SYMBOL, KIND_SYMBOL_FLAGS, KIND_MAP_READY, KIND_REPORT, KIND_SYMBOL_COUNT: ;
        KIND_END: expect_count = i;
        default: begin
          finish_run($sformatf("expect record %0d has unknown kind %0h", i, record[103:96]));
          return;
        end
      endcase
    end
    if (expect_count < 0) begin
      finish_run("expect has no end record within the bench depth");
      return;
    end
    expect_end = expect_records[expect_count][127:104];
    if (expect_end != end_cycle) begin
      finish_run($sformatf("stimulus ends at cycle %0d, expect at %0d", end_cycle, expect_end));
      return;
    end

    $display("case %s: %0d stimulus and %0d expect records, %0d cycles", case_path, stimulus_count, expect_count, end_cycle);
    records_loaded = 1'b1;
  endtask

  // mac descriptor queue
  logic [63:0] descriptor_queue [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_size = 0;
  int descriptors_accepted = 0;
  bit map_transfer = 1'b0;

  // expected outputs, valid once a record of the kind has been read
  logic [95:0] expected_symbol = '0;
  logic [13:0] expected_flags = '0;
  logic        expected_map_ready = 1'b0;
  logic [64:0] expected_report = '0;
  longint      expected_symbol_count = 0;
  bit have_symbol = 1'b0;
  bit have_flags = 1'b0;
  bit have_map_ready = 1'b0;
  bit have_report = 1'b0;
  bit symbol_count_due = 1'b0;

  // sampled outputs of the current cycle
  logic [95:0] seen_symbol;
  logic [13:0] seen_flags;
  logic        seen_map_ready;
  logic [64:0] seen_report;

  // port state for the assertions
  // rst_n as driven one and two cycles back; the pin is low from time 0, and
  // the value before that is left unjudged because the synchronizer starts
  // from an unknown state
  logic rst_last = 1'b0;
  logic rst_before_last = 1'b1;
  bit  core_reset = 1'b0;
  bit  reset_seen = 1'b0;
  bit  checking = 1'b0;
  bit  in_burst = 1'b0;
  logic previous_report_valid = 1'b0;
  longint retry_cycle = -1;
  logic [63:0] retry_report = '0;
  longint symbol_total = 0;
  longint burst_symbols = 0;
  longint burst_cycles = 0;
  int  bursts_seen = 0;
  int  reports_taken = 0;

  function automatic int count_ones(input logic [11:0] mask);
    int total;
    total = 0;
    for (int i = 0; i < 12; i++)
      total = total + mask[i];
    return total;
  endfunction

  // a run of ones that starts at lane 0
  function automatic bit is_prefix(input logic [11:0] mask);
    return mask != 0 && ((mask + 12'd1) & mask) == 0;
  endfunction

  // a run of ones that ends at lane 10 or lane 11
  function automatic bit is_suffix(input logic [11:0] mask);
    logic [11:0] low_zeros;
    low_zeros = ~mask & (mask - 12'd1);
    return mask != 0 && ((mask | low_zeros) == 12'hfff || (mask | low_zeros) == 12'h7ff);
  endfunction

  task automatic apply_stimulus();
    logic [127:0] record;
    while (stimulus_index < stimulus_count && stimulus_records[stimulus_index][127:104] == cycle) begin
      record = stimulus_records[stimulus_index];
      case (record[103:96])
        KIND_ADC_SAMPLE: adc_sample = record[71:0];
        KIND_DECISION: begin
          eq_decision_valid = record[35:24];
          eq_decision = record[23:0];
        end
        KIND_DESCRIPTOR: begin
          if (queue_size == QUEUE_DEPTH)
            finish_run("descriptor queue overflow");
          descriptor_queue[(queue_head + queue_size) % QUEUE_DEPTH] = record[63:0];
          queue_size = queue_size + 1;
        end
        KIND_REPORT_READY: rpt_ready = record[0];
        KIND_FRAME_PULSE: frame_pulse = 1'b1;
        KIND_RESET: rst_n = record[0];
        default: ;
      endcase
      stimulus_index = stimulus_index + 1;
    end
  endtask

  task automatic apply_expect();
    logic [127:0] record;
    symbol_count_due = 1'b0;
    while (expect_index < expect_count && expect_records[expect_index][127:104] == cycle) begin
      record = expect_records[expect_index];
      case (record[103:96])
        KIND_SYMBOL: begin
          expected_symbol = record[95:0];
          have_symbol = 1'b1;
        end
        KIND_SYMBOL_FLAGS: begin
          expected_flags = record[13:0];
          have_flags = 1'b1;
        end
        KIND_MAP_READY: begin
          expected_map_ready = record[0];
          have_map_ready = 1'b1;
        end
        KIND_REPORT: begin
          expected_report = record[64:0];
          have_report = 1'b1;
        end
        KIND_SYMBOL_COUNT: begin
          expected_symbol_count = record[63:0];
          symbol_count_due = 1'b1;
        end
        default: ;
      endcase
      expect_index = expect_index + 1;
    end
  endtask

  task automatic compare_outputs();
    if (!have_symbol || !have_flags || !have_map_ready || !have_report) begin
      report_violation("expect.hex gives no value for an output in this cycle");
      return;
    end
    if (seen_symbol !== expected_symbol)
      report_mismatch("eq_symbol", expected_symbol, seen_symbol);
    if (seen_flags !== expected_flags)
      report_mismatch("{eq_burst_end, eq_burst_start, eq_symbol_valid}", expected_flags, seen_flags);
    if (seen_map_ready !== expected_map_ready)
      report_mismatch("map_ready", expected_map_ready, seen_map_ready);
    if (seen_report !== expected_report)
      report_mismatch("{rpt_valid, rpt_data}", expected_report, seen_report);

    // a running count, so it is checked only in the cycle of its record
    if (symbol_count_due && symbol_total != expected_symbol_count)
      report_mismatch("valid symbol count", expected_symbol_count, symbol_total);
  endtask

  task automatic check_ports();
    logic [11:0] mask;
    logic start;
    logic stop;
    mask = seen_flags[11:0];
    start = seen_flags[12];
    stop = seen_flags[13];

    // no transfer while the core reset is asserted, two cycles after rst_n
    if (core_reset) begin
      if (seen_map_ready !== 1'b0)
        report_violation("map_ready high in core reset");
      if (seen_report[64] !== 1'b0)
        report_violation("rpt_valid high in core reset");
      if (seen_flags !== 14'd0)
        report_violation("eq_symbol_valid or a burst strobe high in core reset");
      in_burst = 1'b0;
      previous_report_valid = 1'b0;
      retry_cycle = -1;
      return;
    end
    if (!checking)
      return;

    // lanes without a valid bit carry zero
    for (int lane = 0; lane < 12; lane++)
      if (!mask[lane] && seen_symbol[8*lane +: 8] !== 8'd0)
        report_violation($sformatf("eq_symbol lane %0d is %0h without its valid bit", lane, seen_symbol[8*lane +: 8]));

    // valid mask shape within and between bursts
    if (start && stop)
      report_violation("eq_burst_start and eq_burst_end in one cycle");
    else if (start) begin
      if (in_burst)
        report_violation("eq_burst_start inside a burst");
      if (!is_suffix(mask))
        report_violation($sformatf("burst start cycle has valid mask %03h", mask));
      in_burst = 1'b1;
      bursts_seen = bursts_seen + 1;
    end
    else if (stop) begin
      if (!in_burst)
        report_violation("eq_burst_end outside a burst");
      if (!is_prefix(mask))
        report_violation($sformatf("burst end cycle has valid mask %03h", mask));
      in_burst = 1'b0;
    end
    else if (in_burst) begin
      if (mask != 12'h7ff && mask != 12'hfff)
        report_violation($sformatf("valid mask %03h inside a burst, lanes 0 to 10 must be valid", mask));
    end
    else if (mask != 12'd0)
      report_violation($sformatf("valid mask %03h outside a burst", mask));
    if (mask != 12'd0 && cycle < end_cycle) begin
      burst_cycles = burst_cycles + 1;
      burst_symbols = burst_symbols + count_ones(mask);
    end

    // a report is shown for one cycle, rpt_data is zero between reports,
    // and a report not taken comes back unchanged two cycles later
    if (seen_report[64] === 1'b1 && previous_report_valid)
      report_violation("rpt_valid high in two consecutive cycles");
    if (seen_report[64] === 1'b0 && seen_report[63:0] !== 64'd0)
      report_violation($sformatf("rpt_data is %0h with rpt_valid low", seen_report[63:0]));
    if (retry_cycle == cycle && (seen_report[64] !== 1'b1 || seen_report[63:0] !== retry_report))
      report_violation($sformatf("report %0h not taken and not presented again", retry_report));
    previous_report_valid = seen_report[64] === 1'b1;
    if (seen_report[64] === 1'b1 && !rpt_ready) begin
      retry_cycle = cycle + 2;
      retry_report = seen_report[63:0];
    end
    if (seen_report[64] === 1'b1 && rpt_ready)
      reports_taken = reports_taken + 1;
  endtask

  task automatic drive_map();
    if (map_transfer) begin
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_size = queue_size - 1;
      descriptors_accepted = descriptors_accepted + 1;
    end
    map_valid = queue_size != 0;
    map_descriptor = queue_size != 0 ? descriptor_queue[queue_head] : 64'd0;
    map_transfer = map_valid && seen_map_ready === 1'b1;
  endtask

  function automatic bit print_figures();
    string figure;
    bit measured;
    measured = 1'b1;
    if (!$value$plusargs("figure=%s", figure))
      figure = "";
    $display("FIGURE cycles %0d", end_cycle);
    if (figure == "symbols_per_kcycle") begin
      measured = burst_cycles != 0;
      if (measured)
        $display("FIGURE symbols_per_kcycle %0d", burst_symbols * 1000 / burst_cycles);
    end
    if (figure == "turnaround_cycles") begin
      measured = ring_turnaround_seen;
      if (measured)
        $display("FIGURE turnaround_cycles %0d", ring_turnaround_max);
    end
    $display("%0d bursts, %0d valid symbols, %0d descriptors accepted, %0d left queued, %0d reports taken",
             bursts_seen, symbol_total, descriptors_accepted, queue_size, reports_taken);
    return measured;
  endfunction

  // core side, sampled and driven 100 ps after each clk rising edge
  initial begin
    load_records();
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      cycle = cycle + 1;

      seen_symbol = eq_symbol;
      seen_flags = {eq_burst_end, eq_burst_start, eq_symbol_valid};
      seen_map_ready = map_ready;
      seen_report = {rpt_valid, rpt_data};

      core_reset = !rst_before_last;
      reset_seen = reset_seen || core_reset;
      if (!checking && reset_seen && !core_reset)
        checking = 1'b1;

      frame_pulse = 1'b0;
      if (cycle < end_cycle) begin
        apply_stimulus();
        apply_expect();
        if (checking) begin
          symbol_total = symbol_total + count_ones(seen_flags[11:0]);
          compare_outputs();
        end
      end
      check_ports();
      drive_map();
      rst_before_last = rst_last;
      rst_last = rst_n;

      if (ring_aborted)
        finish_run("ring master stopped");
      if (cycle >= end_cycle && ring_done) begin
        if (queue_size != 0)
          $display("note: %0d descriptors were never accepted", queue_size);
        if (stimulus_index != stimulus_count || expect_index != expect_count)
          finish_run("records left at the end of the run");
        else if (!print_figures())
          finish_run("the figure asked for was not measured");
        else
          finish_run("");
      end
    end
  end

  // ports are registered, so no output moves between clock edges
  real clk_edge_ns = -1.0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  always @(eq_symbol or eq_symbol_valid or eq_burst_start or eq_burst_end or map_ready or rpt_valid or rpt_data)
    if (checking && $realtime != clk_edge_ns)
      report_violation($sformatf("core output changed at %0.4f ns, away from a clk edge", $realtime));

  // watchdog
  initial begin
    real core_ns;
    real ring_ns;
    @(posedge clk);
    wait (records_loaded && ring_loaded);
    core_ns = end_cycle * period_ns;
    ring_ns = ring_end_cycle * 10.0;
    #((core_ns > ring_ns ? core_ns : ring_ns) + WATCHDOG_MARGIN_NS);
    finish_run("watchdog expired");
  end

endmodule
