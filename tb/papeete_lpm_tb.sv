`timescale 1ns/1ps

module papeete_lpm_tb;
  import lpm_model_pkg::*;

  // ================================================================
  // PORTS
  // ================================================================

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic lk_valid;
  logic lk_ready;
  logic [63:0] lk_key;
  logic [1:0] lk_map;
  logic [15:0] lk_tag;
  logic rs_valid;
  logic [31:0] rs_value;
  logic rs_hit;
  logic [6:0] rs_len;
  logic [15:0] rs_tag;
  logic rs_error;
  logic up_valid;
  logic up_ready;
  logic [95:0] up_cmd;
  logic cp_valid;
  logic [7:0] cp_epoch;
  logic ring_in_valid;
  logic [1:0] ring_in_op;
  logic [3:0] ring_in_hop;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_op;
  logic [3:0] ring_out_hop;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  papeete_lpm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_key(lk_key),
    .lk_map(lk_map),
    .lk_tag(lk_tag),
    .rs_valid(rs_valid),
    .rs_value(rs_value),
    .rs_hit(rs_hit),
    .rs_len(rs_len),
    .rs_tag(rs_tag),
    .rs_error(rs_error),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_cmd(up_cmd),
    .cp_valid(cp_valid),
    .cp_epoch(cp_epoch),
    .ring_in_valid(ring_in_valid),
    .ring_in_op(ring_in_op),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_op(ring_out_op),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ================================================================
  // RUN SETTINGS
  // ================================================================

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime WATCHDOG_NS = 120000.0;
  localparam int NODE_WINDOW = 64;      // initialized nodes per level
  localparam int CHILD_SPREAD = 48;     // child bases stay this far inside the window
  localparam int RESULT_SPREAD = 512;   // result bases stay this far inside the window
  localparam int RESULT_WINDOW = RESULT_SPREAD + 32;
  localparam bit [1:0] SWEEP_MAP = 2'd2; // map of the error sweep path
  localparam int EPOCH_FLUSH_CYCLES = LATENCY + 4;   // core reset cycles that flush the epoch to cp_epoch

  string test_name;
  int seed;
  int max_errors;
  realtime core_period;
  realtime core_high;
  realtime core_low;
  realtime ring_low;
  realtime ring_offset;
  int settle_cycles;
  int core_reset_cycles;
  int ring_reset_cycles;
  string phase;

  lpm_model model;
  int error_count;
  event core_ticked;
  event ring_ticked;

  // ================================================================
  // STIMULUS STATE
  // ================================================================

  typedef struct {
    bit [63:0] key;
    bit [1:0] map;
    bit [15:0] tag;
  } lookup_request_t;

  typedef struct {
    flit_t flit;
    bit owned;
  } ring_request_t;

  typedef struct {
    bit [1:0] op;
    bit [7:0] addr;
    bit [31:0] data;
  } ring_response_t;

  typedef struct {
    bit hit;
    bit [6:0] length;
    bit [31:0] value;
    bit error;
    bit check_value;
  } expectation_t;

  typedef struct {
    bit [63:0] key;
    bit [1:0] map;
    int end_level;
    bit [7:0] address [LEVELS];
    bit [56:0] node [LEVELS];
    bit [11:0] result_index;
    bit [31:0] value;
    expectation_t expected;
  } path_t;

  lookup_request_t lookup_queue [$];
  lookup_request_t lookup_current;
  bit lookup_presented;
  int lookup_gap_percent;
  bit [95:0] command_queue [$];
  bit [95:0] command_current;
  bit command_presented;
  int command_gap_percent;
  ring_request_t ring_queue [$];
  ring_response_t ring_responses [$];
  bit owner_in_register;
  bit owner_of_output;
  bit core_pin;
  bit ring_pin;
  bit [15:0] next_tag;

  // BACKGROUND TRAFFIC
  bit background_lookups;
  int background_lookup_percent;
  bit background_fixed_key;
  bit [63:0] background_key;
  bit [1:0] background_map;
  bit background_commands;
  int background_command_percent;
  bit background_errors;
  bit background_ring;
  bit background_ring_writes;

  // RANDOM MAP WINDOWS
  int node_window [LEVELS];
  int result_window;
  bit reserved_node [int];    // level * 256 + address, in use by a path
  bit reserved_result [int];

  // OBSERVATION
  expectation_t expectations [int];
  int result_seen [int];
  bit result_outputs_seen;
  logic [56:0] last_result_outputs;
  bit          completion_epoch_held;
  bit completion_seen;
  logic [7:0] last_completion_epoch;
  bit ring_output_seen;
  logic [45:0] last_ring_outputs;
  longint results_checked;
  longint completions_checked;
  longint flits_checked;
  longint register_reads_bounded;
  longint core_reset_cycles_checked;
  longint ring_reset_cycles_checked;
  int first_cycle_lookups;
  int first_cycle_commands;
  int first_cycle_flits;
  longint ring_release_cycle;
  bit was_in_reset;
  int issue_phase_count [3];
  int commits_in_phase [3];
  int queue_full_cycles;
  longint last_issue_cycle;
  bit [1:0] last_issue_op;
  longint last_lookup_cycle;
  int lookup_before_issue [4];
  int lookup_after_issue [4];
  bit [15:0] last_lookup_tag;
  bit [15:0] gap_tags [$];           // lookups accepted the cycle before a commit's issue
  longint gap_completion_cycles [$];
  int completion_gaps_checked;
  int epoch_wraps;
  int core_reset_run;
  int long_resets_checked;

  // WORKLOAD FIGURES
  bit measuring;
  longint accept_cycles [int];
  int max_latency;
  longint blocked_lookup_cycles;
  longint measured_commands;

  // ================================================================
  // REPORTING
  // ================================================================

  function void fail(input string message);
    error_count++;
    if (error_count <= max_errors) begin
      $display("ERROR %0.3f ns core cycle %0d ring cycle %0d [%s]: %s", $realtime, model.core_cycle, model.ring_cycle,
               phase, message);
    end
    if (error_count == max_errors) begin
      $display("BENCH FAIL: %0d errors in run %s, stopping", error_count, test_name);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.3f ns in phase %s", $realtime, phase);
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $finish;
  end

  // ================================================================
  // CLOCKS
  // ================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    void'($urandom(seed));
    core_high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_low = core_period - core_high;
    ring_low = RING_PERIOD / 2.0;
    ring_offset = real'($urandom_range(3999, 0)) / 1000.0;
    model = new(core_period, RING_PERIOD);
    settle_cycles = $rtoi((model.event_bound + 4.0 * RING_PERIOD) / core_period) + 5;
    core_reset_cycles = $rtoi((4.0 * RING_PERIOD + 4.0 * core_period) / core_period + 0.999);
    ring_reset_cycles = 4;
    phase = "start";
  end

  initial begin
    core_clk = 1'b0;
    #(0.5);
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.5 + ring_offset);
    forever begin
      #(ring_low) ring_clk = 1'b1;
      #(RING_PERIOD - ring_low) ring_clk = 1'b0;
    end
  end

  // ================================================================
  // CORE DOMAIN: CHECK, DRIVE, STEP THE MODEL
  // ================================================================

  // Every piece of bench state starts from a known value, also where gate-level runs fill variables at random
  initial begin
    error_count = 0;
    lookup_presented = 1'b0;
    command_presented = 1'b0;
    lookup_gap_percent = 0;
    command_gap_percent = 0;
    owner_in_register = 1'b0;
    owner_of_output = 1'b0;
    next_tag = '0;
    background_lookups = 1'b0;
    background_lookup_percent = 0;
    background_fixed_key = 1'b0;
    background_commands = 1'b0;
    background_command_percent = 0;
    background_errors = 1'b0;
    background_ring = 1'b0;
    background_ring_writes = 1'b0;
    result_outputs_seen = 1'b0;
    completion_seen = 1'b0;
    ring_output_seen = 1'b0;
    results_checked = 0;
    completions_checked = 0;
    flits_checked = 0;
    register_reads_bounded = 0;
    core_reset_cycles_checked = 0;
    ring_reset_cycles_checked = 0;
    first_cycle_lookups = 0;
    first_cycle_commands = 0;
    first_cycle_flits = 0;
    ring_release_cycle = -1;
    was_in_reset = 1'b0;
    issue_phase_count = '{0, 0, 0};
    commits_in_phase = '{0, 0, 0};
    queue_full_cycles = 0;
    last_issue_cycle = -10;
    last_issue_op = '0;
    last_lookup_cycle = -10;
    lookup_before_issue = '{0, 0, 0, 0};
    lookup_after_issue = '{0, 0, 0, 0};
    last_lookup_tag = '0;
    completion_gaps_checked = 0;
    epoch_wraps = 0;
    core_reset_run = 0;
    long_resets_checked = 0;
    measuring = 1'b0;
    max_latency = 0;
    blocked_lookup_cycles = 0;
    measured_commands = 0;
    core_pin = 1'b0;
    ring_pin = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lk_valid = 1'b0;
    up_valid = 1'b0;
    ring_in_valid = 1'b0;
    lk_key = '0;
    lk_map = '0;
    lk_tag = '0;
    up_cmd = '0;
    ring_in_op = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function string reset_note();
    if (model.core_in_reset) begin
      return " in core reset";
    end
    return (model.core_cycle == model.core_release_cycle) ? " in the first cycle after a core reset" : "";
  endfunction

  function void check_core();
    logic [56:0] result_outputs;
    result_outputs = {rs_value, rs_hit, rs_len, rs_tag, rs_error};

    // Hold while valid is low, from the first valid after a reset
    // A valid before the first reset comes from the power-up state and arms nothing.
    if (!model.core_defined || model.core_in_reset) begin
      result_outputs_seen = 1'b0;
      completion_epoch_held = 1'b0;
    end

    // Zero epoch after a long core reset
    // Every clock gate opens in reset, so a reset this long has moved the zero epoch that the ingress holds in
    // reset through every payload register into cp_epoch. The interface note leaves cp_epoch open here, and this
    // check holds the design's reset rule instead.
    if (model.core_defined && model.core_in_reset) begin
      core_reset_run++;
    end else if (model.core_defined && model.core_cycle == model.core_release_cycle) begin
      if (core_reset_run >= EPOCH_FLUSH_CYCLES) begin
        long_resets_checked++;
        if (cp_epoch !== 8'd0) begin
          fail($sformatf("cp_epoch %0d in the first cycle after a core reset of %0d cycles, expected 0", cp_epoch,
                         core_reset_run));
        end
        completion_epoch_held = 1'b1;
        last_completion_epoch = cp_epoch;
      end
      core_reset_run = 0;
    end
    if (rs_valid === 1'b1) begin
      result_outputs_seen = 1'b1;
      last_result_outputs = result_outputs;
    end else if (result_outputs_seen && result_outputs !== last_result_outputs) begin
      fail($sformatf("rs_ outputs changed while rs_valid is low (%h to %h)%s", last_result_outputs, result_outputs,
                     reset_note()));
      last_result_outputs = result_outputs;
    end
    if (cp_valid === 1'b1) begin
      if (completion_seen && last_completion_epoch == 8'd255 && cp_epoch == 8'd0) begin
        epoch_wraps++;
      end
      completion_seen = 1'b1;
      completion_epoch_held = 1'b1;
      last_completion_epoch = cp_epoch;
    end else if (completion_epoch_held && cp_epoch !== last_completion_epoch) begin
      fail($sformatf("cp_epoch changed while cp_valid is low (%0d to %0d)%s", last_completion_epoch, cp_epoch,
                     reset_note()));
      last_completion_epoch = cp_epoch;
    end

    if (!model.core_defined) begin
      return;
    end
    if (model.core_in_reset) begin
      core_reset_cycles_checked++;
      gap_tags.delete();
      gap_completion_cycles.delete();
      if (lk_ready !== 1'b0 || up_ready !== 1'b0 || rs_valid !== 1'b0 || cp_valid !== 1'b0) begin
        fail($sformatf("core in reset with lk_ready %b up_ready %b rs_valid %b cp_valid %b", lk_ready, up_ready,
                       rs_valid, cp_valid));
        return;
      end
    end

    // A commit issued right after a lookup completes exactly three cycles after that lookup's result
    if (!model.core_in_reset) begin
      if (rs_valid === 1'b1 && gap_tags.size() > 0 && rs_tag === gap_tags[0]) begin
        void'(gap_tags.pop_front());
        gap_completion_cycles.push_back(model.core_cycle + 3);
      end
      if (gap_completion_cycles.size() > 0 && gap_completion_cycles[0] == model.core_cycle) begin
        void'(gap_completion_cycles.pop_front());
        completion_gaps_checked++;
        if (cp_valid !== 1'b1) begin
          fail("no completion three cycles after the result of the lookup accepted just before the commit");
        end
      end
    end
    if (lk_ready !== model.lk_ready) begin
      fail($sformatf("lk_ready %b, expected %b", lk_ready, model.lk_ready));
    end
    if (up_ready !== model.up_ready) begin
      fail($sformatf("up_ready %b, expected %b", up_ready, model.up_ready));
    end
    if (rs_valid !== model.result_now.valid) begin
      fail($sformatf("rs_valid %b, expected %b", rs_valid, model.result_now.valid));
    end else if (model.result_now.valid) begin
      results_checked++;
      if (rs_tag !== model.result_now.tag || rs_hit !== model.result_now.hit || rs_len !== model.result_now.length
          || rs_value !== model.result_now.value || rs_error !== model.result_now.error) begin
        fail($sformatf("result tag %h hit %b len %0d value %h error %b, expected tag %h hit %b len %0d value %h error %b",
                       rs_tag, rs_hit, rs_len, rs_value, rs_error, model.result_now.tag, model.result_now.hit,
                       model.result_now.length, model.result_now.value, model.result_now.error));
      end
      check_expectation(model.result_now.tag);
    end
    if (cp_valid !== model.cp_valid) begin
      fail($sformatf("cp_valid %b, expected %b", cp_valid, model.cp_valid));
    end else if (model.cp_valid) begin
      completions_checked++;
      if (cp_epoch !== model.cp_epoch) begin
        fail($sformatf("cp_epoch %0d, expected %0d", cp_epoch, model.cp_epoch));
      end
    end
  endfunction

  // Directed expectations, written by the tests independently of the model
  function void check_expectation(input bit [15:0] tag);
    expectation_t expected;
    result_seen[int'(tag)] = 1;
    if (!expectations.exists(int'(tag))) begin
      return;
    end
    expected = expectations[int'(tag)];
    if (rs_hit !== expected.hit || rs_len !== expected.length || rs_error !== expected.error
        || (expected.check_value && rs_value !== expected.value)) begin
      fail($sformatf("directed lookup %h: hit %b len %0d value %h error %b, test expects hit %b len %0d value %h error %b",
                     tag, rs_hit, rs_len, rs_value, rs_error, expected.hit, expected.length, expected.value,
                     expected.error));
    end
    expectations.delete(int'(tag));
  endfunction

  function void measure_core();
    if (!measuring || !model.core_defined || model.core_in_reset) begin
      return;
    end
    if (rs_valid === 1'b1 && accept_cycles.exists(int'(rs_tag))) begin
      if (int'(model.core_cycle - accept_cycles[int'(rs_tag)]) > max_latency) begin
        max_latency = int'(model.core_cycle - accept_cycles[int'(rs_tag)]);
      end
      accept_cycles.delete(int'(rs_tag));
    end
    if (lk_valid && lk_ready === 1'b1) begin
      accept_cycles[int'(lk_tag)] = model.core_cycle;
    end
    if (lk_valid && lk_ready !== 1'b1) begin
      blocked_lookup_cycles++;
    end
    if (up_valid && up_ready === 1'b1) begin
      measured_commands++;
    end
  endfunction

  function void generate_core_traffic();
    lookup_request_t request;
    if (background_lookups && lookup_queue.size() == 0 && $urandom_range(99, 0) < background_lookup_percent) begin
      if (background_fixed_key) begin
        request.key = background_key;
        request.map = background_map;
      end else begin
        request.map = 2'($urandom_range(3, 0));
        request.key = ($urandom_range(99, 0) < 85) ? steer_key(request.map) : random64();
      end
      request.tag = next_tag;
      next_tag++;
      lookup_queue.push_back(request);
    end
    if (background_commands && command_queue.size() == 0
        && $urandom_range(99, 0) < background_command_percent) begin
      repeat ($urandom_range(99, 0) < 20 ? $urandom_range(5, 2) : 1) begin
        command_queue.push_back(random_command(background_errors));
      end
    end
  endfunction

  function void drive_core();
    core_inputs_t inputs;
    bit lookup_accepted;
    bit command_accepted;

    generate_core_traffic();
    if (model.core_defined && !lookup_presented && lookup_queue.size() > 0
        && $urandom_range(99, 0) >= lookup_gap_percent) begin
      lookup_current = lookup_queue.pop_front();
      lookup_presented = 1'b1;
    end
    if (model.core_defined && !command_presented && command_queue.size() > 0
        && $urandom_range(99, 0) >= command_gap_percent) begin
      command_current = command_queue.pop_front();
      command_presented = 1'b1;
    end

    lk_valid = lookup_presented;
    lk_key = lookup_presented ? lookup_current.key : random64();
    lk_map = lookup_presented ? lookup_current.map : 2'($urandom);
    lk_tag = lookup_presented ? lookup_current.tag : 16'($urandom);
    up_valid = command_presented;
    up_cmd = command_presented ? command_current : {$urandom, random64()};
    core_rst_n = core_pin;
    measure_core();

    inputs.lk_valid = lk_valid;
    inputs.lk_key = lk_key;
    inputs.lk_map = lk_map;
    inputs.lk_tag = lk_tag;
    inputs.up_valid = up_valid;
    inputs.up_cmd = up_cmd;
    inputs.reset_pin = core_pin;

    lookup_accepted = lookup_presented && model.core_defined && model.lk_ready;
    command_accepted = command_presented && model.core_defined && model.up_ready;
    if (model.core_defined && !model.core_in_reset && model.core_cycle == model.core_release_cycle) begin
      if (lookup_accepted) begin
        first_cycle_lookups++;
      end
      if (command_accepted) begin
        first_cycle_commands++;
      end
    end
    if (command_presented && model.core_defined && !model.core_in_reset && !model.up_ready) begin
      queue_full_cycles++;
    end
    if (model.issue_now) begin
      issue_phase_count[phase_of_issue()]++;
    end else if (model.core_defined && !model.core_in_reset && model.queue.size() > 0) begin
      issue_phase_count[2]++;
    end
    if (model.issue_now) begin
      last_issue_cycle = model.core_cycle;
      last_issue_op = model.queue[0][95:94];
      if (last_lookup_cycle == model.core_cycle - 1) begin
        lookup_before_issue[last_issue_op]++;
        if (last_issue_op == OP_NODE_COMMIT || last_issue_op == OP_ROOT_COMMIT) begin
          gap_tags.push_back(last_lookup_tag);
        end
      end
    end
    if (lookup_accepted) begin
      lookup_presented = 1'b0;
      last_lookup_cycle = model.core_cycle;
      last_lookup_tag = lookup_current.tag;
      if (last_issue_cycle == model.core_cycle - 1) begin
        lookup_after_issue[last_issue_op]++;
      end
    end
    if (command_accepted) begin
      command_presented = 1'b0;
    end
    if (model.core_defined && !model.core_in_reset && model.issue_now && model.queue[0][95:94] == OP_NODE_COMMIT) begin
      commits_in_phase[phase_of_issue()]++;
    end

    model.core_edge(inputs, $realtime + core_low);
    if (model.core_in_reset) begin
      accept_cycles.delete();
    end
  endfunction

  // An update slot follows a lookup slot (0) or an update slot (1); count 2 holds the lookup slots an update waited for
  function int phase_of_issue();
    return model.issue_previous ? 1 : 0;
  endfunction

  always @(negedge core_clk) begin
    check_core();
    drive_core();
    -> core_ticked;
  end

  // ================================================================
  // RING DOMAIN: CHECK, DRIVE, STEP THE MODEL
  // ================================================================

  function string ring_reset_note();
    if (model.ring_in_reset) begin
      return " in ring reset";
    end
    return (model.ring_cycle == ring_release_cycle) ? " in the first cycle after a ring reset" : "";
  endfunction

  function void check_ring();
    logic [45:0] ring_outputs;
    string message;
    ring_response_t response;
    ring_outputs = {ring_out_op, ring_out_hop, ring_out_addr, ring_out_data};

    if (!model.ring_defined || model.ring_in_reset) begin
      ring_output_seen = 1'b0;
    end
    if (ring_out_valid === 1'b1) begin
      ring_output_seen = 1'b1;
      last_ring_outputs = ring_outputs;
    end else if (ring_output_seen && ring_outputs !== last_ring_outputs) begin
      fail($sformatf("ring_out_ outputs changed while ring_out_valid is low (%h to %h)%s", last_ring_outputs,
                     ring_outputs, ring_reset_note()));
      last_ring_outputs = ring_outputs;
    end

    if (!model.ring_defined) begin
      return;
    end
    if (model.ring_in_reset) begin
      ring_reset_cycles_checked++;
    end
    if (ring_out_valid !== model.ring_output.valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, model.ring_output.valid));
      return;
    end
    if (!model.ring_output.valid) begin
      return;
    end
    flits_checked++;
    if (ring_out_op !== model.ring_output.op || ring_out_hop !== model.ring_output.hop
        || ring_out_addr !== model.ring_output.addr) begin
      fail($sformatf("flit op %0d hop %0d addr %02h, expected op %0d hop %0d addr %02h", ring_out_op, ring_out_hop,
                     ring_out_addr, model.ring_output.op, model.ring_output.hop, model.ring_output.addr));
    end
    if (model.ring_output_deferred) begin
      register_reads_bounded++;
      message = model.check_register(model.ring_output.addr, ring_out_data, model.ring_output_snapshot);
      if (message != "") begin
        fail(message);
      end
    end else if (ring_out_data !== model.ring_output.data) begin
      fail($sformatf("flit op %0d addr %02h data %h, expected %h", ring_out_op, ring_out_addr, ring_out_data,
                     model.ring_output.data));
    end
    if (model.ring_output_generated && owner_of_output) begin
      response.op = ring_out_op;
      response.addr = ring_out_addr;
      response.data = ring_out_data;
      ring_responses.push_back(response);
    end
  endfunction

  function flit_t background_flit(output bit valid);
    flit_t flit;
    int choice;
    flit.valid = 1'b1;
    flit.op = 2'($urandom);
    flit.hop = 4'($urandom_range(15, 1));
    flit.addr = 8'($urandom);
    flit.data = $urandom;
    valid = 1'b0;
    if (!background_ring || $urandom_range(99, 0) < 40) begin
      return flit;
    end
    valid = 1'b1;
    choice = $urandom_range(99, 0);
    if (choice < 30) begin
      flit.op = 2'($urandom_range(1, 0));
    end else if (choice < 50) begin
      flit.op = 2'($urandom_range(3, 2));
      flit.hop = 4'($urandom);
    end else if (choice < 85) begin
      flit.op = RING_READ;
      flit.hop = 4'd0;
      flit.addr = ($urandom_range(99, 0) < 90) ? 8'($urandom_range(9, 0)) : 8'($urandom);
    end else begin
      flit.op = RING_WRITE;
      flit.hop = 4'd0;
      if (background_ring_writes) begin
        flit.addr = 8'($urandom_range(9, 0));
      end else begin
        flit.addr = ($urandom_range(1, 0) == 1) ? REG_SCRATCH : 8'($urandom_range(255, 9));
      end
    end
    return flit;
  endfunction

  function void drive_ring();
    flit_t flit;
    bit valid;
    bit owned;
    flit = background_flit(valid);
    owned = 1'b0;
    if (ring_queue.size() > 0 && (!ring_queue[0].owned || (model.ring_defined && !model.ring_in_reset))) begin
      flit = ring_queue[0].flit;
      owned = ring_queue[0].owned;
      valid = 1'b1;
      void'(ring_queue.pop_front());
    end
    flit.valid = valid;
    if (model.ring_defined && !model.ring_in_reset && model.ring_cycle == ring_release_cycle && valid) begin
      first_cycle_flits++;
    end
    ring_in_valid = flit.valid;
    ring_in_op = flit.op;
    ring_in_hop = flit.hop;
    ring_in_addr = flit.addr;
    ring_in_data = flit.data;
    ring_rst_n = ring_pin;
    owner_of_output = owner_in_register;
    owner_in_register = owned && valid;
    was_in_reset = model.ring_in_reset;
    model.ring_edge(flit, ring_pin, $realtime + ring_low);
    if (model.ring_defined && was_in_reset && !model.ring_in_reset) begin
      ring_release_cycle = model.ring_cycle;
    end
  endfunction

  always @(negedge ring_clk) begin
    check_ring();
    drive_ring();
    -> ring_ticked;
  end

  // ================================================================
  // COMMANDS AND MAPS
  // ================================================================

  function automatic bit [95:0] node_command(input bit commit, input int level, input bit [7:0] address,
                                             input bit [56:0] data);
    bit [95:0] command;
    command = make_command(commit ? OP_NODE_COMMIT : OP_NODE_WRITE, 1'b0, 4'(level), 2'($urandom),
                           {4'($urandom), address}, {7'($urandom), data});
    return command;
  endfunction

  function automatic bit [95:0] raw_node_command(input int level, input bit [7:0] address, input bit [63:0] word);
    return make_command(OP_NODE_WRITE, 1'b1, 4'(level), 2'($urandom), {4'($urandom), address}, word);
  endfunction

  function automatic bit [95:0] result_command(input bit [11:0] index, input bit [31:0] value);
    return make_command(OP_RESULT_WRITE, 1'b0, 4'($urandom), 2'($urandom), index, {$urandom, value});
  endfunction

  function automatic bit [95:0] raw_result_command(input bit [11:0] index, input bit [38:0] word);
    return make_command(OP_RESULT_WRITE, 1'b1, 4'($urandom), 2'($urandom), index, {25'($urandom), word});
  endfunction

  function automatic bit [95:0] root_command(input bit [1:0] map, input bit valid, input bit [7:0] address);
    return make_command(OP_ROOT_COMMIT, 1'($urandom), 4'($urandom), map, 12'($urandom),
                        {55'({$urandom, $urandom}), valid, address});
  endfunction

  // Random bits with roughly the given density, from whole random words
  function automatic bit [15:0] random_bits16(input int percent);
    bit [15:0] first;
    bit [15:0] second;
    bit [15:0] third;
    first = 16'($urandom);
    second = 16'($urandom);
    third = 16'($urandom);
    if (percent <= 25) begin
      return first & second;
    end
    if (percent <= 40) begin
      return (first & second) | (second & third & ~first);
    end
    if (percent <= 50) begin
      return first;
    end
    if (percent <= 70) begin
      return first | (second & third);
    end
    return first | second | third;
  endfunction

  function automatic bit [7:0] window_address(input int level, input int offset);
    return 8'(node_window[level] + offset);
  endfunction

  function automatic bit [11:0] window_result(input int offset);
    return 12'(result_window + offset);
  endfunction

  function automatic bit [56:0] random_node(input int level);
    int density;
    bit [7:0] child_base;
    density = ($urandom_range(2, 0) == 0) ? 25 : (($urandom_range(1, 0) == 0) ? 60 : 90);
    child_base = (level < LEVELS - 1) ? window_address(level + 1, $urandom_range(CHILD_SPREAD, 0)) : 8'($urandom);
    return make_node(15'(random_bits16(30)), random_bits16(density), child_base,
                     window_result($urandom_range(RESULT_SPREAD, 0)), $urandom_range(7, 0) == 0);
  endfunction

  function automatic bit [63:0] flip_one(input bit [63:0] word, input int low, input int high);
    int position;
    position = $urandom_range(high, low);
    word[position] = ~word[position];
    return word;
  endfunction

  function automatic bit [63:0] flip_bits(input bit [63:0] word, input int width, input int flips);
    int first;
    int second;
    first = $urandom_range(width - 1, 0);
    word[first] = ~word[first];
    if (flips > 1) begin
      do begin
        second = $urandom_range(width - 1, 0);
      end while (second == first);
      word[second] = ~word[second];
    end
    return word;
  endfunction

  function automatic bit [95:0] random_command(input bit allow_errors);
    int choice;
    int level;
    bit [7:0] address;
    bit [11:0] index;
    bit [63:0] word;
    choice = $urandom_range(99, 0);
    level = $urandom_range(LEVELS - 1, 0);
    address = window_address(level, $urandom_range(NODE_WINDOW - 1, 0));
    index = window_result($urandom_range(RESULT_WINDOW - 1, 0));
    if (choice < 72 && allow_errors && $urandom_range(99, 0) < 4) begin
      word = flip_bits(model.node_encode(random_node(level)), 64, $urandom_range(2, 1));
      return raw_node_command(level, address, word);
    end
    if (choice < 55) begin
      return node_command(1'b0, level, address, random_node(level));
    end
    if (choice < 72) begin
      return node_command(1'b1, level, address, random_node(level));
    end
    if (choice < 80) begin
      return root_command(2'($urandom), $urandom_range(9, 0) != 0, window_address(0, $urandom_range(NODE_WINDOW - 1, 0)));
    end
    if (allow_errors && $urandom_range(99, 0) < 4) begin
      word = flip_bits({25'd0, model.result_encode($urandom)}, 39, $urandom_range(2, 1));
      return raw_result_command(index, word[38:0]);
    end
    return result_command(index, $urandom);
  endfunction

  // A key that follows set external bits, as the next lookup would see the map
  function automatic bit [63:0] steer_key(input bit [1:0] map);
    bit [63:0] key;
    bit [56:0] data;
    bit [15:0] external;
    bit [7:0] address;
    bit [3:0] nibble;
    int candidates [$];
    key = random64();
    if (!model.root_valid[map]) begin
      return key;
    end
    address = model.root_address[map];
    for (int level = 0; level < LEVELS; level++) begin
      if (!model.current_node(level, address, data)) begin
        break;
      end
      external = data[30:15];
      candidates.delete();
      for (int n = 0; n < 16; n++) begin
        if (external[n]) begin
          candidates.push_back(n);
        end
      end
      nibble = 4'($urandom);
      if (candidates.size() > 0 && $urandom_range(99, 0) < 90) begin
        nibble = 4'(candidates[$urandom_range(candidates.size() - 1, 0)]);
      end
      key[63 - 4 * level -: 4] = nibble;
      if (!external[nibble] || level == LEVELS - 1) begin
        break;
      end
      address = 8'(int'(data[38:31]) + $countones(external & 16'((1 << nibble) - 1)));
    end
    return key;
  endfunction

  // ================================================================
  // TEST SEQUENCES
  // ================================================================

  // The timed sequences are methods, which Verilator compiles once instead of inlining at each call
  class bench_sequences;

    // ================================================================
    // WAITS AND ACCESSES
    // ================================================================

    task wait_core(input int cycles);
      repeat (cycles) @(core_ticked);
    endtask

    task wait_ring(input int cycles);
      repeat (cycles) @(ring_ticked);
    endtask

    task wait_commands_issued();
      while (command_queue.size() > 0 || command_presented || model.command_full || model.queue.size() > 0) begin
        @(core_ticked);
      end
    endtask

    task wait_lookups_accepted();
      while (lookup_queue.size() > 0 || lookup_presented) begin
        @(core_ticked);
      end
    endtask

    task wait_core_idle();
      while (lookup_queue.size() > 0 || lookup_presented || command_queue.size() > 0 || command_presented
             || !model.core_idle()) begin
        @(core_ticked);
      end
    endtask

    task settle();
      wait_core_idle();
      wait_core(settle_cycles);
    endtask

    task push_lookup(input bit [63:0] key, input bit [1:0] map, output bit [15:0] tag);
      lookup_request_t request;
      request.key = key;
      request.map = map;
      request.tag = next_tag;
      tag = next_tag;
      next_tag++;
      lookup_queue.push_back(request);
    endtask

    task expect_lookup(input bit [63:0] key, input bit [1:0] map, input expectation_t expected);
      bit [15:0] tag;
      push_lookup(key, map, tag);
      expectations[int'(tag)] = expected;
    endtask

    task ring_send(input bit [1:0] op, input bit [3:0] hop, input bit [7:0] addr, input bit [31:0] data,
                             input bit owned);
      ring_request_t request;
      request.flit.valid = 1'b1;
      request.flit.op = op;
      request.flit.hop = hop;
      request.flit.addr = addr;
      request.flit.data = data;
      request.owned = owned;
      ring_queue.push_back(request);
    endtask

    task ring_collect(output ring_response_t response);
      while (ring_responses.size() == 0) begin
        @(ring_ticked);
      end
      response = ring_responses.pop_front();
    endtask

    task ring_read(input bit [7:0] addr, output bit [31:0] value);
      ring_response_t response;
      ring_send(RING_READ, 4'd0, addr, $urandom, 1'b1);
      ring_collect(response);
      if (response.op != RING_READ_RESPONSE || response.addr != addr) begin
        fail($sformatf("read of %02h answered with op %0d addr %02h", addr, response.op, response.addr));
      end
      value = response.data;
    endtask

    task ring_write(input bit [7:0] addr, input bit [31:0] value);
      ring_response_t response;
      ring_send(RING_WRITE, 4'd0, addr, value, 1'b1);
      ring_collect(response);
      if (response.op != RING_WRITE_RESPONSE || response.addr != addr || response.data != value) begin
        fail($sformatf("write of %02h answered with op %0d addr %02h data %h", addr, response.op, response.addr,
                       response.data));
      end
    endtask

    task clear_ring_state();
      ring_write(REG_STATUS, 32'h1F);
      for (int address = REG_LOOKUPS; address <= REG_RESULT_FAILED; address++) begin
        ring_write(8'(address), $urandom);
      end
    endtask

    task read_counters(output bit [31:0] counters [EVENT_KINDS]);
      ring_response_t response;
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        ring_send(RING_READ, 4'd0, 8'(REG_LOOKUPS + kind), $urandom, 1'b1);
      end
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        ring_collect(response);
        if (response.op != RING_READ_RESPONSE || response.addr != 8'(REG_LOOKUPS + kind)) begin
          fail($sformatf("counter read answered with op %0d addr %02h", response.op, response.addr));
        end
        counters[kind] = response.data;
      end
    endtask

    task core_reset_pulse(input int cycles);
      @(core_ticked);
      core_pin = 1'b0;
      wait_core(cycles);
      core_pin = 1'b1;
    endtask

    task ring_reset_pulse(input int cycles);
      @(ring_ticked);
      ring_pin = 1'b0;
      wait_ring(cycles);
      ring_pin = 1'b1;
    endtask

    task wait_core_reset_entry();
      while (!model.core_in_reset) begin
        @(core_ticked);
      end
    endtask

    task wait_ring_reset_entry();
      while (!model.ring_in_reset) begin
        @(ring_ticked);
      end
    endtask

    task wait_out_of_reset();
      while (!model.core_defined || model.core_in_reset || !model.ring_defined || model.ring_in_reset) begin
        @(core_ticked);
      end
    endtask

    task start_up();
      phase = "power-up reset";
      wait_core(core_reset_cycles + 10);
      core_pin = 1'b1;
      ring_pin = 1'b1;
      wait_out_of_reset();
    endtask


    task choose_windows(input bit straddle);
      for (int level = 0; level < LEVELS; level++) begin
        node_window[level] = straddle ? 224 : $urandom_range(255, 0);
      end
      result_window = straddle ? 3700 : $urandom_range(4095, 0);
    endtask

    // Every node and result that a walk can reach, and a root for each map
    task init_map();
      phase = "map initialization";
      for (int entry = 0; entry < LEVELS * NODE_WINDOW; entry++) begin
        command_queue.push_back(node_command(1'b0, entry / NODE_WINDOW,
                                             window_address(entry / NODE_WINDOW, entry % NODE_WINDOW),
                                             random_node(entry / NODE_WINDOW)));
      end
      for (int offset = 0; offset < RESULT_WINDOW; offset++) begin
        command_queue.push_back(result_command(window_result(offset), $urandom));
      end
      for (int map = 0; map < 4; map++) begin
        command_queue.push_back(root_command(2'(map), 1'b1, window_address(0, $urandom_range(NODE_WINDOW - 1, 0))));
      end
      wait_commands_issued();
    endtask

    // A path of nodes for one key, ending at end_level with a match of end_length (-1: none there)
    task build_path(input bit [1:0] map, input int end_level, input int end_length, input bit full,
                              input bit child_wrap, input bit result_wrap, input int result_base_choice,
                              input bit only_root_match, output path_t path);
      bit [14:0] internal;
      bit [15:0] external;
      bit [7:0] child_base;
      bit [11:0] result_base;
      bit [3:0] nibble;
      bit [7:0] address;
      int match_bit;
      int lengths [$];
      path.key = random64();
      path.map = map;
      path.end_level = end_level;
      path.expected.hit = 1'b0;
      path.expected.length = '0;
      path.expected.error = 1'b0;
      path.expected.check_value = 1'b1;
      address = window_address(0, $urandom_range(NODE_WINDOW - 1, 0));
      for (int attempt = 0; attempt < 100 && reserved_node.exists(int'(address)); attempt++) begin
        address = window_address(0, $urandom_range(NODE_WINDOW - 1, 0));
      end

      for (int level = 0; level <= end_level; level++) begin
        nibble = path.key[63 - 4 * level -: 4];
        if (child_wrap && level < end_level && nibble == 4'd0) begin
          nibble = 4'($urandom_range(15, 1));
          path.key[63 - 4 * level -: 4] = nibble;
        end
        internal = 15'(random_bits16(30));
        for (int length = 0; length < 4; length++) begin
          internal[internal_bit(length, nibble)] = 1'b0;
        end
        lengths.delete();
        if (level == end_level) begin
          if (end_length >= 0) begin
            lengths.push_back(end_length);
          end
          for (int length = 0; length < end_length; length++) begin
            if ($urandom_range(1, 0) == 1) begin
              lengths.push_back(length);
            end
          end
        end else if (only_root_match) begin
          if (level == 0) begin
            lengths.push_back(0);
          end
        end else begin
          for (int length = 0; length < 4; length++) begin
            if ($urandom_range(2, 0) == 0) begin
              lengths.push_back(length);
            end
          end
        end
        foreach (lengths[i]) begin
          internal[internal_bit(lengths[i], nibble)] = 1'b1;
        end
        if (result_wrap) begin
          internal[0] = 1'b1;
          if (level == end_level && end_length < 0 && !full) begin
            for (int length = 0; length < 4; length++) begin
              internal[internal_bit(length, nibble)] = 1'b0;
            end
          end
        end

        external = random_bits16(50);
        if (level < end_level) begin
          external[nibble] = 1'b1;
          if (child_wrap && (external & 16'((1 << nibble) - 1)) == 16'd0) begin
            external[0] = 1'b1;
          end
        end else if (level < LEVELS - 1) begin
          external[nibble] = 1'b0;
        end else begin
          external[nibble] = full;
        end

        // Child and result bases that keep clear of the nodes and results of other paths
        child_base = window_address(level < LEVELS - 1 ? level + 1 : level, $urandom_range(CHILD_SPREAD, 0));
        for (int attempt = 0; attempt < 100 && level < end_level
             && reserved_node.exists((level + 1) * 256
                                     + (int'(child_base) + $countones(external & 16'((1 << nibble) - 1))) % 256);
             attempt++) begin
          child_base = window_address(level + 1, $urandom_range(CHILD_SPREAD, 0));
        end
        if (child_wrap && level < end_level) begin
          child_base = 8'hFF;
        end
        for (int attempt = 0; attempt < 100; attempt++) begin
          result_base = (result_base_choice >= 0) ? 12'(result_base_choice + attempt)
                                                  : window_result($urandom_range(RESULT_SPREAD, 0));
          if (result_wrap && level == end_level) begin
            result_base = 12'hFFF;
          end
          match_bit = -1;
          for (int length = 3; length >= 0 && match_bit < 0; length--) begin
            if (internal[internal_bit(length, nibble)]) begin
              match_bit = internal_bit(length, nibble);
            end
          end
          if (match_bit < 0 || !reserved_result.exists((int'(result_base)
                                                         + $countones(internal & 15'((1 << match_bit) - 1))) % 4096)) begin
            break;
          end
        end
        reserved_node[level * 256 + int'(address)] = 1'b1;
        path.address[level] = address;
        path.node[level] = make_node(internal, external, child_base, result_base, $urandom_range(3, 0) == 0);
        command_queue.push_back(node_command($urandom_range(1, 0) == 1, level, address, path.node[level]));

        // The test's own account of the best match
        for (int length = 3; length >= 0; length--) begin
          match_bit = internal_bit(length, nibble);
          if (internal[match_bit]) begin
            path.expected.hit = 1'b1;
            path.expected.length = 7'(4 * level + length);
            path.result_index = 12'(int'(result_base) + $countones(internal & 15'((1 << match_bit) - 1)));
            break;
          end
        end
        if (level == LEVELS - 1 && full) begin
          path.expected.hit = 1'b1;
          path.expected.length = 7'(4 * LEVELS);
          path.result_index = 12'(int'(result_base) + $countones(internal) + $countones(external & 16'((1 << nibble) - 1)));
        end
        if (level < end_level) begin
          address = 8'(int'(child_base) + $countones(external & 16'((1 << nibble) - 1)));
        end
      end

      path.value = $urandom;
      path.expected.value = path.expected.hit ? path.value : 32'd0;
      if (path.expected.hit) begin
        reserved_result[int'(path.result_index)] = 1'b1;
        command_queue.push_back(result_command(path.result_index, path.value));
      end
      command_queue.push_back(root_command(map, 1'b1, path.address[0]));
      wait_commands_issued();
    endtask

    task lookup_path(input path_t path, input int count);
      for (int i = 0; i < count; i++) begin
        expect_lookup(path.key, path.map, path.expected);
      end
      wait_lookups_accepted();
    endtask
    // ================================================================
    // TEST: DIRECTED WALKS
    // ================================================================

    task test_directed();
      path_t path;
      expectation_t miss;
      choose_windows(1'b1);
      init_map();

      phase = "directed: every level and length";
      for (int level = 0; level < LEVELS; level++) begin
        for (int length = -1; length < 4; length++) begin
          reserved_node.delete();
          reserved_result.delete();
          build_path(2'((level + length + 1) % 4), level, length, 1'b0, level % 3 == 1, length == 2 && level % 4 == 1,
                     -1, 1'b0, path);
          lookup_path(path, 2);
        end
      end

      phase = "directed: full length";
      for (int map = 0; map < 4; map++) begin
        build_path(2'(map), LEVELS - 1, $urandom_range(3, 0) - 1, 1'b1, map == 1, map == 2, -1, 1'b0, path);
        lookup_path(path, 2);
      end

      phase = "directed: zero length";
      build_path(2'd3, 0, 0, 1'b0, 1'b0, 1'b0, -1, 1'b0, path);
      lookup_path(path, 2);
      build_path(2'd0, 9, -1, 1'b0, 1'b0, 1'b0, -1, 1'b1, path);
      lookup_path(path, 2);

      phase = "directed: wraps and both result banks";
      build_path(2'd1, 5, 3, 1'b0, 1'b1, 1'b1, -1, 1'b0, path);
      lookup_path(path, 2);
      build_path(2'd2, LEVELS - 1, -1, 1'b1, 1'b1, 1'b1, -1, 1'b0, path);
      lookup_path(path, 2);
      build_path(2'd3, 4, 1, 1'b0, 1'b0, 1'b0, 40, 1'b0, path);
      lookup_path(path, 2);
      build_path(2'd0, 6, 2, 1'b0, 1'b0, 1'b0, 3900, 1'b0, path);
      lookup_path(path, 2);

      phase = "directed: no match and invalid root";
      build_path(2'd1, 3, -1, 1'b0, 1'b0, 1'b0, -1, 1'b1, path);
      path.node[0][0] = 1'b0;
      command_queue.push_back(node_command(1'b0, 0, path.address[0], path.node[0]));
      wait_commands_issued();
      miss = '{hit: 1'b0, length: 7'd0, value: 32'd0, error: 1'b0, check_value: 1'b1};
      path.expected = miss;
      lookup_path(path, 2);
      command_queue.push_back(root_command(2'd1, 1'b0, path.address[0]));
      wait_commands_issued();
      for (int i = 0; i < 4; i++) begin
        expect_lookup(random64(), 2'd1, miss);
      end
      wait_lookups_accepted();
      command_queue.push_back(root_command(2'd1, 1'b1, window_address(0, 5)));
      wait_commands_issued();

      phase = "directed: steered lookups";
      background_lookups = 1'b1;
      background_lookup_percent = 100;
      wait_core(1500);
      background_lookups = 1'b0;
    endtask

    // ================================================================
    // TEST: RANDOM MAPS RACING FULL-RATE LOOKUPS
    // ================================================================

    task test_random();
      choose_windows(seed % 2 == 0);
      init_map();
      phase = "random: racing updates";
      background_lookups = 1'b1;
      background_lookup_percent = 100;
      background_commands = 1'b1;
      background_command_percent = 25;
      background_errors = 1'b1;
      background_ring = 1'b1;
      background_ring_writes = 1'b1;
      for (int stage = 0; stage < 6; stage++) begin
        lookup_gap_percent = (stage % 3 == 0) ? 0 : ((stage % 3 == 1) ? 30 : 70);
        command_gap_percent = (stage % 2 == 0) ? 0 : 40;
        wait_core(2000);
      end
      lookup_gap_percent = 0;
      command_gap_percent = 0;
      if (issue_phase_count[0] == 0 || issue_phase_count[1] == 0 || issue_phase_count[2] == 0) begin
        fail($sformatf("alternation cases not all reached: %0d after a lookup slot, %0d after an update slot, %0d waits",
                       issue_phase_count[0], issue_phase_count[1], issue_phase_count[2]));
      end
      if (queue_full_cycles == 0) begin
        fail("the command port never stalled");
      end
    endtask

    // ================================================================
    // TEST: ERROR INJECTION
    // ================================================================

    task expect_counters(input int lookups, input int node_corrected, input int node_failed,
                                   input int result_corrected, input int result_failed, input bit [4:0] status);
      bit [31:0] counters [EVENT_KINDS];
      bit [31:0] status_value;
      int expected [EVENT_KINDS];
      expected = '{lookups, node_corrected, node_failed, result_corrected, result_failed};
      settle();
      read_counters(counters);
      ring_read(REG_STATUS, status_value);
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        if (counters[kind] != 32'(expected[kind])) begin
          fail($sformatf("counter %02h reads %0d, test expects %0d", REG_LOOKUPS + kind, counters[kind], expected[kind]));
        end
      end
      if (status_value != {27'd0, status}) begin
        fail($sformatf("STATUS reads %02h, test expects %02h", status_value, status));
      end
      clear_ring_state();
    endtask

    // Three flips whose syndrome lies above the last position of a result word, or on a data position
    function automatic bit [38:0] triple_flip(input bit [38:0] word, input bit beyond);
      int bits [3];
      int syndrome;
      int position;
      do begin
        syndrome = 0;
        for (int i = 0; i < 3; i++) begin
          do begin
            bits[i] = $urandom_range(38, 0);
          end while ((i > 0 && bits[i] == bits[0]) || (i > 1 && bits[i] == bits[1]));
          if (bits[i] < 32) begin
            position = 0;
            for (int candidate = 1; candidate < 64; candidate++) begin
              if ((candidate & (candidate - 1)) != 0) begin
                if (position == bits[i]) begin
                  syndrome = syndrome ^ candidate;
                  break;
                end
                position++;
              end
            end
          end else if (bits[i] < 38) begin
            syndrome = syndrome ^ (1 << (bits[i] - 32));
          end
        end
      end while (beyond ? (syndrome <= 38) : (syndrome > 38 || syndrome == 0 || (syndrome & (syndrome - 1)) == 0));
      for (int i = 0; i < 3; i++) begin
        word[bits[i]] = ~word[bits[i]];
      end
      return word;
    endfunction

    // One failed lookup under back-to-back reads that alternate between STATUS and NODE_FAILED. The take that
    // delivers the event changes both, so once a read has seen it, no later read of the other register may miss it.
    // The reads start offset ring cycles late, because the takes can keep one phase to them from case to case.
    task same_take_case(input path_t path, input int delay, input int offset, input bit [4:0] status_set,
                        ref int first_seen [2]);
      ring_response_t response;
      bit [31:0] failed_before;
      bit status_read;
      bit moved;
      bit seen;
      int reads;
      reads = 48;
      settle();
      ring_write(REG_STATUS, 32'h1F);
      ring_read(REG_NODE_FAILED, failed_before);
      wait_ring(offset);
      for (int i = 0; i < reads; i++) begin
        ring_send(RING_READ, 4'd0, (i % 2 == 0) ? REG_STATUS : REG_NODE_FAILED, $urandom, 1'b1);
      end
      wait_core(delay);
      expect_lookup(path.key, path.map, '{hit: 1'b0, length: 7'd0, value: 32'd0, error: 1'b1, check_value: 1'b1});
      wait_lookups_accepted();
      seen = 1'b0;
      for (int i = 0; i < reads; i++) begin
        ring_collect(response);
        status_read = i % 2 == 0;
        if (status_read) begin
          moved = response.data == {27'd0, status_set};
          if (!moved && response.data != 32'd0) begin
            fail($sformatf("STATUS reads %02h after one failed lookup, expected 00 or %02h", response.data,
                           status_set));
          end
        end else begin
          moved = response.data == failed_before + 32'd1;
          if (!moved && response.data != failed_before) begin
            fail($sformatf("NODE_FAILED reads %0d after one failed lookup from %0d", response.data, failed_before));
          end
        end
        if (moved && !seen) begin
          seen = 1'b1;
          first_seen[status_read]++;
          if (i == 0) begin
            fail("the failed lookup was counted before the first read");
          end
        end else if (!moved && seen) begin
          if (status_read) begin
            fail($sformatf("STATUS read %0d misses the event that an earlier read of NODE_FAILED showed", i));
          end else begin
            fail($sformatf("NODE_FAILED read %0d misses the event that an earlier read of STATUS showed", i));
          end
        end
      end
      if (!seen) begin
        fail($sformatf("the failed lookup reached neither register in %0d reads", reads));
      end
    endtask

    // Failed lookups at each level, stepped over the core cycles of a transfer
    task same_take_sweep(input path_t path, input int levels [3], input bit [4:0] status_set);
      int first_seen [2];
      bit [63:0] word;
      first_seen = '{0, 0};
      for (int i = 0; i < 3; i++) begin
        phase = $sformatf("errors: NODE_FAILED and STATUS at one take, level %0d", levels[i]);
        word = flip_bits(model.node_encode(path.node[levels[i]]), 64, 2);
        command_queue.push_back(raw_node_command(levels[i], path.address[levels[i]], word));
        wait_commands_issued();
        for (int trial = 0; trial < 8; trial++) begin
          same_take_case(path, 2 * trial + i, trial % 2, status_set, first_seen);
        end
        command_queue.push_back(node_command(1'b0, levels[i], path.address[levels[i]], path.node[levels[i]]));
        wait_commands_issued();
      end
      $display("NOTE same take: %0d events seen first in NODE_FAILED, %0d in STATUS", first_seen[0], first_seen[1]);
      if (first_seen[0] == 0 || first_seen[1] == 0) begin
        fail("the reads did not see the event first in each register");
      end
      expect_counters(24, 0, 24, 0, 0, status_set);
    endtask

    task test_errors();
      path_t paths [2];
      bit [63:0] word;
      bit [38:0] result_word;
      expectation_t failed;
      int levels [3] = '{0, 7, LEVELS - 1};
      choose_windows(1'b1);
      init_map();
      build_path(2'd0, LEVELS - 1, 2, 1'b1, 1'b0, 1'b0, 3800, 1'b0, paths[0]);
      build_path(2'd1, 8, 3, 1'b0, 1'b0, 1'b0, 60, 1'b0, paths[1]);
      failed = '{hit: 1'b0, length: 7'd0, value: 32'd0, error: 1'b1, check_value: 1'b1};
      clear_ring_state();

      phase = "errors: intact walks";
      lookup_path(paths[0], 3);
      lookup_path(paths[1], 3);
      expect_counters(6, 0, 0, 0, 0, 5'b0);

      for (int i = 0; i < $size(levels); i++) begin
        for (int kind = 0; kind < 5; kind++) begin
          phase = $sformatf("errors: node level %0d case %0d", levels[i], kind);
          word = model.node_encode(paths[0].node[levels[i]]);
          case (kind)
            0: word = flip_one(word, 0, 56);
            1: word = flip_one(word, 57, 62);
            2: word[63] ^= 1'b1;
            3: word = flip_bits(word, 64, 2);
            default: begin
              word[57 + 1] ^= 1'b1;
              word[57 + 4] ^= 1'b1;
            end
          endcase
          command_queue.push_back(raw_node_command(levels[i], paths[0].address[levels[i]], word));
          wait_commands_issued();
          if (kind < 3) begin
            lookup_path(paths[0], 4);
            expect_counters(4, 4, 0, 0, 0, 5'b00001);
          end else begin
            for (int j = 0; j < 4; j++) begin
              expect_lookup(paths[0].key, paths[0].map, failed);
            end
            wait_lookups_accepted();
            expect_counters(4, 0, 4, 0, 0, 5'b00010);
          end
          command_queue.push_back(node_command(1'b0, levels[i], paths[0].address[levels[i]], paths[0].node[levels[i]]));
          wait_commands_issued();
        end
      end

      for (int p = 0; p < $size(paths); p++) begin
        for (int kind = 0; kind < 6; kind++) begin
          phase = $sformatf("errors: result bank %0d case %0d", paths[p].result_index[11], kind);
          result_word = model.result_encode(paths[p].value);
          case (kind)
            0: result_word = flip_one(result_word, 0, 31);
            1: result_word = flip_one(result_word, 32, 37);
            2: result_word[38] ^= 1'b1;
            3: begin
              word = flip_bits({25'd0, result_word}, 39, 2);
              result_word = word[38:0];
            end
            4: result_word = triple_flip(result_word, 1'b1);
            default: result_word = triple_flip(result_word, 1'b0);
          endcase
          command_queue.push_back(raw_result_command(paths[p].result_index, result_word));
          wait_commands_issued();
          if (kind < 3) begin
            lookup_path(paths[p], 4);
            expect_counters(4, 0, 0, 4, 0, 5'b00100);
          end else if (kind < 5) begin
            for (int j = 0; j < 4; j++) begin
              expect_lookup(paths[p].key, paths[p].map, failed);
            end
            wait_lookups_accepted();
            expect_counters(4, 0, 0, 0, 4, 5'b01000);
          end else begin
            for (int j = 0; j < 4; j++) begin
              expect_lookup(paths[p].key, paths[p].map,
                            '{hit: 1'b1, length: paths[p].expected.length, value: 32'd0, error: 1'b0, check_value: 1'b0});
            end
            wait_lookups_accepted();
            expect_counters(4, 0, 0, 4, 0, 5'b00100);
          end
          command_queue.push_back(result_command(paths[p].result_index, paths[p].value));
          wait_commands_issued();
        end
      end

      phase = "errors: intact again";
      lookup_path(paths[0], 2);
      lookup_path(paths[1], 2);
      expect_counters(4, 0, 0, 0, 0, 5'b0);

      same_take_sweep(paths[0], levels, 5'b00010);

      node_error_sweep();
      result_error_sweep(paths[0]);
      result_error_sweep(paths[1]);
    endtask

    // ================================================================
    // TEST: AN ERROR IN EVERY BIT
    // ================================================================

    bit [7:0] sweep_address [LEVELS];
    bit [56:0] sweep_node [LEVELS];
    bit [31:0] sweep_value [LEVELS + 1];   // by ending level, then the full-length prefix

    // Word bit at a result code position, with position 0 for the overall parity
    function automatic int result_bit_at(input int position);
      if (position == 0) begin
        return 38;
      end
      if ((position & (position - 1)) == 0) begin
        return 32 + $clog2(position);
      end
      return model.data_index_at_position[position];
    endfunction

    // Key that passes levels 0 to level - 1 with nibble 15 and ends at level with nibble 14;
    // level LEVELS gives the full-length prefix
    function automatic bit [63:0] sweep_key(input int level);
      bit [63:0] key;
      key = random64();
      for (int pass = 0; pass < level; pass++) begin
        key[63 - 4 * pass -: 4] = 4'hF;
      end
      if (level < LEVELS) begin
        key[63 - 4 * level -: 4] = 4'hE;
      end
      return key;
    endfunction

    function automatic expectation_t sweep_expected(input int level);
      expectation_t expected;
      expected.hit = 1'b1;
      expected.length = (level < LEVELS) ? 7'(4 * level + 3) : 7'(4 * LEVELS);
      expected.value = sweep_value[level];
      expected.error = 1'b0;
      expected.check_value = 1'b1;
      return expected;
    endfunction

    // Every node of the sweep path has internal bits 0 and 14 and external bit 15 set and external
    // bit 14 clear. A key that ends at a level then counts internal bits 0 to 13 and uses the whole
    // result base, and a key that passes it uses every external bit and the whole child base. The
    // addresses one and each power of two away from a path node hold empty nodes, so a wrong child
    // address ends the walk one level early.
    task build_sweep_path();
      bit [14:0] internal;
      bit [15:0] external;
      bit [7:0] child_base;
      bit [11:0] result_base;
      bit [11:0] index;
      bit [11:0] full_index;
      bit clear;

      // Path and neighbour addresses clear of the other paths
      for (int level = 0; level < LEVELS; level++) begin
        do begin
          sweep_address[level] = 8'($urandom);
          clear = !reserved_node.exists(level * 256 + int'(sweep_address[level]));
          for (int k = 0; k < 8 && level > 0; k++) begin
            clear = clear && !reserved_node.exists(level * 256 + int'(8'(sweep_address[level] + 8'(1 << k))))
                    && !reserved_node.exists(level * 256 + int'(8'(sweep_address[level] - 8'(1 << k))));
          end
        end while (!clear);
        reserved_node[level * 256 + int'(sweep_address[level])] = 1'b1;
        for (int k = 0; k < 8 && level > 0; k++) begin
          reserved_node[level * 256 + int'(8'(sweep_address[level] + 8'(1 << k)))] = 1'b1;
          reserved_node[level * 256 + int'(8'(sweep_address[level] - 8'(1 << k)))] = 1'b1;
          command_queue.push_back(node_command(1'b0, level, 8'(sweep_address[level] + 8'(1 << k)),
                                               make_node('0, '0, '0, '0, 1'($urandom))));
          command_queue.push_back(node_command(1'b0, level, 8'(sweep_address[level] - 8'(1 << k)),
                                               make_node('0, '0, '0, '0, 1'($urandom))));
        end
      end

      // Path nodes and their results
      for (int level = 0; level < LEVELS; level++) begin
        internal = 15'(random_bits16(30));
        internal[0] = 1'b1;
        internal[14] = 1'b1;
        external = random_bits16(50);
        external[14] = 1'b0;
        external[15] = 1'b1;
        child_base = 8'($urandom);
        if (level < LEVELS - 1) begin
          child_base = 8'(int'(sweep_address[level + 1]) - $countones(external[14:0]));
        end
        do begin
          result_base = window_result($urandom_range(RESULT_SPREAD, 0));
          index = 12'(int'(result_base) + $countones(internal[13:0]));
          full_index = 12'(int'(result_base) + $countones(internal) + $countones(external[14:0]));
        end while (reserved_result.exists(int'(index))
                   || (level == LEVELS - 1 && reserved_result.exists(int'(full_index))));
        reserved_result[int'(index)] = 1'b1;
        sweep_value[level] = $urandom;
        command_queue.push_back(result_command(index, sweep_value[level]));
        if (level == LEVELS - 1) begin
          reserved_result[int'(full_index)] = 1'b1;
          sweep_value[LEVELS] = $urandom;
          command_queue.push_back(result_command(full_index, sweep_value[LEVELS]));
        end
        sweep_node[level] = make_node(internal, external, child_base, result_base, $urandom_range(3, 0) == 0);
        command_queue.push_back(node_command($urandom_range(1, 0) == 1, level, sweep_address[level],
                                             sweep_node[level]));
      end
      command_queue.push_back(root_command(SWEEP_MAP, 1'b1, sweep_address[0]));
      wait_commands_issued();
    endtask

    task plant_node(input int level, input bit [63:0] word, input int first_key, input int keys,
                    input bit failed);
      expectation_t expected;
      command_queue.push_back(raw_node_command(level, sweep_address[level], word));
      wait_commands_issued();
      for (int key = first_key; key < first_key + keys; key++) begin
        expected = sweep_expected(key);
        if (failed) begin
          expected = '{hit: 1'b0, length: 7'd0, value: 32'd0, error: 1'b1, check_value: 1'b1};
        end
        expect_lookup(sweep_key(key), SWEEP_MAP, expected);
      end
      wait_lookups_accepted();
    endtask

    // A single error in each of the 64 bits of the path node at every level, then a double error
    // of each nonzero syndrome
    task node_error_sweep();
      bit [63:0] clean;
      bit [63:0] word;
      build_sweep_path();
      phase = "errors: sweep path intact";
      for (int level = 0; level <= LEVELS; level++) begin
        expect_lookup(sweep_key(level), SWEEP_MAP, sweep_expected(level));
      end
      wait_lookups_accepted();

      for (int level = 0; level < LEVELS; level++) begin
        phase = $sformatf("errors: every bit of the node at level %0d", level);
        clean = model.node_encode(sweep_node[level]);
        for (int flipped = 0; flipped < 64; flipped++) begin
          word = clean;
          word[flipped] = ~word[flipped];
          plant_node(level, word, level, 2, 1'b0);
        end

        // Pairing with the overall parity bit leaves the syndrome of the other bit's position
        for (int flipped = 0; flipped < 63; flipped++) begin
          word = clean;
          word[flipped] = ~word[flipped];
          word[63] = ~word[63];
          plant_node(level, word, level + flipped % 2, 1, 1'b1);
        end
        command_queue.push_back(node_command(1'b0, level, sweep_address[level], sweep_node[level]));
      end
      wait_commands_issued();
      expect_counters(LEVELS + 1 + LEVELS * (2 * 64 + 63), LEVELS * 2 * 64, LEVELS * 63, 0, 0, 5'b00011);
    endtask

    task plant_result(input path_t path, input bit [38:0] word, input expectation_t expected);
      command_queue.push_back(raw_result_command(path.result_index, word));
      wait_commands_issued();
      expect_lookup(path.key, path.map, expected);
      wait_lookups_accepted();
    endtask

    // Single errors in each of the 39 bits of a result word, double errors of every nonzero syndrome
    // and triple errors of every syndrome above the last position
    task result_error_sweep(input path_t path);
      bit [38:0] clean;
      bit [38:0] word;
      int other;
      bit found;
      expectation_t failed;
      failed = '{hit: 1'b0, length: 7'd0, value: 32'd0, error: 1'b1, check_value: 1'b1};
      phase = $sformatf("errors: every bit of a result word in bank %0d", path.result_index[11]);
      clean = model.result_encode(path.value);

      for (int flipped = 0; flipped < 39; flipped++) begin
        word = clean;
        word[flipped] = ~word[flipped];
        plant_result(path, word, path.expected);
      end

      for (int syndrome = 1; syndrome < 64; syndrome++) begin
        found = 1'b0;
        for (int first = 0; first < 39 && !found; first++) begin
          other = first ^ syndrome;
          if (other > first && other < 39) begin
            found = 1'b1;
            word = clean;
            word[result_bit_at(first)] = ~word[result_bit_at(first)];
            word[result_bit_at(other)] = ~word[result_bit_at(other)];
            plant_result(path, word, failed);
          end
        end
      end

      for (int syndrome = 39; syndrome < 64; syndrome++) begin
        found = 1'b0;
        for (int first = 1; first < 39 && !found; first++) begin
          for (int second = first + 1; second < 39 && !found; second++) begin
            other = first ^ second ^ syndrome;
            if (other > second && other < 39) begin
              found = 1'b1;
              word = clean;
              word[result_bit_at(first)] = ~word[result_bit_at(first)];
              word[result_bit_at(second)] = ~word[result_bit_at(second)];
              word[result_bit_at(other)] = ~word[result_bit_at(other)];
              plant_result(path, word, failed);
            end
          end
        end
      end

      command_queue.push_back(result_command(path.result_index, path.value));
      wait_commands_issued();
      expect_counters(39 + 63 + 25, 0, 0, 39, 63 + 25, 5'b01100);
    endtask

    // ================================================================
    // TEST: ORDERING CASES
    // ================================================================

    // A path whose lookups count a lookup, a corrected node and a corrected result each
    task build_counting_path(input bit [1:0] map, output path_t path);
      bit [63:0] word;
      bit [38:0] result_word;
      build_path(map, 4, 1, 1'b0, 1'b0, 1'b0, -1, 1'b0, path);
      word = model.node_encode(path.node[2]);
      word = flip_one(word, 0, 56);
      command_queue.push_back(raw_node_command(2, path.address[2], word));
      result_word = model.result_encode(path.value);
      result_word = flip_one(result_word, 0, 31);
      command_queue.push_back(raw_result_command(path.result_index, result_word));
      wait_commands_issued();
    endtask

    task stream_key(input bit [63:0] key, input bit [1:0] map, input int percent);
      background_fixed_key = 1'b1;
      background_key = key;
      background_map = map;
      background_lookups = 1'b1;
      background_lookup_percent = percent;
    endtask

    task stop_stream();
      background_lookups = 1'b0;
      background_fixed_key = 1'b0;
      wait_lookups_accepted();
    endtask

    task test_commits();
      path_t path;
      path_t other;
      path_t full_path;
      bit [56:0] first_variant;
      bit [56:0] last_variant;
      int settle_before;
      int settle_after;
      bit [56:0] changed;
      bit [11:0] new_index;
      int stalls_before;
      choose_windows(1'b0);
      init_map();

      phase = "commits: node commit in each alternation phase";
      build_path(2'd0, 3, 2, 1'b0, 1'b0, 1'b0, -1, 1'b0, path);
      new_index = window_result(RESULT_SPREAD + 20);
      changed = path.node[3];
      changed[50:39] = 12'(new_index - (path.result_index - path.node[3][50:39]));
      command_queue.push_back(result_command(new_index, $urandom));
      wait_commands_issued();
      for (int round = 0; round < 3; round++) begin
        stream_key(path.key, 2'd0, round == 0 ? 100 : (round == 1 ? 50 : 20));
        for (int i = 0; i < 12; i++) begin
          wait_core($urandom_range(9, 3));
          command_queue.push_back(node_command(1'b1, 3, path.address[3], (i % 2 == 0) ? changed : path.node[3]));
          if (i % 3 == 2) begin
            command_queue.push_back(node_command(1'b1, 3, path.address[3], (i % 2 == 0) ? path.node[3] : changed));
          end
        end
        wait_commands_issued();
      end
      stop_stream();
      if (commits_in_phase[0] == 0 || commits_in_phase[1] == 0) begin
        fail($sformatf("node commits issued after a lookup slot %0d, after an update slot %0d", commits_in_phase[0],
                       commits_in_phase[1]));
      end

      phase = "commits: queue full";
      stream_key(path.key, 2'd0, 100);
      stalls_before = queue_full_cycles;
      for (int i = 0; i < 6; i++) begin
        command_queue.push_back(node_command(1'b1, 3, path.address[3], (i % 2 == 0) ? changed : path.node[3]));
      end
      wait_commands_issued();
      command_gap_percent = 0;
      for (int i = 0; i < 4; i++) begin
        command_queue.push_back(node_command(1'b0, 2, path.address[2], path.node[2]));
      end
      wait_commands_issued();
      stop_stream();
      if (queue_full_cycles == stalls_before) begin
        fail("up_ready never fell with the queue full");
      end

      phase = "commits: root commit against the next lookup";
      build_path(2'd2, 5, 0, 1'b0, 1'b0, 1'b0, -1, 1'b0, other);
      stream_key(path.key, 2'd1, 100);
      for (int i = 0; i < 10; i++) begin
        wait_core($urandom_range(8, 2));
        command_queue.push_back(root_command(2'd1, 1'b1, (i % 2 == 0) ? other.address[0] : path.address[0]));
        command_queue.push_back(root_command(2'd2, i % 3 != 0, other.address[0]));
      end
      wait_commands_issued();
      stop_stream();

      phase = "commits: result write against a lookup of it";
      command_queue.push_back(root_command(2'd0, 1'b1, path.address[0]));
      wait_commands_issued();
      stream_key(path.key, 2'd0, 100);
      for (int i = 0; i < 10; i++) begin
        wait_core($urandom_range(6, 1));
        command_queue.push_back(result_command(path.result_index, $urandom));
      end
      wait_commands_issued();
      stop_stream();

      phase = "commits: two updates to one node";
      stream_key(path.key, 2'd0, 70);
      for (int i = 0; i < 10; i++) begin
        wait_core($urandom_range(6, 1));
        command_queue.push_back(node_command(1'b0, 3, path.address[3], changed));
        command_queue.push_back(node_command(i % 2 == 1, 3, path.address[3], path.node[3]));
        command_queue.push_back(result_command(path.result_index, $urandom));
        command_queue.push_back(result_command(path.result_index, $urandom));
      end
      wait_commands_issued();
      stop_stream();

      for (int op = 1; op < 4; op++) begin
        if (lookup_before_issue[op] == 0 || lookup_after_issue[op] == 0) begin
          fail($sformatf("update op %0d never issued between two lookups (%0d before, %0d after)", op,
                         lookup_before_issue[op], lookup_after_issue[op]));
        end
      end

      phase = "commits: node writes at the first and last level";
      build_path(2'd3, LEVELS - 1, 0, 1'b1, 1'b0, 1'b0, -1, 1'b0, full_path);
      variant_node(full_path, 0, first_variant);
      variant_node(full_path, LEVELS - 1, last_variant);
      settle_before = lookup_before_issue[OP_NODE_WRITE];
      settle_after = lookup_after_issue[OP_NODE_WRITE];
      stream_key(full_path.key, 2'd3, 100);
      for (int i = 0; i < 16; i++) begin
        wait_core($urandom_range(7, 2));
        command_queue.push_back(node_command(1'b0, 0, full_path.address[0],
                                             (i % 4 == 0) ? first_variant : full_path.node[0]));
        command_queue.push_back(node_command(1'b0, LEVELS - 1, full_path.address[LEVELS - 1],
                                             (i % 4 == 2) ? last_variant : full_path.node[LEVELS - 1]));
      end
      wait_commands_issued();
      stop_stream();
      if (lookup_before_issue[OP_NODE_WRITE] - settle_before < 8 || lookup_after_issue[OP_NODE_WRITE] - settle_after < 8) begin
        fail("node writes at levels 0 and 15 were not issued between lookups");
      end

      phase = "commits: replaced node reused at once";
      reuse_replaced_node(full_path);

      phase = "commits: commits in flight and the epoch wrap";
      stream_key(path.key, 2'd0, 100);
      for (int i = 0; i < 300; i++) begin
        command_queue.push_back(($urandom_range(1, 0) == 1) ? node_command(1'b1, 3, path.address[3], path.node[3])
                                                           : root_command(2'd0, 1'b1, path.address[0]));
      end
      wait_commands_issued();
      stop_stream();
      settle();
      if (epoch_wraps == 0) begin
        fail("cp_epoch never went from 255 to 0");
      end
      if (completion_gaps_checked == 0) begin
        fail("no commit was issued right after a lookup");
      end
    endtask

    // Copy-on-write of a level-1 node, with the replaced node written again while the commit is in flight
    task reuse_replaced_node(input path_t path);
      bit [56:0] parent;
      bit [56:0] copy;
      bit [7:0] old_address;
      bit [7:0] new_address;
      bit [3:0] nibble;
      int below;
      old_address = path.address[1];
      nibble = path.key[63 -: 4];
      below = $countones(path.node[0][30:15] & 16'((1 << nibble) - 1));
      for (int round = 0; round < 4; round++) begin
        new_address = window_address(1, $urandom_range(CHILD_SPREAD, 15));
        while (reserved_node.exists(256 + int'(new_address))) begin
          new_address = window_address(1, $urandom_range(CHILD_SPREAD, 15));
        end
        copy = path.node[1];
        copy[14:0] = 15'($urandom);
        parent = path.node[0];
        parent[38:31] = 8'(int'(new_address) - below);
        stream_key(path.key, path.map, 100);
        wait_core(5);
        command_queue.push_back(node_command(1'b0, 1, new_address, copy));
        command_queue.push_back(node_command(1'b1, 0, path.address[0], parent));
        command_queue.push_back(node_command(1'b0, 1, old_address, random_node(1)));
        wait_commands_issued();
        wait_core(COMPLETION_DELAY + 2);
        command_queue.push_back(node_command(1'b0, 1, old_address, random_node(1)));
        wait_commands_issued();
        stop_stream();
        path.node[0] = parent;
        path.node[1] = copy;
        reserved_node.delete(256 + int'(old_address));
        reserved_node[256 + int'(new_address)] = 1'b1;
        old_address = new_address;
      end
    endtask

    // ================================================================
    // TEST: REGISTER RING
    // ================================================================

    task test_ring();
      path_t path;
      bit [31:0] value;
      bit [31:0] counters [EVENT_KINDS];
      ring_response_t responses [4];
      bit [31:0] chain [$];
      int same_edge_increments;
      int same_edge_sets;
      int clears_seen;
      int increases;
      bit [7:0] unlisted [6] = '{8'h09, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
      choose_windows(1'b0);
      init_map();
      build_counting_path(2'd0, path);

      phase = "ring: registers";
      ring_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %h", value));
      end
      ring_write(REG_ID, 32'h1234_5678);
      ring_write(REG_EPOCHS, 32'hFFFF_FFFF);
      for (int i = 0; i < 4; i++) begin
        ring_write(REG_SCRATCH, (i == 0) ? 32'hFFFF_FFFF : ((i == 1) ? 32'd0 : $urandom));
        ring_read(REG_SCRATCH, value);
      end
      for (int i = 0; i < $size(unlisted); i++) begin
        ring_write(unlisted[i], $urandom);
        ring_read(unlisted[i], value);
      end
      for (int address = 0; address < 10; address++) begin
        ring_read(8'(address), value);
      end

      phase = "ring: every hop";
      for (int hop = 0; hop < 16; hop++) begin
        for (int op = 0; op < 4; op++) begin
          ring_send(2'(op), 4'(hop), (op == 1) ? REG_SCRATCH : 8'($urandom_range(9, 0)), $urandom, 1'b0);
        end
      end
      wait_ring(80);
      background_ring = 1'b1;
      wait_ring(200);
      background_ring = 1'b0;
      wait_ring(4);

      phase = "ring: counters idle";
      clear_ring_state();
      read_counters(counters);
      ring_read(REG_STATUS, value);

      phase = "ring: reads during transfers";
      stream_key(path.key, 2'd0, 100);
      wait_core(60);
      for (int i = 0; i < 48; i++) begin
        ring_send(RING_READ, 4'd0, 8'(REG_LOOKUPS + (i % 3 == 0 ? 0 : (i % 3 == 1 ? 1 : 3))), 32'd0, 1'b1);
      end
      increases = 0;
      for (int i = 0; i < 48; i++) begin
        ring_collect(responses[0]);
        chain.push_back(responses[0].data);
      end
      stop_stream();
      settle();
      read_counters(counters);
      if (counters[EVENT_LOOKUP] != counters[EVENT_NODE_CORRECTED]
          || counters[EVENT_LOOKUP] != counters[EVENT_RESULT_CORRECTED] || counters[EVENT_LOOKUP] == 0) begin
        fail($sformatf("counters out of step: lookups %0d node corrected %0d result corrected %0d",
                       counters[EVENT_LOOKUP], counters[EVENT_NODE_CORRECTED], counters[EVENT_RESULT_CORRECTED]));
      end
      for (int i = 1; i < chain.size(); i++) begin
        if (chain[i] < chain[i - 1]) begin
          fail($sformatf("counters read back to back went from %0d to %0d", chain[i - 1], chain[i]));
        end
        if (chain[i] > chain[i - 1]) begin
          increases++;
        end
      end
      if (increases < 2) begin
        fail($sformatf("only %0d increments seen during back-to-back reads", increases));
      end

      phase = "ring: clear and W1C against increments";
      stream_key(path.key, 2'd0, 100);
      wait_core(60);
      same_edge_increments = 0;
      same_edge_sets = 0;
      clears_seen = 0;
      for (int trial = 0; trial < 80; trial++) begin
        ring_send(RING_READ, 4'd0, REG_NODE_CORRECTED, 32'd0, 1'b1);
        if (trial % 2 == 0) begin
          ring_send(RING_WRITE, 4'd0, REG_LOOKUPS, $urandom, 1'b1);
          ring_send(RING_READ, 4'd0, REG_LOOKUPS, 32'd0, 1'b1);
        end else begin
          ring_send(RING_WRITE, 4'd0, REG_STATUS, 32'h5, 1'b1);
          ring_send(RING_READ, 4'd0, REG_STATUS, 32'd0, 1'b1);
        end
        ring_send(RING_READ, 4'd0, REG_NODE_CORRECTED, 32'd0, 1'b1);
        for (int i = 0; i < 4; i++) begin
          ring_collect(responses[i]);
        end
        if (trial % 2 == 0) begin
          if (responses[2].data > responses[3].data - responses[0].data) begin
            fail($sformatf("LOOKUPS reads %0d right after its clear with %0d increments around it", responses[2].data,
                           responses[3].data - responses[0].data));
          end
          if (responses[2].data != 0) begin
            same_edge_increments++;
          end
        end else begin
          if (responses[2].data[0] != responses[2].data[2]) begin
            fail($sformatf("STATUS bits 0 and 2 differ (%02h) for events that come together", responses[2].data));
          end
          if (responses[2].data[0] && responses[3].data == responses[0].data) begin
            fail("STATUS bit 0 still set after its W1C with no event");
          end
          if (responses[2].data[0]) begin
            same_edge_sets++;
          end else begin
            clears_seen++;
          end
        end
        wait_ring($urandom_range(3, 0));
      end
      stop_stream();
      settle();
      if (same_edge_increments == 0 || same_edge_sets == 0 || clears_seen == 0) begin
        fail($sformatf("same-edge cases not reached: clear with increment %0d, W1C with event %0d, plain W1C %0d",
                       same_edge_increments, same_edge_sets, clears_seen));
      end

      phase = "ring: W1C then read";
      ring_send(RING_WRITE, 4'd0, REG_STATUS, 32'h1, 1'b1);
      ring_send(RING_READ, 4'd0, REG_STATUS, 32'd0, 1'b1);
      ring_send(RING_WRITE, 4'd0, REG_STATUS, 32'h4, 1'b1);
      ring_send(RING_WRITE, 4'd0, REG_STATUS, 32'h10, 1'b1);
      ring_send(RING_READ, 4'd0, REG_STATUS, 32'd0, 1'b1);
      for (int i = 0; i < 5; i++) begin
        ring_collect(responses[0]);
        if (i == 1 && responses[0].data[0]) begin
          fail("STATUS bit 0 set in the read right after its W1C");
        end
        if (i == 4 && responses[0].data != 32'd0) begin
          fail($sformatf("STATUS reads %02h after back-to-back W1C writes", responses[0].data));
        end
      end
    endtask

    // ================================================================
    // TESTS: RESETS
    // ================================================================

    task start_mid_traffic();
      background_lookups = 1'b1;
      background_lookup_percent = 90;
      background_commands = 1'b1;
      background_command_percent = 20;
      background_errors = 1'b1;
      background_ring = 1'b1;
      background_ring_writes = 1'b1;
    endtask

    task stop_mid_traffic();
      background_lookups = 1'b0;
      background_commands = 1'b0;
      background_ring = 1'b0;
      settle();
      for (int map = 0; map < 4; map++) begin
        command_queue.push_back(root_command(2'(map), 1'b1, window_address(0, $urandom_range(NODE_WINDOW - 1, 0))));
      end
      wait_commands_issued();
    endtask

    // Keep a lookup and a command ready for the first cycle after a core reset
    task queue_first_cycle_accesses(input path_t path);
      bit [15:0] tag;
      push_lookup(path.key, path.map, tag);
      command_queue.push_back(root_command(path.map, 1'b1, path.address[0]));
    endtask

    // Sweep a reset over the cycles around the transfer that carries a burst's events
    task reset_sweep(input bit core, input bit ring, input int steps, input int step_cycles);
      path_t path;
      bit [31:0] start_counts [EVENT_KINDS];
      bit [31:0] end_counts [EVENT_KINDS];
      bit [15:0] tag;
      int delivered;
      int whole;
      int partial;
      int extra;
      build_counting_path(2'd0, path);
      settle();
      read_counters(start_counts);
      whole = 0;
      partial = 0;
      for (int step = 0; step < steps; step++) begin
        phase = $sformatf("reset sweep core %0b ring %0b step %0d", core, ring, step);
        for (int i = 0; i < 3; i++) begin
          push_lookup(path.key, path.map, tag);
        end
        while (!result_seen.exists(int'(tag - 16'd2))) begin
          @(core_ticked);
        end
        wait_core(step * step_cycles);
        extra = core ? 1 : 0;
        fork
          if (core) begin
            core_reset_pulse(core_reset_cycles);
          end
          if (core) begin
            wait_core_reset_entry();
            queue_first_cycle_accesses(path);
          end
          if (ring) begin
            ring_reset_pulse(ring_reset_cycles);
          end
        join
        wait_out_of_reset();
        settle();
        read_counters(end_counts);
        if (ring) begin
          for (int kind = 0; kind < EVENT_KINDS; kind++) begin
            start_counts[kind] = 0;
          end
        end
        delivered = int'(end_counts[EVENT_NODE_CORRECTED] - start_counts[EVENT_NODE_CORRECTED]);
        if (int'(end_counts[EVENT_LOOKUP] - start_counts[EVENT_LOOKUP]) - extra != delivered
            || int'(end_counts[EVENT_RESULT_CORRECTED] - start_counts[EVENT_RESULT_CORRECTED]) != delivered
            || end_counts[EVENT_NODE_FAILED] != start_counts[EVENT_NODE_FAILED]
            || end_counts[EVENT_RESULT_FAILED] != start_counts[EVENT_RESULT_FAILED]) begin
          fail($sformatf("counters not a whole number of transfers: lookups +%0d node corrected +%0d result corrected +%0d",
                         end_counts[EVENT_LOOKUP] - start_counts[EVENT_LOOKUP], delivered,
                         end_counts[EVENT_RESULT_CORRECTED] - start_counts[EVENT_RESULT_CORRECTED]));
        end
        if (delivered > 3) begin
          fail($sformatf("%0d events counted for a burst of 3", delivered));
        end
        if (delivered == 3) begin
          whole++;
        end else begin
          partial++;
        end
        start_counts = end_counts;
      end
      $display("NOTE reset sweep core %0b ring %0b: %0d steps kept the whole burst, %0d lost part of it", core, ring,
               whole, partial);
      if (!(core && ring) && (whole == 0 || partial == 0)) begin
        fail("the reset sweep did not reach both outcomes");
      end
    endtask

    // A node that ends the walk at its level, or moves the full-length result by one entry
    task variant_node(input path_t path, input int level, output bit [56:0] data);
      bit [3:0] nibble;
      bit [11:0] index;
      data = path.node[level];
      nibble = path.key[63 - 4 * level -: 4];
      if (level == LEVELS - 1) begin
        data[50:39] = data[50:39] + 12'd1;
        index = path.result_index + 12'd1;
      end else begin
        data[15 + nibble] = 1'b0;
        data[internal_bit(3, nibble)] = 1'b1;
        index = 12'(int'(data[50:39]) + $countones(data[14:0] & 15'((1 << internal_bit(3, nibble)) - 1)));
      end
      command_queue.push_back(result_command(index, $urandom));
      wait_commands_issued();
    endtask

    // Assert the core reset at each cycle of a node write's pass down the pipeline
    task write_pass_sweep();
      path_t path;
      bit [56:0] variant;
      bit [56:0] data;
      bit [63:0] word;
      bit [15:0] tag;
      int levels [3] = '{LEVELS - 1, 7, 0};
      int kept;
      int dropped;
      build_path(2'd0, LEVELS - 1, 1, 1'b1, 1'b0, 1'b0, -1, 1'b0, path);
      for (int i = 0; i < $size(levels); i++) begin
        variant_node(path, levels[i], variant);

        // Let every write land first, because the resets below drop writes still in the pipeline
        wait_core_idle();
        kept = 0;
        dropped = 0;
        for (int offset = 0; offset < 3 * levels[i] + 8; offset++) begin
          phase = $sformatf("reset_core: write to level %0d, reset at offset %0d", levels[i], offset);
          word = model.node_bank[levels[i]][path.address[levels[i]]];
          data = (word == model.node_encode(variant)) ? path.node[levels[i]] : variant;
          command_queue.push_back(node_command(offset % 2 == 1, levels[i], path.address[levels[i]], data));
          wait_core(offset);
          core_reset_pulse(core_reset_cycles);
          wait_out_of_reset();
          if (model.node_bank[levels[i]][path.address[levels[i]]] == model.node_encode(data)) begin
            kept++;
          end else begin
            dropped++;
          end
          command_queue.push_back(root_command(path.map, 1'b1, path.address[0]));
          wait_commands_issued();
          push_lookup(path.key, path.map, tag);
          push_lookup(path.key, path.map, tag);
          wait_core_idle();
        end
        $display("NOTE write to level %0d: %0d resets kept it, %0d dropped it", levels[i], kept, dropped);
        if (kept == 0 || dropped == 0) begin
          fail($sformatf("the write sweep at level %0d did not reach both outcomes", levels[i]));
        end
      end
    endtask

    task test_reset_core();
      choose_windows(1'b0);
      init_map();
      phase = "reset_core: mid-traffic";
      start_mid_traffic();
      wait_core(1200);
      core_reset_pulse(core_reset_cycles);
      wait_core(700);
      core_reset_pulse(core_reset_cycles + $urandom_range(40, 1));
      wait_core(300);
      core_reset_pulse(core_reset_cycles);
      wait_core(500);

      // Long resets flush the pipeline
      core_reset_pulse(core_reset_cycles + EPOCH_FLUSH_CYCLES);
      wait_core(400);
      core_reset_pulse(core_reset_cycles + EPOCH_FLUSH_CYCLES + $urandom_range(30, 1));
      wait_core(300);
      stop_mid_traffic();
      if (first_cycle_lookups == 0 || first_cycle_commands == 0) begin
        fail("no access was accepted in the first cycle after a core reset");
      end
      if (long_resets_checked < 2) begin
        fail($sformatf("cp_epoch was checked after %0d long core resets, expected 2", long_resets_checked));
      end
      write_pass_sweep();
    endtask

    // Assert the ring reset at each ring cycle of a write flit's pass
    task scratch_pass_sweep();
      bit [31:0] value;
      for (int offset = 0; offset < 6; offset++) begin
        phase = $sformatf("reset_ring: SCRATCH write, reset at offset %0d", offset);
        ring_write(REG_SCRATCH, $urandom | 32'h1);
        ring_send(RING_WRITE, 4'd0, REG_SCRATCH, $urandom | 32'h1, 1'b0);
        wait_ring(offset);
        ring_reset_pulse(ring_reset_cycles);
        wait_out_of_reset();
        ring_read(REG_SCRATCH, value);
        if (value != 32'd0) begin
          fail($sformatf("SCRATCH reads %h after a ring reset", value));
        end
      end
    endtask

    task test_reset_ring();
      ring_response_t response;
      choose_windows(1'b0);
      init_map();
      phase = "reset_ring: mid-traffic";
      start_mid_traffic();
      wait_core(1000);
      for (int i = 0; i < 4; i++) begin
        fork
          ring_reset_pulse(ring_reset_cycles + ((i == 2) ? $urandom_range(20, 1) : 0));
          begin
            wait_ring_reset_entry();
            ring_send(RING_READ, 4'd0, 8'($urandom_range(9, 0)), 32'd0, 1'b1);
          end
        join
        ring_collect(response);
        wait_core($urandom_range(400, 150));
      end
      stop_mid_traffic();
      if (first_cycle_flits == 0) begin
        fail("no flit was taken in the first ring cycle after a ring reset");
      end
      scratch_pass_sweep();
    endtask

    task test_reset_both();
      ring_response_t response;
      choose_windows(1'b0);
      init_map();
      phase = "reset_both: mid-traffic";
      start_mid_traffic();
      wait_core(1000);
      for (int i = 0; i < 6; i++) begin
        fork
          core_reset_pulse(core_reset_cycles + ((i == 1) ? 9 : 0));
          begin
            wait_core(i);
            ring_reset_pulse(ring_reset_cycles + ((i == 3) ? 3 : 0));
          end
          begin
            wait_ring_reset_entry();
            ring_send(RING_READ, 4'd0, 8'($urandom_range(9, 0)), 32'd0, 1'b1);
          end
        join
        wait_out_of_reset();
        ring_collect(response);
        wait_core($urandom_range(400, 150));
      end
      stop_mid_traffic();
      if (first_cycle_lookups == 0 || first_cycle_commands == 0 || first_cycle_flits == 0) begin
        fail("an access was missing from the first cycle after a reset");
      end
    endtask

    // Lookups made while the ring is held in reset, all of whose results come before it ends. Their events wait
    // for the next transfer, so each counter takes every one of them and the status bits are set, also when a
    // kind makes exactly 256 events.
    task long_ring_reset(input int lookups);
      path_t path;
      bit [31:0] counters [EVENT_KINDS];
      bit [31:0] status_value;
      bit [15:0] tag;
      int hold;
      build_counting_path(2'd0, path);
      settle();
      phase = $sformatf("reset_crossing: %0d lookups in one long ring reset", lookups);
      hold = ring_reset_cycles + $rtoi(real'(lookups + LATENCY + 40) * core_period / RING_PERIOD) + 1;
      fork
        ring_reset_pulse(hold);
        begin
          wait_ring_reset_entry();
          for (int i = 0; i < lookups; i++) begin
            push_lookup(path.key, path.map, tag);
          end
          while (!result_seen.exists(int'(tag))) begin
            @(core_ticked);
          end
          if (!model.ring_in_reset) begin
            fail("the ring left reset before the last result");
          end
        end
      join
      wait_out_of_reset();
      settle();
      read_counters(counters);
      ring_read(REG_STATUS, status_value);
      if (counters[EVENT_LOOKUP] != 32'(lookups) || counters[EVENT_NODE_CORRECTED] != 32'(lookups)
          || counters[EVENT_NODE_FAILED] != 32'd0 || counters[EVENT_RESULT_CORRECTED] != 32'(lookups)
          || counters[EVENT_RESULT_FAILED] != 32'd0) begin
        fail($sformatf("after %0d lookups in one ring reset the counters read %0d %0d %0d %0d %0d", lookups,
                       counters[EVENT_LOOKUP], counters[EVENT_NODE_CORRECTED], counters[EVENT_NODE_FAILED],
                       counters[EVENT_RESULT_CORRECTED], counters[EVENT_RESULT_FAILED]));
      end
      if (status_value != 32'h5) begin
        fail($sformatf("after %0d lookups in one ring reset STATUS reads %02h, expected 05", lookups, status_value));
      end
      clear_ring_state();
    endtask

    task test_reset_crossing();
      choose_windows(1'b0);
      init_map();
      reset_sweep(1'b1, 1'b0, 46, 1);
      reset_sweep(1'b0, 1'b1, 14, 4);
      reset_sweep(1'b1, 1'b1, 12, 3);
      long_ring_reset(256);
      long_ring_reset(300);
    endtask

    // ================================================================
    // TEST: SUSTAINED WORKLOAD
    // ================================================================

    task test_workload();
      int least_reads;
      choose_windows(1'b0);

      // The result window straddles the boundary of the two result banks, so that both are read
      result_window = 2048 - RESULT_WINDOW / 2;
      init_map();
      phase = "workload";
      background_lookups = 1'b1;
      background_lookup_percent = 100;
      background_ring = 1'b1;
      wait_core(20);
      measuring = 1'b1;
      background_commands = 1'b1;
      background_command_percent = 5;
      wait_core(10000);
      background_commands = 1'b0;
      wait_commands_issued();
      wait_core(LATENCY + 2);
      measuring = 1'b0;
      background_lookups = 1'b0;
      $display("FIGURE result_latency_cycles %0d", max_latency);
      $display("FIGURE lost_lookup_slots %0d", (blocked_lookup_cycles > measured_commands)
                                               ? blocked_lookup_cycles - measured_commands : 0);
      $display("NOTE %0d commands cost %0d lookup slots", measured_commands, blocked_lookup_cycles);
      if (max_latency != LATENCY) begin
        fail($sformatf("largest accept-to-result distance %0d, expected %0d", max_latency, LATENCY));
      end
      if (blocked_lookup_cycles > measured_commands) begin
        fail($sformatf("%0d lookup slots lost for %0d commands", blocked_lookup_cycles, measured_commands));
      end
      if (measured_commands < 300) begin
        fail($sformatf("only %0d commands in the workload", measured_commands));
      end

      // Reads of each bank
      least_reads = int'(model.bank_reads[0]);
      $write("READS node banks");
      for (int bank = 0; bank < LEVELS + 2; bank++) begin
        if (bank == LEVELS) begin
          $write(" result banks");
        end
        $write(" %0d", model.bank_reads[bank]);
        if (int'(model.bank_reads[bank]) < least_reads) begin
          least_reads = int'(model.bank_reads[bank]);
        end
      end
      $display("");
      $display("FIGURE least_bank_reads %0d", least_reads);
      for (int bank = 0; bank < LEVELS + 2; bank++) begin
        if (model.bank_reads[bank] == 0) begin
          fail($sformatf("the workload never read %s bank %0d", (bank < LEVELS) ? "node" : "result",
                         (bank < LEVELS) ? bank : bank - LEVELS));
        end
      end
    endtask



    task finish_run();
      phase = "drain";
      background_lookups = 1'b0;
      background_commands = 1'b0;
      background_ring = 1'b0;
      wait_core_idle();
      wait_core(settle_cycles);
      wait_ring(4);
      if (model.unknown_reads > 0) begin
        fail($sformatf("%0d lookups read bank entries that the bench never wrote", model.unknown_reads));
      end
      if (results_checked == 0) begin
        fail("no result was checked");
      end
      if (core_reset_cycles_checked == 0 || ring_reset_cycles_checked == 0) begin
        fail("no reset cycle was checked");
      end
      $display("STATS core cycles %0d ring cycles %0d results %0d completions %0d flits %0d bounded register reads %0d",
               model.core_cycle, model.ring_cycle, results_checked, completions_checked, flits_checked,
               register_reads_bounded);
      $display("STATS core reset cycles %0d ring reset cycles %0d first-cycle lookups %0d commands %0d flits %0d",
               core_reset_cycles_checked, ring_reset_cycles_checked, first_cycle_lookups, first_cycle_commands,
               first_cycle_flits);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      end
      $finish;
    endtask
  endclass

  // ================================================================
  // MAIN
  // ================================================================

  bench_sequences sequences;

  initial begin
    #(0.1);
    sequences = new();
    sequences.start_up();
    case (test_name)
      "directed": sequences.test_directed();
      "random": sequences.test_random();
      "errors": sequences.test_errors();
      "commits": sequences.test_commits();
      "ring": sequences.test_ring();
      "reset_core": sequences.test_reset_core();
      "reset_ring": sequences.test_reset_ring();
      "reset_both": sequences.test_reset_both();
      "reset_crossing": sequences.test_reset_crossing();
      "workload": sequences.test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequences.finish_run();
  end

endmodule
