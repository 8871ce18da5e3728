--- a/model/coe_ref_model.sv
+++ b/model/coe_ref_model.sv
@@ -14,12 +14,22 @@
   localparam int WAKE_BOUND = 8;
   localparam int SET_WINDOW_EDGES = 32;
 
+  // CANCEL is applied in its lane no earlier than APPLY_EDGES after the edge that took its
+  // last word. A context rests at a WAIT or DONE no earlier than REACH_EDGES plus one edge per
+  // task after what released it. A settled WAIT is left within WAKE_BOUND of the event that
+  // satisfies it, or SET_LEAVE_EDGES of a SET.
+  localparam int APPLY_EDGES = 2;
+  localparam int REACH_EDGES = 3;
+  localparam int SET_LEAVE_EDGES = 40;
+  localparam int STOP_KEEP_EDGES = 1000;
+
   // REQUEST KINDS
   localparam bit [3:0] KIND_WRITE_TASKS = 4'd1;
   localparam bit [3:0] KIND_SET_COUNTER = 4'd2;
   localparam bit [3:0] KIND_READ_COUNTER = 4'd3;
   localparam bit [3:0] KIND_START = 4'd4;
   localparam bit [3:0] KIND_READ_STATUS = 4'd5;
+  localparam bit [3:0] KIND_CANCEL = 4'd6;
 
   // STATUS CODES
   localparam bit [3:0] STATUS_OK = 4'd0;
@@ -55,6 +65,9 @@
     bit [127:0] data;
     int         wake_edge;    // event edge that released it, -1 when none
     bit         timed;        // held to the wake bound
+    int         run;          // START that fetched it
+    int         segment;      // stops of that run before it
+    int         created;      // edge the model released it, or cancelled its run when optional
   } work_t;
 
   typedef struct packed {
@@ -66,8 +79,26 @@
     int        index;
     int        request_edge;  // edge that took cfg_last
     bit [31:0] value;         // counter value when the request was taken
+    int        context_id;
+    bit        open;          // CANCEL whose code the lane decides
   } response_t;
 
+  // A WAIT or DONE that a run rests at
+  typedef struct packed {
+    bit [3:0] lane;
+    bit [2:0] context_id;
+    int index;
+    int state;
+    int reach_edge;           // earliest edge the array can be there
+    int leave_edge;           // latest edge it can still be there, -1 when not known
+  } stop_t;
+
+  typedef struct packed {
+    bit [63:0] data;
+    bit        last;
+    int        taken;
+  } held_word_t;
+
   class coe_ref_model;
 
     int errors;
@@ -101,6 +132,20 @@
     int        last_issued [LANES][CONTEXTS];
     work_t     pending [$];
 
+    // CANCEL
+    int        run_id [LANES][CONTEXTS];
+    int        stop_count [LANES][CONTEXTS];
+    stop_t     stops [$];
+    int        last_change [LANES][CONTEXTS];
+    int        issued_segment [LANES][CONTEXTS];
+    int        open_cancels [LANES][CONTEXTS];
+    work_t     optional_work [$];   // may leave or not, since the cancel met the run between stops
+    held_word_t held [$];           // words behind a START that waits for a CANCEL's code
+    int        cancel_expect [int]; // by tag, set by the bench
+    int        cancel_result [int];
+    int        optional_created;
+    int        optional_issued;
+
     // LOADER
     int        loader_state;      // 0 header, 1 payload, 2 drop
     bit [63:0] loader_header;
@@ -138,6 +183,8 @@
       work_count = 0;
       response_count = 0;
       exact_status_count = 0;
+      optional_created = 0;
+      optional_issued = 0;
       event_count[0] = 0;
       event_count[1] = 0;
       mbist_active = 0;
@@ -174,6 +221,11 @@
           run_first[l][k] = -1;
           start_edge[l][k] = 0;
           last_issued[l][k] = -2;
+          run_id[l][k] = 0;
+          stop_count[l][k] = 0;
+          last_change[l][k] = -1000;
+          issued_segment[l][k] = -1;
+          open_cancels[l][k] = 0;
         end
         // A write taken shortly before the reset may never have reached the SRAM.
         for (int a = 0; a < 256; a++)
@@ -189,6 +241,9 @@
       ambiguous_index = -1;
       candidates.delete();
       pending.delete();
