--- a/rtl/atc_slice_channel.sv
+++ b/rtl/atc_slice_channel.sv
@@ -403,7 +403,8 @@
   logic                    output_clk;
 
   assign media_granule = decide_base + decide_key_q[MEDIA_BASE_W-1:0] - decide_first;
-  assign rights_ok     = WRITE_ACCESS ? decide_write : decide_read;
+  // A write-disabled extent refuses every RwD header, so wd_write below can no longer rise.
+  assign rights_ok     = WRITE_ACCESS ? decide_write && !decide_wdis : decide_read;
   assign out_valid     = decide_valid_q && out_enable;
 
   always_comb begin
