module burst_report (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic        [7:0]  onu,
  input  logic        [19:0] phase_field,
  input  logic        [15:0] frequency_field,
  input  logic        [39:12] energy,
  input  logic               locked,
  input  logic        [1:0]  preamble,
  input  logic               source,
  input  logic               rpt_ready,
  output logic               rpt_valid,
  output logic        [63:0] rpt_data,
  output logic               report_dropped
);

  // ready port register
  logic ready;

  always_ff @(posedge clk) begin
    ready <= rpt_ready;
  end

  // energy and lock of cycle E, held for the push from cycle E+1
  logic        locked_last;
  logic [15:0] energy_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked_last <= 1'b0;
      energy_last <= '0;
    end else begin
      locked_last <= locked;
      energy_last <= energy[39:28] != '0 ? 16'hFFFF : energy[27:12];
    end
  end

  logic [63:0] report;

  assign report = {onu, phase_field, frequency_field, energy_last, locked_last, preamble, source};

  // occupancy, counting the report on the port
  logic       presented;
  logic       pop;
  logic [2:0] count;
  logic [2:0] remaining;
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] head_next;
  logic       accept;
  logic       valid_next;

  assign pop = presented && ready;
  assign remaining = count - 3'(pop);
  assign head_next = head + 2'(pop);
  assign accept = push && remaining != 3'd4;
  assign report_dropped = push && remaining == 3'd4;
  assign valid_next = !rpt_valid && remaining != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      presented <= 1'b0;
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      presented <= rpt_valid;
      count <= remaining + 3'(accept);
      head <= head_next;
      tail <= tail + 2'(accept);
    end
  end

  // entries, one gated register each
  logic [63:0] entry_input;
  logic [63:0] entry [4];
  logic [3:0]  entry_clock;

  assign entry_input = reset ? 64'd0 : report;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept && tail == 2'(i)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= entry_input;
    end

    assign entry[i] = stored;
  end

  // report port registers, 0 while not valid
  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      rpt_valid <= valid_next;
      rpt_data <= valid_next ? entry[head_next] : 64'd0;
    end
  end

endmodule
