// ============================================================================
// reference_ticker.sv   Gray-coded reference period count
// ============================================================================

module reference_ticker (
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   count_gray,
  output logic         running
);

  logic [3:0]          count_binary;
  logic [3:0]          count_next;

  // Gray to binary, increment
  assign count_binary[3] = count_gray[3];
  assign count_binary[2] = count_binary[3] ^ count_gray[2];
  assign count_binary[1] = count_binary[2] ^ count_gray[1];
  assign count_binary[0] = count_binary[1] ^ count_gray[0];
  assign count_next      = count_binary + 4'd1;

  // The count starts one clock after running rises, so that the first step
  // never crosses together with running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else if (running) begin
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
