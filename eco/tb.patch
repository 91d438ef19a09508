diff -ru a/tb/epinal_abd_tb.sv b/tb/epinal_abd_tb.sv
--- a/tb/epinal_abd_tb.sv	2026-12-25 13:37:01.369266272 +0000
+++ b/tb/epinal_abd_tb.sv	2026-12-25 13:37:13.679154787 +0000
@@ -13,7 +13,7 @@
   localparam logic [11:0] STATUS = 12'h010;
   localparam logic [11:0] WINDOWS = 12'h014;
   localparam logic [11:0] ID = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h41424401;
+  localparam logic [31:0] ID_VALUE = 32'h41424402;
 
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real RESET_MINIMUM_NS = 80.0;
@@ -184,6 +184,8 @@
     bit has_alternative;
     result_t alternative_words[$];
     result_t alternative_overrun;
+    logic [2:0] lock;
+    logic [2:0] alternative_lock;
     longint close_cycle;
     window_plan plan;
     // closed while the overrun words were full: it gets no end-of-window word
@@ -211,6 +213,8 @@
   result_t last_end_word = '0;
   int end_words = 0;
   int quality_below_limit = 0;
+  logic [2:0] last_window_lock = '0;
+  result_t last_candidates[$];
 
   // overrun words of the window in process; counted only while a flood of windows is driven
   localparam int OVERRUN_WORDS = 255;
@@ -249,10 +253,12 @@
     entry.number = model.window_number;
     model.window_words(entry.words);
     entry.overrun = model.overrun_word();
+    entry.lock = model.window_config.lock;
     entry.has_alternative = use_alternative;
     if (use_alternative) begin
       model_alternative.window_words(entry.alternative_words);
       entry.alternative_overrun = model_alternative.overrun_word();
+      entry.alternative_lock = model_alternative.window_config.lock;
     end
     entry.close_cycle = cycle;
     entry.plan = null;
@@ -405,11 +411,14 @@
     return plan;
   endfunction
 
-  task automatic send_plan(window_plan plan, bit random_mark = 0);
+  // a plan sent again keeps its samples
+  function automatic transfer_list plan_transfers(window_plan plan, bit random_mark = 0, bit fresh = 1);
     transfer_list streams [PATH_COUNT];
     new_lists(streams);
-    plan.mark_overlaps();
-    plan.render(rng);
+    if (fresh) begin
+      plan.mark_overlaps();
+      plan.render(rng);
+    end
     plan_table[plan.id] = plan;
     foreach (plan.bursts[i])
       if (plan.bursts[i].must_report)
@@ -419,7 +428,11 @@
                plan.symbols[0], plan.symbols[1], plan.second_mark, plan.fault);
     for (int path = 0; path < PATH_COUNT; path++)
       path_transfers(plan, rng, path, random_mark, streams[path]);
-    send_stream(interleave(rng, streams));
+    return interleave(rng, streams);
+  endfunction
+
+  task automatic send_plan(window_plan plan, bit random_mark = 0);
+    send_stream(plan_transfers(plan, random_mark));
   endtask
 
   // transfers of paths 6 and 7 at random places
@@ -573,7 +586,7 @@
     return same_words(expected_words, got, eow, first_difference);
   endfunction
 
-  function automatic void check_plan(expected_window entry, result_t eow);
+  function automatic void check_plan(expected_window entry, result_t eow, logic [2:0] lock);
     window_plan plan = entry.plan;
     if (plan == null)
       return;
@@ -603,17 +616,36 @@
             fail($sformatf("window %0d: burst of sector %0d at delay %0d phase %0d with data %02h decoded as %s",
                            eow[15:0], item.sector, item.delay, item.phase, item.data, word_text(received[j])));
         end
-      if (hits != 1)
+      if (lock[item.sector] && hits != 0)
+        fail($sformatf("window %0d: burst of locked sector %0d at delay %0d phase %0d reported %0d times",
+                       eow[15:0], item.sector, item.delay, item.phase, hits));
+      else if (!lock[item.sector] && hits != 1)
         fail($sformatf("window %0d: burst of sector %0d at delay %0d phase %0d reported %0d times",
                        eow[15:0], item.sector, item.delay, item.phase, hits));
       bursts_checked++;
     end
   endfunction
 
