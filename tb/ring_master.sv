`timescale 1ns / 100fs

module ring_master (
  input  logic        ring_clk,
  input  logic [2:0]  node_id,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  output logic        loaded,
  output logic [63:0] end_cycle,
  output logic        done,
  output logic        aborted,
  output logic [31:0] failures,
  output logic        turnaround_seen,
  output logic [31:0] turnaround_max
);

  localparam int RING_DEPTH = 1 << 16;
  localparam int FAILURE_LIMIT = 8;
  localparam int RESPONSE_TIMEOUT = 1000;
  localparam int TAIL_LIMIT = 1000;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam logic [15:0] HANDOVER_MAX_ADDRESS = 16'h0017;

  localparam logic [7:0] KIND_REQUEST = 8'h21;
  localparam logic [7:0] KIND_RESET = 8'h22;
  localparam logic [7:0] KIND_REQUEST_IN_RESET = 8'h23;
  localparam logic [7:0] KIND_REQUEST_REFUSED = 8'h24;
  localparam logic [7:0] KIND_WORD = 8'h25;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b01;

  logic [127:0] ring_records [0:RING_DEPTH-1];
  int record_count = 0;
  int request_index = 0;
  int reset_index = 0;
  int word_index = 0;
  longint cycle = -1;

  // request in flight
  bit outstanding = 1'b0;
  bit data_word_due = 1'b0;
  longint ignore_cycle = -1;
  longint release_cycle = 0;
  longint issue_cycle = 0;
  longint response_cycle = -1;
  logic [7:0] request_kind = '0;
  logic [31:0] request_header = '0;
  logic [31:0] request_data = '0;
  logic [31:0] expected_data = '0;
  bit response_header_seen = 1'b0;
  logic [1:0] response_status = '0;

  logic reset_last = 1'b0;
  logic reset_before_last = 1'b1;
  bit ring_reset = 1'b0;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int requests_completed = 0;
  int requests_abandoned = 0;

  function automatic string case_folder();
    string name;
    string folder;
    if ($value$plusargs("case_dir=%s", folder))
      return folder;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    return {"tests/cases/", name};
  endfunction

  task automatic stop(input string reason);
    $display("ring stopped at ring cycle %0d: %s", cycle, reason);
    aborted = 1'b1;
  endtask

  task automatic report_failure(input string text);
    if (failures < FAILURE_LIMIT)
      $display("MISMATCH ring cycle %0d %s", cycle, text);
    failures = failures + 1;
    if (failures >= FAILURE_LIMIT)
      aborted = 1'b1;
  endtask

  task automatic load_records();
    string path;
    int descriptor;
    logic [127:0] record;
    longint previous_cycle;

    path = {case_folder(), "/ring.hex"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      stop({"cannot open ", path});
      return;
    end
    $fclose(descriptor);
    $readmemh(path, ring_records);

    previous_cycle = 0;
    record_count = -1;
    for (int i = 0; i < RING_DEPTH && record_count < 0; i++) begin
      record = ring_records[i];
      if ($isunknown(record) || record[127:104] < previous_cycle) begin
        stop($sformatf("ring record %0d is unreadable or out of order", i));
        return;
      end
      previous_cycle = record[127:104];
      case (record[103:96])
        KIND_REQUEST, KIND_RESET, KIND_REQUEST_IN_RESET, KIND_REQUEST_REFUSED, KIND_WORD: ;
        KIND_END: record_count = i;
        default: begin
          stop($sformatf("ring record %0d has unknown kind %0h", i, record[103:96]));
          return;
        end
      endcase
    end
    if (record_count < 0) begin
      stop("ring.hex has no end record within the bench depth");
      return;
    end
    end_cycle = ring_records[record_count][127:104];
    $display("ring: %0d records, %0d ring cycles", record_count, end_cycle);
    loaded = 1'b1;
  endtask

  function automatic bit is_request(input logic [7:0] kind);
    return kind == KIND_REQUEST || kind == KIND_REQUEST_IN_RESET || kind == KIND_REQUEST_REFUSED;
  endfunction

  function automatic logic [31:0] response_header(input logic [31:0] header, input logic [1:0] status);
    return {header[31:28], 1'b1, status, header[24:0]};
  endfunction

  task automatic check_header(input logic [31:0] header);
    logic [31:0] expected_ok;
    logic [31:0] expected_refused;
    expected_ok = response_header(request_header, STATUS_OK);
    expected_refused = response_header(request_header, STATUS_CORE_RESET);
    response_status = header[26:25];
    case (request_kind)
      KIND_REQUEST:
        if (header !== expected_ok)
          report_failure($sformatf("response header expected %h got %h", expected_ok, header));
      KIND_REQUEST_IN_RESET:
        if (header !== expected_ok && header !== expected_refused)
          report_failure($sformatf("response header expected %h or %h got %h", expected_ok, expected_refused, header));
      default:
        if (header !== expected_refused)
          report_failure($sformatf("response header expected %h got %h", expected_refused, header));
    endcase
  endtask

  task automatic check_data(input logic [31:0] data);
    logic [31:0] expected;
    expected = response_status == STATUS_OK ? expected_data : 32'd0;
    if (data !== expected) begin
      report_failure($sformatf("response data to header %h expected %h got %h", request_header, expected, data));
      return;
    end

    // the hand-over figure comes only from a read that matched the model
    if (response_status == STATUS_OK && !request_header[28] && request_header[31:29] == node_id
        && request_header[15:0] == HANDOVER_MAX_ADDRESS) begin
      if (!turnaround_seen || data > turnaround_max)
        turnaround_max = data;
      turnaround_seen = 1'b1;
    end
  endtask

  task automatic take_response(input logic valid, input logic [31:0] word);
    if (valid === 1'b1) begin
      if (!outstanding) begin
        report_failure($sformatf("ring_out_valid with no request outstanding, word %h", word));
        return;
      end
      if (!response_header_seen) begin
        check_header(word);
        response_header_seen = 1'b1;
        return;
      end
      check_data(word);
      outstanding = 1'b0;
      response_header_seen = 1'b0;
      response_cycle = cycle;
      requests_completed = requests_completed + 1;
      return;
    end
    if (valid !== 1'b0) begin
      report_failure("ring_out_valid unknown");
      return;
    end
    if (response_header_seen)
      report_failure($sformatf("response to header %h has no data word", request_header));
    response_header_seen = 1'b0;
  endtask

  // a ring reset drops the request in flight and its unsent data word; a
  // response word may still leave in the next cycle, before the reset
  // reaches the output gate, so that cycle is not judged
  task automatic drop_request();
    if (outstanding)
      requests_abandoned = requests_abandoned + 1;
    outstanding = 1'b0;
    data_word_due = 1'b0;
    response_header_seen = 1'b0;
  endtask

  real ring_edge_ns = -1.0;

  always @(posedge ring_clk)
    ring_edge_ns = $realtime;

  always @(ring_out_valid or ring_out_data)
    if (armed && $realtime != ring_edge_ns)
      report_failure($sformatf("ring output changed at %0.4f ns, away from a ring_clk edge", $realtime));

  task automatic apply_resets();
    logic [127:0] record;
    while (reset_index < record_count && ring_records[reset_index][127:104] <= cycle) begin
      record = ring_records[reset_index];
      if (record[103:96] == KIND_RESET) begin
        if (ring_rst_n && !record[0]) begin
          drop_request();
          ignore_cycle = cycle + 1;
        end
        if (!ring_rst_n && record[0])
          release_cycle = cycle;
        ring_rst_n = record[0];
      end
      reset_index = reset_index + 1;
    end
  endtask

  // a lone word in exactly its cycle, never in the cycle of a request word;
  // the cases place it where the node must ignore it, so an output word that
  // it causes fails the response checks
  task automatic drive_word();
    while (word_index < record_count && ring_records[word_index][103:96] != KIND_WORD)
      word_index = word_index + 1;
    if (word_index >= record_count || ring_records[word_index][127:104] > cycle)
      return;
    if (ring_records[word_index][127:104] < cycle) begin
      stop($sformatf("ring word record %0d missed its cycle", word_index));
      return;
    end
    if (ring_in_valid) begin
      stop($sformatf("ring word record %0d meets a request word", word_index));
      return;
    end
    ring_in_valid = 1'b1;
    ring_in_data = ring_records[word_index][95:64];
    word_index = word_index + 1;
  endtask

  task automatic issue_request();
    logic [127:0] record;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (data_word_due) begin
      ring_in_valid = 1'b1;
      ring_in_data = request_data;
      data_word_due = 1'b0;
      return;
    end

    // requests wait for the node to leave its reset, two cycles after the pin
    while (request_index < record_count && !is_request(ring_records[request_index][103:96]))
      request_index = request_index + 1;
    if (outstanding || request_index >= record_count || response_cycle >= cycle)
      return;
    if (!ring_rst_n || cycle < release_cycle + 2)
      return;
    record = ring_records[request_index];
    if (record[127:104] > cycle)
      return;

    request_kind = record[103:96];
    request_header = record[95:64];
    request_data = record[63:32];
    expected_data = record[31:0];
    request_index = request_index + 1;
    outstanding = 1'b1;
    response_header_seen = 1'b0;
    issue_cycle = cycle;
    ring_in_valid = 1'b1;
    ring_in_data = request_header;
    data_word_due = 1'b1;
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    loaded = 1'b0;
    end_cycle = '0;
    done = 1'b0;
    aborted = 1'b0;
    failures = '0;
    turnaround_seen = 1'b0;
    turnaround_max = '0;
    load_records();

    forever begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      cycle = cycle + 1;

      ring_reset = !reset_before_last;
      reset_seen = reset_seen || ring_reset;
      if (!armed && reset_seen && !ring_reset)
        armed = 1'b1;

      if (ring_reset) begin
        if (ring_out_valid !== 1'b0)
          report_failure("ring_out_valid high in ring reset");
        response_header_seen = 1'b0;
      end
      else if (armed && cycle != ignore_cycle)
        take_response(ring_out_valid, ring_out_data);

      apply_resets();
      issue_request();
      drive_word();
      reset_before_last = reset_last;
      reset_last = ring_rst_n;

      if (outstanding && cycle - issue_cycle > RESPONSE_TIMEOUT)
        stop($sformatf("no response to header %h issued at ring cycle %0d", request_header, issue_cycle));
      if (loaded && !done && request_index >= record_count && reset_index >= record_count
          && word_index >= record_count && !outstanding && !data_word_due) begin
        $display("ring: %0d requests answered, %0d lost to a ring reset", requests_completed, requests_abandoned);
        done = 1'b1;
      end
      if (loaded && !done && cycle > end_cycle + TAIL_LIMIT)
        stop("ring records not consumed by the end of the run");
    end
  end

endmodule
