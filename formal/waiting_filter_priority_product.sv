// ============================================================================
// waiting_filter_priority_product.sv   drop design with a shadow matrix variant
// ============================================================================

module waiting_filter_priority_product #(
  parameter bit        NARROW = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         req_valid,
  input  logic [63:0]  req_data,
  input  logic         arr_valid,
  input  logic [31:0]  arr_data,
  input  logic [15:0]  pause,
  input  logic         grant_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in
);

  logic                req_ready;
  logic                arr_ready;
  logic                grant_valid;
  logic [255:0]        grant_data;
  logic [16:0]         scan_out;

  credit_scheduler u_design (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .arr_valid    (arr_valid),
    .arr_data     (arr_data),
    .arr_ready    (arr_ready),
    .pause        (pause),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shadow matrix
  // ==========================================================================

  // The variant sees exactly the messages and matches of the design's own
  // matrix, but only the design's matrix drives the matcher.
  logic [15:0][31:0]   variant_eligible;
  logic [15:0][31:0]   variant_high;

  eligibility_matrix_variant u_variant (
    .clk             (core_clk),
    .rst_n           (u_design.core_rst_n_sync),
    .elig_valid      (u_design.elig_valid),
    .elig_row        (u_design.elig_row),
    .elig_value      (u_design.elig_value),
    .elig_done       (u_design.elig_done),
    .elig_high       (u_design.elig_high),
    .elig_high_valid (u_design.elig_high_valid),
    .match_valid     (u_design.match_valid),
    .match_source    (u_design.match_source),
    .eligible        (variant_eligible),
    .high_priority   (variant_high)
  );

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // The core reset is low at the first edge, and free after that
  logic                started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!u_design.core_rst_n_sync);
    end
  end

  // A narrower environment for the searches of a case and of the cover, with
  // the reset released, every port open and the packer never full. A run
  // found in it is also a run of the whole design.
  if (NARROW) begin : g_narrow
    always_comb begin
      if (started) begin
        assume (u_design.core_rst_n_sync);
      end
      assume (pause == '0 && u_design.packer_room && u_design.cap_write == '0);
      assume (u_design.token_one == '1 && u_design.token_two == '1);
    end
  end

  // ==========================================================================
  // Matcher requests
  // ==========================================================================

  // The matcher reads both planes of the matrix only through its two
  // request vectors. While the variant's bits give the same requests at both
  // levels in every clock, a matcher fed by the variant makes the same
  // grants, accepts, pointer moves and matches, and so does the rest of the
  // design.
  logic [15:0][31:0]   variant_request;
  logic [15:0][31:0]   variant_request_high;

  for (genvar port = 0; port < 16; port++) begin : g_port
    assign variant_request[port] = variant_eligible[port]
                                   & ~u_design.u_matcher.last_pair[port]
                                   & ~u_design.u_matcher.source_matched
                                   & {32{u_design.u_matcher.request_enable[port]}};
    assign variant_request_high[port] = variant_request[port] & variant_high[port]
                                        & {32{u_design.u_matcher.priority_active}};

    always_ff @(posedge core_clk) begin
      if (started) begin
        request_equal: assert (variant_request[port] == u_design.u_matcher.request[port]);
        request_high_equal: assert (variant_request_high[port] == u_design.u_matcher.request_high[port]);
      end
    end
  end

  // The variant's bits do differ from the design's in some runs, in both
  // planes
  always_ff @(posedge core_clk) begin
    if (started) begin
      bits_differ: cover (variant_eligible != u_design.eligible);
      high_bits_differ: cover (variant_high != u_design.high_priority);
    end
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // These hold in every state reached after reset and are proven along with
  // the requests. Without them an induction step may start from a wait that
  // no grant-done will end.
  logic                banks_ready;
  logic [15:0]         waiting;
  logic [15:0][4:0]    wait_source;

  assign banks_ready = &u_design.bank_init_done;
  assign waiting     = u_design.u_eligibility_matrix.waiting;
  assign wait_source = u_design.u_eligibility_matrix.wait_source;

  // Matching only in a started cycle, and every match is masked in the next
  always_ff @(posedge core_clk) begin
    if (started) begin
      first_in_c0: assert (!u_design.u_matcher.first_active
                           || (u_design.u_matcher.cycle_active && u_design.phase == 3'd0));
      match_is_last: assert ((u_design.match_valid & ~u_design.u_matcher.last_valid) == '0);
    end
    if (started && !u_design.u_matcher.cycle_active) begin
      idle_ports: assert (u_design.u_matcher.port_matched == '0 && u_design.u_matcher.later_enable == '0
                          && (u_design.phase == 3'd0 || u_design.u_matcher.port_ok_held == '0));
      idle_grants: assert (u_design.u_matcher.grant == '0);
    end
  end

  // Nothing is matched before every bank has cleared its memories
  always_ff @(posedge core_clk) begin
    if (started && !banks_ready) begin
      quiet_cycle: assert (!u_design.u_matcher.cycle_active && u_design.u_matcher.port_ok_held == '0);
      quiet_matches: assert (u_design.match_valid == '0 && waiting == '0 && u_variant.waiting == '0);
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_wait
    logic [31:0] awaited;

    assign awaited = waiting[port] ? 32'd1 << wait_source[port] : 32'd0;

    always_ff @(posedge core_clk) begin
      if (started) begin
        same_wait: assert (u_variant.waiting[port] == waiting[port]
                           && (!waiting[port] || u_variant.wait_source[port] == wait_source[port]));
        difference_awaited: assert (((u_design.eligible[port] ^ variant_eligible[port]) & ~awaited) == '0);
        // A grant-done message always carries a high flag, so it rewrites
        // both bits of the awaited pair in the design and in the variant.
        high_difference_awaited: assert (((u_design.high_priority[port] ^ variant_high[port]) & ~awaited) == '0);
      end
      if (started && waiting[port]) begin
        // The even port's grant-done ends the wait in c4, the odd port's in c5
        wait_window: assert (u_design.phase != 3'd0 && u_design.phase <= 3'(4 + port % 2));
        wait_masked: assert ((u_design.u_matcher.last_valid[port] && u_design.match_source[port] == wait_source[port])
                             || u_design.u_matcher.port_matched[port]);
      end
    end
  end

endmodule
