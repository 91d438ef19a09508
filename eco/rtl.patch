diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv	2026-12-25 10:54:00.019609463 +0000
+++ b/rtl/apb_registers.sv	2026-12-25 10:54:10.820457365 +0000
@@ -21,6 +21,7 @@
     output logic [17:0] config_color,
     output logic [7:0]  config_threshold,
     output logic [3:0]  config_limit,
+    output logic [2:0]  config_lock,
 
     input  logic        status_bad_path,
     input  logic        status_active_enable,
@@ -36,10 +37,11 @@
     localparam logic [11:0] ADDRESS_STATUS    = 12'h010;
     localparam logic [11:0] ADDRESS_WINDOWS   = 12'h014;
     localparam logic [11:0] ADDRESS_ID        = 12'h018;
-    localparam logic [31:0] ID_VALUE          = 32'h41424401;
+    localparam logic [31:0] ID_VALUE          = 32'h41424402;
 
-    // configuration word: enable, color codes, threshold, limit
-    localparam int CONFIG_WIDTH = 31;
+    // configuration word: sector lock (release 1.1, above the bits of release 1.0), enable, color codes,
+    // threshold, limit
+    localparam int CONFIG_WIDTH = 34;
 
     // status word: bad path, active enable, overruns, truncations, windows
     localparam int STATUS_WIDTH = 34;
@@ -123,12 +125,15 @@
     logic [17:0] shadow_color;
     logic [7:0] shadow_threshold;
     logic [3:0] shadow_limit;
+    logic [2:0] shadow_lock;
     logic control_write;
     logic enable_next;
+    logic [2:0] lock_next;
     logic commit;
 
     assign control_write = write_access && (paddr == ADDRESS_CONTROL);
     assign enable_next = pstrb[0] ? pwdata[0] : shadow_enable;
+    assign lock_next = pstrb[2] ? pwdata[18:16] : shadow_lock;
     assign commit = control_write && pstrb[1] && pwdata[8];
 
     always_ff @(posedge pclk or negedge apb_reset_n) begin
@@ -137,9 +142,11 @@
             shadow_color <= '0;
             shadow_threshold <= '0;
             shadow_limit <= '0;
+            shadow_lock <= '0;
         end else if (write_access) begin
             if (paddr == ADDRESS_CONTROL) begin
                 shadow_enable <= enable_next;
+                shadow_lock <= lock_next;
             end
             if (paddr == ADDRESS_COLOR && pstrb[0]) begin
                 shadow_color[5:0] <= pwdata[5:0];
@@ -166,7 +173,7 @@
         if (!apb_reset_n) begin
             committed_word <= '0;
         end else if (commit) begin
-            committed_word <= {enable_next, shadow_color, shadow_threshold, shadow_limit};
+            committed_word <= {lock_next, enable_next, shadow_color, shadow_threshold, shadow_limit};
         end
     end
 
@@ -254,10 +261,11 @@
             config_color <= '0;
             config_threshold <= '0;
             config_limit <= '0;
+            config_lock <= '0;
         end else begin
             config_valid <= config_copy;
             if (config_copy) begin
-                {config_enable, config_color, config_threshold, config_limit} <= transfer_word;
+                {config_lock, config_enable, config_color, config_threshold, config_limit} <= transfer_word;
             end
         end
     end
@@ -341,7 +349,10 @@
     always_comb begin
         read_value = '0;
         case (paddr)
