module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        core_reset,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // input port registers
  // the pins load them in reset too, so the word of the last reset cycle is
  // masked instead of cleared at the pin
  logic [2:0]  node_id_q;
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        reset_delayed;
  logic        word_valid;

  always_ff @(posedge clk) begin
    node_id_q <= node_id;
    in_valid_q <= in_valid;
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  assign word_valid = in_valid_q && !reset_delayed;

  // crossings from the core
  logic acknowledge_sync;
  logic core_reset_seen;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // packet framing
  logic data_phase;
  logic forwarding;
  logic absorbing;
  logic outstanding;
  logic header_word;
  logic data_word;
  logic for_this_node;
  logic forward_word;
  logic absorb;

  assign header_word = word_valid && !data_phase;
  assign data_word = word_valid && data_phase;
  assign for_this_node = in_data_q[31:29] == node_id_q && !in_data_q[27];
  assign forward_word = (header_word && !for_this_node) || (data_word && forwarding);
  assign absorb = data_word && absorbing && !outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_phase <= 1'b0;
      forwarding <= 1'b0;
      absorbing <= 1'b0;
    end else begin
      data_phase <= header_word;
      forwarding <= header_word && !for_this_node;
      absorbing <= header_word && for_this_node;
    end
  end

  // request registers, held from the toggle until the response
  logic [28:0] header;

  always_ff @(posedge clk) begin
    if (reset) begin
      header <= '0;
    end else if (header_word && for_this_node && !outstanding) begin
      header <= {in_data_q[31:28], in_data_q[24:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (absorb && !core_reset_seen) begin
      request_write <= header[25];
      request_address <= header[15:0];
      request_data <= in_data_q;
    end
  end

  // acknowledge, taken after three quiet cycles while a request is out
  logic       acknowledge_seen;
  logic [1:0] acknowledge_wait;
  logic       acknowledge_changed;
  logic       acknowledged;

  assign acknowledge_changed = acknowledge_sync != acknowledge_seen;
  assign acknowledged = outstanding && acknowledge_changed && acknowledge_wait == 2'd2 && !core_reset_seen;

  always_ff @(posedge clk) begin
    if (reset || core_reset_seen || !outstanding || acknowledged) begin
      acknowledge_seen <= acknowledge_sync;
      acknowledge_wait <= 2'd0;
    end else if (acknowledge_changed) begin
      acknowledge_wait <= acknowledge_wait + 2'd1;
    end else begin
      acknowledge_wait <= 2'd0;
    end
  end

  // response decision
  logic refuse;
  logic decide;

  assign refuse = (absorb && core_reset_seen) || (outstanding && core_reset_seen);
  assign decide = refuse || acknowledged;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
    end else if (absorb && !core_reset_seen) begin
      request_toggle <= !request_toggle;
      outstanding <= 1'b1;
    end else if (decide) begin
      outstanding <= 1'b0;
    end
  end

  // response words wait behind forwarded words
  // the core's data is sampled when the response is decided, since a core
  // reset may clear it before the data word leaves
  logic       header_queued;
  logic       data_queued;
  logic [1:0]  status;
  logic [31:0] response_word;
  logic [1:0] status_now;
  logic       header_due;
  logic       data_due;

  assign status_now = refuse ? 2'b01 : {response_error, 1'b0};
  assign header_due = header_queued || decide;
  assign data_due = data_queued || decide;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_queued <= 1'b0;
      data_queued <= 1'b0;
      status <= 2'b00;
      response_word <= '0;
    end else begin
      if (decide) begin
        status <= status_now;
        response_word <= refuse ? 32'd0 : response_data;
      end
      header_queued <= header_due && forward_word;
      data_queued <= data_due && (forward_word || header_due);
    end
  end

  // output port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= forward_word || header_due || data_due;
      if (forward_word) begin
        out_data <= in_data_q;
      end else if (header_due) begin
        out_data <= {header[28:25], 1'b1, decide ? status_now : status, header[24:0]};
      end else if (data_due) begin
        out_data <= response_word;
      end else begin
        out_data <= '0;
      end
    end
  end

endmodule
