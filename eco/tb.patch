--- a/tb/coe_tb.sv
+++ b/tb/coe_tb.sv
@@ -111,6 +111,8 @@
   bit [6:0]   work_log [$];   // lane and context of each work request
   bit         ev_log_on = 0;
   int         ev_log [2][$];   // accept edges per stream
+  bit         cfg_log_on = 0;
+  int         cfg_log [$];     // edges that took a final packet word
 
   // DRIVE PHASE
   task automatic drive();
@@ -240,6 +242,8 @@
     end
     if (cfg_valid && cfg_ready) begin
       model.cfg_accept(cfg_data, cfg_last);
+      if (cfg_log_on && cfg_last)
+        cfg_log.push_back(edge_number);
       void'(cfg_queue.pop_front());
       cfg_offered = 0;
     end
@@ -1734,6 +1738,481 @@
     finish_run();
   endtask
 
+  // TEST: CANCEL
+  int cancel_tag;
+
+  task automatic cancel(int lane, int context_id, int expected = -1, int payload_words = 0);
+    cancel_tag = next_tag & 16'hFFFF;
+    if (expected >= 0)
+      model.cancel_expect[cancel_tag] = expected;
+    push_word(header(KIND_CANCEL, lane, context_id), payload_words == 0);
+    for (int i = 0; i < payload_words; i++)
+      push_word(64'h0, i == payload_words - 1);
+  endtask
+
+  function automatic int cancel_code(int tag);
+    if (!model.cancel_result.exists(tag)) begin
+      model.fail($sformatf("bench: no code recorded for the CANCEL with tag %0d", tag));
+      return -1;
+    end
+    return model.cancel_result[tag];
+  endfunction
+
+  function automatic int work_from(int lane, int context_id);
+    int count;
+    count = 0;
+    foreach (work_log[i])
+      if (work_log[i] == {lane[3:0], context_id[2:0]})
+        count++;
+    return count;
+  endfunction
+
+  function automatic string code_name(int code);
+    case (code)
+      STATUS_OK:           return "OK";
+      STATUS_CONTEXT_BUSY: return "BUSY";
+      STATUS_BAD_LENGTH:   return "BAD_LENGTH";
+      default:             return $sformatf("%0d", code);
+    endcase
+  endfunction
+
+  task automatic test_cancel();
+    bit [127:0] tasks [$];
+    int outcome [$];
+    int flips;
+    int pool [$];
+    int mixed_tags [$];
+    int ok_count;
+    int busy_count;
+    int length_count;
+    int begin_cycle;
+    int first_optional;
+    int chase_lane;
+    int chase_context;
+    string line;
+
+    watchdog_edges = 30000;
+
+    // FIRST CYCLE AFTER RESET
+    apply_reset(6, 0);
+    check_closed = 1;
+    cfg_log.delete();
+    cfg_log_on = 1;
+    cancel(2, 5, STATUS_OK);
+    read_status(2);
+    wait_open();
+    wait_responses();
+    cfg_log_on = 0;
+    if (cfg_log.size() != 2 || cfg_log[0] != ports_open_edge)
+      model.fail("bench: the CANCEL was not taken in the first open cycle");
+    wait_quiet();
+
+    // HEADER CHECKS
+    push_word(header(4'd7, 1, 1), 1'b1);
+    push_word(header(4'd7, 1, 1), 1'b0);
+    push_word(64'h0, 1'b1);
+    cancel(LANES, 0);
+    cancel(15, 7, -1, 2);
+    for (int l = 0; l < LANES; l++)
+      cancel(l, 7 - l, STATUS_OK);
+    cancel(1, 3, STATUS_BAD_LENGTH, 1);
+    wait_quiet();
+    first_optional = model.optional_created;
+
+    // ONE CANCEL IN EACH STATE
+    write_tasks(1, 0, '{make_wait(120, 1), make_send(), make_recv()});
+    write_tasks(1, 10, '{make_send(), make_recv(), make_send()});
+    write_tasks(1, 80, '{make_wait(121, 1), make_recv()});
+    tasks.delete();
+    for (int i = 0; i < 40; i++)
+      tasks.push_back(make_transfer());
+    write_tasks(1, 20, tasks);
+    wait_quiet();
+    start(1, 0, 0, 3);
+    start(1, 1, 10, 3);
+    start(1, 4, 80, 2);
+    wait_quiet();
+    read_status(1);
+    cancel(1, 0, STATUS_OK);
+    cancel(1, 1, STATUS_OK);
+    cancel(1, 2, STATUS_OK);
+    cancel(1, 4, STATUS_BAD_LENGTH, 2);
+    read_status(1);
+    wait_quiet();
+
+    // the cancelled wait stays disarmed, the one left by the long packet wakes
+    work_log.delete();
+    work_log_on = 1;
+    push_event(0, 120, 1);
+    push_event(1, 121, 1);
+    wait_quiet();
+    if (work_from(1, 0) != 0 || work_from(1, 4) != 1)
+      model.fail($sformatf("after the event: %0d requests from the cancelled wait, %0d from the kept one",
+                           work_from(1, 0), work_from(1, 4)));
+    read_status(1);
+    read_counter(120);
+
+    // RUN held by a stalled port, then DONE
+    wait_responses();
+    wr_hold = 1;
+    start(1, 3, 20, 40);
+    wait_cfg_sent();
+    cycles(40);
+    cancel(1, 3, STATUS_CONTEXT_BUSY);
+    cancel(1, 3, STATUS_CONTEXT_BUSY, 1);
+    read_status(1);
+    wait_responses();
+    cycles(10);
+    wr_hold = 0;
+    wait_quiet();
+    read_status(1);
+    cancel(1, 3, STATUS_OK);
+    read_status(1);
+
+    // DONE with its requests still queued
+    wait_responses();
+    wr_hold = 1;
+    start(1, 5, 10, 3);
+    wait_cfg_sent();
+    cycles(30);
+    cancel(1, 5, STATUS_OK);
+    read_status(1);
+    wait_responses();
+    cycles(10);
+    wr_hold = 0;
+    wait_quiet();
+    read_status(1);
+    wait_quiet();
+
+    // WAKE MEETS CANCEL
+    // The CANCEL's last word is taken 6 edges before to 6 after the event that satisfies the
+    // wait. The wake wins the edge they meet at, so the codes must run from OK to CONTEXT_BUSY
+    // once. A CANCEL with a payload word changes nothing, and its codes run from BAD_LENGTH to
+    // CONTEXT_BUSY.
+    tasks.delete();
+    for (int i = 0; i < 24; i++)
+      tasks.push_back(make_send());
+    write_tasks(2, 1, tasks);
+    for (int payload_words = 0; payload_words < 2; payload_words++) begin
+      outcome.delete();
+      for (int i = 0; i < 13; i++) begin
+        int offset;
+        int lead;
+        int index;
+        int context_id;
+        int stream;
+        int requests;
+        offset = i - 6;
+        lead = offset - payload_words;
+        index = 700 + 5 * (13 * payload_words + i);
+        context_id = (13 * payload_words + i) % 8;
+        stream = i % 2;
+        write_tasks(2, 0, '{make_wait(index, 1)});
+        wait_quiet();
+        start(2, context_id, 0, 25);
+        wait_quiet();
+        work_log.delete();
+        ev_log[stream].delete();
+        cfg_log.delete();
+        ev_log_on = 1;
+        cfg_log_on = 1;
+        cfg_hold = lead > 0 ? lead : 0;
+        push_event(stream, index, 1, lead < 0 ? -lead : 0);
+        cancel(2, context_id, -1, payload_words);
+        read_status(2);
+        wait_events();
+        wait_responses();
+        ev_log_on = 0;
+        cfg_log_on = 0;
+        if (ev_log[stream].size() != 1 || cfg_log.size() != 2 || cfg_log[0] - ev_log[stream][0] != offset)
+          model.fail($sformatf("bench: wake sweep wanted the CANCEL %0d edges after the event", offset));
+        outcome.push_back(cancel_code(cancel_tag));
+        wait_quiet();
+        requests = work_from(2, context_id);
+        if (requests != (outcome[i] == STATUS_OK ? 0 : 24))
+          model.fail($sformatf("wake sweep at %0d edges: CANCEL answered %s and the context issued %0d of 24 requests",
+                               offset, code_name(outcome[i]), requests));
+        read_status(2);
+      end
+      line = "";
+      flips = 0;
+      foreach (outcome[i]) begin
+        line = {line, " ", code_name(outcome[i])};
+        if (i > 0 && outcome[i] != outcome[i - 1])
+          flips++;
+      end
+      $display("INFO wake sweep with %0d payload words, CANCEL -6 to +6 edges after the event:%s", payload_words, line);
+      if (outcome[0] != (payload_words == 0 ? STATUS_OK : STATUS_BAD_LENGTH) || outcome[12] != STATUS_CONTEXT_BUSY || flips != 1)
+        model.fail("wake sweep: the codes do not change to CONTEXT_BUSY exactly once");
+    end
+    wait_quiet();
+
+    // PROBE HELD IN A BUSY BANK
+    // Both streams keep bank 0 busy, so the probe of the satisfied wait only runs once aged.
+    // The CANCEL lands before that, and the probe's broadcast must not wake the context.
+    set_counter(1000, 100);
+    tasks.delete();
+    tasks.push_back(make_wait(1000, 50));
+    for (int i = 0; i < 30; i++)
+      tasks.push_back(make_send());
+    write_tasks(3, 0, tasks);
+    wait_quiet();
+    for (int i = 0; i < 150; i++) begin
+      push_event(0, 4 * (i % 4), 1);
+      push_event(1, 4 * (i % 3) + 16, 1);
+    end
+    cycles(40);
+    work_log.delete();
+    start(3, 0, 0, 31);
+    wait_cfg_sent();
+    cycles(10);
+    cancel(3, 0, STATUS_OK);
+    read_status(3);
+    wait_responses();
+    cycles(60);
+    if (work_from(3, 0) != 0)
+      model.fail($sformatf("%0d requests from a context cancelled while its probe was held", work_from(3, 0)));
+    start(3, 0, 0, 31);
+    wait_events();
+    wait_quiet();
+    if (work_from(3, 0) != 30)
+      model.fail($sformatf("context started again after its cancel issued %0d of 30 requests", work_from(3, 0)));
+    read_status(3);
+    read_counter(1000);
+    wait_quiet();
+
+    // SENDS QUEUED AHEAD OF A CANCELLED WAIT
+    // The stalled port holds the three transfers before the WAIT. They still leave, in order and
+    // ahead of those of the START right behind the CANCEL.
+    write_tasks(4, 0, '{make_send(), make_recv(), make_send(), make_wait(130, 1), make_send(), make_send()});
+    write_tasks(4, 20, '{make_recv(), make_send(), make_recv(), make_send()});
+    wait_quiet();
+    work_log.delete();
+    wr_hold = 1;
+    start(4, 2, 0, 6);
+    wait_cfg_sent();
+    cycles(30);
+    cancel(4, 2, STATUS_OK);
+    start(4, 2, 20, 4);
+    read_status(4);
+    wait_responses();
+    cycles(20);
+    push_event(0, 130, 1);
+    wait_events();
+    cycles(20);
+    wr_hold = 0;
+    wait_quiet();
+    if (work_from(4, 2) != 7)
+      model.fail($sformatf("lane 4 context 2 issued %0d requests, expected 3 before the cancel and 4 after", work_from(4, 2)));
+    read_status(4);
+
+    // EIGHT CONTEXTS WAITING IN ONE LANE
+    write_tasks(0, 100, '{make_wait(140, 1), make_send(), make_recv()});
+    wait_quiet();
+    for (int k = 0; k < CONTEXTS; k++)
+      start(0, k, 100, 3);
+    wait_quiet();
+    read_status(0);
+    cancel(0, 5, STATUS_OK);
+    read_status(0);
+    wait_quiet();
+    work_log.delete();
+    push_event(1, 140, 1);
+    wait_quiet();
+    for (int k = 0; k < CONTEXTS; k++)
+      if (work_from(0, k) != (k == 5 ? 0 : 2))
+        model.fail($sformatf("lane 0 context %0d issued %0d requests after the wake", k, work_from(0, k)));
+    read_status(0);
+    cancel(0, 5, STATUS_OK);
+    cancel(0, 6, STATUS_OK);
+    read_status(0);
+    wait_quiet();
+
+    // START, CANCEL AND START AT THE SHORTEST GAP
+    // Each schedule has k transfers ahead of its WAIT, and the CANCEL is taken 1 to 10 edges
+    // after the START. The loader holds the first five until the START is done and then the
+    // rest reach the lane an edge apart, so the CANCEL meets the run, the arm and the
+    // next-opcode note in turn. The START right behind it must find the context either
+    // cancelled or still busy.
+    for (int k = 0; k < 4; k++) begin
+      tasks.delete();
+      for (int i = 0; i < k; i++)
+        tasks.push_back(make_transfer());
+      tasks.push_back(make_wait(800 + k, 1000));
+      tasks.push_back(make_send());
+      write_tasks(5, 32 * k, tasks);
+    end
+    write_tasks(5, 200, '{make_send(), make_recv(), make_wait(810, 1000), make_send()});
+    write_tasks(5, 160, '{make_send(), make_recv()});
+    wait_quiet();
+    ok_count = 0;
+    busy_count = 0;
+    for (int k = 0; k < 4; k++) begin
+      outcome.delete();
+      line = "";
+      flips = 0;
+      for (int gap = 0; gap < 10; gap++) begin
+        int context_id;
+        context_id = (10 * k + gap) % 8;
+        start(5, context_id, 32 * k, k + 2);
+        wait_cfg_sent();
+        cfg_hold = gap;
+        cancel(5, context_id);
+        start(5, context_id, 200, 4);
+        read_status(5);
+        wait_responses();
+        outcome.push_back(cancel_code(cancel_tag));
+        line = {line, " ", code_name(outcome[gap])};
+        if (gap > 0 && outcome[gap] != outcome[gap - 1])
+          flips++;
+        wait_quiet();
+        read_status(5);
+        cancel(5, context_id, STATUS_OK);
+        read_status(5);
+        wait_quiet();
+      end
+      $display("INFO START then CANCEL 1 to 10 edges later, %0d transfers ahead of the WAIT:%s", k, line);
+      if (flips > 1 || (flips == 1 && outcome[0] != STATUS_CONTEXT_BUSY))
+        model.fail($sformatf("START then CANCEL with %0d transfers: CONTEXT_BUSY after OK", k));
+      foreach (outcome[i])
+        if (outcome[i] == STATUS_OK)
+          ok_count++;
+        else
+          busy_count++;
+    end
+    if (ok_count == 0 || busy_count == 0)
+      model.fail("bench: the START then CANCEL sweep never met a running context, or never a waiting one");
+
+    // a run that ends on its last transfer
+    line = "";
+    for (int gap = 0; gap < 8; gap++) begin
+      start(5, 7, 160, 2);
+      wait_cfg_sent();
+      cfg_hold = gap;
+      cancel(5, 7);
+      read_status(5);
+      wait_responses();
+      line = {line, " ", code_name(cancel_code(cancel_tag))};
+      wait_quiet();
+      read_status(5);
+      wait_quiet();
+    end
+    $display("INFO START then CANCEL 1 to 8 edges later, two transfers and no WAIT:%s", line);
+    if (model.optional_created != first_optional)
+      model.fail("bench: a directed CANCEL left requests free to leave or not");
+
+    // MBIST MODE
+    apply_reset(6, 1);
+    wait_open();
+    cancel(0, 0);
+    cancel(LANES, 1);
+    cancel(3, 3, -1, 1);
+    read_status(0);
+    wait_responses();
+    apply_reset(3, 0);
+    cancel(4, 4, STATUS_OK);
+    wait_open();
+    wait_quiet();
+
+    // CANCELS IN MID-TRAFFIC
+    for (int i = 0; i < 12; i++)
+      pool.push_back(16 * i + i % 4);
+    for (int l = 0; l < LANES; l++) begin
+      tasks.delete();
+      for (int i = 0; i < 48; i++)
+        if ($urandom_range(99) < 35)
+          tasks.push_back(make_wait(pool[$urandom_range(pool.size() - 1)], $urandom_range(0, 600)));
+        else
+          tasks.push_back(make_transfer());
+      write_tasks(l, 0, tasks);
+    end
+    wait_quiet();
+    ev_gap_percent[0] = 30;
+    ev_gap_percent[1] = 30;
+    wr_stall_percent = 20;
+    rsp_stall_percent = 10;
+    cfg_gap_percent = 10;
+    for (int i = 0; i < 500; i++) begin
+      push_event(0, pool[$urandom_range(pool.size() - 1)], $urandom_range(1, 12));
+      push_event(1, pool[$urandom_range(pool.size() - 1)], $urandom_range(1, 12));
+    end
+    begin_cycle = cycle;
+    chase_lane = -1;
+    while (cycle - begin_cycle < 1500) begin
+      int lane;
+      int context_id;
+      int first;
+      cycles($urandom_range(2, 8));
+
+      // STARTs chased by a CANCEL right behind or one turn later
+      if (chase_lane >= 0) begin
+        cancel(chase_lane, chase_context, -1, $urandom_range(99) < 10);
+        mixed_tags.push_back(cancel_tag);
+        chase_lane = -1;
+      end
+      lane = $urandom_range(LANES - 1);
+      context_id = $urandom_range(CONTEXTS - 1);
+      first = $urandom_range(0, 40);
+      if (model.startable(lane, context_id) && cfg_queue.size() == 0 && !cfg_offered) begin
+        start(lane, context_id, first, $urandom_range(1, 48 - first));
+        case ($urandom_range(9))
+          0, 1, 2: begin
+            cancel(lane, context_id);
+            mixed_tags.push_back(cancel_tag);
+          end
+          3, 4, 5: begin
+            chase_lane = lane;
+            chase_context = context_id;
+          end
+          default: ;
+        endcase
+      end
+
+      // a CANCEL of a context that is not idle, if one is found
+      if ($urandom_range(99) < 20) begin
+        lane = $urandom_range(LANES - 1);
+        context_id = $urandom_range(CONTEXTS - 1);
+        for (int tries = 0; tries < 8 && model.state[lane][context_id] == CTX_IDLE; tries++) begin
+          lane = $urandom_range(LANES - 1);
+          context_id = $urandom_range(CONTEXTS - 1);
+        end
+        cancel(lane, context_id, -1, $urandom_range(99) < 10);
+        mixed_tags.push_back(cancel_tag);
+      end
+      if ($urandom_range(99) < 10)
+        read_status($urandom_range(LANES - 1));
+    end
+    ev_gap_percent[0] = 0;
+    ev_gap_percent[1] = 0;
+    wait_events();
+    wait_responses();
+    cycles(60);
+    for (int l = 0; l < LANES; l++)
+      for (int k = 0; k < CONTEXTS; k++)
+        if (model.state[l][k] == CTX_WAIT)
+          cancel(l, k);
+    wait_quiet();
+    ok_count = 0;
+    busy_count = 0;
+    length_count = 0;
+    foreach (mixed_tags[i])
+      case (cancel_code(mixed_tags[i]))
+        STATUS_OK:           ok_count++;
+        STATUS_CONTEXT_BUSY: busy_count++;
+        default:             length_count++;
+      endcase
+    $display("INFO mid-traffic: %0d cancels, %0d OK, %0d CONTEXT_BUSY, %0d BAD_LENGTH, %0d requests free to leave or not, %0d of them left",
+             mixed_tags.size(), ok_count, busy_count, length_count, model.optional_created - first_optional, model.optional_issued);
+    if (ok_count == 0 || busy_count == 0)
+      model.fail("bench: the cancels in mid-traffic did not meet both waiting and running contexts");
+    wr_stall_percent = 0;
+    rsp_stall_percent = 0;
+    cfg_gap_percent = 0;
+    for (int l = 0; l < LANES; l++)
+      read_status(l);
+    finish_run();
+  endtask
+
   // RUN SELECTION
   initial begin : runner
     if (!$value$plusargs("test=%s", test_name))
@@ -1749,6 +2228,7 @@
       "mbist_fault": test_mbist_fault();
       "workload": test_workload();
       "random":   test_random();
+      "cancel":   test_cancel();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
