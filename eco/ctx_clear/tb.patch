diff -ruN a/tb/huambo_rbf_tb.sv b/tb/huambo_rbf_tb.sv
--- a/tb/huambo_rbf_tb.sv
+++ b/tb/huambo_rbf_tb.sv
@@ -153,6 +153,10 @@
     .updates(updates_seen), .lost(updates_lost), .pending(updates_pending),
     .errors(eig_errors), .latency_min(latency_min), .latency_max(latency_max));
 
+  // Context clear cases (release 1.3), run after a run's own cases with +clear=1
+  huambo_tb_ctx_clear ctx_clear (
+    .core_clk(core_clk), .ring_clk(ring_clk), .snap_ready(snap_ready), .eig_valid(eig_valid), .eig_data(eig_data));
+
   // Test vectors
   string        test = "";
   string        folder = "";
@@ -1583,6 +1587,7 @@
       "fullscale": run_fullscale();
       default: abort($sformatf("unknown run %s", test));
     endcase
+    ctx_clear.run_cases();
     finish_run();
   end
 endmodule
