// ============================================================================
// matcher_needs_two_miter.sv   matcher against its needs_two variant
// ============================================================================

module matcher_needs_two_miter #(
  parameter bit              NARROW = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         init_done,
  input  logic [15:0][31:0]  eligible,
  input  logic [15:0][31:0]  high_priority,
  input  logic               priority_enable,
  input  logic [15:0]        pause,
  input  logic [15:0]        token_one,
  input  logic [15:0]        token_two,
  input  logic               packer_room
);

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // Both copies start from any state, and the core reset is low at the first
  // edge. Every other input is left free, in every clock.
  logic                started = 1'b0;
  logic                core_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The first edge's reset is forced by logic, not assumed. ABC folds an
  // assumption into the property, and scorr could then not see that both
  // copies leave the first edge in the same state.
  assign core_rst_n = rst_n && started;

  // ==========================================================================
  // Narrow environment
  // ==========================================================================

  // The case and the cover search with requests from sources 0 to 3 on
  // ports 0 and 1 only, and without priority, since the case's search with
  // every request free took 20 min. A run found there is also a run of the
  // proof.
  logic [15:0][31:0]   eligible_used;
  logic [15:0][31:0]   high_priority_used;
  logic                priority_enable_used;

  if (NARROW) begin : g_narrow
    for (genvar port = 0; port < 16; port++) begin : g_port
      assign eligible_used[port] = port < 2 ? eligible[port] & 32'hf : '0;
    end

    assign high_priority_used   = '0;
    assign priority_enable_used = 1'b0;
  end else begin : g_free
    assign eligible_used        = eligible;
    assign high_priority_used   = high_priority;
    assign priority_enable_used = priority_enable;
  end

  // ==========================================================================
  // Original and variant
  // ==========================================================================

  logic [2:0]          phase_original;
  logic                cycle_active_original;
  logic [15:0]         match_valid_original;
  logic [15:0][4:0]    match_source_original;
  logic [13:0]         match_sequence_original;

  logic [2:0]          phase_variant;
  logic                cycle_active_variant;
  logic [15:0]         match_valid_variant;
  logic [15:0][4:0]    match_source_variant;
  logic [13:0]         match_sequence_variant;

  matcher u_original (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .eligible        (eligible_used),
    .high_priority   (high_priority_used),
    .priority_enable (priority_enable_used),
    .pause           (pause),
    .token_one       (token_one),
    .token_two       (token_two),
    .packer_room     (packer_room),
    .phase           (phase_original),
    .cycle_active    (cycle_active_original),
    .match_valid     (match_valid_original),
    .match_source    (match_source_original),
    .match_sequence  (match_sequence_original)
  );

  matcher_variant u_variant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .eligible        (eligible_used),
    .high_priority   (high_priority_used),
    .priority_enable (priority_enable_used),
    .pause           (pause),
    .token_one       (token_one),
    .token_two       (token_two),
    .packer_room     (packer_room),
    .phase           (phase_variant),
    .cycle_active    (cycle_active_variant),
    .match_valid     (match_valid_variant),
    .match_source    (match_source_variant),
    .match_sequence  (match_sequence_variant)
  );

  // ==========================================================================
  // Matcher outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (started) begin
      phase_equal: assert (phase_original == phase_variant);
      cycle_active_equal: assert (cycle_active_original == cycle_active_variant);
      match_valid_equal: assert (match_valid_original == match_valid_variant);
      match_source_equal: assert (match_source_original == match_source_variant);
      match_sequence_equal: assert (match_sequence_original == match_sequence_variant);
    end
  end

  // The variant's needs_two does differ from the RTL's in some runs
  always_ff @(posedge clk) begin
    if (started) begin
      needs_two_differs: cover (u_original.needs_two != u_variant.needs_two);
    end
  end

endmodule
