module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // Each change of async_in is taken by the first stage at the first edge
  // after it or one edge later, drawn per change and per instance, so the
  // output follows 2 or 3 edges after the change and changes keep their order.
  logic first_stage;
  logic sampled;
  logic pending;
  logic pending_value;
  logic [31:0] state;

  function automatic logic [31:0] name_hash(input string name);
    logic [31:0] hash;
    hash = 32'h811c9dc5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ 32'(name[i])) * 32'h01000193;
    return hash;
  endfunction

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  initial begin
    int unsigned seed;
    if (!$value$plusargs("sync_seed=%d", seed))
      seed = 1;
    state = name_hash($sformatf("%m")) ^ (seed * 32'h9e3779b9);
    if (state == 0)
      state = 32'h2545f491;
    sampled = 1'bx;
    pending = 1'b0;
    pending_value = 1'b0;
  end

  int changes = 0;
  int late_changes = 0;

  final
    $display("sync %m: %0d changes, %0d taken one edge late", changes, late_changes);

  always @(posedge clk) begin
    logic next_first;
    next_first = first_stage;
    if (pending) begin
      next_first = pending_value;
      pending = 1'b0;
    end
    if (async_in !== sampled) begin
      sampled = async_in;
      state = next_state(state);
      changes = changes + 1;
      if (state[0]) begin
        late_changes = late_changes + 1;
        pending = 1'b1;
        pending_value = async_in;
      end else begin
        next_first = async_in;
      end
    end
    sync_out <= first_stage;
    first_stage <= next_first;
  end

endmodule
