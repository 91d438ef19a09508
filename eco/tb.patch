diff -ru a/tb/epinal_abd_tb.sv b/tb/epinal_abd_tb.sv
--- a/tb/epinal_abd_tb.sv	2026-12-26 09:33:40.930968361 +0000
+++ b/tb/epinal_abd_tb.sv	2026-12-26 11:24:20.307687998 +0000
@@ -13,7 +13,6 @@
   localparam logic [11:0] STATUS = 12'h010;
   localparam logic [11:0] WINDOWS = 12'h014;
   localparam logic [11:0] ID = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h41424402;
 
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real RESET_MINIMUM_NS = 80.0;
@@ -125,6 +124,8 @@
   random_source ready_rng;
   epinal_model model;
   epinal_model model_alternative;
+  locked_model locked;
+  bit locked_reads = 0;
   bit use_alternative = 0;
   bit alternative_pending = 0;
   config_t alternative_set = '0;
@@ -248,6 +249,13 @@
 
   // sample stream
 
+  function automatic logic [7:0] entry_locks(expected_window entry);
+    logic [7:0] locks = 8'b1 << entry.lock;
+    if (entry.has_alternative)
+      locks |= 8'b1 << entry.alternative_lock;
+    return locks;
+  endfunction
+
   function automatic void window_closed();
     expected_window entry = new();
     entry.number = model.window_number;
@@ -273,6 +281,9 @@
         flood_waiting++;
       end
     end
+    // a dropped window is an overrun and leaves the core's lock
+    if (!entry.dropped)
+      locked.window_close($realtime, entry_locks(entry));
     if (plan_table.exists(last_pair_plan)) begin
       entry.plan = plan_table[last_pair_plan];
       plan_table.delete(last_pair_plan);
@@ -707,6 +718,17 @@
         full_windows++;
     end
     check_plan(entry, word, lock);
