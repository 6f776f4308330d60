--- a/rtl/lpm_level.sv
+++ b/rtl/lpm_level.sv
@@ -23,6 +23,7 @@
   localparam int RESULT_BASE_BITS = POISON_BIT - RESULT_BASE_LSB;
   localparam int LOW_BITS = 5;  // low result index bits added in D
   localparam int UPPER_BITS = RESULT_INDEX_BITS - LOW_BITS;
+  localparam logic [5:0] POISON_POSITION = code_position(POISON_BIT);
 
   typedef struct packed {
     logic       valid;
@@ -181,6 +182,7 @@
   logic [7:0]                  syndrome_low_c;
   logic [7:0]                  syndrome_high_c;
   logic                        parity_c;
+  logic                        poison_c;
   logic                        payload_c_clock;
   logic                        word_c_clock;
 
@@ -219,14 +221,19 @@
     syndrome_low_c <= syndrome_low;
     syndrome_high_c <= syndrome_high;
     parity_c <= parity;
+    poison_c <= bank_data[POISON_BIT];
   end
 
   // Error decode
   logic double_error;
+  logic poison;
+  logic uncorrectable;
   logic read_good;
 
   assign double_error = !parity_c && !(syndrome_low_c[0] && syndrome_high_c[0]);
-  assign read_good = read_c && !double_error;
+  assign poison = poison_c ^ (parity_c && syndrome_high_c[POISON_POSITION[5:3]] && syndrome_low_c[POISON_POSITION[2:0]]);
+  assign uncorrectable = double_error || poison;
+  assign read_good = read_c && !uncorrectable;
 
   // Corrected fields
   logic [INTERNAL_BITS-1:0]    internal;
@@ -274,15 +281,17 @@
   assign upper_next = result_base[RESULT_INDEX_BITS-1:LOW_BITS] + UPPER_BITS'(1);
 
   // Walk state after this node
+  // A poisoned read without a double error sets hit beside node_failed. A failed walk has hit low otherwise,
+  // so the result stage tells a poisoned walk by the pair and reads no result for it.
   control_t control_next;
 
   always_comb begin
     control_next = control_c;
     if (read_c) begin
-      control_next.live = !double_error && external_bit && !LAST;
-      control_next.hit = !double_error && (control_c.hit || match != 4'd0 || (LAST && external_bit));
+      control_next.live = !uncorrectable && external_bit && !LAST;
+      control_next.hit = !double_error && (poison || control_c.hit || match != 4'd0 || (LAST && external_bit));
       control_next.node_corrected = control_c.node_corrected || parity_c;
-      control_next.node_failed = control_c.node_failed || double_error;
+      control_next.node_failed = control_c.node_failed || uncorrectable;
     end
   end
 
@@ -307,7 +316,7 @@
     end else begin
       control_d <= control_next;
       select_d <= read_good ? match : 4'd0;
-      clear_d <= read_c && double_error;
+      clear_d <= read_c && uncorrectable;
     end
   end
 
--- a/rtl/lpm_result.sv
+++ b/rtl/lpm_result.sv
@@ -18,7 +18,8 @@
   output logic        event_node_corrected,
   output logic        event_node_failed,
   output logic        event_result_corrected,
-  output logic        event_result_failed
+  output logic        event_result_failed,
+  output logic        event_poison
 );
 
   localparam logic [5:0] LAST_POSITION = code_position(RESULT_DATA_BITS - 1);
@@ -117,6 +118,7 @@
   logic                   read_r;
   logic                   node_corrected_r;
   logic                   node_failed_r;
+  logic                   poisoned_r;
   logic [15:0]            tag_r;
   logic [LENGTH_BITS-1:0] length_r;
   logic [7:0]             epoch_r;
@@ -130,12 +132,14 @@
       read_r <= 1'b0;
       node_corrected_r <= 1'b0;
       node_failed_r <= 1'b0;
+      poisoned_r <= 1'b0;
     end else begin
       lookup_r <= valid_t && !update_t;
       commit_r <= valid_t && update_t && (op_t == OP_NODE_COMMIT || op_t == OP_ROOT_COMMIT);
       read_r <= result_read;
       node_corrected_r <= node_corrected_t;
       node_failed_r <= node_failed_t;
+      poisoned_r <= hit_t && node_failed_t;
     end
   end
 
@@ -173,6 +177,7 @@
   logic                        read_c;
   logic                        node_corrected_c;
   logic                        node_failed_c;
+  logic                        poisoned_c;
   logic [15:0]                 tag_c;
   logic [LENGTH_BITS-1:0]      length_c;
   logic [7:0]                  epoch_c;
@@ -189,12 +194,14 @@
       read_c <= 1'b0;
       node_corrected_c <= 1'b0;
       node_failed_c <= 1'b0;
+      poisoned_c <= 1'b0;
     end else begin
       lookup_c <= lookup_r;
       commit_c <= commit_r;
       read_c <= read_r;
       node_corrected_c <= node_corrected_r;
       node_failed_c <= node_failed_r;
+      poisoned_c <= poisoned_r;
     end
   end
 
@@ -246,6 +253,7 @@
   logic done_valid_q;
   logic node_corrected_q;
   logic node_failed_q;
+  logic poisoned_q;
   logic result_corrected_q;
   logic result_failed_q;
   logic result_clock;
@@ -257,6 +265,7 @@
       done_valid_q <= 1'b0;
       node_corrected_q <= 1'b0;
       node_failed_q <= 1'b0;
+      poisoned_q <= 1'b0;
       result_corrected_q <= 1'b0;
       result_failed_q <= 1'b0;
     end else begin
@@ -264,6 +273,7 @@
       done_valid_q <= commit_c;
       node_corrected_q <= lookup_c && node_corrected_c;
       node_failed_q <= lookup_c && node_failed_c;
+      poisoned_q <= lookup_c && poisoned_c;
       result_corrected_q <= lookup_c && result_corrected;
       result_failed_q <= lookup_c && result_failed;
     end
@@ -301,6 +311,7 @@
   assign event_lookup = rs_valid;
   assign event_node_corrected = node_corrected_q && !reset;
   assign event_node_failed = node_failed_q && !reset;
+  assign event_poison = poisoned_q && !reset;
   assign event_result_corrected = result_corrected_q && !reset;
   assign event_result_failed = result_failed_q && !reset;
 
--- a/rtl/lpm_ring.sv
+++ b/rtl/lpm_ring.sv
@@ -12,6 +12,7 @@
   input  logic        event_node_failed,
   input  logic        event_result_corrected,
   input  logic        event_result_failed,
+  input  logic        event_poison,
   input  logic [7:0]  issued_epoch,
   input  logic [7:0]  completed_epoch,
   input  logic        ring_in_valid,
@@ -52,6 +53,9 @@
   logic             payload_clock;
   logic [31:0]      payload_count [KINDS];
   logic [KINDS-1:1] payload_occurred;
+  logic             poison_pending;
+  logic             poison_accumulated;
+  logic             payload_poison;
   logic [7:0] payload_issued;
   logic [7:0] payload_completed;
 
@@ -80,9 +84,9 @@
   logic [31:0] out_data;
   logic        register_enable;
   logic        register_clock;
-  logic [3:0]  status;
-  logic [3:0]  status_set;
-  logic [3:0]  status_clear;
+  logic [4:0]  status;
+  logic [4:0]  status_set;
+  logic [4:0]  status_clear;
   logic [31:0] counter [KINDS];
   logic [7:0]  epoch_issued;
   logic [7:0]  epoch_completed;
@@ -100,6 +104,7 @@
   end
 
   assign occurred_next = occurred | events[KINDS-1:1];
+  assign poison_accumulated = poison_pending || event_poison;
 
   // A new transfer starts only once the acknowledge of the last one is low,
   // also after a core reset, so the ring never samples a changing payload.
@@ -112,6 +117,7 @@
         accumulator[kind] <= 32'd0;
       end
       occurred <= '0;
+      poison_pending <= 1'b0;
     end else begin
       if (start) begin
         request <= 1'b1;
@@ -122,6 +128,7 @@
         accumulator[kind] <= start ? 32'd0 : accumulated[kind];
       end
       occurred <= start ? '0 : occurred_next;
+      poison_pending <= !start && poison_accumulated;
     end
   end
 
@@ -145,6 +152,7 @@
       payload_occurred <= occurred_next;
       payload_issued <= issued_epoch;
       payload_completed <= completed_epoch;
+      payload_poison <= poison_accumulated;
     end
   end
 
@@ -209,7 +217,7 @@
     read_data = 32'd0;
     case (in_addr)
       ADDRESS_ID: read_data = IDENTIFIER;
-      ADDRESS_STATUS: read_data[3:0] = status;
+      ADDRESS_STATUS: read_data[4:0] = status;
       ADDRESS_COUNTER + 8'd0: read_data = counter[0];
       ADDRESS_COUNTER + 8'd1: read_data = counter[1];
       ADDRESS_COUNTER + 8'd2: read_data = counter[2];
@@ -231,16 +239,17 @@
     .gated_clock(register_clock)
   );
 
-  // Status bits follow counters 1 to 4. An event on the edge of a W1C wins.
+  // Status bits 0 to 3 follow counters 1 to 4, and bit 4 the poison flag. An event on the edge of a W1C wins.
   for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status
     assign status_set[bit_index] = take && payload_occurred[bit_index + 1];
   end
 
-  assign status_clear = (write_here && (in_addr == ADDRESS_STATUS)) ? in_data[3:0] : 4'd0;
+  assign status_set[4] = take && payload_poison;
+  assign status_clear = (write_here && (in_addr == ADDRESS_STATUS)) ? in_data[4:0] : 5'd0;
 
   always_ff @(posedge register_clock) begin
     if (ring_reset) begin
-      status <= 4'd0;
+      status <= 5'd0;
       for (int kind = 0; kind < KINDS; kind++) begin
         counter[kind] <= 32'd0;
       end
--- a/rtl/papeete_lpm.sv
+++ b/rtl/papeete_lpm.sv
@@ -59,6 +59,7 @@
   logic        event_node_failed;
   logic        event_result_corrected;
   logic        event_result_failed;
+  logic        event_poison;
   logic [7:0]  issued_epoch;
   logic [7:0]  completed_epoch;
 
@@ -130,7 +131,8 @@
     .event_node_corrected  (event_node_corrected),
     .event_node_failed     (event_node_failed),
     .event_result_corrected(event_result_corrected),
-    .event_result_failed   (event_result_failed)
+    .event_result_failed   (event_result_failed),
+    .event_poison          (event_poison)
   );
 
   // UPDATE AND EPOCH UNIT
@@ -169,6 +171,7 @@
     .event_node_failed     (event_node_failed),
     .event_result_corrected(event_result_corrected),
     .event_result_failed   (event_result_failed),
+    .event_poison          (event_poison),
     .issued_epoch          (issued_epoch),
     .completed_epoch       (completed_epoch),
     .ring_in_valid         (ring_in_valid),
