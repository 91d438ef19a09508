diff -ru a/model/epinal_model_pkg.sv b/model/epinal_model_pkg.sv
--- a/model/epinal_model_pkg.sv	2026-12-26 09:33:40.930881979 +0000
+++ b/model/epinal_model_pkg.sv	2026-12-26 10:38:33.868902190 +0000
@@ -35,6 +35,9 @@
   localparam logic [40:0] SYNC_SEQUENCE = 41'b01001011011111111001100110101010001111000;
   localparam logic [7:0] HEAD_BITS = 8'b00111010;
 
+  // ID of release 2.1
+  localparam logic [31:0] ID_VALUE = 32'h41424403;
+
   // 12-bit samples by branch, phase, window word and component (0: I, 1: Q)
   typedef int sector_samples_t [2][2][WINDOW_WORDS][2];
 
@@ -722,5 +725,82 @@
     endfunction
 
   endclass
+
+  // STATUS LOCKED (release 2.1)
+
+  // LOCKED is the lock that the sequencer loaded at its last close that was not an overrun. A close is known
+  // to be an overrun only from its end-of-window word, so until then the lock of that close and the one
+  // before it are both possible. A read shows a snapshot of the core that can be up to age_ns old, so any
+  // lock held within that time before the read may be shown, and so may 0 for that time after the APB reset.
+  // Locks are kept as sets, one bit a lock value.
+  class locked_model;
+
+    typedef struct {
+      realtime at_ns;
+      logic [7:0] locks;
+    } shown_t;
+
+    realtime age_ns;
+    logic [7:0] settled;
+    logic [7:0] open_closes [$];
+    shown_t shown [$];
+
+    function new(realtime age_ns);
+      this.age_ns = age_ns;
+      settled = 8'b1;
+    endfunction
+
+    function logic [7:0] core_locks();
+      logic [7:0] locks = settled;
+      foreach (open_closes[i])
+        locks |= open_closes[i];
+      return locks;
+    endfunction
+
+    local function void keep(realtime now, logic [7:0] locks);
+      shown_t entry;
+      entry.at_ns = now;
+      entry.locks = locks;
+      shown.push_back(entry);
+    endfunction
+
+    function void core_reset(realtime now);
+      keep(now, core_locks());
+      settled = 8'b1;
+      open_closes.delete();
+    endfunction
+
+    function void apb_reset(realtime now);
+      keep(now, 8'b1);
+    endfunction
+
+    // locks: the lock of the closing window, or both when it may run with either of two sets
+    function void window_close(realtime now, logic [7:0] locks);
+      keep(now, core_locks());
+      open_closes.push_back(locks);
+    endfunction
+
+    // outcome of the oldest open close, in the order of the end-of-window words
+    function void window_outcome(bit overrun, logic [7:0] locks);
+      if (open_closes.size() == 0)
+        return;
+      if (!overrun)
+        settled = locks != 0 ? locks : open_closes[0];
+      void'(open_closes.pop_front());
+    endfunction
+
+    function logic [7:0] read_locks(realtime now, bit core_running);
+      logic [7:0] locks;
+      if (!core_running)
+        return 8'b1;
+      while (shown.size() > 0 && shown[0].at_ns < now - age_ns)
+        void'(shown.pop_front());
+      locks = core_locks();
+      foreach (shown[i])
+        locks |= shown[i].locks;
+      return locks;
+    endfunction
+
+  endclass
 
 endpackage