-            ADDRESS_CONTROL: read_value[0] = shadow_enable;
+            ADDRESS_CONTROL: begin
+                read_value[0] = shadow_enable;
+                read_value[18:16] = shadow_lock;
+            end
             ADDRESS_COLOR: read_value = {10'd0, shadow_color[17:12], 2'd0, shadow_color[11:6], 2'd0, shadow_color[5:0]};
             ADDRESS_THRESHOLD: read_value[7:0] = shadow_threshold;
             ADDRESS_LIMIT: read_value[3:0] = shadow_limit;
diff -ru a/rtl/epinal_abd.sv b/rtl/epinal_abd.sv
--- a/rtl/epinal_abd.sv	2026-12-25 10:54:00.019786154 +0000
+++ b/rtl/epinal_abd.sv	2026-12-25 10:54:13.768991224 +0000
@@ -83,6 +83,7 @@
     logic [17:0] config_color;
     logic [7:0]  config_threshold;
     logic [3:0]  config_limit;
+    logic [2:0]  config_lock;
     logic        bad_path;
     logic        active_enable;
     logic        status_active_enable;
@@ -111,6 +112,7 @@
         .config_color         (config_color),
         .config_threshold     (config_threshold),
         .config_limit         (config_limit),
+        .config_lock          (config_lock),
         .status_bad_path      (bad_path),
         .status_active_enable (status_active_enable),
         .status_overruns      (status_overruns),
@@ -243,6 +245,7 @@
     logic        sector_begin;
     logic [1:0]  sector_index;
     logic [7:0]  threshold;
+    logic [2:0]  lock;
     logic        sector_finished;
     logic        rank_start;
     logic        rank_done;
@@ -295,6 +298,7 @@
         .config_color             (config_color),
         .config_threshold         (config_threshold),
         .config_limit             (config_limit),
+        .config_lock              (config_lock),
         .active_enable            (active_enable),
         .correlator_read_request  (correlator_read_request),
         .correlator_read_offset   (correlator_read_offset),
@@ -311,6 +315,7 @@
         .sector_begin             (sector_begin),
         .sector_index             (sector_index),
         .threshold                (threshold),
+        .lock                     (lock),
         .sector_finished          (sector_finished),
         .rank_start               (rank_start),
         .rank_done                (rank_done),
@@ -398,6 +403,7 @@
         .sector_begin         (sector_begin),
         .sector_index         (sector_index),
         .threshold            (threshold),
+        .lock                 (lock),
         .energy_valid         (energy_valid),
         .energy_delay         (energy_delay),
         .energy_even          (energy_even),
diff -ru a/rtl/peak_detector.sv b/rtl/peak_detector.sv
--- a/rtl/peak_detector.sv	2026-12-25 10:54:00.019830176 +0000
+++ b/rtl/peak_detector.sv	2026-12-25 10:54:10.823623040 +0000
@@ -6,6 +6,7 @@
     input  logic        sector_begin,
     input  logic [1:0]  sector_index,
     input  logic [7:0]  threshold,
+    input  logic [2:0]  lock,
 
     input  logic        energy_valid,
     input  logic [7:0]  energy_delay,
@@ -29,14 +30,17 @@
     // sector settings
     logic [1:0] sector;
     logic [7:0] factor;
+    logic       locked;
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             sector <= '0;
             factor <= '0;
+            locked <= 1'b0;
         end else if (sector_begin) begin
             sector <= sector_index;
             factor <= threshold;
+            locked <= lock[sector_index];
         end
     end
 
@@ -138,7 +142,8 @@
         if (!reset_n) begin
             peak_valid <= 1'b0;
         end else begin
-            peak_valid <= evaluate && (even_peak || odd_peak);
+            // a locked sector's peaks never enter its sorted list
+            peak_valid <= evaluate && (even_peak || odd_peak) && !locked;
         end
     end
 
diff -ru a/rtl/window_sequencer.sv b/rtl/window_sequencer.sv
--- a/rtl/window_sequencer.sv	2026-12-25 10:54:00.019979396 +0000
+++ b/rtl/window_sequencer.sv	2026-12-25 10:54:10.822727080 +0000
@@ -22,6 +22,7 @@
     input  logic [17:0]  config_color,
     input  logic [7:0]   config_threshold,
     input  logic [3:0]   config_limit,
+    input  logic [2:0]   config_lock,
     output logic         active_enable,
 
     input  logic         correlator_read_request,
@@ -40,6 +41,7 @@
     output logic         sector_begin,
     output logic [1:0]   sector_index,
     output logic [7:0]   threshold,
+    output logic [2:0]   lock,
     input  logic         sector_finished,
     output logic         rank_start,
     input  logic         rank_done,
@@ -101,6 +103,7 @@
     logic [17:0] received_color;
     logic [7:0]  received_threshold;
     logic [3:0]  received_limit;
+    logic [2:0]  received_lock;
 
     // a set that changes the enable is taken at once, any other at the next close
     always_ff @(posedge clk or negedge reset_n) begin
@@ -108,12 +111,14 @@
             received_color <= '0;
             received_threshold <= '0;
             received_limit <= '0;
+            received_lock <= '0;
             active_enable <= 1'b0;
         end else begin
             if (config_valid) begin
                 received_color <= config_color;
                 received_threshold <= config_threshold;
                 received_limit <= config_limit;
+                received_lock <= config_lock;
             end
             if (config_valid && config_enable != active_enable) begin
                 active_enable <= config_enable;
@@ -145,6 +150,7 @@
             color <= '0;
             threshold <= '0;
             limit <= '0;
+            lock <= '0;
             window_number <= '0;
             window_count <= '0;
         end else begin
@@ -159,6 +165,7 @@
                 color <= received_color;
                 threshold <= received_threshold;
                 limit <= received_limit;
+                lock <= received_lock;
                 window_number <= window_count;
             end
         end
