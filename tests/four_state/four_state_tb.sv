`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime START = 2.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 500;
  localparam int RING_CHECK_CYCLES = 100;
  localparam realtime TIME_LIMIT = 2000.0;
  localparam int OUTPUTS = 5;
  localparam int RING_OUTPUT = 4;
  localparam int LOOKUPS = 6;
  localparam int COMMANDS = 3;
  localparam int REQUESTS = 2;
  localparam int COMMITS = 2;

  // DESIGN
  // Every input is unknown until START.
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic lk_valid;
  logic [63:0] lk_key;
  logic [1:0] lk_map;
  logic [15:0] lk_tag;
  logic up_valid;
  logic [95:0] up_cmd;
  logic ring_in_valid;
  logic [1:0] ring_in_op;
  logic [3:0] ring_in_hop;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic scan_en;
  logic [16:0] scan_in;

  logic lk_ready, rs_valid, rs_hit, rs_error, up_ready, cp_valid, ring_out_valid;
  logic [31:0] rs_value;
  logic [6:0] rs_len;
  logic [15:0] rs_tag;
  logic [7:0] cp_epoch;
  logic [1:0] ring_out_op;
  logic [3:0] ring_out_hop;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [16:0] scan_out;

  papeete_lpm dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_key(lk_key), .lk_map(lk_map), .lk_tag(lk_tag),
    .rs_valid(rs_valid), .rs_value(rs_value), .rs_hit(rs_hit), .rs_len(rs_len), .rs_tag(rs_tag),
    .rs_error(rs_error),
    .up_valid(up_valid), .up_ready(up_ready), .up_cmd(up_cmd),
    .cp_valid(cp_valid), .cp_epoch(cp_epoch),
    .ring_in_valid(ring_in_valid), .ring_in_op(ring_in_op), .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_op(ring_out_op), .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CORE PERIOD
  // The high phase is the half period rounded down to the picosecond (471 ps high and 472 ps low at 943 ps).
  realtime core_period;
  realtime core_high;
  realtime core_low;
  int core_reset_cycles;  // covers 4 ring and 4 core periods

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("FOUR STATE FAIL: no positive core period, run with +period_ns=");
      $finish;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    core_reset_cycles = $rtoi((4.0 * RING_PERIOD + 4.0 * core_period) / core_period + 0.999);
  end

  // CLOCKS
  initial begin
    #(START);
    core_clk = 1'b0;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The first rising edge of the ring clock comes 1.3 ns after the core clock starts.
  initial begin
    #(START);
    ring_clk = 1'b0;
    #(RING_PERIOD / 2 - 0.7);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // RESETS
  // Both pins go low with the clocks and rise between clock edges once their minimum length is over.
  initial begin
    #(START);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lk_valid = 1'b0;
    lk_key = '0;
    lk_map = '0;
    lk_tag = '0;
    up_valid = 1'b0;
    up_cmd = '0;
    ring_in_valid = 1'b0;
    ring_in_op = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      #(core_reset_cycles * core_period + 0.1) core_rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD + 0.3) ring_rst_n = 1'b1;
    join
  end

  // Two stages as in the design: a domain is in reset from the second rising edge after its
  // pin goes low and out of it from the second rising edge after the pin goes high.
  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  always @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always @(posedge ring_clk) ring_sync <= {ring_sync[0], ring_rst_n};

  // TRAFFIC
  // A node commit of a root node that matches the empty prefix, the result it points to,
  // and a root commit of map 0. Lookups go to maps 1, 0 and 2.
  function automatic logic [95:0] command(input logic [1:0] op, input logic [1:0] map,
                                          input logic [11:0] index, input logic [63:0] payload);
    command = '0;
    command[95:94] = op;
    command[87:86] = map;
    command[85:74] = index;
    command[63:0] = payload;
  endfunction

  logic [95:0] commands [COMMANDS];
  logic [1:0] lookup_maps [LOOKUPS];
  int lookup_starts [LOOKUPS];
  logic [7:0] request_addresses [REQUESTS];
  int request_cycles [REQUESTS];

  initial begin
    commands[0] = command(2'd1, 2'd0, 12'd0, 64'h1);
    commands[1] = command(2'd3, 2'd0, 12'd0, 64'h1234_5678);
    commands[2] = command(2'd2, 2'd0, 12'd0, 64'h100);
    lookup_maps = '{2'd1, 2'd0, 2'd0, 2'd2, 2'd0, 2'd0};
    lookup_starts = '{1, 30, 30, 30, 30, 30};
    request_addresses = '{8'h00, 8'h07};
    request_cycles = '{2, 60};
  end

  // CHECKS
  string names [OUTPUTS] = '{"lk_ready", "up_ready", "rs_valid", "cp_valid", "ring_out_valid"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic first_value [OUTPUTS];
  int high [OUTPUTS];
  int reset_checked [OUTPUTS];
  int reset_not_low [OUTPUTS];
  int start_known;
  logic [OUTPUTS-1:0] controls;
  int core_cycle = 0;
  int ring_cycle = 0;
  int lookups_accepted = 0;
  int commands_accepted = 0;

  assign controls = {ring_out_valid, cp_valid, rs_valid, up_ready, lk_ready};

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      checked[k] = 0;
      unknown[k] = 0;
      first_unknown[k] = 0;
      high[k] = 0;
      reset_checked[k] = 0;
      reset_not_low[k] = 0;
    end
  end

  task automatic sample(input int index, input logic value, input bit in_reset, input int cycle);
    if (in_reset) begin
      reset_checked[index]++;
      if (value !== 1'b0) reset_not_low[index]++;
    end else begin
      checked[index]++;
      if ($isunknown(value)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = cycle;
          first_value[index] = value;
        end
        unknown[index]++;
      end else if (value) begin
        high[index]++;
      end
    end
  endtask

  // Flops and RAMs hold no value yet, so the outputs must be unknown before the clocks start.
  initial begin
    #(START / 2);
    start_known = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (!$isunknown(controls[k])) start_known++;
    end
  end

  // Core outputs are sampled and transfers decided at the falling edge, and the
  // inputs change 100 ps after the rising edge.
  always @(negedge core_clk) begin
    if (core_sync[1] === 1'b0) begin
      sample(0, lk_ready, 1, 0);
      sample(1, up_ready, 1, 0);
      sample(2, rs_valid, 1, 0);
      sample(3, cp_valid, 1, 0);
    end else if (core_sync[1] === 1'b1 && core_cycle < CORE_CHECK_CYCLES) begin
      core_cycle++;
      sample(0, lk_ready, 0, core_cycle);
      sample(1, up_ready, 0, core_cycle);
      sample(2, rs_valid, 0, core_cycle);
      sample(3, cp_valid, 0, core_cycle);
      if (lk_valid === 1'b1 && lk_ready === 1'b1) lookups_accepted++;
      if (up_valid === 1'b1 && up_ready === 1'b1) commands_accepted++;
      if (rs_valid === 1'b1) begin
        $display("result tag %0d: hit %b len %0d value %h error %b in cycle %0d",
                 rs_tag, rs_hit, rs_len, rs_value, rs_error, core_cycle);
      end
      if (cp_valid === 1'b1) $display("completion epoch %0d in cycle %0d", cp_epoch, core_cycle);
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (core_sync[1] === 1'b1 && core_cycle < CORE_CHECK_CYCLES) begin
      lk_valid = lookups_accepted < LOOKUPS && core_cycle + 1 >= lookup_starts[lookups_accepted % LOOKUPS];
      lk_map = lookup_maps[lookups_accepted % LOOKUPS];
      lk_key = 64'h0123_4567_89ab_cdef ^ lookups_accepted;
      lk_tag = lookups_accepted;
      up_valid = commands_accepted < COMMANDS;
      up_cmd = commands[commands_accepted % COMMANDS];
    end else begin
      lk_valid = 1'b0;
      up_valid = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_sync[1] === 1'b0) begin
      sample(RING_OUTPUT, ring_out_valid, 1, 0);
    end else if (ring_sync[1] === 1'b1 && ring_cycle < RING_CHECK_CYCLES) begin
      ring_cycle++;
      sample(RING_OUTPUT, ring_out_valid, 0, ring_cycle);
      if (ring_out_valid === 1'b1) begin
        $display("response op %0d addr %h data %h in ring cycle %0d", ring_out_op, ring_out_addr,
                 ring_out_data, ring_cycle);
      end
    end
  end

  // Read requests with hop 0, each valid for one ring cycle
  always @(posedge ring_clk) begin
    #0.1;
    ring_in_valid = 1'b0;
    for (int k = 0; k < REQUESTS; k++) begin
      if (ring_sync[1] === 1'b1 && ring_cycle + 1 == request_cycles[k]) begin
        ring_in_valid = 1'b1;
        ring_in_op = 2'd0;
        ring_in_hop = 4'd0;
        ring_in_addr = request_addresses[k];
        ring_in_data = '0;
      end
    end
  end

  // RESULT
  initial begin
    int failures;
    fork
      wait (core_cycle == CORE_CHECK_CYCLES && ring_cycle == RING_CHECK_CYCLES);
      #(TIME_LIMIT);
    join_any
    #1;
    if (core_cycle < CORE_CHECK_CYCLES || ring_cycle < RING_CHECK_CYCLES) begin
      $display("FOUR STATE FAIL: %0d core and %0d ring cycles out of reset by %0.1f ns", core_cycle,
               ring_cycle, $realtime);
      $finish;
    end

    failures = 0;
    if (start_known == 0) begin
      $display("PASS start: all %0d control outputs unknown before the clocks start", OUTPUTS);
    end else begin
      $display("FAIL start: %0d control outputs known before the clocks start", start_known);
      failures++;
    end

    for (int k = 0; k < OUTPUTS; k++) begin
      if (reset_checked[k] == 0 || reset_not_low[k] > 0) begin
        $display("FAIL %s: not low in %0d of %0d cycles of the synchronized reset", names[k],
                 reset_not_low[k], reset_checked[k]);
        failures++;
      end else if (unknown[k] > 0) begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d (%b)", names[k],
                 unknown[k], checked[k], first_unknown[k], first_value[k]);
        failures++;
      end else begin
        $display("PASS %s: low in %0d cycles of reset, known in %0d cycles after it, high in %0d",
                 names[k], reset_checked[k], checked[k], high[k]);
      end
    end

    if (lookups_accepted == LOOKUPS && commands_accepted == COMMANDS && high[2] == LOOKUPS
        && high[3] == COMMITS && high[RING_OUTPUT] == REQUESTS) begin
      $display("PASS traffic: %0d lookups, %0d commands and %0d ring requests, each answered",
               LOOKUPS, COMMANDS, REQUESTS);
    end else begin
      $display("FAIL traffic: %0d of %0d lookups and %0d of %0d commands accepted, %0d results, %0d completions, %0d of %0d ring responses",
               lookups_accepted, LOOKUPS, commands_accepted, COMMANDS, high[2], high[3], high[RING_OUTPUT],
               REQUESTS);
      failures++;
    end

    if (failures > 0) begin
      $display("FOUR STATE FAIL: %0d checks", failures);
    end else begin
      $display("FOUR STATE PASS: %0d control outputs known for %0d core and %0d ring cycles after reset",
               OUTPUTS, CORE_CHECK_CYCLES, RING_CHECK_CYCLES);
    end
    $finish;
  end

endmodule
