# ============================================================================
# model.patch: release 1.2 change to the reference model
# ============================================================================

--- a/model/bdp_model_pkg.sv
+++ b/model/bdp_model_pkg.sv
@@ -16,7 +16,7 @@
     localparam int ARM_COUNT       = 64;
     localparam int DECISION_LATENCY = 9;
 
-    localparam bit [31:0] ID_VALUE = 32'h4244_5001;
+    localparam bit [31:0] ID_VALUE = 32'h4244_5002;
 
     localparam bit [11:0] ADDR_ID         = 12'h000;
     localparam bit [11:0] ADDR_CONFIG     = 12'h004;
@@ -45,6 +45,9 @@
     // pipeline behind it, so reads during traffic are checked against a range.
     localparam int COUNT_LATENCY [COUNTERS] = '{16, 16, 8, 4, 4};
 
+    // An event that finds its counter at all ones is not counted.
+    localparam longint COUNT_MAX = 64'hFFFF_FFFF;
+
     // ========================================================================
     // CRC-32 (IEEE 802.3, reflected, as zlib's crc32)
     // ========================================================================
@@ -233,8 +236,10 @@
                 if (at + COUNT_LATENCY[counter] > clear_low[counter] && at <= last_edge)
                     high++;
             end
-            low  = low  & 64'hFFFF_FFFF;
-            high = high & 64'hFFFF_FFFF;
+            if (low > COUNT_MAX)
+                low = COUNT_MAX;
+            if (high > COUNT_MAX)
+                high = COUNT_MAX;
         endfunction
 
         // A core reset flushes every event, counted or still in flight.
