// ============================================================================
// accept_arbiter.sv   16-input round-robin arbiter of one source
// ============================================================================

module accept_arbiter (
  input  logic [15:0]  request,
  input  logic [3:0]   pointer,
  output logic [15:0]  accept
);

  logic [15:0]         upper;
  logic [15:0]         upper_request;
  logic                upper_any;
  logic [15:0]         upper_below;
  logic [15:0]         request_below;

  // Requests at or after the pointer
  assign upper         = 16'hffff << pointer;
  assign upper_request = request & upper;
  assign upper_any     = |upper_request;

  // Parallel prefix OR of the lower requests
  always_comb begin
    upper_below   = upper_request << 1;
    request_below = request << 1;
    for (int stage = 0; stage < 4; stage++) begin
      upper_below   = upper_below | (upper_below << (1 << stage));
      request_below = request_below | (request_below << (1 << stage));
    end
  end

  // First request at or after the pointer, else first from zero
  assign accept = upper_any ? upper_request & ~upper_below : request & ~request_below;

endmodule
