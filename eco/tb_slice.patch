--- a/tb/atc_slice_tb.sv
+++ b/tb/atc_slice_tb.sv
@@ -217,7 +217,7 @@
     wdis = 1'b0;
     if (index < 0) begin
       status = bad_granule.exists(addr[51:21]) ? STATUS_UNCORRECTED : STATUS_UNMAPPED;
-    end else if (channel == REQ ? !extents[index].read : !extents[index].write) begin
+    end else if (channel == REQ ? !extents[index].read : !extents[index].write || extents[index].wdis) begin
       status = STATUS_VIOLATION;
     end else begin
       status = STATUS_OK;
@@ -1475,18 +1475,72 @@
     expect_no_ecc("reset");
   endtask
 
+  // MEDIA OUTCOMES BY CHANNEL
+  int refused_seen [2] = '{0, 0};
+  int translated_seen [2] = '{0, 0};
+
+  always @(tick) begin
+    if (rst_n && mc_req_valid && mc_req_status == STATUS_VIOLATION && mc_req_addr == '0) refused_seen[REQ]++;
+    if (rst_n && mc_req_valid && mc_req_status == STATUS_OK) translated_seen[REQ]++;
+    if (rst_n && mc_rwd_valid && mc_rwd_status == STATUS_VIOLATION && mc_rwd_addr == '0) refused_seen[RWD]++;
+    if (rst_n && mc_rwd_valid && mc_rwd_status == STATUS_OK) translated_seen[RWD]++;
+  end
+
+  // Every write to a write-disabled extent leaves with status violation and address zero,
+  // cold or warm, while reads of the extent and writes elsewhere translate.
   task automatic test_wdis();
     int region = 4;
     int index = region_extents[region][3];
     int plain = region_extents[region][2];
-    if (!extents[index].wdis) fail("layout: region 4 has no write-disabled extent");
+    int refused_before [2] = refused_seen;
+    int translated_before [2] = translated_seen;
+    int refused [2];
+    int translated [2];
+    if (!extents[index].wdis || !extents[index].read || !extents[index].write) begin
+      fail("layout: region 4 has no readable and writable extent with write-disable set");
+    end
+    if (extents[plain].wdis || !extents[plain].write) fail("layout: region 4 has no plain writable extent");
+
+    // cold, so the writes park and replay after the fill
     for (int i = 0; i < 10; i++) offer(RWD, address_of(granule_in(index)));
     for (int i = 0; i < 6; i++) offer(REQ, address_of(granule_in(index)));
     for (int i = 0; i < 6; i++) offer(RWD, address_of(granule_in(plain)));
-    wait_idle(4000, "write-disabled extent");
-    for (int i = 0; i < 10; i++) offer(RWD, address_of(granule_in(index)));
-    wait_idle(4000, "write-disabled extent, warm");
-    if (wd_expected != 20) fail($sformatf("write-disable: %0d writes left ok, expected 20", wd_expected));
+    wait_idle(4000, "write-disabled extent, cold");
+
+    // warm, one header at a time
+    latency_min = 1 << 30;
+    latency_max = 0;
+    for (int i = 0; i < 8; i++) begin
+      offer(RWD, address_of(granule_in(index)));
+      wait_idle(200, "write-disabled extent, warm write");
+      offer(REQ, address_of(granule_in(index)));
+      wait_idle(200, "write-disabled extent, warm read");
+    end
+    if (latency_min != 4 || latency_max != 4) begin
+      fail($sformatf("write-disabled extent: hits took %0d to %0d cycles, must be exactly 4", latency_min, latency_max));
+    end
+
+    // the other write-disabled extents, cold on both channels
+    for (int r = 12; r < 64; r += 8) begin
+      offer(REQ, address_of(granule_in(region_extents[r][3])));
+      offer(RWD, address_of(granule_in(region_extents[r][3])));
+      offer(RWD, address_of(granule_in(region_extents[r][0])));
+    end
+    wait_idle(4000, "other write-disabled extents");
+
+    for (int c = 0; c < 2; c++) begin
+      refused[c] = refused_seen[c] - refused_before[c];
+      translated[c] = translated_seen[c] - translated_before[c];
+    end
+    if (refused[RWD] != 25 || translated[RWD] != 13) begin
+      fail($sformatf("write-disable: %0d writes refused and %0d translated, expected 25 and 13",
+                     refused[RWD], translated[RWD]));
+    end
+    if (refused[REQ] != 0 || translated[REQ] != 21) begin
+      fail($sformatf("write-disable: %0d reads refused and %0d translated, expected 0 and 21",
+                     refused[REQ], translated[REQ]));
+    end
+    if (wd_seen != 0) fail($sformatf("st_wd_write pulsed %0d times, but no write may leave ok from a write-disabled extent", wd_seen));
   endtask
 
   task automatic test_busy();
