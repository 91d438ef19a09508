diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv	2026-12-26 09:27:30.979177399 +0000
+++ b/rtl/apb_registers.sv	2026-12-26 09:27:35.233771997 +0000
@@ -27,7 +27,8 @@
     input  logic        status_active_enable,
     input  logic [7:0]  status_overruns,
     input  logic [7:0]  status_truncations,
-    input  logic [15:0] status_windows
+    input  logic [15:0] status_windows,
+    input  logic [2:0]  status_lock
 );
 
     localparam logic [11:0] ADDRESS_CONTROL   = 12'h000;
@@ -37,14 +38,15 @@
     localparam logic [11:0] ADDRESS_STATUS    = 12'h010;
     localparam logic [11:0] ADDRESS_WINDOWS   = 12'h014;
     localparam logic [11:0] ADDRESS_ID        = 12'h018;
-    localparam logic [31:0] ID_VALUE          = 32'h41424402;
+    localparam logic [31:0] ID_VALUE          = 32'h41424403;
 
     // configuration word: sector lock (release 1.1, above the bits of release 1.0), enable, color codes,
     // threshold, limit
     localparam int CONFIG_WIDTH = 34;
 
-    // status word: bad path, active enable, overruns, truncations, windows
-    localparam int STATUS_WIDTH = 34;
+    // status word: sector lock of the window in process (release 2.1, above the bits of release 2.0), bad path,
+    // active enable, overruns, truncations, windows
+    localparam int STATUS_WIDTH = 37;
 
     // handshake levels and their synchronized copies
     logic config_request;
@@ -297,7 +299,8 @@
 
     always_ff @(posedge clk) begin
         if (status_load) begin
-            status_word <= {status_bad_path, status_active_enable, status_overruns, status_truncations, status_windows};
+            status_word <= {status_lock, status_bad_path, status_active_enable, status_overruns, status_truncations,
+                            status_windows};
         end
     end
 
@@ -339,6 +342,7 @@
             status_value[1] = 1'b1;
             status_value[2] = status_snapshot[33];
             status_value[3] = status_snapshot[32];
+            status_value[6:4] = status_snapshot[36:34];
             status_value[15:8] = status_snapshot[31:24];
             status_value[23:16] = status_snapshot[23:16];
             windows_value[15:0] = status_snapshot[15:0];
diff -ru a/rtl/epinal_abd.sv b/rtl/epinal_abd.sv
--- a/rtl/epinal_abd.sv	2026-12-26 09:27:30.979359882 +0000
+++ b/rtl/epinal_abd.sv	2026-12-26 09:27:35.233255569 +0000
@@ -164,6 +164,8 @@
     logic [7:0]  status_overruns;
     logic [7:0]  status_truncations;
     logic [15:0] status_windows;
+    // the sector lock of the window in process, from the sequencer (release 2.1: also read in STATUS)
+    logic [2:0]  lock;
 
     apb_registers u_registers (
         .pclk                 (pclk),
@@ -191,7 +193,8 @@
         .status_active_enable (status_active_enable),
         .status_overruns      (status_overruns),
         .status_truncations   (status_truncations),
-        .status_windows       (status_windows)
+        .status_windows       (status_windows),
+        .status_lock          (lock)
     );
 
     // capture
@@ -332,7 +335,6 @@
     logic        sector_begin;
     logic [1:0]  sector_index;
     logic [7:0]  threshold;
-    logic [2:0]  lock;
     logic        sector_finished;
     logic        rank_start;
     logic        rank_done;
