diff -ru a/rtl/coe_array.v b/rtl/coe_array.v
--- a/rtl/coe_array.v
+++ b/rtl/coe_array.v
@@ -151,6 +151,9 @@
   wire [2:0]           start_ctx;
   wire [7:0]           start_first;
   wire [7:0]           start_last;
+  wire                 start_cancel;
+  reg                  cancel_done;
+  reg                  cancel_busy;
   wire                 sq_valid;
   wire [3:0]           sq_lane;
   wire [2:0]           sq_ctx;
@@ -188,6 +191,9 @@
     .start_ctx       (start_ctx),
     .start_first     (start_first),
     .start_last      (start_last),
+    .start_cancel    (start_cancel),
+    .cancel_done     (cancel_done),
+    .cancel_busy     (cancel_busy),
     .sq_valid        (sq_valid),
     .sq_lane         (sq_lane),
     .sq_ctx          (sq_ctx),
@@ -204,6 +210,8 @@
 
   // LANES
   wire [NUM_LANES-1:0]     lane_sr_valid;
+  wire [NUM_LANES-1:0]     lane_cancel_done;
+  wire [NUM_LANES-1:0]     lane_cancel_busy;
   wire [NUM_LANES*64-1:0]  lane_sr_data;
   wire [NUM_LANES-1:0]     iq_valid;
   wire [NUM_LANES*128-1:0] iq_data;
@@ -237,6 +245,9 @@
         .start_ctx    (start_ctx),
         .start_first  (start_first),
         .start_last   (start_last),
+        .start_cancel (start_cancel),
+        .cancel_done  (lane_cancel_done[i]),
+        .cancel_busy  (lane_cancel_busy[i]),
         .sq_valid     (sq_valid),
         .sq_lane      (sq_lane),
         .sq_ctx       (sq_ctx),
@@ -269,6 +280,11 @@
     end
   end
 
+  always @(*) begin
+    cancel_done = |lane_cancel_done;
+    cancel_busy = |lane_cancel_busy;
+  end
+
   assign fail_bits = {bank_fail, lane_fail};
 
   // ISSUE
diff -ru a/rtl/coe_cfg_loader.v b/rtl/coe_cfg_loader.v
--- a/rtl/coe_cfg_loader.v
+++ b/rtl/coe_cfg_loader.v
@@ -33,6 +33,9 @@
   output wire [2:0]           start_ctx,
   output wire [7:0]           start_first,
   output wire [7:0]           start_last,
+  output reg                  start_cancel,
+  input  wire                 cancel_done,
+  input  wire                 cancel_busy,
 
   output reg                  sq_valid,
   output wire [3:0]           sq_lane,
@@ -54,6 +57,7 @@
   localparam [3:0] KIND_READ_COUNTER = 4'd3;
   localparam [3:0] KIND_START        = 4'd4;
   localparam [3:0] KIND_READ_STATUS  = 4'd5;
+  localparam [3:0] KIND_CANCEL       = 4'd6;
 
   localparam [2:0] STATUS_OK           = 3'd0;
   localparam [2:0] STATUS_BAD_KIND     = 3'd1;
@@ -133,8 +137,8 @@
   wire [8:0]  head_count  = in_data0[39:31];
   wire [9:0]  range_end   = {2'b00, head_addr} + {1'b0, head_count};
 
