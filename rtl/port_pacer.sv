// ============================================================================
// port_pacer.sv   token bucket of one egress port
// ============================================================================

module port_pacer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick,
  input  logic [15:0]  rate,
  input  logic [7:0]   depth,
  input  logic         spend,
  input  logic         refund,
  output logic         token_one,
  output logic         token_two
);

  logic [19:0]         bucket;
  logic [19:0]         limit;
  logic [21:0]         total;
  logic                below_zero;
  logic                above_limit;
  logic [19:0]         bucket_next;

  // Bucket in credits, 8 integer and 12 fractional bits
  assign limit = {depth, 12'd0};
  assign total = {2'd0, bucket}
                 + {6'd0, rate & {16{tick}}}
                 + {9'd0, refund, 12'd0}
                 - {9'd0, spend, 12'd0};

  // Bit 21 is set only when a spend takes the bucket below zero. A total
  // that reaches the depth in whole credits is held at the depth, which
  // needs a compare of the whole credits only.
  assign below_zero  = total[21];
  assign above_limit = total[20:12] >= {1'b0, depth};
  assign bucket_next = below_zero ? 20'd0 : above_limit ? limit : total[19:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket <= '0;
    end else if (tick || spend || refund) begin
      bucket <= bucket_next;
    end
  end

  // Tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_one <= 1'b0;
      token_two <= 1'b0;
    end else begin
      token_one <= |bucket[19:12];
      token_two <= |bucket[19:13];
    end
  end

endmodule
