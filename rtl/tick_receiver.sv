// ============================================================================
// tick_receiver.sv   reference count crossing and tick pulse
// ============================================================================

module tick_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   count_gray,
  input  logic         running,
  output logic         tick
);

  logic [3:0]          sample;
  logic                sample_running;
  logic [3:0]          previous;
  logic                base_valid;
  logic                step_seen;
  logic                step_held;
  logic [3:0]          previous_binary;
  logic [3:0]          step_binary;
  logic [3:0]          step_gray;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  for (genvar index = 0; index < 4; index++) begin : g_count
    synchronizer u_count_synchronizer (
      .clk       (clk),
      .rst_n     (rst_n),
      .data_in   (count_gray[index]),
      .data_out  (sample[index])
    );
  end

  synchronizer u_running_synchronizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_in   (running),
    .data_out  (sample_running)
  );

  // ==========================================================================
  // Base and tick
  // ==========================================================================

  // The base is always the previous sample, because every sample becomes
  // the next base. A step other than one only rebases.
  assign previous_binary[3] = previous[3];
  assign previous_binary[2] = previous_binary[3] ^ previous[2];
  assign previous_binary[1] = previous_binary[2] ^ previous[1];
  assign previous_binary[0] = previous_binary[1] ^ previous[0];
  assign step_binary        = previous_binary + 4'd1;
  assign step_gray          = step_binary ^ (step_binary >> 1);

  // A step of one waits two clocks and is dropped if running falls. A
  // reference reset clears the count and running at one edge, but their
  // samples can arrive a clock apart, and one more if a synchronizer
  // resolves late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous   <= '0;
      base_valid <= 1'b0;
      step_seen  <= 1'b0;
      step_held  <= 1'b0;
      tick       <= 1'b0;
    end else begin
      previous   <= sample;
      base_valid <= sample_running && (base_valid || sample == previous);
      step_seen  <= sample_running && base_valid && sample == step_gray;
      step_held  <= step_seen;
      tick       <= sample_running && step_held;
    end
  end

endmodule
