// ============================================================================
// grant_arbiter.sv   32-input round-robin arbiter of one port
// ============================================================================

module grant_arbiter (
  input  logic [31:0]  request,
  input  logic [4:0]   pointer,
  output logic [31:0]  grant
);

  logic [31:0]         upper;
  logic [31:0]         upper_request;
  logic                upper_any;
  logic [31:0]         upper_below;
  logic [31:0]         request_below;

  // Requests at or after the pointer
  assign upper         = 32'hffff_ffff << pointer;
  assign upper_request = request & upper;
  assign upper_any     = |upper_request;

  // Both priority encoders use a parallel prefix OR to keep the depth
  // logarithmic in the width instead of a ripple through all inputs.
  always_comb begin
    upper_below   = upper_request << 1;
    request_below = request << 1;
    for (int stage = 0; stage < 5; stage++) begin
      upper_below   = upper_below | (upper_below << (1 << stage));
      request_below = request_below | (request_below << (1 << stage));
    end
  end

  // First request at or after the pointer, else first from zero
  assign grant = upper_any ? upper_request & ~upper_below : request & ~request_below;

endmodule
