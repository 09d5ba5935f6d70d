# ============================================================================
# rtl.patch: release 1.2 change to the frozen RTL
# ============================================================================

--- a/rtl/bdp_counters.sv
+++ b/rtl/bdp_counters.sv
@@ -38,7 +38,7 @@
 
         bdp_clock_gate u_gate_counter (
             .clk       (clk),
-            .enable    (core_hold | clear_now[k] | events[k]),
+            .enable    (core_hold | clear_now[k] | (events[k] & ~&count)),
             .scan_en   (scan_en),
             .gated_clk (counter_clk)
         );
--- a/rtl/bdp_regs.sv
+++ b/rtl/bdp_regs.sv
@@ -53,7 +53,7 @@
     localparam logic [9:0]  WORD_COUNTER    = 10'h040;
     localparam logic [9:0]  WORD_CNT_CLEAR  = 10'h048;
 
-    localparam logic [31:0] BLOCK_ID        = 32'h4244_5001;
+    localparam logic [31:0] BLOCK_ID        = 32'h4244_5002;
     localparam logic [31:0] BLOCK_CONFIG    = {8'd0, 8'd128, 8'd16, 8'(NUM_CONTEXTS)};
     localparam logic [6:0]  PRETRIG_LIMIT   = 7'd117;
     localparam logic [11:0] BURST_LEN_RESET = 12'd64;
