--- a/tb/atc_top_tb.sv
+++ b/tb/atc_top_tb.sv
@@ -1492,7 +1492,8 @@
     int seed;
     if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-    case_dir = $sformatf("tests/cases/top_%s", test_name);
+    // cases of the write-disable ECO, generated into the patched copy by make eco-src
+    case_dir = $sformatf("build/eco/src/tests/cases/top_%s", test_name);
     power_on_reset();
     case (test_name)
       "directed":   test_directed();
