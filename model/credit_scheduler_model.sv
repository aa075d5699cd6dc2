// ============================================================================
// credit_scheduler_model.sv   behavioural reference model of the scheduler
// ============================================================================

// ============================================================================
// Records, registers and pair rules
// ============================================================================

package credit_scheduler_model_pkg;

  localparam int SOURCES        = 32;
  localparam int PORTS          = 16;
  localparam int CLASSES        = 8;
  localparam int COUNTER_MAX    = 255;
  localparam int SEQUENCE_SPAN  = 16384;
  localparam int ONE_CREDIT     = 4096;

  localparam int ADDRESS_CHIP_ID  = 'h0000;
  localparam int ADDRESS_QUANTUM  = 'h0010;
  localparam int ADDRESS_RATE     = 'h0100;
  localparam int ADDRESS_DEPTH    = 'h0200;
  localparam int ADDRESS_CAP      = 'h0300;

  localparam int RESET_CHIP_ID  = 0;
  localparam int RESET_QUANTUM  = 1;
  localparam int RESET_RATE     = 1280;
  localparam int RESET_DEPTH    = 8;
  localparam int RESET_CAP      = 0;

  // Record encoding
  function automatic logic [63:0] request_record(int source, int port, int class_index, int credits);
    logic [63:0] record;
    record        = '0;
    record[63:62] = 2'b01;
    record[28:24] = source[4:0];
    record[19:16] = port[3:0];
    record[10:8]  = class_index[2:0];
    record[7:0]   = credits[7:0];
    return record;
  endfunction

  function automatic logic [63:0] config_record(int address, int data);
    logic [63:0] record;
    record        = '0;
    record[63:62] = 2'b10;
    record[47:32] = address[15:0];
    record[31:0]  = data;
    return record;
  endfunction

  function automatic logic [31:0] arrival_record(int source, int port, int credits);
    logic [31:0] record;
    record        = '0;
    record[28:24] = source[4:0];
    record[19:16] = port[3:0];
    record[7:0]   = credits[7:0];
    return record;
  endfunction

  function automatic logic [31:0] grant_word(int source, int port, int class_index, int chip, int sequence_number);
    logic [31:0] word;
    word        = '0;
    word[31]    = 1'b1;
    word[30:26] = source[4:0];
    word[25:22] = port[3:0];
    word[21:19] = class_index[2:0];
    word[18:14] = chip[4:0];
    word[13:0]  = sequence_number[13:0];
    return word;
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  class register_file;
    int chip_id;
    int quantum [CLASSES];
    int rate    [PORTS];
    int depth   [PORTS];
    int cap     [PORTS];

    function new();
      reset();
    endfunction

    function void reset();
      chip_id = RESET_CHIP_ID;
      for (int c = 0; c < CLASSES; c++) begin
        quantum[c] = RESET_QUANTUM;
      end
      for (int p = 0; p < PORTS; p++) begin
        rate[p]  = RESET_RATE;
        depth[p] = RESET_DEPTH;
        cap[p]   = RESET_CAP;
      end
    endfunction

    // Returns the port of a cap write, -1 for any other write
    function int write(int address, logic [31:0] data);
      int cap_port;
      cap_port = -1;
      if (address == ADDRESS_CHIP_ID) begin
        chip_id = int'(data[4:0]);
      end else if (address >= ADDRESS_QUANTUM + 2 && address <= ADDRESS_QUANTUM + 7) begin
        quantum[address - ADDRESS_QUANTUM] = int'(data[7:0]);
      end else if (address >= ADDRESS_RATE && address < ADDRESS_RATE + PORTS) begin
        rate[address - ADDRESS_RATE] = int'(data[15:0]);
      end else if (address >= ADDRESS_DEPTH && address < ADDRESS_DEPTH + PORTS) begin
        depth[address - ADDRESS_DEPTH] = int'(data[7:0]);
      end else if (address >= ADDRESS_CAP && address < ADDRESS_CAP + PORTS) begin
        cap[address - ADDRESS_CAP] = int'(data[15:0]);
        cap_port = address - ADDRESS_CAP;
      end
      return cap_port;
    endfunction
  endclass

  // ==========================================================================
  // Pair state
  // ==========================================================================

  class pair_state;
    int counter     [CLASSES];
    int deficit     [CLASSES];
    int outstanding;
    int applied;

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CLASSES; c++) begin
        counter[c] = 0;
        deficit[c] = 0;
      end
      outstanding = 0;
      applied     = 0;
    endfunction

    function pair_state copy();
      pair_state other;
      other = new();
      other.counter     = counter;
      other.deficit     = deficit;
      other.outstanding = outstanding;
      other.applied     = applied;
      return other;
    endfunction

    function bit same(pair_state other);
      return counter == other.counter && deficit == other.deficit &&
             outstanding == other.outstanding && applied == other.applied;
    endfunction

    function bit has_request();
      for (int c = 0; c < CLASSES; c++) begin
        if (counter[c] != 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit empty();
      return !has_request();
    endfunction

    function void request(int class_index, int credits);
      counter[class_index] += credits;
      if (counter[class_index] > COUNTER_MAX) begin
        counter[class_index] = COUNTER_MAX;
      end
    endfunction

    function void arrival(int credits);
      outstanding -= credits;
      if (outstanding < 0) begin
        outstanding = 0;
      end
    endfunction

    // Class choice: strict priority for 0 and 1, deficit round robin for 2 to 7
    function int grant(int quantum [CLASSES]);
      int chosen;
      chosen = -1;

      if (counter[0] != 0) begin
        chosen = 0;
      end else if (counter[1] != 0) begin
        chosen = 1;
      end else begin
        for (int c = 2; c < CLASSES && chosen < 0; c++) begin
          if (counter[c] != 0 && deficit[c] != 0) begin
            chosen = c;
          end
        end
        if (chosen < 0 && has_request()) begin
          for (int c = 2; c < CLASSES; c++) begin
            deficit[c] = counter[c] == 0 ? 0 : (quantum[c] == 0 ? 1 : quantum[c]);
          end
          for (int c = 2; c < CLASSES && chosen < 0; c++) begin
            if (counter[c] != 0) begin
              chosen = c;
            end
          end
        end
        if (chosen >= 2) begin
          deficit[chosen]--;
        end
      end

      if (chosen >= 0) begin
        counter[chosen]--;
        outstanding++;
      end
      return chosen;
    endfunction

    function string image();
      string text;
      text = "counters";
      for (int c = 0; c < CLASSES; c++) begin
        text = {text, $sformatf(" %0d", counter[c])};
      end
      text = {text, $sformatf(", outstanding %0d, deficits", outstanding)};
      for (int c = 2; c < CLASSES; c++) begin
        text = {text, $sformatf(" %0d", deficit[c])};
      end
      return {text, $sformatf(", after update %0d", applied)};
    endfunction
  endclass

endpackage

// ============================================================================
// Behavioural model with the ports of credit_scheduler
// ============================================================================

module credit_scheduler_model
  import credit_scheduler_model_pkg::*;
(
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

  localparam int INIT_CLOCKS    = 68;
  localparam int QUEUE_DEPTH    = 8;
  localparam int CONFIG_DELAY   = 3;
  localparam int PACKER_WORDS   = 32;
  localparam int RECORD_DELAY   = 2;

  assign scan_out = '0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_reset_meta;
  logic core_running;
  logic ref_reset_meta;
  logic ref_reset_sync;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_meta <= 1'b0;
      core_running    <= 1'b0;
    end else begin
      core_reset_meta <= 1'b1;
      core_running    <= core_reset_meta;
    end
  end

  always @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_reset_meta <= 1'b0;
      ref_reset_sync <= 1'b0;
    end else begin
      ref_reset_meta <= 1'b1;
      ref_reset_sync <= ref_reset_meta;
    end
  end

  // ==========================================================================
  // Reference count
  // ==========================================================================

  logic [3:0] ref_count;
  logic       ref_count_running;

  always @(posedge ref_clk) begin
    if (!ref_reset_sync) begin
      ref_count         <= '0;
      ref_count_running <= 1'b0;
    end else begin
      ref_count_running <= 1'b1;
      if (ref_count_running) begin
        ref_count <= ref_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic         req_ready_q;
  logic         arr_ready_q;
  logic         grant_valid_q;
  logic [255:0] grant_data_q;

  assign req_ready   = req_ready_q & core_running;
  assign arr_ready   = arr_ready_q & core_running;
  assign grant_valid = grant_valid_q & core_running;
  assign grant_data  = grant_data_q;

  typedef struct {
    int          due;
    logic [63:0] record;
  } config_entry_t;

  typedef struct {
    bit kind_arrival;
    int source;
    int port;
    int class_index;
    int credits;
  } update_t;

  typedef struct {
    int          due;
    int          source;
    int          port;
    int          class_index;
    int          sequence_number;
  } record_entry_t;

  register_file   registers;
  pair_state      pairs [SOURCES][PORTS];
  config_entry_t  config_pipe [$];
  update_t        update_queue [8][$];
  record_entry_t  record_pipe [$];
  logic [31:0]    packer [$];

  int  clock_count;
  int  init_count;
  bit  init_done;
  int  phase;
  bit  cycle_active;
  bit  next_start;
  int  sequence_count;
  int  cycle_sequence;
  int  presented_sequence;

  int  bucket        [PORTS];
  bit  token_one     [PORTS];
  bit  token_two     [PORTS];
  bit  pause_q       [PORTS];
  int  grant_pointer [PORTS];
  int  accept_pointer[SOURCES];

  int  match_source      [PORTS];
  int  presented_source  [PORTS];
  int  previous_source   [PORTS];

  logic [4:0] count_meta;
  logic [4:0] count_sample;
  logic [4:0] count_last;
  bit         base_valid;
  logic [3:0] base;

  initial begin
    registers = new();
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        pairs[s][p] = new();
      end
    end
  end

  function automatic int bank_of(int port);
    return port / 2;
  endfunction

  function automatic bit queue_room();
    for (int b = 0; b < 8; b++) begin
      if (update_queue[b].size() > QUEUE_DEPTH - 3) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit eligible(int source, int port);
    pair_state pair;
    pair = pairs[source][port];
    return pair.has_request() && pair.outstanding < registers.cap[port];
  endfunction

  // Three iterations of request, grant and accept
  task automatic match_cycle();
    bit port_ok        [PORTS];
    bit port_matched   [PORTS];
    bit source_matched [SOURCES];
    int granted_source [PORTS];
    int accepted_port;

    for (int p = 0; p < PORTS; p++) begin
      port_ok[p]      = !pause_q[p] && (previous_source[p] >= 0 ? token_two[p] : token_one[p]);
      port_matched[p] = 1'b0;
      match_source[p] = -1;
    end
    for (int s = 0; s < SOURCES; s++) begin
      source_matched[s] = 1'b0;
    end

    for (int iteration = 0; iteration < 3; iteration++) begin
      for (int p = 0; p < PORTS; p++) begin
        granted_source[p] = -1;
        if (port_ok[p] && !port_matched[p]) begin
          for (int offset = 0; offset < SOURCES && granted_source[p] < 0; offset++) begin
            int s;
            s = (grant_pointer[p] + offset) % SOURCES;
            if (!source_matched[s] && s != previous_source[p] && eligible(s, p)) begin
              granted_source[p] = s;
            end
          end
        end
      end

      for (int s = 0; s < SOURCES; s++) begin
        accepted_port = -1;
        for (int offset = 0; offset < PORTS && accepted_port < 0; offset++) begin
          int p;
          p = (accept_pointer[s] + offset) % PORTS;
          if (granted_source[p] == s) begin
            accepted_port = p;
          end
        end
        if (accepted_port >= 0) begin
          source_matched[s]           = 1'b1;
          port_matched[accepted_port] = 1'b1;
          match_source[accepted_port] = s;
          if (iteration == 0) begin
            grant_pointer[accepted_port] = (s + 1) % SOURCES;
            accept_pointer[s]            = (accepted_port + 1) % PORTS;
          end
        end
      end
    end
  endtask

  task automatic grant_check(int port);
    int source;
    int chosen;
    source = presented_source[port];
    if (source < 0) begin
      return;
    end
    if (pairs[source][port].has_request() && pairs[source][port].outstanding < registers.cap[port]) begin
      record_entry_t entry;
      chosen            = pairs[source][port].grant(registers.quantum);
      entry.due         = clock_count + RECORD_DELAY;
      entry.source      = source;
      entry.port        = port;
      entry.class_index = chosen;
      entry.sequence_number = presented_sequence;
      record_pipe.push_back(entry);
    end else begin
      bucket[port] += ONE_CREDIT;
      if (bucket[port] > registers.depth[port] * ONE_CREDIT) begin
        bucket[port] = registers.depth[port] * ONE_CREDIT;
      end
    end
  endtask

  task automatic reset_core();
    registers.reset();
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        pairs[s][p].clear();
      end
      accept_pointer[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      bucket[p]           = 0;
      token_one[p]        = 1'b0;
      token_two[p]        = 1'b0;
      pause_q[p]          = 1'b0;
      grant_pointer[p]    = 0;
      match_source[p]     = -1;
      presented_source[p] = -1;
      previous_source[p]  = -1;
    end
    for (int b = 0; b < 8; b++) begin
      update_queue[b].delete();
    end
    config_pipe.delete();
    record_pipe.delete();
    packer.delete();
    clock_count        = 0;
    init_count         = 0;
    init_done          = 1'b0;
    phase              = 0;
    cycle_active       = 1'b0;
    next_start         = 1'b0;
    sequence_count     = 0;
    cycle_sequence     = 0;
    presented_sequence = 0;
    base_valid         = 1'b0;
    base               = '0;
    count_meta         = '0;
    count_sample       = '0;
    count_last         = '0;
  endtask

  always @(posedge core_clk) begin
    if (!core_running) begin
      reset_core();
      req_ready_q   <= 1'b0;
      arr_ready_q   <= 1'b0;
      grant_valid_q <= 1'b0;
      grant_data_q  <= '0;
    end else begin
      bit tick;
      bit beat_leaves;
      int leaving;

      clock_count++;

      // Initialization of the counter memories
      if (!init_done) begin
        init_count++;
        init_done = init_count >= INIT_CLOCKS;
      end

      // Stream transfers
      if (req_valid && req_ready) begin
        if (req_data[63:62] == 2'b01) begin
          update_t update;
          update.kind_arrival = 1'b0;
          update.source       = int'(req_data[28:24]);
          update.port         = int'(req_data[19:16]);
          update.class_index  = int'(req_data[10:8]);
          update.credits      = int'(req_data[7:0]);
          update_queue[bank_of(update.port)].push_back(update);
        end else if (req_data[63:62] == 2'b10) begin
          config_entry_t entry;
          entry.due    = clock_count + CONFIG_DELAY;
          entry.record = req_data;
          config_pipe.push_back(entry);
        end
      end
      if (arr_valid && arr_ready) begin
        update_t update;
        update.kind_arrival = 1'b1;
        update.source       = int'(arr_data[28:24]);
        update.port         = int'(arr_data[19:16]);
        update.class_index  = 0;
        update.credits      = int'(arr_data[7:0]);
        update_queue[bank_of(update.port)].push_back(update);
      end

      // Configuration writes
      while (config_pipe.size() > 0 && config_pipe[0].due <= clock_count) begin
        void'(registers.write(int'(config_pipe[0].record[47:32]), config_pipe[0].record[31:0]));
        void'(config_pipe.pop_front());
      end

      // Reference ticks
      tick         = 1'b0;
      count_sample = count_meta;
      count_meta   = {ref_count_running, ref_count};
      if (!count_sample[4]) begin
        base_valid = 1'b0;
      end else if (!base_valid) begin
        if (count_sample == count_last) begin
          base       = count_sample[3:0];
          base_valid = 1'b1;
        end
      end else if (count_sample[3:0] == base + 4'd1) begin
        tick = 1'b1;
        base = count_sample[3:0];
      end else if (count_sample[3:0] != base) begin
        base = count_sample[3:0];
      end
      count_last = count_sample;

      for (int p = 0; p < PORTS; p++) begin
        if (tick) begin
          bucket[p] += registers.rate[p];
          if (bucket[p] > registers.depth[p] * ONE_CREDIT) begin
            bucket[p] = registers.depth[p] * ONE_CREDIT;
          end
        end
      end

      // Bank update slots in c3, c4, c5 and c0
      if (phase == 3 || phase == 4 || phase == 5 || phase == 0) begin
        for (int b = 0; b < 8; b++) begin
          if (update_queue[b].size() > 0) begin
            update_t update;
            update = update_queue[b].pop_front();
            if (update.kind_arrival) begin
              pairs[update.source][update.port].arrival(update.credits);
            end else begin
              pairs[update.source][update.port].request(update.class_index, update.credits);
            end
          end
        end
      end

      // Grant checks of the even ports in c2, odd ports in c3
      if (phase == 2 || phase == 3) begin
        for (int p = phase - 2; p < PORTS; p += 2) begin
          grant_check(p);
        end
      end

      // Grant cycle
      // The previous matches stay in force across clocks with no cycle start
      if (phase == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          presented_source[p] = -1;
          if (cycle_active) begin
            presented_source[p] = match_source[p];
            previous_source[p]  = match_source[p];
          end
          if (presented_source[p] >= 0) begin
            bucket[p] -= ONE_CREDIT;
            if (bucket[p] < 0) begin
              bucket[p] = 0;
            end
          end
        end
        presented_sequence = cycle_sequence;
        cycle_active       = next_start;
        for (int p = 0; p < PORTS; p++) begin
          pause_q[p] = pause[p];
        end
        if (cycle_active) begin
          cycle_sequence = sequence_count;
          sequence_count = (sequence_count + 1) % SEQUENCE_SPAN;
          match_cycle();
        end
      end

      // Packer and grant stream
      while (record_pipe.size() > 0 && record_pipe[0].due <= clock_count) begin
        packer.push_back(grant_word(record_pipe[0].source, record_pipe[0].port, record_pipe[0].class_index,
                                    registers.chip_id, record_pipe[0].sequence_number));
        void'(record_pipe.pop_front());
      end
      beat_leaves = grant_valid && grant_ready;
      leaving     = 0;
      if (beat_leaves || !grant_valid_q) begin
        logic [255:0] beat;
        beat    = '0;
        leaving = packer.size() > 8 ? 8 : packer.size();
        for (int lane = 0; lane < leaving; lane++) begin
          beat[32*lane +: 32] = packer.pop_front();
        end
        grant_valid_q <= leaving > 0;
        grant_data_q  <= beat;
      end
      if (phase == 5) begin
        next_start = init_done && packer.size() + record_pipe.size() + (cycle_active ? 16 : 0) + 16 <= PACKER_WORDS;
      end

      for (int p = 0; p < PORTS; p++) begin
        token_one[p] = bucket[p] >= ONE_CREDIT;
        token_two[p] = bucket[p] >= 2 * ONE_CREDIT;
      end

      req_ready_q <= init_done && queue_room();
      arr_ready_q <= init_done && queue_room();
      phase = (phase + 1) % 6;
    end
  end

endmodule