+  // lock rules of a processed window
+  function automatic void check_lock(result_t eow, logic [2:0] lock);
+    int entries = 0;
+    foreach (received[i])
+      if (received[i][62:61] < 3 && lock[received[i][62:61]])
+        fail($sformatf("window %0d, lock %03b: candidate word of a locked sector: %s", eow[15:0], lock,
+                       word_text(received[i])));
+    for (int sector = 0; sector < 3; sector++)
+      if (!lock[sector] && !eow[54 + 2 * sector] && !eow[55 + 2 * sector])
+        entries += LIST_ENTRIES;
+    if (eow[47:44] > entries)
+      fail($sformatf("window %0d, lock %03b: FOUND %0d beyond the %0d list entries of the unlocked sectors",
+                     eow[15:0], lock, eow[47:44], entries));
+  endfunction
+
   function automatic void receive_word(result_t word);
     expected_window entry;
     string first_difference;
     bit matched;
+    logic [2:0] lock;
     longint latency;
     if (verbose)
       $display("%0.1f ns: %s", $realtime, word_text(word));
@@ -647,8 +679,10 @@
     if (latency > worst_latency)
       worst_latency = latency;
     matched = window_match(entry.words, entry.overrun, received, word, first_difference);
+    lock = entry.lock;
     if (!matched && entry.has_alternative) begin
       string alternative_difference;
+      lock = entry.alternative_lock;
       matched = window_match(entry.alternative_words, entry.alternative_overrun, received, word,
                              alternative_difference);
       if (!matched)
@@ -663,6 +697,7 @@
         fail($sformatf("unexpected overrun: %s", word_text(word)));
     end else begin
       processed_seen++;
+      check_lock(word, lock);
       if (word[53]) begin
         truncations_seen++;
         if (!allow_truncation)
@@ -671,7 +706,9 @@
       if (word[47:44] == 12 && word[51:48] == 12)
         full_windows++;
     end
-    check_plan(entry, word);
+    check_plan(entry, word, lock);
+    last_window_lock = lock;
+    last_candidates = received;
     received.delete();
   endfunction
 
@@ -793,6 +830,7 @@
     logic [31:0] data;
     apb_read(CONTROL, data);
     set.enable = data[0];
+    set.lock = data[18:16];
     apb_read(COLOR, data);
     set.color = {data[21:16], data[13:8], data[5:0]};
     apb_read(THRESHOLD, data);
@@ -813,9 +851,10 @@
   endtask
 
   task automatic start_commit(config_t set);
-    logic [31:0] control = apb_rng.next() & 32'hFFFFFEFE;
+    logic [31:0] control = apb_rng.next() & 32'hFFF8FEFE;
     control[8] = 1'b1;
     control[0] = set.enable;
+    control[18:16] = set.lock;
     write_shadows(set);
     apb_write(CONTROL, control);
     committed_set = set;
@@ -836,6 +875,7 @@
     config_t set;
     if (source == null)
       source = rng;
+    set.lock = '0;
     set.enable = 1;
     set.color = 18'(source.next());
     set.threshold = 8'(source.range(threshold_low, threshold_high));
@@ -928,13 +968,16 @@
     apb_expect(WINDOWS, 32'(16'(windows_closed)));
   endtask
 
-  task automatic finish_run();
+  task automatic end_run();
     drain();
     check_counters();
     if (require_all_bursts && bursts_checked != bursts_required)
       fail($sformatf("%0d bursts checked out of %0d required", bursts_checked, bursts_required));
     $display("windows %0d, processed %0d, overruns %0d, truncations %0d, full %0d, bursts checked %0d",
              windows_closed, processed_seen, overruns_seen, truncations_seen, full_windows, bursts_checked);
+  endtask
+
+  task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     finished = 1;
     if (errors == 0)
