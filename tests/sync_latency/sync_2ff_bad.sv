module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // Deliberately wrong: a fixed latency, with the reset-state crossings
  // (u_core_reset_sync, u_ring_reset_sync) later than the toggles by
  // +reset_lag edges, so a toggle can overtake the reset state sent with it.
  localparam int DEPTH = 16;

  logic [DEPTH-1:0] stages;
  int latency;

  initial begin
    int extra;
    if (!$value$plusargs("latency=%d", latency))
      latency = 2;
    if (!$value$plusargs("reset_lag=%d", extra))
      extra = 3;
    if (is_reset_state($sformatf("%m")))
      latency = latency + extra;
    if (latency < 1 || latency > DEPTH)
      $fatal(1, "sync_2ff: latency %0d out of range", latency);
    $display("sync %m: latency %0d", latency);
  end

  function automatic bit is_reset_state(input string path);
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "reset_sync")
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    stages <= {stages[DEPTH-2:0], async_in};

  assign sync_out = stages[latency-1];

endmodule