+    if (word[52]) begin
+      locked.window_outcome(1, '0);
+    end else begin
+      logic [7:0] taken = 8'b1 << lock;
+      string unused;
+      // the two sets can give the same words, and then either lock may have been taken
+      if (matched && entry.has_alternative && lock == entry.lock &&
+          window_match(entry.alternative_words, entry.alternative_overrun, received, word, unused))
+        taken |= 8'b1 << entry.alternative_lock;
+      locked.window_outcome(0, taken);
+    end
     last_window_lock = lock;
     last_candidates = received;
     received.delete();
@@ -804,6 +826,16 @@
       fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
   endtask
 
+  // every STATUS read, at the end of its access phase
+  always @(posedge pclk)
+    if (locked != null && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && apb_paddr == STATUS) begin
+      logic [7:0] locks;
+      locks = locked.read_locks($realtime, apb_prdata[1] === 1'b1);
+      if ($isunknown(apb_prdata[6:4]) || !locks[apb_prdata[6:4]])
+        fail($sformatf("LOCKED reads %03b (STATUS %08h), the model allows %08b (one bit a lock)", apb_prdata[6:4],
+                       apb_prdata, locks));
+    end
+
   task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
     logic [31:0] data;
     apb_read(address, data);
@@ -963,7 +995,7 @@
       fail($sformatf("OVERRUNS reads %0d, %0d seen", status[15:8], overruns_seen));
     if (status[23:16] !== 8'(truncations_seen))
       fail($sformatf("TRUNCATIONS reads %0d, %0d seen", status[23:16], truncations_seen));
-    if (status[31:24] !== 0 || status[7:4] !== 0)
+    if (status[31:24] !== 0 || status[7] !== 0)
       fail($sformatf("STATUS reserved bits read %08h", status));
     apb_expect(WINDOWS, 32'(16'(windows_closed)));
   endtask
@@ -1029,6 +1061,15 @@
     apb_expect(ID, ID_VALUE);
   endtask
 
+  // resets as the model of LOCKED sees them
+  always @(negedge rst_n)
+    if (locked != null)
+      locked.core_reset($realtime);
+
+  always @(posedge presetn)
+    if (locked != null)
+      locked.apb_reset($realtime);
+
   // recovery after resets
 
   // rst_n alone; the driver shows a sample in the first cycle after release, then waits for the resend
@@ -2124,6 +2165,7 @@
     transfer_t closing;
     int closed;
     bit seen;
+    logic [2:0] during;
     next.lock = set.lock ^ 3'b010;
     send_lead();
     stream = plan_transfers(plan);
@@ -2152,9 +2194,21 @@
     wait_commit_done();
     if (windows_closed != closed + 1 || alternative_pending)
       fail($sformatf("the held sample at offset %0d did not close the window", offset));
+    if (locked_reads) begin
+      int ends = end_words;
+      read_settled_locked(during);
+      if (end_words != ends)
+        fail($sformatf("offset %0d: the window ended before LOCKED was read", offset));
+    end
     send_tail();
     drain();
     taken = last_window_lock == next.lock;
+    if (locked_reads) begin
+      if (during !== last_window_lock)
+        fail($sformatf("offset %0d: LOCKED read %03b while the window ran with lock %03b", offset, during,
+                       last_window_lock));
+      expect_locked(last_window_lock, $sformatf("after the window of offset %0d", offset));
+    end
     seen = sector_words(last_candidates, 1) > 0;
     if (seen == (taken ? next.lock[1] : set.lock[1]))
       fail($sformatf("offset %0d: sector 1 %s candidates under lock %03b", offset, seen ? "gave" : "gave no",
@@ -2208,6 +2262,8 @@
     if (last_window_lock !== set.lock)
       fail($sformatf("the window after the last try ran with lock %03b, expected %03b", last_window_lock,
                      set.lock));
+    if (locked_reads)
+      expect_locked(set.lock, "after the window that follows the last try");
   endtask
 
   // sector 0 correlates for ceil(220 / LANES) * (LANES + 40) cycles, at least 260 at any LANES
@@ -2233,12 +2289,18 @@
     fork
       send_plan(plan);
       begin
+        logic [2:0] started = set.lock;
         wait (windows_closed > closed);
         ends = end_words;
         set.lock = 3'b110;
         commit(set);
         if (end_words != ends)
           fail("the window in process sent its end-of-window word before the lock commit completed");
+        if (locked_reads) begin
+          expect_locked(started, "while the window in process runs after a commit of lock 110");
+          if (end_words != ends)
+            fail("the window in process ended before LOCKED was read");
+        end
       end
     join
     send_plan(clean_plan(set, 2));
@@ -2246,6 +2308,8 @@
     drain();
     if (last_window_lock !== 3'b110)
       fail($sformatf("the window after the commit ran with lock %03b, expected 110", last_window_lock));
+    if (locked_reads)
+      expect_locked(3'b110, "after the window that follows the commit");
 
     // commit while a window waits on the result stream; the next close is an overrun and the one after it
     // takes the lock
@@ -2270,6 +2334,8 @@
         set.lock = 3'b100;
         commit(set);
         wait (windows_closed > closed + 1);
+        if (locked_reads)
+          expect_locked(3'b001, "after an overrun close, with lock 100 committed");
         ready_mode = 0;
       end
     join
@@ -2283,6 +2349,8 @@
       fail($sformatf("%0d overruns behind the held window, expected 1", overruns_seen - overruns));
     if (last_window_lock !== 3'b100)
       fail($sformatf("the window after the overrun ran with lock %03b, expected 100", last_window_lock));
+    if (locked_reads)
+      expect_locked(3'b100, "after the window that follows the overrun");
 
     // ENABLE 0 and lock 110 in one commit during correlation of sector 0: the enable falls at once, the window
     // in process keeps its lock and reports sectors 1 and 2, and no window closes while disabled
@@ -2307,6 +2375,11 @@
         wait_status(3, 0, "ACTIVE_ENABLE low while a window is in process");
         if (end_words != ends)
           fail("the window in process sent its end-of-window word before ACTIVE_ENABLE read 0");
+        if (locked_reads) begin
+          expect_locked(3'b000, "while the window in process runs after ENABLE 0 with lock 110");
+          if (end_words != ends)
+            fail("the window in process ended before LOCKED was read");
+        end
       end
     join
     send_plan(random_plan(set));
@@ -2324,6 +2397,8 @@
     if (windows_closed != closed + 1)
       fail($sformatf("%0d windows closed while disabled", windows_closed - closed - 1));
     apb_expect(WINDOWS, 32'(16'(windows_closed)));
+    if (locked_reads)
+      expect_locked(3'b000, "while disabled with lock 110 received");
 
     // ENABLE 1 with lock 110: the first window after it, the same samples again, against the window in process
     set.enable = 1;
@@ -2336,6 +2411,8 @@
     if (sector_words(last_candidates, 0) == 0)
       fail("sector 0 gave no candidate in the first window after the enable rose");
     check_against_reference(reference, reference_end, set);
+    if (locked_reads)
+      expect_locked(3'b110, "after the first window once the enable rose");
   endtask
 
   // locks under result backpressure
@@ -2427,6 +2504,202 @@
       end
   endtask
 
+  // LOCKED (release 2.1)
+
+  // LOCKED once every snapshot older than the request has been replaced. The reads are made by this one
+  // process, because the simulator of the sign-off copies a task into every place that calls it, and each
+  // copy of an APB read lengthens the bench's build.
+  bit locked_request = 0;
+  logic [2:0] locked_shown;
+
+  initial forever begin
+    logic [31:0] status;
+    realtime settled;
+    wait (locked_request);
+    settled = $realtime + locked.age_ns;
+    while ($realtime < settled)
+      @(posedge pclk);
+    apb_read(STATUS, status);
+    if (status[1] !== 1'b1)
+      fail("STATUS shows CORE_RUNNING low where LOCKED is read");
+    locked_shown = status[6:4];
+    locked_request = 0;
+  end
+
+  task automatic read_settled_locked(output logic [2:0] value);
+    locked_request = 1;
+    wait (!locked_request);
+    value = locked_shown;
+  endtask
+
+  task automatic expect_locked(logic [2:0] value, string what);
+    logic [2:0] shown;
+    read_settled_locked(shown);
+    if (shown !== value)
+      fail($sformatf("LOCKED reads %03b %s, expected %03b", shown, what, value));
+  endtask
+
+  // Kind 0 is rst_n, 1 presetn and 2 both. rst_n alone is held two pclk cycles longer, for a read whose
+  // setup phase falls on the second, third or fourth pclk edge (read_edge 0 to 2) after it, where CORE_RUNNING
+  // falls and the snapshot is cleared. STATUS is read again in the first pclk cycle after the release, and
+  // the model takes the set that the reset leaves to the core.
+  task automatic reset_with_first_read(int kind, int read_edge);
+    hold_budget = kind == 1 ? -1 : 1;
+    if (kind == 0) begin
+      fork
+        begin
+          rst_n = 0;
+          core_reset_asserted();
+          #(RESET_MINIMUM_NS + 2.0 * PCLK_PERIOD_NS);
+        end
+        begin
+          logic [31:0] status;
+          repeat (read_edge) @(posedge pclk);
+          apb_read(STATUS, status);
+        end
+      join
+    end else begin
+      if (kind == 2) begin
+        rst_n = 0;
+        core_reset_asserted();
+      end
+      presetn = 0;
+      #(RESET_MINIMUM_NS);
+    end
+    if (kind == 1)
+      hold_budget = 0;
+    rst_n = 1;
+    presetn = 1;
+    first_apb_access(STATUS, 32'h0);
+    if (kind == 0) begin
+      repeat (12) @(posedge clk);
+      wait_status(3, committed_set.enable, "the resent ACTIVE_ENABLE");
+      hold_budget = -1;
+    end else begin
+      repeat (40) @(posedge pclk);
+      wait_status(1, 1, "CORE_RUNNING after the reset");
+      wait_status(3, 0, "ACTIVE_ENABLE low after the reset");
+      committed_set = '0;
+    end
+    model.receive_config(committed_set);
+  endtask
+
+  // lead, plans and tail as one stream, so that the bench's build holds one copy of the driver for them
+  function automatic transfer_list joined_stream(bit lead, window_plan plans [$], bit tail);
+    transfer_list stream = new();
+    transfer_list streams [PATH_COUNT];
+    if (lead) begin
+      new_lists(streams);
+      for (int path = 0; path < PATH_COUNT; path++)
+        lead_transfers(rng, path, rng.range(1, 9), streams[path]);
+      stream.items = interleave(rng, streams).items;
+    end
+    foreach (plans[i])
+      stream.items = {stream.items, plan_transfers(plans[i]).items};
+    if (tail) begin
+      window_plan plan = new(0, rng);
+      new_lists(streams);
+      plan.render(rng);
+      for (int path = 0; path < PATH_COUNT; path++)
+        slot_transfers(plan, rng, path, 0, 40, 1, 0, 0, 0, streams[path]);
+      stream.items = {stream.items, interleave(rng, streams).items};
+    end
+    return stream;
+  endfunction
+
+  // Each reset comes while a window with a new lock is in process and the next one arrives. After rst_n or
+  // both resets LOCKED reads 0 until the first close; after presetn it shows the lock of the window in
+  // process until the next close, also once another lock has been committed.
+  task automatic run_locked_resets();
+    config_t set = random_set(48, 96, 12, 12);
+    logic [2:0] locks [3] = '{3'b101, 3'b011, 3'b110};
+    logic [2:0] core_lock = 3'b000;
+    gap_low = 0;
+    gap_high = 2;
+    for (int kind = 0; kind < 3; kind++) begin
+      int closed = windows_closed;
+      set.lock = locks[kind];
+      commit_lock(set, kind);
+      expect_locked(core_lock, "after the commit of a new lock, before the next close");
+      fork
+        send_stream(joined_stream(1, '{clean_plan(set), clean_plan(set)}, 0));
+        begin
+          int start;
+          wait (windows_closed > closed);
+          core_lock = set.lock;
+          expect_locked(core_lock, "while the first window with the new lock is in process");
+          start = accepted_count;
+          wait (accepted_count >= start + event_rng.range(100, 1200));
+          #(1.3);
+          if (waiting_windows() == 0)
+            fail("no window in process at the reset");
+          reset_with_first_read(kind, event_rng.range(0, 2));
+          if (kind != 1)
+            core_lock = 3'b000;
+          expect_locked(core_lock, $sformatf("after reset kind %0d in traffic", kind));
+          if (kind != 0) begin
+            set = random_set(48, 96, 12, 12, event_rng);
+            set.lock = ~locks[kind];
+            commit_lock(set, 0);
+            hold_budget = -1;
+            expect_locked(core_lock, $sformatf("after reset kind %0d and a commit, before the next close", kind));
+          end
+        end
+      join
+      send_stream(joined_stream(0, '{clean_plan(set)}, 1));
+      drain();
+      core_lock = set.lock;
+      expect_locked(core_lock, $sformatf("after the first window since reset kind %0d", kind));
+    end
+  endtask
+
+  // A presetn pulse leaves the status handshake in one state: the core side waits with its request high,
+  // since the APB side holds its acknowledge low. Released at the same point between the clocks, the
+  // handshake then runs the same way in every try, so a reset that starts offset clk cycles later meets the
+  // same cycle of a status transfer each time. The offsets span more than a whole transfer. Each try first
+  // puts a lock into the core with a window of one-sample slots, whose sectors are all missing.
+  localparam int STATUS_TRANSFER_CYCLES = 36;
+
+  task automatic run_locked_transfer_resets();
+    config_t set = random_set(32, 96, 12, 12);
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset < STATUS_TRANSFER_CYCLES; offset++) begin
+        logic [2:0] lock = 3'(1 + (kind + offset) % 7);
+        transfer_list stream;
+        set.lock = lock;
+        commit_lock(set, offset % 3);
+        stream = joined_stream(1, '{}, 0);
+        stream.items = {stream.items, short_windows(1).items};
+        send_stream(stream);
+        drain();
+        expect_locked(lock, "after a window of one-sample slots");
+        align_to_clocks();
+        #(DRIVE_DELAY_NS);
+        presetn = 0;
+        #(RESET_MINIMUM_NS);
+        presetn = 1;
+        committed_set = '0;
+        repeat (offset) @(posedge clk);
+        #(1.7);
+        reset_with_first_read(kind, offset % 3);
+        hold_budget = -1;
+        expect_locked(kind == 1 ? lock : 3'b000, $sformatf("after reset kind %0d at offset %0d", kind, offset));
+      end
+  endtask
+
+  // The two runs above run in a process of their own, which the simulator of the sign-off builds as a
+  // function apart from the main process, whose build time grows faster than its size.
+  string locked_run = "";
+
+  initial forever begin
+    wait (locked_run != "");
+    if (locked_run == "locked_resets")
+      run_locked_resets();
+    else
+      run_locked_transfer_resets();
+    locked_run = "";
+  end
+
   // +test takes a list, whose runs follow one another in one simulation
   function automatic void split_names(string text, ref string names[$]);
     int start = 0;
@@ -2472,6 +2745,7 @@
     committed_set = '0;
     last_window_lock = '0;
     last_candidates.delete();
+    locked_reads = 0;
   endfunction
 
   // both resets between the runs of a list
@@ -2497,6 +2771,9 @@
     model_alternative = new();
     $display("run %s, seed %0d, clk period %0.3f ns", name, seed, clk_period_ns);
     power_on();
+    // a status transfer takes about six cycles of each clock, and a read can show a snapshot that was
+    // loaded one transfer and a crossing before it; sixteen of each leave a margin
+    locked = new(16.0 * (clk_period_ns + PCLK_PERIOD_NS));
     check_reset_values();
     apb_expect(WINDOWS, 32'h0);
   endtask
@@ -2529,10 +2806,20 @@
         "stall": run_stall();
         "random": run_random();
         "lock_sectors": run_lock_sectors();
-        "lock_close": run_lock_close();
-        "lock_in_process": run_lock_in_process();
+        "lock_close", "locked_close": begin
+          locked_reads = names[index] == "locked_close";
+          run_lock_close();
+        end
+        "lock_in_process", "locked_in_process": begin
+          locked_reads = names[index] == "locked_in_process";
+          run_lock_in_process();
+        end
         "lock_backpressure": run_lock_backpressure();
         "lock_resets": run_lock_resets();
+        "locked_resets", "locked_transfer_resets": begin
+          locked_run = names[index];
+          wait (locked_run == "");
+        end
         default: fail($sformatf("unknown test %s", names[index]));
       endcase
       end_run();
