--- a/model/atc_model.py
+++ b/model/atc_model.py
@@ -238,14 +238,14 @@
         status, extent = self.walk(host, granule)
         if status != OK:
             return status, 0
-        allowed = extent.read if channel == REQ else extent.write
+        allowed = extent.read if channel == REQ else extent.write and not extent.wdis
         if not allowed:
             return VIOLATION, 0
         return OK, extent.media(granule) << OFFSET_W | address & ((1 << OFFSET_W) - 1)
 
     def counts_wdis(self, host, channel, address):
         status, extent = self.walk(host, granule_of(address))
-        return channel == RWD and status == OK and extent.write and extent.wdis
+        return channel == RWD and status == OK and extent.wdis and self.translate(host, channel, address)[0] == OK
 
 
 # RECORDS
@@ -1285,14 +1285,21 @@
     expect(table.translate(1, REQ, extents[0].first << OFFSET_W)[0] == OK, "rebuilt level-1 keys do not map")
 
     # rights, wrap and faults
-    wrap = Extent(10, 20, (1 << MEDIA_BASE_W) - 2, 0, 1, 1, 5)
+    wrap = Extent(10, 20, (1 << MEDIA_BASE_W) - 2, 0, 1, 0, 5)
     expect(wrap.media(13) == 1, "media granule does not wrap")
     table = Table()
     firmware = Firmware(table)
     firmware.program(0, [wrap])
     expect(table.translate(0, REQ, 12 << OFFSET_W)[0] == VIOLATION, "read of a write-only extent passes")
     expect(table.translate(0, RWD, 13 << OFFSET_W) == (OK, 1 << OFFSET_W), "wrapped write is wrong")
-    expect(table.counts_wdis(0, RWD, 13 << OFFSET_W), "write-disabled write is not counted")
+
+    # write-disabled extent
+    locked = Extent(30, 40, 500, 1, 1, 1, 6)
+    firmware.program(1, [locked])
+    expect(table.translate(1, RWD, 31 << OFFSET_W) == (VIOLATION, 0), "write to a write-disabled extent passes")
+    expect(table.translate(1, REQ, 31 << OFFSET_W | 7) == (OK, 501 << OFFSET_W | 7),
+           "read of a write-disabled extent is refused")
+    expect(not table.counts_wdis(1, RWD, 31 << OFFSET_W), "a refused write is counted")
     firmware.flip(0, 0, 1 << 5)
     firmware.entry(0, 0, wrap)
     expect(table.translate(0, RWD, 13 << OFFSET_W) == (OK, 1 << OFFSET_W), "single table error not corrected")
