// Register ring node with the status and counter registers and the crossing from the core.
module lpm_ring
  import lpm_pkg::*;
(
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic        event_lookup,
  input  logic        event_node_corrected,
  input  logic        event_node_failed,
  input  logic        event_result_corrected,
  input  logic        event_result_failed,
  input  logic [7:0]  issued_epoch,
  input  logic [7:0]  completed_epoch,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_op,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_op,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data
);

  localparam int KINDS = 5;
  localparam logic [31:0] IDENTIFIER = 32'h4C504D01;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COUNTER = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCHS = 8'h07;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h08;

  // Event kinds in counter order: lookup, node corrected, node failed,
  // result corrected, result failed.
  logic [KINDS-1:0] events;

  // CORE SIDE
  logic       request;
  logic       acknowledge_synced;
  logic       start;
  logic [31:0]      accumulator [KINDS];
  logic [31:0]      accumulated [KINDS];
  logic [KINDS-1:1] occurred;
  logic [KINDS-1:1] occurred_next;
  logic             payload_enable;
  logic             payload_clock;
  logic [31:0]      payload_count [KINDS];
  logic [KINDS-1:1] payload_occurred;
  logic [7:0] payload_issued;
  logic [7:0] payload_completed;

  // RING SIDE
  logic        request_synced;
  logic        acknowledge;
  logic        take;
  logic        in_valid;
  logic        in_enable;
  logic        in_clock;
  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        is_request;
  logic        request_here;
  logic        read_here;
  logic        write_here;
  logic [31:0] read_data;
  logic        out_valid;
  logic        out_enable;
  logic        out_clock;
  logic [1:0]  out_op;
  logic [3:0]  out_hop;
  logic [7:0]  out_addr;
  logic [31:0] out_data;
  logic        register_enable;
  logic        register_clock;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [31:0] counter [KINDS];
  logic [7:0]  epoch_issued;
  logic [7:0]  epoch_completed;
  logic [31:0] scratch;

  assign events = {event_result_failed, event_result_corrected, event_node_failed, event_node_corrected, event_lookup};

  // EVENT ACCUMULATORS
  // Each count is as wide as its counter, so the events of one transfer are exact however long the ring takes none,
  // as during a ring reset, which has no maximum length. The counters add modulo 2^32 and so do the counts. The flag
  // of each error kind records that one occurred since the last transfer and sets its status bit, also when the
  // count has wrapped to zero.
  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    assign accumulated[kind] = accumulator[kind] + {31'd0, events[kind]};
  end

  assign occurred_next = occurred | events[KINDS-1:1];

  // A new transfer starts only once the acknowledge of the last one is low,
  // also after a core reset, so the ring never samples a changing payload.
  assign start = !request && !acknowledge_synced && !core_reset;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      request <= 1'b0;
      for (int kind = 0; kind < KINDS; kind++) begin
        accumulator[kind] <= 32'd0;
      end
      occurred <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        accumulator[kind] <= start ? 32'd0 : accumulated[kind];
      end
      occurred <= start ? '0 : occurred_next;
    end
  end

  // TRANSFER PAYLOAD
  assign payload_enable = start || core_reset;

  lpm_clock_gate u_payload_gate (
    .clock      (core_clock),
    .enable     (payload_enable),
    .test_enable(scan_en),
    .gated_clock(payload_clock)
  );

  // The gate opens in reset, so the payload keeps its value through the mux
  // for a transfer that the ring may still take.
  always_ff @(posedge payload_clock) begin
    if (start) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        payload_count[kind] <= accumulated[kind];
      end
      payload_occurred <= occurred_next;
      payload_issued <= issued_epoch;
      payload_completed <= completed_epoch;
    end
  end

  lpm_sync u_acknowledge_sync (
    .clock   (core_clock),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  // TRANSFER INTO THE RING
  lpm_sync u_request_sync (
    .clock   (ring_clock),
    .data_in (request),
    .data_out(request_synced)
  );

  assign take = request_synced && !acknowledge && !ring_reset;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // INPUT FLIT
  assign in_enable = ring_in_valid || ring_reset;

  lpm_clock_gate u_in_gate (
    .clock      (ring_clock),
    .enable     (in_enable),
    .test_enable(scan_en),
    .gated_clock(in_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge in_clock) begin
    in_op <= ring_in_op;
    in_hop <= ring_in_hop;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // REQUEST DECODE
  assign is_request = (in_op == RING_READ) || (in_op == RING_WRITE);
  assign request_here = in_valid && is_request && (in_hop == 4'd0);
  assign read_here = request_here && (in_op == RING_READ);
  assign write_here = request_here && (in_op == RING_WRITE);

  // READ MULTIPLEXER
  always_comb begin
    read_data = 32'd0;
    case (in_addr)
      ADDRESS_ID: read_data = IDENTIFIER;
      ADDRESS_STATUS: read_data[3:0] = status;
      ADDRESS_COUNTER + 8'd0: read_data = counter[0];
      ADDRESS_COUNTER + 8'd1: read_data = counter[1];
      ADDRESS_COUNTER + 8'd2: read_data = counter[2];
      ADDRESS_COUNTER + 8'd3: read_data = counter[3];
      ADDRESS_COUNTER + 8'd4: read_data = counter[4];
      ADDRESS_EPOCHS: read_data[15:0] = {epoch_completed, epoch_issued};
      ADDRESS_SCRATCH: read_data = scratch;
      default: read_data = 32'd0;
    endcase
  end

  // REGISTERS
  assign register_enable = take || write_here || ring_reset;

  lpm_clock_gate u_register_gate (
    .clock      (ring_clock),
    .enable     (register_enable),
    .test_enable(scan_en),
    .gated_clock(register_clock)
  );

  // Status bits follow counters 1 to 4. An event on the edge of a W1C wins.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status
    assign status_set[bit_index] = take && payload_occurred[bit_index + 1];
  end

  assign status_clear = (write_here && (in_addr == ADDRESS_STATUS)) ? in_data[3:0] : 4'd0;

  always_ff @(posedge register_clock) begin
    if (ring_reset) begin
      status <= 4'd0;
      for (int kind = 0; kind < KINDS; kind++) begin
        counter[kind] <= 32'd0;
      end
      epoch_issued <= 8'd0;
      epoch_completed <= 8'd0;
      scratch <= 32'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;

      // A clear on the edge of an increment leaves the increment.
      for (int kind = 0; kind < KINDS; kind++) begin
        counter[kind] <= ((write_here && (in_addr == ADDRESS_COUNTER + 8'(kind))) ? 32'd0 : counter[kind])
                         + (take ? payload_count[kind] : 32'd0);
      end

      if (take) begin
        epoch_issued <= payload_issued;
        epoch_completed <= payload_completed;
      end

      if (write_here && (in_addr == ADDRESS_SCRATCH)) begin
        scratch <= in_data;
      end
    end
  end

  // OUTPUT FLIT
  assign out_enable = in_valid || ring_reset;

  lpm_clock_gate u_out_gate (
    .clock      (ring_clock),
    .enable     (out_enable),
    .test_enable(scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge out_clock) begin
    out_addr <= in_addr;
    if (request_here) begin
      out_op <= (in_op == RING_READ) ? RING_READ_RESPONSE : RING_WRITE_RESPONSE;
      out_hop <= 4'd0;
      out_data <= read_here ? read_data : in_data;
    end else begin
      out_op <= in_op;
      out_hop <= is_request ? in_hop - 4'd1 : in_hop;
      out_data <= in_data;
    end
  end

  assign ring_out_valid = out_valid && !ring_reset;

  assign ring_out_op = out_op;
  assign ring_out_hop = out_hop;
  assign ring_out_addr = out_addr;
  assign ring_out_data = out_data;

endmodule
