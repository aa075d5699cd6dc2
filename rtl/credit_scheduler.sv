// ============================================================================
// credit_scheduler.sv   egress credit grant scheduler, top level
// ============================================================================

module credit_scheduler #(
  parameter int UPDATE_QUEUE_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  input  logic         arr_valid,
  input  logic [31:0]  arr_data,
  output logic         arr_ready,

  input  logic [15:0]  pause,

  output logic         grant_valid,
  output logic [255:0] grant_data,
  input  logic         grant_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Resets and reference time
  // ==========================================================================

  logic                core_rst_n_sync;
  logic                port_rst_n_sync;
  logic                ref_rst_n_sync;
  logic [3:0]          ref_count_gray;
  logic                ref_running;
  logic                tick;

  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n_sync)
  );

  // The ready and grant valid outputs fall with the reset pin and are gated
  // by their own synchronizer, placed near those pins. Its release may differ
  // from the core's by a clock, which is harmless because each output stays
  // low until the core's memories are cleared.
  reset_synchronizer u_port_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (port_rst_n_sync)
  );

  reset_synchronizer u_ref_reset (
    .clk         (ref_clk),
    .rst_n_in    (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (ref_rst_n_sync)
  );

  reference_ticker u_reference_ticker (
    .clk         (ref_clk),
    .rst_n       (ref_rst_n_sync),
    .count_gray  (ref_count_gray),
    .running     (ref_running)
  );

  tick_receiver u_tick_receiver (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .count_gray  (ref_count_gray),
    .running     (ref_running),
    .tick        (tick)
  );

  // ==========================================================================
  // Ingest and configuration
  // ==========================================================================

  logic                config_valid;
  logic [15:0]         config_address;
  logic [31:0]         config_data;

  logic [4:0]          chip_id;
  logic [5:0][7:0]     class_quantum;
  logic [15:0][15:0]   port_rate;
  logic [15:0][7:0]    port_depth;
  logic [15:0][15:0]   port_cap;
  logic [15:0]         cap_write;

  logic [7:0]          update_valid;
  logic [7:0][17:0]    update_entry;
  logic [7:0]          update_pop;
  logic [7:0]          bank_init_done;

  message_ingest #(
    .UPDATE_QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
  ) u_message_ingest (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .running         (port_rst_n_sync),
    .init_done       (bank_init_done),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_ready       (req_ready),
    .arr_valid       (arr_valid),
    .arr_data        (arr_data),
    .arr_ready       (arr_ready),
    .update_valid    (update_valid),
    .update_entry    (update_entry),
    .update_pop      (update_pop),
    .config_valid    (config_valid),
    .config_address  (config_address),
    .config_data     (config_data)
  );

  config_registers u_config_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .write_valid     (config_valid),
    .write_address   (config_address),
    .write_data      (config_data),
    .chip_id         (chip_id),
    .class_quantum   (class_quantum),
    .port_rate       (port_rate),
    .port_depth      (port_depth),
    .port_cap        (port_cap),
    .cap_write       (cap_write)
  );

  // ==========================================================================
  // Bank pipelines
  // ==========================================================================

  logic [2:0]          phase;
  logic                cycle_active;
  logic [15:0]         match_valid;
  logic [15:0][4:0]    match_source;
  logic [13:0]         match_sequence;

  logic [7:0]          elig_valid;
  logic [7:0][5:0]     elig_row;
  logic [7:0]          elig_value;
  logic [7:0]          elig_done;

  logic [7:0]          record_valid;
  logic [7:0][11:0]    record;
  logic [15:0]         refund;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bank_pipeline #(
      .BANK               (bank),
      .UPDATE_QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
    ) u_bank_pipeline (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .phase          (phase),
      .update_valid   (update_valid[bank]),
      .update_entry   (update_entry[bank]),
      .update_pop     (update_pop[bank]),
      .match_valid    (match_valid[2*bank+1 -: 2]),
      .match_source   (match_source[2*bank+1 -: 2]),
      .port_cap       (port_cap[2*bank+1 -: 2]),
      .cap_write      (cap_write[2*bank+1 -: 2]),
      .class_quantum  (class_quantum),
      .elig_valid     (elig_valid[bank]),
      .elig_row       (elig_row[bank]),
      .elig_value     (elig_value[bank]),
      .elig_done      (elig_done[bank]),
      .record_valid   (record_valid[bank]),
      .record         (record[bank]),
      .refund         (refund[2*bank+1 -: 2]),
      .init_done      (bank_init_done[bank])
    );
  end

  // ==========================================================================
  // Eligibility, pacing and matching
  // ==========================================================================

  logic [15:0][31:0]   eligible;
  logic [15:0]         token_one;
  logic [15:0]         token_two;
  logic                packer_room;

  eligibility_matrix u_eligibility_matrix (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .elig_valid     (elig_valid),
    .elig_row       (elig_row),
    .elig_value     (elig_value),
    .elig_done      (elig_done),
    .match_valid    (match_valid),
    .match_source   (match_source),
    .eligible       (eligible)
  );

  for (genvar port = 0; port < 16; port++) begin : g_pacer
    port_pacer u_port_pacer (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .tick       (tick),
      .rate       (port_rate[port]),
      .depth      (port_depth[port]),
      .spend      (match_valid[port]),
      .refund     (refund[port]),
      .token_one  (token_one[port]),
      .token_two  (token_two[port])
    );
  end

  matcher u_matcher (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .init_done       (bank_init_done),
    .eligible        (eligible),
    .pause           (pause),
    .token_one       (token_one),
    .token_two       (token_two),
    .packer_room     (packer_room),
    .phase           (phase),
    .cycle_active    (cycle_active),
    .match_valid     (match_valid),
    .match_source    (match_source),
    .match_sequence  (match_sequence)
  );

  // ==========================================================================
  // Grant packer
  // ==========================================================================

  grant_packer u_grant_packer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .running         (port_rst_n_sync),
    .scan_en         (scan_en),
    .phase           (phase),
    .cycle_active    (cycle_active),
    .record_valid    (record_valid),
    .record          (record),
    .match_sequence  (match_sequence),
    .chip_id         (chip_id),
    .packer_room     (packer_room),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .grant_ready     (grant_ready)
  );

  // Scan chains are stitched on the placed netlist, which drives these
  // outputs from the last flip-flop of each chain.
  assign scan_out = '0;

endmodule