-  wire kind_known   = (head_kind >= KIND_WRITE_TASKS) & (head_kind <= KIND_READ_STATUS);
-  wire uses_lane    = (head_kind == KIND_WRITE_TASKS) | (head_kind == KIND_START) |
+  wire kind_known   = (head_kind >= KIND_WRITE_TASKS) & (head_kind <= KIND_CANCEL);
+  wire uses_lane    = (head_kind == KIND_WRITE_TASKS) | (head_kind == KIND_START) | (head_kind == KIND_CANCEL) |
                       ((head_kind == KIND_READ_STATUS) & ~head_target);
   wire uses_range   = (head_kind == KIND_WRITE_TASKS) | (head_kind == KIND_START);
   wire lane_bad     = ({1'b0, head_lane} >= NUM_LANES);
@@ -198,6 +202,8 @@
   wire [63:0] reply_header = {kind, 1'b0, status, 40'd0, tag};
   wire [63:0] mbist_word   = {mbist_done, |mbist_fail_bits, mbist_active, {(61-FAIL_BITS){1'b0}}, mbist_fail_bits};
   wire        busy_context = (sr_data[63:62] == 2'd1) | (sr_data[63:62] == 2'd2);
+  wire        run_context  = (sr_data[63:62] == 2'd1);
+  wire        cancel_now   = (kind == KIND_CANCEL) & (status == STATUS_OK);
   wire        reply_more   = (status == STATUS_OK) & ((kind == KIND_READ_COUNTER) | (kind == KIND_READ_STATUS));
 
   assign tw_lane     = lane;
@@ -250,10 +256,12 @@
       side_valid  <= 1'b0;
       sq_valid    <= 1'b0;
       start_valid <= 1'b0;
+      start_cancel <= 1'b0;
     end else begin
       tw_valid    <= send_high | send_low;
       sq_valid    <= 1'b0;
       start_valid <= 1'b0;
+      start_cancel <= 1'b0;
       credits     <= credits - {1'b0, send_high | send_low} + {1'b0, lane_done};
       if (send_high)
         low_pending <= 1'b1;
@@ -283,7 +291,7 @@
                   side_valid <= in_last0;
                   side_op    <= 1'b1;
                 end
-                KIND_START: begin
+                KIND_START, KIND_CANCEL: begin
                   status <= in_last0 ? STATUS_OK : STATUS_BAD_LENGTH;
                   state  <= in_last0 ? ST_QUERY : ST_DROP;
                 end
@@ -337,7 +345,7 @@
 
         ST_DROP: begin
           if (drop_take & in_last0) begin
-            if (kind == KIND_START & status == STATUS_BAD_LENGTH)
+            if (((kind == KIND_START) | (kind == KIND_CANCEL)) & status == STATUS_BAD_LENGTH)
               state <= ST_QUERY;
             else
               state <= ST_FINISH;
@@ -363,16 +371,28 @@
             state <= ST_REPLY;
         end
 
+        // A cancel goes out on the START bus and the lane answers from the
+        // context's state at the edge where it applies it. A CANCEL of the
+        // wrong length only reads the status, which changes nothing.
         ST_QUERY: begin
           if (rsp_room) begin
-            sq_valid <= 1'b1;
-            state    <= ST_QUERY_WAIT;
+            sq_valid     <= ~cancel_now;
+            start_cancel <= cancel_now;
+            state        <= ST_QUERY_WAIT;
           end
         end
 
         ST_QUERY_WAIT: begin
-          if (sr_valid) begin
-            if (kind == KIND_START) begin
+          if (cancel_done) begin
+            if (cancel_busy)
+              status <= STATUS_CONTEXT_BUSY;
+            state <= ST_REPLY;
+          end else if (sr_valid) begin
+            if (kind == KIND_CANCEL) begin
+              if (run_context)
+                status <= STATUS_CONTEXT_BUSY;
+              state <= ST_REPLY;
+            end else if (kind == KIND_START) begin
               if (busy_context)
                 status <= STATUS_CONTEXT_BUSY;
               else if (status == STATUS_OK)
@@ -422,7 +442,7 @@
       kind          <= head_kind;
       lane          <= head_lane;
       target_mbist  <= head_target;
-      query_context       <= (head_kind == KIND_START) ? in_data0[55:53] : 3'd0;
+      query_context       <= ((head_kind == KIND_START) | (head_kind == KIND_CANCEL)) ? in_data0[55:53] : 3'd0;
       first_addr    <= head_addr;
       last_addr     <= head_addr + head_count[7:0] - 8'd1;
       counter_index <= in_data0[29:20];
diff -ru a/rtl/coe_lane.v b/rtl/coe_lane.v
--- a/rtl/coe_lane.v
+++ b/rtl/coe_lane.v
@@ -23,6 +23,9 @@
   input  wire [2:0]   start_ctx,
   input  wire [7:0]   start_first,
   input  wire [7:0]   start_last,
+  input  wire         start_cancel,
+  output reg          cancel_done,
+  output reg          cancel_busy,
   input  wire         sq_valid,
   input  wire [3:0]   sq_lane,
   input  wire [2:0]   sq_ctx,
@@ -53,6 +56,7 @@
   integer m;
   integer n;
   integer p;
+  integer q;
 
   // CONTEXT TABLE
   reg  [15:0] state;
@@ -95,10 +99,28 @@
   wire [127:0] request = {hi_rdata[63:26], tag, lo_rdata[57:0]};
   localparam [127:0] LANE_FIELD = {38'd0, 17'd0, LANE, 11'd0, 58'd0};
 
-  // START
+  // START AND CANCEL
   wire       start_hit = start_valid & (start_lane == LANE);
   wire [7:0] start_onehot = {8{start_hit}} & (8'b1 << start_ctx);
 
+  // The START bus crosses the die, so a cancel is registered here first and
+  // decided one edge later, beside the context table.
+  reg        cancel_hit;
+  reg  [2:0] cancel_ctx;
+  wire [7:0] cancel_onehot = {8{cancel_hit}} & (8'b1 << cancel_ctx);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      cancel_hit <= 1'b0;
+    end else begin
+      cancel_hit <= start_cancel & (start_lane == LANE);
+    end
+  end
+
+  always @(posedge clk) begin
+    cancel_ctx <= start_ctx;
+  end
+
   // CREDITS
   reg  [1:0] credit;
   reg        pop_q;
@@ -222,6 +244,37 @@
     end
   end
 
+  // CANCEL VERDICT
+  // A wake registered for this edge beats the cancel, so the context still
+  // goes RUN or DONE and the cancel is refused.
+  reg  [1:0] cancel_state;
+  reg        cancel_wake;
+
+  always @* begin
+    cancel_state = 2'd0;
+    cancel_wake = 1'b0;
+    for (q = 0; q < 8; q = q + 1) begin
+      if (cancel_onehot[q]) begin
+        cancel_state = state[2*q +: 2];
+        cancel_wake = wake[q];
+      end
+    end
+  end
+
+  wire       cancel_refused = (cancel_state == ST_RUN) | ((cancel_state == ST_WAIT) & cancel_wake);
+  wire       cancel_apply = ~cancel_refused & cancel_state[1];
+  wire [7:0] drop_onehot = {8{cancel_apply}} & cancel_onehot;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      cancel_done <= 1'b0;
+      cancel_busy <= 1'b0;
+    end else begin
+      cancel_done <= cancel_hit;
+      cancel_busy <= cancel_hit & cancel_refused;
+    end
+  end
+
   // CONTEXT UPDATE
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -257,6 +310,18 @@
             next_known[k] <= 1'b1;
           end
         end
+
+        // A cancel never meets a START or an arm of its context at one
+        // edge, so it is applied last, over the update above. An IDLE
+        // context keeps no next-opcode note, which drops a late one.
+        if (drop_onehot[k]) begin
+          state[2*k +: 2] <= ST_IDLE;
+          passed[k] <= 1'b0;
+          woken[k] <= 1'b0;
+        end
+        if (drop_onehot[k] | (state[2*k +: 2] == ST_IDLE)) begin
+          next_known[k] <= 1'b0;
+        end
       end
     end
   end
@@ -288,6 +353,7 @@
     .bc_index      (bc_index),
     .bc_value      (bc_value),
     .arm           (arm_onehot),
+    .disarm        (drop_onehot),
     .arm_index     (hi_rdata[35:26]),
     .arm_threshold ({hi_rdata[25:0], lo_rdata[63:58]}),
     .wake          (wake),
diff -ru a/rtl/coe_wake_matcher.v b/rtl/coe_wake_matcher.v
--- a/rtl/coe_wake_matcher.v
+++ b/rtl/coe_wake_matcher.v
@@ -9,6 +9,7 @@
   input  wire [39:0]            bc_index,
   input  wire [127:0]           bc_value,
   input  wire [CONTEXTS-1:0]    arm,
+  input  wire [CONTEXTS-1:0]    disarm,
   input  wire [9:0]             arm_index,
   input  wire [31:0]            arm_threshold,
   output reg  [CONTEXTS-1:0]    wake,
@@ -71,13 +72,14 @@
   end
 
   // WAKE
+  // A cancel disarms its context and drops a match found in the same cycle.
   always @(posedge clk) begin
     if (!rst_n) begin
       armed <= {CONTEXTS{1'b0}};
       wake  <= {CONTEXTS{1'b0}};
     end else begin
-      armed <= (armed & ~match) | arm;
-      wake  <= match;
+      armed <= ((armed & ~match) | arm) & ~disarm;
+      wake  <= match & ~disarm;
     end
   end
 