@@ -1738,7 +1781,15 @@
     apb_write(LIMIT, 32'hFFFFFFFF);
     apb_expect(LIMIT, 32'h0000000F);
     apb_write(CONTROL, 32'hFFFFFEFF);
-    apb_expect(CONTROL, 32'h00000001);
+    apb_expect(CONTROL, 32'h00070001);
+
+    // LOCK on byte lane 2 alone
+    apb_write(CONTROL, 32'h00050000, 4'b0100);
+    apb_expect(CONTROL, 32'h00050001);
+    apb_write(CONTROL, 32'h00020000, 4'b1011);
+    apb_expect(CONTROL, 32'h00050000);
+    apb_write(CONTROL, 32'hFFFAFFFE, 4'b0100);
+    apb_expect(CONTROL, 32'h00020000);
     apb_expect(STATUS, 32'h2);
 
     // byte strobes
@@ -1942,14 +1993,501 @@
     drain();
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    verbose = $test$plusargs("verbose");
-    foreach (test_name[i])
-      seed = seed * 31 + int'(test_name[i]);
-    if (test_name == "workload" || test_name == "random")
-      watchdog_ns = 6.0e6;
+  // sector lock
+
+  function automatic logic [31:0] control_word(config_t set, bit commit_bit);
+    return {13'd0, set.lock, 7'd0, commit_bit, 7'd0, set.enable};
+  endfunction
+
+  // route 0 puts LOCK in the commit write, route 1 leaves lane 2 out of it so that the shadow is sent, and
+  // route 2 strobes lane 2 over a shadow that differs
+  task automatic commit_lock(config_t set, int route);
+    logic [31:0] control = control_word(set, 1);
+    write_shadows(set);
+    case (route)
+      1: begin
+        apb_write(CONTROL, control_word(set, 0), 4'b0100);
+        control[18:16] = ~set.lock;
+        apb_write(CONTROL, control, 4'b0011);
+      end
+      2: begin
+        apb_write(CONTROL, {13'd0, ~set.lock, 16'd0}, 4'b0100);
+        apb_write(CONTROL, control, 4'b0111);
+      end
+      default: apb_write(CONTROL, control);
+    endcase
+    committed_set = set;
+    wait_commit_done();
+    apb_expect(CONTROL, control_word(set, 0));
+    model.receive_config(set);
+    if (use_alternative)
+      model_alternative.receive_config(set);
+  endtask
+
+  // one window, lead to drain
+  task automatic send_window(window_plan plan, bit fresh = 1);
+    send_lead();
+    send_stream(plan_transfers(plan, 0, fresh));
+    send_tail();
+    drain();
+  endtask
+
+  function automatic int sector_words(ref result_t words[$], input int sector);
+    int count = 0;
+    foreach (words[i])
+      if (words[i][62:61] == 2'(sector))
+        count++;
+    return count;
+  endfunction
+
+  // locked window against the unlocked reference of the same samples
+  task automatic check_against_reference(ref result_t reference[$], input result_t reference_end,
+                                         input config_t set);
+    result_t kept [$];
+    int limit = set.limit > MAX_CANDIDATES ? MAX_CANDIDATES : int'(set.limit);
+    int reported;
+    foreach (reference[i])
+      if (!set.lock[reference[i][62:61]])
+        kept.push_back(reference[i]);
+    reported = kept.size() < limit ? kept.size() : limit;
+    if (last_end_word[47:44] != 4'(kept.size()) || last_end_word[51:48] != 4'(reported))
+      fail($sformatf("lock %03b, limit %0d: FOUND %0d and REPORTED %0d, expected %0d and %0d from the reference",
+                     set.lock, set.limit, last_end_word[47:44], last_end_word[51:48], kept.size(), reported));
+    if (last_end_word[59:54] !== reference_end[59:54])
+      fail($sformatf("lock %03b: MISSING %06b, the reference shows %06b", set.lock, last_end_word[59:54],
+                     reference_end[59:54]));
+    if (last_candidates.size() != reported) begin
+      fail($sformatf("lock %03b, limit %0d: %0d candidate words, expected %0d", set.lock, set.limit,
+                     last_candidates.size(), reported));
+      return;
+    end
+    foreach (last_candidates[i])
+      if (last_candidates[i][64:11] !== kept[i][64:11])
+        fail($sformatf("lock %03b, rank %0d: %s, expected %s from the reference", set.lock, i,
+                       word_text(last_candidates[i]), word_text(kept[i])));
+  endtask
+
+  // each lock and limit against the unlocked reference of the same samples, the second time with a silent
+  // path in sector 1
+  task automatic run_lock_sectors();
+    config_t set = random_set(48, 48, 12, 12);
+    logic [2:0] locks [6] = '{3'b000, 3'b001, 3'b010, 3'b100, 3'b111, 3'b000};
+    int limits [6] = '{12, 3, 12, 5, 15, 2};
+    result_t reference [$];
+    result_t reference_end;
+    commit(set);
+    gap_low = 0;
+    gap_high = 2;
+    for (int round = 0; round < 2; round++) begin
+      window_plan plan = new_plan();
+      add_clean_bursts(plan, set, 2, 0);
+      if (round == 1) begin
+        plan.fault[3] = PATH_SILENT;
+        plan.expect_missing = 6'b001000;
+      end
+      foreach (locks[i]) begin
+        set.lock = locks[i];
+        set.limit = 4'(limits[i]);
+        commit_lock(set, i % 3);
+        send_window(plan, i == 0);
+        if (i > 0) begin
+          check_against_reference(reference, reference_end, set);
+          continue;
+        end
+        reference = last_candidates;
+        reference_end = last_end_word;
+        for (int sector = 0; sector < 3; sector++)
+          if (reference_end[55 + 2 * sector -: 2] == 2'b00 && sector_words(reference, sector) == 0)
+            fail($sformatf("the reference window has no candidate in sector %0d", sector));
+      end
+    end
+  endtask
+
+  realtime clk_rise_ns = 0.0;
+
+  always @(posedge clk)
+    clk_rise_ns = $realtime;
+
+  // a pclk edge 1 to 2 ns after a clk edge, so that every try meets the two clocks in the same way
+  task automatic align_to_clocks();
+    do
+      @(posedge pclk);
+    while ($realtime - clk_rise_ns < 1.0 || $realtime - clk_rise_ns >= 2.0);
+  endtask
+
+  // The last sample of the window follows the commit of a new lock for sector 1 by offset clk cycles. The
+  // second model lets the window take either lock, and taken tells which one it ran with.
+  task automatic lock_close_try(int offset, ref config_t set, output bit taken);
+    config_t next = set;
+    window_plan plan = clean_plan(set);
+    transfer_list stream;
+    transfer_t closing;
+    int closed;
+    bit seen;
+    next.lock = set.lock ^ 3'b010;
+    send_lead();
+    stream = plan_transfers(plan);
+    closing = stream.items.pop_back();
+    send_stream(stream);
+    closed = windows_closed;
+    align_to_clocks();
+    alternative_set = next;
+    alternative_pending = 1;
+    model.receive_config(next);
+    fork
+      apb_write(CONTROL, control_word(next, 1), 4'b0111);
+      begin
+        repeat (offset)
+          next_cycle();
+        s_axis_tdata = closing.data;
+        s_axis_tuser = closing.user;
+        s_axis_tlast = closing.last;
+        s_axis_tvalid = 1;
+        driven_item = closing;
+        next_cycle();
+        s_axis_tvalid = 0;
+      end
+    join
+    committed_set = next;
+    wait_commit_done();
+    if (windows_closed != closed + 1 || alternative_pending)
+      fail($sformatf("the held sample at offset %0d did not close the window", offset));
+    send_tail();
+    drain();
+    taken = last_window_lock == next.lock;
+    seen = sector_words(last_candidates, 1) > 0;
+    if (seen == (taken ? next.lock[1] : set.lock[1]))
+      fail($sformatf("offset %0d: sector 1 %s candidates under lock %03b", offset, seen ? "gave" : "gave no",
+                     taken ? next.lock : set.lock));
+    if (verbose)
+      $display("lock commit at offset %0d: the closing window ran with lock %03b", offset, last_window_lock);
+    set = next;
+  endtask
+
+  // Tries at offsets 0 and 40 must keep and take the new lock at the close. Halving then finds the
+  // boundary, and both of its sides are tried once more.
+  task automatic run_lock_close();
+    config_t set = random_set(48, 48, 12, 12);
+    int low = 0;
+    int high = 40;
+    int confirmed = 0;
+    bit taken;
+    use_alternative = 1;
+    commit(set);
+    gap_low = 0;
+    gap_high = 1;
+    require_all_bursts = 1;
+    for (int tries = 0; tries < 12; tries++) begin
+      int offset;
+      if (tries < 2)
+        offset = tries == 0 ? low : high;
+      else if (high - low > 1)
+        offset = (low + high) / 2;
+      else if (confirmed < 2) begin
+        offset = confirmed == 0 ? low : high;
+        confirmed++;
+      end else
+        break;
+      lock_close_try(offset, set, taken);
+      if (taken && offset <= low)
+        fail($sformatf("a commit %0d cycles ahead of the closing sample was taken by that close", offset));
+      else if (!taken && offset >= high)
+        fail($sformatf("a commit %0d cycles ahead of the closing sample was not taken by that close", offset));
+      else if (taken)
+        high = offset;
+      else
+        low = offset;
+    end
+    if (high - low != 1 || confirmed != 2)
+      fail($sformatf("no boundary found between offsets %0d and %0d", low, high));
+    $display("lock commit against the window close: kept at offset %0d, taken at offset %0d", low, high);
+
+    // the window after a try runs with the new lock
+    use_alternative = 0;
+    send_window(clean_plan(set));
+    if (last_window_lock !== set.lock)
+      fail($sformatf("the window after the last try ran with lock %03b, expected %03b", last_window_lock,
+                     set.lock));
+  endtask
+
+  // sector 0 correlates for ceil(220 / LANES) * (LANES + 40) cycles, at least 260 at any LANES
+  localparam int SECTOR_CORRELATION_CYCLES = 260;
+
+  task automatic run_lock_in_process();
+    config_t set = random_set(48, 48, 12, 12);
+    window_plan plan;
+    int closed;
+    int ends;
+    int overruns;
+    result_t reference [$];
+    result_t reference_end;
+    commit(set);
+    gap_low = 0;
+    gap_high = 2;
+    require_all_bursts = 1;
+    send_lead();
+
+    // commit during correlation of sector 0: sectors 1 and 2 still run unlocked
+    plan = clean_plan(set, 2);
+    closed = windows_closed;
+    fork
+      send_plan(plan);
+      begin
+        wait (windows_closed > closed);
+        ends = end_words;
+        set.lock = 3'b110;
+        commit(set);
+        if (end_words != ends)
+          fail("the window in process sent its end-of-window word before the lock commit completed");
+      end
+    join
+    send_plan(clean_plan(set, 2));
+    send_tail();
+    drain();
+    if (last_window_lock !== 3'b110)
+      fail($sformatf("the window after the commit ran with lock %03b, expected 110", last_window_lock));
+
+    // commit while a window waits on the result stream; the next close is an overrun and the one after it
+    // takes the lock
+    set.lock = 3'b001;
+    commit(set);
+    send_lead();
+    gap_low = 3;
+    gap_high = 4;
+    throttle = 0;
+    allow_overrun = 1;
+    allow_truncation = 1;
+    overruns = overruns_seen;
+    closed = windows_closed;
+    fork
+      begin
+        send_plan(workload_plan(set));
+        send_plan(random_plan(set));
+      end
+      begin
+        wait (windows_closed > closed);
+        ready_mode = 2;
+        set.lock = 3'b100;
+        commit(set);
+        wait (windows_closed > closed + 1);
+        ready_mode = 0;
+      end
+    join
+    gap_low = 0;
+    gap_high = 2;
+    throttle = 1;
+    send_plan(clean_plan(set, 2));
+    send_tail();
+    drain();
+    if (overruns_seen != overruns + 1)
+      fail($sformatf("%0d overruns behind the held window, expected 1", overruns_seen - overruns));
+    if (last_window_lock !== 3'b100)
+      fail($sformatf("the window after the overrun ran with lock %03b, expected 100", last_window_lock));
+
+    // ENABLE 0 and lock 110 in one commit during correlation of sector 0: the enable falls at once, the window
+    // in process keeps its lock and reports sectors 1 and 2, and no window closes while disabled
+    allow_overrun = 0;
+    allow_truncation = 0;
+    set.lock = 3'b000;
+    commit(set);
+    send_lead();
+    plan = clean_plan(set, 2);
+    closed = windows_closed;
+    fork
+      send_plan(plan);
+      begin
+        wait (windows_closed > closed);
+        ends = end_words;
+        set.enable = 0;
+        set.lock = 3'b110;
+        commit(set);
+        if (cycle > last_close_cycle + SECTOR_CORRELATION_CYCLES)
+          fail($sformatf("the commit of ENABLE 0 completed %0d cycles after the close, sector 0 may be done",
+                         cycle - last_close_cycle));
+        wait_status(3, 0, "ACTIVE_ENABLE low while a window is in process");
+        if (end_words != ends)
+          fail("the window in process sent its end-of-window word before ACTIVE_ENABLE read 0");
+      end
+    join
+    send_plan(random_plan(set));
+    send_tail();
+    drain();
+    reference = last_candidates;
+    reference_end = last_end_word;
+    if (last_window_lock !== 3'b000)
+      fail($sformatf("the window in process when ENABLE fell ran with lock %03b, expected 000", last_window_lock));
+    for (int sector = 1; sector < 3; sector++)
+      if (sector_words(reference, sector) == 0)
+        fail($sformatf("sector %0d of the window in process gave no candidate after ENABLE 0 with lock 110", sector));
+    // a close would reach WINDOWS within a status transfer
+    repeat (50) @(posedge pclk);
+    if (windows_closed != closed + 1)
+      fail($sformatf("%0d windows closed while disabled", windows_closed - closed - 1));
+    apb_expect(WINDOWS, 32'(16'(windows_closed)));
+
+    // ENABLE 1 with lock 110: the first window after it, the same samples again, against the window in process
+    set.enable = 1;
+    commit(set);
+    send_window(plan, 0);
+    if (windows_closed != closed + 2)
+      fail($sformatf("%0d windows closed after the enable rose, expected 1", windows_closed - closed - 1));
+    if (last_window_lock !== 3'b110)
+      fail($sformatf("the first window after the enable rose ran with lock %03b, expected 110", last_window_lock));
+    if (sector_words(last_candidates, 0) == 0)
+      fail("sector 0 gave no candidate in the first window after the enable rose");
+    check_against_reference(reference, reference_end, set);
+  endtask
+
+  // locks under result backpressure
+  task automatic run_lock_backpressure();
+    config_t set = random_set(32, 128, 4, 12);
+    commit(set);
+    gap_low = 0;
+    gap_high = 1;
+    ready_mode = 1;
+    allow_overrun = 1;
+    allow_truncation = 1;
+    garbage_when_idle = 1;
+    send_lead();
+    for (int i = 0; i < 8; i++) begin
+      window_plan plan = i % 2 == 0 ? workload_plan(set) : random_plan(set);
+      gap_high = rng.range(1, 3);
+      ready_percent = rng.range(5, 60);
+      throttle = rng.chance(40);
+      fork
+        send_plan(plan, 1);
+        begin
+          int start = accepted_count;
+          wait (accepted_count >= start + event_rng.range(100, 1200));
+          set.lock = 3'(event_rng.next());
+          set.limit = 4'(event_rng.range(2, 12));
+          commit(set);
+        end
+      join
+    end
+    send_tail();
+    drain();
+    ready_mode = 0;
+    if (truncations_seen == 0)
+      fail("the backpressure truncated no window");
+  endtask
+
+  // Either reset comes some clk cycles after the commit of a lock, at the last offset long after its
+  // transfer, so that the lock waits in the core. After rst_n the set sent again brings the lock back from
+  // the first window; after presetn the reset values, with no sector locked, replace it until another lock
+  // is committed.
+  task automatic run_lock_resets();
+    config_t set = random_set(48, 96, 12, 12);
+    logic [2:0] locks [4] = '{3'b011, 3'b100, 3'b010, 3'b101};
+    int offsets [4] = '{0, 9, 27, 400};
+    commit(set);
+    gap_low = 0;
+    gap_high = 2;
+    require_all_bursts = 1;
+    for (int kind = 0; kind < 2; kind++)
+      foreach (offsets[i]) begin
+        config_t pending = set;
+        config_t readback;
+        window_plan plan = clean_plan(set);
+        pending.lock = locks[i];
+        start_commit(pending);
+        repeat (offsets[i]) @(posedge clk);
+        #(1.7);
+        if (kind == 0) begin
+          rst_n = 0;
+          core_reset_asserted();
+        end else begin
+          presetn = 0;
+        end
+        #(RESET_MINIMUM_NS);
+        rst_n = 1;
+        presetn = 1;
+        repeat (30) @(posedge pclk);
+        wait_commit_done();
+        if (kind == 1) begin
+          apb_expect(CONTROL, 32'h0);
+          committed_set = '0;
+          model.receive_config(committed_set);
+          pending.lock = ~locks[i];
+          start_commit(pending);
+          wait_commit_done();
+        end
+        set = pending;
+        model.receive_config(set);
+        wait_status(3, 1, "ACTIVE_ENABLE after a reset with a lock pending");
+        read_config(readback);
+        if (readback !== set)
+          fail($sformatf("%s %0d cycles after a lock commit: configuration read back differs",
+                         kind == 0 ? "rst_n" : "presetn", offsets[i]));
+        plan.expect_number = kind == 0 ? 0 : -1;
+        send_window(plan);
+        if (last_window_lock !== set.lock)
+          fail($sformatf("%s %0d cycles after a lock commit: the next window ran with lock %03b, expected %03b",
+                         kind == 0 ? "rst_n" : "presetn", offsets[i], last_window_lock, set.lock));
+      end
+  endtask
+
+  // +test takes a list, whose runs follow one another in one simulation
+  function automatic void split_names(string text, ref string names[$]);
+    int start = 0;
+    names.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i > start)
+          names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic void clear_run_state();
+    gap_low = 0;
+    gap_high = 0;
+    pace_ns = 0.0;
+    pace_next_ns = 0.0;
+    throttle = 1;
+    throttle_samples = 280;
+    hold_budget = -1;
+    quiet_after_close = 0;
+    last_close_cycle = 0;
+    garbage_when_idle = 0;
+    plan_table.delete();
+    allow_overrun = 0;
+    allow_truncation = 0;
+    processed_seen = 0;
+    full_windows = 0;
+    worst_latency = 0;
+    bursts_checked = 0;
+    bursts_required = 0;
+    require_all_bursts = 0;
+    parity_hits.delete();
+    ready_mode = 0;
+    ready_percent = 100;
+    last_end_word = '0;
+    end_words = 0;
+    quality_below_limit = 0;
+    dropped_windows = 0;
+    use_alternative = 0;
+    alternative_pending = 0;
+    alternative_set = '0;
+    committed_set = '0;
+    last_window_lock = '0;
+    last_candidates.delete();
+  endfunction
+
+  // both resets between the runs of a list
+  task automatic restart();
+    rst_n = 0;
+    presetn = 0;
+    core_reset_asserted();
+    clear_run_state();
+  endtask
+
+  task automatic start_run(string name, int unsigned base_seed);
+    test_name = name;
+    seed = base_seed;
+    foreach (name[i])
+      seed = seed * 31 + int'(name[i]);
+    watchdog_ns = $realtime + ((name == "workload" || name == "random") ? 6.0e6 : 3.0e6);
     rng = new(seed);
     event_rng = new(seed ^ 32'h3C3C9876);
     apb_rng = new(seed ^ 32'h6B6B4321);
@@ -1957,25 +2495,48 @@
     ready_rng = new(seed ^ 32'h0F0F7777);
     model = new();
     model_alternative = new();
-    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
+    $display("run %s, seed %0d, clk period %0.3f ns", name, seed, clk_period_ns);
     power_on();
     check_reset_values();
     apb_expect(WINDOWS, 32'h0);
-    case (test_name)
-      "workload": run_workload();
-      "backpressure": run_backpressure();
-      "hold": run_hold();
-      "delays": run_delays();
-      "ranking": run_ranking();
-      "threshold": run_threshold();
-      "malformed": run_malformed();
-      "resets": run_resets();
-      "reset_lengths": run_reset_lengths();
-      "config": run_config();
-      "stall": run_stall();
-      "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+  endtask
+
+  initial begin
+    string names [$];
+    int unsigned base_seed;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    verbose = $test$plusargs("verbose");
+    base_seed = seed;
+    split_names(test_name, names);
+    if (names.size() == 0)
+      fail("no run named in +test");
+    foreach (names[index]) begin
+      if (index > 0)
+        restart();
+      start_run(names[index], base_seed);
+      case (names[index])
+        "workload": run_workload();
+        "backpressure": run_backpressure();
+        "hold": run_hold();
+        "delays": run_delays();
+        "ranking": run_ranking();
+        "threshold": run_threshold();
+        "malformed": run_malformed();
+        "resets": run_resets();
+        "reset_lengths": run_reset_lengths();
+        "config": run_config();
+        "stall": run_stall();
+        "random": run_random();
+        "lock_sectors": run_lock_sectors();
+        "lock_close": run_lock_close();
+        "lock_in_process": run_lock_in_process();
+        "lock_backpressure": run_lock_backpressure();
+        "lock_resets": run_lock_resets();
+        default: fail($sformatf("unknown test %s", names[index]));
+      endcase
+      end_run();
+    end
     finish_run();
   end
 
