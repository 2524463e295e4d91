`timescale 1ns / 100fs

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int ASSERT_LATENCY = 2;
  localparam int CORE_RUN_CYCLES = 3000;
  localparam int MISS_LIMIT = 10;
  localparam logic [2:0] NODE_ID = 3'd1;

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
  logic         rpt_ready = 1'b1;
  logic         frame_pulse = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [2:0]   ring_node_id = NODE_ID;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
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

  // clocks
  // the same edge placement as the signoff bench: clk edge n at (n + 0.5)
  // periods, ring_clk edge m at 5 ns + 10 m ns
  longint clock_edges = 0;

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
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // checks
  // from the assertion latency on, the gated outputs are low in reset and
  // come from reset registers after it, so no bit may be unknown
  bit core_watch = 1'b0;
  bit ring_watch = 1'b0;
  int misses = 0;

  task automatic miss(input string port, input logic [11:0] value);
    if (misses < MISS_LIMIT)
      $display("unknown %s = %b at %0.3f ns", port, value, $realtime);
    misses = misses + 1;
  endtask

  task automatic check_core();
    if ($isunknown(map_ready))
      miss("map_ready", 12'(map_ready));
    if ($isunknown(rpt_valid))
      miss("rpt_valid", 12'(rpt_valid));
    if ($isunknown(eq_symbol_valid))
      miss("eq_symbol_valid", eq_symbol_valid);
    if ($isunknown(eq_burst_start))
      miss("eq_burst_start", 12'(eq_burst_start));
    if ($isunknown(eq_burst_end))
      miss("eq_burst_end", 12'(eq_burst_end));
    if ($isunknown(scan_out))
      miss("scan_out", 12'(scan_out));
  endtask

  always @(map_ready or rpt_valid or eq_symbol_valid or eq_burst_start or eq_burst_end or scan_out or core_watch)
    if (core_watch)
      check_core();

  always @(ring_out_valid or ring_watch)
    if (ring_watch && $isunknown(ring_out_valid))
      miss("ring_out_valid", 12'(ring_out_valid));

  // ring side: reset, then one read of SCRATCH once the node is out of reset
  initial begin
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      if (cycle == ASSERT_LATENCY)
        ring_watch = 1'b1;
      ring_rst_n = cycle >= RING_RESET_CYCLES;
      ring_in_valid = cycle == 20 || cycle == 21;
      ring_in_data = cycle == 20 ? {NODE_ID, 29'd0} : 32'd0;
    end
  end

  // core side
  initial begin
    for (int cycle = 0; cycle < CORE_RESET_CYCLES + CORE_RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (cycle == ASSERT_LATENCY)
        core_watch = 1'b1;
      rst_n = cycle >= CORE_RESET_CYCLES;
    end
    core_watch = 1'b0;
    ring_watch = 1'b0;
    $display("%0d core and %0d ring cycles after reset, %0d unknown control outputs",
             CORE_RUN_CYCLES, int'(($realtime - 5.0) / 10.0) - RING_RESET_CYCLES, misses);
    if (misses == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
