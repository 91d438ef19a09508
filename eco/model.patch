diff -ru a/model/epinal_model_pkg.sv b/model/epinal_model_pkg.sv
--- a/model/epinal_model_pkg.sv	2026-12-25 11:07:18.877034537 +0000
+++ b/model/epinal_model_pkg.sv	2026-12-25 11:07:25.603911475 +0000
@@ -1,6 +1,7 @@
 package epinal_model_pkg;
 
   typedef struct packed {
+    logic [2:0]  lock;
     logic        enable;
     logic [17:0] color;
     logic [7:0]  threshold;
@@ -193,9 +194,9 @@
     return 24'(quotient);
   endfunction
 
-  // floor and sorted peak list of one sector, after the threshold test
+  // floor and sorted peak list of one sector, after the threshold test; a locked sector lists no peak
   function automatic void detect_sector(input sector_samples_t samples, input logic [7:0] threshold,
-                                        output sector_list_t list);
+                                        input bit locked, output sector_list_t list);
     correlation_t correlation;
     logic [31:0] energy [-1:HYPOTHESES];
     longint block_sum;
@@ -221,7 +222,7 @@
     list.count = 0;
     for (int h = 0; h < HYPOTHESES; h++) begin
       int position;
-      if (!(energy[h] > energy[h - 1] && energy[h] >= energy[h + 1]))
+      if (locked || !(energy[h] > energy[h - 1] && energy[h] >= energy[h + 1]))
         continue;
       if (list.count == LIST_ENTRIES && energy[h] <= list.entry[LIST_ENTRIES - 1].energy)
         continue;
@@ -630,7 +631,7 @@
         if (window_missing[2 * sector] || window_missing[2 * sector + 1])
           continue;
         sector_samples(sector, samples[sector]);
-        detect_sector(samples[sector], window_config.threshold, list);
+        detect_sector(samples[sector], window_config.threshold, window_config.lock[sector], list);
         for (int i = 0; i < list.count; i++) begin
           int position = 0;
           entry.sector = sector;
@@ -712,8 +713,8 @@
     endfunction
 
     function void debug_print();
-      $display("window %0d missing %b found %0d limit %0d threshold %0d", window_number, window_missing, found, limit(),
-               window_config.threshold);
+      $display("window %0d missing %b found %0d limit %0d threshold %0d lock %b", window_number, window_missing, found,
+               limit(), window_config.threshold, window_config.lock);
       foreach (ranked[i])
         $display("  rank %0d sector %0d h %0d energy %0d floor %0d ratio %0d data %02x parity %0b quality %0d", i,
                  ranked[i].sector, ranked[i].hypothesis, ranked[i].energy, ranked[i].floor_value, ranked[i].ratio,