+      stops.delete();
+      optional_work.delete();
+      held.delete();
       responses.delete();
       loader_state = 0;
       rsp_in_packet = 0;
@@ -308,7 +363,7 @@
       run_length = 0;
       first_address = -1;
       foreach (pending[i])
-        if (pending[i].lane == lane && pending[i].context_id == context_id) begin
+        if (pending[i].lane == lane && pending[i].context_id == context_id && pending[i].run == run_id[lane][context_id]) begin
           if (run_length != 0 && pending[i].address != next_address)
             break;
           if (run_length == 0)
@@ -323,8 +378,16 @@
       return first_address == last_issued[lane][context_id] + 1;
     endfunction
 
+    function bit has_optional(int lane, int context_id);
+      foreach (optional_work[i])
+        if (optional_work[i].lane == lane && optional_work[i].context_id == context_id)
+          return 1;
+      return 0;
+    endfunction
+
     function bit startable(int lane, int context_id);
-      return (state[lane][context_id] == CTX_IDLE || state[lane][context_id] == CTX_DONE) && settled(lane, context_id, now);
+      return (state[lane][context_id] == CTX_IDLE || state[lane][context_id] == CTX_DONE) && settled(lane, context_id, now) &&
+             open_cancels[lane][context_id] == 0 && !has_optional(lane, context_id);
     endfunction
 
     function bit all_settled();
@@ -347,10 +410,36 @@
       end
     endfunction
 
+    function void add_stop(int lane, int context_id, int stop_state, int reach_edge, int leave_edge);
+      stop_t stop;
+      stop.lane = lane;
+      stop.context_id = context_id;
+      stop.index = stop_count[lane][context_id];
+      stop.state = stop_state;
+      stop.reach_edge = reach_edge;
+      stop.leave_edge = leave_edge;
+      for (int i = stops.size() - 1; i >= 0; i--)
+        if ((stops[i].leave_edge >= 0 && stops[i].leave_edge < now - STOP_KEEP_EDGES) ||
+            stops[i].index < issued_segment[stops[i].lane][stops[i].context_id])
+          stops.delete(i);
+      stops.push_back(stop);
+      stop_count[lane][context_id]++;
+    endfunction
+
+    function void forget_stops(int lane, int context_id);
+      for (int i = stops.size() - 1; i >= 0; i--)
+        if (stops[i].lane == lane && stops[i].context_id == context_id)
+          stops.delete(i);
+    endfunction
+
     function void advance(int lane, int context_id, int wake_edge);
+      int decoded;
+      decoded = 0;
+      last_change[lane][context_id] = now;
       while (state[lane][context_id] == CTX_RUN) begin
         bit [7:0] task_address;
         bit [127:0] task_word;
+        decoded++;
         task_address = address[lane][context_id];
         if (!task_known[lane][task_address]) begin
           fail($sformatf("bench: lane %0d context %0d runs into task %0d whose content is unknown", lane, context_id, task_address));
@@ -363,6 +452,7 @@
           threshold[lane][context_id] = task_word[89:58];
           if (counter_satisfied(task_word[99:90], task_word[89:58])) begin
             busy_until[lane][context_id] = ((busy_until[lane][context_id] > now) ? busy_until[lane][context_id] : now) + WAIT_PASS_EDGES;
+            add_stop(lane, context_id, CTX_WAIT, now + REACH_EDGES + decoded, -1);
             step(lane, context_id);
           end else begin
             state[lane][context_id] = CTX_WAIT;
