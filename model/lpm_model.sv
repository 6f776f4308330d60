package lpm_model_pkg;

  // SIZES AND DELAYS
  localparam int LEVELS = 16;
  localparam int LATENCY = 5 + 3 * LEVELS;
  localparam int RESULT_READ_DELAY = 2 + 3 * LEVELS;
  localparam int COMPLETION_DELAY = 7 + 3 * LEVELS;
  localparam int NODE_ENTRIES = 256;
  localparam int RESULT_ENTRIES = 4096;
  localparam int NODE_DATA_BITS = 57;
  localparam int RESULT_DATA_BITS = 32;

  // UPDATE OPERATIONS
  localparam bit [1:0] OP_NODE_WRITE = 2'd0;
  localparam bit [1:0] OP_NODE_COMMIT = 2'd1;
  localparam bit [1:0] OP_ROOT_COMMIT = 2'd2;
  localparam bit [1:0] OP_RESULT_WRITE = 2'd3;

  // RING OPERATIONS
  localparam bit [1:0] RING_READ = 2'd0;
  localparam bit [1:0] RING_WRITE = 2'd1;
  localparam bit [1:0] RING_READ_RESPONSE = 2'd2;
  localparam bit [1:0] RING_WRITE_RESPONSE = 2'd3;

  // RING REGISTERS
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_LOOKUPS = 8'h02;
  localparam bit [7:0] REG_NODE_CORRECTED = 8'h03;
  localparam bit [7:0] REG_NODE_FAILED = 8'h04;
  localparam bit [7:0] REG_RESULT_CORRECTED = 8'h05;
  localparam bit [7:0] REG_RESULT_FAILED = 8'h06;
  localparam bit [7:0] REG_EPOCHS = 8'h07;
  localparam bit [7:0] REG_SCRATCH = 8'h08;
  localparam bit [31:0] ID_VALUE = 32'h4C50_4D01;

  // EVENT KINDS, IN COUNTER ORDER
  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_NODE_CORRECTED = 1;
  localparam int EVENT_NODE_FAILED = 2;
  localparam int EVENT_RESULT_CORRECTED = 3;
  localparam int EVENT_RESULT_FAILED = 4;
  localparam int EVENT_KINDS = 5;

  typedef enum int {
    DECODE_CLEAN,
    DECODE_CORRECTED,
    DECODE_FAILED
  } decode_status_e;

  typedef struct {
    bit valid;
    bit [31:0] value;
    bit hit;
    bit [6:0] length;
    bit [15:0] tag;
    bit error;
  } result_t;

  typedef struct {
    bit valid;
    bit [1:0] op;
    bit [3:0] hop;
    bit [7:0] addr;
    bit [31:0] data;
  } flit_t;

  typedef struct {
    bit lk_valid;
    bit [63:0] lk_key;
    bit [1:0] lk_map;
    bit [15:0] lk_tag;
    bit up_valid;
    bit [95:0] up_cmd;
    bit reset_pin;
  } core_inputs_t;

  typedef struct {
    longint accept_cycle;
    bit [63:0] key;
    bit [1:0] map;
    bit [15:0] tag;
    bit live;
    int level;
    bit [7:0] address;
    bit best_hit;
    bit [6:0] best_length;
    bit [11:0] best_index;
    bit node_corrected;
    bit node_failed;
    bit result_corrected;
    bit result_failed;
    bit unknown_read;
    bit [31:0] value;
  } walk_t;

  typedef struct {
    longint land_cycle;
    bit result;
    int level;
    bit [11:0] index;
    bit [63:0] word;
  } pending_write_t;

  typedef struct {
    longint cycle;
    bit [7:0] epoch;
  } completion_t;

  typedef struct {
    realtime time_ns;
    bit known;
    bit [7:0] value;
  } epoch_change_t;

  typedef struct {
    realtime time_ns;
    int total [EVENT_KINDS];
  } event_mark_t;

  // Field packing for the model and the testbench
  function automatic bit [56:0] make_node(input bit [14:0] internal, input bit [15:0] external,
                                          input bit [7:0] child_base, input bit [11:0] result_base,
                                          input bit poison);
    bit [56:0] data;
    data = '0;
    data[14:0] = internal;
    data[30:15] = external;
    data[38:31] = child_base;
    data[50:39] = result_base;
    data[51] = poison;
    return data;
  endfunction

  function automatic bit [95:0] make_command(input bit [1:0] op, input bit raw, input bit [3:0] level,
                                             input bit [1:0] map, input bit [11:0] index,
                                             input bit [63:0] payload);
    bit [95:0] command;
    command = '0;
    command[95:94] = op;
    command[93] = raw;
    command[91:88] = level;
    command[87:86] = map;
    command[85:74] = index;
    command[63:0] = payload;
    return command;
  endfunction

  function automatic int internal_bit(input int length, input bit [3:0] nibble);
    return (1 << length) - 1 + (int'(nibble) >> (4 - length));
  endfunction

  class lpm_model;

    // TIMING
    realtime core_period;
    realtime ring_period;
    realtime event_bound;
    realtime core_slack;

    // CODE TABLES
    bit [63:0] check_mask [6];
    int data_index_at_position [64];

    // STORAGE
    bit [63:0] node_bank [LEVELS][NODE_ENTRIES];
    bit node_known [LEVELS][NODE_ENTRIES];
    bit [38:0] result_table [RESULT_ENTRIES];
    bit result_known [RESULT_ENTRIES];
    bit root_valid [4];
    bit [7:0] root_address [4];

    // UPDATE UNIT
    bit command_full;
    bit [95:0] command_register;
    bit [95:0] queue [$];
    bit issue_previous;
    bit lookup_valid_previous;
    bit [7:0] epoch;

    // PIPELINE
    walk_t walks [$];
    pending_write_t writes [$];
    completion_t completions [$];

    // CORE RESET SYNCHRONIZER
    bit core_sync_first;
    bit core_sync_second;
    int core_sync_samples;
    bit core_defined;
    bit core_in_reset;
    int core_reset_count;
    longint core_cycle;
    longint core_release_cycle;
    realtime core_edge_time;

    // PREDICTION FOR THE CURRENT CORE CYCLE
    bit lk_ready;
    bit up_ready;
    bit issue_now;
    bit move_now;
    result_t result_now;
    bit cp_valid;
    bit [7:0] cp_epoch;
    bit lookup_accepted;
    bit command_accepted;
    bit [1:0] issued_op;
    longint issued_count;
    longint accepted_lookups;
    longint accepted_commands;
    int unknown_reads;
    longint bank_reads [LEVELS + 2];   // node banks, then result banks 0 and 1

    // CORE EVENTS SEEN BY THE RING
    event_mark_t events [$];
    realtime risk_start [$];
    realtime risk_end [$];
    epoch_change_t issued_history [$];
    epoch_change_t completed_history [$];

    // RING STATE
    bit ring_sync_first;
    bit ring_sync_second;
    int ring_sync_samples;
    bit ring_defined;
    bit ring_in_reset;
    bit ring_reset_episode;
    flit_t ring_input;
    bit [31:0] scratch;
    realtime counter_clear_low [EVENT_KINDS];
    realtime counter_clear_high [EVENT_KINDS];
    realtime status_clear_low [4];
    realtime status_clear_high [4];
    realtime ring_release_time;
    realtime ring_reset_start;
    realtime core_release_time;
    realtime core_reset_start;
    int ring_reset_count;
    longint ring_cycle;
    bit counter_read_valid [EVENT_KINDS];
    bit [31:0] counter_read_value [EVENT_KINDS];

    // PREDICTION FOR THE CURRENT RING CYCLE
    flit_t ring_output;
    bit ring_output_generated;
    bit ring_output_deferred;
    realtime ring_output_snapshot;

    function new(input realtime core_period_ns, input realtime ring_period_ns);
      int data_index;
      core_period = core_period_ns;
      ring_period = ring_period_ns;
      event_bound = 10.0 * ring_period + 8.0 * core_period;
      core_slack = 2.0 * core_period;

      // Data bits take the code positions that are not powers of two, in order
      data_index = 0;
      for (int position = 0; position < 64; position++) begin
        data_index_at_position[position] = -1;
      end
      for (int j = 0; j < 6; j++) begin
        check_mask[j] = '0;
      end
      for (int position = 1; position < 64; position++) begin
        if ((position & (position - 1)) != 0) begin
          data_index_at_position[position] = data_index;
          for (int j = 0; j < 6; j++) begin
            if (((position >> j) & 1) != 0) begin
              check_mask[j][data_index] = 1'b1;
            end
          end
          data_index++;
        end
      end

      for (int level = 0; level < LEVELS; level++) begin
        for (int address = 0; address < NODE_ENTRIES; address++) begin
          node_known[level][address] = 1'b0;
        end
      end
      for (int index = 0; index < RESULT_ENTRIES; index++) begin
        result_known[index] = 1'b0;
      end
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        counter_clear_low[kind] = 0.0;
        counter_clear_high[kind] = 0.0;
        counter_read_valid[kind] = 1'b0;
      end
      for (int status_bit = 0; status_bit < 4; status_bit++) begin
        status_clear_low[status_bit] = 0.0;
        status_clear_high[status_bit] = 0.0;
      end
      for (int bank = 0; bank < LEVELS + 2; bank++) begin
        bank_reads[bank] = 0;
      end
      core_defined = 1'b0;
      ring_defined = 1'b0;
      core_sync_samples = 0;
      ring_sync_samples = 0;
      core_cycle = 0;
      ring_cycle = 0;
      unknown_reads = 0;
      issued_count = 0;
      accepted_lookups = 0;
      accepted_commands = 0;
      core_reset_count = 0;
      ring_reset_count = 0;
      ring_release_time = 0.0;
      ring_reset_start = 0.0;
      core_release_time = 0.0;
      core_reset_start = 0.0;
      core_release_cycle = -1;
      core_in_reset = 1'b0;
      ring_in_reset = 1'b0;
      ring_reset_episode = 1'b0;
      lookup_accepted = 1'b0;
      command_accepted = 1'b0;
      issued_op = '0;
      core_edge_time = 0.0;
      clear_core();
      clear_ring();
      clear_predictions();
    endfunction

    // ================================================================
    // CODE
    // ================================================================

    function bit [63:0] encode(input bit [63:0] data, input int data_bits);
      bit [63:0] word;
      bit [63:0] data_part;
      bit [63:0] masked;
      bit parity;
      data_part = '0;
      for (int i = 0; i < data_bits; i++) begin
        data_part[i] = data[i];
      end
      word = data_part;
      for (int j = 0; j < 6; j++) begin
        masked = data_part & check_mask[j];
        word[data_bits + j] = ^masked;
      end
      parity = ^word;
      word[data_bits + 6] = parity;
      return word;
    endfunction

    function bit [63:0] node_encode(input bit [56:0] data);
      return encode({7'd0, data}, NODE_DATA_BITS);
    endfunction

    function bit [38:0] result_encode(input bit [31:0] data);
      bit [63:0] word;
      word = encode({32'd0, data}, RESULT_DATA_BITS);
      return word[38:0];
    endfunction

    function decode_status_e decode(input bit [63:0] word, input int data_bits, output bit [63:0] data);
      bit [63:0] data_part;
      bit [63:0] masked;
      bit [5:0] syndrome;
      bit parity;
      int index;
      data_part = '0;
      for (int i = 0; i < data_bits; i++) begin
        data_part[i] = word[i];
      end
      for (int j = 0; j < 6; j++) begin
        masked = data_part & check_mask[j];
        syndrome[j] = (^masked) ^ word[data_bits + j];
      end
      parity = 1'b0;
      for (int i = 0; i < data_bits + 7; i++) begin
        parity = parity ^ word[i];
      end
      data = data_part;
      if (!parity) begin
        return (syndrome == 6'd0) ? DECODE_CLEAN : DECODE_FAILED;
      end
      if ((syndrome & (syndrome - 6'd1)) == 6'd0) begin
        return DECODE_CORRECTED;
      end
      index = data_index_at_position[syndrome];
      if (index < 0 || index >= data_bits) begin
        return DECODE_FAILED;
      end
      data[index] = ~data[index];
      return DECODE_CORRECTED;
    endfunction

    // ================================================================
    // CORE DOMAIN
    // ================================================================

    function void clear_core();
      command_full = 1'b0;
      queue.delete();
      issue_previous = 1'b0;
      lookup_valid_previous = 1'b0;
      epoch = 8'd0;
      walks.delete();
      writes.delete();
      completions.delete();
      for (int map = 0; map < 4; map++) begin
        root_valid[map] = 1'b0;
      end
    endfunction

    function void clear_predictions();
      lk_ready = 1'b0;
      up_ready = 1'b0;
      issue_now = 1'b0;
      move_now = 1'b0;
      result_now.valid = 1'b0;
      cp_valid = 1'b0;
    endfunction

    // One level of the walk, read at the edge where the slot samples bank level
    function void walk_level(ref walk_t walk);
      bit [63:0] data;
      decode_status_e status;
      bit [14:0] internal;
      bit [15:0] external;
      bit [7:0] child_base;
      bit [11:0] result_base;
      bit [3:0] nibble;
      int level;
      int match_bit;
      level = walk.level;
      bank_reads[level]++;
      if (!node_known[level][walk.address]) begin
        walk.unknown_read = 1'b1;
      end
      status = decode(node_bank[level][walk.address], NODE_DATA_BITS, data);
      if (status == DECODE_FAILED) begin
        walk.node_failed = 1'b1;
        walk.live = 1'b0;
        walk.best_hit = 1'b0;
        return;
      end
      if (status == DECODE_CORRECTED) begin
        walk.node_corrected = 1'b1;
      end
      internal = data[14:0];
      external = data[30:15];
      child_base = data[38:31];
      result_base = data[50:39];
      nibble = walk.key[63 - 4 * level -: 4];

      for (int length = 3; length >= 0; length--) begin
        match_bit = internal_bit(length, nibble);
        if (internal[match_bit]) begin
          walk.best_hit = 1'b1;
          walk.best_length = 7'(4 * level + length);
          walk.best_index = 12'(int'(result_base) + $countones(internal & 15'((1 << match_bit) - 1)));
          break;
        end
      end

      if (level == LEVELS - 1) begin
        if (external[nibble]) begin
          walk.best_hit = 1'b1;
          walk.best_length = 7'(4 * LEVELS);
          walk.best_index = 12'(int'(result_base) + $countones(internal)
                                + $countones(external & 16'((1 << nibble) - 1)));
        end
        walk.live = 1'b0;
      end else if (external[nibble]) begin
        walk.address = 8'(int'(child_base) + $countones(external & 16'((1 << nibble) - 1)));
        walk.level = level + 1;
      end else begin
        walk.live = 1'b0;
      end
    endfunction

    function void walk_result(ref walk_t walk);
      bit [63:0] data;
      decode_status_e status;
      walk.value = '0;
      if (walk.node_failed || !walk.best_hit) begin
        walk.best_hit = 1'b0;
        return;
      end
      bank_reads[LEVELS + int'(walk.best_index[11])]++;
      if (!result_known[walk.best_index]) begin
        walk.unknown_read = 1'b1;
      end
      status = decode({25'd0, result_table[walk.best_index]}, RESULT_DATA_BITS, data);
      if (status == DECODE_FAILED) begin
        walk.result_failed = 1'b1;
        walk.best_hit = 1'b0;
        return;
      end
      if (status == DECODE_CORRECTED) begin
        walk.result_corrected = 1'b1;
      end
      walk.value = data[31:0];
    endfunction

    function void issue_update(input bit [95:0] command);
      bit [1:0] op;
      bit raw;
      int level;
      bit [63:0] payload;
      pending_write_t write;
      completion_t completion;
      op = command[95:94];
      raw = command[93];
      level = int'(command[91:88]);
      payload = command[63:0];
      issued_op = op;
      issued_count++;

      if (op == OP_NODE_COMMIT || op == OP_ROOT_COMMIT) begin
        epoch = epoch + 8'd1;
        completion.cycle = core_cycle + COMPLETION_DELAY;
        completion.epoch = epoch;
        completions.push_back(completion);
        note_epoch(1'b0, core_edge_time, 1'b1, epoch);
      end

      case (op)
        OP_NODE_WRITE, OP_NODE_COMMIT: begin
          if (level < LEVELS) begin
            write.land_cycle = core_cycle + 1 + 3 * level;
            write.result = 1'b0;
            write.level = level;
            write.index = {4'd0, command[81:74]};
            write.word = raw ? payload : node_encode(payload[56:0]);
            writes.push_back(write);
          end
        end
        OP_ROOT_COMMIT: begin
          root_valid[command[87:86]] = payload[8];
          root_address[command[87:86]] = payload[7:0];
        end
        default: begin
          write.land_cycle = core_cycle + RESULT_READ_DELAY;
          write.result = 1'b1;
          write.level = 0;
          write.index = command[85:74];
          write.word = raw ? {25'd0, payload[38:0]} : {25'd0, result_encode(payload[31:0])};
          writes.push_back(write);
        end
      endcase
    endfunction

    function void note_epoch(input bit completed, input realtime time_ns, input bit known,
                             input bit [7:0] value);
      epoch_change_t change;
      change.time_ns = time_ns;
      change.known = known;
      change.value = value;
      if (completed) begin
        completed_history.push_back(change);
      end else begin
        issued_history.push_back(change);
      end
    endfunction

    // Running totals of each kind of event, stamped with the end of the result cycle
    function void record_event(input realtime time_ns, input walk_t walk);
      event_mark_t mark;
      bit flags [EVENT_KINDS];
      flags[EVENT_LOOKUP] = 1'b1;
      flags[EVENT_NODE_CORRECTED] = walk.node_corrected;
      flags[EVENT_NODE_FAILED] = walk.node_failed;
      flags[EVENT_RESULT_CORRECTED] = walk.result_corrected;
      flags[EVENT_RESULT_FAILED] = walk.result_failed;
      mark.time_ns = time_ns;
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        mark.total[kind] = int'(flags[kind]);
        if (events.size() > 0) begin
          mark.total[kind] = mark.total[kind] + events[events.size() - 1].total[kind];
        end
      end
      events.push_back(mark);
    endfunction

    // Advance over the rising edge that ends the current core cycle
    function void core_edge(input core_inputs_t inputs, input realtime edge_time);
      int count;
      walk_t walk;
      int age;
      core_edge_time = edge_time;
      lookup_accepted = 1'b0;
      command_accepted = 1'b0;

      if (core_defined && core_in_reset) begin
        clear_core();
      end else if (core_defined) begin
        count = queue.size();
        lookup_accepted = inputs.lk_valid && lk_ready;
        command_accepted = inputs.up_valid && up_ready;

        if (issue_now) begin
          issue_update(queue.pop_front());
        end else if (lookup_accepted) begin
          walk.accept_cycle = core_cycle;
          walk.key = inputs.lk_key;
          walk.map = inputs.lk_map;
          walk.tag = inputs.lk_tag;
          walk.live = root_valid[inputs.lk_map];
          walk.level = 0;
          walk.address = root_address[inputs.lk_map];
          walk.best_hit = 1'b0;
          walk.best_length = '0;
          walk.best_index = '0;
          walk.node_corrected = 1'b0;
          walk.node_failed = 1'b0;
          walk.result_corrected = 1'b0;
          walk.result_failed = 1'b0;
          walk.unknown_read = 1'b0;
          walk.value = '0;
          walks.push_back(walk);
          accepted_lookups++;
        end

        if (command_full && (count - int'(issue_now) <= 1)) begin
          queue.push_back(command_register);
          command_full = 1'b0;
        end
        if (command_accepted) begin
          command_register = inputs.up_cmd;
          command_full = 1'b1;
          accepted_commands++;
        end

        // Writes that land at this edge
        for (int i = 0; i < writes.size(); i++) begin
          if (writes[i].land_cycle == core_cycle) begin
            if (writes[i].result) begin
              result_table[writes[i].index] = writes[i].word[38:0];
              result_known[writes[i].index] = 1'b1;
            end else begin
              node_bank[writes[i].level][writes[i].index[7:0]] = writes[i].word;
              node_known[writes[i].level][writes[i].index[7:0]] = 1'b1;
            end
          end
        end
        while (writes.size() > 0 && writes[0].land_cycle <= core_cycle) begin
          void'(writes.pop_front());
        end

        // Reads that this edge samples
        for (int i = 0; i < walks.size(); i++) begin
          age = int'(core_cycle - walks[i].accept_cycle);
          if (age >= 1 && (age - 1) % 3 == 0 && (age - 1) / 3 < LEVELS) begin
            if (walks[i].live && walks[i].level == (age - 1) / 3) begin
              walk_level(walks[i]);
            end
          end else if (age == RESULT_READ_DELAY) begin
            walk_result(walks[i]);
          end
        end

        issue_previous = issue_now;
        lookup_valid_previous = inputs.lk_valid;
      end

      // Reset synchronizer
      core_sync_second = core_sync_first;
      core_sync_first = inputs.reset_pin;
      if (core_sync_samples < 2) begin
        core_sync_samples++;
      end
      core_cycle++;
      if (core_sync_samples >= 2 && !core_defined && !core_sync_second) begin
        core_defined = 1'b1;
        core_in_reset = 1'b0;
      end
      if (core_defined) begin
        if (!core_sync_second && !core_in_reset) begin
          core_reset_count++;
          core_reset_start = edge_time;
          risk_start.push_back(edge_time - 2.0 * core_period - event_bound);
          risk_end.push_back(edge_time + 2.0 * core_period);
          note_epoch(1'b0, edge_time, 1'b1, 8'd0);
          note_epoch(1'b1, edge_time, 1'b0, 8'd0);
        end
        if (core_sync_second && core_in_reset) begin
          core_release_cycle = core_cycle;
          core_release_time = edge_time;
        end
        core_in_reset = !core_sync_second;
      end
      predict_core(edge_time + core_period);
    endfunction

    function void predict_core(input realtime cycle_end);
      int count;
      clear_predictions();
      if (!core_defined || core_in_reset) begin
        return;
      end
      count = queue.size();
      issue_now = (count > 0) && !(issue_previous && lookup_valid_previous);
      lk_ready = !issue_now;
      move_now = command_full && (count - int'(issue_now) <= 1);
      up_ready = !command_full || move_now;

      if (walks.size() > 0 && walks[0].accept_cycle + LATENCY == core_cycle) begin
        result_now.valid = 1'b1;
        result_now.hit = walks[0].best_hit;
        result_now.length = walks[0].best_hit ? walks[0].best_length : 7'd0;
        result_now.value = walks[0].best_hit ? walks[0].value : 32'd0;
        result_now.tag = walks[0].tag;
        result_now.error = walks[0].node_failed || walks[0].result_failed;
        if (walks[0].unknown_read) begin
          unknown_reads++;
        end
        record_event(cycle_end, walks[0]);
        void'(walks.pop_front());
      end

      if (completions.size() > 0 && completions[0].cycle == core_cycle) begin
        cp_valid = 1'b1;
        cp_epoch = completions[0].epoch;
        note_epoch(1'b1, cycle_end - core_period, 1'b1, cp_epoch);
        void'(completions.pop_front());
      end
    endfunction

    function bit core_idle();
      return !command_full && queue.size() == 0 && walks.size() == 0 && completions.size() == 0
             && writes.size() == 0;
    endfunction

    function bit update_idle();
      return !command_full && queue.size() == 0 && writes.size() == 0;
    endfunction

    // Content of a node as the next accepted lookup would see it, for steering keys
    function bit current_node(input int level, input bit [7:0] address, output bit [56:0] data);
      bit [63:0] decoded;
      bit [63:0] word;
      word = node_bank[level][address];
      for (int i = 0; i < writes.size(); i++) begin
        if (!writes[i].result && writes[i].level == level && writes[i].index[7:0] == address) begin
          word = writes[i].word;
        end
      end
      void'(decode(word, NODE_DATA_BITS, decoded));
      data = decoded[56:0];
      return node_known[level][address];
    endfunction

    // ================================================================
    // RING DOMAIN
    // ================================================================

    function void clear_ring();
      ring_input.valid = 1'b0;
      ring_output.valid = 1'b0;
      ring_output_generated = 1'b0;
      ring_output_deferred = 1'b0;
      scratch = '0;
    endfunction

    function bit [31:0] ring_register(input bit [7:0] address, output bit deferred);
      deferred = 1'b0;
      case (address)
        REG_ID: return ID_VALUE;
        REG_SCRATCH: return scratch;
        REG_STATUS, REG_LOOKUPS, REG_NODE_CORRECTED, REG_NODE_FAILED, REG_RESULT_CORRECTED,
        REG_RESULT_FAILED, REG_EPOCHS: begin
          deferred = 1'b1;
          return '0;
        end
        default: return '0;
      endcase
    endfunction

    function void ring_write(input bit [7:0] address, input bit [31:0] data, input realtime edge_time);
      case (address)
        REG_STATUS: begin
          for (int status_bit = 0; status_bit < 4; status_bit++) begin
            if (data[status_bit]) begin
              status_clear_low[status_bit] = edge_time;
              status_clear_high[status_bit] = edge_time;
            end
          end
        end
        REG_LOOKUPS, REG_NODE_CORRECTED, REG_NODE_FAILED, REG_RESULT_CORRECTED, REG_RESULT_FAILED: begin
          counter_clear_low[address - REG_LOOKUPS] = edge_time;
          counter_clear_high[address - REG_LOOKUPS] = edge_time;
          counter_read_valid[address - REG_LOOKUPS] = 1'b0;
        end
        REG_SCRATCH: scratch = data;
        default: begin
        end
      endcase
    endfunction

    // Advance over the rising edge that ends the current ring cycle
    function void ring_edge(input flit_t ring_in, input bit reset_pin, input realtime edge_time);
      bit deferred;
      ring_output.valid = 1'b0;
      ring_output_generated = 1'b0;
      ring_output_deferred = 1'b0;

      if (ring_defined && ring_in_reset) begin
        ring_input.valid = 1'b0;
        scratch = '0;
        if (!ring_reset_episode) begin
          ring_reset_episode = 1'b1;
          ring_reset_start = edge_time;
          for (int kind = 0; kind < EVENT_KINDS; kind++) begin
            counter_clear_low[kind] = edge_time;
            counter_read_valid[kind] = 1'b0;
          end
          for (int status_bit = 0; status_bit < 4; status_bit++) begin
            status_clear_low[status_bit] = edge_time;
          end
        end
        for (int kind = 0; kind < EVENT_KINDS; kind++) begin
          counter_clear_high[kind] = edge_time;
        end
        for (int status_bit = 0; status_bit < 4; status_bit++) begin
          status_clear_high[status_bit] = edge_time;
        end
        ring_release_time = edge_time;
      end else if (ring_defined) begin
        ring_reset_episode = 1'b0;
        if (ring_input.valid) begin
          ring_output = ring_input;
          if (ring_input.op == RING_READ || ring_input.op == RING_WRITE) begin
            if (ring_input.hop == 4'd0) begin
              ring_output_generated = 1'b1;
              ring_output.op = ring_input.op + 2'd2;
              if (ring_input.op == RING_READ) begin
                ring_output.data = ring_register(ring_input.addr, deferred);
                ring_output_deferred = deferred;
                ring_output_snapshot = edge_time - ring_period;
              end else begin
                ring_write(ring_input.addr, ring_input.data, edge_time);
              end
            end else begin
              ring_output.hop = ring_input.hop - 4'd1;
            end
          end
        end
        ring_input = ring_in;
      end

      ring_sync_second = ring_sync_first;
      ring_sync_first = reset_pin;
      if (ring_sync_samples < 2) begin
        ring_sync_samples++;
      end
      ring_cycle++;
      if (ring_sync_samples >= 2 && !ring_defined && !ring_sync_second) begin
        ring_defined = 1'b1;
        ring_in_reset = 1'b0;
        ring_reset_episode = 1'b0;
      end
      if (ring_defined) begin
        if (!ring_sync_second && !ring_in_reset) begin
          ring_reset_count++;
        end
        ring_in_reset = !ring_sync_second;
        if (ring_in_reset) begin
          ring_output.valid = 1'b0;
          ring_output_generated = 1'b0;
          ring_output_deferred = 1'b0;
        end
      end
    endfunction

    // ================================================================
    // BOUNDS ON THE CORE EVENTS SEEN BY THE RING
    // ================================================================

    // Number of events of a kind whose time is at most limit
    function int events_until(input int kind, input realtime limit);
      int low;
      int high;
      int middle;
      low = 0;
      high = events.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (events[middle].time_ns <= limit) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return (low == 0) ? 0 : events[low - 1].total[kind];
    endfunction

    function int events_between(input int kind, input realtime first, input realtime last);
      if (last < first) begin
        return 0;
      end
      return events_until(kind, last) - events_until(kind, first - 0.0005);
    endfunction

    // Events that must have reached the ring by the snapshot, cleared last at clear_high
    function int events_certain(input int kind, input realtime clear_high, input realtime snapshot);
      realtime last;
      realtime start;
      realtime stop;
      int total;
      last = snapshot - event_bound - 0.002;
      total = events_between(kind, clear_high, last);
      for (int i = 0; i < risk_start.size(); i++) begin
        start = (risk_start[i] > clear_high) ? risk_start[i] : clear_high;
        stop = (risk_end[i] < last) ? risk_end[i] : last;
        if (i > 0 && risk_end[i - 1] >= start) begin
          start = risk_end[i - 1] + 0.0005;
        end
        total = total - events_between(kind, start, stop);
      end
      return (total < 0) ? 0 : total;
    endfunction

    // Events that may have reached the ring by the snapshot, cleared last at clear_low
    function int events_possible(input int kind, input realtime clear_low, input realtime snapshot);
      return events_between(kind, clear_low - event_bound - 0.002, snapshot + core_slack);
    endfunction

    function bit epoch_allowed(input bit completed, input realtime first, input realtime last,
                               input bit [7:0] value, output bit unknown);
      epoch_change_t history [$];
      bit allowed;
      bit [7:0] current;
      bit current_known;
      current = 8'd0;
      current_known = 1'b0;
      allowed = 1'b0;
      unknown = 1'b0;
      history = completed ? completed_history : issued_history;
      for (int i = 0; i < history.size(); i++) begin
        if (history[i].time_ns <= first) begin
          current = history[i].value;
          current_known = history[i].known;
        end else if (history[i].time_ns <= last) begin
          if (!current_known) begin
            unknown = 1'b1;
          end else if (current == value) begin
            allowed = 1'b1;
          end
          current = history[i].value;
          current_known = history[i].known;
        end
      end
      if (!current_known) begin
        unknown = 1'b1;
      end else if (current == value) begin
        allowed = 1'b1;
      end
      return allowed;
    endfunction

    // Check a read of a register that the core feeds; returns an empty string when it is allowed
    function string check_register(input bit [7:0] address, input bit [31:0] value, input realtime snapshot);
      int kind;
      int certain;
      int possible;
      bit unknown;
      bit zero_allowed;
      realtime first;
      string message;
      message = "";
      case (address)
        REG_STATUS: begin
          if (value[31:4] != '0) begin
            message = $sformatf("STATUS reads %08h, reserved bits set", value);
          end
          for (int status_bit = 0; status_bit < 4; status_bit++) begin
            certain = events_certain(status_bit + 1, status_clear_high[status_bit], snapshot);
            possible = events_possible(status_bit + 1, status_clear_low[status_bit], snapshot);
            if (certain > 0 && !value[status_bit]) begin
              message = $sformatf("STATUS bit %0d clear after %0d events", status_bit, certain);
            end
            if (possible == 0 && value[status_bit]) begin
              message = $sformatf("STATUS bit %0d set with no event since its clear", status_bit);
            end
          end
        end
        REG_LOOKUPS, REG_NODE_CORRECTED, REG_NODE_FAILED, REG_RESULT_CORRECTED, REG_RESULT_FAILED: begin
          kind = int'(address - REG_LOOKUPS);
          certain = events_certain(kind, counter_clear_high[kind], snapshot);
          possible = events_possible(kind, counter_clear_low[kind], snapshot);
          if (value < 32'(certain) || value > 32'(possible)) begin
            message = $sformatf("counter %02h reads %0d, expected %0d to %0d", address, value, certain,
                                possible);
          end
          if (counter_read_valid[kind] && value < counter_read_value[kind]) begin
            message = $sformatf("counter %02h fell from %0d to %0d without a clear", address,
                                counter_read_value[kind], value);
          end
          counter_read_valid[kind] = 1'b1;
          counter_read_value[kind] = value;
        end
        REG_EPOCHS: begin
          // The first transfer after a ring reset may carry epochs sampled before the reset began
          first = snapshot - event_bound - 2.0 * core_period;
          zero_allowed = (ring_reset_count > 0) && (ring_release_time > first - 2.0 * ring_period);
          if (zero_allowed && ring_reset_start - event_bound - 2.0 * core_period < first) begin
            first = ring_reset_start - event_bound - 2.0 * core_period;
          end
          // No transfer starts during a core reset, so the ring keeps the epochs sent before it
          if ((core_reset_count > 0) && (core_in_reset || core_release_time > first)
              && core_reset_start - event_bound - 2.0 * core_period < first) begin
            first = core_reset_start - event_bound - 2.0 * core_period;
          end
          if (value[31:16] != '0) begin
            message = $sformatf("EPOCHS reads %08h, reserved bits set", value);
          end
          if (!(zero_allowed && value[7:0] == 8'd0)
              && !epoch_allowed(1'b0, first, snapshot + core_period, value[7:0], unknown)) begin
            if (!unknown) begin
              message = $sformatf("EPOCHS issued epoch %0d not held in the last %0.1f ns", value[7:0],
                                  snapshot - first);
            end
          end
          if (!(zero_allowed && value[15:8] == 8'd0)
              && !epoch_allowed(1'b1, first, snapshot + core_period, value[15:8], unknown)) begin
            if (!unknown) begin
              message = $sformatf("EPOCHS completed epoch %0d not held in the last %0.1f ns", value[15:8],
                                  snapshot - first);
            end
          end
        end
        default: begin
        end
      endcase
      return message;
    endfunction

  endclass

endpackage
