`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real SAMPLE_DELAY_NS = 2.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic [8:0]   pattern [0:65535];
  int           cycles;
  int           observed;
  string        pattern_file;
  string        observed_file;

  bcdr dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .adc_sample        (72'd0),
    .eq_symbol         (),
    .eq_symbol_valid   (),
    .eq_burst_start    (),
    .eq_burst_end      (),
    .eq_decision       (24'd0),
    .eq_decision_valid (12'd0),
    .map_valid         (1'b0),
    .map_descriptor    (64'd0),
    .map_ready         (),
    .rpt_valid         (),
    .rpt_data          (),
    .rpt_ready         (1'b0),
    .frame_pulse       (1'b0),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .ring_node_id      (3'd0),
    .ring_in_valid     (1'b0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // both clocks at 10 ns, rising together
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  // pattern[t] is captured at rising edge t + 1, and the line written after
  // edge n holds scan_out in the cycle that follows it
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +pattern, +observed and +cycles are required");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles);
    observed = $fopen(observed_file, "w");

    scan_in = pattern[0];
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #(SAMPLE_DELAY_NS);
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[t + 1];
    end
    $fclose(observed);
    $finish;
  end

endmodule