@@ -377,11 +467,16 @@
           work.data[89:58] = {17'b0, 4'(lane), 3'(context_id), task_address};
           work.wake_edge = wake_edge;
           work.timed = 0;
+          work.run = run_id[lane][context_id];
+          work.segment = stop_count[lane][context_id];
+          work.created = now;
           pending.push_back(work);
           step(lane, context_id);
         end
         wake_edge = -1;
       end
+      if (state[lane][context_id] == CTX_WAIT || state[lane][context_id] == CTX_DONE)
+        add_stop(lane, context_id, state[lane][context_id], now + REACH_EDGES + decoded, -1);
     endfunction
 
     // A wake is timed only when the port is free: nothing else released or queued, and the
@@ -393,9 +488,20 @@
         for (int k = 0; k < CONTEXTS; k++)
           if (state[l][k] == CTX_WAIT && wait_index[l][k] == index[9:0] && counter_satisfied(index, threshold[l][k])) begin
             int wake_edge;
+            int leave_edge;
+            // The array may not have armed the wait yet, and then its probe wakes it later.
+            if (!settled(l, k, now))
+              leave_edge = -1;
+            else
+              leave_edge = now + (from_event ? WAKE_BOUND : SET_LEAVE_EDGES);
             wake_edge = (from_event && now - blocked_since[l][k] >= ARM_EDGES) ? now : -1;
             if (busy_until[l][k] < now + SETTLE_EDGES)
               busy_until[l][k] = now + SETTLE_EDGES;
+            for (int i = stops.size() - 1; i >= 0; i--)
+              if (stops[i].lane == l && stops[i].context_id == k) begin
+                stops[i].leave_edge = leave_edge;
+                break;
+              end
             step(l, k);
             advance(l, k, wake_edge);
           end
@@ -412,6 +518,10 @@
       run_first[lane][context_id] = first;
       start_edge[lane][context_id] = now;
       last_issued[lane][context_id] = -2;
+      run_id[lane][context_id]++;
+      stop_count[lane][context_id] = 0;
+      forget_stops(lane, context_id);
+      issued_segment[lane][context_id] = -1;
       advance(lane, context_id, -1);
     endfunction
 
@@ -420,6 +530,7 @@
       int lane;
       int context_id;
       int found;
+      int optional;
       lane = data[72:69];
       context_id = data[68:66];
       work_count++;
@@ -433,6 +544,35 @@
       foreach (pending[i])
         if (found < 0 && pending[i].lane == lane && pending[i].context_id == context_id)
           found = i;
+      optional = -1;
+      foreach (optional_work[i])
+        if (optional < 0 && optional_work[i].lane == lane && optional_work[i].context_id == context_id)
+          optional = i;
+
+      // optional requests
+      // They come after the context's other requests, and once one is passed over the rest of
+      // them can no longer leave.
+      if (optional >= 0 && found < 0) begin
+        if (optional_work[optional].data == data) begin
+          optional_work.delete(optional);
+          optional_issued++;
+          last_work_edge[lane][context_id] = now;
+          if (busy_until[lane][context_id] < now + SETTLE_EDGES)
+            busy_until[lane][context_id] = now + SETTLE_EDGES;
+          return;
+        end
+        for (int i = optional_work.size() - 1; i >= 0; i--)
+          if (optional_work[i].lane == lane && optional_work[i].context_id == context_id)
+            optional_work.delete(i);
+      end
+
+      // A lane issues in the order it decodes, so a request released after a cancel shows that
+      // the optional requests of that cancel in its lane are gone.
+      if (found >= 0)
+        for (int i = optional_work.size() - 1; i >= 0; i--)
+          if (optional_work[i].lane == lane && optional_work[i].created < pending[found].created)
+            optional_work.delete(i);
+
       if (found < 0) begin
         fail($sformatf("unexpected work request lane %0d context %0d address %0d: %032h", lane, context_id, data[65:58], data));
         return;
@@ -449,7 +589,11 @@
         if (latency > WAKE_BOUND)
           fail($sformatf("wake to work request took %0d edges (lane %0d context %0d, event at edge %0d)", latency, lane, context_id, pending[found].wake_edge));
       end
-      last_issued[lane][context_id] = pending[found].address;
+      if (pending[found].run == run_id[lane][context_id]) begin
+        last_issued[lane][context_id] = pending[found].address;
+        if (pending[found].segment > issued_segment[lane][context_id])
+          issued_segment[lane][context_id] = pending[found].segment;
+      end
       pending.delete(found);
       last_work_edge[lane][context_id] = now;
       if (busy_until[lane][context_id] < now + SETTLE_EDGES)
@@ -467,6 +611,10 @@
       response.index = loader_header[29:20];
       response.request_edge = now;
       response.value = value[response.index];
+      response.context_id = loader_header[55:53];
+      response.open = response.kind == KIND_CANCEL && (status == STATUS_OK || status == STATUS_BAD_LENGTH);
+      if (response.open)
+        open_cancels[response.lane][response.context_id]++;
       if (status == STATUS_OK) begin
         if (response.kind == KIND_READ_COUNTER)
           response.payload = PAYLOAD_COUNTER;
@@ -486,17 +634,23 @@
       lane = header[59:56];
       first = header[47:40];
       count = header[39:31];
-      if (kind < 1 || kind > 5)
+      if (kind < 1 || kind > 6)
         return STATUS_BAD_KIND;
       if (mbist_active && kind != KIND_READ_STATUS)
         return STATUS_MBIST_MODE;
-      if ((kind == KIND_WRITE_TASKS || kind == KIND_START || (kind == KIND_READ_STATUS && !header[52])) && lane >= LANES)
+      if ((kind == KIND_WRITE_TASKS || kind == KIND_START || kind == KIND_CANCEL || (kind == KIND_READ_STATUS && !header[52])) &&
+          lane >= LANES)
         return STATUS_BAD_LANE;
       if ((kind == KIND_WRITE_TASKS || kind == KIND_START) && (count == 0 || first + count > 256))
         return STATUS_BAD_RANGE;
       if (kind == KIND_START) begin
         int context_id;
         context_id = header[55:53];
+        if (has_optional(lane, context_id))
+          fail($sformatf("bench: START on lane %0d context %0d while requests of its cancelled run may still leave", lane,
+                         context_id));
+        if (state[lane][context_id] == CTX_IDLE)
+          return STATUS_OK;
         if (state[lane][context_id] == CTX_WAIT || surely_running(lane, context_id))
           return STATUS_CONTEXT_BUSY;
         if (!settled(lane, context_id, now))
@@ -522,6 +676,16 @@
     endfunction
 
     function void cfg_accept(bit [63:0] data, bit last);
+      // A START behind an open CANCEL of its context is judged once the CANCEL has its code.
+      if (held.size() != 0 || (loader_state == 0 && data[63:60] == KIND_START && data[59:56] < LANES &&
+                               open_cancels[data[59:56]][data[55:53]] != 0)) begin
+        held_word_t word;
+        word.data = data;
+        word.last = last;
+        word.taken = now;
+        held.push_back(word);
+        return;
+      end
       case (loader_state)
         0: begin
           bit [3:0] status;
@@ -603,6 +767,100 @@
       endcase
     endfunction
 
+    // CANCEL
+    function void release_held();
+      held_word_t words [$];
+      int edge_now;
+      words = held;
+      held.delete();
+      edge_now = now;
+      foreach (words[i]) begin
+        now = words[i].taken;
+        cfg_accept(words[i].data, words[i].last);
+      end
+      now = edge_now;
+    endfunction
+
+    // The run rested at stop first when the cancel took it. Its later requests up to stop last
+    // may still leave, and any after that must not.
+    function void drop_run(int lane, int context_id, int first, int last);
+      work_t kept [$];
+      foreach (pending[i])
+        if (pending[i].lane == lane && pending[i].context_id == context_id && pending[i].run == run_id[lane][context_id] &&
+            pending[i].segment > first) begin
+          if (pending[i].segment <= last) begin
+            work_t work;
+            work = pending[i];
+            work.created = now;
+            optional_work.push_back(work);
+            optional_created++;
+          end
+        end else begin
+          kept.push_back(pending[i]);
+        end
+      pending = kept;
+      state[lane][context_id] = CTX_IDLE;
+      address[lane][context_id] = 0;
+      last_address[lane][context_id] = 0;
+      wait_index[lane][context_id] = 0;
+      threshold[lane][context_id] = 0;
+      forget_stops(lane, context_id);
+      last_change[lane][context_id] = now;
+    endfunction
+
+    // The lane answers OK (BAD_LENGTH when the packet is too long) if the context rests at a
+    // WAIT or DONE when the cancel reaches it, and CONTEXT_BUSY if it runs or wakes at that edge.
+    // Both can be right near a wake or a START, and the code given then decides the rest.
+    function bit [3:0] decide_cancel(response_t request, bit [3:0] given);
+      int lane;
+      int context_id;
+      int first;
+      int last;
+      bit may_rest;
+      bit may_run;
+      bit [3:0] rest_code;
+      bit [3:0] code;
+
+      lane = request.lane;
+      context_id = request.context_id;
+      rest_code = request.status;
+      open_cancels[lane][context_id]--;
+      may_run = state[lane][context_id] != CTX_IDLE &&
+                (!settled(lane, context_id, request.request_edge) || last_change[lane][context_id] >= request.request_edge);
+      first = -1;
+      last = -1;
+      if (state[lane][context_id] != CTX_IDLE)
+        foreach (stops[i])
+          if (stops[i].lane == lane && stops[i].context_id == context_id && stops[i].reach_edge <= now &&
+              (stops[i].leave_edge < 0 || stops[i].leave_edge >= request.request_edge + APPLY_EDGES) &&
+              issued_segment[lane][context_id] <= stops[i].index) begin
+            if (first < 0)
+              first = stops[i].index;
+            last = stops[i].index;
+          end
+      may_rest = state[lane][context_id] == CTX_IDLE || (first >= 0 && !surely_running(lane, context_id));
+
+      if (given == rest_code && may_rest)
+        code = rest_code;
+      else if (given == STATUS_CONTEXT_BUSY && may_run)
+        code = STATUS_CONTEXT_BUSY;
+      else
+        code = may_rest ? rest_code : STATUS_CONTEXT_BUSY;
+      if (code != given)
+        fail($sformatf("CANCEL of lane %0d context %0d (tag %0d): status %0d, expected %0d", lane, context_id, request.tag,
+                       given, code));
+      else if (cancel_expect.exists(request.tag) && given != cancel_expect[request.tag])
+        fail($sformatf("CANCEL of lane %0d context %0d (tag %0d): status %0d where the bench expects %0d", lane, context_id,
+                       request.tag, given, cancel_expect[request.tag]));
+      cancel_expect.delete(request.tag);
+      cancel_result[request.tag] = given;
+
+      // The model goes on from its own code, and the header check is left to the other fields.
+      if (code == STATUS_OK && state[lane][context_id] != CTX_IDLE)
+        drop_run(lane, context_id, first, last);
+      return given;
+    endfunction
+
     // RESPONSES
     function bit [63:0] status_word(int lane, int context_id);
       return {surely_running(lane, context_id) ? 2'(CTX_RUN) : 2'(state[lane][context_id]), address[lane][context_id], last_address[lane][context_id], 4'b0,
@@ -612,14 +870,18 @@
     function void lane_expectation(int lane, int context_id, int request_edge, output bit [63:0] word, output bit [63:0] mask);
       word = status_word(lane, context_id);
       mask = 64'h0000_3C00_0000_0000;
-      if (settled(lane, context_id, request_edge)) begin
+      if (state[lane][context_id] == CTX_IDLE) begin
+        mask = '1;
+        exact_status_count++;
+      end else if (settled(lane, context_id, request_edge)) begin
         case (state[lane][context_id])
-          CTX_IDLE, CTX_WAIT: mask = '1;
+          CTX_WAIT: mask = '1;
           CTX_DONE: mask = 64'hFFFF_FC00_0000_0000;
           default: ;
         endcase
         exact_status_count++;
-      end else if (surely_running(lane, context_id)) begin
+      end else if (surely_running(lane, context_id) && start_edge[lane][context_id] <= request_edge) begin
+        // A START taken after the READ_STATUS reaches the lane only after the words are built.
         mask = 64'hC03F_FC00_0000_0000;
         exact_status_count++;
       end
@@ -682,6 +944,8 @@
         end
         rsp_current = responses.pop_front();
         response_count++;
+        if (rsp_current.open)
+          rsp_current.status = decide_cancel(rsp_current, data[59:56]);
         header = {rsp_current.kind, rsp_current.status, 40'b0, rsp_current.tag};
         rsp_broken = 0;
         if (data != header) begin
@@ -694,6 +958,8 @@
           rsp_broken = 1;
         end
         rsp_in_packet = !last;
+        if (held.size() != 0)
+          release_held();
         return;
       end
       if (!rsp_broken) begin
@@ -739,7 +1005,7 @@
         fail($sformatf("%0d responses never arrived (first tag %0d)", responses.size(), responses[0].tag));
       if (rsp_in_packet)
         fail("response packet never ended");
-      if (loader_state != 0)
+      if (loader_state != 0 || held.size() != 0)
         fail("request packet left open by the bench");
       foreach (pending[i])
         if (i < 8)
