# ============================================================================
# tb.patch: release 1.2 change to the sign-off bench
# ============================================================================

--- a/tb/tb_rooibos_bdp.sv
+++ b/tb/tb_rooibos_bdp.sv
@@ -1642,6 +1642,7 @@
         bit        done;
         bit [11:0] unused [$];
         bit [11:0] readwrite [$];
+        longint    flood_start;
         watchdog_cycles = 60000;
 
         // Reset values
@@ -1767,6 +1768,20 @@
         // Clock gates of the register fields
         if (gate_checks_on)
             check_field_gates();
+
+        // Clears during a rotation error in every cycle
+        flood_start = rotation_errors_injected;
+        rotation_error_per_mille = 1000;
+        repeat (6) begin
+            cycles(rng.between(20, 120));
+            write_reg(ADDR_CNT_CLEAR, 32'h0000_0004);
+            read_reg(ADDR_COUNTER + 12'(4 * CNT_ROTATION), data);
+        end
+        rotation_error_per_mille = 0;
+        require(rotation_errors_injected - flood_start > 200, "rotation error in every cycle");
+        cycles(20);
+        write_reg(ADDR_CNT_CLEAR, 32'h1F);
+        read_counters();
     endtask
 
     // ========================================================================
